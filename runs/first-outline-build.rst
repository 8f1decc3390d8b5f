Final build at the first outline
================================

Both levels were built from a clean state of the flow (``make final-iqc_top``, which makes the
partition first) and signed off with ``signoff run ... -j 4 --record``, the partition first and
the top on the partition's views and GDS. The project's own checks then ran on the final layouts
with the sign-off runs' extraction (``make CHECK_STAGE=final ...``).

Sign-off
--------

The partition's run ended SIGNOFF OPEN: 27 checks pass, and mutants stays open at 23 of 30 as
listed in ``signoff/pending``. The top's whole run passed 28 checks and failed levels. It had been
started alongside the partition's run, so it found no partition report, which also made it count
the partitions' power as 0 W (IR 0.307%). Power, IR and levels were run again once the
partition's report existed. IR then read 0.789% with 153 mW in the eight partitions, and levels
read OPEN, the partition's own verdict. The excerpts were ``runs/signoff-iqc_branch.txt`` and
``runs/signoff-iqc_top.txt`` at the commit of this build.

.. list-table::
   :header-rows: 1

   * - figure
     - partition
     - top
   * - setup slack at SS (ps)
     - +53.2
     - +148.5
   * - hold slack at FF (ps)
     - +7.3
     - +7.6
   * - clock latency / skew at SS, own registers (ps)
     - 223 / 36
     - 408 / 32
   * - clock-pin slew at TT (ps)
     - 37
     - 42
   * - IR drop
     - 0.756%
     - 0.789%
   * - power (mW)
     - 19.1
     - 159.2 (153 in the partitions)
   * - router markers, DRC beyond stock classes, LVS
     - 0, 0, clean
     - 0, 0, clean

The top's first IR run on this grid read 2.01% on VSS with M8 straps 12 um apart. With M8 at 6 um
it read 0.79%.

Own checks on the final layouts
-------------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - check
     - result
     - verdict
   * - scan shift, partition
     - 9 chains flush (774 to 776 flops, ring chain 384)
     - pass
   * - scan shift, top
     - 14 chains flush (6,192 to 6,208 flops through the partitions, ring 3,072; the top's own 1,554, 1,555 and 51)
     - pass
   * - clock arrival over every core register of the hierarchy
     - core_clk at SS: 55,834 leaves, insertion 480.4 ps, skew 75.2 ps (TT 358.8 / 55.1, FF 290.8 / 46.8)
     - pass
   * - flat timing, func and shift at SS and FF
     - setup +53.1 ps (func, SS), hold +24.9 ps at SS and +7.3 ps at FF
     - pass
   * - utilization and SLVT
     - partition 51.8% (target 53%), SLVT 4.3% in the partition and 1.5% at the top
     - pass
   * - stage margins
     - every stage's margin stated with its reason; no endpoint that met at one stage misses by more than 30 ps later, at either level
     - pass
   * - RC fit, partition
     - median 1.3%, 95th percentile 3.1% over the 2,000 worst setup paths
     - pass
   * - RC fit, top
     - median 5.1%, 95th percentile 8.1%
     - miss, listed in ``signoff/pending``

The flat timing first failed hold on the partitions' configuration crossings (-25.5 ps at SS),
because it read the top's constraints alone, which time core_clk and ring_clk together. The flat
constraints now add the partitions' own one-cycle bounds on those crossings. The scan tracer first
failed 9 of the top's 14 chains, since a scan input crosses the die through up to a hundred repair
buffers and the tracer stopped after 16.

The idle-power check was not run again on the routed hierarchy. Its last figure, 4.5%, is from the
placed netlists with ideal clocks ("Idle power and the staging clock gates").
