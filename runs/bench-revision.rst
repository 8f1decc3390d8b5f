Sign-off bench revision
=======================

The draft of the sign-off benches' next revision, ``tb/revised``, fixes two faults in the timing
of the locked benches that show only at the grade's 1.016 ns clock: the ``resets`` runs put the
burst that they mean for edge 3 on edge 4, and the ``transfer`` run leaves cycles of a
configuration transfer without a reset start. Both are faults of the benches, not of the design.
Every figure below comes from the draft benches of commit ``0b9572b``, which no later commit of
this record changes, run with ``make THREADS=4 MUTANT_JOBS=4`` and the target named beside it, as
the Makefile has them from ``af85fa0`` and with the trace monitors of ``7fa83c0``. These are trial runs
of the draft and not sign-off.

The faults
----------

The locked ``core_reset(40.0)`` lowers ``core_rst_n`` a quarter period after a rising edge,
raises it 40 ns later and queues the next branch inputs in the same time step. At 1.25 ns the
40 ns are 32 periods, the release lands before the falling edge, and the first queued sample is
driven at that falling edge and sampled at edge 1. At 1.016 ns they are 39.37 periods, the release
lands after the falling edge, and every queued sample slips one cycle. The burst meant for edge 3
is then sampled at edge 4, where the configuration is in force again, and the partition takes it
as the specification allows. The locked bench fails on release 1.3's RTL and on the grade's alike
(``make draft-bench-iqc_branch_983`` before the change)::

    fail run/test=resets,seed=1: BENCH FAIL, after: ERROR cycle 902: branch 0 carrier 0: unexpected block 534f8627... (none pending)

The locked ``transfer`` run starts each reset at the launching falling ring edge plus
``(hop + 1) * 10 + 0.1 + k * 1.25`` ns. At 1.016 ns a step of 1.25 ns is 1.23 core cycles, and the
ring edges move 160 ps a ring cycle against the core edges, so the cycle in which a start lands,
counted from the launching ring edge, skips some cycles and repeats others. A probe module
compiled beside the locked partition bench (kept out of the project) counted the cycle of every
start from the last rise of ``ring_in_valid``. The 84 core resets fell in 77 of the 103 cycles
between the first start and the last, with 7 cycles taking two, and the 84 ring resets in 79, with
5 taking two.

The changes
-----------

Resets. The pins keep the specification's 40.0 ns and stay asynchronous. After a core release
the bench takes the next rising edge as edge 1, the first that samples the reset high, and
queues the inputs from there. The mid-traffic step of ``resets`` still draws its burst at the
release, so that the random stream keeps the order that it had in the locked bench, but puts it
into the queue a quarter period after edge 1, behind one idle cycle. A quarter period after edge
3 it checks that every partition model started that burst at edge 3 and dropped it. The branch
model records the edge at which a burst starts for this (``start_edge`` in the package).

New cases. After the existing sequence of ``resets`` come four core resets in mid-traffic, with
a burst whose first sample is sampled at edge 3, which must be dropped, or at edge 4, which must
be taken, each with the release a quarter or three quarters of a period after a rising edge.
For edge 4 the models take the configuration after edge 3, because the ring node raised its
request during the reset and the core applies it at edge 4. The new task ``core_reset_at``
places the release, keeping the 40.0 ns length.

Transfer. Each reset starts a quarter period after core edge ``launch + arrival + k``, where
``launch`` is the edge count at the launching ring edge and ``arrival`` is the number of whole
core periods in ``(hop + 1) * 10 + 0.1`` ns. At 1.25 ns this is the same cycle as the locked start
at every step. The start comes 83 ps earlier than the locked one, and with seed 1 no ring edge
lies in between, so a ring reset is also seen at the same ring edges. The sweep covers 105 ns at
either period, 84 steps at 1.25 ns as before and 103 at 1.016 ns. Each start is counted in the
cycle that the bench's edge counter gives when the pin falls, and the run prints the count for
each reset kind and fails on a cycle without a start.

Housekeeping. Every new variable is set in the main sequence or before its first use. A run fails
when a ring edge meets a core edge, which at 1.016 ns happens for seeds 5 and 13 modulo 16. The
benches use seeds 1, 2 and 3. The configurations that ``make draft-CHECK-NAME`` writes are named
``draft_NAME``, because the open rows of ``signoff/pending`` describe the locked benches. With the
old name every passing draft bench at 1.016 ns failed with
``nothing fails under the pending row iqc_branch_983:bench:run/test=resets,*: remove the row``.

