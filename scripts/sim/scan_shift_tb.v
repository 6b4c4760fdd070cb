`timescale 1ns/10ps

module scan_shift_tb;

    localparam PERIOD = 40.0;
    localparam MAX_CYCLES = 262144;

    reg        shift_clock;
    reg  [7:0] scan_in;
    reg  [7:0] stimulus [0:MAX_CYCLES-1];
    wire [7:0] scan_out;
    wire       spi_miso;
    wire       irq;

    integer cycles;
    integer cycle;
    reg [1023:0] stimulus_file;

    // shift mode, every domain on the same 25 MHz clock
    kladno_chip dut (
        .clk_core   (shift_clock),
        .clk_sample (shift_clock),
        .sample_i   (2'b00),
        .sample_q   (2'b00),
        .rst_n      (1'b1),
        .spi_sck    (shift_clock),
        .spi_cs_n   (1'b0),
        .spi_mosi   (1'b0),
        .spi_miso   (spi_miso),
        .irq        (irq),
        .scan_in    (scan_in),
        .scan_en    (1'b1),
        .scan_out   (scan_out),
        .test_mode  (1'b1)
    );

    initial begin
        shift_clock = 1'b0;
        forever #(PERIOD / 2) shift_clock = ~shift_clock;
    end

    // Bit t is applied between the fall and the rise of cycle t, so a chain
    // of L flops shows it on scan_out in cycle t + L whatever its first edge.
    initial begin
        scan_in = 8'b0;
        if (!$value$plusargs("cycles=%d", cycles) || !$value$plusargs("stimulus=%s", stimulus_file)) begin
            $display("error: +cycles and +stimulus are required");
            $finish;
        end
        if (cycles > MAX_CYCLES) begin
            $display("error: %0d cycles exceed %0d", cycles, MAX_CYCLES);
            $finish;
        end
        $readmemb(stimulus_file, stimulus, 0, cycles - 1);

        for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
            #(PERIOD / 4) scan_in = stimulus[cycle];
            #(PERIOD / 8) $display("out %0d %b", cycle, scan_out);
            #(PERIOD * 5 / 8);
        end
        $display("done %0d", cycles);
        $finish;
    end

endmodule
