Speed-grade trial at 1.0, 1.1 and 1.2 GHz (runs speed_1 to speed_3)
======================================================================

The next full-mask base keeps the outline, the power grid, ``STAGES`` 8 and both fixed
points of the record loop, and we want to know how fast it can be clocked. We built the
folded sources of commit ``8c59351`` (the fold of ``04b833d`` with the core period as a
setting) from synthesis to placement at ``CORE_PERIOD`` 1000, 909 and 833 ps, each in a
build folder of its own, with scan flops, clock gates, 5% OCV, the macro derate and the
30 ps uncertainty in as usual. The port budgets stay in ns. Because the placement figures
use ideal clocks and no setup repair has run yet, we also ran the tree stage (``make cts``)
of each folder, which builds the tree, repairs setup and hold in both modes and is the
first place where clock skew and hold cells show. No RTL was changed.

Every figure here is an estimate on placement parasitics at SS (0.63 V, 100 C); there is
no SPEF before routing. Class tables come from ``make path-classes`` at commit ``bb0d4c9``
on the databases of these runs (the script and its target changed after the runs, the
flow did not).

=============  ============  =============  ==========================  =======================
Run            Period        Build folder   Stages                      Wall time, 3 threads
=============  ============  =============  ==========================  =======================
``speed_1``    1000 ps       build_p1000    synthesis to ``4_cts``      3.1 min to place, 4.9
                                                                        min tree stage
``speed_2``    909 ps        build_p909     synthesis to ``4_cts``      3.2 and 5.3 min
``speed_3``    833 ps        build_p833     synthesis to ``4_cts``      3.1 and 7.7 min
=============  ============  =============  ==========================  =======================

Two runs ran at a time, beside a base build on eight threads. The tree-stage rows of the
run table are ``speed_1_cts`` to ``speed_3_cts``.

The default reads the same constraints
--------------------------------------

At the default period the flow reads what it read before the setting existed. The
synthesized netlist and the SDC that synthesis writes back after reading ours
(``1_synth.sdc``) of ``speed_1`` are equal byte for byte to those of a synthesis of
``04b833d`` (sha256 ``674f9271...`` and ``48e49906...``), and ABC got ``-D 1000`` in both.
Both SDCs, read on that netlist and written again by ``write_sdc``, are equal to those of
``04b833d``. With ``CORE_PERIOD=909`` the written functional and shift SDCs differ in four
lines: the clock and the three bounds of one core period. ``CORE_PERIOD=0.9ns`` stops
``read_sdc``::

    Error: func.sdc, 12 CORE_PERIOD must be a period in ps, not '0.9ns'

``make ci-flow`` passed on ``build_p1000``. ``signoff run --early`` on its global placement,
with ``CORE_PERIOD=833`` left in the environment, read a 1000 ps clock and bounds of
1000 ps and passed its five checks, because the sign-off configuration pins the setting in
both modes. ``make path-classes`` stops on a folder synthesized at another period::

    path-classes: FAIL, build_p1000 was synthesized at '1000' ps, not CORE_PERIOD 909

The synthesized netlist was the same at all three periods (sha256 ``674f9271...``). The
flow's ABC script (``abc_speed``) sizes with ``upsize -c`` and ``dnsize -c`` and no step
reads the delay target, so the period reaches the design only through timing-driven
placement and the repairs.

Slack
-----

=======================================  ===============  ===============  ===============
Figure (SS unless named)                 1.0 GHz          1.1 GHz          1.2 GHz
=======================================  ===============  ===============  ===============
WNS / TNS at placement                   +52.5 / 0 ps     -25.3 / -226 ps  -50.6 / -3,067 ps
Failing / within 10% at placement        0 / 92           23 / 258         175 / 799
Signal slew misses at placement          5                0                8
Standard cells at placement              41,453           41,626           42,081
SLVT share at placement                  3.6%             3.5%             3.5%
WNS / TNS after the tree stage           +31.7 / 0 ps     +10.7 / 0 ps     -64.8 / -3,160 ps
Failing / within 10% after the tree      0 / 300          0 / 576          218 / 1,266
Setup cells resized by the tree stage    14 (12 to SLVT)  88 (71)          536 (399)
Signal slew misses after the tree        0                6                0
Hold at FF after the tree stage          +4.6 ps          +4.6 ps          +4.8 ps
Hold buffers after the tree stage        2,767            2,928            3,014
SLVT share after the tree stage          4.6%             4.7%             5.3%
Design area after the tree stage         19,969 um2       19,993 um2       20,061 um2
=======================================  ===============  ===============  ===============

