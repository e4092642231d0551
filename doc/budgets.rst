Partition budgets
=================

Each partition is closed alone against input and output delays that stand for
the part of a boundary path that lies outside it. The top is then timed with
the partitions' Liberty views, whose arcs hold what the partitions used of
their share. The budgets are not part of the specification. They are derived
here from the floorplan and the cell library, and the constraint files
``constraints/iotlb_bank.sdc`` and ``constraints/prefetch_tracker.sdc`` carry
them. Top-level port budgets are the specification's and are not repeated.

Boundary paths
--------------

Every partition output is driven straight from a register, and every
partition input is received into a register. A boundary path is therefore a
register in one level, the wire to its pin, the top's wire between the pins,
and the wire to a register in the next level. The only logic on it is
buffering. Both ends are clocked by ``clk`` and counted from the mean clock
arrival at the registers.

At the slow corner (SS, 0.63 V, 100 C) the figures are these, from the kit's
RVT Liberty.

.. list-table::
   :header-rows: 1

   * - Item
     - Delay (ps)
   * - ``DFFHQNx1`` clock to output, 40 ps clock edge, 6 fF
     - 122
   * - ``DFFHQNx1`` setup
     - 10 to 25
   * - ``BUFx4`` stage driving 100 um of M4 to M6 (about 20 fF), with the wire
     - 90
   * - clock uncertainty for setup
     - 40

The longest top-level wire between two partitions runs from the result pins
of ``u_bank1``, at the north end of its west-facing edge, across the channel
and down to the far end of the tracker's east result pins, about 122 um
(specification, Floorplan). It takes about 115 ps with one repeater. The
north banks' result pins face the junction's south corners, at most about
91 um from the tracker's north result pins, and a relay beside the keep-out
splits that route. Wires between ``u_bank0`` and the tracker cross one
channel of at most 12 um.
Inside a partition a port register can sit up to about 100 um from its pin,
which with the clock to output takes about 230 ps.

Split
-----

Of the 1250 ps period, 40 ps is uncertainty, which leaves 1210 ps. It is split
into three nearly equal parts, so that each level keeps about twice its
estimate.

.. list-table::
   :header-rows: 1

   * - Part of the path
     - Budget (ps)
     - Estimate (ps)
   * - source partition, clock to its output pin
     - 410
     - 230
   * - top, output pin to input pin
     - 350
     - 180
   * - destination partition, input pin to setup
     - 410
     - 150

Each partition applies the full uncertainty alone, so the three parts add to
1170 ps and leave 40 ps of the period unassigned. That margin covers the
uncertainty counted twice when both partitions are timed alone, and the
4 to 6 ps by which hold inside a partition reads worse in flat timing.

The partition constraints follow from the split: an input delay of
1250 - 40 - 410 = 800 ps and an output delay of 800 ps. The top's share is
what is left between them, 800 + 800 - 1250 = 350 ps.

Partition constraints
---------------------

.. list-table::
   :header-rows: 1

   * - Ports
     - ``func`` and flow
     - ``shift``
   * - every data input, ``rst_n``, ``scan_enable``, ``scan_in``
     - 800 ps in
     - 5000 ps in
   * - every output, ``scan_out``
     - 800 ps out
     - 5000 ps out
   * - ``prefetch_stop`` (tracker)
     - 250 ps in
     - 5000 ps in
   * - minimum delay, every port
     - 0
     - 0
   * - load on every output
     - 10 fF
     - 10 fF
   * - driver of every input but ``clk``
     - ``BUFx4_ASAP7_75t_R``
     - ``BUFx4_ASAP7_75t_R``

``prefetch_stop`` is the exception to the rule above. The second stage of the
alarm synchronizer sits beside the tracker's pin and the stop gates the
prefetch select without a register, so the input gets the synchronizer's clock
to output and a short wire (about 140 ps) with margin, and the tracker keeps
960 ps for the select.

The load is a repeater input and up to 50 um of wire before it. The clock
input has no driving cell, because the timing views are written from the same
constraints, and a driver on ``clk`` would be counted into every arc of the
view.

A minimum delay of 0 at both ends means that each partition holds its own
inputs against hold from the mean clock arrival, and that an output never
changes before that arrival. The top then needs no hold repair between
partitions beyond the skew between the levels' clock trees.

In ``shift`` the clock runs at 10 ns and the top's ports have 3 ns. The
partitions take half the period at each port, which leaves the top 5 ns for
the scan routes from the west edge.

The SRAM and register file macros have a typical view only, so the partition
constraints derate their delays by 10% in both directions on top of the 5%
applied to every cell and net.

