Timing of 6_eco for hand-off (not a sign-off result)
====================================================

Written by ``make timing-tables`` (``flow/scripts/timing_tables.tcl`` and ``scripts/timing_tables.py``) in run
``signoff_10``, the release run of release 1.2, on its ``6_eco``, and copied here unchanged below this line.

These tables give the slack of ``build/flow/6_eco.odb`` in both modes at every corner, for the
chip's team. They are a report, not a check. The ``signoff`` command judges timing, and nothing here
says that the block passes.

Each mode and corner had an OpenROAD session of its own with the corner's Liberty, propagated clocks
and the SDC's 5% OCV. The mode's SDC was read after the parasitics, so that the port budgets count
from the same mean-arrival register as in sign-off. The SRAMs have typical views only and carry the
SDC's 10% derate, so paths through them are estimates. In shift the clock gates are held open, and
OpenSTA would then pass no rising edge through them, so the sessions read the sequential libraries
without the condition on the gates' falling arc and time the gated registers too.

The tables were made in a checkout at commit ``0691bd2-dirty``. Slack and TNS are in ps, for the
endpoints that each clock captures, and the failing counts are of endpoints with negative slack.

Slack
-----

=====  ======  =====  =========  =========  =============  ========  ========  ============
Mode   Corner  Clock  Setup WNS  Setup TNS  Setup failing  Hold WNS  Hold TNS  Hold failing
=====  ======  =====  =========  =========  =============  ========  ========  ============
func   SS      clk    31.0       0.0        0              5.1       0.0       0
func   SS      hclk   399.1      0.0        0              23.9      0.0       0
func   TT      clk    226.6      0.0        0              6.6       0.0       0
func   TT      hclk   544.4      0.0        0              13.6      0.0       0
func   FF      clk    297.5      0.0        0              0.7       0.0       0
func   FF      hclk   627.8      0.0        0              5.9       0.0       0
shift  SS      clk    188.5      0.0        0              5.1       0.0       0
shift  SS      hclk   464.8      0.0        0              23.9      0.0       0
shift  TT      clk    404.0      0.0        0              6.6       0.0       0
shift  TT      hclk   588.1      0.0        0              13.6      0.0       0
shift  FF      clk    502.7      0.0        0              0.7       0.0       0
shift  FF      hclk   659.0      0.0        0              5.9       0.0       0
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

    Startpoint: u_port0.u_bucket_update.modify_hit$_SDFFE_PN0N_
                (rising edge-triggered flip-flop clocked by clk)
    Endpoint: u_port0.u_bucket_update.result[63]$_DFF_P_
              (rising edge-triggered flip-flop clocked by clk)
    Path Group: clk
    Path Type: max

       Cap   Slew  Delay   Time   Description
    -------------------------------------------------------------------
                     0.0    0.0   clock clk (rise edge)
                     0.0    0.0   clock source latency
       1.5   17.0    5.9    5.9 ^ clk (in)
                                  (9 clock tree cells left out)
       7.8   36.5  101.8  394.3 ^ clkbuf_leaf_46_clk_regs/Y (BUFx4_ASAP7_75t_L)
             37.0    2.3  396.6 ^ u_port0.u_bucket_update.modify_hit$_SDFFE_PN0N_/CLK (SDFHx1_ASAP7_75t_L)
       1.6   33.1   70.7  467.3 v u_port0.u_bucket_update.modify_hit$_SDFFE_PN0N_/QN (SDFHx1_ASAP7_75t_L)
      13.4   34.7   30.1  497.4 v place7113/Y (BUFx4f_ASAP7_75t_SL)
      48.2   31.6   40.7  538.1 v place7112/Y (BUFx12f_ASAP7_75t_SL)
       0.6   14.7   71.2  609.4 v _49780_/Y (AND2x4_ASAP7_75t_SL)
       3.7   34.6   33.2  642.6 v _49781_/Y (AO21x1_ASAP7_75t_SL)
       1.6   28.2   47.8  690.3 v _49787_/Y (OR5x1_ASAP7_75t_SL)
       3.1   31.8   39.7  730.1 v _49793_/Y (OR3x1_ASAP7_75t_SL)
       2.7   28.9   39.0  769.0 v _49794_/Y (OR3x1_ASAP7_75t_SL)
       1.8   15.6   28.3  797.4 v _49795_/Y (OR2x2_ASAP7_75t_SL)
       2.5   27.8   35.4  832.8 v _49796_/Y (OR3x1_ASAP7_75t_SL)
       3.0   31.4   39.4  872.2 v _49797_/Y (OR3x1_ASAP7_75t_SL)
       2.8   30.0   39.5  911.7 v _49798_/Y (OR3x1_ASAP7_75t_SL)
       2.9   30.7   39.3  951.0 v _49799_/Y (OR3x1_ASAP7_75t_SL)
       3.2   33.2   40.7  991.6 v _49800_/Y (OR3x1_ASAP7_75t_SL)
       2.7   29.2   39.0 1030.7 v _49801_/Y (OR3x1_ASAP7_75t_SL)
       4.6   31.3   43.4 1074.1 v _49802_/Y (OR3x2_ASAP7_75t_SL)
       2.5   27.8   39.6 1113.7 v _49803_/Y (OR3x1_ASAP7_75t_SL)
       2.6   28.3   37.6 1151.3 v _49804_/Y (OR3x1_ASAP7_75t_SL)
       2.5   27.9   37.3 1188.5 v _49805_/Y (OR3x1_ASAP7_75t_SL)
       1.6   28.0   16.8 1205.3 ^ _49806_/Y (NOR2x1_ASAP7_75t_SL)
       0.7   25.4   20.8 1226.0 ^ _49807_/Y (XNOR2x1_ASAP7_75t_SL)
       0.6   19.2   23.7 1249.7 ^ _49814_/Y (AO22x2_ASAP7_75t_SL)
             19.2    0.0 1249.7 ^ u_port0.u_bucket_update.result[63]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                         1249.7   data arrival time

                  1000.0 1000.0   clock clk (rise edge)
                     0.0 1000.0   clock source latency
       1.2   15.0    4.3 1004.3 ^ clk (in)
                                  (10 clock tree cells left out)
       4.0   20.5   28.6 1329.9 ^ clkbuf_4_8__f_u_port0.u_bucket_update.result_clk/Y (BUFx4_ASAP7_75t_L)
             20.5    0.3 1330.2 ^ u_port0.u_bucket_update.result[63]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                   -30.0 1300.2   clock uncertainty
                     4.4 1304.7   clock reconvergence pessimism
                   -23.9 1280.7   library setup time
                         1280.7   data required time
    -------------------------------------------------------------------
                         1280.7   data required time
                         -1249.7   data arrival time
    -------------------------------------------------------------------
                           31.0   slack (MET)

