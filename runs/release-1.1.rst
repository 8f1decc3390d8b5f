Release 1.1
===========

Release 1.1 recovers area and power at the top and on the partition's outputs, on the frozen
partition RTL and with the ports, outlines and pin places of release 1.0. Each cause has a run
record of its own:

* The partition's 112 output ports are driven by the planned ``BUFx6f_ASAP7_75t_L``, kept from
  placement on, where the repair had sized them down to ``HB1xp67_ASAP7_75t_R`` ("Partition output
  buffers").
* The partition's chains are stitched again along its built clock tree, and each SRAM gets a
  clock buffer of its own ("Partition output buffers").
* The top's delay chain aims with the slew term of the partition's model ("The top's clock aim").
* The router's edge cures are off at the top ("Edge cures at routing, with the new clock aim").
* Each staging FIFO is fenced over its partition, and the framer reads them over two chained buses
  ("Staging FIFOs over their partitions").
* The top's hold repair at routing pads only the ends that miss its margin ("Hold cells at the top
  after the release 1.1 changes").
* The top's flow repairs hold at the stream outputs to 60 ps beyond their budget, up from the 20
  ps of the clock aim's record (below).

The build
---------

``make THREADS=8 signoff`` ran in a clean clone of commit ``b61fea2`` with the lock copied in and
an empty build folder. It built both levels to GDS through the ECO round, and the partition's
whole sign-off passed. The partition's release run was started beside the top's whole sign-off,
wrote into the same report folder and emptied it, and the top's level check then failed::

    FAIL  levels       0 of 1 items passed, 0 s
            fail iqc_branch: no run of its own has judged this GDS; see 'signoff help levels'

The release runs now write to folders of their own (commit ``473f23b``). ``make THREADS=8
signoff`` then ran again in the same clone at that commit, whose flow is that of ``b61fea2``. The
layouts were up to date and were not rebuilt, and both whole sign-offs and every own check ran
again. Both release runs (``make release``), ``make handoff``, ``make handoff-readback`` and
``make CHECK_STAGE=final check-top-power`` followed on the same build.

The whole runs ended::

    SIGNOFF PASS iqc_branch: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS iqc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

and the release runs::

    SIGNOFF PASS iqc_branch: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS iqc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The excerpts, cut from the logs of these runs, are ``runs/signoff-1.1-iqc_branch.txt`` and
``runs/signoff-1.1-iqc_top.txt``. Of the 16 steps of ``make signoff``, 15 passed. The partition's
utilization check failed::

    FAIL  utilization: 53.02% (cells 3921.6, taps 47, macros 1685 over 10664 um2), band 52.8 to 53.0

That miss stands in ``signoff/pending`` (section Open below).

``make handoff`` wrote 40 files with 50 manifest rows, and ``make handoff-readback`` held every
worst setup and hold of both levels, modes and corners to sign-off within 0.45 ps. Both ran with
the hand-off scripts of commit ``c17f9d5``, whose flow is that of ``b61fea2``, after the read-back had failed with one SDC
for all three corners (run record "Hand-off constraints and their read-back").

The first whole sign-off of an earlier candidate (commit ``416642d``) had failed the partition's
clock check at TT, which led to the SRAM leaf buffers. Flat hold at FF then missed twice at the
stream outputs, with 20 ps and with 35 ps of extra hold in the flow, by 4.4 and 7.4 ps in
``shift``. In the top's own timing the stream registers share the tree with the register that
stands for the mean and get 21 ps of reconvergence pessimism back, which flat timing, whose mean
is set by the partitions' registers, does not give. With 60 ps flat hold at FF is +9.4 ps in both
modes, on a scan link inside a partition, and the stream outputs keep more.

Power of the top's own cells
----------------------------

The 1.0 figures of this section and the next were measured on release 1.0's final build (commit
``a9ed97f``) without building anything again: ``make CHECK_STAGE=final check-top-power`` with that
build's final netlists, TT extractions and workload dump, and ``scripts/repair_buffers.tcl`` on its
final top (run "repair").

