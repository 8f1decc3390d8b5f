First placement of both levels
==============================

The first pass through floorplan, power grid and placement ran at ``TAPS`` = 23 on both levels,
then again at ``TAPS`` = 31 after the trial synthesis. Slack is at SS with 5% derates, 35 ps of
setup uncertainty, ideal clocks and the scan flops in (``make place-iqc_branch``,
``make place-iqc_top``, 4 threads).

.. list-table::
   :header-rows: 1

   * - level and TAPS
     - die (um)
     - utilization after placement
     - WNS (ps)
     - TNS (ps)
     - worst path
   * - partition, 23
     - 71.66 x 143.37
     - 51.3%
     - +82.6
     - 0
     - ``u_front.u_filter.pair_zero`` to ``sum_q[4][15]``
   * - partition, 31
     - 74.57 x 149.31
     - 51.1%
     - +74.7
     - 0
     - halfband product stage
   * - top, 23
     - 636.28 x 168.75
     - 81% (mostly partitions)
     - +166
     - 0
     - ``st_tready`` to ``u_stream_slice.st_tdata``
   * - top, 31
     - 660.37 x 174.69
     - 82% (mostly partitions)
     - +162
     - 0
     - ``st_tready`` to ``u_stream_slice.st_tdata``

The partition outline is computed from the netlist's cell area with 25% allowed for growth, so the
TAPS change moved it from 71.7 x 143.4 um to 74.6 x 149.3 um, close to the plan's first estimate of
74 x 148 um. The floorplan check passed on both levels, and it failed as expected on a copy of the
partition DEF with the block buffer flipped from FN to N.

The top's slack rests on timing views of the placed, unrouted partition with ideal clocks, so it
is an estimate until the partition is routed. Global routing was not run in this pass, so no
overflow figure exists yet. The power grid printed 55 warnings (PDN-0110) where M5 straps only
partly cover the mirrored block buffer's edge; check_power_grid was clean.

During the first test of the make rules, make removed the partition's synthesized netlist as an
intermediate file. The layout rules now mark both netlists as secondary.
