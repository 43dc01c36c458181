Release runs of the new clock tree (runs signoff_9 and signoff_10), release 1.2
==============================================================================

Run ``signoff_9`` is ``make signoff SIGNOFF_RECORD=1`` in a clean clone of commit
``ea1405c`` beside the checkout (``/work/release_ea1405c``, build folder under
``/var/cache``), with the make's own thread counts (four for synthesis and the tree stage,
eight for placement, the route stage, the ECO round and sign-off). Commit ``ea1405c`` puts
the tree plan of run ``cts_21`` into the flow (``runs/tree_2.rst``). The run took 9,398 s
(2 h 37 min) from RTL to the project's own checks and views. Sign-off failed on one pin.

Run ``signoff_10`` is the same clone moved to commit ``0691bd2``, which adds the slew mend
to the ECO round and changes no other stage input, with ``build/signoff``,
``build/signoff_all``, ``build/signoff_db`` and ``build/release_bars`` removed first, so
that the ECO round read no sign-off extraction, as in a clean build. ``make signoff
SIGNOFF_RECORD=1`` found every stage up to the stream of ``6_final`` up to date (their
inputs' content was unchanged) and ran the ECO round, sign-off, the own checks and the
views; ``make release-bars`` followed. No clean ``make signoff`` of ``0691bd2`` from an
empty build folder was run: its stages up to ``6_final`` are those of ``signoff_9``.

Stages
------

======================  ==========  ======================================================
Stage                   Wall time   Notes
======================  ==========  ======================================================
synthesis to placement  3 min 36 s  ``signoff_9``; ``3_place.odb`` equal byte for byte to
                                    that of ``signoff_8``
clock tree              4 min 6 s   ``signoff_9``; 3,307 hold cells; port registers at
                                    -22.1 to +31.1 ps about their mean of 356.5 ps at SS
                                    by estimate (equal to run ``cts_21``)
route                   60 min 43   ``signoff_9``; detailed route in 7 passes; 362 hold
                                    cells at global route (591 in ``signoff_8``)
finish, stream          2 min       ``signoff_9``
ECO round               52 min 49   ``signoff_9``
ECO round               74 min 13   ``signoff_10``, with the slew mend
sign-off command        15 min 37   ``signoff_9`` (FAIL); 18 min 24 in ``signoff_10`` (PASS)
======================  ==========  ======================================================

Detailed route of the route stage (``signoff_9``) and of the ECO rounds (``signoff_9``,
``signoff_10``)::

    Router pass 0 (7 0 3 8 0 8 0.95 1 1): 12437 markers, 13.9 min
    Router pass 1 (7 0 8 8 32 16 0.95 0 0): 3858 markers, 23.3 min
    Router pass 2 (7 -1 8 8 32 16 0.95 0 0): 122 markers, 11.3 min
    Router pass 3 (7 -2 8 8 32 16 0.95 0 0): 2 markers, 1.9 min
    Router pass 4 (7 -3 8 8 32 16 0.95 0 0): 1 markers, 0.1 min
    Router pass 5 (7 -4 8 8 32 16 0.95 0 0): 1 markers, 0.0 min
    Router pass 6 (7 -5 8 8 32 16 0.95 0 0): 0 markers, 2.2 min

    Router pass 0 (7 0 3 8 0 8 0.95 3 1): 1994 markers, 15.1 min
    Router pass 1 (7 0 8 8 32 16 0.95 0 0): 797 markers, 15.5 min
    Router pass 2 (7 -1 8 8 32 16 0.95 0 0): 17 markers, 4.4 min
    Router pass 3 (7 -2 8 8 32 16 0.95 0 0): 2 markers, 8.6 min
    Router pass 4 (7 -3 8 8 32 16 0.95 0 0): 2 markers, 0.0 min
    Router pass 5 (7 -4 8 8 32 16 0.95 0 0): 0 markers, 2.3 min

    Router pass 0 (7 0 3 8 0 8 0.95 3 1): 2030 markers, 20.5 min
    Router pass 1 (7 0 8 8 32 16 0.95 0 0): 811 markers, 24.6 min
    Router pass 2 (7 -1 8 8 32 16 0.95 0 0): 13 markers, 6.5 min
    Router pass 3 (7 -2 8 8 32 16 0.95 0 0): 2 markers, 8.7 min
    Router pass 4 (7 -3 8 8 32 16 0.95 0 0): 2 markers, 0.0 min
    Router pass 5 (7 -4 8 8 32 16 0.95 0 0): 0 markers, 3.1 min

The first two passes of ``signoff_10``'s ECO route took 14.5 min more than those of
``signoff_9`` for 36 more markers and one more changed net (447 nets to route again). In
``signoff_9`` the CI run of ``0691bd2`` and a hold-cell analysis shared the machine during
part of the ECO route, in ``signoff_10`` during its first 25 minutes; the cause of the
difference was not traced. With ``signoff_9``'s stages before the ECO round and
``signoff_10``'s ECO round, sign-off and views, a clean ``make signoff`` of ``0691bd2``
would take about 3 h 5 min, within the five hours of the target.

The flow's timing of ``6_final``: setup +34.5 ps at SS, hold -2.4 ps at SS and -17.4 ps
at FF in func (``signoff_8``: -22.8 and -15.0 ps). The ECO round repaired and mended it
to +31.0 ps of setup and +0.7 ps of hold at FF in ``signoff_10``
(``6_eco_func_timing.txt``); one round was enough in both runs.

signoff_9: one pin over the slew limit
--------------------------------------

Sign-off of ``6_eco`` of ``signoff_9``: ``SIGNOFF FAIL``, 27 passed; failed: electrical::

    FAIL  electrical   7 of 13 items passed, 170 s
            fail slew/func/SS: 1 pins over; worst u_port0.u_egress.u_output_gate.u_icg/SE 0.3286 ns (at most 0.32)
            fail slew/func/TT: 1 pins over; worst u_port0.u_egress.u_output_gate.u_icg/SE 0.322 ns (at most 0.32)
            fail slew/func/FF: 1 pins over; worst u_port0.u_egress.u_output_gate.u_icg/SE 0.3298 ns (at most 0.32)

(and the same three in shift). Every other check passed, with figures within 1 ps and
0.1 mW of those of ``signoff_10`` below. ``make release-bars`` was started and stopped,
since the database had failed.

The pin is the scan enable of a clock gate that the tree plan moved to the centre of its
registers (``TREE_GATES=centre``). Its net, driven by a ``BUFx16f`` at (94.1, 128.1) um
with 72 loads around (110, 124) um, ran some 60 um on to the gate at (119.0, 66.3) um.
The ECO round's ``repair_design`` read 329.9 ps at that pin on the flow's extraction and
left it, and the net's other pins on the way read 289 to 302 ps (at most 288 ps, 90% of
the limit, elsewhere in the block). The ECO round now mends such pins after the hold mend
(``flow/scripts/eco.tcl``, commit ``0691bd2``): while a signal pin lies over 90% of the
320 ps limit on the extraction, the worst one and the pins of its net within 25 um of it
get a buffer of their own beside the net's driver. Tried on ``6_eco`` of ``signoff_9``
with sign-off's extraction, a ``BUFx4f`` took both nets to 148.1 ps by estimate. In the
ECO round of ``signoff_10``::

    Slew mend: u_port0.u_egress.u_output_gate.u_icg/SE 329.9 ps; 1 pins of its net on BUFx4f_ASAP7_75t_L beside the driver, 148.3 ps worst on both nets
    Slew mend: 1 nets mended, 0 left:

