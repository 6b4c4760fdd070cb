`default_nettype none

module mbist_collar #(
    parameter WIDTH = 64
) (
    input  wire             clk,
    input  wire [WIDTH-1:0] dout,
    input  wire             bist_bg,
    input  wire             bist_cmp,
    input  wire             bist_clear,
    output wire [WIDTH-1:0] bist_din,
    output wire             bist_fail
);

    localparam GROUPS = WIDTH / 4;

    // no reset on these memory-side registers, mbist clears the sticky
    // flag with bist_clear before every run and reads it only at the end
    reg               background;
    reg               expected;
    reg [GROUPS-1:0]  group_mismatch;
    reg               compare;
    reg               fail_sticky;

    // mbist sends bist_bg a cycle early, this register lines it up with the bus
    always @(posedge clk) begin
        background <= bist_bg;
        expected   <= background;
    end

    assign bist_din = {WIDTH{background}};

    // dout arrives late in the cycle, so only a 4-bit reduction sits
    // between the macro pins and the first register
    genvar group;
    generate
        for (group = 0; group < GROUPS; group = group + 1) begin : g_group
            always @(posedge clk) begin
                group_mismatch[group] <= |(dout[4*group+3:4*group] ^ {4{expected}});
            end
        end
    endgenerate

    always @(posedge clk) begin
        compare <= bist_cmp;
    end

    // sticky fail
    always @(posedge clk) begin
        if (bist_clear)
            fail_sticky <= 1'b0;
        else if (compare && (|group_mismatch))
            fail_sticky <= 1'b1;
    end

    assign bist_fail = fail_sticky;

endmodule

`default_nettype wire
