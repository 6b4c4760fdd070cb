`default_nettype none

module reset_sync (
    input  wire clk,
    input  wire rst_pad_n,
    input  wire test_mode,
    output wire rst_n
);

    reg release_stage1;
    reg release_stage2;

    always @(posedge clk or negedge rst_pad_n) begin
        if (!rst_pad_n) begin
            release_stage1 <= 1'b0;
            release_stage2 <= 1'b0;
        end else begin
            release_stage1 <= 1'b1;
            release_stage2 <= release_stage1;
        end
    end

    // in test mode the pad drives the reset tree directly, so scan shift
    // through these two flops can never assert a reset
    assign rst_n = test_mode ? rst_pad_n : release_stage2;

endmodule

`default_nettype wire
