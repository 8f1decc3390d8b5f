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

Open and not checked
--------------------

The partition misses its utilization band by 0.1 point. The planned buffers add 9.8 um2, which
alone would give 52.92%. The rest is 445 more hold cells (+28.5 um2) after the changed placement
built a different clock tree (62 leaf buffers instead of 77), with most of them on scan links in
the quantizer and the input FIFO. Two placements of the same fix ended at 3,926 um2 of cells as
well (the buffers swapped after the placement's repair, and the chains ordered by clock net), and
one with ``BUFx2_ASAP7_75t_R`` kept at the ports at 3,909 um2, with the clock tree between 77 and
154 cells. The band is 21 um2 wide, less than the hold and clock cells move between placements, and
the outline that sets it is frozen for this release. We have not found a fix at the cause.

Not run: the whole sign-off at either level, DRC, LVS, IR drop, power, the scan shift simulation,
the equivalence check, the RC fit and the top's stage margin check. The partition's scan chains
link the same flops in the same order as in release 1.0, traced through buffers in the placed and
final netlists.
