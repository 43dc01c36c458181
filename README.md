# Aulla-FTM

Aulla-FTM is the flow telemetry slice of a switch ASIC. Four 256-bit AXI4-Stream paths of
two 200GbE ports pass through it at one beat per cycle. On egress it writes a 64-bit tag
(flow sequence number and departure time) into each packet's shim, and on ingress it reads
the upstream slice's tag and keeps per-flow records of packets, losses, reorders and
delay, and per-group delay histograms, in twelve SRAM macros. A 576-bit bus of the
neighbouring slice crosses it through two register stages, and a 32-bit AHB-Lite port on
its own clock configures it and reads the counters. It is built flat in ASAP7 at 1.0 GHz.

<img src="runs/signoff_7_floorplan.png" width="180" alt="Placed cells and macros of release 1.1: two rows of six SRAMs, the stream band between them, and the pass-through stages in thin bands along the south and north edges">

The picture shows the cells and macros of the routed design of release 1.1 (run
`signoff_8`), without wires (south at the bottom). `make pictures` in that run gave the
same files, byte for byte, as in run `signoff_7`, whose names they keep. The two bank rows
of six SRAMs face each other across the stream band, the first pass-through stage sits in
the thin band along the south edge and the second in the band along the north edge. The
routed picture and the congestion map are `runs/signoff_7.png` and
`runs/signoff_7_congestion.png`.

## Targets and results

Signed off and released: release 1.1 is commit `21e8c31`. Its release run `signoff_8`, a
clean `make signoff` in a clone beside the checkout, ended in `SIGNOFF PASS` in 2 h 25 min
from RTL to sign-off and views on this machine, and `make release-bars` then passed on the
same database (`runs/signoff_8.rst`). Sign-off judged `6_eco` (the routed database after
one ECO round) in both modes at SS, TT and FF: 28 checks pass, the lock among them, and six
have nothing to judge (frozen, antenna, rebuilt, levels, faults, record). `signoff/pending`
is empty. The figures below are from run `signoff_8` unless the row names another run; they
equal those of run `signoff_7` (commit `479df0c`), whose flow is the same. The RTL is frozen
at `772148b`, and the bench and its data are locked.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, 5% OCV | 1.0 GHz | met, +23.4 ps worst setup slack | `signoff_8` |
| Hold at every corner | met | met: +3.1 ps at SS, +6.5 ps at TT, +1.9 ps at FF | `signoff_8` |
| Fabric clock | 250 MHz | met | `signoff_8` |
| Scan shift | 100 MHz | met at every corner (setup +158.7 ps at SS) | `signoff_8` |
| Port registers against the mean clock arrival | within 50 ps | 36.6 ps at SS (`u_pass_through.pass_out[232]`, early), 0 of 3,667 over | `signoff_8` |
| Clock-pin slew | at most 60 ps | met, 46.3 ps at TT | `signoff_8` |
| Signal slew | at most 0.32 ns | met, 308.5 ps worst (FF) | `signoff_7` |
| Sustained updates per path | 1 every 2 cycles | 2.000 cycles per update | `signoff_8` (bench `test=workload`) |
| Instances | about 48,000 | 35,723 after synthesis at `STAGES` 8; 47,288 standard cells routed, 5,041 of them hold cells | `signoff_8` |
| Outline at RTL freeze | 157.788 x 251.370 um | met (locked goal `die_area_um2`) | `signoff_8` |
| Utilization at RTL freeze | 48% | 48.5% at floorplan after the scan swap, 52.0% placed and routed | `signoff_7` |
| SLVT share | at most 25% of instances | 3.4% of standard cells (1,606 of 47,288) | `make slvt-share` in `signoff_7` |
| Static IR drop per rail | at most 3% at 1.25 x peak (2.4% at peak) | at 1.25 x peak at the specification's load (62.6 mW): 2.43% on VDD, 2.42% on VSS (`make ir-map`, an estimate); at sign-off's load at peak (84.0 mW): 2.05% on VDD, 2.16% on VSS (the `ir` check) | `signoff_8` |
| Power, workload | none | sign-off's load 84.0 mW: standard cells 21.3 mW (clock 4.5, sequential 7.5, combinational 9.4) and SRAMs 62.7 mW (33.9 mW of the kit model's placeholder and 28.8 mW of the specification's fixed figures); the specification's load, each SRAM at its fixed figure alone: 50.1 mW | `signoff_8` |
| Signal layers | M1 to M7 | routed on M2 to M7, no router marker | `signoff_8` |
| DRC, LVS | clean | clean (LVS traces pins, the kit has no device deck) | `signoff_8` |
| Scan | every flop | 16 chains, all shift correctly | `make scan-shift` in `signoff_8` |
| `make signoff` run time | one session, about 5 h | 2 h 25 min (route stage 57.5 min, ECO round about 46 min, sign-off 15.6 min) | `signoff_8` |

