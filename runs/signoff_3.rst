Clean make signoff of commit a07ed43
====================================

``make signoff`` ran from a clean clone of commit ``a07ed43`` with an empty ``HOME``, on
the default threads (4 for synthesis and most stages, 8 for placement and routing), in
``/var/cache/aulla_ftm/release/a07ed43``. The flow's stages, from the run's log:

==========  ==========  ==============================================================
Stage       Time        Result
==========  ==========  ==============================================================
synth       79 s        35,735 instances (same netlist as run ``synth_8``)
floorplan   12 s        die 157.788 x 251.370 um
scan        3 s         10,939 flops swapped to ``SDFHx1``
pdn         86 s        grid from the 15 committed bumps of each rail
gplace      111 s       16 chains stitched
place       43 s        setup WNS +41.8 ps at SS, 19,162 um2 (49%)
cts         302 s       as run ``cts_5``: 3,963 hold buffers, 19,993 um2
route       8,982 s     no overflow (28.1% of resources), 0 router markers
finish      167 s       fill, extraction, ``6_final``
gds         13 s        ``6_final.gds``
==========  ==========  ==============================================================

Route stage
-----------

Global routing had no overflow on any layer (M2 28.7%, M3 36.4%, M4 24.7%, M5 32.6%, M6
30.0%, M7 14.0% of the derated resources). Repair on its parasitics, with the wider
margins of this commit, mended 118 slew misses (228 buffers) and 19 setup endpoints, and
added 5,901 hold buffers (795 in the shift mode, 5,106 in the functional mode) to bring
5,690 functional endpoints to within 15 ps of margin; the repair alone took 57 minutes.
With the tree's 3,963, the routed block holds 9,864 hold cells, more than the 8,800 of
run ``route_1``: the 15 ps hold margin cost more than the new tree saved. After repair,
from ``5_1_grt_func_timing.txt`` and ``5_1_grt_shift_timing.txt``::

    5_1_grt_func slow  worst setup     0.4 ps  worst hold     2.5 ps
    5_1_grt_func fast  worst setup   274.3 ps  worst hold    -0.3 ps
    5_1_grt_shift slow  worst setup   177.3 ps  worst hold     3.7 ps
    5_1_grt_shift fast  worst setup   515.9 ps  worst hold     2.4 ps

Detailed routing took 1 h 25 min on eight threads and at most 26.6 GB, in seven passes:
12,768, 1,292, 626, 5, 1, 1 and 0 markers. The flow's own timing of ``6_final`` with its
own extraction (``6_final_func_timing.txt``, ``6_final_shift_timing.txt``)::

    6_final_func slow  worst setup    -0.9 ps  TNS      -0.9 ps  worst hold     0.6 ps
    6_final_func fast  worst setup   272.5 ps  TNS       0.0 ps  worst hold    -1.7 ps
    6_final_shift slow  worst setup   187.5 ps  TNS       0.0 ps  worst hold   -12.8 ps
    6_final_shift fast  worst setup   485.9 ps  TNS       0.0 ps  worst hold    -9.5 ps

ECO round
---------

The ECO round of the same ``make signoff`` found 16 slew misses (16 buffers), 3 setup
endpoints (one cell sized up, one Vt swap) and 38 and 98 hold endpoints within its 10 ps
margin (30 hold buffers; RSZ-0064, not all within margin), and left 293 nets to route
again. Its detailed route went over the whole block again.

The round was still in its detailed route when the session's time ran out, so no
``6_eco`` database was judged; the sign-off run below is of ``6_final``.

Sign-off of 6_final
-------------------

Because the ECO round takes as long as a detailed route, the sign-off of ``6_final`` was
run beside it in the same clone: ``scripts/signoff_all.sh`` with ``FINAL=6_final``,
``SIGNOFF_RECORD=1`` and six cores, after the clone had moved to commit ``bac89b8``,
whose changes from ``a07ed43`` are the pending rows, records and docs only (no stage
input changed). The clone lies outside the checkout's parent folder, so sign-off found no
lock there and gave ``lock`` as not applicable; in the working checkout the lock check
passes. The verdict, from ``build/signoff_all/signoff.log``::

    SIGNOFF FAIL aulla_ftm (not signed off): 24 passed; failed: record;
        open: slack, clocks, electrical;
        not applicable: lock, frozen, antenna, rebuilt, levels, faults

