Routing at 42 entries
=====================

The bank and the tracker were built from synthesis at 42 entries in the
outline at 1.2:1, with the clock trees of bank-cts-11 (gate copies for each
sink cluster, fast buffers from the clock pin) and the flow at commit
``a0a0191`` (bank) and ``e45d702`` (tracker). Placement is bank-7 and
tracker-13 (runs, Outline at 1.2:1). Each level went through its clock tree,
global route, detailed route and the scripted ECO stage with
``FLOW_CORES=4`` for the bank and ``FLOW_CORES=8`` for the tracker.

Global route
------------

Both levels converged with no overflow after their clock trees, and both
met setup with the flow's 40 ps margin, so detailed routing was started on
both::

  bank-route-3     Total  758737  207214  27.31%  0 / 0 / 0
                   [INFO FLW-0009] Clock clk slack 40.021
  tracker-route-8  Total 1900586  929155  48.89%  0 / 0 / 0
                   [INFO FLW-0009] Clock clk slack 41.009

The tracker that allocates into any free entry had not converged in the
first pass's outline (180.6 x 97.2 um), where global route was stopped after
30 extra iterations (runs, Tracker placement). In the taller outline, with
its register files under the commit header pins, it needed no more than the
flow's first extra iterations. Detailed routing of the tracker took 61 minutes
on 8 threads and ended with no violation after its eighth iteration.

Bank
----

Detailed routing of bank-route-3 kept two violations from its fifth
iteration to its last (60th)::

  violation type: Metal Spacing
    srcs: inst:u_data1_ram/u_macro net:data1_read\[39\]
    bbox = (31.9550, 24.5160) - (31.9680, 24.5340) on Layer M2

The net leaves the SRAM's M4 pin at its west edge (x 31.968) and runs up an
M3 track 27 nm from the edge, and the M2 jogs at each end of that wire stand
closer to the SRAM's obstruction than the M2 spacing.

The ECO stage first stopped in its setup repair::

  [ERROR RSZ-0074] Failed to build tree from global routes for pin 'u_miss_handler/place2052/Y' and net 'u_miss_handler/net2051' at grid (66975, 92055): found route to 1 pins, expected 38

A second try with a fresh global route of every net before the incremental
session stopped at the same net. The move that failed was the removal of
the buffer ``place2052``, which needs the global route of the merged net, so
the ECO stage now keeps every buffer on a routed database
(``SKIP_BUFFER_REMOVAL``). With that, bank-eco-2 repaired 13 cells and added
7 hold buffers::

  worst slack max 38.64
  worst slack min 3.77
  [INFO FLW-0911] ECO: 2 router violations, 2 before

``signoff run signoff/iotlb_bank.toml -j 4 --record`` on bank-eco-2 ends in
SIGNOFF FAIL with 25 checks passed. Setup is +38.6 ps and hold +4.6 ps in
both modes, DRC, LVS, equivalence, the benches and the mutants pass, and two
checks fail::

  FAIL  routing  rules/Metal_Spacing/M2: 2 ... data1_read[39] and inst:u_data1_ram/u_macro at 31.962 24.525 um, ... at 31.962 39.231 um
  FAIL  ir       drop/VDD: 0.54329 % (at most 0.5), 3.8 mV at clkbuf_leaf_21_clk (74.196, 76.95)

The drop map of the VDD voltages in 10 um squares puts every square over
2.5 mV in the east logic column beside the tag SRAM (x 60 to 78 um, y 40 to
80 um), which holds the tag compare and, at 9.5 um wide, only two M5 straps
of each net at their 5.4 um pitch. The bank of the first pass was wider and
passed with the same grid.

Two changes follow, both at the floorplan stage, and the bank is being built
again from its floorplan (bank-8):

* ``macro_place.tcl`` rings each SRAM of the bank with a routing blockage
  on M1 to M3, 0.2 um wide (``MACRO_ROUTING_RING``), so that no wire runs
  along an SRAM's edge.
* ``pdn_partition.tcl`` takes the M5 strap pitch from ``PDN_M5_PITCH``, and
  the bank sets 2.7 um, which doubles the straps over its logic columns.

bank-8 was placed again from the same synthesis with both changes and
routed. Global route converged with no overflow and +50.2 ps of slack with
the flow's margin, and detailed routing (30 minutes on 4 threads) ended with
no violation, where bank-route-3 kept two::

  [INFO FLW-0009] Clock clk slack 50.179
  [INFO DRT-0199]   Number of violations = 0.

Its ECO stage and sign-off run, which judge the IR drop, had not finished
when this record was written.

Tracker
-------

The ECO stage on tracker-route-8 found 20 slew violations and setup at
-11.1 ps on the extracted wires before repair, and hold at +2.1 ps. It added
174 cells and resized 24. A pin of one added cell had no access point, which
stopped the router, so the stage routed every signal net again::

  [INFO FLW-0910] ECO: 174 cells added, 24 resized, 338 nets to route again, 993 more beside them
  [WARNING FLW-0919] a pin without access point stopped the router, so every signal net is routed again

That run (tracker-eco-5) and the tracker's sign-off had not finished when
this record was written.

.. list-table::
   :header-rows: 1

   * - Figure
     - bank-eco-2
     - tracker-route-8
   * - Global route overflow
     - 0
     - 0
   * - Router violations
     - 2 (M2 spacing at ``u_data1_ram``)
     - 0
   * - Setup, extracted (ps)
     - +38.6 (sign-off)
     - -11.1 (before the ECO's repair)
   * - Hold, extracted (ps)
     - +4.6 (sign-off)
     - +2.1 (before the ECO's repair)
   * - Static IR drop, VDD
     - 0.543% (limit 0.5%)
     - not run
   * - Power (mW)
     - 17.8
     - not run
   * - Sign-off
     - FAIL: routing, ir
     - not run

The pictures ``runs/iotlb_bank.routed.png`` (bank-route-4) and
``runs/prefetch_tracker.routed.png`` (tracker-route-8) are drawn from the
routed databases before their ECO stages.
