Timing of 6_eco at 1000 ps for hand-off (not a sign-off result)
===============================================================

These tables give the slack of ``build/flow/6_eco.odb`` in both modes at every corner, with ``clk``
at 1000 ps in func, for the chip's team. They are a report, not a check. The ``signoff`` command
judges timing, and nothing here says that the block passes.

Each mode and corner had an OpenROAD session of its own with the corner's Liberty, propagated clocks
and the SDC's 5% OCV. The mode's SDC was read after the parasitics, so that the port budgets count
from the same mean-arrival register as in sign-off. The SRAMs have typical views only and carry the
SDC's 10% derate, so paths through them are estimates. In shift the clock gates are held open, and
OpenSTA would then pass no rising edge through them, so the sessions read the sequential libraries
without the condition on the gates' falling arc and time the gated registers too.

The tables were made in a checkout at commit bb45b4d, clean apart from runs/signoff.csv, which the
sign-off record of this run wrote. Slack and TNS are in ps, for the endpoints that each clock
captures, and the failing counts are of endpoints with negative slack.

Slack
-----

=====  ======  =====  =========  =========  =============  ========  ========  ============
Mode   Corner  Clock  Setup WNS  Setup TNS  Setup failing  Hold WNS  Hold TNS  Hold failing
=====  ======  =====  =========  =========  =============  ========  ========  ============
func   SS      clk    55.7       0.0        0              11.6      0.0       0
func   SS      hclk   608.6      0.0        0              27.6      0.0       0
func   TT      clk    224.5      0.0        0              10.1      0.0       0
func   TT      hclk   727.2      0.0        0              14.4      0.0       0
func   FF      clk    293.0      0.0        0              5.7       0.0       0
func   FF      hclk   792.1      0.0        0              6.4       0.0       0
shift  SS      clk    115.2      0.0        0              11.6      0.0       0
shift  SS      hclk   608.6      0.0        0              27.6      0.0       0
shift  TT      clk    339.0      0.0        0              10.1      0.0       0
shift  TT      hclk   706.5      0.0        0              14.4      0.0       0
shift  FF      clk    458.7      0.0        0              5.7       0.0       0
shift  FF      hclk   750.4      0.0        0              6.4       0.0       0
=====  ======  =====  =========  =========  =============  ========  ========  ============

Each session's parasitics, and the endpoints that no constraint reached:

=====  ======  ==========================================  =======================
Mode   Corner  Parasitics                                  Unconstrained endpoints
=====  ======  ==========================================  =======================
func   SS      build/signoff/aulla_ftm/parasitics/SS.spef  1
func   TT      build/signoff/aulla_ftm/parasitics/TT.spef  1
func   FF      build/signoff/aulla_ftm/parasitics/FF.spef  1
shift  SS      build/signoff/aulla_ftm/parasitics/SS.spef  2
shift  TT      build/signoff/aulla_ftm/parasitics/TT.spef  2
shift  FF      build/signoff/aulla_ftm/parasitics/FF.spef  2
=====  ======  ==========================================  =======================

Worst paths
-----------

These are the worst setup and hold paths of each mode and corner, from ``report_checks -format
full_clock_expanded -fields {slew cap} -digits 1``, with the middle of each clock tree left out.
The columns are capacitance (fF), slew (ps), delay (ps) and time (ps).

func at SS, setup
~~~~~~~~~~~~~~~~~

