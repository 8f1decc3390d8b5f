Kushiro-IQC interface
=====================

This document specifies what is seen at the ports of the branch partition ``iqc_branch`` and of
the top ``iqc_top``, the register ring, and the outcome wherever two requests meet on one address
or resource. The arithmetic, the formats and the resets are in *Kushiro-IQC specification*.

Partition ports
---------------

.. list-table::
   :header-rows: 1
   :widths: 20 7 8 8 12 45

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Meaning
   * - ``core_clk``
     - in
     - 1
     -
     - north, middle
     - core clock, 800 MHz
   * - ``ring_clk``
     - in
     - 1
     -
     - north
     - ring clock, 100 MHz
   * - ``core_rst_n``
     - in
     - 1
     - async
     - north
     - core reset, active low
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - north
     - ring reset, active low
   * - ``bi_valid``
     - in
     - 1
     - core
     - south
     - sample valid
   * - ``bi_first``
     - in
     - 1
     - core
     - south
     - first sample of a burst
   * - ``bi_carrier``
     - in
     - 4
     - core
     - south
     - carrier tag
   * - ``bi_data``
     - in
     - 32
     - core
     - south
     - I in 31:16, Q in 15:0
   * - ``bo_valid``
     - out
     - 1
     - core
     - north
     - output word valid (from a register)
   * - ``bo_ready``
     - in
     - 1
     - core
     - north
     - the top can take the word
   * - ``bo_last``
     - out
     - 1
     - core
     - north
     - word 4 of a block
   * - ``bo_carrier``
     - out
     - 4
     - core
     - north
     - carrier of the block, held from the last word moved while ``bo_valid`` is low
   * - ``bo_data``
     - out
     - 64
     - core
     - north
     - block word
   * - ``ring_in_valid``
     - in
     - 1
     - ring
     - north
     - flit valid
   * - ``ring_in_data``
     - in
     - 32
     - ring
     - north
     - flit
   * - ``ring_out_valid``
     - out
     - 1
     - ring
     - north
     - flit valid (from a register)
   * - ``ring_out_data``
     - out
     - 32
     - ring
     - north
     - flit (from a register)
   * - ``scan_en``
     - in
     - 1
     -
     - north
     - scan shift enable
   * - ``scan_in``
     - in
     - 9
     -
     - north
     - chains 0 to 7 core, chain 8 ring
   * - ``scan_out``
     - out
     - 9
     -
     - north
     - tied low in the RTL, because the chains are stitched after placement

Branch input
~~~~~~~~~~~~

The branch input has no ready, because the front end cannot be stalled. A sample is taken at
every rising edge of ``core_clk`` where ``bi_valid`` is high, from edge 3 after the end of a core
reset. Bursts, malformed bursts and strays are defined in *Kushiro-IQC specification*, section
Input samples and bursts.

Branch output
~~~~~~~~~~~~~

A word moves on ``bo_*`` at a rising edge where ``bo_valid`` and ``bo_ready`` are both high.
``bo_valid`` stays high and ``bo_*`` stay stable until the word moves. The five words of a block
come in order, word 0 first, and the words of two blocks are never interleaved. There may be
cycles with ``bo_valid`` low between the words of one block, because the packer writes the words
of a block as their bits arrive.

The output register takes ``bo_last``, ``bo_carrier`` and ``bo_data`` only together with a word
it offers. While ``bo_valid`` is low they keep the values of the last word that moved, so
``bo_carrier`` never follows the block being packed. After a core reset they are undefined until
the first word has moved.

Top ports
---------

In the table, b is the branch number 0 to 7, so ``bi3_data`` feeds ``u_branch3``.

