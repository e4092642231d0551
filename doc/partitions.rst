Partition ports and timing
==========================

The top ``caladesi_iopt`` holds four ``iotlb_bank`` partitions (``u_bank0`` to
``u_bank3``), one ``prefetch_tracker`` (``u_tracker``) and the sensor
``droop_sensor`` (``u_sensor``). This page fixes the ports between them and
the edge at which each signal is valid. Widths and depths come from
``rtl/caladesi_pkg.sv``. Every partition input that comes from another level
is registered by the receiver unless the table says the sender registers it.
Every partition output is driven straight from a register.

Each partition re-registers the synchronized core reset once (``rst_n`` at a
partition is the top's synchronized reset, active low, synchronous).

IOTLB bank
----------

.. list-table::
   :header-rows: 1

   * - Signal
     - Dir
     - Width
     - Meaning
   * - ``clk``, ``rst_n``
     - in
     - 1, 1
     - core clock and synchronized reset
   * - ``scan_enable``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, ``BANK_SCAN_CHAINS``
     - scan; ``scan_out`` is tied low in the RTL and stitched by the flow
   * - ``lookup_valid``, ``lookup_ready``
     - in, out
     - 1, 1
     - lookup handshake; ``ready`` is low during a tag sweep (reset or
       global invalidation) and while a row write must take the SRAM
   * - ``lookup_op``
     - in
     - 2
     - 0 memory read, 1 memory write, 2 page invalidation, 3 global
       invalidation
   * - ``lookup_entry``
     - in
     - 6
     - tracker entry
   * - ``lookup_key``
     - in
     - 52
     - translation key: requester ID (51:36), page number (35:0)
   * - ``lookup_set``
     - in
     - 8
     - set, from the hash
   * - ``result_valid``
     - out
     - 1
     - one result; no backpressure
   * - ``result_entry``
     - out
     - 6
     - tracker entry
   * - ``result_frame``
     - out
     - 40
     - page frame number
   * - ``result_status``
     - out
     - 2
     - 0 translated, 1 translation fault, 2 permission fault, 3
       invalidation done
   * - ``result_hit``
     - out
     - 1
     - the result comes from a lookup that hit, not from a fill
   * - ``result_corrected``
     - out
     - 1
     - a single-bit error was corrected in the way that hit
   * - ``result_error``
     - out
     - 1
     - a way was dropped for a parity error, a double error, or a corrected
       bit inside the tag extension
   * - ``walk_valid``, ``walk_ready``
     - out, in
     - 1, 1
     - walk handshake
   * - ``walk_id``
     - out
     - 3
     - miss register; the top adds the bank number above it
   * - ``walk_requester``, ``walk_page``
     - out
     - 16, 36
     - key of the walk
   * - ``fill_valid``, ``fill_ready``
     - in, out
     - 1, 1
     - fill handshake
   * - ``fill_id``
     - in
     - 3
     - miss register
   * - ``fill_frame``, ``fill_read``, ``fill_write``, ``fill_fault``
     - in
     - 40, 1, 1, 1
     - walk result
   * - ``write_hold``
     - out
     - 1
     - a row write has waited 16 cycles for an idle SRAM cycle; the top
       holds ``request_ready`` low and the bank holds ``lookup_ready`` low
       while it is high, so the row write takes the next SRAM cycle

Lookups take the SRAMs ahead of row writes, which use idle cycles. A row
write that finds no idle cycle for 16 cycles raises ``write_hold``, and a hit
queued behind it waits for that one write. This needs 16 lookups in a row to
one bank. In the translation run, one page of 64 lookups streamed into each
north bank behind a waiting fill still left an idle SRAM cycle at least every
fifth cycle, and ``write_hold`` never rose. A lookup of
a set whose row write is pending reads the pending row. A hit's result is shown
exactly three edges after its lookup transfer. Every memory lookup (ops 0 and
1) gives exactly one result with status 0, 1 or 2, either as a hit or when its
walk's fill arrives. Each invalidation gives one result with status 3 once its
row writes are done. Results of one bank come out one per cycle.

Prefetch tracker
----------------

.. list-table::
   :header-rows: 1

   * - Signal
     - Dir
     - Width
     - Meaning
   * - ``clk``, ``rst_n``
     - in
     - 1, 1
     - core clock and synchronized reset
   * - ``scan_enable``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, ``TRACKER_SCAN_CHAINS``
     - scan
   * - ``alloc_valid``
     - in
     - 1
     - allocate the entry shown on ``alloc_entry``; ingress sends it only
       when ``alloc_free`` allowed it
   * - ``alloc_header``
     - in
     - 128
     - header to keep (acknowledge header for configuration packets)
   * - ``alloc_stream``
     - in
     - 5
     - stream
   * - ``alloc_ordered``
     - in
     - 1
     - orders against every older entry (neither ``relaxed`` nor
       ``id_ordered``)
   * - ``alloc_kind``
     - in
     - 2
     - 0 memory request waiting for translation, 1 translation fault, 2
       configuration packet done, 3 invalidation waiting for the banks
   * - ``alloc_entry``
     - out
     - 6
     - the entry that the next ``alloc_valid`` takes, held until it is taken
   * - ``alloc_entry_next``
     - out
     - 6
     - the entry that the ``alloc_valid`` after that takes; ingress names it
       for a request decoded while ``alloc_valid`` is high
   * - ``alloc_free``
     - out
     - 3
     - free entries, counted up to 7; a commit load is counted one edge late
   * - ``result0_*`` to ``result3_*``
     - in
     - 1, 6, 40, 2, 1
     - ``valid``, ``entry``, ``frame``, ``status``, ``hit`` from each bank
   * - ``done_valid``, ``done_entry``
     - in
     - 1, 6
     - an invalidation has been done by all four banks
   * - ``fabric_valid``, ``fabric_ready``, ``fabric_tag``, ``fabric_line``
     - out, in, out, out
     - 1, 1, 6, 46
     - fabric request port register
   * - ``grant_valid``, ``grant_tag``
     - in
     - 1, 6
     - grant, always taken
   * - ``snoop_valid``, ``snoop_ready``, ``snoop_id``, ``snoop_line``
     - in, out, in, in
     - 1, 1, 4, 46
     - snoop from the top's port register
   * - ``snoop_response_valid``, ``snoop_response_ready``,
       ``snoop_response_id``, ``snoop_response_given_up``
     - out, in, out, out
     - 1, 1, 4, 1
     - snoop response port register
   * - ``commit_valid``, ``commit_ready``, ``commit_header``,
       ``commit_status``
     - out, in, out, out
     - 1, 1, 128, 2
     - commit port register
   * - ``prefetch_stop``
     - in
     - 1
     - synchronized alarm; gates the prefetch select directly
   * - ``replay_hold``
     - out
     - 1
     - one cycle of ``request_ready`` low for each pulse; pulses come only
       for lost slots of the prefetch select, and may come on consecutive
       cycles

Entry states are free, allocated, translated, requested, owned and committing.
A fault or configuration entry goes from allocated to ready to commit without
the fabric. Each entry counts its outstanding fabric requests in two bits and
keeps an ``issued`` bit, set by its first fabric request and cleared when it is
freed. The specification gives the allocation rules for ``alloc_entry`` and
``alloc_entry_next`` and the lost slots that ``replay_hold`` pays.

Pin placement
-------------

Every bank pin is on the bank's east edge on M4, so that each copy faces the
tracker or the junction. The pins lie beside the logic band above the SRAMs,
in groups sized by their pin counts.

.. list-table:: Bank pins (um, in ``u_bank0`` coordinates, east edge x 76.464)
   :header-rows: 1

   * - Group, south to north
     - Pins
     - Span of pin centres (y)
   * - ``scan_enable``, ``scan_in``, ``scan_out``
     - 17
     - 85.12 to 87.04
   * - ``clk``, ``rst_n``
     - 2
     - 89.29 to 89.44
   * - ``fill_*``
     - 48
     - 91.69 to 97.31
   * - ``walk_*``
     - 57
     - 97.40 to 104.08
   * - ``lookup_*``
     - 70
     - 106.33 to 114.59
   * - ``result_*``, ``write_hold``
     - 53
     - 116.84 to 123.04

The tracker's links to the top's pins are on its south edge in the mesh
stop's order, each bank's results on the edge that faces that bank or its
relay, and the allocation port on the west edge, which faces ingress. The
south and north pins are on M5, the west and east pins on M4.

.. list-table:: Tracker pins (um, in ``u_tracker`` coordinates)
   :header-rows: 1

   * - Edge
     - Group
     - Pins
     - Span of pin centres
   * - south
     - ``commit_*``
     - 132
     - x 4.57 to 72.16
   * - south
     - ``fabric_*``
     - 54
     - x 74.84 to 102.16
   * - south
     - ``snoop_*``
     - 52
     - x 104.84 to 131.15
   * - south
     - ``snoop_response_*``
     - 7
     - x 133.84 to 136.96
   * - south
     - ``grant_*``
     - 7
     - x 139.60 to 142.72
   * - west
     - ``alloc_*``, ``replay_hold``
     - 153
     - y 4.52 to 71.00
   * - west
     - ``result0_*``
     - 50
     - y 73.60 to 95.00
   * - west
     - ``clk``, ``rst_n``
     - 2
     - y 97.60 to 98.08
   * - west
     - ``scan_enable``, ``scan_in``, ``scan_out``
     - 37
     - y 100.67 to 116.41
   * - east
     - ``result1_*``
     - 50
     - y 5.44 to 115.50
   * - north
     - ``result2_*``
     - 50
     - x 4.91 to 65.87
   * - north
     - ``done_*``, ``prefetch_stop``
     - 8
     - x 69.28 to 77.96
   * - north
     - ``result3_*``
     - 50
     - x 81.37 to 142.33

The spans were read on the final databases of bank-eco-13 and
tracker-eco-20 (runs/closing_47). The specification (Floorplan) gives where
each partition is placed in the top.

Cycle budget
------------

Edges count from the request transfer at the request port (edge 0) to the
fabric request shown at the port.

.. list-table::
   :header-rows: 1

   * - Edge
     - South banks (``u_bank0``, ``u_bank1``)
     - North banks (``u_bank2``, ``u_bank3``)
   * - 1
     - decode, hash, allocate
     - decode, hash, allocate
   * - 2
     - dispatch queue register at the bank edge
     - dispatch relay
   * - 3
     - bank input register drives the SRAM address
     - dispatch queue register at the bank edge
   * - 4
     - SRAM read
     - bank input register
   * - 5
     - tag compare, parity and syndromes registered
     - SRAM read
   * - 6
     - way select, correction, permission, result register at the bank pin
     - tag compare, parity and syndromes
   * - 7
     - tracker result register, entry translated
     - result register at the bank pin
   * - 8
     - prefetch select, fabric request register
     - relay beside the keep-out
   * - 9
     -
     - tracker result register
   * - 10
     -
     - prefetch select, fabric request register

The limit is 14 for every hit that the interface does not exempt. The
specification (Budgets) derives it from the table: the north path of 10 edges,
at most three older hits translated with it, and one request of class 1 or 2
ahead of it. Requests translated by fills have no latency limit of their own
beyond the bound that the interface gives for them.

A snoop transfers at edge 0 into the top's port register, is registered in the
tracker's snoop register at edge 1, matched and marked in the next cycle, and
answered from the snoop response register at edge 2. The alarm is synchronized by two flops
beside the tracker's ``prefetch_stop`` input, so the select is stopped at the
third edge after the alarm rises, or the fourth when the first flop resolves
late, and no fabric request is loaded from then on.

Droop sensor
------------

The sensor is a black box on its own supply ``VDD_SENSOR``. Its model reads
the droop level from the testbench.

.. list-table::
   :header-rows: 1

   * - Pin
     - Dir
     - Width
     - Meaning
   * - ``clk``
     - in
     - 1
     - ``sensor_clk``
   * - ``threshold``
     - in
     - 18
     - alarm threshold, 200 ps setup and 100 ps hold to ``clk``
   * - ``readout``
     - out
     - 18
     - droop level, 50 to 300 ps after ``clk``
   * - ``strobe``
     - out
     - 1
     - high for one ``clk`` cycle when ``readout`` is new, every eighth cycle
   * - ``alarm``
     - out
     - 1
     - asynchronous level, high while the droop level is above ``threshold``

The model updates ``alarm`` at every rising edge of ``clk`` from the droop
level at that time, and ``readout`` with ``strobe`` every eighth edge.
