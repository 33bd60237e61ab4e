module mer_shot_input #(
    parameter CHANNELS = 2
) (
    input                     clk,
    input                     rst_n,
    input                     shot_start,
    input      [15:0]         shot_code,
    input                     shot_readback,
    input                     shot_readback_channel,
    input                     shot_window,
    output reg                start,
    output reg [15:0]         code,
    output reg                window_start,
    output     [CHANNELS-1:0] readback
);

    reg                readback_shot;
    reg                readback_channel;
    reg [CHANNELS-1:0] readback_held;

    // port registers
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            start <= 1'b0;
            code <= 16'd0;
            readback_shot <= 1'b0;
            readback_channel <= 1'b0;
            window_start <= 1'b0;
        end else begin
            start <= shot_start;
            code <= shot_code;
            readback_shot <= shot_readback;
            readback_channel <= shot_readback_channel;
            window_start <= shot_window;
        end
    end

    // readback level per channel, from shot start to the next
    genvar channel_index;
    generate
        for (channel_index = 0; channel_index < CHANNELS; channel_index = channel_index + 1) begin : g_readback
            assign readback[channel_index] = start ? (readback_shot & (readback_channel == channel_index)) : readback_held[channel_index];

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    readback_held[channel_index] <= 1'b0;
                end else begin
                    readback_held[channel_index] <= readback[channel_index];
                end
            end
        end
    endgenerate

endmodule
