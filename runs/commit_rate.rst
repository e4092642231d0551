Commit rate
===========

The workload run measured 0.755 commits per cycle at 48 entries (commit
``71bb7e9`` to ``956fbd5``), against the specification's 0.9375. Allocation
into any free entry, recorded at the end of this page, brings it to 0.943.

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
order, and a repayment rule that reaches the select.

Allocation into any free entry
------------------------------

Headers are now allocated into any free entry (commits ``838a799`` for the
specification and ``e651ed0`` and ``4670cda`` for the RTL). Each entry keeps
an age row beside its older-same-stream row in its own entry group, so the
grouping of the tracker's layout is kept. The rules follow the fixes of
review findings C1 to C7 in the design review. The tracker holds the entries
of its next two allocations until they are taken, the prefetch select serves
promoted walk-translated requests, replays, hits and walk-translated requests
in that order, and lost slots are kept as a debt that any gap at the request
port pays, with a gap forced only for a stall or for a pass left unpaid for
eight edges.

.. code-block:: none

   PASS  bench        15 of 15 items passed, 137 s
   PASS  coverage     3 of 3 items passed, 152 s
   figures: bench_commit_rate=0.9426 bench_hit_to_prefetch_cycles=11 bench_alarm_to_stop_cycles=3
   workload: 127 of 140 snoops given up, 22 replays with a free slot, 22 of them at once

.. list-table:: Before (``956fbd5``) and after (``4670cda``)
   :header-rows: 1

   * - Figure
     - Ring, tail allocation
     - Any free entry
   * - ``commit_rate``, workload run, seed 1
     - 0.7549
     - 0.9426
   * - ``commit_rate``, seeds 1 to 8
     - not run
     - 0.9426 to 0.9529, mean 0.948
   * - ``hit_to_prefetch_cycles``, worst of all runs
     - 11
     - 11
   * - ``alarm_to_stop_cycles``
     - 3
     - 3
   * - tracker sign-off, ``lock,design,bench``
     - 15 of 15 bench items
     - 15 of 15 bench items
   * - top sign-off, ``lock,design,bench``
     - not run
     - 16 of 16 bench items
   * - tracker coverage, lines and branches
     - 100% and 100% (tracker-4, Tracker routing)
     - 100% and 100%
   * - tracker mutants, all and control
     - 26 of 30, 20 of 20 (tracker-4, Tracker routing)
     - 27 of 30, 16 of 20
   * - top coverage, lines and branches
     - 99.5% and 99.0% (Targets and results)
     - 100% and 99.5%
   * - top mutants, all and control
     - 27 of 30, 18 of 20 (Targets and results)
     - 26 of 30, 17 of 20

The mutant runs pass their bars (85% and 70%). Four of the tracker's seven
survivors are in the new logic: two bits of the repayment count, the debt
test in the clearing of the unpaid flag, and the enable of the search mask.
No run checks the edge at which a pass is repaid, which the directed cases
for C1 and C3 will. The other three are the line offset bit, the
``!barrier_bit`` condition and one age bit of one entry's order check. The
top's draw, which differs, leaves seven survivors, among them bit 4 of the
promotion count stuck at 1, which promotes every walk-translated request at
once without failing a run. The directed case for C2 is to catch it.

The tracker's unit testbench passes its 161 checks, its four-state check
passes, and ``make fourstate`` and ``make fourstate-cases`` pass. Both
protocol models pass (message model 14 s on two threads, pipeline model 255 s
on three), and the pipeline model reports "two requests go ahead of a hit"
when the repayment count is allowed to end while a passed hit waits.

The first bench run on the new RTL failed three runs, each on a check that
the changed specification makes wrong, and the checks were changed:

* workload: the run asked half of the replays to find the fabric request
  register free (22 of 127 did). It now fails only when no replay found it
  free, since those are the replays whose timing it checks.
* replay: the run asked for exactly one cycle of ``request_ready`` low after
  an unpaid replay. The request link is idle in that run, so the idle link
  pays the replay and no cycle is held. It now fails on more than one.
* ordering: the same-stream pairs were aimed at ring positions from a
  predicted tail. They are now aimed from the fabric tags of entries used in
  turn, as on the earlier line of work, and all 192 pairs are reached.

The tracker unit testbench expected a ``replay_hold`` pulse for one pass
while ``alloc_valid`` is idle, and the free count at the edge after a commit
load. It now expects no pulse, and the count one edge later.

