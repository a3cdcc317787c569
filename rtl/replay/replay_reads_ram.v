// Block RAM with one registered write port and one registered read port
module replay_reads_ram #(
    parameter WIDTH = 36,
    parameter ADDR_BITS = 9,
    // 1: read through the blocks' own output registers, two cycles after the
    // address, in blocks of 18 bits and up to 512 words (WIDTH a multiple of 18)
    parameter OUTPUT_REGISTER = 0
) (
    input                      clk,
    input                      write,
    input      [ADDR_BITS-1:0] write_address,
    input      [WIDTH-1:0]     write_data,
    input      [ADDR_BITS-1:0] read_address,
    output     [WIDTH-1:0]     read_data
);

    // A write lands a cycle after it is asked for, which takes the write
    // enable decode off the long routes to the RAM pins.
    reg                 write_1;
    reg [ADDR_BITS-1:0] write_address_1;
    reg [WIDTH-1:0]     write_data_1;

    always @(posedge clk) begin
        write_1 <= write;
        write_address_1 <= write_address;
        write_data_1 <= write_data;
    end

    generate
        if (OUTPUT_REGISTER) begin : registered
            // The output register replaces a fabric register behind the RAM,
            // so the RAM's clock to output no longer limits its placement.
            genvar part;
            for (part = 0; part < WIDTH / 18; part = part + 1) begin : block
                replay_reads_block #(.WIDTH(18)) ram (
                    .clk           (clk),
                    .write         (write_1),
                    .write_address ({{(10 - ADDR_BITS){1'b0}}, write_address_1, 4'd0}),
                    .write_data    (write_data_1[18*part +: 18]),
                    .read_address  ({{(10 - ADDR_BITS){1'b0}}, read_address, 4'd0}),
                    .read_data     (read_data[18*part +: 18])
                );
            end
        end else begin : latched
            // No user takes the read data of a cycle that writes the same word, so
            // that data is left undefined instead of emulated in fabric.
            (* ram_style = "block", no_rw_check *)
            reg [WIDTH-1:0] memory [0:(1<<ADDR_BITS)-1];
            reg [WIDTH-1:0] latch;

            always @(posedge clk) begin
                if (write_1)
                    memory[write_address_1] <= write_data_1;
                latch <= memory[read_address];
            end

            assign read_data = latch;
        end
    endgenerate

endmodule
