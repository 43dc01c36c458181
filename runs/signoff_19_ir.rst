Static IR drop of 6_eco at 1.25 times the specification's peak load at 1 GHz
============================================================================

These figures are an estimate, because the SRAMs have no power model of their own. This is the
specification's load: each SRAM draws its fixed 3 mW for each fakeram_256x128 and 1.2 mW for each
fakeram7_256x32 alone, active every cycle, in place of the placeholder power of the kit's Liberty
model. The cells draw the workload's power of each cell from sign-off
(aulla_ftm/power/instances.tsv). Everything is scaled by 1.25, which gives 62.3 mW, and the limit is
3.00% of the 0.7 V supply on each rail. Each table lists the 10 instances with the largest drop
among those that draw power, at their supply pin (x and y in um from the die's origin). The map of
each rail runs from white for no drop to red at the limit and dark red beyond it. Grey marks where
no standard cell sits, which covers the macros. The table was made in a checkout at commit bb45b4d,
clean apart from runs/signoff.csv, which the sign-off record of this run wrote.

VDD
---

The largest drop on VDD is 18.15 mV (2.59%).

====  =============  =====================  =========  ==========  ======  ======
Rank  Instance       Cell                   Drop (mV)  % of 0.7 V  x (um)  y (um)
====  =============  =====================  =========  ==========  ======  ======
1     ``place7282``  ``BUFx3_ASAP7_75t_L``  18.15      2.59        119.77  5.13
2     ``place7283``  ``BUFx3_ASAP7_75t_L``  18.15      2.59        119.77  5.13
3     ``place7278``  ``BUFx3_ASAP7_75t_L``  18.07      2.58        119.45  5.13
4     ``place7285``  ``BUFx3_ASAP7_75t_L``  18.07      2.58        119.45  5.13
5     ``place7265``  ``BUFx3_ASAP7_75t_L``  17.82      2.55        119.12  5.13
6     ``place7286``  ``BUFx3_ASAP7_75t_L``  17.82      2.55        119.12  5.13
7     ``place7268``  ``BUFx3_ASAP7_75t_L``  17.65      2.52        118.80  5.13
8     ``place7273``  ``BUFx3_ASAP7_75t_L``  17.65      2.52        118.80  5.13
9     ``place7290``  ``BUFx3_ASAP7_75t_L``  17.40      2.49        119.77  4.59
10    ``place7296``  ``BUFx3_ASAP7_75t_L``  17.40      2.49        119.77  4.59
====  =============  =====================  =========  ==========  ======  ======

VSS
---

The largest drop on VSS is 18.96 mV (2.71%).

====  =============  =====================  =========  ==========  ======  ======
Rank  Instance       Cell                   Drop (mV)  % of 0.7 V  x (um)  y (um)
====  =============  =====================  =========  ==========  ======  ======
1     ``place7282``  ``BUFx3_ASAP7_75t_L``  18.96      2.71        119.77  4.86
2     ``place7296``  ``BUFx3_ASAP7_75t_L``  18.96      2.71        119.77  4.86
3     ``place7278``  ``BUFx3_ASAP7_75t_L``  18.89      2.70        119.45  4.86
4     ``place7284``  ``BUFx3_ASAP7_75t_L``  18.89      2.70        119.45  4.86
5     ``place7299``  ``BUFx3_ASAP7_75t_L``  18.67      2.67        119.02  4.86
6     ``place7286``  ``BUFx3_ASAP7_75t_L``  18.67      2.67        119.12  4.86
7     ``place7273``  ``BUFx3_ASAP7_75t_L``  18.50      2.64        118.80  4.86
8     ``place7272``  ``BUFx3_ASAP7_75t_L``  18.30      2.61        118.69  4.86
9     ``input8835``  ``BUFx2_ASAP7_75t_L``  18.09      2.58        118.45  4.86
10    ``place7311``  ``BUFx3_ASAP7_75t_L``  18.09      2.58        118.37  4.86
====  =============  =====================  =========  ==========  ======  ======
