Worst paths of run 5
====================

The worst setup and hold path at each corner and mode of the recorded whole sign-off run of run 5
(layout of commit d3d450b, figures in ``signoff.csv``), taken from the run's timing reports. Slack
is in ps. Every path at a macro pin rests on the macro's typical-only view, so it is an estimate.

=====  ======  =====  =======  =============================================================================
Mode   Corner  Side   Slack    Startpoint to endpoint
=====  ======  =====  =======  =============================================================================
func   SS      setup  +32.9    s6_valid/QN to u_decide.g_counter[4].value[39]/D
func   SS      hold   +43.9    u_match.now[2]/QN to u_match.now[0]/SI
func   TT      setup  +271.9   g_table[1].g_way[5].u_sram.u_macro/rdata_out[41] to u_match.way_reclaim[12]/D
func   TT      hold   +28.7    scan_in[9] to u_match.row_age[455]/SI
func   FF      setup  +363.9   scan_in[6] to u_match.way_count[162]/SI
func   FF      hold   +13.0    scan_in[9] to u_match.row_age[455]/SI
shift  SS      setup  +6618.9  desc_valid to u_gate_s0_key.u_icg/ENA
shift  SS      hold   +43.9    u_match.now[2]/QN to u_match.now[0]/SI
shift  TT      setup  +6717.7  desc_valid to u_gate_s0_key.u_icg/ENA
shift  TT      hold   +28.7    scan_in[9] to u_match.row_age[455]/SI
shift  FF      setup  +6772.9  desc_valid to u_gate_s0_key.u_icg/ENA
shift  FF      hold   +13.0    scan_in[9] to u_match.row_age[455]/SI
=====  ======  =====  =======  =============================================================================

The worst setup path is the carry of a 40-bit statistics counter in decide, from ``s6_valid``
through the increment. The worst hold paths at TT and FF run from a scan input to a row-age
flip-flop's scan input, held by one hold buffer. Both paths follow.

Setup at SS, functional mode
----------------------------

::

    Startpoint: s6_valid$_SDFF_PP0_ (rising edge-triggered flip-flop clocked by clk)
    Endpoint: u_decide.g_counter[4].value[39]$_SDFF_PP0_
              (rising edge-triggered flip-flop clocked by clk)
    Path Group: clk
    Path Type: max

    Fanout       Cap      Slew     Delay      Time   Description
    -------------------------------------------------------------------------------------
                                  0.0000    0.0000   clock clk (rise edge)
                                  0.0000    0.0000   clock source latency
         1    6.9092    0.0360    0.0165    0.0165 ^ clk (in)
         9   44.5695    0.0484    0.0391    0.0556 ^ clkbuf_0_clk/Y (BUFx16f_ASAP7_75t_L)
         2   14.3597    0.0235    0.0388    0.0944 ^ clkbuf_1_1__f_clk/Y (BUFx12f_ASAP7_75t_L)
         3   12.6588    0.0205    0.0283    0.1226 ^ clkbuf_2_3_0_clk/Y (BUFx12f_ASAP7_75t_L)
         7   16.3714    0.0244    0.0279    0.1505 ^ clkbuf_3_2__f_clk/Y (BUFx12f_ASAP7_75t_L)
        13   10.8379    0.0409    0.0492    0.1997 ^ clkbuf_leaf_55_clk/Y (BUFx4_ASAP7_75t_L)
                        0.0410    0.0013    0.2010 ^ s6_valid$_SDFF_PP0_/CLK (SDFHx3_ASAP7_75t_L)
         5    3.3863    0.0428    0.0922    0.2932 v s6_valid$_SDFF_PP0_/QN (SDFHx3_ASAP7_75t_L)
         3    1.7088    0.0244    0.0456    0.3388 v _38094_/Y (OR3x1_ASAP7_75t_L)
         3    2.1439    0.0251    0.0353    0.3741 v _38217_/Y (AO21x1_ASAP7_75t_L)
         3    1.5455    0.0234    0.0412    0.4153 v _40189_/Y (OR3x1_ASAP7_75t_L)
         4    2.1641    0.0188    0.0334    0.4487 v _40192_/Y (OR2x2_ASAP7_75t_L)
         4    2.0929    0.0282    0.0430    0.4918 v _40198_/Y (OR3x1_ASAP7_75t_L)
         4    1.9607    0.0245    0.0349    0.5266 v _40204_/Y (OR3x1_ASAP7_75t_SL)
         2    0.8497    0.0193    0.0362    0.5628 v _40211_/Y (OR4x1_ASAP7_75t_SL)
         5    2.4419    0.0199    0.0334    0.5962 v _40215_/Y (OR2x2_ASAP7_75t_L)
         3    1.4990    0.0213    0.0317    0.6279 v _40220_/Y (OR3x1_ASAP7_75t_SL)
         4    2.0329    0.0253    0.0341    0.6620 v _40227_/Y (OR3x1_ASAP7_75t_SL)
         3    1.5834    0.0216    0.0327    0.6948 v _40233_/Y (OR3x1_ASAP7_75t_SL)
         2    1.2758    0.0212    0.0165    0.7113 ^ _40235_/Y (INVx1_ASAP7_75t_L)
         3    1.5229    0.0240    0.0273    0.7386 ^ _40241_/Y (AND3x1_ASAP7_75t_SL)
         3    1.5287    0.0239    0.0275    0.7661 ^ _40249_/Y (AND3x1_ASAP7_75t_SL)
         2    1.1950    0.0208    0.0257    0.7918 ^ _40257_/Y (AND3x1_ASAP7_75t_SL)
         3    1.6037    0.0186    0.0151    0.8070 v _40258_/Y (INVx1_ASAP7_75t_L)
         4    3.1489    0.0194    0.0283    0.8353 v _40267_/Y (OR2x2_ASAP7_75t_SL)
         2    1.0363    0.0475    0.0217    0.8570 ^ remap4371/Y (NOR4xp75_ASAP7_75t_L)
         4    2.1214    0.0437    0.0207    0.8777 v _40280_/Y (NAND2xp5_ASAP7_75t_SL)
         3    1.5029    0.0243    0.0441    0.9218 v _40288_/Y (OR4x1_ASAP7_75t_SL)
         4    2.3159    0.0197    0.0340    0.9558 v _40291_/Y (OR2x2_ASAP7_75t_L)
         5    2.7754    0.0215    0.0347    0.9905 v _40294_/Y (OR2x2_ASAP7_75t_L)
         3    1.7562    0.0293    0.0436    1.0341 v _40304_/Y (OR5x1_ASAP7_75t_SL)
         1    0.4691    0.0263    0.0158    1.0499 ^ _40307_/Y (NAND2xp5_ASAP7_75t_L)
         1    0.5285    0.0148    0.0304    1.0803 ^ _40308_/Y (OA211x2_ASAP7_75t_L)
                        0.0148    0.0000    1.0803 ^ u_decide.g_counter[4].value[39]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_R)
                                            1.0803   data arrival time

                                  1.0000    1.0000   clock clk (rise edge)
                                  0.0000    1.0000   clock source latency
         1    6.2981    0.0336    0.0137    1.0137 ^ clk (in)
         9   36.4318    0.0407    0.0331    1.0468 ^ clkbuf_0_clk/Y (BUFx16f_ASAP7_75t_L)
         7   34.0910    0.0460    0.0413    1.0881 ^ clkbuf_leaf_4_clk/Y (BUFx12f_ASAP7_75t_L)
         2   11.5275    0.0218    0.0265    1.1147 ^ u_decide.g_counter[4].u_gate.u_icg/GCLK (ICGx8DC_ASAP7_75t_SL)
        21    9.0235    0.0354    0.0462    1.1609 ^ clkbuf_leaf_1__05321_/Y (BUFx4_ASAP7_75t_L)
                        0.0355    0.0009    1.1618 ^ u_decide.g_counter[4].value[39]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_R)
                                 -0.0300    1.1318   clock uncertainty
                                  0.0088    1.1406   clock reconvergence pessimism
                                 -0.0273    1.1133   library setup time
                                            1.1133   data required time
    -------------------------------------------------------------------------------------
                                            1.1133   data required time
                                           -1.0803   data arrival time
    -------------------------------------------------------------------------------------
                                            0.0329   slack (MET)

