module mer_capture (
    input         clk,
    input         rst_n,
    input         scan_en,
    input         running,
    input  [23:0] adc_pair,
    input         freeze,
    input         strong_pair,
    input         window_start,
    input         wave_read,
    input  [7:0]  wave_address,
    output [31:0] wave_data,
    output        wave_valid
);

    // write timing: the word of pair tw + w is written in cycle tw + w + 4 at address w
    reg [1:0] start_delay;
    reg       write_enable;
    reg [7:0] write_address;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            start_delay <= 2'd0;
            write_enable <= 1'b0;
            write_address <= 8'd0;
        end else begin
            start_delay <= {start_delay[0], window_start};
            if (start_delay[1]) begin
                write_enable <= 1'b1;
                write_address <= 8'd0;
            end else if (write_enable) begin
                write_enable <= write_address != 8'd255;
                write_address <= write_address + 8'd1;
            end
        end
    end

    wire capture_clk;

    mer_clock_gate u_capture_gate (
        .clk         (clk),
        .enable      (window_start | start_delay[0] | start_delay[1] | write_enable),
        .test_enable (scan_en),
        .gated_clk   (capture_clk)
    );

    // Input copy of the raw pair, zero while the channel does not run. It loads in every cycle
    // because pair tw is on the pins one cycle before window_start arrives.
    reg [23:0] pair_delay1;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pair_delay1 <= 24'd0;
        end else begin
            pair_delay1 <= running ? adc_pair : 24'd0;
        end
    end

    // raw pair delayed to meet its freeze and strong flags
    reg [23:0] pair_delay2;
    reg [23:0] pair_delay3;
    reg [25:0] word;

    always @(posedge capture_clk or negedge rst_n) begin
        if (!rst_n) begin
            pair_delay2 <= 24'd0;
            pair_delay3 <= 24'd0;
            word <= 26'd0;
        end else begin
            pair_delay2 <= pair_delay1;
            pair_delay3 <= pair_delay2;
            word <= {strong_pair, freeze, pair_delay3};
        end
    end

    // readback only between windows
    wire [31:0] memory_rdata;

    mer_sram_256x32 u_memory (
        .clk     (clk),
        .enable  (write_enable | wave_read),
        .write   (write_enable),
        .address (write_enable ? write_address : wave_address),
        .wdata   ({6'd0, word}),
        .rdata   (memory_rdata)
    );

    reg read_pending;
    reg read_done;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_pending <= 1'b0;
            read_done <= 1'b0;
        end else begin
            read_pending <= wave_read;
            read_done <= read_pending;
        end
    end

    wire read_clk;

    mer_clock_gate u_read_gate (
        .clk         (clk),
        .enable      (read_pending),
        .test_enable (scan_en),
        .gated_clk   (read_clk)
    );

    reg [31:0] read_data;

    always @(posedge read_clk or negedge rst_n) begin
        if (!rst_n) begin
            read_data <= 32'd0;
        end else begin
            read_data <= memory_rdata;
        end
    end

    assign wave_data = read_data;
    assign wave_valid = read_done;

endmodule
