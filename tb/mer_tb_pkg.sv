package mer_tb_pkg;

    // report word types
    localparam int TYPE_HEADER = 0;
    localparam int TYPE_ECHO = 1;
    localparam int TYPE_WAVEFORM = 2;
    localparam int TYPE_END = 3;

    // ring registers
    localparam int NODE_TOP = 0;
    localparam logic [7:0] REGISTER_BANK = 8'h00;
    localparam logic [7:0] REGISTER_APPLY = 8'h02;
    localparam logic [7:0] REGISTER_READBACK = 8'h03;
    localparam logic [7:0] REGISTER_DETECTIONS = 8'h10;
    localparam logic [7:0] REGISTER_REJECTED = 8'h13;
    localparam logic [7:0] REGISTER_WALK_POINTER = 8'h20;
    localparam logic [7:0] REGISTER_WALK_LOW = 8'h21;
    localparam logic [7:0] REGISTER_WALK_HIGH = 8'h22;

    localparam int MINIMUM_PERIOD = 640;
    localparam int WINDOW_PAIRS = 256;
    localparam int MINIMUM_OFFSET = 16;

    // report word fields
    function automatic int word_type(logic [63:0] word);
        return int'(word[63:62]);
    endfunction

    function automatic int word_channel(logic [63:0] word);
        return int'(word[61:59]);
    endfunction

    function automatic int header_shot(logic [63:0] word);
        return int'(word[58:43]);
    endfunction

    function automatic int header_lost(logic [63:0] word);
        return int'(word[24:9]);
    endfunction

    function automatic logic [63:0] without_lost(logic [63:0] word);
        logic [63:0] masked;
        masked = word;
        masked[24:9] = 16'd0;
        return masked;
    endfunction

    function automatic string describe_word(logic [63:0] word);
        case (word[63:62])
            2'd0: return $sformatf("%016x header shot %0d index %0d code %04x lost %0d rb %0d rbch %0d",
                                   word, word[58:43], word[42:41], word[40:25], word[24:9], word[8], word[7:5]);
            2'd1: return $sformatf("%016x echo ch %0d rank %0d noedge %0d range %0d width %0d peak %0d pos %0d",
                                   word, word[61:59], word[58:56], word[55], $signed(word[54:37]),
                                   word[36:29], word[28:13], word[12:4]);
            2'd2: return $sformatf("%016x waveform ch %0d index %0d pair1 %06x flags1 %0d pair0 %06x flags0 %0d",
                                   word, word[61:59], word[58:52], word[49:26], word[51:50], word[23:0], word[25:24]);
            default: return $sformatf("%016x end word", word);
        endcase
    endfunction

    // sequencer code choice
    function automatic logic [15:0] lfsr_next(logic [15:0] state);
        return {state[14:0], state[15] ^ state[13] ^ state[12] ^ state[10]};
    endfunction

    function automatic logic [15:0] code_sent(logic [15:0] code);
        return {1'b1, 3'b000, code[11:0]};
    endfunction

    // bank layouts
    function automatic logic [127:0] channel_bank(bit enable, int k, int m, int level, int holdoff,
                                                  int maxlen, int strong_level, int gain, int alpha,
                                                  int offset, int edge_level);
        logic [127:0] value;
        value = '0;
        value[0] = enable;
        value[7:4] = 4'(k);
        value[11:8] = 4'(m);
        value[27:16] = 12'(level);
        value[39:32] = 8'(holdoff);
        value[51:40] = 12'(maxlen);
        value[63:52] = 12'(strong_level);
        value[71:64] = 8'(gain);
        value[79:72] = 8'(alpha);
        value[95:80] = 16'(offset);
        value[107:96] = 12'(edge_level);
        return value;
    endfunction

    function automatic logic [127:0] sequencer_bank(bit run, int period, int offset,
                                                    logic [15:0] code0, logic [15:0] code1,
                                                    logic [15:0] code2, logic [15:0] code3,
                                                    logic [15:0] seed);
        logic [127:0] value;
        value = '0;
        value[0] = run;
        value[31:16] = 16'(period);
        value[39:32] = 8'(offset);
        value[63:48] = code0;
        value[79:64] = code1;
        value[95:80] = code2;
        value[111:96] = code3;
        value[127:112] = seed;
        return value;
    endfunction

    function automatic int limit_used(logic [2:0] limit);
        return (limit == 3'd0) ? 8 : int'(limit);
    endfunction

    function automatic int period_used(logic [127:0] bank);
        return (int'(bank[31:16]) < MINIMUM_PERIOD) ? MINIMUM_PERIOD : int'(bank[31:16]);
    endfunction

    function automatic int offset_used(logic [127:0] bank);
        return (int'(bank[39:32]) < MINIMUM_OFFSET) ? MINIMUM_OFFSET : int'(bank[39:32]);
    endfunction

    function automatic logic [15:0] bank_code(logic [127:0] bank, int index);
        return bank[48 + 16 * index +: 16];
    endfunction

    function automatic logic [15:0] bank_seed(logic [127:0] bank);
        return (bank[127:112] == 16'd0) ? 16'd1 : bank[127:112];
    endfunction

endpackage
