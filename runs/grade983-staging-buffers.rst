Grade 983, staging buffers
==========================

The first full pass of the grade counted 1,226 placement buffers on the staging FIFOs of the
final top, against 922 in release 1.3 (run record "Grade 983, first full pass"). We traced them to
their nets, found that the timed placement puts them in before the cells have settled, and now
hold the read buses and the read selects from that step. "Before" is the build of ``35d59c8``,
"after" is ``4c9ec55``, both made with ``make THREADS=4 place-iqc_top_983`` and
``make THREADS=4 final-iqc_top_983``. Counts come from ``scripts/repair_buffers.tcl`` on the placed
and final databases, and the nets from a walk of each repair tree back to its root driver.

Trace
-----

Every one of the 1,226 cells carries the name that the timed placement and setup repair share,
and every one is already in the placed DEF. Setup repair at placement inserted no buffer on this
netlist, so all of them come from the repair passes inside the timed global placement::

    Timing-driven: repair_design delta area: 99.931 um^2 (+22.04%)
    Timing-driven iteration at 178, virtual: false.

The repair after placement added the 171 fanout cells and 6 slew cells of the staging group, 169
of them on the select nets.

.. list-table:: Placement buffers of the staging group by the net they serve
   :header-rows: 1

   * - nets
     - release 1.3, final
     - grade, before
     - grade, after
   * - read-bus hops, from the AND of one FIFO to the next FIFO or the framer (1,024 nets, 72 um from driver to load on average)
     - 583
     - 804
     - 24
   * - read selects (release 1.3: 64 gates ``read_pointer & selected``, about 118 loads each; grade: 128 registers, 65 loads each)
     - 256
     - 311
     - 7
   * - sequence and carrier buses
     - 13
     - 24
     - 23
   * - framer controls (``claim``, ``current_beat``) and other
     - 70
     - 87
     - 59
   * - total
     - 922
     - 1,226
     - 113

Before the change, 803 of the 1,024 hops had one buffer each. The repairs inside the placement
run while the FIFOs' cells are still spreading in their fences, and the buffers stay where they
were put. At 1.016 ns the read bus is the top's worst group at
placement, so nearly every hop and select net is taken on. Some of the cells are delay cells used
as repeaters, like ``rebuffer2341`` (``HB1xp67``, 58 ps) on the worst placed path::

    Startpoint: u_stage1.second_select[7]$_SDFF_PP0_
      72.2   72.2 ^ u_stage1.second_select[7]$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_L)
      60.1  132.3 ^ rebuffer1056/Y (BUFx3_ASAP7_75t_L)
      63.7  196.0 ^ fanout2914/Y (BUFx4f_ASAP7_75t_L)
      59.3  255.3 ^ rebuffer1057/Y (BUFx2_ASAP7_75t_R)
      50.1  305.4 ^ fanout3010/Y (BUFx6f_ASAP7_75t_R)
      92.4  397.8 ^ _40292_/Y (OA331x1_ASAP7_75t_R)
      ...
      58.0  684.7 ^ rebuffer2341/Y (HB1xp67_ASAP7_75t_R)
             842.6   data arrival time
             108.6   slack (MET)

Cause
-----

The count depends mostly on the draw of the placement. Three seeds of the timed placement
(``-random_seed``, a trial setting that is not kept) gave 1,226, 947 and 934 placement buffers
on the grade and 1,084, 934 and 797 on release 1.3, all counted after placement. Release 1.3's
922 is its first seed at the final layout, after later repairs took out 162. The grade's
registered selects are therefore not what added the 304 cells. They draw a little more on
average, because the read bus is the worst group at 1.016 ns and was second at 1.25 ns.

Leaving the timed placement's own repairs out for the whole top
(``-keep_resize_below_overflow 0``, three seeds) gave 684 to 772 staging repair cells and about
the same read bus at the final layout, but the stream slice's paths from ``st_tready`` lost up to
45 ps at placement, and the final top ended at +0.0 to +8.4 ps after the ECO round. The change
below therefore holds only the staging nets.

Duplicating the selects was tried in the RTL and not kept. Four copies of each select register,
16 loads each, left 1,225 placement buffers (one behind nearly every select register, since the
timed placement buffered the weak flop's output) and added 110 um2. Two copies, with the timed
placement's own repairs left out, gave about 765 staging repair cells and a slower read bus at
the final layout than without the copies.

Fix
---

The settings of the grade's top name the read-bus nets (``read_first_n``, ``read_second_n``,
``read_sequence_n``, ``read_carrier_n``) and the output pins of the select registers
(``layout(place_held_nets)`` and ``layout(place_held_drivers)`` in the placement section of
``flow/iqc_top_983.tcl``). The placement script marks these 1,248 nets ``set_dont_touch`` for
the timed placement alone and clears the mark after it, so ``repair_design`` and ``repair_timing``
repair them from the final places. A pattern that matches nothing stops the stage, as trials
with an extra net ``no_such_bus*`` and an extra pin ``u_nowhere*/QN`` showed
(``place: no net matches no_such_bus*``, ``place: no pin matches u_nowhere*/QN``). Without these
settings the script runs as before. Release 1.3's three levels were laid out again from it
(``make THREADS=4 final-iqc_top_ru_id``), and their final DEFs and netlists have the same SHA-256
as in the first full pass. The grade's partition was laid out again too, to the same final DEF,
netlist and views.

The hops now get 24 buffers in all, and the select nets get their fanout trees from
``repair_design`` after placement, 264 cells in place of 480.

