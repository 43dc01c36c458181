Where the ECO repair's view parts from the extraction (run ecoview_1)
====================================================================

In runs ``eco_3`` and ``eco_4`` the ECO round's repair reported every hold endpoint
mended, and three of them (``u_port1.u_egress.g_stage[4].data[1]`` among them) missed by up
to 5.6 ps once routed, with no cell on their paths. This run repeats the repair steps of
``flow/scripts/eco.tcl`` (commit ``8266baa``) on ``6_final`` of run ``route_2``, with the
flow's own extraction for both corners, on one thread, outside the make, and writes every
hold endpoint within 15 ps at FF in the functional mode after each step, with the cells
on its worst path marked where repair added or resized them.

=============================================  ===========  ==========  ========
Step                                           worst hold   endpoints   below 0
                                               at FF        within 15
=============================================  ===========  ==========  ========
extraction read, constraints read              -14.73 ps    6,720       85
after ``repair_design`` (45 buffers)           -14.92 ps    6,727       89
after setup repair, functional mode            -14.92 ps    6,727       89
after shift-mode setup and hold repair         -14.92 ps    6,727       89
after functional hold repair (104 buffers)     +3.02 ps     6,548       0
extraction read again, no netlist change       -2.89 ps     6,544       3
=============================================  ===========  ==========  ========

Reading the extraction again moved 86 endpoints whose worst paths hold no new or resized
cell, 42 down and 44 up (median +0.05 ps). The largest moves are all port 1 egress stage
to stage, the class of the misses of ``eco_3`` and ``eco_4``::

    u_port1.u_egress.g_stage[4].data[1]$_DFF_P_/D     +6.26 -> -2.89 ps
    u_port1.u_egress.g_stage[5].data[95]$_DFF_P_/D    +5.80 -> -2.35 ps
    u_port1.u_egress.g_stage[5].data[117]$_DFF_P_/D   +5.01 -> -0.85 ps
    u_port1.u_egress.g_stage[5].data[72]$_DFF_P_/D    +7.43 -> +0.65 ps
    u_port1.u_egress.g_stage[5].data[132]$_DFF_P_/D   +6.92 -> +0.75 ps

So the view parts during the functional hold repair, not in the route. In OpenROAD's
``RepairHold`` (read, not traced in a debugger), a trial hold buffer that costs its driver
more than 20% of slew or takes setup under the margin is backed out through the resizer's
journal, and the nets of the trial keep the estimates made for it in place of the
extracted wires. That is the likely cause; which nets moved on each path was not listed.

Fix (commit ``bada14d``): after repair the round reads the extraction again, gives every
net that repair changed a placement estimate, and puts the smallest ``HB`` cell that
reaches the 3 ps margin at both corners, with setup kept at 3 ps or more, in front of each
endpoint still within it. On ``6_final`` of ``route_2`` the round then read -2.9 ps at FF
and -2.1 ps at SS before the mend, mended seven endpoints with ``HB1xp67`` (to +9.8 to
+40.2 ps, setup +264 ps or more) and left +3.0 ps at both corners in both modes before
its route. A first version looked at FF paths only and left -2.1 ps at SS
(``u_port1.u_ingress.input_data[185]``); it was stopped before its route and changed.
Whether the routed result holds is judged by the release run.
