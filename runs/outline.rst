Outline at 1.2:1
================

The floorplan script derives the outline from the syntheses of both
partitions (specification, Floorplan). It steps the bank height over the
2.16 um grid, gives the tracker the tallest height that keeps the sensor
within 15 um of the die centre, and keeps the height whose die ratio is
nearest 1.2. From the bank of 13,512 cells and the 48-entry tracker of 57,322
cells it prints::

        Hb       Wb       Ht       Wt        W        H  ratio     area  sensor
   120.960   76.896  116.640  149.904  329.616  265.680  1.241    87572   12.76
   123.120   75.600  118.800  147.312  324.432  270.000  1.202    87597   12.76  <-
   125.280   74.304  120.960  144.720  319.248  274.320  1.164    87576   12.76

The first full pass had banks of 91.584 x 101.520 um and the tracker of
180.576 x 97.200 um in a die of 389.664 x 226.800 um (1.72:1). Every run
below was made with ``FLOW_CORES=4`` on the same RTL. bank-4 and
tracker-8-base place today's RTL with the first pass's scripts as the
reference.

Bank
----

bank-5 placed the bank at 75.600 x 123.120 um with the SRAMs centred in the
core, as before, and the logic width between the halos split evenly between
the two columns. It lost 71 ps against the reference::

  path     -3.2 ps  24 levels  u_row_writer/job_select[1]$_SDFFE_PP0P_/QN -> u_miss_handler/miss_job_pending[4]$_SDFFE_PP0P_/D

The centred SRAMs split the logic into two bands 88 um apart. The miss
handler went to the south band beside the walk and fill pins (594 of its
1,009 um2 there) and the row writer and lookup to the north band beside the
SRAMs' address pins, so the worst path crossed the SRAM column three times:
from the job select at y 108.5 um to the miss handler at y 12 to 16, through
the east column at y 41 to the row merge at y 111, and back to the miss
register at y 8. Each crossing took about 100 ps or more of wire and
buffers.

bank-6 stands the SRAMs on the core's south edge, so the logic forms one
band of 33.7 um above them, beside their address and control pins, and puts
every bank pin on the east edge beside that band (scan, clock and reset,
fill, walk, lookup, results, from south to north). The miss handler now has
945 of its 996 um2 in the band, and the worst path stays in it::

  path     73.8 ps  20 levels  u_row_writer/job_select[0]$_SDFFE_PP0P_/QN -> u_miss_handler/miss_job_pending[0]$_SDFFE_PP0P_/D

Both columns hold about 52% of their placeable area with the even split. Placement
is followed by ``make bank-grt-placed``, a global route of the placed bank
with the flow's settings.

.. list-table:: Bank, placed and globally routed
   :header-rows: 1

   * - Figure
     - bank-4
     - bank-5
     - bank-6
   * - Die (um)
     - 91.584 x 101.520
     - 75.600 x 123.120
     - 75.600 x 123.120
   * - SRAMs
     - centred
     - centred
     - south edge
   * - Cells placed (buffers)
     - 13,354 (1,016)
     - 13,558 (1,220)
     - 13,410 (1,072)
   * - Utilization at global placement
     - 52.3%
     - 53.0%
     - 51.8%
   * - Setup WNS, TNS at SS, ideal clocks
     - +68.0 ps, 0
     - -3.2 ps, -4.5 ps
     - +73.8 ps, 0
   * - Global route overflow, extra iterations
     - 0, 3
     - 0, 3
     - 0, 2
   * - Global route wire length (um)
     - 135,527
     - 164,698
     - 140,611
   * - Setup WNS with global route parasitics
     - -1.3 ps
     - -23.7 ps
     - +38.9 ps

bank-route-3 took bank-6 through the clock tree (``make bank-cts``) and the
flow's own global route (``5_1_grt.odb``). The tree took 1,082 hold buffers,
most of them on scan inputs. Global route needed two extra iterations and
left no overflow (M2 33%, M3 52%, M4 19%, M5 26%, M6 6% of the derated
resources) at 149,019 um. Setup read +25.7 ps before the flow's repair at
global route and +47.9 ps after it, hold +8.0 ps::

  path     47.9 ps  u_row_writer/job_select[3]$_SDFFE_PP0P_/QN -> u_row_writer/u_row_gate.u_icg/ENA
  path     55.1 ps  lookup_valid -> u_lookup/u_input_gate.u_icg/ENA
  path     58.4 ps  walk_ready -> u_miss_handler/u_walk_gate.u_icg/ENA

