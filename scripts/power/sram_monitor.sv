`timescale 1ns/1ps

import "DPI-C" function int power_sram_register(input string path);
import "DPI-C" function void power_sram_level(input int id, input bit enabled, input bit write);
import "DPI-C" function void power_sram_access(input int id, input bit write);

// Reports the enable level of a macro and every enabled clock edge to the
// activity harness. Either port counts as enabled, so a BIST access while
// idle is caught as well.
module sram_monitor (
    input wire clk,
    input wire men,
    input wire wen,
    input wire bist_clk,
    input wire bist_en,
    input wire bist_men,
    input wire bist_wen
);

    int id;
    wire enabled = men | (bist_en & bist_men);
    wire write = bist_en ? bist_wen : wen;

    initial
        id = power_sram_register($sformatf("%m"));

    always @(enabled or write)
        power_sram_level(id, enabled, write);

    // A level that never changes after time 0 raises no event above, so it is
    // sent again at every clock edge.
    always @(posedge clk) begin
        power_sram_level(id, enabled, write);
        if (!bist_en && men)
            power_sram_access(id, wen);
    end

    always @(posedge bist_clk)
        if (bist_en && bist_men)
            power_sram_access(id, bist_wen);

endmodule

bind RM_IHPSG13_1P_512x64_c2_bm_bist sram_monitor u_power_monitor (
    .clk(A_CLK), .men(A_MEN), .wen(A_WEN),
    .bist_clk(A_BIST_CLK), .bist_en(A_BIST_EN), .bist_men(A_BIST_MEN), .bist_wen(A_BIST_WEN));

bind RM_IHPSG13_1P_512x32_c2_bm_bist sram_monitor u_power_monitor (
    .clk(A_CLK), .men(A_MEN), .wen(A_WEN),
    .bist_clk(A_BIST_CLK), .bist_en(A_BIST_EN), .bist_men(A_BIST_MEN), .bist_wen(A_BIST_WEN));

bind RM_IHPSG13_1P_64x64_c2_bm_bist sram_monitor u_power_monitor (
    .clk(A_CLK), .men(A_MEN), .wen(A_WEN),
    .bist_clk(A_BIST_CLK), .bist_en(A_BIST_EN), .bist_men(A_BIST_MEN), .bist_wen(A_BIST_WEN));