.. list-table::
   :header-rows: 1
   :widths: 22 7 8 8 12 43

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Meaning
   * - ``core_clk``
     - in
     - 1
     -
     - north, centre
     - core clock
   * - ``ring_clk``
     - in
     - 1
     -
     - west
     - ring clock
   * - ``core_rst_n``
     - in
     - 1
     - async
     - north
     - core reset of the top and every partition
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - west
     - ring reset of the top and every partition
   * - ``bi<b>_valid``
     - in
     - 1
     - core
     - south
     - as ``bi_valid`` of branch b
   * - ``bi<b>_first``
     - in
     - 1
     - core
     - south
     - as ``bi_first`` of branch b
   * - ``bi<b>_carrier``
     - in
     - 4
     - core
     - south
     - as ``bi_carrier`` of branch b
   * - ``bi<b>_data``
     - in
     - 32
     - core
     - south
     - as ``bi_data`` of branch b
   * - ``st_tvalid``
     - out
     - 1
     - core
     - north
     - AXI4-Stream valid, from a register
   * - ``st_tready``
     - in
     - 1
     - core
     - north
     - AXI4-Stream ready
   * - ``st_tdata``
     - out
     - 128
     - core
     - north
     - beat data, stream byte i in bits 8i+7:8i
   * - ``st_tkeep``
     - out
     - 16
     - core
     - north
     - byte enables
   * - ``st_tlast``
     - out
     - 1
     - core
     - north
     - last beat of a message
   * - ``ring_in_valid``
     - in
     - 1
     - ring
     - west
     - flit valid
   * - ``ring_in_data``
     - in
     - 32
     - ring
     - west
     - flit
   * - ``ring_out_valid``
     - out
     - 1
     - ring
     - west
     - flit valid, from the output register of ``u_branch7``
   * - ``ring_out_data``
     - out
     - 32
     - ring
     - west
     - flit, from the output register of ``u_branch7``
   * - ``scan_en``
     - in
     - 1
     -
     - east
     - scan shift enable
   * - ``scan_in``
     - in
     - 14
     -
     - east
     - chains 0 to 7 joined core chains, 8 joined ring chain, 9 to 12 top core, 13 top ring
   * - ``scan_out``
     - out
     - 14
     -
     - east
     - the same chains, tied low in the RTL, because the chains are stitched after placement

The stream follows AXI4-Stream. A beat moves at a rising edge where ``st_tvalid`` and
``st_tready`` are both high, and a beat once offered is held until it moves. The three beats of a
message come in order and are never interleaved with another message, but ``st_tvalid`` may be
low between them. The message format is in *Kushiro-IQC specification*, section Top and eCPRI
messages.

Register ring
-------------

A flit is 32 bits.

.. list-table::
   :header-rows: 1
   :widths: 20 15 65

   * - Field
     - Bits
     - Meaning
   * - write
     - 31
     - 1 for a write, 0 for a read
   * - done
     - 30
     - set by the node that performed the access
   * - hop count
     - 29:26
     - nodes still to pass before the target
   * - register
     - 25:16
     - register address within the node
   * - data
     - 15:0
     - write data, or read data on the way back

The ring runs from ``ring_in_*`` through the top node (hop 0), then branches 0 to 7 (hop 1 to 8),
and out on ``ring_out_*``. Each node registers the flit, so a flit takes one ``ring_clk`` cycle
per node, nine cycles from ``ring_in_*`` to ``ring_out_*`` at the top.

A node acts only on a flit whose done bit is clear. With hop count zero it performs the access
(a write stores data[15:0], a read returns the register in data[15:0]) and sets done. With
another hop count it passes the flit on with the hop count less one. A flit with done set
passes unchanged. A branch node whose core is in reset does not perform an access addressed to
it, and passes the flit on with done clear and hop count 15. A flit that comes back with done
clear was addressed to no node, or to a branch whose core was in reset. An unknown register
reads as zero and ignores writes, and the access still counts as performed.

.. list-table::
   :header-rows: 1
   :widths: 35 30 35

   * - Node
     - Hop count to send
     - Flit as it comes back at the top
   * - top node
     - 0
     - done set, hop count 0
   * - branch b (0 to 7)
     - b + 1
     - done set, hop count 0
   * - branch b, core in reset
     - b + 1
     - done clear, hop count b + 8
   * - no node
     - 9 to 15
     - done clear, hop count less 9

Numbering by hop count means that the eight partitions are identical and need no strap pins. The
top node performs accesses whatever the state of the core reset, because its registers are on
the ring clock alone.

