Caladesi-IOPT specification
===========================

Caladesi-IOPT sits between the mesh stop of one x16 PCIe root port and the
coherent fabric of a server I/O die. It translates every inbound request
header from an I/O virtual address to a physical address, asks the fabric for
ownership of the addressed line as soon as the translation is known, and
releases the translated header once the line is owned, in PCIe order. It is
built in ASAP7 for an 800 MHz core clock and hosts the droop and thermal
sensor of the power-management team.

What is seen at the ports and registers, including every case where two
requests meet on one address or resource, is given in :doc:`interface`. The
ports between partitions and the edge at which each signal is valid are given
in :doc:`partitions`. This page describes how the block is built and derives
its budgets, sizes and margins. Figures marked as estimates rest on planned
cell counts or on the abstract SRAM models and are replaced by figures from
the flow once it has run.

Levels and names
----------------

The block is a top level with five hardened partitions and the sensor, which
is a black box.

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Planned cells
     - Macros inside
   * - top
     - ``caladesi_iopt``
     - 1
     - 11,700
     - the partitions and the sensor
   * - bank partition
     - ``iotlb_bank``
     - ``u_bank0`` to ``u_bank3``
     - 14,800 each
     - 3 ``fakeram_256x128``
   * - tracker partition
     - ``prefetch_tracker``
     - ``u_tracker``
     - 58,400 at 48 entries
     - 2 ``fakeregfile_64x64``
   * - sensor
     - ``droop_sensor``
     - ``u_sensor``
     - none
     - none

The planned sizes are those of synthesis at 48 entries (bank 14,822 and
tracker 58,429 cells at commit ``e63ea91``, top about 11,700), about 129,000
cells in all. The tracker is twice its first estimate because allocation into
any free entry keeps an age relation, stream rows and registered select flags
for every entry.

SRAMs are instantiated through the ``sram_256x128`` and ``regfile_64x64``
wrappers, clock gates through ``clock_gate`` and synchronizers through
``synchronizer``. The banks take no parameter and do not know their own
number. The top adds the bank number to walk identifiers and routes fills by
it. Widths, depths and field positions are defined once in
``rtl/caladesi_pkg.sv``.

The tracker depth ``TRACKER_DEPTH`` is the sizing parameter of the block and
may lie between 32 and 56. It is 48, in eight groups of six entries, at
which the workload run holds the commit rate with margin on seeds that were
not used to choose it (see Throughput).

Data formats
------------

Every memory request covers one 64-byte line of a 4 KiB page. The
translation key is the 16-bit requester ID above the 36-bit page number
(key bits 51:36 and 35:0). The physical address has 52 bits, the page frame
is its upper 40 bits, and the line address is physical address bits 51:6.

Bank and set
~~~~~~~~~~~~

The key is folded onto 10 bits by ``hash_of`` in the package:

