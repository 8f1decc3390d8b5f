Kushiro-IQC integration notes
=============================

Kushiro-IQC is delivered as one hard block, ``iqc_top``, which holds eight placed copies of the
hardened branch partition ``iqc_branch``. Chip integration places ``iqc_top`` as a macro,
connects its pins to the front end, the transport block and the ring master, feeds its power from
the bump array, and programs it through the register ring.

Levels and views
----------------

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - Level
     - Contains
     - Outline
   * - ``iqc_branch``
     - one antenna branch, three SRAM macros
     - 74.57 by 149.31 um
   * - ``iqc_top``
     - eight partitions, staging, arbiter, framer, stream port, top ring node
     - 660.37 by 182.52 um

The Makefile builds all views from a clean checkout with the installed tools: ``make
handoff-iqc_branch`` and ``make handoff-iqc_top`` collect each level's GDS, LEF, Liberty for the
SS, TT and FF corners, netlist, SPEF and SDC in ``build/handoff/``, after that level's whole
sign-off run, whose extraction gives the SPEF. The tools that run each step are listed in ``tools/``.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - View
     - Content
   * - GDS
     - the merged layout of each level, the top with its partitions
   * - LEF
     - the abstract of each level, with pins, obstructions and supply pins
   * - Liberty
     - timing views of each level at the slow, typical and fast corners
   * - netlist
     - the routed gate-level netlist of each level, with the scan chains stitched
   * - SPEF
     - extracted parasitics of each level, per corner
   * - SDC
     - constraints of each level for the ``func`` and ``shift`` modes

The timing views rest on the SRAM Liberty, which is typical-only, so the SRAM arcs in them are
estimates at the slow and fast corners.

Pins and sides
--------------

The ports are listed in *Kushiro-IQC interface*, section Top ports, and their places on the edges
in *Kushiro-IQC floorplan*, section Top pins. The front end abuts the south edge, with the group
``bi<b>_*`` of branch b under partition b in branch order. The stream leaves the middle of the
north edge for the transport block across the die. The ring enters and leaves on the west edge,
and the scan ports are on the east edge.

The port budgets of ``iqc_top`` are in *Kushiro-IQC clocking*, section Port budgets. They count
from the mean clock arrival at the block's registers, about 500 ps after the top's ``core_clk``
pin at the slow corner (an estimate). A neighbour's registers should be balanced to that latency,
or the difference must be taken out of the budget.

Clocks and resets
-----------------

``core_clk`` runs at 800 MHz and enters at the centre of the north edge. ``ring_clk`` runs at
100 MHz, enters on the west edge and may have any phase against ``core_clk``. In scan shift both
run at 100 MHz on the same ports.

``core_rst_n`` and ``ring_rst_n`` are asynchronous and active low, and each may be asserted alone.
They must be held low for at least 40 ns while both clocks run, because all flip-flops use a
synchronous reset behind a two-stage synchronizer. A port accepts a transfer from the third clock
edge after its reset is seen released. After a core reset the block reloads its configuration
from the ring registers by itself, and ``CONFIG_BUSY`` reads low once that is done. After a ring
reset the ring registers are back at their defaults, with all carriers disabled, and software must
write the configuration again. The rules are in *Kushiro-IQC specification*, section Resets.

Register ring
-------------

A flit addresses a node by its hop count, so the eight partitions are identical and need no strap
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

A flit may be sent on every ring cycle, and it comes back on ``ring_out_*`` nine ring cycles
later, in the order sent. A flit that comes back with done clear was refused by a branch whose
core was in reset, or addressed no node, and the access can be repeated. To configure a branch,
software writes ``CARRIER_ENABLE`` and the ``PROFILE`` registers and then reads ``CONFIG_BUSY``
until it is zero. The register map is in *Kushiro-IQC interface*, section Register ring.

Power
-----

The block has one supply domain, VDD and VSS, and no power switch. Idle power is saved by clock
gating alone. The top's power grid covers the whole die on M8 and M9, and its supply pins are the
M9 straps. The chip must not route over the block, because the block uses every layer from M1 to
M9.

The bump array must place each rail's bumps 50 um apart over the block, because the top's IR
analysis models the bumps as feed points on the M9 straps at that spacing. The static drop limit
of 2.5% per rail counts from those feed points to the cells and is shared between the levels,
1.7% for the top and 0.8% for each partition. Drops in the package and bumps are outside it.
Each IR-drop figure takes each SRAM as 2 mW and is an estimate.

Scan
----

Scan is full mux-D scan in 14 chains, with ``scan_en`` high and both clocks at 100 MHz.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Chains
     - Clock
     - Content
   * - 0 to 7
     - ``core_clk``
     - core chain c of every partition, joined in branch order from ``u_branch0``
   * - 8
     - ``ring_clk``
     - ring chain of every partition, joined in branch order
   * - 9 to 12
     - ``core_clk``
     - the top's own core registers
   * - 13
     - ``ring_clk``
     - the top's own ring registers

Each chain stays within one clock domain and no chain ends on the first stage of a
synchronizer. The clock gates are open while ``scan_en`` is high. The chain lengths come from the
stitched netlist and are kept with the runs.

What is an estimate
-------------------

These figures rest on models or plans rather than on the final layout, and are marked so wherever
they appear:

* the timing and power figures of the SRAM macros, whose Liberty is typical-only,
* the IR drop, which takes each SRAM as 2 mW,
* the outlines and the cell counts, until the first synthesis,
* the clock latencies and the top-side port figures of *Kushiro-IQC clocking*, until the first
  clock tree.
