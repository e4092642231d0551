Sign-off at 48 entries
======================

The design with the three repairs of runs/closing_46 (second walks, depth
48, the tracker's ``snoop_response_ready`` budget) was laid out once and
judged by ``make -j2 signoff``. The first pass, at ``0278226``, gave SIGNOFF
PASS at every level and failed one project check, the tracker's clock
insertion. The fix is a threshold voltage swap of the tracker's clock trunk
after its ECO (``a4b8adc``), and the second pass continued the same build
from that stage.

The build
---------

The build is the one of runs/closing_46: a clean clone, first checked out at
``e63ea91``, with ``build/`` an empty folder outside it, in which ``make -j2
signoff-iotlb_bank signoff-prefetch_tracker`` took both partitions through
their ECO from 15:59. The clone was then moved to ``0278226`` and ``make
-j2 signoff`` run from 19:02. No file that the flow reads differs between
the two commits (``git diff e63ea91 0278226`` touches only documents, run
records, the testbench's run list and the mutant proofs), so make went on
from the tracker's views. The testbench and sign-off configuration of
``0278226`` are the ones that every sign-off run below read.

First pass, ``0278226``
-----------------------

Every level passed, the partitions again with ``--release``:

.. code-block:: none

   SIGNOFF PASS iotlb_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS prefetch_tracker: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS caladesi_iopt: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS iotlb_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults        (--release)
   SIGNOFF PASS prefetch_tracker: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults  (--release)

The top (top-13) placed 11,899 cells at +56.6 ps, global route used 7.7%
with no overflow, detailed routing ended with no violation, and one ECO
round (top-eco-28, 310 cells added, 34 resized) left nothing open, with
setup +42.4 ps and hold +12.2 ps on the flow's extraction and the levels
3.3 ps apart. The project's checks:

.. code-block:: none

   FOURSTATE PASS: 1000 cycles after reset with every control output known
   SCAN PASS: 8 chains of iotlb_bank shifted for 347 cycles
   SCAN PASS: 18 chains of prefetch_tracker shifted for 464 cycles
   SCAN PASS: 60 chains of caladesi_iopt shifted for 464 cycles
   PASS flat func slow: setup wns 4.3 ps, hold wns 25.8 ps
   PASS flat func fast: setup wns 254.6 ps, hold wns 1.8 ps
   PASS flat shift slow: setup wns 591.2 ps, hold wns 29.2 ps
   PASS flat shift fast: setup wns 829.5 ps, hold wns 7.2 ps
   PASS caladesi_iopt level_insertion: latest port register 329.1 ps after clock_trunk_2, the last clock cell that every level shares (426.4 ps after clk, in u_tracker; clock_trunk_2 at 97.4 ps), limit 350 ps
   PASS caladesi_iopt level_spread: 3.3 ps between level means (u_bank0 384.6, u_bank1 387.4, u_bank2 384.3, u_bank3 386.0, u_tracker 384.1, top 386.7; 1692 top registers), limit 5 ps
   FAIL prefetch_tracker port_clock: latest port register 298.3 ps after the first cell on clk (7141 port registers, mean 255.9, earliest 215.0, skew 83.3 ps), limit 290 ps

Every floorplan rule passed and the hand-off was written. The top's
``--release`` run was stopped before its end, once the tracker was to be
changed, and gave no verdict.

The tracker's clock insertion
-----------------------------

The check holds each partition to 290 ps from the first cell on its
``clk`` to its latest port register (Budgets, Clock across levels). At 42
entries the tracker took 282.5 ps. The 48-entry tracker is 147.3 um wide,
its ``clk`` pin is on the west edge at y 97.6 um, and the tree roots stand
at its centre (73, 47 um). Timed at SS on its final database with its own
constraints, the latest registers are entry flops in the south-east corner
behind ``clkbuf_leaf_136_clk_regs``:

.. code-block:: none

   clock_entry_clk_0/Y          BUFx16f_ASAP7_75t_L    17.7 ps
   clock_entry_clk_1/Y          BUFx16f_ASAP7_75t_L    48.7
   wire13347/Y                  BUFx4f_ASAP7_75t_SL    78.6
   clkbuf_regs_0_clk/Y          BUFx16f_ASAP7_75t_L   109.0
   clkbuf_0_clk_regs/Y          BUFx16f_ASAP7_75t_L   132.4
   clkbuf_2_2_0_clk_regs/Y      BUFx16f_ASAP7_75t_L   167.2
   clkbuf_4_10_0_clk_regs/Y     BUFx16f_ASAP7_75t_L   213.2
   clkbuf_leaf_136_clk_regs/Y   BUFx16f_ASAP7_75t_L   290.5

The registers arrive between 209.9 and 293.2 ps by this measure. Everything
up to each tree root (``clkbuf_0_clk_regs``, and ``clkbuf_0_clk`` for the
96 sinks of the flow's second tree) is shared by all registers, about
130 ps of trunk from the west pin to the centre. Swapped to SLVT on a copy
of the routed database, with the wires and parasitics kept, its six LVT
buffers gave:

.. list-table::
   :header-rows: 1

   * - Figure
     - LVT trunk
     - SLVT trunk
   * - arrival at SS, earliest to latest (ps)
     - 209.9 to 293.2
     - 195.0 to 277.8
   * - change at each register, SS (ps)
     -
     - -15.4 to -14.9
   * - change at each register, FF (ps)
     -
     - -4.5 to -4.4
   * - worst setup at SS (ps)
     - +4.28
     - +4.43
   * - worst hold at FF (ps)
     - +6.21
     - +6.21

The skew inside the tracker does not change, and the port paths are timed
against the mean arrival, so nothing else moves. A swap of only the
register tree's trunk moved its registers 8 ps more than the second tree's
and was not taken. ``flow/scripts/clock_trunk.py`` finds the trunk from the
``clk`` port down to each ``clkbuf_0_*`` root, and the tracker's ECO target
applies its list with ``eco_flavors.py`` after the last round, ahead of the
final report and GDS (``CLOCK_TRUNK_FLAVOR_prefetch_tracker`` in
``mk/flow.mk``). The views' mean arrival at the port registers went from
255.9 to 239.8 ps at SS and from 164.3 to 159.4 ps at FF.

The top takes the tracker's new views from synthesis on, so it was built
again.

Second pass, ``a4b8adc``
------------------------

The clone was moved to ``a4b8adc`` and ``make -j2 signoff`` run again from
20:56 in the same build. The tracker's ECO target found the rounds done and
ran the trunk stage on their result (tracker-eco-20)::

  clock_trunk: 7 trunk buffers to 2 tree roots (clkbuf_0_clk_regs, clkbuf_0_clk), 6 to swap
  eco_flavors: 6 clock buffers swapped in .../prefetch_tracker/base/6_eco.odb

then wrote the tracker's final files and views. The bank's database did not
change. The top was built again from synthesis on the new views (top-14,
top-route-10, top-eco-29 and -30), and every sign-off run and project check
of ``make signoff`` ran again, followed by ``--release`` on every level:

.. code-block:: none

   SIGNOFF PASS iotlb_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS prefetch_tracker: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS caladesi_iopt: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS iotlb_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults        (--release)
   SIGNOFF PASS prefetch_tracker: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults  (--release)
   SIGNOFF PASS caladesi_iopt: 30 passed; not applicable: frozen, antenna, rebuilt, faults                     (--release)
   FOURSTATE PASS: 1000 cycles after reset with every control output known
   SCAN PASS: 8 chains of iotlb_bank shifted for 347 cycles
   SCAN PASS: 18 chains of prefetch_tracker shifted for 464 cycles
   SCAN PASS: 60 chains of caladesi_iopt shifted for 464 cycles
   PASS flat func slow: setup wns 4.4 ps, hold wns 25.8 ps
   PASS flat func fast: setup wns 254.7 ps, hold wns 1.8 ps
   PASS flat shift slow: setup wns 657.2 ps, hold wns 29.2 ps
   PASS flat shift fast: setup wns 888.0 ps, hold wns 7.2 ps
   PASS prefetch_tracker port_clock: latest port register 281.9 ps after the first cell on clk (7141 port registers, mean 239.8, earliest 199.2, skew 82.7 ps), limit 290 ps
   PASS caladesi_iopt level_insertion: latest port register 332.7 ps after clock_trunk_2, the last clock cell that every level shares (430.5 ps after clk, in u_tracker; clock_trunk_2 at 97.8 ps), limit 350 ps
   PASS caladesi_iopt level_spread: 1.4 ps between level means (u_bank0 387.0, u_bank1 386.9, u_bank2 387.0, u_bank3 387.5, u_tracker 388.3, top 387.3; 1692 top registers), limit 5 ps

The top's first ECO round left three slews open and the second (41 cells)
nothing. Every floorplan rule passed, and ``make handoff`` wrote every view.

.. list-table:: Sign-off figures
   :header-rows: 1

   * - Figure
     - ``iotlb_bank``
     - ``prefetch_tracker``, ``0278226``
     - ``prefetch_tracker``, ``a4b8adc``
     - ``caladesi_iopt``, ``0278226``
     - ``caladesi_iopt``, ``a4b8adc``
   * - setup at SS (ps)
     - +50.1
     - +4.3
     - +4.4
     - +41.8
     - +51.0
   * - hold, worst corner (ps)
     - +1.8
     - +6.2
     - +6.2
     - +12.0
     - +11.6
   * - IR drop, VDD and VSS
     - 0.207%, 0.159%
     - 0.349%, 0.342%
     - 0.349%, 0.342%
     - 1.108%, 0.938%
     - 1.109%, 0.939%
   * - power (mW)
     - 17.90
     - 24.14
     - 24.15
     - 102.23
     - 102.26
   * - cells placed
     - 16,269
     - 61,374
     - 61,374
     - 14,172
     - 14,121
   * - cell area (um2)
     - 2,377.8
     - 8,358.6
     - 8,358.6
     - 2,002.0
     - 2,002.5
   * - clock, first cell to latest port register (ps)
     - 229.7
     - 298.3
     - 281.9
     - 329.1 below the shared cell
     - 332.7 below the shared cell

The sensor supply drops 0.074% at both passes. The hold figure of the flat
timing at FF, +1.8 ps, lies inside the tracker, whose own sign-off reads
+6.2 ps there. On paths through a partition's pins the worst flat hold at
FF is +19.4 ps, through the tracker (+22.2 ps at ``0278226``).

Not run
-------

No run from an empty build folder was made at ``a4b8adc``: the partitions'
layout up to their ECO comes from the ``e63ea91`` checkout of the same clone,
as described above. The mutant proofs were not run again, since no RTL
changed.
