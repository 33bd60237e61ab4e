module mer_edge (
    input         clk,
    input         rst_n,
    input         scan_en,
    input  [11:0] edge_level,
    input         shot_start,
    input         window_start,
    input  [12:0] y0,
    input  [12:0] y1,
    input  [1:0]  detect,
    input  [15:0] peak0,
    input  [15:0] peak1,
    input         walk_request,
    input         walk_write,
    input  [7:0]  walk_address,
    input  [15:0] walk_wdata,
    output        walk_done,
    output [15:0] walk_rdata,
    output        echo_valid,
    output        echo_noedge,
    output [17:0] echo_range,
    output [7:0]  echo_width,
    output [15:0] echo_peak,
    output [8:0]  echo_position,
    output        window_close
);

    localparam PHASE_IDLE = 2'd0;
    localparam PHASE_LEAD = 2'd1;
    localparam PHASE_OPEN = 2'd2;

    // window timing: index 0 is the pair whose detection arrives 23 cycles after window_start
    reg [1:0] window_phase;
    reg [7:0] window_count;

    wire window_open = window_phase == PHASE_OPEN;
    wire window_last = window_open & (window_count == 8'd255);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            window_phase <= PHASE_IDLE;
            window_count <= 8'd0;
        end else if (window_start) begin
            window_phase <= PHASE_LEAD;
            window_count <= 8'd0;
        end else if (window_phase == PHASE_LEAD && window_count == 8'd21) begin
            window_phase <= PHASE_OPEN;
            window_count <= 8'd0;
        end else if (window_last) begin
            window_phase <= PHASE_IDLE;
            window_count <= 8'd0;
        end else if (window_phase != PHASE_IDLE) begin
            window_count <= window_count + 8'd1;
        end
    end

    // the crossing history runs from the shot start to the window's last detection
    reg history_active;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            history_active <= 1'b0;
        end else if (shot_start) begin
            history_active <= 1'b1;
        end else if (window_last) begin
            history_active <= 1'b0;
        end
    end

    wire history_clk;

    mer_clock_gate u_history_gate (
        .clk         (clk),
        .enable      (history_active),
        .test_enable (scan_en),
        .gated_clk   (history_clk)
    );

    // level comparison of each sample; entry 0 of the history is the newest sample
    wire above0 = ~y0[12] & (y0[11:0] >= edge_level);
    wire above1 = ~y1[12] & (y1[11:0] >= edge_level);

    reg [12:0] y_previous;
    reg [52:0] above_history;

    always @(posedge history_clk or negedge rst_n) begin
        if (!rst_n) begin
            y_previous <= 13'd0;
            above_history <= 53'd0;
        end else begin
            y_previous <= y1;
            above_history <= {above_history[50:0], above0, above1};
        end
    end

    // crossing quotients of both samples, three cycles after the samples
    wire [4:0] quotient0;
    wire [4:0] quotient1;

    mer_divider u_divider0 (
        .clk      (history_clk),
        .rst_n    (rst_n),
        .previous (y_previous),
        .current  (y0),
        .level    (edge_level),
        .rising   (above0),
        .quotient (quotient0)
    );

    mer_divider u_divider1 (
        .clk      (history_clk),
        .rst_n    (rst_n),
        .previous (y0),
        .current  (y1),
        .level    (edge_level),
        .rising   (above1),
        .quotient (quotient1)
    );

    reg [239:0] quotient_stored;

    always @(posedge history_clk or negedge rst_n) begin
        if (!rst_n) begin
            quotient_stored <= 240'd0;
        end else begin
            quotient_stored <= {quotient_stored[229:0], quotient0, quotient1};
        end
    end

    // entry i holds the quotient of the sample that is at entry i + 4 of above_history
    wire [249:0] quotient_history = {quotient_stored, quotient0, quotient1};

    // stage a: leading edge, the earliest rising crossing from p - 8 to p + 8
    // Detection p arrives 24 cycles after its pair, when history entries 34 to 52 hold
    // samples p + 8 - odd down to p - 10 - odd. Older samples sit at higher entries.
    wire detection = window_open & (detect != 2'b00);
    wire detection_odd = detect[1];

    wire [17:0] rising = above_history[51:34] & ~above_history[52:35];
    wire [17:0] lead_span = detection_odd ? 18'h1ffff : 18'h3fffe;
    wire [17:0] lead_candidate = rising & lead_span;

    reg [17:0] lead_first;
    reg        lead_earlier;

    always @* begin : lead_search
        integer index;
        lead_earlier = 1'b0;
        for (index = 17; index >= 0; index = index - 1) begin
            lead_first[index] = lead_candidate[index] & ~lead_earlier;
            lead_earlier = lead_earlier | lead_candidate[index];
        end
    end

    wire stage_a_clk;

    mer_clock_gate u_stage_a_gate (
        .clk         (clk),
        .enable      (detection),
        .test_enable (scan_en),
        .gated_clk   (stage_a_clk)
    );

    reg [17:0] lead_select;
    reg        lead_found;
    reg [7:0]  detection_index;
    reg        detection_phase;
    reg [15:0] detection_peak;

    always @(posedge stage_a_clk or negedge rst_n) begin
        if (!rst_n) begin
            lead_select <= 18'd0;
            detection_index <= 8'd0;
            detection_phase <= 1'b0;
            detection_peak <= 16'd0;
        end else begin
            lead_select <= lead_first;
            detection_index <= window_count;
            detection_phase <= detection_odd;
            detection_peak <= detection_odd ? peak1 : peak0;
        end
    end

    // lead_found selects the walk memory's address and has no reset, see the
    // memory pins below; it is read only with valid_b
    always @(posedge stage_a_clk) begin
        lead_found <= lead_earlier;
    end

    // stage b: trailing edge, the first falling crossing within 16 samples of the leading one
    // The history has moved by two entries, so the leading sample sits at entry 36 + lead offset
    // and its quotient at entry 32 + lead offset. A trail offset of m selects history entry 20 + m.
    reg [32:0] trail_window;
    reg [32:0] trail_first;
    reg        trail_earlier;
    reg [4:0]  lead_quotient;
    reg [4:0]  trail_quotient;
    reg [4:0]  lead_offset;
    reg [4:0]  trail_offset;

    always @* begin : trail_span
        integer index;
        integer select;
        for (index = 0; index <= 32; index = index + 1) begin
            trail_window[index] = 1'b0;
            for (select = 0; select <= 17; select = select + 1) begin
                if (index >= select && index <= select + 15) begin
                    trail_window[index] = trail_window[index] | lead_select[select];
                end
            end
        end
    end

    wire [32:0] trail_candidate = ~above_history[52:20] & trail_window;

    always @* begin : trail_search
        integer index;
        trail_earlier = 1'b0;
        for (index = 32; index >= 0; index = index - 1) begin
            trail_first[index] = trail_candidate[index] & ~trail_earlier;
            trail_earlier = trail_earlier | trail_candidate[index];
        end
    end

    always @* begin : lead_read
        integer index;
        lead_quotient = 5'd0;
        lead_offset = 5'd0;
        for (index = 0; index <= 17; index = index + 1) begin
            if (lead_select[index]) begin
                lead_quotient = lead_quotient | quotient_history[5*(index+32) +: 5];
                lead_offset = lead_offset | index[4:0];
            end
        end
    end

    always @* begin : trail_read
        integer index;
        trail_quotient = 5'd0;
        trail_offset = 5'd0;
        for (index = 0; index <= 32; index = index + 1) begin
            if (trail_first[index]) begin
                trail_quotient = trail_quotient | quotient_history[5*(index+16) +: 5];
                trail_offset = trail_offset | index[4:0];
            end
        end
    end

    reg valid_a;

    wire stage_b_clk;

    mer_clock_gate u_stage_b_gate (
        .clk         (clk),
        .enable      (valid_a),
        .test_enable (scan_en),
        .gated_clk   (stage_b_clk)
    );

    reg [4:0] edge_lead_quotient;
    reg [4:0] edge_trail_quotient;
    reg [4:0] edge_lead_offset;
    reg [4:0] edge_trail_offset;
    reg       trail_found;

    always @(posedge stage_b_clk or negedge rst_n) begin
        if (!rst_n) begin
            edge_lead_quotient <= 5'd0;
            edge_trail_quotient <= 5'd0;
            edge_lead_offset <= 5'd0;
            edge_trail_offset <= 5'd0;
            trail_found <= 1'b0;
        end else begin
            edge_lead_quotient <= lead_quotient;
            edge_trail_quotient <= trail_quotient;
            edge_lead_offset <= lead_offset;
            edge_trail_offset <= trail_offset;
            trail_found <= trail_earlier;
        end
    end

    // stage c: width, lead position and walk lookup
    // The distance of 1 to 16 samples is formed modulo 32, so trail offset 32 may wrap to 0.
    // Stage registers are read up to four cycles after they are loaded. This holds because
    // detections are at least nine samples apart, so a stage is loaded at most every fourth cycle.
    wire [4:0]  edge_distance = 5'd16 + edge_lead_offset - edge_trail_offset;
    wire [9:0]  width_full = {1'b0, edge_distance, 4'b0000} + {5'd0, edge_trail_quotient} - {5'd0, edge_lead_quotient};
    wire        width_limit = ~trail_found | (width_full > 10'd255);
    wire [7:0]  width = ~lead_found ? 8'd0 : width_limit ? 8'd255 : width_full[7:0];

    wire [10:0] lead_sample = {2'b00, detection_index, 1'b0} + 11'd8 - {6'd0, edge_lead_offset};
    wire [14:0] lead_position = {lead_sample, 4'b0000} + {10'd0, edge_lead_quotient};
    wire [14:0] peak_position = {2'b00, detection_index, detection_phase, 4'b0000};
    wire [14:0] base = lead_found ? lead_position : peak_position;

    reg valid_b;

    wire stage_c_clk;

    mer_clock_gate u_stage_c_gate (
        .clk         (clk),
        .enable      (valid_b),
        .test_enable (scan_en),
        .gated_clk   (stage_c_clk)
    );

    reg [14:0] echo_base;
    reg [7:0]  echo_width_register;
    reg        echo_noedge_register;
    reg [15:0] echo_peak_register;
    reg [8:0]  echo_position_register;

    always @(posedge stage_c_clk or negedge rst_n) begin
        if (!rst_n) begin
            echo_base <= 15'd0;
            echo_width_register <= 8'd0;
            echo_noedge_register <= 1'b0;
            echo_peak_register <= 16'd0;
            echo_position_register <= 9'd0;
        end else begin
            echo_base <= base;
            echo_width_register <= width;
            echo_noedge_register <= ~lead_found;
            echo_peak_register <= detection_peak;
            echo_position_register <= {detection_index, detection_phase};
        end
    end

    // walk memory: lookups first, ring accesses in the cycles between them
    wire lookup = valid_b & lead_found;

    reg       ring_busy;
    reg [2:0] ring_stage;

    wire ring_issue = walk_request & ~ring_busy & ~lookup;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ring_busy <= 1'b0;
            ring_stage <= 3'd0;
        end else begin
            ring_stage <= {ring_stage[1:0], ring_issue};
            if (ring_issue) begin
                ring_busy <= 1'b1;
            end else if (~walk_request && ring_stage == 3'd0) begin
                ring_busy <= 1'b0;
            end
        end
    end

    assign walk_done = ring_stage[2];

    // memory pins
    // The walk memory keeps its entries through a core reset, so no register
    // on its pins or behind its address and data is cleared asynchronously.
    // A clear that reaches such registers at different times could otherwise
    // let a store cut by the reset write an entry that the host did not
    // address. The address and data registers have no reset, so a reset near
    // the edge that loads them cannot mix their bits, and enable and write are
    // cleared at a clock edge, where either mix of the two is harmless. The
    // walk address and data come from registers without reset in the
    // configuration unit.
    wire memory_address_clk;

    mer_clock_gate u_memory_address_gate (
        .clk         (clk),
        .enable      (lookup | ring_issue),
        .test_enable (scan_en),
        .gated_clk   (memory_address_clk)
    );

    reg [7:0]  memory_address;
    reg [15:0] memory_wdata;

    always @(posedge memory_address_clk) begin
        memory_address <= lookup ? width : walk_address;
        memory_wdata <= walk_wdata;
    end

    reg memory_enable;
    reg memory_write;

    always @(posedge clk) begin
        if (!rst_n) begin
            memory_enable <= 1'b0;
            memory_write <= 1'b0;
        end else begin
            memory_enable <= lookup | ring_issue;
            memory_write <= ring_issue & walk_write;
        end
    end

    reg read_pending;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_pending <= 1'b0;
        end else begin
            read_pending <= memory_enable & ~memory_write;
        end
    end

    wire [15:0] memory_rdata;

    mer_sram_256x16 u_walk_memory (
        .clk     (clk),
        .enable  (memory_enable),
        .write   (memory_write),
        .address (memory_address),
        .wdata   (memory_wdata),
        .rdata   (memory_rdata)
    );

    wire walk_data_clk;

    mer_clock_gate u_walk_data_gate (
        .clk         (clk),
        .enable      (read_pending),
        .test_enable (scan_en),
        .gated_clk   (walk_data_clk)
    );

    reg [15:0] walk_data;

    always @(posedge walk_data_clk or negedge rst_n) begin
        if (!rst_n) begin
            walk_data <= 16'd0;
        end else begin
            walk_data <= memory_rdata;
        end
    end

    assign walk_rdata = walk_data;

    // stage e: range from the lead position and the walk entry
    reg valid_c;
    reg valid_read;
    reg valid_walk;
    reg valid_range;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_a <= 1'b0;
            valid_c <= 1'b0;
            valid_read <= 1'b0;
            valid_walk <= 1'b0;
            valid_range <= 1'b0;
        end else begin
            valid_a <= detection;
            valid_c <= valid_b;
            valid_read <= valid_c;
            valid_walk <= valid_read;
            valid_range <= valid_walk;
        end
    end

    // valid_b enables the walk lookup and is cleared at a clock edge, see the
    // memory pins above
    always @(posedge clk) begin
        if (!rst_n) begin
            valid_b <= 1'b0;
        end else begin
            valid_b <= valid_a;
        end
    end

    wire [17:0] walk_term = echo_noedge_register ? 18'd0 : {{2{walk_data[15]}}, walk_data};
    wire [17:0] range = {{3{echo_base[14]}}, echo_base} + walk_term;

    wire range_clk;

    mer_clock_gate u_range_gate (
        .clk         (clk),
        .enable      (valid_walk),
        .test_enable (scan_en),
        .gated_clk   (range_clk)
    );

    reg [17:0] echo_range_register;

    always @(posedge range_clk or negedge rst_n) begin
        if (!rst_n) begin
            echo_range_register <= 18'd0;
        end else begin
            echo_range_register <= range;
        end
    end

    // the close marker leaves with the window's last possible echo
    reg [5:0] close_delay;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            close_delay <= 6'd0;
        end else begin
            close_delay <= {close_delay[4:0], window_last};
        end
    end

    assign echo_valid = valid_range;
    assign echo_noedge = echo_noedge_register;
    assign echo_range = echo_range_register;
    assign echo_width = echo_width_register;
    assign echo_peak = echo_peak_register;
    assign echo_position = echo_position_register;
    assign window_close = close_delay[5];

endmodule
