module kladno_chip (clk_core,
    clk_sample,
    test_mode);
 input clk_core;
 input clk_sample;
 input test_mode;

 wire core_clk_core;
 wire core_clk_sample;
 wire core_test_mode;
 wire core_clk_buffered;
 wire core_clk_inverted;
 wire lane_clk;
 wire lane_clk_buffered;
 wire sample_clk;
 wire enable;
 wire tie_high;
 wire tie_low;
 wire [7:0] state;

 sg13g2_IOPadIn u_pad_clk_core (.pad(clk_core),
    .p2c(core_clk_core));
 sg13g2_IOPadIn u_pad_clk_sample (.pad(clk_sample),
    .p2c(core_clk_sample));
 sg13g2_IOPadIn u_pad_test_mode (.pad(test_mode),
    .p2c(core_test_mode));
 sg13g2_tiehi tie_1 (.L_HI(tie_high));
 sg13g2_tielo tie_0 (.L_LO(tie_low));

 sg13g2_slgcp_1 \u_core.u_lane_gate.u_cell  (.GATE(enable),
    .SCE(core_test_mode),
    .CLK(core_clk_core),
    .GCLK(lane_clk));
 sg13g2_buf_2 clkbuf_lane (.A(lane_clk),
    .X(lane_clk_buffered));
 sg13g2_slgcp_1 \u_core.u_capture_gate.u_cell  (.GATE(enable),
    .SCE(core_test_mode),
    .CLK(core_clk_sample),
    .GCLK(sample_clk));
 sg13g2_buf_4 clkbuf_core (.A(core_clk_core),
    .X(core_clk_buffered));
 sg13g2_inv_2 clkinv_core (.A(core_clk_buffered),
    .Y(core_clk_inverted));

 sg13g2_dfrbpq_1 \u_core.enable_reg  (.RESET_B(tie_high),
    .D(tie_high),
    .Q(enable),
    .CLK(core_clk_buffered));
 sg13g2_dfrbpq_1 \u_core.state_reg[0]  (.RESET_B(tie_high),
    .D(tie_low),
    .Q(state[0]),
    .CLK(lane_clk_buffered));
 sg13g2_dfrbpq_1 \u_core.state_reg[1]  (.RESET_B(tie_high),
    .D(state[0]),
    .Q(state[1]),
    .CLK(lane_clk));
 sg13g2_dfrbpq_1 \u_core.state_reg[2]  (.RESET_B(tie_high),
    .D(state[1]),
    .Q(state[2]),
    .CLK(core_clk_core));
 sg13g2_dfrbpq_1 \u_core.state_reg[3]  (.RESET_B(tie_high),
    .D(state[2]),
    .Q(state[3]),
    .CLK(core_clk_buffered));
 sg13g2_dfrbpq_1 \u_core.state_reg[4]  (.RESET_B(tie_high),
    .D(state[3]),
    .Q(state[4]),
    .CLK(core_clk_inverted));
 sg13g2_dfrbpq_1 \u_core.state_reg[5]  (.RESET_B(tie_high),
    .D(state[4]),
    .Q(state[5]),
    .CLK(sample_clk));
 sg13g2_dfrbpq_1 \u_core.state_reg[6]  (.RESET_B(tie_high),
    .D(state[5]),
    .Q(state[6]),
    .CLK(core_clk_sample));
endmodule