.. code-block:: none

   hash = key[9:0] ^ key[19:10] ^ key[29:20] ^ key[39:30] ^ key[49:40] ^ {8'b0, key[51:50]}

Bits 9:8 of the hash select the bank and bits 7:0 the set. Given the bank,
the set and key bits 51:10, key bits 9:0 follow from the fold, so a way
stores only key bits 51:10. Bits 39:10 are kept in the tag SRAM and bits
51:40 (the tag extension) in the data word.

Tag row
~~~~~~~

A bank has one tag SRAM of 256 rows by 128 bits, one row per set. Way ``w``
occupies bits ``32w+31`` to ``32w``:

.. list-table::
   :header-rows: 1

   * - Bits within the way
     - Field
   * - 31
     - parity, chosen so that the 32 bits of the way have even parity
   * - 30
     - valid
   * - 29:0
     - key bits 39:10

An all-zero way is therefore invalid with correct parity, which is the state
that the reset sweep writes.

Data words
~~~~~~~~~~

Each way has a 64-bit word protected by a (64,57) SEC-DED code. Ways 0 and 1
are in ``data0`` (bits 63:0 and 127:64) and ways 2 and 3 in ``data1``. The
word is stored as an extended Hamming codeword, with the overall parity in
bit 0, the six check bits at the powers of two and the 57 data bits in the
other positions in order.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 63:61
     - reserved, written as zero
   * - 60:49
     - tag extension, key bits 51:40
   * - 48
     - write permission
   * - 47
     - read permission
   * - 46:33, 31:17, 15:9, 7:5, 3
     - page frame bits 39:26, 25:11, 10:4, 3:1, 0
   * - 32, 16, 8, 4, 2, 1
     - check bits 5 to 0
   * - 0
     - overall parity

A way hits when its parity is correct, its valid bit is set, key bits 39:10
match, the tag extension matches, and the syndrome of its data word is zero
or names one bit outside the tag extension. A parity error, a double error or
a single error inside the tag extension makes the way miss and is counted in
``ERRORS``. The walk that follows refills the set and overwrites the way. A
corrected single error outside the tag extension is counted and the corrected
word is used.

Units and pipeline
------------------

.. list-table::
   :header-rows: 1

   * - Unit
     - Level
     - Function
   * - ingress
     - top
     - request port register, header decode, IOVA check, hash, tracker
       allocation, configuration registers, ``request_ready``
   * - dispatch
     - top
     - a lookup queue of four entries per bank, relays where a route needs
       them
   * - lookup
     - bank
     - SRAM read, four-way compare, parity and syndromes, way select,
       correction, permission check
   * - miss handler
     - bank
     - eight miss registers, walk requests, fill install with ECC encode,
       invalidations and the reset sweep
   * - result return
     - top
     - registers from each bank to the tracker's result ports
   * - walk arbiter and fill router
     - top
     - round robin of the four banks onto the walk port, fills routed by
       ``walk_id``
   * - allocation
     - tracker
     - the entries of the next two allocations, the free count
   * - entry table
     - tracker
     - entries in eight groups of six, with line address, state, stream,
       outstanding request count, replay mark, the entry's stream row and its
       half of the age relation in flops
   * - prefetch issue
     - tracker
     - selection of one request per cycle from three classes into the fabric
       request register, lost slots and their repayment
   * - snoop unit
     - tracker
     - snoop register, line match on every entry, younger-entry replay mask
       from the age matrix, snoop response
   * - commit
     - tracker
     - selection of the oldest entry that may commit, header read from the
       register files, address substitution, commit port register
   * - sensor interface
     - top
     - threshold and readout crossings, alarm synchronizer

The edge at which each stage is registered is given in :doc:`partitions`
(Cycle budget). A south hit is translated in the tracker at edge 7 and shown
on the fabric port at edge 8. A north hit needs one dispatch relay and one
result relay beside the sensor keep-out, so it is translated at edge 9 and
shown at edge 10.

Lookups and row writes
~~~~~~~~~~~~~~~~~~~~~~

Every SRAM write is a read-modify-write of a whole row, because the macro has
no write mask. A fill writes the tag row and one data row of its set, and an
invalidation writes the tag row. Each bank has one row write pending at a
time. Any fill or invalidation of that set waits until the row is written.

Lookups take the SRAMs ahead of row writes, so a hit always gives its result
three edges after its lookup transfer. A row write uses the first cycle in
which no lookup reads. A lookup of a set whose row write is pending compares
against the pending row instead of the SRAM output. When a row write has
waited 16 cycles the bank raises ``write_hold``, ingress holds
``request_ready`` low, and the dispatch queue drains until the write gets its
cycle.

Each bank has eight miss registers. Ingress counts the lookups in flight in
each bank and accepts a request only while every bank has fewer than eight,
so a miss always finds a free miss register and never holds up a later hit in
the same bank. A miss on a key whose walk is outstanding and not marked waits
on that walk. A miss on a key whose unmarked owner has taken its fill and
whose row is not yet written takes the fill's frame, permissions and fault
into a register of its own, already filled, and sends no walk. A fault fill
writes no row, so its owner holds its key, fault and result until every
request transferred before the fill has passed the last stage: a three-bit
count per register ends the hold once the bank has taken four more lookups
or seen its queue empty, and then waits two edges of pipeline. Lookups held
back by ``lookup_ready`` are not counted, and a mark ends the hold. A page invalidation is sent to every bank behind the lookups
already queued and marks any outstanding walk for its key. A marked walk's
fill goes only to the lookups that were waiting on it and is not installed,
and a later miss on that key sends its own walk. A global invalidation
sweeps all 256 sets of every bank and marks every outstanding walk.

Configuration packets take a tracker entry like any other header. A register
write takes effect at decode and a register read samples at decode. The
acknowledge header commits in order. An invalidation is acknowledged once all
four banks have reported it done.

Ordering, prefetch and replay
-----------------------------

A header is allocated into any free tracker entry, and an age matrix records
the order of allocation. An entry is freed when it commits. Allocation never
waits for a particular entry, so an entry held by a replay holds back only the
younger headers of its own stream.

.. list-table:: Entry states
   :header-rows: 1

   * - State
     - Meaning
   * - free
     - available for allocation
   * - allocated
     - waiting for its translation, or for the banks to finish an
       invalidation
   * - translated
     - frame known, no fabric request outstanding since the last replay mark
   * - requested
     - at least one fabric request issued since the last replay mark
   * - owned
     - every fabric request granted and no replay mark since the last request
   * - committing
     - loaded into the commit port register

Fault and configuration entries go from allocated straight to ready to commit
and never reach the fabric. Each entry has a two-bit count of its outstanding
fabric requests, an ``issued`` bit that is set by its first fabric request and
cleared when the entry is freed, a replay mark, and a ``hit`` bit that says
whether its translation came from a lookup that hit or from a walk.

Allocation
~~~~~~~~~~

Ingress names the entry of a request when it decodes the request, one edge
before ``alloc_valid`` reaches the tracker, so the tracker holds the entries
of its next two allocations ahead. It shows them as ``alloc_entry``, which the
next ``alloc_valid`` takes, and ``alloc_entry_next``, which the one after it
takes. Each is either held or empty, and at every edge:

#. A held entry stays unchanged until ``alloc_valid`` takes it.
#. When ``alloc_valid`` takes ``alloc_entry``, ``alloc_entry`` takes the
   entry held in ``alloc_entry_next`` at the same edge.
#. An empty position is filled at the same edge from the entries that
   ``alloc_free`` counts as free in the cycle before the edge and that are
   not held, searched in entry
   order from the entry after the last one picked and wrapping at the top.
   ``alloc_entry`` is filled before ``alloc_entry_next``.

``alloc_free`` is the number of free entries, held ones included, counted up
to 7. A commit load at edge t frees its entry at that edge, and both the
search and ``alloc_free`` see it from edge t + 1 on, because a snoop match can
still cancel the load in the cycle before t. A freed entry can therefore be
allocated again from edge t + 3. Since the search and the count see the same
entries, the number of held entries after every edge is at least the
smaller of 2 and the count after the edge before it.

A request decoded in a cycle in which ``alloc_valid`` is high is given
``alloc_entry_next``, and otherwise ``alloc_entry``. Ingress raises
``request_ready`` only while ``alloc_free`` is at least the number of
allocations that can happen before the request's own: the one in
``alloc_valid``, the one being decoded, the one taken at this edge and the
next. The entry that it names is then always held, and rule 1 keeps it in
place until the request's own ``alloc_valid`` takes it. The search goes round
the entries in turn, so while the tracker is not full an entry is reused only
after every other free entry has been.

Age matrix
~~~~~~~~~~

Each entry has two rows of bits, one for every other entry. The age row says
which entries were allocated before it, and the stream row which of those
belong to its stream. The age relation is stored once for each pair of
entries, in the row of the higher entry. Entry e keeps bits 0 to e - 1 of its
age row in flops and reads each bit o above e as the complement of bit e of
entry o's row. Bit e of its own row is zero. The stream rows are kept whole.
Both live in the entry's own group (see Floorplan), and each group receives
the kept age bits of the other groups.

When entry e is allocated it becomes younger than every other entry. Its
kept age bits are set, and bit e of every higher entry's age row is cleared.
Its stream row takes the entries that are live and of its stream, and bit e
of every other stream row is cleared. Bits for a free entry are stale, and
every use masks them with a vector of live entries. At 48 entries the stream
rows hold 48 x 47 = 2,256 flops and the age relation 48 x 47 / 2 = 1,128.

An entry reads its rows against vectors broadcast to every group. It is the
oldest of a set when no bit of its age row meets the set, it is held back
for the commit when its stream row, or its age row in the cases below, meets
the pending entries, and it is marked by a snoop when its stream row meets the
matched entries.

Commit
~~~~~~

One header commits per cycle through three registers: the select register,
the register-file read register and the commit port register. The select
takes the oldest entry that is owned (or ready, for faults and configuration
packets), is not in the commit pipeline, and that the ordering rules of
:doc:`interface` allow. Entries in the commit pipeline count as committed for
those rules, so one stream can commit on consecutive cycles.

The rules amount to three cases. A header with ``relaxed`` or ``id_ordered``
set waits only for the older headers of its stream. A header with neither
attribute waits for every older header, because writes of different
requesters must not pass each other without the attribute that permits it.
A configuration packet waits for every older header and holds back every
younger one. The sustained workload sets ``id_ordered``, so its streams are
independent and a replay holds back only its own stream.

The commit point is the edge that loads the commit port register. The load
at edge e is cancelled when the select or read register holds an entry that
is marked at edge e - 1 or at edge e. The select may take an entry at the edge
that marks it, which keeps the snoop match off the select path, and that is
the only way for an entry marked at e - 1 to be in the pipeline at e. The
cancel finds such an entry as one that is no longer owned or ready. A
cancelled load empties the select and read registers, nothing is selected at
edge e, and the entries that were in them are selected again later, a marked
one only once it is owned again. An entry never commits, and is never freed,
with a non-zero request count.

For example, X of stream 0 is selected at edge 9, and Y of stream 1 is
selected at edge 10, the edge at which a snoop on Y's line marks it. X's
load at edge 11 is cancelled because Y was marked at edge 10, and X stays
owned. A snoop on X's line transferred at edge 10 is matched against the
state after edge 11, finds X uncommitted, marks it at edge 12 and gives the
line up.

The cancel is formed from the matches of the two pipeline entries, not from
their marks. The select takes an entry only when every older entry of its
stream is committed or already in the pipeline, so the only older entry of
its stream that can still be live is the one in the read register. A pipeline
entry is therefore marked at e only when it matches or when the read
register's entry matches, and either match cancels the load.

Each entry keeps its pending flag (live and not in the pipeline) in a flop,
loaded from the next state of its live flag and of the select and read
registers, so that the select starts from flops. The register-file address
is encoded from the select register in the cycle of the read rather than
registered with the select. The register files are read only while the
select register holds an entry, so the encoded address is always that
entry's.

Prefetch
~~~~~~~~

An entry that becomes translated with a permitted memory request asks for its
line. The prefetch select loads at most one request per cycle into the fabric
request register, in this order:

#. the oldest walk-translated first request, when promoted (see below)
#. the oldest waiting replay whose count is below three
#. the oldest first request of an entry whose translation hit (a hit)
#. the oldest walk-translated first request

Classes 1 and 2 go ahead of a waiting hit only while no request of either is
unpaid, and otherwise wait until no hit waits. Age comes from the age matrix, with one
scan for each class so that the choice of class follows the scans. Each entry
keeps in flops whether it waits for its first request and whether it waits
for a replay, loaded from its next state, so that the scans start from
flops.

The register cannot load at an edge at which ``prefetch_stop`` is high, or at
which ``fabric_valid`` is high and ``fabric_ready`` low. Each edge at which a
hit waits and either a request of class 1 or 2 is loaded or the register
cannot load is a lost slot, because the hits behind it are shown one edge
later until a request transfer left empty at the ingress, a gap, has reached
the select. The tracker keeps the lost slots that no gap has made good yet in
a debt count of three bits.

.. list-table:: Debt and repayment
   :header-rows: 1

   * - Event at an edge
     - Effect
   * - a class 1 or 2 request is loaded while a hit waits (it passes)
     - debt + 1, the request is unpaid, and the hits waiting are recorded
       as passed
   * - the register cannot load while a hit waits (a stall)
     - debt + 1, and the debt is overdue
   * - ``alloc_valid`` low in the cycle before the edge (a gap two edges
       earlier at the request port), with a debt
     - debt - 1, and the repayment count is set to 8
   * - the register could load and no hit waits (a free slot)
     - debt 0, unpaid cleared
   * - debt 0, repayment count 0, and no passed hit still waiting
     - unpaid cleared
   * - debt non-zero for 8 edges
     - the debt is overdue
   * - debt overdue and larger than the pulses of the last three edges
     - ``replay_hold`` pulses for one cycle

A gap counted at edge y stands for a request transfer at edge y - 2 that did
not happen, whose hit would have been loaded at edge y + 6 from a south bank
or y + 8 from a north bank. Once the repayment count has run down from 8 the empty
transfer has reached the select, so the hits behind the last lost slot are
back in place, and a further class 1 or 2 request may pass. A gap counted
after a lost slot always lies behind the hits that the slot delayed, so any
gap pays. Each ``replay_hold`` pulse at edge p holds ``request_ready`` low for
the cycle after it, so the request port has a gap at edge p + 2, which the
tracker counts at edge p + 4.

A pass is paid without a forced gap when a gap from ingress back-pressure or
an idle requester is counted at the edge of the pass or at one of the nine
edges after it, ten edges in all. Otherwise its debt has been non-zero for 8
edges by the ninth edge after the pass, and ``replay_hold`` pulses at that
edge. A stall is paid at once, with one forced gap for each stalled edge, so
that ingress stops taking requests for the length of the stall and the hits
that arrive after it find no backlog. The debt never exceeds five: a new pass
needs the unpaid flag clear, and once the debt is overdue every unit beyond
the pulses of the last three edges is pulsed at once, whose gaps are counted
four edges later.

A walk-translated first request is promoted when walk-translated requests
have waited 16 edges in a row with none of them loaded. The count is cleared
at every load of one. The oldest of them then goes ahead of every replay, and
passes a waiting hit as a replay does.

A request increments the entry's count and a grant decrements it. A requested
entry becomes owned when its count returns to zero.

Snoops and replay
~~~~~~~~~~~~~~~~~

A snoop's edges are counted as given in :doc:`interface` (Prefetch, grants
and snoops): edge 0 transfers it into the top's snoop port register and
edge 1 loads the tracker's snoop register. It is compared during the cycle
after edge 1 with every entry. It matches every uncommitted entry whose line
equals ``snoop_line`` and whose ``issued`` bit is set, whether that entry is
requested, owned, or already marked and waiting for its replay. The match is
made against the state after edge 1, and the results are loaded at edge 2,
together with the snoop response.

