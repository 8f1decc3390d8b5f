Grade 983, closure
==================

After its first full pass the grade had two closure items at the top: a clock that lost about
100 ps of setup when it went in, with a fixed 60 ps of extra output hold on the stream, and 1,226
placement buffers on the staging FIFOs. Both are fixed at their cause, the stream's output-hold
margin is derived again on the merged layout, and both levels have whole sign-off runs with the
locked limits, die areas included. The partition's layout did not change. The figures below come
from the dev build of ``779e274`` unless a row names another run. The detailed runs of each item
are in the run records "Grade 983, the top's clock" and "Grade 983, staging buffers".

The top's clock
---------------

The first pass put the cause in a stream slice clocked 60 ps late. Flat timing with sign-off's
extraction showed otherwise: the slice sat within 2 ps of the top's other registers, and the whole
top sat 16.3 ps before the partitions' registers at SS and 24.6 ps before them at FF. Placement
estimates read the top's tree about 22 ps slower than it routes, so the delay chain that met the
aim left the top early, and at FF the chain's cells sped up while the trunk's wire did not. The
setup that went missing when the tree went in went into the 5% derates and into hold cells on the
stream outputs (one ``HB4xp67`` of 105 ps on ``st_tdata[15]``).

The fix puts part of the top's delay into a wire of about 100 um out along the north edge and
back, between two ``BUFx24_ASAP7_75t_L`` buffers, which the router lays on M6 like the trunk, and
raises the aim by the estimate's error of 24 ps (``trunk_delay_wire`` and ``trunk_aim_offset`` in
the clock tree stage, set only for the grade's top). On the merged layout the top's registers sit
7.8 ps after the partitions' at SS and 1.1 ps after them at FF, where they were 16.3 and 24.6 ps
before them.

The staging buffers
-------------------

All 1,226 buffers came from the repairs inside the timed global placement, before the FIFOs' cells
had settled. The repair after placement added none of them, and the count moved by a quarter from
one placement seed to the next at the grade and at release 1.3 alike, so the grade's registered
read selects were not the cause. Four copies of each select register, tried in a scratch build,
still gave 1,225.

.. list-table:: Placement buffers of the staging group by the net they serve
   :header-rows: 1

   * - nets
     - release 1.3
     - first pass
     - closure
   * - read-bus hops between FIFOs (1,024 nets, about 72 um each)
     - 583
     - 804
     - 24
   * - read selects
     - 256
     - 311
     - 7
   * - sequence and carrier buses
     - 13
     - 24
     - 23
   * - framer controls and other
     - 70
     - 87
     - 59
   * - total
     - 922
     - 1,226
     - 113

The grade's top now holds the read-bus nets and the select registers' output nets (1,248 nets)
from the repair inside placement (``place_held_nets`` and ``place_held_drivers``), and the repair
after placement buffers them from their final places. The staging group ends with 379 repair cells
in place of 1,407, and the read bus into the framer is faster at every stage (+158.7 ps placed in
place of +108.6 ps). The placement stage stops on a pattern that matches no net or pin, and was
seen to stop on one of each.

The stream's output-hold margin
-------------------------------

The flow repairs hold at the stream outputs beyond their budget, because its own timing reads
them higher than flat timing does. The budget counts from a reference register that
``at_mean_arrival`` picks near the mean arrival, and the flow takes reconvergence credit for the
part of the tree that the reference shares with the slice. Flat timing, whose reference sits in a
partition, takes none. On the clock's own layout the reference was a slice register with 32.8 ps of
credit, and the margin came to 45 ps. On the merged layout the reference is
``u_stage0.u_seq_table.read_step[0]``, which shares the tree only down to its root buffer, for
18 ps of credit, so 45 ps over-padded every output. Three runs on the same placement:

