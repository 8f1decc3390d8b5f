Wire RC tables judged as the layout uses them
=============================================

Placement, clock tree, routing and the ECO stages estimate wires with ``flow/rc.tcl``, which reads
the platform's values and then a table fitted to the block's extraction from ``flow/rc/``. The
specification asks that these values make estimated and extracted delays of the 2,000 worst setup
paths agree within 5% at the median and 10% at the 95th percentile, at both levels.

All figures below come from the layouts of the release build at commit ``0d618f1`` (all four built
levels, the RU_ID level was not built), with sign-off's SS extraction from ``signoff run
signoff/LEVEL.toml --only parasitics --out build/signoff/LEVEL``. The checks ran as ``make
CHECK_STAGE=final check-rc-fit-LEVEL`` (``CHECK_TOP=iqc_top_983`` for the grade's levels) with the
final DEFs held old (``-o``), because the changed ``flow/rc.tcl`` would otherwise rebuild every
layout stage.

Cause
-----

The check did not judge the committed tables. It first fitted a fresh table to the final DEF and
the extraction and then compared the estimate made with that fresh table, so it passed whatever
``flow/rc/`` held. The tables were last fitted in commit ``5bafdc2`` to layouts that every release
since has changed, and the grade's levels found release 1.3's tables by module name. The check also
compared whole arrival times with propagated clocks, so the launch clock's latency (221.8 ps on the
partition's worst path) stood in the denominator and diluted each path's error.

On this build the old check read, for the fresh fit and for the committed table::

    iqc_branch  fitted_rc.tcl   median 0.6%  p95 2.4%
    iqc_branch  iqc_branch.tcl  median 0.6%  p95 2.3%
    iqc_top     fitted_rc.tcl   median 0.8%  p95 3.0%
    iqc_top     iqc_top.tcl     median 4.2%  p95 8.5%

Fix
---

The check now sources ``flow/rc.tcl`` with ``LEVEL`` set as the layout stages set it, so it judges
the table that those stages load. It compares path delays, the data arrival at the endpoint less
the arrival at the launch register's clock pin (a path from an input port counts from the port).
Each of the 2,000 worst setup paths on the extraction, one per endpoint, is timed again from the
same launch instance to the same endpoint on the placement estimate. A fresh fit of the same layout
is printed beside it as information and is not judged. The RU_ID level uses the top's table, so its
check judges ``flow/rc/iqc_top.tcl`` on its own layout.

``flow/rc.tcl`` now takes a level's own table, ``flow/rc/LEVEL.tcl``, before its module's, and the
layout stamps follow the same choice. The grade's top missed with release 1.3's table, so it was
given its own table (``make CHECK_STAGE=final CHECK_TOP=iqc_top_983 rc-table-iqc_top_983``, commit
``2c68694``). The grade's partition met with release 1.3's table and keeps it. Both release 1.3
levels met with their committed tables, which were left as they are. The grade top's error came from
the stream slice's data paths, which the old table read 15 to 21% slow::

    INFO  table under test: median 3.0%, p95 10.8%, signed median +3.0% over 2000 paths
    INFO     20.7%    808.1 ps estimated,   669.8 ps extracted  u_stream_slice.held_data[43]$_DFFE_PP_/D
    FAIL  p95 path-delay error: 10.8% over 2000 paths, limit 10%

Results
-------

Errors are the median and 95th percentile of the relative path-delay error over 2,000 paths. The
fresh fit's column is the check's information line, which is the table that ``make rc-table-LEVEL``
would commit. The check's figures were made at commit ``d625425``, and the grade top's new table
at ``2c68694``.

.. list-table::
   :header-rows: 1

   * - level
     - table the layout sources
     - with that table
     - fresh fit of this layout
     - check
   * - iqc_branch
     - ``iqc_branch.tcl``
     - 0.9%, 2.7%
     - 0.9%, 2.7%
     - PASS
   * - iqc_top
     - ``iqc_top.tcl``
     - 3.8%, 8.6%
     - 0.8%, 2.9%
     - PASS
   * - iqc_branch_983
     - ``iqc_branch.tcl`` (release 1.3's)
     - 0.5%, 2.9%
     - 0.5%, 2.5%
     - PASS
   * - iqc_top_983, before
     - ``iqc_top.tcl`` (release 1.3's)
     - 3.0%, 10.8%
     - 1.0%, 4.1%
     - FAIL
   * - iqc_top_983, after
     - ``iqc_top_983.tcl``
     - 1.0%, 4.1%
     - 1.0%, 4.1%
     - PASS
   * - iqc_top_ru_id
     - ``iqc_top.tcl``
     - not measured
     - not measured
     - not run

Note that the grade top's new figure is measured on the layout that its table was fitted to. The
top's committed table passes with a signed median of +3.8%, so the estimate reads the top's paths
slow, and its 95th percentile is 1.4 points inside the limit.

Bad input
---------

The check was run on the partition with a table of three times its fitted values
(``make CHECK_STAGE=final CHECK_RC=tests/cases/rc_table_wrong.tcl check-rc-fit-iqc_branch``) and
failed, exiting 2::

    INFO  table under test: median 20.2%, p95 54.3%, signed median +20.2% over 2000 paths
    FAIL  median path-delay error: 20.2% over 2000 paths, limit 5%
    FAIL  p95 path-delay error: 54.3% over 2000 paths, limit 10%
    rc_compare: FAILED

The top's table
---------------

The top's committed table passed, but it was fitted to the layouts of ``5bafdc2``, read the top's
paths 3.8% slow and left 1.4 points at the 95th percentile. Since release 1.5 lays out every level
again, the top's table was fitted again to the same build of ``0d618f1`` (``make CHECK_STAGE=final
rc-table-iqc_top``, commit ``87bd568``), which read 0.8% and 2.9% there. The RU_ID level keeps
using the top's table.

Release 1.5
-----------

The layouts of release 1.5 were placed, their trees built and their routes repaired with these
tables: the partition's and the grade partition's from ``5bafdc2``, the top's of ``87bd568`` and
the grade top's of ``2c68694``. The own check judged each table on the extraction of the layout
it helped to make (run record "Release 1.5"):

.. list-table::
   :header-rows: 1

   * - level
     - table the layout sources
     - with that table
     - fresh fit of this layout
     - check
   * - iqc_branch
     - ``iqc_branch.tcl``
     - 0.8%, 2.8%
     - 0.9%, 2.7%
     - PASS
   * - iqc_top
     - ``iqc_top.tcl``
     - 0.7%, 5.2%
     - 0.8%, 5.2%
     - PASS
   * - iqc_top_ru_id
     - ``iqc_top.tcl``
     - 0.9%, 5.6%
     - 0.9%, 5.6%
     - PASS
   * - iqc_branch_983
     - ``iqc_branch.tcl``
     - 0.7%, 3.3%
     - 0.7%, 2.9%
     - PASS
   * - iqc_top_983
     - ``iqc_top_983.tcl``
     - 1.1%, 4.1%
     - 1.1%, 4.3%
     - PASS

Not run
-------

In the build of ``0d618f1`` the RU_ID level had no layout, so its check was not run there. It ran
on release 1.5's build.
