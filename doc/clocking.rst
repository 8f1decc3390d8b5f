Kushiro-IQC clocking
====================

The block has two clocks. ``core_clk`` runs the data path at 800 MHz, and ``ring_clk`` runs the
register ring at 100 MHz. They are asynchronous, and the only signals that cross between them are
the configuration and status handshakes of each ring node. Both clocks enter the top once and
reach each partition at one pin, so the eight partitions see the same clock structure.

.. list-table::
   :header-rows: 1
   :widths: 15 15 15 15 40

   * - Clock
     - ``func``
     - ``shift``
     - Top pin
     - Registers
   * - ``core_clk``
     - 1.25 ns
     - 10 ns
     - north, centre
     - every core register of the partitions and the top, and the SRAM clock pins
   * - ``ring_clk``
     - 10 ns
     - 10 ns
     - west
     - the ring nodes, the ring ends of the crossings and the ring reset synchronizers

The uncertainty is 35 ps for setup and 8 ps for hold in both modes. No clock is divided or
generated inside the block.

Core clock tree
---------------

The core clock enters at the centre of the top's north edge, and a trunk along the north strip
drops into the ``core_clk`` pin at the middle of each partition's north edge. Right behind that
pin sits the branch clock gate, an integrated clock gate cell of the kit behind the
``iqc_clock_gate`` wrapper. The gated clock feeds all registers of the partition except a few
that stay on the free-running branch:

* the pin registers, burst framing and offer registers of the input stage,
* the gate controller,
* the core reset synchronizer,
* the core end of the configuration crossing, which holds the enable table and the profiles,
* the core end of the status crossing with the status counters.

These stay free-running so that a setting written while the branch is idle is in force for the
first burst that wakes it, and so that the first samples of a burst are caught while the gate
opens. The SRAM clock pins and the output register of ``bo_*`` are on the gated clock.

Each SRAM has a clock buffer of its own (``BUFx12f_ASAP7_75t_L``) beside its clock pins. It is fed
from the net that feeds the leaf buffer nearest to the pins, so the SRAM is clocked at the depth
of its neighbours. An SRAM clock pin loads a leaf about as much as fifty flops, and the output
queue's two pins on a leaf of 37 flops took its clock slew to 76 ps at TT, against 60 ps.

A sample at the pins is taken by the pin register at edge n. The gate controller sees it and
raises its enable at edge n+1, when the offer register also takes the sample, and the gate passes
edge n+2, at which the burst FIFO writes it. This is why the input stage is two registers deep.
The gate closes 8 cycles after the whole branch has gone quiet, and a core reset forces it open.

Synthesis adds clock gates on enabled register banks of 16 bits or more, below the branch gate
and at the top. At the top this stops the staging entries and the stream registers, which load
only when a word or beat moves.

When all branches are idle, the branch gates are closed and only the free-running registers listed
above, the top's control registers and the trunk keep toggling on ``core_clk``. This is our plan
for the idle limit of the specification, since the kit has no power switch.

Insertion delay and skew
------------------------

The limits are 595 ps of insertion delay from the top clock pin and 100 ps of skew over every
core register of the block, top and partitions together. The budget is split as follows, at the
slow corner.

.. list-table::
   :header-rows: 1
   :widths: 45 20 35

   * - Segment
     - Latency
     - Spread
   * - top pin to the partition clock pins (trunk)
     - 180 to 200 ps
     - 20 ps between partitions
   * - partition clock pin to its registers, gate included
     - 270 to 330 ps
     - 60 ps inside a partition
   * - top pin to partition registers
     - 450 to 530 ps
     - 80 ps
   * - top pin to the top's own registers
     - 470 to 530 ps
     - 60 ps
   * - every core register
     - 450 to 530 ps
     - 80 ps, against 100 ps

This leaves 65 ps of insertion delay and 20 ps of skew. The top's own registers (about 5,500
flip-flops in staging, framer and stream port) would sit at 200 to 250 ps if they hung straight
on the trunk, 220 to 330 ps ahead of the partition registers that launch into them. Their leaves
are therefore delayed to the partitions' mean register latency, about 500 +/- 30 ps. The figures
are estimates until the first clock tree, and the SRAM clock pins count as leaves like any
register.

