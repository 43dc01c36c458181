1.1 GHz grade at the tree stage (runs base909, rtl909, inc909, int1 to int3)
==========================================================================

Release 1.4 is to sign the folded design off at 909 ps as well as at 1.0 GHz. Before any
route we judge each change at the tree stage (``make cts CORE_PERIOD=909``, then ``make
path-classes CORE_PERIOD=909 PATHS_SOURCE=4_cts``). The gate is setup at SS of at least
+20 ps in every class, hold repaired at FF and no signal slew miss. Every figure here is
an estimate on placement parasitics. Each run is a clean clone of the named commit,
built from an empty folder with 4 or 6 threads (``int2`` started in a copy of ``int1``'s
folder, and its stage records ran every stage again).

=========  =========  ==============================================================
Run        Commit     Change against the one before
=========  =========  ==============================================================
base909    0a0f851    none, main's head: the trial's ``speed_2`` again, same figures
rtl909     45f0d34    ``modify_hit`` as eight copies per engine (32 flops)
inc909     ca72382    increments of the record, bucket and sequence loops mapped as
                      blocks of their own (``ftm_increment``)
int1       778abba    with the delay-sum adder apart (``ftm_add``), the select copies
                      on the clock of their result gate, the core reset synchronizer at
                      the centre of its loads with a planned buffer tree, the 1.1 GHz
                      sign-off set-up; the tree stage crashed
int2       dfa9046    scan-order buffers removed at the end of the stage, SLVT swap and
                      the late design-rule repair on
int3a      0f1b8a7    the delay-sum adder widens its narrow operand inside
int3b      0f1b8a7    as int3a, with one delay cell per port input (``INPUT_HOLD=1``)
=========  =========  ==============================================================

Setup at SS by class after the tree
-----------------------------------

WNS in ps, then failing / within 10% of the period. ``base909`` is the trial's ``speed_2``
(``runs/speed_trial.rst``) built again from main's head, with equal figures.

=================  ===============  ===============  ===============  ===============  ===============
Class              base909          rtl909           inc909           int2             int3a
=================  ===============  ===============  ===============  ===============  ===============
record_loop        +10.7, 0 / 161   +10.1, 0 / 147   +11.5, 0 / 134   +33.7, 0 / 32    +45.1, 0 / 27
bucket_engine      +11.8, 0 / 54    +27.9, 0 / 61    +66.1, 0 / 16    +186.6, 0 / 0    +163.4, 0 / 0
sequence_engine    +27.0, 0 / 12    +11.1, 0 / 14    +101.1, 0 / 0    +126.8, 0 / 0    +112.4, 0 / 0
egress             +17.8, 0 / 8     +26.7, 0 / 8     +42.1, 0 / 11    +131.8, 0 / 0    +110.0, 0 / 0
ingress            +87.9, 0 / 2     +75.7, 0 / 3     +35.6, 0 / 7     +107.8, 0 / 0    +83.9, 0 / 1
control            +61.8, 0 / 18    +67.1, 0 / 9     +30.2, 0 / 33    +108.3, 0 / 0    +119.0, 0 / 0
core_reset         +12.0, 0 / 190   -8.9, 5 / 193    +11.0, 0 / 127   +54.0, 0 / 3     +105.6, 0 / 0
port               +60.0, 0 / 4     +50.8, 0 / 2     +78.2, 0 / 2     +84.5, 0 / 1     +79.7, 0 / 2
pass_through       +28.4, 0 / 127   +16.3, 0 / 128   +47.6, 0 / 156   -7.0, 2 / 543    -10.4, 11 / 461
sram_input         +423.2           +372.0           +381.9           +387.0           +317.9
reset_pin          +858.4           +859.9           +859.5           +747.7           +747.2
crossing           +333.3           +293.5           +329.9           +479.3           +525.6
fabric             +1,637.4         +1,639.5         +1,642.5         +1,643.4         +1,639.6
=================  ===============  ===============  ===============  ===============  ===============

