Where the detailed router spends its time (run drt_1)
=====================================================

The route stage of run ``signoff_4`` took 147 minutes, 132 of them in detailed routing
(passes of 35.7, 56.6, 26.1, 13.3 and 0.7 minutes on eight threads, 26.7 GB at most),
and its ECO round's first router pass took 47 minutes for 241 rerouted nets. This run
looked for the cause on a copy of that run's routed database (``5_route.odb`` of commit
``0655b32``), with the installed OpenROAD, outside the make.

Set-up
------

- ``incr``: the wires of 251 signal nets (every 200th net) destroyed, the guides kept,
  ``detailed_route -droute_end_iter 0`` on six threads: the ECO round's situation.
- ``full``: every signal wire destroyed, the same command: the route stage's first pass.
  Stopped after pin access, since the route stage's own log gives its pass times.
- ``sparse``: as ``incr``, but with the M1 to M2 rail via arrays redrawn at 0.54 um cut
  pitch (30 cuts an array in place of 441).
- A ten-second ``perf record --call-graph dwarf`` of each running router, read by caller.

The router's log gives the grid: ``GCELLGRID X 0 DO 276 STEP 570`` and ``Y 0 DO 441 STEP
570``, so that a worker of seven gcells routes a 4 um square, about 2,500 workers a pass.

Findings
--------

Pass 0 of ``incr`` (perf, 5,655 samples): 96.9% of the time is in ``FlexDRWorker::init``
and 2.7% in ``route_queue``, the routing itself. Inside the set-up:

======================================  ======  ========
Part of a worker's set-up               incr    sparse
======================================  ======  ========
cost of the fixed shapes                42.1%   40.6%
cost of the existing wires              15.4%   40.1%
design-rule checker set-up              27.7%    9.7%
grid graph                              10.5%    6.5%
routing (``route_queue``)                2.7%    2.3%
======================================  ======  ========

Pin access (3,000 to 4,700 pins, 386 unique patterns) takes 9 minutes of wall time on six
threads, 78% of it in the checker's set-up for each row pattern.

The rail vias are most of the fixed shapes: 3,220 arrays of 1 by 441 cuts at 36 nm
pitch, 2,529,035 V1 shapes in the router's region query against 1,138,707 on M1 and
98,503 on M2. Redrawn at 0.54 um pitch (323,435 V1 shapes):

========================================  ==========  ==========
Figure                                    dense (as   sparse
                                          built)
========================================  ==========  ==========
pin access, wall time                     9 min 11 s  8 min 32 s
pass 0 at 10% of workers                  5 min 01 s  4 min 50 s
router memory at 10% of workers           10.3 GB     7.1 GB
sign-off IR drop at peak, VDD / VSS       2.17 / 2.20%  2.24 / 2.27%
========================================  ==========  ==========

The IR figures are sign-off's ``ir`` check (``signoff run --only ir``) on ``6_final`` of
run ``signoff_4`` and on a copy with the sparse arrays.

Diagnosis
---------

The router's time goes into building each worker's costs from the fixed shapes and, on a
routed block, from the existing wires, not into routing. That work follows the block's
area and the fine ASAP7 track grid (36 to 48 nm pitches), not the number of changed nets,
so every pass over the whole block costs about the same: 36 to 47 minutes on eight
threads. The rail vias are not the cause: thinning them fifteen-fold saved 4% of the time
and 30% of the memory, and took 0.07 points of the IR margin. The grid keeps its
arrays.

The router's own strategy makes three passes over the whole block before it repairs
markers (rip-up mode ALL, or INCR on a block that already has wires), so the ECO round
paid at least three such passes for a few hundred nets, and the route stage pays three
before its cheaper marker-repair passes.

Fix
---

The ECO round now routes step by step (``flow/scripts/eco_route.tcl``, commit
``29d7106``): one INCR pass over the block for the nets without wires, then the router's
own marker-repair passes (rip-up mode DRC) until no marker is left, which drops the two
further passes over the whole block that the router's own strategy makes first. A
marker-repair pass still sets up every worker while more than a few markers are left
(run ``eco_3``), so the round is shorter by those two passes, not by more. The route
stage keeps the router's strategy and was not changed in this run.
