`timescale 1ns/10ps

module reset_four_state_tb;

    localparam CORE_PERIOD = 8.6806;
    localparam SAMPLE_PERIOD = 52.0833;
    localparam SPI_PERIOD = 100.0;
    localparam RESET_LENGTH = 105.0;

    // Release is complete after three clk_sample rises, and spi_ready then
    // needs the core out of reset and spi_cs_n through its own synchronizer.
    localparam SETTLE = 3 * SAMPLE_PERIOD + 4 * CORE_PERIOD;
    localparam WATCH = 2000.0;
    localparam FRAME_BITS = 16;

    reg        clk_core;
    reg        clk_sample;
    reg        spi_sck;
    reg        rst_n;
    reg        spi_cs_n;
    reg        watching;
    wire       spi_miso;
    wire       irq;
    wire [7:0] scan_out;

    integer unknown_outputs;
    integer unknown_flops;
    integer checked_flops;
    integer index;
    realtime release_time;

    // func mode
    kladno_chip dut (
        .clk_core   (clk_core),
        .clk_sample (clk_sample),
        .sample_i   (2'b00),
        .sample_q   (2'b00),
        .rst_n      (rst_n),
        .spi_sck    (spi_sck),
        .spi_cs_n   (spi_cs_n),
        .spi_mosi   (1'b0),
        .spi_miso   (spi_miso),
        .irq        (irq),
        .scan_in    (8'h00),
        .scan_en    (1'b0),
        .scan_out   (scan_out),
        .test_mode  (1'b0)
    );

    // free-running clocks at unrelated phases
    initial begin
        clk_core = 1'b0;
        #1.3;
        forever #(CORE_PERIOD / 2) clk_core = ~clk_core;
    end

    initial begin
        clk_sample = 1'b0;
        #7.1;
        forever #(SAMPLE_PERIOD / 2) clk_sample = ~clk_sample;
    end

    initial begin
        spi_sck = 1'b0;
        #13.7;
        forever #(SPI_PERIOD / 2) spi_sck = ~spi_sck;
    end

    `include "reset_flops.vh"

    task report_output;
        input [8*16:1] name;
        input value;
        begin
            if (value !== 1'b0 && value !== 1'b1) begin
                unknown_outputs = unknown_outputs + 1;
                if (unknown_outputs <= 20) begin
                    $display("unknown output %0s = %b at %0.1f ns", name, value, $realtime - release_time);
                end
            end
        end
    endtask

    task check_outputs;
        begin
            report_output("irq", dut.u_pad_irq.c2p);
            report_output("scan_out[0]", dut.u_pad_scan_out0.c2p);
            report_output("scan_out[1]", dut.u_pad_scan_out1.c2p);
            report_output("scan_out[2]", dut.u_pad_scan_out2.c2p);
            report_output("scan_out[3]", dut.u_pad_scan_out3.c2p);
            report_output("scan_out[4]", dut.u_pad_scan_out4.c2p);
            report_output("scan_out[5]", dut.u_pad_scan_out5.c2p);
            report_output("scan_out[6]", dut.u_pad_scan_out6.c2p);
            report_output("scan_out[7]", dut.u_pad_scan_out7.c2p);
            report_output("spi_miso_en", dut.u_pad_spi_miso.c2p_en);
            if (dut.u_pad_spi_miso.c2p_en === 1'b1 || spi_cs_n === 1'b0) begin
                report_output("spi_miso", dut.u_pad_spi_miso.c2p);
            end
        end
    endtask

    always @(negedge clk_core) begin
        if (watching) begin
            check_outputs;
        end
    end

    initial begin
        rst_n = 1'b1;
        spi_cs_n = 1'b1;
        watching = 1'b0;
        unknown_outputs = 0;
        unknown_flops = 0;
        checked_flops = 0;
        release_time = 0.0;

        // minimum-length reset with every clock running
        #5.0 rst_n = 1'b0;
        #(RESET_LENGTH) rst_n = 1'b1;
        release_time = $realtime;

        #(SETTLE);
        $display("check settled %0.1f", $realtime - release_time);
        check_flops;
        check_outputs;
        watching = 1'b1;

        // one frame with spi_cs_n low, MISO driven by the status byte and zeros
        #(WATCH / 4);
        @(negedge spi_sck);
        #(SPI_PERIOD / 8) spi_cs_n = 1'b0;
        for (index = 0; index < FRAME_BITS; index = index + 1) begin
            @(negedge spi_sck);
            #(SPI_PERIOD / 8) check_outputs;
        end
        @(negedge spi_sck);
        #(SPI_PERIOD / 8) spi_cs_n = 1'b1;

        #(WATCH / 2);
        $display("check end %0.1f", $realtime - release_time);
        check_flops;
        $display("done outputs %0d flops %0d of %0d", unknown_outputs, unknown_flops, checked_flops);
        $finish;
    end

endmodule
