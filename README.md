# Aulla-FTM

Aulla-FTM is the flow telemetry slice of a switch ASIC. Four 256-bit AXI4-Stream paths of
two 200GbE ports pass through it at one beat per cycle. On egress it writes a 64-bit tag
(flow sequence number and departure time) into each packet's shim, and on ingress it reads
the upstream slice's tag and keeps per-flow records of packets, losses, reorders and
delay, and per-group delay histograms, in twelve SRAM macros. A 576-bit bus of the
neighbouring slice crosses it through two register stages, and a 32-bit AHB-Lite port on
its own clock configures it and reads the counters. It is built flat in ASAP7 at 1.0 GHz.

<img src="runs/signoff_19_floorplan.png" width="180" alt="Placed cells and macros of release 1.3.2: two rows of six SRAMs, the stream band between them, and the pass-through stages in thin bands along the south and north edges">

The picture shows the cells and macros of release 1.3.2's routed design (run `signoff_19`),
without wires (south at the bottom). The two bank rows of six SRAMs face each other across
the stream band, and the pass-through stages sit in thin bands along the south and north
edges. The routed picture and the congestion map are `runs/signoff_19.png` and
`runs/signoff_19_congestion.png`.

## Current state

The current release is 1.3.2, a new base with release 1.3.1's ports, registers and ID
(`0x4654_4D02`). The core now stays in reset for at least 24 `clk` cycles, so that a
register transfer which the AHB side launched before it saw a short core reset still ends
with ERROR, and the minimum `rst_n` pulse is two `clk` periods (interface specification,
sections Core reset and Revision history). It is signed off by run `signoff_19`: `make
signoff SIGNOFF_RECORD=1` and `make release-bars` in a clean checkout of commit `bb45b4d`
(`runs/signoff_19.rst`).

| Target | Specification | Release 1.3.2 | Run |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, 5% OCV | 1.0 GHz | met, +55.7 ps worst setup slack | `signoff_19` |
| Hold at every corner | met | met: +11.6 ps at SS, +10.1 ps at TT, +5.7 ps at FF | `signoff_19` |
| Fabric clock | 250 MHz | met | `signoff_19` |
| Scan shift | 100 MHz | met at every corner, 16 chains shift correctly | `signoff_19`, `make scan-shift` |
| `clk` mean arrival at SS | at most 350 ps | 306.9 ps | `signoff_19` |
| Port registers against the mean clock arrival | within 50 ps | 19.6 ps at SS | `signoff_19` |
| Clock-pin slew | at most 60 ps | 42.8 ps at TT | `signoff_19` |
| Signal slew | at most 0.32 ns | 269.3 ps worst at SS | `signoff_19` |
| Sustained updates per path | 1 every 2 cycles | 2.000 cycles per update | `signoff_19` (bench `test=workload`) |
| Hold cells | at most 4,000 | 3,641 | `signoff_19` (`6_eco`) |
| Standard-cell power at the workload | below 21.3 mW | 21.02 mW (clock 4.38, sequential 7.50, combinational 9.13) | `signoff_19` |
| Static IR drop per rail | at most 3% at 1.25 x peak | 2.59 / 2.71% (VDD / VSS) at 1.25 times the specification's load (`make ir-map`, an estimate); 2.18 / 2.39% in sign-off's `ir` check | `signoff_19` |
| SLVT share | at most 25% of instances | 6.4% of standard cells | `signoff_19`, `make slvt-share` |
| Spare cells | about 2% | 970 in 53 clusters (2.0%) | `signoff_19` |
| Outline | 157.788 x 251.370 um | met | `signoff_19` |
| DRC, LVS | clean | clean (LVS traces pins, the kit has no device deck) | `signoff_19` |

Sign-off reads `SIGNOFF PASS aulla_ftm: 28 passed; not applicable: frozen, antenna, rebuilt,
levels, faults, record`, and its release bars `SIGNOFF PASS aulla_ftm: 29 passed`. The grid is
release 1.3.1's. Its IR drop rose from 1.90 / 1.93% in release 1.3.1 to 2.59 / 2.71%, at a row of placement buffers by the south edge
(`place7282` and its neighbours at about (119.8, 5.1) um).

## Releases

