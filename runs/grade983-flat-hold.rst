Grade 983, flat hold at FF
==========================

The build of ``cd0fd73`` (run record "Release 1.5") left the flat hierarchy of grade 983 1.45 ps
short of hold at FF, at one endpoint, in both modes, while the grade top's own whole run held
+7.77 ps there. This record reads the path, names the two causes and the change to the flow, and
gives the result on the clean build of release 1.5.

The path
--------

Every figure in this section is from that build: the grade's two final netlists, sign-off's
extraction at FF, and the constraints of the flat check (``constraints/flat_983.func.sdc``), timed
in one session of the layout tool with ``scripts/load_timing.tcl``; the top alone with the
partition's FF view, as sign-off times it. The path starts at the stream's ``st_tready`` and ends
at ``u_stream_slice.lane_valid[4]``:

.. list-table::
   :header-rows: 1

   * - ps at FF
     - flat hierarchy
     - the top alone
   * - reference register of the port budget (early arrival)
     - ``u_branch4/u_back.u_writer.pending_carrier[3]``, 224.42
     - ``u_stage6.entry[265]``, 233.34
   * - data arrival at ``lane_valid[4]/D``
     - 279.35
     - 288.60
   * - clock at ``lane_valid[4]/CLK`` (late)
     - 267.60
     - 267.60
   * - slack
     - -1.45
     - +7.77

The constraints count ``st_tready``'s budget from the register nearest the mean clock arrival
(``at_mean_arrival``). In flat timing that mean is over all 56,560 registers, nearly all of them in
the partitions; the top alone has only its own. At FF the top's own mean sat 9 ps after the
hierarchy's, so every input path of the top read 9 ps less hold in flat timing than in the top's
own run. The worst hold of each port group at FF, in func mode:

.. list-table::
   :header-rows: 1

   * - ports
     - the top alone (ps)
     - flat hierarchy (ps)
   * - ``st_tready``
     - +7.15
     - -1.45
   * - ``bi0_*``, ``bi3_*``, ``bi7_*``
     - +20.73, +23.00, +22.25
     - +12.08, +14.35, +12.80
   * - ``ring_in_*``
     - +13.60
     - +12.23
   * - ``st_tvalid``, ``st_tdata*``, ``st_tkeep*``, ``st_tlast``
     - +66.31, +41.86, +61.90, +64.59
     - +49.48, +34.64, +45.06, +47.76
   * - ``scan_out*``
     - +40.69
     - +43.92

The stream outputs already had 25 ps of extra hold in the flow, named against one register
(*Kushiro-IQC clocking*, Speed grade 983). The inputs had none, and ``st_tready``'s path was the one
whose margin in the top's own run was smaller than the gap.

The flow's view
---------------

The layout stages picked the reference as the constraints do, over the top's own registers. A
second gap lies in the flow's own extraction. In a session on the same final database, with the
flow's extraction and both corners loaded, the clock at ``lane_valid[4]/CLK`` arrived at 255.72 ps
(late) at FF, against 267.60 ps in sign-off's extraction: the tree's buffers
``clkbuf_1_1__f_core_clk`` and ``clkbuf_leaf_2_core_clk`` drive 42 fF and 27 fF of long wires, and
the flow's extraction makes each 3 to 7 ps faster. With the budget counted from the hierarchy's
mean (below), that path still read +7.6 ps in the flow, above the ECO round's 5 ps hold margin,
against -1.45 ps in flat timing.

The change
----------

* ``flow/views.tcl`` writes, in each corner's session of the partition's final views, the count
  and mean latency of each clock's registers (``register_latency_CORNER.txt``). The model is
  written before this, and the three Liberty views stay byte for byte the same.
* ``flow/corners.tcl`` gives the finish and ECO stages of a top ``hierarchy_mean_reference``: on
  the flow's extraction, the mean over the top's registers and every partition's (arrival at the
  partition's clock pin, plus its own mean latency at that corner, plus the delay that the pin's
  slope adds to its first stage, read from the model's arcs), and the top register nearest to it at
  both corners. The flow's copy of the constraints takes it in place of ``at_mean_arrival``, so
  every port budget of the top, inputs and outputs on both clocks, counts from the hierarchy's
  mean there. The clock tree and routing stages keep ``at_mean_arrival``, since placement's
  estimates read the top's tree and the trunk some 24 ps apart from the extracted hierarchy at SS
  (run record "Grade 983, the top's clock"), more than the gap that the pick closes.
* ``flow_input_hold`` adds extra hold at named inputs, from the same reference, as
  ``flow_output_hold`` does at outputs. The grade's top takes 10 ps at ``st_tready``
  (``flow/iqc_top_983.tcl``), for the flow's faster extraction of the top's tree. Sign-off and the
  constraints keep the budget as specified.

On the final database of ``cd0fd73`` the pick came within 1.6 ps of the hierarchy's mean at both
corners (``u_stage0.entry[5]``), where the top's own mean sat 4.2 ps after it at FF in the flow's
extraction, and ``st_tready``'s path read -2.40 ps against the 10 ps margin. Release 1.3's top gets
the same pick; its top registers sit before the hierarchy's mean at FF, so its inputs gain hold.
Both partitions' layouts are byte for byte those of ``cd0fd73``.

Result
------

All figures in this section are from the clean build of release 1.5 (run record "Release 1.5"),
whose layouts of both tops were made with this flow.

The ECO stage's log gives the pick on the flow's extraction of each final top:

.. list-table::
   :header-rows: 1

   * - ``core_clk`` (ps)
     - grade 983, SS
     - grade 983, FF
     - release 1.3, SS
     - release 1.3, FF
   * - hierarchy's mean
     - 382.1
     - 236.4
     - 398.4
     - 243.7
   * - the top's own mean
     - 386.8
     - 240.0
     - 389.2
     - 229.4
   * - reference register
     - 382.9 (``u_stage0.entry[5]``)
     - 237.5
     - 392.7 (``u_stage7.u_seq_table.read_step[7]``)
     - 243.0

On both tops the ECO round found no hold below its 5 ps margin with that reference (grade
+5.55 ps, release 1.3 +11.75 ps) and changed nothing. The grade's ``st_tready`` paths were
repaired earlier, by the routing stage's hold repair with the 10 ps of ``flow_input_hold`` from
``at_mean_arrival``'s reference. So on this build the margin mended the miss, and the
hierarchy's reference confirmed in the ECO round that no port path of either top is left below
the margin against the hierarchy's mean. Release 1.3's top has the same figures as in the build of
``cd0fd73``: setup +219.9 ps and hold +5.4 ps in its whole run.

Flat timing of the grade's hierarchy (``make grade-check-flat-timing``):

.. list-table::
   :header-rows: 1

   * - ps
     - build of ``cd0fd73``
     - release 1.5
   * - hold at FF, func and shift
     - -1.45 (``u_stream_slice.lane_valid[4]``)
     - +8.9
   * - hold at SS
     - +28.2
     - +28.2
   * - setup at SS, func
     - +45.2
     - +40.8

The worst hold at FF from ``st_tready`` is now +11.1 ps (``u_stream_slice.occupancy[1]``), and from
the branch inputs +9.0 ps. The price is setup at the grade top's stream input: its whole run's
worst setup at SS fell from +69.3 ps to +37.3 ps, on ``st_tready``'s paths to the slice's
``lane_valid`` registers, and stays met. The grade top's own hold at FF is +10.8 ps (+7.8 ps
before). Flat timing of release 1.3's hierarchy, with and without the RU_ID change, is +50.4 ps of
setup and +9.8 ps of hold, as before.
