Release history
===============

These are the releases of the block, with the figures that their release runs measured.
The README gives the current release. Every figure is from the run that its row or
paragraph names.

Releases
--------

.. list-table::
   :header-rows: 1
   :widths: 8 22 30 40

   * - Release
     - Commit
     - Signed off
     - Runs
   * - 1.3.1
     - ``b0e79dc``; first ``f5266fa``, records in later commits
     - yes: ``SIGNOFF PASS aulla_ftm-eco``, and ``signoff run --release`` passed
     - ``signoff_18``: ``make eco-signoff SIGNOFF_RECORD=1`` with the views inside it and ``make eco-release-bars`` in a clean checkout, on the base files of ``signoff_17`` (``runs/signoff_18.rst``); first ``signoff_16`` on the base of ``signoff_15`` (``runs/signoff_16.rst``, views in ``runs/signoff_16_views.rst``, not from a clean checkout)
   * - 1.3
     - ``cb831dc`` (flow of ``799ab27``), records in later commits
     - yes: ``SIGNOFF PASS``, and ``signoff run --release`` passed
     - ``signoff_15``: one ``make signoff`` from an empty build folder (with views and views-check) and ``make release-bars`` on the same database (``runs/signoff_15.rst``); earlier runs ``signoff_12`` to ``signoff_14`` failed or were stopped; rebuilt with equal digests by ``signoff_17`` (``runs/signoff_17.rst``)
   * - 1.2
     - ``0691bd2`` (flow), with its records in ``70494f3``
     - yes: ``SIGNOFF PASS``, and ``signoff run --release`` passed
     - ``signoff_9`` (stages to ``6_final``) and ``signoff_10``: ECO round, sign-off of ``6_eco``, ``make release-bars`` on the same database, ``make views`` and ``make views-check`` (``runs/signoff_9.rst``, ``runs/signoff_10_views.rst``)
   * - 1.1
     - ``21e8c31``
     - yes: ``SIGNOFF PASS``, and ``signoff run --release`` passed; superseded by 1.2
     - ``signoff_8``: ``make signoff`` (sign-off of ``6_eco``), ``make release-bars`` on the same database, ``make views`` and ``make views-check`` (``runs/signoff_8.rst``, ``runs/signoff_8_views.rst``)
   * - 1.0
     - ``0655b32``
     - no: hold and slew stood open; superseded by 1.1
     - ``signoff_4``, views of its ``6_final`` (``runs/signoff_4_views.rst``)

Releases 1.3 and 1.3.1
----------------------

Release 1.3 added 952 spare cells and ID's revision ties to release 1.2 and kept every
target that release 1.2 met. Its figures against release 1.2 are in ``runs/signoff_15.rst``
(section Main figures against release 1.2), its spare table in ``runs/signoff_15_spares.rst``.
Release 1.3.1 changes its wiring only. Its first sign-off is ``runs/signoff_16.rst``, and
the rebuild from a clean checkout is ``runs/signoff_18.rst``.

Release 1.3.1 against the specification's targets (run ``signoff_18`` unless a row says
otherwise):

