`default_nettype none

module sample_capture (
    input  wire        clk_sample,
    input  wire        rst_sample_n,
    input  wire        clk_core,
    input  wire        rst_core_n,
    input  wire        test_mode,
    input  wire [1:0]  sample_i,
    input  wire [1:0]  sample_q,
    output reg  [63:0] word,
    output reg         word_valid
);

    // pad register
    reg [3:0] pad_sample;
    reg       pad_loaded;

    always @(posedge clk_sample or negedge rst_sample_n) begin
        if (!rst_sample_n) begin
            pad_sample <= 4'd0;
            pad_loaded <= 1'b0;
        end else begin
            pad_sample <= {sample_q, sample_i};
            pad_loaded <= 1'b1;
        end
    end

    // word assembly, oldest sample ends up in the low nibble
    reg [63:4] assembly;
    reg [3:0]  sample_count;
    reg        hold_load;
    reg        hold_toggle;

    always @(posedge clk_sample or negedge rst_sample_n) begin
        if (!rst_sample_n) begin
            assembly     <= 60'd0;
            sample_count <= 4'd0;
            hold_load    <= 1'b0;
            hold_toggle  <= 1'b0;
        end else begin
            assembly  <= {pad_sample, assembly[63:8]};
            hold_load <= pad_loaded && (sample_count == 4'd14);
            if (pad_loaded)
                sample_count <= sample_count + 4'd1;
            if (hold_load)
                hold_toggle <= ~hold_toggle;
        end
    end

    // hold register, clocked once per word
    wire       hold_clk;
    reg [63:0] hold_word;

    clock_gate u_hold_gate (
        .clk         (clk_sample),
        .enable      (hold_load),
        .test_enable (test_mode),
        .gclk        (hold_clk)
    );

    always @(posedge hold_clk or negedge rst_sample_n) begin
        if (!rst_sample_n)
            hold_word <= 64'd0;
        else
            hold_word <= {pad_sample, assembly[63:4]};
    end

    // crossing into clk_core
    // hold_word is left untouched for 16 sample clocks after the toggle
    // flips, so it is sampled here without its own synchronizer
    wire toggle_synced;
    reg  toggle_seen;
    reg  word_load;

    sync_2ff u_toggle_sync (
        .clk   (clk_core),
        .rst_n (rst_core_n),
        .d     (hold_toggle),
        .q     (toggle_synced)
    );

    always @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            toggle_seen <= 1'b0;
            word_load   <= 1'b0;
            word_valid  <= 1'b0;
        end else begin
            toggle_seen <= toggle_synced;
            word_load   <= toggle_synced ^ toggle_seen;
            word_valid  <= word_load;
        end
    end

    wire word_clk;

    clock_gate u_word_gate (
        .clk         (clk_core),
        .enable      (word_load),
        .test_enable (test_mode),
        .gclk        (word_clk)
    );

    always @(posedge word_clk or negedge rst_core_n) begin
        if (!rst_core_n)
            word <= 64'd0;
        else
            word <= hold_word;
    end

endmodule

`default_nettype wire
