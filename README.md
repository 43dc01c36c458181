# Aulla-FTM

Aulla-FTM is the flow telemetry slice of a switch ASIC. Four 256-bit AXI4-Stream paths of
two 200GbE ports pass through it at one beat per cycle. On egress it writes a 64-bit tag
(flow sequence number and departure time) into each packet's shim, and on ingress it reads
the upstream slice's tag and keeps per-flow records of packets, losses, reorders and
delay, and per-group delay histograms, in twelve SRAM macros. A 576-bit bus of the
neighbouring slice crosses it through two register stages, and a 32-bit AHB-Lite port on
its own clock configures it and reads the counters. It is built flat in ASAP7 at 1.0 GHz.

<img src="runs/signoff_10_floorplan.png" width="180" alt="Placed cells and macros of release 1.2: two rows of six SRAMs, the stream band between them, and the pass-through stages in thin bands along the south and north edges">

The picture shows the cells and macros of the routed design of release 1.2 (run
`signoff_10`), without wires (south at the bottom). The two bank rows of six SRAMs face
each other across the stream band, the first pass-through stage sits in the thin band
along the south edge and the second in the band along the north edge. The routed picture
and the congestion map are `runs/signoff_10.png` and `runs/signoff_10_congestion.png`.

## Targets and results

Signed off and released since this table: release 1.3, the base with spare cells (flow of
commit `cb831dc`, run `signoff_15`: one clean `make signoff` from an empty build folder,
`SIGNOFF PASS`, then `make release-bars` passed on the same database), and release 1.3.1,
its metal revision (commit `f5266fa`, run `signoff_16`: `make eco-signoff`, `SIGNOFF PASS
aulla_ftm-eco`, and `make eco-release-bars` passed). Release 1.3's main figures against
release 1.2 are in `runs/signoff_15.rst` (setup +12.8 ps at SS, hold +2.1 ps at FF, `clk`
mean arrival 329.2 ps at SS, 3,897 hold cells, standard-cell power 21.18 mW, port
registers within 26.7 ps, clock-pin slew 44.6 ps, IR 1.63 / 1.76% at sign-off's load,
SLVT 4.8%, 952 spare cells); release 1.3.1's in `runs/signoff_16.rst`. The table below is
still release 1.2's.

