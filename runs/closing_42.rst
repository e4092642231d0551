Closing the last misses at 42 entries
=====================================

Three misses were left on the databases of runs/rebuild_42: static IR drop in
the tracker, one slew at the top, and the top's macro and LVS checks, which
failed because top-6 had been built on views of the placed partitions. This
record follows their causes and the one ``make signoff`` from a clean
checkout that came after.

Tracker IR drop at the end of a row
-----------------------------------

tracker-eco-9 dropped 0.526% on ``VDD`` and 0.508% on ``VSS`` at
``block_clock_buffer_1``, against 0.5%. The solver's own figures put the
whole rail at an average drop of 0.16 mV and the worst at 3.68 mV, and the
highest current through one grid resistor at 0.69 mA, so the drop is local.

The grid around the buffer was read from the routed database. The rows east
of the register files start at x = 45.09 um, where the files' 2.16 um halo
ends. The register files take the M5 straps over them and their halo into
their own grid (1.08 um pitch, M4 and M6 connections only), and the first
core M5 strap east of them stands at x = 50.11 um. Every cell in the first
5 um of those rows is therefore fed along the M1 and M2 rails from one side.
At the kit's sheet resistances (1.268 and 0.832 ohm/sq on 18 nm rails) that
is about 28 ohm/um, and the two BUFx16f clock buffers placed there, the
register files' own (26.4 uW) and a leaf buffer (13.0 uW), drew their
current through it::

  block_clock_buffer_1      BUFx16f_ASAP7_75t_L  (47.25, 24.57)
  clkbuf_leaf_158_clk_regs  BUFx16f_ASAP7_75t_L  (46.06, 25.11)
  M5 VDD straps             38.58 ... 41.94 (register file grid), 50.11, 55.51

The earlier attempt kept the grid and moved the buffer 6 um away from the
leaf buffer (tracker-eco-10), which changed the register files' clock and
left hold open. The grid is the cause, so the tracker's M5 straps now run at
2.7 um (``PDN_M5_PITCH``), as the bank's already do: the first strap east of
the register files stands at x = 47.28 um, 2.2 um into the row. The change
takes M5 tracks from routing; global routing of the tracker used 29.0% of M5
before it.

tracker-eco-11 is the tracker of the ``make -j2 signoff`` run below, with
the denser grid. It placed at 48.2%, global routing used 51.3% of its
resources with no overflow (48.9% before), and detailed routing ended with
no violation. On its routed database, before the ECO, sign-off's IR check
(``signoff run --only ir``) reads::

  VDD  Worstcase IR drop: 2.61e-03 V  Percentage drop: 0.37 %
  VSS  Worstcase IR drop: 2.40e-03 V  Percentage drop: 0.34 %

Its extracted setup was -39.8 ps before the ECO. Two ECO rounds brought it
to +25.6 ps with hold at +5.1 ps on the flow's extraction, and nothing open.
The ECO again put the register files' clock buffers beside leaf buffers,
now within 2.2 um of a strap. ``signoff run signoff/prefetch_tracker.toml
--record`` on tracker-eco-11 (15 minutes)::

  PASS  ir           2 of 2 items passed, 865 s
  FAIL  clocks       8 of 10 items passed, 781 s
        fail slew/func/TT: 61.816 ps (at most 60), u_entry_table.g_group[6].u_group/g_entry[4].g_column[1].g_kept.age_bit$_SDFFE_PP1P_/CLK; 1 of 5957 pins over
  SIGNOFF FAIL prefetch_tracker (not signed off): 26 passed; failed: clocks; ...

.. list-table::
   :header-rows: 1

   * - Figure
     - tracker-eco-9
     - tracker-eco-11
   * - static IR drop on ``VDD`` and ``VSS``
     - 0.526%, 0.508%
     - 0.35%, 0.34%
   * - setup at SS (ps)
     - +8.4
     - +20.5
   * - hold, worst of SS, TT and FF (ps)
     - +1.1
     - +4.7
   * - clock slew at TT, worst pin
     - within 60 ps
     - 61.8 ps
   * - power
     - 22.4 mW
     - 22.5 mW
   * - verdict
     - FAIL (ir)
     - FAIL (clocks)

The project's own checks on tracker-eco-11 pass: every floorplan rule on
its placed database (48.1% of the free core), scan shift through its 18
chains, and the levels check at 22.0% SLVT and a latest port register
282.4 ps after the first clock cell (mean 239.7 ps) against 290 ps, 17.3 ps
later than on tracker-eco-9.

