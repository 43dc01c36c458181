Timing of 6_eco for hand-off (not a sign-off result)
====================================================

Written by ``make timing-tables`` (``flow/scripts/timing_tables.tcl`` and ``scripts/timing_tables.py``) in run
``signoff_15``, the release run of release 1.3, on its ``6_eco``, and copied here unchanged below this line.


These tables give the slack of ``build/flow/6_eco.odb`` in both modes at every corner, for the
chip's team. They are a report, not a check. The ``signoff`` command judges timing, and nothing here
says that the block passes.

Each mode and corner had an OpenROAD session of its own with the corner's Liberty, propagated clocks
and the SDC's 5% OCV. The mode's SDC was read after the parasitics, so that the port budgets count
from the same mean-arrival register as in sign-off. The SRAMs have typical views only and carry the
SDC's 10% derate, so paths through them are estimates. In shift the clock gates are held open, and
OpenSTA would then pass no rising edge through them, so the sessions read the sequential libraries
without the condition on the gates' falling arc and time the gated registers too.

The tables were made in a checkout at commit ``cb831dc-dirty``. Slack and TNS are in ps, for the
endpoints that each clock captures, and the failing counts are of endpoints with negative slack.

Slack
-----

=====  ======  =====  =========  =========  =============  ========  ========  ============
Mode   Corner  Clock  Setup WNS  Setup TNS  Setup failing  Hold WNS  Hold TNS  Hold failing
=====  ======  =====  =========  =========  =============  ========  ========  ============
func   SS      clk    12.8       0.0        0              8.0       0.0       0
func   SS      hclk   280.7      0.0        0              26.3      0.0       0
func   TT      clk    181.2      0.0        0              6.1       0.0       0
func   TT      hclk   449.0      0.0        0              15.1      0.0       0
func   FF      clk    259.8      0.0        0              2.1       0.0       0
func   FF      hclk   540.2      0.0        0              7.9       0.0       0
shift  SS      clk    177.2      0.0        0              8.0       0.0       0
shift  SS      hclk   306.8      0.0        0              26.3      0.0       0
shift  TT      clk    369.4      0.0        0              6.1       0.0       0
shift  TT      hclk   466.4      0.0        0              15.1      0.0       0
shift  FF      clk    470.6      0.0        0              2.1       0.0       0
shift  FF      hclk   554.3      0.0        0              7.9       0.0       0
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

    Startpoint: u_port1.u_record_update.modify_hit$_SDFFE_PN0N_
                (rising edge-triggered flip-flop clocked by clk)
    Endpoint: u_port1.u_record_update.result[22]$_DFF_P_
              (rising edge-triggered flip-flop clocked by clk)
    Path Group: clk
    Path Type: max

       Cap   Slew  Delay   Time   Description
    -------------------------------------------------------------------
                     0.0    0.0   clock clk (rise edge)
                     0.0    0.0   clock source latency
       1.5   17.1    5.9    5.9 ^ clk (in)
                                  (9 clock tree cells left out)
      19.7   40.3   57.1  359.9 ^ clkbuf_leaf_19_clk_regs/Y (BUFx8_ASAP7_75t_L)
             41.1    3.2  363.2 ^ u_port1.u_record_update.modify_hit$_SDFFE_PN0N_/CLK (SDFHx1_ASAP7_75t_L)
       1.9   36.4   74.0  437.1 v u_port1.u_record_update.modify_hit$_SDFFE_PN0N_/QN (SDFHx1_ASAP7_75t_L)
      20.4   41.1   33.4  470.5 v place7041/Y (BUFx6f_ASAP7_75t_L)
      32.1   70.0   59.9  530.4 v place7038/Y (BUFx5_ASAP7_75t_L)
      42.5   65.6   62.7  593.1 v place7037/Y (BUFx6f_ASAP7_75t_SL)
       0.7   48.0   89.1  682.3 ^ _41625_/Y (NAND2x1_ASAP7_75t_R)
       9.1   56.6   43.8  726.1 ^ _41626_/Y (OA21x2_ASAP7_75t_SL)
       0.7   16.6   43.2  769.2 ^ _41715_/Y (OA21x2_ASAP7_75t_R)
       1.2   22.0   34.0  803.2 ^ _41717_/Y (OA21x2_ASAP7_75t_R)
       1.1   16.7   23.1  826.4 ^ _41718_/Y (MAJx2_ASAP7_75t_SL)
       0.8   20.4   35.4  861.8 ^ _41719_/Y (MAJx2_ASAP7_75t_R)
       1.0   15.0   15.6  877.3 v _41720_/Y (INVx1_ASAP7_75t_R)
       1.7   23.4   33.6  910.9 v _41721_/Y (AO221x1_ASAP7_75t_SL)
       2.0   14.0   22.2  933.1 v _41726_/Y (AO31x2_ASAP7_75t_SL)
       1.8   23.4   34.1  967.2 v _41738_/Y (AO221x1_ASAP7_75t_SL)
       1.0   22.7   17.4  984.6 ^ _41745_/Y (NAND2x1_ASAP7_75t_SL)
       8.0   41.0   48.1 1032.7 v _41749_/Y (XNOR2x2_ASAP7_75t_SL)
       7.8  126.5   77.4 1110.1 ^ _42049_/Y (NOR2x1_ASAP7_75t_R)
      14.8   70.4   58.3 1168.4 ^ place4903/Y (BUFx3_ASAP7_75t_L)
       0.6   16.8   54.8 1223.3 ^ _42084_/Y (AO21x1_ASAP7_75t_R)
       0.7   21.8   23.3 1246.6 ^ _42089_/Y (AO22x1_ASAP7_75t_SL)
             21.8    0.1 1246.7 ^ u_port1.u_record_update.result[22]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                         1246.7   data arrival time

                  1000.0 1000.0   clock clk (rise edge)
                     0.0 1000.0   clock source latency
       1.2   15.0    4.3 1004.3 ^ clk (in)
                                  (11 clock tree cells left out)
       1.9   14.6   27.4 1310.9 ^ clkbuf_5_18_0_u_port1.u_record_update.result_clk/Y (BUFx4_ASAP7_75t_L)
             14.6    0.0 1311.0 ^ u_port1.u_record_update.result[22]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                   -30.0 1281.0   clock uncertainty
                     4.5 1285.4   clock reconvergence pessimism
                   -25.9 1259.5   library setup time
                         1259.5   data required time
    -------------------------------------------------------------------
                         1259.5   data required time
                         -1246.7   data arrival time
    -------------------------------------------------------------------
                           12.8   slack (MET)

