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
    input  wire [2:0]         row_shift,
    input  wire [2:0]         unit_shift,
    output wire               pending,
    output wire               slope_pending,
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
    output wire [4:0]         anchor_right,
    output wire [4:0]         anchor_left
);

    localparam [2:0] OP_CLEAR   = 3'd0;
    localparam [2:0] OP_LOAD_GX = 3'd1;
    localparam [2:0] OP_LOAD_GY = 3'd2;
    localparam [2:0] OP_COLUMN  = 3'd3;
    localparam [2:0] OP_ROW     = 3'd4;
    localparam [2:0] OP_JUMP    = 3'd5;
    localparam [2:0] OP_UNIT    = 3'd6;
    localparam [2:0] OP_REFLECT = 3'd7;

    // q = c X^2 - 2 b X Y + a Y^2 is held at one point, X in code and Y in Doppler units,
    // with GX = 2 c X - 2 b Y and GY = 2 a Y - 2 b X, so that a move is three additions.
    // A column is 8 code units, a jump 64, a unit move n = 2^unit_shift, and a row
    // h = 2^row_shift Doppler units, so a row adds h GY + h^2 a.
    wire signed [29:0] cell_a = {9'd0, coef_a};
    wire signed [29:0] cell_b = {{9{coef_b[20]}}, coef_b};
    wire signed [29:0] cell_c = {9'd0, coef_c};

    // between moves the form register accumulates serial products x * Mx - y * My, sign bit
    // first, with the multiplicands held from the start
    reg [21:0]        bits_x;
    reg [21:0]        bits_y;
    reg [4:0]         remaining;
    reg               active;
    reg signed [42:0] held_x;
    reg signed [42:0] held_y;

    // step state copied per operand, kept apart like the command registers below
    (* keep *) reg multiply_form;
    (* keep *) reg multiply_first;
    (* keep *) reg multiply_second;
    (* keep *) reg sign_x;
    (* keep *) reg sign_y;

    assign busy = active;

    // In the cycle after the start, leading multiplier bits that only repeat the sign are
    // dropped four at a time, up to twelve, both lanes alike, so that a short operand takes
    // fewer cycles. One bit always stays.
    reg         trimming;

    wire [20:0] sign_repeats = ~((bits_x[21:1] ^ bits_x[20:0]) | (bits_y[21:1] ^ bits_y[20:0]));
    wire        repeats_4    = &sign_repeats[20:17] & (remaining > 5'd4);
    wire        repeats_8    = &sign_repeats[20:13] & (remaining > 5'd8);
    wire        repeats_12   = &sign_repeats[20:9] & (remaining > 5'd12);
    wire [4:0]  dropped_bits = repeats_12 ? 5'd12 : repeats_8 ? 5'd8 : repeats_4 ? 5'd4 : 5'd0;

    wire signed [48:0] wide_x = held_x;
    wire signed [48:0] wide_y = held_y;
    wire               take_x = bits_x[21];
    wire               take_y = bits_y[21];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bits_x          <= 22'd0;
            bits_y          <= 22'd0;
            remaining       <= 5'd0;
            active          <= 1'b0;
            trimming        <= 1'b0;
            multiply_form   <= 1'b0;
            multiply_first  <= 1'b0;
            multiply_second <= 1'b0;
            sign_x          <= 1'b0;
            sign_y          <= 1'b0;
            held_x          <= 43'sd0;
            held_y          <= 43'sd0;
        end else if (start) begin
            bits_x          <= multiplier_x;
            bits_y          <= multiplier_y;
            remaining       <= length;
            active          <= (length != 5'd0);
            trimming        <= (length != 5'd0);
            multiply_form   <= 1'b0;
            multiply_first  <= 1'b0;
            multiply_second <= 1'b0;
            sign_x          <= 1'b1;
            sign_y          <= 1'b1;
            held_x          <= multiplicand_x;
            held_y          <= multiplicand_y;
        end else if (trimming) begin
            bits_x          <= bits_x << dropped_bits;
            bits_y          <= bits_y << dropped_bits;
            remaining       <= remaining - dropped_bits;
            trimming        <= 1'b0;
            multiply_form   <= 1'b1;
            multiply_first  <= 1'b1;
            multiply_second <= 1'b1;
        end else if (active) begin
            bits_x          <= {bits_x[20:0], 1'b0};
            bits_y          <= {bits_y[20:0], 1'b0};
            remaining       <= remaining - 5'd1;
            active          <= (remaining != 5'd1);
            multiply_form   <= (remaining != 5'd1);
            multiply_first  <= (remaining != 5'd1);
            multiply_second <= (remaining != 5'd1);
            sign_x          <= 1'b0;
            sign_y          <= 1'b0;
        end
    end

    // Clears and loads act whenever the product is idle and ignore advance. The walk
    // presents them only in states that advance exactly then, so the load decision does
    // not pass through the move logic.
    wire idle     = ~start & ~active;
    wire load_gx  = idle & (operation == OP_LOAD_GX);
    wire load_gy  = idle & (operation == OP_LOAD_GY);
    wire clearing = idle & (operation == OP_CLEAR);
    wire moving   = idle & advance & (operation != OP_CLEAR) & (operation != OP_LOAD_GX)
                  & (operation != OP_LOAD_GY) & (operation != OP_REFLECT);

    // a reflection through the centre keeps q and negates GX and GY
    wire reflecting = idle & advance & (operation == OP_REFLECT);

    // The walk decides a move from the flags of the present cell, and the wide additions
    // would follow in the same cycle behind a decision that fans out to every register bit.
    // A move or clear is therefore registered and applied in the next cycle, and pending
    // tells the walk that the flags do not yet show it. The loads of GX and GY stay
    // immediate, because the product that follows them takes its multiplicand at its start.
    // Each group of sums has its own copy of the command registers, kept apart by synthesis,
    // so that no copy drives more than about a hundred inputs before placement buffers it.
    (* keep *) reg move_form;
    (* keep *) reg row_form_first;
    (* keep *) reg row_form_second;
    (* keep *) reg jump_form_first;
    (* keep *) reg jump_form_second;
    (* keep *) reg unit_form_first;
    (* keep *) reg unit_form_second;
    (* keep *) reg back_form;
    reg [2:0]      unit_size;
    (* keep *) reg move_excess_base;
    (* keep *) reg move_excess_first;
    (* keep *) reg move_excess_second;
    (* keep *) reg move_gx;
    (* keep *) reg row_gx;
    (* keep *) reg jump_gx;
    (* keep *) reg unit_gx;
    (* keep *) reg back_gx;
    (* keep *) reg clear_gx;
    (* keep *) reg reflect_gx;
    (* keep *) reg move_gy;
    (* keep *) reg row_gy;
    (* keep *) reg jump_gy;
    (* keep *) reg unit_gy;
    (* keep *) reg back_gy;
    (* keep *) reg clear_gy;
    (* keep *) reg reflect_gy;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            move_form          <= 1'b0;
            row_form_first     <= 1'b0;
            row_form_second    <= 1'b0;
            jump_form_first    <= 1'b0;
            jump_form_second   <= 1'b0;
            unit_form_first    <= 1'b0;
            unit_form_second   <= 1'b0;
            back_form          <= 1'b0;
            unit_size          <= 3'd0;
            move_excess_base   <= 1'b0;
            move_excess_first  <= 1'b0;
            move_excess_second <= 1'b0;
            move_gx            <= 1'b0;
            row_gx             <= 1'b0;
            jump_gx            <= 1'b0;
            unit_gx            <= 1'b0;
            back_gx            <= 1'b0;
            clear_gx           <= 1'b0;
            reflect_gx         <= 1'b0;
            move_gy            <= 1'b0;
            row_gy             <= 1'b0;
            jump_gy            <= 1'b0;
            unit_gy            <= 1'b0;
            back_gy            <= 1'b0;
            clear_gy           <= 1'b0;
            reflect_gy         <= 1'b0;
        end else begin
            move_form          <= moving;
            row_form_first     <= (operation == OP_ROW);
            row_form_second    <= (operation == OP_ROW);
            jump_form_first    <= (operation == OP_JUMP);
            jump_form_second   <= (operation == OP_JUMP);
            unit_form_first    <= (operation == OP_UNIT);
            unit_form_second   <= (operation == OP_UNIT);
            back_form          <= step_back;
            unit_size          <= unit_shift;
            move_excess_base   <= moving;
            move_excess_first  <= moving;
            move_excess_second <= moving;
            move_gx            <= moving | reflecting;
            row_gx             <= (operation == OP_ROW);
            jump_gx            <= (operation == OP_JUMP);
            unit_gx            <= (operation == OP_UNIT);
            back_gx            <= step_back;
            clear_gx           <= clearing;
            reflect_gx         <= reflecting;
            move_gy            <= moving | reflecting;
            row_gy             <= (operation == OP_ROW);
            jump_gy            <= (operation == OP_JUMP);
            unit_gy            <= (operation == OP_UNIT);
            back_gy            <= step_back;
            clear_gy           <= clearing;
            reflect_gy         <= reflecting;
        end
    end

    assign pending = move_form | clear_gx;

    // row terms, h GY, h^2 a, 2 h b and 2 h a
    reg signed [48:0] row_slope;
    reg signed [48:0] row_square;
    reg signed [39:0] row_b;
    reg signed [39:0] row_a;

    always @(*) begin
        case (row_shift)
            3'd0: begin
                row_slope  = gy;
                row_square = cell_a;
                row_b      = cell_b <<< 1;
                row_a      = cell_a <<< 1;
            end
            3'd1: begin
                row_slope  = gy <<< 1;
                row_square = cell_a <<< 2;
                row_b      = cell_b <<< 2;
                row_a      = cell_a <<< 2;
            end
            3'd2: begin
                row_slope  = gy <<< 2;
                row_square = cell_a <<< 4;
                row_b      = cell_b <<< 3;
                row_a      = cell_a <<< 3;
            end
            3'd3: begin
                row_slope  = gy <<< 3;
                row_square = cell_a <<< 6;
                row_b      = cell_b <<< 4;
                row_a      = cell_a <<< 4;
            end
            default: begin
                row_slope  = gy <<< 4;
                row_square = cell_a <<< 8;
                row_b      = cell_b <<< 5;
                row_a      = cell_a <<< 5;
            end
        endcase
    end

    // unit terms, n GX, n^2 c, 2 n c and 2 n b
    reg signed [48:0] unit_slope;
    reg signed [48:0] unit_square;
    reg signed [39:0] unit_c;
    reg signed [39:0] unit_b;

    always @(*) begin
        case (unit_size)
            3'd0: begin
                unit_slope  = gx;
                unit_square = cell_c;
                unit_c      = cell_c <<< 1;
                unit_b      = cell_b <<< 1;
            end
            3'd1: begin
                unit_slope  = gx <<< 1;
                unit_square = cell_c <<< 2;
                unit_c      = cell_c <<< 2;
                unit_b      = cell_b <<< 2;
            end
            3'd2: begin
                unit_slope  = gx <<< 2;
                unit_square = cell_c <<< 4;
                unit_c      = cell_c <<< 3;
                unit_b      = cell_b <<< 3;
            end
            3'd3: begin
                unit_slope  = gx <<< 3;
                unit_square = cell_c <<< 6;
                unit_c      = cell_c <<< 4;
                unit_b      = cell_b <<< 4;
            end
            3'd4: begin
                unit_slope  = gx <<< 4;
                unit_square = cell_c <<< 8;
                unit_c      = cell_c <<< 5;
                unit_b      = cell_b <<< 5;
            end
            default: begin
                unit_slope  = gx <<< 5;
                unit_square = cell_c <<< 10;
                unit_c      = cell_c <<< 6;
                unit_b      = cell_b <<< 6;
            end
        endcase
    end

    // move terms
    wire signed [48:0] move_slope  = jump_form_first ? (gx <<< 6) : row_form_first ? row_slope : unit_form_first ? unit_slope : (gx <<< 3);
    wire signed [48:0] move_first  = move_slope ^ {49{back_form}};
    wire signed [48:0] move_second = jump_form_second ? (cell_c <<< 12) : row_form_second ? row_square : unit_form_second ? unit_square : (cell_c <<< 6);

    wire signed [39:0] gx_term     = reflect_gx ? (gx <<< 1) : jump_gx ? (cell_c <<< 7) : row_gx ? row_b
                                   : unit_gx ? unit_c : (cell_c <<< 4);
    wire signed [39:0] gy_term     = reflect_gy ? (gy <<< 1) : jump_gy ? (cell_b <<< 7) : row_gy ? row_a
                                   : unit_gy ? unit_b : (cell_b <<< 4);
    wire               gx_subtract = back_gx ^ row_gx ^ reflect_gx;
    wire               gy_subtract = back_gy ^ ~row_gy;
    wire signed [39:0] gx_step     = gx_term ^ {40{gx_subtract}};
    wire signed [39:0] gy_step     = gy_term ^ {40{gy_subtract}};

    // form
    reg [48:0] form_base;
    reg [48:0] form_first;
    reg [48:0] form_second;
    reg        form_carry;

    always @(*) begin
        form_base   = multiply_form ? {form[47:0], take_x & sign_x} : form;
        form_first  = !multiply_first ? move_first : take_x ? (sign_x ? ~wide_x : wide_x) : 49'd0;
        form_second = !multiply_second ? move_second : take_y ? (sign_y ? wide_y : ~wide_y) : 49'd0;
        form_carry  = multiply_form ? (take_y & ~sign_y) : back_form;
    end

    split_accumulator #(
        .WIDTH (49)
    ) u_form (
        .clk        (clk),
        .rst_n      (rst_n),
        .load       (start),
        .load_value (49'd0),
        .enable     (multiply_form | move_form),
        .base       (form_base),
        .first      (form_first),
        .second     (form_second),
        .carry_in   (form_carry),
        .value      (form)
    );

    // The shell test is read after every move, so the difference q - limit is kept beside
    // q and takes the same terms, and the flag is its sign bit as soon as the move lands.
    // Between moves the difference is recomputed from the form. It matches a comparison of
    // the form only while q fits 49 bits, which the search limits and the group reach
    // guarantee.
    wire [49:0] excess;

    split_accumulator #(
        .WIDTH (50)
    ) u_excess (
        .clk        (clk),
        .rst_n      (rst_n),
        .load       (1'b0),
        .load_value (50'd0),
        .enable     (1'b1),
        .base       (move_excess_base ? excess : {form[48], form}),
        .first      (move_excess_first ? {move_first[48], move_first} : ~{4'd0, limit}),
        .second     (move_excess_second ? {move_second[48], move_second} : 50'd0),
        .carry_in   (move_excess_base ? back_form : ~limit_inclusive),
        .value      (excess)
    );

    // differences
    split_accumulator #(
        .WIDTH (40)
    ) u_gx (
        .clk        (clk),
        .rst_n      (rst_n),
        .load       (clear_gx | load_gx),
        .load_value (load_gx ? {form[38:0], 1'b0} : 40'd0),
        .enable     (move_gx),
        .base       (gx),
        .first      (gx_step),
        .second     (40'd0),
        .carry_in   (gx_subtract),
        .value      (gx)
    );

    split_accumulator #(
        .WIDTH (40)
    ) u_gy (
        .clk        (clk),
        .rst_n      (rst_n),
        .load       (clear_gy | load_gy),
        .load_value (load_gy ? {form[38:0], 1'b0} : 40'd0),
        .enable     (move_gy),
        .base       (gy),
        .first      (gy_step),
        .second     (40'd0),
        .carry_in   (gy_subtract),
        .value      (gy)
    );

    // A move of n code units to the right stays short of the chord centre rounded half up
    // while GX + (2n - 1) c <= 0, that is c - GX >= 2n c, and one to the left while
    // GX > (2n - 1) c, that is GX + c - 1 >= 2n c. Each sum is compared with c after a
    // shift by log2(2n), and flag bit p is for n = 1, 2, 4, 8 and 64.
    reg [20:0] c_less_one;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            c_less_one <= 21'd0;
        else
            c_less_one <= coef_c - 21'd1;
    end

    wire [40:0] right_sum;
    wire [40:0] left_sum;

    prefix_adder #(
        .WIDTH (41)
    ) u_right_sum (
        .a         ({20'd0, coef_c}),
        .b         (~{gx[39], gx}),
        .carry_in  (1'b1),
        .sum       (right_sum),
        .carry_out ()
    );

    prefix_adder #(
        .WIDTH (41)
    ) u_left_sum (
        .a         ({gx[39], gx}),
        .b         ({20'd0, c_less_one}),
        .carry_in  (1'b0),
        .sum       (left_sum),
        .carry_out ()
    );

    reg [4:0] anchor_step_right;
    reg [4:0] anchor_step_left;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            anchor_step_right <= 5'd0;
            anchor_step_left  <= 5'd0;
        end else begin
            anchor_step_right[0] <= ~right_sum[40] & (right_sum[39:1] >= {18'd0, coef_c});
            anchor_step_right[1] <= ~right_sum[40] & (right_sum[39:2] >= {17'd0, coef_c});
            anchor_step_right[2] <= ~right_sum[40] & (right_sum[39:3] >= {16'd0, coef_c});
            anchor_step_right[3] <= ~right_sum[40] & (right_sum[39:4] >= {15'd0, coef_c});
            anchor_step_right[4] <= ~right_sum[40] & (right_sum[39:7] >= {12'd0, coef_c});
            anchor_step_left[0]  <= ~left_sum[40] & (left_sum[39:1] >= {18'd0, coef_c});
            anchor_step_left[1]  <= ~left_sum[40] & (left_sum[39:2] >= {17'd0, coef_c});
            anchor_step_left[2]  <= ~left_sum[40] & (left_sum[39:3] >= {16'd0, coef_c});
            anchor_step_left[3]  <= ~left_sum[40] & (left_sum[39:4] >= {15'd0, coef_c});
            anchor_step_left[4]  <= ~left_sum[40] & (left_sum[39:7] >= {12'd0, coef_c});
        end
    end

    assign anchor_right = anchor_step_right;
    assign anchor_left  = anchor_step_left;

    // The anchor flags follow GX by a cycle, so after a move they settle a cycle later than
    // the shell flags, and slope_pending covers that cycle.
    reg slope_settling;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            slope_settling <= 1'b0;
        else
            slope_settling <= move_gx | clear_gx;
    end

    assign slope_pending = move_gx | clear_gx | slope_settling;

    // shell flags
    assign in_ellipse       = excess[49];
    assign at_or_above_zero = ~form[48];

endmodule

// A sum kept in three parts: the low part with its carry out, and the middle and high parts
// each for both carries in, with their own carries out. Each addition then has a third of the
// carry chain, and the selection by the registered carries moves to the reader. A load
// writes a plain value with the carries clear and bypasses the adders.
module split_accumulator #(
    parameter WIDTH = 49
) (
    input  wire             clk,
    input  wire             rst_n,
    input  wire             load,
    input  wire [WIDTH-1:0] load_value,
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
        end else if (load) begin
            low                   <= load_value[LOW-1:0];
            low_carry             <= 1'b0;
            middle                <= load_value[UPPER-1:LOW];
            middle_plus_one       <= load_value[UPPER-1:LOW];
            middle_carry          <= 1'b0;
            middle_plus_one_carry <= 1'b0;
            high                  <= load_value[WIDTH-1:UPPER];
            high_plus_one         <= load_value[WIDTH-1:UPPER];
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
