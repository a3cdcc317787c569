// SPI mode 0 slave that drives the register bus.
//
// SCLK, CS and MOSI are oversampled in core_clk through two-flop
// synchronizers, and every action happens on a detected SCLK rising edge.
// A frame is a command byte and a 16-bit register address, then 32-bit words
// at successive addresses while CS stays low. A read word is preceded by its
// own turnaround byte, and the register is read on the first edge of that
// byte, so a register is read only once the host has started to clock it out.
// MISO changes two to three core_clk cycles after a rising SCLK edge, which
// leaves the host nearly a full SCLK period of setup before the next one.
module spi_regbus (
    input             core_clk,
    input             core_rst,

    input             spi_sclk,
    input             spi_cs_n,
    input             spi_mosi,
    output reg        spi_miso,

    output reg        reg_write,
    output reg        reg_read,
    output reg [13:0] reg_addr,
    output reg [31:0] reg_wdata,
    input      [31:0] reg_rdata
);

    localparam [7:0] COMMAND_WRITE = 8'h02;
    localparam [7:0] COMMAND_READ  = 8'h03;

    localparam [2:0] PHASE_COMMAND    = 3'd0;
    localparam [2:0] PHASE_ADDRESS    = 3'd1;
    localparam [2:0] PHASE_WRITE      = 3'd2;
    localparam [2:0] PHASE_TURNAROUND = 3'd3;
    localparam [2:0] PHASE_READ       = 3'd4;
    localparam [2:0] PHASE_IGNORE     = 3'd5;

    // pin synchronizers
    // These have no reset, so they follow the pins through a reset and the
    // slave can tell at reset release whether a frame is already running.
    wire sclk_sync;
    wire select_sync;
    wire mosi_sync;

    sync_bit sclk_synchronizer (.clk(core_clk), .rst(1'b0), .d(spi_sclk), .q(sclk_sync));
    sync_bit select_synchronizer (.clk(core_clk), .rst(1'b0), .d(!spi_cs_n), .q(select_sync));
    sync_bit mosi_synchronizer (.clk(core_clk), .rst(1'b0), .d(spi_mosi), .q(mosi_sync));

    reg  sclk_last;
    wire rise = sclk_sync && !sclk_last;

    always @(posedge core_clk)
        sclk_last <= sclk_sync;

    // frame state
    reg        armed;
    reg [2:0]  phase;
    reg [4:0]  bit_count;
    reg [31:0] shift_in;
    reg [31:0] shift_out;
    reg        read_command;
    reg [15:0] address;
    reg        read_started;
    reg [6:0]  read_delay;
    reg [31:0] read_data;
    reg        write_strobe;
    reg        read_strobe;
    reg        load_address;
    reg        load_data;

    wire [31:0] word_in = {shift_in[30:0], mosi_sync};
    wire        address_valid = address[15:14] == 2'b00;
    wire        active = armed && select_sync;

    always @(posedge core_clk) begin
        if (core_rst) begin
            armed        <= 1'b0;
            phase        <= PHASE_COMMAND;
            bit_count    <= 5'd0;
            spi_miso     <= 1'b0;
            write_strobe <= 1'b0;
            read_strobe  <= 1'b0;
            read_started <= 1'b0;
            read_delay   <= 7'd0;
            load_address <= 1'b0;
            load_data    <= 1'b0;
            read_command <= 1'b0;
        end else begin
            write_strobe <= 1'b0;
            read_strobe  <= 1'b0;
            read_started <= 1'b0;
            load_address <= 1'b0;
            load_data    <= 1'b0;

            // The register file returns read data five cycles after reg_read
            // and read_data registers it once more, so the word is loaded
            // seven cycles after read_started. Its first bit is sent seven SCLK
            // periods later, which is 700 ns at 10 MHz.
            read_delay <= {read_delay[5:0], read_started};

            // The write address steps one cycle late, after the output stage
            // has taken it. A rising edge is never detected in two cycles in a
            // row, so nothing else changes the address or shift_in meanwhile.
            if (load_data)
                address <= address + 16'd1;

            // A frame that was running when reset ended is ignored until
            // CS goes high.
            if (!select_sync) begin
                armed     <= 1'b1;
                phase     <= PHASE_COMMAND;
                bit_count <= 5'd0;
                spi_miso  <= 1'b0;
            end

            if (active && rise) begin
                bit_count <= bit_count + 5'd1;

                case (phase)
                    PHASE_COMMAND: begin
                        if (bit_count == 5'd7) begin
                            bit_count    <= 5'd0;
                            read_command <= word_in[7:0] == COMMAND_READ;
                            phase <= (word_in[7:0] == COMMAND_READ ||
                                      word_in[7:0] == COMMAND_WRITE) ?
                                     PHASE_ADDRESS : PHASE_IGNORE;
                        end
                    end

                    PHASE_ADDRESS: begin
                        if (bit_count == 5'd15) begin
                            bit_count <= 5'd0;
                            address   <= word_in[15:0];
                            phase     <= read_command ? PHASE_TURNAROUND : PHASE_WRITE;
                        end
                    end

                    PHASE_WRITE: begin
                        if (bit_count == 5'd31) begin
                            write_strobe <= address_valid;
                            load_address <= 1'b1;
                            load_data    <= 1'b1;
                        end
                    end

                    PHASE_TURNAROUND: begin
                        if (bit_count == 5'd0) begin
                            read_started <= 1'b1;
                            read_strobe  <= address_valid;
                            load_address <= 1'b1;
                        end
                        if (bit_count == 5'd7) begin
                            bit_count <= 5'd0;
                            phase     <= PHASE_READ;
                            spi_miso  <= shift_out[31];
                        end
                    end

                    PHASE_READ: begin
                        spi_miso  <= shift_out[30];
                        if (bit_count == 5'd31) begin
                            phase    <= PHASE_TURNAROUND;
                            address  <= address + 16'd1;
                            spi_miso <= 1'b0;
                        end
                    end

                    default: ;
                endcase
            end
        end
    end

    // The read data is registered as it arrives, because the register file's
    // read multiplexer is not placed next to this slave.
    always @(posedge core_clk)
        read_data <= reg_rdata;

    // shift registers
    // These are drawn toward the bus and the register file, so their enables
    // leave out the frame state. MOSI is shifted in on every detected edge,
    // and only the bits that the frame logic counts while the slave is active
    // are ever used. The read word shifts out in the read phase, which ends
    // in the cycle that CS is seen high.
    always @(posedge core_clk) begin
        if (rise)
            shift_in <= word_in;

        if (read_delay[6])
            shift_out <= address_valid ? read_data : 32'd0;
        if (rise && phase == PHASE_READ)
            shift_out <= {shift_out[30:0], 1'b0};
    end

    // bus output stage
    // The address and write data are taken from the frame registers one
    // cycle after the edge that completes them, with enables that come
    // straight from flip-flops. These flops can then be placed toward the bus
    // copies of the top level while the frame logic stays compact, and the
    // outputs still change in the same cycle as the strobes.
    always @(posedge core_clk) begin
        if (core_rst) begin
            reg_write <= 1'b0;
            reg_read  <= 1'b0;
        end else begin
            reg_write <= write_strobe;
            reg_read  <= read_strobe;
        end
        if (load_address)
            reg_addr <= address[13:0];
        if (load_data)
            reg_wdata <= shift_in;
    end

endmodule
