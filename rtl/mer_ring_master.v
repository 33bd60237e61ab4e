module mer_ring_master (
    input            clk,
    input            rst_n,

    input            ring_req,
    input            ring_write,
    input     [10:0] ring_addr,
    input     [7:0]  ring_wdata,
    output           ring_busy,
    output reg       ring_done,
    output reg [7:0] ring_rdata,
    output reg       ring_error,

    output reg       frame_valid,
    output reg       frame_write,
    output reg [2:0] frame_node,
    output reg [7:0] frame_addr,
    output reg [7:0] frame_data,

    input            return_valid,
    input            return_error,
    input      [7:0] return_data
);

    reg idle;
    reg waiting;

    // Nodes 5 to 7 do not exist, so the frame is not sent and the answer
    // comes at once.
    wire accept = idle & ring_req;
    wire unreachable = ring_addr[10] & (ring_addr[9] | ring_addr[8]);
    wire send = accept & ~unreachable;
    wire returned = waiting & return_valid;
    wire finish = returned | (accept & unreachable);

    // access state
    // idle is low in reset and in the first cycle after it, so ring_busy
    // covers the release of the reset synchronizer.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            idle <= 1'b0;
            waiting <= 1'b0;
        end else begin
            idle <= ~(send | (waiting & ~return_valid) | finish);
            waiting <= send | (waiting & ~return_valid);
        end
    end

    assign ring_busy = ~idle;

    // frame to the top node
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            frame_valid <= 1'b0;
        end else begin
            frame_valid <= send;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            frame_write <= 1'b0;
            frame_node <= 3'd0;
            frame_addr <= 8'd0;
            frame_data <= 8'd0;
        end else if (accept) begin
            frame_write <= ring_write;
            frame_node <= ring_addr[10:8];
            frame_addr <= ring_addr[7:0];
            frame_data <= ring_wdata;
        end
    end

    // answer
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ring_done <= 1'b0;
        end else begin
            ring_done <= finish;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ring_rdata <= 8'd0;
            ring_error <= 1'b0;
        end else if (returned) begin
            ring_rdata <= return_data;
            ring_error <= return_error;
        end else if (finish) begin
            ring_rdata <= 8'd0;
            ring_error <= 1'b1;
        end
    end

endmodule
