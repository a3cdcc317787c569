// Register blocks 0, 1, 2, 5, 6, 7, 8 and 9 of the register bus.
//
// Settings for the receivers, ring writers, ring manager host port and ring
// checkers live here as plain registers, and every status input is already in
// core_clk, so a read always returns on the next cycle. Capture and check
// starts are refused when the region does not fit the SRAM or overlaps a
// region that is already active.
module register_file (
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

    wire [3:0] block = reg_addr[13:10];
    wire [9:0] index = reg_addr[9:0];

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

    wire host_block = block == 4'd7;
    wire stream_read = reg_read && host_block && index[9:8] == 2'b01;
    wire post_read = reg_write && host_block && index == 10'h003 && reg_wdata[0];
    wire post_write = reg_write && host_block && index == 10'h003 && reg_wdata[1];
    wire stream_next = (stream_read && stream_high) ||
                       (reg_read && host_block && index == 10'h006);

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

            if (reg_write && host_block) begin
                case (index)
                    10'h000: host_addr <= reg_wdata[20:0];
                    10'h001: host_wdata[31:0] <= reg_wdata;
                    10'h002: host_wdata[63:32] <= reg_wdata;
                    10'h003: begin
                        host_increment <= reg_wdata[2];
                        stream_high <= 1'b0;
                        stream_underrun <= 1'b0;
                    end
                    default: ;
                endcase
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
                delay_a[pair] <= 7'd0;
                delay_b[pair] <= 7'd0;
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

            if (reg_write) begin
                case (block)
                    4'd0: case (index)
                        10'h002: control <= reg_wdata[5:0];
                        10'h004: begin
                            test_reset <= reg_wdata[4:0];
                            test_reset_timer <= 4'd15;
                        end
                        10'h007: time_load_value[31:0] <= reg_wdata;
                        10'h008: begin
                            time_load_value[47:32] <= reg_wdata[15:0];
                            time_load <= 1'b1;
                        end
                        10'h00A: irq_enable <= reg_wdata[5:0];
                        default: ;
                    endcase
                    4'd1: begin
                        if (index < 10'd5)
                            delay_a[index[2:0]] <= reg_wdata[6:0];
                        if (index == 10'h008) begin
                            link_a_relock <= reg_wdata[0];
                            link_a_scan_start <= reg_wdata[1];
                        end
                    end
                    4'd2: begin
                        if (index < 10'd5)
                            delay_b[index[2:0]] <= reg_wdata[6:0];
                        if (index == 10'h008) begin
                            link_b_relock <= reg_wdata[0];
                            link_b_scan_start <= reg_wdata[1];
                        end
                    end
                    4'd5, 4'd6, 4'd8, 4'd9: begin
                        // An active region keeps the extent it was admitted with.
                        if (index == 10'h000 && !active[region_of(block)])
                            region_base[region_of(block)] <= reg_wdata[10:0];
                        if (index == 10'h001 && !active[region_of(block)])
                            region_blocks[region_of(block)] <= reg_wdata[11:0];
                        if (index == 10'h002 && block[3])
                            check_start[block[0]] <= reg_wdata[11:0];
                        if (index == 10'h003 && block[3])
                            check_limit[block[0]] <= reg_wdata;
                    end
                    default: ;
                endcase
            end
        end
    end

    function [1:0] region_of;
        input [3:0] block_number;
        begin
            case (block_number)
                4'd5: region_of = 2'd0;
                4'd6: region_of = 2'd1;
                4'd8: region_of = 2'd2;
                default: region_of = 2'd3;
            endcase
        end
    endfunction

    // interrupt
    wire [5:0] irq_status = {writer_b_full, writer_a_full, ecc_uncorrectable != 32'd0,
                             !link_b_status[0], !link_a_status[0], mismatch_log_not_empty};

    always @(posedge core_clk) begin
        if (core_rst)
            irq_n <= 1'b1;
        else
            irq_n <= !(|(irq_status & irq_enable));
    end

    // reads
    function [31:0] link_read;
        input [9:0]   link_index;
        input [7:0]   status;
        input [223:0] counters;
        input [639:0] scan_map;
        input [34:0]  delays;
        begin
            link_read = 32'd0;
            if (link_index < 10'd5)
                link_read = {25'd0, delays[link_index[2:0] * 7 +: 7]};
            else if (link_index == 10'h009)
                link_read = {24'd0, status};
            else if (link_index >= 10'h010 && link_index < 10'h017)
                link_read = counters[(link_index - 10'h010) * 32 +: 32];
            else if (link_index >= 10'h040 && link_index < 10'h054)
                link_read = scan_map[(link_index - 10'h040) * 32 +: 32];
        end
    endfunction

    function [31:0] writer_read;
        input [9:0]   writer_index;
        input [10:0]  base;
        input [11:0]  blocks;
        input [159:0] counters;
        begin
            writer_read = 32'd0;
            if (writer_index == 10'h000)
                writer_read = {21'd0, base};
            else if (writer_index == 10'h001)
                writer_read = {20'd0, blocks};
            else if (writer_index >= 10'h002 && writer_index < 10'h007)
                writer_read = counters[(writer_index - 10'h002) * 32 +: 32];
        end
    endfunction

    function [31:0] check_read;
        input [9:0]   check_index;
        input [10:0]  base;
        input [11:0]  blocks;
        input [11:0]  start;
        input [31:0]  limit;
        input [3:0]   status;
        input [127:0] counters;
        begin
            check_read = 32'd0;
            case (check_index)
                10'h000: check_read = {21'd0, base};
                10'h001: check_read = {20'd0, blocks};
                10'h002: check_read = {20'd0, start};
                10'h003: check_read = limit;
                10'h004: check_read = {28'd0, status};
                10'h005: check_read = counters[31:0];
                10'h006: check_read = counters[63:32];
                10'h007: check_read = counters[95:64];
                10'h008: check_read = counters[127:96];
                default: check_read = 32'd0;
            endcase
        end
    endfunction

    // The read takes its block's register in the cycle of reg_read and picks
    // the block in the next cycle, where the SPI slave samples it. One
    // multiplexer over every block in one cycle did not fit the clock.
    reg        read_pending;
    reg [3:0]  read_block;
    reg [31:0] global_data;
    reg [31:0] link_a_data;
    reg [31:0] link_b_data;
    reg [31:0] writer_a_data;
    reg [31:0] writer_b_data;
    reg [31:0] host_read_data;
    reg [31:0] check_a_data;
    reg [31:0] check_b_data;
    reg [31:0] emu_data;

    always @(posedge core_clk) begin
        if (core_rst) begin
            read_pending <= 1'b0;
            read_block <= 4'd0;
            time_high_latch <= 16'd0;
        end else begin
            read_pending <= reg_read;
            read_block <= block;
            if (reg_read && block == 4'd0 && index == 10'h005)
                time_high_latch <= time_now[47:32];
        end
    end

    always @(posedge core_clk) begin
        if (reg_read) begin
            case (index)
                10'h000: global_data <= IDENTIFIER;
                10'h001: global_data <= {24'd0, FORMAT_VERSION};
                10'h002: global_data <= {26'd0, control};
                10'h003: global_data <= {18'd0, refused[3], refused[2],
                                         check_b_status[0], check_a_status[0],
                                         refused[1], refused[0], sram_in_reset,
                                         writer_b_full, writer_a_full,
                                         writer_b_running, writer_a_running,
                                         link_b_status[0], link_a_status[0], pll_locked};
                10'h005: global_data <= time_now[31:0];
                10'h006: global_data <= {16'd0, time_high_latch};
                10'h007: global_data <= time_load_value[31:0];
                10'h009: global_data <= {26'd0, irq_status};
                10'h00A: global_data <= {26'd0, irq_enable};
                default: global_data <= 32'd0;
            endcase

            link_a_data <= link_read(index, link_a_status, link_a_counters, link_a_scan_map,
                                     link_a_delays);
            link_b_data <= link_read(index, link_b_status, link_b_counters, link_b_scan_map,
                                     link_b_delays);
            writer_a_data <= writer_read(index, region_base[0], region_blocks[0], writer_a_counters);
            writer_b_data <= writer_read(index, region_base[1], region_blocks[1], writer_b_counters);
            check_a_data <= check_read(index, region_base[2], region_blocks[2], check_start[0],
                                       check_limit[0], check_a_status, check_a_counters);
            check_b_data <= check_read(index, region_base[3], region_blocks[3], check_start[1],
                                       check_limit[1], check_b_status, check_b_counters);
            emu_data <= index < 10'd4 ? emu_link_check[index[1:0] * 32 +: 32] : 32'd0;

            if (index[9:8] == 2'b01)
                host_read_data <= stream_high ? host_data[63:32] : host_data[31:0];
            else case (index)
                10'h000: host_read_data <= {11'd0, host_addr};
                10'h001: host_read_data <= host_wdata[31:0];
                10'h002: host_read_data <= host_wdata[63:32];
                10'h004: host_read_data <= {26'd0, stream_underrun, host_status, host_valid,
                                            host_busy};
                10'h005: host_read_data <= host_data[31:0];
                10'h006: host_read_data <= host_data[63:32];
                10'h008: host_read_data <= ecc_corrected;
                10'h009: host_read_data <= ecc_uncorrectable;
                10'h00A: host_read_data <= {11'd0, ecc_last_addr};
                default: host_read_data <= 32'd0;
            endcase
        end
    end

    // The decoders' read data and the chosen local register are registered
    // once more before the SPI slave takes them, because a read of the filter's
    // term copy runs from a block RAM output across the die.
    reg [31:0] local_rdata;
    reg [31:0] local_rdata_q;
    reg [31:0] decoder_a_q;
    reg [31:0] decoder_b_q;
    reg [31:0] replay_q;
    reg        read_pending_q;
    reg [3:0]  read_block_q;

    always @(*) begin
        case (read_block)
            4'd0: local_rdata = global_data;
            4'd1: local_rdata = link_a_data;
            4'd2: local_rdata = link_b_data;
            4'd5: local_rdata = writer_a_data;
            4'd6: local_rdata = writer_b_data;
            4'd7: local_rdata = host_read_data;
            4'd8: local_rdata = check_a_data;
            4'd9: local_rdata = check_b_data;
            4'd11: local_rdata = emu_data;
            default: local_rdata = 32'd0;
        endcase
    end

    always @(posedge core_clk) begin
        local_rdata_q <= local_rdata;
        decoder_a_q <= decoder_a_rdata;
        decoder_b_q <= decoder_b_rdata;
        replay_q <= replay_rdata;
        read_pending_q <= read_pending && !core_rst;
        read_block_q <= read_block;
    end

    always @(*) begin
        reg_rdata = 32'd0;
        if (read_pending_q) begin
            if (read_block_q == 4'd3)
                reg_rdata = decoder_a_q;
            else if (read_block_q == 4'd4)
                reg_rdata = decoder_b_q;
            else if (read_block_q == 4'd10)
                reg_rdata = replay_q;
            else
                reg_rdata = local_rdata_q;
        end
    end

endmodule