Signed off and released: release 1.2, whose flow is that of commit `0691bd2`. Its
database comes from the release runs `signoff_9` and `signoff_10` (`runs/signoff_9.rst`):
`make signoff` of commit `ea1405c` in a clean clone beside the checkout built every stage
to GDS in 2 h 37 min and failed sign-off on one pin's slew (`signoff_9`); the clone, moved
to `0691bd2` (the ECO round's slew mend, no other stage input changed) with sign-off's
folders emptied, ran the ECO round, sign-off and views again (`signoff_10`), and ended in
`SIGNOFF PASS`; `make release-bars` then passed on the same database. Sign-off judged
`6_eco` (the routed database after one ECO round) in both modes at SS, TT and FF: 28
checks pass, the lock among them, and six have nothing to judge (frozen, antenna,
rebuilt, levels, faults, record). `signoff/pending` is empty. No clean `make signoff` of
`0691bd2` from an empty build folder was run. The figures below are from run `signoff_10`
unless the row names another run. The checkout's own flow is that of release 1.3 (signed off by `signoff_15`). Release 1.2's RTL is frozen at `772148b`; release 1.3 changes it only by ID's revision ties, and the bench and its
data are locked. Release 1.1 (commit `21e8c31`, run `signoff_8`) stays buildable from its
checkout.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, 5% OCV | 1.0 GHz | met, +31.0 ps worst setup slack | `signoff_10` |
| Hold at every corner | met | met: +5.1 ps at SS, +6.6 ps at TT, +0.7 ps at FF | `signoff_10` |
| Fabric clock | 250 MHz | met | `signoff_10` |
| Scan shift | 100 MHz | met at every corner (setup +188.5 ps at SS) | `signoff_10` |
| Port registers against the mean clock arrival | within 50 ps | 32.2 ps at SS (`u_pass_through.pass_out[266]`, early), 0 of 3,667 over | `signoff_10` |
| Clock-pin slew | at most 60 ps | met, 39.0 ps at TT | `signoff_10` |
| Signal slew | at most 0.32 ns | met, 287.9 ps worst (SS and FF); 329.8 ps on one pin in `signoff_9`, which failed | `signoff_10` |
| Sustained updates per path | 1 every 2 cycles | 2.000 cycles per update | `signoff_10` (bench `test=workload`) |
| Instances | about 48,000 | 35,723 after synthesis at `STAGES` 8; 46,069 standard cells routed, 3,857 of them hold cells | `signoff_10` |
| Outline at RTL freeze | 157.788 x 251.370 um | met (locked goal `die_area_um2`) | `signoff_10` |
| Utilization at RTL freeze | 48% | 48.5% at floorplan after the scan swap (`signoff_7`), 51.4% placed and routed | `signoff_10` |
| SLVT share | at most 25% of instances | 4.4% of standard cells (2,041 of 46,069; the clock tree is SLVT but for its leaves) | `make slvt-share` in `signoff_10` |
| Static IR drop per rail | at most 3% at 1.25 x peak (2.4% at peak) | at 1.25 x peak at the specification's load (61.6 mW): 2.04% on VDD, 1.77% on VSS (`make ir-map`, an estimate); at sign-off's load at peak (83.2 mW): 1.74% on VDD, 1.63% on VSS (the `ir` check) | `signoff_10` |
| Power, workload | none | sign-off's load 83.2 mW: standard cells 20.4 mW (clock 4.0, sequential 7.5, combinational 9.0) and SRAMs 62.7 mW (33.9 mW of the kit model's placeholder and 28.8 mW of the specification's fixed figures); the specification's load, each SRAM at its fixed figure alone: 49.2 mW | `signoff_10` |
| Signal layers | M1 to M7 | routed on M2 to M7, no router marker | `signoff_10` |
| DRC, LVS | clean | clean (LVS traces pins, the kit has no device deck) | `signoff_10` |
| Scan | every flop | 16 chains, all shift correctly | `make scan-shift` in `signoff_10` |
| `make signoff` run time | one session, about 5 h | about 3 h 5 min from `signoff_9`'s stages up to `6_final` (1 h 10 min) and `signoff_10`'s ECO round (74 min), sign-off (18.4 min), own checks and views; `signoff_9` alone took 2 h 37 min | `signoff_9`, `signoff_10` |

Clock tree of release 1.2 against release 1.1, by sign-off (runs `signoff_8` and
`signoff_10`; the targets of the clock tree work, `runs/tree_2.rst`):

| Figure | Release 1.1 | Release 1.2 | Target |
|---|---|---|---|
| `clk` mean arrival at SS / TT / FF | 458.7 / 334.6 / 266.6 ps | 339.3 / 266.6 / 226.4 ps | at most 350 ps at SS |
| `hclk` mean arrival at SS | 145.4 ps | 129.4 ps | not above 145 ps |
| Hold cells in the routed block | 5,041 | 3,857 | at most 4,000 |
| Standard-cell power (clock, sequential, combinational) | 21.3 mW (4.48, 7.45, 9.36) | 20.4 mW (3.97, 7.47, 9.01) | below 21.3 mW |

The bench passes all runs on the RTL and on both netlists. Coverage and mutants pass in
sign-off. The own four-state check after reset passes.

## What is closed and what is open

Closed:
- Release 1.3, the base with spare cells (issue of release 1.3, part 1): run `signoff_15`
  (commit `cb831dc`, `runs/signoff_15.rst`), one clean `make signoff` from an empty build
  folder, `SIGNOFF PASS` in both modes at SS, TT and FF, and `make release-bars` passed on
  the same database. Every target of release 1.2 is still met (table in the record). 952
  spare cells in 52 clusters and the revision group, 2.0% of the standard cells
  (`runs/signoff_15_spares.rst`, picture `runs/signoff_15_spares.png`); ID's revision
  bits on tie cells of their own. The slew mend of the ECO round had nothing to do. A
  second `make signoff` in the same folder ran no flow stage (every stage `up to date`,
  the digests of `6_eco.odb` and `6_eco.gds` unchanged); they are in `eco/base.sha256`.
  Hand-off reports from the run's clone: `runs/signoff_15_ir.rst`,
  `runs/signoff_15_ir_signoff_load.rst`, `runs/signoff_15_timing.rst`,
  `runs/signoff_15_views.rst`, `runs/signoff_15_tree.rst`.
- Release 1.3.1, the metal revision (part 2): run `signoff_16` (commit `f5266fa`,
  `runs/signoff_16.rst`, `eco/change_note.rst`) from the base's signed-off `6_eco`, checked
  against its digests, with no base stage run: four spares (two spare ties for ID bits 0
  and 1, one `AND2x2` a port), 0 cells changed, 12 changed nets routed in two rounds with 3
  held neighbours opened to the router and 0 other nets moved, 11 of 43 GDS layers changed
  (M1 to M6, V1 to V5), patched paths +285.0 ps setup at SS and +10.3 ps hold at FF.
  `SIGNOFF PASS aulla_ftm-eco` with `frozen`, `equiv` and `rtl`, and the release bars
  passed. The route now opens the held nets that a router marker names in place of
  keep-outs alone, which failed on a stand-in base (plan section Metal revisions, run
  `eco_dress_1`).
- Interface specification, plan, review table, integration notes and reference model
  (`doc/`, `model/`).
- Full RTL at `STAGES` 8, frozen; self-checking bench, now locked with its data; two
  Murphi models (`make model`).
- Constraints for `func` and `shift`, sign-off configuration, the flow to GDS, CI.
- The project's own checks (`make xcheck scan-shift slvt-share utilization`, the IR map,
  `make eco-timing-selftest`), each shown to fail on a damaged input.
