module mer_report_stream (
    input             clk,
    input             rst_n,
    input             scan_en,

    input      [1:0]  buffer_full,
    input      [7:0]  buffer0_count,
    input      [7:0]  buffer1_count,
    output            read_enable,
    output reg        read_buffer,
    output reg [7:0]  read_address,
    output            drain_done,
    input      [63:0] buffer0_rdata,
    input      [63:0] buffer1_rdata,

    input             rpt_ready,
    output reg        rpt_valid,
    output reg [63:0] rpt_data,
    output reg        rpt_last
);

    // words read and not yet sent, at most four
    // A read reaches the output register three cycles after it is issued, so
    // four words keep the stream full without looking at rpt_ready in the
    // memory's cycle.
    reg  [2:0] held;
    wire       send = rpt_valid & rpt_ready;

    // memory reads in shot order
    wire [7:0] count = read_buffer ? buffer1_count : buffer0_count;
    wire [7:0] next_address = read_address + 8'd1;
    wire       last_read = (next_address == count);

    assign read_enable = buffer_full[read_buffer] & (held != 3'd4);
    assign drain_done = read_enable & last_read;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_buffer <= 1'b0;
            read_address <= 8'd0;
        end else if (drain_done) begin
            read_buffer <= ~read_buffer;
            read_address <= 8'd0;
        end else if (read_enable) begin
            read_address <= next_address;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            held <= 3'd0;
        end else begin
            held <= held + {2'd0, read_enable} - {2'd0, send};
        end
    end

    // read data registers at the memory pins
    reg        access_valid;
    reg        access_buffer;
    reg        access_last;
    reg        capture_valid;
    reg        capture_buffer;
    reg        capture_last;
    reg [63:0] capture0;
    reg [63:0] capture1;
    wire       capture0_clk;
    wire       capture1_clk;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            access_valid <= 1'b0;
            access_buffer <= 1'b0;
            access_last <= 1'b0;
            capture_valid <= 1'b0;
            capture_buffer <= 1'b0;
            capture_last <= 1'b0;
        end else begin
            access_valid <= read_enable;
            access_buffer <= read_buffer;
            access_last <= last_read;
            capture_valid <= access_valid;
            capture_buffer <= access_buffer;
            capture_last <= access_last;
        end
    end

    mer_clock_gate u_capture0_gate (
        .clk         (clk),
        .enable      (access_valid & ~access_buffer),
        .test_enable (scan_en),
        .gated_clk   (capture0_clk)
    );

    mer_clock_gate u_capture1_gate (
        .clk         (clk),
        .enable      (access_valid & access_buffer),
        .test_enable (scan_en),
        .gated_clk   (capture1_clk)
    );

    always @(posedge capture0_clk or negedge rst_n) begin
        if (!rst_n) begin
            capture0 <= 64'd0;
        end else begin
            capture0 <= buffer0_rdata;
        end
    end

    always @(posedge capture1_clk or negedge rst_n) begin
        if (!rst_n) begin
            capture1 <= 64'd0;
        end else begin
            capture1 <= buffer1_rdata;
        end
    end

    wire [64:0] incoming = capture_buffer ? {capture_last, capture1} : {capture_last, capture0};

    // spare words behind the output register
    reg  [1:0]  spare_count;
    reg  [64:0] spare0;
    reg  [64:0] spare1;
    reg  [64:0] spare2;
    wire        out_free = ~rpt_valid | send;
    wire        spare_take = out_free & (spare_count != 2'd0);
    wire        direct = out_free & (spare_count == 2'd0) & capture_valid;
    wire        spare_put = capture_valid & ~direct;
    wire [1:0]  put_position = spare_count - {1'b0, spare_take};
    wire        spare0_clk;
    wire        spare1_clk;
    wire        spare2_clk;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            spare_count <= 2'd0;
        end else begin
            spare_count <= spare_count + {1'b0, spare_put} - {1'b0, spare_take};
        end
    end

    mer_clock_gate u_spare0_gate (
        .clk         (clk),
        .enable      (spare_take | (spare_put & (put_position == 2'd0))),
        .test_enable (scan_en),
        .gated_clk   (spare0_clk)
    );

    mer_clock_gate u_spare1_gate (
        .clk         (clk),
        .enable      (spare_take | (spare_put & (put_position == 2'd1))),
        .test_enable (scan_en),
        .gated_clk   (spare1_clk)
    );

    mer_clock_gate u_spare2_gate (
        .clk         (clk),
        .enable      (spare_put & (put_position == 2'd2)),
        .test_enable (scan_en),
        .gated_clk   (spare2_clk)
    );

    always @(posedge spare0_clk or negedge rst_n) begin
        if (!rst_n) begin
            spare0 <= 65'd0;
        end else if (spare_put && put_position == 2'd0) begin
            spare0 <= incoming;
        end else begin
            spare0 <= spare1;
        end
    end

    always @(posedge spare1_clk or negedge rst_n) begin
        if (!rst_n) begin
            spare1 <= 65'd0;
        end else if (spare_put && put_position == 2'd1) begin
            spare1 <= incoming;
        end else begin
            spare1 <= spare2;
        end
    end

    always @(posedge spare2_clk or negedge rst_n) begin
        if (!rst_n) begin
            spare2 <= 65'd0;
        end else begin
            spare2 <= incoming;
        end
    end

    // output register
    wire out_load = spare_take | direct;
    wire out_clk;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rpt_valid <= 1'b0;
        end else if (out_free) begin
            rpt_valid <= out_load;
        end
    end

    mer_clock_gate u_out_gate (
        .clk         (clk),
        .enable      (out_load),
        .test_enable (scan_en),
        .gated_clk   (out_clk)
    );

    always @(posedge out_clk or negedge rst_n) begin
        if (!rst_n) begin
            rpt_last <= 1'b0;
            rpt_data <= 64'd0;
        end else if (spare_take) begin
            rpt_last <= spare0[64];
            rpt_data <= spare0[63:0];
        end else begin
            rpt_last <= incoming[64];
            rpt_data <= incoming[63:0];
        end
    end

endmodule