::

    Startpoint: u_reset_sync.stage2$_DFF_P_
                (rising edge-triggered flip-flop clocked by clk)
    Endpoint: u_port0.u_bank_access.u_seq_addr_gate.u_icg
              (rising clock gating-check end-point clocked by clk)
    Path Group: clk
    Path Type: max

       Cap   Slew  Delay   Time   Description
    -------------------------------------------------------------------
                     0.0    0.0   clock clk (rise edge)
                     0.0    0.0   clock source latency
       1.5   17.0    5.8    5.8 ^ clk (in)
                                  (8 clock tree cells left out)
      12.3   30.9   53.2  327.6 ^ clkbuf_leaf_1_clk_regs/Y (BUFx6f_ASAP7_75t_L)
             31.0    1.0  328.6 ^ u_reset_sync.stage2$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
       3.3   52.8   81.3  409.9 ^ u_reset_sync.stage2$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
      16.1   90.5   62.4  472.3 ^ _33289_/Y (OA21x2_ASAP7_75t_SL)
       5.1   27.0    9.9  482.2 v _33291_/Y (INVx13_ASAP7_75t_SL)
      95.6   43.2   32.5  514.6 v reset_buf_109/Y (BUFx16f_ASAP7_75t_SL)
      20.7   31.9  109.8  624.5 v reset_buf_102/Y (BUFx12f_ASAP7_75t_SL)
      14.7   35.5   39.6  664.1 v reset_buf_48/Y (BUFx4f_ASAP7_75t_SL)
      17.8   78.4   55.1  719.1 v _33329_/Y (AND2x2_ASAP7_75t_SL)
       6.7   88.8   60.3  779.4 ^ _44011_/Y (NAND2x1_ASAP7_75t_SL)
      20.0   68.3   59.2  838.6 ^ _47055_/Y (OR2x4_ASAP7_75t_SL)
       0.4   21.9   31.0  869.7 v _47109_/Y (NAND2x1_ASAP7_75t_R)
       0.7   23.7   37.0  906.7 v _47110_/Y (OA211x2_ASAP7_75t_SL)
       4.1   39.4   35.5  942.2 v _47111_/Y (AO21x1_ASAP7_75t_SL)
       0.7   15.3   49.3  991.5 v _28597_/Y (XNOR2x2_ASAP7_75t_R)
       1.0   19.0   33.5 1025.0 v _28601_/Y (OR4x1_ASAP7_75t_SL)
       1.9   30.0   50.0 1075.0 v _28602_/Y (OR5x1_ASAP7_75t_SL)
       2.9   27.3   32.3 1107.3 v _28605_/Y (AO21x1_ASAP7_75t_SL)
             27.3    0.6 1107.9 v u_port0.u_bank_access.u_seq_addr_gate.u_icg/ENA (ICGx3_ASAP7_75t_SL)
                         1107.9   data arrival time

                  1000.0 1000.0   clock clk (rise edge)
                     0.0 1000.0   clock source latency
       1.2   14.9    4.3 1004.3 ^ clk (in)
                                  (7 clock tree cells left out)
       8.1   16.4   22.8 1221.4 ^ clkbuf_leaf_14_clk/Y (BUFx12_ASAP7_75t_SL)
             16.5    0.8 1222.2 ^ u_port0.u_bank_access.u_seq_addr_gate.u_icg/CLK (ICGx3_ASAP7_75t_SL)
                   -30.0 1192.2   clock uncertainty
                     4.4 1196.6   clock reconvergence pessimism
                   -33.0 1163.6   library setup time
                         1163.6   data required time
    -------------------------------------------------------------------
                         1163.6   data required time
                         -1107.9   data arrival time
    -------------------------------------------------------------------
                           55.7   slack (MET)

func at SS, hold
~~~~~~~~~~~~~~~~

::

    Startpoint: scan_in[13] (input port clocked by clk)
    Endpoint: u_bridge.op_wdata[6]$_DFF_P_
              (rising edge-triggered flip-flop clocked by clk)
    Path Group: clk
    Path Type: min

       Cap   Slew  Delay   Time   Description
    -------------------------------------------------------------------
                     0.0    0.0   clock clk (rise edge)
                     0.0    0.0   clock source latency
       1.2   14.9    4.3    4.3 ^ clk (in)
                                  (8 clock tree cells left out)
      12.7   31.3   28.9  284.4 ^ clkbuf_leaf_2_u_port1.u_egress.g_stage[7].u_gate.gated_clk/Y (BUFx6f_ASAP7_75t_L)
             31.5    1.3  285.7 ^ u_port1.u_egress.g_stage[7].data[164]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                     0.0  285.7 v input external delay
       0.6   10.8    1.9  287.6 v scan_in[13] (in)
      20.5  105.2   40.6  328.2 v input8993/Y (BUFx2_ASAP7_75t_L)
            138.4   30.1  358.3 v u_bridge.op_wdata[6]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
                          358.3   data arrival time

                     0.0    0.0   clock clk (rise edge)
                     0.0    0.0   clock source latency
       1.5   17.0    5.8    5.8 ^ clk (in)
                                  (8 clock tree cells left out)
       6.2   27.4   38.6  328.8 ^ clkbuf_3_7_0_u_bridge.op_clk/Y (BUFx4_ASAP7_75t_L)
             27.9    2.1  331.0 ^ u_bridge.op_wdata[6]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                    10.0  341.0   clock uncertainty
                     0.0  341.0   clock reconvergence pessimism
                     5.7  346.6   library hold time
                          346.6   data required time
    -------------------------------------------------------------------
                          346.6   data required time
                         -358.3   data arrival time
    -------------------------------------------------------------------
                           11.6   slack (MET)

