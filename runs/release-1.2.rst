Release 1.2
===========

Release 1.2 makes the top a base for changes in metal only. It adds spare cells to the top,
gives every output of the top a planned buffer and the ring's return planned repeaters, routes
the top under the deck's line-end rules on M4 and M5, and takes the partition's utilization band
from the growth measured on its outline. The RTL of both levels is that of release 1.1, and so is
the partition's layout.

The build
---------

``make THREADS=8 signoff`` ran in a clean clone of commit ``d704edc`` with an empty build folder
and the lock beside it. It built both levels to GDS through the ECO round, ran both whole
sign-offs and all 18 own checks, and exited zero. The whole runs ended::

    SIGNOFF PASS iqc_branch: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS iqc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

and the release runs (``make release``)::

    SIGNOFF PASS iqc_branch: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS iqc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The excerpts are ``runs/signoff-1.2-iqc_branch.txt`` and ``runs/signoff-1.2-iqc_top.txt``.
``make handoff`` and ``make handoff-readback`` followed on the same build (section Hand-off), and
the layout picture was drawn again with the script of commit ``7009a46``, whose labels stand clear
of the spare clusters.

The partition's final DEF, both final netlists, final database and the flow's own extraction have
the same SHA-256 as those of release 1.1, and its sign-off extractions differ only in their date
line. The top's final DEF is the same as that of the last layout of the power table below, which
was built in another folder from the same settings.

Release 1.1 stays buildable: ``make THREADS=8 all`` in a clean clone of ``b61fea2`` gave final DEFs,
netlists and ECO databases of both levels with the same SHA-256 as the release 1.1 build.

Power of the top's own cells
----------------------------

The top's own standard-cell power at TT, full load, sign-off extraction, may not exceed release
1.1's 8.418 mW beyond the spares' own leakage, and ``make signoff`` now runs that check. Three
layouts were measured on the way to the release.

.. list-table:: The top's own power at TT, full load (``check-top-power``)
   :header-rows: 1

   * - layout
     - spare clusters
     - stream buffers
     - own power (mW)
     - tree / clock gates (mW)
     - clock net capacitance (pF)
     - repair cells
   * - release 1.1
     - none
     - repair's ``BUFx2_ASAP7_75t_R``
     - 8.418
     - 2.125 / 0.201
     - 1.477
     - 3,415
   * - first candidate, commit ``3acecb3``
     - seven, over the FIFOs
     - ``BUFx4_ASAP7_75t_R``
     - 8.436 (fails)
     - 2.192 / 0.151
     - 1.540
     - 3,351
   * - clusters in the gaps
     - eight, between the fences
     - ``BUFx4_ASAP7_75t_R``
     - 8.477 (fails)
     - 2.164 / 0.192
     - 1.512
     - 3,742
   * - release 1.2, commit ``d704edc``
     - eight, between the fences
     - ``BUFx2_ASAP7_75t_R``
     - 8.396
     - 2.082 / 0.217
     - 1.430
     - 3,584

The clock net capacitance is the sum over the top's clock nets in the sign-off extraction at TT.
In the first candidate the clusters stood in the middle of the strip over five of the staging
FIFOs, and the FIFOs' gated trees came out with 48 fF more capacitance than in release 1.1, about 0.02 mW
at 800 MHz. The clusters moved into the gaps between the fences, where no FIFO register stands, and
the tree's part fell, but the layout drew more in its repair cells. The stream's 146 port buffers
switch on most cycles, and ``BUFx4_ASAP7_75t_R`` draws about 0.08 uW more than ``BUFx2_ASAP7_75t_R``
at a quarter of the cycles and 10 fF by the TT Liberty. With ``BUFx2_ASAP7_75t_R``, sized for the
constrained 10 fF (*Kushiro-IQC floorplan*, Top output drive), the top draws 8.396 mW, and its
spare cells, which only leak, add under 0.001 mW. Why the gaps layout took 391 more repair cells
than the first candidate, most of them timed placement buffers on the staging FIFOs, was not
traced. The release keeps 3,584, below the 4,500 of the target.

Spare cells
-----------

