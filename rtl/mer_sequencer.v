module mer_sequencer #(
    parameter CHANNELS = 2
) (
    input             clk,
    input             rst_n,
    input             rst_ring_n,
    input             scan_mode,
    input             scan_en,

    input             request,
    input      [1:0]  operation,
    input      [91:0] request_data,
    output            acknowledge,
    output     [7:0]  response,

    output reg        tx_strobe,
    output reg [15:0] tx_code,

    output reg        launch_start,
    output reg [15:0] launch_code,
    output reg [3:0]  launch_readback,
    output reg        launch_readback_channel,
    output reg        launch_window,

    output reg        window_close,
    output reg [15:0] shot_number,
    output reg [1:0]  code_index,
    output reg        shot_readback,
    output reg [2:0]  shot_readback_channel
);

    localparam APPLY          = 2'd0;
    localparam READBACK_WRITE = 2'd1;

    wire        ring_rst_copy_n;
    wire        start;
    wire [1:0]  staged_operation;
    wire [91:0] staged_data;
    reg         readback_armed;
    reg  [2:0]  readback_channel;

    // ring reset state in the core domain
    mer_reset_sync u_ring_reset_copy (
        .clk       (clk),
        .rst_n_in  (rst_ring_n),
        .scan_mode (scan_mode),
        .rst_n_out (ring_rst_copy_n)
    );

    // every operation completes in its start cycle
    mer_handshake_core #(
        .OPERATION_WIDTH (2),
        .REQUEST_WIDTH   (92),
        .RESPONSE_WIDTH  (8)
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
        .done             (start),
        .response_data    ({readback_armed, 4'd0, readback_channel})
    );

    wire apply = start & (staged_operation == APPLY);
    wire readback_write = start & (staged_operation == READBACK_WRITE);

    // limits applied on the way into pending
    wire [15:0] staged_period = staged_data[16:1];
    wire [7:0]  staged_offset = staged_data[24:17];
    wire [15:0] staged_seed = staged_data[88:73];
    wire [15:0] period_last_value = (staged_period < 16'd640) ? 16'd639 : staged_period - 16'd1;
    wire [7:0]  window_value = (staged_offset < 8'd16) ? 8'd16 : staged_offset;
    wire [9:0]  close_value = {2'b00, window_value} + 10'd257;
    wire [15:0] seed_value = (staged_seed == 16'd0) ? 16'd1 : staged_seed;
    wire [98:0] pending_value = {seed_value, staged_data[72:25], close_value, window_value, period_last_value, staged_data[0]};

    // pending and shadow settings
    reg  [98:0] pending;
    reg  [98:0] shadow;
    reg         pending_new;
    reg         active;
    reg  [15:0] elapsed;
    wire        pending_clk;
    wire        shadow_clk;

    wire        run = shadow[0];
    wire [15:0] period_last = shadow[16:1];
    wire [7:0]  window = shadow[24:17];
    wire [9:0]  close = shadow[34:25];
    wire [15:0] seed = shadow[98:83];

    wire due = active & (elapsed == period_last);
    wire first = run & ~active;
    wire move = pending_new & (~run | due);
    wire fire = first | (due & (~pending_new | pending[0]));

    mer_clock_gate u_pending_gate (
        .clk         (clk),
        .enable      (apply),
        .test_enable (scan_en),
        .gated_clk   (pending_clk)
    );

    always @(posedge pending_clk or negedge rst_n) begin
        if (!rst_n) begin
            pending <= 99'd0;
        end else begin
            pending <= pending_value;
        end
    end

    // an apply in the move cycle stays pending for the next shot
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pending_new <= 1'b0;
        end else if (apply) begin
            pending_new <= 1'b1;
        end else if (move) begin
            pending_new <= 1'b0;
        end
    end

    mer_clock_gate u_shadow_gate (
        .clk         (clk),
        .enable      (move),
        .test_enable (scan_en),
        .gated_clk   (shadow_clk)
    );

    always @(posedge shadow_clk or negedge rst_n) begin
        if (!rst_n) begin
            shadow <= 99'd0;
        end else begin
            shadow <= pending;
        end
    end

    // shot period
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            active <= 1'b0;
            elapsed <= 16'd0;
        end else if (fire) begin
            active <= 1'b1;
            elapsed <= 16'd0;
        end else if (due) begin
            active <= 1'b0;
        end else if (active) begin
            elapsed <= elapsed + 16'd1;
        end
    end

    // code choice
    // A shot that takes new settings at its start also takes their codes.
    reg  [15:0] lfsr;
    wire [47:0] codes = move ? pending[82:35] : shadow[82:35];
    wire [15:0] lfsr_source = first ? seed : lfsr;
    wire [1:0]  index = lfsr_source[1:0];
    wire [11:0] chosen_code = codes[12*index +: 12];
    wire        feedback = lfsr_source[15] ^ lfsr_source[13] ^ lfsr_source[12] ^ lfsr_source[10];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lfsr <= 16'd0;
        end else if (fire) begin
            lfsr <= {lfsr_source[14:0], feedback};
        end
    end

    // transmitter and shot record
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tx_strobe <= 1'b0;
        end else begin
            tx_strobe <= fire;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tx_code <= 16'd0;
            code_index <= 2'd0;
            shot_number <= 16'd0;
            shot_readback <= 1'b0;
            shot_readback_channel <= 3'd0;
        end else if (fire) begin
            tx_code <= {4'b1000, chosen_code};
            code_index <= index;
            shot_number <= first ? 16'd0 : shot_number + 16'd1;
            shot_readback <= readback_armed;
            shot_readback_channel <= readback_channel;
        end
    end

    // readback arm
    // A write in the cycle that a shot takes the arm is kept for the next shot.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            readback_armed <= 1'b0;
        end else if (readback_write) begin
            readback_armed <= 1'b1;
        end else if (fire) begin
            readback_armed <= 1'b0;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            readback_channel <= 3'd0;
        end else if (readback_write) begin
            readback_channel <= staged_data[91:89];
        end
    end

    // broadcast launch, one cycle after the transmitter
    // Channel n is local channel n % CHANNELS of partition n / CHANNELS, and
    // the local channel port has one bit, as a partition has one or two.
    wire [2:0] readback_partition = shot_readback_channel / CHANNELS;
    wire       readback_local = (CHANNELS > 1) & shot_readback_channel[0];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            launch_start <= 1'b0;
            launch_code <= 16'd0;
            launch_readback <= 4'd0;
            launch_readback_channel <= 1'b0;
        end else begin
            launch_start <= tx_strobe;
            launch_code <= tx_code;
            launch_readback[0] <= shot_readback & (readback_partition == 3'd0);
            launch_readback[1] <= shot_readback & (readback_partition == 3'd1);
            launch_readback[2] <= shot_readback & (readback_partition == 3'd2);
            launch_readback[3] <= shot_readback & (readback_partition == 3'd3);
            launch_readback_channel <= readback_local;
        end
    end

    // window open and close
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            launch_window <= 1'b0;
            window_close <= 1'b0;
        end else begin
            launch_window <= active & (elapsed == {8'd0, window});
            window_close <= active & (elapsed == {6'd0, close});
        end
    end

endmodule
