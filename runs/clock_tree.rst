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

Insertion delay at the port registers
-------------------------------------

The levels check read the routed levels at SS with their extracted
parasitics (bank-eco-1, tracker-eco-4, top-eco-7)::

  FAIL iotlb_bank port_clock: insertion 277.7 ps at 245 port registers (earliest 222.0, latest 335.4, skew 113.4 ps), limit 200 ps
  FAIL prefetch_tracker port_clock: insertion 309.6 ps at 5842 port registers (earliest 257.7, latest 360.1, skew 102.4 ps), limit 200 ps
  FAIL caladesi_iopt level_insertion: latest port register 575.0 ps after clk, in u_bank2, limit 300 ps
  FAIL caladesi_iopt level_spread: 28.6 ps between level means (u_bank0 488.7, u_bank1 496.4, u_bank2 517.3, u_bank3 499.5, u_tracker 517.1, top 488.7; 1664 top registers), limit 10 ps

Each port register's clock path was traced in OpenROAD from the clock pin,
cell by cell, with the same Liberty, constraints and SPEF, and the stages
were summed by kind. Cell and wire delays are the mean of the early and late
arrival, as in the check.

.. list-table:: Mean clock path to a port register at SS (ps, cells in parentheses)
   :header-rows: 1

   * - Stage
     - Bank (245)
     - Tracker (5,842)
     - Top (1,664)
   * - clock pin to the first cell
     - 10.5
     - 6.2
     - 17.1
   * - repair buffers on clock nets (``wire*``, ``max_length*``)
     - 6.1 (0.29)
     - 127.8 (5.58)
     - 46.3 (2.23)
   * - latency balancing buffers (``delaybuf_*``)
     - 99.7 (4.02)
     - none
     - 146.0 (5.99)
   * - tree root and split into gate and register trees
     - 29.5 (1.00)
     - 28.1 (1.00)
     - 31.3 (1.00)
   * - tree levels, with the tree below a clock gate
     - 85.1 (2.93)
     - 90.8 (3.00)
     - 122.6 (4.00)
   * - clock gate (``ICGx1``)
     - 22.3 (0.93)
     - 9.5 (0.38)
     - none
   * - leaf buffer, and leaf trim buffers at the top
     - 27.3 (0.94)
     - 36.8 (1.00)
     - 81.7 (2.63)
   * - wires
     - 7.9
     - 16.6
     - 43.6

Wires add little at either partition. The insertion is a count of stages of
about 25 ps each, 10.1 in the bank, 11.0 in the tracker and 15.9 at the top,
and each level has its own reason for the count.

The bank's 27 clock gates drive 2,151 of its 2,240 registers. The tree
builder puts the gates on a tree of their own (``CTS-0011 Clock net "clk"
for macros has 27 sinks``) and builds a tree of one to three levels below
each gate, because the registers behind one gate lie all over the bank: the
lookup's compare registers (``u_lookup/compare_clk``, 286 sinks) span the
three SRAM columns. It then delays every shallower branch to the deepest
one (``CTS-0036 inserted 21 delay buffers``). The 17 ungated port registers
sit behind eight of them (cell, type, location in um, arrival at its
input and output in ps, and the net it drives)::

  delaybuf_13_clk          BUFx8_ASAP7_75t_L   (90.1, 70.1)   in  10.5 out  38.9
  delaybuf_14_clk          BUFx8_ASAP7_75t_L   (89.3, 71.1)   in  39.1 out  62.1
  delaybuf_15_clk          BUFx8_ASAP7_75t_L   (88.1, 72.0)   in  62.2 out  85.1
  delaybuf_16_clk          BUFx8_ASAP7_75t_L   (86.8, 72.5)   in  85.2 out 108.1
  delaybuf_17_clk          BUFx8_ASAP7_75t_L   (85.6, 73.3)   in 108.3 out 131.1
  delaybuf_18_clk          BUFx8_ASAP7_75t_L   (84.5, 74.1)   in 131.3 out 154.2
  delaybuf_19_clk          BUFx8_ASAP7_75t_L   (83.2, 74.7)   in 154.3 out 177.2
  delaybuf_20_clk          BUFx8_ASAP7_75t_L   (82.0, 75.5)   in 177.3 out 200.2
  clkbuf_regs_0_clk        BUFx8_ASAP7_75t_L   (80.8, 76.0)   in 200.3 out 223.0
  clkbuf_0_clk_regs        BUFx8_ASAP7_75t_L   (80.8, 76.3)   in 223.0 out 254.0 | len 55.46 fo 8
  clkbuf_3_3__f_clk_regs   BUFx8_ASAP7_75t_L   (85.5, 78.4)   in 256.6 out 292.2 | len 16.92 fo 15

