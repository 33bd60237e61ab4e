module mer_link_buffer (
    input         clk,
    input         rst_n,
    input         scan_en,
    input         in_valid,
    input  [63:0] in_data,
    input         pop,
    output        head_valid,
    output [63:0] head_data,
    output reg    ready
);

    reg  [1:0]  write_pointer;
    reg  [1:0]  read_pointer;
    reg  [2:0]  count;
    wire [3:0]  entry_clk;
    wire [63:0] entry_data [0:3];

    // entries
    genvar entry_index;
    generate
        for (entry_index = 0; entry_index < 4; entry_index = entry_index + 1) begin : g_entry
            reg [63:0] value;

            mer_clock_gate u_entry_gate (
                .clk         (clk),
                .enable      (in_valid & (write_pointer == entry_index)),
                .test_enable (scan_en),
                .gated_clk   (entry_clk[entry_index])
            );

            always @(posedge entry_clk[entry_index] or negedge rst_n) begin
                if (!rst_n) begin
                    value <= 64'd0;
                end else begin
                    value <= in_data;
                end
            end

            assign entry_data[entry_index] = value;
        end
    endgenerate

    // pointers
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_pointer <= 2'd0;
        end else if (in_valid) begin
            write_pointer <= write_pointer + 2'd1;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_pointer <= 2'd0;
        end else if (pop) begin
            read_pointer <= read_pointer + 2'd1;
        end
    end

    // occupancy and ready
    // Ready falls when two words will be held, because two more can still
    // arrive: ready is registered here, and the partition sends on its own
    // registered copy of it.
    wire [2:0] count_next = count + {2'd0, in_valid} - {2'd0, pop};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            count <= 3'd0;
            ready <= 1'b0;
        end else begin
            count <= count_next;
            ready <= (count_next <= 3'd1);
        end
    end

    assign head_valid = (count != 3'd0);
    assign head_data = entry_data[read_pointer];

endmodule
