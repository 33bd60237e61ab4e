`timescale 1ns/1ps

module mer_tb;

    logic         clk_core;
    logic         rst_core_n;
    logic         clk_ring;
    logic         rst_ring_n;
    logic [95:0]  adc_data;
    wire          rpt_valid;
    logic         rpt_ready;
    wire  [63:0]  rpt_data;
    wire          rpt_last;
    wire          tx_strobe;
    wire  [15:0]  tx_code;
    logic         ring_req;
    logic         ring_write;
    logic [10:0]  ring_addr;
    logic [7:0]   ring_wdata;
    wire          ring_busy;
    wire          ring_done;
    wire  [7:0]   ring_rdata;
    wire          ring_error;
    logic         scan_en;
    logic         scan_mode;
    logic [35:0]  scan_in;
    wire  [35:0]  scan_out;

    mer_top dut (
        .clk_core   (clk_core),
        .rst_core_n (rst_core_n),
        .clk_ring   (clk_ring),
        .rst_ring_n (rst_ring_n),
        .adc_data   (adc_data),
        .rpt_valid  (rpt_valid),
        .rpt_ready  (rpt_ready),
        .rpt_data   (rpt_data),
        .rpt_last   (rpt_last),
        .tx_strobe  (tx_strobe),
        .tx_code    (tx_code),
        .ring_req   (ring_req),
        .ring_write (ring_write),
        .ring_addr  (ring_addr),
        .ring_wdata (ring_wdata),
        .ring_busy  (ring_busy),
        .ring_done  (ring_done),
        .ring_rdata (ring_rdata),
        .ring_error (ring_error),
        .scan_en    (scan_en),
        .scan_mode  (scan_mode),
        .scan_in    (scan_in),
        .scan_out   (scan_out)
    );

    mer_bench #(
        .LOCAL_CHANNELS (1)
    ) bench (
        .clk_core   (clk_core),
        .rst_core_n (rst_core_n),
        .clk_ring   (clk_ring),
        .rst_ring_n (rst_ring_n),
        .adc_data   (adc_data),
        .rpt_valid  (rpt_valid),
        .rpt_ready  (rpt_ready),
        .rpt_data   (rpt_data),
        .rpt_last   (rpt_last),
        .tx_strobe  (tx_strobe),
        .tx_code    (tx_code),
        .ring_req   (ring_req),
        .ring_write (ring_write),
        .ring_addr  (ring_addr),
        .ring_wdata (ring_wdata),
        .ring_busy  (ring_busy),
        .ring_done  (ring_done),
        .ring_rdata (ring_rdata),
        .ring_error (ring_error),
        .scan_en    (scan_en),
        .scan_mode  (scan_mode),
        .scan_in    (scan_in),
        .scan_out   (scan_out)
    );

endmodule

// checks shared by the benches of mer_top and mer8_top
module mer_bench #(
    parameter int LOCAL_CHANNELS = 1
) (
    output logic                               clk_core,
    output logic                               rst_core_n,
    output logic                               clk_ring,
    output logic                               rst_ring_n,
    output logic [96 * LOCAL_CHANNELS - 1:0]     adc_data,
    input  logic                               rpt_valid,
    output logic                               rpt_ready,
    input  logic [63:0]                        rpt_data,
    input  logic                               rpt_last,
    input  logic                               tx_strobe,
    input  logic [15:0]                        tx_code,
    output logic                               ring_req,
    output logic                               ring_write,
    output logic [10:0]                        ring_addr,
    output logic [7:0]                         ring_wdata,
    input  logic                               ring_busy,
    input  logic                               ring_done,
    input  logic [7:0]                         ring_rdata,
    input  logic                               ring_error,
    output logic                               scan_en,
    output logic                               scan_mode,
    output logic [35:0]                        scan_in,
    input  logic [35:0]                        scan_out
);

    import mer_tb_pkg::*;

    localparam int CHANNEL_COUNT = 4 * LOCAL_CHANNELS;

    // the model's cases for this channel count
    localparam string CASE_FOLDER = LOCAL_CHANNELS == 2 ? "tests/cases/mer8/" : "tests/cases/";

    // run options
    string test_name;
    string case_name;
    string then_name;
    string step_name;
    string ready_name;
    real core_period = 7.5;
    int seed;

    // minimum reset lengths
    localparam real CORE_RESET_NS = 120.0;
    localparam real RING_RESET_NS = 160.0;
    localparam real RING_PERIOD = 40.0;

    // ring cycles from a request to its ring_done
    localparam int CORE_ACCESS_LIMIT = 20;

    // failures
    int errors = 0;
    int error_prints = 0;

    function automatic void fail(string text);
        errors++;
        if (error_prints < 40) begin
            error_prints++;
            $display("ERROR %t: %s", $realtime, text);
        end
    endfunction

    // message formatted only on failure
    `define CHECK(condition, text) if (!(condition)) fail(text)

    // repeatable random numbers
    logic [63:0] random_state;

    function automatic int unsigned random_word();
        random_state ^= random_state << 13;
        random_state ^= random_state >> 7;
        random_state ^= random_state << 17;
        return random_state[31:0];
    endfunction

    function automatic int random_range(int low, int high);
        return low + int'(random_word() % (high - low + 1));
    endfunction

    // clocks, the ring clock at a random phase
    real ring_phase = 0.0;
    bit  settling = 1'b1;

    initial begin
        clk_core = 1'b0;
        #(1.0);
        forever begin
            #(core_period / 2.0);
            clk_core = ~clk_core;
        end
    end

    initial begin
        clk_ring = 1'b0;
        #(1.0);
        #(ring_phase);
        forever begin
            #(RING_PERIOD / 2.0);
            clk_ring = ~clk_ring;
        end
    end

    // a reset asserted on a sampling edge is judged from the next edge, to avoid a race with the monitors
    realtime core_reset_time = 0.0;
    realtime ring_reset_time = 0.0;

    // core side
    localparam int STIMULUS_CONSTANT = 0;
    localparam int STIMULUS_CASE = 1;
    localparam int STIMULUS_PULSES = 2;
    localparam int STIMULUS_NOISE = 3;
    localparam int STIMULUS_RAMP = 4;
    localparam int STIMULUS_RETURN = 5;

    localparam int READY_ALWAYS = 0;
    localparam int READY_STALLS = 1;
    localparam int READY_RANDOM = 2;
    localparam int READY_HELD = 3;

    localparam int SEQUENCER_FREE = 0;
    localparam int SEQUENCER_STOPPED = 1;
    localparam int SEQUENCER_RUNNING = 2;
    localparam int SEQUENCER_EITHER = 3;

    longint       core_cycle = 0;
    int           stimulus_mode = 0;
    logic [24 * CHANNEL_COUNT - 1:0] stimulus_constant = '0;
    logic [24 * CHANNEL_COUNT - 1:0] stimulus_next = '0;
    longint       stimulus_change_cycle = 0;
    int           pulse_spacing = 0;
    int           pulse_amplitude = 0;

    // one coded return on one channel, chip 0 at sample return_sample, one sample a chip
    int           return_channel = 0;
    longint       return_sample = -1;
    int           return_amplitude = 0;
    logic [15:0]  return_code = '0;

    int     ready_mode = 0;
    int     ready_count = 0;
    bit     ready_level = 0;
    longint ready_low_cycles = 0;

    // case files
    logic [24 * CHANNEL_COUNT - 1:0] adc_lines[$];
    logic [63:0]  expect_words[$];
    int           expect_first[$];
    logic [23:0]  expect_counters[$];
    logic [19:0]  setup_lines[$];
    bit           model_active = 0;
    longint       case_t0 = 0;
    bit           case_waiting_t0 = 0;
    longint       traffic_end_cycle = 0;

    // transmitter record of the run
    int          sequencer_mode = 0;
    logic [127:0] sequencer_bank_expected = '0;
    logic [15:0] sequencer_lfsr = '0;
    longint      strobe_cycles[$];
    logic [15:0] strobe_codes[$];
    int          strobe_indices[$];
    bit          previous_strobe = 0;
    logic [15:0] previous_code = '0;
    bit          code_known = 0;
    bit          core_reset_seen = 0;

    // report stream record
    bit          in_shot = 0;
    logic [63:0] shot_words[$];
    longint      shot_first_cycle = 0;
    longint      header_cycles[int];
    int          previous_shot = 0;
    int          last_delivered_shot = 0;
    int          delivered_shots = 0;
    int          lost_total = 0;
    int          burst_minimum = 0;
    bit          allow_lost = 0;
    bit          reports_forbidden = 0;
    bit          previous_valid = 0;
    bit          previous_ready = 0;
    bit          previous_last = 0;
    logic [63:0] previous_data = '0;
    bit          previous_core_reset = 0;
    int          readback_expected[int];

    // report limits of each shot, channel n in bits 4n+2:4n, and in bits 4(n+4)+3:4(n+4) a second limit
    // that the shot may be sent with, marked by bit 3
    logic [8 * CHANNEL_COUNT - 1:0] limit_rows[$];
    bit          limits_active = 0;
    int          limit_shortfall = 0;
    int          limit_taken[int];

    // shot whose readback meets the next window's capture
    int          late_readback_shot = -1;

    // shots kept for the scenario checks
    bit          keep_shots = 0;
    logic [63:0] kept_words[$];
    int          kept_first[$];
    int          kept_count[$];
    int          kept_number[$];

    // a ramp that rises by one code a sample and starts 512 codes higher on each channel, so that no two pairs
    // of a window are equal
    function automatic logic [23:0] ramp_pair(int channel, longint cycle);
        logic [11:0] low;
        low = 12'(2 * cycle + 512 * channel);
        return {low + 12'd1, low};
    endfunction

    function automatic logic [24 * CHANNEL_COUNT - 1:0] stimulus_value(longint cycle);
        logic [24 * CHANNEL_COUNT - 1:0] value;
        longint index;
        longint chip;
        int sample;
        value = stimulus_constant;
        if (stimulus_change_cycle >= 0 && cycle >= stimulus_change_cycle) begin
            value = stimulus_next;
        end
        case (stimulus_mode)
            STIMULUS_CASE: begin
                if (case_t0 < 0) begin
                    value = adc_lines[0];
                end else begin
                    index = cycle - case_t0;
                    if (index >= adc_lines.size()) begin
                        index = adc_lines.size() - 1;
                    end
                    value = adc_lines[index];
                end
            end
            STIMULUS_PULSES: begin
                for (int channel = 0; channel < CHANNEL_COUNT; channel++) begin
                    for (int half = 0; half < 2; half++) begin
                        sample = int'((2 * cycle + half) % pulse_spacing);
                        if (sample == 3 * channel % pulse_spacing) begin
                            value[24 * channel + 12 * half +: 12] += 12'(pulse_amplitude);
                        end
                    end
                end
            end
            STIMULUS_RAMP: begin
                for (int channel = 0; channel < CHANNEL_COUNT; channel++) begin
                    value[24 * channel +: 24] = ramp_pair(channel, cycle);
                end
            end
            STIMULUS_RETURN: begin
                for (int half = 0; half < 2; half++) begin
                    chip = 2 * cycle + half - return_sample;
                    if (return_sample >= 0 && chip >= 0 && chip < 16 && return_code[15 - chip]) begin
                        value[24 * return_channel + 12 * half +: 12] += 12'(return_amplitude);
                    end
                end
            end
            STIMULUS_NOISE: begin
                for (int channel = 0; channel < CHANNEL_COUNT; channel++) begin
                    for (int half = 0; half < 2; half++) begin
                        sample = random_range(0, 99);
                        if (sample < 2) begin
                            value[24 * channel + 12 * half +: 12] += 12'(random_range(200, 1500));
                        end else begin
                            value[24 * channel + 12 * half +: 12] += 12'(random_range(0, 7));
                        end
                    end
                end
            end
            default: begin
            end
        endcase
        return value;
    endfunction

    function automatic bit ready_value();
        case (ready_mode)
            READY_STALLS: begin
                if (ready_count == 0) begin
                    ready_level = !ready_level;
                    ready_count = ready_level ? random_range(20, 300) : random_range(100, 2500);
                end
                ready_count--;
                return ready_level;
            end
            READY_RANDOM: begin
                return random_range(0, 3) != 0;
            end
            READY_HELD: begin
                return 1'b0;
            end
            default: begin
                return 1'b1;
            end
        endcase
    endfunction

    // expected codes from the bench's copy of the sequencer
    function automatic void sequencer_expect(int mode, logic [127:0] bank);
        sequencer_mode = mode;
        sequencer_bank_expected = bank;
        sequencer_lfsr = bank_seed(bank);
        strobe_cycles.delete();
        strobe_codes.delete();
        strobe_indices.delete();
    endfunction

    function automatic void observe_strobe();
        int index;
        logic [15:0] expected;
        if (sequencer_mode == SEQUENCER_STOPPED) begin
            fail($sformatf("tx_strobe in cycle %0d while the sequencer must be stopped", core_cycle));
        end
        index = -1;
        if (sequencer_mode == SEQUENCER_EITHER) begin
            sequencer_mode = SEQUENCER_RUNNING;
        end
        if (sequencer_mode == SEQUENCER_RUNNING) begin
            index = int'(sequencer_lfsr[1:0]);
            expected = code_sent(bank_code(sequencer_bank_expected, index));
            sequencer_lfsr = lfsr_next(sequencer_lfsr);
            if (tx_code !== expected) begin
                fail($sformatf("shot %0d: tx_code %04x, expected %04x (index %0d)",
                               strobe_codes.size(), tx_code, expected, index));
            end
            if (strobe_cycles.size() > 0 &&
                core_cycle - strobe_cycles[$] != period_used(sequencer_bank_expected)) begin
                fail($sformatf("shot %0d: period %0d cycles, expected %0d", strobe_codes.size(),
                               core_cycle - strobe_cycles[$], period_used(sequencer_bank_expected)));
            end
        end
        strobe_cycles.push_back(core_cycle);
        strobe_codes.push_back(tx_code);
        strobe_indices.push_back(index);
    endfunction

    function automatic void reset_report_record();
        in_shot = 1'b0;
        shot_words.delete();
        previous_shot = -1;
        last_delivered_shot = -1;
        readback_expected.delete();
    endfunction

    // checks that hold for every shot
    function automatic void check_shot_form(int shot, logic [63:0] words[$]);
        int channel;
        int rank[8];
        int last_peak[8];
        int last_channel[4];
        bit echoes_done;
        int wave_count;
        int header_channel;
        logic [63:0] header;
        logic [63:0] word;
        header = words[0];
        for (int index = 0; index < 8; index++) begin
            rank[index] = 0;
            last_peak[index] = 65536;
        end
        for (int index = 0; index < 4; index++) begin
            last_channel[index] = -1;
        end
        `CHECK(header[61:59] == 3'd0 && header[4:0] == 5'd0,
               $sformatf("shot %0d: header zero fields set: %s", shot, describe_word(header)));
        `CHECK(header[40] == 1'b1 && header[39:37] == 3'd0,
               $sformatf("shot %0d: header code does not start with 1000: %s", shot, describe_word(header)));
        `CHECK(header[7:5] < CHANNEL_COUNT, $sformatf("shot %0d: readback of channel %0d, which does not exist", shot,
                                                      header[7:5]));
        `CHECK(header[8] == 1'b1 || header[7:5] == 3'd0,
               $sformatf("shot %0d: rbch set without rb: %s", shot, describe_word(header)));
        if (shot < strobe_codes.size()) begin
            `CHECK(header[40:25] == strobe_codes[shot],
                   $sformatf("shot %0d: header code %04x, tx_code of that shot %04x", shot, header[40:25],
                             strobe_codes[shot]));
            if (strobe_indices[shot] >= 0) begin
                `CHECK(int'(header[42:41]) == strobe_indices[shot],
                       $sformatf("shot %0d: header index %0d, expected %0d", shot, header[42:41],
                                 strobe_indices[shot]));
            end
        end
        if (readback_expected.exists(shot)) begin
            if (readback_expected[shot] < 0) begin
                `CHECK(header[8] == 1'b0, $sformatf("shot %0d: readback not armed but rb is set", shot));
            end else begin
                `CHECK(header[8] == 1'b1 && int'(header[7:5]) == readback_expected[shot],
                       $sformatf("shot %0d: readback of channel %0d expected: %s", shot,
                                 readback_expected[shot], describe_word(header)));
            end
        end
        echoes_done = 1'b0;
        wave_count = 0;
        header_channel = int'(header[7:5]);
        for (int index = 1; index < words.size(); index++) begin
            word = words[index];
            channel = word_channel(word);
            `CHECK(channel < CHANNEL_COUNT, $sformatf("shot %0d word %0d: channel %0d does not exist: %s", shot, index,
                                                      channel, describe_word(word)));
            case (word_type(word))
                TYPE_ECHO: begin
                    `CHECK(!echoes_done, $sformatf("shot %0d word %0d: echo after a waveform word", shot, index));
                    `CHECK(int'(word[58:56]) == rank[channel],
                           $sformatf("shot %0d word %0d: rank %0d, expected %0d: %s", shot, index, word[58:56],
                                     rank[channel], describe_word(word)));
                    `CHECK(int'(word[28:13]) <= last_peak[channel] && word[28:13] != 16'd0,
                           $sformatf("shot %0d word %0d: echo table not sorted by peak: %s", shot, index,
                                     describe_word(word)));
                    `CHECK(word[3:0] == 4'd0, $sformatf("shot %0d word %0d: echo zero field set", shot, index));
                    if (word[55]) begin
                        `CHECK(word[36:29] == 8'd0 && $signed(word[54:37]) == 16 * int'(word[12:4]),
                               $sformatf("shot %0d word %0d: no-edge echo with width or range: %s", shot,
                                         index, describe_word(word)));
                    end
                    `CHECK(last_channel[channel / LOCAL_CHANNELS] <= channel,
                           $sformatf("shot %0d word %0d: channel %0d after channel %0d of its partition",
                                     shot, index, channel, last_channel[channel / LOCAL_CHANNELS]));
                    `CHECK(rank[channel] < 8, $sformatf("shot %0d: more than eight echoes on channel %0d",
                                                        shot, channel));
                    last_channel[channel / LOCAL_CHANNELS] = channel;
                    rank[channel]++;
                    last_peak[channel] = int'(word[28:13]);
                end
                TYPE_WAVEFORM: begin
                    echoes_done = 1'b1;
                    `CHECK(header[8] == 1'b1 && channel == header_channel && int'(word[58:52]) == wave_count,
                           $sformatf("shot %0d word %0d: waveform word %0d out of place: %s", shot, index,
                                     wave_count, describe_word(word)));
                    wave_count++;
                end
                default: begin
                    fail($sformatf("shot %0d word %0d: unexpected word type: %s", shot, index,
                                   describe_word(word)));
                end
            endcase
        end
        `CHECK(wave_count == (header[8] ? 128 : 0),
               $sformatf("shot %0d: %0d waveform words, rb %0d", shot, wave_count, header[8]));
    endfunction

    // RL-2: a readback that meets the next window's capture reads the captured pairs up to the capture's
    // first write, and from then on the last pair that it read, flags included
    function automatic void check_late_readback(int shot, logic [63:0] got[$], logic [63:0] want[$]);
        logic [25:0] got_pair;
        logic [25:0] want_pair;
        logic [25:0] held;
        int first_held;
        `CHECK(got.size() == 128 && want.size() == 128,
               $sformatf("shot %0d: %0d waveform words, expected 128", shot, got.size()));
        if (got.size() != 128 || want.size() != 128) begin
            return;
        end
        first_held = -1;
        held = '0;
        for (int index = 0; index < 2 * 128; index++) begin
            if (index % 2 == 0) begin
                `CHECK(got[index / 2][63:52] == want[index / 2][63:52],
                       $sformatf("shot %0d waveform word %0d: got %s, expected %s", shot, index / 2,
                                 describe_word(got[index / 2]), describe_word(want[index / 2])));
            end
            got_pair = index % 2 ? got[index / 2][51:26] : got[index / 2][25:0];
            want_pair = index % 2 ? want[index / 2][51:26] : want[index / 2][25:0];
            if (first_held < 0 && got_pair != want_pair) begin
                first_held = index;
            end
            if (first_held >= 0) begin
                `CHECK(first_held > 0 && got_pair == held,
                       $sformatf("shot %0d window index %0d: pair %07x read late, expected %07x, the last pair read before the next window's capture",
                                 shot, index, got_pair, held));
            end else begin
                held = got_pair;
            end
        end
        `CHECK(first_held > 0, $sformatf("shot %0d: the readback read every pair before the next window opened", shot));
        $display("shot %0d: the readback read window indices 0 to %0d before the next window's capture, then held %07x",
                 shot, first_held - 1, held);
    endfunction

    // comparison with the reference model, per channel since the order between partitions is free
    function automatic void check_shot_model(int shot, logic [63:0] words[$]);
        logic [63:0] expected[$];
        logic [63:0] got_echo[8][$];
        logic [63:0] want_echo[8][$];
        logic [63:0] got_wave[$];
        logic [63:0] want_wave[$];
        logic [63:0] header;
        logic [63:0] want_header;
        int first;
        int last;
        int kept;
        first = expect_first[shot];
        last = (shot + 1 < expect_first.size()) ? expect_first[shot + 1] : expect_words.size();
        for (int index = first; index < last; index++) begin
            expected.push_back(expect_words[index]);
        end
        header = words[0];
        want_header = expected[0];
        if (allow_lost) begin
            `CHECK(without_lost(header) == without_lost(want_header),
                   $sformatf("shot %0d header: got %s, expected %s", shot, describe_word(header),
                             describe_word(want_header)));
        end else begin
            `CHECK(header == want_header,
                   $sformatf("shot %0d header: got %s, expected %s", shot, describe_word(header),
                             describe_word(want_header)));
        end
        for (int index = 1; index < expected.size(); index++) begin
            if (word_type(expected[index]) == TYPE_ECHO) begin
                want_echo[word_channel(expected[index])].push_back(expected[index]);
            end else begin
                want_wave.push_back(expected[index]);
            end
        end
        for (int index = 1; index < words.size(); index++) begin
            if (word_type(words[index]) == TYPE_ECHO) begin
                got_echo[word_channel(words[index])].push_back(words[index]);
            end else if (word_type(words[index]) == TYPE_WAVEFORM) begin
                got_wave.push_back(words[index]);
            end
        end
        limit_shortfall = 0;
        for (int channel = 0; channel < CHANNEL_COUNT; channel++) begin
            if (limits_active && shot < limit_rows.size() && limit_rows[shot][4 * (CHANNEL_COUNT + channel) + 3]) begin
                kept = choose_limit(shot, channel, want_echo[channel].size(), got_echo[channel].size());
                while (want_echo[channel].size() > kept) begin
                    void'(want_echo[channel].pop_back());
                end
            end
            for (int index = 0; index < want_echo[channel].size() || index < got_echo[channel].size(); index++) begin
                if (index >= got_echo[channel].size()) begin
                    fail($sformatf("shot %0d channel %0d echo %0d missing, expected %s", shot, channel, index,
                                   describe_word(want_echo[channel][index])));
                end else if (index >= want_echo[channel].size()) begin
                    fail($sformatf("shot %0d channel %0d echo %0d not expected, got %s", shot, channel, index,
                                   describe_word(got_echo[channel][index])));
                end else if (got_echo[channel][index] != want_echo[channel][index]) begin
                    fail($sformatf("shot %0d channel %0d echo %0d: got %s, expected %s", shot, channel, index,
                                   describe_word(got_echo[channel][index]),
                                   describe_word(want_echo[channel][index])));
                end
            end
        end
        if (shot == late_readback_shot) begin
            check_late_readback(shot, got_wave, want_wave);
            return;
        end
        for (int index = 0; index < want_wave.size() || index < got_wave.size(); index++) begin
            if (index >= got_wave.size()) begin
                fail($sformatf("shot %0d waveform word %0d missing, expected %s", shot, index,
                               describe_word(want_wave[index])));
            end else if (index >= want_wave.size()) begin
                fail($sformatf("shot %0d waveform word %0d not expected, got %s", shot, index,
                               describe_word(got_wave[index])));
            end else if (got_wave[index] != want_wave[index]) begin
                fail($sformatf("shot %0d waveform word %0d: got %s, expected %s", shot, index,
                               describe_word(got_wave[index]), describe_word(want_wave[index])));
            end
        end
    endfunction

    // A shot with two allowed limits for a channel: the model sends the longer list, and the shorter one is
    // its prefix. The limit that the count shows is recorded, or -1 when both give the same count.
    function automatic int choose_limit(int shot, int channel, int wanted, int count);
        int first;
        int second;
        first = limit_used(limit_rows[shot][4 * channel +: 3]);
        second = limit_used(limit_rows[shot][4 * (CHANNEL_COUNT + channel) +: 3]);
        first = first < wanted ? first : wanted;
        second = second < wanted ? second : wanted;
        limit_taken[8 * shot + channel] = first == second ? -1 : count == first ? 0 : count == second ? 1 : -2;
        if (count < wanted && (count == first || count == second)) begin
            limit_shortfall += wanted - count;
            return count;
        end
        return wanted;
    endfunction

    // echoes held back by a report limit: ranks, the word that carries rpt_last and the lost count
    function automatic void check_shot_limits(int shot, logic [63:0] words[$]);
        int channel;
        int expected_words;
        logic [8 * CHANNEL_COUNT - 1:0] row;
        row = limit_rows[shot];
        expected_words = ((shot + 1 < expect_first.size()) ? expect_first[shot + 1] : expect_words.size()) -
                         expect_first[shot] - limit_shortfall;
        `CHECK(header_lost(words[0]) == 0,
               $sformatf("shot %0d: lost count %0d, but no shot was lost and held-back echoes do not count", shot,
                         header_lost(words[0])));
        for (int index = 1; index < words.size(); index++) begin
            channel = word_channel(words[index]);
            if (word_type(words[index]) == TYPE_ECHO && channel < CHANNEL_COUNT) begin
                `CHECK(int'(words[index][58:56]) < limit_used(row[4 * channel +: 3]) ||
                       (row[4 * (CHANNEL_COUNT + channel) + 3] &&
                        int'(words[index][58:56]) < limit_used(row[4 * (CHANNEL_COUNT + channel) +: 3])),
                       $sformatf("shot %0d word %0d: rank %0d sent under the report limit %0d of channel %0d: %s", shot,
                                 index, words[index][58:56], row[4 * channel +: 3], channel,
                                 describe_word(words[index])));
            end
        end
        `CHECK(words.size() == expected_words,
               $sformatf("shot %0d: rpt_last on word %0d, expected on word %0d (limits %0h)", shot, words.size() - 1,
                         expected_words - 1, row));
    endfunction

    function automatic void finish_shot();
        int shot;
        int lost;
        int gap;
        int cycles;
        shot = header_shot(shot_words[0]);
        lost = header_lost(shot_words[0]);
        gap = (shot - previous_shot - 1) & 16'hFFFF;
        `CHECK(lost == gap, $sformatf("shot %0d: lost field %0d, but %0d shots missing since shot %0d",
                                      shot, lost, gap, previous_shot));
        if (!allow_lost) begin
            `CHECK(gap == 0, $sformatf("shot %0d: %0d shots lost after shot %0d", shot, gap, previous_shot));
        end
        lost_total += gap;
        if (allow_lost) begin
            $display("shot %0d delivered in cycle %0d with %0d words, lost field %0d", shot, core_cycle,
                     shot_words.size(), lost);
        end
        cycles = int'(core_cycle - shot_first_cycle + 1);
        if (shot_words.size() * 100 / cycles < burst_minimum) begin
            burst_minimum = shot_words.size() * 100 / cycles;
        end
        check_shot_form(shot, shot_words);
        if (model_active && shot < expect_first.size()) begin
            check_shot_model(shot, shot_words);
            if (limits_active && shot < limit_rows.size()) begin
                check_shot_limits(shot, shot_words);
            end
        end
        if (keep_shots) begin
            kept_first.push_back(kept_words.size());
            kept_count.push_back(shot_words.size());
            kept_number.push_back(shot);
            foreach (shot_words[index]) begin
                kept_words.push_back(shot_words[index]);
            end
        end
        header_cycles[shot] = shot_first_cycle;
        previous_shot = shot;
        last_delivered_shot = shot;
        delivered_shots++;
        shot_words.delete();
        in_shot = 1'b0;
    endfunction

    always @(negedge clk_core) if (!settling) begin
        bit ready;
        core_cycle++;

        // core domain in reset
        if (!rst_core_n) begin
            if ($realtime > core_reset_time) begin
                `CHECK(!rpt_valid, $sformatf("rpt_valid high in cycle %0d while rst_core_n is low", core_cycle));
                `CHECK(!tx_strobe, $sformatf("tx_strobe high in cycle %0d while rst_core_n is low", core_cycle));
            end
            if (!core_reset_seen) begin
                reset_report_record();
                if (sequencer_mode != SEQUENCER_FREE) begin
                    sequencer_expect(SEQUENCER_STOPPED, '0);
                end else begin
                    strobe_cycles.delete();
                    strobe_codes.delete();
                    strobe_indices.delete();
                end
            end
            core_reset_seen = 1'b1;
            code_known = 1'b0;
            previous_valid = 1'b0;
            previous_core_reset = 1'b1;
        end else begin
            if (previous_core_reset) begin
                `CHECK(!rpt_valid, $sformatf("rpt_valid high in cycle %0d, the first after rst_core_n rises",
                                             core_cycle));
            end
            previous_core_reset = 1'b0;
            core_reset_seen = 1'b0;

            // transmitter
            if (tx_strobe) begin
                `CHECK(!previous_strobe, $sformatf("tx_strobe high for two cycles at cycle %0d", core_cycle));
                if (case_waiting_t0) begin
                    case_t0 = core_cycle;
                    case_waiting_t0 = 1'b0;
                end
                observe_strobe();
                code_known = 1'b1;
            end else if (code_known) begin
                `CHECK(tx_code == previous_code, $sformatf("tx_code changed without tx_strobe in cycle %0d",
                                                           core_cycle));
            end
            previous_strobe = tx_strobe;
            previous_code = tx_code;
        end

        // inputs of this cycle
        adc_data = stimulus_value(core_cycle);
        ready = ready_value();
        if (ready_mode == READY_STALLS && !ready) begin
            ready_low_cycles++;
        end
        rpt_ready = ready;

        if (rst_core_n) begin
            // stream holds while not taken
            if (previous_valid && !previous_ready) begin
                `CHECK(rpt_valid && rpt_data == previous_data && rpt_last == previous_last,
                       $sformatf("cycle %0d: rpt_valid, rpt_data or rpt_last changed while not taken",
                                 core_cycle));
            end
            if (in_shot) begin
                `CHECK(rpt_valid, $sformatf("cycle %0d: gap in the words of a shot", core_cycle));
            end
            if (reports_forbidden) begin
                `CHECK(!rpt_valid, $sformatf("cycle %0d: rpt_valid high while no shot can be sent", core_cycle));
            end

            // transfer
            if (rpt_valid && ready) begin
                if (!in_shot) begin
                    if (word_type(rpt_data) != TYPE_HEADER) begin
                        fail($sformatf("cycle %0d: shot does not begin with a header: %s", core_cycle,
                                       describe_word(rpt_data)));
                    end else begin
                        in_shot = 1'b1;
                        shot_first_cycle = core_cycle;
                        shot_words.push_back(rpt_data);
                    end
                end else begin
                    if (word_type(rpt_data) == TYPE_HEADER) begin
                        fail($sformatf("cycle %0d: header inside shot %0d without rpt_last before it",
                                       core_cycle, header_shot(shot_words[0])));
                        shot_words.delete();
                        shot_first_cycle = core_cycle;
                    end
                    shot_words.push_back(rpt_data);
                end
                if (in_shot && rpt_last) begin
                    finish_shot();
                end
            end
            previous_valid = rpt_valid;
            previous_ready = ready;
            previous_data = rpt_data;
            previous_last = rpt_last;
        end
    end

    // ring host
    localparam int HOST_IDLE = 0;
    localparam int HOST_WAIT = 1;

    localparam int ACCESS_DONE = 0;
    localparam int ACCESS_LOST = 1;
    localparam int ACCESS_TIMEOUT = 2;

    longint      ring_cycle = 0;
    int          host_state = 0;
    bit          host_pending = 0;
    bit          host_hold = 0;
    bit          host_complete = 0;
    bit          request_write = 0;
    logic [10:0] request_address = '0;
    logic [7:0]  request_data = '0;
    int          host_status = 0;
    logic [7:0]  host_rdata = '0;
    bit          host_error = 0;
    longint      accept_cycle = 0;
    longint      done_cycle = 0;
    longint      accept_core_cycle = 0;
    longint      done_core_cycle = 0;
    bit          busy_low_due = 0;
    bit          previous_ring_reset = 0;
    int          host_timeout = 0;
    int          accepted_accesses = 0;

    always @(negedge clk_ring) if (!settling) begin
        ring_cycle++;
        if (!rst_ring_n) begin
            if ($realtime > ring_reset_time) begin
                `CHECK(ring_busy, $sformatf("ring cycle %0d: ring_busy low while rst_ring_n is low", ring_cycle));
                `CHECK(!ring_done, $sformatf("ring cycle %0d: ring_done high while rst_ring_n is low", ring_cycle));
            end
            if (host_state != HOST_IDLE) begin
                host_status = ACCESS_LOST;
                host_state = HOST_IDLE;
                host_complete = 1'b1;
            end
            busy_low_due = 1'b0;
            previous_ring_reset = 1'b1;
            ring_req = host_pending && host_hold;
            ring_write = request_write;
            ring_addr = request_address;
            ring_wdata = request_data;
        end else begin
            if (previous_ring_reset) begin
                `CHECK(ring_busy, $sformatf("ring cycle %0d: ring_busy low in the first cycle after rst_ring_n rises",
                                            ring_cycle));
            end
            previous_ring_reset = 1'b0;
            case (host_state)
                HOST_WAIT: begin
                    ring_req = 1'b0;
                    `CHECK(ring_busy, $sformatf("ring cycle %0d: ring_busy low while access %03x is under way",
                                                ring_cycle, request_address));
                    if (ring_done) begin
                        host_rdata = ring_rdata;
                        host_error = ring_error;
                        done_cycle = ring_cycle;
                        done_core_cycle = core_cycle;
                        host_status = ACCESS_DONE;
                        host_state = HOST_IDLE;
                        busy_low_due = 1'b1;
                        host_complete = 1'b1;
                    end else if (ring_cycle - accept_cycle > host_timeout) begin
                        fail($sformatf("access %0s %03x did not end within %0d ring cycles",
                                       request_write ? "write" : "read", request_address, host_timeout));
                        host_status = ACCESS_TIMEOUT;
                        host_state = HOST_IDLE;
                        host_complete = 1'b1;
                    end
                end
                default: begin
                    `CHECK(!ring_done, $sformatf("ring cycle %0d: ring_done without an access or longer than one cycle",
                                                 ring_cycle));
                    if (busy_low_due) begin
                        `CHECK(!ring_busy, $sformatf("ring cycle %0d: ring_busy high in the cycle after ring_done",
                                                     ring_cycle));
                    end
                    busy_low_due = 1'b0;
                    if (host_pending && !ring_busy) begin
                        ring_req = 1'b1;
                        ring_write = request_write;
                        ring_addr = request_address;
                        ring_wdata = request_data;
                        host_pending = 1'b0;
                        host_state = HOST_WAIT;
                        accept_cycle = ring_cycle;
                        accept_core_cycle = core_cycle;
                        accepted_accesses++;
                    end else if (host_pending && host_hold) begin
                        ring_req = 1'b1;
                        ring_write = request_write;
                        ring_addr = request_address;
                        ring_wdata = request_data;
                    end else begin
                        ring_req = 1'b0;
                    end
                end
            endcase
        end
    end

    // ring accesses
    logic [127:0] bank_model[5][2];

    function automatic void clear_bank_model();
        for (int node = 0; node < 5; node++) begin
            bank_model[node][0] = '0;
            bank_model[node][1] = '0;
        end
    endfunction

    function automatic void bank_model_access(bit write, int node, logic [7:0] register, logic [7:0] data);
        if (node > 4 || register > 8'h01 || (node == 0 && register != 8'h00)) begin
            return;
        end
        if (write) begin
            bank_model[node][register] = {bank_model[node][register][119:0], data};
        end else begin
            bank_model[node][register] = {bank_model[node][register][119:0], bank_model[node][register][127:120]};
        end
    endfunction

    task automatic ring_access(input bit write, input int node, input logic [7:0] register, input logic [7:0] data,
                               output logic [7:0] rdata, output bit error, output int status);
        request_write = write;
        request_address = {3'(node), register};
        request_data = data;
        host_complete = 1'b0;
        host_pending = 1'b1;
        wait (host_complete);
        rdata = host_rdata;
        error = host_error;
        status = host_status;
        if (status == ACCESS_DONE && !error) begin
            bank_model_access(write, node, register, data);
        end
    endtask

    task automatic ring_put(input int node, input logic [7:0] register, input logic [7:0] data);
        logic [7:0] rdata;
        bit error;
        int status;
        ring_access(1'b1, node, register, data, rdata, error, status);
        `CHECK(status == ACCESS_DONE && !error && rdata == data,
               $sformatf("write node %0d register %02x data %02x: status %0d error %0d, read data %02x", node,
                         register, data, status, error, rdata));
    endtask

    task automatic ring_read(input int node, input logic [7:0] register, output logic [7:0] rdata);
        bit error;
        int status;
        ring_access(1'b0, node, register, 8'd0, rdata, error, status);
        `CHECK(status == ACCESS_DONE && !error,
               $sformatf("read node %0d register %02x: status %0d error %0d", node, register, status, error));
    endtask

    task automatic ring_read_expect(input int node, input logic [7:0] register, input logic [7:0] expected,
                                    input string what);
        logic [7:0] rdata;
        ring_read(node, register, rdata);
        `CHECK(rdata == expected, $sformatf("%s: node %0d register %02x read %02x, expected %02x", what, node,
                                            register, rdata, expected));
    endtask

    task automatic write_bank(input int node, input int register, input logic [127:0] value);
        for (int index = 15; index >= 0; index--) begin
            ring_put(node, 8'(register), value[8 * index +: 8]);
        end
    endtask

    task automatic check_bank(input int node, input int register, input string what);
        logic [127:0] expected;
        expected = bank_model[node][register];
        for (int index = 15; index >= 0; index--) begin
            ring_read_expect(node, 8'(register), expected[8 * index +: 8],
                             $sformatf("%s, bank byte %0d", what, 15 - index));
        end
    endtask

    function automatic int node_of(int channel);
        return channel / LOCAL_CHANNELS + 1;
    endfunction

    function automatic int local_of(int channel);
        return channel % LOCAL_CHANNELS;
    endfunction

    // each local channel has an apply of its own with two channels, 0x02 and 0x03
    function automatic logic [7:0] apply_register(int channel);
        return REGISTER_APPLY + 8'(local_of(channel));
    endfunction

    task automatic apply_channel(input int channel);
        ring_put(node_of(channel), apply_register(channel), 8'd0);
    endtask

    // every bank of a node
    task automatic apply(input int node);
        if (node == NODE_TOP) begin
            ring_put(node, REGISTER_APPLY, 8'd0);
        end else begin
            for (int local_channel = 0; local_channel < LOCAL_CHANNELS; local_channel++) begin
                apply_channel((node - 1) * LOCAL_CHANNELS + local_channel);
            end
        end
    endtask

    function automatic int random_channel();
        return random_range(0, CHANNEL_COUNT - 1);
    endfunction

    function automatic logic [7:0] counter_register(int channel, bit rejected);
        return 8'(8'h10 + 8 * local_of(channel) + (rejected ? 3 : 0));
    endfunction

    task automatic read_counter(input int channel, input bit rejected, output logic [23:0] value);
        logic [7:0] register;
        register = counter_register(channel, rejected);
        ring_read(node_of(channel), register, value[7:0]);
        ring_read(node_of(channel), register + 8'd1, value[15:8]);
        ring_read(node_of(channel), register + 8'd2, value[23:16]);
    endtask

    task automatic walk_write(input int channel, input logic [15:0] value);
        ring_put(node_of(channel), 8'(REGISTER_WALK_LOW + 8 * local_of(channel)), value[7:0]);
        ring_put(node_of(channel), 8'(REGISTER_WALK_HIGH + 8 * local_of(channel)), value[15:8]);
    endtask

    task automatic walk_read(input int channel, output logic [15:0] value);
        ring_read(node_of(channel), 8'(REGISTER_WALK_LOW + 8 * local_of(channel)), value[7:0]);
        ring_read(node_of(channel), 8'(REGISTER_WALK_HIGH + 8 * local_of(channel)), value[15:8]);
    endtask

    task automatic walk_pointer_clear(input int channel);
        ring_put(node_of(channel), 8'(REGISTER_WALK_POINTER + 8 * local_of(channel)), 8'd0);
    endtask

    // walk entries from entry 0
    task automatic check_walk(input int channel, input logic [15:0] expected[$], input string what);
        logic [15:0] value;
        walk_pointer_clear(channel);
        foreach (expected[index]) begin
            walk_read(channel, value);
            `CHECK(value == expected[index], $sformatf("%s: channel %0d walk entry %0d read %04x, expected %04x",
                                                       what, channel, index, value, expected[index]));
        end
    endtask

    // waits
    task automatic core_cycles(input int count);
        repeat (count) @(negedge clk_core);
    endtask

    task automatic ring_cycles(input int count);
        repeat (count) @(negedge clk_ring);
    endtask

    task automatic wait_strobe(input int limit, output longint cycle);
        longint deadline;
        int count;
        deadline = core_cycle + limit;
        count = strobe_cycles.size();
        while (strobe_cycles.size() == count && core_cycle < deadline) begin
            @(negedge clk_core);
        end
        `CHECK(strobe_cycles.size() > count, $sformatf("no tx_strobe within %0d cycles", limit));
        cycle = core_cycle;
    endtask

    task automatic wait_shot(input int shot, input int limit);
        longint deadline;
        deadline = core_cycle + limit;
        while (strobe_cycles.size() <= shot && core_cycle < deadline) begin
            @(negedge clk_core);
        end
        `CHECK(strobe_cycles.size() > shot, $sformatf("shot %0d did not start within %0d cycles", shot, limit));
    endtask

    task automatic wait_cycle(input longint cycle);
        while (core_cycle < cycle) begin
            @(negedge clk_core);
        end
    endtask

    task automatic wait_delivered(input int shot, input int limit);
        longint deadline;
        deadline = core_cycle + limit;
        while (last_delivered_shot < shot && core_cycle < deadline) begin
            @(negedge clk_core);
        end
        `CHECK(last_delivered_shot >= shot, $sformatf("shot %0d not delivered within %0d cycles (last %0d)",
                                                      shot, limit, last_delivered_shot));
    endtask

    // resets
    task automatic core_reset(input real length);
        core_reset_time = $realtime;
        rst_core_n = 1'b0;
        #(length);
        rst_core_n = 1'b1;
    endtask

    task automatic ring_reset(input real length);
        ring_reset_time = $realtime;
        rst_ring_n = 1'b0;
        #(length);
        rst_ring_n = 1'b1;
        clear_bank_model();
    endtask

    task automatic both_reset(input real core_length, input real ring_length, input real ring_delay);
        fork
            core_reset(core_length);
            begin
                #(ring_delay);
                ring_reset(ring_length);
            end
        join
    endtask

    localparam int RESET_CORE = 0;
    localparam int RESET_RING = 1;
    localparam int RESET_BOTH = 2;

    // reset at a random time in ring cycle 'offset' of an access
    task automatic access_with_reset(input int kind, input int offset, input bit write, input int node,
                                     input logic [7:0] register, input logic [7:0] data,
                                     output logic [7:0] rdata, output bit error, output int status);
        int accepted_before;
        accepted_before = accepted_accesses;
        fork
            begin
                wait (accepted_accesses != accepted_before);
                ring_cycles(offset);
                #(random_range(1, 39));
                case (kind)
                    RESET_CORE: core_reset(CORE_RESET_NS);
                    RESET_RING: ring_reset(RING_RESET_NS);
                    default: both_reset(CORE_RESET_NS, RING_RESET_NS, random_range(0, 40));
                endcase
            end
            ring_access(write, node, register, data, rdata, error, status);
        join
    endtask

    // Power-up holds both resets inactive for three ring cycles and only then
    // asserts them, with the monitors off meanwhile. A reset that is low from
    // the start has no falling edge in simulation, so a flop behind a closed
    // clock gate would keep its random start state.
    task automatic power_up(input real core_length, input real ring_length);
        settling = 1'b1;
        rst_core_n = 1'b1;
        rst_ring_n = 1'b1;
        #(3 * RING_PERIOD);
        rst_core_n = 1'b0;
        rst_ring_n = 1'b0;
        #1.0;
        settling = 1'b0;
        fork
            begin
                #(core_length);
                rst_core_n = 1'b1;
            end
            begin
                #(ring_length);
                rst_ring_n = 1'b1;
            end
        join
        clear_bank_model();
        ring_cycles(4);
    endtask

    // first access after a ring reset, held while ring_busy is high
    task automatic access_after_ring_reset(input int node, input logic [7:0] register, input logic [7:0] expected,
                                           input string what);
        logic [7:0] rdata;
        bit error;
        int status;
        int accepted_before;
        accepted_before = accepted_accesses;
        host_hold = 1'b1;
        ring_access(1'b0, node, register, 8'd0, rdata, error, status);
        host_hold = 1'b0;
        `CHECK(status == ACCESS_DONE && !error && rdata == expected,
               $sformatf("%s: first access after the ring reset: status %0d error %0d data %02x, expected %02x",
                         what, status, error, rdata, expected));
        `CHECK(accepted_accesses == accepted_before + 1, $sformatf("%s: held request started %0d accesses", what,
                                                        accepted_accesses - accepted_before));
    endtask

    // case files
    task automatic read_hex_lines(input string path, output string lines[$]);
        int handle;
        string line;
        string trimmed;
        lines.delete();
        handle = $fopen(path, "r");
        if (handle == 0) begin
            fail($sformatf("cannot open %s", path));
            return;
        end
        while (!$feof(handle)) begin
            line = "";
            void'($fgets(line, handle));
            trimmed = "";
            for (int index = 0; index < line.len(); index++) begin
                if (line[index] == "/" || line[index] == "#") begin
                    break;
                end
                if (line[index] != " " && line[index] != "\n" && line[index] != "\r" && line[index] != "\t") begin
                    trimmed = {trimmed, string'(line[index])};
                end
            end
            if (trimmed.len() > 0) begin
                lines.push_back(trimmed);
            end
        end
        $fclose(handle);
    endtask

    task automatic load_case(input string name);
        string lines[$];
        string folder;
        logic [24 * CHANNEL_COUNT - 1:0] wide;
        logic [63:0] word;
        folder = {CASE_FOLDER, name, "/"};
        adc_lines.delete();
        expect_words.delete();
        expect_first.delete();
        expect_counters.delete();
        setup_lines.delete();
        read_hex_lines({folder, "setup.hex"}, lines);
        foreach (lines[index]) begin
            void'($sscanf(lines[index], "%h", wide));
            setup_lines.push_back(wide[19:0]);
        end
        read_hex_lines({folder, "adc.hex"}, lines);
        foreach (lines[index]) begin
            void'($sscanf(lines[index], "%h", wide));
            adc_lines.push_back(wide);
        end
        read_hex_lines({folder, "expect.hex"}, lines);
        foreach (lines[index]) begin
            void'($sscanf(lines[index], "%h", word));
            if (word_type(word) == TYPE_HEADER) begin
                expect_first.push_back(expect_words.size());
            end
            expect_words.push_back(word);
        end
        read_hex_lines({folder, "counters.hex"}, lines);
        foreach (lines[index]) begin
            void'($sscanf(lines[index], "%h", wide));
            expect_counters.push_back(wide[23:0]);
        end
        `CHECK(adc_lines.size() > 0 && expect_first.size() > 0 && expect_counters.size() == 2 * CHANNEL_COUNT &&
               setup_lines.size() > 0,
               $sformatf("case %s incomplete: %0d setup lines, %0d adc lines, %0d shots, %0d counters", name,
                         setup_lines.size(), adc_lines.size(), expect_first.size(), expect_counters.size()));
        $display("case %s: %0d setup accesses, %0d adc lines, %0d shots, %0d words", name, setup_lines.size(),
                 adc_lines.size(), expect_first.size(), expect_words.size());
    endtask

    // case setup, the last write starts the run
    task automatic run_case_setup();
        int node;
        logic [7:0] register;
        logic [7:0] data;
        logic [7:0] rdata;
        if (adc_lines.size() == 0 || expect_first.size() == 0) begin
            return;
        end
        stimulus_mode = STIMULUS_CASE;
        stimulus_change_cycle = -1;
        case_t0 = -1;
        case_waiting_t0 = 1'b0;
        reset_report_record();
        model_active = 1'b1;
        sequencer_expect(SEQUENCER_STOPPED, '0);
        foreach (setup_lines[index]) begin
            node = int'(setup_lines[index][18:16]);
            register = setup_lines[index][15:8];
            data = setup_lines[index][7:0];
            if (index == setup_lines.size() - 1) begin
                `CHECK(node == 0 && register == REGISTER_APPLY, "last setup write is not the sequencer apply");
                sequencer_expect(SEQUENCER_RUNNING, bank_model[0][0]);
                case_waiting_t0 = 1'b1;
            end

            // bit 19 marks a read, which passes a walk entry that the case never looks up
            if (setup_lines[index][19]) begin
                ring_read(node, register, rdata);
                continue;
            end
            ring_put(node, register, data);
            if (node == 0 && register == REGISTER_READBACK) begin
                ring_read_expect(0, REGISTER_READBACK, {1'b1, 4'd0, data[2:0]}, "readback register after arm");
                readback_expected[0] = int'(data[2:0]);
            end
        end
    endtask

    task automatic run_case_finish();
        int shots;
        logic [23:0] value;
        shots = expect_first.size();
        if (shots == 0) begin
            return;
        end
        wait_delivered(shots - 1, 40 * 65536);
        wait_cycle(case_t0 + adc_lines.size() + 200);
        traffic_end_cycle = core_cycle;
        for (int channel = 0; channel < CHANNEL_COUNT; channel++) begin
            for (int kind = 0; kind < 2; kind++) begin
                read_counter(channel, kind[0], value);
                `CHECK(value == expect_counters[2 * channel + kind],
                       $sformatf("channel %0d %0s counter %0d, expected %0d", channel,
                                 kind ? "rejected" : "detection", value, expect_counters[2 * channel + kind]));
            end
        end
    endtask

    task automatic run_case(input string name);
        load_case(name);
        run_case_setup();
        run_case_finish();
    endtask

    // banks of the bench's own scenarios
    function automatic logic [127:0] own_channel_bank(bit enable, int k, int level, int maxlen, int alpha,
                                                      int offset);
        return channel_bank(enable, k, 12, level, 8, maxlen, 4095, 0, alpha, offset, 2048);
    endfunction

    function automatic logic [127:0] own_sequencer_bank(int period, int offset, logic [15:0] seed_value);
        return sequencer_bank(1'b1, period, offset, 16'h8000, 16'h8000, 16'h8000, 16'h8000, seed_value);
    endfunction

    function automatic logic [24 * CHANNEL_COUNT - 1:0] constant_input(int level);
        logic [24 * CHANNEL_COUNT - 1:0] value;
        for (int channel = 0; channel < CHANNEL_COUNT; channel++) begin
            value[24 * channel +: 24] = {12'(level + 8 * channel), 12'(level + 8 * channel)};
        end
        return value;
    endfunction

    // the high sample one above the low one: the loaded baseline lies half way between two codes
    function automatic logic [24 * CHANNEL_COUNT - 1:0] odd_sum_input(int level);
        logic [24 * CHANNEL_COUNT - 1:0] value;
        value = constant_input(level);
        for (int channel = 0; channel < CHANNEL_COUNT; channel++) begin
            value[24 * channel + 12 +: 12] += 12'd1;
        end
        return value;
    endfunction

    task automatic start_sequencer(input logic [127:0] bank);
        write_bank(0, 0, bank);
        sequencer_expect(SEQUENCER_RUNNING, bank);
        apply(0);
    endtask

    task automatic stop_sequencer_by_core_reset();
        core_reset(CORE_RESET_NS);
        core_cycles(4);
        sequencer_expect(SEQUENCER_STOPPED, '0);
    endtask

    // readback of the next shot
    task automatic arm_readback(input int channel, input longint strobe_count);
        ring_put(0, REGISTER_READBACK, 8'(channel));
        readback_expected[int'(strobe_count)] = channel;
    endtask

    // kept shot words
    function automatic int kept_index(int shot);
        for (int index = kept_number.size() - 1; index >= 0; index--) begin
            if (kept_number[index] == shot) begin
                return index;
            end
        end
        return -1;
    endfunction

    // workload
    task automatic test_workload();
        longint start_cycle;
        power_up(200.0, 240.0);
        run_case(case_name == "" ? "workload" : case_name);
        start_cycle = case_t0;
        $display("FIGURE report_burst_pct %0d", burst_minimum);
        $display("FIGURE lost_reports %0d", lost_total);
        $display("FIGURE traffic_start_ns %0d", longint'(start_cycle * core_period));
        $display("FIGURE traffic_end_ns %0d", longint'(traffic_end_cycle * core_period));
        `CHECK(burst_minimum == 100, $sformatf("report burst %0d%%, expected 100%%", burst_minimum));
        `CHECK(lost_total == 0, $sformatf("%0d reports lost in the sustained workload", lost_total));
    endtask

    // long rpt_ready stalls with lost shots
    task automatic test_backpressure();
        power_up(200.0, 240.0);
        allow_lost = 1'b1;
        load_case(case_name == "" ? "noise" : case_name);
        run_case_setup();
        ready_mode = READY_STALLS;
        run_case_finish();
        $display("backpressure: %0d shots delivered, %0d lost, rpt_ready low in %0d cycles", delivered_shots,
                 lost_total, ready_low_cycles);
        `CHECK(lost_total > 0, "the stalls lost no shot, so the lost count was not exercised");
    endtask

    // model cases
    task automatic test_case();
        power_up(200.0, 240.0);
        run_case(case_name == "" ? test_name : case_name);
    endtask

    task automatic load_limits(input string name);
        string lines[$];
        logic [8 * CHANNEL_COUNT - 1:0] row;
        limit_rows.delete();
        read_hex_lines({CASE_FOLDER, name, "/limits.hex"}, lines);
        foreach (lines[index]) begin
            void'($sscanf(lines[index], "%h", row));
            limit_rows.push_back(row);
        end
        `CHECK(limit_rows.size() == expect_first.size() && limit_rows.size() > 0,
               $sformatf("case %s: %0d rows of limits for %0d shots", name, limit_rows.size(), expect_first.size()));
    endtask

    // report limits changed by applies between shots, and each reset in a shot with limits set
    task automatic test_limit();
        string name;
        int shots;
        int channel;
        int last_change;
        int reset_shot;
        int applies;
        int offset;
        int close;
        longint target;
        logic [127:0] banks[8];

        power_up(200.0, 240.0);
        name = case_name == "" ? "limit" : case_name;
        load_case(name);
        load_limits(name);
        shots = limit_rows.size();
        if (shots == 0 || shots != expect_first.size()) begin
            return;
        end
        limits_active = 1'b1;
        run_case_setup();
        for (int index = 0; index < CHANNEL_COUNT; index++) begin
            banks[index] = bank_model[node_of(index)][local_of(index)];
            `CHECK(banks[index][114:112] == limit_rows[0][4 * index +: 3],
                   $sformatf("channel %0d: setup bank limit %0d, limits.hex %0d", index, banks[index][114:112],
                             limit_rows[0][4 * index +: 3]));
        end

        // first cycle after a window at the partitions' pins, counted from its tx_strobe
        close = 2 + offset_used(sequencer_bank_expected) + WINDOW_PAIRS;

        // core reset in shot 1, then the banks it keeps applied again
        wait_shot(1, 2 * period_used(sequencer_bank_expected));
        if (strobe_cycles.size() < 2) begin
            return;
        end
        wait_cycle(strobe_cycles[1] + close + random_range(-120, 60));
        core_reset(CORE_RESET_NS);
        case_t0 = -1;
        check_core_reset_state("core reset in a shot with report limits");
        channel = random_channel();
        check_bank(node_of(channel), local_of(channel), "bank with a report limit after a core reset");
        for (int node = 1; node < 5; node++) begin
            apply(node);
        end
        reset_report_record();
        sequencer_expect(SEQUENCER_RUNNING, bank_model[0][0]);
        case_waiting_t0 = 1'b1;
        apply(0);

        // the ring reset goes two shots ahead of the last change
        last_change = 0;
        for (int shot = 1; shot < shots; shot++) begin
            if (limit_rows[shot] != limit_rows[shot - 1]) begin
                last_change = shot;
            end
        end
        reset_shot = last_change - 2;
        `CHECK(reset_shot >= 1 && limit_rows[reset_shot] == limit_rows[reset_shot - 1] &&
               limit_rows[reset_shot + 1] == limit_rows[reset_shot],
               $sformatf("case %s: no two shots without a change before shot %0d for the ring reset", name,
                         last_change));

        // each change: the banks rewritten, then one apply per node after the previous shot's window
        applies = 0;
        for (int shot = 1; shot < shots; shot++) begin
            if (shot == reset_shot) begin
                wait_shot(shot, 2 * period_used(sequencer_bank_expected));
                if (strobe_cycles.size() <= shot) begin
                    return;
                end
                wait_cycle(strobe_cycles[shot] + random_range(10, close));
                ring_reset(RING_RESET_NS);
                channel = random_channel();
                access_after_ring_reset(node_of(channel), 8'(local_of(channel)), 8'd0,
                                        "bank of a channel with a report limit after a ring reset");
                ring_read_expect(node_of(channel), 8'(local_of(channel)), 8'd0,
                                 "report limit byte of the bank after a ring reset");
            end
            if (limit_rows[shot] == limit_rows[shot - 1]) begin
                continue;
            end
            for (channel = 0; channel < CHANNEL_COUNT; channel++) begin
                if (limit_rows[shot][4 * channel +: 4] == limit_rows[shot - 1][4 * channel +: 4]) begin
                    continue;
                end
                banks[channel][114:112] = limit_rows[shot][4 * channel +: 3];
                write_bank(node_of(channel), local_of(channel), banks[channel]);
                wait_shot(shot - 1, 2 * period_used(sequencer_bank_expected));
                if (strobe_cycles.size() < shot) begin
                    return;
                end
                // the apply times sweep across the sending of the previous shot's tables
                offset = -40 + 24 * applies + random_range(0, 8);
                target = strobe_cycles[shot - 1] + close + offset;
                `CHECK(core_cycle <= target,
                       $sformatf("shot %0d: bank writes ended %0d cycles after the apply was due", shot,
                                 core_cycle - target));
                wait_cycle(target);
                apply_channel(channel);
                $display("limit: apply of channel %0d for shot %0d from %0d to %0d cycles after the window of shot %0d",
                         channel, shot, offset, core_cycle - strobe_cycles[shot - 1] - close, shot - 1);
                `CHECK(strobe_cycles.size() == shot,
                       $sformatf("apply of channel %0d for shot %0d ended after the shot started", channel, shot));
                applies++;
            end

            // ring reset after the last change is applied, whose pending limits must still move
            if (shot == last_change) begin
                core_cycles(random_range(1, 200));
                $display("limit: ring reset %0d cycles before the start of shot %0d", strobe_cycles[shot - 1] +
                         period_used(sequencer_bank_expected) - core_cycle, shot);
                ring_reset(RING_RESET_NS);
                channel = random_channel();
                for (int index = 0; index < CHANNEL_COUNT; index++) begin
                    if (limit_rows[shot][4 * index +: 3] != limit_rows[shot - 1][4 * index +: 3]) begin
                        channel = index;
                    end
                end
                access_after_ring_reset(node_of(channel), 8'(local_of(channel)), 8'd0,
                                        "bank of a channel with a pending report limit after a ring reset");
                ring_read_expect(node_of(channel), 8'(local_of(channel)), 8'd0,
                                 "report limit byte of a bank with its limit pending after a ring reset");
                `CHECK(strobe_cycles.size() == shot,
                       $sformatf("ring reset after the apply for shot %0d ended after the shot started", shot));
            end
        end
        run_case_finish();
        `CHECK(delivered_shots >= 1 + shots && lost_total == 0,
               $sformatf("limit: %0d shots delivered, %0d lost", delivered_shots, lost_total));
    endtask

    // apply of a bank at a cycle, which must end before the next shot starts
    task automatic apply_at(input int node, input logic [7:0] register, input longint cycle, input string what);
        int count;
        `CHECK(core_cycle <= cycle, $sformatf("%s: the bank writes ended %0d cycles after the apply was due", what,
                                              core_cycle - cycle));
        wait_cycle(cycle);
        count = strobe_cycles.size();
        ring_put(node, register, 8'd0);
        $display("applies: %s, apply of node %0d register %02x in core cycles %0d to %0d", what, node, register,
                 accept_core_cycle, done_core_cycle);
        `CHECK(strobe_cycles.size() == count, $sformatf("%s: the apply of node %0d ended after the next shot started",
                                                        what, node));
    endtask

    // The case applies (model/generate_cases.py) sets the shots of every event below; limits.hex and the
    // headers' readback bits hold them too.
    localparam int APPLIES_SHOTS = 21;
    localparam int SPAN_SHOT = 12;
    localparam int LATE_READBACK_SHOT = 15;
    localparam int ENABLE_SHOT = 17;

    task automatic play_applies();
        int shots;
        int duration;
        int close;
        int lead;
        longint due;
        logic [7:0] rdata;
        bit error;
        int status;
        logic [127:0] banks[CHANNEL_COUNT];
        logic [127:0] sequence_bank;

        load_case("applies");
        load_limits("applies");
        shots = limit_rows.size();
        `CHECK(shots == APPLIES_SHOTS && expect_words[expect_first[LATE_READBACK_SHOT]][8] &&
               expect_words[expect_first[LATE_READBACK_SHOT + 1]][8] && limit_rows[SPAN_SHOT][4 * (CHANNEL_COUNT + 1) + 3],
               $sformatf("case applies: %0d shots, and its readbacks or limits are not where the bench plays them", shots));
        if (shots != APPLIES_SHOTS) begin
            return;
        end
        limits_active = 1'b1;
        limit_taken.delete();
        run_case_setup();
        for (int channel = 0; channel < CHANNEL_COUNT; channel++) begin
            banks[channel] = bank_model[node_of(channel)][local_of(channel)];
        end
        close = 2 + offset_used(sequencer_bank_expected) + WINDOW_PAIRS;

        // RL-10: applies while the tables of shots 4 and 5 are sent
        banks[0][114:112] = 3'd6;
        write_bank(node_of(0), local_of(0), banks[0]);
        banks[1][114:112] = 3'd1;
        write_bank(node_of(1), local_of(1), banks[1]);
        wait_shot(4, 5 * MINIMUM_PERIOD);
        apply_at(node_of(0), apply_register(0), strobe_cycles[4] + close - 10, "limit of channel 0 at the close of shot 4");
        duration = int'(done_cycle - accept_cycle + 1);
        wait_shot(5, 2 * MINIMUM_PERIOD);
        apply_at(node_of(1), apply_register(1), strobe_cycles[5] + close + 10, "limit of channel 1 at the close of shot 5");

        // RL-7: three applies around tx_strobe of shot 12, ending before it, spanning it and starting after it
        banks[0][114:112] = 3'd3;
        write_bank(node_of(0), local_of(0), banks[0]);
        banks[1][114:112] = 3'd4;
        write_bank(node_of(1), local_of(1), banks[1]);
        banks[3][114:112] = 3'd2;
        write_bank(node_of(3), local_of(3), banks[3]);
        wait_shot(SPAN_SHOT - 1, 8 * MINIMUM_PERIOD);
        lead = int'((duration + 3) * RING_PERIOD / core_period);
        due = strobe_cycles[SPAN_SHOT - 1] + MINIMUM_PERIOD;
        apply_at(node_of(0), apply_register(0), due - lead, "limit of channel 0 before the start of shot 12");
        `CHECK(done_core_cycle < due, $sformatf("the apply before shot 12 ended in cycle %0d, at or after its start %0d",
                                                done_core_cycle, due));
        apply_channel(1);
        wait_shot(SPAN_SHOT, MINIMUM_PERIOD);
        `CHECK(accept_core_cycle < strobe_cycles[SPAN_SHOT] && done_core_cycle > strobe_cycles[SPAN_SHOT],
               $sformatf("the apply of channel 1 from cycle %0d to %0d does not span the start of shot 12 in cycle %0d",
                         accept_core_cycle, done_core_cycle, strobe_cycles[SPAN_SHOT]));
        apply_at(node_of(3), apply_register(3), core_cycle, "limit of channel 3 after the start of shot 12");
        `CHECK(accept_core_cycle > strobe_cycles[SPAN_SHOT],
               "the apply of channel 3 started before the start of shot 12");

        // RL-2: a readback in the last shot before the window offset falls from 255 to 16
        sequence_bank = bank_model[0][0];
        sequence_bank[31:16] = 16'd1600;
        sequence_bank[39:32] = 8'd16;
        write_bank(0, 0, sequence_bank);
        wait_shot(LATE_READBACK_SHOT - 1, 2 * MINIMUM_PERIOD);
        arm_readback(0, LATE_READBACK_SHOT);
        late_readback_shot = LATE_READBACK_SHOT;
        wait_shot(LATE_READBACK_SHOT, 2 * MINIMUM_PERIOD);
        apply_at(NODE_TOP, REGISTER_APPLY, strobe_cycles[LATE_READBACK_SHOT] + 100, "window offset of 16 from shot 16");
        arm_readback(0, LATE_READBACK_SHOT + 1);
        wait_shot(LATE_READBACK_SHOT + 1, MINIMUM_PERIOD);
        sequencer_bank_expected = sequence_bank;

        // RL-3: a disabled channel enabled in shot 16, then a second bank in the same shot
        banks[2][0] = 1'b1;
        banks[2][114:112] = 3'd2;
        write_bank(node_of(2), local_of(2), banks[2]);
        wait_shot(ENABLE_SHOT, 2 * period_used(sequence_bank));
        apply_at(node_of(2), apply_register(2), strobe_cycles[ENABLE_SHOT] + 20, "enable of channel 2 with a limit of 2");
        banks[2][114:112] = 3'd6;
        banks[2][95:80] = 16'd2000;
        write_bank(node_of(2), local_of(2), banks[2]);
        apply_at(node_of(2), apply_register(2), core_cycle, "second bank of channel 2 in shot 17");

        // RL-5: a ring reset after the core has taken an apply, in the access's last ring cycles
        banks[0][114:112] = 3'd7;
        write_bank(node_of(0), local_of(0), banks[0]);
        access_with_reset(RESET_RING, duration - 4, 1'b1, node_of(0), apply_register(0), 8'd0, rdata, error, status);
        `CHECK(status == ACCESS_LOST, $sformatf("ring reset %0d ring cycles into an apply: status %0d, expected the access lost",
                                                duration - 4, status));
        access_after_ring_reset(node_of(0), 8'(local_of(0)), 8'd0, "bank after a ring reset late in an apply");
        `CHECK(strobe_cycles.size() == ENABLE_SHOT + 2,
               $sformatf("the apply lost to a ring reset ended in shot %0d, not shot %0d", strobe_cycles.size() - 1,
                         ENABLE_SHOT + 1));

        run_case_finish();
        $display("applies: the apply that spans the start of shot 12 took effect at shot %0d",
                 limit_taken.exists(8 * SPAN_SHOT + 1) && limit_taken[8 * SPAN_SHOT + 1] == 1 ? SPAN_SHOT + 1 : SPAN_SHOT);
        `CHECK(limit_taken.exists(8 * SPAN_SHOT + 1) && limit_taken[8 * SPAN_SHOT + 1] >= 0,
               "the shot of the apply that spans tx_strobe is not known from its table");
        late_readback_shot = -1;
        limits_active = 1'b0;
    endtask

    task automatic test_applies();
        power_up(200.0, 240.0);
        play_applies();
    endtask

    // RL-6: a core reset while a readback shot is half way out and the other buffer is full, after which
    // the next case must start with shot 0 and a lost count of 0
    task automatic core_reset_mid_stream();
        int channel;
        int shot;
        longint cycle;
        model_active = 1'b0;
        limits_active = 1'b0;
        allow_lost = 1'b1;
        wait_strobe(2 * period_used(sequencer_bank_expected), cycle);
        channel = random_channel();
        shot = strobe_cycles.size();
        arm_readback(channel, shot);
        ready_mode = READY_HELD;

        // the readback shot and the next one fill both buffers, and the one after is lost
        wait_shot(shot + 2, 4 * period_used(sequencer_bank_expected));
        if (strobe_cycles.size() > shot + 2) begin
            wait_cycle(strobe_cycles[shot + 2] + 2 + offset_used(sequencer_bank_expected) + WINDOW_PAIRS + 20);
        end
        ready_mode = READY_ALWAYS;
        while (!(in_shot && shot_words.size() >= 20) && core_cycle < cycle + 8 * period_used(sequencer_bank_expected)) begin
            @(negedge clk_core);
        end
        `CHECK(in_shot && header_shot(shot_words[0]) == shot && shot_words.size() < 129,
               $sformatf("mid-stream core reset: the readback of shot %0d is not half way out", shot));
        $display("mid-stream core reset after %0d words of shot %0d", shot_words.size(), shot);
        #(random_range(1, 6));
        core_reset(CORE_RESET_NS);
        allow_lost = 1'b0;
        check_core_reset_state("core reset while a shot is sent");
    endtask

    // RL-10: the merge takes every table of a shot, 4 (8 CHANNELS + 1) echo and end words, in the cycles
    // between the detections' end and the shadow load of the next shot
    localparam int DETECTION_CYCLES = 48;
    localparam int MERGE_WORDS = 4 * (8 * LOCAL_CHANNELS + 1);

    // an apply of an unchanged bank in shot 'shot', started 'start' cycles after its tx_strobe, gives the
    // cycle, counted from that strobe, in which an access started at the same ring phase ends
    task automatic trial_apply(input int channel, input int shot, input int start, output int ending);
        wait_shot(shot, 2 * MINIMUM_PERIOD);
        `CHECK(core_cycle <= strobe_cycles[shot] + start,
               $sformatf("merge: the trial apply of channel %0d was due %0d cycles ago", channel,
                         core_cycle - strobe_cycles[shot] - start));
        wait_cycle(strobe_cycles[shot] + start);
        apply_channel(channel);
        ending = int'(done_core_cycle - strobe_cycles[shot]);
        $display("merge: trial apply of channel %0d in shot %0d from T(n) + %0d to T(n) + %0d", channel, shot,
                 accept_core_cycle - strobe_cycles[shot], ending);
        `CHECK(strobe_cycles.size() == shot + 1,
               $sformatf("merge: the trial apply of channel %0d ran into shot %0d", channel, shot + 1));
    endtask

    task automatic play_merge();
        int shots;
        int close;
        int merge_taken;
        int shadow_load;
        int period;
        int offset;
        int start;
        int ending;
        int trial_shot;
        int lead;
        int words;
        int change_shot[$];
        int change_channel[$];
        int end_start[int];
        longint strobe;
        logic [127:0] banks[CHANNEL_COUNT];

        load_case("merge");
        load_limits("merge");
        shots = limit_rows.size();
        if (shots == 0 || shots != expect_first.size()) begin
            return;
        end
        for (int shot = 1; shot < shots; shot++) begin
            for (int channel = 0; channel < CHANNEL_COUNT; channel++) begin
                if (limit_rows[shot][4 * channel +: 4] != limit_rows[shot - 1][4 * channel +: 4]) begin
                    change_shot.push_back(shot);
                    change_channel.push_back(channel);
                end
            end
        end
        `CHECK(change_shot.size() >= 2 && change_shot[0] >= 2,
               $sformatf("case merge: %0d limit changes, the first in shot %0d", change_shot.size(),
                         change_shot.size() > 0 ? change_shot[0] : -1));
        if (change_shot.size() < 2) begin
            return;
        end
        limits_active = 1'b1;
        header_cycles.delete();
        run_case_setup();
        for (int channel = 0; channel < CHANNEL_COUNT; channel++) begin
            banks[channel] = bank_model[node_of(channel)][local_of(channel)];
        end

        // cycles counted from tx_strobe of shot n, from the specification's shot timing
        period = period_used(sequencer_bank_expected);
        offset = offset_used(sequencer_bank_expected);
        close = 2 + offset + WINDOW_PAIRS - 1;
        merge_taken = close + DETECTION_CYCLES + MERGE_WORDS;
        shadow_load = period + 3;
        $display("merge: P %0d, D %0d: window closes after pair T(n) + %0d, detections end by T(n) + %0d, %0d echo and end words taken by T(n) + %0d, shadow load at the end of T(n) + %0d",
                 period, offset, close, close + DETECTION_CYCLES, MERGE_WORDS, merge_taken, shadow_load);
        `CHECK(merge_taken < shadow_load,
               $sformatf("merge: tables taken by T(n) + %0d, not ahead of the shadow load at T(n) + %0d", merge_taken,
                         shadow_load));
        if (period == MINIMUM_PERIOD && offset == 255) begin
            `CHECK(merge_taken == (LOCAL_CHANNELS == 2 ? 628 : 596) && shadow_load == 643,
                   $sformatf("merge: T(n) + %0d and T(n) + %0d against the specification's 628 (596 as built) and 643",
                             merge_taken, shadow_load));
        end
        `CHECK(expect_first[1] - expect_first[0] == 1 + 8 * CHANNEL_COUNT,
               $sformatf("case merge: shot 0 has %0d words, expected a header and %0d echoes",
                         expect_first[1] - expect_first[0], 8 * CHANNEL_COUNT));

        // An access that starts at the same cycle after tx_strobe ends at the same cycle in every shot,
        // since P = 640 core cycles is 120 ring cycles, so a trial one shot ahead sets the start of the
        // first late apply, which must end before tx_strobe of the next shot so that its shot is known.
        // The second starts after the merge has taken every table and spans that tx_strobe, so it holds
        // from either shot after it.
        trial_shot = 0;
        for (int index = 1; index < 2; index++) begin
            for (int attempt = 0; attempt < 3 && !end_start.exists(index); attempt++) begin
                start = 100 + 149 * attempt + 5 * index;
                trial_apply(change_channel[index], trial_shot, start, ending);
                lead = 16 * ((merge_taken - ending + 15) / 16);
                if (ending < merge_taken && ending + lead < period) begin
                    end_start[index] = start + lead;
                end
            end
            `CHECK(end_start.exists(index), $sformatf("merge: no start of the apply of channel %0d ends between T(n) + %0d and T(n) + %0d",
                                                      change_channel[index], merge_taken, period - 1));
            trial_shot++;
        end

        // new limits
        for (int index = 0; index < change_shot.size(); index++) begin
            banks[change_channel[index]][114:112] = limit_rows[change_shot[index]][4 * change_channel[index] +: 3];
            write_bank(node_of(change_channel[index]), local_of(change_channel[index]), banks[change_channel[index]]);
        end

        // the first while the tables are sent, the others after the merge has taken them
        for (int index = 0; index < change_shot.size(); index++) begin
            wait_shot(change_shot[index] - 1, 4 * period);
            if (strobe_cycles.size() < change_shot[index]) begin
                return;
            end
            strobe = strobe_cycles[change_shot[index] - 1];
            start = index == 0 ? close + 1 : index == 1 ? end_start[index] : merge_taken;
            `CHECK(core_cycle <= strobe + start,
                   $sformatf("merge: the apply of channel %0d was due %0d cycles ago", change_channel[index],
                             core_cycle - strobe - start));
            wait_cycle(strobe + start);
            apply_channel(change_channel[index]);
            $display("merge: apply of channel %0d (node %0d, register %02x) in shot %0d from T(n) + %0d to T(n) + %0d",
                     change_channel[index], node_of(change_channel[index]), apply_register(change_channel[index]),
                     change_shot[index] - 1, accept_core_cycle - strobe, done_core_cycle - strobe);
            if (index < 2) begin
                `CHECK(accept_core_cycle > strobe + close && done_core_cycle < strobe + period,
                       $sformatf("merge: apply of channel %0d from T(n) + %0d to T(n) + %0d, not between the close at T(n) + %0d and the next tx_strobe",
                                 change_channel[index], accept_core_cycle - strobe, done_core_cycle - strobe, close));
            end
            if (index == 1) begin
                `CHECK(done_core_cycle >= strobe + merge_taken,
                       $sformatf("merge: apply of channel %0d ended at T(n) + %0d, before the merge has taken every table at T(n) + %0d",
                                 change_channel[index], done_core_cycle - strobe, merge_taken));
            end
            if (index == 2) begin
                `CHECK(accept_core_cycle > strobe + merge_taken && done_core_cycle > strobe + period,
                       $sformatf("merge: apply of channel %0d from T(n) + %0d to T(n) + %0d does not start after T(n) + %0d and span the next tx_strobe",
                                 change_channel[index], accept_core_cycle - strobe, done_core_cycle - strobe, merge_taken));
            end
        end
        limit_taken.delete();
        run_case_finish();
        if (change_shot.size() > 2) begin
            $display("merge: the apply of channel %0d that spans tx_strobe took effect at shot %0d", change_channel[2],
                     limit_taken.exists(8 * change_shot[2] + change_channel[2]) &&
                     limit_taken[8 * change_shot[2] + change_channel[2]] == 1 ? change_shot[2] + 1 : change_shot[2]);
            `CHECK(limit_taken.exists(8 * change_shot[2] + change_channel[2]) &&
                   limit_taken[8 * change_shot[2] + change_channel[2]] >= 0,
                   "merge: the shot of the apply that spans tx_strobe is not known from its table");
        end

        // A shot is queued for the stream only once the merge has taken every table, so a header on rpt_data
        // by T(n) + 628, with rpt_ready high, shows that the merge took all 68 echo and end words by then.
        for (int shot = 0; shot < shots && shot < strobe_cycles.size(); shot++) begin
            words = shot + 1 < expect_first.size() ? expect_first[shot + 1] - expect_first[shot] :
                    expect_words.size() - expect_first[shot];
            `CHECK(header_cycles.exists(shot), $sformatf("merge: shot %0d not delivered", shot));
            if (header_cycles.exists(shot)) begin
                $display("merge: shot %0d, %0d words, header on rpt_data at T(n) + %0d", shot, words,
                         header_cycles[shot] - strobe_cycles[shot]);
                `CHECK(header_cycles[shot] > strobe_cycles[shot] + close,
                       $sformatf("merge: the header of shot %0d left at T(n) + %0d, before its window closed", shot,
                                 header_cycles[shot] - strobe_cycles[shot]));
                if (words == 1 + 8 * CHANNEL_COUNT) begin
                    `CHECK(header_cycles[shot] <= strobe_cycles[shot] + merge_taken,
                           $sformatf("merge: the header of shot %0d with full tables left at T(n) + %0d, after T(n) + %0d",
                                     shot, header_cycles[shot] - strobe_cycles[shot], merge_taken));
                end
            end
        end
        limits_active = 1'b0;
    endtask

    // waveform word of the ramp
    function automatic logic [63:0] ramp_wave_word(int channel, longint window, int index);
        return {2'b10, 3'(channel), 7'(index), 2'b00, ramp_pair(channel, window + 2 * index + 1), 2'b00,
                ramp_pair(channel, window + 2 * index)};
    endfunction

    // waveform words of a kept shot, which must end the shot
    function automatic void kept_waveform(int shot, output logic [63:0] words[$]);
        int position;
        int echoes;
        logic [63:0] word;
        words.delete();
        position = kept_index(shot);
        `CHECK(position >= 0, $sformatf("late readback: shot %0d not delivered", shot));
        if (position < 0) begin
            return;
        end
        echoes = 0;
        for (int index = 1; index < kept_count[position]; index++) begin
            word = kept_words[kept_first[position] + index];
            if (word_type(word) == TYPE_WAVEFORM) begin
                words.push_back(word);
            end else begin
                echoes++;
            end
        end
        `CHECK(words.size() == 128 && word_type(word) == TYPE_WAVEFORM && word[58:52] == 7'd127,
               $sformatf("late readback: shot %0d has %0d waveform words, and rpt_last on %s", shot, words.size(),
                         describe_word(word)));
        $display("late readback: shot %0d delivered with its header, %0d echoes and %0d waveform words", shot, echoes,
                 words.size());
    endfunction

    // RL-2 with a readback channel that its partition changes at the next window's start
    task automatic late_readback_meets(input int channel, input int next_channel, input logic [127:0] high_offset,
                                       input logic [127:0] low_offset);
        int shot;
        longint cycle;
        longint window;
        logic [63:0] got[$];
        logic [63:0] want[$];

        // readback in shot n, the offset of 16 from shot n + 1
        wait_strobe(2 * MINIMUM_PERIOD, cycle);
        shot = strobe_cycles.size();
        arm_readback(channel, shot);
        wait_shot(shot, 2 * MINIMUM_PERIOD);
        if (strobe_cycles.size() <= shot) begin
            return;
        end
        apply_at(NODE_TOP, REGISTER_APPLY, strobe_cycles[shot] + 20,
                 $sformatf("window offset of 16 from shot %0d", shot + 1));
        if (next_channel >= 0) begin
            arm_readback(next_channel, shot + 1);
        end else begin
            readback_expected[shot + 1] = -1;
        end
        wait_shot(shot + 1, MINIMUM_PERIOD);
        sequencer_bank_expected = low_offset;
        wait_delivered(shot + 2, 4 * MINIMUM_PERIOD);
        $display("late readback: channel %0d in shot %0d, next window at T(n) + %0d, %0s armed for shot %0d",
                 channel, shot, strobe_cycles[shot + 1] + 2 + offset_used(low_offset) - strobe_cycles[shot],
                 next_channel < 0 ? "none" : $sformatf("channel %0d", next_channel), shot + 1);

        // shot n: the window's pairs up to the next capture's first write, then the last pair read
        kept_waveform(shot, got);
        window = strobe_cycles[shot] + 2 + offset_used(high_offset);
        for (int index = 0; index < 128; index++) begin
            want.push_back(ramp_wave_word(channel, window, index));
        end
        check_late_readback(shot, got, want);

        // shot n + 1: its window captured whole
        if (next_channel < 0) begin
            return;
        end
        kept_waveform(shot + 1, got);
        window = strobe_cycles[shot + 1] + 2 + offset_used(low_offset);
        foreach (got[index]) begin
            `CHECK(got[index] == ramp_wave_word(next_channel, window, index),
                   $sformatf("shot %0d waveform word %0d: got %s, expected %s", shot + 1, index,
                             describe_word(got[index]), describe_word(ramp_wave_word(next_channel, window, index))));
        end
    endtask

    // Every channel runs on the ramp. The channels read back hold their flags and detections off, so each
    // of their waveform words is known from the input alone, and the others keep an enabled bank of the
    // case before. With two channels, channel 1 is read back with none armed next, and channel 4 with
    // channel 5 armed next.
    task automatic play_late_readback();
        logic [127:0] high_offset;
        logic [127:0] low_offset;
        logic [127:0] quiet_bank;
        longint cycle;
        bit read_back;
        model_active = 1'b0;
        limits_active = 1'b0;
        allow_lost = 1'b0;
        ready_mode = READY_ALWAYS;
        stimulus_mode = STIMULUS_RAMP;
        kept_words.delete();
        kept_first.delete();
        kept_count.delete();
        kept_number.delete();
        keep_shots = 1'b1;
        quiet_bank = own_channel_bank(1'b1, 6, 4095, 100, 0, 65535);
        for (int channel = 0; channel < CHANNEL_COUNT; channel++) begin
            read_back = channel == 1 || (LOCAL_CHANNELS == 2 && (channel == 4 || channel == 5));
            if (read_back || !bank_model[node_of(channel)][local_of(channel)][0]) begin
                write_bank(node_of(channel), local_of(channel), quiet_bank);
            end
        end
        for (int node = 1; node < 5; node++) begin
            apply(node);
        end
        high_offset = own_sequencer_bank(MINIMUM_PERIOD, 255, 16'h4C1D);
        low_offset = high_offset;
        low_offset[39:32] = 8'd16;
        start_sequencer(high_offset);
        write_bank(0, 0, low_offset);
        late_readback_meets(1, -1, high_offset, low_offset);
        if (LOCAL_CHANNELS == 2) begin
            write_bank(0, 0, high_offset);
            apply(0);
            wait_strobe(2 * MINIMUM_PERIOD, cycle);
            sequencer_bank_expected = high_offset;
            write_bank(0, 0, low_offset);
            late_readback_meets(4, 5, high_offset, low_offset);
        end
        keep_shots = 1'b0;
        kept_words.delete();
        kept_first.delete();
        kept_count.delete();
        kept_number.delete();
    endtask

    // counters after the last step, from zero at the core reset before the first
    logic [23:0] threshold_counts[2];

    // CFAR threshold across a shot-start load that changes alpha and offset together
    // One return of amplitude a lies outside every window with chip 0 at sample 2 T(n) - 35, so that its
    // peak is judged in the first cycle after the load. Its correlation is 8 a at the peak with a noise of
    // (26 a) >> 4, and no other sample of it is a peak.
    task automatic threshold_load_step(input int channel, input logic [127:0] bank, input int amplitude,
                                       input int added_detections, input int added_rejected, input string what);
        int shot;
        logic [23:0] value;
        logic [23:0] expected[2];
        expected[0] = threshold_counts[0] + 24'(added_detections);
        expected[1] = threshold_counts[1] + 24'(added_rejected);
        shot = strobe_cycles.size();
        return_amplitude = amplitude;
        return_sample = 2 * (strobe_cycles[shot - 1] + period_used(sequencer_bank_expected)) - 35;
        write_bank(node_of(channel), local_of(channel), bank);
        apply_channel(channel);
        `CHECK(strobe_cycles.size() == shot,
               $sformatf("threshold load: %s: the apply ended after shot %0d started", what, shot));
        wait_shot(shot, period_used(sequencer_bank_expected));
        if (strobe_cycles.size() <= shot) begin
            return;
        end
        wait_cycle(strobe_cycles[shot] + 200);
        for (int kind = 0; kind < 2; kind++) begin
            read_counter(channel, kind[0], value);
            `CHECK(value == expected[kind],
                   $sformatf("threshold load: %s: channel %0d %0s counter %0d, expected %0d", what, channel,
                             kind ? "rejected" : "detection", value, expected[kind]));
            threshold_counts[kind] = value;
        end
        $display("threshold load: %s at the start of shot %0d, return of %0d at sample 2 T(n) - 35", what, shot,
                 amplitude);
    endtask

    task automatic play_threshold_load();
        int channel;
        logic [127:0] bank;
        logic [127:0] next_bank;
        model_active = 1'b0;
        limits_active = 1'b0;
        allow_lost = 1'b0;
        keep_shots = 1'b0;
        ready_mode = READY_ALWAYS;
        channel = CHANNEL_COUNT - 1;
        threshold_counts = '{default: '0};
        stimulus_constant = {(2 * CHANNEL_COUNT){12'd1000}};
        stimulus_change_cycle = -1;
        return_channel = channel;
        return_code = 16'h868F;
        return_sample = -1;
        stimulus_mode = STIMULUS_RETURN;
        bank = channel_bank(1'b1, 4, 8, 100, 8, 4095, 4095, 0, 16, 0, 300);
        write_bank(node_of(channel), local_of(channel), bank);
        apply_channel(channel);
        start_sequencer(sequencer_bank(1'b1, 3000, 255, 16'h868F, 16'h868F, 16'h868F, 16'h868F, 16'h0001));
        wait_shot(0, 200);

        // 8000 against thresholds of 1625 and 7999, a detection with either bank
        next_bank = bank;
        next_bank[79:72] = 8'd0;
        next_bank[95:80] = 16'd7999;
        threshold_load_step(channel, next_bank, 1000, 1, 0, "alpha 16 and offset 0 to alpha 0 and offset 7999");

        // 7920 against thresholds of 7999 and 8040, a detection with neither, so its freeze interval is rejected
        bank[79:72] = 8'd80;
        threshold_load_step(channel, bank, 990, 0, 1, "alpha 0 and offset 7999 to alpha 80 and offset 0");
    endtask

    task automatic play_case(input string name);
        if (name == "applies") begin
            play_applies();
        end else if (name == "merge") begin
            play_merge();
        end else if (name == "late_readback") begin
            play_late_readback();
        end else if (name == "threshold_load") begin
            play_threshold_load();
        end else begin
            run_case(name);
        end
    endtask

    // ring traffic
    task automatic test_banks();
        logic [7:0] rdata;
        bit error;
        int status;
        int nodes[$];
        int count;

        // banks written, rotated, shifted and read back
        for (int node = 0; node < 5; node++) begin
            for (int register = 0; register < (node == 0 ? 1 : LOCAL_CHANNELS); register++) begin
                for (int index = 0; index < 16; index++) begin
                    ring_put(node, 8'(register), 8'(random_word()));
                end
            end
        end
        for (int node = 0; node < 5; node++) begin
            for (int register = 0; register < (node == 0 ? 1 : LOCAL_CHANNELS); register++) begin
                count = random_range(1, 15);
                for (int index = 0; index < count; index++) begin
                    ring_read(node, 8'(register), rdata);
                end
                count = random_range(0, 3);
                for (int index = 0; index < count; index++) begin
                    ring_put(node, 8'(register), 8'(random_word()));
                end
            end
        end
        for (int node = 0; node < 5; node++) begin
            for (int register = 0; register < (node == 0 ? 1 : LOCAL_CHANNELS); register++) begin
                check_bank(node, register, "after writes, rotation and shift");
            end
        end

        // unlisted registers
        nodes = '{0, 1, 4};
        foreach (nodes[index]) begin
            logic [7:0] unlisted[$];
            if (nodes[index] == 0) begin
                unlisted = '{8'h01, 8'h04, 8'h10, 8'h20, 8'hFF};
            end else if (LOCAL_CHANNELS == 1) begin
                unlisted = '{8'h01, 8'h03, 8'h16, 8'h18, 8'h1D, 8'h23, 8'h28, 8'h2A, 8'h80};
            end else begin
                unlisted = '{8'h04, 8'h0F, 8'h16, 8'h1E, 8'h23, 8'h2B, 8'h80};
            end
            foreach (unlisted[position]) begin
                ring_access(1'b0, nodes[index], unlisted[position], 8'd0, rdata, error, status);
                `CHECK(status == ACCESS_DONE && error && rdata == 8'd0,
                       $sformatf("read of unlisted node %0d register %02x: status %0d error %0d data %02x",
                                 nodes[index], unlisted[position], status, error, rdata));
                ring_access(1'b1, nodes[index], unlisted[position], 8'h5A, rdata, error, status);
                `CHECK(status == ACCESS_DONE && error,
                       $sformatf("write of unlisted node %0d register %02x: status %0d error %0d", nodes[index],
                                 unlisted[position], status, error));
            end
        end
        // nodes 5 to 7 answer in the next cycle
        for (int node = 5; node < 8; node++) begin
            for (int write = 0; write < 2; write++) begin
                ring_access(write[0], node, 8'h00, 8'h77, rdata, error, status);
                `CHECK(status == ACCESS_DONE && error && rdata == 8'd0 && done_cycle == accept_cycle + 1,
                       $sformatf("%0s node %0d: status %0d error %0d data %02x after %0d ring cycles",
                                 write ? "write to" : "read of", node, status, error, rdata,
                                 done_cycle - accept_cycle));
            end
        end

        // write-only applies read 0
        for (int node = 0; node < 5; node++) begin
            for (int register = 0; register < (node == 0 ? 1 : LOCAL_CHANNELS); register++) begin
                ring_access(1'b0, node, REGISTER_APPLY + 8'(register), 8'd0, rdata, error, status);
                `CHECK(status == ACCESS_DONE && !error && rdata == 8'd0,
                       $sformatf("read of apply %02x, node %0d: error %0d data %02x", REGISTER_APPLY + 8'(register),
                                 node, error, rdata));
            end
        end
        for (int node = 0; node < 5; node++) begin
            for (int register = 0; register < (node == 0 ? 1 : LOCAL_CHANNELS); register++) begin
                ring_read_expect(node, 8'(register), bank_model[node][register][127:120],
                                 "bank tail byte after unlisted accesses");
            end
        end
    endtask

    task automatic test_walk();
        int channel;
        logic [7:0] rdata;
        logic [15:0] entries[$];
        for (int partition = 0; partition < 4; partition++) begin
            channel = partition * LOCAL_CHANNELS + partition % LOCAL_CHANNELS;
            entries.delete();
            walk_pointer_clear(channel);
            for (int index = 0; index < 6; index++) begin
                entries.push_back(16'(random_word()));
                if (index == 2) begin
                    // a second low byte replaces the held one
                    ring_put(node_of(channel), 8'(REGISTER_WALK_LOW + 8 * local_of(channel)), 8'(random_word()));
                end
                walk_write(channel, entries[index]);
            end
            ring_read_expect(node_of(channel), 8'(REGISTER_WALK_POINTER + 8 * local_of(channel)), 8'd6,
                             $sformatf("walk pointer of channel %0d after six writes", channel));
            check_walk(channel, entries, "walk read back");
            ring_read_expect(node_of(channel), 8'(REGISTER_WALK_POINTER + 8 * local_of(channel)), 8'd6,
                             $sformatf("walk pointer of channel %0d after six reads", channel));

            // high-byte reads move the pointer past 64 and 128
            for (int index = 6; index < 8'hC5; index++) begin
                ring_read(node_of(channel), 8'(REGISTER_WALK_HIGH + 8 * local_of(channel)), rdata);
            end
            ring_read_expect(node_of(channel), 8'(REGISTER_WALK_POINTER + 8 * local_of(channel)), 8'hC5,
                             $sformatf("walk pointer of channel %0d after 197 accesses", channel));
        end
    endtask

    task automatic check_counters_equal(input logic [23:0] expected[2 * CHANNEL_COUNT], input string what);
        logic [23:0] value;
        for (int channel = 0; channel < CHANNEL_COUNT; channel++) begin
            for (int kind = 0; kind < 2; kind++) begin
                read_counter(channel, kind[0], value);
                `CHECK(value == expected[2 * channel + kind],
                       $sformatf("%s: channel %0d %0s counter %0d, expected %0d", what, channel,
                                 kind ? "rejected" : "detection", value, expected[2 * channel + kind]));
            end
        end
    endtask

    // DR-3 enables on a constant input
    // Each pair sums to an odd value, so corr rounds y to -1 and 0 only while the baseline and the
    // undershoot stay exact, and a freeze level of 0 turns any error of either into freeze flags.
    task automatic test_enable_on_constant();
        logic [127:0] sequence_bank;
        logic [23:0] zeros[2 * CHANNEL_COUNT];
        longint cycle;
        int readback_channel;
        int level;
        int shot;
        logic [63:0] word;
        logic [23:0] pair;
        logic [23:0] expected_pair;
        bit running[8];
        int apply_shot[5];
        int decay_shifts[4];

        level = 2548;
        stimulus_mode = STIMULUS_CONSTANT;
        stimulus_constant = odd_sum_input(level);
        stimulus_change_cycle = -1;
        keep_shots = 1'b1;
        sequence_bank = own_sequencer_bank(800, 20, 16'(random_word()));
        decay_shifts = '{4, 8, 5, 9};
        for (int channel = 0; channel < CHANNEL_COUNT; channel++) begin
            write_bank(node_of(channel), local_of(channel),
                       channel_bank(1'b1, 2 + channel, decay_shifts[channel % 4], 0, 8, 100, 4095, 0, 16, 200, 2048));
        end
        start_sequencer(sequence_bank);
        if (strobe_cycles.size() == 0) begin
            wait_strobe(200, cycle);
        end
        cycle = strobe_cycles[$];
        for (int node = 1; node < 5; node++) begin
            apply_shot[node] = -1;
        end

        // one partition apply per shot at a random cycle, and with two channels a readback of each channel
        for (int step = 0; step < 8; step++) begin
            readback_channel = LOCAL_CHANNELS == 1 ? (step + 1) % 4 : (3 * step + 2) % CHANNEL_COUNT;
            arm_readback(readback_channel, strobe_cycles.size());
            if (step < 4) begin
                wait_cycle(cycle + random_range(20, 700));
                apply(step + 1);
                apply_shot[step + 1] = strobe_cycles.size() - 1;
            end
            wait_strobe(900, cycle);
        end
        wait_delivered(strobe_cycles.size() - 1, 2000);

        // zeros until the channel runs, then the constant pair
        for (int position = 0; position < kept_number.size(); position++) begin
            shot = kept_number[position];
            for (int offset = 1; offset < kept_count[position]; offset++) begin
                word = kept_words[kept_first[position] + offset];
                if (word_type(word) == TYPE_ECHO) begin
                    fail($sformatf("shot %0d: echo on a constant input: %s", shot, describe_word(word)));
                end
            end
            if (kept_count[position] < 129) begin
                continue;
            end
            readback_channel = word_channel(kept_words[kept_first[position] + 1]);
            expected_pair = {12'(level + 8 * readback_channel + 1), 12'(level + 8 * readback_channel)};
            running[readback_channel] = 1'b0;
            for (int offset = 1; offset < kept_count[position]; offset++) begin
                word = kept_words[kept_first[position] + offset];
                for (int half = 0; half < 2; half++) begin
                    pair = half ? word[49:26] : word[23:0];
                    if (pair != 24'd0) begin
                        running[readback_channel] = 1'b1;
                    end
                    `CHECK((half ? word[51:50] : word[25:24]) == 2'b00 &&
                           (running[readback_channel] ? pair == expected_pair : pair == 24'd0),
                           $sformatf("shot %0d channel %0d window index %0d: pair %06x flags %0d, expected %06x or zeros before the start",
                                     shot, readback_channel, 2 * (offset - 1) + half, pair,
                                     half ? word[51:50] : word[25:24], expected_pair));
                end
            end
            if (apply_shot[node_of(readback_channel)] >= 0 && shot > apply_shot[node_of(readback_channel)]) begin
                `CHECK(running[readback_channel], $sformatf("shot %0d: channel %0d captured zeros after its enable",
                                                            shot, readback_channel));
            end
        end
        zeros = '{default: '0};
        check_counters_equal(zeros, "constant input after enables");
        kept_words.delete();
        kept_first.delete();
        kept_count.delete();
        kept_number.delete();

        // even sums again, reached from above without a residual over the level
        stimulus_constant = constant_input(level);
    endtask

    // DR-3 step of +500
    task automatic test_step();
        longint cycle;
        longint window;
        int shot;
        int readback_channel;
        int position;
        int step_index;
        int maxlen;
        logic [63:0] word;
        logic [1:0] flags;
        logic [23:0] pair;
        logic [23:0] low_pair;
        logic [23:0] high_pair;
        logic [23:0] value;

        maxlen = 100;
        step_index = 24;
        readback_channel = random_channel();
        keep_shots = 1'b1;
        wait_strobe(900, cycle);
        shot = strobe_cycles.size();
        arm_readback(readback_channel, shot);
        wait_strobe(900, cycle);
        window = cycle + 2 + 20;
        stimulus_next = constant_input(2548 + 500);
        stimulus_change_cycle = window + step_index;
        wait_cycle(stimulus_change_cycle + 2000);
        stimulus_constant = stimulus_next;
        stimulus_next = constant_input(2548);
        stimulus_change_cycle = core_cycle + 2;
        wait_cycle(stimulus_change_cycle + 1);
        stimulus_constant = stimulus_next;
        stimulus_change_cycle = -1;
        wait_delivered(shot, 2000);

        position = kept_index(shot);
        if (position < 0 || kept_count[position] != 129) begin
            fail($sformatf("step: shot %0d with the readback of channel %0d not kept", shot, readback_channel));
        end else begin
            low_pair = {12'(2548 + 8 * readback_channel), 12'(2548 + 8 * readback_channel)};
            high_pair = {12'(3048 + 8 * readback_channel), 12'(3048 + 8 * readback_channel)};
            for (int index = 0; index < 256; index++) begin
                word = kept_words[kept_first[position] + 1 + index / 2];
                flags = index % 2 ? word[51:50] : word[25:24];
                pair = index % 2 ? word[49:26] : word[23:0];
                `CHECK(pair == (index < step_index ? low_pair : high_pair),
                       $sformatf("step: window index %0d pair %06x", index, pair));
                `CHECK(flags == ((index >= step_index && index < step_index + maxlen) ? 2'b01 : 2'b00),
                       $sformatf("step on channel %0d (k %0d): window index %0d flags %0d, expected freeze for pairs %0d to %0d",
                                 readback_channel, 2 + readback_channel, index, flags, step_index,
                                 step_index + maxlen - 1));
            end
        end

        // one rejected pulse per channel
        for (int channel = 0; channel < CHANNEL_COUNT; channel++) begin
            read_counter(channel, 1'b1, value);
            `CHECK(value == 24'd1, $sformatf("step: channel %0d rejected counter %0d, expected 1", channel, value));
        end
        kept_words.delete();
        kept_first.delete();
        kept_count.delete();
        kept_number.delete();
    endtask

    // counter snapshot
    task automatic test_snapshot();
        longint cycle;
        int channel;
        logic [7:0] low;
        logic [7:0] middle;
        logic [7:0] high;
        logic [7:0] again;
        logic [23:0] first;
        logic [23:0] second;
        logic [23:0] rejected;

        for (int index = 0; index < CHANNEL_COUNT; index++) begin
            write_bank(node_of(index), local_of(index), own_channel_bank(1'b1, 12, 4095, 100, 8, 100));
        end
        for (int node = 1; node < 5; node++) begin
            apply(node);
        end
        wait_strobe(900, cycle);
        core_cycles(20);
        pulse_spacing = 16;
        pulse_amplitude = 1500;
        stimulus_constant = constant_input(1000);
        stimulus_mode = STIMULUS_PULSES;
        core_cycles(200);

        channel = random_channel();
        ring_read(node_of(channel), counter_register(channel, 1'b0), low);
        ring_read(node_of(channel), counter_register(channel, 1'b0) + 8'd1, middle);
        ring_read(node_of(channel), counter_register(channel, 1'b0) + 8'd2, high);
        first = {high, middle, low};
        core_cycles(4000);
        ring_read(node_of(channel), counter_register(channel, 1'b0) + 8'd1, again);
        `CHECK(again == middle, $sformatf("snapshot: channel %0d middle byte %02x changed to %02x without a low read",
                                          channel, middle, again));
        ring_read(node_of(channel), counter_register(channel, 1'b0) + 8'd2, again);
        `CHECK(again == high, $sformatf("snapshot: channel %0d high byte %02x changed to %02x without a low read",
                                        channel, high, again));
        read_counter(channel, 1'b0, second);
        `CHECK(second >= first + 24'd256,
               $sformatf("snapshot: channel %0d counted %0d to %0d, too few detections to test the copy",
                         channel, first, second));
        for (int index = 0; index < CHANNEL_COUNT; index++) begin
            read_counter(index, 1'b1, rejected);
            `CHECK(rejected == 24'd1, $sformatf("pulses: channel %0d rejected counter %0d, expected 1 (no freeze)",
                                                index, rejected));
        end
    endtask

    // A run starts unfrozen. The channel is frozen on the pulse train, with the longest hold-off, when a
    // shot start disables it, and its enabled bank is applied right after that shot start, on a quiet
    // input. The window that it then captures must carry no freeze flag.
    task automatic restart_frozen(input int channel);
        logic [127:0] frozen_bank;
        logic [63:0] word;
        logic [23:0] pair;
        logic [23:0] expected_pair;
        logic [1:0] flags;
        longint start;
        longint cycle;
        int period;
        int shot;
        int position;
        int first;
        bit running;

        period = int'(strobe_cycles[$] - strobe_cycles[$ - 1]);
        frozen_bank = channel_bank(1'b1, 12, 12, 100, 255, 4095, 4095, 0, 8, 100, 2048);
        write_bank(node_of(channel), local_of(channel), frozen_bank);
        apply_channel(channel);
        wait_strobe(period + 100, start);

        // disabled by the next shot start, and the enabled bank written back for the apply after it
        frozen_bank[0] = 1'b0;
        write_bank(node_of(channel), local_of(channel), frozen_bank);
        apply_channel(channel);
        frozen_bank[0] = 1'b1;
        write_bank(node_of(channel), local_of(channel), frozen_bank);
        shot = strobe_cycles.size();
        arm_readback(channel, shot);
        `CHECK(core_cycle < start + period - 600,
               $sformatf("restart: banks written %0d cycles after the shot start, too late for a period of %0d",
                         core_cycle - start, period));

        // pulses for 600 cycles before the shot start only, so that the freeze interval is short
        keep_shots = 1'b1;
        stimulus_mode = STIMULUS_CONSTANT;
        wait_cycle(start + period - 600);
        stimulus_mode = STIMULUS_PULSES;
        wait_cycle(start + period - 10);
        stimulus_mode = STIMULUS_CONSTANT;
        wait_strobe(100, cycle);
        apply_channel(channel);
        wait_delivered(shot, period);
        stimulus_mode = STIMULUS_PULSES;

        // zeros until the channel runs, then the constant pair without flags
        position = kept_index(shot);
        if (position < 0 || kept_count[position] < 129) begin
            fail($sformatf("restart: shot %0d with the readback of channel %0d not kept", shot, channel));
        end else begin
            first = kept_first[position] + kept_count[position] - 128;
            expected_pair = stimulus_constant[24 * channel +: 24];
            running = 1'b0;
            for (int index = 0; index < 256; index++) begin
                word = kept_words[first + index / 2];
                flags = index % 2 ? word[51:50] : word[25:24];
                pair = index % 2 ? word[49:26] : word[23:0];
                if (pair != 24'd0) begin
                    running = 1'b1;
                end
                `CHECK(flags == 2'b00 && (running ? pair == expected_pair : pair == 24'd0),
                       $sformatf("restart of channel %0d, frozen when its run ended: window index %0d pair %06x flags %0d",
                                 channel, index, pair, flags));
            end
            `CHECK(running, $sformatf("restart: channel %0d did not run in the window of shot %0d", channel, shot));
        end
        kept_words.delete();
        kept_first.delete();
        kept_count.delete();
        kept_number.delete();
    endtask

    // DR-8 deferral at a period of 4,000 cycles
    task automatic test_deferral();
        longint cycle;
        longint start;
        int channel;
        int node;
        int duration;
        logic [23:0] value_a;
        logic [23:0] value_b;
        logic [23:0] value_c;
        logic [23:0] value_d;
        logic [23:0] value_e;
        logic [127:0] long_bank;
        logic [127:0] bank;
        int count;

        long_bank = own_sequencer_bank(4000, 20, 16'h1234);
        sequencer_mode = SEQUENCER_FREE;
        write_bank(0, 0, long_bank);
        count = strobe_cycles.size();
        apply(0);

        // one shot start takes the applied period
        while (strobe_cycles.size() < count + 2 || strobe_cycles[$] - strobe_cycles[$ - 1] != 4000) begin
            wait_strobe(4100, cycle);
            if (strobe_cycles.size() > count + 3) begin
                break;
            end
        end
        for (int index = count; index < strobe_cycles.size(); index++) begin
            `CHECK(strobe_cycles[index] - strobe_cycles[index - 1] == (index + 1 < strobe_cycles.size() ? 800 : 4000),
                   $sformatf("period %0d after the apply of a period of 4000: %0d", index - count,
                             strobe_cycles[index] - strobe_cycles[index - 1]));
        end
        start = strobe_cycles[$];

        // partition disable applied mid-shot, then rewritten
        channel = random_channel();
        node = node_of(channel);
        wait_cycle(start + 100);
        bank = own_channel_bank(1'b0, 12, 4095, 100, 8, 100);
        write_bank(node, local_of(channel), bank);
        ring_cycles(1);
        cycle = ring_cycle;
        apply_channel(channel);
        duration = int'(done_cycle - accept_cycle + 1);
        `CHECK(duration <= CORE_ACCESS_LIMIT, $sformatf("apply at a period of 4000 took %0d ring cycles", duration));
        ring_read(node, counter_register(channel, 1'b0), value_a[7:0]);
        duration = int'(done_cycle - accept_cycle + 1);
        `CHECK(duration <= CORE_ACCESS_LIMIT,
               $sformatf("counter read after an apply took %0d ring cycles", duration));
        write_bank(node, local_of(channel), own_channel_bank(1'b1, 12, 4095, 100, 8, 100));
        read_counter(channel, 1'b0, value_a);
        wait_cycle(start + 2500);
        read_counter(channel, 1'b0, value_b);
        `CHECK(value_b > value_a, $sformatf("deferral: channel %0d stopped counting before the shot start (%0d, %0d)",
                                            channel, value_a, value_b));
        wait_strobe(4000, cycle);
        core_cycles(200);
        read_counter(channel, 1'b0, value_c);
        core_cycles(1500);
        read_counter(channel, 1'b0, value_d);
        `CHECK(value_d == value_c,
               $sformatf("deferral: channel %0d still counts after the shot start (%0d, %0d)", channel, value_c,
                         value_d));
        apply_channel(channel);
        core_cycles(1500);
        read_counter(channel, 1'b0, value_e);
        `CHECK(value_e > value_d,
               $sformatf("deferral: disabled channel %0d did not take the rewritten bank at once (%0d, %0d)", channel,
                         value_d, value_e));

        restart_frozen(2 % CHANNEL_COUNT);

        // sequencer period applied mid-shot, then rewritten
        wait_strobe(4100, start);
        wait_cycle(start + 100);
        write_bank(0, 0, own_sequencer_bank(1000, 20, 16'h1234));
        apply(0);
        write_bank(0, 0, own_sequencer_bank(1200, 20, 16'h1234));
        count = strobe_cycles.size();
        while (strobe_cycles.size() < count + 3) begin
            wait_strobe(5000, cycle);
        end
        `CHECK(strobe_cycles[count] - strobe_cycles[count - 1] == 4000 &&
               strobe_cycles[count + 1] - strobe_cycles[count] == 1000 &&
               strobe_cycles[count + 2] - strobe_cycles[count + 1] == 1000,
               $sformatf("sequencer apply mid-shot: periods %0d %0d %0d, expected 4000 1000 1000",
                         strobe_cycles[count] - strobe_cycles[count - 1],
                         strobe_cycles[count + 1] - strobe_cycles[count],
                         strobe_cycles[count + 2] - strobe_cycles[count + 1]));
        apply(0);
        count = strobe_cycles.size();
        while (strobe_cycles.size() < count + 3) begin
            wait_strobe(5000, cycle);
        end
        `CHECK(strobe_cycles[count + 1] - strobe_cycles[count] == 1200 &&
               strobe_cycles[count + 2] - strobe_cycles[count + 1] == 1200,
               $sformatf("second sequencer apply: periods %0d %0d, expected 1200 1200",
                         strobe_cycles[count + 1] - strobe_cycles[count],
                         strobe_cycles[count + 2] - strobe_cycles[count + 1]));
    endtask

    // readback armed twice
    task automatic test_readback_register();
        logic [7:0] rdata;
        bit error;
        int status;
        longint cycle;
        int first;
        int second;
        int shot;
        wait_strobe(1300, cycle);
        first = random_channel();
        second = (first + random_range(1, CHANNEL_COUNT - 1)) % CHANNEL_COUNT;
        ring_put(0, REGISTER_READBACK, 8'(first));
        ring_put(0, REGISTER_READBACK, 8'hF8 | 8'(second));
        if (CHANNEL_COUNT < 8) begin
            // a channel that does not exist is refused
            ring_access(1'b1, 0, REGISTER_READBACK, 8'(CHANNEL_COUNT + first % (8 - CHANNEL_COUNT)), rdata, error,
                        status);
            `CHECK(status == ACCESS_DONE && error, $sformatf("readback of channel %0d: status %0d error %0d",
                                                             CHANNEL_COUNT + first % (8 - CHANNEL_COUNT), status,
                                                             error));
        end
        ring_read_expect(0, REGISTER_READBACK, {1'b1, 4'd0, 3'(second)}, "readback register armed twice");
        shot = strobe_cycles.size();
        readback_expected[shot] = second;
        readback_expected[shot + 1] = -1;
        wait_strobe(1300, cycle);
        core_cycles(20);
        ring_read(0, REGISTER_READBACK, rdata);
        `CHECK(rdata[7] == 1'b0, $sformatf("readback register %02x after the shot took the arm", rdata));
        wait_delivered(shot + 1, 3000);
    endtask

    // an offset above every correlation
    // c(p) is at most 16 x 4095 = 65,520, so an offset of 65,535 leaves no detection whatever the noise
    // estimate.
    task automatic test_offset_limit();
        logic [23:0] started[CHANNEL_COUNT];
        logic [23:0] held[2 * CHANNEL_COUNT];
        longint cycle;
        for (int channel = 0; channel < CHANNEL_COUNT; channel++) begin
            read_counter(channel, 1'b0, started[channel]);
            write_bank(node_of(channel), local_of(channel), own_channel_bank(1'b1, 12, 4095, 100, 8, 16'hFFFF));
        end
        for (int node = 1; node < 5; node++) begin
            apply(node);
        end
        wait_strobe(1300, cycle);
        core_cycles(100);
        for (int channel = 0; channel < CHANNEL_COUNT; channel++) begin
            for (int kind = 0; kind < 2; kind++) begin
                read_counter(channel, kind[0], held[2 * channel + kind]);
            end
            `CHECK(held[2 * channel] > started[channel],
                   $sformatf("offset limit: channel %0d made no detection on the pulse train before the apply (%0d, %0d)",
                             channel, started[channel], held[2 * channel]));
        end
        core_cycles(3000);
        check_counters_equal(held, "offset of 65535 on the pulse train");
    endtask

    // A gain of 0 leaves the undershoot at 0 through a strong pulse. The channel starts its run on odd
    // sums, so y is -1 and 0 exactly, and a freeze level of 0 turns any undershoot left after the pulse
    // into freeze flags beyond the hold-off.
    task automatic strong_pulse_without_gain(input int channel);
        logic [127:0] bank;
        logic [24 * CHANNEL_COUNT - 1:0] quiet;
        logic [24 * CHANNEL_COUNT - 1:0] pulse;
        logic [63:0] word;
        logic [23:0] pair;
        logic [1:0] flags;
        logic [1:0] expected;
        longint cycle;
        int shot;
        int position;
        int first;
        int pulse_pairs;
        int since_pulse;

        quiet = odd_sum_input(1000);
        pulse = quiet;
        for (int index = 0; index < CHANNEL_COUNT; index++) begin
            pulse[24 * index +: 12] += 12'd1000;
            pulse[24 * index + 12 +: 12] += 12'd1000;
        end
        stimulus_mode = STIMULUS_CONSTANT;
        stimulus_constant = quiet;
        stimulus_change_cycle = -1;

        // stopped at a shot start, then started again on the odd sums
        bank = channel_bank(1'b0, 6, 8, 0, 8, 100, 200, 0, 8, 16'hFFFF, 2048);
        write_bank(node_of(channel), local_of(channel), bank);
        apply_channel(channel);
        wait_strobe(2000, cycle);
        bank[0] = 1'b1;
        write_bank(node_of(channel), local_of(channel), bank);
        apply_channel(channel);

        // four pulse pairs early in the next window, which is read back
        keep_shots = 1'b1;
        shot = strobe_cycles.size();
        arm_readback(channel, shot);
        wait_strobe(2000, cycle);
        stimulus_next = pulse;
        stimulus_change_cycle = cycle + 80;
        wait_cycle(cycle + 84);
        stimulus_next = quiet;
        wait_delivered(shot, 2000);
        stimulus_change_cycle = -1;

        // strong and frozen on the pulse, frozen for the hold-off of 8 pairs, then clear
        position = kept_index(shot);
        if (position < 0 || kept_count[position] < 129) begin
            fail($sformatf("gain 0: shot %0d with the readback of channel %0d not kept", shot, channel));
        end else begin
            first = kept_first[position] + kept_count[position] - 128;
            pulse_pairs = 0;
            since_pulse = 1000;
            for (int index = 0; index < 256; index++) begin
                word = kept_words[first + index / 2];
                flags = index % 2 ? word[51:50] : word[25:24];
                pair = index % 2 ? word[49:26] : word[23:0];
                if (pair == pulse[24 * channel +: 24]) begin
                    pulse_pairs++;
                    since_pulse = 0;
                    expected = 2'b11;
                end else begin
                    since_pulse++;
                    expected = since_pulse <= 8 ? 2'b01 : 2'b00;
                end
                `CHECK(flags == expected && (pair == pulse[24 * channel +: 24] || pair == quiet[24 * channel +: 24]),
                       $sformatf("gain 0: channel %0d window index %0d pair %06x flags %0d, expected flags %0d",
                                 channel, index, pair, flags, expected));
            end
            `CHECK(pulse_pairs >= 3 && pulse_pairs <= 5,
                   $sformatf("gain 0: %0d pulse pairs in the window of shot %0d", pulse_pairs, shot));
        end
        kept_words.delete();
        kept_first.delete();
        kept_count.delete();
        kept_number.delete();
    endtask

    task automatic test_ring();
        logic [23:0] zeros[2 * CHANNEL_COUNT];
        power_up(200.0, 240.0);
        sequencer_expect(SEQUENCER_STOPPED, '0);
        $display("ring: banks");
        test_banks();
        $display("ring: walk memories");
        test_walk();
        zeros = '{default: '0};
        check_counters_equal(zeros, "after reset");
        $display("ring: enables on a constant input");
        test_enable_on_constant();
        $display("ring: step");
        test_step();
        $display("ring: readback register");
        test_readback_register();
        $display("ring: counter snapshot");
        test_snapshot();
        $display("ring: apply deferral");
        test_deferral();
        if (LOCAL_CHANNELS == 2) begin
            $display("ring: apply of one channel inside a bank write of the other");
            apply_in_bank_write();
        end
        $display("ring: offset limit");
        test_offset_limit();
        $display("ring: strong pulse at an undershoot gain of 0");
        strong_pulse_without_gain(4 % CHANNEL_COUNT);
    endtask

    // DR-8 at the long period
    task automatic test_longperiod();
        longint cycle;
        int duration;
        int count;
        logic [7:0] rdata;
        logic [127:0] original;
        logic [127:0] next_bank;
        power_up(200.0, 240.0);
        load_case(case_name == "" ? "longperiod" : case_name);
        run_case_setup();
        if (expect_first.size() == 0) begin
            return;
        end
        wait_delivered(0, 80000);
        for (int node = 1; node < 5; node++) begin
            apply(node);
            duration = int'(done_cycle - accept_cycle + 1);
            `CHECK(duration <= CORE_ACCESS_LIMIT,
                   $sformatf("apply of node %0d at period %0d took %0d ring cycles", node,
                             period_used(sequencer_bank_expected), duration));
            ring_read(node, REGISTER_DETECTIONS, rdata);
            duration = int'(done_cycle - accept_cycle + 1);
            `CHECK(duration <= CORE_ACCESS_LIMIT,
                   $sformatf("counter read of node %0d after an apply took %0d ring cycles", node, duration));
            $display("node %0d: counter read after the apply took %0d ring cycles", node, duration);
            original = bank_model[node][0];
            next_bank = original;
            next_bank[0] = 1'b0;
            next_bank[95:80] = 16'hFFFF;
            write_bank(node, 0, next_bank);
        end
        run_case_finish();

        // sequencer bank applied and rewritten
        next_bank = sequencer_bank_expected;
        original = next_bank;
        next_bank[31:16] = 16'd700;
        sequencer_mode = SEQUENCER_FREE;
        write_bank(0, 0, next_bank);
        count = strobe_cycles.size();
        apply(0);
        next_bank[31:16] = 16'd900;
        write_bank(0, 0, next_bank);
        while (strobe_cycles.size() < count + 3) begin
            wait_strobe(period_used(original) + 100, cycle);
        end
        `CHECK(strobe_cycles[count] - strobe_cycles[count - 1] == period_used(original) &&
               strobe_cycles[count + 1] - strobe_cycles[count] == 700 &&
               strobe_cycles[count + 2] - strobe_cycles[count + 1] == 700,
               $sformatf("apply at the long period: periods %0d %0d %0d, expected %0d 700 700",
                         strobe_cycles[count] - strobe_cycles[count - 1],
                         strobe_cycles[count + 1] - strobe_cycles[count],
                         strobe_cycles[count + 2] - strobe_cycles[count + 1], period_used(original)));
    endtask

    // walk entries 0 to 3, nonzero so that a replayed write of cleared data shows
    logic [15:0] walk_model[8][$];

    task automatic fill_walk(input int channel);
        walk_model[channel].delete();
        walk_pointer_clear(channel);
        for (int index = 0; index < 4; index++) begin
            walk_model[channel].push_back(16'(random_word() | 32'h0101));
            walk_write(channel, walk_model[channel][index]);
        end
    endtask

    // one entry old or new, the others unchanged
    task automatic check_walk_outcome(input int channel, input int entry, input logic [15:0] old_value,
                                      input logic [15:0] new_value, input bit must_be_new, input string what);
        logic [15:0] value;
        walk_pointer_clear(channel);
        for (int index = 0; index < 4; index++) begin
            walk_read(channel, value);
            if (index == entry) begin
                `CHECK(value == new_value || (!must_be_new && value == old_value),
                       $sformatf("%s: channel %0d walk entry %0d %04x, expected %04x%0s", what, channel, entry,
                                 value, new_value, must_be_new ? "" : $sformatf(" or %04x", old_value)));
                walk_model[channel][entry] = value;
            end else begin
                `CHECK(value == walk_model[channel][index],
                       $sformatf("%s: channel %0d walk entry %0d changed to %04x from %04x", what, channel, index,
                                 value, walk_model[channel][index]));
            end
        end
    endtask

    function automatic string reset_name(int kind);
        return kind == RESET_CORE ? "core reset" : kind == RESET_RING ? "ring reset" : "both resets";
    endfunction

    // access after a reset
    task automatic access_after_reset(input int kind, input int node, input logic [7:0] register,
                                      input logic [7:0] expected, input string what);
        logic [7:0] rdata;
        bit error;
        int status;
        if (kind == RESET_CORE) begin
            ring_access(1'b0, node, register, 8'd0, rdata, error, status);
            `CHECK(status == ACCESS_DONE && (error || rdata == expected),
                   $sformatf("%s: access right after the core reset: status %0d error %0d data %02x, expected %02x or the error bit",
                             what, status, error, rdata, expected));
        end else begin
            access_after_ring_reset(node, register, expected, what);
        end
    endtask

    // top-node access accepted as the core leaves reset
    // the frame reaches the top node one ring cycle after its acceptance, before the node's two-flop copy of the
    // core reset state can show the release, so the answer carries the error bit
    task automatic top_access_at_core_release(input bit write, input logic [7:0] register, input string what);
        logic [7:0] rdata;
        bit error;
        int status;
        int accepted_before;
        core_reset_time = $realtime;
        rst_core_n = 1'b0;
        #(CORE_RESET_NS);
        ring_cycles(random_range(1, 3));
        accepted_before = accepted_accesses;
        fork
            begin
                wait (accepted_accesses != accepted_before);
                @(posedge clk_ring);
                #(random_range(1, 30));
                rst_core_n = 1'b1;
            end
            ring_access(write, 0, register, 8'd0, rdata, error, status);
        join
        `CHECK(status == ACCESS_DONE && error,
               $sformatf("%s: access accepted as rst_core_n rises: status %0d error %0d, expected the error bit",
                         what, status, error));
        core_cycles(40);
    endtask

    // walk write with a reset
    task automatic walk_write_with_reset(input int kind, input int channel, input int offset);
        int entry;
        int node;
        logic [15:0] old_value;
        logic [15:0] new_value;
        logic [7:0] rdata;
        bit error;
        int status;
        string what;
        what = $sformatf("%s in ring cycle %0d of a walk write", reset_name(kind), offset);
        node = node_of(channel);
        entry = offset % 4;
        old_value = walk_model[channel][entry];
        new_value = 16'(random_word() | 32'h0101);
        walk_pointer_clear(channel);
        for (int index = 0; index < entry; index++) begin
            ring_read(node, 8'(REGISTER_WALK_HIGH + 8 * local_of(channel)), rdata);
        end
        ring_put(node, 8'(REGISTER_WALK_LOW + 8 * local_of(channel)), new_value[7:0]);
        access_with_reset(kind, offset, 1'b1, node, 8'(REGISTER_WALK_HIGH + 8 * local_of(channel)), new_value[15:8],
                          rdata, error, status);
        `CHECK(status == ACCESS_DONE || (kind != RESET_CORE && status == ACCESS_LOST),
               $sformatf("%s: status %0d", what, status));
        if (kind == RESET_CORE) begin
            access_after_reset(kind, node, counter_register(channel, 1'b0), 8'd0, what);
        end else begin
            access_after_reset(kind, node, 8'(REGISTER_WALK_POINTER + 8 * local_of(channel)), 8'd0, what);
        end
        core_cycles(40);
        check_walk_outcome(channel, entry, old_value, new_value, status == ACCESS_DONE && !error, what);
    endtask

    // counter read with a reset
    task automatic counter_read_with_reset(input int kind, input int offset);
        int channel;
        int node;
        logic [7:0] counter_before;
        logic [7:0] rdata;
        bit error;
        int status;
        string what;
        what = $sformatf("%s in ring cycle %0d of a counter read", reset_name(kind), offset);
        channel = random_channel();
        node = node_of(channel);
        ring_read(node, counter_register(channel, 1'b0), counter_before);
        access_with_reset(kind, offset, 1'b0, node, counter_register(channel, 1'b0), 8'd0, rdata, error, status);
        `CHECK(status == ACCESS_DONE || (kind != RESET_CORE && status == ACCESS_LOST),
               $sformatf("%s: status %0d", what, status));
        `CHECK(status != ACCESS_DONE || error || rdata == counter_before || (kind != RESET_RING && rdata == 8'd0),
               $sformatf("%s: read %02x, counter was %02x", what, rdata, counter_before));
        if (kind == RESET_CORE) begin
            access_after_reset(kind, node, counter_register(channel, 1'b0), 8'd0, what);
        end else begin
            access_after_reset(kind, node, counter_register(channel, 1'b0) + 8'd1, 8'd0, what);
        end
        core_cycles(20);
    endtask

    // state after a ring reset
    task automatic check_ring_reset_state(input string what);
        int node;
        int register;
        for (int index = 0; index < 5; index++) begin
            for (int bank = 0; bank < (index == 0 ? 1 : LOCAL_CHANNELS); bank++) begin
                ring_read_expect(index, 8'(bank), 8'd0, {what, ", bank tail byte"});
            end
        end
        node = random_range(0, 4);
        register = node == 0 ? 0 : random_range(0, LOCAL_CHANNELS - 1);
        check_bank(node, register, {what, ", whole bank"});
        for (int channel = 0; channel < CHANNEL_COUNT; channel++) begin
            ring_read_expect(node_of(channel), 8'(REGISTER_WALK_POINTER + 8 * local_of(channel)), 8'd0,
                             {what, ", walk pointer"});
            ring_read_expect(node_of(channel), counter_register(channel, channel % 2 == 1) + 8'd2, 8'd0,
                             {what, ", holding register"});
        end
    endtask

    // state after a core reset
    task automatic check_core_reset_state(input string what);
        logic [23:0] value;
        logic [7:0] rdata;
        int channel;
        reports_forbidden = 1'b1;
        for (int index = 0; index < CHANNEL_COUNT; index++) begin
            for (int kind = 0; kind < 2; kind++) begin
                ring_read_expect(node_of(index), counter_register(index, kind[0]), 8'd0, {what, ", counter low byte"});
            end
        end
        channel = random_channel();
        read_counter(channel, 1'b0, value);
        `CHECK(value == 24'd0, $sformatf("%s: channel %0d detection counter %0d", what, channel, value));
        read_counter(channel, 1'b1, value);
        `CHECK(value == 24'd0, $sformatf("%s: channel %0d rejected counter %0d", what, channel, value));
        ring_read(0, REGISTER_READBACK, rdata);
        `CHECK(rdata[7] == 1'b0, $sformatf("%s: readback register %02x", what, rdata));
        core_cycles(700);
        reports_forbidden = 1'b0;
    endtask

    // sequencer apply with a ring reset, old or new bank but never a mixture
    task automatic apply_with_ring_reset(input int offset, input logic [127:0] banks[2], inout int current);
        logic [7:0] rdata;
        bit error;
        int status;
        int count;
        int period;
        int applied;
        longint cycle;
        string what;
        what = $sformatf("ring reset in ring cycle %0d of a sequencer apply", offset);
        applied = 1 - current;
        write_bank(0, 0, banks[applied]);
        access_with_reset(RESET_RING, offset, 1'b1, 0, REGISTER_APPLY, 8'd0, rdata, error, status);
        access_after_ring_reset(0, 8'h00, 8'd0, what);
        wait_strobe(1000, cycle);
        count = strobe_cycles.size();
        wait_strobe(1000, cycle);
        period = int'(strobe_cycles[count] - strobe_cycles[count - 1]);
        `CHECK(period == period_used(banks[0]) || period == period_used(banks[1]),
               $sformatf("%s: period %0d, expected %0d or %0d", what, period, period_used(banks[0]),
                         period_used(banks[1])));
        current = period == period_used(banks[1]) ? 1 : 0;
        `CHECK(strobe_codes[count] == code_sent(bank_code(banks[current], 0)) ||
               strobe_codes[count] == code_sent(bank_code(banks[current], 1)) ||
               strobe_codes[count] == code_sent(bank_code(banks[current], 2)) ||
               strobe_codes[count] == code_sent(bank_code(banks[current], 3)),
               $sformatf("%s: code %04x is not of the bank with period %0d", what, strobe_codes[count], period));
        `CHECK(status != ACCESS_DONE || error || current == applied,
               $sformatf("%s: apply answered without error but the old bank runs", what));
    endtask

    localparam int LAST_OFFSET = 20;


    // DV-2: one apply for each local channel
    // Every channel runs on the pulse train with a bank that detects each pulse, so a channel that runs
    // counts in every few cycles and one that stops holds its count.
    function automatic logic [127:0] counting_bank();
        return own_channel_bank(1'b1, 12, 4095, 100, 8, 100);
    endfunction

    // A channel that starts on the pulse train may load its baseline from a pulse, and with k = 12 it
    // then detects nothing for thousands of cycles, so the input holds its constant while channels start.
    task automatic pause_pulses();
        stimulus_mode = STIMULUS_CONSTANT;
    endtask

    task automatic resume_pulses();
        core_cycles(40);
        stimulus_mode = STIMULUS_PULSES;
    endtask

    task automatic start_counting(input bit start_sequence);
        model_active = 1'b0;
        limits_active = 1'b0;
        allow_lost = 1'b0;
        keep_shots = 1'b0;
        ready_mode = READY_ALWAYS;
        pulse_spacing = 16;
        pulse_amplitude = 1500;
        stimulus_constant = constant_input(1000);
        stimulus_change_cycle = -1;
        if (start_sequence) begin
            start_sequencer(own_sequencer_bank(MINIMUM_PERIOD, 20, 16'h2B5D));
        end
        for (int channel = 0; channel < CHANNEL_COUNT; channel++) begin
            write_bank(node_of(channel), local_of(channel), counting_bank());
        end
        pause_pulses();
        for (int node = 1; node < 5; node++) begin
            apply(node);
        end
        resume_pulses();
    endtask

    // whether a channel's detection counter moves over 'cycles' core cycles
    task automatic counter_moves(input int channel, input int cycles, output bit moves, output logic [23:0] value);
        logic [23:0] first;
        read_counter(channel, 1'b0, first);
        core_cycles(cycles);
        read_counter(channel, 1'b0, value);
        moves = value != first;
    endtask

    // counters of both channels of a partition after the next shot start
    task automatic check_pair_counting(input int partition, input bit first_moves, input bit second_moves,
                                       input string what);
        bit moves;
        logic [23:0] value;
        longint cycle;
        wait_strobe(2 * MINIMUM_PERIOD, cycle);
        core_cycles(40);
        for (int local_channel = 0; local_channel < LOCAL_CHANNELS; local_channel++) begin
            counter_moves(partition * LOCAL_CHANNELS + local_channel, 300, moves, value);
            `CHECK(moves == (local_channel == 0 ? first_moves : second_moves),
                   $sformatf("%s: channel %0d %0s counting (detections %0d)", what, partition * LOCAL_CHANNELS + local_channel,
                             moves ? "is still" : "is not", value));
        end
    endtask

    // (a) after a ring reset alone, channel 2P restored and applied alone while 2P + 1 runs on its shadow
    task automatic restore_one_channel();
        int partition;
        logic [23:0] counted_first;
        logic [23:0] counted_later;
        longint cycle;
        partition = random_range(0, 3);
        core_cycles(random_range(1, MINIMUM_PERIOD));
        ring_reset(RING_RESET_NS);
        access_after_ring_reset(partition + 1, 8'h01, 8'd0, "bank of channel 2P + 1 after a ring reset alone");
        read_counter(2 * partition + 1, 1'b0, counted_first);
        write_bank(partition + 1, 0, counting_bank());
        apply_channel(2 * partition);
        $display("DV-2: channel %0d restored and applied alone after a ring reset", 2 * partition);
        check_pair_counting(partition, 1'b1, 1'b1, "channel 2P applied alone after a ring reset");
        wait_strobe(2 * MINIMUM_PERIOD, cycle);
        read_counter(2 * partition + 1, 1'b0, counted_later);
        `CHECK(counted_later > counted_first,
               $sformatf("DV-2: channel %0d counted %0d to %0d across two shot starts after the apply of channel %0d",
                         2 * partition + 1, counted_first, counted_later, 2 * partition));
        ring_read_expect(partition + 1, 8'h01, 8'd0, "bank of channel 2P + 1, not restored");
        write_bank(partition + 1, 1, counting_bank());
        apply_channel(2 * partition + 1);
    endtask

    // (b) an apply of channel 2P between two bank writes of channel 2P + 1: a load of the half-written
    // bank would take its enable bit from the alpha byte, which is even, and stop channel 2P + 1
    task automatic apply_in_bank_write();
        int partition;
        int written;
        logic [127:0] quiet;
        partition = random_range(0, 3);
        written = 7;
        quiet = own_channel_bank(1'b1, 12, 4095, 100, 8, 16'hFFFF);
        write_bank(partition + 1, 1, counting_bank());
        apply_channel(2 * partition + 1);
        write_bank(partition + 1, 0, quiet);
        for (int index = 15; index > 15 - written; index--) begin
            ring_put(partition + 1, 8'h01, quiet[8 * index +: 8]);
        end
        apply_channel(2 * partition);
        for (int index = 15 - written; index >= 0; index--) begin
            ring_put(partition + 1, 8'h01, quiet[8 * index +: 8]);
        end
        $display("DV-2: channel %0d applied after %0d of 16 bank writes of channel %0d", 2 * partition, written,
                 2 * partition + 1);
        check_pair_counting(partition, 1'b0, 1'b1, "apply of channel 2P inside a bank write of channel 2P + 1");
        apply_channel(2 * partition + 1);
        check_pair_counting(partition, 1'b0, 1'b0, "apply of channel 2P + 1 after its bank write");
        write_bank(partition + 1, 0, counting_bank());
        write_bank(partition + 1, 1, counting_bank());
        apply(partition + 1);
        core_cycles(MINIMUM_PERIOD);
    endtask

    // (c) an apply of one channel in the first ring cycle after a reset ends
    task automatic apply_after_reset(input int kind, input int channel);
        int partition;
        int other;
        logic [7:0] rdata;
        bit error;
        int status;
        bit moves;
        logic [23:0] value;
        longint cycle;
        string what;
        partition = channel / LOCAL_CHANNELS;
        other = partition * LOCAL_CHANNELS + 1 - local_of(channel);
        what = $sformatf("apply of channel %0d in the first ring cycle after %s", channel,
                         kind == RESET_CORE ? "the core reset ends" : kind == RESET_RING ? "the ring reset ends" :
                         "both resets end");
        core_cycles(random_range(1, MINIMUM_PERIOD));
        #(random_range(1, 39));
        pause_pulses();
        fork
            begin
                case (kind)
                    RESET_CORE: core_reset(CORE_RESET_NS);
                    RESET_RING: ring_reset(RING_RESET_NS);
                    // the core reset is held as long as the ring reset, so that both end in the same instant
                    default: both_reset(RING_RESET_NS, RING_RESET_NS, 0.0);
                endcase
            end
            begin
                #1;
                if (kind == RESET_CORE) begin
                    wait (rst_core_n);
                end else begin
                    host_hold = 1'b1;
                end
                ring_access(1'b1, node_of(channel), apply_register(channel), 8'd0, rdata, error, status);
                host_hold = 1'b0;
            end
        join
        resume_pulses();
        $display("DV-2: %s: accepted in ring cycle %0d, error %0d", what, accept_cycle, error);
        // An access starts only once ring_busy falls, three ring cycles after the ring reset ends, when the node's
        // copy of the core reset has released too, so only a core reset alone may end it with the error bit.
        `CHECK(status == ACCESS_DONE && (kind == RESET_CORE || !error),
               $sformatf("%s: status %0d error %0d", what, status, error));
        case (kind)
            RESET_RING: begin
                // the cleared bank stops the channel at the next shot start, and the other runs on
                check_pair_counting(partition, local_of(channel) == 1, local_of(channel) == 0, what);
            end
            RESET_CORE: begin
                // Every shadow enable is clear and the banks are kept, so a performed apply starts the channel at
                // once. The sequencer is started again for its code, without which the correlation has no
                // positive peak.
                sequencer_expect(SEQUENCER_RUNNING, bank_model[0][0]);
                apply(0);
                wait_strobe(2 * MINIMUM_PERIOD, cycle);
                core_cycles(40);
                counter_moves(channel, 300, moves, value);
                `CHECK(moves == !error, $sformatf("%s: channel %0d %0s counting after an apply answered with error %0d",
                                                  what, channel, moves ? "is" : "is not", error));
                counter_moves(other, 300, moves, value);
                `CHECK(!moves && value == 24'd0, $sformatf("%s: channel %0d, not applied, counted to %0d", what, other,
                                                           value));
            end
            default: begin
                // The apply loads a cleared bank into cleared registers and shows nothing of its own. Both banks
                // of the partition are then written without an apply, and a channel that takes one counts once the
                // sequencer runs again, as does a channel enabled by a stale bank.
                write_bank(node_of(channel), local_of(channel), counting_bank());
                write_bank(node_of(channel), local_of(other), counting_bank());
                start_sequencer(own_sequencer_bank(MINIMUM_PERIOD, 20, 16'h2B5D));
                wait_strobe(2 * MINIMUM_PERIOD, cycle);
                core_cycles(40);
                counter_moves(channel, 300, moves, value);
                `CHECK(!moves && value == 24'd0, $sformatf("%s: channel %0d counted to %0d", what, channel, value));
                counter_moves(other, 300, moves, value);
                `CHECK(!moves && value == 24'd0, $sformatf("%s: channel %0d counted to %0d", what, other, value));
            end
        endcase

        // running again
        case (kind)
            RESET_RING: begin
                write_bank(node_of(channel), local_of(channel), counting_bank());
                pause_pulses();
                apply_channel(channel);
                resume_pulses();
            end
            RESET_CORE: begin
                pause_pulses();
                for (int node = 1; node < 5; node++) begin
                    apply(node);
                end
                resume_pulses();
            end
            default: begin
                start_counting(1'b0);
            end
        endcase
    endtask

    task automatic applies_after_resets(input int kind);
        if (kind != RESET_RING) begin
            start_counting(sequencer_mode != SEQUENCER_RUNNING);
        end
        for (int local_channel = 0; local_channel < LOCAL_CHANNELS; local_channel++) begin
            apply_after_reset(kind, random_range(0, 3) * LOCAL_CHANNELS + local_channel);
        end
    endtask

    // ring reset alone
    task automatic test_reset_ring();
        logic [7:0] rdata;
        bit error;
        int status;
        int channel;
        int current;
        logic [127:0] banks[2];

        power_up(200.0, 240.0);
        load_case(case_name == "" ? "counters" : case_name);
        run_case_setup();
        if (expect_first.size() == 0) begin
            return;
        end

        // mid-traffic counter read
        wait_delivered(expect_first.size() / 2 - 1, 40000);
        channel = random_channel();
        access_with_reset(RESET_RING, random_range(0, LAST_OFFSET), 1'b0, node_of(channel),
                          counter_register(channel, 1'b0), 8'd0, rdata, error, status);
        access_after_ring_reset(1, 8'h00, 8'd0, "mid-traffic ring reset");
        check_ring_reset_state("after a mid-traffic ring reset");
        run_case_finish();

        // DR-7 ring reset after walk writes
        for (int writes = 1; writes <= 2; writes++) begin
            channel = random_channel();
            fill_walk(channel);
            walk_pointer_clear(channel);
            for (int index = 0; index < writes; index++) begin
                walk_model[channel][index] = 16'(random_word() | 32'h0101);
                walk_write(channel, walk_model[channel][index]);
            end
            ring_cycles(random_range(0, 3));
            #(random_range(1, 39));
            ring_reset(RING_RESET_NS);
            access_after_ring_reset(node_of(channel), 8'(REGISTER_WALK_POINTER + 8 * local_of(channel)), 8'd0,
                                    $sformatf("walk pointer after %0d writes and a ring reset", writes));
            check_walk(channel, walk_model[channel], $sformatf("ring reset after %0d walk writes", writes));
            core_cycles(300);
            check_walk(channel, walk_model[channel], $sformatf("later, ring reset after %0d walk writes", writes));
        end

        // each ring cycle of a walk write and of a counter read
        channel = random_channel();
        fill_walk(channel);
        for (int offset = 0; offset <= LAST_OFFSET; offset++) begin
            walk_write_with_reset(RESET_RING, channel, offset);
        end
        for (int offset = 0; offset <= LAST_OFFSET; offset++) begin
            counter_read_with_reset(RESET_RING, offset);
        end

        // each ring cycle of a sequencer apply
        banks[0] = sequencer_bank(1'b1, 640, 30, 16'h8123, 16'h8456, 16'h8789, 16'h8ABC, 16'h2468);
        banks[1] = sequencer_bank(1'b1, 700, 18, 16'h8FED, 16'h8CBA, 16'h8987, 16'h8654, 16'h1357);
        sequencer_mode = SEQUENCER_FREE;
        write_bank(0, 0, banks[0]);
        apply(0);
        current = 0;
        for (int offset = 0; offset <= LAST_OFFSET; offset++) begin
            apply_with_ring_reset(offset, banks, current);
        end

        // DV-2 after a ring reset alone
        if (LOCAL_CHANNELS == 2) begin
            start_counting(1'b0);
            restore_one_channel();
            applies_after_resets(RESET_RING);
        end
    endtask

    // core reset alone
    task automatic test_reset_core();
        logic [7:0] rdata;
        bit error;
        int status;
        int channel;
        int shot;
        string name;

        power_up(200.0, 240.0);
        name = case_name == "" ? "counters" : case_name;
        load_case(name);
        run_case_setup();
        if (expect_first.size() == 0) begin
            return;
        end

        // mid-traffic, inside a shot
        shot = expect_first.size() / 2;
        while (!(in_shot && header_shot(shot_words[0]) >= shot && shot_words.size() > 1)) begin
            @(negedge clk_core);
            if (core_cycle > case_t0 + adc_lines.size() + 20000) begin
                fail("reset_core: no shot in progress to reset");
                break;
            end
        end
        #(random_range(1, 6));
        channel = random_channel();
        fork
            core_reset(1200.0);
            begin
                ring_cycles(3);
                ring_access(1'b0, node_of(channel), counter_register(channel, 1'b0), 8'd0, rdata, error, status);
                `CHECK(status == ACCESS_DONE && error,
                       $sformatf("counter read during the core reset: status %0d error %0d", status, error));
                ring_access(1'b0, 0, REGISTER_READBACK, 8'd0, rdata, error, status);
                `CHECK(status == ACCESS_DONE && error,
                       $sformatf("readback register read during the core reset: status %0d error %0d", status, error));
                ring_read_expect(1, 8'(LOCAL_CHANNELS - 1), bank_model[1][LOCAL_CHANNELS - 1][127:120],
                                 "partition bank during the core reset");
                wait (rst_core_n);
                access_after_reset(RESET_CORE, node_of(channel), counter_register(channel, 1'b0), 8'd0,
                                   "mid-traffic core reset");
            end
        join
        check_core_reset_state("after a mid-traffic core reset");
        for (int node = 0; node < 5; node++) begin
            ring_read_expect(node, 8'h00, bank_model[node][0][127:120], "bank tail after the core reset");
        end
        check_bank(random_range(1, 4), LOCAL_CHANNELS - 1, "bank after the core reset");

        // the case again after new applies
        $display("reset_core: case %s again", name);
        run_case_setup();
        run_case_finish();

        // each ring cycle of a counter read and of a walk write
        for (int offset = 0; offset <= LAST_OFFSET; offset++) begin
            counter_read_with_reset(RESET_CORE, offset);
        end
        channel = random_channel();
        fill_walk(channel);
        for (int offset = 0; offset <= LAST_OFFSET; offset++) begin
            walk_write_with_reset(RESET_CORE, channel, offset);
        end

        // top-node accesses in the ring cycle in which the core leaves reset
        for (int round = 0; round < 4; round++) begin
            top_access_at_core_release(round[0], round[0] ? REGISTER_APPLY : REGISTER_READBACK,
                                       $sformatf("core release, round %0d", round));
        end
        check_core_reset_state("after the releases under a top-node access");

        // a readback armed while the sequencer is stopped, cleared by the core reset alone
        channel = random_channel();
        ring_put(0, REGISTER_READBACK, 8'(channel));
        ring_read_expect(0, REGISTER_READBACK, {1'b1, 4'd0, 3'(channel)}, "readback armed with the sequencer stopped");
        core_reset(CORE_RESET_NS);
        ring_cycles(4);
        check_core_reset_state("after a core reset with a readback armed");

        // DV-2 after a core reset alone
        if (LOCAL_CHANNELS == 2) begin
            applies_after_resets(RESET_CORE);
        end
    endtask

    // random start state
    task automatic random_traffic(input int cycles, input bit reads_only);
        longint deadline;
        int choice;
        int channel;
        logic [7:0] rdata;
        bit error;
        int status;
        deadline = core_cycle + cycles;
        while (core_cycle < deadline) begin
            choice = random_range(0, 7);
            channel = random_channel();
            // reads that move no pointer or holding register
            if (reads_only && (choice == 0 || choice == 2)) begin
                choice = 3;
            end
            case (choice)
                0: ring_access(1'b0, node_of(channel), counter_register(channel, random_word() % 2), 8'd0, rdata,
                               error, status);
                1: ring_access(!reads_only, 0, REGISTER_READBACK, 8'(channel), rdata, error, status);
                2: ring_access(1'b1, node_of(channel), 8'(REGISTER_WALK_HIGH + 8 * local_of(channel)),
                               8'(random_word()), rdata, error, status);
                3: ring_access(1'b0, node_of(channel), 8'(REGISTER_WALK_LOW + 8 * local_of(channel)), 8'd0, rdata,
                               error, status);
                4: ring_access(1'b0, node_of(channel), 8'(local_of(channel)), 8'd0, rdata, error, status);
                default: core_cycles(random_range(10, 200));
            endcase
        end
    endtask

    task automatic random_configuration();
        for (int channel = 0; channel < CHANNEL_COUNT; channel++) begin
            write_bank(node_of(channel), local_of(channel),
                       channel_bank(random_range(0, 3) != 0, random_range(0, 15), random_range(0, 15),
                                    random_range(20, 400), random_range(0, 20), random_range(0, 200),
                                    random_range(300, 4095), random_range(0, 40), random_range(0, 64),
                                    random_range(0, 400), random_range(100, 1500)));
        end
        for (int node = 1; node < 5; node++) begin
            apply(node);
        end
        write_bank(0, 0, sequencer_bank(1'b1, random_range(0, 1100), random_range(0, 60), 16'(random_word()),
                                        16'(random_word()), 16'(random_word()), 16'(random_word()),
                                        16'(random_word())));
        sequencer_expect(SEQUENCER_RUNNING, bank_model[0][0]);
        apply(0);
    endtask

    // both resets at minimum length
    task automatic test_reset_both();
        int kind;
        int channel;
        logic [7:0] rdata;
        bit error;
        int status;

        power_up(CORE_RESET_NS, RING_RESET_NS);
        sequencer_expect(SEQUENCER_STOPPED, '0);
        check_ring_reset_state("power-up");
        check_core_reset_state("power-up");

        // random state, then each kind of reset
        ready_mode = READY_RANDOM;
        stimulus_mode = STIMULUS_NOISE;
        stimulus_constant = constant_input(600);
        for (int round = 0; round < 3; round++) begin
            kind = (round + seed) % 3;
            random_configuration();
            random_traffic(random_range(2000, 4000), 1'b0);
            fork
                begin
                    #(random_range(1, 400));
                    case (kind)
                        RESET_CORE: core_reset(CORE_RESET_NS);
                        RESET_RING: ring_reset(RING_RESET_NS);
                        default: both_reset(CORE_RESET_NS, RING_RESET_NS, random_range(0, 100));
                    endcase
                end
                random_traffic(100, 1'b1);
            join
            if (kind != RESET_CORE) begin
                access_after_ring_reset(random_range(1, 4), 8'h00, 8'd0, "random state");
                check_ring_reset_state($sformatf("%s from a random state", reset_name(kind)));
            end else begin
                check_bank(random_range(1, 4), random_range(0, LOCAL_CHANNELS - 1), "bank after a core reset alone");
                check_bank(0, 0, "sequencer bank after a core reset alone");
            end
            if (kind != RESET_RING) begin
                check_core_reset_state($sformatf("%s from a random state", reset_name(kind)));
            end else begin
                core_cycles(1000);
                sequencer_mode = SEQUENCER_FREE;
                stop_sequencer_by_core_reset();
            end
        end

        // each ring cycle of a transfer
        stimulus_mode = STIMULUS_CONSTANT;
        ready_mode = READY_ALWAYS;
        sequencer_expect(SEQUENCER_STOPPED, '0);
        for (int offset = 0; offset <= LAST_OFFSET; offset++) begin
            access_with_reset(RESET_BOTH, offset, 1'b1, 0, REGISTER_APPLY, 8'd0, rdata, error, status);
            access_after_ring_reset(0, 8'h00, 8'd0, "both resets in an apply");
            counter_read_with_reset(RESET_BOTH, offset);
        end
        channel = random_channel();
        fill_walk(channel);
        for (int offset = 0; offset <= LAST_OFFSET; offset++) begin
            walk_write_with_reset(RESET_BOTH, channel, offset);
        end
        check_core_reset_state("after the transfers");

        // DV-2 after both resets
        if (LOCAL_CHANNELS == 2) begin
            applies_after_resets(RESET_BOTH);
        end
    endtask

    // watchdog
    initial begin
        string name;
        int limit;
        void'($value$plusargs("test=%s", name));
        limit = name == "longperiod" ? 300000 : 50000;
        void'($value$plusargs("watchdog_us=%d", limit));
        #(1000.0 * limit);
        fail($sformatf("watchdog: run did not end within %0d us", limit));
        $display("FIGURE cycles %0d", core_cycle);
        $display("BENCH FAIL");
        $finish;
    end

    initial begin
        test_name = "workload";
        case_name = "";
        then_name = "";
        ready_name = "always";
        core_period = 7.5;
        seed = 1;
        void'($value$plusargs("test=%s", test_name));
        void'($value$plusargs("case=%s", case_name));
        void'($value$plusargs("then=%s", then_name));
        void'($value$plusargs("ready=%s", ready_name));
        void'($value$plusargs("seed=%d", seed));
        void'($value$plusargs("period_ns=%f", core_period));
        random_state = 64'h9E3779B97F4A7C15 ^ 64'(seed);
        void'(random_word());
        ring_phase = (random_word() % 4000) / 100.0;
        errors = 0;
        error_prints = 0;
        $timeformat(-9, 1, " ns", 12);
        rst_core_n = 1'b0;
        rst_ring_n = 1'b0;
        scan_en = 1'b0;
        scan_mode = 1'b0;
        scan_in = '0;
        ring_req = 1'b0;
        ring_write = 1'b0;
        ring_addr = '0;
        ring_wdata = '0;
        host_timeout = 100;
        stimulus_mode = STIMULUS_CONSTANT;
        stimulus_constant = constant_input(2048);
        stimulus_change_cycle = -1;
        adc_data = stimulus_constant;
        rpt_ready = 1'b1;
        ready_mode = ready_name == "stalls" ? READY_STALLS : ready_name == "random" ? READY_RANDOM : READY_ALWAYS;
        ready_level = 1'b1;
        sequencer_mode = SEQUENCER_FREE;
        case_t0 = -1;
        burst_minimum = 100;
        reset_report_record();
        $display("test %s case %s seed %0d core period %0.3f ns ring phase %0.2f ns", test_name, case_name, seed,
                 core_period, ring_phase);

        case (test_name)
            "workload": test_workload();
            "backpressure": test_backpressure();
            "readback", "clipped", "baseline", "counters", "noise": test_case();
            "longperiod": test_longperiod();
            "limit": test_limit();
            "applies": test_applies();
            "ring": test_ring();
            "reset_ring": test_reset_ring();
            "reset_core": test_reset_core();
            "reset_both": test_reset_both();
            default: fail($sformatf("unknown test %s", test_name));
        endcase

        // each name of +then, in order, after a core reset in mid-stream
        while (then_name != "") begin
            step_name = then_name;
            then_name = "";
            for (int index = 0; index < step_name.len(); index++) begin
                if (step_name[index] == ",") begin
                    then_name = step_name.substr(index + 1, step_name.len() - 1);
                    step_name = step_name.substr(0, index - 1);
                    break;
                end
            end
            $display("test %s: case %s after a core reset in mid-stream", test_name, step_name);
            core_reset_mid_stream();
            play_case(step_name);
        end

        core_cycles(10);
        $display("test %s: %0d shots delivered, %0d lost, %0d ring accesses, %0d errors", test_name,
                 delivered_shots, lost_total, accepted_accesses, errors);
        $display("FIGURE cycles %0d", core_cycle);
        $display("%s", errors == 0 ? "BENCH PASS" : "BENCH FAIL");
        $finish;
    end

endmodule
