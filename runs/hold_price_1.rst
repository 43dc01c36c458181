Port inputs' hold, SLVT swap and slew misses at the 1.1 GHz tree stage (run hold_price_1)
=========================================================================================

The tree stage of run ``base909`` (main's head ``0a0f851`` at 909 ps, ``make cts``) was
copied and its hold repair run again in OpenROAD sessions set up as ``cts.tcl`` sets
them: both corners, the functional SDC with ``CORE_PERIOD`` 909, ``setRC.tcl``, clock
wires as M5 and the modes by ``read_mode``. Each session read ``4_1_cts_tree.odb`` of
``base909`` (the database before hold repair), applied ``flow/scripts/input_hold.tcl``,
then ran the stage's own hold repair (``repair_timing -hold -hold_margin 5`` in shift,
then functional mode) and ``detailed_placement``. The figures are read on placement
estimates in the same session; ``base`` is ``4_cts.odb`` of ``base909`` read the same way.
The pricing scripts lie in the build folder (``build/flow/price``), four threads.

Before any hold repair 1,365 of the 1,921 data inputs (stream, bus and time) miss the
repair's 5 ps margin, the worst by 60.3 ps at SS and 50.4 ps at FF. In ``base`` the
generic repair put 2,928 hold cells in, 1,644 of them on port inputs (cells that reach a
port through buffers only), and the pass-through inputs end at +27.1 ps at SS.

Pricing
-------

====================================  ==========  ==========  ==========  ==========
Figure (SS setup, FF hold)            base        run 1       run 2       run 3
====================================  ==========  ==========  ==========  ==========
own input cells                       0           1,365       1,365       1,365
generic hold cells                    2,928       2,441       2,348       2,622
  of which on port inputs             1,644       1,157       1,064       1,338
all hold cells                        2,928       3,806       3,713       3,987
hold at FF, func / shift (ps)         +4.4 / 5.9  +3.4 / 5.9  +4.4 / 5.9  +4.7 / 5.9
setup WNS at SS, func (ps)            +10.7       +10.7       +10.7       +10.7
pass-through inputs WNS (ps)          +27.1       +18.7       +14.5       +24.5
  within 10% of the period            127         320         408         25
other inputs WNS (ps)                 +71.8       +68.5       +67.7       +71.5
instance area (um2)                   19,993      20,074      20,065      20,042
SLVT share                            4.02%       5.05%       4.43%       6.41%
====================================  ==========  ==========  ==========  ==========

Run 1 sized each cell to the exact need and placed it where ``insert_buffer`` puts it;
run 2 placed it beside the input's first load with 3 ps over the margin; run 3 measured
the gain with the port's slack property. Right after the input cells alone, the
pass-through inputs read +184.7 ps at SS (run 2) against +268.6 ps with no cell, so one
cell each costs about 84 ps at SS where the generic repair costs 240 ps. The scheme still
lost, because the generic repair then put a second cell on 1,064 to 1,338 inputs that
the sizing step had left a few ps short. The sizing step mixed two readings of slack:
the need came from the worst path of ``find_timing_paths`` and the gain from the port's
``slack_min`` property, which reads a few ps differently (runs 1 and 2) and did not
follow ``replace_cell`` at all in run 3, where every input kept ``HB1xp67`` in SLVT.

The scheme does not pay as priced, so ``INPUT_HOLD`` defaults to 0 and the stage is
unchanged. The script now reads the gain from the worst path of each port, the same
measure as the need, but this version was not run. A variant not priced here turns the
port's own input buffer into the delay cell, which adds no cell at all.

SLVT swap
---------

``flow/scripts/slvt_swap.tcl`` swaps the RVT and LVT logic cells on the worst path to
every endpoint within 10% of the period at SS (90.9 ps at 909 ps) to SLVT, flops, clock
gates, tie cells, hold cells and tree cells aside. It runs after setup repair and before
hold repair, so that the hold repair sees the faster short paths through the swapped
cells and repairs them at FF. It was not priced in this run, and ``SLVT_SWAP`` defaults
to 0. The in-memory estimate of ``make path-classes`` on ``base909``'s tree stage swaps
1,124 cells (848 RVT, 276 LVT) for +13.1 ps on the worst class, an SLVT share of about 7%.

Slew misses
-----------

``report_check_types -max_slew -violators`` on ``4_cts.odb`` of ``base909`` gives the six
misses of the trial's 1.1 GHz tree stage::

    _27176_/A2                             320.00  387.73  -67.73 (VIOLATED)
    _37396_/A                              320.00  381.92  -61.92 (VIOLATED)
    _38461_/A1                             320.00  381.59  -61.59 (VIOLATED)
    _44549_/A                              320.00  370.97  -50.97 (VIOLATED)
    _45617_/A1                             320.00  370.62  -50.62 (VIOLATED)
    u_port0.u_egress.out_tuser[13]$_SDFF_PN0_/SI  320.00  330.03  -10.03 (VIOLATED)

=============================  ========================  =========================  ======  ========
Pins                           net                       driver                     fanout  HPWL
=============================  ========================  =========================  ======  ========
five gate inputs above         ``net7053``               ``place7053`` (BUFx2, L)   6       140 um
``out_tuser[13]`` scan input   ``_02154_``               ``u_pass_through.first_``  2       131 um
                                                         ``stage[528]`` (SDFHx1)
=============================  ========================  =========================  ======  ========

``net7053`` also feeds ``u_port0.u_ingress.context_arrival[15]``. The second net is a
scan neighbour joined across the block by the scan order. The stage's only
``repair_design`` runs before setup and hold repair and the last legalization, which move
and resize cells after it; whether these nets were already over the limit at that point
was not checked. ``flow/scripts/slew_fix.tcl`` runs ``repair_design`` again at the end of
the stage with the test pins live, then hold repair in both modes and legalization. It
is sourced behind ``SLEW_FIX``, default 0, and was not run.

Open
----

- The input scheme with the path-based gain, and the SLVT swap, are unpriced.
- ``slew_fix.tcl`` is unrun; the cause of the two long nets after ``repair_design`` is not
  traced to a step.
- The stage's make target does not list the three new scripts or the three switches
  among its inputs, so a change to them does not rerun the stage.
