The top's clock aim
===================

The top's core clock has two branches from its pin. A trunk of seven buffers (BUFx24, BUFx16f and
BUFx12f over three levels) reaches the eight partition pins, and a chain of BUFx4 delay buffers
ahead of the top's own tree delays the top's registers to the partitions' mean. The clock tree
stage sizes the chain on placement estimates: it adds cells until the top's mean arrival is
within half a step of the partition pins' mean plus the partition's register latency
(``clock_latency.txt`` of the partition's slow view, 192.0 ps).

In release 1.0 that aim missed. Flat timing of the routed hierarchy with sign-off's extraction put
the top's registers 23.3 ps before the partitions' mean at SS and 30.5 ps before it at FF, and the
top's flow padded hold at the stream outputs by 30 ps to make up for it.

All runs used a copy of release 1.0's build of both levels with 4 threads. The partition was not
rebuilt, and the top was rebuilt from its floorplan (its placement came out identical to 1.0's).
Flat figures come from ``scripts/load_timing.tcl`` with the partition's final netlist and the
sign-off extraction of both levels (the partition's from release 1.0's sign-off run, the top's
from ``signoff run signoff/iqc_top.toml --only slack,electrical -j 4`` on each layout).

Where the 13 ps went
--------------------

We followed the partitions' mean register arrival from the estimate that the aim used to the
routed hierarchy, at SS on release 1.0's layout.

.. list-table:: Partition pins and registers at SS, release 1.0 (ps)
   :header-rows: 1

   * - timing
     - pins
     - registers
   * - placement estimate, top with the partition's model (the aim)
     - 208.0
     - 400.0
   * - flow's extraction, top with the partition's model
     - 208.3
     -
   * - sign-off's extraction, top with the partition's model
     - 214.4
     -
   * - flow's extraction, flat
     - 213.1
     - 411.2
   * - sign-off's extraction, flat
     - 219.4
     - 416.4

The trunk's wires are not the main cause. Its estimate meets the flow's own extraction at the
pins within 0.3 ps at SS and 0.7 ps at FF. Per net it is off in both directions (the level-0 nets
are estimated at 16.2 fF and 1.96 kOhm against 11 to 13 fF and 1.1 to 1.4 kOhm routed, the root
net at 4.25 against 4.95 kOhm), and the errors cancel at the pins. Detours are small, 347 um
routed for about 330 um of span on the root net, mostly on M6.

The cause sits behind the pin. The partition's latency is measured in its own view behind an
ideal edge, while the trunk brings an edge of 56 ps (estimate) to the pin. The partition's first
buffer (``clkbuf_0_core_clk``, BUFx8) hangs on 1.5 kOhm and 7.8 fF of the partition's own wire, so
in flat timing its input slew is 59.5 ps instead of 15.8 ps, and it takes 42.7 ps instead of
31.4 ps. The flat pin figures above are read at that buffer's input, which is why they include
the partition's 5.2 ps of input wire that the latency also holds.

::

    partition alone (ideal edge)  clkbuf A   5.2 (slew 15.8)  Y  36.6
    flat, branch 0, SS            clkbuf A 213.3 (slew 59.5)  Y 256.0

The partition's timing model carries the same slope. Its arc from ``core_clk`` to ``bo_valid`` is
13.2 ps longer at the trunk's slew than at an ideal edge at SS, and 6.2 ps at FF. The aim used
neither. Sign-off's extraction then adds 6 ps on the trunk over the flow's own (3 to 10% more
capacitance on the trunk nets, with coupling), and the chain stopped 4.8 ps short of the aim on a
25.6 ps step.

Fix
---

The clock tree stage now takes the slope from the model: for each partition it reads the arc from
the clock pin to the first output with such an arc, once at the estimated slew and once at an
ideal edge (``report_dcalc -from_slew 0``), and adds the mean difference to the target. On the
1.0 placement this reads 13.2 ps, and the chain grows from 6 to 7 cells::

    cts: partition pins at 208.0 ps, latency 192.0 ps and 13.2 ps for the pin's slew, top registers at 420.4 ps behind 7 delay cells, aim 413.2 ps

The trunk's estimate is left as it is, since it already meets the flow's extraction.

Results
-------

.. list-table:: Top's registers against the partitions' mean, flat with sign-off's extraction
   :header-rows: 1

   * - figure
     - release 1.0
     - aim, no padding
     - aim, 15 ps padding, edge cures on
     - aim, 20 ps padding, edge cures off (kept)
   * - top / partitions at SS (ps)
     - 393.2 / 416.4
     - 419.4 / 417.0
     - 418.0 / 418.3
     - 419.2 / 417.9
   * - offset at SS (ps)
     - -23.3
     - +2.4
     - -0.3
     - +1.3
   * - top / partitions at FF (ps)
     - 231.8 / 262.3
     - 247.6 / 262.9
     - 246.4 / 263.9
     - 247.2 / 263.1
   * - offset at FF (ps)
     - -30.5
     - -15.3
     - -17.6
     - -15.9
   * - flat hold at FF, ``func`` / ``shift`` (ps)
     - +8.3 / +8.3
     - -1.4 / -8.7
     - +7.6 / +0.4
     - +8.3 / +2.5
   * - sign-off slack check, setup / hold (ps)
     - +168.7 / +9.2
     - +157.6 / +11.1
     - +195.4 / +12.9
     - +170.4 / +10.3
   * - repair cells (hold cells, of which stream)
     - 9,118 (1,445, 401)
     - 8,334 (682, 71)
     - 8,621 (1,035, 212)
     - 5,008 (847, 110)

Flat setup at SS (+48.2 ps) and hold at SS (+21.1 ps) stay on paths inside the partitions in every
layout. On the kept layout the flat clock arrival check passed at every corner (skew 71.0 ps at SS
and 59.1 ps at FF, insertion at most 457.3 ps).

SS now meets the aim within 3 ps. FF does not: the top's registers still sit 15 to 18 ps before
the partitions' mean. About 57 ps of the trunk's delay at SS is wire (34.0, 11.8 and 10.8 ps on its
three levels), which is as slow at FF, while the chain and the top's tree are cells that speed up
by about 40%. With the chain sized for SS the FF gap follows, and one delay cell more would swap
it for 26 ps at SS.

Output hold
-----------

Without the padding, the stream outputs missed flat hold at FF (-1.4 ps in ``func``, -8.7 ps in
``shift`` on ``st_tdata[54]``). The launching registers of the stream slice sit on one of the
earliest leaves of the top's tree (200.3 ps against a reference register of the partitions at
261.3 ps in ``shift`` at FF). The padding therefore stays, at 20 ps instead of 30 ps: 15 ps held
with the edge cures on (+0.4 ps in ``shift``) but missed by 2.1 ps with them off, because the cures
had added delay on the outputs.

Tried and not kept
------------------

Hanging the top's chain on the trunk, at the input of the level-0 buffer nearest the top's tree,
would share the trunk's long wires and so its corner behaviour. On the clock tree stage's
estimates it put the top's registers 52 ps late at SS with a single delay cell, because the top's
own tree (196 ps at SS) is about as slow as the partition's latency and the wire back to its root
adds more. It was tried on the estimate only.

Open and not checked
--------------------

The trunk's routes vary between builds. In the layout with 15 ps of padding and the cures on, the
pins of partitions 4 to 7 came 11 to 17 ps after those of 0 to 3 at SS (214.2 against 231.3 ps),
where the other layouts kept them within 6 ps. The aim does not see this, since it works on
placement estimates. Only sign-off's slack and electrical checks ran on these layouts, with
flat timing and flat clock arrivals. The partition, DRC, LVS, IR drop, power and the stage margin
check were not run. The chain's step (26 ps at SS) is the resolution of the aim.
