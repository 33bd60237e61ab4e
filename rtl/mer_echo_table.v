module mer_echo_table (
    input         clk,
    input         rst_n,
    input         scan_en,
    input         echo_valid,
    input         echo_noedge,
    input  [17:0] echo_range,
    input  [7:0]  echo_width,
    input  [15:0] echo_peak,
    input  [8:0]  echo_position,
    input         window_close,
    input  [2:0]  report_limit,
    output        table_valid,
    input         table_ready,
    output        table_end,
    output [54:0] table_data
);

    // Echoes stay in the slot they were written to. The order list names the slots from the
    // strongest echo down, so an insertion moves 3-bit slot numbers instead of whole echoes.
    reg [3:0]  echo_count;
    reg [23:0] order;
    reg        sending;
    reg [3:0]  send_rank;

    wire [415:0] slot_records;

    // place of a new echo: behind every entry of equal or larger peak
    reg [7:0] stronger_equal;
    reg [3:0] insert_rank;

    always @* begin : insert_search
        integer index;
        insert_rank = 4'd0;
        for (index = 0; index < 8; index = index + 1) begin
            stronger_equal[index] = (index < echo_count) && (slot_records[52*index+9 +: 16] >= echo_peak);
            insert_rank = insert_rank + {3'd0, stronger_equal[index]};
        end
    end

    // a full table replaces its weakest entry or drops the new echo
    wire       insert = echo_valid & ~sending & ~insert_rank[3];
    wire [2:0] insert_slot = echo_count[3] ? order[23:21] : echo_count[2:0];

    wire       send_entry = send_rank != echo_count;
    wire       send_move = sending & table_ready;

    // the report limit: after the last rank that it lets out, the rank skips to the end beat
    wire [3:0] rank_limit = (report_limit == 3'd0) ? 4'd8 : {1'b0, report_limit};
    wire [3:0] next_rank = send_rank + 4'd1;

    genvar slot;

    generate
        for (slot = 0; slot < 8; slot = slot + 1) begin : g_slot
            wire slot_clk;

            mer_clock_gate u_slot_gate (
                .clk         (clk),
                .enable      (insert & (insert_slot == slot)),
                .test_enable (scan_en),
                .gated_clk   (slot_clk)
            );

            reg [51:0] record;

            always @(posedge slot_clk or negedge rst_n) begin
                if (!rst_n) begin
                    record <= 52'd0;
                end else begin
                    record <= {echo_noedge, echo_range, echo_width, echo_peak, echo_position};
                end
            end

            assign slot_records[52*slot +: 52] = record;
        end
    endgenerate

    // order list: insertion moves the weaker entries down, sending moves all up
    wire [23:0] order_up = {3'd0, order[23:3]};
    wire [23:0] order_down = {order[20:0], 3'd0};
    reg  [23:0] order_next;

    always @* begin : order_update
        integer index;
        for (index = 0; index < 8; index = index + 1) begin
            if (send_move) begin
                order_next[3*index +: 3] = order_up[3*index +: 3];
            end else if (insert && index[3:0] == insert_rank) begin
                order_next[3*index +: 3] = insert_slot;
            end else if (insert && index[3:0] > insert_rank) begin
                order_next[3*index +: 3] = order_down[3*index +: 3];
            end else begin
                order_next[3*index +: 3] = order[3*index +: 3];
            end
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            echo_count <= 4'd0;
            order <= 24'd0;
            sending <= 1'b0;
            send_rank <= 4'd0;
        end else begin
            order <= order_next;
            if (sending) begin
                if (table_ready && send_entry && next_rank == rank_limit) begin
                    send_rank <= echo_count;
                end else if (table_ready && send_entry) begin
                    send_rank <= next_rank;
                end else if (table_ready) begin
                    sending <= 1'b0;
                    send_rank <= 4'd0;
                    echo_count <= 4'd0;
                end
            end else begin
                if (insert && !echo_count[3]) begin
                    echo_count <= echo_count + 4'd1;
                end
                if (window_close) begin
                    sending <= 1'b1;
                end
            end
        end
    end

    // entries in rank order, then the end beat with zero data
    reg [51:0] send_record;

    always @* begin : send_read
        integer index;
        send_record = 52'd0;
        for (index = 0; index < 8; index = index + 1) begin
            if (send_entry && order[2:0] == index[2:0]) begin
                send_record = send_record | slot_records[52*index +: 52];
            end
        end
    end

    assign table_valid = sending;
    assign table_end = sending & ~send_entry;
    assign table_data = {send_entry ? send_rank[2:0] : 3'd0, send_record};

endmodule
