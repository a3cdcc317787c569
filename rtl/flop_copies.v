// Copies of one register that synthesis keeps apart, so each can be placed with its own loads
module flop_copies #(
    parameter COPIES = 2
) (
    input               clk,
    input               d,
    output [COPIES-1:0] q
);

    // FD1S3DX instances, because yosys merges identical inferred flops
    // whether or not they carry a keep attribute.
    genvar copy_index;
    generate
        for (copy_index = 0; copy_index < COPIES; copy_index = copy_index + 1) begin : copy
            FD1S3DX #(.GSR("DISABLED")) flop (
                .D(d),
                .CK(clk),
                .CD(1'b0),
                .Q(q[copy_index])
            );
        end
    endgenerate

endmodule
