Chip integration
================

Caladesi-IOPT is placed on the server I/O die once for each of the die's
eight x16 PCIe root ports, between the port's mesh stop and the coherent
fabric. Every copy is the same layout and is built from the same hand-off
files. The block has no input that names its port, and ``IDENT`` reads
``0xCA1D_0001`` in every copy. Each copy has its own links, clocks, resets,
scan ports and sensor supply, and the figures on this page hold for each
copy alone.

The figures on this page are those of the signed-off layout, from the
``make -j2 signoff`` build at commit ``a4b8adc`` (top-eco-30,
runs/closing_47), whose hand-off ``make handoff`` wrote.

Outline and pins
----------------

The die is 326.160 x 274.320 um, 89,472 um2, with the long edge south and an
aspect ratio of 1.19. ``flow/scripts/floorplan.py`` derives it from the
synthesized partitions, and ``tests/check_floorplan.py`` measures it on the
placed top. The core lies 2.16 um inside the die on every side. The four
banks stand in the corners and the tracker between the south banks. The
sensor stands above the tracker, its body centre 12.91 um from the die
centre.

.. list-table:: Pin sides
   :header-rows: 1

   * - Edge
     - Pins
     - Layer
     - Position (um from the south-west die corner)
   * - south
     - the eight links, 492 pins
     - M5
     - x 2.46 to 323.68
   * - west
     - ``scan_in`` and ``scan_out``, 120 pins
     - M4
     - y 0.49 to 8.08
   * - west
     - ``clk``, ``rst_n``, ``scan_enable``, ``sensor_clk``, ``sensor_rst_n``
     - M4
     - y 137.34 to 143.44
   * - north, east
     - none
     -
     -

The links lie along the south edge in the mesh stop's order. The table gives
the spans of the hand-off's pin list, which ``flow/scripts/south_pins.py``
writes from the final top and which fails when the links are out of this
order.

.. list-table:: South edge, west to east
   :header-rows: 1

   * - Order
     - Link
     - Pins
     - Span of pin centres (um)
   * - 1
     - request
     - 130
     - 2.460 to 82.860
   * - 2
     - commit
     - 132
     - 85.644 to 167.340
   * - 3
     - fabric request
     - 54
     - 170.124 to 203.148
   * - 4
     - snoop
     - 52
     - 205.932 to 237.708
   * - 5
     - snoop response
     - 7
     - 240.492 to 244.236
   * - 6
     - grant
     - 8
     - 247.020 to 251.388
   * - 7
     - walk
     - 59
     - 254.172 to 290.316
   * - 8
     - fill
     - 50
     - 293.100 to 323.676

The order holds for a copy placed as drawn. A copy mirrored about its
vertical axis presents the links east to west.

Supplies
--------

.. list-table::
   :header-rows: 1

   * - Net
     - Source
     - Grid and pins
   * - ``VDD``, ``VSS``
     - bumps 40 um apart for each rail
     - mesh on M8 and M9 with a strap of each rail every 10 um, pins on the
       M9 straps, via stacks through M7 to the partitions' M6 supply pins
   * - ``VDD_SENSOR``
     - one bump of its own above the sensor
     - the sensor's own M7, M8 and M9 straps over its body and keep-out,
       alternating with ``VSS``, pins on its M9 straps

The top routes signals on M2 to M7 and the partitions on M2 to M6. The
sensor's ground joins ``VSS`` through the top's M6 straps at the edge of the
keep-out. The top's straps carry only ``VDD`` and ``VSS``, so the chip must
bring ``VDD_SENSOR`` to each copy from a bump of its own. The specification
allows a static IR drop of 2% per rail, 1.5% of it in the top's mesh. With
the bumps as the only sources, the top's sign-off reads 1.109% on ``VDD``,
0.939% on ``VSS`` and 0.074% on ``VDD_SENSOR``, and the partitions' own
drops are 0.207% (bank) and 0.349% (tracker).

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - ``func``
     - ``shift``
     - Registers
   * - ``clk``
     - 1.25 ns (800 MHz)
     - 10 ns (100 MHz)
     - every register outside the sensor side of the crossings
   * - ``sensor_clk``
     - 10 ns (100 MHz)
     - 10 ns (100 MHz)
     - the sensor side of the threshold and readout crossings, and the sensor

