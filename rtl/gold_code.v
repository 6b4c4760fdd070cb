`default_nettype none

module gold_code (
    input  wire       clk,
    input  wire       rst_n,
    input  wire       start,
    input  wire [9:0] start_g1,
    input  wire [9:0] start_g2,
    input  wire [3:0] tap_a,
    input  wire [3:0] tap_b,
    input  wire       advance,
    output wire       chip_now,
    output wire       chip_next
);

    reg [9:0] g1;
    reg [9:0] g2;
    reg [9:0] tap_mask;

    // one step of each register
    wire       g1_feedback = g1[2] ^ g1[9];
    wire       g2_feedback = g2[1] ^ g2[2] ^ g2[5] ^ g2[7] ^ g2[8] ^ g2[9];
    wire [9:0] g1_stepped  = {g1[8:0], g1_feedback};
    wire [9:0] g2_stepped  = {g2[8:0], g2_feedback};

    // output taps as a mask on the G2 stages, stage k in bit k-1
    wire [9:0] tap_a_select = 10'd1 << (tap_a - 4'd1);
    wire [9:0] tap_b_select = 10'd1 << (tap_b - 4'd1);

    // the xor of the two selects keeps equal taps cancelling, as two xored stages would
    wire [9:0] start_mask = tap_a_select ^ tap_b_select;

    assign chip_now  = g1[9] ^ (^(g2 & tap_mask));
    assign chip_next = g1_stepped[9] ^ (^(g2_stepped & tap_mask));

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            g1       <= 10'd0;
            g2       <= 10'd0;
            tap_mask <= 10'd0;
        end else if (start) begin
            g1       <= start_g1;
            g2       <= start_g2;
            tap_mask <= start_mask;
        end else if (advance) begin
            g1 <= g1_stepped;
            g2 <= g2_stepped;
        end
    end

endmodule

`default_nettype wire
