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

tracker-5: allocation into any free entry
-----------------------------------------

tracker-5 placed the tracker that allocates into any free entry, with one
stored bit of the age relation for each pair of entries and 18 scan chains
(``make tracker-place FLOW_CORES=4``). Synthesis gave 58,307 cells and 7,004
flops, 7,315.6 um2, or 7,826.2 um2 with the scan flops counted, and the
floorplan script set the die to 182.736 x 97.2 um at the 48% target.

The floorplan stage's timing repair ended at -355.4 ps, and timing-driven
global placement inserted 3,698 buffers for slew, capacitance and long
wires. The placed level has 65,342 cells (13,289 of them buffers) and
8,595.2 um2 of cell area, and misses setup at SS by 585.1 ps with ideal
clocks::

  path   -585.1 ps  32 levels  fabric_ready -> u_commit/read_address[2]$_DFFE_PP_/D
  path   -511.6 ps  30 levels  fabric_ready -> u_commit/select_onehot[41]$_SDFFE_PP0P_/D
  path   -413.3 ps  27 levels  fabric_ready -> u_commit/select_valid$_SDFFE_PP0P_/D
  path   -261.9 ps  27 levels  fabric_ready -> u_allocation/next_valid$_SDFFE_PP0P_/D
  path   -229.9 ps  31 levels  u_snoop.held_line[5]$_DFFE_PP_/QN -> u_entry_table.g_group[0].u_group/g_entry[3].state_bits[1]$_SDFFE_PP0P_/D

The paths from ``fabric_ready`` run through the prefetch select's ``issue``
vector into an entry's ``live`` flag and on to the commit select and the
allocation search. In the RTL ``live`` depends on the entry's state register
alone, but the synthesized netlist builds it from a structure that also
reads the entry's ``issue`` input, so the timer follows paths that no input
can sensitize. The worst path between registers, timed on the same database
with placement parasitics, takes the same route from an entry's state
through the prefetch select and misses by 438.6 ps.

The floorplan check fails on utilization and passes the rest::

  FAIL prefetch_tracker utilization: 52.2% of 16496 um2 free, target 48%
  PASS prefetch_tracker scan_chains: 18 chains, longest 390 flops, 0 flops outside a chain, 0 chains with two clocks, 0 ending on a synchronizer

Pin layers, sides and south order and the register files' orientation pass,
and the three tracker cases of ``make check-floorplan-cases`` fail their
checks as they must.


tracker-6 to tracker-8: false paths and the commit select
---------------------------------------------------------

Every path of tracker-5 from ``fabric_ready`` that misses by more than 28 ps
passes through one flag, the ``live`` output of entry 26 (entry 2 of group
3), and so does its worst path between registers. In the synthesized netlist
that output is an AO21 whose A1 and A2 inputs come from the entry's
next-state logic, which reads ``issue``, the grant tag, the snoop match of the
entry's own line and its stream row against ``match_all``. Every other flag
that the groups send to the selects is built from flops alone. A SAT proof on
the netlist, with the cells' Liberty functions and the flops' outputs left
free, finds no input for which the AO21 differs from the OR of the entry's
three state flops, so no transition on those inputs reaches the flag. The
timer still followed them from the prefetch select into the commit and
allocation searches, and the floorplan stage and timing-driven placement
repaired them. With the AO21's A1 and A2 arcs disabled, tracker-5's own
database times at -229.9 ps instead of -585.1 ps, on the snoop match into an
entry's state::

  path   -585.1 ps  32 levels  fabric_ready -> u_commit/read_address[2]$_DFFE_PP_/D
  path   -229.9 ps  31 levels  u_snoop.held_line[5]$_DFFE_PP_/QN -> u_entry_table.g_group[0].u_group/g_entry[3].state_bits[1]$_SDFFE_PP0P_/D

Three changes to the RTL followed, each placed with ``make tracker-place
FLOW_CORES=4``. None changes a cycle at the ports, and the unit testbench
passes its 186 checks on each. A Yosys equivalence check (``equiv_simple``
and ``equiv_induct``) proves the RTL of tracker-7 equal to that of tracker-6,
and that of tracker-8 equal to that of tracker-7, flop for flop and output
for output.

* tracker-6 keeps each entry's live flag in a flop of its own, set at
  allocation and cleared at retirement (``tracker_entry_group.sv``). An
  induction proof in Yosys shows the flop equal to ``state_bits != FREE``. It
  adds 48 flops. Every group output that a select reads now depends on flops
  alone, and the floorplan stage's repair finds no setup violation, where it
  had ended at -355.4 ps on tracker-5.
