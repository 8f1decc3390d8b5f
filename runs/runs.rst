Runs
====

One line for each run that decided something. Slack is setup at SS with 5% derates and 35 ps of
uncertainty unless the line says otherwise; the record of each run gives the details.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold
     - overflow
     - DRC
     - area
     - record
   * - trial synthesis, TAPS 19 to 31
     - partition
     - synthesis
     - estimate met (+6 to +23)
     - 
     - 
     - 
     - 
     - 4,414 to 4,912 um2
     - Trial synthesis and the choice of TAPS
   * - first placement, TAPS 23
     - partition
     - placement
     - +82.6
     - 0
     - not run
     - not run
     - not run
     - 71.66 x 143.37 um die
     - First placement of both levels
   * - first placement, TAPS 23
     - top
     - placement
     - +166
     - 0
     - not run
     - not run
     - not run
     - 636.28 x 168.75 um die
     - First placement of both levels
   * - testbench against vectors
     - both
     - RTL simulation
     - 
     - 
     - 
     - 
     - 
     - 
     - Reference vectors one bit off
   * - placement, TAPS 31
     - partition
     - placement
     - +74.7
     - 0
     - not run
     - not run
     - not run
     - 74.57 x 149.31 um die, 51.1%
     - First placement of both levels
   * - placement, TAPS 31
     - top
     - placement
     - +162
     - 0
     - not run
     - not run
     - not run
     - 660.37 x 174.69 um die
     - First placement of both levels
