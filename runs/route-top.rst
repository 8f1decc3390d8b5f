Top routed
==========

The top was taken from placement to GDS on the routed partition's views (``make final-iqc_top``,
4 threads, about two minutes with the partition already built).

The first global route with the plan's 20 um north strip overflowed on M2 and M4, 48,344 edges
over capacity and up to 146% in the middle, where the eight staging buses meet the framer. The
strip grew to 28 um and placement density went from 0.60 to 0.45, after which global routing had
no overflow (tightest spot 113% of the adjusted capacity with free tracks, 0 overflow). Top pins
on M6 and M7 left 20 router markers against the straps that run out to the die edge, so the top's
pins stand on M4 and M5 only.

The clock tree keeps the partitions' clock pins off the builder's net. They hang on a binary trunk
of seven buffers in the north strip, each over the middle of the two branches it drives, and a
chain of delay buffers ahead of the top's own tree moves the top's registers to the partitions'
register latency (R7). At SS the partition pins see 205.5 ps, and the top's registers 445.7 ps
against an aim of 439.5 ps.

The first IR analysis with the partitions' own power counted (19.26 mW each, from the partition's
sign-off run) read 3.13% on VDD with M8 and M9 straps of 1.6 um. Straps of 2.0 um (the widest the
kit allows) at a 12 um pitch brought it to 1.30% on VDD and 2.29% on VSS, and staggering the
rows of bumps to 1.38% and 2.02%. VSS stays over the top's share of 1.7%, and the cause of the
difference between the rails is not found yet.

.. list-table::
   :header-rows: 1

   * - stage
     - setup at SS (ps)
     - hold at FF (ps)
     - notes
   * - placement
     - +143
     - 
     - ideal clocks
   * - clock tree
     - +117
     - +9.0
     - 
   * - routed and extracted by the flow
     - +109.7
     - +8.5
     - 0 router markers, 0 wiring faults
   * - ECO round
     - unchanged
     - unchanged
     - nothing to repair
