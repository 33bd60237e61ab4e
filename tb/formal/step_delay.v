module step_delay (
    input      d,
    output reg q
);

    // one register on the solver's step, to hold a clock to one edge every other step
    always @($global_clock) begin
        q <= d;
    end

endmodule
