The clock tree of run signoff_8 and nine tree plans (runs tree_1, cts_8 to cts_16)
==================================================================================

Run ``tree_1`` reads the tree of run ``signoff_8`` (a clean ``make signoff`` of commit
``21e8c31``) as built, before hold repair (``4_1_cts_tree.odb``). Runs ``cts_8`` to
``cts_12`` build the tree stage again on that run's ``3_place.odb`` with one plan each,
on four threads (three for ``cts_11`` and ``cts_12``), while the release run routed. The
plans ran from working copies of ``flow/scripts/cts.tcl``. Their code is now
``flow/scripts/tree_plan.tcl``, whose settings choose them; ``cts_9`` and ``cts_10`` were
run again from the committed scripts and gave the same figures. The larger leaves of
``cts_12`` are not a setting. None of the plans is on in the flow. The figures are the tree stage's
own, on placement estimates at SS: they judge the plans against each other, not against
sign-off. In ``signoff_7`` the same estimate read 500 ps of mean arrival where sign-off's
extraction read 458.7 ps.

The tree stage of the committed flow with no plan set gave a ``4_cts.odb`` equal byte for
byte to that of ``signoff_8``.

The tree as built (run tree_1)
------------------------------

From ``make tree-table`` (``flow/scripts/tree_table.tcl``) on ``4_1_cts_tree.odb`` of
``signoff_8``:

--------------

=======================================  =====  =========  ====  ===  ================  =====  =====
Class                                    Sinks  Cells min  mean  max  Arrival min (ps)  mean   max
=======================================  =====  =========  ====  ===  ================  =====  =====
clk: SRAM clock pins                     12     8          8.0   8    393.7             398.7  402.1
clk: clock gates                         78     4          7.4   10   277.5             388.6  447.6
clk: port registers (any class above)    3667   9          9.9   11   475.1             498.4  535.2
clk: u_bridge, gated                     80     10         11.4  12   495.3             516.6  528.6
clk: u_port*.u_bank_access, gated        48     11         12.0  13   500.6             510.7  531.0
clk: u_port*.u_bucket_update, gated      574    10         11.1  12   497.8             510.1  532.9
clk: u_port*.u_egress, gated             1740   9          10.0  11   475.1             497.8  515.0
clk: u_port*.u_egress.g_stage[*], gated  3660   8          9.0   10   441.4             499.8  546.3
clk: u_port*.u_ingress, gated            2106   9          10.3  12   484.9             502.9  550.1
clk: u_port*.u_record_update, gated      822    10         10.7  12   494.6             505.1  531.8
clk: u_port*.u_seq_update, gated         102    11         11.9  13   507.5             509.6  511.8
clk: u_regs, gated                       226    11         11.2  12   504.3             514.9  519.1
clk: ungated registers                   1470   10         10.0  10   478.6             500.3  526.3
hclk: clock gates                        4      2          2.0   2    77.9              78.2   78.4
hclk: u_ahb_slave, gated                 47     5          5.0   5    161.1             162.6  163.6
hclk: u_bridge, gated                    47     5          5.0   5    161.4             165.5  167.8
hclk: ungated registers                  17     5          5.0   5    150.5             150.7  150.9
=======================================  =====  =========  ====  ===  ================  =====  =====

Tree cells by level from the pin
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