Every matching entry, and every younger uncommitted entry of the same stream
with ``issued`` set, is marked and returns to translated. The younger entries
of the stream are read from the stream rows of the age matrix. A commit load
at edge 2 is cancelled by the match, as given under Commit. An entry loaded
into the commit port register at or before edge 1 has committed, is not
matched, and the response does not give up its line on its behalf.
``snoop_response_given_up`` is 1 when any entry matched.

A marked entry keeps its count. Grants of requests made before the mark
decrement the count but cannot make the entry owned, because only the grant
that returns the count to zero after its replay does that.

Droop alarm
~~~~~~~~~~~

While the synchronized alarm ``prefetch_stop`` is high, the prefetch select
loads nothing. A request already shown on the fabric port stays until it is
accepted, grants are taken, snoops are answered and owned entries commit.
Selection resumes at the first edge after the synchronized alarm falls. The
edges of the alarm are stalls and are paid as given under Prefetch.

Budgets
-------

Hit request to prefetch
~~~~~~~~~~~~~~~~~~~~~~~

The specification's limit is 14 edges from the request transfer (edge 0) to
the fabric request shown at the port, for every hit. Edges at which the
fabric request register cannot load, because the alarm stop is high or the
fabric holds ``fabric_ready`` low, are stall edges and are not counted
(:doc:`interface`, Prefetch). The designed path takes 8 edges for the south banks and 10
for the north banks (:doc:`partitions`, Cycle budget). The select loads one
request per edge, so a north hit is shown at edge 10 plus the number of
requests loaded ahead of it after it is translated. These are:

* Older hits translated at the same edge or left over from the edge before,
  at most three. Ingress takes one request a cycle and the hit latency is
  fixed, so one south and one north hit can be translated at one edge. A page
  invalidation takes one SRAM cycle of its bank and moves the hits queued
  behind it on by one edge, so that a third hit can join them. Global
  invalidations cannot do this, because ingress holds ``request_ready`` low
  from the decode of one until every bank has swept.
* One replay or promoted walk-translated request that passes it. A second
  one passes hits only after the debt is zero and the gap that paid the first
  has reached the select, at which point the first one's delay is gone.
* Nothing for walk-translated requests of class 4, however many fills land
  together, because every hit goes ahead of them.

The worst case is 10 + 3 + 1 = 14 edges. Lost slots from a stall are paid by
forced gaps, so the hits transferred after the last forced gap find no
backlog, and the stall edges themselves are not counted.

Row writes take only SRAM cycles that no lookup wants, so a page
invalidation's row write never delays a hit behind it, and ingress holds at
most four invalidations in flight. A fill's row write that finds no idle
cycle for 16 cycles raises ``write_hold``. The 16 lookups before it are then
all in that bank, so no hit of another bank joins them at the select, and
the write takes one or two SRAM cycles, which gives a north hit at most
10 + 2 + 1 = 13 edges. The latency run (three to six page invalidations
before a hit, worst 10 edges) and the translation run (one page streamed
into each north bank behind a waiting fill, worst 10 edges) measure these
cases.

Snoop
~~~~~

Matching and marking take the cycle after edge 1, which loads the tracker's
snoop register, and the results are loaded at edge 2. The path in that cycle
runs from the snoop register through a 46-bit compare in every entry and the
stream rows of the age matrix to the entry states and the response register.
The commit load enable reads only the matches of the two pipeline entries
(see Commit), so the stream rows are not on its path. The free count takes
the commit load one edge late, so the match does not reach it.

Alarm to prefetch stop
~~~~~~~~~~~~~~~~~~~~~~

The specification's limit is 4 cycles. The alarm rises between edges 0 and 1.
The first synchronizer flop takes it at edge 1, or at edge 2 when it resolves
late, and the second flop one edge later. ``prefetch_stop`` gates the select
without a further register, so no fabric request is loaded from edge 3, or
from edge 4 in the late case. The synchronizer sits beside the tracker's
``prefetch_stop`` input, about 28 um from the sensor's alarm pin.

Throughput
----------

The specification's target is 15 commits per 16 cycles (0.9375) in a run of
hits with ``id_ordered`` set, one offered each cycle from 64 requesters with
consecutive IDs starting at a multiple of 32, which the stream fold places two
in each stream. A snoop goes every 32 cycles to a random line held by an entry
in the requested or owned state, and grants come 16 to 24 cycles (20 on
average) after each fabric request. The fabric port, ingress and the tracker
depth each bound the rate.

The fabric port carries one request a cycle. Each snoop costs about 1.4
requests, one for the matched entry and 0.4 for the younger entries of its
stream that hold lines. At most 30.6 of every 32 slots are then first
requests, so commits cannot exceed 0.956 a cycle. At the target the port is
about 98% busy, and a hit is waiting at nearly every replay load.

Ingress sets the rate that reaches the tracker, and the commit rate equals it
in steady state. ``request_ready`` is low for three reasons:

* A forced gap for each replay that passes a hit and is not paid within the
  ten edges given under Prefetch. The workload offers a request every cycle,
  so only back-pressure leaves gaps of its own, in about 2% of cycles. A
  replay finds one among its ten edges in about 1 - 0.98^10 = 18% of cases.
  Forced gaps then take 1.4 / 32 x 0.95 x 0.82 = 3.4% of cycles.
* A bank whose lookup queue or miss registers could not take two more
  requests. This depends on the order of banks in the traffic and is not
  derived here. It is taken as 2%, the share that the workload run showed on
  the earlier line of work that allocated into any free entry (66 to 84 of
  4,096 cycles on four seeds).
* Fewer than four free tracker entries. The depth is chosen so that this does
  not happen.

