module correlator_miter #(
    parameter RESET_EDGE = 1
) (
    input         clk,
    input         rst_n_in,
    input         scan_mode,
    input  [12:0] y0,
    input  [12:0] y1,
    input         shot_start,
    input  [15:0] shot_code
);

    wire        rst_n;
    wire [17:0] correlation0_a;
    wire [17:0] correlation1_a;
    wire [17:0] correlation0_b;
    wire [17:0] correlation1_b;

    // reset synchronized, or straight from the pin in scan mode
    mer_reset_sync u_reset_sync (
        .clk(clk), .rst_n_in(rst_n_in), .scan_mode(scan_mode), .rst_n_out(rst_n)
    );

    mer_correlator u_reference (
        .clk(clk), .rst_n(rst_n), .y0(y0), .y1(y1), .shot_start(shot_start), .shot_code(shot_code),
        .correlation0(correlation0_a), .correlation1(correlation1_a)
    );

    mer_correlator_mutant u_mutant (
        .clk(clk), .rst_n(rst_n), .y0(y0), .y1(y1), .shot_start(shot_start), .shot_code(shot_code),
        .correlation0(correlation0_b), .correlation1(correlation1_b)
    );

    // scan_mode is free but static, since the specification knows only the modes func and shift
    reg scan_mode_rose = 1'b0;
    reg scan_mode_fell = 1'b0;

    always @(posedge scan_mode) begin
        scan_mode_rose <= 1'b1;
    end

    always @(negedge scan_mode) begin
        scan_mode_fell <= 1'b1;
    end

    always @* begin
        assume (!scan_mode_rose && !scan_mode_fell);
    end

    // compared from the first reset on
    reg reset_seen = 1'b0;

    always @(posedge clk or negedge rst_n_in) begin
        if (!rst_n_in) begin
            reset_seen <= 1'b1;
        end else begin
            reset_seen <= reset_seen;
        end
    end

    // clock edge seen while the reset pin is low
    // A fall of the pin makes fall_count differ from edge_count, and a clock edge with the pin low makes them
    // equal again. They start unequal for a pin that is low from the first step.
    reg fall_count = 1'b0;
    reg edge_count = 1'b1;

    always @(negedge rst_n_in) begin
        fall_count <= !edge_count;
    end

    always @(posedge clk) begin
        if (!rst_n_in) begin
            edge_count <= fall_count;
        end
    end

    wire reset_edge = edge_count == fall_count;

    // the specification's minimum low time of rst_core_n is 16 core cycles, so the pin is low over an edge
    always @* begin
        if (RESET_EDGE && reset_seen && rst_n_in) begin
            assume (reset_edge);
        end
    end

    // every flop that loads the correlation is reset by rst_n, so it sees the outputs only while rst_n is high
    always @* if (reset_seen) begin
        if (rst_n) begin
            assert (correlation0_a == correlation0_b && correlation1_a == correlation1_b);
        end
        assert (u_reset_sync.stage1 || !u_reset_sync.stage2);
        assert (rst_n_in || !rst_n);
        assert (u_reference.pair_history == u_mutant.pair_history);
        assert (u_reference.start_delay == u_mutant.start_delay);
        assert (u_reference.code == u_mutant.code);
        assert (u_reference.zero_chips == u_mutant.zero_chips);
        assert (u_reference.output_phase[0].u_sum.stage_a == u_mutant.output_phase[0].u_sum.stage_a);
        assert (u_reference.output_phase[0].u_sum.stage_b == u_mutant.output_phase[0].u_sum.stage_b);
        assert (u_reference.output_phase[0].u_sum.stage_c == u_mutant.output_phase[0].u_sum.stage_c);
        assert (u_reference.output_phase[1].u_sum.stage_a == u_mutant.output_phase[1].u_sum.stage_a);
        assert (u_reference.output_phase[1].u_sum.stage_b == u_mutant.output_phase[1].u_sum.stage_b);
        assert (u_reference.output_phase[1].u_sum.stage_c == u_mutant.output_phase[1].u_sum.stage_c);
        assert (u_reference.output_phase[1].u_sum.total == u_mutant.output_phase[1].u_sum.total);
        if (u_reference.output_phase[0].u_sum.total != u_mutant.output_phase[0].u_sum.total) begin
            assert (!rst_n && !rst_n_in && !reset_edge);
            assert (u_reference.output_phase[0].u_sum.stage_a == 18'd0);
            assert (u_reference.output_phase[0].u_sum.stage_b == 18'd0);
            assert (u_reference.output_phase[0].u_sum.stage_c == 18'd0);
        end
    end

endmodule
