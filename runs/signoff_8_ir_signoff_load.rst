Static IR drop of 6_eco at 1.25 times sign-off's load
=====================================================

Written by ``make ir-map`` (``scripts/ir_map.py --load signoff``) in run ``signoff_8`` on its ``6_eco``, and copied
here unchanged below this line. The hand-off map is the one at the specification's load,
``runs/signoff_8_ir.rst``.

These figures are an estimate, because the SRAMs have no power model of their own. This is sign-
off's load: each SRAM draws the placeholder power of the kit's Liberty model, as the power table
gives it, plus the specification's fixed 3.0 mW for each fakeram_256x128 and 1.2 mW for each
fakeram7_256x32, as sign-off adds them. The cells draw the workload's power of each cell from sign-
off (instances.tsv). Everything is scaled by 1.25, which gives 105.0 mW, and the limit is 3.00% of
the 0.7 V supply on each rail. Each table lists the 10 instances with the largest drop among those
that draw power, at their supply pin (x and y in um from the die's origin). The map of each rail
runs from white for no drop to red at the limit and dark red beyond it. Grey marks where no standard
cell sits, which covers the macros.

VDD
---

The largest drop on VDD is 17.93 mV (2.56%).

====  =============  =======================  =========  ==========  ======  ======
Rank  Instance       Cell                     Drop (mV)  % of 0.7 V  x (um)  y (um)
====  =============  =======================  =========  ==========  ======  ======
1     ``place7249``  ``BUFx3_ASAP7_75t_L``    17.93      2.56        119.77  4.59
2     ``place7243``  ``BUFx3_ASAP7_75t_L``    17.93      2.56        119.77  4.59
3     ``place7228``  ``BUFx3_ASAP7_75t_L``    17.87      2.55        119.45  4.59
4     ``place7251``  ``BUFx3_ASAP7_75t_L``    17.87      2.55        119.45  4.59
5     ``place7254``  ``BUFx3_ASAP7_75t_L``    17.62      2.52        119.02  4.59
6     ``input8772``  ``BUFx2_ASAP7_75t_L``    17.49      2.50        118.94  4.59
7     ``place7256``  ``BUFx3_ASAP7_75t_L``    17.32      2.47        118.64  4.59
8     ``hold15811``  ``HB4xp67_ASAP7_75t_R``  17.10      2.44        118.56  4.59
9     ``hold15793``  ``HB4xp67_ASAP7_75t_R``  16.88      2.41        118.18  4.59
10    ``input8758``  ``BUFx2_ASAP7_75t_L``    16.65      2.38        118.12  4.59
====  =============  =======================  =========  ==========  ======  ======

VSS
---

The largest drop on VSS is 18.86 mV (2.69%).

====  =============  =====================  =========  ==========  ======  ======
Rank  Instance       Cell                   Drop (mV)  % of 0.7 V  x (um)  y (um)
====  =============  =====================  =========  ==========  ======  ======
1     ``place7242``  ``BUFx3_ASAP7_75t_L``  18.86      2.69        119.77  4.86
2     ``place7243``  ``BUFx3_ASAP7_75t_L``  18.86      2.69        119.77  4.86
3     ``place7216``  ``BUFx3_ASAP7_75t_L``  18.79      2.69        119.45  4.86
4     ``place7228``  ``BUFx3_ASAP7_75t_L``  18.79      2.69        119.45  4.86
5     ``input8778``  ``BUFx2_ASAP7_75t_L``  18.54      2.65        119.15  4.86
6     ``input8774``  ``BUFx2_ASAP7_75t_L``  18.38      2.63        118.88  4.86
7     ``input8772``  ``BUFx2_ASAP7_75t_L``  18.38      2.63        118.94  4.86
8     ``input8771``  ``BUFx2_ASAP7_75t_L``  18.21      2.60        118.61  4.86
9     ``place7256``  ``BUFx3_ASAP7_75t_L``  18.21      2.60        118.64  4.86
10    ``input8770``  ``BUFx2_ASAP7_75t_L``  17.81      2.54        118.34  4.86
====  =============  =====================  =========  ==========  ======  ======
