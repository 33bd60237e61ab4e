module ring_node_miter (
    input        clk,
    input        rst_n,
    input        rst_core_n,
    input        scan_mode,
    input        scan_en,
    input        in_valid,
    input        in_write,
    input        in_error,
    input  [2:0] in_node,
    input  [7:0] in_addr,
    input  [7:0] in_data,
    input        upstream_acknowledge,
    input [23:0] upstream_response,
    input        acknowledge,
    input [23:0] response
);

    wire        up_valid;
    wire        up_write;
    wire        up_error;
    wire [2:0]  up_node;
    wire [7:0]  up_addr;
    wire [7:0]  up_data;
    wire        upstream_request;
    wire [3:0]  upstream_operation;
    wire [123:0] upstream_data;

    wire        valid_a, write_a, error_a, valid_b, write_b, error_b;
    wire [2:0]  node_a, node_b;
    wire [7:0]  addr_a, data_a, addr_b, data_b;
    wire        request_a, request_b;
    wire [3:0]  operation_a, operation_b;
    wire [123:0] request_data_a, request_data_b;

    // the previous node of the ring, as in the top
    mer_ring_node #(.CHANNELS(1)) u_upstream (
        .clk(clk), .rst_n(rst_n), .rst_core_n(rst_core_n), .scan_mode(scan_mode), .scan_en(scan_en),
        .ring_in_valid(in_valid), .ring_in_write(in_write), .ring_in_error(in_error), .ring_in_node(in_node),
        .ring_in_addr(in_addr), .ring_in_data(in_data), .ring_out_valid(up_valid), .ring_out_write(up_write),
        .ring_out_error(up_error), .ring_out_node(up_node), .ring_out_addr(up_addr), .ring_out_data(up_data),
        .request(upstream_request), .operation(upstream_operation), .request_data(upstream_data),
        .acknowledge(upstream_acknowledge), .response(upstream_response)
    );

    mer_ring_node #(.CHANNELS(1)) u_reference (
        .clk(clk), .rst_n(rst_n), .rst_core_n(rst_core_n), .scan_mode(scan_mode), .scan_en(scan_en),
        .ring_in_valid(up_valid), .ring_in_write(up_write), .ring_in_error(up_error), .ring_in_node(up_node),
        .ring_in_addr(up_addr), .ring_in_data(up_data), .ring_out_valid(valid_a), .ring_out_write(write_a),
        .ring_out_error(error_a), .ring_out_node(node_a), .ring_out_addr(addr_a), .ring_out_data(data_a),
        .request(request_a), .operation(operation_a), .request_data(request_data_a),
        .acknowledge(acknowledge), .response(response)
    );

    mer_ring_node_mutant #(.CHANNELS(1)) u_mutant (
        .clk(clk), .rst_n(rst_n), .rst_core_n(rst_core_n), .scan_mode(scan_mode), .scan_en(scan_en),
        .ring_in_valid(up_valid), .ring_in_write(up_write), .ring_in_error(up_error), .ring_in_node(up_node),
        .ring_in_addr(up_addr), .ring_in_data(up_data), .ring_out_valid(valid_b), .ring_out_write(write_b),
        .ring_out_error(error_b), .ring_out_node(node_b), .ring_out_addr(addr_b), .ring_out_data(data_b),
        .request(request_b), .operation(operation_b), .request_data(request_data_b),
        .acknowledge(acknowledge), .response(response)
    );

    // one frame at a time: no new frame while one is in either node
    always @* begin
        if (u_upstream.frame_valid || up_valid || u_reference.frame_valid || valid_a) begin
            assume (!in_valid);
        end
    end

    // compared from the first moment both resets are low, as at power-on
    wire any_reset_n = rst_n | rst_core_n;
    reg  reset_seen = 1'b0;

    always @(posedge clk or negedge any_reset_n) begin
        if (!any_reset_n) begin
            reset_seen <= 1'b1;
        end else begin
            reset_seen <= reset_seen;
        end
    end

    always @* if (reset_seen) begin
        assert (valid_a == valid_b && write_a == write_b && error_a == error_b && node_a == node_b);
        assert (addr_a == addr_b && data_a == data_b);
        assert (request_a == request_b && operation_a == operation_b && request_data_a == request_data_b);
        assert (u_reference.frame_data == u_mutant.frame_data);
        assert (u_reference.frame_valid == u_mutant.frame_valid && u_reference.frame_write == u_mutant.frame_write);
        assert (u_reference.frame_error == u_mutant.frame_error && u_reference.frame_node == u_mutant.frame_node);
        assert (u_reference.frame_addr == u_mutant.frame_addr);
        assert (u_reference.g_bank[0].u_bank.bank == u_mutant.g_bank[0].u_bank.bank);
        assert (u_reference.g_zone[0].pointer_value == u_mutant.g_zone[0].pointer_value);
        assert (u_reference.g_zone[0].low_value == u_mutant.g_zone[0].low_value);
        assert (u_reference.g_zone[0].fetched_value == u_mutant.g_zone[0].fetched_value);
        assert (u_reference.g_zone[0].detections_value == u_mutant.g_zone[0].detections_value);
        assert (u_reference.g_zone[0].rejections_value == u_mutant.g_zone[0].rejections_value);
        assert (u_reference.u_handshake.state == u_mutant.u_handshake.state);
        assert (u_reference.u_handshake.core_alive == u_mutant.u_handshake.core_alive);
        assert (u_reference.u_handshake.commit == u_mutant.u_handshake.commit);
        assert (u_reference.u_handshake.response_staged == u_mutant.u_handshake.response_staged);
        assert (u_reference.u_handshake.u_acknowledge_sync.stage1 == u_mutant.u_handshake.u_acknowledge_sync.stage1);
        assert (u_reference.u_handshake.u_acknowledge_sync.stage2 == u_mutant.u_handshake.u_acknowledge_sync.stage2);
        assert (u_reference.u_core_reset_copy.stage1 == u_mutant.u_core_reset_copy.stage1);
        assert (u_reference.u_core_reset_copy.stage2 == u_mutant.u_core_reset_copy.stage2);

        assert ({1'b0, u_upstream.frame_valid} + {1'b0, up_valid} + {1'b0, u_reference.frame_valid} +
                {1'b0, valid_a} <= 2'd1);

        // a held frame came from the previous node's output, which keeps it while no other frame moves
        if (u_reference.frame_valid) begin
            assert (!u_upstream.frame_valid && !up_valid);
            assert (up_data == u_reference.frame_data);
        end
    end

endmodule
