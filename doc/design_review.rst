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
     - Headers are allocated into any free entry, and each entry's rows of
       an age matrix give the order. The reviews of that change below found
       further faults (C1 to C7, D1 to D4, E1 to E5), and the specification
       takes the fix of each. At 42 entries the workload run commits 0.9395
       to 0.9460 headers a cycle on seeds 1 to 8. Closed.
     - workload run (``commit_rate``), ``make model`` (both models), the
       runs' commit rate record (Depth)
   * - B4
     - The tracker at 48 entries does not route: after the clock tree, global
       routing keeps about 39,000 of horizontal overflow in a column about
       30 um wide at the partition's centre, where every entry's line, state
       and age bits meet the selects and masks. The floorplan caps the
       tracker's height, which sets the number of tracks that cross it.
     - high
     - The entries are kept in groups that hold their lines, matches,
       matrix rows and select shares, so that only group results and
       broadcasts cross the centre. The ring tracker in this form routed
       and signed off (tracker-route-6, tracker-eco-4). The tracker that
       allocates into any free entry did not converge in global route in
       the first pass's outline (180.6 x 97.2 um) and converges with no
       overflow in the taller outline with its register files under the
       commit header pins (runs, Outline).
     - runs/tracker_routing.rst; the tracker's sign-off run counts the
       violations

Review of allocation into any free entry
----------------------------------------

The change in row B3 was reviewed from the requirements and the changed
specification alone, before it was built on the grouped tracker. Each finding
below has its fix in the specification, and the cases after the table work
each failing case through it. The last column names the run or check that
covers the finding; the directed cases named there are to be added to the
testbench.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 34 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - Fifteen misses on three keys in three banks fill at edges 80 to 82.
       Their fifteen results are older than a hit translated at edge 84 and,
       under the specification's two-class select, take every load up to
       edge 99, so the hit is loaded 23 edges after its transfer. The
       specification and the interface also state different repayment
       conditions and different 14-edge derivations.
     - high
     - The specification gives the select's four classes (promoted
       walk-translated requests, replays, hits, walk-translated requests) and
       one repayment rule under Prefetch, and one derivation of the 14 edges
       under Budgets. The interface gives only the outcomes at the ports, and
       the partition page only the edges of the path.
     - latency run, directed case: fifteen walk-translated requests landing
       ahead of a hit; workload run (``hit_to_prefetch_cycles``)
   * - C2
     - With the three-class select, a walk-translated request of a requester
       that sends nothing more is never loaded while one hit waits every
       cycle, so it never commits.
     - medium
     - Walk-translated requests that have waited 16 edges with none loaded
       promote their oldest into class 1, ahead of replays. It passes a hit
       as a replay does and is paid like one. The interface bounds such a
       request to 64 edges after its fill transfer.
     - latency run, directed case: one walk-translated request among hits
       offered every cycle; ``make model`` (pipeline model)
   * - C3
     - An alarm of one sensor clock period (8 core cycles), or
       ``fabric_ready`` low for 8 cycles, while hits arrive every cycle leaves
       a backlog that ingress never drains, so every later hit is loaded 16
       edges after its transfer (18 in the north).
     - high
     - Every edge at which the fabric request register cannot load while a
       hit waits is a lost slot that is paid at once with one
       ``replay_hold`` pulse, so ingress leaves one gap for each. The
       interface exempts from the 14 edges the hits with a stall edge from 4
       edges before their transfer to 14 edges after it.
     - alarm run and backpressure run, directed cases: an alarm of eight
       cycles and ``fabric_ready`` low for eight cycles among hits offered
       every cycle
   * - C4
     - X and Y of one stream are owned, X is read for its commit load at
       edge 2 and Y at edge 3. A snoop on X's line registered at edge 1
       cancels X's load and marks both, but Y's header is loaded at edge 3,
       so Y commits marked and ahead of X.
     - high
     - A cancelled commit load empties the select and read registers, and
       nothing is selected at that edge. A load at edge e needs every entry
       in the pipeline to have been owned or ready after edge e - 1 and not
       to be marked at edge e.
     - replay run, directed case: X in the read register and Y of its stream
       in the select register at the match; ``make model`` (pipeline model)
   * - C5
     - Ingress names a decoded header by ``alloc_entry`` or
       ``alloc_entry_next``, but the tracker may pick again before the
       allocation, so the header is allocated into another entry than its
       lookup carries, never commits and stalls its stream.
     - medium
     - A held entry stays until ``alloc_valid`` takes it, ``alloc_entry``
       takes the entry held in ``alloc_entry_next`` when it is taken, and only
       empty positions are picked anew. The search and ``alloc_free`` see the
       same free entries, so ingress never names an empty position.
     - tracker unit testbench (picks held until taken); ordering run,
       directed case: allocations while commits free entries at every edge
   * - C6
     - The ingress bound of the rate derivation is 1 - 1.4/32 - 0.02 =
       0.936, below 0.9375; the entry lifetime leaves out the fabric link
       transfer, the tracker's grant register and queueing at the commit
       port (about 35 entries in flight, not 31).
     - medium
     - A replay that passes hits is paid by any gap that reaches the tracker
       in the ten edges after it, and only then is a gap forced. The
       derivation is redone with the designed edges of the whole path and
       gives 0.946 and about 34 entries.
     - workload run (``commit_rate``), the runs' commit rate record
   * - C7
     - The snoop budget counts its edges from the top's port register on one
       page and from the tracker's own register on another.
     - low
     - The interface defines the edges of a snoop once: edge 0 loads the
       top's snoop port register and edge 1 the tracker's snoop register,
       which is the register that "registered" means. The other pages use
       those edges.
     - document check