The flop over the clock slew limit hangs straight on
``clkbuf_4_9_0_clk_regs``, a BUFx16f of the tree's fourth level at (87.2,
21.3) um, which drives ten leaf buffers and this flop 20 um away. The tree
builder had hung two registers on branch buffers. The ECO stage now moves
each such register to the nearest leaf buffer of its tree before it
repairs, so that repair sees the later clock. One ECO round with that step
on tracker-eco-11's final database (tracker-eco-12, run by hand as a fourth
round) moved both::

  [INFO FLW-0947] u_snoop.held_line\[45\]$_DFFE_PP_ moved from clknet_4_15_0_clk_regs to clknet_leaf_74_clk_regs, 7.506 um away
  [INFO FLW-0947] u_entry_table.g_group\[6\].u_group/g_entry\[4\].g_column\[1\].g_kept.age_bit$_SDFFE_PP1P_ moved from clknet_4_9_0_clk_regs to clknet_leaf_157_clk_regs, 16.038 um away
  [INFO FLW-0910] ECO: 10 cells added, 2 resized, 27 nets to route again, 37 more beside them
  [INFO FLW-0911] ECO: 0 router violations, 0 before
  [INFO FLW-0926] ECO: open after extraction: nothing

``signoff run signoff/prefetch_tracker.toml -j 4`` on tracker-eco-12 (32
minutes, not recorded) passes every check; the clock check fails only on
the two clock rows of ``signoff/pending``, which it asks to remove::

  FAIL  clocks       10 of 12 items passed, 1469 s
        fail pending/slew/func/TT: nothing fails under the pending row prefetch_tracker:clocks:slew/func/TT: remove the row
  SIGNOFF FAIL prefetch_tracker (not signed off): 27 passed; failed: clocks; ...

Its figures are setup +28.1 ps, hold +4.7 ps, IR 0.35% and 0.34%, power
22.5 mW. The rows are off the list, and ``signoff run --only clocks`` on
tracker-eco-12 without them passes (``PASS clocks 10 of 10 items passed``,
a partial run). A full sign-off run without them, and a build of the
tracker by ``make`` in which the step acts in the first round, are still to
be made.

M7 over the partitions
----------------------

The routed top-6 carries no M7 wire over any partition, and the net that
misses the slew limit on top-eco-15 goes round ``u_bank1`` through the east
channel and the south band. The global router's guides for the top's
clock-tree database (``write_guides``) hold no segment on any layer more than
3 um inside any partition. The router's resource table gives
the cause. M7 is vertical and the partitions' abstracts obstruct M1 to M6
only, so M7 over the partitions should hold about as many resources as M6
over the whole die, yet the two were nearly equal::

  M2 to M7       M6 Original 741511    M7 Original 678726
  M2 to M8       M6 Original 734305    M7 Original 1112158

With M7 as the router's top layer it gives M7 no capacity over a block whose
obstructions reach the layer below. Removing the top's M7 straps, or the
partitions' supply pins, changed nothing, and with M8 routable the M7
resources rose by 66%.

top-7 gave the router an M8 with no capacity (layer adjustment 1.0), so that
M7 was open over the partitions, and kept detailed routing and the ECO on M2
to M7. Global routing needed 34 rounds instead of 30 to clear the corners of
the channels beside the tracker's north end, and ended with no overflow and
M7 demand up from 14,696 to 20,248. Detailed routing then stopped improving
at 30 violations from its sixth iteration to its sixteenth, when the run was
stopped::

  violation type: Short
    srcs: inst:u_bank0 net:u_ingress/net4085
    bbox = (80.1010, 21.7440) - (80.1880, 21.7680) on Layer M4
  violation type: Short
    srcs: net:bank_result_frame\[20\] inst:u_tracker
    bbox = (91.4400, 90.9110) - (91.4640, 90.9950) on Layer M5

Every short is a via stack up to M7 inside a partition's edge: in the gcell
that holds a partition pin, whose lower layers the obstruction closes, or in
a gcell column that the partition covers but for 18 nm. The router charges
no capacity for a via, so with M7 open it climbs in those gcells, where the
detailed router finds no room outside the obstruction. Closing M7 again at
every partition pin would need a region of its own for each of about 1,650
pins, and the north and south edges would still let a route climb in a gcell
that the partition nearly covers. The top therefore routes with M7 closed
over the partitions, as top-6 did, and its nets between partitions keep to
the channels.

Make under -j
-------------

A clean build runs the bank and the tracker side by side, so ``make
signoff`` is run with ``-j2``. Three faults of the makefiles showed up in
its first minutes and each stopped the build:

