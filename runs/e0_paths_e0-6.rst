.. ----------------------------------------------------------------------
.. e0_paths_e0-6.rst
.. Worst setup and hold paths of E0, run e0-6 (release run r25)
.. ----------------------------------------------------------------------

===============================================
Run e0-6: worst setup and hold paths of release
===============================================

The two paths below are excerpts of sign-off's timing reports of E0's run
e0-6, E0's part of release run r25 (mode ``func``), unchanged. Times are in
ns, capacitances in fF. The paths that sign-off lists first in its setup
report are output paths under ``set_max_delay`` (group ``path delay``)
with 501 ps of slack or more, so the worst path of group ``clk`` is given.

The worst setup path at SS is run e0-4's (runs/e0_paths_e0-4.rst) with the
same cells, a window-end add of cycle 4. It starts at the rate macro
``u_meter/u_ram_rate0``, whose gated clock leaves tap 1 and reaches the
macro at 258 ps, and ends at ``s4_limit_end[28]`` on the meter loop's own
root, which is clocked 325 ps after the edge behind two balance delay
buffers. The macro's clock therefore leads the capturing register by
67 ps, which the read path gains. Every logic cell on the path is SLVT. The
read takes 240 ps of the cycle and the logic 557 ps, and the slack is
+8.1 ps.

The worst hold path at FF is a hop between two SipHash stages, from
``g_tuple[13]`` to ``g_tuple[14]``, whose stage clock gates hang on the
same gate feed (``clk_gate_tap_4_buffer``), each behind its own delay
buffer. The capture clock arrives 30 ps after the launch clock, and the
data path is the flop's output and one inverter. The first five hold
paths of group ``clk`` in the report all have +8.0 ps, the 8 ps hold margin
that the ECO rounds' hold repair asks for.

Worst setup path, SS
====================

