Worst sign-off paths of run signoff_rel13
=========================================

Written by flow/worst_paths.py from the path reports of run signoff_rel13 (timing/MODE/CORNER/setup.rpt
and hold.rpt): in each mode the path with the least setup slack at the slow corner and the one with
the least hold slack at the fast corner, stage by stage as sign-off reports them.

func, setup at slow_1p08V_125C: +0.2043 ns
------------------------------------------

.. code-block:: text

   Startpoint: u_core/u_apb_slave/reg_addr[1]_reg
               (rising edge-triggered flip-flop clocked by clk_core)
   Endpoint: u_core/u_reg_file/reg_rdata[7]_reg
             (rising edge-triggered flip-flop clocked by clk_core)
   Path Group: clk_core
   Path Type: max

   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                                 0.0000    0.0000   clock clk_core (rise edge)
                                 0.0000    0.0000   clock source latency
        1  244.0250    0.3980    0.2974    0.2974 ^ clk_core (in)
        1   69.4266    0.2184    0.1884    0.4859 ^ u_pad_clk_core/p2c (sg13g2_IOPadIn)
        1   98.0223    0.0592    0.2038    0.6897 ^ clk_core_feed25626/X (sg13g2_buf_16)
        1  119.1995    0.0632    0.1761    0.8658 ^ wire25605/X (sg13g2_buf_16)
        5  189.1338    0.0933    0.2133    1.0791 ^ clk_trunk_c2/X (sg13g2_buf_16)
        1   29.7537    0.0459    0.1928    1.2719 ^ wire25601/X (sg13g2_buf_8)
        5  187.5141    0.0922    0.1530    1.4249 ^ clk_trunk_c1/X (sg13g2_buf_16)
        1   33.4601    0.0481    0.1906    1.6154 ^ wire25619/X (sg13g2_buf_8)
        5  231.3414    0.1112    0.1614    1.7768 ^ clk_trunk_c0/X (sg13g2_buf_16)
        1   35.2535    0.0387    0.1825    1.9593 ^ clk_trunk_c0_x980_mid/X (sg13g2_buf_16)
        1    9.5100    0.0928    0.6328    2.5921 ^ clk_trunk_c0_x980_reg_delay_025670/X (sg13g2_dlygate4sd3_1)
        1   18.8734    0.0377    0.1438    2.7359 ^ clk_trunk_c0_x980_reg_delay_125671/X (sg13g2_buf_8)
        1   17.9263    0.0292    0.1054    2.8412 ^ clk_trunk_c0_x980_reg/X (sg13g2_buf_16)
        8  169.3348    0.0851    0.1387    2.9800 ^ clkbuf_0_clk_trunk_c0_x980_reg_net/X (sg13g2_buf_16)
        4  153.6598    0.0735    0.1692    3.1492 ^ clkbuf_3_0__f_clk_trunk_c0_x980_reg_net/X (sg13g2_buf_16)
                       0.1205    0.0492    3.1984 ^ u_core/u_apb_slave/reg_addr[1]_reg/CLK (sg13g2_sdfrbpq_1)
        2   13.1072    0.1096    0.4098    3.6083 ^ u_core/u_apb_slave/reg_addr[1]_reg/Q (sg13g2_sdfrbpq_1)
        2  100.2018    0.0988    0.1941    3.8024 ^ rebuffer27488/X (sg13g2_buf_8)
        1   36.0407    0.0807    0.2296    4.0320 ^ detour_9326919/X (sg13g2_buf_4)
        1   23.8047    0.0625    0.1884    4.2204 ^ place24149/X (sg13g2_buf_4)
        1  328.8679    0.2559    0.2206    4.4410 ^ detour_35427167/X (sg13g2_buf_8)
        5   44.7134    0.0560    0.4082    4.8493 ^ fanout28135/X (sg13g2_buf_16)
        5   18.8070    0.1304    0.1897    5.0390 ^ fanout28134/X (sg13g2_buf_1)
        1    8.2513    0.0706    0.1108    5.1498 v _59976_/Y (sg13g2_nor2b_1)
        4   23.7074    0.0895    0.1015    5.2513 ^ _59977_/Y (sg13g2_inv_2)
        2   12.2069    0.0996    0.1156    5.3669 v _59978_/Y (sg13g2_nor2_1)
        4   25.2184    0.0987    0.1189    5.4858 ^ _59979_/Y (sg13g2_inv_2)
        1    3.8971    0.0572    0.0901    5.5759 v _59980_/Y (sg13g2_nor2_1)
        4   46.9073    0.1330    0.2170    5.7930 v place20749/X (sg13g2_buf_2)
        1   53.0977    0.0904    0.2226    6.0156 v place20748/X (sg13g2_buf_4)
        1  287.4967    0.1783    0.2115    6.2270 v detour_19027014/X (sg13g2_buf_8)
        6  253.0863    0.0896    0.4466    6.6736 v wire27386/X (sg13g2_buf_16)
        1    5.2493    0.0893    0.2453    6.9189 ^ _60515_/Y (sg13g2_nand2_1)
        1    3.5604    0.0951    0.1450    7.0639 v _60517_/Y (sg13g2_nand3_1)
        1   35.4993    0.1097    0.2128    7.2767 v place20280/X (sg13g2_buf_2)
        1  351.1559    0.1608    0.2184    7.4951 v detour_17727001/X (sg13g2_buf_8)
        1   31.3845    0.5379    0.8975    8.3926 ^ _60518_/Y (sg13g2_nor4_2)
        1   81.3018    0.1009    0.3246    8.7172 ^ place20042/X (sg13g2_buf_8)
        1  232.8656    0.1873    0.2436    8.9608 ^ detour_17326997/X (sg13g2_buf_8)
        1  303.1481    0.1219    0.3466    9.3074 ^ wire27362/X (sg13g2_buf_16)
        1    3.8175    0.1697    0.3666    9.6740 v _60522_/Y (sg13g2_nand4_1)
        1   38.8806    0.1201    0.2559    9.9299 v place19818/X (sg13g2_buf_2)
        1   94.6473    0.1379    0.2592   10.1891 v detour_16926993/X (sg13g2_buf_4)
        1   16.9594    0.3145    0.3202   10.5093 ^ _60563_/Y (sg13g2_nor4_2)
        1   13.3391    0.1380    0.1592   10.6685 v _60564_/Y (sg13g2_nor2_2)
                       0.1380    0.0019   10.6704 v u_core/u_reg_file/reg_rdata[7]_reg/D (sg13g2_sdfrbpq_1)
                                          10.6704   data arrival time

                                 8.5100    8.5100   clock clk_core (rise edge)
                                 0.0000    8.5100   clock source latency
        1  194.7150    0.3215    0.2181    8.7281 ^ clk_core (in)
        1   69.4266    0.2166    0.1704    8.8985 ^ u_pad_clk_core/p2c (sg13g2_IOPadIn)
        1   98.0223    0.0591    0.1838    9.0823 ^ clk_core_feed25626/X (sg13g2_buf_16)
        1  119.1995    0.0632    0.1593    9.2416 ^ wire25605/X (sg13g2_buf_16)
        5  189.1338    0.0933    0.1930    9.4346 ^ clk_trunk_c2/X (sg13g2_buf_16)
        1    4.2986    0.0263    0.1294    9.5640 ^ clk_trunk_c2_x1341_mid/X (sg13g2_buf_16)
        1    2.9645    0.0567    0.5262   10.0901 ^ clk_trunk_c2_x1341_reg_delay_025668/X (sg13g2_dlygate4sd3_1)
        1   22.0907    0.1718    0.6425   10.7326 ^ clk_trunk_c2_x1341_reg_delay_125669/X (sg13g2_dlygate4sd3_1)
        1   16.8718    0.0352    0.1584   10.8910 ^ clk_trunk_c2_x1341_reg/X (sg13g2_buf_16)
        4   80.9876    0.0507    0.1098   11.0008 ^ clkbuf_0_clk_trunk_c2_x1341_reg_net/X (sg13g2_buf_16)
        8  156.7410    0.1402    0.1869   11.1877 ^ clk_split_925687/X (sg13g2_buf_8)
        5   30.5256    0.0382    0.1563   11.3440 ^ clkbuf_5_17__f_clk_trunk_c2_x1341_reg_net/X (sg13g2_buf_16)
                       0.0382    0.0018   11.3458 ^ u_core/u_reg_file/reg_rdata[7]_reg/CLK (sg13g2_sdfrbpq_1)
                                -0.2500   11.0958   clock uncertainty
                                 0.1545   11.2503   clock reconvergence pessimism
                                -0.3756   10.8747   library setup time
                                          10.8747   data required time
   -------------------------------------------------------------------------------------
                                          10.8747   data required time
                                         -10.6704   data arrival time
   -------------------------------------------------------------------------------------
                                           0.2043   slack (MET)

