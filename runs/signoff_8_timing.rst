Timing of 6_eco for hand-off (not a sign-off result)
====================================================

Written by ``make timing-tables`` (``flow/scripts/timing_tables.tcl`` and ``scripts/timing_tables.py``) in run
``signoff_8``, the release run of release 1.1, on its ``6_eco``, and copied here unchanged below this line.

These tables give the slack of ``build/flow/6_eco.odb`` in both modes at every corner, for the
chip's team. They are a report, not a check. The ``signoff`` command judges timing, and nothing here
says that the block passes.

Each mode and corner had an OpenROAD session of its own with the corner's Liberty, propagated clocks
and the SDC's 5% OCV. The mode's SDC was read after the parasitics, so that the port budgets count
from the same mean-arrival register as in sign-off. The SRAMs have typical views only and carry the
SDC's 10% derate, so paths through them are estimates. In shift the clock gates are held open, and
OpenSTA would then pass no rising edge through them, so the sessions read the sequential libraries
without the condition on the gates' falling arc and time the gated registers too.

The tables were made in a checkout at commit ``21e8c31``. Slack and TNS are in ps, for the endpoints
that each clock captures, and the failing counts are of endpoints with negative slack.

Slack
-----

=====  ======  =====  =========  =========  =============  ========  ========  ============
Mode   Corner  Clock  Setup WNS  Setup TNS  Setup failing  Hold WNS  Hold TNS  Hold failing
=====  ======  =====  =========  =========  =============  ========  ========  ============
func   SS      clk    23.4       0.0        0              3.1       0.0       0
func   SS      hclk   429.7      0.0        0              19.9      0.0       0
func   TT      clk    215.4      0.0        0              6.5       0.0       0
func   TT      hclk   563.7      0.0        0              15.5      0.0       0
func   FF      clk    291.2      0.0        0              1.9       0.0       0
func   FF      hclk   639.2      0.0        0              8.4       0.0       0
shift  SS      clk    158.7      0.0        0              3.1       0.0       0
shift  SS      hclk   453.6      0.0        0              19.9      0.0       0
shift  TT      clk    376.6      0.0        0              6.5       0.0       0
shift  TT      hclk   579.7      0.0        0              15.5      0.0       0
shift  FF      clk    495.1      0.0        0              1.9       0.0       0
shift  FF      hclk   650.6      0.0        0              8.4       0.0       0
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

    Startpoint: u_port1.u_bucket_update.operand_lane[0]$_DFF_P_
                (rising edge-triggered flip-flop clocked by clk)
    Endpoint: u_port1.u_bucket_update.result[63]$_DFF_P_
              (rising edge-triggered flip-flop clocked by clk)
    Path Group: clk
    Path Type: max

       Cap   Slew  Delay   Time   Description
    -------------------------------------------------------------------
                     0.0    0.0   clock clk (rise edge)
                     0.0    0.0   clock source latency
      21.4  179.3   94.9   94.9 ^ clk (in)
                                  (11 clock tree cells left out)
       0.7   10.1   23.9  515.6 ^ clkbuf_1_1__f_u_port1.u_bucket_update.operand_clk/Y (BUFx12_ASAP7_75t_L)
             10.1    0.1  515.7 ^ u_port1.u_bucket_update.operand_lane[0]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
       1.6   33.1   63.7  579.4 v u_port1.u_bucket_update.operand_lane[0]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
      15.4   77.5   54.1  633.5 v place6232/Y (BUFx2_ASAP7_75t_L)
       1.6   46.4   54.1  687.7 ^ _42469_/Y (INVx1_ASAP7_75t_R)
       5.0   79.5   41.6  729.3 v _42709_/Y (NAND2x1_ASAP7_75t_R)
       3.7   44.8   65.4  794.7 v _42710_/Y (OR5x1_ASAP7_75t_SL)
       2.4   27.2   40.8  835.5 v _42711_/Y (OR3x1_ASAP7_75t_SL)
       3.3   33.7   40.2  875.7 v _42712_/Y (OR3x1_ASAP7_75t_SL)
       2.4   26.6   38.1  913.8 v _42713_/Y (OR3x1_ASAP7_75t_SL)
       2.4   27.2   36.9  950.6 v _42714_/Y (OR3x1_ASAP7_75t_SL)
       2.3   26.0   36.3  986.9 v _42715_/Y (OR3x1_ASAP7_75t_SL)
       2.9   30.4   38.4 1025.2 v _42716_/Y (OR3x1_ASAP7_75t_SL)
       3.2   32.6   40.5 1065.7 v _42717_/Y (OR3x1_ASAP7_75t_SL)
       3.0   31.5   40.6 1106.4 v _42718_/Y (OR3x1_ASAP7_75t_SL)
       5.7   35.3   46.1 1152.5 v _42719_/Y (OR3x2_ASAP7_75t_SL)
       2.2   25.5   40.6 1193.1 v _42720_/Y (OR3x1_ASAP7_75t_SL)
       2.4   27.0   36.2 1229.3 v _42721_/Y (OR3x1_ASAP7_75t_SL)
       2.5   27.6   37.1 1266.4 v _42722_/Y (OR3x1_ASAP7_75t_SL)
       1.8   23.1   34.4 1300.8 v _42723_/Y (OR3x1_ASAP7_75t_SL)
       1.7   15.1   26.6 1327.4 v _42724_/Y (OR2x2_ASAP7_75t_SL)
       1.4   23.6   21.8 1349.2 v _42727_/Y (XNOR2x1_ASAP7_75t_SL)
       0.9   60.4   15.9 1365.1 ^ _42734_/Y (OAI22x1_ASAP7_75t_SL)
             60.4    0.1 1365.2 ^ u_port1.u_bucket_update.result[63]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                         1365.2   data arrival time

                  1000.0 1000.0   clock clk (rise edge)
                     0.0 1000.0   clock source latency
      20.9  174.5   83.5 1083.5 ^ clk (in)
                                  (11 clock tree cells left out)
       5.1   14.5   24.3 1427.6 ^ clkbuf_4_3__f_u_port1.u_bucket_update.result_clk/Y (BUFx12_ASAP7_75t_L)
             15.4    1.8 1429.4 ^ u_port1.u_bucket_update.result[63]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                   -30.0 1399.4   clock uncertainty
                    23.2 1422.6   clock reconvergence pessimism
                   -33.9 1388.7   library setup time
                         1388.7   data required time
    -------------------------------------------------------------------
                         1388.7   data required time
                         -1365.2   data arrival time
    -------------------------------------------------------------------
                           23.4   slack (MET)

