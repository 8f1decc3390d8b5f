Kushiro-IQC floorplan
=====================

The block is one row of eight identical branch partitions with a strip of top logic along each
long edge. Samples enter each partition at its south edge, flow north through the filter,
block buffer and quantizer, and leave at its north edge into a staging FIFO in the north strip.
The framer in the middle of the north strip collects the blocks and drives the stream pins at the
centre of the north edge. The register ring enters at the west end of the north strip and runs
east through the partitions.

Partition outline
-----------------

The specification's limits ask for 53% utilization (standard cells, taps and macros over the
core area, on the final layout), a core twice as tall as it is wide and a die of at most
10,950 um2. The outline is set from the synthesized cell area, with room for what scan
flip-flops, timing repair, hold buffers, taps and the clock tree add between synthesis and
routing. On the frozen RTL that growth was measured on a final layout: 3,260.6 um2 of
synthesized cells became 3,956 um2 of cells and taps, 21.35%, which the layout settings take.
Release 1.5's RTL, with the history control's restore, synthesizes to 3,270.4 um2 of cells, and
the outline that is built now is derived from that area (run record "Release 1.5").

The three macros take a fixed area, from their LEF views.

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Macro
     - Use
     - Size (um)
     - Area (um2)
   * - ``fakeram_256x64``
     - delay line
     - 16.72 x 42.00
     - 702.2
   * - ``fakeram_256x64``
     - block buffer
     - 16.72 x 42.00
     - 702.2
   * - ``fakeregfile_128x64``
     - output queue
     - 8.36 x 33.60
     - 280.9
   * - Total
     -
     -
     - 1,685.4

With A_synth the standard-cell area of synthesis and the growth g, the width W and height H of
the core follow from::

    W * H * 0.53 = 1,685.4 + (1 + g) * A_synth = 5,654 um2
    H + 2 * 0.54 = 2 * (W + 2 * 0.54)

which gives a core of 10,668 um2, 72.76 by 146.61 um before rounding. The core margin is 0.54 um
on each side.

Rounding
~~~~~~~~

The width is rounded up to whole sites (0.054 um) and the height, twice the die's width less the
margins, up to whole rows (0.270 um). The height therefore grows by up to two sites from the
width and one row of its own, and the core grows by less than::

    0.054 * 146.9 + 72.8 * (2 * 0.054 + 0.270) = 35 um2

which is 0.33% of the core. The outline took 24 um2 of it, a core of 10,692 um2 against the
10,668 um2 of the sizing, so the measured growth puts the final layout at::

    5,654 / 10,692 = 52.88%

One more row would move that by 0.10 points and one more site column by 0.04 points, so no
outline on this grid lands nearer to 53.0% than about 0.05 points.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - die
     - 73.872 x 147.960 um, 10,930 um2
   * - core
     - 72.792 x 146.880 um, 10,692 um2
   * - utilization on the final layout of release 1.5
     - 52.76% (3,908 um2 of cells, 47 um2 of taps, 1,685 um2 of macros)

The final layout of release 1.5 grew by 20.9% from synthesis, against the 21.35% of the sizing,
and so lands 0.12 points below the sizing point (run record "Release 1.5").

Utilization band
~~~~~~~~~~~~~~~~

The specification gives 53% as a sizing target to the whole percent, so a final layout between
52.5% and 53.5% meets it. Inside that range, the band that the floorplan check and the utilization
check accept on the final layout is set by how much the growth after synthesis varies from one
build to the next. The band was set on the outline of releases 1.0 to 1.4, a core of 72.738
x 146.610 um (10,664 um2) and a die of 10,902 um2. Four final layouts were built on it from the
same synthesized netlist, and their cell area differs only by what scan, the clock tree and the
repairs added.

.. list-table:: Final layouts on the outline of 10,664 um2
   :header-rows: 1

   * - build
     - cells (um2)
     - utilization
     - run record
   * - release 1.0
     - 3,902.5
     - 52.84%
     - Final build of both levels
   * - planned output buffers
     - 3,931
     - 53.10%
     - Partition output buffers
   * - chains along the tree
     - 3,895
     - 52.77%
     - Partition output buffers
   * - release 1.1, with SRAM leaf buffers
     - 3,921.6
     - 53.02%
     - Release 1.1

The four lie 0.33 points apart (35 um2 of cells), from 0.14 points below that outline's sizing
point of 52.91% to 0.19 points above it. Hold repair alone moved the area by more than 21 um2
between two placements. The band is therefore the sizing point plus or minus that spread, 52.58%
to 53.24%, which holds every build so far with room for one more of the same spread on either side
and stays within the specification's 52.5% to 53.5%. A final layout outside it has grown
differently from any build so far, and the outline must then be derived again from its growth.
The band stands in the partition's layout settings (``layout(utilization_band)``), where both
checks read it.

Release 1.5's outlines are derived by the same rule, and their sizing points (52.88% for the
partition, 52.91% for grade 983) lie within 0.03 points of the one above, so the band is kept.
Their final layouts land at 52.76% and 52.70% (run record "Release 1.5").

Macro placement
---------------

