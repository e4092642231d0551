# Caladesi-IOPT

Caladesi-IOPT is the inbound I/O translation cache and coherent prefetch
tracker of one x16 PCIe root port. It translates each request header from an
I/O virtual address to a physical address in four IOTLB bank partitions, asks
the coherent fabric for ownership of the line as soon as the translation is
known, and releases the translated header in PCIe order once the line is
owned. It is built in ASAP7 for an 800 MHz core clock as a top level with four
`iotlb_bank` partitions, one `prefetch_tracker` partition and the
power-management team's droop sensor.

![iotlb_bank after routing](runs/iotlb_bank.routed.png)

The design is **not signed off**. The bank partition is routed and streamed
at full size on the 1.25 ns clock and misses sign-off only on 14 data pins
whose slew is up to 5 ps over the limit. Its own mutant draw, which also
failed in that run, passes with the current testbench (runs/mutants). The
top is routed clean on earlier partition views and streamed with the final
partitions. The tracker's routed database does not route cleanly, because
its centre needed more horizontal tracks than its height gives, so its GDS and
the top's are dirty. The tracker's entries now sit in groups, and its
placement and its clock tree route globally with an overflow of 6, but it
has not yet been taken through detailed routing. The sustained commit rate misses its target (see Status).

## Targets and results

RTL figures come from the frozen RTL (see RTL freeze) and the runs named;
layout figures come from the `make` targets at commit `0180c17` of the flow,
and the bank's from its ECO stage (runs/bank_eco).
Timing is sign-off's, at SS for setup and at SS, TT and FF for hold, with
extracted parasitics, 5% OCV and 40 ps setup uncertainty, in both modes.

| Target | Specification | Result | Run |
|---|---|---|---|
| Sustained commit rate, snoop every 32 cycles | 0.9375 | 0.755 (open) | testbench workload run |
| Hit request to prefetch issue | at most 14 cycles | 11 | worst of all runs |
| Alarm pin to prefetch stop | at most 4 cycles | 3 | testbench alarm run |
| Testbench runs | all pass | 12 of 12 | `signoff run --only bench` |
| Coverage, lines and branches | 90% | top 99.5% and 99.0%, bank and tracker 100% | `signoff run --only coverage` |
| Mutants caught (top draw) | 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20 | CI |
| Mutants caught (bank draw) | 26 of 30, 14 of 20 in control | 28 of 30, 18 of 20 | bank draw (runs/mutants) |
| `iotlb_bank` sign-off | SIGNOFF PASS | fails: 25 checks pass; 14 pins' slew and the bank's mutant draw fail, and the draw has passed since | runs/bank_signoff, runs/mutants |
| `prefetch_tracker` sign-off | SIGNOFF PASS | fails: 20 checks pass; routing (76,767 violations), LVS, DRC, slack, clocks, slew and IR drop fail | runs/tracker_routing |
| `caladesi_iopt` sign-off | SIGNOFF PASS | fails: setup -66 ps, hold -11 ps, port skew, slew, IR drop 2.2% and 2.9%, LEF mismatch; DRC and LVS not completed (run stopped out of memory) | runs/top_routing |
| Flat timing, both levels | no negative slack | setup -221 ps (tracker), hold -22 ps | `make flat-timing` |
| Starting utilization | banks 53%, tracker 48% | 52.3%, 47.4% | `tests/check_floorplan.py` |
| SLVT share | at most 32% of cells | 21.4% bank, 20.5% tracker, 15.3% top (routed) | `make check-levels` |
| Die aspect ratio | about 1.2:1 | about 1.6:1 (open) | top floorplan |
| Static IR drop | 0.5% in each partition, 1.5% at the top | bank passes; tracker 1.14%; top 2.24% (VDD), 2.94% (VSS) | sign-off `ir` |
| Four-state run after reset | no control output unknown | passes | `make fourstate` |
| Scan shift through every chain | every chain | bank (8 chains) and tracker (16) pass routed; top not run on a matching database | `make scan-shift-LEVEL` |

## Using it

