`timescale 1ns/1ps

// Yosys builds no model from the statetable in this cell's Liberty view, so
// the latch is written out here. GATE or SCE is taken while CLK is low and
// held while it is high.
module sg13g2_slgcp_1 (
    input  wire GATE,
    input  wire SCE,
    input  wire CLK,
    output wire GCLK
);

    reg enable_latched;

    always_latch
        if (!CLK)
            enable_latched = GATE | SCE;

    assign GCLK = CLK & enable_latched;

endmodule
