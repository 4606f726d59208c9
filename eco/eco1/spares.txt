# Spares used by ECO 1, written by flow/eco/eco1.tcl (make eco1-route)
spare                                kind             function                                x_um      y_um  from_um
spare_r0_c1_16_sg13g2_a21oi_1        sg13g2_a21oi_1   address_low                           310.56   1651.86     66.6
spare_r0_c1_21_sg13g2_inv_2          sg13g2_inv_2     address_bit2_low                      329.28   1659.42     55.5
spare_r0_c1_12_sg13g2_and2_2         sg13g2_and2_2    address_low_set                       312.96   1659.42     71.8
spare_r0_c1_11_sg13g2_and2_2         sg13g2_and2_2    address_east                          298.08   1659.42     86.7
spare_r0_c0_19_sg13g2_nor4_1         sg13g2_nor4_1    address_high                          129.12   1655.64    131.9
spare_r0_c0_16_sg13g2_a21oi_1        sg13g2_a21oi_1   address_middle                        117.12   1655.64    119.9
spare_r0_c0_8_sg13g2_and2_2          sg13g2_and2_2    address_west                           96.00   1651.86     95.0
spare_r0_c0_14_sg13g2_nand2_2        sg13g2_nand2_2   address_match_n                       115.68   1651.86    114.7
spare_r0_c0_18_sg13g2_nand4_1        sg13g2_nand4_1   write_access_n                        124.80   1651.86    123.8
spare_r0_c0_15_sg13g2_nor2_2         sg13g2_nor2_2    done_clear_decoded                    111.36   1655.64    114.1
spare_r0_c0_0_sg13g2_buf_4           sg13g2_buf_4     done_clear                             62.40   1655.64     65.2
spare_r0_c2_20_sg13g2_inv_2          sg13g2_inv_2     done_clear_n                          523.20   1666.98     21.3
spare_r0_c2_15_sg13g2_nor2_2         sg13g2_nor2_2    done_enable_n                         501.12   1655.64     16.2
spare_r0_c2_21_sg13g2_inv_2          sg13g2_inv_2     done_enable                           527.52   1666.98     25.7
spare_r0_c2_8_sg13g2_and2_2          sg13g2_and2_2    count_clear_12                        482.40   1651.86     69.6
spare_r0_c2_9_sg13g2_and2_2          sg13g2_and2_2    count_clear_13                        481.92   1666.98     71.3
spare_r0_c2_13_sg13g2_and2_2         sg13g2_and2_2    count_clear_3                         499.20   1651.86     62.2
spare_r0_c2_11_sg13g2_and2_2         sg13g2_and2_2    count_clear_11                        497.76   1655.64     73.9
spare_r0_c2_12_sg13g2_and2_2         sg13g2_and2_2    count_clear_4                         502.08   1651.86     65.3
spare_r0_c2_10_sg13g2_and2_2         sg13g2_and2_2    count_clear_1                         508.32   1651.86    105.8
spare_r0_c1_8_sg13g2_and2_2          sg13g2_and2_2    count_clear_2                         287.52   1651.86    130.6
spare_r1_c2_13_sg13g2_and2_2         sg13g2_and2_2    count_clear_7                         513.12   1769.04    107.6
spare_r1_c2_11_sg13g2_and2_2         sg13g2_and2_2    count_clear_9                         498.24   1769.04    126.9
spare_r1_c2_8_sg13g2_and2_2          sg13g2_and2_2    count_clear_10                        489.60   1765.26    102.1
spare_r1_c2_9_sg13g2_and2_2          sg13g2_and2_2    count_clear_5                         492.48   1765.26    128.8
spare_r1_c2_10_sg13g2_and2_2         sg13g2_and2_2    count_clear_6                         504.00   1769.04    122.5
spare_r1_c2_12_sg13g2_and2_2         sg13g2_and2_2    count_clear_8                         506.88   1769.04    102.9
spare_r0_c1_10_sg13g2_and2_2         sg13g2_and2_2    count_clear_15                        294.72   1659.42    102.8
spare_r0_c1_13_sg13g2_and2_2         sg13g2_and2_2    count_clear_14                        290.40   1663.20    109.5
spare_r0_c2_0_sg13g2_buf_4           sg13g2_buf_4     done_clear_n_0                        444.96   1651.86     35.0
spare_r0_c2_1_sg13g2_buf_4           sg13g2_buf_4     done_clear_n_1                        449.28   1651.86     47.9
spare_r0_c2_3_sg13g2_mux2_2          sg13g2_mux2_2    count_next_0                          456.96   1655.64     73.5
spare_r0_c3_2_sg13g2_mux2_2          sg13g2_mux2_2    done_status_next_1                    645.60   1648.08     75.8
spare_r0_c3_3_sg13g2_mux2_2          sg13g2_mux2_2    done_status_next_0                    650.88   1648.08     65.4
spare_r0_c3_4_sg13g2_mux2_2          sg13g2_mux2_2    done_tag_next_7                       660.96   1648.08     58.7
spare_r0_c3_6_sg13g2_mux2_2          sg13g2_mux2_2    done_tag_next_0                       675.36   1651.86     72.1
spare_r0_c3_5_sg13g2_mux2_2          sg13g2_mux2_2    done_tag_next_4                       678.24   1655.64     81.3
spare_r0_c3_7_sg13g2_mux2_2          sg13g2_mux2_2    done_tag_next_5                       677.28   1659.42     67.0
spare_r0_c2_6_sg13g2_mux2_2          sg13g2_mux2_2    done_tag_next_2                       490.56   1655.64    125.7
spare_r0_c2_7_sg13g2_mux2_2          sg13g2_mux2_2    done_tag_next_1                       485.28   1651.86    124.3
spare_r0_c2_5_sg13g2_mux2_2          sg13g2_mux2_2    done_tag_next_3                       469.44   1655.64    133.6
spare_r1_c3_2_sg13g2_mux2_2          sg13g2_mux2_2    done_tag_next_6                       648.96   1765.26    134.6
spare_r0_c2_4_sg13g2_mux2_2          sg13g2_mux2_2    done_status_next_2                    463.68   1655.64    132.9
spare_r0_c3_0_sg13g2_buf_4           sg13g2_buf_4     completion_0                          637.92   1648.08     81.0
spare_r0_c3_1_sg13g2_buf_4           sg13g2_buf_4     completion_1                          641.76   1648.08     37.5