.. list-table::
   :header-rows: 1
   :widths: 30 15 40 15

   * - Target
     - Specification
     - Release 1.3.1
     - Run
   * - Core clock at SS, 0.63 V, 100 C, 5% OCV
     - 1.0 GHz
     - met, +12.8 ps worst setup slack
     - ``signoff_18``
   * - Hold at every corner
     - met
     - met: +8.0 ps at SS, +6.1 ps at TT, +2.1 ps at FF
     - ``signoff_18``
   * - Patched paths (ID bits 0 and 1, ``encode_valid`` of each port)
     - met
     - +285.0 ps setup at SS, +10.3 ps hold at FF
     - ``signoff_18`` (``6_eco_patched_paths.txt``)
   * - Fabric clock
     - 250 MHz
     - met
     - ``signoff_18``
   * - Scan shift
     - 100 MHz
     - met at every corner, 16 chains shift correctly
     - ``signoff_18``, ``make scan-shift``
   * - ``clk`` mean arrival at SS
     - at most 350 ps
     - 329.2 ps
     - ``signoff_18``
   * - Port registers against the mean clock arrival
     - within 50 ps
     - 26.7 ps at SS
     - ``signoff_18``
   * - Clock-pin slew
     - at most 60 ps
     - 44.6 ps at TT
     - ``signoff_18``
   * - Signal slew
     - at most 0.32 ns
     - 290.8 ps worst at SS
     - ``signoff_18``
   * - Sustained updates per path
     - 1 every 2 cycles
     - 2.000 cycles per update
     - ``signoff_18`` (bench ``test=workload``)
   * - Hold cells
     - at most 4,000
     - 3,897
     - ``signoff_15`` (the revision adds none)
   * - Standard-cell power at the workload
     - below 21.3 mW
     - 21.18 mW
     - ``signoff_18``
   * - Static IR drop per rail
     - at most 3% at 1.25 x peak
     - 1.90 / 1.93% (VDD / VSS) at 1.25 times the specification's load (``make ir-map``, an estimate); 1.63 / 1.76% in sign-off's ``ir`` check
     - ``signoff_15``, ``signoff_18``
   * - SLVT share
     - at most 25% of instances
     - 4.8% of standard cells
     - ``signoff_18``, ``make slvt-share``
   * - Spare cells
     - about 2%
     - 952 (2.0%), 4 in use after the revision
     - ``signoff_15``, ``signoff_18``
   * - Masks changed by the revision
     - metal only
     - M1 to M6 and V1 to V5 (11 of 43 GDS layers)
     - ``signoff_18``, ``make eco-gds-layers``
   * - Outline
     - 157.788 x 251.370 um
     - met
     - ``signoff_18``
   * - DRC, LVS
     - clean
     - clean (LVS traces pins, the kit has no device deck)
     - ``signoff_18``

Release 1.2
-----------

