Bank sign-off
=============

bank-route-1 is the first routed ``iotlb_bank``: clock tree bank-cts-4
(runs/clock_tree), routed with no global-route overflow and no antenna
violation, then filled and streamed. The whole ``signoff run`` on it was
stopped after 224 s, when the flow's next run removed its database, so the
power, drc, bench, gatesim, coverage and mutants checks did not report. What
it did report decided three changes to the flow.

::

  FAIL  slack        31 of 36 items passed
        fail setup/func/SS: -0.057077 ns, u_row_writer/job_select[0]$_SDFFE_PP0P_/QN to
             u_row_writer/data1_row[73]$_SDFFE_PP0P_/D; 128 of 4921 endpoints miss
        fail hold/func/FF: -0.005591 ns, scan_in[2] to u_miss_handler/g_miss[1].key_field[20]$_DFF_P_/SI
  FAIL  equiv        5 of 6 items passed
        fail macros: 3 of 417 macro inputs differ from the synthesised netlist:
             u_tag_ram.u_macro/clk, u_data1_ram.u_macro/clk, u_data0_ram.u_macro/clk
  FAIL  clocks       8 of 10 items passed
        fail slew/func/TT: 111.39 ps (at most 60), u_miss_handler/g_miss[2].g_lookup.frame_field[14]$_DFF_P_/CLK;
             177 of 2240 pins over

The equivalence failure was a real fault of the clock tree script. It hung
each SRAM clock pin on the leaf of the nearest register that writes the SRAM,
and those registers are the row writer's, behind its clock gate, so the SRAMs
would have stopped reading whenever the row writer was idle. The script now
takes the free-running leaf of the nearest writer, or the clock input of the
gate in front of it. A first try that took the nearest free-running register
anywhere left the SRAM write data 84 ps short of hold and ran the resizer out
of buffers (``RSZ-0060``); the gate's own clock input is a little earlier
than the writers, which is the side hold needs.

The slow clock slews were on leaves behind the miss handler's and row
writer's gates. Their registers lie all over the bank, and the tree gave each
gated net a leaf of 9 to 17 sinks spanning about 100 um. Sink clusters are
now held to 20 um and 24 sinks, with a buffer every 40 um.

Setup lost 57 ps between the flow's estimate after the tree (+0.1 ps) and the
extracted routed wires, on the row writer's row merge. Repair now aims 40 ps
above zero. The two hold misses at FF (5.6 ps, scan input to the first chain
flop) are within what the routed wires add to the flow's 8 ps margin.

Passed in this run: lock, placement, grid, size, structure, design, lvs,
parasitics, electrical, corners, crossings, routing (no violation, no open or
short), constrained, exceptions, sdc and macros.

bank-route-2
------------

bank-route-2 is the bank after those changes and after the row writer's state
register kept its encoding (bank-route-1's RTL check found synthesis had
recoded its three state bits as six one-hot flops, so 627 registers had no
partner). Its ``signoff run --record`` (``runs/signoff.csv``) ended::

  SIGNOFF FAIL iotlb_bank (not signed off): 25 passed; failed: mutants, electrical
  fail slew/func/SS: 14 pins over; worst u_miss_handler/_10503_/B 0.325 ns (at most 0.32)
  fail all: 76.667 % (at least 85), 23 of 30 caught

.. list-table::
   :header-rows: 1

   * - Item
     - bank-route-1
     - bank-route-2
   * - setup, worst of func and shift at SS (ps)
     - -57.1
     - +5.0
   * - hold, worst of SS, TT and FF (ps)
     - -5.6
     - +1.3
   * - clock pin slew at TT
     - 111 ps on 177 pins
     - passes
   * - equivalence, RTL against netlist
     - fails (SRAM clocks gated, state recoded)
     - passes
   * - gate-level runs
     - errors run fails (fault hook)
     - 24 of 24
   * - static IR drop, VDD
     - 0.503% (limit 0.5%)
     - passes
   * - data pin slew
     - passes
     - 14 pins up to 5 ps over 320 ps
   * - mutants, bank's own draw
     - 23 of 30
     - 23 of 30

Timing passes in both modes at every corner, and so do routing, DRC (9,442
markers in the 13 rules that stock blocks also break, which are not judged),
LVS, the grid, IR drop, power, clocks and crossings. Two items fail.

* Fourteen pins in the miss handler have a slew of up to 325 ps against the
  Liberty limit of 320 ps. They were not repaired after routing; a
  ``repair_design`` pass on the routed database (an ECO stage) is the fix,
  and has not been written yet.
* The bank's own draw of mutants leaves seven survivors against the bar of
  four. Among them are the tag parity checks of individual ways
  (``bank_lookup.sv:203``, ``bank_secded_correct.sv:19``,
  ``bank_secded_decode.sv:21``), a corrected bit inside the tag extension
  (``bank_lookup.sv:204``), the miss handler's owner and filled flags
  (``bank_miss_handler.sv:165``, ``:208``, ``:461``) and the victim way
  (``bank_row_writer.sv:201``, ``:207``). The testbench's error run injects
  faults into few ways and rows, so these need better tests; none has been
  written yet. They were written later and the draw passes with them
  (Mutants, The bank's own draw).

The project's own checks on this database: ``make scan-shift-bank
SCAN_STAGE=6_final`` passes (8 chains of 280 flops), the floorplan check
passes, the SLVT share is 21.3%, and the clock insertion at the port
registers is 277.4 ps (skew 111.3 ps) against the 200 ps that the partition
budgets page derives, which stays open.
