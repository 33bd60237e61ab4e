module mer8_top (
    clk_core,
    rst_core_n,
    clk_ring,
    rst_ring_n,
    adc_data,
    rpt_valid,
    rpt_ready,
    rpt_data,
    rpt_last,
    tx_strobe,
    tx_code,
    ring_req,
    ring_write,
    ring_addr,
    ring_wdata,
    ring_busy,
    ring_done,
    ring_rdata,
    ring_error,
    scan_en,
    scan_mode,
    scan_in,
    scan_out
);

    // the channel count of mer8_part, whose instances take no override
    localparam CHANNELS = 2;

    input                      clk_core;
    input                      rst_core_n;
    input                      clk_ring;
    input                      rst_ring_n;

    input  [24*4*CHANNELS-1:0] adc_data;

    output                     rpt_valid;
    input                      rpt_ready;
    output [63:0]              rpt_data;
    output                     rpt_last;

    output                     tx_strobe;
    output [15:0]              tx_code;

    input                      ring_req;
    input                      ring_write;
    input  [10:0]              ring_addr;
    input  [7:0]               ring_wdata;
    output                     ring_busy;
    output                     ring_done;
    output [7:0]               ring_rdata;
    output                     ring_error;

    input                      scan_en;
    input                      scan_mode;
    input  [35:0]              scan_in;
    output [35:0]              scan_out;

    // the top's own chains are stitched by the flow
    assign scan_out[35:32] = 4'd0;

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

    // register ring: master, top node, partitions 0 to 3, master
    wire [5:0]  ring_valid;
    wire [5:0]  ring_write_bit;
    wire [5:1]  ring_error_bit;
    wire [17:0] ring_node;
    wire [47:0] ring_frame_addr;
    wire [47:0] ring_frame_data;

    mer_ring_master u_ring_master (
        .clk          (clk_ring),
        .rst_n        (ring_rst_n),
        .ring_req     (ring_req),
        .ring_write   (ring_write),
        .ring_addr    (ring_addr),
        .ring_wdata   (ring_wdata),
        .ring_busy    (ring_busy),
        .ring_done    (ring_done),
        .ring_rdata   (ring_rdata),
        .ring_error   (ring_error),
        .frame_valid  (ring_valid[0]),
        .frame_write  (ring_write_bit[0]),
        .frame_node   (ring_node[2:0]),
        .frame_addr   (ring_frame_addr[7:0]),
        .frame_data   (ring_frame_data[7:0]),
        .return_valid (ring_valid[5]),
        .return_error (ring_error_bit[5]),
        .return_data  (ring_frame_data[47:40])
    );

    wire        sequencer_request;
    wire [1:0]  sequencer_operation;
    wire [91:0] sequencer_request_data;
    wire        sequencer_acknowledge;
    wire [7:0]  sequencer_response;

    mer_top_node #(
        .CHANNELS (CHANNELS)
    ) u_top_node (
        .clk            (clk_ring),
        .rst_n          (ring_rst_n),
        .rst_core_n     (rst_core_n),
        .scan_mode      (scan_mode),
        .scan_en        (scan_en),
        .ring_in_valid  (ring_valid[0]),
        .ring_in_write  (ring_write_bit[0]),
        .ring_in_node   (ring_node[2:0]),
        .ring_in_addr   (ring_frame_addr[7:0]),
        .ring_in_data   (ring_frame_data[7:0]),
        .ring_out_valid (ring_valid[1]),
        .ring_out_write (ring_write_bit[1]),
        .ring_out_error (ring_error_bit[1]),
        .ring_out_node  (ring_node[5:3]),
        .ring_out_addr  (ring_frame_addr[15:8]),
        .ring_out_data  (ring_frame_data[15:8]),
        .request        (sequencer_request),
        .operation      (sequencer_operation),
        .request_data   (sequencer_request_data),
        .acknowledge    (sequencer_acknowledge),
        .response       (sequencer_response)
    );

    // shot sequencer
    wire        launch_start;
    wire [15:0] launch_code;
    wire [3:0]  launch_readback;
    wire        launch_readback_channel;
    wire        launch_window;
    wire        window_close;
    wire [15:0] shot_number;
    wire [1:0]  code_index;
    wire        shot_readback;
    wire [2:0]  shot_readback_channel;

    mer_sequencer #(
        .CHANNELS (CHANNELS)
    ) u_sequencer (
        .clk                     (clk_core),
        .rst_n                   (core_rst_n),
        .rst_ring_n              (rst_ring_n),
        .scan_mode               (scan_mode),
        .scan_en                 (scan_en),
        .request                 (sequencer_request),
        .operation               (sequencer_operation),
        .request_data            (sequencer_request_data),
        .acknowledge             (sequencer_acknowledge),
        .response                (sequencer_response),
        .tx_strobe               (tx_strobe),
        .tx_code                 (tx_code),
        .launch_start            (launch_start),
        .launch_code             (launch_code),
        .launch_readback         (launch_readback),
        .launch_readback_channel (launch_readback_channel),
        .launch_window           (launch_window),
        .window_close            (window_close),
        .shot_number             (shot_number),
        .code_index              (code_index),
        .shot_readback           (shot_readback),
        .shot_readback_channel   (shot_readback_channel)
    );

    // partitions, each with its port registers in the strip above it
    wire [3:0]   shot_start;
    wire [63:0]  shot_code;
    wire [3:0]   shot_readback_part;
    wire [3:0]   shot_readback_channel_part;
    wire [3:0]   shot_window;
    wire [3:0]   part_valid;
    wire [255:0] part_data;
    wire [3:0]   link_valid;
    wire [255:0] link_data;
    wire [3:0]   link_ready;

    mer_partition_port #(
        .CHANNELS (CHANNELS)
    ) u_port0 (
        .clk                     (clk_core),
        .rst_n                   (core_rst_n),
        .launch_start            (launch_start),
        .launch_code             (launch_code),
        .launch_readback         (launch_readback[0]),
        .launch_readback_channel (launch_readback_channel),
        .launch_window           (launch_window),
        .shot_start              (shot_start[0]),
        .shot_code               (shot_code[15:0]),
        .shot_readback           (shot_readback_part[0]),
        .shot_readback_channel   (shot_readback_channel_part[0]),
        .shot_window             (shot_window[0]),
        .part_valid              (part_valid[0]),
        .part_data               (part_data[63:0]),
        .link_valid              (link_valid[0]),
        .link_data               (link_data[63:0])
    );

    mer8_part u_part0 (
        .clk_core              (clk_core),
        .clk_ring              (clk_ring),
        .rst_core_n            (rst_core_n),
        .rst_ring_n            (rst_ring_n),
        .adc_data              (adc_data[24*CHANNELS*0 +: 24*CHANNELS]),
        .shot_start            (shot_start[0]),
        .shot_code             (shot_code[15:0]),
        .shot_readback         (shot_readback_part[0]),
        .shot_readback_channel (shot_readback_channel_part[0]),
        .shot_window           (shot_window[0]),
        .rpt_valid             (part_valid[0]),
        .rpt_data              (part_data[63:0]),
        .rpt_ready             (link_ready[0]),
        .ring_in_valid         (ring_valid[1]),
        .ring_in_write         (ring_write_bit[1]),
        .ring_in_error         (ring_error_bit[1]),
        .ring_in_node          (ring_node[5:3]),
        .ring_in_addr          (ring_frame_addr[15:8]),
        .ring_in_data          (ring_frame_data[15:8]),
        .ring_out_valid        (ring_valid[2]),
        .ring_out_write        (ring_write_bit[2]),
        .ring_out_error        (ring_error_bit[2]),
        .ring_out_node         (ring_node[8:6]),
        .ring_out_addr         (ring_frame_addr[23:16]),
        .ring_out_data         (ring_frame_data[23:16]),
        .scan_en               (scan_en),
        .scan_mode             (scan_mode),
        .scan_in               (scan_in[7:0]),
        .scan_out              (scan_out[7:0])
    );

    mer_partition_port #(
        .CHANNELS (CHANNELS)
    ) u_port1 (
        .clk                     (clk_core),
        .rst_n                   (core_rst_n),
        .launch_start            (launch_start),
        .launch_code             (launch_code),
        .launch_readback         (launch_readback[1]),
        .launch_readback_channel (launch_readback_channel),
        .launch_window           (launch_window),
        .shot_start              (shot_start[1]),
        .shot_code               (shot_code[31:16]),
        .shot_readback           (shot_readback_part[1]),
        .shot_readback_channel   (shot_readback_channel_part[1]),
        .shot_window             (shot_window[1]),
        .part_valid              (part_valid[1]),
        .part_data               (part_data[127:64]),
        .link_valid              (link_valid[1]),
        .link_data               (link_data[127:64])
    );

    mer8_part u_part1 (
        .clk_core              (clk_core),
        .clk_ring              (clk_ring),
        .rst_core_n            (rst_core_n),
        .rst_ring_n            (rst_ring_n),
        .adc_data              (adc_data[24*CHANNELS*1 +: 24*CHANNELS]),
        .shot_start            (shot_start[1]),
        .shot_code             (shot_code[31:16]),
        .shot_readback         (shot_readback_part[1]),
        .shot_readback_channel (shot_readback_channel_part[1]),
        .shot_window           (shot_window[1]),
        .rpt_valid             (part_valid[1]),
        .rpt_data              (part_data[127:64]),
        .rpt_ready             (link_ready[1]),
        .ring_in_valid         (ring_valid[2]),
        .ring_in_write         (ring_write_bit[2]),
        .ring_in_error         (ring_error_bit[2]),
        .ring_in_node          (ring_node[8:6]),
        .ring_in_addr          (ring_frame_addr[23:16]),
        .ring_in_data          (ring_frame_data[23:16]),
        .ring_out_valid        (ring_valid[3]),
        .ring_out_write        (ring_write_bit[3]),
        .ring_out_error        (ring_error_bit[3]),
        .ring_out_node         (ring_node[11:9]),
        .ring_out_addr         (ring_frame_addr[31:24]),
        .ring_out_data         (ring_frame_data[31:24]),
        .scan_en               (scan_en),
        .scan_mode             (scan_mode),
        .scan_in               (scan_in[15:8]),
        .scan_out              (scan_out[15:8])
    );

    mer_partition_port #(
        .CHANNELS (CHANNELS)
    ) u_port2 (
        .clk                     (clk_core),
        .rst_n                   (core_rst_n),
        .launch_start            (launch_start),
        .launch_code             (launch_code),
        .launch_readback         (launch_readback[2]),
        .launch_readback_channel (launch_readback_channel),
        .launch_window           (launch_window),
        .shot_start              (shot_start[2]),
        .shot_code               (shot_code[47:32]),
        .shot_readback           (shot_readback_part[2]),
        .shot_readback_channel   (shot_readback_channel_part[2]),
        .shot_window             (shot_window[2]),
        .part_valid              (part_valid[2]),
        .part_data               (part_data[191:128]),
        .link_valid              (link_valid[2]),
        .link_data               (link_data[191:128])
    );

    mer8_part u_part2 (
        .clk_core              (clk_core),
        .clk_ring              (clk_ring),
        .rst_core_n            (rst_core_n),
        .rst_ring_n            (rst_ring_n),
        .adc_data              (adc_data[24*CHANNELS*2 +: 24*CHANNELS]),
        .shot_start            (shot_start[2]),
        .shot_code             (shot_code[47:32]),
        .shot_readback         (shot_readback_part[2]),
        .shot_readback_channel (shot_readback_channel_part[2]),
        .shot_window           (shot_window[2]),
        .rpt_valid             (part_valid[2]),
        .rpt_data              (part_data[191:128]),
        .rpt_ready             (link_ready[2]),
        .ring_in_valid         (ring_valid[3]),
        .ring_in_write         (ring_write_bit[3]),
        .ring_in_error         (ring_error_bit[3]),
        .ring_in_node          (ring_node[11:9]),
        .ring_in_addr          (ring_frame_addr[31:24]),
        .ring_in_data          (ring_frame_data[31:24]),
        .ring_out_valid        (ring_valid[4]),
        .ring_out_write        (ring_write_bit[4]),
        .ring_out_error        (ring_error_bit[4]),
        .ring_out_node         (ring_node[14:12]),
        .ring_out_addr         (ring_frame_addr[39:32]),
        .ring_out_data         (ring_frame_data[39:32]),
        .scan_en               (scan_en),
        .scan_mode             (scan_mode),
        .scan_in               (scan_in[23:16]),
        .scan_out              (scan_out[23:16])
    );

    mer_partition_port #(
        .CHANNELS (CHANNELS)
    ) u_port3 (
        .clk                     (clk_core),
        .rst_n                   (core_rst_n),
        .launch_start            (launch_start),
        .launch_code             (launch_code),
        .launch_readback         (launch_readback[3]),
        .launch_readback_channel (launch_readback_channel),
        .launch_window           (launch_window),
        .shot_start              (shot_start[3]),
        .shot_code               (shot_code[63:48]),
        .shot_readback           (shot_readback_part[3]),
        .shot_readback_channel   (shot_readback_channel_part[3]),
        .shot_window             (shot_window[3]),
        .part_valid              (part_valid[3]),
        .part_data               (part_data[255:192]),
        .link_valid              (link_valid[3]),
        .link_data               (link_data[255:192])
    );

    mer8_part u_part3 (
        .clk_core              (clk_core),
        .clk_ring              (clk_ring),
        .rst_core_n            (rst_core_n),
        .rst_ring_n            (rst_ring_n),
        .adc_data              (adc_data[24*CHANNELS*3 +: 24*CHANNELS]),
        .shot_start            (shot_start[3]),
        .shot_code             (shot_code[63:48]),
        .shot_readback         (shot_readback_part[3]),
        .shot_readback_channel (shot_readback_channel_part[3]),
        .shot_window           (shot_window[3]),
        .rpt_valid             (part_valid[3]),
        .rpt_data              (part_data[255:192]),
        .rpt_ready             (link_ready[3]),
        .ring_in_valid         (ring_valid[4]),
        .ring_in_write         (ring_write_bit[4]),
        .ring_in_error         (ring_error_bit[4]),
        .ring_in_node          (ring_node[14:12]),
        .ring_in_addr          (ring_frame_addr[39:32]),
        .ring_in_data          (ring_frame_data[39:32]),
        .ring_out_valid        (ring_valid[5]),
        .ring_out_write        (ring_write_bit[5]),
        .ring_out_error        (ring_error_bit[5]),
        .ring_out_node         (ring_node[17:15]),
        .ring_out_addr         (ring_frame_addr[47:40]),
        .ring_out_data         (ring_frame_data[47:40]),
        .scan_en               (scan_en),
        .scan_mode             (scan_mode),
        .scan_in               (scan_in[31:24]),
        .scan_out              (scan_out[31:24])
    );

    // report merge and stream
    wire [1:0]  buffer_full;
    wire [7:0]  buffer0_count;
    wire [7:0]  buffer1_count;
    wire        read_enable;
    wire        read_buffer;
    wire [7:0]  read_address;
    wire        drain_done;
    wire [63:0] buffer0_rdata;
    wire [63:0] buffer1_rdata;

    mer_merge #(
        .CHANNELS (CHANNELS)
    ) u_merge (
        .clk                   (clk_core),
        .rst_n                 (core_rst_n),
        .scan_en               (scan_en),
        .link_valid            (link_valid),
        .link_data             (link_data),
        .link_ready            (link_ready),
        .window_close          (window_close),
        .shot_number           (shot_number),
        .code_index            (code_index),
        .shot_code             (tx_code),
        .shot_readback         (shot_readback),
        .shot_readback_channel (shot_readback_channel),
        .buffer_full           (buffer_full),
        .buffer0_count         (buffer0_count),
        .buffer1_count         (buffer1_count),
        .read_enable           (read_enable),
        .read_buffer           (read_buffer),
        .read_address          (read_address),
        .drain_done            (drain_done),
        .buffer0_rdata         (buffer0_rdata),
        .buffer1_rdata         (buffer1_rdata)
    );

    mer_report_stream u_stream (
        .clk           (clk_core),
        .rst_n         (core_rst_n),
        .scan_en       (scan_en),
        .buffer_full   (buffer_full),
        .buffer0_count (buffer0_count),
        .buffer1_count (buffer1_count),
        .read_enable   (read_enable),
        .read_buffer   (read_buffer),
        .read_address  (read_address),
        .drain_done    (drain_done),
        .buffer0_rdata (buffer0_rdata),
        .buffer1_rdata (buffer1_rdata),
        .rpt_ready     (rpt_ready),
        .rpt_valid     (rpt_valid),
        .rpt_data      (rpt_data),
        .rpt_last      (rpt_last)
    );

endmodule
