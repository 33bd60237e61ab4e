module mer_freeze (
    input         clk,
    input         rst_n,
    input         active,
    input  [12:0] y0,
    input  [12:0] y1,
    input  [11:0] level,
    input  [7:0]  holdoff,
    input  [11:0] maxlen,
    output        freeze
);

    reg        freeze_flag;
    reg        interval;
    reg [7:0]  hold;
    reg [11:0] length;
    reg        lockout;

    // effective settings
    wire [7:0]  holdoff_pairs;
    wire [11:0] length_limit;

    assign holdoff_pairs = (holdoff < 8'd8) ? 8'd8 : holdoff;
    assign length_limit = (maxlen == 12'd0) ? 12'd1 : maxlen;

    // residual above the freeze level
    wire over0;
    wire over1;
    wire over;

    assign over0 = !y0[12] && (y0[11:0] > level);
    assign over1 = !y1[12] && (y1[11:0] > level);
    assign over = over0 || over1;

    // interval bookkeeping
    wire        extend;
    wire [12:0] length_next;
    wire        too_long;

    assign extend = over || (interval && (hold != 8'd0));
    assign length_next = (interval ? {1'b0, length} : 13'd0) + 13'd1;
    assign too_long = length_next > {1'b0, length_limit};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            freeze_flag <= 1'b0;
            interval <= 1'b0;
            hold <= 8'd0;
            length <= 12'd0;
            lockout <= 1'b0;
        end else if (!active) begin
            freeze_flag <= 1'b0;
            interval <= 1'b0;
            hold <= 8'd0;
            length <= 12'd0;
            lockout <= 1'b0;
        end else if (lockout) begin
            freeze_flag <= 1'b0;
            lockout <= over;
        end else if (extend) begin
            length <= length_next[11:0];
            if (too_long) begin
                freeze_flag <= 1'b0;
                interval <= 1'b0;
                hold <= 8'd0;
                lockout <= over;
            end else begin
                freeze_flag <= 1'b1;
                interval <= 1'b1;
                hold <= over ? holdoff_pairs : hold - 8'd1;
            end
        end else begin
            freeze_flag <= 1'b0;
            interval <= 1'b0;
        end
    end

    assign freeze = freeze_flag;

endmodule
