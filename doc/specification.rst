Kushiro-IQC specification
=========================

Kushiro-IQC compresses the uplink IQ samples of eight antenna branches. Each branch is one
hardened partition, ``iqc_branch``, placed eight times in a row inside the top, ``iqc_top``
(instances ``u_branch0`` to ``u_branch7``, branch 0 at the west). A partition decimates each
carrier by two, groups 16 decimated samples into a block, picks one 4-bit exponent for the
block and quantizes every sample to a 9-bit mantissa with second-order noise feedback. The top
collects the compressed blocks, wraps each one in an eCPRI message and sends it on a 128-bit
AXI4-Stream. A register ring on its own 100 MHz clock sets carrier enables and noise-shaping
profiles.

The kit is ASAP7. The core clock ``core_clk`` runs at 800 MHz (1.25 ns), the ring clock
``ring_clk`` at 100 MHz, and the two are asynchronous. Cycle counts in this document are core
cycles unless they say otherwise.

The RTL, the reference model and the testbench share the arithmetic and the unit contracts
given here. The ports, the register ring and the outcome of requests that meet on one resource
are specified in *Kushiro-IQC interface*. The physical plan is in *Kushiro-IQC floorplan* and
*Kushiro-IQC clocking*.

Names
-----

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Name
   * - Levels (module and sign-off name)
     - ``iqc_branch``, ``iqc_top``; from release 1.3 also ``iqc_top_ru_id`` (module ``iqc_top``),
       and from release 1.4 ``iqc_branch_983`` and ``iqc_top_983`` (modules ``iqc_branch`` and
       ``iqc_top``) for speed grade 983, below
   * - Partition instances in the top
     - ``u_branch0`` to ``u_branch7``, branch 0 at the west
   * - Clocks (port and SDC clock)
     - ``core_clk`` at 800 MHz and ``ring_clk`` at 100 MHz, asynchronous to each other
   * - Resets
     - ``core_rst_n`` and ``ring_rst_n``, asynchronous active-low inputs
   * - Modes
     - ``func``, and ``shift`` (both clocks at 100 MHz on the same ports)
   * - Sizing parameter
     - ``TAPS``, the length of the halfband filter

Targets
-------

These are the block's limits. Other documents refer to them as the specification's limits.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Target
     - Limit
   * - Core clock
     - 800 MHz at SS, 0.63 V, 100 C with OCV, hold also met at FF
   * - Clock uncertainty
     - 35 ps for setup and 8 ps for hold, in every mode
   * - Ring clock
     - 100 MHz, asynchronous to the core clock
   * - Modes
     - functional, and scan shift at 100 MHz, with full scan and clock gating
   * - Throughput
     - 400 Msps after decimation on every branch at once, 59.2 Gb/s of compressed payload at the top
   * - Block latency
     - 40 cycles from the last input sample to the last word out of the partition, without contention
   * - Port budgets
     - 500 ps input delay on the branch inputs, 625 ps each way on the stream, 4 ns on the ring ports
   * - Partition floorplan
     - 53% utilization, twice as tall as wide, branch input on the south edge, output and ring on the north edge
   * - Top floorplan
     - one row of eight partitions, channels of at most 12 um, branch inputs in branch order on the south edge, stream on the north edge, ring on the west edge
   * - Routing layers
     - signals on M1 to M5 in a partition and M1 to M7 at the top, power on M8 and M9
   * - IR drop
     - static, at most 2.5% per rail over both levels, with each SRAM taken as 2 mW
   * - Threshold voltage mix
     - SLVT at most 35% of the cells at each level
   * - Clock tree
     - skew at most 100 ps and insertion delay at most 595 ps from the top clock pin
   * - Idle power
     - standard-cell power with every branch idle at most 15% of the power at full load

The port budgets are applied per level in *Kushiro-IQC clocking*, and the IR-drop limit is
shared between the levels in *Kushiro-IQC floorplan*.

Input samples and bursts
------------------------

An input sample is 32 bits, I in bits 31:16 and Q in bits 15:0, both two's complement. A burst
is 32 samples of one carrier on 32 consecutive cycles, with ``bi_valid`` high throughout,
``bi_first`` high on the first sample only, and the same ``bi_carrier`` on all 32. Bursts may
follow each other with no gap. A carrier's samples form one sequence x[0], x[1], ... across
all of its bursts, and the first sample of every burst has an even index.

A burst is accepted when its first sample is seen with the carrier enabled in the enable table
(the enable in force in the cycle that the input stage registers the first sample). A burst of
a disabled carrier is dropped whole and not counted. It is still framed like any other burst,
so its later samples are not strays, and it is not counted even when it is malformed.

A burst is malformed when, before its 32nd sample, one of these happens:

* ``bi_valid`` is low (a gap), which includes traffic that stops in the middle of a burst,
* ``bi_carrier`` changes,
* ``bi_first`` is high again.

