# Aulla-FTM

Aulla-FTM is the flow telemetry slice of a switch ASIC. Four 256-bit AXI4-Stream paths of
two 200GbE ports pass through it at one beat per cycle. On egress it writes a 64-bit tag
(flow sequence number and departure time) into each packet's shim, and on ingress it reads
the upstream slice's tag and keeps per-flow records of packets, losses, reorders and
delay, and per-group delay histograms, in twelve SRAM macros. A 576-bit bus of the
neighbouring slice crosses it through two register stages, and a 32-bit AHB-Lite port on
its own clock configures it and reads the counters. It is built flat in ASAP7 at 1.0 GHz.

<img src="runs/signoff_4_floorplan.png" width="180" alt="Placed cells and macros of run signoff_4: two rows of six SRAMs, the stream band between them, and the pass-through stages in thin bands along the south and north edges">

The picture shows the cells and macros of the routed design of run `signoff_4`, without
wires (south at the bottom). The two bank rows of six SRAMs face each other across the
stream band, the first pass-through stage sits in the thin band along the south edge and
the second in the band along the north edge. The routed picture and the congestion map
are `runs/signoff_4.png` and `runs/signoff_4_congestion.png`.

## Targets and results

Not signed off. The latest judged database is `6_eco` of run `eco_3`: the ECO round of
commit `29d7106` run on `6_final` of run `signoff_4` (a clean `make signoff` of commit
`0655b32` beside the checkout, `runs/signoff_4.rst`), and judged by `signoff` in both
modes at SS, TT and FF (`runs/eco_3.rst`). Sign-off reads `SIGNOFF FAIL` there: 25
checks pass (the lock among them); `slack` is open on hold at FF (-5.6 ps on three
endpoints) and `clocks` on one clock pin at 61.4 ps of slew at TT; `electrical` failed
only on a pending row that the round had made stale (no slew miss is left), and `record`
only because that clone's `runs/signoff.csv` was an older one. A second round on that
database (run `eco_4`, checked by sign-off's `slack` and `electrical`) left the same three
hold misses (-5.7 ps). The ECO round took 2 h 1 min in `eco_3`, so `make signoff` with
its ECO round and sign-off does not fit five hours yet. Figures below are from run `eco_3` where the row says so, and
otherwise from run `signoff_4` (scripts of commit `0655b32`). The RTL is frozen at
`772148b`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, 5% OCV | 1.0 GHz | met, +24.7 ps worst setup slack | `eco_3` |
| Hold at every corner | met | met at SS (+3.4 ps) and TT (+5.7 ps); -5.6 ps at FF on 3 endpoints (9.6 ps in all) | `eco_3` |
| Fabric clock | 250 MHz | met | `eco_3` |
| Scan shift | 100 MHz | setup met at every corner; hold as in the row above | `eco_3` |
| Port registers against the mean clock arrival | within 50 ps | met (35.8 ps) | `eco_3` |
| Clock-pin slew | at most 60 ps | 1 pin at 61.4 ps at TT (`u_pass_through.pass_out[396]/CLK`); met in `signoff_4` | `eco_3` |
| Signal slew | at most 0.32 ns | met (30 pins over at SS in `signoff_4`, before the ECO round) | `eco_3` |
| Sustained updates per path | 1 every 2 cycles | 2.000 cycles per update | `signoff_4` (bench `test=workload`) |
| Instances | about 48,000 | 35,723 after synthesis at `STAGES` 8; 47,292 standard cells routed, 5,060 of them hold cells | `eco_3` |
| Outline at RTL freeze | 157.788 x 251.370 um | met (locked goal `die_area_um2`) | `signoff_4` |
| Utilization at RTL freeze | 48% | 48.5% at floorplan after the scan swap, 51.9% placed and routed | `make utilization` in `signoff_4` |
| SLVT share | at most 25% of instances | 3.4% of standard cells (1,600 of 47,144) | `make slvt-share` in `signoff_4` |
| Static IR drop per rail | at most 3% at 1.25 x peak (2.4% at peak) | 2.17% VDD, 2.20% VSS at the workload's peak (estimate: SRAM power is a fixed figure) | `eco_3` |
| Power, workload | none | 84.0 mW, SRAM figures included | `eco_3` |
| Signal layers | M1 to M7 | routed on M2 to M7, no router marker | `eco_3` |
| DRC, LVS | clean | clean (LVS traces pins, the kit has no device deck) | `eco_3` |
| Scan | every flop | 16 chains (15 of 721 or 722 flops on `clk`, 111 on `hclk`), all shift correctly | `make scan-shift` in `signoff_4` |

The bench passes all runs on the RTL and on both netlists. Coverage and mutants pass in
sign-off. The own four-state check after reset passes.

## What is closed and what is open

Closed:
- Interface specification, plan, review table, integration notes and reference model
  (`doc/`, `model/`).
- Full RTL at `STAGES` 8, frozen; self-checking bench; two Murphi models (`make model`).
- Constraints for `func` and `shift`, sign-off configuration, the flow to GDS, CI.
- The project's own checks (`make xcheck scan-shift slvt-share utilization`, the IR map),
  each shown to fail on a damaged input.
- Flow against sign-off: the route, ECO and finish stages read the constraints after the
  parasitics, and the flow's worst setup and hold equal sign-off's, on `6_final` of run
  `signoff_4` and on `6_eco` of run `eco_3` (hold -5.6 ps at FF in both).
- Hold cells: 4,953 in the routed block of `signoff_4`, 5,060 after the ECO round of
  `eco_3`, against 9,864 in `signoff_3`.
- Setup and the port-register window (`eco_3`); signal slew, after the ECO round (`eco_3`).
- The ECO round reaches a routed database with no router marker: its detailed route runs
  in a session of its own, one pass over the block for the changed nets and then marker
  repair, and starts a fresh session after DRT-1231 (`runs/eco_3.rst`).
- Why the detailed router is slow here: 97% of a worker's time is its set-up from fixed
  shapes and existing wires, 3% routing (`runs/drt_1.rst`).
- Hand-off scripts: `make views`, `make views-check`, `make timing-tables`, `make ir-map`.

Open (each stands in `signoff/pending` with its figure):
- Hold: -5.6 ps at FF on three port 1 egress stage-to-stage endpoints after the ECO round
  (`eco_3`), whose capture flops hang on a far leaf of a long gated branch. A second round
  on that database (`eco_4`) reported them mended without putting a cell on their paths,
  and sign-off reads -5.7 ps on the same three again: the round's hold repair works on a
  view that parts from the routed database (`runs/eco_3.rst`; cause not verified).
- Clock-pin slew: one pin at 61.4 ps at TT after the ECO round (`eco_3`), whose clock net
  kept its wire; not traced further.
- Run time: the route stage takes 147 minutes (`signoff_4`) and the ECO round 2 hours
  (`eco_3`: a 20-minute session lost to DRT-1231 at a pin whose cause was not found, then
  pin access, one INCR pass of 32 minutes, and marker repair, whose first pass over the
  block took another 33), so `make signoff` does not fit five hours. The clean make of
  commit `29d7106` (run `signoff_5`) was stopped in its route stage for the cores.
- Release 1.0 and its hand-off views are built from run `signoff_4`'s `6_final` (see
  Release below).

