module mer_part #(
    parameter CHANNELS = 1
) (
    input                     clk_core,
    input                     clk_ring,
    input                     rst_core_n,
    input                     rst_ring_n,

    input  [24*CHANNELS-1:0]  adc_data,

    input                     shot_start,
    input  [15:0]             shot_code,
    input                     shot_readback,
    input                     shot_readback_channel,
    input                     shot_window,

    output                    rpt_valid,
    output [63:0]             rpt_data,
    input                     rpt_ready,

    input                     ring_in_valid,
    input                     ring_in_write,
    input                     ring_in_error,
    input  [2:0]              ring_in_node,
    input  [7:0]              ring_in_addr,
    input  [7:0]              ring_in_data,
    output                    ring_out_valid,
    output                    ring_out_write,
    output                    ring_out_error,
    output [2:0]              ring_out_node,
    output [7:0]              ring_out_addr,
    output [7:0]              ring_out_data,

    input                     scan_en,
    input                     scan_mode,
    input  [7:0]              scan_in,
    output [7:0]              scan_out
);

    // scan chains are stitched by the flow
    assign scan_out = 8'd0;

    // resets
    wire core_rst_n;
    wire ring_rst_n;

    mer_reset_sync u_core_reset_sync (
        .clk       (clk_core),
        .rst_n_in  (rst_core_n),
        .scan_mode (scan_mode),
        .rst_n_out (core_rst_n)
    );

    mer_reset_sync u_ring_reset_sync (
        .clk       (clk_ring),
        .rst_n_in  (rst_ring_n),
        .scan_mode (scan_mode),
        .rst_n_out (ring_rst_n)
    );

    // shot broadcast
    wire                start;
    wire [15:0]         code;
    wire                window_start;
    wire [CHANNELS-1:0] readback;

    mer_shot_input #(
        .CHANNELS (CHANNELS)
    ) u_shot_input (
        .clk                   (clk_core),
        .rst_n                 (core_rst_n),
        .shot_start            (shot_start),
        .shot_code             (shot_code),
        .shot_readback         (shot_readback),
        .shot_readback_channel (shot_readback_channel),
        .shot_window           (shot_window),
        .start                 (start),
        .code                  (code),
        .window_start          (window_start),
        .readback              (readback)
    );

    // register ring
    wire                     request;
    wire [3:0]               operation;
    wire [100*CHANNELS+23:0] request_data;
    wire                     acknowledge;
    wire [23:0]              response;

    mer_ring_node #(
        .CHANNELS (CHANNELS)
    ) u_ring_node (
        .clk            (clk_ring),
        .rst_n          (ring_rst_n),
        .rst_core_n     (rst_core_n),
        .scan_mode      (scan_mode),
        .scan_en        (scan_en),
        .ring_in_valid  (ring_in_valid),
        .ring_in_write  (ring_in_write),
        .ring_in_error  (ring_in_error),
        .ring_in_node   (ring_in_node),
        .ring_in_addr   (ring_in_addr),
        .ring_in_data   (ring_in_data),
        .ring_out_valid (ring_out_valid),
        .ring_out_write (ring_out_write),
        .ring_out_error (ring_out_error),
        .ring_out_node  (ring_out_node),
        .ring_out_addr  (ring_out_addr),
        .ring_out_data  (ring_out_data),
        .request        (request),
        .operation      (operation),
        .request_data   (request_data),
        .acknowledge    (acknowledge),
        .response       (response)
    );

    // core side of the ring and channel configuration
    wire [CHANNELS-1:0]     cfg_enable;
    wire [4*CHANNELS-1:0]   cfg_k;
    wire [4*CHANNELS-1:0]   cfg_m;
    wire [12*CHANNELS-1:0]  cfg_level;
    wire [8*CHANNELS-1:0]   cfg_holdoff;
    wire [12*CHANNELS-1:0]  cfg_maxlen;
    wire [12*CHANNELS-1:0]  cfg_strong;
    wire [8*CHANNELS-1:0]   cfg_gain;
    wire [8*CHANNELS-1:0]   cfg_alpha;
    wire [16*CHANNELS-1:0]  cfg_offset;
    wire [12*CHANNELS-1:0]  cfg_edge;
    wire [3*CHANNELS-1:0]   cfg_report_limit;
    wire [CHANNELS-1:0]     walk_request;
    wire                    walk_write;
    wire [7:0]              walk_address;
    wire [15:0]             walk_wdata;
    wire [CHANNELS-1:0]     walk_done;
    wire [16*CHANNELS-1:0]  walk_rdata;
    wire [24*CHANNELS-1:0]  detection_count;
    wire [24*CHANNELS-1:0]  rejected_count;

    mer_config #(
        .CHANNELS (CHANNELS)
    ) u_config (
        .clk             (clk_core),
        .rst_n           (core_rst_n),
        .rst_ring_n      (rst_ring_n),
        .scan_mode       (scan_mode),
        .scan_en         (scan_en),
        .request         (request),
        .operation       (operation),
        .request_data    (request_data),
        .acknowledge     (acknowledge),
        .response        (response),
        .shot_start      (start),
        .cfg_enable      (cfg_enable),
        .cfg_k           (cfg_k),
        .cfg_m           (cfg_m),
        .cfg_level       (cfg_level),
        .cfg_holdoff     (cfg_holdoff),
        .cfg_maxlen      (cfg_maxlen),
        .cfg_strong      (cfg_strong),
        .cfg_gain        (cfg_gain),
        .cfg_alpha       (cfg_alpha),
        .cfg_offset      (cfg_offset),
        .cfg_edge        (cfg_edge),
        .cfg_report_limit (cfg_report_limit),
        .walk_request    (walk_request),
        .walk_write      (walk_write),
        .walk_address    (walk_address),
        .walk_wdata      (walk_wdata),
        .walk_done       (walk_done),
        .walk_rdata      (walk_rdata),
        .detection_count (detection_count),
        .rejected_count  (rejected_count)
    );

    // report port
    wire [CHANNELS-1:0]     table_valid;
    wire [CHANNELS-1:0]     table_ready;
    wire [CHANNELS-1:0]     table_end;
    wire [55*CHANNELS-1:0]  table_data;
    wire [CHANNELS-1:0]     wave_read;
    wire [7:0]              wave_address;
    wire [32*CHANNELS-1:0]  wave_data;
    wire [CHANNELS-1:0]     wave_valid;

    mer_report_port #(
        .CHANNELS (CHANNELS)
    ) u_report_port (
        .clk          (clk_core),
        .rst_n        (core_rst_n),
        .scan_en      (scan_en),
        .window_start (window_start),
        .readback     (readback),
        .table_valid  (table_valid),
        .table_ready  (table_ready),
        .table_end    (table_end),
        .table_data   (table_data),
        .wave_read    (wave_read),
        .wave_address (wave_address),
        .wave_data    (wave_data),
        .wave_valid   (wave_valid),
        .rpt_ready    (rpt_ready),
        .rpt_valid    (rpt_valid),
        .rpt_data     (rpt_data)
    );

    // channels
    mer_channel u_channel0 (
        .clk_core        (clk_core),
        .rst_core_n      (core_rst_n),
        .scan_en         (scan_en),
        .adc_pair        (adc_data[23:0]),
        .cfg_enable      (cfg_enable[0]),
        .cfg_k           (cfg_k[3:0]),
        .cfg_m           (cfg_m[3:0]),
        .cfg_level       (cfg_level[11:0]),
        .cfg_holdoff     (cfg_holdoff[7:0]),
        .cfg_maxlen      (cfg_maxlen[11:0]),
        .cfg_strong      (cfg_strong[11:0]),
        .cfg_gain        (cfg_gain[7:0]),
        .cfg_alpha       (cfg_alpha[7:0]),
        .cfg_offset      (cfg_offset[15:0]),
        .cfg_edge        (cfg_edge[11:0]),
        .cfg_report_limit (cfg_report_limit[2:0]),
        .shot_start      (start),
        .shot_code       (code),
        .window_start    (window_start),
        .readback        (readback[0]),
        .walk_request    (walk_request[0]),
        .walk_write      (walk_write),
        .walk_address    (walk_address),
        .walk_wdata      (walk_wdata),
        .walk_done       (walk_done[0]),
        .walk_rdata      (walk_rdata[15:0]),
        .detection_count (detection_count[23:0]),
        .rejected_count  (rejected_count[23:0]),
        .table_valid     (table_valid[0]),
        .table_ready     (table_ready[0]),
        .table_end       (table_end[0]),
        .table_data      (table_data[54:0]),
        .wave_read       (wave_read[0]),
        .wave_address    (wave_address),
        .wave_data       (wave_data[31:0]),
        .wave_valid      (wave_valid[0])
    );

    generate
        if (CHANNELS > 1) begin : g_channel1
            mer_channel u_channel1 (
                .clk_core        (clk_core),
                .rst_core_n      (core_rst_n),
                .scan_en         (scan_en),
                .adc_pair        (adc_data[47:24]),
                .cfg_enable      (cfg_enable[1]),
                .cfg_k           (cfg_k[7:4]),
                .cfg_m           (cfg_m[7:4]),
                .cfg_level       (cfg_level[23:12]),
                .cfg_holdoff     (cfg_holdoff[15:8]),
                .cfg_maxlen      (cfg_maxlen[23:12]),
                .cfg_strong      (cfg_strong[23:12]),
                .cfg_gain        (cfg_gain[15:8]),
                .cfg_alpha       (cfg_alpha[15:8]),
                .cfg_offset      (cfg_offset[31:16]),
                .cfg_edge        (cfg_edge[23:12]),
                .cfg_report_limit (cfg_report_limit[5:3]),
                .shot_start      (start),
                .shot_code       (code),
                .window_start    (window_start),
                .readback        (readback[1]),
                .walk_request    (walk_request[1]),
                .walk_write      (walk_write),
                .walk_address    (walk_address),
                .walk_wdata      (walk_wdata),
                .walk_done       (walk_done[1]),
                .walk_rdata      (walk_rdata[31:16]),
                .detection_count (detection_count[47:24]),
                .rejected_count  (rejected_count[47:24]),
                .table_valid     (table_valid[1]),
                .table_ready     (table_ready[1]),
                .table_end       (table_end[1]),
                .table_data      (table_data[109:55]),
                .wave_read       (wave_read[1]),
                .wave_address    (wave_address),
                .wave_data       (wave_data[63:32]),
                .wave_valid      (wave_valid[1])
            );
        end
    endgenerate

endmodule
