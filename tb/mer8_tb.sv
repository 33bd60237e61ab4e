`timescale 1ns/1ps

module mer8_tb;

    logic         clk_core;
    logic         rst_core_n;
    logic         clk_ring;
    logic         rst_ring_n;
    logic [191:0] adc_data;
    wire          rpt_valid;
    logic         rpt_ready;
    wire  [63:0]  rpt_data;
    wire          rpt_last;
    wire          tx_strobe;
    wire  [15:0]  tx_code;
    logic         ring_req;
    logic         ring_write;
    logic [10:0]  ring_addr;
    logic [7:0]   ring_wdata;
    wire          ring_busy;
    wire          ring_done;
    wire  [7:0]   ring_rdata;
    wire          ring_error;
    logic         scan_en;
    logic         scan_mode;
    logic [35:0]  scan_in;
    wire  [35:0]  scan_out;

    mer8_top dut (
        .clk_core   (clk_core),
        .rst_core_n (rst_core_n),
        .clk_ring   (clk_ring),
        .rst_ring_n (rst_ring_n),
        .adc_data   (adc_data),
        .rpt_valid  (rpt_valid),
        .rpt_ready  (rpt_ready),
        .rpt_data   (rpt_data),
        .rpt_last   (rpt_last),
        .tx_strobe  (tx_strobe),
        .tx_code    (tx_code),
        .ring_req   (ring_req),
        .ring_write (ring_write),
        .ring_addr  (ring_addr),
        .ring_wdata (ring_wdata),
        .ring_busy  (ring_busy),
        .ring_done  (ring_done),
        .ring_rdata (ring_rdata),
        .ring_error (ring_error),
        .scan_en    (scan_en),
        .scan_mode  (scan_mode),
        .scan_in    (scan_in),
        .scan_out   (scan_out)
    );

    mer_bench #(
        .LOCAL_CHANNELS (2)
    ) bench (
        .clk_core   (clk_core),
        .rst_core_n (rst_core_n),
        .clk_ring   (clk_ring),
        .rst_ring_n (rst_ring_n),
        .adc_data   (adc_data),
        .rpt_valid  (rpt_valid),
        .rpt_ready  (rpt_ready),
        .rpt_data   (rpt_data),
        .rpt_last   (rpt_last),
        .tx_strobe  (tx_strobe),
        .tx_code    (tx_code),
        .ring_req   (ring_req),
        .ring_write (ring_write),
        .ring_addr  (ring_addr),
        .ring_wdata (ring_wdata),
        .ring_busy  (ring_busy),
        .ring_done  (ring_done),
        .ring_rdata (ring_rdata),
        .ring_error (ring_error),
        .scan_en    (scan_en),
        .scan_mode  (scan_mode),
        .scan_in    (scan_in),
        .scan_out   (scan_out)
    );

endmodule