func at SS, hold
~~~~~~~~~~~~~~~~

::

    Startpoint: mac_ig1_tdata[232] (input port clocked by clk)
    Endpoint: u_port1.u_ingress.input_data[232]$_DFF_P_
              (rising edge-triggered flip-flop clocked by clk)
    Path Group: clk
    Path Type: min

       Cap   Slew  Delay   Time   Description
    -------------------------------------------------------------------
                     0.0    0.0   clock clk (rise edge)
                     0.0    0.0   clock source latency
      20.9  174.5   83.5   83.5 ^ clk (in)
                                  (8 clock tree cells left out)
      13.3   26.5   61.3  424.8 ^ clkbuf_leaf_6_u_port0.u_egress.g_stage[5].u_gate.gated_clk/Y (BUFx12_ASAP7_75t_L)
             27.3    2.3  427.1 ^ u_port0.u_egress.g_stage[5].data[168]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                     0.0  427.1 v input external delay
       0.6   10.8    1.9  429.0 v mac_ig1_tdata[232] (in)
      27.5  137.3   54.5  483.6 v input8214/Y (BUFx2_ASAP7_75t_L)
            159.0   27.4  510.9 v u_port1.u_ingress.input_data[232]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                          510.9   data arrival time

                     0.0    0.0   clock clk (rise edge)
                     0.0    0.0   clock source latency
      21.4  179.3   94.9   94.9 ^ clk (in)
                                  (10 clock tree cells left out)
      15.2   25.8   43.9  494.8 ^ clkbuf_leaf_15_u_port1.u_ingress.input_clk/Y (BUFx12_ASAP7_75t_L)
             25.9    0.8  495.6 ^ u_port1.u_ingress.input_data[232]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                    10.0  505.6   clock uncertainty
                     0.0  505.6   clock reconvergence pessimism
                     2.2  507.8   library hold time
                          507.8   data required time
    -------------------------------------------------------------------
                          507.8   data required time
                         -510.9   data arrival time
    -------------------------------------------------------------------
                            3.1   slack (MET)

func at TT, setup
~~~~~~~~~~~~~~~~~