``record`` failed only because the pending row for a missing ``runs/signoff.csv`` was
still there while the run wrote that file; the row is gone now and the file is committed.
Passed: size, structure, design, equiv, coverage, lvs, grid, crossings, placement, bench,
parasitics, corners, macros, power, routing, gatesim, ir, rtl, drc, mutants, exceptions,
constrained, sdc and goals. Structure, equivalence and the RTL comparison pass now that
the scan tie net keeps a name of its own, and the port-skew items of ``clocks`` pass.

==============  ================================================================
Check           Miss
==============  ================================================================
slack           setup -0.9 ps at SS on a clock-gate enable
                (``u_bridge.u_response_gate.u_icg/ENA``); hold -8.4 ps at SS
                (5 endpoints), -2.9 ps at TT (6), -5.9 ps at FF (13), mostly
                MAC-side stream inputs into the ingress input registers
electrical      20 pins over the 0.32 ns slew limit at SS (worst 0.385 ns, at
                output buffers of ``pass_out`` and long scan-input nets), 2 at TT
clocks          one clock pin at 71.4 ps of slew at TT (limit 60 ps),
                ``u_port0.u_ingress.out_tuser[9]``
==============  ================================================================

Figures (``runs/signoff.csv``): power 84.1 mW for the workload, SRAM figures included;
wire length 703,402 um; 50,101 timed endpoints; cell area 7,768 um2 in sign-off's
count. Static drop at that power: 1.51% on VDD and 1.17% on VSS (``ir/VDD.log``,
``ir/VSS.log``), against 2.4%. DRC ran the deck on 84 of the die's 416 windows and found
nothing beyond the 68,217 markers in the 15 rules that stock blocks break too.

The worst hold path (``runs/signoff_3_paths.txt``): the input delay counts from a
register at the mean arrival, clocked at 380 ps at SS with the early derate, while the
ingress input register is clocked at 443 ps with the late one, and the data has only its
input buffer. The route stage repaired hold to a 15 ps margin on global-route parasitics,
and the flow's own timing of ``6_final`` showed at worst -1.7 ps; a session of the flow's kind
(fast corner alone, the SDC read and then ``6_final.spef``) times
``u_port0.u_ingress.input_data[5]`` at +18.5 ps where sign-off reads -5.9 ps at FF. The
capture clock is the same in both (244.1 ps); the difference is the register that the
input delay counts from, ``u_bridge.op_addr[0]`` at 243.6 ps in the flow's session
against ``u_port0.u_ingress.out_tdata[110]`` at 219.2 ps in sign-off's. The mean arrival
is taken when the SDC is read, and the flow reads it before any parasitics exist, so the
flow repairs input hold against a later reference. Reading the SDC again after the
parasitics, in the route and ECO stages, is the fix to try next; it was not run here.

The project's own checks on ``6_final`` in the same run (``build/signoff_all``) pass:

- xcheck: 90 control outputs known in all 677 cycles from 8 cycles after both resets;
- scan-shift: 16 chains of 111 to 722 flops (10,939 in all), 0 problems;
- slvt-share: SLVT 3.1% (1,603 of 51,340 standard cells), LVT 36.9%, RVT 60.0%;
- utilization: 48.5% at floorplan, 53.2% placed and routed;
- IR map at 1.25 times the workload's power (105.2 mW, an estimate since the SRAM power
  is a fixed figure): worst 13.16 mV (1.88%) on VDD and 10.16 mV (1.45%) on VSS,
  against 3%, both at ``u_port1.u_seq_bank1`` and ``u_port0.u_seq_bank1`` on the west
  bank columns (``runs/signoff_3_ir_vdd.png`` and ``runs/signoff_3_ir_vss.png``, darker
  red for more drop, macros in grey);
- pictures: ``runs/signoff_3.png`` (layout) and ``runs/signoff_3_congestion.png`` (the
  global router's congestion, no overflow; macros show full).

The step tally of that script is 6 passed, 1 failed, the failure being the sign-off
verdict above.
