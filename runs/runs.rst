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
   * - staging clock gates at the top
     - top
     - placement
     - +143
     - 0
     - not run
     - not run
     - not run
     - 78% utilization
     - (commit message of the change; idle power rerun below)
   * - routed partition, round 2
     - partition
     - sign-off
     - +61.4
     - 0
     - +8.8 ps at FF
     - 0
     - 2 router markers
     - 52.1%
     - Routed partition and its first sign-off runs
   * - sign-off, routed partition
     - partition
     - sign-off (SIGNOFF OPEN, mutants listed)
     - +61.0
     - 0
     - +6.7 ps at FF
     - 0
     - 0
     - 52.1%, 3,949 um2 of cells
     - Routed partition and its first sign-off runs; excerpt in ``runs/signoff-iqc_branch.txt`` at the commit of that run
   * - sign-off, routed partition, fitted RC
     - partition
     - sign-off (SIGNOFF OPEN, mutants listed)
     - +53.2
     - 0
     - +7.3 ps at FF
     - 0
     - 0
     - 51.8%, 3,908 um2 of cells
     - Routed partition and its first sign-off runs; excerpt in ``runs/signoff-iqc_branch.txt`` at the commit of that run
   * - idle power, three runs
     - both (flat, placed)
     - gate-level simulation and power
     - 
     - 
     - 
     - 
     - 
     - 18.9%, 22.6%, 4.5% of full load
     - Idle power and the staging clock gates
   * - top routed, first whole sign-off
     - top
     - sign-off (IR 2.01% on VSS)
     - +104
     - 0
     - +7.7 ps at FF
     - 0
     - 0
     - 660.4 x 182.5 um
     - Top routed
   * - final build, partition
     - partition
     - sign-off (SIGNOFF OPEN, mutants listed)
     - +53.2
     - 0
     - +7.3 ps at FF
     - 0
     - 0
     - 51.8%, 11,135 um2 die
     - Final build at the first outline
   * - final build, top
     - top
     - sign-off (28 pass; power, IR and levels run again: pass, pass, open)
     - +148.5
     - 0
     - +7.6 ps at FF
     - 0
     - 0
     - 120,530 um2 die
     - Final build at the first outline
   * - long-wire repeaters planned at the top (not adopted)
     - top
     - final database, flow extraction
     - +161.3 (+145.0 before)
     - 0
     - +5.2 ps at FF (+8.2 before)
     - 0
     - 0
     - 14,927 repair cells, 1,316 um2 (15,039 and 1,089 um2 before)
     - Long wires at the top
   * - rebuild on content, dry runs on a copy of the final build
     - both
     - plans only, nothing rebuilt
     - 
     - 
     - 
     - 
     - 
     - 
     - Rebuilding on content
   * - top GDS merged by cell name
     - top
     - sign-off drc and lvs (pass, pass)
     - 
     - 
     - 
     - 
     - 0 beyond stock classes (182,171 stock markers, as before)
     - 120,530 um2 die
     - Top GDS merge and DRC classes
   * - the top's scan chains stitched by clock net
     - top
     - final database, sign-off slack and electrical
     - +168.7 (+170.5 before)
     - 0
     - +9.2 ps (+12.4 before)
     - 0
     - 0
     - 9,118 repair cells (15,098 before), 30 hold cells on the top's chains (4,749 before)
     - Long wires at the top
   * - final build of release 1.0 (make signoff, commit a9ed97f)
     - partition
     - whole sign-off, SIGNOFF PASS
     - +48.2
     - 0
     - +8.3 ps at FF
     - 0
     - 0
     - 10,902 um2 die, 52.8%
     - Final build of both levels
   * - final build of release 1.0 (make signoff, commit a9ed97f)
     - top
     - whole sign-off, SIGNOFF PASS
     - +168.7
     - 0
     - +9.2 ps at FF
     - 0
     - 0
     - 118,229 um2 die
     - Final build of both levels
   * - own checks of release 1.0 (make signoff, commit a9ed97f)
     - both
     - 13 own checks on the final layouts, all pass
     - +48.2 flat
     - 0
     - +8.3 ps at FF flat
     - 
     - 
     - 
     - Final build of both levels
   * - RC fitted per estimated micron, on the first-outline layouts
     - both
     - own RC-fit check
     - 
     - 
     - 
     - 
     - 
     - median 1.7% at the top (5.1% before), 1.1% at the partition
     - Wire RC fitted to the estimate
   * - RC-fit check on the tables that the layout sources, path delays, build of 0d618f1
     - all four built levels
     - own RC-fit check
     - 
     - 
     - 
     - 
     - 
     - partition 0.9% / 2.7%, top 3.8% / 8.6%, grade partition 0.5% / 2.9%, grade top 3.0% / 10.8% with release 1.3's table and 1.0% / 4.1% with its own
     - Wire RC tables judged as the layout uses them
   * - idle power on the routed hierarchy, first-outline layouts
     - both
     - own idle-power check
     - 
     - 
     - 
     - 
     - 
     - 4.7% of full load at TT
     - Idle power and the staging clock gates
   * - release runs of release 1.0 (signoff run --release, same build)
     - both
     - SIGNOFF PASS at both levels, record judged
     - +48.2 / +168.7
     - 0
     - +8.3 / +9.2 ps at FF
     - 0
     - 0
     - 
     - Final build of both levels
   * - hand-off read-back on release 1.0's build
     - both
     - standalone SDCs timed from the hand-off alone
     - 
     - 
     - 
     - 
     - 
     - 24 figures within 0.33 ps of sign-off
     - Hand-off constraints and their read-back
   * - build of release 1.0.1, clean clone of 04a716e, make THREADS=8 signoff, hand-off and release runs
     - both
     - SIGNOFF PASS at both levels, both release runs pass, 16 of 16 steps
     - +48.2 / +168.7
     - 0
     - +8.3 / +9.2 ps at FF
     - 0
     - 0
     - same DEF and netlists as release 1.0
     - Build of release 1.0.1
   * - partition output buffers and chains along the tree, top on the 1.0 flow
     - both
     - partition slack and electrical, top final
     - +50.1 (partition)
     - 0
     - +8.9 ps at FF, flat
     - 
     - not run
     - partition 52.77% (band missed), top 9,032 repair cells
     - Partition output buffers
   * - top clock aim with the pin's slew term, edge cures off
     - top
     - slack and electrical
     - +170.4
     - 0
     - +10.3 ps at FF
     - 
     - not run
     - 5,008 repair cells
     - The top's clock aim; Edge cures at routing, with the new clock aim
   * - staging FIFOs fenced, chained read buses
     - top
     - slack and electrical
     - +153.6
     - 0
     - +11.6 ps at FF
     - 1 edge
     - not run
     - 5,950 repair cells
     - Staging FIFOs over their partitions
   * - hold repair only where it misses, on the combined candidate
     - top
     - slack and electrical
     - +193.9
     - 0
     - +9.2 ps at FF
     - 
     - not run
     - 3,007 repair cells
     - Hold cells at the top after the release 1.1 changes
   * - build of release 1.1, clean clone of b61fea2, make THREADS=8 signoff, release runs, hand-off
     - both
     - SIGNOFF PASS at both levels, both release runs pass, 15 of 16 steps (partition utilization 53.02%)
     - +48.6 / +213.5
     - 0
     - +9.4 / +13.6 ps at FF
     - 0
     - 0
     - 3,415 repair cells at the top, top's own power 8.42 mW at TT
     - Release 1.1
   * - partition under the deck's line-end rules on M4 and M5, scratch build
     - partition
     - sign-off DRC, slack and electrical
     - +48.6
     - 0
     - +9.6 ps at FF
     - 
     - no M4.S.3, M4.S.4 or M4.S.5 (7, 3 and 285 before)
     - 104,613 um of wire
     - Release 1.2 (DRC classes)
   * - first 1.2 candidate, spares over the FIFOs, BUFx4 on the stream, commit 3acecb3
     - both
     - SIGNOFF PASS at both levels, both release runs pass, 17 of 18 steps (top power 8.436 mW)
     - +48.6 / +174.3
     - 0
     - +9.4 / +11.1 ps at FF
     - 0
     - 0 judged; none of the four classes in the top's strips
     - 3,351 repair cells at the top
     - Release 1.2 (Power of the top's own cells)
   * - spares in the gaps between the fences, BUFx4 on the stream
     - top
     - extraction and top power
     - +185.3 at the ECO stage
     - 0
     - +12.5 ps at the ECO stage
     - 
     - not run
     - 3,742 repair cells, top's own power 8.477 mW
     - Release 1.2 (Power of the top's own cells)
   * - build of release 1.2, clean clone of d704edc, make THREADS=8 signoff, release runs, hand-off
     - both
     - SIGNOFF PASS at both levels, both release runs pass, 18 of 18 steps
     - +48.6 / +218.6
     - 0
     - +9.4 / +8.9 ps at FF
     - 0
     - 0
     - 3,584 repair cells at the top, top's own power 8.40 mW at TT, 544 spares
     - Release 1.2
   * - RU_ID change, first layout: nearest leaf by name, scan enable of the cut register
     - top after the change
     - sign-off; the design and frozen checks had wrong settings
     - +207.3
     - 0
     - +5.0 ps at FF
     - 0
     - 0 judged; none of the four classes in the top's strips
     - 79 spares, one of them for hold; 0 cells added or moved
     - Release 1.3 (Layouts on the way)
   * - RU_ID change, leaves that clock registers alone, five copies on one leaf
     - top after the change
     - sign-off timing
     - +206.0
     - 0
     - +4.7 ps at FF
     - 
     - not run
     - 78 spares
     - Release 1.3 (Layouts on the way)
   * - RU_ID change, two new flops to a leaf
     - top after the change
     - SIGNOFF PASS; the chain check failed on a scan_en net of 25 loads
     - +206.0
     - 0
     - +7.5 ps at FF
     - 0
     - 0 judged
     - 78 spares, 137 nets routed again
     - Release 1.3 (Layouts on the way)
   * - build of release 1.3, clean clone of 0d411ea with 6842402 pulled in for the change's runs, make THREADS=8 signoff, release runs, hand-off
     - all three
     - SIGNOFF PASS at all three, all three release runs pass, every step after the fix
     - +48.6 / +218.6 / +205.8
     - 0
     - +9.4 / +8.9 / +7.6 ps at FF
     - 0
     - 0 judged
     - 78 spares, 142 nets routed again, top's own power 8.407 mW at TT
     - Release 1.3
   * - second build of release 1.3, clean clone of 6842402, make THREADS=8 signoff and release runs
     - all three
     - SIGNOFF PASS at all three, all three release runs pass, 33 of 33 steps
     - +48.6 / +218.6 / +205.8
     - 0
     - +9.4 / +8.9 / +7.6 ps at FF
     - 0
     - 0 judged
     - the same final DEFs as the first build
     - Release 1.3 (Second clean run)
   * - grade 983 trial, release 1.3's RTL synthesized at 1.016 ns, on release 1.3's outline
     - partition / top
     - placement
     - +88.2 / +93.1
     - 0
     - not run
     - not run
     - not run
     - 19,930 / 24,271 cells after synthesis
     - Grade 983, trial netlist
   * - grade 983 trial carried to sign-off, release 1.3's RTL, release 1.3's core
     - partition
     - SIGNOFF FAIL (bench resets runs, with gatesim, mutants and coverage)
     - +42.5
     - 0
     - +9.1 ps at FF
     - 0
     - 0 judged, no M4.S.3/4/5
     - 53.86% on the old core, outside the band
     - Grade 983, trial netlist
   * - grade 983 RTL timing, release 1.3's RTL and the grade's, on the grade's outline
     - partition / top
     - routed in the flow
     - +40.2 to +75.1 / -5.4 to +27.0 (routed); +72.5 to +82.7 / +98.1 to +108.6 (placed)
     - 0 after
     - +9.2 / +11.8 ps in the flow
     - 0
     - not run
     - 19,848 cells (partition), +137 registers (top)
     - Grade 983, RTL timing
   * - grade 983 first full pass, RTL freeze f3aadbd
     - partition / top
     - SIGNOFF OPEN / FAIL (crossings unlisted; passes once listed)
     - +80.0 / +46.4, flat +13.3
     - 0
     - +8.7 / +11.4 ps at FF, flat +8.7
     - 0
     - 0 judged, no M4.S.3/4/5 or M5.S.5
     - 74.574 x 149.310 / 660.366 x 182.520 um dies, 23.43 / 194.05 mW
     - Grade 983, first full pass
   * - grade 983 carry-over proofs, ``tb/formal`` on the grade's RTL
     - partition
     - proved (five proofs, 68 s with the three earlier ones)
     - not run
     - not run
     - not run
     - not run
     - not run
     - 
     - Grade 983, proof of the carry-over survivor
   * - sign-off bench revision, draft at 1.25 ns on release 1.3 and at 1.016 ns on the grade
     - partition / top
     - trial bench, gate-level runs, mutants and coverage of the draft
     - 
     - 
     - 
     - 
     - 
     - 
     - Sign-off bench revision
   * - grade 983 hand-off and read-back on the first full pass's layouts, make handoff HANDOFF_TOP=iqc_top_983
     - partition / top
     - 40 files, path check passed; standalone SDCs timed from the hand-off alone
     - 
     - 
     - 
     - 
     - 
     - 23 of 24 figures within 0.17 ps of sign-off; the top's setup in func at SS 17.843 ps low (layout tool), exact in OpenSTA
     - Hand-off constraints and their read-back
   * - grade 983 staging buffers, read buses and read selects held from the timed placement
     - top
     - routed in the flow, sign-off slack and electrical checks, flat timing
     - +137.3 placed, +0.0 final (stream outputs), sign-off +34.3, flat +6.8
     - 0
     - +11.0 ps in the flow, +9.3 at sign-off
     - 0
     - not run
     - 4,507.5 um2 of the top's own cells, 379 staging repair cells (1,407 before)
     - Grade 983, staging buffers
   * - grade 983 release runs on the first full pass's layouts, make release-iqc_branch_983 and release-iqc_top_983
     - partition / top
     - SIGNOFF FAIL at both, 24 checks passed each (bench resets runs with gatesim, mutants and coverage; levels at the top)
     - +80.0 / +46.4
     - 0
     - +8.7 / +11.4 ps at FF
     - 0
     - 0 judged
     - as the first full pass
     - Grade 983, first full pass
   * - grade 983 top clock, wire ahead of the top's tree, aim +24 ps, output hold 45 ps
     - top
     - SIGNOFF PARTIAL (coverage and mutants not run, bench and gatesim open as before)
     - +58.3 (+46.4 before), flat +36.8 (+13.3)
     - 0
     - +10.3 ps at FF, flat +8.7
     - 0
     - 0 judged
     - design area 93,708 um2 (93,719 before)
     - Grade 983, the top's clock
   * - grade 983 closure, the top's clock and staging nets merged, 25 ps of flow output hold, whole sign-offs of both levels
     - partition / top
     - SIGNOFF OPEN at both, 24 checks passed each (locked benches' resets runs with gatesim, mutants and coverage; levels at the top)
     - +80.0 / +67.8, flat +20.7
     - 0
     - +8.7 / +9.7 ps at FF, flat +8.7
     - 0
     - 0 judged
     - 11,134.6 / 120,530.0 um2 dies, 23.43 / 194.01 mW
     - Grade 983, closure
   * - grade 983 hand-off and read-back with the port budgets against virtual clocks, make handoff HANDOFF_TOP=iqc_top_983
     - partition / top
     - 40 files, path check passed; standalone SDCs timed from the hand-off alone
     - 
     - 
     - 
     - 
     - 
     - all 24 figures within 0.27 ps of sign-off; the top's setup in func at SS 67.801 against 67.756 ps (58.758 before); release 1.3's hand-off read the same 24 figures as before
     - Hand-off constraints and their read-back
   * - build of release 1.4, clean clone of d166b79, make THREADS=4 SIGNOFF_THREADS=8 STEP_CORES=13 signoff, the five release runs, make handoff
     - all five
     - SIGNOFF PASS at all five, all five release runs pass, 63 of 63 steps in 2 h 39 min
     - +48.6 / +218.6 / +205.8 / +80.0 / +67.8, flat +48.5 and +20.7
     - 0
     - +9.4 / +8.9 / +7.6 / +8.7 / +9.7 ps at FF, flat +9.4 and +8.7
     - 0
     - 0 judged
     - release 1.3's layouts and the grade's of 779e274 byte-equal; both hand-offs read back within 0.35 ps
     - Release 1.4
   * - partition latency bench around short malformed bursts, before and after the history control's restore
     - partition
     - RTL simulation, 372 scenarios at TAPS 19 to 31 on both partitions
     - 
     - 
     - 
     - 
     - 
     - worst block latency 45 cycles before, 32 after; burst FIFO peak 30 samples before, 17 after
     - Block latency after a short malformed burst
   * - clean clone of ab00249, make THREADS=4 SIGNOFF_THREADS=8 STEP_CORES=11 signoff, stopped after 1 h 40 min
     - all five
     - whole runs of four levels; own checks of release 1.3's levels
     - 
     - 
     - flat hold of release 1.3's hierarchy -0.24 ps at scan_out[12]
     - 
     - 
     - the grade's partition unequal to its netlist after the second stitch; the RU_ID change's scan enable at 1.468 ns of slew
     - Release 1.5
   * - build of cd0fd73, the five whole runs with --record and every own check
     - all five
     - SIGNOFF OPEN at release 1.3's three levels (the partition's mutant bar), SIGNOFF PASS at the grade's two
     - +50.3 / +219.9 / +219.9 / +45.3 / +69.3, flat +50.4 and +45.2
     - 0
     - +9.8 / +5.4 / +5.7 / +10.4 / +7.8 ps at FF, flat +9.8 and -1.45
     - 0
     - 0 judged
     - 10,930 / 118,416 / 118,416 / 11,171 / 120,728 um2 dies; partition hold cells 319 and 328
     - Release 1.5
   * - flat hold of the grade's hierarchy on the build of cd0fd73, by port group, the top alone and flat; the tops laid out again with the flow's hierarchy reference and 10 ps of input hold at st_tready
     - grade 983 top
     - layout-tool sessions on the final netlists and sign-off's extraction; eco stage log
     - flat +40.8
     - 0
     - flat -1.45 before, +8.9 after, in both modes
     - 0
     - 
     - st_tready's path +7.77 ps alone and -1.45 ps flat; the flow's extraction reads the slice's clock 12 ps early at FF
     - Grade 983, flat hold at FF
   * - build of release 1.5, clean clone of 5a3ec7f, make THREADS=4 SIGNOFF_THREADS=8 STEP_CORES=13 release-1.5
     - all five
     - SIGNOFF OPEN at release 1.3's three levels (the partition's mutant bar), SIGNOFF PASS at the grade's two; 63 of 64 steps of make signoff in 2 h 38 min (signoff-verdicts fails while a level is open); release runs fail at all five (both partitions on the locked bench's mutant bar, 80% and 83.3% against 85%, the tops on their level check); make handoff failed one read-back figure (grade top, shift SS setup, 9.685 ps below sign-off) and passed with the read-back's timer settings, every figure within 0.42 ps
     - +50.3 / +219.9 / +219.9 / +45.3 / +37.3, flat +50.4 and +40.8
     - 0
     - +9.8 / +5.4 / +5.7 / +10.4 / +10.8 ps at FF, flat +9.8 and +8.9
     - 0
     - 0 judged
     - 10,930 / 118,416 / 118,416 / 11,171 / 120,728 um2 dies, unchanged from cd0fd73
     - Release 1.5
   * - build of release 1.5 again, clean clone of 1dc74fb (the read-back's timer settings), make THREADS=4 SIGNOFF_THREADS=8 STEP_CORES=13 release-1.5
     - all five
     - the same verdicts; make signoff 63 of 64 steps in 2 h 28 min, release runs fail as before, make handoff passes both read-backs, every figure within 0.42 ps
     - as above
     - 0
     - as above
     - 0
     - 0 judged
     - final DEFs with the same SHA-256 as the build of 5a3ec7f
     - Release 1.5
