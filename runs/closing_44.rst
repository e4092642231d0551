Closing the clock levels on the routed wires
============================================

This record follows top-10 (see Closing the top's slews and clock levels:
the top built by the flow at ``12858a6`` on the partitions of the
``make -j2 signoff`` run at ``fa04d36``, not a clean-checkout run) through
the cause of its clock levels' spread and two new steps of the ECO's clock
level balance, and then the ``make -j2 signoff`` run from a clean checkout
of the commit that has them.

Why the east banks are late
---------------------------

The clock stage balances the levels on wires estimated along straight lines
between the placed cells (``set_wire_rc -clock -layer M5``). On top-10 the
levels were 38.8 ps apart on the routed wires, with ``u_bank3`` 31 ps later
than estimated. The clock path to each partition pin was read stage by stage
at SS on the clock stage's database with the estimate and on the routed
database with the flow's extraction (both timed with propagated clocks, the
sign-off SDC and the top's views). The trunk and the branches to the west
banks agree within 4 ps; the two branches that cross the middle do not::

  net                          buffers          estimate   routed
  clock_branch_u_bank3_0_net   (134.6, 129.1) -> (203.4, 130.9)   10.7 ps   39.3 ps
  clock_branch_u_bank1_0_net   (134.6, 131.5) -> (200.3, 130.9)    9.4 ps   25.2 ps

