`default_nettype none

module prefix_adder #(
    parameter WIDTH = 32
) (
    input  wire [WIDTH-1:0] a,
    input  wire [WIDTH-1:0] b,
    input  wire             carry_in,
    output wire [WIDTH-1:0] sum,
    output wire             carry_out
);

    // sklansky prefix over WIDTH + 1 positions with the carry in at position 0, six levels
    // for up to 63 bits
    localparam POSITIONS = WIDTH + 1;
    localparam LEVELS    = 6;

    wire [POSITIONS-1:0] carry_generate  [0:LEVELS];
    wire [POSITIONS-1:0] carry_propagate [0:LEVELS];

    assign carry_generate[0]  = {a & b, carry_in};
    assign carry_propagate[0] = {a ^ b, 1'b0};

    genvar level;
    genvar position;
    generate
        for (level = 0; level < LEVELS; level = level + 1) begin : g_level
            for (position = 0; position < POSITIONS; position = position + 1) begin : g_position
                if ((position >> level) % 2 == 1) begin : g_combine
                    localparam SOURCE = ((position >> level) << level) - 1;
                    assign carry_generate[level+1][position]  = carry_generate[level][position]
                                                              | (carry_propagate[level][position] & carry_generate[level][SOURCE]);
                    assign carry_propagate[level+1][position] = carry_propagate[level][position] & carry_propagate[level][SOURCE];
                end else begin : g_pass
                    assign carry_generate[level+1][position]  = carry_generate[level][position];
                    assign carry_propagate[level+1][position] = carry_propagate[level][position];
                end
            end
        end
    endgenerate

    // the prefix of position i is the carry into bit i
    assign sum       = carry_propagate[0][POSITIONS-1:1] ^ carry_generate[LEVELS][POSITIONS-2:0];
    assign carry_out = carry_generate[LEVELS][POSITIONS-1];

endmodule

`default_nettype wire