func at SS, hold
~~~~~~~~~~~~~~~~

::

    Startpoint: mac_ig1_tdata[225] (input port clocked by clk)
    Endpoint: u_port1.u_ingress.input_data[225]$_DFF_P_
              (rising edge-triggered flip-flop clocked by clk)
    Path Group: clk
    Path Type: min

       Cap   Slew  Delay   Time   Description
    -------------------------------------------------------------------
                     0.0    0.0   clock clk (rise edge)
                     0.0    0.0   clock source latency
       1.2   15.0    4.3    4.3 ^ clk (in)
                                  (11 clock tree cells left out)
       8.1   31.0   33.0  312.2 ^ clkbuf_3_7_0_u_port0.u_ingress.difference_clk/Y (BUFx4f_ASAP7_75t_L)
             33.2    4.2  316.4 ^ u_port0.u_ingress.difference_flow[5]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                     0.0  316.4 v input external delay
       0.6   10.9    2.0  318.4 v mac_ig1_tdata[225] (in)
      15.8   80.6   38.7  357.1 v input8206/Y (BUFx2_ASAP7_75t_L)
            112.8   26.0  383.1 v u_port1.u_ingress.input_data[225]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                          383.1   data arrival time

                     0.0    0.0   clock clk (rise edge)
                     0.0    0.0   clock source latency
       1.5   17.0    5.9    5.9 ^ clk (in)
                                  (10 clock tree cells left out)
      15.0   36.7   42.9  362.8 ^ clkbuf_leaf_15_u_port1.u_ingress.input_clk/Y (BUFx6f_ASAP7_75t_L)
             36.9    1.5  364.3 ^ u_port1.u_ingress.input_data[225]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                    10.0  374.3   clock uncertainty
                     0.0  374.3   clock reconvergence pessimism
                     3.7  377.9   library hold time
                          377.9   data required time
    -------------------------------------------------------------------
                          377.9   data required time
                         -383.1   data arrival time
    -------------------------------------------------------------------
                            5.1   slack (MET)

