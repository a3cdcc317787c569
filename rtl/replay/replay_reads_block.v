// One DP16KD written on port A and read on port B through the block's output
// register, two cycles after the address
module replay_reads_block #(
    parameter WIDTH = 18
) (
    input              clk,
    input              write,
    input  [13:0]      write_address,
    input  [WIDTH-1:0] write_data,
    input  [13:0]      read_address,
    output [WIDTH-1:0] read_data
);

    // The word address sits in the high pins, above as many low pins as
    // the width takes (one for 2 bits up to five for 36).
    localparam SHIFT = WIDTH == 36 ? 5 : WIDTH == 18 ? 4 : WIDTH == 9 ? 3 : WIDTH == 4 ? 2 : WIDTH == 2 ? 1 : 0;

`ifdef SYNTHESIS
    localparam WIDE = WIDTH == 36;

    // yosys leaves the output register of an inferred RAM off, so the block
    // is placed here. At width 18 the two low pins of port A are the byte
    // enables, and at width 36 (the pseudo dual-port mode) the four low
    // pins, which then also carry the write enable.
    wire [13:0] pins_a = WIDE ? {write_address[13:4], {4{write}}} :
                         WIDTH == 18 ? {write_address[13:2], 2'b11} : write_address;
    wire [13:0] pins_b = WIDE ? {read_address[13:5], 5'd0} :
                         WIDTH == 18 ? {read_address[13:2], 2'b00} : read_address;
    wire [35:0] data_in = {{36{1'b0}}, write_data};
    wire [17:0] data_out_a;
    wire [17:0] data_out_b;
    wire [35:0] data_out = WIDE ? {data_out_b, data_out_a} : {18'd0, data_out_b};
    wire [17:0] data_in_b = WIDE ? data_in[35:18] : 18'd0;

    assign read_data = data_out[WIDTH-1:0];

    // REGMODE_A is set too, because the 36-bit read leaves on both ports'
    // data pins.
    DP16KD #(
        .DATA_WIDTH_A (WIDTH),
        .DATA_WIDTH_B (WIDTH),
        .REGMODE_A    (WIDE ? "OUTREG" : "NOREG"),
        .REGMODE_B    ("OUTREG"),
        .WRITEMODE_A  ("NORMAL"),
        .WRITEMODE_B  ("NORMAL"),
        .RESETMODE    ("SYNC"),
        .CSDECODE_A   ("0b000"),
        .CSDECODE_B   ("0b000"),
        .GSR          ("DISABLED")
    ) ram (
        .CLKA (clk), .CEA (1'b1), .OCEA (1'b1), .WEA (WIDE ? 1'b1 : write), .RSTA (1'b0),
        .CSA0 (1'b0), .CSA1 (1'b0), .CSA2 (1'b0),
        .ADA0  (pins_a[0]),  .ADA1  (pins_a[1]),  .ADA2  (pins_a[2]),  .ADA3  (pins_a[3]),
        .ADA4  (pins_a[4]),  .ADA5  (pins_a[5]),  .ADA6  (pins_a[6]),  .ADA7  (pins_a[7]),
        .ADA8  (pins_a[8]),  .ADA9  (pins_a[9]),  .ADA10 (pins_a[10]), .ADA11 (pins_a[11]),
        .ADA12 (pins_a[12]), .ADA13 (pins_a[13]),
        .DIA0 (data_in[0]),  .DIA1 (data_in[1]),  .DIA2 (data_in[2]),
        .DIA3 (data_in[3]),  .DIA4 (data_in[4]),  .DIA5 (data_in[5]),
        .DIA6 (data_in[6]),  .DIA7 (data_in[7]),  .DIA8 (data_in[8]),
        .DIA9 (data_in[9]),  .DIA10 (data_in[10]),  .DIA11 (data_in[11]),
        .DIA12 (data_in[12]),  .DIA13 (data_in[13]),  .DIA14 (data_in[14]),
        .DIA15 (data_in[15]),  .DIA16 (data_in[16]),  .DIA17 (data_in[17]),

        .CLKB (clk), .CEB (1'b1), .OCEB (1'b1), .WEB (1'b0), .RSTB (1'b0),
        .CSB0 (1'b0), .CSB1 (1'b0), .CSB2 (1'b0),
        .ADB0  (pins_b[0]),  .ADB1  (pins_b[1]),  .ADB2  (pins_b[2]),  .ADB3  (pins_b[3]),
        .ADB4  (pins_b[4]),  .ADB5  (pins_b[5]),  .ADB6  (pins_b[6]),  .ADB7  (pins_b[7]),
        .ADB8  (pins_b[8]),  .ADB9  (pins_b[9]),  .ADB10 (pins_b[10]), .ADB11 (pins_b[11]),
        .ADB12 (pins_b[12]), .ADB13 (pins_b[13]),
        .DIB0  (data_in_b[0]),  .DIB1  (data_in_b[1]),  .DIB2  (data_in_b[2]),
        .DIB3  (data_in_b[3]),  .DIB4  (data_in_b[4]),  .DIB5  (data_in_b[5]),
        .DIB6  (data_in_b[6]),  .DIB7  (data_in_b[7]),  .DIB8  (data_in_b[8]),
        .DIB9  (data_in_b[9]),  .DIB10 (data_in_b[10]), .DIB11 (data_in_b[11]),
        .DIB12 (data_in_b[12]), .DIB13 (data_in_b[13]), .DIB14 (data_in_b[14]),
        .DIB15 (data_in_b[15]), .DIB16 (data_in_b[16]), .DIB17 (data_in_b[17]),
        .DOA0 (data_out_a[0]),  .DOA1 (data_out_a[1]),  .DOA2 (data_out_a[2]),
        .DOA3 (data_out_a[3]),  .DOA4 (data_out_a[4]),  .DOA5 (data_out_a[5]),
        .DOA6 (data_out_a[6]),  .DOA7 (data_out_a[7]),  .DOA8 (data_out_a[8]),
        .DOA9 (data_out_a[9]),  .DOA10 (data_out_a[10]),  .DOA11 (data_out_a[11]),
        .DOA12 (data_out_a[12]),  .DOA13 (data_out_a[13]),  .DOA14 (data_out_a[14]),
        .DOA15 (data_out_a[15]),  .DOA16 (data_out_a[16]),  .DOA17 (data_out_a[17]),
        .DOB0 (data_out_b[0]),  .DOB1 (data_out_b[1]),  .DOB2 (data_out_b[2]),
        .DOB3 (data_out_b[3]),  .DOB4 (data_out_b[4]),  .DOB5 (data_out_b[5]),
        .DOB6 (data_out_b[6]),  .DOB7 (data_out_b[7]),  .DOB8 (data_out_b[8]),
        .DOB9 (data_out_b[9]),  .DOB10 (data_out_b[10]),  .DOB11 (data_out_b[11]),
        .DOB12 (data_out_b[12]),  .DOB13 (data_out_b[13]),  .DOB14 (data_out_b[14]),
        .DOB15 (data_out_b[15]),  .DOB16 (data_out_b[16]),  .DOB17 (data_out_b[17])
    );
`else
    reg [WIDTH-1:0] memory [0:(16384>>SHIFT)-1];
    reg [WIDTH-1:0] latch;
    reg [WIDTH-1:0] register;

    always @(posedge clk) begin
        if (write)
            memory[write_address[13:SHIFT]] <= write_data;
        latch <= memory[read_address[13:SHIFT]];
        register <= latch;
    end

    assign read_data = register;

    // the low pins are not used here
    /* verilator lint_off UNUSEDSIGNAL */
    wire unused = &{write_address, read_address};
    /* verilator lint_on UNUSEDSIGNAL */
`endif

endmodule
