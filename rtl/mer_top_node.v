module mer_top_node #(
    parameter CHANNELS = 2
) (
    input             clk,
    input             rst_n,
    input             rst_core_n,
    input             scan_mode,
    input             scan_en,

    input             ring_in_valid,
    input             ring_in_write,
    input      [2:0]  ring_in_node,
    input      [7:0]  ring_in_addr,
    input      [7:0]  ring_in_data,
    output reg        ring_out_valid,
    output reg        ring_out_write,
    output reg        ring_out_error,
    output reg [2:0]  ring_out_node,
    output reg [7:0]  ring_out_addr,
    output reg [7:0]  ring_out_data,

    output            request,
    output     [1:0]  operation,
    output     [91:0] request_data,
    input             acknowledge,
    input      [7:0]  response
);

    localparam APPLY          = 2'd0;
    localparam READBACK_WRITE = 2'd1;
    localparam READBACK_READ  = 2'd2;

    // frame input register
    // It holds a frame for this node while the core answers.
    reg        frame_valid;
    reg        frame_write;
    reg  [2:0] frame_node;
    reg  [7:0] frame_addr;
    reg  [7:0] frame_data;
    wire       hold;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            frame_valid <= 1'b0;
            frame_write <= 1'b0;
            frame_node <= 3'd0;
            frame_addr <= 8'd0;
            frame_data <= 8'd0;
        end else if (!hold) begin
            frame_valid <= ring_in_valid;
            frame_write <= ring_in_write;
            frame_node <= ring_in_node;
            frame_addr <= ring_in_addr;
            frame_data <= ring_in_data;
        end
    end

    // address decode
    wire local_frame = frame_valid & (frame_node == 3'd0);
    wire bank_address = (frame_addr == 8'h00);
    wire apply_address = (frame_addr == 8'h02);
    wire readback_address = (frame_addr == 8'h03);
    wire listed = bank_address | apply_address | readback_address;

    // a readback of a channel that the chip lacks is refused without the core
    wire refused = readback_address & frame_write & (frame_data[2:0] >= 4 * CHANNELS);
    wire core_access = local_frame & ((apply_address & frame_write) | (readback_address & ~refused));

    // crossing
    wire        core_done;
    wire        core_error;
    wire [7:0]  response_staged;
    wire        core_rst_copy_n;

    assign hold = core_access & ~core_done;

    mer_reset_sync u_core_reset_copy (
        .clk       (clk),
        .rst_n_in  (rst_core_n),
        .scan_mode (scan_mode),
        .rst_n_out (core_rst_copy_n)
    );

    mer_handshake_ring #(
        .RESPONSE_WIDTH (8)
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

    // sequencer bank
    wire         bank_write = local_frame & bank_address & frame_write;
    wire         bank_read = local_frame & bank_address & ~frame_write;
    wire         bank_clk;
    wire [7:0]   bank_tail;
    wire [127:0] bank_value;

    mer_clock_gate u_bank_gate (
        .clk         (clk),
        .enable      (bank_write | bank_read),
        .test_enable (scan_en),
        .gated_clk   (bank_clk)
    );

    mer_config_bank #(
        .BYTES (16)
    ) u_bank (
        .clk         (bank_clk),
        .rst_n       (rst_n),
        .shift_write (bank_write),
        .shift_read  (bank_read),
        .wdata       (frame_data),
        .tail        (bank_tail),
        .value       (bank_value)
    );

    // fields that have an effect: run, period, offset, codes without their
    // forced top bits, seed
    wire [88:0] bank_fields = {bank_value[127:112], bank_value[107:96], bank_value[91:80], bank_value[75:64], bank_value[59:48], bank_value[39:32], bank_value[31:16], bank_value[0]};

    assign operation = apply_address ? APPLY : (frame_write ? READBACK_WRITE : READBACK_READ);
    assign request_data = {frame_data[2:0], bank_fields};

    // answer of a local frame
    reg [7:0] answer_data;
    reg       answer_error;

    always @(*) begin
        if (!listed) begin
            answer_error = 1'b1;
            answer_data = 8'd0;
        end else if (refused) begin
            answer_error = 1'b1;
            answer_data = 8'd0;
        end else if (core_access && core_error) begin
            answer_error = 1'b1;
            answer_data = 8'd0;
        end else if (frame_write) begin
            answer_error = 1'b0;
            answer_data = frame_data;
        end else if (readback_address) begin
            answer_error = 1'b0;
            answer_data = response_staged;
        end else if (bank_address) begin
            answer_error = 1'b0;
            answer_data = bank_tail;
        end else begin
            answer_error = 1'b0;
            answer_data = 8'd0;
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
                ring_out_error <= answer_error;
                ring_out_data <= answer_data;
            end else begin
                ring_out_error <= 1'b0;
                ring_out_data <= frame_data;
            end
        end
    end

endmodule
