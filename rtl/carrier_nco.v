`default_nettype none

module carrier_nco (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        start,
    input  wire [23:0] start_step,
    input  wire        advance,
    output wire [2:0]  phase
);

    reg [23:0] phase_acc;
    reg [23:0] step;

    assign phase = phase_acc[23:21];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            phase_acc <= 24'd0;
            step      <= 24'd0;
        end else if (start) begin
            phase_acc <= 24'd0;
            step      <= start_step;
        end else if (advance) begin
            phase_acc <= phase_acc + step;
        end
    end

endmodule

`default_nettype wire
