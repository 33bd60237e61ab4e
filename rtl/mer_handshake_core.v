module mer_handshake_core #(
    parameter OPERATION_WIDTH = 4,
    parameter REQUEST_WIDTH   = 8,
    parameter RESPONSE_WIDTH  = 24
) (
    input                        clk,
    input                        rst_n,
    input                        ring_rst_n,
    input                        test_enable,
    input                        request,
    input  [OPERATION_WIDTH-1:0] operation,
    input  [REQUEST_WIDTH-1:0]   request_data,
    output reg                   acknowledge,
    output reg [RESPONSE_WIDTH-1:0] response,
    output reg                   start,
    output reg [OPERATION_WIDTH-1:0] staged_operation,
    output reg [REQUEST_WIDTH-1:0]   staged_data,
    input                        done,
    input  [RESPONSE_WIDTH-1:0]  response_data
);

    localparam IDLE        = 3'd0;
    localparam WAIT1       = 3'd1;
    localparam WAIT2       = 3'd2;
    localparam OPERATE     = 3'd3;
    localparam ACKNOWLEDGE = 3'd4;

    // handshake flops return to idle when either domain resets
    wire control_rst_n = rst_n & ring_rst_n;

    reg  [2:0] state;
    wire       request_sync;
    wire       capture;
    wire       finish;
    wire       staging_clk;
    wire       response_clk;

    mer_sync u_request_sync (
        .clk   (clk),
        .rst_n (control_rst_n),
        .d     (request),
        .q     (request_sync)
    );

    assign capture = (state == IDLE) & request_sync;
    assign finish = (state == OPERATE) & done;

    // four-phase sequence
    always @(posedge clk or negedge control_rst_n) begin
        if (!control_rst_n) begin
            state <= IDLE;
            acknowledge <= 1'b0;
        end else begin
            case (state)
                IDLE: begin
                    if (request_sync) begin
                        state <= WAIT1;
                    end
                end
                WAIT1: begin
                    state <= WAIT2;
                end
                WAIT2: begin
                    state <= OPERATE;
                end
                OPERATE: begin
                    if (done) begin
                        acknowledge <= 1'b1;
                        state <= ACKNOWLEDGE;
                    end
                end
                default: begin
                    if (!request_sync) begin
                        acknowledge <= 1'b0;
                        state <= IDLE;
                    end
                end
            endcase
        end
    end

    // commit after two cycles of live ring
    // The start flop and the staged data are cleared by the core reset only, so
    // that a ring reset near the commit edge cannot split the operation.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            start <= 1'b0;
        end else begin
            start <= (state == WAIT2);
        end
    end

    // request staging
    mer_clock_gate u_staging_gate (
        .clk         (clk),
        .enable      (capture),
        .test_enable (test_enable),
        .gated_clk   (staging_clk)
    );

    always @(posedge staging_clk or negedge rst_n) begin
        if (!rst_n) begin
            staged_operation <= {OPERATION_WIDTH{1'b0}};
            staged_data <= {REQUEST_WIDTH{1'b0}};
        end else begin
            staged_operation <= operation;
            staged_data <= request_data;
        end
    end

    // response held for the ring
    mer_clock_gate u_response_gate (
        .clk         (clk),
        .enable      (finish),
        .test_enable (test_enable),
        .gated_clk   (response_clk)
    );

    always @(posedge response_clk or negedge rst_n) begin
        if (!rst_n) begin
            response <= {RESPONSE_WIDTH{1'b0}};
        end else begin
            response <= response_data;
        end
    end

endmodule
