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

Main's head builds the 1.1 GHz grade that is to become release 1.4, with release 1.3.1's
function and ID. `CORE_PERIOD` defaults to 909 ps, and `make signoff` is to judge the one
database twice, by `signoff/aulla_ftm.toml` at 1.0 GHz and by `signoff/aulla_ftm-1g1.toml`
at 909 ps. The grade has been built to the tree stage only, and it misses the tree-stage
gate in one class (`runs/grade_1.rst`, run `int3a` of commit `0f1b8a7`):

| Class at the tree stage, SS, 909 ps | Gate | Trial `speed_2` | `int3a` |
|---|---|---|---|
| Record loop | +20 ps | +10.7 ps | +45.1 ps |
| Bucket engine | +20 ps | +11.8 ps | +163.4 ps |
| Sequence engine | +20 ps | +27.0 ps | +112.4 ps |
| Egress | +20 ps | +17.8 ps | +110.0 ps |
| Core reset | +20 ps | +12.0 ps | +105.6 ps |
| Pass-through | +20 ps | +28.4 ps | -10.4 ps (11 endpoints) |
| Every other class | +20 ps | +60.0 ps or more | +79.7 ps or more |
| Hold at FF, func / shift | met | +4.6 / +5.9 ps | +4.8 / +5.3 ps |
| Hold cells | | 2,928 | 3,097 |
| Signal slew misses | none | 6 | 0 |
| SLVT share | at most 25% | 4.7% | 6.8% |

The changes are the forwarding select as eight copies per engine clocked from the net of
the result gate, the loop increments and the delay-sum adder mapped as blocks of their own,
the core reset synchronizer at the centre of its loads with a planned buffer tree, an SLVT
swap on near-critical paths and a late design-rule repair. The own formal check (`make
rtl-equiv`) proves the changed modules equal to `0a0f851`'s, sign-off's `equiv` passed on
a tree-stage database, and the locked bench, coverage and mutants pass in CI. Nothing of
the grade has been routed or signed off.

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
- The grade's set-up and design work (release 1.4, parts 1 and 2, not its release run):
  the bench and `counters.hex` are back in the lock as main left them at `0a0f851`;
  `signoff/aulla_ftm-1g1.toml` with `design-1g1.json` (clk at 0.909 ns, written and checked
  by `scripts/design_grade.py`) passes `signoff validate` and `--only lock,design,bench` in
  CI; the body shared by both configurations is `signoff/aulla_ftm.common.toml`, so they
  cannot drift. The review's G1 to G5 have rows in `doc/design_review.rst`, with what is
  still open in each. The six slew misses of the trial were traced (`runs/grade_1.rst`,
  `runs/hold_price_1.rst`).
- Speed-grade trial (part 3): `CORE_PERIOD` sets the core clock of the constraints and
  synthesis (default 1000 ps, which gives the same netlist and constraints as before), and
  `make path-classes` reads the endpoints by class. Runs `speed_1` to `speed_3` and the plan
  for each grade are in `runs/speed_trial.rst`.
- Release 1.3 (run `signoff_15`) and release 1.3.1 as first signed off (run `signoff_16`),
  with their hand-off reports under `runs/signoff_15_*` and `runs/signoff_16_*`.
- Earlier work (clock tree recovery, ECO round, slew mend, port balance, run time of the
  route) is closed as `doc/history.rst` and the run records describe it.

Open (none of them is a sign-off item of a release):
- Release 1.4 (the 1.1 GHz grade) is not built past the tree stage. Its pass-through class
  misses the +20 ps gate at -10.4 ps, where two RVT hold cells on each `pass_in` input
  take about 270 ps at SS (`runs/grade_1.rst`), the second driving the long wire to the
  input buffer. One delay cell per input sized to its FF need (run `int3b`) read -18.3 ps
  and is not adopted. After three integrated attempts the grade is pending, and `make
  place CORE_PERIOD=1000` still builds the 1.0 GHz part. The release run (`make signoff
  SIGNOFF_RECORD=1` and `make release-bars` for both configurations), its views, tables,
  IR maps, power at both speeds, integration notes and the digests of its base in
  `eco/base.sha256` all wait for the gate.
