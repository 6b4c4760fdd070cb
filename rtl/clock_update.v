`default_nettype none

module clock_update (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        test_mode,

    input  wire        peak_valid,
    input  wire [3:0]  peak_channel,
    input  wire [15:0] peak_code,
    input  wire [15:0] peak_dopp,
    input  wire [15:0] peak_block,

    output reg         tupd_req,
    output reg  [5:0]  tupd_addr,
    input  wire        tupd_ack,
    input  wire [63:0] tupd_rdata,

    input  wire        reg_wr,
    input  wire [3:0]  reg_addr,
    input  wire [31:0] reg_wdata,

    output reg  [31:0] corr_bias,
    output reg  [31:0] corr_drift,
    output wire [19:0] p11,
    output wire [19:0] p12,
    output wire [19:0] p22,
    output reg  [15:0] clock_block,
    output reg  [31:0] noise,

    output reg         update_done,
    output wire        busy
);

    // operations
    localparam OP_LOAD      = 4'd0;
    localparam OP_MAC       = 4'd1;
    localparam OP_DIVIDE    = 4'd2;
    localparam OP_STORE     = 4'd3;
    localparam OP_NORMALIZE = 4'd4;
    localparam OP_ALIGN     = 4'd5;
    localparam OP_ABSOLUTE  = 4'd6;
    localparam OP_SIGN      = 4'd7;
    localparam OP_COMPARE   = 4'd8;
    localparam OP_READ      = 4'd9;
    localparam OP_ELAPSED   = 4'd10;
    localparam OP_SOLVABLE  = 4'd11;
    localparam OP_FINISH    = 4'd12;

    // operand bus sources
    localparam BUS_ZERO        = 5'd0;
    localparam BUS_IMMEDIATE   = 5'd1;
    localparam BUS_BIAS        = 5'd2;
    localparam BUS_DRIFT       = 5'd3;
    localparam BUS_P11         = 5'd4;
    localparam BUS_P12         = 5'd5;
    localparam BUS_P22         = 5'd6;
    localparam BUS_P12_NEXT    = 5'd7;
    localparam BUS_QB          = 5'd8;
    localparam BUS_QD          = 5'd9;
    localparam BUS_DIFFERENCE  = 5'd11;
    localparam BUS_PRED_DOPP   = 5'd12;
    localparam BUS_COVARIANCE  = 5'd13;
    localparam BUS_Y1          = 5'd14;
    localparam BUS_Y2          = 5'd15;
    localparam BUS_GAIN_A      = 5'd16;
    localparam BUS_GAIN_B      = 5'd17;
    localparam BUS_DET         = 5'd18;
    localparam BUS_QUOTIENT    = 5'd19;

    // block, code and Doppler differences against the peak
    localparam DIFF_CLOCK      = 2'd0;
    localparam DIFF_PREDICTION = 2'd1;
    localparam DIFF_CODE       = 2'd2;
    localparam DIFF_DOPP       = 2'd3;

    // covariance terms of S = C + P + R and Q = C + R
    localparam COV_S11         = 3'd0;
    localparam COV_S12         = 3'd1;
    localparam COV_S22         = 3'd2;
    localparam COV_GAIN_Q      = 3'd3;
    localparam COV_GAIN_S      = 3'd4;
    localparam COV_GAIN_Q_CROSS = 3'd5;

    // store targets
    localparam STORE_RATE       = 4'd0;
    localparam STORE_BIAS       = 4'd1;
    localparam STORE_P12_NEXT   = 4'd2;
    localparam STORE_P11        = 4'd3;
    localparam STORE_P22        = 4'd4;
    localparam STORE_Y1         = 4'd5;
    localparam STORE_Y2         = 4'd6;
    localparam STORE_DET        = 4'd7;
    localparam STORE_GAIN       = 4'd8;
    localparam STORE_CORRECTION = 4'd9;
    localparam STORE_PAIR       = 4'd10;
    localparam STORE_DIVIDEND   = 4'd11;

    // load and store shifts
    localparam SHIFT_0  = 2'd0;
    localparam SHIFT_24 = 2'd1;
    localparam SHIFT_26 = 2'd2;

    localparam STEP_MEASURE    = 7'd31;
    localparam STEP_COVARIANCE = 7'd65;
    localparam STEP_GAIN       = 7'd75;
    localparam STEP_CORRECTION = 7'd106;
    localparam STEP_FINISH     = 7'd117;

    localparam [33:0] GAIN_LIMIT = {1'b0, {33{1'b1}}};

    // sequencer
    reg        active;
    reg        peak_waiting;
    reg [6:0]  step;
    reg [5:0]  count;
    reg        row;
    reg [1:0]  gain_index;

    // datapath
    reg [31:0] accumulator_high;
    reg [31:0] accumulator_low;
    reg        carry;
    reg [63:0] multiplicand;
    reg [33:0] multiplier;
    reg        booth_previous;
    reg        negative;
    reg        overflow;

    // P with four fraction bits
    reg [23:0] p11_state;
    reg [23:0] p12_state;
    reg [23:0] p22_state;

    // working values
    reg [3:0]  channel;
    reg [15:0] measured_code;
    reg [15:0] measured_dopp;
    reg [15:0] measured_block;
    reg [59:0] table_word;
    reg [31:0] bias_work;
    reg [15:0] block_work;
    reg [23:0] p11_work;
    reg [23:0] p22_work;
    reg [23:0] p11_next;
    reg [23:0] p12_next;
    reg [25:0] y1;
    reg [25:0] y2;
    reg [33:0] gain_a;
    reg [33:0] gain_b;
    reg [30:0] det;
    reg [4:0]  det_shift;

    // decoded step
    reg [3:0]  decoded_op;
    reg [4:0]  decoded_bus_source;
    reg [33:0] decoded_immediate;
    reg [1:0]  decoded_difference_select;
    reg [2:0]  decoded_covariance_select;
    reg        decoded_load_multiplicand;
    reg        decoded_load_multiplier;
    reg        decoded_load_accumulator;
    reg        decoded_clear_accumulator;
    reg [1:0]  decoded_load_shift;
    reg        decoded_load_round;
    reg        decoded_load_fill;
    reg [5:0]  decoded_steps;
    reg        decoded_subtract;
    reg [3:0]  decoded_store_target;
    reg [1:0]  decoded_store_shift;

    always @* begin
        decoded_op = OP_LOAD;
        decoded_bus_source = BUS_ZERO;
        decoded_immediate = 34'd0;
        decoded_difference_select = DIFF_CLOCK;
        decoded_covariance_select = COV_S11;
        decoded_load_multiplicand = 1'b0;
        decoded_load_multiplier = 1'b0;
        decoded_load_accumulator = 1'b0;
        decoded_clear_accumulator = 1'b0;
        decoded_load_shift = SHIFT_0;
        decoded_load_round = 1'b0;
        decoded_load_fill = 1'b0;
        decoded_steps = 6'd0;
        decoded_subtract = 1'b0;
        decoded_store_target = STORE_RATE;
        decoded_store_shift = SHIFT_0;
        case (step)
            // propagation to the peak block, skipped unless the peak is newer
            7'd0:  begin decoded_op = OP_ELAPSED; end
            7'd1: begin
                decoded_bus_source = BUS_IMMEDIATE;
                decoded_immediate = 34'd21789;
                decoded_load_multiplicand = 1'b1;
                decoded_clear_accumulator = 1'b1;
            end
            7'd2: begin
                decoded_bus_source = BUS_DIFFERENCE;
                decoded_difference_select = DIFF_CLOCK;
                decoded_load_multiplier = 1'b1;
            end
            7'd3: begin
                decoded_op = OP_MAC;
                decoded_steps = 6'd8;
            end
            7'd4: begin
                decoded_op = OP_STORE;
                decoded_store_target = STORE_RATE;
            end

            7'd5: begin
                decoded_bus_source = BUS_BIAS;
                decoded_load_accumulator = 1'b1;
                decoded_load_shift = SHIFT_26;
                decoded_load_round = 1'b1;
            end
            7'd6: begin
                decoded_bus_source = BUS_GAIN_A;
                decoded_load_multiplicand = 1'b1;
            end
            7'd7: begin
                decoded_bus_source = BUS_DRIFT;
                decoded_load_multiplier = 1'b1;
            end
            7'd8: begin
                decoded_op = OP_MAC;
                decoded_steps = 6'd16;
            end
            7'd9: begin
                decoded_op = OP_STORE;
                decoded_store_target = STORE_BIAS;
                decoded_store_shift = SHIFT_26;
            end

            7'd10: begin
                decoded_bus_source = BUS_P12;
                decoded_load_accumulator = 1'b1;
                decoded_load_shift = SHIFT_26;
                decoded_load_round = 1'b1;
            end
            7'd11: begin
                decoded_bus_source = BUS_GAIN_A;
                decoded_load_multiplicand = 1'b1;
            end
            7'd12: begin
                decoded_bus_source = BUS_P22;
                decoded_load_multiplier = 1'b1;
            end
            7'd13: begin
                decoded_op = OP_MAC;
                decoded_steps = 6'd13;
            end
            7'd14: begin
                decoded_op = OP_STORE;
                decoded_store_target = STORE_P12_NEXT;
                decoded_store_shift = SHIFT_26;
            end

            // P11 grows by k dm (P12 + P12 next) + dm QB
            7'd15: begin
                decoded_bus_source = BUS_P11;
                decoded_load_accumulator = 1'b1;
                decoded_load_shift = SHIFT_26;
                decoded_load_round = 1'b1;
            end
            7'd16: begin
                decoded_bus_source = BUS_GAIN_A;
                decoded_load_multiplicand = 1'b1;
            end
            7'd17: begin
                decoded_bus_source = BUS_P12;
                decoded_load_multiplier = 1'b1;
            end
            7'd18: begin
                decoded_op = OP_MAC;
                decoded_steps = 6'd13;
            end
            7'd19: begin
                decoded_bus_source = BUS_GAIN_A;
                decoded_load_multiplicand = 1'b1;
            end
            7'd20: begin
                decoded_bus_source = BUS_P12_NEXT;
                decoded_load_multiplier = 1'b1;
            end
            7'd21: begin
                decoded_op = OP_MAC;
                decoded_steps = 6'd13;
            end
            7'd22: begin
                decoded_bus_source = BUS_QB;
                decoded_load_multiplicand = 1'b1;
                decoded_load_shift = SHIFT_26;
            end
            7'd23: begin
                decoded_bus_source = BUS_DIFFERENCE;
                decoded_difference_select = DIFF_CLOCK;
                decoded_load_multiplier = 1'b1;
            end
            7'd24: begin
                decoded_op = OP_MAC;
                decoded_steps = 6'd8;
            end
            7'd25: begin
                decoded_op = OP_STORE;
                decoded_store_target = STORE_P11;
                decoded_store_shift = SHIFT_26;
            end

            7'd26: begin
                decoded_bus_source = BUS_P22;
                decoded_load_accumulator = 1'b1;
                decoded_load_shift = SHIFT_26;
                decoded_load_round = 1'b1;
            end
            7'd27: begin
                decoded_bus_source = BUS_QD;
                decoded_load_multiplicand = 1'b1;
                decoded_load_shift = SHIFT_26;
            end
            7'd28: begin
                decoded_bus_source = BUS_DIFFERENCE;
                decoded_difference_select = DIFF_CLOCK;
                decoded_load_multiplier = 1'b1;
            end
            7'd29: begin
                decoded_op = OP_MAC;
                decoded_steps = 6'd8;
            end
            7'd30: begin
                decoded_op = OP_STORE;
                decoded_store_target = STORE_P22;
                decoded_store_shift = SHIFT_26;
            end

            // code innovation 256 (code - prop) - bias modulo 16368 x 256, prop rounded down
            7'd31: begin decoded_op = OP_READ; end
            7'd32: begin
                decoded_bus_source = BUS_IMMEDIATE;
                decoded_immediate = 34'd21789;
                decoded_load_multiplicand = 1'b1;
                decoded_clear_accumulator = 1'b1;
            end
            7'd33: begin
                decoded_bus_source = BUS_DIFFERENCE;
                decoded_difference_select = DIFF_PREDICTION;
                decoded_load_multiplier = 1'b1;
            end
            7'd34: begin
                decoded_op = OP_MAC;
                decoded_steps = 6'd8;
            end
            7'd35: begin
                decoded_op = OP_STORE;
                decoded_store_target = STORE_RATE;
            end
            // 1024 periods keep the dividend positive for any bias
            7'd36: begin
                decoded_bus_source = BUS_DIFFERENCE;
                decoded_difference_select = DIFF_CODE;
                decoded_load_accumulator = 1'b1;
                decoded_load_shift = SHIFT_26;
                decoded_load_fill = 1'b1;
            end
            7'd37: begin
                decoded_bus_source = BUS_IMMEDIATE;
                decoded_immediate = 34'd16760832;
                decoded_load_multiplicand = 1'b1;
                decoded_load_shift = SHIFT_26;
            end
            7'd38: begin
                decoded_bus_source = BUS_IMMEDIATE;
                decoded_immediate = 34'd1;
                decoded_load_multiplier = 1'b1;
            end
            7'd39: begin
                decoded_op = OP_MAC;
                decoded_steps = 6'd1;
            end
            7'd40: begin
                decoded_bus_source = BUS_GAIN_A;
                decoded_load_multiplicand = 1'b1;
            end
            7'd41: begin
                decoded_bus_source = BUS_PRED_DOPP;
                decoded_load_multiplier = 1'b1;
            end
            7'd42: begin
                decoded_op = OP_MAC;
                decoded_steps = 6'd8;
                decoded_subtract = 1'b1;
            end
            7'd43: begin
                decoded_op = OP_STORE;
                decoded_store_target = STORE_Y1;
                decoded_store_shift = SHIFT_26;
            end
            7'd44: begin
                decoded_bus_source = BUS_Y1;
                decoded_load_multiplicand = 1'b1;
                decoded_clear_accumulator = 1'b1;
            end
            7'd45: begin
                decoded_bus_source = BUS_IMMEDIATE;
                decoded_immediate = 34'd256;
                decoded_load_multiplier = 1'b1;
            end
            7'd46: begin
                decoded_op = OP_MAC;
                decoded_steps = 6'd5;
            end
            7'd47: begin
                decoded_bus_source = BUS_BIAS;
                decoded_load_multiplicand = 1'b1;
            end
            7'd48: begin
                decoded_bus_source = BUS_IMMEDIATE;
                decoded_immediate = {34{1'b1}};
                decoded_load_multiplier = 1'b1;
            end
            7'd49: begin
                decoded_op = OP_MAC;
                decoded_steps = 6'd1;
            end
            7'd50: begin
                decoded_op = OP_STORE;
                decoded_store_target = STORE_DIVIDEND;
            end
            7'd51: begin
                decoded_bus_source = BUS_IMMEDIATE;
                decoded_immediate = 34'd4190208;
                decoded_load_multiplicand = 1'b1;
                decoded_clear_accumulator = 1'b1;
            end
            7'd52: begin
                decoded_bus_source = BUS_GAIN_B;
                decoded_load_multiplier = 1'b1;
            end
            7'd53: begin
                decoded_op = OP_DIVIDE;
                decoded_steps = 6'd34;
            end
            7'd54: begin
                decoded_op = OP_STORE;
                decoded_store_target = STORE_Y1;
            end

            // into -8184 .. 8183 code units, the divisor still in the multiplicand
            7'd55: begin
                decoded_bus_source = BUS_IMMEDIATE;
                decoded_immediate = {34{y1 >= 26'd2095104}};
                decoded_load_multiplier = 1'b1;
            end
            7'd56: begin
                decoded_op = OP_MAC;
                decoded_steps = 6'd1;
            end
            7'd57: begin
                decoded_op = OP_STORE;
                decoded_store_target = STORE_Y1;
            end

            // Doppler innovation in 1/256 units
            7'd58: begin
                decoded_bus_source = BUS_DIFFERENCE;
                decoded_difference_select = DIFF_DOPP;
                decoded_load_multiplicand = 1'b1;
                decoded_clear_accumulator = 1'b1;
            end
            7'd59: begin
                decoded_bus_source = BUS_IMMEDIATE;
                decoded_immediate = 34'd256;
                decoded_load_multiplier = 1'b1;
            end
            7'd60: begin
                decoded_op = OP_MAC;
                decoded_steps = 6'd5;
            end
            7'd61: begin
                decoded_bus_source = BUS_DRIFT;
                decoded_load_multiplicand = 1'b1;
            end
            7'd62: begin
                decoded_bus_source = BUS_IMMEDIATE;
                decoded_immediate = {34{1'b1}};
                decoded_load_multiplier = 1'b1;
            end
            7'd63: begin
                decoded_op = OP_MAC;
                decoded_steps = 6'd1;
            end
            7'd64: begin
                decoded_op = OP_STORE;
                decoded_store_target = STORE_Y2;
            end

            // det S, normalized below 2^31
            7'd65: begin decoded_op = OP_READ; end
            7'd66: begin
                decoded_bus_source = BUS_COVARIANCE;
                decoded_covariance_select = COV_S11;
                decoded_load_multiplicand = 1'b1;
                decoded_clear_accumulator = 1'b1;
            end
            7'd67: begin
                decoded_bus_source = BUS_COVARIANCE;
                decoded_covariance_select = COV_S22;
                decoded_load_multiplier = 1'b1;
            end
            7'd68: begin
                decoded_op = OP_MAC;
                decoded_steps = 6'd14;
            end
            7'd69: begin
                decoded_bus_source = BUS_COVARIANCE;
                decoded_covariance_select = COV_S12;
                decoded_load_multiplicand = 1'b1;
            end
            7'd70: begin
                decoded_bus_source = BUS_COVARIANCE;
                decoded_covariance_select = COV_S12;
                decoded_load_multiplier = 1'b1;
            end
            7'd71: begin
                decoded_op = OP_MAC;
                decoded_steps = 6'd13;
                decoded_subtract = 1'b1;
            end
            7'd72: begin decoded_op = OP_SOLVABLE; end
            7'd73: begin decoded_op = OP_NORMALIZE; end
            7'd74: begin
                decoded_op = OP_STORE;
                decoded_store_target = STORE_DET;
            end

            // gain row entry Y = (Q adj S) / det with 24 fraction bits
            7'd75: begin
                decoded_bus_source = BUS_COVARIANCE;
                decoded_covariance_select = COV_GAIN_Q;
                decoded_load_multiplicand = 1'b1;
                decoded_clear_accumulator = 1'b1;
            end
            7'd76: begin
                decoded_bus_source = BUS_COVARIANCE;
                decoded_covariance_select = COV_GAIN_S;
                decoded_load_multiplier = 1'b1;
            end
            7'd77: begin
                decoded_op = OP_MAC;
                decoded_steps = 6'd14;
            end
            7'd78: begin
                decoded_bus_source = BUS_COVARIANCE;
                decoded_covariance_select = COV_GAIN_Q_CROSS;
                decoded_load_multiplicand = 1'b1;
            end
            7'd79: begin
                decoded_bus_source = BUS_COVARIANCE;
                decoded_covariance_select = COV_S12;
                decoded_load_multiplier = 1'b1;
            end
            7'd80: begin
                decoded_op = OP_MAC;
                decoded_steps = 6'd13;
                decoded_subtract = 1'b1;
            end
            7'd81: begin decoded_op = OP_ABSOLUTE; end
            7'd82: begin
                decoded_bus_source = BUS_ZERO;
                decoded_load_multiplier = 1'b1;
            end
            7'd83: begin decoded_op = OP_ALIGN; end
            7'd84: begin
                decoded_bus_source = BUS_DET;
                decoded_load_multiplicand = 1'b1;
            end
            7'd85: begin decoded_op = OP_COMPARE; end
            7'd86: begin
                decoded_op = OP_DIVIDE;
                decoded_steps = 6'd34;
            end
            7'd87: begin
                decoded_bus_source = BUS_QUOTIENT;
                decoded_load_accumulator = 1'b1;
            end
            7'd88: begin decoded_op = OP_SIGN; end
            7'd89: begin
                decoded_op = OP_STORE;
                decoded_store_target = STORE_GAIN;
            end

            // new P as Y P, (1,1) in the first row and (2,2) in the second
            7'd90: begin
                decoded_bus_source = BUS_ZERO;
                decoded_load_accumulator = 1'b1;
                decoded_load_shift = SHIFT_24;
                decoded_load_round = 1'b1;
            end
            7'd91: begin
                decoded_bus_source = BUS_GAIN_A;
                decoded_load_multiplicand = 1'b1;
            end
            7'd92: begin
                decoded_bus_source = row ? BUS_P12_NEXT : BUS_P11;
                decoded_load_multiplier = 1'b1;
            end
            7'd93: begin
                decoded_op = OP_MAC;
                decoded_steps = 6'd13;
            end
            7'd94: begin
                decoded_bus_source = BUS_GAIN_B;
                decoded_load_multiplicand = 1'b1;
            end
            7'd95: begin
                decoded_bus_source = row ? BUS_P22 : BUS_P12_NEXT;
                decoded_load_multiplier = 1'b1;
            end
            7'd96: begin
                decoded_op = OP_MAC;
                decoded_steps = 6'd13;
            end
            7'd97: begin
                decoded_op = OP_STORE;
                decoded_store_target = STORE_PAIR;
                decoded_store_shift = SHIFT_24;
            end

            // (2,1) of Y P, second row only
            7'd98: begin
                decoded_bus_source = BUS_ZERO;
                decoded_load_accumulator = 1'b1;
                decoded_load_shift = SHIFT_24;
                decoded_load_round = 1'b1;
            end
            7'd99: begin
                decoded_bus_source = BUS_GAIN_A;
                decoded_load_multiplicand = 1'b1;
            end
            7'd100: begin
                decoded_bus_source = BUS_P11;
                decoded_load_multiplier = 1'b1;
            end
            7'd101: begin
                decoded_op = OP_MAC;
                decoded_steps = 6'd13;
            end
            7'd102: begin
                decoded_bus_source = BUS_GAIN_B;
                decoded_load_multiplicand = 1'b1;
            end
            7'd103: begin
                decoded_bus_source = BUS_P12_NEXT;
                decoded_load_multiplier = 1'b1;
            end
            7'd104: begin
                decoded_op = OP_MAC;
                decoded_steps = 6'd13;
            end
            7'd105: begin
                decoded_op = OP_STORE;
                decoded_store_target = STORE_P12_NEXT;
                decoded_store_shift = SHIFT_24;
            end

            // correction plus y - Y y, the second row commits
            7'd106: begin
                decoded_bus_source = row ? BUS_DRIFT : BUS_BIAS;
                decoded_load_accumulator = 1'b1;
                decoded_load_shift = SHIFT_24;
                decoded_load_round = 1'b1;
            end
            7'd107: begin
                decoded_bus_source = row ? BUS_Y2 : BUS_Y1;
                decoded_load_multiplicand = 1'b1;
                decoded_load_shift = SHIFT_24;
            end
            7'd108: begin
                decoded_bus_source = BUS_IMMEDIATE;
                decoded_immediate = 34'd1;
                decoded_load_multiplier = 1'b1;
            end
            7'd109: begin
                decoded_op = OP_MAC;
                decoded_steps = 6'd1;
            end
            7'd110: begin
                decoded_bus_source = BUS_GAIN_A;
                decoded_load_multiplicand = 1'b1;
            end
            7'd111: begin
                decoded_bus_source = BUS_Y1;
                decoded_load_multiplier = 1'b1;
            end
            7'd112: begin
                decoded_op = OP_MAC;
                decoded_steps = 6'd13;
                decoded_subtract = 1'b1;
            end
            7'd113: begin
                decoded_bus_source = BUS_GAIN_B;
                decoded_load_multiplicand = 1'b1;
            end
            7'd114: begin
                decoded_bus_source = BUS_Y2;
                decoded_load_multiplier = 1'b1;
            end
            7'd115: begin
                decoded_op = OP_MAC;
                decoded_steps = 6'd13;
                decoded_subtract = 1'b1;
            end
            7'd116: begin
                decoded_op = OP_STORE;
                decoded_store_target = STORE_CORRECTION;
                decoded_store_shift = SHIFT_24;
            end
            default: begin decoded_op = OP_FINISH; end
        endcase
    end

    // unit clock gate
    // update_done is in the enable because the pulse needs one more edge to fall after the update ends.
    wire unit_enable = peak_valid || reg_wr || active || peak_waiting || update_done;
    wire gated_clk;

    clock_gate u_unit_gate (
        .clk         (clk),
        .enable      (unit_enable),
        .test_enable (test_mode),
        .gclk        (gated_clk)
    );

    // registered decode
    // The decode is registered to keep it out of the adder and accumulator
    // paths. Each step therefore spends its first cycle idle, with
    // decoded_step still behind step.
    reg [3:0]  op;
    reg [4:0]  bus_source;
    reg [33:0] immediate;
    reg        load_multiplicand;
    reg        load_multiplier;
    reg        load_accumulator;
    reg        clear_accumulator;
    reg [1:0]  load_shift;
    reg        load_round;
    reg        load_fill;
    reg [5:0]  steps;
    reg        subtract;
    reg [3:0]  store_target;
    reg [1:0]  store_shift;
    reg [6:0]  decoded_step;
    wire       update_start = !active && (peak_valid || peak_waiting);

    always @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            decoded_step <= 7'h7F;
            op <= 4'd0;
            bus_source <= 5'd0;
            immediate <= 34'd0;
            load_multiplicand <= 1'd0;
            load_multiplier <= 1'd0;
            load_accumulator <= 1'd0;
            clear_accumulator <= 1'd0;
            load_shift <= 2'd0;
            load_round <= 1'd0;
            load_fill <= 1'd0;
            steps <= 6'd0;
            subtract <= 1'd0;
            store_target <= 4'd0;
            store_shift <= 2'd0;
        end else begin
            decoded_step <= update_start ? 7'h7F : step;
            op <= decoded_op;
            bus_source <= decoded_bus_source;
            immediate <= decoded_immediate;
            load_multiplicand <= decoded_load_multiplicand;
            load_multiplier <= decoded_load_multiplier;
            load_accumulator <= decoded_load_accumulator;
            clear_accumulator <= decoded_clear_accumulator;
            load_shift <= decoded_load_shift;
            load_round <= decoded_load_round;
            load_fill <= decoded_load_fill;
            steps <= decoded_steps;
            subtract <= decoded_subtract;
            store_target <= decoded_store_target;
            store_shift <= decoded_store_shift;
        end
    end

    wire       step_ready = decoded_step == step;

    // differences against the peak
    reg [16:0] difference;

    always @* begin
        case (decoded_difference_select)
            DIFF_CLOCK:      difference = {1'b0, measured_block - clock_block};
            DIFF_PREDICTION: difference = {1'b0, measured_block - table_word[47:32]};
            DIFF_CODE:       difference = {1'b0, measured_code} - {1'b0, table_word[15:0]};
            default:         difference = {measured_dopp[15], measured_dopp} - {table_word[31], table_word[31:16]};
        endcase
        // block differences are 16-bit signed
        if (decoded_difference_select == DIFF_CLOCK || decoded_difference_select == DIFF_PREDICTION)
            difference[16] = difference[15];
    end

    // covariance terms from the channel word and the clock P
    wire [19:0] channel_a = table_word[19:0];
    wire [19:0] channel_b = table_word[39:20];
    wire [19:0] channel_c = table_word[59:40];
    reg  [1:0]  term;
    reg         term_with_p;

    always @* begin
        // term 0 is (1,1), 1 is (1,2), 2 is (2,2)
        case (decoded_covariance_select)
            COV_S11: begin
                term = 2'd0;
                term_with_p = 1'b1;
            end
            COV_S12: begin
                term = 2'd1;
                term_with_p = 1'b1;
            end
            COV_S22: begin
                term = 2'd2;
                term_with_p = 1'b1;
            end
            COV_GAIN_Q: begin
                term = (gain_index == 2'd0) ? 2'd0 : (gain_index == 2'd3) ? 2'd2 : 2'd1;
                term_with_p = 1'b0;
            end
            COV_GAIN_S: begin
                term = gain_index[0] ? 2'd0 : 2'd2;
                term_with_p = 1'b1;
            end
            default: begin
                term = (gain_index == 2'd1) ? 2'd0 : (gain_index == 2'd2) ? 2'd2 : 2'd1;
                term_with_p = 1'b0;
            end
        endcase
    end

    // in sixteenths, R = diag(21, 85)
    reg [26:0] covariance_field;
    reg [26:0] covariance_p;

    always @* begin
        case (term)
            2'd0: begin
                covariance_field = {3'd0, channel_a, 4'd0} + 27'd336;
                covariance_p = {3'd0, p11_work};
            end
            2'd2: begin
                covariance_field = {3'd0, channel_c, 4'd0} + 27'd1360;
                covariance_p = {3'd0, p22_work};
            end
            default: begin
                covariance_field = {{3{channel_b[19]}}, channel_b, 4'd0};
                covariance_p = {{3{p12_next[23]}}, p12_next};
            end
        endcase
    end

    wire [26:0] covariance = covariance_field + (term_with_p ? covariance_p : 27'd0);

    // The covariance sum and the differences are taken in the idle first
    // cycle of each step, from the unregistered decode, because their adds do
    // not fit in front of the operand bus. Their inputs change only together
    // with step.
    reg  [26:0] covariance_held;
    reg  [16:0] difference_held;

    always @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            covariance_held <= 27'd0;
            difference_held <= 17'd0;
        end else begin
            covariance_held <= covariance;
            difference_held <= difference;
        end
    end

    // operand bus
    reg [33:0] bus;

    always @* begin
        case (bus_source)
            BUS_IMMEDIATE:  bus = immediate;
            BUS_BIAS:       bus = {{2{bias_work[31]}}, bias_work};
            BUS_DRIFT:      bus = {{2{corr_drift[31]}}, corr_drift};
            BUS_P11:        bus = {10'd0, p11_work};
            BUS_P12:        bus = {{10{p12_state[23]}}, p12_state};
            BUS_P22:        bus = {10'd0, p22_work};
            BUS_P12_NEXT:   bus = {{10{p12_next[23]}}, p12_next};
            BUS_QB:         bus = {14'd0, noise[15:0], 4'd0};
            BUS_QD:         bus = {14'd0, noise[31:16], 4'd0};
            BUS_DIFFERENCE: bus = {{17{difference_held[16]}}, difference_held};
            BUS_PRED_DOPP:  bus = {{18{table_word[31]}}, table_word[31:16]};
            BUS_COVARIANCE: bus = {{7{covariance_held[26]}}, covariance_held};
            BUS_Y1:         bus = {{8{y1[25]}}, y1};
            BUS_Y2:         bus = {{8{y2[25]}}, y2};
            BUS_GAIN_A:     bus = gain_a;
            BUS_GAIN_B:     bus = gain_b;
            BUS_DET:        bus = {3'd0, det};
            BUS_QUOTIENT:   bus = (overflow || multiplier[33]) ? GAIN_LIMIT : multiplier;
            default:        bus = 34'd0;
        endcase
    end

    wire [63:0] bus_wide = {{30{bus[33]}}, bus};
    reg  [63:0] bus_shifted;

    always @* begin
        case (load_shift)
            SHIFT_24: bus_shifted = {bus_wide[39:0], 24'd0} | (load_round ? 64'h80_0000 : 64'd0);
            SHIFT_26: bus_shifted = {bus_wide[37:0], 26'd0} | (load_round ? 64'h200_0000 : 64'd0) |
                                    (load_fill ? 64'h3FF_FFFF : 64'd0);
            default:  bus_shifted = bus_wide;
        endcase
    end

    // radix-4 Booth digit of the multiplier
    wire [2:0]  booth_bits = {multiplier[1:0], booth_previous};
    wire        booth_double = booth_bits == 3'b011 || booth_bits == 3'b100;
    wire        booth_single = booth_bits == 3'b001 || booth_bits == 3'b010 || booth_bits == 3'b101 ||
                               booth_bits == 3'b110;
    wire        booth_minus = (booth_double || booth_single) && (booth_bits[2] ^ subtract);
    wire [63:0] booth_magnitude = booth_double ? {multiplicand[62:0], 1'b0} :
                                  booth_single ? multiplicand : 64'd0;

    // The carry between the two 32-bit halves is held for one cycle to keep the add short.
    // Every run of additions therefore ends with a flush cycle before the accumulator is read.
    reg         mac_cycle;
    reg         negate_cycle;
    wire [63:0] adder_a = negate_cycle ? ~{accumulator_high, accumulator_low} : {accumulator_high, accumulator_low};
    wire [63:0] adder_b = mac_cycle ? (booth_minus ? ~booth_magnitude : booth_magnitude) : 64'd0;
    wire        adder_in = (mac_cycle && booth_minus) || negate_cycle;
    wire [32:0] sum_low;
    wire [31:0] sum_high;

    // Prefix adders, because the mapped ripple carry of the low half missed
    // the period by 1.2 ns at global route.
    prefix_adder #(
        .WIDTH(32)
    ) u_sum_low (
        .a(adder_a[31:0]),
        .b(adder_b[31:0]),
        .carry_in(adder_in),
        .sum(sum_low[31:0]),
        .carry_out(sum_low[32])
    );

    prefix_adder #(
        .WIDTH(32)
    ) u_sum_high (
        .a(adder_a[63:32]),
        .b(adder_b[63:32]),
        .carry_in(carry),
        .sum(sum_high),
        .carry_out()
    );

    // restoring division step on the low half
    wire [31:0] remainder_shifted = {accumulator_low[30:0], multiplier[33]};
    wire [32:0] trial;

    prefix_adder #(
        .WIDTH(32)
    ) u_trial (
        .a(remainder_shifted),
        .b(~multiplicand[31:0]),
        .carry_in(1'b1),
        .sum(trial[31:0]),
        .carry_out(trial[32])
    );
    wire        fits = trial[32];

    // stored values
    wire [63:0] accumulator = {accumulator_high, accumulator_low};
    reg  [63:0] result;

    always @* begin
        case (store_shift)
            SHIFT_24: result = {{24{accumulator[63]}}, accumulator[63:24]};
            SHIFT_26: result = {{26{accumulator[63]}}, accumulator[63:26]};
            default:  result = accumulator;
        endcase
    end

    wire        result_fits24 = &result[63:23] || ~|result[63:23];
    wire        result_fits26 = &result[63:25] || ~|result[63:25];
    wire        result_fits32 = &result[63:31] || ~|result[63:31];
    wire        result_negative = result[63];
    wire [23:0] result_signed24 = result_fits24 ? result[23:0] : {result_negative, {23{!result_negative}}};
    wire [23:0] result_unsigned24 = result_negative ? 24'd0 : (|result[62:24]) ? 24'hFFFFFF : result[23:0];
    wire [25:0] result_signed26 = result_fits26 ? result[25:0] : {result_negative, {25{!result_negative}}};
    wire [31:0] result_signed32 = result_fits32 ? result[31:0] : {result_negative, {31{!result_negative}}};

    wire        step_forward_block = difference_held[15:0] != 16'd0 && !difference_held[15];
    wire        det_positive = !accumulator[63] && accumulator != 64'd0;
    wire        det_large = accumulator_high != 32'd0 || accumulator_low[31];
    wire [5:0]  align_steps = {1'b0, det_shift} + 6'd10;
    wire        peak_fields_free = !active || step > STEP_GAIN;
    wire        commit = (op == OP_STORE && store_target == STORE_CORRECTION && row) || op == OP_FINISH;

    // sequencer and datapath
    always @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            active <= 1'b0;
            peak_waiting <= 1'b0;
            step <= 7'd0;
            count <= 6'd0;
            row <= 1'b0;
            gain_index <= 2'd0;
            accumulator_high <= 32'd0;
            accumulator_low <= 32'd0;
            carry <= 1'b0;
            multiplicand <= 64'd0;
            multiplier <= 34'd0;
            booth_previous <= 1'b0;
            negative <= 1'b0;
            overflow <= 1'b0;
            channel <= 4'd0;
            measured_code <= 16'd0;
            measured_dopp <= 16'd0;
            measured_block <= 16'd0;
            table_word <= 60'd0;
            bias_work <= 32'd0;
            block_work <= 16'd0;
            p11_work <= 24'd0;
            p22_work <= 24'd0;
            p11_next <= 24'd0;
            p12_next <= 24'd0;
            y1 <= 26'd0;
            y2 <= 26'd0;
            gain_a <= 34'd0;
            gain_b <= 34'd0;
            det <= 31'd0;
            det_shift <= 5'd0;
            tupd_req <= 1'b0;
            tupd_addr <= 6'd0;
            corr_bias <= 32'd0;
            corr_drift <= 32'd0;
            p11_state <= 24'd0;
            p12_state <= 24'd0;
            p22_state <= 24'd0;
            clock_block <= 16'd0;
            noise <= 32'd0;
            update_done <= 1'b0;
            mac_cycle <= 1'b0;
            negate_cycle <= 1'b0;
        end else begin
            update_done <= 1'b0;

            // adder controls, set one cycle ahead
            if (!step_ready) begin
                mac_cycle <= decoded_op == OP_MAC && count != decoded_steps;
                negate_cycle <= decoded_op == OP_ABSOLUTE || decoded_op == OP_SIGN;
            end else begin
                if (mac_cycle)
                    mac_cycle <= count + 6'd1 != steps;
                negate_cycle <= 1'b0;
            end

            // register writes are ignored while an update runs
            if (reg_wr && !active) begin
                case (reg_addr)
                    4'd0: corr_bias <= reg_wdata;
                    4'd1: corr_drift <= reg_wdata;
                    4'd2: p11_state <= {reg_wdata[19:0], 4'd0};
                    4'd3: p12_state <= {reg_wdata[19:0], 4'd0};
                    4'd4: p22_state <= {reg_wdata[19:0], 4'd0};
                    4'd5: clock_block <= reg_wdata[15:0];
                    4'd6: noise <= reg_wdata;
                    default: ;
                endcase
            end

            // A second peak is taken only once the measurement is formed, because its fields are in use until then.
            if (peak_valid && peak_fields_free) begin
                channel <= peak_channel;
                measured_code <= peak_code;
                measured_dopp <= peak_dopp;
                measured_block <= peak_block;
                if (active)
                    peak_waiting <= 1'b1;
            end
            if (update_start) begin
                active <= 1'b1;
                peak_waiting <= 1'b0;
                step <= 7'd0;
                count <= 6'd0;
                row <= 1'b0;
                gain_index <= 2'd0;
                det_shift <= 5'd0;
            end

            if (active && step_ready) begin
                // bus loads
                if (op == OP_LOAD) begin
                    if (load_multiplicand)
                        multiplicand <= bus_shifted;
                    if (load_multiplier) begin
                        multiplier <= bus;
                        booth_previous <= 1'b0;
                    end
                    if (load_accumulator) begin
                        accumulator_high <= bus_shifted[63:32];
                        accumulator_low <= bus_shifted[31:0];
                    end
                    if (clear_accumulator) begin
                        accumulator_high <= 32'd0;
                        accumulator_low <= 32'd0;
                    end
                    step <= step + 7'd1;
                end

                // multiply and accumulate, then flush the held carry
                if (op == OP_MAC) begin
                    accumulator_high <= sum_high;
                    accumulator_low <= sum_low[31:0];
                    carry <= sum_low[32];
                    if (mac_cycle) begin
                        multiplicand <= {multiplicand[61:0], 2'b00};
                        multiplier <= {{2{multiplier[33]}}, multiplier[33:2]};
                        booth_previous <= multiplier[1];
                        count <= count + 6'd1;
                    end else begin
                        count <= 6'd0;
                        step <= step + 7'd1;
                    end
                end

                if (op == OP_DIVIDE) begin
                    if (fits)
                        accumulator_low <= trial[31:0];
                    else
                        accumulator_low <= remainder_shifted;
                    multiplier <= {multiplier[32:0], fits};
                    if (count == steps - 6'd1) begin
                        count <= 6'd0;
                        step <= step + 7'd1;
                    end else begin
                        count <= count + 6'd1;
                    end
                end

                // Rates and the dividend go to the gain registers, which are free until the gains are formed.
                // P11 is stored twice so that p11_next holds the propagated value if S is singular.
                if (op == OP_STORE) begin
                    case (store_target)
                        STORE_RATE:       gain_a <= accumulator[33:0];
                        STORE_BIAS:       bias_work <= result_signed32;
                        STORE_P12_NEXT:   p12_next <= result_signed24;
                        STORE_P11: begin
                            p11_work <= result_unsigned24;
                            p11_next <= result_unsigned24;
                        end
                        STORE_Y1:         y1 <= result_signed26;
                        STORE_Y2:         y2 <= result_signed26;
                        STORE_DET:        det <= accumulator[30:0];
                        STORE_GAIN: begin
                            if (gain_index[0])
                                gain_b <= accumulator[33:0];
                            else
                                gain_a <= accumulator[33:0];
                        end
                        STORE_DIVIDEND:   gain_b <= accumulator[33:0];
                        STORE_CORRECTION: begin
                            if (!row)
                                bias_work <= result_signed32;
                        end
                        STORE_PAIR: begin
                            if (row)
                                p22_work <= result_unsigned24;
                            else
                                p11_next <= result_unsigned24;
                        end
                        STORE_P22:        p22_work <= result_unsigned24;
                        default: ;
                    endcase
                    step <= step + 7'd1;

                    // gain entries loop for the second entry of a row
                    if (store_target == STORE_GAIN) begin
                        gain_index <= gain_index + 2'd1;
                        if (!gain_index[0])
                            step <= STEP_GAIN;
                    end

                    // the first row skips (2,1) and then loops for the second row
                    if (store_target == STORE_PAIR && !row)
                        step <= STEP_CORRECTION;
                    if (store_target == STORE_CORRECTION && !row) begin
                        row <= 1'b1;
                        step <= STEP_GAIN;
                    end
                end

                // working copies, so the clock registers hold until the commit
                if (op == OP_ELAPSED) begin
                    bias_work <= corr_bias;
                    block_work <= step_forward_block ? measured_block : clock_block;
                    p11_work <= p11_state;
                    p11_next <= p11_state;
                    p12_next <= p12_state;
                    p22_work <= p22_state;
                    step <= step_forward_block ? 7'd1 : STEP_MEASURE;
                end

                if (op == OP_SOLVABLE)
                    step <= det_positive ? step + 7'd1 : STEP_FINISH;

                // SPI, the prediction adjust and the walk read the clock registers at any time,
                // so the whole state is taken in one cycle. The finish step takes it again,
                // which changes nothing after the second row and commits the propagated state if S is singular.
                if (commit) begin
                    corr_bias <= bias_work;
                    if (op == OP_STORE)
                        corr_drift <= result_signed32;
                    p11_state <= p11_next;
                    p12_state <= p12_next;
                    p22_state <= p22_work;
                    clock_block <= block_work;
                end

                if (op == OP_NORMALIZE) begin
                    if (det_large) begin
                        accumulator_high <= {1'b0, accumulator_high[31:1]};
                        accumulator_low <= {accumulator_high[0], accumulator_low[31:1]};
                        det_shift <= det_shift + 5'd1;
                    end else begin
                        step <= step + 7'd1;
                    end
                end

                // dividend |N| 2^24 / 2^det_shift, split into remainder and 34 multiplier bits
                if (op == OP_ALIGN) begin
                    accumulator_high <= {1'b0, accumulator_high[31:1]};
                    accumulator_low <= {accumulator_high[0], accumulator_low[31:1]};
                    multiplier <= {accumulator_low[0], multiplier[33:1]};
                    if (count == align_steps - 6'd1) begin
                        count <= 6'd0;
                        step <= step + 7'd1;
                    end else begin
                        count <= count + 6'd1;
                    end
                end

                if (op == OP_ABSOLUTE || op == OP_SIGN) begin
                    if (count == 6'd0) begin
                        if (op == OP_ABSOLUTE)
                            negative <= accumulator_high[31];
                        if (op == OP_ABSOLUTE ? accumulator_high[31] : negative) begin
                            accumulator_high <= sum_high;
                            accumulator_low <= sum_low[31:0];
                            carry <= sum_low[32];
                            count <= 6'd1;
                        end else begin
                            step <= step + 7'd1;
                        end
                    end else begin
                        accumulator_high <= sum_high;
                        carry <= 1'b0;
                        count <= 6'd0;
                        step <= step + 7'd1;
                    end
                end

                // A remainder at or above the divisor sets the top quotient bit, which saturates the gain as well.
                if (op == OP_COMPARE) begin
                    overflow <= accumulator_high != 32'd0 || accumulator_low[31];
                    step <= step + 7'd1;
                end

                if (op == OP_READ) begin
                    if (!tupd_req) begin
                        tupd_req <= 1'b1;
                        tupd_addr <= {channel, 1'b0, step == STEP_COVARIANCE};
                    end else if (tupd_ack) begin
                        tupd_req <= 1'b0;
                        table_word <= tupd_rdata[59:0];
                        step <= step + 7'd1;
                    end
                end

                if (op == OP_FINISH) begin
                    active <= 1'b0;
                    update_done <= 1'b1;
                end
            end
        end
    end

    // ports rounded to whole units
    assign p11 = (p11_state[23:4] == 20'hFFFFF) ? 20'hFFFFF : p11_state[23:4] + {19'd0, p11_state[3]};
    assign p12 = (p12_state[23:4] == 20'h7FFFF) ? 20'h7FFFF : p12_state[23:4] + {19'd0, p12_state[3]};
    assign p22 = (p22_state[23:4] == 20'hFFFFF) ? 20'hFFFFF : p22_state[23:4] + {19'd0, p22_state[3]};
    assign busy = active || peak_waiting;

endmodule