The tools are those of the machine: the installed `signoff` command, which is
the project's sign-off, OpenROAD-flow-scripts in `$FLOW_HOME` with the ASAP7
platform, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout's Python
module (`$PYTHON_EXE`) and Rumur for the protocol models.

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: `make ci` |
| `make ci` | testbench, coverage and mutants, the four-state run, the tracker through global placement with its gate and floorplan check, the bad cases of both, and `signoff run --early` on every level |
| `make signoff` | every level from a clean checkout to GDS and its ECO, `signoff run --record` on each level, then the project's own checks and the hand-off views (hours) |
| `make bank-gds`, `make tracker-gds`, `make top-gds` | one level to GDS in `build/flow/NAME`; `-place`, `-cts`, `-route` stop earlier |
| `make bank-eco`, `make tracker-eco`, `make top-eco` | repair of a routed level's slew, setup and hold on its extracted wires, routed again and streamed into the level's final files |
| `make bank-abstract`, `make tracker-abstract`, `make top-abstract` | LEF and Liberty views of a routed level, one corner a session (slow, typ, fast) |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and SDC of every level, the sensor views and the interface and budget pages, into `build/handoff` |
| `make flat-timing`, `make check-levels`, `make check-floorplan` | flat timing across the levels, SLVT share and clock insertion, floorplan rules |
| `make fourstate`, `make scan-shift-bank` (`-tracker`, `-top`) | four-state run of the RTL in Icarus, scan shift through every chain of a level |
| `make checks-cases`, `make fourstate-cases`, `make scan-shift-cases`, `make eco-cases` | the bad inputs that each of those checks must fail |
| `make model` | both Murphi models of the tracker protocol (outside CI) |
| `make tracker-grt-placed`, `make tracker-centre` | global route of the placed tracker with its own settings, then the demand at its centre by source and a picture of its modules |
| `make pictures` | layout pictures into `runs/` (`PICTURE_STAGE=6_final` for the routed levels) |

The sign-off is the installed `signoff` command; the project writes no copy
or wrapper of its checks.

`build/` is expected to be a link to a folder outside the checkout.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `caladesi_pkg.sv` holds widths and depths |
| `models/` | behavioural models of the SRAM, register file and sensor macros |
| `tb/` | the top-level testbench, reference model and link-partner models; `tb/unit/` unit tests |
| `model/` | Murphi models of the tracker's messages and pipeline |
| `constraints/` | SDC for the flow and for each mode (`func`, `shift`) |
| `flow/` | ORFS configurations and hook scripts for each level |
| `views/` | droop sensor LEF and Liberty, with their generator |
| `designs/`, `signoff/` | design descriptions and sign-off configurations; `signoff/pending` lists open items |
| `doc/` | specification, interface, partitions, budgets, models and review |
| `runs/` | run table, records and layout pictures |
| `tests/` | the project's own checks (floorplan, flat timing, levels, four-state, scan shift) and, in `tests/cases/`, the bad inputs they must fail |


## Status

Closed: specification and interface, both protocol models, full-size RTL of
every level, the testbench with twelve passing runs and coverage of 99% and
more at every level, constraints by mode, and the flow from synthesis to GDS
at every level, with scan swap and stitch, clock trees that keep SRAM clocks
on the register tree, a repair of each routed level on its extracted wires,
and partition views written one corner a session. The
bank is routed with timing met in both modes at every corner. CI runs the
testbench, coverage, mutants and the four-state run, and places the tracker.

Open, each listed in `signoff/pending` with its figure:

* The sustained commit rate is 0.755 against 0.9375. Allocating into any
  free entry reaches 0.9456 with a passing testbench, but a review of that
  plan found four high faults that are not fixed, so this revision keeps
  the reviewed ring allocation. That work is reachable from the history of
  `main` as the second parent of commit `89866cc`.
* The tracker's routed database does not route cleanly
  (runs/tracker_routing.rst). Its centre needed more horizontal tracks than
  its height gives, because every entry's line and matrix row was spread
  across the width. The entries are now kept in six groups of eight, each
  with its lines, snoop match, matrix rows and select shares. The placed
  tracker (tracker-4) routes globally with an overflow of 6 against 22,721,
  at setup -4.0 ps with ideal clocks, and after its clock tree with an
  overflow of 6 against 27,863. Its detailed routing and sign-off have not
  been run, so the routed database and its figures are still those of
  tracker-route-3.
* The top was placed and routed on the routed bank's views of the RTL before
  the row writer kept its state encoding (whose LEF obstruction edge differs
  by 0.2 um from the final one) and on the tracker's views from its clock
  tree stage, so it must be built again on the final views.
* The bank misses on 14 pins' slew by up to 5 ps.
* The tracker is twice its planned size, so the die is about 1.6:1.
* A rebuild of the top on the final views stopped in the clock tree step:
  hold repair ran out of buffers at the port registers (-155 ps), which the
  top's tree clocks late to match the partitions' insertion
  (runs/top_routing.rst). The scan shift through the top has not run on a
  matching database, and the hand-off views of the top were not written.

## RTL freeze

The RTL is frozen at commit `75c4a60` (the files under `rtl/`). Later RTL
changes need a reason from a report, a review or a failing test. The open
commit rate is such a failing goal, and the allocation change above is the
candidate, once its review findings are fixed and tested.
