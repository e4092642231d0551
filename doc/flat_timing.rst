Checks across levels
====================

The sign-off command judges each level alone, with the partitions seen by the
top through their Liberty views. The checks on this page cover what it leaves
out: timing of the whole design flat, the clock where the levels meet, the
SLVT share and the wires near the sensor. They run once every level is
routed (``make checks``), and each has bad inputs that it must fail
(``make checks-cases``). Results go to ``build/checks``.

Flat timing
-----------

``tests/flat_timing/flat_timing.tcl`` times the design flat in OpenSTA, one
mode and one corner a session, in both modes (``func``, ``shift``) at the
slow and the fast corner. A session reads these files.

.. list-table::
   :header-rows: 1

   * - Input
     - Content
   * - Liberty
     - the cell libraries of the corner in LVT, RVT and SLVT,
       ``fakeram_256x128``, ``fakeregfile_64x64`` and the sensor's view of
       the corner
   * - netlists
     - the routed netlist of ``iotlb_bank``, of ``prefetch_tracker`` and of
       the top, linked as ``caladesi_iopt``
   * - parasitics
     - the top's SPEF, the bank's SPEF once for each of ``u_bank0`` to
       ``u_bank3`` and the tracker's for ``u_tracker``, each read with
       ``-path``
   * - constraints
     - ``constraints/caladesi_iopt_func.sdc`` or ``_shift.sdc``

Clocks are propagated, and the port budgets count from the mean arrival of
the flat tree. The SRAM and register file views are typical only, so their
cell delays are derated by a further 10% either way, as in the partition
constraints. The parasitics are read again after the constraints, because
OpenSTA times a load that is set after ``read_spef`` wrongly until then.

The report gives the worst slack and the total negative slack for setup and
hold, the worst setup and hold slack of paths through the pins of each
partition, the ten worst paths across the partition boundaries, and the
three worst in full.

A session fails on any of the following:

* a negative setup or hold slack anywhere in the design,
* a missing or unreadable file,
* a cell that does not link, other than a tap, filler or decap cell, or a
  partition instance that is linked to anything but its netlist,
* a warning while the parasitics are read, or a driver whose net is not
  annotated (drivers without a net, such as the tree's dummy loads, are
  counted and left out),
* an annotation report that cannot be parsed, a crash, or no ``PASS`` line
  at the end,
* a run longer than 30 minutes.

The inputs are the flow's results by default (``6_final.v`` and
``6_final.spef`` of each level). With ``CHECK_SOURCE=signoff`` they are the
sign-off command's own outputs, ``layout/final.v`` and
``parasitics/CORNER.spef`` under ``build/signoff/LEVEL``. With
``CHECK_SOURCE=placed`` they are written from each placed level by
``make checks-placed-data``, with estimated wires and ideal clocks, which
serves only to try the check before routing. ``make flat-alone-LEVEL`` times
one partition flat inside a top of its own under the partition's constraints,
which tries the reading of its netlist and parasitics before the top exists.

Level checks
------------

``tests/check_levels.py`` reads a level's final database with the slow
corner's Liberty, its ``func`` constraints and its SPEF, with clocks
propagated. The partitions are checked first, because the top adds each
partition's insertion delay, taken from that partition's own run, to the
arrival at its clock pin.

.. list-table::
   :header-rows: 1

   * - Check
     - Level
     - Measure
     - Limit
   * - ``slvt_share``
     - every level
     - SLVT cells (master name ending in ``_SL``) over all standard cells,
       taps, fillers, decaps and macros aside
     - 32%
   * - ``port_clock``
     - partition
     - latest arrival at the port registers from the first cell on ``clk``
     - 290 ps
   * - ``level_insertion``
     - top
     - latest port register of any level, from the last clock cell that
       every level's port registers share
     - 350 ps
   * - ``level_spread``
     - top
     - spread of the mean arrivals of the top's registers that exchange data
       with a partition and of each partition instance's port registers
     - 5 ps

A clock gate whose enable comes from a port (the bank's walk and fill gates)
is not a port register here. The clock limits are derived in :doc:`budgets`
(Clock across levels). Skew
among the port registers of one level is reported with ``port_clock`` but
judged by the sign-off command. Each run writes its figures to
``build/checks/levels/LEVEL.json``.

Sensor keep-out
---------------

``tests/check_floorplan.py`` checks the sensor's keep-out at the top with two
items. ``sensor_keepout`` requires a hard placement blockage and routing
blockages on M1 to M5 over the whole keep-out, and no standard cell inside
it. ``sensor_keepout_wires`` requires that no wire or via of any net other
than the sensor's own signals and ``VDD_SENSOR`` touches M1 to M5 within 5 um
of the sensor body, special wires of the supply grid included.

Bad inputs
----------

.. list-table::
   :header-rows: 1

   * - Input
     - Check
     - Expected failure
   * - setup uncertainty of 640 ps (``tests/cases/flat_tight_clock.sdc``)
     - flat timing, ``func`` at the slow corner
     - negative setup slack
   * - the bank's SPEF with its 200th net removed
     - flat timing
     - an unannotated driver
   * - the bank's SPEF named but missing
     - flat timing
     - a missing file
   * - the top linked without the bank's netlist
     - flat timing
     - an unlinked cell ``iotlb_bank``
   * - every LVT and RVT cell of the bank swapped to SLVT
     - ``slvt_share``
     - 100% SLVT
   * - eight ``BUFx2`` ahead of the bank's clock tree
     - ``port_clock``
     - latest port register over 290 ps
   * - ``u_bank2`` clocked 60 ps late
     - ``level_spread``
     - spread over 5 ps
   * - a standard cell moved into the keep-out
     - ``sensor_keepout``
     - one cell inside
   * - a wire of ``rst_n`` on M3 across the keep-out
     - ``sensor_keepout_wires``
     - one shape of another net
   * - the top's fabric request and snoop pins swapped
       (``tests/cases/top_south_pins_swapped.def``)
     - south pin order of the hand-off
     - a fabric pin east of a snoop pin

The flat timing cases are generated from the same inputs as the flat timing,
so they run wherever it runs. The level cases are in ``tests/cases/levels``
and the keep-out cases beside the other floorplan cases. The south pin
order case is a small DEF of the top's pins, read over the platform's
technology LEF, so it needs no built level.

Make targets
------------

.. list-table::
   :header-rows: 1

   * - Target
     - What it does
   * - ``flat-timing``
     - every mode and corner; ``flat-func-slow`` and the like run one
   * - ``check-levels``
     - the level checks, partitions first; ``check-levels-LEVEL`` runs one
   * - ``checks``
     - both of the above
   * - ``flat-timing-cases``, ``check-levels-cases``
     - the bad inputs of each, which must fail
   * - ``checks-cases``
     - both, the keep-out cases of the floorplan check and the south pin
       order case
   * - ``checks-placed-data``
     - netlists and estimated parasitics of the placed levels, for
       ``CHECK_SOURCE=placed``
