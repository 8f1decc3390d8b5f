Kushiro-IQC interface
=====================

Partition ports (``iqc_branch``)
--------------------------------

| port | dir | width | clock | edge | meaning |
|---|---|---|---|---|---|
| ``core_clk`` | in | 1 | | north, middle | core clock, 800 MHz |
| ``ring_clk`` | in | 1 | | north | ring clock, 100 MHz |
| ``core_rst_n`` | in | 1 | async | north | core reset, active low |
| ``ring_rst_n`` | in | 1 | async | north | ring reset, active low |
| ``bi_valid`` | in | 1 | core | south | sample valid |
| ``bi_first`` | in | 1 | core | south | first sample of a burst |
| ``bi_carrier`` | in | 4 | core | south | carrier tag |
| ``bi_data`` | in | 32 | core | south | I in 31:16, Q in 15:0 |
| ``bo_valid`` | out | 1 | core | north | output word valid (from a register) |
| ``bo_ready`` | in | 1 | core | north | the top can take the word |
| ``bo_last`` | out | 1 | core | north | word 4 of a block |
| ``bo_carrier`` | out | 4 | core | north | carrier of the block |
| ``bo_data`` | out | 64 | core | north | block word |
| ``ring_in_valid`` | in | 1 | ring | north | flit valid |
| ``ring_in_data`` | in | 32 | ring | north | flit |
| ``ring_out_valid`` | out | 1 | ring | north | flit valid (from a register) |
| ``ring_out_data`` | out | 32 | ring | north | flit (from a register) |
| ``scan_en`` | in | 1 | | north | scan shift enable |
| ``scan_in`` | in | 9 | | north | chains 0..7 core, 8 ring |
| ``scan_out`` | out | 9 | | north | tied low in the RTL; chains are stitched after placement |

A word moves on ``bo_*`` at a rising edge where ``bo_valid`` and ``bo_ready`` are both high.
``bo_valid`` stays high and ``bo_*`` stay stable until the word moves.

Top ports (``iqc_top``)
-----------------------

| port | dir | width | clock | edge | meaning |
|---|---|---|---|---|---|
| ``core_clk``, ``ring_clk`` | in | 1 | | north centre, west | clocks |
| ``core_rst_n``, ``ring_rst_n`` | in | 1 | async | north, west | resets |
| ``bi0_valid`` .. ``bi7_valid`` | in | 1 | core | south | as ``bi_valid`` of branch b |
| ``bi0_first`` .. ``bi7_first`` | in | 1 | core | south | |
| ``bi0_carrier`` .. ``bi7_carrier`` | in | 4 | core | south | |
| ``bi0_data`` .. ``bi7_data`` | in | 32 | core | south | |
| ``st_tvalid`` | out | 1 | core | north | AXI4-Stream, from a register |
| ``st_tready`` | in | 1 | core | north | |
| ``st_tdata`` | out | 128 | core | north | |
| ``st_tkeep`` | out | 16 | core | north | |
| ``st_tlast`` | out | 1 | core | north | last beat of a message |
| ``ring_in_valid``, ``ring_in_data[31:0]`` | in | | ring | west | |
| ``ring_out_valid``, ``ring_out_data[31:0]`` | out | | ring | west | |
| ``scan_en`` | in | 1 | | east | |
| ``scan_in``, ``scan_out`` | | 14 | | east | 0..7 joined core chains, 8 joined ring chain, 9..12 top core, 13 top ring |

The stream follows AXI4-Stream: a beat moves at a rising edge where ``st_tvalid`` and
``st_tready`` are both high, and a beat once offered is held until it moves.

Register ring
-------------

A flit is 32 bits: write (31), done (30), hop count (29:26), register (25:16), data (15:0).
The ring runs from ``ring_in_*`` through the top node (hop 0), then branches 0 to 7 (hop 1 to 8),
and out on ``ring_out_*``. Each node registers the flit, so a flit takes one ``ring_clk`` cycle
per node.

A node acts only on a flit whose done bit is clear. With hop count zero it performs the access
(a write stores data[15:0], a read returns the register in data[15:0]) and sets done. With
another hop count it passes the flit on with the hop count less one. A flit with done set
passes unchanged. A branch node whose core is in reset does not perform an access addressed to
it, and passes the flit on with done clear and hop count 15. A flit that comes back with done
clear was addressed to no node, or to a branch whose core was in reset. An unknown register
reads as zero and ignores writes, and the access still counts as performed.

Branch node registers

| register | name | access | reset | meaning |
|---|---|---|---|---|
| 0x000 | ``NODE_ID`` | RO | 0x4942 | branch node |
| 0x001 | ``CARRIER_ENABLE`` | RW | 0 | bit c enables carrier c |
| 0x002 | ``STATUS_MALFORMED`` | RO | 0 | malformed bursts, saturating at 0xFFFF, cleared by core reset |
| 0x003 | ``STATUS_DROPPED`` | RO | 0 | blocks dropped at the output queue, saturating, cleared by core reset |
| 0x004 | ``CONFIG_BUSY`` | RO | | bit 0 is high while a configuration transfer to the core is due or under way |
| 0x00F | ``SCRATCH`` | RW | 0 | no effect |
| 0x010 .. 0x01F | ``PROFILE0`` .. ``PROFILE15`` | RW | 0 | carrier c's coefficients, c1 in bits 3:0, c2 in 7:4 |

Top node registers

| register | name | access | reset | meaning |
|---|---|---|---|---|
| 0x000 | ``NODE_ID`` | RO | 0x4951 | top node |
| 0x00F | ``SCRATCH`` | RW | 0 | no effect |

Configuration crossing
~~~~~~~~~~~~~~~~~~~~~~

Every transfer carries the whole configuration of a branch (``CARRIER_ENABLE`` and the 16
profiles), held in a ring-side shadow from the request until the acknowledge falls (four phases:
request up, acknowledge up, request down, acknowledge down). Both ends reset to idle. The ring
node starts a transfer when a configuration register has been written since the last transfer
began, after a ring reset, and whenever the core reports that its copy is not loaded (its flag is
cleared by core reset and set when a transfer completes). A write during a transfer is performed
on the ring register at once and reaches the core in the next transfer. ``CONFIG_BUSY`` stays high
until the core has acknowledged a transfer that holds every write so far. At the core end a
transfer wakes the branch gate, applies the new table, pulses ``cfg_enabled_pulse`` for the
carriers that became enabled while the gate is open, and only then acknowledges.

Status crossing
~~~~~~~~~~~~~~~

The core end sends ``STATUS_MALFORMED`` and ``STATUS_DROPPED`` to the ring node continuously, one
four-phase transfer after another, so a ring read returns a count at most a few ring cycles old.
