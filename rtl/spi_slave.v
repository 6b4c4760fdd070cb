`default_nettype none

module spi_slave (
    input  wire        spi_sck,
    input  wire        spi_cs_n,
    input  wire        spi_mosi,
    output wire        spi_miso,
    output wire        spi_miso_en,

    input  wire        clk_core,
    input  wire        rst_core_n,
    input  wire        test_mode,
    input  wire        rst_pad_n,

    output reg         req_valid,
    output reg         req_write,
    output reg  [7:0]  req_addr,
    output reg  [31:0] req_wdata,
    input  wire        req_ready,
    input  wire        rsp_valid,
    input  wire [31:0] rsp_data
);

    localparam [7:0] COMMAND_WRITE = 8'h02;
    localparam [7:0] COMMAND_READ  = 8'h03;

    // resets
    // the frame logic is held while spi_cs_n is high or the core is not
    // ready. The hold registers see only the core reset, so a write taken on
    // the 48th rise survives spi_cs_n rising right after it.
    // frame_enable is spi_ready AND NOT spi_cs_n, written as a mux so that a
    // four-state simulation sees the frame reset fall when the core reset
    // clears spi_ready, even with spi_cs_n high from time zero.
    reg  spi_ready;
    wire frame_enable = spi_ready ? !spi_cs_n : spi_ready;
    wire frame_rst_n  = test_mode ? rst_pad_n : frame_enable;

    assign spi_miso_en = !spi_cs_n;

    // frame logic, rising edge
    reg [5:0]  bit_count;
    reg [30:0] shift_in;
    reg        is_write;
    reg        is_read;

    wire [7:0] byte_in = {shift_in[6:0], spi_mosi};

    always @(posedge spi_sck or negedge frame_rst_n) begin
        if (!frame_rst_n) begin
            bit_count <= 6'd0;
            shift_in  <= 31'd0;
            is_write  <= 1'b0;
            is_read   <= 1'b0;
        end else begin
            shift_in <= {shift_in[29:0], spi_mosi};
            if (bit_count != 6'd48)
                bit_count <= bit_count + 6'd1;
            if (bit_count == 6'd7) begin
                is_write <= (byte_in == COMMAND_WRITE);
                is_read  <= (byte_in == COMMAND_READ);
            end
        end
    end

    // hold registers, rising edge
    // one address serves both directions, because the core copies it within
    // a few hundred nanoseconds of its toggle, long before the next frame's
    // address byte can replace it
    reg [7:0]  hold_address;
    reg [31:0] write_data;
    reg        write_toggle;
    reg        read_toggle;

    wire address_done = (is_write || is_read) && (bit_count == 6'd15);
    wire write_commit = is_write && (bit_count == 6'd47);
    wire read_request = is_read && (bit_count == 6'd15);

    always @(posedge spi_sck or negedge rst_core_n) begin
        if (!rst_core_n) begin
            hold_address <= 8'd0;
            write_data   <= 32'd0;
            write_toggle <= 1'b0;
            read_toggle  <= 1'b0;
        end else begin
            if (address_done)
                hold_address <= byte_in;
            if (write_commit) begin
                write_data   <= {shift_in, spi_mosi};
                write_toggle <= ~write_toggle;
            end
            if (read_request)
                read_toggle <= ~read_toggle;
        end
    end

    // read data return
    reg [31:0] read_data;
    reg        ack_toggle;
    wire       ack_synced;

    sync_2ff u_ack_sync (
        .clk   (spi_sck),
        .rst_n (rst_core_n),
        .d     (ack_toggle),
        .q     (ack_synced)
    );

    // output shift, falling edge
    // read_data is sampled only after its acknowledge has crossed, so it has
    // been stable for two SCK periods. An answer that comes too late reads
    // as zero.
    reg [31:0] shift_out;
    reg        started;

    wire load_data = is_read && (bit_count == 6'd24);
    wire data_ok   = (ack_synced == read_toggle);

    always @(negedge spi_sck or negedge frame_rst_n) begin
        if (!frame_rst_n) begin
            shift_out <= 32'd0;
            started   <= 1'b0;
        end else begin
            started <= 1'b1;
            if (load_data)
                shift_out <= data_ok ? read_data : 32'd0;
            else
                shift_out <= {shift_out[30:0], 1'b0};
        end
    end

    // status bit 7 must be on MISO before the first falling edge, so it is
    // taken from the frame reset itself, which is high while the frame logic
    // runs
    assign spi_miso = frame_rst_n && (shift_out[31] || !started);

    // core side
    wire cs_high_synced;
    wire write_synced;
    wire read_synced;

    sync_2ff u_cs_sync (
        .clk   (clk_core),
        .rst_n (rst_core_n),
        .d     (spi_cs_n),
        .q     (cs_high_synced)
    );

    sync_2ff u_write_sync (
        .clk   (clk_core),
        .rst_n (rst_core_n),
        .d     (write_toggle),
        .q     (write_synced)
    );

    sync_2ff u_read_sync (
        .clk   (clk_core),
        .rst_n (rst_core_n),
        .d     (read_toggle),
        .q     (read_synced)
    );

    always @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n)
            spi_ready <= 1'b0;
        else if (cs_high_synced)
            spi_ready <= 1'b1;
    end

    // request issue
    // the hold registers are copied only after their toggle has crossed
    reg  write_seen;
    reg  read_seen;
    wire write_pending = write_synced ^ write_seen;
    wire read_pending  = read_synced ^ read_seen;
    wire issue         = !req_valid && req_ready;

    always @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            write_seen <= 1'b0;
            read_seen  <= 1'b0;
            req_valid  <= 1'b0;
            req_write  <= 1'b0;
            req_addr   <= 8'd0;
            req_wdata  <= 32'd0;
        end else begin
            req_valid <= 1'b0;
            if (issue && write_pending) begin
                write_seen <= write_synced;
                req_valid  <= 1'b1;
                req_write  <= 1'b1;
                req_addr   <= hold_address;
                req_wdata  <= write_data;
            end else if (issue && read_pending) begin
                read_seen <= read_synced;
                req_valid <= 1'b1;
                req_write <= 1'b0;
                req_addr  <= hold_address;
            end
        end
    end

    always @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            read_data  <= 32'd0;
            ack_toggle <= 1'b0;
        end else if (rsp_valid) begin
            read_data  <= rsp_data;
            ack_toggle <= read_seen;
        end
    end

endmodule

`default_nettype wire