The top's tree is aimed once the trunk stands. The target is the mean estimated arrival at the
eight partition pins plus the partition's mean register latency, which the partition's slow view
writes from the extraction of its final layout (192.0 ps in release 1.0). That latency holds
behind an ideal edge at the pin. The trunk's edge arrives there at about 56 ps, and the partition's
first buffer sits behind 1.5 kOhm of its own wire, so the real edge costs the partition about
13 ps more at SS and 6 ps more at FF. The partition's timing model carries the same slope in its
clock-to-output arcs, and the aim adds the difference between such an arc at the trunk's slew and
at an ideal edge. Delay buffers (``BUFx4_ASAP7_75t_L``, about 26 ps each at SS) then go in ahead of
the top's own tree until its mean arrival is within half a step of the target.

On the routed hierarchy with sign-off's extraction, the top's registers of release 1.1 sit within
3 ps of the partitions' mean at SS and 15 to 18 ps before it at FF. The gap at FF comes from the
trunk, where about 57 ps of its 180 ps at SS is wire delay. Wire delay is the same at FF, while the
chain and the top's tree are cells that speed up by about 40%. The top's flow therefore still
repairs hold at the stream outputs beyond their budget, by 60 ps in release 1.3 and by a smaller
margin in the grade (section Speed grade 983).

Each level's own sign-off counts only the registers of that level. The partition is built to
330 ps and 60 ps from its own pin, and the top's tree to place its own registers at 470 to 530 ps.
Skew and insertion delay over every core register of the routed hierarchy are measured by a flat
clock-arrival script, and timing across the boundaries by flat timing at the slow and fast
corners.

Ring clock tree
---------------

The ring clock enters on the west edge and runs along the north strip to the ``ring_clk`` pin of
each partition, near the west end of its north edge. Each partition has a small tree of its own
for the ring node, about 380 flip-flops in the RTL, and the top node has about 50 more. The same
insertion and skew limits apply. At 10 ns setup is easy, and the concern is hold between
neighbouring nodes, since each hop is a register-to-register path from one partition to the next.
The ring trunk is balanced so that the eight ring pins see the same latency, and hold across the
hops is judged on flat timing.

Port budgets
------------

At the top the budgets of the specification apply at the pins, in ``func``.

.. list-table::
   :header-rows: 1
   :widths: 35 20 20 25

   * - Ports
     - Input delay
     - Output delay
     - Neighbour
   * - ``bi*``
     - 500 ps
     -
     - front end, abutting the block
   * - ``st_*``
     - 625 ps
     - 625 ps
     - transport block, across the die
   * - ``ring_in_*``, ``ring_out_*``
     - 4 ns
     - 4 ns
     - ring master

In ``shift`` each port has 4 ns of the 10 ns period.

The partition's budgets are derived from the top's. Because the top's registers are balanced to
the partitions' registers, both levels count port budgets from the same mean clock arrival, so a
budget at a top pin reaches the partition with only the top's own buffer and wire added. The
input stage registers ``bi_*`` right at the partition pins, and ``bo_*`` is registered at both
ends, in the partition's output register and in the staging FIFO directly above it. The top's
side of ``bo_*`` is short, so the partition gets most of the cycle for its late ``bo_ready``
logic and its output paths.

.. list-table::
   :header-rows: 1
   :widths: 30 15 55

   * - Partition ports
     - Budget
     - Derivation
   * - ``bi_*`` (input)
     - 540 ps
     - the top's 500 ps, 30 ps for the top's port buffer and 10 ps for the wire across the south strip
   * - ``bo_valid``, ``bo_last``, ``bo_carrier``, ``bo_data`` (output)
     - 150 ps
     - 60 ps of wire and repeater over the north strip, a 30 ps write select and 30 ps of setup in the staging FIFO
   * - ``bo_ready`` (input)
     - 150 ps
     - 70 ps from clock to output of the staging FIFO's ready register and 80 ps of gate and wire
   * - ``ring_in_*`` (input), ``ring_out_*`` (output)
     - 4 ns
     - as at the top, since the neighbours are ring registers one partition away
   * - all ports in ``shift``
     - 4 ns
     - as at the top