- Sign-off: `SIGNOFF PASS` from clean `make signoff` runs beside the checkout, `signoff_7`
  (commit `479df0c`, 2 h 47 min) and `signoff_8` (commit `21e8c31`, 2 h 25 min), with the
  same figures; and for release 1.2 from run `signoff_10` (commit `0691bd2`), which redid
  the ECO round and what follows on the stages of the clean run `signoff_9` (commit
  `ea1405c`, failed on one pin's slew), `runs/signoff_9.rst`.
- Release bars: `make release-bars` runs `signoff run --release` on the database that
  `make signoff` judged, with its own `--out`; it passed on `6_eco` of `signoff_8`
  (`runs/signoff_8.rst`) and of `signoff_10` (`runs/signoff_9.rst`).
- Release 1.2 and its hand-off reports, all of `6_eco` of `signoff_10`: IR map at both
  loads (`runs/signoff_10_ir.rst`, `runs/signoff_10_ir_signoff_load.rst`), timing tables
  (`runs/signoff_10_timing.rst`), views and their read-back (`runs/signoff_10_views.rst`),
  and the integration notes (`doc/integration.rst`). Those of release 1.1 stay under
  `runs/signoff_8_*`.
- Clock tree recovery (issue of release 1.2): the tree was read (`make tree-table`,
  `runs/tree_1.rst`), fifteen plans were judged at the tree stage (runs `cts_8` to
  `cts_22`, `runs/tree_1.rst`, `runs/tree_2.rst`), and the plan of `cts_21` is in the
  flow: a root buffer beside the `clk` pin, the clock gates as `ICGx3` in SLVT at the
  centre of their registers, the tree in SLVT and its leaves sized to their load in LVT
  (`flow/scripts/tree_plan.tcl`, settings in `mk/backend.mk`). In sign-off of
  `signoff_10`: `clk` mean arrival 339.3 ps at SS (458.7 in release 1.1), `hclk` 129.4 ps,
  3,857 hold cells (5,041), standard-cell power 20.4 mW (21.3), port registers within
  32.2 ps, clock-pin slew 39.0 ps. Every target of the issue is met.
- Hold cells against the plan's 5,000: 3,857 in `signoff_10`. By the class of the worst
  hold path through each (3,669 on `6_final`), the egress stage-to-stage paths hold 1,608
  and the port inputs 1,711 (`pass` 791, `sw` 637); `runs/signoff_9.rst`.
- Slew after the ECO round: the round mends a pin over 90% of the limit on the extraction
  with a buffer beside its net's driver (`flow/scripts/eco.tcl`), since `repair_design`
  left a moved clock gate's scan-enable pin at 329.8 ps in `signoff_9`.
- Flow against sign-off: the route, ECO and finish stages read the constraints after the
  parasitics; in `signoff_10` the finish stage of `6_eco` read +31.0 ps setup and +4.9 /
  +0.7 ps hold at SS / FF, sign-off +31.0 ps and +5.1 / +0.7 ps.
- The ECO round's view: its hold repair's own timing parted from the extraction (run
  `ecoview_1`); the round reads the extraction again after repair and mends what is left
  with a delay cell, and repeats from `6_eco` while a miss is left (one round was enough in
  `signoff_7` and `signoff_8`).
- Registers on port paths: the tree stage and the ECO round take the timer's set of them,
  sign-off's 3,667 registers of `clk`, and hold them near their own mean
  (`flow/scripts/port_clock.tcl`, run `portskew_1`); 32.2 ps at worst in `signoff_10`.
- Setup, signal slew and clock-pin slew (`signoff_10`).
- Route stage under 75 min (60.7 min in `signoff_9`, 57.5 in `signoff_8`, 71.5 in
  `signoff_7`, 147 in `signoff_4`).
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
- Faster speed grade of the next base: the trial to the tree stage at 1.0, 1.1 and 1.2 GHz
  (runs `speed_1` to `speed_3`, `runs/speed_trial.rst`) met 1.1 GHz at +10.7 ps after the
  tree stage's own repair with no design change and missed 1.2 GHz by 64.8 ps, mostly on
  the port inputs' hold cells. It recommends 1.1 GHz with a replicated forwarding select in
  the record and bucket engines and about 1,100 SLVT cells; none of that is made yet, nor
  the grade's own sign-off configuration.
- Views of release 1.3.1: written and read back by `make eco-views` in the clone of
  `signoff_16`, with the landing's `mk/eco_signoff.mk` in place of `f5266fa`'s, so not from a
  clean checkout (`runs/signoff_16_views.rst`); `make eco-signoff` now runs it, but no
  release run has yet.
- `make eco-signoff` in a build folder that holds only the base's `6_eco` files fails its
  own scan-shift check, which reads the base's scan chain report; `signoff_16` passed it
  with that report copied in. The make file does not say that it needs the report.
- Release 1.3's hold margin at FF is +2.1 ps (`signoff_15`): enough for the block's sign-off
  and for metal revisions that keep every other wire, but thin against flat timing at the
  chip, which can read hold inside a block a few picoseconds worse.
- After the ECO round's detailed route one signal pin reads 290.8 ps at SS, 90.9% of the
  limit (`_26930_/A1`, `signoff_15`), where the round's slew mend, which runs before that
  route, saw none over 90%. The clock gates' enable and scan-enable pins read at most 87%.
- Weaknesses found on the way: the locked bench's `reset_offsets` run reads targets 1, 3, 5
  and 6 as address 0 under Verilator 5.046, so most of its rounds test ID and CONTROL
  rather than the memory windows; under the name `aulla_ftm-eco` sign-off's `lock` check
  lists two items where the base's lists three (the included limits file is not listed);
  the mutant draw on the patched RTL did not land on the changed line, which two hand
  mutants cover.
- Run time: the ECO round took 52.8 min in `signoff_9` and 74.2 min in `signoff_10`
  (its first two router passes 14.5 min longer for one more changed net; the cause was
  not traced), against a target of 30; each router pass over the block costs the worker
  set-up whatever the number of changed nets (`runs/drt_1.rst`), and this OpenROAD's
  `detailed_route` has no option to route a region.
- The tree stage moves the clock gates after placement has buffered their enable and
  scan-enable nets; one such net broke the slew limit once routed (`signoff_9`). Since
  release 1.3 the tree and route stages repair those nets with the test pins live, and in
  `signoff_14` the ECO round's slew mend found no pin over 90% of the limit; this still
  needs a signed-off run to stand.
- The builder's 56 delay buffers and the balance step's 70 buffers ahead of gates remain
  in the tree of release 1.2 (`runs/tree_2.rst`); a tree whose gated and ungated branches
  are built to one latency is not tried.
- The port balance step's branch that gives an early register a buffer of its own
  (`flow/scripts/port_clock.tcl`, rewritten after `EST-0104` in `cts_14` and `cts_15`)
  has not yet run in the ECO round; no release run needed it.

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
| `make eco-signoff`, `make eco-release-bars` | Release 1.3.1, the metal revision, on release 1.3's `6_eco` in `build/flow` (checked against `eco/base.sha256`): patch from spares, metal route, sign-off with `signoff/aulla_ftm-eco.toml`, own checks, layer comparison and views (`eco-patch`, `eco-layout`, `eco-gds-layers`, `eco-views`) |
| `make pictures` | Layout picture, floorplan picture and routing congestion map of `PICTURE_SOURCE` (default `6_final`) |
| `make views` | Hand-off views of the final database into `build/views`, after sign-off has judged it |
| `make views-check` | Reads the abstract and each timing model back and times a path through them |
| `make timing-tables` | Hand-off timing tables of `TIMING_SOURCE` in both modes at SS, TT and FF, from sign-off's extraction |
| `make ir-map` | IR map and worst-instance tables of `IR_SOURCE` at 1.25 times the workload's power, from sign-off's power table |
| `make release-bars` | `signoff run --release` on the database that the last `make signoff` judged, into `build/release_bars` |
| `make path-classes` | Setup endpoints of `PATHS_SOURCE` (default `3_place`; `4_cts` with propagated clocks) by path class at SS on placement estimates: failing, within 10% of the core period, the worst path of each class, and the same after an in-memory SLVT swap, as an estimate |
| `make tree-table` | Table of the clock tree of `TREE_SOURCE` (default `4_1_cts_tree`, the tree before hold repair): sinks by class, cells by level, added cells and their reasons |

`CORE_PERIOD` (ps, default 1000) sets the core clock of both SDCs and of synthesis for a
trial of a faster speed grade, in a build folder of its own (`make place
BUILD=build_p909 CORE_PERIOD=909`). Sign-off always judges 1000.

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
| 1.3.1 | `f5266fa` (flow of the revision), records in later commits | yes: `SIGNOFF PASS aulla_ftm-eco`, and `signoff run --release` passed | `signoff_16`: `make eco-signoff` and `make eco-release-bars` on the base of `signoff_15` (`runs/signoff_16.rst`); views by `make eco-views` in its clone (`runs/signoff_16_views.rst`) |
| 1.3 | `cb831dc` (flow of `799ab27`), records in later commits | yes: `SIGNOFF PASS`, and `signoff run --release` passed | `signoff_15`: one `make signoff` from an empty build folder (with views and views-check) and `make release-bars` on the same database (`runs/signoff_15.rst`); earlier runs `signoff_12` to `signoff_14` failed or were stopped |
| 1.2 | `0691bd2` (flow), with its records in `70494f3` | yes: `SIGNOFF PASS`, and `signoff run --release` passed | `signoff_9` (stages to `6_final`) and `signoff_10`: ECO round, sign-off of `6_eco`, `make release-bars` on the same database, `make views` and `make views-check` (`runs/signoff_9.rst`, `runs/signoff_10_views.rst`) |
| 1.1 | `21e8c31` | yes: `SIGNOFF PASS`, and `signoff run --release` passed; superseded by 1.2 | `signoff_8`: `make signoff` (sign-off of `6_eco`), `make release-bars` on the same database, `make views` and `make views-check` (`runs/signoff_8.rst`, `runs/signoff_8_views.rst`) |
| 1.0 | `0655b32` | no: hold and slew stood open; superseded by 1.1 | `signoff_4`, views of its `6_final` (`runs/signoff_4_views.rst`) |

Release 1.3 is built by `make signoff SIGNOFF_RECORD=1` and then `make release-bars` in a
checkout of `cb831dc` from an empty build folder, as run `signoff_15` did. Release 1.3.1 is
built by `make eco-signoff SIGNOFF_RECORD=1` and `make eco-release-bars` in a checkout of
`f5266fa` or later whose `build/flow` holds release 1.3's `6_eco` files (checked against
`eco/base.sha256`) and its `reports/scan_chains.txt`, as run `signoff_16` did.

Release 1.2 is built by `make signoff` and then `make release-bars` in a checkout of
commit `70494f3`, which differs from `0691bd2` only in records and documents
(`runs/`, `doc/`, this file), among them `runs/signoff.csv` as `signoff_10` recorded it,
which sign-off's `record` check compares at the release bars. Its views are those that
`make views` writes into `build/views` from `6_eco` (listed in `doc/integration.rst`,
section Views). Release 1.1 is built the same way from a checkout of `21e8c31`; in later
checkouts, empty tree-plan settings (`make signoff TREE_ROOT_BUFFER= TREE_GATES= TREE_VT=
TREE_GATE_SIZE= TREE_LEAVES= TREE_LEAF_VT= TREE_LEAF_SINKS=`) build its tree (run `cts_23`: a `4_cts.odb`
equal byte for byte to that of `signoff_8`), but the ECO round has the slew mend.
