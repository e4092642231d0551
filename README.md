# Caladesi-IOPT

Caladesi-IOPT is the inbound I/O translation cache and coherent prefetch
tracker of one x16 PCIe root port. It translates each request header from an
I/O virtual address to a physical address in four IOTLB bank partitions, asks
the coherent fabric for ownership of the line as soon as the translation is
known, and releases the translated header in PCIe order once the line is
owned. It is built in ASAP7 for an 800 MHz core clock as a top level with four
`iotlb_bank` partitions, one `prefetch_tracker` partition of 42 entries and
the power-management team's droop sensor.

The design is **not signed off**. At 42 entries in the 1.21:1 outline,
`iotlb_bank` gives SIGNOFF PASS, also from `make -j2 signoff` in a clean
checkout. `prefetch_tracker`, built again with a denser M5 grid, now passes
IR drop (0.35% against 0.526% before); one more ECO round, which moves two
registers off branch buffers of the clock tree, passes every check
(tracker-eco-12), but no sign-off run has yet passed it as a whole. The top's last
sign-off run (top-eco-15) passes 25 checks and fails four; rebuilt on the
partitions' final views (top-8) it routes clean and its ECO leaves two pins
over the slew limit (see Status).

![caladesi_iopt routed at 1.21:1 after its ECO (top-eco-15)](runs/caladesi_iopt.routed.png)

## Targets and results

RTL figures come from the testbench at commit `e45d702` (`signoff run
signoff/caladesi_iopt.toml --only lock,design,bench,mutants,coverage`, the
workload run on seeds 1 to 8 at `4680f4c`, and the mutants run of `make ci`
at `b1a2c33`). Layout figures come from every level built again from
synthesis with the scripts of `10341bf` (bank-eco-7, tracker-eco-9), the
top placed and routed on them (top-6) and its ECO stage at `6af739e`
(top-eco-15), as runs/rebuild_42 records, and from the `make -j2 signoff`
run of runs/closing_42 (bank-eco-8, tracker-eco-11, at `8ea02bd` to
`aeb54c8`). The floorplan rows are those of runs/outline, whose outline
top-6 repeats. Timing is sign-off's, at SS for setup and at SS, TT and FF
for hold, with extracted parasitics, 5% OCV and 40 ps setup uncertainty, in
both modes, where a sign-off run was made.

