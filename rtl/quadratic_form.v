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

    output wire signed [48:0] form,
    output wire signed [39:0] gx,
    output wire signed [39:0] gy,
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

    wire is_row  = (operation == OP_ROW);
    wire is_jump = (operation == OP_JUMP);
    wire is_move = (operation != OP_CLEAR) & (operation != OP_LOAD_GX) & (operation != OP_LOAD_GY);

    wire idle    = ~start & ~busy;
    wire moving  = idle & advance & is_move;
    wire clear   = idle & advance & (operation == OP_CLEAR);
    wire load_gx = idle & advance & (operation == OP_LOAD_GX);
    wire load_gy = idle & advance & (operation == OP_LOAD_GY);

    // move terms
    wire signed [48:0] move_slope  = is_jump ? (gx <<< 3) : is_row ? gy : gx;
    wire signed [48:0] move_first  = move_slope ^ {49{step_back}};
    wire signed [48:0] move_second = is_jump ? (cell_c <<< 6) : is_row ? cell_a : cell_c;

    wire signed [39:0] gx_term     = is_jump ? (cell_c <<< 4) : is_row ? (cell_b <<< 1) : (cell_c <<< 1);
    wire signed [39:0] gy_term     = is_jump ? (cell_b <<< 4) : is_row ? (cell_a <<< 1) : (cell_b <<< 1);
    wire               gx_subtract = step_back ^ is_row;
    wire               gy_subtract = step_back ^ ~is_row;
    wire signed [39:0] gx_step     = gx_term ^ {40{gx_subtract}};
    wire signed [39:0] gy_step     = gy_term ^ {40{gy_subtract}};

    // form
    reg [48:0] form_base;
    reg [48:0] form_first;
    reg [48:0] form_second;
    reg        form_carry;

    always @(*) begin
        form_base   = 49'd0;
        form_first  = 49'd0;
        form_second = 49'd0;
        form_carry  = 1'b0;
        if (busy) begin
            form_base   = {form[47:0], take_x & sign_step};
            form_first  = take_x ? (sign_step ? ~wide_x : wide_x) : 49'd0;
            form_second = take_y ? (sign_step ? wide_y : ~wide_y) : 49'd0;
            form_carry  = take_y & ~sign_step;
        end else if (!start) begin
            form_base   = form;
            form_first  = move_first;
            form_second = move_second;
            form_carry  = step_back;
        end
    end

    split_accumulator #(
        .WIDTH (49)
    ) u_form (
        .clk      (clk),
        .rst_n    (rst_n),
        .enable   (start | busy | moving),
        .base     (form_base),
        .first    (form_first),
        .second   (form_second),
        .carry_in (form_carry),
        .value    (form)
    );

    // The shell test compares q with the limit and the slope test compares GX with C, and
    // a comparison after each move would put two carry chains in one cycle. The differences
    // q - limit, GX + C and GX - C - 1 are therefore kept beside q and GX and take the same
    // terms, so that each flag is a sign bit. Between moves the first is recomputed from
    // the form, and a clear sets the other two, which the group walk does not use.
    wire [49:0] excess;

    split_accumulator #(
        .WIDTH (50)
    ) u_excess (
        .clk      (clk),
        .rst_n    (rst_n),
        .enable   (1'b1),
        .base     (moving ? excess : {form[48], form}),
        .first    (moving ? {move_first[48], move_first} : ~{4'd0, limit}),
        .second   (moving ? {move_second[48], move_second} : 50'd0),
        .carry_in (moving ? step_back : ~limit_inclusive),
        .value    (excess)
    );

    // differences
    split_accumulator #(
        .WIDTH (40)
    ) u_gx (
        .clk      (clk),
        .rst_n    (rst_n),
        .enable   (clear | load_gx | moving),
        .base     (clear ? 40'd0 : load_gx ? {form[35:0], 4'd0} : gx),
        .first    (moving ? gx_step : 40'd0),
        .second   (40'd0),
        .carry_in (moving & gx_subtract),
        .value    (gx)
    );

    split_accumulator #(
        .WIDTH (40)
    ) u_gy (
        .clk      (clk),
        .rst_n    (rst_n),
        .enable   (clear | load_gy | moving),
        .base     (clear ? 40'd0 : load_gy ? {form[34:0], 5'd0} : gy),
        .first    (moving ? gy_step : 40'd0),
        .second   (40'd0),
        .carry_in (moving & gy_subtract),
        .value    (gy)
    );

    wire signed [40:0] cell_c_wide = cell_c;
    wire signed [40:0] gx_step_wide = gx_step;
    wire [40:0]        gx_plus_c;
    wire [40:0]        gx_minus_c;

    split_accumulator #(
        .WIDTH (41)
    ) u_gx_plus_c (
        .clk      (clk),
        .rst_n    (rst_n),
        .enable   (clear | moving),
        .base     (clear ? cell_c_wide : gx_plus_c),
        .first    (clear ? 41'd0 : gx_step_wide),
        .second   (41'd0),
        .carry_in (~clear & gx_subtract),
        .value    (gx_plus_c)
    );

    split_accumulator #(
        .WIDTH (41)
    ) u_gx_minus_c (
        .clk      (clk),
        .rst_n    (rst_n),
        .enable   (clear | moving),
        .base     (clear ? ~cell_c_wide : gx_minus_c),
        .first    (clear ? 41'd0 : gx_step_wide),
        .second   (41'd0),
        .carry_in (~clear & gx_subtract),
        .value    (gx_minus_c)
    );

    // serial product control
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bits_x    <= 22'd0;
            bits_y    <= 22'd0;
            remaining <= 5'd0;
            sign_step <= 1'b0;
        end else if (start) begin
            bits_x    <= multiplier_x;
            bits_y    <= multiplier_y;
            remaining <= length;
            sign_step <= 1'b1;
        end else if (busy) begin
            bits_x    <= {bits_x[20:0], 1'b0};
            bits_y    <= {bits_y[20:0], 1'b0};
            remaining <= remaining - 5'd1;
            sign_step <= 1'b0;
        end
    end

    // shell and slope flags
    assign in_ellipse       = excess[49];
    assign at_or_above_zero = ~form[48];

    // q falls to the right when GX < -C and to the left when GX > C
    assign descend_right = gx[39] & gx_plus_c[40];
    assign descend_left  = ~gx[39] & ~gx_minus_c[40];

endmodule

// A sum kept in three parts: the low part with its carry out, and the middle and high parts
// each for both carries in, with their own carries out. Each addition then has a third of the
// carry chain, and the selection by the registered carries moves to the reader.
module split_accumulator #(
    parameter WIDTH = 49
) (
    input  wire             clk,
    input  wire             rst_n,
    input  wire             enable,
    input  wire [WIDTH-1:0] base,
    input  wire [WIDTH-1:0] first,
    input  wire [WIDTH-1:0] second,
    input  wire             carry_in,
    output wire [WIDTH-1:0] value
);

    localparam LOW    = (WIDTH + 2) / 3;
    localparam MIDDLE = (WIDTH - LOW) / 2;
    localparam HIGH   = WIDTH - LOW - MIDDLE;
    localparam UPPER  = LOW + MIDDLE;

    reg [LOW-1:0]    low;
    reg              low_carry;
    reg [MIDDLE-1:0] middle;
    reg [MIDDLE-1:0] middle_plus_one;
    reg              middle_carry;
    reg              middle_plus_one_carry;
    reg [HIGH-1:0]   high;
    reg [HIGH-1:0]   high_plus_one;

    wire high_carry = low_carry ? middle_plus_one_carry : middle_carry;

    assign value = {high_carry ? high_plus_one : high, low_carry ? middle_plus_one : middle, low};

    // carry-save level
    wire [WIDTH-1:0] partial = base ^ first ^ second;
    wire [WIDTH-1:0] carries = (base & first) | (base & second) | (first & second);
    wire [WIDTH-1:0] shifted = {carries[WIDTH-2:0], carry_in};

    // parts
    wire [LOW-1:0]    low_next;
    wire              low_carry_next;
    wire [MIDDLE-1:0] middle_next;
    wire [MIDDLE-1:0] middle_plus_one_next;
    wire              middle_carry_next;
    wire              middle_plus_one_carry_next;
    wire [HIGH-1:0]   high_next;
    wire [HIGH-1:0]   high_plus_one_next;

    prefix_adder #(
        .WIDTH (LOW)
    ) u_low (
        .a         (partial[LOW-1:0]),
        .b         (shifted[LOW-1:0]),
        .carry_in  (1'b0),
        .sum       (low_next),
        .carry_out (low_carry_next)
    );

    prefix_adder #(
        .WIDTH (MIDDLE)
    ) u_middle (
        .a         (partial[UPPER-1:LOW]),
        .b         (shifted[UPPER-1:LOW]),
        .carry_in  (1'b0),
        .sum       (middle_next),
        .carry_out (middle_carry_next)
    );

    prefix_adder #(
        .WIDTH (MIDDLE)
    ) u_middle_plus_one (
        .a         (partial[UPPER-1:LOW]),
        .b         (shifted[UPPER-1:LOW]),
        .carry_in  (1'b1),
        .sum       (middle_plus_one_next),
        .carry_out (middle_plus_one_carry_next)
    );

    prefix_adder #(
        .WIDTH (HIGH)
    ) u_high (
        .a         (partial[WIDTH-1:UPPER]),
        .b         (shifted[WIDTH-1:UPPER]),
        .carry_in  (1'b0),
        .sum       (high_next),
        .carry_out ()
    );

    prefix_adder #(
        .WIDTH (HIGH)
    ) u_high_plus_one (
        .a         (partial[WIDTH-1:UPPER]),
        .b         (shifted[WIDTH-1:UPPER]),
        .carry_in  (1'b1),
        .sum       (high_plus_one_next),
        .carry_out ()
    );

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            low                   <= {LOW{1'b0}};
            low_carry             <= 1'b0;
            middle                <= {MIDDLE{1'b0}};
            middle_plus_one       <= {MIDDLE{1'b0}};
            middle_carry          <= 1'b0;
            middle_plus_one_carry <= 1'b0;
            high                  <= {HIGH{1'b0}};
            high_plus_one         <= {HIGH{1'b0}};
        end else if (enable) begin
            low                   <= low_next;
            low_carry             <= low_carry_next;
            middle                <= middle_next;
            middle_plus_one       <= middle_plus_one_next;
            middle_carry          <= middle_carry_next;
            middle_plus_one_carry <= middle_plus_one_carry_next;
            high                  <= high_next;
            high_plus_one         <= high_plus_one_next;
        end
    end

endmodule

`default_nettype wire
