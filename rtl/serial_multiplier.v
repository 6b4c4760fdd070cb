`default_nettype none

module serial_multiplier #(
    parameter MULTIPLICAND_WIDTH = 31,
    parameter MULTIPLIER_WIDTH   = 16
) (
    input  wire                                                clk,
    input  wire                                                rst_n,
    input  wire                                                start,
    input  wire [MULTIPLIER_WIDTH-1:0]                         multiplier,
    input  wire signed [MULTIPLICAND_WIDTH-1:0]                multiplicand,
    output wire signed [MULTIPLICAND_WIDTH+MULTIPLIER_WIDTH:0] product,
    output wire                                                busy
);

    // least significant bit first, the sign bit subtracts, the multiplicand is held by the caller
    localparam [4:0] STEPS = MULTIPLIER_WIDTH;

    reg signed [MULTIPLICAND_WIDTH:0] upper;
    reg [MULTIPLIER_WIDTH-1:0]        lower;
    reg [4:0]                         remaining;

    assign busy    = (remaining != 5'd0);
    assign product = {upper, lower};

    wire                               take   = lower[0];
    wire                               last   = (remaining == 5'd1);
    wire signed [MULTIPLICAND_WIDTH:0] addend = multiplicand;
    wire [MULTIPLICAND_WIDTH:0]        sum;

    prefix_adder #(
        .WIDTH (MULTIPLICAND_WIDTH + 1)
    ) u_adder (
        .a         (upper),
        .b         (!take ? {(MULTIPLICAND_WIDTH+1){1'b0}} : last ? ~addend : addend),
        .carry_in  (take & last),
        .sum       (sum),
        .carry_out ()
    );

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            upper     <= {(MULTIPLICAND_WIDTH+1){1'b0}};
            lower     <= {MULTIPLIER_WIDTH{1'b0}};
            remaining <= 5'd0;
        end else if (start) begin
            upper     <= {(MULTIPLICAND_WIDTH+1){1'b0}};
            lower     <= multiplier;
            remaining <= STEPS;
        end else if (busy) begin
            upper     <= {sum[MULTIPLICAND_WIDTH], sum[MULTIPLICAND_WIDTH:1]};
            lower     <= {sum[0], lower[MULTIPLIER_WIDTH-1:1]};
            remaining <= remaining - 5'd1;
        end
    end

endmodule

`default_nettype wire
