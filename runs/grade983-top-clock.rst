Grade 983, the top's clock
==========================

The first full pass left the grade's top registers early against the partitions' registers at both
corners, and its stream outputs carried a hold cell each from the flow's 60 ps of extra output hold.
We moved part of the top's clock delay into wire, corrected the aim, and derived the output-hold
margin again from flat hold at FF. The partition was not changed.

All runs used 4 threads on a copy of the dev build. Layouts come from ``make THREADS=4
final-iqc_top_983``, sign-off figures from ``signoff run signoff/iqc_top_983.toml --only
slack,electrical,clocks -j 4`` on each layout (with the partition's from ``--only slack,electrical``
on its unchanged layout), and flat figures from ``make CHECK_TOP=iqc_top_983 CHECK_STAGE=final
stream-clock check-flat-timing check-clock-arrival-flat``. The final layout also had a sign-off run
of every check but coverage and mutants, and our own checks as ``make grade-check-NAME``. The layout
before is the first pass's, built from ``35d59c8``, and the layout after is built from ``9f13832``.

Cause
-----

The top's tree hangs behind a chain of six ``BUFx4`` cells, sized on placement estimates until the
top's mean arrival met the partitions' at SS. Flat timing with sign-off's extraction found the top's
registers 16.3 ps before the partitions' at SS and 24.6 ps before them at FF::

    CLOCK  flat func/SS partitions 50176 registers, mean  431.0 ps
    CLOCK  flat func/SS top         5810 registers, mean  414.7 ps
    CLOCK  flat func/FF partitions 50176 registers, mean  272.1 ps
    CLOCK  flat func/FF top         5810 registers, mean  247.5 ps

Two things add up here. The estimates read the top's own tree about 22 ps slower at SS than it
routes (its root net, for one, was estimated at 43.0 fF and extracted at 28.6 fF, on M6 under the
tree's non-default rule, where the estimate takes M5), so the chain that met the aim left the top
early after routing. At FF the gap grew by another 8 ps, because the chain and the top's tree are
cells, which speed up by about 40%, while about 57 ps of the trunk is wire, which does not.

The stream slice itself is not late. Its 550 registers hang on 40 leaf nets (36 behind clock gates)
12 cells below the port, six of them the delay chain, and their mean sits within 2.0 ps of the top's
at SS and FF. It looks late only in the top's own timing, where the 5% derates read the register
that stands for the mean late and the slice early, about 49 ps apart on the worst path after the
tree. The setup that the top lost when its tree went in (+108.6 ps placed, +7.6 ps after the tree)
went into these derates and into hold cells on the stream ports: 100 ps of them at SS on the worst
``st_tready`` path, and 155 on the 146 outputs from the 60 ps margin, of which 29 were ``HB4xp67``
cells. On ``st_tdata[15]``, the worst flat endpoint, that cell took 105 ps::

    u_stream_slice.st_tdata[15]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_R)   102.8   521.3
    hold4225/Y (HB4xp67_ASAP7_75t_R)                                 105.4   641.4
    st_tdata[15] (out)                                                        710.4
                                                                    13.3 slack (MET)

Fix
---

The clock tree stage has two new settings, used only by the grade's top (the grade top's layout
settings, clock tree section). ``trunk_delay_wire`` puts a wire into the top's clock ahead of its
tree: a ``BUFx24`` at the tree's root drives a wire west along the north edge to a second
``BUFx24``, which drives it back to the root. The chain of ``BUFx4`` cells is then sized as before,
and the far buffer is moved along the edge until the estimate meets the aim, so the chain's step of
26 ps no longer limits the aim. Both legs need a strong driver. With a ``BUFx4`` driving the
outgoing leg, the estimate added 71 ps at SS and 45 ps at FF for 100 um, which is a cell's ratio.
With two ``BUFx24`` the wire added 46 ps at SS and 37 ps at FF for 100 um. The router took both legs
on M6, as it does the trunk::

    core_clk_wire_out  M6 94.3 um      core_clk_wire_back  M6 91.1 um      (first run)

``trunk_aim_offset`` raises the aim by the estimate's error. The first run with 14 ps and 100 um
of wire left the top 9.6 ps early at SS and 11.1 ps at FF. The two corners then differed by only
1.5 ps, so the wire had closed the FF gap, and most of the remaining 10 ps was the new wire, estimated
as M5 and routed on M6. The second run took 24 ps::

    cts: wire of 2 x 108.4 um ahead of the top's tree, top registers at 463.0 ps at SS and 289.6 ps at FF, partition pins at 133.2 ps at FF
    cts: partition pins at 208.6 ps, latency 216.4 ps and 14.1 ps for the pin's slew, top registers at 463.0 ps behind 3 delay cells, aim 463.2 ps