Tracker ports by where they come from
-------------------------------------

The even split above is kept for the bank, whose ports all travel the long
routes. The tracker's ports mostly do not, and its first placement missed
setup on inputs that had only 410 ps inside it for a decode and an entry
update. Its ports are therefore budgeted by where their other end stands.

.. list-table::
   :header-rows: 1

   * - Tracker ports
     - Other end
     - Budget in ``func`` (ps)
   * - ``result*``, ``done_*``, ``alloc_*``, ``grant_*``, ``snoop_valid``,
       ``snoop_id``, ``snoop_line``
     - a top register beside the tracker's edge (south bank result register
       across one channel, north relay, ingress decode register, snoop and
       grant port registers)
     - 350 in
   * - ``fabric_ready``, ``commit_ready``
     - a top-level pin, 560 ps budget, and up to 60 ps of wire through the
       south band
     - 620 in
   * - ``snoop_response_ready``
     - a top-level pin, 680 ps budget, and up to 60 ps of wire through the
       south band
     - 740 in
   * - ``commit_*``, ``snoop_ready``
     - a top-level pin, 500 ps budget, plus 60 ps of wire
     - 560 out
   * - ``fabric_*``, ``snoop_response_*``
     - a top-level pin, 625 ps budget, plus 60 ps of wire
     - 685 out
   * - every other port
     - as in the table above
     - 800

The 350 ps inputs allow the source register's clock to output (122 ps), about
100 um of buffered wire (90 ps) and 138 ps of margin for the top's placement.
The sign-off configuration of the tracker carries the same figures as port
limits.

Clock across levels
-------------------

Each level is closed against budgets counted from the mean clock arrival at
its own registers, so the clock trees of two levels meet only in flat
timing. A boundary path there loses two things that no budget holds. The
launching and the capturing register can have different mean arrivals, and
the 5% derate acts, late on one side and early on the other, on both clock
paths below the last clock cell that they share. Common path pessimism
removal gives the derate back above that cell. For a launching register at
mean arrival L, a capturing register at C and a last shared cell at S, all
counted from the top's ``clk`` pin, setup loses

.. code-block:: none

   (L - C) + 0.05 (L - S) + 0.05 (C - S)

and hold loses the same derate with the first term reversed. Both must fit
in the 40 ps of the period that the split leaves unassigned. At FF the
trees are about 0.58 times as long as at SS (the views' mean register
arrivals, 160.8 against 275.0 ps in a bank), so SS sets the limits.

The routed levels (bank-eco-1, tracker-eco-4 and top-eco-7, extracted, SS)
give these figures.

.. list-table::
   :header-rows: 1

   * - Figure
     - Arrival (ps)
   * - last cell that every level's port registers share (``wire4438``)
     - 63.7
   * - partition clock pins
     - 207.5 (``u_tracker``) to 239.5 (``u_bank2``)
   * - top registers that exchange data with a partition, mean
     - 488.7
   * - bank port registers, mean and latest, from the bank's first clock cell
     - 277.7, 335.4
   * - tracker port registers, mean and latest, from the tracker's first clock cell
     - 309.6, 360.1
   * - latest port register of any level (``u_bank2``)
     - 575.0

A path from the latest register of ``u_bank2`` to a top register at the
top's mean loses 0.05 x (511.3 + 425.0) = 46.8 ps to the derate and up to
28.6 ps to the spread of the levels' means, 75 ps against the 40 ps. Flat
timing still closes on these databases (top-eco-7 with its own constraints:
setup +1.4 ps at SS inside the tracker, +22.2 ps or more on boundary paths,
hold +4.6 ps at FF) because their boundary paths are shorter than the
budgets, not because the split holds.

The 40 ps was first split 10 ps to the spread of the levels' means and
30 ps to the derate, so that at 5% on each side every port register could
lie 300 ps below the last shared cell. That cell, not the ``clk`` pin, is the
reference, since the path above it carries no pessimism. Of the 300 ps, the
top's tree from that cell to a partition's clock pin was given 100 ps (two
BUFx16f stages to the farthest partition pins, 115.5 um from the die centre
in x and y together) and the partition 200 ps, counted from the first cell on
its ``clk`` to its latest port register. The limit is on the latest register
because the derate acts on each register's own clock path, while the mean
only moves the spread.