The floorplan check passes on bank-6 (utilization 51.8%, pins on the east
edge, orientations, eight chains of at most 280 flops).

Tracker
-------

tracker-9 placed the tracker at 147.312 x 118.800 um with the register files
back to back at the middle of the south edge, as before. ``make
tracker-centre`` routed the placed tracker globally with five extra
iterations and overflow allowed (``GLOBAL_ROUTE_ARGS='-congestion_iterations
5 -congestion_report_iter_step 1 -verbose -allow_congestion'``). The overflow
fell from 4,607 after two extra iterations to 1,453 after five, all of it in
the six 15 um squares over and beside the register files::

  overflow by 15 um square, total 1453
     y  x:    45    60    75    90
    45         0     5     5     0
    30         0    66    78     0
    15         0   239   299     0
     0         0   480   281     0

The register files block M1 to M4, so every route across the centre line in
the south 30 um had to use M6 or go round them. The largest source across
the centre column is the age bits (600 to 626 nets), which the register
files do not use. The files themselves only need to reach the commit header
pins, which lie on the west half of the south edge (x 4.6 to 72.2 um), and
the allocation header, which enters on the west edge. tracker-10 therefore
places them back to back under the middle of the commit header pins, the low
half facing west and the high half east. The overflow after five extra
iterations falls to 9, and the allocation header's share of the centre
column from 78 tracks to 11.

The same global route of the first pass's tracker (tracker-8-base, 180.576 x
97.200 um, register files at the middle) keeps 7,512, over the whole height
of the centre column.

.. list-table:: Tracker, placed and globally routed with five extra iterations
   :header-rows: 1

   * - Figure
     - tracker-8-base
     - tracker-9
     - tracker-10
   * - Die (um)
     - 180.576 x 97.200
     - 147.312 x 118.800
     - 147.312 x 118.800
   * - Register files
     - middle
     - middle
     - under the commit pins
   * - Cells placed (buffers)
     - 58,781 (7,720)
     - 58,707 (7,646)
     - 58,627 (7,566)
   * - Utilization at global placement
     - 49.5%
     - 49.5%
     - 49.4%
   * - Setup WNS, TNS at SS, ideal clocks
     - -5.3 ps, -31.4 ps
     - -19.1 ps, -148.1 ps
     - -25.9 ps, -560.7 ps
   * - Overflow (M2, M3, M4, M5, M6)
     - 7,512 (2,824, 70, 4,000, 63, 555)
     - 1,453 (279, 46, 786, 59, 283)
     - 9 (3, 2, 4, 0, 0)
   * - Wire length (um)
     - 963,012
     - 897,021
     - 849,722
   * - Horizontal tracks across the height (M2, M4, M6)
     - 6,243
     - 7,631
     - 7,631
   * - Routed tracks in the centre column
     - 3,200
     - 3,278
     - 3,374
   * - Nets across the centre line
     - 2,968
     - 3,058
     - 3,154

The taller tracker keeps the demand across its centre column (3,200 to
3,374 tracks) and gains 22% of supply. The largest sources at tracker-10
are the kept age bits (688 tracks), the allocation one-hot (200), the
entries' line bits (108), the snoop line (107) and the four result frames
(52 to 62 each). The age bits are a pairwise matrix over all 48 entries, so
they cross the tracker whatever the placement.

.. image:: prefetch_tracker.modules-tracker-10.png

The picture is ``centre_modules.png`` of ``make tracker-centre`` on
tracker-10: the entry groups in blue, the allocation in red, the prefetch
select in violet and the register files in grey, with the centre column
marked.

Clock tree and global route of tracker-10 (tracker-route-8)
-----------------------------------------------------------

``make tracker-cts`` built the tree on tracker-10. Setup read -126.2 ps
with the tree, and the flow's repair after it ended at -30.1 ps on 264
endpoints, with 1,859 hold buffers and hold at +8.0 ps. The flow's global
route (``5_1_grt.odb``, 30 extra iterations allowed) needed nine and left
no overflow::

  [INFO GRT-0102] Start extra iteration 9/30
  Total          2182164       1236246           56.65%             0 /  0 /  0
  [INFO GRT-0018] Total wirelength: 859675 um

The first pass's tracker had not converged after 30 extra iterations at the
same step (tracker-route-7). Usage is 70% of the derated M2, 66% of M3, 60%
of M4, 37% of M5 and 43% of M6.