Hold at FF, functional mode
---------------------------

::

    Startpoint: scan_in[9] (input port clocked by clk)
    Endpoint: u_match.row_age[455]$_SDFF_PP0_
              (rising edge-triggered flip-flop clocked by clk)
    Path Group: clk
    Path Type: min

    Fanout       Cap      Slew     Delay      Time   Description
    -------------------------------------------------------------------------------------
                                  0.0000    0.0000   clock clk (rise edge)
                                  0.0000    0.0000   clock source latency
         1    6.7445    0.0164    0.0073    0.0073 ^ clk (in)
         9   41.6419    0.0249    0.0169    0.0242 ^ clkbuf_0_clk/Y (BUFx16f_ASAP7_75t_L)
         6   36.4074    0.0253    0.0225    0.0467 ^ clkbuf_leaf_0_clk/Y (BUFx12f_ASAP7_75t_L)
        12   18.5390    0.0161    0.0224    0.0690 ^ u_gate_s0_key.u_icg/GCLK (ICGx8DC_ASAP7_75t_SL)
        27   13.1067    0.0155    0.0274    0.0964 ^ clkbuf_leaf_5__05347_/Y (BUFx8_ASAP7_75t_L)
                        0.0160    0.0013    0.0977 ^ s0_key[145]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                                  0.0000    0.0977 v input external delay
         1    0.5411    0.0065    0.0005    0.0982 v scan_in[9] (in)
         1    2.4429    0.0090    0.0179    0.1161 v cts_port_buffer4936/Y (BUFx4_ASAP7_75t_R)
         1    0.5593    0.0114    0.0323    0.1483 v hold6522/Y (HB3xp67_ASAP7_75t_R)
                        0.0114    0.0000    0.1484 v u_match.row_age[455]$_SDFF_PP0_/SI (SDFHx1_ASAP7_75t_R)
                                            0.1484   data arrival time

                                  0.0000    0.0000   clock clk (rise edge)
                                  0.0000    0.0000   clock source latency
         1    7.3653    0.0176    0.0087    0.0087 ^ clk (in)
         9   50.0211    0.0282    0.0195    0.0283 ^ clkbuf_0_clk/Y (BUFx16f_ASAP7_75t_L)
         2   25.2187    0.0171    0.0217    0.0500 ^ u_match.u_gate_age.u_icg/GCLK (ICGx8DC_ASAP7_75t_SL)
         8   15.5679    0.0141    0.0391    0.0891 ^ clkbuf_1_0__f__05356_/Y (BUFx12f_ASAP7_75t_L)
        36   23.0417    0.0228    0.0257    0.1148 ^ clkbuf_leaf_0__05356_/Y (BUFx8_ASAP7_75t_L)
                        0.0248    0.0037    0.1185 ^ u_match.row_age[455]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_R)
                                  0.0080    0.1265   clock uncertainty
                                  0.0000    0.1265   clock reconvergence pessimism
                                  0.0089    0.1354   library hold time
                                            0.1354   data required time
    -------------------------------------------------------------------------------------
                                            0.1354   data required time
                                           -0.1484   data arrival time
    -------------------------------------------------------------------------------------
                                            0.0130   slack (MET)