.. list-table:: Stream outputs on the merged layout, flat timing with sign-off's extraction (ps)
   :header-rows: 1

   * - extra output hold in the flow
     - flat setup at SS, worst stream output
     - flat hold at FF in shift, worst stream output
     - result
   * - 45 ps from the reference register
     - -11.6 (``st_tkeep[5]``, two hold cells of 135 ps at SS)
     - +23.7 (``st_tdata[18]``)
     - fails setup
   * - 15 and 30 ps from an ideal edge at the top's mean arrival at FF
     - +103.8
     - -9.3 (``st_tdata[55]``)
     - fails hold
   * - 25 ps from the reference register
     - +20.7 (``st_tdata[5]``)
     - +11.1 (``st_tdata[25]``)
     - passes

The second run tried to drop the credit altogether by counting the extra hold from an ideal edge
at ``mean_clock_arrival core_clk ff``. The flow reads its constraints before it has parasitics, so
the mean came out at 154 ps in place of 268 ps and the constraint bound nothing: both margins gave
the same layout, which is the layout with no extra hold at all. That change was not kept. It did
give the margin's size, though. With no extra hold the worst stream output reads -9.3 ps, and the
hold cells move flat hold by about 0.7 ps for each picosecond of margin, so 25 ps leaves about
10 ps, which the third run confirmed (+11.1 ps). The -9.3 ps follow from the flow's own view:
it repairs every output to its hold margin of 10 ps, and flat timing reads that 18 ps lower for
the credit and up to 8.6 ps lower in shift, where the stream ports carry 4 fF in place of the
functional 10 fF that the flow times. That puts the worst output near -16 ps, and the hold cells'
step left it at -9.3 ps.

The margin depends on the reference register that ``at_mean_arrival`` picks. A layout that picks a
slice register again gets about 15 ps more credit, and flat hold at FF would then fall to about
-4 ps. The flat check in ``make grade983`` catches that.

Before and after
----------------

.. list-table:: Grade top, first pass and closure (SS unless marked)
   :header-rows: 1

   * - figure
     - first pass (``f3aadbd``)
     - closure
   * - setup placed, after the tree, routed (flow); hold routed (flow)
     - +108.6, +7.6, +27.0 ps; +11.8 ps
     - +137.3, +21.3, +51.1 ps; +11.8 ps
   * - setup and hold at sign-off
     - +46.4 and +11.4 ps
     - +67.8 and +9.7 ps
   * - flat setup at SS, flat hold at FF (both modes)
     - +13.3 and +8.7 ps
     - +20.7 and +8.7 ps
   * - slice to ``st_tdata``: flat setup, hold at FF in func and in shift
     - +13.3, +22.0, +14.7 ps
     - +20.7, +18.5, +11.1 ps
   * - slice to ``st_tkeep``
     - +27.7, +21.7, +14.4 ps
     - +37.1, +24.7, +17.2 ps
   * - slice to ``st_tvalid`` and ``st_tlast``
     - +68.0 and +33.9 ps setup
     - +59.1 and +56.8 ps setup, at least +24.5 ps hold
   * - ``st_tready`` into the slice: setup, hold at FF
     - +33.7, +33.2 ps
     - +74.1, +17.3 ps
   * - top registers against the partitions' (flat, SS and FF)
     - -16.3 and -24.6 ps
     - +7.8 and +1.1 ps
   * - staging repair cells, placement buffers among them
     - 1,407 and 1,226
     - 379 and 113
   * - all repair cells of the top, hold cells among them
     - 3,978 and 614
     - 2,938 and 716
   * - skew and insertion over the hierarchy at SS
     - 81.9 and 457.8 ps
     - 78.2 and 453.4 ps
   * - power, IR drop
     - 194.05 mW, 0.970%
     - 194.01 mW, 0.970%
   * - die
     - 660.366 x 182.520 um, 120,530 um2
     - the same, against the goal of 121,110 um2

The hold cells moved from the partitions' branch inputs (396 to 66 on the clock's own layout) to
the paths from the partitions' outputs into the staging FIFOs, because the top's registers now
capture at the partitions' mean.