The plan is in *Kushiro-IQC floorplan*, section Spare cells: eight clusters along the north
strip, each of 8 ``SDFHx2_ASAP7_75t_R`` flops and 60 gates of the x2 drive class, with every input
tied low by one of ten ``TIELOx1_ASAP7_75t_R`` cells and every output open. ``check-spares-iqc_top``
(``scripts/spare_cells.tcl``) reported on the final layout::

    INFO  kind     cell                    layout  planned
    INFO  flop     SDFHx2_ASAP7_75t_R          64       64
    INFO  inv      INVx2_ASAP7_75t_R           64       64
    INFO  buf      BUFx2_ASAP7_75t_R           48       48
    INFO  nand2    NAND2x2_ASAP7_75t_R         64       64
    INFO  nor2     NOR2x2_ASAP7_75t_R          64       64
    INFO  and2     AND2x2_ASAP7_75t_R          48       48
    INFO  or2      OR2x2_ASAP7_75t_R           48       48
    INFO  ao22     AO22x2_ASAP7_75t_R          32       32
    INFO  oa22     OA22x2_ASAP7_75t_R          32       32
    INFO  ao21     AO21x2_ASAP7_75t_R          16       16
    INFO  oa21     OA21x2_ASAP7_75t_R          16       16
    INFO  xor2     XOR2x2_ASAP7_75t_R          32       32
    INFO  xnor2    XNOR2x2_ASAP7_75t_R         16       16
    INFO  cluster   plan x  bounding box (um)                centre (um)       flops  gates  ties
    INFO  ring        24.0  (17.87 163.89) (29.92 168.75)    (23.89 166.32)        8     60    10
    INFO  b0b1       102.0  (95.85 163.89) (107.89 168.75)   (101.87 166.32)       8     60    10
    INFO  b1b2       184.0  (177.88 163.89) (189.92 168.75)  (183.90 166.32)       8     60    10
    INFO  b2b3       266.0  (259.85 163.89) (271.89 168.75)  (265.87 166.32)       8     60    10
    INFO  framer     348.0  (341.60 163.89) (353.92 169.02)  (347.76 166.45)       8     60    10
    INFO  b4b5       430.0  (423.85 163.89) (435.89 168.75)  (429.87 166.32)       8     60    10
    INFO  b5b6       512.0  (505.87 163.89) (517.91 168.75)  (511.89 166.32)       8     60    10
    INFO  b6b7       594.0  (587.84 163.89) (599.89 168.75)  (593.87 166.32)       8     60    10
    PASS  spares:count: 544 spares as planned in 8 clusters, 80 tie cells
    PASS  spares:share: 1.94% (544 spares over 28060 cells of the top's own logic), at least 1%
    PASS  spares:ties: every spare input on a spare tie net, largest load 16, limit 16, 0 tie cells without load
    PASS  spares:open: no spare output has a load or port
    PASS  spares:fixed: 544 spares and 80 tie cells FIXED
    PASS  spares:distance:framer: 27 registers, nearest complete set at 6.6 um
    PASS  spares:distance:arbiter: 8 registers, nearest complete set at 11.1 um
    PASS  spares:distance:stream slice: 541 registers, nearest complete set at 1.6 um
    PASS  spares:distance:top ring node: 49 registers, nearest complete set at 25.4 um
    PASS  spares:distance:sequence table 0: 171 registers, nearest complete set at 22.0 um
    PASS  spares:distance:sequence table 1: 171 registers, nearest complete set at 22.9 um
    PASS  spares:distance:sequence table 2: 171 registers, nearest complete set at 27.2 um
    PASS  spares:distance:sequence table 3: 171 registers, nearest complete set at 22.7 um
    PASS  spares:distance:sequence table 4: 171 registers, nearest complete set at 28.6 um
    PASS  spares:distance:sequence table 5: 171 registers, nearest complete set at 23.3 um
    PASS  spares:distance:sequence table 6: 171 registers, nearest complete set at 23.7 um
    PASS  spares:distance:sequence table 7: 171 registers, nearest complete set at 32.1 um
    PASS  spares:distance:staging FIFO control 0: 22 registers, nearest complete set at 31.6 um
    PASS  spares:distance:staging FIFO control 1: 22 registers, nearest complete set at 36.6 um
    PASS  spares:distance:staging FIFO control 2: 22 registers, nearest complete set at 39.6 um
    PASS  spares:distance:staging FIFO control 3: 22 registers, nearest complete set at 34.7 um
    PASS  spares:distance:staging FIFO control 4: 22 registers, nearest complete set at 40.1 um
    PASS  spares:distance:staging FIFO control 5: 22 registers, nearest complete set at 29.5 um
    PASS  spares:distance:staging FIFO control 6: 22 registers, nearest complete set at 39.8 um
    PASS  spares:distance:staging FIFO control 7: 22 registers, nearest complete set at 39.1 um
    INFO  spare flop reach: 67.8 um from the farthest of 2169 unit registers to its nearest spare flop
    spare_cells: iqc_top passed

The check was seen to fail on release 1.1's final top, which has no spares: every item failed,
beginning with ``FAIL  spares:count: 544 of 544 planned spares missing``.

The spare flops sit on no tree. Skew and insertion delay at SS over all core registers are 44.4
and 445.2 ps, against 46.5 and 446.5 ps in release 1.1.

Output drive
------------

Every output of the top is driven by its planned ``BUFx2_ASAP7_75t_R`` at its pin, and each of the
33 ring return bits passes seven ``BUFx6f_ASAP7_75t_L`` repeaters, 231 in all. The ECO stage reported
``eco: all 193 output ports driven by their planned buffer or a stronger one``, and on release
1.1's routed top it stopped with ``eco: 43 of 193 output ports are not driven by their planned buffer
or a stronger one``, the 33 ring outputs and 10 scan outputs on ``HB1xp67_ASAP7_75t_R``. The drive
as the 1.2 views give it (``scripts/output_drive.tcl``):

.. list-table:: Output drive of the 1.2 views, worst arc slope between 11.5 and 23.0 fF
   :header-rows: 1

   * - level
     - ports
     - count
     - driving cell
     - SS delay / transition (ps/fF)
     - FF delay / transition (ps/fF)
   * - ``iqc_branch``
     - ``bo_*``, ``ring_out_*``, ``scan_out``
     - 112
     - ``BUFx6f_ASAP7_75t_L``
     - 0.9 to 1.1 / 2.1 to 3.5
     - 0.4 to 0.9 / 1.1 to 2.8
   * - ``iqc_top``
     - ``st_*``
     - 146
     - ``BUFx2_ASAP7_75t_R``
     - 3.4 / 8.0
     - 1.4 / 3.7
   * - ``iqc_top``
     - ``ring_out_*``
     - 33
     - ``BUFx2_ASAP7_75t_R``
     - 3.4 / 7.9
     - 1.4 / 3.6
   * - ``iqc_top``
     - ``scan_out``
     - 14
     - ``BUFx2_ASAP7_75t_R``
     - 3.3 / 7.8
     - 1.4 / 3.5

In release 1.1 the top's ring outputs and ten of its scan outputs read 9.8 / 22.7 ps/fF at SS on
``HB1xp67_ASAP7_75t_R``.

Sign-off's electrical check, which holds slew, capacitance and fanout to the kit's limits, passes
at both levels.

Partition utilization
---------------------

The band that both checks accept is now 52.58% to 53.24%, the sizing point of 52.91% plus or minus
the 0.33 points over which four final layouts on the held outline spread (*Kushiro-IQC
floorplan*, section Utilization band). The partition's layout is release 1.1's, so its figure
is unchanged and now passes::

    PASS  utilization: 53.02% (cells 3921.6, taps 47, macros 1685 over 10664 um2), band 52.58 to 53.24

The row ``utilization-iqc_branch`` left ``signoff/pending``. The check was seen to fail with the new
band on the same DEF with 80 more flops placed in it (53.29%).

DRC classes
-----------

Sign-off's DRC runs the kit's deck on a draw of 10 um windows (251 of the top's 1,254) and does
not judge the classes that it lists as stock. ``make drc-regions-iqc_top`` counts each class of its
report by region, with a partition's edge taken as 1 um either side of its boundary. For the four
classes that the stock block did not show:

.. list-table:: Markers of sign-off's DRC report at the top
   :header-rows: 1

   * - class
     - release 1.1: inside / edge / north strip / south strip
     - release 1.2: inside / edge / north strip / south strip
   * - M4.S.3
     - 2 / 0 / 42 / 0
     - 2 / 0 / 0 / 0
   * - M4.S.4
     - 0 / 0 / 26 / 0
     - none
   * - M4.S.5
     - 379 / 74 / 1,166 / 4
     - 401 / 14 / 0 / 0
   * - M5.S.5
     - 0 / 22 / 88 / 0
     - none

No marker of these classes lay in a channel or a side strip. In all, release 1.1's report held
162,037 markers in 14 classes and release 1.2's 161,379 in 12. The inside counts move with the
draw of windows, which differs between the two layouts.

Every marker of the four classes in release 1.1's report was traced to the shapes at it in the
release 1.1 DEFs. None lies at a pin of the partition's abstract or an SRAM. They are made by the
project's router:

* M4.S.3 and M4.S.4: a routed line end's via pad 42 nm across from the M4 pad of a VDD via stack
  of the power grid, with 15 or 21 nm between them along the track. The deck wants 40 nm between
  line ends that lie within 48 nm across the tracks. The kit's technology LEF gives the router an
  end-of-line spacing that looks only 40 nm across, so 42 nm passes it.
* M4.S.5 and M5.S.5: via pads, minimum-area patches and wire ends of two nets on adjacent tracks
  that overlap by less than the deck's 44 nm, 891 of them by under 5 nm. The technology LEF's
  end-of-line keep-out reaches 24.25 nm to the side, which the layer's 1 nm grid takes to the 24 nm
  gap between adjacent tracks, so the router's check never reaches the next track.

The cause is therefore the router's rules, not a pin, strap or setting of ours. The kit folder
now holds a copy of the technology LEF with the end-of-line window widened to 48 nm and the
keep-out's side reach to 25 nm on M4 and M5 (``flow/kit/make_kit.tcl``), and a level reads it
where its settings ask (``layout(strict_line_ends)``).

On a scratch build of the partition with that copy, the router ended with no violations as before,
and sign-off's DRC on the same 36 windows found no M4.S.3, M4.S.4 or M4.S.5 marker, against 7, 3
and 285, with every other class at exactly its release 1.1 count. A second draw of windows
(``--seed 2``) found none where the released layout had 16 and 270. Setup and hold at sign-off moved
by under 0.3 ps and the wire length by 1 um.

The top of release 1.2 routes under the copy. Its own wiring shows none of the four classes, and
what remains lies inside the partitions or on the partitions' side of their edge, where release
1.2 keeps release 1.1's layout. In release 1.1, 14 of the 74 edge markers of M4.S.5 were traced to
the partition's own wires, and 14 remain. The partition's next layout can take the copy with one
setting. Sign-off lists M4 to M7 S.3, S.4 and S.5 among the stock classes, and its DRC check passes
at both levels.

Hand-off
--------

``make handoff`` wrote the 1.2 views, 40 files with 50 manifest rows, the same set as release 1.1,
and its path check passed::

    handoff_paths: passed, 41 files in build/handoff, 32 distinct texts read (kinds: sdc, lib, lef, v, spef), none loads or names a file outside the folder

``make handoff-readback`` timed each level, mode and corner from the hand-off alone and held every
worst setup and hold to sign-off's within 0.22 ps (the top's setup in ``shift`` at TT)::

    handoff_compare: passed, 30 figures read back, 24 of them held to sign-off within 1.0 ps

The top's standalone SDCs take ``u_stage5.u_seq_table.next_sequence[85]``, ``u_stage5.entry[230]``
and ``u_stage3.entry[55]`` as the mean-arrival register at SS, TT and FF, each within 0.35 ps of
the mean.

Figures of both releases
------------------------

Release 1.1's figures come from its record. Those of 1.2 come from the build above, with the
count of repair cells from ``scripts/repair_buffers.tcl`` on the final top.

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - figure
     - release 1.1
     - release 1.2
   * - whole sign-off, partition and top
     - SIGNOFF PASS, SIGNOFF PASS
     - SIGNOFF PASS, SIGNOFF PASS
   * - release runs, partition and top
     - PASS, PASS
     - PASS, PASS
   * - steps of ``make signoff`` passed
     - 15 of 16 (partition utilization)
     - 18 of 18
   * - sign-off setup at SS / hold at FF, partition (ps)
     - +48.6 / +9.4
     - +48.6 / +9.4
   * - sign-off setup at SS / hold at FF, top (ps)
     - +213.5 / +13.6
     - +218.6 / +8.9
   * - flat setup at SS / hold at FF in ``func`` and ``shift`` (ps)
     - +48.5 / +9.4 and +9.4
     - +48.5 / +9.4 and +9.4
   * - skew / insertion at SS over 55,834 core registers (ps)
     - 46.5 / 446.5
     - 44.4 / 445.2
   * - static IR drop over both levels (limit 2.5%)
     - 1.467%
     - 1.466%
   * - idle power at TT (limit 15%)
     - 5.0% (3.10 of 62.3 mW)
     - 4.9% (3.07 of 62.3 mW), the spares' leakage in
   * - RC fit, median / 95th percentile, partition and top (limit 5 / 10%)
     - 0.6 / 2.4% and 1.4 / 2.9%
     - 0.6 / 2.4% and 0.8 / 3.0%
   * - stage margins
     - pass
     - pass
   * - partition utilization (band)
     - 53.02% (52.8 to 53.0%, fails)
     - 53.02% (52.58 to 53.24%)
   * - dies, partition and top (goals 10,950 and 118,800 um2)
     - 10,902 and 118,229 um2
     - 10,902 and 118,229 um2
   * - the top's repair cells (target 4,500)
     - 3,415
     - 3,584, of them 231 planned repeaters
   * - the top's own standard-cell power at TT, full load
     - 8.418 mW
     - 8.396 mW, spare cells under 0.001 mW
   * - the top's spare cells
     - none
     - 544 and 80 tie cells, 1.94% of its own cells
   * - outputs on an HB cell or weaker than planned, partition and top
     - 0 and 43
     - 0 and 0
   * - the top's SLVT share
     - 0.3%
     - 0.6%
   * - hand-off read-back, worst difference from sign-off (limit 1 ps)
     - 0.45 ps
     - 0.22 ps

Layout
------

.. image:: ../doc/images/iqc_top_final.png
   :width: 600
   :alt: The routed top of release 1.2, with the spare clusters in red along the north strip

The spare clusters are drawn in red, one beside the top ring node at the west end, one in the
framer's gap and five over the staging FIFOs. The planned port buffers and repeaters share the
dark green of the port buffers.

On the way
----------

* The first top with spares built, but sign-off's netlist reader refused it::

      ERROR: Cannot add cell `\long_wire_ring_out_data_0_1' because a signal with the same name was already created

  Each repeater's output net had taken the repeater's name, and each spare tie net its tie cell's.
  The nets now carry a suffix (``_y``, ``_low``).
* The database refused connections to a cell or net already kept from repair (``ODB-0369``), so the
  flow now keeps the spares, ties and repeaters only once they are connected.
* The trial top's whole sign-off, on a build where the partition had been rebuilt into a new GDS
  with only new date fields, failed the level check (``no run of its own has judged this GDS``).
  The partition's own sign-off comes first in ``make signoff``, and it passed there.
* The trial top before the line-end rules had 23, 13, 1,084 and 82 markers of M4.S.3, M4.S.4, M4.S.5
  and M5.S.5 in its strips, about as many as release 1.1.

Open and not checked
--------------------

* The partition keeps the router's M4.S.3, M4.S.4 and M4.S.5 markers of its released layout (7, 3
  and 285 in its own report). They go with its next layout.
* Spare flops sit on no tree. The cost of putting them on one, about 0.06 mW and 56 more sinks, is
  an estimate from the kit's Liberty, not a run.
* No metal-only change has been made on this base, so the spare distance and the cost of joining a
  spare flop to a leaf are derived, not measured.
* The OpenSTA read-back of the hand-off was not repeated on 1.2.
