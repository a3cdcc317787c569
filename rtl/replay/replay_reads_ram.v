// Block RAM with one registered write port and one registered read port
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

    // No user takes the read data of a cycle that writes the same word, so
    // that data is left undefined instead of emulated in fabric.
    (* ram_style = "block", no_rw_check *)
    reg [WIDTH-1:0] memory [0:(1<<ADDR_BITS)-1];

    // A write lands a cycle after it is asked for, which takes the write
    // enable decode off the long routes to the RAM pins.
    reg                 write_1;
    reg [ADDR_BITS-1:0] write_address_1;
    reg [WIDTH-1:0]     write_data_1;

    always @(posedge clk) begin
        write_1 <= write;
        write_address_1 <= write_address;
        write_data_1 <= write_data;
        if (write_1)
            memory[write_address_1] <= write_data_1;
        read_data <= memory[read_address];
    end

endmodule
