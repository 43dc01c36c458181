# Aulla-FTM

Aulla-FTM is the flow telemetry slice of a switch ASIC. Four 256-bit AXI4-Stream paths of
two 200GbE ports pass through it at one beat per cycle. On egress it writes a 64-bit tag
(flow sequence number and departure time) into each packet's shim, and on ingress it reads
the upstream slice's tag and keeps per-flow records of packets, losses, reorders and
delay, and per-group delay histograms, in twelve SRAM macros. A 576-bit bus of the
neighbouring slice crosses it through two register stages, and a 32-bit AHB-Lite port on
its own clock configures it and reads the counters. It is built flat in ASAP7 at 1.0 GHz.

<img src="runs/signoff_15_floorplan.png" width="180" alt="Placed cells and macros of release 1.3: two rows of six SRAMs, the stream band between them, and the pass-through stages in thin bands along the south and north edges">

The picture shows the cells and macros of release 1.3's routed design (run `signoff_15`),
without wires (south at the bottom). The two bank rows of six SRAMs face each other across
the stream band, and the pass-through stages sit in thin bands along the south and north
edges. Release 1.3.1 changes only wires of that layout. The routed picture and the
congestion map are `runs/signoff_15.png` and `runs/signoff_15_congestion.png`.

## Current state

The current release is 1.3.1, a metal revision of release 1.3. Ingress no longer counts a
packet whose delay is 2^39 ns or more, and ID reads `0x4654_4D02` (interface
specification, section Revision history). It is signed off by run `signoff_18`:
`make eco-signoff SIGNOFF_RECORD=1` and `make eco-release-bars` in a clean checkout of
commit `b0e79dc`, from release 1.3's `6_eco` files checked against `eco/base.sha256`
(`runs/signoff_18.rst`). Release 1.3 itself is commit `cb831dc`, signed off by run
`signoff_15`, and rebuilt from an empty build folder by run `signoff_17` with equal
digests (`runs/signoff_17.rst`).

| Target | Specification | Release 1.3.1 | Run |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, 5% OCV | 1.0 GHz | met, +12.8 ps worst setup slack | `signoff_18` |
| Hold at every corner | met | met: +8.0 ps at SS, +6.1 ps at TT, +2.1 ps at FF | `signoff_18` |
| Patched paths (ID bits 0 and 1, `encode_valid` of each port) | met | +285.0 ps setup at SS, +10.3 ps hold at FF | `signoff_18` (`6_eco_patched_paths.txt`) |
| Fabric clock | 250 MHz | met | `signoff_18` |
| Scan shift | 100 MHz | met at every corner, 16 chains shift correctly | `signoff_18`, `make scan-shift` |
| `clk` mean arrival at SS | at most 350 ps | 329.2 ps | `signoff_18` |
| Port registers against the mean clock arrival | within 50 ps | 26.7 ps at SS | `signoff_18` |
| Clock-pin slew | at most 60 ps | 44.6 ps at TT | `signoff_18` |
| Signal slew | at most 0.32 ns | 290.8 ps worst at SS | `signoff_18` |
| Sustained updates per path | 1 every 2 cycles | 2.000 cycles per update | `signoff_18` (bench `test=workload`) |
| Hold cells | at most 4,000 | 3,897 | `signoff_15` (the revision adds none) |
| Standard-cell power at the workload | below 21.3 mW | 21.18 mW | `signoff_18` |
| Static IR drop per rail | at most 3% at 1.25 x peak | 1.90 / 1.93% (VDD / VSS) at 1.25 times the specification's load (`make ir-map`, an estimate); 1.63 / 1.76% in sign-off's `ir` check | `signoff_15`, `signoff_18` |
| SLVT share | at most 25% of instances | 4.8% of standard cells | `signoff_18`, `make slvt-share` |
| Spare cells | about 2% | 952 (2.0%), 4 in use after the revision | `signoff_15`, `signoff_18` |
| Masks changed by the revision | metal only | M1 to M6 and V1 to V5 (11 of 43 GDS layers) | `signoff_18`, `make eco-gds-layers` |
| Outline | 157.788 x 251.370 um | met | `signoff_18` |
| DRC, LVS | clean | clean (LVS traces pins, the kit has no device deck) | `signoff_18` |

