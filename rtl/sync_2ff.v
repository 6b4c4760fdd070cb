`default_nettype none

module sync_2ff (
    input  wire clk,
    input  wire rst_n,
    input  wire d,
    output wire q
);

    reg sync_stage1;
    reg sync_stage2;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sync_stage1 <= 1'b0;
            sync_stage2 <= 1'b0;
        end else begin
            sync_stage1 <= d;
            sync_stage2 <= sync_stage1;
        end
    end

    assign q = sync_stage2;

endmodule

`default_nettype wire