::

    Startpoint: pass_in[539] (input port clocked by clk)
    Endpoint: u_pass_through.first_stage[539]$_DFF_P_
              (rising edge-triggered flip-flop clocked by clk)
    Path Group: clk
    Path Type: max

       Cap   Slew  Delay   Time   Description
    -------------------------------------------------------------------
                     0.0    0.0   clock clk (rise edge)
                     0.0    0.0   clock source latency
      21.6  113.4   68.0   68.0 ^ clk (in)
                                  (10 clock tree cells left out)
      15.5   18.6   33.3  355.7 ^ clkbuf_leaf_5_u_port1.u_ingress.input_clk/Y (BUFx12_ASAP7_75t_L)
             19.1    1.7  357.3 ^ u_port1.u_ingress.input_data[32]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                   500.0  857.3 v input external delay
       1.6   10.1    3.6  860.9 v pass_in[539] (in)
       1.5   30.2   74.2  935.1 v hold15738/Y (HB4xp67_ASAP7_75t_R)
       2.9   45.0   90.9 1026.1 v hold12552/Y (HB4xp67_ASAP7_75t_R)
       3.6   16.7   30.3 1056.4 v input8828/Y (BUFx2_ASAP7_75t_L)
             16.9    1.2 1057.5 v u_pass_through.first_stage[539]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                         1057.5   data arrival time

                  1000.0 1000.0   clock clk (rise edge)
                     0.0 1000.0   clock source latency
      21.0  110.5   39.5 1039.5 ^ clk (in)
                                  (9 clock tree cells left out)
       9.7   15.7   50.9 1314.2 ^ clkbuf_leaf_52_clk_regs/Y (BUFx12_ASAP7_75t_L)
             15.7    0.4 1314.6 ^ u_pass_through.first_stage[539]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                   -30.0 1284.6   clock uncertainty
                     0.0 1284.6   clock reconvergence pessimism
                   -11.6 1272.9   library setup time
                         1272.9   data required time
    -------------------------------------------------------------------
                         1272.9   data required time
                         -1057.5   data arrival time
    -------------------------------------------------------------------
                          215.4   slack (MET)

func at TT, hold
~~~~~~~~~~~~~~~~

::

    Startpoint: u_bridge.op_valid$_SDFF_PN0_
                (rising edge-triggered flip-flop clocked by clk)
    Endpoint: u_port1.u_egress.g_stage[7].data[151]$_DFF_P_
              (rising edge-triggered flip-flop clocked by clk)
    Path Group: clk
    Path Type: min

       Cap   Slew  Delay   Time   Description
    -------------------------------------------------------------------
                     0.0    0.0   clock clk (rise edge)
                     0.0    0.0   clock source latency
      21.0  110.5   39.5   39.5 ^ clk (in)
                                  (9 clock tree cells left out)
       0.6   11.8   67.2  319.8 ^ clkslew_buf11704/Y (BUFx12_ASAP7_75t_L)
             11.8    0.1  319.9 ^ u_bridge.op_valid$_SDFF_PN0_/CLK (SDFHx1_ASAP7_75t_L)
      13.5   95.7   75.1  395.0 v u_bridge.op_valid$_SDFF_PN0_/QN (SDFHx1_ASAP7_75t_L)
             97.7    7.3  402.3 v u_port1.u_egress.g_stage[7].data[151]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
                          402.3   data arrival time

                     0.0    0.0   clock clk (rise edge)
                     0.0    0.0   clock source latency
      21.6  113.4   68.0   68.0 ^ clk (in)
                                  (8 clock tree cells left out)
      12.5   18.8   71.6  383.1 ^ clkbuf_leaf_12_u_port1.u_egress.g_stage[7].u_gate.gated_clk/Y (BUFx12_ASAP7_75t_L)
             19.1    1.4  384.5 ^ u_port1.u_egress.g_stage[7].data[151]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                    10.0  394.5   clock uncertainty
                     0.0  394.5   clock reconvergence pessimism
                     1.3  395.8   library hold time
                          395.8   data required time
    -------------------------------------------------------------------
                          395.8   data required time
                         -402.3   data arrival time
    -------------------------------------------------------------------
                            6.5   slack (MET)

func at FF, setup
~~~~~~~~~~~~~~~~~

