Release 1.4
===========

Release 1.4 ships five levels from one commit: release 1.3's partition, release 1.2's top and the
RU_ID change on it (``iqc_branch``, ``iqc_top``, ``iqc_top_ru_id``), and speed grade 983's
partition and top (``iqc_branch_983``, ``iqc_top_983``). The sign-off benches in ``tb/`` are the
revision that the lock now holds, which fixes the benches' own reset timing at 1.016 ns (run
record "Sign-off bench revision"). Release 1.3's layouts and the grade's are unchanged.

The build
---------

``make THREADS=4 SIGNOFF_THREADS=8 STEP_CORES=13 signoff`` ran in a clean clone of commit
``d166b79`` with an empty build folder, an empty ``HOME`` and the lock beside it. It ended::

    steps: 63 in 9529 s wall time, at most 13 cores, 4 threads a step unless named
    63 passed, 0 failed

and exited zero after 2 h 39 min of wall time (``/usr/bin/time``: 16.1 h of user time, at most
14.2 GB in one process). Each step was a make of its own with four threads, and each whole
sign-off run had eight and ran alone in its pool. The five whole runs ended::

    SIGNOFF PASS iqc_branch: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS iqc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS iqc_top_ru_id: 30 passed; not applicable: antenna, rebuilt, faults, record
    SIGNOFF PASS iqc_branch_983: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS iqc_top_983: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The five release runs were first started by hand as ``make THREADS=4 release-LEVEL`` on the same
build, each once its level's whole run had passed, beside the rest of ``make signoff``, and all
five passed. The clone was then brought to ``0806d4b``, whose later commits change only how steps
are started and documents, and ``make -q`` found every final GDS up to date. ``make THREADS=4
STEP_CORES=20 release`` ran the five release runs side by side on the same build, 20 threads on 15 cores, and ended
``5 passed, 0 failed`` after 3,532 s (59 min)::

    SIGNOFF PASS iqc_branch: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS iqc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS iqc_top_ru_id: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS iqc_branch_983: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS iqc_top_983: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``make THREADS=4 STEP_CORES=8 handoff`` on ``d166b79``, once the tops' whole runs had passed,
wrote both hand-offs and read each back (``4 passed, 0 failed`` in 154 s). The excerpts are ``runs/signoff-1.4-LEVEL.txt`` for the five
levels.

The longest steps were the whole runs and the power checks:

.. list-table::
   :header-rows: 1

   * - step
     - seconds
   * - ``eco-check-idle-power``
     - 2037
   * - ``signoff-iqc_top``
     - 1732
   * - ``check-idle-power``
     - 1646
   * - ``signoff-iqc_top_983``
     - 1640
   * - ``signoff-iqc_top_ru_id``
     - 1635
   * - ``grade-check-idle-power``
     - 1551
   * - ``eco-check-top-power``
     - 1369
   * - ``check-top-power``
     - 1022
   * - ``grade-check-top-power``
     - 1000
   * - ``signoff-iqc_branch``
     - 570
   * - ``signoff-iqc_branch_983``
     - 498
   * - ``final-iqc_top_983``
     - 181
   * - ``final-iqc_top``
     - 177

The later commits change only how the steps are started (CI's order and mutant jobs, a ready
step that does not fit holding back the steps after it, and the power checks counted as one core
each in a pool of two) and add documents and records. They change no input of a layout or a
check.

Layouts
-------

Release 1.3's synthesized netlists, final DEFs and final netlists have the SHA-256 of release
1.3's table (run record "Grade 983, closure", which repeats it):

.. list-table::
   :header-rows: 1

   * - file
     - SHA-256, the first 16 digits
   * - ``iqc_branch/synth/synth.v``
     - ``ceb8b3e0489860af``
   * - ``iqc_branch/final/final.def``
     - ``232859cd9fc2bbf5``
   * - ``iqc_branch/final/final.v``
     - ``fdfdbf23c8aa8511``
   * - ``iqc_top/synth/synth.v``
     - ``c1c908eae3051265``
   * - ``iqc_top/final/final.def``
     - ``6a3e474b00815ff7``
   * - ``iqc_top/final/final.v``
     - ``768e866b4541905c``
   * - ``iqc_top_ru_id/synth/synth.v``
     - ``4876c0420ded762f``
   * - ``iqc_top_ru_id/final/final.def``
     - ``2b85d744a49eb6bf``
   * - ``iqc_top_ru_id/final/final.v``
     - ``5aeac62c6b001a5b``

The RU_ID change's synthesis and layout were made with the patch of the revised benches
(``eco/ru_id/ru_id.patch``). The copy that it gives has the same 29 RTL files and the same model,
byte for byte, as the copy made with release 1.3's patch (``diff -r`` of ``rtl/`` and ``model/``
against a copy of ``8a7c7af`` patched with its own patch).

The grade's layouts are those of ``779e274``. The synthesized netlists and final DEFs have the
sums that the closure's whole sign-off reports of that commit name among their inputs, and the
final netlists those of its build:

