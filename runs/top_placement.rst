Top placement
=============

top-1 placed the top on views written from bank-2 and tracker-1 at +2.2 ps.
top-2 places it on views written from bank-3 and tracker-3 (``make
bank-abstract-placed tracker-abstract-placed``, one corner a session) at
+48.7 ps, with 12,039 cells of its own. Its worst paths are ``scan_enable``
into scan-enable pins, because the flow SDC leaves ``scan_enable`` free::

  path     48.7 ps   2 levels  scan_enable -> u_bank1/scan_enable
  path     55.9 ps   4 levels  scan_enable -> u_dispatch/g_bank[2].u_queue.slot_data[250]$_DFFE_PP_/SE

The die follows from the partitions: two banks of 91.6 um, the tracker of
154.7 um and two channels of 10.8 um make 359.4 um, and two banks of 101.5 um
with the south band and the north margin make 224.6 um, a ratio of 1.60. The
plan's 1.2:1 assumed a tracker of 80 um width at 24,000 cells. The sensor's
centre is 13.8 um from the die centre, inside the 15 um limit, and the
floorplan check passes every item on the placed database (channels 10.8 um,
south band 10.8 um, pin order, orientations, keep-out with no cell inside,
ten chains of at most 239 flops).

The figures are estimates: the partition views come from placed partitions
with ideal clocks, and the partitions' own paths are not in the top's slack.
Hold reads -60.3 ps with ideal clocks and is not judged here. Flat timing has
not been run.
