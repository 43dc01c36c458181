Clock-pin grouping and the step-by-step route stage (run route_2)
=================================================================

Run ``route_2`` is ``make gds`` in a clone of commit ``8266baa`` with the flow scripts of
commits ``4645a5b`` (route stage) and ``39b160f`` (clock tree) copied in before their
stages ran, on eight threads, with nothing else on the machine but short probes. The
tree's slew report of ``39b160f`` was written after the run: it changes no database.
It then served as the start of run ``ecoview_1`` and as the trial of the ECO round of
commit ``bada14d``.

Clock-pin slew after the tree
-----------------------------

On the tree of commit ``8266baa`` (the same tree as run ``signoff_4``'s, rebuilt here
first), one net of an inner level, ``clknet_3_6_0_clk_regs``, drove three register clock
pins at its far ends: ``u_pass_through.pass_out[396]`` at (99.9, 241.0) in the north band
and two flops at (121.0, 131.9) and (115.4, 157.5). The tree's slew step had given them
one ``BUFx12`` at their centre, (113.1, 177.0), 64 um from the first. Register clock-pin
slews of ``4_cts.odb``, placement estimates, one session a corner:

==========================================  ==========  ==========
Figure                                      SS          TT
==========================================  ==========  ==========
``pass_out[396]/CLK``, one centre buffer    58.2 ps     50.8 ps
TT over SS, that pin                        0.87
TT over SS, median of pins over 30 ps       0.73
==========================================  ==========  ==========

That pin read 61.4 ps at TT in sign-off once routed and through the ECO round (run
``eco_3``), against the limit of 60 ps. Its slew is mostly wire, which changes little with
the corner. The step now groups the slow pins of a net by place, each group within 20 um of
its first pin, and gives each group its own buffer: ten buffers on this tree, three of
them on that net.

==========================================  ==============  ==============
Figure (SS, placement estimates)            one buffer      grouped
==========================================  ==============  ==============
``pass_out[396]/CLK``                       58.2 ps         16.0 ps
worst register clock pin                    58.2 ps         47.2 ps
hold buffers of the tree (shift + func)     4,258           4,246 (788 + 3,458)
==========================================  ==============  ==============

The left column is run ``signoff_5``'s tree for the hold buffers and this session's
rebuild of it for the slews.

Route stage
-----------

Global route and repair as before: 126 slew nets (255 buffers), 22 setup endpoints, 578
hold buffers (5 in shift, 573 in func). Before the detailed route the flow read -5.9 ps of
hold at SS in func (TNS -19.8 ps) and +10.7 ps of setup at SS; the hold repair ended
short of its margin there, as in earlier runs, and the ECO round mends it.

The detailed route ran step by step (``flow/scripts/drt_passes.tcl``), from the router's
log::

    Router pass 0 (7 0 3 8 0 8 0.95 1 1): 12341 markers, 13.2 min
    Router pass 1 (7 0 8 8 32 16 0.95 0 0): 3867 markers, 21.8 min
    Router pass 2 (7 -1 8 8 32 16 0.95 0 0): 127 markers, 10.8 min
    Router pass 3 (7 -2 8 8 32 16 0.95 0 0): 0 markers, 2.0 min

=================================  ======================  ======================
Figure                             signoff_4 (router's     route_2 (step by step)
                                   own strategy)
=================================  ======================  ======================
detailed route                     132 min, 5 passes       47.8 min, 4 passes
markers after the first pass       12,274                  12,341
route stage                        147 min                 58 min (3,486 s)
router memory at most              26.7 GB                 26.2 GB
wire length                        721,116 um              720,372 um
markers at the end                 0                       0
=================================  ======================  ======================

The first pass itself took 35.7 minutes in run ``signoff_4`` and 13.2 here with the same
arguments and a like number of markers; the cause of that difference was not traced.

Timing of 6_final
-----------------

The finish stage's extraction (``6_final_func_timing.txt``, ``6_final_shift_timing.txt``)::

    6_final_func slow   worst setup    15.0 ps  worst hold   -16.0 ps  TNS  -168.5 ps
    6_final_func fast   worst setup   287.2 ps  worst hold   -14.7 ps  TNS  -334.1 ps
    6_final_shift slow  worst setup   172.1 ps  worst hold    29.5 ps
    6_final_shift fast  worst setup   507.5 ps  worst hold     3.8 ps

The routed block holds 4,824 hold cells (4,246 from the tree, 578 from the route stage).
The hold misses are left to the ECO round, as in run ``signoff_4`` (-19.4 ps at FF there).
