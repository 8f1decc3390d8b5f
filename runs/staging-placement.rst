Staging FIFOs over their partitions
===================================

The final build of release 1.0 left the place of each staging FIFO to placement, which pulled all
eight towards the framer and interleaved them along the north strip. The read buses to the framer
came out short, and the partitions' outputs long. On the 1.0 layout the eight loads of
``u_branch7/bo_data[63]`` sit at x = 262 to 268 um, 365 um west of their pin, and those of
``u_branch0/bo_data[63]`` spread from 182 to 260 um, east of their pin at 57 um. In run D below
they sit at x = 623 to 625 um and 56 to 58 um. The branch group of
``scripts/repair_buffers.tcl`` held 4,361 of the top's 9,118 repair cells, 1,457 of them from the
timed placement and 1,931 slew repairs and edge cures.

The fix holds each FIFO over its partition's ``bo_*`` pins and reads the FIFOs over two buses
that pass them in turn, as derived in *Kushiro-IQC floorplan*, section Staging FIFOs and the read
path. Four runs led there. All used the flow of this change with 4 threads, on the 1.0 build's
partition views, and rebuilt the top from synthesis or floorplan to its final layout with
``make THREADS=4 build/iqc_top/final/final.odb``.

Runs
----

Run A put fences on the 1.0 RTL. The FIFOs then stood over their partitions, and each of the eight
140-bit read buses ran 20 to 290 um to the framer. The timed placement put 3,476 buffers on them,
and the top left placement with 6,486 repair cells against 4,231. Its worst path went from
``u_stage7.selected`` through three buffers over 300 um to ``u_stream_slice.held_data[31]``
(+124 ps).

Run B chained the buses in the RTL, one OR at each FIFO. Synthesis merged each half back into
one wide OR beside the framer (``AND5x1`` and ``AND4x1`` cells with inputs from four FIFOs on the
worst path), and placement ended with 6,873 repair cells, 4,347 of them on the staging buses.

Run C kept the bus nets between the FIFOs, so that synthesis leaves one OR at each FIFO. The
placed top had 3,486 repair cells, but synthesis gave 25,803 cells for 23,704, because each kept
net of true polarity cost two inverters a bit at every FIFO::

    INVx1_ASAP7_75t_R _39244_ ( .Y(\read_first[133] ), .A(_20852_) );
    INVx1_ASAP7_75t_R _39245_ ( .Y(_20853_), .A(\read_first[133] ) );

Run D, the one kept, makes the kept buses active low, the polarity that the multiplexers give
from the flip-flops' inverted outputs. Synthesis gave 24,327 cells, and the final layout has
5,950 repair cells.

.. list-table:: Placement of the four runs (SS, ideal clocks, estimated wires)
   :header-rows: 1

   * - figure
     - 1.0
     - A
     - B
     - C
     - D
   * - synthesized cells
     - 23,719
     - 23,719
     - 23,704
     - 25,803
     - 24,327
   * - repair cells after placement
     - 4,231
     - 6,486
     - 6,873
     - 3,486
     - 3,717
   * - of which staging group
     - 636
     - 3,955
     - 4,347
     - 854
     - 1,107
   * - of which branch group
     - 1,851
     - 796
     - 807
     - 842
     - 825
   * - worst setup slack (ps)
     - +174.5
     - +124.1
     - +142.8
     - +138.6
     - +152.0

Result
------

.. list-table:: Repair cells of the final layout, 1.0 against run D
   :header-rows: 1

   * - group
     - 1.0
     - run D
     - of which placement, slew and edge cures, fanout, length, setup, hold (run D)
   * - port buffers
     - 547
     - 547
     -
   * - staging
     - 1,427
     - 1,348
     - 692, 460, 157, 1, 38, 0
   * - scan
     - 998
     - 803
     - 489, 227, 72, 1, 0, 14
   * - ring
     - 930
     - 999
     - 454, 512, 0, 16, 0, 17
   * - resets
     - 247
     - 224
     - 94, 61, 13, 1, 2, 53
   * - stream
     - 499
     - 171
     - 9, 1, 10, 0, 1, 150
   * - branch
     - 4,361
     - 1,813
     - 640, 238, 126, 0, 2, 807
   * - other
     - 109
     - 45
     - 31, 14, 0, 0, 0, 0
   * - total
     - 9,118
     - 5,950
     - 2,409, 1,513, 378, 19, 43, 1,041

