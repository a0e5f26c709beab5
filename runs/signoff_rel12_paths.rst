Worst sign-off paths of run signoff_rel12
=========================================

Written by flow/worst_paths.py from the path reports of run signoff_rel12 (timing/MODE/CORNER/setup.rpt
and hold.rpt): in each mode the path with the least setup slack at the slow corner and the one with
the least hold slack at the fast corner, stage by stage as sign-off reports them.

func, setup at slow_1p08V_125C: +0.3070 ns
------------------------------------------

.. code-block:: text

   Startpoint: u_core/fine_bank[2].u_hist_bank/modify_addr[0]_reg
               (rising edge-triggered flip-flop clocked by clk_core)
   Endpoint: u_core/fine_bank[2].u_hist_bank/u_sram/u_macro
             (rising edge-triggered flip-flop clocked by clk_core)
   Path Group: clk_core
   Path Type: max

   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                                 0.0000    0.0000   clock clk_core (rise edge)
                                 0.0000    0.0000   clock source latency
        1  244.0250    0.3980    0.2974    0.2974 ^ clk_core (in)
        1   64.0408    0.2050    0.1823    0.4797 ^ u_pad_clk_core/p2c (sg13g2_IOPadIn)
        1  296.4807    0.0797    0.2061    0.6858 ^ clk_core_feed25615/X (sg13g2_buf_16)
        1  111.7491    0.0743    0.4411    1.1269 ^ wire25594/X (sg13g2_buf_16)
        5  179.4160    0.0903    0.2046    1.3315 ^ clk_trunk_c2/X (sg13g2_buf_16)
        2  155.6059    0.0785    0.1721    1.5037 ^ max_length25591/X (sg13g2_buf_16)
        2  101.6294    0.0601    0.2058    1.7094 ^ clk_trunk_c2_x2365_mid/X (sg13g2_buf_16)
        1   21.1095    0.1476    0.4196    2.1291 ^ clk_trunk_c2_x2365_gate_delay_025657/X (sg13g2_dlygate4sd2_1)
        1   17.5724    0.0341    0.1642    2.2933 ^ clk_trunk_c2_x2365_gate/X (sg13g2_buf_16)
        2   87.8448    0.0533    0.1216    2.4149 ^ clkbuf_0_clk_trunk_c2_x2365_gate_net/X (sg13g2_buf_16)
        2   70.8488    0.0473    0.1410    2.5559 ^ clkbuf_1_0__f_clk_trunk_c2_x2365_gate_net/X (sg13g2_buf_16)
        1   18.8539    0.1346    0.2360    2.7919 ^ u_core/fine_bank[2].u_hist_bank/u_clock_gate/u_cell/GCLK (sg13g2_slgcp_1)
        8  212.7443    0.1055    0.2058    2.9977 ^ clkbuf_0_u_core/fine_bank[2].u_hist_bank/gclk/X (sg13g2_buf_16)
        5  147.8779    0.0785    0.2036    3.2014 ^ clkbuf_3_5__f_u_core/fine_bank[2].u_hist_bank/gclk/X (sg13g2_buf_16)
        8   41.9896    0.0390    0.1430    3.3444 ^ clkbuf_leaf_33_u_core/fine_bank[2].u_hist_bank/gclk/X (sg13g2_buf_16)
                       0.0390    0.0023    3.3467 ^ u_core/fine_bank[2].u_hist_bank/modify_addr[0]_reg/CLK (sg13g2_sdfrbpq_1)
        2   53.4817    0.3484    0.5583    3.9050 ^ u_core/fine_bank[2].u_hist_bank/modify_addr[0]_reg/Q (sg13g2_sdfrbpq_1)
        2   62.9212    0.1304    0.3609    4.2659 ^ detour_5526872/X (sg13g2_buf_4)
        3   20.6379    0.1423    0.2423    4.5082 ^ place23300/X (sg13g2_buf_1)
        2    9.7351    0.1165    0.1731    4.6813 v _34731_/Y (sg13g2_nand2_1)
        1    6.1371    0.1613    0.1090    4.7902 ^ _34732_/Y (sg13g2_o21ai_1)
        1    5.1720    0.0556    0.1711    4.9613 ^ _34738_/Y (sg13g2_nand2b_1)
        1    6.2788    0.0552    0.0700    5.0313 v _34739_/Y (sg13g2_nor2_1)
        1    9.2170    0.0885    0.0939    5.1252 ^ _34752_/Y (sg13g2_nand3_1)
        7   63.2358    0.2096    0.2771    5.4023 ^ place20350/X (sg13g2_buf_2)
        7   41.3240    0.1642    0.2186    5.6209 v _34754_/Y (sg13g2_inv_2)
        3   41.2038    0.1251    0.2618    5.8826 v place20138/X (sg13g2_buf_2)
        2   10.8243    0.1004    0.1403    6.0230 ^ _34953_/Y (sg13g2_nand2b_1)
        1    7.7034    0.1599    0.1941    6.2171 v _34985_/Y (sg13g2_nand3_1)
        2   16.1767    0.1375    0.1837    6.4008 ^ _34986_/Y (sg13g2_nand2_1)
        3   24.0131    0.2410    0.2802    6.6810 v _34990_/Y (sg13g2_nand2_1)
        2   40.7535    0.4508    0.4575    7.1385 ^ _34991_/Y (sg13g2_nor3_2)
        1    5.4269    0.2177    0.2940    7.4325 v _34999_/Y (sg13g2_nand4_1)
        2   23.6858    0.0572    0.2194    7.6520 v rebuffer27389/X (sg13g2_buf_4)
        5   33.9111    0.3752    0.3344    7.9864 ^ _35001_/Y (sg13g2_nor3_2)
        1    3.3482    0.1428    0.2864    8.2727 v _35009_/Y (sg13g2_nand4_1)
        4   18.1594    0.0664    0.1983    8.4710 v rebuffer27377/X (sg13g2_buf_2)
        4   16.2480    0.2123    0.2059    8.6770 ^ _35010_/Y (sg13g2_nor3_2)
        2   35.9301    0.5128    0.5422    9.2192 v _35023_/Y (sg13g2_nand3_1)
        6   60.2740    0.0770    0.3171    9.5363 v place19462/X (sg13g2_buf_8)
        5   56.6980    0.1577    0.2517    9.7879 v place19461/X (sg13g2_buf_2)
        2   17.5780    0.0904    0.1278    9.9158 ^ _35073_/Y (sg13g2_nand2_2)
        1    7.7970    0.1053    0.0976   10.0134 v _35140_/Y (sg13g2_nand2_2)
        2   10.6684    0.0680    0.0866   10.1000 ^ _35142_/Y (sg13g2_nand2_2)
        1   58.8002    0.3760    0.3708   10.4708 ^ place19425/X (sg13g2_buf_1)
        1   20.0944    0.1666    0.2577   10.7285 v _35317_/Y (sg13g2_nand2_2)
        1    9.9799    0.0714    0.1028   10.8314 ^ _35319_/Y (sg13g2_nand2_2)
        1  280.6342    0.2088    0.2056   11.0370 ^ place19346/X (sg13g2_buf_8)
                       0.4987    0.1664   11.2034 ^ u_core/fine_bank[2].u_hist_bank/u_sram/u_macro/B_DIN[6] (RM_IHPSG13_2P_512x32_c2_bm_bist)
                                          11.2034   data arrival time

                                 8.5100    8.5100   clock clk_core (rise edge)
                                 0.0000    8.5100   clock source latency
        1  194.7150    0.3215    0.2181    8.7281 ^ clk_core (in)
        1   64.0408    0.2031    0.1649    8.8930 ^ u_pad_clk_core/p2c (sg13g2_IOPadIn)
        1  296.4807    0.0796    0.1859    9.0788 ^ clk_core_feed25615/X (sg13g2_buf_16)
        1  111.7491    0.0743    0.3991    9.4779 ^ wire25594/X (sg13g2_buf_16)
        5  179.4160    0.0903    0.1851    9.6631 ^ clk_trunk_c2/X (sg13g2_buf_16)
        1   28.9423    0.0447    0.1619    9.8250 ^ wire25590/X (sg13g2_buf_8)
        5  172.3104    0.0859    0.1356    9.9606 ^ clk_trunk_c1/X (sg13g2_buf_16)
        1    2.2454    0.0252    0.1200   10.0807 ^ clk_trunk_sram/X (sg13g2_buf_16)
        1   20.5941    0.1425    0.2606   10.3412 ^ clk_trunk_sram_delay_025714/X (sg13g2_dlygate4sd1_1)
        4  376.2232    0.1537    0.2090   10.5502 ^ clk_macro_root/X (sg13g2_buf_16)
        2  213.4350    0.1092    0.2874   10.8376 ^ clk_macro_ch2/X (sg13g2_buf_16)
        2   37.4270    0.0392    0.1632   11.0008 ^ clk_macro_ch2_east/X (sg13g2_buf_16)
        2   14.4940    0.0328    0.1006   11.1014 ^ clk_macro_leaf_6/X (sg13g2_buf_8)
                       0.0438    0.0007   11.1021 ^ u_core/fine_bank[2].u_hist_bank/u_sram/u_macro/B_CLK (RM_IHPSG13_2P_512x32_c2_bm_bist)
                                -0.2500   10.8521   clock uncertainty
                                 0.1785   11.0306   clock reconvergence pessimism
                                 0.4797   11.5104   library setup time
                                          11.5104   data required time
   -------------------------------------------------------------------------------------
                                          11.5104   data required time
                                         -11.2034   data arrival time
   -------------------------------------------------------------------------------------
                                           0.3070   slack (MET)

