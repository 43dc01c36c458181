# Aulla-FTM

Aulla-FTM is the flow telemetry slice of a switch ASIC. Four 256-bit AXI4-Stream paths of
two 200GbE ports pass through it at one beat per cycle. On egress it writes a 64-bit tag
(flow sequence number and departure time) into each packet's shim, and on ingress it reads
the upstream slice's tag and keeps per-flow records of packets, losses, reorders and
delay, and per-group delay histograms, in twelve SRAM macros. A 576-bit bus of the
neighbouring slice crosses it through two register stages, and a 32-bit AHB-Lite port on
its own clock configures it and reads the counters. It is built flat in ASAP7 at 1.0 GHz.

<img src="runs/signoff_6_floorplan.png" width="180" alt="Placed cells and macros of run signoff_6: two rows of six SRAMs, the stream band between them, and the pass-through stages in thin bands along the south and north edges">

The picture shows the cells and macros of the routed design of run `signoff_6`, without
wires (south at the bottom). The two bank rows of six SRAMs face each other across the
stream band, the first pass-through stage sits in the thin band along the south edge and
the second in the band along the north edge. The routed picture and the congestion map
are `runs/signoff_6.png` and `runs/signoff_6_congestion.png`.

## Targets and results

Not signed off. The latest release run is run `signoff_6`: a clean `make signoff` of
commit `8bbed4f` in a clone beside the checkout, 2 h 36 min from RTL to sign-off and views
on this machine (`runs/signoff_6.rst`). Sign-off judged its `6_eco` (the routed database
after the ECO round) in both modes at SS, TT and FF and reads `SIGNOFF FAIL`: 26 checks
pass, the lock among them; `slack` fails on one port input 3.0 ps short of hold at SS, and
`clocks` on one port register 51.7 ps from the mean clock arrival at SS (limit 50 ps).
Both stood in `signoff/pending` for that run; the fixes since (below) are expected to close
them, so the rows are out ahead of the next release run. The figures below are from run
`signoff_6` unless the row names another run. The RTL is frozen at `772148b`.

A second ECO round on a copy of that `6_eco`, with the scripts of commit `dbfd839` (run
`eco_6`, outside the make), mended the hold miss: sign-off's `slack`, `electrical`,
`routing`, `drc` and `lvs` pass on its database (hold +2.4 ps at SS, +6.5 ps at TT, +2.4 ps
at FF, setup +18.0 ps), and `clocks` still fails on the same port register (52.4 ps). That
is the best routed database so far; it does not come from one `make signoff`, and the
checks not named above were not run on it.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, 5% OCV | 1.0 GHz | met, +17.6 ps worst setup slack | `signoff_6` |
| Hold at every corner | met | met at TT (+5.0 ps) and FF (+1.3 ps); -3.0 ps at SS on 1 endpoint (`mac_ig1_tdata[213]`) | `signoff_6` |
| Fabric clock | 250 MHz | met | `signoff_6` |
| Scan shift | 100 MHz | setup met at every corner; hold as in the row above | `signoff_6` |
| Port registers against the mean clock arrival | within 50 ps | 51.7 ps at SS on 1 of 3,667 (`u_bridge.op_wdata[20]`) | `signoff_6` |
| Clock-pin slew | at most 60 ps | met, 46.4 ps at TT | `signoff_6` |
| Signal slew | at most 0.32 ns | met | `signoff_6` |
| Sustained updates per path | 1 every 2 cycles | 2.000 cycles per update | `signoff_6` (bench `test=workload`) |
| Instances | about 48,000 | 35,723 after synthesis at `STAGES` 8; 47,238 standard cells routed, 4,971 of them hold cells | `signoff_6` |
| Outline at RTL freeze | 157.788 x 251.370 um | met (locked goal `die_area_um2`) | `signoff_6` |
| Utilization at RTL freeze | 48% | 48.5% at floorplan after the scan swap, 51.9% placed and routed | `signoff_6` |
| SLVT share | at most 25% of instances | 3.4% of standard cells (1,626 of 47,238) | `make slvt-share` in `signoff_6` |
| Static IR drop per rail | at most 3% at 1.25 x peak (2.4% at peak) | 2.25% on the worse rail at the workload's peak in sign-off; 2.70% VDD, 2.80% VSS at 1.25 x peak in `make ir-map` (estimate: SRAM power is a fixed figure) | `signoff_6` |
| Power, workload | none | 84.0 mW, SRAM figures included | `signoff_6` |
| Signal layers | M1 to M7 | routed on M2 to M7, no router marker | `signoff_6` |
| DRC, LVS | clean | clean (LVS traces pins, the kit has no device deck) | `signoff_6` |
| Scan | every flop | 16 chains, all shift correctly | `make scan-shift` in `signoff_6` |
| `make signoff` run time | one session, about 5 h | 2 h 36 min (route stage 65 min, ECO round 47 min, sign-off 20 min) | `signoff_6` |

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
- Flow against sign-off: the route, ECO and finish stages read the constraints after the
  parasitics, and the flow's worst setup and hold of a routed database equal sign-off's
  (`signoff_4`, `eco_3`; in `signoff_6` the finish stage reads -2.4 ps where sign-off
  reads -3.0 ps on the same endpoint).
