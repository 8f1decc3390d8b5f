// Precision of the testbenches that have no timescale of their own, when they follow the cell
// models in a file list
`timescale 1ns/1ps
