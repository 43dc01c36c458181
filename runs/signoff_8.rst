Release run of commit 21e8c31 (run signoff_8), release 1.1
==========================================================

``make signoff SIGNOFF_RECORD=1`` and then ``make release-bars`` in a clean clone of commit
``21e8c31`` beside the checkout (``/work/release_21e8c31``), with its build folder under
``/var/cache``, with the make's own thread counts (four for synthesis and the tree stage,
eight for placement, the route stage, the ECO round and sign-off). ``make signoff`` started
at 20:02:07 and ended at 22:26:42: 8,675 s, 2 h 25 min, for every stage to GDS, the ECO
round, the sign-off command, the project's own checks and the hand-off views. Its verdict
is ``SIGNOFF PASS``. The CI run of the same commit and the tree-stage runs ``cts_8`` to
``cts_12`` (``runs/tree_1.rst``) shared the machine, on four to seven other cores.

Commit ``21e8c31`` differs from ``479df0c`` (run ``signoff_7``) in the make's
``release-bars`` target, the IR map's loads and records; the flow's scripts are the same.
Every figure of sign-off below equals that of ``signoff_7``, and so do the pictures of
``make pictures`` byte for byte (``runs/signoff_7.png``, ``runs/signoff_7_congestion.png``,
``runs/signoff_7_floorplan.png``), which are therefore not committed again.

Stages
------

======================  ==========  ==============================================
Stage                   Wall time   Notes
======================  ==========  ==============================================
synthesis to placement  2 min 51 s  35,723 cells after synthesis
clock tree              3 min 23 s  4,317 hold cells; port registers within -23.3
                                    and +36.5 ps of their mean at SS by estimate
route                   57 min 29   detailed route in 7 passes, 49.2 min
finish, stream          3 min
ECO round               46 min      one round: repair, route 42.0 min, finish
sign-off command        15 min 34
own checks              9 min 14    xcheck, scan-shift, slvt-share, utilization,
                                    ir-map (both loads), timing-tables, pictures
views, read-back        6 min       ``make views``, ``make views-check``
======================  ==========  ==============================================

Detailed route of the route stage and of the ECO round (``5_route.log``,
``5_eco_route_1.log``)::

    Router pass 0 (7 0 3 8 0 8 0.95 1 1): 12883 markers, 13.9 min
    Router pass 1 (7 0 8 8 32 16 0.95 0 0): 3920 markers, 21.4 min
    Router pass 2 (7 -1 8 8 32 16 0.95 0 0): 175 markers, 10.4 min
    Router pass 3 (7 -2 8 8 32 16 0.95 0 0): 8 markers, 1.8 min
    Router pass 4 (7 -3 8 8 32 16 0.95 0 0): 1 markers, 0.2 min
    Router pass 5 (7 -4 8 8 32 16 0.95 0 0): 1 markers, 0.1 min
    Router pass 6 (7 -5 8 8 32 16 0.95 0 0): 0 markers, 1.4 min

    Router pass 0 (7 0 3 8 0 8 0.95 3 1): 1626 markers, 16.8 min
    Router pass 1 (7 0 8 8 32 16 0.95 0 0): 664 markers, 16.6 min
    Router pass 2 (7 -1 8 8 32 16 0.95 0 0): 10 markers, 4.8 min
    Router pass 3 (7 -2 8 8 32 16 0.95 0 0): 0 markers, 0.3 min

The flow's timing of ``6_final``: setup +22.2 ps at SS, hold -22.8 ps at SS and -15.0 ps
at FF in func. The ECO round repaired and mended it to +2.9 ps at SS and +1.9 ps at FF
(``6_eco_func_timing.txt``), so ``scripts/eco_timing.py`` asked for no second round.

Sign-off of 6_eco
-----------------

From ``build/signoff_all/signoff.log``::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  slack        36 of 36 items passed, 220 s
    PASS  electrical   13 of 13 items passed, 220 s
    PASS  ir           2 of 2 items passed, 522 s
    PASS  drc          3 of 3 items passed, 660 s
    PASS  mutants      2 of 2 items passed, 667 s
            note: survivor 96 (control): rtl/ftm_egress.sv:391: u_port0.u_egress.stage_valid[7]
            stuck at 1 in 'stage_valid[LAST] | ~reset_n', in the logic of u_port0.u_egress.output_load
    PASS  clocks       16 of 16 items passed, 929 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS aulla_ftm: 28 passed; not applicable: frozen, antenna, rebuilt, levels,
        faults, record

The project's own checks passed (``8 passed, 0 failed``), and so did ``make views`` and
``make views-check`` (``runs/signoff_8_views.rst``). ``runs/signoff.csv``, written by
``--record``, came out equal to the committed one.

