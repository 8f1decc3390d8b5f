Block latency after a short malformed burst
===========================================

A full burst that followed a short malformed burst left the partition up to 45 cycles after its
last sample, against the specification's 40 (section Block latency). The input is legal: a full
burst of carrier j, a few samples of carrier k cut by ``bi_first`` or by a gap, then a full burst
of carrier m, a third carrier or j again, with ``bo_ready`` high and the queue empty. Contents,
drop counts and SEQ_ID were right. Only the time was wrong, and the same RTL is in both
partitions, so release 1.3's and the grade's tops were both affected.

The figures come from the partition's latency bench (``make latency-malformed``, 372 scenarios
against the reference model's latency case) on the RTL of ``52dd134`` and on that of ``e982f96``,
the last commit before the fix.

Cause
-----

k's first pair entered the filter as soon as its history was ready: at once with an invalid
history, or after the 15 reads with a valid one. That swap moved j's line into the shadow and
started its write-back, 15 cycles that always ran to their end. When k then ended malformed,
m's load waited in ``LOAD_WAIT`` for the write-back and only then read its 15 words, so m's first
pair entered the filter about 30 cycles after m's first sample. At TAPS 31 the delay line has two
free cycles in a burst, so a second carrier change inside one burst cannot be absorbed::

    LATENCY TAPS 31 case A, cut by first, m new: worst m 45 (k 3 samples), 5 of 31 over 40, worst j 32, 0 over
    LATENCY TAPS 31 case B, cut by first, m new: worst m 45 (k 17 samples), 5 of 31 over 40, worst j 32, 0 over
    FAIL latency TAPS 31: 54 errors

Fix
---

When the burst that has taken the filter ends malformed while the carrier before it is still
being written back, the history control now restores that carrier. One edge after the abort it
stops the write-back, makes the carrier live again as kept, and cancels a load of it that started
with the abort, so a following burst of it continues the live line. In the next cycle the filter
shifts the shadow back into its line. To make that a plain shift, the shadow takes the outgoing
line turned by one word at the swap, with its newest word in slot 0, and the filter takes slot 0
as the pair (``rtl/iqc_history_ctrl.sv``, ``rtl/iqc_halfband.sv`` and the grade's
``rtl/grade983/iqc_halfband.sv``, commit ``614967e``). The write-back reads the shadow with the same
turn. A load of any other carrier then starts at once.

Two other forms were tried first. Copying the shadow into the line through a new input of every
line register added 92 um2 to the partition's synthesized cells and took its die to 11,106 um2,
over the limit of 10,950. With the turned shadow and a select on the line's newest word, the
partition's synthesis came out 31 um2 larger, most of it in the mapping of the line registers'
inputs. Loading slot 0 through the pair register gave 11.8 um2, and that form stands. The grade's
partition keeps the select on the newest word (12.1 um2), because its line selects are decoded
per word for its 1.016 ns clock.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure, TAPS 31
     - before (``e982f96``)
     - after (``52dd134``)
   * - worst block latency, k cut by ``bi_first``
     - 45 (k 3 samples invalid, k 17 valid)
     - 32
   * - worst block latency, k cut by a gap
     - 44
     - 32
   * - blocks over 40 cycles
     - 54 errors at TAPS 31, 6 at TAPS 27
     - none at any length
   * - burst FIFO peak
     - 30 samples
     - 17 samples
   * - both partitions' blocks against the model
     - match
     - match

Every block of the bench now leaves exactly 32 cycles after its last sample, and the bench
checks that, since none of its blocks meets contention. It passes at TAPS 31, 27, 23 and 19 on
both partitions (release 1.3 and the grade). The locked partition bench passes on the new RTL
(``make function-iqc_branch``), and so do the front unit bench at TAPS 23 and 31 and the proofs.

Mutants
-------

The restore added two lines to the mutant draw of ``iqc_branch``, and both survive: the hold term
of ``pair_swap`` stuck at 0 (the filter then selects its line, not the shadow, in cycles whose
sums are never taken) and the first terms of the filter's ``busy`` stuck at 0 (covered by the
branch gate's 8-cycle hold, as the proof ``gate_filter_busy`` shows). Sign-off's prover leaves
both undecided. With the four survivors that release 1.4 already had, the draw of all modules
caught 24 of 30 against the bar of 26::

    FAIL  mutants      1 of 2 items passed, 142 s
            fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent, 2 set aside)

Three attempts followed, each a better test, since neither the design nor the draw may change for
a mutant. The latency bench became an extra bench of both partitions' sign-off, and then checked
that every block leaves exactly 32 cycles after its last sample. Neither caught a survivor of the
partition's draw, though in the grade's draw the latency bench catches the cancelled load of the
restored carrier (``restore`` stuck at 0 in the cancel), which the locked bench misses. A contention
bench (``tb/unit/iqc_contention_tb.sv``) then put cut bursts 1 to 3 cycles after full ones, where
the block writer's idle-cycle writes delay the word reads of the block before, and caught that
survivor (``in_valid`` stuck at 1 in ``block_member``). The partition ends at 25 of 30 and the
grade's at 27 of 30. A proof that ``pair_swap``'s hold reaches no output of the filter, on a copy
of the filter with the hold removed, did not converge in 20 minutes and was not kept.

The partition's miss stands in ``signoff/pending``, so its whole run and those of the tops above
it end SIGNOFF OPEN. At a release the extra benches do not count: by the locked benches alone the
partition catches 80.0% and the grade's 83.3%, against 85%.