The macros stand flush against the side edges with their pin side facing the logic. Their pins
are on M4 along the macro's west side, so a macro on the east edge keeps its own orientation and
the one on the west edge is mirrored.

.. list-table::
   :header-rows: 1
   :widths: 20 15 25 15 25

   * - Macro
     - Edge
     - Position
     - Orientation
     - Next to
   * - delay line
     - east
     - south half
     - R0
     - history control and filter
   * - block buffer
     - west
     - middle
     - MY
     - block writer and exponent
   * - output queue
     - east
     - near the north edge
     - R0
     - packer and the ``bo_*`` pins

The logic between them follows the data from south to north. The input stage and the burst FIFO
sit at the south edge behind the ``bi_*`` pins. The history control and the filter fill the south
half beside the delay line, the block writer sits in the middle beside the block buffer, and the
quantizer and packer sit above it, below the output queue. The ring node and the two crossings
sit near the north edge at the west, next to the ring pins. Each macro has a keep-out on its pin
side, set in the floorplan settings, so that its pins can be reached.

Partition pins
--------------

The south edge holds the 38 pins of ``bi_*``, spread under the input stage. The north edge holds
160 pins, which need only a small part of its 74 um. From west to east they are placed in this
order, so that the ring and the scan chains run west to east through the row. Pins are on M5 on
these edges, and the shares of the edge that each group takes are in the layout settings.

.. list-table::
   :header-rows: 1
   :widths: 35 15 50

   * - Group
     - Pins
     - Place on the north edge
   * - ``ring_in_valid``, ``ring_in_data``
     - 33
     - west end
   * - ``scan_en``, ``scan_in``, ``ring_clk``, ``ring_rst_n``, ``core_rst_n``
     - 13
     - west of the middle
   * - ``core_clk``
     - 1
     - centre
   * - ``bo_*``
     - 71
     - east half, above the output queue
   * - ``scan_out``, ``ring_out_valid``, ``ring_out_data``
     - 42
     - east end

Partitions route signals on M1 to M5. Their power grid has rails on M1 and M2 along the rows and
straps on M5, M6 and M7, and the supply pins are the M7 straps, which the top's M8 reaches.

Output buffers
~~~~~~~~~~~~~~

Every one of the 112 output ports is driven by a ``BUFx6f_ASAP7_75t_L`` that placement puts in
behind the port and that repair leaves as it is (``layout(output_buffer)`` in the partition's
settings). The partition's own timing would never ask for it. Its outputs carry a 4 fF load and
about 850 ps of setup slack, so repair sizes a free port buffer down to ``HB1xp67_ASAP7_75t_R``,
the weakest buffer that the layout may use, at 21 ps/fF. The size therefore comes from the wire
that the buffer drives at the top.

The longest of these wires runs from ``bo_*`` to the staging FIFO directly above the partition.
The ``bo_*`` pins lie 39 to 64 um from the partition's west edge and the FIFO stands in the 28 um
of north strip over it, so a FIFO write register can be up to about 64 + 28 = 92 um of wire from
its pin. Each ``bo_data`` bit loads the write multiplexers of the FIFO's eight words, about 0.45 fF
each, so about 4 fF in all, which is also the load that the constraints put on each output. The
ring and scan outputs reach the next partition's ring and scan inputs 10 to 50 um away. They get
the same cell, so that one rule holds for every output.

The slew at the FIFO follows from the formula of the section on long wires, with the FIFO's
4 fF in place of the next repeater's input. The delay that the wire adds is the buffer's delay at
the wire's load less its delay at 4 fF, plus the wire's own r L (c L / 2 + 4 fF). The output budget
allows 60 ps for the wire and its repeater over the strip (clocking document, "Port budgets"). The
table takes 92 um of fitted M4 (18.0 ohm/um, 0.179 fF/um) and the kit's SS Liberty at 40 ps of
input slew.

.. list-table:: Output buffer over 92 um of M4 to the staging FIFO, at SS
   :header-rows: 1

   * - cell
     - area (um2)
     - slew at the FIFO (ps)
     - delay added by the wire (ps)
   * - ``HB1xp67_ASAP7_75t_R``
     - 0.058
     - 482
     - 178
   * - ``BUFx2_ASAP7_75t_R``
     - 0.073
     - 194
     - 72
   * - ``BUFx4_ASAP7_75t_L``
     - 0.102
     - 112
     - 40
   * - ``BUFx5_ASAP7_75t_L``
     - 0.117
     - 99
     - 36
   * - ``BUFx6f_ASAP7_75t_L``
     - 0.146
     - 90
     - 33
   * - ``BUFx12f_ASAP7_75t_L``
     - 0.262
     - 72
     - 28

We aim at 100 ps at SS, as for the long wires. ``BUFx5_ASAP7_75t_L`` meets that with under 1 ps to
spare, so the partition takes ``BUFx6f_ASAP7_75t_L``, which keeps 10 ps in hand and needs no
repeater within the 60 ps. The wire should not run on M2 for long, because on fitted M2 the same
92 um reads about 120 ps. The 112 buffers take 16.3 um2, 9.8 um2 more than the ``HB1xp67`` cells
that repair had left there. The ECO stage fails if any output port ends up driven by a hold cell
or by a buffer weaker than the planned one.

