Partition output buffers
========================

In release 1.0 all 112 output ports of the partition were driven by ``HB1xp67_ASAP7_75t_R``, a
delay cell that the partition's slow view gives 22 ps/fF. At the top, 888 of the 896 nets from
partition outputs had a repair cell right behind the pin. We looked for the hold padding that
was thought to have put the delay cells there, found none, and now drive every output with the
buffer that the floorplan document sizes for the wire over the north strip.

The runs used the flow of commit aaa0475 with the edits of this record, 4 threads, on a copy of
that build (``make THREADS=4 final-iqc_branch``, then ``make THREADS=4 final-iqc_top``). The
sign-off figures come from ``signoff run signoff/LEVEL.toml --only slack,electrical -j 4`` on
each final layout, and flat timing from the flat timing rules in ``scripts/checks.mk`` on those
runs' extraction. The "before" figures are those of the final build of release 1.0.

Cause
-----

The outputs never needed hold padding. No output carries a hold cell, since each port is driven
through ``QN``, an ``INVx1`` and the port buffer. In the partition alone, the worst output hold at
FF was +54.1 ps on the final layout, and no budget, register offset or margin came near it. The
launching register sat near the mean arrival (its clock at 120.9 ps early and 143.5 ps late, against
a mean of 124.0 ps at FF), and the 0 ps minimum budget left the whole path from clock to port as
slack::

    Startpoint: u_back.u_queue.bo_data[0]$_DFFE_PP_
    Endpoint: bo_data[0] (output port clocked by core_clk)
     120.9 ^ u_back.u_queue.bo_data[0]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
      38.9  159.8 ^ u_back.u_queue.bo_data[0]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_R)
       6.0  165.7 v _20368_/Y (INVx1_ASAP7_75t_R)
      25.6  191.3 v output88/Y (HB1xp67_ASAP7_75t_R)
            135.5   data required time
             56.3   slack (MET)

At the top none of the 2,372 repair cells behind ``bo_*`` is a hold cell either. The top's 934
hold cells of the branch group all sit on ``bi_*``, on the way into the partitions.

The delay cells are the port buffers themselves. Placement inserts them as ``BUFx2_ASAP7_75t_R``,
and the timed placement's own repair sizes all 112 down to ``HB1xp67_ASAP7_75t_R`` (a replay of
the placement stage that reports the port buffers after each command shows the change there and
reproduces the build's placed DEF exactly). The layout may use that cell, because hold repair
needs it, and with the outputs' 4 fF load and over 850 ps of setup slack it is the smallest
buffer that meets the partition's own checks. The 77 input port buffers went the same way.

Fix
---

Placement now turns each output port's buffer into the cell named by ``layout(output_buffer)``
(``BUFx6f_ASAP7_75t_L``, sized in the floorplan document for 92 um of wire to the staging FIFO)
before the timed placement, and marks the buffer and its port net as untouchable, which the
database keeps through the later stages. The top has no such setting, so its flow is unchanged.
The ECO stage fails, without writing its database, when any output port is driven by a hold cell
or by a cell of higher drive resistance than the planned buffer. It was seen to fail twice: on
the finish database of release 1.0, with all 112 ports reported, and on the new finish database
with ``bo_data[0]`` swapped to ``BUFx4_ASAP7_75t_L`` (``eco: 1 of 112 output ports are not driven
by BUFx6f_ASAP7_75t_L or stronger``), while a ``BUFx12f_ASAP7_75t_L`` put on ``bo_carrier[3]`` in
the same database passed.

