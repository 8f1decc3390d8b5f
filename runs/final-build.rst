Final build of both levels
==========================

This is the build of release 1.0. ``make THREADS=4 signoff`` ran in a clean clone of commit
``a9ed97f`` with an empty build folder. It built both levels from the RTL to GDS through the ECO
round, ran the partition's whole sign-off, then the top's on the partition's views and report,
and then every own check on the final layouts. Later commits change documents and records only,
so a build of them reuses this one stage for stage. ``signoff run --release`` then ran at both
levels on the same build, each into a folder of its own.

Against the build at the first outline ("Final build at the first outline"), the partition is
sized at 53% from the measured growth, both levels estimate wires with tables fitted per estimated
micron, the views and the partition's register latency come from the flow's extraction, the top's
clock tree aims at that latency, the top repairs hold at the stream outputs with 30 ps to spare,
and the top's scan chains are stitched by clock net. The partition bench now checks the gate's
timing and the exact latency, which took the partition's mutants from 23 to 26 of 30.

Sign-off
--------

Both levels end SIGNOFF PASS, and so do both release runs. The excerpts, cut from the logs of
both runs, are ``runs/signoff-1.0-iqc_branch.txt`` and ``runs/signoff-1.0-iqc_top.txt``.

::

    SIGNOFF PASS iqc_branch: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS iqc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The release runs, which also judge the record of each run, ended::

    SIGNOFF PASS iqc_branch: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS iqc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - figure
     - partition
     - top
   * - setup slack at SS (ps)
     - +48.2
     - +168.7
   * - hold slack at FF (ps)
     - +8.3
     - +9.2
   * - clock latency / skew at SS, own registers (ps)
     - 215.5 / 46.8
     - 365.7 / 30.3
   * - clock-pin slew at TT (ps)
     - 44.3
     - 39.8
   * - IR drop (limit)
     - 0.606% (0.8%)
     - 0.859% (1.7%), with the eight partitions' power
   * - power at TT (mW)
     - 19.1
     - 159.0
   * - die (um2, goal)
     - 10,902 (10,950)
     - 118,229 (118,800)
   * - cells after synthesis / placed
     - 18,772 / 20,636
     - 23,719 / 33,122
   * - mutants caught (bar 26 of 30)
     - 26 of 30
     - 26 of 30
   * - router markers, DRC beyond stock classes, LVS
     - 0, 0, clean
     - 0, 0, clean (174,423 markers in stock classes)

The partition's whole run took 12 minutes and the top's 46, of which DRC took most. The whole
``make signoff`` took 78 minutes and ended "16 passed, 0 failed".

Own checks on the final layouts
-------------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - check
     - result
     - verdict
   * - scan shift
     - all 9 partition chains and all 14 top chains flush (774 to 776 flops in the partition's core chains, 6,192 to 6,208 through the row, the top's own 1,554, 1,555 and 51)
     - pass
   * - utilization and SLVT
     - partition 52.8% in the band 52.8 to 53.0%, SLVT 4.3% in the partition and 2.3% at the top
     - pass
   * - clock arrival, partition
     - core_clk insertion 271.0 ps, skew 64.9 ps at SS, the SRAM clock pins included
     - pass
   * - clock arrival over every core register of the hierarchy
     - core_clk at SS: 55,834 leaves, insertion 454.5 ps, skew 70.5 ps (TT 344.8 / 70.0, FF 283.9 / 71.4)
     - pass
   * - flat timing, func and shift at SS and FF
     - setup +48.2 ps (func, SS), hold +21.1 ps at SS and +8.3 ps at FF in both modes
     - pass
   * - IR split
     - 0.606% + 0.859% = 1.464% over both levels, limit 2.5%
     - pass
   * - idle power, routed hierarchy
     - idle 2.904 mW against 63.326 mW at full load at TT, 4.6% (limit 15%), on the routed netlists with the TT extraction and propagated trees of 1,066 cells
     - pass
   * - RC fit
     - partition median 0.9%, 95th percentile 2.0%; top 1.7% and 3.7% (limits 5% and 10%)
     - pass
   * - stage margins
     - every margin stated with its reason; no endpoint that met at one stage misses by more than 30 ps later, with unlisted endpoints compared with their report's floor
     - pass

Top clock aim
-------------

The slow view's session put the partition's register latency at 192.0 ps behind its clock pin.
The top's tree put the partition pins at 208.0 ps and, with six delay cells, the top's registers
at 395.0 ps against an aim of 400.0 ps, all on estimated wires. With extraction, over the flat
hierarchy, the partitions' registers sit 195.0 ps behind their pins, close to the view's figure,
but the pins themselves at 221.4 ps, because the trunk's routed wires came out 13 ps slower than
the estimate. The top's registers therefore sit before the partitions' by 23 ps at SS and 30 ps
at FF (means of 393.2 against 416.4 ps, and 231.8 against 262.3 ps). The flat skew is 70.5 ps at
SS, against 75.2 ps on the build at the first outline, where the top aimed at a typed 234 ps.
Sign-off's clock latency of the partition, 215.5 ps, counts the input's driving cell, which the
view leaves out.

Repair cells at the top
-----------------------

The top holds 9,118 repair cells (776 um2): 547 port buffers, 2,987 from timed placement,
3,932 against slew and capacitance, 114 for fanout, 47 for length, 46 for setup and 1,445 for hold.
The longest chain from a scan input is 15 cells over 687 um. With the chains stitched by location
alone, the same flow gave 15,098 (run record "Long wires at the top").

Hand-off and what was not run
-----------------------------

``make handoff`` then wrote the hand-off views of both levels from this build, 26 files with a
manifest of 33 rows, after checking each file against the hashes in the sign-off reports.

Glitch power and the SS and FF corners of the idle-power ratio were not measured. The SRAMs' timing and power rest on their typical-only model and the 2 mW estimate.
