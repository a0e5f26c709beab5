Worst sign-off paths of run signoff_r17
=======================================

Written by flow/worst_paths.py from the path reports of run signoff_r17 (timing/MODE/CORNER/setup.rpt
and hold.rpt): in each mode the path with the least setup slack at the slow corner and the one with
the least hold slack at the fast corner, stage by stage as sign-off reports them.

func, setup at slow_1p08V_125C: +0.4500 ns
------------------------------------------

.. code-block:: text

   Startpoint: u_core/fine_bank[2].u_hist_bank/forward1_valid_reg
               (rising edge-triggered flip-flop clocked by clk_core)
   Endpoint: u_core/u_read_mux/chan_word[0][8]_reg
             (rising edge-triggered flip-flop clocked by clk_core)
   Path Group: clk_core
   Path Type: max

   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                                 0.0000    0.0000   clock clk_core (rise edge)
                                 0.0000    0.0000   clock source latency
        1  244.0250    0.3980    0.2974    0.2974 ^ clk_core (in)
        1   62.4039    0.2006    0.1807    0.4781 ^ u_pad_clk_core/p2c (sg13g2_IOPadIn)
        1   93.4765    0.0585    0.1967    0.6748 ^ clk_core_feed25596/X (sg13g2_buf_16)
        1  120.7694    0.0637    0.1621    0.8369 ^ wire25580/X (sg13g2_buf_16)
        5  207.6234    0.1009    0.2137    1.0506 ^ clk_trunk_c2/X (sg13g2_buf_16)
        1   90.8860    0.0556    0.1765    1.2271 ^ max_length25578/X (sg13g2_buf_16)
        6  311.9857    0.1444    0.1950    1.4221 ^ clk_trunk_c3/X (sg13g2_buf_16)
        1   17.5432    0.1426    0.7968    2.2189 ^ clk_trunk_c3_x1704_gate_delay_025606/X (sg13g2_dlygate4sd3_1)
        1   18.0709    0.0340    0.1610    2.3799 ^ clk_trunk_c3_x1704_gate/X (sg13g2_buf_16)
        1   19.1047    0.1361    0.2195    2.5993 ^ u_core/fine_bank[2].u_hist_bank/u_clock_gate/u_cell/GCLK (sg13g2_slgcp_1)
        8  223.8299    0.1076    0.2007    2.8001 ^ clkbuf_0_u_core/fine_bank[2].u_hist_bank/gclk/X (sg13g2_buf_16)
        5  212.0017    0.0978    0.2347    3.0348 ^ clkbuf_3_4__f_u_core/fine_bank[2].u_hist_bank/gclk/X (sg13g2_buf_16)
        8   45.3929    0.0443    0.2458    3.2806 ^ clkbuf_leaf_31_u_core/fine_bank[2].u_hist_bank/gclk/X (sg13g2_buf_16)
                       0.0443    0.0006    3.2812 ^ u_core/fine_bank[2].u_hist_bank/forward1_valid_reg/CLK (sg13g2_sdfrbpq_1)
        3  140.1976    0.8893    0.9190    4.2002 ^ u_core/fine_bank[2].u_hist_bank/forward1_valid_reg/Q (sg13g2_sdfrbpq_1)
        2   78.4264    0.1093    0.4665    4.6667 ^ detour_6126821/X (sg13g2_buf_8)
        1    5.8843    0.0545    0.1022    4.7690 v _34726_/Y (sg13g2_inv_1)
        1    3.3788    0.1124    0.1077    4.8766 ^ _34727_/Y (sg13g2_a21oi_1)
        1    4.2211    0.1079    0.1433    5.0199 v _34731_/Y (sg13g2_nand3_1)
        1    5.7047    0.1034    0.1468    5.1667 ^ _34742_/Y (sg13g2_nor2_1)
        1   10.3721    0.1829    0.2070    5.3737 v _34755_/Y (sg13g2_nand3_1)
        7   38.9016    0.0736    0.2247    5.5984 v place20388/X (sg13g2_buf_4)
        4   18.0809    0.1280    0.1412    5.7396 ^ _34757_/Y (sg13g2_inv_1)
        7   46.2338    0.1592    0.2585    5.9981 ^ place20179/X (sg13g2_buf_2)
        6   23.2163    0.1569    0.2606    6.2587 ^ place20178/X (sg13g2_buf_1)
        1    3.5897    0.0756    0.0943    6.3530 v _34922_/Y (sg13g2_a21oi_1)
        2   13.8834    0.2363    0.2273    6.5804 ^ _34923_/Y (sg13g2_a22oi_1)
        2  114.4268    0.7240    0.6832    7.2635 ^ place19687/X (sg13g2_buf_1)
        1  130.4389    0.2300    0.5712    7.8347 ^ detour_23926970/X (sg13g2_buf_4)
        1   77.2958    0.4596    0.4810    8.3158 v _59769_/Y (sg13g2_nand2_2)
        1  111.3990    0.3004    0.5018    8.8176 v place19580/X (sg13g2_buf_2)
        1    7.0172    0.0928    0.1673    8.9848 ^ _59770_/Y (sg13g2_nand2_2)
        1    7.8889    0.0403    0.0663    9.0511 v _59771_/Y (sg13g2_inv_2)
        1    4.7620    0.0374    0.0544    9.1055 ^ _59772_/Y (sg13g2_nand2_2)
        1   81.4203    0.2662    0.2840    9.3895 ^ place19519/X (sg13g2_buf_2)
        1  369.1666    0.5861    0.5681    9.9575 ^ detour_16526907/X (sg13g2_buf_4)
                       0.7077    0.2176   10.1751 ^ u_core/u_read_mux/chan_word[0][8]_reg/D (sg13g2_sdfrbpq_1)
                                          10.1751   data arrival time

                                 8.5100    8.5100   clock clk_core (rise edge)
                                 0.0000    8.5100   clock source latency
        1  194.7150    0.3215    0.2181    8.7281 ^ clk_core (in)
        1   62.4039    0.1987    0.1634    8.8915 ^ u_pad_clk_core/p2c (sg13g2_IOPadIn)
        1   93.4765    0.0585    0.1774    9.0689 ^ clk_core_feed25596/X (sg13g2_buf_16)
        1  120.7694    0.0637    0.1466    9.2155 ^ wire25580/X (sg13g2_buf_16)
        5  207.6234    0.1009    0.1933    9.4088 ^ clk_trunk_c2/X (sg13g2_buf_16)
        1   35.3648    0.0500    0.1837    9.5926 ^ wire25576/X (sg13g2_buf_8)
        5  153.2162    0.0789    0.1380    9.7306 ^ clk_trunk_c1/X (sg13g2_buf_16)
        3  120.0421    0.0664    0.1473    9.8779 ^ max_length25592/X (sg13g2_buf_16)
        1    8.3071    0.0271    0.1295   10.0074 ^ clk_trunk_c1_x980_mid/X (sg13g2_buf_16)
        1    2.5039    0.0542    0.5245   10.5319 ^ clk_trunk_c1_x980_reg_delay_025637/X (sg13g2_dlygate4sd3_1)
        1   19.5616    0.1381    0.3464   10.8783 ^ clk_trunk_c1_x980_reg_delay_125638/X (sg13g2_dlygate4sd2_1)
        1   17.9991    0.0337    0.1439   11.0222 ^ clk_trunk_c1_x980_reg/X (sg13g2_buf_16)
        4   78.1060    0.0494    0.1069   11.1292 ^ clkbuf_0_clk_trunk_c1_x980_reg_net/X (sg13g2_buf_16)
        5   24.6454    0.0321    0.1103   11.2395 ^ clkbuf_2_0__f_clk_trunk_c1_x980_reg_net/X (sg13g2_buf_16)
                       0.0321    0.0013   11.2408 ^ u_core/u_read_mux/chan_word[0][8]_reg/CLK (sg13g2_sdfrbpq_1)
                                -0.2500   10.9908   clock uncertainty
                                 0.1518   11.1426   clock reconvergence pessimism
                                -0.5175   10.6251   library setup time
                                          10.6251   data required time
   -------------------------------------------------------------------------------------
                                          10.6251   data required time
                                         -10.1751   data arrival time
   -------------------------------------------------------------------------------------
                                           0.4500   slack (MET)

