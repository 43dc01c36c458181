Release run signoff_18 (commit b0e79dc): release 1.3.1 from a clean checkout
============================================================================

``make eco-signoff SIGNOFF_RECORD=1`` and then ``make eco-release-bars`` of commit
``b0e79dc`` in a clean clone beside the checkout, with an empty ``HOME``,
``ECO_LAYOUT_THREADS=4`` and ``SIGNOFF_CORES=6``, as in ``signoff_16``. The build folder
held only release 1.3's files from run ``signoff_17`` (``runs/signoff_17.rst``): the
``6_eco`` ``.odb``, ``.gds``, ``.v``, ``.def``, ``.spef`` and ``.sdc`` and
``reports/scan_chains.txt``. No stage of the base ran.

Every log of the run starts with the state of the checkout, and each one reads::

    commit b0e79dc, clean checkout

The record step wrote ``runs/signoff.csv`` with the same rows that the commit holds, so the
checkout stayed clean to the end of the release bars.

The stop on a missing base file
-------------------------------

The run's script first copied the six ``6_eco`` files without the scan chain report and
called ``make eco-signoff SIGNOFF_RECORD=1``. It stopped before any stage, with status 2,
and left the checkout clean::

    eco-signoff: commit b0e79dc, clean checkout
    eco-base-check: FAIL, /work/release_b0e79dc/build/flow/reports/scan_chains.txt is missing
    make: *** [mk/eco_signoff.mk:11: eco-signoff] Error 2

With the report copied in, the check passed (``the 7 files of .../build/flow match
.../eco/base.sha256``) and the run went on.

Result
------

.. list-table::
   :header-rows: 1
   :widths: 24 12 8 56

   * - Step
     - Time
     - Status
     - Result
   * - ``make eco-signoff``
     - 51.8 min
     - 0
     - ``7 passed, 0 failed``
   * - eco-synth, eco-patch
     - 1.2 min
     -
     - the patch of ``signoff_16``, see below
   * - eco-layout
     - 18.8 min
     -
     - two rounds, 3 neighbours opened
   * - sign-off
     - 19.1 min
     -
     - ``SIGNOFF PASS aulla_ftm-eco: 29 passed; not applicable: antenna, rebuilt, levels,
       faults, record``
   * - xcheck, scan-shift, slvt-share, spare-table, gds-layers
     - about 6 min
     -
     - pass; scan-shift ``16 chains of 111 to 722 flops (10939 in all) ... 0 problems``;
       ``11 of 43 layers differ``, M1 to M6 and V1 to V5
   * - views
     - about 6 min
     -
     - four models, their SDCs and the abstract, one session each; read-back
       ``views-check: pass`` for each model
   * - ``make eco-release-bars``
     - 20.2 min
     - 0
     - ``SIGNOFF PASS aulla_ftm-eco: 30 passed; not applicable: antenna, rebuilt, levels,
       faults``

Sign-off's ``lock`` item reads ``0 of 2 locked files are missing or changed``; ``frozen``
passed with 0 changes to the base layers, ports, pins, pin order, outline and clock tree
and to V7, M8, V8 and M9; ``equiv`` proved 10,939 of 10,939 registers' next states and
1,834 of 1,834 outputs equal to the resynthesised netlist.

The patch, the route and the timing are those of ``signoff_16``: the same four spares
(``spare_revision_TIELOx1_6``, ``spare_revision_TIEHIx1_7``, ``spare_30_AND2x2_0``,
``spare_23_AND2x2_0``), 7 cut points all proved, 12 changed nets, round 2 with the held
nets ``net11916``, ``net6351`` and ``u_port0.seq_req_flow[3]`` opened, ``other nets with
moved wires: 0`` and ``cells changed: 0``; patched paths ``worst patched setup at SS 285.0
ps, hold at FF 10.3 ps, margin 3 ps``. Sign-off's figures equal ``signoff_16``'s row of
``runs/signoff.csv``:

=======================================  =====================
Figure (sign-off of ``6_eco``)            Release 1.3.1
=======================================  =====================
Setup slack at SS, func / shift          +12.85 / +177.2 ps
Hold slack at SS / TT / FF               +8.0 / +6.1 / +2.1 ps
``clk`` mean arrival at SS / TT / FF     329.2 / 259.5 / 220.8 ps
Port registers from their mean           26.7 ps
Clock-pin slew                           44.6 ps
Worst signal slew (SS)                   290.8 ps at ``_26930_/A1``
Standard-cell power                      21.18 mW (clock 4.39, sequential 7.53,
                                         combinational 9.26)
Power at sign-off's load                 83.89 mW
IR drop VDD / VSS                        1.63 / 1.76%
Placed cells                             47,867
Spare cells in use                       4 of 952
Wire length                              736,725 um
=======================================  =====================

Digests of the revision
-----------------------

::

    fc002dae42a5e13f52f4fe10d352b2853310a21363218efb4ec6c7c0c09c9b98  6_eco.odb
    d7c9e8cf5576cdfe5d763676c98d1c3bfbeba20649e470325dca478998b9ff35  6_eco.gds

``signoff_16`` recorded no digest of its revision's ``6_eco``, and its files are gone with
its machine, so the two runs' databases cannot be compared byte for byte. Every figure of
the two sign-offs, the patch report and the route report agree.

Not checked
-----------

The hand-off timing tables and the IR map of the revision are not part of
``make eco-signoff`` and were not made. The views' read-back times one path into and one
out of the block on each model; it is not a timing sign-off of the top.
