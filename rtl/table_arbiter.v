`default_nettype none

module table_arbiter (
    input  wire        clk,
    input  wire        root_clk,
    input  wire        rst_n,
    input  wire        test_mode,
    input  wire        hold,
    input  wire        keep_old,

    input  wire        walk_req,
    input  wire [5:0]  walk_addr,
    output wire        walk_ack,

    input  wire        spi_req,
    input  wire        spi_we,
    input  wire [5:0]  spi_addr,
    input  wire [63:0] spi_wdata,
    output wire        spi_ack,

    input  wire        upd_req,
    input  wire [5:0]  upd_addr,
    output wire        upd_ack,

    input  wire        eng_req,
    input  wire        eng_we,
    input  wire [5:0]  eng_addr,
    input  wire [63:0] eng_wdata,
    output wire        eng_ack,

    output reg  [63:0] read_data,
    output wire        saved_valid,
    output wire [3:0]  saved_channel,
    output wire        saved_covariance,
    output wire        busy,

    output reg         ram_men,
    output reg         ram_wen,
    output reg         ram_ren,
    output reg  [5:0]  ram_addr,
    output wire [63:0] ram_din,
    input  wire [63:0] ram_dout
);

    // ports in priority order walk, SPI, clock update, energy unit. The ack comes three
    // cycles after the grant with read_data, and write data comes straight from the
    // requester, which holds it until the ack.
    reg [3:0] in_flight;
    reg [3:0] stage_command;
    reg [3:0] stage_output;
    reg [3:0] stage_capture;
    reg       read_pending;

    // An SPI write to word 0 or 1 while the search runs first reads the old word, which
    // the walk keeps for the rest of the dwell. The read is not acked, so the request
    // stays up and is granted again as the write.
    reg save_command;
    reg save_output;
    reg save_capture;
    reg spi_saved;

    wire spi_save = spi_we & ~spi_addr[1] & keep_old & ~spi_saved;

    wire [3:0] requests = {eng_req, upd_req, spi_req, walk_req};
    wire [3:0] eligible = requests & ~in_flight & {4{~hold}};

    wire [3:0] grant;
    assign grant[0] = eligible[0];
    assign grant[1] = eligible[1] & ~eligible[0];
    assign grant[2] = eligible[2] & ~|eligible[1:0];
    assign grant[3] = eligible[3] & ~|eligible[2:0];

    wire granted = |grant;

    reg       grant_write;
    reg [5:0] grant_addr;

    always @(*) begin
        grant_write = 1'b0;
        grant_addr  = walk_addr;
        if (grant[1]) begin
            grant_write = spi_we & ~spi_save;
            grant_addr  = spi_addr;
        end else if (grant[2]) begin
            grant_addr  = upd_addr;
        end else if (grant[3]) begin
            grant_write = eng_we;
            grant_addr  = eng_addr;
        end
    end

    assign ram_din = stage_command[3] ? eng_wdata : spi_wdata;

    assign walk_ack = stage_capture[0];
    assign spi_ack  = stage_capture[1] & ~save_capture;
    assign upd_ack  = stage_capture[2];
    assign eng_ack  = stage_capture[3];

    assign busy = |in_flight;

    assign saved_valid = save_capture;
    assign saved_channel    = spi_addr[5:2];
    assign saved_covariance = spi_addr[0];

    // grant pipeline
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            in_flight         <= 4'd0;
            stage_command     <= 4'd0;
            stage_output      <= 4'd0;
            stage_capture     <= 4'd0;
            read_pending      <= 1'b0;
            save_command      <= 1'b0;
            save_output       <= 1'b0;
            save_capture      <= 1'b0;
            spi_saved         <= 1'b0;
            ram_men           <= 1'b0;
            ram_wen           <= 1'b0;
            ram_ren           <= 1'b0;
        end else begin
            in_flight         <= (in_flight | grant) & ~stage_capture;
            stage_command     <= grant;
            stage_output      <= stage_command;
            stage_capture     <= stage_output;
            read_pending      <= ram_men & ram_ren;
            save_command      <= grant[1] & spi_save;
            save_output       <= save_command;
            save_capture      <= save_output;
            ram_men           <= granted;
            ram_wen           <= granted & grant_write;
            ram_ren           <= granted & ~grant_write;
            if (save_capture)
                spi_saved <= 1'b1;
            else if (spi_ack)
                spi_saved <= 1'b0;
        end
    end

    // SRAM-side address and capture registers
    always @(posedge clk) begin
        if (granted)
            ram_addr <= grant_addr;
    end

    // The read gate hangs from the ungated clock like the unit gate. A read always lands
    // on an edge that the unit gate passes, because busy holds its enable high.
    wire read_clk;

    clock_gate u_read_gate (
        .clk         (root_clk),
        .enable      (read_pending),
        .test_enable (test_mode),
        .gclk        (read_clk)
    );

    always @(posedge read_clk) begin
        read_data <= ram_dout;
    end

endmodule

`default_nettype wire