| Release | Commit | Signed off | Runs |
|---|---|---|---|
| 1.3.2 | `bb45b4d`, records in later commits | yes: `SIGNOFF PASS`, and `signoff run --release` passed | `signoff_19`: `make signoff SIGNOFF_RECORD=1` and `make release-bars` in a clean checkout from an empty build folder, restarted once from the route in the same folder after its router was killed for memory (`runs/signoff_19.rst`) |
| 1.3.1 | `b0e79dc` | yes: `SIGNOFF PASS aulla_ftm-eco`, and `signoff run --release` passed | `signoff_18`: `make eco-signoff SIGNOFF_RECORD=1` with views and `make eco-release-bars` in a clean checkout, on release 1.3's files of `signoff_17` (`runs/signoff_18.rst`); first signed off by `signoff_16` at `f5266fa` |
| 1.3 | `cb831dc` | yes: `SIGNOFF PASS`, and `signoff run --release` passed | `signoff_15` (`runs/signoff_15.rst`); rebuilt by `make signoff` from an empty build folder in `signoff_17`, with equal digests (`runs/signoff_17.rst`) |
| 1.2 | `0691bd2`, records in `70494f3` | yes; superseded | `signoff_9`, `signoff_10` |
| 1.1 | `21e8c31` | yes; superseded | `signoff_8` |
| 1.0 | `0655b32` | no: hold and slew stood open | `signoff_4` |

Release 1.3.2 is built by `make signoff SIGNOFF_RECORD=1` and then `make release-bars` in a
checkout of `bb45b4d` from an empty build folder, and release 1.3 the same way from
`cb831dc`. Release 1.3.1 is built in a checkout of
`b0e79dc` whose `build/flow` holds release 1.3's `6_eco` files (`.odb`, `.gds`, `.v`, `.def`,
`.spef`, `.sdc`) and `reports/scan_chains.txt`, all checked against `eco/base.sha256`, by
`make eco-signoff SIGNOFF_RECORD=1` and then `make eco-release-bars`. The figures of the
earlier releases, and how to rebuild them, are in `doc/history.rst`.

## What is closed and what is open

Closed:
- Short core reset (release 1.3.2): release 1.3.1 held the core in reset only for as many
  `clk` cycles as its synchronizer sampled `rst_n` low, so a register transfer that the AHB
  side launched before it saw a short reset could reach the bridge after the reset and end
  with OKAY. The synchronizer's second stage now stays low for at least 24 edges from E2,
  against a worst case of 17 edges at 250 MHz, and the interface specification gives the
  edges, STATUS.CORE_RESET's edges and the minimum pulse of 2 ns; the integration notes
  follow it. The bench's `reset_offsets` run ends with 546 short resets (two to eight
  cycles, 26 offsets around a CONTROL write, a CONTROL read and a TIME_LO read, hclk moved
  a quarter cycle each case): release 1.3.1's synchronizer fails it with 207 escapes, and
  the held reset passes. The run also checks the end of CORE_RESET and of the clear sweep
  against the modelled edges, which kills sign-off's mutant of the hold count (a bit
  stuck in its clear). The spare cells hold no flip-flops, so the change is laid out as a
  new base (run `signoff_19`). Review row C1.
- Interface specification and plan gaps: the sweep window at the ports, bucket words,
  abandoned reads, upstream resets, the closing beat's edge, transfers that the core
  performed before E1, accesses just after a core reset, the end of the sweep for memory
  accesses, the record capture on a core reset and on refused writes, the latency of
  updates, ID and STATUS after a fabric reset, and TIME_LO's sample. Two items are written
  as the RTL behaves: an abandoned read can also take the TIME_HI capture, and a transfer
  performed at E1 ends with ERROR (one performed before E1 ends with OKAY).
- Tie cells of the macros: synthesis left one tie-low net for the whole design, and after
  the scan stitch it held the unused data inputs of the four sequence banks, 90 um apart.
  Routed, it read 346 to 485 ps of slew at SS (trial run `rel1`), beyond the ECO round's
  slew mend. Global placement now gives each of those macros a tie cell beside its pins.
- The metal revision stages (`make eco-signoff` and the rest) stay in the tree, outside
  the build and CI, and run at `b0e79dc`, which builds release 1.3.1.
