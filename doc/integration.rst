Kushiro-IQC integration notes
=============================

Kushiro-IQC is delivered as one hard block, ``iqc_top``, which holds eight placed copies of the
hardened branch partition ``iqc_branch``. Chip integration places ``iqc_top`` as a macro,
connects its pins to the front end, the transport block and the ring master, feeds its power from
the bump array, and programs it through the register ring. Every figure below comes from the
build of release 1.5 (run record "Release 1.5") unless it names another run. That build lays out
all five sign-off levels from one commit: the partition ``iqc_branch``, the top ``iqc_top``, the
``RU_ID`` change in metal only on that top (``iqc_top_ru_id``, section Release 1.3), and both
levels of speed grade 983 (``iqc_branch_983`` and ``iqc_top_983``, section Speed grade 983). The
``RU_ID`` change keeps the outline and pins of ``iqc_top``.

Levels and outline
------------------

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - Level
     - Contains
     - Die
   * - ``iqc_branch``
     - one antenna branch with its three SRAM macros
     - 73.872 x 147.960 um, 10,930 um2
   * - ``iqc_top``
     - eight partitions, staging FIFOs, arbiter, framer, stream port and the top ring node
     - 653.616 x 181.170 um, 118,416 um2

The top is one row of the eight partitions, ``u_branch0`` at the west, on a pitch of 82.08 um with
channels of 8.21 um between them. Its own cells sit in a 4.05 um strip along the south edge and a
28.08 um strip along the north edge, with about 2 um at each end. The core margin is 0.54 um at
both levels.

The top routes signals on M1 to M7 in its strips and puts only its power grid (M8 and M9) over
the partitions, which route on M1 to M5 and carry their own grid up to M7. Every layer from M1 to
M9 is therefore in use over the whole die, and the chip must not route across the block.

Pins
----

All 550 signal pins are on M5 along the north and south edges and on M4 along the west and east
edges. Positions are measured from the die's south-west corner. *Kushiro-IQC floorplan*, section
Top pins, gives the reasons for the order, and *Kushiro-IQC interface*, section Top ports, the
meaning of every port.

.. list-table::
   :header-rows: 1
   :widths: 30 8 10 8 44

   * - Group
     - Pins
     - Edge
     - Layer
     - Place
   * - ``bi<b>_*`` (b = 0 to 7)
     - 8 x 38
     - south
     - M5
     - under partition b, in branch order (``bi0_*`` at x = 35.1 to 43.2 um, each later group 82.08 um further east)
   * - ``st_*``
     - 147
     - north
     - M5
     - x = 320.3 to 344.9 um, over the framer
   * - ``core_clk``
     - 1
     - north
     - M5
     - x = 328.0 um, near the middle of the edge
   * - ``core_rst_n``
     - 1
     - north
     - M5
     - x = 222.2 um, west of the stream pins
   * - ``ring_in_*``, ``ring_out_*``
     - 66
     - west
     - M4
     - y = 148.3 to 157.7 um
   * - ``ring_clk``, ``ring_rst_n``
     - 2
     - west
     - M4
     - y = 166.8 and 166.9 um, above the ring data
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - 29
     - east
     - M4
     - y = 72.6 to 177.4 um

The front end abuts the south edge, so each ``bi<b>_*`` group lands straight under the
``bi_*`` pins of its partition. The stream pins face the transport block across the die.

Power
-----

The block has one supply domain, VDD and VSS, and no power switch. Idle power is saved by clock
gating alone.

The top's supply pins are its M9 straps. They are 2 um wide and run the full height of the die,
one VDD and one VSS strap every 12.5 um across its whole width. M8 straps, 2 um wide every 6 um,
carry the current down to the partitions' supply pins, which are M7 straps 0.544 um wide every
10.8 um per rail over the full height of each partition.

The top's IR analysis feeds each rail from bumps 50 um apart along rows that are 50 um apart.
VDD and VSS alternate along a row, and every second row is shifted by half the pitch, so the two
rails are fed alike at both ends of the die. Each bump feeds the M9 strap of its rail right below
it. The chip's bump array must feed the block at least this densely, or the drop along the M9
straps grows beyond the figures below. Drops in the package and the bumps are outside them.

The static drop limit of 2.5% per rail counts from the bumps to the cells. It is shared between
the levels because a cell in a partition sees the top's drop down to the partition's pins plus the
drop of the partition's own grid.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 36

   * - Level
     - Share of the limit
     - Worst drop
     - Where
   * - ``iqc_branch``
     - 0.8%
     - 0.611% (VSS), 0.531% (VDD)
     - at the output queue, fed from the partition's M7 pins
   * - ``iqc_top``
     - 1.7%
     - 0.870% (VDD), 0.815% (VSS)
     - VDD at ``u_branch0`` and VSS at the trunk buffer ``core_clk_trunk_buffer_2_0``, counted with the power of all eight partitions
   * - both levels
     - 2.5%
     - 1.480%
     - sum of the two worst figures

Each partition draws 19.18 mW at TT in its own workload run. Of that, 13.67 mW is in the three
SRAM macros, which count 2 mW each on top of what their typical-only Liberty gives. The whole
block draws 158.79 mW in the top's workload run, and 158.55 mW with the ``RU_ID`` change. The
power and IR figures of both levels are therefore estimates. The ``RU_ID`` change moves the top's
drop by less than 0.001%.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 18 22 22 38

   * - Clock
     - ``func``
     - ``shift``
     - Pin
   * - ``core_clk``
     - 800 MHz
     - 100 MHz
     - north edge, middle
   * - ``ring_clk``
     - 100 MHz, any phase against ``core_clk``
     - 100 MHz
     - west edge