func at TT, setup
~~~~~~~~~~~~~~~~~

::

    Startpoint: pass_in[381] (input port clocked by clk)
    Endpoint: u_pass_through.first_stage[381]$_DFF_P_
              (rising edge-triggered flip-flop clocked by clk)
    Path Group: clk
    Path Type: max

       Cap   Slew  Delay   Time   Description
    -------------------------------------------------------------------
                     0.0    0.0   clock clk (rise edge)
                     0.0    0.0   clock source latency
       1.6   11.3    4.1    4.1 ^ clk (in)
                                  (8 clock tree cells left out)
      15.2   25.3   39.5  258.2 ^ clkbuf_leaf_12_u_port0.u_egress.g_stage[2].u_gate.gated_clk/Y (BUFx6f_ASAP7_75t_L)
             25.4    1.2  259.4 ^ u_port0.u_egress.g_stage[2].keep[11]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                   500.0  759.4 v input external delay
       1.2    8.6    2.7  762.1 v pass_in[381] (in)
       5.4   72.0   97.6  859.7 v hold12210/Y (HB4xp67_ASAP7_75t_R)
       4.2   19.7   37.4  897.1 v input8723/Y (BUFx2_ASAP7_75t_L)
       1.0   23.7   74.0  971.2 v hold12211/Y (HB4xp67_ASAP7_75t_R)
             23.7    0.1  971.3 v u_pass_through.first_stage[381]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                          971.3   data arrival time

                  1000.0 1000.0   clock clk (rise edge)
                     0.0 1000.0   clock source latency
       1.3   10.1    3.0 1003.0 ^ clk (in)
                                  (8 clock tree cells left out)
       9.6   23.5   45.1 1235.6 ^ clkbuf_leaf_63_clk_regs/Y (BUFx4f_ASAP7_75t_L)
             23.7    1.2 1236.7 ^ u_pass_through.first_stage[381]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                   -30.0 1206.7   clock uncertainty
                     0.0 1206.7   clock reconvergence pessimism
                   -10.9 1195.8   library setup time
                         1195.8   data required time
    -------------------------------------------------------------------
                         1195.8   data required time
                         -971.3   data arrival time
    -------------------------------------------------------------------
                          224.5   slack (MET)

func at TT, hold
~~~~~~~~~~~~~~~~

::

    Startpoint: scan_in[13] (input port clocked by clk)
    Endpoint: u_bridge.op_wdata[6]$_DFF_P_
              (rising edge-triggered flip-flop clocked by clk)
    Path Group: clk
    Path Type: min

       Cap   Slew  Delay   Time   Description
    -------------------------------------------------------------------
                     0.0    0.0   clock clk (rise edge)
                     0.0    0.0   clock source latency
       1.3   10.1    3.0    3.0 ^ clk (in)
                                  (8 clock tree cells left out)
      13.2   22.5   34.1  225.3 ^ clkbuf_leaf_12_u_port0.u_egress.g_stage[2].u_gate.gated_clk/Y (BUFx6f_ASAP7_75t_L)
             22.6    1.0  226.3 ^ u_port0.u_egress.g_stage[2].keep[11]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                     0.0  226.3 v input external delay
       0.6    6.9    1.3  227.6 v scan_in[13] (in)
      20.6   75.0   24.5  252.1 v input8993/Y (BUFx2_ASAP7_75t_L)
            117.2   29.9  282.0 v u_bridge.op_wdata[6]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
                          282.0   data arrival time

                     0.0    0.0   clock clk (rise edge)
                     0.0    0.0   clock source latency
       1.6   11.3    4.1    4.1 ^ clk (in)
                                  (8 clock tree cells left out)
       6.4   19.4   28.5  258.3 ^ clkbuf_3_7_0_u_bridge.op_clk/Y (BUFx4_ASAP7_75t_L)
             20.1    2.2  260.5 ^ u_bridge.op_wdata[6]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                    10.0  270.5   clock uncertainty
                     0.0  270.5   clock reconvergence pessimism
                     1.3  271.8   library hold time
                          271.8   data required time
    -------------------------------------------------------------------
                          271.8   data required time
                         -282.0   data arrival time
    -------------------------------------------------------------------
                           10.1   slack (MET)

