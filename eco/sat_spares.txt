# Spare cells that release 1.4 uses, with the net of each signal pin (tie: the island's tie).
# Written from the change that eco/sat_flag.tcl builds; the script stops if what it builds differs.
spare_i01_buf_2_0 A=sat_clamp_repeated_1 X=sat_clamp_repeated_2
spare_i02_buf_2_0 A=u_bins.clamp X=sat_clamp_repeated_1
spare_i02_inv_1_0 A=net17202 Y=sat_later_slot
spare_i02_nand2_1_0 A=u_bins.rmw_pipe\[4\] B=sat_later_slot Y=sat_write_later_n
spare_i08_a21oi_1_0 A1=u_regs.sat A2=sat_accept_n B1=sat_clamp_repeated_2 Y=sat_hold_n
spare_i08_inv_1_0 A=sat_read_n Y=sat_read
spare_i08_inv_1_1 A=_00801_ Y=sat_start_command
spare_i08_mux2_1_0 A0=_30765_ A1=u_regs.sat S=sat_read X=sat_rdata7
spare_i08_nand2_1_0 A=net17409 B=_30459_ Y=sat_read_n
spare_i08_nand2_1_1 A=sat_start_command B=_00796_ Y=sat_accept_n
spare_i08_nor2_1_0 A=net14970 B=sat_hold_n Y=sat_next
spare_i08_sdfrbpq_1_0 CLK=clknet_leaf_122_core_clk D=sat_next Q=u_regs.sat RESET_B=tie SCD=u_regs.req_wdata_q\[13\] SCE=net12739
spare_i16_a21oi_1_0 A1=_04728_ A2=_04637_ B1=sat_carry01 Y=sat_carry23_only
spare_i16_buf_1_0 A=u_bins.clamp X=sat_clamp_scan
spare_i16_inv_1_0 A=_04948_ Y=sat_carry1_top_any_n
spare_i16_mux2_1_0 A0=sat_carry1_top_both_n A1=sat_carry1_top_any_n S=u_bins.sample_word\[31\] X=sat_carry1_n
spare_i16_nand2_1_0 A=net10949 B=_04947_ Y=sat_carry1_top_both_n
spare_i16_nand2_1_1 A=_04658_ B=sat_carry1_n Y=sat_carry01
spare_i16_nor2_1_0 A=sat_carry01 B=sat_carry23_only Y=sat_carry_none
spare_i16_nor2_1_1 A=sat_carry_none B=sat_write_later_n Y=sat_clamp_next
spare_i16_sdfrbpq_1_0 CLK=clknet_leaf_301_core_clk D=sat_clamp_next Q=u_bins.clamp RESET_B=tie SCD=u_bins.capture\[2\]\[19\] SCE=net16731