Each clock reaches every register of the hierarchy through the block's own trees. The core clock
runs on a trunk of seven buffers along the north strip to the eight partition clock pins, and a
chain of six delay buffers ahead of the top's own tree brings the top's registers to the
partitions' register latency. The flat clock-arrival check measured from the top's clock pins
over every register of the hierarchy of ``iqc_top``, the SRAM clock pins included:

.. list-table::
   :header-rows: 1
   :widths: 20 16 16 16 16 16

   * - Corner
     - ``core_clk`` insertion (ps)
     - ``core_clk`` skew (ps)
     - ``ring_clk`` insertion (ps)
     - ``ring_clk`` skew (ps)
     - Registers
   * - SS
     - 461.9
     - 70.9
     - 394.2
     - 13.7
     - 55,850 and 3,123
   * - TT
     - 350.4
     - 54.2
     - 312.8
     - 13.4
     -
   * - FF
     - 288.2
     - 54.6
     - 266.2
     - 13.5
     -

The limits are 595 ps of insertion delay and 100 ps of skew at every corner. The ``RU_ID``
change adds five registers on each clock and moves no figure of the table by more than 0.5 ps.

The port budgets count from the mean clock arrival at the registers, not from the clock pin. In
the top's own sign-off and in its timing views, that mean is taken over the top's registers. In
the delivered constraints of ``iqc_top_ru_id`` its late arrival reads 419.9, 310.8 and 248.8 ps
at SS, TT and FF behind the ``core_clk`` pin. The
top's tree is aimed at the partitions' mean register latency at SS (run record "The top's clock
aim"). At FF the top's registers sit before the partitions', because the trunk's wires speed up
less than the cells of the top's tree. A neighbour whose registers sit at another latency must
take the difference out of the budget, or balance its tree to this one.

Resets
------

``core_rst_n`` and ``ring_rst_n`` are asynchronous and active low, and each may be asserted alone.
Each must be held low for at least 40 ns while both clocks run, because every flip-flop uses a
synchronous reset behind a two-stage synchronizer, and the ring node must see a core reset on its
own clock. A port accepts a transfer from the third clock edge after its reset is seen released.
The timing from each reset pin to the synchronizers is held inside the block to one core cycle, so
the reset needs no timing relation to either clock at the pins.

After a core reset the ring node sends its registers to the core again by itself, and
``CONFIG_BUSY`` reads low once the core holds them. Until then every carrier is disabled. After a
ring reset the ring registers are back at their defaults, with all carriers disabled, and software
must configure the block again. The rules are in *Kushiro-IQC specification*, section Resets.

A core reset cuts a message in progress. ``st_tvalid`` is low from the third edge after
``core_rst_n`` falls, and the next beat starts a new message, so the stream's receiver must be reset
with ``core_rst_n``.

Port budgets and loads
----------------------

The constraints of ``iqc_top`` give these budgets in ``func``. Each is an input or output delay
against the mean clock arrival above, with a minimum of zero. *Kushiro-IQC clocking*, section Port
budgets, derives how they reach the partitions.

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 14 20

   * - Ports
     - Input delay
     - Output delay
     - Load
     - Clock
   * - ``bi<b>_*``
     - 500 ps
     -
     -
     - ``core_clk``
   * - ``st_tready``
     - 625 ps
     -
     -
     - ``core_clk``
   * - ``st_tvalid``, ``st_tdata``, ``st_tkeep``, ``st_tlast``
     -
     - 625 ps
     - 10 fF
     - ``core_clk``
   * - ``ring_in_*``
     - 4 ns
     -
     -
     - ``ring_clk``
   * - ``ring_out_*``
     -
     - 4 ns
     - 4 fF
     - ``ring_clk``
   * - ``scan_in``, ``scan_out``
     - 4 ns
     - 4 ns
     - 4 fF
     - clock of the chain
   * - ``core_rst_n``, ``ring_rst_n``
     - no budget
     -
     -
     - asynchronous

Every input is driven by ``BUFx2_ASAP7_75t_R`` in the timing. In ``func`` the scan ports are
timed for hold only, because the chains capture nothing while ``scan_en`` is low. In ``shift``
every port has 4 ns of the 10 ns period and every output a load of 4 fF.

The outputs ``st_tvalid``, ``st_tdata``, ``st_tkeep`` and ``st_tlast`` come straight from
registers, and so does ``ring_out_*``. The top's layout flow repairs hold at the stream outputs
beyond their zero minimum, by 60 ps on ``iqc_top`` and by 25 ps on grade 983's top. The flow of
``iqc_top`` repairs the scan outputs by the same 60 ps, and the grade's flow also repairs hold at
``st_tready`` 10 ps beyond its budget. Flat timing counts the budgets from the mean over every
register of the hierarchy, which at FF sits after the top's own registers on ``iqc_top``, and in
the top's own timing the stream registers share the tree with the register that stands for the
mean, which gives back up to 21 ps of reconvergence pessimism (*Kushiro-IQC clocking*, section
Speed grade 983). Sign-off and the delivered constraints keep the budget as specified, so what the
extra hold leaves over the flat need is margin for the transport block's side.

Output drive
------------

The views give every output a clock-to-output arc whose delay and transition grow with the load.
The table gives, for each output group, the cell that drives the port in the final layout and the
slope of the worst arc between the two largest loads of the view's tables (11.5 and 23.0 fF), at
the fastest clock edge. It was read from the final layouts and views of ``iqc_branch`` and
``iqc_top_ru_id`` with ``scripts/output_drive.tcl``. The output buffers of ``iqc_top`` are the
same cells in the same places, but the build writes no views of that level.

.. list-table::
   :header-rows: 1
   :widths: 12 30 8 26 12 12

   * - Level
     - Ports
     - Count
     - Driving cell
     - SS delay / transition (ps/fF)
     - FF delay / transition (ps/fF)
   * - ``iqc_branch``
     - ``bo_valid``, ``bo_last``, ``bo_carrier``, ``bo_data``
     - 70
     - ``BUFx6f_ASAP7_75t_L``
     - 0.9 / 2.2
     - 0.4 / 1.2
   * - ``iqc_branch``
     - ``ring_out_valid``, ``ring_out_data``
     - 33
     - ``BUFx6f_ASAP7_75t_L``
     - 1.1 / 3.5
     - 0.9 / 2.8
   * - ``iqc_branch``
     - ``scan_out``
     - 9
     - ``BUFx6f_ASAP7_75t_L``
     - 1.2 / 3.9
     - 1.0 / 3.2
   * - ``iqc_top``
     - ``st_tvalid``, ``st_tdata``, ``st_tkeep``, ``st_tlast``
     - 146
     - ``BUFx2_ASAP7_75t_R``
     - 3.4 / 8.0
     - 1.5 / 3.8
   * - ``iqc_top``
     - ``ring_out_valid``, ``ring_out_data``
     - 33
     - ``BUFx2_ASAP7_75t_R``
     - 3.4 / 7.9
     - 1.4 / 3.6
   * - ``iqc_top``
     - ``scan_out``
     - 14
     - ``BUFx2_ASAP7_75t_R``
     - 3.3 / 7.9
     - 1.4 / 3.6

Every output of the partition is driven by ``BUFx6f_ASAP7_75t_L``, which *Kushiro-IQC floorplan*
sizes for the wire over the north strip to the staging FIFO. Every output of the top is driven by
``BUFx2_ASAP7_75t_R`` two rows inside the core at its pin, sized for the load that the constraints
give (10 fF on the stream, 4 fF on the ring and scan outputs) at 100 ps of slew at SS. A chip wire
from the stream pins that is longer than that load stands for should be buffered next to the pins.
The ring's return from ``u_branch7`` crosses the north strip through seven planned repeaters a bit.
The ring runs at 100 MHz with 4 ns budgets at its ports.

Register ring
-------------

The ring starts at ``ring_in_*``, passes the top node and then the eight partitions from west to
east, and returns on ``ring_out_*`` from ``u_branch7``. A flit is 32 bits: write in bit 31, done
in bit 30, the hop count in bits 29:26, the register in bits 25:16 and the data in bits 15:0. A
flit addresses a node by its hop count, so the eight partitions are identical and need no strap
pins.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Node
     - Hop count
   * - top node
     - 0
   * - branch b (``u_branch<b>``)
     - b + 1
   * - no node
     - 9 to 15

Each node registers the flit, so a flit comes back on ``ring_out_*`` nine ring cycles after it was
sent, and flits may be sent on every ring cycle. They come back in the order sent.

To configure the block after both resets, software goes through these steps.

1. Read ``NODE_ID`` (register 0x000) with hop counts 0 to 8. The top node returns 0x4951 and each
   branch 0x4942, which shows that the ring is whole.
2. For each branch, write the ``PROFILE`` register (0x010 + c) of every carrier c that will be
   used, with c1 in bits 3:0 and c2 in bits 7:4.
3. Write ``CARRIER_ENABLE`` (0x001) of each branch, with bit c set for every carrier c in use.
   Profiles go first so that no burst is taken with an old profile.
4. Check every returning flit. Done set and hop count 0 mean that the access was performed. Done
   clear means that the branch's core was in reset (the hop count comes back as b + 8) or that no
   node was addressed, and the access must be sent again.
5. Read ``CONFIG_BUSY`` (0x004) of each branch until bit 0 is zero. The core then holds the new
   configuration, and bursts of the enabled carriers are taken.

For example, the write of 0x0007 to ``CARRIER_ENABLE`` of branch 2 is sent as 0x8C010007 and
comes back as 0xC0010007, and the read of its ``CONFIG_BUSY`` is sent as 0x0C040000. A change to a
carrier's enable or profile applies only to bursts that start at least 40 core cycles after that
carrier's last sample before the change (*Kushiro-IQC specification*, section Configuration in
force). The register map is in *Kushiro-IQC interface*, section Register ring.

