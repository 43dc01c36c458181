ECO rounds on run signoff_4's routed database (runs eco_3 and eco_4)
====================================================================

Run ``eco_3`` is the ECO round of commit ``29d7106`` (``flow/scripts/eco.tcl`` and
``flow/scripts/eco_route.tcl``) on ``6_final`` of run ``signoff_4`` (commit ``0655b32``),
in the second clone of that run beside the checkout, with sign-off's SS and FF extraction
of ``6_final``. It ran outside the make, with the make's steps (repair, route sessions,
finish, stream), on twelve threads; the release run ``signoff_5`` shared the machine with
it from 18:37 to 19:31. Run ``eco_4`` is the same round again on ``6_eco`` of ``eco_3``,
with sign-off's extraction of that database, on eight threads beside its sign-off.

Repair (eco_3)
--------------

From ``5_eco.log``: 33 nets over the slew limit with the 10% margin (41 buffers), no
setup miss in either mode, 116 hold endpoints within the 3 ps margin, repaired to
+0.3 ps in the flow's view (``RSZ-0064``: ``u_port1.u_ingress.input_data[150]`` stays
under the margin). 148 new or resized cells were legalized with one free site on each
side and 47,144 cells locked; 286 nets lost their wires. The repair took 259 s.

Route (eco_3)
-------------

The first route session stopped 20 minutes in with::

    [ERROR DRT-1231] Pin u_port1.u_egress.stage_lane\[6\]\[1\]$_DFF_P_/SE does not have access point

at the same pin as run ``signoff_4``'s round. The cells beside that flop are the same in
``6_final`` and in the checkpoint, so the free sites around new cells do not touch this
stop; the cause was not found. The session wrote the checkpoint again with that pin's net
(``net11568``) unwired, and the second session routed 296 nets:

======  ===============  ======  ========  =======
Pass    Flow             Markers Wall time Threads
======  ===============  ======  ========  =======
access  pin access               3 min 51  12
0       INCR, whole      1,856   31 min 57 12
1       DRC, whole       646     32 min 44 12
2       DRC, whole       8       9 min 10  12
3       guides tiles     3       4 min 37  12
4       guides tiles     3       2 min 45  12
5       stubborn tiles   0       6 min 11  12
======  ===============  ======  ========  =======

Markers after pass 0, by layer and rule (``5_eco_route_2.log``): shorts 292 on M3, 130 on
M5, 58 on M2, 36 on M6; eol keep-out 321 on M3; metal spacing 298 on M2, 194 on M1 and
109 on M3; the rest below 80 each. The 296 new nets, routed among fixed wires, leave six
markers a net, against 0.25 a net in the route stage's first pass; the marker-repair
passes then rip up their neighbours too. The second session took 92 minutes, and the
whole round, with finish and stream, 7,233 s.

Timing of 6_eco (eco_3), flow's view
------------------------------------

The finish stage's extraction, both corners in one session (``6_eco_func_timing.txt``,
``6_eco_shift_timing.txt``)::

    6_eco_func slow   worst setup    24.7 ps  worst hold     0.5 ps
    6_eco_func fast   worst setup   278.0 ps  worst hold    -5.6 ps  TNS -9.6 ps
    6_eco_shift slow  worst setup   184.0 ps  worst hold    29.4 ps
    6_eco_shift fast  worst setup   502.8 ps  worst hold     2.6 ps

Three hold misses at FF, all port 1 egress stage to stage: ``g_stage[5].data[219]``
-5.6 ps, ``g_stage[4].data[1]`` -2.5 ps, ``g_stage[5].data[222]`` -1.4 ps. On the worst,
the capture flop hangs on ``clkbuf_leaf_27`` (15 loads) at the far end of a 16-load, 60 fF
branch net, 62.5 ps of leaf delay against 42.4 ps at the launch leaf, and the data path is
the flop's QN and one inverter. The round had left it at or above +0.3 ps before the
route. No slew miss is left in the flow's view.

Sign-off of 6_eco (eco_3)
-------------------------