A first pipeline model, with the class of each translation chosen freely,
ran past the five-minute limit, so the class follows the line (Tracker
protocol models, Pipeline model). Coverage of the first RTL left the debt's saturation unreached,
and a search of the debt rules written for this (not kept in the repository)
bounds the debt at five, so the count was cut to three bits.

Not run: synthesis, placement, routing and timing of the new tracker, so the
routed tracker and top and their sign-off figures predate this RTL, and the
age rows add 2,256 flops that the floorplan has not been sized for. The
gate-level runs and the scan shift runs were not run either. The directed tests that the design review names for C1 to C7
are not written yet.

Directed tests of the review findings
-------------------------------------

The directed cases that the design review names for findings C1 to C5 are in
the testbench (commits ``c6a45bf`` and ``d730e04``). The bench already has the
twelve runs that the sign-off allows, so each case is added to the run that
its row names. The cases check the prefetch select at the ports edge by edge.
A hit's designed edge is its request transfer plus 8 (south banks) or 10
(north banks), and a reference select takes the oldest waiting hit at every
edge from its designed edge on. Every edge at which a hit waits must then
load that hit, or be a stall, or load a request that is allowed to pass.

.. list-table::
   :header-rows: 1

   * - Finding
     - Run
     - Case and checks
   * - C1
     - latency
     - Five misses on each of three keys in banks 0 to 2 wait for held fills,
       which are released while north hits of bank 3 arrive two edges apart.
       Every hit must be shown at exactly its designed edge, no request may
       be loaded ahead of a waiting hit, and no edge may stay empty while a
       hit waits. At least four hits must land between walk-translated loads.
   * - C2
     - latency
     - Two walk-translated requests of the north banks among south hits
       offered at every edge. The first must be shown 15 or 16 edges after
       it lands (measured from a lone fill first), each pass must be paid by
       exactly one cycle of ``request_ready`` low 10 to 12 edges after it,
       the second must pass 11 or 12 edges after the first one's missing
       transfer, and each must be shown within 64 edges of its fill.
   * - C3
     - backpressure, alarm
     - South hits offered at every edge with ``fabric_ready`` low for eight
       cycles, and with an alarm of one ``sensor_clk`` cycle. There must be
       eight lost slots in a row (the alarm's from the third or fourth edge
       after it rises), exactly one missing request transfer two edges after
       each lost slot and no other, and every hit with no stall edge from 4
       edges before its transfer to 14 after it must keep the 14 edges.
   * - C4
     - replay
     - Two owned headers of one stream commit back to back, and a snoop on
       the older one's line is swept around the edge two before its commit
       load. Where it lands there, both must replay and neither may commit
       in the four edges after the snoop.
   * - C5
     - ordering, tracker unit testbench
     - The tracker is filled behind a held commit port, then one header is
       offered at every edge while one commits at every edge. Every header
       must commit with its own fabric tag and line. The unit testbench
       checks that ``alloc_entry`` and ``alloc_entry_next`` stay unchanged
       while commits free entries and nothing is allocated.

Each case was seen to fail on a scratch copy of the RTL with its finding's
fault put back. The copies were never committed.

.. list-table::
   :header-rows: 1

   * - Finding
     - Fault in the scratch copy
     - Failure
   * - C1
     - walk-translated requests taken ahead of hits
       (``take_hit`` also needs ``!any_fill``)
     - north hits shown 16 to 25 edges after their transfer
   * - C2
     - no promotion (``promote`` tied low)
     - walk-translated requests shown 105 and 107 edges after their fills,
       with no pass
   * - C3
     - a stall adds nothing to the debt
     - ``request_ready low in 0 cycles for 8 lost slots``, and the hits after
       the stall shown 16 edges after their transfer, in both runs
   * - C4
     - a cancel empties only the read register, and a load is cancelled only
       by a mark of the read entry
     - ``sequence 432 commits ahead of sequence 431 of its stream`` at the
       fourth edge after the snoop, in both aligned trials
   * - C5
     - ``alloc_entry`` picked again when a commit frees an entry while fewer
       than four are free
     - fabric requests that no header owns and wrong frames in the ordering
       case, and a hang. The same fault without the bound on the free count
       fails the unit testbench, where the held entries move as commits free
       entries.

The C4 fault also fails the replay run's earlier stale grant trials, and the
C5 faults fail every run whose warm-up fills the tracker with misses, so
these two findings were already covered in part.