The first two give 1 - 0.034 - 0.02 = 0.946 commits a cycle, 0.008 above the
target. Without the ten edges in which other gaps can pay a replay, every
passing replay would cost a cycle and the bound would be 1 - 0.042 - 0.02 =
0.938, with no margin.

The depth follows from Little's law, with an entry counted from the edge that
allocates it to the edge at which it can be picked again.

.. list-table:: Designed edges of a header that is not replayed
   :header-rows: 1

   * - Event
     - South edge
     - North edge
   * - request transfer
     - 0
     - 0
   * - entry allocated (``alloc_valid`` taken)
     - 2
     - 2
   * - translated, fabric request register loaded
     - 7, 8
     - 9, 10
   * - fabric request transfer
     - 9
     - 11
   * - grant transfer, 20 edges later on average
     - 29
     - 31
   * - owned (tracker count), select, read, commit load
     - 30, 31, 32, 33
     - 32, 33, 34, 35
   * - counted free and searched
     - 34
     - 36

An entry is therefore held for 32 cycles from a south bank and 34 from a
north bank. A header whose older header of the same stream was granted later
waits for it at the commit select, about one cycle on average with 32 streams
in use. At 0.946 commits a cycle this gives 0.946 x 34 = 32 entries.

A snoop takes an entry whose remaining life is about 13 cycles on average,
since it holds its line from its fabric request to its commit. Its replay is
marked at edge 2 of the snoop, waits ``w`` cycles for the fabric port, and is
transferred, granted 20 cycles later and freed five edges after that, so the
entry lives about 28 + w - 13 = 15 + w cycles longer. The first replay of a
snoop goes at once when the last one is repaid. The others wait until the
unpaid flag clears, which takes 22 edges when no other gap comes (nine edges
to the pulse, four to the forced gap, eight of the repayment count and the
edge that clears the flag), so ``w`` is about (1 + 0.4 x 22) / 1.4 = 7 on
average. The replays add 1.4 x 22 / 32 = 1.0 entries, and the headers of their
streams that wait behind them, about one a snoop for about 15 cycles, add 0.5.

The mean is then about 34 entries. Snoops arrive at random, so the number in
flight swings by several entries, and the four free entries that ingress
needs come on top of the peaks. Of 48 entries, 44 can be in use at full rate,
10 above the estimated mean. In the workload run at 48 entries,
``request_ready`` is low for a full tracker in at most 0.4% of the cycles
(0 to 17 of 4,096 on seeds 101 to 140), as the run's count of low cycles by
cause shows, and the measured rate includes that loss.

If the workload set neither ordering attribute, every header would wait for
every older one and each replay would hold back all commits for about 25
cycles.

The testbench's workload run measures the rate over 4,096 cycles after
1,000 cycles of warm-up and prints ``FIGURE commit_rate R``. The depth is 48.
It gives 0.9495 to 0.9558 on seeds 1 to 8 and at least 0.9485 on seeds 101
to 140, which were not used to choose it. At 42 entries the same seeds give
0.9377 at worst, with the tracker full in up to 1.6% of the cycles (runs,
Commit rate, Depth at 48 entries).

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period in ``func``
     - Period in ``shift``
     - Domain
   * - core
     - ``clk``
     - 1.25 ns
     - 10 ns
     - everything except the sensor side of the crossings
   * - sensor
     - ``sensor_clk``
     - 10 ns
     - 10 ns
     - threshold and readout registers beside ``u_sensor``

The clocks are asynchronous to each other. The two modes are ``func`` and
``shift`` (``scan_enable`` high). Setup closes at SS (0.63 V, 100 C) with
40 ps of uncertainty, and hold at SS and FF with 8 ps.

Each level builds its own tree from ``clk`` and ``sensor_clk``. Every
clock gate is cloned before the tree is built, once for each cluster of its
registers (at most 24 within 20 um). Each copy is an ``ICGx8DC`` that drives
its cluster with no tree below it, and the gates hang eight to a leaf of the
tree, so that gated registers sit as deep as ungated ones and the tree
builder has little latency to balance. The tree is built from BUFx12f and
BUFx16f. A chain of BUFx16f at most 60 um apart carries each clock from its
pin to the roots of its tree, except ``clk`` at the top, and clock wires are
buffered again only beyond 60 um in a partition and 80 um at the top. In the
tracker the buffers of that chain and the tree roots are swapped to SLVT on
the routed database after its ECO. Every register waits on them alike, and
in LVT the latest port register lay past the partition's share of the clock
budget (:doc:`budgets`, Clock across levels).

SRAM and register file clock pins are kept off the tree builder's separate
macro tree and join the register tree after it is built, on a BUFx16f of
their own beside a leaf. The leaf is the free-running one of the nearest
register that writes the macro or, where that register sits behind a clock
gate, the one that drives the gate, which is a little earlier than the
writers and so keeps the write data's hold margin. A macro must never join
a gated leaf, since the gate would stop its reads.

At the top, ``clk`` runs on a trunk of its own to a branch point, which is
the last clock cell that every level shares, so common path pessimism
removal covers the whole trunk. From the branch point the clock reaches
every partition clock pin and every group of the top's registers so that
each level's port registers meet one mean arrival at SS. A partition's mean
is its clock pin's arrival plus the mean arrival at its own port registers
after the first cell on its ``clk``, measured under its sign-off
constraints, which its views record for each corner. A group's mean counts
the registers that exchange data with a partition, or all of its registers
where none does. The clock stage balances the levels on estimated wires,
and every ECO round balances them again on the extracted wires by choosing
the masters of the buffers that clock one level alone. A round first tries
only other threshold voltages of those buffers, which keep every pin and
wire, so that what it measures is what extraction reads. Where that leaves
the levels more than 3 ps apart, the masters are chosen afresh among the
pad buffers, and a level that they cannot bring within 2 ps of the latest
gets a pad of its own in front of its partition clock pin, or in front of
the pad nearest to its group of the top's registers; those nets are routed
again. After the round's routing and extraction the threshold voltages of
the same buffers are chosen once more on the new wires, with no swap taking
the worst setup or hold slack below zero, and applied to the routed
database, whose wires they leave as they are. A partition clock pin's slew
stays within its value on the routed database before the ECO.

* The trunk is a chain of BUFx16f at most 75 um apart along the ``clk``
  pin's axis. The branch point is found by trial: the trunk and the
  partition branches are built for every 2 um along that axis and timed
  with estimated wires, and the point that gives the latest partition the
  earliest mean is kept.
* The partition with the deepest own tree (the tracker) must be clocked
  first, so its clock pin hangs on the branch point by a bare wire of at most
  70 um, which keeps its clock slew within the limit.
* Every other partition clock pin has a chain of BUFx16f at most 75 um apart,
  starting beside the branch point.
* A tap beside the branch point drives one chain for each group of the top's
  registers. The groups are halves of the registers' bounding box, split
  until none is wider than 100 um, and the tree builder builds each group's
  tree at the end of its chain. Delay buffers that the tree builder adds to
  balance these trees against each other are removed.
* Every level but the latest is then delayed by buffers of 17 to 40 ps at SS
  in its branch until its mean lies within 2 ps of the latest level's.

The nets between the top's clock buffers are routed on M5 to M7, and the
leaves on the signal layers. The clock stage assumes straight wires, and a
branch to an east bank crosses the sensor. On M4, which the keep-out blocks
and the channel signals fill, the branch to ``u_bank3`` went round the
sensor (131 um of wire for 70 um, 39.3 ps against 10.7 ps estimated), and
the pads then held every level to its late mean. On M6 it crosses the
sensor.

The limits on the clock arrival at the port registers are derived in
:doc:`budgets` (Clock across levels).

Crossings
~~~~~~~~~

Four signals cross between the domains, all in ``sensor_interface``:

* The threshold goes from the core to the sensor side through a toggle
  handshake. The core side changes its held data only together with its
  request toggle and only while the handshake is idle (toggle equal to the
  synchronized acknowledge). The sensor side takes the held data when its
  synchronized copy of the toggle differs from its acknowledge.
* The readout goes from the sensor side to the core through a toggle handshake
  of the same form in the other direction. The sensor side captures a readout
  at each strobe and sends the latest one when its handshake is idle.
* The alarm is a level from the sensor macro, synchronized by two flops
  beside the tracker.
