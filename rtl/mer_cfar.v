module mer_cfar (
    input         clk,
    input         rst_n,
    input         running,
    input  [17:0] correlation0,
    input  [17:0] correlation1,
    input  [7:0]  alpha,
    input  [15:0] offset,
    output [1:0]  detect,
    output [15:0] peak0,
    output [15:0] peak1
);

    // c(2u) and c(2u+1) arrive in cycle u + 12 and their result leaves in
    // cycle u + 24. Only a sample larger than its eight left neighbours can
    // be a detection, and at most one sample of a pair is, so each pair
    // carries one candidate and needs one scale product.

    // magnitude and sign
    reg [16:0]  magnitude0;
    reg [16:0]  magnitude1;
    reg         negative0;
    reg         negative1;
    reg [143:0] history;

    wire [16:0] absolute0;
    wire [16:0] absolute1;

    assign absolute0 = correlation0[17] ? (17'd0 - correlation0[16:0]) : correlation0[16:0];
    assign absolute1 = correlation1[17] ? (17'd0 - correlation1[16:0]) : correlation1[16:0];

    // history holds {negative1, magnitude1, negative0, magnitude0} of the
    // four previous pairs, the newest in the low bits
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            magnitude0 <= 17'd0;
            magnitude1 <= 17'd0;
            negative0 <= 1'b0;
            negative1 <= 1'b0;
            history <= 144'd0;
        end else begin
            magnitude0 <= absolute0;
            magnitude1 <= absolute1;
            negative0 <= correlation0[17];
            negative1 <= correlation1[17];
            history <= {history[107:0], negative1, magnitude1, negative0, magnitude0};
        end
    end

    // positive parts of samples 2u + 1 down to 2u - 8
    wire [169:0] positive;

    assign positive[16:0] = negative1 ? 17'd0 : magnitude1;
    assign positive[33:17] = negative0 ? 17'd0 : magnitude0;

    genvar older;
    generate
        for (older = 0; older < 4; older = older + 1) begin : positive_history
            assign positive[34*older+50:34*older+34] = history[36*older+35] ? 17'd0 : history[36*older+34:36*older+18];
            assign positive[34*older+67:34*older+51] = history[36*older+17] ? 17'd0 : history[36*older+16:36*older];
        end
    endgenerate

    // new samples against their eight left neighbours:
    // even_greater[j-1] = v(2u) > v(2u-j), odd_greater[j-1] = v(2u+1) > v(2u+1-j)
    wire [7:0] even_greater;
    wire [7:0] odd_greater;

    genvar distance;
    generate
        for (distance = 1; distance <= 8; distance = distance + 1) begin : compare
            assign even_greater[distance-1] = positive[33:17] > positive[17*distance+33:17*distance+17];
            assign odd_greater[distance-1] = positive[16:0] > positive[17*distance+16:17*distance];
        end
    endgenerate

    // candidate pipeline: stages 1 to 4 wait for the right neighbours,
    // stages 5 to 10 carry the value; bit s - 1 belongs to stage s
    reg [9:0]   candidate_valid;
    reg [9:0]   candidate_odd;
    reg [101:0] candidate_value;

    wire       select_odd;
    wire       select_valid;
    wire [3:0] beaten;

    assign select_odd = &odd_greater;
    assign select_valid = select_odd || (&even_greater);

    // stage d holds the candidate of pair u - d
    generate
        for (older = 1; older <= 4; older = older + 1) begin : right_check
            if (older < 4) begin : inner
                assign beaten[older-1] = candidate_odd[older-1] ?
                                         (even_greater[2*older-2] || odd_greater[2*older-1]) :
                                         (even_greater[2*older-1] || odd_greater[2*older]);
            end else begin : last
                assign beaten[older-1] = candidate_odd[older-1] ?
                                         (even_greater[2*older-2] || odd_greater[2*older-1]) :
                                         even_greater[2*older-1];
            end
        end
    endgenerate

    // value of the stage-4 candidate, whose pair is the oldest in history
    wire [16:0] final_value;

    assign final_value = candidate_odd[3] ? positive[152:136] : positive[169:153];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            candidate_valid <= 10'd0;
            candidate_odd <= 10'd0;
            candidate_value <= 102'd0;
        end else begin
            candidate_valid <= {candidate_valid[8:4], candidate_valid[3:0] & ~beaten, select_valid};
            candidate_odd <= {candidate_odd[8:0], select_odd};
            candidate_value <= {candidate_value[84:0], final_value};
        end
    end

    // window sums of eight magnitudes: window_even(u) = sum of |c| over
    // samples 2u - 6 to 2u + 1 and window_odd(u) over 2u - 7 to 2u, both
    // kept as running sums modulo 2^20.
    reg [19:0] delta_even;
    reg [19:0] delta_odd;
    reg [19:0] window_even;
    reg [19:0] window_odd;
    reg [19:0] window_even_delay;

    wire [16:0] leaving0;
    wire [16:0] leaving1;
    wire [19:0] delta_sum_a;
    wire [19:0] delta_carry_a;
    wire [19:0] delta_sum_b;
    wire [19:0] delta_carry_b;
    wire [19:0] delta_even_next;
    wire [19:0] delta_odd_next;
    wire [19:0] window_even_next;
    wire [19:0] window_odd_next;
    wire [3:0]  unused_carry;

    assign leaving0 = history[124:108];
    assign leaving1 = history[142:126];

    // |c(2u)| + |c(2u+1)| - |c(2u-8)| - |c(2u-7)|
    mer_carry_save_adder #(
        .WIDTH(20)
    ) u_delta_a (
        .a({3'd0, magnitude0}),
        .b({3'd0, magnitude1}),
        .c(~{3'd0, leaving0}),
        .sum(delta_sum_a),
        .carry(delta_carry_a)
    );

    mer_carry_save_adder #(
        .WIDTH(20)
    ) u_delta_b (
        .a(delta_sum_a),
        .b({delta_carry_a[18:0], 1'b1}),
        .c(~{3'd0, leaving1}),
        .sum(delta_sum_b),
        .carry(delta_carry_b)
    );

    mer_prefix_adder #(
        .WIDTH(20)
    ) u_delta_even (
        .a(delta_sum_b),
        .b({delta_carry_b[18:0], 1'b0}),
        .carry_in(1'b1),
        .sum(delta_even_next),
        .carry_out(unused_carry[0])
    );

    // |c(2u)| - |c(2u-8)|
    mer_prefix_adder #(
        .WIDTH(20)
    ) u_delta_odd (
        .a({3'd0, magnitude0}),
        .b(~{3'd0, leaving0}),
        .carry_in(1'b1),
        .sum(delta_odd_next),
        .carry_out(unused_carry[1])
    );

    mer_prefix_adder #(
        .WIDTH(20)
    ) u_window_even (
        .a(window_even),
        .b(delta_even),
        .carry_in(1'b0),
        .sum(window_even_next),
        .carry_out(unused_carry[2])
    );

    mer_prefix_adder #(
        .WIDTH(20)
    ) u_window_odd (
        .a(window_even),
        .b(delta_odd),
        .carry_in(1'b0),
        .sum(window_odd_next),
        .carry_out(unused_carry[3])
    );

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            delta_even <= 20'd0;
            delta_odd <= 20'd0;
            window_even <= 20'd0;
            window_odd <= 20'd0;
            window_even_delay <= 20'd0;
        end else begin
            delta_even <= delta_even_next;
            delta_odd <= delta_odd_next;
            window_even <= window_even_next;
            window_odd <= window_odd_next;
            window_even_delay <= window_even;
        end
    end

    // noise of candidate p of pair w: the left window ends at p - 3, the
    // right one starts at p + 3. For p = 2w it is window_even(w - 2) +
    // window_odd(w + 5), for p = 2w + 1 window_odd(w - 1) + window_even(w + 5).
    // the left window is picked in cycle w + 14 and waits for the right one.
    reg [119:0] left_window;
    reg [16:0]  noise;

    wire [19:0] right_window;
    wire [20:0] noise_total;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            left_window <= 120'd0;
        end else begin
            left_window <= {left_window[99:0], candidate_odd[0] ? window_odd : window_even_delay};
        end
    end

    assign right_window = candidate_odd[6] ? window_even : window_odd;

    mer_prefix_adder #(
        .WIDTH(20)
    ) u_noise (
        .a(right_window),
        .b(left_window[119:100]),
        .carry_in(1'b0),
        .sum(noise_total[19:0]),
        .carry_out(noise_total[20])
    );

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            noise <= 17'd0;
        end else begin
            noise <= noise_total[20:4];
        end
    end

    // alpha * noise, left in carry-save form
    wire [191:0] scale_rows;
    wire [23:0]  scale_sum_a;
    wire [23:0]  scale_carry_a;
    wire [23:0]  scale_sum_b;
    wire [23:0]  scale_carry_b;
    wire [23:0]  scale_sum_c;
    wire [23:0]  scale_carry_c;
    wire [23:0]  scale_sum_d;
    wire [23:0]  scale_carry_d;
    wire [23:0]  scale_sum_e;
    wire [23:0]  scale_carry_e;
    wire [23:0]  scale_sum_f;
    wire [23:0]  scale_carry_f;

    genvar row;
    generate
        for (row = 0; row < 8; row = row + 1) begin : scale_partial
            assign scale_rows[24*row+23:24*row] = {7'd0, noise & {17{alpha[row]}}} << row;
        end
    endgenerate

    mer_carry_save_adder #(
        .WIDTH(24)
    ) u_scale_a (
        .a(scale_rows[23:0]),
        .b(scale_rows[47:24]),
        .c(scale_rows[71:48]),
        .sum(scale_sum_a),
        .carry(scale_carry_a)
    );

    mer_carry_save_adder #(
        .WIDTH(24)
    ) u_scale_b (
        .a(scale_rows[95:72]),
        .b(scale_rows[119:96]),
        .c(scale_rows[143:120]),
        .sum(scale_sum_b),
        .carry(scale_carry_b)
    );

    mer_carry_save_adder #(
        .WIDTH(24)
    ) u_scale_c (
        .a(scale_sum_a),
        .b({scale_carry_a[22:0], 1'b0}),
        .c(scale_sum_b),
        .sum(scale_sum_c),
        .carry(scale_carry_c)
    );

    mer_carry_save_adder #(
        .WIDTH(24)
    ) u_scale_d (
        .a({scale_carry_b[22:0], 1'b0}),
        .b(scale_rows[167:144]),
        .c(scale_rows[191:168]),
        .sum(scale_sum_d),
        .carry(scale_carry_d)
    );

    mer_carry_save_adder #(
        .WIDTH(24)
    ) u_scale_e (
        .a(scale_sum_c),
        .b({scale_carry_c[22:0], 1'b0}),
        .c(scale_sum_d),
        .sum(scale_sum_e),
        .carry(scale_carry_e)
    );

    mer_carry_save_adder #(
        .WIDTH(24)
    ) u_scale_f (
        .a(scale_sum_e),
        .b({scale_carry_e[22:0], 1'b0}),
        .c({scale_carry_d[22:0], 1'b0}),
        .sum(scale_sum_f),
        .carry(scale_carry_f)
    );

    reg [23:0] scaled_sum;
    reg [23:0] scaled_carry;
    reg [15:0] offset_delay;
    reg [20:0] threshold;

    // offset is delayed with the product, so that a shot-start load never
    // pairs one bank's alpha with the other bank's offset
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            scaled_sum <= 24'd0;
            scaled_carry <= 24'd0;
            offset_delay <= 16'd0;
        end else begin
            scaled_sum <= scale_sum_f;
            scaled_carry <= {scale_carry_f[22:0], 1'b0};
            offset_delay <= offset;
        end
    end

    // threshold = ((alpha * noise) >> 4) + offset; the shift of the
    // carry-save pair needs the carry out of its low four bits
    wire        low_carry;
    wire [20:0] threshold_sum;
    wire [20:0] threshold_carry;
    wire [20:0] threshold_next;
    wire        unused_threshold_carry;

    assign low_carry = ({1'b0, scaled_sum[3:0]} + {1'b0, scaled_carry[3:0]}) > 5'd15;

    mer_carry_save_adder #(
        .WIDTH(21)
    ) u_threshold_compress (
        .a({1'b0, scaled_sum[23:4]}),
        .b({1'b0, scaled_carry[23:4]}),
        .c({5'd0, offset_delay}),
        .sum(threshold_sum),
        .carry(threshold_carry)
    );

    mer_prefix_adder #(
        .WIDTH(21)
    ) u_threshold (
        .a(threshold_sum),
        .b({threshold_carry[19:0], 1'b0}),
        .carry_in(low_carry),
        .sum(threshold_next),
        .carry_out(unused_threshold_carry)
    );

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            threshold <= 21'd0;
        end else begin
            threshold <= threshold_next;
        end
    end

    // run start: p - 2 t0 >= 40 means t - t0 >= 20 for pair t; run_age
    // counts the running pairs before the current one, up to 19
    reg        run_previous;
    reg [4:0]  run_age;
    reg [22:0] eligible;

    wire       eligible_now;

    assign eligible_now = running && run_previous && (run_age == 5'd19);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            run_previous <= 1'b0;
            run_age <= 5'd0;
            eligible <= 23'd0;
        end else begin
            run_previous <= running;
            if (!running || !run_previous) begin
                run_age <= 5'd0;
            end else if (run_age != 5'd19) begin
                run_age <= run_age + 5'd1;
            end
            eligible <= {eligible[21:0], eligible_now};
        end
    end

    // detection and peak
    reg [1:0]  detect_flags;
    reg [15:0] peak;

    wire       accepted;

    assign accepted = candidate_valid[9] && eligible[22] && ({4'd0, candidate_value[101:85]} > threshold);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            detect_flags <= 2'd0;
            peak <= 16'd0;
        end else begin
            detect_flags <= {accepted && candidate_odd[9], accepted && !candidate_odd[9]};
            peak <= candidate_value[100:85];
        end
    end

    assign detect = detect_flags;
    assign peak0 = peak;
    assign peak1 = peak;

endmodule