==========  =====  =============================  ==================================================================  ==========  ====  ===
Port level  Cells  Masters                        Names                                                               Fanout min  mean  max
==========  =====  =============================  ==================================================================  ==========  ====  ===
clk 1       2      BUFx12 2                       delaybuf 1, clkbuf 1                                                1           1.5   2
clk 2       3      BUFx12 3                       delaybuf 1, clkbuf 2                                                1           3.0   4
clk 3       9      BUFx12 9                       delaybuf 3, clkbuf 6                                                1           2.1   4
clk 4       19     BUFx12 12, BUFx2 7             delaybuf 9, clkbuf 3, clkbal_buf 7                                  1           1.6   4
clk 5       30     BUFx12 12, BUFx2 17, ICGx1 1   clkbuf 2, delaybuf 10, clkbal_buf 17, clock gate 1                  1           1.3   4
clk 6       40     BUFx12 14, BUFx2 13, ICGx1 13  clkbuf 5, delaybuf 9, clkbal_buf 13, clock gate 13                  1           1.2   3
clk 7       48     BUFx12 28, BUFx2 12, ICGx1 8   clkbuf 19, clkbal_buf 12, delaybuf 9, clock gate 8                  1           2.1   11
clk 8       102    BUFx12 81, BUFx2 7, ICGx1 14   clkbuf 61, clkbal_buf 7, delaybuf 8, sram_clkbuf 12, clock gate 14  1           6.5   20
clk 9       351    BUFx12 328, ICGx1 18, BUFx2 5  clkbuf 319, clock gate 18, clkbal_buf 5, delaybuf 3, clkslew_buf 6  1           12.3  20
clk 10      340    BUFx12 316, ICGx1 22, BUFx2 2  clkbuf 314, clkslew_buf 2, clock gate 22, clkbal_buf 2              1           11.8  20
clk 11      250    BUFx12 248, ICGx1 2            clkbuf 247, clock gate 2, clkslew_buf 1                             1           9.3   20
clk 12      80     BUFx12 80                      clkbuf 80                                                           1           6.4   14
clk 13      4      BUFx12 4                       clkbuf 4                                                            4           8.0   12
hclk 1      2      BUFx12 2                       clkbuf 1, delaybuf 1                                                1           1.5   2
hclk 2      3      BUFx12 3                       clkbuf 2, delaybuf 1                                                1           1.7   2
hclk 3      5      ICGx1 4, BUFx12 1              clock gate 4, clkbuf 1                                              1           1.0   1
hclk 4      5      BUFx12 5                       clkbuf 5                                                            2           2.8   4
hclk 5      14     BUFx12 14                      clkbuf 14                                                           5           7.9   10
==========  =====  =============================  ==================================================================  ==========  ====  ===

Delay, balancing and other added cells
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

============  =====  =========  ==========================================================================================================
Name          Cells  Masters    Reason
============  =====  =========  ==========================================================================================================
delaybuf      55     BUFx12 55  the tree builder's delay buffers, which bring a branch up to the latency of the latest
clk_root_buf  0                 a root buffer beside the clk pin, which takes the wire to the tree's root from the port's driver (cts.tcl)
clkbal_buf    63     BUFx2 63   ahead of a clock gate whose branch was early against the ungated mean (clock_balance.tcl, step 1)
clkslew_buf   9      BUFx12 9   beside register clock pins over 45 ps of slew at SS (clock_balance.tcl, step 2)
sram_clkbuf   12     BUFx12 12  beside an SRAM's clock pin, three levels up the register tree (cts.tcl)
portclk_buf   0                 a port register's own buffer, to bring it within the window of the mean (port_clock.tcl)
============  =====  =========  ==========================================================================================================

What the table and the paths show
---------------------------------

- The port's driver carries the whole wire to the root. ``clk`` enters at the north edge
  (79.5, 251.3 um) and the builder's root buffer sits at the centre (74.6, 124.5 um), so the
  specification's ``BUFx2`` drives about 130 um: 106 ps at the root's input with 220 ps of
  slew, and 170 ps at its output. Every register of ``clk`` pays this.
- The gated branches are the longest. The builder hangs the 78 gates of ``clk`` on a tree
  of their own and builds a branch under each gate (gate, root of the branch, one or two
  levels, leaf). It balances the ungated registers to the gated branches with its own
  delay buffers (four, about 120 ps, ahead of the ungated subtree), and step 1 of the
  balance pads the early gated branches to the ungated mean with ``BUFx2`` pairs. The
  latest branches are the egress stages (305 registers each, spread over about 70 by
  60 um of the stream band).
