`default_nettype none

module mix_tree (
    input  wire              clk,
    input  wire              rst_n,
    input  wire [63:0]       word,
    input  wire              chip_now,
    input  wire              chip_next,
    input  wire [15:0]       use_next,
    output reg  signed [5:0] si_half,
    output reg  signed [5:0] sq_half
);

    // chip wipe-off per sample
    // a mixed sample in {-3, -1, +1, +3} is carried as the level (value + 3) / 2 in 0..3,
    // so the tree adds small unsigned numbers and the offset of 16 x 3 is removed once at the end
    wire [31:0] level_i;
    wire [31:0] level_q;

    genvar sample;
    generate
        for (sample = 0; sample < 16; sample = sample + 1) begin : g_sample
            wire chip       = use_next[sample] ? chip_next : chip_now;
            wire negative_i = word[4*sample+1] ^ chip;
            wire negative_q = word[4*sample+3] ^ chip;

            assign level_i[2*sample+1:2*sample] = {~negative_i, word[4*sample] ^ negative_i};
            assign level_q[2*sample+1:2*sample] = {~negative_q, word[4*sample+2] ^ negative_q};
        end
    endgenerate

    // sums of four samples
    wire [15:0] group_sum_i;
    wire [15:0] group_sum_q;

    genvar group;
    generate
        for (group = 0; group < 4; group = group + 1) begin : g_group
            assign group_sum_i[4*group+3:4*group] = {2'b00, level_i[8*group+1:8*group]}
                                                  + {2'b00, level_i[8*group+3:8*group+2]}
                                                  + {2'b00, level_i[8*group+5:8*group+4]}
                                                  + {2'b00, level_i[8*group+7:8*group+6]};
            assign group_sum_q[4*group+3:4*group] = {2'b00, level_q[8*group+1:8*group]}
                                                  + {2'b00, level_q[8*group+3:8*group+2]}
                                                  + {2'b00, level_q[8*group+5:8*group+4]}
                                                  + {2'b00, level_q[8*group+7:8*group+6]};
        end
    endgenerate

    reg [15:0] group_i;
    reg [15:0] group_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            group_i <= 16'd0;
            group_q <= 16'd0;
        end else begin
            group_i <= group_sum_i;
            group_q <= group_sum_q;
        end
    end

    // word sums
    // a sum of 16 odd samples is even, so SI and SQ leave the tree halved (SI / 2 = total - 24)
    wire [5:0] total_i = {2'b00, group_i[3:0]} + {2'b00, group_i[7:4]} + {2'b00, group_i[11:8]} + {2'b00, group_i[15:12]};
    wire [5:0] total_q = {2'b00, group_q[3:0]} + {2'b00, group_q[7:4]} + {2'b00, group_q[11:8]} + {2'b00, group_q[15:12]};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            si_half <= 6'sd0;
            sq_half <= 6'sd0;
        end else begin
            si_half <= total_i - 6'd24;
            sq_half <= total_q - 6'd24;
        end
    end

endmodule

`default_nettype wire
