Edge cures at routing, with the new clock aim
============================================

At routing the router sharpens the edges of nets that switching neighbours could slow, with a
buffer or a larger driver, under the slew repair's name. No limit asks for this. The record "Long
wires at the top" kept the cures on, because on that flow turning them off cost the stream ready
path 37 ps of setup and one stream output missed flat hold. With the top's clock aimed anew (run
record "The top's clock aim") we decided again.

The runs used the flow with the new aim on a copy of release 1.0's build, 4 threads, the
partition as in 1.0. Both layouts of each pair share the clock tree stage's database, and only the
routing stage differs. The cures go off by a setting of the router's own, which the routing
stage now reads from ``tools/route_iqc_top.tcl``. The router keeps it in the database for the
finish and ECO stages. Repair cells come from
``scripts/repair_buffers.tcl`` on the final layout, slack and slew from ``signoff run
signoff/iqc_top.toml --only slack,electrical -j 4``, flat timing as in the clock aim's record.

.. list-table:: Edge cures on and off
   :header-rows: 1

   * - figure
     - 1.0
     - no padding, on
     - no padding, off
     - 15 ps padding, on
     - 15 ps padding, off
     - 20 ps padding, off (kept)
   * - repair cells
     - 9,118
     - 8,334
     - 4,751
     - 8,621
     - 5,023
     - 5,008
   * - of which slew repairs at routing
     - 3,526
     - 3,519
     - 18
     - 3,452
     - 16
     - 14
   * - repair cell area (um2)
     - 776.2
     - 708.6
     - 408.3
     - 696.0
     - 431.7
     - 423.7
   * - flow, setup / hold after the ECO round (ps)
     - +169.7 / +8.9
     - +160.7 / +11.3
     - +160.8 / +14.8
     - +198.0 / +14.2
     - +199.6 / +14.4
     - +172.7 / +10.5
   * - sign-off, setup / hold (ps)
     - +168.7 / +9.2
     - +157.6 / +11.1
     - +159.4 / +13.9
     - +195.4 / +12.9
     - +197.5 / +14.1
     - +170.4 / +10.3
   * - worst slew at SS, ``func`` (ps, limit 320)
     - 133
     - 135
     - 245
     - 138
     - 252
     - 252
   * - flat hold at FF, ``func`` / ``shift`` (ps)
     - +8.3 / +8.3
     - -1.4 / -8.7
     - -1.8 / -9.0
     - +7.6 / +0.4
     - +8.3 / -2.1
     - +8.3 / +2.5

Flat setup at SS stays at +48.2 ps in every layout (a path inside ``u_branch0``), and flat hold at
SS at +21.1 ps. Sign-off's electrical check found no slew, capacitance or fanout miss in any
layout.

On this flow the cures buy no timing. Setup is within 2 ps with and without them, and the worst
slew at SS moves from about 135 ps to about 250 ps, still 70 ps inside the kit's limit. The one
place where they helped is flat hold at the stream outputs, where their cells added delay: with
15 ps of output padding one output missed flat hold at FF in ``shift`` by 2.1 ps without them. The
top's flow now pads those outputs by 20 ps instead, which costs a few dozen hold cells.

.. list-table:: Repair cells by group, release 1.0 against the kept layout
   :header-rows: 1

   * - group
     - 1.0
     - kept
   * - port buffers
     - 547
     - 547
   * - staging
     - 1,427
     - 624
   * - scan
     - 998
     - 616
   * - ring
     - 930
     - 476
   * - resets
     - 247
     - 153
   * - stream
     - 499
     - 141
   * - branch inputs and outputs
     - 4,361
     - 2,413
   * - other
     - 109
     - 38
   * - total
     - 9,118
     - 5,008
   * - of which hold cells
     - 1,445
     - 847

By stage, placement put in 4,100 cells, the clock tree stage 195 (148 for hold) and routing 713
(699 hold cells and 14 slew repairs).

Decision
--------

The edge cures are off at routing. At 15 ps of padding they cost 3,598 repair cells and 264 um2 of
repair area, for the same setup and hold slack at sign-off, and the worst slew at SS stays within
the limit without them. The kept layout (20 ps of padding) passes flat timing in both modes at SS
and FF, with 2.5 ps of hold in ``shift`` at FF on the stream outputs. The
count stays above the release's goal of 4,500, and most of what is left is the timed placement's
buffers (2,999) and the hold cells on the partition's inputs and outputs (636).

Open and not checked
--------------------

Only sign-off's slack and electrical checks ran, with flat timing and flat clock arrivals. Power,
IR drop, DRC, LVS, the scan shift simulation and the stage margin check did not run on these
layouts. The partition was not rebuilt.
