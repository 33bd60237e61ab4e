module mer_right_shifter #(
    parameter WIDTH = 16
) (
    input  [WIDTH-1:0] value,
    input              fill,
    input  [3:0]       amount,
    output [WIDTH-1:0] shifted
);

    // logarithmic stages by 1, 2, 4 and 8
    wire [WIDTH-1:0] stage [0:4];

    assign stage[0] = value;

    genvar level;
    genvar bit_index;
    generate
        for (level = 0; level < 4; level = level + 1) begin : shift_level
            for (bit_index = 0; bit_index < WIDTH; bit_index = bit_index + 1) begin : shift_bit
                if (bit_index + (1 << level) < WIDTH) begin : inner
                    assign stage[level+1][bit_index] =
                        amount[level] ? stage[level][bit_index+(1<<level)] : stage[level][bit_index];
                end else begin : outer
                    assign stage[level+1][bit_index] =
                        amount[level] ? fill : stage[level][bit_index];
                end
            end
        end
    endgenerate

    assign shifted = stage[4];

endmodule
