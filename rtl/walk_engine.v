`default_nettype none

module walk_engine (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        enable,
    input  wire        dwell_begin,
    input  wire        restart,
    input  wire        step_begin,
    input  wire [4:0]  lanes_in_use,
    input  wire [15:0] reference_block,
    input  wire [31:0] corr_bias,
    input  wire [31:0] corr_drift,
    input  wire [19:0] p11,
    input  wire [19:0] p12,
    input  wire [19:0] p22,
    input  wire [15:0] found_mask,
    input  wire [15:0] confirming_mask,
    output reg  [15:0] degenerate_mask,

    output reg         table_req,
    output reg  [5:0]  table_addr,
    input  wire        table_ack,
    input  wire [63:0] table_rdata,
    input  wire        saved_valid,
    input  wire [3:0]  saved_channel,
    input  wire        saved_covariance,
    output reg         mapping_lost,

    output reg         cell_valid,
    output reg         cell_end,
    output reg  [3:0]  cell_lane,
    output reg         cell_kind,
    output reg  [3:0]  cell_channel,
    output reg  [13:0] cell_code,
    output reg  [15:0] cell_dopp,
    output reg  [4:0]  cell_prn,
    input  wire        cell_taken,
    output wire        busy,
    output wire        parked
);

    // dwell and step control
    localparam [5:0] S_IDLE          = 6'd0;
    localparam [5:0] S_DWELL_LATCH   = 6'd1;
    localparam [5:0] S_DWELL_MASKS   = 6'd2;
    localparam [5:0] S_BIAS_WAIT     = 6'd3;
    localparam [5:0] S_STEP_START    = 6'd4;
    localparam [5:0] S_SLOT_START    = 6'd5;
    localparam [5:0] S_SLOT_WALK     = 6'd6;
    localparam [5:0] S_END_TOKEN     = 6'd7;
    localparam [5:0] S_STEP_END      = 6'd8;
    localparam [5:0] S_SCAN_NEXT     = 6'd9;

    // channel setup
    localparam [5:0] S_READ0         = 6'd10;
    localparam [5:0] S_READ1         = 6'd11;
    localparam [5:0] S_MUL_D         = 6'd12;
    localparam [5:0] S_MUL_SCALE     = 6'd13;
    localparam [5:0] S_MUL_PROP      = 6'd14;
    localparam [5:0] S_MUL_ROW       = 6'd15;
    localparam [5:0] S_MUL_OFFSET    = 6'd16;

    // shell walk of one channel
    localparam [5:0] S_EVAL_CLEAR    = 6'd17;
    localparam [5:0] S_NAV_UP        = 6'd18;
    localparam [5:0] S_NAV_DOWN      = 6'd19;
    localparam [5:0] S_ROW_START     = 6'd20;
    localparam [5:0] S_SEEK_CLAMP    = 6'd21;
    localparam [5:0] S_SEEK_DECIDE   = 6'd22;
    localparam [5:0] S_MUL_SIDES     = 6'd23;
    localparam [5:0] S_GLIDE         = 6'd24;
    localparam [5:0] S_SEEK_LEFT     = 6'd25;
    localparam [5:0] S_SEEK_BACK     = 6'd26;
    localparam [5:0] S_SCAN          = 6'd27;
    localparam [5:0] S_SKIP          = 6'd28;
    localparam [5:0] S_SKIP_BACK     = 6'd29;
    localparam [5:0] S_SKIP_FORWARD  = 6'd30;
    localparam [5:0] S_RESUME        = 6'd31;
    localparam [5:0] S_ROW_UP        = 6'd32;
    localparam [5:0] S_NEXT_CHANNEL  = 6'd33;

    // confirm group
    localparam [5:0] S_MUL_NINE      = 6'd34;
    localparam [5:0] S_READ2         = 6'd35;
    localparam [5:0] S_GROUP_DIFF    = 6'd36;
    localparam [5:0] S_GROUP_WRAP    = 6'd37;
    localparam [5:0] S_GROUP_START   = 6'd38;
    localparam [5:0] S_GROUP_U       = 6'd39;
    localparam [5:0] S_GROUP_W       = 6'd40;
    localparam [5:0] S_GROUP_Q       = 6'd41;
    localparam [5:0] S_GROUP_TEST    = 6'd42;
    localparam [5:0] S_GROUP_MOVE    = 6'd43;
    localparam [5:0] S_SHIFT         = 6'd44;
    localparam [5:0] S_REFLECT       = 6'd45;
    localparam [5:0] S_REFLECTED     = 6'd46;
    localparam [5:0] S_GUIDE         = 6'd47;

    localparam [1:0] PURPOSE_SCAN  = 2'd0;
    localparam [1:0] PURPOSE_VISIT = 2'd1;
    localparam [1:0] PURPOSE_GROUP = 2'd2;

    localparam [3:0] MUL_D      = 4'd0;
    localparam [3:0] MUL_SCALE  = 4'd1;
    localparam [3:0] MUL_PROP   = 4'd2;
    localparam [3:0] MUL_ROW    = 4'd3;
    localparam [3:0] MUL_OFFSET = 4'd4;
    localparam [3:0] MUL_NINE   = 4'd5;
    localparam [3:0] MUL_U      = 4'd6;
    localparam [3:0] MUL_W      = 4'd7;
    localparam [3:0] MUL_Q      = 4'd8;
    localparam [3:0] MUL_SIDES  = 4'd9;

    localparam [2:0] OP_CLEAR   = 3'd0;
    localparam [2:0] OP_LOAD_GX = 3'd1;
    localparam [2:0] OP_LOAD_GY = 3'd2;
    localparam [2:0] OP_COLUMN  = 3'd3;
    localparam [2:0] OP_ROW     = 3'd4;
    localparam [2:0] OP_JUMP    = 3'd5;
    localparam [2:0] OP_UNIT    = 3'd6;
    localparam [2:0] OP_REFLECT = 3'd7;

    localparam [14:0] MODULUS      = 15'd16368;
    localparam [24:0] MODULUS_32   = 25'd523776;
    localparam [24:0] MODULUS_1024 = 25'd16760832;

    // walk position {shell, channel, row, first column}, from the lowest row any step allows
    localparam [23:0] WALK_START = {4'd0, 4'd0, 9'h110, 7'b1100001};

    // a cell more than 4344 code or Doppler units from the centre is outside every ellipse,
    // because q <= 9D needs dt^2 <= 9a and a is below 2^21. A nearer candidate keeps all
    // nine cells within 4360 and 4376 units, where q fits the 49-bit form.
    localparam signed [14:0] GROUP_CODE_REACH = 15'sd4352;
    localparam signed [16:0] GROUP_DOPP_REACH = 17'sd4360;

    reg [5:0]  state;
    reg [1:0]  purpose;
    reg        group_mode;
    reg        scan_pending;

    // dwell values
    reg [19:0] p11_dwell;
    reg [19:0] p12_dwell;
    reg [19:0] p22_dwell;
    reg [15:0] drift_dopp;
    reg [19:0] bias_offset;
    reg [24:0] bias_latched;
    reg [15:0] found_dwell;
    reg [15:0] confirming_dwell;
    reg [15:0] walk_channels;
    reg [23:0] dwell_position;
    reg        shells_kept;
    reg [23:0] next_position;
    reg        next_restart;

    // channels written in this dwell, walked with their dwell-start enable and covariance
    // so that the others keep their slots, with their own cells left idle
    reg [15:0] dropped;
    reg [15:0] held_valid;
    reg [15:0] held_enable;
    reg        shadow_valid;
    reg [3:0]  shadow_channel;
    reg [59:0] shadow_covariance;
    reg        enable_check;
    reg        check_read;

    // D of the kept covariance with the dwell's clock covariance, a c - b^2 from one
    // multiplier bit of a and of b every two cycles
    reg        check_d;
    reg        check_load;
    reg        check_second;
    reg [4:0]  check_count;
    reg [1:0]  check_carry;
    reg [20:0] check_c;
    reg [20:0] check_b;
    reg [23:0] check_sum;
    reg        check_sticky;

    // channel values
    reg [20:0]        coef_a;
    reg signed [20:0] coef_b;
    reg [20:0]        coef_c;
    reg [45:0]        d_value;
    reg [15:0]        row_limit;
    reg [2:0]         row_shift;
    reg               leap_ok;
    reg               single_cell;
    reg               sides_test;
    reg [15:0]        code_centre;
    reg [15:0]        dopp_centre;
    reg [4:0]         prn;
    reg [30:0]        scale;
    reg [3:0]         band_low;
    reg [3:0]         band_high;

    // walk position
    reg [3:0]         shell;
    reg [3:0]         channel;
    reg signed [8:0]  row;
    reg signed [5:0]  column;
    reg signed [13:0] row_offset;
    reg signed [13:0] anchor_code;
    reg signed [13:0] anchor_delta;
    reg signed [14:0] glide_left;
    reg signed [6:0]  left_guess;
    reg signed [6:0]  skip_guess;
    reg               left_known;
    reg               skip_known;
    reg               guided_left;
    reg               guided_skip;
    reg               past_inner;
    reg signed [6:0]  guide_target;
    reg [5:0]         guide_return;
    reg signed [8:0]  visit_row;
    reg signed [6:0]  visit_column;
    reg [5:0]         shift_return;
    reg               leaping;
    reg               live;
    reg               exhausted;
    reg               emitted_any;
    reg [6:0]         slot;
    reg [4:0]         lane;
    reg [3:0]         scan_channel;

    // confirm group
    reg [15:0]       group_code;
    reg [15:0]       group_dopp;
    reg signed [1:0] group_row;
    reg signed [1:0] group_column;
    reg signed [14:0] offset_code;
    reg signed [16:0] offset_dopp;

    reg        mul_start;
    reg [3:0]  mul_op;

    // table words are taken into a local register beside the walk, one cycle after the ack,
    // because the read register sits at the SRAM and also feeds the other requesters
    reg        table_ready;
    reg [63:0] table_word;

    assign busy = (state != S_IDLE) | cell_valid;

    wire scan_now = scan_pending & (((slot == 7'd1) & ~scan_channel[3]) | ((slot == 7'd2) & scan_channel[3]));

    wire [3:0] target = (purpose == PURPOSE_SCAN)  ? scan_channel
                      : (purpose == PURPOSE_GROUP) ? slot[3:0] : channel;

    // words of a written channel as they stood at the dwell start; a confirm group reads
    // its channel's current words
    wire        enable_seen     = held_valid[target] ? held_enable[target] : table_word[63];
    wire        shadow_hit      = shadow_valid & (shadow_channel == target) & (purpose != PURPOSE_GROUP);
    wire [59:0] covariance_word = table_word[59:0];

    // The kept covariance replaces word 1 as the word is taken, one cycle before the walk
    // uses it, so the coefficient sums start from a register. The kept word is set by the
    // arbiter's save read, which comes before the write's grant, so a read that returns
    // the new word is acked after the kept word is in place.
    wire        shadow_word     = shadow_hit & (table_addr[1:0] == 2'd1);

    // channel coefficients with the dwell's clock covariance
    wire [20:0] coef_a_next;
    wire [20:0] coef_b_next;
    wire [20:0] coef_c_next;

    prefix_adder #(
        .WIDTH (21)
    ) u_coef_a_adder (
        .a         ({1'b0, covariance_word[19:0]}),
        .b         ({1'b0, p11_dwell}),
        .carry_in  (1'b0),
        .sum       (coef_a_next),
        .carry_out ()
    );

    prefix_adder #(
        .WIDTH (21)
    ) u_coef_b_adder (
        .a         ({covariance_word[39], covariance_word[39:20]}),
        .b         ({p12_dwell[19], p12_dwell}),
        .carry_in  (1'b0),
        .sum       (coef_b_next),
        .carry_out ()
    );

    prefix_adder #(
        .WIDTH (21)
    ) u_coef_c_adder (
        .a         ({1'b0, covariance_word[59:40]}),
        .b         ({1'b0, p22_dwell}),
        .carry_in  (1'b0),
        .sum       (coef_c_next),
        .carry_out ()
    );
    wire        saved_walking   = walk_channels[saved_channel];
    wire        shadow_free     = ~shadow_valid | ~walk_channels[shadow_channel];
    wire        dwell_start     = enable & (state == S_DWELL_MASKS);

    // c = c_ch + P22 and b = b_ch + P12 are loaded bit by bit, then a and b are added again
    // bit by bit as the multipliers of c and b
    wire [20:0] shadow_b = {shadow_covariance[39], shadow_covariance[39:20]};
    wire [19:0] shadow_c = shadow_covariance[59:40];
    wire [20:0] shadow_a = {1'b0, shadow_covariance[19:0]};
    wire [20:0] p11_wide = {1'b0, p11_dwell};
    wire [20:0] p12_wide = {p12_dwell[19], p12_dwell};

    wire c_x = shadow_c[check_count];
    wire c_y = p22_dwell[check_count];
    wire b_x = shadow_b[check_count];
    wire b_y = p12_wide[check_count];
    wire a_x = shadow_a[check_count];
    wire a_y = p11_wide[check_count];

    wire c_bit   = c_x ^ c_y ^ check_carry[0];
    wire c_carry = (c_x & c_y) | (check_carry[0] & (c_x ^ c_y));
    wire b_bit   = b_x ^ b_y ^ check_carry[1];
    wire b_carry = (b_x & b_y) | (check_carry[1] & (b_x ^ b_y));
    wire a_bit   = a_x ^ a_y ^ check_carry[0];
    wire a_carry = (a_x & a_y) | (check_carry[0] & (a_x ^ a_y));

    // b^2 is subtracted, except for the sign bit of b, whose weight is negative
    wire        b_subtract = (check_count != 5'd20);
    wire [23:0] c_term     = {3'd0, check_c};
    wire [23:0] b_term     = {{3{check_b[20]}}, check_b};
    wire [23:0] d_addend   = !check_second ? (a_bit ? c_term : 24'd0)
                           : !b_bit ? 24'd0 : b_subtract ? ~b_term : b_term;
    wire [23:0] d_next;

    prefix_adder #(
        .WIDTH (24)
    ) u_check_adder (
        .a         (check_sum),
        .b         (d_addend),
        .carry_in  (check_second & b_bit & b_subtract),
        .sum       (d_next),
        .carry_out ()
    );

    // cell fields around the centre or the candidate, the three sums of the code wrap side by side
    wire [15:0]        base_code     = group_mode ? group_code : {2'd0, code_centre[13:0]};
    wire [15:0]        base_dopp     = group_mode ? group_dopp : dopp_centre;
    wire signed [5:0]  step_column   = group_mode ? {{4{group_column[1]}}, group_column} : column;
    wire signed [8:0]  step_row      = group_mode ? {{7{group_row[1]}}, group_row} : row;
    wire signed [16:0] step_anchor   = group_mode ? 17'sd0 : {{3{row_offset[13]}}, row_offset};
    wire signed [16:0] code_step     = {{8{step_column[5]}}, step_column, 3'd0} + step_anchor;
    wire signed [15:0] step_dopp     = {{7{step_row[8]}}, step_row} <<< row_shift;
    wire signed [16:0] code_sum      = $signed({1'b0, base_code}) + code_step;
    wire signed [16:0] code_above    = $signed({1'b0, base_code}) + (code_step - $signed({2'd0, MODULUS}));
    wire signed [16:0] code_below    = $signed({1'b0, base_code}) + (code_step + $signed({2'd0, MODULUS}));
    wire [13:0]        cell_code_now = code_sum[16] ? code_below[13:0] : ~code_above[16] ? code_above[13:0] : code_sum[13:0];
    wire [15:0]        cell_dopp_now = base_dopp + step_dopp;

    // Doppler step h = 2^row_shift, and the row limit J = 240 / h
    wire signed [16:0] row_step   = 17'sd1 <<< row_shift;
    wire [8:0]         row_top    = 9'd15 << (3'd4 - row_shift);

    // a group row wraps in Doppler when the candidate is within one step of the end of the range
    wire signed [16:0] group_row_step  = (group_row == 2'sd1) ? row_step : (group_row == -2'sd1) ? (17'sd0 - row_step) : 17'sd0;
    wire signed [16:0] group_dopp_next = $signed({group_dopp[15], group_dopp}) + group_row_step;
    wire               group_row_wraps = group_dopp_next[16] ^ group_dopp_next[15];
    wire [3:0]         group_lane      = {group_row[1], group_row, 1'b0} + {{2{group_row[1]}}, group_row}
                                       + {{2{group_column[1]}}, group_column} + 4'd4;

    // candidate offset from the centre, registered in two steps
    wire signed [14:0] offset_code_raw = $signed({1'b0, group_code[13:0]}) - $signed({1'b0, code_centre[13:0]});
    wire signed [16:0] offset_dopp_raw = $signed({group_dopp[15], group_dopp}) - $signed({dopp_centre[15], dopp_centre});
    wire signed [14:0] offset_wrapped  = (offset_code >= 15'sd8184) ? (offset_code - $signed(MODULUS))
                                       : (offset_code < -15'sd8184) ? (offset_code + $signed(MODULUS))
                                       : offset_code;
    wire               group_near      = (offset_code >= -GROUP_CODE_REACH) & (offset_code <= GROUP_CODE_REACH)
                                       & (offset_dopp >= -GROUP_DOPP_REACH) & (offset_dopp <= GROUP_DOPP_REACH);

    // first group cell, 8 code and h Doppler units below the candidate
    wire signed [14:0] corner_code      = offset_code - 15'sd8;
    wire signed [16:0] corner_dopp      = offset_dopp - row_step;
    wire signed [16:0] corner_dopp_back = 17'sd0 - corner_dopp;

    // group rows in serpentine order
    wire heading_right = (group_row != 2'sd0);
    wire row_finished  = heading_right ? (group_column == 2'sd1) : (group_column == -2'sd1);
    wire group_done    = row_finished & (group_row == 2'sd1);

    // products in the form register
    reg [21:0]        mul_x;
    reg [21:0]        mul_y;
    reg [4:0]         mul_length;
    reg signed [42:0] mul_mx;
    reg signed [42:0] mul_my;

    wire signed [48:0] form;
    wire signed [39:0] gx;
    wire signed [39:0] gy;
    wire               mul_busy;
    wire               mul_idle = ~mul_busy & ~mul_start;

    wire [4:0] shell_plus_one = {1'b0, shell} + 5'd1;
    wire [4:0] shell_negated  = 5'd0 - {1'b0, shell};

    always @(*) begin
        mul_y      = 22'd0;
        mul_my     = {{22{coef_b[20]}}, coef_b};
        mul_length = 5'd14;
        case (mul_op)
            MUL_D: begin
                mul_x      = {1'b0, coef_c};
                mul_y      = {coef_b[20], coef_b};
                mul_length = 5'd22;
                mul_mx     = {22'd0, coef_a};
            end
            MUL_SCALE: begin
                mul_x      = {scale[15:0], 6'd0};
                mul_length = 5'd16;
                mul_mx     = 43'sd21789;
            end
            MUL_PROP: begin
                mul_x      = {dopp_centre, 6'd0};
                mul_length = 5'd16;
                mul_mx     = {{12{scale[30]}}, scale};
            end
            MUL_ROW: begin
                mul_x      = {shell_plus_one, 17'd0};
                mul_length = 5'd5;
                mul_mx     = {22'd0, coef_c};
            end
            MUL_OFFSET: begin
                mul_x      = {shell_negated, 17'd0};
                mul_length = 5'd5;
                mul_mx     = {1'b0, d_value[41:0]};
            end
            MUL_NINE: begin
                mul_x      = {5'd9, 17'd0};
                mul_length = 5'd5;
                mul_mx     = {1'b0, d_value[41:0]};
            end
            MUL_U: begin
                mul_x      = {corner_code[13:0], 8'd0};
                mul_y      = {corner_dopp[13:0], 8'd0};
                mul_mx     = {22'd0, coef_c};
            end
            MUL_W: begin
                mul_x      = {corner_dopp[13:0], 8'd0};
                mul_y      = {corner_code[13:0], 8'd0};
                mul_mx     = {22'd0, coef_a};
            end
            MUL_SIDES: begin
                mul_x      = {7'd56, 15'd0};
                mul_y      = {2'd0, shell_plus_one, 15'd0};
                mul_length = 5'd7;
                mul_mx     = {22'd0, coef_c};
                mul_my     = {1'b0, d_value[41:0]};
            end
            default: begin
                mul_x      = {corner_code[13:0], 8'd0};
                mul_y      = {corner_dopp_back[13:0], 8'd0};
                mul_mx     = {{4{gx[39]}}, gx[39:1]};
                mul_my     = {{4{gy[39]}}, gy[39:1]};
            end
        endcase
    end

    wire form_positive = ~form[48] & (form != 49'sd0);

    // round(x / 256) = floor((x + 128) / 256) = (x >>> 8) + x[7], from the correction
    // latched with P so that the adder starts at a register
    wire [24:0] bias_value;
    wire [24:0] centre_value;

    prefix_adder #(
        .WIDTH (25)
    ) u_bias_adder (
        .a         ({bias_latched[24], bias_latched[24:1]}),
        .b         (MODULUS_1024),
        .carry_in  (bias_latched[0]),
        .sum       (bias_value),
        .carry_out ()
    );

    // prop + code + round(corr_bias / 256) + 32 x 16368 stays positive and below 64 x 16368,
    // with the product taken into a register first and the reduction started a cycle later
    reg  [22:0] prop_latched;
    reg         centre_ready;

    wire [24:0] centre_prop    = {{2{prop_latched[22]}}, prop_latched};
    wire [24:0] centre_code_term  = {9'd0, code_centre};
    wire [24:0] centre_bias    = {5'd0, bias_offset};
    wire [24:0] centre_partial = centre_prop ^ centre_code_term ^ centre_bias;
    wire [24:0] centre_carries = (centre_prop & centre_code_term) | (centre_prop & centre_bias) | (centre_code_term & centre_bias);

    prefix_adder #(
        .WIDTH (25)
    ) u_centre_adder (
        .a         (centre_partial),
        .b         ({centre_carries[23:0], 1'b0}),
        .carry_in  (1'b0),
        .sum       (centre_value),
        .carry_out ()
    );

    wire        reduce_start = (state == S_DWELL_MASKS) | centre_ready;
    wire [13:0] reduced;
    wire        reduce_busy;

    code_reducer #(
        .VALUE_WIDTH (25),
        .TOP_SHIFT   (10),
        .LOW_SHIFT   (5)
    ) u_reducer (
        .clk       (clk),
        .rst_n     (rst_n),
        .start     (reduce_start),
        .low_value (state != S_DWELL_MASKS),
        .value     ((state == S_DWELL_MASKS) ? bias_value : centre_value),
        .remainder (reduced),
        .busy      (reduce_busy)
    );

    wire [15:0] drift_rounded = corr_drift[23:8] + {15'd0, corr_drift[7]};

    // quadratic form
    reg  [2:0] eval_op;
    reg        eval_advance;
    reg        eval_back;
    wire       eval_pending;
    wire       slope_pending;
    wire [4:0] anchor_right;
    wire [4:0] anchor_left;
    reg  [2:0] unit_shift;
    wire       in_ellipse;
    wire       emit;

    quadratic_form u_form (
        .clk              (clk),
        .rst_n            (rst_n),
        .start            (mul_start),
        .length           (mul_length),
        .multiplier_x     (mul_x),
        .multiplier_y     (mul_y),
        .multiplicand_x   (mul_mx),
        .multiplicand_y   (mul_my),
        .busy             (mul_busy),
        .operation        (eval_op),
        .advance          (eval_advance),
        .step_back        (eval_back),
        .row_shift        (row_shift),
        .unit_shift       (unit_shift),
        .pending          (eval_pending),
        .slope_pending    (slope_pending),
        .coef_a           (coef_a),
        .coef_b           (coef_b),
        .coef_c           (coef_c),
        .limit            (d_value),
        .limit_inclusive  (group_mode | (shell == 4'd8)),
        .form             (form),
        .gx               (gx),
        .gy               (gy),
        .in_ellipse       (in_ellipse),
        .at_or_above_zero (emit),
        .anchor_right     (anchor_right),
        .anchor_left      (anchor_left)
    );

    // row bounds: a row j can hold a cell of shell k only if j^2 h^2 <= (k + 1) c, and
    // abs(j) <= J. The square is registered, and every state that reads it follows a move.
    // A visit with a row band from the visit before also stops above abs(j) = band_high
    // (15 sets no bound), and leaves from row -band_low to its mirror row when band_low > 0.
    wire [8:0]  row_magnitude  = row[8] ? (9'd0 - row) : row;
    wire [8:0]  row_outward    = row_magnitude + 9'd1;
    wire [17:0] outward_square = row_outward * row_outward;
    reg         outward_fits;
    reg         leap_row;
    reg  [8:0]  square_row;
    wire        square_pending = (square_row != row);
    wire        up_possible    = row[8] | outward_fits;
    wire        below_band     = (band_high == 4'd15) | (row_magnitude < {5'd0, band_high});

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            outward_fits <= 1'b0;
            leap_row     <= 1'b0;
            square_row   <= 9'd0;
        end else begin
            outward_fits <= (row_magnitude < row_top) & (outward_square <= {2'd0, row_limit}) & below_band;
            leap_row     <= row[8] & (row_magnitude == {5'd0, band_low});
            square_row   <= row;
        end
    end

    // (k + 1) c / h^2, kept within 16 bits
    wire [25:0] limit_shifted = form[25:0] >> {row_shift, 1'b0};
    wire [15:0] limit_value   = (limit_shifted[25:16] != 10'd0) ? 16'hffff : limit_shifted[15:0];

    // (k + 2) c for the empty shell count, kept in scale, which is free once the centre is known
    wire [25:0] next_scaled;

    prefix_adder #(
        .WIDTH (26)
    ) u_next_adder (
        .a         (form[25:0]),
        .b         ({5'd0, coef_c}),
        .carry_in  (1'b0),
        .sum       (next_scaled),
        .carry_out ()
    );


    // Doppler step from the tilt: the largest h of 16, 8, 4 and 2 with abs(b) h <= 4c, else 1
    wire [20:0] b_magnitude = coef_b[20] ? (21'd0 - coef_b) : coef_b;
    wire [22:0] b_wide      = {2'd0, b_magnitude};
    wire [22:0] c_wide      = {2'd0, coef_c};
    wire [2:0]  step_choice = ((b_wide << 2) <= c_wide) ? 3'd4
                            : ((b_wide << 1) <= c_wide) ? 3'd3
                            : (b_wide <= c_wide)        ? 3'd2
                            : (b_wide <= (c_wide << 1)) ? 3'd1 : 3'd0;

    // Leaps of eight columns pay only when the chord is longer, D >= 128c. With D < 4c
    // the chord is shorter than 12 units and a row holds no cell but its anchor.
    wire        chord_wide   = (form[45:7] >= {18'd0, coef_c});
    wire        chord_narrow = (form[45:2] < {23'd0, coef_c});

    wire signed [6:0] first_column = (row == visit_row) ? visit_column : -7'sd31;
    wire signed [6:0] column_wide  = {column[5], column};
    wire              left_open    = (column_wide > first_column);
    wire              right_open   = (column != 6'sd31);
    wire              left_leap    = leap_ok & ~guided_left & (column_wide >= first_column + 7'sd8);
    wire              right_leap   = leap_ok & ~guided_skip & (column <= 6'sd23);

    // A row's first inside column and the end of its inner cells lie near those of the row
    // before, so the walk moves next to them in column steps without reading the flags and
    // then searches one column at a time. The cells with q < (k + 1) D form one run in a row,
    // and those with q < kD one run within it, so the search from any column finds the same
    // ends.
    wire signed [6:0] skip_target  = skip_guess - 7'sd1;
    wire signed [6:0] left_target  = (left_guess > first_column) ? (left_guess - 7'sd1) : left_guess;
    wire              left_guide   = left_known & (left_target < column_wide) & (left_target >= first_column);
    wire              skip_guide   = skip_known & ~guided_skip & (skip_target > column_wide + 7'sd1);
    wire signed [6:0] guide_span   = guide_target - column_wide;
    wire [6:0]        guide_length = guide_span[6] ? (7'd0 - guide_span) : guide_span;
    wire              guide_jump   = (guide_length >= 7'd8);
    wire [2:0]        guide_size   = (guide_length >= 7'd4) ? 3'd5 : (guide_length >= 7'd2) ? 3'd4 : 3'd3;
    wire [5:0]        guide_step   = guide_jump ? 6'd8 : (6'd1 << (guide_size - 3'd3));
    wire              inner        = in_ellipse & ~emit;

    wire [5:0] row_exit_state = leap_row ? S_REFLECT
                              : ((row == $signed(row_top)) | ~up_possible) ? S_NEXT_CHANNEL : S_ROW_UP;
    wire       slot_fills     = ((lane + 5'd1) == lanes_in_use);

    // channels out of the walk for this dwell are skipped without a table read
    wire [15:0] channels_above = walk_channels & ~((16'd2 << channel) - 16'd1);
    wire [15:0] next_choices   = (channels_above != 16'd0) ? channels_above : walk_channels;
    reg  [3:0]  next_channel;
    integer     choice;

    always @(*) begin
        next_channel = 4'd0;
        for (choice = 15; choice >= 0; choice = choice - 1)
            if (next_choices[choice])
                next_channel = choice[3:0];
    end

    // A state that reads the flags waits until they show the last command. Row moves
    // between rows at a fixed code read only the row bound, not the anchor flags.
    wire reads_flags = (state == S_SEEK_DECIDE) | (state == S_SEEK_LEFT) | (state == S_SEEK_BACK) | (state == S_SCAN)
                     | (state == S_SKIP) | (state == S_SKIP_BACK) | (state == S_GROUP_TEST);
    wire reads_rows  = (state == S_NAV_UP) | (state == S_NAV_DOWN) | (state == S_REFLECTED);
    // empty shells
    reg  [63:0] skip_until;
    integer     skip_index;
    reg         visit_whole;
    reg         exit_from_row;
    reg  [25:0] outside_least;
    reg         counting;
    reg         count_done;
    reg  [3:0]  count_shell;
    reg  [25:0] count_d;
    reg  [25:0] count_c;
    reg  [16:0] reach_held;
    reg         rows_done;

    // row bands of the next shell, for D >= 2^22
    reg  [63:0] band_lows;
    reg  [63:0] band_highs;
    reg         near_seen;
    reg  [3:0]  seen_band;
    reg         near_any;
    reg  [3:0]  near_low;
    reg  [3:0]  near_high;

    // the same as they stood at the dwell start, for the later steps of the dwell
    reg  [63:0] kept_until;
    reg  [63:0] kept_lows;
    reg  [63:0] kept_highs;
    reg         kept_whole;
    reg  [25:0] kept_least;
    reg         kept_near_any;
    reg  [3:0]  kept_near_low;
    reg  [3:0]  kept_near_high;
    reg  [15:0] covariance_written;

    wire        wide_d        = (d_value[45:22] != 24'd0);
    wire        step_again    = (state == S_IDLE) & step_begin & ~dwell_begin;
    wire        mapping_clear = saved_valid & saved_covariance & saved_walking & ~shadow_free
                              & (shadow_channel != saved_channel);
    wire        kept_visit    = visit_whole & shells_kept & ~covariance_written[channel];
    wire        visit_fresh   = (visit_row == -9'sd240) & (visit_column == -7'sd31);
    wire        boundary_seen = ~in_ellipse & ((state == S_SEEK_DECIDE) | (state == S_SEEK_BACK) | (state == S_SCAN));
    wire        count_start   = (state == S_NEXT_CHANNEL) & exit_from_row & visit_whole & ~counting & ~count_done
                              & (~wide_d | ~single_cell) & (shell != 4'd8);
    wire [16:0] outward_reach = outward_square[16:0] << {row_shift, 1'b0};
    wire        rows_beyond   = ~rows_done & ({9'd0, reach_held} <= count_c);
    wire        count_clears  = (count_shell <= 4'd8) & (outside_least > count_d) & ~rows_beyond;
    wire [63:0] skip_shifted  = skip_until >> {channel, 2'b00};
    wire        skip_channel  = (shell < skip_shifted[3:0]);

    wire [3:0]  row_band       = (row_magnitude >= 9'd15) ? 4'd15 : row_magnitude[3:0];
    wire [3:0]  outward_band   = (row_outward >= 9'd15) ? 4'd15 : row_outward[3:0];
    wire        near_next      = ~form[48] & (form[47:16] <= {1'b0, d_value[45:15]});
    wire        band_any       = near_any | rows_beyond;
    wire [3:0]  band_low_seen  = (rows_beyond && (outward_band < near_low)) ? outward_band : near_low;
    wire [63:0] lows_shifted   = band_lows >> {channel, 2'b00};
    wire [63:0] highs_shifted  = band_highs >> {channel, 2'b00};
    wire        band_known     = wide_d & (shell != 4'd0) & (skip_shifted[3:0] == shell);
    wire [3:0]  band_low_next  = band_known ? lows_shifted[3:0] : 4'd0;
    wire [3:0]  band_high_next = band_known ? highs_shifted[3:0] : 4'd15;
    wire        walk_wraps    = (state == S_NEXT_CHANNEL) & (channels_above == 16'd0)
                              & ((shell == 4'd8) | (walk_channels == 16'd0));

    wire waiting     = (reads_flags & eval_pending) | (reads_rows & (eval_pending | square_pending))
                     | ((state == S_SHIFT) & (eval_pending | slope_pending | square_pending))
                     | count_start | counting;

    // the largest anchor move of 64, 8, 4, 2 or 1 units that stays short of the chord centre
    wire [4:0]  anchor_flags = anchor_right[0] ? anchor_right : anchor_left;
    wire        anchor_jump  = anchor_flags[4];
    wire [1:0]  anchor_size  = anchor_flags[3] ? 2'd3 : anchor_flags[2] ? 2'd2 : anchor_flags[1] ? 2'd1 : 2'd0;
    wire [13:0] anchor_units = anchor_jump ? 14'd64 : (14'd1 << anchor_size);
    wire signed [13:0] shift_offset = anchor_right[0] ? (row_offset + $signed(anchor_units))
                                    : anchor_left[0]  ? (row_offset - $signed(anchor_units)) : row_offset;
    wire        shift_final  = ~(anchor_right[0] | anchor_left[0]) | (~anchor_jump & (anchor_size == 2'd0));

    // Inner rows of a shell that holds anchors only. The anchor of row j has
    // D (hj)^2 / c <= q < D (hj)^2 / c + c / 4, so when q + c / 4 < kD at the anchor of a row
    // below the centre, no row from there to its mirror row holds a cell of shell k. The
    // test uses the power of two at or above c / 4.
    reg [47:0] quarter_mask;
    integer    bit_index;

    always @(*) begin
        quarter_mask = 48'd0;
        for (bit_index = 0; bit_index < 48; bit_index = bit_index + 1)
            quarter_mask[bit_index] = (({11'd0, coef_c} - 32'd1) >> (bit_index + 2)) == 32'd0;
    end

    wire deep_inner = form[48] & (|(~form[47:0] & quarter_mask));

    // moves of known length towards the predicted anchor, one per cycle
    wire [14:0] glide_magnitude = glide_left[14] ? (15'd0 - glide_left) : glide_left;
    wire        glide_jump      = (glide_magnitude >= 15'd64);
    wire [2:0]  glide_size      = (glide_magnitude >= 15'd32) ? 3'd5 : (glide_magnitude >= 15'd16) ? 3'd4
                                : (glide_magnitude >= 15'd8) ? 3'd3 : (glide_magnitude >= 15'd4) ? 3'd2
                                : (glide_magnitude >= 15'd2) ? 3'd1 : 3'd0;
    wire [13:0] glide_units     = glide_jump ? 14'd64 : (14'd1 << glide_size);

    // evaluator control from the current flags
    always @(*) begin
        eval_op      = OP_COLUMN;
        eval_advance = 1'b0;
        eval_back    = 1'b0;
        unit_shift   = {1'b0, anchor_size};
        case (state)
            S_EVAL_CLEAR: begin
                eval_op      = OP_CLEAR;
                eval_advance = 1'b1;
            end
            S_NAV_UP: begin
                eval_op      = OP_ROW;
                eval_advance = (row != visit_row) & up_possible;
            end
            S_NAV_DOWN: begin
                eval_op      = OP_ROW;
                eval_back    = 1'b1;
                eval_advance = (row != visit_row) & outward_fits;
            end
            S_SEEK_CLAMP: begin
                eval_advance = (column_wide < first_column);
            end
            S_SEEK_LEFT: begin
                eval_op      = left_leap ? OP_JUMP : OP_COLUMN;
                eval_back    = 1'b1;
                eval_advance = in_ellipse & left_open;
            end
            S_SEEK_BACK: begin
                eval_advance = ~in_ellipse;
            end
            S_GUIDE: begin
                eval_op      = guide_jump ? OP_JUMP : OP_UNIT;
                unit_shift   = guide_size;
                eval_back    = guide_span[6];
                eval_advance = (guide_span != 7'sd0);
            end
            S_SCAN: begin
                eval_op      = (~emit & right_leap & ~skip_guide) ? OP_JUMP : OP_COLUMN;
                eval_advance = in_ellipse & ~(emit & cell_valid) & ~(emit & slot_fills) & right_open & ~single_cell;
            end
            S_SKIP: begin
                eval_op      = OP_JUMP;
                eval_advance = inner & right_leap;
            end
            S_SKIP_BACK: begin
                eval_back    = 1'b1;
                eval_advance = ~inner;
            end
            S_SKIP_FORWARD: begin
                eval_advance = 1'b1;
            end
            S_RESUME: begin
                eval_advance = right_open;
            end
            S_ROW_UP: begin
                eval_op      = OP_ROW;
                eval_advance = ~leaping;
            end
            S_REFLECT: begin
                eval_op      = OP_REFLECT;
                eval_advance = 1'b1;
            end
            S_GLIDE: begin
                eval_op      = glide_jump ? OP_JUMP : OP_UNIT;
                unit_shift   = glide_size;
                eval_back    = glide_left[14];
                eval_advance = (glide_left != 15'sd0);
            end
            S_SHIFT: begin
                eval_op      = anchor_jump ? OP_JUMP : OP_UNIT;
                eval_back    = ~anchor_right[0];
                eval_advance = anchor_right[0] | anchor_left[0];
            end
            S_GROUP_U: begin
                eval_op      = OP_LOAD_GX;
                eval_advance = mul_idle;
            end
            S_GROUP_W: begin
                eval_op      = OP_LOAD_GY;
                eval_advance = mul_idle;
            end
            S_GROUP_MOVE: begin
                eval_op      = row_finished ? OP_ROW : OP_COLUMN;
                eval_back    = ~row_finished & ~heading_right;
                eval_advance = ~group_done;
            end
            default: begin
                eval_op      = OP_COLUMN;
            end
        endcase
        if (waiting)
            eval_advance = 1'b0;
    end

    // Parked means that no register of the walk, the form or the reducer changes on this
    // edge, except the form's flag and command registers, which settle within three edges
    // of a parked state. A parked walk stays parked until cell_taken, dwell_begin,
    // step_begin, enable, table_ack or saved_valid changes.
    wire walk_quiet = ~mul_start & ~mul_busy & ~eval_pending & ~centre_ready & ~reduce_busy
                    & ~mapping_lost & ~table_ack & ~table_ready & ~saved_valid & ~cell_taken
                    & ~enable_check & ~check_read & ~check_d;
    wire holding    = cell_valid & ((state == S_END_TOKEN)
                                  | ((state == S_SCAN) & in_ellipse & emit)
                                  | ((state == S_GROUP_TEST) & in_ellipse & ~group_row_wraps));
    wire waiting_start = (state == S_IDLE) & ~dwell_begin & ~step_begin;
    wire stopped       = (state == S_IDLE) & ~table_req & ~cell_valid & ~group_mode;

    assign parked = walk_quiet & (enable ? (waiting_start | holding) : stopped);

    // Empty shells, as seen from a whole visit of shell k, with the form at q - kD. Each row is
    // convex in q, so the first cells outside the shell on either side are its lowest
    // outside it, and a row beyond the last one walked holds no q below D (h (J + 1))^2 / c.
    // Shell k + 1 + t is empty when every such cell has q - kD > (t + 2) D and
    // (h (J + 1))^2 > (k + 2 + t) c, and in a shell of anchors only the other cells count
    // with 56c - (k + 1) D. After the visit the walk counts the empty shells, one a cycle,
    // and passes over the channel until the first shell it could not clear.
    //
    // The empty shells are a property of the channel's covariance with the clock covariance.
    // A dwell that goes on from the last one keeps them, and the visit in progress, except
    // for a channel whose word 1 was written in the last dwell. Within a dwell the walk
    // keeps each written channel's dwell-start words, so a write changes none of them until
    // the next dwell start, unless it loses the slot mapping. A later step of the dwell
    // walks its cells again from the dwell start, so it starts from the values kept there.
    //
    // Channels with D >= 2^22 are not counted. A row of such a channel can hold a cell of
    // shell k + 1 only if one of those first cells has q - kD <= 2D, or if it lies beyond the
    // last row walked and (h (J + 1))^2 <= (k + 2) c. The band of abs(j) over such rows,
    // saturated at 15, is kept with the channel, and the visit of shell k + 1 walks only the
    // rows within it. With no such row shell k + 1 is passed over. The inner rows that a
    // visit leaves out count as rows of the next band, and the outer ones as rows beyond.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            skip_until    <= 64'd0;
            visit_whole   <= 1'b0;
            exit_from_row <= 1'b0;
            outside_least <= 26'h3ffffff;
            counting      <= 1'b0;
            count_done    <= 1'b0;
            count_shell   <= 4'd0;
            count_d       <= 26'd0;
            count_c       <= 26'd0;
            reach_held    <= 17'd0;
            rows_done     <= 1'b0;
            band_lows     <= 64'd0;
            band_highs    <= 64'd0;
            near_seen     <= 1'b0;
            seen_band     <= 4'd0;
            near_any      <= 1'b0;
            near_low      <= 4'd0;
            near_high     <= 4'd0;
            kept_until     <= 64'd0;
            kept_lows      <= 64'd0;
            kept_highs     <= 64'd0;
            kept_whole     <= 1'b0;
            kept_least     <= 26'h3ffffff;
            kept_near_any  <= 1'b0;
            kept_near_low  <= 4'd0;
            kept_near_high <= 4'd0;
        end else if (!enable || mapping_clear) begin
            skip_until  <= 64'd0;
            visit_whole <= 1'b0;
            counting    <= 1'b0;
            count_done  <= 1'b0;
            kept_until  <= 64'd0;
            kept_whole  <= 1'b0;
        end else if (step_again) begin
            skip_until    <= kept_until;
            band_lows     <= kept_lows;
            band_highs    <= kept_highs;
            visit_whole   <= kept_whole;
            outside_least <= kept_least;
            near_any      <= kept_near_any;
            near_low      <= kept_near_low;
            near_high     <= kept_near_high;
            counting      <= 1'b0;
            count_done    <= 1'b0;
        end else if (state == S_DWELL_MASKS) begin
            for (skip_index = 0; skip_index < 16; skip_index = skip_index + 1)
                if (!shells_kept || covariance_written[skip_index]) begin
                    skip_until[4 * skip_index +: 4] <= 4'd0;
                    kept_until[4 * skip_index +: 4] <= 4'd0;
                end else begin
                    kept_until[4 * skip_index +: 4] <= skip_until[4 * skip_index +: 4];
                end
            kept_lows      <= band_lows;
            kept_highs     <= band_highs;
            visit_whole    <= kept_visit;
            kept_whole     <= kept_visit;
            kept_least     <= outside_least;
            kept_near_any  <= near_any;
            kept_near_low  <= near_low;
            kept_near_high <= near_high;
            counting       <= 1'b0;
            count_done     <= 1'b0;
        end else begin
            if (!waiting) begin
                exit_from_row <= (state == S_ROW_START) | (state == S_SEEK_DECIDE) | (state == S_SCAN)
                               | (state == S_RESUME) | (state == S_REFLECTED);
                if ((state == S_EVAL_CLEAR) && visit_fresh)
                    visit_whole <= 1'b1;
                if ((state == S_MUL_ROW) && visit_fresh)
                    outside_least <= 26'h3ffffff;
                if ((state == S_EVAL_CLEAR) && visit_fresh) begin
                    near_any  <= (band_low != 4'd0);
                    near_low  <= (band_low != 4'd0) ? 4'd0 : 4'd15;
                    near_high <= (band_low != 4'd0) ? (band_low - 4'd1) : 4'd0;
                end
                if ((state == S_MUL_SIDES) && visit_fresh && mul_idle && form_positive && (form[48:26] == 23'd0))
                    outside_least <= form[25:0];
                if (boundary_seen && (form[48:26] == 23'd0) && (form[25:0] < outside_least))
                    outside_least <= form[25:0];
                if (state != S_NEXT_CHANNEL)
                    count_done <= 1'b0;
                if (walk_wraps)
                    skip_until <= 64'd0;

                // the step began with nothing to walk past its start, so the walk
                // starts again from shell 0 and so will the later steps
                if (walk_wraps && !emitted_any) begin
                    kept_until <= 64'd0;
                    kept_whole <= 1'b0;
                end
            end

            // the comparison is registered ahead of the band update
            near_seen <= ~waiting & boundary_seen & near_next;
            seen_band <= row_band;
            if (near_seen) begin
                near_any <= 1'b1;
                if (seen_band < near_low)
                    near_low <= seen_band;
                if (seen_band > near_high)
                    near_high <= seen_band;
            end

            if (count_start) begin
                counting    <= 1'b1;
                count_shell <= shell + 4'd1;
                count_d     <= {d_value[24:0], 1'b0};
                count_c     <= scale[25:0];
                reach_held  <= outward_reach;
                rows_done   <= (row == $signed(row_top));
            end else if (counting && wide_d) begin
                for (skip_index = 0; skip_index < 16; skip_index = skip_index + 1)
                    if (channel == skip_index) begin
                        skip_until[4 * skip_index +: 4] <= band_any ? (shell + 4'd1) : (shell + 4'd2);
                        band_lows[4 * skip_index +: 4]  <= band_any ? band_low_seen : 4'd0;
                        band_highs[4 * skip_index +: 4] <= (band_any && !rows_beyond) ? near_high : 4'd15;
                    end
                counting   <= 1'b0;
                count_done <= 1'b1;
            end else if (counting) begin
                if (count_clears) begin
                    count_shell <= count_shell + 4'd1;
                    count_d     <= count_d + d_value[25:0];
                    count_c     <= count_c + {5'd0, coef_c};
                end else begin
                    for (skip_index = 0; skip_index < 16; skip_index = skip_index + 1)
                        if (channel == skip_index)
                            skip_until[4 * skip_index +: 4] <= count_shell;
                    counting                     <= 1'b0;
                    count_done                   <= 1'b1;
                end
            end
        end
    end

    // covariance writes of this dwell, whose channels drop their empty shells at the next
    // dwell start; a write that loses the slot mapping counts for every channel
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            covariance_written <= 16'd0;
        end else begin
            if (dwell_start)
                covariance_written <= 16'd0;
            if (mapping_clear)
                covariance_written <= 16'hffff;
            else if (saved_valid && saved_covariance)
                covariance_written[saved_channel] <= 1'b1;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state             <= S_IDLE;
            purpose           <= PURPOSE_SCAN;
            group_mode        <= 1'b0;
            scan_pending      <= 1'b0;
            p11_dwell         <= 20'd0;
            p12_dwell         <= 20'd0;
            p22_dwell         <= 20'd0;
            drift_dopp        <= 16'd0;
            bias_offset       <= 20'd0;
            bias_latched      <= 25'd0;
            prop_latched      <= 23'd0;
            centre_ready      <= 1'b0;
            found_dwell       <= 16'd0;
            confirming_dwell  <= 16'd0;
            walk_channels     <= 16'd0;
            dwell_position    <= WALK_START;
            shells_kept       <= 1'b0;
            next_position     <= WALK_START;
            next_restart      <= 1'b1;
            degenerate_mask   <= 16'd0;
            dropped           <= 16'd0;
            held_valid        <= 16'd0;
            held_enable       <= 16'd0;
            shadow_valid      <= 1'b0;
            shadow_channel    <= 4'd0;
            shadow_covariance <= 60'd0;
            enable_check      <= 1'b0;
            check_read        <= 1'b0;
            check_d           <= 1'b0;
            check_load        <= 1'b0;
            check_second      <= 1'b0;
            check_count       <= 5'd0;
            check_carry       <= 2'd0;
            check_c           <= 21'd0;
            check_b           <= 21'd0;
            check_sum         <= 24'd0;
            check_sticky      <= 1'b0;
            mapping_lost      <= 1'b0;
            coef_a            <= 21'd0;
            coef_b            <= 21'sd0;
            coef_c            <= 21'd0;
            d_value           <= 46'd0;
            row_limit         <= 16'd0;
            row_shift         <= 3'd4;
            leap_ok           <= 1'b1;
            single_cell       <= 1'b0;
            sides_test        <= 1'b0;
            code_centre       <= 16'd0;
            dopp_centre       <= 16'd0;
            prn               <= 5'd0;
            scale             <= 31'd0;
            band_low          <= 4'd0;
            band_high         <= 4'd15;
            shell             <= 4'd0;
            channel           <= 4'd0;
            row               <= 9'sd0;
            column            <= 6'sd0;
            row_offset        <= 14'sd0;
            anchor_code       <= 14'sd0;
            anchor_delta      <= 14'sd0;
            glide_left        <= 15'sd0;
            left_guess        <= 7'sd0;
            skip_guess        <= 7'sd0;
            left_known        <= 1'b0;
            skip_known        <= 1'b0;
            guided_left       <= 1'b0;
            guided_skip       <= 1'b0;
            past_inner        <= 1'b0;
            guide_target      <= 7'sd0;
            guide_return      <= S_IDLE;
            visit_row         <= 9'sd0;
            visit_column      <= 7'sd0;
            shift_return      <= S_IDLE;
            leaping           <= 1'b0;
            live              <= 1'b0;
            exhausted         <= 1'b0;
            emitted_any       <= 1'b0;
            slot              <= 7'd0;
            lane              <= 5'd0;
            scan_channel      <= 4'd0;
            group_code        <= 16'd0;
            group_dopp        <= 16'd0;
            group_row         <= 2'sd0;
            group_column      <= 2'sd0;
            offset_code       <= 15'sd0;
            offset_dopp       <= 17'sd0;
            mul_start         <= 1'b0;
            mul_op            <= MUL_D;
            table_req         <= 1'b0;
            table_addr        <= 6'd0;
            table_ready       <= 1'b0;
            table_word        <= 64'd0;
            cell_valid        <= 1'b0;
            cell_end          <= 1'b0;
            cell_lane         <= 4'd0;
            cell_kind         <= 1'b0;
            cell_channel      <= 4'd0;
            cell_code         <= 14'd0;
            cell_dopp         <= 16'd0;
            cell_prn          <= 5'd0;
        end else begin
            mul_start    <= 1'b0;
            centre_ready <= 1'b0;
            mapping_lost <= 1'b0;
            table_ready  <= table_ack;
            if (table_ack)
                table_word <= shadow_word ? {table_rdata[63:60], shadow_covariance} : table_rdata;
            if (cell_taken)
                cell_valid <= 1'b0;

            if (!enable) begin
                state        <= S_IDLE;
                table_req    <= 1'b0;
                cell_valid   <= 1'b0;
                group_mode   <= 1'b0;
                enable_check <= 1'b0;
                check_read   <= 1'b0;
                check_d      <= 1'b0;
            end else if (!waiting) begin
                case (state)
                    S_IDLE: begin
                        if (dwell_begin) begin
                            dwell_position <= (restart | next_restart) ? WALK_START : next_position;
                            shells_kept    <= ~(restart | next_restart);
                            state          <= S_DWELL_LATCH;
                        end else if (step_begin) begin
                            state <= S_STEP_START;
                        end
                    end

                    S_DWELL_LATCH: begin
                        p11_dwell    <= p11;
                        p12_dwell    <= p12;
                        p22_dwell    <= p22;
                        shells_kept  <= shells_kept & (p11 == p11_dwell) & (p12 == p12_dwell) & (p22 == p22_dwell);
                        drift_dopp   <= drift_rounded;
                        bias_latched <= corr_bias[31:7];
                        state        <= S_DWELL_MASKS;
                    end

                    // bias reduction starts here
                    S_DWELL_MASKS: begin
                        dropped          <= 16'd0;
                        held_valid       <= 16'd0;
                        shadow_valid     <= 1'b0;
                        enable_check     <= 1'b0;
                        check_d          <= 1'b0;
                        found_dwell      <= found_mask;
                        confirming_dwell <= confirming_mask;
                        walk_channels    <= ~found_mask & ~confirming_mask;
                        scan_pending     <= 1'b1;
                        scan_channel     <= 4'd0;
                        state            <= S_BIAS_WAIT;
                    end

                    S_BIAS_WAIT: begin
                        if (!reduce_busy) begin
                            bias_offset <= {6'd0, reduced} + MODULUS_32[19:0];
                            state       <= S_STEP_START;
                        end
                    end

                    S_STEP_START: begin
                        shell        <= dwell_position[23:20];
                        channel      <= dwell_position[19:16];
                        visit_row    <= dwell_position[15:7];
                        visit_column <= dwell_position[6:0];
                        slot         <= 7'd0;
                        live         <= 1'b0;
                        exhausted    <= 1'b0;
                        emitted_any  <= 1'b0;
                        state        <= S_SLOT_START;
                    end

                    // the FLAGS scan runs once per dwell, half before slot 1 and half before
                    // slot 2, so that it never delays the first slot
                    S_SLOT_START: begin
                        if (live && (scan_now || ((slot < 7'd16) && confirming_dwell[slot[3:0]]))) begin
                            visit_row    <= row;
                            visit_column <= column_wide + 7'sd1;
                            live         <= 1'b0;
                        end
                        if (scan_now) begin
                            purpose <= PURPOSE_SCAN;
                            state   <= S_READ0;
                        end else if ((slot < 7'd16) && confirming_dwell[slot[3:0]]) begin
                            lane       <= 5'd9;
                            purpose    <= PURPOSE_GROUP;
                            group_mode <= 1'b1;
                            state      <= S_READ0;
                        end else begin
                            lane  <= 5'd0;
                            state <= S_SLOT_WALK;
                        end
                    end

                    S_SCAN_NEXT: begin
                        scan_channel <= scan_channel + 4'd1;
                        if (scan_channel == 4'd15)
                            scan_pending <= 1'b0;
                        if (scan_channel[2:0] == 3'd7)
                            state <= S_SLOT_START;
                        else
                            state <= S_READ0;
                    end

                    S_SLOT_WALK: begin
                        if ((lane >= lanes_in_use) || exhausted) begin
                            state <= S_END_TOKEN;
                        end else if (live) begin
                            state <= S_RESUME;
                        end else if (!walk_channels[channel] || skip_channel) begin
                            state <= S_NEXT_CHANNEL;
                        end else begin
                            purpose <= PURPOSE_VISIT;
                            state   <= S_READ0;
                        end
                    end

                    S_END_TOKEN: begin
                        if (!cell_valid) begin
                            cell_valid <= 1'b1;
                            cell_end   <= 1'b1;
                            if (slot == 7'd95) begin
                                state <= S_STEP_END;
                            end else begin
                                slot  <= slot + 7'd1;
                                state <= S_SLOT_START;
                            end
                        end
                    end

                    S_STEP_END: begin
                        if (live)
                            next_position <= {shell, channel, row, column_wide + 7'sd1};
                        else
                            next_position <= {shell, channel, visit_row, visit_column};
                        next_restart <= exhausted;
                        state        <= S_IDLE;
                    end

                    S_READ0: begin
                        if (!table_req && !table_ack && !table_ready) begin
                            table_req  <= 1'b1;
                            table_addr <= {target, 2'd0};
                        end
                        if (table_ack)
                            table_req <= 1'b0;
                        if (table_ready && !check_read) begin
                            code_centre <= table_word[15:0];
                            dopp_centre <= table_word[31:16];
                            prn         <= table_word[52:48];
                            scale       <= {15'd0, reference_block - table_word[47:32]};
                            if ((purpose == PURPOSE_GROUP)
                                || (enable_seen && !found_dwell[target] && !confirming_dwell[target])) begin
                                mul_op    <= MUL_SCALE;
                                mul_start <= 1'b1;
                                state     <= S_READ1;
                            end else if (purpose == PURPOSE_SCAN) begin
                                degenerate_mask[target] <= 1'b0;
                                walk_channels[target]   <= 1'b0;
                                state                   <= S_SCAN_NEXT;
                            end else begin
                                walk_channels[target] <= 1'b0;
                                state                 <= S_NEXT_CHANNEL;
                            end
                        end
                    end

                    S_READ1: begin
                        if (!table_req && !table_ack && !table_ready) begin
                            table_req  <= 1'b1;
                            table_addr <= {target, 2'd1};
                        end
                        if (table_ack)
                            table_req <= 1'b0;
                        if (table_ready && !check_read) begin
                            coef_a    <= coef_a_next;
                            coef_b    <= $signed(coef_b_next);
                            coef_c    <= coef_c_next;
                            state     <= S_MUL_SCALE;
                        end
                    end

                    // the scale product runs during the covariance read
                    S_MUL_SCALE: begin
                        if (mul_idle) begin
                            scale     <= form[30:0];
                            mul_op    <= MUL_D;
                            mul_start <= 1'b1;
                            state     <= S_MUL_D;
                        end
                    end

                    S_MUL_D: begin
                        if (mul_idle) begin
                            d_value      <= form[45:0];
                            row_shift    <= step_choice;
                            leap_ok      <= chord_wide;
                            single_cell  <= chord_narrow;
                            sides_test   <= ~chord_narrow & ~chord_wide;
                            if (purpose == PURPOSE_SCAN) begin
                                degenerate_mask[target] <= ~form_positive | ~walk_channels[target];
                                walk_channels[target]   <= form_positive & walk_channels[target];
                                state                   <= S_SCAN_NEXT;
                            end else if (!form_positive || ((purpose == PURPOSE_VISIT) && !walk_channels[target])) begin
                                group_mode <= 1'b0;
                                if (purpose == PURPOSE_GROUP) begin
                                    state <= S_SLOT_WALK;
                                end else begin
                                    walk_channels[target] <= 1'b0;
                                    state                 <= S_NEXT_CHANNEL;
                                end
                            end else begin
                                mul_op    <= MUL_PROP;
                                mul_start <= 1'b1;
                                state     <= S_MUL_PROP;
                            end
                        end
                    end

                    // centre reduction starts from the product
                    S_MUL_PROP: begin
                        if (mul_idle) begin
                            prop_latched <= form[48:26];
                            centre_ready <= 1'b1;
                            dopp_centre  <= dopp_centre + drift_dopp;
                            mul_start    <= 1'b1;
                            if (group_mode) begin
                                mul_op <= MUL_NINE;
                                state  <= S_MUL_NINE;
                            end else begin
                                mul_op <= MUL_ROW;
                                state  <= S_MUL_ROW;
                            end
                        end
                    end

                    S_MUL_ROW: begin
                        if (mul_idle) begin
                            row_limit <= limit_value;
                            scale     <= {5'd0, next_scaled};
                            mul_start <= 1'b1;
                            if (sides_test) begin
                                mul_op <= MUL_SIDES;
                                state  <= S_MUL_SIDES;
                            end else begin
                                mul_op <= MUL_OFFSET;
                                state  <= S_MUL_OFFSET;
                            end
                        end
                    end

                    // A cell beside the anchor lies 7.5 units or more from the chord centre, so
                    // q >= 56.25c there. The form holds 56c - (k + 1) D. Above 0 the shell holds
                    // anchors only and the walk tests one cell per row.
                    S_MUL_SIDES: begin
                        if (mul_idle) begin
                            single_cell  <= form_positive;
                            mul_op       <= MUL_OFFSET;
                            mul_start    <= 1'b1;
                            state        <= S_MUL_OFFSET;
                        end
                    end

                    // the form now holds -kD at the centre, so the shell test is against 0 and D
                    S_MUL_OFFSET: begin
                        if (mul_idle && !reduce_busy) begin
                            code_centre <= {2'd0, reduced};
                            band_low    <= band_low_next;
                            band_high   <= band_high_next;
                            state       <= S_EVAL_CLEAR;
                        end
                    end

                    S_EVAL_CLEAR: begin
                        row        <= 9'sd0;
                        column     <= 6'sd0;
                        row_offset <= 14'sd0;
                        anchor_code  <= 14'sd0;
                        anchor_delta <= 14'sd0;
                        left_known   <= 1'b0;
                        skip_known   <= 1'b0;
                        guided_left  <= 1'b0;
                        guided_skip  <= 1'b0;
                        past_inner   <= 1'b0;
                        if (visit_row > 9'sd0)
                            state <= S_NAV_UP;
                        else if (visit_row < 9'sd0)
                            state <= S_NAV_DOWN;
                        else
                            state <= S_ROW_START;
                    end

                    // rows move at a fixed code, and the anchor moves once on the last row
                    S_NAV_UP: begin
                        if (row == visit_row) begin
                            shift_return <= S_ROW_START;
                            state        <= S_SHIFT;
                        end else if (up_possible) begin
                            row <= row + 9'sd1;
                        end else begin
                            state <= S_NEXT_CHANNEL;
                        end
                    end

                    S_NAV_DOWN: begin
                        if ((row != visit_row) && outward_fits) begin
                            row <= row - 9'sd1;
                        end else begin
                            shift_return <= S_ROW_START;
                            state        <= S_SHIFT;
                        end
                    end

                    // a move of one unit that may not be followed by a second one ends on the anchor
                    S_SHIFT: begin
                        row_offset <= shift_offset;
                        if (shift_final) begin
                            guided_left <= 1'b0;
                            guided_skip <= 1'b0;
                            past_inner  <= 1'b0;
                            anchor_code <= shift_offset;
                            if (shift_return == S_SEEK_DECIDE)
                                anchor_delta <= shift_offset - anchor_code;
                            state <= shift_return;
                        end
                    end

                    // the walk goes on from the mirror row, at the mirror point
                    S_REFLECT: begin
                        row         <= 9'sd0 - row;
                        column      <= 6'sd0 - column;
                        row_offset  <= 14'sd0 - row_offset;
                        anchor_code <= 14'sd0 - row_offset;
                        leaping     <= leap_row;
                        state       <= S_REFLECTED;
                    end

                    // after a leap the mirror row is walked from its anchor
                    S_REFLECTED: begin
                        state <= leaping ? S_ROW_UP : row_exit_state;
                    end

                    S_GLIDE: begin
                        if (glide_left == 15'sd0) begin
                            state <= S_SHIFT;
                        end else if (glide_left[14]) begin
                            row_offset <= row_offset - $signed(glide_units);
                            glide_left <= glide_left + $signed({1'b0, glide_units});
                        end else begin
                            row_offset <= row_offset + $signed(glide_units);
                            glide_left <= glide_left - $signed({1'b0, glide_units});
                        end
                    end

                    S_ROW_START: begin
                        if (first_column == 7'sd32)
                            state <= row_exit_state;
                        else if (column_wide < first_column)
                            state <= S_SEEK_CLAMP;
                        else
                            state <= S_SEEK_DECIDE;
                    end

                    S_SEEK_CLAMP: begin
                        if (column_wide < first_column)
                            column <= column + 6'sd1;
                        else
                            state <= S_SEEK_DECIDE;
                    end

                    // A row starts on its anchor, where q is lowest, or right of the cells it
                    // has issued, so a start beyond shell k ends the row. A channel with one
                    // cell per row holds at most its anchor.
                    S_SEEK_DECIDE: begin
                        if (!in_ellipse) begin
                            state <= row_exit_state;
                        end else if (!left_open || single_cell) begin
                            state <= S_SCAN;
                        end else if (left_guide) begin
                            guided_left  <= 1'b1;
                            guide_target <= left_target;
                            guide_return <= S_SEEK_LEFT;
                            state        <= S_GUIDE;
                        end else begin
                            state <= S_SEEK_LEFT;
                        end
                    end

                    S_GUIDE: begin
                        if (guide_span == 7'sd0)
                            state <= guide_return;
                        else
                            column <= guide_span[6] ? (column - $signed(guide_step)) : (column + $signed(guide_step));
                    end

                    // leap left while inside, then step back to the first inside column
                    S_SEEK_LEFT: begin
                        if (!in_ellipse)
                            state <= S_SEEK_BACK;
                        else if (left_leap)
                            column <= column - 6'sd8;
                        else if (left_open)
                            column <= column - 6'sd1;
                        else begin
                            left_guess <= column_wide;
                            left_known <= 1'b1;
                            state      <= S_SCAN;
                        end
                    end

                    S_SEEK_BACK: begin
                        if (in_ellipse) begin
                            left_guess <= column_wide;
                            left_known <= 1'b1;
                            state      <= S_SCAN;
                        end else
                            column <= column + 6'sd1;
                    end

                    // leap over the inner ellipse
                    S_SCAN: begin
                        if ((!in_ellipse || emit) && past_inner) begin
                            skip_guess <= column_wide;
                            skip_known <= 1'b1;
                            past_inner <= 1'b0;
                        end
                        if (in_ellipse && !emit && !single_cell)
                            past_inner <= 1'b1;
                        if (!in_ellipse) begin
                            state <= row_exit_state;
                        end else if (!emit) begin
                            if (single_cell && row[8] && deep_inner) begin
                                state <= S_REFLECT;
                            end else if (single_cell) begin
                                state <= row_exit_state;
                            end else if (skip_guide) begin
                                column       <= column + 6'sd1;
                                guided_skip  <= 1'b1;
                                guide_target <= skip_target;
                                guide_return <= S_SKIP;
                                state        <= S_GUIDE;
                            end else if (right_leap) begin
                                column <= column + 6'sd8;
                                state  <= S_SKIP;
                            end else if (right_open) begin
                                column <= column + 6'sd1;
                            end else begin
                                state <= row_exit_state;
                            end
                        end else if (!cell_valid) begin
                            cell_valid   <= ~dropped[channel];
                            cell_end     <= 1'b0;
                            cell_lane    <= lane[3:0];
                            cell_kind    <= 1'b0;
                            cell_channel <= channel;
                            cell_code    <= cell_code_now;
                            cell_dopp    <= cell_dopp_now;
                            cell_prn     <= prn;
                            lane         <= lane + 5'd1;
                            emitted_any  <= 1'b1;
                            if (slot_fills) begin
                                live  <= 1'b1;
                                state <= S_END_TOKEN;
                            end else if (right_open && !single_cell) begin
                                column <= column + 6'sd1;
                            end else begin
                                state <= row_exit_state;
                            end
                        end
                    end

                    S_SKIP: begin
                        if (!inner)
                            state <= S_SKIP_BACK;
                        else if (right_leap)
                            column <= column + 6'sd8;
                        else
                            state <= S_SCAN;
                    end

                    // the inner ellipse ends within the last leap
                    S_SKIP_BACK: begin
                        if (inner)
                            state <= S_SKIP_FORWARD;
                        else
                            column <= column - 6'sd1;
                    end

                    S_SKIP_FORWARD: begin
                        column <= column + 6'sd1;
                        state  <= S_SCAN;
                    end

                    S_RESUME: begin
                        live <= 1'b0;
                        if (right_open) begin
                            column <= column + 6'sd1;
                            state  <= S_SCAN;
                        end else begin
                            state <= row_exit_state;
                        end
                    end

                    // The new row starts at column 0 on its anchor. The code first moves back to
                    // the last anchor plus the last anchor step without reading the flags, and
                    // the shift then corrects the guess, so any guess gives the same anchor. A
                    // leap stays on the mirror row and aims at the mirror anchor, which differs
                    // from the row's own anchor only by a tie in the rounding.
                    S_ROW_UP: begin
                        if (!leaping)
                            row <= row + 9'sd1;
                        column       <= 6'sd0;
                        row_offset   <= row_offset + {{5{column[5]}}, column, 3'd0};
                        glide_left   <= (leaping ? 15'sd0 : {anchor_delta[13], anchor_delta}) - {{6{column[5]}}, column, 3'd0};
                        leaping      <= 1'b0;
                        shift_return <= S_SEEK_DECIDE;
                        state        <= S_GLIDE;
                    end

                    S_NEXT_CHANNEL: begin
                        live         <= 1'b0;
                        visit_row    <= -9'sd240;
                        visit_column <= -7'sd31;
                        state        <= S_SLOT_WALK;
                        channel      <= next_channel;
                        if (channels_above == 16'd0) begin
                            if ((shell != 4'd8) && (walk_channels != 16'd0)) begin
                                shell <= shell + 4'd1;
                            end else if (!emitted_any && (dwell_position != WALK_START)) begin
                                // nothing left past the saved position, begin at shell 0
                                dwell_position <= WALK_START;
                                shell          <= 4'd0;
                                channel        <= 4'd0;
                            end else begin
                                exhausted <= 1'b1;
                            end
                        end
                    end

                    // 9D, the group limit
                    S_MUL_NINE: begin
                        if (mul_idle && !reduce_busy) begin
                            d_value     <= form[45:0];
                            code_centre <= {2'd0, reduced};
                            state       <= S_READ2;
                        end
                    end

                    S_READ2: begin
                        if (!table_req && !table_ack && !table_ready) begin
                            table_req  <= 1'b1;
                            table_addr <= {slot[3:0], 2'd2};
                        end
                        if (table_ack)
                            table_req <= 1'b0;
                        if (table_ready && !check_read) begin
                            group_code   <= table_word[15:0];
                            group_dopp   <= table_word[31:16];
                            group_row    <= -2'sd1;
                            group_column <= -2'sd1;
                            state        <= S_GROUP_DIFF;
                        end
                    end

                    S_GROUP_DIFF: begin
                        offset_code <= offset_code_raw;
                        offset_dopp <= offset_dopp_raw;
                        state       <= S_GROUP_WRAP;
                    end

                    S_GROUP_WRAP: begin
                        offset_code <= offset_wrapped;
                        state       <= S_GROUP_START;
                    end

                    // q and its differences at the corner cell
                    S_GROUP_START: begin
                        if (group_near) begin
                            mul_op    <= MUL_U;
                            mul_start <= 1'b1;
                            state     <= S_GROUP_U;
                        end else begin
                            group_mode <= 1'b0;
                            state      <= S_SLOT_WALK;
                        end
                    end

                    S_GROUP_U: begin
                        if (mul_idle) begin
                            mul_op    <= MUL_W;
                            mul_start <= 1'b1;
                            state     <= S_GROUP_W;
                        end
                    end

                    S_GROUP_W: begin
                        if (mul_idle) begin
                            mul_op    <= MUL_Q;
                            mul_start <= 1'b1;
                            state     <= S_GROUP_Q;
                        end
                    end

                    S_GROUP_Q: begin
                        if (mul_idle)
                            state <= S_GROUP_TEST;
                    end

                    S_GROUP_TEST: begin
                        if (!in_ellipse || group_row_wraps) begin
                            state <= S_GROUP_MOVE;
                        end else if (!cell_valid) begin
                            cell_valid   <= 1'b1;
                            cell_end     <= 1'b0;
                            cell_lane    <= group_lane;
                            cell_kind    <= 1'b1;
                            cell_channel <= slot[3:0];
                            cell_code    <= cell_code_now;
                            cell_dopp    <= cell_dopp_now;
                            cell_prn     <= prn;
                            state        <= S_GROUP_MOVE;
                        end
                    end

                    S_GROUP_MOVE: begin
                        if (group_done) begin
                            group_mode <= 1'b0;
                            state      <= S_SLOT_WALK;
                        end else if (row_finished) begin
                            group_row <= group_row + 2'sd1;
                            state     <= S_GROUP_TEST;
                        end else begin
                            group_column <= heading_right ? (group_column + 2'sd1) : (group_column - 2'sd1);
                            state        <= S_GROUP_TEST;
                        end
                    end

                    default: state <= S_IDLE;
                endcase
            end

            // Until the FLAGS scan or a visit has read a channel, walk_channels counts it in the
            // walk when it is neither found nor confirming. The kept covariance's channel is
            // therefore checked at once for its enable bit, read from word 0 between the walk's
            // own reads, and for D > 0, so that a channel out of the walk at the dwell start gives
            // the covariance back long before another SPI write can arrive.
            if (check_read) begin
                if (table_ack)
                    table_req <= 1'b0;
                if (table_ready) begin
                    check_read <= 1'b0;
                    if (enable_check && (table_addr[5:2] == shadow_channel) && !dwell_start) begin
                        enable_check <= 1'b0;
                        if (held_valid[shadow_channel] ? !held_enable[shadow_channel] : !table_word[63])
                            walk_channels[shadow_channel] <= 1'b0;
                    end
                end
            end else if (enable && enable_check && !table_req && !table_ack && !table_ready
                         && (state != S_READ0) && (state != S_READ1) && (state != S_READ2)) begin
                table_req  <= 1'b1;
                table_addr <= {shadow_channel, 2'd0};
                check_read <= 1'b1;
            end

            if (check_d) begin
                if (check_load) begin
                    check_c     <= {c_carry, c_bit, check_c[19:1]};
                    check_b     <= {b_x ^ b_y ^ b_carry, b_bit, check_b[19:1]};
                    check_carry <= {b_carry, c_carry};
                    check_count <= check_count + 5'd1;
                    if (check_count == 5'd19) begin
                        check_load  <= 1'b0;
                        check_count <= 5'd0;
                        check_carry <= 2'd0;
                    end
                end else if (check_count == 5'd21) begin
                    check_d <= 1'b0;
                    if (!dwell_start && (check_sum[23] || ((check_sum == 24'd0) && !check_sticky)))
                        walk_channels[shadow_channel] <= 1'b0;
                end else if (!check_second) begin
                    check_sum      <= d_next;
                    check_carry[0] <= a_carry;
                    check_second   <= 1'b1;
                end else begin
                    check_sum      <= {d_next[23], d_next[23:1]};
                    check_sticky   <= check_sticky | d_next[0];
                    check_carry[1] <= b_carry;
                    check_second   <= 1'b0;
                    check_count    <= check_count + 5'd1;
                end
            end

            if (shadow_valid & ~walk_channels[shadow_channel])
                shadow_valid <= 1'b0;

            // a second walk channel's covariance cannot be kept, so the dwell ends, and the
            // walk cells issued for the rest of the step stay idle because the slot mapping
            // can no longer be rebuilt
            if (saved_valid) begin
                dropped[saved_channel] <= 1'b1;
                if (!saved_covariance && !held_valid[saved_channel]) begin
                    held_valid[saved_channel]  <= 1'b1;
                    held_enable[saved_channel] <= table_rdata[63];
                end
                if (saved_covariance && saved_walking) begin
                    if (shadow_free) begin
                        shadow_valid      <= 1'b1;
                        shadow_channel    <= saved_channel;
                        shadow_covariance <= table_rdata[59:0];
                        enable_check      <= 1'b1;
                        check_d           <= 1'b1;
                        check_load        <= 1'b1;
                        check_second      <= 1'b0;
                        check_count       <= 5'd0;
                        check_carry       <= 2'd0;
                        check_sum         <= 24'd0;
                        check_sticky      <= 1'b0;
                    end else if (shadow_channel != saved_channel) begin
                        mapping_lost <= 1'b1;
                        dropped      <= 16'hffff;
                    end
                end
            end
        end
    end

endmodule

`default_nettype wire
