Release 1.5
===========

Release 1.5 lays out all five levels again from one commit: release 1.3's partition, the top and
the RU_ID change on it (``iqc_branch``, ``iqc_top``, ``iqc_top_ru_id``), and speed grade 983's
partition and top (``iqc_branch_983``, ``iqc_top_983``). Four changes reach the layouts:

* the history control's restore of the carrier before a short malformed burst, in the RTL that
  both partitions share (run record "Block latency after a short malformed burst");
* the partition's clock tree stage stitching the chains again along the tree, as
  ``layout(scan_order_tree)`` asks;
* the wire RC tables, where the grade's top now has its own and the top's is fitted again (run
  record "Wire RC tables judged as the layout uses them");
* the tops' port budgets in the flow, counted in the finish and ECO stages from the hierarchy's
  mean, and 10 ps of extra hold at the grade top's ``st_tready`` (run record "Grade 983, flat hold
  at FF").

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

The build of cd0fd73
--------------------

With those faults mended, the build of ``cd0fd73`` was made in a working build folder, and its five
whole runs (``make signoff-LEVEL``) and own checks were started level by level. The whole runs
ended as in the clean build below, with the grade top's setup at +69.3 ps and hold at +7.8 ps.
Every own check passed except flat timing of the grade's hierarchy, which missed hold at FF by
1.45 ps at ``u_stream_slice.lane_valid[4]`` in both modes (flat setup +45.2 ps). Run record
"Grade 983, flat hold at FF" reads that path and gives the change to the flow that mends it.

The clean build
---------------

``make THREADS=4 SIGNOFF_THREADS=8 STEP_CORES=13 release-1.5`` ran in a clean clone of
``5a3ec7f``, with the lock beside it and an empty build folder under ``/var/cache``. Its first part,
``make signoff``, built all five levels to GDS and ran the five whole runs one after another, then
every own check: 64 steps in 9,498 s (2 h 38 min) of wall time, 63 passed, and the last,
``signoff-verdicts``, failed as it must while a level is open. The whole runs ended::

    SIGNOFF OPEN iqc_branch (not signed off): 27 passed; open: mutants; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN iqc_top (not signed off): 28 passed; open: levels; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF OPEN iqc_top_ru_id (not signed off): 29 passed; open: levels; not applicable: antenna, rebuilt, faults, record
    SIGNOFF PASS iqc_branch_983: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS iqc_top_983: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The two tops' layouts come from the flow of run record "Grade 983, flat hold at FF": the finish
and ECO stages count port budgets from the hierarchy's mean, and the grade's top repairs hold at
``st_tready`` 10 ps beyond its budget. Both partitions' layouts are byte for byte those of
``cd0fd73``, and release 1.3's top and its RU_ID change give the same sign-off figures as there.
The excerpts are ``runs/signoff-1.5-LEVEL.txt``, and ``runs/signoff.csv`` holds this build's
figures.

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
     - +37.3 (+67.8)
   * - hold at FF (ps)
     - +9.8 (+9.4)
     - +5.4 (+8.9)
     - +5.7 (+7.6)
     - +10.4 (+8.7)
     - +10.8 (+9.7)
   * - flat hierarchy, setup at SS and hold at FF (ps)
     -
     - +50.4, +9.8
     - +50.4, +9.8
     -
     - +40.8, +8.9
   * - clock skew and insertion at SS over the hierarchy (ps)
     -
     - 70.9, 461.9
     - 70.9, 462.0
     -
     - 31.4, 441.8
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
   * - mutants, all and control (whole run)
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
     - 194.38 (194.01)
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
     - 1.1%, 3.6%

Figures in parentheses are release 1.4's. Flat timing passes at every level in both modes. The
grade top's setup fell from +69.3 ps in the build of ``cd0fd73`` to +37.3 ps, on ``st_tready``'s
paths that now carry the hold repair, and is met. The grade partition's setup fell from +80.0 to
+45.3 ps with the restore's logic in its filter, and is met.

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
     - 4.4% (3.591 of 80.875 mW)
   * - the top's own standard cells at full load
     - 8.345 mW (at most 8.418)
     - 8.355 mW (at most 8.418)
     - 11.097 mW (at most 11.36)

Release runs
------------

