Release 1.3
===========

Release 1.3 adds the register ``RU_ID`` to the top node and sends its value in the high byte of
PC_ID, so that the transport block can tell the radio units apart on a shared link. The change is
made in metal only on release 1.2's final top, with its spare cells. The RTL, testbench, model,
vectors, constraints and layout stages of release 1.2 are unchanged, and the change's RTL, bench
and model are a patch in ``eco/ru_id`` that make applies to a copy under the build folder.

The build
---------

``make THREADS=8 signoff`` ran in a clean clone of commit ``0d411ea`` with an empty build folder
and the lock beside it. It rebuilt both levels of release 1.2 to GDS, ran their whole sign-offs and
the 15 own checks of release 1.2, made the change on release 1.2's final top, ran the partition's
gate runs and proofs on the patched copy and the change's own checks, and ended ``31 passed, 2
failed``. The change's whole run was the first miss: its rules made neither the patched copy nor
its synthesis before the run, so 13 of its checks found no files (design, bench, equiv and the
rest)::

    SIGNOFF FAIL iqc_top_ru_id (not signed off): 17 passed; failed: design, bench, coverage, mutants, gatesim, size, equiv, rtl, macros, power, ir, levels, goals

and the IR split of both levels, which reads that run's report, was the second. Commit
``6842402`` makes the copy and the synthesis prerequisites of the change's whole and release runs.
It was pulled into the same clone, where the stamps kept every layout, and the change's whole run,
the IR split and the release run were made again. The change's own checks and the gate runs and
proofs had passed in the first run on the same final layout and the copy that the fix makes. A
second clean clone of ``6842402`` ran ``make signoff`` from scratch; see section Second clean run.

The whole runs ended::

    SIGNOFF PASS iqc_branch: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS iqc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS iqc_top_ru_id: 30 passed; not applicable: antenna, rebuilt, faults, record

and the release runs (``make release``), each started as soon as its level's whole run had
passed::

    SIGNOFF PASS iqc_branch: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS iqc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS iqc_top_ru_id: 31 passed; not applicable: antenna, rebuilt, faults

The change's first release run, made before its whole run had been repeated, passed every check
but record, because the failed whole run had written only 11 of its figures to
``runs/signoff.csv``::

    SIGNOFF FAIL iqc_top_ru_id (not signed off): 30 passed; failed: record; not applicable: antenna, rebuilt, faults

The release run above came after the whole run. The excerpts are ``runs/signoff-1.3-iqc_branch.txt``,
``runs/signoff-1.3-iqc_top.txt`` and ``runs/signoff-1.3-iqc_top_ru_id.txt``.

Release 1.2 stays buildable from the same commit. The rebuilt top's final DEF, netlist and
database, and the partition's final DEF and netlists, have the same SHA-256 as those of the
release 1.2 build:

.. list-table::
   :header-rows: 1

   * - file
     - SHA-256, first 16 digits
   * - ``build/iqc_top/final/final.def``
     - ``6a3e474b00815ff7``
   * - ``build/iqc_top/final/final.v``
     - ``768e866b4541905c``
   * - ``build/iqc_top/final/final.odb``
     - ``7e83eb6845eed2ae``
   * - ``build/iqc_branch/final/final.def``
     - ``232859cd9fc2bbf5``
   * - ``build/iqc_branch/final/final.v``
     - ``fdfdbf23c8aa8511``

The change
----------

The patched RTL gives the top node a five-bit register at 0x001, cleared by the ring reset alone,
and the framer a copy on ``core_clk`` that loads while the synchronized core reset is asserted.
Its synthesis (``build/iqc_top_ru_id/synth/synth.v``, sign-off's ``files.synth``) has 24,331 cells
against release 1.2's 24,319. The ECO stage, ``flow/ru_id_eco.tcl``, draws the same logic from
the spares as a table of cells and nets, cuts their tie wires, joins the flops to clock leaves and
scan chains, and routes the changed nets only (*Kushiro-IQC floorplan*, Change in metal only).
Equivalence of the ECO netlist with the patched RTL (``make equiv-eco-iqc_top_ru_id``) passed,
with exit code 0 after 9 s, and sign-off's equiv and rtl checks hold the layout to ``files.synth`` and to the RTL. Sign-off's
frozen check compares the final DEF with release 1.2's::

    PASS  frozen       6 of 6 items passed
    note: nets_rerouted = 142, with no bound

The change uses 78 spares, 41 of the cluster beside the top node, 22 of the framer's and five
buffers in each of the three clusters between. The spare report (``check-spares-iqc_top_ru_id``)
gives what is left::

    cluster    flop   inv   buf nand2  nor2  and2   or2  ao22  oa22  ao21  oa21  xor2 xnor2   used   left
    ring        5/3   6/2   0/6   8/0   8/0   5/1   3/3   4/0   0/4   2/0   0/2   0/4   0/2     41     27
    b0b1        0/8   0/8   5/1   0/8   0/8   0/6   0/6   0/4   0/4   0/2   0/2   0/4   0/2      5     63
    b1b2        0/8   0/8   5/1   0/8   0/8   0/6   0/6   0/4   0/4   0/2   0/2   0/4   0/2      5     63
    b2b3        0/8   0/8   5/1   0/8   0/8   0/6   0/6   0/4   0/4   0/2   0/2   0/4   0/2      5     63
    framer      5/3   7/1   0/6   0/8   0/8   0/6   0/6   4/0   4/0   2/0   0/2   0/4   0/2     22     46
    b4b5        0/8   0/8   0/6   0/8   0/8   0/6   0/6   0/4   0/4   0/2   0/2   0/4   0/2      0     68  whole
    b5b6        0/8   0/8   0/6   0/8   0/8   0/6   0/6   0/4   0/4   0/2   0/2   0/4   0/2      0     68  whole
    b6b7        0/8   0/8   0/6   0/8   0/8   0/6   0/6   0/4   0/4   0/2   0/2   0/4   0/2      0     68  whole

Eleven of the 20 units still have a whole cluster within 80 um: the framer, the arbiter, the
stream slice, sequence tables 4 to 7 and staging FIFO control 4 to 7. The top ring node, sequence
tables 1 and 2 and staging FIFO control 1 and 2 now lack some kind of spare within 80 um, mostly
the buffers that the crossing took, and sequence tables 0 and 3 and staging FIFO control 0 and 3
have a full set of every kind within 80 um only over two clusters. The report states this and no
longer judges the distance of release 1.2's plan, which held on its own layout (run record
"Release 1.2"), since any change uses spares.