func at TT, setup
~~~~~~~~~~~~~~~~~

::

    Startpoint: pass_in[528] (input port clocked by clk)
    Endpoint: u_pass_through.first_stage[528]$_DFF_P_
              (rising edge-triggered flip-flop clocked by clk)
    Path Group: clk
    Path Type: max

       Cap   Slew  Delay   Time   Description
    -------------------------------------------------------------------
                     0.0    0.0   clock clk (rise edge)
                     0.0    0.0   clock source latency
       1.6   11.4    4.1    4.1 ^ clk (in)
                                  (9 clock tree cells left out)
      15.3   26.5   68.2  282.6 ^ clkbuf_leaf_10_u_port1.u_egress.g_stage[3].u_gate.gated_clk/Y (BUFx6f_ASAP7_75t_L)
             27.4    2.7  285.3 ^ u_port1.u_egress.g_stage[3].data[53]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                   500.0  785.3 v input external delay
       1.5    9.8    3.4  788.7 v pass_in[528] (in)
       1.5   30.5   74.5  863.2 v hold15202/Y (HB4xp67_ASAP7_75t_R)
       3.4   50.9   94.2  957.4 v hold12420/Y (HB4xp67_ASAP7_75t_R)
       3.7   17.1   31.5  988.9 v input8816/Y (BUFx2_ASAP7_75t_L)
             17.2    0.9  989.8 v u_pass_through.first_stage[528]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                          989.8   data arrival time

                  1000.0 1000.0   clock clk (rise edge)
                     0.0 1000.0   clock source latency
       1.3   10.1    3.1 1003.1 ^ clk (in)
                                  (9 clock tree cells left out)
      10.0   25.1   44.4 1253.1 ^ clkbuf_leaf_51_clk_regs/Y (BUFx4f_ASAP7_75t_L)
             26.3    2.8 1255.9 ^ u_pass_through.first_stage[528]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                   -30.0 1225.9   clock uncertainty
                     0.0 1225.9   clock reconvergence pessimism
                    -9.5 1216.4   library setup time
                         1216.4   data required time
    -------------------------------------------------------------------
                         1216.4   data required time
                         -989.8   data arrival time
    -------------------------------------------------------------------
                          226.6   slack (MET)

func at TT, hold
~~~~~~~~~~~~~~~~

::

    Startpoint: mac_ig1_tdata[200] (input port clocked by clk)
    Endpoint: u_port1.u_ingress.input_data[200]$_DFF_P_
              (rising edge-triggered flip-flop clocked by clk)
    Path Group: clk
    Path Type: min

       Cap   Slew  Delay   Time   Description
    -------------------------------------------------------------------
                     0.0    0.0   clock clk (rise edge)
                     0.0    0.0   clock source latency
       1.3   10.1    3.1    3.1 ^ clk (in)
                                  (9 clock tree cells left out)
      13.1   23.4   57.8  245.8 ^ clkbuf_leaf_10_u_port1.u_egress.g_stage[3].u_gate.gated_clk/Y (BUFx6f_ASAP7_75t_L)
             24.1    2.1  247.9 ^ u_port1.u_egress.g_stage[3].data[53]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                     0.0  247.9 v input external delay
       0.7    7.0    1.4  249.2 v mac_ig1_tdata[200] (in)
      19.2   68.2   30.6  279.8 v input8179/Y (BUFx2_ASAP7_75t_L)
             87.5   18.1  297.9 v u_port1.u_ingress.input_data[200]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                          297.9   data arrival time

                     0.0    0.0   clock clk (rise edge)
                     0.0    0.0   clock source latency
       1.6   11.4    4.1    4.1 ^ clk (in)
                                  (10 clock tree cells left out)
      14.4   24.1   28.9  278.5 ^ clkbuf_leaf_14_u_port1.u_ingress.input_clk/Y (BUFx6f_ASAP7_75t_L)
             25.2    2.9  281.4 ^ u_port1.u_ingress.input_data[200]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                    10.0  291.4   clock uncertainty
                     0.0  291.4   clock reconvergence pessimism
                    -0.1  291.3   library hold time
                          291.3   data required time
    -------------------------------------------------------------------
                          291.3   data required time
                         -297.9   data arrival time
    -------------------------------------------------------------------
                            6.6   slack (MET)

