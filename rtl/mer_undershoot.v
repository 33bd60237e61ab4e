module mer_undershoot (
    input         clk,
    input         rst_n,
    input         clear,
    input         active,
    input  [12:0] y0,
    input  [12:0] y1,
    input  [11:0] strong_level,
    input  [7:0]  gain,
    input  [3:0]  decay_shift,
    output [23:0] tail,
    output        tail_carry,
    output        strong_pair
);

    // U is kept as tail + tail_carry * 4096, with tail signed, in the
    // same way as the baseline

    reg [23:0] tail_value;
    reg        tail_pending;
    reg        tail_pending_copy_n;
    reg [3:0]  decay_code;
    reg [11:0] decay_weight;
    reg        strong_flag;
    reg [19:0] area;
    reg        area_full;
    reg [22:0] addend_sum;
    reg [22:0] addend_carry;
    reg        addend_large;

    // decay shift clamped to 2 to 12; a pending carry decays by
    // decay_weight = 4096 - 2^(12-m)
    wire [3:0] m_clamped;

    assign m_clamped = (decay_shift < 4'd2) ? 4'd2 : (decay_shift > 4'd12) ? 4'd12 : decay_shift;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            decay_code <= 4'd0;
            decay_weight <= 12'd0;
        end else begin
            decay_code <= m_clamped - 4'd2;
            decay_weight <= 12'd0 - (12'd1024 >> (m_clamped - 4'd2));
        end
    end

    // strong pair
    wire strong_now;
    wire pulse_end;

    assign strong_now = (!y0[12] && (y0[11:0] > strong_level)) || (!y1[12] && (y1[11:0] > strong_level));
    assign pulse_end = active && !strong_now && strong_flag;

    // pulse area
    // the area is summed without saturation and area_full records that it
    // reached 2^20; no term is negative, so this equals saturating at every
    // step and keeps the saturation out of this cycle
    wire [19:0] area_base;
    wire [21:0] area_partial_sum;
    wire [21:0] area_partial_carry;
    wire [21:0] area_total;
    wire [13:0] pair_total;
    wire        unused_area_carry;

    assign area_base = strong_flag ? area : 20'd0;
    assign pair_total = {y0[12], y0} + {y1[12], y1};

    mer_carry_save_adder #(
        .WIDTH(22)
    ) u_area_compress (
        .a({2'd0, area_base}),
        .b({{9{y0[12]}}, y0}),
        .c({{9{y1[12]}}, y1}),
        .sum(area_partial_sum),
        .carry(area_partial_carry)
    );

    mer_prefix_adder #(
        .WIDTH(22)
    ) u_area_adder (
        .a(area_partial_sum),
        .b({area_partial_carry[20:0], 1'b0}),
        .carry_in(1'b0),
        .sum(area_total),
        .carry_out(unused_area_carry)
    );

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            strong_flag <= 1'b0;
            area <= 20'd0;
            area_full <= 1'b0;
        end else begin
            strong_flag <= strong_now;
            if (strong_now) begin
                if (pair_total[13]) begin
                    area <= area_base;
                    area_full <= strong_flag && area_full;
                end else begin
                    area <= area_total[19:0];
                    area_full <= (strong_flag && area_full) || area_total[20];
                end
            end
        end
    end

    // area times gain, left in carry-save form
    // bits from 2^23 up only matter as a flag, because such an addend
    // saturates U
    wire [19:0]  area_limited;
    wire [223:0] partial_rows;
    wire [27:0]  level1_sum_a;
    wire [27:0]  level1_carry_a;
    wire [27:0]  level1_sum_b;
    wire [27:0]  level1_carry_b;
    wire [27:0]  level2_sum_a;
    wire [27:0]  level2_carry_a;
    wire [27:0]  level2_sum_b;
    wire [27:0]  level2_carry_b;
    wire [27:0]  level3_sum;
    wire [27:0]  level3_carry;
    wire [27:0]  product_sum;
    wire [27:0]  product_carry;
    wire [27:0]  product_carry_aligned;

    assign area_limited = area_full ? 20'hfffff : area;

    genvar row;
    generate
        for (row = 0; row < 8; row = row + 1) begin : partial
            assign partial_rows[28*row+27:28*row] = {8'd0, area_limited & {20{gain[row]}}} << row;
        end
    endgenerate

    mer_carry_save_adder #(
        .WIDTH(28)
    ) u_product_level1a (
        .a(partial_rows[27:0]),
        .b(partial_rows[55:28]),
        .c(partial_rows[83:56]),
        .sum(level1_sum_a),
        .carry(level1_carry_a)
    );

    mer_carry_save_adder #(
        .WIDTH(28)
    ) u_product_level1b (
        .a(partial_rows[111:84]),
        .b(partial_rows[139:112]),
        .c(partial_rows[167:140]),
        .sum(level1_sum_b),
        .carry(level1_carry_b)
    );

    mer_carry_save_adder #(
        .WIDTH(28)
    ) u_product_level2a (
        .a(level1_sum_a),
        .b({level1_carry_a[26:0], 1'b0}),
        .c(level1_sum_b),
        .sum(level2_sum_a),
        .carry(level2_carry_a)
    );

    mer_carry_save_adder #(
        .WIDTH(28)
    ) u_product_level2b (
        .a({level1_carry_b[26:0], 1'b0}),
        .b(partial_rows[195:168]),
        .c(partial_rows[223:196]),
        .sum(level2_sum_b),
        .carry(level2_carry_b)
    );

    mer_carry_save_adder #(
        .WIDTH(28)
    ) u_product_level3 (
        .a(level2_sum_a),
        .b({level2_carry_a[26:0], 1'b0}),
        .c(level2_sum_b),
        .sum(level3_sum),
        .carry(level3_carry)
    );

    mer_carry_save_adder #(
        .WIDTH(28)
    ) u_product_level4 (
        .a(level3_sum),
        .b({level3_carry[26:0], 1'b0}),
        .c({level2_carry_b[26:0], 1'b0}),
        .sum(product_sum),
        .carry(product_carry)
    );

    assign product_carry_aligned = {product_carry[26:0], 1'b0};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            addend_sum <= 23'd0;
            addend_carry <= 23'd0;
            addend_large <= 1'b0;
        end else begin
            addend_sum <= pulse_end ? product_sum[22:0] : 23'd0;
            addend_carry <= pulse_end ? product_carry_aligned[22:0] : 23'd0;
            addend_large <= pulse_end && ((|product_sum[27:23]) || (|product_carry_aligned[27:23]));
        end
    end

    // decay loop: U - (U >> m) + addend, saturating
    wire [21:0] decay;
    wire [25:0] decay_inverted;
    wire [11:0] pending_term;
    wire [25:0] merge_sum_a;
    wire [25:0] merge_carry_a;
    wire [25:0] merge_sum_b;
    wire [25:0] merge_carry_b;
    wire [25:0] update_sum;
    wire [25:0] update_carry;

    mer_right_shifter #(
        .WIDTH(22)
    ) u_decay_shifter (
        .value(tail_value[23:2]),
        .fill(tail_value[23]),
        .amount(decay_code),
        .shifted(decay)
    );

    assign decay_inverted = ~{{4{tail_value[23]}}, decay};
    assign pending_term = tail_pending ? decay_weight : 12'd0;

    mer_carry_save_adder #(
        .WIDTH(26)
    ) u_merge_a (
        .a({{2{tail_value[23]}}, tail_value}),
        .b({14'd0, pending_term}),
        .c({3'd0, addend_sum}),
        .sum(merge_sum_a),
        .carry(merge_carry_a)
    );

    mer_carry_save_adder #(
        .WIDTH(26)
    ) u_merge_b (
        .a(merge_sum_a),
        .b({merge_carry_a[24:0], 1'b0}),
        .c({3'd0, addend_carry}),
        .sum(merge_sum_b),
        .carry(merge_carry_b)
    );

    mer_carry_save_adder #(
        .WIDTH(26)
    ) u_decay_compress (
        .a(merge_sum_b),
        .b({merge_carry_b[24:0], 1'b0}),
        .c(decay_inverted),
        .sum(update_sum),
        .carry(update_carry)
    );

    wire [11:0] low_next;
    wire        carry_next;
    wire [13:0] high_next;
    wire        unused_high_carry;
    wire        saturate;

    mer_prefix_adder #(
        .WIDTH(12)
    ) u_low_adder (
        .a(update_sum[11:0]),
        .b({update_carry[10:0], 1'b0}),
        .carry_in(1'b1),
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

    // U reaches 2^23 when the high part is at least 2048, or 2047 with
    // the low carry
    assign saturate = addend_large ||
                      (!high_next[13] && (high_next[12:11] != 2'b00)) ||
                      ((high_next == 14'h07ff) && carry_next);

    wire [23:0] tail_next;
    wire        pending_next;

    assign tail_next = clear ? 24'd0 :
                       saturate ? 24'h7fffff :
                       {high_next[11:0], low_next};
    assign pending_next = !clear && !saturate && carry_next;

    // the pending carry for the baseline loop comes from an inverted copy,
    // so that synthesis keeps it apart and each copy has half the load
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tail_value <= 24'd0;
            tail_pending <= 1'b0;
            tail_pending_copy_n <= 1'b1;
        end else begin
            tail_value <= tail_next;
            tail_pending <= pending_next;
            tail_pending_copy_n <= !pending_next;
        end
    end

    assign tail = tail_value;
    assign tail_carry = !tail_pending_copy_n;
    assign strong_pair = strong_flag;

endmodule