Failing cases worked through
----------------------------

Edges in each case are those of the finding.

C1. The fifteen walk-translated requests land at edges 83 to 87 in class 4.
The hit, transferred at edge 76, lands at edge 84 in class 3 and is loaded at
edge 85, unless older hits landed with it (three at most) or a replay passes
it, so by edge 89, 13 edges after its transfer. The walk-translated requests
take the edges at which no hit waits. If they wait 16 edges with none loaded,
the oldest is promoted and passes one hit, which the allowance of one covers.

C2. The fill transfers at edge f and its request lands in class 4 by edge
f + 10. A hit waits at every edge, so none of class 4 is loaded, and after
16 edges, by f + 26, the oldest is promoted. It is loaded at the first edge
at which no request of class 1 or 2 is unpaid. An unpaid one clears at the
latest 22 edges after it passed (ten edges for a gap, the pulse, four edges
to the forced gap and the repayment count), and a new one cannot pass while
it is unpaid, so the request is loaded by about f + 49, within the 64 edges,
and its header commits.

C3. The alarm rises before edge 1, and ``prefetch_stop`` holds the select
from edge 3 to edge 10. Each of these eight edges has a hit waiting, so each
adds to the debt and makes it overdue, and ``replay_hold`` pulses at edges 3
to 10. Ingress holds ``request_ready`` low in the cycles that follow them, so
no request transfers at edges 5 to 12. The select resumes at edge 11 with
eight hits of backlog, which the hits still in flight keep at that length
until the missing transfers begin to land (from edge 12 in the south, 14 in
the north). The backlog is gone by edge 21. A hit transferred at edge 15 or
later, the first that the exemption does not cover, lands at edge 22 or later
and is loaded at its designed edge plus the allowances, within 14. The case
with ``fabric_ready`` low for eight edges is the same, with stall edges
where the register is full.

C4. The snoop is registered at edge 1 and matches X in the cycle before
edge 2. At edge 2 the match marks X and Y, cancels X's load and empties the
select and read registers, so Y leaves the pipeline with X. After edge 2
both are translated and marked, so neither can be selected again until its
replay is granted, and Y, which waits for X as an older header of its
stream, is loaded only after X.

C5. A request decoded in the cycle before edge d while ``alloc_valid`` is
high is named B, the entry held in ``alloc_entry_next``. At edge d,
``alloc_valid`` takes A from ``alloc_entry`` and ``alloc_entry`` takes B. B
stays there until the request's own ``alloc_valid`` takes it at edge d + 1,
and only ``alloc_entry_next`` is picked anew. A request decoded while
``alloc_valid`` is low is named A, which stays until it is taken. Ingress
decodes a request only when ``alloc_free`` showed room for it and the three
allocations that can precede it, and the tracker holds as many entries as
that count up to two, so the entry named is never empty.

C6. The derivation in the specification (Throughput) now follows a header
from its request transfer to the edge at which its entry is counted free: 32
cycles from a south bank and 34 from a north bank, including the fabric link
transfer, the grant register and the late free count, plus about one cycle of
waiting at the commit select. With the replays and the headers that wait for
them it gives about 34 entries, against 44 usable at 48. The ingress bound
becomes 1 - 0.034 - 0.02 = 0.946, because a passing replay costs a forced gap
only when no other gap comes in its ten edges.

