// Block RAM with one registered write port and one registered read port
module replay_reads_ram #(
    parameter WIDTH = 36,
    parameter ADDR_BITS = 9,
    // 1: read through the blocks' own output registers, two cycles after the
    // address, in blocks of 18 bits and up to 1,024 words (WIDTH a multiple of
    // 18), or of 9 bits and 2,048 words
    // 2: the same in blocks of 36 bits and up to 512 words, any WIDTH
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
        if (OUTPUT_REGISTER == 2) begin : wide
            localparam BLOCKS = (WIDTH + 35) / 36;
            wire [13:0] block_write_address = {{(14 - ADDR_BITS){1'b0}}, write_address_1} << 5;
            wire [13:0] block_read_address = {{(14 - ADDR_BITS){1'b0}}, read_address} << 5;
            wire [36*BLOCKS-1:0] data_in;
            // the pad bits above WIDTH are left unused
            /* verilator lint_off UNUSEDSIGNAL */
            wire [36*BLOCKS-1:0] data_out;
            /* verilator lint_on UNUSEDSIGNAL */

            assign data_in[WIDTH-1:0] = write_data_1;
            if (36 * BLOCKS > WIDTH) begin : pad
                assign data_in[36*BLOCKS-1:WIDTH] = {(36 * BLOCKS - WIDTH){1'b0}};
            end

            genvar part;
            for (part = 0; part < BLOCKS; part = part + 1) begin : block
                replay_reads_block #(.WIDTH(36)) ram (
                    .clk           (clk),
                    .write         (write_1),
                    .write_address (block_write_address),
                    .write_data    (data_in[36*part +: 36]),
                    .read_address  (block_read_address),
                    .read_data     (data_out[36*part +: 36])
                );
            end

            assign read_data = data_out[WIDTH-1:0];
        end else if (OUTPUT_REGISTER) begin : registered
            // The output register replaces a fabric register behind the RAM,
            // so the RAM's clock to output no longer limits its placement.
            localparam PART = ADDR_BITS > 10 ? 9 : 18;
            wire [13:0] block_write_address = {{(14 - ADDR_BITS){1'b0}}, write_address_1} << (PART == 9 ? 3 : 4);
            wire [13:0] block_read_address = {{(14 - ADDR_BITS){1'b0}}, read_address} << (PART == 9 ? 3 : 4);
            genvar part;
            for (part = 0; part < WIDTH / PART; part = part + 1) begin : block
                replay_reads_block #(.WIDTH(PART)) ram (
                    .clk           (clk),
                    .write         (write_1),
                    .write_address (block_write_address),
                    .write_data    (write_data_1[PART*part +: PART]),
                    .read_address  (block_read_address),
                    .read_data     (read_data[PART*part +: PART])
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