func, hold at fast_1p32V_m40C: +0.1065 ns
-----------------------------------------

.. code-block:: text

   Startpoint: sns_data[8] (input port clocked by clk_sns)
   Endpoint: u_core/u_sensor_link/data_q[8]_reg
             (rising edge-triggered flip-flop clocked by clk_sns)
   Path Group: clk_sns
   Path Type: min

   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                                 0.0000    0.0000   clock clk_sns (rise edge)
                                 0.0000    0.0000   clock network delay (propagated)
                                 0.0000    0.0000 ^ input external delay
        1  196.2620    0.1356    0.0913    0.0913 ^ sns_data[8] (in)
        1   23.6854    0.0441    0.0490    0.1403 ^ u_pad_sns_data_8/p2c (sg13g2_IOPadIn)
        1   36.0905    0.1029    0.3046    0.4449 ^ hold25754/X (sg13g2_dlygate4sd3_1)
                       0.1031    0.0043    0.4492 ^ u_core/u_sensor_link/data_q[8]_reg/D (sg13g2_sdfrbpq_1)
                                           0.4492   data arrival time

                                 0.0000    0.0000   clock clk_sns (rise edge)
                                 0.0000    0.0000   clock source latency
        1  239.8960    0.1639    0.1213    0.1213 ^ sns_clk (in)
        1   53.8702    0.0788    0.0655    0.1867 ^ u_pad_sns_clk/p2c (sg13g2_IOPadIn)
        8  179.6455    0.0404    0.0970    0.2837 ^ clkbuf_0_sns_clk_core/X (sg13g2_buf_16)
        4   86.6788    0.0230    0.0699    0.3536 ^ clkbuf_3_0__f_sns_clk_core/X (sg13g2_buf_16)
        4   20.4035    0.0138    0.0560    0.4097 ^ clkbuf_leaf_30_sns_clk_core/X (sg13g2_buf_16)
                       0.0138    0.0006    0.4102 ^ u_core/u_sensor_link/data_q[8]_reg/CLK (sg13g2_sdfrbpq_1)
                                 0.0500    0.4602   clock uncertainty
                                 0.0000    0.4602   clock reconvergence pessimism
                                -0.1175    0.3427   library hold time
                                           0.3427   data required time
   -------------------------------------------------------------------------------------
                                           0.3427   data required time
                                          -0.4492   data arrival time
   -------------------------------------------------------------------------------------
                                           0.1065   slack (MET)

