module mer_reset_sync (
    input  clk,
    input  rst_n_in,
    input  scan_mode,
    output rst_n_out
);

    reg stage1;
    reg stage2;

    always @(posedge clk or negedge rst_n_in) begin
        if (!rst_n_in) begin
            stage1 <= 1'b0;
            stage2 <= 1'b0;
        end else begin
            stage1 <= 1'b1;
            stage2 <= stage1;
        end
    end

    // scan bypass: the tester drives the reset pin directly
    assign rst_n_out = scan_mode ? rst_n_in : stage2;

endmodule
