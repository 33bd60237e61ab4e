module mer_config #(
    parameter CHANNELS = 2
) (
    input                       clk,
    input                       rst_n,
    input                       rst_ring_n,
    input                       scan_mode,
    input                       scan_en,

    input                       request,
    input  [3:0]                operation,
    input  [100*CHANNELS+23:0]  request_data,
    output                      acknowledge,
    output [23:0]               response,

    input                       shot_start,

    output [CHANNELS-1:0]       cfg_enable,
    output [4*CHANNELS-1:0]     cfg_k,
    output [4*CHANNELS-1:0]     cfg_m,
    output [12*CHANNELS-1:0]    cfg_level,
    output [8*CHANNELS-1:0]     cfg_holdoff,
    output [12*CHANNELS-1:0]    cfg_maxlen,
    output [12*CHANNELS-1:0]    cfg_strong,
    output [8*CHANNELS-1:0]     cfg_gain,
    output [8*CHANNELS-1:0]     cfg_alpha,
    output [16*CHANNELS-1:0]    cfg_offset,
    output [12*CHANNELS-1:0]    cfg_edge,
    output [3*CHANNELS-1:0]     cfg_report_limit,

    output reg [CHANNELS-1:0]   walk_request,
    output                      walk_write,
    output [7:0]                walk_address,
    output [15:0]               walk_wdata,
    input  [CHANNELS-1:0]       walk_done,
    input  [16*CHANNELS-1:0]    walk_rdata,

    input  [24*CHANNELS-1:0]    detection_count,
    input  [24*CHANNELS-1:0]    rejected_count
);

    localparam APPLY      = 2'd0;
    localparam SNAPSHOT   = 2'd1;
    localparam WALK_READ  = 2'd2;
    localparam WALK_WRITE = 2'd3;

    wire                     ring_rst_copy_n;
    wire                     start;
    wire [3:0]               staged_operation;
    wire [100*CHANNELS+23:0] staged_data;
    wire                     done;
    wire [23:0]              response_data;

    wire [1:0] kind = staged_operation[1:0];
    wire       channel = staged_operation[2];
    wire       counter_select = staged_operation[3];

    // ring reset state in the core domain
    mer_reset_sync u_ring_reset_copy (
        .clk       (clk),
        .rst_n_in  (rst_ring_n),
        .scan_mode (scan_mode),
        .rst_n_out (ring_rst_copy_n)
    );

    // crossing, core side
    mer_handshake_core #(
        .OPERATION_WIDTH (4),
        .REQUEST_WIDTH   (100*CHANNELS+24),
        .RESPONSE_WIDTH  (24)
    ) u_handshake (
        .clk              (clk),
        .rst_n            (rst_n),
        .ring_rst_n       (ring_rst_copy_n),
        .test_enable      (scan_en),
        .request          (request),
        .operation        (operation),
        .request_data     (request_data),
        .acknowledge      (acknowledge),
        .response         (response),
        .start            (start),
        .staged_operation (staged_operation),
        .staged_data      (staged_data),
        .done             (done),
        .response_data    (response_data)
    );

    // walk access to one channel
    // A committed operation runs to its end even when the ring resets, so the
    // channel never sees its walk request dropped before walk_done.
    wire                walk_finish = |(walk_request & walk_done);
    wire                walk_start = start & ((kind == WALK_READ) | (kind == WALK_WRITE));

    genvar channel_index;
    generate
        for (channel_index = 0; channel_index < CHANNELS; channel_index = channel_index + 1) begin : g_walk
            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    walk_request[channel_index] <= 1'b0;
                end else if (walk_start && channel == channel_index) begin
                    walk_request[channel_index] <= 1'b1;
                end else if (walk_done[channel_index]) begin
                    walk_request[channel_index] <= 1'b0;
                end
            end
        end
    endgenerate

    // walk access held for the channel
    // The walk memory keeps its entries through a core reset. Its address and
    // data come from these registers, which have no reset, because the staged
    // request is cleared asynchronously and its bits would reach the memory's
    // pins in any mix. A reset near the start edge can mix these registers
    // too, but it then clears walk_request before the channel issues the walk.
    wire walk_clk;

    mer_clock_gate u_walk_gate (
        .clk         (clk),
        .enable      (walk_start),
        .test_enable (scan_en),
        .gated_clk   (walk_clk)
    );

    reg        walk_write_held;
    reg [7:0]  walk_address_held;
    reg [15:0] walk_wdata_held;

    always @(posedge walk_clk) begin
        walk_write_held <= kind == WALK_WRITE;
        walk_address_held <= staged_data[97*CHANNELS+23:97*CHANNELS+16];
        walk_wdata_held <= staged_data[97*CHANNELS+15:97*CHANNELS];
    end

    assign walk_write = walk_write_held;
    assign walk_address = walk_address_held;
    assign walk_wdata = walk_wdata_held;

    // counter and walk answers
    wire [23:0] detections = (CHANNELS > 1 && channel) ? detection_count[24*CHANNELS-1:24*CHANNELS-24] : detection_count[23:0];
    wire [23:0] rejections = (CHANNELS > 1 && channel) ? rejected_count[24*CHANNELS-1:24*CHANNELS-24] : rejected_count[23:0];
    wire [15:0] walk_entry = (CHANNELS > 1 && channel) ? walk_rdata[16*CHANNELS-1:16*CHANNELS-16] : walk_rdata[15:0];

    assign response_data = (kind == SNAPSHOT) ? (counter_select ? rejections : detections) : {8'd0, walk_entry};
    assign done = (start & ((kind == APPLY) | (kind == SNAPSHOT))) | walk_finish;

    // pending and shadow configuration
    // An apply loads the pending registers of the channel that it names and
    // leaves the other channel's pending and shadow registers alone.
    wire apply = start & (kind == APPLY);

    generate
        for (channel_index = 0; channel_index < CHANNELS; channel_index = channel_index + 1) begin : g_channel
            mer_channel_config u_channel_config (
                .clk         (clk),
                .rst_n       (rst_n),
                .scan_en     (scan_en),
                .apply       ((CHANNELS == 1) ? apply : apply & (channel == channel_index)),
                .fields      (staged_data[97*channel_index+96:97*channel_index]),
                .limit_field (staged_data[97*CHANNELS+24+3*channel_index +: 3]),
                .shot_start  (shot_start),
                .cfg_enable  (cfg_enable[channel_index]),
                .cfg_k       (cfg_k[4*channel_index+3:4*channel_index]),
                .cfg_m       (cfg_m[4*channel_index+3:4*channel_index]),
                .cfg_level   (cfg_level[12*channel_index+11:12*channel_index]),
                .cfg_holdoff (cfg_holdoff[8*channel_index+7:8*channel_index]),
                .cfg_maxlen  (cfg_maxlen[12*channel_index+11:12*channel_index]),
                .cfg_strong  (cfg_strong[12*channel_index+11:12*channel_index]),
                .cfg_gain    (cfg_gain[8*channel_index+7:8*channel_index]),
                .cfg_alpha   (cfg_alpha[8*channel_index+7:8*channel_index]),
                .cfg_offset  (cfg_offset[16*channel_index+15:16*channel_index]),
                .cfg_edge    (cfg_edge[12*channel_index+11:12*channel_index]),
                .cfg_report_limit (cfg_report_limit[3*channel_index+2:3*channel_index])
            );
        end
    endgenerate

endmodule
