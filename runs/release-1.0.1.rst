Build of release 1.0.1
======================

Release 1.0.1 changes the hand-off and the records, not the design. ``make handoff`` now writes
a standalone SDC of each level and mode and a shift-mode Liberty view of each level, checks that
no view loads or names a file outside the hand-off, and ``make handoff-readback`` holds the
folder to sign-off. The own checks that read layouts run in the layout tool, and the integration
notes state the drive of every output group.

``make THREADS=8 signoff`` ran in a clean clone of commit ``04a716e`` with the lock copied in and
an empty build folder. All 16 steps passed in 59 minutes. ``make handoff``,
``make handoff-readback`` and ``make release`` followed on the same build.

Same layouts as release 1.0
---------------------------

The final DEF, the final netlist and the synthesized netlist of both levels have the same SHA-256
sums as in the build of release 1.0 (commit ``a9ed97f``). The GDS files have the same length and
differ only in the date fields of their library and structure headers. Every figure of both
sign-off reports is the same as in release 1.0, except the simulators' run times, so the targets
table of release 1.0 holds for 1.0.1 as it stands.

.. list-table::
   :header-rows: 1

   * - file
     - SHA-256, first 16 digits, in both builds
   * - ``iqc_branch`` final DEF
     - ``334cfc2862dc9b05``
   * - ``iqc_branch`` final netlist
     - ``9153fed1011fb3d4``
   * - ``iqc_top`` final DEF
     - ``930c96ea8279bfd3``
   * - ``iqc_top`` final netlist
     - ``c3e9a47d2a9325d8``

Sign-off
--------

The excerpts, cut from the logs of both runs, are ``runs/signoff-1.0.1-iqc_branch.txt`` and
``runs/signoff-1.0.1-iqc_top.txt``. The whole runs ended::

    SIGNOFF PASS iqc_branch: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS iqc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The release runs, which also judge the record of each run, ended::

    SIGNOFF PASS iqc_branch: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS iqc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

All 13 own checks passed on the final layouts, among them the scan shift through 9 and 14 chains,
flat timing in both modes and the idle power.

Hand-off
--------

``make handoff`` wrote 32 files of both levels with 42 rows in ``manifest.csv``, and its path
check passed on 24 distinct texts of the SDC, Liberty, LEF, Verilog and SPEF files.
``make handoff-readback`` timed each level, mode and corner from the folder alone, and all 24
figures held to sign-off came within 0.33 ps of it, as on release 1.0's build (run record
"Hand-off constraints and their read-back")::

    handoff_compare: passed, 30 figures read back, 24 of them held to sign-off within 1.0 ps

The OpenSTA read-back of that record was not repeated on this build.
