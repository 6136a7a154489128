.. ----------------------------------------------------------------------
.. paths_c0-3.rst
.. Worst setup and hold paths of C0, run c0-3
.. ----------------------------------------------------------------------

======================================
Run c0-3: worst setup and hold paths
======================================

The two paths below are excerpts of sign-off's timing reports of C0's run
c0-3 (mode ``func``), unchanged. Times are in ns, capacitances in fF.

The worst setup path at SS runs inside the meter, from the tolerance end of
cycle 4 through the rule's compare to the refusal count of cycle 5. Its
launching register is clocked from tap 2, behind two of the balance's delay
buffers, and its capturing register from tap 3, whose clock reaches it
56 ps earlier, so the path loses that much of its cycle. The buffers on it
come from timing repair, and no minimum-size driver of a long net is on
it.

The worst hold path at FF is a hop between two SipHash stages whose clock
gates hang on different gate feeds: the launching gate on tap 1's feed,
behind two balance buffers, and the capturing gate on tap 3's feed, which
drives twelve register gates (51 fF). The capture clock arrives 55 ps after
the launch clock, and the data path is one inverter. This is the hop that
the second ECO round of later runs repairs (runs/c0_closure.rst, section 4).

Worst setup path, SS
====================

.. code-block:: text

   Startpoint: u_meter/s4_tolerance_end[11]$_DFF_P_
               (rising edge-triggered flip-flop clocked by clk)
   Endpoint: u_meter/s5_refusals[5]$_DFFE_PP_
             (rising edge-triggered flip-flop clocked by clk)
   Path Group: clk
   Path Type: max

   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                                 0.0000    0.0000   clock clk (rise edge)
                                 0.0000    0.0000   clock source latency
        1    5.7718    0.0492    0.0236    0.0236 ^ clk (in)
        2   30.5221    0.0441    0.0454    0.0691 ^ clk_trunk_1_0_buffer/Y (BUFx12_ASAP7_75t_L)
        2   14.0283    0.0267    0.0620    0.1311 ^ clk_trunk_2_0_buffer/Y (BUFx12_ASAP7_75t_L)
        3   14.5048    0.0259    0.0409    0.1721 ^ clk_trunk_3_1_buffer/Y (BUFx12_ASAP7_75t_L)
        4   22.3937    0.0288    0.0320    0.2040 ^ clk_tap_2_buffer/Y (BUFx16f_ASAP7_75t_L)
        1    0.6167    0.0119    0.0398    0.2438 ^ clk_delay_65694/Y (BUFx4_ASAP7_75t_L)
        1    1.1789    0.0127    0.0268    0.2706 ^ clk_delay_935781/Y (BUFx4_ASAP7_75t_L)
        4   11.8396    0.0219    0.0299    0.3005 ^ clkbuf_0_clk_tap_2/Y (BUFx12_ASAP7_75t_L)
       11   25.6102    0.0378    0.0400    0.3405 ^ clkbuf_2_0_0_clk_tap_2/Y (BUFx12_ASAP7_75t_L)
       12    6.8416    0.0170    0.0436    0.3841 ^ clkbuf_leaf_0_clk_tap_2/Y (BUFx12_ASAP7_75t_L)
                       0.0171    0.0004    0.3845 ^ u_meter/s4_tolerance_end[11]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
        6    8.3573    0.1119    0.1065    0.4910 ^ u_meter/s4_tolerance_end[11]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
        1    0.4408    0.0156    0.0763    0.5673 v u_meter/_6276_/Y (XNOR2x2_ASAP7_75t_R)
        2    1.9470    0.0271    0.0612    0.6285 v u_meter/_6278_/Y (OA211x2_ASAP7_75t_R)
        1    4.6697    0.0549    0.0527    0.6812 v u_meter/_6281_/Y (AND4x1_ASAP7_75t_R)
        3    3.9574    0.0770    0.0575    0.7387 ^ u_meter/_6289_/Y (NAND3x1_ASAP7_75t_R)
        1    1.1776    0.0300    0.0634    0.8022 ^ u_meter/_6323_/Y (AND4x1_ASAP7_75t_R)
        2    1.9054    0.0203    0.0286    0.8308 ^ u_meter/_6324_/Y (AO211x2_ASAP7_75t_SL)
        2    2.6660    0.0255    0.0146    0.8454 v u_meter/_6327_/Y (OAI21x1_ASAP7_75t_SL)
       10   16.0108    0.0308    0.0349    0.8804 v u_meter/place2754/Y (BUFx6f_ASAP7_75t_L)
        2    9.7478    0.0870    0.0610    0.9414 v u_meter/_6328_/Y (OR3x1_ASAP7_75t_SL)
        2    1.9605    0.0261    0.0611    1.0025 v u_meter/_6341_/Y (OR3x1_ASAP7_75t_SL)
        9    7.5283    0.0279    0.0361    1.0385 v u_meter/place2710/Y (BUFx3_ASAP7_75t_L)
        1    0.8552    0.0202    0.0376    1.0762 v u_meter/_6385_/Y (OR4x1_ASAP7_75t_SL)
        1    0.7508    0.0145    0.0289    1.1050 ^ u_meter/_6386_/Y (XNOR2x2_ASAP7_75t_SL)
        1    0.5696    0.0169    0.0174    1.1224 ^ u_meter/_6391_/Y (AO21x1_ASAP7_75t_SL)
                       0.0169    0.0000    1.1225 ^ u_meter/s5_refusals[5]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
                                           1.1225   data arrival time

                                 0.8333    0.8333   clock clk (rise edge)
                                 0.0000    0.8333   clock source latency
        1    5.4793    0.0470    0.0203    0.8536 ^ clk (in)
        2   29.9370    0.0433    0.0406    0.8942 ^ clk_trunk_1_0_buffer/Y (BUFx12_ASAP7_75t_L)
        2   13.4432    0.0259    0.0552    0.9494 ^ clk_trunk_2_0_buffer/Y (BUFx12_ASAP7_75t_L)
        3   12.9901    0.0240    0.0360    0.9854 ^ clk_trunk_3_1_buffer/Y (BUFx12_ASAP7_75t_L)
        7   29.2855    0.0343    0.0320    1.0174 ^ clk_tap_3_buffer/Y (BUFx16f_ASAP7_75t_L)
        1    0.4429    0.0117    0.0371    1.0545 ^ clk_delay_75695/Y (BUFx4_ASAP7_75t_L)
        1    0.8792    0.0119    0.0237    1.0781 ^ clk_delay_945782/Y (BUFx4_ASAP7_75t_L)
        8   14.4309    0.0255    0.0276    1.1057 ^ clkbuf_0_clk_tap_3/Y (BUFx12_ASAP7_75t_L)
        2    3.3177    0.0129    0.0293    1.1350 ^ clkbuf_3_3_0_clk_tap_3/Y (BUFx12_ASAP7_75t_L)
       14    7.2633    0.0168    0.0253    1.1603 ^ clkbuf_4_6__f_clk_tap_3/Y (BUFx12_ASAP7_75t_L)
                       0.0172    0.0013    1.1616 ^ u_meter/s5_refusals[5]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
                                -0.0250    1.1366   clock uncertainty
                                 0.0200    1.1566   clock reconvergence pessimism
                                -0.0243    1.1323   library setup time
                                           1.1323   data required time
   -------------------------------------------------------------------------------------
                                           1.1323   data required time
                                          -1.1225   data arrival time
   -------------------------------------------------------------------------------------
                                           0.0098   slack (MET)

