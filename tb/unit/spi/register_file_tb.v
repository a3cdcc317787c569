// Self-checking testbench of the receivers' delay registers in register_file
`timescale 1ns/1ps

module register_file_tb;

    reg clk = 1'b0;
    always #5 clk = ~clk;

    reg         core_rst = 1'b1;
    reg         reg_write = 1'b0;
    reg         reg_read = 1'b0;
    reg  [13:0] reg_addr = 14'd0;
    reg  [31:0] reg_wdata = 32'd0;
    wire [31:0] reg_rdata;
    wire [34:0] link_a_delays;
    wire [34:0] link_b_delays;

    register_file dut (
        .core_clk               (clk),
        .core_rst               (core_rst),
        .reg_write              (reg_write),
        .reg_read               (reg_read),
        .reg_addr               (reg_addr),
        .reg_wdata              (reg_wdata),
        .reg_rdata              (reg_rdata),
        .decoder_a_select       (),
        .decoder_b_select       (),
        .decoder_a_rdata        (32'd0),
        .decoder_b_rdata        (32'd0),
        .replay_select          (),
        .replay_rdata           (32'd0),
        .replay_request         (1'b0),
        .replay_active          (),
        .replay_refused         (),
        .pll_locked             (1'b1),
        .time_now               (48'd0),
        .time_load              (),
        .time_load_value        (),
        .test_reset             (),
        .mismatch_log_not_empty (1'b0),
        .irq_n                  (),
        .link_a_delays          (link_a_delays),
        .link_a_relock          (),
        .link_a_scan_start      (),
        .link_a_status          (8'd0),
        .link_a_counters        (224'd0),
        .link_a_scan_map        (640'd0),
        .link_b_delays          (link_b_delays),
        .link_b_relock          (),
        .link_b_scan_start      (),
        .link_b_status          (8'd0),
        .link_b_counters        (224'd0),
        .link_b_scan_map        (640'd0),
        .capture_a_run          (),
        .capture_a_overwrite    (),
        .ring_a_base            (),
        .ring_a_blocks          (),
        .writer_a_running       (1'b0),
        .writer_a_full          (1'b0),
        .writer_a_counters      (160'd0),
        .capture_b_run          (),
        .capture_b_overwrite    (),
        .ring_b_base            (),
        .ring_b_blocks          (),
        .writer_b_running       (1'b0),
        .writer_b_full          (1'b0),
        .writer_b_counters      (160'd0),
        .host_req_valid         (),
        .host_req_ready         (1'b0),
        .host_write             (),
        .host_addr              (),
        .host_wdata             (),
        .host_done              (1'b0),
        .host_rdata             (64'd0),
        .host_error             (3'd0),
        .ecc_corrected          (32'd0),
        .ecc_uncorrectable      (32'd0),
        .ecc_last_addr          (21'd0),
        .sram_in_reset          (1'b0),
        .check_a_run            (),
        .check_a_base           (),
        .check_a_blocks         (),
        .check_a_start_block    (),
        .check_a_block_limit    (),
        .check_a_status         (4'd0),
        .check_a_counters       (128'd0),
        .check_b_run            (),
        .check_b_base           (),
        .check_b_blocks         (),
        .check_b_start_block    (),
        .check_b_block_limit    (),
        .check_b_status         (4'd0),
        .check_b_counters       (128'd0),
        .emu_link_check         (128'd0)
    );

    integer errors = 0;
    integer checks = 0;
    integer pair;
    reg [31:0] value;

    task fail(input [8*80-1:0] message);
        begin
            errors = errors + 1;
            if (errors <= 20)
                $display("ERROR %0t: %0s", $time, message);
        end
    endtask

    // A read holds the strobe and the address until the data has passed the
    // register file's read stages.
    task bus_read(input [13:0] address, output [31:0] data);
        begin
            @(posedge clk);
            reg_addr <= address;
            reg_read <= 1'b1;
            repeat (8) @(posedge clk);
            data = reg_rdata;
            reg_read <= 1'b0;
            repeat (2) @(posedge clk);
        end
    endtask

    task bus_write(input [13:0] address, input [31:0] data);
        begin
            @(posedge clk);
            reg_addr <= address;
            reg_wdata <= data;
            reg_write <= 1'b1;
            @(posedge clk);
            reg_write <= 1'b0;
            repeat (3) @(posedge clk);
        end
    endtask

    task expect_delays(input [34:0] a, input [34:0] b, input [8*40-1:0] stage);
        begin
            checks = checks + 1;
            if (link_a_delays !== a || link_b_delays !== b) begin
                fail(stage);
                $display("  link_a_delays %h link_b_delays %h, expected %h %h", link_a_delays, link_b_delays, a, b);
            end
            for (pair = 0; pair < 5; pair = pair + 1) begin
                bus_read(14'h0400 + pair[13:0], value);
                checks = checks + 1;
                if (value !== {25'd0, a[7*pair +: 7]}) begin
                    fail(stage);
                    $display("  register 0x%h reads %h", 14'h0400 + pair[13:0], value);
                end
                bus_read(14'h0800 + pair[13:0], value);
                checks = checks + 1;
                if (value !== {25'd0, b[7*pair +: 7]}) begin
                    fail(stage);
                    $display("  register 0x%h reads %h", 14'h0800 + pair[13:0], value);
                end
            end
        end
    endtask

    localparam [34:0] DEFAULTS = {5{7'd11}};

    initial begin
        repeat (4) @(posedge clk);
        core_rst <= 1'b0;
        repeat (2) @(posedge clk);

        // reset value of every pair
        expect_delays(DEFAULTS, DEFAULTS, "delay reset value");

        // host writes, then a core reset returns the defaults
        bus_write(14'h0402, 32'd40);
        bus_write(14'h0800, 32'd127);
        expect_delays({7'd11, 7'd11, 7'd40, 7'd11, 7'd11}, {7'd11, 7'd11, 7'd11, 7'd11, 7'd127},
                      "delay written");
        @(posedge clk);
        core_rst <= 1'b1;
        repeat (3) @(posedge clk);
        core_rst <= 1'b0;
        repeat (2) @(posedge clk);
        expect_delays(DEFAULTS, DEFAULTS, "delay after a core reset");

        if (errors == 0)
            $display("PASS register_file: %0d checks", checks);
        else
            $display("FAIL register_file: %0d errors in %0d checks", errors, checks);
        $finish;
    end

    initial begin
        #1_000_000;
        $display("FAIL register_file: time-out");
        $finish;
    end

endmodule
