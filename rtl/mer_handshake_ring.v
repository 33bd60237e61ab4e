module mer_handshake_ring #(
    parameter RESPONSE_WIDTH = 24
) (
    input                           clk,
    input                           rst_n,
    input                           core_rst_n,
    input                           start,
    output reg                      request,
    input                           acknowledge,
    input      [RESPONSE_WIDTH-1:0] response,
    output                          done,
    output                          error,
    output reg [RESPONSE_WIDTH-1:0] response_staged
);

    localparam IDLE    = 3'd0;
    localparam REQUEST = 3'd1;
    localparam CHECK1  = 3'd2;
    localparam CHECK2  = 3'd3;
    localparam RELEASE = 3'd4;

    // handshake flops return to idle when either domain resets
    wire control_rst_n = rst_n & core_rst_n;

    reg  [2:0] state;
    reg        core_alive;
    reg        commit;
    wire       acknowledge_sync;

    mer_sync u_acknowledge_sync (
        .clk   (clk),
        .rst_n (control_rst_n),
        .d     (acknowledge),
        .q     (acknowledge_sync)
    );

    // core reset state as data
    // Registered once, so that every decision of a cycle sees the same value
    // of a state that asserts asynchronously.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            core_alive <= 1'b0;
        end else begin
            core_alive <= core_rst_n;
        end
    end

    // four-phase sequence
    always @(posedge clk or negedge control_rst_n) begin
        if (!control_rst_n) begin
            state <= IDLE;
            request <= 1'b0;
        end else begin
            case (state)
                IDLE: begin
                    if (start && core_alive) begin
                        request <= 1'b1;
                        state <= REQUEST;
                    end
                end
                REQUEST: begin
                    if (acknowledge_sync) begin
                        state <= CHECK1;
                    end
                end
                CHECK1: begin
                    state <= CHECK2;
                end
                CHECK2: begin
                    request <= 1'b0;
                    state <= RELEASE;
                end
                default: begin
                    if (!acknowledge_sync) begin
                        state <= IDLE;
                    end
                end
            endcase
        end
    end

    // response staging
    // The staging register and the commit flop are cleared by the ring reset
    // only: a core reset must not change a committed response while it is used.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            response_staged <= {RESPONSE_WIDTH{1'b0}};
        end else if (state == REQUEST && acknowledge_sync) begin
            response_staged <= response;
        end
    end

    // commit after two cycles of live core
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            commit <= 1'b0;
        end else begin
            commit <= (state == CHECK2);
        end
    end

    // answer
    assign error = start & ~core_alive;
    assign done = commit | error;

endmodule