- The ECO round's view: its hold repair's own timing parted from the extraction (run
  `ecoview_1`: +3.0 ps against -2.9 ps, no netlist change in between); the round reads the
  extraction again after repair and mends what is left with a delay cell. The three
  misses of `eco_3` and `eco_4` are mended in `signoff_6`.
- Hold cells: 4,971 in the routed block of `signoff_6`, against 9,864 in `signoff_3`.
- Setup, signal slew and clock-pin slew (`signoff_6`): far slow clock pins of one net get
  buffers of their own (`route_2`: the worst register clock pin 58.2 ps at SS by estimate
  before, 47.2 after).
- Run time: route stage 65 min (147 in `signoff_4`), detailed route step by step with
  marker repair in place of the router's whole-block rip-up passes (`route_2`), and
  `make signoff` in 2 h 36 min (`signoff_6`).
- Why the detailed router is slow here: 97% of a worker's time is its set-up from fixed
  shapes and existing wires, 3% routing (`runs/drt_1.rst`).
- Hand-off scripts: `make views`, `make views-check`, `make timing-tables`, `make ir-map`;
  all passed in `signoff_6`.

Open (the rows of `signoff/pending` were taken out ahead of the next release run, which is
expected to close both; a row under which nothing fails would fail sign-off):
- Hold: -3.0 ps at SS on one port input in `signoff_6`. The ECO round's own detailed
  route rerouted that input's 122 um net, which the round had kept, and shortened it; the
  round's timing still read the old wire. Commit `dbfd839` runs further rounds from
  `6_eco` while a miss is left; a second round by hand on that database (`eco_6`) meets
  hold in sign-off (+2.4 ps at SS), but no release run has used the new recipe yet.
- Port registers: one at 51.7 ps from the mean clock arrival at SS (limit 50 ps) in
  `signoff_6`, the clk side of the bridge's write-data crossing, which sign-off counts
  among the registers on port paths while the tree's balance step only walked from the
  stream, bus and time ports. The step now takes the timer's set of registers on port
  paths (3,667 of `clk`, sign-off's count), holds them within 25 ps of their own mean in
  the tree stage and within 40 ps on the extraction in the ECO round, and tries each move
  before it keeps it (`flow/scripts/port_clock.tcl`, run `portskew_1`: latest +36.8 ps
  after the tree stage by estimate, and on `6_eco` of `signoff_6` the register moved from
  +63.7 to +32.6 ps by the flow's reading). Not yet judged by sign-off on a routed
  database.
- Run time: the ECO round takes 47 min, against a target of 30; each of its passes over
  the block costs the router's worker set-up whatever the number of changed nets
  (`runs/drt_1.rst`).
- Release 1.0 and its hand-off views are built from run `signoff_4`'s `6_final`; the views
  of `signoff_6` were built and read back in that run but are not a release (see Release
  below).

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
open. The commits since then change the clock tree, the route stage and the ECO round.
The latest release run, `signoff_6` of commit `8bbed4f`, built its views from its `6_eco`
and read them back (`make views`, `make views-check`), but it does not pass sign-off, so no
newer release is declared. `signoff run --release` was not run, since sign-off did not
pass.