func, hold at fast_1p32V_m40C: +0.1002 ns
-----------------------------------------

.. code-block:: text

   Startpoint: sns_data[17] (input port clocked by clk_sns)
   Endpoint: u_core/u_sensor_link/data_q[17]_reg
             (rising edge-triggered flip-flop clocked by clk_sns)
   Path Group: clk_sns
   Path Type: min

   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                                 0.0000    0.0000   clock clk_sns (rise edge)
                                 0.0000    0.0000   clock network delay (propagated)
                                 0.0000    0.0000 ^ input external delay
        1  196.2620    0.1356    0.0913    0.0913 ^ sns_data[17] (in)
        1   33.5685    0.0550    0.0529    0.1442 ^ u_pad_sns_data_17/p2c (sg13g2_IOPadIn)
        1   31.4784    0.0908    0.3034    0.4476 ^ hold25789/X (sg13g2_dlygate4sd3_1)
                       0.0909    0.0028    0.4505 ^ u_core/u_sensor_link/data_q[17]_reg/D (sg13g2_sdfrbpq_1)
                                           0.4505   data arrival time

                                 0.0000    0.0000   clock clk_sns (rise edge)
                                 0.0000    0.0000   clock source latency
        1  239.8960    0.1639    0.1213    0.1213 ^ sns_clk (in)
        1   54.2415    0.0783    0.0669    0.1882 ^ u_pad_sns_clk/p2c (sg13g2_IOPadIn)
        8  179.0792    0.0401    0.0882    0.2764 ^ clkbuf_0_sns_clk_core/X (sg13g2_buf_16)
        4   92.9085    0.0247    0.0789    0.3552 ^ clkbuf_3_2__f_sns_clk_core/X (sg13g2_buf_16)
        7   30.9712    0.0154    0.0591    0.4144 ^ clkbuf_leaf_7_sns_clk_core/X (sg13g2_buf_16)
                       0.0154    0.0008    0.4151 ^ u_core/u_sensor_link/data_q[17]_reg/CLK (sg13g2_sdfrbpq_1)
                                 0.0500    0.4651   clock uncertainty
                                 0.0000    0.4651   clock reconvergence pessimism
                                -0.1149    0.3502   library hold time
                                           0.3502   data required time
   -------------------------------------------------------------------------------------
                                           0.3502   data required time
                                          -0.4505   data arrival time
   -------------------------------------------------------------------------------------
                                           0.1002   slack (MET)

