module mer_correlation_sum (
    input          clk,
    input          rst_n,
    input  [305:0] rows,
    output [17:0]  sum
);

    // seventeen rows of 18 bits, summed modulo 2^18 by a carry-save tree:
    // five levels, a register, one level and the final adder

    reg [17:0] stage_a;
    reg [17:0] stage_b;
    reg [17:0] stage_c;
    reg [17:0] total;

    // level 1: 17 rows to 12
    wire [17:0] level1_sum [0:4];
    wire [17:0] level1_carry [0:4];

    genvar group;
    generate
        for (group = 0; group < 5; group = group + 1) begin : level1
            mer_carry_save_adder #(
                .WIDTH(18)
            ) u_compress (
                .a(rows[54*group+17:54*group]),
                .b(rows[54*group+35:54*group+18]),
                .c(rows[54*group+53:54*group+36]),
                .sum(level1_sum[group]),
                .carry(level1_carry[group])
            );
        end
    endgenerate

    // level 2: 12 to 8
    wire [17:0] level2_sum [0:3];
    wire [17:0] level2_carry [0:3];

    mer_carry_save_adder #(
        .WIDTH(18)
    ) u_level2a (
        .a(level1_sum[0]),
        .b({level1_carry[0][16:0], 1'b0}),
        .c(level1_sum[1]),
        .sum(level2_sum[0]),
        .carry(level2_carry[0])
    );

    mer_carry_save_adder #(
        .WIDTH(18)
    ) u_level2b (
        .a({level1_carry[1][16:0], 1'b0}),
        .b(level1_sum[2]),
        .c({level1_carry[2][16:0], 1'b0}),
        .sum(level2_sum[1]),
        .carry(level2_carry[1])
    );

    mer_carry_save_adder #(
        .WIDTH(18)
    ) u_level2c (
        .a(level1_sum[3]),
        .b({level1_carry[3][16:0], 1'b0}),
        .c(level1_sum[4]),
        .sum(level2_sum[2]),
        .carry(level2_carry[2])
    );

    mer_carry_save_adder #(
        .WIDTH(18)
    ) u_level2d (
        .a({level1_carry[4][16:0], 1'b0}),
        .b(rows[287:270]),
        .c(rows[305:288]),
        .sum(level2_sum[3]),
        .carry(level2_carry[3])
    );

    // level 3: 8 to 6
    wire [17:0] level3_sum [0:1];
    wire [17:0] level3_carry [0:1];

    mer_carry_save_adder #(
        .WIDTH(18)
    ) u_level3a (
        .a(level2_sum[0]),
        .b({level2_carry[0][16:0], 1'b0}),
        .c(level2_sum[1]),
        .sum(level3_sum[0]),
        .carry(level3_carry[0])
    );

    mer_carry_save_adder #(
        .WIDTH(18)
    ) u_level3b (
        .a({level2_carry[1][16:0], 1'b0}),
        .b(level2_sum[2]),
        .c({level2_carry[2][16:0], 1'b0}),
        .sum(level3_sum[1]),
        .carry(level3_carry[1])
    );

    // level 4: 6 to 4
    wire [17:0] level4_sum [0:1];
    wire [17:0] level4_carry [0:1];

    mer_carry_save_adder #(
        .WIDTH(18)
    ) u_level4a (
        .a(level3_sum[0]),
        .b({level3_carry[0][16:0], 1'b0}),
        .c(level3_sum[1]),
        .sum(level4_sum[0]),
        .carry(level4_carry[0])
    );

    mer_carry_save_adder #(
        .WIDTH(18)
    ) u_level4b (
        .a({level3_carry[1][16:0], 1'b0}),
        .b(level2_sum[3]),
        .c({level2_carry[3][16:0], 1'b0}),
        .sum(level4_sum[1]),
        .carry(level4_carry[1])
    );

    // level 5: 4 to 3
    wire [17:0] level5_sum;
    wire [17:0] level5_carry;

    mer_carry_save_adder #(
        .WIDTH(18)
    ) u_level5 (
        .a(level4_sum[0]),
        .b({level4_carry[0][16:0], 1'b0}),
        .c(level4_sum[1]),
        .sum(level5_sum),
        .carry(level5_carry)
    );

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage_a <= 18'd0;
            stage_b <= 18'd0;
            stage_c <= 18'd0;
        end else begin
            stage_a <= level5_sum;
            stage_b <= {level5_carry[16:0], 1'b0};
            stage_c <= {level4_carry[1][16:0], 1'b0};
        end
    end

    // level 6 and the final adder
    wire [17:0] level6_sum;
    wire [17:0] level6_carry;
    wire [17:0] total_next;
    wire        unused_carry;

    mer_carry_save_adder #(
        .WIDTH(18)
    ) u_level6 (
        .a(stage_a),
        .b(stage_b),
        .c(stage_c),
        .sum(level6_sum),
        .carry(level6_carry)
    );

    mer_prefix_adder #(
        .WIDTH(18)
    ) u_final (
        .a(level6_sum),
        .b({level6_carry[16:0], 1'b0}),
        .carry_in(1'b0),
        .sum(total_next),
        .carry_out(unused_carry)
    );

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            total <= 18'd0;
        end else begin
            total <= total_next;
        end
    end

    assign sum = total;

endmodule
