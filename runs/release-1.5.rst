Release 1.5
===========

Release 1.5 lays out all five levels again from one commit: release 1.3's partition, the top and
the RU_ID change on it (``iqc_branch``, ``iqc_top``, ``iqc_top_ru_id``), and speed grade 983's
partition and top (``iqc_branch_983``, ``iqc_top_983``). Three changes reach the layouts:

* the history control's restore of the carrier before a short malformed burst, in the RTL that
  both partitions share (run record "Block latency after a short malformed burst");
* the partition's clock tree stage stitching the chains again along the tree, as
  ``layout(scan_order_tree)`` asks;
* the wire RC tables, where the grade's top now has its own and the top's is fitted again (run
  record "Wire RC tables judged as the layout uses them").

The first clean build
---------------------

``make THREADS=4 SIGNOFF_THREADS=8 STEP_CORES=11 signoff`` ran in a clean clone of ``ab00249``
with the lock beside it. It was stopped after 1 h 40 min, once its whole runs and the first own
checks had found three faults, all in the flow:

* The grade's partition failed equivalence (6,199 of 6,657 registers unequal to the synthesized
  netlist), its workload failed on the final netlist, and the grade's reset sweep failed on it
  too. The second stitch had walked back from ``scan_out[3]`` through a buffer of the core reset
  tree, because a chain ended on the reset synchronizer and repair had put the port's path behind
  that buffer, and moving the buffer's input moved part of the reset. Equivalence passed at
  placement and failed after the clock tree stage, and passed again with the stitch left out.
  The walk back now stops at a net that loads anything besides the way to the port
  (``flow/scan_stitch.tcl``). Release 1.3's partition, whose chains do not end there, is byte
  for byte the same with the fix.
* Flat timing of release 1.3's hierarchy missed hold at FF by 0.24 ps at ``scan_out[12]``, in
  both modes. The top's flow now repairs hold at the scan outputs with the stream outputs' 60 ps
  (``layout(flow_output_hold)`` in ``flow/iqc_top.tcl``).
* The RU_ID change failed the electrical check: 21 pins over the slew limit, the worst the spare
  flops' scan enable at 1.468 ns against 0.32 ns at SS. Every net of the new top's scan_en tree
  is driven from the east end, and the west cluster's flops were joined to a net whose driver
  stood 630 um away. The change now takes the enable from the tree net with the nearest pin and
  carries it through free spare buffers no more than 120 um apart (seven on this top).

Release 1.3's partition ended SIGNOFF OPEN on its mutant row, as expected, and its top SIGNOFF
OPEN on its level check. ``make signoff`` then stopped at that partition, since its step wanted
SIGNOFF PASS and every step after it was skipped. A level left open by its pending rows now
passes its step, and a last step, ``signoff-verdicts``, fails unless all five levels pass.

The build
---------

The build of ``cd0fd73`` was made in a working build folder, where each stage reruns when the
content of one of its inputs changes. Release 1.3's partition there is byte for byte the one of the
clean build of ``ab00249``. The layouts were made by ``make THREADS=6 final-iqc_top final-iqc_top_983`` and ``make THREADS=4
final-iqc_top_ru_id``, each stage after its inputs. The five whole runs were those of ``make
signoff``, ``make signoff-LEVEL`` with ``--record``, the two partitions side by side with 7
threads each and then the three tops side by side with 5 threads each. They ended::

    SIGNOFF OPEN iqc_branch (not signed off): 27 passed; open: mutants; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN iqc_top (not signed off): 28 passed; open: levels; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF OPEN iqc_top_ru_id (not signed off): 29 passed; open: levels; not applicable: antenna, rebuilt, faults, record
    SIGNOFF PASS iqc_branch_983: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS iqc_top_983: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The own checks ran as the steps of ``make signoff`` with ``CHECK_STAGE=final``, through
