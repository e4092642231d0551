Tracker routing
===============

The tracker does not route cleanly. Its first global route after the clock
tree (tracker-cts-2, placement density 0.58, 5,650 hold buffers) ran two
rounds of 30 congestion passes and still overflowed the horizontal layers::

  [INFO GRT-0101] Running extra iterations to remove overflow.
  [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_u_entry_table\/g_entry\[38\].line_clock
  congestion report after 25 passes: 8,858 gcells, total overflow 64,190, all horizontal

The overflow was first read as two hot spots, the entry table and snoop match
at y 60 to 75 um and the register files at the south middle. The placement
density was lowered to 0.50 and the hold margin to 8 ps, which removed 2,700
hold buffers (tracker-cts-3). The second global route stalled at the same
level, and its report shows the real shape: a column about 30 um wide at the
centre of the partition, over its whole height.

.. list-table::
   :header-rows: 1

   * - Run
     - Density
     - Hold buffers
     - Overflow after 5 passes
     - After 10
     - After 15
   * - tracker-route-1
     - 0.58
     - 5,650
     - not kept
     - not kept
     - 64,190 after 25
   * - tracker-route-2
     - 0.50
     - 2,911
     - 65,051
     - 38,906
     - 39,370

Overflow of tracker-route-2 after 15 passes, by 15 um square (x to the
right, y upwards; the partition is 154.7 um wide and 97.2 um tall)::

   y  x: 30    45    60    75    90   105
  90     13   243   755   872   151     0
  75     27   696  2292  3262   561     9
  60     33   950  2683  3900  1008    14
  45     41   418  1958  2414   288    16
  30     34   343  2038  2510   152     1
  15     33   165  2257  3279    14     1
   0     10    74  2313  3540     0     0

The nets named in the overflowing cells belong to the snoop match
(51,761 mentions), the entry table (43,779), the commit select (30,664), the
allocation (15,608) and the prefetch select (13,770). Every entry's line
address, state and age bits are carried to the selects and the wrapped
younger-entry masks, which the placer puts at the centre, so the horizontal
tracks that cross the centre line are the limit. Their number is set by the
partition's height, which the floorplan caps below the bank height so that
the sensor above the tracker stays within 15 um of the die centre. The
vertical layers are nearly idle. Lower density does not add crossing
tracks, which is why the second run did no better.

For this pass the tracker's global route keeps its overflow and detailed
routing stops after 12 passes (``flow/prefetch_tracker/config.mk``), so that
the partition has a routed database, a GDS and a sign-off run whose routing
violations are counted. The fix is in the design: either selects that reduce
within groups of entries where the entries are placed, so that only the
group results cross the centre, or a taller tracker, which needs the sensor's
placement rule and the floorplan to be looked at again. Neither has been
tried yet.

tracker-route-3 is that bounded run. Its global route kept 27,863 of
overflow after two rounds (M2 10,250, M4 12,983, M6 3,714). The flow's own
global route step lost the routes it was allowed to keep in its incremental
passes (``GRT-0116``, then ``EST-0005``), so the level routes globally in a
step of its own (``grt_keep_overflow.tcl``). Detailed routing ended after its
two passes with 76,767 violations (114,010 after the first), in 79 minutes
on 8 threads, and the level was filled and streamed to GDS. Its sign-off run
is recorded below once it has finished.

Sign-off of tracker-route-3
---------------------------

``signoff run --record`` on tracker-route-3 (``runs/signoff.csv``)::

  SIGNOFF FAIL prefetch_tracker (not signed off): 20 passed; failed: routing, ir, drc, lvs, slack, clocks, electrical

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - routing
     - 31 rule items fail (616 cut shorts on V2 alone); 76,767 router violations
   * - lvs
     - 641 shorts, among them ``VDD`` to ``VSS``
   * - drc
     - 9 rules that stock blocks do not break, up to 536 markers each, all in the centre
   * - slack
     - setup -237 ps at SS (893 endpoints, ``alloc_valid`` into an entry's line gate enable); hold -16 ps at FF (147 scan links)
   * - clocks
     - 120 ps of clock slew at TT on 767 of 6,035 pins
   * - electrical
     - 1,349 pins over the 320 ps slew limit at SS, one over capacitance
   * - ir
     - VDD 1.14% and VSS 0.99% at the low header register file, against 0.5%
   * - passed
     - placement, grid, size, structure, design, equivalence, RTL, macros, crossings, corners, constraints, exceptions, SDC, power, bench, coverage, gate-level runs (24 of 24), mutants

Most failures follow from the routing: the shorts and spacing markers sit in
the overflowing centre, and the global route's repair passes were skipped,
so setup was never repaired on routed wires. The clock slew is the same fault
that the bank had before its leaves were buffered; this tree predates that
change. The IR drop at the register file is a separate item and has not been
analysed yet.

The project's own checks on this database: ``make scan-shift-tracker
SCAN_STAGE=6_final`` passes (16 chains, 442 shifts), the floorplan check
passes (utilization 46.5% against 48%, pin sides and order, chains of at
most 378), the SLVT share is 20.5%, and the clock insertion at the port
registers is 235.1 ps against the derived 200 ps.

Demand at the centre
--------------------

The placed database of tracker-route-3 (``3_place.odb``) was routed globally
again with the level's own settings (``grt_placed.tcl``: M2 to M6, two
congestion rounds, overflow kept) and measured with ``centre_demand.py``.
That script follows every net back through its buffers to the register, port
or logic that drives it, names logic by the registers in its fan-in, and
counts for each source the nets whose pins lie on both sides of the centre
line (x 77.3 um) and the horizontal tracks that its global route uses across
the 30 um column around that line (the mean over the column's 52 gcell
edges).

Without a clock tree the route keeps 22,721 of overflow (M2 10,297, M4
10,336, M6 1,936). The router's derated resources give 3,669 horizontal
tracks across any vertical cut of the partition (M2 1,345, M4 1,424, M6
900), and the routes in the centre column use 3,617 of them on average (M2
1,312, M4 1,384, M6 920). Over the register files, where fewer tracks are
left, the demand exceeds the supply outright, which is why the worst squares
are at the south middle::

   y  x:  30    45    60    75    90
  90       6    75   322   235    15
  75      28   228   962   817    86
  60      25   163   950   869    87
  45      28   133  1101  1379    94
  30      13   122  1249  1660    80
  15      34   126  2106  3277    11
   0      22    92  2487  3811     3

.. list-table:: Centre demand of tracker-route-3 by source
   :header-rows: 1

   * - Source
     - Nets across the centre line
     - Tracks in the centre column
   * - snoop line compare (products of ``held_line`` and the line bits)
     - 621
     - 600
   * - older-same-stream matrix flops, to the snoop and commit readers
     - 404
     - 405
   * - allocation one-hot (``alloc_here``) to the matrix rows and columns
     - 302
     - 300
   * - result port entry decodes, four ports
     - 377
     - 378
   * - entries' line bits, to the compare and both selects
     - 193
     - 208
   * - commit select one-hot
     - 139
     - 144
   * - prefetch class vectors, to the age scans
     - 134
     - 135
   * - snoop match, to the younger-entry mask and the marks
     - 135
     - 132
   * - everything else
     - 1,220
     - 1,315
   * - total
     - 3,525
     - 3,617

The placement explains the figures. The placer arranges the 48 x 46 line
array by bit rather than by entry: bit 0 of every entry lies within x 41 to
96 um, bit 20 within x 3 to 29 um and bit 45 within x 111 to 152 um, while
the 46 line bits of entry 0 span x 12 to 118 um and those of entry 24 span
x 3 to 152 um. Each bit is pulled together by the two selects, the snoop line
and four result frames, all of which run along a bit, and only the line
compare runs along an entry. The rows of the older-same-stream matrix are
spread in the same way (row 24 spans x 5 to 107 um), because each of their
columns shares a write bit, a clear and the two readers' inputs. Every
reduction along an entry therefore crosses the centre, often several times,
since the order of the bits along x does not follow the reduction trees.

The modules also fall apart into separate areas. The matrix fills the south
half on both sides of the register files, the snoop logic a band across the
north half and the commit logic the south-east, so the matrix outputs and
the one-hot write enables cross the south middle, next to the register
files. Cell area by module and 15 um column (um2)::

                      x:  0    15    30    45    60    75    90   105   120   135
  u_entry_table         356   209   154   180   202   210   210   228   175   338
  u_allocation          313   263   215   183    66    28   169   154   124    15
  u_commit               20   106    98    88    60    38    90   107   219   300
  u_snoop                 8    63   134   124    78    68    99   114    68    20
  u_prefetch              0    44    32    18    26    33    24    33    66    79

.. image:: prefetch_tracker.modules-route-3.png

The picture shows the placed cells by module: entry table blue, allocation
red, snoop orange, commit green, prefetch violet, register files grey, with
the centre column marked.

The structures that cross are per-entry reductions whose inputs the placer
spreads across the width: the line compare, the matrix rows with their two
readers, and the decodes and selects indexed by entry. The demand cannot be
removed by density, because it is set by where each entry's data lies.

Entry groups (tracker-4)
------------------------

The entries are now kept in six groups of eight (``tracker_entry_group``).
Each group holds its entries' state, lines and snoop match, their rows of the
older-same-stream matrix with both readers (the younger-entry mask and the
commit's stream check), and its share of the prefetch line and commit frame
selects. What leaves a group is one bit per entry for each flag that the
scans and the allocation read, the match and same-stream vectors that every
group's matrix rows need, and the group's 46-bit line and 42-bit frame
results, which the prefetch and commit units combine. The snoop, allocation,
commit and prefetch units keep their registers, and behaviour at the ports is
unchanged (see below).

With this RTL the placer keeps each entry together. The 46 line bits of entry
18 lie within x 9 to 25 um and those of entry 42 within x 40 to 50 um, while
bit 0 of the 48 entries now spans x 10 to 132 um. The per-entry reductions
therefore stay short, and what crosses the centre is the broadcasts and the
select results, which run along a bit. Synthesis also gives fewer cells
(45,642 and 5,772 um2 against 51,053 and 6,128 um2), so the floorplan script
sizes a narrower core at the same height and the same 48% target.

Both placements were routed globally with ``grt_placed.tcl`` at the same
settings (M2 to M6, two congestion rounds, overflow kept, no clock tree).
The placement settings are unchanged (density 0.50).

.. list-table:: Before and after, placed level
   :header-rows: 1

   * - Figure
     - tracker-route-3's placement
     - tracker-4
   * - Die (um)
     - 154.7 x 97.2
     - 146.9 x 97.2
   * - Cells (placed, without taps)
     - 47,151
     - 46,899
   * - Cell area (um2)
     - 6,380.2
     - 6,400.2
   * - Setup WNS, TNS at SS, ideal clocks
     - -8.4 ps, -22.1 ps
     - -4.0 ps, -4.0 ps
   * - Global route overflow (M2, M3, M4, M5, M6)
     - 22,721 (10,297, 89, 10,336, 63, 1,936)
     - 6 (0, 5, 0, 1, 0)
   * - Global route wire length (um)
     - 838,161
     - 559,698
   * - Nets across the centre line
     - 3,525
     - 1,617
   * - Horizontal tracks used in the centre column, of those available
     - 3,617 of 3,669
     - 1,951 of 3,651

The six gcells that remain over capacity are vertical, on M3 and M5, in two
squares (x 30 to 45 um, y 15 to 30 um, and x 60 to 75 um, y 75 to 90 um).
The horizontal layers keep none. The centre column now carries the
broadcasts and the group results, and its largest sources are the groups'
logic (about 440 tracks, mostly select shares and flags), their matrix and
line bits (about 250 and 110), the input ports on their way to the groups
(about 370, most of it the allocation header and the four result frames),
the allocation one-hot (160), the snoop line (100) and the commit and
prefetch units (160 and 100). The worst placed paths still start at the
snoop line register or an entry's state, as before::

  path     -4.0 ps  25 levels  u_entry_table.g_group[0].u_group/g_entry[5].state_bits[1]$_SDFFE_PP0P_/QN -> u_commit/read_address[1]$_DFFE_PP_/D
  path      3.9 ps  31 levels  u_snoop.held_line[8]$_DFFE_PP_/QN -> u_commit/select_onehot[19]$_SDFFE_PP0P_/D
  path      8.0 ps  30 levels  u_snoop.held_line[8]$_DFFE_PP_/QN -> u_entry_table.g_group[2].u_group/g_entry[7].state_bits[1]$_SDFFE_PP0P_/D

tracker-4 was then taken through the clock tree (``make tracker-cts``) and
the level's own global route step (``make tracker-grt-overflow``, which is
``grt_keep_overflow.tcl`` with pin access and two congestion rounds), the
same step that gave tracker-route-3 its 27,863 of overflow:

.. list-table:: Before and after, global route after the clock tree
   :header-rows: 1

   * - Figure
     - tracker-route-3
     - tracker-4
   * - Hold buffers inserted with the tree
     - 2,625
     - 1,504
   * - Overflow (M2, M3, M4, M5, M6)
     - 27,863 (10,250, 474, 12,983, 442, 3,714)
     - 6 (0, 5, 1, 0, 0)
   * - Wire length (um)
     - 896,150
     - 572,242
   * - Router run time
     - 7 min 21 s
     - 6 s
   * - Worst setup and hold, global route parasitics
     - -87.9 ps, -16.7 ps
     - -27.0 ps, +3.4 ps

.. image:: prefetch_tracker.modules-tracker-4.png

The picture shows tracker-4 in the colours used above: the six groups in
blue over most of the core, the commit unit in the south-west with the
allocation beside it, and the prefetch select above them.

Fences were tried first and dropped. With each group fenced for global
placement in two columns along the west and east edges, the placement needed
a density of 0.60 (at 0.50, with fences at 0.45, the unfenced cells stood at
70% and global placement stopped converging at an overflow of 0.78), and the
detailed placer moved the east fences' cells 6 um on average and left a hole
in the middle of each, so the fences had to be removed before legalization.
That placement kept an overflow of 1 with 1,847 centre tracks, but needed
620,000 um of global route against 560,000 and placed at -5.2 ps (TNS
-44 ps), so the grouped RTL is placed without them.

Behaviour checks on the RTL of tracker-4:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``signoff run signoff/prefetch_tracker.toml --only lock,design,bench,coverage,mutants``
     - passes: 15 bench items, lines and branches 100%, mutants 26 of 30 (at least 85% needed) and 20 of 20 in control logic; commit rate 0.7549 as before
   * - ``signoff run signoff/caladesi_iopt.toml --only lock,design,bench``
     - passes: 16 bench items
   * - ``tb/unit/tracker_unit_tb.sv`` in Verilator
     - passes its 161 checks
   * - ``make fourstate`` and ``make fourstate-cases``
     - pass, and the unreset case fails as it must
   * - floorplan check and placement gate on ``3_3_place_gp.odb`` and ``3_place.odb``
     - pass (utilization 49.2% against 48%, 16 chains of at most 378 flops)
   * - ``signoff run --early`` on ``3_3_place_gp.odb``
     - passes (placement, exceptions, constrained, SDC)
   * - ``make scan-shift-tracker SCAN_STAGE=4_cts``
     - passes: 16 chains of 377 and 378 flops shifted for 442 cycles

The mutant draw changed with the files and four mutants survive it. They are
misses of the testbench, which this change does not touch:

* ``tracker_entry_group.sv:220``, bit 5 of entry 8's line offset inverted at
  allocation: no run checks that bit of the fabric line for that entry.
* ``tracker_entry_group.sv:106``, ``!barrier_bit`` stuck at 1 for entry 8,
  and ``state_bits == ALLOCATED`` stuck at 1 for entry 45: a result never
  arrives for a barrier entry or for an entry that is not waiting for one.
* ``tracker_entry_group.sv:241``, the clear of entry 8's matrix bit for entry
  9 when entry 9 is allocated: it matters only when entry 9 was an older entry
  of entry 8's stream and is allocated again in the same stream while entry 8
  waits, which no run provokes.

Not run on tracker-4: detailed routing, sign-off of the layout and a
rebuild of the top on the new partition views. The level's settings that keep the global route's overflow and stop
detailed routing after two passes are still in place and can now be looked
at again. The routed database and the sign-off figures above are still those
of tracker-route-3.

tracker-route-5: the grouped tracker routed
-------------------------------------------

With the entry groups, the tracker was taken through the flow's own global
and detailed routing, the kept-overflow settings removed (8 threads). The
clock tree took 11 minutes and 1,504 hold buffers; global routing ended with
no overflow, and detailed routing with none left after 57 minutes (peak
19 GB)::

  Total          1769151        805118           45.51%             0 /  0 /  0
  [INFO DRT-0199]   Number of violations = 27444.      (first pass)
  [INFO DRT-0199]   Number of violations = 0.

``signoff run --record`` on it::

  SIGNOFF FAIL prefetch_tracker (not signed off): 20 passed; failed: routing, drc, lvs, slack; open: ir, clocks, electrical

Routing, DRC, LVS and slack failed only because their pending rows had
nothing left to report; the checks themselves passed and the rows were
removed.

.. list-table::
   :header-rows: 1

   * - Item (sign-off)
     - tracker-route-3
     - tracker-route-5
   * - router violations
     - 76,767
     - 0
   * - LVS
     - 641 shorts
     - passes
   * - DRC
     - 9 rules fail
     - passes (14,330 markers in the 14 rules that stock blocks break)
   * - setup at SS, hold at FF
     - -237 ps, -16 ps
     - +1 ps, passes
   * - slew over 320 ps at SS
     - 1,349 pins
     - 45 pins, worst 352 ps
   * - clock pin slew at TT
     - 120 ps on 767 pins
     - 107.8 ps on 48 pins
   * - port register skew at SS
     - passes
     - 72.8 ps on 8 of 5,842 (62.5 allowed)
   * - IR drop, VDD and VSS
     - 1.14%, 0.99%
     - 1.24%, 1.21%
   * - cells synthesized
     - 51,053
     - 45,642

The clock slew and skew misses lie on the gated leaves of the
older-same-stream matrix, whose flops the groups now spread over each
group's area. The IR drop peak is at the low header register file, as
before. The slew misses are for the ECO stage, which was started on this
database; the clock misses need the tree built again. The mutant draw of
the grouped RTL catches 26 of 30; its four survivors are listed above.

The ECO stage on tracker-route-5 (``make tracker-eco``, 6 threads) stopped
in its detailed route on a net it had not touched::

  [ERROR DRT-1231] Pin u_entry_table.g_group\[4\].u_group/g_entry\[4\].g_column\[21\].g_bit.older_bit$_SDFFCE_PN0P_/SI does not have access point

Destroying those nets' wires as well and routing again is the known
workaround; it has not been tried yet, so the tracker's final files are
those of tracker-route-5 without repair.

tracker-eco-2: causes of the remaining misses
---------------------------------------------

Each miss of tracker-route-5 was traced on its routed database.

* Slew. The ECO's own report lists the same 45 pins as sign-off, from
  ``scan_out_11_buffer/A`` at 352 ps down. They lie on four nets, which its
  repair buffered (5 buffers) in both runs, so only the router stopped the
  first one.
* Clock slew and port skew. All 48 clock pins over 60 ps at TT hang on two
  leaves, ``clkbuf_leaf_131_clk_regs`` and ``clkbuf_leaf_136_clk_regs``
  (BUFx8), which drive 24 registers each and also both clock pins of one
  register file, 25 fF each in its Liberty view. The leaf's output slew is
  85 ps at TT and 91 ps at the register file's pins. The latest port
  register, the one that sign-off names for the skew miss, sits on leaf 131.
  Earlier records put these misses on the older-same-stream matrix's gated
  leaves; the matrix flops are only the registers on those two leaves.
* IR drop. The register files' supply rails run on M4 across their 8.36 um
  width, and the core's M5 straps (5.4 um pitch for each net) cross each
  register file once or twice, so a register file's 2.1 mA reaches the M6
  straps through one or two 0.12 um M5 straps. That matches the 8.6 mV
  found at ``u_header_low_rf``.

The ECO stage now adds M5 straps every 1.08 um over the register files (``BLOCK_STRAP_PITCH``), gives
each register file's clock pins a BUFx12 of their own on the leaf's input
net (``ECO_BLOCK_CLOCK_BUFFER``), sizes up drivers still over the slew
limit, and routes again the nets of every cell that abuts a changed one::

  [INFO PDN-0001] Inserting grid: block_straps - u_header_low_rf/u_macro
  [INFO FLW-0918] u_header_low_rf/u_macro: 2 clock pins moved from clkbuf_leaf_131_clk_regs to block_clock_buffer_2
  [INFO FLW-0910] ECO: 130 cells added, 117 resized, 341 nets to route again, 1403 more beside them

Its detailed route (6 threads) stopped after two passes on another pin that
it had not touched, this time a scan enable::

  [ERROR DRT-1231] Pin u_entry_table.g_group\[2\].u_group/g_entry\[3\].g_column\[5\].g_bit.older_bit$_SDFFCE_PN0P_/SE does not have access point
  [WARNING FLW-0919] a pin without access point stopped the router, so every signal net is routed again

The stage then took up every signal wire and routed the whole level again
on its guides. That route ran as the first route of tracker-route-5 did for
three passes and then stopped improving, so it was stopped by hand after
its 37th pass:

.. list-table::
   :header-rows: 1

   * - Pass
     - tracker-route-5
     - tracker-eco-2, whole level again
   * - 0
     - 27,444
     - 28,238
   * - 1
     - 6,567
     - 7,097
   * - 2
     - 5,620
     - 6,573
   * - 3
     - 192
     - 1,138
   * - 4
     - 4
     - 942
   * - 5 to 37
     - 2, then 0 at pass 7
     - 936 at every pass

The 936 are spacing, end-of-line and short markers, nearly all on M1 to M3
(11 shorts and 9 spacing markers on M5); where they lie has not been read.
None of the three fixes has been judged by sign-off, and the tracker's
files are still those of tracker-route-5.

The whole sign-off run on tracker-route-5 was made again (``-j 4``, 25
minutes), because the earlier one predated the move of the group size into
the package. It leaves only pending items, with the same figures as before::

  PASS  slack        36 of 36 items passed, 676 s
  PASS  drc          3 of 3 items passed, 1266 s
  PASS  mutants      2 of 2 items passed, 1367 s
  SIGNOFF OPEN prefetch_tracker (not signed off): 24 passed; open: ir, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

tracker-route-6: clock buffers, straps and slew margin from synthesis
---------------------------------------------------------------------

The three fixes that tracker-eco-2 could not route were moved out of the
ECO stage and into the flow, and the tracker was built again from synthesis
(``make tracker-eco``, 8 threads):

* the register files' M5 straps every 1.08 um are part of the floorplan
  grid (``pdn_partition.tcl``),
* the clock tree stage moves each register file's clock pins off their
  register leaf onto a BUFx12 of their own, on the leaf's input net
  (``cts_post.tcl``),
* every repair of the level aims 20% under the slew limit
  (``SLEW_MARGIN``).

::

  [INFO FLW-0918] 2 block clock pins moved from clkbuf_leaf_137_clk_regs to block_clock_buffer_1
  [INFO FLW-0918] 2 block clock pins moved from clkbuf_leaf_133_clk_regs to block_clock_buffer_2
  [INFO RSZ-0034] Found 5 slew violations.                      (after global route)
  Total          1767472        803901           45.48%             0 /  0 /  0
  [INFO DRT-0199]   Number of violations = 0.                   (pass 5, 61 min, 20.3 GB)

The clock tree took 1,574 hold buffers in 17 minutes, global routing ended
with no overflow (569,468 um), and detailed routing went from 27,713
violations to 0 in six passes. The ECO stage (tracker-eco-3) read the
extracted wires at -3.9 ps setup and -3.6 ps hold with 18 pins over the
slew limit, repaired them (36 buffers, 124 hold buffers, 295 cells resized)
and routed its 3,490 nets again without a pin lacking access, from 18,373
violations to 0 in six passes::

  [INFO FLW-0910] ECO: 181 cells added, 295 resized, 661 nets to route again, 2828 more beside them
  [INFO FLW-0911] ECO: 0 router violations, 0 before
  worst slack max 13.42
  worst slack min 7.20

``signoff run --record`` on tracker-eco-3 (``-j 4``, 22 minutes)::

  FAIL  electrical   13 of 14 items passed, 605 s
        fail pending/*: nothing fails under the pending row prefetch_tracker:electrical: remove the row
  FAIL  clocks       10 of 11 items passed, 974 s
        fail pending/*: nothing fails under the pending row prefetch_tracker:clocks: remove the row
  OPEN  ir           1 of 2 items passed, 926 s
        fail drop/VDD: 0.518 % (at most 0.5), 3.63 mV at block_clock_buffer_2 (84.942, 27.81)
  SIGNOFF FAIL prefetch_tracker (not signed off): 24 passed; failed: clocks, electrical; open: ir

The electrical and clock checks failed only because their pending rows had
nothing left to report, and the rows were removed.

.. list-table::
   :header-rows: 1

   * - Item (sign-off)
     - tracker-route-5
     - tracker-eco-3
   * - setup at SS, hold at FF
     - +1.0 ps, passes
     - +13.4 ps, +6.7 ps
   * - pins over the 320 ps slew limit at SS
     - 45, worst 352 ps
     - none
   * - clock pin slew at TT (60 ps allowed)
     - 107.8 ps on 48 pins
     - 36.8 ps worst
   * - port register skew at SS (62.5 ps allowed)
     - 72.8 ps
     - 52.6 ps
   * - IR drop, worst rail
     - 1.24% (VDD, register file)
     - 0.518% (VDD, clock buffer), VSS 0.49%
   * - wire length (um)
     - not read
     - 474,133
   * - power at the workload (mW)
     - not read
     - 20.2, of which 11.9 in the register files

The register files' own drop fell from 1.24% to 0.35% with the straps. The
worst node is now the new clock buffer of the low header register file,
which the clock tree left at the west end of a row beside the register
file's halo. That row end is fed from one side only, and its neighbours read
2.5 to 3 mV too. The ECO stage now moves each register file's clock buffer
beside the nearest leaf buffer on its input net (2.8 and 4.9 um away) before
legalizing, which tracker-eco-4 does on the same routed database::

  [INFO FLW-0924] block_clock_buffer_2 moved beside clkbuf_leaf_132_clk_regs, 4.86 um away
  [INFO FLW-0924] block_clock_buffer_1 moved beside clkbuf_leaf_137_clk_regs, 2.808 um away
  [INFO FLW-0911] ECO: 0 router violations, 0 before
  worst slack max 16.81
  worst slack min 7.06

``signoff run --record`` on tracker-eco-4 (``-j 4``, 22 minutes), with no
pending row for the tracker::

  PASS  electrical   13 of 13 items passed, 301 s
  PASS  slack        36 of 36 items passed, 302 s
  PASS  clocks       10 of 10 items passed, 711 s
  PASS  ir           2 of 2 items passed, 933 s
  PASS  drc          3 of 3 items passed, 1213 s
  PASS  mutants      2 of 2 items passed, 1327 s
  SIGNOFF PASS prefetch_tracker: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - Item (sign-off)
     - tracker-eco-3
     - tracker-eco-4
   * - setup, hold (worst over modes and corners)
     - +13.4 ps, +6.7 ps
     - +16.8 ps, +4.6 ps
   * - IR drop, worst rail
     - 0.518%
     - 0.350% (2.45 mV)
   * - clock pin slew at TT, port register skew
     - 36.8 ps, 52.6 ps
     - 36.8 ps, 52.4 ps
   * - wire length (um)
     - 474,133
     - 474,158

The tracker signs off on tracker-eco-4. The top was built on the views of
tracker-eco-3, which has the same cells and ports; its views were not
written again from tracker-eco-4 in this run.

The scan shift through the tracker's 16 chains passes on tracker-eco-4
(``make scan-shift-tracker SCAN_STAGE=6_final``, 442 cycles).
