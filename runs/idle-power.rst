Idle power and the staging clock gates
======================================

The idle-power check (``make check-idle-power``) runs the top-level testbench's ``idle`` and
``workload`` runs on the placed netlists of both levels with a dump of each, and compares
standard-cell power at TT over the idle window with the power of the whole workload run. The
limit is 15%. These runs are on placed netlists with ideal clocks and estimated wires, so the
figures leave out the clock tree and are estimates.

The first run read 18.9% (idle 7.21 mW against 38.2 mW). Nearly all of the idle figure was
internal power of sequential cells, and a report of every register's power in the idle window
put 5.5 mW of it in the eight staging FIFOs at the top, 689 clocked flops each::

    0.743 mW     736 active  u_branchN/u_front.u_input
    0.696 mW     689 active  u_stage6
    0.692 mW     689 active  u_stage0

Synthesis had left the staging words' enables as multiplexers (it gates no enable that arrives
from a partition's pins). Each staging FIFO got a clock gate of its own in the RTL, opened while
a word arrives, while a word waits, or when the framer changes the selection. The second run read
22.6%: the framer asks for a new selection on every idle cycle, so the gates never closed, and
the gates' own outputs toggled too. With the selection term limited to a change of the FIFO's own
selection, the third run passed.

.. list-table::
   :header-rows: 1

   * - run
     - idle (mW)
     - full load (mW)
     - ratio
   * - no staging gates
     - 7.21
     - 38.2
     - 18.9%
   * - staging gates open on every selection request
     - 8.91
     - 39.5
     - 22.6%
   * - staging gates open on a change of their own selection
     - 1.64
     - 36.4
     - 4.5%

What is left in idle is the partitions' free-running logic (input registers, the status transfer
and the configuration table) and the ring. The figure must be measured again on the routed
hierarchy with its clock trees, whose free-running trunk is not in these runs.
