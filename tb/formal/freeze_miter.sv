module freeze_miter (
    input         clk,
    input         rst_n,
    input         running,
    input  [23:0] adc_pair,
    input  [3:0]  k,
    input  [3:0]  m,
    input  [11:0] level,
    input  [7:0]  holdoff,
    input  [11:0] maxlen,
    input  [11:0] strong_level,
    input  [7:0]  gain
);

    wire [12:0] y0;
    wire [12:0] y1;
    wire        freeze_a;
    wire        freeze_b;
    wire        strong_pair;

    mer_baseline u_reference (
        .clk(clk), .rst_n(rst_n), .running(running), .adc_pair(adc_pair), .k(k), .m(m), .level(level),
        .holdoff(holdoff), .maxlen(maxlen), .strong_level(strong_level), .gain(gain), .y0(y0), .y1(y1),
        .freeze(freeze_a), .strong_pair(strong_pair)
    );

    // the changed freeze unit on the reference's corrected samples
    // While its output equals the reference unit's, the changed baseline follows the reference, so the
    // two units' outputs agreeing in every cycle is enough for the whole baseline.
    mer_freeze_mutant u_mutant (
        .clk(clk), .rst_n(rst_n), .active(u_reference.y_active), .y0(y0), .y1(y1), .level(level),
        .holdoff(holdoff), .maxlen(maxlen), .freeze(freeze_b)
    );

    // compared from the first reset on
    reg reset_seen = 1'b0;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            reset_seen <= 1'b1;
        end else begin
            reset_seen <= reset_seen;
        end
    end

    always @* if (reset_seen) begin
        assert (freeze_a == freeze_b);
    end

    // the corrected samples are zero while the unit is not active, so no sample is over the level
    // then, and a lockout ends in the first inactive cycle as it would with the unit cleared
    always @* if (reset_seen) begin
        if (!u_reference.y_active) begin
            assert (y0 == 13'd0 && y1 == 13'd0);
        end
        assert (u_reference.u_freeze.freeze_flag == u_mutant.freeze_flag);
        assert (u_reference.u_freeze.interval == u_mutant.interval);
        assert (u_reference.u_freeze.hold == u_mutant.hold);
        assert (u_reference.u_freeze.length == u_mutant.length);
        assert (u_reference.u_freeze.lockout == u_mutant.lockout);
    end

endmodule
