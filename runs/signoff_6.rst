Release run of commit 8bbed4f (run signoff_6)
=============================================

``make signoff SIGNOFF_RECORD=1`` in a clean clone of commit ``8bbed4f`` beside the
checkout (``/work/release_8bbed4f``), with its build folder under ``/var/cache``, the
make's own thread counts (eight for placement, the route stage and the ECO round, eight
cores for sign-off), started at 00:59:29 and ended at 03:35:12: 9,343 s, 2 h 36 min, for
every stage to GDS, the ECO round, the sign-off command, the project's own checks and the
hand-off views. A second ECO round on a copy of its ``6_eco`` shared the machine from
03:14 (run ``eco_6``); the CI run of the same commit shared it from 01:00 to 01:07.

Stages
------

======================  ==========  ==============================================
Stage                   Wall time   Notes
======================  ==========  ==============================================
synthesis to placement  3 min 12 s  six stages
clock tree              4 min 8 s   worst register clock pin 47.2 ps at SS
route                   64 min 47   global route and repair 10 min; detailed route
                                    in 7 passes, 52.8 min
finish, stream          2 min 6 s
ECO round               47 min 24   repair 5 min, route 41 min, finish, stream
sign-off command        20 min 2 s
own checks, views       15 min 34 s
======================  ==========  ==============================================

Detailed route of the route stage (``5_route.log``)::

    Router pass 0 (7 0 3 8 0 8 0.95 1 1): 12684 markers, 13.8 min
    Router pass 1 (7 0 8 8 32 16 0.95 0 0): 3803 markers, 22.7 min
    Router pass 2 (7 -1 8 8 32 16 0.95 0 0): 107 markers, 10.0 min
    Router pass 3 (7 -2 8 8 32 16 0.95 0 0): 3 markers, 1.5 min
    Router pass 4 (7 -3 8 8 32 16 0.95 0 0): 2 markers, 1.1 min
    Router pass 5 (7 -4 8 8 32 16 0.95 0 0): 2 markers, 1.1 min
    Router pass 6 (7 -5 8 8 32 16 0.95 0 0): 0 markers, 2.6 min

The route stage's first pass had 12,684 markers against 12,341 in run ``route_2`` of the
same scripts, so the two routed databases differ; where they part was not traced.

ECO round (``5_eco.log``, ``5_eco_route.log``)
----------------------------------------------

The flow's timing of ``6_final``: setup +16.8 ps at SS, hold -19.5 ps at SS and -10.8 ps at
FF in func. Repair: 36 slew nets (54 buffers), 164 hold endpoints (29 hold buffers,
RSZ-0064). With the extraction read again (404 changed nets on estimates) the round read
-3.4 ps at FF and +2.4 ps at SS, and mended six endpoints with ``HB1xp67``, among them
``g_stage[4].data[1]``, ``g_stage[5].data[219]`` and ``g_stage[5].data[222]``, the three
misses of runs ``eco_3`` and ``eco_4``; it then read +3.0 ps or more at both corners in
both modes. 219 new or resized cells, 416 nets to route again. No DRT-1231::

    Router pass 0 (7 0 3 8 0 8 0.95 3 1): 2186 markers, 15.0 min
    Router pass 1 (7 0 8 8 32 16 0.95 0 0): 809 markers, 17.5 min
    Router pass 2 (7 -1 8 8 32 16 0.95 0 0): 4 markers, 5.1 min
    Router pass 3 (7 -2 8 8 32 16 0.95 0 0): 2 markers, 1.2 min
    Router pass 4 (7 -3 8 8 32 16 0.95 0 0): 2 markers, 0.0 min
    Router pass 5 (7 -4 8 8 32 16 0.95 0 0): 0 markers, 0.4 min

The flow's timing of ``6_eco``: setup +17.6 ps at SS; hold -2.4 ps at SS (one endpoint)
and +1.3 ps at FF in func; shift +29.5 and +4.2 ps.

Sign-off of 6_eco
-----------------

From ``build/signoff_all/signoff.log`` (folded)::

    FAIL  slack        34 of 36 items passed, 289 s
            fail hold/func/SS: -0.002995 ns (at least 0), mac_ig1_tdata[213] to
              u_port1.u_ingress.input_data[213]$_DFF_P_/D; 2 of 23147 endpoints miss,
              by 0.003035 ns in all
            fail hold/shift/SS: the same
    FAIL  clocks       15 of 16 items passed, 1192 s
            fail port_skew/func/SS/clk: 0.051676 ns (at most 0.05),
              u_bridge.op_wdata[20]$_DFF_P_/CLK at 0.5041, mean 0.4524;
              1 of 3667 port registers over
    SIGNOFF FAIL aulla_ftm (not signed off): 26 passed; failed: slack, clocks;
        not applicable: frozen, antenna, rebuilt, levels, faults, record

