module mer_channel_config (
    input             clk,
    input             rst_n,
    input             scan_en,
    input             apply,
    input      [96:0] fields,
    input      [2:0]  limit_field,
    input             shot_start,
    output reg        cfg_enable,
    output reg [3:0]  cfg_k,
    output reg [3:0]  cfg_m,
    output reg [11:0] cfg_level,
    output reg [7:0]  cfg_holdoff,
    output reg [11:0] cfg_maxlen,
    output reg [11:0] cfg_strong,
    output reg [7:0]  cfg_gain,
    output reg [7:0]  cfg_alpha,
    output reg [15:0] cfg_offset,
    output reg [11:0] cfg_edge,
    output reg [2:0]  cfg_report_limit
);

    reg  [96:0] pending;
    reg  [2:0]  pending_limit;
    reg         pending_new;
    wire        pending_clk;
    wire        shadow_clk;
    wire        move = pending_new & (shot_start | ~cfg_enable);

    // pending registers
    mer_clock_gate u_pending_gate (
        .clk         (clk),
        .enable      (apply),
        .test_enable (scan_en),
        .gated_clk   (pending_clk)
    );

    always @(posedge pending_clk or negedge rst_n) begin
        if (!rst_n) begin
            pending <= 97'd0;
            pending_limit <= 3'd0;
        end else begin
            pending <= fields;
            pending_limit <= limit_field;
        end
    end

    // an apply in the cycle of a move stays pending for the next shot
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pending_new <= 1'b0;
        end else if (apply) begin
            pending_new <= 1'b1;
        end else if (move) begin
            pending_new <= 1'b0;
        end
    end

    // shadow registers
    mer_clock_gate u_shadow_gate (
        .clk         (clk),
        .enable      (move),
        .test_enable (scan_en),
        .gated_clk   (shadow_clk)
    );

    always @(posedge shadow_clk or negedge rst_n) begin
        if (!rst_n) begin
            cfg_enable <= 1'b0;
            cfg_k <= 4'd0;
            cfg_m <= 4'd0;
            cfg_level <= 12'd0;
            cfg_holdoff <= 8'd0;
            cfg_maxlen <= 12'd0;
            cfg_strong <= 12'd0;
            cfg_gain <= 8'd0;
            cfg_alpha <= 8'd0;
            cfg_offset <= 16'd0;
            cfg_edge <= 12'd0;
            cfg_report_limit <= 3'd0;
        end else begin
            cfg_enable <= pending[0];
            cfg_k <= pending[4:1];
            cfg_m <= pending[8:5];
            cfg_level <= pending[20:9];
            cfg_holdoff <= pending[28:21];
            cfg_maxlen <= pending[40:29];
            cfg_strong <= pending[52:41];
            cfg_gain <= pending[60:53];
            cfg_alpha <= pending[68:61];
            cfg_offset <= pending[84:69];
            cfg_edge <= pending[96:85];
            cfg_report_limit <= pending_limit;
        end
    end

endmodule