WNS and TNS are the stages' own reports (``place_timing.txt``, ``4_cts_func_timing.txt``).
The counts are ``make path-classes``; its one-corner session read the 1.2 GHz tree stage
at -69.4 ps where the stage's two-corner session read -64.8 ps. The slew misses at
placement are at most 18 ps over the 320 ps limit. After the tree stage none was left at
1.0 and 1.2 GHz, but at 1.1 GHz six pins remained, the worst ``_27176_/A2`` at 387.7 ps
(68 ps over) on the stage's estimate; the route stage, not run here, repairs slew again.

Release 1.3 had no placement figure on record when these runs were made. Its rebuild from
an empty build folder (run ``signoff_17``, ``runs/signoff_17.rst``) has since given one,
and ``make place`` of the folded sources in a clean checkout of ``399b5ba`` at the
project's default 8 threads (run ``place_4``) read exactly what ``speed_1`` read on 3
threads:

=============================  ==========  ==========  ======================================
Run                            Stage       Setup SS    Note
=============================  ==========  ==========  ======================================
``speed_1``                    place       +52.5 ps    this trial, 1.0 GHz, 3 threads
``place_4``                    place       +52.5 ps    folded sources, 8 threads
``signoff_17``                 place       -14.5 ps    release 1.3 (TNS -202.8 ps, egress
                                                       ``out_tdata`` of port 0)
``speed_1``                    tree        +31.7 ps    this trial, 1.0 GHz
``signoff_17``                 tree        +16.6 ps    release 1.3
``signoff_15``                 sign-off    +12.8 ps    release 1.3
=============================  ==========  ==========  ======================================

The placement of ``place_4`` is pictured in ``runs/place_4.png`` (the place stage's own
picture). The two placements differ by 67 ps for a change of a few gates, and the tree stage's repair
narrows that to 15 ps, so a placement figure alone says little about a grade here.

The record and bucket engines are unchanged since release 1.3; the fold touched only the
ingress path and the AHB slave. In release 1.3 the tree stage (``cts_32``) read within 4 ps
of sign-off, and we take the tree-stage figures below as the nearer guide to sign-off.

Paths by class
--------------

Each setup endpoint is counted once, in the class of its worst path: ports and the bus
first, then paths from the synchronized core reset (``core_reset``) and from a macro, then
the unit that captures. An egress register whose worst path starts at the core reset is
therefore under ``core_reset``, and the egress class holds only stage-to-stage paths.
Each cell gives WNS in ps, then failing / within 10% of the period.

==================  =================  =================  ==================
At placement        1.0 GHz            1.1 GHz            1.2 GHz
==================  =================  =================  ==================
record_loop         +101.1, 0 / 0      -25.3, 23 / 150    -50.6, 80 / 188
sram_read           +102.0, 0 / 0      +12.6, 0 / 19      -7.8, 5 / 25
sram_input          +655.0, 0 / 0      +556.7, 0 / 0      +469.5, 0 / 0
bucket_engine       +52.5, 0 / 19      +8.0, 0 / 25       +2.4, 0 / 48
sequence_engine     +648.2, 0 / 0      +289.7, 0 / 0      +469.8, 0 / 0
egress              +135.5, 0 / 0      +159.9, 0 / 0      +504.1, 0 / 0
ingress             +192.2, 0 / 0      +105.7, 0 / 0      +61.6, 0 / 5
control             +157.2, 0 / 0      +74.8, 0 / 4       -24.7, 17 / 32
core_reset          +74.9, 0 / 73      +77.4, 0 / 60      -20.6, 73 / 497
port                +261.7, 0 / 0      +171.9, 0 / 0      +136.4, 0 / 0
pass_through        +218.6, 0 / 0      +121.1, 0 / 0      +64.3, 0 / 4
reset_pin           +945.4, 0 / 0      +854.6, 0 / 0      +778.6, 0 / 0
crossing            +347.4, 0 / 0      +328.2, 0 / 0      +197.6, 0 / 0
fabric              +1,772.7, 0 / 0    +1,772.4, 0 / 0    +1,773.6, 0 / 0
==================  =================  =================  ==================

