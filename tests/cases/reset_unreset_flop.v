`default_nettype none

// The interrupt source register has no reset, so irq is unknown after reset.
module kladno_chip (
    input  wire       clk_core,
    input  wire       clk_sample,
    input  wire [1:0] sample_i,
    input  wire [1:0] sample_q,
    input  wire       rst_n,
    input  wire       spi_sck,
    input  wire       spi_cs_n,
    input  wire       spi_mosi,
    output wire       spi_miso,
    output wire       irq,
    input  wire [7:0] scan_in,
    input  wire       scan_en,
    output wire [7:0] scan_out,
    input  wire       test_mode
);

    wire       core_clk;
    wire       core_rst_n;
    wire       core_cs_n;
    wire       core_mosi;
    wire [7:0] core_scan_out;
    reg        irq_pending;
    reg        irq_q;
    reg  [7:0] event_toggle;

    sg13g2_IOPadIn u_pad_clk_core (.pad (clk_core), .p2c (core_clk));
    sg13g2_IOPadIn u_pad_rst_n (.pad (rst_n), .p2c (core_rst_n));
    sg13g2_IOPadIn u_pad_spi_cs_n (.pad (spi_cs_n), .p2c (core_cs_n));
    sg13g2_IOPadIn u_pad_spi_mosi (.pad (spi_mosi), .p2c (core_mosi));

    always @(posedge core_clk) begin
        irq_pending <= irq_pending | core_mosi;
    end

    always @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            irq_q <= 1'b0;
            event_toggle <= 8'h00;
        end else begin
            irq_q <= irq_pending;
            event_toggle <= event_toggle ^ {7'h00, core_mosi};
        end
    end

    assign core_scan_out = event_toggle;

    sg13g2_IOPadOut4mA u_pad_irq (.pad (irq), .c2p (irq_q));
    sg13g2_IOPadTriOut16mA u_pad_spi_miso (.pad (spi_miso), .c2p (1'b0), .c2p_en (!core_cs_n));
    sg13g2_IOPadOut4mA u_pad_scan_out0 (.pad (scan_out[0]), .c2p (core_scan_out[0]));
    sg13g2_IOPadOut4mA u_pad_scan_out1 (.pad (scan_out[1]), .c2p (core_scan_out[1]));
    sg13g2_IOPadOut4mA u_pad_scan_out2 (.pad (scan_out[2]), .c2p (core_scan_out[2]));
    sg13g2_IOPadOut4mA u_pad_scan_out3 (.pad (scan_out[3]), .c2p (core_scan_out[3]));
    sg13g2_IOPadOut4mA u_pad_scan_out4 (.pad (scan_out[4]), .c2p (core_scan_out[4]));
    sg13g2_IOPadOut4mA u_pad_scan_out5 (.pad (scan_out[5]), .c2p (core_scan_out[5]));
    sg13g2_IOPadOut4mA u_pad_scan_out6 (.pad (scan_out[6]), .c2p (core_scan_out[6]));
    sg13g2_IOPadOut4mA u_pad_scan_out7 (.pad (scan_out[7]), .c2p (core_scan_out[7]));

endmodule

`default_nettype wire