Worst hold path, FF
===================

.. code-block:: text

   Startpoint: u_siphash/g_tuple[3].q[63]$_DFF_P_
               (rising edge-triggered flip-flop clocked by clk)
   Endpoint: u_siphash/g_tuple[4].q[63]$_DFF_P_
             (rising edge-triggered flip-flop clocked by clk)
   Path Group: clk
   Path Type: min

   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                                 0.0000    0.0000   clock clk (rise edge)
                                 0.0000    0.0000   clock source latency
        1    5.7167    0.0214    0.0102    0.0102 ^ clk (in)
        2   30.4119    0.0203    0.0198    0.0300 ^ clk_trunk_1_0_buffer/Y (BUFx12_ASAP7_75t_L)
        2   13.9181    0.0145    0.0373    0.0673 ^ clk_trunk_2_0_buffer/Y (BUFx12_ASAP7_75t_L)
        3    9.7117    0.0109    0.0200    0.0873 ^ clk_trunk_3_0_buffer/Y (BUFx12_ASAP7_75t_L)
        5   13.8428    0.0114    0.0161    0.1034 ^ clk_gate_tap_1_buffer/Y (BUFx12_ASAP7_75t_L)
        1    0.5385    0.0069    0.0283    0.1317 ^ u_siphash/g_gate[3].u_gate/clk_delay_885776/Y (BUFx4_ASAP7_75t_L)
        1    1.8067    0.0074    0.0144    0.1461 ^ u_siphash/g_gate[3].u_gate/clk_delay_895777/Y (BUFx4_ASAP7_75t_L)
        1    1.1312    0.0083    0.0091    0.1553 ^ u_siphash/g_gate[3].u_gate/u_icg/GCLK (ICGx1_ASAP7_75t_L)
        8   14.3162    0.0135    0.0159    0.1712 ^ clkbuf_0_u_siphash/stage_clk[3]/Y (BUFx12_ASAP7_75t_L)
       10    8.7770    0.0098    0.0174    0.1886 ^ clkbuf_3_4_0_u_siphash/stage_clk[3]/Y (BUFx12_ASAP7_75t_L)
                       0.0207    0.0054    0.1940 ^ u_siphash/g_tuple[3].q[63]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
        3    7.0704    0.0481    0.0448    0.2389 ^ u_siphash/g_tuple[3].q[63]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
        1    0.6640    0.0128    0.0162    0.2551 v u_siphash/_23689_/Y (INVx1_ASAP7_75t_R)
                       0.0128    0.0000    0.2551 v u_siphash/g_tuple[4].q[63]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                                           0.2551   data arrival time

                                 0.0000    0.0000   clock clk (rise edge)
                                 0.0000    0.0000   clock source latency
        1    6.0018    0.0224    0.0118    0.0118 ^ clk (in)
        2   30.9821    0.0207    0.0221    0.0339 ^ clk_trunk_1_0_buffer/Y (BUFx12_ASAP7_75t_L)
        2   14.4883    0.0149    0.0419    0.0758 ^ clk_trunk_2_0_buffer/Y (BUFx12_ASAP7_75t_L)
        3   15.6469    0.0147    0.0250    0.1008 ^ clk_trunk_3_1_buffer/Y (BUFx12_ASAP7_75t_L)
       12   51.0139    0.0258    0.0280    0.1288 ^ clk_gate_tap_3_buffer/Y (BUFx12_ASAP7_75t_L)
        1    4.3442    0.0274    0.0556    0.1845 ^ u_siphash/g_gate[4].u_gate/u_icg/GCLK (ICGx1_ASAP7_75t_L)
        4   12.9166    0.0134    0.0219    0.2064 ^ clkbuf_0_u_siphash/stage_clk[4]/Y (BUFx12_ASAP7_75t_L)
        7   15.0225    0.0142    0.0233    0.2297 ^ clkbuf_2_2_0_u_siphash/stage_clk[4]/Y (BUFx12_ASAP7_75t_L)
       12    8.1455    0.0097    0.0191    0.2488 ^ clkbuf_leaf_7_u_siphash/stage_clk[4]/Y (BUFx12_ASAP7_75t_L)
                       0.0099    0.0007    0.2495 ^ u_siphash/g_tuple[4].q[63]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                                 0.0100    0.2595   clock uncertainty
                                -0.0085    0.2509   clock reconvergence pessimism
                                 0.0041    0.2550   library hold time
                                           0.2550   data required time
   -------------------------------------------------------------------------------------
                                           0.2550   data required time
                                          -0.2551   data arrival time
   -------------------------------------------------------------------------------------
                                           0.0001   slack (MET)