C7. The interface (Prefetch, grants and snoops) defines edge 0 and edge 1 of
a snoop once, and the specification's snoop budget and the partition page's
cycle budget count from them.

Second review of allocation into any free entry
-----------------------------------------------

The specification with the fixes above was reviewed again from the
requirements and the plan alone. C1 to C5 and C7 were found fixed, and C6
fixed but for the arithmetic in D3. Each finding below has since been fixed
in the specification, the interface or the RTL. The last column names the
runs that cover each finding, and "open" marks a finding that no run covers
yet, with the directed case that is still to be written.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 34 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - The age rows add 2,256 flops (0.36 um2 each, 812 um2) and their
       update and scan logic to a tracker that was sized without them. The
       tracker's flops rise from 6,035 to about 8,300, which needs 21 chains
       of at most 400 where the floorplan and the top's scan ports provide
       16, and the core, the die height and the cell totals no longer hold.
     - high
     - The age relation keeps one flop for each pair of entries, in the row
       of the higher entry, and the lower entry reads its complement, so
       the age relation holds 1,128 flops. The tracker synthesizes at 7,004
       flops and 58,307 cells (tracker-5), and ``TRACKER_SCAN_CHAINS`` is
       18, which makes ``TOP_SCAN_CHAINS`` 60. The floorplan script sizes
       the tracker at 182.736 x 97.2 um, which widens the die to 391.824 um
       at the same height. The specification gives these figures under
       Floorplan and Scan.
     - tracker unit testbench (186 checks) and the twelve testbench runs,
       with their figures unchanged; floorplan check on tracker-5, which
       passes 18 chains of at most 390 flops and fails utilization at 52.2%
   * - D2
     - X (stream 0) is selected for commit at edge 9 and Y (stream 1) at
       edge 10, while a snoop on Y's line marks Y at edge 10. A snoop on X's
       line transfers at edge 10. The specification cancels X's load at
       edge 11 and answers the second snoop with the line given up, the
       interface loads X at edge 11 and answers it not given up, and the
       model page states both rules.
     - medium
     - The specification alone states the rule, under Commit: a load at
       edge e is cancelled when the select or read register holds an entry
       marked at edge e - 1 or at edge e, which covers an entry selected at
       the edge that marks it, and it works this case through. The RTL and
       the pipeline model already cancel so. The interface and the model
       page refer to that rule, the model page no longer says that the
       select never takes an entry being marked, and the case is among its
       directed tests.
     - ordering run, directed case: X selected before Y of another
       stream, Y marked as it is selected and a snoop on X's line at that
       edge; no commit at the next edge, both snoops given up, X and Y replay
       once and X commits after its replay is granted
   * - D3
     - The rate derivation lets a passing replay be paid by a gap in ten
       edges, where the repayment rule gives eight. With eight, the chance
       that a natural gap pays in time is 14.9%, and the ingress bound is
       0.9446, not 0.946.
     - low
     - The RTL pays a pass with a gap counted at the edge of the pass or at
       any of the nine edges after it, and pulses ``replay_hold`` at the
       ninth when none came, so the window is ten edges, as the derivation
       had. The eight edges were the time for which the debt is non-zero
       before it is overdue. The specification now gives the ten edges
       under Prefetch, and the derivation keeps 18% and 0.946, as does row
       C6.
     - replay run, directed case: one pass with a single gap at each edge
       from one before the pass to eleven after it
   * - D4
     - After ``rst_n`` falls, the synchronizer and the two reset registers
       clear the ports' valids and readys only four or five edges later, so
       a grant or snoop can transfer while the pin is low. The interface
       says no ready is high and every valid is low while ``rst_n`` is low.
     - low
     - The interface (Resets) gives, counting the first edge after the pin
       falls as edge 1, the edge after which each ``ready`` and ``valid``
       is low: 3 for the top's readys and ``walk_valid``, 4 for the
       tracker's valids, one later when the first synchronizer flop
       resolves late. The link partners ignore the ports until edge 5.
     - reset_core run: every ``valid`` and ``ready`` of the block sampled
       after each edge of every core reset, against its row; directed case
       with each of them high as ``rst_n`` falls in mid-traffic

Third review of allocation into any free entry
----------------------------------------------