A malformed burst is dropped whole and counted once in ``STATUS_MALFORMED``. In the last case
the new ``bi_first`` starts a new burst in the same cycle. After a gap or a tag change the burst
is closed, so the valid samples that follow without ``bi_first`` are strays, and that includes
the sample whose tag changed. A valid sample outside a burst (no ``bi_first`` and no burst open,
including a 33rd sample) is a stray. Strays are dropped and not counted.

A malformed burst's partial block is discarded and its carrier's history is marked invalid, so
that its next accepted burst uses a zero history. No block of a malformed burst reaches the
quantizer, so the carrier's quantizer errors and stored exponent stay as they were.

Configuration in force
~~~~~~~~~~~~~~~~~~~~~~

The enable and the profile that apply to a burst are those in force at its first sample. An enable
change that arrives after a burst's first sample does not affect that burst or its block. A rising
enable clears the history and the quantizer errors for the next burst of that carrier.

A block stays inside the partition for up to 40 cycles after its last sample, and the RTL reads
the profile only when the block reaches the quantizer. A change to a carrier's enable or profile
is therefore defined only for bursts that start at least 40 cycles after that carrier's last
sample before the change. Such a burst gets the new setting when the change was in force at its
first sample. When a change comes sooner, the outcome for the carrier's next block is not
defined, and a testbench leaves that gap.

Halfband decimator
------------------

``TAPS`` is 19, 23, 27 or 31 (a length of 4m+3). The design uses ``TAPS`` = 31. The integer
coefficients h[0..TAPS-1] are generated by ``model/halfband.py`` into
``rtl/iqc_halfband_pkg.sv`` and ``model/halfband_coeffs.json``. They are symmetric and scaled by
2^15. The centre tap is 16384, the taps at even offsets from the centre are zero, and the
coefficients sum to 32768.

The table gives the taps at odd offsets below the centre, h[0], h[2], ... up to h[(TAPS-3)/2]
beside the centre. The upper half mirrors them (h[TAPS-1-k] = h[k]).

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - TAPS
     - h[0], h[2], ... h[(TAPS-3)/2]
   * - 19
     - 17, -206, 837, -2546, 10090
   * - 23
     - -14, 122, -434, 1151, -2825, 10192
   * - 27
     - 12, -81, 260, -635, 1372, -3001, 10265
   * - 31
     - -10, 58, -171, 393, -795, 1527, -3113, 10303

For output m of a carrier, on each rail separately::

    acc = sum over k = 0 .. TAPS-1 of h[k] * x[2m + 1 - k]
    y[m] = saturate16((acc + 16384) >> 15)        (arithmetic shift, so round half up)

where saturate16 clamps to -32768 .. 32767. One burst gives the 16 outputs y[m0] .. y[m0+15],
where x[2*m0] is the burst's first sample. A sample with a negative index, or one from before a
history invalidation, reads as zero.

A carrier's history is its last TAPS-1 input samples. It is kept in the delay-line SRAM between
bursts, in (TAPS-1)/2 words of two samples, with 16 words reserved per carrier. A valid bit per
carrier, in flip-flops, says whether the SRAM copy is usable. It is cleared by reset, by
enabling the carrier (a rising enable), and by a malformed burst of that carrier.

A history write-back that is pending or running when its carrier is enabled or invalidated still
completes, but leaves the valid bit clear. Only a write-back that started and completed with no
such event in between sets the bit. Enabling a carrier also clears the filter's live state and
any pending write-back when that carrier is the one held in the filter.

When a burst that has already entered the filter turns out malformed while the carrier before it
is still being written back, that carrier's line goes back into the filter from the shadow and
the write-back stops. The carrier is then held in the filter as if the malformed burst had never
come, so a burst of it that follows continues the live line, and a burst of any other carrier
loads its history at once instead of waiting for the write-back.

Exponent
--------

For a sample value v, mag(v) = v for v >= 0 and -v-1 for v < 0. Let M be the largest mag over
the 32 values of a block (16 I and 16 Q). With bitlen(M) the number of bits needed for M
(bitlen(0) = 0), the block exponent is::

    s = max(0, bitlen(M) - 8)        (0 .. 7)

so that every value shifted right by s fits a 9-bit two's complement mantissa.

Noise-feedback quantizer
------------------------

The quantizer works in fixed point with 10 fractional bits (units of 2^-10). Each carrier keeps,
for each rail, two errors e1 = e[n-1] and e2 = e[n-2] (range -512 .. 512) and the exponent of
its last block. At the start of a block both errors of both rails are cleared when the block's
exponent differs from the carrier's stored exponent, or when the carrier has been enabled since
its last block (and after reset). The stored exponent is then updated.

A coefficient code is 4 bits. Bit 3 is the sign (1 for negative), and bits 2:0 give the
magnitude.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Bits 2:0
     - Coefficient magnitude
   * - 1
     - 2^-2
   * - 2
     - 2^-1
   * - 3
     - 2^0
   * - 4
     - 2^1
   * - 0, 5, 6, 7
     - zero

For an error e and a coefficient of magnitude 2^k, the term c*e is e shifted left by k for
k >= 0 and shifted right arithmetically (floor) by -k for k < 0, then negated when the sign is
set.

