module RM_IHPSG13_1P_256x32_c2_bm_bist (
    input         A_CLK,
    input         A_MEN,
    input         A_WEN,
    input         A_REN,
    input  [7:0]  A_ADDR,
    input  [31:0] A_DIN,
    input         A_DLY,
    output [31:0] A_DOUT,
    input  [31:0] A_BM,
    input         A_BIST_CLK,
    input         A_BIST_EN,
    input         A_BIST_MEN,
    input         A_BIST_WEN,
    input         A_BIST_REN,
    input  [7:0]  A_BIST_ADDR,
    input  [31:0] A_BIST_DIN,
    input  [31:0] A_BIST_BM
);

    // output register as in the kit's model
    // A read loads it, and a cycle without the enable or a write without the read enable keeps it.
    // Both copies read the same free word. The miter holds their addresses equal in every cycle and
    // their write pins equal, so two real memories would hold the same contents, and a read changes none.
    reg [31:0] read_word;

    always @(posedge A_CLK) begin
        if (A_MEN && A_WEN) begin
            if (A_REN) begin
                read_word <= (capture_miter.memory_word & ~A_BM) | (A_DIN & A_BM);
            end
        end else if (A_MEN && A_REN) begin
            read_word <= capture_miter.memory_word;
        end
    end

    assign A_DOUT = read_word;

    // the wrapper keeps the self-test port off
    always @* begin
        assert (!A_BIST_EN);
    end

endmodule

module capture_miter #(
    parameter GAP_FREE = 1
) (
    input         clk,
    input         rst_n,
    input         scan_en,
    input         running,
    input  [23:0] adc_pair,
    input         freeze,
    input         strong_pair,
    input         window_start,
    input         wave_read,
    input  [7:0]  wave_address,
    input  [31:0] memory_word
);

    wire [31:0] data_a, data_b;
    wire        valid_a, valid_b;

    // the channel resets its capture with the core reset
    mer_capture u_reference (
        .clk(clk), .rst_n(rst_n), .scan_en(scan_en), .running(running), .adc_pair(adc_pair), .freeze(freeze),
        .strong_pair(strong_pair), .window_start(window_start), .wave_read(wave_read),
        .wave_address(wave_address), .wave_data(data_a), .wave_valid(valid_a)
    );

    mer_capture_mutant u_mutant (
        .clk(clk), .rst_n(rst_n), .scan_en(scan_en), .running(running), .adc_pair(adc_pair), .freeze(freeze),
        .strong_pair(strong_pair), .window_start(window_start), .wave_read(wave_read),
        .wave_address(wave_address), .wave_data(data_b), .wave_valid(valid_b)
    );

    // functional mode (specification, Clocks and modes: func has scan_en low)
    always @* begin
        assume (!scan_en);
    end

    // read requests of the last cycle without a capture write, since the last reset
    reg free_read = 1'b0;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            free_read <= 1'b0;
        end else if (!u_reference.write_enable) begin
            free_read <= wave_read;
        end
    end

    // a read that meets a capture write follows a read in the last cycle without a write
    // The report port reads back to back from the time every partition's end word is in, at most 48
    // cycles of detections and 36 words after the close, until its 256th read. The next window opens
    // at least 145 cycles after the close (Shot timing in the specification), so a readback that meets
    // its writes is reading in every cycle by then. The failing variant drops the rule.
    always @* begin
        if (GAP_FREE && wave_read && u_reference.write_enable) begin
            assume (free_read);
        end
    end

    // compared from the first reset on
    reg reset_seen = 1'b0;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            reset_seen <= 1'b1;
        end else begin
            reset_seen <= reset_seen;
        end
    end

    // both outputs in every cycle
    always @* if (reset_seen) begin
        assert (valid_a == valid_b);
        assert (data_a == data_b);
    end

    // the memory's pins differ only in the enable, and only in cycles without a write
    wire [31:0] read_word_a = u_reference.u_memory.u_macro.read_word;
    wire [31:0] read_word_b = u_mutant.u_memory.u_macro.read_word;

    always @* if (reset_seen) begin
        assert (u_reference.start_delay == u_mutant.start_delay);
        assert (u_reference.write_enable == u_mutant.write_enable);
        assert (u_reference.write_address == u_mutant.write_address);
        assert (u_reference.pair_delay1 == u_mutant.pair_delay1);
        assert (u_reference.pair_delay2 == u_mutant.pair_delay2);
        assert (u_reference.pair_delay3 == u_mutant.pair_delay3);
        assert (u_reference.word == u_mutant.word);
        assert (u_reference.read_pending == u_mutant.read_pending);
        assert (u_reference.read_done == u_mutant.read_done);
        assert (u_reference.read_data == u_mutant.read_data);
        assert (u_reference.u_memory.address == u_mutant.u_memory.address);
        assert (u_reference.u_memory.write == u_mutant.u_memory.write);
        assert (u_reference.u_memory.wdata == u_mutant.u_memory.wdata);
        if (u_reference.u_memory.enable) begin
            assert (u_mutant.u_memory.enable);
        end
    end

    // the read words agree after a read in a cycle without a write, and through the writes that follow it
    always @* if (reset_seen && free_read) begin
        assert (read_word_a == read_word_b);
    end

    // so they agree when the read register takes them, as long as the rule above holds
    always @* if (reset_seen && GAP_FREE && u_reference.read_pending) begin
        assert (read_word_a == read_word_b);
    end

endmodule