The partition
-------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - planned output buffers
   * - output drivers
     - 112 ``HB1xp67_ASAP7_75t_R``
     - 112 ``BUFx6f_ASAP7_75t_L``
   * - output transition in the slow view (``bo_data[0]``, ps/fF)
     - 22.4
     - 2.1
   * - sign-off slack, setup at SS / hold at FF (ps)
     - +48.2 / +8.3
     - +60.0 / +9.3
   * - worst output hold at FF, partition alone (ps)
     - +54.1
     - +43.9
   * - sign-off electrical check
     - pass
     - pass
   * - cells (hold cells, clock tree cells)
     - 20,636 (600, 96)
     - 21,032 (1,045, 77)
   * - utilization on the final layout (band 52.8 to 53.0%)
     - 52.8%, 3,902 um2 of cells
     - 53.1%, 3,931 um2 of cells (fails)
   * - stage margins
     - pass
     - pass

The ECO round had nothing to repair in either layout.

The top
-------

.. list-table:: Repair cells of the top (``scripts/repair_buffers.tcl``)
   :header-rows: 1

   * - group
     - release 1.0
     - planned output buffers
   * - port buffers
     - 547
     - 545
   * - staging read buses
     - 1,427
     - 1,518
   * - scan
     - 998
     - 908
   * - ring
     - 930
     - 432
   * - resets
     - 247
     - 274
   * - stream
     - 499
     - 465
   * - branch inputs and outputs
     - 4,361
     - 3,492
   * - other
     - 109
     - 82
   * - total
     - 9,118 (776.2 um2)
     - 7,716 (625.4 um2)
   * - of which hold cells
     - 1,445
     - 1,272
   * - of which slew repairs at routing
     - 3,526
     - 3,038

Behind ``bo_*`` the top now holds 1,622 repair cells instead of 2,372, and 403 of the 896 nets from
partition outputs reach their loads with no repair cell at the pin (8 before). The ring group
halves because the ring outputs now drive the wire to the next partition on their own. The bo_*
nets still carry 949 edge cures at routing, because the staging FIFOs remain spread along the strip
and their wires run up to 400 um. The clock tree of the top has 259 cells instead of 298.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - planned output buffers
   * - sign-off slack, setup at SS / hold at FF (ps)
     - +168.7 / +9.2
     - +182.0 / +13.6
   * - flat hold at FF, ``func`` / ``shift`` (ps)
     - +8.3 / +8.3
     - +9.3 / +3.6
   * - flat hold at FF through ``bo_*`` / ``bi_*`` (ps)
     - +60.2 / +63.9
     - +50.5 / +68.3
   * - global route, edges over the adjusted capacity after repair
     - 648
     - 805

The boundary keeps over 50 ps of hold at FF in both modes. The worst flat hold in ``shift`` is now
the stream output ``st_tdata[112]`` at +3.6 ps, which has nothing to do with the partition's
outputs. The partition's clock tree came out different, its register latency rose from 192.0 to
214.0 ps, and the top's delay chain stopped 9.7 ps short of its new aim (402.5 against 412.2 ps),
so the top's registers sit further ahead of the mean that the stream budgets count from.

Hold cells and the utilization band
-----------------------------------

With the planned buffers the partition's final layout held 1,045 hold cells, 527 from the clock
tree stage and 518 from routing, and none from the ECO round. We traced each one to the loads
behind it on the final layout. Most sat on scan links, at the SI pin of a flop whose chain
neighbour hangs from another leaf buffer of the tree.

.. list-table:: Hold cells of the partition by the loads they drive
   :header-rows: 1

   * - loads
     - release 1.0
     - planned output buffers
     - chains along the tree
   * - scan links (SI pins)
     - 355
     - 602
     - 47
   * - SRAM data and address pins
     - 192
     - 328
     - 314
   * - registers behind input ports
     - 48
     - 71
     - 63
   * - other functional paths
     - 5
     - 44
     - 34
   * - total (tree stage / routing)
     - 600 (345 / 255)
     - 1,045 (527 / 518)
     - 458 (265 / 193)

