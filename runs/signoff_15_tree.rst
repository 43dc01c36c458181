Clock tree of release 1.3 (run signoff_15)
==========================================

Written by ``make tree-table TREE_SOURCE=6_eco TREE_SPEF=.../SS.spef`` in the clone of run ``signoff_15``
after the release bars, on sign-off's SS extraction, and copied here unchanged below this line.


Written by flow/scripts/tree_table.tcl (make tree-table). Functional mode, slow corner, on the extraction build/signoff/aulla_ftm/parasitics/SS.spef.
Cells are counted from the clock pin to the sink, the sink not among them.

Sinks by class
--------------

=======================================  =====  =========  ====  ===  ================  =====  =====
Class                                    Sinks  Cells min  mean  max  Arrival min (ps)  mean   max
=======================================  =====  =========  ====  ===  ================  =====  =====
clk: SRAM clock pins                     12     7          7.8   8    247.8             293.9  311.1
clk: clock gates                         78     6          7.5   10   206.1             257.5  309.8
clk: port registers (any class above)    3669   10         10.4  11   326.3             350.4  379.0
clk: u_bridge, gated                     80     11         11.0  11   346.0             356.3  363.2
clk: u_port*.u_bank_access, gated        48     12         12.2  13   346.5             359.3  378.9
clk: u_port*.u_bucket_update, gated      574    10         10.7  13   342.2             357.2  379.6
clk: u_port*.u_egress, gated             1740   10         10.8  12   335.4             351.2  373.7
clk: u_port*.u_egress.g_stage[*], gated  3660   9          10.2  11   294.0             349.2  387.2
clk: u_port*.u_ingress, gated            2106   10         10.7  12   339.8             353.1  378.2
clk: u_port*.u_record_update, gated      822    10         11.3  12   341.4             358.6  377.3
clk: u_port*.u_seq_update, gated         102    11         12.1  13   347.7             360.6  382.2
clk: u_regs, gated                       226    10         10.9  12   344.5             356.3  372.7
clk: ungated registers                   1470   10         10.0  10   326.3             348.9  379.0
hclk: clock gates                        4      2          2.0   2    67.7              68.0   68.4
hclk: u_ahb_slave, gated                 47     5          5.0   5    133.4             137.1  138.9
hclk: u_bridge, gated                    47     5          5.0   5    134.2             137.3  139.4
hclk: ungated registers                  17     5          5.0   5    135.5             136.2  137.2
=======================================  =====  =========  ====  ===  ================  =====  =====

Tree cells by level from the pin
--------------------------------

==========  =====  ===================================================================================  ==================================================================  ==========  ====  ===
Port level  Cells  Masters                                                                              Names                                                               Fanout min  mean  max
==========  =====  ===================================================================================  ==================================================================  ==========  ====  ===
clk 1       1      BUFx12 1                                                                             other 1                                                             2           2.0   2
clk 2       2      BUFx12 2                                                                             delaybuf 1, clkbuf 1                                                1           1.5   2
clk 3       3      BUFx12 3                                                                             delaybuf 1, clkbuf 2                                                1           1.7   2
clk 4       5      BUFx12 5                                                                             clkbuf 5                                                            1           2.4   3
clk 5       12     BUFx12 12                                                                            clkbuf 8, delaybuf 4                                                1           2.8   4
clk 6       33     BUFx12 20, BUFx2 13                                                                  clkbuf 10, delaybuf 10, clkbal_buf 13                               1           1.7   4
clk 7       56     BUFx12 19, BUFx2 14, ICGx3 21, BUFx8 2                                               clkbuf 5, delaybuf 14, clkbal_buf 14, clock gate 21, sram_clkbuf 2  1           1.4   6
clk 8       75     BUFx12 37, BUFx2 5, BUFx8 10, ICGx3 23                                               clkbuf 29, clkbal_buf 5, delaybuf 8, sram_clkbuf 10, clock gate 23  1           2.4   8
clk 9       167    BUFx12 153, ICGx3 9, BUFx2 5                                                         clkbuf 151, clock gate 9, clkbal_buf 5, delaybuf 2                  1           4.2   16
clk 10      692    BUFx6f 168, BUFx4f 54, BUFx4 243, BUFx10 7, BUFx12 173, BUFx8 24, ICGx3 22, BUFx2 1  clkbuf 663, clock gate 22, clkbal_buf 1, clkslew_buf 5, delaybuf 1  1           9.3   20
clk 11      541    BUFx4 337, BUFx12 64, ICGx3 3, BUFx6f 109, BUFx4f 18, BUFx8 7, BUFx10 3              clkbuf 535, clock gate 3, clkslew_buf 3                             1           7.7   20
clk 12      158    BUFx4 137, BUFx12 3, BUFx6f 16, BUFx8 1, BUFx4f 1                                    clkbuf 158                                                          1           5.6   20
clk 13      8      BUFx4 8                                                                              clkbuf 8                                                            1           4.2   7
hclk 1      2      BUFx12 2                                                                             clkbuf 1, delaybuf 1                                                1           1.5   2
hclk 2      3      BUFx12 3                                                                             clkbuf 2, delaybuf 1                                                1           1.7   2
hclk 3      5      ICGx3 4, BUFx12 1                                                                    clock gate 4, clkbuf 1                                              1           1.0   1
hclk 4      5      BUFx12 5                                                                             clkbuf 5                                                            4           5.6   8
hclk 5      28     BUFx4 28                                                                             clkbuf 28                                                           2           4.0   6
==========  =====  ===================================================================================  ==================================================================  ==========  ====  ===

Delay, balancing and other added cells
--------------------------------------

============  =====  =========  ================================================================================================================
Name          Cells  Masters    Reason
============  =====  =========  ================================================================================================================
delaybuf      43     BUFx12 43  the tree builder's delay buffers, which bring a branch up to the latency of the latest
clk_root_buf  1      BUFx12 1   a root buffer beside the clk pin, which takes the wire to the tree's root from the port's driver (tree_plan.tcl)
clkbal_buf    38     BUFx2 38   ahead of a clock gate whose branch was early against the ungated mean (clock_balance.tcl, step 1)
clkslew_buf   8      BUFx12 8   beside register clock pins over 45 ps of slew at SS (clock_balance.tcl, step 2)
sram_clkbuf   12     BUFx8 12   beside an SRAM's clock pin, three levels up the register tree (cts.tcl)
portclk_buf   0                 a port register's own buffer, to bring it within the window of the mean (port_clock.tcl)
============  =====  =========  ================================================================================================================
