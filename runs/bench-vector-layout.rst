Reference vectors one bit off
=============================

The first runs of both testbenches against the reference model's vectors failed in the
``workload`` and ``malformed`` runs of each level. The benches read the input vectors as
``{2'b0, valid, first, carrier[3:0], data[31:0]}`` per branch, as the model's own notes state, and
stopped at the first line with::

    tests/cases/directed_input.hex line 6: branch 0 field 6000000000 is not {2'b0, valid, first, carrier, data}

``model/make_cases.py`` shifted valid and first by 38 and 37 instead of 37 and 36. Its format test
checked the same wrong shifts, so it passed. Both were corrected, the format test now checks each
field at its documented place and that bits 39:38 are zero, and the vectors were generated again.

.. list-table::
   :header-rows: 1

   * - run
     - before
     - after
   * - top bench, ``+test=workload`` and ``+test=malformed``
     - fail on the vector layout
     - pass
   * - partition bench, ``+test=workload`` and ``+test=malformed``
     - fail on the vector layout
     - pass

After the fix, ``signoff run --only lock,design,bench`` passed on both levels at ``TAPS`` = 31,
with the figures ``bench_stream_gbps`` = 59.2, ``bench_branch_msps`` = 400 and
``bench_block_latency_cycles`` = 32.