func at FF, setup
~~~~~~~~~~~~~~~~~

::

    Startpoint: pass_in[388] (input port clocked by clk)
    Endpoint: u_pass_through.first_stage[388]$_DFF_P_
              (rising edge-triggered flip-flop clocked by clk)
    Path Group: clk
    Path Type: max

       Cap   Slew  Delay   Time   Description
    -------------------------------------------------------------------
                     0.0    0.0   clock clk (rise edge)
                     0.0    0.0   clock source latency
       1.7    8.5    3.0    3.0 ^ clk (in)
                                  (8 clock tree cells left out)
       5.7   13.6   20.9  217.7 ^ clkbuf_3_0__f_u_regs.request_clk/Y (BUFx4_ASAP7_75t_L)
             16.0    3.2  220.9 ^ u_regs.reg_addr[5]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                   500.0  720.9 v input external delay
       1.3    6.8    2.3  723.2 v pass_in[388] (in)
       4.7   47.4   65.8  789.0 v hold12384/Y (HB4xp67_ASAP7_75t_R)
       5.3   17.5   26.1  815.1 v input8730/Y (BUFx2_ASAP7_75t_L)
       1.1   18.1   54.9  869.9 v hold12385/Y (HB4xp67_ASAP7_75t_R)
             18.1    0.2  870.1 v u_pass_through.first_stage[388]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                          870.1   data arrival time

                  1000.0 1000.0   clock clk (rise edge)
                     0.0 1000.0   clock source latency
       1.5    7.6    2.3 1002.3 ^ clk (in)
                                  (8 clock tree cells left out)
      10.7   19.0   38.7 1201.6 ^ clkbuf_leaf_63_clk_regs/Y (BUFx4f_ASAP7_75t_L)
             19.0    0.5 1202.1 ^ u_pass_through.first_stage[388]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                   -30.0 1172.1   clock uncertainty
                     0.0 1172.1   clock reconvergence pessimism
                    -8.9 1163.1   library setup time
                         1163.1   data required time
    -------------------------------------------------------------------
                         1163.1   data required time
                         -870.1   data arrival time
    -------------------------------------------------------------------
                          293.0   slack (MET)

func at FF, hold
~~~~~~~~~~~~~~~~

::

    Startpoint: u_port1.u_egress.input_data[169]$_DFF_P_
                (rising edge-triggered flip-flop clocked by clk)
    Endpoint: u_port1.u_egress.g_stage[2].data[169]$_DFF_P_
              (rising edge-triggered flip-flop clocked by clk)
    Path Group: clk
    Path Type: min

       Cap   Slew  Delay   Time   Description
    -------------------------------------------------------------------
                     0.0    0.0   clock clk (rise edge)
                     0.0    0.0   clock source latency
       1.5    7.6    2.3    2.3 ^ clk (in)
                                  (9 clock tree cells left out)
      10.8   14.2   16.4  191.6 ^ clkbuf_leaf_3_u_port1.u_egress.u_input_gate.gated_clk/Y (BUFx6f_ASAP7_75t_L)
             14.7    1.4  193.1 ^ u_port1.u_egress.input_data[169]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
       1.4   15.1   31.6  224.7 ^ u_port1.u_egress.input_data[169]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
       0.6    7.0    6.1  230.8 v _39064_/Y (INVx1_ASAP7_75t_R)
              7.0    0.0  230.9 v u_port1.u_egress.g_stage[2].data[169]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                          230.9   data arrival time

                     0.0    0.0   clock clk (rise edge)
                     0.0    0.0   clock source latency
       1.7    8.5    3.0    3.0 ^ clk (in)
                                  (8 clock tree cells left out)
      14.2   18.1   25.5  215.8 ^ clkbuf_leaf_4_u_port1.u_egress.g_stage[2].u_gate.gated_clk/Y (BUFx6f_ASAP7_75t_L)
             20.8    3.8  219.7 ^ u_port1.u_egress.g_stage[2].data[169]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                    10.0  229.7   clock uncertainty
                   -11.2  218.5   clock reconvergence pessimism
                     6.7  225.2   library hold time
                          225.2   data required time
    -------------------------------------------------------------------
                          225.2   data required time
                         -230.9   data arrival time
    -------------------------------------------------------------------
                            5.7   slack (MET)

