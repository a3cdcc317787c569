// Block RAM with one write port and one registered read port
module replay_reads_ram #(
    parameter WIDTH = 36,
    parameter ADDR_BITS = 9
) (
    input                      clk,
    input                      write,
    input      [ADDR_BITS-1:0] write_address,
    input      [WIDTH-1:0]     write_data,
    input      [ADDR_BITS-1:0] read_address,
    output reg [WIDTH-1:0]     read_data
);

    reg [WIDTH-1:0] memory [0:(1<<ADDR_BITS)-1];

    always @(posedge clk) begin
        if (write)
            memory[write_address] <= write_data;
        read_data <= memory[read_address];
    end

endmodule