The cause lies in the tree stage, which moves the gates after placement has buffered
their enable and scan-enable nets and then repairs on placement estimates; that is not
changed in this release.

signoff_10: sign-off of 6_eco
-----------------------------

From ``build/signoff_all/signoff.log``: ``SIGNOFF PASS aulla_ftm: 28 passed; not
applicable: frozen, antenna, rebuilt, levels, faults, record``. The worst signal slew is
now 287.9 ps (``u_port1.u_record_update.capture_seq[2]``, SI, at SS and FF).

=====================================  =======================  =======================
Figure (sign-off's, unless named)      signoff_8 (release 1.1)  signoff_10 (release 1.2)
=====================================  =======================  =======================
setup at SS / TT / FF, func            +23.4 / +215.4 / +291.2  +31.0 / +226.6 / +297.5
hold at SS / TT / FF, func             +3.1 / +6.5 / +1.9       +5.1 / +6.6 / +0.7
setup at SS, shift                     +158.7                   +188.5
``clk`` mean arrival SS / TT / FF      458.7 / 334.6 / 266.6    339.3 / 266.6 / 226.4
``hclk`` mean arrival SS / TT / FF     145.4 / 104.7 / 82.0     129.4 / 96.8 / 78.8
port registers from their mean (SS)    36.6 ps                  32.2 ps
                                       (``pass_out[232]``)      (``pass_out[266]``)
clock-pin slew at TT                   46.3 ps                  39.0 ps
hold cells (``hold*`` in 6_eco)        5,041                    3,857
standard cells                         47,288                   46,069
wire length                            722,470 um               714,036 um
utilization                            52.0%                    51.4%
static IR at peak, sign-off's load     2.05% / 2.16%            1.74% / 1.63%
power, sign-off's load                 84.0 mW                  83.2 mW
standard-cell power                    21.3 mW                  20.4 mW
  clock                                4.48 mW                  3.97 mW
  sequential                           7.45 mW                  7.47 mW
  combinational                        9.36 mW                  9.01 mW
=====================================  =======================  =======================

Slacks and arrivals in ps. Power is sign-off's ``power`` check (workload ``test=workload``,
functional mode, TT); standard-cell power is ``power_mw`` less ``macro_power_mw``
(62.7 mW in both). The one slew buffer is not a hold cell; 3,857 counts the ``hold*``
instances as 5,041 did.