=====================================  ==========  ==========  ==========
Figure at the end of the tree stage    base909     int2        int3a
=====================================  ==========  ==========  ==========
Stage's own setup at SS, func          +10.7 ps    -16.3 ps    -13.0 ps
Hold at FF, func / shift               +4.6 / 5.9  +4.9 / 5.3  +4.8 / 5.3
Hold cells                             2,928       3,182       3,097
Signal slew misses                     6           26          0
SLVT cells swapped / share             0 / 4.7%    1,242 / 6.9%  1,100 / 6.8%
Worst register clock pin at SS         41.4 ps     46.8 ps     44.9 ps
Port registers from the mean at SS     -19.0 / +33.9  -21.0 / +30.7  -25.0 / +30.4
Design area                            19,993 um2  20,124 um2  20,111 um2
=====================================  ==========  ==========  ==========

The gate is missed only in the pass-through class. Every other class clears +20 ps by at
least 25 ps, no slew miss is left in ``int3a`` and hold is met at FF with the stage's
5 ps margin.

What each change did
--------------------

**Select copies.** On their own the copies did little (``rtl909``): the select path was
repaired already, and what was left was the incrementer behind it and clock skew. Clocked
from the net that feeds the result gate's clock pin (``select_clock.tcl``), launch and
capture share the tree down to the gate, and the record loop went to +33.7 and +45.1 ps.
Its worst path is now a data path (``result[55]`` in ``int3a``).

**Increments and the delay sum.** ABC maps the flat block against the depth of its deepest
cone, so a 24-bit increment came out as a ripple of 14 OR3 cells, 570 ps at SS, behind the
select (``rtl909``, ``result[79]``). The sequence engine had the same chain after the
macro read (``base909``, ``result[22]``, +27.0 ps). Kept as blocks of their own through
synthesis (``keep_hierarchy``), each is mapped for its own least depth. The sequence
engine went from +11.1 to +101.1 ps and the bucket engine from +27.9 to +66.1 ps
(``inc909``). The egress paths of the trial (``queue_time`` behind the zero test of the
sequence response) went to +42.1 ps without an egress change, because the response now
arrives earlier. The delay-sum adder (48 bits) followed in ``int1``. In ``int2`` the
adder's eight zero bits came from one tie cell across the block's edge, and that tie net
gave 25 of the 26 slew misses (393 ps). In ``int3a`` the adder widens its 40-bit operand
inside, and the misses are gone.

**Core reset.** Global placement now moves the synchronizer to the centre of its 1,475
loads (from (12.0, 249.4) to (64.7, 128.0) um in ``int2``) and builds a buffer tree by
location, 24 loads a leaf (``reset_plan.tcl``). The class went from +12.0 to +54.0 and
+105.6 ps.

**Crash in ``int1``.** ``repair_design`` stopped with signal 11 in ``findFlatDbNet``. The
scan order destroyed load-free buffers with odb calls in the middle of the timing session,
and a build of the same stage with only the sequence engine changed, without our changes to
the reset or the hierarchy, crashed the same way. The buffers are now removed at the end of the stage, after the
last timing command (2 removed in ``int3a``). No run since has crashed, which shows no
more than that.

**SLVT.** ``slvt_swap.tcl`` swaps the RVT and LVT logic cells on the worst path of every
endpoint within 90.9 ps of the period to SLVT, before hold repair, leaving flops, clock
gates, tie, hold and clock cells alone: 1,100 cells in ``int3a``, 6.8% of the cells SLVT.

**Pass-through.** The class fell from +47.6 ps (``inc909``) to -7.0 and -10.4 ps. Its
worst paths are ``pass_in`` to ``first_stage``: 500 ps of input budget, then two RVT
``HB4xp67`` hold cells of 116 and 155 ps, the second driving 4.5 fF of wire to the input
buffer, and a capture register clocked 40 ps before the mean arrival::

                  500.0  859.9 v input external delay
       1    1.8   16.8    6.3  866.2 v pass_in[343] (in)
       1    1.4   45.5  115.9  982.1 v hold14887/Y (HB4xp67_ASAP7_75t_R)
       1    4.5   94.8  155.3 1137.3 v hold13044/Y (HB4xp67_ASAP7_75t_R)
       1    5.5   32.8   54.0 1191.3 v input8694/Y (BUFx2_ASAP7_75t_L)
                  33.6    2.9 1194.2 v u_pass_through.first_stage[343]$_DFF_P_/D
                       321.2 1230.2   clock network delay (propagated)
                              -10.4   slack (VIOLATED)

