Sign-off bench revision
=======================

The draft of the sign-off benches' next revision, ``tb/revised``, fixes two faults in the timing
of the locked benches that show only at the grade's 1.016 ns clock: the ``resets`` runs put the
burst that they mean for edge 3 on edge 4, and the ``transfer`` run leaves cycles of a
configuration transfer without a reset start. Both are faults of the benches, not of the design.
It also gives the top's ``gate`` run the partition's configuration probe, and release 1.3's RU_ID
patch is made again on it. The figures below come from the merged draft of ``56e4ae9``, which no
later commit changes, with the make rules of ``a4d9a0a``, run with ``make THREADS=4
MUTANT_JOBS=4`` and the target named beside each. The grade levels ran on their RTL freeze
(``f3aadbd``) and, at the gate level, on the layouts named in the table. These are trial runs of
the draft and not sign-off.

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

Configuration probe at the top
------------------------------

Release 1.3's top left survivor 101 of its control draw (``busy`` of the history control held
high through ``next_pending``) and survivor 12 of its main draw (the gate's hold loaded with 3 in
place of 7 after activity). Both move the edge at which a new carrier enable comes into force.
The partition's ``gate`` run catches 101 because it places a burst of the flipped carrier on each
side of that edge, and the top's never did.

The draft's top ``gate`` run ends with that probe on every branch. A write to branch b travels
b+1 hops before its node performs it, so the bench counts b+2 ring edges after the flit is
driven, takes the next one as the request and edge k as the second core edge after it. Each
branch gets 12 probes on carrier 2b+5 (modulo 16): the gate closed, held open by a stray sample at
edge k, and held open by a stray sample 4 to 7 edges before edge k, each with the burst on both
sides of the edge and each twice, so that the carrier is enabled once and disabled once. The last
kind also checks that the gate stays open for the full 8 cycles after a stray sample, which
survivor 12 breaks. The partition's ``gate`` run gets four probes of that kind after its own
eight. Both come after the existing sequence of the run.

``make draft-survivor101-iqc_top`` copies the RTL into the build folder, plants survivor 101 in
``u_branch4`` alone and runs the draft on the copy. It passes only when the ``gate`` run is the one
run that fails and names branch 4::

    FAIL  bench        15 of 16 items passed, 34 s
            fail run/test=gate: BENCH FAIL, after: ERROR cycle 82772: branch 4 carrier 13: unexpected block 6290f416... (none pending)

With the locked bench on the same copy all 16 items passed.

Release 1.3's RU_ID patch
-------------------------

Release 1.3's patch has hunks in ``test_resets``, ``test_transfer``, ``clear_ring_shadow`` and
``update_models``. On the merged draft 23 of its 25 hunks of the top bench applied at offsets of 6
to 266 lines and two failed, where the draft changed their context (the end of ``test_random``
with the start of ``test_resets``, and the end of ``test_transfer``). Those two were placed by
hand and the patch was written again from the patched copy as ``eco/ru_id/ru_id.revised.patch``.
It adds and removes exactly the lines of release 1.3's patch. Both patches are now applied with
no fuzz, and a hunk at any offset fails the copy. Applied to a copy of the locked benches with one
line added, release 1.3's patch stopped the copy on hunks 24 and 25 at offset 1.

``make draft-ru-id-rtl`` compares the draft's RU_ID copy with the RU_ID copy, and their 29 RTL
files and the model are equal byte for byte, so release 1.3's RU_ID synthesis and equivalence
read the same files. A framer with one added line failed it. The rebuild of release 1.3 from a
clean checkout with its SHA-256 table is in the run record "Grade 983, closure".

Input traces at 1.25 ns
-----------------------

``make draft-trace`` runs the locked bench and the draft on release 1.3's RTL at 1.25 ns with a
monitor beside the bench (``tb/trace``) that writes ``core_rst_n``, ``scan_en``, the ready input
and every branch input at each rising core edge, and ``scripts/compare_traces.py`` compares them
run by run. ``make draft-trace-iqc_top_ru_id`` does the same for the RU_ID copy's locked bench
and the draft's RU_ID copy, on the RU_ID RTL with its vectors. Every existing run drives the same
core-side inputs on the same edges, at all three levels (11 of 11, 12 of 12 and 12 of 12). The
``resets`` and ``gate`` runs are equal up to the edge where the locked test returns and then go
on with the new cases and probes.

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
     - equal, 37,584, then 1,056 more in the draft
     - equal, 63,648, then 39,184 more in the draft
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
     - 16 of 16, ``bench_stream_gbps=59.2 bench_branch_msps=400``, as in release 1.3
   * - ``draft-bench-iqc_top_ru_id``
     - 1.25 ns
     - 16 of 16, ``bench_stream_gbps=59.2``, as in release 1.3
   * - ``draft-gatesim-iqc_branch``, ``draft-gatesim-iqc_top``, ``draft-gatesim-iqc_top_ru_id``
     - 1.25 ns
     - 22 of 22, 24 of 24 and 24 of 24, on release 1.3's netlists
   * - ``draft-bench-iqc_branch_983``
     - 1.016 ns
     - 15 of 15 (13 of 15 with the locked bench), 492.13 Msps, latency 32 cycles
   * - ``draft-bench-iqc_top_983``
     - 1.016 ns
     - 16 of 16 (14 of 16 with the locked bench), 72.835 Gb/s, 492.13 Msps
   * - ``draft-bench-iqc_branch_1016``, ``draft-bench-iqc_top_1016``
     - 1.016 ns
     - 15 of 15 and 16 of 16 on release 1.3's RTL