shift at SS, setup
~~~~~~~~~~~~~~~~~~

::

    Startpoint: rst_n (input port)
    Endpoint: u_port0.u_bank_access.seq_ce[0]$_SDFF_PN0_
              (rising edge-triggered flip-flop clocked by clk)
    Path Group: path delay
    Path Type: max

       Cap   Slew  Delay   Time   Description
    -------------------------------------------------------------------
                     0.0    0.0 v input external delay
       0.7   11.3    2.5    2.5 v rst_n (in)
       4.5   22.6   26.0   28.5 v input8987/Y (BUFx2_ASAP7_75t_SL)
       8.7   59.2   26.9   55.4 ^ _33288_/Y (NAND2x2_ASAP7_75t_SL)
       9.5   25.0   35.5   90.9 ^ wire11550/Y (BUFx6f_ASAP7_75t_SL)
      12.4   29.1   34.4  125.3 ^ wire11549/Y (BUFx6f_ASAP7_75t_SL)
      16.1   90.5   68.9  194.2 ^ _33289_/Y (OA21x2_ASAP7_75t_SL)
       5.1   27.0    9.9  204.1 v _33291_/Y (INVx13_ASAP7_75t_SL)
      95.6   43.2   32.5  236.5 v reset_buf_109/Y (BUFx16f_ASAP7_75t_SL)
      20.7   31.9  109.8  346.3 v reset_buf_102/Y (BUFx12f_ASAP7_75t_SL)
      14.7   35.5   39.6  385.9 v reset_buf_48/Y (BUFx4f_ASAP7_75t_SL)
      17.8   78.4   55.1  441.0 v _33329_/Y (AND2x2_ASAP7_75t_SL)
       6.7   88.8   60.3  501.3 ^ _44011_/Y (NAND2x1_ASAP7_75t_SL)
      20.0   68.3   59.2  560.5 ^ _47055_/Y (OR2x4_ASAP7_75t_SL)
       0.4   21.9   31.0  591.5 v _47109_/Y (NAND2x1_ASAP7_75t_R)
       0.7   23.7   37.0  628.6 v _47110_/Y (OA211x2_ASAP7_75t_SL)
       4.1   39.4   35.5  664.1 v _47111_/Y (AO21x1_ASAP7_75t_SL)
       0.7   15.3   49.3  713.4 v _28597_/Y (XNOR2x2_ASAP7_75t_R)
       1.0   19.0   33.5  746.9 v _28601_/Y (OR4x1_ASAP7_75t_SL)
       1.9   30.0   50.0  796.9 v _28602_/Y (OR5x1_ASAP7_75t_SL)
       2.9   27.3   32.3  829.2 v _28605_/Y (AO21x1_ASAP7_75t_SL)
       0.7   18.9   39.3  868.4 v _28607_/Y (OA211x2_ASAP7_75t_SL)
             18.9    0.0  868.5 v u_port0.u_bank_access.seq_ce[0]$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_L)
                          868.5   data arrival time

                  1000.0 1000.0   max_delay
                   -16.3  983.7   library setup time
                          983.7   data required time
    -------------------------------------------------------------------
                          983.7   data required time
                         -868.5   data arrival time
    -------------------------------------------------------------------
                          115.2   slack (MET)

shift at SS, hold
~~~~~~~~~~~~~~~~~

