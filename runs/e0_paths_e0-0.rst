.. ----------------------------------------------------------------------
.. e0_paths_e0-0.rst
.. Run e0-0 report excerpts, families and meter loop
.. ----------------------------------------------------------------------

==========================================
Run e0-0: family tables and the meter loop
==========================================

The blocks below are excerpts of the three reports that
scripts/e0_families.tcl wrote in run e0-0 (runs/e0_first_record.rst),
unchanged. C0's databases of release run r23 are timed at SS with ``clk``
at 769.2 ps. Times are in ps, capacitances in fF.

Family tables
=============

The placed database is timed with ideal clocks and the placement estimate.

.. code-block:: text

   Setup WNS -57.2 ps, TNS -1599.2 ps, 59 of 27831 endpoints below zero (their slacks add up to -1599.2 ps)

      family                                   below 0 endpoints  worst ps  worst path
    1 meter decision loop                           15       128     -27.3  u_meter/g_decide[0].candidate[38]$_DFF_P_/QN -> u_meter/g_decide[1].candidate[20]$_DFFE_PP_/D
    2 filter entry gate enables                      0        48      65.1  u_filter/entry_valid[38]$_SDFF_PP0_/QN -> u_filter/g_entry[19].u_tuple_gate/u_icg/ENA
    3 counter gates behind the reset tree            0        20      78.4  u_meter/sweep_busy$_SDFF_PP1_/QN -> u_regs/g_counter[7].u_gate/u_icg/ENA
    4 inst_ready to the install-queue gates          0        15     116.2  inst_ready -> u_install_queue/skid_count[0]$_SDFF_PP0_/D
    5 SRAM clock gate enables                        0        26     138.3  u_intake/s2_syn$_SDFF_PP0_/QN -> u_meter/u_ram_rate0/u_gate/u_icg/ENA
    6 other clock-gate enables                       0        19     360.1  u_intake/s2_syn$_SDFF_PP0_/QN -> u_siphash/g_gate[3].u_gate/u_icg/ENA
    7 window-end adds after the rate read           36       102     -57.2  u_meter/u_ram_rate0/u_macro/rd_out[19] -> u_meter/s4_limit_end[46]$_DFF_P_/D
    8 reply and checksum delta                       0       517      38.0  u_context_ring/s15_word[73]$_DFF_P_/QN -> u_reply/s16_csum_delta[3]$_SDFF_PN0_/D
    9 SipHash half-round                             0      8168      38.8  u_siphash/g_state[9].q[69]$_DFF_P_/QN -> u_siphash/g_state[10].q[124]$_DFF_P_/D
   10 ports                                          0       513     146.8  u_install_queue/inst_valid$_SDFF_PP0_/QN -> inst_valid
   11 other                                          8     18275     -18.4  u_meter/s3_vip[8]$_DFF_P_/QN -> u_meter/g_decide[0].candidate[39]$_DFF_P_/D

The tree-stage database is timed with propagated clocks and the placement
estimate, with clock wire on M5.

