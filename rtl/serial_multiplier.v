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
    localparam       WIDTH = MULTIPLICAND_WIDTH + 1;
    localparam       LOW   = WIDTH / 2;
    localparam       HIGH  = WIDTH - LOW;

    reg signed [MULTIPLICAND_WIDTH:0] upper;
    reg [MULTIPLIER_WIDTH-1:0]        lower;
    reg [4:0]                         remaining;
    reg                               active;
    reg                               last;

    assign busy    = active;
    assign product = {upper, lower};

    wire                 take   = lower[0];
    wire signed [WIDTH-1:0] addend = multiplicand;
    wire [WIDTH-1:0]     term   = !take ? {WIDTH{1'b0}} : last ? ~addend : addend;

    // carry-select halves, so that a step has half the carry chain
    wire [LOW-1:0]  low_sum;
    wire            low_carry;
    wire [HIGH-1:0] high_sum;
    wire [HIGH-1:0] high_sum_plus_one;

    prefix_adder #(
        .WIDTH (LOW)
    ) u_low (
        .a         (upper[LOW-1:0]),
        .b         (term[LOW-1:0]),
        .carry_in  (take & last),
        .sum       (low_sum),
        .carry_out (low_carry)
    );

    prefix_adder #(
        .WIDTH (HIGH)
    ) u_high (
        .a         (upper[WIDTH-1:LOW]),
        .b         (term[WIDTH-1:LOW]),
        .carry_in  (1'b0),
        .sum       (high_sum),
        .carry_out ()
    );

    prefix_adder #(
        .WIDTH (HIGH)
    ) u_high_plus_one (
        .a         (upper[WIDTH-1:LOW]),
        .b         (term[WIDTH-1:LOW]),
        .carry_in  (1'b1),
        .sum       (high_sum_plus_one),
        .carry_out ()
    );

    wire [WIDTH-1:0] sum = {low_carry ? high_sum_plus_one : high_sum, low_sum};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            upper     <= {WIDTH{1'b0}};
            lower     <= {MULTIPLIER_WIDTH{1'b0}};
            remaining <= 5'd0;
            active    <= 1'b0;
            last      <= 1'b0;
        end else if (start) begin
            upper     <= {WIDTH{1'b0}};
            lower     <= multiplier;
            remaining <= STEPS;
            active    <= 1'b1;
            last      <= (STEPS == 5'd1);
        end else if (active) begin
            upper     <= {sum[WIDTH-1], sum[WIDTH-1:1]};
            lower     <= {sum[0], lower[MULTIPLIER_WIDTH-1:1]};
            remaining <= remaining - 5'd1;
            active    <= (remaining != 5'd1);
            last      <= (remaining == 5'd2);
        end
    end

endmodule

`default_nettype wire