func at FF, setup
~~~~~~~~~~~~~~~~~

::

    Startpoint: pass_in[528] (input port clocked by clk)
    Endpoint: u_pass_through.first_stage[528]$_DFF_P_
              (rising edge-triggered flip-flop clocked by clk)
    Path Group: clk
    Path Type: max

       Cap   Slew  Delay   Time   Description
    -------------------------------------------------------------------
                     0.0    0.0   clock clk (rise edge)
                     0.0    0.0   clock source latency
       1.7    8.5    3.1    3.1 ^ clk (in)
                                  (10 clock tree cells left out)
      14.5   18.8   45.5  239.5 ^ clkbuf_leaf_13_u_port1.u_egress.g_stage[7].u_gate.gated_clk/Y (BUFx6f_ASAP7_75t_L)
             19.4    2.0  241.5 ^ u_port1.u_egress.g_stage[7].data[205]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                   500.0  741.5 v input external delay
       1.6    7.3    2.7  744.2 v pass_in[528] (in)
       1.6   22.3   52.1  796.3 v hold15202/Y (HB4xp67_ASAP7_75t_R)
       3.5   37.1   65.6  862.0 v hold12420/Y (HB4xp67_ASAP7_75t_R)
       3.8   13.2   22.8  884.7 v input8816/Y (BUFx2_ASAP7_75t_L)
             13.3    0.9  885.6 v u_pass_through.first_stage[528]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                          885.6   data arrival time

                  1000.0 1000.0   clock clk (rise edge)
                     0.0 1000.0   clock source latency
       1.5    7.7    2.4 1002.4 ^ clk (in)
                                  (9 clock tree cells left out)
      11.1   20.2   39.1 1218.4 ^ clkbuf_leaf_51_clk_regs/Y (BUFx4f_ASAP7_75t_L)
             22.1    3.1 1221.5 ^ u_pass_through.first_stage[528]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                   -30.0 1191.5   clock uncertainty
                     0.0 1191.5   clock reconvergence pessimism
                    -8.4 1183.1   library setup time
                         1183.1   data required time
    -------------------------------------------------------------------
                         1183.1   data required time
                         -885.6   data arrival time
    -------------------------------------------------------------------
                          297.5   slack (MET)

func at FF, hold
~~~~~~~~~~~~~~~~