mbist, setup at slow_1p08V_125C: +0.4500 ns
-------------------------------------------

.. code-block:: text

   Startpoint: u_core/fine_bank[2].u_hist_bank/forward1_valid_reg
               (rising edge-triggered flip-flop clocked by clk_core)
   Endpoint: u_core/u_read_mux/chan_word[0][8]_reg
             (rising edge-triggered flip-flop clocked by clk_core)
   Path Group: clk_core
   Path Type: max

   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                                 0.0000    0.0000   clock clk_core (rise edge)
                                 0.0000    0.0000   clock source latency
        1  244.0250    0.3980    0.2974    0.2974 ^ clk_core (in)
        1   62.4039    0.2006    0.1807    0.4781 ^ u_pad_clk_core/p2c (sg13g2_IOPadIn)
        1   93.4765    0.0585    0.1967    0.6748 ^ clk_core_feed25596/X (sg13g2_buf_16)
        1  120.7694    0.0637    0.1621    0.8369 ^ wire25580/X (sg13g2_buf_16)
        5  207.6234    0.1009    0.2137    1.0506 ^ clk_trunk_c2/X (sg13g2_buf_16)
        1   90.8860    0.0556    0.1765    1.2271 ^ max_length25578/X (sg13g2_buf_16)
        6  311.9857    0.1444    0.1950    1.4221 ^ clk_trunk_c3/X (sg13g2_buf_16)
        1   17.5432    0.1426    0.7968    2.2189 ^ clk_trunk_c3_x1704_gate_delay_025606/X (sg13g2_dlygate4sd3_1)
        1   18.0709    0.0340    0.1610    2.3799 ^ clk_trunk_c3_x1704_gate/X (sg13g2_buf_16)
        1   19.1047    0.1361    0.2195    2.5993 ^ u_core/fine_bank[2].u_hist_bank/u_clock_gate/u_cell/GCLK (sg13g2_slgcp_1)
        8  223.8299    0.1076    0.2007    2.8001 ^ clkbuf_0_u_core/fine_bank[2].u_hist_bank/gclk/X (sg13g2_buf_16)
        5  212.0017    0.0978    0.2347    3.0348 ^ clkbuf_3_4__f_u_core/fine_bank[2].u_hist_bank/gclk/X (sg13g2_buf_16)
        8   45.3929    0.0443    0.2458    3.2806 ^ clkbuf_leaf_31_u_core/fine_bank[2].u_hist_bank/gclk/X (sg13g2_buf_16)
                       0.0443    0.0006    3.2812 ^ u_core/fine_bank[2].u_hist_bank/forward1_valid_reg/CLK (sg13g2_sdfrbpq_1)
        3  140.1976    0.8893    0.9190    4.2002 ^ u_core/fine_bank[2].u_hist_bank/forward1_valid_reg/Q (sg13g2_sdfrbpq_1)
        2   78.4264    0.1093    0.4665    4.6667 ^ detour_6126821/X (sg13g2_buf_8)
        1    5.8843    0.0545    0.1022    4.7690 v _34726_/Y (sg13g2_inv_1)
        1    3.3788    0.1124    0.1077    4.8766 ^ _34727_/Y (sg13g2_a21oi_1)
        1    4.2211    0.1079    0.1433    5.0199 v _34731_/Y (sg13g2_nand3_1)
        1    5.7047    0.1034    0.1468    5.1667 ^ _34742_/Y (sg13g2_nor2_1)
        1   10.3721    0.1829    0.2070    5.3737 v _34755_/Y (sg13g2_nand3_1)
        7   38.9016    0.0736    0.2247    5.5984 v place20388/X (sg13g2_buf_4)
        4   18.0809    0.1280    0.1412    5.7396 ^ _34757_/Y (sg13g2_inv_1)
        7   46.2338    0.1592    0.2585    5.9981 ^ place20179/X (sg13g2_buf_2)
        6   23.2163    0.1569    0.2606    6.2587 ^ place20178/X (sg13g2_buf_1)
        1    3.5897    0.0756    0.0943    6.3530 v _34922_/Y (sg13g2_a21oi_1)
        2   13.8834    0.2363    0.2273    6.5804 ^ _34923_/Y (sg13g2_a22oi_1)
        2  114.4268    0.7240    0.6832    7.2635 ^ place19687/X (sg13g2_buf_1)
        1  130.4389    0.2300    0.5712    7.8347 ^ detour_23926970/X (sg13g2_buf_4)
        1   77.2958    0.4596    0.4810    8.3158 v _59769_/Y (sg13g2_nand2_2)
        1  111.3990    0.3004    0.5018    8.8176 v place19580/X (sg13g2_buf_2)
        1    7.0172    0.0928    0.1673    8.9848 ^ _59770_/Y (sg13g2_nand2_2)
        1    7.8889    0.0403    0.0663    9.0511 v _59771_/Y (sg13g2_inv_2)
        1    4.7620    0.0374    0.0544    9.1055 ^ _59772_/Y (sg13g2_nand2_2)
        1   81.4203    0.2662    0.2840    9.3895 ^ place19519/X (sg13g2_buf_2)
        1  369.1666    0.5861    0.5681    9.9575 ^ detour_16526907/X (sg13g2_buf_4)
                       0.7077    0.2176   10.1751 ^ u_core/u_read_mux/chan_word[0][8]_reg/D (sg13g2_sdfrbpq_1)
                                          10.1751   data arrival time

                                 8.5100    8.5100   clock clk_core (rise edge)
                                 0.0000    8.5100   clock source latency
        1  194.7150    0.3215    0.2181    8.7281 ^ clk_core (in)
        1   62.4039    0.1987    0.1634    8.8915 ^ u_pad_clk_core/p2c (sg13g2_IOPadIn)
        1   93.4765    0.0585    0.1774    9.0689 ^ clk_core_feed25596/X (sg13g2_buf_16)
        1  120.7694    0.0637    0.1466    9.2155 ^ wire25580/X (sg13g2_buf_16)
        5  207.6234    0.1009    0.1933    9.4088 ^ clk_trunk_c2/X (sg13g2_buf_16)
        1   35.3648    0.0500    0.1837    9.5926 ^ wire25576/X (sg13g2_buf_8)
        5  153.2162    0.0789    0.1380    9.7306 ^ clk_trunk_c1/X (sg13g2_buf_16)
        3  120.0421    0.0664    0.1473    9.8779 ^ max_length25592/X (sg13g2_buf_16)
        1    8.3071    0.0271    0.1295   10.0074 ^ clk_trunk_c1_x980_mid/X (sg13g2_buf_16)
        1    2.5039    0.0542    0.5245   10.5319 ^ clk_trunk_c1_x980_reg_delay_025637/X (sg13g2_dlygate4sd3_1)
        1   19.5616    0.1381    0.3464   10.8783 ^ clk_trunk_c1_x980_reg_delay_125638/X (sg13g2_dlygate4sd2_1)
        1   17.9991    0.0337    0.1439   11.0222 ^ clk_trunk_c1_x980_reg/X (sg13g2_buf_16)
        4   78.1060    0.0494    0.1069   11.1292 ^ clkbuf_0_clk_trunk_c1_x980_reg_net/X (sg13g2_buf_16)
        5   24.6454    0.0321    0.1103   11.2395 ^ clkbuf_2_0__f_clk_trunk_c1_x980_reg_net/X (sg13g2_buf_16)
                       0.0321    0.0013   11.2408 ^ u_core/u_read_mux/chan_word[0][8]_reg/CLK (sg13g2_sdfrbpq_1)
                                -0.2500   10.9908   clock uncertainty
                                 0.1518   11.1426   clock reconvergence pessimism
                                -0.5175   10.6251   library setup time
                                          10.6251   data required time
   -------------------------------------------------------------------------------------
                                          10.6251   data required time
                                         -10.1751   data arrival time
   -------------------------------------------------------------------------------------
                                           0.4500   slack (MET)

