Runs
====

Every run below was made with the project's flow (``make bank-place``,
``make tracker-place``, ``make top-place``) at the SS corner with 5% OCV and
40 ps setup uncertainty from the flow SDC. Clocks are ideal at placement, so
hold is shown for information only. No run has reached routing yet, so
overflow and DRC counts are not available.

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
     - 3_place
     - -6.7
     - -0.035
     - -7.6
     - not routed
     - not routed
     - 60,823
     - 7,859.1
   * - tracker-5
     - ``prefetch_tracker``
     - 3_place
     - -15.8
     - -0.407
     - -10.8
     - not routed
     - not routed
     - 60,953
     - 7,836.3
   * - tracker-6
     - ``prefetch_tracker``
     - 3_place
     - -4.5
     - -0.012
     - -1.4
     - not routed
     - not routed
     - 60,702
     - 7,801.8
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