::

    Startpoint: pass_in[539] (input port clocked by clk)
    Endpoint: u_pass_through.first_stage[539]$_DFF_P_
              (rising edge-triggered flip-flop clocked by clk)
    Path Group: clk
    Path Type: max

       Cap   Slew  Delay   Time   Description
    -------------------------------------------------------------------
                     0.0    0.0   clock clk (rise edge)
                     0.0    0.0   clock source latency
      21.9   77.0   55.2   55.2 ^ clk (in)
                                  (10 clock tree cells left out)
       8.9   10.5   23.7  280.8 ^ clkbuf_3_7_0_u_port0.u_record_update.operand_clk/Y (BUFx12_ASAP7_75t_L)
             13.6    3.0  283.8 ^ u_port0.u_record_update.operand_delay[32]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                   500.0  783.8 v input external delay
       1.6    7.5    2.8  786.6 v pass_in[539] (in)
       1.6   22.0   52.0  838.6 v hold15738/Y (HB4xp67_ASAP7_75t_R)
       3.0   32.9   63.3  901.9 v hold12552/Y (HB4xp67_ASAP7_75t_R)
       3.6   12.9   21.9  923.7 v input8828/Y (BUFx2_ASAP7_75t_L)
             13.3    1.2  924.9 v u_pass_through.first_stage[539]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                          924.9   data arrival time

                  1000.0 1000.0   clock clk (rise edge)
                     0.0 1000.0   clock source latency
      21.3   75.1   28.5 1028.5 ^ clk (in)
                                  (9 clock tree cells left out)
      10.8   13.3   46.0 1255.4 ^ clkbuf_leaf_52_clk_regs/Y (BUFx12_ASAP7_75t_L)
             13.3    0.4 1255.9 ^ u_pass_through.first_stage[539]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                   -30.0 1225.9   clock uncertainty
                     0.0 1225.9   clock reconvergence pessimism
                    -9.7 1216.1   library setup time
                         1216.1   data required time
    -------------------------------------------------------------------
                         1216.1   data required time
                         -924.9   data arrival time
    -------------------------------------------------------------------
                          291.2   slack (MET)

func at FF, hold
~~~~~~~~~~~~~~~~

::

    Startpoint: u_port0.u_egress.g_stage[6].user[7]$_DFF_P_
                (rising edge-triggered flip-flop clocked by clk)
    Endpoint: u_port0.u_egress.g_stage[7].user[7]$_DFF_P_
              (rising edge-triggered flip-flop clocked by clk)
    Path Group: clk
    Path Type: min

       Cap   Slew  Delay   Time   Description
    -------------------------------------------------------------------
                     0.0    0.0   clock clk (rise edge)
                     0.0    0.0   clock source latency
      21.3   75.1   48.6   48.6 ^ clk (in)
                                  (8 clock tree cells left out)
      14.3   15.7   50.7  257.7 ^ clkbuf_leaf_14_u_port0.u_egress.g_stage[6].u_gate.gated_clk/Y (BUFx12_ASAP7_75t_L)
             16.4    1.6  259.2 ^ u_port0.u_egress.g_stage[6].user[7]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
       6.2   42.7   43.1  302.4 ^ u_port0.u_egress.g_stage[6].user[7]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
       0.7   12.0    9.2  311.6 v _43435_/Y (INVx1_ASAP7_75t_R)
             12.0    0.0  311.6 v u_port0.u_egress.g_stage[7].user[7]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                          311.6   data arrival time

                     0.0    0.0   clock clk (rise edge)
                     0.0    0.0   clock source latency
      21.9   77.0   55.2   55.2 ^ clk (in)
                                  (8 clock tree cells left out)
      17.5   18.7   66.3  306.8 ^ clkbuf_leaf_10_u_port0.u_egress.g_stage[7].u_gate.gated_clk/Y (BUFx12_ASAP7_75t_L)
             21.5    3.8  310.6 ^ u_port0.u_egress.g_stage[7].user[7]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                    10.0  320.6   clock uncertainty
                   -17.1  303.5   clock reconvergence pessimism
                     6.3  309.8   library hold time
                          309.8   data required time
    -------------------------------------------------------------------
                          309.8   data required time
                         -311.6   data arrival time
    -------------------------------------------------------------------
                            1.9   slack (MET)

shift at SS, setup
~~~~~~~~~~~~~~~~~~

