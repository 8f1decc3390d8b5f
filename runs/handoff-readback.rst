Hand-off constraints and their read-back
========================================

Up to release 1.0 every SDC of the hand-off was a copy of ``constraints/LEVEL.MODE.sdc``. Those
files source sign-off's sdc.tcl and set each port budget through ``at_mean_arrival``, so a tool
outside this machine could not read them. ``make handoff`` now writes a standalone SDC for each
level and mode, a shift-mode Liberty view of each level at SS, TT and FF, and checks that no file
of the hand-off loads or names a file outside it. ``make handoff-readback`` times each level, mode
and corner from the hand-off folder alone and holds the result to sign-off's figures.

Every figure below comes from the release-1.0 build folder (the layouts of commit ``a9ed97f``,
``make -q`` up to date on both GDS files), with ``make handoff THREADS=4`` and
``make handoff-readback THREADS=4`` on this checkout. The functional Liberty views and the layouts
were left byte for byte as they were. The logs are in ``build/handoff_readback/``, one per
session, with the table in ``summary.txt``.

Standalone constraints
----------------------

``scripts/handoff_sdc.tcl`` runs in the layout tool with SS, TT and FF loaded at once, on the final
layout and sign-off's extraction (the top also reads the partition's functional views, as
sign-off timed it). It reads the project's constraints behind the tree with the line that sources
sdc.tcl taken out, and provides its own ``at_mean_arrival``. That proc takes the same registers
and the same arrival as sdc.tcl: every rising-edge register of the clock, macros and clock
gates left out, at the rise of its clock pin. The timer's own ``write_sdc`` then writes what it
holds. The script drops the library name from each ``set_driving_cell`` (it named the SS library,
which a TT or FF session does not have) and writes a header with the units, the SHA-256 sums of
the layout database and the extraction, and the reference registers.

Sign-off resolves the mean in one session a corner, so it picks a different register at each
corner. One file must serve all three, so one register per clock stands for the mean at every
corner. Our first version picked it as sdc.tcl does with several corners loaded, by the
midpoint of its early and late arrival. That register's midpoint is within 0.1 ps of the mean at
every corner, but its late arrival is 1.9 ps (SS) and 1.2 ps (FF) before sign-off's registers',
because the partition's registers differ in how far their early and late arrivals spread. Setup
of a port counts from the reference's late arrival, and the partition's worst setup at FF is a port
path (``bi_carrier[0]``), so the read-back missed sign-off there:

.. list-table::
   :header-rows: 1

   * - ``iqc_branch`` func FF setup
     - reference register (``core_clk``)
     - sign-off
     - read-back
     - difference
   * - midpoint rule
     - ``u_front.u_filter.product_q[1][11]``
     - 551.514 ps
     - 552.709 ps
     - +1.195 ps, FAIL
   * - early and late rule
     - ``u_front.u_history.live_carrier[1]``
     - 551.514 ps
     - 551.841 ps
     - +0.327 ps

The script now picks the register whose early and late arrivals are both nearest the means at all
three corners. For the partition's ``core_clk`` that is within 0.72 ps of each mean, and the
header gives the offsets per corner, for example::

    #   clock     corner  registers  mean early  mean late  early offset  late offset
    #   core_clk  SS           6202      196.14     234.91         +0.07        -0.72
    #   core_clk  TT           6202      142.16     169.40         +0.50        -0.12
    #   core_clk  FF           6202      112.87     134.00         +0.61        -0.01

The top's registers spread evenly, and both rules pick the same registers there
(``u_stage1.entry[310]`` for ``core_clk``, within 0.13 ps of every mean).

Read-back
---------

``scripts/handoff_readback.tcl`` starts one layout-tool session for each level, mode and corner.
It reads the kit's cell Liberty of the corner and the two SRAM models, then from the hand-off
folder only: the netlist without physical cells, the standalone SDC and the SPEF of the corner,
and for the top the partition's Liberty of the corner. It reports the worst setup and hold, and
``scripts/handoff_compare.tcl`` compares them with ``setup_slack_MODE_CORNER_ns`` and
``hold_slack_MODE_CORNER_ns`` in each level's sign-off report. A figure that is missing or more
than 1 ps away fails the target. All figures in ps:

.. list-table:: ``iqc_branch``
   :header-rows: 1

   * - mode, corner
     - setup sign-off
     - setup read-back
     - difference
     - hold sign-off
     - hold read-back
     - difference
   * - func SS
     - 48.246
     - 48.181
     - -0.065
     - 21.088
     - 21.098
     - +0.010
   * - func TT
     - 401.142
     - 401.075
     - -0.067
     - 16.337
     - 16.333
     - -0.004
   * - func FF
     - 551.514
     - 551.841
     - +0.327
     - 8.265
     - 8.319
     - +0.054
   * - shift SS
     - 1011.877
     - 1011.795
     - -0.082
     - 21.088
     - 21.098
     - +0.010
   * - shift TT
     - 1094.766
     - 1094.748
     - -0.018
     - 16.337
     - 16.333
     - -0.004
   * - shift FF
     - 1138.814
     - 1138.810
     - -0.004
     - 8.265
     - 8.319
     - +0.054

.. list-table:: ``iqc_top``, with the partition's functional views as sign-off read them
   :header-rows: 1

   * - mode, corner
     - setup sign-off
     - setup read-back
     - difference
     - hold sign-off
     - hold read-back
     - difference
   * - func SS
     - 168.665
     - 168.707
     - +0.042
     - 32.038
     - 32.029
     - -0.009
   * - func TT
     - 294.533
     - 294.311
     - -0.222
     - 19.308
     - 19.315
     - +0.007
   * - func FF
     - 360.276
     - 360.378
     - +0.102
     - 9.199
     - 9.178
     - -0.021
   * - shift SS
     - 568.170
     - 568.295
     - +0.125
     - 32.038
     - 32.029
     - -0.009
   * - shift TT
     - 787.806
     - 787.686
     - -0.120
     - 19.308
     - 19.315
     - +0.007
   * - shift FF
     - 889.357
     - 889.237
     - -0.120
     - 9.199
     - 9.178
     - -0.021