func at SS, hold
~~~~~~~~~~~~~~~~

::

    Startpoint: mac_ig1_tdata[218] (input port clocked by clk)
    Endpoint: u_port1.u_ingress.input_data[218]$_DFF_P_
              (rising edge-triggered flip-flop clocked by clk)
    Path Group: clk
    Path Type: min

       Cap   Slew  Delay   Time   Description
    -------------------------------------------------------------------
                     0.0    0.0   clock clk (rise edge)
                     0.0    0.0   clock source latency
       1.2   15.0    4.3    4.3 ^ clk (in)
                                  (9 clock tree cells left out)
       9.2   33.4   50.9  306.5 ^ clkbuf_leaf_74_clk_regs/Y (BUFx4f_ASAP7_75t_L)
             33.4    0.9  307.4 ^ u_pass_through.first_stage[76]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                     0.0  307.4 v input external delay
       0.7   11.1    2.2  309.5 v mac_ig1_tdata[218] (in)
      19.9  100.2   46.2  355.7 v input8193/Y (BUFx2_ASAP7_75t_L)
            119.1   21.7  377.4 v u_port1.u_ingress.input_data[218]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                          377.4   data arrival time

                     0.0    0.0   clock clk (rise edge)
                     0.0    0.0   clock source latency
       1.5   17.1    5.9    5.9 ^ clk (in)
                                  (10 clock tree cells left out)
      13.5   32.7   34.4  354.2 ^ clkbuf_leaf_14_u_port1.u_ingress.input_clk/Y (BUFx6f_ASAP7_75t_L)
             33.1    2.1  356.3 ^ u_port1.u_ingress.input_data[218]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                    10.0  366.3   clock uncertainty
                     0.0  366.3   clock reconvergence pessimism
                     3.1  369.4   library hold time
                          369.4   data required time
    -------------------------------------------------------------------
                          369.4   data required time
                         -377.4   data arrival time
    -------------------------------------------------------------------
                            8.0   slack (MET)