.. code-block:: text

   Startpoint: u_meter/u_ram_rate0/u_macro
               (rising edge-triggered flip-flop clocked by clk)
   Endpoint: u_meter/s4_limit_end[28]$_DFF_P_
             (rising edge-triggered flip-flop clocked by clk)
   Path Group: clk
   Path Type: max
   
   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                                 0.0000    0.0000   clock clk (rise edge)
                                 0.0000    0.0000   clock source latency
        1    5.5157    0.0473    0.0226    0.0226 ^ clk (in)
        2   31.5441    0.0456    0.0455    0.0681 ^ clk_trunk_1_0_buffer/Y (BUFx12_ASAP7_75t_L)
        2   15.2531    0.0283    0.0608    0.1289 ^ clk_trunk_2_0_buffer/Y (BUFx12_ASAP7_75t_L)
        3   10.2617    0.0210    0.0387    0.1676 ^ clk_trunk_3_0_buffer/Y (BUFx12_ASAP7_75t_L)
        4   26.5070    0.0399    0.0345    0.2021 ^ clk_tap_1_buffer/Y (BUFx12_ASAP7_75t_L)
        1   25.1441    0.0438    0.0538    0.2559 ^ u_meter/u_ram_rate0/u_gate/u_icg/GCLK (ICGx8DC_ASAP7_75t_L)
                       0.0330    0.0020    0.2578 ^ u_meter/u_ram_rate0/u_macro/clk (fakeram7_256x32)
        1    2.7933    0.0080    0.2398    0.4976 ^ u_meter/u_ram_rate0/u_macro/rd_out[20] (fakeram7_256x32)
        1    0.4489    0.0137    0.0059    0.5036 v u_meter/_4042_/Y (NAND2x2_ASAP7_75t_SL)
        6    4.5980    0.0317    0.0471    0.5507 v u_meter/_4043_/Y (OA211x2_ASAP7_75t_SL)
        2    1.3853    0.0152    0.0271    0.5778 v u_meter/_4172_/Y (OA21x2_ASAP7_75t_SL)
        1    0.9677    0.0089    0.0183    0.5961 v u_meter/place3230/Y (BUFx3_ASAP7_75t_SL)
        2    1.5887    0.0262    0.0482    0.6442 v u_meter/_4173_/Y (OR5x1_ASAP7_75t_SL)
        1    0.6056    0.0134    0.0257    0.6699 v u_meter/_4204_/Y (OA21x2_ASAP7_75t_SL)
        3    2.3188    0.0320    0.0447    0.7146 v u_meter/_4212_/Y (OR5x1_ASAP7_75t_SL)
        1    0.8278    0.0187    0.0330    0.7476 v u_meter/_4387_/Y (OA211x2_ASAP7_75t_SL)
        3    1.8782    0.0232    0.0351    0.7827 v u_meter/_4388_/Y (AO221x1_ASAP7_75t_SL)
        1    0.8702    0.0160    0.0310    0.8137 v u_meter/_4392_/Y (AO221x1_ASAP7_75t_SL)
        2    2.8075    0.0160    0.0222    0.8358 v u_meter/_4397_/Y (AND3x2_ASAP7_75t_SL)
        1    6.2875    0.0419    0.0556    0.8914 v u_meter/_4431_/Y (OR4x2_ASAP7_75t_SL)
        4    6.7620    0.0171    0.0318    0.9232 v u_meter/place2901/Y (BUFx6f_ASAP7_75t_SL)
        1    1.5697    0.0188    0.0272    0.9504 v u_meter/_4458_/Y (AO21x1_ASAP7_75t_SL)
        8   11.6064    0.0216    0.0245    0.9749 v u_meter/place2884/Y (BUFx6f_ASAP7_75t_SL)
        7    7.3424    0.0122    0.0211    0.9961 v u_meter/split/Y (BUFx12f_ASAP7_75t_SL)
        1    1.2416    0.0192    0.0311    1.0272 v u_meter/_4536_/Y (OR3x1_ASAP7_75t_SL)
        1    0.6147    0.0114    0.0278    1.0550 ^ u_meter/_4537_/Y (XNOR2x2_ASAP7_75t_SL)
                       0.0114    0.0000    1.0550 ^ u_meter/s4_limit_end[28]$_DFF_P_/D (SDFHx1_ASAP7_75t_SL)
                                           1.0550   data arrival time
   
                                 0.7692    0.7692   clock clk (rise edge)
                                 0.0000    0.7692   clock source latency
        1    5.2232    0.0452    0.0194    0.7886 ^ clk (in)
        2   30.9590    0.0448    0.0406    0.8292 ^ clk_trunk_1_0_buffer/Y (BUFx12_ASAP7_75t_L)
        2   14.6681    0.0275    0.0541    0.8833 ^ clk_trunk_2_0_buffer/Y (BUFx12_ASAP7_75t_L)
        5   16.1869    0.0277    0.0391    0.9224 ^ clk_trunk_3_1_buffer/Y (BUFx12_ASAP7_75t_L)
        1    1.1486    0.0109    0.0279    0.9503 ^ clk_meter_loop_buffer/Y (BUFx12_ASAP7_75t_L)
        1    0.4870    0.0109    0.0230    0.9733 ^ clk_delay_136247/Y (BUFx4_ASAP7_75t_L)
        1    0.8860    0.0120    0.0235    0.9968 ^ clk_delay_716305/Y (BUFx4_ASAP7_75t_L)
        2    7.1882    0.0166    0.0247    1.0215 ^ clkbuf_0_clk_meter_loop/Y (BUFx12_ASAP7_75t_L)
       14   26.6086    0.0386    0.0352    1.0567 ^ clkbuf_1_0__f_clk_meter_loop/Y (BUFx12_ASAP7_75t_L)
       12    6.0218    0.0161    0.0371    1.0938 ^ clkbuf_leaf_6_clk_meter_loop/Y (BUFx12_ASAP7_75t_L)
                       0.0162    0.0004    1.0942 ^ u_meter/s4_limit_end[28]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_SL)
                                -0.0250    1.0692   clock uncertainty
                                 0.0148    1.0840   clock reconvergence pessimism
                                -0.0209    1.0631   library setup time
                                           1.0631   data required time
   -------------------------------------------------------------------------------------
                                           1.0631   data required time
                                          -1.0550   data arrival time
   -------------------------------------------------------------------------------------
                                           0.0081   slack (MET)

Worst hold path, FF
===================

