Tracker protocol models
=======================

The prefetch tracker's ordering, ownership and replay rules are checked with
two Murphi models, written for Rumur before the tracker RTL. The message model
(``model/tracker_messages.m``) treats each message between the tracker and the
coherent fabric as one atomic step. The pipeline model
(``model/tracker_pipeline.m``) steps the tracker one clock edge at a time.
``make model`` generates, compiles and runs both in ``build/model/`` and fails
on any error, on a run past five minutes, or on a run that does not report
"No error found". It is not part of CI.

Message model
-------------

A header is allocated into any free entry, and each entry's age row, as in
the design, gives the order. A memory request is
translated, issues fabric requests, receives grants and commits when owned. A
configuration packet commits once the banks are done. The fabric keeps a
directory of the owner of each line (the block or another agent), answers
every request exactly once in any order, and holds a request for a line while
its own snoop on that line is open. Another agent can ask for any line the
block owns, which sends a snoop. Requests, grants, snoops and responses are
all in flight at once, so every interleaving of them is explored, including
the stale grant and a snoop on an entry that waits for replay.

The model fails on:

* a grant for a free entry or for an entry with no outstanding request
* a commit while any request of the entry is in flight, after a snoop took the
  line since its last request, or while the directory gives the line to the
  other agent
* a commit ahead of an older header of its stream, an ordered header ahead of
  any older header, or any commit past a configuration packet
* an owned entry whose line the directory does not give to the block, and a
  snoop response while the block still owns the line
* a count that leaves 0 to 3, or that differs from the requests in flight
* a state from which the block cannot drain every entry (liveness), and a
  state with no rule enabled

Pipeline model
--------------

One rule is one edge of ``clk``. Its inputs are chosen freely each cycle: an
allocation into any free entry, one translation or configuration result, one
grant, one snoop, ``fabric_ready``, ``commit_ready``, ``prefetch_stop``, the
promotion of walk-translated requests and the end of the repayment count. The
model holds the snoop register, the replay marks written in the next cycle,
the prefetch select with its four classes and the fabric request register, the
commit pipeline (select register, register-file read register, commit port
register), the 2-bit counts, and the unpaid flag with the hits that the last
pass went ahead of. Entries on line 0 are hits and entries on line 1 are
translated by a walk. The end of the repayment count and the promotion are
left free, so the checks hold whenever the design's debt and counters let them
happen. The commit pipeline cancels its loads by the rule of
:doc:`specification` (Commit), and its select may take an entry at the edge
that marks it, as the design does. The checks are those of the message model
without the directory, plus:

* no fabric request is loaded while ``prefetch_stop`` is high
* no hit is passed by more than one replay or promoted request

Sizes and results
-----------------

.. list-table::
   :header-rows: 1

   * - Model
     - Entries
     - Streams
     - Lines
     - States
     - Rules fired
     - Time
     - Result
   * - message
     - 2
     - 2
     - 2
     - 824,929
     - 3,368,100
     - 14 s
     - no error, liveness proved
   * - pipeline
     - 2
     - 2
     - 2
     - 87,603
     - 6,936,984
     - 255 s
     - no error, liveness proved

The message model ran on two threads and the pipeline model on three. A
pipeline model with the hit bit chosen freely at each translation and not
tied to the line ran past the five minutes and was cut to the form above.
The message model at three entries ran past
200 seconds without liveness and was cut to two. Two entries still cover the
stale grant, a snoop on an entry waiting for replay, a replay of a younger
entry of the stream on another line, and an order rule between two streams.

The models leave out:

* three or more live entries, and so any case that needs a third entry
  (two older first requests ahead of a replay, for example)
* a hit and a walk-translated request on one line, since the class follows
  the line in the pipeline model
* the debt count, the gaps at the request port and the forced gaps, which
  the free end of the repayment count stands for, and so the 14-edge limit
  itself, which the testbench's runs measure
* the allocation search and the held entries of ``alloc_entry`` and
  ``alloc_entry_next``, since any free entry may be taken
* fault entries, which order like memory requests and never reach the fabric
* the ordered attribute in the pipeline model (it is in the message model)
* ``snoop_response_ready`` back-pressure and the snoop response queue
* the alarm synchronizer, which is outside the tracker (the pipeline model
  starts at ``prefetch_stop``)