Top outline
-----------

The top is one row of the eight partitions, ``u_branch0`` at the west, with channels of 8 um
between them. The limit on channels is 12 um. The channels hold no standard cells, because no
signal needs them: each branch input drops straight into its partition from the south strip,
each output goes straight up into the north strip, and the ring passes from partition to
partition along the north strip. The partition pitch is about 82 um, rounded so that the
partitions' M5 pins land on the top's tracks.

A south strip of about 4 um holds the input port buffers under each partition. A north strip of 28
um holds the eight staging FIFOs, each with its sequence table, over their partitions' output pins,
the arbiter, framer and stream register slice in the middle under the stream pins, and the top ring
node at the west end. Side strips of 2 um close the row at the west and east ends. The strip's
height is set by the routing of the staging buses, which run along it to the framer, rather than by
cell area. The plan's 20 um overflowed global routing on M2 and M4 (up to 146% in the middle of the
strip), and 28 um routed without overflow. At the partition's 0.127 um2 per cell, the top's 14,000
estimated cells take about 2,200 um2 with growth, against about 13,000 um2 of strip.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Dimension
     - Derivation
   * - pitch
     - 73.872 um of partition and 8 um of channel, rounded up to a multiple of 0.432 um, give 82.080 um and a channel of 8.208 um
   * - width
     - 8 x 73.872 um of partitions, 7 channels of 8.208 um and two 2 um side strips with the core margin, rounded to the grid, give 653.616 um
   * - height
     - 147.960 um of partition, 4 um of south strip and 28 um of north strip, each rounded up to whole rows, with the core margin give 181.170 um

The die is 118,416 um2 in release 1.5 (run record "Release 1.5"), within the limit of
118,800 um2. The outline moves with the partition outline.

Top pins
--------

.. list-table::
   :header-rows: 1
   :widths: 30 15 55

   * - Group
     - Pins
     - Place
   * - ``bi0_*`` to ``bi7_*``
     - 304
     - south edge, in branch order, each group of 38 under its partition's ``bi_*`` pins
   * - ``st_*``
     - 147
     - north edge, the middle third, over the framer
   * - ``core_clk``
     - 1
     - north edge, centre
   * - ``core_rst_n``
     - 1
     - north edge, west of the stream pins
   * - ``ring_*``, ``ring_clk``, ``ring_rst_n``
     - 68
     - west edge, upper half, with the clock and reset at the north end
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - 29
     - east edge

The top routes signals on M1 to M7 in its strips. Over the partitions it places only its power
grid on M8 and M9, which covers the whole die. Its supply pins are the M9 straps.

Staging FIFOs and the read path
-------------------------------

Each branch's staging FIFO sits between two buses of very different shape. Its write side is
``bo_*`` of its own partition: 64 data bits, 4 carrier bits, ``bo_last``, ``bo_valid`` and
``bo_ready``, 71 wires that carry at most one word a cycle and are busy on 16% of the cycles at
full load. Each data bit may be written into any of the FIFO's eight words, so it has eight
loads. The read side goes to the framer, which takes two words a cycle, with the block's
sequence number and carrier, from one branch at a time. That is 140 bits, moving on three cycles
of four at full load, and each bit leaves the FIFO from one multiplexer.

The FIFO is therefore placed at its write side. The ``bo_*`` pins lie 53 to 63 um from the
partition's west edge, over its output queue, so the FIFO of branch b stands at x = 61.0 + 82.08 b
um and its write wires rise only about 10 um into the strip. Placed near the framer instead, each
of the 64 data bits would carry its eight loads along the strip. Release 1.0 left the choice to
placement, which interleaved all eight FIFOs between x = 126 and 530 um, so
``u_branch7/bo_data[0]`` reached loads from 216 to 620 um.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Object
     - Place in the north strip
   * - staging FIFO of branch b, with its sequence table and clock gate
     - a fence 40 um wide centred at x = 61.0 + 82.08 b um, the strip's full height (the fence of branch 7 ends at the core edge)
   * - framer, arbiter and stream register slice
     - the gap between the fences of branches 3 and 4 (x = 327 to 369 um), under the stream pins (266 to 391 um)
   * - OR gates of the read buses
     - free, in the gaps between the fences
   * - top ring node
     - west end

Read buses
~~~~~~~~~~

With the FIFOs over their partitions, eight read buses that meet at the framer would put
4 x 140 = 560 wires along the strip beside it, and 1,312 um of wire behind every bus bit (184 mm
in all). Instead each half of the row has one bus that passes its four FIFOs in turn. It starts
at the FIFO at the end of the row, and each FIFO on the way ORs in its head words, which it
drives only while the framer selects it. Only 140 wires then run along any part of the strip,
and the two buses take 574 um a bit (80 mm). The framer ORs the two halves. Because one FIFO is
selected at a time, the buses give exactly the words that the eight-way OR gave before, so the
beats, their order and their latency at the ports are unchanged. Global routing of the top then
leaves 1 edge over its adjusted capacity, against 1,038 in release 1.0.