Release 1.2's flow is that of commit ``0691bd2``. Its
database comes from the release runs ``signoff_9`` and ``signoff_10`` (``runs/signoff_9.rst``):
``make signoff`` of commit ``ea1405c`` in a clean clone beside the checkout built every stage
to GDS in 2 h 37 min and failed sign-off on one pin's slew (``signoff_9``); the clone, moved
to ``0691bd2`` (the ECO round's slew mend, no other stage input changed) with sign-off's
folders emptied, ran the ECO round, sign-off and views again (``signoff_10``), and ended in
``SIGNOFF PASS``; ``make release-bars`` then passed on the same database. Sign-off judged
``6_eco`` (the routed database after one ECO round) in both modes at SS, TT and FF: 28
checks pass, the lock among them, and six have nothing to judge (frozen, antenna,
rebuilt, levels, faults, record). ``signoff/pending`` is empty. No clean ``make signoff`` of
``0691bd2`` from an empty build folder was run. The figures below are from run ``signoff_10``
unless the row names another run. Release 1.2's RTL is frozen at ``772148b``. Release 1.1
(commit ``21e8c31``, run ``signoff_8``) stays buildable from its checkout.

.. list-table::
   :header-rows: 1

   * - Target
     - Specification
     - Measured
     - Run
   * - Core clock at SS, 0.63 V, 100 C, 5% OCV
     - 1.0 GHz
     - met, +31.0 ps worst setup slack
     - ``signoff_10``
   * - Hold at every corner
     - met
     - met: +5.1 ps at SS, +6.6 ps at TT, +0.7 ps at FF
     - ``signoff_10``
   * - Fabric clock
     - 250 MHz
     - met
     - ``signoff_10``
   * - Scan shift
     - 100 MHz
     - met at every corner (setup +188.5 ps at SS)
     - ``signoff_10``
   * - Port registers against the mean clock arrival
     - within 50 ps
     - 32.2 ps at SS (``u_pass_through.pass_out[266]``, early), 0 of 3,667 over
     - ``signoff_10``
   * - Clock-pin slew
     - at most 60 ps
     - met, 39.0 ps at TT
     - ``signoff_10``
   * - Signal slew
     - at most 0.32 ns
     - met, 287.9 ps worst (SS and FF); 329.8 ps on one pin in ``signoff_9``, which failed
     - ``signoff_10``
   * - Sustained updates per path
     - 1 every 2 cycles
     - 2.000 cycles per update
     - ``signoff_10`` (bench ``test=workload``)
   * - Instances
     - about 48,000
     - 35,723 after synthesis at ``STAGES`` 8; 46,069 standard cells routed, 3,857 of them hold cells
     - ``signoff_10``
   * - Outline at RTL freeze
     - 157.788 x 251.370 um
     - met (locked goal ``die_area_um2``)
     - ``signoff_10``
   * - Utilization at RTL freeze
     - 48%
     - 48.5% at floorplan after the scan swap (``signoff_7``), 51.4% placed and routed
     - ``signoff_10``
   * - SLVT share
     - at most 25% of instances
     - 4.4% of standard cells (2,041 of 46,069; the clock tree is SLVT but for its leaves)
     - ``make slvt-share`` in ``signoff_10``
   * - Static IR drop per rail
     - at most 3% at 1.25 x peak (2.4% at peak)
     - at 1.25 x peak at the specification's load (61.6 mW): 2.04% on VDD, 1.77% on VSS (``make ir-map``, an estimate); at sign-off's load at peak (83.2 mW): 1.74% on VDD, 1.63% on VSS (the ``ir`` check)
     - ``signoff_10``
   * - Power, workload
     - none
     - sign-off's load 83.2 mW: standard cells 20.4 mW (clock 4.0, sequential 7.5, combinational 9.0) and SRAMs 62.7 mW (33.9 mW of the kit model's placeholder and 28.8 mW of the specification's fixed figures); the specification's load, each SRAM at its fixed figure alone: 49.2 mW
     - ``signoff_10``
   * - Signal layers
     - M1 to M7
     - routed on M2 to M7, no router marker
     - ``signoff_10``
   * - DRC, LVS
     - clean
     - clean (LVS traces pins, the kit has no device deck)
     - ``signoff_10``
   * - Scan
     - every flop
     - 16 chains, all shift correctly
     - ``make scan-shift`` in ``signoff_10``
   * - ``make signoff`` run time
     - one session, about 5 h
     - about 3 h 5 min from ``signoff_9``'s stages up to ``6_final`` (1 h 10 min) and ``signoff_10``'s ECO round (74 min), sign-off (18.4 min), own checks and views; ``signoff_9`` alone took 2 h 37 min
     - ``signoff_9``, ``signoff_10``


Clock tree of release 1.2 against release 1.1, by sign-off (runs ``signoff_8`` and
``signoff_10``; the targets of the clock tree work, ``runs/tree_2.rst``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
     - Target
   * - ``clk`` mean arrival at SS / TT / FF
     - 458.7 / 334.6 / 266.6 ps
     - 339.3 / 266.6 / 226.4 ps
     - at most 350 ps at SS
   * - ``hclk`` mean arrival at SS
     - 145.4 ps
     - 129.4 ps
     - not above 145 ps
   * - Hold cells in the routed block
     - 5,041
     - 3,857
     - at most 4,000
   * - Standard-cell power (clock, sequential, combinational)
     - 21.3 mW (4.48, 7.45, 9.36)
     - 20.4 mW (3.97, 7.47, 9.01)
     - below 21.3 mW

Building older releases
-----------------------

Release 1.2 is built by ``make signoff`` and then ``make release-bars`` in a checkout of
commit ``70494f3``, which differs from ``0691bd2`` only in records and documents
(``runs/``, ``doc/`` and the README), among them ``runs/signoff.csv`` as ``signoff_10`` recorded it,
which sign-off's ``record`` check compares at the release bars. Its views are those that
``make views`` writes into ``build/views`` from ``6_eco`` (listed in the integration notes,
section Views). Release 1.1 is built the same way from a checkout of ``21e8c31``; in later
checkouts, empty tree-plan settings (``make signoff TREE_ROOT_BUFFER= TREE_GATES= TREE_VT=
TREE_GATE_SIZE= TREE_LEAVES= TREE_LEAF_VT= TREE_LEAF_SINKS=``) build its tree (run ``cts_23``: a ``4_cts.odb``
equal byte for byte to that of ``signoff_8``), but the ECO round has the slew mend.
