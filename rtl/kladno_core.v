`default_nettype none

module kladno_core #(
    parameter LANES = 12
) (
    input  wire       clk_core,
    input  wire       clk_sample,
    input  wire       rst_n,
    input  wire       test_mode,
    input  wire       scan_en,
    input  wire [7:0] scan_in,
    output wire [7:0] scan_out,
    input  wire [1:0] sample_i,
    input  wire [1:0] sample_q,
    input  wire       spi_sck,
    input  wire       spi_cs_n,
    input  wire       spi_mosi,
    output wire       spi_miso,
    output wire       spi_miso_en,
    output wire       irq
);

    // resets
    wire rst_core_n;
    wire rst_sample_n;
    wire soft_reset;

    reset_sync u_core_reset (
        .clk       (clk_core),
        .rst_pad_n (rst_n),
        .test_mode (test_mode),
        .rst_n     (rst_core_n)
    );

    reset_sync u_sample_reset (
        .clk       (clk_sample),
        .rst_pad_n (rst_n),
        .test_mode (test_mode),
        .rst_n     (rst_sample_n)
    );

    // soft_reset is a register output, so the search engine reset is
    // glitch-free and leaves reset in step with clk_core
    wire rst_search_n = rst_core_n && !(soft_reset && !test_mode);

    // register file outputs
    wire        search_enable;
    wire [4:0]  dwell_n;
    wire [4:0]  lane_limit;
    wire [31:0] threshold;
    wire        bist_start;
    wire [15:0] found_clear;

    // spi requests
    wire        req_valid;
    wire        req_write;
    wire [7:0]  req_addr;
    wire [31:0] req_wdata;
    wire        req_ready;
    wire        rsp_valid;
    wire [31:0] rsp_data;

    // sample path
    wire [63:0] capture_word;
    wire        capture_valid;
    wire        ring_ready;
    wire [15:0] newest_block;
    wire [63:0] replay_word;
    wire        replay_valid;
    wire        replay_first;
    wire        replay_last;
    wire [15:0] replay_block;

    // scheduler to lanes
    wire        pass_start;
    wire [13:0] pass_info;
    wire        load_valid;
    wire [3:0]  load_lane;
    wire [64:0] load_cell;
    wire [37:0] load_tag;
    wire        dwell_start;
    wire        step_done;
    wire        running;
    wire        search_active;
    wire [15:0] degenerate_mask;

    // lanes to energy unit
    wire             res_ready;
    wire [13:0]      res_info;
    wire [15:0]      res_block;
    wire [LANES-1:0] res_valid;
    wire [3:0]       res_sel;
    wire [19:0]      res_i;
    wire [19:0]      res_q;
    wire [37:0]      res_tag;

    // energy unit
    wire [15:0] found_mask;
    wire [15:0] confirming_mask;
    wire        peak_valid;
    wire [3:0]  peak_channel;
    wire [15:0] peak_code;
    wire [15:0] peak_dopp;
    wire [15:0] peak_block;
    wire        energy_done;
    wire        candidate_event;
    wire        confirmed_event;
    wire        eread_req;
    wire [10:0] eread_index;
    wire        eread_ack;
    wire [31:0] eread_data;

    // clock update
    wire        reg_wr;
    wire [3:0]  reg_addr;
    wire [31:0] reg_wdata;
    wire [31:0] corr_bias;
    wire [31:0] corr_drift;
    wire [19:0] p11;
    wire [19:0] p12;
    wire [19:0] p22;
    wire [15:0] clock_block;
    wire [31:0] noise;
    wire        update_done;
    wire        update_busy;
    wire        energy_busy;

    // table ports
    wire        tspi_req;
    wire        tspi_we;
    wire [5:0]  tspi_addr;
    wire [63:0] tspi_wdata;
    wire        tspi_ack;
    wire [63:0] tspi_rdata;
    wire        tupd_req;
    wire [5:0]  tupd_addr;
    wire        tupd_ack;
    wire [63:0] tupd_rdata;
    wire        teng_req;
    wire        teng_we;
    wire [5:0]  teng_addr;
    wire [63:0] teng_wdata;
    wire        teng_ack;
    wire [63:0] teng_rdata;

    // memory test
    wire       bist_busy;
    wire       bist_done;
    wire       bist_pass;
    wire [8:0] bist_result;
    wire       bist_en;
    wire       bist_men;
    wire       bist_wen;
    wire       bist_ren;
    wire [8:0] bist_addr;
    wire       bist_bg;
    wire       bist_cmp;
    wire       bist_clear;
    wire [4:0] bist_fail_buffer;
    wire [2:0] bist_fail_energy;
    wire       bist_fail_table;

    // host interface
    spi_slave u_spi (
        .spi_sck     (spi_sck),
        .spi_cs_n    (spi_cs_n),
        .spi_mosi    (spi_mosi),
        .spi_miso    (spi_miso),
        .spi_miso_en (spi_miso_en),
        .clk_core    (clk_core),
        .rst_core_n  (rst_core_n),
        .test_mode   (test_mode),
        .rst_pad_n   (rst_n),
        .req_valid   (req_valid),
        .req_write   (req_write),
        .req_addr    (req_addr),
        .req_wdata   (req_wdata),
        .req_ready   (req_ready),
        .rsp_valid   (rsp_valid),
        .rsp_data    (rsp_data)
    );

    reg_file #(
        .LANES (LANES)
    ) u_regs (
        .clk             (clk_core),
        .rst_n           (rst_core_n),
        .test_mode       (test_mode),
        .req_valid       (req_valid),
        .req_write       (req_write),
        .req_addr        (req_addr),
        .req_wdata       (req_wdata),
        .req_ready       (req_ready),
        .rsp_valid       (rsp_valid),
        .rsp_data        (rsp_data),
        .search_enable   (search_enable),
        .dwell_n         (dwell_n),
        .lane_limit      (lane_limit),
        .threshold       (threshold),
        .soft_reset      (soft_reset),
        .bist_start      (bist_start),
        .found_clear     (found_clear),
        .irq             (irq),
        .running         (running),
        .ring_ready      (ring_ready),
        .newest_block    (newest_block),
        .bist_busy       (bist_busy),
        .bist_done       (bist_done),
        .bist_pass       (bist_pass),
        .bist_fail       (bist_result),
        .found_mask      (found_mask),
        .confirming_mask (confirming_mask),
        .degenerate_mask (degenerate_mask),
        .update_busy     (update_busy),
        .energy_busy     (energy_busy),
        .corr_bias       (corr_bias),
        .corr_drift      (corr_drift),
        .p11             (p11),
        .p12             (p12),
        .p22             (p22),
        .clock_block     (clock_block),
        .noise           (noise),
        .reg_wr          (reg_wr),
        .reg_addr        (reg_addr),
        .reg_wdata       (reg_wdata),
        .tspi_req        (tspi_req),
        .tspi_we         (tspi_we),
        .tspi_addr       (tspi_addr),
        .tspi_wdata      (tspi_wdata),
        .tspi_ack        (tspi_ack),
        .tspi_rdata      (tspi_rdata),
        .eread_req       (eread_req),
        .eread_index     (eread_index),
        .eread_ack       (eread_ack),
        .eread_data      (eread_data)
    );

    // sample path
    sample_capture u_capture (
        .clk_sample   (clk_sample),
        .rst_sample_n (rst_sample_n),
        .clk_core     (clk_core),
        .rst_core_n   (rst_core_n),
        .test_mode    (test_mode),
        .sample_i     (sample_i),
        .sample_q     (sample_q),
        .word         (capture_word),
        .word_valid   (capture_valid)
    );

    sample_buffer u_buffer (
        .clk          (clk_core),
        .rst_n        (rst_core_n),
        .test_mode    (test_mode),
        .wr_word      (capture_word),
        .wr_valid     (capture_valid),
        .bist_hold    (bist_busy),
        .ring_clear   (bist_done),
        .pass_start   (pass_start),
        .ring_ready   (ring_ready),
        .newest_block (newest_block),
        .replay_word  (replay_word),
        .replay_valid (replay_valid),
        .replay_first (replay_first),
        .replay_last  (replay_last),
        .replay_block (replay_block),
        .bist_en      (bist_en),
        .bist_men     (bist_men),
        .bist_wen     (bist_wen),
        .bist_ren     (bist_ren),
        .bist_addr    (bist_addr),
        .bist_bg      (bist_bg),
        .bist_cmp     (bist_cmp),
        .bist_clear   (bist_clear),
        .bist_fail    (bist_fail_buffer)
    );

    // search engine
    scheduler #(
        .LANES (LANES)
    ) u_scheduler (
        .clk             (clk_core),
        .rst_n           (rst_search_n),
        .test_mode       (test_mode),
        .search_enable   (search_enable),
        .dwell_n         (dwell_n),
        .lane_limit      (lane_limit),
        .bist_busy       (bist_busy),
        .ring_ready      (ring_ready),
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
        .search_active   (search_active),
        .energy_done     (energy_done),
        .found_mask      (found_mask),
        .confirming_mask (confirming_mask),
        .degenerate_mask (degenerate_mask),
        .corr_bias       (corr_bias),
        .corr_drift      (corr_drift),
        .p11             (p11),
        .p12             (p12),
        .p22             (p22),
        .update_done     (update_done),
        .tspi_req        (tspi_req),
        .tspi_we         (tspi_we),
        .tspi_addr       (tspi_addr),
        .tspi_wdata      (tspi_wdata),
        .tspi_ack        (tspi_ack),
        .tspi_rdata      (tspi_rdata),
        .tupd_req        (tupd_req),
        .tupd_addr       (tupd_addr),
        .tupd_ack        (tupd_ack),
        .tupd_rdata      (tupd_rdata),
        .teng_req        (teng_req),
        .teng_we         (teng_we),
        .teng_addr       (teng_addr),
        .teng_wdata      (teng_wdata),
        .teng_ack        (teng_ack),
        .teng_rdata      (teng_rdata),
        .bist_en         (bist_en),
        .bist_men        (bist_men),
        .bist_wen        (bist_wen),
        .bist_ren        (bist_ren),
        .bist_addr       (bist_addr),
        .bist_bg         (bist_bg),
        .bist_cmp        (bist_cmp),
        .bist_clear      (bist_clear),
        .bist_fail_table (bist_fail_table)
    );

    lane_bank #(
        .LANES (LANES)
    ) u_lanes (
        .clk          (clk_core),
        .rst_n        (rst_search_n),
        .test_mode    (test_mode),
        .replay_word  (replay_word),
        .replay_valid (replay_valid),
        .replay_first (replay_first),
        .replay_last  (replay_last),
        .replay_block (replay_block),
        .pass_info    (pass_info),
        .load_valid   (load_valid),
        .load_lane    (load_lane),
        .load_cell    (load_cell),
        .load_tag     (load_tag),
        .search_running (search_active),
        .res_ready    (res_ready),
        .res_info     (res_info),
        .res_block    (res_block),
        .res_valid    (res_valid),
        .res_sel      (res_sel),
        .res_i        (res_i),
        .res_q        (res_q),
        .res_tag      (res_tag),
        .lanes_busy   ()
    );

    energy_unit #(
        .LANES (LANES)
    ) u_energy (
        .clk              (clk_core),
        .rst_n            (rst_search_n),
        .test_mode        (test_mode),
        .res_ready        (res_ready),
        .res_info         (res_info),
        .res_block        (res_block),
        .res_valid        (res_valid),
        .res_sel          (res_sel),
        .res_i            (res_i),
        .res_q            (res_q),
        .res_tag          (res_tag),
        .threshold        (threshold),
        .dwell_n          (dwell_n),
        .dwell_start      (dwell_start),
        .found_clear      (found_clear),
        .found_mask       (found_mask),
        .confirming_mask  (confirming_mask),
        .teng_req         (teng_req),
        .teng_we          (teng_we),
        .teng_addr        (teng_addr),
        .teng_wdata       (teng_wdata),
        .teng_ack         (teng_ack),
        .teng_rdata       (teng_rdata),
        .peak_valid       (peak_valid),
        .peak_channel     (peak_channel),
        .peak_code        (peak_code),
        .peak_dopp        (peak_dopp),
        .peak_block       (peak_block),
        .energy_done      (energy_done),
        .candidate_event  (candidate_event),
        .confirmed_event  (confirmed_event),
        .busy             (energy_busy),
        .eread_req        (eread_req),
        .eread_index      (eread_index),
        .eread_ack        (eread_ack),
        .eread_data       (eread_data),
        .bist_en          (bist_en),
        .bist_men         (bist_men),
        .bist_wen         (bist_wen),
        .bist_ren         (bist_ren),
        .bist_addr        (bist_addr),
        .bist_bg          (bist_bg),
        .bist_cmp         (bist_cmp),
        .bist_clear       (bist_clear),
        .bist_fail_energy (bist_fail_energy)
    );

    clock_update u_update (
        .clk          (clk_core),
        .rst_n        (rst_search_n),
        .test_mode    (test_mode),
        .peak_valid   (peak_valid),
        .peak_channel (peak_channel),
        .peak_code    (peak_code),
        .peak_dopp    (peak_dopp),
        .peak_block   (peak_block),
        .tupd_req     (tupd_req),
        .tupd_addr    (tupd_addr),
        .tupd_ack     (tupd_ack),
        .tupd_rdata   (tupd_rdata),
        .reg_wr       (reg_wr),
        .reg_addr     (reg_addr),
        .reg_wdata    (reg_wdata),
        .corr_bias    (corr_bias),
        .corr_drift   (corr_drift),
        .p11          (p11),
        .p12          (p12),
        .p22          (p22),
        .clock_block  (clock_block),
        .noise        (noise),
        .update_done  (update_done),
        .busy         (update_busy)
    );

    // memory test
    mbist u_mbist (
        .clk        (clk_core),
        .rst_n      (rst_core_n),
        .test_mode  (test_mode),
        .start      (bist_start),
        .busy       (bist_busy),
        .done       (bist_done),
        .pass       (bist_pass),
        .fail       (bist_result),
        .bist_en    (bist_en),
        .bist_men   (bist_men),
        .bist_wen   (bist_wen),
        .bist_ren   (bist_ren),
        .bist_addr  (bist_addr),
        .bist_bg    (bist_bg),
        .bist_cmp   (bist_cmp),
        .bist_clear (bist_clear),
        .bist_fail  ({bist_fail_table, bist_fail_energy, bist_fail_buffer})
    );

    // event strobes
    // each event toggles its bit, because a single-cycle pulse would be lost
    // in the output pad's slew
    wire [7:0] event_pulse = {step_done, bist_done, update_done, confirmed_event,
                              candidate_event, energy_done, replay_valid && replay_last,
                              pass_start};
    reg  [7:0] event_toggle;

    always @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n)
            event_toggle <= 8'd0;
        else
            event_toggle <= event_toggle ^ event_pulse;
    end

    // the flow replaces scan_in by the chain outputs here
    assign scan_out = test_mode ? scan_in : event_toggle;

endmodule

`default_nettype wire