The gate-level runs start from three random states and from all ones, on the synthesized and on
the final netlist. Those of the grade's levels on the closure layouts are in the run record
"Grade 983, closure". The transfer counts, from the bench runs' logs, are the same for both kinds
of reset and at both levels:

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

Mutants and coverage of the merged draft, each level at its own period:

.. list-table::
   :header-rows: 1

   * - level
     - period
     - mutants, all (bar 26 of 30)
     - mutants, control (bar 14 of 20)
     - lines (bar 90%)
     - branches (bar 90%)
     - locked bench
   * - ``iqc_branch_983``
     - 1.016 ns
     - 26 of 30
     - 19 of 20
     - 96.76%
     - 96.84%
     - nothing drawn, since two runs fail
   * - ``iqc_top_983``
     - 1.016 ns
     - 26 of 30
     - 20 of 20
     - 97.37%
     - 97.49%
     - nothing drawn, since two runs fail
   * - ``iqc_branch``
     - 1.25 ns
     - 26 of 30
     - 19 of 20
     - 97.26%
     - 97.11%
     - 26 of 30, 19 of 20
   * - ``iqc_top``
     - 1.25 ns
     - 27 of 30
     - 20 of 20
     - 97.74%
     - 97.63%
     - 26 of 30, 19 of 20
   * - ``iqc_top_ru_id``
     - 1.25 ns
     - 27 of 30
     - 20 of 20
     - 97.76%
     - 97.66%
     - 26 of 30, 19 of 20

The targets are ``draft-mutants-NAME`` and ``draft-coverage-NAME``. At release 1.3's top the probe
catches survivors 12 and 101 in ``test=gate``. The grade's top keeps four survivors at 1.016 ns:
the grade's ``block_clear`` in the quantizer rail, which the carry-over proofs show to be equal to
the design, the block writer's ``first_ready`` stuck at 1, which the proof ``writer_pending``
shows to have no effect, the output queue's ``ren_in`` stuck at 1 and the branch clock gate's
``SE`` stuck at 1, which reach no port of the top (*Kushiro-IQC verification plan*, survivors).
The partition's five survivors at 1.016 ns are the block writer's first-word test stuck at 1, bit 2
of the gate's hold count, the packer's carrier load, the filter's ``busy`` stuck at 0 and, in
control logic, the status sender's reset stuck at 0. Planted by hand, the hold-count mutant moved
the gate's enable only in the four cycles after a core reset, which no port shows.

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

``make draft-survivor101-iqc_top`` and the strict patch application are shown above.

The guard against a ring edge on a core edge failed, run by hand on the grade's partition at
1.016 ns with ``+test=ring``, at seeds 5 and 13 (``ERROR cycle 859: a ring edge meets a core edge
at this seed and period``), and passed at seeds 4 and 6.

Bench time
----------

The sign-off command asks for all runs of a level together to stay under 40 s. On the merged
draft at 1.016 ns its ``rtl_simulation_s`` reads 0.45 s for the 11 partition runs and 3.03 s for
the 12 top runs (``draft-bench-iqc_branch_983``, ``draft-bench-iqc_top_983``). Before the probe
was merged, the simulator's own wall times summed to 0.9 s and 5.3 s, with the machine loaded.
The gate-level figures below were taken on the draft of ``0b9572b``, before the probe. At the gate level one start
of the 11 partition runs takes 38 to 40 s on the final netlist and 8 to 12 s on the synthesized
one at 1.016 ns, of which ``transfer`` takes 16 to 20 s. One start of the 12 top runs takes 42 to
44 s on the final netlists and 10 to 12 s on the synthesized ones, of which ``transfer`` takes 16
to 19 s. These wall times were taken with a load average of 20 to 31 on the 15 cores, and at
1.25 ns the same top runs took 65 to 79 s on the final netlists under that load, so they give the
order of the time rather than a figure to hold to.

Open and not run
----------------

* Both grade levels meet the bars at 1.016 ns with no mutant to spare. The survivors left at the
  top reach no port, and those at the partition are listed above.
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
* Gate-level time at 1.016 ns was taken under heavy load and gives the order of the time only.
* The draft is not in the lock. The locked benches in ``tb/`` stay as they are until it is.
