module mer_divider (
    input         clk,
    input         rst_n,
    input  [12:0] previous,
    input  [12:0] current,
    input  [11:0] level,
    input         rising,
    output [4:0]  quotient
);

    // operands of a rising or a falling crossing, both positive
    wire [12:0] level_value = {1'b0, level};
    wire [12:0] numerator_high = rising ? level_value : previous;
    wire [12:0] numerator_low = rising ? previous : level_value;
    wire [12:0] denominator_high = rising ? current : previous;
    wire [12:0] denominator_low = rising ? previous : current;
    wire [12:0] numerator = numerator_high - numerator_low;
    wire [12:0] denominator = denominator_high - denominator_low;

    // a rising crossing that meets the level exactly has the quotient 16
    wire exact = current == level_value;

    reg [12:0] operand_numerator;
    reg [12:0] operand_denominator;
    reg        operand_exact;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            operand_numerator <= 13'd0;
            operand_denominator <= 13'd0;
            operand_exact <= 1'b0;
        end else begin
            operand_numerator <= numerator;
            operand_denominator <= denominator;
            operand_exact <= exact;
        end
    end

    // quotient bits 3 and 2
    wire [13:0] partial3 = {operand_numerator, 1'b0};
    wire [14:0] trial3 = {1'b0, partial3} - {2'b00, operand_denominator};
    wire bit3 = ~trial3[14];
    wire [12:0] remainder3 = bit3 ? trial3[12:0] : partial3[12:0];

    wire [13:0] partial2 = {remainder3, 1'b0};
    wire [14:0] trial2 = {1'b0, partial2} - {2'b00, operand_denominator};
    wire bit2 = ~trial2[14];
    wire [12:0] remainder2 = bit2 ? trial2[12:0] : partial2[12:0];

    reg [12:0] stage_remainder;
    reg [12:0] stage_denominator;
    reg [1:0]  stage_bits;
    reg        stage_exact;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage_remainder <= 13'd0;
            stage_denominator <= 13'd0;
            stage_bits <= 2'd0;
            stage_exact <= 1'b0;
        end else begin
            stage_remainder <= remainder2;
            stage_denominator <= operand_denominator;
            stage_bits <= {bit3, bit2};
            stage_exact <= operand_exact;
        end
    end

    // quotient bits 1 and 0
    wire [13:0] partial1 = {stage_remainder, 1'b0};
    wire [14:0] trial1 = {1'b0, partial1} - {2'b00, stage_denominator};
    wire bit1 = ~trial1[14];
    wire [12:0] remainder1 = bit1 ? trial1[12:0] : partial1[12:0];

    wire [13:0] partial0 = {remainder1, 1'b0};
    wire [14:0] trial0 = {1'b0, partial0} - {2'b00, stage_denominator};
    wire bit0 = ~trial0[14];

    reg [4:0] quotient_register;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            quotient_register <= 5'd0;
        end else if (stage_exact) begin
            quotient_register <= 5'd16;
        end else begin
            quotient_register <= {1'b0, stage_bits, bit1, bit0};
        end
    end

    assign quotient = quotient_register;

endmodule