The clock enters on the bank's east edge at (91.2, 69.4) and the root
buffer stands 28.6 um from it at (75.4, 57.9), so the entry costs only the
first cell. The three SRAM clock pins (25 fF each) hang on the leaves of
their nearest writers through BUFx16f buffers that repair added, at 150.7,
195.0 and 231.8 ps, ahead of the registers. They do not set the registers'
insertion, because they are held out of the tree while it is built.

The tracker has no latency balancing (``CTS-0036 inserted 0 delay
buffers``): 3,827 registers are ungated, and the registers behind its 48
line gates (46 sinks each) are clocked earlier than the register tree's.
Its clock enters on the west edge at (0.0, 78.5), about 110 um along the
routes from the register tree's root, and the tree builder's own clock net
repair buffered that wire with four small SLVT buffers, which take 95 ps
before the root. The clock net repair of ``cts_post.tcl`` at
30 um then put a BUFx3 or BUFx4f into most tree nets longer than 30 um,
because the tree builder spaces its buffers 40 um apart::

  wire13453                BUFx2_ASAP7_75t_SL  (16.7, 78.7)   in   6.2 out  28.3
  wire13452                BUFx3_ASAP7_75t_SL  (31.4, 78.4)   in  28.9 out  50.3
  wire13451                BUFx3_ASAP7_75t_SL  (59.0, 78.7)   in  52.3 out  76.1
  wire13450                BUFx3_ASAP7_75t_SL  (69.8, 59.5)   in  79.0 out 100.4
  clkbuf_regs_0_clk        BUFx8_ASAP7_75t_L   (73.2, 42.3)   in 101.4 out 126.3
  clkbuf_0_clk_regs        BUFx8_ASAP7_75t_L   (74.1, 40.1)   in 126.4 out 151.6
  wire13469                BUFx3_ASAP7_75t_L   (91.2, 36.0)   in 153.0 out 178.0
  clkbuf_2_2_0_clk_regs    BUFx12_ASAP7_75t_L  (107.3, 35.5)  in 179.9 out 208.2
  wire13463                BUFx3_ASAP7_75t_L   (118.2, 27.7)  in 209.8 out 236.5
  clkbuf_4_10_0_clk_regs   BUFx12_ASAP7_75t_L  (128.6, 16.3)  in 238.1 out 275.6 | len 81.43 fo 15
  clkbuf_leaf_107_clk_regs BUFx8_ASAP7_75t_L   (140.6, 6.6)   in 280.5 out 320.6 | len 23.91 fo 24

The register files' clock pins are on buffers of their own beside their
leaves (tracker-route-6) and read 323.6 to 360.5 ps, no earlier than the
registers around them.

At the top the clock enters on the west edge at (0.0, 111.6). The partition
clock pins are the five sinks of the gate and macro tree, whose root
``clkbuf_0_clk`` stands at their centre (192.4, 110.8), 190 um east of the
pin. Three repair buffers carry the clock there (97.5 ps after the first
cell), and the branches to ``u_bank0`` and ``u_bank2`` run back west past
the point where the clock came in::

  wire4441                 BUFx4f_ASAP7_75t_SL  (46.0, 114.6)   in  17.1 out  40.3
  wire4438                 BUFx12f_ASAP7_75t_SL (87.4, 114.6)   in  45.4 out  63.7 | fo 2
  wire4442                 BUFx4f_ASAP7_75t_SL  (146.7, 110.6)  in  70.1 out  93.7
  clkbuf_0_clk             BUFx8_ASAP7_75t_L    (192.4, 110.8)  in  97.5 out 132.6
  clkbuf_1_0_0_clk         BUFx12_ASAP7_75t_L   (143.3, 110.3)  in 140.2 out 172.6
  wire4446                 BUFx12f_ASAP7_75t_SL (123.7, 110.6)  in 174.8 out 192.0 -> u_bank0/clk 210.9

