`default_nettype none

module mbist (
    input  wire       clk,
    input  wire       rst_n,
    input  wire       test_mode,
    input  wire       start,
    output reg        busy,
    output reg        done,
    output reg        pass,
    output reg  [8:0] fail,
    output reg        bist_en,
    output reg        bist_men,
    output reg        bist_wen,
    output reg        bist_ren,
    output reg  [8:0] bist_addr,
    output reg        bist_bg,
    output reg        bist_cmp,
    output reg        bist_clear,
    input  wire [8:0] bist_fail
);

    localparam IDLE  = 3'd0;
    localparam ENTER = 3'd1;
    localparam MARCH = 3'd2;
    localparam EXIT  = 3'd3;
    localparam LEAVE = 3'd4;
    localparam DRAIN = 3'd5;

    // march c- elements
    localparam UP_W0     = 3'd0;
    localparam UP_R0W1   = 3'd1;
    localparam UP_R1W0   = 3'd2;
    localparam DOWN_R0W1 = 3'd3;
    localparam DOWN_R1W0 = 3'd4;
    localparam UP_R0     = 3'd5;

    reg [2:0] state;
    reg [2:0] element;
    reg [8:0] address;
    reg       phase;
    reg [1:0] drain_count;

    wire descending   = (element == DOWN_R0W1) || (element == DOWN_R1W0);
    wire single_op    = (element == UP_W0) || (element == UP_R0);
    wire last_address = descending ? (address == 9'd0) : (address == 9'd511);
    wire element_end  = last_address && (single_op || phase);
    wire read_op      = (element == UP_R0) || ((element != UP_W0) && !phase);

    // value written, or value expected by a read
    reg op_data;

    always @(*) begin
        case (element)
            UP_W0:     op_data = 1'b0;
            UP_R0W1:   op_data = phase;
            UP_R1W0:   op_data = !phase;
            DOWN_R0W1: op_data = phase;
            DOWN_R1W0: op_data = !phase;
            default:   op_data = 1'b0;
        endcase
    end

    // the sequencer and the bus run only while busy
    wire bist_clk;

    clock_gate u_bist_gate (
        .clk         (clk),
        .enable      (busy),
        .test_enable (test_mode),
        .gclk        (bist_clk)
    );

    // sequencer
    always @(posedge bist_clk or negedge rst_n) begin
        if (!rst_n) begin
            state       <= IDLE;
            element     <= UP_W0;
            address     <= 9'd0;
            phase       <= 1'b0;
            drain_count <= 2'd0;
        end else begin
            case (state)
                IDLE: begin
                    if (busy)
                        state <= ENTER;
                end
                ENTER: begin
                    state   <= MARCH;
                    element <= UP_W0;
                    address <= 9'd0;
                    phase   <= 1'b0;
                end
                MARCH: begin
                    if (!single_op)
                        phase <= !phase;
                    if (element_end) begin
                        if (element == UP_R0) begin
                            state <= EXIT;
                        end else begin
                            element <= element + 3'd1;
                            address <= (element == UP_R1W0 || element == DOWN_R0W1) ? 9'd511 : 9'd0;
                        end
                    end else if (single_op || phase) begin
                        address <= descending ? address - 9'd1 : address + 9'd1;
                    end
                end
                EXIT: begin
                    state <= LEAVE;
                end
                LEAVE: begin
                    state       <= DRAIN;
                    drain_count <= 2'd0;
                end
                DRAIN: begin
                    drain_count <= drain_count + 2'd1;
                    if (drain_count == 2'd2)
                        state <= IDLE;
                end
                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

    // issue stage
    // the collars register bist_bg once more, so the background is sent
    // one cycle ahead of the address and control it belongs to
    reg       issue_en;
    reg       issue_men;
    reg       issue_wen;
    reg       issue_ren;
    reg [8:0] issue_addr;
    reg       issue_clear;

    wire marching = (state == MARCH);

    always @(posedge bist_clk or negedge rst_n) begin
        if (!rst_n) begin
            issue_en    <= 1'b0;
            issue_men   <= 1'b0;
            issue_wen   <= 1'b0;
            issue_ren   <= 1'b0;
            issue_addr  <= 9'd0;
            issue_clear <= 1'b0;
            bist_bg     <= 1'b0;
        end else begin
            issue_en    <= (state == ENTER) || marching || (state == EXIT);
            issue_men   <= marching;
            issue_wen   <= marching && !read_op;
            issue_ren   <= marching && read_op;
            issue_addr  <= address;
            issue_clear <= (state == ENTER);
            bist_bg     <= marching && op_data;
        end
    end

    // bus stage
    always @(posedge bist_clk or negedge rst_n) begin
        if (!rst_n) begin
            bist_en    <= 1'b0;
            bist_men   <= 1'b0;
            bist_wen   <= 1'b0;
            bist_ren   <= 1'b0;
            bist_addr  <= 9'd0;
            bist_clear <= 1'b0;
            bist_cmp   <= 1'b0;
        end else begin
            bist_en    <= issue_en;
            bist_men   <= issue_men;
            bist_wen   <= issue_wen;
            bist_ren   <= issue_ren;
            bist_addr  <= issue_addr;
            bist_clear <= issue_clear;
            bist_cmp   <= bist_men && bist_ren;
        end
    end

    // status
    wire finishing = (state == DRAIN) && (drain_count == 2'd2);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            busy <= 1'b0;
            done <= 1'b0;
            pass <= 1'b0;
            fail <= 9'd0;
        end else begin
            done <= finishing;
            if (start && !busy)
                busy <= 1'b1;
            else if (finishing)
                busy <= 1'b0;
            if (finishing) begin
                fail <= bist_fail;
                pass <= (bist_fail == 9'd0);
            end
        end
    end

endmodule

`default_nettype wire
