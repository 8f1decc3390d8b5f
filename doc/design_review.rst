Kushiro-IQC design review
=========================

The plan of the block was reviewed before design work, and the findings R1 to R10 are those of
*Design review of the architecture plan*. Rows S1 to S5 come from a second reading of the plan,
and rows V1 to V6 from the survivors of the mutant runs.
Every finding held except R8, and the fixes are part of *Kushiro-IQC specification*,
*Kushiro-IQC interface* and *Kushiro-IQC clocking*.

The last column names the run that covers each case. Runs of the top-level testbench
``tb/iqc_top_tb.sv`` are named by their ``+test=`` plusarg, and unit benches in ``tb/unit/`` by
their test task or phase. ``run/test=NAME`` is such a run as an item of the bench check in a
level's sign-off. Results are kept with the runs, not here.

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 28 28

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - R1
     - A write to branch 2 (hop 3) is performed by branch 2 and then by branches 3 to 7, because the performing node passed the flit on at hop 0. A read of branch 2 returns branch 7's value.
     - serious
     - A node acts only on a flit with done clear. At hop 0 it performs the access and sets done, and a flit with done set passes unchanged.
     - ``+test=ring`` (a write to each node in turn, every node read back, hop counts 9 to 15). ``iqc_control_unit_tb``: ``test_each_node_alone``, ``test_hop_counts``, ``test_done_flits``.
   * - R2
     - The core copy of the enables sat behind the branch gate. Enabling carrier 2 while the branch is idle left it stale, so the first carrier-2 burst was dropped before the gate opened and the setting arrived.
     - serious
     - The core ends of the configuration and status crossings and the enable table stay on the free-running clock.
     - ``+test=gate`` (a carrier enabled, and one disabled, while the gate is closed, then its burst as the first traffic). ``iqc_control_unit_tb``: ``test_idle_enable``, ``test_gate_catches_samples``.
   * - R3
     - With a toggle handshake, a core reset alone after an even number of ring writes leaves the core at its defaults (all carriers off) while a ring read shows them enabled. A ring reset alone is the mirror case.
     - serious
     - A four-phase level handshake whose ends both reset to idle. After either reset the ring node sends all registers again, and an access to a branch whose core is in reset is not performed.
     - ``+test=resets`` (each reset alone after an odd and an even number of transfers, in mid-traffic, and both together at 40 ns). ``+test=transfer`` (each reset at 28 offsets through a transfer). ``iqc_control_unit_tb``: ``test_even_odd_writes``, ``test_reset_in_each_cycle``.
   * - R4
     - With ``st_tready`` registered and the output advancing on the registered value, ready = 1,1,0,0,1,1 loses beat C and sends D twice, so ``st_tlast`` lands on the wrong beat. Waiting for the registered ready instead halves the port, below the 75% that full load needs.
     - serious
     - A register slice. ``st_tready`` enables the output register directly, and a two-entry skid buffer keeps the framer's own ready registered.
     - ``+test=random`` (full load with random ``st_tready``, then runs of it low, every beat checked once and in order). ``iqc_top_unit_tb`` (saturated stream at 70% ready and with the pattern 1,1,0,0,1,1).
   * - R5
     - At TAPS 23 a short burst of carrier k lets carrier m arrive while the port still writes back carrier j. The history load of m starts late and 5 of its samples overflow a 16-entry FIFO. If the reads of m cut into the write-back, the delay line of j stays stale with its valid bit set. At TAPS 31 a 16-entry FIFO is full even on ordinary bursts.
     - serious
     - A 32-entry burst FIFO. A write-back runs to its end, except when the burst that swapped its carrier out ends malformed. The carrier then goes back into the filter from the shadow, its SRAM copy stays invalid, and the next load never waits behind the write-back (Release 1.5). A malformed burst is dropped whole, its carrier's history is marked invalid and the event is counted.
     - ``+test=malformed`` (each kind of malformed burst cut after 1, 7, 16 and 31 samples, followed at once by back-to-back bursts of other carriers). ``iqc_front_unit_tb`` phase 3 (each kind at every position), built at TAPS 19 to 31 by ``run_front_unit.sh``. The design uses TAPS 31, so the top-level and partition runs are at TAPS 31 too. ``make latency-malformed`` (a burst cut after 1 to 31 samples between two full bursts, every block 32 cycles and against the model, at TAPS 19 to 31 on both partitions).
   * - R6
     - With ``st_tready`` low, a branch fills its staging FIFO and 25-block queue in about 832 cycles and then drops blocks. The top counted SEQ_ID per message, so the receiver saw consecutive numbers across the lost blocks.
     - serious
     - The fifth word carries the blocks of that carrier dropped since the last one sent, the top advances SEQ_ID by one plus that count, and ``STATUS_DROPPED`` counts drops.
     - ``+test=drops`` (``st_tready`` low past the queue's capacity at full load, then released, with the gaps and counters checked). ``iqc_back_unit_tb`` (queue full).
   * - R7
     - Partition registers sit at about 470 to 530 ps, but the top's 5,500 flip-flops hang on the trunk at 200 to 250 ps, so a staging register captures ``bo_*`` 220 to 330 ps before the register that launches it. The top's sign-off counts only its own registers, and its port budgets are 130 ps off the partitions' reference for hold on ``bi_*`` at FF.
     - serious
     - The top's leaves are delayed to the partitions' mean register latency (about 500 +/- 30 ps), skew is stated over every core register, and the partition budgets are derived from that common reference.
     - ``check-clock-arrival-flat`` over every core register of the routed hierarchy, and ``check-flat-timing`` at SS and FF in both modes, in the run record "Final build of both levels".
   * - R8
     - The cell limits of 52,000 and 28,000 are twice the estimates of 26,000 and 14,000, so the size check passes a design far above its plan.
     - serious (rejected)
     - No change. The figure is a ceiling, twice the estimate on purpose, because synthesis settings alone move the count by about half. The planned size is reached by setting TAPS after the first synthesis, and the outline joins the limits as a die-area goal at RTL freeze.
     - The run record "Trial synthesis and the choice of TAPS" (15,948 to 18,775 cells per partition, TAPS 31 chosen).
   * - R9
     - An outline of 68 by 136 um at 53% leaves 3,216 um2 for about 26,000 cells after the macros, NAND2-sized cells on average before the growth from the scan netlist to routing.
     - minor
     - The outline is set from the first synthesis with that growth allowed. The first estimate is 74 by 148 um, and the top about 650 um wide.
     - ``check-utilization-iqc_branch`` on the final layout (run record "Final build of both levels"), against the band that the floorplan document derives from row and site rounding.
   * - R10
     - Carrier 3's last burst before a downlink slot stays live in the filter. Disabling and re-enabling carrier 3 clears its valid bit, but its next burst is again carrier 3 and is filtered against the old samples.
     - minor
     - Enabling a carrier also clears the filter's live state and any pending write-back of that carrier.
     - ``+test=gate`` (the carrier last in the filter disabled and enabled again). ``iqc_front_unit_tb`` phase 4 (re-enable of the carrier held in the filter).
   * - S1
     - A ring access refused during a core reset is passed on at hop 0 with done clear, so a later branch performs it once its own node sees the flit.
     - serious
     - A refusing node passes the flit on with done clear and hop count 15.
     - ``+test=ring`` (writes and reads to every branch during a core reset come back with done clear and hop 8 + b). ``iqc_control_unit_tb``: ``test_refusal``, ``test_reset_ends_in_flight``.
   * - S2
     - Enabling a carrier while its branch is idle does not clear the gated state, because the enable pulse reaches the history valid bits and the filter while their clock is stopped.
     - serious
     - Each configuration transfer wakes the branch gate, and the core end acknowledges only after the enable pulse has reached the gated units.
     - ``iqc_control_unit_tb``: ``test_idle_enable`` (one enable pulse seen behind the closed gate, history bit cleared). ``+test=gate``.
   * - S3
     - A short core reset, between two ring edges, leaves every carrier disabled while the ring registers read enabled, because the ring node never sees the reset.
     - serious
     - Minimum reset lengths, and a configuration-loaded flag in the core, cleared by core reset, that makes the ring node send the registers again.
     - ``iqc_control_unit_tb``: ``test_short_core_reset`` (core resets of one to six core cycles, also between two ring edges while idle).
   * - S4
     - After a long stall, a drop count saturated at 255 makes SEQ_ID advance by 256 and repeat the previous number.
     - serious
     - The count saturates at 126, so the step is at most 127 and always reads as a forward gap.
     - ``+test=drops`` (one carrier loses at least 126 blocks). ``iqc_back_unit_tb`` (a drop count that reaches and holds its limit). ``iqc_top_unit_tb`` (random run with drop counts up to 126).
   * - S5
     - A write-back in progress when its carrier is enabled sets the valid bit again at its last word, so the next burst is filtered against the old history.
     - serious
     - A write-back that is pending or running when its carrier is enabled or invalidated still completes, but leaves the valid bit clear.
     - ``iqc_front_unit_tb`` phase 5 (enable pulses swept across the next burst's load and the write-back that follows). ``+test=gate`` (an enable swept across the first burst of another carrier).
   * - V1
     - The partition testbench never looked at the branch gate. A configuration wake that never falls, an ``in_busy`` that is always high, a hold that ends 4 cycles early after a core reset, and a ``bk_busy`` without the block writer and quantizer all passed. The last one stops the gated clock for one cycle before a lone block reaches the packer, which delays the block.
     - serious
     - No RTL change. The specification's section Branch clock gate gives the enable cycle by cycle, the extra cycle of a configuration transfer that has to open the gate, and the fixed latency of a burst that finds the partition empty. The enable reaches no port and a sign-off testbench may not reach inside the design, so the short hold after reset, which no transfer of a changed table can meet after a reset of the minimum length, is caught only by the gate runs.
     - ``+test=gate`` (eight enable writes, each with a burst just before or at the edge where the new enable comes into force, with the gate closed and held open). The 32-cycle latency in every run. ``run_branch_gate.sh`` (every run with the gate probe, the enable compared with the testbench's gate model in every cycle).
   * - V2
     - Leaving the filter's own busy term out of ``hb_busy`` passed every run.
     - none
     - No change. A pair or an abort enters the filter only in a cycle with ``in_busy`` high and reaches the block writer, which holds ``bk_busy``, six cycles later, inside the 8-cycle hold, so the enable is the same with or without the term. Proved by k-induction on two gate controllers, and the same proof without the entry condition fails.
     - ``tb/formal/run_proofs.sh``: ``gate_filter_busy``. ``run_branch_gate.sh`` passes with the term removed.
   * - V3
     - The block writer's path for a finished block that waits as pending is never reached, so a change to it passed.
     - none
     - No change, and no directed case, because no input reaches the path. With decimated samples as the filter sends them (indices 0 to 15 of one carrier in order, at most one a cycle, cut short only by an abort), every block's issue starts two cycles after its last sample. Proved by PDR on the block writer with its buffer's data left out. The same proof fails when it expects sample 1 instead of sample 0, so it is not vacuous.
     - ``tb/formal/run_proofs.sh``: ``writer_pending``.
   * - V4
     - Loading the packer's carrier on pairs 1 to 15 instead of pair 0 passed, and ``bo_carrier`` was specified only for valid words.
     - minor
     - No RTL change. *Kushiro-IQC interface* now states that ``bo_last``, ``bo_carrier`` and ``bo_data`` keep the last word moved while ``bo_valid`` is low, and the testbench checks it in every cycle. The packer reads its carrier only for the drop decision after pair 3, and the queue takes it only with a queued block, so the change reaches no port. Proved by PDR on the packer, and the same proof fails at pair 1.
     - Every run of ``tb/iqc_branch_tb.sv``. ``tb/formal/run_proofs.sh``: ``packer_carrier``.
   * - V5
     - Leaving the core reset out of the status counters' malformed-event register passed.
     - none
     - No change. The register is loaded from the input stage's abort, which the reset clears at its first edge, and the counter clears on every edge of the reset. A synchronized reset of two or more cycles therefore leaves both at zero, and the minimum core reset gives 32.
     - ``+test=resets`` (``STATUS_MALFORMED`` read after each reset).
   * - V6
     - The test enable of the branch clock gate cell stuck at 1 (survivor 25 of the top's mutant runs, in release 1.2 and 1.3 alike) passed every run, because the gate probe read ``ENA`` alone. The gated clock then never stops, which costs idle power and changes no port.
     - minor
     - From release 1.3 the probe reads ``ENA`` or ``SE``, which is what the cell latches, and compares it with the gate model. The probe is part of the RU_ID patch, since the testbench of release 1.2 stays as released.
     - ``make gate-ru_id`` (the gate runs on the patched copy), seen to fail with the mutant planted.
   * - L1
     - Placement interleaved the eight staging FIFOs along the north strip from x = 126 to 530 um, so ``u_branch7/bo_data[0]`` reached loads from x = 216 to 620 um, and the eight 140-bit read buses met in the middle of the strip. The top's release 1.0 layout held 9,118 repair cells, 2,310 of them on the staging read buses before the chains were restitched.
     - moderate
     - Each FIFO is fenced over its partition's ``bo_*`` pins for global placement, and the framer reads the FIFOs over two chained, active-low buses, one for each half of the row (*Kushiro-IQC floorplan*, Staging FIFOs and the read path). The new top is proved equal to the frozen RTL.
     - Run records "Staging FIFOs over their partitions" and "Release 1.1". ``make equiv-iqc_top``.
   * - L2
     - All 112 output ports of the partition were driven by ``HB1xp67_ASAP7_75t_R`` (22 ps/fF in the slow view). The outputs never needed hold padding: the timed placement's repair had sized the port buffers down to the smallest cell that met the 4 fF load, and the top then added an edge cure and a buffer behind 888 of the 896 output nets.
     - moderate
     - Every output is driven by ``BUFx6f_ASAP7_75t_L``, sized for the wire over the north strip (*Kushiro-IQC floorplan*, Output buffers), kept from placement on, and the ECO stage stops on a weaker driver.
     - Run records "Partition output buffers" and "Release 1.1".
   * - L3
     - The top's registers sat 23.3 ps (SS) to 30.5 ps (FF) before the partitions' mean, because the partition's latency was taken behind an ideal edge at its clock pin, where the trunk delivers 56 ps of slew. The flow padded hold at the stream outputs by 30 ps beyond their budget.
     - minor
     - The delay chain's aim adds the slew term that the partition's model gives (*Kushiro-IQC clocking*). At FF the top still sits early, because the trunk's wire speeds up less than cells, and the stream slice's registers share the top's tree with the flow's mean-arrival reference, which gives back 21 ps of reconvergence pessimism that flat timing does not. The flow's extra hold at the stream outputs is 60 ps on release 1.3's top and 25 ps on grade 983's, whose flow also keeps 10 ps at ``st_tready``; the top's routed stages count port budgets from the hierarchy's mean.
     - Run records "The top's clock aim" and "Release 1.1". ``check-clock-arrival-flat``, ``check-flat-timing``.
   * - L4
     - The router's edge cures against switching neighbours put 5,069 buffers into the top at routing, against 7 real slew misses.
     - minor
     - They are turned off at the top's routing stage. The worst slew at SS rose from 138 to 252 ps against the kit's 320 ps, and sign-off's electrical check passes.
     - Run records "Edge cures at routing, with the new clock aim" and "Release 1.1".
   * - L5
     - With the planned output buffers, the partition's chains, stitched by location before the tree, crossed between leaf buffers on 752 links, which took 602 hold cells, and the partition left its utilization band. At the top, the routing stage's hold repair padded 1,332 ends that met its margin by 30 to 39 ps, most of them between the partitions' ``bo_data`` pins and the staging FIFOs' entries.
     - moderate
     - The partition's clock tree stage stitches the chains again along the tree, one leaf buffer after another, and 14 links cross leaves. The top's hold repair at routing pads only the ends that miss its margin (``tools/``).
     - Run records "Partition output buffers" (Hold cells and the utilization band), "Hold cells at the top after the release 1.1 changes" and "Release 1.1". ``check-scan-shift-iqc_branch``, ``check-scan-shift-iqc_top``.

   * - T1
     - The top had no spare cells, so a functional change found after tape-out of release 1.1 would need new base layers.
     - serious
     - Eight clusters of 8 flops and 60 gates stand along the north strip, one beside the top ring node, one in the framer's gap and one in each other gap between two staging FIFO fences, with every register of the top's own logic within 80 um of a whole cluster, the distance over which a spare of the x2 drive class adds a tenth of the period at SS (*Kushiro-IQC floorplan*, Spare cells). Their inputs are tied low, their outputs open, and the flops sit on no clock tree.
     - Run record "Release 1.2". ``check-spares-iqc_top``.
   * - T2
     - The top's 33 ``ring_out_*`` ports and 10 of its ``scan_out`` ports were driven by ``HB1xp67_ASAP7_75t_R``, which the timed placement's repair had chosen for their light load and wide slack, and the ring's return crossed the strip from ``u_branch7`` to the west edge on whatever repair put there.
     - moderate
     - Every output of the top has a planned ``BUFx2_ASAP7_75t_R`` at its pin, sized for the load that the constraints give and kept from repair, and the ring's return has 231 planned repeaters at most 90 um apart (*Kushiro-IQC floorplan*, Top output drive). The ECO stage stops on a weaker driver at both levels.
     - Run record "Release 1.2". The ECO stage's drive check, seen to fail on the top of release 1.1.
   * - T3
     - The partition's utilization band of 52.8 to 53.0% assumed that the growth after synthesis was known to 21 um2, but four builds on the held outline spread over 35 um2, and release 1.1 ended at 53.02%.
     - minor
     - The band is the sizing point of 52.91% plus or minus that spread, 52.58 to 53.24%, inside the specification's 53% to the whole percent (*Kushiro-IQC floorplan*, Utilization band). The partition's layout is unchanged.
     - ``check-utilization-iqc_branch`` and the floorplan check. Run record "Release 1.2" (the partition's final DEF and netlists equal release 1.1's).
   * - T4
     - Four DRC classes of the top (M4.S.3, M4.S.4, M4.S.5, M5.S.5) were not seen in the stock block that we compared, and their standing rested on sign-off's list alone.
     - minor
     - The markers are located by region from the sign-off report, and each class is traced to the router's wiring, against line-end rules that the kit's technology LEF states too loosely for it. The top now routes under a copy of that LEF with the deck's rules on M4 and M5, and its own wiring shows none of the four classes. The partition keeps its released layout and its markers, and a scratch build of it under the same copy showed none.
     - ``make drc-regions-iqc_top``. Run record "Release 1.2", DRC classes.

   * - E1
     - With the unit ID at 5, a ring reset alone clears ``RU_ID`` about 27 ns after ``ring_rst_n`` falls while the core keeps framing, so every later message carries unit 0's PC_ID, and the message captured at the clearing edge can mix old and new bits (5 read as 4 or 1).
     - serious
     - The framer reads a five-bit copy on ``core_clk`` that loads from ``RU_ID`` only while the synchronized core reset is asserted and holds otherwise, so a ring reset alone or a ring write reaches no header before the next core reset. A read of ``RU_ID`` returns the ring register (*Kushiro-IQC interface*, RU_ID).
     - ``+test=resets`` and ``+test=transfer`` of the patched testbench (a ring reset alone in mid-traffic with a nonzero ID, and one at each offset of a transfer). Run record "Release 1.3".
   * - E2
     - After a core reset alone the ring node sends the retained carrier enables again within a few ring cycles, so headers are framed about 137 ns after the release, before a write sent 200 ns after it arrives. Messages in between carry the old ID, and one can carry a mix.
     - serious
     - Software writes ``RU_ID`` only while ``core_rst_n`` is low and releases it only after the write's reply is back on ``ring_out_*``. With the copy of E1, a write at any other time takes effect at the next core reset (*Kushiro-IQC interface*, RU_ID).
     - ``+test=random`` of the patched testbench (writes while the core runs change no header until a core reset). Run record "Release 1.3".
   * - E3
     - The new flops were on no scan chain, so a stuck-at fault on the gate that enables them, or on the clear or header terms, passed every scan pattern, and the chain check skipped every ``spare_*`` flop by name.
     - serious
     - Each new flop takes the scan enable on its SE pin, and each group of five is stitched into one link of the nearest chain of its own clock, in metal (*Kushiro-IQC floorplan*, Change in metal only). The chain check now skips only spare flops whose clock pin is still tied.
     - ``check-scan-shift-iqc_top_ru_id`` (every chain at its new length) and ``check-layout-iqc_top_ru_id`` (the chain check, seen to fail on a used spare left off its chain). Run record "Release 1.3".
   * - G1
     - Port budgets scaled with the period would give the transport block 509 ps in place of the specification's 625 ps. Release 1.3's worst top path, ``st_tready`` into the stream slice, takes 371 ps on chip. With 625 ps outside, 356 ps is left at 1.016 ns and the path misses by 15 ps, while at 509 ps it passes by 101 ps untouched, so sign-off would pass a top that shortens the transport block's wire.
     - serious
     - The grade keeps 500 ps on ``bi*`` and 625 ps each way on ``st_*`` (the grade's limits), and the stream slice forms each next value from registers, so that ``st_tready`` only selects between them, over nine lane enables of its own (*Kushiro-IQC specification*, Speed grade 983).
     - The grade top's whole sign-off at these budgets, and flat timing, with the ``st_tready`` paths' slack. Run records "Grade 983, first full pass" and "Release 1.4".
   * - G2
     - ``test_transfer`` starts reset k at a ring edge plus 1.25k + 0.1 ns for k = 0 to 83. At 1.016 ns these starts span 103 core cycles and 19 of them get no reset start, for both kinds and both benches.
     - serious
     - The locked test runs unchanged. Our own benches step the reset start by one core period at the grade's clock, at both levels, so every core cycle of a transfer sees each kind of reset, and they count the cycles covered.
     - ``make reset-step`` (both levels, on the RTL and the synthesized and final netlists, 75 of 75 cycles for each kind) and ``make reset-step-skip`` (a run without step 40 fails on the count). Run records "Grade 983, first full pass" and "Release 1.4".
   * - G3
     - The locked benches declare ``iqc_branch dut`` and ``iqc_top dut``. A grade module named ``iqc_branch_983`` is not found, and with release 1.3's ``iqc_branch`` also in the file list the bench would simulate the 800 MHz RTL.
     - serious
     - The grade's modules keep their names, and only the levels, design files, build folders and configurations carry ``_983``. A grade file replaces its namesake in the file list (*Kushiro-IQC specification*, Speed grade 983).
     - The bench and gate-level runs of the grade's whole sign-offs, whose ``dut`` item names the grade's module. Run records "Grade 983, first full pass" and "Release 1.4".
   * - G4
     - Release 1.3's worst partition path takes 1,166 ps at sign-off against 981 ps at 1.016 ns, so a 15% cut leaves -9 ps. Release 1.3 lost about 30 ps from placement to sign-off, so a placement at -51 ps ends near -80 ps.
     - serious
     - At least 185 ps less on that path, and at least +30 ps at placement at SS before the tree is built. Synthesis at 1.016 ns already placed release 1.3's RTL at +72.5 to +88.2 ps. The RTL changes of the grade then cut the quantizer's stage-2 sum and loop, the halfband's line select and the top's ``st_tready`` and read-select paths.
     - Placed and signed-off slack of both levels, with the 20 worst path groups before and after the RTL changes. Run records "Grade 983, trial netlist", "Grade 983, RTL timing" and "Release 1.4".
   * - G5
     - In ``func`` the last flop of each chain toggles with functional data, and chain order and length follow each layout, so ``scan_out`` cannot be cycle-exact with release 1.3.
     - minor
     - Cycle-exactness covers the functional ports in ``func``, and the grade's chains are its own.
     - ``check-scan-shift-iqc_branch_983`` and ``check-scan-shift-iqc_top_983`` with the grade's chain lengths, and ``make lockstep``, which compares every functional output of the partition with release 1.3's on every cycle. Run records "Grade 983, first full pass" and "Release 1.4".
   * - G6
     - Each step of the transfer test starts from a falling ring edge, and 10 ns is 9.84 core periods at 1.016 ns, so the ring edge's core phase moves 160 ps a cycle. A start stepped by one core period still lands a cycle early or late about one step in seven, and some transfer cycles get none.
     - serious
     - The revised transfer test anchors each reset start to core edges counted from the launching ring edge, counts the transfer cycles that received a start of each kind, and fails on a gap.
     - ``run/test=transfer`` of the locked benches in the sign-off of every level, at 1.25 and 1.016 ns with the count printed, and ``make bench-skip-fail`` (a run that leaves one step out must fail). Run records "Sign-off bench revision" and "Release 1.4".
   * - G7
     - Rounding the 40 ns reset up to 40 whole periods would make the core sample the reset low at 40 edges where a 40.0 ns reset gives 39, so a design that needed 40 would pass against the specification's minimum. The slip itself comes from the bench queuing core-side inputs in the same time step as the release.
     - serious
     - The reset pins keep 40.0 ns and stay asynchronous. The revised bench waits for edge 1 after the release, queues from there, and checks the edge at which the model takes the first sample of the edge-3 burst, with a burst at edge 4 on the other side and a release in the second half of a cycle.
     - ``run/test=resets`` (seeds 1 and 2) of the locked benches in the sign-off of every level, at both periods, and ``make bench-slip-fail`` (a one-cycle slip of the edge-3 burst must fail). Run records "Sign-off bench revision" and "Release 1.4".
   * - G8
     - The ring clock stays at 10 ns and the random stream that draws ``st_tready`` also draws the bursts, so mutant counts taken at 1.25 ns say little about 1.016 ns. The top missed 26 of 30 by one, and its bench never places a burst of a carrier at the edge where that carrier's enable changes (release 1.3's survivor 101).
     - serious
     - Every RTL change of the grade comes first. The top bench gets the partition bench's configuration probe with each branch's ring hops and bursts on both sides of the enable's edge, and the draft is measured at 1.016 ns at both grade levels before it is locked.
     - The mutant and coverage checks of both grade levels at 1.016 ns with the locked benches (``make mutants-iqc_branch_983 mutants-iqc_top_983`` and the coverage runs), ``run/test=gate`` with the probe at the top, and ``make survivor101-iqc_top`` (survivor 101 planted by hand at the top must fail). Run records "Sign-off bench revision" and "Release 1.4".
   * - G9
     - Release 1.3's RU_ID patch of the top bench has hunks in the tests that the revision edits, and ``patch`` with its default fuzz can apply a hunk at a similar step and exit 0.
     - serious
     - The patch is applied with no fuzz and fails on any offset. It is made again on the draft as a patch of its own, and the draft's RU_ID copy must give the RU_ID copy's RTL and model byte for byte.
     - The RU_ID copy made with ``eco/ru_id/ru_id.patch`` on the locked benches, whose RTL and model equal those of the copy made with the earlier patch, with every ``run/test`` of ``iqc_top_ru_id``'s sign-off and ``make ru-id-983`` on it, the strict application seen to fail on a bench with one added line, and ``make final-iqc_top_ru_id`` against release 1.3's SHA-256 table. Run records "Sign-off bench revision", "Grade 983, closure" and "Release 1.4".
   * - G10
     - The top's trunk is mostly wire, about as slow at FF as at SS, while delay cells speed up about 40% at FF, so a cell that closes a 15 ps FF gap adds about 25 ps at SS, past the +13.3 ps of ``st_tdata[15]``. The flow's 60 ps of output hold covers about 15 ps of clock offset, 21 ps of reconvergence and 23 ps of flow-to-sign-off difference, so taking only the offset from it would miss flat hold.
     - serious
     - The top's registers are kept near the partitions' mean arrival at both corners with a delay of wire, and the output-hold margin is derived again from flat hold at FF in both modes, with each term stated (*Kushiro-IQC clocking*, Speed grade 983).
     - Flat setup at SS and hold at FF in both modes on the stream ports (``check-flat-timing`` with ``CHECK_TOP=iqc_top_983``), before and after, and the grade top's whole sign-off. Run records "Grade 983, closure" and "Release 1.4".

Rows L1 to L5 are the causes of repair and power at the top that release 1.1 fixes. Rows T1 to T4
make the top of release 1.2 a base for changes in metal only. Rows E1 to E3 are the findings of
the review of the RU_ID change of release 1.3, made in metal only on those spares. Rows G1 to G5
are the findings of the review of speed grade 983's plan, and rows G6 to G10 those of the review of
its first full pass.

Later findings, and any later change to the architecture, are reviewed in the same way and
added as new rows.
