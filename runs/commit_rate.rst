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
   * - unit testbench
     - 161 of 161 checks
     - 160 of 161 checks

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

Failed or not checked:

* The workload run fails the testbench's own check "too few replays of the
  workload found the fabric request register free": 50 of 123 snoops given up
  found an idle select slot since the last replay, against 61 needed. At
  0.94 commits a cycle the fabric port is about 98% busy, and idle slots fall
  below the half of the snoops that the check asks for. The rate figure is
  printed but the run does not pass, so the goal figure is not recorded.
* The ordering run fails 192 checks of its stimulus ("bench: held entry at
  ring position", "bench: younger entry at ring position"), which place
  entries by the ring's tail. No order check of the scoreboard fails there
  (a copy of the testbench that prints every failure shows only these two
  messages).
* Seed 3 of the workload run (not one of the twelve runs) fails "replay ...
  loaded ... 16 edges after its snoop, with no other replay waiting": two
  entries matched one snoop, both were counted as due at once, and the second
  waited for the first one's repayment as one unpaid replay allows.
* The tracker unit testbench fails "slot freed by a commit counted one edge
  after the load", because the count now takes the load one edge later.
  Its check "ring full with the tail at the oldest entry" passes only because
  the oldest entry is entry 0, which an empty pick also shows.
* The mutation check did not run: it stops when the workload run fails with
  no mutant on.
* The top level was not placed again. Its partition views predate the new
  ``alloc_entry_next`` port. Clock tree, routing and hold are not run.
