// Copies of one register that synthesis keeps apart, so each can be placed with its own loads
module flop_copies #(
    parameter COPIES = 2,
    parameter INIT   = 1'b0
) (
    input               clk,
    input               d,
    output [COPIES-1:0] q
);

    // FD1S3DX and FD1S3BX instances, because yosys merges identical inferred
    // flops whether or not they carry a keep attribute. Each starts from INIT.
    genvar copy_index;
    generate
        for (copy_index = 0; copy_index < COPIES; copy_index = copy_index + 1) begin : copy
            if (INIT) begin : set
                FD1S3BX #(.GSR("DISABLED")) flop (
                    .D(d),
                    .CK(clk),
                    .PD(1'b0),
                    .Q(q[copy_index])
                );
            end else begin : clear
                FD1S3DX #(.GSR("DISABLED")) flop (
                    .D(d),
                    .CK(clk),
                    .CD(1'b0),
                    .Q(q[copy_index])
                );
            end
        end
    endgenerate

endmodule