::

    Startpoint: u_port0.u_bucket_update.result[116]$_DFF_P_
                (rising edge-triggered flip-flop clocked by clk)
    Endpoint: u_port1.u_egress.g_stage[6].last$_DFF_P_
              (rising edge-triggered flip-flop clocked by clk)
    Path Group: clk
    Path Type: min

       Cap   Slew  Delay   Time   Description
    -------------------------------------------------------------------
                     0.0    0.0   clock clk (rise edge)
                     0.0    0.0   clock source latency
       1.5    7.7    2.4    2.4 ^ clk (in)
                                  (10 clock tree cells left out)
       7.3   15.0   18.8  221.4 ^ clkbuf_4_15__f_u_port0.u_bucket_update.result_clk/Y (BUFx4_ASAP7_75t_L)
             15.1    0.8  222.2 ^ u_port0.u_bucket_update.result[116]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
       8.5   51.9   44.7  266.8 v u_port0.u_bucket_update.result[116]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
             57.2    8.3  275.1 v u_port1.u_egress.g_stage[6].last$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
                          275.1   data arrival time

                     0.0    0.0   clock clk (rise edge)
                     0.0    0.0   clock source latency
       1.7    8.5    3.1    3.1 ^ clk (in)
                                  (10 clock tree cells left out)
       7.6   18.7   69.6  266.3 ^ clkbuf_leaf_18_u_port1.u_egress.g_stage[6].u_gate.gated_clk/Y (BUFx4_ASAP7_75t_L)
             19.6    2.3  268.6 ^ u_port1.u_egress.g_stage[6].last$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                    10.0  278.6   clock uncertainty
                    -8.3  270.2   clock reconvergence pessimism
                     4.2  274.4   library hold time
                          274.4   data required time
    -------------------------------------------------------------------
                          274.4   data required time
                         -275.1   data arrival time
    -------------------------------------------------------------------
                            0.7   slack (MET)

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
       0.7   11.5    2.7    2.7 ^ rst_n (in)
       1.7   15.0   22.7   25.4 ^ input8917/Y (BUFx2_ASAP7_75t_L)
       0.8   16.1   16.8   42.2 v _33218_/Y (NOR2x1_ASAP7_75t_R)
       9.9   51.4   38.0   80.2 v _33219_/Y (AO21x2_ASAP7_75t_SL)
      10.7   27.3   49.0  129.2 v place5857/Y (BUFx6f_ASAP7_75t_L)
      39.1   86.8   64.9  194.2 v place5856/Y (BUFx5_ASAP7_75t_L)
       1.2   22.9   94.5  288.6 v _43749_/Y (OR3x1_ASAP7_75t_SL)
      14.8   70.0   56.1  344.8 v place5055/Y (BUFx2_ASAP7_75t_L)
       3.3   48.8   76.6  421.3 v _43751_/Y (OR3x1_ASAP7_75t_R)
      10.9  168.9   94.4  515.7 ^ _44022_/Y (NOR2x1_ASAP7_75t_R)
      90.8  135.4   72.9  588.6 ^ place4971/Y (BUFx10_ASAP7_75t_L)
       1.0   42.0  103.7  692.3 v _44049_/Y (NAND2x1_ASAP7_75t_R)
       1.4   28.3   68.4  760.7 v _44050_/Y (OA211x2_ASAP7_75t_R)
       0.6   45.5   22.0  782.7 ^ _44051_/Y (AOI21x1_ASAP7_75t_R)
             45.5    0.0  782.7 ^ u_port0.u_egress.queue_time[1][35]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                          782.7   data arrival time

                  1000.0 1000.0   max_delay
                   -28.8  971.2   library setup time
                          971.2   data required time
    -------------------------------------------------------------------
                          971.2   data required time
                         -782.7   data arrival time
    -------------------------------------------------------------------
                          188.5   slack (MET)

shift at SS, hold
~~~~~~~~~~~~~~~~~