The buses are active low, which is the polarity that the multiplexers give from the kit's
flip-flops, whose only output is inverted. A bus of true polarity costs two inverters a bit at
each FIFO, about 2,000 cells. Synthesis would merge the four ORs of a half into one wide OR beside the framer and
so give the eight buses back, so the bus wires between the FIFOs are kept nets in the RTL.

Timing
~~~~~~

The longest path that the read buses add runs from the select register of the FIFO at an end of
the row, through its multiplexer and the ORs of the three FIFOs after it at 82 um spacing, to the
framer's OR of the halves, its beat select and the slice's input register, about 290 um in all.
The spans in the section on long wires give about 86 um for 100 ps of slew on the placement
estimate, so each 82 um hop needs one gate or buffer about as strong as a BUFx4. For the FIFO of
branch 7 the placed layout gives these figures (SS, ideal clocks, estimated wires, run record
"Staging FIFOs over their partitions").

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - Part of the path
     - ps
   * - clock to output of the select register and the select's fan-out to 64 multiplexer inputs
     - 304
   * - multiplexer, 8 to 1
     - 119
   * - three hops of 82 um, each with its OR gate and a buffer
     - 510
   * - last hop to the framer, OR of the halves and beat select
     - 100
   * - setup of the slice's input register
     - 30
   * - total, against 1,215 ps of period less uncertainty
     - 1,063

That leaves about 150 ps, so the cycle needs no pipeline stage. A register on each half bus would
cost 280 flip-flops with their clock, and it would put one more cycle between a pop and the
slice, which the slice's ready count would have to cover with a third skid entry of 128 bits.
The control wires (``issue``, ``pop_two``, ``load_current``, ``next_select``, ``claim`` and
``block_ready``) start at registers and cross half the row once, about 300 um, with most of the
cycle to spare.

Placement
~~~~~~~~~

The fences hold only during global placement. Synthesis keeps the names of registers alone, so
the flow gives each fence the FIFO's registers and clock gate by name, and the logic that only
they and the partition's ``bo_*`` pins feed, found through its input cone. The framer's
registers count for no FIFO, and logic that merges two FIFOs, such as the bus ORs, stays free.
A FIFO with its own logic takes about 450 um2, 41% of a fence (45% in the fence of branch 7,
which the core edge cuts to 37.5 um), within the placement density of 45%. The fences are removed before repair, because repair and clock buffers join no group and
legalization would push them out of a fence. Cells then move only by legalization, so the FIFOs
stay where the fences put them.

Long wires
----------

A few groups of the top's nets run far along the north strip or across the die. The scan inputs
``scan_in[0]`` to ``scan_in[8]`` enter at the east edge and feed ``u_branch0`` 695 um away, and
``ring_out_*`` leaves ``u_branch7`` for the west edge. The resets reach all eight partitions, and
the two staging read buses each run about 290 um from an end of the row to the framer.

A repeater with transition slope k (ps/fF, 2.2 times its drive resistance), input capacitance
C_in and unloaded slew s0 that drives a span L of wire with r and c per um gives at the far end a
slew of about::

    s = s0 + k (c L + C_in) + 2.2 r L (c L / 2 + C_in)

We aim at 100 ps at SS. The specification's limits set no slew bar of their own, so the kit's
320 ps applies, but at routing the router sharpens edges among the partitions that it finds slower
than about 113 ps. Cell values come from the kit's SS Liberty at 40 ps input slew:
BUFx4_ASAP7_75t_L 2.93 ps/fF and 0.53 fF, BUFx6f_ASAP7_75t_L 1.97 ps/fF and 1.16 fF,
BUFx12f_ASAP7_75t_L 1.07 ps/fF and 2.26 fF. The RVT cells are about 20% weaker. Wire values are
the top's fitted table where it has the layer, else the platform's.

.. list-table:: Longest span for 100 ps at SS (um)
   :header-rows: 1

   * - layer
     - r (ohm/um)
     - c (fF/um)
     - BUFx4 (LVT)
     - BUFx6f (LVT)
     - BUFx12f (LVT)
   * - M2, fitted
     - 30.5
     - 0.180
     - 83
     - 92
     - 97
   * - M4, fitted
     - 18.0
     - 0.179
     - 99
     - 113
     - 125
   * - M6, fitted
     - 10.4
     - 0.179
     - 115
     - 138
     - 160
   * - M7, platform
     - 12.5
     - 0.147
     - 126
     - 147
     - 164
   * - placement estimate, fitted
     - 23.2
     - 0.196
     - 86
     - 97
     - 106

On M4 to M7 the span of least delay per micron is 146 to 193 um for BUFx6f and BUFx12f, longer than
these, so slew sets the spacing, and the delay stays within 4% of the least. BUFx6f every 138 um on
M6 costs 45 ps per 100 um, and BUFx12f every 160 um 37 ps. The long runs are horizontal, so the plan
would put them on M6 with BUFx6f every 138 um, and the short drops into the strip on M7. A 695 um
crossing would then take about six repeaters, one of them beside the weak port buffer, against 12 to
17 repair cells in series today.

