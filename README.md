# Aulla-FTM

Aulla-FTM is the flow telemetry slice of a switch ASIC. Four 256-bit AXI4-Stream paths of
two 200GbE ports pass through it at one beat per cycle. On egress it writes a 64-bit tag
(flow sequence number and departure time) into each packet's shim, and on ingress it reads
the upstream slice's tag and keeps per-flow records of packets, losses, reorders and
delay, and per-group delay histograms, in twelve SRAM macros. A 576-bit bus of the
neighbouring slice crosses it through two register stages, and a 32-bit AHB-Lite port on
its own clock configures it and reads the counters. It is built flat in ASAP7 at 1.0 GHz.

<img src="runs/signoff_7_floorplan.png" width="180" alt="Placed cells and macros of run signoff_7: two rows of six SRAMs, the stream band between them, and the pass-through stages in thin bands along the south and north edges">

The picture shows the cells and macros of the routed design of run `signoff_7`, without
wires (south at the bottom). The two bank rows of six SRAMs face each other across the
stream band, the first pass-through stage sits in the thin band along the south edge and
the second in the band along the north edge. The routed picture and the congestion map
are `runs/signoff_7.png` and `runs/signoff_7_congestion.png`.

## Targets and results

Signed off: `SIGNOFF PASS` in run `signoff_7`, a clean `make signoff` of commit `479df0c`
in a clone beside the checkout, 2 h 47 min from RTL to sign-off and views on this machine
(`runs/signoff_7.rst`). Sign-off judged its `6_eco` (the routed database after one ECO
round) in both modes at SS, TT and FF: 28 checks pass, the lock among them, and six have
nothing to judge (frozen, antenna, rebuilt, levels, faults, record). `signoff/pending` is
empty. The figures below are from run `signoff_7` unless the row names another run. The
RTL is frozen at `772148b`. The commits after `479df0c` change only records and this file.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, 5% OCV | 1.0 GHz | met, +23.4 ps worst setup slack | `signoff_7` |
| Hold at every corner | met | met: +3.1 ps at SS, +6.5 ps at TT, +1.9 ps at FF | `signoff_7` |
| Fabric clock | 250 MHz | met | `signoff_7` |
| Scan shift | 100 MHz | met at every corner (setup +158.7 ps at SS) | `signoff_7` |
| Port registers against the mean clock arrival | within 50 ps | 36.6 ps at SS (`u_pass_through.pass_out[232]`, early), 0 of 3,667 over | `signoff_7` |
| Clock-pin slew | at most 60 ps | met, 46.3 ps at TT | `signoff_7` |
| Signal slew | at most 0.32 ns | met, 308.5 ps worst (FF) | `signoff_7` |
| Sustained updates per path | 1 every 2 cycles | 2.000 cycles per update | `signoff_7` (bench `test=workload`) |
| Instances | about 48,000 | 35,723 after synthesis at `STAGES` 8; 47,288 standard cells routed, 5,041 of them hold cells | `signoff_7` |
| Outline at RTL freeze | 157.788 x 251.370 um | met (locked goal `die_area_um2`) | `signoff_7` |
| Utilization at RTL freeze | 48% | 48.5% at floorplan after the scan swap, 52.0% placed and routed | `signoff_7` |
| SLVT share | at most 25% of instances | 3.4% of standard cells (1,606 of 47,288) | `make slvt-share` in `signoff_7` |
| Static IR drop per rail | at most 3% at 1.25 x peak (2.4% at peak) | 2.16% on the worse rail (VSS) at the workload's peak in sign-off; `make ir-map` at 1.25 x peak passed in the same run | `signoff_7` |
| Power, workload | none | 84.0 mW, SRAM figures included | `signoff_7` |
| Signal layers | M1 to M7 | routed on M2 to M7, no router marker | `signoff_7` |
| DRC, LVS | clean | clean (LVS traces pins, the kit has no device deck) | `signoff_7` |
| Scan | every flop | 16 chains, all shift correctly | `make scan-shift` in `signoff_7` |
| `make signoff` run time | one session, about 5 h | 2 h 47 min (route stage 71.5 min, ECO round 45 min, sign-off 22 min) | `signoff_7` |

The bench passes all runs on the RTL and on both netlists. Coverage and mutants pass in
sign-off. The own four-state check after reset passes.

## What is closed and what is open

Closed:
- Interface specification, plan, review table, integration notes and reference model
  (`doc/`, `model/`).
- Full RTL at `STAGES` 8, frozen; self-checking bench; two Murphi models (`make model`).
- Constraints for `func` and `shift`, sign-off configuration, the flow to GDS, CI.
- The project's own checks (`make xcheck scan-shift slvt-share utilization`, the IR map,
  `make eco-timing-selftest`), each shown to fail on a damaged input.
- Sign-off: `SIGNOFF PASS` from one clean `make signoff` beside the checkout in 2 h 47 min
  (`signoff_7`, commit `479df0c`).
- Flow against sign-off: the route, ECO and finish stages read the constraints after the
  parasitics; in `signoff_7` the finish stage read +23.4 ps setup and +2.9 / +1.9 ps hold
  at SS / FF, sign-off +23.4 ps and +3.1 / +1.9 ps.
- The ECO round's view: its hold repair's own timing parted from the extraction (run
  `ecoview_1`); the round reads the extraction again after repair and mends what is left
  with a delay cell, and repeats from `6_eco` while a miss is left (one round was enough in
  `signoff_7`).
- Registers on port paths: the tree stage and the ECO round take the timer's set of them,
  sign-off's 3,667 registers of `clk`, and hold them near their own mean
  (`flow/scripts/port_clock.tcl`, run `portskew_1`); 36.6 ps at worst in `signoff_7`
  against 51.7 ps in `signoff_6`.
- Setup, signal slew and clock-pin slew (`signoff_7`).
- Route stage under 75 min (71.5 min in `signoff_7`, 147 in `signoff_4`).
- Why the detailed router is slow here: 97% of a worker's time is its set-up from fixed
  shapes and existing wires, 3% routing (`runs/drt_1.rst`).
- Hand-off scripts: `make views`, `make views-check`, `make timing-tables`, `make ir-map`;
  all passed in `signoff_7`.

Open (none of them is a sign-off item):
- Hold cells: 5,041 in the routed block of `signoff_7`, 41 over the target of 5,000
  (9,864 in `signoff_3`); not counted by class again for this run.
- Run time: the ECO round takes 45 min, against a target of 30; each router pass over the
  block costs the worker set-up whatever the number of changed nets (`runs/drt_1.rst`),
  and this OpenROAD's `detailed_route` has no option to route a region.
- The release bars (`signoff run --release`) have not been applied to `6_eco` of
  `signoff_7`: the one attempt in this session judged `6_final` instead, since it lacked
  the make's choice of database (`runs/signoff_7.rst`).
- Release: no release is declared from `signoff_7` yet (see Release below).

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

## Release

Release 1.0 is commit `0655b32`, whose flow made the routed database of run `signoff_4`.
Its hand-off views and reports were built from that run's `6_final`
(`runs/signoff_4_views.rst`). It is not signed off: at the time, hold and slew stood
open. Commit `479df0c` is the first whose `make signoff` ends in `SIGNOFF PASS` (run
`signoff_7`), and its views were built from `6_eco` and read back in that run
(`make views`, `make views-check`). It becomes a release once `signoff run --release` has
passed on that database, which was not done in this session.
