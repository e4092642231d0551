First synthesis and tracker depth
=================================

The first synthesis of each level at full size, with scan flops counted as the
floorplan script counts them (``floorplan.txt`` in each level's build folder):

.. list-table::
   :header-rows: 1

   * - Level
     - Planned cells
     - Synthesized cells
     - Flops
     - Cell area after scan swap (um2)
   * - ``iotlb_bank`` (each of four)
     - 18,000
     - 13,483
     - 2,240
     - 1,980
   * - ``prefetch_tracker`` at 48 entries
     - 24,000
     - 48,060
     - 5,746
     - 6,214
   * - ``caladesi_iopt`` (own logic)
     - 12,000
     - 12,030 (placed)
     - 2,215
     - 1,741 (placed)

The total is about 114,000 cells against the planned 108,000, so the plan's
total stands, but the split has moved: the tracker is twice its plan and the
banks three quarters of theirs. Most of the tracker's excess is the
older-same-stream matrix (2,256 flops, about 15,000 cells with its update
logic in ``tracker_allocation``) and the per-entry state and line registers
(about 17,500 cells in ``tracker_entry_table``). The tracker's 5,746 flops
also needed 16 scan chains where 12 were planned, which moved the top's
``TOP_SCAN_CHAINS`` from 54 to 58.

The larger tracker widens the die. With the tracker at 154.7 x 97.2 um
(tracker-3) the top comes to about 359 x 225 um, an aspect ratio near 1.6
where the plan asked for about 1.2. This is open.

The depth stays at 48. The workload run measured the commit rate at 48 and
56 entries on the same RTL (commit ``71bb7e9``, testbench as committed there,
Verilator, seed 1):

.. list-table::
   :header-rows: 1

   * - ``TRACKER_DEPTH``
     - ``commit_rate``
   * - 48
     - 0.7581
   * - 56
     - 0.7849

Neither depth in the accepted range reaches 0.9375, so depth is not the lever
(see the commit rate record), and the smaller depth is kept.