The clocks are asynchronous and need no phase relation. Data crosses between
them only through toggle handshakes with held data and two-flop
synchronizers, and the constraints bound each crossing to one ``clk`` period
and check no hold across it.

The chip's ``clk`` tree must balance the pin against the mean arrival at the
registers behind the block's ports, because every port budget counts from
that arrival. On the signed-off top the levels check reads, at SS on the
sign-off extraction, the levels' mean arrivals at their port registers
386.9 to 388.3 ps after the ``clk`` pin, and the latest port register
430.5 ps after it, in the tracker. The top's sign-off gives the mean
arrival at the top's registers as 387.5 ps at SS, 291.8 ps at TT and
239.1 ps at FF. The chip's tree should therefore take about 387 ps at SS
(239 ps at FF) as the block's insertion delay at its port registers.

Resets
------

Both resets are active low and asynchronous at the pin. Each is synchronized
by two flops to the clock of the registers that it resets and applied
synchronously, so the clocks named below must run while it is asserted.

.. list-table::
   :header-rows: 1

   * - Reset
     - Clocks running
     - Minimum length
     - A reset of this domain alone
   * - ``rst_n``
     - ``clk`` and ``sensor_clk``
     - 41 ``clk`` cycles
     - clears every core register, the core side of the sensor crossings and
       the threshold held at the sensor. Every ``ready`` rises within 8
       cycles of the end, except ``request_ready``, which waits for the
       banks' tag sweep (within 270 cycles)
   * - ``sensor_rst_n``
     - ``sensor_clk``
     - 4 ``sensor_clk`` cycles
     - clears the sensor side of the threshold and readout handshakes. The
       sensor keeps comparing against the threshold last sent, core traffic
       is not disturbed, and ``THRESHOLD`` is sent again after the end

The ports fall at the second to the fourth ``clk`` edge after ``rst_n``
falls, as the interface gives (Resets). The mesh stop, fabric and walker
must be reset with the block and drop whatever was outstanding.

Scan
----

Scan is full scan in 60 chains of one clock domain each and at most 400
flops, brought out to the west edge. ``scan_enable`` high selects ``shift``,
in which ``clk`` runs at 10 ns.

.. list-table::
   :header-rows: 1

   * - Level
     - Chains
     - ``scan_in`` and ``scan_out`` bits
   * - ``u_bank0`` to ``u_bank3``
     - 8 each
     - 0 to 7, 8 to 15, 16 to 23, 24 to 31
   * - ``u_tracker``
     - 18
     - 32 to 49
   * - top
     - 10
     - 50 to 59, of which 59 is the sensor domain's chain on ``sensor_clk``

Each bank's 8 chains hold 282 or 283 flops (2,262 in all), the tracker's 18
chains 399 or 400 (7,190), and the top's own chains 238 or 239 on ``clk``
and 66 on ``sensor_clk`` (2,211), 18,449 flops in all. ``make
scan-shift-top`` shifts through all 60 chains of the final top with the
partitions' netlists. Eight copies bring 480 chains to the chip's scan
network.

Port budgets
------------

A budget is the time that the constraints leave to the chip outside a pin,
counted from the mean ``clk`` arrival at the block's registers. For an input
it is the latest arrival at the pin, and for an output the time that the
chip needs after the pin before the next edge. The minimum delay is 0 at
every port. Inputs are driven by a ``BUFx4_ASAP7_75t_R`` and every output
carries 5 fF. The top's constraints (``constraints/caladesi_iopt.sdc``) hold
these figures.