func, hold at fast_1p32V_m40C: +0.0891 ns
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
        1   22.7959    0.0434    0.0485    0.1397 ^ u_pad_sns_data_8/p2c (sg13g2_IOPadIn)
        1   29.7348    0.0869    0.2943    0.4341 ^ hold25776/X (sg13g2_dlygate4sd3_1)
                       0.0871    0.0035    0.4376 ^ u_core/u_sensor_link/data_q[8]_reg/D (sg13g2_sdfrbpq_1)
                                           0.4376   data arrival time

                                 0.0000    0.0000   clock clk_sns (rise edge)
                                 0.0000    0.0000   clock source latency
        1  239.8960    0.1639    0.1213    0.1213 ^ sns_clk (in)
        1   54.6574    0.0791    0.0667    0.1880 ^ u_pad_sns_clk/p2c (sg13g2_IOPadIn)
        8  181.8938    0.0407    0.0914    0.2793 ^ clkbuf_0_sns_clk_core/X (sg13g2_buf_16)
        4   85.2889    0.0236    0.0755    0.3548 ^ clkbuf_3_0__f_sns_clk_core/X (sg13g2_buf_16)
        5   25.6090    0.0145    0.0565    0.4113 ^ clkbuf_leaf_30_sns_clk_core/X (sg13g2_buf_16)
                       0.0146    0.0014    0.4127 ^ u_core/u_sensor_link/data_q[8]_reg/CLK (sg13g2_sdfrbpq_1)
                                 0.0500    0.4627   clock uncertainty
                                 0.0000    0.4627   clock reconvergence pessimism
                                -0.1142    0.3485   library hold time
                                           0.3485   data required time
   -------------------------------------------------------------------------------------
                                           0.3485   data required time
                                          -0.4376   data arrival time
   -------------------------------------------------------------------------------------
                                           0.0891   slack (MET)