==================  =================  =================  ==================
After the tree      1.0 GHz            1.1 GHz            1.2 GHz
==================  =================  =================  ==================
record_loop         +36.5, 0 / 80      +10.7, 0 / 161     +3.2, 0 / 180
sram_read           none               none               +16.5, 0 / 11
sram_input          +509.0, 0 / 0      +423.2, 0 / 0      +327.9, 0 / 0
bucket_engine       +31.7, 0 / 33      +11.8, 0 / 54      -20.1, 5 / 75
sequence_engine     +49.2, 0 / 7       +27.0, 0 / 12      +20.5, 0 / 8
egress              +70.3, 0 / 6       +17.8, 0 / 8       +20.4, 0 / 4
ingress             +93.2, 0 / 1       +87.9, 0 / 2       +13.9, 0 / 15
control             +124.7, 0 / 0      +61.8, 0 / 18      +10.0, 0 / 36
core_reset          +55.0, 0 / 173     +12.0, 0 / 190     +15.8, 0 / 379
port                +152.7, 0 / 0      +60.0, 0 / 4       +8.9, 0 / 15
pass_through        +117.0, 0 / 0      +28.4, 0 / 127     -69.4, 213 / 543
reset_pin           +950.1, 0 / 0      +858.4, 0 / 0      +782.8, 0 / 0
crossing            +393.4, 0 / 0      +333.3, 0 / 0      +269.7, 0 / 0
fabric              +1,643.7, 0 / 0    +1,637.4, 0 / 0    +1,648.9, 0 / 0
==================  =================  =================  ==================

The bounds of one core period on ``rst_n`` and on the crossings follow the period
(``reset_pin``, ``crossing``), and the AHB side does not move. After the tree the banks are
clocked two buffers ahead of their neighbours, so few endpoints keep a macro as the start
of their worst path.

Record loop
~~~~~~~~~~~

At placement every failing endpoint of 1.1 GHz sits behind the forwarding select
``modify_hit``. The flop drives the select of 128 multiplexer bits through three placement
buffers, and the select reaches the first multiplexer 334 ps after the clock::

    Fanout    Cap   Slew  Delay   Time   Description
         4   17.7  230.0  144.7  144.7 ^ u_port0.u_record_update.modify_hit$_SDFFE_PN0N_/QN (SDFHx1_ASAP7_75t_L)
         3    3.0   46.3   44.3  189.0 v _47747_/Y (INVx4_ASAP7_75t_L)
        24   24.6   57.3   51.0  240.0 v place6978/Y (BUFx5_ASAP7_75t_L)
        39   27.5   92.0   94.4  334.4 v place6975/Y (BUFx3_ASAP7_75t_L)
    ...
                    18.1    0.0  880.4 v u_port0.u_record_update.result[121]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                                 -25.3   slack (VIOLATED)

The data paths of the loop leave more room at placement: from ``result`` back to itself
+67.0 and +77.1 ps at 1.1 GHz, from the read register +86.8 and +102.1 ps. The 1.2 GHz
loss path (``result[2]`` through the sequence compare and the loss sum into ``result[55]``)
has +26.8 ps, with RVT and LVT cells on it.

After the tree the select is repaired (SLVT buffers, 166 ps from clock to multiplexer), and
clock skew takes over. At 1.1 GHz ``modify_hit`` is clocked from an ungated leaf at
374.6 ps and ``result`` from its gated branch, captured at 296.4 ps with the early derate.
The two branches share only the root buffer (4.7 ps of pessimism removed), so about
34 ps of nominal skew and the OCV of two unshared 330 ps paths cost the loop 78 ps.