Branch node registers
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 16 24 8 10 42

   * - Register
     - Name
     - Access
     - Reset
     - Meaning
   * - 0x000
     - ``NODE_ID``
     - RO
     - 0x4942
     - branch node
   * - 0x001
     - ``CARRIER_ENABLE``
     - RW
     - 0
     - bit c enables carrier c
   * - 0x002
     - ``STATUS_MALFORMED``
     - RO
     - 0
     - malformed bursts, saturating at 0xFFFF, cleared by core reset
   * - 0x003
     - ``STATUS_DROPPED``
     - RO
     - 0
     - blocks dropped at the output queue, saturating, cleared by core reset
   * - 0x004
     - ``CONFIG_BUSY``
     - RO
     - 1
     - bit 0 is high while a configuration transfer to the core is due or under way
   * - 0x00F
     - ``SCRATCH``
     - RW
     - 0
     - no effect
   * - 0x010 to 0x01F
     - ``PROFILE0`` to ``PROFILE15``
     - RW
     - 0
     - carrier c's coefficients, c1 in bits 3:0, c2 in bits 7:4, bits 15:8 read zero

Ring registers are reset by the ring reset. ``CONFIG_BUSY`` reads 1 after a ring reset because
the node then has a transfer of its defaults to make.

Top node registers
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 16 24 8 10 42

   * - Register
     - Name
     - Access
     - Reset
     - Meaning
   * - 0x000
     - ``NODE_ID``
     - RO
     - 0x4951
     - top node
   * - 0x001
     - ``RU_ID``
     - RW
     - 0
     - unit ID in bits 4:0, bits 15:5 read zero and ignore writes (from release 1.3)
   * - 0x00F
     - ``SCRATCH``
     - RW
     - 0
     - no effect

The top node registers are reset by the ring reset only. A core reset leaves them as they are.

RU_ID
~~~~~

From release 1.3 ``RU_ID`` holds the unit ID that every message carries in bits 7:3 of the
PC_ID high byte (*Kushiro-IQC specification*, section Unit ID). The framer does not read the
register itself but a copy on ``core_clk``, which loads from it in every core cycle while the
synchronized core reset is asserted and holds otherwise. Software therefore sets the ID as
follows:

1. Drive ``core_rst_n`` low.
2. Write ``RU_ID`` and wait until the write's reply has come back on ``ring_out_*``.
3. Release ``core_rst_n``.

The top node performs the write whatever the state of the core reset, and the reply leaves the
ring eight ring cycles after the write is performed, so the copy has then loaded the settled
value for about 80 ns. Every message after the release carries the new ID. A write at any other
time is performed on the register at once and takes effect in the headers at the next core
reset.

A read returns the ring register, not the copy. After a ring reset alone it reads 0 while the
headers keep the ID in use, and the two agree again after the next core reset.

Configuration crossing
~~~~~~~~~~~~~~~~~~~~~~

Every transfer carries the whole configuration of a branch (``CARRIER_ENABLE`` and the 16
profiles), held in a ring-side shadow from the request until the acknowledge falls. The transfer
has four phases: request up, acknowledge up, request down, acknowledge down. Both ends reset to
idle.

The ring node starts a transfer when a configuration register has been written since the last
transfer began, after a ring reset, and whenever the core reports that its copy is not loaded
(its flag is cleared by core reset and set when a transfer completes). ``CONFIG_BUSY`` stays high
until the core has acknowledged a transfer that holds every write so far. It reads 0 within 16
ring cycles of the last configuration write, or of the end of a reset.

At the core end a transfer wakes the branch gate, applies the new table, pulses
``cfg_enabled_pulse`` for the carriers that became enabled while the gate is open, and only then
acknowledges. A setting written while the branch is idle is therefore in force for the first
burst that wakes it.

Status crossing
~~~~~~~~~~~~~~~

The core end sends ``STATUS_MALFORMED`` and ``STATUS_DROPPED`` to the ring node continuously, one
four-phase transfer after another, so a ring read returns a count at most 11 ring cycles old.
For four ring cycles after ``core_rst_n`` rises, a performed read can still return the count from
before the reset, and for three ring cycles after ``ring_rst_n`` rises a read can return 0.