* tracker-7 moves the cancel of the commit pipeline and the encoding of the
  oldest eligible entry into the groups. The cancel had read all 48 marks and
  committable flags in the commit unit, so the snoop match crossed the
  tracker twice before it reached the retire. Each group now reduces its own
  marks against its slice of the pipeline and sends one bit, and sends the
  number of its oldest eligible entry, as it already sends its line and frame.
* tracker-8 forms the pending flags in the groups, beside their live flops,
  and sends each entry's pending configuration flag in place of its barrier
  flag. The commit unit had formed the pending flags and broadcast them from
  the middle of the tracker, and every group then ANDed them with the barrier
  flags it received, 288 gates with their own buffers. Synthesis gives 1,097
  fewer cells (57,322), and the floorplan script narrows the tracker from
  183.168 um to 180.576 um.

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Cells placed
     - Buffers placed
     - Utilization at global placement
     - Longest chain
   * - tracker-5
     - -585.1
     - -99.61
     - -2.5
     - 65,342
     - 13,289
     - 52.2%
     - 390
   * - tracker-6
     - -6.1
     - -0.055
     - -10.0
     - 61,628
     - 9,487
     - 50.6%
     - 392
   * - tracker-7
     - -6.1
     - -0.015
     - -10.1
     - 61,466
     - 9,411
     - 50.3%
     - 392
   * - tracker-8
     - -5.3
     - -0.031
     - -7.6
     - 58,781
     - 7,720
     - 49.5%
     - 392

Hold is with ideal clocks. Timing-driven global placement added 795.2 um2
(+9.6%) of buffers and resized cells on tracker-6 and 682.5 um2 (+8.4%) on
tracker-8. The floorplan check passes on tracker-8::

  PASS prefetch_tracker utilization: 49.5% of 16291 um2 free, target 48%
  PASS prefetch_tracker scan_chains: 18 chains, longest 392 flops, 0 flops outside a chain, 0 chains with two clocks, 0 ending on a synchronizer

Pin layers, sides and south order and the register files' orientation also
pass. tracker-8 still misses setup at SS by 5.3 ps with ideal clocks, on 16
endpoints. The flow's report gives the worst of each kind::

  path     -5.3 ps  29 levels  u_snoop.held_line[11]$_DFFE_PP_/QN -> u_entry_table.g_group[2].u_group/g_entry[5].state_bits[2]$_SDFFE_PP0P_/D
  path     -2.7 ps  29 levels  u_snoop.held_line[11]$_DFFE_PP_/QN -> u_entry_table.g_group[5].u_group/g_entry[4].issued_bit$_SDFFE_PP0P_/D
  path     -2.5 ps  29 levels  u_snoop.held_line[11]$_DFFE_PP_/QN -> u_entry_table.g_group[5].u_group/g_entry[4].live_bit$_SDFFE_PP0P_/D
  path     -2.5 ps  24 levels  u_commit.select_onehot[23]$_SDFFE_PP0P_/QN -> u_commit.read_address[0]$_DFFE_PP_/D
  path     -2.1 ps  25 levels  u_commit.read_onehot[41]$_SDFFE_PP0P_/QN -> u_commit.read_address[3]$_DFFE_PP_/D
  path     -0.3 ps  29 levels  u_snoop.held_line[11]$_DFFE_PP_/QN -> u_commit.read_onehot[3]$_SDFFE_PP0P_/D

Thirteen endpoints are reached from the snoop match through the replay
marks, the cancel, the commit load and the retire, all within the cycle that
the specification gives the cancel. The worst of them spends 176 ps on one
wire of ``match_all`` across the tracker and 97 ps spreading the commit load
to the 48 entries. The other three are bits of the commit select's entry
register, reached through the pending flags, the order rows, the eligible
flags and the oldest search. Both misses are of the size that tracker-4
showed at the same stage (-4.0 ps).

The bench passes on the RTL of tracker-8 (``signoff run
signoff/prefetch_tracker.toml --only lock,design,bench``)::

  PASS  bench        15 of 15 items passed, 70 s
  figures: bench_commit_rate=0.9426 bench_hit_to_prefetch_cycles=11 bench_alarm_to_stop_cycles=3

Not run on tracker-6 to tracker-8: clock tree, routing, sign-off of a layout,
coverage, mutants and gate-level runs, the four-state checks, and a rebuild
of the top on the narrower tracker.

Global route of tracker-8
-------------------------

