`default_nettype none

module scheduler #(
    parameter LANES = 16
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        test_mode,

    input  wire        search_enable,
    input  wire [4:0]  dwell_n,
    input  wire [4:0]  lane_limit,
    input  wire        bist_busy,
    input  wire        ring_ready,
    input  wire [15:0] newest_block,

    output reg         pass_start,
    output reg  [13:0] pass_info,
    output wire        load_valid,
    output wire [3:0]  load_lane,
    output wire [64:0] load_cell,
    output wire [37:0] load_tag,
    output reg         dwell_start,
    output reg         step_done,
    output wire        running,
    output wire        search_active,
    input  wire        energy_done,

    input  wire [15:0] found_mask,
    input  wire [15:0] confirming_mask,
    output wire [15:0] degenerate_mask,

    input  wire [31:0] corr_bias,
    input  wire [31:0] corr_drift,
    input  wire [19:0] p11,
    input  wire [19:0] p12,
    input  wire [19:0] p22,
    input  wire        update_done,

    input  wire        tspi_req,
    input  wire        tspi_we,
    input  wire [5:0]  tspi_addr,
    input  wire [63:0] tspi_wdata,
    output wire        tspi_ack,
    output wire [63:0] tspi_rdata,

    input  wire        tupd_req,
    input  wire [5:0]  tupd_addr,
    output wire        tupd_ack,
    output wire [63:0] tupd_rdata,

    input  wire        teng_req,
    input  wire        teng_we,
    input  wire [5:0]  teng_addr,
    input  wire [63:0] teng_wdata,
    output wire        teng_ack,
    output wire [63:0] teng_rdata,

    input  wire        bist_en,
    input  wire        bist_men,
    input  wire        bist_wen,
    input  wire        bist_ren,
    input  wire [8:0]  bist_addr,
    input  wire        bist_bg,
    input  wire        bist_cmp,
    input  wire        bist_clear,
    output wire        bist_fail_table
);

    localparam [10:0] PASS_CYCLES  = 11'd1200;
    localparam [10:0] LOAD_OPENING = PASS_CYCLES - 11'd8;
    localparam [4:0]  ALL_LANES    = LANES;

    wire gated_clk;

    wire walk_busy;
    wire builder_busy;
    wire table_busy;

    // clock gate, enable from a leaf register
    reg       running_flag;
    reg       clock_enable;
    reg [1:0] passes_open;

    wire run_request = search_enable & ring_ready & ~bist_busy;
    wire unit_demand = run_request | running_flag | walk_busy | builder_busy | table_busy
                     | tspi_req | tupd_req | teng_req;

    // STATUS.running holds from the last pass start to the end of its energy window. A
    // window overlaps the start of the next pass, so up to two passes are open, and
    // pass_start counts in its own cycle because running_flag can fall on that edge.
    // A window that ends after a search reset finds no open pass and is not counted.
    wire window_closed = energy_done & (passes_open != 2'd0);

    assign running       = running_flag | pass_start | (passes_open != 2'd0);
    assign search_active = running_flag;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            running_flag <= 1'b0;
            clock_enable <= 1'b0;
            passes_open  <= 2'd0;
        end else begin
            running_flag <= run_request;
            clock_enable <= unit_demand;
            if (pass_start & ~window_closed)
                passes_open <= passes_open + 2'd1;
            else if (~pass_start & window_closed)
                passes_open <= passes_open - 2'd1;
        end
    end

    clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (clock_enable),
        .test_enable (test_mode),
        .gclk        (gated_clk)
    );

    // pass sequencing
    reg        started;
    reg        slot_ready;
    reg        abort_pending;
    reg        restart_walk;
    reg        step_begin;
    reg        window_open;
    reg [10:0] pass_timer;
    reg [6:0]  fill_slot;
    reg [4:0]  fill_step;
    reg [4:0]  dwell_steps;
    reg [4:0]  lanes_in_use;
    reg [15:0] reference_block;
    reg [15:0] load_block;

    wire slot_loaded;
    wire mapping_lost;

    wire [4:0] steps_requested = (dwell_n == 5'd0) ? 5'd1 : (dwell_n > 5'd20) ? 5'd20 : dwell_n;
    wire [4:0] lanes_requested = ((lane_limit != 5'd0) && (lane_limit <= ALL_LANES)) ? lane_limit : ALL_LANES;

    wire abort      = abort_pending | update_done | mapping_lost;
    wire pass_due   = slot_ready & (pass_timer == 11'd0);
    wire dwell_ends = (fill_step == dwell_steps) | abort;

    always @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            pass_start      <= 1'b0;
            pass_info       <= 14'd0;
            dwell_start     <= 1'b0;
            step_done       <= 1'b0;
            started         <= 1'b0;
            slot_ready      <= 1'b0;
            abort_pending   <= 1'b0;
            restart_walk    <= 1'b0;
            step_begin      <= 1'b0;
            window_open     <= 1'b0;
            pass_timer      <= 11'd0;
            fill_slot       <= 7'd0;
            fill_step       <= 5'd1;
            dwell_steps     <= 5'd1;
            lanes_in_use    <= ALL_LANES;
            reference_block <= 16'd0;
            load_block      <= 16'd0;
        end else begin
            pass_start  <= 1'b0;
            dwell_start <= 1'b0;
            step_done   <= 1'b0;
            step_begin  <= 1'b0;
            window_open <= 1'b0;

            if (!running_flag) begin
                started       <= 1'b0;
                slot_ready    <= 1'b0;
                abort_pending <= 1'b0;
            end else if (!started) begin
                // a start begins a new dwell from shell 0 and waits a pass time for its first
                // pass, which leaves room for the FLAGS scan before the second slot
                started         <= 1'b1;
                fill_slot       <= 7'd0;
                fill_step       <= 5'd1;
                dwell_steps     <= steps_requested;
                lanes_in_use    <= lanes_requested;
                reference_block <= newest_block;
                load_block      <= newest_block;
                restart_walk    <= 1'b1;
                dwell_start     <= 1'b1;
                pass_timer      <= PASS_CYCLES - 11'd1;
            end else begin
                if (pass_timer != 11'd0)
                    pass_timer <= pass_timer - 11'd1;
                if (pass_timer == LOAD_OPENING)
                    window_open <= 1'b1;
                if (slot_loaded)
                    slot_ready <= 1'b1;
                if (update_done | mapping_lost)
                    abort_pending <= 1'b1;

                if (pass_due) begin
                    pass_start <= 1'b1;
                    pass_info  <= {(fill_step == 5'd1), (fill_step == dwell_steps), 5'd0, fill_slot};
                    step_done  <= (fill_slot == 7'd95);
                    load_block <= newest_block;
                    pass_timer <= PASS_CYCLES - 11'd1;
                    slot_ready <= 1'b0;
                    if (fill_slot != 7'd95) begin
                        fill_slot <= fill_slot + 7'd1;
                    end else begin
                        fill_slot <= 7'd0;
                        if (dwell_ends) begin
                            fill_step       <= 5'd1;
                            dwell_steps     <= steps_requested;
                            lanes_in_use    <= lanes_requested;
                            reference_block <= newest_block;
                            restart_walk    <= abort;
                            abort_pending   <= 1'b0;
                            dwell_start     <= 1'b1;
                        end else begin
                            fill_step  <= fill_step + 5'd1;
                            step_begin <= 1'b1;
                        end
                    end
                end
            end
        end
    end

    // demand gates of the walk and the cell builder
    // Both hang from the ungated clock and open only on edges that the unit gate also
    // passes. An enable is registered a cycle ahead, so it holds the gate open through
    // the cycle before any input that ends a parked state can change.
    wire walk_parked;
    wire builder_parked;
    wire builder_ready_next;
    wire walk_clk;
    wire builder_clk;

    reg [1:0] park_count;
    reg       walk_clock_enable;
    reg       builder_clock_enable;

    wire walk_settled = walk_parked & (park_count == 2'd3);
    wire walk_wake    = (run_request ^ running_flag) | (running_flag & ~started)
                      | (pass_due & (fill_slot == 7'd95)) | table_busy | builder_ready_next;
    wire window_next  = (pass_timer == LOAD_OPENING);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            park_count           <= 2'd0;
            walk_clock_enable    <= 1'b0;
            builder_clock_enable <= 1'b0;
        end else begin
            if (walk_parked & clock_enable)
                park_count <= (park_count == 2'd3) ? 2'd3 : (park_count + 2'd1);
            else
                park_count <= 2'd0;
            walk_clock_enable    <= unit_demand & (~walk_settled | walk_wake);
            builder_clock_enable <= unit_demand & (~builder_parked | window_next);
        end
    end

    clock_gate u_walk_gate (
        .clk         (clk),
        .enable      (walk_clock_enable),
        .test_enable (test_mode),
        .gclk        (walk_clk)
    );

    clock_gate u_builder_gate (
        .clk         (clk),
        .enable      (builder_clock_enable),
        .test_enable (test_mode),
        .gclk        (builder_clk)
    );

    // walk and cell records
    wire        walk_req;
    wire [5:0]  walk_addr;
    wire        walk_ack;
    wire [63:0] table_data;
    wire        saved_valid;
    wire [3:0]  saved_channel;
    wire        saved_covariance;

    wire        cell_valid;
    wire        cell_end;
    wire [3:0]  cell_lane;
    wire        cell_kind;
    wire [3:0]  cell_channel;
    wire [13:0] cell_code;
    wire [15:0] cell_dopp;
    wire [4:0]  cell_prn;
    wire        cell_taken;

    walk_engine u_walk (
        .clk              (walk_clk),
        .rst_n            (rst_n),
        .enable           (running_flag),
        .dwell_begin      (dwell_start),
        .restart          (restart_walk),
        .step_begin       (step_begin),
        .lanes_in_use     (lanes_in_use),
        .reference_block  (reference_block),
        .corr_bias        (corr_bias),
        .corr_drift       (corr_drift),
        .p11              (p11),
        .p12              (p12),
        .p22              (p22),
        .found_mask       (found_mask),
        .confirming_mask  (confirming_mask),
        .degenerate_mask  (degenerate_mask),
        .table_req        (walk_req),
        .table_addr       (walk_addr),
        .table_ack        (walk_ack),
        .table_rdata      (table_data),
        .saved_valid      (saved_valid),
        .saved_channel    (saved_channel),
        .saved_covariance (saved_covariance),
        .mapping_lost     (mapping_lost),
        .cell_valid       (cell_valid),
        .cell_end         (cell_end),
        .cell_lane        (cell_lane),
        .cell_kind        (cell_kind),
        .cell_channel     (cell_channel),
        .cell_code        (cell_code),
        .cell_dopp        (cell_dopp),
        .cell_prn         (cell_prn),
        .cell_taken       (cell_taken),
        .busy             (walk_busy),
        .parked           (walk_parked)
    );

    cell_builder u_builder (
        .clk             (builder_clk),
        .rst_n           (rst_n),
        .enable          (running_flag),
        .window_open     (window_open),
        .load_block      (load_block),
        .reference_block (reference_block),
        .cell_valid      (cell_valid),
        .cell_end        (cell_end),
        .cell_lane       (cell_lane),
        .cell_kind       (cell_kind),
        .cell_channel    (cell_channel),
        .cell_code       (cell_code),
        .cell_dopp       (cell_dopp),
        .cell_prn        (cell_prn),
        .cell_taken      (cell_taken),
        .slot_loaded     (slot_loaded),
        .load_valid      (load_valid),
        .load_lane       (load_lane),
        .load_cell       (load_cell),
        .load_tag        (load_tag),
        .busy            (builder_busy),
        .parked          (builder_parked),
        .ready_next      (builder_ready_next)
    );

    // channel table
    wire        ram_men;
    wire        ram_wen;
    wire        ram_ren;
    wire [5:0]  ram_addr;
    wire [63:0] ram_din;
    wire [63:0] ram_dout;

    table_arbiter u_arbiter (
        .clk               (gated_clk),
        .root_clk          (clk),
        .rst_n             (rst_n),
        .test_mode         (test_mode),
        .hold              (bist_busy),
        .keep_old          (running_flag),
        .walk_req          (walk_req),
        .walk_addr         (walk_addr),
        .walk_ack          (walk_ack),
        .spi_req           (tspi_req),
        .spi_we            (tspi_we),
        .spi_addr          (tspi_addr),
        .spi_wdata         (tspi_wdata),
        .spi_ack           (tspi_ack),
        .upd_req           (tupd_req),
        .upd_addr          (tupd_addr),
        .upd_ack           (tupd_ack),
        .eng_req           (teng_req),
        .eng_we            (teng_we),
        .eng_addr          (teng_addr),
        .eng_wdata         (teng_wdata),
        .eng_ack           (teng_ack),
        .read_data         (table_data),
        .saved_valid       (saved_valid),
        .saved_channel     (saved_channel),
        .saved_covariance  (saved_covariance),
        .busy              (table_busy),
        .ram_men           (ram_men),
        .ram_wen           (ram_wen),
        .ram_ren           (ram_ren),
        .ram_addr          (ram_addr),
        .ram_din           (ram_din),
        .ram_dout          (ram_dout)
    );

    assign tspi_rdata = table_data;
    assign tupd_rdata = table_data;
    assign teng_rdata = table_data;

    sram_64x64 u_table_ram (
        .clk        (clk),
        .men        (ram_men),
        .wen        (ram_wen),
        .ren        (ram_ren),
        .addr       (ram_addr),
        .din        (ram_din),
        .dout       (ram_dout),
        .bist_en    (bist_en),
        .bist_men   (bist_men),
        .bist_wen   (bist_wen),
        .bist_ren   (bist_ren),
        .bist_addr  (bist_addr),
        .bist_bg    (bist_bg),
        .bist_cmp   (bist_cmp),
        .bist_clear (bist_clear),
        .bist_fail  (bist_fail_table)
    );

endmodule

`default_nettype wire