Where requests meet
-------------------

Delay-line reads and write-backs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The delay-line SRAM has one port. Take a burst of carrier k that follows a burst of carrier j.
The history reads for k start as soon as its first sample is registered and the port is free. If
k's valid bit is clear, nothing is read and the load uses zeros. When k's first pair enters the
filter, the filter's line of j moves to the shadow register and is written back over the next
(TAPS-1)/2 cycles. A write-back that has started always runs to its end, and a load that finds
the port writing waits for it, so reads never cut into a write-back.

The schedule decides what a later read sees. In the sequence j, k, j the write-back of j runs
during the burst of k, and the reads for the second burst of j wait for any write-back still
running. They therefore always find the words of j's write-back, and j's valid bit is set by the
last word of that write-back. When k equals j the filter keeps its live line and nothing is read
or written.

Block-buffer reads and writes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The block buffer has one port and is ping-ponged per carrier. The block writer fills one half of
a carrier's space while the quantizer reads the finished block from the other, and the half
changes when a block completes. Writes always win the port, and a read that loses waits one
cycle. A half is written again only by the block two after the one it holds, whose samples
begin about a burst period after that block completed, while the read-out of a finished block
takes 16 cycles once the quantizer is free. A carrier whose bursts come back to back therefore
never overwrites a block that is still being read. A
malformed burst does not change the half, so its partial block is overwritten by the carrier's
next block and never read.

Output queue read and write
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The output queue has separate read and write ports on one clock. A word is read at the earliest
in the cycle after it was written, and the queue holds at most 125 of its 128 words, so the two
ports never address the same word in one cycle. If they did, the read would return the old word.

Ring write during a configuration transfer
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A write during a transfer is performed on the ring register at once and reaches the core in the
next transfer. The transfer under way carries the shadow taken when it started, and
``CONFIG_BUSY`` stays high until the later transfer has been acknowledged.

A core reset during a transfer returns the core end to idle. The ring node waits until the
acknowledge has fallen and, because the core's copy is no longer loaded, starts a new transfer.
A ring reset during a transfer withdraws the request. The core end drops a transfer that it has
not yet applied, and after the reset the node sends its defaults.

RU_ID and the core reset
~~~~~~~~~~~~~~~~~~~~~~~~

``RU_ID`` changes on ``ring_clk`` and its copy loads on ``core_clk``, so the outcome depends on
when the register changes against the synchronized core reset.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Case
     - Headers
   * - write by the rule in section RU_ID
     - every message after the release carries the new ID
   * - write while the core runs
     - every message keeps the old ID until the next core reset, and from then on carries the value that the register holds at that reset
   * - write while ``core_rst_n`` is low, but released before the reply has come back
     - not defined until the next core reset, because the copy can take the old ID, the new one or a mix of their bits
   * - ring reset alone
     - every message keeps the old ID, and the next core reset loads 0 or a value written since
   * - both resets together, each at least 40 ns
     - the register is cleared within three ring cycles, before the core reset ends, so the copy loads 0
   * - core reset alone
     - the copy loads the register again, so the ID is unchanged

Burst of a carrier being enabled or disabled
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Whether a burst is accepted is decided by the enable in force in the cycle that the input stage
registers its first sample. A change that arrives later in the burst does not affect that burst.
The timing rule for enable and profile changes is in *Kushiro-IQC specification*, section
Configuration in force.

Two flits at one node
~~~~~~~~~~~~~~~~~~~~~

A node takes one flit per ring cycle and passes it on in the next, so flits may be sent on every
ring cycle and come back in the order sent. No node holds or reorders a flit. A ring reset drops
the flits in flight in the nodes that it resets.

Order of messages
~~~~~~~~~~~~~~~~~

The order of messages between branches is free, and a receiver sorts them by PC_ID. Within a
branch the order is kept. Blocks leave a partition in the order of their bursts, across
carriers as well, and the top sends the messages of one branch in that order. The sequence
numbers of one carrier therefore increase in the order of the carrier's messages.