::

    Startpoint: scan_in[13] (input port clocked by clk)
    Endpoint: u_bridge.op_wdata[6]$_DFF_P_
              (rising edge-triggered flip-flop clocked by clk)
    Path Group: clk
    Path Type: min

       Cap   Slew  Delay   Time   Description
    -------------------------------------------------------------------
                     0.0    0.0   clock clk (rise edge)
                     0.0    0.0   clock source latency
       1.2   14.9    4.3    4.3 ^ clk (in)
                                  (8 clock tree cells left out)
      12.7   31.3   28.9  284.4 ^ clkbuf_leaf_2_u_port1.u_egress.g_stage[7].u_gate.gated_clk/Y (BUFx6f_ASAP7_75t_L)
             31.5    1.3  285.7 ^ u_port1.u_egress.g_stage[7].data[164]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                     0.0  285.7 v input external delay
       0.6   10.8    1.9  287.6 v scan_in[13] (in)
      20.5  105.2   40.6  328.2 v input8993/Y (BUFx2_ASAP7_75t_L)
            138.4   30.1  358.3 v u_bridge.op_wdata[6]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
                          358.3   data arrival time

                     0.0    0.0   clock clk (rise edge)
                     0.0    0.0   clock source latency
       1.5   17.0    5.8    5.8 ^ clk (in)
                                  (8 clock tree cells left out)
       6.2   27.4   38.6  328.8 ^ clkbuf_3_7_0_u_bridge.op_clk/Y (BUFx4_ASAP7_75t_L)
             27.9    2.1  331.0 ^ u_bridge.op_wdata[6]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                    10.0  341.0   clock uncertainty
                     0.0  341.0   clock reconvergence pessimism
                     5.7  346.6   library hold time
                          346.6   data required time
    -------------------------------------------------------------------
                          346.6   data required time
                         -358.3   data arrival time
    -------------------------------------------------------------------
                           11.6   slack (MET)

shift at TT, setup
~~~~~~~~~~~~~~~~~~

::

    Startpoint: rst_n (input port)
    Endpoint: u_port0.u_bank_access.seq_ce[0]$_SDFF_PN0_
              (rising edge-triggered flip-flop clocked by clk)
    Path Group: path delay
    Path Type: max

       Cap   Slew  Delay   Time   Description
    -------------------------------------------------------------------
                     0.0    0.0 v input external delay
       0.8    7.3    1.7    1.7 v rst_n (in)
       4.8   17.3   18.7   20.4 v input8987/Y (BUFx2_ASAP7_75t_SL)
       8.8   41.1   17.9   38.3 ^ _33288_/Y (NAND2x2_ASAP7_75t_SL)
       9.6   16.5   27.6   65.9 ^ wire11550/Y (BUFx6f_ASAP7_75t_SL)
      12.4   19.6   27.1   93.0 ^ wire11549/Y (BUFx6f_ASAP7_75t_SL)
      16.9   64.4   52.1  145.1 ^ _33289_/Y (OA21x2_ASAP7_75t_SL)
       5.3   18.8    7.7  152.8 v _33291_/Y (INVx13_ASAP7_75t_SL)
      97.1   21.2   23.6  176.4 v reset_buf_109/Y (BUFx16f_ASAP7_75t_SL)
      21.2   24.9  100.8  277.2 v reset_buf_102/Y (BUFx12f_ASAP7_75t_SL)
      15.3   27.5   30.2  307.4 v reset_buf_48/Y (BUFx4f_ASAP7_75t_SL)
      17.9   58.6   39.6  347.0 v _33329_/Y (AND2x2_ASAP7_75t_SL)
       7.0   63.1   42.7  389.7 ^ _44011_/Y (NAND2x1_ASAP7_75t_SL)
      21.1   49.0   41.1  430.8 ^ _47055_/Y (OR2x4_ASAP7_75t_SL)
       0.5   15.3   24.3  455.1 v _47109_/Y (NAND2x1_ASAP7_75t_R)
       0.7   16.0   26.8  481.9 v _47110_/Y (OA211x2_ASAP7_75t_SL)
       4.3   29.2   25.3  507.3 v _47111_/Y (AO21x1_ASAP7_75t_SL)
       0.8    9.7   33.8  541.0 v _28597_/Y (XNOR2x2_ASAP7_75t_R)
       1.1   13.1   22.9  563.9 v _28601_/Y (OR4x1_ASAP7_75t_SL)
       2.0   21.0   35.3  599.2 v _28602_/Y (OR5x1_ASAP7_75t_SL)
       3.0   20.6   23.3  622.5 v _28605_/Y (AO21x1_ASAP7_75t_SL)
       0.7   13.2   28.8  651.2 v _28607_/Y (OA211x2_ASAP7_75t_SL)
             13.2    0.1  651.3 v u_port0.u_bank_access.seq_ce[0]$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_L)
                          651.3   data arrival time

                  1000.0 1000.0   max_delay
                    -9.7  990.3   library setup time
                          990.3   data required time
    -------------------------------------------------------------------
                          990.3   data required time
                         -651.3   data arrival time
    -------------------------------------------------------------------
                          339.0   slack (MET)