The flow does not do this for most long wires, which are left to the stock repair. OpenROAD's
commands give no layer range for a single net, and the global router put 72% of the long nets'
length on M2 to M4, where the spacing falls to about the estimate's row. A trial with BUFx6f every
110 um saved under 1% of the top's repair cells, because the router's edge cures at routing still
hit the planned nets (see the run record "Long wires at the top"). Those cures are off at the top
since release 1.1 (run record "Edge cures at routing, with the new clock aim"), and release 1.2
plans the ring's return (section Top output drive).

Scan chains
~~~~~~~~~~~

Most of the top's hold cells sat on its own scan chains, at links between flops of two different
gated clock trees. Each staging FIFO has 689 flops behind its own gate, and while placement
interleaved the eight FIFOs along the north strip, a chain ordered by location alone stepped from
one tree to another at most links. Such a link carries the skew between the two trees (28 ps at FF at the median
of the padded links) against about 38 ps from clock to output, and hold repair padded it. For
example ``u_stream_slice.st_tdata[113]`` launches 40 ps before ``u_stream_slice.st_tdata[46]``
captures, 0.9 um away, and the link got three hold cells.

The top's chains are therefore stitched by clock net (``layout(scan_order)`` set to
``clock_net``). The flops of one net follow each other in bands through the net's own area, and
the nets follow each other by their mean x. Only 56 of the 6,264 links now join two nets, and 30
hold cells remain on the chains instead of 4,749. The top's repair cells fall from 15,098 to 9,118
(run record "Long wires at the top").

The partition's registers sit behind about 320 small clock gates of some 16 flops each, which hang
from 62 leaf buffers, so ordering by clock net alone does not help there. Its chains are stitched
twice. Placement stitches them by location, because there is no tree yet, and the clock tree stage
stitches them again along the tree once it stands (``layout(scan_order_tree)``).

What matters is which part of the tree two linked flops share. A hold check takes the launching
clock early and the capturing clock late, and gives back only the part of the two clock paths
that they have in common. Two flops of one leaf buffer share nearly all of it, so their link keeps
the whole 25 to 30 ps from clock to QN. Two flops of different leaf buffers share only the top of
the tree, and at FF the capture then comes 22 to 30 ps after the launch. For example
``u_back.u_quantizer.u_rail_q.held_error[1]`` launches at 113.2 ps and ``stored_last[2][3]`` of the
same rail captures at 137.1 ps. Only 10.4 ps of common path are given back, so the 25.7 ps from
clock to QN fell 15.4 ps short of hold time, uncertainty and the stage's margin, and an
``HB1xp67_ASAP7_75t_R`` went into the link.

The second stitch walks the tree from the first scan input and takes all the flops of one leaf
buffer before it moves on. At each net it goes to the nearest item, a flop or the box of the flops
behind a clock cell. Below a leaf buffer the flops follow by location across the clock gates,
because a link between two gates of one leaf buffer needed a hold cell only one time in thirty.
The walk is cut into chains of equal length, so the chains start and end inside the partition
and the scan ports reach them over up to 160 um of wire, well within the shift mode's 4 ns port
budgets. The table counts the links of release 1.1's final layouts. With both stitches the final
partition of release 1.5 holds 319 hold cells in all and the grade's 328, against 946 and 802 in
release 1.4, whose clock tree stage did not stitch again (run record "Release 1.5").

.. list-table:: Links of the partition's chains and the hold cells on them
   :header-rows: 1

   * - the two flops hang from
     - by location: links
     - hold cells
     - along the tree: links
     - hold cells
   * - one clock gate
     - 2,423
     - 6
     - 5,167
     - 7
   * - two gates of one leaf buffer
     - 3,399
     - 112
     - 1,393
     - 36
   * - two leaf buffers
     - 752
     - 485
     - 14
     - 4
   * - a scan input port
     - 9
     - 12
     - 9
     - 10

Top output drive
----------------