mbist, setup at slow_1p08V_125C: +0.3070 ns
-------------------------------------------

.. code-block:: text

   Startpoint: u_core/fine_bank[2].u_hist_bank/modify_addr[0]_reg
               (rising edge-triggered flip-flop clocked by clk_core)
   Endpoint: u_core/fine_bank[2].u_hist_bank/u_sram/u_macro
             (rising edge-triggered flip-flop clocked by clk_core)
   Path Group: clk_core
   Path Type: max

   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                                 0.0000    0.0000   clock clk_core (rise edge)
                                 0.0000    0.0000   clock source latency
        1  244.0250    0.3980    0.2974    0.2974 ^ clk_core (in)
        1   64.0408    0.2050    0.1823    0.4797 ^ u_pad_clk_core/p2c (sg13g2_IOPadIn)
        1  296.4807    0.0797    0.2061    0.6858 ^ clk_core_feed25615/X (sg13g2_buf_16)
        1  111.7491    0.0743    0.4411    1.1269 ^ wire25594/X (sg13g2_buf_16)
        5  179.4160    0.0903    0.2046    1.3315 ^ clk_trunk_c2/X (sg13g2_buf_16)
        2  155.6059    0.0785    0.1721    1.5037 ^ max_length25591/X (sg13g2_buf_16)
        2  101.6294    0.0601    0.2058    1.7094 ^ clk_trunk_c2_x2365_mid/X (sg13g2_buf_16)
        1   21.1095    0.1476    0.4196    2.1291 ^ clk_trunk_c2_x2365_gate_delay_025657/X (sg13g2_dlygate4sd2_1)
        1   17.5724    0.0341    0.1642    2.2933 ^ clk_trunk_c2_x2365_gate/X (sg13g2_buf_16)
        2   87.8448    0.0533    0.1216    2.4149 ^ clkbuf_0_clk_trunk_c2_x2365_gate_net/X (sg13g2_buf_16)
        2   70.8488    0.0473    0.1410    2.5559 ^ clkbuf_1_0__f_clk_trunk_c2_x2365_gate_net/X (sg13g2_buf_16)
        1   18.8539    0.1346    0.2360    2.7919 ^ u_core/fine_bank[2].u_hist_bank/u_clock_gate/u_cell/GCLK (sg13g2_slgcp_1)
        8  212.7443    0.1055    0.2058    2.9977 ^ clkbuf_0_u_core/fine_bank[2].u_hist_bank/gclk/X (sg13g2_buf_16)
        5  147.8779    0.0785    0.2036    3.2014 ^ clkbuf_3_5__f_u_core/fine_bank[2].u_hist_bank/gclk/X (sg13g2_buf_16)
        8   41.9896    0.0390    0.1430    3.3444 ^ clkbuf_leaf_33_u_core/fine_bank[2].u_hist_bank/gclk/X (sg13g2_buf_16)
                       0.0390    0.0023    3.3467 ^ u_core/fine_bank[2].u_hist_bank/modify_addr[0]_reg/CLK (sg13g2_sdfrbpq_1)
        2   53.4817    0.3484    0.5583    3.9050 ^ u_core/fine_bank[2].u_hist_bank/modify_addr[0]_reg/Q (sg13g2_sdfrbpq_1)
        2   62.9212    0.1304    0.3609    4.2659 ^ detour_5526872/X (sg13g2_buf_4)
        3   20.6379    0.1423    0.2423    4.5082 ^ place23300/X (sg13g2_buf_1)
        2    9.7351    0.1165    0.1731    4.6813 v _34731_/Y (sg13g2_nand2_1)
        1    6.1371    0.1613    0.1090    4.7902 ^ _34732_/Y (sg13g2_o21ai_1)
        1    5.1720    0.0556    0.1711    4.9613 ^ _34738_/Y (sg13g2_nand2b_1)
        1    6.2788    0.0552    0.0700    5.0313 v _34739_/Y (sg13g2_nor2_1)
        1    9.2170    0.0885    0.0939    5.1252 ^ _34752_/Y (sg13g2_nand3_1)
        7   63.2358    0.2096    0.2771    5.4023 ^ place20350/X (sg13g2_buf_2)
        7   41.3240    0.1642    0.2186    5.6209 v _34754_/Y (sg13g2_inv_2)
        3   41.2038    0.1251    0.2618    5.8826 v place20138/X (sg13g2_buf_2)
        2   10.8243    0.1004    0.1403    6.0230 ^ _34953_/Y (sg13g2_nand2b_1)
        1    7.7034    0.1599    0.1941    6.2171 v _34985_/Y (sg13g2_nand3_1)
        2   16.1767    0.1375    0.1837    6.4008 ^ _34986_/Y (sg13g2_nand2_1)
        3   24.0131    0.2410    0.2802    6.6810 v _34990_/Y (sg13g2_nand2_1)
        2   40.7535    0.4508    0.4575    7.1385 ^ _34991_/Y (sg13g2_nor3_2)
        1    5.4269    0.2177    0.2940    7.4325 v _34999_/Y (sg13g2_nand4_1)
        2   23.6858    0.0572    0.2194    7.6520 v rebuffer27389/X (sg13g2_buf_4)
        5   33.9111    0.3752    0.3344    7.9864 ^ _35001_/Y (sg13g2_nor3_2)
        1    3.3482    0.1428    0.2864    8.2727 v _35009_/Y (sg13g2_nand4_1)
        4   18.1594    0.0664    0.1983    8.4710 v rebuffer27377/X (sg13g2_buf_2)
        4   16.2480    0.2123    0.2059    8.6770 ^ _35010_/Y (sg13g2_nor3_2)
        2   35.9301    0.5128    0.5422    9.2192 v _35023_/Y (sg13g2_nand3_1)
        6   60.2740    0.0770    0.3171    9.5363 v place19462/X (sg13g2_buf_8)
        5   56.6980    0.1577    0.2517    9.7879 v place19461/X (sg13g2_buf_2)
        2   17.5780    0.0904    0.1278    9.9158 ^ _35073_/Y (sg13g2_nand2_2)
        1    7.7970    0.1053    0.0976   10.0134 v _35140_/Y (sg13g2_nand2_2)
        2   10.6684    0.0680    0.0866   10.1000 ^ _35142_/Y (sg13g2_nand2_2)
        1   58.8002    0.3760    0.3708   10.4708 ^ place19425/X (sg13g2_buf_1)
        1   20.0944    0.1666    0.2577   10.7285 v _35317_/Y (sg13g2_nand2_2)
        1    9.9799    0.0714    0.1028   10.8314 ^ _35319_/Y (sg13g2_nand2_2)
        1  280.6342    0.2088    0.2056   11.0370 ^ place19346/X (sg13g2_buf_8)
                       0.4987    0.1664   11.2034 ^ u_core/fine_bank[2].u_hist_bank/u_sram/u_macro/B_DIN[6] (RM_IHPSG13_2P_512x32_c2_bm_bist)
                                          11.2034   data arrival time

                                 8.5100    8.5100   clock clk_core (rise edge)
                                 0.0000    8.5100   clock source latency
        1  194.7150    0.3215    0.2181    8.7281 ^ clk_core (in)
        1   64.0408    0.2031    0.1649    8.8930 ^ u_pad_clk_core/p2c (sg13g2_IOPadIn)
        1  296.4807    0.0796    0.1859    9.0788 ^ clk_core_feed25615/X (sg13g2_buf_16)
        1  111.7491    0.0743    0.3991    9.4779 ^ wire25594/X (sg13g2_buf_16)
        5  179.4160    0.0903    0.1851    9.6631 ^ clk_trunk_c2/X (sg13g2_buf_16)
        1   28.9423    0.0447    0.1619    9.8250 ^ wire25590/X (sg13g2_buf_8)
        5  172.3104    0.0859    0.1356    9.9606 ^ clk_trunk_c1/X (sg13g2_buf_16)
        1    2.2454    0.0252    0.1200   10.0807 ^ clk_trunk_sram/X (sg13g2_buf_16)
        1   20.5941    0.1425    0.2606   10.3412 ^ clk_trunk_sram_delay_025714/X (sg13g2_dlygate4sd1_1)
        4  376.2232    0.1537    0.2090   10.5502 ^ clk_macro_root/X (sg13g2_buf_16)
        2  213.4350    0.1092    0.2874   10.8376 ^ clk_macro_ch2/X (sg13g2_buf_16)
        2   37.4270    0.0392    0.1632   11.0008 ^ clk_macro_ch2_east/X (sg13g2_buf_16)
        2   14.4940    0.0328    0.1006   11.1014 ^ clk_macro_leaf_6/X (sg13g2_buf_8)
                       0.0438    0.0007   11.1021 ^ u_core/fine_bank[2].u_hist_bank/u_sram/u_macro/B_CLK (RM_IHPSG13_2P_512x32_c2_bm_bist)
                                -0.2500   10.8521   clock uncertainty
                                 0.1785   11.0306   clock reconvergence pessimism
                                 0.4797   11.5104   library setup time
                                          11.5104   data required time
   -------------------------------------------------------------------------------------
                                          11.5104   data required time
                                         -11.2034   data arrival time
   -------------------------------------------------------------------------------------
                                           0.3070   slack (MET)