``scripts/run_steps.py`` with the same needs but without the whole runs, which had ended. Every one
passed except the grade's flat timing, and the three IR splits, which first ran before the tops'
reports existed and passed when run again after them. The grade top's RC fit, stage margins and
spares checks ran by their make targets (``make CHECK_STAGE=final grade-check-NAME``) while the
power checks held the cores. The excerpts are
``runs/signoff-1.5-LEVEL.txt``.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - iqc_branch
     - iqc_top
     - iqc_top_ru_id
     - iqc_branch_983
     - iqc_top_983
   * - setup at SS (ps)
     - +50.3 (+48.6)
     - +219.9 (+218.6)
     - +219.9 (+205.8)
     - +45.3 (+80.0)
     - +69.3 (+67.8)
   * - hold at FF (ps)
     - +9.8 (+9.4)
     - +5.4 (+8.9)
     - +5.7 (+7.6)
     - +10.4 (+8.7)
     - +7.8 (+9.7)
   * - die (um2)
     - 10,930 (10,902)
     - 118,416 (118,229)
     - 118,416
     - 11,171 (11,135)
     - 120,728 (120,530)
   * - utilization
     - 52.76% (53.02%)
     - 78.3%
     - 78.3%
     - 52.70% (52.85%)
     - 78.4%
   * - hold cells in the partition
     - 319 (946)
     -
     -
     - 328 (802)
     -
   * - cells after synthesis
     - 19,112
     - 24,319
     - 24,331
     - 19,949
     - 24,456
   * - mutants, all and control
     - 25/30 (open), 19/20
     - 27/30, 20/20
     - 27/30, 20/20
     - 27/30, 19/20
     - 26/30, 20/20
   * - lines, branches
     - 97.3%, 97.1%
     - 97.8%, 97.7%
     - 97.8%, 97.7%
     - 96.8%, 96.9%
     - 97.4%, 97.5%
   * - power at TT (mW)
     - 19.18 (19.13)
     - 158.79 (158.42)
     - 158.55 (158.17)
     - 23.47 (23.43)
     - 194.35 (194.01)
   * - IR drop
     - 0.611%
     - 0.870%, 1.480% in all
     - 0.870%, 1.480% in all
     - 0.949%
     - 0.980%, 1.929% in all
   * - pre-route RC fit, median and 95th percentile
     - 0.8%, 2.8%
     - 0.7%, 5.2%
     - 0.9%, 5.6%
     - 0.7%, 3.3%
     - 1.1%, 4.1%

Figures in parentheses are release 1.4's. Flat timing of release 1.3's hierarchy reads +50.4 ps of
setup at SS and +9.8 ps of hold at FF, in both modes and with the RU_ID change. The grade's reads
+45.2 ps of setup and misses hold at FF::

    u_stream_slice.lane_valid[4]$_SDFFE_PP0P_/D (SDFHx1_ASAP7_75t_R)  280.80  279.35   -1.45 (VIOLATED)
    FAIL  hold/func/FF: worst slack -1.5 ps, total -1.5 ps over 1 endpoints

That endpoint stands in ``signoff/pending``. It was not repaired in this build. The grade
partition's setup fell from +80.0 to +45.3 ps with the restore's logic in its filter, and is still
met.

Power at TT on the routed and extracted hierarchy, from the own checks:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3's hierarchy
     - with the RU_ID change
     - grade 983
   * - idle power, share of full load (limit 15%)
     - 4.5% (2.810 of 62.877 mW)
     - 4.5% (2.818 of 62.877 mW)
     - 4.4% (3.587 of 80.825 mW)
   * - the top's own standard cells at full load
     - 8.345 mW (at most 8.418)
     - 8.355 mW (at most 8.418)
     - 11.049 mW (at most 11.36)

Not run
-------

* ``make signoff`` in one piece on a clean clone of ``cd0fd73``.
* The release runs (``make release``), which would fail at both partitions, since the extra benches
  do not count at a release and the locked benches alone catch 80.0% and 83.3% of the mutants.
* The hand-offs (``make handoff``).