func at TT, setup
~~~~~~~~~~~~~~~~~

::

    Startpoint: pass_in[361] (input port clocked by clk)
    Endpoint: u_pass_through.first_stage[361]$_DFF_P_
              (rising edge-triggered flip-flop clocked by clk)
    Path Group: clk
    Path Type: max

       Cap   Slew  Delay   Time   Description
    -------------------------------------------------------------------
                     0.0    0.0   clock clk (rise edge)
                     0.0    0.0   clock source latency
       1.6   11.4    4.1    4.1 ^ clk (in)
                                  (9 clock tree cells left out)
      19.0   24.2   49.2  271.4 ^ clkbuf_leaf_12_u_port1.u_egress.g_stage[3].u_gate.gated_clk/Y (BUFx10_ASAP7_75t_L)
             28.6    5.6  277.0 ^ u_port1.u_egress.g_stage[3].data[47]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                   500.0  777.0 v input external delay
       1.4    9.3    3.1  780.1 v pass_in[361] (in)
       8.1  101.5  112.0  892.1 v hold12234/Y (HB4xp67_ASAP7_75t_R)
       5.8   25.0   45.8  937.8 v input8626/Y (BUFx2_ASAP7_75t_L)
       1.6   30.9   82.0 1019.9 v hold12235/Y (HB4xp67_ASAP7_75t_R)
             30.9    0.3 1020.1 v u_pass_through.first_stage[361]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                         1020.1   data arrival time

                  1000.0 1000.0   clock clk (rise edge)
                     0.0 1000.0   clock source latency
       1.3   10.1    3.1 1003.1 ^ clk (in)
                                  (9 clock tree cells left out)
       9.9   23.8   38.1 1242.5 ^ clkbuf_leaf_58_clk_regs/Y (BUFx4f_ASAP7_75t_L)
             23.9    0.7 1243.2 ^ u_pass_through.first_stage[361]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                   -30.0 1213.2   clock uncertainty
                     0.0 1213.2   clock reconvergence pessimism
                   -11.9 1201.3   library setup time
                         1201.3   data required time
    -------------------------------------------------------------------
                         1201.3   data required time
                         -1020.1   data arrival time
    -------------------------------------------------------------------
                          181.2   slack (MET)

func at TT, hold
~~~~~~~~~~~~~~~~

::

    Startpoint: mac_ig1_tdata[218] (input port clocked by clk)
    Endpoint: u_port1.u_ingress.input_data[218]$_DFF_P_
              (rising edge-triggered flip-flop clocked by clk)
    Path Group: clk
    Path Type: min

       Cap   Slew  Delay   Time   Description
    -------------------------------------------------------------------
                     0.0    0.0   clock clk (rise edge)
                     0.0    0.0   clock source latency
       1.3   10.1    3.1    3.1 ^ clk (in)
                                  (9 clock tree cells left out)
      16.9   22.0   42.7  237.4 ^ clkbuf_leaf_12_u_port1.u_egress.g_stage[3].u_gate.gated_clk/Y (BUFx10_ASAP7_75t_L)
             25.9    4.6  241.9 ^ u_port1.u_egress.g_stage[3].data[47]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                     0.0  241.9 v input external delay
       0.7    7.2    1.5  243.4 v mac_ig1_tdata[218] (in)
      19.9   71.9   28.8  272.2 v input8193/Y (BUFx2_ASAP7_75t_L)
             96.7   21.8  293.9 v u_port1.u_ingress.input_data[218]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                          293.9   data arrival time

                     0.0    0.0   clock clk (rise edge)
                     0.0    0.0   clock source latency
       1.6   11.4    4.1    4.1 ^ clk (in)
                                  (10 clock tree cells left out)
      14.1   23.0   24.6  276.0 ^ clkbuf_leaf_14_u_port1.u_ingress.input_clk/Y (BUFx6f_ASAP7_75t_L)
             23.6    2.1  278.2 ^ u_port1.u_ingress.input_data[218]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                    10.0  288.2   clock uncertainty
                     0.0  288.2   clock reconvergence pessimism
                    -0.4  287.8   library hold time
                          287.8   data required time
    -------------------------------------------------------------------
                          287.8   data required time
                         -293.9   data arrival time
    -------------------------------------------------------------------
                            6.1   slack (MET)

