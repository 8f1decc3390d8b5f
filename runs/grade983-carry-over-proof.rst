Grade 983, proof of the carry-over survivor
===========================================

The grade top's mutant run at 1.25 ns left survivor 7, which holds ``block_clear`` at 0 where the
grade's rail takes a block's stored errors (run record "Grade 983, first full pass"). It can only
matter when a block's first sample reaches the quantizer in the cycle after a sample with index
15. The record argued from the input rate that the partition never does this, but no proof was
written. The proofs in ``tb/formal`` now show it from the branch input, and the verification plan
(Speed grade 983, Carry-over survivor of the grade's top) says what they prove and assume.

We first put the whole path into one model on both clocks (input stage, gate control and cell,
burst FIFO, history control, filter and block writer, with data cut away, about 220 state bits)
and ran PDR on it. After 20 minutes it was still timing out in frame 47::

    engine_0: Timing out on output 0 in frame 47 (retrying in next anytime pass).

The front half alone on one clock, and the input stage with the FIFO and a free read on both
clocks, ran the same way (frames 32 and 63). The hard part is the bound on how long the history
load holds a burst's first pair, which ties the FIFO's pointers to counts in the history control.

The fix was to split the path where the units meet and state the bound as a rule of its own. The
history control alone, with every input free, admits a burst's first pair at most 30 cycles after
the burst starts (29 fails, at step 57). The FIFO then needs only that rule and the input stage's
offer rule, and k-induction closes at depth 4 once 22 invariants about its pointers are asserted
with the property. The other three parts are quick for PDR. ``sh tb/formal/run_proofs.sh`` on
``7fd6c9a``, in the build folder's ``formal``:

.. list-table::
   :header-rows: 1

   * - proof
     - result
     - seconds
   * - ``history_admission``
     - PASS (PDR)
     - 1
   * - ``input_pushes``
     - PASS (PDR, both clocks)
     - 6
   * - ``fifo_spacing``
     - PASS (k-induction, depth 4)
     - 3
   * - ``filter_stream``
     - PASS (PDR)
     - 8
   * - ``quantizer_carry_over``
     - PASS (PDR)
     - 37
   * - the three earlier proofs
     - PASS
     - 7
   * - all eight
     - 
     - 68

::

    summary: successful proof by k-induction.
    quantizer_carry_over_no_spacing ... failed assertion ... quantizer_carry_over.sv:67.7-67.72 step 34

``run_proofs.sh --broken`` passes on that failure of the writer's proof without the spacing rule.
To see how close the FIFO comes, a cover run of ``fifo_spacing`` (not kept) asked for the longest
run of pairs behind a block's last pair. At step 62 a burst whose first pair waited the full 30
cycles left the FIFO on 16 cycles in a row, and the next burst, started right behind it, followed
with 14 pairs in a row before its 15th pair was written. That is two pairs short of the block
that the mutant needs.
Three more checks failed as they should, once each in a scratch copy: the input stage's proof with
``in_wake``, ``push`` and ``abort`` taken out of the gate's activity (step 19), the filter's proof
without the spacing rule on its input (step 37), and the admission bound at 29.

.. list-table::
   :header-rows: 1

   * - survivor 7 of the grade's top
     - before
     - after
   * - evidence that the partition never reaches it
     - argument from the input rate, lockstep runs
     - five unbounded proofs from the branch input
   * - assumptions
     - one sample a cycle, 32-sample bursts
     - a core reset first, the gate cell latching its enable while the clock is low
   * - mutant check at 1.25 ns
     - 25 of 30 against a bar of 26
     - unchanged, the survivor is equal to the design

The mutant check still counts the survivor, so its row in ``signoff/pending`` stays. Not checked:
TAPS other than 31, and release 1.3's filter file, whose control logic is the grade's.
