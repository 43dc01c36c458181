Release run signoff_15 (commit cb831dc): release 1.3
====================================================

``make signoff SIGNOFF_RECORD=1`` of commit ``cb831dc`` in a clean clone beside the
checkout, from an empty build folder, with 8 router threads, started at 18:51 and ended
at 21:59 (3 h 8 min); ``make release-bars`` followed on the same database and ended at
22:18 (18.7 min). The flow of ``cb831dc`` is that of ``799ab27`` (``signoff_14``); the
commits between changed only records and documents.

- Stages to GDS: 107 min, of which the route stage 93.3 min.
- ECO round: one round, 49.4 min, of which 40.7 min in its detailed route (four passes:
  3,093, 1,223, 11 and 0 markers). The flow's hold at FF after the round (+2.7 ps) was
  above its floor of 2 ps, so no second round ran.
- Sign-off of ``6_eco``: ``SIGNOFF PASS aulla_ftm: 28 passed; not applicable: frozen,
  antenna, rebuilt, levels, faults, record`` (16.1 min). The own checks after it passed:
  xcheck, scan-shift, slvt-share, utilization, ir-map, timing-tables, pictures; then
  ``make views`` and ``make views-check`` (``runs/signoff_15_views.rst``).
- Release bars: ``SIGNOFF PASS aulla_ftm: 29 passed; not applicable: frozen, antenna,
  rebuilt, levels, faults``, ``record`` among the passes against ``runs/signoff.csv`` as
  this run wrote it.

The stages repeated ``signoff_14`` exactly up to where that run was stopped: the same
ECO-round log lines (two leaf buffers ``BUFx4`` to ``BUFx6f`` for clock-pin slew at 50.6
and 47.6 ps, 93 buffers in 60 nets by ``repair_design``, 5 and 33 hold buffers, four hold
mends, ``Slew mend: 0 nets mended``).

Main figures against release 1.2
--------------------------------

All from sign-off's report of ``6_eco`` unless named otherwise. Release 1.2 is run
``signoff_10``.

========================================  ===================  ===================  ===================
Figure                                    Release 1.2          Release 1.3          Target
========================================  ===================  ===================  ===================
Setup slack at SS (func)                  +31.0 ps             +12.8 ps             at least 0
Hold slack at SS / TT / FF (func)         +5.1 / +6.6 / +0.7   +8.0 / +6.1 / +2.1   at least 0
Setup slack at SS (shift)                 +188.5 ps            +177.2 ps            at least 0
``clk`` mean arrival at SS / TT / FF      339.3 / 266.6 /      329.2 / 259.4 /      at most 350 at SS
                                          226.4 ps             220.8 ps
``hclk`` mean arrival at SS / TT / FF     129.4 / 96.8 / 78.8  127.5 / 95.2 / 77.4  not above 145 at SS
Port registers from their mean (SS)       32.2 ps              26.7 ps              at most 50 ps
Clock-pin slew (TT)                       39.0 ps              44.6 ps              at most 60 ps
Worst signal slew (SS)                    287.9 ps             290.8 ps             at most 320 ps
Hold cells (``hold*`` in ``6_eco``)       3,857                3,897                at most 4,000
Standard-cell power at the workload       20.4 mW              21.18 mW             below 21.3 mW
  clock, sequential, combinational        3.97, 7.47, 9.01     4.39, 7.53, 9.26
Power at sign-off's load                  83.2 mW              83.9 mW              -
IR drop VDD / VSS, sign-off's check       1.74 / 1.63%         1.63 / 1.76%         at most 2.4%
IR drop VDD / VSS, ``make ir-map``,       2.04 / 1.77%         1.90 / 1.93%         at most 3.0%
1.25 times the specification's load
SLVT share of standard cells              not in its record    4.8% (2,304)         at most 25%
Standard cells                            46,069               47,867               -
Spare cells                               none                 952 (2.0%)           about 2%
Wire length                               714,036 um           736,638 um           -
Utilization                               51.4%                51.9%                at most 55%
Die (um)                                  157.788 x 251.370    157.788 x 251.370    outline of freeze
========================================  ===================  ===================  ===================

Slacks and arrivals in ps. Release 1.2's figures are those of ``runs/signoff_9.rst`` and
``runs/signoff_10_ir.rst``.

Every target that release 1.2 met is met. Standard-cell power is 0.12 mW under its target:
the H-tree divided to 7 leaves a branch costs 0.42 mW of clock power against release 1.2,
and the spares add leakage only.

Margins that the base leaves for metal revisions
------------------------------------------------

The base leaves +12.8 ps of setup at SS and +2.1 ps of hold at FF (+0.7 ps in release
1.2). A metal revision of this base routes its changed nets alone and keeps every other
wire where the router allows (plan section Metal revisions), so paths that the revision
does not touch keep these margins; the patched paths are timed on their own, with a margin
of 3 ps, and mended with a spare delay cell where hold falls short. For the block's own
sign-off that is enough. It is thin against the chip: flat timing at the top can read hold
inside a block a few picoseconds worse than the block alone, and 2.1 ps at FF does not
cover that. The chip team should time the block flat before the base masks are made.

Slew
----

The ECO round's slew mend had nothing to do (``Slew mend: 0 nets mended, 0 left``): on the
flow's extraction after ``repair_design`` no signal pin was over 90% of the limit (288 ps),
as the issue of release 1.3 asks. The mend runs before the round's detailed route, though,
and after that route the flow's table of ``6_eco`` lists one pin over 288 ps:
``_26930_/A1`` (an ``OA211x2`` input on the net ``_06608_``, a scan flop's ``QN``, which
also feeds the next flop's scan input) at 290.8 ps, 90.9% of the limit, which sign-off
also reads as its worst signal slew at SS. It was not over 288 ps on ``6_final``. The clock
gates' enable and scan-enable pins, the cause named by the issue, read at most 278.8 ps
(``u_port0.u_ingress.u_output_gate.u_icg/SE`` at FF, 87%).

Records of this run
-------------------

- ``runs/signoff_15.png``, ``runs/signoff_15_floorplan.png``,
  ``runs/signoff_15_congestion.png``: the pictures of ``make pictures``.
- ``runs/signoff_15_spares.rst`` and ``runs/signoff_15_spares.png``: ``make spare-table``.
- ``runs/signoff_15_ir.rst``, ``runs/signoff_15_ir_signoff_load.rst`` and the maps
  ``runs/signoff_15_ir_vdd.png``, ``runs/signoff_15_ir_vss.png``.
- ``runs/signoff_15_timing.rst``: ``make timing-tables``.
- ``runs/signoff_15_views.rst``: the views and their read-back.
- ``runs/signoff_15_tree.rst``: ``make tree-table TREE_SOURCE=6_eco`` on sign-off's SS
  extraction.
- ``eco/base.sha256``: the digests of ``6_eco.odb`` and ``6_eco.gds``.
