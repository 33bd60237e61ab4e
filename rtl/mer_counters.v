module mer_counters (
    input         clk,
    input         rst_n,
    input         scan_en,
    input  [1:0]  detect,
    input         freeze,
    output [23:0] detection_count,
    output [23:0] rejected_count
);

    // detections are at least nine samples apart, so a cycle holds at most one
    wire detection = detect[0] | detect[1];

    // freeze flag of pair t, delayed from cycle t + 3 to the cycle of the pair's detections
    reg [20:0] freeze_delay;
    reg        frozen_previous;
    reg [3:0]  detection_delay;
    reg        interval_hit;

    wire frozen = freeze_delay[20];
    wire interval_start = frozen & ~frozen_previous;
    wire interval_end = ~frozen & frozen_previous;

    // an interval ta to tb holds a detection from sample 2ta - 8, four pairs ahead of its start
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            freeze_delay <= 21'd0;
            frozen_previous <= 1'b0;
            detection_delay <= 4'd0;
            interval_hit <= 1'b0;
        end else begin
            freeze_delay <= {freeze_delay[19:0], freeze};
            frozen_previous <= frozen;
            detection_delay <= {detection_delay[2:0], detection};
            if (interval_start) begin
                interval_hit <= detection | (detection_delay != 4'd0);
            end else if (frozen) begin
                interval_hit <= interval_hit | detection;
            end
        end
    end

    wire rejected = interval_end & ~interval_hit;

    wire detection_clk;
    wire rejected_clk;

    mer_clock_gate u_detection_gate (
        .clk         (clk),
        .enable      (detection),
        .test_enable (scan_en),
        .gated_clk   (detection_clk)
    );

    mer_clock_gate u_rejected_gate (
        .clk         (clk),
        .enable      (rejected),
        .test_enable (scan_en),
        .gated_clk   (rejected_clk)
    );

    reg [23:0] detection_counter;
    reg [23:0] rejected_counter;

    always @(posedge detection_clk or negedge rst_n) begin
        if (!rst_n) begin
            detection_counter <= 24'd0;
        end else begin
            detection_counter <= detection_counter + 24'd1;
        end
    end

    always @(posedge rejected_clk or negedge rst_n) begin
        if (!rst_n) begin
            rejected_counter <= 24'd0;
        end else begin
            rejected_counter <= rejected_counter + 24'd1;
        end
    end

    assign detection_count = detection_counter;
    assign rejected_count = rejected_counter;

endmodule
