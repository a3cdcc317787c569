// Compressor A held off its record stream for the overflow cases (define OVERFLOW_HOLD)
`timescale 1ps/1ps
`ifdef OVERFLOW_HOLD
module overflow_hold;

    // host marks: overflow_hold stops the compressor, overflow_release lets it go
    reg requested = 1'b0;
    reg held = 1'b0;

    always @(tb_top.host.tag) begin
        if (tb_top.host.tag == "overflow_hold")
            requested = 1'b1;
        if (tb_top.host.tag == "overflow_release")
            requested = 1'b0;
    end

    // We hold the compressor's record spacing counter rather than the ring
    // write port. Forcing the port's two nets in trace_top stopped ring A for
    // good: after the release no record moved, with the old RTL as with the
    // new. A held counter takes no record start, and once released it counts
    // down to zero as after any record.
    always @(negedge tb_top.dut.core_clk) begin
        if (requested && !held) begin
            force tb_top.dut.compressor_a.spacing = 3'd4;
            held = 1'b1;
            $display("TB overflow_hold: compressor A held at %0t ps", $time);
        end else if (!requested && held) begin
            release tb_top.dut.compressor_a.spacing;
            held = 1'b0;
            $display("TB overflow_hold: compressor A released at %0t ps", $time);
        end
    end

endmodule

bind tb_top overflow_hold overflow_hold_inst ();
`endif
