module detection_spacing (
    input       clk,
    input       rst_n,
    input [1:0] detect,
    output      allowed
);

    // cycles since the last detection after reset, up to five, and its sample phase
    reg [2:0] age;
    reg       last_odd;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            age <= 3'd5;
            last_odd <= 1'b0;
        end else if (detect != 2'b00) begin
            age <= 3'd1;
            last_odd <= detect[1];
        end else if (age != 3'd5) begin
            age <= age + 3'd1;
        end
    end

    wire [4:0] distance = {1'b0, age, 1'b0} + {4'd0, detect[1]} - {4'd0, last_odd};

    assign allowed = (detect == 2'b00) || (detect != 2'b11 && distance >= 5'd9);

endmodule

// declared for the SystemVerilog reader, defined on the solver's step in step_delay.v
module step_delay (
    input  d,
    output q
);
endmodule

module RM_IHPSG13_1P_256x16_c2_bm_bist (
    input         A_CLK,
    input         A_MEN,
    input         A_WEN,
    input         A_REN,
    input  [7:0]  A_ADDR,
    input  [15:0] A_DIN,
    input         A_DLY,
    output [15:0] A_DOUT,
    input  [15:0] A_BM,
    input         A_BIST_CLK,
    input         A_BIST_EN,
    input         A_BIST_MEN,
    input         A_BIST_WEN,
    input         A_BIST_REN,
    input  [7:0]  A_BIST_ADDR,
    input  [15:0] A_BIST_DIN,
    input  [15:0] A_BIST_BM
);

    // Both copies read the same free data. The miter holds their enables equal, and their address and
    // data equal whenever an enable is high, so two real memories with the same contents would read the
    // same words.
    assign A_DOUT = edge_miter.memory_data;

endmodule

module edge_miter #(
    parameter SPACING = 1,
    parameter STIMULUS = 0
) (
    input         clk,
    input         rst_n,
    input         scan_en,
    input  [11:0] edge_level,
    input         shot_start,
    input         window_start,
    input  [12:0] y0,
    input  [12:0] y1,
    input  [1:0]  detect,
    input  [15:0] peak0,
    input  [15:0] peak1,
    input         walk_request,
    input         walk_write,
    input  [7:0]  walk_address,
    input  [15:0] walk_wdata,
    input  [15:0] memory_data
);

    wire        walk_done_a, walk_done_b;
    wire [15:0] walk_rdata_a, walk_rdata_b;
    wire        valid_a, valid_b;
    wire        noedge_a, noedge_b;
    wire [17:0] range_a, range_b;
    wire [7:0]  width_a, width_b;
    wire [15:0] peak_a, peak_b;
    wire [8:0]  position_a, position_b;
    wire        close_a, close_b;

    mer_edge u_reference (
        .clk(clk), .rst_n(rst_n), .scan_en(scan_en), .edge_level(edge_level), .shot_start(shot_start),
        .window_start(window_start), .y0(y0), .y1(y1), .detect(detect), .peak0(peak0), .peak1(peak1),
        .walk_request(walk_request), .walk_write(walk_write), .walk_address(walk_address),
        .walk_wdata(walk_wdata), .walk_done(walk_done_a), .walk_rdata(walk_rdata_a), .echo_valid(valid_a),
        .echo_noedge(noedge_a), .echo_range(range_a), .echo_width(width_a), .echo_peak(peak_a),
        .echo_position(position_a), .window_close(close_a)
    );

    mer_edge_mutant u_mutant (
        .clk(clk), .rst_n(rst_n), .scan_en(scan_en), .edge_level(edge_level), .shot_start(shot_start),
        .window_start(window_start), .y0(y0), .y1(y1), .detect(detect), .peak0(peak0), .peak1(peak1),
        .walk_request(walk_request), .walk_write(walk_write), .walk_address(walk_address),
        .walk_wdata(walk_wdata), .walk_done(walk_done_b), .walk_rdata(walk_rdata_b), .echo_valid(valid_b),
        .echo_noedge(noedge_b), .echo_range(range_b), .echo_width(width_b), .echo_peak(peak_b),
        .echo_position(position_b), .window_close(close_b)
    );

    // functional mode (specification, Clocks and modes: func has scan_en low)
    always @* begin
        assume (!scan_en);
    end

    // detections at least nine samples apart (specification, CFAR and peak picking: a detection is larger
    // than its eight left neighbours and not smaller than its eight right ones)
    // The rule holds between resets, since the CFAR is reset with the edge unit.
    wire spacing_allowed;

    detection_spacing u_spacing (.clk(clk), .rst_n(rst_n), .detect(detect), .allowed(spacing_allowed));

    always @* begin
        if (SPACING) begin
            assume (spacing_allowed);
        end
    end

    // failing variant: a clock edge on every other step, the reset up to the first edge and one shot whose
    // window opens in cycle 24, with an even detection in cycle 24 and an odd one in cycle 25
    // The first detection has no rising crossing in its search span and the second one has one at lead
    // offset 0. The odd sample of cycle 9, below the edge level, is trail bit 10 of the first detection.
    reg [5:0] cycle = 6'd0;
    wire      clock_previous;

    always @(posedge clk) begin
        if (cycle != 6'd63) begin
            cycle <= cycle + 6'd1;
        end
    end

    step_delay u_step (.d(clk), .q(clock_previous));

    always @* begin
        if (STIMULUS) begin
            assume (clk != clock_previous);
            assume (rst_n == (cycle != 6'd0));
            assume (shot_start == (cycle == 6'd1) && window_start == (cycle == 6'd1));
            assume (edge_level == 12'd100);
            assume (y0 == ((cycle == 6'd8 || cycle == 6'd9) ? 13'd200 : 13'd0));
            assume (y1 == ((cycle == 6'd7 || cycle == 6'd8) ? 13'd200 : 13'd0));
            assume (detect == ((cycle == 6'd24) ? 2'b01 : (cycle == 6'd25) ? 2'b10 : 2'b00));
            assume (peak0 == 16'd500 && peak1 == 16'd600);
            assume (!walk_request && !walk_write && walk_address == 8'd0 && walk_wdata == 16'd0);
            assume (memory_data == 16'd0);
        end
    end

    // compared from the first clock edge in reset on, when every flop and clock gate has its reset value
    reg reset_seen = 1'b0;

    always @(posedge clk) begin
        if (!rst_n) begin
            reset_seen <= 1'b1;
        end
    end

    // lead_found, memory_address and memory_wdata have no reset and are compared once loaded after that edge
    reg lead_loaded = 1'b0;
    reg address_loaded = 1'b0;

    always @(posedge u_reference.stage_a_clk) begin
        if (reset_seen) begin
            lead_loaded <= 1'b1;
        end
    end

    always @(posedge u_reference.memory_address_clk) begin
        if (reset_seen) begin
            address_loaded <= 1'b1;
        end
    end

    // lead found for the detection whose trail search stage b holds
    // It has no reset, like lead_found, since a reset between two clock edges clears neither of them nor valid_b.
    reg captured_found;

    always @(posedge clk) begin
        if (u_reference.valid_a) begin
            captured_found <= u_reference.lead_found;
        end
    end

    // outputs
    always @* if (reset_seen) begin
        assert (walk_done_a == walk_done_b && walk_rdata_a == walk_rdata_b);
        assert (valid_a == valid_b && noedge_a == noedge_b && range_a == range_b && width_a == width_b);
        assert (peak_a == peak_b && position_a == position_b && close_a == close_b);
    end

    // every register and clock gate outside the trail search is the same
    always @* if (reset_seen) begin
        assert (u_reference.window_phase == u_mutant.window_phase);
        assert (u_reference.window_count == u_mutant.window_count);
        assert (u_reference.history_active == u_mutant.history_active);
        assert (u_reference.y_previous == u_mutant.y_previous);
        assert (u_reference.above_history == u_mutant.above_history);
        assert (u_reference.quotient_stored == u_mutant.quotient_stored);
        assert (u_reference.u_divider0.operand_numerator == u_mutant.u_divider0.operand_numerator);
        assert (u_reference.u_divider0.operand_denominator == u_mutant.u_divider0.operand_denominator);
        assert (u_reference.u_divider0.operand_exact == u_mutant.u_divider0.operand_exact);
        assert (u_reference.u_divider0.stage_remainder == u_mutant.u_divider0.stage_remainder);
        assert (u_reference.u_divider0.stage_denominator == u_mutant.u_divider0.stage_denominator);
        assert (u_reference.u_divider0.stage_bits == u_mutant.u_divider0.stage_bits);
        assert (u_reference.u_divider0.stage_exact == u_mutant.u_divider0.stage_exact);
        assert (u_reference.u_divider0.quotient_register == u_mutant.u_divider0.quotient_register);
        assert (u_reference.u_divider1.operand_numerator == u_mutant.u_divider1.operand_numerator);
        assert (u_reference.u_divider1.operand_denominator == u_mutant.u_divider1.operand_denominator);
        assert (u_reference.u_divider1.operand_exact == u_mutant.u_divider1.operand_exact);
        assert (u_reference.u_divider1.stage_remainder == u_mutant.u_divider1.stage_remainder);
        assert (u_reference.u_divider1.stage_denominator == u_mutant.u_divider1.stage_denominator);
        assert (u_reference.u_divider1.stage_bits == u_mutant.u_divider1.stage_bits);
        assert (u_reference.u_divider1.stage_exact == u_mutant.u_divider1.stage_exact);
        assert (u_reference.u_divider1.quotient_register == u_mutant.u_divider1.quotient_register);
        assert (u_reference.lead_select == u_mutant.lead_select);
        assert (u_reference.detection_index == u_mutant.detection_index);
        assert (u_reference.detection_phase == u_mutant.detection_phase);
        assert (u_reference.detection_peak == u_mutant.detection_peak);
        assert (u_reference.edge_lead_quotient == u_mutant.edge_lead_quotient);
        assert (u_reference.edge_lead_offset == u_mutant.edge_lead_offset);
        assert (u_reference.echo_base == u_mutant.echo_base);
        assert (u_reference.echo_width_register == u_mutant.echo_width_register);
        assert (u_reference.echo_noedge_register == u_mutant.echo_noedge_register);
        assert (u_reference.echo_peak_register == u_mutant.echo_peak_register);
        assert (u_reference.echo_position_register == u_mutant.echo_position_register);
        assert (u_reference.ring_busy == u_mutant.ring_busy && u_reference.ring_stage == u_mutant.ring_stage);
        assert (u_reference.memory_enable == u_mutant.memory_enable);
        assert (u_reference.memory_write == u_mutant.memory_write);
        assert (u_reference.read_pending == u_mutant.read_pending);
        assert (u_reference.walk_data == u_mutant.walk_data);
        assert (u_reference.valid_a == u_mutant.valid_a && u_reference.valid_b == u_mutant.valid_b);
        assert (u_reference.valid_c == u_mutant.valid_c && u_reference.valid_read == u_mutant.valid_read);
        assert (u_reference.valid_walk == u_mutant.valid_walk && u_reference.valid_range == u_mutant.valid_range);
        assert (u_reference.echo_range_register == u_mutant.echo_range_register);
        assert (u_reference.close_delay == u_mutant.close_delay);
        assert (u_reference.u_history_gate.u_cell.enable_latched == u_mutant.u_history_gate.u_cell.enable_latched);
        assert (u_reference.u_stage_a_gate.u_cell.enable_latched == u_mutant.u_stage_a_gate.u_cell.enable_latched);
        assert (u_reference.u_stage_b_gate.u_cell.enable_latched == u_mutant.u_stage_b_gate.u_cell.enable_latched);
        assert (u_reference.u_walk_data_gate.u_cell.enable_latched == u_mutant.u_walk_data_gate.u_cell.enable_latched);
        assert (u_reference.u_range_gate.u_cell.enable_latched == u_mutant.u_range_gate.u_cell.enable_latched);
    end

    // registers without reset once loaded
    always @* begin
        assert (reset_seen || !lead_loaded && !address_loaded);
    end

    always @* if (reset_seen) begin
        if (lead_loaded) begin
            assert (u_reference.lead_found == u_mutant.lead_found);
        end
        if (address_loaded) begin
            assert (u_reference.memory_address == u_mutant.memory_address);
            assert (u_reference.memory_wdata == u_mutant.memory_wdata);
        end
        if (u_reference.valid_a || u_reference.valid_b) begin
            assert (lead_loaded);
        end
        if (u_reference.memory_enable) begin
            assert (address_loaded);
        end
    end

    // the latches of the gates fed by valid_b keep a value from before the reset until the clock falls after
    // the first edge in reset, so they are compared while the clock is low
    always @* if (reset_seen && !clk) begin
        assert (u_reference.u_stage_c_gate.u_cell.enable_latched == u_mutant.u_stage_c_gate.u_cell.enable_latched);
        assert (u_reference.u_memory_address_gate.u_cell.enable_latched ==
                u_mutant.u_memory_address_gate.u_cell.enable_latched);
    end

    // the lead is one sample or none, and every quotient lies in 0 to 16
    always @* if (reset_seen) begin
        assert ((u_reference.lead_select & (u_reference.lead_select - 18'd1)) == 18'd0);
        if (u_reference.valid_a) begin
            assert (u_reference.lead_found == (u_reference.lead_select != 18'd0));
        end
        assert (u_reference.edge_lead_offset <= 5'd17);
        assert (u_reference.edge_lead_quotient <= 5'd16);
        assert (u_reference.u_divider0.quotient_register <= 5'd16);
        assert (u_reference.u_divider1.quotient_register <= 5'd16);
    end

    genvar entry;
    generate
        for (entry = 0; entry < 48; entry = entry + 1) begin : stored_range
            always @* if (reset_seen) begin
                assert (u_reference.quotient_stored[5*entry +: 5] <= 5'd16);
            end
        end
    endgenerate

    // stage b is read with the lead of its own detection, since detections are never in adjacent cycles
    always @* if (reset_seen && SPACING) begin
        if (u_reference.valid_a) begin
            assert (u_spacing.age == 3'd1);
        end
        if (u_reference.valid_b) begin
            assert (u_spacing.age == 3'd2 || !u_reference.window_open);
            assert (u_reference.lead_found == captured_found);
        end
    end

    // trail search with the forced bit
    // Bit 10 lies outside the window only without a lead or with a lead offset of 11 to 17. With no
    // falling crossing in the window, the mutant then takes a trail 17 to 23 samples after the lead,
    // whose width is limited to 255 as without a trail, and without a lead the width is 0 in both.
    always @* if (reset_seen) begin
        if (u_reference.trail_found != u_mutant.trail_found ||
            u_reference.edge_trail_offset != u_mutant.edge_trail_offset ||
            u_reference.edge_trail_quotient != u_mutant.edge_trail_quotient) begin
            assert (!u_reference.trail_found && u_reference.edge_trail_offset == 5'd0);
            assert (u_reference.edge_trail_quotient == 5'd0);
            assert (u_mutant.trail_found && u_mutant.edge_trail_offset == 5'd10);
            if (captured_found) begin
                assert (u_reference.edge_lead_offset >= 5'd11);
            end
        end
        if (SPACING && u_reference.valid_b) begin
            assert (u_reference.width == u_mutant.width);
        end
    end

endmodule