mbist, hold at fast_1p32V_m40C: +0.1065 ns
------------------------------------------

.. code-block:: text

   Startpoint: sns_data[8] (input port clocked by clk_sns)
   Endpoint: u_core/u_sensor_link/data_q[8]_reg
             (rising edge-triggered flip-flop clocked by clk_sns)
   Path Group: clk_sns
   Path Type: min

   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                                 0.0000    0.0000   clock clk_sns (rise edge)
                                 0.0000    0.0000   clock network delay (propagated)
                                 0.0000    0.0000 ^ input external delay
        1  196.2620    0.1356    0.0913    0.0913 ^ sns_data[8] (in)
        1   23.6854    0.0441    0.0490    0.1403 ^ u_pad_sns_data_8/p2c (sg13g2_IOPadIn)
        1   36.0905    0.1029    0.3046    0.4449 ^ hold25754/X (sg13g2_dlygate4sd3_1)
                       0.1031    0.0043    0.4492 ^ u_core/u_sensor_link/data_q[8]_reg/D (sg13g2_sdfrbpq_1)
                                           0.4492   data arrival time

                                 0.0000    0.0000   clock clk_sns (rise edge)
                                 0.0000    0.0000   clock source latency
        1  239.8960    0.1639    0.1213    0.1213 ^ sns_clk (in)
        1   53.8702    0.0788    0.0655    0.1867 ^ u_pad_sns_clk/p2c (sg13g2_IOPadIn)
        8  179.6455    0.0404    0.0970    0.2837 ^ clkbuf_0_sns_clk_core/X (sg13g2_buf_16)
        4   86.6788    0.0230    0.0699    0.3536 ^ clkbuf_3_0__f_sns_clk_core/X (sg13g2_buf_16)
        4   20.4035    0.0138    0.0560    0.4097 ^ clkbuf_leaf_30_sns_clk_core/X (sg13g2_buf_16)
                       0.0138    0.0006    0.4102 ^ u_core/u_sensor_link/data_q[8]_reg/CLK (sg13g2_sdfrbpq_1)
                                 0.0500    0.4602   clock uncertainty
                                 0.0000    0.4602   clock reconvergence pessimism
                                -0.1175    0.3427   library hold time
                                           0.3427   data required time
   -------------------------------------------------------------------------------------
                                           0.3427   data required time
                                          -0.4492   data arrival time
   -------------------------------------------------------------------------------------
                                           0.1065   slack (MET)

