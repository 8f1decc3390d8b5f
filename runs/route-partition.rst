Routed partition and its first sign-off runs
============================================

The partition was taken from placement through the clock tree, routing, the finish and ECO
stages to GDS (``make final-iqc_branch``, 4 threads, under a minute), and then through the whole
sign-off (``signoff run signoff/iqc_branch.toml -j 4``, about 12 minutes). It took four rounds.

Round 1: pins and straps
------------------------

A first route from the repository's scripts left 12 spacing markers where the pins stood 96 nm
apart, and 35 end-of-line markers where the M5 straps reached the boundary beside the M5 pins.
Pins now stand three tracks apart, and the M5 straps stop short of the boundary (M6 and M7 still
reach it). The router then finished clean on that database.

Round 2: the output queue's lowest pin
--------------------------------------

At ``TAPS`` = 31 the whole sign-off passed 24 checks and failed these::

    FAIL  lvs      fail shorts: 1 shorts: VSS to _06584_
    FAIL  routing  fail rules/Short/M4: VSS and _06584_ at 65.725 111.276 um
    FAIL  ir       fail drop/VSS: 0.80314 % (at most 0.8), 5.62 mV at u_back.u_queue.u_queue.u_macro

``_06584_`` is ``rdata_out[0]`` of the output queue, whose pin sits 24 nm from the end of the VSS
rail that runs across the macro on M4. The router dropped a via onto the M5 track just inside the
macro, and the via's M4 enclosure met the rail. Rerouting the net in the ECO stage and a gcell of
global-route keep-out round the macros both gave the same wire. A 0.3 um strip of M5 blockage
along each macro's pin edge makes the router reach the pins on M4 from outside, and the markers
went. The drop at the output queue came from the core's M5 straps, 5.4 um apart, crossing the
8.4 um macro once or twice. Extra M5 straps over each SRAM, first 1.08 um and then 0.54 um apart,
brought the drop to 0.756%.

Round 3: clock-pin slew
-----------------------

The next runs failed only clock-pin slew at the typical corner::

    fail slew/func/TT: 61.893 ps (at most 60), u_back.u_writer.pending_carrier[1]$_DFFE_PP_/CLK; 24 of 6583 pins over
    fail slew/func/TT: 128.59 ps (at most 60), u_back.u_queue.read_pointer[6]$_SDFFE_PP0P_/CLK; 24 of 6583 pins over

Building the tree to 50 ps instead of 60 made it worse, and both times exactly 24 pins were over.
The flow hangs each SRAM's clock pins on the nearest leaf of the register tree after the build,
and the output queue's two clock pins (25 fF each in its Liberty) sat on a leaf with 22 flops. The
buffer of the leaf that an SRAM joins is now the strongest clock buffer, and clocks passed.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - round 2
     - after round 3
   * - setup slack, SS (ps)
     - +61.4
     - +61.0
   * - hold slack, FF (ps)
     - +8.8
     - +6.7
   * - router markers
     - 2
     - 0
   * - IR drop, worst rail
     - 0.803%
     - 0.756%
   * - clock latency / skew at SS (ps)
     - not kept
     - 247 / 29
   * - clock-pin slew at TT (ps)
     - not kept
     - 54.3
   * - utilization
     - 52.1%
     - 52.1%

Round 4: fitted wire RC
-----------------------

The layout stages then estimated wires with the values fitted to this extraction (the RC-fit
check: median error 0.7%, 95th percentile 1.7%, against 6.0% and 10.6% with the platform's
values). Placement read +83 ps where it had read +60, the tree took 36 ps, and the routed
partition signed off with setup +53.2 ps at SS, hold +7.3 ps at FF, clock latency 223 ps with
36 ps of skew and 37 ps of clock-pin slew at typical, utilization 51.8% and IR drop 0.756%.

Mutants stay open at 23 of 30 (listed in ``signoff/pending``): five survivors only hold the branch
clock gate open longer or close it within its own hold time, which no port shows. The drc check
counts 14,766 markers of rules that stock blocks also break, as the sign-off command allows for
ASAP7, and none beyond them.
