module kladno_chip (clk_core, clk_sample, irq, rst_n, scan_en, spi_cs_n, spi_miso, spi_mosi, spi_sck,
    test_mode, sample_i, sample_q, scan_in, scan_out);
 input clk_core;
 input clk_sample;
 output irq;
 input rst_n;
 input scan_en;
 input spi_cs_n;
 output spi_miso;
 input spi_mosi;
 input spi_sck;
 input test_mode;
 input [1:0] sample_i;
 input [1:0] sample_q;
 input [7:0] scan_in;
 output [7:0] scan_out;

 wire core_clk_core;
 wire core_clk_sample;
 wire core_spi_sck;
 wire core_rst_n;
 wire core_scan_en;
 wire core_test_mode;
 wire tie_low;
 wire clk_core_b1;
 wire clk_core_b2;
 wire clk_core_b3;
 wire clk_core_b4;
 wire clk_spi_n;
 wire \core_scan_in[0] ;
 wire \core_scan_out[0] ;
 wire \core_scan_in[1] ;
 wire \core_scan_out[1] ;
 wire \core_scan_in[2] ;
 wire \core_scan_out[2] ;
 wire \core_scan_in[3] ;
 wire \core_scan_out[3] ;
 wire \core_scan_in[4] ;
 wire \core_scan_out[4] ;
 wire \core_scan_in[5] ;
 wire \core_scan_out[5] ;
 wire \core_scan_in[6] ;
 wire \core_scan_out[6] ;
 wire \core_scan_in[7] ;
 wire \core_scan_out[7] ;
 wire \u_core.chain0_stage[0] ;
 wire \u_core.chain0_stage[1] ;
 wire \u_core.chain0_stage[2] ;
 wire \u_core.chain0_stage[3] ;
 wire \u_core.chain1_stage[0] ;
 wire \u_core.chain1_stage[1] ;
 wire \u_core.chain2_stage[0] ;
 wire \u_core.chain2_stage[1] ;
 wire \u_core.chain2_stage[2] ;
 wire \u_core.chain3_stage[0] ;
 wire \u_core.chain3_stage[1] ;
 wire \u_core.chain3_stage[2] ;
 wire \u_core.chain4_stage[0] ;
 wire \u_core.chain4_stage[1] ;
 wire \u_core.chain5_stage[0] ;
 wire \u_core.chain5_stage[1] ;
 wire \u_core.chain6_stage[0] ;
 wire \u_core.chain6_stage[1] ;
 wire \u_core.chain6_stage[2] ;
 wire \u_core.chain7_stage[0] ;
 wire \u_core.chain7_stage[1] ;
 wire \u_core.chain7_stage[2] ;
 wire \u_core.chain7_stage[3] ;

 sg13g2_IOPadIn u_pad_clk_core (.pad(clk_core),
    .p2c(core_clk_core));
 sg13g2_IOPadIn u_pad_clk_sample (.pad(clk_sample),
    .p2c(core_clk_sample));
 sg13g2_IOPadIn u_pad_spi_sck (.pad(spi_sck),
    .p2c(core_spi_sck));
 sg13g2_IOPadIn u_pad_rst_n (.pad(rst_n),
    .p2c(core_rst_n));
 sg13g2_IOPadIn u_pad_scan_en (.pad(scan_en),
    .p2c(core_scan_en));
 sg13g2_IOPadIn u_pad_test_mode (.pad(test_mode),
    .p2c(core_test_mode));
 sg13g2_IOPadIn u_pad_scan_in0 (.pad(scan_in[0]),
    .p2c(\core_scan_in[0] ));
 sg13g2_IOPadIn u_pad_scan_in1 (.pad(scan_in[1]),
    .p2c(\core_scan_in[1] ));
 sg13g2_IOPadIn u_pad_scan_in2 (.pad(scan_in[2]),
    .p2c(\core_scan_in[2] ));
 sg13g2_IOPadIn u_pad_scan_in3 (.pad(scan_in[3]),
    .p2c(\core_scan_in[3] ));
 sg13g2_IOPadIn u_pad_scan_in4 (.pad(scan_in[4]),
    .p2c(\core_scan_in[4] ));
 sg13g2_IOPadIn u_pad_scan_in5 (.pad(scan_in[5]),
    .p2c(\core_scan_in[5] ));
 sg13g2_IOPadIn u_pad_scan_in6 (.pad(scan_in[6]),
    .p2c(\core_scan_in[6] ));
 sg13g2_IOPadIn u_pad_scan_in7 (.pad(scan_in[7]),
    .p2c(\core_scan_in[7] ));
 sg13g2_IOPadOut4mA u_pad_scan_out0 (.pad(scan_out[0]),
    .c2p(\core_scan_out[0] ));
 sg13g2_IOPadOut4mA u_pad_scan_out1 (.pad(scan_out[1]),
    .c2p(\core_scan_out[1] ));
 sg13g2_IOPadOut4mA u_pad_scan_out2 (.pad(scan_out[2]),
    .c2p(\core_scan_out[2] ));
 sg13g2_IOPadOut4mA u_pad_scan_out3 (.pad(scan_out[3]),
    .c2p(\core_scan_out[3] ));
 sg13g2_IOPadOut4mA u_pad_scan_out4 (.pad(scan_out[4]),
    .c2p(\core_scan_out[4] ));
 sg13g2_IOPadOut4mA u_pad_scan_out5 (.pad(scan_out[5]),
    .c2p(\core_scan_out[5] ));
 sg13g2_IOPadOut4mA u_pad_scan_out6 (.pad(scan_out[6]),
    .c2p(\core_scan_out[6] ));
 sg13g2_IOPadOut4mA u_pad_scan_out7 (.pad(scan_out[7]),
    .c2p(\core_scan_out[7] ));
 sg13g2_tielo tie_0 (.L_LO(tie_low));
 sg13g2_buf_1 clkbuf_1 (.A(core_clk_core),
    .X(clk_core_b1));
 sg13g2_buf_1 clkbuf_2 (.A(clk_core_b1),
    .X(clk_core_b2));
 sg13g2_buf_1 clkbuf_3 (.A(clk_core_b2),
    .X(clk_core_b3));
 sg13g2_buf_1 clkbuf_4 (.A(clk_core_b3),
    .X(clk_core_b4));
 sg13g2_inv_1 clkinv_spi (.A(core_spi_sck),
    .Y(clk_spi_n));
 sg13g2_sdfrbpq_1 \u_core.chain0_stage[0]$_DFF_PN0_  (.RESET_B(core_rst_n),
    .D(tie_low),
    .SCD(\core_scan_in[0] ),
    .SCE(core_scan_en),
    .Q(\u_core.chain0_stage[0] ),
    .CLK(clk_core_b4));
 sg13g2_sdfrbpq_1 \u_core.chain0_stage[1]$_DFF_PN0_  (.RESET_B(core_rst_n),
    .D(tie_low),
    .SCD(\u_core.chain0_stage[0] ),
    .SCE(core_scan_en),
    .Q(\u_core.chain0_stage[1] ),
    .CLK(core_clk_core));
 sg13g2_sdfrbpq_1 \u_core.chain0_stage[2]$_DFF_PN0_  (.RESET_B(core_rst_n),
    .D(tie_low),
    .SCD(\u_core.chain0_stage[1] ),
    .SCE(core_scan_en),
    .Q(\u_core.chain0_stage[2] ),
    .CLK(clk_core_b2));
 sg13g2_sdfrbpq_1 \u_core.chain0_stage[3]$_DFF_PN0_  (.RESET_B(core_rst_n),
    .D(tie_low),
    .SCD(\u_core.chain0_stage[2] ),
    .SCE(core_scan_en),
    .Q(\u_core.chain0_stage[3] ),
    .CLK(clk_core_b1));
 sg13g2_buf_1 scan_out_buf0 (.A(\u_core.chain0_stage[3] ),
    .X(\core_scan_out[0] ));
 sg13g2_sdfrbpq_1 \u_core.chain1_stage[0]$_DFF_PN0_  (.RESET_B(core_rst_n),
    .D(tie_low),
    .SCD(\core_scan_in[1] ),
    .SCE(core_scan_en),
    .Q(\u_core.chain1_stage[0] ),
    .CLK(core_clk_core));
 sg13g2_sdfrbpq_1 \u_core.chain1_stage[1]$_DFF_PN0_  (.RESET_B(core_rst_n),
    .D(tie_low),
    .SCD(\u_core.chain1_stage[0] ),
    .SCE(core_scan_en),
    .Q(\u_core.chain1_stage[1] ),
    .CLK(clk_core_b1));
 sg13g2_buf_1 scan_out_buf1 (.A(\u_core.chain1_stage[1] ),
    .X(\core_scan_out[1] ));
 sg13g2_sdfrbpq_1 \u_core.chain2_stage[0]$_DFF_PN0_  (.RESET_B(core_rst_n),
    .D(tie_low),
    .SCD(\core_scan_in[2] ),
    .SCE(core_scan_en),
    .Q(\u_core.chain2_stage[0] ),
    .CLK(clk_core_b2));
 sg13g2_sdfrbpq_1 \u_core.chain2_stage[1]$_DFF_PN0_  (.RESET_B(core_rst_n),
    .D(tie_low),
    .SCD(\u_core.chain2_stage[0] ),
    .SCE(core_scan_en),
    .Q(\u_core.chain2_stage[1] ),
    .CLK(clk_core_b3));
 sg13g2_sdfrbpq_1 \u_core.chain2_stage[2]$_DFF_PN0_  (.RESET_B(core_rst_n),
    .D(tie_low),
    .SCD(\u_core.chain2_stage[1] ),
    .SCE(core_scan_en),
    .Q(\u_core.chain2_stage[2] ),
    .CLK(core_clk_core));
 sg13g2_buf_1 scan_out_buf2 (.A(\u_core.chain2_stage[2] ),
    .X(\core_scan_out[2] ));
 sg13g2_sdfrbpq_1 \u_core.chain3_stage[0]$_DFF_PN0_  (.RESET_B(core_rst_n),
    .D(tie_low),
    .SCD(\core_scan_in[3] ),
    .SCE(core_scan_en),
    .Q(\u_core.chain3_stage[0] ),
    .CLK(clk_core_b1));
 sg13g2_sdfrbpq_1 \u_core.chain3_stage[1]$_DFF_PN0_  (.RESET_B(core_rst_n),
    .D(tie_low),
    .SCD(\u_core.chain3_stage[0] ),
    .SCE(core_scan_en),
    .Q(\u_core.chain3_stage[1] ),
    .CLK(clk_core_b4));
 sg13g2_sdfrbpq_1 \u_core.chain3_stage[2]$_DFF_PN0_  (.RESET_B(core_rst_n),
    .D(tie_low),
    .SCD(\u_core.chain3_stage[1] ),
    .SCE(core_scan_en),
    .Q(\u_core.chain3_stage[2] ),
    .CLK(clk_core_b2));
 sg13g2_buf_1 scan_out_buf3 (.A(\u_core.chain3_stage[2] ),
    .X(\core_scan_out[3] ));
 sg13g2_sdfrbpq_1 \u_core.chain4_stage[0]$_DFF_PN0_  (.RESET_B(core_rst_n),
    .D(tie_low),
    .SCD(\core_scan_in[4] ),
    .SCE(core_scan_en),
    .Q(\u_core.chain4_stage[0] ),
    .CLK(clk_core_b3));
 sg13g2_sdfrbpq_1 \u_core.chain4_stage[1]$_DFF_PN0_  (.RESET_B(core_rst_n),
    .D(tie_low),
    .SCD(\u_core.chain4_stage[0] ),
    .SCE(core_scan_en),
    .Q(\u_core.chain4_stage[1] ),
    .CLK(core_clk_core));
 sg13g2_buf_1 scan_out_buf4 (.A(\u_core.chain4_stage[1] ),
    .X(\core_scan_out[4] ));
 sg13g2_sdfrbpq_1 \u_core.chain5_stage[0]$_DFF_PN0_  (.RESET_B(core_rst_n),
    .D(tie_low),
    .SCD(\core_scan_in[5] ),
    .SCE(core_scan_en),
    .Q(\u_core.chain5_stage[0] ),
    .CLK(clk_core_b4));
 sg13g2_sdfrbpq_1 \u_core.chain5_stage[1]$_DFF_PN0_  (.RESET_B(core_rst_n),
    .D(tie_low),
    .SCD(\u_core.chain5_stage[0] ),
    .SCE(core_scan_en),
    .Q(\u_core.chain5_stage[1] ),
    .CLK(clk_core_b2));
 sg13g2_buf_1 scan_out_buf5 (.A(\u_core.chain5_stage[1] ),
    .X(\core_scan_out[5] ));
 sg13g2_sdfrbpq_1 \u_core.chain6_stage[0]$_DFF_PN0_  (.RESET_B(core_rst_n),
    .D(tie_low),
    .SCD(\core_scan_in[6] ),
    .SCE(core_scan_en),
    .Q(\u_core.chain6_stage[0] ),
    .CLK(core_clk_sample));
 sg13g2_sdfrbpq_1 \u_core.chain6_stage[1]$_DFF_PN0_  (.RESET_B(core_rst_n),
    .D(tie_low),
    .SCD(\u_core.chain6_stage[0] ),
    .SCE(core_scan_en),
    .Q(\u_core.chain6_stage[1] ),
    .CLK(core_clk_sample));
 sg13g2_sdfrbpq_1 \u_core.chain6_stage[2]$_DFF_PN0_  (.RESET_B(core_rst_n),
    .D(tie_low),
    .SCD(\u_core.chain6_stage[1] ),
    .SCE(core_scan_en),
    .Q(\u_core.chain6_stage[2] ),
    .CLK(core_clk_sample));
 sg13g2_buf_1 scan_out_buf6 (.A(\u_core.chain6_stage[2] ),
    .X(\core_scan_out[6] ));
 sg13g2_sdfrbpq_1 \u_core.chain7_stage[0]$_DFF_PN0_  (.RESET_B(core_rst_n),
    .D(tie_low),
    .SCD(\core_scan_in[7] ),
    .SCE(core_scan_en),
    .Q(\u_core.chain7_stage[0] ),
    .CLK(clk_spi_n));
 sg13g2_sdfrbpq_1 \u_core.chain7_stage[1]$_DFF_PN0_  (.RESET_B(core_rst_n),
    .D(tie_low),
    .SCD(\u_core.chain7_stage[0] ),
    .SCE(core_scan_en),
    .Q(\u_core.chain7_stage[1] ),
    .CLK(clk_spi_n));
 sg13g2_sdfrbpq_1 \u_core.chain7_stage[2]$_DFF_PN0_  (.RESET_B(core_rst_n),
    .D(tie_low),
    .SCD(\u_core.chain7_stage[1] ),
    .SCE(core_scan_en),
    .Q(\u_core.chain7_stage[2] ),
    .CLK(core_spi_sck));
 sg13g2_sdfrbpq_1 \u_core.chain7_stage[3]$_DFF_PN0_  (.RESET_B(core_rst_n),
    .D(tie_low),
    .SCD(\u_core.chain7_stage[2] ),
    .SCE(core_scan_en),
    .Q(\u_core.chain7_stage[3] ),
    .CLK(core_spi_sck));
 sg13g2_buf_1 scan_out_buf7 (.A(\u_core.chain7_stage[3] ),
    .X(\core_scan_out[7] ));
endmodule
