Caladesi-IOPT interface
=======================

Caladesi-IOPT is seen by its neighbours through eight valid/ready links on the
south edge, a droop sensor that it hosts, and a set of configuration registers
reached by packets on the request link. This page gives what is visible at each
port, the packet formats and the registers, and the outcome wherever two
requests can meet on one address or resource. Cycle numbers count rising edges
of ``clk``. A transfer on a link happens at the edge where ``valid`` and
``ready`` are both high. That edge is edge 0 of the transfer.

Links
-----

Every link follows the usual valid/ready rules. Once ``valid`` is high, the
payload is held and ``valid`` stays high until the transfer. ``ready`` can
change at any time and never depends combinationally on ``valid``. Every link
is registered at the boundary, and no input reaches an output without passing
a register.

.. list-table:: Top-level ports, west to east along the south edge
   :header-rows: 1

   * - Link
     - Signal
     - Dir
     - Width
     - Meaning
   * - request
     - ``request_valid``, ``request_ready``
     - in, out
     - 1, 1
     - handshake
   * -
     - ``request_header``
     - in
     - 128
     - request or configuration header (see Headers)
   * - commit
     - ``commit_valid``, ``commit_ready``
     - out, in
     - 1, 1
     - handshake
   * -
     - ``commit_header``
     - out
     - 128
     - translated header, or acknowledge header
   * -
     - ``commit_status``
     - out
     - 2
     - 0 translated, 1 translation fault, 2 permission fault, 3 acknowledge
   * - fabric request
     - ``fabric_valid``, ``fabric_ready``
     - out, in
     - 1, 1
     - handshake
   * -
     - ``fabric_tag``
     - out
     - 6
     - tracker entry that asks for ownership
   * -
     - ``fabric_line``
     - out
     - 46
     - physical line address (physical address bits 51 to 6)
   * - snoop
     - ``snoop_valid``, ``snoop_ready``
     - in, out
     - 1, 1
     - handshake
   * -
     - ``snoop_id``
     - in
     - 4
     - identifier returned in the response
   * -
     - ``snoop_line``
     - in
     - 46
     - physical line address
   * - snoop response
     - ``snoop_response_valid``, ``snoop_response_ready``
     - out, in
     - 1, 1
     - handshake
   * -
     - ``snoop_response_id``
     - out
     - 4
     - ``snoop_id`` of the snoop answered
   * -
     - ``snoop_response_given_up``
     - out
     - 1
     - 1 when the block gave up the line (see Snoops)
   * - grant
     - ``grant_valid``, ``grant_ready``
     - in, out
     - 1, 1
     - handshake
   * -
     - ``grant_tag``
     - in
     - 6
     - ``fabric_tag`` of the request answered
   * - walk
     - ``walk_valid``, ``walk_ready``
     - out, in
     - 1, 1
     - handshake
   * -
     - ``walk_id``
     - out
     - 5
     - bank number (bits 4 and 3) and miss register (bits 2 to 0)
   * -
     - ``walk_requester``
     - out
     - 16
     - requester ID
   * -
     - ``walk_page``
     - out
     - 36
     - IOVA page number (IOVA bits 47 to 12)
   * - fill
     - ``fill_valid``, ``fill_ready``
     - in, out
     - 1, 1
     - handshake
   * -
     - ``fill_id``
     - in
     - 5
     - ``walk_id`` of the walk answered
   * -
     - ``fill_frame``
     - in
     - 40
     - page frame number
   * -
     - ``fill_read``, ``fill_write``
     - in
     - 1, 1
     - read and write permission
   * -
     - ``fill_fault``
     - in
     - 1
     - the walk found no valid translation

.. list-table:: Clock, reset and scan ports, on the west edge
   :header-rows: 1

   * - Signal
     - Dir
     - Width
     - Meaning
   * - ``clk``
     - in
     - 1
     - core clock, 1.25 ns
   * - ``rst_n``
     - in
     - 1
     - core reset, active low, asynchronous at the pin
   * - ``sensor_clk``
     - in
     - 1
     - sensor clock, 10 ns, asynchronous to ``clk``
   * - ``sensor_rst_n``
     - in
     - 1
     - sensor-domain reset, active low, asynchronous at the pin
   * - ``scan_enable``
     - in
     - 1
     - scan shift
   * - ``scan_in``, ``scan_out``
     - in, out
     - ``TOP_SCAN_CHAINS``
     - scan chains of every level, listed in the specification

