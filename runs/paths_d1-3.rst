.. ----------------------------------------------------------------------
.. paths_d1-3.rst
.. Worst setup and hold paths of D1, run d1-3
.. ----------------------------------------------------------------------

======================================
Run d1-3: worst setup and hold paths
======================================

The two paths below are excerpts of sign-off's timing reports of D1's run
d1-3 (mode ``func``), unchanged. Times are in ns, capacitances in fF.

The worst setup path at SS starts at the ``inst_ready`` port, whose budget
leaves 0.413 ns of the cycle, and ends on the enable of the install queue's
skid gate. Its two hold buffers come from the input hold repair of the tree
stage, and its clock leaves the trunk through tap 3's gate feed while the
launching register's reference clock comes through tap 6's. The drivers on
the path are not minimum-size cells on long nets.

The worst hold path at FF is a scan hop inside the SipHash unit. Its
capturing register takes its clock through ``clk_slew_29985``, one of the
three buffers that the ECO round put at slow clock pins, and the hold
buffers of the round leave it +0.8 ps.

Worst setup path, SS
====================

.. code-block:: text

   Startpoint: inst_ready (input port clocked by clk)
   Endpoint: u_install_queue/u_skid_gate_0/u_icg
             (rising clock gating-check end-point clocked by clk)
   Path Group: clk
   Path Type: max

   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                                 0.0000    0.0000   clock clk (rise edge)
                                 0.0000    0.0000   clock source latency
        1    1.5711    0.0176    0.0062    0.0062 ^ clk (in)
        1   18.6888    0.0302    0.0300    0.0362 ^ clk_trunk_0_0_buffer/Y (BUFx12_ASAP7_75t_L)
        2   10.0066    0.0225    0.0600    0.0962 ^ clk_trunk_1_0_buffer/Y (BUFx12_ASAP7_75t_L)
        2   14.6745    0.0257    0.0375    0.1336 ^ clk_trunk_2_1_buffer/Y (BUFx12_ASAP7_75t_L)
        4   14.9040    0.0259    0.0402    0.1738 ^ clk_trunk_3_3_buffer/Y (BUFx12_ASAP7_75t_L)
       19   25.5730    0.0390    0.0399    0.2137 ^ clk_gate_tap_6_buffer/Y (BUFx12_ASAP7_75t_L)
        1    0.7329    0.0130    0.0468    0.2606 ^ u_regs/g_counter[10].u_gate/clk_delay_735883/Y (BUFx4_ASAP7_75t_L)
        1    0.6066    0.0113    0.0262    0.2867 ^ u_regs/g_counter[10].u_gate/clk_delay_745884/Y (BUFx4_ASAP7_75t_L)
        1    0.6802    0.0114    0.0257    0.3124 ^ u_regs/g_counter[10].u_gate/clk_delay_755885/Y (BUFx4_ASAP7_75t_L)
        1    0.7340    0.0116    0.0259    0.3383 ^ u_regs/g_counter[10].u_gate/clk_delay_2066016/Y (BUFx4_ASAP7_75t_L)
        1    2.2866    0.0156    0.0285    0.3668 ^ u_regs/g_counter[10].u_gate/clk_delay_2076017/Y (BUFx4_ASAP7_75t_L)
        1    1.1800    0.0182    0.0204    0.3873 ^ u_regs/g_counter[10].u_gate/u_icg/GCLK (ICGx1_ASAP7_75t_L)
        4    5.9156    0.0152    0.0286    0.4158 ^ clkbuf_0_u_regs/counter_clk[10]/Y (BUFx12_ASAP7_75t_L)
        9    5.7031    0.0149    0.0282    0.4440 ^ clkbuf_2_0__f_u_regs/counter_clk[10]/Y (BUFx12_ASAP7_75t_L)
                       0.0150    0.0003    0.4443 ^ u_regs/g_counter[10].count[12]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_L)
                                 0.4200    0.8643 v input external delay
        1    0.8664    0.0120    0.0030    0.8674 v inst_ready (in)
        1    1.1067    0.0131    0.0304    0.8978 v u_install_queue/hold10390/Y (BUFx2_ASAP7_75t_R)
        1    3.5526    0.0262    0.0385    0.9363 v u_install_queue/hold8331/Y (BUFx2_ASAP7_75t_R)
        2    4.3179    0.0106    0.0213    0.9576 v u_install_queue/_2549_/Y (BUFx12f_ASAP7_75t_SL)
        2    1.4326    0.0170    0.0259    0.9835 v u_install_queue/_2561_/Y (OR2x6_ASAP7_75t_SL)
        2    1.9821    0.0235    0.0273    1.0108 v u_install_queue/_2573_/Y (AO21x1_ASAP7_75t_SL)
        2    1.2137    0.0194    0.0138    1.0246 ^ u_install_queue/_2574_/Y (INVx1_ASAP7_75t_SL)
        2    2.9920    0.0226    0.0256    1.0503 ^ u_install_queue/_2575_/Y (AND2x2_ASAP7_75t_SL)
                       0.0228    0.0010    1.0512 ^ u_install_queue/u_skid_gate_0/u_icg/ENA (ICGx1_ASAP7_75t_L)
                                           1.0512   data arrival time

                                 0.8333    0.8333   clock clk (rise edge)
                                 0.0000    0.8333   clock source latency
        1    1.2786    0.0155    0.0045    0.8378 ^ clk (in)
        1   18.3963    0.0299    0.0266    0.8644 ^ clk_trunk_0_0_buffer/Y (BUFx12_ASAP7_75t_L)
        2    9.4215    0.0217    0.0534    0.9178 ^ clk_trunk_1_0_buffer/Y (BUFx12_ASAP7_75t_L)
        2   15.0685    0.0261    0.0344    0.9521 ^ clk_trunk_2_0_buffer/Y (BUFx12_ASAP7_75t_L)
        4   14.9924    0.0261    0.0366    0.9887 ^ clk_trunk_3_1_buffer/Y (BUFx12_ASAP7_75t_L)
        6   16.1251    0.0276    0.0361    1.0249 ^ clk_gate_tap_3_buffer/Y (BUFx12_ASAP7_75t_L)
        1    0.7624    0.0121    0.0329    1.0577 ^ u_install_queue/u_skid_gate_0/clk_delay_615871/Y (BUFx4_ASAP7_75t_L)
        1    0.6129    0.0113    0.0234    1.0812 ^ u_install_queue/u_skid_gate_0/clk_delay_625872/Y (BUFx4_ASAP7_75t_L)
        1    0.4381    0.0108    0.0229    1.1041 ^ u_install_queue/u_skid_gate_0/clk_delay_635873/Y (BUFx4_ASAP7_75t_L)
        1    1.4472    0.0133    0.0243    1.1284 ^ u_install_queue/u_skid_gate_0/clk_delay_2016011/Y (BUFx4_ASAP7_75t_L)
                       0.0133    0.0000    1.1284 ^ u_install_queue/u_skid_gate_0/u_icg/CLK (ICGx1_ASAP7_75t_L)
                                -0.0250    1.1034   clock uncertainty
                                 0.0000    1.1034   clock reconvergence pessimism
                                -0.0450    1.0585   library setup time
                                           1.0585   data required time
   -------------------------------------------------------------------------------------
                                           1.0585   data required time
                                          -1.0512   data arrival time
   -------------------------------------------------------------------------------------
                                           0.0072   slack (MET)