The top's own power is the new check ``make CHECK_STAGE=final check-top-power``
(``scripts/top_power.tcl``). It loads the flat hierarchy as the idle-power check does: both final
netlists, the sign-off extraction at TT of the top and of the partition under each of the eight
instances, and the clocks propagated through their trees. The activity is the top-level
testbench's workload dump over its full-load window (``FIGURE load_from_ns`` to ``FIGURE
load_to_ns``, 3,072 cycles in which every branch input is valid on every cycle). Each leaf cell's
power is then added to one class. The top's own cells are those outside the partition instances.
Among them, repair cells follow the rule of the repair count (a buffer, inverter or hold cell that
synthesis did not name and the clock tree stage did not make), and clock tree cells are those that
the tree stage named. Clock gates, registers and logic make up the rest.

The classes must add up to the design's total within 0.1%, and the tree, the top's registers and
logic, and every partition must draw power over the window. The check fails on a missing dump,
bench log, full-load window or SPEF, on a stage other than final or estimated parasitics, on more
than 1% of the nets without parasitics or of the pins without activity, on a scope that the dump
lacks, and on a report it cannot read. ``TOP_POWER_MAX_MW``, when given, bounds the top's own
figure. The check is not part of ``make checks``, since it reads the 9 GB dump once more (15
minutes).

It was seen to fail on a workload log without ``FIGURE load_to_ns``::

    FAIL  workload: no full-load window in build/checks/final/power/workload.log (FIGURE load_from_ns '6502.5', FIGURE load_to_ns '')
    top_power: FAILED
    make: *** [scripts/checks.mk:172: check-top-power] Error 1

and, run without make, on a missing dump, a missing top SPEF, estimated parasitics, a scope that
the dump lacks (``FAIL  workload: cannot read ... under iqc_top_tb/no_such_dut (STA-0800)``) and a
bound below the figure. Outside the final stage make stops at once. Run on the idle dump over its
idle window, the check gave 0.460 mW for the top and 2.444 mW for the partitions, which add up to
the idle-power check's 2.904 mW.

On release 1.0::

    INFO  window: 6502.5 to 10342.5 ns of workload.vcd at TT, extracted parasitics, design 135.034 mW
    INFO  top: 9.477 mW of its own standard cells (clock tree 2.708, repair 1.143, rest 5.626 of which clock gates 0.189, registers 5.045, logic 0.392; 9118 repair cells, 298 tree cells)
    INFO  partitions: 53.853 mW of standard cells over 8 instances, mean 6.732 mW, 71.704 mW of macros not counted
    top_power: top 9.477 mW, partitions 53.853 mW at TT, passed

On release 1.1::

    INFO  window: 6502.5 to 10342.5 ns of workload.vcd at TT, extracted parasitics, design 134.021 mW
    INFO  top: 8.418 mW of its own standard cells (clock tree 2.125, repair 0.580, rest 5.713 of which clock gates 0.201, registers 5.019, logic 0.493; 3415 repair cells, 213 tree cells)
    INFO  partitions: 53.901 mW of standard cells over 8 instances, mean 6.738 mW, 71.702 mW of macros not counted
    top_power: top 8.418 mW, partitions 53.901 mW at TT, passed

The top's own power fell by 1.059 mW, 11%: 0.583 mW in the clock tree, which has 85 fewer cells,
and 0.563 mW in the repair cells. The rest rose by 0.087 mW, of which 0.101 mW in logic. In release 1.0 the eight partitions read 6.697 to 6.752 mW each. The top and the partitions add up to 63.330 mW,
the idle-power check's full-load figure (63.326 mW, read from a report of four digits). The top's
9,118 repair cells draw 1.143 mW, 12% of its own power, and its 298 tree cells 2.708 mW. Most of
the rest is the 6,269 registers, 5,640 of them in the eight staging stages (``u_stage0`` to
``u_stage7``). Sign-off's power check gives the top 6.03 mW of standard cells, over the whole
workload run (11,083 ns) with the partitions read as macros. That figure does not compare with
this one.

Repair cells of release 1.0
---------------------------

The repair count on the final layout gives the causes of the final build's record by group.