=====================================  ==========================================
Figure (sign-off's, unless named)      signoff_8 (21e8c31)
=====================================  ==========================================
setup at SS / TT / FF, func            +23.4 / +215.4 / +291.2 ps
hold at SS / TT / FF, func             +3.1 / +6.5 / +1.9 ps
setup at SS, shift                     +158.7 ps
``clk`` mean arrival SS / TT / FF      458.7 / 334.6 / 266.6 ps
``hclk`` mean arrival SS / TT / FF     145.4 / 104.7 / 82.0 ps
port registers from their mean         36.6 ps at SS, 31.0 at TT, 26.3 at FF
                                       (``u_pass_through.pass_out[232]``, early)
clock-pin slew                         46.3 ps at TT
hold cells (``hold*`` in 6_eco)        5,041
standard cells                         47,288
wire length                            722,470 um
static IR at peak, sign-off's load     2.05% (VDD), 2.16% (VSS)
power, workload, sign-off's load       84.0 mW
=====================================  ==========================================

The worst hold and setup paths of each mode and corner are in
``runs/signoff_8_timing.rst`` (``make timing-tables``).

Power and its loads
-------------------

Sign-off's ``power/instances.tsv`` gives each SRAM the placeholder power of the kit's
Liberty model, 2.69 mW internal and 0.13 mW leakage for either size, and ``[power]
macro_mw`` adds the specification's fixed figure to each, so sign-off's
``macro_power_mw`` of 62.7 mW is 33.9 mW of placeholder and 28.8 mW of the specification's
figures. The standard cells draw 21.3 mW (clock 4.5, sequential 7.5, combinational 9.4). At
the specification's load, with each SRAM at its fixed figure alone, the workload's peak is
21.3 + 28.8 = 50.1 mW.

``make ir-map`` took both loads at 1.25 times peak (``build/signoff_all/ir-map.log``)::

    spec load: 62.6 mW (1.25 x peak), limit 3.00%
    VDD: worst 16.99 mV (2.43%)
    VSS: worst 16.97 mV (2.42%)
    signoff load: 105.0 mW (1.25 x peak), limit 3.00%
    VDD: worst 17.93 mV (2.56%)
    VSS: worst 18.86 mV (2.69%)

The worst drop lies at the south edge near x = 119 um, under the ``pass_in`` input
buffers and the placement buffers of the first pass-through stage, which switch every
cycle in the workload. The SRAMs' share is small there, so the two loads differ little.
The hand-off map and its ten worst instances per rail are ``runs/signoff_8_ir.rst`` with
``runs/signoff_8_ir_vdd.png`` and ``runs/signoff_8_ir_vss.png``; the same at sign-off's
load is ``runs/signoff_8_ir_signoff_load.rst``.

Hold cells by class
-------------------

On ``6_final`` of this run (before the ECO round's 130 or so), each of the 4,908 hold
cells was given the class of the worst functional hold path through it (placement
estimates; an analysis script outside the flow, not committed)::

       995  port input sw
       962  within u_port1.u_egress
       927  within u_port0.u_egress
       826  port input pass
       571  port input mac
       307  scan neighbour
        89  port input time
        76  within u_port1.u_ingress
        48  port input ahb
        34  within u_port1.u_record_update
        31  within u_port0.u_ingress
        20  port input scan
        22  other

The port inputs hold 2,549 and the egress stage-to-stage paths 1,889. The cause of the
first is the 5% derate on each side of the whole insertion delay, with no reconvergence
credit against the reference register (``runs/tree_1.rst``); of the second, that each
egress stage has a gated branch of its own below the top tree.

Release bars
------------

``make release-bars`` then ran in the same clone, on the database that ``make signoff``
had judged (``build/signoff_db`` held ``6_eco``), from 22:26:45 to 22:46:13: 1,168 s. Its
report (``build/release_bars/report.json``) gives ``"verdict": "PASS"`` and ``"release":
true``. From its log::

    release-bars: judging build/flow/6_eco.odb
    signoff 1.6d: aulla_ftm (block, asap7); logs in /var/cache/aulla_ftm/release/build_21e8c31/release_bars
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed, 0 s
    PASS  size         2 of 2 items passed, 22 s
    PASS  structure    7 of 7 items passed, 27 s
    N/A   antenna      the kit has no antenna rules
    PASS  bench        15 of 15 items passed, 57 s
    PASS  coverage     3 of 3 items passed, 58 s
    PASS  design       14 of 14 items passed, 74 s
    PASS  crossings    10 of 10 items passed, 82 s
    PASS  equiv        6 of 6 items passed, 114 s
    PASS  placement    4 of 4 items passed, 131 s
    PASS  grid         7 of 7 items passed, 170 s
    PASS  lvs          7 of 7 items passed, 203 s
    PASS  parasitics   3 of 3 items passed, 212 s
    PASS  electrical   13 of 13 items passed, 212 s
    PASS  slack        36 of 36 items passed, 213 s
    PASS  corners      11 of 11 items passed, 213 s
    PASS  macros       11 of 11 items passed, 366 s
    PASS  power        4 of 4 items passed, 369 s
    PASS  routing      6 of 6 items passed, 551 s
    PASS  gatesim      22 of 22 items passed, 616 s
    PASS  ir           2 of 2 items passed, 616 s
    PASS  rtl          6 of 6 items passed, 652 s
    PASS  mutants      2 of 2 items passed, 832 s
    PASS  drc          3 of 3 items passed, 841 s
    PASS  clocks       16 of 16 items passed, 1162 s
    PASS  exceptions   3 of 3 items passed, 1162 s
    PASS  constrained  19 of 19 items passed, 1162 s
    PASS  sdc          21 of 21 items passed, 1164 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS aulla_ftm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