Worst hold path, FF
===================

.. code-block:: text

   Startpoint: u_siphash/g_key_displaced[9].q$_DFF_P_
               (rising edge-triggered flip-flop clocked by clk)
   Endpoint: u_siphash/g_key_displaced[7].q$_DFF_P_
             (rising edge-triggered flip-flop clocked by clk)
   Path Group: clk
   Path Type: min

   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                                 0.0000    0.0000   clock clk (rise edge)
                                 0.0000    0.0000   clock source latency
        1    1.5160    0.0078    0.0024    0.0024 ^ clk (in)
        1   18.6337    0.0105    0.0143    0.0167 ^ clk_trunk_0_0_buffer/Y (BUFx12_ASAP7_75t_L)
        2    9.8963    0.0125    0.0375    0.0542 ^ clk_trunk_1_0_buffer/Y (BUFx12_ASAP7_75t_L)
        2   14.5642    0.0138    0.0197    0.0739 ^ clk_trunk_2_1_buffer/Y (BUFx12_ASAP7_75t_L)
        3   13.1263    0.0129    0.0213    0.0952 ^ clk_trunk_3_2_buffer/Y (BUFx12_ASAP7_75t_L)
       14   33.4807    0.0159    0.0210    0.1162 ^ clk_gate_tap_5_buffer/Y (BUFx12_ASAP7_75t_L)
        1    1.7583    0.0099    0.0453    0.1615 ^ u_siphash/g_gate[9].u_gate/clk_delay_1465956/Y (BUFx4_ASAP7_75t_L)
        1    1.3297    0.0095    0.0098    0.1713 ^ u_siphash/g_gate[9].u_gate/u_icg/GCLK (ICGx1_ASAP7_75t_L)
        4   12.4727    0.0124    0.0159    0.1872 ^ clkbuf_0_u_siphash/stage_clk[9]/Y (BUFx12_ASAP7_75t_L)
        7   21.1407    0.0165    0.0186    0.2058 ^ clkbuf_2_3_0_u_siphash/stage_clk[9]/Y (BUFx12_ASAP7_75t_L)
                       0.0246    0.0052    0.2109 ^ u_siphash/g_key_displaced[9].q$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
        2    1.2709    0.0141    0.0308    0.2418 v u_siphash/g_key_displaced[9].q$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
        1    0.8024    0.0055    0.0146    0.2564 v hold9718/Y (BUFx2_ASAP7_75t_R)
        1    1.5226    0.0074    0.0130    0.2694 v hold7101/Y (BUFx2_ASAP7_75t_R)
                       0.0074    0.0004    0.2698 v u_siphash/g_key_displaced[7].q$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
                                           0.2698   data arrival time

                                 0.0000    0.0000   clock clk (rise edge)
                                 0.0000    0.0000   clock source latency
        1    1.8011    0.0087    0.0032    0.0032 ^ clk (in)
        1   18.9188    0.0105    0.0160    0.0192 ^ clk_trunk_0_0_buffer/Y (BUFx12_ASAP7_75t_L)
        2   10.4666    0.0129    0.0421    0.0612 ^ clk_trunk_1_0_buffer/Y (BUFx12_ASAP7_75t_L)
        2   15.1345    0.0142    0.0223    0.0835 ^ clk_trunk_2_1_buffer/Y (BUFx12_ASAP7_75t_L)
        3   13.9817    0.0135    0.0240    0.1076 ^ clk_trunk_3_2_buffer/Y (BUFx12_ASAP7_75t_L)
       14   35.3066    0.0166    0.0239    0.1315 ^ clk_gate_tap_5_buffer/Y (BUFx12_ASAP7_75t_L)
        1    2.4528    0.0107    0.0513    0.1828 ^ u_siphash/g_gate[7].u_gate/clk_delay_2526062/Y (BUFx4_ASAP7_75t_L)
        1    1.4410    0.0101    0.0113    0.1941 ^ u_siphash/g_gate[7].u_gate/u_icg/GCLK (ICGx1_ASAP7_75t_L)
        4   13.9226    0.0135    0.0171    0.2112 ^ clkbuf_0_u_siphash/stage_clk[7]/Y (BUFx12_ASAP7_75t_L)
        8   32.4570    0.0243    0.0258    0.2371 ^ clkbuf_2_1_0_u_siphash/stage_clk[7]/Y (BUFx12_ASAP7_75t_L)
        1    0.6256    0.0073    0.0328    0.2699 ^ clk_slew_29985/Y (BUFx4_ASAP7_75t_L)
                       0.0073    0.0001    0.2700 ^ u_siphash/g_key_displaced[7].q$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                                 0.0100    0.2800   clock uncertainty
                                -0.0153    0.2646   clock reconvergence pessimism
                                 0.0043    0.2689   library hold time
                                           0.2689   data required time
   -------------------------------------------------------------------------------------
                                           0.2689   data required time
                                          -0.2698   data arrival time
   -------------------------------------------------------------------------------------
                                           0.0008   slack (MET)