* Each partition's floorplan ran a nested make for the other partition's
  synthesis, which could run twice at once. Both floorplans now take both
  syntheses as prerequisites in the same make, and the top's synthesis
  waits for the partitions' views the same way.
* ``bump-sources`` had no prerequisite and ran before the top had a
  floorplan database (OpenROAD stopped on ``basic_ios::clear``). It now
  follows the top's floorplan.
* The flow's own makefile, given the job server, asked for a step's
  constraint file before the step had written it::

    make[1]: *** No rule to make target '.../2_1_floorplan.sdc', needed by '.../2_floorplan.sdc'.  Stop.

  It is now run with ``-j1``.

A level's views were also written again by every make, which made the top's
synthesis out of date each time. They are now written again only when the
level's final database is newer than their stamp.

ECO pin access
--------------

top-eco-16, the ECO of top-8 below, stopped in its router on a flop at the
east end of its row,
against the end cap beside ``u_bank3``::

  [INFO FLW-0946] u_dispatch/g_bank\[3\].u_queue.out_data\[41\]$_DFFE_PP_ mirrored to R180
  [ERROR DRT-1231] Pin u_dispatch/g_bank\[3\].u_queue.slot_data\[246\]$_DFFE_PP_/D does not have access point

The first line is the top's list of cells to mirror, written for top-6's
placement, where that flop had the same fault (top-eco-12). On another
placement it only moved pins around another flop two rows away. Each level
had kept such a list by hand. The ECO target now tries every round again
with each flop mirrored that a try left without an access point, up to four
tries, and the top's list is dropped. The rounds end with a stamp, so that
make runs a stopped round again instead of streaming the last finished one.
On top-eco-16's third round the retry mirrored the flop and started the
round again (see Top on the final views).

Clock limits
------------