mbist, hold at fast_1p32V_m40C: +0.0891 ns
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
        1   22.7959    0.0434    0.0485    0.1397 ^ u_pad_sns_data_8/p2c (sg13g2_IOPadIn)
        1   29.7348    0.0869    0.2943    0.4341 ^ hold25776/X (sg13g2_dlygate4sd3_1)
                       0.0871    0.0035    0.4376 ^ u_core/u_sensor_link/data_q[8]_reg/D (sg13g2_sdfrbpq_1)
                                           0.4376   data arrival time

                                 0.0000    0.0000   clock clk_sns (rise edge)
                                 0.0000    0.0000   clock source latency
        1  239.8960    0.1639    0.1213    0.1213 ^ sns_clk (in)
        1   54.6574    0.0791    0.0667    0.1880 ^ u_pad_sns_clk/p2c (sg13g2_IOPadIn)
        8  181.8938    0.0407    0.0914    0.2793 ^ clkbuf_0_sns_clk_core/X (sg13g2_buf_16)
        4   85.2889    0.0236    0.0755    0.3548 ^ clkbuf_3_0__f_sns_clk_core/X (sg13g2_buf_16)
        5   25.6090    0.0145    0.0565    0.4113 ^ clkbuf_leaf_30_sns_clk_core/X (sg13g2_buf_16)
                       0.0146    0.0014    0.4127 ^ u_core/u_sensor_link/data_q[8]_reg/CLK (sg13g2_sdfrbpq_1)
                                 0.0500    0.4627   clock uncertainty
                                 0.0000    0.4627   clock reconvergence pessimism
                                -0.1142    0.3485   library hold time
                                           0.3485   data required time
   -------------------------------------------------------------------------------------
                                           0.3485   data required time
                                          -0.4376   data arrival time
   -------------------------------------------------------------------------------------
                                           0.0891   slack (MET)

