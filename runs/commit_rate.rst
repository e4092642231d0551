Commit rate
===========

The workload run measures 0.755 commits per cycle at 48 entries (commit
``71bb7e9`` and later), against the specification's 0.9375. This is the
largest open item.

The cause was measured with probes on the workload run that read the ingress
and the ports (not part of the testbench):

* ``request_ready`` is low in 1,132 of 4,808 cycles, 864 of them because the
  tracker has no free entry at its tail.
* Headers live 40 cycles on average from request to commit, most between 32
  and 47. Replayed headers live 56 to 80.
* A replayed entry holds its slot about 58 cycles. The ring cannot allocate
  past it, so once the tail reaches it allocation stops until it commits.
  The tracker's own probe saw ``alloc_free`` at 0 for about 650 of 4,096
  cycles.
* The unpaid replay flag is set in 1,400 to 1,900 of 4,096 cycles, because the
  held ``request_ready`` cycle rarely arrives at the select as an empty slot
  (north and south hits land two edges apart). Younger replays then wait up
  to 39 cycles.

.. list-table::
   :header-rows: 1

   * - Change (workload run, seed 1)
     - ``commit_rate``
   * - 48 entries, as built
     - 0.7581
   * - 56 entries
     - 0.7849
   * - 48 entries, no unpaid-replay limit (local experiment, not kept)
     - 0.839, with hit-to-prefetch at the 14-cycle limit

More depth within the accepted 32 to 56 does not close the gap, and the
specification's derivation left out both the replay wait and the allocation
stall behind a replayed entry. By Little's law, allocating into any free
entry instead of only at the tail would need about 39 entries on average at
one header a cycle (40-cycle life plus 1.4 replays per 32 cycles living about
28 cycles more), which fits 48. That needs an age matrix in place of ring
order, and a repayment rule that reaches the select. It is the next change to
the architecture and has not been tried.
