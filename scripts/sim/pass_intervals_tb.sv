`timescale 1ns/1ps

module pass_intervals_tb;

    parameter LANES = 12;

    localparam int PASS_CYCLES  = 1200;
    localparam int BLOCK_CYCLES = 115200;

    logic clk = 1'b0;
    logic rst_n = 1'b0;

    always #4.3403 clk = ~clk;

    logic        search_enable = 1'b0;
    logic [15:0] newest_block = 16'd100;

    // clock state as the register file and the clock update drive it
    logic [31:0] corr_bias = 32'd0;
    logic [31:0] corr_drift = 32'd0;
    logic [19:0] p11 = 20'd0;
    logic [19:0] p12 = 20'd0;
    logic [19:0] p22 = 20'd0;

    logic        tspi_req = 1'b0;
    logic [5:0]  tspi_addr = 6'd0;
    logic [63:0] tspi_wdata = 64'd0;
    wire         tspi_ack;

    wire        pass_start;
    wire [13:0] pass_info;
    wire        load_valid;
    wire [3:0]  load_lane;
    wire [64:0] load_cell;
    wire [37:0] load_tag;
    wire        dwell_start;
    wire        step_done;
    wire        running;
    wire [15:0] degenerate_mask;
    wire [63:0] tspi_rdata;
    wire        tupd_ack;
    wire [63:0] tupd_rdata;
    wire        teng_ack;
    wire [63:0] teng_rdata;
    wire        bist_fail_table;

    scheduler #(
        .LANES (LANES)
    ) u_scheduler (
        .clk             (clk),
        .rst_n           (rst_n),
        .test_mode       (1'b0),
        .search_enable   (search_enable),
        .dwell_n         (5'd1),
        .lane_limit      (5'd0),
        .bist_busy       (1'b0),
        .ring_ready      (1'b1),
        .newest_block    (newest_block),
        .pass_start      (pass_start),
        .pass_info       (pass_info),
        .load_valid      (load_valid),
        .load_lane       (load_lane),
        .load_cell       (load_cell),
        .load_tag        (load_tag),
        .dwell_start     (dwell_start),
        .step_done       (step_done),
        .running         (running),
        .found_mask      (16'd0),
        .confirming_mask (16'd0),
        .degenerate_mask (degenerate_mask),
        .corr_bias       (corr_bias),
        .corr_drift      (corr_drift),
        .p11             (p11),
        .p12             (p12),
        .p22             (p22),
        .update_done     (1'b0),
        .tspi_req        (tspi_req),
        .tspi_we         (1'b1),
        .tspi_addr       (tspi_addr),
        .tspi_wdata      (tspi_wdata),
        .tspi_ack        (tspi_ack),
        .tspi_rdata      (tspi_rdata),
        .tupd_req        (1'b0),
        .tupd_addr       (6'd0),
        .tupd_ack        (tupd_ack),
        .tupd_rdata      (tupd_rdata),
        .teng_req        (1'b0),
        .teng_we         (1'b0),
        .teng_addr       (6'd0),
        .teng_wdata      (64'd0),
        .teng_ack        (teng_ack),
        .teng_rdata      (teng_rdata),
        .bist_en         (1'b0),
        .bist_men        (1'b0),
        .bist_wen        (1'b0),
        .bist_ren        (1'b0),
        .bist_addr       (9'd0),
        .bist_bg         (1'b0),
        .bist_cmp        (1'b0),
        .bist_clear      (1'b0),
        .bist_fail_table (bist_fail_table)
    );

    longint cycle = 0;

    // with +cells the block count stands still, so that the cells do not depend on timing
    bit frozen;

    initial
        frozen = $test$plusargs("cells");

    always @(posedge clk) begin
        cycle <= cycle + 1;
        if (search_enable && !frozen && (cycle % BLOCK_CYCLES == 0))
            newest_block <= newest_block + 16'd1;
    end

    // pass starts, their intervals and the cells issued per dwell
    longint last_start = -1;
    longint longest = 0;
    int     late = 0;
    int     passes = 0;
    int     cells = 0;
    int     longest_slot = 0;
    int     longest_dwell = 0;
    int     dwell = 0;
    bit     trace;

    wire [6:0]  slot_now  = pass_info[6:0];
    wire [31:0] dwell_now = (pass_info[13] && slot_now == 7'd0) ? dwell + 1 : dwell;

    always @(posedge clk) begin
        if (load_valid)
            cells <= cells + 1;
        if (pass_start) begin
            dwell <= dwell_now;
            if (last_start >= 0) begin
                if (cycle - last_start > PASS_CYCLES) begin
                    late <= late + 1;
                    if (trace)
                        $display("late pass: slot %0d of dwell %0d, %0d cycles", slot_now, dwell_now, cycle - last_start);
                end
                if (cycle - last_start > longest) begin
                    longest       <= cycle - last_start;
                    longest_slot  <= slot_now;
                    longest_dwell <= dwell_now;
                end
            end
            last_start <= cycle;
            passes     <= passes + 1;
        end
    end

    // walk states while the builder waits for a cell
    longint starved [64];
    longint busy_cycles [64];

    initial
        for (int k = 0; k < 64; k++) begin
            starved[k]     = 0;
            busy_cycles[k] = 0;
        end

    always @(posedge clk) begin
        if (u_scheduler.u_walk.state != 6'd0 || u_scheduler.u_walk.cell_valid)
            busy_cycles[u_scheduler.u_walk.state] <= busy_cycles[u_scheduler.u_walk.state] + 1;
        if (u_scheduler.u_builder.state == 3'd2 && !u_scheduler.cell_valid)
            starved[u_scheduler.u_walk.state] <= starved[u_scheduler.u_walk.state] + 1;
    end

    // cells loaded per pass, to compare two versions of the walk
    int cell_file = 0;

    always @(posedge clk)
        if (load_valid && cell_file != 0)
            $fdisplay(cell_file, "%0d %0d %h", passes, load_lane, load_tag);

    task automatic table_write(int word, logic [63:0] value);
        @(negedge clk);
        tspi_req   = 1'b1;
        tspi_addr  = 6'(word);
        tspi_wdata = value;
        do @(posedge clk); while (!tspi_ack);
        @(negedge clk);
        tspi_req = 1'b0;
    endtask

    // case file: a line of clock state (bias, drift, P11, P12, P22, first block),
    // then one line per table word (index, value), all in hex
    initial begin
        string  case_name;
        string  cells_name;
        real    run_ms;
        int     file;
        logic [31:0] bias, drift, first_block;
        logic [19:0] covariance [3];
        logic [5:0]  index;
        logic [63:0] value;
        logic [63:0] words [64];

        if (!$value$plusargs("case=%s", case_name))
            $fatal(1, "no +case=FILE");
        if (!$value$plusargs("ms=%f", run_ms))
            run_ms = 8.0;
        trace = $test$plusargs("trace");
        if ($value$plusargs("cells=%s", cells_name))
            cell_file = $fopen(cells_name, "w");

        for (int k = 0; k < 64; k++)
            words[k] = 64'd0;
        file = $fopen(case_name, "r");
        if (file == 0)
            $fatal(1, "cannot open %s", case_name);
        if ($fscanf(file, "%h %h %h %h %h %h", bias, drift, covariance[0], covariance[1], covariance[2],
                    first_block) != 6)
            $fatal(1, "%s: no clock line", case_name);
        corr_bias    = bias;
        corr_drift   = drift;
        p11          = covariance[0];
        p12          = covariance[1];
        p22          = covariance[2];
        newest_block = first_block[15:0];
        while ($fscanf(file, "%h %h", index, value) == 2)
            words[index] = value;
        $fclose(file);

        repeat (4) @(posedge clk);
        rst_n = 1'b1;
        repeat (4) @(posedge clk);
        for (int k = 0; k < 64; k++)
            table_write(k, words[k]);

        repeat (10) @(posedge clk);
        search_enable = 1'b1;
        repeat (longint'(run_ms * real'(BLOCK_CYCLES))) @(posedge clk);
        if ($test$plusargs("profile"))
            for (int k = 0; k < 64; k++)
                if (busy_cycles[k] != 0)
                    $display("state %0d busy %0d starved %0d", k, busy_cycles[k], starved[k]);
        $display("lanes %0d passes %0d cells %0d late %0d longest %0d slot %0d dwell %0d",
                 LANES, passes, cells, late, longest, longest_slot, longest_dwell);
        $finish;
    end

endmodule