* The synchronized core reset goes to the sensor side through a two-flop
  synchronizer of its own, which clears only the threshold register.

Each side recovers from a reset of the other side alone. After a core reset
the core side sends and takes nothing for 32 cycles, which is longer than
three ``sensor_clk`` periods plus the return synchronizer, so any toggle from
before the reset has been answered before the core side compares. During
that interval its readout receiver adopts the sensor side's toggle, so a
transfer left over from before the reset is not taken as new.

The sensor side keeps an ``alive`` flag, the synchronized sensor reset
registered once, which the core side synchronizes. The flag falls at the
first edge of a sensor reset and the handshake state is cleared from the
second edge, so the core side sees the flag fall before any toggle moves. The
flag rises one ``sensor_clk`` cycle after the reset ends. While the core side
sees the flag low, or is still settling after its own reset, it sends nothing
and its readout receiver adopts the sensor side's toggle, so no transfer from
before either reset is taken as new. It sends ``THRESHOLD`` again once the
link is up.

The sensor side's threshold register drives the sensor's threshold pins, and
the macro, which has no reset, compares against it at every ``sensor_clk``
edge. If the sensor reset cleared it, the alarm would rest on
``THRESHOLD``'s reset value for the length of that reset, so the register is
reset with ``THRESHOLD`` instead. The core reset, synchronized again to
``sensor_clk``, returns it to ``THRESHOLD``'s reset value, and a sensor reset
leaves it as it is. It loads only together with a move of its acknowledge
toggle, so it takes nothing while the sensor side is in reset. At power-up it
holds the reset value from the first ``sensor_clk`` edge after both resets.

Core reset
~~~~~~~~~~

``rst_n`` is synchronized by two flops in the top (``reset_synchronizer``) and
applied as a synchronous reset to the top's registers. Each partition
re-registers it once, because no ASAP7 scan flop has an asynchronous reset.
The reset clears every core-domain register listed in :doc:`interface`
(Resets), including the toggles of the core side of both handshakes, and the
sensor side's threshold register (see Crossings). Each ``ready`` and ``valid``
of the block is gated with the reset of the logic behind it: the top's readys
and ``walk_valid`` with the synchronized reset, and the tracker's valids with
the tracker's reset register. A port therefore falls at the edge at which the
logic behind it enters reset, one edge before its own register is cleared, and
:doc:`interface` (Resets) gives that edge for each port. The held threshold
data has no reset: a reset may leave the toggle where it was, and the sensor
side may still be taking the data of the last move, so the held data changes
only together with a send. The link partners are reset with the block.

After release, each bank sweeps its 256 tag rows to zero, one row a cycle,
which takes about 270 cycles including the reset pipeline, and
``request_ready`` rises once every bank has finished. The threshold is sent
again 32 cycles after release, long before the first register write can
arrive. The threshold register's reset ends at most three ``sensor_clk``
edges (30 ns) after the core's, so it is over before that transfer reaches
the sensor side.

The minimum length of ``rst_n`` is 41 ``clk`` cycles, derived as follows:

#. The reset is asserted and released through the same stages (two
   synchronizer flops in the top, one register in each partition), so these
   stages delay it without shortening it. The first synchronizer flop can take
   the falling pin one edge late and the rising pin on time, so a pin held low
   for N cycles gives every core register at least N - 1 reset edges.
#. One reset edge clears every core register, including the link registers
   at the ports and between partitions, because every register uses the
   synchronous reset. No link is ready while any part of the core is in
   reset, so the one-edge skew between the top and the partitions moves
   nothing. The logic alone therefore needs two cycles.
#. The core side's threshold toggle is held at its reset value during the
   reset and for the 32-cycle settling interval after it, so the settling
   interval, not the reset, covers the sensor side's handshake.
#. Counted from the fall of the synchronized core reset, the threshold
   register's synchronizer takes it within one ``sensor_clk`` period
   (10 ns). This holds also when its first flop loses an edge, because a
   lost edge lies within the capture window of the fall. The register is
   reset two edges later (30 ns), the sensor compares against the reset
   value at the next edge (40 ns), and the alarm, which has no timing arc,
   is taken to settle within the following period (50 ns, 40 ``clk``
   cycles).
#. The alarm synchronizer is held in reset meanwhile and first samples the
   alarm at the edge after the last reset edge, which by item 1 is at least
   N cycles after the synchronized reset falls. N = 41 (51.25 ns) leaves
   1.25 ns for the capture windows and the wires, so ``ALARM`` counts no rise
   from before the reset, and at power-up the alarm is known before it is
   first sampled.
#. The core side's threshold toggle returns to its reset value at the first
   reset edge, a cycle after the synchronized reset reaches the register's
   synchronizer, so the sensor side takes any such move while the register
   is still in reset and keeps the reset value rather than the held data.

Sensor reset
~~~~~~~~~~~~

``sensor_rst_n`` is synchronized by two ``sensor_clk`` flops and applied
synchronously to the sensor side of both handshakes, but not to the threshold
register, so the sensor goes on comparing against the programmed threshold
throughout the reset. The alarm, ``ALARM``, the prefetch select and
``request_ready`` therefore do not see a sensor reset. The sensor side
receives ``THRESHOLD`` again once the link is up (see Crossings), which also
delivers a write that the reset cut short.

The minimum length is 4 ``sensor_clk`` cycles. The synchronizer delays the
reset without shortening it, except by the one edge that its first flop can
lose at assertion, so a pin held low for 4 cycles gives at least 3 reset
edges. The sensor side needs two of them, one for the ``alive`` flag to fall
and one to clear the handshake state, and the third is margin. The flag falls
at the first reset edge and rises one cycle after the last, so it stays low
for at least 3 ``sensor_clk`` cycles (30 ns, 24 ``clk`` cycles), which the
core side's synchronizer sees without difficulty.

Scan
~~~~

Scan is full scan. SDFHx1 flops are swapped in by an odb script after the
floorplan, and chains are stitched by location after global placement. A chain
holds at most 400 flops of one clock domain and never ends on the first flop
of a synchronizer. Every chain of every level is brought out to the top's
``scan_in`` and ``scan_out`` ports. The counts are 8 chains per bank, 18 in
the tracker and 10 in the top, 60 in all (``TOP_SCAN_CHAINS``). The tracker
has 7,190 flops at 48 entries, which 18 chains of 400 hold with 10 to spare,
so a deeper tracker would need more scan ports. Clock gates take ``scan_enable`` on
their SE pin, and the SRAM chip enables are held off while ``scan_enable`` is
high.

Floorplan
---------

Utilization is defined as standard-cell area, tap cells included, divided by
the core area less the macros, their halos and keep-outs. The starting
figures of the specification (banks 53%, tracker 48%) apply after scan
insertion and before timing repair, and the flow sets each partition's core
from them. ``flow/scripts/floorplan.py`` derives every size below from the
synthesized netlists of both partitions and prints the derivation in the
level's ``floorplan.txt``. The outline and the partition sizes here are from
the syntheses of the 48-entry tracker and the bank at commit ``e63ea91``,
and the positions in the placement tables below were read from the final
databases of bank-eco-13, tracker-eco-20 and top-eco-30
(runs/closing_47). The floorplan check measures them on each build.

Outline
~~~~~~~

The four banks stand in the corners, the tracker between the two south banks
and the junction between the two north banks, so the die is

   W = 2 Wb + Wt + 2 c + 2 m

   H = s + 2 Hb + c + 2 m

for banks of Wb x Hb, a tracker Wt wide, channels of c = 10.8 um, a south
band of s = 8.64 um and a margin of m = 2.16 um between the core and the die
edge. The sensor sits on the tracker's north edge, 2.16 um above it with its
5 um keep-out in between, so its centre lies at m + s + Ht + 2.16 + 5 + 11 um.
Within 15 um of the die centre H / 2, this gives Ht <= Hb - 2.08 um. The
tracker takes the tallest height on the 2.16 um placement grid that is one
row (0.27 um) below that bound, which is Hb - 4.32 um, because the sensor's
origin is snapped to the rows.

