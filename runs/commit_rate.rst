Commit rate
===========

The workload run measured 0.755 commits per cycle at 48 entries (commit
``71bb7e9`` to ``977a689``) against the specification's 0.9375. Probes on the
ingress and the ports (not part of the testbench) gave two causes. The ring
allocated only at its tail, so a replayed entry, which holds its slot about
58 cycles, stopped allocation once the tail reached it (``request_ready`` low
in 864 of 4,808 cycles for want of a free slot at the tail). The unpaid
replay was repaid only by a select cycle with no hit waiting, which the held
``request_ready`` cycle seldom gave, so replays waited up to 39 cycles.

Allocation now takes any free entry (commit ``767a469``). The tracker picks
the entries of the next two allocations ahead, because ingress names the
entry of a request at decode, one edge before the tracker sees
``alloc_valid``. Age comes from an age matrix with one age bit and one stream
bit per pair of entries, 2,256 flops, the same number as the older-same-stream
matrix that it replaces. The free count takes a commit load one edge late, so
the snoop match that can cancel the load no longer reaches allocation. A
replay that passed waiting hits is also repaid on the twelfth edge after it,
once the hits that it passed have been issued, which bounds the replay wait
without letting two replays pass one hit.

.. list-table:: Workload run (seed 1 unless stated)
   :header-rows: 1

   * - Figure
     - Ring, tail allocation
     - Any free entry, age matrix
   * - ``commit_rate``
     - 0.7549
     - 0.9456
   * - ``commit_rate``, seeds 1 to 16
     - 0.742 to 0.773 (seeds 1 to 4)
     - 0.9375 to 0.9456, mean 0.9413
   * - ``hit_to_prefetch_cycles``, worst of all runs
     - 11
     - 11
   * - ``request_ready`` low in the 4,096-cycle window
     - 1,132 of 4,808 cycles (whole run)
     - 222: 152 paid replays, 73 bank room, 0 tracker room
   * - replay wait, mark to load
     - up to 39 cycles
     - about 10 on average, 60 to 78 at worst (seeds 2, 13, 16)
   * - tracker entries in use
     - allocation stopped about 650 of 4,096 cycles
     - 35 on average, 41 to 44 at peaks (seeds 1, 2, 4)

The replay repayment was tried both ways with any-slot allocation (seeds 1 to
16). Repaid only by a cycle with no hit waiting, the run commits 0.9429 on
average but 0.9363 on seed 16, because replays then wait up to 131 cycles and
fill the tracker (tracker room short in up to 90 cycles of a run). With the repayment
interval the mean is 0.9413 and no seed falls below 0.9375. The interval was
kept. Depths of 36, 40 and 44 commit 0.874, 0.929 and 0.940 on average
(seeds 1 to 8, lowest 0.933 at 44), so 48 stays (see the specification,
Throughput).

The tracker was synthesized and placed at SS after each step (``make
tracker-synth``, ``make tracker-place``, four threads). The slack figures
below are from the placed database with ideal clocks.

.. list-table:: Tracker partition
   :header-rows: 1

   * - Run
     - Cells
     - Flops
     - Utilization
     - WNS (ps)
     - Worst path
   * - ring RTL, synthesized again
     - 51,055 (synthesis)
     - 6,035
     -
     -
     -
   * - tracker-4, age matrix
     - 60,823
     - 5,861
     - 49.6%
     - -6.7
     - snoop line register, compare, mark, entry state (26 levels)
   * - tracker-5, compare at the snoop register
     - 60,953
     - 5,863
     - 50.0%
     - -15.8
     - ``scan_enable`` into scan-enable pins (4 levels); functional -4.1 on
       ``held_valid`` into the match (22 levels)
   * - tracker-6, match vector cleared without a snoop
     - 60,702
     - 5,863
     - 49.9%
     - -4.5
     - entry state through the fill scan and the line mux to
       ``fabric_line`` (21 levels); the replay scan and the commit select
       miss by 0.8 and 0.6 ps, the hit scan passes by 15 ps

The synthesized tracker grew from 51,055 to 58,676 cells, mostly in the three
class scans of the prefetch select (1,728 cells each) and the commit's order
masks. A first version with one scan behind the class choice came to 53,954
cells, but its select path timed at 1,010 ps on the synthesized netlist
without wires, against 895 ps for the worst path of the ring RTL, and was not
kept.

Testbench
---------

Three checks of the testbench were written for the ring. The workload run
asked that half of the snoops given up find the fabric request register free
since the last replay, which followed from the ring's rule that a replay
takes the next fabric slot. The specification no longer states that rule,
and at 0.94 commits a cycle the port is about 98% busy, so 50 of 123 snoops
qualified. The ordering run aimed its same-stream pairs at ring positions
from a predicted tail, and missed by one entry whenever a pick had been made
while the held entry was still live. The tracker unit testbench expected the
free count to take a commit at its load edge.

