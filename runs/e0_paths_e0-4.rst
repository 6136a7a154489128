.. ----------------------------------------------------------------------
.. e0_paths_e0-4.rst
.. Worst setup and hold paths of E0, run e0-4
.. ----------------------------------------------------------------------

======================================
Run e0-4: worst setup and hold paths
======================================

The two paths below are excerpts of sign-off's timing reports of E0's run
e0-4 (mode ``func``), unchanged. Times are in ns, capacitances in fF.

The worst setup path at SS is a window-end add of cycle 4. It starts at the
rate macro ``u_meter/u_ram_rate0``, whose gated clock leaves tap 1 and
reaches the macro at 258 ps, and ends at ``s4_limit_end[28]`` on the meter
loop's own root, which is clocked 325 ps after the edge behind two balance
delay buffers. The macro's clock therefore leads the capturing register by
67 ps, which the read path gains. Every logic cell on the path is SLVT. The
read takes 240 ps of the cycle and the logic 558 ps.

The worst hold path at FF is a scan hop between two filter entries whose
clock gates hang on the same gate feed (``clk_gate_tap_6_buffer``), each
behind its own delay buffer. The capture clock arrives 27 ps after the
launch clock, and the data path is the flop's own output wire.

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
        1    5.5159    0.0473    0.0226    0.0226 ^ clk (in)
        2   31.5444    0.0456    0.0455    0.0681 ^ clk_trunk_1_0_buffer/Y (BUFx12_ASAP7_75t_L)
        2   15.2518    0.0283    0.0608    0.1289 ^ clk_trunk_2_0_buffer/Y (BUFx12_ASAP7_75t_L)
        3   10.2617    0.0210    0.0387    0.1676 ^ clk_trunk_3_0_buffer/Y (BUFx12_ASAP7_75t_L)
        4   26.6658    0.0401    0.0346    0.2022 ^ clk_tap_1_buffer/Y (BUFx12_ASAP7_75t_L)
        1   25.1441    0.0438    0.0538    0.2560 ^ u_meter/u_ram_rate0/u_gate/u_icg/GCLK (ICGx8DC_ASAP7_75t_L)
                       0.0330    0.0020    0.2579 ^ u_meter/u_ram_rate0/u_macro/clk (fakeram7_256x32)
        1    2.7933    0.0080    0.2398    0.4977 ^ u_meter/u_ram_rate0/u_macro/rd_out[20] (fakeram7_256x32)
        1    0.4489    0.0137    0.0059    0.5037 v u_meter/_4042_/Y (NAND2x2_ASAP7_75t_SL)
        6    4.5980    0.0317    0.0471    0.5508 v u_meter/_4043_/Y (OA211x2_ASAP7_75t_SL)
        2    1.3853    0.0152    0.0271    0.5779 v u_meter/_4172_/Y (OA21x2_ASAP7_75t_SL)
        1    0.9677    0.0089    0.0183    0.5962 v u_meter/place3230/Y (BUFx3_ASAP7_75t_SL)
        2    1.5887    0.0262    0.0482    0.6444 v u_meter/_4173_/Y (OR5x1_ASAP7_75t_SL)
        1    0.6056    0.0134    0.0257    0.6700 v u_meter/_4204_/Y (OA21x2_ASAP7_75t_SL)
        3    2.3188    0.0320    0.0447    0.7147 v u_meter/_4212_/Y (OR5x1_ASAP7_75t_SL)
        1    0.8278    0.0187    0.0330    0.7477 v u_meter/_4387_/Y (OA211x2_ASAP7_75t_SL)
        3    1.8782    0.0232    0.0351    0.7828 v u_meter/_4388_/Y (AO221x1_ASAP7_75t_SL)
        1    0.8702    0.0160    0.0310    0.8138 v u_meter/_4392_/Y (AO221x1_ASAP7_75t_SL)
        2    2.8436    0.0161    0.0222    0.8360 v u_meter/_4397_/Y (AND3x2_ASAP7_75t_SL)
        1    6.2967    0.0419    0.0556    0.8916 v u_meter/_4431_/Y (OR4x2_ASAP7_75t_SL)
        4    6.7620    0.0171    0.0318    0.9235 v u_meter/place2901/Y (BUFx6f_ASAP7_75t_SL)
        1    1.5675    0.0188    0.0272    0.9507 v u_meter/_4458_/Y (AO21x1_ASAP7_75t_SL)
        8   11.6064    0.0216    0.0245    0.9752 v u_meter/place2884/Y (BUFx6f_ASAP7_75t_SL)
        7    7.3414    0.0122    0.0211    0.9963 v u_meter/split/Y (BUFx12f_ASAP7_75t_SL)
        1    1.2416    0.0192    0.0311    1.0274 v u_meter/_4536_/Y (OR3x1_ASAP7_75t_SL)
        1    0.6147    0.0114    0.0278    1.0552 ^ u_meter/_4537_/Y (XNOR2x2_ASAP7_75t_SL)
                       0.0114    0.0000    1.0552 ^ u_meter/s4_limit_end[28]$_DFF_P_/D (SDFHx1_ASAP7_75t_SL)
                                           1.0552   data arrival time

                                 0.7692    0.7692   clock clk (rise edge)
                                 0.0000    0.7692   clock source latency
        1    5.2234    0.0452    0.0194    0.7886 ^ clk (in)
        2   30.9594    0.0448    0.0406    0.8292 ^ clk_trunk_1_0_buffer/Y (BUFx12_ASAP7_75t_L)
        2   14.6668    0.0275    0.0541    0.8833 ^ clk_trunk_2_0_buffer/Y (BUFx12_ASAP7_75t_L)
        5   16.1874    0.0277    0.0391    0.9224 ^ clk_trunk_3_1_buffer/Y (BUFx12_ASAP7_75t_L)
        1    1.1486    0.0109    0.0279    0.9503 ^ clk_meter_loop_buffer/Y (BUFx12_ASAP7_75t_L)
        1    0.4870    0.0109    0.0230    0.9733 ^ clk_delay_136247/Y (BUFx4_ASAP7_75t_L)
        1    0.8860    0.0120    0.0235    0.9968 ^ clk_delay_716305/Y (BUFx4_ASAP7_75t_L)
        2    7.1882    0.0166    0.0247    1.0215 ^ clkbuf_0_clk_meter_loop/Y (BUFx12_ASAP7_75t_L)
       14   26.6088    0.0386    0.0352    1.0567 ^ clkbuf_1_0__f_clk_meter_loop/Y (BUFx12_ASAP7_75t_L)
       12    6.0218    0.0161    0.0371    1.0938 ^ clkbuf_leaf_6_clk_meter_loop/Y (BUFx12_ASAP7_75t_L)
                       0.0162    0.0004    1.0942 ^ u_meter/s4_limit_end[28]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_SL)
                                -0.0250    1.0692   clock uncertainty
                                 0.0148    1.0840   clock reconvergence pessimism
                                -0.0209    1.0631   library setup time
                                           1.0631   data required time
   -------------------------------------------------------------------------------------
                                           1.0631   data required time
                                          -1.0552   data arrival time
   -------------------------------------------------------------------------------------
                                           0.0079   slack (MET)