func at FF, setup
~~~~~~~~~~~~~~~~~

::

    Startpoint: pass_in[361] (input port clocked by clk)
    Endpoint: u_pass_through.first_stage[361]$_DFF_P_
              (rising edge-triggered flip-flop clocked by clk)
    Path Group: clk
    Path Type: max

       Cap   Slew  Delay   Time   Description
    -------------------------------------------------------------------
                     0.0    0.0   clock clk (rise edge)
                     0.0    0.0   clock source latency
       1.7    8.5    3.1    3.1 ^ clk (in)
                                  (9 clock tree cells left out)
      16.7   21.3   44.6  232.7 ^ clkbuf_leaf_4_u_port1.u_egress.g_stage[2].u_gate.gated_clk/Y (BUFx6f_ASAP7_75t_L)
             22.7    3.0  235.8 ^ u_port1.u_egress.g_stage[2].data[151]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                   500.0  735.8 v input external delay
       1.4    7.0    2.5  738.2 v pass_in[361] (in)
       8.2   74.4   78.0  816.2 v hold12234/Y (HB4xp67_ASAP7_75t_R)
       5.9   19.3   33.8  850.1 v input8626/Y (BUFx2_ASAP7_75t_L)
       1.7   22.5   58.2  908.2 v hold12235/Y (HB4xp67_ASAP7_75t_R)
             22.5    0.3  908.5 v u_pass_through.first_stage[361]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                          908.5   data arrival time

                  1000.0 1000.0   clock clk (rise edge)
                     0.0 1000.0   clock source latency
       1.5    7.7    2.4 1002.4 ^ clk (in)
                                  (9 clock tree cells left out)
      11.0   19.1   32.2 1206.7 ^ clkbuf_leaf_58_clk_regs/Y (BUFx4f_ASAP7_75t_L)
             19.2    0.8 1207.5 ^ u_pass_through.first_stage[361]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                   -30.0 1177.5   clock uncertainty
                     0.0 1177.5   clock reconvergence pessimism
                    -9.2 1168.3   library setup time
                         1168.3   data required time
    -------------------------------------------------------------------
                         1168.3   data required time
                         -908.5   data arrival time
    -------------------------------------------------------------------
                          259.8   slack (MET)

func at FF, hold
~~~~~~~~~~~~~~~~

::

    Startpoint: mac_ig1_tdata[218] (input port clocked by clk)
    Endpoint: u_port1.u_ingress.input_data[218]$_DFF_P_
              (rising edge-triggered flip-flop clocked by clk)
    Path Group: clk
    Path Type: min

       Cap   Slew  Delay   Time   Description
    -------------------------------------------------------------------
                     0.0    0.0   clock clk (rise edge)
                     0.0    0.0   clock source latency
       1.5    7.7    2.4    2.4 ^ clk (in)
                                  (9 clock tree cells left out)
      14.7   19.2   38.0  203.4 ^ clkbuf_leaf_4_u_port1.u_egress.g_stage[2].u_gate.gated_clk/Y (BUFx6f_ASAP7_75t_L)
             20.3    2.4  205.8 ^ u_port1.u_egress.g_stage[2].data[151]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                     0.0  205.8 v input external delay
       0.8    5.3    1.2  207.0 v mac_ig1_tdata[218] (in)
      20.0   54.6   19.4  226.4 v input8193/Y (BUFx2_ASAP7_75t_L)
             84.7   21.6  248.0 v u_port1.u_ingress.input_data[218]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                          248.0   data arrival time

                     0.0    0.0   clock clk (rise edge)
                     0.0    0.0   clock source latency
       1.7    8.5    3.1    3.1 ^ clk (in)
                                  (10 clock tree cells left out)
      15.0   18.0   18.9  232.3 ^ clkbuf_leaf_14_u_port1.u_ingress.input_clk/Y (BUFx6f_ASAP7_75t_L)
             18.9    2.3  234.6 ^ u_port1.u_ingress.input_data[218]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                    10.0  244.6   clock uncertainty
                     0.0  244.6   clock reconvergence pessimism
                     1.3  245.9   library hold time
                          245.9   data required time
    -------------------------------------------------------------------
                          245.9   data required time
                         -248.0   data arrival time
    -------------------------------------------------------------------
                            2.1   slack (MET)