mbist, setup at slow_1p08V_125C: +0.2043 ns
-------------------------------------------

.. code-block:: text

   Startpoint: u_core/u_apb_slave/reg_addr[1]_reg
               (rising edge-triggered flip-flop clocked by clk_core)
   Endpoint: u_core/u_reg_file/reg_rdata[7]_reg
             (rising edge-triggered flip-flop clocked by clk_core)
   Path Group: clk_core
   Path Type: max

   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                                 0.0000    0.0000   clock clk_core (rise edge)
                                 0.0000    0.0000   clock source latency
        1  244.0250    0.3980    0.2974    0.2974 ^ clk_core (in)
        1   69.4266    0.2184    0.1884    0.4859 ^ u_pad_clk_core/p2c (sg13g2_IOPadIn)
        1   98.0223    0.0592    0.2038    0.6897 ^ clk_core_feed25626/X (sg13g2_buf_16)
        1  119.1995    0.0632    0.1761    0.8658 ^ wire25605/X (sg13g2_buf_16)
        5  189.1338    0.0933    0.2133    1.0791 ^ clk_trunk_c2/X (sg13g2_buf_16)
        1   29.7537    0.0459    0.1928    1.2719 ^ wire25601/X (sg13g2_buf_8)
        5  187.5141    0.0922    0.1530    1.4249 ^ clk_trunk_c1/X (sg13g2_buf_16)
        1   33.4601    0.0481    0.1906    1.6154 ^ wire25619/X (sg13g2_buf_8)
        5  231.3414    0.1112    0.1614    1.7768 ^ clk_trunk_c0/X (sg13g2_buf_16)
        1   35.2535    0.0387    0.1825    1.9593 ^ clk_trunk_c0_x980_mid/X (sg13g2_buf_16)
        1    9.5100    0.0928    0.6328    2.5921 ^ clk_trunk_c0_x980_reg_delay_025670/X (sg13g2_dlygate4sd3_1)
        1   18.8734    0.0377    0.1438    2.7359 ^ clk_trunk_c0_x980_reg_delay_125671/X (sg13g2_buf_8)
        1   17.9263    0.0292    0.1054    2.8412 ^ clk_trunk_c0_x980_reg/X (sg13g2_buf_16)
        8  169.3348    0.0851    0.1387    2.9800 ^ clkbuf_0_clk_trunk_c0_x980_reg_net/X (sg13g2_buf_16)
        4  153.6598    0.0735    0.1692    3.1492 ^ clkbuf_3_0__f_clk_trunk_c0_x980_reg_net/X (sg13g2_buf_16)
                       0.1205    0.0492    3.1984 ^ u_core/u_apb_slave/reg_addr[1]_reg/CLK (sg13g2_sdfrbpq_1)
        2   13.1072    0.1096    0.4098    3.6083 ^ u_core/u_apb_slave/reg_addr[1]_reg/Q (sg13g2_sdfrbpq_1)
        2  100.2018    0.0988    0.1941    3.8024 ^ rebuffer27488/X (sg13g2_buf_8)
        1   36.0407    0.0807    0.2296    4.0320 ^ detour_9326919/X (sg13g2_buf_4)
        1   23.8047    0.0625    0.1884    4.2204 ^ place24149/X (sg13g2_buf_4)
        1  328.8679    0.2559    0.2206    4.4410 ^ detour_35427167/X (sg13g2_buf_8)
        5   44.7134    0.0560    0.4082    4.8493 ^ fanout28135/X (sg13g2_buf_16)
        5   18.8070    0.1304    0.1897    5.0390 ^ fanout28134/X (sg13g2_buf_1)
        1    8.2513    0.0706    0.1108    5.1498 v _59976_/Y (sg13g2_nor2b_1)
        4   23.7074    0.0895    0.1015    5.2513 ^ _59977_/Y (sg13g2_inv_2)
        2   12.2069    0.0996    0.1156    5.3669 v _59978_/Y (sg13g2_nor2_1)
        4   25.2184    0.0987    0.1189    5.4858 ^ _59979_/Y (sg13g2_inv_2)
        1    3.8971    0.0572    0.0901    5.5759 v _59980_/Y (sg13g2_nor2_1)
        4   46.9073    0.1330    0.2170    5.7930 v place20749/X (sg13g2_buf_2)
        1   53.0977    0.0904    0.2226    6.0156 v place20748/X (sg13g2_buf_4)
        1  287.4967    0.1783    0.2115    6.2270 v detour_19027014/X (sg13g2_buf_8)
        6  253.0863    0.0896    0.4466    6.6736 v wire27386/X (sg13g2_buf_16)
        1    5.2493    0.0893    0.2453    6.9189 ^ _60515_/Y (sg13g2_nand2_1)
        1    3.5604    0.0951    0.1450    7.0639 v _60517_/Y (sg13g2_nand3_1)
        1   35.4993    0.1097    0.2128    7.2767 v place20280/X (sg13g2_buf_2)
        1  351.1559    0.1608    0.2184    7.4951 v detour_17727001/X (sg13g2_buf_8)
        1   31.3845    0.5379    0.8975    8.3926 ^ _60518_/Y (sg13g2_nor4_2)
        1   81.3018    0.1009    0.3246    8.7172 ^ place20042/X (sg13g2_buf_8)
        1  232.8656    0.1873    0.2436    8.9608 ^ detour_17326997/X (sg13g2_buf_8)
        1  303.1481    0.1219    0.3466    9.3074 ^ wire27362/X (sg13g2_buf_16)
        1    3.8175    0.1697    0.3666    9.6740 v _60522_/Y (sg13g2_nand4_1)
        1   38.8806    0.1201    0.2559    9.9299 v place19818/X (sg13g2_buf_2)
        1   94.6473    0.1379    0.2592   10.1891 v detour_16926993/X (sg13g2_buf_4)
        1   16.9594    0.3145    0.3202   10.5093 ^ _60563_/Y (sg13g2_nor4_2)
        1   13.3391    0.1380    0.1592   10.6685 v _60564_/Y (sg13g2_nor2_2)
                       0.1380    0.0019   10.6704 v u_core/u_reg_file/reg_rdata[7]_reg/D (sg13g2_sdfrbpq_1)
                                          10.6704   data arrival time

                                 8.5100    8.5100   clock clk_core (rise edge)
                                 0.0000    8.5100   clock source latency
        1  194.7150    0.3215    0.2181    8.7281 ^ clk_core (in)
        1   69.4266    0.2166    0.1704    8.8985 ^ u_pad_clk_core/p2c (sg13g2_IOPadIn)
        1   98.0223    0.0591    0.1838    9.0823 ^ clk_core_feed25626/X (sg13g2_buf_16)
        1  119.1995    0.0632    0.1593    9.2416 ^ wire25605/X (sg13g2_buf_16)
        5  189.1338    0.0933    0.1930    9.4346 ^ clk_trunk_c2/X (sg13g2_buf_16)
        1    4.2986    0.0263    0.1294    9.5640 ^ clk_trunk_c2_x1341_mid/X (sg13g2_buf_16)
        1    2.9645    0.0567    0.5262   10.0901 ^ clk_trunk_c2_x1341_reg_delay_025668/X (sg13g2_dlygate4sd3_1)
        1   22.0907    0.1718    0.6425   10.7326 ^ clk_trunk_c2_x1341_reg_delay_125669/X (sg13g2_dlygate4sd3_1)
        1   16.8718    0.0352    0.1584   10.8910 ^ clk_trunk_c2_x1341_reg/X (sg13g2_buf_16)
        4   80.9876    0.0507    0.1098   11.0008 ^ clkbuf_0_clk_trunk_c2_x1341_reg_net/X (sg13g2_buf_16)
        8  156.7410    0.1402    0.1869   11.1877 ^ clk_split_925687/X (sg13g2_buf_8)
        5   30.5256    0.0382    0.1563   11.3440 ^ clkbuf_5_17__f_clk_trunk_c2_x1341_reg_net/X (sg13g2_buf_16)
                       0.0382    0.0018   11.3458 ^ u_core/u_reg_file/reg_rdata[7]_reg/CLK (sg13g2_sdfrbpq_1)
                                -0.2500   11.0958   clock uncertainty
                                 0.1545   11.2503   clock reconvergence pessimism
                                -0.3756   10.8747   library setup time
                                          10.8747   data required time
   -------------------------------------------------------------------------------------
                                          10.8747   data required time
                                         -10.6704   data arrival time
   -------------------------------------------------------------------------------------
                                           0.2043   slack (MET)