With both settings unset, release 1.3's three levels rebuilt from the changed clock tree stage
(``make THREADS=4 final-iqc_top final-iqc_top_ru_id``) with the final DEFs and netlists of the
SHA-256 table in the run record "Grade 983, first full pass", and their synthesis did not run again.
The grade's partition rebuilt with the same ``cts.odb``, final DEF and final netlist as before.

Output-hold margin
------------------

The flow repairs hold at the stream outputs to a margin beyond their budget, and flat timing must
still meet hold at FF in both modes. An output repaired just to the margin in the flow ends at flat
hold of the margin less the difference between the two readings. On the second run, with a margin of
44 ps, that difference was largest on ``st_tdata[117]`` in shift, at 44.8 ps, so the margin is 45 ps
(it was 60). On the final layout the largest is 43.4 ps, on ``st_tdata[61]``, and we split it along
the path:

.. list-table:: ``st_tdata[61]`` in hold at FF, final layout (ps)
   :header-rows: 1

   * - 
     - flow
     - top alone, sign-off's extraction, shift
     - flat, shift
   * - launch clock at ``u_stream_slice.st_tdata[61]``
     - 229.6
     - 233.2
     - 233.2
   * - clock-to-output and output path
     - 73.8
     - 64.6
     - 64.6
   * - reference register's clock
     - 266.0 (``u_stream_slice.skid_data[45]``)
     - 270.2 (``u_stage1.entry[141]``)
     - 270.9 (``u_branch2/u_front.u_input.abort_carrier[1]``)
   * - reconvergence credit
     - 32.8
     - 17.4
     - 0
   * - slack, margin aside
     - 62.3
     - 37.1
     - 18.9

The three terms from the flow to flat timing are:

* Clock offset, 1.3 ps. The launch sits 36.4 ps before the reference in the flow and 37.7 ps
  before it in flat timing. This is what is left of the top's early clock, whose own mean now
  sits 2.0 ps before the hierarchy's at FF, where it was 22.0 ps before it.
* Reconvergence difference, 32.8 ps. The flow's reference register shares the slice's tree down
  to ``clkbuf_leaf_8_core_clk``, while flat timing's reference sits in a partition and shares only
  the port.
* The flow's difference from sign-off, 9.2 ps. The flow reads the slice's output path longer than
  sign-off's extraction gives in shift. Shift loads the stream ports with 4 fF where the
  functional mode puts 10 fF, so the port buffer is 5.6 ps faster on this output and every stream
  output reads 7.2 to 8.6 ps lower in shift. The flow times only the functional constraints
  (with ``scan_en`` free) and does not see it. The two extractions give the rest.

They add up to 43.3 ps, and the rest is rounding. Sign-off's own output-hold figures on the final
layout sit 37.0 ps above flat timing on every stream output in both modes at FF, and the flow reads
between 11.1 ps below and 6.4 ps above them.

Sign-off's window for port registers is 50.8 ps (5% of the period) at every corner. Its clock check
puts the port registers within 4.8, 5.2 and 6.1 ps of the top's mean at SS, TT and FF, and flat
timing puts the slice's mean 3.3, 0.3 and 2.7 ps from the hierarchy's, so the offset term is well
inside it. Sign-off would accept the slice anywhere in that window, though, so the margin holds only
while the top stays aimed at the partitions' mean, which the flat checks watch.

Results
-------

.. list-table:: Stream ports in flat timing with sign-off's extraction (ps)
   :header-rows: 1

   * - paths
     - setup at SS, before
     - setup at SS, after
     - hold at FF func, before
     - hold at FF func, after
     - hold at FF shift, before
     - hold at FF shift, after
   * - slice to ``st_tdata``
     - +13.3
     - +36.8
     - +22.0
     - +23.5
     - +14.7
     - +15.4
   * - slice to ``st_tkeep``
     - +27.7
     - +42.2
     - +21.7
     - +29.1
     - +14.4
     - +21.9
   * - slice to ``st_tvalid``
     - +68.0
     - +73.5
     - +34.0
     - +38.0
     - +25.7
     - +30.5
   * - slice to ``st_tlast``
     - +33.9
     - +72.7
     - +35.5
     - +37.2
     - +27.5
     - +29.1
   * - ``st_tready`` into the slice
     - +33.7
     - +59.0
     - +33.2
     - +21.6
     - +33.2
     - +21.6

``st_tready``'s hold falls by 11.6 ps because the slice now captures at the hierarchy's mean
instead of 22 ps before it. Its paths take the flow's usual hold repair, not the output margin, and
keep +19.2 ps in our session of the top alone.

