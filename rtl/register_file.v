// Register blocks 0, 1, 2, 5, 6, 7, 8 and 9 of the register bus.
//
// Settings for the receivers, ring writers, ring manager host port and ring
// checkers live here as plain registers, and every status input is already in
// core_clk. A write is decoded into registered one-hot selects in its first
// cycle and carried out in the next. A read is decoded the same way from a copy
// of the address kept by each source unit's group of words, the group picks
// its word from the selects alone into a register of its own, and the next
// cycle merges the groups and the decoders' and replay's data. Capture and
// check starts are refused when the region does not fit the SRAM or overlaps
// a region that is already active.
module register_file #(
    parameter [31:0] BUILD_COMMIT = 32'd0,
    parameter        BUILD_MODIFIED = 0
) (
    input              core_clk,
    input              core_rst,

    input              reg_write,
    input              reg_read,
    input      [13:0]  reg_addr,
    input      [31:0]  reg_wdata,
    output reg [31:0]  reg_rdata,
    output             decoder_a_select,
    output             decoder_b_select,
    input      [31:0]  decoder_a_rdata,
    input      [31:0]  decoder_b_rdata,
    output             replay_select,
    input      [31:0]  replay_rdata,
    input              replay_request,
    output             replay_active,
    output             replay_refused,

    input              pll_locked,
    input      [47:0]  time_now,
    output reg         time_load,
    output reg [47:0]  time_load_value,
    output reg [4:0]   test_reset,
    input              mismatch_log_not_empty,
    output reg         irq_n,

    output     [34:0]  link_a_delays,
    output reg         link_a_relock,
    output reg         link_a_scan_start,
    input      [7:0]   link_a_status,
    input      [223:0] link_a_counters,
    input      [639:0] link_a_scan_map,
    output     [34:0]  link_b_delays,
    output reg         link_b_relock,
    output reg         link_b_scan_start,
    input      [7:0]   link_b_status,
    input      [223:0] link_b_counters,
    input      [639:0] link_b_scan_map,

    output             capture_a_run,
    output             capture_a_overwrite,
    output     [10:0]  ring_a_base,
    output     [11:0]  ring_a_blocks,
    input              writer_a_running,
    input              writer_a_full,
    input      [159:0] writer_a_counters,
    output             capture_b_run,
    output             capture_b_overwrite,
    output     [10:0]  ring_b_base,
    output     [11:0]  ring_b_blocks,
    input              writer_b_running,
    input              writer_b_full,
    input      [159:0] writer_b_counters,

    output reg         host_req_valid,
    input              host_req_ready,
    output reg         host_write,
    output reg [20:0]  host_addr,
    output reg [63:0]  host_wdata,
    input              host_done,
    input      [63:0]  host_rdata,
    input      [2:0]   host_error,
    input      [31:0]  ecc_corrected,
    input      [31:0]  ecc_uncorrectable,
    input      [20:0]  ecc_last_addr,
    input              sram_in_reset,

    output             check_a_run,
    output     [10:0]  check_a_base,
    output     [11:0]  check_a_blocks,
    output     [11:0]  check_a_start_block,
    output     [31:0]  check_a_block_limit,
    input      [3:0]   check_a_status,
    input      [127:0] check_a_counters,
    output             check_b_run,
    output     [10:0]  check_b_base,
    output     [11:0]  check_b_blocks,
    output     [11:0]  check_b_start_block,
    output     [31:0]  check_b_block_limit,
    input      [3:0]   check_b_status,
    input      [127:0] check_b_counters,

    input      [127:0] emu_link_check
);

    localparam [31:0] IDENTIFIER = 32'h50435452;
    localparam [7:0]  FORMAT_VERSION = 8'd1;

    // The edge clock reaches the IDDRX2F 275 ps after data through a DELAYF
    // at tap 0, so every pair locks at 11 taps until the host writes others.
    localparam [6:0]  DEFAULT_DELAY = 7'd11;

    wire [3:0] block = reg_addr[13:10];

    assign decoder_a_select = block == 4'd3;
    assign decoder_b_select = block == 4'd4;
    assign replay_select = block == 4'd10;

    // settings
    reg [5:0]  control;
    reg [6:0]  delay_a [0:4];
    reg [6:0]  delay_b [0:4];
    reg [10:0] region_base [0:3];
    reg [11:0] region_blocks [0:3];
    reg [11:0] check_start [0:1];
    reg [31:0] check_limit [0:1];
    reg [5:0]  irq_enable;
    reg [15:0] time_high_latch;
    reg [3:0]  test_reset_timer;

    assign link_a_delays = {delay_a[4], delay_a[3], delay_a[2], delay_a[1], delay_a[0]};
    assign link_b_delays = {delay_b[4], delay_b[3], delay_b[2], delay_b[1], delay_b[0]};
    assign ring_a_base = region_base[0];
    assign ring_b_base = region_base[1];
    assign check_a_base = region_base[2];
    assign check_b_base = region_base[3];
    assign ring_a_blocks = region_blocks[0];
    assign ring_b_blocks = region_blocks[1];
    assign check_a_blocks = region_blocks[2];
    assign check_b_blocks = region_blocks[3];
    assign check_a_start_block = check_start[0];
    assign check_b_start_block = check_start[1];
    assign check_a_block_limit = check_limit[0];
    assign check_b_block_limit = check_limit[1];
    assign capture_a_overwrite = control[2];
    assign capture_b_overwrite = control[3];

    // bus decode
    // The SPI slave samples the read data five cycles after its strobe, one
    // of which is the bus register in the top level. A write is decoded into
    // registered selects in its first cycle here and carried out in the
    // second. A read copies the address in its first cycle, decodes it into
    // registered selects in the second and picks the word from them in the
    // third, so no address decode reaches a multiplexer or an enable. The
    // side effects of reads take effect in the third cycle. An SPI word takes
    // 32 SCLK periods, so the next access is hundreds of cycles away.
    localparam READ_WORDS = 123;
    localparam WORD_LINK_A = 11;
    localparam WORD_LINK_B = 44;
    localparam WORD_WRITER_A = 77;
    localparam WORD_WRITER_B = 84;
    localparam WORD_HOST = 91;
    localparam WORD_STREAM = 100;
    localparam WORD_CHECK_A = 101;
    localparam WORD_CHECK_B = 110;
    localparam WORD_EMU = 119;

    function [13:0] read_address;
        input integer number;
        integer offset;
        /* verilator lint_off UNUSEDSIGNAL */
        integer address;
        /* verilator lint_on UNUSEDSIGNAL */
        begin
            address = 32'h3FFF;
            if (number < WORD_LINK_A) begin
                case (number)
                    0, 1, 2, 3: address = number;
                    4, 5, 6: address = number + 1;
                    7: address = 32'h009;
                    8: address = 32'h00A;
                    9: address = 32'h00B;
                    default: address = 32'h00C;
                endcase
            end else if (number < WORD_WRITER_A) begin
                offset = (number - WORD_LINK_A) % 33;
                address = (number < WORD_LINK_B ? 32'h400 : 32'h800) +
                          (offset < 5 ? offset : offset == 5 ? 32'h009
                           : offset < 13 ? 32'h010 + offset - 6 : 32'h040 + offset - 13);
            end else if (number < WORD_HOST) begin
                offset = (number - WORD_WRITER_A) % 7;
                address = (number < WORD_WRITER_B ? 32'h1400 : 32'h1800) + offset;
            end else if (number < WORD_STREAM) begin
                offset = number - WORD_HOST;
                address = 32'h1C00 + (offset < 3 ? offset : offset < 6 ? offset + 1 : offset + 2);
            end else if (number >= WORD_CHECK_A && number < WORD_EMU) begin
                offset = (number - WORD_CHECK_A) % 9;
                address = (number < WORD_CHECK_B ? 32'h2000 : 32'h2400) + offset;
            end else if (number >= WORD_EMU) begin
                address = 32'h2C00 + number - WORD_EMU;
            end
            read_address = address[13:0];
        end
    endfunction

    reg [READ_WORDS-1:0] read_pick;
    reg                  write_control;
    reg                  write_test_reset;
    reg                  write_time_low;
    reg                  write_time_high;
    reg                  write_irq_enable;
    reg [4:0]            write_delay_a;
    reg [4:0]            write_delay_b;
    reg                  write_link_a_command;
    reg                  write_link_b_command;
    reg [3:0]            write_base;
    reg [3:0]            write_blocks;
    reg [1:0]            write_check_start;
    reg [1:0]            write_check_limit;
    reg                  write_host_addr;
    reg                  write_host_data_low;
    reg                  write_host_data_high;
    reg                  write_host_control;
    reg                  write_host_read;
    reg                  write_host_write;
    reg [31:0]           write_value;

    // read groups
    // The read words are grouped by the unit they come from. Each group
    // decodes its selects from its own copy of the bus address, and its
    // AND-OR over them is registered on its own, so the placer can put the
    // group by its unit and only 32 bits of each group cross the die.
    localparam READ_GROUPS = 9;

    function integer group_start;
        input integer group;
        begin
            case (group)
                0: group_start = 0;
                1: group_start = WORD_LINK_A;
                2: group_start = WORD_LINK_B;
                3: group_start = WORD_WRITER_A;
                4: group_start = WORD_WRITER_B;
                5: group_start = WORD_HOST;
                6: group_start = WORD_CHECK_A;
                7: group_start = WORD_CHECK_B;
                8: group_start = WORD_EMU;
                default: group_start = READ_WORDS;
            endcase
        end
    endfunction

    reg [READ_GROUPS-1:0]    group_read;
    reg [14*READ_GROUPS-1:0] group_address;
    genvar group;
    genvar read_number;

    generate
        for (group = 0; group < READ_GROUPS; group = group + 1) begin : select
            localparam FIRST = group_start(group);
            localparam LAST = group_start(group + 1);
            wire [13:0] address = group_address[14*group +: 14];

            // The copies are identical, so yosys must be kept from merging
            // them.
            (* keep *)
            always @(posedge core_clk) begin
                group_read[group] <= reg_read && !core_rst;
                group_address[14*group +: 14] <= reg_addr;
            end

            for (read_number = FIRST; read_number < LAST; read_number = read_number + 1) begin : pick
                if (read_number == WORD_STREAM) begin : stream
                    always @(posedge core_clk)
                        read_pick[read_number] <= !core_rst && group_read[group] &&
                                                  address[13:10] == 4'd7 && address[9:8] == 2'b01;
                end else begin : word
                    always @(posedge core_clk)
                        read_pick[read_number] <= !core_rst && group_read[group] &&
                                                  address == read_address(read_number);
                end
            end
        end
    endgenerate

    integer write_number;
    always @(posedge core_clk) begin
        write_value <= reg_wdata;
        if (core_rst || !reg_write) begin
            write_control <= 1'b0;
            write_test_reset <= 1'b0;
            write_time_low <= 1'b0;
            write_time_high <= 1'b0;
            write_irq_enable <= 1'b0;
            write_delay_a <= 5'd0;
            write_delay_b <= 5'd0;
            write_link_a_command <= 1'b0;
            write_link_b_command <= 1'b0;
            write_base <= 4'd0;
            write_blocks <= 4'd0;
            write_check_start <= 2'd0;
            write_check_limit <= 2'd0;
            write_host_addr <= 1'b0;
            write_host_data_low <= 1'b0;
            write_host_data_high <= 1'b0;
            write_host_control <= 1'b0;
            write_host_read <= 1'b0;
            write_host_write <= 1'b0;
        end else begin
            write_control <= reg_addr == 14'h0002;
            write_test_reset <= reg_addr == 14'h0004;
            write_time_low <= reg_addr == 14'h0007;
            write_time_high <= reg_addr == 14'h0008;
            write_irq_enable <= reg_addr == 14'h000A;
            for (write_number = 0; write_number < 5; write_number = write_number + 1) begin
                write_delay_a[write_number] <= reg_addr == 14'h0400 + write_number[13:0];
                write_delay_b[write_number] <= reg_addr == 14'h0800 + write_number[13:0];
            end
            write_link_a_command <= reg_addr == 14'h0408;
            write_link_b_command <= reg_addr == 14'h0808;
            write_base <= {reg_addr == 14'h2400, reg_addr == 14'h2000,
                           reg_addr == 14'h1800, reg_addr == 14'h1400};
            write_blocks <= {reg_addr == 14'h2401, reg_addr == 14'h2001,
                             reg_addr == 14'h1801, reg_addr == 14'h1401};
            write_check_start <= {reg_addr == 14'h2402, reg_addr == 14'h2002};
            write_check_limit <= {reg_addr == 14'h2403, reg_addr == 14'h2003};
            write_host_addr <= reg_addr == 14'h1C00;
            write_host_data_low <= reg_addr == 14'h1C01;
            write_host_data_high <= reg_addr == 14'h1C02;
            write_host_control <= reg_addr == 14'h1C03;
            write_host_read <= reg_addr == 14'h1C03 && reg_wdata[0];
            write_host_write <= reg_addr == 14'h1C03 && reg_wdata[1];
        end
    end

    // region admission
    // Region r is 0 and 1 for the ring writers, 2 and 3 for the checkers. A
    // start is admitted on the rising edge of its run bit and holds until the
    // bit is cleared, so later edits of another region cannot stop it.
    reg  [3:0] admitted;
    reg  [3:0] refused;
    // A replay run reads both checker regions, so it asks for both.
    wire [3:0] requested = {control[5] | replay_request, control[4] | replay_request,
                            control[1], control[0]};
    reg  [3:0] requested_last;
    wire [3:0] starting = requested & ~requested_last;

    // A region stays active until its unit has stopped, because a ring writer
    // still finishes its record and end event after the run bit is cleared.
    wire [3:0] active = admitted |
                        {check_b_status[0], check_a_status[0], writer_b_running, writer_a_running};

    assign capture_a_run = admitted[0];
    assign capture_b_run = admitted[1];
    assign check_a_run = admitted[2];
    assign replay_active = replay_request && admitted[2] && admitted[3];
    assign replay_refused = replay_request && (refused[2] || refused[3]);
    assign check_b_run = admitted[3];

    function overlap;
        input [10:0] base_one;
        input [11:0] blocks_one;
        input [10:0] base_two;
        input [11:0] blocks_two;
        begin
            overlap = ({1'b0, base_one} < {1'b0, base_two} + blocks_two) &&
                      ({1'b0, base_two} < {1'b0, base_one} + blocks_one);
        end
    endfunction

    function region_fits;
        input [10:0] base;
        input [11:0] blocks;
        begin
            region_fits = blocks != 12'd0 && {1'b0, base} + blocks <= 13'd2048;
        end
    endfunction

    // The compares are registered. A region register changes only in an SPI
    // write, which ends microseconds before the write that starts a region.
    reg [3:0]  fits;
    reg [15:0] overlaps;
    integer region, other, admit_region, reset_region, pair_one, pair_two;

    always @(posedge core_clk) begin
        for (pair_one = 0; pair_one < 4; pair_one = pair_one + 1) begin
            fits[pair_one] <= region_fits(region_base[pair_one], region_blocks[pair_one]);
            for (pair_two = 0; pair_two < 4; pair_two = pair_two + 1)
                overlaps[4*pair_one + pair_two] <= pair_two != pair_one &&
                                                   overlap(region_base[pair_one], region_blocks[pair_one],
                                                           region_base[pair_two], region_blocks[pair_two]);
        end
    end

    // Starts in one write are taken in region order, so of two overlapping
    // regions the lower-numbered one is admitted.
    reg [3:0] conflict;
    always @(*) begin
        for (region = 0; region < 4; region = region + 1) begin
            conflict[region] = !fits[region];
            for (other = 0; other < 4; other = other + 1)
                if ((active[other] || (other < region && starting[other])) && overlaps[4*region + other])
                    conflict[region] = 1'b1;
        end
    end

    always @(posedge core_clk) begin
        if (core_rst) begin
            admitted <= 4'd0;
            refused <= 4'd0;
            requested_last <= 4'd0;
        end else begin
            requested_last <= requested;
            for (admit_region = 0; admit_region < 4; admit_region = admit_region + 1) begin
                if (!requested[admit_region]) begin
                    admitted[admit_region] <= 1'b0;
                end else if (!requested_last[admit_region]) begin
                    admitted[admit_region] <= !conflict[admit_region];
                    refused[admit_region] <= conflict[admit_region];
                end
            end
        end
    end

    // host SRAM access
    reg        host_busy;
    reg        host_valid;
    reg [2:0]  host_status;
    reg [63:0] host_data;
    reg        host_increment;
    reg        stream_high;
    reg        stream_underrun;

    // The read and write posts are decoded with the address, because the
    // host access registers sit by the ring manager, far from write_value.
    wire post_read = write_host_read;
    wire post_write = write_host_write;
    wire stream_read = read_pick[WORD_STREAM];
    wire stream_next = (stream_read && stream_high) || read_pick[WORD_HOST + 5];

    always @(posedge core_clk) begin
        if (core_rst) begin
            host_req_valid <= 1'b0;
            host_write <= 1'b0;
            host_addr <= 21'd0;
            host_wdata <= 64'd0;
            host_busy <= 1'b0;
            host_valid <= 1'b0;
            host_status <= 3'd0;
            host_data <= 64'd0;
            host_increment <= 1'b0;
            stream_high <= 1'b0;
            stream_underrun <= 1'b0;
        end else begin
            if (host_req_valid && host_req_ready)
                host_req_valid <= 1'b0;

            if (host_done) begin
                host_busy <= 1'b0;
                host_status <= host_error;
                if (!host_write) begin
                    host_data <= host_rdata;
                    host_valid <= !host_error[2];
                end
            end

            if (stream_read) begin
                stream_high <= !stream_high;
                if (!host_valid || host_busy)
                    stream_underrun <= 1'b1;
            end

            if (write_host_addr)
                host_addr <= write_value[20:0];
            if (write_host_data_low)
                host_wdata[31:0] <= write_value;
            if (write_host_data_high)
                host_wdata[63:32] <= write_value;
            if (write_host_control) begin
                host_increment <= write_value[2];
                stream_high <= 1'b0;
                stream_underrun <= 1'b0;
            end

            if ((post_read || post_write) && !host_busy) begin
                host_req_valid <= 1'b1;
                host_write <= post_write;
                host_busy <= 1'b1;
                host_valid <= 1'b0;
                host_status <= 3'd0;
            end else if (stream_next && host_increment && !host_busy) begin
                host_addr <= host_addr + 21'd1;
                host_req_valid <= 1'b1;
                host_write <= 1'b0;
                host_busy <= 1'b1;
                host_valid <= 1'b0;
                host_status <= 3'd0;
            end
        end
    end

    // writes
    integer pair;
    always @(posedge core_clk) begin
        if (core_rst) begin
            control <= 6'd0;
            for (pair = 0; pair < 5; pair = pair + 1) begin
                delay_a[pair] <= DEFAULT_DELAY;
                delay_b[pair] <= DEFAULT_DELAY;
            end
            for (reset_region = 0; reset_region < 4; reset_region = reset_region + 1) begin
                region_base[reset_region] <= reset_region[0] ? 11'd1024 : 11'd0;
                region_blocks[reset_region] <= 12'd1024;
            end
            check_start[0] <= 12'd0;
            check_start[1] <= 12'd0;
            check_limit[0] <= 32'd0;
            check_limit[1] <= 32'd0;
            irq_enable <= 6'd0;
            time_load <= 1'b0;
            time_load_value <= 48'd0;
            test_reset <= 5'd0;
            test_reset_timer <= 4'd0;
            link_a_relock <= 1'b0;
            link_b_relock <= 1'b0;
            link_a_scan_start <= 1'b0;
            link_b_scan_start <= 1'b0;
        end else begin
            time_load <= 1'b0;
            link_a_relock <= 1'b0;
            link_b_relock <= 1'b0;
            link_a_scan_start <= 1'b0;
            link_b_scan_start <= 1'b0;

            // Test resets are held for 16 cycles. A core reset ends its own
            // request sooner, because this register is in the core domain.
            if (test_reset_timer != 4'd0)
                test_reset_timer <= test_reset_timer - 4'd1;
            else
                test_reset <= 5'd0;

            if (write_control)
                control <= write_value[5:0];
            if (write_test_reset) begin
                test_reset <= write_value[4:0];
                test_reset_timer <= 4'd15;
            end
            if (write_time_low)
                time_load_value[31:0] <= write_value;
            if (write_time_high) begin
                time_load_value[47:32] <= write_value[15:0];
                time_load <= 1'b1;
            end
            if (write_irq_enable)
                irq_enable <= write_value[5:0];

            for (pair = 0; pair < 5; pair = pair + 1) begin
                if (write_delay_a[pair])
                    delay_a[pair] <= write_value[6:0];
                if (write_delay_b[pair])
                    delay_b[pair] <= write_value[6:0];
            end
            if (write_link_a_command) begin
                link_a_relock <= write_value[0];
                link_a_scan_start <= write_value[1];
            end
            if (write_link_b_command) begin
                link_b_relock <= write_value[0];
                link_b_scan_start <= write_value[1];
            end

            // An active region keeps the extent it was admitted with.
            for (reset_region = 0; reset_region < 4; reset_region = reset_region + 1) begin
                if (write_base[reset_region] && !active[reset_region])
                    region_base[reset_region] <= write_value[10:0];
                if (write_blocks[reset_region] && !active[reset_region])
                    region_blocks[reset_region] <= write_value[11:0];
            end
            for (pair = 0; pair < 2; pair = pair + 1) begin
                if (write_check_start[pair])
                    check_start[pair] <= write_value[11:0];
                if (write_check_limit[pair])
                    check_limit[pair] <= write_value;
            end
        end
    end

    // interrupt
    // The uncorrectable count comes from the ring manager across the die, so
    // its compare with zero is registered before it meets the other bits.
    reg ecc_failed;

    always @(posedge core_clk)
        ecc_failed <= ecc_uncorrectable != 32'd0;

    wire [5:0] irq_status = {writer_b_full, writer_a_full, ecc_failed,
                             !link_b_status[0], !link_a_status[0], mismatch_log_not_empty};

    always @(posedge core_clk) begin
        if (core_rst)
            irq_n <= 1'b1;
        else
            irq_n <= !(|(irq_status & irq_enable));
    end

    // reads
    // scan map words
    // Each receiver's 640-bit scan map is narrowed to the addressed word in
    // the cycle that the read selects are decoded, so the map's flip-flops
    // stay by their receiver instead of being drawn to the read multiplexer.
    wire [1023:0] link_a_scan_padded = {384'd0, link_a_scan_map};
    wire [1023:0] link_b_scan_padded = {384'd0, link_b_scan_map};
    reg  [31:0]   link_a_scan_word;
    reg  [31:0]   link_b_scan_word;

    always @(posedge core_clk) begin
        link_a_scan_word <= link_a_scan_padded[32*group_address[14 +: 5] +: 32];
        link_b_scan_word <= link_b_scan_padded[32*group_address[28 +: 5] +: 32];
    end

    wire [32*READ_WORDS-1:0] read_words;
    genvar link_word;

    assign read_words[32*0 +: 32] = IDENTIFIER;
    assign read_words[32*1 +: 32] = {24'd0, FORMAT_VERSION};
    assign read_words[32*2 +: 32] = {26'd0, control};
    assign read_words[32*3 +: 32] = {18'd0, refused[3], refused[2],
                                     check_b_status[0], check_a_status[0],
                                     refused[1], refused[0], sram_in_reset,
                                     writer_b_full, writer_a_full,
                                     writer_b_running, writer_a_running,
                                     link_b_status[0], link_a_status[0], pll_locked};
    assign read_words[32*4 +: 32] = time_now[31:0];
    assign read_words[32*5 +: 32] = {16'd0, time_high_latch};
    assign read_words[32*6 +: 32] = time_load_value[31:0];
    assign read_words[32*7 +: 32] = {26'd0, irq_status};
    assign read_words[32*8 +: 32] = {26'd0, irq_enable};
    assign read_words[32*9 +: 32] = BUILD_COMMIT;
    assign read_words[32*10 +: 32] = {31'd0, BUILD_MODIFIED != 0};

    generate
        for (link_word = 0; link_word < 5; link_word = link_word + 1) begin : delay_word
            assign read_words[32*(WORD_LINK_A + link_word) +: 32] = {25'd0, delay_a[link_word]};
            assign read_words[32*(WORD_LINK_B + link_word) +: 32] = {25'd0, delay_b[link_word]};
        end
        for (link_word = 0; link_word < 7; link_word = link_word + 1) begin : counter_word
            assign read_words[32*(WORD_LINK_A + 6 + link_word) +: 32] = link_a_counters[32*link_word +: 32];
            assign read_words[32*(WORD_LINK_B + 6 + link_word) +: 32] = link_b_counters[32*link_word +: 32];
        end
        for (link_word = 0; link_word < 20; link_word = link_word + 1) begin : scan_word
            assign read_words[32*(WORD_LINK_A + 13 + link_word) +: 32] = link_a_scan_word;
            assign read_words[32*(WORD_LINK_B + 13 + link_word) +: 32] = link_b_scan_word;
        end
        for (link_word = 0; link_word < 5; link_word = link_word + 1) begin : writer_word
            assign read_words[32*(WORD_WRITER_A + 2 + link_word) +: 32] = writer_a_counters[32*link_word +: 32];
            assign read_words[32*(WORD_WRITER_B + 2 + link_word) +: 32] = writer_b_counters[32*link_word +: 32];
        end
        for (link_word = 0; link_word < 4; link_word = link_word + 1) begin : check_word
            assign read_words[32*(WORD_CHECK_A + 5 + link_word) +: 32] = check_a_counters[32*link_word +: 32];
            assign read_words[32*(WORD_CHECK_B + 5 + link_word) +: 32] = check_b_counters[32*link_word +: 32];
            assign read_words[32*(WORD_EMU + link_word) +: 32] = emu_link_check[32*link_word +: 32];
        end
    endgenerate

    assign read_words[32*(WORD_LINK_A + 5) +: 32] = {24'd0, link_a_status};
    assign read_words[32*(WORD_LINK_B + 5) +: 32] = {24'd0, link_b_status};

    assign read_words[32*WORD_WRITER_A +: 32] = {21'd0, region_base[0]};
    assign read_words[32*(WORD_WRITER_A + 1) +: 32] = {20'd0, region_blocks[0]};
    assign read_words[32*WORD_WRITER_B +: 32] = {21'd0, region_base[1]};
    assign read_words[32*(WORD_WRITER_B + 1) +: 32] = {20'd0, region_blocks[1]};

    assign read_words[32*WORD_HOST +: 32] = {11'd0, host_addr};
    assign read_words[32*(WORD_HOST + 1) +: 32] = host_wdata[31:0];
    assign read_words[32*(WORD_HOST + 2) +: 32] = host_wdata[63:32];
    assign read_words[32*(WORD_HOST + 3) +: 32] = {26'd0, stream_underrun, host_status, host_valid,
                                                   host_busy};
    assign read_words[32*(WORD_HOST + 4) +: 32] = host_data[31:0];
    assign read_words[32*(WORD_HOST + 5) +: 32] = host_data[63:32];
    assign read_words[32*(WORD_HOST + 6) +: 32] = ecc_corrected;
    assign read_words[32*(WORD_HOST + 7) +: 32] = ecc_uncorrectable;
    assign read_words[32*(WORD_HOST + 8) +: 32] = {11'd0, ecc_last_addr};
    assign read_words[32*WORD_STREAM +: 32] = stream_high ? host_data[63:32] : host_data[31:0];

    assign read_words[32*WORD_CHECK_A +: 32] = {21'd0, region_base[2]};
    assign read_words[32*(WORD_CHECK_A + 1) +: 32] = {20'd0, region_blocks[2]};
    assign read_words[32*(WORD_CHECK_A + 2) +: 32] = {20'd0, check_start[0]};
    assign read_words[32*(WORD_CHECK_A + 3) +: 32] = check_limit[0];
    assign read_words[32*(WORD_CHECK_A + 4) +: 32] = {28'd0, check_a_status};
    assign read_words[32*WORD_CHECK_B +: 32] = {21'd0, region_base[3]};
    assign read_words[32*(WORD_CHECK_B + 1) +: 32] = {20'd0, region_blocks[3]};
    assign read_words[32*(WORD_CHECK_B + 2) +: 32] = {20'd0, check_start[1]};
    assign read_words[32*(WORD_CHECK_B + 3) +: 32] = check_limit[1];
    assign read_words[32*(WORD_CHECK_B + 4) +: 32] = {28'd0, check_b_status};

    // group registers
    // The high half of the time is latched in the same cycle as the low half
    // is read.
    wire [32*READ_GROUPS-1:0] group_rdata;

    generate
        for (group = 0; group < READ_GROUPS; group = group + 1) begin : read_group
            localparam FIRST = group_start(group);
            localparam LAST = group_start(group + 1);
            reg [31:0] picked;
            reg [31:0] picked_q;
            integer    read_word;

            always @(*) begin
                picked = 32'd0;
                for (read_word = FIRST; read_word < LAST; read_word = read_word + 1)
                    picked = picked | (read_words[32*read_word +: 32] & {32{read_pick[read_word]}});
            end

            always @(posedge core_clk)
                picked_q <= picked;

            assign group_rdata[32*group +: 32] = picked_q;
        end
    endgenerate

    always @(posedge core_clk) begin
        if (core_rst)
            time_high_latch <= 16'd0;
        else if (read_pick[4])
            time_high_latch <= time_now[47:32];
    end

    // The selects of the decoders' and replay's blocks follow the reads down
    // the same stages, and their data is registered as it arrives, because a
    // read of the filter's term copy runs from a block RAM output across the
    // die.
    reg [2:0]  remote_pick;
    reg [2:0]  remote_pick_q;
    reg [31:0] decoder_a_q;
    reg [31:0] decoder_b_q;
    reg [31:0] replay_q;
    reg [31:0] remote_rdata;

    always @(posedge core_clk) begin
        if (core_rst || !reg_read)
            remote_pick <= 3'd0;
        else
            remote_pick <= {block == 4'd10, block == 4'd4, block == 4'd3};
        remote_pick_q <= remote_pick;
        decoder_a_q <= decoder_a_rdata;
        decoder_b_q <= decoder_b_rdata;
        replay_q <= replay_rdata;
        remote_rdata <= (decoder_a_q & {32{remote_pick_q[0]}}) |
                        (decoder_b_q & {32{remote_pick_q[1]}}) |
                        (replay_q & {32{remote_pick_q[2]}});
    end

    // read data out
    // Every group register is zero unless one of its words was read, so a
    // plain OR merges them.
    reg [31:0] local_rdata;
    reg [31:0] local_rdata_q;
    reg [31:0] remote_rdata_q;
    integer    merge_group;

    always @(*) begin
        local_rdata = 32'd0;
        for (merge_group = 0; merge_group < READ_GROUPS; merge_group = merge_group + 1)
            local_rdata = local_rdata | group_rdata[32*merge_group +: 32];
    end

    always @(posedge core_clk) begin
        if (core_rst) begin
            local_rdata_q <= 32'd0;
            remote_rdata_q <= 32'd0;
        end else begin
            local_rdata_q <= local_rdata;
            remote_rdata_q <= remote_rdata;
        end
    end

    always @(*)
        reg_rdata = local_rdata_q | remote_rdata_q;

endmodule