shift at TT, hold
~~~~~~~~~~~~~~~~~

::

    Startpoint: scan_in[13] (input port clocked by clk)
    Endpoint: u_bridge.op_wdata[6]$_DFF_P_
              (rising edge-triggered flip-flop clocked by clk)
    Path Group: clk
    Path Type: min

       Cap   Slew  Delay   Time   Description
    -------------------------------------------------------------------
                     0.0    0.0   clock clk (rise edge)
                     0.0    0.0   clock source latency
       1.3   10.1    3.0    3.0 ^ clk (in)
                                  (8 clock tree cells left out)
      13.2   22.5   34.1  225.3 ^ clkbuf_leaf_12_u_port0.u_egress.g_stage[2].u_gate.gated_clk/Y (BUFx6f_ASAP7_75t_L)
             22.6    1.0  226.3 ^ u_port0.u_egress.g_stage[2].keep[11]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                     0.0  226.3 v input external delay
       0.6    6.9    1.3  227.6 v scan_in[13] (in)
      20.6   75.0   24.5  252.1 v input8993/Y (BUFx2_ASAP7_75t_L)
            117.2   29.9  282.0 v u_bridge.op_wdata[6]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
                          282.0   data arrival time

                     0.0    0.0   clock clk (rise edge)
                     0.0    0.0   clock source latency
       1.6   11.3    4.1    4.1 ^ clk (in)
                                  (8 clock tree cells left out)
       6.4   19.4   28.5  258.3 ^ clkbuf_3_7_0_u_bridge.op_clk/Y (BUFx4_ASAP7_75t_L)
             20.1    2.2  260.5 ^ u_bridge.op_wdata[6]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                    10.0  270.5   clock uncertainty
                     0.0  270.5   clock reconvergence pessimism
                     1.3  271.8   library hold time
                          271.8   data required time
    -------------------------------------------------------------------
                          271.8   data required time
                         -282.0   data arrival time
    -------------------------------------------------------------------
                           10.1   slack (MET)

shift at FF, setup
~~~~~~~~~~~~~~~~~~