shift at SS, setup
~~~~~~~~~~~~~~~~~~

::

    Startpoint: rst_n (input port)
    Endpoint: u_port0.u_ingress.out_tdata[5]$_SDFF_PN0_
              (rising edge-triggered flip-flop clocked by clk)
    Path Group: path delay
    Path Type: max

       Cap   Slew  Delay   Time   Description
    -------------------------------------------------------------------
                     0.0    0.0 v input external delay
       0.8   11.7    2.8    2.8 v rst_n (in)
       1.8   13.9   25.1   27.9 v input8912/Y (BUFx2_ASAP7_75t_L)
       0.7   17.4   17.3   45.2 ^ _33513_/Y (NOR2x1_ASAP7_75t_R)
       7.2   44.3   29.8   75.0 ^ _33514_/Y (AO21x2_ASAP7_75t_SL)
      18.3   56.9   49.3  124.2 ^ place5853/Y (BUFx5_ASAP7_75t_L)
      29.8  135.7   89.5  213.7 ^ place5852/Y (BUFx3_ASAP7_75t_L)
      25.0   72.1   73.5  287.2 ^ place5851/Y (BUFx5_ASAP7_75t_L)
      36.5  106.8   69.2  356.4 ^ place5850/Y (BUFx5_ASAP7_75t_L)
      54.0  150.5  133.5  489.9 ^ place5849/Y (BUFx5_ASAP7_75t_L)
      41.1  118.6  114.4  604.2 ^ place5848/Y (BUFx5_ASAP7_75t_L)
      45.5  129.3  128.1  732.3 ^ place5847/Y (BUFx5_ASAP7_75t_L)
       0.7   38.6   73.0  805.3 v _29261_/Y (NOR2x1_ASAP7_75t_R)
             38.6    0.0  805.3 v u_port0.u_ingress.out_tdata[5]$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_L)
                          805.3   data arrival time

                  1000.0 1000.0   max_delay
                   -17.5  982.5   library setup time
                          982.5   data required time
    -------------------------------------------------------------------
                          982.5   data required time
                         -805.3   data arrival time
    -------------------------------------------------------------------
                          177.2   slack (MET)

shift at SS, hold
~~~~~~~~~~~~~~~~~

::

    Startpoint: mac_ig1_tdata[218] (input port clocked by clk)
    Endpoint: u_port1.u_ingress.input_data[218]$_DFF_P_
              (rising edge-triggered flip-flop clocked by clk)
    Path Group: clk
    Path Type: min

       Cap   Slew  Delay   Time   Description
    -------------------------------------------------------------------
                     0.0    0.0   clock clk (rise edge)
                     0.0    0.0   clock source latency
       1.2   15.0    4.3    4.3 ^ clk (in)
                                  (9 clock tree cells left out)
       9.2   33.4   50.9  306.5 ^ clkbuf_leaf_74_clk_regs/Y (BUFx4f_ASAP7_75t_L)
             33.4    0.9  307.4 ^ u_pass_through.first_stage[76]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                     0.0  307.4 v input external delay
       0.7   11.1    2.2  309.5 v mac_ig1_tdata[218] (in)
      19.9  100.2   46.2  355.7 v input8193/Y (BUFx2_ASAP7_75t_L)
            119.1   21.7  377.4 v u_port1.u_ingress.input_data[218]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                          377.4   data arrival time

                     0.0    0.0   clock clk (rise edge)
                     0.0    0.0   clock source latency
       1.5   17.1    5.9    5.9 ^ clk (in)
                                  (10 clock tree cells left out)
      13.5   32.7   34.4  354.2 ^ clkbuf_leaf_14_u_port1.u_ingress.input_clk/Y (BUFx6f_ASAP7_75t_L)
             33.1    2.1  356.3 ^ u_port1.u_ingress.input_data[218]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                    10.0  366.3   clock uncertainty
                     0.0  366.3   clock reconvergence pessimism
                     3.1  369.4   library hold time
                          369.4   data required time
    -------------------------------------------------------------------
                          369.4   data required time
                         -377.4   data arrival time
    -------------------------------------------------------------------
                            8.0   slack (MET)