::

    Startpoint: rst_n (input port)
    Endpoint: u_port0.u_egress.queue_time[1][35]$_DFF_P_
              (rising edge-triggered flip-flop clocked by clk)
    Path Group: path delay
    Path Type: max

       Cap   Slew  Delay   Time   Description
    -------------------------------------------------------------------
                     0.0    0.0 ^ input external delay
       0.8   12.3    3.2    3.2 ^ rst_n (in)
       1.7   15.2   23.0   26.2 ^ input8917/Y (BUFx2_ASAP7_75t_L)
       0.7   15.4   16.5   42.7 v _33218_/Y (NOR2x1_ASAP7_75t_R)
      11.5   55.0   39.8   82.5 v _33219_/Y (AO21x2_ASAP7_75t_SL)
      12.3   28.6   51.5  134.0 v place5857/Y (BUFx6f_ASAP7_75t_L)
      38.1   85.3   69.8  203.8 v place5856/Y (BUFx5_ASAP7_75t_L)
       1.3   22.9   93.9  297.7 v _43749_/Y (OR3x1_ASAP7_75t_SL)
      14.9   70.1   56.4  354.1 v place5055/Y (BUFx2_ASAP7_75t_L)
       3.4   48.5   76.6  430.7 v _43751_/Y (OR3x1_ASAP7_75t_R)
      11.0  169.8   95.1  525.8 ^ _44022_/Y (NOR2x1_ASAP7_75t_R)
      89.9  131.8   71.0  596.8 ^ place4971/Y (BUFx10_ASAP7_75t_L)
       1.0   46.0  121.2  718.1 v _44049_/Y (NAND2x1_ASAP7_75t_R)
       1.4   29.9   70.0  788.1 v _44050_/Y (OA211x2_ASAP7_75t_R)
       0.7   43.5   22.8  810.9 ^ _44051_/Y (AOI21x1_ASAP7_75t_R)
             43.5    0.0  810.9 ^ u_port0.u_egress.queue_time[1][35]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                          810.9   data arrival time

                  1000.0 1000.0   max_delay
                   -30.4  969.6   library setup time
                          969.6   data required time
    -------------------------------------------------------------------
                          969.6   data required time
                         -810.9   data arrival time
    -------------------------------------------------------------------
                          158.7   slack (MET)

shift at SS, hold
~~~~~~~~~~~~~~~~~

::

    Startpoint: mac_ig1_tdata[232] (input port clocked by clk)
    Endpoint: u_port1.u_ingress.input_data[232]$_DFF_P_
              (rising edge-triggered flip-flop clocked by clk)
    Path Group: clk
    Path Type: min

       Cap   Slew  Delay   Time   Description
    -------------------------------------------------------------------
                     0.0    0.0   clock clk (rise edge)
                     0.0    0.0   clock source latency
      20.9  174.5   83.5   83.5 ^ clk (in)
                                  (8 clock tree cells left out)
      13.3   26.5   61.3  424.8 ^ clkbuf_leaf_6_u_port0.u_egress.g_stage[5].u_gate.gated_clk/Y (BUFx12_ASAP7_75t_L)
             27.3    2.3  427.1 ^ u_port0.u_egress.g_stage[5].data[168]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                     0.0  427.1 v input external delay
       0.6   10.8    1.9  429.0 v mac_ig1_tdata[232] (in)
      27.5  137.3   54.5  483.6 v input8214/Y (BUFx2_ASAP7_75t_L)
            159.0   27.4  510.9 v u_port1.u_ingress.input_data[232]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                          510.9   data arrival time

                     0.0    0.0   clock clk (rise edge)
                     0.0    0.0   clock source latency
      21.4  179.3   94.9   94.9 ^ clk (in)
                                  (10 clock tree cells left out)
      15.2   25.8   43.9  494.8 ^ clkbuf_leaf_15_u_port1.u_ingress.input_clk/Y (BUFx12_ASAP7_75t_L)
             25.9    0.8  495.6 ^ u_port1.u_ingress.input_data[232]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                    10.0  505.6   clock uncertainty
                     0.0  505.6   clock reconvergence pessimism
                     2.2  507.8   library hold time
                          507.8   data required time
    -------------------------------------------------------------------
                          507.8   data required time
                         -510.9   data arrival time
    -------------------------------------------------------------------
                            3.1   slack (MET)

shift at TT, setup
~~~~~~~~~~~~~~~~~~