All 24 figures agree within 0.33 ps. Two causes are left. The layout tool's timer differs from
sign-off's by up to 0.13 ps on the same paths (OpenSTA below reproduces sign-off to 0.001 ps on
them). The port paths differ by the distance between our reference register and sign-off's at
that corner, which gives the +0.327 ps of the partition at FF (its reference arrives 133.99 ps
late against sign-off's 134.34 ps) and the -0.26 and +0.13 ps of the top's setup at TT and FF.

Sign-off timed the top's shift mode with the partition's functional model, because there was no
other. The read-back times it once more with the new shift model of the partition, for the record
only. Its worst setup and hold are the same as with the functional model at every corner
(568.295 and 32.029 ps at SS, 787.686 and 19.315 at TT, 889.237 and 9.178 at FF), since the top's
worst paths in shift end at its own registers and at the partitions' reset pins.

Shift-mode Liberty
------------------

``scripts/handoff_liberty.tcl`` writes the model of one level at one corner from the final layout,
in a session of its own, with the shift constraints read behind the tree and without
``set_driving_cell``, as the functional views are made. The top's model reads the partition's
shift model of the same corner. The files are ``LEVEL_shift_CORNER.lib`` in the hand-off, with
library names such as ``iqc_top_shift_ss``, and come from ``build/LEVEL/final/views_shift/`` with
stamps of their own, so the top's layout does not follow them. The manifest's notes now say which
mode each Liberty view is for.

Path check
----------

``scripts/handoff_paths.tcl`` runs at the end of ``make handoff``. It reads every SDC, Liberty,
LEF, Verilog and SPEF file of the folder (each distinct content once) and fails on a line that
loads another file (``source``, ``include``, ``read_*``, `` `include``, ``include_file``,
``INCLUDE``) or names a path outside the folder (absolute, from the home folder, climbing out with
``..``, or starting at a top folder of the checkout such as ``build/``). It also fails on a file
that the manifest does not list, on a manifest entry outside the folder and on a file of any other
kind. The GDS, the sign-off reports and the manifest's source column are not read for paths: the
GDS names only cells, and the other two name the build files as their record. On the new hand-off
it reads 24 distinct texts and passes.

We saw it fail on a copy of the folder (``cp -al build/handoff build/handoff_bad``) in which
``iqc_top/iqc_top.func.sdc`` and ``iqc_branch/iqc_branch.shift.sdc`` were replaced by the
release-1.0 SDCs, that is the project's constraints::

    FAIL  iqc_branch/iqc_branch.shift.sdc:28: source /opt/signoff/sdc.tcl
    FAIL  iqc_top/iqc_top.func.sdc:24: source /opt/signoff/sdc.tcl
    handoff_paths: FAILED, 2 items

With a ``source /opt/signoff/sdc.tcl`` line inserted into the new SDC and a stray ``notes.txt``
beside it, it failed on the line, on the unlisted file and on its kind. The compare was seen to
fail on the midpoint run above (exit 1, ``1 figures missing or more than 1.0 ps from sign-off``)
and on a run list that named a session without a result file.

OpenSTA and the clock gates
---------------------------

OpenSTA (``sta``) also read the hand-off back with the same script, outside the make target. With the kit's
SEQ Liberty as installed, the functional mode agrees with sign-off as above, but the partition's
shift mode does not: setup reads 1087.844 ps against 1011.877 at SS and hold 47.338 ps against
21.088, and the top's shift hold at SS reads 36.446 ps against 32.038. With scan_en held high,
OpenSTA passes no rising clock edge through the kit's ICG cells, so the registers behind the clock
gates go untimed. Sign-off reads its own copy of the SEQ libraries in which the ``when`` condition
of the ICG cells' CLK to GCLK arc is taken out. With those copies, OpenSTA reads back all 24
figures within 0.33 ps of sign-off's, the same differences of reference register as above. The
layout tool times the gates without that change. The manifest's note on each shift SDC says so.
The runs are in ``build/handoff_readback/sta_kit/`` and ``sta_patched/``.

One file a corner, on release 1.1
---------------------------------

On the build of release 1.1 (run record "Release 1.1") the one register for all three corners did
not hold. Chosen as above, it read the top's setup in ``func`` at SS 1.215 ps away from sign-off
(213.546 against 214.761 ps). Chosen as the register nearest the registers that sign-off's rule
gives at each corner, it read setup at FF 1.099 ps away (398.305 against 397.206 ps), because
sign-off's own registers at SS, TT and FF differ in their early and late arrivals by more than a
picosecond, and no single register lies within 1 ps of all three. Both runs failed the read-back.

``make handoff`` therefore writes one SDC for each level, mode and corner
(``LEVEL.MODE.CORNER.sdc``). Its port budgets count from the register that sign-off took for the
mean at that corner, which sign-off's record of the constraints of that session names
(``build/signoff/LEVEL/timing/MODE/CORNER/effective.sdc``), and the header gives that register's
offsets from the mean. The read-back times each corner with its own file. On release 1.1 the hand-off
holds 40 files with 50 manifest rows, and all 24 figures came within 0.45 ps of sign-off::

    PASS   iqc_branch func  FF               setup   559.538   559.435     -0.103
    PASS   iqc_top    func  SS     func      setup   213.546   213.506     -0.041
    PASS   iqc_top    func  SS     func      hold     38.072    37.624     -0.448
    PASS   iqc_top    func  FF     func      setup   398.305   398.315     +0.010
    handoff_compare: passed, 30 figures read back, 24 of them held to sign-off within 1.0 ps

The largest difference, 0.45 ps on the top's hold at SS, is the layout tool's timer against
sign-off's on the same reference register. The summary of all 30 figures is
``build/handoff_readback/summary.txt`` of that build.

Speed grade 983, first full pass
--------------------------------

``make handoff HANDOFF_TOP=iqc_top_983`` hands off the grade's top with the grade's partition,
``iqc_branch_983``, into ``build/handoff/iqc_top_983/``. The files keep the module names, so the
folder has the same 40 files and 50 manifest rows as release 1.3's, and the manifest's ``signoff``
column names the grade's levels. The notes give the core clock as 983.04 MHz timed at 1.016 ns and
each SRAM as 2.5 mW, and ``scripts/handoff.tcl`` stops when the period it is given differs from the
one that either sign-off report timed. Given the grade's clock on release 1.3's reports, it stopped
with ``sign-off timed iqc_branch at 1.25 ns, not at the 1.016 ns of 983.04 MHz, timed at 1.016
ns``. The path check passed (41 files, 32 distinct texts).

Release 1.3's hand-off is unchanged by this. This build folder holds no sign-off run of release
1.3's levels, so both scripts were run before and after the change on a copy of the two reports
that release 1.3's hand-off folder carries, with the sums of this folder's layout files written
into them. The 40 files and the manifest came out byte for byte the same, and so did the read-back
summary of release 1.3's sessions. ``make -n`` names the same commands for release 1.3's and
release 1.2's views and read-back as before.

The build is the grade's first full pass (run record "Grade 983, first full pass"), whose whole
sign-offs ended OPEN at the partition and FAIL at the top, so the manifest notes both reports as
not signed off. ``make -q`` was up to date on both final layouts, and every build file and
constraint that the reports judged was unchanged. The commands were ``make handoff
HANDOFF_TOP=iqc_top_983 THREADS=4`` and ``make handoff-readback HANDOFF_TOP=iqc_top_983
THREADS=4`` on commit ``38eb8d1``. The session logs and ``summary.txt`` are in
``build/handoff_readback/iqc_top_983/``. All figures in ps:

.. list-table:: ``iqc_branch_983``
   :header-rows: 1

   * - mode, corner
     - setup sign-off
     - setup read-back
     - difference
     - hold sign-off
     - hold read-back
     - difference
   * - func SS
     - 79.997
     - 79.902
     - -0.095
     - 25.811
     - 25.823
     - +0.012
   * - func TT
     - 267.741
     - 267.836
     - +0.095
     - 17.481
     - 17.471
     - -0.010
   * - func FF
     - 315.698
     - 315.641
     - -0.057
     - 8.728
     - 8.725
     - -0.003
   * - shift SS
     - 787.103
     - 787.124
     - +0.021
     - 25.811
     - 25.823
     - +0.012
   * - shift TT
     - 867.771
     - 867.758
     - -0.013
     - 17.481
     - 17.471
     - -0.010
   * - shift FF
     - 909.478
     - 909.462
     - -0.016
     - 8.728
     - 8.725
     - -0.003

.. list-table:: ``iqc_top_983``, with the partition's functional views as sign-off read them
   :header-rows: 1

   * - mode, corner
     - setup sign-off
     - setup read-back
     - difference
     - hold sign-off
     - hold read-back
     - difference
   * - func SS
     - 46.395
     - 28.552
     - -17.843, FAIL
     - 26.433
     - 26.459
     - +0.025
   * - func TT
     - 139.363
     - 139.252
     - -0.111
     - 18.451
     - 18.448
     - -0.003
   * - func FF
     - 185.035
     - 184.978
     - -0.057
     - 11.390
     - 11.386
     - -0.004
   * - shift SS
     - 523.060
     - 522.899
     - -0.161
     - 26.433
     - 26.459
     - +0.025
   * - shift TT
     - 646.063
     - 645.995
     - -0.068
     - 18.451
     - 18.448
     - -0.003
   * - shift FF
     - 716.556
     - 716.508
     - -0.048
     - 11.390
     - 11.386
     - -0.004

23 of the 24 figures agree within 0.17 ps, and the target fails on the top's setup in ``func`` at
SS::

    FAIL   iqc_top_983    func  SS     func      setup    46.395    28.552    -17.843
    handoff_compare: FAILED, 1 figures missing or more than 1.0 ps from sign-off

The top's shift mode read with the partition's shift model gives the same figures as with the
functional model at every corner, as on release 1.3.

The failing session's worst path is the stream output ``u_stream_slice.st_tdata[15]`` to
``st_tdata[15]``, which sign-off reads at 61.737 ps, not sign-off's worst path (``st_tready`` into
``u_stream_slice.in_ready``, 46.395 ps). The launch side is the same in both to the picosecond
(data at the port at 710.4 ps). The output delay counts from the reference register
``u_stream_slice.st_tdata[26]``, which hangs on another branch of the tree below
``clkbuf_0_core_clk``, and the two timers take its clock arrival differently::

    sign-off     1.4321 ^ u_stream_slice.st_tdata[26]$_DFFE_PP_/CLK
                 0.0000   clock reconvergence pessimism
                 0.7721   data required time            slack 0.0617 ns
    read-back  1371.611 ^ u_stream_slice.st_tdata[26]$_DFFE_PP_/CLK
                 27.317   clock reconvergence pessimism
                738.928   data required time            slack 28.552 ps

Sign-off counts the output delay from the reference's late arrival. The layout tool counts it
from the early arrival, 60.5 ps sooner, and gives back 27.3 ps of reconvergence pessimism down to
``clkbuf_0_core_clk``, so it reads the output paths 33.2 ps below sign-off. Release 1.3's top in
this build folder keeps its output paths 93 ps above its worst path at SS (299.9 against 207.3 ps
in the sign-off report of its hand-off), so this never showed there. On the grade they are
15.3 ps above it at SS and 20.7 ps at TT, where the read-back still agreed. The SDC holds the
budget against the register that sign-off resolved, so the files are right and the difference
lies in the timer.

OpenSTA (``sta``) read the grade's hand-off with the same script outside the make target. With the
kit's SEQ Liberty it reproduces sign-off's figures in ``func`` to 0.001 ps at both levels and
every corner (46.3951 and 26.4326 ps at the top at SS). In ``shift`` it misses by up to 58 ps, as
on release 1.0, because it times no register behind the kit's clock gates while ``scan_en`` is
high (845.100 against 787.103 ps of setup at the partition at SS). Its logs are in
``build/handoff_readback/iqc_top_983/sta_kit/``.

No fix was made in this pass, and the miss stands in ``signoff/pending``. A read-back that
matches sign-off in both modes needs a timer that resolves the reference register as sign-off does
and times the gated registers in shift. OpenSTA with a copy of the SEQ Liberty whose ICG arc has no
``when`` condition did that on release 1.0. The figures will move with the grade's closure runs.

Virtual clocks for the port budgets
-----------------------------------

On the grade's closure layout (run record "Grade 983, closure") the read-back still failed on one
figure: the top's setup in ``func`` at SS read 58.758 ps against sign-off's 67.756 ps, on the
stream output ``st_tdata[5]``. The SDC gave every budget with ``-reference_pin``, and the two
timers count from different arrivals of that register. Sign-off's own reports at SS show how it
counts. A -max budget starts at the register's late arrival and a -min budget at its early
arrival, with no reconvergence credit::

    setup.rpt   0.4367 ^ u_stage5.entry[325]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
                0.6250    1.0617 ^ input external delay              (st_tready)
    hold.rpt    0.3753 ^ u_stage5.entry[325]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
                0.0000    0.3753 ^ input external delay              (st_tready)

The reports show no stream output path, so we read those from OpenSTA on the hand-off files,
which gives sign-off's figures to 0.001 ps there. It counts the outputs the same way as the
inputs: the setup check of ``st_tdata[5]`` requires the data 625 ps before the late arrival
(436.68 ps after the edge, slack 90.500 ps), and the hold check after the early arrival
(375.32 ps, slack 211.605 ps). The layout tool does the opposite at an output. It counts the setup
check from the early arrival and the hold check from the late one, and gives back 29.58 ps of
reconvergence pessimism in both, which read 58.758 and 179.889 ps.

``scripts/handoff_sdc.tcl`` now gives each clock two virtual clocks with the clock's period and
uncertainty, whose source latency is the reference register's arrival at the file's corner. The
``_late`` clock carries the late arrival and every -max budget, and the ``_early`` clock the early
arrival and every -min budget. For example, in ``iqc_top.func.ss.sdc`` of the grade::

    create_clock -name core_clk_late -period 1016.000000
    set_clock_latency -source 436.6437 [get_clocks {core_clk_late}]
    create_clock -name core_clk_early -period 1016.000000
    set_clock_latency -source 375.3539 [get_clocks {core_clk_early}]
    set_output_delay 0.000000 -clock [get_clocks {core_clk_early}] -min -add_delay [get_ports {st_tdata[5]}]
    set_output_delay 625.000000 -clock [get_clocks {core_clk_late}] -max -add_delay [get_ports {st_tdata[5]}]

A virtual clock with one latency leaves a timer nothing to choose, and no reconvergence is shared
with the real clock. One virtual clock with a late and an early latency does not work. Both timers
take the capture latency of a setup check from its early value, so in a trial at SS the outputs'
setup again counted from the early arrival (29.179 ps in the layout tool, 29.185 ps in OpenSTA).
Every budget keeps its value (all 1,090 and 1,092 port delays of the top and 386 and 388 of the
partition were compared with the old files), and the header lists the virtual clocks with their
latency next to the reference registers. The exceptions that name ``core_clk`` or ``ring_clk``
name their virtual clocks too. No port path crosses between the two clocks at either level in
either mode at SS, where a query for such paths finds the five RU_ID paths from ``ring_clk`` to
``core_clk``, so this changes no figure.

``scripts/handoff_readback.tcl`` reads each virtual clock's latency back at the worst output that
it captures and fails the session where it differs from the SDC by more than 0.001 ps. The log
shows it, for example::

    handoff_readback: core_clk_late, source latency 436.6437 ps, timed 436.6437 ps at st_tdata[5]
    handoff_readback: core_clk_early, source latency 375.3539 ps, timed 375.3539 ps at st_tdata[25]

It failed on a copy of the partition's FF file with one more line,
``set_clock_latency -source -early 100 [get_clocks {core_clk_late}]`` (``timed 100.0000 ps``
against 152.2513 ps, exit 1). The layout tool dropped no latency in these sessions, also with the
``-source`` taken off and ``set_propagated_clock [all_clocks]`` added, because no tree is built
there. We set source latency all the same, because the layout tool drops a virtual clock's
network latency once it has built a clock tree.

The figures come from commit ``11dc3b8`` in a build folder seeded from the closure build, with
``make -q`` up to date on both grade layouts before and after. The commands were
``make handoff HANDOFF_TOP=iqc_top_983 THREADS=4`` and
``make handoff-readback HANDOFF_TOP=iqc_top_983 THREADS=4``. Only the SDC files and the manifest's
sums changed. All figures in ps:

.. list-table:: ``iqc_top_983``, read-back against sign-off
   :header-rows: 1

   * - figure
     - sign-off
     - virtual clocks
     - ``-reference_pin``
   * - worst setup, ``func`` SS
     - 67.756
     - 67.801 (+0.045)
     - 58.758 (-8.998, FAIL)
   * - ``st_tdata[5]`` setup, ``func`` SS
     - 90.500
     - 90.463
     - 58.758
   * - ``st_tdata[5]`` hold, ``func`` SS
     - 211.605
     - 211.595
     - 179.889
   * - other 23 figures, largest difference
     -
     - 0.261 (shift SS setup)
     - 0.261

The other 23 figures of the grade read exactly as before. OpenSTA reads the new files in ``func``
within 0.07 ps of sign-off at both levels, where the old files gave 0.001 ps. The latency holds the
layout tool's arrival at the reference register, which lies up to 0.07 ps from sign-off's own.

Release 1.3's hand-off could not be made again through ``make`` in this build folder. Its
release 1.3 layouts are out of date with the checkout by their stamps, because ``flow/place.tcl``
and ``flow/cts.tcl`` changed with the grade's closure, and its sign-off report of
``iqc_top_ru_id`` judged another final DEF than the one the folder holds. So we applied the new
form to release 1.3's existing hand-off folder, ``build/handoff/iqc_top_ru_id/``, with a trial
script outside the repository. It loads the folder's netlist and SPEF, takes the reference
registers' arrivals as ``handoff_sdc.tcl`` does and runs that script's own conversion on each old
SDC. On the grade the same trial gave exactly the constraints of ``make handoff`` in all 12 files.
Read back against the sign-off reports that the folder carries, all 24 figures came out the same
as with the old files, within 0.236 ps of sign-off (``iqc_top_ru_id`` shift TT setup), since
release 1.3's worst paths are not port paths. The largest OpenSTA difference in ``func`` was
0.084 ps.

Not checked: release 1.3's hand-off through ``make handoff`` and ``make handoff-readback``, which
waits for a build whose layouts and sign-off reports agree; release 1.2's hand-off; the shift mode
in OpenSTA, whose kit Liberty leaves the gated registers untimed as before.

Commands
--------

.. code-block:: sh

   make handoff THREADS=4             # views, standalone SDCs, manifest and the path check
   make handoff-readback THREADS=4    # 15 sessions, then the comparison with both sign-off reports
   make handoff HANDOFF_TOP=iqc_top_983 THREADS=4            # the grade's hand-off
   make handoff-readback HANDOFF_TOP=iqc_top_983 THREADS=4   # and its read-back
   tclsh scripts/handoff_paths.tcl build/handoff_bad   # the failing check on the altered copy

Not checked
-----------

* Only the worst setup and hold of each session are compared. Slacks of single endpoints, TNS,
  slew, capacitance, fanout, pulse width and the number of timed endpoints are not.
* Sign-off reads the layout database with its fill and tap cells, and turns on recovery, removal
  and gated-clock checks, which the layout tool has no command for. The read-back reads the
  netlist without physical cells. The design has no asynchronous reset, and the figures agree.
* The Liberty views are not compared with the netlists' timing. The new shift views are used only
  in the top's extra read-back above.
* Timing across the hierarchy from the hand-off (both netlists, the partition's SPEF under each
  instance) is not read back.
* The OpenSTA runs are not part of the target.