shift at TT, setup
~~~~~~~~~~~~~~~~~~

::

    Startpoint: rst_n (input port)
    Endpoint: u_port0.u_ingress.out_tdata[5]$_SDFF_PN0_
              (rising edge-triggered flip-flop clocked by clk)
    Path Group: path delay
    Path Type: max

       Cap   Slew  Delay   Time   Description
    -------------------------------------------------------------------
                     0.0    0.0 ^ input external delay
       0.8    8.0    2.2    2.2 ^ rst_n (in)
       1.9   10.8   16.5   18.6 ^ input8912/Y (BUFx2_ASAP7_75t_L)
       0.7   10.6   11.4   30.1 v _33513_/Y (NOR2x1_ASAP7_75t_R)
       7.3   27.2   25.3   55.4 v _33514_/Y (AO21x2_ASAP7_75t_SL)
      18.4   33.0   34.9   90.3 v place5853/Y (BUFx5_ASAP7_75t_L)
      30.4   75.3   61.7  152.0 v place5852/Y (BUFx3_ASAP7_75t_L)
      26.2   42.2   51.3  203.3 v place5851/Y (BUFx5_ASAP7_75t_L)
      38.3   61.7   48.3  251.6 v place5850/Y (BUFx5_ASAP7_75t_L)
      56.8   86.5  105.6  357.2 v place5849/Y (BUFx5_ASAP7_75t_L)
      43.1   68.4   93.7  450.9 v place5848/Y (BUFx5_ASAP7_75t_L)
      47.8   75.1  104.2  555.1 v place5847/Y (BUFx5_ASAP7_75t_L)
       0.7   29.8   57.7  612.8 ^ _29261_/Y (NOR2x1_ASAP7_75t_R)
             29.8    0.1  612.9 ^ u_port0.u_ingress.out_tdata[5]$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_L)
                          612.9   data arrival time

                  1000.0 1000.0   max_delay
                   -17.7  982.3   library setup time
                          982.3   data required time
    -------------------------------------------------------------------
                          982.3   data required time
                         -612.9   data arrival time
    -------------------------------------------------------------------
                          369.4   slack (MET)

shift at TT, hold
~~~~~~~~~~~~~~~~~

::

    Startpoint: mac_ig1_tdata[218] (input port clocked by clk)
    Endpoint: u_port1.u_ingress.input_data[218]$_DFF_P_
              (rising edge-triggered flip-flop clocked by clk)
    Path Group: clk
    Path Type: min

       Cap   Slew  Delay   Time   Description
    -------------------------------------------------------------------
                     0.0    0.0   clock clk (rise edge)
                     0.0    0.0   clock source latency
       1.3   10.1    3.1    3.1 ^ clk (in)
                                  (9 clock tree cells left out)
      16.9   22.0   42.7  237.4 ^ clkbuf_leaf_12_u_port1.u_egress.g_stage[3].u_gate.gated_clk/Y (BUFx10_ASAP7_75t_L)
             25.9    4.6  241.9 ^ u_port1.u_egress.g_stage[3].data[47]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                     0.0  241.9 v input external delay
       0.7    7.2    1.5  243.4 v mac_ig1_tdata[218] (in)
      19.9   71.9   28.8  272.2 v input8193/Y (BUFx2_ASAP7_75t_L)
             96.7   21.8  293.9 v u_port1.u_ingress.input_data[218]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                          293.9   data arrival time

                     0.0    0.0   clock clk (rise edge)
                     0.0    0.0   clock source latency
       1.6   11.4    4.1    4.1 ^ clk (in)
                                  (10 clock tree cells left out)
      14.1   23.0   24.6  276.0 ^ clkbuf_leaf_14_u_port1.u_ingress.input_clk/Y (BUFx6f_ASAP7_75t_L)
             23.6    2.1  278.2 ^ u_port1.u_ingress.input_data[218]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                    10.0  288.2   clock uncertainty
                     0.0  288.2   clock reconvergence pessimism
                    -0.4  287.8   library hold time
                          287.8   data required time
    -------------------------------------------------------------------
                          287.8   data required time
                         -293.9   data arrival time
    -------------------------------------------------------------------
                            6.1   slack (MET)