::

    Startpoint: rst_n (input port)
    Endpoint: u_port0.u_egress.queue_time[1][35]$_DFF_P_
              (rising edge-triggered flip-flop clocked by clk)
    Path Group: path delay
    Path Type: max

       Cap   Slew  Delay   Time   Description
    -------------------------------------------------------------------
                     0.0    0.0 ^ input external delay
       0.9    8.1    2.2    2.2 ^ rst_n (in)
       1.8   10.5   16.3   18.5 ^ input8917/Y (BUFx2_ASAP7_75t_L)
       0.7   10.8   11.4   29.9 v _33218_/Y (NOR2x1_ASAP7_75t_R)
      11.6   40.5   26.8   56.8 v _33219_/Y (AO21x2_ASAP7_75t_SL)
      12.5   19.4   40.6   97.4 v place5857/Y (BUFx6f_ASAP7_75t_L)
      39.1   61.9   52.5  149.9 v place5856/Y (BUFx5_ASAP7_75t_L)
       1.3   16.4   83.2  233.1 v _43749_/Y (OR3x1_ASAP7_75t_SL)
      15.8   52.9   40.4  273.5 v place5055/Y (BUFx2_ASAP7_75t_L)
       3.6   34.0   52.3  325.8 v _43751_/Y (OR3x1_ASAP7_75t_R)
      11.4  108.4   61.0  386.8 ^ _44022_/Y (NOR2x1_ASAP7_75t_R)
      95.0   86.4   44.1  430.9 ^ place4971/Y (BUFx10_ASAP7_75t_L)
       1.0   36.0  109.1  540.0 v _44049_/Y (NAND2x1_ASAP7_75t_R)
       1.5   21.2   48.6  588.6 v _44050_/Y (OA211x2_ASAP7_75t_R)
       0.7   31.5   16.0  604.6 ^ _44051_/Y (AOI21x1_ASAP7_75t_R)
             31.5    0.1  604.7 ^ u_port0.u_egress.queue_time[1][35]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                          604.7   data arrival time

                  1000.0 1000.0   max_delay
                   -18.7  981.3   library setup time
                          981.3   data required time
    -------------------------------------------------------------------
                          981.3   data required time
                         -604.7   data arrival time
    -------------------------------------------------------------------
                          376.6   slack (MET)

shift at TT, hold
~~~~~~~~~~~~~~~~~

::

    Startpoint: u_bridge.op_valid$_SDFF_PN0_
                (rising edge-triggered flip-flop clocked by clk)
    Endpoint: u_port1.u_egress.g_stage[7].data[151]$_DFF_P_
              (rising edge-triggered flip-flop clocked by clk)
    Path Group: clk
    Path Type: min

       Cap   Slew  Delay   Time   Description
    -------------------------------------------------------------------
                     0.0    0.0   clock clk (rise edge)
                     0.0    0.0   clock source latency
      21.0  110.5   39.5   39.5 ^ clk (in)
                                  (9 clock tree cells left out)
       0.6   11.8   67.2  319.8 ^ clkslew_buf11704/Y (BUFx12_ASAP7_75t_L)
             11.8    0.1  319.9 ^ u_bridge.op_valid$_SDFF_PN0_/CLK (SDFHx1_ASAP7_75t_L)
      13.5   95.7   75.1  395.0 v u_bridge.op_valid$_SDFF_PN0_/QN (SDFHx1_ASAP7_75t_L)
             97.7    7.3  402.3 v u_port1.u_egress.g_stage[7].data[151]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
                          402.3   data arrival time

                     0.0    0.0   clock clk (rise edge)
                     0.0    0.0   clock source latency
      21.6  113.4   68.0   68.0 ^ clk (in)
                                  (8 clock tree cells left out)
      12.5   18.8   71.6  383.1 ^ clkbuf_leaf_12_u_port1.u_egress.g_stage[7].u_gate.gated_clk/Y (BUFx12_ASAP7_75t_L)
             19.1    1.4  384.5 ^ u_port1.u_egress.g_stage[7].data[151]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                    10.0  394.5   clock uncertainty
                     0.0  394.5   clock reconvergence pessimism
                     1.3  395.8   library hold time
                          395.8   data required time
    -------------------------------------------------------------------
                          395.8   data required time
                         -402.3   data arrival time
    -------------------------------------------------------------------
                            6.5   slack (MET)

shift at FF, setup
~~~~~~~~~~~~~~~~~~