tracker-route-7 built the clock tree on tracker-8 and started the flow's
global route at eight threads. The router could not remove its overflow::

  [INFO GRT-0101] Running extra iterations to remove overflow.
  [INFO GRT-0102] Start extra iteration 30/30
  [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_clk
  [INFO GRT-0102] Start extra iteration 1/30

The ring tracker's global route (tracker-route-6) needed three extra
iterations. The run was stopped after about 38 minutes in global route, and a
diagnostic global route of the same tree with ten iterations and congestion
allowed went the same way, dropping the non-default rule of one clock net
after another, and was stopped after 25 minutes, so no overflow figure or
congestion map was written. The age bits and the per-group reductions add
wiring across the whole tracker at a utilization of 49.5%, and the tracker
must be made routable (a larger or differently shaped core, which the third
review's finding E1 calls for anyway, or less wiring across the groups)
before it can be routed.

tracker-11 and tracker-12: the snoop cancel and the two selects
--------------------------------------------------------------

tracker-8 was placed again from its own RTL (``make tracker-place
FLOW_CORES=4``) and gave the recorded -5.3 ps and 58,781 cells. On that
database the worst snoop path reaches the match of an entry in group 0 at
274 ps, spends 229 ps carrying it as ``match_all`` to group 4 (116 ps of it on
one net 132 um wide), 114 ps in that group's
younger-entry mask, and 320 ps turning the marks into the group's share of
the cancel and the cancel in the commit unit. The commit load then spreads to
the 48 entries in 97 ps (arrival in ps along the path, from the timing
report)::

    317.4  u_entry_table.g_group[0].u_group/_11753_/Y   INVx5       match of entry 0
    546.3  rebuffer15322/Y                               BUFx12f     match_all in group 4
    659.9  u_entry_table.g_group[4].u_group/place9022/Y  BUFx6f      younger-entry mask
    979.0  _1950_/Y                                      OR4x1       cancel
   1076.4  place8399/Y                                   BUFx12f     commit load
   1191.0  ...g_entry[5].state_bits[2]$_SDFFE_PP0P_/D               slack -5.3

The commit select's worst path reaches the oldest eligible entry at 953 ps and
then spends 235 ps on its entry number: the group's encode, the six-way OR
across the tracker and the enable of the select's entry register.

The cancel needs no marks. The select takes an entry only when every older
entry of its stream is committed or already in the pipeline, so the only older
entry of a pipeline entry's stream that can still be live is the read
register's own. A pipeline entry is therefore marked only through its own
match or the read register's match, and either match cancels the load. For
tracker-11 each group forms its share of the cancel from the matches of its
pipeline entries (``tracker_entry_group.sv``), so the match reaches the commit
load without crossing the tracker to the stream rows. This gives the cancel
that carrying each pipeline entry's stream row with it would give, without
the 96 flops and the 48-bit row select that would take. The register-file
address is encoded from the select register in the cycle of the read
(``tracker_commit.sv``), which takes the entry number off the select path.

tracker-11 meets timing to within 0.3 ps, and its worst paths are now the two
selects, each starting from a flag decoded from several flops that drives
every group's age rows::

  path     -0.3 ps  24 levels  u_entry_table.g_group[1].u_group/g_entry[6].state_bits[0]$_SDFFE_PP0P_/QN -> u_entry_table.g_group[3].u_group/g_entry[6].state_bits[0]$_SDFFE_PP0P_/D
  path      5.4 ps  18 levels  u_commit/read_onehot[16]$_SDFFE_PP0P_/QN -> u_commit/select_onehot[12]$_SDFFE_PP0P_/D
  path     16.1 ps  18 levels  u_entry_table.g_group[0].u_group/g_entry[1].state_bits[2]$_SDFFE_PP0P_/QN -> u_prefetch/fabric_line[37]$_DFFE_PP_/D

The decode of the pending flag took 221 ps, and that of a prefetch class
flag 213 ps. For tracker-12 each entry keeps its pending flag, and whether it
waits for its first request or for a replay, in flops loaded from its next
state, which adds 144 flops. The select register also loads the oldest
eligible entry directly under its enable, since that vector is empty when no
entry is eligible, so the 48-entry OR and its fanout to 48 flops leave the
select path.

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ps)
     - Worst between registers (ps)
     - TNS (ns)
     - Hold (ps)
     - Flops
     - Cells placed
     - Buffers placed
     - Utilization placed
   * - tracker-8
     - -5.3
     - -5.3
     - -0.031
     - -7.6
     - 7,052
     - 58,781
     - 7,720
     - 49.7%
   * - tracker-11
     - -0.3
     - -0.3
     - -0.0003
     - -13.7
     - 7,046
     - 59,129
     - 7,881
     - 49.6%
   * - tracker-12
     - +25.2
     - +84.7
     - 0
     - -0.9
     - 7,190
     - 58,770
     - 6,432
     - 48.8%

Utilization is ``report_placed.tcl``'s figure on ``3_place.odb``. The worst
paths of tracker-12 are inputs from ``fabric_ready``, within its 620 ps
budget::

  path     25.2 ps  13 levels  fabric_ready -> u_entry_table.g_group[1].u_group/g_entry[2].replay_bit$_SDFF_PP0_/D
  path     27.5 ps  13 levels  fabric_ready -> u_entry_table.g_group[1].u_group/g_entry[0].first_bit$_SDFF_PP0_/D

No port path misses its budget. The valids gated with the reset register
keep ample slack at their pins, each on its path from that register:
``commit_valid`` +297.2 ps, ``fabric_valid`` +172.0 ps and
``snoop_response_valid`` +159.8 ps. Between registers, ``find_timing_paths`` on
the same database gives these worst paths of the three cycles:

.. list-table::
   :header-rows: 1

   * - Cycle
     - Worst path
     - Slack (ps)
   * - prefetch select
     - ``g_group[3].u_group/g_entry[6].hit`` to ``u_prefetch/fabric_line[40]``
     - +84.7
   * - snoop match
     - ``u_snoop.held_line[20]`` to ``g_group[2].u_group/g_entry[6].replay_bit``
     - +95.6
   * - commit select
     - ``g_group[4].u_group/g_entry[7].pending_bit`` to ``u_commit.select_onehot[8]``
     - +100.2

The floorplan check passes on tracker-12's ``3_3_place_gp.odb``::

  PASS prefetch_tracker utilization: 48.7% of 16619 um2 free, target 48%
  PASS prefetch_tracker scan_chains: 18 chains, longest 400 flops, 0 flops outside a chain, 0 chains with two clocks, 0 ending on a synchronizer

Synthesis gives 58,639 cells and 7,364.1 um2 (7,888.3 um2 with the scan
flops), so the floorplan script widens the tracker from 180.576 um to
184.032 um. The 7,190 flops fill the 18 chains to their limit of 400, and a
first attempt that kept three class flags for each entry (7,286 flops) stopped
at global placement::

  [ERROR FLW-0905] 7286 scan flops need 19 chains of at most 400, only 18 ports are free

None of the three changes alters a cycle at the ports. Each was proved against
the RTL before it:

* An SBY proof by induction (depth 2, Yices) on the tracker RTL of the
  previous commit shows that in every state reachable from reset every issued
  entry is live, the live flag equals a state other than free, the pipeline
  entries are live, disjoint and covered by their valid bits, no pipeline
  entry has an older pending entry of its stream, and the two entries held
  for allocation are not live. From these it proves that the cancel formed
  from the marks equals the cancel formed from the matches, and that the
  select's entry register equals the encode of the select register whenever
  it is valid. The same proof with the matches left out of the second cancel
  fails in its induction step.
* With those two signals replaced by the forms proved equal, a Yosys
  equivalence check proves that RTL equal to tracker-12's, flop for flop and
  output for output: ``equiv_simple`` proves all 14,595 points that
  ``equiv_make`` pairs, the new flops' outputs among them, and
  ``equiv_induct`` is left with none. The same check on a copy of
  tracker-12's RTL whose cancel leaves out the entries no longer committable
  fails, with the six groups' cancels unproven.

Both proofs were run from scripts kept outside the repository, which copy
the tracker RTL with its line clock gate written as an enable and its
register files as a model whose read data is the address read.

The tracker unit testbench passes its 186 checks on tracker-11 and tracker-12,
and ``make fourstate fourstate-cases`` passes. On the RTL of tracker-12
``signoff run signoff/caladesi_iopt.toml --only design,bench`` passes 15 of
its 16 runs with the figures of tracker-8::

  FIGURE commit_rate 0.9426
  FIGURE hit_to_prefetch_cycles 11

Its ``reset_core`` run fails because the ports now fall one edge earlier in
a core reset (the top's readys and ``walk_valid`` after edge 2, the tracker's
valids after edge 3), as the interface states, while the run still checks
edges 3 and 4::

  reset_core: last edge high in 134 core resets: request_ready 1, snoop_ready 1, grant_ready 1, fill_ready 1, walk_valid 1, commit_valid 2, fabric_valid 2, snoop_response_valid 2

The pipeline model now cancels on the matches of the pipeline entries and
asserts that this agrees with the cancel from the marks. ``make model`` finds
no error (87,603 states in 246 s, and the message model 824,929 states in
13 s).

Not run on tracker-11 and tracker-12: clock tree, routing, sign-off of a
layout, coverage, mutants, gate-level runs, flat timing, and the top with the
gated ports and the wider tracker.