- Padding and intrinsic latency by gate (the delay of the ``delaybuf``, ``clkbal_buf`` and
  ``clkslew_buf`` cells on each register's path, and the latest arrival less that delay)::

    gate                                                     regs    mean     max padmean  padn   intrmax
    u_port1.u_egress.g_stage\[2\].u_gate.u_icg                305   534.0   546.3    62.5   3.0     483.8
    u_port0.u_egress.g_stage\[6\].u_gate.u_icg                305   499.3   519.7    46.2   2.0     473.6
    u_port0.u_egress.g_stage\[4\].u_gate.u_icg                305   494.6   513.8    47.2   2.0     466.6
    u_port1.u_egress.g_stage\[3\].u_gate.u_icg                305   479.4   490.6    25.4   1.0     465.3
    u_port0.u_egress.g_stage\[7\].u_gate.u_icg                305   502.7   520.1    56.8   2.0     463.5
    u_port1.u_egress.g_stage\[4\].u_gate.u_icg                305   491.0   511.9    49.3   2.0     462.6
    u_port1.u_egress.g_stage\[5\].u_gate.u_icg                305   510.7   529.4    68.6   2.0     460.8
    u_port1.u_egress.g_stage\[6\].u_gate.u_icg                305   509.0   525.7    68.5   2.0     457.4
    u_port1.u_egress.g_stage\[7\].u_gate.u_icg                305   510.5   522.8    68.1   2.0     454.9
    u_port0.u_egress.g_stage\[5\].u_gate.u_icg                305   495.0   508.6    54.2   2.0     454.5
    u_port0.u_egress.g_stage\[3\].u_gate.u_icg                305   487.5   498.5    44.1   2.0     454.5

  The last row is the ungated registers (no gate): 141.5 ps of padding on average.
- The latest egress stage branch (``u_port1.u_egress.g_stage[2]``): its ``ICGx1`` stands
  beside its enable logic and drives 30 um of wire to the root of its branch, 64 ps with
  104 ps of slew.
- Hold at the port inputs follows the insertion delay. On ``pass_in[17]`` to
  ``u_pass_through.first_stage[17]`` (-39.6 ps at SS on estimates) the reference register's
  clock arrives early-derated at 437.8 ps and the capturing register's late-derated at
  484.1 ps, with no reconvergence credit: the 5% on each side of about 460 ps is most of
  the miss. The ``sw`` and ``pass`` inputs (1,186 endpoints, down to -73 ps) hold 1,821 of
  the 4,317 hold cells of the tree stage, the egress stages 1,749, the scan neighbours 259
  (hold cells by the class of the worst hold path through each, on ``4_cts.odb``).

Plans at the tree stage
-----------------------

``cts_8`` puts a ``BUFx12`` beside the ``clk`` pin once the tree is built
(``TREE_ROOT_BUFFER=1``). ``cts_9`` adds each clock gate moved to the centre of its
registers before the tree is built (``TREE_GATES=centre``). ``cts_10`` instead clones each
gate once for each group of at most 24 registers (``TREE_GATES=clone``): 447 clones, 529
gates in all. ``cts_11`` clones for groups of 64 (175 clones), and ``cts_12`` takes 24 with
leaves of 30 registers within 50 um. Mean arrival of the 3,667 port registers at the end of
the tree stage; hold cells that the stage put in (shift and func); power at SS with the
tool's default activity on placement estimates (not sign-off's workload):

========  =========  ==========  ==========  =======  =========  ======  =========
Run       Mean (ps)  Func hold   Hold cells  clkbal   Clock mW   Seq mW  Comb mW
                     endpoints
========  =========  ==========  ==========  =======  =========  ======  =========
tree_1    498.4      3,668       4,317       63       6.48       14.8    15.0
cts_8     441.4      3,462       4,112       58       6.48       14.8    14.9
cts_9     432.7      3,217       3,824       69       6.54       15.0    15.3
cts_10    481.0      2,253       2,782       551      10.6       15.0    15.6
cts_11    458.4      2,413       3,163       347      8.39       14.8    14.8
cts_12    497.4      2,325       3,228       863      10.7       14.8    15.3
========  =========  ==========  ==========  =======  =========  ======  =========

"Func hold endpoints" are those within 5 ps of a miss before the functional repair. In
``cts_11`` the functional repair left -19.5 ps at SS. The worst register clock-pin slew
stayed between 45.3 and 48.1 ps at SS in every run, and the port registers within -24.3 and
+46.3 ps of their mean. Setup after the stage's repair: +11.0 to +14.2 ps at SS.