For each sample x (16-bit) of the block, in order, on each rail::

    xs = x * 2^(10 - s)
    v  = xs + c1*e1 + c2*e2
    w  = v + 512
    q  = w >> 10                     (arithmetic, floor)
    if q > 255:    q = 255,  e = -512
    elif q < -256: q = -256, e = 512
    else:          e = q * 1024 - v  (which is 512 - (w mod 1024), in -511 .. 512)
    e2 = e1
    e1 = e

q is the 9-bit mantissa. The carrier's profile register gives c1 in bits 3:0 and c2 in bits
7:4. Errors carry over to the carrier's next block, and the quantizer runs on every block,
whether or not the packer later drops it.

As an example, profile 0x3C gives c1 = -2 (code 0xC) and c2 = +1 (code 0x3). Then
q = xs + e[n] - 2e[n-1] + e[n-2], so the quantization error is shaped by (1 - z^-1)^2 and moves
away from the centre of the band. Profile 0x00 turns noise shaping off.

Compressed block and partition output
-------------------------------------

A compressed block is 37 bytes. Byte 0 is the exponent (upper nibble zero). The 16 pairs of
9-bit mantissas (I then Q, sample 0 first) form a 288-bit stream, MSB first, which fills bytes
1 to 36, the first bit of the stream being bit 7 of byte 1. The partition sends the block as
five 64-bit words on ``bo_data``, byte 8w+t in bits 8t+7:8t of word w. Byte 37 is the drop
count, and bytes 38 and 39 are zero. ``bo_carrier`` gives the block's carrier on all five words,
and ``bo_last`` marks word 4.

The drop count is the number of blocks of that carrier that the partition dropped since it last
queued a block of that carrier, saturating at 126 (so that the top's sequence step of one plus
the count never wraps an 8-bit sequence number back to a value already used). A block is
dropped whole when the output queue holds 25 blocks at the moment the packer would start
writing it. The packer decides at the 17th edge after the one that samples the burst's 32nd
sample, later if the block waited, and a block is held until the edge that moves its word 4 on
``bo_*``. Each dropped block also counts once in ``STATUS_DROPPED``.

Blocks leave a partition in the order of their bursts.

Block latency
-------------

The latency of a block is the number of ``core_clk`` cycles from the rising edge that samples
the burst's 32nd sample at the ``bi_*`` pins to the rising edge that transfers the block's last
word (``bo_valid``, ``bo_ready`` and ``bo_last`` high) on ``bo_*``. Without contention
(``bo_ready`` high and the queue empty) it is at most 40.

Top and eCPRI messages
----------------------

The top sends each block as one 45-byte message: an 8-byte eCPRI header and the block's bytes
0 to 36 (the drop byte and pads are not sent). Stream byte i is in ``st_tdata`` bits 8i+7:8i
of its beat. Beat 0 carries bytes 0 to 15, beat 1 bytes 16 to 31 and beat 2 bytes 32 to 44 with
``st_tkeep`` = 16'h1FFF and ``st_tlast`` high. Beats 0 and 1 have ``st_tkeep`` = 16'hFFFF.
With ``st_tready`` high and no other message waiting or under way, a message's last beat moves
9 cycles after its block's word 4 moved on ``bo_*``.

The header is the eCPRI common header followed by the two fields of an IQ data message.

.. list-table::
   :header-rows: 1
   :widths: 15 25 60

   * - Byte
     - Field
     - Value
   * - 0
     - revision and C
     - 0x10 (revision 1, C = 0)
   * - 1
     - message type
     - 0x00 (IQ data)
   * - 2, 3
     - payload size
     - 41, big-endian (0x00, 0x29)
   * - 4
     - PC_ID high byte
     - unit ID in bits 7:3 (from release 1.3, below), branch 0 .. 7 in bits 2:0
   * - 5
     - PC_ID low byte
     - carrier 0 .. 15
   * - 6
     - SEQ_ID sequence
     - the sequence number below
   * - 7
     - SEQ_ID E bit and subsequence
     - 0x80 (E = 1, subsequence 0)
   * - 8 .. 44
     - payload
     - block bytes 0 .. 36

The payload size counts the 4 bytes of PC_ID and SEQ_ID and the 37 block bytes.

Each branch and carrier has an 8-bit next-sequence counter, zero after core reset. A message
with drop count d is sent with sequence next + d (mod 256), and next becomes that plus one.
The order of messages of different branches is free. The messages of one branch keep that
branch's block order.

For example, if carrier 5 of branch 2 has just sent sequence 0x40 and its next three blocks are
dropped, the following message carries d = 3 and goes out as 0x44, so the receiver sees a gap of
three. Its next message is 0x45 when nothing more is lost.

Unit ID
~~~~~~~

From release 1.3 the transport block merges the fronthaul of several radio units on one link,
so each message says which unit sent it. Software sets the unit's ID, 0 to 31, in the top node
register ``RU_ID`` (*Kushiro-IQC interface*, section Top node registers), and the top sends it
in bits 7:3 of the PC_ID high byte, above the branch. Branch 2 of unit 5, for example, sends
0x2A in byte 4. With ID 0 every message is bit for bit that of release 1.2.

