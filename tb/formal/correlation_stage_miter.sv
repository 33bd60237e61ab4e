module correlation_stage_miter (
    input          clk,
    input          rst_n,
    input  [305:0] rows,
    input  [17:0]  correlation0,
    input          running,
    input  [7:0]   alpha,
    input  [15:0]  offset
);

    wire [17:0] correlation1_a;
    wire [17:0] correlation1_b;
    wire [1:0]  detect_a, detect_b;
    wire [15:0] peak0_a, peak0_b, peak1_a, peak1_b;

    // the odd phase's sum, on free rows
    // The even phase's sum is the same in both copies, so its correlation is a free input here.
    mer_correlation_sum u_reference (.clk(clk), .rst_n(rst_n), .rows(rows), .sum(correlation1_a));

    mer_correlation_sum_stage u_mutant (.clk(clk), .rst_n(rst_n), .rows(rows), .sum(correlation1_b));

    // the channel resets its correlator and CFAR with one core reset
    mer_cfar u_reference_cfar (
        .clk(clk), .rst_n(rst_n), .running(running), .correlation0(correlation0), .correlation1(correlation1_a),
        .alpha(alpha), .offset(offset), .detect(detect_a), .peak0(peak0_a), .peak1(peak1_a)
    );

    mer_cfar u_mutant_cfar (
        .clk(clk), .rst_n(rst_n), .running(running), .correlation0(correlation0), .correlation1(correlation1_b),
        .alpha(alpha), .offset(offset), .detect(detect_b), .peak0(peak0_b), .peak1(peak1_b)
    );

    // compared from the first reset on
    reg reset_seen = 1'b0;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            reset_seen <= 1'b1;
        end else begin
            reset_seen <= reset_seen;
        end
    end

    // core cycles since the reset ended, up to 63
    reg [5:0] since_reset;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            since_reset <= 6'd0;
        end else if (since_reset != 6'd63) begin
            since_reset <= since_reset + 6'd1;
        end
    end

    // detections, and the peak that goes with one
    // The edge unit takes a peak only in a cycle with a detection, since its gate opens on the
    // detection alone while scan_en is low in functional mode.
    always @* if (reset_seen) begin
        assert (detect_a == detect_b);
        if (detect_a != 2'b00) begin
            assert (peak0_a == peak0_b && peak1_a == peak1_b);
        end
    end

    // a pair counts for detection only after 20 cycles of a run that began after the reset
    always @* if (reset_seen) begin
        assert (u_reference_cfar.run_previous == u_mutant_cfar.run_previous);
        assert (u_reference_cfar.run_age == u_mutant_cfar.run_age);
        assert (u_reference_cfar.eligible == u_mutant_cfar.eligible);
        assert (u_reference_cfar.run_age <= since_reset);
    end

    genvar index;
    generate
        for (index = 0; index < 23; index = index + 1) begin : eligible_age
            always @* if (reset_seen && u_reference_cfar.eligible[index]) begin
                assert (since_reset >= 20 + index);
            end
        end
    endgenerate

    // the sum differs in the first cycle after the reset only, and the difference has left the CFAR
    // by cycle 19, long before the first eligible pair
    always @* if (reset_seen) begin
        assert (u_reference_cfar.offset_delay == u_mutant_cfar.offset_delay);
        assert (u_reference.stage_a == u_mutant.stage_a);
        assert (u_reference.stage_c == u_mutant.stage_c);
        assert (u_reference_cfar.magnitude0 == u_mutant_cfar.magnitude0);
        assert (u_reference_cfar.negative0 == u_mutant_cfar.negative0);
        if (since_reset >= 1) begin
            assert (u_reference.stage_b == u_mutant.stage_b);
        end
        if (since_reset != 1) begin
            assert (correlation1_a == correlation1_b);
        end
        if (since_reset != 2) begin
            assert (u_reference_cfar.magnitude1 == u_mutant_cfar.magnitude1);
            assert (u_reference_cfar.negative1 == u_mutant_cfar.negative1);
        end
        if (since_reset >= 9) begin
            assert (u_reference_cfar.window_odd == u_mutant_cfar.window_odd);
            assert (u_reference_cfar.window_even_delay == u_mutant_cfar.window_even_delay);
        end
        if (since_reset >= 16) begin
            assert (u_reference_cfar.noise == u_mutant_cfar.noise);
        end
        if (since_reset >= 17) begin
            assert (u_reference_cfar.scaled_sum == u_mutant_cfar.scaled_sum);
            assert (u_reference_cfar.scaled_carry == u_mutant_cfar.scaled_carry);
        end
        if (since_reset >= 18) begin
            assert (u_reference_cfar.threshold == u_mutant_cfar.threshold);
        end
        if (since_reset >= 19) begin
            assert (u_reference_cfar.detect_flags == u_mutant_cfar.detect_flags);
            assert (u_reference_cfar.peak == u_mutant_cfar.peak);
        end
    end

    // history slot j holds the pair of j + 1 cycles before, newest in the low bits
    generate
        for (index = 0; index < 4; index = index + 1) begin : history_age
            always @* if (reset_seen) begin
                assert (u_reference_cfar.history[36*index+17:36*index] == u_mutant_cfar.history[36*index+17:36*index]);
                if (since_reset != 3 + index) begin
                    assert (u_reference_cfar.history[36*index+35:36*index+18] ==
                            u_mutant_cfar.history[36*index+35:36*index+18]);
                end
            end
        end
    endgenerate

    // a candidate moves one stage a cycle, and its value joins it at stage 5
    generate
        for (index = 0; index < 10; index = index + 1) begin : candidate_age
            always @* if (reset_seen && since_reset >= 8 + index) begin
                assert (u_reference_cfar.candidate_valid[index] == u_mutant_cfar.candidate_valid[index]);
                assert (u_reference_cfar.candidate_odd[index] == u_mutant_cfar.candidate_odd[index]);
            end
        end

        for (index = 0; index < 6; index = index + 1) begin : value_age
            always @* if (reset_seen && since_reset >= 12 + index) begin
                assert (u_reference_cfar.candidate_value[17*index+16:17*index] ==
                        u_mutant_cfar.candidate_value[17*index+16:17*index]);
            end
        end
    endgenerate

    generate
        for (index = 0; index < 6; index = index + 1) begin : left_window_age
            always @* if (reset_seen && since_reset >= 10 + index) begin
                assert (u_reference_cfar.left_window[20*index+19:20*index] ==
                        u_mutant_cfar.left_window[20*index+19:20*index]);
            end
        end
    endgenerate

    // the correlations are zero in the first seven cycles after a core reset
    // The start of an apply, the pending flag and the enable are all reset, so a channel runs at the
    // earliest from cycle 3. Its corrected samples are zero up to cycle 6, and the correlator's two
    // register stages keep its sums zero to cycle 8, since the sum of zero samples is zero for every code.
    always @* begin
        if (reset_seen && since_reset <= 6'd7) begin
            assume (correlation0 == 18'd0 && correlation1_a == 18'd0);
        end
    end

    // so the reference's window sums are zero until cycle 8
    always @* if (reset_seen && since_reset <= 6'd8) begin
        assert (u_reference_cfar.magnitude0 == 17'd0 && u_reference_cfar.magnitude1 == 17'd0);
        assert (!u_reference_cfar.negative0 && !u_reference_cfar.negative1);
        assert (u_reference_cfar.history == 144'd0);
        assert (u_reference_cfar.delta_even == 20'd0 && u_reference_cfar.delta_odd == 20'd0);
        assert (u_reference_cfar.window_even == 20'd0);
    end

    // the mutant's sum carries the first odd sample from cycle 4 to cycle 7
    // That sample enters through delta_even in cycle 3 and leaves through it in cycle 7.
    wire [19:0] first = {3'd0, u_mutant_cfar.history[36*(since_reset-3)+34 -: 17]};
    wire [19:0] delta_b = u_mutant_cfar.delta_even;
    wire [19:0] window_b = u_mutant_cfar.window_even;

    always @* if (reset_seen) begin
        assert (u_reference_cfar.delta_odd == u_mutant_cfar.delta_odd);
        if (since_reset == 6'd3) begin
            assert (delta_b == first);
        end else if (since_reset != 6'd7) begin
            assert (u_reference_cfar.delta_even == delta_b);
        end
        if (since_reset >= 6'd4 && since_reset <= 6'd6) begin
            assert (window_b == first);
        end else if (since_reset == 6'd7) begin
            assert (window_b + delta_b == 20'd0);
        end else begin
            assert (u_reference_cfar.window_even == window_b);
        end
    end

endmodule