Every output port of the top is driven by a buffer that stands two rows inside the core at its pin
and that repair leaves as it is (``layout(output_buffers)`` in the top's settings). The timed
placement would otherwise size a port buffer with a light load and wide setup slack down to
``HB1xp67_ASAP7_75t_R``, as release 1.1 showed on the 33 ``ring_out_*`` ports and 10 of the
``scan_out`` ports. The ECO stage fails if any output ends up driven by a hold cell or by a cell
weaker than its planned buffer.

The buffer's own wire is the short run to its pin. What it drives beyond that is the chip's wire,
which the constraints stand in for with a load of 10 fF on the stream and 4 fF on the ring and
scan outputs. We size the buffer for 100 ps of slew at SS into that load. The table gives the slew
from the kit's SS Liberty at 40 ps input slew.

.. list-table:: Output slew at SS (ps)
   :header-rows: 1

   * - cell
     - 4 fF
     - 10 fF
     - 21 fF
   * - ``HB1xp67_ASAP7_75t_R``
     - 91
     - 217
     - 449
   * - ``BUFx2_ASAP7_75t_R``
     - 35
     - 76
     - 154
   * - ``BUFx3_ASAP7_75t_R``
     - 26
     - 53
     - 105
   * - ``BUFx4_ASAP7_75t_R``
     - 25
     - 45
     - 84

Every output therefore gets ``BUFx2_ASAP7_75t_R``, 76 ps at the stream's 10 fF and 35 ps at the
ring's and scan's 4 fF. A larger buffer on the stream costs power, because its 146 outputs switch
on most cycles at full load. A first layout with ``BUFx4_ASAP7_75t_R`` there, sized for twice the
load, drew about 0.08 uW more per output at a quarter of the cycles by the TT Liberty, and its top
missed the power of release 1.1 (run record "Release 1.2"). A chip whose wire from the stream pins
is longer than the constraints assume should buffer it next to the pins.

Ring return
~~~~~~~~~~~

``ring_out_*`` comes from the output register of ``u_branch7`` at the east end of the north strip
and leaves at the west edge, about 660 um of wire for each of its 33 bits. The flow plans its
repeaters. Each bit runs west along the lowest rows of the north strip and then down the west
side strip to its pin, and ``BUFx6f_ASAP7_75t_L`` repeaters split the run into equal spans of at
most 90 um, just inside the 97 um that the placement estimate allows for 100 ps (table above).
That is seven repeaters a bit, 231 in all, named ``long_wire_ring_out_*``. Repair leaves the
repeaters and their nets alone, and the port buffer at the west edge drives the pin. The ring
runs at 100 MHz, so the delay of the run, about 0.5 ns at SS, matters only against the 4 ns port
budget.

Spare cells
-----------

The top carries spare cells for functional changes in metal only, on the base layers that this
release lays down. They are grouped in eight clusters along the middle of the north strip, each
with eight flip-flops and sixty gates. One cluster stands beside the top ring node at the west
end, one in the framer's gap between the fences of branches 3 and 4, and one in each other gap
between two staging FIFO fences (``layout(spare_clusters)``). In the gaps they push no FIFO
register aside. A first layout with the clusters over the FIFOs had 5% more clock wire capacitance
in the FIFOs' gated trees than release 1.1, and its top drew 18 uW more (run record "Release
1.2").

.. list-table:: Contents of one cluster
   :header-rows: 1

   * - kind
     - cell
     - count
   * - flop
     - ``SDFHx2_ASAP7_75t_R``
     - 8
   * - inv
     - ``INVx2_ASAP7_75t_R``
     - 8
   * - buf
     - ``BUFx2_ASAP7_75t_R``
     - 6
   * - nand2
     - ``NAND2x2_ASAP7_75t_R``
     - 8
   * - nor2
     - ``NOR2x2_ASAP7_75t_R``
     - 8
   * - and2, or2
     - ``AND2x2_ASAP7_75t_R``, ``OR2x2_ASAP7_75t_R``
     - 6 each
   * - ao22, oa22
     - ``AO22x2_ASAP7_75t_R``, ``OA22x2_ASAP7_75t_R``
     - 4 each
   * - ao21, oa21
     - ``AO21x2_ASAP7_75t_R``, ``OA21x2_ASAP7_75t_R``
     - 2 each
   * - xor2, xnor2
     - ``XOR2x2_ASAP7_75t_R``, ``XNOR2x2_ASAP7_75t_R``
     - 4 and 2

The flip-flop is the design's own scan flop in its x2 size, so a change can clock it from either
``core_clk`` or ``ring_clk`` and give it a hold or select input through an AO22 pair. The gates
cover the logic that such a change needs: inversion, the two-input functions, AND-OR and OR-AND
selects and parity. Every spare is RVT and of the x2 drive class, about 7.1 ps/fF at SS.

Distance
~~~~~~~~

A spare serves a unit only if the wire to it costs little of the cycle. A metal-only change may
use every metal layer that the top routes signals on (M1 to M7). A spare of 7.1 ps/fF that drives
L um of wire adds about::

    7.1 c L + 0.5 r c L^2

which is 127 ps for 80 um on the fitted placement estimate (23.2 ohm/um, 0.196 fF/um), about a
tenth of the 1,250 ps period, and less on the fitted M2 (121 ps) or M6 (109 ps). A change of up
to 8 flops and 60 gates in any unit of the top's own logic (framer, arbiter, stream slice, top ring
node, each sequence table and each staging FIFO's control) therefore finds a whole cluster within
80 um of the unit's nearest register (``layout(spare_distance)``). A longer connection takes a
spare buffer as a repeater.

The clusters stand at most 82 um apart along the strip, and the last one 59 um from the strip's
east end, so with the strip's 28 um height and a cluster's own size of about 12 by 5 um, every
register of the top's own logic lies within about 75 um of a cluster's centre. The 544 spares are
about 1.9% of the top's own standard cells, more than the 1% that the plan requires, and take about
70 um2.

State of each spare
~~~~~~~~~~~~~~~~~~~

Every input of a spare is tied low by a ``TIELOx1_ASAP7_75t_R`` of its cluster, sixteen inputs to
a tie cell at most, and every output is left open, so a change cuts a tie wire and connects the
pin. The flip-flops' clock, data, scan input and scan enable are tied low as well, so they sit on
no clock tree. On the tree they would cost, by the kit's TT Liberty, about 1.1 uW each at
800 MHz, or about 0.07 mW for the 64 flops, 2% of the top's idle power of 3.1 mW in release 1.1,
and they would add 64 sinks to the leaves near them. Tied off they cost only their leakage, and
leave the tree's skew and insertion delay as they are. A change that uses a spare flop connects its
clock pin to the nearest leaf net of the clock that it needs, and that leaf's delay grows by the
pin and wire, a few picoseconds, which the change's own timing run must check.

Spares go in after the placement stage's repair, are kept from every later repair and resizing,
and are fixed where the first legalization puts them, so no stage moves them and fill goes around
them. The scan chains are stitched before they exist, so no chain reaches them. They are named
``spare_<cluster>_<kind>_<number>`` and their tie cells ``spare_<cluster>_tie_<number>``, so a later
sign-off of a metal-only change can list them all as ``spare_*`` among the cells that may change.
``scripts/spare_cells.tcl`` (``make CHECK_STAGE=final check-spares-iqc_top``) reports the spares of
a layout by kind and cluster and checks the plan above.

Change in metal only: RU_ID (release 1.3)
-----------------------------------------

Release 1.3 adds the register ``RU_ID`` to the top node and puts its value in the high byte of
PC_ID (*Kushiro-IQC interface*, Top node registers). It is made on release 1.2's final top with
spare cells only, so the base layers, the placement and every cell stay as released. The stage
``flow/ru_id_eco.tcl`` starts from release 1.2's final database, which ``make`` rebuilds from the
unchanged scripts, and writes its result under ``build/iqc_top_ru_id/``.

The patched RTL (``eco/ru_id/``) is synthesized first, and the stage then draws the same logic from
the spare clusters by hand, as a table of spares with the nets on their pins. Equivalence holds the
result to that synthesis, register by register. The ring side takes the cluster beside the top
node: five flops hold ``RU_ID``, and NAND2 and NOR2 trees decode register 0x001 from the flit.
Three terms of the node's own decode are reused (``~done`` with the low hop bits, the OR of
register bits 7 to 4, and the read access), which saves about eight gates. The write loads the
flops through AO22 selects, the ring reset clears them, and an AO21 or AND-OR pair adds ``RU_ID``
to each of the node's output data bits 4 to 0 on a read.