The levels check judged the trees against the split of the partition budgets
from before 42 entries: 200 ps in a partition, 300 ps below the shared cell
and 10 ps of spread. The split was derived again from the trees at 42
entries (Partition budgets, Clock across levels): 290 ps, 350 ps and 5 ps. ``make
check-levels-cases`` still fails each bad input (eight BUFx2 ahead of the
bank's tree, 431.3 ps; ``u_bank2`` 60 ps late). ``make check-levels`` on
bank-eco-7, tracker-eco-9 and top-eco-15 with the flow's extraction::

  PASS iotlb_bank port_clock: latest port register 237.0 ps after the first cell on clk (243 port registers, mean 201.5, earliest 176.5, skew 60.5 ps), limit 290 ps
  PASS prefetch_tracker port_clock: latest port register 265.1 ps after the first cell on clk (5915 port registers, mean 234.9, earliest 197.6, skew 67.5 ps), limit 290 ps
  PASS caladesi_iopt level_insertion: latest port register 344.9 ps after clock_trunk_2, the last clock cell that every level shares (440.7 ps after clk, in u_bank3; clock_trunk_2 at 95.9 ps), limit 350 ps
  FAIL caladesi_iopt level_spread: 24.1 ps between level means (u_bank0 382.9, u_bank1 398.8, u_bank2 383.0, u_bank3 405.2, u_tracker 388.2, top 407.0; 1694 top registers), limit 5 ps

The clock stage had balanced the same means within 4.0 ps on its placement
estimate (top-6, ``FLW-0931``). Routed, the east banks and the top's own
registers came out up to 22 ps later than the west banks. The trunks to the
east banks are among the nets that go round the partitions in the channels,
which the estimate does not see. The spread stays open in
``signoff/pending``; flat timing closes on the same databases in both modes.

The make signoff run
--------------------

``make -j2 signoff`` was started in a fresh clone with an empty ``build/``.
It was stopped and started again as the faults above were fixed, each time
in a new clone, until the run of ``8ea02bd`` (00:08 UTC). That run
synthesized both partitions, placed, built the clock trees and routed them
side by side, and stopped at the bank's ECO on a fault of that commit's ECO
script, which passed routing layers to the detailed router::

  [ERROR DRT-0509] -bottom_routing_layer is deprecated. Use set_routing_layers command instead.

The tree was moved to ``1bed045``, which takes the arguments out again, and
``make -j2 signoff`` was run in it a second time (02:24 UTC). It took up the
build at the ECO stages, since both partitions were routed. The commits
between ``8ea02bd`` and ``1bed045`` change only the top's configuration and
the ECO script, so the partitions' routed databases are those that
``1bed045`` builds. Before the tracker's sign-off the tree was moved to
``aeb54c8``, which takes the tracker's IR rows off the pending list and
carries the ECO retry below. Make had read its own makefiles at its start,
so the running build kept the earlier ECO recipe.

bank-eco-8 repeats bank-eco-7 exactly (126 cells added by the ECO, setup
+50.0 ps, hold +3.8 ps, power 17.8 mW)::

  SIGNOFF PASS iotlb_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The run had not reached the top when this record was written. It is not the
single clean run that the sign-off asks for, and a new one is needed from
the final commit.

Top on the final views
----------------------

top-8 is the top placed, routed and repaired on the final views of
bank-eco-7 and tracker-eco-9, as ``make`` builds it, with M7 closed over the
partitions. Its clock stage balanced the levels within 3.5 ps, 274.7 ps below
the branch point (``FLW-0931``). Global routing ended with no overflow after
the flow's 30 rounds and detailed routing with no violation.

The routed database had twelve pins over the slew limit, up to 390.1 ps at
``output573/A``. The ECO's first round fixed ten and ended at setup +48.96 ps
and hold +13.21 ps on the flow's extraction. Two were left in every later
round::

  output577/A   320.00  351.81  -31.81 (VIOLATED)
  wire4935/A    320.00  322.21   -2.21 (VIOLATED)
  [INFO FLW-0922] 0 drivers of nets over the slew limit sized up

``output577`` is driven by ``wire5298``, a BUFx16f already, in the channel
north of ``u_bank1`` at (266.7, 131.8) um, and the output buffer stands in
the south band 130 um below. The route goes round the bank, while repair
places its buffers along the straight line over it, from where the
legalizer moves them back to the ends.

The ECO's third round, which added one cell, stopped on ``slot_data[246]``,
the flop that the first try had stopped on with the top's old list, in the
router's second iteration with 27 violations left. Started again from the
same database with the retry in place, it stopped at the same point, and
the retry mirrored the flop::

  [ERROR DRT-1231] Pin u_dispatch/g_bank\[3\].u_queue.slot_data\[246\]$_DFFE_PP_/D does not have access point
  eco_3: tried again with u_dispatch/g_bank\[3\].u_queue.slot_data\[246\]$_DFFE_PP_ mirrored
  [INFO FLW-0946] u_dispatch/g_bank\[3\].u_queue.slot_data\[246\]$_DFFE_PP_ mirrored to MY

With the flop mirrored the round routed with no violation and left the
same two slews open.

``signoff run signoff/caladesi_iopt.toml -j 4`` on top-eco-16 (66 minutes,
not recorded) passes 25 checks, setup at +39.2 ps and hold at +14.9 ps,
IR, DRC and routing among them. The macro and LVS checks find nothing
wrong: they fail only on their pending rows, written for top-eco-15's
views of the placed partitions, which the run asks to remove::

  FAIL  macros       15 of 16 items passed, 873 s
        fail pending/lef/iotlb_bank: nothing fails under the pending row caladesi_iopt:macros:lef/iotlb_bank: remove the row
  FAIL  lvs          7 of 8 items passed, 1173 s
        fail pending/shorts: nothing fails under the pending row caladesi_iopt:lvs:shorts: remove the row
  FAIL  electrical   7 of 13 items passed, 111 s
        fail slew/func/SS: 2 pins over; worst output577/A 0.3518 ns (at most 0.32), wire4935/A 0.3222 ns (at most 0.32)
        fail slew/func/TT: 1 pins over; worst output577/A 0.3446 ns (at most 0.32)
        fail slew/func/FF: 1 pins over; worst output577/A 0.3409 ns (at most 0.32)
  FAIL  levels       0 of 2 items passed, 0 s
        fail iotlb_bank: no run of its own has judged this GDS; see 'signoff help levels'
  FAIL  record       17 of 18 items passed, 0 s
        fail power_mw: 6.4824, recorded as 100.09 (within 2)

The levels and power figures fail because the trial's build folder held the
partitions' databases without their own sign-off runs, so the top's power
counts its own cells only. Building the top on the final views is what
clears the macro and LVS checks, and those rows are off the pending list.
The slews at TT and FF are listed as well.

Not run
-------

The run's top stage was stopped at global placement, because it could not
end before this record, so the top was not built on tracker-eco-11's views.
Flat timing was not run on top-eco-16. Flat timing, the levels check and the hand-off were not run
on the new databases; the figures of the levels check above are those of
bank-eco-7, tracker-eco-9 and top-eco-15.