Scan
----

Scan is full mux-D scan in 14 chains. Shift runs with ``scan_en`` high and both clocks at
100 MHz, and every clock gate is held open while ``scan_en`` is high. Each chain stays in one
clock domain, and no chain ends on the first stage of a synchronizer. The scan inputs and outputs
are on the east edge, and each joined chain runs from there through ``u_branch0`` to
``u_branch7`` in branch order.

.. list-table::
   :header-rows: 1
   :widths: 14 16 40 14 16

   * - Chain
     - Clock
     - Content
     - Length
     - At ``scan_out``
   * - 0 to 6
     - ``core_clk``
     - core chains 0 to 6 of each partition, 775 flip-flops each
     - 6,200
     - true
   * - 7
     - ``core_clk``
     - core chain 7 of each partition, 776 each
     - 6,208
     - true
   * - 8
     - ``ring_clk``
     - ring chain of each partition, 384 each
     - 3,072
     - true
   * - 9, 11
     - ``core_clk``
     - the top's own core registers
     - 1,554
     - true
   * - 10, 12
     - ``core_clk``
     - the top's own core registers
     - 1,555
     - inverted
   * - 13
     - ``ring_clk``
     - the top's own ring registers
     - 51
     - inverted

The lengths are those of the stitched final layouts, and the shift simulation of both levels
passed a pattern through every chain in exactly that many cycles. The kit's scan flip-flops have
only an inverting output, so a chain of odd length delivers the complement of what was shifted
in. Inside a partition chains 0 to 6 are odd, and the joined chains through eight partitions
are even.