The framer never reads ``RU_ID`` directly. It keeps a five-bit copy on ``core_clk``, which loads
from ``RU_ID`` in every core cycle while the top's synchronized core reset is asserted and holds
otherwise. Every message between two core resets therefore carries the same ID, and a ring write
or a ring reset alone reaches the headers only at the next core reset. Software writes ``RU_ID``
while the core reset is held, by the rule in *Kushiro-IQC interface*, section RU_ID.

Sizes and margins
-----------------

Throughput
~~~~~~~~~~

A branch input carries one sample on every core cycle, 800 Msps at twice the carrier rate, so a
branch gives 400 Msps after decimation. Three 100 MHz NR carriers at 122.88 Msps each take
368.64 Msps of that. Every burst of 32 input cycles gives one block, so a branch gives 25 million
blocks a second and the eight branches give 200 million.

At the top each block carries 37 bytes of payload (296 bits), which makes 59.2 Gb/s. Each
message takes three beats, so full load needs 600 million beats a second, 75% of the 800 million
that the stream can take at one beat a cycle. The remaining quarter is what lets the framer
catch up after ``st_tready`` has been low. Inside a partition a block is five words per 32
cycles, so ``bo_*`` is busy on 16% of the cycles, and the staging FIFO gives the framer two words
a cycle.

The arbiter grants in round-robin order from the branch after the last one granted. Messages
granted before a branch's block was waiting go out first: up to two from the framer and, after
``st_tready`` has been low, one more from the stream slice. At most nine messages of other
branches (27 beats) therefore go out while a branch has a block waiting, which is less than the
32 cycles in which a branch makes its next block.
With ``st_tready`` high the output queue of a partition therefore holds only one or two blocks.

Latency budget
~~~~~~~~~~~~~~

The 40-cycle limit is spent as follows. The figures are the plan's. The testbench measures the
RTL's own count.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Stage
     - Cycles
   * - Input stage
     - 2
   * - Burst FIFO
     - 1
   * - Halfband filter
     - 6
   * - Exponent
     - 1
   * - Block buffer read
     - 2
   * - Sample issue to the quantizer
     - 16
   * - Quantizer
     - 3
   * - Packer
     - 2
   * - Output queue
     - 2
   * - Output register
     - 1
   * - Total
     - 36

This leaves 4 cycles against the limit. The 16 cycles of sample issue are set by the one-cycle
error feedback of the quantizer and cannot be shortened.

Memories and port occupancy
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each partition holds three ASAP7 platform macros behind the project's wrappers
(``iqc_sram_256x64`` and ``iqc_rf_128x64``). Their Liberty is typical-only, so every figure that
depends on their timing or power is an estimate.

.. list-table::
   :header-rows: 1
   :widths: 18 22 30 30

   * - Memory
     - Macro
     - Organization
     - Accesses per 32-cycle burst at full rate
   * - delay line
     - ``fakeram_256x64``, one port
     - 16 words per carrier, two samples a word
     - (TAPS-1)/2 reads and as many writes when the carrier changes, none when it repeats
   * - block buffer
     - ``fakeram_256x64``, one port
     - address {carrier, ping-pong bit, word 0 to 7}
     - 8 writes and 8 reads
   * - output queue
     - ``fakeregfile_128x64``, one read and one write port
     - 25 blocks of five words (125 of 128 words)
     - 5 writes and 5 reads

The delay line is the busy port. When a burst follows a burst of another carrier, the port
reads the new carrier's history and writes back the old one, both within the 32 cycles of the
burst.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - TAPS
     - Words per carrier (of 16 reserved)
     - Delay-line accesses per burst
     - Free delay-line cycles per burst
   * - 19
     - 9
     - 18
     - 14
   * - 23
     - 11
     - 22
     - 10
   * - 27
     - 13
     - 26
     - 6
   * - 31
     - 15
     - 30
     - 2

Because the reads and the write-back of one carrier change fit in one burst at every allowed
length, a late start does not carry over into the next burst. A malformed burst adds no change of
its own, because its carrier's swap is undone as soon as it ends while the write-back runs. The block buffer uses 16 of 32
cycles at every length. Its writes always win the port, and since they come at most every other
cycle, the reads of a finished block keep ahead of the quantizer.

Burst FIFO depth
~~~~~~~~~~~~~~~~

The burst FIFO holds the samples that arrive before the burst's first pair can enter the filter.
That is the time of the history load, (TAPS-1)/2 reads and one more cycle, so the FIFO peaks at
(TAPS-1)/2 + 1 samples. A burst that starts in the same cycle as a malformed burst ends
(``bi_first`` cutting it) waits one cycle more, while the carrier before the malformed burst is
restored to the filter. No load waits behind a write-back, so these are the peaks in every case.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - TAPS
     - Peak (samples)
     - Peak after a burst cut by ``bi_first`` (samples)
   * - 19
     - 10
     - 11
   * - 23
     - 12
     - 13
   * - 27
     - 14
     - 15
   * - 31
     - 16
     - 17

