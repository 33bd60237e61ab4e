module mer_correlator (
    input         clk,
    input         rst_n,
    input  [12:0] y0,
    input  [12:0] y1,
    input         shot_start,
    input  [15:0] shot_code,
    output [17:0] correlation0,
    output [17:0] correlation1
);

    // the last eight pairs, oldest in the low bits
    reg [207:0] pair_history;
    reg [5:0]   start_delay;
    reg [15:0]  code;
    reg [4:0]   zero_chips;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pair_history <= 208'd0;
        end else begin
            pair_history <= {y1, y0, pair_history[207:26]};
        end
    end

    // the terms of pair t are formed in cycle t + 10 and must use the code
    // of the latest shot that started by cycle t. shot_start arrives three
    // cycles after the shot started, so the new code is taken six cycles
    // later.
    wire [4:0] zero_count;

    assign zero_count = {4'd0, !shot_code[0]} + {4'd0, !shot_code[1]} + {4'd0, !shot_code[2]} +
                        {4'd0, !shot_code[3]} + {4'd0, !shot_code[4]} + {4'd0, !shot_code[5]} +
                        {4'd0, !shot_code[6]} + {4'd0, !shot_code[7]} + {4'd0, !shot_code[8]} +
                        {4'd0, !shot_code[9]} + {4'd0, !shot_code[10]} + {4'd0, !shot_code[11]} +
                        {4'd0, !shot_code[12]} + {4'd0, !shot_code[13]} + {4'd0, !shot_code[14]} +
                        {4'd0, !shot_code[15]};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            start_delay <= 6'd0;
            code <= 16'd0;
            zero_chips <= 5'd16;
        end else begin
            start_delay <= {start_delay[4:0], shot_start};
            if (start_delay[5]) begin
                code <= shot_code;
                zero_chips <= zero_count;
            end
        end
    end

    // samples 2t to 2t + 16, oldest first
    wire [220:0] samples;

    assign samples = {y0, pair_history};

    // a chip of 0 subtracts its sample as ~y + 1. Each 13-bit term is
    // offset by 4096 (sign bit inverted) to make it unsigned; the sixteen
    // offsets and the +1 of every zero chip go into one constant row.
    wire [17:0] constant_row;

    assign constant_row = 18'h30000 + {13'd0, zero_chips};

    genvar phase;
    genvar chip;
    generate
        for (phase = 0; phase < 2; phase = phase + 1) begin : output_phase
            wire [287:0] rows;
            wire [17:0]  sum;

            for (chip = 0; chip < 16; chip = chip + 1) begin : term
                wire [12:0] sample;
                wire        negate;

                assign sample = samples[13*(chip+phase)+12:13*(chip+phase)];
                assign negate = !code[15-chip];
                assign rows[18*chip+17:18*chip] = {5'd0, !(sample[12] ^ negate), sample[11:0] ^ {12{negate}}};
            end

            mer_correlation_sum u_sum (
                .clk(clk),
                .rst_n(rst_n),
                .rows({constant_row, rows}),
                .sum(sum)
            );

            if (phase == 0) begin : even
                assign correlation0 = sum;
            end else begin : odd
                assign correlation1 = sum;
            end
        end
    endgenerate

endmodule
