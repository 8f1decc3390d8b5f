Grade 983, first full pass
==========================

Both grade levels went through scan, the clock tree, routing, the ECO round and GDS on the grade's
RTL at its freeze (partition RTL of ``21c4a67``, top RTL of ``f3aadbd``, layouts built from those
commits with ``make THREADS=8 final-iqc_top_983``), with the partition on its derived outline.
Each level then had a whole ``signoff run`` (``make THREADS=4 signoff-iqc_branch_983`` and
``signoff-iqc_top_983``), flat timing across the hierarchy, and our own checks with
``CHECK_TOP=iqc_top_983``. Neither level is signed off: both whole runs end with open items, which
stand in ``signoff/pending`` with their reasons.

Layout stages
-------------

.. list-table::
   :header-rows: 1

   * - level
     - placed
     - after the tree
     - routed, flow
     - hold, flow
     - router violations
     - die
   * - partition
     - +82.7 ps
     - +78.9 ps
     - +75.1 ps
     - +9.2 ps
     - 0
     - 74.574 x 149.310 um
   * - top
     - +108.6 ps
     - +7.6 ps
     - +27.0 ps
     - +11.8 ps
     - 0
     - 660.366 x 182.520 um

The top loses 100 ps when its tree goes in: its stream outputs launch from the slice, which is
clocked about 60 ps after the registers that set the mean arrival, and they then carry one hold
buffer each from the flow's 60 ps of extra output hold.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - partition
     - top
   * - setup at SS
     - 0 ps, 35 ps uncertainty
     - +80.0 ps
     - +46.4 ps
   * - hold at FF
     - 0 ps, 8 ps uncertainty
     - +8.7 ps
     - +11.4 ps
   * - power at TT, full load
     - 25.8 mW, 214 mW
     - 23.43 mW
     - 194.05 mW
   * - static IR drop
     - 1.0%, 1.5%
     - 0.915%
     - 0.970%
   * - own registers' skew at SS
     - 100 ps
     - 16.0 ps
     - 19.0 ps
   * - DRC beyond the stock classes
     - none
     - none, and no M4.S.3, M4.S.4 or M4.S.5 in the 36 windows drawn
     - none, and no M4.S.3, M4.S.4, M4.S.5 or M5.S.5 in the 255 windows drawn
   * - cells after synthesis
     - 52,000 and 28,000
     - 19,845
     - 24,456
   * - throughput
     - 491.5 Msps, 72.7 Gb/s
     - 492.13 Msps
     - 72.835 Gb/s
   * - block latency
     - 32 cycles
     - 32 cycles
     -

The partition's whole run ended ``SIGNOFF OPEN iqc_branch_983 (not signed off): 24 passed; open:
bench, coverage, mutants, gatesim``. The top's ended ``SIGNOFF FAIL iqc_top_983 (not signed off):
23 passed; failed: crossings; open: bench, coverage, mutants, gatesim, levels``. Its crossing
check found the RU_ID crossing unlisted::

    fail unlisted/func: 5 crossings with no [[crossing]] entry: u_ring_node.ru_id[4] (ring_clk) to u_framer.unit_id[4] (core_clk).

The configuration now lists it as static, with release 1.3's rule, and ``signoff run
signoff/iqc_top_983.toml --only crossings`` on the same build passes
(``PASS  crossings    6 of 6 items passed``). ``levels`` is open because the partition's report
is open.

Flat timing
-----------

Flat timing of the whole hierarchy with sign-off's extraction (``check-flat-timing``) passes in both
modes: setup +13.3 ps at SS in ``func`` and hold +8.7 ps at FF. The worst setup endpoint is
``st_tdata[15]``. The stream paths, from the same sessions:

.. list-table::
   :header-rows: 1

   * - paths
     - setup at SS, func
     - hold at FF, func
     - hold at FF, shift
   * - slice to ``st_tdata``
     - +13.3 ps
     - +22.0 ps
     - +14.7 ps
   * - slice to ``st_tkeep``
     - +27.7 ps
     - +21.7 ps
     - +14.4 ps
   * - ``st_tready`` into the slice
     - +33.7 ps
     - +33.2 ps
     - +33.2 ps

``st_tready`` now meets the 625 ps budget with 33.7 ps to spare, where release 1.3's slice would
have missed by 15 ps (design review G1). The stream outputs keep 14 ps of hold above their need at
FF in shift, so the flow's 60 ps of extra output hold is about 14 ps more than this layout needs.
Its cause stands as in release 1.3: at FF the top's tree sits before the partitions' registers.
The margin was not changed in this pass.

Clock arrival over every core register of the hierarchy (``check-clock-arrival-flat``): skew
81.9 ps and insertion 457.8 ps at SS, 62.9 and 349.9 ps at TT, 52.9 and 289.7 ps at FF, against
100 and 595 ps.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan shift, partition
     - passed, 9 chains (eight of 783 to 785 flops, one of 384)
   * - scan shift, top
     - passed, 14 chains (eight of 6,264 to 6,280, one of 3,072, four of 1,590, one of 56)
   * - floorplan and chain check
     - passed at both levels, after the chain walk was taken to 64 repair cells: the top's ring chain has 17 in series on its scan input, and the walk had stopped at 16 and called the chain broken while the shift simulation passed it
   * - utilization and SLVT
     - partition 52.85% (band 52.58 to 53.24%), SLVT 5.8%; top SLVT 1.5%
   * - RC fit
     - partition 1.3% median and 2.9% at the 95th percentile, top 1.0% and 2.9%
   * - stage margins
     - passed at both levels; no endpoint that met at one stage missed by more than 30 ps later
   * - spares
     - passed: release 1.2's plan of 544 spares in eight clusters holds on the grade's top
   * - reset sweeps (G2)
     - 75 of 75 core cycles of a transfer for each reset kind at both levels, on the RTL and the netlists; the run without step 40 fails on the count
   * - lockstep against release 1.3
     - 12 runs passed; the broken copy failed all 8 it runs
   * - IR split
     - 1.886% over both levels, limit 2.5%
   * - idle power (bench at 1.016 ns, 1 ps precision)
     - 4.3% of full load at TT (3.420 against 80.393 mW of standard cells), limit 15%
   * - top power at full load
     - the top's own cells 11.055 mW without the unused spares, bound 11.36 mW (release 1.3's 8.407 mW scaled by 983.04/800, plus 10%); the partitions' cells 69.339 mW over eight

The staging FIFOs took 1,226 placement buffers (922 in release 1.3), counted by
``scripts/repair_buffers.tcl`` on the final top. Their cause was not traced in this pass.

The locked bench at 1.016 ns
----------------------------

At both levels the locked bench passes every run at 1.016 ns but ``resets`` with seeds 1 and 2,
on the RTL and on both netlists, and fails those on release 1.3's unchanged RTL too::

    fail run/test=resets,seed=1: BENCH FAIL, after: ERROR cycle 902: branch 0 carrier 0: unexpected block 534f8627... (none pending)

The bench's ``core_reset(40.0)`` lowers ``core_rst_n`` a quarter period after an edge and raises it
40 ns later. At 1.25 ns that is 32 periods, so the release lands before the falling edge and the
burst that the bench queues next is sampled at edge 3, which the specification drops. At 1.016 ns
it is 39.37 periods, the release lands after the falling edge, and every queued sample slips a
cycle, so the burst is sampled at edge 4. The ring node raised its request during the reset (8.6 ns
before the release at 1.016 ns, 11.3 ns at 1.25 ns), so the core captures the configuration at edge
4 at either clock, and a burst at edge 4 is accepted, as the specification allows. A trace of the
run showed the core taking the configuration at the same edge at both clocks, and the bench's own
gate model agreeing with the RTL in every cycle while its scoreboard failed.