Bucket engine
~~~~~~~~~~~~~

The bucket adds 1 to one 32-bit counter, and synthesis made the carry a serial chain of
OR gates, all SLVT already. At placement at 1.2 GHz (``report_checks`` from the read
register to the result register of ``u_port0.u_bucket_update``, in a session set up as
``make path-classes`` sets it)::

    Fanout    Cap   Slew  Delay   Time   Description
         2   10.7  113.5  105.8  105.8 v u_port0.u_bucket_update.read_data[96]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
         1    0.6   16.0   47.0  152.8 v _49691_/Y (AND2x2_ASAP7_75t_SL)
    ... eleven OR2 to OR5 cells in SLVT
         4    3.9   37.8   40.9  651.0 v _49708_/Y (OR3x1_ASAP7_75t_SL)
         1    1.4   22.4   41.2  692.3 v _33068_/Y (OR4x1_ASAP7_75t_SL)
    ...
                    14.9    0.0  745.9 ^ u_port0.u_bucket_update.result[127]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                                  28.7   slack (MET)

After the tree its select has the record's skew (362.3 ps against 302.3 ps at 1.2 GHz) and
the same chain, and five endpoints fail by up to 20.1 ps. The sequence engine's 24-bit
increment is an AND chain of the same kind after the macro's 239.8 ps clock-to-output
(218 ps and the 10% derate).

Port and pass-through paths
~~~~~~~~~~~~~~~~~~~~~~~~~~~

At placement the outputs keep ample room: a 450 ps budget leaves 353 ps at 1.2 GHz, and
``mac_eg0_tdata[192]`` uses 217 ps. The second pass-through stage drives its output
inverter and the next flop's scan input, 20.4 fF, so ``pass_out[503]`` takes 156 ps from
the clock to ``QN`` (+64.3 ps at 1.2 GHz); the tree stage puts the chains in leaf order,
and after it the class is bound by its inputs.

After the tree the inputs bind. Every port input needs hold at FF against a minimum input
delay of 0 (before repair the pass-through inputs missed by up to 63.5 ps, the switch
inputs by 56.8 ps at 1.2 GHz), and the hold repair puts two ``HB4xp67`` cells in RVT on
each, which cost 257 ps at SS. At 1.2 GHz the window after a 500 ps budget is only about
245 ps::

    Fanout    Cap   Slew  Delay   Time   Description
                          353.6  353.6   clock network delay (propagated)
                          500.0  853.6 v input external delay
         1    1.3   14.1    4.5  858.1 v pass_in[366] (in)
         1    0.9   36.7  107.8  966.0 v hold16762/Y (HB4xp67_ASAP7_75t_R)
         1    4.2   90.0  149.7 1115.7 v hold14162/Y (HB4xp67_ASAP7_75t_R)
         1    4.4   28.4   50.7 1166.4 v input10046/Y (BUFx2_ASAP7_75t_L)
                    28.7    1.9 1168.2 v u_pass_through.first_stage[366]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
    ...
                          312.2 1145.2   clock network delay (propagated)
                                 -69.4   slack (VIOLATED)

These 213 endpoints are most of the tree stage's miss at 1.2 GHz. Its setup repair had
left -19.5 ps on the bucket loop (10 endpoints, ``RSZ-0062``), and the hold repair that
followed put the input cells in and broke the inputs. The input ``tvalid`` of each
stream enables its input clock gate, whose clock comes early in the tree (198.8 ps) and
whose setup is 69.8 ps; ``mac_ig0_tvalid`` has +8.9 ps there at 1.2 GHz.

Core reset and control
~~~~~~~~~~~~~~~~~~~~~~

The synchronized core reset reaches about 2,000 endpoints through the test bypass and
placement buffers with fanouts of 22 and 19, 388 ps from the clock, and then the enable
logic of the egress tag queue and the bank access; at 1.2 GHz 73 fail at placement and
379 sit within 10% after the tree. In ``control`` the register readout
(``u_regs.reg_target`` through the read multiplexers into ``u_bridge.response_rdata``)
takes 782 ps at placement at 1.2 GHz and has +10.0 ps after the tree.

