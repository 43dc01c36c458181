Release runs of the base with spares (runs signoff_11 and signoff_12)
=====================================================================

Run ``signoff_11`` was ``make signoff SIGNOFF_RECORD=1`` of commit ``3485ddf`` in a clean
clone beside the checkout. The machine ran out of memory in the route stage's second
router pass (``Error 137``, about 26 GB for the router with other work beside it), and
the run was stopped there. Before that, CI at ``3485ddf`` and at ``5d7c9f5`` had failed the
flow check of the global placement on 2,102 spare supply pins: ``global_connect`` leaves
the pins of a dont-touch cell alone, so the spares were never joined to ``VDD`` and
``VSS``. Commit ``095f839`` joins them before they are made dont-touch, and CI then passed
(7 passed, 428 s).

Run ``signoff_12`` is the same command for commit ``095f839`` from an empty build folder,
2 h 47 min in all. It ended in ``SIGNOFF FAIL``, and ``make release-bars`` on the same
database failed the same way. Release 1.3 is therefore not signed off, and release 1.2
stays the signed-off release.

What failed
-----------

=================================  ==========================================================
Check                              Sign-off's line, cause
=================================  ==========================================================
gatesim, equiv, rtl, structure,    ``Cannot add cell `\spare_0_tie' because a signal with the
crossings, power, ir               same name was already created``: each cluster's input tie
                                   cell and its net were both named ``spare_<n>_tie``, and
                                   Yosys stops on the written netlist. Fixed in the flow
                                   (the net is ``spare_<n>_tie_net``), not yet run.
parasitics                         ``55 of 50188 loaded nets have no or partial parasitics``:
                                   the 55 cluster tie nets. Not yet diagnosed; the name
                                   clash above is the first suspect.
slack                              hold -0.7 ps at FF, ``mac_ig1_tkeep[18]`` to
                                   ``u_port1.u_ingress.input_keep[18]`` (release 1.2 left
                                   +0.7 ps at FF)
clocks                             clock-pin slew 64.4 ps at TT on 8 pins
                                   (``u_port1.u_ingress.upd_seq[11]``), limit 60 ps
goals                              ``die_area_um2`` 39,677 against the locked 39,663 to
                                   39,664: the floorplan sizes the core from the synthesized
                                   cell area, and the revision ties moved it
=================================  ==========================================================

The die-area miss also breaks the job's rule that the outline stays as it is. The floorplan
must take the outline of RTL freeze as a fixed size, not derive it again.

Figures against release 1.2
---------------------------

Sign-off's figures of ``6_eco`` where they ran (the power and IR checks did not):

=================================  ================  ================  ===============
Figure                             ``signoff_10``    ``signoff_12``    Target
=================================  ================  ================  ===============
Setup at SS                        +31.0 ps          +16.4 ps          met
Hold at SS / TT / FF               +5.1 / +6.6 /     +5.0 / +6.5 /     met
                                   +0.7 ps           -0.7 ps
``clk`` mean arrival SS            339.3 ps          362.0 ps          at most 350 ps
``clk`` mean arrival TT / FF       266.6 / 226.4 ps  284.8 / 242.0 ps
``hclk`` mean arrival SS           129.4 ps          132.1 ps
Hold cells (``hold*``)             3,857             4,566             at most 4,000
Standard cells placed              46,069            48,133
Port registers from their mean     32.2 ps           32.6 ps           at most 50 ps
Clock-pin slew                     39.0 ps           64.4 ps           at most 60 ps
=================================  ================  ================  ===============

The tree stage read 391.2 ps of mean arrival by estimate (356.5 ps in ``signoff_9``); the
runs that looked for the cause are in ``runs/tree_3.rst``. The placement of release 1.3
gives the tree plan of release 1.2 35 ps more, and the hold cells and clock-pin slew follow
from the same tree.

Slew before the ECO round's mend
--------------------------------

The finish stage listed 61 signal pins over 288 ps (90% of the limit) on ``6_final``'s own
extraction, most of them scan inputs (``SI``) at up to 395.5 ps. The ECO round's
``repair_design`` took all but one under 288 ps, and its slew mend then had one net to do:
``Slew mend: _26780_/B 314.8 ps; 1 pins of its net on BUFx4f_ASAP7_75t_L beside the
driver``. So the job's rule that the mend finds nothing was not met. The scan-enable pins of
the moved clock gates, the cause in ``signoff_9``, were not among them. ``6_eco`` then had
no pin over 288 ps.

Other figures
-------------

Route stage 83.0 min (60.7 in ``signoff_9``), with router passes of 17.8, 27.2, 17.4, 2.1,
1.5 and 5.2 min. The own checks: ``xcheck``, ``slvt-share``, ``utilization``,
``timing-tables`` and ``pictures`` passed; ``scan-shift`` and ``ir-map`` failed behind the
same netlist and power-table faults; ``make views`` stopped on the tie nets without
parasitics. No digest of this ``6_eco`` is recorded, since it is not a release.