The bench passes all runs on the RTL and on both netlists. Coverage and mutants pass in
sign-off. The own four-state check after reset passes.

## What is closed and what is open

Closed:
- Interface specification, plan, review table, integration notes and reference model
  (`doc/`, `model/`).
- Full RTL at `STAGES` 8, frozen; self-checking bench, now locked with its data; two
  Murphi models (`make model`).
- Constraints for `func` and `shift`, sign-off configuration, the flow to GDS, CI.
- The project's own checks (`make xcheck scan-shift slvt-share utilization`, the IR map,
  `make eco-timing-selftest`), each shown to fail on a damaged input.
- Sign-off: `SIGNOFF PASS` from clean `make signoff` runs beside the checkout, `signoff_7`
  (commit `479df0c`, 2 h 47 min) and `signoff_8` (commit `21e8c31`, 2 h 25 min), with the
  same figures.
- Release bars: `make release-bars` runs `signoff run --release` on the database that
  `make signoff` judged, with its own `--out`; it passed on `6_eco` of `signoff_8`
  (`runs/signoff_8.rst`).
- Release 1.1 and its hand-off reports, all of `6_eco` of `signoff_8`: IR map at both
  loads (`runs/signoff_8_ir.rst`, `runs/signoff_8_ir_signoff_load.rst`), timing tables
  (`runs/signoff_8_timing.rst`), views and their read-back (`runs/signoff_8_views.rst`),
  and the integration notes (`doc/integration.rst`).
- Flow against sign-off: the route, ECO and finish stages read the constraints after the
  parasitics; in `signoff_8` the finish stage read +23.4 ps setup and +2.9 / +1.9 ps hold
  at SS / FF, sign-off +23.4 ps and +3.1 / +1.9 ps.
- The ECO round's view: its hold repair's own timing parted from the extraction (run
  `ecoview_1`); the round reads the extraction again after repair and mends what is left
  with a delay cell, and repeats from `6_eco` while a miss is left (one round was enough in
  `signoff_7` and `signoff_8`).
- Registers on port paths: the tree stage and the ECO round take the timer's set of them,
  sign-off's 3,667 registers of `clk`, and hold them near their own mean
  (`flow/scripts/port_clock.tcl`, run `portskew_1`); 36.6 ps at worst in `signoff_8`.
- Setup, signal slew and clock-pin slew (`signoff_8`).
- Route stage under 75 min (57.5 min in `signoff_8`, 71.5 in `signoff_7`, 147 in
  `signoff_4`).
- Why the detailed router is slow here: 97% of a worker's time is its set-up from fixed
  shapes and existing wires, 3% routing (`runs/drt_1.rst`).
