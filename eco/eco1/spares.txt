# Spares used by ECO 1, written by flow/eco/eco1.tcl (make eco1-route)
spare                                kind             function                                x_um      y_um  from_um
spare_r0_c0_19_sg13g2_nor4_1         sg13g2_nor4_1    address_high                          129.12   1655.64     82.7
spare_r0_c0_17_sg13g2_o21ai_1        sg13g2_o21ai_1   address_middle                        121.44   1655.64     75.0
spare_r0_c0_16_sg13g2_a21oi_1        sg13g2_a21oi_1   address_low                           117.12   1655.64     70.7
spare_r0_c0_21_sg13g2_inv_2          sg13g2_inv_2     address_bit2_low                      132.00   1655.64     85.6
spare_r0_c0_8_sg13g2_and2_2          sg13g2_and2_2    address_upper                          96.00   1651.86     45.8
spare_r0_c0_11_sg13g2_and2_2         sg13g2_and2_2    address_lower                         105.12   1651.86     54.9
spare_r0_c0_13_sg13g2_and2_2         sg13g2_and2_2    address_match                         108.00   1651.86     57.8
spare_r0_c0_14_sg13g2_nand2_2        sg13g2_nand2_2   address_match_n                       115.68   1651.86     65.5
spare_r0_c0_18_sg13g2_nand4_1        sg13g2_nand4_1   write_access_n                        124.80   1651.86     74.6
spare_r0_c0_15_sg13g2_nor2_2         sg13g2_nor2_2    done_clear_decoded                    111.36   1655.64     64.9
spare_r0_c0_1_sg13g2_buf_4           sg13g2_buf_4     done_clear                             72.00   1651.86     21.8
spare_r0_c2_20_sg13g2_inv_2          sg13g2_inv_2     done_clear_n                          523.20   1666.98     21.3
spare_r0_c2_15_sg13g2_nor2_2         sg13g2_nor2_2    done_enable_n                         501.12   1655.64     16.2
spare_r0_c2_21_sg13g2_inv_2          sg13g2_inv_2     done_enable                           527.52   1666.98     25.7
spare_r0_c2_9_sg13g2_and2_2          sg13g2_and2_2    count_clear_6                         481.92   1666.98      5.9
spare_r0_c2_10_sg13g2_and2_2         sg13g2_and2_2    count_clear_7                         508.32   1651.86     14.4
spare_r0_c2_11_sg13g2_and2_2         sg13g2_and2_2    count_clear_8                         497.76   1655.64     19.6
spare_r0_c2_8_sg13g2_and2_2          sg13g2_and2_2    count_clear_10                        482.40   1651.86     31.1
spare_r0_c2_13_sg13g2_and2_2         sg13g2_and2_2    count_clear_5                         499.20   1651.86     48.1
spare_r0_c2_12_sg13g2_and2_2         sg13g2_and2_2    count_clear_9                         502.08   1651.86     54.7
spare_r0_c1_12_sg13g2_and2_2         sg13g2_and2_2    count_clear_14                        312.96   1659.42     83.2
spare_r0_c1_11_sg13g2_and2_2         sg13g2_and2_2    count_clear_15                        298.08   1659.42     99.5
spare_r0_c1_8_sg13g2_and2_2          sg13g2_and2_2    count_clear_2                         287.52   1651.86    130.6
spare_r1_c2_8_sg13g2_and2_2          sg13g2_and2_2    count_clear_4                         489.60   1765.26    131.8
spare_r0_c1_10_sg13g2_and2_2         sg13g2_and2_2    count_clear_13                        294.72   1659.42    134.4
spare_r1_c2_9_sg13g2_and2_2          sg13g2_and2_2    count_clear_11                        492.48   1765.26    136.2
spare_r0_c1_13_sg13g2_and2_2         sg13g2_and2_2    count_clear_1                         290.40   1663.20    142.9
spare_r0_c1_9_sg13g2_and2_2          sg13g2_and2_2    count_clear_12                        287.52   1663.20    155.1
spare_r1_c2_11_sg13g2_and2_2         sg13g2_and2_2    count_clear_3                         498.24   1769.04    167.5
spare_r0_c2_0_sg13g2_buf_4           sg13g2_buf_4     done_clear_n_0                        444.96   1651.86     35.0
spare_r0_c2_1_sg13g2_buf_4           sg13g2_buf_4     done_clear_n_1                        449.28   1651.86     47.9
spare_r0_c3_2_sg13g2_mux2_2          sg13g2_mux2_2    done_tag_next_0                       645.60   1648.08     38.6
spare_r0_c3_3_sg13g2_mux2_2          sg13g2_mux2_2    done_tag_next_5                       650.88   1648.08     47.7
spare_r0_c3_4_sg13g2_mux2_2          sg13g2_mux2_2    done_tag_next_7                       660.96   1648.08     58.7
spare_r0_c3_7_sg13g2_mux2_2          sg13g2_mux2_2    done_tag_next_6                       677.28   1659.42     67.9
spare_r0_c2_3_sg13g2_mux2_2          sg13g2_mux2_2    count_next_0                          456.96   1655.64     73.5
spare_r0_c3_6_sg13g2_mux2_2          sg13g2_mux2_2    done_tag_next_4                       675.36   1651.86     74.7
spare_r0_c3_5_sg13g2_mux2_2          sg13g2_mux2_2    done_tag_next_3                       678.24   1655.64     78.5
spare_r0_c2_6_sg13g2_mux2_2          sg13g2_mux2_2    done_status_next_2                    490.56   1655.64    106.0
spare_r0_c2_7_sg13g2_mux2_2          sg13g2_mux2_2    done_status_next_0                    485.28   1651.86    123.4
spare_r0_c2_5_sg13g2_mux2_2          sg13g2_mux2_2    done_status_next_1                    469.44   1655.64    141.5
spare_r0_c2_4_sg13g2_mux2_2          sg13g2_mux2_2    done_tag_next_1                       463.68   1655.64    149.7
spare_r0_c2_2_sg13g2_mux2_2          sg13g2_mux2_2    done_tag_next_2                       452.64   1663.20    171.1
spare_r0_c3_0_sg13g2_buf_4           sg13g2_buf_4     completion_0                          637.92   1648.08     81.0
spare_r0_c3_1_sg13g2_buf_4           sg13g2_buf_4     completion_1                          641.76   1648.08     37.5