Spare cells
-----------

The top holds 544 spare cells in eight clusters along its north strip, for changes in metal only:
64 ``SDFHx2_ASAP7_75t_R`` flops and 480 gates, with their inputs tied low by 80
``TIELOx1_ASAP7_75t_R`` cells and their outputs open (*Kushiro-IQC floorplan*, section Spare
cells). They are in the netlists, the GDS and the LEF's obstructions like any other cell, and
every name begins with ``spare_``. They have no clock and no load, so they take no part in the
views' timing, and their power is their leakage. An equivalence or structure check of the
hand-off netlist against other sources should expect these unread cells.

Views
-----

A hand-off holds the partition and one top together, because the top's timing needs the
partition's views. ``make handoff HANDOFF_TOP=TOP`` writes one, and picks the top by its sign-off
level: ``iqc_top_ru_id`` (release 1.3), ``iqc_top`` (release 1.2) or ``iqc_top_983`` (speed grade
983, which comes with the grade's partition ``iqc_branch_983``). Without ``HANDOFF_TOP``,
``make handoff`` writes the hand-offs of ``iqc_top_ru_id`` and ``iqc_top_983`` and reads each
back. Each hand-off goes to a folder of its own, ``build/handoff/TOP/``, so the releases can be
made from one checkout and stand side by side. A hand-off starts only when both levels have a sign-off
report, make would rebuild neither final layout, and every layout file and constraint that the
reports judged is unchanged. It copies the views with a manifest (``manifest.csv``).

Files are named after the module that the chip instantiates, not after the sign-off level. The
top of both releases is module ``iqc_top``, so release 1.3's top comes as ``iqc_top/iqc_top.lef``,
``iqc_top/iqc_top_ss.lib`` and so on, and replaces release 1.2's files one for one. The LEF
macro, the Liberty cell, the netlist module and the GDS top cell are ``iqc_top`` in both, and so
are the Liberty libraries' names (``iqc_top_ss`` and so on). The manifest gives each file's level
(the module), kind, corner, mode, the sign-off level whose report judged the layout that the file
comes from (``signoff``: ``iqc_branch``, ``iqc_top`` or ``iqc_top_ru_id``), source in the build,
SHA-256 sum and a note, which for a sign-off report gives its verdict. The sign-off report in the
folder and the header of every SDC file name the sign-off level too. The tools that build each
view are listed in ``tools/``.

.. list-table::
   :header-rows: 1
   :widths: 18 26 56

   * - Kind
     - Corners and modes
     - Use
   * - GDS
     - one per level
     - the merged layout, the top with its partitions, for the chip's GDS merge, DRC and LVS
   * - LEF
     - one per level
     - the abstract for placement and routing, with the pins, the supply pins and obstructions over every layer in use
   * - Liberty
     - SS, TT and FF in ``func`` (``LEVEL_CORNER.lib``) and in ``shift`` (``LEVEL_shift_CORNER.lib``)
     - timing model of each level in that mode only, for timing the chip with the block as one cell; the top's shift model holds the partition's shift model
   * - netlist
     - two per level
     - the routed netlist without physical cells (fill, decap and taps) for simulation and timing, and one with them, as laid out, for LVS
   * - SPEF
     - SS, TT and FF
     - the parasitics of sign-off's extraction of each level
   * - SDC
     - ``func`` and ``shift`` at SS, TT and FF (``LEVEL.MODE.CORNER.sdc``)
     - standalone constraints of each level, resolved on the final layout, which give the port budgets above; each budget is set against a virtual clock whose source latency is the arrival at that corner of the register that sign-off took for the mean clock arrival, and the header names that register with its offsets from the mean
   * - sign-off report
     - one per level
     - the verdict and the figures of each level's sign-off run

The top's Liberty views are written with the partitions' own Liberty views read in, so the top's
model already holds the eight partitions. The hand-off also carries the partition's Liberty,
netlist and SPEF under the top's level. With them the block can be timed in three ways:

* as one cell, with the top's Liberty,
* as a hierarchy, with the top's netlist and SPEF and the partition's Liberty for each instance,
* flat, with both netlists, the top's SPEF and the partition's SPEF read once for each of
  ``u_branch0`` to ``u_branch7`` (``read_spef -path``).

Sign-off extracts ASAP7 with one set of RC rules, so the SPEF of TT and FF is the same extraction
as that of SS, and the manifest says so.

The SDC files of the hand-off stand alone and load nothing. Times are in ps and capacitances in
fF. Each port budget counts from the register that sign-off took for the mean clock arrival at
the file's corner. Sign-off takes a register of its own at each corner, and on release 1.1's top
no single register came within 1 ps of all three, so there is one file for each corner. Sign-off
counts a -max budget from that register's late clock arrival and a -min budget from its early
one. The files give the same budgets against virtual clocks whose source latency is that arrival:
``core_clk_late`` and ``ring_clk_late`` carry the late arrival and every -max budget, and
``core_clk_early`` and ``ring_clk_early`` the early arrival and every -min budget. A timer that
reads them needs no ``-reference_pin``, which timers count from different arrivals.

In release 1.5 the hand-offs of ``iqc_top_ru_id`` and ``iqc_top_983`` were written with ``make
handoff`` and read back. Each level, mode and corner was timed in a session of its own, with
nothing but the hand-off's netlist, Liberty, SPEF and SDC and the kit's cell models. Every one of
the 24 worst setup and hold figures of each hand-off came within 0.412 ps of sign-off's on the
``RU_ID`` hierarchy and within 0.152 ps on the grade's (run record "Release 1.5", and "Hand-off
constraints and their read-back" for the method). The manifest of the ``RU_ID`` hand-off notes
both sign-off reports with verdict OPEN, and that of the grade both with verdict PASS.

The read-back times the inputs of a gate that carry one signal (for example an AO32 cell with A2
and A3 on one net) one by one, as sign-off's timer does. A timer that times such inputs as
switching together read the grade top's worst ``shift`` setup at SS 9.7 ps lower, 526.983 ps
against sign-off's 536.668 ps, at such a cell. A chip's timer should take them one by one before
its figures are compared with sign-off's.

``make handoff-readback`` reads the folder of the same ``HANDOFF_TOP``. In OpenSTA the shift
mode needs the kit's SEQ Liberty with the ``when`` condition taken off the ICG cells' CLK to GCLK
arc, as sign-off reads it, because otherwise the registers behind the clock gates go untimed
while ``scan_en`` is high.
Sign-off timed the top's shift mode with the partition's functional model, the only model that
its configuration takes for the partition. The project's flat timing of both netlists, in both
modes, covers the shift paths across the partitions' pins (*Kushiro-IQC verification plan*,
section Sign-off). The SRAM macros have no layout in the kit, so the GDS holds them as
empty cells, and DRC and LVS took them as their LEF pins.