- Mutant 96 (`rtl/ftm_egress.sv:391`, `stage_valid[7]` stuck at 1 in the egress output
  register's clock enable), which survived the locked bench in `signoff_7` and `signoff_8`:
  the extra bench `tests/egress_hold_tb.sv` checks that the egress outputs hold while
  TVALID is low, and catches it (run `mutants_1`). It counts for coverage and mutants, not
  at a release, where the control draw stands at 19 of 20.
- Hand-off scripts: `make views`, `make views-check`, `make timing-tables`, `make ir-map`,
  `make tree-table`.

Open (none of them is a sign-off item):
- Hold cells: 5,041 in the routed block of `signoff_8`, 41 over the plan's 5,000. By the
  class of the worst hold path through each (4,908 on its `6_final`), the port inputs hold
  2,549, mostly `sw` and `pass` (1,821), and the egress stage-to-stage paths 1,889. The
  first come from the 5% derate on each side of the whole insertion delay (458.7 ps at SS),
  with no reconvergence credit against the port budgets' reference register; the second
  from each egress stage having a gated branch of its own (`runs/tree_1.rst`).
- Run time: the ECO round takes about 46 min, against a target of 30; each router pass
  over the block costs the worker set-up whatever the number of changed nets
  (`runs/drt_1.rst`), and this OpenROAD's `detailed_route` has no option to route a region.
- Clock tree recovery (insertion delay at most 350 ps at SS, at most 4,000 hold cells,
  less standard-cell power), toward release 1.2: the built tree was read and five plans
  judged at the tree stage (`runs/tree_1.rst`, runs `cts_8` to `cts_12`). A root buffer
  beside the `clk` pin with the gates at their registers' centre (`cts_9`) takes 66 ps and
  493 hold cells off by estimate, for no power; gate clones take 1,535 hold cells off but
  add 4 mW of clock power and 40 ps against the root buffer alone. None reaches 350 ps at the tree stage, so none is on
  in the flow (`flow/scripts/tree_plan.tcl`, settings off). Three settings of the tree
  builder on top of `cts_9` (runs `cts_13` to `cts_15`) did not lower the mean either,
  and clocking the port input registers one buffer earlier (`cts_16`) breaks the port
  registers' window.
- The port balance step (`flow/scripts/port_clock.tcl`) stopped with `EST-0104` in two
  tree-stage runs with other builder settings (`cts_14`, `cts_15`) when it gave an early
  register a buffer of its own after earlier moves. It now makes that buffer itself, and
  `cts_14` ran through (`cts_14b`); that branch has not yet run in the ECO round.

## Using the repository

Tools: OpenROAD-flow-scripts with OpenROAD and Yosys, Verilator, Icarus Verilog, KLayout,
Python 3, and the installed `signoff` command, which is the project's sign-off. `make
model` also needs Debian's `rumur`.

| Command | What it does |
|---|---|
| `bash .ci/run` | The test command: installs what CI needs, then `make ci` |
| `make ci` | Model tests, sign-off function checks with mutants, flow to global placement, early sign-off, floorplan checks, the ECO decision selftest |
| `make bench` | All bench runs with Verilator |
| `make bench-stages5` | The R1 run at `STAGES` 5 |
| `make model` | The two Murphi models |
| `make place` | Synthesis, floorplan, scan, power grid and placement |
| `make signoff` | Every stage to GDS with the ECO round (up to `ECO_ROUNDS`, 3, while the flow's own timing shows a miss), then `signoff` and the project's own checks |
| `make eco-timing-selftest` | Shows the ECO round's decision script asking for another round on a miss and failing on a garbled or partial slack table |
| `make pictures` | Layout picture, floorplan picture and routing congestion map of `PICTURE_SOURCE` (default `6_final`) |
| `make views` | Hand-off views of the final database into `build/views`, after sign-off has judged it |
| `make views-check` | Reads the abstract and each timing model back and times a path through them |
| `make timing-tables` | Hand-off timing tables of `TIMING_SOURCE` in both modes at SS, TT and FF, from sign-off's extraction |
| `make ir-map` | IR map and worst-instance tables of `IR_SOURCE` at 1.25 times the workload's power, from sign-off's power table |
| `make release-bars` | `signoff run --release` on the database that the last `make signoff` judged, into `build/release_bars` |
| `make tree-table` | Table of the clock tree of `TREE_SOURCE` (default `4_1_cts_tree`, the tree before hold repair): sinks by class, cells by level, added cells and their reasons |

Tools: besides those above, `make views` and `make timing-tables` need sign-off's own
extraction of the database, so they run after `signoff`. `make signoff` runs them last.

`build/` holds every generated file and is never committed. A stage is redone only when
the content of its inputs changes.

## Layout of the repository

| Path | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | Self-checking top-level bench |
| `model/` | Python reference model and the Murphi models |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | ORFS settings, Tcl stages, pin order and bump placement |
| `signoff/` | Locked limits, sign-off configuration, open items |
| `scripts/` | Analysis and check scripts, CI |
| `doc/` | Plan, interface specification, review table, integration notes |
| `runs/` | Run table, run records and pictures |
| `tests/cases/` | Test inputs generated here, with their generators |
| `tests/egress_hold_tb.sv` | Extra bench for sign-off's coverage and mutants: egress outputs held between beats |

## Release

| Release | Commit | Signed off | Runs |
|---|---|---|---|
| 1.1 | `21e8c31` | yes: `SIGNOFF PASS`, and `signoff run --release` passed | `signoff_8`: `make signoff` (sign-off of `6_eco`), `make release-bars` on the same database, `make views` and `make views-check` (`runs/signoff_8.rst`, `runs/signoff_8_views.rst`) |
| 1.0 | `0655b32` | no: hold and slew stood open; superseded by 1.1 | `signoff_4`, views of its `6_final` (`runs/signoff_4_views.rst`) |

Release 1.1 is built by `make signoff` and then `make release-bars` in a checkout of
commit `21e8c31`. Its views are those that `make views` writes into `build/views` from
`6_eco` (listed in `doc/integration.rst`, section Views). The commits after `21e8c31`
change records, documents, tree-stage settings that are off, the port balance step's
branch for early registers, which the release's runs never took, and an extra bench for
sign-off's coverage and mutants (`tests/egress_hold_tb.sv`); with the settings off, the
tree stage of the later scripts gave a `4_cts.odb` equal byte for byte to that of
`signoff_8` (`runs/tree_1.rst`).