Headers
-------

A header is 128 bits. The field ``kind`` selects what the block does with it.
Fields not listed are carried through to the commit header unchanged.

.. list-table:: Request header
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 127:124
     - ``kind``
     - 0 memory read, 1 memory write, 8 register write, 9 register read,
       10 page invalidation, 11 global invalidation; every other value is
       reserved
   * - 123
     - ``relaxed``
     - PCIe relaxed ordering attribute
   * - 122
     - ``id_ordered``
     - PCIe ID-based ordering attribute
   * - 111:96
     - ``requester``
     - requester ID (bus, device, function)
   * - 71:64
     - ``register``
     - register number, for register reads and writes
   * - 63:0
     - ``address``
     - IOVA in bits 47 to 0; bits 63 to 48 must be zero
   * - 31:0
     - ``data``
     - register write data (overlaps ``address``)

A memory read or write is one 64-byte line. The page number is ``address``
bits 47 to 12 and the line offset bits 5 to 0. The translation key is the
requester ID and the page number (52 bits). A page invalidation removes the
translation of the key given by its ``requester`` and ``address`` fields. A
global invalidation removes every translation.

The stream of a header is its requester ID folded to 5 bits:
``requester[4:0] ^ requester[9:5] ^ requester[14:10] ^ {4'b0, requester[15]}``.

.. list-table:: Commit header and status
   :header-rows: 1

   * - Case
     - ``commit_status``
     - ``commit_header``
   * - memory request translated and permitted
     - 0
     - request header with bits 63 to 0 replaced by the physical address:
       bits 63 to 52 zero, 51 to 12 the page frame, 11 to 0 the IOVA's
   * - translation fault: ``address`` bits 63 to 48 not zero, a reserved
       ``kind``, or a fill with ``fill_fault`` set
     - 1
     - request header unchanged
   * - permission fault: read without read permission, or write without
       write permission
     - 2
     - request header unchanged
   * - configuration packet
     - 3
     - request header, with bits 31 to 0 replaced by the register value for a
       register read

The address check applies to memory requests only. Faulted requests and
configuration packets never reach the fabric. A request with address bits 63
to 48 set or a reserved kind is not looked up and sends no walk.

Configuration registers
-----------------------

Registers are 32 bits. A write to a read-only or unused register, and a read
of an unused register, is acknowledged and does nothing; an unused register
reads 0.

.. list-table::
   :header-rows: 1

   * - Number
     - Name
     - Access
     - Reset
     - Bits
   * - 0
     - ``IDENT``
     - read
     - ``0xCA1D_0001``
     - block identifier and revision
   * - 1
     - ``THRESHOLD``
     - read, write
     - ``0x0002_0000``
     - 17:0 droop alarm threshold sent to the sensor
   * - 2
     - ``READOUT``
     - read
     - 0
     - 17:0 the sensor's last readout, 31 set once a readout has arrived
   * - 3
     - ``ERRORS``
     - read, write
     - 0
     - 15:0 corrected ECC errors, 31:16 parity and uncorrectable errors,
       each saturating; any write clears both
   * - 4
     - ``ALARM``
     - read
     - 0
     - 0 alarm level after synchronization, 31:16 count of alarm rising
       edges, saturating. The core reset clears the synchronizer and the
       count, so an alarm that is high when the reset ends counts as one
       rise

Bits that the table does not list read 0, and writes to them are ignored.
A register write takes effect when its header is decoded, one edge after its
request transfer. A register read returns the value at that same edge. The
acknowledge header commits in order with the other traffic (see Ordering).

Ordering
--------

Every header produces exactly one commit. Commits keep PCIe order with these
rules, where an older header is one that was transferred on the request link
earlier:

* A header never commits ahead of an older header of its own stream.
* A header with neither ``relaxed`` nor ``id_ordered`` set never commits ahead
  of any older header.
* A configuration packet never commits ahead of any older header, and no
  younger header commits ahead of it.
* Otherwise the order is free. The block commits the oldest header that the
  rules allow.

A header commits at the edge that loads it into the commit port register,
which is the edge after which ``commit_valid`` shows it. From then on it no
longer holds its line for the snoop rules below, even while ``commit_ready``
is low. A header is loaded only once its entry is owned (or ready, for faults
and configuration packets), and a snoop can put off the load of any header,
including one on another line. Which loads a snoop cancels is given in
:doc:`specification` (Commit), and the snoop rules below hold at whatever
edge the load happens.

Prefetch, grants and snoops
---------------------------

A translated, permitted memory request issues a fabric request for its line
with ``fabric_tag`` equal to its tracker entry. The fabric answers every
fabric request with exactly one grant carrying that tag, in any order. An
entry may have up to three fabric requests outstanding. It holds its line, and
may commit, once every request that it issued has been granted and no snoop
has taken the line since its last request.

Edges of a snoop are counted from its transfer on the snoop link (edge 0),
which loads the top's snoop port register. Edge 1 loads the tracker's snoop
register, and "registered" means that register wherever a snoop budget is
given. The snoop is matched in the cycle after edge 1, against the state after
that edge, and the outcome takes effect at edge 2. For a snoop transferred at
edge e, an entry has issued a request if that request was loaded into the
fabric request register at edge e+1 or earlier, and it has committed if it was
loaded into the commit port register at edge e+1 or earlier. The snoop matches
every uncommitted entry whose line equals ``snoop_line`` and that has issued a
fabric request since it was allocated, whether that request is granted,
outstanding, or followed by a replay mark. ``snoop_response_given_up`` is 1
when any entry matches. Every matching entry, and every younger uncommitted
entry of the same stream that has issued a fabric request, is marked for
replay: it gives up its line and requests it again. A replay request is issued
only while fewer than three requests of that entry are outstanding. A marked
header commits only after a fabric request for it loaded at edge e+2 or later
has been granted.

Responses are returned in snoop order, at the earliest two edges after the
snoop transfer. A snoop is accepted every cycle while the block has room for
its responses, so ``snoop_response_ready`` held low stops the snoop link after
at most three more snoops.

Fabric requests are loaded one a cycle, in this order of classes:

#. a first request of a header translated by a walk, once such requests have
   waited 16 edges with none of them loaded (promoted)
#. replays
#. first requests of headers whose translation hit in the IOTLB (hits)
#. first requests of headers translated by a walk

Within a class the oldest goes first. The requests that waited on one walk
are translated in any order after its fill. A request of class 1 or 2 goes
ahead of a waiting hit only while no earlier such request is unpaid, as the
specification gives under Prefetch. A stall edge is an edge at which
``fabric_valid`` is high and ``fabric_ready`` low, or at which the alarm pin
was high at any time in the four cycles before it. At the ports the rules
come to the following:

* A hit's fabric request is shown at most 14 edges after its request
  transfer, counting only the edges after the transfer that are not stall
  edges. This holds for every hit, including a hit whose lookup meets the
  SRAM cycle of a row write in its bank.
* The block holds ``request_ready`` low for at most one cycle for each
  request of class 1 or 2 that goes ahead of a waiting hit, and for each stall
  edge at which a hit waits, besides the cases given under Translation and
  Resets and the room checks of ingress.
* While no edge is a stall edge, a header translated by a walk whose first
  request is the only one of class 4 waiting has it shown at most 64 edges
  after its fill transfer, whatever hits and replays arrive.

Droop alarm
-----------

While the sensor's alarm is high, no fabric request is loaded into the fabric
request register. The first edge that cannot load one is at most the fourth
edge after the alarm rises. A request already shown on the fabric link stays
until accepted. Grants, commits and snoops go on as usual, and requests
resume when the alarm falls.

Translation
-----------

.. list-table:: Outcomes at one key or one set
   :header-rows: 1

   * - Case
     - Outcome
   * - two requests with one key miss
     - the second waits on the first one's walk and takes its fill; one walk
       is sent
   * - a request on a key whose fill has been taken but not yet written
     - takes that fill; no walk is sent
   * - a miss on a key whose walk was marked by an invalidation
     - sends a walk of its own; the marked walk's fill goes only to the
       requests that waited on it and is not installed
   * - a page invalidation behind a request with the same key
     - the earlier request may commit the old frame; every later one uses a
       new walk or a later fill
   * - a fill and an invalidation of one set in adjacent cycles
     - each row write sees the other's result; an invalidated way never
       becomes valid again
   * - a fill with ``fill_fault`` set
     - every request waiting on it, and every request on its key transferred
       before the fill, commits with status 1; nothing is installed; a
       request on its key transferred at the fill's edge or later commits
       with status 1 or sends a walk of its own
   * - a fill whose ``fill_id`` names no outstanding walk
     - ignored; the walker must never send one
   * - a register write and requests before it
     - the write takes effect at decode; the ordering rules hold only for the
       acknowledge

Each set holds four translations, in ways 0 to 3. A fill that is installed
writes one way of its set, the first that these rules give:

#. the lowest-numbered way that already holds the fill's key,
#. the lowest-numbered way that the lookup which sent the walk found in error
   (see :doc:`specification`, Data words),
#. the lowest-numbered way with a tag parity error,
#. the lowest-numbered invalid way,
#. the way named by the replacement pointer of the bank.

Each bank has one replacement pointer for all of its sets. It is 0 after a
core reset and advances by one, from 3 back to 0, after each fill placed by
rule 5. Fills placed by rules 1 to 4, fills that are not installed (those of a
marked walk or with ``fill_fault`` set) and invalidations leave it where it
is. The key whose way a fill takes misses at its next lookup and sends a walk.

At most eight lookups and misses are in flight in each bank, so a miss always
finds a free miss register and never blocks a later hit in that bank. The
block holds ``request_ready`` low while any bank is full, and from a global
invalidation until every bank has swept its tags. A request can still be
taken at the edge that decodes a global invalidation, and it sees the
invalidation.

At most four invalidations are in flight. The top keeps four slots, each of
which collects the banks' answers for one invalidation, and frees a slot
once all four banks have written the tag row and reported it done, which is
when its acknowledge becomes ready to commit. ``request_ready`` is set a
cycle ahead, before the next header is decoded, so ingress counts each
request that it may take as an invalidation. While four invalidations are in
flight it therefore holds ``request_ready`` low for a request of any kind
until the oldest is done, and invalidations offered back to back are taken
four at a time. In the testbench's latency run, six page invalidations
offered at every edge in a north bank were taken at edges 0 to 3, 17 and 22,
and a hit offered behind four of them was taken at edge 17.

Resets
------

``rst_n`` resets every register of the ``clk`` domain and the threshold held
at the sensor, and ``sensor_rst_n`` every other register of the
``sensor_clk`` domain. Each is taken asynchronously at its pin, synchronized
to the clock of the registers that it resets, and applied synchronously, so
``clk`` and ``sensor_clk`` must both run while ``rst_n`` is asserted, and
``sensor_clk`` while ``sensor_rst_n`` is.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - What it clears
     - After it ends
   * - ``rst_n``
     - 41 ``clk`` cycles
     - every tracker entry, miss register, queue and link register, the
       core side of the sensor crossings, and the threshold held at the
       sensor, which returns to ``THRESHOLD``'s reset value
     - every ``ready`` of the block rises within 8 cycles, except
       ``request_ready``, which rises once every bank has written its 256 tag
       rows, within 270 cycles after ``rst_n`` rises
   * - ``sensor_rst_n``
     - 4 ``sensor_clk`` cycles
     - the sensor side of the threshold and readout handshakes, but not the
       threshold held at the sensor
     - the sensor receives ``THRESHOLD`` again, and core traffic is not
       disturbed

During a sensor reset alone the sensor goes on comparing against the
threshold last sent to it, so the alarm, ``ALARM``, the fabric requests and
``request_ready`` do not see the reset. A ``THRESHOLD`` write made during the
reset reaches the sensor after it ends.

The ports follow ``rst_n`` only after its two synchronizer flops. Each
``ready`` and ``valid`` of the block is gated with the reset of the logic
behind it, so no port accepts or offers a transfer while that logic is in
reset. Counting the first ``clk`` edge after the pin falls as edge 1, each
port below is low after the edge given and stays low until the block is
ready again. The first synchronizer flop takes the pin at edge 1, or at edge
2 when it resolves late, which moves every port one edge later.

.. list-table:: Ports after ``rst_n`` falls
   :header-rows: 1

   * - Ports
     - Low after edge
     - Low after edge, first flop late
   * - ``request_ready``, ``snoop_ready``, ``grant_ready``, ``fill_ready``,
       ``walk_valid``
     - 2
     - 3
   * - ``commit_valid``, ``fabric_valid``, ``snoop_response_valid``
     - 3
     - 4

The tracker's valids fall one edge later than the top's ports because the
tracker takes the synchronized reset through a reset register of its own,
and its logic is in reset one edge later. A transfer at the edge given in
the table or earlier is taken before the logic behind the port is reset, and
the reset then clears it. The link partners on the core side (mesh stop,
fabric and walker) are reset with the block. They drop whatever was
outstanding or transferred after the fall of ``rst_n`` and send no grant,
fill or snoop for a request made before the reset.