Setup read -95.6 ps with global route parasitics, and the flow's repair
there ended at -62.6 ps (TNS -3.431 ns) with hold at +8.0 ps. The repair's
incremental route left no overflow. Every endpoint that misses starts at the
snoop line register::

  path    -62.6 ps  32 levels  u_snoop.held_line[20]$_DFFE_PP_/QN -> u_entry_table.g_group[2].u_group/g_entry[5].state_bits[2]$_SDFFE_PP0P_/D
  path    -43.3 ps  33 levels  u_snoop.held_line[20]$_DFFE_PP_/QN -> u_entry_table.g_group[5].u_group/g_entry[1].live_bit$_SDFFE_PP0P_/D
  path    -38.6 ps  35 levels  u_snoop.held_line[20]$_DFFE_PP_/QN -> u_commit.read_onehot[26]$_SDFFE_PP0P_/D
  path    -17.3 ps  38 levels  u_snoop.held_line[20]$_DFFE_PP_/QN -> u_commit.commit_valid$_SDFF_PP0_/D
  path    -11.5 ps  38 levels  u_snoop.held_line[20]$_DFFE_PP_/QN -> u_allocation/retired$_SDFF_PP0_/D

These are the snoop match, the younger-entry marks and the commit cancel,
which the specification puts in one cycle. After the tree (-30.5 ps with
placement parasitics) the worst of them runs from the snoop register at (111, 108) um to an entry
compare in group 1 at (12, 106), down to group 4's reduction at (105, 13),
across to the top-level reductions at (83, 79) and (31, 71), and into an
entry of group 2 at (108, 85), so it crosses the tracker five times. The
same path missed by 5.3 ps placed in the first pass's outline and by 25.9 ps
in tracker-10. The crossings come from the RTL's structure, in which the
match and same-stream vectors of every group meet in reductions across all
48 entries, and not from congestion, which is gone. Review finding E2
proposes the RTL change for these paths, and no placement setting was tuned
for them here.

Top
---

top-3 places the top on views written from bank-6 and tracker-10 (``make
bank-abstract-placed``, and ``abstract.tcl`` with ``ABSTRACT_SOURCE=3_place``
for the tracker, one corner a session). The floorplan script finds both
views as derived and sets the die to 324.432 x 270.000 um. The floorplan
check passes every rule on the placed top::

  PASS caladesi_iopt aspect_ratio: die 324.432 x 270.000 um, 1.202:1 against 1.1 to 1.3, 87,597 um2 against the die area goal of 96,000 um2
  PASS caladesi_iopt channels: widest 10.80 um
  PASS caladesi_iopt south_band: 10.80 um
  PASS caladesi_iopt sensor_centre: 12.90 um from the die centre
  PASS caladesi_iopt scan_chains: 10 chains, longest 239 flops, 0 flops outside a chain, 0 chains with two clocks, 0 ending on a synchronizer

Pin layers, sides and south order, orientations, partition corners and the
keep-out pass too. The new case, which sets the first pass's die on this
database, fails the rule as it must::

  FAIL caladesi_iopt aspect_ratio: die 389.664 x 226.800 um, 1.718:1 against 1.1 to 1.3, 88,376 um2 against the die area goal of 96,000 um2

and the other eight cases of ``make check-floorplan-cases`` still fail their
rules. top-3 has 11,776 cells of its own and places at +75.6 ps with ideal
clocks, on views of placed partitions, so its timing is an estimate.

Not run
-------

No level was detail-routed, and nothing here went through sign-off. The top
was not taken past placement, and its views come from placed partitions. A
56-entry tracker was not synthesized, so its outline is the specification's
estimate.

Outline at 42 entries
---------------------

At 42 entries (commit ``1cabdcf``) the tracker synthesizes to 50,292 cells
and 5,957 flops, against 57,322 and 7,052 at 48 entries, and the bank is
unchanged at 13,512 cells. The floorplan script applies the same rules and
now keeps banks two grid steps lower::

        Hb       Wb       Ht       Wt        W        H  ratio     area  sensor
   116.640   79.920  112.320  136.512  322.272  257.040  1.254    82837   12.76
   118.800   78.192  114.480  133.920  316.224  261.360  1.210    82648   12.76  <-
   120.960   76.896  116.640  131.328  311.040  265.680  1.171    82637   12.76

