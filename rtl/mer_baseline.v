module mer_baseline (
    input         clk,
    input         rst_n,
    input         running,
    input  [23:0] adc_pair,
    input  [3:0]  k,
    input  [3:0]  m,
    input  [11:0] level,
    input  [7:0]  holdoff,
    input  [11:0] maxlen,
    input  [11:0] strong_level,
    input  [7:0]  gain,
    output [12:0] y0,
    output [12:0] y1,
    output        freeze,
    output        strong_pair
);

    // run phase of the pair in the input register
    localparam IDLE = 2'd0;
    localparam FIRST = 2'd1;
    localparam SECOND = 2'd2;
    localparam CORRECTED = 2'd3;

    reg [23:0] pair;
    reg [1:0]  phase;
    reg [3:0]  shift_code;
    reg [3:0]  shift_code_n;
    reg [11:0] carry_weight;
    reg [12:0] carry_step;
    reg [13:0] correction;
    reg [12:0] y0_value;
    reg [12:0] y1_value;
    reg        y_active;
    reg [12:0] sum_delay1;
    reg [12:0] sum_delay2;
    reg [25:0] base;
    reg        base_carry;
    reg [25:0] base_copy_n;
    reg        base_carry_copy_n;

    wire [23:0] tail;
    wire        tail_carry;
    wire        freeze_flag;

    // the baseline B is kept as base + base_carry * 4096: the carry out of
    // the low 12 bits is stored instead of added, so the loop needs only
    // 12- and 14-bit carry-propagate adders. base is signed and may drop to
    // -4096 while base_carry is set. The undershoot U is kept the same way.

    // input register and run phase
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pair <= 24'd0;
            phase <= IDLE;
        end else begin
            pair <= adc_pair;
            if (!running) begin
                phase <= IDLE;
            end else if (phase != CORRECTED) begin
                phase <= phase + 2'd1;
            end
        end
    end

    // baseline shift clamped to 2 to 12
    wire [3:0] k_clamped;

    assign k_clamped = (k < 4'd2) ? 4'd2 : (k > 4'd12) ? 4'd12 : k;

    // shift_code is k - 2, with an inverted copy for the second shifter to
    // halve the fanout. A pending carry of B or U changes the update by
    // carry_weight = 4096 - 2^(13-k) and carry_step = 2^(13-k).
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            shift_code <= 4'd0;
            shift_code_n <= 4'hf;
            carry_weight <= 12'd0;
            carry_step <= 13'd0;
        end else begin
            shift_code <= k_clamped - 4'd2;
            shift_code_n <= ~(k_clamped - 4'd2);
            carry_weight <= 12'd0 - (12'd2048 >> (k_clamped - 4'd2));
            carry_step <= 13'd2048 >> (k_clamped - 4'd2);
        end
    end

    // correction (B - U + 2048) >>> 12 from the copy of the baseline
    wire [25:0] base_copy;
    wire [25:0] tail_extended;
    wire [25:0] rounding;
    wire [25:0] level_sum;
    wire [25:0] level_carry;
    wire [25:0] level_difference;
    wire        unused_level_carry;

    assign base_copy = ~base_copy_n;
    assign tail_extended = {{2{tail[23]}}, tail};

    // (carry of B - carry of U) * 4096 + 2048
    assign rounding = (!base_carry_copy_n && !tail_carry) ? 26'h0001800 :
                      (!base_carry_copy_n) ? 26'h0000800 :
                      (tail_carry) ? 26'h3fff800 :
                      26'h0000800;

    mer_carry_save_adder #(
        .WIDTH(26)
    ) u_level_compress (
        .a(base_copy),
        .b(~tail_extended),
        .c(rounding),
        .sum(level_sum),
        .carry(level_carry)
    );

    mer_prefix_adder #(
        .WIDTH(26)
    ) u_level_adder (
        .a(level_sum),
        .b({level_carry[24:0], 1'b0}),
        .carry_in(1'b1),
        .sum(level_difference),
        .carry_out(unused_level_carry)
    );

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            correction <= 14'd0;
        end else begin
            correction <= level_difference[25:12];
        end
    end

    // corrected samples
    wire [14:0] residual0;
    wire [14:0] residual1;
    wire [12:0] saturated0;
    wire [12:0] saturated1;

    assign residual0 = {3'd0, pair[11:0]} - {correction[13], correction};
    assign residual1 = {3'd0, pair[23:12]} - {correction[13], correction};
    assign saturated0 = (!residual0[14] && residual0[13:12] != 2'b00) ? 13'h0fff :
                        (residual0[14] && residual0[13:12] != 2'b11) ? 13'h1000 :
                        residual0[12:0];
    assign saturated1 = (!residual1[14] && residual1[13:12] != 2'b00) ? 13'h0fff :
                        (residual1[14] && residual1[13:12] != 2'b11) ? 13'h1000 :
                        residual1[12:0];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            y0_value <= 13'd0;
            y1_value <= 13'd0;
            y_active <= 1'b0;
        end else begin
            y0_value <= (phase == CORRECTED) ? saturated0 : 13'd0;
            y1_value <= (phase == CORRECTED) ? saturated1 : 13'd0;
            y_active <= (phase == CORRECTED);
        end
    end

    // pair sum, delayed to meet its own freeze decision
    wire [12:0] pair_sum;

    assign pair_sum = {1'b0, pair[11:0]} + {1'b0, pair[23:12]};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sum_delay1 <= 13'd0;
            sum_delay2 <= 13'd0;
        end else begin
            sum_delay1 <= pair_sum;
            sum_delay2 <= sum_delay1;
        end
    end

    // loop step one: D = (sum << 12) + 2U - 2B in carry-save form, with
    // the constant 2 at bit 1 completing the negation of 2B. Both vectors
    // carry their sign in their top bit.
    wire [27:0] step_sum;
    wire [27:0] step_carry;

    mer_carry_save_adder #(
        .WIDTH(28)
    ) u_difference (
        .a({3'd0, sum_delay2, 10'd0, 1'b1, 1'b0}),
        .b({{3{tail[23]}}, tail, 1'b0}),
        .c({~base[25], ~base, 1'b0}),
        .sum(step_sum),
        .carry(step_carry)
    );

    // loop step two: both vectors shifted right by k
    wire [24:0] unused_sum_low;
    wire [25:0] shifted_sum;
    wire [25:0] shifted_carry;

    mer_right_shifter #(
        .WIDTH(26)
    ) u_sum_shifter (
        .value(step_sum[27:2]),
        .fill(step_sum[27]),
        .amount(shift_code),
        .shifted(shifted_sum)
    );

    mer_right_shifter #(
        .WIDTH(26)
    ) u_carry_shifter (
        .value(step_carry[26:1]),
        .fill(step_carry[27]),
        .amount(~shift_code_n),
        .shifted(shifted_carry)
    );

    // carry into bit k from the bits that the shift drops; bits 0 and 1
    // of the vectors never generate
    wire [10:0] dropped_carry;

    assign dropped_carry[0] = 1'b0;

    genvar bit_index;
    generate
        for (bit_index = 2; bit_index < 12; bit_index = bit_index + 1) begin : dropped
            assign dropped_carry[bit_index-1] =
                (step_sum[bit_index] & step_carry[bit_index-1]) |
                ((step_sum[bit_index] | step_carry[bit_index-1]) & dropped_carry[bit_index-2]);
        end
    endgenerate

    // loop step three: B + shifted difference + pending-carry term
    wire [12:0] pending_term;
    wire [25:0] merge_sum;
    wire [25:0] merge_carry;
    wire [25:0] update_sum;
    wire [25:0] update_carry;

    assign pending_term = (base_carry && tail_carry) ? 13'd4096 :
                          (base_carry) ? {1'b0, carry_weight} :
                          (tail_carry) ? carry_step :
                          13'd0;

    mer_carry_save_adder #(
        .WIDTH(26)
    ) u_merge (
        .a(base),
        .b({13'd0, pending_term}),
        .c(shifted_sum),
        .sum(merge_sum),
        .carry(merge_carry)
    );

    mer_carry_save_adder #(
        .WIDTH(26)
    ) u_accumulate (
        .a(merge_sum),
        .b({merge_carry[24:0], 1'b0}),
        .c(shifted_carry),
        .sum(update_sum),
        .carry(update_carry)
    );

    // loop step four: split carry-propagate add
    wire [11:0] low_next;
    wire        carry_next;
    wire [13:0] high_next;
    wire        unused_high_carry;

    mer_prefix_adder #(
        .WIDTH(12)
    ) u_low_adder (
        .a(update_sum[11:0]),
        .b({update_carry[10:0], 1'b0}),
        .carry_in(dropped_carry[shift_code]),
        .sum(low_next),
        .carry_out(carry_next)
    );

    mer_prefix_adder #(
        .WIDTH(14)
    ) u_high_adder (
        .a(update_sum[25:12]),
        .b(update_carry[24:11]),
        .carry_in(1'b0),
        .sum(high_next),
        .carry_out(unused_high_carry)
    );

    // loop step five: load, hold or update
    wire        hold;
    wire [25:0] base_next;
    wire        base_carry_next;

    assign hold = (phase == SECOND) || freeze_flag;
    assign base_next = (phase == IDLE) ? 26'd0 :
                       (phase == FIRST) ? {2'd0, pair_sum, 11'd0} :
                       hold ? base :
                       {high_next, low_next};
    assign base_carry_next = (phase == CORRECTED) && (hold ? base_carry : carry_next);

    // the copy is stored inverted, so that synthesis keeps it apart from
    // the loop register
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            base <= 26'd0;
            base_carry <= 1'b0;
            base_copy_n <= 26'd0;
            base_carry_copy_n <= 1'b0;
        end else begin
            base <= base_next;
            base_carry <= base_carry_next;
            base_copy_n <= ~base_next;
            base_carry_copy_n <= ~base_carry_next;
        end
    end

    mer_undershoot u_undershoot (
        .clk(clk),
        .rst_n(rst_n),
        .clear(phase == IDLE || phase == FIRST),
        .active(y_active),
        .y0(y0_value),
        .y1(y1_value),
        .strong_level(strong_level),
        .gain(gain),
        .decay_shift(m),
        .tail(tail),
        .tail_carry(tail_carry),
        .strong_pair(strong_pair)
    );

    mer_freeze u_freeze (
        .clk(clk),
        .rst_n(rst_n),
        .active(y_active),
        .y0(y0_value),
        .y1(y1_value),
        .level(level),
        .holdoff(holdoff),
        .maxlen(maxlen),
        .freeze(freeze_flag)
    );

    assign y0 = y0_value;
    assign y1 = y1_value;
    assign freeze = freeze_flag;

endmodule