.. list-table:: Final layout, 1.0 against run D
   :header-rows: 1

   * - figure
     - 1.0
     - run D
   * - repair cell area (um2)
     - 776.2
     - 439.6
   * - clock tree cells
     - 298
     - 191
   * - slew repairs at routing (nearly all edge cures)
     - 3,526
     - 1,470
   * - hold cells
     - 1,445
     - 1,041
   * - setup at SS / hold at FF, final, flow extraction (ps)
     - +169.7 / +8.9
     - +151.7 / +12.0
   * - global route, edges over the adjusted capacity before repair
     - 1,038
     - 1
   * - global route wire length (um)
     - 442,811
     - 336,855
   * - routed wire length (um)
     - 368,209
     - 272,515
   * - router markers, wiring faults
     - 0, 0
     - 0, 0
   * - ECO round
     - nothing to repair
     - nothing to repair
   * - standard-cell power at TT, final, flow extraction, default activities (mW)
     - 23.97 (repair cells 3.77)
     - 27.01 (repair cells 4.66)
   * - standard-cell power at TT, final, flow extraction, workload of the top's testbench (mW)
     - 9.59
     - 8.61
   * - of which sequential, combinational, clock (mW)
     - 5.05, 1.59, 2.95
     - 5.02, 1.21, 2.38
   * - sign-off slack check, setup / hold (ps)
     - +168.7 / +9.2
     - +153.6 / +11.6
   * - sign-off electrical check, misses and worst slew at SS (ps)
     - 0, 133
     - 0, 134
   * - flat timing, hold at FF in ``func`` / ``shift`` (ps)
     - +8.3 / +8.3
     - +6.2 / -1.1

The staging group changed little in count, but its cells now sit on the chain's 82 um hops and
the multiplexers' select trees, where 1.0 had them on long branch outputs. The worst setup path at
SS is still the stream input ``st_tready`` to ``u_stream_slice.st_tdata``. Its budget counts
from a clock edge 51 ps after the one that reaches the slice's registers, and it now carries a
hold cell (``hold6918``, 31.5 ps). The read
bus of ``u_stage7`` reaches ``u_stream_slice.held_data`` with 152 ps to spare at placement.

Default activities give every net the same rate, so they count the bus ORs and the chain's
buffers as if they switched on every cycle, and they compare layouts of one netlist only. With
the activity of the testbench's ``workload`` run the top's own standard cells take 0.98 mW less
than in 1.0. That figure comes from the gate-level run of each final netlist
(``make CHECK_STAGE=final build/checks/final/power/workload.vcd``), read over the full-load window
(6,502.5 to 10,342.5 ns) into the top's netlist with the partition as its timing model and the
flow's extraction at TT. The workload run passed on the new netlists (1,344 messages, 0 errors).

Flat timing misses hold in ``shift`` at FF on two stream outputs::

    st_tdata[45] (output)                 267.51  266.38   -1.13 (VIOLATED)
    FAIL  hold/shift/FF: worst slack -1.1 ps, total -2.1 ps over 2 endpoints

The slice's register launches at 204 ps, and the flat budget counts from a partition register
at 259.5 ps. In 1.0 the same output carried three ``HB1xp67`` hold cells (35 ps), which the flow
had added to reach its 30 ps beyond the budget in the top's own timing. In run D the top's own
timing already gives that output 54 ps (sign-off's ``output_hold/shift/FF``), so the flow adds
none. The gap between the top's own view and the flat one is the clock offset between the top's
registers and the partitions' (55 ps on this output), and the flow's 30 ps no longer covers it
once the outputs lose the cells that 1.0 gave them. The miss belongs to the top's clock aim and
closes with it. Until then a larger output hold in the flow covers it. A trial with 40 ps in
place of 30 (``layout(flow_output_hold)``, not kept) passed flat hold at FF in both modes with
+8.3 ps, for 118 more hold cells on the stream outputs (6,007 repair cells in all) and 20 ps less
setup slack at sign-off (+133.7 ps, again on ``st_tready``).

Checks
------

``signoff run signoff/iqc_top.toml --only lock,design,bench -j 4 --out build/so-h12f-rtl`` passed
on the final RTL::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 16 s
    PASS  bench        16 of 16 items passed, 28 s
    figures: bench_stream_gbps=59.2 bench_branch_msps=400 ...

``make xcheck`` passed with both seeds, and the top's unit testbench (``tb/unit/run_top_unit.sh``)
passed. The equivalence check of the top's synthesized netlist against the RTL
(``make equiv-iqc_top``) passed in 6 s. The same job with the 1.0 RTL as the reference also ended
``EQUIVALENT``, so the change keeps every register and what the ports see cycle by cycle. With the
eCPRI common header of the 1.0 reference changed by one bit, that job ended ``NOT-EQUIVALENT``.

Sign-off's slack and electrical checks passed on the final layout
(``signoff run signoff/iqc_top.toml --only slack,electrical -j 4 --out build/so-h12f-slack``)::

    PASS  electrical   13 of 13 items passed, 182 s
    PASS  slack        36 of 36 items passed, 182 s
    figures: period_ns=1.25 setup_slack_ns=0.15359 hold_slack_ns=0.01164

The flat clock arrival passed (skew 70.9 ps at SS, insertion 459.1 ps), and so did the floorplan
check on the placed top. A second build of the top from its floorplan with the final scripts gave
the same DEF at placement, clock tree, routing and finish.

Open and not checked
--------------------

Flat hold in ``shift`` at FF fails by 1.1 ps, as above. Sign-off ran only its lock, design,
bench, slack and electrical checks. DRC, LVS, IR drop, the scan shift simulation, the stage margin
check, the idle power check on sign-off's extraction and the GDS were not run. Flat timing and the
clock arrival used sign-off's extraction of the partition from the 1.0 build, whose layout this
change leaves as it was. The partition was not rebuilt. Its placement stamp was brought to the new
placement script without a rebuild, because the partition skips the fences, and a clean build
rebuilds it once.