.. list-table:: Repair cells of the release 1.0 top by group and cause (run "repair")
   :header-rows: 1

   * - group
     - port
     - timed placement
     - slew, cap. and edge cures
     - fanout
     - length
     - setup
     - hold
     - total
     - area (um2)
     - longest chain
   * - port buffers
     - 547
     -
     -
     -
     -
     -
     -
     - 547
     - 34.96
     - 0
   * - staging read buses
     -
     - 534
     - 831
     - 31
     - 5
     - 25
     - 1
     - 1,427
     - 160.23
     - 10
   * - scan
     -
     - 474
     - 419
     - 71
     - 4
     -
     - 30
     - 998
     - 77.43
     - 24
   * - ring
     -
     - 400
     - 505
     -
     - 12
     -
     - 13
     - 930
     - 66.37
     - 17
   * - resets
     -
     - 73
     - 101
     - 9
     - 2
     - 1
     - 61
     - 247
     - 19.00
     - 11
   * - stream
     -
     - 21
     - 69
     - 3
     -
     - 5
     - 401
     - 499
     - 32.73
     - 5
   * - branch inputs and outputs
     -
     - 1,457
     - 1,931
     -
     - 24
     - 15
     - 934
     - 4,361
     - 376.53
     - 10
   * - other
     -
     - 28
     - 76
     -
     -
     -
     - 5
     - 109
     - 8.97
     - 6
   * - total
     - 547
     - 2,987
     - 3,932
     - 114
     - 47
     - 46
     - 1,445
     - 9,118
     - 776.22
     - 24

By stage, placement put in 4,083 cells, the clock tree stage 515 (458 for hold) and routing 4,520
(3,526 slew repairs, nearly all edge cures, and 987 hold cells). The ECO round added none. The
branch inputs and outputs hold half of the count and two thirds of the hold cells, and the stream
outputs 401 hold cells more. The worst scan input is ``scan_in[6]``, 15 cells over 687 um to
``u_branch0``. All 112 output ports of the partition are driven by ``HB1xp67_ASAP7_75t_R``, read
from the partition's final database.


Before and after
----------------

Slack is the worst over both modes unless a mode is named. Hold in ``shift`` equals hold in
``func`` at every level and corner in both releases.

.. list-table::
   :header-rows: 1
   :widths: 44 18 18 20

   * - figure
     - 1.0
     - 1.1
     - run
   * - top repair cells (target at most 4,500)
     - 9,118
     - 3,415
     - repair
   * - top repair cell area (um2)
     - 776.2
     - 280.1
     - repair
   * - of which port / timed placement / slew and cures / fanout / length / setup / hold
     - 547 / 2,987 / 3,932 / 114 / 47 / 46 / 1,445
     - 547 / 1,813 / 13 / 361 / 28 / 0 / 653
     - repair
   * - top standard cells placed
     - 33,122
     - 27,923
     - build
   * - top cells after synthesis
     - 23,719
     - 24,319
     - build
   * - top's own standard-cell power at TT, full load (mW, target below 1.0's)
     - 9.477
     - 8.418
     - power
   * - of which clock tree / repair / rest (mW)
     - 2.708 / 1.143 / 5.626
     - 2.125 / 0.580 / 5.713
     - power
   * - partition standard-cell power at TT, full load, mean of eight (mW)
     - 6.732 (6.697 to 6.752)
     - 6.738 (6.703 to 6.759)
     - power
   * - partition output ports driven by an HB cell or a cell weaker than the planned buffer
     - 112 of 112
     - 0 of 112 (all ``BUFx6f_ASAP7_75t_L``)
     - build, final database
   * - partition output transition in the slow view (ps/fF)
     - 22.5
     - 2.2
     - build, ``scripts/output_drive.tcl``
   * - partition cells placed, of which hold cells
     - 20,636, 600
     - 20,938, 946
     - build, final database
   * - partition utilization (band 52.8 to 53.0%)
     - 52.84%
     - 53.02%, fails
     - build, own check
   * - partition setup at SS / FF (ps)
     - +48.2 / +551.5
     - +48.6 / +559.5
     - build, sign-off
   * - partition hold at SS / FF (ps)
     - +21.1 / +8.3
     - +24.5 / +9.4
     - build, sign-off
   * - top setup at SS / FF (ps)
     - +168.7 / +360.3
     - +213.5 / +398.3
     - build, sign-off
   * - top hold at SS / FF (ps)
     - +32.0 / +9.2
     - +38.1 / +13.6
     - build, sign-off
   * - flat setup at SS, ``func`` / ``shift`` (ps)
     - +48.2 / +401.4
     - +48.5 / +605.8
     - build, flat timing
   * - flat hold at SS / FF, both modes (ps)
     - +21.1 / +8.3
     - +24.4 / +9.4
     - build, flat timing
   * - core_clk skew over the hierarchy at SS / TT / FF (ps, limit 100)
     - 70.5 / 70.0 / 71.4
     - 46.5 / 49.4 / 54.2
     - build, clock arrival
   * - core_clk insertion at SS (ps, limit 595)
     - 454.5
     - 446.5
     - build, clock arrival
   * - top's routed wire (mm)
     - 368.2
     - 271.4
     - build, sign-off
   * - top's DRC markers, all in stock classes
     - 174,423
     - 162,037
     - build, sign-off
   * - power in sign-off's workload run, partition / whole block (mW)
     - 19.13 / 159.04
     - 19.13 / 158.44
     - build, sign-off
   * - idle power (limit 15%)
     - 4.6%
     - 5.0% (3.098 against 62.318 mW)
     - build, idle power
   * - IR drop, partition / top / both levels (limit 0.8 / 1.7 / 2.5%)
     - 0.606 / 0.859 / 1.464%
     - 0.606 / 0.861 / 1.467%
     - build, IR split
   * - RC fit, median / 95th percentile, partition and top (limit 5 / 10%)
     - 0.9 / 2.0% and 1.7 / 3.7%
     - 0.6 / 2.4% and 1.4 / 2.9%
     - build, RC fit
   * - stage margins
     - pass
     - pass
     - build
   * - hand-off read-back, worst difference from sign-off (limit 1 ps)
     - 0.33 ps
     - 0.45 ps, one SDC a corner
     - hand-off read-back

