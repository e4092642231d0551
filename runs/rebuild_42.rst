Every level built again at 42 entries
=====================================

The machine that held the build folder of the ECO stages at 42 entries was
replaced, so every level was built again from synthesis, the partitions at
``10341bf`` and the top's ECO at ``ef604b7``. The partitions' runs repeat the
earlier ones exactly at four threads: the tracker's ECO again found setup at
-11.12 ps and hold at +2.07 ps on the routed database and added 174 cells, as
tracker-eco-8 did.

Bank
----

bank-eco-7 is the bank from synthesis through the ECO stage. The ECO added
122 hold buffers, and its cut rounds read::

  [INFO FLW-0940] round 1: 2 router V1 cuts closer than 23 nm corner to corner to a cell's own cut
  [INFO FLW-0940] round 2: 1 router V1 cuts closer than 23 nm corner to corner to a cell's own cut
  [INFO FLW-0944] clknet_leaf_17_clk: cut at (68.841, 107.271) um came back, u_miss_handler/g_miss\[5\].u_allocate_gate.u_icg_121 swapped with u_miss_handler/g_miss\[7\].key_field\[29\]$_DFF_P_
  [INFO FLW-0940] round 3: 0 router V1 cuts closer than 23 nm corner to corner to a cell's own cut
  [INFO FLW-0926] ECO: open after extraction: nothing

``signoff run signoff/iotlb_bank.toml -j 4 --record`` (18 minutes)::

  PASS  drc          3 of 3 items passed, 1006 s
  SIGNOFF PASS iotlb_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - bank-eco-3
     - bank-eco-7
   * - V1.S.2 markers
     - 2
     - 0
   * - setup at SS (ps)
     - +50.1
     - +50.0
   * - hold, worst of SS, TT and FF (ps)
     - +3.8
     - +3.8
   * - static IR drop on ``VDD``
     - 0.234%
     - 0.234%
   * - port register skew at SS (ps)
     - not read
     - 37.2 against 62.5
   * - verdict
     - FAIL (drc)
     - PASS

Tracker
-------

tracker-eco-9 is the tracker from synthesis through the ECO stage. It
repeats tracker-eco-8: detailed routing ended with no violation, the ECO
added 174 cells with the flop of ``ECO_MIRROR_CELLS`` mirrored, and nothing
was open after extraction. ``signoff run signoff/prefetch_tracker.toml -j 4
--record`` (24 minutes) passed every check but IR drop::

  FAIL  ir           0 of 2 items passed, 1177 s
        fail drop/VDD: 0.526 % (at most 0.5), 3.68 mV at block_clock_buffer_1 (47.844, 24.57)
        fail drop/VSS: 0.50814 % (at most 0.5), 3.56 mV at block_clock_buffer_1 (47.844, 24.84)
  SIGNOFF FAIL prefetch_tracker (not signed off): 26 passed; failed: ir; ...

.. list-table::
   :header-rows: 1

   * - Figure
     - tracker-eco-9
   * - setup at SS (ps)
     - +8.4
   * - hold, worst of SS, TT and FF (ps)
     - +1.1 (FF)
   * - slew, worst at SS
     - 257.3 ps against 320 ps
   * - port register skew at SS (ps)
     - 37.3 against 62.5
   * - static IR drop on ``VDD`` and ``VSS``
     - 0.526% and 0.508% against 0.5%
   * - power on the workload run
     - 22.4 mW
   * - DRC
     - no marker outside the classes that stock blocks break

``block_clock_buffer_1`` drives the register files' clock pins. It is a
BUFx16f, and the ECO moves it beside the nearest leaf buffer on its own
input net, which is ``clkbuf_leaf_158_clk_regs``, another BUFx16f, so two of
the largest clock buffers stand together 4.3 um east of the register files
(x 25.9 to 42.9 um). In an earlier run, at the place that the clock tree
gave it, at the end of a row beside the halo, it had dropped 3.6 mV (0.52%).
tracker-eco-10 opened a gap of 6 um between the two buffers, away from the
register files. Each of its rounds repaired hold to +8 ps on the placement
estimate, but the extracted wires of the moved clock net left hold at
-4.09 ps after the first round and -6.90 ps after the second, so the run was
stopped in its third round and the change taken back. The tracker's IR drop
stays open.

Project checks on the partitions
--------------------------------

Both scan shift runs passed::

  SCAN PASS: 8 chains of iotlb_bank shifted for 344 cycles
  SCAN PASS: 18 chains of prefetch_tracker shifted for 395 cycles