The five bits then run about 324 um east along the north strip to the framer's cluster, through one
spare buffer in each of the clusters ``b0b1``, ``b1b2`` and ``b2b3``, so no span exceeds 82 um. In
the framer's cluster, five flops hold the copy on ``core_clk``. OA22 and AO22 selects load it while
the synchronized core reset is asserted and hold it otherwise, and AO21 and AO22 gates OR the copy,
qualified by the first beat, into the D inputs of the stream slice's registers for bits 39 to 35 of
the beat. With an ID of 0 the added terms are 0, and every message is that of release 1.2.

Each new flop's clock pin joins the nearest leaf net of the free-running tree of its clock that
clocks registers alone, with at most two new flops to a leaf while another leaf qualifies. The ring
register takes ``clknet_leaf_6_ring_clk``, which also clocks the ring reset synchronizer, and
``clknet_leaf_5_ring_clk``, and the copy takes three ``core_clk`` leaves beside the framer. A leaf
that feeds clock gates or buffers lies a level or more above the registers. On such a leaf, the
first layout's copy was clocked about 60 ps at FF before the other registers of the top, and its
link in the chain missed hold by 8 ps. With all five copies on the stream slice's leaf, that leaf
was 4 ps slower at FF, and the hold of ``st_tready`` into the slice fell from 8.9 to 4.7 ps at
sign-off. With two to a leaf it is 8.0 ps, and the top's worst hold at FF, 7.6 ps, is now that of
``ring_in_data[0]`` into the first ``RU_ID`` flop (run record "Release 1.3"). Each group of five
goes into one link of the nearest chain of its clock: the ring register between
``u_ring_node.scratch[4]`` and ``u_ring_node.ring_out_valid`` in the top's ring chain, and the copy
between ``u_stream_slice.skid_count[0]`` and ``skid_count[1]`` in a top core chain. The stage picks
no link into or out of a reset synchronizer, because its first stage may feed nothing but the
second. Each new flop's scan enable comes from the nearest net of the ``scan_en`` tree that still
has room under the flow's fanout limit of 24. The first layouts took the enable of the register
whose link was cut, and that net reached 25 loads. A path of the change that misses hold by the
stage's margin of 5 ps would get a spare buffer in front of its endpoint, and none does.

The change uses 78 spares: 41 of the ring cluster, 22 of the framer's and 15 buffers in the three
clusters between. The other three clusters are untouched. The table below is written by ``make
spare-table`` from the stage's record of the spares it used.

.. include:: generated/ru_id_spares.rst

Power and IR drop
-----------------

Power enters through a bump array with each rail's bumps 50 um apart. The top's IR analysis
models the bumps as feed points on the M9 straps. M9 and M8 carry the current across the die,
and M8 connects to the M7 supply pins of all partitions and to the top's own straps in the
strips.

The static drop of 2.5% per rail is shared between the levels, because a cell in a partition sees
the drop of the top's grid down to the partition's pins plus the drop of the partition's own
grid.