Release 1.3
-----------

Release 1.3 puts a five-bit radio-unit ID in the PC_ID of every message, so that the transport
block can merge the fronthaul of several radio units on one link. It is the final layout of
``iqc_top`` with 85 of its 544 spare cells rewired and new metal routed. No cell is added,
removed, resized or moved, and the partition is the same. The changed top keeps the module name
``iqc_top`` and has a sign-off level of its own, ``iqc_top_ru_id``.

The ID is held in a new register of the top node:

.. list-table::
   :header-rows: 1
   :widths: 16 24 8 10 42

   * - Register
     - Name
     - Access
     - Reset
     - Meaning
   * - 0x001
     - ``RU_ID``
     - RW
     - 0
     - unit ID in bits 4:0, bits 15:5 read zero and ignore writes; reset by the ring reset only

The framer sends the ID in bits 7:3 of the PC_ID high byte (message byte 4, ``st_tdata[39:35]``
of the first beat) and the branch in bits 2:0. With an ID of 0 every message is bit for bit that
of release 1.2.

The framer does not read the ring register. It reads a copy on ``core_clk`` that loads on every
core cycle while the top's synchronized core reset is asserted and holds otherwise. Software
must therefore write ``RU_ID`` only while ``core_rst_n`` is low, and release ``core_rst_n`` only
after the write's reply has come back on ``ring_out_*``. For example, ID 5 is written with the
flit 0x80010005, which comes back as 0xC0010005. A write at any other time takes effect at the
next core reset, and after a ring reset alone a read returns 0 while the messages still carry
the old ID. *Kushiro-IQC interface*, section Top node registers, gives the full rule.

The five wires from the ring register to the copy are the only new clock-domain crossing. The
constraints bound them to 1,250 ps without clock latency and drop their hold check, and
sign-off at SS met the bound with 585.8 ps to spare.

The five copy flops are clocked from three leaves of the top's ``core_clk`` tree that also clock
the framer and the stream slice (``clknet_leaf_22``, ``23`` and ``24``), with at most two on a
leaf, and the five ``RU_ID`` flops from ``clknet_leaf_6`` of ``ring_clk``, which also clocks the
ring node and the ring reset synchronizer. Every one of these leaves clocks registers only. Each
new flop takes its scan enable from the net of the ``scan_en`` tree with the nearest pin that
still has room under the fanout limit of 24. Every net of that tree is driven from the east end,
so the enable of the ring flops at the west end is carried through seven free spare buffers no
more than 120 um apart. The ring flops joined the top's ring chain and the copy flops one of its
core chains, so two chains of the scan table above change:

.. list-table::
   :header-rows: 1
   :widths: 14 16 40 14 16

   * - Chain
     - Clock
     - Content
     - Length
     - At ``scan_out``
   * - 11
     - ``core_clk``
     - the top's own core registers and the five copy flops
     - 1,559
     - inverted
   * - 13
     - ``ring_clk``
     - the top's own ring registers and the five ``RU_ID`` flops
     - 56
     - true

Views against release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~