The targets of the clock tree work against ``signoff_7``, whose figures ``signoff_8``
equals: ``clk`` mean arrival at SS at most 350 ps, met at 339.3 ps; ``hclk`` not above
145 ps, met at 129.4 ps; at most 4,000 hold cells, met at 3,857; standard-cell power below
21.3 mW, met at 20.4 mW; port registers within 50 ps, met at 32.2 ps; clock-pin slew at
most 60 ps, met at 39.0 ps; ``SIGNOFF PASS`` in both modes at every corner, met; the
release bars and the make's run time, below.

Hold cells by class
-------------------

On ``6_final`` of ``signoff_9`` (before the ECO round; ``signoff_10`` shares it), each of
the 3,669 hold cells was
given the class of the worst functional hold path through it, on placement estimates, as
for ``signoff_8`` (an analysis script outside the flow, not committed)::

    signoff_9    signoff_8
         812         962  within u_port1.u_egress
         796         927  within u_port0.u_egress
         791         826  port input pass
         637         995  port input sw
         255         307  scan neighbour
         158         571  port input mac
          64          89  port input time
          48          48  port input ahb
          44          76  within u_port1.u_ingress
          25          34  within u_port1.u_record_update
          24          31  within u_port0.u_ingress
          13          20  port input scan
           2          22  other

The ``sw`` and ``mac`` inputs lost most (the derate acts on a 28% shorter insertion delay),
the ``pass`` inputs least: their registers sit in the edge bands, where the derate's share
is only part of the miss.

Release bars
------------

``make release-bars`` then ran in the same clone, on the database that ``make signoff``
had judged (``build/signoff_db`` held ``6_eco``), for 1,258 s (04:59 to 05:20). Its
report (``build/release_bars/report.json``) gives ``"verdict": "PASS"`` and ``"release":
true``. Its ``record`` check compared the run's figures with the ``runs/signoff.csv`` that
``make signoff SIGNOFF_RECORD=1`` had just written, which is the committed one. From its
log::

    release-bars: judging build/flow/6_eco.odb
    PASS  electrical   13 of 13 items passed, 173 s
    PASS  slack        36 of 36 items passed, 174 s
    PASS  power        4 of 4 items passed, 469 s
    PASS  ir           2 of 2 items passed, 770 s
    PASS  mutants      2 of 2 items passed, 946 s
    PASS  clocks       16 of 16 items passed, 1252 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS aulla_ftm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

(the other 22 checks passed as well: lock, size, structure, bench, design, coverage,
crossings, equiv, parasitics, corners, placement, lvs, grid, macros, gatesim, routing,
rtl, drc, exceptions, constrained, sdc, goals). The mutants check's control draw binds at
a release by the design's own bench alone, 95.0% (19 of 20).

The views and their read-back are in ``runs/signoff_10_views.rst``, the timing tables in
``runs/signoff_10_timing.rst``, the IR maps in ``runs/signoff_10_ir.rst`` and
``runs/signoff_10_ir_signoff_load.rst``, and the pictures of ``make pictures`` on
``6_eco`` in ``runs/signoff_10.png``, ``runs/signoff_10_congestion.png`` and
``runs/signoff_10_floorplan.png``.