shift, setup at slow_1p08V_125C: +1.5646 ns
-------------------------------------------

.. code-block:: text

   Startpoint: u_core/u_mbist_ctrl/done_reg
               (rising edge-triggered flip-flop clocked by clk_core)
   Endpoint: mbist_done (output port)
   Path Group: path delay
   Path Type: max

   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                       0.0720    0.0000    0.0000 ^ u_core/u_mbist_ctrl/done_reg/CLK (sg13g2_sdfrbpq_1)
        4  106.7108    0.6787    0.8056    0.8056 ^ u_core/u_mbist_ctrl/done_reg/Q (sg13g2_sdfrbpq_1)
        1  131.7433    0.4266    0.6115    1.4171 ^ place22634/X (sg13g2_buf_2)
        1   34.2767    0.0925    0.3834    1.8004 ^ detour_25426985/X (sg13g2_buf_4)
        1  124.0285    0.3998    0.4155    2.2159 ^ place22633/X (sg13g2_buf_2)
        1 10000.0000    3.7487    4.7195    6.9354 ^ u_pad_mbist_done/pad (sg13g2_IOPadOut16mA)
                       2.8115    0.0000    6.9354 ^ mbist_done (out)
                                           6.9354   data arrival time

                                 8.5000    8.5000   max_delay
                                 0.0000    8.5000   output external delay
                                           8.5000   data required time
   -------------------------------------------------------------------------------------
                                           8.5000   data required time
                                          -6.9354   data arrival time
   -------------------------------------------------------------------------------------
                                           1.5646   slack (MET)

