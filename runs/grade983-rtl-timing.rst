Grade 983, RTL timing
=====================

The grade's RTL changes were judged at placement and then through routing, each level on the
grade's own flow settings and outline, with ``make place-LEVEL`` and ``make path-groups-LEVEL``.
"Before" is release 1.3's RTL (the top with release 1.3's RU_ID files, since the grade writes
RU_ID in the RTL), synthesized at 1.016 ns. "After" is the grade's RTL at commit ``f3aadbd``.

The trial netlist had already placed release 1.3's RTL above +30 ps at both levels (run record
"Grade 983, trial netlist"). The changes below were still made, because the flow lost most of
that margin when the tree went in: the partition fell from +72.5 ps at placement to +42.2 ps after
the tree, and the top from +98.1 ps to +2.0 ps and then -5.4 ps after routing.

Partition
---------

The worst groups before were the quantizer's stage-2 sums, whose c2 term waited for a compare of
the carrier in stage 1 with the one in stage 2 and a 20-bit add, and the halfband's line select,
where two flip-flops drove about 700 multiplexer inputs through five levels of buffers. Three
changes, each kept cycle-exact (*Kushiro-IQC specification*, Speed grade 983):

* The next block's error sources are chosen while its first sample is still at the quantizer's
  input, and registered, with a bypass for a write-back on the same edge.
* The rails add 12-bit terms, with the inverted terms' upper part folded into the block
  constant, and the loop's carry picks precomputed upper bits.
* The halfband's line source is decoded per word when the pair is registered.

Each was placed on its own before the next was added, because the placed figure moves by about
20 ps between netlists.

