Release run signoff_17 (commit cb831dc): release 1.3 rebuilt for the revision
=============================================================================

Release 1.3.1 is built on release 1.3's ``6_eco``, and no machine held those files any
more, so ``make signoff`` of commit ``cb831dc`` ran again in a clean clone beside the
checkout, from an empty build folder, with an empty ``HOME`` and 8 router threads. It
started at 01:40 and wrote ``6_eco`` at 03:58. It ran without ``SIGNOFF_RECORD``, so
sign-off compared its figures with the run table committed at ``cb831dc``.

Digests
-------

``6_eco.odb`` and ``6_eco.gds`` equal the digests that ``signoff_15`` recorded in
``eco/base.sha256``::

    7a801b2c654448134254c2c43765f59c6839f9dab14e57ccb7803ad6d1cd8481  6_eco.odb
    797db86aa11f20ab7c0d078dfd1914646ce0623267ddb296212c6f3c7a48ab84  6_eco.gds

The other files that the revision reads had no recorded digest. Their digests from this run
are now in ``eco/base.sha256`` (commit ``b0e79dc``)::

    f58f0730cb8acb94da317a5ecbc34b08766575547f3e96061a89b54d14cf5176  6_eco.v
    75afdb279eaea7ea7714dc8ff7b231c439176210ab7eb510b9467e4e5c801bb6  6_eco.def
    01018b84b0811a8519996e8fb5339d157feb0b0470233154c81ca84657b97e01  6_eco.spef
    c6ad902ab33ace27f6bb4264841054a8efa29b3ff65333e06330f61b14eb64b2  6_eco.sdc
    c67ea8f96993746e252f3a824dffc27114ede13b19ceaa00dfee3beb365c4724  reports/scan_chains.txt

Stages
------

===========  ============  ===========================================================
Stage        Time          Note
===========  ============  ===========================================================
synth        0.7 min
floorplan    0.1 min
scan         0.0 min
pdn          0.8 min
gplace       1.0 min
place        0.4 min       -14.45 ps worst setup, -202.8 ps TNS at SS (placement
                           estimate, egress ``out_tdata`` paths of port 0)
cts          5.5 min       +16.6 ps setup at SS, +4.5 ps hold at FF
route        72.1 min      router passes 12,777, 3,929, 143, 9, 2, 2 and 0 markers
finish       2.2 min
eco          54.6 min      one round; ``Slew mend: 0 nets mended, 0 left``; router
                           passes 3,093, 1,223, 11 and 0 markers, as in ``signoff_15``
sign-off     19.3 min
===========  ============  ===========================================================

The route stage took 72.1 min against 93.3 in ``signoff_15``, with the same markers in
the ECO round's passes. Only the load of the machine differed.

Sign-off
--------

::

    FAIL  record       16 of 18 items passed, 0 s
    SIGNOFF FAIL aulla_ftm (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

The two items that failed are the run table's::

    cell_area_um2    7269.5, recorded as 7075.3 (within 142)
    wire_length_um   7.3664e+05, recorded as 7.1404e+05 (within 1.43e+04)

The table committed at ``cb831dc`` is release 1.2's (``signoff_10``), since ``signoff_15``
wrote release 1.3's with ``SIGNOFF_RECORD=1``, which this run did not set. Every one of
the run's 16 recorded figures equals the row that ``signoff_15`` wrote into
``runs/signoff.csv`` to its rounding: setup slack 0.012849 ns, hold slack 0.002075 ns,
power 83.891 mW, cell area 7,269.47 um2, wire length 736,638 um, 35,874 cells after
synthesis and 50,101 timed endpoints among them. Every other check passed as in
``signoff_15``. The release bars were not run.

The own checks after sign-off passed: xcheck, scan-shift, slvt-share, utilization, ir-map,
timing-tables and pictures (``7 passed, 1 failed``, the one being sign-off). ``make views``
and ``make views-check`` followed and the read-back passed. ``make signoff`` then ended with
status 2 after 174 min, for the ``record`` item alone. At the end the base's seven files
still matched ``eco/base.sha256``.

What it shows
-------------

Release 1.3 rebuilds from its commit with the same database, byte for byte, and this run's
``6_eco`` files (with its scan chain report) were the start of release 1.3.1's run
``@ECO_RUN@``. Its placement figure is the one that ``runs/speed_trial.rst`` had no record
of: -14.45 ps at placement against +52.5 ps for the folded sources (run ``place_4``), with
+16.6 and +31.7 ps after the tree stage.