Main's head carries release 1.3.1's function in its own sources (the fold,
`runs/fold_diff.rst`) and the core period as a setting of the flow. It is placed but not
signed off. `make place` in a clean checkout of `399b5ba`, whose flow is that of the head,
from an empty build folder (run `place_4`, picture `runs/place_4.png`) reads +52.5 ps of
setup slack at SS on placement estimates, where release 1.3's placement (run `signoff_17`)
read -14.5 ps before the tree stage repaired it to +16.6 ps. Sign-off's function checks
pass on the folded sources in CI. The bench and `tests/cases/counters.hex` left the lock
for the fold, and as the head leaves them they are the ones to lock again before the
speed-grade work. The speed-grade trial (`runs/speed_trial.rst`, runs `speed_1` to
`speed_3`) took the folded sources to the tree stage at 1.0, 1.1 and 1.2 GHz with no design
change: +31.7, +10.7 and -64.8 ps at SS. It recommends 1.1 GHz, with a replicated
forwarding select in the record and bucket engines and about 1,100 SLVT cells. None of
that is built yet.

## Releases

| Release | Commit | Signed off | Runs |
|---|---|---|---|
| 1.3.1 | `b0e79dc` | yes: `SIGNOFF PASS aulla_ftm-eco`, and `signoff run --release` passed | `signoff_18`: `make eco-signoff SIGNOFF_RECORD=1` with views and `make eco-release-bars` in a clean checkout, on release 1.3's files of `signoff_17` (`runs/signoff_18.rst`); first signed off by `signoff_16` at `f5266fa` |
| 1.3 | `cb831dc` | yes: `SIGNOFF PASS`, and `signoff run --release` passed | `signoff_15` (`runs/signoff_15.rst`); rebuilt by `make signoff` from an empty build folder in `signoff_17`, with equal digests (`runs/signoff_17.rst`) |
| 1.2 | `0691bd2`, records in `70494f3` | yes; superseded | `signoff_9`, `signoff_10` |
| 1.1 | `21e8c31` | yes; superseded | `signoff_8` |
| 1.0 | `0655b32` | no: hold and slew stood open | `signoff_4` |

Release 1.3 is built by `make signoff SIGNOFF_RECORD=1` and then `make release-bars` in a
checkout of `cb831dc` from an empty build folder. Release 1.3.1 is built in a checkout of
`b0e79dc` whose `build/flow` holds release 1.3's `6_eco` files (`.odb`, `.gds`, `.v`, `.def`,
`.spef`, `.sdc`) and `reports/scan_chains.txt`, all checked against `eco/base.sha256`, by
`make eco-signoff SIGNOFF_RECORD=1` and then `make eco-release-bars`. The figures of the
earlier releases, and how to rebuild them, are in `doc/history.rst`.

## What is closed and what is open

Closed:
- Release 1.3.1 from a clean checkout (issue of the fold, part 1): `eco/base.sha256` names
  every file that the revision reads from the base, the `6_eco` `.odb`, `.gds`, `.v`,
  `.def`, `.spef` and `.sdc` and the scan chain report, and `make eco-signoff` checks them
  first. It stopped once in the release run's checkout, before the report was copied in
  (`eco-base-check: FAIL, .../build/flow/reports/scan_chains.txt is missing`), and `make
  eco-base-check-selftest` in CI shows it stop on a missing report, a changed netlist and
  an unlisted file. Run `signoff_18` then signed off release 1.3.1 in a clean checkout of
  `b0e79dc` with status 0, its views and their read-back made inside the run
  (`runs/signoff_18.rst`). Each of its logs names the commit and says that the checkout
  was clean, and `make timing-tables` now states the same in its report.
- Release 1.3's files for that run: no machine held them any more, so `make signoff` of
  `cb831dc` ran again from an empty build folder (run `signoff_17`). Its `6_eco.odb` and
  `6_eco.gds` equal the digests of `signoff_15`, and the ECO round's router passes had the
  same marker counts (`runs/signoff_17.rst`). Its sign-off failed only the `record` item,
  because that commit's run table is release 1.2's; every figure equals `signoff_15`'s.
- The fold (part 2): RTL, interface specification with its revision history, model and
  tests, bench with its `delay_limit` run, case generator and `counters.hex` carry release
  1.3.1's content, and ID reads `0x4654_4D02`. Against release 1.3 with the revision's
  patches applied they differ only in paths and in the bench fix (`runs/fold_diff.rst`).
  Main's make applies no patch, and the metal-revision stages stay with their selftests in
  CI. Sign-off's lock, design, bench, coverage and mutants pass on the folded sources (30 of
  30 mutants, control 20 of 20, coverage 100%); no drawn mutant lies on the two changed
  lines, and six mutants made by hand on them each failed two to ten bench runs.
- Bench targets under Verilator 5.046: `reset_offsets`, `r7` and `ahb` built their target
  lists from array patterns of function calls, which Verilator reads as 0 past the first
  element. `reset_offsets` reached 22 ID rounds and no sequence or bucket round; it now
  reaches 12 CONTROL, 11 sequence, 11 record and 6 bucket rounds, prints the counts and
  fails on a round that misses its target.
