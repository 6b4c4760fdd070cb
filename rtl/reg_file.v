`default_nettype none

module reg_file #(
    parameter LANES = 12
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        test_mode,

    input  wire        req_valid,
    input  wire        req_write,
    input  wire [7:0]  req_addr,
    input  wire [31:0] req_wdata,
    output wire        req_ready,
    output wire        rsp_valid,
    output wire [31:0] rsp_data,

    output reg         search_enable,
    output reg  [4:0]  dwell_n,
    output reg  [4:0]  lane_limit,
    output reg  [31:0] threshold,
    output reg         soft_reset,
    output reg         bist_start,
    output wire [15:0] found_clear,
    output reg         irq,

    input  wire        running,
    input  wire        ring_ready,
    input  wire [15:0] newest_block,
    input  wire        bist_busy,
    input  wire        bist_done,
    input  wire        bist_pass,
    input  wire [8:0]  bist_fail,
    input  wire [15:0] found_mask,
    input  wire [15:0] confirming_mask,
    input  wire [15:0] degenerate_mask,

    input  wire        update_busy,
    input  wire        energy_busy,
    input  wire [31:0] corr_bias,
    input  wire [31:0] corr_drift,
    input  wire [19:0] p11,
    input  wire [19:0] p12,
    input  wire [19:0] p22,
    input  wire [15:0] clock_block,
    input  wire [31:0] noise,
    output wire        reg_wr,
    output wire [3:0]  reg_addr,
    output wire [31:0] reg_wdata,

    output reg         tspi_req,
    output wire        tspi_we,
    output wire [5:0]  tspi_addr,
    output wire [63:0] tspi_wdata,
    input  wire        tspi_ack,
    input  wire [63:0] tspi_rdata,

    output reg         eread_req,
    output wire [10:0] eread_index,
    input  wire        eread_ack,
    input  wire [31:0] eread_data
);

    localparam [7:0] ADDR_ID           = 8'h00;
    localparam [7:0] ADDR_STATUS       = 8'h01;
    localparam [7:0] ADDR_CONTROL      = 8'h02;
    localparam [7:0] ADDR_THRESHOLD    = 8'h03;
    localparam [7:0] ADDR_FOUND        = 8'h04;
    localparam [7:0] ADDR_IRQ_MASK     = 8'h05;
    localparam [7:0] ADDR_FLAGS        = 8'h06;
    localparam [7:0] ADDR_CLK_BIAS     = 8'h07;
    localparam [7:0] ADDR_CLK_DRIFT    = 8'h08;
    localparam [7:0] ADDR_CLK_P11      = 8'h09;
    localparam [7:0] ADDR_CLK_P12      = 8'h0A;
    localparam [7:0] ADDR_CLK_P22      = 8'h0B;
    localparam [7:0] ADDR_CLK_BLOCK    = 8'h0C;
    localparam [7:0] ADDR_CLK_NOISE    = 8'h0D;
    localparam [7:0] ADDR_BIST_RESULT  = 8'h0E;
    localparam [7:0] ADDR_ENERGY_INDEX = 8'h0F;
    localparam [7:0] ADDR_ENERGY_DATA  = 8'h10;

    localparam [7:0]  LANE_COUNT = LANES;
    localparam [31:0] CHIP_ID    = {16'h4B51, LANE_COUNT, 8'h01};

    // request decode
    wire read_request  = req_valid && !req_write;
    wire write_request = req_valid && req_write;
    wire table_access  = req_addr[7];
    wire high_half     = req_addr[0];
    wire [5:0] table_word = req_addr[6:1];
    wire clock_access  = (req_addr >= ADDR_CLK_BIAS) && (req_addr <= ADDR_CLK_NOISE);

    // table and energy accesses are refused from the cycle bist_start is
    // issued, before bist_busy rises
    wire bist_blocked = bist_busy || bist_start;

    reg [3:0]  soft_count;
    reg        bist_done_flag;
    reg [15:0] irq_mask;
    reg [10:0] energy_index;
    reg [31:0] staged_low;
    reg [31:0] commit_low;
    reg [8:0]  chip_high;
    reg        adjusting;

    assign eread_index = energy_index;

    // req_write, req_addr and req_wdata stay put until the next request,
    // which waits for req_ready, so the unit ports take them directly
    assign reg_wr     = write_request && clock_access;
    assign reg_addr   = req_addr[3:0] - 4'd7;
    assign reg_wdata  = req_wdata;
    assign tspi_we    = req_write;
    assign tspi_addr  = table_word;
    assign tspi_wdata = {req_wdata, commit_low};

    assign found_clear = (write_request && (req_addr == ADDR_FOUND)) ? req_wdata[15:0] : 16'd0;

    // a request waits while a unit port is open, and during a soft reset
    // because the units behind those ports are then in reset
    assign req_ready = !tspi_req && !eread_req && !adjusting
                       && (soft_count == 4'd0) && !soft_reset;

    // written registers
    // The settings change only on a write, so they sit behind a gate that
    // opens for write requests. It also opens while the reset is held, so
    // that a clock edge clears them where rst_n starts low and never falls,
    // as at the start of a simulation.
    wire write_clk;

    clock_gate u_write_gate (
        .clk         (clk),
        .enable      (write_request || !rst_n),
        .test_enable (test_mode),
        .gclk        (write_clk)
    );

    // control register
    wire [4:0] dwell_written = req_wdata[12:8];
    // the last pass's records and clock update use the table, so bist waits for them too
    wire       bist_allowed  = !search_enable && !running && !bist_busy && !update_busy &&
                               !energy_busy && !req_wdata[0];
    wire       control_write = write_request && (req_addr == ADDR_CONTROL);

    always @(posedge write_clk or negedge rst_n) begin
        if (!rst_n) begin
            search_enable <= 1'b0;
            dwell_n       <= 5'd1;
            lane_limit    <= 5'd0;
        end else if (control_write) begin
            search_enable <= req_wdata[0];
            lane_limit    <= req_wdata[20:16];
            if (dwell_written == 5'd0)
                dwell_n <= 5'd1;
            else if (dwell_written > 5'd20)
                dwell_n <= 5'd20;
            else
                dwell_n <= dwell_written;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bist_start <= 1'b0;
            soft_count <= 4'd0;
            soft_reset <= 1'b0;
        end else begin
            bist_start <= 1'b0;
            soft_count <= {1'b0, soft_count[3:1]};
            soft_reset <= soft_count[0];
            if (control_write) begin
                if (req_wdata[1])
                    soft_count <= 4'b1111;
                if (req_wdata[2] && bist_allowed)
                    bist_start <= 1'b1;
            end
        end
    end

    // plain registers
    always @(posedge write_clk or negedge rst_n) begin
        if (!rst_n) begin
            threshold    <= 32'd0;
            irq_mask     <= 16'd0;
            energy_index <= 11'd0;
        end else begin
            case (req_addr)
                ADDR_THRESHOLD:    threshold    <= req_wdata;
                ADDR_IRQ_MASK:     irq_mask     <= req_wdata[15:0];
                ADDR_ENERGY_INDEX: energy_index <= req_wdata[10:0];
                default: ;
            endcase
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bist_done_flag <= 1'b0;
            irq            <= 1'b0;
        end else begin
            irq <= |(found_mask & irq_mask);
            if (bist_start)
                bist_done_flag <= 1'b0;
            else if (bist_done)
                bist_done_flag <= 1'b1;
        end
    end

    // prediction adjust
    // the stored code is code - round(corr_bias / 256) mod 16368 and the
    // stored Doppler is Doppler - round(corr_drift / 256), with round(x) =
    // floor(x + 1/2). Both fold into floor((256 v + 127 - corr) / 256).
    wire [32:0] code_scaled = {9'd0, staged_low[15:0], 8'd127};
    wire [32:0] code_moved  = code_scaled - {corr_bias[31], corr_bias};
    wire [23:0] dopp_moved  = {staged_low[31:16], 8'd127} - corr_drift[23:0];

    // code_moved >>> 12 is a signed chip count, held in chip_high and
    // commit_low[15:4] for one cycle so that both corrections are sampled in
    // the cycle of the write. 16368 is 16 x 1023, so the count is reduced
    // mod 1023 by adding its 10-bit digits (2^10 = 1 mod 1023), with the
    // sign weight -2^20 taken as +1022.
    wire [20:0] chip_count = {chip_high, commit_low[15:4]};
    wire [11:0] digit_sum  = {2'b00, chip_count[9:0]} + {2'b00, chip_count[19:10]}
                             + (chip_count[20] ? 12'd1022 : 12'd0);
    wire [10:0] digit_fold = {1'b0, digit_sum[9:0]} + {9'd0, digit_sum[11:10]};
    wire [9:0]  chip_residue = (digit_fold >= 11'd1023) ? (digit_fold[9:0] - 10'd1023)
                                                         : digit_fold[9:0];

    // table port
    wire table_write = write_request && table_access && !bist_blocked;
    wire table_clk;

    clock_gate u_table_gate (
        .clk         (clk),
        .enable      (table_write || adjusting || !rst_n),
        .test_enable (test_mode),
        .gclk        (table_clk)
    );

    always @(posedge table_clk or negedge rst_n) begin
        if (!rst_n) begin
            staged_low <= 32'd0;
            commit_low <= 32'd0;
            chip_high  <= 9'd0;
        end else begin
            if (table_write) begin
                if (!high_half) begin
                    staged_low <= req_wdata;
                end else if (table_word[1:0] == 2'd0) begin
                    commit_low <= {dopp_moved[23:8], code_moved[23:8]};
                    chip_high  <= code_moved[32:24];
                end else begin
                    commit_low <= staged_low;
                end
            end
            if (adjusting)
                commit_low[15:4] <= {2'b00, chip_residue};
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tspi_req  <= 1'b0;
            adjusting <= 1'b0;
        end else begin
            adjusting <= table_write && high_half && (table_word[1:0] == 2'd0);

            if (tspi_ack)
                tspi_req <= 1'b0;

            if (table_write && high_half && (table_word[1:0] != 2'd0))
                tspi_req <= 1'b1;

            if (read_request && table_access && !bist_blocked)
                tspi_req <= 1'b1;

            if (adjusting)
                tspi_req <= 1'b1;
        end
    end

    // energy read port
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            eread_req <= 1'b0;
        end else if (eread_ack) begin
            eread_req <= 1'b0;
        end else if (read_request && (req_addr == ADDR_ENERGY_DATA) && !bist_blocked) begin
            eread_req <= 1'b1;
        end
    end

    // register read mux
    reg [31:0] register_data;

    always @(*) begin
        case (req_addr)
            ADDR_ID:           register_data = CHIP_ID;
            ADDR_STATUS:       register_data = {newest_block, 10'd0, update_busy, ring_ready,
                                                bist_pass, bist_done_flag, bist_busy, running};
            ADDR_CONTROL:      register_data = {11'd0, lane_limit, 3'd0, dwell_n, 7'd0, search_enable};
            ADDR_THRESHOLD:    register_data = threshold;
            ADDR_FOUND:        register_data = {16'd0, found_mask};
            ADDR_IRQ_MASK:     register_data = {16'd0, irq_mask};
            ADDR_FLAGS:        register_data = {confirming_mask, degenerate_mask};
            ADDR_CLK_BIAS:     register_data = corr_bias;
            ADDR_CLK_DRIFT:    register_data = corr_drift;
            ADDR_CLK_P11:      register_data = {12'd0, p11};
            ADDR_CLK_P12:      register_data = {12'd0, p12};
            ADDR_CLK_P22:      register_data = {12'd0, p22};
            ADDR_CLK_BLOCK:    register_data = {16'd0, clock_block};
            ADDR_CLK_NOISE:    register_data = noise;
            ADDR_BIST_RESULT:  register_data = {23'd0, bist_fail};
            ADDR_ENERGY_INDEX: register_data = {21'd0, energy_index};
            default:           register_data = 32'd0;
        endcase
    end

    // responses
    // a read waiting on a unit port answers with that port's acknowledge,
    // which comes with registered data. Every other read, refused ones
    // included, answers in the next cycle while req_addr still selects it.
    wire energy_wait = read_request && (req_addr == ADDR_ENERGY_DATA) && !bist_blocked;
    wire table_wait  = read_request && table_access && !bist_blocked;
    wire table_rsp   = tspi_ack && !tspi_we;
    reg  direct_rsp;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            direct_rsp <= 1'b0;
        else
            direct_rsp <= read_request && !energy_wait && !table_wait;
    end

    assign rsp_valid = table_rsp || eread_ack || direct_rsp;
    assign rsp_data  = table_rsp    ? (high_half ? tspi_rdata[63:32] : tspi_rdata[31:0])
                     : eread_ack    ? eread_data
                     : table_access ? 32'd0
                     : register_data;

endmodule

`default_nettype wire