``make release`` ran next in the same build, ``signoff run --release`` at each level with the
lock's benches alone. Every level fails, as expected while the partition's mutant bar stands::

    SIGNOFF FAIL iqc_branch (not signed off): 28 passed; failed: mutants; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF FAIL iqc_branch_983 (not signed off): 28 passed; failed: mutants; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF FAIL iqc_top (not signed off): 29 passed; failed: levels; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF FAIL iqc_top_ru_id (not signed off): 30 passed; failed: levels; not applicable: antenna, rebuilt, faults
    SIGNOFF FAIL iqc_top_983 (not signed off): 29 passed; failed: levels; not applicable: frozen, antenna, rebuilt, faults

The partition's locked bench catches 24 of 30 mutants (80%, one more proved equivalent and two
set aside by rule) and the grade partition's 25 of 30 (83.333%, three proved equivalent), against
85%. The grade partition's five survivors are four of release 1.3's partition and the restore's
``restore & (next_carrier == writeback_carrier)`` in ``u_front.u_history`` stuck at 0, which the
extra benches catch in the whole run. The tops fail only their level check: release 1.3's top and
its RU_ID change read the partition's whole-run report, which is OPEN, and the grade's top reads
the grade partition's release report, which is FAIL. Every other check passes at every level. The
five release runs took 5,733 s side by side.


Hand-offs
---------

``make handoff`` then wrote the hand-offs of ``iqc_top_ru_id`` and ``iqc_top_983`` from these
layouts, and read each back: every level, mode and corner timed in a session of its own from the
hand-off folder alone, against sign-off's worst setup and hold. The RU_ID hierarchy's read-back
passed. The grade's failed at one figure::

    FAIL   iqc_top_983    shift SS     func      setup   536.668   526.983     -9.685

Both timers put the same worst path there, the ``RU_ID`` crossing from ``u_ring_node.ru_id[2]``
to ``u_framer.unit_id[2]``, with the same wire delays and loads, but the read-back gave the AO32
cell ``_24813_`` 62.7 ps where sign-off's timer gave 53.0 ps on the same layout, parasitics and
constraints. Its A2 and A3 pins share one net, and the layout tool times such inputs as switching
together by default, where sign-off's timer takes them one by one. The read-back now sources
timer settings from the build (``READBACK_TIMER``) that take them one by one, and read 536.758 ps
there. ``make handoff`` ran again on the same build with that change, and both hand-offs passed:

.. list-table::
   :header-rows: 1

   * - hand-off
     - figures held to 1 ps
     - largest difference
     - manifest's sign-off reports
   * - ``iqc_top_ru_id``
     - 24 of 24
     - 0.412 ps (top, ``shift`` TT setup)
     - ``iqc_branch`` OPEN, ``iqc_top_ru_id`` OPEN
   * - ``iqc_top_983``
     - 24 of 24
     - 0.152 ps (top, ``shift`` TT setup)
     - ``iqc_branch_983`` PASS, ``iqc_top_983`` PASS

The layout stages and our own checks, flat timing included, keep the layout tool's default. On
this path it costs the flow's timing 9.7 ps of setup that sign-off does not see. How it moves hold
figures elsewhere was not measured.

The build of 1dc74fb
--------------------

With the read-back's timer settings in, ``make THREADS=4 SIGNOFF_THREADS=8 STEP_CORES=13
release-1.5`` ran again in a clean clone of ``1dc74fb``, with the lock beside it and an empty build
folder, in 3 h 50 min. ``1dc74fb`` differs from ``5a3ec7f`` only in the read-back:

* ``make signoff``: 64 steps in 8,869 s, 63 passed and ``signoff-verdicts`` failed, with the same
  five whole-run verdicts as above;
* ``make release``: 5 steps in 4,781 s, all five failed on the same checks and figures as above;
* ``make handoff``: 4 steps in 107 s, all passed, both read-backs with the figures above.

The five final DEFs have the same SHA-256 as in the build of ``5a3ec7f``, ``runs/signoff.csv``
came out the same, and so did every own check's log but for run times and the build folder's path in
them. The hand-offs' netlists, LEF and Liberty views have the same SHA-256 too. Their GDS differ
only in the dates of the library and structure records, the SPEF in its date line, the SDC files
in the SPEF checksum that their headers name, and the sign-off reports in run times and in the
checksums of those GDS and SPEF files (the four GDS files compared record by record, the rest by
diff). The figures and
excerpts of this record come from the build of ``5a3ec7f``, and hold for this one.