- Review table: the five findings of the metal-only revision's review (E1 to E5) with their
  cases, fixes and covering runs (`doc/design_review.rst`).
- Speed-grade trial (part 3): `CORE_PERIOD` sets the core clock of the constraints and
  synthesis (default 1000 ps, which gives the same netlist and constraints as before), and
  `make path-classes` reads the endpoints by class. Runs `speed_1` to `speed_3` and the plan
  for each grade are in `runs/speed_trial.rst`.
- Release 1.3 (run `signoff_15`) and release 1.3.1 as first signed off (run `signoff_16`),
  with their hand-off reports under `runs/signoff_15_*` and `runs/signoff_16_*`.
- Earlier work (clock tree recovery, ECO round, slew mend, port balance, run time of the
  route) is closed as `doc/history.rst` and the run records describe it.

Open (none of them is a sign-off item):
- Main's head is placed, not routed or signed off. Its `make signoff` from an empty build
  folder is the next base's first run.
- The speed-grade plan is estimated from placement and the tree stage. None of its fixes is
  built, the in-memory SLVT swap was not timed for hold or power, and the six slew misses of
  the 1.1 GHz tree stage were not traced.
- Release 1.3's hold margin at FF is +2.1 ps (`signoff_15`): enough for the block's sign-off
  and for metal revisions that keep every other wire, but thin against flat timing at the
  chip, which can read hold inside a block a few picoseconds worse.
- After the ECO round's detailed route one signal pin reads 290.8 ps at SS, 90.9% of the
  limit (`_26930_/A1`, `signoff_15`), where the round's slew mend, which runs before that
  route, saw none over 90%.
- `signoff_16`'s own digests of the revision's `6_eco` were not recorded and its files are
  gone, so `signoff_18`'s cannot be compared with them.
- Icarus 13.0 cannot compile the bench (unpacked structs and `inside`), so only Verilator
  runs it, as in sign-off.
- Under the name `aulla_ftm-eco` sign-off's `lock` check lists two items where the base's
  lists three (the included limits file is not listed).
- Run time: the ECO round took 54.6 min in `signoff_17` against a target of 30; each
  router pass over the block costs the worker set-up whatever the number of changed nets
  (`runs/drt_1.rst`).
- The tree builder's 56 delay buffers and the balance step's 70 buffers ahead of gates
  remain (`runs/tree_2.rst`), and the port balance step's branch that gives an early
  register a buffer of its own has not yet run in the ECO round.

## Using the repository

Tools: OpenROAD-flow-scripts with OpenROAD and Yosys, Verilator, Icarus Verilog, KLayout,
Python 3, and the installed `signoff` command, which is the project's sign-off. `make
model` also needs Debian's `rumur`.

| Command | What it does |
|---|---|
| `bash .ci/run` | The test command: installs what CI needs, then `make ci` |
| `make ci` | Model tests, sign-off function checks with mutants, flow to global placement, early sign-off, floorplan checks, the selftests of the ECO round's decision, the base's digest check, the patch builder and the mask comparison |
| `make bench` | All bench runs with Verilator |
| `make bench-stages5` | The R1 run at `STAGES` 5 |
| `make model` | The two Murphi models |
| `make place` | Synthesis, floorplan, scan, power grid and placement |
| `make signoff` | Every stage to GDS with the ECO round (up to `ECO_ROUNDS`, 3, while the flow's own timing shows a miss), then `signoff` and the project's own checks |
| `make eco-timing-selftest` | Shows the ECO round's decision script asking for another round on a miss and failing on a garbled or partial slack table |
| `make eco-signoff`, `make eco-release-bars` | A metal revision on the base's `6_eco` and scan chain report in `build/flow` (checked against `eco/base.sha256` first): patch from spares, metal route, sign-off with `signoff/aulla_ftm-eco.toml`, own checks, layer comparison and views (`eco-patch`, `eco-layout`, `eco-gds-layers`, `eco-views`). On main `eco/` holds no patch, so they stop at `eco-source`; release 1.3.1 is built from its own checkout |
| `make eco-base-check` | Checks the base's files in `build/flow` against `eco/base.sha256` and names a missing, changed or unlisted one |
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
| `doc/` | Plan, interface specification, review table, integration notes, release history |
| `eco/` | Digests of the base that a metal revision starts from, and the revision's patches while it has any |
| `runs/` | Run table, run records and pictures |
| `tests/cases/` | Test inputs generated here, with their generators |
| `tests/egress_hold_tb.sv` | Extra bench for sign-off's coverage and mutants: egress outputs held between beats |
