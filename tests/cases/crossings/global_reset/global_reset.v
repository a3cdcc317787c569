// A reset synchronizer on a global net, as the image's core reset, for the crossing check's test.
module global_reset (
    input      clk_a,
    input      clk_b,
    input      reset_in,
    input      count_in,
    output reg count_top,
    output reg reset_seen,
    output     reset_out_n
);

    // reset synchronizer onto a DCCA
    (* async_reg = "true" *) reg [1:0] reset_sync = 2'b11;
    wire reset_global;

    always @(posedge clk_a)
        reset_sync <= {reset_sync[0], reset_in};

    DCCA reset_buffer (.CLKI(reset_sync[1]), .CE(1'b1), .CLKO(reset_global));

    // loads in its own domain, as reset and as data
    reg [7:0] count;

    always @(posedge clk_a) begin
        if (reset_global)
            count <= 8'd0;
        else
            count <= count + {7'd0, count_in};
        count_top <= count[7] & ~reset_global;
    end

    // loads in another domain and at a pin
    always @(posedge clk_b)
        reset_seen <= reset_global;

    assign reset_out_n = ~reset_global;

endmodule