Both nets are about 70 um long in a straight line along the channel north of
the tracker, under the sensor. The routed database shows where the time goes:
each leaves the channel upwards on M5 to y = 161 um, crosses on M4 above the
sensor and comes back down on M5, 131 um of wire for
``clock_branch_u_bank3_0_net``. M4 in the channel is full of the signal
wires that run east and west between the north banks and the south band, and
the clock nets (from M4 up, with the tree's double spacing) were routed round
it. The longer wire also slows the next buffer (its output at 214.0 ps
against 184.7 ps estimated). No estimate along straight lines foresees this.

Pads and flavors in the ECO
---------------------------

The ECO's balance (``clock_levels.tcl``) could only choose masters for the
buffers that clock one level alone. On top-10 that left ``u_bank3`` no
earlier than 404.2 ps and the tracker no later than about 390 ps. Two steps
were added:

* A level that its own buffers cannot bring within 2 ps of the latest level
  gets a pad of its own, in front of its partition clock pin or in front of
  the pad nearest to its group of the top's registers, and the masters are
  chosen again. One ECO round from top-10's routed database with this step
  (8 threads) added ten pads, estimated the levels at 1.5 ps, and read
  19.2 ps on its own extraction (``u_bank0`` 418.6, ``u_bank1`` 415.3,
  ``u_bank2`` 408.3, ``u_bank3`` 403.3, ``u_tracker`` 399.4, top 404.7 ps):
  every buffer whose master changed has other pin shapes, so its nets were
  routed again, and the rerouted branch wires went round the channel by
  other ways.
* So a round first tries only the other threshold voltages of the same
  buffers, which have the same footprint and pins and leave every wire as
  routed, and after the round's routing and extraction it chooses them once
  more on the new wires. No such swap may take the worst setup or hold slack
  below zero or below where it stood, and a partition clock pin's slew stays
  within its value on the routed database before the ECO. The swaps are
  written to a file, since the round's database is written before extraction,
  and ``eco_flavors.py`` applies them to it; it refuses a master with another
  footprint or other pins, which a case with ``BUFx12f`` in place of
  ``BUFx16f`` showed (exit 1).

Run on the extracted wires of that round (not a flow run: the flavor pass
alone, with ``6_eco_in``'s database and parasitics), the flavor pass took
the levels from 19.2 ps to 2.9 ps with eight swaps (``u_bank0`` 405.7,
``u_bank1`` 403.8, ``u_bank2`` 405.2, ``u_bank3`` 403.3, ``u_tracker`` 406.2,
top 404.6 ps), and setup (+1.56 ps) and hold (+12.69 ps) on the flow's
extraction stayed as they were. With the pin slew bound taken from the round
itself instead of the routed database, it stopped at 5.9 ps, the tracker
held 4 ps early; without the slack guard it reached 5.9 ps with setup at
-1.10 ps. Because the swaps keep the wires, the figure measured is the one
that extraction gives.

``make -j2 signoff`` from a clean checkout at ``8ede9a4``
---------------------------------------------------------

One ``make -j2 signoff`` was started from a clean clone of ``8ede9a4`` with
``build/`` an empty folder outside the checkout, the bank at 4 threads, the
tracker at 8 and the top at 12 (it runs alone once the partitions are done)::

  start 2026-12-26T15:39:24Z commit 8ede9a4e57c75c081a66b5d6501e359e6d99072f

The partitions came out as in the run at ``fa04d36``, figure for figure:

.. list-table::
   :header-rows: 1

   * - Level
     - Run
     - ECO
     - Sign-off (``--record``)
     - ``--release``
   * - ``iotlb_bank``
     - bank-eco-10
     - one round, 126 cells added, no router violation, nothing open
     - SIGNOFF PASS, 27 checks: setup +50.0 ps, hold +3.8 ps, 17.8 mW
     - SIGNOFF PASS, 28 checks, 608 s
   * - ``prefetch_tracker``
     - tracker-eco-14
     - one round, 163 cells added and 67 resized, no router violation,
       nothing open
     - SIGNOFF PASS, 27 checks: setup +6.2 ps, hold +4.7 ps, 22.5 mW
     - SIGNOFF PASS, 28 checks, 800 s

Each ``--release`` run was made in the clean clone on that run's databases
as soon as the level's own sign-off had passed, with its own ``--out``,
while the top was still being built.

The top (top-11) repeated top-10 up to its first ECO round at 12 threads
where top-10 had 8: the clock stage's levels within 3.9 ps on the estimate,
38.8 ps on the routed wires, ten pads added and 1.5 ps on the estimate,
19.2 ps on the round's extraction. The flavor pass then took them to 2.9 ps
with eight swaps, as in the trial above (``FLW-0979``), and ``eco_flavors.py``
applied the eight swaps to the round's database. The round left one slew
open, so a second round followed.

The second round found the levels at 2.9 ps on the first round's wires and
kept the masters (``FLW-0977``: threshold voltages alone suffice), repaired
the slew, and after its extraction one more swap left the levels at 2.2 ps
with nothing open (top-eco-23). The run then ran the three sign-off runs,
the project's checks, the top's views and the hand-off, and ended::

  end 2026-12-26T20:34:52Z status 2 wall 17728 s

It took 4 h 55 min, longer than the 4 h 0 min at ``fa04d36`` because the
top's checks wait for its sign-off run, and because the partitions'
``--release`` runs and one CI run shared the machine with it. Status 2 is
the project's levels check (below); every other step passed, and the
hand-off was written whole (``handoff: every view in build/handoff``).

Sign-off (``signoff run --record``) of the top, top-eco-23::

  SIGNOFF PASS caladesi_iopt: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  setup_slack_ns=0.039569 hold_slack_ns=0.013657 power_mw=100.43 die_area_um2=82648
  drop/VDD 1.004 %, drop/VSS 1.058 %, drop/VDD_SENSOR 0.074 % (at most 1.5)
  goals: bench_commit_rate 0.9429, hit to prefetch 12, alarm to stop 3, die 82648 um2

The electrical check, which now sees the partitions' input pins through the
views' slew limit, passes 13 of 13 items.

The project's checks of the run:

.. code-block:: none

   PASS flat func slow: setup wns 6.2 ps, hold wns 24.1 ps
   PASS flat func fast: setup wns 238.7 ps, hold wns 3.8 ps
   PASS flat shift slow: setup wns 619.3 ps, hold wns 26.5 ps
   PASS flat shift fast: setup wns 860.1 ps, hold wns 6.9 ps
   PASS iotlb_bank port_clock: latest port register 237.0 ps after the first cell on clk
   PASS prefetch_tracker port_clock: latest port register 282.5 ps after the first cell on clk
   PASS caladesi_iopt level_spread: 2.2 ps between level means (u_bank0 405.6, u_bank1 404.6,
        u_bank2 405.8, u_bank3 404.8, u_tracker 403.6, top 405.4; 1692 top registers), limit 5 ps
   FAIL caladesi_iopt level_insertion: latest port register 350.9 ps after clock_trunk_2,
        the last clock cell that every level shares (446.3 ps after clk, in u_tracker)
   PASS slvt_share: bank 20.5%, tracker 22.0%, top 15.1% (limit 32%)
   SCAN PASS: 8 chains of iotlb_bank, 18 of prefetch_tracker, 60 of caladesi_iopt
   FOURSTATE PASS: 1000 cycles after reset with every control output known
   PASS every floorplan rule of the three levels (aspect ratio 1.210:1, 82,648 um2)
   PASS south pins: 492 pins in the mesh stop's order
   PASS handoff gds: caladesi_iopt holds 4 iotlb_bank, 1 prefetch_tracker, 1 droop_sensor

The flat functional path that failed at ``fa04d36`` by 4.8 ps now passes at
SS with +6.2 ps as the worst of the whole design: the partitions' inputs are
repaired at the top since their views carry the slew limit.

The one miss is the insertion limit: the pads bring every level to the mean
of ``u_bank3`` (404.8 ps), whose branch runs round the centre channel, and
the tracker's latest port register lies 42.7 ps after its mean, 0.9 ps past
the 350 ps. The spread took 2.2 ps of the 5 ps it was given, so spread and
derate together are within the 40 ps that the split divides (2.2 + 0.05 x
(350.9 + 350.9) = 37.3 ps), but the limit on each part stands and is listed
in ``signoff/pending``. Closing it at its cause needs a clock stage whose
branches to the east banks are as fast routed as estimated.

The routed pictures of the three levels in runs/ are from this run.

Release runs
------------

``signoff run signoff/NAME.toml --release`` was run on every level in the
clean clone of ``8ede9a4``, on the databases of the run above, each with its
own ``--out``:

.. list-table::
   :header-rows: 1

   * - Level
     - Started
     - Result
   * - ``iotlb_bank``
     - 17:38, after the bank's own sign-off
     - SIGNOFF PASS, 28 checks, 608 s
   * - ``prefetch_tracker``
     - 18:28, after the tracker's own sign-off
     - SIGNOFF PASS, 28 checks, 800 s
   * - ``caladesi_iopt``
     - 20:19, after the top's own sign-off
     - SIGNOFF FAIL, 28 checks pass; ``levels``: "iotlb_bank: no run of
       its own has judged this GDS", and ``record``: power 29.2 mW against
       the 100.43 mW recorded, since without the bank's run its four copies
       count no power
   * - ``iotlb_bank`` again
     - 20:48
     - SIGNOFF PASS, 28 checks, 419 s
   * - ``caladesi_iopt`` again
     - 20:55
     - SIGNOFF FAIL, 28 checks pass; ``levels``: "prefetch_tracker: no
       run of its own has judged this GDS", and ``record``: power 77.9 mW
       against 100.43 mW, the tracker's power missing

The bank's GDS had been written again at 20:20:16 and the tracker's at
20:20:35, after all of their runs:
the top's views (``make top-abstract``, run by ``make signoff`` after the
top's sign-off) depend on the whole chain of make targets down to each
partition's, and on the way the flow merged the bank's GDS once more
(``6_1_merge.log``, ``floorplan.log`` and ``report_placed.log`` of both
partitions are from that minute). A GDS carries the time of its writing, so
the partitions' runs no longer matched them. Only the bank's had been seen
when the bank's ``--release`` was run again, and the top's second
``--release`` then failed on the tracker in the same way. The tracker's
``--release`` was run again at 21:25 on its GDS as it now is (SIGNOFF PASS,
28 checks, 808 s), and the top's a third time at 21:39: SIGNOFF PASS,
30 checks, 1,548 s. Every level thus passes ``--release`` on the databases of
the run at ``8ede9a4``, the partitions on their GDS as merged again. ``v1.0``
is not tagged, since the project's level insertion check fails and a later
``make`` target still rewrites the partitions' GDS.
The cause, a later ``make`` target that writes a partition's GDS again
without any input having changed, is not fixed at ``8ede9a4`` and is listed
under Status in the README.