Two RTL changes make the bench pass: resetting the request's synchronizer with the core, or
starting the transfer only after the core leaves reset. Both move the configuration's return by
two cycles or more after every core reset, so both break cycle-exactness with release 1.3 (the
lockstep bench diverged in 2 of 8 runs with the second), and neither was taken. With a run failing,
the mutant check draws nothing and coverage is not counted, so both run at 1.25 ns on the grade's
RTL instead (``make mutants-1250-LEVEL``, ``coverage-1250-LEVEL``).

.. list-table::
   :header-rows: 1

   * - level
     - mutants, all
     - mutants, control
     - lines
     - branches
   * - partition
     - 26 of 30 (bar 26)
     - 19 of 20
     - 97.0%
     - 97.1%
   * - top
     - 25 of 30 (bar 26)
     - 19 of 20
     - 97.4%
     - 97.5%

The top's run misses its bar by one. The new survivor 7 holds ``block_clear`` at 0 where the
grade's quantizer rail takes a block's stored errors, which matters only when a block of the same
carrier is still in stage 2. The partition never issues such blocks: one input sample a cycle
gives a carrier at most one block in 32 cycles, and a block issues in 16, and the lockstep runs
counted no such carry-over in about 1.7 million cycles. Put into a copy by hand, the mutant fails the
quantizer's own lockstep bench on both seeds. It stays listed, since no test at the ports reaches
it and no proof of the bound was written. The other survivors are release 1.3's.

Release 1.3's RU_ID bench and vectors on the grade's top (``make ru-id-983``): all 12 runs pass at
1.25 ns. At 1.016 ns the two ``resets`` runs stop at the same edge-4 burst, before their RU_ID
steps, and the other 10 pass.

Release 1.3 from the same checkout
----------------------------------

A clean clone of ``bf3f409``, after the grade's make changes and the floorplan script's new
settings, ran ``make THREADS=8 signoff``, which exited zero: ``33 passed, 0 failed``, with SIGNOFF
PASS at ``iqc_branch`` (28 passed), ``iqc_top`` (29) and ``iqc_top_ru_id`` (30) and every own
check passing, the top's own power at 8.396 and 8.407 mW as released. The later commits change
no input of release 1.3's stages (``make -n final-iqc_top final-iqc_top_ru_id`` has nothing to do
in the working build). Its final DEFs and netlists have the same SHA-256 as release 1.3's build:

.. list-table::
   :header-rows: 1

   * - file
     - SHA-256 (first 16 digits), release 1.3 and rebuilt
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

Release runs and hand-off on the same layouts
---------------------------------------------

Later, on a copy of this build, ``make release-iqc_branch_983`` and ``make release-iqc_top_983``
(``signoff run --release``, THREADS=4) judged the same layouts. Both ended ``SIGNOFF FAIL`` with
24 checks passed. Every failure goes back to the two ``resets`` runs above, which a release run
does not excuse as pending: the runs themselves (bench), the same runs on both netlists (gatesim),
and the mutant and coverage checks that they stop. The top's ``levels`` check also failed,
because it reads the partition's release report::

    SIGNOFF FAIL iqc_branch_983 (not signed off): 24 passed; failed: bench, coverage, mutants, gatesim; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF FAIL iqc_top_983 (not signed off): 24 passed; failed: bench, coverage, mutants, gatesim, levels; not applicable: lock, frozen, antenna, rebuilt, faults
    fail levels/iqc_branch: build/signoff/iqc_branch_983.release/report.json says FAIL

The runs took 19 and 47 minutes. Their lock check was not applicable, since the checkout they ran in
has no lock folder beside it. The partition's release run must come before the top's, as
``make release-1.4`` orders them. The grade's hand-off and its read-back are recorded in "Hand-off
constraints and their read-back".

Not run in this pass: any ECO of the grade.
