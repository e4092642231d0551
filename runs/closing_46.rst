Second walks, depth 48 and the tracker's snoop response budget
================================================================

Three faults were found in the design that ``c876bd7`` signed off: a second
walk for a key whose walk was outstanding, a commit rate that held its target
on seeds 1 to 8 with 0.002 to spare, and a tracker budget for
``snoop_response_ready`` 120 ps looser than the top allows. They are mended
in one change, so that every level is laid out once again. This record gives
the causes, the tests that show each mend, and the layouts made so far at
the new depth. None of them is a sign-off of the new design.

The ``c876bd7`` run
-------------------

The ``make -j2 signoff`` run at ``c876bd7`` (runs/closing_45) gave SIGNOFF
PASS at all three levels and ``--release`` PASS on both partitions. It was
stopped with its session before the project's checks, the top's views, the
hand-off and the top's ``--release`` had run, and its build did not survive
the machine. It was not repeated, because the design changed.

Second walks around a fill
--------------------------

A miss joined a walk only while the walk's owner was unfilled
(``joinable`` in ``rtl/bank_miss_handler.sv``), and the fill's own cycle was
left out. After the fill transfer the owner is filled, but its translation
reaches lookups only when the row writer enters ``ROW_WRITE``, after
``ROW_READ`` has found a cycle with no lookup, ``ROW_CAPTURE`` and
``ROW_MODIFY``. A lookup whose last stage fell in between found neither a
register to join nor the new row, took a miss register and sent a second
walk. A fault fill installs nothing and its owner was freed once its result
was issued, so every lookup of the key in flight at the fill walked again.

A miss on a key whose unmarked owner has taken its fill and whose row is not
yet written now takes the fill's frame, permissions and fault into a register
of its own, already filled, and sends no walk (``1f42650``). A fault fill's
owner holds its key, fault and result until every request transferred
before the fill has passed the last stage: a three-bit count per register
ends the hold once the bank has taken four more lookups or seen its queue
empty, then waits two edges (``d247cea``). The first form kept the owner's
number for two cycles only, and the fill window cases still found a second walk
for a request one edge before a fault fill.

The fill window cases (``fill_window_cases``, first a run of their own and
now part of the translation run, since sign-off's bench check takes at most
twelve runs) put a second request on a walked key at every edge
from eight before its fill to fourteen after it, in an idle south and north
bank, with a hit at every edge, and with a page invalidation of another key
of the set one edge after the fill, with and without ``fill_fault``. On the
design before the mend (the RTL of ``f59ad04`` with this testbench) they
fail 78 cases::

  BENCH FAIL fill_window cycle 845: idle bank 0: second request on key 3c04000301283 at edge 794, -4 edges from the fill of the first walk at edge 798: 2 walks, commit status 0 address 2f4b8a9120480; one walk and status 0 frame 8d9310eaa1 expected
  BENCH FAIL fill_window cycle 2694: idle bank 3: second request on key 3c1a000306a02 at edge 2637, -5 edges from the fill of the first walk at edge 2642: 2 walks, commit status 0 address fdd2be8f1c3bd; one walk and status 0 frame 521a04c89d expected
  BENCH FAIL fill_window with 78 errors

with second walks from five edges before the fill to ten after it, and
for fault fills at every offset from five (north bank) or four (south bank)
edges before the fill to one before it::

  fill_window: fault fill in idle bank 3, offsets -8 to -1 in 8 cases, second walks at offsets: -5 -4 -3 -2 -1, closed: none