The specification with the fixes of D1 to D4 was reviewed from the
requirements and the plan alone. The commit rate derivation, C4 to C7, D2,
D4, the age pairs, the stale-grant count, configuration ordering, the scan
and south pin counts, the channels, the alarm and the hit bound were worked
through and held. D1's fix did not hold, and four more findings were
raised. Each has since been fixed as the last two columns give.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 34 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - The wider tracker makes the die 391.824 x 226.8 um, 1.73:1 against
       about 1.2:1, and the placed tracker reaches 52.2% utilization
       against 48% with 2% allowed. The plan records both and fixes
       neither.
     - high
     - The floorplan script derives the outline at about 1.2:1 from both
       partitions' syntheses, with taller and narrower banks and the
       tracker under the sensor. The depth was measured again and set to
       42 entries, the smallest that holds the rate. At 42 entries the die
       is 316.224 x 261.360 um (1.21:1, 82,648 um2) and the tracker
       133.920 x 114.480 um at 47.9%.
     - floorplan check, rule ``aspect_ratio`` with its bad case, and
       utilization on the placed tracker; workload run by depth (runs,
       Commit rate, Depth)
   * - E2
     - Counted at SS with the budget page's figures, the snoop's match,
       younger-entry mask and load cancel take about 1,172 ps of the
       1,250 ps cycle, and the commit select, with two 48-entry reductions
       in series after two broadcasts across the 182.7 um tracker, about
       1,092 ps. The placed tracker-5 misses setup by 585 ps with ideal
       clocks, and no cycle budget has an edge to spare (a north hit takes
       exactly 14).
     - high
     - The load cancel is formed from the matches of the two pipeline
       entries, which the specification shows equal to the cancel from
       their marks (Commit), so it no longer crosses the tracker to the
       stream rows. Each entry keeps its pending and prefetch class flags
       in flops, so both selects start from flops, and the register-file
       address is encoded in the read cycle. No port's cycle behaviour
       changed and the rate did not fall. The placed tracker at 48 entries
       went from -5.3 to +84.7 ps between registers (tracker-12).
     - placement record (tracker-11, tracker-12) with an induction proof
       and equivalence check of the change; tracker sign-off setup at SS
       and flat timing once routed
   * - E3
     - The floorplan tables still give the 280 um die. The sensor at
       (131, 116) lies 57.5 um from the new die centre, ``u_bank1`` at
       x 190 overlaps the tracker, and the south pins end at x 277, which
       puts the walk and fill pins under the tracker.
     - medium
     - Every floorplan table gives the floorplan script's coordinates for
       the outline that it derives, and the south pins are spread over the
       new width.
     - floorplan check on the placed top (channels, south band, sensor
       distance, pin order)
   * - E4
     - The clock split leaves 40 ps for the levels' mean spread and 5%
       derate on 300 ps of clock path at each end. With the recorded
       insertion (275 ps in a bank, 307 ps in the tracker) and about
       140 ps of top trunk to ``u_bank1`` in the wider die, the derate
       alone takes 41.1 ps.
     - medium
     - The clock trees were shortened (gate copies for each sink cluster,
       fast buffers from the clock pin), and the split of the period was
       derived again from the last clock cell that the levels share, with
       path pessimism removal above it (Budgets, Clock across levels).
     - levels check (``make check-levels``) and flat timing with 5% OCV
       once the levels are routed
   * - E5
     - The top's readys stay high until the reset register clears them at
       edge 3, so a transfer at edge 3 (4 when the synchronizer resolves
       late) is accepted while the logic behind the port is in reset and
       is then lost.
     - low
     - Every ready and valid is gated with the reset of the logic behind it:
       the top's readys and ``walk_valid`` are low after edge 2 (3 late) and
       the tracker's valids after edge 3 (4 late). The interface's table
       gives these edges.
     - reset_core and reset_both runs (every port sampled after each edge
       of every core reset), and the reset_core case with every input link
       valid and every ready high as ``rst_n`` falls

Review of the outline at 1.2:1 and of allocation at 42 entries
--------------------------------------------------------------

