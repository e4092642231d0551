Scan and reset checks
=====================

Two simulation checks of the project's own sit beside the sign-off run, which
makes neither. The four-state check shows that the reset leaves no control
output of the block unknown. The scan shift check shows that every scan chain
of every level shifts a pattern from ``scan_in`` to ``scan_out`` in the placed
or routed netlist. Both run in Icarus Verilog, write under
``build/simchecks/``, and fail on any message or result that they do not
recognize.

.. list-table::
   :header-rows: 1

   * - Target
     - What it runs
   * - ``make fourstate``
     - the whole RTL of ``caladesi_iopt`` from an unknown start
   * - ``make fourstate-cases``
     - the same with one reset removed, which must fail
   * - ``make scan-shift-bank``, ``make scan-shift-tracker``
     - shift through the chains of one partition's database
   * - ``make scan-shift-top``
     - shift through all 58 chains from the top's ports, with the partitions'
       netlists inside
   * - ``make scan-shift-cases``
     - four bad bank inputs, each of which must fail
   * - ``make simchecks``
     - all of the above except the top

Four-state reset check
----------------------

The testbench (``tests/fourstate/fourstate_tb.sv``) takes the RTL files in
the order of the design description, with the sensor's behavioural model in
place of its black box, the SRAM and register file models, and the clock gate
model that the project keeps for its own simulations. Every register and
memory starts at X, which is Icarus's default. Before the first edge the
testbench confirms that rows of a tag SRAM, a data SRAM and a header register
file and the state of tracker entry 0 are unknown.

``clk`` runs at 1.25 ns and ``sensor_clk`` at 10 ns, offset so that no edges
meet. ``rst_n`` and ``sensor_rst_n`` are held low from time zero for exactly
the minimum lengths in the Resets table of :doc:`interface`, and ``rst_n`` is
released between two edges. From then on, at every falling edge of ``clk``
for 1,000 cycles, each of the control outputs below must be 0 or 1, and the
payload of a link must be known while its ``valid`` is high.

.. list-table::
   :header-rows: 1

   * - Control output
     - Payload checked while it is high
   * - ``request_ready``
     -
   * - ``commit_valid``
     - ``commit_header``, ``commit_status``
   * - ``fabric_valid``
     - ``fabric_tag``, ``fabric_line``
   * - ``snoop_ready``
     -
   * - ``snoop_response_valid``
     - ``snoop_response_id``, ``snoop_response_given_up``
   * - ``grant_ready``
     -
   * - ``walk_valid``
     - ``walk_id``, ``walk_requester``, ``walk_page``
   * - ``fill_ready``
     -

The link partners keep their own ``ready`` inputs low for 40 cycles after
the release and then stall one cycle in four, driven by an LFSR. A register
whose reset is missing therefore cannot be flushed by a partner that is
ready from the start. The mesh stop raises ``request_valid`` with the first
header before ``request_ready`` first rises, so that header moves in the very
first ready cycle, and the testbench checks that it does. It sends eight
headers: reads and writes that miss and hit, a read of ``IDENT``, a write of
``THRESHOLD`` and a request with IOVA bits above 47 set. The walker answers
each walk 12 cycles later with a permitted frame, the fabric grants every
request 20 cycles later, and two snoops are sent, one to the first line
requested. At the end every header must have committed with its expected
status, ``IDENT`` must read ``0xCA1D_0001``, and the walks, fills, fabric
requests, grants, snoops and responses must pair up.

The bad input is a copy of the tracker's prefetch unit in which the fabric
request register has lost its reset. ``make fourstate-cases`` cuts it from the
current RTL file, fails if the edit no longer applies, substitutes it for that
file and requires the run to fail with ``fabric_valid`` unknown.

Results
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - good RTL
     - pass, every control output known from the fourth falling edge of
       ``clk`` in reset; ``request_ready`` first high in cycle 262 after the
       release, with the first transfer in that cycle; 8 commits (5
       translated, 1 fault, 2 acknowledges), 3 walks and fills, 6 fabric
       requests and grants, 2 snoops and responses
   * - ``fabric_valid`` without reset
     - fails as required, ``fabric_valid`` unknown from the release until
       the fabric first raises ``fabric_ready``

Limits
~~~~~~

* RTL simulation is optimistic about X. An ``if`` or ``case`` on an unknown
  condition takes one branch and can give a known result that the gates
  would not. The check finds registers left unknown by the reset, not every
  path by which an unknown could reach an output in the netlist.
* The sensor model sets ``readout``, ``strobe`` and ``alarm`` to 0 at power-up,
  because the macro has no reset, so the readout crossing never sees an
  unknown from the sensor. The alarm is unknown from the first ``sensor_clk``
  edge until the core reset has reached the threshold register, and the
  minimum length of ``rst_n`` holds the alarm synchronizer in reset until
  then.
* The SRAM and register file models leave every row unknown until it is
  written, and a read of such a row returns X. The bank's reset sweep writes
  only the tag rows, so data rows stay unknown until a fill writes them.
* Icarus gives a wrong ``$isunknown`` on a concatenation of nets, so the
  testbench tests each signal on its own.

Scan shift check
----------------