Release 1.0's figures come from its final build and the two runs of the section above. Those of
1.1 come from the build above: ``repair`` is ``scripts/repair_buffers.tcl`` on its final top,
``power`` is ``make CHECK_STAGE=final check-top-power``, and the rest are the sign-off reports and
the own checks of ``make signoff``.

Repair cells of release 1.1
---------------------------

::

    group           port      plan placement  slew_cap    fanout    length     setup      hold   unknown     total  area_um2     chain
    port             547         0         0         0         0         0         0         0         0       547     34.53         0
    staging            0         0       804         1       153         5         0         0         0       963     80.99         6
    scan               0         0       398        10        72         5         0         2         0       487     43.22        14
    ring               0         0       195         1         0        16         0        14         0       226     19.62         8
    resets             0         0        91         1         8         2         0        56         0       158     14.11         8
    stream             0         0        10         0         9         0         0       159         0       178     13.65         3
    branch             0         0       286         0       119         0         0       422         0       827     71.60         5
    other              0         0        29         0         0         0         0         0         0        29      2.41         3
    total            547         0      1813        13       361        28         0       653         0      3415    280.13        14

The port buffers are the same 547. Nearly all of the slew repairs and edge cures are gone, and
the hold cells sit on the inputs into the partitions (422), the stream outputs (159, from the 60
ps of extra hold) and the reset and ring nets. The timed placement's buffers remain the largest
cause, 804 of them on the staging FIFOs' write and read paths.

Layouts
-------

``doc/images/iqc_top_final.png`` and ``doc/images/iqc_branch_final.png`` are the final layouts of
release 1.1. Those of release 1.0 are ``doc/images/iqc_top_1.0.png`` and
``doc/images/iqc_branch_1.0.png``. In 1.1 each staging FIFO sits over its own partition, and the
north strip between them is nearly empty. Both pictures are drawn by ``scripts/layout_picture.tcl``.

.. image:: ../doc/images/iqc_top_1.0.png
   :width: 600

.. image:: ../doc/images/iqc_top_final.png
   :width: 600

Open
----

* The partition's utilization is 53.02% against the band of 52.8 to 53.0%, 2.1 um2 of cells over
  its upper edge. With the planned buffers alone it read 53.1%, with the chains along the tree
  52.77% and with the SRAM leaf buffers 53.02%. From one placement to the next the hold repair
  moves the cell area by more than the band's 21 um2. The outline is held as released for this
  release, and the floorplan document asks for the growth to be measured again when a layout
  leaves the band, which would change the core. The row stands in ``signoff/pending``.
* At FF the top's registers still sit before the partitions', and the flow keeps 60 ps of extra
  hold at the stream outputs.
* The timed placement's buffers on the staging FIFOs (804) are the largest group of repair cells.

Not measured
------------

The power figures leave out glitches, because the dump comes from a zero-delay simulation, and
the SS and FF corners. The SRAMs' power rests on their typical-only models and is not counted.
The OpenSTA read-back of the hand-off was not repeated on this build.
