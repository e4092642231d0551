# Caladesi-IOPT

Caladesi-IOPT is the inbound I/O translation cache and coherent prefetch
tracker of one x16 PCIe root port. It translates each request header from an
I/O virtual address to a physical address in four IOTLB bank partitions, asks
the coherent fabric for ownership of the line as soon as the translation is
known, and releases the translated header in PCIe order once the line is
owned. It is built in ASAP7 for an 800 MHz core clock as a top level with four
`iotlb_bank` partitions, one `prefetch_tracker` partition and the
power-management team's droop sensor.

The design is **not signed off**. Both partitions sign off: `signoff run
--record` ends in SIGNOFF PASS with all 27 checks on the bank's repaired
routed database and on the tracker's. The top, built on their views and
repaired on its routed wires, passes all 28 physical, timing and testbench
checks of its whole sign-off run, and flat timing across the levels passes.
The run ends in SIGNOFF OPEN because the sustained commit rate, measured by
the testbench on the RTL, misses its target (see Status).

![caladesi_iopt after routing](runs/caladesi_iopt.routed.png)

## Targets and results

RTL figures come from the runs named. Layout figures come from the flow at
commit `0018b74` for the bank's ECO stage (bank-eco-1, runs/bank_eco), at
commit `56dabd5` for the tracker (tracker-route-6 built from synthesis and
its ECO stage tracker-eco-4, runs/tracker_routing), and at commit `c5cb1e5`
for the top (top-route-7 built from synthesis on the views of tracker-eco-4
and its ECO stage top-eco-7, runs/top_routing). Timing is sign-off's, at SS for setup
and at SS, TT and FF for hold, with extracted parasitics, 5% OCV and 40 ps
setup uncertainty, in both modes.

| Target | Specification | Result | Run |
|---|---|---|---|
| Sustained commit rate, snoop every 32 cycles | 0.9375 | 0.755 (open) | testbench workload run |
| Hit request to prefetch issue | at most 14 cycles | 11 | worst of all runs |
| Alarm pin to prefetch stop | at most 4 cycles | 3 | testbench alarm run |
| Testbench runs | all pass | 12 of 12 | `signoff run --only bench` |
| Coverage, lines and branches | 90% | top 99.5% and 99.0%, bank and tracker 100% | `signoff run --only coverage` |
| Mutants caught (top draw) | 26 of 30, 14 of 20 in control | 27 of 30, 18 of 20 | CI and the top's sign-off runs |
| Mutants caught (bank draw) | 26 of 30, 14 of 20 in control | 28 of 30, 18 of 20 | bank sign-off run |
| Mutants caught (tracker draw) | 26 of 30, 14 of 20 in control | 26 of 30, 20 of 20 | tracker sign-off run |
| `iotlb_bank` sign-off | SIGNOFF PASS | **SIGNOFF PASS**, 27 checks | runs/bank_eco |
| `prefetch_tracker` sign-off | SIGNOFF PASS | **SIGNOFF PASS**, 27 checks (tracker-eco-4) | runs/tracker_routing |
| `caladesi_iopt` sign-off | SIGNOFF PASS | SIGNOFF OPEN: 28 checks pass (setup +30.7 ps, hold +5.5 ps, no pin over the slew limit, DRC, LVS, IR drop, levels); only the commit rate is open (top-eco-7) | runs/top_routing |
| Flat timing, both levels | no negative slack | passes: func setup +1.4 ps at SS, hold +4.6 ps at FF; shift hold +8.4 ps at FF (top-eco-7) | `make flat-timing` |
| Starting utilization | banks 53%, tracker 48% | 52.3%, 49.2% | `tests/check_floorplan.py` |
| South band and channels | at most 12 um | 10.8 um, widest channel 10.8 um | `tests/check_floorplan.py` |
| Sensor from the die centre | within 15 um | 12.9 um | `tests/check_floorplan.py` |
| SLVT share | at most 32% of cells | 21.4% bank, 18.2% tracker, 13.8% top (routed) | `make check-levels` |
| Die aspect ratio | about 1.2:1 | 1.57:1 (open) | top floorplan |
| Static IR drop | 0.5% in each partition, 1.5% at the top | bank passes; tracker 0.35%; top 0.94% VDD, 1.02% VSS | sign-off `ir` |
| Four-state run after reset | no control output unknown | passes | `make fourstate` |
| Scan shift through every chain | every chain | bank (8 chains), tracker (16) and top (58, through the partitions) pass routed | `make scan-shift-LEVEL` |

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
| `make mutant-proofs`, `make mutant-proofs-cases` | SymbiYosys equivalence proofs of mutants that no test can catch (runs/mutants), and the cases that each must fail |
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
on the register tree, a top tree balanced against the partitions' mean
register arrival, a repair of each routed level on its extracted wires, and
partition views written one corner a session. The bank and the tracker
sign off, the top's whole sign-off run passes every check but the commit
rate, flat timing passes in both modes at SS and FF, and `make handoff`
writes the views of every level with the flat timing reports. The bank,
built again from synthesis in a clean clone of `5ccad36`, signs off again
(runs/bank_eco); the tracker and the top have not been rebuilt so.
CI runs the testbench, coverage, mutants and the four-state run, and places
the tracker.

Open, each listed in `signoff/pending` with its figure:

* The sustained commit rate is 0.755 against 0.9375. Branch `any-entry-2`
  allocates tracker entries into any free entry, ordered by one stored age
  bit for each pair of entries, with 18 tracker scan chains. It reaches
  0.9426 with every bench run passing, and the second review's findings D2
  to D4 are fixed (D2 and D4 with directed tests). Three RTL changes that
  keep its port behaviour brought its placed tracker from -585 ps to
  -5.3 ps of setup at SS with ideal clocks (tracker-8, 49.5% utilization). A third
  review found two high faults still open there: the wider tracker makes
  the die 1.72:1, and the snoop and commit selects have no margin left in
  their cycle, and the global route of tracker-8 did not converge and was
  stopped. So this revision keeps the ring allocation. The branch is reachable from the history of `main` as the
  second parent of the merge commit that records it.
* The clock insertion across levels misses the project's own budget (575 ps
  against 300 ps) because each partition's own insertion is 278 to 310 ps.
* The tracker is about twice its planned size, so the die is 1.57:1.

## RTL freeze

The RTL was frozen at commit `75c4a60` (the files under `rtl/`). Later RTL
changes need a reason from a report, a review or a failing test. Since then
the tracker's entry logic was regrouped (commit `ca6af35`), because its
routing report showed the centre short of horizontal tracks, and its group
size moved into the package (CI's early run could not read it as an
instance parameter); its ports and behaviour are unchanged and its
testbench, coverage and mutant runs pass. The open commit rate is a failing
goal of the same kind, and the allocation change above is its candidate
once its review findings are fixed and tested.