.. code-block:: text

   Startpoint: u_siphash/g_tuple[13].q[80]$_DFF_P_
               (rising edge-triggered flip-flop clocked by clk)
   Endpoint: u_siphash/g_tuple[14].q[80]$_DFF_P_
             (rising edge-triggered flip-flop clocked by clk)
   Path Group: clk
   Path Type: min
   
   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                                 0.0000    0.0000   clock clk (rise edge)
                                 0.0000    0.0000   clock source latency
        1    5.4606    0.0207    0.0098    0.0098 ^ clk (in)
        2   31.4339    0.0217    0.0197    0.0295 ^ clk_trunk_1_0_buffer/Y (BUFx12_ASAP7_75t_L)
        2   18.6942    0.0174    0.0343    0.0638 ^ clk_trunk_2_1_buffer/Y (BUFx12_ASAP7_75t_L)
        4   12.7721    0.0128    0.0234    0.0872 ^ clk_trunk_3_2_buffer/Y (BUFx12_ASAP7_75t_L)
       13   21.7800    0.0183    0.0200    0.1071 ^ clk_gate_tap_4_buffer/Y (BUFx12_ASAP7_75t_L)
        1    1.7436    0.0076    0.0198    0.1270 ^ u_siphash/g_gate[13].u_gate/clk_delay_1426376/Y (BUFx4_ASAP7_75t_L)
        1    1.2177    0.0088    0.0093    0.1362 ^ u_siphash/g_gate[13].u_gate/u_icg/GCLK (ICGx1_ASAP7_75t_L)
        2    4.9242    0.0078    0.0141    0.1504 ^ clkbuf_0_u_siphash/stage_clk[13]/Y (BUFx12_ASAP7_75t_L)
       11   22.1498    0.0186    0.0180    0.1683 ^ clkbuf_1_0__f_u_siphash/stage_clk[13]/Y (BUFx12_ASAP7_75t_L)
       12    8.6209    0.0103    0.0214    0.1897 ^ clkbuf_leaf_21_u_siphash/stage_clk[13]/Y (BUFx12_ASAP7_75t_L)
                       0.0109    0.0013    0.1910 ^ u_siphash/g_tuple[13].q[80]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
        2    1.6911    0.0167    0.0318    0.2228 ^ u_siphash/g_tuple[13].q[80]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
        1    0.8341    0.0084    0.0070    0.2298 v u_siphash/_23147_/Y (INVx1_ASAP7_75t_R)
                       0.0084    0.0001    0.2299 v u_siphash/g_tuple[14].q[80]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                                           0.2299   data arrival time
   
                                 0.0000    0.0000   clock clk (rise edge)
                                 0.0000    0.0000   clock source latency
        1    5.7457    0.0216    0.0114    0.0114 ^ clk (in)
        2   32.0041    0.0220    0.0220    0.0333 ^ clk_trunk_1_0_buffer/Y (BUFx12_ASAP7_75t_L)
        2   19.2644    0.0178    0.0385    0.0718 ^ clk_trunk_2_1_buffer/Y (BUFx12_ASAP7_75t_L)
        4   14.2482    0.0137    0.0265    0.0983 ^ clk_trunk_3_2_buffer/Y (BUFx12_ASAP7_75t_L)
       13   23.4755    0.0184    0.0229    0.1212 ^ clk_gate_tap_4_buffer/Y (BUFx12_ASAP7_75t_L)
        1    2.4590    0.0085    0.0231    0.1443 ^ u_siphash/g_gate[14].u_gate/clk_delay_1436377/Y (BUFx4_ASAP7_75t_L)
        1    1.6040    0.0109    0.0114    0.1557 ^ u_siphash/g_gate[14].u_gate/u_icg/GCLK (ICGx1_ASAP7_75t_L)
        2    5.7641    0.0084    0.0164    0.1721 ^ clkbuf_0_u_siphash/stage_clk[14]/Y (BUFx12_ASAP7_75t_L)
       10   21.9841    0.0186    0.0190    0.1911 ^ clkbuf_1_0__f_u_siphash/stage_clk[14]/Y (BUFx12_ASAP7_75t_L)
       12    9.2852    0.0109    0.0293    0.2203 ^ clkbuf_leaf_14_u_siphash/stage_clk[14]/Y (BUFx12_ASAP7_75t_L)
                       0.0112    0.0009    0.2212 ^ u_siphash/g_tuple[14].q[80]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                                 0.0100    0.2312   clock uncertainty
                                -0.0141    0.2172   clock reconvergence pessimism
                                 0.0047    0.2219   library hold time
                                           0.2219   data required time
   -------------------------------------------------------------------------------------
                                           0.2219   data required time
                                          -0.2299   data arrival time
   -------------------------------------------------------------------------------------
                                           0.0080   slack (MET)
