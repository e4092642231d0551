Design review
=============

The plan was reviewed before any design work by working concrete cases
through it, and reviewed again after the changes that the first review caused.
Each finding below was shown with a failing case and fixed in the plan. The
last column names the testbench run, model or check that covers it.

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 34 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - An entry is snooped and requests its line again. The grant of its
       first request then arrives and makes it owned, so it commits without
       the line.
     - high
     - Each entry counts its outstanding requests in two bits and becomes
       owned only when the count returns to zero. It is never freed with a
       non-zero count.
     - ``make model`` (message model), replay run with the old grant ahead
       of the new one
   * - 2
     - A miss after a page invalidation waits on a walk sent before it, and
       commits the frame from before the remap.
     - high
     - An invalidation marks outstanding walks for its key, and a miss never
       waits on a marked walk.
     - translation run, for page and global invalidation
   * - 3
     - With one total commit order, every replay stops all commits for a
       grant round trip, and the rate falls to 0.6 to 0.8.
     - high
     - Commits keep PCIe order within each stream. Configuration packets
       order against every stream. The depth is sized by the throughput
       derivation of the specification.
     - workload run (``commit_rate``)
   * - 4
     - Replays queued ahead of a north hit push its fabric request to edge
       16.
     - medium
     - First requests ahead of replays, with one ingress gap per replay.
       Replaced by case 4 of the second review.
     - latency run, workload run (``hit_to_prefetch_cycles``)
   * - 5
     - An invalidation and a fill of one set each read the row, and the later
       write restores the invalidated way.
     - high
     - Every write is a read-modify-write of the whole row, one in flight per
       bank, and every other write to that set waits for it.
     - translation run (fill and invalidation of one set in adjacent cycles)
   * - 6
     - A fill for a walk sent before a core reset arrives after it and is
       installed under the key of a new walk with the same ID.
     - high
     - The link partners are in the core reset domain and drop outstanding
       requests without answering.
     - reset_core run, whose models check that no late answer arrives
   * - 7
     - A lookup in the first cycle after reset reads a tag row that was
       never written, and ``commit_valid`` becomes unknown.
     - high
     - Each bank writes all 256 tag rows to zero before ``request_ready``
       rises. The SRAM chip enables are held off during scan shift.
     - four-state simulation, reset_core run (request in the first cycle
       after reset)
   * - 8
     - A single upset in a stored tag makes it match another key, and the way
       returns that key's frame with a clean syndrome.
     - medium
     - Each way carries even parity over its tag and valid bit, and a parity
       error is a miss that the refill overwrites.
     - errors run
   * - 9
     - The bank cannot reach 53% when the macros count as used area.
     - high
     - Utilization is cell area over the core less macros, halos and
       keep-outs, taken after scan and before repair, and the flow sets each
       core from it.
     - ``tests/check_floorplan.py`` in CI
   * - 10
     - The north row leaves a gap of the tracker's width between two banks,
       wider than the 12 um channel rule.
     - medium
     - That region is the top's own logic region with the sensor at its south
       end. Every other gap is a channel of at most 12 um.
     - ``tests/check_floorplan.py`` in CI
   * - 11
     - With the alarm held, the oldest entry keeps loading fabric requests as
       its predecessors commit, so the stop takes 7 cycles or more.
     - medium
     - No fabric request is loaded while the synchronized alarm is high.
     - alarm run

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 34 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - A second snoop to a line whose entry is waiting for its replay finds no
       requested or owned entry and answers that the line was kept, although
       a grant for the entry's earlier request can still arrive.
     - high
     - A snoop matches every uncommitted entry that has issued a fabric
       request since allocation, including entries waiting for replay.
     - ``make model`` (message model), replay run with two snoops to one line
       before the replay
   * - 2
     - A snoop matches in the cycle in which its entry is loaded into the
       commit port register. The header leaves while the response gives the
       line up.
     - high
     - The commit point is the edge that loads the commit port register. A
       match at or before that edge cancels the load and marks the entry, and
       a later snoop finds the entry committed and gives nothing up.
     - ``make model`` (pipeline model), replay run with a snoop at each edge
       around the commit
   * - 3
     - A write of one requester is replayed, and a younger write of another
       requester without relaxed or ID-based ordering commits ahead of it.
     - high
     - A header with neither attribute waits for every older header. Only
       headers with one of them set order within their stream alone. The
       sustained workload sets ID-based ordering.
     - ordering run, workload run
   * - 4
     - A replay waits for an ingress gap, which takes 8 to 11 cycles to reach
       the select, so every replay commits that much later and the ring needs
       33 free slots instead of 25.
     - high
     - Replays take the next fabric slot ahead of first requests, with at most
       one unpaid replay, each repaid by one cycle of ``request_ready`` low.
       The north result path has one relay, so a north hit is within 10 + 3
       + 1 = 14.
     - workload run (``commit_rate``, ``hit_to_prefetch_cycles``), latency
       run, replay run
   * - 5
     - A hit is accepted behind a miss that found no free miss register, or
       behind a row write holding the SRAM, and waits for the walk.
     - high
     - Ingress accepts a request only while every bank has a free miss
       register for each lookup in flight. Lookups take the SRAM ahead of row
       writes and read a pending row directly. A row write that has waited
       16 cycles raises ``write_hold``, which holds ``request_ready`` low.
     - backpressure run, translation run, latency run

Cases found while building
--------------------------

These were found by the model checker and by the first runs, not by reading
the plan. Each changed the specification and gets the same treatment.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 34 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - B1
     - An unpaid replay counted as repaid by the held ``request_ready``
       cycle itself. A second snoop then lets a second replay pass the same
       waiting first request, and a hit exceeds the budget (pipeline model,
       three entries, eight edges).
     - medium
     - The unpaid flag clears only at a cycle in which the fabric request
       register could load and no hit is waiting.
     - ``make model`` (pipeline model), replay run
   * - B2
     - With misses in the traffic, results of several fills and hits land
       together and older first requests of missed headers delay a later hit
       past 14 cycles.
     - medium
     - The prefetch select serves hits first, then replays, then headers
       translated by a walk. Ingress holds ``request_ready`` low during a
       global invalidation's sweep.
     - translation run (eight walks in one bank, then hits), latency run
   * - B3
     - The sustained workload commits 0.755 headers a cycle at 48 entries and
       0.785 at 56, against 0.9375. A replayed entry holds its ring slot about
       58 cycles and the ring cannot allocate past it.
     - high
     - Open. Allocating into any free entry with an age matrix in place of
       ring order was built on a separate line of work (the second parent of
       commit ``89866cc``) and reaches 0.9456 with its testbench passing. Its
       review found four high and three lower faults in that plan, listed on
       that line, so it is not taken yet.
     - workload run (``commit_rate``), the runs' commit rate record
   * - B4
     - The tracker at 48 entries does not route: after the clock tree, global
       routing keeps about 39,000 of horizontal overflow in a column about
       30 um wide at the partition's centre, where every entry's line, state
       and age bits meet the selects and masks. The floorplan caps the
       tracker's height, which sets the number of tracks that cross it.
     - high
     - Open until routed. The entries are kept in six groups that hold
       their lines, matches, matrix rows and select shares, so that only
       group results and broadcasts cross the centre. The placed tracker
       (tracker-4) keeps an overflow of 6 after two global routing rounds,
       against 22,721 before, and 6 after its clock tree against 27,863;
       detailed routing has not been run on it.
     - runs/tracker_routing.rst; the tracker's sign-off run counts the
       violations