The minimum delays are zero at both levels. Hold on ``bi_*`` and ``bo_*`` is judged on flat timing
of the whole hierarchy, because the real hold paths depend on both sides of the boundary. The
top-side figures above are estimates from the floorplan, and flat timing checks the real paths.

Timing uses 5% OCV derates, and twice that on the SRAM macros, whose Liberty is typical-only. In
``func`` the scan ports are not timed, because the chains carry nothing while ``scan_en`` is low,
and ``shift`` times them.

Clock-domain crossings
----------------------

Each crossing is a level through a two-stage synchronizer (``iqc_sync``) or a bus that is held
stable while its request is up.

.. list-table::
   :header-rows: 1
   :widths: 15 35 50

   * - Direction
     - Signals
     - How it crosses
   * - ring to core
     - ``cfg_request``
     - synchronizer in the configuration receiver, not reset by the core reset
   * - ring to core
     - ``cfg_enable_shadow``, ``cfg_profile_shadow`` (144 bits)
     - held from the request until the acknowledge falls, and taken at least two core cycles after the request
   * - core to ring
     - ``cfg_acknowledge``, ``cfg_loaded``, the core reset
     - synchronizers in the ring node, not reset by the ring reset
   * - core to ring
     - ``status_request``
     - synchronizer in the ring node
   * - core to ring
     - ``status_malformed_shadow``, ``status_dropped_shadow`` (32 bits)
     - held from the request until the acknowledge falls
   * - ring to core
     - ``status_acknowledge``
     - synchronizer in the status sender, not reset by the core reset
   * - pin to either
     - ``core_rst_n``, ``ring_rst_n``
     - reset synchronizer of two flip-flops in each partition and in the top

All paths between the two clocks and from a reset pin to its synchronizer are held to a maximum
delay of 1.25 ns, one core cycle, instead of being cut. A held bus is loaded at the same edge that
raises its request, and the far end takes it at least two of its own cycles later, so a bound of
one core cycle keeps the bus settled before it is used. The same bound keeps a synchronizer's
first stage from seeing a long wire.

Scan shift
----------

In ``shift`` both clocks run at 100 MHz on their own ports and ``scan_en`` is high. The clock
gates take ``scan_en`` on their test enable, so the gated trees run during shift. The chains
stay within one clock domain, so the two clocks need no relation in shift either. ``scan_en``
gets a buffer tree of its own, because it reaches all scan flip-flops of the block.

Speed grade 983
---------------

Grade 983 clocks the core at 983.04 MHz and constrains it at 1.016 ns, with the same corners,
derates and uncertainty. The ring clock and scan shift stay at 100 MHz. Its constraints are
release 1.3's with the period and every one-cycle bound at 1016 ps.

The port budgets do not scale with the period. The front end still abuts the block and the
transport block's wire across the die is as long as before, so the top keeps 500 ps on ``bi*``,
625 ps each way on ``st_*`` and 4 ns on the ring ports and in shift. The partition's budgets are
derived again in the same way, and since each term is a wire, a buffer or a register's
clock-to-output, they come out as before: 540 ps on ``bi_*``, 150 ps on ``bo_*`` both ways and
4 ns on the ring ports. What the shorter cycle takes is the logic's share.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Path
     - Budget outside
     - Left inside at 1.25 ns
     - Left inside at 1.016 ns
   * - ``st_tready`` into the stream slice
     - 625 ps
     - 590 ps
     - 356 ps
   * - stream slice to ``st_*``
     - 625 ps
     - 590 ps
     - 356 ps
   * - ``bi_*`` into the partition's input stage
     - 540 ps
     - 675 ps
     - 441 ps
   * - partition to ``bo_*``, and ``bo_ready`` in
     - 150 ps
     - 1,065 ps
     - 831 ps