mbist, hold at fast_1p32V_m40C: +0.1002 ns
------------------------------------------

.. code-block:: text

   Startpoint: sns_data[17] (input port clocked by clk_sns)
   Endpoint: u_core/u_sensor_link/data_q[17]_reg
             (rising edge-triggered flip-flop clocked by clk_sns)
   Path Group: clk_sns
   Path Type: min

   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                                 0.0000    0.0000   clock clk_sns (rise edge)
                                 0.0000    0.0000   clock network delay (propagated)
                                 0.0000    0.0000 ^ input external delay
        1  196.2620    0.1356    0.0913    0.0913 ^ sns_data[17] (in)
        1   33.5685    0.0550    0.0529    0.1442 ^ u_pad_sns_data_17/p2c (sg13g2_IOPadIn)
        1   31.4784    0.0908    0.3034    0.4476 ^ hold25789/X (sg13g2_dlygate4sd3_1)
                       0.0909    0.0028    0.4505 ^ u_core/u_sensor_link/data_q[17]_reg/D (sg13g2_sdfrbpq_1)
                                           0.4505   data arrival time

                                 0.0000    0.0000   clock clk_sns (rise edge)
                                 0.0000    0.0000   clock source latency
        1  239.8960    0.1639    0.1213    0.1213 ^ sns_clk (in)
        1   54.2415    0.0783    0.0669    0.1882 ^ u_pad_sns_clk/p2c (sg13g2_IOPadIn)
        8  179.0792    0.0401    0.0882    0.2764 ^ clkbuf_0_sns_clk_core/X (sg13g2_buf_16)
        4   92.9085    0.0247    0.0789    0.3552 ^ clkbuf_3_2__f_sns_clk_core/X (sg13g2_buf_16)
        7   30.9712    0.0154    0.0591    0.4144 ^ clkbuf_leaf_7_sns_clk_core/X (sg13g2_buf_16)
                       0.0154    0.0008    0.4151 ^ u_core/u_sensor_link/data_q[17]_reg/CLK (sg13g2_sdfrbpq_1)
                                 0.0500    0.4651   clock uncertainty
                                 0.0000    0.4651   clock reconvergence pessimism
                                -0.1149    0.3502   library hold time
                                           0.3502   data required time
   -------------------------------------------------------------------------------------
                                           0.3502   data required time
                                          -0.4505   data arrival time
   -------------------------------------------------------------------------------------
                                           0.1002   slack (MET)