The hold need of these inputs is fixed by the FF corner. What moved between ``inc909`` and
``int2`` is the place of the second hold cell and the capture clock, and we have not found
which of the changes of ``int1`` and ``int2`` moved them.

``int3b`` tried the planned cure, one delay cell per input sized to its need at FF
(``INPUT_HOLD=1``, ``runs/hold_price_1.rst``). It made things worse, and it is not adopted:

=====================================  ==========  ==========
Figure at the end of the tree stage    int3a       int3b
=====================================  ==========  ==========
Pass-through WNS, failing / <10%       -10.4, 11 / 461   -18.3, 20 / 528
Stage's own setup at SS, func          -13.0 ps    -21.0 ps
Input delay cells                      0           1,277 (1,201 ``HB4xp67`` RVT)
Hold cells of the generic repair       3,097       1,885
Hold at FF, func / shift               +4.8 / 5.3  +4.9 / 5.3
Stage wall time, 6 threads             14.5 min    54.6 min
=====================================  ==========  ==========

Every other class read the same as in ``int3a``. The sizing picked the largest cell for 94%
of the inputs, and the generic repair still put an ``HB4xp67`` ahead of it, so one cell of
this kit does not cover the need of a ``pass_in`` input at FF. The worst path shows the
other half of the cause: the input's delay cell drives the 5.3 fF wire to the input buffer,
which costs it 164 ps at SS where the same cell takes 118 ps with 1.6 fF::

       1    1.5   15.4    5.4  865.3 v pass_in[341] (in)
       1    1.6   48.5  117.5  982.8 v hold13841/Y (HB4xp67_ASAP7_75t_R)
       1    5.3  107.4  164.0 1146.8 v input_hold12630/Y (HB4xp67_ASAP7_75t_R)
       1    4.2   28.0   53.8 1200.6 v input8692/Y (BUFx2_ASAP7_75t_L)
                                 -18.3   slack (VIOLATED)

The next attempt should keep the wire on a buffer and put the delay cells beside the
capture register, where each drives under 2 fF. That was not run.

Equivalence
-----------

The own check ``make rtl-equiv`` proves the changed modules (``ftm_record_update``,
``ftm_bucket_update``, ``ftm_seq_update``, with the kept blocks flattened in) equal to those
of ``0a0f851`` by induction over paired registers, each select copy paired with
``modify_hit``: 1,139, 846 and 136 points. ``make rtl-equiv-selftest`` fails it on a copy
whose select is inverted and on one stuck low. Sign-off's ``equiv`` passed on the tree
stage's database of ``int2`` under ``aulla_ftm-1g1`` (6 of 6 items, ``-D final=4_cts``),
with the synthesized netlist holding the kept blocks. It was not run on ``int3a``, whose
RTL differs from ``int2``'s only in the adder's operand width.

The locked bench, coverage and mutants passed on ``778abba``'s RTL (sign-off ``--only
design,bench,coverage,mutants``: 16 of 16, 3 of 3, 2 of 2), and CI passed on ``dfa9046``.

Not done
--------

The gate is missed in one class after three integrated attempts (``int2``, ``int3a``,
``int3b``), so nothing was routed and the grade stays pending. The single delay cell per
input lost on ``base909`` to a sizing error (``runs/hold_price_1.rst``) and, with the
sizing corrected, in ``int3b``. The select clocking left four to six leaf buffers of the tree without loads
(``select_clock.txt``) and they stay in the database. The same report gives up to 158 ps
at SS on the net of one gate and its selects in ``int2`` (152 ps through a buffer of their
own) where the stage's worst register clock pin reads 46.8 ps; we have not read which pin
the first figure measures, and it must be settled before a route. One sign-off figure at 909 ps exists
for none of these runs, since nothing was routed.