.. list-table::
   :header-rows: 1
   :widths: 25 20 55

   * - Level
     - Share per rail
     - Reason
   * - ``iqc_branch``
     - 0.8%
     - carries only its own current from its M7 pins, over short distances
   * - ``iqc_top``
     - 1.7%
     - carries the current of all eight partitions and its own logic from bumps 50 um apart

Each SRAM is taken as 2 mW, so the macros account for 6 mW per partition and 48 mW for the die.
That figure is an estimate, because the SRAM Liberty is typical-only, and so are the IR-drop results
that depend on it.

Speed grade 983
---------------

Grade 983 keeps the floorplan rules of the block: 53% utilization of the final layout, a die
twice as tall as wide, release 1.3's pin edges, pin order and shares of each edge, the macros on
the same edges at the same shares of the core, and one row of eight partitions with the same
channels and strips at the top. Only the outline follows the grade's own cells.

Partition outline
~~~~~~~~~~~~~~~~~

The grade was first laid out on the partition core of that time, 72.738 x 146.610 um, which would
have made it a drop-in for release 1.3's top. Its final layout reached 53.86% there, above the band
of 52.58 to 53.24%, because synthesis at 1.016 ns gives more cells (3,345 um2 against 3,261 um2 on
the same RTL, run record "Grade 983, trial netlist"). The outline is therefore derived again by the
rule of the Partition outline section, from the grade's synthesized cells and the same growth of
21.35%, which the grade's layouts confirm (21.3% from synthesis to the final cells and taps on
release 1.3's RTL).

Both partitions of release 1.5 are built on outlines derived by that rule from release 1.5's RTL
(run record "Release 1.5").

.. list-table:: Partition outlines of release 1.5
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.3
     - Grade 983
   * - Cells at the floorplan
     - 3,270.4 um2
     - 3,376.8 um2
   * - Core
     - 72.792 x 146.880 um, 10,692 um2
     - 73.602 x 148.500 um, 10,930 um2
   * - Die
     - 73.872 x 147.960 um, 10,930 um2
     - 74.682 x 149.580 um, 11,171 um2
   * - Final cells, taps and macros
     - 3,907.7 + 47 + 1,685 um2
     - 4,026.3 + 48 + 1,685 um2
   * - Growth from synthesis to final cells and taps
     - 20.9%
     - 20.7%
   * - Final utilization
     - 52.76%
     - 52.70%

The partition is routed under the kit's line-end rules (``layout(strict_line_ends)``), as the top
is, so its own wiring leaves none of the markers M4.S.3, M4.S.4 and M4.S.5 that release 1.3's
partition has.

Top outline
~~~~~~~~~~~

The top's outline follows from the partition's by the rule of the Top outline section. With the
grade's partition the pitch is 82.944 um and the channel 8.262 um, and the die is 660.474 x
182.790 um, 120,728 um2 in release 1.5 (run record "Release 1.5"). The staging FIFOs, their
fences, the long-wire repeaters, the port buffers, the ring return and the spare plan (544 spares
in eight clusters, same reach) are release 1.3's settings, placed by the same scripts on the wider
row.

One placement setting differs. The read buses between the FIFOs and the nets of the read selects
are held from the repair inside the timed placement, and get their buffers after placement. At
1.016 ns the read bus is the top's worst group at placement, and the timed placement put a buffer
on nearly every hop of it before the cells had settled. Held, the hops keep 24 buffers
instead of 804, and the read bus into the framer gains about 50 ps at placement (run record
"Grade 983, staging buffers").

Die area for the limits
~~~~~~~~~~~~~~~~~~~~~~~

The grade's die limits were set at its RTL freeze from the dies it had then, 11,135 um2 for
``iqc_branch_983`` and 120,530 um2 for ``iqc_top_983``, with the same room for rounding that
release 1.3's limits left over its dies of 10,902 and 118,229 um2 at the time (0.44% and 0.48%).
That gives 11,185 um2 and 121,110 um2. The limits are locked, and release 1.5's outlines, derived
again from the RTL with the history control's restore, stand against them as follows (run record
"Release 1.5").

.. list-table:: Die area against the limits in release 1.5
   :header-rows: 1

   * - level
     - die (um2)
     - limit (um2)
     - room
   * - ``iqc_branch``
     - 10,930
     - 10,950
     - 20 um2, 0.18%
   * - ``iqc_top``, ``iqc_top_ru_id``
     - 118,416
     - 118,800
     - 384 um2, 0.32%
   * - ``iqc_branch_983``
     - 11,171
     - 11,185
     - 14 um2, 0.13%
   * - ``iqc_top_983``
     - 120,728
     - 121,110
     - 382 um2, 0.32%

Note that the partitions have less room than one row. One more row adds 19.9 um2 to the die of
``iqc_branch`` and 20.2 um2 to that of ``iqc_branch_983``, and a column of sites adds about 8 um2.
By the rule of the Partition outline section, the die of ``iqc_branch`` stays within its limit
until synthesis gives about 17 um2 more cells than release 1.5 (0.5%), and that of
``iqc_branch_983`` until about 8 um2 more (0.24%). Any partition outline within its limit gives a
top within the top's limit, so the partitions' limits are reached first.