The reference model now follows the repayment rule. After a free slot, or at
the twelfth edge after the last replay once every header that it can have
passed has its fabric request, the oldest entry that a snoop marks must be
loaded three edges after the snoop. The other entries that the snoop marks
wait among the replays, which removes the false failure that workload seed 3
showed with two entries on one line. The share of free slots is gone. The
replay run adds sixteen hits passed by one replay, with the port held again
for the cycle in which the youngest would be shown after the interval, and
fails when the second replay goes ahead of it. The ordering run reads where
allocation goes on from the fabric tags of two headers, aims the held entry
and a lap of other streams from there, and fails when an entry lands where
entries used in turn would not put it. The unit testbench checks the picks
ahead on ``alloc_entry`` and ``alloc_entry_next``, the free count one edge
after the load, the reuse of a freed entry at the third edge as the youngest
entry, and every fabric load against a reference of the prefetch select that
takes age from the bench's own allocation order.

.. code-block:: none

   workload: 123 of 140 snoops given up, 114 replays due at once (50 after a free slot, 64 after the interval), 114 of them at once
   replay: sixteen hits passed at edge 2987, the last shown at 3004, the second replay at 3005
   ordering: 192 of 192 held entries and distances below them in 192 trials
   tracker unit: 111 select checks, 5 replays past a hit, 3 repaid by the interval, 254 picks ahead taken
   PASS tracker unit depth 48: 2535 checks

.. list-table:: Testbench on the any-entry tracker
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - testbench runs passing
     - 10 of 12
     - 12 of 12
   * - ``commit_rate``, workload run
     - 0.9456, run failing
     - 0.9456, recorded
   * - workload replays checked against the repayment rule
     - 50 of 123 (free slot only)
     - 114 of 123 (seed 1), seeds 1 to 16 pass
   * - ``hit_to_prefetch_cycles``, worst of all runs
     - 11
     - 11
   * - ``alarm_to_stop_cycles``
     - 3
     - 3
   * - mutants caught, all and control
     - not run
     - 26 of 30, 18 of 20
   * - line and branch coverage, top runs
     - not run
     - 100% (864 of 864), 99.5% (392 of 394)
   * - line and branch coverage, ``iotlb_bank`` and ``prefetch_tracker``
     - not run
     - 100% and 100% at both levels
   * - tracker unit testbench
     - 160 of 161 checks
     - 2,535 of 2,535 checks
   * - simulation time of the twelve runs (``rtl_simulation_s``)
     - 7.0 s
     - 8.6 s

Each new or changed check was seen to fail on a copy of the RTL broken in the
build folder and never committed:

.. list-table::
   :header-rows: 1

   * - Broken copy
     - Check that fails
   * - replays never pass a waiting hit
     - workload: replay not loaded three edges after its snoop; unit:
       reference select, ``replay_hold``, reference checks exercised
   * - oldest replay taken by lowest entry instead of age
     - workload: replay not loaded three edges after its snoop; unit:
       reference select
   * - fabric request register never empties
     - workload: no replay due after a free slot
   * - repayment interval of 14 or 9 edges instead of 11 counted
     - unit: reference select, second replay 13 edges after the first
   * - passed hits ignored by the repayment
     - replay run: second replay ahead of a passed hit; unit: reference
       select, second replay after the last passed hit
   * - ``replay_hold`` for every replay
     - unit: ``replay_hold`` one edge after a pass
   * - same-stream bit dropped, or age bit not rewritten, when the lower
       entry of a pair is allocated
     - ordering run: younger entry committed ahead of the held entry; unit:
       header in a reused entry commits last
   * - search always from entry 0
     - ordering run: entries used in turn, 192 pairs, every entry held for
       three gaps; unit: allocation in turn
   * - ``alloc_entry_next`` equal to ``alloc_entry``
     - unit: picks ahead, entries 0 and 1 after reset
   * - ``alloc_entry_next`` without reset
     - unit four-state check
   * - free count taking the load at its own edge
     - unit: commit load not counted at its own edge
   * - a single free entry never picked
     - unit: freed entry picked by the second edge, allocated at the third

Failed or not checked:

* Four mutants survive in the draw over all modules. Two are in the new
  tracker logic: a bit of the allocation search's pair prefix
  (``tracker_pair_prefix.sv:23``), which shows only with few free entries
  spread across the search, and one age bit of the fill-class scan
  (``tracker_age_scan.sv:11``), because no test orders two first requests of
  headers translated by a walk. The other two are the known bank 3 queue
  payload bit and an SRAM clock pin. Two survive in control logic
  (``bank_row_writer.sv:207`` and ``tracker_snoop.sv:130``). Both bars pass.
* The workload run checks a replay only when the ports make its repayment
  and the absence of other waiting replays certain (114 of 123 snoops given
  up on seed 1). The bench cannot see when a hit starts to wait, so it takes
  every header old enough to be translated as passed. The exact rule is
  checked in the unit testbench.
* The specification's Prefetch section says "first request" where the
  interface and the RTL repay and pass only on waiting hits, and it leaves
  open whether a passed hit shown at the twelfth edge repays at that edge or
  the next. The RTL takes the next, and the unit reference accepts both.
* The top level was not placed again. Its partition views predate the new
  ``alloc_entry_next`` port. Clock tree, routing and hold are not run.
