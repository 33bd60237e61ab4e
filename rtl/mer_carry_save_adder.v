module mer_carry_save_adder #(
    parameter WIDTH = 16
) (
    input  [WIDTH-1:0] a,
    input  [WIDTH-1:0] b,
    input  [WIDTH-1:0] c,
    output [WIDTH-1:0] sum,
    output [WIDTH-1:0] carry
);

    wire [WIDTH-1:0] half_sum;

    // carry is not shifted: bit i has the weight of bit i + 1
    assign half_sum = a ^ b;
    assign sum = half_sum ^ c;
    assign carry = (a & b) | (half_sum & c);

endmodule
