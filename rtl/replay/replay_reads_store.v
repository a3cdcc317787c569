// Completion store: 120 blocks of 128 DWs in 30 block RAMs, read three
// cycles after the address
module replay_reads_store (
    input             clk,
    input             write,
    input      [13:0] write_address,
    input      [31:0] write_data,
    input      [13:0] read_address,
    output reg [31:0] read_data
);

    // Eight blocks share a bank of two RAMs at 1,024 x 18, which keeps the
    // output multiplexer at 15 inputs where 512 x 36 banks would need 30.
    localparam BANKS = 15;

    wire [31:0] bank_data [0:15];
    reg  [31:0] bank_hold [0:15];
    reg  [3:0]  read_bank;
    reg  [3:0]  hold_bank;

    assign bank_data[15] = 32'd0;

    genvar bank;
    generate
        for (bank = 0; bank < BANKS; bank = bank + 1) begin : banks
            localparam [3:0] INDEX = bank;
            replay_reads_ram #(.WIDTH(32), .ADDR_BITS(10)) ram (
                .clk           (clk),
                .write         (write && write_address[13:10] == INDEX),
                .write_address (write_address[9:0]),
                .write_data    (write_data),
                .read_address  (read_address[9:0]),
                .read_data     (bank_data[bank])
            );
        end
    endgenerate

    // The RAM outputs are slow, so every bank passes a fabric register
    // before the multiplexer.
    integer index;
    always @(posedge clk) begin
        read_bank <= read_address[13:10];
        hold_bank <= read_bank;
        for (index = 0; index < 16; index = index + 1)
            bank_hold[index] <= bank_data[index];
        read_data <= bank_hold[hold_bank];
    end

endmodule
