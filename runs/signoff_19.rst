Release run signoff_19 (commit bb45b4d): release 1.3.2, the held core reset
============================================================================

Release 1.3.2 holds the core in reset for at least 24 ``clk`` cycles from E2, so that a
register transfer which the AHB side launched before it saw a short core reset still
reaches the bridge while the core is in reset and ends with ERROR. The hold needs 23 new
flops in the reset synchronizer, and the spare clusters hold no flip-flops, so the change
is laid out as a new base at the specification's 1.0 GHz, on release 1.3.1's outline,
grid, bumps and pin orders.

The release run is ``make signoff SIGNOFF_RECORD=1`` and then ``make release-bars`` in a
clean clone of ``bb45b4d`` from an empty build folder, with the thread counts that the
makefiles pin (12 router threads). Its first attempt stopped in detailed routing, whose
process the kernel killed for memory while a sign-off probe of the trial ran beside it.
``make signoff SIGNOFF_RECORD=1`` then ran again in the same checkout and build folder:
synthesis to the tree stage were up to date by content and did not run again, and the run
went on from the route.

Trial run rel1
--------------

Run ``rel1`` built ``6e3ea95`` (the held reset, without the tie change below) to the ECO
round. Its tree stage read +97.6 ps of setup at SS and +4.8 ps of hold at FF, with 2,798
hold buffers and 413 SLVT swaps (6.0% of cells SLVT). After routing, one tie-low cell drove
the unused data inputs ``wd_in[31:24]`` of all four sequence banks, 33 pins spread over
90 um::

    Slew mend: u_port1.u_seq_bank1.u_macro/wd_in[31] 346.6 ps; 16 pins of its net on
    BUFx12f_ASAP7_75t_L beside the driver, 481.4 ps worst on both nets
    Slew mend: 0 nets mended, 8 left: ...

Synthesis leaves one tie-low net for the whole design, and after the scan stitch renames
it (``scan_out_tie_15``) it holds only these macro inputs. The ECO round's mend puts a
buffer beside the driver, which leaves the long wire where it was. Global placement now
gives each macro on that net a tie cell of its own beside its pins (``tie_split.tcl``),
which left four nets of 9 pins each, 2.2 by 3.7 um. The trial was stopped in its first
ECO round.

A sign-off probe of the trial's ``6_final`` (``--only
gatesim,equiv,structure,parasitics,slack,clocks,electrical``, before the ECO round) passed
gatesim (24 of 24), equiv and structure. It read the hold and slew misses that the ECO
round exists to mend: five input hold misses at SS, worst -24.1 ps from ``scan_in[14]``,
and 32 pins over 320 ps of slew at SS, worst 401.8 ps on a scan hop between the ports. The
flow's own timing of the same database, read with its own extraction, gave the same slews
to the picosecond and -22.8 ps on the ``scan_in[14]`` path, so the ECO round sees what
sign-off sees. In the trial's ECO round that path was repaired (+14.1 ps of hold at SS
after repair).

Result
------

.. list-table::
   :header-rows: 1
   :widths: 24 12 8 56

   * - Step
     - Time
     - Status
     - Result
   * - synthesis to tree (first attempt)
     - 13.8 min
     -
     - tree stage +97.6 ps setup at SS, +4.8 ps hold at FF, 2,798 hold buffers, as in
       ``rel1``
   * - route
     - 46.6 min
     -
     - 0 markers after the third pass
   * - finish, GDS
     - 2.7 min
     -
     -
   * - ECO round
     - 102.1 min
     -
     - round 1: 5 hold endpoints mended, 0 slew misses left, 1,024 nets routed again,
       then +0.7 ps of hold at FF in the flow's view, under the 2 ps margin; round 2: 59
       nets, +5.7 ps at FF
   * - sign-off
     - 17.7 min
     - 0
     - ``SIGNOFF PASS aulla_ftm: 28 passed; not applicable: frozen, antenna, rebuilt,
       levels, faults, record``
   * - own checks
     - about 8 min
     -
     - xcheck, scan-shift (``16 chains of 111 to 726 flops (10990 in all) ... 0
       problems``), slvt-share (6.4%), utilization (52.1% placed), ir-map
   * - timing tables, pictures, views
     - about 15 min
     -
     - ``make timing-tables`` (``runs/signoff_19_timing.rst``); four models, their SDCs and
       the abstract, one session a corner, read-back ``views-check: pass``; ``make
       signoff`` status 0 after 187.3 min
   * - ``make release-bars``
     - 18.2 min
     - 0
     - ``SIGNOFF PASS aulla_ftm: 29 passed; not applicable: frozen, antenna, rebuilt, levels,
       faults``; started beside the own checks and views, once sign-off had written its verdict

Sign-off's figures of ``6_eco``:

=======================================  =====================  =====================
Figure                                   Release 1.3.1          Release 1.3.2
=======================================  =====================  =====================
Setup slack at SS, func / shift          +12.85 / +177.2 ps     +55.7 / +115.2 ps
Hold slack at SS / TT / FF               +8.0 / +6.1 / +2.1 ps  +11.6 / +10.1 / +5.7 ps
``clk`` mean arrival at SS / TT / FF     329.2 / 259.5 / 220.8  306.9 / 242.9 / 207.7
Port registers from their mean           26.7 ps                19.6 ps
Clock-pin slew                           44.6 ps                42.8 ps
Worst signal slew (SS)                   290.8 ps               269.3 ps
Standard-cell power                      21.18 mW               21.02 mW
Power at sign-off's load                 83.89 mW               83.73 mW
IR drop in sign-off, VDD / VSS           1.63 / 1.76%           2.18 / 2.39%
Hold cells                               3,897                  3,641
Die area                                 39,663 um2             39,663 um2
Wire length                              736,725 um             727,860 um
=======================================  =====================  =====================

The worst setup path at SS starts at the core reset synchronizer
(``u_reset_sync.stage2`` to a clock gate's enable in port 0's bank access), +55.7 ps. The
own IR map at 1.25 times the specification's load reads 2.59% on VDD and 2.71% on VSS,
against 1.90 / 1.93% in release 1.3.1. The worst instances are a row of placement buffers
at about (119.8, 5.1) um by the south edge, which were not spread.

Not checked
-----------

The ECO round's two rounds took 102 minutes against a target of 30. The hand-off views'
read-back times one path into and one out of the block on each model; it is not a timing
sign-off of the top. The bench covers the short core reset at the rated clocks with zero
delay only (README, Open).