The five crossing wires from the ring register to the copy take 0.55 to 0.57 ns at SS against
their 1.25 ns bound (sign-off, ``path delay`` group, slack after the 33 ps setup time)::

    spare_ring_flop_4 to spare_framer_flop_4   slack 0.6468 ns (MET)
    spare_ring_flop_1 to spare_framer_flop_1   slack 0.6623 ns (MET)
    spare_ring_flop_2 to spare_framer_flop_2   slack 0.6638 ns (MET)
    spare_ring_flop_3 to spare_framer_flop_3   slack 0.6639 ns (MET)
    spare_ring_flop_0 to spare_framer_flop_0   slack 0.6697 ns (MET)

Layouts on the way
------------------

Each layout below was built from release 1.2's final top in the shared build folder and judged
by a whole sign-off run or by the own check named.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - layout
     - copies' clock leaves
     - hold at FF (sign-off)
     - result
   * - first: nearest leaf by name, scan enable of the cut register
     - ``clknet_leaf_19``, ``20``, ``31`` and ``3``, two of them feeding only clock gates and one
       feeding buffers
     - +5.0 ps, on the new scan link into ``u_stream_slice.skid_count[1]``, which took one spare
       buffer for hold in the stage
     - every layout check passed; the run failed the design and frozen checks, whose settings were
       wrong (a missing file name in the design file, and a start database newer than sign-off's
       reader)
   * - leaves that clock registers alone
     - all five on ``clknet_leaf_31``, the stream slice's
     - +4.7 ps, ``st_tready`` into ``u_stream_slice.in_ready``: the leaf was 4 ps slower at FF
     - no hold buffer needed
   * - at most two new flops to a leaf
     - ``clknet_leaf_31``, ``32`` and ``30``
     - +7.5 ps, the same path
     - SIGNOFF PASS, 30 passed; the chain check failed: ``largest fanout in the scan_en tree 25 on net734 (limit 24)``
   * - scan enable from the nearest tree net with room (release)
     - the same
     - +7.6 ps, ``ring_in_data[0]`` into ``spare_ring_flop_0``; ``st_tready`` into the slice +8.0 ps
     - SIGNOFF PASS, every own check passing

On the first layout the copy on ``clknet_leaf_3`` was clocked about 60 ps at FF before the other
registers of the top, because that net drives the next level of the tree. The stage now takes
only nets whose loads are all register clock pins, and gives a leaf a third new flop only when no
other leaf qualifies, which happens once on the ring side (``clknet_leaf_6_ring_clk``).

Hand-off
--------

``make handoff`` wrote the partition and the changed top to ``build/handoff/iqc_top_ru_id``, the
changed top's files under its module name ``iqc_top``::

    handoff: 40 files of iqc_branch and iqc_top_ru_id in build/handoff/iqc_top_ru_id, listed with 50 rows in build/handoff/iqc_top_ru_id/manifest.csv
    handoff_paths: passed, 41 files in build/handoff/iqc_top_ru_id, 32 distinct texts read (kinds: sdc, lib, lef, v, spef), none loads or names a file outside the folder

``make handoff-readback`` held every figure within 0.35 ps of sign-off (the top's setup in
``shift`` at TT)::

    handoff_compare: passed, 30 figures read back, 24 of them held to sign-off within 1.0 ps

Release 1.2's hand-off, made from the same build with ``HANDOFF_TOP=iqc_top``, came out with the
same 40 files and 50 rows, and its read-back again within 0.22 ps.

Second clean run
----------------

A clean clone of ``6842402`` with an empty build folder ran ``make THREADS=8 signoff`` from scratch
while the runs above went on, with the release runs started as each whole run passed. It exited
zero with every step passing::

    33 passed, 0 failed