``scripts/signoff_all.sh`` with ``FINAL=6_eco`` in the same clone, fourteen cores, 40 minutes
for the sign-off command. From ``build/signoff_all/signoff.log``::

    FAIL  electrical   13 of 14 items passed, 377 s
            fail pending/*: nothing fails under the pending row aulla_ftm:electrical: remove the row
    OPEN  slack        34 of 36 items passed, 384 s
            fail hold/func/FF: -0.005637 ns (at least 0), u_port1.u_egress.g_stage[4].data[219]$_DFF_P_/QN
              to u_port1.u_egress.g_stage[5].data[219]$_DFF_P_/D; 3 of 23147 endpoints miss, by 0.009563 ns in all
    OPEN  clocks       14 of 16 items passed, 2396 s
            fail slew/func/TT: 61.365 ps (at most 60), u_pass_through.pass_out[396]$_DFF_P_/CLK; 1 of 10939 pins over
    FAIL  record       15 of 18 items passed, 0 s
    SIGNOFF FAIL aulla_ftm (not signed off): 25 passed; failed: electrical, record; open: slack, clocks;
        not applicable: frozen, antenna, rebuilt, levels, faults

(lines folded here). ``record`` compared against the clone's own ``runs/signoff.csv``, an
older one than the project's. Sign-off's hold figures equal the flow's (-5.6 ps, 9.6 ps in
all). The clock pin over the limit was within it on ``6_final``; the DEF of its net,
``clkslew_net11688``, is the same in ``6_final`` and ``6_eco``, so the rise does not come
from its own wire; the cause was not traced further. The project's own checks passed on
``6_eco`` (xcheck, scan-shift, slvt-share, utilization).

==========================  ======================  ======================
Figure                      signoff_4 (6_final)     eco_3 (6_eco)
==========================  ======================  ======================
Setup at SS                 +26.0 ps                +24.7 ps
Hold at SS / TT             -18.8 / -13.1 ps        +3.4 / +5.7 ps
Hold at FF                  -19.4 ps (42)           -5.6 ps (3)
Slew over 0.32 ns           30 pins at SS, 3 at TT  none
Clock-pin slew              met                     61.4 ps at TT (1 pin)
Hold cells                  4,953 of 47,144         5,060 of 47,292
Wire length                 721,116 um              721,457 um
Static IR at peak           2.17 / 2.20%            2.17 / 2.20%
==========================  ======================  ======================

Pictures and paths: ``runs/eco_3.png`` (routed layout of ``6_eco``, south at the bottom),
``runs/eco_3_congestion.png`` (its routing congestion map) and ``runs/eco_3_paths.txt``
(sign-off's worst hold paths at FF), from ``make pictures`` and sign-off of that run.

Second round on 6_eco (eco_4)
-----------------------------

The same round of commit ``29d7106`` (in a clone of ``255fd7f``, whose flow scripts are the
same) on ``6_eco`` of ``eco_3``, with sign-off's extraction of that database, on eight
threads beside the sign-off of ``eco_3`` until 21:24. From ``5_eco.log``: before repair
the round reads the same worst hold as sign-off (-5.6 ps at FF, 9.6 ps in all); one slew
net (2 buffers); 13 hold endpoints within 3 ps in the functional mode, 4 hold buffers,
worst +0.5 ps after repair; 8 new or resized cells, 15 nets unwired, 22 nets to route.
No DRT-1231 this time.

======  ===============  ======  ========  =======
Pass    Flow             Markers Wall time Threads
======  ===============  ======  ========  =======
access  pin access               7 min 50  8
0       INCR, whole      339     43 min 25 8
1       DRC, whole       30      42 min 12 8
2       guides tiles     0       12 min 32 8
======  ===============  ======  ========  =======

The round took 6,905 s with finish and stream. 22 nets routed among fixed wires left 339
markers, so the markers of the first pass do not follow the number of changed nets.

The flow's timing of the new ``6_eco`` (finish stage)::

    6_eco_func slow   worst setup    26.0 ps  worst hold     0.6 ps
    6_eco_func fast   worst setup   278.1 ps  worst hold    -5.7 ps  TNS -10.3 ps
    6_eco_shift slow  worst setup   183.6 ps  worst hold    29.8 ps
    6_eco_shift fast  worst setup   503.2 ps  worst hold     4.8 ps

The same three endpoints miss again (-5.7, -2.4, -2.3 ps). On the worst one the data path
is still the flop's QN and one inverter in the checkpoint ``5_eco_placed.odb``, in
``5_eco.odb`` and in ``6_eco.odb``: the repair reported it mended (worst +0.5 ps after 10
of its iterations) without a cell on its path. None of the round's eight new
cells (six hold buffers, two slew buffers) touches that path or its launch and capture flops (the new cells of
``5_eco_placed.odb`` against ``6_final.odb``, listed by net). The repair's view and the
routed database's therefore part before the route, not in it. A likely cause, not
verified here: the round calls ``estimate_parasitics -placement`` before it reads
sign-off's SPEF, and the repair's incremental updates may re-estimate nets beyond those
it changes, the long gated clock branch among them, whose placement estimate is much
shorter than its extracted delay. It is listed as a weakness of the round: its hold
repair can report an endpoint mended that the routed database still misses.