- The sign-off plumbing of the two configurations (`scripts/signoff_all.sh`, `make
  power-table`, the scaled IR map, timing tables at both periods) has been run only on
  small inputs and stubs, and the power table's figure names come from the command's help,
  not from a real report.
- The select step's report gives up to 158 ps of slew at SS on one result gate and its
  selects in run `int2`, read before the tree is legalized, and 152 ps with the buffer that
  it adds; at the end of the stage the worst register clock pin, a select copy, reads
  46.8 ps. Why the buffer gained nothing has not been read. The step also leaves four to six tree
  leaves without loads.
- The scan order's load-free buffers are now removed at the end of the tree stage, after a
  crash of `repair_design` in run `int1`; that the crash came from them is likely, not
  proven.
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
| `make ci` | Model tests, the own equivalence check and its selftest, sign-off function checks with mutants at 1.0 GHz and the bench at 909 ps, flow to global placement, early sign-off, floorplan checks and the selftest of the ECO round's decision |
| `make bench` | All bench runs with Verilator |
| `make bench-stages5` | The R1 run at `STAGES` 5 |
| `make model` | The two Murphi models |
| `make place` | Synthesis, floorplan, scan, power grid and placement |
| `make signoff` | Every stage to GDS with the ECO round (up to `ECO_ROUNDS`, 3, while the flow's own timing shows a miss), then `signoff` with `aulla_ftm` (1.0 GHz), with `aulla_ftm-1g1` (909 ps) as well when `CORE_PERIOD` is 909, and the project's own checks and reports |
| `make rtl-equiv`, `make rtl-equiv-selftest` | Own formal check of the modules changed for the grade against `0a0f851`, and its failure on two changed copies |
| `make design-grade`, `make design-grade-check` | Writes and checks `design-1g1.json`, design.json with clk at 909 ps |
| `make power-table` | Workload power of both configurations, with the clock power and sign-off's `ir` figures (a grade build only) |
| `make eco-timing-selftest` | Shows the ECO round's decision script asking for another round on a miss and failing on a garbled or partial slack table |
| `make eco-signoff`, `make eco-release-bars` | Metal revision stages, outside the build and CI: on a base's `6_eco` and scan chain report in `build/flow` (checked against `eco/base.sha256` first), patch from spares, metal route, sign-off with `signoff/aulla_ftm-eco.toml`, own checks, layer comparison and views (`eco-patch`, `eco-layout`, `eco-gds-layers`, `eco-views`). They run at `b0e79dc`, which builds release 1.3.1 from release 1.3's files; on main `eco/` holds no patch and `eco/base.sha256` still names release 1.3's files |
| `make eco-base-check` | Checks the base's files in `build/flow` against `eco/base.sha256` and names a missing, changed or unlisted one |
| `make pictures` | Layout picture, floorplan picture and routing congestion map of `PICTURE_SOURCE` (default `6_final`) |
| `make views` | Hand-off views of the final database into `build/views`, after sign-off has judged it |
| `make views-check` | Reads the abstract and each timing model back and times a path through them |
| `make timing-tables` | Hand-off timing tables of `TIMING_SOURCE` in both modes at SS, TT and FF, from sign-off's extraction |
| `make ir-map` | IR map and worst-instance tables of `IR_SOURCE` at 1.25 times the workload's power, from sign-off's power table |
| `make release-bars` | `signoff run --release` of each configuration on the database that the last `make signoff` judged, into `build/release_bars` |
| `make path-classes` | Setup endpoints of `PATHS_SOURCE` (default `3_place`; `4_cts` with propagated clocks) by path class at SS on placement estimates: failing, within 10% of the core period, the worst path of each class, and the same after an in-memory SLVT swap, as an estimate |
| `make tree-table` | Table of the clock tree of `TREE_SOURCE` (default `4_1_cts_tree`, the tree before hold repair): sinks by class, cells by level, added cells and their reasons |

`CORE_PERIOD` (ps, default 1000) sets the core clock of both SDCs and of synthesis.
`CORE_PERIOD=909`, in a build folder of its own, builds the 1.1 GHz grade, which `make
signoff` then judges with both configurations. Each sign-off configuration pins its own
period whatever the build used.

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
