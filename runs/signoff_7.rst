Release run of commit 479df0c (run signoff_7)
=============================================

``make signoff SIGNOFF_RECORD=1`` in a clean clone of commit ``479df0c`` beside the
checkout (``/work/release_479df0c``), with its build folder under ``/var/cache``, the
make's own thread counts (eight for placement, the route stage and the ECO round, eight
cores for sign-off), started at 05:06:48 and ended at 07:54:06: 10,038 s, 2 h 47 min, for
every stage to GDS, the ECO round, the sign-off command, the project's own checks and the
hand-off views. The CI run of the same commit shared the machine for its first 7 minutes.
The verdict is ``SIGNOFF PASS``.

Stages
------

======================  ==========  ==============================================
Stage                   Wall time   Notes
======================  ==========  ==============================================
synthesis to placement  3 min 24 s  six stages; ``3_place.odb`` equal to that of
                                    ``signoff_6`` (same checksum)
clock tree              5 min 1 s   port registers within -23.3 / +36.5 ps of their
                                    mean at SS by estimate (run ``portskew_1``)
route                   71 min 31   detailed route in 7 passes, 58.1 min
finish, stream          2 min 35 s
ECO round               45 min 12   one round; repair, route 36.8 min, finish
sign-off command        21 min 52   slowest checks ``sdc``, ``clocks``
own checks, views       about 15 min
======================  ==========  ==============================================

Detailed route of the route stage (``5_route.log``)::

    Router pass 0 (7 0 3 8 0 8 0.95 1 1): 12883 markers, 15.4 min
    Router pass 1 (7 0 8 8 32 16 0.95 0 0): 3920 markers, 26.6 min
    Router pass 2 (7 -1 8 8 32 16 0.95 0 0): 175 markers, 12.3 min
    Router pass 3 (7 -2 8 8 32 16 0.95 0 0): 8 markers, 2.1 min
    Router pass 4 (7 -3 8 8 32 16 0.95 0 0): 1 markers, 0.2 min
    Router pass 5 (7 -4 8 8 32 16 0.95 0 0): 1 markers, 0.1 min
    Router pass 6 (7 -5 8 8 32 16 0.95 0 0): 0 markers, 1.4 min

ECO round
---------

The flow's timing of ``6_final``: setup +22.2 ps at SS; hold -22.8 ps at SS and -15.0 ps
at FF in func. The round's port step (``6_eco_port_clock.txt``) read the registers on port
paths within -29.5 and +31.4 ps of their mean at SS on the extraction, none beyond its
40 ps window, and moved none. Repair: 46 buffers on 34 nets, 27 hold buffers; with the
extraction read again (330 changed nets on estimates) the mend put ``HB1xp67`` before 8
endpoints, all egress stage to stage (-6.2 to +2.5 ps before, +6.3 to +15.2 after). 181 new
or resized cells, 346 nets routed again, no DRT-1231::

    Router pass 0 (7 0 3 8 0 8 0.95 3 1): 1626 markers, 15.2 min
    Router pass 1 (7 0 8 8 32 16 0.95 0 0): 664 markers, 16.6 min
    Router pass 2 (7 -1 8 8 32 16 0.95 0 0): 10 markers, 4.7 min
    Router pass 3 (7 -2 8 8 32 16 0.95 0 0): 0 markers, 0.3 min

The flow's timing of ``6_eco``: setup +23.4 ps, hold +2.9 ps at SS and +1.9 ps at FF in
func; shift +158.7 ps setup, hold +4.5 and +4.0 ps. No miss, so ``scripts/eco_timing.py``
asked for no second round.

Sign-off of 6_eco
-----------------

From ``build/signoff_all/signoff.log``::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  slack        36 of 36 items passed, 338 s
    PASS  electrical   13 of 13 items passed, 337 s
    PASS  clocks       16 of 16 items passed, 1308 s
    PASS  drc          3 of 3 items passed, 922 s
    PASS  lvs          7 of 7 items passed, 260 s
    PASS  ir           2 of 2 items passed, 521 s
    ...
    SIGNOFF PASS aulla_ftm: 28 passed; not applicable: frozen, antenna, rebuilt, levels,
        faults, record

The project's own checks passed (xcheck, scan-shift, slvt-share, utilization, ir-map,
timing-tables, pictures), and so did ``make views`` and ``make views-check``.

==================================  =======================  =======================
Figure                              signoff_6 (8bbed4f)      signoff_7 (479df0c)
==================================  =======================  =======================
verdict                             FAIL (slack, clocks)     PASS
``make signoff``, wall time         2 h 36 min               2 h 47 min
route stage                         65 min                   71.5 min
ECO round                           47 min                   45 min
setup at SS                         +17.6 ps                 +23.4 ps
hold at SS / TT / FF                -3.0 / +5.0 / +1.3 ps    +3.1 / +6.5 / +1.9 ps
port registers from the mean, SS    51.7 ps                  36.6 ps
                                    (``op_wdata[20]``)       (``pass_out[232]``, early)
clock-pin slew at TT                46.4 ps                  46.3 ps
worst signal slew                   met                      308.5 ps at FF (limit 320)
hold cells (``HB*`` in 6_eco)       4,971                    5,041
standard cells                      47,238                   47,288
wire length                         722,142 um               722,470 um
static IR at peak, worst rail       2.25%                    2.16% (VSS)
power, workload                     84.0 mW                  84.0 mW
==================================  =======================  =======================

The worst hold at SS is ``mac_ig1_tdata[232]`` to ``u_port1.u_ingress.input_data[232]``
(+3.1 ps), at FF ``u_port0.u_egress.g_stage[6].user[7]`` to ``g_stage[7].user[7]`` (+1.9
ps); the worst setup is in the port 1 bucket engine (+23.4 ps). Pictures and paths:
``runs/signoff_7.png`` (routed layout of ``6_eco``, south at the bottom),
``runs/signoff_7_congestion.png``, ``runs/signoff_7_floorplan.png`` and
``runs/signoff_7_paths.txt`` (sign-off's worst hold at SS and FF and setup at SS), from
``make pictures`` and sign-off of this run.

The hold cells are 41 over the issue's target of 5,000; the classes that hold them were
given in earlier records and were not counted again for this run.

Release bars
------------

``signoff run signoff/aulla_ftm.toml --release`` was started afterwards in the same clone
with its own ``--out``, but without the make's setting of the database to judge, so it
judged ``6_final`` (before the ECO round: hold -22.9 ps) and failed ``slack``,
``electrical`` and ``record``. That run says nothing of ``6_eco``; the release bars were
not run on ``6_eco`` in this session.