.. list-table::
   :header-rows: 1

   * - RTL
     - placed
     - placed without timing repair
     - after the tree
     - routed, flow
     - sign-off
   * - release 1.3
     - +72.5 ps
     - -42.4 ps
     - +42.2 ps
     - +40.2 ps
     - +42.5 ps (on release 1.3's core)
   * - stage-2 select ahead
     - +90.2 ps
     - +36.3 ps
     -
     -
     -
   * - and the 12-bit loop add
     - +68.7 ps
     - +50.8 ps
     -
     -
     -
   * - and the halfband select (the grade)
     - +82.7 ps
     - +33.4 ps
     - +78.9 ps
     - +75.1 ps
     - +80.0 ps

Repair resized 1,171 cells in the grade's placement against 4,856 on release 1.3's RTL, and no
endpoint missed when repair started (16 did, down to -44.2 ps, before). Synthesis gives 19,848
cells (19,930 before) and 6,653 registers (6,583). The SLVT share after repair rose from 3.0% to
4.9% at placement. Against release 1.3's sign-off path of 1,166 ps, the grade's worst
partition path at sign-off takes 901 ps (1,016 - 35 - 80.0), 265 ps less.

.. list-table::
   :header-rows: 1
   :widths: 5 38 10 38 10

   * - rank
     - release 1.3's RTL: endpoint group
     - slack (ps)
     - grade RTL: endpoint group
     - slack (ps)
   * - 1
     - ``u_back.u_quantizer.u_rail_i.partial_sum[*]$_DFFE_PP_``
     - +72.5
     - ``u_front.u_filter.product_i[*][*]$_DFF_P_``
     - +82.7
   * - 2
     - ``u_back.u_quantizer.u_rail_q.partial_sum[*]$_DFFE_PP_``
     - +79.4
     - ``u_front.u_filter.partial_q[*][*]$_DFF_P_``
     - +102.2
   * - 3
     - ``u_front.u_filter.partial_i[*][*]$_DFF_P_``
     - +83.5
     - ``u_front.u_filter.product_q[*][*]$_DFF_P_``
     - +103.9
   * - 4
     - ``u_front.u_filter.product_q[*][*]$_DFF_P_``
     - +86.6
     - ``u_back.u_quantizer.u_rail_i.partial_sum[*]$_DFFE_PP_``
     - +120.8
   * - 5
     - ``u_front.u_filter.product_i[*][*]$_DFF_P_``
     - +94.1
     - ``u_front.u_filter.partial_i[*][*]$_DFF_P_``
     - +124.8
   * - 6
     - ``u_front.u_filter.partial_q[*][*]$_DFF_P_``
     - +95.7
     - ``u_front.u_filter.sum_q[*][*]$_DFF_P_``
     - +142.4
   * - 7
     - ``u_front.u_filter.dec_q[*]$_DFFE_PP_``
     - +116.6
     - ``u_front.u_filter.sum_i[*][*]$_DFF_P_``
     - +151.3
   * - 8
     - ``u_front.u_filter.sum_i[*][*]$_DFF_P_``
     - +124.5
     - ``u_back.u_quantizer.u_rail_i.held_error[*]$_DFFE_PP_``
     - +174.6
   * - 9
     - ``u_front.u_filter.sum_q[*][*]$_DFF_P_``
     - +133.1
     - ``u_back.u_quantizer.u_rail_q.partial_sum[*]$_DFFE_PP_``
     - +179.9
   * - 10
     - ``u_front.u_filter.dec_i[*]$_DFFE_PP_``
     - +134.5
     - ``u_front.u_filter.dec_i[*]$_DFFE_PP_``
     - +184.5
   * - 11
     - ``u_back.u_quantizer.u_rail_i.held_error[*]$_DFFE_PP_``
     - +146.5
     - ``u_back.u_quantizer.u_rail_q.mantissa[*]$_DFFE_PP_``
     - +191.5
   * - 12
     - ``u_front.u_filter.centre_i[*]$_DFF_P_``
     - +174.8
     - ``u_front.u_filter.dec_q[*]$_DFFE_PP_``
     - +195.4
   * - 13
     - ``u_front.u_history.read_word[*]$_SDFFE_PP0P_``
     - +193.5
     - ``u_back.u_quantizer.u_rail_i.mantissa[*]$_DFFE_PP_``
     - +201.3
   * - 14
     - ``u_back.u_quantizer.u_rail_i.mantissa[*]$_DFFE_PP_``
     - +195.7
     - ``u_back.u_quantizer.u_rail_q.held_error[*]$_DFFE_PP_``
     - +213.2
   * - 15
     - ``u_back.u_quantizer.u_rail_q.held_error[*]$_DFFE_PP_``
     - +197.7
     - ``u_front.u_filter.pair_data[*]$_DFFE_PP_``
     - +218.8
   * - 16
     - ``u_status_sender.malformed_count[*]$_SDFFE_PP0P_``
     - +199.8
     - ``u_back.u_quantizer.u_rail_q.stored_last[*][*]$_DFFE_PP_``
     - +222.7
   * - 17
     - ``u_front.u_history.load_state[*]$_SDFFE_PP0P_``
     - +203.5
     - ``u_back.u_queue.write_pointer[*]$_SDFFE_PP0P_``
     - +224.1
   * - 18
     - ``u_back.u_quantizer.u_rail_i.stored_last[*][*]$_DFFE_PP_``
     - +206.9
     - ``u_back.u_quantizer.u_rail_i.stored_last[*][*]$_DFFE_PP_``
     - +229.6
   * - 19
     - ``u_back.u_quantizer.u_rail_q.stored_last[*][*]$_DFFE_PP_``
     - +214.2
     - ``u_back.u_quantizer.stage1_scaled_q[*]$_DFFE_PP_``
     - +235.6
   * - 20
     - ``u_front.u_filter.pair_data[*]$_DFFE_PP_``
     - +215.8
     - ``u_front.u_filter.centre_q[*]$_DFF_P_``
     - +248.4

Top
---

``st_tready`` reached 145 registers of the stream slice through one load enable, and the staging
FIFOs' read multiplexers took their selects through the read pointer's decode. The grade's slice
forms every next value from registers for both levels of ``st_tready``, which only selects at the
end, and splits its output register into nine lanes with their own copy of ``st_tvalid`` and
their own enable. The staging FIFO registers its first and second read selects from the next
pointer. Each changed module was proved equal to release 1.3's by the equivalence checker in a
scratch folder, with a planted error rejected in each, and the synthesized top is proved equal to
the grade's RTL by ``make equiv-iqc_top_983``. The changes add 137 registers and 44 um2 (1.2%).

.. list-table::
   :header-rows: 1

   * - RTL
     - placed
     - after the tree
     - routed, flow
     - final, flow
   * - release 1.3 with RU_ID
     - +98.1 ps
     - +2.0 ps
     - -5.4 ps (``st_tready`` to ``st_tdata[6]``)
     - +1.3 ps
   * - grade
     - +108.6 ps
     - +7.6 ps
     - +27.0 ps (``st_tdata[12]`` out)
     - +27.0 ps

After the change the top's worst routed paths are its stream outputs, which carry a hold buffer
each from the flow's 60 ps of extra output hold (run record "Grade 983, first full pass").

.. list-table::
   :header-rows: 1
   :widths: 5 38 10 38 10

   * - rank
     - release 1.3's RTL: endpoint group
     - slack (ps)
     - grade RTL: endpoint group
     - slack (ps)
   * - 1
     - ``u_stream_slice.st_tdata[*]$_DFFE_PP_``
     - +98.1
     - ``u_stream_slice.held_data[*]$_DFFE_PP_``
     - +108.6
   * - 2
     - ``u_stream_slice.occupancy[*]$_SDFF_PP0_``
     - +101.8
     - ``u_framer.u_arbiter.after_last[*]$_SDFFE_PP1P_``
     - +128.5
   * - 3
     - ``u_stream_slice.skid_count[*]$_SDFF_PP0_``
     - +107.5
     - ``u_stream_slice.skid_count[*]$_SDFF_PP0_``
     - +131.9
   * - 4
     - ``u_stream_slice.in_ready$_SDFF_PP0_``
     - +107.7
     - ``u_stream_slice.in_ready$_SDFF_PP0_``
     - +139.8
   * - 5
     - ``u_stream_slice.held_data[*]$_DFFE_PP_``
     - +108.0
     - ``u_stream_slice.occupancy[*]$_SDFF_PP0_``
     - +145.5
   * - 6
     - ``clockgate$_5``
     - +122.6
     - ``u_stream_slice.skid_tail$_SDFF_PP0_``
     - +146.8
   * - 7
     - ``clockgate$_4``
     - +122.6
     - ``st_tdata[*]``
     - +148.0
   * - 8
     - ``u_stream_slice.skid_head$_SDFFE_PP0P_``
     - +125.2
     - ``u_stream_slice.skid_head$_SDFFE_PP0P_``
     - +149.2
   * - 9
     - ``u_stream_slice.st_tvalid$_SDFFE_PP0P_``
     - +136.2
     - ``st_tvalid``
     - +156.3
   * - 10
     - ``clockgate$_29``
     - +144.0
     - ``u_framer.next_select[*]$_SDFFE_PP0P_``
     - +162.2
   * - 11
     - ``clockgate$_28``
     - +144.0
     - ``st_tkeep[*]``
     - +162.3
   * - 12
     - ``clockgate$_24``
     - +144.0
     - ``u_stage2.bo_ready$_SDFF_PP0_``
     - +171.6
   * - 13
     - ``clockgate$_27``
     - +144.0
     - ``u_framer.claim[*]$_SDFF_PP0_``
     - +172.2
   * - 14
     - ``clockgate$_31``
     - +144.0
     - ``u_stream_slice.lane_valid[*]$_SDFFE_PP0P_``
     - +173.9
   * - 15
     - ``clockgate$_25``
     - +144.1
     - ``clockgate$_4``
     - +175.2
   * - 16
     - ``clockgate$_30``
     - +144.1
     - ``clockgate$_5``
     - +175.2
   * - 17
     - ``clockgate$_26``
     - +144.1
     - ``u_stage2.count[*]$_SDFF_PP0_``
     - +177.0
   * - 18
     - ``st_tdata[*]``
     - +145.5
     - ``st_tlast``
     - +189.8
   * - 19
     - ``u_stream_slice.skid_tail$_SDFFE_PP0P_``
     - +147.6
     - ``clockgate$_28``
     - +193.3
   * - 20
     - ``u_stream_slice.st_tkeep[*]$_SDFFE_PP0P_``
     - +149.1
     - ``clockgate$_31``
     - +193.5