Input traces at 1.25 ns
-----------------------

``make draft-trace`` runs the locked bench and the draft on release 1.3's RTL at 1.25 ns with a
monitor beside the bench (``tb/trace``) that writes ``core_rst_n``, ``scan_en``, the ready input
and every branch input at each rising core edge, and ``scripts/compare_traces.py`` compares them
run by run. Every existing run drives the same core-side inputs on the same edges. The two
``resets`` runs are equal up to the edge where the locked test returns and then go on with the
new cases.

.. list-table::
   :header-rows: 1

   * - run
     - partition (edges compared)
     - top (edges compared)
   * - ``workload``
     - equal, 7,810
     - equal, 8,866
   * - ``idle``
     - equal, 3,564
     - equal, 4,668
   * - ``random``, seeds 1, 2 (and 3 at the top)
     - equal, 4,610 and 4,818
     - equal, 5,762, 5,706 and 5,707
   * - ``resets``, seeds 1 and 2
     - equal, 6,304 each, then 2,136 more in the draft
     - equal, 22,288 each, then 8,936 more in the draft
   * - ``transfer``
     - equal, 108,090
     - equal, 246,322
   * - ``malformed``
     - equal, 6,690
     - equal, 9,514
   * - ``ring``
     - equal, 1,236
     - equal, 6,092
   * - ``gate``
     - equal, 37,634
     - equal, 63,698
   * - ``drops``
     - equal, 15,010
     - equal, 17,026

Runs of the draft
-----------------

.. list-table::
   :header-rows: 1

   * - target
     - period
     - result
   * - ``draft-bench-iqc_branch``
     - 1.25 ns
     - 15 of 15, ``bench_branch_msps=400 bench_block_latency_cycles=32 bench_idle_from_ns=892.5 bench_idle_to_ns=4392.5``, as in release 1.3
   * - ``draft-bench-iqc_top``
     - 1.25 ns
     - 16 of 16, ``bench_stream_gbps=59.2 bench_branch_msps=400 bench_load_from_ns=6532.5 bench_load_to_ns=10372 bench_idle_from_ns=2272.5 bench_idle_to_ns=5772.5``, as in release 1.3
   * - ``draft-gatesim-iqc_branch``
     - 1.25 ns
     - 22 of 22
   * - ``draft-gatesim-iqc_top``
     - 1.25 ns
     - 24 of 24
   * - ``draft-bench-iqc_branch_983``
     - 1.016 ns
     - 15 of 15 (13 of 15 with the locked bench), 492.13 Msps, latency 32 cycles
   * - ``draft-bench-iqc_top_983``
     - 1.016 ns
     - 16 of 16 (14 of 16 with the locked bench), 72.835 Gb/s, 492.13 Msps
   * - ``draft-gatesim-iqc_branch_983``
     - 1.016 ns
     - 22 of 22
   * - ``draft-gatesim-iqc_top_983``
     - 1.016 ns
     - 24 of 24
   * - ``draft-bench-iqc_branch_1016``
     - 1.016 ns
     - 15 of 15
   * - ``draft-bench-iqc_top_1016``
     - 1.016 ns
     - 16 of 16

The gate-level runs start from three random states and from all ones, on the synthesized and on
the final netlist. The transfer counts, from the bench runs' logs, are the same for both kinds of
reset and at both levels:

.. list-table::
   :header-rows: 1

   * - period
     - core resets
     - ring resets
   * - 1.25 ns
     - 84 of 84 cycles of the sweep
     - 84 of 84
   * - 1.016 ns
     - 103 of 103
     - 103 of 103

The new cases of ``resets`` passed at both periods and both levels, on the RTL and on both
netlists of each level run at the gate level.

.. list-table::
   :header-rows: 1

   * - target
     - mutants, all (bar 26 of 30)
     - mutants, control (bar 14 of 20)
     - lines (bar 90%)
     - branches (bar 90%)
   * - ``draft-mutants-iqc_branch_983``, ``draft-coverage-iqc_branch_983``
     - 26 of 30
     - 19 of 20
     - 96.8%
     - 96.8%
   * - ``draft-mutants-iqc_branch``, ``draft-coverage-iqc_branch``
     - 26 of 30
     - 19 of 20
     - 97.3%
     - 97.1%
   * - ``draft-mutants-iqc_top_983``, ``draft-coverage-iqc_top_983``
     - 25 of 30, fails
     - 19 of 20
     - 97.4%
     - 97.5%
   * - ``draft-mutants-iqc_top``, ``draft-coverage-iqc_top``
     - 26 of 30
     - 19 of 20
     - 97.7%
     - 97.6%

