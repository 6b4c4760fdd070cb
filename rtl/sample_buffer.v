`default_nettype none

module sample_buffer (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        test_mode,
    input  wire [63:0] wr_word,
    input  wire        wr_valid,
    input  wire        bist_hold,
    input  wire        ring_clear,
    input  wire        pass_start,
    output reg         ring_ready,
    output reg  [15:0] newest_block,
    output reg  [63:0] replay_word,
    output reg         replay_valid,
    output reg         replay_first,
    output reg         replay_last,
    output reg  [15:0] replay_block,
    input  wire        bist_en,
    input  wire        bist_men,
    input  wire        bist_wen,
    input  wire        bist_ren,
    input  wire [8:0]  bist_addr,
    input  wire        bist_bg,
    input  wire        bist_cmp,
    input  wire        bist_clear,
    output wire [4:0]  bist_fail
);

    localparam BANKS = 5;

    // replay reader
    reg        read_active;
    reg        read_first;
    reg [2:0]  read_bank;
    reg [8:0]  read_row;
    reg [15:0] read_block;

    wire [8:0] read_last_row = read_block[0] ? 9'd479 : 9'd239;
    wire       read_last     = (read_bank == 3'd4) && (read_row == read_last_row);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_active <= 1'b0;
            read_first  <= 1'b0;
            read_bank   <= 3'd0;
            read_row    <= 9'd0;
            read_block  <= 16'd0;
        end else if (pass_start) begin
            read_active <= 1'b1;
            read_first  <= 1'b1;
            read_bank   <= 3'd0;
            read_row    <= newest_block[0] ? 9'd240 : 9'd0;
            read_block  <= newest_block;
        end else if (read_active) begin
            read_first <= 1'b0;
            if (read_last)
                read_active <= 1'b0;
            if (read_bank == 3'd4) begin
                read_bank <= 3'd0;
                read_row  <= read_row + 9'd1;
            end else begin
                read_bank <= read_bank + 3'd1;
            end
        end
    end

    // write buffer, one word
    reg        pending_valid;
    reg [63:0] pending_word;
    reg [2:0]  write_bank;
    reg [8:0]  write_row;

    wire write_blocked = read_active && (read_bank == write_bank);
    wire write_issue   = pending_valid && !write_blocked && !bist_hold;
    wire block_done    = (write_bank == 3'd4) && ((write_row == 9'd239) || (write_row == 9'd479));

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            pending_valid <= 1'b0;
        else if (bist_hold)
            pending_valid <= 1'b0;
        else if (wr_valid)
            pending_valid <= 1'b1;
        else if (write_issue)
            pending_valid <= 1'b0;
    end

    // wr_valid comes straight from a register in the capture unit, so it
    // serves as the gate enable
    wire write_clk;

    clock_gate u_write_gate (
        .clk         (clk),
        .enable      (wr_valid),
        .test_enable (test_mode),
        .gclk        (write_clk)
    );

    always @(posedge write_clk or negedge rst_n) begin
        if (!rst_n)
            pending_word <= 64'd0;
        else
            pending_word <= wr_word;
    end

    // ring position and block count
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_bank   <= 3'd0;
            write_row    <= 9'd0;
            ring_ready   <= 1'b0;
            newest_block <= 16'd0;
        end else if (ring_clear) begin
            write_bank   <= 3'd0;
            write_row    <= 9'd0;
            ring_ready   <= 1'b0;
            newest_block <= 16'd0;
        end else if (write_issue) begin
            if (write_bank == 3'd4) begin
                write_bank <= 3'd0;
                write_row  <= (write_row == 9'd479) ? 9'd0 : write_row + 9'd1;
            end else begin
                write_bank <= write_bank + 3'd1;
            end
            if (block_done) begin
                ring_ready   <= 1'b1;
                newest_block <= ring_ready ? newest_block + 16'd1 : 16'd0;
            end
        end
    end

    // bank ports
    wire [BANKS-1:0] bank_read;
    wire [BANKS-1:0] bank_write;
    wire [8:0]       bank_addr [0:BANKS-1];
    wire [63:0]      bank_dout [0:BANKS-1];

    genvar bank;
    generate
        for (bank = 0; bank < BANKS; bank = bank + 1) begin : g_port
            assign bank_read[bank]  = read_active && (read_bank == bank) && !bist_hold;
            assign bank_write[bank] = write_issue && (write_bank == bank);
            assign bank_addr[bank]  = bank_read[bank] ? read_row : write_row;
        end
    endgenerate

    sram_512x64 u_buf_ram0 (
        .clk        (clk),
        .men        (bank_read[0] | bank_write[0]),
        .wen        (bank_write[0]),
        .ren        (bank_read[0]),
        .addr       (bank_addr[0]),
        .din        (pending_word),
        .dout       (bank_dout[0]),
        .bist_en    (bist_en),
        .bist_men   (bist_men),
        .bist_wen   (bist_wen),
        .bist_ren   (bist_ren),
        .bist_addr  (bist_addr),
        .bist_bg    (bist_bg),
        .bist_cmp   (bist_cmp),
        .bist_clear (bist_clear),
        .bist_fail  (bist_fail[0])
    );

    sram_512x64 u_buf_ram1 (
        .clk        (clk),
        .men        (bank_read[1] | bank_write[1]),
        .wen        (bank_write[1]),
        .ren        (bank_read[1]),
        .addr       (bank_addr[1]),
        .din        (pending_word),
        .dout       (bank_dout[1]),
        .bist_en    (bist_en),
        .bist_men   (bist_men),
        .bist_wen   (bist_wen),
        .bist_ren   (bist_ren),
        .bist_addr  (bist_addr),
        .bist_bg    (bist_bg),
        .bist_cmp   (bist_cmp),
        .bist_clear (bist_clear),
        .bist_fail  (bist_fail[1])
    );

    sram_512x64 u_buf_ram2 (
        .clk        (clk),
        .men        (bank_read[2] | bank_write[2]),
        .wen        (bank_write[2]),
        .ren        (bank_read[2]),
        .addr       (bank_addr[2]),
        .din        (pending_word),
        .dout       (bank_dout[2]),
        .bist_en    (bist_en),
        .bist_men   (bist_men),
        .bist_wen   (bist_wen),
        .bist_ren   (bist_ren),
        .bist_addr  (bist_addr),
        .bist_bg    (bist_bg),
        .bist_cmp   (bist_cmp),
        .bist_clear (bist_clear),
        .bist_fail  (bist_fail[2])
    );

    sram_512x64 u_buf_ram3 (
        .clk        (clk),
        .men        (bank_read[3] | bank_write[3]),
        .wen        (bank_write[3]),
        .ren        (bank_read[3]),
        .addr       (bank_addr[3]),
        .din        (pending_word),
        .dout       (bank_dout[3]),
        .bist_en    (bist_en),
        .bist_men   (bist_men),
        .bist_wen   (bist_wen),
        .bist_ren   (bist_ren),
        .bist_addr  (bist_addr),
        .bist_bg    (bist_bg),
        .bist_cmp   (bist_cmp),
        .bist_clear (bist_clear),
        .bist_fail  (bist_fail[3])
    );

    sram_512x64 u_buf_ram4 (
        .clk        (clk),
        .men        (bank_read[4] | bank_write[4]),
        .wen        (bank_write[4]),
        .ren        (bank_read[4]),
        .addr       (bank_addr[4]),
        .din        (pending_word),
        .dout       (bank_dout[4]),
        .bist_en    (bist_en),
        .bist_men   (bist_men),
        .bist_wen   (bist_wen),
        .bist_ren   (bist_ren),
        .bist_addr  (bist_addr),
        .bist_bg    (bist_bg),
        .bist_cmp   (bist_cmp),
        .bist_clear (bist_clear),
        .bist_fail  (bist_fail[4])
    );

    // replay path clock, running from the first read until the root
    // register has returned to zero after the last word
    reg  replay_clock_on;
    wire replay_clk;

    clock_gate u_replay_gate (
        .clk         (clk),
        .enable      (replay_clock_on),
        .test_enable (test_mode),
        .gclk        (replay_clk)
    );

    // dout is registered right at each macro, because it only changes after a
    // read and leaves no slack for a mux. Each bank's register has its own
    // gate, opened by dout_select in the cycle after that bank's read, so only
    // one of the five clocks in a pass.
    wire [64*BANKS-1:0] pin_words;
    reg  [BANKS-1:0]    dout_select;

    generate
        for (bank = 0; bank < BANKS; bank = bank + 1) begin : g_pin
            wire       pin_clk;
            reg [63:0] word;

            clock_gate u_pin_gate (
                .clk         (clk),
                .enable      (dout_select[bank]),
                .test_enable (test_mode),
                .gclk        (pin_clk)
            );

            always @(posedge pin_clk) begin
                word <= bank_dout[bank];
            end

            assign pin_words[64*bank +: 64] = word;
        end
    endgenerate

    // replay flags, aligned with the pin and root registers
    reg             dout_valid;
    reg             dout_first;
    reg             dout_last;
    reg [BANKS-1:0] pin_select;
    reg             pin_valid;
    reg             pin_first;
    reg             pin_last;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            replay_clock_on <= 1'b0;
            dout_select     <= {BANKS{1'b0}};
            dout_valid      <= 1'b0;
            dout_first      <= 1'b0;
            dout_last       <= 1'b0;
            pin_select      <= {BANKS{1'b0}};
            pin_valid       <= 1'b0;
            pin_first       <= 1'b0;
            pin_last        <= 1'b0;
        end else begin
            replay_clock_on <= read_active || dout_valid || pin_valid;
            dout_select     <= bank_read;
            dout_valid      <= read_active;
            dout_first      <= read_active && read_first;
            dout_last       <= read_active && read_last;
            pin_select      <= dout_select;
            pin_valid       <= dout_valid;
            pin_first       <= dout_first;
            pin_last        <= dout_last;
        end
    end

    // the root word is zero outside a pass, which keeps the lane fanout quiet
    reg [63:0] root_word;
    integer    index;

    always @(*) begin
        root_word = 64'd0;
        for (index = 0; index < BANKS; index = index + 1)
            root_word = root_word | ({64{pin_select[index]}} & pin_words[64*index +: 64]);
    end

    always @(posedge replay_clk or negedge rst_n) begin
        if (!rst_n) begin
            replay_word  <= 64'd0;
            replay_valid <= 1'b0;
            replay_first <= 1'b0;
            replay_last  <= 1'b0;
            replay_block <= 16'd0;
        end else begin
            replay_valid <= pin_valid;
            replay_first <= pin_first;
            replay_last  <= pin_last;
            replay_word  <= root_word;
            if (pin_first)
                replay_block <= read_block;
        end
    end

endmodule

`default_nettype wire