In the build of release 1.3 we compared each view of the changed top with release 1.2's, both
built from their final layouts in one checkout (run record "Release 1.3"). The partition's files
were the same in both. Release 1.5 made no such comparison, so the figures of this subsection are
of those earlier layouts.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - View
     - Release 1.3 against release 1.2
   * - LEF
     - byte for byte the same (pins, outline and obstructions)
   * - Liberty
     - the same 572 pins and the same arcs in every file (1,086 in ``func``, 1,100 in ``shift``).
       Values change as in the next table, and the ``func`` files lose two ``same_signal``
       attributes.
   * - SDC
     - two new constraints in each of the top's six files,
       ``set_max_delay 1250 -ignore_clock_latency`` and ``set_false_path -hold`` from
       ``ring_clk`` to ``core_clk``. The header names the new level, layout and extraction, counts
       6,223 instead of 6,218 ``core_clk`` registers and 56 instead of 51 ``ring_clk`` registers,
       and gives other mean clock arrivals and reference registers. Every other line is the same
       apart from the reference register that it names.
   * - netlist
     - the same ports and 28,692 instances (105,789 with the physical cells), none of another
       cell, and 78 new nets (34 names, with a bus counted once). 90 instances have 266 pins on
       other nets: 10 spare flops (``spare_ring_flop_0`` to ``4``, ``spare_framer_flop_0`` to
       ``4``), 68 spare gates and buffers, the D pins of ``u_ring_node.ring_out_data[4:0]``
       (read-back) and ``u_stream_slice.held_data[39:35]`` (ID), and the scan inputs of
       ``u_ring_node.ring_out_valid`` and ``u_stream_slice.skid_count[1]``.
   * - GDS
     - the same 243 structures and outline, and every structure but the top cell the same. The
       top cell places the same 105,789 cells. Its wiring on M2 to M7 changes (86.3 um2 of XOR)
       with 1,068 more vias (1,564 added and 496 removed), and M1, M8, M9, the pins and the
       layers below metal are unchanged.
   * - SPEF
     - 29,587 nets instead of 29,514, with 41.73 pF in all instead of 41.25 pF. It holds the 78
       new nets and no longer the nets of five tie cells whose spares were all taken. The layout
       flow's own extraction has the same nets, with 45.68 pF instead of 45.17 pF.
   * - sign-off report
     - level ``iqc_top_ru_id``, with the figures in the last table below

The Liberty values that moved by more than 5 ps at some corner are these, at the smallest input
transition:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Arc
     - SS (ps)
     - TT (ps)
     - FF (ps)
   * - ``ring_in_*`` setup, worst bit
     - 188.7 to 343.4
     - 94.0 to 193.1
     - 42.2 to 111.5
   * - ``ring_in_*`` hold, worst bit
     - 214.9 to 237.2
     - 179.5 to 192.3
     - 159.7 to 167.5
   * - ``core_clk`` minimum period
     - 1,034.4 to 1,059.6
     - 704.1 to 707.0
     - 579.9 to 584.4
   * - ``st_tdata`` clock to output, largest change
     - +9.3
     - +5.7
     - +3.9

The write decode of ``RU_ID`` takes the incoming flit straight from ``ring_in_*``, so the ring
inputs need more setup, still far inside the 4 ns budget. The new flops sit on leaves that clock
registers only, and the earliest and latest clock-tree paths of both clocks moved by at most
0.9 ps. Pin capacitances moved by at most 0.04 fF (15 ring pins and ``core_clk``). The ``func``
files no longer mark ``st_tdata[0]`` and ``st_tdata[23]`` as the same signal as ``st_tdata[35]``
and ``st_tdata[38]``, which now carry bits 0 and 3 of the ID. Five stream tables come on another
grid of loads (one at SS, one at TT and three at FF, in both modes) and were left out of the
comparison.

Sign-off's worst slacks on the final layouts of both tops are these. The read-back of the
``iqc_top_ru_id`` hand-off held each of its figures within 0.412 ps, and ``iqc_top`` has no
hand-off of its own.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Mode and corner
     - Setup, ``iqc_top`` (ps)
     - Setup, ``iqc_top_ru_id`` (ps)
     - Hold, ``iqc_top`` (ps)
     - Hold, ``iqc_top_ru_id`` (ps)
   * - ``func`` SS
     - 219.9
     - 219.9
     - 20.9
     - 17.9
   * - ``func`` TT
     - 337.2
     - 336.9
     - 17.0
     - 16.3
   * - ``func`` FF
     - 385.1
     - 384.9
     - 5.4
     - 5.7
   * - ``shift`` SS
     - 789.1
     - 585.8
     - 20.9
     - 17.9
   * - ``shift`` TT
     - 887.9
     - 817.9
     - 17.0
     - 16.3
   * - ``shift`` FF
     - 947.2
     - 945.7
     - 5.4
     - 5.7

In ``func`` the worst setup path of both tops is the output ``st_tkeep[0]`` at SS and
``st_tready`` into the stream slice's data registers at TT and FF. In ``shift`` the worst setup of
the changed top at every corner is the ``RU_ID`` crossing from ``spare_ring_flop_4`` to
``spare_framer_flop_4``, which keeps its 1,250 ps bound in both modes, and that of ``iqc_top`` is
``ring_rst_n`` into ``u_branch7``. The worst hold at FF is ``bi3_valid`` into ``u_branch3`` on
both tops, and at SS and TT it is ``st_tready`` into the stream slice.

