# Caladesi-IOPT

Caladesi-IOPT is the inbound I/O translation cache and coherent prefetch
tracker of one x16 PCIe root port. It translates each request header from an
I/O virtual address to a physical address in four IOTLB bank partitions, asks
the coherent fabric for ownership of the line as soon as the translation is
known, and releases the translated header in PCIe order once the line is
owned. It is built in ASAP7 for an 800 MHz core clock as a top level with four
`iotlb_bank` partitions, one `prefetch_tracker` partition and the
power-management team's droop sensor.

![iotlb_bank after placement](runs/iotlb_bank.placed.png)

The design is **not signed off**. Every level is placed at full size on the
1.25 ns clock. Nothing is routed yet. The sustained commit rate meets its
target, and every testbench run passes.

## Targets and results

Figures come from the RTL at commit `610f7be`, except those of the tracker and
the testbench, which come from the any-entry allocation (commit `767a469`) and
its timing changes, and from the runs named.
Placement figures are at SS with 5% OCV and 40 ps uncertainty, clocks ideal.

| Target | Specification | Result | Run |
|---|---|---|---|
| Sustained commit rate, snoop every 32 cycles | 0.9375 | 0.9456 (0.9375 to 0.9456 on 16 seeds) | testbench workload run, `signoff run --only bench` |
| Hit request to prefetch issue | at most 14 cycles | 11 | same, worst of all runs |
| Alarm pin to prefetch stop | at most 4 cycles | 3 | testbench alarm run |
| Testbench runs | all pass | 12 of 12 | `signoff run --only lock,design,bench` |
| Mutants caught | 26 of 30, 14 of 20 in control | 26 of 30, 18 of 20 | `signoff run --only mutants` |
| `iotlb_bank` setup at placement | WNS no worse than -62 ps | +27.3 ps, 13,320 cells | runs/ bank-3 |
| `prefetch_tracker` setup at placement | WNS no worse than -62 ps | -4.5 ps, 60,702 cells | runs/ tracker-6 |
| `caladesi_iopt` setup at placement | WNS no worse than -62 ps | +48.7 ps, 12,039 cells (estimate on placed partition views) | runs/ top-2 |
| Starting utilization | banks 53%, tracker 48% | 52.6%, 49.8% | `tests/check_floorplan.py` |
| SLVT share | at most 32% of cells | 21.9% bank, 21.4% tracker | placed reports |
| Die aspect ratio | about 1.2:1 | about 1.6:1 (open) | top floorplan |
| Routing, DRC, LVS, IR drop, flat timing | clean, 2% per rail | not run yet | |

## Using it

The tools are those of the machine: the installed `signoff` command, which is
the project's sign-off, OpenROAD-flow-scripts in `$FLOW_HOME` with the ASAP7
platform, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout's Python
module (`$PYTHON_EXE`) and Rumur for the protocol models.

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: `make ci` |
| `make ci` | testbench, mutants, the tracker through global placement with its gate and floorplan check, the gate's bad case, the floorplan check's bad cases, and `signoff run --early` on every level |
| `make model` | both Murphi models of the tracker protocol (outside CI) |
| `make unit` | the tracker's unit testbench and its four-state check (outside CI) |
| `make bank-place`, `make tracker-place`, `make top-place` | each level through placement in `build/flow/NAME` |
| `make pictures` | layout pictures of the placed levels into `runs/` |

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

## Status

Closed: specification and interface, both protocol models, full-size RTL of
every level, constraints by mode, the flow through placement for every level
with scan swap and stitch, and placed setup within 62 ps at every level.

Open:

* The tracker misses setup at placement by 4.5 ps on its prefetch and commit
  selects (tracker-6).
* The tracker is two and a half times its planned size, which makes the die
  about 1.6:1 or wider. The top has not been placed on the new tracker.
* Four mutants survived the last mutation run, two of them in the new
  tracker's allocation search and fill-class scan (runs/commit_rate.rst).
* Clock tree, routing, GDS, hand-off views, flat timing, IR drop and the whole
  sign-off run have not been run. RTL freeze has not been declared.