::

    Startpoint: rst_n (input port)
    Endpoint: u_port0.u_egress.queue_time[1][34]$_DFF_P_
              (rising edge-triggered flip-flop clocked by clk)
    Path Group: path delay
    Path Type: max

       Cap   Slew  Delay   Time   Description
    -------------------------------------------------------------------
                     0.0    0.0 ^ input external delay
       0.9    5.9    1.6    1.6 ^ rst_n (in)
       1.9    8.2   12.4   14.0 ^ input8917/Y (BUFx2_ASAP7_75t_L)
       0.8    8.7    8.8   22.8 v _33218_/Y (NOR2x1_ASAP7_75t_R)
      11.8   31.8   19.9   42.6 v _33219_/Y (AO21x2_ASAP7_75t_SL)
      12.7   13.6   34.2   76.8 v place5857/Y (BUFx6f_ASAP7_75t_L)
      40.6   46.7   42.9  119.7 v place5856/Y (BUFx5_ASAP7_75t_L)
       1.5   14.2   79.0  198.7 v _43749_/Y (OR3x1_ASAP7_75t_SL)
      17.1   43.7   31.4  230.1 v place5055/Y (BUFx2_ASAP7_75t_L)
       4.0   26.9   38.0  268.1 v _43751_/Y (OR3x1_ASAP7_75t_R)
      11.9   76.9   42.7  310.7 ^ _44022_/Y (NOR2x1_ASAP7_75t_R)
     102.4   57.7   31.4  342.1 ^ place4971/Y (BUFx10_ASAP7_75t_L)
       1.2   34.4  100.4  442.5 v _44055_/Y (NAND2x1_ASAP7_75t_R)
       1.4   16.2   37.0  479.5 v _44056_/Y (OA211x2_ASAP7_75t_R)
       0.7   26.3   11.2  490.8 ^ _44057_/Y (AOI21x1_ASAP7_75t_R)
             26.3    0.1  490.8 ^ u_port0.u_egress.queue_time[1][34]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                          490.8   data arrival time

                  1000.0 1000.0   max_delay
                   -14.0  986.0   library setup time
                          986.0   data required time
    -------------------------------------------------------------------
                          986.0   data required time
                         -490.8   data arrival time
    -------------------------------------------------------------------
                          495.1   slack (MET)

shift at FF, hold
~~~~~~~~~~~~~~~~~

::

    Startpoint: u_port0.u_egress.g_stage[6].user[7]$_DFF_P_
                (rising edge-triggered flip-flop clocked by clk)
    Endpoint: u_port0.u_egress.g_stage[7].user[7]$_DFF_P_
              (rising edge-triggered flip-flop clocked by clk)
    Path Group: clk
    Path Type: min

       Cap   Slew  Delay   Time   Description
    -------------------------------------------------------------------
                     0.0    0.0   clock clk (rise edge)
                     0.0    0.0   clock source latency
      21.3   75.1   48.6   48.6 ^ clk (in)
                                  (8 clock tree cells left out)
      14.3   15.7   50.7  257.7 ^ clkbuf_leaf_14_u_port0.u_egress.g_stage[6].u_gate.gated_clk/Y (BUFx12_ASAP7_75t_L)
             16.4    1.6  259.2 ^ u_port0.u_egress.g_stage[6].user[7]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
       6.2   42.7   43.1  302.4 ^ u_port0.u_egress.g_stage[6].user[7]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
       0.7   12.0    9.2  311.6 v _43435_/Y (INVx1_ASAP7_75t_R)
             12.0    0.0  311.6 v u_port0.u_egress.g_stage[7].user[7]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                          311.6   data arrival time

                     0.0    0.0   clock clk (rise edge)
                     0.0    0.0   clock source latency
      21.9   77.0   55.2   55.2 ^ clk (in)
                                  (8 clock tree cells left out)
      17.5   18.7   66.3  306.8 ^ clkbuf_leaf_10_u_port0.u_egress.g_stage[7].u_gate.gated_clk/Y (BUFx12_ASAP7_75t_L)
             21.5    3.8  310.6 ^ u_port0.u_egress.g_stage[7].user[7]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                    10.0  320.6   clock uncertainty
                   -17.1  303.5   clock reconvergence pessimism
                     6.3  309.8   library hold time
                          309.8   data required time
    -------------------------------------------------------------------
                          309.8   data required time
                         -311.6   data arrival time
    -------------------------------------------------------------------
                            1.9   slack (MET)