| Target | Specification | Result | Run |
|---|---|---|---|
| Sustained commit rate, snoop every 32 cycles | 0.9375 | 0.9429 (seeds 1 to 8: 0.9395 to 0.9460) at 42 entries | workload run |
| Hit request to prefetch issue | at most 14 cycles, every hit | 11 (worst of any run 12), stall edges not counted | all runs |
| Alarm pin to prefetch stop | at most 4 cycles | 3 | alarm run |
| Testbench runs | all pass | 16 of 16 | `signoff run --only bench` |
| Coverage, lines and branches | 90% | 100% and 99.5% (top) | `signoff run --only coverage` |
| Mutants caught (top draw) | 85% of 30, 70% of 20 in control | 27 of 30, 19 of 20; of four survivors three proved equivalent outside the check, one argued by hand | `signoff run --only mutants` at `b1a2c33` |
| `iotlb_bank` sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 checks: setup +50.0 ps, hold +3.8 ps, IR 0.234%, no DRC marker outside the stock classes | bank-eco-7, runs/rebuild_42; repeated exactly by bank-eco-8 in `make -j2 signoff`, runs/closing_42 |
| `prefetch_tracker` sign-off | SIGNOFF PASS | tracker-eco-9: SIGNOFF FAIL on IR only, 26 checks pass (setup +8.4 ps, hold +1.1 ps, IR 0.526% on `VDD`). tracker-eco-11 with M5 straps at 2.7 um: SIGNOFF FAIL on one clock pin's slew at TT (61.8 ps against 60 ps), 26 checks pass (setup +20.5 ps, hold +4.7 ps, IR 0.35%, DRC, LVS). tracker-eco-12, one more ECO round: every check passes (setup +28.1 ps, hold +4.7 ps), the run failing only on the pending rows of that slew | runs/rebuild_42, runs/closing_42 |
| `caladesi_iopt` sign-off | SIGNOFF PASS | top-eco-15: SIGNOFF FAIL, 25 checks pass (setup +60.2 ps, hold +9.5 ps, IR 1.05%, DRC); one pin 1.5 ps over the slew limit, a bank LEF and two LVS shorts from building the top on placed views, and the tracker's own FAIL. top-eco-16 on the final views: SIGNOFF FAIL, 25 checks pass (setup +39.2 ps, hold +14.9 ps, macros, LVS, DRC, IR); two pins over the slew limit (351.8 ps), levels and power without the partitions' own runs | runs/rebuild_42, runs/closing_42 |
| Flat timing, both levels | no negative slack | func: setup +8.4 ps at SS, hold +3.8 ps at FF; shift: +547.8 ps and +6.7 ps | `make flat-timing CHECK_SOURCE=signoff` on top-eco-15, runs/rebuild_42 |
| Die | about 1.2:1, at most 96,000 um2 | 316.224 x 261.360 um, 1.210:1, 82,648 um2 | `make check-floorplan` on top-6 |
| Starting utilization | banks 53%, tracker 48% | 52.1%, 48.0% | `make check-floorplan` on bank-eco-7, tracker-eco-9 |
| South band and channels | at most 12 um | 10.8 um, widest channel 10.8 um | `make check-floorplan` on top-6 |
| Sensor from the die centre | within 15 um | 12.9 um | `make check-floorplan` on top-6 |
| SLVT share | at most 32% of cells | 20.5% bank, 22.1% tracker, 15.1% top | `make check-levels` on bank-eco-7 and tracker-eco-9, flow's `FLW-0904` on top-6 |
| Static IR drop | 0.5% in each partition, 1.5% at the top | bank 0.234%, tracker 0.526% on tracker-eco-9 (fails) and 0.35% on tracker-eco-11, top 1.053% (sensor supply 0.074%) | sign-off `ir` |
| Four-state run after reset | no control output unknown | passes | `make fourstate` |
| Scan shift through every chain | every chain | bank 8 chains, tracker 18 chains, and the top's 60 chains through the partitions (17,116 flops) pass | `make scan-shift-bank`, `-tracker`, `-top` on the placed levels (top-6, bank-eco-7, tracker-eco-9) |
| Clock across levels (the project's limits, Partition budgets) | partition 290 ps, 350 ps below the shared cell, 5 ps between the levels' means | bank 237.0 ps, tracker 265.1 ps (282.4 ps on tracker-eco-11), 344.9 ps; 24.1 ps between the means (fails) | `make check-levels` on bank-eco-7, tracker-eco-9 and -11, top-eco-15 |

## Using it

The tools are those of the machine: the installed `signoff` command, which is
the project's sign-off, OpenROAD-flow-scripts in `$FLOW_HOME` with the ASAP7
platform, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout's Python
module (`$PYTHON_EXE`) and Rumur for the protocol models.

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: `make ci` |
| `make ci` | testbench, coverage and mutants, the four-state run, the tracker through global placement with its gate and floorplan check, the bad cases of both, and `signoff run --early` on every level |
| `make -j2 signoff` | every level from a clean checkout to GDS and its ECO, the two partitions side by side, `signoff run --record` on each level, then the project's own checks and the hand-off views (hours) |
| `make bank-gds`, `make tracker-gds`, `make top-gds` | one level to GDS in `build/flow/NAME`; `-place`, `-cts`, `-route` stop earlier |
| `make bank-eco`, `make tracker-eco`, `make top-eco` | repair of a routed level's slew, setup and hold on its extracted wires, routed again and streamed into the level's final files |
| `make bank-abstract`, `make tracker-abstract`, `make top-abstract` | LEF and Liberty views of a routed level, one corner a session (slow, typ, fast) |
| `make handoff` | from the final databases, into `build/handoff`: the top's GDS with the partitions merged, the LEF, Liberty at SS, TT and FF, netlist, SPEF and SDC of each mode of every level, the sensor views, the south pin order, the flat timing reports and the pages for integration; it builds nothing and stops on a view that is missing or older than its database |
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
| `doc/` | specification, interface, partitions, budgets, integration, models and review |
| `runs/` | run table, records and layout pictures |
| `tests/` | the project's own checks (floorplan, flat timing, levels, four-state, scan shift) and, in `tests/cases/`, the bad inputs they must fail |


## Status

Closed at this commit: allocation into any free entry at 42 entries, the
smallest depth that holds the commit rate on eight seeds; the snoop cancel
and both selects restructured for their cycle; every port gated with the
reset of the logic behind it; the hit limit counted over edges that are not
stall edges for every hit, row writes included; a sensor reset alone no
longer disturbs core traffic; the floorplan derived again at 1.21:1 with
every floorplan rule passing on the built levels; `iotlb_bank` signed off;
the tracker and the top routed with no router violation; scan shift through
every chain of the partitions and of the top through them; the clock
limits of the levels check derived again from the trees at 42 entries;
`make signoff` safe under `-j`. The fourth review's findings are in
doc/design_review.rst with the run that covers each.

Open, listed in `signoff/pending` where a check measures them:

* `prefetch_tracker`: tracker-eco-11, built by `make -j2 signoff` with the
  M5 grid at 2.7 um, passes IR drop (0.35% on `VDD`, 0.34% on `VSS`) and
  fails the clock slew at TT on one pin (61.8 ps against 60 ps), a flop
  that the tree builder hung on a branch buffer 20 um away. The ECO stage now
  moves such registers to a leaf buffer. One such round by hand
  (tracker-eco-12) passes every check, and its sign-off run failed only on
  the pending rows of that slew, which are now removed; the tracker still
  needs a sign-off run without them, from a build by `make`.
* `caladesi_iopt`: the last sign-off run is top-eco-15's, on top-6, which was
  placed and routed on views of the placed partitions; it fails one slew
  (321.5 ps against 320 ps), the bank LEF check, two LVS shorts and the
  levels check. top-8, built on the partitions' final views as `make` does,
  routes with no violation and its sign-off run passes the macro, LVS, DRC,
  IR and timing checks (setup +39.2 ps, hold +14.9 ps), but its ECO leaves
  `output577/A` at 351.8 ps and `wire4935/A` at 322.2 ps against 320 ps
  (top-eco-16). Both nets run
  from the channel north of `u_bank1` to the south band round the bank,
  because the global router gives M7 no capacity over a partition. Opening
  M7 there (top-7) put via stacks into the gcells at the partitions' edges,
  and detailed routing did not converge (runs/closing_42). top-8 rests on
  tracker-eco-9's views; the top has not yet been built on
  tracker-eco-11's.
* Clock across levels: routed, the levels' mean clock arrivals spread over
  24.1 ps against 5 ps (top-eco-15, `levels_top_spread`), although the
  clock stage balanced them within 4.0 ps on its placement estimate.
* The bank's result outputs may use 410 ps inside the bank while the
  tracker's inputs assume a register at the pin (review finding F3); the
  routed bank takes 234 ps.
* Of the four surviving mutants of the top draw, 19, 30 and 107 are shown
  equivalent by SymbiYosys proofs with written hand steps (`make
  mutant-proofs`), and 24 rests on an argument by hand (runs/mutants).
* `make -j2 signoff` from a clean checkout was started at `8ea02bd` and
  stopped at the bank's ECO on a fault of that commit's ECO script; it was
  resumed in the same tree at `1bed045` and moved to `aeb54c8` before the
  tracker's sign-off (runs/closing_42). It is therefore not yet the one clean
  run that signs the design off, and the release has not been made.

## RTL freeze

The RTL was frozen at commit `75c4a60` (the files under `rtl/`). Changes
since then each have a reason from a report, a review or a failing test:
allocation into any free entry for the failing commit rate (review row B3)
and its depth of 42 from the workload run, the snoop cancel and selects for
the third review's E2, the reset gating of the ports for E5, and the
threshold kept through a sensor reset for the fourth review's F2.