## Using the repository

Tools: OpenROAD-flow-scripts with OpenROAD and Yosys, Verilator, Icarus Verilog, KLayout,
Python 3, and the installed `signoff` command, which is the project's sign-off. `make
model` also needs Debian's `rumur`.

| Command | What it does |
|---|---|
| `bash .ci/run` | The test command: installs what CI needs, then `make ci` |
| `make ci` | Model tests, sign-off function checks with mutants, flow to global placement, early sign-off, floorplan checks |
| `make bench` | All bench runs with Verilator |
| `make bench-stages5` | The R1 run at `STAGES` 5 |
| `make model` | The two Murphi models |
| `make place` | Synthesis, floorplan, scan, power grid and placement |
| `make signoff` | Every stage to GDS with the ECO round, then `signoff` and the project's own checks |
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

Release 1.0 is commit `0655b32`, whose flow made the routed database of run `signoff_4`,
with the records, views and documents of the commits after it. Of the stage inputs, those
commits only drop a tree flag that this OpenROAD ignores (CTS-0132), change comments of
the shift SDC and add the ECO round's comments, so a rebuild from them reruns the stages
from the clock tree on with the same settings; that rebuild was not run. It is not
signed off: `signoff/pending` lists hold and slew as
open, with their figures. The hand-off views and reports of release 1.0 were built from
that run's `6_final` with the scripts of the documenting commit (`runs/signoff_4_views.rst`).
`signoff run --release` was not run, since sign-off did not pass.
