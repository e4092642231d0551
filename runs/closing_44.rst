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