.. list-table:: Grade top before and after (SS, flow figures unless marked)
   :header-rows: 1

   * - figure
     - before, ``35d59c8``
     - after, ``4c9ec55``
   * - staging repair cells after placement (of which placement buffers)
     - 1,405 (1,226)
     - 378 (113)
   * - staging repair cells, final layout
     - 1,407
     - 379
   * - all repair cells after placement / final
     - 3,353 / 3,978
     - 2,211 / 2,853
   * - top's own cells after placement / final
     - 28,347 / 29,198
     - 27,208 / 28,091
   * - their area after placement / final (um2)
     - 4,472.2 / 4,585.9
     - 4,401.3 / 4,507.5
   * - worst setup slack, placed
     - +108.6 ps (``held_data``)
     - +137.3 ps (``st_tready`` into the slice)
   * - worst setup slack after the tree
     - +7.6 ps (``in_ready``)
     - +0.03 ps (``st_tdata[50]``)
   * - worst setup slack routed, before the ECO round
     - +27.0 ps (``st_tdata[12]``)
     - -8.1 ps (``st_tdata[113]``)
   * - worst setup slack, final after the ECO round
     - +27.0 ps
     - +0.0 ps
   * - hold at FF, final
     - +11.8 ps
     - +11.0 ps
   * - sign-off slack check, setup at SS / hold at FF
     - +46.4 / +11.4 ps
     - +34.3 / +9.3 ps
   * - flat hierarchy, setup at SS / hold at FF (``func``)
     - +13.3 ps (``st_tdata[15]``) / +8.7 ps
     - +6.8 ps (``st_tdata[53]``) / +8.7 ps
   * - flat clock arrival at SS, skew / insertion
     - 81.9 / 457.8 ps
     - 75.9 / 456.0 ps
   * - read bus into the stream slice, worst path: placed / after the tree / final
     - +108.6 / +77.6 / +174.3 ps
     - +158.7 / +128.8 / +199.0 ps
   * - read bus, mean of the 128 ``held_data`` endpoints: placed / after the tree / final
     - +153.5 / +130.3 / +218.3 ps
     - +221.2 / +195.7 / +266.3 ps
   * - router markers, wiring faults
     - 0, 0
     - 0, 0

The read bus is faster at every stage, and from every FIFO. The worst final path from each FIFO
(0 to 7) moved from +194, +174, +195, +185, +255, +178, +185, +176 ps to +199, +249, +255,
+307, +347, +265, +216, +215 ps.

The seed trials, without the change and with it. The flow figures are those of the final layout
after the ECO round, and the last two columns come from sign-off's slack check and from flat
timing on sign-off's extraction, both at SS in ``func``.

.. list-table::
   :header-rows: 1

   * - seed
     - staging repair cells
     - read bus worst
     - top's worst, flow
     - top's setup, sign-off
     - flat setup (stream outputs)
   * - 1
     - 1,407 / 379
     - +174.3 / +199.0 ps
     - +27.0 / +0.0 ps
     - +46.4 / +34.3 ps
     - +13.3 / +6.8 ps
   * - 2
     - 1,090 / 363
     - +125.4 / +188.2 ps
     - +10.9 / +11.6 ps
     - +24.1 / +37.5 ps
     - -7.3 / -9.3 ps
   * - 3
     - 974 / 368
     - +188.2 / +193.0 ps
     - +43.5 / +5.1 ps
     - +43.5 / +43.3 ps
     - +33.4 / -6.1 ps

Open and not checked
--------------------

The stream paths lose margin on this layout. Their budgets count from the top's mean clock
arrival, and the worst paths before and after the change are ``st_tready`` into the slice and the
slice to ``st_tdata``. In the sign-off check the register that stands for the mean arrives 11 ps
later after the change (427.5 against 416.1 ps), and the worst endpoint moved from ``in_ready`` at
+46.4 ps to ``occupancy[1]`` at +34.3 ps. Over the three seeds the sign-off figure is the same on
average (+38.0 and +38.4 ps), but flat setup on the stream outputs is lower with the change
(+13.1 against -2.9 ps on average), and two of its three seeds miss, as one seed without the
change does. On ``st_tdata[53]`` the flow's output hold put three hold cells (146 ps) where the
layout before had two (59 ps)::

    before  420.8 ^ u_stream_slice.st_tdata[53]$_DFFE_PP_/CLK   hold4340, hold4345 (HB1xp67)
            661.0   data arrival time    723.7   data required time    62.7   slack
    after   428.0 ^ u_stream_slice.st_tdata[53]$_DFFE_PP_/CLK   hold2833, hold2503, hold2504
            747.5   data arrival time    754.3   data required time     6.8   slack

These hold cells come from the flow's 60 ps of extra output hold, measured against the mean
arrival of the top's own tree at FF, which the change of the top's clock aim and output-hold
margin replaces. The stream outputs must be measured again on that change. If they still lose
margin there, the two settings of the placement section can be removed and the stage runs as
before.

Also checked on the new layout: the floorplan and scan check of the placed top, the equivalence
of the placed netlist with the RTL (``make equiv-place-iqc_top_983``, equivalent in 10 s), the
stage margins and the RC fit of the top (median 0.8%, 95th percentile 1.8%), sign-off's slack
and electrical checks (``signoff run ... --only slack,electrical``, both passed), and flat timing
and the flat clock arrival with both levels' sign-off extraction (``check-flat-timing`` passed in
both modes, ``check-clock-arrival-flat`` passed). Not run: the whole sign-off, power, IR drop, DRC
and LVS of the GDS, and the scan shift simulation.