After ``1f42650`` (and before the north bank's fault case was added) one
case failed::

  fault fill in idle bank 0: second request on key 3c890003225cb at edge 16426, -1 edges from the fault fill of the first walk at edge 16427: 2 walks, commit status 0 ...; one walk and status 1 expected

and after ``d247cea`` every case passes. With ``lookup_ready`` forced low for 6
or 40 edges from a fault fill (a scratch stimulus, not part of the bench),
requests transferred one to four edges before it waited 8 to 45 edges in the
queue and each committed with status 1 after one walk. A request on the key
transferred at the fill's edge or later commits with status 1 or walks again
(status 1 up to two edges after the fill in a busy south bank, a walk of its
own from the fill's edge in a north bank), and the interface states that
either can happen. The faulted owner now commits at least three edges
later than before, and no run checks that latency.

In generic gates the bank grows from 13,014 to 13,384 cells and by 25
flops, and the logic depth to the miss handler's registers is unchanged.
Synthesized for ASAP7 the bank has 14,822 cells and 2,262 flops.

Core reset minimum
------------------

The threshold register beside the sensor takes the core reset through a
two-flop ``sensor_clk`` synchronizer, so it is reset up to 30 ns after the
synchronized core reset, and the sensor compares against it one edge later.
A 16-cycle ``rst_n`` ended first, and ``ALARM`` counted a rise against the
old threshold. The new case of ``reset_core`` raises the alarm against
``THRESHOLD`` 0x100 at droop level 0x200 and resets the core from each of
the eight ``clk`` edges of a ``sensor_clk`` cycle. At 16 cycles it fails on
all eight::

  ALARM 00010000 after a core reset of 16 cycles from clk edge N ..., expected 00000000

and at 41 cycles, the derived minimum, it passes. A sweep of the length
passed from 31 cycles on, in a simulation in which no first synchronizer
flop resolves late. ``make late-first-stage`` and ``make fourstate`` pass at
41 cycles. The longer resets moved the random draws of ``reset_core`` so that
under ``late-first-stage`` no mid-traffic reset of seed 3 had
``request_ready`` high at the fall with a late first flop, and the run's own
coverage check failed; the run now adds resets with every port high at the
fall until each port's case is seen (at most 24; seed 3 needed 14).

Replays of one snoop
--------------------

The workload run on requester IDs 0 to 63 failed on about 1% of seeds with
"replay of sequence N loaded at edge K, 26 edges after its snoop, with no
other replay waiting". Probes of the select on seeds 95 and 182 at 42
entries and 23 at 48 showed a snoop that had marked two entries: the older
replay went at once and passed waiting hits, which set the unpaid flag, and
the second waited the 22 edges that the specification gives. The reference
model expected every replay of such a snoop at once. It now expects only the
first (``6c74be3``); seeds 1 to 300 pass with 13,909 replays checked, and a
copy of the select that holds replays off for 8 edges after a mark fails
every seed from 1 to 8.

Commit rate and depth
---------------------

The workload run now uses consecutive requester IDs, four pages each and
1,000 cycles of warm-up. ``TRACKER_DEPTH`` is 48 (``e63ea91``); the figures
are in runs/commit_rate (Depth at 48 entries): 0.9485 at worst on seeds 101
to 140 at 48 entries, against 0.9377 at 42.

``snoop_response_ready``
------------------------

The top constrains ``snoop_response_ready`` with the snoop link's 680 ps,
and the tracker was signed off with the 620 ps of ``fabric_ready`` and
``commit_ready``. Its budget is now 680 ps plus 60 ps of wire, 740 ps, in
``constraints/prefetch_tracker.sdc``, ``signoff/prefetch_tracker.toml`` and
the budget table (``8eb77ed``).

Layouts at 48 entries
---------------------

Two trials were built while the mends were written, each from its own
worktree, so neither is the design of ``e63ea91``: tracker-14 is the
48-entry tracker (its RTL and constraints are those of ``e63ea91``) on the
outline of the bank before the mend, 149.904 x 118.800 um, and bank-8 is
the bank with the first form of the mend. The outline of ``e63ea91`` moved
one grid step (bank 76.464 x 125.280 um, tracker 147.312 x 120.960 um, die
326.160 x 274.320 um, 1.189:1, 89,472 um2).

.. list-table::
   :header-rows: 1

   * - Run
     - Stage
     - Setup (ps)
     - Hold (ps)
     - Note
   * - tracker-14
     - 3_place
     - +6.8
     - -33.7 (ideal clocks)
     - 57,755 cells, 48.3% of the free core, 20.8% SLVT
   * - tracker-route-9
     - 5_route, flow's extraction
     - -61.7
     - +0.6
     - no overflow at global route (53.9%), 0 router violations after
       1 h 18 min of detailed routing at 8 threads
   * - tracker-eco-16
     - 6_eco, first round, flow's extraction
     - -22.6
     - -32.2
     - 231 cells added, two slews open
   * - tracker-eco-17
     - 6_eco, second round, flow's extraction
     - -4.1
     - +3.5
     - 280 cells added, three slews open; the third round (28 cells) was
       killed by the kernel for memory while the clean clone's tracker
       routed beside it
   * - bank-8
     - 3_place
     - +58.2
     - -5.9 (ideal clocks)
     - worst path from the row writer's job select to a miss register
   * - bank-eco-12
     - 6_eco, flow's extraction
     - +49.4
     - +7.7
     - two rounds from bank-route-5 (+37.3, +2.5), nothing open

The placed tracker's worst paths run from ``fabric_ready`` (620 ps budget)
to the entries' replay and first-request flags, 12 levels, and from the
snoop register into the entries, 23 levels. At 42 entries the placed slack
was +29.7 ps (tracker-13).

Partitions of ``e63ea91`` from a clean clone
--------------------------------------------

``make -j2 signoff-iotlb_bank signoff-prefetch_tracker`` was started in a
clean clone of ``e63ea91`` with ``build/`` an empty folder outside it, the
same targets through which ``make signoff`` builds and judges the
partitions::

  start 2026-12-27T15:59:09Z commit e63ea916603aaf7974a0a11663c8ffac3c907012

The bank (bank-9, bank-route-6, bank-eco-13) placed at +49.5 ps, routed
at -1.2 ps with hold -2.5 ps on the flow's extraction, and one ECO round
(186 cells added) left nothing open. Its sign-off and ``--release``::

  SIGNOFF PASS iotlb_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
  setup_slack_ns=0.05013 hold_slack_ns=0.00184 power_mw=17.896 synth_cells=14822 cell_area_um2=2377.8
  SIGNOFF PASS iotlb_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults   (--release, 310 s)

IR drop is 0.207% on VDD and 0.159% on VSS against 0.5%. ``runs/signoff.csv``
holds the run's recorded figures.

The tracker (tracker-15, tracker-route-10) placed at +6.7 ps with 58,621
cells at 48.7%, global route used 55.8% with no overflow, and detailed
routing ended with no violation. On the flow's extraction it read setup
-60.6 ps and hold -0.8 ps, as the trial did. Its first ECO round
(tracker-eco-18, 357 cells added, 189 resized) left setup at +5.2 ps and
hold open at -4.0 ps on the round's extraction::

  [INFO FLW-0926] ECO: open after extraction: hold -4.03396762051883

Its second round (tracker-eco-19, 127 cells added) left nothing open, with
setup +4.3 ps and hold +7.7 ps on its extraction::

  [INFO FLW-0926] ECO: open after extraction: nothing

The tracker's views and sign-off were still to run when this record was
written.

Not run
-------

The tracker's ECO and sign-off at ``e63ea91``, the top, flat timing, the
levels, scan shift and floorplan checks, the hand-off views and the
top's and tracker's ``--release`` runs wait for the rest of a ``make -j2
signoff``.