The repayment and promotion logic was also mutated by hand in scratch copies,
each caught by the C2 case in the latency run: the repayment count set to 9
or 0, and the debt left out of the test that clears the unpaid flag, move the
second pass to 13 and 6 edges after the missing transfer. Bit 4 of the
promotion count stuck at 1 in every assignment passes walk-translated
requests ahead of the north hits of the C1 case.

.. code-block:: none

   PASS  bench        15 of 15 items passed, 93 s     (prefetch_tracker)
   PASS  bench        16 of 16 items passed, 99 s     (caladesi_iopt)
   figures: bench_commit_rate=0.9426 bench_hit_to_prefetch_cycles=11 bench_alarm_to_stop_cycles=3
   PASS  coverage     3 of 3 items passed, 138 s
   PASS  mutants      2 of 2 items passed, 883 s
         note: survivor 109 (control): rtl/tracker_prefetch.sv:183: bit 4 of 'fill_wait + 5'd1' stuck at 1, ...

.. list-table:: Before (``a533896``) and after (``d730e04``)
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - ``commit_rate``, workload run, seed 1
     - 0.9426
     - 0.9426
   * - ``hit_to_prefetch_cycles``, worst of all runs
     - 11
     - 11
   * - ``alarm_to_stop_cycles``
     - 3
     - 3
   * - top coverage, lines and branches
     - 100% and 99.5%
     - 100% (901 of 901) and 99.5% (409 of 411)
   * - top mutants, all and control
     - 26 of 30, 17 of 20
     - 26 of 30, 17 of 20
   * - top ``bench`` check, two cores
     - 80 s
     - 99 s

The top's draw keeps survivor 109, bit 4 of the promotion count's increment
stuck at 1. It changes no edge: the count then runs 0, 17, 18 and so on to
31, and wraps to 16 at the sixteenth increment, so promotion comes after 16
edges as before. A scratch copy with this mutant passes the latency run with
the same edges as the design. It is an equivalent mutant that the proof did
not settle within its time, not a weakness of the bench. The other six
survivors are outside the new logic.

The C2 case accepts the first promoted request at the fifteenth or sixteenth
edge after it lands, and the second pass at the eleventh or twelfth edge
after the missing transfer, because the specification does not say whether a
promotion or a cleared unpaid flag acts at the edge that sets it or the next.
The design gives 16 and 11. The forced gap is accepted 10 to 12 edges after
a pass for the same reason, and the design gives 11. C6 is covered by the
workload run's ``commit_rate`` above, and C7 is a document check with no
test.

The tracker's own draw (``signoff run signoff/prefetch_tracker.toml --only
mutants``) now catches 27 of 30 and 17 of 20 in control logic, against 27 and
16 before. The debt test in the clearing of the unpaid flag (mutant 102) is
caught by the latency run. The two repayment count survivors remain::

  PASS  mutants      2 of 2 items passed, 493 s
        note: survivor 90 (control): rtl/tracker_prefetch.sv:162: u_prefetch.repay_count[2] inverted in 'repay_count - 4'd1', ...
        note: survivor 100 (control): rtl/tracker_prefetch.sv:162: bit 3 of the value after 'repay_count <= repay_count - 4'd1;' inverted, ...

Neither changes the length of the count, which is only compared with zero.
From 8, survivor 100 runs 15, 6, 13, 4, 11, 2, 9, 0 and survivor 90 runs 11,
14, 9, 12, 7, 2, 5, 0, so both reach zero at the eighth edge, as the design
does. A scratch copy with survivor 100 passes the latency run with the
design's edges. The enable of the search mask (survivor 95) and the three
survivors outside the new logic remain as before.

The unit testbench passes its 186 checks. It is run by hand with Verilator
and is no part of the sign-off bench. The gate-level runs were not run on
this testbench.

One stored age bit for each pair of entries
-------------------------------------------

With the age relation stored once for each pair of entries and the tracker
at 18 scan chains (commit ``9e33bf2``), the sign-off benches give the same
figures as before, on both levels (``signoff run ... --only
lock,design,bench``, one output folder each)::

  PASS  bench        15 of 15 items passed, 79 s     (prefetch_tracker)
  PASS  bench        16 of 16 items passed, 67 s     (caladesi_iopt)
  figures: bench_commit_rate=0.9426 bench_hit_to_prefetch_cycles=11 bench_alarm_to_stop_cycles=3

The top's goals check passes the commit rate goal, and reported the pending
row of the commit rate as one under which nothing fails, so the row is
removed::

  FAIL  goals        3 of 4 items passed, 0 s
        fail pending/bench_commit_rate: nothing fails under the pending row caladesi_iopt:goals:bench_commit_rate: remove the row