Both partition counts meet the bar of 26 exactly, as release 1.3's locked bench did. The
survivors are the block writer's ``read_pending_first`` with its first-word test stuck at 1, one
bit of the gate's hold count, the packer's carrier load, the filter's ``busy`` stuck at 0 and, in
control logic, the status sender's reset stuck at 0. We did not run the locked bench's mutants in
this pass, so whether the new checks catch more than it did is not known. Release 1.3's top
keeps 26 of 30, and its five survivors are those that *Kushiro-IQC verification plan* lists for
the locked bench (Survivors of the change's mutant runs).

Runs seen to fail
-----------------

Each of these targets builds a broken copy in the build folder, runs it, and passes only when the
run fails on the planted fault.

``make draft-trace-fail`` delays the mid-traffic core reset of the locked partition bench's
``resets`` run by one cycle and compares it with the locked bench::

    FAIL  test=resets,seed=1: first difference at edge 731: locked 061817851ce, draft 161817851ce

``make draft-slip-fail`` queues the draft's edge-3 burst one cycle late, at 1.016 ns on the
grade's partition::

    ERROR cycle 839: branch 0: the burst meant for edge 3 after the release had not started by then
    ERROR cycle 902: branch 0 carrier 0: unexpected block 534f8627... (none pending)

``make draft-skip-fail`` leaves out step 40 of the transfer sweep::

    transfer core: 102 of 103 core cycles of the sweep got a reset start (cycles 0 to 102 after the write reaches its node)
    ERROR cycle 151546: transfer core: no reset start in cycle 40

The guard against a ring edge on a core edge failed, run by hand on the grade's partition at
1.016 ns with ``+test=ring``, at seeds 5 and 13 (``ERROR cycle 859: a ring edge meets a core edge
at this seed and period``), and passed at seeds 4 and 6.

Bench time
----------

The sign-off command asks for all runs of a level together to stay under 40 s. Summed over the
simulator's own wall times in the bench logs at 1.016 ns, the draft's 11 partition runs take 0.9 s
and the 12 top runs 5.3 s on the RTL (0.6 s and 3.8 s at 1.25 ns). At the gate level one start
of the 11 partition runs takes 38 to 40 s on the final netlist and 8 to 12 s on the synthesized
one at 1.016 ns, of which ``transfer`` takes 16 to 20 s. One start of the 12 top runs takes 42 to
44 s on the final netlists and 10 to 12 s on the synthesized ones, of which ``transfer`` takes 16
to 19 s. These wall times were taken with a load average of 20 to 31 on the 15 cores, and at
1.25 ns the same top runs took 65 to 79 s on the final netlists under that load, so they give the
order of the time rather than a figure to hold to.

Open and not run
----------------

* The grade's top misses the bar of 26 by one at 1.016 ns with the draft
  (``draft-mutants-iqc_top_983``), as it did at 1.25 ns with the locked bench.
  Its survivors are the grade's ``block_clear`` stuck at 0 in the quantizer rail, which no port
  reaches, and the five of release 1.3's top (the block writer's ``first_ready``, the gate's hold
  count, the output queue's ``ren_in``, the branch clock gate's ``SE`` and the history control's
  ``busy``). The top's bench has no configuration probe yet, which should reach the last of
  these, and the top's counts are to be measured again once the probe is in the draft.
* The sweep starts one ring period after the write has passed the nodes before its target, as
  the locked one did. At the partition the first 9 cycles after the launching ring edge, in which
  the node samples and performs the write, therefore get no start in this run. The grade's own
  reset sweeps start at the launch, and measured an undisturbed transfer of the partition from
  cycle 0 to cycle 74 after the launching ring edge at 1.016 ns
  (``make reset-step-iqc_branch_983-rtl``), which ends well before cycle 111, the last of this
  sweep.
* The edge-4 case rests on the ring node raising its request while the core is in reset, which
  the specification calls usual. It held in every run here.
* The locked benches' count of 77 and 79 of 103 cycles comes from a one-off probe and not from a
  make target.
