ECO stages and sign-off at 42 entries
=====================================

This record follows the bank and the tracker from their routed databases at
42 entries (bank-route-4, tracker-route-8, see Routing at 42 entries) through
the scripted ECO stage to sign-off, and the first routing of the top in the
1.21:1 outline.

Bank: V1 cuts beside a clock gate's own cuts
--------------------------------------------

bank-eco-3 is the ECO stage on bank-route-4. It added 126 hold buffers and
ended with no router violation and nothing open on the extracted wires. Its
sign-off run passed 26 checks, among them routing and IR drop, which failed
on bank-eco-2, and failed DRC on two markers::

  PASS  routing      6 of 6 items passed, 201 s
  PASS  ir           2 of 2 items passed, 613 s
  FAIL  drc          3 of 4 items passed, 883 s
        fail rule/V1.S.2: 2 of 'Min. corner-to-corner spacing between two V1
        instances—both with a 5 nm M2 end-cap : 23nm' at (68.85, 107.29) in
        iotlb_bank, (55.51, 109.45) in iotlb_bank; stock blocks have none

Both markers lie inside ``ICGx8DC`` clock gates of the miss handler. The gate
draws its own V1 cuts on its ``CLK`` pin, and the router dropped a V1 onto
the pin's upper M1 stub 18.4 and 20.6 nm corner to corner from one of them.
The technology LEF gives V1 an 18 nm spacing, so the router sees no fault,
while the rule deck asks 23 nm corner to corner between cuts with M2 end
caps. A scan of the routed DEF against every cell's own cuts found exactly
these two among 40,961 router V1 cuts of the bank, and none among 171,747
of tracker-route-8.

The ECO stage now finds such cuts after its route (``cut_spacing.tcl``),
takes up their nets and routes them again round a V1 blockage, and repeats
for up to three rounds. The router can put the cut back at the same access
point, so the fix was tried three ways:

.. list-table::
   :header-rows: 1

   * - Run
     - A cut that comes back
     - Outcome
   * - bank-eco-4
     - routed again round the blockage
     - one cut cleared, the other (``clknet_leaf_17_clk``) back at the same
       point in rounds 2 and 3, stage stopped (FLW-0942)
   * - bank-eco-5
     - gate mirrored in place
     - back at the same point, because the ``CLK`` pin is symmetric about the
       cell's centre, stage stopped
   * - bank-eco-6
     - gate swapped with its abutting neighbour, which moves it 1.35 um onto
       another track alignment
     - no close cut left after round 3, not signed off (see below)

On bank-eco-3's own database a single round cleared both cuts, so the
stage's behaviour depends on the state that the rest of the ECO leaves.

The IR drop fix of bank-8 (M5 straps at 2.7 um) holds: the worst static drop
on ``VDD`` fell from 0.543% (bank-eco-2) to 0.234% (bank-eco-3), against the
bank's 0.5%.

Tracker: a flop's D pin without access point
--------------------------------------------

On tracker-route-8 the stage found setup at -11.1 ps, 20 slew violations and
hold at +2.1 ps on the extracted wires. It adds 174 cells and resizes 24.
Four runs followed:

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Outcome
   * - tracker-eco-5
     - none
     - the router stopped in its third iteration on ``D`` of
       ``g_group[4]...g_column[40].g_bit.older_bit`` (DRT-1231); routing every
       signal net again in the same session stuck at 418 violations for 55
       iterations
   * - tracker-eco-6
     - new and resized cells kept a site from untouched ones
     - the same pin, the same iteration
   * - tracker-eco-7
     - access of every pin worked out again before the route
     - the same pin; a fresh ``pin_access`` on the ECO placement gives that
       pin an access point, so the stop comes from the router's incremental
       state, which the flow cannot reach
   * - tracker-eco-8
     - that flop mirrored in place (``ECO_MIRROR_CELLS``)
     - routed with no violation in 9 iterations, nothing open after
       extraction

The stage no longer routes every net again after DRT-1231. It stops and the
level names the cell to mirror. tracker-eco-8's figures on the flow's own
extraction::

  worst slack max 8.44
  worst slack min 4.35
  [INFO FLW-0926] ECO: open after extraction: nothing

Runs from a snapshot of a commit
--------------------------------

OpenROAD reads a script a command at a time, so a script edited while a run
executes it is read from a shifted offset. The first top ECO stopped on
``invalid command name "en_items"`` for this reason, and the bank's
bank-eco-5 run was kept whole only by putting its own version back. Long runs
are therefore started from a detached worktree of the commit whose scripts
they use (for example ``run-10341bf`` for bank-eco-6), with ``build/``
linked to the same folder and every file dated before the level's results,
so that the flow does not rebuild earlier stages.

Top: first routing in the 1.21:1 outline
----------------------------------------

top-5 is the top at 42 entries from synthesis to detailed routing with its
own clock trunk, on the bank's views of bank-eco-3 and views written from
tracker-route-8 before its ECO. Its clock stage reads::

  [INFO FLW-0931] clock levels within 2.4 ps at SS, 273.4 ps after the branch point at 105.0 ps, ...

Global route converged with no overflow (8.4% of the resources used), and
detailed routing ended with no violation. The flow's extraction before the
ECO reads setup +23.4 ps and hold +5.7 ps, with 64 slew violations, the
worst 375 ps against 320 ps on ``output578/A``.

Two ECO trials have not closed it:

* top-eco-8, with the top's long-wire cut at 120 um: 606 cells added and a
  clean route, but setup at -596.9 ps and 99 slew violations after
  extraction. The worst path runs from the fill router to
  ``u_bank0/fill_frame[4]`` through two long-wire buffers 122 um apart,
  from the channel east of the tracker (227.3, 101.3) to the junction north
  of it (133.2, 129.3). The net between them extracts at 97 fF with 1,800 ps
  of slew, far more than its length explains, so it was routed a long way
  round the tracker and the sensor keep-out. The stage then stopped on the
  script edit above.
* top-eco-9, the same stage without the long-wire cut, on a copy of top-5:
  345 cells added, then the router stopped on ``D`` of
  ``u_dispatch/g_bank[3].u_queue.out_data[24]`` (DRT-1231).

The top's ECO, its views and its sign-off are therefore open. The picture
``runs/caladesi_iopt.routed.png`` shows top-5 as routed, before any ECO.

Not run
-------

The machine stopped while bank-eco-6's extraction and views and
tracker-eco-8's sign-off run were under way, and its build folder was lost,
so neither level has a sign-off record at this commit. Both are built again
from synthesis at the next commit. The top's sign-off, flat timing across
the levels, the levels check and the scan shift at 42 entries, and the
hand-off were not run, since they need the top's final database.