shift at FF, setup
~~~~~~~~~~~~~~~~~~

::

    Startpoint: rst_n (input port)
    Endpoint: u_port0.u_egress.out_tdata[74]$_SDFF_PN0_
              (rising edge-triggered flip-flop clocked by clk)
    Path Group: path delay
    Path Type: max

       Cap   Slew  Delay   Time   Description
    -------------------------------------------------------------------
                     0.0    0.0 v input external delay
       0.9    5.5    1.5    1.5 v rst_n (in)
       2.1    7.9   12.8   14.3 v input8912/Y (BUFx2_ASAP7_75t_L)
       0.8    9.0    8.3   22.7 ^ _33513_/Y (NOR2x1_ASAP7_75t_R)
       7.5   23.9   15.3   38.0 ^ _33514_/Y (AO21x2_ASAP7_75t_SL)
      18.5   26.6   26.0   63.9 ^ place5853/Y (BUFx5_ASAP7_75t_L)
      31.4   66.7   47.5  111.4 ^ place5852/Y (BUFx3_ASAP7_75t_L)
      27.4   47.7   46.1  157.6 v _33516_/Y (INVx6_ASAP7_75t_SL)
      32.1   39.3   54.6  212.1 v place5089/Y (BUFx5_ASAP7_75t_L)
      34.3   64.3   57.5  269.7 v place5088/Y (BUFx3_ASAP7_75t_L)
      16.4   22.1   76.8  346.5 v place5087/Y (BUFx6f_ASAP7_75t_SL)
      34.6    9.2   40.4  386.9 v wire15057/Y (BUFx16f_ASAP7_75t_R)
      20.2   59.9  111.0  497.9 v _30185_/Y (OA211x2_ASAP7_75t_SL)
             76.5   17.4  515.3 v u_port0.u_egress.out_tdata[74]$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_L)
                          515.3   data arrival time

                  1000.0 1000.0   max_delay
                   -14.1  985.9   library setup time
                          985.9   data required time
    -------------------------------------------------------------------
                          985.9   data required time
                         -515.3   data arrival time
    -------------------------------------------------------------------
                          470.6   slack (MET)

shift at FF, hold
~~~~~~~~~~~~~~~~~

::

    Startpoint: mac_ig1_tdata[218] (input port clocked by clk)
    Endpoint: u_port1.u_ingress.input_data[218]$_DFF_P_
              (rising edge-triggered flip-flop clocked by clk)
    Path Group: clk
    Path Type: min

       Cap   Slew  Delay   Time   Description
    -------------------------------------------------------------------
                     0.0    0.0   clock clk (rise edge)
                     0.0    0.0   clock source latency
       1.5    7.7    2.4    2.4 ^ clk (in)
                                  (9 clock tree cells left out)
      14.7   19.2   38.0  203.4 ^ clkbuf_leaf_4_u_port1.u_egress.g_stage[2].u_gate.gated_clk/Y (BUFx6f_ASAP7_75t_L)
             20.3    2.4  205.8 ^ u_port1.u_egress.g_stage[2].data[151]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                     0.0  205.8 v input external delay
       0.8    5.3    1.2  207.0 v mac_ig1_tdata[218] (in)
      20.0   54.6   19.4  226.4 v input8193/Y (BUFx2_ASAP7_75t_L)
             84.7   21.6  248.0 v u_port1.u_ingress.input_data[218]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                          248.0   data arrival time

                     0.0    0.0   clock clk (rise edge)
                     0.0    0.0   clock source latency
       1.7    8.5    3.1    3.1 ^ clk (in)
                                  (10 clock tree cells left out)
      15.0   18.0   18.9  232.3 ^ clkbuf_leaf_14_u_port1.u_ingress.input_clk/Y (BUFx6f_ASAP7_75t_L)
             18.9    2.3  234.6 ^ u_port1.u_ingress.input_data[218]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                    10.0  244.6   clock uncertainty
                     0.0  244.6   clock reconvergence pessimism
                     1.3  245.9   library hold time
                          245.9   data required time
    -------------------------------------------------------------------
                          245.9   data required time
                         -248.0   data arrival time
    -------------------------------------------------------------------
                            2.1   slack (MET)