The levels check keeps its SLVT rule and misses its clock limit, as before::

  PASS iotlb_bank slvt_share: 20.5% SLVT (3123 of 15215 standard cells, taps, fill, decap and macros aside), limit 32%
  FAIL iotlb_bank port_clock: latest port register 237.0 ps after the first cell on clk (243 port registers, mean 201.5, earliest 176.5, skew 60.5 ps), limit 200 ps
  PASS prefetch_tracker slvt_share: 22.1% SLVT (11440 of 51820 standard cells, taps, fill, decap and macros aside), limit 32%
  FAIL prefetch_tracker port_clock: latest port register 265.1 ps after the first cell on clk (5915 port registers, mean 234.9, earliest 197.6, skew 67.5 ps), limit 200 ps

The top started before the partitions were routed
-------------------------------------------------

To gain time, the top (top-6) was synthesized and placed on views of the
placed partitions (``make bank-abstract-placed``), and its clock tree and
routing used views written from the partitions' clock tree databases
(``abstract.tcl`` with ``ABSTRACT_SOURCE=4_cts``), which carry the
partitions' propagated clocks on estimated wires. Its ECO reads the final
views. A ``make`` from a clean checkout instead builds the top once on the
final views, so top-6 is not the database that such a run gives.

The top's own clock tree balanced the levels within 4.0 ps at SS, 300.3 ps
after the branch point::

  [INFO FLW-0931] clock levels within 4.0 ps at SS, 300.3 ps after the branch point at 104.8 ps, ... u_tracker 298.0 (268.6), u_bank3 300.3 (300.3), u_bank2 300.0 (283.2), u_bank1 302.0 (295.1), u_bank0 300.2 (280.6), ...

The partitions' clock tree views give mean register arrivals of 218.4 ps
(bank) and 251.5 ps (tracker) at SS, against the 171.1 and 234.9 ps that the
trunk's derivation in the budgets assumed, so the levels' means now sit
about 300 ps below the branch point and the limit of 300 ps on the latest
port register is not met. Global routing used 8.24% of the resources with
no overflow, and detailed routing ended with no violation. The flow's
extraction before the ECO read setup +9.03 ps, hold +5.25 ps and 11 slew
violations, the worst 389.0 ps against 320 ps on ``wire4941/A``.

Top ECO: buffers on the partitions and a pin without access point
-----------------------------------------------------------------

The ECO trials ran on a copy of top-6's routed database.

.. list-table::
   :header-rows: 1

   * - Run
     - Settings
     - Outcome
   * - top-eco-10
     - as at ``10341bf``, wire cap 120 um
     - legalization failed on ``wire5432`` (DPL-0036)
   * - top-eco-11
     - no wire cap
     - the same failure, because repair's own long-wire buffering put the
       same buffer there
   * - top-eco-12
     - legalizer window widened to 108 um (``ECO_MAX_DISPLACEMENT``)
     - 380 cells added, the router stopped in its third iteration on ``D``
       of ``u_dispatch/g_bank[3].u_queue.out_data[41]`` (DRT-1231)
   * - top-eco-13
     - that flop mirrored (``ECO_MIRROR_CELLS``)
     - first round routed with no violation, setup +42.65 ps, hold +3.33 ps,
       one slew at 327.5 ps against 320 ps on ``output579/A``; the second
       round mirrored the flop back and was stopped
   * - top-eco-14
     - cells mirrored in the first round only, second round from
       top-eco-13's first
     - routed with no violation, setup +42.58 ps, hold +3.31 ps, the same pin
       at 321.5 ps

A script that stopped before legalization listed the new cells that lie on
a macro. Repair places each buffer on its net's Steiner tree, which crosses
the partitions. In top-eco-11 it put 50 buffers there (22 on ``u_bank1``, 18
on ``u_tracker``, 7 on ``u_bank0`` and 3 on the sensor), among them::

  OVER u_tracker wire5448 BUFx16f_ASAP7_75t_R at 134.181 105.98 input net net3282 pins {wire5448/A@134181 105980} {place3283/Y@88560 105840}
  OVER u_sensor wire5466 BUFx16f_ASAP7_75t_R at 160.515 138.461 input net net3129 ...
  OVER u_bank1 wire5447 BUFx12f_ASAP7_75t_R at 238.942 40.836 input net bank_fill_frame\[2\] ...

The legalizer searches 500 sites and 100 rows (27 um each way) by default,
which does not reach a row from ``wire5432`` at (259.5, 101.6) in the
middle of ``u_bank1``. With the window
at 108 um each buffer moves to the nearest row outside the partition. The
long-wire cap of 120 um had added 268 more buffers in top-eco-10, and on
top-eco-8 it left one net between two of them at 97 fF, so it is no longer
set.

The flop of top-eco-12 stands at the east end of its row, against the end
cap beside ``u_bank3``, and no cell beside it had changed. As on the
tracker, the stop comes from the router's incremental state, and the flop
is mirrored in place.