::

    Startpoint: mac_ig1_tdata[225] (input port clocked by clk)
    Endpoint: u_port1.u_ingress.input_data[225]$_DFF_P_
              (rising edge-triggered flip-flop clocked by clk)
    Path Group: clk
    Path Type: min

       Cap   Slew  Delay   Time   Description
    -------------------------------------------------------------------
                     0.0    0.0   clock clk (rise edge)
                     0.0    0.0   clock source latency
       1.2   15.0    4.3    4.3 ^ clk (in)
                                  (11 clock tree cells left out)
       8.1   31.0   33.0  312.2 ^ clkbuf_3_7_0_u_port0.u_ingress.difference_clk/Y (BUFx4f_ASAP7_75t_L)
             33.2    4.2  316.4 ^ u_port0.u_ingress.difference_flow[5]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                     0.0  316.4 v input external delay
       0.6   10.9    2.0  318.4 v mac_ig1_tdata[225] (in)
      15.8   80.6   38.7  357.1 v input8206/Y (BUFx2_ASAP7_75t_L)
            112.8   26.0  383.1 v u_port1.u_ingress.input_data[225]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                          383.1   data arrival time

                     0.0    0.0   clock clk (rise edge)
                     0.0    0.0   clock source latency
       1.5   17.0    5.9    5.9 ^ clk (in)
                                  (10 clock tree cells left out)
      15.0   36.7   42.9  362.8 ^ clkbuf_leaf_15_u_port1.u_ingress.input_clk/Y (BUFx6f_ASAP7_75t_L)
             36.9    1.5  364.3 ^ u_port1.u_ingress.input_data[225]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                    10.0  374.3   clock uncertainty
                     0.0  374.3   clock reconvergence pessimism
                     3.7  377.9   library hold time
                          377.9   data required time
    -------------------------------------------------------------------
                          377.9   data required time
                         -383.1   data arrival time
    -------------------------------------------------------------------
                            5.1   slack (MET)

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
       0.7    7.6    1.9    1.9 ^ rst_n (in)
       1.7   10.3   16.1   17.9 ^ input8917/Y (BUFx2_ASAP7_75t_L)
       0.8   11.4   11.7   29.6 v _33218_/Y (NOR2x1_ASAP7_75t_R)
      10.0   37.4   25.9   55.5 v _33219_/Y (AO21x2_ASAP7_75t_SL)
      10.8   19.0   38.4   93.9 v place5857/Y (BUFx6f_ASAP7_75t_L)
      40.1   63.2   47.8  141.7 v place5856/Y (BUFx5_ASAP7_75t_L)
       1.3   16.4   83.7  225.5 v _43749_/Y (OR3x1_ASAP7_75t_SL)
      15.7   52.9   40.1  265.6 v place5055/Y (BUFx2_ASAP7_75t_L)
       3.6   34.0   52.5  318.0 v _43751_/Y (OR3x1_ASAP7_75t_R)
      11.3  107.1   60.6  378.6 ^ _44022_/Y (NOR2x1_ASAP7_75t_R)
      95.9   91.9   43.8  422.5 ^ place4971/Y (BUFx10_ASAP7_75t_L)
       1.1   32.3   92.7  515.1 v _44049_/Y (NAND2x1_ASAP7_75t_R)
       1.4   19.9   47.1  562.2 v _44050_/Y (OA211x2_ASAP7_75t_R)
       0.7   33.6   15.5  577.7 ^ _44051_/Y (AOI21x1_ASAP7_75t_R)
             33.6    0.0  577.7 ^ u_port0.u_egress.queue_time[1][35]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                          577.7   data arrival time

                  1000.0 1000.0   max_delay
                   -18.3  981.7   library setup time
                          981.7   data required time
    -------------------------------------------------------------------
                          981.7   data required time
                         -577.7   data arrival time
    -------------------------------------------------------------------
                          404.0   slack (MET)

shift at TT, hold
~~~~~~~~~~~~~~~~~

::

    Startpoint: mac_ig1_tdata[200] (input port clocked by clk)
    Endpoint: u_port1.u_ingress.input_data[200]$_DFF_P_
              (rising edge-triggered flip-flop clocked by clk)
    Path Group: clk
    Path Type: min

       Cap   Slew  Delay   Time   Description
    -------------------------------------------------------------------
                     0.0    0.0   clock clk (rise edge)
                     0.0    0.0   clock source latency
       1.3   10.1    3.1    3.1 ^ clk (in)
                                  (9 clock tree cells left out)
      13.1   23.4   57.8  245.8 ^ clkbuf_leaf_10_u_port1.u_egress.g_stage[3].u_gate.gated_clk/Y (BUFx6f_ASAP7_75t_L)
             24.1    2.1  247.9 ^ u_port1.u_egress.g_stage[3].data[53]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                     0.0  247.9 v input external delay
       0.7    7.0    1.4  249.2 v mac_ig1_tdata[200] (in)
      19.2   68.2   30.6  279.8 v input8179/Y (BUFx2_ASAP7_75t_L)
             87.5   18.1  297.9 v u_port1.u_ingress.input_data[200]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                          297.9   data arrival time

                     0.0    0.0   clock clk (rise edge)
                     0.0    0.0   clock source latency
       1.6   11.4    4.1    4.1 ^ clk (in)
                                  (10 clock tree cells left out)
      14.4   24.1   28.9  278.5 ^ clkbuf_leaf_14_u_port1.u_ingress.input_clk/Y (BUFx6f_ASAP7_75t_L)
             25.2    2.9  281.4 ^ u_port1.u_ingress.input_data[200]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                    10.0  291.4   clock uncertainty
                     0.0  291.4   clock reconvergence pessimism
                    -0.1  291.3   library hold time
                          291.3   data required time
    -------------------------------------------------------------------
                          291.3   data required time
                         -297.9   data arrival time
    -------------------------------------------------------------------
                            6.6   slack (MET)