shift, setup at slow_1p08V_125C: +1.9333 ns
-------------------------------------------

.. code-block:: text

   Startpoint: rst_n (input port clocked by clk_core)
   Endpoint: u_core/u_reg_file/mem_data[49]_reg
             (rising edge-triggered flip-flop clocked by clk_core)
   Path Group: path delay
   Path Type: max

   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                                 0.0000    0.0000 ^ input external delay
        1  244.0250    0.3980    0.2974    0.2974 ^ rst_n (in)
        2   71.6861    0.2238    0.1912    0.4886 ^ u_pad_rst_n/p2c (sg13g2_IOPadIn)
        4   83.8312    0.1572    0.3158    0.8044 ^ place24165/X (sg13g2_buf_4)
        2  212.7838    0.3465    0.4114    1.2158 ^ place24164/X (sg13g2_buf_4)
        6  222.8649    0.3612    0.5985    1.8144 ^ place24163/X (sg13g2_buf_4)
        1    5.9671    0.1301    0.2674    2.0818 v _63108_/Y (sg13g2_nand2_2)
        2   15.4500    0.0818    0.1193    2.2011 ^ _63109_/Y (sg13g2_nand2_2)
        4  192.5223    0.1581    0.1993    2.4004 ^ place22111/X (sg13g2_buf_8)
        8  505.4257    0.3623    0.4068    2.8072 ^ place22067/X (sg13g2_buf_8)
        6  131.8970    0.8298    0.9574    3.7646 ^ place22051/X (sg13g2_buf_1)
        8  113.4330    0.7185    0.8162    4.5808 ^ place22024/X (sg13g2_buf_1)
        3   27.2742    0.1858    0.4296    5.0104 ^ place22023/X (sg13g2_buf_1)
        7   73.3214    0.4687    0.4847    5.4950 ^ place22020/X (sg13g2_buf_1)
        5   39.8134    0.2607    0.4312    5.9262 ^ place22019/X (sg13g2_buf_1)
        5   37.0894    0.2430    0.3513    6.2775 ^ place22018/X (sg13g2_buf_1)
                       0.2430    0.0025    6.2801 ^ u_core/u_reg_file/mem_data[49]_reg/RESET_B (sg13g2_sdfrbpq_1)
                                           6.2801   data arrival time

                                 8.5000    8.5000   max_delay
                                -0.2867    8.2133   library recovery time
                                           8.2133   data required time
   -------------------------------------------------------------------------------------
                                           8.2133   data required time
                                          -6.2801   data arrival time
   -------------------------------------------------------------------------------------
                                           1.9333   slack (MET)

