Static IR drop of 6_eco at 1.25 times the specification's peak load
===================================================================

Written by ``make ir-map`` (``scripts/ir_map.py --load spec``) in run ``signoff_15``, the release run of release
1.3, on its ``6_eco``, and copied here unchanged below this line. The maps are
``runs/signoff_15_ir_vdd.png`` and ``runs/signoff_15_ir_vss.png``. The same analysis at sign-off's load is
``runs/signoff_15_ir_signoff_load.rst``.


These figures are an estimate, because the SRAMs have no power model of their own. This is the
specification's load: each SRAM draws its fixed 3.0 mW for each fakeram_256x128 and 1.2 mW for each
fakeram7_256x32 alone, active every cycle, in place of the placeholder power of the kit's Liberty
model. The cells draw the workload's power of each cell from sign-off (instances.tsv). Everything is
scaled by 1.25, which gives 62.5 mW, and the limit is 3.00% of the 0.7 V supply on each rail. Each
table lists the 10 instances with the largest drop among those that draw power, at their supply pin
(x and y in um from the die's origin). The map of each rail runs from white for no drop to red at
the limit and dark red beyond it. Grey marks where no standard cell sits, which covers the macros.

VDD
---

The largest drop on VDD is 13.31 mV (1.90%).

====  =============  =======================  =========  ==========  ======  ======
Rank  Instance       Cell                     Drop (mV)  % of 0.7 V  x (um)  y (um)
====  =============  =======================  =========  ==========  ======  ======
1     ``input8792``  ``BUFx2_ASAP7_75t_L``    13.31      1.90        119.80  4.59
2     ``input8797``  ``BUFx2_ASAP7_75t_L``    13.30      1.90        119.53  4.59
3     ``input8765``  ``BUFx2_ASAP7_75t_L``    13.30      1.90        119.58  4.59
4     ``input8786``  ``BUFx2_ASAP7_75t_L``    13.29      1.90        119.26  4.59
5     ``input8766``  ``BUFx2_ASAP7_75t_L``    13.29      1.90        119.31  4.59
6     ``input8764``  ``BUFx2_ASAP7_75t_L``    13.27      1.90        119.04  4.59
7     ``input8804``  ``BUFx2_ASAP7_75t_L``    13.24      1.89        118.99  4.59
8     ``input8748``  ``BUFx2_ASAP7_75t_L``    13.21      1.89        118.72  4.59
9     ``place7248``  ``BUFx3_ASAP7_75t_L``    13.21      1.89        118.75  4.59
10    ``hold15308``  ``HB4xp67_ASAP7_75t_R``  13.13      1.88        118.39  4.59
====  =============  =======================  =========  ==========  ======  ======

VSS
---

The largest drop on VSS is 13.51 mV (1.93%).

====  =============  =====================  =========  ==========  ======  ======
Rank  Instance       Cell                   Drop (mV)  % of 0.7 V  x (um)  y (um)
====  =============  =====================  =========  ==========  ======  ======
1     ``input8796``  ``BUFx2_ASAP7_75t_L``  13.51      1.93        119.80  4.86
2     ``input8792``  ``BUFx2_ASAP7_75t_L``  13.51      1.93        119.80  4.86
3     ``input8797``  ``BUFx2_ASAP7_75t_L``  13.50      1.93        119.53  4.86
4     ``input8778``  ``BUFx2_ASAP7_75t_L``  13.50      1.93        119.53  4.86
5     ``input8786``  ``BUFx2_ASAP7_75t_L``  13.49      1.93        119.26  4.86
6     ``input8781``  ``BUFx2_ASAP7_75t_L``  13.49      1.93        119.26  4.86
7     ``input8814``  ``BUFx2_ASAP7_75t_L``  13.43      1.92        118.99  4.86
8     ``input8804``  ``BUFx2_ASAP7_75t_L``  13.43      1.92        118.99  4.86
9     ``input8774``  ``BUFx2_ASAP7_75t_L``  13.39      1.91        118.72  4.86
10    ``input8748``  ``BUFx2_ASAP7_75t_L``  13.39      1.91        118.72  4.86
====  =============  =====================  =========  ==========  ======  ======
