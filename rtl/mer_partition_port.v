module mer_partition_port #(
    parameter CHANNELS = 2
) (
    input             clk,
    input             rst_n,

    input             launch_start,
    input      [15:0] launch_code,
    input             launch_readback,
    input             launch_readback_channel,
    input             launch_window,
    output reg        shot_start,
    output reg [15:0] shot_code,
    output reg        shot_readback,
    output reg        shot_readback_channel,
    output reg        shot_window,

    input             part_valid,
    input      [63:0] part_data,
    output reg        link_valid,
    output reg [63:0] link_data
);

    // shot broadcast, far end
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            shot_start <= 1'b0;
            shot_code <= 16'd0;
            shot_readback <= 1'b0;
            shot_readback_channel <= 1'b0;
            shot_window <= 1'b0;
        end else begin
            shot_start <= launch_start;
            shot_code <= launch_code;
            shot_readback <= launch_readback;
            shot_readback_channel <= (CHANNELS > 1) & launch_readback_channel;
            shot_window <= launch_window;
        end
    end

    // report input register
    // A partition sends zeros in bits 61:60, and in bit 59 with one channel.
    // Those bits are not registered, so the top holds no flop that only a
    // constant drives.
    wire local_channel;

    assign local_channel = (CHANNELS > 1) & part_data[59];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            link_valid <= 1'b0;
            link_data <= 64'd0;
        end else begin
            link_valid <= part_valid;
            link_data <= {part_data[63:62], 2'b00, local_channel, part_data[58:0]};
        end
    end

endmodule