bank-7 and tracker-13 place the partitions at these sizes with the
floorplan of bank-6 and tracker-10, the SRAMs on the bank's south edge and
the register files under the commit header pins. They were made with
``FLOW_CORES=4`` and ``FLOW_CORES=8``. top-4 places the top on views written
from them (``make bank-abstract-placed tracker-abstract-placed``, which
write the views with ``ABSTRACT_SOURCE=3_place``, then ``make top-place
FLOW_CORES=3``). The floorplan script finds both views as derived::

  caladesi_iopt: bank view 78.192 x 118.800, as derived
  caladesi_iopt: tracker view 133.920 x 114.480, as derived
    ratio 1.210, area 82648 um2, sensor centre 12.76 um from the die centre

``make check-floorplan`` passes every rule on the three placed databases,
among them::

  PASS iotlb_bank utilization: 52.1% of 3897 um2 free, target 53%
  PASS iotlb_bank scan_chains: 8 chains, longest 280 flops, 0 flops outside a chain, 0 chains with two clocks, 0 ending on a synchronizer
  PASS prefetch_tracker utilization: 48.0% of 14133 um2 free, target 48%
  PASS prefetch_tracker scan_chains: 18 chains, longest 331 flops, 0 flops outside a chain, 0 chains with two clocks, 0 ending on a synchronizer
  PASS caladesi_iopt aspect_ratio: die 316.224 x 261.360 um, 1.210:1 against 1.1 to 1.3, 82,648 um2 against the die area goal of 96,000 um2
  PASS caladesi_iopt channels: widest 10.80 um
  PASS caladesi_iopt sensor_centre: 12.93 um from the die centre

The nine cases of ``make check-floorplan-cases`` still fail their rules on
these databases, the first pass's die among them at 1.718:1.

.. list-table:: Outline at 48 and 42 entries, placed
   :header-rows: 1

   * - Figure
     - 48 entries
     - 42 entries
   * - Runs
     - bank-6, tracker-10, top-3
     - bank-7, tracker-13, top-4
   * - Bank (um)
     - 75.600 x 123.120
     - 78.192 x 118.800
   * - Tracker (um)
     - 147.312 x 118.800
     - 133.920 x 114.480
   * - Die (um)
     - 324.432 x 270.000
     - 316.224 x 261.360
   * - Ratio, die area (um2)
     - 1.202, 87,597
     - 1.210, 82,648
   * - Sensor from the die centre
     - 12.90 um
     - 12.93 um
   * - Bank cells placed, utilization in the check
     - 13,410, 51.8%
     - 13,415, 52.1%
   * - Bank setup WNS at SS, ideal clocks
     - +73.8 ps
     - +60.9 ps
   * - Tracker cells placed
     - 58,627
     - 49,806
   * - Tracker setup WNS at SS, ideal clocks
     - -25.9 ps
     - +29.7 ps
   * - Top cells placed, setup WNS at SS
     - 11,776, +75.6 ps
     - 11,721, +83.7 ps

The die loses 5.6% of its area. The tracker figures are not a comparison of
outlines alone, because tracker-10 predates the select changes of
tracker-11 and tracker-12. The worst paths of tracker-13 start at the
``fabric_ready`` and ``commit_ready`` inputs, and the worst path between
registers has +83.0 ps::

  path     29.7 ps  13 levels  fabric_ready -> u_entry_table.g_group[0].u_group/g_entry[0].first_bit$_SDFF_PP0_/D
  path     83.0 ps  18 levels  u_entry_table.g_group[2].u_group/g_entry[3].hit$_DFFE_PP_/QN -> u_prefetch/fabric_line[31]$_DFFE_PP_/D

The bank's logic band above the SRAMs is 29.4 um tall instead of 33.7 um,
and its worst path stays in the row writer::

  path     60.9 ps  20 levels  u_row_writer/job_select[1]$_SDFFE_PP0P_/QN -> u_row_writer/data0_row[70]$_SDFFE_PP0P_/D

The positions in the specification and the partition pages are read from
these three placed databases and from the script's ``floorplan.txt``.

None of the three runs was globally routed or given a clock tree here, and
nothing went through sign-off. top-4 rests on views of placed partitions, so
its timing is an estimate. In top-4 the second flop of the alarm
synchronizer is placed at (131.4, 130.7) um, about 36 um from the tracker's
``prefetch_stop`` pin at (162.0, 125.1), and that path was not examined
beyond the top's slack.