.. code-block:: text

   Setup WNS -36.6 ps, TNS -1254.7 ps, 98 of 27831 endpoints below zero (their slacks add up to -1254.7 ps)

      family                                   below 0 endpoints  worst ps  worst path
    1 meter decision loop                           39       122     -36.6  u_meter/g_decide[1].candidate[24]$_DFFE_PP_/QN -> u_meter/s5_refusals[5]$_DFFE_PP_/D
    2 filter entry gate enables                      0        48      20.5  u_regs/high_water[4]$_SDFFE_PP1P_/QN -> u_filter/g_entry[17].u_tuple_gate/u_icg/ENA
    3 counter gates behind the reset tree            0        20      25.0  u_meter/sweep_busy$_SDFF_PP1_/QN -> u_regs/g_counter[9].u_gate/u_icg/ENA
    4 inst_ready to the install-queue gates          0        15       3.7  inst_ready -> u_install_queue/u_skid_gate_0/u_icg/ENA
    5 SRAM clock gate enables                        0        26      25.5  u_intake/s2_isn_base[26]$_DFF_P_/QN -> u_key_store/u_ram_key1/u_gate/u_icg/ENA
    6 other clock-gate enables                       0        19     224.4  u_intake/s2_syn$_SDFF_PP0_/QN -> u_siphash/g_gate[3].u_gate/u_icg/ENA
    7 window-end adds after the rate read            0         2     350.3  u_meter/u_ram_rate0/u_macro/rd_out[17] -> u_meter/s4_tolerance_end[7]$_DFF_P_/D
    8 reply and checksum delta                      10       517     -30.2  u_siphash/s15_hash[3]$_DFF_P_/QN -> u_reply/s16_csum_delta[14]$_SDFF_PN0_/D
    9 SipHash half-round                            28      8168     -27.7  u_siphash/g_state[9].q[69]$_DFF_P_/QN -> u_siphash/g_state[10].q[124]$_DFF_P_/D
   10 ports                                          0       513      60.2  cmpl_valid -> u_filter/cmpl_port_valid$_SDFF_PP0_/D
   11 other                                         21     18381     -36.4  u_meter/s3_vip[8]$_DFF_P_/QN -> u_meter/g_decide[0].candidate[8]$_DFF_P_/D

The global-route database is timed with propagated clocks and the
parasitics of the global routes kept in it.

.. code-block:: text

   Setup WNS -110.2 ps, TNS -10223.9 ps, 318 of 27831 endpoints below zero (their slacks add up to -10223.9 ps)

      family                                   below 0 endpoints  worst ps  worst path
    1 meter decision loop                           63       122     -97.9  u_meter/g_decide[1].candidate[24]$_DFFE_PP_/QN -> u_meter/s5_refusals[5]$_DFFE_PP_/D
    2 filter entry gate enables                      4        48      -9.2  u_regs/high_water[4]$_SDFFE_PP1P_/QN -> u_filter/g_entry[13].u_tuple_gate/u_icg/ENA
    3 counter gates behind the reset tree           12        20     -30.4  u_meter/sweep_busy$_SDFF_PP1_/QN -> u_regs/g_counter[0].u_gate/u_icg/ENA
    4 inst_ready to the install-queue gates          1        15      -4.7  inst_ready -> u_install_queue/u_skid_gate_0/u_icg/ENA
    5 SRAM clock gate enables                        1        26      -3.7  u_intake/s2_isn_base[26]$_DFF_P_/QN -> u_key_store/u_ram_key1/u_gate/u_icg/ENA
    6 other clock-gate enables                       0        19     203.8  u_intake/s2_syn$_SDFF_PP0_/QN -> u_siphash/g_gate[3].u_gate/u_icg/ENA
    7 window-end adds after the rate read            0         0         -  -
    8 reply and checksum delta                      17       517     -74.2  u_context_ring/s15_word[104]$_DFF_P_/QN -> u_reply/s16_csum_delta[9]$_SDFF_PN0_/D
    9 SipHash half-round                           147      8168     -77.2  u_siphash/g_state[9].q[192]$_DFF_P_/QN -> u_siphash/g_state[10].q[255]$_DFF_P_/D
   10 ports                                          0       513      54.9  cmpl_data[0] -> u_filter/cmpl_port_tag[0]$_DFF_P_/D
   11 other                                         73     18383    -110.2  u_meter/s3_vip[8]$_DFF_P_/QN -> u_meter/g_decide[0].candidate[8]$_DFF_P_/D

Meter decision loop at global route
===================================

The loop's worst path at global route, with both clock paths expanded.
Launch and capture share the trunk down to ``clk_trunk_3_1_buffer``.