A depth of 32 covers every case with room to spare. After the first pair enters, the filter takes
a pair a cycle while one sample arrives, so the FIFO empties within the burst. Without contention
the burst's block then leaves 32 cycles after its last sample, whatever came before it. The peaks
above are those that the partition's latency bench reads from the FIFO's pointers around short
malformed bursts (``make latency-malformed``).

Output queue and drop count
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The output queue takes 25 whole blocks (125 words of the 128-word macro). At full load with
``st_tready`` held low, one branch keeps 26 or 27 blocks besides a message already under way on the
stream: the queue's 25, the eight words of the branch's staging FIFO, and the beats held in the
stream slice. At one block per 32 cycles they fill in about 830 to 860 cycles, or about 1 us. From
then on blocks are dropped, because the front end cannot be stalled.

The drop count saturates at 126 so that a receiver can read every step in SEQ_ID as a forward
gap. A receiver compares consecutive sequence numbers modulo 256 and takes a difference of 1 to
127 as new messages with a gap. A step of 128 would be ambiguous, and with a count of 255 the
step would be 256, which repeats the previous number and looks like a duplicate. With the count
at most 126, the step is at most 127. The count fits in 7 bits, so bit 7 of byte 37 is zero.
``STATUS_DROPPED`` keeps counting past the saturation.

Cell count
~~~~~~~~~~

The estimates are 26,000 cells per partition and 14,000 for the top's own logic. The cell
limits of the sign-off configuration are ceilings at twice these figures, because synthesis
settings alone move the count by about half. The filter length moves the size most. The filter
has (TAPS+1)/4 constant multipliers per rail, fed by symmetric pre-adds, so each step of TAPS by
4 adds one multiplier per rail and two words of delay line per carrier. Throughput is the same
at every allowed length. ``TAPS`` is chosen after the first synthesis from its cell count, and
the outline of *Kushiro-IQC floorplan* follows from that synthesis.

Unit contracts inside the partition
-----------------------------------

These are the signals between the units of ``iqc_branch``. ``core_clk`` is the free-running
clock and ``gated_clk`` the output of the branch clock gate.

The halfband filter sends decimated samples to the block writer on ``gated_clk``.

.. list-table::
   :header-rows: 1
   :widths: 30 15 55

   * - Signal
     - Width
     - Meaning
   * - ``dec_valid``
     - 1
     - one decimated sample
   * - ``dec_carrier``
     - 4
     - its carrier
   * - ``dec_index``
     - 4
     - 0 .. 15 within the block, in order
   * - ``dec_i``, ``dec_q``
     - 16 each
     - y[m], two's complement
   * - ``dec_abort``
     - 1
     - discard the partial block of ``dec_carrier``, never together with ``dec_valid``

The core end of the configuration crossing drives these signals.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Signal
     - Clock
     - Meaning
   * - ``cfg_enable[15:0]``
     - ``core_clk``
     - carrier enable table
   * - ``cfg_profile[127:0]``
     - ``core_clk``
     - carrier c's profile in bits 8c+7:8c (c1 in 3:0, c2 in 7:4)
   * - ``cfg_enabled_pulse[15:0]``
     - one cycle
     - carriers that went from disabled to enabled, with the gate open in that cycle

Two one-cycle pulses go into the core end of the status crossing. ``stat_malformed`` comes from
the input stage once per malformed burst, and ``stat_dropped`` from the packer once per dropped
block.

Branch clock gate
~~~~~~~~~~~~~~~~~

Everything behind ``gated_clk`` stops while the branch is idle, and idle power depends on exactly
when the gate opens and closes. Here cycle n is the ``core_clk`` cycle that follows rising edge n,
so a register written at edge n holds its new value in cycle n. The gate's enable is high in cycle
n+1 when the synchronized core reset is high in cycle n+1, or when any of cycles n-7 to n had
activity or reset. An enable that is high in cycle n lets edge n+1 through to the gated
registers. The gate therefore opens in the cycle after the first activity and stays open for 8
cycles after the last one (``HOLD_CYCLES`` in ``iqc_gate_ctrl``), and for 8 cycles after a core
reset.