Its three whole runs and three release runs ended as those above (``SIGNOFF PASS iqc_top_ru_id:
30 passed`` and ``31 passed``). The changed top's final DEF has the same SHA-256 as in the first
build (first 16 digits ``2b85d744a49eb6bf``), release 1.2's top the same as release 1.2's
(``6a3e474b00815ff7``), and its ``runs/signoff.csv`` is the same as the first build's. Its own
checks gave the same figures (idle power 4.9%, the top's own power 8.407 mW).

Figures of both releases
------------------------

Release 1.2's figures come from its record and were the same in this build. Those of 1.3 come
from the build above.

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - figure
     - release 1.2 (``iqc_top``)
     - release 1.3 (``iqc_top_ru_id``)
   * - whole sign-off and release run of the top
     - SIGNOFF PASS, PASS
     - SIGNOFF PASS, PASS
   * - cells added, removed, resized, moved against release 1.2's final top
     - 
     - 0, 0, 0, 0; 142 nets routed again
   * - sign-off setup at SS / hold at FF, top (ps)
     - +218.6 / +8.9
     - +205.8 / +7.6
   * - worst setup path at SS
     - ``st_tready`` into ``u_stream_slice.st_tvalid``
     - ``u_stage4.selected`` into ``u_stream_slice.held_data[35]``, through the new AO21
   * - worst hold path at FF
     - ``st_tready`` into ``u_stream_slice.in_ready`` (+8.9)
     - ``ring_in_data[0]`` into ``spare_ring_flop_0`` (+7.6), then ``st_tready`` into ``u_stream_slice.in_ready`` (+8.0, two copy flops on its leaf)
   * - flat setup at SS / hold at FF in ``func`` and ``shift`` (ps)
     - +48.5 / +9.4 and +9.4
     - +48.5 / +9.4 and +9.4
   * - the RU_ID crossing at SS (bound 1,250 ps)
     - 
     - at most 0.57 ns, slack +646.8 ps
   * - skew / insertion at SS over the core registers (ps)
     - 44.4 / 445.2 over 55,834
     - 43.3 / 445.3 over 55,839
   * - static IR drop over both levels (limit 2.5%)
     - 1.466%
     - 1.466% (top 0.861%)
   * - idle power at TT (limit 15%)
     - 4.9% (3.07 of 62.3 mW)
     - 4.9% (3.08 of 62.3 mW)
   * - RC fit of the top, median / 95th percentile (limit 5 / 10%)
     - 0.8 / 3.0%
     - 0.8 / 3.0%
   * - stage margins
     - pass
     - pass, against release 1.2's stage reports
   * - the top's SLVT share
     - 0.6%
     - 0.6%
   * - the top's own standard-cell power at TT, full load (bound 8.418 mW)
     - 8.396 mW
     - 8.407 mW, of which the 78 used spares 0.008 mW
   * - unused spares, share of the top's own cells
     - 544, 1.94%
     - 466, 1.66%
   * - units with a whole cluster within 80 um
     - 20 of 20
     - 11 of 20
   * - scan chains 11 and 13 (flops)
     - 1,554 and 51
     - 1,559 and 56
   * - mutants, top bench (bar 26 of 30)
     - 26 of 30
     - 26 of 30, the same five survivors
   * - hand-off read-back, worst difference from sign-off (limit 1 ps)
     - 0.22 ps
     - 0.35 ps

Checks seen to fail
-------------------

The chain check on the change's final DEF skips only spare flops whose clock pin is still tied.
On a scratch copy of the final database with ``spare_framer_flop_2`` taken off its chain (its
successor's scan input moved to its predecessor's output, its own to a tie net) it failed::

    FAIL  scan:coverage: 6278 of 6279 scan flops on the chains, 10 clocked spare flops among them, off them: spare_framer_flop_2
    check_floorplan: iqc_top FAILED, 1 items

The patched testbench, model check and four-state run were seen to fail on bad inputs (an altered
vector file, a copy without the framer's ``current_valid`` reset, and nine hand-made mutants of the
new logic, all caught), as the verification plan records.

Layout
------

.. image:: ../doc/images/iqc_top_ru_id.png
   :width: 600
   :alt: The routed top of release 1.3, with the used spares in orange in the clusters beside the
         top node, between branches 0 to 3 and in the framer's gap

Used spares are drawn in orange, unused ones in red.

Open and not checked
--------------------

* The five survivors of the change's mutant runs are those of release 1.2's top and lie in the
  partition's RTL. Each is answered at the partition, on the copy (verification plan, Survivors of
  the change's mutant runs). The top's own staging clock gates have no probe, so a stuck test
  enable there would be as invisible as survivor 25 was.
* The four-state run checks control outputs only, not the unit ID bits of ``st_tdata``.
* The partition's router markers of M4.S.3, M4.S.4 and M4.S.5, the 60 ps stream-output hold
  padding, the typical-only SRAM models and shift-mode sign-off with the partition's functional
  model stand as in release 1.2.
