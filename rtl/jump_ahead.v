`default_nettype none

module jump_ahead (
    input  wire       clk,
    input  wire       rst_n,
    input  wire       start,
    input  wire [9:0] index,
    output reg  [9:0] g1_state,
    output reg  [9:0] g2_state,
    output wire       busy
);

    // the state n steps from all ones is x^n(A) applied to all ones, and squaring that
    // polynomial is linear in the state, so square and multiply over the bits of n needs
    // one constant squaring matrix and one LFSR step per register (rows from bit 0 up)
    localparam [99:0] G1_SQUARE = {10'b1001010000, 10'b1000110000, 10'b0100101000, 10'b0100011000,
                                   10'b0010010100, 10'b0010001100, 10'b0001001010, 10'b0001000110,
                                   10'b0000100101, 10'b0000100011};
    localparam [99:0] G2_SQUARE = {10'b0111110000, 10'b1010010000, 10'b0011111000, 10'b0101001000,
                                   10'b0001111100, 10'b0010100100, 10'b0000111110, 10'b0001010010,
                                   10'b0000011111, 10'b0000101001};

    reg [3:0] bit_number;
    reg       active;

    assign busy = active;

    wire [9:0] g1_squared;
    wire [9:0] g2_squared;

    genvar row;
    generate
        for (row = 0; row < 10; row = row + 1) begin : g_square
            assign g1_squared[row] = ^(g1_state & G1_SQUARE[10*row+9:10*row]);
            assign g2_squared[row] = ^(g2_state & G2_SQUARE[10*row+9:10*row]);
        end
    endgenerate

    // one step: G1 feeds back s3 ^ s10, G2 s2 ^ s3 ^ s6 ^ s8 ^ s9 ^ s10
    wire [9:0] g1_stepped = {g1_squared[8:0], g1_squared[2] ^ g1_squared[9]};
    wire [9:0] g2_stepped = {g2_squared[8:0], g2_squared[1] ^ g2_squared[2] ^ g2_squared[5]
                                              ^ g2_squared[7] ^ g2_squared[8] ^ g2_squared[9]};

    wire take_step = index[bit_number];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            g1_state   <= 10'h3ff;
            g2_state   <= 10'h3ff;
            bit_number <= 4'd0;
            active     <= 1'b0;
        end else if (start) begin
            g1_state   <= 10'h3ff;
            g2_state   <= 10'h3ff;
            bit_number <= 4'd9;
            active     <= 1'b1;
        end else if (active) begin
            g1_state   <= take_step ? g1_stepped : g1_squared;
            g2_state   <= take_step ? g2_stepped : g2_squared;
            bit_number <= bit_number - 4'd1;
            if (bit_number == 4'd0)
                active <= 1'b0;
        end
    end

endmodule

`default_nettype wire