.. code-block:: text

   Startpoint: u_meter/g_decide[1].candidate[24]$_DFFE_PP_
               (rising edge-triggered flip-flop clocked by clk)
   Endpoint: u_meter/s5_refusals[5]$_DFFE_PP_
             (rising edge-triggered flip-flop clocked by clk)
   Path Group: clk
   Path Type: max
   Corner: slow

   Fanout    Cap   Slew  Delay   Time   Description
   -------------------------------------------------------------------------
                           0.0    0.0   clock clk (rise edge)
                           0.0    0.0   clock source latency
        1    9.3   76.0   36.8   36.8 ^ clk (in)
        2   43.9   60.8   55.9   92.7 ^ clk_trunk_1_0_buffer/Y (BUFx12_ASAP7_75t_L)
        2   19.8   34.5   73.2  165.9 ^ clk_trunk_2_0_buffer/Y (BUFx12_ASAP7_75t_L)
        3   18.0   30.2   46.5  212.4 ^ clk_trunk_3_1_buffer/Y (BUFx12_ASAP7_75t_L)
        4   25.7   31.1   34.5  246.9 ^ clk_tap_2_buffer/Y (BUFx16f_ASAP7_75t_L)
        1    0.7   12.3   42.9  289.8 ^ clk_delay_65694/Y (BUFx4_ASAP7_75t_L)
        1    1.3   13.1   27.2  317.1 ^ clk_delay_935781/Y (BUFx4_ASAP7_75t_L)
        4   14.1   24.7   31.1  348.2 ^ clkbuf_0_clk_tap_2/Y (BUFx12_ASAP7_75t_L)
       11   27.5   40.2   42.2  390.3 ^ clkbuf_2_0_0_clk_tap_2/Y (BUFx12_ASAP7_75t_L)
       12    9.4   19.9   43.6  433.9 ^ clkbuf_leaf_50_clk_tap_2/Y (BUFx12_ASAP7_75t_L)
                   20.0    0.7  434.6 ^ u_meter/g_decide[1].candidate[24]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
       11   11.1  144.0  123.1  557.7 ^ u_meter/g_decide[1].candidate[24]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
        1    0.6   16.9   83.3  641.0 v u_meter/_6277_/Y (XNOR2x2_ASAP7_75t_R)
        2    2.0   27.1   64.5  705.5 v u_meter/_6278_/Y (OA211x2_ASAP7_75t_R)
        1    4.9   57.3   53.9  759.4 v u_meter/_6281_/Y (AND4x1_ASAP7_75t_R)
        3    3.7   73.5   56.9  816.3 ^ u_meter/_6289_/Y (NAND3x1_ASAP7_75t_R)
        1    1.3   31.9   63.8  880.0 ^ u_meter/_6323_/Y (AND4x1_ASAP7_75t_R)
        2    2.1   21.1   29.6  909.6 ^ u_meter/_6324_/Y (AO211x2_ASAP7_75t_SL)
        2    2.9   27.1   15.4  925.0 v u_meter/_6327_/Y (OAI21x1_ASAP7_75t_SL)
       10   18.4   34.7   36.9  961.9 v u_meter/place2754/Y (BUFx6f_ASAP7_75t_L)
        2   11.1   97.3   65.5 1027.3 v u_meter/_6328_/Y (OR3x1_ASAP7_75t_SL)
        2    2.3   28.7   67.7 1095.0 v u_meter/_6341_/Y (OR3x1_ASAP7_75t_SL)
        9    8.1   29.9   37.7 1132.7 v u_meter/place2710/Y (BUFx3_ASAP7_75t_L)
        1    1.0   21.6   39.2 1171.9 v u_meter/_6385_/Y (OR4x1_ASAP7_75t_SL)
        1    0.8   15.0   29.3 1201.2 ^ u_meter/_6386_/Y (XNOR2x2_ASAP7_75t_SL)
        1    0.7   17.9   17.9 1219.1 ^ u_meter/_6391_/Y (AO21x1_ASAP7_75t_SL)
                   17.9    0.1 1219.1 ^ u_meter/s5_refusals[5]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
                               1219.1   data arrival time

                         769.2  769.2   clock clk (rise edge)
                           0.0  769.2   clock source latency
        1    9.0   73.6   32.2  801.4 ^ clk (in)
        2   43.3   60.0   50.1  851.5 ^ clk_trunk_1_0_buffer/Y (BUFx12_ASAP7_75t_L)
        2   19.2   33.7   65.4  916.9 ^ clk_trunk_2_0_buffer/Y (BUFx12_ASAP7_75t_L)
        3   16.5   28.2   41.0  957.9 ^ clk_trunk_3_1_buffer/Y (BUFx12_ASAP7_75t_L)
        7   34.8   39.7   34.2  992.2 ^ clk_tap_3_buffer/Y (BUFx16f_ASAP7_75t_L)
        1    0.8   13.0   41.3 1033.5 ^ clk_delay_75695/Y (BUFx4_ASAP7_75t_L)
        1    1.0   12.3   24.3 1057.8 ^ clk_delay_945782/Y (BUFx4_ASAP7_75t_L)
        8   18.2   30.2   29.0 1086.8 ^ clkbuf_0_clk_tap_3/Y (BUFx12_ASAP7_75t_L)
        2    3.8   13.5   32.1 1118.9 ^ clkbuf_3_3_0_clk_tap_3/Y (BUFx12_ASAP7_75t_L)
       14    8.4   18.2   26.2 1145.0 ^ clkbuf_4_6__f_clk_tap_3/Y (BUFx12_ASAP7_75t_L)
                   18.7    1.5 1146.5 ^ u_meter/s5_refusals[5]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
                         -25.0 1121.5   clock uncertainty
                          23.7 1145.2   clock reconvergence pessimism
                         -24.0 1121.2   library setup time
                               1121.2   data required time
   -------------------------------------------------------------------------
                               1121.2   data required time
                               -1219.1   data arrival time
   -------------------------------------------------------------------------
                                -97.9   slack (VIOLATED)

