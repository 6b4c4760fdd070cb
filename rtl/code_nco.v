`default_nettype none

module code_nco (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        start,
    input  wire [12:0] start_frac,
    input  wire        advance,
    output wire [15:0] use_next,
    output wire        code_step
);

    // chip fraction in 1/6400 chip
    localparam [12:0] CHIP_UNITS   = 13'd6400;
    localparam [12:0] SAMPLE_UNITS = 13'd341;
    localparam [12:0] WORD_UNITS   = 13'd5456;
    localparam [12:0] WRAP_LIMIT   = CHIP_UNITS - WORD_UNITS;

    reg [12:0] frac;

    wire wrap = frac >= WRAP_LIMIT;

    assign code_step = advance & wrap;

    // sample 0 never crosses a chip because frac stays below 6400
    assign use_next[0] = 1'b0;

    genvar sample;
    generate
        for (sample = 1; sample < 16; sample = sample + 1) begin : g_sample
            assign use_next[sample] = frac >= CHIP_UNITS - SAMPLE_UNITS * sample;
        end
    endgenerate

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            frac <= 13'd0;
        end else if (start) begin
            frac <= start_frac;
        end else if (advance) begin
            if (wrap)
                frac <= frac - WRAP_LIMIT;
            else
                frac <= frac + WORD_UNITS;
        end
    end

endmodule

`default_nettype wire