The chains are stitched by location after the first placement, before there is a tree. The
partition's 6,199 core flops sit behind about 320 clock gates under 62 leaf buffers, and 752 of the
6,574 links joined flops of two leaf buffers. Such a link carries the skew between the two leaves,
because the hold check takes the two branches on opposite derates and gives back only their common
path, while the link's own delay is just the 25 to 30 ps from clock to QN. Of those links 412 took
485 hold cells, and on the padded links the capture came a median 26 ps after the launch at FF. The 3,399 links between two gates of one leaf buffer took
112, and the 2,423 links inside one gate took 6. The cells are not padding on a stage's estimate
alone. On the flow's extraction of the final layout, taking each link's hold cells out (their
delay subtracted from the path) leaves 24 of the 528 SI endpoints below 0 ps, 164 below the ECO
round's 5 ps and 443 below the 10 ps that the tree and routing stages keep, while 85 would keep
10 ps without them and were padded on a stage's estimate. The margins decide how many of the links
become cells, but the small slack itself comes from the skew between leaves.

The clock tree stage now stitches the chains again once the tree stands (``layout(scan_order_tree)``
in the partition's settings, ``flow/scan_stitch.tcl`` called from ``flow/cts.tcl``). A walk from the
first scan input takes each leaf buffer's flops before it moves on, goes to the nearest flop or
subtree at each step, orders the flops below a leaf buffer by location, and is cut into nine
chains of 774 or 775 core flops and 384 ring flops, as before. The scan ports, the chain count and
the synchronizer rules stay. Buffers that fed only an old link are removed (2 in this run). The
top keeps its chains by clock net and is unchanged, and its flow does not set the new setting.

A first version kept every clock gate's flops together. It left 25 hold cells on the chains, but
the walk went back and forth between gates that share an area and added 7.8 mm of routed wire
(104.7 to 112.5 mm). Ordering by location below each leaf buffer left 47 hold cells and 110.6 mm of
wire, and that version is the one kept. The links now join two leaf buffers 14 times (4 hold
cells), two gates of one leaf buffer 1,393 times (36) and flops of one gate 5,167 times (7). The
scan ports now reach chain ends inside the partition over up to 160 um of wire.

.. list-table:: The partition, final layout
   :header-rows: 1

   * - figure
     - planned output buffers
     - chains along the tree
   * - cells, hold cells, clock tree cells
     - 21,032, 1,045, 77
     - 20,452, 458, 77
   * - cell area (um2)
     - 3,931
     - 3,895
   * - utilization (band 52.8 to 53.0%)
     - 53.10% (fails)
     - 52.77% (fails)
   * - sign-off slack, setup at SS / hold at FF, ``func`` and ``shift`` (ps)
     - +60.0 / +9.3
     - +50.1 / +8.9
   * - sign-off electrical check
     - pass
     - pass
   * - stage margins
     - pass
     - pass
   * - scan shift simulation, 9 chains
     - not run
     - pass
   * - routed wire (mm)
     - 104.7
     - 110.6

The partition now misses its band at the bottom, by 3.6 um2 of cells (3,898.6 um2 would give
52.8%). The band was derived from a growth of 21.35% that included about 600 hold cells, and the
layout now grows 20.9%. We added nothing to reach the band. Setup at SS lost 9.9 ps at sign-off,
still on the quantizer's feedback (``u_back.u_quantizer.stage1_carrier[2]`` to
``u_rail_q.partial_sum[19]``), and the flow's own figure after the tree was already 4.6 ps lower
than in the run before (+43.3 against +47.9 ps). We did not trace that further.

The top was built again on this partition (``make THREADS=4 final-iqc_top``), extracted by
sign-off (``signoff run signoff/iqc_top.toml --only parasitics -j 4``) and timed flat with the flat
timing rules of ``scripts/checks.mk`` on both levels' sign-off extraction.

.. list-table:: The top on the partition
   :header-rows: 1

   * - figure
     - planned output buffers
     - chains along the tree
   * - flat hold at FF, ``func`` / ``shift`` (ps)
     - +9.3 / +3.6
     - +8.9 / +8.9
   * - flat setup at SS, ``func`` / ``shift`` (ps)
     - 
     - +49.9 / +185.8
   * - repair cells of the top (hold cells)
     - 7,716 (1,272)
     - 9,032 (1,246)
   * - global route wire of the top (mm)
     - 452.7
     - 479.5