Worst hold path, FF
===================

.. code-block:: text

   Startpoint: u_filter/g_entry[42].tuple[51]$_DFF_P_
               (rising edge-triggered flip-flop clocked by clk)
   Endpoint: u_filter/g_entry[6].tuple[18]$_DFF_P_
             (rising edge-triggered flip-flop clocked by clk)
   Path Group: clk
   Path Type: min

   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                                 0.0000    0.0000   clock clk (rise edge)
                                 0.0000    0.0000   clock source latency
        1    5.4608    0.0207    0.0098    0.0098 ^ clk (in)
        2   31.4342    0.0217    0.0197    0.0295 ^ clk_trunk_1_0_buffer/Y (BUFx12_ASAP7_75t_L)
        2   18.6852    0.0174    0.0343    0.0638 ^ clk_trunk_2_1_buffer/Y (BUFx12_ASAP7_75t_L)
        3   12.5088    0.0127    0.0234    0.0872 ^ clk_trunk_3_3_buffer/Y (BUFx12_ASAP7_75t_L)
       31   41.8530    0.0292    0.0220    0.1092 ^ clk_gate_tap_6_buffer/Y (BUFx12_ASAP7_75t_L)
        1    1.8306    0.0090    0.0338    0.1430 ^ u_filter/g_entry[42].u_tuple_gate/clk_delay_1056339/Y (BUFx4_ASAP7_75t_L)
        1    1.1342    0.0084    0.0093    0.1523 ^ u_filter/g_entry[42].u_tuple_gate/u_icg/GCLK (ICGx1_ASAP7_75t_L)
        8   20.1689    0.0175    0.0166    0.1689 ^ clkbuf_0_u_filter/entry_clk[42]/Y (BUFx12_ASAP7_75t_L)
       10    9.6447    0.0113    0.0214    0.1903 ^ clkbuf_3_7_0_u_filter/entry_clk[42]/Y (BUFx12_ASAP7_75t_L)
                       0.0130    0.0021    0.1924 ^ u_filter/g_entry[42].tuple[51]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
        2    3.2330    0.0238    0.0351    0.2275 v u_filter/g_entry[42].tuple[51]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
                       0.0239    0.0005    0.2280 v u_filter/g_entry[6].tuple[18]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
                                           0.2280   data arrival time

                                 0.0000    0.0000   clock clk (rise edge)
                                 0.0000    0.0000   clock source latency
        1    5.7459    0.0216    0.0114    0.0114 ^ clk (in)
        2   32.0044    0.0220    0.0220    0.0333 ^ clk_trunk_1_0_buffer/Y (BUFx12_ASAP7_75t_L)
        2   19.2555    0.0178    0.0385    0.0718 ^ clk_trunk_2_1_buffer/Y (BUFx12_ASAP7_75t_L)
        3   14.0356    0.0137    0.0265    0.0983 ^ clk_trunk_3_3_buffer/Y (BUFx12_ASAP7_75t_L)
       31   48.7689    0.0317    0.0257    0.1240 ^ clk_gate_tap_6_buffer/Y (BUFx12_ASAP7_75t_L)
        1    2.4858    0.0100    0.0397    0.1637 ^ u_filter/g_entry[6].u_tuple_gate/clk_delay_1516385/Y (BUFx4_ASAP7_75t_L)
        1    1.4683    0.0102    0.0113    0.1750 ^ u_filter/g_entry[6].u_tuple_gate/u_icg/GCLK (ICGx1_ASAP7_75t_L)
        8   20.9174    0.0181    0.0186    0.1936 ^ clkbuf_0_u_filter/entry_clk[6]/Y (BUFx12_ASAP7_75t_L)
        9   10.1920    0.0116    0.0243    0.2179 ^ clkbuf_3_5_0_u_filter/entry_clk[6]/Y (BUFx12_ASAP7_75t_L)
                       0.0126    0.0018    0.2197 ^ u_filter/g_entry[6].tuple[18]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                                 0.0100    0.2297   clock uncertainty
                                -0.0148    0.2149   clock reconvergence pessimism
                                 0.0052    0.2200   library hold time
                                           0.2200   data required time
   -------------------------------------------------------------------------------------
                                           0.2200   data required time
                                          -0.2280   data arrival time
   -------------------------------------------------------------------------------------
                                           0.0080   slack (MET)