Each partition's width then follows from its height. Its core must hold the
scanned cell area and the tap cells at the target utilization, plus the area
that the macros and their 2.16 um halos block. The script steps the bank
height over the placement grid from the SRAM column upwards and keeps the
height whose die ratio is nearest 1.2. The ratio falls by about 0.04 for each
step, so the result lies within about 0.02 of 1.2.

.. list-table:: Outline near 1.2:1 (um, die sizes)
   :header-rows: 1

   * - Bank
     - Tracker
     - Die
     - Ratio
     - Die area (um2)
   * - 78.192 x 123.120
     - 149.904 x 118.800
     - 332.208 x 270.000
     - 1.230
     - 89,696
   * - 76.464 x 125.280
     - 147.312 x 120.960
     - 326.160 x 274.320
     - 1.189
     - 89,472
   * - 75.168 x 127.440
     - 144.720 x 123.120
     - 320.976 x 278.640
     - 1.152
     - 89,437

The second row is used. The die area hardly depends on the bank height, and
a deeper tracker widens and raises the die together. The same script on a
56-entry tracker (76,139 cells and 9,002 flops as synthesized from commit
``0097f2d`` with only the depth and group size changed) gives banks of
70.848 x 131.760 um, a tracker of 177.120 x 127.440 um and a die of
344.736 x 287.280 um, 99,036 um2. That is above the die area goal of
96,000 um2, and its flops would need 23 scan chains against the 18 that the
scan ports provide, so the goal and the scan ports hold the depth chosen
here but not every depth up to 56.

.. list-table:: Partition sizes from synthesis
   :header-rows: 1

   * - Figure
     - Bank
     - Tracker (48 entries)
   * - Cells as synthesized
     - 14,822
     - 58,429
   * - Flops
     - 2,262
     - 7,190
   * - Cell area with scan flops (um2)
     - 2,134.4
     - 7,878.3
   * - Tap cells, estimated (um2)
     - 53.2
     - 89.8
   * - Macros and halos (um2)
     - 5,002.4
     - 634.6
   * - Die (um)
     - 76.464 x 125.280
     - 147.312 x 120.960
   * - Core (um, 1.08 um inside the die)
     - 74.304 x 123.120
     - 145.152 x 118.800
   * - Utilization of the free core
     - 52.8%
     - 48.0%

Top-level placement
~~~~~~~~~~~~~~~~~~~

The table gives the lower-left corners that ``flow/scripts/macro_place.tcl``
sets, in um from the south-west die corner.

.. list-table:: Top-level placement
   :header-rows: 1

   * - Item
     - Size
     - Lower left
     - Orientation
   * - die
     - 326.160 x 274.320
     - 0, 0
     -
   * - ``u_bank0``
     - 76.464 x 125.280
     - 2.160, 10.800
     - R0
   * - ``u_bank1``
     - 76.464 x 125.280
     - 247.536, 10.800
     - MY
   * - ``u_bank2``
     - 76.464 x 125.280
     - 2.160, 144.744
     - MX
   * - ``u_bank3``
     - 76.464 x 125.280
     - 247.536, 144.744
     - R180
   * - ``u_tracker``
     - 147.312 x 120.960
     - 89.424, 10.800
     - R0
   * - ``u_sensor``
     - 18 x 22
     - 154.062, 139.072
     - R0
   * - sensor keep-out
     - 28 x 32
     - 149.062, 134.072
     -
   * - junction
     - 168.912 wide
     - 78.624, 131.760
     -

The die is 326.160 by 274.320 um, an aspect ratio of 1.19 with the long edge
south, and 89,472 um2. The north banks are placed one 2.16 um grid step below
the top of the core, because a mirrored copy moves up onto its tracks when
it is placed. The channel between the rows is therefore 8.664 um, and
4.296 um remain above the north banks.

The region between ``u_bank2`` and ``u_bank3`` above the tracker is the top's
own logic region, the junction. It holds the sensor at its south end, the
north relays, the sensor interface, the configuration registers and
decoupling cells. Every other gap between partitions is a channel of at most
12 um. The port registers sit in the south band and in the channels beside
the tracker.

.. list-table:: Gaps (um)
   :header-rows: 1

   * - Gap
     - Width
   * - ``u_bank0`` to ``u_tracker``, ``u_tracker`` to ``u_bank1``
     - 10.8
   * - south row to north row, beside the junction
     - 8.664
   * - ``u_tracker`` to the sensor keep-out
     - 2.312
   * - die edge to the south row
     - 10.8
   * - die edge to the west and east banks
     - 2.16
   * - north banks to the die edge
     - 4.296

The sensor's body centre is at (163.062, 150.072), 12.91 um from the die
centre (163.080, 137.160), within the 15 um that the specification allows.
The keep-out is 5 um on every side. It is a hard placement blockage and a
routing blockage on M1 to M5, and the sensor's pins are on M6. The north
banks' pins face the junction at its south corners, beside the tracker's
north pins, so their results reach the tracker without passing the keep-out.

Bank partition
~~~~~~~~~~~~~~

The SRAMs (16.72 x 84 um each) stand upright on the core's south edge with
their pins on their west edge in R0. Seen in ``u_bank0`` from west to east,
the bank contains ``data0`` (MY, pins east), the west logic column,
``data1`` (R0, pins west), the tag SRAM (MY, pins east) and the east logic
column. Above the SRAMs the logic forms one band across the bank, beside the
SRAMs' address and control pins, and every bank pin lies on the east edge
beside that band. No macro's pins face another macro.

.. list-table:: Bank macro placement (um, in ``u_bank0`` coordinates)
   :header-rows: 1

   * - Macro
     - Lower left
     - Orientation
   * - ``data0``
     - 1.296, 2.160
     - MY
   * - ``data1``
     - 31.104, 2.160
     - R0
   * - tag
     - 47.952, 2.160
     - MY

``data1`` and the tag SRAM stand back to back and share one halo between
them. The logic width left between the halos (17.320 um) is split between
the two columns, x 20.18 to 28.94 um and x 66.83 to 75.38 um, and the band
spans y 88.32 to 124.20 um. In a first 48-entry outline the SRAMs were
centred, which split the logic into two bands 88 um apart and cost 77 ps of
setup slack at placement (bank-5 against bank-6).

Tracker partition
~~~~~~~~~~~~~~~~~

The two 64x64 register files (8.36 x 28 um each) stand back to back on the
tracker's south edge under the commit header pins, which their read data
drives. The low half (R0) faces west and the high half (MY) east. Their
lower-left corners are (29.376, 2.160) and (38.016, 2.160). At the middle of
the south edge they had blocked M2 and M4 across the centre line
(tracker-9), where the age bits cross.

The entries are kept in eight groups of six. Each group holds its entries'
lines, snoop match, stream rows and kept age bits, and its share of the
prefetch and commit selects and of the commit cancel, so that each entry is
placed together. Only broadcasts, kept age bits and group results cross the
partition. The result ports are on the west, east and north edges and the
fabric, snoop and commit ports on the south edge. :doc:`partitions` gives
each partition's pin spans.

At 48 entries the placed tracker (tracker-15) fills 48.6% of its free core
by the floorplan check,
and its worst setup slack at SS with ideal clocks is +6.7 ps. Its 7,190
flops are stitched into 18 scan chains.

Pins
~~~~

Every wide bus is on the south edge in the mesh stop's order from west to
east. The pins are on M5 (vertical, 0.048 um pitch) and are spread over
x = 2.16 to x = 324.00 in groups sized by their pin counts, 2.16 um apart.

.. list-table:: South edge pins
   :header-rows: 1

   * - Order
     - Link
     - Pins
     - Span (um)
   * - 1
     - request
     - 130
     - 2.46 to 82.86
   * - 2
     - commit
     - 132
     - 85.64 to 167.34
   * - 3
     - fabric request
     - 54
     - 170.12 to 203.15
   * - 4
     - snoop
     - 52
     - 205.93 to 237.71
   * - 5
     - snoop response
     - 7
     - 240.49 to 244.24
   * - 6
     - grant
     - 8
     - 247.02 to 251.39
   * - 7
     - walk
     - 59
     - 254.17 to 290.32
   * - 8
     - fill
     - 50
     - 293.10 to 323.68

