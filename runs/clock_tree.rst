Clock trees of the partitions
=============================

The first clock tree runs on the bank and the tracker built their trees
without trouble, but hold repair then ran for thousands of passes without
reaching zero. A probe of the bank's tree before repair showed why::

  Startpoint: scan_in[7] (input port clocked by clk)
  Endpoint: u_miss_handler/g_miss[4].entry_field[3]$_DFF_P_
       1    1.9   17.8    3.8  252.7 v scan_in[7] (in)
                  17.9    0.0  252.7 v u_miss_handler/g_miss[4].entry_field[3]$_DFF_P_/SI
                               -65.5   slack (VIOLATED)

The flow buffers the ports before global placement, when the scan ports
have no load yet, so after stitching each chain head was driven straight by
its port. Hold repair cannot add delay on a net that a port drives, and it
kept inserting buffers elsewhere while this one endpoint stayed at
-11.6 ps in the bank and -20.5 ps in the tracker. The stitch
(``scan_stitch.tcl``) now places a buffer beside every free scan port, on
the input and the output side.

Hold repair then closed, but with one buffer on nearly every scan link,
because a 15 ps hold margin exceeds the clock-to-output time of a neighbour
in the chain once the tree's skew is added. A second placement of the bank,
after the flow constraints gave ``scan_enable`` the shift period for setup,
needed more of them and stopped at the resizer's buffer limit
(``RSZ-0060``, 3,063 buffers, -10.3 ps). The margin is now 8 ps at every
level, which still covers the few picoseconds by which flat timing reads
hold worse than a block alone.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Hold buffers
     - Setup after repair (ps)
     - Hold after repair
   * - bank-cts-1
     - scan ports unbuffered
     - 2,540 and rising
     - not reached
     - stopped at -11.6 ps
   * - bank-cts-2
     - port buffers, 15 ps margin
     - 2,541
     - -12.8 (``scan_enable`` into clock gate enables)
     - met
   * - bank-cts-3
     - ``scan_enable`` on the shift period, placed again
     - 3,063
     - not reached
     - ``RSZ-0060`` at -10.3 ps
   * - bank-cts-4
     - 8 ps margin
     - 2,387
     - +0.1
     - met
   * - tracker-cts-1
     - scan ports unbuffered
     - 1,444 and rising
     - not reached
     - stopped at -20.5 ps
   * - tracker-cts-2
     - port buffers, 15 ps margin, density 0.58
     - 5,650
     - -23.1 (``scan_enable`` into scan-enable pins)
     - met
   * - tracker-cts-3
     - 8 ps margin, density 0.50
     - 2,911
     - +0.8
     - met

All figures are the flow's own, at SS for setup and at SS and FF for hold,
with estimated wires after the tree. The SRAM clock pins of the bank follow
the registers that write them (``cts_pre.tcl``, ``cts_post.tcl``). For the
tracker's register files the script moved no clock pin (``FLW-0907`` reports
0), so their ``rclk`` and ``wclk`` stay on the tree builder's macro branch;
why the script found no writer for them has not been looked into yet. Sign-off's own timing of the routed levels is in the level
records.

The bank's first routed database (from bank-cts-2) was lost before its
reports were read: the change to the flow constraints made the flow start
again from synthesis on the next make. bank-cts-4 was routed afresh.
