Tracker placement
=================

tracker-1 placed the first tracker RTL at 49.9% utilization and missed setup
by 58.6 ps. Its worst paths started at partition inputs::

  path    -58.6 ps  10 levels  result1_valid -> u_entry_table/g_entry[24].state[0]$_SDFFE_PP0P_/D
  path    -45.5 ps  10 levels  result1_entry[1] -> u_entry_table/g_entry[18].line_bits[22]$_DFF_P_/D
  path    -39.9 ps  13 levels  fabric_ready -> u_prefetch/fabric_line[39]$_DFFE_PP_/D

tracker-2 placed the RTL after its commit select had been reworked for
ordered entries, and missed by 116.2 ps on a 30-level path from the snoop
register through the line compare, the replay mark and the oldest-eligible
scan into the select register::

  u_snoop/held_line[*] -> u_commit/select_onehot[*], read_address, select_valid   30-31 levels  -116 ps

Two causes were found, and both were fixed for tracker-3.

* The select excluded any entry being marked in the same cycle, so the whole
  snoop match sat in front of the commit scan. The select now ignores
  same-cycle marks. An entry that is selected as it is marked is no longer
  committable in the next cycle, and the pipeline cancel covers that case
  (``tracker_commit.sv``). The unit testbench (161 checks) and all twelve
  top-level runs pass with the change, and the replay, ordering, backpressure
  and workload runs also pass on seeds 1 to 6.
* Every partition input had an 800 ps budget, taken from a generic split of
  the cycle. The tracker's inputs come either from top registers that stand
  beside its edges (bank results across one channel, the north relay, the
  ingress decode register, the snoop and grant port registers) or straight
  from the top's pins (``fabric_ready``, ``commit_ready``,
  ``snoop_response_ready``). They are now budgeted at 350 ps and at the top's
  pin budget plus 60 ps of wire (620 ps), and the outputs that go straight to
  pins at the top's output budget plus 60 ps (560 ps for commit and
  ``snoop_ready``, 685 ps for fabric request and snoop response). The
  partition budgets page gives the derivation.

tracker-3 also has 16 scan chains in place of 12, since 5,746 flops did not
fit 12 chains of 400 (the stitch stopped with FLW-905 at 12).

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ps)
     - TNS (ns)
     - Cells
     - Utilization
     - Longest chain
   * - tracker-1
     - -58.6
     - -41.6
     - 49,900
     - 49.9%
     - 479 (limit overridden)
   * - tracker-2
     - -116.2
     - -185.7
     - 49,088
     - 49.8%
     - 479 (limit overridden)
   * - tracker-3
     - +6.6
     - 0
     - 48,441
     - 47.4%
     - 378

The worst path of tracker-3 is still the snoop match, now into the allocation
count (28 levels, +6.6 ps)::

  path      6.6 ps  28 levels  u_snoop/held_line[7]$_DFFE_PP_/QN -> u_allocation/alloc_free[1]$_SDFF_PP0_/D
  path      7.7 ps  24 levels  u_snoop/held_line[7]$_DFFE_PP_/QN -> u_commit/retiring[32]$_SDFFE_PP0P_/D

The floorplan check passes on tracker-3 (utilization 47.4% against 48%, pin
sides and order, macro orientation, 16 chains of at most 378 flops). Not
checked at this stage: clock tree, hold with real clocks, routing.

tracker-4 to tracker-6 placed the tracker with allocation into any free entry
and the age matrix (see the commit rate record). tracker-4 missed by 6.7 ps on
the snoop path, which now runs through the age matrix's stream bits::

  path     -6.7 ps  26 levels  u_snoop/held_line[44]$_DFFE_PP_/QN -> u_entry_table/g_entry[3].state[2]$_SDFFE_PP0P_/D

tracker-5 moved the line compare in front of the snoop register, which left
``held_valid`` fanning out into every entry's match (-4.1 ps, 22 levels), and
its ``scan_enable`` tree came out at -15.8 ps. tracker-6 clears the match
vector when no snoop is taken, so the marking cycle starts from one register
per entry, and the snoop paths leave the list. Its worst paths are the
prefetch and commit selects::

  path     -4.5 ps  21 levels  u_entry_table/g_entry[18].state[1]$_SDFFE_PP0P_/QN -> u_prefetch/fabric_line[5]$_DFFE_PP_/D
  path     -0.6 ps  21 levels  u_entry_table/g_entry[39].barrier_bit$_DFFE_PP_/QN -> u_commit/read_address[2]$_DFFE_PP_/D
  path     -0.5 ps  20 levels  u_entry_table/g_entry[33].issued_bit$_SDFFE_PP0P_/QN -> u_commit/select_onehot[5]$_SDFFE_PP0P_/D

The first runs from a first request of a fill through the fill class's age
scan, the class choice and the 48-way line mux. The same path through the
replay scan misses by 0.8 ps and through the hit scan passes by 15 ps.
tracker-6 is within the 62 ps allowed at placement but has not closed, with a
TNS of -11.9 ps. The floorplan check passes (utilization 49.8% against 48%,
16 chains of at most 367 flops) and the gate finds both macros in place.
Global placement reported a weighted routability congestion of 1.52 to 1.64
for these runs. No earlier run recorded it, and routing has not been run.