The floorplan at 1.2:1 and the specification of allocation into any free
entry at 42 entries were reviewed from the requirements and the
specification alone, before any level was routed in the new outline. The
outline's arithmetic, the sensor distance, the channels, the south pin order
and counts, the utilization, the allocation hand-off, the age pairs, the
cancel formed from the pipeline entries' matches, the stale-grant count,
configuration ordering, the reset port edges, the alarm stop and the rate
arithmetic were worked through and held. Timing, congestion and IR drop at
42 entries were not checked by the review.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 34 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - Five page invalidations of one north bank's keys at edges 0 to 4,
       then a hit in that bank. If each row write waits for the one before
       and delays the hit's SRAM read, the hit is shown 15 edges after its
       transfer.
     - high
     - None needed in the design. Row writes take only SRAM cycles that no
       lookup wants, so the hit's read is not delayed, and ingress holds at
       most four invalidations in flight (the fifth and sixth were taken at
       edges 17 and 22). The interface now gives that limit, and the
       specification derives the row-write cases.
     - latency run, three to six page invalidations then a hit in a north
       and a south bank: worst 10 edges
   * - F2
     - THRESHOLD programmed above the droop level and ``sensor_rst_n`` low
       for 4 cycles among hits. The sensor side's threshold register falls
       to its reset value, the alarm rises, 48 fabric slots are lost and the
       ALARM count moves, although a sensor reset alone must not disturb
       core traffic.
     - high
     - The sensor side's threshold register keeps its value through a
       sensor reset and is cleared only by the core reset, through a
       synchronizer on ``sensor_clk``. ``sensor_clk`` must run while
       ``rst_n`` is asserted.
     - reset_sensor run, sensor resets of 4 and 12 cycles at two droop
       levels: no alarm, no lost slot, ``request_ready`` never low
   * - F3
     - The bank's result outputs may take 410 ps inside the bank and the
       tracker's result inputs leave it 860 ps, which with the top's wire
       sums past the period. The tracker's 350 ps input delay assumes a
       register at the bank pin, which no constraint enforces.
     - medium
     - Open. On the routed bank (bank-eco-2) the result outputs take up to
       234 ps from the register's clock to the pin (176.4 ps of slack
       against the 800 ps output delay), so a limit of 200 ps needs the
       result registers moved to the pins at the next bank build. Until then
       the path is judged by the top's timing on both partitions' views and
       by flat timing.
     - top sign-off timing and flat timing
   * - F4
     - At the clock limits a boundary path loses all 40 ps that the split
       leaves, and the recorded trees miss the limits by 135 to 160 ps.
     - medium
     - The partition trees were shortened and the split was derived again
       from the last shared clock cell, then a second time from the trees
       built at 42 entries: 5 ps of spread, 350 ps below the shared cell,
       290 ps in a partition (Budgets). The rebuilt levels are measured
       against it.
     - levels check on the rebuilt levels; flat timing
   * - F5
     - The interface promises the limit for a hit that meets a row write,
       the specification left out hits behind ``write_hold``, and one
       requester streaming a page into one bank can raise it.
     - medium
     - The specification derives the case (at most 13 edges) and no longer
       leaves those hits out.
     - translation run, one page streamed into each north bank behind a
       waiting fill: worst 10 edges, ``write_hold`` never rose
   * - F6
     - At 42 entries the worst seed is 0.0020 above 0.9375, and 41 and 40
       entries miss, so running out of free entries costs rate although
       the derivation says it does not happen.
     - medium
     - The depth is 48. With consecutive requester IDs, as the
       specification now states, 42 entries gave 0.9377 at worst on 40
       seeds that did not choose the depth, with the tracker full in up to
       1.6% of the cycles; 48 entries give 0.9485 at worst and at most 0.4%.
       The workload run prints its ``request_ready`` low cycles by cause.
       Any change to the selects measures the rate again.
     - workload run, seeds 1 to 8 and 101 to 140 (runs, Commit rate, Depth
       at 48 entries)
   * - F7
     - The power shares still follow the first cell estimates, which puts
       the tracker at 16 mW where the synthesized counts give about 29 mW.
     - medium
     - The shares are taken from the synthesized counts.
     - sign-off IR drop check on each level
   * - F8
     - Pin spans, group counts, the south pin spread, the budgets' distances,
       the power density and the scan counts were left at 48 entries.
     - low
     - Every floorplan table gives the script's figures at 42 entries.
     - floorplan check on bank-7, tracker-13 and top-4
   * - F9
     - The 56-entry outline was an estimate.
     - low
     - The script's figure replaces it: 99,036 um2, above the die area
       goal, so the goal holds the chosen depth but not every accepted one.
     - floorplan script on a 56-entry synthesis
   * - F10
     - The sensor's ``alive`` flag is low for at least 3 sensor cycles, not 7.
     - low
     - Corrected.
     - reset_sensor run
   * - F11
     - The allocation text lets an entry be taken one edge earlier than the
       paragraph after it.
     - low
     - Corrected.
     - ordering run, allocation while freeing
