Static IR drop of 6_eco at 1.25 times sign-off's load
=====================================================

Written by ``make ir-map`` (``scripts/ir_map.py --load signoff``) in run ``signoff_10`` on its ``6_eco``, and copied
here unchanged below this line. The hand-off map is the one at the specification's load,
``runs/signoff_10_ir.rst``.

These figures are an estimate, because the SRAMs have no power model of their own. This is sign-
off's load: each SRAM draws the placeholder power of the kit's Liberty model, as the power table
gives it, plus the specification's fixed 3.0 mW for each fakeram_256x128 and 1.2 mW for each
fakeram7_256x32, as sign-off adds them. The cells draw the workload's power of each cell from sign-
off (instances.tsv). Everything is scaled by 1.25, which gives 103.9 mW, and the limit is 3.00% of
the 0.7 V supply on each rail. Each table lists the 10 instances with the largest drop among those
that draw power, at their supply pin (x and y in um from the die's origin). The map of each rail
runs from white for no drop to red at the limit and dark red beyond it. Grey marks where no standard
cell sits, which covers the macros.

VDD
---

The largest drop on VDD is 15.22 mV (2.17%).

====  =============  =====================  =========  ==========  ======  ======
Rank  Instance       Cell                   Drop (mV)  % of 0.7 V  x (um)  y (um)
====  =============  =====================  =========  ==========  ======  ======
1     ``place7249``  ``BUFx3_ASAP7_75t_L``  15.22      2.17        119.77  4.59
2     ``place7243``  ``BUFx3_ASAP7_75t_L``  15.22      2.17        119.77  4.59
3     ``place7216``  ``BUFx3_ASAP7_75t_L``  15.16      2.17        119.45  4.59
4     ``place7251``  ``BUFx3_ASAP7_75t_L``  15.16      2.17        119.45  4.59
5     ``input8780``  ``BUFx2_ASAP7_75t_L``  14.96      2.14        119.15  4.59
6     ``place7254``  ``BUFx3_ASAP7_75t_L``  14.96      2.14        119.02  4.59
7     ``input8775``  ``BUFx2_ASAP7_75t_L``  14.72      2.10        118.72  4.59
8     ``place7256``  ``BUFx3_ASAP7_75t_L``  14.72      2.10        118.64  4.59
9     ``input8772``  ``BUFx2_ASAP7_75t_L``  14.56      2.08        118.45  4.59
10    ``place7267``  ``BUFx3_ASAP7_75t_L``  14.41      2.06        118.21  4.59
====  =============  =====================  =========  ==========  ======  ======

VSS
---

The largest drop on VSS is 14.25 mV (2.04%).

====  =============  =====================  =========  ==========  ======  ======
Rank  Instance       Cell                   Drop (mV)  % of 0.7 V  x (um)  y (um)
====  =============  =====================  =========  ==========  ======  ======
1     ``place7242``  ``BUFx3_ASAP7_75t_L``  14.25      2.04        119.77  4.86
2     ``place7243``  ``BUFx3_ASAP7_75t_L``  14.25      2.04        119.77  4.86
3     ``input8782``  ``BUFx2_ASAP7_75t_L``  14.15      2.02        119.47  4.86
4     ``place7216``  ``BUFx3_ASAP7_75t_L``  14.15      2.02        119.45  4.86
5     ``input8780``  ``BUFx2_ASAP7_75t_L``  14.07      2.01        119.15  4.86
6     ``input8776``  ``BUFx2_ASAP7_75t_L``  14.07      2.01        119.20  4.86
7     ``input8775``  ``BUFx2_ASAP7_75t_L``  13.93      1.99        118.72  4.86
8     ``input8774``  ``BUFx2_ASAP7_75t_L``  13.93      1.99        118.72  4.86
9     ``input8772``  ``BUFx2_ASAP7_75t_L``  13.77      1.97        118.45  4.86
10    ``input8771``  ``BUFx2_ASAP7_75t_L``  13.77      1.97        118.34  4.86
====  =============  =====================  =========  ==========  ======  ======