::

    Startpoint: rst_n (input port)
    Endpoint: u_port0.u_bank_access.seq_ce[0]$_SDFF_PN0_
              (rising edge-triggered flip-flop clocked by clk)
    Path Group: path delay
    Path Type: max

       Cap   Slew  Delay   Time   Description
    -------------------------------------------------------------------
                     0.0    0.0 v input external delay
       0.8    5.3    1.3    1.3 v rst_n (in)
       5.3   14.6   14.7   16.1 v input8987/Y (BUFx2_ASAP7_75t_SL)
       8.9   31.3   12.7   28.8 ^ _33288_/Y (NAND2x2_ASAP7_75t_SL)
       9.7   11.2   23.5   52.3 ^ wire11550/Y (BUFx6f_ASAP7_75t_SL)
      12.5   14.2   23.2   75.5 ^ wire11549/Y (BUFx6f_ASAP7_75t_SL)
      18.2   51.4   42.7  118.2 ^ _33289_/Y (OA21x2_ASAP7_75t_SL)
       5.6   16.6    6.5  124.7 v _33291_/Y (INVx13_ASAP7_75t_SL)
      99.5   15.6   19.4  144.1 v reset_buf_109/Y (BUFx16f_ASAP7_75t_SL)
      22.0   22.6   95.5  239.6 v reset_buf_102/Y (BUFx12f_ASAP7_75t_SL)
      16.2   23.2   25.1  264.6 v reset_buf_48/Y (BUFx4f_ASAP7_75t_SL)
      18.2   46.6   30.7  295.4 v _33329_/Y (AND2x2_ASAP7_75t_SL)
       7.5   50.1   32.8  328.2 ^ _44011_/Y (NAND2x1_ASAP7_75t_SL)
      22.8   39.0   31.5  359.7 ^ _47055_/Y (OR2x4_ASAP7_75t_SL)
       0.6   24.5   15.4  375.1 v _47091_/Y (NAND2x1_ASAP7_75t_SL)
       0.8   13.3   24.7  399.8 v _47092_/Y (OA211x2_ASAP7_75t_SL)
       4.6   24.5   19.8  419.6 v _47093_/Y (AO21x1_ASAP7_75t_SL)
       0.9    7.3   24.9  444.5 v _28599_/Y (XNOR2x2_ASAP7_75t_R)
       1.1   10.5   19.5  464.0 v _28601_/Y (OR4x1_ASAP7_75t_SL)
       2.2   16.8   27.2  491.1 v _28602_/Y (OR5x1_ASAP7_75t_SL)
       3.2   17.1   18.3  509.4 v _28605_/Y (AO21x1_ASAP7_75t_SL)
       0.8   11.2   23.3  532.7 v _28607_/Y (OA211x2_ASAP7_75t_SL)
             11.2    0.1  532.8 v u_port0.u_bank_access.seq_ce[0]$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_L)
                          532.8   data arrival time

                  1000.0 1000.0   max_delay
                    -8.5  991.5   library setup time
                          991.5   data required time
    -------------------------------------------------------------------
                          991.5   data required time
                         -532.8   data arrival time
    -------------------------------------------------------------------
                          458.7   slack (MET)

shift at FF, hold
~~~~~~~~~~~~~~~~~

::

    Startpoint: u_port1.u_egress.input_data[169]$_DFF_P_
                (rising edge-triggered flip-flop clocked by clk)
    Endpoint: u_port1.u_egress.g_stage[2].data[169]$_DFF_P_
              (rising edge-triggered flip-flop clocked by clk)
    Path Group: clk
    Path Type: min

       Cap   Slew  Delay   Time   Description
    -------------------------------------------------------------------
                     0.0    0.0   clock clk (rise edge)
                     0.0    0.0   clock source latency
       1.5    7.6    2.3    2.3 ^ clk (in)
                                  (9 clock tree cells left out)
      10.8   14.2   16.4  191.6 ^ clkbuf_leaf_3_u_port1.u_egress.u_input_gate.gated_clk/Y (BUFx6f_ASAP7_75t_L)
             14.7    1.4  193.1 ^ u_port1.u_egress.input_data[169]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
       1.4   15.1   31.6  224.7 ^ u_port1.u_egress.input_data[169]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
       0.6    7.0    6.1  230.8 v _39064_/Y (INVx1_ASAP7_75t_R)
              7.0    0.0  230.9 v u_port1.u_egress.g_stage[2].data[169]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                          230.9   data arrival time

                     0.0    0.0   clock clk (rise edge)
                     0.0    0.0   clock source latency
       1.7    8.5    3.0    3.0 ^ clk (in)
                                  (8 clock tree cells left out)
      14.2   18.1   25.5  215.8 ^ clkbuf_leaf_4_u_port1.u_egress.g_stage[2].u_gate.gated_clk/Y (BUFx6f_ASAP7_75t_L)
             20.8    3.8  219.7 ^ u_port1.u_egress.g_stage[2].data[169]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                    10.0  229.7   clock uncertainty
                   -11.2  218.5   clock reconvergence pessimism
                     6.7  225.2   library hold time
                          225.2   data required time
    -------------------------------------------------------------------
                          225.2   data required time
                         -230.9   data arrival time
    -------------------------------------------------------------------
                            5.7   slack (MET)