The slew that the rounds leave is on the net from ``wire5438``, a BUFx16f
that the legalizer moved to the north edge of ``u_bank1`` at (268.8, 132.3),
to the output buffer of ``walk_page[33]`` in the south band at (269.0, 2.2).
The walk port's register sits in the junction north of the bank. The net is
not routed straight down over the bank on M7, which the partitions leave
free, but round it: 116 um of M5 down the east channel and 66 um of M2 in
the south band, 41.3 fF in all. The path has 162 ps of setup slack, so only
the slew is open. A scan of top-6's routed wires finds 8,791 um of M7, of
which 439.7 um lie over the sensor and none over any partition, so every
net that crosses a partition goes round it in the channels. The partitions'
LEF views block M1 to M6 only, and the top's grid puts VDD and VSS straps on
M7 at a 5.4 um pitch with V6 arrays onto the partitions' M6 straps. Why the
global router gives M7 over the partitions no route was not found.

Top ECO on the final views (top-eco-15)
---------------------------------------

top-eco-15 is the ECO stage on top-6 at ``6af739e``, with the final views of
bank-eco-7 and tracker-eco-9. Its three rounds read:

.. list-table::
   :header-rows: 1

   * - Round
     - Cells added
     - Setup (ps)
     - Hold (ps)
     - Open after extraction
   * - before
     -
     - +9.03
     - +10.02
     -
   * - 1
     - 380, 19 resized
     - +39.41
     - +13.67
     - slew 1 (``output579/A``, 327.5 ps)
   * - 2
     - 40, 1 resized
     - +39.33
     - +14.79
     - slew 1 (321.5 ps)
   * - 3
     - 3
     - +39.34
     - +14.98
     - slew 1 (321.5 ps)

Every round routed with no violation. The figures are the flow's, on its
own extraction.

Top sign-off run on top-eco-15
------------------------------

``signoff run signoff/caladesi_iopt.toml -j 6 --record`` on top-eco-15
failed three checks::

  FAIL  electrical   11 of 13 items passed, 127 s
        fail slew/func/SS: 1 pins over; worst output579/A 0.3215 ns (at most 0.32)
  FAIL  macros       14 of 15 items passed, 551 s
        fail lef/iotlb_bank: 12 differences from the LEF that the layout was made with: the obstructions on LVTN, ...
  FAIL  lvs          6 of 7 items passed, 838 s
        fail shorts: 2 shorts: bank_result_hit[2] to lookup_key[138], bank_result_hit[1] to net3019 to net4932 to net5426

It also failed the levels check, which reads the tracker's own run
(FAIL, IR drop), and passed the other 25, among them::

  PASS  slack        30 of 30 items passed, 127 s
  PASS  ir           3 of 3 items passed, 736 s
  PASS  drc          3 of 3 items passed, 2086 s
  PASS  goals        4 of 4 items passed, 0 s

.. list-table::
   :header-rows: 1

   * - Figure
     - top-eco-15
   * - setup at SS (ps)
     - +60.2
   * - hold, worst of SS, TT and FF (ps)
     - +9.5 (FF)
   * - static IR drop, ``VDD``, ``VSS`` and ``VDD_SENSOR``
     - 0.999%, 1.053% and 0.074% against 1.5%, the worst over ``u_tracker``
   * - mean clock arrival at the port registers at SS
     - 405.4 ps
   * - port register skew at SS (ps)
     - 33.2
   * - power on the workload run
     - 100.1 mW
   * - die
     - 82,648 um2

The slew is the net above. The macros and LVS failures come from building the top on
views of the placed partitions. The bank's LEF inside top-6 is the placed
view's, whose obstructions on M1 to M6 run from x 1.080 um and up to
y 117.743 um, the bank's core. The routed bank has metal out to its die
edges, and its final LEF blocks from x 0.661 um and up to y 118.049 um. The
top's router was free to use the strips between the two, which is the
likely source of the two shorts between bank pins. Where the shorts lie was
not read. A top built on the final views, as ``make`` builds it, does not
have these strips.

Flat timing
-----------

``make flat-timing CHECK_SOURCE=signoff`` read top-eco-15, bank-eco-7 and
tracker-eco-9 with the sign-off runs' netlists and extracted parasitics (the
tracker's from a copy of its run, since tracker-eco-10 was under way). Every
session passed::

  PASS flat func slow: setup wns 8.4 ps, hold wns 24.1 ps
  PASS flat func fast: setup wns 215.0 ps, hold wns 3.8 ps
  PASS flat shift slow: setup wns 547.8 ps, hold wns 28.9 ps
  PASS flat shift fast: setup wns 792.2 ps, hold wns 6.7 ps

The worst setup path through a partition at SS in ``func`` crosses
``u_bank3`` with 9.1 ps. Each session also reported 128 drivers without a
net, which have no parasitics to annotate.

Not run
-------

The top's scan shift, the levels check on the routed top, ``make
handoff`` and the top's views, since the top is not the database that a
clean build gives. No ``make signoff`` from a clean checkout was run.