- Release 1.3.1 from a clean checkout (issue of the fold, part 1): `eco/base.sha256` names
  every file that the revision reads from the base, the `6_eco` `.odb`, `.gds`, `.v`,
  `.def`, `.spef` and `.sdc` and the scan chain report, and `make eco-signoff` checks them
  first. It stopped once in the release run's checkout, before the report was copied in
  (`eco-base-check: FAIL, .../build/flow/reports/scan_chains.txt is missing`), and `make
  eco-base-check-selftest` shows it stop on a missing report, a changed netlist and an
  unlisted file. Run `signoff_18` then signed off release 1.3.1 in a clean checkout of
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
  Main's make applies no patch. Sign-off's lock, design, bench, coverage and mutants pass on the folded sources (30 of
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
- The 1.1 GHz grade (planned as release 1.4) is not built past the tree stage, and its
  issue ended without a release. `CORE_PERIOD=909` builds it, with sign-off by both
  configurations. Its pass-through class misses the +20 ps gate at -10.4 ps, where two RVT
  hold cells on each `pass_in` input take about 270 ps at SS (`runs/grade_1.rst`), the
  second driving the long wire to the input buffer. One delay cell per input sized to its
  FF need (run `int3b`) read -18.3 ps and is not adopted. The grade's release run, views,
  tables, IR maps, power at both speeds and integration notes have not been made.
- The sign-off plumbing of the grade's second configuration (`make power-table`, the IR
  map scaled to 1.1 GHz, timing tables at 909 ps) has been run only on small inputs and
  stubs, and the power table's figure names come from the command's help, not from a real
  report. At 1.0 GHz the same scripts ran in `signoff_19`.
- The short core reset's hold of 24 edges rests on a worst case of 17 edges that was
  reasoned from the synchronizers, with one lost edge each for metastability. The bench
  runs with zero delay and never loses an edge, so its transfers reach the bridge by about
  E2 + 10, and a hold of about 11 edges would still pass the ERROR checks; the checks of
  CORE_RESET's end (378 of the 546 cases) and of the sweep's end (all 546) catch a release
  one or more edges early. The Murphi model of the bridge leaves the reset's length out
  and has no rule that a transfer in flight at a core reset ends with ERROR, so it cannot
  show this case. Memory-window transfers and stream traffic during a short reset, pulse
  widths that are not whole `clk` periods, `test_mode` and a second fall during the hold
  are not in the run.
- The integration notes give release 1.3.2's outline, clock insertion, port skew and
  timing margins, but their sections on scan, power, IR drop, views and revisions still
  quote release 1.3.1's runs, as their opening paragraph says.
- `eco/base.sha256` still names release 1.3's files, which the metal revision stages at
  `b0e79dc` read. A metal revision of release 1.3.2 would need the digests of its own base.
- The select step's report gives up to 158 ps of slew at SS on one result gate and its
  selects in run `int2`, read before the tree is legalized, and 152 ps with the buffer that
  it adds; at the end of the stage the worst register clock pin, a select copy, reads
  46.8 ps. Why the buffer gained nothing has not been read. The step also leaves four to six tree
  leaves without loads.
- The scan order's load-free buffers are now removed at the end of the tree stage, after a
  crash of `repair_design` in run `int1`; that the crash came from them is likely, not
  proven.
- Hold at FF is +5.7 ps in release 1.3.2 (`signoff_19`): enough for the block's sign-off,
  but thin against flat timing at the chip, which can read hold inside a block a few
  picoseconds worse.
- The IR drop of release 1.3.2 is 2.59 / 2.71% at 1.25 times the specification's load and
  2.73 / 2.98% at sign-off's load, against 3%. Its worst point is a row of placement
  buffers at the south edge, which has not been spread.
- `signoff_16`'s own digests of the revision's `6_eco` were not recorded and its files are
  gone, so `signoff_18`'s cannot be compared with them.
- Icarus 13.0 cannot compile the bench (unpacked structs and `inside`), so only Verilator
  runs it, as in sign-off.
- Under the name `aulla_ftm-eco` sign-off's `lock` check lists two items where the base's
  lists three (the included limits file is not listed).
- Run time: the ECO round took 102 min in two rounds in `signoff_19` (the second for
  +0.7 ps of hold at FF, under its 2 ps margin) against a target of 30; each router pass
  over the block costs about 11 minutes of worker set-up whatever the number of changed
  nets (`runs/drt_1.rst`).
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
