Grade 983, trial netlist
========================

The first synthesis and placement of both grade levels ran on release 1.3's RTL, unchanged, with
the grade's constraints at 1.016 ns (``make place-iqc_branch_983`` and ``make place-iqc_top_983``
at commit ``a2112c0``, THREADS=4). The partition kept release 1.3's core of 72.738 x 146.610 um,
and the top followed from it. Placement times the functional constraints at SS with ideal clocks,
scan flops and clock gates in, 5% derates and 35 ps of setup uncertainty. The tables below come
from ``make path-groups-LEVEL`` (``scripts/path_groups.tcl``), which gives the worst endpoint of
each group of endpoints that differ only in bit indices.

Cells
-----

.. list-table::
   :header-rows: 1

   * - level
     - synthesis
     - cells
     - registers
     - area (um2)
     - synthesis estimate
   * - partition
     - release 1.3, at 1.25 ns
     - 18,775
     - 6,583
     - 4,911.8
     - met with 7 ps to spare
   * - partition
     - grade, at 1.016 ns
     - 19,930
     - 6,583
     - 4,996.2
     - met with 3 ps to spare
   * - top
     - release 1.3, at 1.25 ns
     - 24,327
     - 6,269
     - 3,579.3
     - met with 24 ps to spare
   * - top
     - grade, at 1.016 ns
     - 24,271
     - 6,269
     - 3,579.6
     - missed by 2 ps (``u_branch7/ring_out_data[0]`` to the port, a 4 ns ring path that the estimate times at the core's period)

Both are far inside the ceilings of 52,000 and 28,000. The partition has 6% more cells, which
synthesis spends on the shorter clock.

Placed timing
-------------

Release 1.3's placed netlists, timed at 1.016 ns, show what the plan expected: the partition at
-163.4 ps (halfband partial sums, then the quantizer's stage-2 sum at -155.8 ps) and the top at
-52.2 ps (``st_tready`` into the stream slice). Synthesized again for 1.016 ns, the same RTL
places at +88.2 ps in the partition (5,674 um2 of cells and macros, 53%) and +93.1 ps at the top.
The plan's 185 ps cut came from release 1.3's sign-off path, which synthesis had sized for
1.25 ns, and was not needed to reach +30 ps at placement.

Partition
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 5 38 10 38 10

   * - rank
     - release 1.3's netlist: endpoint group
     - slack (ps)
     - grade synthesis: endpoint group
     - slack (ps)
   * - 1
     - ``u_front.u_filter.partial_i[*][*]$_DFF_P_``
     - -163.4
     - ``u_front.u_filter.product_q[*][*]$_DFF_P_``
     - +88.2
   * - 2
     - ``u_front.u_filter.product_i[*][*]$_DFF_P_``
     - -157.9
     - ``u_front.u_filter.sum_q[*][*]$_DFF_P_``
     - +98.2
   * - 3
     - ``u_back.u_quantizer.u_rail_i.partial_sum[*]$_DFFE_PP_``
     - -155.8
     - ``u_front.u_filter.partial_q[*][*]$_DFF_P_``
     - +98.6
   * - 4
     - ``u_front.u_filter.partial_q[*][*]$_DFF_P_``
     - -155.0
     - ``u_front.u_filter.product_i[*][*]$_DFF_P_``
     - +102.7
   * - 5
     - ``u_front.u_filter.product_q[*][*]$_DFF_P_``
     - -144.0
     - ``u_front.u_filter.sum_i[*][*]$_DFF_P_``
     - +103.2
   * - 6
     - ``u_back.u_quantizer.u_rail_q.partial_sum[*]$_DFFE_PP_``
     - -103.1
     - ``u_back.u_quantizer.stage1_constant[*]$_DFFE_PP_``
     - +131.6
   * - 7
     - ``u_back.u_quantizer.stage1_constant[*]$_DFFE_PP_``
     - -79.2
     - ``u_front.u_filter.dec_q[*]$_DFFE_PP_``
     - +132.5
   * - 8
     - ``u_front.u_filter.dec_i[*]$_DFFE_PP_``
     - -78.9
     - ``u_front.u_filter.partial_i[*][*]$_DFF_P_``
     - +135.4
   * - 9
     - ``u_front.u_filter.dec_q[*]$_DFFE_PP_``
     - -66.2
     - ``u_front.u_filter.dec_i[*]$_DFFE_PP_``
     - +142.5
   * - 10
     - ``u_front.u_filter.centre_i[*]$_DFF_P_``
     - -55.4
     - ``u_back.u_queue.write_pointer[*]$_SDFFE_PP0P_``
     - +149.0
   * - 11
     - ``u_front.u_filter.centre_q[*]$_DFF_P_``
     - -9.7
     - ``u_back.u_quantizer.u_rail_i.partial_sum[*]$_DFFE_PP_``
     - +149.6
   * - 12
     - ``u_front.u_filter.sum_i[*][*]$_DFF_P_``
     - -9.4
     - ``u_back.u_quantizer.u_rail_q.partial_sum[*]$_DFFE_PP_``
     - +170.4
   * - 13
     - ``u_back.u_writer.issue_index[*]$_SDFFE_PP0P_``
     - +33.8
     - ``u_back.u_quantizer.stage1_scaled_q[*]$_DFFE_PP_``
     - +171.7
   * - 14
     - ``u_back.u_writer.active_carrier[*]$_DFFE_PP_``
     - +80.5
     - ``u_front.u_filter.centre_i[*]$_DFF_P_``
     - +172.4
   * - 15
     - ``u_status_sender.dropped_count[*]$_SDFFE_PP0P_``
     - +89.7
     - ``u_front.u_filter.centre_q[*]$_DFF_P_``
     - +173.8
   * - 16
     - ``u_front.u_filter.sum_q[*][*]$_DFF_P_``
     - +91.8
     - ``u_status_sender.dropped_count[*]$_SDFFE_PP0P_``
     - +185.1
   * - 17
     - ``u_front.u_history.read_word[*]$_SDFFE_PP0P_``
     - +94.5
     - ``u_status_sender.malformed_count[*]$_SDFFE_PP0P_``
     - +190.0
   * - 18
     - ``u_back.u_writer.active_exponent[*]$_DFFE_PP_``
     - +104.7
     - ``u_front.u_history.u_delay_line.u_macro/wd_in[*]``
     - +203.3
   * - 19
     - ``u_front.u_history.load_state[*]$_SDFFE_PP0P_``
     - +105.1
     - ``u_back.u_quantizer.stage1_scaled_i[*]$_DFFE_PP_``
     - +206.1
   * - 20
     - ``u_back.u_writer.issue_active$_SDFFE_PP0P_``
     - +116.6
     - ``u_back.u_quantizer.u_rail_i.held_error[*]$_DFFE_PP_``
     - +218.9

Top
~~~

.. list-table::
   :header-rows: 1
   :widths: 5 38 10 38 10

   * - rank
     - release 1.3's netlist: endpoint group
     - slack (ps)
     - grade synthesis: endpoint group
     - slack (ps)
   * - 1
     - ``u_stream_slice.st_tdata[*]$_DFFE_PP_``
     - -52.2
     - ``u_stream_slice.occupancy[*]$_SDFF_PP0_``
     - +93.1
   * - 2
     - ``u_stream_slice.held_data[*]$_DFFE_PP_``
     - -13.0
     - ``u_stream_slice.skid_count[*]$_SDFF_PP0_``
     - +102.0
   * - 3
     - ``u_framer.u_arbiter.after_last[*]$_SDFFE_PP1P_``
     - +12.3
     - ``u_stream_slice.in_ready$_SDFF_PP0_``
     - +102.2
   * - 4
     - ``u_stream_slice.skid_count[*]$_SDFF_PP0_``
     - +13.0
     - ``u_stream_slice.st_tdata[*]$_DFFE_PP_``
     - +117.2
   * - 5
     - ``u_stream_slice.in_ready$_SDFF_PP0_``
     - +20.8
     - ``u_stream_slice.held_data[*]$_DFFE_PP_``
     - +118.3
   * - 6
     - ``u_framer.next_select[*]$_SDFFE_PP0P_``
     - +25.1
     - ``u_stream_slice.skid_tail$_SDFFE_PP0P_``
     - +140.4
   * - 7
     - ``u_framer.next_index[*]$_SDFFE_PP0P_``
     - +39.8
     - ``st_tdata[*]``
     - +143.4
   * - 8
     - ``u_stream_slice.occupancy[*]$_SDFF_PP0_``
     - +39.9
     - ``u_stream_slice.skid_head$_SDFFE_PP0P_``
     - +145.7
   * - 9
     - ``clockgate$_4``
     - +58.8
     - ``clockgate$_4``
     - +146.4
   * - 10
     - ``clockgate$_5``
     - +58.8
     - ``clockgate$_5``
     - +146.4
   * - 11
     - ``u_stream_slice.st_tvalid$_SDFFE_PP0P_``
     - +66.8
     - ``u_stream_slice.st_tlast$_SDFFE_PP0P_``
     - +158.1
   * - 12
     - ``u_framer.claim[*]$_SDFF_PP0_``
     - +66.9
     - ``st_tkeep[*]``
     - +161.6
   * - 13
     - ``u_stream_slice.st_tkeep[*]$_SDFFE_PP0P_``
     - +69.8
     - ``st_tvalid``
     - +164.0
   * - 14
     - ``u_stage7.u_seq_table.next_sequence[*]$_SDFFE_PP0P_``
     - +80.7
     - ``u_stream_slice.st_tvalid$_SDFFE_PP0P_``
     - +166.4
   * - 15
     - ``u_stream_slice.skid_head$_SDFFE_PP0P_``
     - +84.0
     - ``clockgate$_24``
     - +172.6
   * - 16
     - ``clockgate$_27``
     - +85.4
     - ``clockgate$_25``
     - +172.6
   * - 17
     - ``clockgate$_26``
     - +85.4
     - ``clockgate$_26``
     - +172.6
   * - 18
     - ``clockgate$_30``
     - +85.4
     - ``clockgate$_30``
     - +172.6
   * - 19
     - ``clockgate$_31``
     - +85.4
     - ``clockgate$_31``
     - +172.7
   * - 20
     - ``clockgate$_29``
     - +85.4
     - ``clockgate$_27``
     - +172.8

Carried on to sign-off
----------------------

The trial partition went on through the tree and routing on release 1.3's core. The flow ended at
+37.8 ps setup and +9.7 ps hold, and its whole sign-off run (``make signoff-iqc_branch_983``,
release 1.3's RTL) read +42.5 ps setup and +9.1 ps hold, 23.35 mW at TT, 0.733% of IR drop and no
DRC marker beyond the stock classes, with none of M4.S.3, M4.S.4 or M4.S.5 in the 36 windows it
drew. The final layout reached 53.86% on that core, above its band of 52.58 to 53.24%, because the
grade's synthesized cells are 84 um2 larger. The grade's outline is therefore derived again
(*Kushiro-IQC floorplan*, speed grade 983).

The same run found the locked bench failing two runs at 1.016 ns, ``resets`` with seeds 1 and 2,
on release 1.3's RTL, and with them the gate-level runs, mutants and coverage. The cause is in
the run record "Grade 983, first full pass".

The top's trial route ended at +32.5 ps in the flow, limited by the stream outputs, whose 60 ps of
extra hold in the flow puts two hold buffers on each ``st_tdata`` path.