SLVT on the critical paths
--------------------------

``make path-classes`` also swaps, in memory, every RVT and LVT logic cell on the worst
path of each endpoint within 10% of the period for its SLVT twin (same footprint; flops,
clock gates, macros and hold cells kept) and times the classes again. This is an estimate
of what a threshold-voltage plan alone can buy.

=================================  ===============  ===============  ===============
Figure                             1.0 GHz          1.1 GHz          1.2 GHz
=================================  ===============  ===============  ===============
Cells swapped at placement         174              570              1,655
WNS at placement after the swap    +82.7 ps         +2.6 ps          -10.2 ps
SLVT share at placement with it    4.0%             4.9%             7.4%
Cells swapped after the tree       676              1,124            2,373
WNS after the tree with the swap   +58.7 ps         +13.1 ps         -61.2 ps
SLVT share after the tree with it  6.0%             7.1%             10.3%
=================================  ===============  ===============  ===============

After the tree the swap gains little on the engines (skew and the OR chains stay) and
nothing on the inputs (hold cells). Every share stays far below the specification's 25%.

Plans
-----

Gains are estimates from the report lines above. A copy of the select that drives 16
multiplexer bits (about 6 fF) should take about 89 ps from the clock, as ``result[2]``
does with 6.6 fF, where the repaired select takes 166 to 170 ps: about 80 ps on the
select paths. A prefix form of a 32-bit increment has five levels in place of 11 to 13
serial gates (470 to 540 ps), which we put at 250 ps less. The kit's LVT buffer has an
FF-to-SS delay ratio of 14.1 to 24.8 ps against 37.8 to 74.8 ps for ``HB4xp67`` in RVT
(light load), so the 63.5 ps that the worst input needs at FF should cost about 120 ps at
SS in place of 257 ps.

1.0 GHz
~~~~~~~

No change. The tree stage leaves +31.7 ps, and release 1.3 signed off at +12.8 ps.

1.1 GHz
~~~~~~~

The tree stage already meets 1.1 GHz at +10.7 ps with no design change, with 88 cells
resized, 2,928 hold buffers and hold at FF at +4.6 ps. That is as thin as release 1.3's
margin, so we would add:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Fix
     - Where
     - Expected gain
   * - RTL: ``modify_hit`` replicated, one copy per 16 bits of the word (8 flops an engine,
       32 in all)
     - record and bucket engines
     - about 80 ps on 215 endpoints within 10%
   * - Clock tree: the select copies and ``result`` under one clock-gate branch, so that
       they share more of the tree
     - record and bucket engines
     - 30 to 50 ps of the 78 ps skew
   * - SLVT on the paths within 10% after the tree
     - 1,124 cells, share 7.1%
     - +2 to +20 ps on the rest (swap table)

The engines then leave the top, and the block is bounded by the core reset (+12.0 ps, and
+32.7 ps with the swap) and the pass-through inputs (+28.4 ps, hold cells), so we expect
about +30 ps after the tree. Placement needs no change; the new flops sit with their
engine. The RTL change keeps both fixed points, since the loop and the write-back cycle
are untouched.

1.2 GHz
~~~~~~~

The tree stage misses by 64.8 ps with 218 endpoints failing and 1,266 within 10%. Reaching
it needs everything of 1.1 GHz and:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Fix
     - Where
     - Expected gain
   * - Hold repair of the port inputs in LVT buffers, sized to the need at FF, in place of
       two ``HB4xp67`` in RVT
     - 1,330 stream, bus and time inputs
     - about 130 ps at SS on each
   * - RTL or synthesis: prefix increments (or the flow's wrapped prefix adders, not tried)
     - bucket and sequence engines
     - about 250 ps on their increments
   * - Placement and tree: ``u_reset_sync`` at the centre of its loads with a planned
       buffer tree
     - about 2,000 endpoints
     - 50 to 100 ps
   * - RTL: a register stage in the readout (the specification leaves the bridge's wait
       states open)
     - ``u_regs`` to the bridge
     - about 300 ps
   * - SLVT on the paths within 10% after the tree
     - 2,373 cells, share 10.3%
     - see the swap table

Even then the input clock-gate enables (+8.9 ps, 450 ps budgets), the ingress delay path
(+13.9 ps) and the record loop's own adders (+3.2 ps after repair, +26.8 ps for the loss
path at placement) stay within 10%, and none of these fixes has been tried. Replicating
the reset synchronizer's second stage is not a fix, because copies of one metastable
first stage can leave reset a cycle apart, and a third stage would change the reset
latency that the interface specification (Aulla-FTM interface) states.