.. list-table::
   :header-rows: 1

   * - file
     - SHA-256, the first 16 digits
   * - ``iqc_branch_983/synth/synth.v``
     - ``0acb6c4dc7039e3a``
   * - ``iqc_branch_983/final/final.def``
     - ``4e5402ecac23463e``
   * - ``iqc_branch_983/final/final.v``
     - ``aa85740d694e4996``
   * - ``iqc_top_983/synth/synth.v``
     - ``6ca757d154503977``
   * - ``iqc_top_983/final/final.def``
     - ``2e1b7736969604db``
   * - ``iqc_top_983/final/final.v``
     - ``81756db837d9ad79``

The GDS files differ from that build's in their date records only. With the dates of every
BGNLIB and BGNSTR record set to zero, both levels' GDS had the same SHA-256 as that build's
(``8244cc3c4252b6bc`` and ``e6ae020cb7b6b4fe``). The same comparison told release 1.3's partition
from the grade's.

The flow change since ``779e274`` names the grade top's reference register for the stream's extra
output hold (*Kushiro-IQC clocking*, Speed grade 983). The register that it names is the one that
the flow had picked, and every level's final DEF stayed byte-equal.

Whole runs
----------

.. list-table::
   :header-rows: 1

   * - figure
     - ``iqc_branch``
     - ``iqc_top``
     - ``iqc_top_ru_id``
     - ``iqc_branch_983``
     - ``iqc_top_983``
   * - setup at SS
     - +48.6 ps
     - +218.6 ps
     - +205.8 ps
     - +80.0 ps
     - +67.8 ps
   * - hold at FF
     - +9.4 ps
     - +8.9 ps
     - +7.6 ps
     - +8.7 ps
     - +9.7 ps
   * - power at TT
     - 19.13 mW
     - 158.42 mW
     - 158.17 mW
     - 23.43 mW
     - 194.01 mW
   * - IR drop
     - 0.606%
     - 0.861%
     - 0.861%
     - 0.915%
     - 0.970%
   * - die area
     - 10,902 um2
     - 118,229 um2
     - 118,229 um2
     - 11,135 um2
     - 120,530 um2
   * - throughput
     - 400.0 Msps
     - 59.2 Gb/s
     - 59.2 Gb/s
     - 492.13 Msps
     - 72.835 Gb/s
   * - bench runs
     - 15 of 15
     - 16 of 16
     - 16 of 16
     - 15 of 15
     - 16 of 16
   * - gate-level runs
     - 22 of 22
     - 24 of 24
     - 24 of 24
     - 22 of 22
     - 24 of 24
   * - mutants (bar 26 of 30)
     - 26 of 30
     - 27 of 30
     - 27 of 30
     - 26 of 30
     - 26 of 30
   * - control mutants (bar 14 of 20)
     - 19 of 20
     - 20 of 20
     - 20 of 20
     - 19 of 20
     - 20 of 20
   * - lines, branches covered
     - 97.3%, 97.1%
     - 97.7%, 97.6%
     - 97.8%, 97.7%
     - 96.8%, 96.8%
     - 97.4%, 97.5%