* translation, the banks, ingress and resets

Rules fixed by the models
-------------------------

* The fabric treats every snoop response as a release of the line.
  ``snoop_response_given_up`` only says whether an uncommitted entry lost it.
* An entry is owned only when its count reaches zero while it is requested and
  not marked. A grant that brings a marked entry's count to zero leaves it
  waiting for replay.
* When a grant and a replay mark reach one entry at the same edge, the mark
  wins.
* When a replay request is issued at the edge at which a snoop marks the same
  entry, the request wins and the entry stays requested, because that request
  follows the snoop at the fabric.
* Entries in the commit pipeline count as committed for the order rules of the
  commit select, so one stream can commit on consecutive cycles.
* Commit loads are cancelled as :doc:`specification` (Commit) gives, and
  the commit select may take an entry at the edge that marks it.
* Allocation takes only an entry that was free before the edge, so an entry
  freed by a commit is reused one edge later at the earliest (the design's
  held entries add one more).
* The unpaid flag is set when a replay or promoted request is issued while a
  hit waits. It is cleared at the first edge at which the fabric request
  register could load and no hit waits, or at the end of the repayment count
  once every hit that it passed has been issued. While it is set, hits go
  first.

Directed tests
--------------

Each case below must be in the testbench. Entry numbers are tracker entries,
and edges count from the first transfer of the case.

.. list-table::
   :header-rows: 1

   * - Case
     - Start
     - Order of events
     - Expected
   * - stale grant before new grant
     - entry 5 translated for line L, fabric holds L for another agent
     - fabric request 5 (count 1), snoop on L (entry 5 marked), replay request
       5 (count 2), grant 5 from the first request, grant 5 from the replay
     - count 1 after the first grant and entry 5 not owned; it commits only
       after the second grant
   * - snoop on an entry waiting for replay
     - entry 5 marked for replay with count 3, entry 6 of the same stream
       holding line M
     - snoop on entry 5's line before any grant returns
     - response given-up 1, entry 6 marked, no replay request from entry 5
       until a grant brings its count below 3
   * - snoop at the load edge
     - entry 5 in the register-file read stage, entry 6 of another stream in
       the select register, entry 7 a configuration packet
     - snoop on entry 5's line registered one edge before entry 5's load
     - no commit at that edge, entries 6 and 7 flushed, entry 5 commits after
       its replay is granted and before entry 7
   * - load cancelled by an entry selected as it is marked
     - entries 5 (stream 0) and 6 (stream 1) owned, nothing in the commit
       pipeline
     - snoop on entry 6's line at edge 0, entry 5 selected at edge 1 and
       entry 6 at edge 2, snoop on entry 5's line at edge 2
     - entry 6 marked at edge 2, no commit at edge 3, entry 5 marked at edge
       4 and the second response given-up 1, entry 5 commits only after its
       replay is granted
   * - grant and mark at one edge
     - entry 5 requested with count 1
     - its grant arrives at the edge at which a snoop marks it
     - entry 5 is not owned and issues a replay request
   * - replays and a waiting first request
     - entry 0 owned on line L, entry 1 of the same stream translated for line
       M and waiting, ``fabric_ready`` low
     - snoop on L, entry 0 replays ahead of entry 1, a second snoop on L
       before entry 1 is issued
     - entry 1 is issued before entry 0's second replay

Results of the contract check
-----------------------------

If the unpaid replay is counted as repaid in the cycle in which
``request_ready`` is held low, the pipeline model finds a first request
passed by two replays in eight edges: entry 0 (stream 0, line 0) is
requested, a snoop on line 0 marks it, entry 1 (stream 0, line 1) lands,
entry 0 replays ahead of entry 1 while ``fabric_ready`` is low, the held cycle
clears the unpaid flag, a second snoop marks entry 0, and entry 0 replays ahead
of entry 1 again. With older first requests waiting the same happens without
back-pressure, so the one extra edge that the hit-to-prefetch budget allows
for a replay does not hold. The rule above, which clears the flag only at a
slot with no first request waiting, removes it.

With the four classes, the repayment count must still wait for the hits that
the last pass went ahead of. If the end of the count alone clears the unpaid
flag, the pipeline model reports "two requests go ahead of a hit" after 900
states.
