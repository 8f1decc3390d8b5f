Bench revision, the configuration probe
=======================================

Release 1.3's top left survivor 101 of its control draw (``busy`` of the history control held high
through ``next_pending``, in ``u_branch4``) and survivor 12 of its main draw (the gate's hold
loaded with 3 in place of 7 after activity, in ``u_branch2``). Both change the edge at which a new
carrier enable comes into force, and the partition's ``gate`` run catches 101 because it places a
burst of the flipped carrier on each side of that edge. The top's ``gate`` run never did, so the top
met its bar of 26 of 30 with nothing to spare, and the grade's top missed it by one (run record
"Grade 983, first full pass").

The change
----------

The revised top-level testbench (commit ``5d4173a``, ``tb/revised/iqc_top_tb.sv``) ends its
``gate`` run with the configuration probe on every branch. A write to branch b travels b+1 hops
before its node performs it, so the testbench counts b+2 ring edges after the flit is driven,
takes the next one as the request and edge k as the second core edge after that. Each branch gets
12 probes on carrier 2b+5 (modulo 16): the gate closed, held open by a stray sample at edge k, and
held open by a stray sample 4 to 7 edges before edge k, each with the burst on both sides of the
edge and each twice, so that the carrier is enabled once and disabled once. The last kind also
checks that the gate stays open for the full 8 cycles after a stray sample, which is what survivor
12 breaks. The partition's ``gate`` run gets four probes of that kind after its own eight. The
verification plan describes the probe in section Configuration probe.

Both additions come after the existing sequence of the run. To show that every existing run still
drives the same core-side inputs, we built both benches in a scratch folder with a monitor that
prints the core resets, all branch inputs and ``st_tready`` or ``bo_ready`` at every core edge, and
ran the ``gate`` run at 1.25 ns. At both levels the locked bench's trace is an exact prefix of
the revised one. No other run was changed.

Results
-------

All figures come from the draft runs of commit ``5d4173a`` (bench) and ``b7f0317`` (make rules),
with ``THREADS=4`` and ``MUTANT_JOBS=4``. Counts before the change are those of the locked bench,
release 1.3's from the whole sign-off runs of its record and the grade's from the record of its
first full pass.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - level and period
     - locked bench
     - revised bench
     - make target
   * - release 1.3's top at 1.25 ns, mutants
     - 26 of 30, 19 of 20
     - 27 of 30, 20 of 20
     - ``draft-mutants-iqc_top``
   * - release 1.3's partition at 1.25 ns, mutants
     - 26 of 30, 19 of 20
     - 26 of 30, 19 of 20
     - ``draft-mutants-iqc_branch``
   * - grade's top at 1.25 ns, mutants
     - 25 of 30, 19 of 20
     - 26 of 30, 20 of 20
     - ``draft-mutants-iqc_top_983_1250``
   * - grade's partition at 1.25 ns, mutants
     - 26 of 30, 19 of 20
     - 26 of 30, 19 of 20
     - ``draft-mutants-iqc_branch_983_1250``
   * - release 1.3's top, lines and branches
     - 97.739%, 97.634%
     - 97.739%, 97.634%
     - ``draft-coverage-iqc_top``
   * - grade's top at 1.25 ns, lines and branches
     - 97.374%, 97.495%
     - 97.374%, 97.495%
     - ``draft-coverage-iqc_top_983_1250``
   * - release 1.3's partition, lines and branches
     - 97.26%, 97.105%
     - 97.26%, 97.105%
     - ``draft-coverage-iqc_branch``
   * - top's ``gate`` run at 1.25 ns
     - 63,698 cycles, 1,704 messages
     - 102,882 cycles, 1,752 messages
     - ``draft-bench-iqc_top``
   * - partition's ``gate`` run at 1.25 ns
     - 37,634 cycles, 217 blocks
     - 38,690 cycles, 219 blocks
     - ``draft-bench-iqc_branch``

The mutant check reports the two new catches at the top as::

    12,all,caught,test=gate,"rtl/iqc_gate_ctrl.sv:26: bit 2 of a constant inverted in 'end else if (activity) begin', in the logic of u_branch2.u_gate_ctrl.hold_count ..."
    101,control,caught,test=gate,"rtl/iqc_history_ctrl.sv:256: u_branch4.u_front.u_history.next_pending stuck at 1 in 'next_pending | swap_now', ..."