.. list-table:: Core clock arrival in flat timing (ps)
   :header-rows: 1

   * - figure
     - before
     - after
   * - partitions' / top's registers at SS
     - 431.0 / 414.7
     - 431.7 / 433.3
   * - top against partitions at SS, TT, FF
     - -16.3, not measured, -24.6
     - +1.6, 0.0, -2.1
   * - slice against the hierarchy's mean at SS / FF
     - -12.3 / -22.4
     - +3.3 / -2.7
   * - skew / insertion at SS
     - 81.9 / 457.8
     - 88.2 / 461.6
   * - skew / insertion at FF
     - 52.9 / 289.7
     - 58.4 / 293.1

.. list-table:: The top's layout and sign-off (ps)
   :header-rows: 1

   * - figure
     - before
     - first run (14 ps, 60 ps margin)
     - second run (24 ps, 44 ps margin)
     - after (24 ps, 45 ps margin)
   * - delay cells, wire
     - 6 cells
     - 3 cells, 2 x 92.8 um
     - 3 cells, 2 x 108.4 um
     - 3 cells, 2 x 108.4 um
   * - placed setup
     - +108.6
     - +108.6
     - +108.6
     - +108.6
   * - after the tree, setup / hold
     - +7.6 / +10.8
     - +16.0 / +10.2
     - +38.2 / +10.8
     - +38.2 / +10.8
   * - routed in the flow, setup / hold
     - +27.0 / +11.8
     - +26.9 / +10.0
     - +47.0 / +11.3
     - +53.3 / +10.7
   * - sign-off setup / hold
     - +46.4 / +11.4
     - +32.3 / +9.6
     - +52.6 / +9.9
     - +58.3 / +10.3
   * - flat setup at SS / hold at FF
     - +13.3 / +8.7
     - +3.7 (stream) / not run
     - +37.6 / +8.7
     - +36.8 / +8.7
   * - top against partitions at SS / FF
     - -16.3 / -24.6
     - -9.6 / -11.1
     - +0.7 / -2.8
     - +1.6 / -2.1

Sign-off's clock check passed on every layout, with the port registers within 7.7 ps of the top's
mean. The flat clock arrival check passed at every corner and flat timing in both modes. The worst
flat hold (+8.7 ps) stays inside a partition, and the worst flat setup is now ``st_tdata[5]`` at
+36.8 ps. On the final layout the stage margin check, the floorplan and chain check, utilization and
SLVT (1.7%), spares, the RC fit (1.3% median, 4.8% at the 95th percentile) and the scan shift
simulation (14 chains) passed. A sign-off run of the top with every check but coverage and mutants,
whose RTL did not change, ended ``SIGNOFF PARTIAL iqc_top_983 (not signed off): 23 passed; open:
bench, gatesim``, where the open items are the locked bench's two ``resets`` runs already pending.
DRC passed on its 255 windows and LVS on the traced pins.

Hold cells moved with the clock. We counted them by the register or port that each one's net leads
to:

.. list-table:: Hold cells of the top
   :header-rows: 1

   * - leading to
     - before
     - after
   * - stream outputs
     - 155 (16 ``HB1xp67``, 48 ``HB2xp67``, 62 ``HB3xp67``, 29 ``HB4xp67``)
     - 127 (81 ``HB1xp67``, 46 ``HB2xp67``)
   * - the partitions' ``bi_*`` pins
     - 396
     - 66
   * - staging FIFO registers
     - 0
     - 476
   * - ring node and stream slice
     - 63
     - 72
   * - total
     - 614
     - 745

The inputs into the partitions lost most of theirs because the top's input budgets now count from a
later mean. The staging FIFOs' writes from the partitions' ``bo_*`` pins gained 476, because the
staging registers now capture at the partitions' mean instead of 24 ps before it at FF.

Not checked
-----------

Only sign-off's slack, electrical and clock checks ran on the first and second runs. On the final
layout the partition had no whole run of its own in this build, so the top's power and IR drop
counted the partitions by their Liberty views alone (6.6 mW in all) and cannot be compared with the
first pass, and ``levels`` did not run. The top's own power and idle power were not measured, and
neither was the four-state run. The staging FIFOs' new hold cells were counted, not traced one by
one, and their area and power were not measured. Our own session of the top alone, with sign-off's
constraints and extraction, reads the stream outputs about 19 ps below sign-off's figures, and that
difference was not traced. The wire figures of the fix (71 and 45 ps, 46 and 37 ps for 100 um) are
placement estimates on the first pass's tree database.