The mutant counts are the check's percentages of 30 and of 20. With the revised benches the tops
of release 1.3 catch 27 of 30, one more than with the benches of the earlier lock, as the bench
revision measured on RTL. Their survivors are ``first_ready`` of a block writer stuck at 1, the
block queue's read enable stuck at 1 at the register file's pin, and the test enable of a staging
clock gate of the top stuck at 1. The grade top leaves the same three and ``block_clear`` of the
quantizer rail stuck at 0, which the carry-over proofs show equal to the design (*Kushiro-IQC
verification plan*, Carry-over survivor of the grade's top). Neither grade level has a mutant to
spare.

Own checks
----------

Every own check of both partitions and the three tops passed in ``make signoff``. The figures:

.. list-table::
   :header-rows: 1

   * - check
     - release 1.3's top
     - the RU_ID change
     - grade 983
   * - flat setup at SS, func
     - +48.5 ps
     - +48.5 ps
     - +20.7 ps
   * - flat hold at FF, func and shift
     - +9.4 ps
     - +9.4 ps
     - +8.7 ps
   * - core clock skew and insertion at SS
     - 44.4 and 445.2 ps
     - 43.3 and 445.3 ps
     - 78.2 and 453.4 ps
   * - IR drop of both levels
     - 1.466%
     - 1.466%
     - 1.885%
   * - idle power
     - 4.9%
     - 4.9%
     - 4.2%
   * - the top's own power at TT
     - 8.396 mW
     - 8.407 mW
     - 10.989 mW (bound 11.36 mW)

Scan shift, utilization, layout, RC fit, stage margins and spares passed at every level they
apply to, the four-state runs at the three tops, the reset sweeps on the grade's RTL and netlists
with the sweep that must fail, the RU_ID change's gate runs and proofs, release 1.3's RU_ID tests
on the grade's top at 1.016 ns (``make ru-id-983``), and the lockstep runs against release 1.3.

Hand-offs
---------

Each hand-off holds 40 files and its manifest of 50 rows, and the path check passed. Their SDCs state the
port budgets against virtual clocks (run record "Hand-off constraints and their read-back"). The
read-backs held all 24 judged figures of each within 1 ps of sign-off: the largest difference was
0.351 ps for release 1.3's top (shift setup at TT) and 0.261 ps for the grade's (shift setup at
SS). The grade top's setup in func at SS read 67.801 ps against sign-off's 67.756 ps.

Continuous integration
----------------------

CI (``.ci/run``, which calls ``make THREADS=4 ci``) ran on clean clones with an empty ``HOME``
and the lock beside them, on the 15 cores of the build machine with nothing else running. On
``075209f`` it passed 46 of 46 steps in 1,492 s of wall time. The mutant runs of the three tops,
eight jobs each and listed first, started only at 358, 666 and 947 s, because each waited for
eight free cores while the short steps behind it kept taking them. ``0806d4b`` makes a ready step
that does not fit hold back the steps after it, and gives CI's mutant runs five jobs each, so that
the three tops' runs fit side by side. On ``0806d4b`` CI passed 46 of 46 steps in 872 s of wall
time (14.5 minutes, 7,851 s of user time)::

    46 passed, 0 failed

Every step, with its time and the peak memory of its largest process, from
``build/steps/ci/summary.txt``::

    mutants-iqc_top_983                 442 s   1542 MB
    mutants-iqc_top                     414 s   1387 MB
    mutants-iqc_top_ru_id               412 s   1451 MB
    mutants-iqc_branch_983              135 s    487 MB
    mutants-iqc_branch                  128 s    479 MB
    early-iqc_branch                     82 s    618 MB
    early-iqc_branch_983                 79 s    622 MB
    proofs                               76 s    233 MB
    early-iqc_top                        73 s    785 MB
    early-iqc_top_ru_id                  72 s    761 MB
    equiv-place-iqc_branch               59 s    742 MB
    equiv-place-iqc_branch_983           54 s    602 MB
    early-iqc_top_983                    54 s    786 MB
    coverage-iqc_top_983                 34 s    346 MB
    coverage-iqc_top_ru_id               32 s    317 MB
    coverage-iqc_top                     30 s    346 MB
    function-iqc_top_983                 27 s    309 MB
    function-iqc_top_ru_id               26 s    308 MB
    coverage-iqc_branch                  25 s    351 MB
    coverage-iqc_branch_983              25 s    358 MB
    ru-id-983                            25 s    309 MB
    place-iqc_branch_983                 24 s    511 MB
    function-iqc_top                     23 s    308 MB
    place-iqc_branch                     23 s    496 MB
    lockstep                             21 s    291 MB
    function-iqc_branch_983              21 s    324 MB
    function-iqc_branch                  20 s    324 MB
    equiv-iqc_top                         8 s    656 MB
    equiv-iqc_top_ru_id                   7 s    700 MB
    equiv-iqc_top_983                     7 s    556 MB
    reset-step-iqc_top_983-rtl            6 s    332 MB
    synth-iqc_top                         5 s    383 MB
    synth-iqc_top_ru_id                   5 s    384 MB
    synth-iqc_top_983                     5 s    398 MB
    proofs-broken                         3 s     37 MB
    model-test                            2 s     33 MB
    model-test-ru_id                      2 s     34 MB
    xcheck                                2 s     65 MB
    xcheck-iqc_top_983                    2 s     54 MB
    reset-step-iqc_branch_983-rtl         2 s    113 MB
    reset-step-skip                       2 s    112 MB
    kit                                   1 s     14 MB
    ru_id-source                          1 s     14 MB
    xcheck-iqc_top_ru_id                  1 s     53 MB
    check-floorplan-iqc_branch            1 s     61 MB
    check-floorplan-iqc_branch_983        1 s     59 MB

Every item that the specification asks of CI is among them: lock, design and bench with mutants
and coverage at every level, the main partition of both releases through global placement with
its floorplan check and equivalence, and the early sign-off of every level.

Bench checks seen to fail
-------------------------

The four targets that plant a fault in a copy ran once on the revised benches, on the dev build
of ``5bf369f``, and each passed because its run failed on the fault:

.. list-table::
   :header-rows: 1

   * - target
     - fault
     - run
   * - ``make bench-slip-fail``
     - the burst meant for edge 3 queued one cycle late
     - BENCH FAIL, "the burst meant for edge 3 after the release had not started by then"
   * - ``make bench-skip-fail``
     - transfer step 40 left out
     - BENCH FAIL, 102 of 103 cycles, "no reset start in cycle 40"
   * - ``make trace-fail``
     - a core reset one cycle later in the partition bench
     - first difference at edge 731
   * - ``make survivor101-iqc_top``
     - release 1.3's survivor 101 in branch 4
     - 15 of 16 items, only ``run/test=gate`` failing, on branch 4

Not run
-------

No silicon exists. Release 1.2's own hand-off (``HANDOFF_TOP=iqc_top``) was not written again, and
``make release-1.4`` was not run as one command: its three parts ran as described above on one
clone. The shift mode of the hand-off was read back in the layout tool only. ``make signoff``'s
wall time was taken with the step order of ``d166b79``, in which a ready step that did not fit
could be overtaken by shorter ones; the later order was measured on CI only.