The 492 pins over 321 um lie about 0.62 um apart within a group, about 13
M5 tracks. The request pins lie below ``u_bank0``, next to ingress. The
commit to grant pins lie below the tracker, which holds their port
registers, and the channels beside it, and the grant pins reach under the
west edge of ``u_bank1`` (x 247.54). The walk and fill pins lie below
``u_bank1``, next to the walk arbiter and fill router.

``clk``, ``rst_n``, ``sensor_clk``, ``sensor_rst_n``, ``scan_enable`` and the
60 ``scan_in`` and ``scan_out`` pairs (125 pins) are on the west edge, on M4.
The banks cover the rest of that edge, so the 120 scan data pins are placed
in the south band (y 0.49 to 8.08) and the other five in the channel between
the rows (y 137.34 to 143.44).


Power
-----

Partitions carry their own grid up to M6, with supply pins on M6, and route
signals on M2 to M6. The top routes signals up to M7 and carries the VDD and
VSS mesh on M8 and M9, fed from bumps at a 40 um pitch for each rail. Via
stacks through M7 connect the mesh to the partitions' M6 pins. The sensor is
supplied by the separate net ``VDD_SENSOR`` from its own bump above it. The
sensor's own grid covers its body and keep-out with M7, M8 and M9 straps that
alternate ``VDD_SENSOR`` and ``VSS``; ``VDD_SENSOR`` has its pins on its M9
straps, and the sensor's ground reaches the top's ``VSS`` through the top's M6
straps at the edge of the keep-out. The top's own straps carry only ``VDD``
and ``VSS``.

The specification allows a static IR drop of 2% per rail, sensor supply
included. Because the drops of the two levels add, 1.5% is given to the top
mesh and 0.5% to the grid inside each partition. At 0.7 V that is 10.5 mV for
the top and 3.5 mV for a partition. The top takes the larger share because it
carries the whole block's current from the bumps, while a partition's rails
run at most about 100 um from a via stack. The sensor's 1 mA on its own bump
is far inside its 2%.

.. list-table:: Power estimate
   :header-rows: 1

   * - Part
     - Estimate (mW)
   * - 12 bank SRAMs at 3 mW
     - 36
   * - 2 tracker register files at 1.5 mW
     - 3
   * - sensor, 1 mA at 0.7 V
     - 0.7
   * - logic and clock
     - 60
   * - total
     - 99.7

The total is about 100 mW, or 1.21 W/mm2 over the 0.0826 mm2 die at 42
entries (1.12 W/mm2 over the 0.0895 mm2 die at 48), and about 140 mA per rail at 0.7 V. Shared out by the synthesized
cell counts (about 116,000 in all), a bank draws about 16 mW (9 mW of SRAM
and 7 mW of logic), the tracker about 29 mW (3 mW of register files and
26 mW of logic, about 1.9 W/mm2 over its 0.0153 mm2) and the top's own logic
about 6 mW. The tracker is therefore the densest level, and its grid carries
about 41 mA at 0.7 V within its 0.5% share. Sign-off's IR drop check takes
the switching activity from the workload run, not from these estimates.

Droop sensor views
------------------

The sensor belongs to another team, and the block carries only its views,
written by ``views/make_sensor_views.py`` from the specification's figures.

.. list-table::
   :header-rows: 1

   * - View
     - Content
   * - LEF
     - 18 x 22 um block, pins on M6 (``clk`` and ``threshold`` on the west
       edge, ``readout``, ``strobe`` and ``alarm`` on the east edge),
       ``VDD_SENSOR`` and ``VSS`` straps on M6, obstruction on M1 to M5 over
       the whole body
   * - Liberty
     - SS, TT and FF, ``clk`` at 10 ns, ``threshold`` setup 200 ps and hold
       100 ps, ``readout`` and ``strobe`` 50 ps (FF) to 300 ps (SS) after
       ``clk``, ``alarm`` without a timing arc, 0.7 mW from ``VDD_SENSOR``
   * - simulation model
     - droop level read from the testbench, ``alarm`` updated at every ``clk``
       edge, ``readout`` with ``strobe`` every eighth edge

The 5 um keep-out is added by the floorplan script, not the LEF, so that the
view matches the sensor's own abstract.

Protocol models
---------------

The snoop, grant and replay rules and the tracker pipeline are model-checked
with Rumur before the tracker RTL is written, and ``make model`` runs the
models outside CI. The message model (``model/tracker_messages.m``) has three
entries, two streams, two lines and up to three outstanding requests per
entry. Its invariants state that an owned entry agrees with the fabric's
record of the owner and that each entry's count matches its requests in
flight.

Verification
------------

The testbench (``tb/caladesi_tb.sv``) drives the block through models of the
mesh stop, the fabric and the walker and checks every port against a
reference model of :doc:`interface`. The sign-off's bench check runs it
twelve times, once for each run below, which is the most that it runs. Every run ends with the register
reads of ``ERRORS`` and ``IDENT`` and fails on any check that fired.

.. list-table::
   :header-rows: 1

   * - Run
     - Content
   * - ``workload``
     - the sustained workload of Throughput, which prints ``commit_rate``
   * - ``replay``
     - snoops on requested and owned entries, stale grants, counts at three,
       a grant and a mark at one edge, replays ahead of first requests and
       among hits, the repayment window, a snoop at the commit load of a
       stream pair, snoops during the alarm and on committed headers
   * - ``alarm``
     - alarms over a backlog of translated requests, short alarms, and an
       alarm of one sensor cycle among hits, which prints
       ``alarm_to_stop_cycles``
   * - ``translation``
     - shared walks, invalidations passing walks, a fill and an invalidation
       of one set in adjacent cycles, faults, permissions, full sets, row
       writes held behind hits, seven and eight walks in one bank, a second
       request on a walked key at every edge from eight before its fill to
       fourteen after it (``fill_window_cases``: an idle south and north
       bank, a bank with a hit at every edge, and a page invalidation of
       another key of the set one edge after the fill, with and without
       ``fill_fault``), and the replacement order from a core reset in one
       set of every bank
   * - ``config``
     - register access rules, alarm and readout registers, configuration
       packets among traffic
   * - ``backpressure``
     - random back-pressure on every link, and ``fabric_ready`` low for eight
       cycles among hits
   * - ``errors``
     - single and double errors and tag parity errors in every way of every
       bank
   * - ``reset_core``
     - core resets in mid-traffic, with every valid of the block high, with
       every input link valid and every ready high, with every port high at
       the fall, and in each cycle of the threshold, alarm and readout
       crossings
   * - ``reset_sensor``
     - sensor resets in each cycle of the crossings, among hits, during a
       ``THRESHOLD`` write, and with register accesses in the first cycle
       after them
   * - ``reset_both``
     - both resets together and one inside the other, in each
       ``sensor_clk`` cycle of the threshold and readout crossings, and in
       each ``clk`` cycle of an alarm rise through its synchronizer
   * - ``latency``
     - hits of each bank, hits of four banks landing together, walk-translated
       requests among hits, and row writes among hits in every bank
   * - ``ordering``
     - the order rules, cancelled commit loads, ordered headers below held
       ones, allocation while commits free entries

Every hit of every run is measured. Its figure is the number of edges after
its request transfer up to the edge that loads its fabric request, leaving out
the stall edges that :doc:`interface` defines, and it must not exceed 14. An
unknown alarm level in the reference model counts as high. Each run prints the
worst figure as ``hit_to_prefetch_cycles``.

The reset runs sample every ``ready`` and ``valid`` of the block after each
edge of every core reset against the table in :doc:`interface` (Resets).
The RTL's first synchronizer flop never resolves late in simulation, so the
first column applies, and each port must also be high after the edge before
its own in at least one reset in mid-traffic. In the case with every input
link valid as ``rst_n`` falls, the mesh stop, fabric and walker keep their
links up for six edges after the fall. Any transfer after the table's edge fails, and
nothing taken after the fall may commit, walk or reach an entry after the
reset.

``make late-first-stage`` builds the testbench with a synchronizer model in
place of ``synchronizer``, in which the first flop takes a change of its
input one edge late at random, half of the time. Every synchronizer of the
block, the reset synchronizers included, is replaced. The target runs the
three reset runs with ``+first_stage_late``, under which the second column
applies, and the crossing test of ``sensor_interface``
(``tb/unit/top_sensor_crossing_tb.sv``), which places resets of either side
or both at random points of 300 threshold transfers. It fails unless the
alarm synchronizer has taken a change late in every run, and the reset
synchronizer of each reset that a run places has done so too.