.. list-table:: Budgets in ``func`` (ps)
   :header-rows: 1

   * - Link or port
     - Inputs
     - Outputs
   * - request
     - 560
     - 500 (``request_ready``)
   * - commit
     - 560 (``commit_ready``)
     - 500
   * - fabric request
     - 560 (``fabric_ready``)
     - 625
   * - snoop
     - 680
     - 500 (``snoop_ready``)
   * - snoop response
     - 680 (``snoop_response_ready``)
     - 625
   * - grant
     - 560
     - 500 (``grant_ready``)
   * - walk
     - 560 (``walk_ready``)
     - 680
   * - fill
     - 680
     - 500 (``fill_ready``)
   * - ``scan_enable``, ``scan_in``, ``scan_out``
     - 560
     - 500
   * - ``rst_n``, ``sensor_rst_n``
     - 560
     -

In ``shift`` every port has 3000 ps. Scan bit 59 and ``sensor_rst_n`` count
from the mean ``sensor_clk`` arrival. Each reset pin is bounded to one period
of its clock and has no hold requirement, because its synchronizer absorbs an
early release.

Estimates from the macro views
------------------------------

The twelve ``fakeram_256x128`` SRAMs of the banks and the two
``fakeregfile_64x64`` register files of the tracker come with one timing
corner only, a typical one, which the flow uses at SS and at FF. The
partition constraints and the flat timing derate the macros' delays by 10%
either way on top of the 5% on every cell and net. The following figures
therefore rest on typical macro timing and are estimates:

* the setup and hold slack of the bank and the tracker, in the flow and in
  sign-off, at SS and FF (for example +50.1 ps and +1.8 ps on bank-eco-13),
* the partitions' SS and FF Liberty views and the top's timing that reads
  them,
* the flat timing reports at both corners.

Cycle counts, the outline and the pin positions do not depend on them. The
macros have no layout in the kit, so they are empty cells in the GDS.

Hand-off files
--------------

``make handoff`` collects these files into ``build/handoff`` from the final
database of each level. It builds nothing and stops when a file is missing
or older than the database that it must come from. It also stops when the
top's GDS does not hold four banks, the tracker and the sensor with each
partition at the size of its LEF, when a mode's constraints name a port that
the level lacks, and when a flat timing session did not pass on propagated
clocks. ``LEVEL`` stands for ``iotlb_bank``, ``prefetch_tracker`` and
``caladesi_iopt``.

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``caladesi_iopt/caladesi_iopt.gds``
     - the top's layout, into which the flow merges both partitions' GDS
       (``ADDITIONAL_GDS``). ``droop_sensor`` and the kit's macros are
       placed as empty cells, since their layout is not part of the block
   * - ``LEVEL/LEVEL.lef``
     - abstract of the routed level
   * - ``LEVEL/LEVEL_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - timing model of the routed level at SS, TT and FF, with scalar
       setup and hold values written for an ideal edge at the inputs and
       the cells' 320 ps as the slew limit of every input pin
   * - ``LEVEL/LEVEL.v``
     - netlist of the final database
   * - ``LEVEL/LEVEL.spef``
     - parasitics extracted by the flow from the final database
   * - ``LEVEL/LEVEL_func.sdc``, ``LEVEL/LEVEL_shift.sdc``
     - constraints of each mode, written from the routed level with its
       reference registers at the mean clock arrival resolved, so that they
       source no other file
   * - ``south_pins.txt``
     - the top's south edge pins west to east, with link, x position and
       layer, written from the final top by ``flow/scripts/south_pins.py``
   * - ``droop_sensor/droop_sensor.lef``, ``droop_sensor_ss.lib``,
       ``droop_sensor_tt.lib``, ``droop_sensor_ff.lib``
     - the sensor's views, written by ``views/make_sensor_views.py`` from
       the figures of its specification
   * - ``doc/integration.rst``, ``doc/interface.rst``,
       ``doc/partitions.rst``, ``doc/budgets.rst``
     - this page, the interface, the partition ports and the partition
       budgets
   * - ``flat_timing/func-slow.rpt``, ``func-fast.rpt``, ``shift-slow.rpt``,
       ``shift-fast.rpt``
     - flat timing of the whole block in each mode at SS and FF (Checks
       across levels, Flat timing)
