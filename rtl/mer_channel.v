module mer_channel (
    input         clk_core,
    input         rst_core_n,
    input         scan_en,
    input  [23:0] adc_pair,
    input         cfg_enable,
    input  [3:0]  cfg_k,
    input  [3:0]  cfg_m,
    input  [11:0] cfg_level,
    input  [7:0]  cfg_holdoff,
    input  [11:0] cfg_maxlen,
    input  [11:0] cfg_strong,
    input  [7:0]  cfg_gain,
    input  [7:0]  cfg_alpha,
    input  [15:0] cfg_offset,
    input  [11:0] cfg_edge,
    input  [2:0]  cfg_report_limit,
    input         shot_start,
    input  [15:0] shot_code,
    input         window_start,
    input         readback,
    input         walk_request,
    input         walk_write,
    input  [7:0]  walk_address,
    input  [15:0] walk_wdata,
    output        walk_done,
    output [15:0] walk_rdata,
    output [23:0] detection_count,
    output [23:0] rejected_count,
    output        table_valid,
    input         table_ready,
    output        table_end,
    output [54:0] table_data,
    input         wave_read,
    input  [7:0]  wave_address,
    output [31:0] wave_data,
    output        wave_valid
);

    // front: corrected samples, correlation, detection
    wire [12:0] y0;
    wire [12:0] y1;
    wire        freeze;
    wire        strong_pair;

    mer_baseline u_baseline (
        .clk          (clk_core),
        .rst_n        (rst_core_n),
        .running      (cfg_enable),
        .adc_pair     (adc_pair),
        .k            (cfg_k),
        .m            (cfg_m),
        .level        (cfg_level),
        .holdoff      (cfg_holdoff),
        .maxlen       (cfg_maxlen),
        .strong_level (cfg_strong),
        .gain         (cfg_gain),
        .y0           (y0),
        .y1           (y1),
        .freeze       (freeze),
        .strong_pair  (strong_pair)
    );

    wire [17:0] correlation0;
    wire [17:0] correlation1;

    mer_correlator u_correlator (
        .clk          (clk_core),
        .rst_n        (rst_core_n),
        .y0           (y0),
        .y1           (y1),
        .shot_start   (shot_start),
        .shot_code    (shot_code),
        .correlation0 (correlation0),
        .correlation1 (correlation1)
    );

    wire [1:0]  detect;
    wire [15:0] peak0;
    wire [15:0] peak1;

    mer_cfar u_cfar (
        .clk          (clk_core),
        .rst_n        (rst_core_n),
        .running      (cfg_enable),
        .correlation0 (correlation0),
        .correlation1 (correlation1),
        .alpha        (cfg_alpha),
        .offset       (cfg_offset),
        .detect       (detect),
        .peak0        (peak0),
        .peak1        (peak1)
    );

    // back: waveform, edges, echo table, counters
    mer_capture u_capture (
        .clk          (clk_core),
        .rst_n        (rst_core_n),
        .scan_en      (scan_en),
        .running      (cfg_enable),
        .adc_pair     (adc_pair),
        .freeze       (freeze),
        .strong_pair  (strong_pair),
        .window_start (window_start),
        .wave_read    (wave_read),
        .wave_address (wave_address),
        .wave_data    (wave_data),
        .wave_valid   (wave_valid)
    );

    wire        echo_valid;
    wire        echo_noedge;
    wire [17:0] echo_range;
    wire [7:0]  echo_width;
    wire [15:0] echo_peak;
    wire [8:0]  echo_position;
    wire        window_close;

    mer_edge u_edge (
        .clk           (clk_core),
        .rst_n         (rst_core_n),
        .scan_en       (scan_en),
        .edge_level    (cfg_edge),
        .shot_start    (shot_start),
        .window_start  (window_start),
        .y0            (y0),
        .y1            (y1),
        .detect        (detect),
        .peak0         (peak0),
        .peak1         (peak1),
        .walk_request  (walk_request),
        .walk_write    (walk_write),
        .walk_address  (walk_address),
        .walk_wdata    (walk_wdata),
        .walk_done     (walk_done),
        .walk_rdata    (walk_rdata),
        .echo_valid    (echo_valid),
        .echo_noedge   (echo_noedge),
        .echo_range    (echo_range),
        .echo_width    (echo_width),
        .echo_peak     (echo_peak),
        .echo_position (echo_position),
        .window_close  (window_close)
    );

    mer_echo_table u_echo_table (
        .clk           (clk_core),
        .rst_n         (rst_core_n),
        .scan_en       (scan_en),
        .echo_valid    (echo_valid),
        .echo_noedge   (echo_noedge),
        .echo_range    (echo_range),
        .echo_width    (echo_width),
        .echo_peak     (echo_peak),
        .echo_position (echo_position),
        .window_close  (window_close),
        .report_limit  (cfg_report_limit),
        .table_valid   (table_valid),
        .table_ready   (table_ready),
        .table_end     (table_end),
        .table_data    (table_data)
    );

    mer_counters u_counters (
        .clk             (clk_core),
        .rst_n           (rst_core_n),
        .scan_en         (scan_en),
        .detect          (detect),
        .freeze          (freeze),
        .detection_count (detection_count),
        .rejected_count  (rejected_count)
    );

endmodule