shift at FF, setup
~~~~~~~~~~~~~~~~~~

::

    Startpoint: rst_n (input port)
    Endpoint: u_port0.u_egress.out_tdata[65]$_SDFF_PN0_
              (rising edge-triggered flip-flop clocked by clk)
    Path Group: path delay
    Path Type: max

       Cap   Slew  Delay   Time   Description
    -------------------------------------------------------------------
                     0.0    0.0 v input external delay
       0.8    5.3    1.3    1.3 v rst_n (in)
       2.0    7.6   12.6   13.9 v input8917/Y (BUFx2_ASAP7_75t_L)
       0.9   10.2    8.5   22.4 ^ _33218_/Y (NOR2x1_ASAP7_75t_R)
      10.2   31.6   15.5   37.9 ^ _33219_/Y (AO21x2_ASAP7_75t_SL)
      11.0   14.5   29.3   67.2 ^ place5857/Y (BUFx6f_ASAP7_75t_L)
      41.6   54.2   36.8  104.0 ^ place5856/Y (BUFx5_ASAP7_75t_L)
      39.8   61.7   64.0  167.9 v _33221_/Y (INVx8_ASAP7_75t_L)
      30.2   15.9   39.0  206.9 v place5054/Y (BUFx6f_ASAP7_75t_L)
      42.3   23.7   88.2  295.1 v place5052/Y (BUFx5_ASAP7_75t_L)
      11.3   45.5  184.8  479.9 v _29889_/Y (OA211x2_ASAP7_75t_R)
             48.1    6.2  486.1 v u_port0.u_egress.out_tdata[65]$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_L)
                          486.1   data arrival time

                  1000.0 1000.0   max_delay
                   -11.2  988.8   library setup time
                          988.8   data required time
    -------------------------------------------------------------------
                          988.8   data required time
                         -486.1   data arrival time
    -------------------------------------------------------------------
                          502.7   slack (MET)

shift at FF, hold
~~~~~~~~~~~~~~~~~

::

    Startpoint: u_port0.u_bucket_update.result[116]$_DFF_P_
                (rising edge-triggered flip-flop clocked by clk)
    Endpoint: u_port1.u_egress.g_stage[6].last$_DFF_P_
              (rising edge-triggered flip-flop clocked by clk)
    Path Group: clk
    Path Type: min

       Cap   Slew  Delay   Time   Description
    -------------------------------------------------------------------
                     0.0    0.0   clock clk (rise edge)
                     0.0    0.0   clock source latency
       1.5    7.7    2.4    2.4 ^ clk (in)
                                  (10 clock tree cells left out)
       7.3   15.0   18.8  221.4 ^ clkbuf_4_15__f_u_port0.u_bucket_update.result_clk/Y (BUFx4_ASAP7_75t_L)
             15.1    0.8  222.2 ^ u_port0.u_bucket_update.result[116]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
       8.5   51.9   44.7  266.8 v u_port0.u_bucket_update.result[116]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
             57.2    8.3  275.1 v u_port1.u_egress.g_stage[6].last$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
                          275.1   data arrival time

                     0.0    0.0   clock clk (rise edge)
                     0.0    0.0   clock source latency
       1.7    8.5    3.1    3.1 ^ clk (in)
                                  (10 clock tree cells left out)
       7.6   18.7   69.6  266.3 ^ clkbuf_leaf_18_u_port1.u_egress.g_stage[6].u_gate.gated_clk/Y (BUFx4_ASAP7_75t_L)
             19.6    2.3  268.6 ^ u_port1.u_egress.g_stage[6].last$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                    10.0  278.6   clock uncertainty
                    -8.3  270.2   clock reconvergence pessimism
                     4.2  274.4   library hold time
                          274.4   data required time
    -------------------------------------------------------------------
                          274.4   data required time
                         -275.1   data arrival time
    -------------------------------------------------------------------
                            0.7   slack (MET)
