`default_nettype none

module cell_builder (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        enable,
    input  wire        window_open,
    input  wire [15:0] load_block,
    input  wire [15:0] reference_block,

    input  wire        cell_valid,
    input  wire        cell_end,
    input  wire [3:0]  cell_lane,
    input  wire        cell_kind,
    input  wire [3:0]  cell_channel,
    input  wire [13:0] cell_code,
    input  wire [15:0] cell_dopp,
    input  wire [4:0]  cell_prn,
    output wire        cell_taken,

    output reg         slot_loaded,
    output reg         load_valid,
    output wire [3:0]  load_lane,
    output wire [64:0] load_cell,
    output wire [37:0] load_tag,
    output wire        busy,
    output wire        parked,
    output wire        ready_next
);

    localparam [2:0] ST_CLOSED    = 3'd0;
    localparam [2:0] ST_SCALE     = 3'd1;
    localparam [2:0] ST_READY     = 3'd2;
    localparam [2:0] ST_PROPAGATE = 3'd3;
    localparam [2:0] ST_REDUCE    = 3'd4;
    localparam [2:0] ST_FINISH    = 3'd5;

    localparam [1:0] MUL_SCALE     = 2'd0;
    localparam [1:0] MUL_PROPAGATE = 2'd1;
    localparam [1:0] MUL_CARRIER   = 2'd2;

    localparam [19:0] MODULUS_32 = 20'd523776;

    reg [2:0]  state;
    reg [1:0]  mul_op;
    reg        mul_start;
    reg        reduce_start;
    reg        jump_start;
    reg [30:0] block_scale;

    reg [3:0]  lane;
    reg        kind;
    reg [3:0]  channel;
    reg [13:0] code;
    reg [15:0] dopp;
    reg [4:0]  prn;

    assign busy       = (state != ST_CLOSED);
    assign cell_taken = (state == ST_READY) & cell_valid;

    // arithmetic units
    wire signed [47:0] product;
    wire               mul_busy;
    wire [13:0]        reduced_code;
    wire               reduce_busy;
    wire [9:0]         g1_state;
    wire [9:0]         g2_state;
    wire               jump_busy;

    wire [15:0] block_delta = load_block - reference_block;

    reg [15:0]        mul_x;
    reg signed [30:0] mul_m;

    always @(*) begin
        case (mul_op)
            MUL_SCALE: begin
                mul_x = block_delta;
                mul_m = 31'sd21789;
            end
            MUL_PROPAGATE: begin
                mul_x = dopp;
                mul_m = block_scale;
            end
            default: begin
                mul_x = dopp;
                mul_m = 31'sd27962;
            end
        endcase
    end

    serial_multiplier #(
        .MULTIPLICAND_WIDTH (31),
        .MULTIPLIER_WIDTH   (16)
    ) u_multiplier (
        .clk          (clk),
        .rst_n        (rst_n),
        .start        (mul_start),
        .multiplier   (mul_x),
        .multiplicand (mul_m),
        .product      (product),
        .busy         (mul_busy)
    );

    // code + prop(B_load - R, dopp) + 32 x 16368, which is positive and below 64 x 16368
    wire signed [20:0] propagation = product[46:26];
    wire [19:0]        code_sum    = {6'd0, code} + propagation[19:0] + MODULUS_32;

    code_reducer #(
        .VALUE_WIDTH (20),
        .TOP_SHIFT   (5)
    ) u_reducer (
        .clk       (clk),
        .rst_n     (rst_n),
        .start     (reduce_start),
        .low_value (1'b0),
        .value     (code_sum),
        .remainder (reduced_code),
        .busy      (reduce_busy)
    );

    jump_ahead u_jump (
        .clk      (clk),
        .rst_n    (rst_n),
        .start    (jump_start),
        .index    (code[13:4]),
        .g1_state (g1_state),
        .g2_state (g2_state),
        .busy     (jump_busy)
    );

    wire units_idle = ~mul_busy & ~mul_start & ~reduce_busy & ~reduce_start & ~jump_busy & ~jump_start;

    // closed with every unit idle, nothing changes until window_open
    assign parked     = (state == ST_CLOSED) & ~window_open & units_idle & ~slot_loaded & ~load_valid;
    assign ready_next = units_idle & ((state == ST_SCALE) | (state == ST_FINISH));

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state        <= ST_CLOSED;
            mul_op       <= MUL_SCALE;
            mul_start    <= 1'b0;
            reduce_start <= 1'b0;
            jump_start   <= 1'b0;
            block_scale  <= 31'd0;
            slot_loaded  <= 1'b0;
            load_valid   <= 1'b0;
            lane         <= 4'd0;
            kind         <= 1'b0;
            channel      <= 4'd0;
            code         <= 14'd0;
            dopp         <= 16'd0;
            prn          <= 5'd0;
        end else begin
            mul_start    <= 1'b0;
            reduce_start <= 1'b0;
            jump_start   <= 1'b0;
            slot_loaded  <= 1'b0;
            load_valid   <= 1'b0;

            if (!enable) begin
                state <= ST_CLOSED;
            end else begin
                case (state)
                    ST_CLOSED: begin
                        if (window_open) begin
                            mul_op    <= MUL_SCALE;
                            mul_start <= 1'b1;
                            state     <= ST_SCALE;
                        end
                    end

                    ST_SCALE: begin
                        if (units_idle) begin
                            block_scale <= product[30:0];
                            state       <= ST_READY;
                        end
                    end

                    ST_READY: begin
                        if (cell_valid) begin
                            if (cell_end) begin
                                slot_loaded <= 1'b1;
                                state       <= ST_CLOSED;
                            end else begin
                                lane    <= cell_lane;
                                kind    <= cell_kind;
                                channel <= cell_channel;
                                code    <= cell_code;
                                dopp    <= cell_dopp;
                                prn     <= cell_prn;
                                // confirm cells keep the candidate's code phase
                                if (cell_kind) begin
                                    mul_op     <= MUL_CARRIER;
                                    mul_start  <= 1'b1;
                                    jump_start <= 1'b1;
                                    state      <= ST_FINISH;
                                end else begin
                                    mul_op    <= MUL_PROPAGATE;
                                    mul_start <= 1'b1;
                                    state     <= ST_PROPAGATE;
                                end
                            end
                        end
                    end

                    ST_PROPAGATE: begin
                        if (units_idle) begin
                            reduce_start <= 1'b1;
                            state        <= ST_REDUCE;
                        end
                    end

                    ST_REDUCE: begin
                        if (units_idle) begin
                            code       <= reduced_code;
                            jump_start <= 1'b1;
                            mul_op     <= MUL_CARRIER;
                            mul_start  <= 1'b1;
                            state      <= ST_FINISH;
                        end
                    end

                    ST_FINISH: begin
                        if (units_idle) begin
                            load_valid <= 1'b1;
                            state      <= ST_READY;
                        end
                    end

                    default: state <= ST_CLOSED;
                endcase
            end
        end
    end

    // C/A code G2 taps {tap_b, tap_a} for PRN 32 down to 1, IS-GPS-200 Table 3-Ia
    localparam [255:0] TAP_TABLE = {8'h94, 8'h83, 8'h72, 8'h61, 8'ha8, 8'h97, 8'h86, 8'h75,
                                    8'h64, 8'h31, 8'h96, 8'h85, 8'h74, 8'h63, 8'h52, 8'h41,
                                    8'ha9, 8'h98, 8'h87, 8'h76, 8'h65, 8'h43, 8'h32, 8'ha3,
                                    8'h92, 8'h81, 8'ha2, 8'h91, 8'h95, 8'h84, 8'h73, 8'h62};

    wire [7:0] taps  = TAP_TABLE[8*prn +: 8];
    wire [3:0] tap_a = taps[3:0];
    wire [3:0] tap_b = taps[7:4];

    // carrier step (dopp x 27962) >>> 6 mod 2^24 stays in the multiplier until the next cell
    wire [12:0] frac = {code[3:0], 8'd0} + {1'b0, code[3:0], 7'd0} + {5'd0, code[3:0], 4'd0};

    assign load_lane = lane;
    assign load_cell = {product[29:6], frac, tap_b, tap_a, g2_state, g1_state};
    assign load_tag  = {1'b1, kind, channel, dopp, 2'b00, code};

endmodule

`default_nettype wire