The tracker's mutant draw catches 27 of 30 and 17 of 20 in control logic, as
before, with the same six survivors (0, 22, 29, 90, 95 and 100). Survivor 22
is the age bit that entry 15 reads for entry 28 in its order check, now the
complement of a bit kept by entry 28. The unit testbench passes its 186
checks, and the tracker's four-state unit check (``tracker_xcheck_tb``, in
Icarus) passes with 3 commits. Both are run by hand.


Directed tests of the second review
-----------------------------------

Findings D2 and D4 of the second review of allocation into any free entry
are covered by directed cases in the runs that their rows name (commit
``6f638a5``). D3 is still open.

.. list-table::
   :header-rows: 1

   * - Finding
     - Run
     - Case and checks
   * - D2
     - ordering
     - X waits for its grant and Y, an ordered header of another stream, is
       owned, so the select takes Y at the edge after X. A snoop on Y's line
       is swept around the edge three before X's commit load in 16 trials,
       and a snoop on X's line follows two edges after it. Where the two
       land at the edges of the case (X selected at edge 9, Y at edge 10 as
       it is marked, the second snoop transferred at edge 10), nothing may
       commit at edge 11, both snoops must be given up, X and Y must each
       replay once, and X must commit after its replay is granted.
   * - D4
     - reset_core, and every run with a core reset
     - After each edge of every core reset, every ``valid`` and ``ready`` of
       the block is sampled until ``rst_n`` rises. The top's readys and
       ``walk_valid`` must be low after edge 3 and the tracker's valids
       after edge 4, edge 1 being the first edge after the fall. The bench's
       synchronizer never resolves late, so the interface's first column
       applies. reset_core also drops ``rst_n`` three times in mid-traffic
       with a walk stalled and a snoop response held, and each of the eight
       ports must be high before its edge in at least one of them.

Each case was seen to fail once on a bad input in a scratch copy, which was
never committed.

.. list-table::
   :header-rows: 1

   * - Finding
     - Bad input
     - Failure
   * - D2
     - the commit cancel taken only from marks at the load edge
       (``cancel = |(in_pipeline & mark)`` in ``tracker_commit.sv``), which
       is the interface's former outcome
     - in both aligned trials, ``snoop on X's line transferred as Y was
       selected did not give the line up``, a commit at edge 11 and one
       fabric request of X
   * - D4
     - ``commit_valid`` expected low after edge 3 in the bench
     - ``commit_valid high after edge 3 of a core reset, low from edge 3
       on`` in seven resets of reset_core

The sign-off benches pass on both levels with these cases (``signoff run
... --only lock,design,bench``, one output folder each), with the figures
unchanged::

  PASS  bench        15 of 15 items passed, 82 s     (prefetch_tracker)
  PASS  bench        16 of 16 items passed, 65 s     (caladesi_iopt)
  figures: bench_commit_rate=0.9426 bench_hit_to_prefetch_cycles=11 bench_alarm_to_stop_cycles=3

.. list-table:: Before (``c9d723f``) and after (``6f638a5``)
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - ordering run, simulated time
     - 50 us
     - 60 us
   * - reset_core run, simulated time
     - 68 us
     - 70 us
   * - D2 trials at the edges of the case
     - none
     - 2 of 16
   * - mid-traffic resets with all eight ports high before their edge
     - none
     - 3 of 3

Both runs stay inside the bench's watchdog of 75 us. The ordering run also
gained the case that catches survivor 22 of the tracker's draw (Mutants).

Depth
-----

The depth was set after the select changes of tracker-11 and tracker-12, as
the smallest in 32 to 56 at which the workload run reaches 0.9375 on its own
seed and on the seeds after it. Each depth was built from commit ``4680f4c``
with only ``TRACKER_DEPTH`` and ``TRACKER_GROUP_SIZE`` changed in a scratch
copy of the package, the bench compiled by ``signoff run
signoff/caladesi_iopt.toml --only design,bench``, and the workload run
repeated with ``+seed=N +verilator+seed+N`` for seeds 1 to 8. A depth must
be a multiple of the group size, so 41 entries was run as one group.