Hold at FF
~~~~~~~~~~

Hold does not depend on the period, and after the tree stage's repair it read +4.6, +4.6
and +4.8 ps at FF. The faster grades took 161 and 247 more hold buffers than 1.0 GHz, and
the repair itself made 71 and 399 cells SLVT. The estimated SLVT plan keeps hold cells out
and lies on long paths; its cells' hold at FF was not timed. The 32 select copies add
short paths from ``read_hit``, a few hold buffers at most. Release 1.3 ended with 3,897
hold cells and +2.1 ps at FF, and the plan of the input hold repair above must keep the
FF margin while it shortens SS.

Power and IR drop
~~~~~~~~~~~~~~~~~

The cells' power is scaled with the clock from release 1.3's 21.18 mW (workload, TT,
``signoff_15``), and the SRAMs' fixed figures of the specification with the clock ratio as
well, so every figure in this table is an estimate. The SLVT plans add leakage only: an
AO cell leaks about 59 pW in RVT, 550 in LVT and 5,700 in SLVT at TT, so 1,124 or 2,373
swapped cells add about 6 or 14 uW. The drop is scaled from release 1.3's ``make ir-map``
on the same grid (1.90 and 1.93% at 1.25 times 50.0 mW) in proportion to the load.

=======================================  ============  ============  ============
Figure                                   1.0 GHz       1.1 GHz       1.2 GHz
=======================================  ============  ============  ============
Standard cells, workload                 21.18 mW      23.30 mW      25.42 mW
SRAMs at the fixed figures               28.80 mW      31.68 mW      34.56 mW
Peak load                                49.98 mW      54.98 mW      59.98 mW
1.25 times peak                          62.5 mW       68.7 mW       75.0 mW
IR drop VDD / VSS at 1.25 times peak     1.90 / 1.93%  2.09 / 2.12%  2.28 / 2.32%
=======================================  ============  ============  ============

The 1.0 GHz column is ``signoff_15``'s. Both faster grades stay under the specification's
3% per rail on the kept grid, with 0.9% and 0.7% to spare.

Recommendation
--------------

We would commit to 1.1 GHz. It meets at the tree stage with no design change, its only
misses at placement lie behind the forwarding select's fanout, and one small RTL change (the
replicated select) with a tree and threshold-voltage plan of about 1,100 SLVT cells
should give about +30 ps before routing, with the grid at 2.1% of drop. 1.2 GHz fails at
the tree stage by 65 ps, mostly on port inputs where the hold cells take 257 ps of a
245 ps window, and needs a new hold scheme for 1,330 inputs, prefix increments, a reset
tree and a readout stage, none of them tried, with about 1,270 endpoints still within
10% of the period.

Not run or not checked
----------------------

- Routing, the ECO round and sign-off at any grade; the tree stage is the last stage run.
- The SLVT swap is made in memory on the timer; the databases are unchanged, and the
  swapped cells' hold at FF and their power were not timed or analysed.
- No fix of the plans was tried. The select copies, the tree changes, prefix increments,
  the input hold scheme, the reset tree and the readout stage are estimates from the
  report lines.
- The six slew misses that the 1.1 GHz tree stage left (up to 68 ps over) were not traced.
- Shift mode was read only in the tree stage's own summary (setup at SS +170.2, +131.4 and
  +134.0 ps, hold at FF +5.0, +5.9 and +6.0 ps).
- Power and IR at the faster clocks are scaled, not analysed. The grade's own sign-off
  configuration (at the grade's period) is not written.
- ``make ci`` as a whole was not run on this commit; ``make ci-flow`` and the early
  sign-off were.
