module mer_merge #(
    parameter CHANNELS = 2
) (
    input          clk,
    input          rst_n,
    input          scan_en,

    input  [3:0]   link_valid,
    input  [255:0] link_data,
    output [3:0]   link_ready,

    input          window_close,
    input  [15:0]  shot_number,
    input  [1:0]   code_index,
    input  [15:0]  shot_code,
    input          shot_readback,
    input  [2:0]   shot_readback_channel,

    output [1:0]   buffer_full,
    output [7:0]   buffer0_count,
    output [7:0]   buffer1_count,
    input          read_enable,
    input          read_buffer,
    input  [7:0]   read_address,
    input          drain_done,
    output [63:0]  buffer0_rdata,
    output [63:0]  buffer1_rdata
);

    localparam END_WORD = 2'd3;

    // partition input buffers
    wire [3:0]   head_valid;
    wire [255:0] head_data;
    wire [3:0]   pop;

    genvar link_index;
    generate
        for (link_index = 0; link_index < 4; link_index = link_index + 1) begin : g_link
            mer_link_buffer u_link (
                .clk        (clk),
                .rst_n      (rst_n),
                .scan_en    (scan_en),
                .in_valid   (link_valid[link_index]),
                .in_data    (link_data[64*link_index+63:64*link_index]),
                .pop        (pop[link_index]),
                .head_valid (head_valid[link_index]),
                .head_data  (head_data[64*link_index+63:64*link_index]),
                .ready      (link_ready[link_index])
            );
        end
    endgenerate

    // shot state
    reg         busy;
    reg         close_pending;
    reg         discard;
    reg         readback;
    reg  [1:0]  readback_partition;
    reg  [3:0]  end_seen;
    reg  [7:0]  wave_count;
    reg  [1:0]  last_served;
    reg         fill_buffer;
    reg  [7:0]  fill_count;
    reg  [15:0] lost_count;
    reg  [1:0]  full;
    reg  [7:0]  count0;
    reg  [7:0]  count1;

    wire start = (window_close | close_pending) & ~busy;
    wire allocate = start & ~full[fill_buffer];
    wire all_ends = &end_seen;
    wire wave_phase = all_ends & readback & ~wave_count[7];
    wire complete = busy & all_ends & (~readback | wave_count[7]);
    wire [2:0] readback_source = shot_readback_channel / CHANNELS;

    // waveform words wait in their input buffer until every end word is in
    wire [3:0] eligible;

    generate
        for (link_index = 0; link_index < 4; link_index = link_index + 1) begin : g_eligible
            assign eligible[link_index] = busy & head_valid[link_index] & (~end_seen[link_index] | (wave_phase & (readback_partition == link_index)));
        end
    endgenerate

    // round robin
    reg     [1:0] chosen;
    reg           take;
    reg     [1:0] candidate;
    integer       step;

    always @(*) begin
        take = 1'b0;
        chosen = last_served;
        for (step = 4; step >= 1; step = step - 1) begin
            candidate = last_served + step[1:0];
            if (eligible[candidate]) begin
                take = 1'b1;
                chosen = candidate;
            end
        end
    end

    assign pop = {4{take}} & (4'b0001 << chosen);

    wire [63:0] word = head_data[64*chosen +: 64];
    wire        end_word = (word[63:62] == END_WORD);
    wire        store = take & ~end_word & ~discard;

    // channel number from the partition and the local channel in bit 59
    wire [2:0]  local_channel = (CHANNELS > 1) ? {2'b00, word[59]} : 3'd0;
    wire [2:0]  channel = chosen * CHANNELS + local_channel;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            last_served <= 2'd0;
        end else if (take) begin
            last_served <= chosen;
        end
    end

    // shot sequence
    // a close that meets the previous shot still merging waits for it
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            close_pending <= 1'b0;
        end else if (window_close && busy) begin
            close_pending <= 1'b1;
        end else if (start) begin
            close_pending <= 1'b0;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            busy <= 1'b0;
            discard <= 1'b0;
            readback <= 1'b0;
            readback_partition <= 2'd0;
        end else if (start) begin
            busy <= 1'b1;
            discard <= ~allocate;
            readback <= shot_readback;
            readback_partition <= readback_source[1:0];
        end else if (complete) begin
            busy <= 1'b0;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            end_seen <= 4'd0;
        end else if (start) begin
            end_seen <= 4'd0;
        end else if (take && end_word) begin
            end_seen <= end_seen | pop;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            wave_count <= 8'd0;
        end else if (start) begin
            wave_count <= 8'd0;
        end else if (take && wave_phase) begin
            wave_count <= wave_count + 8'd1;
        end
    end

    // lost shots
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lost_count <= 16'd0;
        end else if (allocate) begin
            lost_count <= 16'd0;
        end else if (start && lost_count != 16'hffff) begin
            lost_count <= lost_count + 16'd1;
        end
    end

    // buffer write port
    reg         write_valid;
    reg         write_buffer;
    reg  [7:0]  write_address;
    reg  [63:0] write_data;
    wire        write_load = allocate | store;
    wire        write_clk;
    wire [2:0]  header_channel = shot_readback ? shot_readback_channel : 3'd0;
    wire [63:0] header = {5'd0, shot_number, code_index, shot_code, lost_count, shot_readback, header_channel, 5'd0};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_valid <= 1'b0;
        end else begin
            write_valid <= write_load;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fill_count <= 8'd0;
        end else if (allocate) begin
            fill_count <= 8'd1;
        end else if (store) begin
            fill_count <= fill_count + 8'd1;
        end
    end

    mer_clock_gate u_write_gate (
        .clk         (clk),
        .enable      (write_load),
        .test_enable (scan_en),
        .gated_clk   (write_clk)
    );

    always @(posedge write_clk or negedge rst_n) begin
        if (!rst_n) begin
            write_buffer <= 1'b0;
            write_address <= 8'd0;
            write_data <= 64'd0;
        end else begin
            write_buffer <= fill_buffer;
            write_address <= allocate ? 8'd0 : fill_count;
            write_data <= allocate ? header : {word[63:62], channel, word[58:0]};
        end
    end

    // buffer states
    // A buffer is full from the end of its shot until its last word is read,
    // and the fill alternates, so the buffer next in turn is the only one that
    // can be free.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fill_buffer <= 1'b0;
        end else if (complete && !discard) begin
            fill_buffer <= ~fill_buffer;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            full <= 2'b00;
        end else begin
            if (complete && !discard && !fill_buffer) begin
                full[0] <= 1'b1;
            end else if (drain_done && !read_buffer) begin
                full[0] <= 1'b0;
            end
            if (complete && !discard && fill_buffer) begin
                full[1] <= 1'b1;
            end else if (drain_done && read_buffer) begin
                full[1] <= 1'b0;
            end
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            count0 <= 8'd0;
            count1 <= 8'd0;
        end else if (complete && !discard) begin
            if (fill_buffer) begin
                count1 <= fill_count;
            end else begin
                count0 <= fill_count;
            end
        end
    end

    assign buffer_full = full;
    assign buffer0_count = count0;
    assign buffer1_count = count1;

    // report buffers, one access per cycle each
    wire write0 = write_valid & ~write_buffer;
    wire write1 = write_valid & write_buffer;
    wire read0 = read_enable & ~read_buffer;
    wire read1 = read_enable & read_buffer;

    mer_sram_256x64 u_buffer0 (
        .clk     (clk),
        .enable  (write0 | read0),
        .write   (write0),
        .address (write0 ? write_address : read_address),
        .wdata   (write_data),
        .rdata   (buffer0_rdata)
    );

    mer_sram_256x64 u_buffer1 (
        .clk     (clk),
        .enable  (write1 | read1),
        .write   (write1),
        .address (write1 ? write_address : read_address),
        .wdata   (write_data),
        .rdata   (buffer1_rdata)
    );

endmodule
