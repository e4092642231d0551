Hand-off
========

``make handoff`` collects the files that chip integration takes (Chip
integration, Hand-off files). It has not run whole at 42 entries, because
the top is placed only. Each of its parts was run on the databases that
exist, read in place.

.. list-table::
   :header-rows: 1

   * - Part
     - Database
     - Result
   * - south pin order
     - top-4, placed
     - passes, 492 pins in the link order, spans as in Chip integration
       (Outline and pins)
   * - south pin order
     - the first pass's routed top
     - passes, 492 pins from x 2.460 to 353.436 um
   * - south pin order
     - ``tests/cases/top_south_pins_swapped.def``
     - fails, as ``make south-pins-cases`` requires
   * - GDS of the top
     - the first pass's routed top, with the 42-entry bank's LEF
     - fails on the bank's size; four banks, the tracker and an empty
       sensor cell are found, and the top matches its own LEF
   * - GDS of each partition
     - the routed bank and tracker at 42 entries
     - each top cell measures its die (78.192 x 118.800 and
       133.920 x 114.480 um)
   * - SDC of each mode
     - the routed bank and tracker at 42 entries, before their ECO stages
     - both modes written, 761 lines in 11 to 13 s for the bank and 1,976
       in 45 to 47 s for the tracker, every port delay referenced to a
       register clock pin (``alloc_header`` 350 ps in ``func`` and
       5000 ps in ``shift``), no other file sourced and no port missing
   * - SDC of each mode
     - the first pass's routed top
     - both modes written, then stopped because the constraints name
       ``scan_in[58]`` and ``scan_in[59]``, which that top lacks
   * - collection
     - this build, empty
     - stops at the bank's missing final database
   * - collection
     - the routed bank at 42 entries
     - stops because the bank's views are older than its routed database

The failing lines::

  FAIL south pins: fabric pin fabric_line[0] at x 199.548 lies east of snoop pin snoop_valid at x 196.764, out of the link order
  FAIL handoff gds: iotlb_bank measures 91.584 x 101.52 um, its LEF 78.192 x 118.8
  handoff: the func constraints name ports that caladesi_iopt does not have

The flow merges the partitions' GDS into the top's through
``ADDITIONAL_GDS``. In the first pass's top the four banks and the tracker
are merged cells with their own shapes, while ``droop_sensor``,
``fakeram_256x128`` and ``fakeregfile_64x64`` are empty, so the hand-off
checks the merge and does not repeat it.

Not yet done: the whole target on the final databases at 42 entries, the
top's views (``make top-abstract``) and the copying of flat timing reports,
since neither has been made at 42 entries.