The reset runs start from random register and memory contents. At power-up
they hold ``rst_n`` for 41 ``clk`` edges and ``sensor_rst_n`` for 4
``sensor_clk`` edges, and offer a request and a snoop in the first cycle after
the core reset. Every later core reset lasts 41 ``clk`` cycles and every later
sensor reset 40 ns unless the table below gives another length. The table
gives the case that tests each clause of the reset requirements.

.. list-table:: Reset tests
   :header-rows: 1

   * - Clause
     - Run
     - Directed case
     - What it asserts
   * - core reset alone in mid-traffic
     - ``reset_core``
     - the first two loops of ``run_reset_core`` (random points, every valid
       high), ``inputs_up_at_reset``, and up to 24 more resets alternating
       ``ports_up_at_reset`` (every port high at the fall) with
       ``inputs_up_at_reset`` until each port has been high after the edge
       before its own
     - every port and commit against the reference model, the traffic drains
       after the reset, and nothing taken after the fall commits or walks
   * - sensor reset alone in mid-traffic
     - ``reset_sensor``
     - the threshold loop of ``run_reset_sensor`` (traffic and changing droop
       levels) and ``sensor_reset_among_hits`` (4 and 12 cycles)
     - ``ALARM`` follows the threshold written before the reset, and among
       hits the ``ALARM`` value, the fabric requests and ``request_ready`` do
       not change
   * - access in the first cycle after a core reset
     - ``reset_core``, ``reset_both``
     - ``core_reset`` with ``queue_core_accesses`` and ``check_first_access``,
       and case 0 of the first loop of ``run_reset_both``
     - a request and a snoop are offered in that cycle, the request's key
       (remapped during the reset) walks, ``THRESHOLD`` reads its reset value
       and the snoop is answered as the model gives
   * - access in the first cycle after a sensor reset
     - ``reset_sensor``
     - ``access_after_sensor_reset``
     - ``READOUT`` and ``ALARM`` reads and a ``THRESHOLD`` write are taken at
       consecutive edges from the second edge after the release, ``READOUT``
       shows the last readout, ``ALARM`` is unchanged, and the new threshold
       reaches the sensor
   * - minimum length of the core reset alone
     - ``reset_core``
     - ``core_reset``, 41 ``clk`` cycles from a random phase, in every case of
       the run
     - the core reset rows of this table hold after a reset of that length
   * - minimum length of the sensor reset alone
     - ``reset_sensor``
     - ``sensor_reset`` (40 ns from a random phase) in the crossing loops, and
       4 cycles in ``sensor_reset_among_hits``, ``access_after_sensor_reset``
       and ``sensor_reset_across_alarm``
     - the sensor reset rows of this table hold after a reset of that length
   * - both resets together at minimum length
     - ``reset_both``
     - case 0 of the first loop of ``run_reset_both`` (both pins fall
       together), cases 1 and 2 (one inside the other) and the two crossing
       loops
     - after each, the first accesses as after a core reset, and a
       ``THRESHOLD`` write then gives the ``ALARM`` level and count and
       ``READOUT`` a readout as the model gives
   * - random start state
     - ``reset_core``, ``reset_sensor``, ``reset_both``
     - power-up in the run selection, with ``+verilator+rand+reset+2`` and
       both resets at their minimum lengths
     - every ``ready`` and ``valid`` is low from the fifth edge of the reset,
       a request and a snoop are offered in the first cycle after it, and the
       first commits, ``IDENT``, ``ALARM`` and ``READOUT`` read as the model
       gives
   * - core reset in each cycle of the threshold crossing
     - ``reset_core``
     - the loop over 40 ``clk`` offsets after a ``THRESHOLD`` write, with
       ``check_reset_threshold``
     - ``ALARM`` reads zero at a droop level above every value written and
       below ``THRESHOLD``'s reset value
   * - core reset across the alarm synchronizer
     - ``reset_core``
     - the loop over 49 ``clk`` offsets, from 41 cycles before to 7 after the
       alarm rises
     - ``ALARM`` reads level 1 after the reset while the alarm stays high
   * - core reset after an alarm against a written threshold
     - ``reset_core``
     - ``core_reset_in_sensor_cycle``: ``THRESHOLD`` 0x100 at droop level
       0x200, then a core reset from each of the eight ``clk`` edges of a
       ``sensor_clk`` cycle
     - ``ALARM`` reads 0 after each, since the level is below
       ``THRESHOLD``'s reset value
   * - core reset in each cycle of the readout crossing
     - ``reset_core``
     - the loop over 64 ``clk`` offsets from a readout strobe
     - ``READOUT`` after the reset shows a readout taken at the strobe edge
       and after the release (``check_stamp``, ``check_fresh_stamp``)
   * - sensor reset in each cycle of the threshold crossing
     - ``reset_sensor``
     - the loop over 8 ``sensor_clk`` offsets after a ``THRESHOLD`` write, in
       two phases, and ``threshold_during_sensor_reset``
     - ``ALARM`` follows the written threshold after the reset, and a
       threshold written during a long reset is taken only after it ends
   * - sensor reset across the alarm synchronizer
     - ``reset_sensor``
     - ``sensor_reset_across_alarm``, 57 ``clk`` offsets from 60 ns before to
       10 ns after the sensor takes the raised level
     - ``ALARM`` counts exactly one rise, reads high and then low
   * - sensor reset in each cycle of the readout crossing
     - ``reset_sensor``
     - the loop over 16 offsets of half a ``sensor_clk`` cycle from a strobe
     - every ``READOUT`` stamp is taken at the strobe edge, and a read 400 ns
       after the release shows a readout taken after it
   * - both resets in each cycle of the threshold and readout crossings
     - ``reset_both``
     - the two loops over 8 ``sensor_clk`` offsets in ``run_reset_both``
     - ``ALARM`` reads zero as in the core reset's threshold case, and
       ``READOUT`` as in its readout case
   * - both resets across the alarm synchronizer
     - ``reset_both``
     - ``both_resets_across_alarm``, both pins falling together at 32 ``clk``
       offsets from 24 cycles before to 7 after the alarm rises, at a droop
       level above every threshold
     - ``ALARM`` reads level 1 and a count of 1 after the resets, then level
       0 and a count of 1 once the alarm falls, and the ports and first
       accesses are checked as after a core reset
   * - no port accepts a transfer while the core is in reset
     - every run with a core reset
     - ``watch_reset_ports`` after every edge of every core reset, and
       ``inputs_up_at_reset`` with every input link held valid for six edges
       after the fall
     - each port is low from its edge in :doc:`interface` (Resets), no
       transfer is taken after that edge, and nothing taken after the fall
       commits, walks or reaches an entry
   * - the sensor side takes no transfer while in reset
     - ``reset_sensor``, ``reset_both``
     - ``threshold_during_sensor_reset``, and in ``run_reset_both`` the sensor
       side held in reset until the core's tag sweep ends
     - the sensor keeps its threshold through a ``THRESHOLD`` write, and
       ``READOUT`` shows no readout at the release
   * - the first synchronizer flop resolving late
     - ``reset_core``, ``reset_sensor``, ``reset_both`` and the crossing
       test, in ``make late-first-stage``
     - every case of the three runs and the crossing test's random resets,
       with the late synchronizer model and ``+first_stage_late``
     - every check of the runs, with the ports after a core reset held to
       the second column of the table in :doc:`interface` (Resets), and a
       late change in the alarm synchronizer and in the synchronizer of each
       reset that the run places

The repayment window case passes one hit with a replay among south hits
offered at every edge and leaves out one request transfer, so that its gap is
counted from one edge before the pass to eleven edges after it. A gap counted
at the pass or at one of the nine edges after it must pay the pass with
``request_ready`` never low. Any other must leave exactly one missing transfer
for the forced gap, at the eleventh edge after the pass.

In the row write case, two of every three requests of a train are hits in
one bank. A fill whose walk is held for 4 to 19 cycles, and in every other
trial a page invalidation, writes rows of that bank between its lookups. Two
warm keys share the filled set, so some lookups read the pending row.
