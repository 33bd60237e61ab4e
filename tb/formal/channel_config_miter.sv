module channel_config_miter (
    input         clk,
    input         rst_n,
    input         scan_en,
    input         apply,
    input  [96:0] fields,
    input  [2:0]  limit_field,
    input         shot_start,
    input  [17:0] correlation0,
    input  [17:0] correlation1
);

    wire        enable_a, enable_b;
    wire [3:0]  k_a, k_b, m_a, m_b;
    wire [11:0] level_a, level_b, maxlen_a, maxlen_b, strong_a, strong_b, edge_a, edge_b;
    wire [7:0]  holdoff_a, holdoff_b, gain_a, gain_b, alpha_a, alpha_b;
    wire [15:0] offset_a, offset_b;
    wire [2:0]  limit_a, limit_b;
    wire [1:0]  detect_a, detect_b;
    wire [15:0] peak0_a, peak0_b, peak1_a, peak1_b;

    // the partition resets the configuration and the channels with one synchronized core reset
    mer_channel_config u_reference (
        .clk(clk), .rst_n(rst_n), .scan_en(scan_en), .apply(apply), .fields(fields), .limit_field(limit_field),
        .shot_start(shot_start), .cfg_enable(enable_a), .cfg_k(k_a), .cfg_m(m_a), .cfg_level(level_a),
        .cfg_holdoff(holdoff_a), .cfg_maxlen(maxlen_a), .cfg_strong(strong_a), .cfg_gain(gain_a),
        .cfg_alpha(alpha_a), .cfg_offset(offset_a), .cfg_edge(edge_a), .cfg_report_limit(limit_a)
    );

    mer_channel_config_mutant u_mutant (
        .clk(clk), .rst_n(rst_n), .scan_en(scan_en), .apply(apply), .fields(fields), .limit_field(limit_field),
        .shot_start(shot_start), .cfg_enable(enable_b), .cfg_k(k_b), .cfg_m(m_b), .cfg_level(level_b),
        .cfg_holdoff(holdoff_b), .cfg_maxlen(maxlen_b), .cfg_strong(strong_b), .cfg_gain(gain_b),
        .cfg_alpha(alpha_b), .cfg_offset(offset_b), .cfg_edge(edge_b), .cfg_report_limit(limit_b)
    );

    // the offset reaches the channel only through its CFAR
    // The correlations are free, since the correlator does not see the configuration's offset.
    mer_cfar u_reference_cfar (
        .clk(clk), .rst_n(rst_n), .running(enable_a), .correlation0(correlation0), .correlation1(correlation1),
        .alpha(alpha_a), .offset(offset_a), .detect(detect_a), .peak0(peak0_a), .peak1(peak1_a)
    );

    mer_cfar u_mutant_cfar (
        .clk(clk), .rst_n(rst_n), .running(enable_b), .correlation0(correlation0), .correlation1(correlation1),
        .alpha(alpha_b), .offset(offset_b), .detect(detect_b), .peak0(peak0_b), .peak1(peak1_b)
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

    // every output but the offset, and the CFAR's outputs
    always @* if (reset_seen) begin
        assert (enable_a == enable_b && k_a == k_b && m_a == m_b && level_a == level_b);
        assert (holdoff_a == holdoff_b && maxlen_a == maxlen_b && strong_a == strong_b && gain_a == gain_b);
        assert (alpha_a == alpha_b && edge_a == edge_b && limit_a == limit_b);
        assert (detect_a == detect_b && peak0_a == peak0_b && peak1_a == peak1_b);
    end

    // the offsets differ from a core reset to the next shadow load, in which time the channel does not run
    // After that load only the delayed offset and then the threshold differ, for one cycle each, before the
    // run has its first eligible pair.
    always @* if (reset_seen) begin
        assert (u_reference.pending == u_mutant.pending);
        assert (u_reference.pending_limit == u_mutant.pending_limit);
        assert (u_reference.pending_new == u_mutant.pending_new);
        assert (u_reference_cfar.run_previous == u_mutant_cfar.run_previous);
        assert (u_reference_cfar.run_age == u_mutant_cfar.run_age);
        assert (u_reference_cfar.eligible == u_mutant_cfar.eligible);
        assert (u_reference_cfar.magnitude0 == u_mutant_cfar.magnitude0);
        assert (u_reference_cfar.magnitude1 == u_mutant_cfar.magnitude1);
        assert (u_reference_cfar.negative0 == u_mutant_cfar.negative0);
        assert (u_reference_cfar.negative1 == u_mutant_cfar.negative1);
        assert (u_reference_cfar.history == u_mutant_cfar.history);
        assert (u_reference_cfar.candidate_valid == u_mutant_cfar.candidate_valid);
        assert (u_reference_cfar.candidate_odd == u_mutant_cfar.candidate_odd);
        assert (u_reference_cfar.candidate_value == u_mutant_cfar.candidate_value);
        assert (u_reference_cfar.delta_even == u_mutant_cfar.delta_even);
        assert (u_reference_cfar.delta_odd == u_mutant_cfar.delta_odd);
        assert (u_reference_cfar.window_even == u_mutant_cfar.window_even);
        assert (u_reference_cfar.window_odd == u_mutant_cfar.window_odd);
        assert (u_reference_cfar.window_even_delay == u_mutant_cfar.window_even_delay);
        assert (u_reference_cfar.left_window == u_mutant_cfar.left_window);
        assert (u_reference_cfar.noise == u_mutant_cfar.noise);
        assert (u_reference_cfar.scaled_sum == u_mutant_cfar.scaled_sum);
        assert (u_reference_cfar.scaled_carry == u_mutant_cfar.scaled_carry);
        if (offset_a != offset_b) begin
            assert (!enable_a && !u_reference_cfar.run_previous && u_reference_cfar.run_age == 5'd0);
            assert (u_reference_cfar.eligible == 23'd0);
        end
        if (u_reference_cfar.offset_delay != u_mutant_cfar.offset_delay) begin
            assert (!u_reference_cfar.run_previous && u_reference_cfar.run_age == 5'd0);
            assert (u_reference_cfar.eligible == 23'd0);
        end
        if (u_reference_cfar.threshold != u_mutant_cfar.threshold) begin
            assert (u_reference_cfar.run_age == 5'd0 && u_reference_cfar.eligible == 23'd0);
        end
    end

endmodule