The partition pins are clocked 207.5 (``u_tracker``) to 239.5 ps
(``u_bank2``) after ``clk``. ``wire4438`` is the last cell that every
level's port registers share (63.7 ps), where the register tree leaves the
entry. The top's registers are then delayed by six delay buffers, leaf trim
buffers and four tree levels to the partitions' mean register arrival, so
the top's own insertion follows the partitions'.

Changes tried
-------------

Each change was tried at the clock tree stage on a copy of the recorded
placement, ``3_place.odb`` of bank-route-2 and of tracker-route-6, with the
flow's ``do-cts`` target on three threads. Figures are the levels check on
``4_cts.odb`` with placement-estimated wires and propagated clocks at SS.
On the recorded trees that estimate reads 281.5 ps for the bank and 315.2 ps
for the tracker, 3.8 and 5.6 ps above the extracted figures. Setup and hold
before repair are the first rows of the stage's ``repair_timing`` (both
corners, port budgets from the built tree). With ideal clocks the placed
bank has +68.0 ps of setup at SS and +12.2 and -7.6 ps of hold at SS and FF,
and the placed tracker -6.1 ps of setup and +4.1 and -17.0 ps of hold.

.. list-table:: Bank
   :header-rows: 1

   * - Trial
     - Change
     - Port registers, mean / latest / skew (ps)
     - Delay buffers
     - Setup, hold before repair (ps)
     - Hold buffers, setup after repair
     - Clock pin slew at TT (ps)
   * - bank-cts-5
     - as built (reproduces bank-route-2's tree)
     - 281.5 / 342.5 / 115.0
     - 21
     - -67.5, -62.5
     - 1,622, +58.9
     - 41.4
   * - bank-cts-6
     - every clock gate cloned for each sink cluster of 24 within 20 um (27 gates, 229 copies)
     - 276.3 / 312.0 / 58.6
     - 42
     - -349.8, -45.7
     - 1,019, +44.8
     - not measured
   * - bank-cts-7
     - and no tree below a gate, gates as ICGx4, 24 gates a leaf
     - 245.6 / 312.5 / 124.2
     - 5
     - -339.0, -96.9
     - 1,520, +41.8
     - not measured
   * - bank-cts-8
     - and ICGx8DC, 8 gates a leaf, BUFx12f and BUFx16f for the tree, a BUFx16f at the clock pin
     - 206.9 / 251.9 / 75.6
     - 4
     - -235.3, -75.6
     - 2,030, +42.1
     - not measured
   * - bank-cts-9
     - and clock net repair at 60 um instead of 30
     - 171.6 / 193.3 / 30.3
     - 4
     - -283.0, -26.9
     - 1,334, +42.1
     - 70.0
   * - bank-cts-10
     - 6 gates a leaf
     - 170.5 / 227.1 / 79.1
     - 4
     - -278.2, -44.8
     - 1,760, +45.6
     - 104.3
   * - bank-cts-11
     - 8 gates a leaf, SRAM clock pins on a BUFx16f of their own
     - 171.1 / 193.7 / 30.8
     - 4
     - -283.0, -26.7
     - 1,116, +42.1
     - 45.3

Cloning alone moved the depth from below the gates to above them: the tree
builder clustered the 256 gates four to a leaf and still built two levels
below each copy. With no tree below a gate, the gate drives its cluster, so
its drive decides the stage. ``ICGx4`` takes 65 ps into 20 fF at SS against
31 ps for ``ICGx8DC_ASAP7_75t_L`` (a characterization of the cells alone
with 30 ps input slew), and BUFx16f takes 31 ps against 43 ps for the BUFx8
that the tree builder chose before. In bank-cts-10 the leaf that drove six
gates also drove both data SRAMs' clock pins, 30 and 40 um away, because
each SRAM pin joins the clock input of its writer's gate, and those pins
read 104.3 ps of slew at TT against the 60 ps limit. bank-cts-11 moves them
to a buffer of their own, as the tracker's register files already were.

The setup misses before repair are the clock gate enables, whose nets now
reach every copy of a gate (``u_row_writer/u_row_gate.u_icg_203/ENA``);
repair buffers them and the stage ends at +42.1 ps. bank-cts-11 has 759
cells fewer and 73 um2 more cell area than bank-cts-5 (14,779 against
15,538 cells, 2,251.1 against 2,178.2 um2), mostly the 229 gate copies.
Its tree, cell by cell::

  clock_entry_clk_0        BUFx16f_ASAP7_75t_L  (87.8, 69.5)   in   5.8 out  30.2
  clkbuf_0_clk             BUFx16f_ASAP7_75t_L  (70.1, 50.9)   in  34.3 out  61.7
  clkbuf_2_2_0_clk         BUFx16f_ASAP7_75t_L  (70.1, 73.8)   in  66.6 out  99.1
  clkbuf_leaf_3_clk        BUFx16f_ASAP7_75t_L  (28.5, 73.3)   in 132.7 out 167.6 | fo 8
  u_lookup/u_compare_gate.u_icg_17  ICGx8DC_ASAP7_75t_L  (27.6, 79.8)  in 174.1 out 198.8 | fo 9

.. list-table:: Tracker (tree and its post-processing only)
   :header-rows: 1

   * - Trial
     - Change
     - Port registers, mean / latest / skew (ps)
     - Setup, hold before repair (ps)
     - Clock pin slew at TT (ps)
   * - tracker-cts-4
     - as built (reproduces tracker-route-6's tree)
     - 315.2 / 363.8 / 100.4
     - -79.4, -80.2
     - 35.5
   * - tracker-cts-5
     - the settings of bank-cts-11 (48 gates, 87 copies)
     - 234.9 / 250.8 / 47.9
     - -41.7, -57.8
     - 58.3
   * - tracker-cts-6
     - and register clusters of 32 within 25 um
     - 232.6 / 247.7 / 40.1
     - -39.4, -53.4
     - 56.1

The tracker's stage was first run whole, as built, and its setup repair was
still at -36.5 ps after 210 rounds (about six minutes) when it was stopped,
so the tracker trials end after the tree's own post-processing and leave
repair out. In tracker-cts-5 the entry chain (two BUFx16f over 93 um) and
the remaining repair buffers take 67.7 ps where the repair buffers took
127.8 ps, the faster tree buffers take 66.1 ps where the tree levels took
90.8 ps, and the gate copies drive their clusters directly. What is left is
the register tree's five levels across a partition 147 um wide. Larger
clusters gained 2.3 ps and were not adopted, since the bank was not tried
with them.

At the top a tree was built on a copy of top-route-7's placement with the
settings of bank-cts-11 and the recorded partition views (top-cts-1). The
entry is now three BUFx16f over 147 um, and the last of them is the cell
that every level shares, at 92.1 ps. The partition clock pins still arrive
223 to 255 ps after ``clk`` on the placement estimate, because the gate and macro tree's root still
stands at the pins' centre, 190 um from the pin::

  FAIL caladesi_iopt level_insertion: latest port register 439.5 ps after clock_entry_clk_2, the last clock cell that every level shares (531.6 ps after clk, in top; clock_entry_clk_2 at 92.1 ps), limit 300 ps

(the top's registers there are balanced against the recorded views' means,
so only the figures up to the partition pins carry over).

Adopted
-------

``flow/common.mk`` and the clock tree scripts now do at every level what
bank-cts-11 did. ``cts_pre.tcl`` clones every clock gate once for each sink
cluster (``CTS_CLUSTER_SIZE``, ``CTS_CLUSTER_DIAMETER``), gives each copy
``CLOCK_GATE_CELL``, builds no tree below it and clusters the gates eight
to a leaf. ``cts_post.tcl`` drives the wire from each clock pin to its
tree's roots with BUFx16f at most 60 um apart, gives SRAM and register
file clock pins their own BUFx16f beside their leaf at every partition,
and repairs clock wires only beyond 60 um (80 um at the top, as before).
The tree is built from BUFx12f and BUFx16f. None of this depends on the
partition's shape: clusters follow the placed registers, and the entry
chain follows the pin.

Not yet done or not checked: no level was routed with the new tree, so no
figure above is extracted; the tracker's repair after the tree was not
run with the new tree; clock power was not measured; the clock pin slew
at TT was read on the placed estimate only. The top's partition clock pins
need their own trunk from the entry, since the macro tree's root at the
pins' centre sends the west banks' clock east and back.

Limits and checks
-----------------

The clock limits were derived again with common path pessimism removal (see
Partition budgets, Clock across levels). ``tests/check_levels.py`` now holds
a partition to 200 ps at its latest port register and counts the top's limit
from the last clock cell that every level's port registers share. On the
recorded levels::

  FAIL iotlb_bank port_clock: latest port register 335.4 ps after the first cell on clk (245 port registers, mean 277.7, earliest 222.0, skew 113.4 ps), limit 200 ps
  FAIL prefetch_tracker port_clock: latest port register 360.1 ps after the first cell on clk (5842 port registers, mean 309.6, earliest 257.7, skew 102.4 ps), limit 200 ps
  FAIL caladesi_iopt level_insertion: latest port register 511.3 ps after wire4438, the last clock cell that every level shares (575.0 ps after clk, in u_bank2; wire4438 at 63.7 ps), limit 300 ps
  FAIL caladesi_iopt level_spread: 28.6 ps between level means (u_bank0 488.7, u_bank1 496.4, u_bank2 517.3, u_bank3 499.5, u_tracker 517.1, top 488.7; 1664 top registers), limit 10 ps

On the tree of bank-cts-11 the bank passes (``latest port register 193.7
ps``), and with eight BUFx2 ahead of that tree it fails at 386.5 ps, so the
check is seen to tell the two apart. The three committed bad cases still
fail as expected on the recorded levels. The tracker trees read 250.8 ps
(tracker-cts-5) and 247.7 ps (tracker-cts-6).

``make flat-timing`` was run on copies of the recorded levels. With the
constraints of this revision it fails (setup -113.2 ps in ``func`` and
-2552.9 ps in ``shift`` at SS), because the sensor domain's scan chain
moved from port 57 to port 59 with the 60-port tracker and top-eco-7 has
58 ports. With top-eco-7's own constraints it passes as recorded::

  PASS flat func slow: setup wns 1.4 ps, hold wns 18.3 ps
  PASS flat func fast: setup wns 230.4 ps, hold wns 4.6 ps
  PASS flat shift slow: setup wns 1035.7 ps, hold wns 28.1 ps
  PASS flat shift fast: setup wns 1143.8 ps, hold wns 8.4 ps

Its worst boundary hold path at SS (``u_bank0`` into
``u_config_registers``) takes 8.3 ps of pessimism removal at ``wire4438``,
the shared cell that the level check finds. No flat timing exists yet for
the new trees, since no level was routed with them.

Insertion delay at the block's ports
------------------------------------

Chip integration balances ``clk`` against the mean arrival at the
registers behind the block's own ports, since the top's sign-off times
every port budget from the mean arrival at the top's registers. In
top-eco-7 at SS these are:

.. list-table::
   :header-rows: 1

   * - Level
     - Registers at the block's ports
     - Mean arrival after ``clk`` (ps)
   * - top
     - 415
     - 489.4 (164.1 to 500.2)
   * - ``u_tracker``
     - 695, behind ``commit_*``, ``fabric_*`` and ``snoop_response_*``
     - 529.4 (clock pin 207.5, then 321.9 from its first clock cell)
   * - banks
     - none in ``func`` (only their scan chains reach the block's ports)
     -

The tracker's registers at the block's ports are therefore clocked 40 ps
after the top's, inside the budget that the top's sign-off checks through
the tracker's view. With the tree of tracker-cts-6 the tracker's 321.9 ps
becomes 236.0 ps. The top's figure follows the partitions' insertion after
the rebuild and must be read again from the rebuilt top.

The top's clock trunk
---------------------

The top's clock stage was run again on a copy of top-4's placement at the
42-entry outline, with the flow's ``do-cts`` target on three threads. top-4
was placed on views of the placed partitions (bank-7, tracker-13), whose
clock pins carry the whole unbuffered clock net (171.8 fF in the bank,
2,046.6 fF in the tracker) and no insertion. For these trials the build's
copies of the views were replaced by stand-ins for partitions with their
trees built. The clock pin takes the load of a partition's first clock
buffer and its wire (3.0 fF in the bank, 2.5 fF in the tracker, read from
bank-cts-11 and tracker-cts-5), every clock-to-output arc and hold
constraint is raised and every setup constraint lowered by the partition's
mean port register insertion, and the views' clock files and clock tree
path values give that mean with the earliest and latest register. The
figures are bank-cts-11's and tracker-cts-5's at SS (bank 162.9, 171.1 and
193.7 ps, tracker 202.9, 234.9 and 250.8 ps), and 0.58 times these at FF,
the ratio of the recorded bank views' means. The TT views, which served only
the slew, take the clock pin's load alone. The levels check took the
partitions' figures from its own results on those two runs. Every figure
below is at SS with placement-estimated wires unless it says otherwise.

With the flow's structure (top-cts-2) the tree builder hung the five
partition clock pins on a root at their centre and gave them 179.4 to
208.6 ps, equal pins but unequal levels, since the tracker's own tree is
63.8 ps deeper than a bank's::

  FAIL caladesi_iopt level_insertion: latest port register 346.9 ps after wire3636, the last clock cell that every level shares (430.2 ps after clk, in u_tracker; wire3636 at 83.3 ps), limit 300 ps
  FAIL caladesi_iopt level_spread: 62.3 ps between level means (u_bank0 352.1, u_bank1 352.7, u_bank2 379.7, u_bank3 355.4, u_tracker 414.4, top 379.8; 1694 top registers), limit 10 ps

``cts_pre.tcl`` now builds the top's ``clk`` trunk itself, and
``cts_post.tcl`` sets its branch delays (specification, Clocks, resets and
modes). A trunk of BUFx16f runs along the west pin's axis to a branch point
found by trial, which is the last cell that every level shares. The
tracker's pin hangs on it by a bare wire, each bank pin has its own chain,
and a tap beside it feeds five groups of the top's registers, each with a
tree from the tree builder. Pads then bring every level's mean within 2 ps
of the latest::

  [INFO FLW-0930] clock trunk of clk: branch point at (133.4, 130.9), latest partition's registers 251.2 ps after it, 5 partition branches, 5 register groups
  [INFO FLW-0931] clock levels within 2.5 ps at SS, 250.7 ps after the branch point at 105.8 ps, after 17 pads and 7 of the tree builder's delay buffers removed: u_tracker 250.6 (250.7), u_bank3 250.3 (250.6), u_bank2 251.4 (235.9), u_bank1 248.9 (249.1), u_bank0 251.0 (234.2), top0 250.0 (183.2), top1 250.9 (147.7), top2 250.3 (151.2), top3 251.2 (232.0), top4 250.5 (180.7), top 251.1 (174.3)
  PASS caladesi_iopt level_insertion: latest port register 274.0 ps after clock_trunk_2, the last clock cell that every level shares (379.7 ps after clk, in u_bank2; clock_trunk_2 at 105.8 ps), limit 300 ps
  PASS caladesi_iopt level_spread: 2.5 ps between level means (u_bank0 356.8, u_bank1 354.7, u_bank2 357.1, u_bank3 356.1, u_tracker 356.4, top 356.9; 1694 top registers), limit 10 ps

.. list-table:: The top's clock stage on top-4's placement
   :header-rows: 1

   * - Figure
     - top-cts-2, the flow's structure
     - top-cts-16, trunk
   * - last cell that every level shares, arrival (ps)
     - ``wire3636``, 83.3
     - ``clock_trunk_2``, 105.8
   * - partition clock pins after ``clk`` (ps)
     - 179.4 (``u_tracker``) to 208.6 (``u_bank2``)
     - 121.5 (``u_tracker``), 183.6 to 186.0 (banks)
   * - partition clock pins after that cell (ps)
     - 96.1 to 125.3
     - 15.7, 77.8 to 80.2
   * - top registers that exchange data with a partition, mean and latest (ps)
     - 379.8, 393.1
     - 356.9, 363.9
   * - latest port register after that cell (ps)
     - 346.9
     - 274.0
   * - spread of the levels' means (ps)
     - 62.3
     - 2.5
   * - skew of the top's 2,145 registers on ``clk`` (ps)
     - 27.8 (365.3 to 393.1)
     - 12.1 (351.8 to 363.9)
   * - setup before repair, SS (ps)
     - +84.5
     - +50.7
   * - hold before repair on ``clk``, SS and FF (ps)
     - -51.1, -55.2
     - -29.4, -41.3
   * - hold buffers
     - 1,784
     - 1,340
   * - setup after repair at SS, hold at SS and FF (ps)
     - +85.0, +21.3, +7.7
     - +50.1, +18.1, +12.8
   * - clock slew at TT, register and partition clock pins (ps)
     - 32.5, 87.4 (``u_bank3``)
     - 21.7, 51.0 (``u_tracker``)
   * - cells, cell area (um2)
     - 13,968, 1,927.7
     - 13,282, 1,879.5
   * - stage run time, peak memory
     - 68 s, 1.1 GB
     - 111 s, 4.4 GB

Setup and hold were timed on the stage's database before repair (written
with ``CTS_SNAPSHOTS=1``) and after it, one corner a session, with the flow
constraints. The worst setup path of top-cts-16 runs from the
``fabric_ready`` port into the tracker. It lost the 34.6 ps by which the
tracker's registers were clocked after the top's in top-cts-2, and keeps
50.7 ps. The worst hold before repair is ``u_sensor/threshold[0]`` on
``sensor_clk`` in both (-64.1 ps at FF), which the trunk does not touch.

.. list-table:: Trials of the trunk
   :header-rows: 1

   * - Run
     - Change
     - Latest port register after the last cell that every level shares (ps)
     - Spread of the levels' means (ps)
     - Worst partition pin slew at TT (ps)
   * - top-cts-7
     - tracker pin on a bare wire of 79 um, branches at most 60 um between buffers
     - 278.8
     - 2.9
     - 64.5
   * - top-cts-8
     - a buffer beside the tracker's pin
     - 298.0
     - 2.8
     - 31.7
   * - top-cts-9
     - a buffer halfway to the tracker's pin
     - 295.2
     - 3.1
     - 31.1
   * - top-cts-10
     - bare wire held to 60 um
     - 294.0
     - 2.0
     - 30.6
   * - top-cts-12
     - bare wire held to 70 um
     - 292.2
     - 2.3
     - 28.3
   * - top-cts-16
     - and at most 75 um between buffers, the register groups on a tap
     - 274.0
     - 2.5
     - 51.0

One tree for all of the top's registers (top-cts-3) reached the south band
through one branch of about 190 um and spread them from 269.5 to 384.0 ps,
so the registers are grouped. The tree builder then delayed the groups'
trees to the farthest group (14 delay buffers in top-cts-5), and the leaf
trims of ``cts_balance.tcl`` pulled every leaf up to the latest one, so both
are left out at the top. Earlier forms of the pad step left the levels 7.9
and 11.0 ps apart (top-cts-4, top-cts-6); the pads are now measured in
place, aimed at the middle of their range, and the last one is set by
trial. top-cts-7 owes its insertion partly to chance: its branch point was
sought inside the sensor's keep-out and landed 16 um west of it, so the east
banks' chains, counted from the point sought, had one buffer fewer. Starting
the long branches with a stretch of wire from the branch point (top-cts-13,
top-cts-14) or ending every branch with a buffer at its pin (top-cts-15)
gained nothing.

The partitions do not enter the new code, which runs only where
``CLOCK_TRUNK_BUFFER`` is set. Their clock stage was run with these scripts
and with the previous ones on the placed bank-7 and tracker-13, and wrote
byte-identical ``4_cts.odb`` and ``4_cts.sdc`` in both (1,107 and 1,380 hold
buffers). The top's stage gave the same hold buffers and levels check with
the previous scripts as with these and ``CLOCK_TRUNK_BUFFER`` empty
(top-cts-2).

Not yet done or not checked: the stand-in views are an estimate, and the
next top build must read views of partitions with their trees built; the
views' clock files give the mean over all of a partition's registers while
the levels check counts its port registers, which in the recorded views
differed by 2.7 ps in the bank and 3.4 ps in the tracker, both later, so the
spread may widen by about 3 ps; nothing was routed or extracted, and the
tracker pin's 51.0 ps of slew at TT leaves 9 ps to routing; flat timing was
not run. The levels check counts two partition clock pins among the top's
1,694 registers, which lowers the top's mean by about 0.2 ps.