- The root buffer (``cts_8``) takes 57 ps off every register and 205 hold cells, for no
  power. Moving the gates (``cts_9``) takes 9 ps and 288 hold cells more.
- Cloning the gates (``cts_10``) shares the tree down to the gates, and the egress
  stage-to-stage endpoints fall from 1,740 to 394 before repair: 1,535 fewer hold cells
  than ``tree_1``. But the gates' own tree now has 523 sinks and two more levels, the
  builder pads the ungated subtree with six delay buffers to match it, and step 1 pads 551
  early clones up to the ungated mean: the mean rises by 40 ps over ``cts_8`` and clock
  power by 4 mW. Larger groups (``cts_11``) and larger leaves (``cts_12``) do not mend it.

Three settings of the tree builder on top of ``cts_9`` were tried next, each for a cause
in the table above, from working copies of ``flow/scripts/cts.tcl`` (four threads each,
side by side):

- ``cts_13``: gate clusters of up to 10 within 100 um (``-macro_clustering_size 10
  -macro_clustering_max_diameter 100``), since the builder hangs the gates 4 to 10 cells
  below the pin on a tree of small clusters. Mean 435.8 ps, 3,471 functional hold
  endpoints, 4,031 hold cells: no gain over ``cts_9``.
- ``cts_14``: ``BUFx16f`` and ``BUFx24`` beside ``BUFx12`` in the builder's list, with a
  ``BUFx24`` root, since the top wires (70 ps from the root to the centre) and some leaf
  wires (70 to 80 ps) set much of the delay. The ungated mean after step 1 of the balance
  was 434.7 ps (``cts_9``: 435.9 ps).
- ``cts_15``: leaves of 30 registers within 35 um, since the egress stage branches take
  three levels below their gates. The ungated mean after step 1 was 449.0 ps, and the port
  registers spread from -43.5 to +50.2 ps before their balance step.

``cts_14`` and ``cts_15`` stopped in the port balance step (``port_clock.tcl``) with
``EST-0104 inconsistent parasitics state``, after two late registers had been moved and
taken back, when the step went on to give an early register a buffer of its own with
``insert_buffer``. That command's parasitics guard stops when nets are left to estimate,
and the moves above leave some. The flow's own runs had met no early register beyond the
window after a move, so they never took that branch. The step now makes and joins the
buffer itself (``odb::dbInst_create``, then the nets' estimates as for a move) and takes it
back the same way. With that, ``cts_14`` ran through (run ``cts_14b``): 57 early port
registers got buffers of their own, mean 438.0 ps, 4,904 hold cells. The tree stage with
no plan set still gave a ``4_cts.odb`` equal byte for byte to that of ``signoff_8``. The
branch has not run in the ECO round, where the parasitics are the extraction's.

Run ``cts_16`` took ``cts_9`` with the port input registers clocked early
(``TREE_INPUTS_EARLY=1``, ``tree_inputs_early`` in ``flow/scripts/tree_plan.tcl``): each
leaf whose registers all capture ports is tapped one buffer further up, kept only if no
port register leaves 22 ps about the port registers' mean. Of 94 such leaves none was
kept: one ``BUFx12`` is about 35 ps at SS, which takes a leaf's registers out of that
window. The run was stopped after that step, since its tree was then that of ``cts_9``. The
lever needs a step finer than one buffer, and the port registers' 50 ps leaves it at most
about 20 ps.

None of the plans reaches the 350 ps target at the tree stage; the best, ``cts_9``, reads
432.7 ps by estimate. What remains is structural: the ungated subtree is rooted at the
centre and its pass-through bands lie on the north and south edges, the gated branches of
the egress stages each cover 70 by 60 um below an ``ICGx1``, and the two are padded to each
other. Not yet tried: a tree built from the pin with the pass-through bands on branches of
their own, gate clones without the balance step's padding, and the port input registers
placed early and the output registers late within the 50 ps window, which would take the
derate's share off the port input misses.
