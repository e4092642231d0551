# Caladesi-IOPT

Caladesi-IOPT is the inbound I/O translation cache and coherent prefetch
tracker of one x16 PCIe root port. It translates each request header from an
I/O virtual address to a physical address in four IOTLB bank partitions, asks
the coherent fabric for ownership of the line as soon as the translation is
known, and releases the translated header in PCIe order once the line is
owned. It is built in ASAP7 for an 800 MHz core clock as a top level with four
`iotlb_bank` partitions, one `prefetch_tracker` partition of 48 entries and
the power-management team's droop sensor.

The design is signed off at commit `a4b8adc`: in one `make -j2 signoff`
build every level gives SIGNOFF PASS, the partitions and the top also with
`--release`, flat timing closes in both modes at SS and FF, and the
project's checks pass (runs/closing_47). The build began in a clean clone at
`e63ea91`, which took both partitions through their ECO, and make continued
it at `0278226` and then at `a4b8adc`. The step to `0278226` changed no
file that the flow reads. The step to `a4b8adc` added the tracker's clock
trunk stage, which ran on the tracker's ECO result, and the top was then
built again from synthesis on the new tracker views. No single run from an
empty build folder has been made at `a4b8adc`.

![caladesi_iopt routed at 1.19:1 after its ECO (top-eco-30, make -j2 signoff at a4b8adc)](runs/caladesi_iopt.routed.png)

## Targets and results

Every figure below comes from the `make -j2 signoff` build at `a4b8adc`
(bank-eco-13, tracker-eco-20, top-eco-30, runs/closing_47) unless its row
names another run: the testbench, coverage and mutants from the top's
sign-off run, and the other seeds of the workload run from
runs/commit_rate. Timing is sign-off's, at SS for setup and at SS, TT and
FF for hold, with extracted parasitics, 5% OCV and 40 ps setup uncertainty,
in both modes.