The worst flat hold in both modes is now a scan link inside ``u_branch0``
(``u_front.u_fifo.odd_slot[2][31]``), so every boundary path keeps more than +8.9 ps. The top's
repair cells rose by 1,316, nearly all from placement and slew repair in the staging and branch
groups (1,739 and 4,277 cells against 1,518 and 3,492), while its hold cells fell by 26. The top's
placement came out different on the new partition views (register latency 214.4 ps, delay chain of
7 cells against 6, top registers 11.2 ps past their aim), and we have not traced why its repair
grew.

The largest group left is the 314 hold cells at the SRAMs' data and address pins, 213 of them from
the tree stage. Their endpoints end at +38.8 ps of hold at FF on average on the flow's extraction of
the planned-buffer layout, far above the 5 ps that the ECO round keeps, so they look padded on the
tree stage's estimate. We have not traced them further.

Clock slew at the output queue
------------------------------

The first whole sign-off of the release 1.1 candidate (commit ``416642d``) failed the partition's
clock check at TT::

    FAIL  clocks       14 of 16 items passed, 339 s
            fail slew/func/TT: 75.82 ps (at most 60), u_back.u_queue.read_pointer[6]$_SDFFE_PP0P_/CLK; 37 of 6583 pins over

The earlier runs of this record checked slack and electrical rules only, and did not see it. The
output queue's two SRAM clock pins had joined the nearest leaf, ``clknet_leaf_30__06776_``, which
now held 37 flops over 18 by 29 um, and the leaf's ``BUFx12f_ASAP7_75t_L`` could not hold the
slew. In release 1.0 the nearest leaf had 24 flops. The clock tree stage now gives each SRAM a
buffer of its own, the same cell, beside its clock pins and fed from the net that feeds the
nearest leaf buffer, so that the SRAM is clocked at its neighbours' depth and loads no leaf of
flops. Built from the tree stage on (``make THREADS=4 final-iqc_branch``) and checked with
``signoff run signoff/iqc_branch.toml --only clocks,slack,electrical -j 4``:

.. list-table::
   :header-rows: 1

   * - figure
     - SRAM pins on the nearest leaf
     - SRAM leaf buffers of their own
   * - sign-off clock check
     - fails, 75.8 ps at TT on 37 pins
     - passes, 16 of 16
   * - sign-off slack, setup at SS / hold at FF (ps)
     - +50.1 / +8.9
     - +48.6 / +9.4
   * - partition insertion and skew at SS (ps)
     - not measured
     - 244.2 at the output queue's read clock, skew 27.3
   * - cells of the final layout
     - 20,452 (3,895 um2)
     - 20,938 (3,922 um2)
   * - utilization (band 52.8 to 53.0%)
     - 52.77%
     - 53.02%

The scan shift simulation (9 chains), the partition's clock-arrival check and the stage-margin
check pass on the new layout. The layout holds 486 more cells (27 um2), which takes the
utilization 0.02 points over the band's upper edge. Which paths the extra cells sit on was not
traced.

Open and not checked
--------------------

The utilization check fails at 53.02% against the band of 52.8 to 53.0%, after 53.1% with the
buffers alone and 52.77% with the chains along the tree. The hold repair moves the cell area by
more than the band's width from one placement to the next, and keeping the band with the frozen
outline needs the growth measured again on this flow, which would change the core.

The top's scan shift simulation passed on its 14 chains, with the partition's new chain file.
Not run: the whole sign-off at either level, the top's slack and electrical checks and its stage
margins, DRC, LVS, IR drop, power, the equivalence check and the RC fit. The partition's chains now link the same flops in a different order, and the scan
shift simulation traced them in the final netlist.