The trees built at 42 entries show where that split is off. The top's clock
stage balances the levels' means to within 3.5 ps (top-7, 4.0 ps on top-6),
so the spread needs less than 10 ps. The first partition pin that it clocks
is the tracker's, whose tree is the longest, and it lies 43.3 ps below the
branch point, not 100 ps. The partitions' latest port registers lie 237.0 ps
(bank-eco-7) and 265.1 ps (tracker-eco-9) after their first clock
cell.

The clock stage balances on estimated wires. Routed and extracted, the
levels of top-eco-15 lay 24.1 ps apart, the east banks and the top's
registers up to 26 ps later than estimated, so every ECO round of the top
balances them again on its extracted wires by choosing the masters of the
buffers that clock one level alone (specification, Clocks, resets and
modes). On top-eco-20, the last of four rounds added by hand to
top-eco-16, the levels check reads 3.8 ps between the means and the latest
port register 323.1 ps below the shared cell (runs/closing_43). On top-10
and on top-eco-23 of the ``make -j2 signoff`` run at ``8ede9a4`` the routed
branches to the east banks ran round the centre channel, so the ECO added a
pad of each level's own and chose threshold voltages on the extracted
wires: 2.2 ps between the means, and the latest port register 350.9 ps
below the shared cell, 0.9 ps past the limit below (runs/closing_44). With
the nets between the top's clock buffers kept on M5 and above, the branch
to ``u_bank3`` crosses the sensor on M6, and a top built so on the same
partitions (top-eco-25, not a clean-checkout run) reads 4.0 ps between the
means and the latest port register 336.1 ps below the shared cell
(runs/closing_45).
At 48 entries (top-eco-30, ``make -j2 signoff`` at ``a4b8adc``) the levels
lie 1.4 ps apart and the latest port register 332.7 ps below the shared
cell. There the tracker's latest port register lay 298.3 ps after its first
clock cell with its trunk in LVT, and 281.9 ps once the trunk's buffers
were swapped to SLVT (runs/closing_47).

The 40 ps is therefore split 5 ps to the spread and 35 ps to the derate, and
every port register may lie 350 ps below the last shared cell:

.. code-block:: none

   5 + 0.05 x (350 + 350) = 40 ps

The top's tree to the first partition pin that it clocks is given 60 ps, and
a partition keeps the other 290 ps from the first cell on its ``clk`` to its
latest port register. A bank's pin is clocked later than the tracker's by
the difference of their means, about 35 ps, and that share is held by the
limit at the top, which measures each level's latest register from the
shared cell.

.. list-table:: Clock limits at the slow corner
   :header-rows: 1

   * - Figure
     - Limit (ps)
   * - partition, first cell on ``clk`` to its latest port register
     - 290
   * - latest port register of any level, from the last clock cell that
       every level's port registers share
     - 350
   * - spread of the levels' mean arrivals at their port registers
     - 5

The top's own share has no limit of its own here. It is what the second
limit leaves after the partitions. Because the levels' means must also
agree, a partition's clock pin is reached later by as much as its own mean
insertion is shorter, so the top's trunk (specification, Clocks, resets and
modes) clocks the tracker's pin first and the bank pins about 64 ps later on
the partitions' expected trees (bank-cts-11 and tracker-cts-5, means of
171.1 and 234.9 ps). Its branch point is the last cell that every level
shares. On top-4's placement it stands above the tracker's north edge,
133 um from the ``clk`` pin, and gives these figures (top-cts-16, placement
estimate).

.. list-table:: Clock arrival after the branch point at the slow corner
   :header-rows: 1

   * - Figure
     - Arrival (ps)
   * - tracker clock pin
     - 15.7
   * - bank clock pins
     - 77.8 to 80.2
   * - the levels' mean arrivals at their port registers
     - 248.9 to 251.4
   * - latest top register that exchanges data with a partition
     - 258.1
   * - latest port register of any level (``u_bank2``)
     - 274.0

The recorded top took 143.8 to 175.8 ps of the share, because the root of
the tree that drove the partition clock pins stood at their centre, 190 um
east of the ``clk`` pin, and the west banks' clock ran there and back (Clock
trees of the partitions, Insertion delay at the port registers).

A port register is a register whose D input is reached from an input port,
or whose output reaches an output port, through combinational logic alone. At
the top the port registers of interest are those that exchange data with a
partition pin. An arrival is the mean of the early and late arrival with the
5% derates applied, as for the port budgets.

Hold across a boundary has no limit of its own here. Both ends are closed
with a minimum delay of 0 from their own mean arrival, so the top repairs
hold on a boundary path by as much as the capturing level is clocked after
the launching one, plus the derate on the unshared clock paths and the 8 ps
hold uncertainty, and the flat timing judges the result.
