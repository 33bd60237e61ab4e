module mer_ring_node #(
    parameter CHANNELS = 2
) (
    input                      clk,
    input                      rst_n,
    input                      rst_core_n,
    input                      scan_mode,
    input                      scan_en,

    input                      ring_in_valid,
    input                      ring_in_write,
    input                      ring_in_error,
    input  [2:0]               ring_in_node,
    input  [7:0]               ring_in_addr,
    input  [7:0]               ring_in_data,
    output reg                 ring_out_valid,
    output reg                 ring_out_write,
    output reg                 ring_out_error,
    output reg [2:0]           ring_out_node,
    output reg [7:0]           ring_out_addr,
    output reg [7:0]           ring_out_data,

    output                     request,
    output [3:0]               operation,
    output [100*CHANNELS+23:0] request_data,
    input                      acknowledge,
    input  [23:0]              response
);

    localparam APPLY      = 2'd0;
    localparam SNAPSHOT   = 2'd1;
    localparam WALK_READ  = 2'd2;
    localparam WALK_WRITE = 2'd3;

    // frame input register
    // It holds a frame for this node while the core answers. Frames reach a
    // node one at a time, so nothing arrives while one is held.
    reg        frame_valid;
    reg        frame_write;
    reg        frame_error;
    reg  [2:0] frame_node;
    reg  [7:0] frame_addr;
    reg  [7:0] frame_data;
    wire       hold;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            frame_valid <= 1'b0;
            frame_write <= 1'b0;
            frame_error <= 1'b0;
            frame_node <= 3'd0;
            frame_addr <= 8'd0;
            frame_data <= 8'd0;
        end else if (!hold) begin
            frame_valid <= ring_in_valid;
            frame_write <= ring_in_write;
            frame_error <= ring_in_error;
            frame_node <= ring_in_node;
            frame_addr <= ring_in_addr;
            frame_data <= ring_in_data;
        end
    end

    // address decode
    wire       local_frame = frame_valid & (frame_node == 3'd0);
    wire       channel = frame_addr[3];
    wire       channel_exists = (CHANNELS > 1) | ~channel;
    wire       bank_address = (frame_addr[7:1] == 7'd0) & ((CHANNELS > 1) | ~frame_addr[0]);
    wire       apply_address = (CHANNELS == 1) ? (frame_addr == 8'h02) : (frame_addr[7:1] == 7'd1);
    wire       counter_address = (frame_addr[7:4] == 4'h1) & (frame_addr[2:0] <= 3'd5) & channel_exists;
    wire       walk_zone = (frame_addr[7:4] == 4'h2) & (frame_addr[2:0] <= 3'd2) & channel_exists;
    wire       counter_rejected = (frame_addr[2:0] >= 3'd3);
    wire       counter_low = counter_address & ((frame_addr[2:0] == 3'd0) | (frame_addr[2:0] == 3'd3));
    wire       counter_middle = counter_address & ((frame_addr[2:0] == 3'd1) | (frame_addr[2:0] == 3'd4));
    wire       counter_high = counter_address & ((frame_addr[2:0] == 3'd2) | (frame_addr[2:0] == 3'd5));
    wire       walk_pointer = walk_zone & (frame_addr[1:0] == 2'd0);
    wire       walk_low = walk_zone & (frame_addr[1:0] == 2'd1);
    wire       walk_high = walk_zone & (frame_addr[1:0] == 2'd2);

    // accesses that use the crossing
    wire apply_access = apply_address & frame_write;
    wire snapshot_access = counter_low & ~frame_write;
    wire walk_read_access = walk_low & ~frame_write;
    wire walk_write_access = walk_high & frame_write;
    wire core_access = local_frame & (apply_access | snapshot_access | walk_read_access | walk_write_access);

    // accesses that the register table lists; counters are read-only
    wire listed = bank_address | apply_address | walk_zone | (counter_address & ~frame_write);

    wire        core_done;
    wire        core_error;
    wire [23:0] response_staged;
    wire        core_rst_copy_n;

    assign hold = core_access & ~core_done;

    mer_handshake_ring #(
        .RESPONSE_WIDTH (24)
    ) u_handshake (
        .clk             (clk),
        .rst_n           (rst_n),
        .core_rst_n      (core_rst_copy_n),
        .start           (core_access),
        .request         (request),
        .acknowledge     (acknowledge),
        .response        (response),
        .done            (core_done),
        .error           (core_error),
        .response_staged (response_staged)
    );

    // core reset state in the ring domain
    mer_reset_sync u_core_reset_copy (
        .clk       (clk),
        .rst_n_in  (rst_core_n),
        .scan_mode (scan_mode),
        .rst_n_out (core_rst_copy_n)
    );

    // configuration banks
    wire [CHANNELS-1:0]     bank_write;
    wire [CHANNELS-1:0]     bank_read;
    wire [8*CHANNELS-1:0]   bank_tail;
    wire [97*CHANNELS-1:0]  bank_fields;
    wire [3*CHANNELS-1:0]   bank_limits;

    genvar channel_index;
    generate
        for (channel_index = 0; channel_index < CHANNELS; channel_index = channel_index + 1) begin : g_bank
            wire         bank_clk;
            wire [127:0] value;

            assign bank_write[channel_index] = local_frame & bank_address & (frame_addr[0] == channel_index) & frame_write;
            assign bank_read[channel_index] = local_frame & bank_address & (frame_addr[0] == channel_index) & ~frame_write;

            mer_clock_gate u_bank_gate (
                .clk         (clk),
                .enable      (bank_write[channel_index] | bank_read[channel_index]),
                .test_enable (scan_en),
                .gated_clk   (bank_clk)
            );

            mer_config_bank #(
                .BYTES (16)
            ) u_bank (
                .clk         (bank_clk),
                .rst_n       (rst_n),
                .shift_write (bank_write[channel_index]),
                .shift_read  (bank_read[channel_index]),
                .wdata       (frame_data),
                .tail        (bank_tail[8*channel_index+7:8*channel_index]),
                .value       (value)
            );

            // fields that have an effect
            assign bank_fields[97*channel_index+96:97*channel_index] = {value[107:32], value[27:16], value[11:4], value[0]};
            assign bank_limits[3*channel_index+2:3*channel_index] = value[114:112];
        end
    endgenerate

    // walk pointers, held low bytes, fetched high bytes, counter copies
    wire [8*CHANNELS-1:0]  pointer;
    wire [8*CHANNELS-1:0]  low_byte;
    wire [8*CHANNELS-1:0]  fetched;
    wire [16*CHANNELS-1:0] detections_copy;
    wire [16*CHANNELS-1:0] rejections_copy;
    wire                   committed = core_done & ~core_error;

    generate
        for (channel_index = 0; channel_index < CHANNELS; channel_index = channel_index + 1) begin : g_zone
            wire        selected = local_frame & (channel == channel_index);
            reg  [7:0]  pointer_value;
            reg  [7:0]  low_value;
            reg  [7:0]  fetched_value;
            reg  [15:0] detections_value;
            reg  [15:0] rejections_value;

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    pointer_value <= 8'd0;
                end else if (selected && walk_pointer && frame_write) begin
                    pointer_value <= 8'd0;
                end else if (selected && walk_high && !frame_write) begin
                    pointer_value <= pointer_value + 8'd1;
                end else if (selected && walk_write_access && committed) begin
                    pointer_value <= pointer_value + 8'd1;
                end
            end

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    low_value <= 8'd0;
                end else if (selected && walk_low && frame_write) begin
                    low_value <= frame_data;
                end
            end

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    fetched_value <= 8'd0;
                end else if (selected && walk_read_access && committed) begin
                    fetched_value <= response_staged[15:8];
                end
            end

            // bits 7:0 of a snapshot are returned at once and never read again
            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    detections_value <= 16'd0;
                end else if (selected && snapshot_access && !counter_rejected && committed) begin
                    detections_value <= response_staged[23:8];
                end
            end

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    rejections_value <= 16'd0;
                end else if (selected && snapshot_access && counter_rejected && committed) begin
                    rejections_value <= response_staged[23:8];
                end
            end

            assign pointer[8*channel_index+7:8*channel_index] = pointer_value;
            assign low_byte[8*channel_index+7:8*channel_index] = low_value;
            assign fetched[8*channel_index+7:8*channel_index] = fetched_value;
            assign detections_copy[16*channel_index+15:16*channel_index] = detections_value;
            assign rejections_copy[16*channel_index+15:16*channel_index] = rejections_value;
        end
    endgenerate

    // crossing request
    wire zone_channel = (CHANNELS > 1) & channel;
    wire bank_channel = (CHANNELS > 1) & frame_addr[0];

    assign operation[1:0] = apply_access ? APPLY : snapshot_access ? SNAPSHOT : walk_read_access ? WALK_READ : WALK_WRITE;
    // with two channels each local channel has an apply of its own, 0x02 and 0x03
    assign operation[2] = (CHANNELS == 1) ? zone_channel : (apply_access ? frame_addr[0] : zone_channel);
    assign operation[3] = counter_rejected;
    // the report limits sit above the walk fields, so that the other request bits keep their places
    assign request_data = {bank_limits, pointer[8*zone_channel +: 8], frame_data, low_byte[8*zone_channel +: 8], bank_fields};

    // read data
    reg [7:0] read_data;

    always @(*) begin
        read_data = 8'd0;
        if (bank_address) begin
            read_data = bank_tail[8*bank_channel +: 8];
        end else if (counter_middle) begin
            read_data = counter_rejected ? rejections_copy[16*zone_channel +: 8] : detections_copy[16*zone_channel +: 8];
        end else if (counter_high) begin
            read_data = counter_rejected ? rejections_copy[16*zone_channel+8 +: 8] : detections_copy[16*zone_channel+8 +: 8];
        end else if (walk_pointer) begin
            read_data = pointer[8*zone_channel +: 8];
        end else if (walk_high) begin
            read_data = fetched[8*zone_channel +: 8];
        end
    end

    // answer of a local frame
    reg  [7:0] answer_data;
    reg        answer_error;

    always @(*) begin
        if (!listed) begin
            answer_error = 1'b1;
            answer_data = 8'd0;
        end else if (core_access && core_error) begin
            answer_error = 1'b1;
            answer_data = 8'd0;
        end else if (snapshot_access || walk_read_access) begin
            answer_error = 1'b0;
            answer_data = response_staged[7:0];
        end else if (frame_write) begin
            answer_error = 1'b0;
            answer_data = frame_data;
        end else begin
            answer_error = 1'b0;
            answer_data = read_data;
        end
    end

    // frame output register
    wire pass = frame_valid & ~hold;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ring_out_valid <= 1'b0;
        end else begin
            ring_out_valid <= pass;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ring_out_write <= 1'b0;
            ring_out_error <= 1'b0;
            ring_out_node <= 3'd0;
            ring_out_addr <= 8'd0;
            ring_out_data <= 8'd0;
        end else if (pass) begin
            ring_out_write <= frame_write;
            ring_out_node <= frame_node - 3'd1;
            ring_out_addr <= frame_addr;
            if (local_frame) begin
                ring_out_error <= frame_error | answer_error;
                ring_out_data <= answer_data;
            end else begin
                ring_out_error <= frame_error;
                ring_out_data <= frame_data;
            end
        end
    end

endmodule
