Release run signoff_16 (commit f5266fa): release 1.3.1, the metal revision
=========================================================================

``make eco-signoff SIGNOFF_RECORD=1`` and then ``make eco-release-bars`` of commit
``f5266fa`` in a clean clone beside the checkout, with ``ECO_LAYOUT_THREADS=4`` and
``SIGNOFF_CORES=6``. The build folder held only the base's signed-off ``6_eco`` files of
run ``signoff_15`` (``.odb``, ``.gds``, ``.v``, ``.def``, ``.spef``, ``.sdc``), which
``eco-layout`` checked against ``eco/base.sha256`` before it started; no stage of the base
ran. ``make eco-signoff`` took 42.4 min, ``make eco-release-bars`` 18.0 min.

- Sign-off: ``SIGNOFF PASS aulla_ftm-eco: 29 passed; not applicable: antenna, rebuilt,
  levels, faults, record``, ``frozen`` among the passes (base ``6_eco`` as start, with
  base_layers, ports, pins, pin_order, outline and clock_tree kept, and V7, M8, V8, M9 as
  frozen layers), and ``equiv`` and ``rtl`` against the resynthesised netlist and the
  patched RTL.
- Release bars: ``SIGNOFF PASS aulla_ftm-eco: 30 passed; not applicable: antenna,
  rebuilt, levels, faults``.
- Own checks after sign-off: xcheck, slvt-share, spare-table and gds-layers passed.
  scan-shift failed first, because the run's script had copied only the ``6_eco`` files
  and not the base's scan chain report (``build/flow/reports/scan_chains.txt``) that the
  check reads; with that report copied from ``signoff_15`` it passed on the revision's
  database (16 chains, 10,939 flops, 0 problems). ``make eco-signoff`` itself therefore
  ended with status 2 (5 passed, 1 failed).

Patch
-----

From ``build/eco/patch/patch.txt``: the changed registers are ``u_ahb_slave.ahb_hrdata[0]``
and ``[1]`` (ID's revision bits) and ``u_port0`` / ``u_port1.u_ingress.encode_valid``.
Seven cut points were taken and all seven proved.

==============================  ====================  =========================  ========================================
Spare                           Place (um)            Function                   Nets reconnected
==============================  ====================  =========================  ========================================
``spare_revision_TIELOx1_6``    (119.718, 237.600)    constant 0, ID bit 0       ``L`` drives ``eco_net_1``;
                                                                                 ``_35440_/B`` moved to it
``spare_revision_TIEHIx1_7``    (118.746, 237.600)    constant 1, ID bit 1       ``H`` drives ``eco_net_2``;
                                                                                 ``_35435_/A`` moved to it
``spare_30_AND2x2_0``           (73.980, 119.340)     ``delay_valid & ~d[39]``,  A ``_10909_``, B ``_12645_``, Y
                                                      port 0                     ``eco_net_3`` to ``encode_valid`` D
``spare_23_AND2x2_0``           (64.152, 131.490)     ``delay_valid & ~d[39]``,  A ``_11003_``, B ``_12726_``, Y
                                                      port 1                     ``eco_net_4`` to ``encode_valid`` D
==============================  ====================  =========================  ========================================

The two revision tie cells of bits 0 and 1 are left in place with their outputs open. No
base cell was added, moved, resized or removed (``cells changed: 0``).

Route
-----

From ``build/eco/layout/reports/5_eco_metal_route.txt``: 12 changed nets, 10 of them
with two pins or more to route (the 2 open revision tie nets have none). Round 1: the
router check in the patched database found 3 corner-spacing markers between changed
wires and held ones, on M2 and M3. Round 2 opened the 3 held nets named there
(``net11916``, ``net6351``, ``u_port0.seq_req_flow[3]``) to the router; the router check
then found no marker on any changed or opened net. Other nets with moved wires: 0 (the
opened nets kept their wires). One scratch-route marker, between the opened ``net11916``
and the held clock net ``clknet_5_22_0_u_port0.u_record_update.result_clk``, was left to
the router check, which did not find it in the patched database.

Masks
-----

``make eco-gds-layers``: 11 of 43 GDS layers differ, M1 to M6 and V1 to V5 (drawing).
V6, M7, V7, M8, V8, M9 and every base layer are equal.

Timing, IR and power
--------------------

Patched paths on the flow's extraction (``6_eco_patched_paths.txt``): worst setup +285.0
ps at SS and worst hold +10.3 ps at FF, margin 3 ps; no hold mend was needed. Sign-off of
the revision: setup +12.8 ps at SS and hold +8.0 / +6.1 / +2.1 ps at SS / TT / FF, the
base's figures; ``clk`` mean arrival 329.2 ps at SS; standard-cell power 21.18 mW (the
base's to 0.01 mW, total 83.89 mW); IR drop 1.63% on VDD and 1.76% on VSS at sign-off's
load. ``make spare-table SPARE_SOURCE=eco``: 4 of 952 spares in use.

Views
-----

Not made by the run itself: its first ``make eco-views`` target called ``make views`` with
the revision's folder as ``FLOW_DIR``, and ``make views`` has the base's stages as
prerequisites, so it started them from synthesis in that folder; it was stopped at the
scan stage, with the revision's ``6_eco`` files untouched. The landed target calls ``make
-o gds views views-check``, which keeps make from running the stages. It then wrote the
four models, their SDCs, the abstract and the netlists from the revision's ``6_eco``, and
the read-back passed for all four models (``runs/signoff_16_views.rst``).

Note for the chip team
----------------------

Function: ingress no longer counts a packet whose delay is 2^39 ns or more (record and
bucket left as for a zero tag), and ID reads ``0x4654_4D02`` (``eco/change_note.rst``).
Masks: M1 to M6 and V1 to V5; the base layers, V6 to M9 and the supply mesh are unchanged.