The cells of the same path, with the delay from the previous cell's output.

.. code-block:: text

     cell                                             master                   vt        ps
     u_meter/g_decide[1].candidate[24]$_DFFE_PP_      SDFHx1_ASAP7_75t_L       L      123.1
     u_meter/_6277_                                   XNOR2x2_ASAP7_75t_R      R       83.3
     u_meter/_6278_                                   OA211x2_ASAP7_75t_R      R       64.5
     u_meter/_6281_                                   AND4x1_ASAP7_75t_R       R       53.9
     u_meter/_6289_                                   NAND3x1_ASAP7_75t_R      R       56.9
     u_meter/_6323_                                   AND4x1_ASAP7_75t_R       R       63.8
     u_meter/_6324_                                   AO211x2_ASAP7_75t_SL     SL      29.6
     u_meter/_6327_                                   OAI21x1_ASAP7_75t_SL     SL      15.4
     u_meter/place2754                                BUFx6f_ASAP7_75t_L       L       36.9
     u_meter/_6328_                                   OR3x1_ASAP7_75t_SL       SL      65.5
     u_meter/_6341_                                   OR3x1_ASAP7_75t_SL       SL      67.7
     u_meter/place2710                                BUFx3_ASAP7_75t_L        L       37.7
     u_meter/_6385_                                   OR4x1_ASAP7_75t_SL       SL      39.2
     u_meter/_6386_                                   XNOR2x2_ASAP7_75t_SL     SL      29.3
     u_meter/_6391_                                   AO21x1_ASAP7_75t_SL      SL      17.9
     Each delay runs from the previous cell's output (the launch flop's from its clock pin), wire included.
     R    5 cells,  322.3 ps
     L    3 cells,  197.6 ps
     SL   7 cells,  264.5 ps