The survivors left at release 1.3's top are 7, 20 and 25, which the verification plan answers at
the partition. At the grade's top they are the same three and the grade's survivor 7
(``block_clear``), which the run record of the grade's first pass explains. That run ends with
``fail pending/all: nothing fails under the pending row iqc_top_983_1250:mutants:all``, because
the draft configuration has the name that the row covers. The row stays while the locked bench
gives 25 of 30 (``make mutants-1250-iqc_top_983``), and goes when the revision is locked.

Neither partition gains a mutant. Survivor 10 inverts bit 2 of the hold counter's next value
rather than of the constant, so the counter runs 3, 6, 1, 4, 7, 2, 5, 0 after activity and closes
the gate on the same edge as before. It differs only after a core reset, where the gate closes
four cycles early. Planted by hand in a scratch build with the gate probe, it gave 4 mismatches
in the ``gate`` run (cycles 39 to 42, after the power-on reset) and 8 in ``resets`` (the same and
cycles 5586 to 5589), while the scoreboard and the port checks found nothing.

Bench runs of the draft (``draft-bench-LEVEL``):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - level
     - runs passed
     - simulation time of all runs
   * - ``iqc_top`` (1.25 ns)
     - 12 of 12
     - 2.4 s
   * - ``iqc_branch`` (1.25 ns)
     - 11 of 11
     - 0.35 s
   * - ``iqc_top_983`` (1.016 ns)
     - 10 of 12, both ``resets`` runs failing
     - 2.7 s
   * - ``iqc_branch_983`` (1.016 ns)
     - 9 of 11, both ``resets`` runs failing
     - 0.4 s

The simulation time is sign-off's ``rtl_simulation_s``, well inside the 40 s that the command
allows for all runs of a level. The ``resets`` runs fail at 1.016 ns as the locked bench's do, at
the burst meant for edge 3, and are revised separately. The ``gate`` run keeps seed 1, whose ring
edges come no closer than 4 ps to a core edge at 1.016 ns and never coincide with one.

Gate-level runs (``draft-gatesim-LEVEL``, synthesized and final netlists, three random starts and
all ones) passed every run at ``iqc_top`` (24 of 24) and ``iqc_branch`` (22 of 22). At
``iqc_top_983`` and ``iqc_branch_983`` at 1.016 ns every run but ``resets`` passed on both
netlists, the ``gate`` run included.

Survivor 101 seen to fail
-------------------------

``make draft-survivor101-iqc_top`` copies the RTL into the build folder, plants survivor 101 in
``u_branch4`` alone and runs the draft bench on the copy. It passes only when the ``gate`` run is
the one run that fails and names branch 4::

    FAIL  bench        15 of 16 items passed, 54 s
            fail run/test=gate: BENCH FAIL, after: ERROR cycle 82772: branch 4 carrier 13: unexpected block 6290f416... (none pending)

The first probe on branch 4 with the gate closed enables the carrier and starts the burst at edge
k+2. The specification still drops that burst, but the mutant's gate is open, the table is taken
one edge early and the block comes out. With the locked bench on the same copy all 16 items
passed, and the target's check failed as it should. The same plant at 1.016 ns, and survivor 12
planted in ``u_branch2`` at both periods, failed the revised ``gate`` run in a scratch build.

Release 1.3's RU_ID patch
-------------------------

The patch of release 1.3 applies to the revised top bench without fuzz, but hunks 20 to 25 land 86
lines later than written, because the new tasks stand before ``update_models``. It has to be made
again on the merged revision, as *Kushiro-IQC design review* asks in row G9. On a scratch copy patched that way, with the
patched RTL, the ``gate`` run passed at 1.25 and 1.016 ns with all 1,752 messages carrying ID 0.

Open and not checked
--------------------

* Mutants and coverage at 1.016 ns are not measured, because the mutant check draws nothing while
  the ``resets`` runs fail. They wait for the revised resets.
* The partition's survivor 10 and the status sender's survivor (106 of release 1.3, 104 of the
  grade) act only around a core reset and are left to the revised ``resets`` runs.
