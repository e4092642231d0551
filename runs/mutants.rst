Mutants
=======

The first mutation run (``signoff run signoff/caladesi_iopt.toml --only
lock,design,bench,mutants``, commit ``610f7be``) caught 24 of 30 drawn over
all modules, against 26 needed::

  FAIL  mutants      1 of 2 items passed, 244 s
        fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent)

Three survivors were answered with better tests (commit ``b1ea7b0``):

.. list-table::
   :header-rows: 1

   * - Survivor
     - What it changes
     - Test that now catches it
   * - ``bank_lookup.sv:63``, set bit 2 stuck at 0
     - sets s and s+4 share a row, so keys are walked again
     - translation run: four keys in a set and four in the set one bit away,
       in every bank and for every set bit, then all asked again with no new
       walk allowed
   * - ``invalidation_merge.sv:35``, fourth slot not counted
     - a fifth invalidation enters while four are in flight
     - translation run: twelve page invalidations back to back, each
       acknowledged, each key walked exactly once afterwards
   * - ``skid_buffer.sv:35``, fill bit 28 stuck at 0
     - frame bit 25 is lost on every fill
     - every run: the walker's frames are scrambled so every bit is set

The second run caught 27 of 30 and 17 of 20 in control logic, and passed::

  PASS  mutants      2 of 2 items passed, 226 s

Three more survivors were answered in commit order after that:

* ``tracker_pair_prefix.sv:23``: the ordering run repeats its first trial
  with the held entry at all 48 ring positions and 0, 2 or 6 entries of
  another stream between it and the owned ordered header.
* ``toggle_handshake_receiver.sv:36``: reset_both holds the sensor reset
  across a core reset until ``request_ready`` rises, then reads READOUT 40
  times; it must read 0 until a real readout arrives.
* ``tracker_allocation.sv:114``: the ordering run holds an older entry at
  each ring position and puts a younger entry of its stream one to four
  positions behind it after the wrap (192 pairs).

The third run caught 28 of 30 and 19 of 20 in control logic::

  PASS  mutants      2 of 2 items passed, 211 s

Three survivors remain and are listed as weaknesses of the testbench:

* ``toggle_handshake_sender.sv:30`` (threshold sent again and again) and
  ``bank_row_writer.sv:207`` (victim way does not rotate) change nothing that
  the specification bounds: the re-sent threshold is the same value, and no
  replacement policy is specified. No test was written.
