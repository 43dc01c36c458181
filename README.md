# Aulla-FTM

Aulla-FTM is the flow telemetry slice of a switch ASIC. Four 256-bit AXI4-Stream paths of
two 200GbE ports pass through it at one beat per cycle. On egress it writes a 64-bit tag
(flow sequence number and departure time) into each packet's shim, and on ingress it reads
the upstream slice's tag and keeps per-flow records of packets, losses, reorders and
delay, and per-group delay histograms, in twelve SRAM macros. A 576-bit bus of the
neighbouring slice crosses it through two register stages, and a 32-bit AHB-Lite port on
its own clock configures it and reads the counters. It is built flat in ASAP7 at 1.0 GHz.

<img src="runs/signoff_3.png" width="160" alt="Routed layout: the pass-through bus on M7 over two bank rows of six macros">

The picture is the routed design of run `signoff_3` (south at the bottom; the twelve SRAMs
in two rows of six, the 576-bit pass-through bus running north over them on M7).

## Targets and results

Not signed off. One `make signoff` from a clean clone of commit `a07ed43` reached GDS,
and the whole `signoff` configuration judged its routed database in both modes at SS,
TT and FF (run `signoff_3`, `runs/signoff_3.rst`): `SIGNOFF FAIL`, with 24 checks
passed, three open (slack, clocks, electrical) and `record` failed on a pending row that
the same run made stale. The ECO round that should mend the open items was still in its
detailed route when the session's time ran out. The figures below are from that run
unless the row names another: the flow ran the scripts of commit `a07ed43`, and the
sign-off step those of `bac89b8`, which changed no stage input. The RTL is frozen at
`772148b`. The congestion map, the worst paths and the IR map of the run are in `runs/`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, 5% OCV | 1.0 GHz | -0.9 ps setup slack on one clock-gate enable; all other endpoints met | `signoff_3` |
| Hold at every corner | met | -8.4 ps at SS (5 endpoints), -2.9 ps at TT (6), -5.9 ps at FF (13), mostly MAC-side stream inputs | `signoff_3` |
| Fabric clock | 250 MHz | met | `signoff_3` |
| Scan shift | 100 MHz | setup met at every corner; hold as in the row above | `signoff_3` |
| Port registers against the mean clock arrival | within 50 ps | met | `signoff_3` |
| Clock-pin slew at TT | at most 60 ps | 1 of 10,939 pins at 71.4 ps | `signoff_3` |
| Signal slew | at most 0.32 ns | 20 pins over at SS (worst 0.385 ns), 2 at TT | `signoff_3` |
| Sustained updates per path | 1 every 2 cycles | 2.000 cycles per update | `signoff_3` (bench `test=workload`) |
| Instances | about 48,000 | 35,735 after synthesis at `STAGES` 8 | `synth_8` |
| Utilization at RTL freeze | 48% | 48.5% at floorplan after the scan swap, 53.2% routed | `make utilization` in `signoff_3` |
| SLVT share | at most 25% of instances | 3.1% of standard cells (1,603 of 51,340) | `make slvt-share` in `signoff_3` |
| Static IR drop per rail | at most 3% at 1.25 x peak (2.4% at peak) | 1.51% VDD, 1.17% VSS at the workload's peak (estimate: SRAM power is a fixed figure) | `signoff_3` |
| Power, workload | none | 84.1 mW, SRAM figures included | `signoff_3` |
| Signal layers | M1 to M7 | routed on M2 to M7, no router marker | `signoff_3` |
| DRC, LVS | clean | clean (DRC on 84 of 416 windows; LVS traces pins, the kit has no device deck) | `signoff_3` |
| Scan | every flop | 16 chains (15 of 721 to 722 flops on `clk`, 111 on `hclk`), all shift correctly | `make scan-shift` in `signoff_3` |

The bench passes all eleven runs on the RTL and on both netlists. Coverage is 100% of
lines and branches, and mutants are caught 30 of 30 over all modules and 19 of 20 in
control logic. The own four-state check after reset passes.

## What is closed and what is open

Closed:
- Interface specification, plan, review table and reference model (`doc/`, `model/`).
- Full RTL at `STAGES` 8, frozen; self-checking bench of eleven runs; two Murphi models
  (`make model`).
- Constraints for `func` and `shift`, sign-off configuration, the flow to GDS, CI.
- The project's own checks (`make xcheck scan-shift slvt-share utilization`, the IR map),
  each shown to fail on a damaged input.
- The first full pass: one `make signoff` from a clean clone reached GDS, and the whole
  sign-off ran on its routed database in both modes at every corner (`signoff_3`; the
  sign-off step ran beside the make's ECO round, see below).
- The clock tree: the scan chains follow the clock leaves after the tree, early gated
  branches are delayed to the ungated mean, each SRAM has its own clock buffer; hold
  buffers of the tree fell from 6,962 to 3,963 and the port-skew limit is met
  (`runs/cts_2.rst`).

Open (each stands in `signoff/pending` with its figure):
- Setup (-0.9 ps, one endpoint) and hold (down to -8.4 ps, 5 to 13 endpoints a corner).
  The hold misses are MAC-side stream inputs, as in `signoff_2`. The flow reads the SDC,
  and so takes the mean clock arrival that input delays count from, before any parasitics
  exist; in a session of that kind the reference register is 24 ps later than sign-off's
  at FF. Reading the SDC again after the parasitics in the route and ECO stages is the
  next fix to try.
- 20 slew misses at SS on long nets to `pass_out` buffers and scan inputs.
- One clock pin at 71.4 ps of slew at TT.
- The ECO round (`make eco`) repairs these on the routed database, but its detailed route
  covers the whole block: 75 minutes for the first pass on four threads (`runs/eco_1.rst`),
  and it did not finish within `signoff_3`'s session. No ECO database has been judged.
- The route stage's 15 ps hold margin added 5,901 hold buffers, so the routed block holds
  9,864 hold cells, more than the first route's 8,800; detailed routing took 1 h 25 min.
- `make signoff` took about 2 h 45 min to GDS; with the ECO round and sign-off it does not
  fit one session yet.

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
| `make pictures` | Layout picture and routing congestion map of `PICTURE_SOURCE` (default `6_final`) |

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
| `doc/` | Plan, interface specification, review table |
| `runs/` | Run table, run records and pictures |
| `tests/cases/` | Test inputs generated here, with their generators |