shift, hold at fast_1p32V_m40C: +0.0891 ns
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
        1   22.7959    0.0434    0.0485    0.1397 ^ u_pad_sns_data_8/p2c (sg13g2_IOPadIn)
        1   29.7348    0.0869    0.2943    0.4341 ^ hold25776/X (sg13g2_dlygate4sd3_1)
                       0.0871    0.0035    0.4376 ^ u_core/u_sensor_link/data_q[8]_reg/D (sg13g2_sdfrbpq_1)
                                           0.4376   data arrival time

                                 0.0000    0.0000   clock clk_sns (rise edge)
                                 0.0000    0.0000   clock source latency
        1  239.8960    0.1639    0.1213    0.1213 ^ sns_clk (in)
        1   54.6574    0.0791    0.0667    0.1880 ^ u_pad_sns_clk/p2c (sg13g2_IOPadIn)
        8  181.8938    0.0407    0.0914    0.2793 ^ clkbuf_0_sns_clk_core/X (sg13g2_buf_16)
        4   85.2889    0.0236    0.0755    0.3548 ^ clkbuf_3_0__f_sns_clk_core/X (sg13g2_buf_16)
        5   25.6090    0.0145    0.0565    0.4113 ^ clkbuf_leaf_30_sns_clk_core/X (sg13g2_buf_16)
                       0.0146    0.0014    0.4127 ^ u_core/u_sensor_link/data_q[8]_reg/CLK (sg13g2_sdfrbpq_1)
                                 0.0500    0.4627   clock uncertainty
                                 0.0000    0.4627   clock reconvergence pessimism
                                -0.1142    0.3485   library hold time
                                           0.3485   data required time
   -------------------------------------------------------------------------------------
                                           0.3485   data required time
                                          -0.4376   data arrival time
   -------------------------------------------------------------------------------------
                                           0.0891   slack (MET)
