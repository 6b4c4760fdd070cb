`default_nettype none

module lane_bank #(
    parameter LANES = 16
) (
    input  wire             clk,
    input  wire             rst_n,
    input  wire             test_mode,
    input  wire [63:0]      replay_word,
    input  wire             replay_valid,
    input  wire             replay_first,
    input  wire             replay_last,
    input  wire [15:0]      replay_block,
    input  wire [13:0]      pass_info,
    input  wire             load_valid,
    input  wire [3:0]       load_lane,
    input  wire [64:0]      load_cell,
    input  wire [37:0]      load_tag,
    input  wire             search_running,
    output wire             res_ready,
    output reg  [13:0]      res_info,
    output reg  [15:0]      res_block,
    output wire [LANES-1:0] res_valid,
    input  wire [3:0]       res_sel,
    output reg  [19:0]      res_i,
    output reg  [19:0]      res_q,
    output reg  [37:0]      res_tag,
    output reg              lanes_busy
);

    // lanes per quadrant, rounded up so that 12 to 16 lanes fill four quadrants
    localparam QUADRANT_LANES = (LANES + 3) / 4;

    wire root_start  = replay_valid & replay_first;
    wire root_finish = replay_valid & replay_last;

    // load staging
    // loads are registered once so that the lane's clock enable can be raised a cycle ahead of the write
    wire       stage_load = load_valid & search_running;
    wire       stage_clk;
    reg        staged_valid;
    reg [3:0]  staged_lane;
    reg [64:0] staged_cell;
    reg [37:0] staged_tag;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            staged_valid <= 1'b0;
        else
            staged_valid <= stage_load;
    end

    clock_gate u_stage_gate (
        .clk         (clk),
        .enable      (stage_load),
        .test_enable (test_mode),
        .gclk        (stage_clk)
    );

    always @(posedge stage_clk or negedge rst_n) begin
        if (!rst_n) begin
            staged_lane <= 4'd0;
            staged_cell <= 65'd0;
            staged_tag  <= 38'd0;
        end else begin
            staged_lane <= load_lane;
            staged_cell <= load_cell;
            staged_tag  <= load_tag;
        end
    end

    // stop
    // cells loaded for a pass that never starts are dropped, so a later start cannot run them
    reg search_stopped;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            search_stopped <= 1'b1;
        else
            search_stopped <= ~search_running;
    end

    // word flags for the lanes
    // the flags stay on the free-running clock, so a gated quadrant never leaves a
    // stale first or last word in front of its lanes
    reg quadrant_valid;
    reg quadrant_first;
    reg quadrant_last;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            quadrant_valid <= 1'b0;
            quadrant_first <= 1'b0;
            quadrant_last  <= 1'b0;
        end else begin
            quadrant_valid <= replay_valid;
            quadrant_first <= replay_first;
            quadrant_last  <= replay_last;
        end
    end

    wire quadrant_start = quadrant_valid & quadrant_first;

    // quadrant word registers
    reg  [3:0]   quadrant_enable;
    wire [255:0] quadrant_word;

    genvar quadrant;
    generate
        for (quadrant = 0; quadrant < 4; quadrant = quadrant + 1) begin : g_quadrant
            wire       quadrant_clk;
            reg [63:0] word;

            clock_gate u_quadrant_gate (
                .clk         (clk),
                .enable      (quadrant_enable[quadrant]),
                .test_enable (test_mode),
                .gclk        (quadrant_clk)
            );

            always @(posedge quadrant_clk or negedge rst_n) begin
                if (!rst_n)
                    word <= 64'd0;
                else
                    word <= replay_word;
            end

            assign quadrant_word[64*quadrant+63:64*quadrant] = word;
        end
    endgenerate

    // lanes
    wire [LANES-1:0]    lane_busy;
    wire [LANES-1:0]    lane_loaded;
    wire [LANES-1:0]    lane_demand;
    wire [LANES-1:0]    lane_enable_next;
    reg  [LANES-1:0]    lane_enable;
    wire [78*LANES-1:0] lane_record;

    genvar index;
    generate
        for (index = 0; index < LANES; index = index + 1) begin : g_lane
            localparam LANE_QUADRANT = index / QUADRANT_LANES;

            wire        lane_clk;
            wire [19:0] lane_res_i;
            wire [19:0] lane_res_q;
            wire [37:0] lane_res_tag;

            wire load_hit   = load_valid & search_running & (load_lane == index);
            wire staged_hit = staged_valid & (staged_lane == index);
            wire pending    = lane_loaded[index] | staged_hit;

            // an enable is decided two edges ahead of the edge it opens, so the swap is
            // announced by the root register and the staged write by the raw load
            assign lane_enable_next[index] = lane_busy[index]
                                           | load_hit
                                           | (pending & (root_start | quadrant_start))
                                           | (root_finish & res_valid[index])
                                           | (~search_running & lane_loaded[index]);

            assign lane_demand[index] = lane_busy[index] | pending | load_hit;

            clock_gate u_lane_gate (
                .clk         (clk),
                .enable      (lane_enable[index]),
                .test_enable (test_mode),
                .gclk        (lane_clk)
            );

            lane u_lane (
                .clk       (lane_clk),
                .rst_n     (rst_n),
                .word_in   (quadrant_word[64*LANE_QUADRANT+63:64*LANE_QUADRANT]),
                .valid     (quadrant_valid),
                .first     (quadrant_first),
                .last      (quadrant_last),
                .load_en   (staged_hit),
                .load_cell (staged_cell),
                .load_tag  (staged_tag),
                .drop      (search_stopped),
                .res_i     (lane_res_i),
                .res_q     (lane_res_q),
                .res_tag   (lane_res_tag),
                .res_valid (res_valid[index]),
                .loaded    (lane_loaded[index]),
                .busy      (lane_busy[index])
            );

            assign lane_record[78*index+77:78*index] = {lane_res_tag, lane_res_q, lane_res_i};
        end
    endgenerate

    // clock enables
    // a quadrant runs from the first load of one of its lanes to the end of that lane's pass
    reg     [3:0] quadrant_demand;
    integer       lane_number;

    always @(*) begin
        quadrant_demand = 4'd0;
        for (lane_number = 0; lane_number < LANES; lane_number = lane_number + 1)
            quadrant_demand[lane_number / QUADRANT_LANES] = quadrant_demand[lane_number / QUADRANT_LANES] | lane_demand[lane_number];
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lane_enable     <= {LANES{1'b0}};
            quadrant_enable <= 4'd0;
            lanes_busy      <= 1'b0;
        end else begin
            lane_enable     <= lane_enable_next;
            quadrant_enable <= quadrant_demand;
            lanes_busy      <= |lane_busy;
        end
    end

    // pass records
    wire       start_clk;
    wire       finish_clk;
    reg [13:0] run_info;

    clock_gate u_start_gate (
        .clk         (clk),
        .enable      (quadrant_start),
        .test_enable (test_mode),
        .gclk        (start_clk)
    );

    always @(posedge start_clk or negedge rst_n) begin
        if (!rst_n)
            run_info <= 14'd0;
        else
            run_info <= pass_info;
    end

    clock_gate u_finish_gate (
        .clk         (clk),
        .enable      (root_finish),
        .test_enable (test_mode),
        .gclk        (finish_clk)
    );

    always @(posedge finish_clk or negedge rst_n) begin
        if (!rst_n) begin
            res_info  <= 14'd0;
            res_block <= 16'd0;
        end else begin
            res_info  <= run_info;
            res_block <= replay_block;
        end
    end

    // the last word takes six cycles from the root register to the holding registers:
    // quadrant, lane input, group sums, word sums, wipe-off, accumulator
    reg [5:0] finish_delay;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            finish_delay <= 6'd0;
        else
            finish_delay <= {finish_delay[4:0], root_finish};
    end

    assign res_ready = finish_delay[5];

    // result select
    // the records are padded to 16 so that a 4-bit select indexes a plain mux tree at any lane count
    wire [78*16-1:0] padded_record;

    genvar entry;
    generate
        for (entry = 0; entry < 16; entry = entry + 1) begin : g_record
            if (entry < LANES) begin : g_used
                assign padded_record[78*entry+77:78*entry] = lane_record[78*entry+77:78*entry];
            end else begin : g_unused
                assign padded_record[78*entry+77:78*entry] = 78'd0;
            end
        end
    endgenerate

    wire [77:0] selected_record = padded_record[78*res_sel +: 78];

    // A lane's record changes only on an edge of its own clock, so the output
    // registers need an edge only when the select moves or the selected lane
    // clocked on the previous edge. lane_clocked mirrors that lane's gate.
    reg  [3:0]       held_sel;
    reg  [15:0]      lane_clocked;
    wire             record_clk;
    wire             record_moved = (res_sel != held_sel) | lane_clocked[res_sel];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            held_sel     <= 4'd0;
            lane_clocked <= 16'd0;
        end else begin
            held_sel     <= res_sel;
            lane_clocked <= {{(16-LANES){1'b0}}, lane_enable};
        end
    end

    clock_gate u_record_gate (
        .clk         (clk),
        .enable      (record_moved),
        .test_enable (test_mode),
        .gclk        (record_clk)
    );

    always @(posedge record_clk or negedge rst_n) begin
        if (!rst_n) begin
            res_i   <= 20'd0;
            res_q   <= 20'd0;
            res_tag <= 38'd0;
        end else begin
            res_i   <= selected_record[19:0];
            res_q   <= selected_record[39:20];
            res_tag <= selected_record[77:40];
        end
    end

endmodule

`default_nettype wire