.. list-table:: ``commit_rate`` of the workload run by depth and seed
   :header-rows: 1

   * - Entries (groups)
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
   * - 40 (5 x 8)
     - 0.9319
     - 0.9287
     - 0.9241
     - 0.9297
     - 0.9321
     - 0.9307
     - 0.9307
     - 0.9312
   * - 41 (1 x 41)
     - 0.9353
     - 0.9407
     - 0.9407
     - 0.9426
     - 0.9363
     - 0.9397
     - 0.9431
     - 0.9421
   * - 42 (7 x 6)
     - 0.9429
     - 0.9460
     - 0.9429
     - 0.9395
     - 0.9397
     - 0.9426
     - 0.9441
     - 0.9414
   * - 44 (11 x 4)
     - 0.9473
     - 0.9424
     - 0.9404
     - 0.9453
     - 0.9399
     - 0.9495
     - 0.9421
     - 0.9453
   * - 48 (6 x 8)
     - 0.9485
     - 0.9460
     - 0.9485
     - 0.9468
     - 0.9482
     - 0.9509
     - 0.9424
     - 0.9475

At 41 entries seeds 1 and 5 stay below 0.9375, and at 40 every seed does.
42 entries is the smallest depth that holds the rate on all eight seeds, so
``TRACKER_DEPTH`` is 42 in seven groups of six. The specification's
derivation puts about 34 entries in flight in this workload, which is where
the rate begins to fall.

At 42 and 44 entries the ordering and latency runs failed in these builds,
because directed cases of the testbench were written for 48 entries. The
workload run, which gives ``commit_rate``, passed at every depth. Before the
select changes (commit ``369f7cc``), 40 entries gave 0.9265 to 0.9329, 42
entries 0.9365 to 0.9475 on seeds 1 to 6, 44 entries 0.9414 to 0.9470, and
48 entries 0.9426 to 0.9529, so the select changes cost no rate.

Depth at 48 entries
-------------------

The depth of 42 held 0.9375 on seeds 1 to 8 of the workload run with 0.002
to spare, and the workload did not fix the requesters' IDs, on which the
rate depends (IDs ``0x0101 + 37 i`` gave 1 to 4 requesters in each of 30
streams). The workload run now uses requester IDs 0 to 63, which the stream
fold places two in each stream, four pages each (256 keys) and 1,000 cycles
of warm-up, and snoops only lines of entries that are not marked for
replay, as the specification's Throughput states. The depth was chosen
again on seeds 1 to 8 and then measured on seeds 101 to 140, which were not
used to choose it. Each figure is from a Verilator build of the testbench
with the bank's second-walk mend and the new workload, with only
``TRACKER_DEPTH`` changed, and ``+test=workload +seed=N +verilator+seed+N``.
Every run printed BENCH PASS. The 48-entry figures repeat seed for seed on
the tree of the commit that sets the depth, where the thirteen runs of the
bench pass as well.

.. list-table:: ``commit_rate`` by depth, new workload
   :header-rows: 1

   * - Entries (groups)
     - Seeds 1 to 8
     - Seeds 101 to 140, worst and median
     - Cycles with every entry taken, seeds 101 to 140 (of 4,096)
   * - 42 (7 x 6)
     - 0.9429 to 0.9492
     - 0.9377, 0.9465
     - 27 to 66
   * - 48 (8 x 6)
     - 0.9495 to 0.9558
     - 0.9485, 0.9516
     - 0 to 17

At 42 entries the worst of the 40 further seeds is 0.0002 above the target,
and the tracker is full in up to 1.6% of the cycles, so the rate at that
depth depends on the seed and on details of the traffic that the
specification leaves open. 48 entries, the planned depth of the
requirements, keeps the worst seed 0.011 above the target and fills the
tracker in at most 0.4% of the cycles. ``TRACKER_DEPTH`` is 48 in eight
groups of six.

Scratch builds with intermediate forms of the workload (IDs 0 to 63, two or
four pages, 400 or 1,000 cycles of warm-up, marked entries still snooped)
on seeds 1 to 500 gave the same order: worst 0.9390 to 0.9419 at 42
entries, 0.9412 to 0.9460 at 45 (nine groups of five) and 0.9448 to 0.9482
at 48. They also showed the workload run failing on about 1% of seeds, at
every depth, with "replay of sequence N loaded at edge K, 24 (or 26) edges
after its snoop, with no other replay waiting". On seeds 95 and 182 at 42
entries and seed 23 at 48 the snoop had marked two entries: the older
replay went at once and passed waiting hits, so the unpaid flag held the
second for the 22 edges that the specification gives. The reference model
expected every replay of such a snoop at once, which the specification
promises only for the first.

At 48 entries the tracker synthesizes to 58,431 cells and 7,190 flops, which
the 18 scan chains of at most 400 hold with 10 to spare (scan stitch:
``7190 flops in 18 chains``).
