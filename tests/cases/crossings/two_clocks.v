// Two clock domains with the kinds of crossing that the image has, for the crossing check's test.
module two_clocks (
    input        clk_a,
    input        clk_b,
    input        async_in,
    input  [3:0] data_in,
    output       pin_out,
    output [3:0] data_out
);

    // toggle and synchronizer
    reg toggle = 1'b0;
    reg sync_first = 1'b0;
    reg sync_second = 1'b0;

    always @(posedge clk_a)
        toggle <= toggle ^ data_in[0];

    always @(posedge clk_b) begin
        sync_first <= toggle;
        sync_second <= sync_first;
    end

    // bus through logic
    reg [3:0] bus_a = 4'd0;
    reg [3:0] bus_b = 4'd0;

    always @(posedge clk_a)
        bus_a <= data_in;

    always @(posedge clk_b)
        bus_b <= bus_a ^ {sync_second, sync_second, bus_b[1:0]};

    // pin into a synchronizer
    reg pin_first = 1'b0;
    reg pin_second = 1'b0;

    always @(posedge clk_b) begin
        pin_first <= async_in;
        pin_second <= pin_first;
    end

    // LUT RAM written in one domain and read in the other
    reg [3:0] memory [0:15];
    reg [3:0] write_address = 4'd0;
    reg [3:0] read_address = 4'd0;
    reg [3:0] read_data = 4'd0;

    always @(posedge clk_a) begin
        memory[write_address] <= data_in;
        write_address <= write_address + 4'd1;
    end

    always @(posedge clk_b) begin
        read_address <= read_address + 4'd1;
        read_data <= memory[read_address];
    end

    assign pin_out = pin_second;
    assign data_out = bus_b ^ read_data;

endmodule