``lock`` passed (the clone lies beside the checkout). The project's own checks passed
(xcheck, scan-shift, slvt-share, utilization, ir-map, timing-tables, pictures), and so did
``make views`` and ``make views-check``.

The hold miss: ``net8193``, from the east-edge input buffer of ``mac_ig1_tdata[213]`` to
its register 122 um west, kept its wire through the round's repair and legalization
(checkpoint ``5_eco_placed.odb``), and was routed again by the marker repair that followed
the first pass, since the round's new wires made markers on it. Its load fell from 29.3 to
22.9 fF and its wire delay at SS from 35.8 to 24.9 ps, and hold at SS went from +11.1 to
-3.0 ps. The round's own timing read the old wire. Commit ``dbfd839`` repeats the round
from ``6_eco`` while its slack tables show a miss.

The port skew: ``u_bridge.op_wdata[20]``, on the bridge's gated ``op_clk`` branch near the
north edge, arrives 51.7 ps after the mean of the clk registers at SS (limit 50 ps). It
is the clk side of the bridge's write-data crossing: its D comes from
``u_bridge.payload_wdata[20]`` (an hclk register) through one inverter, a path timed by
``set_max_delay -ignore_clock_latency``. Sign-off counts it among the registers on port
paths. The tree's balance step moves only registers of stream, bus and time ports (its
latest one 17.0 ps after the ungated mean by placement estimate, 518.1 against 501.1 ps),
so it never checked this one. Not mended in this session.

==================================  =======================  =======================
Figure                              signoff_4 (0655b32)      signoff_6 (8bbed4f)
==================================  =======================  =======================
``make signoff``, wall time         not run to the end       2 h 36 min
route stage                         147 min                  65 min
ECO round                           2 h 1 min (``eco_3``)    47 min
setup at SS                         +26.0 ps                 +17.6 ps
hold at SS / TT / FF                -18.8 / -13.1 / -19.4    -3.0 / +5.0 / +1.3 ps
clock-pin slew at TT                61.4 ps (``eco_3``)      46.4 ps
port registers from the mean        35.8 ps                  51.7 ps at SS
signal slew                         30 pins over at SS       met
hold cells                          5,060 (``eco_3``)        4,971 of 47,238 cells
wire length                         721,116 um               722,142 um
static IR at peak                   2.17 / 2.20%             2.25% (worst rail)
power, workload                     84.0 mW                  84.0 mW
==================================  =======================  =======================

The ``signoff_4`` column gives that run's routed database before its ECO round, except
where a row names ``eco_3``. Pictures and paths: ``runs/signoff_6.png`` (routed layout of
``6_eco``, south at the bottom), ``runs/signoff_6_congestion.png``,
``runs/signoff_6_floorplan.png`` and ``runs/signoff_6_paths.txt`` (sign-off's worst hold
and setup paths at SS), from ``make pictures`` and sign-off of this run.

Second round on 6_eco (run eco_6)
---------------------------------

The ECO round of commit ``dbfd839`` (``ECO_INPUT`` set to a copy of this run's ``6_eco``,
its own extraction, six threads, outside the make, 03:14 to 04:08, beside this run's
sign-off and views until 03:35). Its repair read the miss at once (-2.4 ps at SS), found
28 endpoints within the 3 ps margin, added 7 hold buffers and left +3.0 ps or more before
its route; the mend found nothing left. 26 new or resized cells, 54 nets routed::

    Router pass 0 (7 0 3 8 0 8 0.95 3 1): 392 markers, 18.9 min
    Router pass 1 (7 0 8 8 32 16 0.95 0 0): 52 markers, 20.4 min
    Router pass 2 (7 -1 8 8 32 16 0.95 0 0): 0 markers, 4.8 min

The round took 3,240 s. The finish stage read setup +18.0 ps and hold +2.4 ps at SS and FF
in func, +29.5 and +4.4 ps in shift. ``signoff run --only
slack,clocks,electrical,routing,drc,lvs`` on it (its own ``--out``, fourteen cores)::

    PASS  electrical   13 of 13 items passed, 111 s
    PASS  slack        36 of 36 items passed, 112 s
    PASS  lvs          7 of 7 items passed, 149 s
    PASS  drc          3 of 3 items passed, 333 s
    PASS  routing      6 of 6 items passed, 395 s
    FAIL  clocks       15 of 16 items passed, 895 s
            fail port_skew/func/SS/clk: 0.052449 ns (at most 0.05),
              u_bridge.op_wdata[20]$_DFF_P_/CLK at 0.5046, mean 0.4521

Hold +2.4 ps at SS, +6.5 ps at TT, +2.4 ps at FF; setup +18.0 ps at SS; 4,978 hold cells.
The other checks were not run on this database. Even with no miss left for the first
round, each further round costs a whole-block router pass: 44 minutes for 54 nets here.