shift, setup at slow_1p08V_125C: +1.7277 ns
-------------------------------------------

.. code-block:: text

   Startpoint: rst_n (input port clocked by clk_core)
   Endpoint: u_core/u_correlator/base_code[85]_reg
             (rising edge-triggered flip-flop clocked by clk_core)
   Path Group: path delay
   Path Type: max

   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                                 0.0000    0.0000 ^ input external delay
        1  244.0250    0.3980    0.2974    0.2974 ^ rst_n (in)
        7  220.6692    0.6123    0.3222    0.6197 ^ u_pad_rst_n/p2c (sg13g2_IOPadIn)
        1  192.1188    0.6158    0.7912    1.4109 ^ place24180/X (sg13g2_buf_2)
        6  153.9965    0.2635    0.6112    2.0220 ^ place24179/X (sg13g2_buf_4)
        1    6.2648    0.1093    0.1788    2.2009 v _63116_/Y (sg13g2_nand2_2)
        6  145.3632    0.4698    0.3991    2.6000 ^ _63117_/Y (sg13g2_nand2_2)
        3  201.4926    0.1695    0.3572    2.9571 ^ max_cap24188/X (sg13g2_buf_8)
        8   93.8199    0.3031    0.5016    3.4588 ^ place21901/X (sg13g2_buf_2)
        6   69.7023    0.4460    0.5115    3.9702 ^ place21856/X (sg13g2_buf_1)
        5   27.5651    0.1856    0.3639    4.3341 ^ place21855/X (sg13g2_buf_1)
        6   48.8854    0.3162    0.3777    4.7118 ^ place21852/X (sg13g2_buf_1)
        7   54.4512    0.3505    0.4537    5.1655 ^ place21851/X (sg13g2_buf_1)
        7   54.7409    0.3515    0.4577    5.6231 ^ place21848/X (sg13g2_buf_1)
        5   31.3108    0.2079    0.3582    5.9813 ^ place21847/X (sg13g2_buf_1)
        8   60.6649    0.3880    0.4380    6.4194 ^ place21846/X (sg13g2_buf_1)
                       0.3883    0.0095    6.4289 ^ u_core/u_correlator/base_code[85]_reg/RESET_B (sg13g2_sdfrbpq_1)
                                           6.4289   data arrival time

                                 8.5000    8.5000   max_delay
                                -0.3434    8.1566   library recovery time
                                           8.1566   data required time
   -------------------------------------------------------------------------------------
                                           8.1566   data required time
                                          -6.4289   data arrival time
   -------------------------------------------------------------------------------------
                                           1.7277   slack (MET)

