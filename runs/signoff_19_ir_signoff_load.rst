Static IR drop of 6_eco at 1.25 times sign-off's load at 1 GHz
==============================================================

These figures are an estimate, because the SRAMs have no power model of their own. This is sign-
off's load: each SRAM draws the placeholder power of the kit's Liberty model, as the power table
gives it, plus the specification's fixed 3 mW for each fakeram_256x128 and 1.2 mW for each
fakeram7_256x32, as sign-off adds them. These are the locked figures, whatever the clock. The cells
draw the workload's power of each cell from sign-off (aulla_ftm/power/instances.tsv). Everything is
scaled by 1.25, which gives 104.7 mW, and the limit is 3.00% of the 0.7 V supply on each rail. Each
table lists the 10 instances with the largest drop among those that draw power, at their supply pin
(x and y in um from the die's origin). The map of each rail runs from white for no drop to red at
the limit and dark red beyond it. Grey marks where no standard cell sits, which covers the macros.
The table was made in a checkout at commit bb45b4d, clean apart from runs/signoff.csv, which the
sign-off record of this run wrote.

VDD
---

The largest drop on VDD is 19.08 mV (2.73%).

====  =============  =====================  =========  ==========  ======  ======
Rank  Instance       Cell                   Drop (mV)  % of 0.7 V  x (um)  y (um)
====  =============  =====================  =========  ==========  ======  ======
1     ``place7282``  ``BUFx3_ASAP7_75t_L``  19.08      2.73        119.77  5.13
2     ``place7283``  ``BUFx3_ASAP7_75t_L``  19.08      2.73        119.77  5.13
3     ``place7278``  ``BUFx3_ASAP7_75t_L``  19.00      2.71        119.45  5.13
4     ``place7285``  ``BUFx3_ASAP7_75t_L``  19.00      2.71        119.45  5.13
5     ``place7265``  ``BUFx3_ASAP7_75t_L``  18.75      2.68        119.12  5.13
6     ``place7286``  ``BUFx3_ASAP7_75t_L``  18.75      2.68        119.12  5.13
7     ``place7268``  ``BUFx3_ASAP7_75t_L``  18.58      2.65        118.80  5.13
8     ``place7273``  ``BUFx3_ASAP7_75t_L``  18.58      2.65        118.80  5.13
9     ``place7290``  ``BUFx3_ASAP7_75t_L``  18.33      2.62        119.77  4.59
10    ``place7296``  ``BUFx3_ASAP7_75t_L``  18.33      2.62        119.77  4.59
====  =============  =====================  =========  ==========  ======  ======

VSS
---

The largest drop on VSS is 20.84 mV (2.98%).

====  =============  =====================  =========  ==========  ======  ======
Rank  Instance       Cell                   Drop (mV)  % of 0.7 V  x (um)  y (um)
====  =============  =====================  =========  ==========  ======  ======
1     ``place7282``  ``BUFx3_ASAP7_75t_L``  20.84      2.98        119.77  4.86
2     ``place7296``  ``BUFx3_ASAP7_75t_L``  20.84      2.98        119.77  4.86
3     ``place7278``  ``BUFx3_ASAP7_75t_L``  20.78      2.97        119.45  4.86
4     ``place7284``  ``BUFx3_ASAP7_75t_L``  20.78      2.97        119.45  4.86
5     ``place7299``  ``BUFx3_ASAP7_75t_L``  20.55      2.94        119.02  4.86
6     ``place7286``  ``BUFx3_ASAP7_75t_L``  20.55      2.94        119.12  4.86
7     ``place7273``  ``BUFx3_ASAP7_75t_L``  20.38      2.91        118.80  4.86
8     ``place7272``  ``BUFx3_ASAP7_75t_L``  20.18      2.88        118.69  4.86
9     ``input8835``  ``BUFx2_ASAP7_75t_L``  19.97      2.85        118.45  4.86
10    ``place7311``  ``BUFx3_ASAP7_75t_L``  19.97      2.85        118.37  4.86
====  =============  =====================  =========  ==========  ======  ======
