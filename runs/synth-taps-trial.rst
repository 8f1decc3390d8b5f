Trial synthesis and the choice of TAPS
======================================

The first synthesis of the whole partition was run at each of the four halfband lengths, with the
same script and constraints and the parameter overridden only for these trials (``make
synth-iqc_branch SYNTH_PARAMETERS=TAPS=N``, SS corner, RVT first, clock gating on banks of 16 bits
or more, every register kept).

.. list-table::
   :header-rows: 1

   * - TAPS
     - cells
     - registers
     - area (um2)
     - synthesis estimate of spare time at 1,250 ps
   * - 19
     - 15,948
     - 5,713
     - 4,414
     - 6 ps
   * - 23
     - 16,840
     - 6,003
     - 4,557
     - 23 ps
   * - 27
     - 17,907
     - 6,293
     - 4,736
     - 8 ps
   * - 31
     - 18,775
     - 6,583
     - 4,912
     - 7 ps

Every length lands well below the planned 26,000 cells, and each step of four taps adds about 950
cells. We set ``TAPS`` to 31, the nearest to the plan. The count is lower than the estimate, and
nothing was added to make up the difference. Scan, the clock tree and repair will add to it.

The latest paths after synthesis sit in the halfband product stage (about 30 full adders after the
pre-add register) and in the quantizer's loop. The RTL was not changed for them, because placement
met timing with margin (see the placement record).

Note that this synthesis ran on the RTL as it stood while the units were being finished, so the
TAPS 31 figure was measured again after the change (the placement record gives 18,775 cells).
