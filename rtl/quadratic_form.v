`default_nettype none

module quadratic_form (
    input  wire               clk,
    input  wire               rst_n,

    input  wire               start,
    input  wire [4:0]         length,
    input  wire [21:0]        multiplier_x,
    input  wire [21:0]        multiplier_y,
    input  wire signed [42:0] multiplicand_x,
    input  wire signed [42:0] multiplicand_y,
    output wire               busy,

    input  wire [2:0]         operation,
    input  wire               advance,
    input  wire               step_back,
    input  wire [20:0]        coef_a,
    input  wire signed [20:0] coef_b,
    input  wire [20:0]        coef_c,
    input  wire [45:0]        limit,
    input  wire               limit_inclusive,

    output reg  signed [48:0] form,
    output reg  signed [39:0] gx,
    output reg  signed [39:0] gy,
    output wire               in_ellipse,
    output wire               at_or_above_zero,
    output wire               descend_right,
    output wire               descend_left
);

    localparam [2:0] OP_CLEAR   = 3'd0;
    localparam [2:0] OP_LOAD_GX = 3'd1;
    localparam [2:0] OP_LOAD_GY = 3'd2;
    localparam [2:0] OP_COLUMN  = 3'd3;
    localparam [2:0] OP_ROW     = 3'd4;
    localparam [2:0] OP_JUMP    = 3'd5;

    // q = C X^2 - 2 B X Y + A Y^2 is held at one cell with GX = 2 C X - 2 B Y and
    // GY = 2 A Y - 2 B X, so that a move is three additions. A cell is 8 code and 16 Doppler
    // units (C = 64c, B = 128b, A = 256a), and a jump of eight columns adds 8 GX + 64 C.
    wire signed [29:0] cell_a = {1'b0, coef_a, 8'd0};
    wire signed [29:0] cell_b = {{2{coef_b[20]}}, coef_b, 7'd0};
    wire signed [29:0] cell_c = {3'd0, coef_c, 6'd0};

    // between moves the form register accumulates serial products x * Mx - y * My, sign bit first
    reg [21:0] bits_x;
    reg [21:0] bits_y;
    reg [4:0]  remaining;
    reg        sign_step;

    assign busy = (remaining != 5'd0);

    wire signed [48:0] wide_x = multiplicand_x;
    wire signed [48:0] wide_y = multiplicand_y;
    wire               take_x = bits_x[21];
    wire               take_y = bits_y[21];

    wire is_row    = (operation == OP_ROW);
    wire is_jump   = (operation == OP_JUMP);

    // form adder
    reg [48:0] form_base;
    reg [48:0] form_first;
    reg [48:0] form_second;
    reg        form_carry;

    always @(*) begin
        if (busy) begin
            form_base   = {form[47:0], take_x & sign_step};
            form_first  = take_x ? (sign_step ? ~wide_x : wide_x) : 49'd0;
            form_second = take_y ? (sign_step ? wide_y : ~wide_y) : 49'd0;
            form_carry  = take_y & ~sign_step;
        end else begin
            form_base   = form;
            form_first  = is_jump ? (gx <<< 3) : is_row ? gy : gx;
            form_first  = form_first ^ {49{step_back}};
            form_second = is_jump ? (cell_c <<< 6) : is_row ? cell_a : cell_c;
            form_carry  = step_back;
        end
    end

    // carry-save level and prefix adder
    wire [48:0] form_partial = form_base ^ form_first ^ form_second;
    wire [48:0] form_carries = (form_base & form_first) | (form_base & form_second) | (form_first & form_second);
    wire [48:0] form_next;

    prefix_adder #(
        .WIDTH (49)
    ) u_form_adder (
        .a         (form_partial),
        .b         ({form_carries[47:0], form_carry}),
        .carry_in  (1'b0),
        .sum       (form_next),
        .carry_out ()
    );

    // difference adders
    wire signed [39:0] gx_term     = is_jump ? (cell_c <<< 4) : is_row ? (cell_b <<< 1) : (cell_c <<< 1);
    wire signed [39:0] gy_term     = is_jump ? (cell_b <<< 4) : is_row ? (cell_a <<< 1) : (cell_b <<< 1);
    wire               gx_subtract = step_back ^ is_row;
    wire               gy_subtract = step_back ^ ~is_row;
    wire [39:0]        gx_next;
    wire [39:0]        gy_next;

    prefix_adder #(
        .WIDTH (40)
    ) u_gx_adder (
        .a         (gx),
        .b         (gx_term ^ {40{gx_subtract}}),
        .carry_in  (gx_subtract),
        .sum       (gx_next),
        .carry_out ()
    );

    prefix_adder #(
        .WIDTH (40)
    ) u_gy_adder (
        .a         (gy),
        .b         (gy_term ^ {40{gy_subtract}}),
        .carry_in  (gy_subtract),
        .sum       (gy_next),
        .carry_out ()
    );

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            form      <= 49'sd0;
            gx        <= 40'sd0;
            gy        <= 40'sd0;
            bits_x    <= 22'd0;
            bits_y    <= 22'd0;
            remaining <= 5'd0;
            sign_step <= 1'b0;
        end else if (start) begin
            form      <= 49'sd0;
            bits_x    <= multiplier_x;
            bits_y    <= multiplier_y;
            remaining <= length;
            sign_step <= 1'b1;
        end else if (busy) begin
            form      <= form_next;
            bits_x    <= {bits_x[20:0], 1'b0};
            bits_y    <= {bits_y[20:0], 1'b0};
            remaining <= remaining - 5'd1;
            sign_step <= 1'b0;
        end else if (advance) begin
            case (operation)
                OP_CLEAR: begin
                    gx <= 40'sd0;
                    gy <= 40'sd0;
                end
                OP_LOAD_GX: begin
                    gx <= {form[35:0], 4'd0};
                end
                OP_LOAD_GY: begin
                    gy <= {form[34:0], 5'd0};
                end
                default: begin
                    form <= form_next;
                    gx   <= gx_next;
                    gy   <= gy_next;
                end
            endcase
        end
    end

    // shell flags
    wire [49:0] margin;

    prefix_adder #(
        .WIDTH (50)
    ) u_limit_compare (
        .a         ({form[48], form}),
        .b         (~{4'd0, limit}),
        .carry_in  (~limit_inclusive),
        .sum       (margin),
        .carry_out ()
    );

    assign in_ellipse       = margin[49];
    assign at_or_above_zero = ~form[48];

    // q falls to the right when GX < -C and to the left when GX > C, so the sign of GX picks the side
    wire               slope_negative = gx[39];
    wire signed [40:0] slope_term     = slope_negative ? cell_c : ~cell_c;
    wire [40:0]        slope;

    prefix_adder #(
        .WIDTH (41)
    ) u_slope (
        .a         ({gx[39], gx}),
        .b         (slope_term),
        .carry_in  (~slope_negative),
        .sum       (slope),
        .carry_out ()
    );

    assign descend_right = slope_negative & slope[40];
    assign descend_left  = ~slope_negative & ~slope[40] & (slope != 41'd0);

endmodule

`default_nettype wire
