`default_nettype none

module sram_512x32 (
    input  wire        clk,
    input  wire        men,
    input  wire        wen,
    input  wire        ren,
    input  wire [8:0]  addr,
    input  wire [31:0] din,
    output wire [31:0] dout,
    input  wire        bist_en,
    input  wire        bist_men,
    input  wire        bist_wen,
    input  wire        bist_ren,
    input  wire [8:0]  bist_addr,
    input  wire        bist_bg,
    input  wire        bist_cmp,
    input  wire        bist_clear,
    output wire        bist_fail
);

    wire [31:0] bist_din;

    RM_IHPSG13_1P_512x32_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (men),
        .A_WEN       (wen),
        .A_REN       (ren),
        .A_ADDR      (addr),
        .A_DIN       (din),
        .A_DLY       (1'b1),
        .A_DOUT      (dout),
        .A_BM        ({32{1'b1}}),
        .A_BIST_CLK  (clk),
        .A_BIST_EN   (bist_en),
        .A_BIST_MEN  (bist_men),
        .A_BIST_WEN  (bist_wen),
        .A_BIST_REN  (bist_ren),
        .A_BIST_ADDR (bist_addr),
        .A_BIST_DIN  (bist_din),
        .A_BIST_BM   ({32{1'b1}})
    );

    mbist_collar #(
        .WIDTH (32)
    ) u_collar (
        .clk        (clk),
        .dout       (dout),
        .bist_bg    (bist_bg),
        .bist_cmp   (bist_cmp),
        .bist_clear (bist_clear),
        .bist_din   (bist_din),
        .bist_fail  (bist_fail)
    );

endmodule

`default_nettype wire
