`default_nettype none

module code_reducer #(
    parameter VALUE_WIDTH = 25,
    parameter TOP_SHIFT   = 10,
    parameter LOW_SHIFT   = TOP_SHIFT
) (
    input  wire                   clk,
    input  wire                   rst_n,
    input  wire                   start,
    input  wire                   low_value,
    input  wire [VALUE_WIDTH-1:0] value,
    output wire [13:0]            remainder,
    output wire                   busy
);

    // value below 16368 * 2^(TOP_SHIFT + 1), or 16368 * 2^(LOW_SHIFT + 1) with low_value,
    // one conditional subtraction per cycle
    localparam [VALUE_WIDTH-1:0] MODULUS     = 16368;
    localparam [3:0]             FIRST_SHIFT = TOP_SHIFT;
    localparam [3:0]             LOW_FIRST   = LOW_SHIFT;

    reg [VALUE_WIDTH-1:0] residue;
    reg [3:0]             shift;
    reg                   active;

    assign busy      = active;
    assign remainder = residue[13:0];

    wire [VALUE_WIDTH-1:0] multiple = MODULUS << shift;
    wire [VALUE_WIDTH-1:0] difference;
    wire                   no_borrow;

    prefix_adder #(
        .WIDTH (VALUE_WIDTH)
    ) u_subtract (
        .a         (residue),
        .b         (~multiple),
        .carry_in  (1'b1),
        .sum       (difference),
        .carry_out (no_borrow)
    );

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            residue <= {VALUE_WIDTH{1'b0}};
            shift   <= 4'd0;
            active  <= 1'b0;
        end else if (start) begin
            residue <= value;
            shift   <= low_value ? LOW_FIRST : FIRST_SHIFT;
            active  <= 1'b1;
        end else if (active) begin
            if (no_borrow)
                residue <= difference;
            shift <= shift - 4'd1;
            if (shift == 4'd0)
                active <= 1'b0;
        end
    end

endmodule

`default_nettype wire
