module mer_report_port #(
    parameter CHANNELS = 2
) (
    input                     clk,
    input                     rst_n,
    input                     scan_en,

    input                     window_start,
    input  [CHANNELS-1:0]     readback,

    input  [CHANNELS-1:0]     table_valid,
    output [CHANNELS-1:0]     table_ready,
    input  [CHANNELS-1:0]     table_end,
    input  [55*CHANNELS-1:0]  table_data,

    output [CHANNELS-1:0]     wave_read,
    output reg [7:0]          wave_address,
    input  [32*CHANNELS-1:0]  wave_data,
    input  [CHANNELS-1:0]     wave_valid,

    input                     rpt_ready,
    output                    rpt_valid,
    output reg [63:0]         rpt_data
);

    localparam TABLE  = 2'd0;
    localparam FINISH = 2'd1;
    localparam WAVE   = 2'd2;

    reg  [1:0]  state;
    reg         table_channel;
    reg         ready_copy;
    reg         out_valid;
    reg         pending_valid;
    reg  [58:0] pending_word;
    reg         readback_channel;
    reg         next_armed;
    reg         next_channel;
    reg         reads_done;
    reg  [1:0]  in_flight;
    reg         arrival_odd;
    reg  [25:0] even_half;
    reg  [6:0]  word_index;

    // registered ready from the top
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ready_copy <= 1'b0;
        end else begin
            ready_copy <= rpt_ready;
        end
    end

    // output slot and one spare word for the waveform
    wire moved = out_valid & ready_copy;
    wire out_free = ~out_valid | moved;
    wire slot_free = out_free & ~pending_valid;

    // readback of the window
    // The next window can start while this shot's waveform is still being
    // read, so its arm waits in next_armed and is taken over at the end word.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            next_armed <= 1'b0;
            next_channel <= 1'b0;
        end else if (window_start) begin
            next_armed <= |readback;
            next_channel <= (CHANNELS > 1) & readback[CHANNELS-1];
        end
    end

    // echo tables in channel order
    wire        table_channel_valid = table_valid[table_channel];
    wire        table_channel_end = table_end[table_channel];
    wire [54:0] table_channel_data = table_data[55*table_channel +: 55];
    wire        table_take = (state == TABLE) & slot_free & table_channel_valid;
    wire        echo_take = table_take & ~table_channel_end;
    wire        table_done = table_take & table_channel_end;
    wire        finish_take = (state == FINISH) & slot_free;
    wire        last_channel = (CHANNELS == 1) | table_channel;

    // channel of the waveform being sent
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            readback_channel <= 1'b0;
        end else if (finish_take) begin
            readback_channel <= next_channel;
        end
    end

    // waveform reads, two per word
    // A word's reads start only while the output slot, the spare word and the
    // words in flight leave room for it, so a stalled top never loses a word.
    wire [2:0]  occupancy = {2'b00, out_valid & ~moved} + {2'b00, pending_valid} + {1'b0, in_flight};
    wire        issue = (state == WAVE) & ~reads_done & (wave_address[0] | (occupancy < 3'd2));
    wire        even_issue = issue & ~wave_address[0];
    wire        arrival = wave_valid[readback_channel];
    wire [25:0] arrival_data = wave_data[32*readback_channel +: 26];
    wire        word_complete = arrival & arrival_odd;
    wire        wave_finished = (state == WAVE) & reads_done & (in_flight == 2'd0);

    genvar channel_index;
    generate
        for (channel_index = 0; channel_index < CHANNELS; channel_index = channel_index + 1) begin : g_port
            assign table_ready[channel_index] = (state == TABLE) & slot_free & (table_channel == channel_index);
            assign wave_read[channel_index] = issue & (readback_channel == channel_index);
        end
    endgenerate

    // sequence
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= TABLE;
            table_channel <= 1'b0;
        end else begin
            case (state)
                TABLE: begin
                    if (table_done) begin
                        if (last_channel) begin
                            table_channel <= 1'b0;
                            state <= FINISH;
                        end else begin
                            table_channel <= 1'b1;
                        end
                    end
                end
                FINISH: begin
                    if (finish_take) begin
                        state <= next_armed ? WAVE : TABLE;
                    end
                end
                default: begin
                    if (wave_finished) begin
                        state <= TABLE;
                    end
                end
            endcase
        end
    end

    // read address and words in flight
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            wave_address <= 8'd0;
            reads_done <= 1'b0;
        end else if (finish_take) begin
            wave_address <= 8'd0;
            reads_done <= 1'b0;
        end else if (issue) begin
            wave_address <= wave_address + 8'd1;
            reads_done <= (wave_address == 8'd255);
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            in_flight <= 2'd0;
        end else begin
            in_flight <= in_flight + {1'b0, even_issue} - {1'b0, word_complete};
        end
    end

    // pair the two reads of a word
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            arrival_odd <= 1'b0;
        end else if (arrival) begin
            arrival_odd <= ~arrival_odd;
        end
    end

    wire even_clk;

    mer_clock_gate u_even_gate (
        .clk         (clk),
        .enable      (arrival & ~arrival_odd),
        .test_enable (scan_en),
        .gated_clk   (even_clk)
    );

    always @(posedge even_clk or negedge rst_n) begin
        if (!rst_n) begin
            even_half <= 26'd0;
        end else begin
            even_half <= arrival_data;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            word_index <= 7'd0;
        end else if (finish_take) begin
            word_index <= 7'd0;
        end else if (word_complete) begin
            word_index <= word_index + 7'd1;
        end
    end

    // words
    wire [58:0] wave_payload = {word_index, arrival_data, even_half};
    wire        new_valid = echo_take | finish_take | word_complete;
    wire [63:0] echo_word = {2'b01, 2'b00, table_channel, table_channel_data, 4'b0000};
    wire [63:0] end_word = {2'b11, 62'd0};
    wire [63:0] pending_wave_word = {2'b10, 2'b00, readback_channel, pending_word};
    wire [63:0] new_wave_word = {2'b10, 2'b00, readback_channel, wave_payload};
    wire [63:0] new_word = echo_take ? echo_word : (finish_take ? end_word : new_wave_word);

    // spare word
    wire pending_load = word_complete & (pending_valid == out_free);
    wire pending_clk;

    mer_clock_gate u_pending_gate (
        .clk         (clk),
        .enable      (pending_load),
        .test_enable (scan_en),
        .gated_clk   (pending_clk)
    );

    always @(posedge pending_clk or negedge rst_n) begin
        if (!rst_n) begin
            pending_word <= 59'd0;
        end else begin
            pending_word <= wave_payload;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pending_valid <= 1'b0;
        end else if (pending_valid && out_free) begin
            pending_valid <= word_complete;
        end else if (!pending_valid && !out_free && word_complete) begin
            pending_valid <= 1'b1;
        end
    end

    // output register
    wire out_load = out_free & (pending_valid | new_valid);
    wire out_clk;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_valid <= 1'b0;
        end else if (out_free) begin
            out_valid <= pending_valid | new_valid;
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
            rpt_data <= 64'd0;
        end else begin
            rpt_data <= pending_valid ? pending_wave_word : new_word;
        end
    end

    // a word moves only while the registered ready is high
    assign rpt_valid = moved;

endmodule
