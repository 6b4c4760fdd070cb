`default_nettype none

module energy_unit #(
    parameter LANES = 16
) (
    input  wire             clk,
    input  wire             rst_n,
    input  wire             test_mode,

    input  wire             res_ready,
    input  wire [13:0]      res_info,
    input  wire [15:0]      res_block,
    input  wire [LANES-1:0] res_valid,
    output reg  [3:0]       res_sel,
    input  wire [19:0]      res_i,
    input  wire [19:0]      res_q,
    input  wire [37:0]      res_tag,

    input  wire [31:0]      threshold,
    input  wire [4:0]       dwell_n,
    input  wire             dwell_start,
    input  wire [15:0]      found_clear,
    output reg  [15:0]      found_mask,
    output reg  [15:0]      confirming_mask,

    output reg              teng_req,
    output reg              teng_we,
    output reg  [5:0]       teng_addr,
    output wire [63:0]      teng_wdata,
    input  wire             teng_ack,
    input  wire [63:0]      teng_rdata,

    output reg              peak_valid,
    output wire [3:0]       peak_channel,
    output wire [15:0]      peak_code,
    output wire [15:0]      peak_dopp,
    output wire [15:0]      peak_block,

    output reg              energy_done,
    output reg              candidate_event,
    output reg              confirmed_event,
    output wire             busy,

    input  wire             eread_req,
    input  wire [10:0]      eread_index,
    output wire             eread_ack,
    output wire [31:0]      eread_data,

    input  wire             bist_en,
    input  wire             bist_men,
    input  wire             bist_wen,
    input  wire             bist_ren,
    input  wire [8:0]       bist_addr,
    input  wire             bist_bg,
    input  wire             bist_cmp,
    input  wire             bist_clear,
    output wire [2:0]       bist_fail_energy
);

    localparam WINDOW_END = 2 * LANES + 6;
    localparam CELL_LIMIT = 11'd1536;
    localparam LAST_LANE = LANES - 1;

    localparam RECORD_IDLE   = 3'd0;
    localparam RECORD_SELECT = 3'd1;
    localparam RECORD_READ   = 3'd2;
    localparam RECORD_WORD2  = 3'd3;
    localparam RECORD_WORD3  = 3'd4;

    localparam EREAD_IDLE    = 3'd0;
    localparam EREAD_ADDRESS = 3'd1;
    localparam EREAD_WAIT    = 3'd2;
    localparam EREAD_CAPTURE = 3'd3;
    localparam EREAD_ANSWER  = 3'd4;

    integer search;
    integer row;

    // per-channel state
    reg [15:0] last_block [0:15];
    reg [4:0]  confirm_count [0:15];
    reg [15:0] candidate_pending;
    reg [15:0] confirm_fresh;
    reg [3:0]  group_below [0:15];
    reg [3:0]  group_above [0:15];

    // window sequencing
    reg        window_active;
    reg [5:0]  window_cycle;
    reg [6:0]  window_slot;
    reg        window_first_step;
    reg        window_last_step;
    reg        window_confirm;
    reg        window_counted;
    reg        window_confirm_first;
    reg [3:0]  window_below;
    reg [3:0]  window_above;
    reg        below_moved;
    reg        above_moved;
    reg        group_seen;

    wire       window_odd = window_cycle[0];
    wire       sample_cycle = window_active && !window_odd && window_cycle >= 6'd2 && window_cycle <= 2 * LANES;
    wire       shift_cycle = window_active && !window_odd && window_cycle >= 6'd2;
    wire       test_cycle = window_active && window_odd && window_cycle >= 6'd7;
    wire       window_finish = window_active && window_cycle == WINDOW_END;

    // lane stages: a (read), b (square), c (test and write)
    reg [3:0]  a_lane, b_lane, c_lane;
    reg        a_access, b_access, c_access;
    reg        a_first, b_first;
    reg        a_detect, b_detect, c_detect;
    reg        a_confirm, b_confirm, c_confirm;
    reg [1:0]  a_bank, b_bank;

    // arithmetic pipeline
    reg        i_negative;
    reg        q_negative;
    reg [14:0] i_magnitude;
    reg [14:0] q_magnitude;
    reg [31:0] square_sum;
    reg [31:0] square_carry;
    reg [31:0] energy_step;
    reg [31:0] energy_old;
    reg [31:0] energy_new;

    // results of the current pass
    reg [LANES-1:0] detect_mask;
    reg        best_valid;
    reg [31:0] best_energy;
    reg [3:0]  best_lane;
    reg        peak_waiting;

    // record writer
    reg [2:0]  record_state;
    reg [1:0]  record_step;
    reg [1:0]  record_bank;
    reg [3:0]  record_channel;
    reg        record_found;
    reg        record_late;
    reg [31:0] record_energy;
    reg [31:0] record_position;
    reg [15:0] record_block;
    reg        commit_waiting;

    // energy reads
    reg [2:0]  eread_state;
    reg        eread_taken;
    reg [8:0]  eread_cell_row;
    reg [1:0]  eread_cell_bank;
    reg [1:0]  eread_bank;
    reg        eread_hit;

    // sram pins and capture
    reg [2:0]  ram_men;
    reg        ram_wen;
    reg        ram_ren;
    reg [8:0]  ram_addr;
    reg [2:0]  ram_read_done;
    reg [31:0] ram_capture [0:2];
    wire [31:0] ram_dout [0:2];

    // cell address, shared by window, record writer and energy reads
    wire        eread_active = eread_state != EREAD_IDLE;
    wire [3:0]  address_lane = (window_active && window_odd) ? c_lane : res_sel;
    wire [8:0]  address_row;
    wire [1:0]  address_bank;

    generate
        if (LANES % 3 == 0) begin : lane_split
            // A slot then starts on a row boundary, so the bank depends on the lane alone. The lane tables
            // cover all sixteen codes, which keeps the row exact for any 4-bit lane.
            wire [2:0] lane_row = address_lane / 4'd3;
            wire [1:0] lane_bank = address_lane % 4'd3;
            wire [8:0] window_row = window_slot * (LANES / 3) + lane_row;

            assign address_row = eread_active ? eread_cell_row : window_row;
            assign address_bank = eread_active ? eread_cell_bank : lane_bank;
        end else begin : cell_divide
            wire [10:0] window_cell = window_slot * LANES[10:0] + {7'd0, address_lane};
            wire [10:0] cell_row = window_cell / 11'd3;
            wire [10:0] cell_bank = window_cell % 11'd3;

            assign address_row = eread_active ? eread_cell_row : cell_row[8:0];
            assign address_bank = eread_active ? eread_cell_bank : cell_bank[1:0];
        end
    endgenerate

    // lane sample decode
    wire [LANES-1:0] valid_shifted = res_valid >> res_sel;
    wire        lane_valid = valid_shifted[0];
    wire        tag_confirm = res_tag[36];
    wire [3:0]  tag_channel = res_tag[35:32];
    wire        lane_group = lane_valid && tag_confirm && tag_channel == window_slot[3:0];
    wire        lane_walk = lane_valid && !tag_confirm;
    wire        lane_counted = lane_group && window_confirm && window_counted;
    wire        lane_blank = window_confirm && window_counted && res_sel < 4'd9 && !lane_valid;
    wire        lane_access = lane_walk || lane_counted || lane_blank;

    // group rows against the last counted step of the channel
    // Rows -1 and +1 lie h Doppler units from the candidate, and h is a power of two up to 16, so a
    // change of h always shows in the low four bits of their Doppler. The window copies are updated
    // lane by lane, and a row stays moved once one of its lanes differs. A row with no lane in the
    // last counted step may compare against an older h, which is harmless because its words hold 0.
    wire        group_update = sample_cycle && window_confirm && window_counted && res_sel < 4'd9;
    wire [3:0]  tag_dopp_low = res_tag[19:16];
    wire        row_below = res_sel < 4'd3;
    wire        row_above = res_sel >= 4'd6;
    wire        shift_below = lane_group && row_below && tag_dopp_low != window_below;
    wire        shift_above = lane_group && row_above && tag_dopp_low != window_above;
    wire        lane_moved = (row_below && below_moved) || (row_above && above_moved) || shift_below || shift_above;
    wire        group_first = window_confirm_first || lane_moved || lane_blank;
    wire        lane_first = lane_walk ? window_first_step : group_first;

    // squarer
    // Each operand is held as its ones' complement magnitude v and a sign. A negative x gives x*x = v*v + 2v + 1.
    wire        square_negative = window_odd ? i_negative : q_negative;
    wire [14:0] square_magnitude = window_odd ? i_magnitude : q_magnitude;
    reg  [31:0] square_row [0:15];

    always @* begin
        for (row = 0; row < 15; row = row + 1) begin
            if (square_magnitude[row])
                square_row[row] = {15'd0, square_magnitude >> (row + 1), 2'b01} << (2 * row);
            else
                square_row[row] = 32'd0;
        end
        square_row[15] = square_negative ? {16'd0, square_magnitude, 1'b1} : 32'd0;
    end

    // carry-save tree over the sixteen rows
    function [63:0] compress;
        input [31:0] first;
        input [31:0] second;
        input [31:0] third;
        begin
            compress = {(first & second | first & third | second & third) << 1, first ^ second ^ third};
        end
    endfunction

    wire [63:0] tree_a0 = compress(square_row[0], square_row[1], square_row[2]);
    wire [63:0] tree_a1 = compress(square_row[3], square_row[4], square_row[5]);
    wire [63:0] tree_a2 = compress(square_row[6], square_row[7], square_row[8]);
    wire [63:0] tree_a3 = compress(square_row[9], square_row[10], square_row[11]);
    wire [63:0] tree_a4 = compress(square_row[12], square_row[13], square_row[14]);
    wire [63:0] tree_b0 = compress(tree_a0[31:0], tree_a0[63:32], tree_a1[31:0]);
    wire [63:0] tree_b1 = compress(tree_a1[63:32], tree_a2[31:0], tree_a2[63:32]);
    wire [63:0] tree_b2 = compress(tree_a3[31:0], tree_a3[63:32], tree_a4[31:0]);
    wire [63:0] tree_c0 = compress(tree_b0[31:0], tree_b0[63:32], tree_b1[31:0]);
    wire [63:0] tree_c1 = compress(tree_b1[63:32], tree_b2[31:0], tree_b2[63:32]);
    wire [63:0] tree_d0 = compress(tree_c0[31:0], tree_c0[63:32], tree_c1[31:0]);
    wire [63:0] tree_d1 = compress(tree_c1[63:32], tree_a4[63:32], square_row[15]);
    wire [63:0] tree_e0 = compress(tree_d0[31:0], tree_d0[63:32], tree_d1[31:0]);
    wire [63:0] tree_f0 = compress(tree_e0[31:0], tree_e0[63:32], tree_d1[63:32]);
    wire [31:0] square_total = square_sum + square_carry;

    // One read port serves the capture registers. An energy read that meets res_ready is dropped and starts
    // again after the window, so it never holds the cell address or this select inside a window.
    wire [1:0]  capture_bank = eread_active ? eread_bank : window_active ? b_bank : record_bank;
    wire [31:0] capture_data = ram_capture[capture_bank];
    wire [32:0] energy_sum = {1'b0, energy_old} + {1'b0, energy_step};
    wire [31:0] energy_saturated = energy_sum[32] ? 32'hFFFF_FFFF : energy_sum[31:0];

    // threshold test
    wire        above = energy_new >= threshold;
    wire        detection = test_cycle && c_access && c_detect && above;
    wire        group_peak = test_cycle && c_access && c_confirm && above &&
                             (!best_valid || energy_new > best_energy);

    // confirm step of the slot channel
    wire [3:0]  slot_channel = window_slot[3:0];
    wire [15:0] block_advance = res_block - last_block[slot_channel];
    wire        block_newer = block_advance != 16'd0 && !block_advance[15];
    wire [4:0]  dwell_steps = (dwell_n == 5'd0) ? 5'd1 : dwell_n;
    wire [4:0]  slot_count = confirm_count[slot_channel];
    wire        step_counted = window_finish && window_confirm && group_seen && window_counted;
    wire [4:0]  count_next = slot_count + 5'd1;
    wire        confirm_complete = step_counted && count_next >= dwell_steps;
    wire        confirm_empty = window_finish && window_confirm && !group_seen;

    // lowest lane with a detection
    reg [3:0] detect_lane;

    always @* begin
        detect_lane = 4'd0;
        for (search = LANES - 1; search >= 0; search = search - 1)
            if (detect_mask[search])
                detect_lane = search[3:0];
    end

    // record writer steps
    wire record_start = record_state == RECORD_IDLE && !window_active && !res_ready &&
                        (peak_waiting || detect_mask != {LANES{1'b0}});
    wire eread_start = eread_state == EREAD_IDLE && eread_req && !eread_taken && !window_active && !res_ready &&
                       record_state != RECORD_SELECT;
    wire eread_abort = res_ready && eread_active && eread_state != EREAD_ANSWER;
    wire record_reread = record_state == RECORD_SELECT && !record_found && record_step == 2'd0 &&
                         !eread_active && !res_ready;
    wire record_latch = record_state == RECORD_SELECT && !res_ready &&
                        (record_found ? record_step == 2'd1 : record_step == 2'd3);
    wire record_done = record_state == RECORD_WORD3 && teng_ack;

    // Windows of slots 94 and 95 of a final step run after the next dwell start. Their detections still
    // compete with the candidate of that step, also where it has already made the channel confirming.
    wire window_late = window_slot >= 7'd94;
    wire record_reopened = window_late && (confirm_fresh[tag_channel] || candidate_pending[tag_channel]);
    wire record_closed = found_mask[tag_channel] || (confirming_mask[tag_channel] && !record_reopened);
    wire record_compare = candidate_pending[tag_channel] || (window_late && confirming_mask[tag_channel]);

    // single write port on the per-channel block and count
    wire commit = (record_done && !record_found) || commit_waiting;
    wire commit_now = commit && !step_counted;
    wire commit_allowed = !confirming_mask[record_channel] || record_late;

    // unit clock gate
    // The enable uses only flops and request pulses that leave flops at their source, because the gate sits near
    // the clock root. The sram pins and capture registers change only inside a window, a record or an energy read,
    // and peak_valid always equals confirmed_event, so these need no term of their own.
    wire unit_enable = res_ready || dwell_start || (|found_clear) || eread_req || eread_taken || eread_active ||
                       window_active || energy_done || record_state != RECORD_IDLE || candidate_event ||
                       confirmed_event || peak_waiting || (|detect_mask) || commit_waiting;
    wire gated_clk;

    clock_gate u_unit_gate (
        .clk         (clk),
        .enable      (unit_enable),
        .test_enable (test_mode),
        .gclk        (gated_clk)
    );

    // window control
    always @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            window_active <= 1'b0;
            window_cycle <= 6'd0;
            window_slot <= 7'd0;
            window_first_step <= 1'b0;
            window_last_step <= 1'b0;
            window_confirm <= 1'b0;
            window_counted <= 1'b0;
            window_confirm_first <= 1'b0;
            window_below <= 4'd0;
            window_above <= 4'd0;
            below_moved <= 1'b0;
            above_moved <= 1'b0;
            energy_done <= 1'b0;
        end else begin
            energy_done <= window_finish;
            if (res_ready) begin
                window_active <= 1'b1;
                window_cycle <= 6'd1;
                window_slot <= res_info[6:0];
                window_first_step <= res_info[13];
                window_last_step <= res_info[12];
                window_confirm <= 1'b0;
            end else if (window_active) begin
                window_cycle <= window_cycle + 6'd1;
                if (window_finish)
                    window_active <= 1'b0;
            end
            if (window_active && window_cycle == 6'd1) begin
                window_confirm <= window_slot < 7'd16 && confirming_mask[slot_channel] && !candidate_pending[slot_channel];
                // The step of an empty group is not counted and must not clear its lanes. Lanes 0 to 8 of a
                // confirm slot hold group cells only, so their valid bits show an empty group before any write.
                window_counted <= block_newer && res_valid[8:0] != 9'd0;
                window_confirm_first <= slot_count == 5'd0;
                window_below <= group_below[slot_channel];
                window_above <= group_above[slot_channel];
                below_moved <= 1'b0;
                above_moved <= 1'b0;
            end
            if (group_update) begin
                if (lane_group && row_below)
                    window_below <= tag_dopp_low;
                if (lane_group && row_above)
                    window_above <= tag_dopp_low;
                if (shift_below)
                    below_moved <= 1'b1;
                if (shift_above)
                    above_moved <= 1'b1;
            end
        end
    end

    // lane select
    always @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n)
            res_sel <= 4'd0;
        else if (res_ready)
            res_sel <= 4'd0;
        else if (sample_cycle && res_sel != LAST_LANE[3:0])
            res_sel <= res_sel + 4'd1;
        else if (record_start)
            res_sel <= peak_waiting ? best_lane : detect_lane;
    end

    // lane stages
    always @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            a_lane <= 4'd0;
            a_access <= 1'b0;
            a_first <= 1'b0;
            a_detect <= 1'b0;
            a_confirm <= 1'b0;
            a_bank <= 2'd0;
            b_lane <= 4'd0;
            b_access <= 1'b0;
            b_first <= 1'b0;
            b_detect <= 1'b0;
            b_confirm <= 1'b0;
            b_bank <= 2'd0;
            c_lane <= 4'd0;
            c_access <= 1'b0;
            c_detect <= 1'b0;
            c_confirm <= 1'b0;
            i_negative <= 1'b0;
            q_negative <= 1'b0;
            i_magnitude <= 15'd0;
            q_magnitude <= 15'd0;
            group_seen <= 1'b0;
        end else begin
            if (res_ready)
                group_seen <= 1'b0;
            else if (sample_cycle && lane_group)
                group_seen <= 1'b1;
            if (res_ready) begin
                a_access <= 1'b0;
                b_access <= 1'b0;
                c_access <= 1'b0;
            end else if (shift_cycle) begin
                a_lane <= res_sel;
                a_access <= sample_cycle && lane_access;
                a_first <= lane_first;
                a_detect <= lane_walk && window_last_step;
                a_confirm <= lane_counted;
                a_bank <= address_bank;
                b_lane <= a_lane;
                b_access <= a_access;
                b_first <= a_first;
                b_detect <= a_detect;
                b_confirm <= a_confirm;
                b_bank <= a_bank;
                c_lane <= b_lane;
                c_access <= b_access;
                c_detect <= b_detect;
                c_confirm <= b_confirm;
            end
            // a left-out group lane squares zero and so writes 0 to its word
            if (sample_cycle) begin
                i_negative <= res_i[19] && !lane_blank;
                q_negative <= res_q[19] && !lane_blank;
                i_magnitude <= lane_blank ? 15'd0 : res_i[19] ? ~res_i[18:4] : res_i[18:4];
                q_magnitude <= lane_blank ? 15'd0 : res_q[19] ? ~res_q[18:4] : res_q[18:4];
            end
        end
    end

    // squares and accumulation
    always @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            square_sum <= 32'd0;
            square_carry <= 32'd0;
            energy_step <= 32'd0;
            energy_old <= 32'd0;
            energy_new <= 32'd0;
        end else if (window_active) begin
            square_sum <= tree_f0[31:0];
            square_carry <= tree_f0[63:32];
            // I squared first, Q squared added one cycle later
            if (window_odd) begin
                energy_step <= energy_step + square_total;
                energy_old <= b_first ? 32'd0 : capture_data;
            end else begin
                energy_step <= square_total;
                energy_new <= energy_saturated;
            end
        end
    end

    // sram pins
    always @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            ram_men <= 3'd0;
            ram_wen <= 1'b0;
            ram_ren <= 1'b0;
            ram_addr <= 9'd0;
            ram_read_done <= 3'd0;
        end else begin
            ram_men <= 3'd0;
            ram_wen <= 1'b0;
            ram_ren <= 1'b0;
            ram_read_done <= ram_men & {3{ram_ren}};
            if (sample_cycle && lane_access && !lane_first) begin
                ram_men[address_bank] <= 1'b1;
                ram_ren <= 1'b1;
                ram_addr <= address_row;
            end else if (test_cycle && c_access) begin
                ram_men[address_bank] <= 1'b1;
                ram_wen <= 1'b1;
                ram_addr <= address_row;
            end else if (record_reread || (eread_state == EREAD_ADDRESS && eread_hit && !res_ready)) begin
                ram_men[address_bank] <= 1'b1;
                ram_ren <= 1'b1;
                ram_addr <= address_row;
            end
        end
    end

    // read capture sits beside each macro and needs no reset
    // The macros and their bist collars stay on the free clock, because bist runs while the unit is idle.
    genvar bank;
    generate
        for (bank = 0; bank < 3; bank = bank + 1) begin : energy_bank
            always @(posedge gated_clk) begin
                if (ram_read_done[bank])
                    ram_capture[bank] <= ram_dout[bank];
            end
        end
    endgenerate

    sram_512x32 u_energy_ram0 (
        .clk        (clk),
        .men        (ram_men[0]),
        .wen        (ram_wen),
        .ren        (ram_ren),
        .addr       (ram_addr),
        .din        (energy_new),
        .dout       (ram_dout[0]),
        .bist_en    (bist_en),
        .bist_men   (bist_men),
        .bist_wen   (bist_wen),
        .bist_ren   (bist_ren),
        .bist_addr  (bist_addr),
        .bist_bg    (bist_bg),
        .bist_cmp   (bist_cmp),
        .bist_clear (bist_clear),
        .bist_fail  (bist_fail_energy[0])
    );

    sram_512x32 u_energy_ram1 (
        .clk        (clk),
        .men        (ram_men[1]),
        .wen        (ram_wen),
        .ren        (ram_ren),
        .addr       (ram_addr),
        .din        (energy_new),
        .dout       (ram_dout[1]),
        .bist_en    (bist_en),
        .bist_men   (bist_men),
        .bist_wen   (bist_wen),
        .bist_ren   (bist_ren),
        .bist_addr  (bist_addr),
        .bist_bg    (bist_bg),
        .bist_cmp   (bist_cmp),
        .bist_clear (bist_clear),
        .bist_fail  (bist_fail_energy[1])
    );

    sram_512x32 u_energy_ram2 (
        .clk        (clk),
        .men        (ram_men[2]),
        .wen        (ram_wen),
        .ren        (ram_ren),
        .addr       (ram_addr),
        .din        (energy_new),
        .dout       (ram_dout[2]),
        .bist_en    (bist_en),
        .bist_men   (bist_men),
        .bist_wen   (bist_wen),
        .bist_ren   (bist_ren),
        .bist_addr  (bist_addr),
        .bist_bg    (bist_bg),
        .bist_cmp   (bist_cmp),
        .bist_clear (bist_clear),
        .bist_fail  (bist_fail_energy[2])
    );

    // pass results
    always @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            detect_mask <= {LANES{1'b0}};
            best_valid <= 1'b0;
            best_energy <= 32'd0;
            best_lane <= 4'd0;
            peak_waiting <= 1'b0;
        end else begin
            if (res_ready) begin
                detect_mask <= {LANES{1'b0}};
                best_valid <= 1'b0;
                peak_waiting <= 1'b0;
            end else begin
                if (detection)
                    detect_mask[c_lane] <= 1'b1;
                if (group_peak) begin
                    best_valid <= 1'b1;
                    best_energy <= energy_new;
                    best_lane <= c_lane;
                end
                if (confirm_complete && best_valid)
                    peak_waiting <= 1'b1;
                if (record_start) begin
                    if (peak_waiting)
                        peak_waiting <= 1'b0;
                    else
                        detect_mask[detect_lane] <= 1'b0;
                end
            end
        end
    end

    // channel state
    wire [15:0] slot_select = 16'd1 << slot_channel;
    wire [15:0] record_select = 16'd1 << record_channel;
    wire [15:0] confirm_start = dwell_start ? candidate_pending : 16'd0;
    wire        confirm_stop = confirm_empty || (confirm_complete && !best_valid);
    wire        peak_done = record_done && record_found;
    wire        candidate_done = commit_now && commit_allowed;
    wire [15:0] late_confirm = (candidate_done && record_late) ? record_select : 16'd0;
    wire [15:0] block_write = (step_counted ? slot_select : 16'd0) | (candidate_done ? record_select : 16'd0);
    wire [15:0] block_value = step_counted ? res_block : record_block;
    wire [15:0] count_write = (step_counted || confirm_empty) ? slot_select : 16'd0;
    wire [15:0] group_write = (window_finish && window_confirm && window_counted) ? slot_select : 16'd0;
    wire [4:0]  count_value = (confirm_empty || confirm_complete) ? 5'd0 : count_next;

    always @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            candidate_pending <= 16'd0;
            confirm_fresh <= 16'd0;
            confirming_mask <= 16'd0;
            found_mask <= 16'd0;
            commit_waiting <= 1'b0;
        end else begin
            candidate_pending <= (dwell_start ? 16'd0 : candidate_pending) | (candidate_done ? record_select : 16'd0);
            if (dwell_start)
                confirm_fresh <= candidate_pending & ~confirming_mask;

            // A late candidate confirms at once, and its pending bit holds the group uncounted until the
            // next dwell start, because the walk of the dwell in progress was mapped without that group.
            confirming_mask <= (confirming_mask | confirm_start | late_confirm) & ~(confirm_stop ? slot_select : 16'd0) &
                               ~(peak_done ? record_select : 16'd0);
            found_mask <= (found_mask & ~found_clear) | (peak_done ? record_select : 16'd0);

            // A recorded candidate waits one cycle when the window end holds the block write port.
            commit_waiting <= commit && step_counted;
        end
    end

    genvar lane_channel;
    generate
        for (lane_channel = 0; lane_channel < 16; lane_channel = lane_channel + 1) begin : channel_state
            always @(posedge gated_clk or negedge rst_n) begin
                if (!rst_n) begin
                    last_block[lane_channel] <= 16'd0;
                    confirm_count[lane_channel] <= 5'd0;
                    group_below[lane_channel] <= 4'd0;
                    group_above[lane_channel] <= 4'd0;
                end else begin
                    if (group_write[lane_channel]) begin
                        group_below[lane_channel] <= window_below;
                        group_above[lane_channel] <= window_above;
                    end
                    if (block_write[lane_channel])
                        last_block[lane_channel] <= block_value;
                    if (count_write[lane_channel])
                        confirm_count[lane_channel] <= count_value;
                end
            end
        end
    endgenerate

    // record writer
    always @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            record_state <= RECORD_IDLE;
            record_step <= 2'd0;
            record_bank <= 2'd0;
            record_channel <= 4'd0;
            record_found <= 1'b0;
            record_late <= 1'b0;
            record_energy <= 32'd0;
            record_position <= 32'd0;
            record_block <= 16'd0;
            teng_req <= 1'b0;
            teng_we <= 1'b0;
            teng_addr <= 6'd0;
            peak_valid <= 1'b0;
            candidate_event <= 1'b0;
            confirmed_event <= 1'b0;
        end else begin
            peak_valid <= 1'b0;
            candidate_event <= 1'b0;
            confirmed_event <= 1'b0;
            case (record_state)
                RECORD_IDLE: begin
                    if (record_start) begin
                        record_state <= RECORD_SELECT;
                        record_step <= 2'd0;
                        record_found <= peak_waiting;
                        record_energy <= best_energy;
                    end
                end
                RECORD_SELECT: begin
                    // A new pass takes the lane select back, so a record that has not latched its lane is dropped.
                    if (res_ready)
                        record_state <= RECORD_IDLE;
                    else if (record_step != 2'd0 || record_found || record_reread)
                        record_step <= record_step + 2'd1;
                    if (record_reread)
                        record_bank <= address_bank;
                    if (record_latch) begin
                        record_channel <= tag_channel;
                        record_position <= res_tag[31:0];
                        record_block <= res_block;
                        record_late <= window_late;
                        if (!record_found)
                            record_energy <= capture_data;
                        if (!record_found && record_closed) begin
                            record_state <= RECORD_IDLE;
                        end else begin
                            record_state <= (!record_found && record_compare) ? RECORD_READ : RECORD_WORD2;
                            teng_req <= 1'b1;
                            teng_we <= record_found || !record_compare;
                            teng_addr <= {tag_channel, 2'b10};
                        end
                    end
                end
                RECORD_READ: begin
                    if (teng_ack) begin
                        if (record_energy > teng_rdata[63:32]) begin
                            record_state <= RECORD_WORD2;
                            teng_we <= 1'b1;
                        end else begin
                            record_state <= RECORD_IDLE;
                            teng_req <= 1'b0;
                        end
                    end
                end
                RECORD_WORD2: begin
                    if (teng_ack) begin
                        record_state <= RECORD_WORD3;
                        teng_addr <= {record_channel, 2'b11};
                    end
                end
                default: begin
                    if (teng_ack) begin
                        record_state <= RECORD_IDLE;
                        teng_req <= 1'b0;
                        teng_we <= 1'b0;
                        peak_valid <= record_found;
                        confirmed_event <= record_found;
                        candidate_event <= !record_found;
                    end
                end
            endcase
        end
    end

    assign teng_wdata = (record_state == RECORD_WORD3) ? {47'd0, record_found, record_block} :
                                                         {record_energy, record_position};

    assign peak_channel = record_channel;
    assign peak_code = record_position[15:0];
    assign peak_dopp = record_position[31:16];
    assign peak_block = record_block;

    // energy reads
    always @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            eread_state <= EREAD_IDLE;
            eread_taken <= 1'b0;
            eread_cell_row <= 9'd0;
            eread_cell_bank <= 2'd0;
            eread_bank <= 2'd0;
            eread_hit <= 1'b0;
        end else begin
            if (!eread_req || eread_abort)
                eread_taken <= 1'b0;
            if (eread_abort)
                eread_state <= EREAD_IDLE;
            else case (eread_state)
                EREAD_IDLE: begin
                    if (eread_start) begin
                        eread_taken <= 1'b1;
                        eread_cell_row <= eread_index / 11'd3;
                        eread_cell_bank <= eread_index % 11'd3;
                        eread_hit <= eread_index < CELL_LIMIT && !bist_en;
                        eread_state <= EREAD_ADDRESS;
                    end
                end
                EREAD_ADDRESS: begin
                    eread_bank <= address_bank;
                    eread_state <= eread_hit ? EREAD_WAIT : EREAD_ANSWER;
                end
                EREAD_WAIT: begin
                    eread_state <= EREAD_CAPTURE;
                end
                EREAD_CAPTURE: begin
                    eread_state <= EREAD_ANSWER;
                end
                default: begin
                    eread_state <= EREAD_IDLE;
                end
            endcase
        end
    end

    assign eread_ack = eread_state == EREAD_ANSWER;
    assign eread_data = eread_hit ? capture_data : 32'd0;

    assign busy = window_active || record_state != RECORD_IDLE || peak_waiting ||
                  detect_mask != {LANES{1'b0}} || eread_active;

endmodule