Speed grade 983
---------------

Grade 983 is the same block with a core clock of 983.04 MHz, for four 100 MHz NR carriers a
branch. It has release 1.3's function, ports, pin order and registers, ``RU_ID`` included, and
every functional output gives the same value on the same cycle as in release 1.3 (*Kushiro-IQC
specification*, section Speed grade 983). Both levels are laid out again as the sign-off levels
``iqc_branch_983`` and ``iqc_top_983``, while the modules keep the names ``iqc_branch`` and
``iqc_top``. A chip therefore takes one grade or the other, because the views of both grades
name the same cells and libraries.

The figures of this section come from the grade's layouts in the build of release 1.5, whose
whole sign-off runs gave SIGNOFF PASS at both levels (run record "Release 1.5"). Section Known
misses gives what the release runs found.

Outline
~~~~~~~

The grade's cells fill release 1.3's partition core beyond 53%, so both outlines were derived
again (*Kushiro-IQC floorplan*, section Speed grade 983), and the grade does not drop into a
place made for release 1.3's top. The arrangement is release 1.3's: one row of eight partitions
with ``u_branch0`` at the west, the port buffers in the south strip, the staging FIFOs, arbiter,
framer and ring in the north strip, and about 2 um at each end. The layers are used as section
Levels and outline describes.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - Release 1.3
     - Grade 983
   * - partition die
     - 73.872 x 147.960 um, 10,930 um2
     - 74.682 x 149.580 um, 11,171 um2
   * - top die
     - 653.616 x 181.170 um, 118,416 um2
     - 660.474 x 182.790 um, 120,728 um2
   * - partition pitch, channel
     - 82.08 um, 8.208 um
     - 82.944 um, 8.262 um
   * - south strip, north strip
     - 4.05 um, 28.08 um
     - 4.05 um, 28.08 um

Pins
~~~~

The pins keep release 1.3's edges, layers, order and share of each edge, so their positions
follow the larger die. Positions are read from the grade top's LEF and measured from the die's
south-west corner.

.. list-table::
   :header-rows: 1
   :widths: 30 8 10 8 44

   * - Group
     - Pins
     - Edge
     - Layer
     - Place
   * - ``bi<b>_*`` (b = 0 to 7)
     - 8 x 38
     - south
     - M5
     - under partition b (``bi0_*`` at x = 28.7 to 47.2 um, each later group 82.944 um further east)
   * - ``st_*``
     - 147
     - north
     - M5
     - x = 321.6 to 347.8 um
   * - ``core_clk``
     - 1
     - north
     - M5
     - x = 328.2 um
   * - ``core_rst_n``
     - 1
     - north
     - M5
     - x = 224.5 um
   * - ``ring_in_*``, ``ring_out_*``
     - 66
     - west
     - M4
     - y = 150.1 to 159.4 um
   * - ``ring_clk``, ``ring_rst_n``
     - 2
     - west
     - M4
     - y = 168.2 and 168.3 um
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - 29
     - east
     - M4
     - y = 73.2 to 169.1 um

Clocks
~~~~~~

``core_clk`` runs at 983.04 MHz in ``func`` and is timed at 1.016 ns, a little tighter than its
period. ``ring_clk`` and both clocks in ``shift`` stay at 100 MHz. The core clock's trunk along
the north strip has seven buffers, as in release 1.3. Ahead of the top's own tree, two delay
buffers and a wire of about 2 x 113 um along the north edge bring the top's registers to the
partitions' register latency at both corners. The flat clock-arrival check measured the core
clock from the top's pin over every core register of the hierarchy. The last column gives the
mean late arrival at the top's own registers as the delivered constraints give it, with
sign-off's extraction, and sign-off and those constraints count the port budgets from it.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Corner
     - ``core_clk`` insertion (ps)
     - ``core_clk`` skew (ps)
     - mean arrival at the top's registers (ps)
   * - SS
     - 441.8
     - 31.4
     - 425.3
   * - TT
     - 336.8
     - 27.0
     - 323.9
   * - FF
     - 277.9
     - 24.8
     - 266.1

The limits stay at 595 ps of insertion and 100 ps of skew. The port budgets are release 1.3's
(section Port budgets and loads), because the wires outside the block do not shrink with the
period. Inside the top they leave 356 ps of the cycle on the stream ports, which is the grade's
tightest budget (*Kushiro-IQC clocking*, section Speed grade 983).

Power and IR drop
~~~~~~~~~~~~~~~~~

The grid and the bump model are release 1.3's on the new outlines. Each partition draws 23.47 mW
at TT in its own workload run at 1.016 ns, 16.60 mW of it in the three SRAMs, which count 2.5 mW
each on top of their Liberty (the 2 mW estimate scaled by the clock). The whole block draws
194.38 mW in the top's workload run, of which the top's own standard cells take 11.097 mW. With
all branches idle the standard cells draw 4.4% of their full-load power.

At these figures both levels draw about 1.22 times the power of release 1.3's levels (23.47
against 19.18 mW a partition), and the partition's drop of 0.949% is over release 1.3's share of
0.8%. The 2.5% limit is therefore split 1.0% to the partition and 1.5% to the top:

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 36

   * - Level
     - Share of the limit
     - Worst drop
     - Where
   * - ``iqc_branch_983``
     - 1.0%
     - 0.949% (VSS), 0.796% (VDD)
     - at the output queue, fed from the partition's M7 pins
   * - ``iqc_top_983``
     - 1.5%
     - 0.980% (VSS), 0.874% (VDD)
     - at ``u_branch0``, counted with the power of all eight partitions
   * - both levels
     - 2.5%
     - 1.929%
     - sum of the two worst figures