Sign-off
--------

Both whole runs read the locked limits, die-area goals included, on the layouts above
(``make THREADS=4 signoff-iqc_branch_983`` and ``make THREADS=8 signoff-iqc_top_983``)::

    SIGNOFF OPEN iqc_branch_983 (not signed off): 24 passed; open: bench, coverage, mutants, gatesim; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN iqc_top_983 (not signed off): 24 passed; open: bench, coverage, mutants, gatesim, levels; not applicable: frozen, antenna, rebuilt, faults, record

The open items are the locked benches' two ``resets`` runs at 1.016 ns, the same runs on the
netlists, and the mutant and coverage checks that they stop, each under its row in
``signoff/pending``. The top's ``levels`` check reads the partition's report, which is open for
those rows. ``goals`` passes at both levels: 11,134.6 um2 against 11,185 and 120,530.0 um2
against 121,110. The partition's layout is that of the first pass, and its figures are too
(+80.0 ps setup, +8.7 ps hold, 23.43 mW, 0.915%).

The draft revision of the sign-off benches (run record "Sign-off bench revision") passes every
run on the closure netlists at 1.016 ns: ``draft-gatesim-iqc_top_983`` 24 of 24 and
``draft-gatesim-iqc_branch_983`` 22 of 22.

.. list-table:: Own checks of the grade on the closure layouts
   :header-rows: 1

   * - check
     - result
   * - flat timing (``check-flat-timing``)
     - passed: setup +20.7 ps at SS in ``func``, hold +8.7 ps at FF in both modes
   * - flat clock arrival
     - passed: skew 78.2, 59.8 and 51.1 ps and insertion 453.4, 346.4 and 287.4 ps at SS, TT and FF
   * - scan shift, floorplan and chains, utilization and SLVT, RC fit, stage margins, spares, the
       partition's clock arrival
     - passed at both levels
   * - the top's own power at full load
     - 10.989 mW against 11.36 mW
   * - idle power
     - 4.2% of full load at TT (3.394 against 80.303 mW of standard cells), limit 15%
   * - IR split
     - 1.885% over both levels (0.915% and 0.970%), limit 2.5%

Hand-off
--------

``make handoff HANDOFF_TOP=iqc_top_983`` wrote 41 files under ``build/handoff/iqc_top_983``, and
the path check passed. ``make handoff-readback HANDOFF_TOP=iqc_top_983`` read 23 of the 24 figures
of both levels within 0.3 ps of sign-off. The top's setup in ``func`` at SS read 58.758 ps against
sign-off's 67.756 ps on ``st_tdata[5]``, because the layout tool counts an output budget from the
reference register's early arrival with reconvergence credit (tools/README.rst). The row stays in
``signoff/pending``.

Release 1.3
-----------

A clean clone of ``887b68c`` (the flow changes of this record included, the grade's output-hold
setting aside) rebuilt release 1.3's three levels with ``make THREADS=6 signoff``. Their
synthesized netlists, final DEFs and final netlists have the SHA-256 of release 1.3's build:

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

Its ``make signoff`` exited zero with ``33 passed, 0 failed``: SIGNOFF PASS at all three levels
(28, 29 and 30 checks passed) and every own check passing, the RU_ID copy's proofs now with the
grade's five carry-over proofs among them. The later commits change no file that release 1.3's stages read
(``git diff --stat 887b68c`` lists only the grade's settings and pending rows, documents and run records).

Not run or open
---------------

* The ideal-edge form of the output-hold margin was not kept, because the flow reads its
  constraints before parasitics. It would take the margin's dependence on the reference register
  away, and needs the constraint read again after extraction in every stage.
* Flat setup on the stream outputs is +20.7 ps, above the first pass's +13.3 ps but below the
  clock's own layout (+36.8 ps), because the merged layout's top sits 7.8 ps late at SS.
