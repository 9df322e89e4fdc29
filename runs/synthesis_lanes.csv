lanes,cell,count,area_um2
2,RM_IHPSG13_1P_256x32_c2_bm_bist,2,98977.000
2,RM_IHPSG13_1P_256x48_c2_bm_bist,8,566799.125
2,sg13g2_a21o_1,911,11570.429
2,sg13g2_a21o_2,119,1727.309
2,sg13g2_a21oi_1,2729,24757.487
2,sg13g2_a21oi_2,80,1161.216
2,sg13g2_a221oi_1,594,8622.029
2,sg13g2_a22oi_1,5309,57595.219
2,sg13g2_and2_1,863,7829.136
2,sg13g2_and2_2,69,751.162
2,sg13g2_and3_1,52,660.442
2,sg13g2_and3_2,62,787.450
2,sg13g2_and4_1,27,391.910
2,sg13g2_buf_1,253,1836.173
2,sg13g2_buf_2,1540,13970.879
2,sg13g2_buf_4,261,3788.467
2,sg13g2_buf_8,3,70.762
2,sg13g2_dfrbpq_1,4397,215403.754
2,sg13g2_dfrbpq_2,102,5181.926
2,sg13g2_inv_1,4001,21778.244
2,sg13g2_inv_16,1,34.474
2,sg13g2_inv_2,494,3585.254
2,sg13g2_inv_4,77,838.253
2,sg13g2_inv_8,36,653.184
2,sg13g2_mux2_1,2,36.288
2,sg13g2_mux2_2,3,59.875
2,sg13g2_nand2_1,4137,30024.690
2,sg13g2_nand2_2,146,1589.414
2,sg13g2_nand2b_1,1546,14025.311
2,sg13g2_nand2b_2,41,595.123
2,sg13g2_nand3_1,334,3030.048
2,sg13g2_nand3b_1,38,482.630
2,sg13g2_nand4_1,168,1828.915
2,sg13g2_nor2_1,3154,22890.470
2,sg13g2_nor2_2,48,522.547
2,sg13g2_nor2b_1,1388,12591.935
2,sg13g2_nor2b_2,31,393.725
2,sg13g2_nor3_1,234,2122.848
2,sg13g2_nor3_2,1,16.330
2,sg13g2_nor4_1,90,979.776
2,sg13g2_o21ai_1,5108,46339.774
2,sg13g2_or2_1,561,5089.392
2,sg13g2_or2_2,44,479.002
2,sg13g2_or3_1,23,292.118
2,sg13g2_or3_2,1,14.515
2,sg13g2_or4_1,5,72.576
2,sg13g2_slgcp_1,8,246.758
2,sg13g2_tiehi,1,7.258
2,sg13g2_tielo,1,7.258
2,sg13g2_xnor2_1,2320,33675.263
2,sg13g2_xor2_1,1011,14674.867
3,RM_IHPSG13_1P_256x32_c2_bm_bist,2,98977.000
3,RM_IHPSG13_1P_256x48_c2_bm_bist,8,566799.125
3,sg13g2_a21o_1,1022,12980.218
3,sg13g2_a21o_2,113,1640.218
3,sg13g2_a21oi_1,3247,29456.783
3,sg13g2_a21oi_2,104,1509.581
3,sg13g2_a221oi_1,675,9797.760
3,sg13g2_a22oi_1,5804,62965.277
3,sg13g2_and2_1,1078,9779.616
3,sg13g2_and2_2,128,1393.459
3,sg13g2_and3_1,48,609.638
3,sg13g2_and3_2,21,266.717
3,sg13g2_and4_1,35,508.032
3,sg13g2_and4_2,1,16.330
3,sg13g2_buf_1,281,2039.386
3,sg13g2_buf_2,1597,14487.983
3,sg13g2_buf_4,160,2322.432
3,sg13g2_buf_8,4,94.349
3,sg13g2_dfrbpq_1,4613,225985.335
3,sg13g2_dfrbpq_2,70,3556.224
3,sg13g2_inv_1,5311,28908.836
3,sg13g2_inv_16,4,137.894
3,sg13g2_inv_2,491,3563.482
3,sg13g2_inv_4,121,1317.254
3,sg13g2_inv_8,25,453.600
3,sg13g2_mux2_1,4,72.576
3,sg13g2_nand2_1,4807,34887.282
3,sg13g2_nand2_2,191,2079.302
3,sg13g2_nand2b_1,2220,20139.839
3,sg13g2_nand2b_2,64,928.973
3,sg13g2_nand3_1,285,2585.520
3,sg13g2_nand3b_1,44,558.835
3,sg13g2_nand4_1,219,2384.122
3,sg13g2_nor2_1,3741,27150.681
3,sg13g2_nor2_2,71,772.934
3,sg13g2_nor2b_1,1530,13880.159
3,sg13g2_nor2b_2,45,571.536
3,sg13g2_nor3_1,228,2068.416
3,sg13g2_nor3_2,2,32.659
3,sg13g2_nor4_1,91,990.662
3,sg13g2_o21ai_1,5971,54168.909
3,sg13g2_or2_1,692,6277.824
3,sg13g2_or2_2,33,359.251
3,sg13g2_or3_1,22,279.418
3,sg13g2_or3_2,1,14.515
3,sg13g2_or4_1,9,130.637
3,sg13g2_slgcp_1,8,246.758
3,sg13g2_tiehi,1,7.258
3,sg13g2_tielo,1,7.258
3,sg13g2_xnor2_1,2764,40120.012
3,sg13g2_xor2_1,1591,23093.683
4,RM_IHPSG13_1P_256x32_c2_bm_bist,2,98977.000
4,RM_IHPSG13_1P_256x48_c2_bm_bist,8,566799.125
4,sg13g2_a21o_1,1153,14644.022
4,sg13g2_a21o_2,111,1611.187
4,sg13g2_a21oi_1,3875,35153.998
4,sg13g2_a21oi_2,142,2061.158
4,sg13g2_a221oi_1,874,12686.285
4,sg13g2_a22oi_1,6307,68422.123
4,sg13g2_and2_1,1220,11067.839
4,sg13g2_and2_2,89,968.890
4,sg13g2_and3_1,110,1397.088
4,sg13g2_and3_2,29,368.323
4,sg13g2_and4_1,9,130.637
4,sg13g2_buf_1,269,1952.294
4,sg13g2_buf_2,1722,15621.983
4,sg13g2_buf_4,226,3280.435
4,sg13g2_buf_8,3,70.762
4,sg13g2_dfrbpq_1,4799,235097.251
4,sg13g2_dfrbpq_2,73,3708.634
4,sg13g2_inv_1,5752,31309.287
4,sg13g2_inv_16,3,103.421
4,sg13g2_inv_2,541,3926.362
4,sg13g2_inv_4,94,1023.322
4,sg13g2_inv_8,32,580.608
4,sg13g2_mux2_1,5,90.720
4,sg13g2_mux2_2,3,59.875
4,sg13g2_nand2_1,5481,39778.905
4,sg13g2_nand2_2,175,1905.120
4,sg13g2_nand2b_1,2760,25038.719
4,sg13g2_nand2b_2,69,1001.549
4,sg13g2_nand3_1,515,4672.080
4,sg13g2_nand3b_1,62,787.450
4,sg13g2_nand4_1,65,707.616
4,sg13g2_nor2_1,4568,33152.716
4,sg13g2_nor2_2,38,413.683
4,sg13g2_nor2b_1,1726,15658.271
4,sg13g2_nor2b_2,46,584.237
4,sg13g2_nor3_1,231,2095.632
4,sg13g2_nor3_2,2,32.659
4,sg13g2_nor4_1,96,1045.094
4,sg13g2_o21ai_1,6560,59512.317
4,sg13g2_or2_1,835,7575.120
4,sg13g2_or2_2,32,348.365
4,sg13g2_or3_1,26,330.221
4,sg13g2_or3_2,1,14.515
4,sg13g2_or4_1,12,174.182
4,sg13g2_slgcp_1,8,246.758
4,sg13g2_tiehi,1,7.258
4,sg13g2_tielo,1,7.258
4,sg13g2_xnor2_1,3210,46593.791
4,sg13g2_xor2_1,1890,27433.727