shift, hold at fast_1p32V_m40C: +0.0988 ns
------------------------------------------

.. code-block:: text

   Startpoint: apb_pwdata[2] (input port clocked by clk_apb)
   Endpoint: u_core/u_apb_slave/held_wdata[2]_reg
             (rising edge-triggered flip-flop clocked by clk_apb)
   Path Group: clk_apb
   Path Type: min

   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                                 0.0000    0.0000   clock clk_apb (rise edge)
                                 0.0000    0.0000   clock network delay (propagated)
                                 0.0000    0.0000 ^ input external delay
        1  196.2620    0.1356    0.0913    0.0913 ^ apb_pwdata[2] (in)
        2   18.8942    0.0390    0.0469    0.1382 ^ u_pad_apb_pwdata_2/p2c (sg13g2_IOPadIn)
        1    3.2942    0.0236    0.2390    0.3772 ^ hold27732/X (sg13g2_dlygate4sd3_1)
        1    2.7384    0.0157    0.0222    0.3994 v _38858_/Y (sg13g2_nor2_1)
        1    3.7044    0.0270    0.2366    0.6360 v hold27733/X (sg13g2_dlygate4sd3_1)
        1    3.7837    0.0262    0.0288    0.6648 ^ _38859_/Y (sg13g2_a21oi_1)
        1    5.4518    0.0280    0.2410    0.9059 ^ hold27734/X (sg13g2_dlygate4sd3_1)
                       0.0283    0.0003    0.9062 ^ u_core/u_apb_slave/held_wdata[2]_reg/D (sg13g2_sdfrbpq_1)
                                           0.9062   data arrival time

                                 0.0000    0.0000   clock clk_apb (rise edge)
                                 0.0000    0.0000   clock source latency
        1  239.8960    0.1639    0.1213    0.1213 ^ apb_pclk (in)
        1   50.8676    0.0742    0.0659    0.1871 ^ u_pad_apb_pclk/p2c (sg13g2_IOPadIn)
        1  199.8649    0.0219    0.0760    0.2631 ^ clk_apb_feed25627/X (sg13g2_buf_16)
        1   34.3641    0.0273    0.1997    0.4628 ^ wire25625/X (sg13g2_buf_8)
        1  109.8711    0.0189    0.0569    0.5197 ^ wire25624/X (sg13g2_buf_16)
        1  114.5478    0.0238    0.1092    0.6289 ^ wire25623/X (sg13g2_buf_16)
        8  230.4720    0.0297    0.1013    0.7302 ^ clkbuf_0_apb_pclk_core/X (sg13g2_buf_16)
        5   54.6969    0.0215    0.1196    0.8498 ^ clkbuf_3_5__f_apb_pclk_core/X (sg13g2_buf_16)
                       0.0258    0.0092    0.8590 ^ u_core/u_apb_slave/held_wdata[2]_reg/CLK (sg13g2_sdfrbpq_1)
                                 0.0500    0.9090   clock uncertainty
                                 0.0000    0.9090   clock reconvergence pessimism
                                -0.1016    0.8074   library hold time
                                           0.8074   data required time
   -------------------------------------------------------------------------------------
                                           0.8074   data required time
                                          -0.9062   data arrival time
   -------------------------------------------------------------------------------------
                                           0.0988   slack (MET)