Activity is the OR of the five terms below.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Term
     - High in cycle n when
   * - ``in_wake``
     - the first input register holds a valid sample, that is ``bi_valid`` was high at edge n (low during core reset)
   * - ``in_busy``
     - ``in_wake`` is high, the input stage offers a sample or an abort to the burst FIFO (in the cycle after that sample's ``in_wake``), or the burst FIFO holds samples that the filter has not read
   * - ``hb_busy``
     - a burst's history load is due or running (from the cycle after its first sample is offered until its first pair enters the filter), the swap in the cycle after that pair enters, the cycle after each delay-line read, a write-back (the (TAPS-1)/2 - 1 cycles after the swap, 14 at TAPS 31), or a pair or an abort is in any of the filter's five stages
   * - ``bk_busy``
     - the block writer holds a decimated sample or an abort, a finished block waits or is issued to the quantizer (16 cycles), its words are fetched, or a first word is read, a sample is in any of the quantizer's three stages, the packer hands a word or a drop decision to the queue, or the output queue holds a block (from the cycle after its word 0 is written to the edge that moves its word 4 on ``bo_*``)
   * - ``cfg_wake``
     - the core end of the configuration crossing has seen a request and not yet applied it (below)

A burst that arrives at an idle branch has ``bi_valid`` sampled at edge n. ``in_wake`` is high in
cycle n, the enable in cycle n+1, and edge n+2 is the first gated edge, the one that writes the
first sample into the burst FIFO. The input stage is two registers deep on ``core_clk``, so no
sample is lost while the gate opens. When the last word of the last block moves at edge m and
nothing else is in flight, the enable is high up to cycle m+7 and low from cycle m+8. A stray
sample or a burst of a disabled carrier gives only ``in_wake``, so when edge n samples its last
valid cycle the enable is high up to cycle n+8 and low from cycle n+9.

The gate never delays work, because every unit that holds work holds one of the terms. A burst
that finds the partition empty, with no block inside and no input sample in the 64 cycles before
its first sample, therefore gives its block exactly 32 cycles after its last sample (counted as
in Block latency) while ``bo_ready`` stays high, as it would with the gate held open.

A configuration transfer wakes the gate before it changes the table. The ring node raises its
request at the ring edge after the one that performs a write to ``CARRIER_ENABLE`` or a
``PROFILE`` register, when no transfer is due or under way (``CONFIG_BUSY`` low). The core end's
two-stage synchronizer sees the request at the second core edge after that ring edge, edge k, with
the two clocks never rising together. ``cfg_wake`` rises at edge k+1, and the new table is taken
at the first later edge that follows a cycle with the gate open. That is edge k+2 when the gate
is open in cycle k+1, and edge k+3 when the wake has to open it. The table is in force in the
cycle after that edge, so on an idle branch a burst whose first sample is sampled at edge k+2 is
still judged by the old enable and one sampled at edge k+3 by the new. ``cfg_wake`` falls at the
edge after the table is taken, which keeps the gate of an idle branch open from cycle k+2 to
cycle k+11.

Resets
------

``core_rst_n`` and ``ring_rst_n`` are asynchronous active-low inputs. Each is synchronized by two
flip-flops in every partition and in the top, and every flip-flop uses a synchronous reset, so
both clocks must run while a reset is low.

Take edge 1 as the first rising edge of a clock at which its reset input is sampled high. The
logic of that domain leaves reset after edge 2, and a port of that domain accepts a transfer
sampled at edge 3 or later. A domain enters reset at the third edge after its reset pin falls, so
a transfer sampled at the first two edges may still be performed. A transfer sampled from that
third edge up to edge 2 after the release is ignored.

Minimum length
~~~~~~~~~~~~~~

Each reset must be held low for at least 40 ns (32 core cycles and 4 ring cycles), which covers
the two-stage synchronizers of both clocks, the branch gate's opening and one cycle of
synchronous reset. In ring cycles the count is tight. The synchronizer takes two edges, the
domain then needs one edge in reset, and the pin can fall just after an edge, which costs up to
one more cycle. The same 40 ns are 32 core cycles, far more than the core's own synchronizer,
the gate (which opens on the edge after the synchronized reset) and one edge of reset need.

The core reset must also be seen on the ring clock. The ring node of a branch learns of the core reset through its own two-stage synchronizer on ``ring_clk``, and
40 ns leave it at least one ring edge that sees the reset. That edge is what makes the node
refuse accesses. A shorter core reset can fall between two ring edges, and the
configuration-loaded flag described below makes the node send the registers again even then. Both four-phase crossings need no extra length, because their ends reset to idle
and each end waits for the other side's level to fall before it starts again.

Core reset alone
~~~~~~~~~~~~~~~~

A core reset alone clears the core logic: the pipelines, the burst FIFO, the output queue's
pointers, the history valid bits, the quantizer's stored errors, the drop counts, the sequence
counters, the status counters, the core copy of the configuration (all carriers disabled) and
the core ends of both crossings. SRAM contents are not cleared. From release 1.3 ``RU_ID``
keeps its value, and the framer's copy of the unit ID loads it while the reset is asserted.

The ring registers keep their values, and the ring node sends all of them to the core again once
the core has left reset, so the core's copy never depends on how many writes came before. The
core keeps a configuration-loaded flag, cleared by core reset and set when a transfer completes,
and the ring node starts a transfer whenever the flag is clear. Until that transfer completes,
every carrier is disabled, so a burst that starts at edge 3 is accepted by the input stage and
then dropped as a burst of a disabled carrier. ``CONFIG_BUSY`` reads low again once the core
holds the ring registers.

While a branch's core is in reset, an access addressed to that branch's node is not performed.
The node passes the flit on with done clear and hop count 15, so no later node can perform it.
The node sees the core reset through its synchronizer, so the refusal starts and ends up to two
ring cycles after the core's own reset. An access near either end may be performed or refused,
and the done bit of the returning flit says which.

Ring reset alone
~~~~~~~~~~~~~~~~

A ring reset alone clears the ring nodes (registers to their defaults, flits in flight dropped)
and the ring ends of both crossings. After it ends, each node sends its default registers to the
core (all carriers disabled), and the core keeps running. Blocks already in a partition are
finished and sent, and the carriers must be configured again before new bursts are accepted.

From release 1.3 a ring reset alone also clears ``RU_ID`` to 0. The framer's copy keeps the ID in
use, so the messages of live traffic keep their unit ID, and the next core reset loads the
register's value then (0, or what software has written since). Until that core reset a read of
``RU_ID`` can differ from the ID in the headers.

Modes
-----

In ``func`` both clocks run at their own rates. In ``shift`` both clocks run at 100 MHz on the
same ports and ``scan_en`` is high. Scan is full mux-D scan, and the clock gates take ``scan_en``
on their test enable, so every gated register shifts. A partition has eight core chains and one
ring chain, and the top joins the matching chains of the eight partitions in branch order and
adds chains of its own. Chains stay within one clock domain, and no chain ends on the first
stage of a synchronizer. The chain ports are listed in *Kushiro-IQC interface*.

RTL freeze
----------

The RTL is frozen at commit ``a72a791``, the last change that a run called for (the staging clock
gates, from the idle-power check). From then on every RTL change needs a reason from a report, a
review or a failing test, and the run records name it. For release 1.1 the top reads its staging
FIFOs over two chained buses (commit ``0a2ad33``, run record "Staging FIFOs over their
partitions"). The equivalence check proves the new top equal to the frozen one, so every port and
register behaves as before, cycle for cycle. For release 1.5 the partition's history control
restores the carrier before a short malformed burst (commit ``614967e``, run record "Block latency
after a short malformed burst"). That changes when blocks leave, not what they hold.

The die areas are goals of the limits: at most 10,950 um2 for ``iqc_branch``, which is 53%
utilization of the frozen design's cells, taps and macros, and at most 118,800 um2 for
``iqc_top``, the row of eight at that outline. The outlines below meet them.

.. list-table::
   :header-rows: 1
   :widths: 25 35 40

   * - Level
     - Die
     - From
   * - ``iqc_branch``
     - 73.872 x 147.960 um, 10,930 um2
     - 53% utilization (52.76% on the routed layout of release 1.5), twice as tall as wide
   * - ``iqc_top``
     - 653.616 x 181.170 um, 118,416 um2
     - one row of eight partitions with 8.26 um channels, a 4 um south strip and a 28 um north strip

Speed grade 983
---------------

Radio units with four 100 MHz NR carriers on a branch need 4 x 122.88 = 491.52 Msps after
decimation, and at one input sample a cycle that takes a core clock of 983.04 MHz. Speed grade
983 is the same block at that clock, constrained at 1.016 ns. Its function, ports, pins and
functional cycle behaviour are those of release 1.3, ``RU_ID`` included, and both levels are
implemented again. Release 1.3, the 800 MHz grade, stays as released and is rebuilt from the
same commit.

Names and shared files
~~~~~~~~~~~~~~~~~~~~~~

The modules keep the names ``iqc_branch`` and ``iqc_top``, because the locked benches instantiate
those. Only the levels carry the grade, in their sign-off configurations, design files, build
folders and layout settings.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Item
     - Grade 983
   * - Levels
     - ``iqc_branch_983`` and ``iqc_top_983`` (modules ``iqc_branch`` and ``iqc_top``)
   * - RTL
     - every file of ``rtl/``, with a file of the same name in ``rtl/grade983/`` taken in its
       place. Only changed modules stand there, and ``rtl/`` itself is release 1.3's
   * - Layout settings
     - ``flow/LEVEL.tcl`` of the grade reads release 1.3's settings of its module and then
       changes only what the grade needs. Every stage script is shared
   * - Constraints
     - ``constraints/iqc_branch_983.*.sdc`` and ``constraints/iqc_top_983.*.sdc``, release 1.3's
       with the core period and the one-cycle bounds at 1016 ps
   * - Sign-off
     - ``signoff/iqc_branch_983.toml`` and ``signoff/iqc_top_983.toml``, each including the
       grade's locked limits
   * - Build
     - ``make signoff`` builds both levels to GDS beside release 1.3's three, and runs both whole
       sign-offs and our own checks of the grade

Targets
~~~~~~~

The grade's limits differ from the block's only where the clock sets them. Everything not listed
here is as in the Targets section above.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Target
     - Limit at grade 983
   * - Core clock
     - 983.04 MHz, constrained at 1.016 ns, at SS 0.63 V 100 C with OCV, hold also met at FF,
       35 ps and 8 ps of uncertainty. The ring clock and scan shift stay at 100 MHz
   * - Throughput
     - 491.5 Msps after decimation on every branch at once, 72.7 Gb/s at the top
   * - Block latency
     - 32 cycles, exactly as in release 1.3
   * - Port budgets
     - unchanged: 500 ps on the branch inputs, 625 ps each way on the stream, 4 ns on the ring
       ports and on every port in shift. Crossings and asynchronous inputs are bound by one core
       cycle, 1.016 ns, the ``RU_ID`` crossing included
   * - Power
     - at TT and full load at most 25.8 mW for a partition, with each SRAM taken as 2.5 mW, and
       214 mW for the top. That is release 1.3's figure scaled by 983.04/800, plus 10%. Idle
       power at most 15% of full load
   * - IR drop
     - at most 1.0% in a partition and 1.5% at the top, 2.5% per rail over both levels
   * - Partition layout
     - routed under the kit's line-end rules, as the top already is
   * - Floorplan
     - the rules of the block: 53% utilization, twice as tall as wide, release 1.3's pin edges
       and order, one row of eight with channels of at most 12 um

Cycle behaviour
~~~~~~~~~~~~~~~

For the same inputs, every functional output of the grade gives the same value on the same cycle
as release 1.3 in ``func``. The grade's RTL changes move logic across existing registers and
form terms a cycle ahead, and none adds a register on a path between ports. Scan chains, their
lengths and ``scan_out`` follow the grade's own layout.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - File in ``rtl/grade983``
     - Change
   * - ``iqc_quantizer.sv``
     - The next block's error sources (carry-over from the block ahead, or the carrier's stored
       errors) are chosen while its first sample is still at the quantizer input, and
       registered. A write-back that lands on the same edge is taken by a bypass
   * - ``iqc_qz_rail.sv``
     - The rails add 12-bit terms. An inverted term's upper bits are all ones, worth -4096 in
       the 20-bit sum, and that part is folded into the block constant, which grows from 13 to
       15 bits. The loop's carry out of bit 11 picks the upper bits or their increment, each
       with its range check already done
   * - ``iqc_halfband.sv``
     - The line source of each word (live line, shadow or zero) is decoded when the pair is
       registered, one select pair per word, in place of two flip-flops that fanned out to
       about 700 multiplexer inputs
   * - ``iqc_stream_slice.sv``
     - Every next value is formed from registers for both levels of ``st_tready``, which only
       selects at the end, and the output register is split into nine lanes (eight of 16 data
       bits, one for ``st_tkeep`` and ``st_tlast``), each with its own copy of ``st_tvalid`` and
       its own load enable
   * - ``iqc_stage_fifo.sv``
     - The first and second read selects are registered from the next read pointer, so each
       read multiplexer takes its select straight from a flip-flop
   * - ``iqc_top.sv``, ``iqc_framer.sv``, ``iqc_top_ring_node.sv``
     - ``RU_ID`` as in release 1.3 (Unit ID above), written in the RTL rather than drawn on
       spare cells

The block latency stays 32 cycles, and the throughput at 1.016 ns is 492.13 Msps a branch and
72.835 Gb/s at the top on the locked benches.

Resets at the grade's clock
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The reset rules of the Resets section hold unchanged. The 40 ns minimum is 39.4 core cycles at
1.016 ns, still far more than the core side needs. After a core reset alone, the ring node has
usually raised its request while the core was still in reset, so the configuration is in force
again from edge 4. A burst sampled at edge 3 is dropped, and one sampled at edge 4 or later is
taken once the core holds the configuration again (by the time ``CONFIG_BUSY`` reads low), usually
from edge 4, exactly as in release 1.3 at either clock.

RTL freeze of grade 983
~~~~~~~~~~~~~~~~~~~~~~~

The grade's RTL is frozen at commit ``f3aadbd``, the top's changes, which followed the
partition's at ``21c4a67``. The first full pass of both levels called for no further RTL change
(run record "Grade 983, first full pass"). From then on every change of a grade file needs a
reason from a report, a review or a failing test. For release 1.5 the grade's filter takes the
history control's restore (commit ``614967e``), and the figures below are those of release 1.5's
layouts (run record "Release 1.5").

.. list-table::
   :header-rows: 1
   :widths: 16 16 10 18 24 16

   * - Level
     - Cells (um2)
     - Taps (um2)
     - Macros (um2)
     - Die
     - Utilization
   * - ``iqc_branch_983``
     - 4,026.3
     - 48
     - 1,685.4
     - 74.682 x 149.580 um, 11,171 um2
     - 52.70% of the core
   * - ``iqc_top_983``
     - 4,510.1 of its own
     - 53
     - 89,367 (eight partitions)
     - 660.474 x 182.790 um, 120,728 um2
     - 78.39% of the core

Release 1.3's outlines do not hold as a drop-in. On release 1.3's partition core the grade's
final layout reached 53.86%, above the band, so both outlines are derived again by the rules of
*Kushiro-IQC floorplan* (Speed grade 983), and the die areas above are those that the grade's
limits should take, with the same room for rounding as release 1.3's: at most 11,185 um2 for
``iqc_branch_983`` and 121,110 um2 for ``iqc_top_983``.
