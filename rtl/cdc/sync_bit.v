// Two-flop synchronizer for a single level signal
module sync_bit #(
    parameter STAGES = 2,
    parameter INIT   = 1'b0
) (
    input  clk,
    input  rst,
    input  d,
    output q
);

    // The stages start from their configuration value, as the device's do.
    /* verilator lint_off PROCASSINIT */
    (* async_reg = "true" *) reg [STAGES-1:0] stage = {STAGES{INIT}};
    /* verilator lint_on PROCASSINIT */

    always @(posedge clk) begin
        if (rst)
            stage <= {STAGES{1'b0}};
        else
            stage <= {stage[STAGES-2:0], d};
    end

    assign q = stage[STAGES-1];

endmodule
