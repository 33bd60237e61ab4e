module request_sync_miter #(
    parameter CLOCK_RATIO = 1
) (
    input         clk_core,
    input         clk_ring,
    input         rst_core_n,
    input         rst_ring_n,
    input         scan_mode,
    input         scan_en,
    input         ring_in_valid,
    input         ring_in_write,
    input         ring_in_error,
    input  [2:0]  ring_in_node,
    input  [7:0]  ring_in_addr,
    input  [7:0]  ring_in_data,
    input         shot_start,
    input         walk_done,
    input  [15:0] walk_rdata,
    input  [23:0] detection_count,
    input  [23:0] rejected_count
);

    wire         core_rst_n;
    wire         ring_rst_n;
    wire         request;
    wire [3:0]   operation;
    wire [123:0] request_data;

    wire        acknowledge_a, acknowledge_b;
    wire [23:0] response_a, response_b;
    wire        enable_a, enable_b;
    wire [3:0]  k_a, k_b, m_a, m_b;
    wire [11:0] level_a, level_b, maxlen_a, maxlen_b, strong_a, strong_b, edge_a, edge_b;
    wire [7:0]  holdoff_a, holdoff_b, gain_a, gain_b, alpha_a, alpha_b;
    wire [15:0] offset_a, offset_b;
    wire [2:0]  limit_a, limit_b;
    wire        walk_request_a, walk_request_b, walk_write_a, walk_write_b;
    wire [7:0]  walk_address_a, walk_address_b;
    wire [15:0] walk_wdata_a, walk_wdata_b;

    wire        ring_out_valid, ring_out_write, ring_out_error;
    wire [2:0]  ring_out_node;
    wire [7:0]  ring_out_addr, ring_out_data;

    // the partition's reset synchronizers and ring node, as in mer_part
    mer_reset_sync u_core_reset_sync (
        .clk(clk_core), .rst_n_in(rst_core_n), .scan_mode(scan_mode), .rst_n_out(core_rst_n)
    );

    mer_reset_sync u_ring_reset_sync (
        .clk(clk_ring), .rst_n_in(rst_ring_n), .scan_mode(scan_mode), .rst_n_out(ring_rst_n)
    );

    mer_ring_node #(.CHANNELS(1)) u_ring_node (
        .clk(clk_ring), .rst_n(ring_rst_n), .rst_core_n(rst_core_n), .scan_mode(scan_mode), .scan_en(scan_en),
        .ring_in_valid(ring_in_valid), .ring_in_write(ring_in_write), .ring_in_error(ring_in_error),
        .ring_in_node(ring_in_node), .ring_in_addr(ring_in_addr), .ring_in_data(ring_in_data),
        .ring_out_valid(ring_out_valid), .ring_out_write(ring_out_write), .ring_out_error(ring_out_error),
        .ring_out_node(ring_out_node), .ring_out_addr(ring_out_addr), .ring_out_data(ring_out_data),
        .request(request), .operation(operation), .request_data(request_data),
        .acknowledge(acknowledge_a), .response(response_a)
    );

    // the ring node answers the reference, and the mutant must give the same answers
    mer_config #(.CHANNELS(1)) u_reference (
        .clk(clk_core), .rst_n(core_rst_n), .rst_ring_n(rst_ring_n), .scan_mode(scan_mode), .scan_en(scan_en),
        .request(request), .operation(operation), .request_data(request_data), .acknowledge(acknowledge_a),
        .response(response_a), .shot_start(shot_start), .cfg_enable(enable_a), .cfg_k(k_a), .cfg_m(m_a),
        .cfg_level(level_a), .cfg_holdoff(holdoff_a), .cfg_maxlen(maxlen_a), .cfg_strong(strong_a),
        .cfg_gain(gain_a), .cfg_alpha(alpha_a), .cfg_offset(offset_a), .cfg_edge(edge_a),
        .cfg_report_limit(limit_a),
        .walk_request(walk_request_a), .walk_write(walk_write_a), .walk_address(walk_address_a),
        .walk_wdata(walk_wdata_a), .walk_done(walk_done), .walk_rdata(walk_rdata),
        .detection_count(detection_count), .rejected_count(rejected_count)
    );

    mer_config_mutant #(.CHANNELS(1)) u_mutant (
        .clk(clk_core), .rst_n(core_rst_n), .rst_ring_n(rst_ring_n), .scan_mode(scan_mode), .scan_en(scan_en),
        .request(request), .operation(operation), .request_data(request_data), .acknowledge(acknowledge_b),
        .response(response_b), .shot_start(shot_start), .cfg_enable(enable_b), .cfg_k(k_b), .cfg_m(m_b),
        .cfg_level(level_b), .cfg_holdoff(holdoff_b), .cfg_maxlen(maxlen_b), .cfg_strong(strong_b),
        .cfg_gain(gain_b), .cfg_alpha(alpha_b), .cfg_offset(offset_b), .cfg_edge(edge_b),
        .cfg_report_limit(limit_b),
        .walk_request(walk_request_b), .walk_write(walk_write_b), .walk_address(walk_address_b),
        .walk_wdata(walk_wdata_b), .walk_done(walk_done), .walk_rdata(walk_rdata),
        .detection_count(detection_count), .rejected_count(rejected_count)
    );

    // functional mode (specification, Clocks and modes: func has scan_en and scan_mode low)
    always @* begin
        assume (!scan_mode && !scan_en);
    end

    // core clock edge since the last ring clock edge
    reg ring_parity = 1'b0;
    reg core_parity = 1'b0;
    reg ring_gap = 1'b1;

    always @(posedge clk_ring) begin
        ring_parity <= !ring_parity;
        ring_gap <= core_parity == ring_parity;
    end

    always @(posedge clk_core) begin
        core_parity <= ring_parity;
    end

    wire core_edge_since = core_parity == ring_parity;

    // at least one core edge between two ring edges (specification, Clocks and modes: core_clk 7.5 ns and
    // ring_clk 40 ns, asynchronous)
    always @* begin
        if (CLOCK_RATIO) begin
            assume (ring_gap);
        end
    end

    // compared from the first core clock edge with both resets low, as at power-on
    reg reset_seen = 1'b0;

    always @(posedge clk_core) begin
        if (!rst_core_n && !rst_ring_n) begin
            reset_seen <= 1'b1;
        end
    end

    // outputs
    always @* if (reset_seen) begin
        assert (acknowledge_a == acknowledge_b && response_a == response_b);
        assert (enable_a == enable_b && k_a == k_b && m_a == m_b && level_a == level_b && holdoff_a == holdoff_b);
        assert (maxlen_a == maxlen_b && strong_a == strong_b && gain_a == gain_b && alpha_a == alpha_b);
        assert (offset_a == offset_b && edge_a == edge_b && limit_a == limit_b);
        assert (walk_request_a == walk_request_b);

        // the channel issues a walk access only while walk_request is high
        if (walk_request_a) begin
            assert (walk_write_a == walk_write_b && walk_address_a == walk_address_b && walk_wdata_a == walk_wdata_b);
        end
    end

    // the held walk registers have no reset and are the same once a walk start has loaded them
    reg walk_loaded = 1'b0;

    always @(posedge clk_core) begin
        if (reset_seen && u_reference.walk_start) begin
            walk_loaded <= 1'b1;
        end
    end

    always @* begin
        if (walk_loaded) begin
            assert (reset_seen);
        end
    end

    always @* if (reset_seen) begin
        assert (u_reference.u_walk_gate.u_cell.enable_latched == u_mutant.u_walk_gate.u_cell.enable_latched);
        if (walk_loaded) begin
            assert (u_reference.walk_write_held == u_mutant.walk_write_held);
            assert (u_reference.walk_address_held == u_mutant.walk_address_held);
            assert (u_reference.walk_wdata_held == u_mutant.walk_wdata_held);
        end
        if (walk_request_a) begin
            assert (walk_loaded);
        end
    end

    // every register and clock gate but the first request stage is the same
    always @* if (reset_seen) begin
        assert (u_reference.u_handshake.state == u_mutant.u_handshake.state);
        assert (u_reference.u_handshake.start == u_mutant.u_handshake.start);
        assert (u_reference.u_handshake.staged_operation == u_mutant.u_handshake.staged_operation);
        assert (u_reference.u_handshake.staged_data == u_mutant.u_handshake.staged_data);
        assert (u_reference.u_handshake.u_request_sync.stage2 == u_mutant.u_handshake.u_request_sync.stage2);
        assert (u_reference.u_handshake.u_staging_gate.u_cell.enable_latched ==
                u_mutant.u_handshake.u_staging_gate.u_cell.enable_latched);
        assert (u_reference.u_handshake.u_response_gate.u_cell.enable_latched ==
                u_mutant.u_handshake.u_response_gate.u_cell.enable_latched);
        assert (u_reference.u_ring_reset_copy.stage1 == u_mutant.u_ring_reset_copy.stage1);
        assert (u_reference.u_ring_reset_copy.stage2 == u_mutant.u_ring_reset_copy.stage2);
        assert (u_reference.g_channel[0].u_channel_config.pending == u_mutant.g_channel[0].u_channel_config.pending);
        assert (u_reference.g_channel[0].u_channel_config.pending_limit ==
                u_mutant.g_channel[0].u_channel_config.pending_limit);
        assert (u_reference.g_channel[0].u_channel_config.pending_new ==
                u_mutant.g_channel[0].u_channel_config.pending_new);
        assert (u_reference.g_channel[0].u_channel_config.u_pending_gate.u_cell.enable_latched ==
                u_mutant.g_channel[0].u_channel_config.u_pending_gate.u_cell.enable_latched);
        assert (u_reference.g_channel[0].u_channel_config.u_shadow_gate.u_cell.enable_latched ==
                u_mutant.g_channel[0].u_channel_config.u_shadow_gate.u_cell.enable_latched);
    end

    // the ring side raises its request only after the core side has left reset
    // A ring reset copy needs two ring edges and the core alive flag a third, while the core side's
    // synchronizers need two core edges, so by the clock rule the request is low whenever the first
    // request stage is held or released from reset.
    wire core_control_n = u_reference.u_handshake.control_rst_n;

    always @* if (reset_seen && CLOCK_RATIO) begin
        assert (u_ring_node.u_core_reset_copy.stage1 || !u_ring_node.u_core_reset_copy.stage2);
        assert (u_core_reset_sync.stage1 || !u_core_reset_sync.stage2);
        assert (u_ring_reset_sync.stage1 || !u_ring_reset_sync.stage2);
        assert (u_reference.u_ring_reset_copy.stage1 || !u_reference.u_ring_reset_copy.stage2);
        if (u_ring_node.u_core_reset_copy.stage2 || (u_ring_node.u_core_reset_copy.stage1 && core_edge_since)) begin
            assert (u_core_reset_sync.stage1);
        end
        if (u_ring_node.u_core_reset_copy.stage2 && (u_ring_node.u_handshake.core_alive || core_edge_since)) begin
            assert (u_core_reset_sync.stage2);
        end
        if (u_ring_reset_sync.stage2 || (u_ring_reset_sync.stage1 && core_edge_since)) begin
            assert (u_reference.u_ring_reset_copy.stage1);
        end
        if (u_ring_reset_sync.stage2 && core_edge_since) begin
            assert (u_reference.u_ring_reset_copy.stage2);
        end
        if (u_ring_node.u_handshake.core_alive && core_edge_since) begin
            assert (u_reference.u_ring_reset_copy.stage2);
        end
        if (request) begin
            assert (u_ring_node.u_handshake.core_alive && u_ring_node.u_core_reset_copy.stage2);
            assert (core_control_n);
        end
        if (u_reference.u_handshake.u_request_sync.stage1 != u_mutant.u_handshake.u_request_sync.stage1) begin
            assert (!core_control_n);
        end
    end

endmodule