* ``dispatch_queue.sv:41`` (a payload bit of bank 3's queue when it shifts):
  no legal traffic tried so far puts two entries in one bank's queue, because
  ingress credits and the room check keep the queue short. Whether the second
  slot is reachable from the ports has not been proved.

Coverage and the last three survivors
-------------------------------------

Coverage was measured at each level with ``signoff run signoff/NAME.toml
--only coverage``. Every level was already above the specification's 90% of
lines and branches, so no exclusion was added. Probes on the twelve runs (not
part of the testbench) showed that some covered lines had been reached only
by the random power-up state of the reset runs: after reset ``write_hold``
never rose and no dispatch queue held two entries. The row writer's rotating
victim was not reached at all::

  rtl/bank_row_writer.sv:155  bank_row_writer  if  end else if (state == ROW_MODIFY && install_rotates) begin

Three tests were added, all inside existing runs:

* Translation run: six keys in one set of every bank, so the fifth and sixth
  fills replace valid ways. Each key must hit when it is asked again right
  after its fill, and at least two of the six must miss when all are asked
  again.
* Translation run: in each south bank, a fill's row write waits behind hits
  that arrive one a cycle, for fill delays of 4 to 10 cycles. The filled key
  has no read permission, so its header commits at once and the ring keeps
  allocating, and two page invalidations fill the cycles that the bank
  credits leave free. The row write waits 16 cycles, ``request_ready`` falls
  and the bank's dispatch queue fills to four entries. Every hit must stay a
  hit, the fill must be installed, and at least one trial in each bank must
  hold the request link low for three cycles.
* Config and alarm runs: the sensor side stays in its power-up reset until
  the core is ready, and the ALARM count and level must not change as it
  comes up. The droop level lies below THRESHOLD in the config run and above
  it in the alarm run.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - ``caladesi_iopt`` lines
     - 99.30% (854 of 860)
     - 99.53% (856 of 860)
   * - ``caladesi_iopt`` branches
     - 98.74% (391 of 396)
     - 98.99% (392 of 396)
   * - ``iotlb_bank`` lines, branches
     - 99.39%, 99.29%
     - 100%, 100%
   * - ``prefetch_tracker`` lines, branches
     - 100%, 100%
     - 100%, 100%
   * - mutants, all modules
     - 28 of 30
     - 29 of 30
   * - mutants, control logic
     - 19 of 20
     - 19 of 20
   * - simulation time of the twelve runs
     - 7.1 s
     - 5.7 to 8.9 s, on a shared machine

The fourth run (``--only lock,design,bench,mutants,coverage``) gave::

  PASS  mutants      2 of 2 items passed, 325 s
        note: survivor 24 (all): rtl/dispatch_queue.sv:41: u_dispatch.g_bank[3].u_queue.shifted_data[103] inverted
        note: survivor 91 (control): rtl/bank_row_writer.sv:207: ... stuck at 0, in the logic of u_bank1.u_row_writer.install_rotates

The survivors of the third run stand as follows.

* ``toggle_handshake_sender.sv:30`` (the threshold sender toggles whenever
  its handshake is idle) is caught by the alarm run. Before any THRESHOLD
  has been sent, the mutant hands the sensor the sender's unreset held data
  as its threshold. The mutants check starts the alarm run from all ones, so
  the sensor takes 0x3ffff, the alarm falls below a droop level of 0x30000
  and rises again, and the ALARM count moves. From a zero start the config
  run catches it the same way with a low droop level. From a random start
  neither run catches it unless the power-up value falls on the far side of
  the droop level. The re-sent threshold after a sensor reset is no test:
  the threshold receiver takes the held value again after its own reset
  whenever the core's toggle is odd, so the unchanged design shows the same
  outcome.
* ``dispatch_queue.sv:41`` (bank 3's slot 1, payload bit 35, which is key
  bit 27) cannot be reached from the ports. Ingress admits a header only if
  every bank that it targets has queue room for it and the next one, counting
  the port, dispatch and relay registers. For a north bank that allows at
  most four transfers in any five cycles, so bank 3's SRAMs are free at least
  every fifth cycle and a row job waits at most four cycles to read and four
  to write, never the 16 that raise ``write_hold``. Without ``write_hold``,
  bank 3 lowers ``lookup_ready`` only behind a global invalidation, and the
  port then admits one more header only. Slot 1 never holds a valid entry,
  and its data reaches slot 0 only with slot 0 invalid, which the bank's
  input register does not load. The probes agree: in every run, including the
  new row-write trials, bank 2 and 3 lookups ran at most four cycles in a row
  and no row job there waited more than four cycles. The same trials fill the
  queues of banks 0 and 1, where an inverted bit of slot 1 in a scratch copy
  of the queue failed the translation run with walks for keys that no request
  needs.
* ``bank_row_writer.sv:207`` (bank 1's rotating victim never advances) is now
  reached, but it changes only which valid way of a full set a fill replaces.
  Every header still commits its own translation, a key hits right after its
  fill and a set holds four keys, which is all that the specification says
  about a full set. No replacement order is specified, so no test asserts one.

Still uncovered at the top level:

* ``config_registers.sv:69`` and ``:70``, the saturation of the ERRORS
  counters. It needs 65,535 counted errors, far beyond a run of the bench,
  and it can be reached, so it is not excluded.
* ``skid_buffer.sv:45`` and ``:51``, the fill port's spare register. It fills
  only while a bank holds ``fill_ready`` low, which happens only during a
  reset, when the walker has nothing outstanding. It is not excluded because
  the level passes without it.

The row-write test cannot see ``write_hold`` itself. Its reach check is
``request_ready`` low for three cycles, which the probes showed in every kept
trial (fill delays 4 to 10) together with ``write_hold``. One delay left out
of the sweep (23 cycles) also held the link low, for seven cycles, without a
row write waiting, so the check is a proxy. Gate-level simulation was not run
with the new tests.

The bank's own draw
-------------------

The bank partition's draw mutates ``iotlb_bank`` in all four bank instances
of the testbench. At commit ``97bc6bf``, ``signoff run
signoff/iotlb_bank.toml --only lock,design,bench,mutants`` caught 23 of 30
over all modules and 16 of 20 in control logic::

  OPEN  mutants      1 of 2 items passed, 296 s
        fail all: 76.667 % (at least 85), 23 of 30 caught (0 others proved equivalent)

Most survivors sat in one way of the lookup. The errors run upset the data
word and the tag of a single key, which its fill had placed in way 0, so the
parity, syndrome and correction logic of ways 1 to 3 was never held to the
hit rule. The miss handler's survivors needed an order of miss registers
that no run produced.

Two tests were added in commit ``993c00e``. The first replaces the errors
run's single-key sweep and double errors:

* Errors run: four keys fill set ``0xc5`` of every bank. Each of the 64
  word bits is upset in all four ways at once, and every key is then asked
  as a read and as a write. Outside the tag extension all sixteen keys must
  hit with the corrected word, and ``ERRORS`` must count 32 more corrected
  errors. Inside it all sixteen keys must miss once, ``ERRORS`` must count 16
  more errors, and the refills must hit. Exactly 12 bits must miss. Four
  double errors follow in the same way. Last, the parity bit of one way at a
  time is upset and the four keys are asked one after another. One key per
  bank must miss, and its bank's count must grow by that key's place in the
  order plus one, because every lookup that reads the bad way reports it
  (``result_error`` in Partition ports and timing, IOTLB bank) until the
  refill overwrites the way.
* Translation run: seven keys of bank 1 miss with their fills held, then an
  eighth key misses and its fill is held too. Once the seven have committed,
  seven more misses on the eighth key follow, so they wait in miss registers
  below the walk's owner. One walk must be sent and every header must
  commit.

No run was added, because the bench already has the twelve runs that the
sign-off allows, so the bench lists of ``designs/*.json`` and
``tb/runs.txt`` are unchanged.

.. list-table::
   :header-rows: 1

   * - Survivor
     - What it changes
     - Check that now catches it
   * - ``bank_lookup.sv:203``, parity of way 1 left out of its hit
     - a way with bad tag parity can hit
     - parity trial of way 1: no key misses
   * - ``bank_lookup.sv:204``, extension bit of way 3 not reported
     - a corrected bit inside the tag extension misses without being counted
       or naming the way for the refill
     - extension bits: the refill lands in another way and the key walks
       twice
   * - ``bank_secded_correct.sv:15``, one syndrome constant of way 1
     - one payload bit is not corrected, or is flipped by another bit's
       correction
     - single errors: a fabric request for a line that no request owns
   * - ``bank_secded_correct.sv:19``, way 2
     - every single error of way 2 is taken as a double error
     - single errors: a bit outside the extension misses in 4 of 16 ways
   * - ``bank_secded_decode.sv:21``, overall parity of way 3 stuck at 0
     - the same for way 3
     - single errors: ``ERRORS`` count and misses
   * - ``bank_miss_handler.sv:461``, error flag dropped on hits
     - a hit that reads a dropped way is not counted
     - parity trials: each bank's count grows by one only
   * - ``bank_miss_handler.sv:165``, owner flag taken as set
     - a miss can join a waiter instead of the walk's owner and is never
       filled
     - translation run: four headers never commit

Every new check was seen to fail on mutants of the first draw's netlist, run
with the draw's plusargs and a scratch copy of the reference model that
prints every failure. With no mutant every run passes.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (``97bc6bf``)
     - After
   * - bank draw, all modules
     - 23 of 30
     - 28 of 30
   * - bank draw, control logic
     - 16 of 20
     - 18 of 20
   * - top draw, all modules and control logic
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20
   * - ``iotlb_bank`` lines and branches
     - 100%, 100%
     - 100%, 100%
   * - ``caladesi_iopt`` lines and branches
     - 99.53%, 98.99%
     - 99.53%, 98.99%
   * - simulated time of the errors and translation runs
     - 16 us, 13 us
     - 18 us, 14 us
   * - simulation time of the twelve runs (bank draw)
     - 10.5 s
     - 8.9 s, on a shared machine

The figures after come from these commands at commit ``624e52b``, whose
testbench is that of ``993c00e``: ``signoff run signoff/iotlb_bank.toml
--only lock,design,bench,mutants``, ``signoff run signoff/iotlb_bank.toml
--only lock,design,bench``, ``signoff run signoff/caladesi_iopt.toml --only
lock,design,bench,mutants`` and ``--only coverage`` on both levels. Every
run of the bench passed in each of them::

  PASS  mutants      2 of 2 items passed, 217 s        (iotlb_bank)
  PASS  bench        15 of 15 items passed, 59 s       (iotlb_bank)
  PASS  mutants      2 of 2 items passed, 476 s        (caladesi_iopt)
        note: survivor 24 (all): rtl/dispatch_queue.sv:41: u_dispatch.g_bank[3].u_queue.shifted_data[103] inverted (Yosys's $mux, pin Y, bit 35 of 68)
        note: survivor 91 (control): rtl/bank_row_writer.sv:209: the value after 'for (int w = 3; w >= 0; w--) begin' stuck at 0, in the logic of u_bank1.u_row_writer.install_rotates

The top's two survivors are the dispatch queue and rotating victim mutants
described above. The figures before for the top's draw and for coverage are
those of the fourth run above, and were not measured again at ``97bc6bf``.

Four survivors of the bank's draw remain and are weaknesses of the
testbench:

* ``bank_row_writer.sv:207`` and ``:201`` (all modules) and
  ``bank_row_writer.sv:154`` (control logic) change only when the rotating
  victim advances, or hold its low bit at 1. The rotating way is used only
  when a fill finds a full set with no copy of its key, no dropped way, no
  bad parity and no empty way. The mutants change which valid way such a fill
  replaces, and the specification sets no replacement order, so no test
  asserts one.
* ``bank_miss_handler.sv:208`` lets a fill reach a waiter that has already
  been filled. That needs a filled waiter still holding its result when its
  walk owner's register has been freed, taken by a new miss, and that miss's
  fill has come back, about seven cycles later. Every cycle without a hit in
  the last lookup stage issues one result, and the bank's eight credits are
  shared by held miss registers and lookups in flight, so each held register
  costs a hit in every credit loop. A scratch copy of the testbench with a
  monitor inside the banks (not part of the testbench) tried 40 timings of
  hits, a held fill and a new miss in bank 0, and watched all twelve runs.
  The case was never reached after reset. It has not been proved
  unreachable.

The bank's gate-level runs (``signoff run signoff/iotlb_bank.toml --only
gatesim``) pass 24 of 24 with the new tests, on copies of the synthesized and
routed bank netlists from the build of the main checkout. The top's
gate-level runs and the tracker's draw were not repeated.

The top's draw after the tracker's regrouping
---------------------------------------------

Since the tracker's entries were regrouped, the top's draw in CI and in the
top's whole sign-off runs (top-route-4 and top-eco-2) leaves three
survivors, 27 of 30 caught and 18 of 20 in control logic::

  note: survivor 25 (all): rtl/dispatch_queue.sv:41: u_dispatch.g_bank[3].u_queue.shifted_data[103] inverted (Yosys's $mux, pin Y, bit 35 of 68)
  note: survivor 91 (control): rtl/bank_row_writer.sv:209: the value after 'for (int w = 3; w >= 0; w--) begin' stuck at 0, in the logic of u_bank1.u_row_writer.install_rotates
  note: survivor 103 (control): rtl/tracker_entry_group.sv:169: bit 0 of a constant inverted in 'if (reset) begin', in the logic of u_tracker.u_entry_table.g_group[2].u_group.g_entry[7].issued_bit

The first two are those above. The third is new and is a weakness of the
testbench: it inverts the reset value of one entry's issued bit, and no run
tells the two apart. Why has not been analysed, and no better test has been
written for it yet.

The tracker's draw after the second review
------------------------------------------

At commit ``c9d723f`` the tracker's draw (``signoff run
signoff/prefetch_tracker.toml --only lock,design,bench,mutants``) caught 27
of 30 over all modules and 17 of 20 in control logic. Each of its six
survivors was read in the draw's netlist, where the mutant is one gate
between the named signal and its load.

.. list-table::
   :header-rows: 1

   * - Survivor
     - What it changes
     - Outcome
   * - 0, ``tracker_entry_group.sv:237``
     - bit 5 of entry 8's line offset inverted where it is loaded
     - equivalent
   * - 22, ``tracker_entry_group.sv:298``
     - entry 15 does not count entry 28 as older in the order check of an
       ordered header or a configuration packet
     - caught by the ordering run
   * - 29, ``tracker_entry_group.sv:123``
     - entry 8 takes a bank result while it holds a configuration packet
     - equivalent
   * - 90, ``tracker_prefetch.sv:162``
     - bit 2 of the repayment count inverted before it is decremented
     - equivalent
   * - 95, ``tracker_allocation.sv:142``
     - the search mask loaded also while no entry is held
     - equivalent
   * - 100, ``tracker_prefetch.sv:162``
     - bit 3 of the repayment count's next value inverted unless a gap loads
       it with 8
     - survives, not shown equivalent

Survivor 22 is caught by a new case of the ordering run (commit
``6f638a5``). For each of the 48 entries, an ordered header of another
stream is allocated 13 entries below an older header whose line the fabric
holds, after a lap of headers of other streams that commit freely, and it
must not commit before the held header. With the mutant the ordered header
in entry 15 commits ahead of the held header in entry 28. A build of the
draw's netlist run with ``+signoff_mutant=22`` fails the ordering run::

  BENCH FAIL ordering cycle 45365: ordered sequence 12206 commits ahead of older sequence 12171
  BENCH FAIL ordering cycle 45372: ordered header in entry 15 committed ahead of the older held header in entry 28

Survivor 0 inverts the output of the multiplexer that loads the offset bits
of entry 8's line. Those bits are clocked by the line's gated clock, which
runs only at the edge that allocates the entry and at the edge that
translates it. The allocation therefore stores bit 5 inverted, and the
translation, whose multiplexer keeps the stored bits, inverts it back. Every
use of the line comes after the translation. The prefetch select takes only
translated entries, and the snoop match needs the ``issued`` bit, which the
entry's first fabric request sets. Fault and configuration entries never use
their line. A translation needs the allocated state, which the entry reaches
only at its allocation edge, so the two never fall on one edge. The two
designs differ only while ``scan_enable`` is high, when the gated clock runs
at every edge and the design loads zeros into the frame bits of the line as
well.

Survivor 29 lets entry 8 take a bank result in the allocated state while it
holds a configuration packet. Only page and global invalidations wait in
that state, for ``done_valid``. A bank answers an invalidation with status
3, which the top sends to the invalidation merge and never to the tracker's
result ports, and every other result names the entry of its own memory
request, which stays allocated until that result (Partitions, IOTLB bank).
No result reaches an invalidation's entry, so the condition never acts.

Survivor 90 decrements the repayment count from its value with bit 2
inverted. The count is cleared by reset, loaded with 8 by a gap that pays,
decremented while it is not zero, and compared only with zero. From 8 the
mutant runs 11, 14, 9, 12, 7, 2, 5 and 0, so it is not zero for the same
seven edges and reaches zero at the eighth, as the design does, and zero is
held in both.

Survivor 95 loads the search mask also at edges at which no entry is held.
An entry is held whenever one is free, so the mutant differs only while the
tracker has no free entry, when it clears the mask where the design keeps
the mask of its last pick. At the edge after the tracker picks again, both
load the mask from the entry it holds. Until then the search has no
candidate, or only the entry that the last commit load freed, because commit
loads free at most one entry an edge. Every pick is the same.

Survivor 100 is not equivalent, although the commit rate record took it for
one. Once the count has reached zero, the mutant loads it with 8 again at
the next edge unless a gap pays, so it reads zero at one edge in nine (from
8 it runs 15, 6, 13, 4, 11, 2, 9, 0, 8). Its first zero comes at the same
edge as the design's, so the unpaid flag differs only if a hit that the last
replay or promoted request passed still waits at that edge, the design
clears the flag before the count comes round again, no free slot clears it
first, and a request of class 1 or 2 then waits. That needs nine passed hits
still waiting after the last gap that paid a unit of debt. Each lost slot
adds a unit that only a gap counted at or after it pays, and that gap
restarts the count. Worked through for a stall, a pass and a second stall,
each lost slot paid at its own edge, the request link is empty from two
edges before the first lost slot on, so only the hits already on their way
through the nine edges of the north path can pile up, seven or eight at
most. No run reaches the case and none was found that does, but it is not
proved unreachable, so survivor 100 stays a weakness of the testbench.

With the new case, the draw at commit ``6f638a5`` (``signoff run
signoff/prefetch_tracker.toml --only lock,design,bench,mutants``) catches
survivor 22 in the ordering run, and every run of the bench passes with no
mutant::

  PASS  bench        15 of 15 items passed, 129 s
  PASS  mutants      2 of 2 items passed, 377 s
        note: survivor 0 (all): rtl/tracker_entry_group.sv:237: bit 5 of the value after 'line_bits[5:0] <= alloc_line_offset;' inverted, in the logic of u_entry_table.g_group[1].u_group.g_entry[0].line_bits (Yosys's $mux, pin Y, bit 5 of 6)
        note: survivor 29 (all): rtl/tracker_entry_group.sv:123: '!barrier_bit' stuck at 1, in the logic of u_entry_table.g_group[1].u_group.g_entry[0].translation_here
        note: survivor 90 (control): rtl/tracker_prefetch.sv:162: u_prefetch.repay_count[2] inverted in 'repay_count - 4'd1', in the logic of u_prefetch.repay_count (Yosys's $sub, pin A, bit 2 of 4)
        note: survivor 95 (control): rtl/tracker_allocation.sv:142: u_allocation.head_valid stuck at 1 as the condition of 'search_mask <= after_last;', in the logic of u_allocation.search_mask
        note: survivor 100 (control): rtl/tracker_prefetch.sv:162: bit 3 of the value after 'repay_count <= repay_count - 4'd1;' inverted, in the logic of u_prefetch.repay_count (Yosys's $mux, pin Y, bit 3 of 4)

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (``c9d723f``)
     - After (``6f638a5``)
   * - tracker draw, all modules
     - 27 of 30
     - 28 of 30
   * - tracker draw, control logic
     - 17 of 20
     - 17 of 20
   * - survivors left
     - 0, 22, 29, 90, 95, 100
     - 0, 29, 90, 95 (equivalent), 100

The repayment count mutant
--------------------------

Survivor 100 of the tracker's draw at ``6f638a5`` inverts bit 3 of the
repayment count's next value unless a paying gap loads it with 8. The draw at
``cd5db19`` numbers it 101. That draw was made by ``signoff run
signoff/prefetch_tracker.toml --only design,bench,mutants`` on a scratch copy
of the testbench that still held the ports to the previous reset table,
because the committed testbench fails the reset_core and reset_both runs on
today's RTL, and the mutants check then draws nothing::

  ERROR mutants      0 of 1 items passed, 156 s
        error run: with no mutant on, run test=reset_core,seed=3,... does not pass on the RTL as Yosys reads it
  PASS  mutants      2 of 2 items passed, 382 s        (scratch copy, previous reset table)
        note: survivor 101 (control): rtl/tracker_prefetch.sv:162: bit 3 of the value after 'repay_count <= repay_count - 4'd1;' inverted, in the logic of u_prefetch.repay_count (Yosys's $mux, pin Y, bit 3 of 4)

No test was written for it, because it changes no output of the block. The
proof below is written, not checked by a tool, and the sign-off still counts
the mutant as a survivor.

As the record above says, the mutant's count reaches zero at the same edge as
the design's after every paying gap, and then reads zero only at one edge in
nine. The unpaid flag is the only reader of the count. A pass needs the flag
clear, and any debt left after the count reaches zero is either paid, which
loads 8 into both counts, or cleared by a free slot, which also clears the
flag in both. The flag can therefore differ only if, with the debt at zero
after the last paying gap at edge Y, a hit h that the last pass went ahead of
still waits at edge Y + 9, when both counts first read zero.

From Y + 1 to Y + 8 no slot is lost, since a lost slot would leave a debt or
need a paying gap, and no slot is free, since h waits. With the flag set and
a hit waiting, every one of these edges loads the oldest waiting hit, which is
no younger than h. So at least nine hits allocated no later than h are still
unloaded after edge Y. The pass came at or before Y and h was waiting then, so
h was allocated at Y - 6 or earlier.

The tracker allocates one header per edge, and a gap is an edge without an
allocation. A hit can be loaded 6 edges after its allocation in a south bank
(7 when a row write holds its lookup with ``write_hold``) and 8 in a north
bank, whose lookups are never held (see the dispatch queue survivor above).
Let edge c begin the run of edges, ending at Y, at each of which a hit waits.
Every hit allocated before c - 8 was loaded before c. The hits allocated from
c - 8 to Y - 6 are at most Y - c + 3 less the gaps G among those edges, and the
edges from c to Y load Y - c + 1 less the lost slots L among them. Each lost
slot is paid by a gap counted at its own edge or later and no later than Y,
and at most six of those gaps lie after Y - 6, so G is at least L - 6. The
hits allocated no later than Y - 6 and unloaded after Y are therefore at most
(Y - c + 3 - G) - (Y - c + 1 - L) = 2 + L - G, which is 8, one short of the
nine needed.

The bound is reached. A scratch probe of the tracker's count, debt and passed
hits (not part of the testbench) found, over the twelve runs, a passed hit
still waiting with the count at 2 at the least (alarm and reset_sensor runs).
A scratch case of north hits offered at every edge, with ``fabric_ready`` low
for 10 to 18 cycles and a replay waiting as it rises, brought it to 1 for a
stall of 12 cycles or more, and never to 0. A scratch copy of the RTL with the
mutant applied by hand made the same 1,400 fabric request transfers as the
design in the alarm run, with the same tags and lines at the same edges, and
the same 2,072 in that case.

The same draw has a survivor that the record above does not list, number 22
(``tracker_entry_group.sv:324``, bit 16 of ``older_row & pending_all`` stuck at
0 in the stream hold-back of entry 40). It has not been analysed. Its other
survivors are 0, 90 and 95, shown equivalent above, and the counts are
unchanged at 28 of 30 over all modules and 17 of 20 in control logic.

The top's draw at e45d702
-------------------------

At commit ``e45d702``, ``signoff run signoff/caladesi_iopt.toml --only
lock,design,bench,mutants,coverage`` passed the mutants check with five
survivors::

  PASS  mutants      2 of 2 items passed, 283 s
        all: 90 % (at least 85), 27 of 30 caught (1 others proved equivalent)
        control: 90 % (at least 70), 18 of 20 caught (0 others proved equivalent)
        note: survivor 19 (all): rtl/tracker_pair_prefix.sv:23: bit 25 of 'two[k] | (two[k] << (1 << k))' stuck at 0 in 'two[k] | (two[k] << (1 << k)) | (one[k] & (one[k] << (1 << k)))', in the logic of u_tracker.u_allocation.u_search.u_high_prefix.two (Yosys's $or, pin A, bit 25 of 43)
        note: survivor 24 (all): rtl/dispatch_queue.sv:41: u_dispatch.g_bank[3].u_queue.shifted_data[103] inverted (Yosys's $mux, pin Y, bit 35 of 68)
        note: survivor 30 (all): rtl/caladesi_pkg.sv:70: u_ingress.requester[9] inverted in 'requester[4:0] ^ requester[9:5]', in the logic of u_ingress.alloc_stream (Yosys's $xor, pin B, bit 4 of 5)
        note: survivor 93 (control): rtl/bank_row_writer.sv:209: the value after 'for (int w = 3; w >= 0; w--) begin' stuck at 0, in the logic of u_bank1.u_row_writer.install_rotates
        note: survivor 107 (control): rtl/tracker_prefetch.sv:183: bit 4 of 'fill_wait + 5'd1' stuck at 1, in the logic of u_tracker.u_prefetch.fill_wait (Yosys's $add, pin Y, bit 4 of 5)

Each survivor was read in the draw's mutated netlist, where it is one gate
under its number. No test was added at that commit, because none of the five
changes an output in a way that the specification or the interface bounds.

.. list-table::
   :header-rows: 1

   * - Survivor
     - What it changes
     - Outcome
   * - 19, ``tracker_pair_prefix.sv:23``
     - the level that shifts by 16 in the high prefix of the allocation
       search loses the pairs that lie within one half, so ``older_two`` of
       entry 25 can be low with two free entries older than it
     - equivalent, proved with SymbiYosys under the entry table's rules
   * - 24, ``dispatch_queue.sv:41``
     - bit 35 of bank 3's queue slot 1 inverted as it shifts
     - survives, unreachable by a written argument only
   * - 30, ``caladesi_pkg.sv:70``
     - bit 4 of every stream number inverted
     - equivalent, each entry group proved with SymbiYosys and the step to
       the top written by hand
   * - 93, ``bank_row_writer.sv:209``
     - bank 1's rotating victim never advances
     - caught by the translation run's replacement order case in the
       mutants run at ``b1a2c33`` (see below)
   * - 107, ``tracker_prefetch.sv:183``
     - the promotion count runs 0, 17 to 31, then 16 instead of 0 to 16
     - equivalent, proved with SymbiYosys

Survivor 19 forces the first term of ``two[5]`` bit 25 to zero (the draw's
gate follows a shift by 16). ``older_two`` is read only by the second pick,
and the second pick loads the next held entry only when that entry is empty,
which happens only after a search that left no free entry outside the held
ones. The entry table frees at most one entry an edge (``retire`` is the
commit load's one-hot read), so at such an edge at most one entry is free and
no entry has two free entries older than it. Right after reset the search mask
is zero and the high prefix sees no entry at all. ``formal/pair_prefix.sby``
checks this with a miter of ``tracker_allocation`` and its mutant, built by
Yosys's ``mutate`` on the same cell, inside a wrapper whose live register
follows the entry table's rules. An entry goes live only where ``alloc_here``
points, and at most one entry is freed an edge. All other inputs are free and
every register starts at zero. The wrapper's rules were read from
``tracker_entry_group.sv`` and ``tracker_commit.sv`` and are not proved.
``abc pdr`` proves the outputs equal in 146 to 267 s (task ``survivor``). With
``live`` left free (task ``free_live``) the same miter fails at step 4.

Survivor 107 sets bit 4 of the incremented count, so from zero it reads 17
after one edge, counts to 31 and wraps to 16 after sixteen, where the design
reaches 16. Both hold at 16 and clear on the same inputs, and the count is
read only as ``fill_wait == 16``. ``formal/fill_wait.sby`` proves a miter of
``tracker_prefetch`` and its mutant equal with ``abc pdr``, all inputs free
and every register starting at zero, in 3 to 4 s (task ``survivor``). The same
miter with bit 3 stuck at 1 (task ``bit3``) fails at step 16.

Survivor 30 inverts bit 4 of ``alloc_stream`` at every load, so each loaded
stream number is the design's XOR 16, which keeps two headers in the same
stream exactly when the design does. The stream number is read only by the
tracker's entry groups, which store it at allocation and compare it with
``alloc_stream`` in ``same_stream``, gated by the entry's live bit, and no
stream number reaches a port. ``formal/stream_group.sby`` builds a miter of
``tracker_entry_group`` and a copy whose six stores and six compares read
bit 4 of ``alloc_stream`` inverted, with all inputs free and every register
starting at zero, and ``abc pdr`` proves the outputs equal for each of the
seven groups (tasks ``group0`` to ``group6``, 8 to 17 s each). The clock gate
of the line register is cut out of both copies, because the kit cell has no
model there. With the compares inverted and the stores left alone (task
``compare_only``) the miter fails at step 1.

Two steps from the groups to the top are written by hand. The copy sees the
inverted number at every edge, while the mutant's ``alloc_stream`` holds its
power-up value until the first ``port_valid``. Until then ``alloc_valid`` is
low, so nothing is allocated and no entry is live after reset, and the
groups do not read the number. The groups exchange only their outputs, which
the proof shows equal, and the rest of the tracker does not read the stream
number, so the whole tracker behaves as the design does.

Survivor 24 is the dispatch queue mutant of the fourth run. Slot 1 of bank
3's queue never holds a valid entry, for the reasons given under
"Coverage and the last three survivors" above. That argument is written by
hand and stays unproved.

Survivor 93 holds ``install_rotates`` at zero in bank 1, as survivor 91 of
the earlier runs did, so a fill into a full set of bank 1 with no stale copy,
dropped way, bad parity or empty way always replaces way 0. A later lookup
of a key that the design would have kept then misses and walks again, so the
mutant can be seen on the walk port.

The replacement order is now given in the Caladesi-IOPT interface
(Translation), with the replacement pointer of each bank at 0 after a core
reset. The translation run ends with a case (``replacement_order``) that
resets the core and, in one set of each bank, fills four keys, sends a page
invalidation and a walk that it marks, fills two more keys and then looks up
every key twice, one lookup at a time. The order gives whether each lookup
walks or hits. A scratch copy of the RTL outside the repository, in which
bank 1 has a row writer with ``install_rotates`` held at 0, failed the
translation run with eight errors, all in set ``16d`` of bank 1. The first was the fifth key, which walked where
the order keeps it::

  BENCH FAIL translation cycle 15190: key 4 of set 16d walked as lookup 3 of 12, the replacement order from reset gives a hit

The mutants run of the top's draw at ``b1a2c33`` (the same command, inside
``make ci`` on a clean clone with an empty ``HOME``) catches it::

  PASS  mutants      2 of 2 items passed, 320 s
        all: 90 % (at least 85), 27 of 30 caught (1 others proved equivalent)
        control: 95 % (at least 70), 19 of 20 caught (0 others proved equivalent)

Its survivors are 19, 24, 30 and 107, as listed above.

The proofs are run by ``make mutant-proofs`` and their failing cases by
``make mutant-proofs-cases``. The bench (``--only design,bench``) passed 16
of 16 runs at the commit that adds them, and its testbench is that of
``e45d702``.

Draw at ``cac8d8f``
-------------------

The bank's second-walk mend and the depth of 48 changed the RTL that the
draw is taken from. ``make ci`` on a clean clone of ``cac8d8f`` caught 27
of 30 mutants of the whole draw and 20 of 20 in control; the check proved
mutant 4 (``rtl/result_return.sv:67``) equivalent itself. Mutant 107 is now
a change in the bank's miss handler (``free_index == 4'(i)`` stuck at 0),
which the config run catches. The survivors are 19, 24 and 30, at the same
places as before; 19 is now bit 25 of 49, since the prefix is as wide as
the tracker. ``make mutant-proofs`` at 48 entries proves 19 and 30
equivalent (the stream proof now runs eight entry groups), and ``make
mutant-proofs-cases`` fails its three cases::

  SBY 17:00:08 [.../pair_prefix_survivor] DONE (PASS, rc=0)
  SBY 17:01:55 [.../stream_group7] DONE (PASS, rc=0)
  SBY 17:02:13 [.../pair_prefix_free_live] DONE (FAIL, rc=0)

Survivor 24 rests on the argument by hand above.
