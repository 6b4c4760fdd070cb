module kladno_chip (clk_core, clk_sample, spi_sck, d, q);
 input clk_core;
 input clk_sample;
 input spi_sck;
 input d;
 output q;
 wire core_clk;
 wire sample_clk;
 wire spi_clk;
 wire leaf_clk;
 wire gated_clk;
 wire enable;
 wire core_d;
 wire core_q;
 wire \u_core.u_lanes.g_lane[0].word ;

 sg13g2_IOPadIn u_pad_clk_core (.p2c(core_clk), .pad(clk_core));
 sg13g2_IOPadIn u_pad_clk_sample (.p2c(sample_clk), .pad(clk_sample));
 sg13g2_IOPadIn u_pad_spi_sck (.p2c(spi_clk), .pad(spi_sck));
 sg13g2_IOPadIn u_pad_d (.p2c(core_d), .pad(d));
 sg13g2_IOPadOut4mA u_pad_q (.c2p(core_q), .pad(q));
 sg13g2_buf_16 clkbuf_0_core_clk (.A(core_clk), .X(leaf_clk));
 sg13g2_slgcp_1 \u_core.u_lanes.g_lane[0].u_lane_gate.u_cell  (.GATE(enable), .SCE(core_d), .CLK(leaf_clk), .GCLK(gated_clk));
 sg13g2_sdfrbpq_1 \u_core.u_lanes.enable$_DFF_PN0_  (.Q(enable), .CLK(leaf_clk), .RESET_B(core_d), .SCD(core_d), .SCE(core_d), .D(core_d));
 sg13g2_inv_1 _00001_ (.A(core_d), .Y(\u_core.u_lanes.g_lane[0].word ));
 sg13g2_sdfrbpq_1 \u_core.u_lanes.g_lane[0].u_lane.word$_DFF_PN0_  (.Q(core_q), .CLK(gated_clk), .RESET_B(core_d), .SCD(core_d), .SCE(core_d), .D(\u_core.u_lanes.g_lane[0].word ));
endmodule
