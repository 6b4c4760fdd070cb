`default_nettype none

module lane (
    input  wire        clk,
    input  wire        rst_n,
    input  wire [63:0] word_in,
    input  wire        valid,
    input  wire        first,
    input  wire        last,
    input  wire        load_en,
    input  wire        drop,
    input  wire [64:0] load_cell,
    input  wire [37:0] load_tag,
    output wire [19:0] res_i,
    output wire [19:0] res_q,
    output reg  [37:0] res_tag,
    output reg         res_valid,
    output reg         loaded,
    output wire        busy
);

    // next cell
    reg [64:0] next_cell;
    reg [37:0] next_tag;

    // the swap acts on the flags in front of the input register, so the new cell's
    // state is in place when its first word reaches stage A
    wire start  = valid & first;
    wire finish = valid & last;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            next_cell <= 65'd0;
            next_tag  <= 38'd0;
        end else if (load_en) begin
            next_cell <= load_cell;
            next_tag  <= load_tag;
        end
    end

    // a load in the cycle of the swap is kept for the following pass
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            loaded <= 1'b0;
        else if (load_en)
            loaded <= 1'b1;
        else if (start | drop)
            loaded <= 1'b0;
    end

    // input register
    reg [63:0] word;
    reg        word_valid;
    reg        word_last;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            word       <= 64'd0;
            word_valid <= 1'b0;
            word_last  <= 1'b0;
        end else begin
            word       <= word_in;
            word_valid <= valid;
            word_last  <= last;
        end
    end

    // current cell
    reg        active;
    reg [37:0] cell_tag;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            active   <= 1'b0;
            cell_tag <= 38'd0;
        end else if (start) begin
            active   <= loaded;
            cell_tag <= next_tag;
        end else if (word_valid & word_last) begin
            active <= 1'b0;
        end
    end

    wire advance = word_valid & active;

    wire        chip_now;
    wire        chip_next;
    wire [15:0] use_next;
    wire        code_step;
    wire [2:0]  phase;

    gold_code u_gold_code (
        .clk       (clk),
        .rst_n     (rst_n),
        .start     (start),
        .start_g1  (next_cell[9:0]),
        .start_g2  (next_cell[19:10]),
        .tap_a     (next_cell[23:20]),
        .tap_b     (next_cell[27:24]),
        .advance   (code_step),
        .chip_now  (chip_now),
        .chip_next (chip_next)
    );

    code_nco u_code_nco (
        .clk        (clk),
        .rst_n      (rst_n),
        .start      (start),
        .start_frac (next_cell[40:28]),
        .advance    (advance),
        .use_next   (use_next),
        .code_step  (code_step)
    );

    carrier_nco u_carrier_nco (
        .clk        (clk),
        .rst_n      (rst_n),
        .start      (start),
        .start_step (next_cell[64:41]),
        .advance    (advance),
        .phase      (phase)
    );

    // mix and adder tree, stages A and B
    wire signed [5:0] si_half;
    wire signed [5:0] sq_half;

    mix_tree u_mix_tree (
        .clk       (clk),
        .rst_n     (rst_n),
        .word      (word),
        .chip_now  (chip_now),
        .chip_next (chip_next),
        .use_next  (use_next),
        .si_half   (si_half),
        .sq_half   (sq_half)
    );

    // word flags beside the tree
    reg       a_valid;
    reg       a_last;
    reg [2:0] a_phase;
    reg       b_valid;
    reg       b_last;
    reg [2:0] b_phase;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            a_valid <= 1'b0;
            a_last  <= 1'b0;
            a_phase <= 3'd0;
            b_valid <= 1'b0;
            b_last  <= 1'b0;
            b_phase <= 3'd0;
        end else begin
            a_valid <= advance;
            a_last  <= word_last;
            a_phase <= phase;
            b_valid <= a_valid;
            b_last  <= a_last;
            b_phase <= a_phase;
        end
    end

    // carrier wipe-off, stage C, still in units of two
    // where the cosine weight is +/-2 the sine weight is +/-1, and the other way round
    wire cos_double   = ~(b_phase[1] ^ b_phase[0]);
    wire cos_negative = b_phase[2] ^ b_phase[1];
    wire sin_negative = b_phase[2];

    wire signed [7:0] si_once  = {{2{si_half[5]}}, si_half};
    wire signed [7:0] sq_once  = {{2{sq_half[5]}}, sq_half};
    wire signed [7:0] si_twice = {si_half[5], si_half, 1'b0};
    wire signed [7:0] sq_twice = {sq_half[5], sq_half, 1'b0};

    wire signed [7:0] si_cos = cos_double ? si_twice : si_once;
    wire signed [7:0] sq_cos = cos_double ? sq_twice : sq_once;
    wire signed [7:0] si_sin = cos_double ? si_once : si_twice;
    wire signed [7:0] sq_sin = cos_double ? sq_once : sq_twice;

    wire signed [7:0] i_cos_term = cos_negative ? -si_cos : si_cos;
    wire signed [7:0] i_sin_term = sin_negative ? -sq_sin : sq_sin;
    wire signed [7:0] q_cos_term = cos_negative ? -sq_cos : sq_cos;
    wire signed [7:0] q_sin_term = sin_negative ? si_sin : -si_sin;

    reg              c_valid;
    reg              c_last;
    reg signed [7:0] wiped_i;
    reg signed [7:0] wiped_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            c_valid <= 1'b0;
            c_last  <= 1'b0;
            wiped_i <= 8'sd0;
            wiped_q <= 8'sd0;
        end else begin
            c_valid <= b_valid;
            c_last  <= b_last;
            wiped_i <= i_cos_term + i_sin_term;
            wiped_q <= q_cos_term + q_sin_term;
        end
    end

    // coherent accumulators, stage D
    reg [18:0] acc_i;
    reg [18:0] acc_q;

    wire [18:0] sum_i = acc_i + {{11{wiped_i[7]}}, wiped_i};
    wire [18:0] sum_q = acc_q + {{11{wiped_q[7]}}, wiped_q};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            acc_i <= 19'd0;
            acc_q <= 19'd0;
        end else if (c_valid) begin
            if (c_last) begin
                acc_i <= 19'd0;
                acc_q <= 19'd0;
            end else begin
                acc_i <= sum_i;
                acc_q <= sum_q;
            end
        end
    end

    // holding registers
    // the tag and valid flag are taken as the last word enters the lane, before a
    // back-to-back swap replaces the cell tag, and the sums follow four cycles later
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            res_valid <= 1'b0;
            res_tag   <= 38'd0;
        end else if (finish) begin
            res_valid <= active;
            if (active)
                res_tag <= cell_tag;
        end
    end

    reg [18:0] holding_i;
    reg [18:0] holding_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            holding_i <= 19'd0;
            holding_q <= 19'd0;
        end else if (c_valid & c_last) begin
            holding_i <= sum_i;
            holding_q <= sum_q;
        end
    end

    assign res_i = {holding_i, 1'b0};
    assign res_q = {holding_q, 1'b0};

    assign busy = active | a_valid | b_valid | c_valid;

endmodule

`default_nettype wire