The inside figures take the 35 ps of setup uncertainty off the period.

The stream's 356 ps is the tightest budget of the grade. Release 1.3's top needed 371 ps from
``st_tready`` through the slice's load enables, so the grade's slice forms each next value from
registers and lets ``st_tready`` select between them at the end, over nine lane enables of its
own (*Kushiro-IQC specification*, Speed grade 983).

Every path between the two clocks, and from a reset pin to its synchronizer, is held to
1.016 ns. So is the grade's ``RU_ID`` crossing, from ``u_ring_node.ru_id`` on ``ring_clk`` to the
framer's copy ``u_framer.unit_id`` on ``core_clk``. The copy loads only while the synchronized
core reset is asserted, and software writes ``RU_ID`` only while it holds the core in reset, so
the five bits are static whenever the copy samples them. One core cycle bounds their skew, and
the crossing has no hold check.

The grade's top keeps its registers at the partitions' mean register arrival at both corners. With
the delay chain alone they came out 16 ps early at SS and 25 ps early at FF on the routed
hierarchy, because the chain's cells speed up at FF and the trunk's wire does not. Part of the
top's delay is therefore a wire of about 100 um out along the north edge and back, between two
``BUFx24_ASAP7_75t_L`` buffers, which the router lays on M6 like the trunk. The chain of
``BUFx4_ASAP7_75t_L`` cells goes in as before, and the far buffer's distance then trims the aim,
which is raised by 24 ps for the placement estimate's error on the top's tree. On release 1.5's
layout the grade's top has two delay cells and 2 x 113 um of wire (run record "Release 1.5"). On
the layout of the clock change alone its registers sat 1.6 ps after the partitions' at SS and
2.1 ps before them at FF (run record "Grade 983, the top's clock"), and on the final layout, with the staging FIFOs' held nets, 7.8 ps after them at SS
and 1.1 ps after them at FF (run record "Grade 983, closure").

The flow repairs hold at the grade's stream outputs 25 ps beyond their budget, where release 1.3
uses 60 ps. The budget counts from a reference register, and the flow takes reconvergence credit
for the part of the tree that this register shares with the slice, while flat timing, whose
reference sits in a partition, takes none. On the grade's layout the reference is
``u_stage0.u_seq_table.read_step[0]``, which shares the tree down to its root buffer, for 18 ps of
credit at FF. Without extra hold, flat timing read the worst stream output at -9.3 ps at FF in
shift, where the stream ports carry 4 fF in place of the functional 10 fF and their buffers are
faster, and the hold cells move flat hold by about 0.7 ps for each picosecond of margin. With
25 ps it reads +11.1 ps, and flat setup at SS +20.7 ps (run record "Grade 983, closure").

A reference register in the slice's own subtree would get about 15 ps more credit, so the margin
holds only for the register that it was derived with. The grade's settings therefore name that
register (``flow_output_hold_reference``) for the stages after the clock tree, and release 1.3
keeps the one that ``at_mean_arrival`` picks near the mean arrival. Our flat timing check
(``make grade-check-flat-timing``) still guards the stream outputs' hold.

Flat timing counts every port budget of the top from the mean over all registers of the
hierarchy, which the partitions' registers set; the top's own timing counts it from the mean of
the top's registers. The finish and ECO stages of both tops therefore take as reference the top
register nearest, at SS and at FF, to the hierarchy's mean, which they compute on the flow's
extraction from the top's registers, the arrival at each partition's clock pin and the register
latency that the partition's final views write for each corner (``flow/corners.tcl``). The clock
tree and routing stages keep ``at_mean_arrival``'s pick, because placement's estimates read the
top's tree and the trunk about 24 ps apart from the extracted hierarchy at SS. The flow's
extraction also reads the top's tree faster than sign-off's, by 12 ps at the stream slice's
registers at FF on the grade's layout of ``cd0fd73``, so the grade's flow repairs hold at
``st_tready`` 10 ps beyond its budget (``flow_input_hold``). Sign-off keeps every budget as
specified (run record "Grade 983, flat hold at FF").