| Target | Specification | Result | Run |
|---|---|---|---|
| Sustained commit rate, snoop every 32 cycles | 0.9375 | 0.9536 at 48 entries (seeds 1 to 8: 0.9495 to 0.9558; seeds 101 to 140: 0.9485 to 0.9558) | workload run in the top's sign-off; other seeds at `e63ea91` (runs/commit_rate) |
| Hit request to prefetch issue | at most 14 cycles, every hit | 11 in the workload run, worst of any run 13 (the translation run's fill window cases), stall edges not counted | sign-off `bench` and `goals` |
| Alarm pin to prefetch stop | at most 4 cycles | 3 | alarm run, sign-off `goals` |
| Testbench runs | all pass | 12 runs, 16 of 16 items | sign-off `bench` |
| Coverage, lines and branches | 90% | 100% (940 of 940) and 99.5% (438 of 440) | sign-off `coverage` |
| Mutants caught (top draw) | 85% of 30, 70% of 20 in control | 27 of 30 (one more proved equivalent by the check), 20 of 20; of the survivors 19 and 30 are proved equivalent by `make mutant-proofs`, 24 is argued by hand | sign-off `mutants`; `make mutant-proofs` and `-cases` at 48 entries (runs/mutants) |
| `iotlb_bank` sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 checks: setup +50.1 ps, hold +1.8 ps, IR 0.207%, 17.9 mW; `--release` SIGNOFF PASS, 28 checks | bank-eco-13 |
| `prefetch_tracker` sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 checks: setup +4.4 ps, hold +6.2 ps, IR 0.349%, 24.2 mW; `--release` SIGNOFF PASS, 28 checks | tracker-eco-20 |
| `caladesi_iopt` sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks: setup +51.0 ps, hold +11.6 ps, IR 1.109% (sensor supply 0.074%), 102.3 mW, levels and goals pass; `--release` SIGNOFF PASS, 30 checks | top-eco-30 |
| Flat timing, both levels | no negative slack | func: setup +4.4 ps at SS, +254.7 ps at FF, hold +25.8 ps at SS and +1.8 ps at FF; shift: setup +657.2 ps at SS, hold +29.2 ps at SS and +7.2 ps at FF | `make flat-timing` |
| Die | about 1.2:1, at most 96,000 um2 | 326.160 x 274.320 um, 1.189:1, 89,472 um2 | `make check-floorplan`, sign-off `goals` |
| Starting utilization | banks 53%, tracker 48% | 51.5%, 48.6% of the free core as placed | `make check-floorplan` |
| South band and channels | at most 12 um | 10.8 um, widest channel 10.8 um | `make check-floorplan` |
| Sensor from the die centre | within 15 um | 12.9 um | `make check-floorplan` |
| SLVT share | at most 32% of cells | 21.2% bank, 20.0% tracker, 15.2% top | `make check-levels` |
| Static IR drop | 0.5% in each partition, 1.5% at the top | bank 0.207%, tracker 0.349%, top 1.109% (sensor supply 0.074%) | sign-off `ir` |
| Four-state run after reset | no control output unknown | passes, with `rst_n` held 41 cycles | `make fourstate` |
| Scan shift through every chain | every chain | bank 8 chains, tracker 18 chains, and the top's 60 chains through the partitions (18,449 flops) pass | `make scan-shift-bank`, `-tracker`, `-top` |
| Clock across levels (the project's limits, Partition budgets) | partition 290 ps, 350 ps below the shared cell, 5 ps between the levels' means | bank 229.7 ps, tracker 281.9 ps, 1.4 ps between the means, the latest port register 332.7 ps below the shared cell | `make check-levels` |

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
| `make bank-eco`, `make tracker-eco`, `make top-eco` | repair of a routed level's slew, setup and hold on its extracted wires, routed again, the tracker's clock trunk swapped to SLVT, and the result streamed into the level's final files |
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

Closed at `a4b8adc`:

* Every level is laid out with the three repairs below and signed off, with
  flat timing in both modes at SS and FF and every project check passing
  (runs/closing_47). `signoff/pending` is empty.
* A request on a key whose fill has been taken but not yet written takes
  that fill and sends no walk, and every request on a fault-filled key
  transferred before the fill commits with status 1. The translation run's
  fill window cases fail before the mend and pass after it
  (runs/closing_46).
* The workload run uses requester IDs 0 to 63, and the tracker depth is 48:
  0.9485 at worst on 40 seeds that did not choose the depth, where 42
  entries gave 0.9377 (runs/commit_rate).
* The tracker is constrained and signed off with `snoop_response_ready` at
  740 ps, the top's 680 ps plus 60 ps of wire.
* The tracker's clock trunk is in SLVT, so its latest port register lies
  281.9 ps after its first clock cell against the partition's 290 ps
  (298.3 ps in LVT at `0278226`).
* The latest port register of any level lies 332.7 ps below the last shared
  clock cell against 350 ps, with the clock nets between the top's buffers
  on M5 and above (350.9 ps at `8ede9a4`).
* The release is tagged `v1.0`, on the commit that records this build; its
  RTL, testbench, constraints and flow are those of `a4b8adc`.

Open:

* The bank's result outputs may use 410 ps inside the bank while the
  tracker's inputs assume a register at the pin (review finding F3); the
  routed bank takes less, and the top's sign-off and flat timing pass.
* Of the three surviving mutants of the top draw, 19 and 30 are shown
  equivalent by SymbiYosys proofs with written hand steps (`make
  mutant-proofs`), and 24 rests on an argument by hand (runs/mutants).
* A fault fill's owner commits at least three edges later than before the
  second-walk mend, and no run checks that latency (runs/closing_46).

Every ECO of this layout is a stage of the flow (`make bank-eco`,
`tracker-eco`, `top-eco`), which `make signoff` runs; no ECO script or
patch of an earlier layout stands outside the build.

## RTL freeze

The RTL was frozen at commit `75c4a60` (the files under `rtl/`). Changes
since then each have a reason from a report, a review or a failing test:
allocation into any free entry for the failing commit rate (review row B3),
the snoop cancel and selects for the third review's E2, the reset gating of
the ports for E5, the threshold kept through a sensor reset for the fourth
review's F2, the bank's taking of a fill that is not yet written for the second walks that
the fill window cases show, and the depth of 48 from the workload run on
consecutive requester IDs.