The check takes an OpenROAD database through the variables ``BANK_ODB``,
``TRACKER_ODB`` and ``TOP_ODB``. Each defaults to the level's
``3_place.odb`` and follows ``SCAN_STAGE`` (for example ``SCAN_STAGE=6_final``).
``tests/scan/write_netlist.tcl`` writes each database as a Verilog netlist.

Cell models
~~~~~~~~~~~

The kit's Verilog models cover its RVT cells only. ``tests/scan/cell_models.py``
writes one library into the build folder with every cell under its RVT, LVT
and SLVT names, and each user-defined primitive once. It delays the output
of every sequential cell by 10 ps, because a zero-delay flop can race with a
clock edge that reaches its neighbour a few events later through a clock gate
or the clock tree. The kit's clock gate model is used as it is. The macros
come from the project's behavioural models.

Tracing
~~~~~~~

``tests/scan/scan_chains.py`` parses the netlists and traces each chain
backwards from ``scan_out[i]``. At a scan flop it steps from ``QN`` to ``SI``,
at a buffer from ``Y`` to ``A``, and at an inverter likewise while counting
the inversion. A partition instance in the top's netlist is entered at its
``scan_out[k]`` pin and left at its ``scan_in[k]`` pin. The trace must end at
``scan_in[i]`` of the same level. It fails on a net with no driver, on any
other cell, on a tie cell, on a loop, and on a chain that ends at another
chain's input. Every scan flop must lie on exactly one chain, and each
chain's length, first flop and last flop must equal the line of the flow's
stitch report for its level. A chain of the top that runs through a partition
is compared with the partition's report. The length and the parity (flops plus inverters,
modulo 2) of each chain come from the trace alone.

Shift
~~~~~

The generated testbench runs ``clk`` and ``sensor_clk`` together at 10 ns,
holds ``scan_enable``, ``rst_n`` and ``sensor_rst_n`` high as the shift mode
does, and ties every other input low. Each chain gets its own pseudo-random
stream from a 32-bit LFSR, with the first bit applied before the first rising
edge. Sampled at each falling edge, ``scan_out[i]`` must stay X for the first
L shifts of a chain of length L, because every flop starts unknown, and must
then equal the bit sent L shifts earlier, inverted when the parity is odd.
The run lasts 64 shifts beyond the longest chain, so the shortest chain of a
run is checked for at least 64 bits.

.. list-table:: Bad inputs, each made in the build folder from the good bank netlist
   :header-rows: 1

   * - Case
     - Change
     - Required result
   * - cut
     - ``SI`` of the middle flop of chain 0 moved to an undriven net
     - trace fails, chain 0 cut
   * - swap
     - ``SI`` of that flop exchanged with ``SI`` of a flop a quarter along
       chain 1
     - trace fails, chain 0 ends at ``scan_in[1]``
   * - report
     - stitch report altered to give chain 0 another length
     - trace fails on the report
   * - scan-enable-low
     - ``SE`` of the middle flop of chain 0 tied low
     - trace passes, shift fails on chain 0

Results
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Level and database
     - Chains
     - Flops
     - Lengths
     - Result
   * - ``iotlb_bank``, ``3_place``
     - 8
     - 2,240
     - 280 each, even parity
     - pass, 344 shifts
   * - ``iotlb_bank``, ``4_cts``
     - 8
     - 2,240
     - 280 each, even parity
     - pass, 344 shifts
   * - ``iotlb_bank``, ``5_1_grt``
     - 8
     - 2,240
     - 280 each, even parity
     - pass, 344 shifts
   * - ``prefetch_tracker``, ``3_place``
     - 16
     - 6,035
     - 377 (13 chains, odd parity) and 378 (3 chains)
     - pass, 442 shifts
   * - ``prefetch_tracker``, ``4_cts``
     - 16
     - 6,035
     - as placed
     - pass, 442 shifts
   * - ``caladesi_iopt``
     - 58
     -
     -
     - not run yet, the top is not placed

The bank and the tracker were placed again once the stitch buffered the free
scan ports, and both passed again on the new ``3_place`` databases, as did
the bank's new ``4_cts`` database with its hold buffers. The other rows come
from the runs before that change.

No chain holds an inverter, so a chain inverts exactly when its length is
odd, as 13 of the tracker's do. The bank's clock-tree netlist also passed
with the flop delay set to zero, so the delay is a precaution that no run has
yet needed.

Limits
~~~~~~

* Only shift is simulated. Capture, and the timing of the shift paths, are
  not, because every cell except the flops has zero delay. Shift timing is
  the ``shift`` mode's part of the sign-off.
* The stitch report must come from the flow run that wrote the database. A
  run that is repeated past the stitch and not yet past the chosen stage
  leaves a report that disagrees with the older database, and the check
  then fails.

Trials
~~~~~~

Before the top was placed, its floorplan database served as a trial. The 48
partition chains traced and shifted through the top's ports with the bank's
``5_1_grt`` and the tracker's ``4_cts`` netlists inside, in about two minutes
and 0.8 GB. The ten chains of the top's own logic still ended on their tie
cells, because they are stitched only after global placement, so the make
target fails on that database as it must.
