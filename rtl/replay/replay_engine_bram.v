// Simple dual-port RAM with a registered read, always in block RAM
module replay_engine_bram #(
    parameter WIDTH = 32,
    parameter ADDR_BITS = 9
) (
    input                      clk,
    input                      write,
    input      [ADDR_BITS-1:0] write_address,
    input      [WIDTH-1:0]     write_data,
    input      [ADDR_BITS-1:0] read_address,
    output reg [WIDTH-1:0]     read_data
);

    // No reader uses a word read in the cycle it is written, so synthesis is
    // told to leave out the bypass that would return the old word.
    (* ram_style = "block", no_rw_check *)
    reg [WIDTH-1:0] memory [0:(1 << ADDR_BITS) - 1];

    always @(posedge clk) begin
        if (write)
            memory[write_address] <= write_data;
        read_data <= memory[read_address];
    end

endmodule