shift, hold at fast_1p32V_m40C: +0.1065 ns
------------------------------------------

.. code-block:: text

   Startpoint: sns_data[8] (input port clocked by clk_sns)
   Endpoint: u_core/u_sensor_link/data_q[8]_reg
             (rising edge-triggered flip-flop clocked by clk_sns)
   Path Group: clk_sns
   Path Type: min

   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                                 0.0000    0.0000   clock clk_sns (rise edge)
                                 0.0000    0.0000   clock network delay (propagated)
                                 0.0000    0.0000 ^ input external delay
        1  196.2620    0.1356    0.0913    0.0913 ^ sns_data[8] (in)
        1   23.6854    0.0441    0.0490    0.1403 ^ u_pad_sns_data_8/p2c (sg13g2_IOPadIn)
        1   36.0905    0.1029    0.3046    0.4449 ^ hold25754/X (sg13g2_dlygate4sd3_1)
                       0.1031    0.0043    0.4492 ^ u_core/u_sensor_link/data_q[8]_reg/D (sg13g2_sdfrbpq_1)
                                           0.4492   data arrival time

                                 0.0000    0.0000   clock clk_sns (rise edge)
                                 0.0000    0.0000   clock source latency
        1  239.8960    0.1639    0.1213    0.1213 ^ sns_clk (in)
        1   53.8702    0.0788    0.0655    0.1867 ^ u_pad_sns_clk/p2c (sg13g2_IOPadIn)
        8  179.6455    0.0404    0.0970    0.2837 ^ clkbuf_0_sns_clk_core/X (sg13g2_buf_16)
        4   86.6788    0.0230    0.0699    0.3536 ^ clkbuf_3_0__f_sns_clk_core/X (sg13g2_buf_16)
        4   20.4035    0.0138    0.0560    0.4097 ^ clkbuf_leaf_30_sns_clk_core/X (sg13g2_buf_16)
                       0.0138    0.0006    0.4102 ^ u_core/u_sensor_link/data_q[8]_reg/CLK (sg13g2_sdfrbpq_1)
                                 0.0500    0.4602   clock uncertainty
                                 0.0000    0.4602   clock reconvergence pessimism
                                -0.1175    0.3427   library hold time
                                           0.3427   data required time
   -------------------------------------------------------------------------------------
                                           0.3427   data required time
                                          -0.4492   data arrival time
   -------------------------------------------------------------------------------------
                                           0.1065   slack (MET)
