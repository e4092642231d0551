Runs
====

Every run below was made with the project's flow (``make bank-place`` and
the other level targets) at the SS corner with 5% OCV and 40 ps setup
uncertainty. Placement rows use the flow's own timing with ideal clocks, so
their hold is for information only. Routed rows give sign-off's timing of the
extracted layout, worst over both modes, where a sign-off run was made.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Overflow
     - DRC
     - Cells
     - Cell area (um2)
   * - bank-1
     - ``iotlb_bank``
     - 3_place
     - -70.8
     - -18.88
     - -8.8
     - not routed
     - not routed
     - 13,489
     - 1,990.5
   * - bank-2
     - ``iotlb_bank``
     - 3_place
     - -0.8
     - -0.001
     - -8.8
     - not routed
     - not routed
     - 13,488
     - 1,990
   * - bank-3
     - ``iotlb_bank``
     - 3_place
     - +27.3
     - 0
     - -8.8
     - not routed
     - not routed
     - 13,320
     - 1,973.9
   * - tracker-1
     - ``prefetch_tracker``
     - 3_place
     - -58.6
     - -41.6
     - -14.5
     - not routed
     - not routed
     - 49,900
     - 6,586.6
   * - tracker-2
     - ``prefetch_tracker``
     - 3_place
     - -116.2
     - -185.7
     - -14.1
     - not routed
     - not routed
     - 49,088
     - 6,461.8
   * - tracker-3
     - ``prefetch_tracker``
     - 3_place
     - +6.6
     - 0
     - -8.0
     - not routed
     - not routed
     - 48,441
     - 6,506.6
   * - tracker-4
     - ``prefetch_tracker``
     - 3_place, entry groups
     - -4.0
     - -0.004
     - -16.9
     - 6 after 2 rounds, placed
     - not routed
     - 46,899
     - 6,400.2
   * - tracker-5
     - ``prefetch_tracker``
     - 3_place, any free entry
     - -585.1
     - -99.61
     - -2.5
     - not routed
     - not routed
     - 65,342
     - 8,595.2
   * - tracker-6
     - ``prefetch_tracker``
     - 3_place, live flops
     - -6.1
     - -0.055
     - -10.0
     - not routed
     - not routed
     - 61,628
     - 8,302.3
   * - tracker-7
     - ``prefetch_tracker``
     - 3_place, cancel in the groups
     - -6.1
     - -0.015
     - -10.1
     - not routed
     - not routed
     - 61,466
     - 8,289.0
   * - tracker-8
     - ``prefetch_tracker``
     - 3_place, pending flags in the groups
     - -5.3
     - -0.031
     - -7.6
     - not routed
     - not routed
     - 58,781
     - 8,033.4
   * - tracker-11
     - ``prefetch_tracker``
     - 3_place, cancel from the pipeline matches
     - -0.3
     - -0.0003
     - -13.7
     - not routed
     - not routed
     - 59,129
     - 8,045.3
   * - tracker-12
     - ``prefetch_tracker``
     - 3_place, pending and class flags in flops
     - +25.2
     - 0
     - -0.9
     - not routed
     - not routed
     - 58,770
     - 8,048.1
   * - top-1
     - ``caladesi_iopt``
     - 3_place
     - +2.2
     - 0
     - -60
     - not routed
     - not routed
     - 12,030
     - 1,741
   * - top-2
     - ``caladesi_iopt``
     - 3_place
     - +48.7
     - 0
     - -60.3
     - not routed
     - not routed
     - 12,039
     - 1,738.8
   * - bank-route-1
     - ``iotlb_bank``
     - 6_final
     - -57.1 (sign-off)
     - not read
     - -5.6 (sign-off, FF)
     - 0
     - 0
     - not read
     - not read
   * - bank-route-2
     - ``iotlb_bank``
     - 6_final
     - +5.0 (sign-off)
     - 0
     - +1.3 (sign-off)
     - 0
     - 0
     - 15,676
     - 2,188.5
   * - bank-eco-1
     - ``iotlb_bank``
     - 6_final, ECO on bank-route-2
     - +43.8 (sign-off)
     - 0
     - +5.8 (sign-off, FF)
     - 0
     - 0
     - 15,765
     - 2,195.3
   * - tracker-route-1
     - ``prefetch_tracker``
     - 5_1_grt, stopped
     - not read
     - not read
     - not read
     - 64,190 after 25 rounds
     - not routed
     - about 55,000
     - not read
   * - tracker-route-2
     - ``prefetch_tracker``
     - 5_1_grt, stopped
     - not read
     - not read
     - not read
     - 39,370 after 15 rounds
     - not routed
     - about 51,400
     - not read
   * - tracker-route-3
     - ``prefetch_tracker``
     - 6_final, two detailed passes
     - -237 (sign-off)
     - -81.6
     - -16.3 (sign-off, FF)
     - 27,863 after 2 rounds
     - 76,767
     - about 50,500
     - 6,686.7
   * - tracker-route-5
     - ``prefetch_tracker``
     - 6_final, grouped entries
     - +1.0 (sign-off)
     - 0
     - passes (sign-off)
     - 0
     - 0
     - not read
     - 6,680.6
   * - top-route-1
     - ``caladesi_iopt``
     - 6_final, on earlier partition views
     - -65.7 (sign-off)
     - -0.099
     - -11.4 (sign-off, FF)
     - 0
     - 0
     - 13,983
     - not read
   * - top-route-2
     - ``caladesi_iopt``
     - 6_final, on the final views
     - passes (sign-off)
     - 0
     - -6.6 (sign-off, FF)
     - 0
     - 0
     - 13,501
     - not read
   * - top-route-3
     - ``caladesi_iopt``
     - 6_final, clock leaves trimmed
     - +6.3 (sign-off)
     - 0
     - -2.6 (sign-off, FF)
     - 0
     - 0
     - 13,634
     - 1,909.4
   * - top-route-4
     - ``caladesi_iopt``
     - 6_final and ECO, on tracker-route-5
     - passes (sign-off)
     - 0
     - passes (sign-off)
     - 0
     - 0
     - 13,510
     - not read
   * - top-eco-2
     - ``caladesi_iopt``
     - 6_final and ECO again, on tracker-route-5
     - +54.0 (sign-off)
     - 0
     - +3.0 (sign-off)
     - 0
     - 0
     - 13,510
     - 1,901.2
   * - tracker-eco-2
     - ``prefetch_tracker``
     - ECO on tracker-route-5, stopped in detailed route
     - not timed
     - not timed
     - not timed
     - not read
     - 936 (router)
     - 50,000
     - not read
   * - tracker-route-6
     - ``prefetch_tracker``
     - 6_final, clock buffers, straps and slew margin from synthesis
     - -3.9 (ECO's extracted read)
     - not read
     - -3.6 (ECO's extracted read)
     - 0
     - 0
     - 49,454
     - not read
   * - tracker-eco-3
     - ``prefetch_tracker``
     - ECO on tracker-route-6
     - +13.4 (sign-off)
     - 0
     - +6.7 (sign-off, FF)
     - 0
     - 0
     - 49,635
     - 6,690.7
   * - tracker-eco-4
     - ``prefetch_tracker``
     - ECO on tracker-route-6, clock buffers moved
     - +16.8 (sign-off)
     - 0
     - +4.6 (sign-off)
     - 0
     - 0
     - 49,635
     - 6,690.7
   * - top-route-5
     - ``caladesi_iopt``
     - 6_final, denser mesh, on tracker-route-5 views
     - +35.5 (ECO's extracted read)
     - not read
     - -2.9 (ECO's extracted read)
     - 0
     - 0
     - not read
     - not read
   * - top-eco-5
     - ``caladesi_iopt``
     - ECO on top-route-5, wires cut at 120 um
     - +22.4 (ECO's extracted read)
     - not read
     - +4.0 (ECO's extracted read)
     - 0
     - 0
     - not read
     - not read
   * - top-route-6
     - ``caladesi_iopt``
     - 6_final, on tracker-eco-3 views
     - +65.5 (ECO's extracted read)
     - not read
     - -4.0 (ECO's extracted read)
     - 0
     - 0
     - 13,482
     - not read
   * - top-eco-6
     - ``caladesi_iopt``
     - ECO on top-route-6, wires cut at 120 um
     - -19.1 (sign-off)
     - -0.019
     - +5.4 (sign-off)
     - 0
     - 0
     - 14,044
     - 2,019.1
   * - top-route-7
     - ``caladesi_iopt``
     - 6_final, on tracker-eco-4 views, hold margin 15 ps
     - +34.2 (ECO's extracted read)
     - not read
     - -7.8 (ECO's extracted read)
     - 0
     - 0
     - 14,173
     - not read
   * - top-route-8 (trial)
     - ``caladesi_iopt``
     - 5_route of top-route-7's tree, resistance-aware global route
     - +26.1 (extracted read)
     - not read
     - +3.3 (extracted read)
     - 0
     - not read
     - not read
     - not read
   * - top-eco-7
     - ``caladesi_iopt``
     - ECO on top-route-7, one round
     - +30.7 (sign-off)
     - 0
     - +5.5 (sign-off)
     - 0
     - 0
     - 15,022
     - 2,089.8
   * - bank-cts-5
     - ``iotlb_bank``
     - 4_cts, trial on bank-route-2's placement, tree as built
     - +58.9 (flow)
     - 0
     - +8.0 (flow)
     - not routed
     - not routed
     - 15,538
     - 2,178.2
   * - bank-cts-11
     - ``iotlb_bank``
     - 4_cts, trial, clock gates cloned by cluster, entry chain, fast buffers
     - +42.1 (flow)
     - 0
     - +8.0 (flow)
     - not routed
     - not routed
     - 14,779
     - 2,251.1
   * - tracker-cts-4
     - ``prefetch_tracker``
     - 4_cts tree only, trial on tracker-route-6's placement, tree as built
     - -79.4 (before repair)
     - -14.38
     - -80.2 (before repair)
     - not routed
     - not routed
     - 47,550
     - 6,507.6
   * - tracker-cts-5
     - ``prefetch_tracker``
     - 4_cts tree only, trial, settings of bank-cts-11
     - -41.7 (before repair)
     - -5.68
     - -57.8 (before repair)
     - not routed
     - not routed
     - 47,249
     - 6,564.7
   * - bank-4
     - ``iotlb_bank``
     - 3_place, first pass's outline, today's RTL
     - +68.0
     - 0
     - -7.6
     - 0 after 3 rounds, placed
     - not routed
     - 13,354
     - 1,973.2
   * - bank-5
     - ``iotlb_bank``
     - 3_place, 75.6 x 123.1 um, SRAMs centred
     - -3.2
     - -0.005
     - -6.7
     - 0 after 3 rounds, placed
     - not routed
     - 13,558
     - 1,995.8
   * - bank-6
     - ``iotlb_bank``
     - 3_place, SRAMs on the south edge
     - +73.8
     - 0
     - -7.3
     - 0 after 2 rounds, placed
     - not routed
     - 13,410
     - 1,978.8
   * - bank-route-3
     - ``iotlb_bank``
     - 5_1_grt of bank-6
     - +47.9 (global route)
     - 0
     - +8.0 (global route)
     - 0 after 2 rounds
     - not routed
     - 15,010
     - 2,135.1
   * - tracker-8-base
     - ``prefetch_tracker``
     - 3_place, first pass's outline, rebuilt
     - -5.3
     - -0.031
     - -7.6
     - 7,512 after 5 rounds, placed
     - not routed
     - 58,781
     - 8,033.4
   * - tracker-9
     - ``prefetch_tracker``
     - 3_place, 147.3 x 118.8 um
     - -19.1
     - -0.148
     - -7.1
     - 1,453 after 5 rounds, placed
     - not routed
     - 58,707
     - 8,013.2
   * - tracker-10
     - ``prefetch_tracker``
     - 3_place, register files under the commit pins
     - -25.9
     - -0.561
     - -33.8
     - 9 after 5 rounds, placed
     - not routed
     - 58,627
     - 7,994.5
   * - bank-route-4
     - ``iotlb_bank``
     - 5_route from bank-8 (SRAM routing ring, M5 pitch 2.7 um)
     - +50.2 (flow, at global route)
     - 0
     - not timed
     - 0
     - 0
     - not read
     - not read
   * - tracker-route-8
     - ``prefetch_tracker``
     - 5_1_grt of tracker-10
     - -62.6 (global route)
     - -3.431
     - +8.0 (global route)
     - 0 after 9 rounds
     - not routed
     - 61,768
     - 8,340.5
   * - top-3
     - ``caladesi_iopt``
     - 3_place, on bank-6 and tracker-10 placed views
     - +75.6
     - 0
     - -52.3
     - not routed
     - not routed
     - 11,776
     - 1,734.3
   * - bank-7
     - ``iotlb_bank``
     - 3_place, 78.2 x 118.8 um, 42-entry outline
     - +60.9
     - 0
     - -8.8
     - not routed
     - not routed
     - 13,415
     - 1,980.4
   * - tracker-13
     - ``prefetch_tracker``
     - 3_place, 42 entries, 133.9 x 114.5 um
     - +29.7
     - 0
     - -34.9
     - not routed
     - not routed
     - 49,806
     - 6,736.1
   * - top-4
     - ``caladesi_iopt``
     - 3_place, on bank-7 and tracker-13 placed views
     - +83.7
     - 0
     - -65.5
     - not routed
     - not routed
     - 11,721
     - 1,719.1
   * - bank-route-3
     - ``iotlb_bank``
     - 5_route from bank-7, 42-entry outline
     - +40.0 (flow, at global route)
     - 0
     - not timed
     - 0
     - 2
     - 14,889
     - not read
   * - bank-eco-2
     - ``iotlb_bank``
     - 6_eco, sign-off FAIL (routing, ir)
     - +38.6
     - 0
     - +4.6
     - 0
     - 2
     - not read
     - 2,243.6
   * - tracker-route-8
     - ``prefetch_tracker``
     - 5_route from tracker-13, 42-entry outline
     - +41.0 (flow, at global route)
     - 0
     - not timed
     - 0
     - 0
     - 51,646
     - not read
   * - bank-eco-3
     - ``iotlb_bank``
     - 6_eco on bank-route-4, sign-off FAIL (drc, 2 V1.S.2)
     - +50.1
     - 0
     - +3.8
     - 0
     - 2
     - not read
     - 2,264.7
   * - bank-eco-6
     - ``iotlb_bank``
     - 6_eco, close V1 cuts cleared by swapping the gate, no sign-off (machine
       stopped)
     - not timed
     - not timed
     - not timed
     - 0
     - not read
     - not read
     - not read
   * - tracker-eco-8
     - ``prefetch_tracker``
     - 6_eco on tracker-route-8, one flop mirrored, no sign-off (machine
       stopped)
     - +8.44 (flow's extraction)
     - 0
     - +4.35 (flow's extraction)
     - 0
     - 0
     - not read
     - not read
   * - top-5
     - ``caladesi_iopt``
     - 5_route on bank-eco-3 and tracker-route-8 views
     - +23.4 (flow's extraction)
     - 0
     - +5.7 (flow's extraction)
     - 0
     - 0
     - not read
     - not read
   * - top-eco-8
     - ``caladesi_iopt``
     - 6_eco on top-5, long-wire cut at 120 um
     - -596.9 (flow's extraction)
     - not read
     - +11.9 (flow's extraction)
     - 0
     - 0
     - not read
     - not read
   * - top-eco-9
     - ``caladesi_iopt``
     - 6_eco on top-5, stopped in the ECO route (DRT-1231)
     - not timed
     - not timed
     - not timed
     - 0
     - not routed
     - not read
     - not read
   * - bank-eco-7
     - ``iotlb_bank``
     - 6_eco from synthesis at ``10341bf``, SIGNOFF PASS
     - +50.0
     - 0
     - +3.8
     - 0
     - 0
     - 15,215
     - 2,264.7
   * - tracker-eco-9
     - ``prefetch_tracker``
     - 6_eco from synthesis at ``10341bf``, sign-off FAIL (ir, 0.526%)
     - +8.4
     - 0
     - +1.1
     - 0
     - 0
     - 51,820
     - 6,996.5
   * - top-6
     - ``caladesi_iopt``
     - 5_route, placed on placed partition views, routed on their clock
       tree views
     - +9.03 (flow's extraction)
     - not read
     - +5.25 (flow's extraction)
     - 0
     - 0
     - not read
     - not read
   * - top-eco-10 and -11
     - ``caladesi_iopt``
     - 6_eco trials on top-6, stopped in legalization (DPL-0036)
     - not timed
     - not timed
     - not timed
     - 0
     - not routed
     - not read
     - not read
   * - top-eco-12
     - ``caladesi_iopt``
     - 6_eco trial, stopped in the ECO route (DRT-1231)
     - not timed
     - not timed
     - not timed
     - 0
     - not routed
     - not read
     - not read
   * - top-eco-13 and -14
     - ``caladesi_iopt``
     - 6_eco trials, two rounds, one slew left
     - +42.58 (flow's extraction)
     - 0
     - +3.31 (flow's extraction)
     - 0
     - 0
     - not read
     - not read
   * - tracker-eco-10
     - ``prefetch_tracker``
     - 6_eco with the register files' clock buffer 6 um from its leaf
       buffer, stopped in its third round (figures after the second)
     - +26.54 (flow's extraction)
     - 0
     - -6.90 (flow's extraction)
     - 0
     - 0
     - not read
     - not read
   * - top-eco-15
     - ``caladesi_iopt``
     - 6_eco on top-6 with the final partition views, three rounds, sign-off
       FAIL (electrical, macros, lvs)
     - +39.34 (flow's extraction)
     - 0
     - +14.98 (flow's extraction)
     - 0
     - 0
     - not read
     - not read
   * - top-7
     - ``caladesi_iopt``
     - 5_2_route on the final partition views with M7 open over the
       partitions (M8 without capacity in global routing), stopped at 30
       router violations after 16 iterations
     - +14.96 (flow's estimate)
     - 0
     - not timed
     - 0
     - 30
     - not read
     - not read
   * - bank-eco-8
     - ``iotlb_bank``
     - 6_eco in ``make -j2 signoff`` from a clean checkout, sign-off PASS
     - +50.0
     - 0
     - +3.8
     - 0
     - 0
     - not read
     - 2,264.7
   * - top-8
     - ``caladesi_iopt``
     - 5_route on bank-eco-7 and tracker-eco-9's final views, M7 closed
       over the partitions
     - not timed
     - not timed
     - not timed
     - 0
     - 0
     - not read
     - not read
   * - tracker-eco-11
     - ``prefetch_tracker``
     - 6_eco in ``make -j2 signoff``, M5 straps at 2.7 um, two rounds,
       sign-off FAIL (clocks, one pin's slew at TT)
     - +20.5
     - 0
     - +4.7
     - 0
     - 0
     - not read
     - 7,028.0
   * - tracker-eco-12
     - ``prefetch_tracker``
     - one more ECO round on tracker-eco-11 that moves the registers on
       branch buffers to leaf buffers; sign-off passes but for the pending
       rows it asks to remove
     - +28.1
     - 0
     - +4.7
     - 0
     - 0
     - not read
     - not read
   * - top-eco-16
     - ``caladesi_iopt``
     - 6_eco on top-8, three rounds, the third started again with a flop
       mirrored (DRT-1231); sign-off FAIL (two slews; macros, LVS and
       levels on pending rows and missing partition runs)
     - +39.2
     - 0
     - +14.9
     - 0
     - 0
     - not read
     - not read
   * - bank-eco-9
     - ``iotlb_bank``
     - 6_eco in ``make -j2 signoff`` at ``fa04d36``; SIGNOFF PASS
     - +50.0
     - 0
     - +3.8
     - 0
     - 0
     - not read
     - 2,264.7
   * - tracker-eco-13
     - ``prefetch_tracker``
     - 6_eco in ``make -j2 signoff`` at ``fa04d36``, 8 threads, one round
       tried again with a flop mirrored (DRT-1231); SIGNOFF PASS
     - +6.2
     - 0
     - +4.7
     - 0
     - 0
     - not read
     - 7,024.8
   * - top-9
     - ``caladesi_iopt``
     - 5_route in ``make -j2 signoff`` at ``fa04d36``, on bank-eco-9 and
       tracker-eco-13's views, 8 threads
     - not timed
     - not timed
     - not timed
     - 0
     - 0
     - not read
     - not read
   * - top-eco-21
     - ``caladesi_iopt``
     - 6_eco on top-9, one round with 34 channel buffers, tried again with
       a flop mirrored (DRT-1231); sign-off FAIL only on that commit's
       pending rows, 27 checks pass
     - +10.8
     - 0
     - +13.3
     - 0
     - 0
     - not read
     - 1,999.5
   * - bank-eco-10
     - ``iotlb_bank``
     - 6_eco in ``make -j2 signoff`` at ``8ede9a4``; SIGNOFF PASS, and
       ``--release`` SIGNOFF PASS (runs/closing_44)
     - +50.0
     - 0
     - +3.8
     - 0
     - 0
     - not read
     - 2,264.7
   * - tracker-eco-14
     - ``prefetch_tracker``
     - 6_eco in ``make -j2 signoff`` at ``8ede9a4``, 8 threads; SIGNOFF
       PASS, and ``--release`` SIGNOFF PASS (runs/closing_44)
     - +6.2
     - 0
     - +4.7
     - 0
     - 0
     - not read
     - 7,024.8
   * - top-11
     - ``caladesi_iopt``
     - 5_route in ``make -j2 signoff`` at ``8ede9a4``, on bank-eco-10 and
       tracker-eco-14's views, 12 threads; repeats top-10 (runs/closing_44)
     - +16.7 (flow's extraction)
     - not read
     - +3.2 (flow's extraction)
     - 0
     - 0
     - not read
     - not read
   * - top-eco-22
     - ``caladesi_iopt``
     - 6_eco on top-11, first round: ten clock pads, 375 cells added; levels
       19.2 ps on its extraction, 2.9 ps after eight flavor swaps; one slew
       open
     - +6.1 (flow's extraction)
     - not read
     - +12.7 (flow's extraction)
     - 0
     - 0
     - not read
     - not read
   * - top-eco-23
     - ``caladesi_iopt``
     - 6_eco on top-eco-22, second round, 42 cells added; levels 2.2 ps,
       nothing open; SIGNOFF PASS, 29 checks (runs/closing_44)
     - +39.6
     - 0
     - +13.7
     - 0
     - 0
     - not read
     - 2,031.3
   * - top-12
     - ``caladesi_iopt``
     - 5_route at ``bc3f00e`` on top-11's clock tree database, bank-eco-10
       and tracker-eco-14, with the nets between clock buffers on M5 and
       above, 12 threads; not a clean-checkout run (runs/closing_45)
     - +47.3 (flow's extraction)
     - not read
     - +8.5 (flow's extraction)
     - 0
     - 0
     - not read
     - not read
   * - top-eco-24
     - ``caladesi_iopt``
     - 6_eco on top-12, first round, 338 cells added, no clock pad; levels
       6.5 ps after two flavor swaps, open
     - +59.2 (flow's extraction)
     - not read
     - +11.6 (flow's extraction)
     - 0
     - 0
     - not read
     - not read
   * - top-eco-25
     - ``caladesi_iopt``
     - 6_eco on top-eco-24, second round, 37 cells added, nothing open;
       levels 4.0 ps, latest port register 336.1 ps below the shared cell;
       SIGNOFF PASS, 29 checks, 100.33 mW (runs/closing_45)
     - +58.4
     - 0
     - +13.1
     - 0
     - 0
     - not read
     - 2,010.8
   * - bank-eco-11
     - ``iotlb_bank``
     - 6_eco in ``make -j2 signoff`` at ``c876bd7``; SIGNOFF PASS, and
       ``--release`` SIGNOFF PASS (runs/closing_45)
     - +50.0
     - 0
     - +3.8
     - 0
     - 0
     - not read
     - not read
   * - tracker-eco-15
     - ``prefetch_tracker``
     - 6_eco in ``make -j2 signoff`` at ``c876bd7``, 8 threads; SIGNOFF
       PASS, and ``--release`` SIGNOFF PASS (runs/closing_45)
     - +6.2
     - 0
     - +4.7
     - 0
     - 0
     - not read
     - not read
   * - top-eco-27
     - ``caladesi_iopt``
     - 6_eco, second round, in ``make -j2 signoff`` at ``c876bd7``, on
       bank-eco-11 and tracker-eco-15; repeats top-12, top-eco-24 and
       top-eco-25 figure for figure; SIGNOFF PASS, 29 checks; project checks
       not run (runs/closing_45, closing_46)
     - +58.4
     - 0
     - +13.1
     - 0
     - 0
     - not read
     - 2,010.8
   * - tracker-14
     - ``prefetch_tracker``
     - 3_place, 48 entries, 149.9 x 118.8 um on the bank's outline before
       its second-walk mend, 8 threads; trial (runs/closing_46)
     - +6.8
     - 0
     - -33.7
     - not routed
     - not routed
     - 57,755
     - 7,937.1
   * - tracker-route-9
     - ``prefetch_tracker``
     - 5_route from tracker-14, 1 h 18 min of detailed routing
     - -61.7 (flow's extraction)
     - not read
     - +0.6 (flow's extraction)
     - 0
     - 0
     - not read
     - not read
   * - tracker-eco-16
     - ``prefetch_tracker``
     - 6_eco on tracker-route-9, first round; two slews open
     - -22.6 (flow's extraction)
     - not read
     - -32.2 (flow's extraction)
     - 0
     - not read
     - not read
     - not read
   * - tracker-eco-17
     - ``prefetch_tracker``
     - 6_eco on tracker-eco-16, second round; three slews open; the third
       round was killed for memory (runs/closing_46)
     - -4.1 (flow's extraction)
     - not read
     - +3.5 (flow's extraction)
     - 0
     - not read
     - not read
     - not read
   * - bank-8
     - ``iotlb_bank``
     - 3_place, the bank with the first form of the second-walk mend, on
       the outline of tracker-14, 4 threads; trial (runs/closing_46)
     - +58.2
     - 0
     - -5.9
     - not routed
     - not routed
     - 14,778
     - 2,120.9
   * - bank-route-5
     - ``iotlb_bank``
     - 5_route from bank-8
     - +37.3 (flow's extraction)
     - not read
     - +2.5 (flow's extraction)
     - 0
     - 0
     - not read
     - not read
   * - bank-eco-12
     - ``iotlb_bank``
     - 6_eco on bank-route-5, two rounds, nothing open; no sign-off run
     - +49.4 (flow's extraction)
     - not read
     - +7.7 (flow's extraction)
     - 0
     - not read
     - not read
     - not read
   * - bank-9
     - ``iotlb_bank``
     - 3_place at ``e63ea91`` from a clean clone, 48-entry outline
       (76.5 x 125.3 um), 4 threads (runs/closing_46)
     - +49.5
     - 0
     - -7.7
     - not routed
     - not routed
     - 14,440
     - 2,100.7
   * - bank-route-6
     - ``iotlb_bank``
     - 5_route from bank-9
     - -1.2 (flow's extraction)
     - not read
     - -2.5 (flow's extraction)
     - 0
     - 0
     - not read
     - not read
   * - bank-eco-13
     - ``iotlb_bank``
     - 6_eco on bank-route-6, one round, nothing open; SIGNOFF PASS, 27
       checks, and ``--release`` SIGNOFF PASS, 28 checks, at ``e63ea91``
       and again in ``make -j2 signoff`` at ``0278226`` and ``a4b8adc``
       (runs/closing_46, closing_47)
     - +50.1
     - 0
     - +1.8
     - 0
     - 0
     - not read
     - 2,377.8
   * - tracker-15
     - ``prefetch_tracker``
     - 3_place at ``e63ea91`` from a clean clone, 147.3 x 121.0 um,
       8 threads (runs/closing_46)
     - +6.7
     - 0
     - -33.8
     - not routed
     - not routed
     - 58,621
     - 8,015.9
   * - tracker-route-10
     - ``prefetch_tracker``
     - 5_route from tracker-15; global route 55.8%
     - -60.6 (flow's extraction)
     - not read
     - -0.8 (flow's extraction)
     - 0
     - 0
     - not read
     - not read
   * - tracker-eco-18
     - ``prefetch_tracker``
     - 6_eco on tracker-route-10, first round, 357 cells added; hold open
       (runs/closing_46)
     - +5.2 (flow's extraction)
     - not read
     - -4.0 (flow's extraction)
     - 0
     - not read
     - not read
     - not read
   * - tracker-eco-19
     - ``prefetch_tracker``
     - 6_eco on tracker-eco-18, second round, 127 cells added, nothing open;
       in ``make -j2 signoff`` at ``0278226`` SIGNOFF PASS, 27 checks, and
       ``--release`` SIGNOFF PASS, 28 checks; levels check 298.3 ps against
       290 (fails) (runs/closing_46, closing_47)
     - +4.3
     - 0
     - +6.2
     - 0
     - 0
     - 61,374
     - 8,358.6
   * - top-13
     - ``caladesi_iopt``
     - 3_place in ``make -j2 signoff`` at ``0278226``, on bank-eco-13 and
       tracker-eco-19, 12 threads (runs/closing_47)
     - +56.6
     - 0
     - -50.7
     - not routed
     - not routed
     - 11,899
     - 1,743.3
   * - top-route-9
     - ``caladesi_iopt``
     - 5_route from top-13; global route 7.7%
     - +48.0 (flow's extraction)
     - not read
     - +7.0 (flow's extraction)
     - 0
     - 0
     - not read
     - not read
   * - top-eco-28
     - ``caladesi_iopt``
     - 6_eco on top-route-9, one round, 310 cells added, nothing open;
       SIGNOFF PASS, 29 checks; levels 3.3 ps apart, latest port register
       329.1 ps below the shared cell; flat timing passes (runs/closing_47)
     - +41.8
     - 0
     - +12.0
     - 0
     - 0
     - 14,172
     - 2,002.0
   * - tracker-eco-20
     - ``prefetch_tracker``
     - the clock trunk's six LVT buffers swapped to SLVT on tracker-eco-19,
       in ``make -j2 signoff`` at ``a4b8adc``; SIGNOFF PASS, 27 checks, and
       ``--release`` SIGNOFF PASS, 28 checks; levels check 281.9 ps
       (runs/closing_47)
     - +4.4
     - 0
     - +6.2
     - 0
     - 0
     - 61,374
     - 8,358.6
   * - top-14
     - ``caladesi_iopt``
     - 3_place in ``make -j2 signoff`` at ``a4b8adc``, on bank-eco-13 and
       tracker-eco-20, 12 threads (runs/closing_47)
     - +80.3
     - 0
     - -49.5
     - not routed
     - not routed
     - 11,904
     - 1,743.0
   * - top-route-10
     - ``caladesi_iopt``
     - 5_route from top-14; global route 7.7%
     - +57.9 (flow's extraction)
     - not read
     - +5.7 (flow's extraction)
     - 0
     - 0
     - not read
     - not read
   * - top-eco-29
     - ``caladesi_iopt``
     - 6_eco on top-route-10, first round, 312 cells added, three slews open
     - +48.7 (flow's extraction)
     - not read
     - +12.5 (flow's extraction)
     - 0
     - 0
     - not read
     - not read
   * - top-eco-30
     - ``caladesi_iopt``
     - 6_eco, second round, 41 cells added, nothing open; SIGNOFF PASS, 29
       checks, and ``--release`` SIGNOFF PASS, 30 checks; levels 1.4 ps apart, latest port register 332.7 ps below the
       shared cell; flat timing and every project check pass
       (runs/closing_47)
     - +51.0
     - 0
     - +11.6
     - 0
     - 0
     - 14,121
     - 2,002.5
   * - top-eco-17
     - ``caladesi_iopt``
     - a fourth ECO round on top-eco-16 with buffers along the channel
       route; nothing open on the flow's extraction (runs/closing_43)
     - +55.7 (flow's extraction)
     - 0
     - +14.6 (flow's extraction)
     - 0
     - 0
     - not read
     - not read
   * - top-eco-18
     - ``caladesi_iopt``
     - a fifth round, clock levels fitted one at a time on the views'
       all-register means; levels check 7.6 ps (fails)
     - +52.7 (flow's extraction)
     - 0
     - +14.6 (flow's extraction)
     - 0
     - 0
     - not read
     - not read
   * - top-eco-19
     - ``caladesi_iopt``
     - a sixth round on the port-register means; levels check 5.2 ps
       (fails)
     - +54.7 (flow's extraction)
     - 0
     - +14.6 (flow's extraction)
     - 0
     - 0
     - not read
     - not read
   * - top-eco-20
     - ``caladesi_iopt``
     - a seventh round, clock levels chosen together; levels check 3.8 ps,
       latest port register 323.1 ps below the shared cell
     - +53.5 (flow's extraction)
     - 0
     - +14.6 (flow's extraction)
     - 0
     - 0
     - not read
     - not read
   * - top-cts-2
     - ``caladesi_iopt``
     - 4_cts, trial on top-4's placement with stand-in partition views, the
       flow's clock structure
     - +85.0 (estimate)
     - 0
     - +7.7 (estimate)
     - not routed
     - not routed
     - 13,968
     - 1,927.7
   * - top-cts-16
     - ``caladesi_iopt``
     - 4_cts, trial, own clock trunk and branch delays
     - +50.1 (estimate)
     - 0
     - +12.8 (estimate)
     - not routed
     - not routed
     - 13,282
     - 1,879.5

Cells count every instance of the placed level except taps, buffers
included. The top's figures rest on partition views written from the placed
partitions (ideal clocks inside them), so they are estimates.

Records
-------

.. toctree::
   :maxdepth: 1

   first_synthesis
   bank_placement
   tracker_placement
   commit_rate
   top_placement
   mutants
   clock_tree
   bank_signoff
   bank_eco
   tracker_routing
   top_routing
   outline
   routing_42
   eco_42
   rebuild_42
   closing_42
   closing_43
   closing_44
   closing_45
   closing_46
   closing_47
   handoff