RU_ID
~~~~~

The grade's top carries release 1.3's ``RU_ID`` change in its RTL. The register, its reset, the
header bits and the software rule are those of section Release 1.3: software writes ``RU_ID``
only while ``core_rst_n`` is low and releases the core reset only after the write's reply has
come back on ``ring_out_*``. What differs is the implementation. The ring register
``u_ring_node.ru_id`` and the framer's copy ``u_framer.unit_id`` are ordinary registers of the
top node and the framer, placed and clocked with the rest and scanned in the top's own chains, and
all 544 spare cells stay unused. The five wires between them are the only crossing that the
change adds. They are bounded to one core cycle, 1,016 ps, without clock latency and without a
hold check, and sign-off at SS met the bound with 536.7 ps to spare. With the earlier lock's
benches, release 1.3's ``RU_ID`` tests passed on the grade's top at 1.25 ns, and at 1.016 ns all
but the two ``resets`` runs passed, which stopped before their ``RU_ID`` steps at the bench's own
reset timing. ``make ru-id-983`` now runs them at 1.016 ns only, on the locked revision, and all
passed in the release 1.5 build (run record "Release 1.5").

Scan
~~~~

Scan has release 1.3's 14 chains, with the grade's lengths: eight joined chains of 6,272 flip-flops
through the partitions (784 from each), the partitions' ring chain of 3,072, four chains of 1,590
through the top's own core registers and the top's ring chain of 56. Every chain of the grade comes
out true at ``scan_out``. The shift simulation of both levels passed a pattern through every chain
in exactly that many cycles.

Views
~~~~~

``make handoff HANDOFF_TOP=iqc_top_983`` writes the grade's hand-off to
``build/handoff/iqc_top_983/``. It has release 1.3's folders and file names (``iqc_branch/`` and
``iqc_top/``), its manifest names ``iqc_branch_983`` and ``iqc_top_983`` as the sign-off levels,
and its notes give the core clock and the SRAMs' 2.5 mW. In release 1.5 the grade's hand-off was
written with ``make handoff`` and read back from that folder alone. Every one of the 24 worst
setup and hold figures of both levels came within 0.152 ps of sign-off's, and the manifest notes
both sign-off reports with verdict PASS (run record "Release 1.5"). On an earlier layout of the
grade, OpenSTA read the ``func`` figures within 0.07 ps (run record "Hand-off constraints and their
read-back", section Virtual clocks for the port budgets).

What is an estimate
-------------------

These figures rest on models rather than on the final layout alone:

* every Liberty view of both levels and every timing figure through an SRAM, because the SRAMs'
  Liberty is typical-only, so their arcs at SS and FF are estimates (timing puts a 10% derate on
  them),
* the power and IR-drop figures of both levels, and the power grid in the GDS that they judged,
  because each SRAM counts 2 mW (2.5 mW at grade 983) on top of what that same Liberty gives.

The idle-power ratio, 4.5% of full load at TT on ``iqc_top`` and on ``iqc_top_ru_id`` and 4.4%
at grade 983, was measured on the final routed netlists of both levels with the sign-off TT
extraction.

Known misses
------------

In release 1.5, grade 983's partition and top are SIGNOFF PASS. Release 1.3's partition
(``iqc_branch``) is SIGNOFF OPEN on its mutant bar, and ``iqc_top`` and the ``RU_ID`` change above
it (``iqc_top_ru_id``) are SIGNOFF OPEN on their level check for that reason alone (run record
"Release 1.5"). The manifest of each hand-off notes the verdict with the report.

These items are known and stay as they are:

* Release 1.3's partition catches 25 of its 30 mutants with its extra benches, against a bar of
  26. At a release, where the extra benches do not count, the locked bench catches 80.0% of the
  partition's mutants (24 of 30) and 83.3% of the grade partition's (25 of 30), against 85%, so
  ``signoff run --release`` fails at both partitions and, through their reports, at the three
  tops above them. None of the partition's five survivors in the whole run has been seen to
  change a port in a specified cycle. Four change no port, three of them proved so, and one
  shortens the gate's hold after a core reset, at an edge that the specification leaves
  undefined (*Kushiro-IQC design review*, V1 to V5, and *Kushiro-IQC verification plan*, section
  Partition testbench).
* At FF the registers of ``iqc_top`` sit before the partitions' registers. The flat skew of its
  hierarchy is 54.6 ps at FF against 100 ps, and its flow keeps 60 ps of extra hold at the stream
  and scan outputs. The grade's flow keeps 25 ps at the stream outputs and 10 ps at
  ``st_tready``.
* The SRAMs' timing and power rest on their typical-only model and a 2 mW estimate each.

Sign-off ran the kit's DRC deck on a sample of 10 um windows and does not judge markers in the
rules that stock blocks also break. The tops' own wiring and the grade's partition are routed
under the deck's line-end rules on M4 and M5 and show none of M4.S.3, M4.S.4, M4.S.5 or M5.S.5.
The partition ``iqc_branch`` is routed without them, and its own sampled windows show 22, 10 and
330 markers of the three M4 classes. Sign-off's LVS traced the metal to the cells' pins without
extracting devices, because the kit has no LVS deck.
