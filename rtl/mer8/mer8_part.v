module mer8_part (
    input                     clk_core,
    input                     clk_ring,
    input                     rst_core_n,
    input                     rst_ring_n,

    input  [47:0]             adc_data,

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

    // the partition of two channels, hardened as a level of its own
    mer_part #(
        .CHANNELS (2)
    ) u_part (
        .clk_core              (clk_core),
        .clk_ring              (clk_ring),
        .rst_core_n            (rst_core_n),
        .rst_ring_n            (rst_ring_n),
        .adc_data              (adc_data),
        .shot_start            (shot_start),
        .shot_code             (shot_code),
        .shot_readback         (shot_readback),
        .shot_readback_channel (shot_readback_channel),
        .shot_window           (shot_window),
        .rpt_valid             (rpt_valid),
        .rpt_data              (rpt_data),
        .rpt_ready             (rpt_ready),
        .ring_in_valid         (ring_in_valid),
        .ring_in_write         (ring_in_write),
        .ring_in_error         (ring_in_error),
        .ring_in_node          (ring_in_node),
        .ring_in_addr          (ring_in_addr),
        .ring_in_data          (ring_in_data),
        .ring_out_valid        (ring_out_valid),
        .ring_out_write        (ring_out_write),
        .ring_out_error        (ring_out_error),
        .ring_out_node         (ring_out_node),
        .ring_out_addr         (ring_out_addr),
        .ring_out_data         (ring_out_data),
        .scan_en               (scan_en),
        .scan_mode             (scan_mode),
        .scan_in               (scan_in),
        .scan_out              (scan_out)
    );

endmodule
