module mer_config_bank #(
    parameter BYTES = 16
) (
    input                clk,
    input                rst_n,
    input                shift_write,
    input                shift_read,
    input  [7:0]         wdata,
    output [7:0]         tail,
    output [8*BYTES-1:0] value
);

    reg [8*BYTES-1:0] bank;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bank <= {8*BYTES{1'b0}};
        end else if (shift_write) begin
            bank <= {bank[8*BYTES-9:0], wdata};
        end else if (shift_read) begin
            bank <= {bank[8*BYTES-9:0], bank[8*BYTES-1:8*BYTES-8]};
        end
    end

    assign tail = bank[8*BYTES-1:8*BYTES-8];
    assign value = bank;

endmodule
