module mer_prefix_adder #(
    parameter WIDTH = 16
) (
    input  [WIDTH-1:0] a,
    input  [WIDTH-1:0] b,
    input              carry_in,
    output [WIDTH-1:0] sum,
    output             carry_out
);

    function integer level_count;
        input integer width;
        integer span;
        begin
            level_count = 0;
            for (span = 1; span < width; span = span * 2) begin
                level_count = level_count + 1;
            end
        end
    endfunction

    localparam LEVELS = level_count(WIDTH);

    // group generate and propagate after each Kogge-Stone level
    wire [WIDTH*(LEVELS+1)-1:0] generate_level;
    wire [WIDTH*(LEVELS+1)-1:0] propagate_level;
    wire [WIDTH-1:0]            half_sum;
    wire [WIDTH:0]              carry;

    assign half_sum = a ^ b;
    assign generate_level[WIDTH-1:0] = a & b;
    assign propagate_level[WIDTH-1:0] = half_sum;

    genvar level;
    genvar bit_index;
    generate
        for (level = 0; level < LEVELS; level = level + 1) begin : prefix_level
            for (bit_index = 0; bit_index < WIDTH; bit_index = bit_index + 1) begin : prefix_cell
                if (bit_index >= (1 << level)) begin : combine
                    assign generate_level[(level+1)*WIDTH+bit_index] =
                        generate_level[level*WIDTH+bit_index] |
                        (propagate_level[level*WIDTH+bit_index] & generate_level[level*WIDTH+bit_index-(1<<level)]);
                    assign propagate_level[(level+1)*WIDTH+bit_index] =
                        propagate_level[level*WIDTH+bit_index] & propagate_level[level*WIDTH+bit_index-(1<<level)];
                end else begin : pass
                    assign generate_level[(level+1)*WIDTH+bit_index] = generate_level[level*WIDTH+bit_index];
                    assign propagate_level[(level+1)*WIDTH+bit_index] = propagate_level[level*WIDTH+bit_index];
                end
            end
        end

        // the carry-in joins after the tree, so a late carry-in costs one gate
        assign carry[0] = carry_in;
        for (bit_index = 0; bit_index < WIDTH; bit_index = bit_index + 1) begin : carry_cell
            assign carry[bit_index+1] =
                generate_level[LEVELS*WIDTH+bit_index] |
                (propagate_level[LEVELS*WIDTH+bit_index] & carry_in);
        end
    endgenerate

    assign sum = half_sum ^ carry[WIDTH-1:0];
    assign carry_out = carry[WIDTH];

endmodule
