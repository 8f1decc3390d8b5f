Hold cells at the top after the release 1.1 changes
===================================================

With the planned output buffers, the top's clock aim, the edge cures off and the staging FIFOs
over their partitions, the top's final layout held 4,339 repair cells, 1,704 of them hold cells.
The routing stage put in 1,666 of these. We traced every hold cell to the pins it sits between
on the final layout.

.. list-table:: Hold cells of the top by the path they sit on
   :header-rows: 1

   * - path
     - cells
   * - staging FIFO's write multiplexer (``AO32x1``) to an entry's D pin
     - 766
   * - partition's ``bo_data`` pin to the write multiplexers (branches 0, 6 and 7)
     - 127
   * - entry's own output back into its multiplexer
     - 37
   * - into the sequence tables of the staging FIFOs
     - 32
   * - input ports to the partitions' ``bi_*`` pins
     - 557
   * - ring node
     - 50
   * - stream outputs
     - 10
   * - other top logic
     - 125

Cause
-----

None of the paths into the staging FIFOs misses hold. The routing stage's own timing on the
global routes, replayed on the clock tree stage's database, gives every entry D pin at least
30.3 ps of hold slack at FF before repair, three times the stage's 10 ps margin::

    Startpoint: u_branch0 (rising edge-triggered flip-flop clocked by core_clk)
    Endpoint: u_stage0.entry[123]$_DFFE_PP_
     134.1  134.1 ^ u_branch0/core_clk (iqc_branch)
     178.8  312.9 v u_branch0/bo_data[59] (iqc_branch)
      14.2  327.1 v _32478_/Y (AO32x1_ASAP7_75t_R)
            327.2   data arrival time
     275.1  275.1   clock network delay (propagated)
              8.0   clock uncertainty
              8.2   library hold time
             35.9   slack (MET)

The hold repair still put two ``HB1xp67`` cells on this path (``hold4632``, ``hold5239``),
which took it to +59.5 ps. Every end below 0 ps at FF on the global routes was a ``bi_*`` pin of
a partition (245 of them), and none sat in a staging FIFO. The layout tool's hold repair by
default also pads ends that meet the margin narrowly. Sorted by their slack at FF on the global
routes, 758 of the 987 entry D pins between 30 and 40 ps got hold cells, and none of the 3,109
above 40 ps did. The same replay with the repair told to pad only the ends that miss the margin put in 326
hold cells instead of 1,658, none of them in a staging FIFO, and still ended at +10.2 ps.

In release 1.0 the top's registers were clocked earlier and the partition's outputs went through
delay cells, so these paths sat above the padded band and got no hold cell. Clocking the staging FIFOs one delay cell earlier
would move them back above it, but the paths do not need the time, and the FIFOs' own read
paths, ``bo_ready`` and the flat skew would pay for it. We did not try that.

Fix
---

The routing stage of the top repairs hold only where an end misses the margin. The router's
option for this stands in the top's router settings beside the edge cures, and the routing stage
adds it to its hold repair. The margin stays at 10 ps, and the clock tree stage and the ECO round
are unchanged.

The run used the release 1.1 candidate flow with this setting, 4 threads, on the build of that
flow. Only the top's routing stage and the stages after it ran again (the clock tree stage's
database is the same). Figures come from ``scripts/repair_buffers.tcl`` on each final layout,
``signoff run signoff/iqc_top.toml --only slack,electrical -j 4`` on each, with the partition's
sign-off extraction from ``signoff run signoff/iqc_branch.toml --only slack,electrical -j 4`` on
its unchanged final layout, and ``make CHECK_STAGE=final check-flat-timing
check-clock-arrival-flat``.

Results
-------

.. list-table:: Repair cells of the top by group
   :header-rows: 1

   * - group
     - before
     - hold repair at misses only
   * - port buffers
     - 547
     - 547
   * - staging
     - 840 (37 hold)
     - 803 (0 hold)
   * - scan
     - 523 (4 hold)
     - 519 (0 hold)
   * - ring
     - 214 (16 hold)
     - 217 (19 hold)
   * - resets
     - 163 (54 hold)
     - 152 (43 hold)
   * - stream
     - 43 (15 hold)
     - 28 (0 hold)
   * - branch inputs and outputs
     - 1,880 (1,480 hold)
     - 710 (310 hold)
   * - other
     - 129 (98 hold)
     - 31 (0 hold)
   * - total
     - 4,339 (330.6 um2)
     - 3,007 (250.6 um2)
   * - hold cells from the tree stage / routing
     - 38 / 1,666
     - 38 / 334

The hold cells left are 310 on ``bi_*`` from the input ports to the partitions, 41 in the ring
node and 21 elsewhere. The cells of placement (2,577) and the clock tree are the same.

.. list-table:: Timing of the final layout
   :header-rows: 1

   * - figure
     - before
     - hold repair at misses only
   * - flow, setup / hold after the ECO round (ps)
     - +187.7 / +12.5
     - +188.1 / +10.4
   * - sign-off slack check, setup / hold (ps)
     - +193.7 / +12.9
     - +193.9 / +9.2
   * - sign-off electrical check
     - pass
     - pass
   * - flat setup at SS, ``func`` / ``shift`` (ps)
     - +49.9 / +583.3
     - +49.9 / +584.9
   * - flat hold at SS, ``func`` / ``shift`` (ps)
     - +25.8 / +25.8
     - +25.8 / +25.8
   * - flat hold at FF, ``func`` / ``shift`` (ps)
     - +8.9 / +1.6
     - +8.7 / +1.4
   * - flat core clock at SS, skew / insertion (ps)
     - 61.5 / 455.3
     - 57.9 / 451.4

The ECO round had nothing to repair. On the flat hierarchy at FF the worst ``bo_*`` path now keeps
+25.2 ps with no hold cell on it::

    u_branch6/u_back.u_queue.bo_data[62]$_DFFE_PP_/CLK   225.6
    u_branch6/output146/Y (BUFx6f_ASAP7_75t_L)           283.5
    _29102_/Y (AO32x1_ASAP7_75t_R)                       299.3
    u_stage6.entry[254]$_DFFE_PP_/CLK                    257.7, hold 8.5
                                                          25.2 slack (MET)

The worst flat hold in ``shift`` at FF is a stream output in both layouts (``st_tkeep[6]`` at
+1.6 ps before, ``st_tdata[107]`` at +1.4 ps after). These outputs carry the flow's 20 ps of extra
output hold, which still leaves them close to the budget, as the record of the clock aim found.

Open and not checked
--------------------

Only sign-off's slack and electrical checks ran, with flat timing and flat clock arrivals. DRC,
LVS, IR drop, power, the scan shift simulation, the stage margin check and the GDS were not run
on the new layout. The partition was not rebuilt. The 310 hold cells on ``bi_*`` meet real misses
of the top's own timing (-15.7 ps at FF on the global routes, against the partition model's hold
requirement of about 90 ps at its pins), and they are the largest group left.
