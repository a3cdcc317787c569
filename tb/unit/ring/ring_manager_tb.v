`timescale 1ns / 1ps
// Unit testbench of ring_manager and sram_phy with two ZBT SRAM models
module ring_manager_tb;

    // Pin delays of the simulated board: FPGA clock to pad plus trace on the
    // way out, trace only on the way in. These are assumed figures.
    localparam real T_OUT = 4.0;
    localparam real T_IN  = 1.0;

    localparam [511:0] REFERENCE_COLUMNS = 512'h8fc7e3f1f87c3e1fe0d0c8c4c2c1b0a8a4a2a1989492918c8a898685837068646261585452514c4a49464543383432312c2a292625231c1a191615130e0d0b07;
    localparam [7:0]   REFERENCE_INVERT  = 8'h03;

    // regions: filled and read back, written during traffic
    localparam [20:0] FILL_A  = 21'h040000;
    localparam [20:0] FILL_B  = 21'h140000;
    parameter  [20:0] FILL_WORDS = 21'd4096;
    localparam [20:0] TRAFFIC_A = 21'h000000;
    localparam [20:0] TRAFFIC_B = 21'h100000;

    integer errors = 0;

    // clocks, sram_clk slightly off 150 MHz so that the phases drift
    reg core_clk = 1'b0;
    reg sram_clk = 1'b0;

    always #5.0 core_clk = ~core_clk;
    always #3.3337 sram_clk = ~sram_clk;

    reg core_rst = 1'b1;
    reg sram_rst = 1'b1;

    //------------------------------------------------------------------
    // DUT
    //------------------------------------------------------------------

    reg  [1:0]  wr_valid = 2'b00;
    reg  [20:0] wr_addr [0:1];
    reg  [63:0] wr_data [0:1];
    wire [1:0]  wr_ready;

    reg  [1:0]  rd_req_valid = 2'b00;
    reg  [17:0] rd_req_addr [0:1];
    wire [1:0]  rd_req_ready;
    wire [1:0]  rd_valid;
    wire [63:0] rd_data [0:1];
    wire [1:0]  rd_error;
    wire [1:0]  rd_corrected;
    reg  [1:0]  ecc_report = 2'b00;
    reg  [1:0]  ecc_report_uncorrectable = 2'b00;
    reg  [20:0] ecc_report_address [0:1];

    reg         host_req_valid = 1'b0;
    wire        host_req_ready;
    reg         host_write = 1'b0;
    reg  [20:0] host_addr  = 21'd0;
    reg  [63:0] host_wdata = 64'd0;
    wire        host_done;
    wire [63:0] host_rdata;
    wire [2:0]  host_error;

    wire [31:0] ecc_corrected_count;
    wire [31:0] ecc_uncorrectable_count;
    wire [20:0] ecc_last_error_addr;
    wire        sram_domain_in_reset;
    wire        sram_gap;

    wire [20:0] phy_addr;
    wire        phy_ce_n, phy_we_n, phy_adv;
    wire [71:0] phy_dq_out, phy_dq_oe, phy_dq_in;

    wire [71:0] sram_dq_io;
    wire [1:0]  sram_clk_o;
    wire [20:0] sram_addr_o;
    wire        sram_ce_n_o, sram_we_n_o, sram_adv_o;

    initial begin
        wr_addr[0] = 21'd0; wr_addr[1] = 21'd0;
        wr_data[0] = 64'd0; wr_data[1] = 64'd0;
        rd_req_addr[0] = 18'd0; rd_req_addr[1] = 18'd0;
        ecc_report_address[0] = 21'd0; ecc_report_address[1] = 21'd0;
    end

    ring_manager dut (
        .core_clk                (core_clk),
        .core_rst                (core_rst),
        .sram_clk                (sram_clk),
        .sram_rst                (sram_rst),
        .wra_valid               (wr_valid[0]),
        .wra_ready               (wr_ready[0]),
        .wra_addr                (wr_addr[0]),
        .wra_data                (wr_data[0]),
        .wrb_valid               (wr_valid[1]),
        .wrb_ready               (wr_ready[1]),
        .wrb_addr                (wr_addr[1]),
        .wrb_data                (wr_data[1]),
        .rda_req_valid           (rd_req_valid[0]),
        .rda_req_ready           (rd_req_ready[0]),
        .rda_req_addr            (rd_req_addr[0]),
        .rda_valid               (rd_valid[0]),
        .rda_data                (rd_data[0]),
        .rda_error               (rd_error[0]),
        .rda_corrected           (rd_corrected[0]),
        .rda_ecc_report          (ecc_report[0]),
        .rda_ecc_uncorrectable   (ecc_report_uncorrectable[0]),
        .rda_ecc_address         (ecc_report_address[0]),
        .rdb_req_valid           (rd_req_valid[1]),
        .rdb_req_ready           (rd_req_ready[1]),
        .rdb_req_addr            (rd_req_addr[1]),
        .rdb_valid               (rd_valid[1]),
        .rdb_data                (rd_data[1]),
        .rdb_error               (rd_error[1]),
        .rdb_corrected           (rd_corrected[1]),
        .rdb_ecc_report          (ecc_report[1]),
        .rdb_ecc_uncorrectable   (ecc_report_uncorrectable[1]),
        .rdb_ecc_address         (ecc_report_address[1]),
        .host_req_valid          (host_req_valid),
        .host_req_ready          (host_req_ready),
        .host_write              (host_write),
        .host_addr               (host_addr),
        .host_wdata              (host_wdata),
        .host_done               (host_done),
        .host_rdata              (host_rdata),
        .host_error              (host_error),
        .ecc_corrected_count     (ecc_corrected_count),
        .ecc_uncorrectable_count (ecc_uncorrectable_count),
        .ecc_last_error_addr     (ecc_last_error_addr),
        .sram_domain_in_reset    (sram_domain_in_reset),
        .sram_gap                (sram_gap),
        .phy_addr                (phy_addr),
        .phy_ce_n                (phy_ce_n),
        .phy_we_n                (phy_we_n),
        .phy_adv                 (phy_adv),
        .phy_dq_out              (phy_dq_out),
        .phy_dq_oe               (phy_dq_oe),
        .phy_dq_in               (phy_dq_in)
    );

    sram_phy phy (
        .sram_clk     (sram_clk),
        .sram_fwd_clk (sram_clk),
        .control_rst  (sram_rst),
        .addr         (phy_addr),
        .ce_n         (phy_ce_n),
        .we_n         (phy_we_n),
        .adv          (phy_adv),
        .dq_out       (phy_dq_out),
        .dq_oe        (phy_dq_oe),
        .dq_in        (phy_dq_in),
        .sram_dq_io   (sram_dq_io),
        .sram_clk_o   (sram_clk_o),
        .sram_addr_o  (sram_addr_o),
        .sram_ce_n_o  (sram_ce_n_o),
        .sram_we_n_o  (sram_we_n_o),
        .sram_adv_o   (sram_adv_o)
    );

    //------------------------------------------------------------------
    // board and SRAM pair
    //------------------------------------------------------------------

    wire [20:0] board_addr;
    wire        board_ce_n, board_we_n, board_adv;
    wire [71:0] board_dq;
    wire [71:0] board_to_fpga;

    assign #(T_OUT) board_addr = sram_addr_o;
    assign #(T_OUT) board_ce_n = sram_ce_n_o;
    assign #(T_OUT) board_we_n = sram_we_n_o;
    assign #(T_OUT) board_adv  = sram_adv_o;
    assign #(T_IN)  board_to_fpga = board_dq;

    genvar g;
    generate
        for (g = 0; g < 72; g = g + 1) begin : board
            assign #(T_OUT) board_dq[g] = phy.data_pin[g].release_registered ? 1'bz : sram_dq_io[g];
            assign sram_dq_io[g] = phy.data_pin[g].release_registered ? board_to_fpga[g] : 1'bz;
        end
    endgenerate

    sram_zbt #(.INIT_ZERO(0)) sram_low (
        .clk  (sram_clk_o[0]),
        .ce_n (board_ce_n),
        .we_n (board_we_n),
        .adv  (board_adv),
        .addr (board_addr),
        .dq   (board_dq[35:0])
    );

    sram_zbt #(.INIT_ZERO(0)) sram_high (
        .clk  (sram_clk_o[1]),
        .ce_n (board_ce_n),
        .we_n (board_we_n),
        .adv  (board_adv),
        .addr (board_addr),
        .dq   (board_dq[71:36])
    );

    //------------------------------------------------------------------
    // reference data and ECC
    //------------------------------------------------------------------

    // kind: 1 good, 2 expect a corrected read, 3 expect an uncorrectable read,
    // anything else not checked
    reg [63:0] expected [0:(1 << 21) - 1];
    reg [1:0]  kind     [0:(1 << 21) - 1];

    function [63:0] pattern;
        input [20:0] address;
        input [7:0]  generation;
        reg   [63:0] mix;
        begin
            mix = {generation, 11'd0, address, 3'd0, address} ^ 64'h9E3779B97F4A7C15;
            mix = mix ^ (mix >> 29);
            mix = mix * 64'hBF58476D1CE4E5B9;
            pattern = mix ^ (mix >> 32);
        end
    endfunction

    // A writer's word: bit 62 of word 1 of each block is clear, as the void
    // bit of a ring header is.
    function [63:0] writer_word;
        input [20:0] address;
        input [7:0]  generation;
        begin
            writer_word = pattern(address, generation);
            if (address[9:0] == 10'd1)
                writer_word[62] = 1'b0;
        end
    endfunction

    function automatic [7:0] reference_check;
        input [63:0] data;
        integer i;
        begin
            reference_check = REFERENCE_INVERT;
            for (i = 0; i < 64; i = i + 1)
                if (data[i])
                    reference_check = reference_check ^ REFERENCE_COLUMNS[8*i +: 8];
        end
    endfunction

    integer expected_corrected     = 0;
    integer expected_uncorrectable = 0;
    reg [20:0] expected_last_error = 21'd0;

    // One word read through a reader or the host. Both readers and the host
    // call this in the same time step. It has no loop, so Icarus runs each
    // call to its end, and it stays static because automatic tasks make the
    // whole run twice as slow. Tasks with loops must be automatic. A reader's
    // word is counted only when the reader reports its ECC result.
    task check_word;
        input [20:0] address;
        input [63:0] data;
        input        uncorrectable;
        input        corrected_known;
        input        corrected;
        input        counted;
        begin
            if (kind[address] === 2'd3) begin
                if (counted) begin
                    expected_uncorrectable = expected_uncorrectable + 1;
                    expected_last_error = address;
                end
                if (!uncorrectable) begin
                    errors = errors + 1;
                    $display("%t ERROR word %h: uncorrectable error not flagged", $realtime, address);
                end
                if (corrected_known && corrected) begin
                    errors = errors + 1;
                    $display("%t ERROR word %h: uncorrectable error also flagged as corrected", $realtime,
                             address);
                end
            end else if (kind[address] === 2'd1 || kind[address] === 2'd2) begin
                if (kind[address] === 2'd2 && counted) begin
                    expected_corrected = expected_corrected + 1;
                    expected_last_error = address;
                end
                if (uncorrectable || data !== expected[address]) begin
                    errors = errors + 1;
                    $display("%t ERROR word %h: read %h error %b, expected %h", $realtime,
                             address, data, uncorrectable, expected[address]);
                end
                if (corrected_known && (corrected != (kind[address] === 2'd2))) begin
                    errors = errors + 1;
                    $display("%t ERROR word %h: corrected flag %b", $realtime, address, corrected);
                end
            end
        end
    endtask

    //------------------------------------------------------------------
    // capture writers
    //------------------------------------------------------------------

    reg  [1:0]  writer_enable   = 2'b00;
    reg  [1:0]  writer_throttle = 2'b00;
    reg  [20:0] writer_cursor [0:1];
    reg  [20:0] writer_limit  [0:1];
    reg  [20:0] writer_base   [0:1];
    reg  [20:0] gap_cursor    [0:1];
    reg  [7:0]  writer_generation [0:1];
    integer     writer_words  [0:1];
    integer     writer_stalls [0:1];
    integer     writer_tokens [0:1];
    reg         core_rst_seen = 1'b0;

    initial begin
        writer_cursor[0] = 21'd0; writer_cursor[1] = 21'd0;
        writer_limit[0]  = 21'd0; writer_limit[1]  = 21'd0;
        writer_base[0]   = 21'd0; writer_base[1]   = 21'd0;
        gap_cursor[0]    = 21'd0; gap_cursor[1]    = 21'd0;
        writer_generation[0] = 8'd0; writer_generation[1] = 8'd0;
        writer_words[0] = 0;  writer_words[1] = 0;
        writer_stalls[0] = 0; writer_stalls[1] = 0;
        writer_tokens[0] = 0; writer_tokens[1] = 0;
    end

    // Words accepted shortly before a reset may or may not have reached the
    // SRAM, so the last 80 bursts of the writer are no longer checked.
    task automatic forget_recent;
        input integer client;
        integer address;
        begin
            for (address = writer_cursor[client] - 640; address < writer_cursor[client] + 8;
                 address = address + 1)
                if (address >= 0)
                    kind[address] = 2'd0;
        end
    endtask

    generate
        for (g = 0; g < 2; g = g + 1) begin : writer
            reg mid_burst;
            always @(posedge core_clk) begin
                if (wr_valid[g] && wr_ready[g]) begin
                    expected[wr_addr[g]] = wr_data[g];
                    kind[wr_addr[g]] = 2'd1;
                    writer_words[g] = writer_words[g] + 1;
                    writer_cursor[g] = wr_addr[g] + 21'd1;
                end else if (wr_valid[g]) begin
                    writer_stalls[g] = writer_stalls[g] + 1;
                end

                // A throttled writer gains 3 tokens a cycle on average, with
                // jitter so that the writers drift apart, and a burst costs 64.
                if (writer_tokens[g] < 128)
                    writer_tokens[g] = writer_tokens[g] + 2 + {$random} % 3;

                if (sram_gap || core_rst) begin
                    gap_cursor[g] = {writer_cursor[g][20:3], 3'd0};
                    forget_recent(g);
                    if (writer_cursor[g][2:0] != 3'd0)
                        writer_cursor[g] = {writer_cursor[g][20:3] + 18'd1, 3'd0};
                    wr_valid[g] <= 1'b0;
                end else if (!wr_valid[g] || wr_ready[g]) begin
                    mid_burst = (writer_cursor[g][2:0] != 3'd0);
                    if ((writer_enable[g] || mid_burst) && writer_cursor[g] < writer_limit[g] &&
                        (mid_burst || !writer_throttle[g] || writer_tokens[g] >= 64)) begin
                        if (!mid_burst && writer_throttle[g])
                            writer_tokens[g] = writer_tokens[g] - 64;
                        wr_valid[g] <= 1'b1;
                        wr_addr[g]  <= writer_cursor[g];
                        wr_data[g]  <= writer_word(writer_cursor[g], writer_generation[g]);
                    end else begin
                        wr_valid[g] <= 1'b0;
                    end
                end
            end
        end
    endgenerate

    //------------------------------------------------------------------
    // replay readers
    //------------------------------------------------------------------

    reg  [1:0]  reader_enable = 2'b00;
    reg  [1:0]  reader_reports = 2'b11;
    reg  [1:0]  reader_random = 2'b00;
    reg  [1:0]  reader_throttle = 2'b00;
    integer     reader_tokens [0:1];
    reg  [17:0] reader_base [0:1];
    reg  [17:0] reader_span [0:1];
    reg  [17:0] reader_next [0:1];
    reg  [17:0] reader_queue [0:127];
    integer     reader_head  [0:1];
    integer     reader_count [0:1];
    integer     reader_word  [0:1];
    integer     reader_words [0:1];
    integer     reader_limit = 32;

    initial begin
        reader_base[0] = 18'd0; reader_base[1] = 18'd0;
        reader_span[0] = 18'd1; reader_span[1] = 18'd1;
        reader_next[0] = 18'd0; reader_next[1] = 18'd0;
        reader_head[0] = 0;  reader_head[1] = 0;
        reader_count[0] = 0; reader_count[1] = 0;
        reader_word[0] = 0;  reader_word[1] = 0;
        reader_words[0] = 0; reader_words[1] = 0;
        reader_tokens[0] = 0; reader_tokens[1] = 0;
    end

    generate
        for (g = 0; g < 2; g = g + 1) begin : reader
            reg [20:0] address;
            always @(posedge core_clk) begin
                ecc_report[g] <= 1'b0;
                if (rd_valid[g]) begin
                    if (reader_count[g] == 0) begin
                        errors = errors + 1;
                        $display("%t ERROR reader %0d: word without a request", $realtime, g);
                    end else begin
                        address = {reader_queue[64*g + reader_head[g]], reader_word[g][2:0]};
                        check_word(address, rd_data[g], rd_error[g], 1'b1, rd_corrected[g], reader_reports[g]);
                        ecc_report[g] <= reader_reports[g] && (rd_error[g] || rd_corrected[g]);
                        ecc_report_uncorrectable[g] <= rd_error[g];
                        ecc_report_address[g] <= address;
                        reader_words[g] = reader_words[g] + 1;
                        reader_word[g] = reader_word[g] + 1;
                        if (reader_word[g] == 8) begin
                            reader_word[g] = 0;
                            reader_head[g] = (reader_head[g] + 1) % 64;
                            reader_count[g] = reader_count[g] - 1;
                        end
                    end
                end

                // A throttled reader asks for one burst every 38 cycles, 1.35 Gb/s.
                if (reader_tokens[g] < 38)
                    reader_tokens[g] = reader_tokens[g] + 1;

                if (sram_gap || core_rst) begin
                    reader_count[g] = 0;
                    reader_word[g] = 0;
                    rd_req_valid[g] <= 1'b0;
                end else begin
                    if (rd_req_valid[g] && rd_req_ready[g]) begin
                        reader_queue[64*g + (reader_head[g] + reader_count[g]) % 64] = rd_req_addr[g];
                        reader_count[g] = reader_count[g] + 1;
                    end
                    if (!rd_req_valid[g] || rd_req_ready[g]) begin
                        if (reader_enable[g] && reader_count[g] < reader_limit &&
                            (!reader_throttle[g] || reader_tokens[g] >= 38)) begin
                            if (reader_throttle[g])
                                reader_tokens[g] = reader_tokens[g] - 38;
                            rd_req_valid[g] <= 1'b1;
                            rd_req_addr[g]  <= reader_base[g] + reader_next[g];
                            if (reader_random[g])
                                reader_next[g] = {$random} % reader_span[g];
                            else
                                reader_next[g] = (reader_next[g] + 18'd1) % reader_span[g];
                        end else begin
                            rd_req_valid[g] <= 1'b0;
                        end
                    end
                end
            end
        end
    endgenerate

    //------------------------------------------------------------------
    // host port
    //------------------------------------------------------------------

    reg  [63:0] host_result;
    reg  [2:0]  host_status;
    integer     host_cycles;
    integer     host_wait_cycles;
    integer     host_latency_max = 0;

    // Post one access and wait for it, with a time-out that counts as a hang.
    task host_access;
        input        write;
        input [20:0] address;
        input [63:0] data;
        integer      cycles;
        begin
            host_req_valid <= 1'b1;
            host_write     <= write;
            host_addr      <= address;
            host_wdata     <= data;
            cycles = 0;
            @(posedge core_clk);
            while (!host_req_ready && cycles < 20000) begin
                cycles = cycles + 1;
                @(posedge core_clk);
            end
            host_req_valid <= 1'b0;
            host_wait_cycles = cycles;
            host_cycles = 0;
            @(posedge core_clk);
            while (!host_done && host_cycles < 20000) begin
                host_cycles = host_cycles + 1;
                @(posedge core_clk);
            end
            if (!host_done) begin
                errors = errors + 1;
                $display("%t ERROR host access to %h never completed", $realtime, address);
            end
            host_result = host_rdata;
            host_status = host_error;
            if (host_cycles > host_latency_max)
                host_latency_max = host_cycles;
            if (host_cycles > 200)
                $display("%t host access to %h waited %0d cycles", $realtime, address, host_cycles);
        end
    endtask

    task host_read_check;
        input [20:0] address;
        begin
            host_access(1'b0, address, 64'd0);
            if (host_status[2]) begin
                errors = errors + 1;
                $display("%t ERROR host read of %h failed", $realtime, address);
            end else begin
                check_word(address, host_result, host_status[1], 1'b1, host_status[0], 1'b1);
            end
        end
    endtask

    // background host reads of a good region
    reg     host_background = 1'b0;
    reg     host_background_active = 1'b0;
    integer host_background_reads = 0;
    reg [20:0] host_region_base = 21'd0;

    always begin
        @(posedge core_clk);
        if (host_background) begin
            host_background_active = 1'b1;
            host_read_check(host_region_base + ({$random} % FILL_WORDS));
            host_background_reads = host_background_reads + 1;
            host_background_active = 1'b0;
            repeat (100) @(posedge core_clk);
        end
    end

    task host_background_stop;
        begin
            host_background = 1'b0;
            while (host_background_active) @(posedge core_clk);
        end
    endtask

    //------------------------------------------------------------------
    // pin monitor
    //------------------------------------------------------------------

    integer pin_reads = 0, pin_writes = 0, pin_idle = 0, pin_changes = 0;
    integer runs_of_8 = 0, runs_of_1 = 0, runs_irregular = 0;
    reg     last_valid = 1'b0, last_write = 1'b0;
    reg [20:0] last_addr = 21'd0, run_start = 21'd0;
    integer run_length = 0;
    reg     reset_window = 1'b1;
    reg     op_valid, op_write;
    integer idle_run = 8;
    integer turnaround_count [0:7];
    integer turnaround_index;

    initial
        for (turnaround_index = 0; turnaround_index < 8; turnaround_index = turnaround_index + 1)
            turnaround_count[turnaround_index] = 0;

    always @(posedge sram_clk) begin
        op_valid = !sram_ce_n_o;
        op_write = !sram_we_n_o;
        if (op_valid) begin
            if (op_write) pin_writes = pin_writes + 1;
            else          pin_reads  = pin_reads + 1;
        end else begin
            pin_idle = pin_idle + 1;
        end

        // one idle cycle from a write to a read, two from a read to a write
        if (op_valid && (op_write != last_write) && (idle_run < (op_write ? 2 : 1))) begin
            errors = errors + 1;
            $display("%t ERROR %0d idle cycles between %s and %s", $realtime, idle_run,
                     last_write ? "write" : "read", op_write ? "write" : "read");
        end
        if (op_valid && (op_write != last_write) && (idle_run > 0) && (idle_run < 4))
            turnaround_count[{op_write, idle_run[1:0]}] = turnaround_count[{op_write, idle_run[1:0]}] + 1;
        idle_run = op_valid ? 0 : idle_run + 1;

        // runs of consecutive words
        if (op_valid && last_valid && (op_write == last_write) &&
            (sram_addr_o == last_addr + 21'd1) && (sram_addr_o[2:0] != 3'd0)) begin
            run_length = run_length + 1;
        end else begin
            if (run_length == 8 && run_start[2:0] == 3'd0)
                runs_of_8 = runs_of_8 + 1;
            else if (run_length == 1)
                runs_of_1 = runs_of_1 + 1;
            else if (run_length != 0 && !reset_window) begin
                runs_irregular = runs_irregular + 1;
                errors = errors + 1;
                $display("%t ERROR run of %0d words from %h", $realtime, run_length, run_start);
            end
            run_length = op_valid ? 1 : 0;
            run_start = sram_addr_o;
        end

        if (op_valid && (op_write != last_write))
            pin_changes = pin_changes + 1;
        if (op_valid)
            last_write = op_write;
        last_valid = op_valid;
        last_addr  = sram_addr_o;
    end

    integer gap_pulses = 0;

    // no unknown control output once the first reset is over
    reg     started = 1'b0;
    integer unknown_outputs = 0;

    always @(posedge core_clk) begin
        if (started && ^{wr_ready, rd_req_ready, rd_valid, rd_error, host_req_ready, host_done,
                         host_error, sram_gap, sram_domain_in_reset} === 1'bx) begin
            unknown_outputs = unknown_outputs + 1;
            if (unknown_outputs <= 3)
                $display("%t ERROR unknown output: %b %b %b %b %b %b %b %b %b", $realtime, wr_ready,
                         rd_req_ready, rd_valid, rd_error, host_req_ready, host_done, host_error,
                         sram_gap, sram_domain_in_reset);
        end
    end

    always @(posedge sram_clk) begin
        if (started && ^{sram_ce_n_o, sram_we_n_o, sram_adv_o, sram_addr_o,
                         phy.data_pin[0].release_registered, phy.data_pin[71].release_registered} === 1'bx) begin
            unknown_outputs = unknown_outputs + 1;
            if (unknown_outputs <= 3)
                $display("%t ERROR unknown SRAM control output", $realtime);
        end
    end

    always @(posedge core_clk)
        if (sram_gap)
            gap_pulses = gap_pulses + 1;

    //------------------------------------------------------------------
    // measurement windows
    //------------------------------------------------------------------

    realtime window_start;
    integer  window_writes, window_reads, window_pin_writes, window_pin_reads, window_pin_idle;
    integer  window_changes, window_stalls;
    real     window_write_rate, window_pin_rate;

    task window_open;
        begin
            window_start      = $realtime;
            window_writes     = writer_words[0] + writer_words[1];
            window_reads      = reader_words[0] + reader_words[1];
            window_pin_writes = pin_writes;
            window_pin_reads  = pin_reads;
            window_pin_idle   = pin_idle;
            window_changes    = pin_changes;
            window_stalls     = writer_stalls[0] + writer_stalls[1];
        end
    endtask

    task window_close;
        input [8*64:1] name;
        real span, write_rate, read_rate, pin_write_rate, pin_read_rate;
        integer cycles;
        begin
            span = $realtime - window_start;
            write_rate = (writer_words[0] + writer_words[1] - window_writes) * 64.0 / span;
            read_rate  = (reader_words[0] + reader_words[1] - window_reads) * 64.0 / span;
            pin_write_rate = (pin_writes - window_pin_writes) * 64.0 / span;
            pin_read_rate  = (pin_reads - window_pin_reads) * 64.0 / span;
            cycles = (pin_writes - window_pin_writes) + (pin_reads - window_pin_reads) +
                     (pin_idle - window_pin_idle);
            window_write_rate = write_rate;
            window_pin_rate = pin_write_rate + pin_read_rate;
            $display("BANDWIDTH %0s over %.1f us: clients wrote %.2f Gb/s and read %.2f Gb/s, pins wrote %.2f Gb/s and read %.2f Gb/s; pins %0d write, %0d read, %0d idle of %0d cycles, %0d direction changes, %0d writer stall cycles",
                     name, span / 1000.0, write_rate, read_rate, pin_write_rate, pin_read_rate,
                     pin_writes - window_pin_writes, pin_reads - window_pin_reads,
                     pin_idle - window_pin_idle, cycles, pin_changes - window_changes,
                     writer_stalls[0] + writer_stalls[1] - window_stalls);
        end
    endtask

    //------------------------------------------------------------------
    // common tasks
    //------------------------------------------------------------------

    task wait_core;
        input integer cycles;
        begin
            repeat (cycles) @(posedge core_clk);
        end
    endtask

    task start_writer;
        input integer client;
        input [20:0]  base;
        input [20:0]  words;
        input         throttle;
        input [7:0]   generation;
        begin
            writer_cursor[client]     = base;
            writer_base[client]       = base;
            writer_limit[client]      = base + words;
            writer_throttle[client]   = throttle;
            writer_generation[client] = generation;
            writer_enable[client]     = 1'b1;
        end
    endtask

    task start_reader;
        input integer client;
        input [20:0]  base;
        input [20:0]  words;
        input         random;
        begin
            reader_base[client]   = base[20:3];
            reader_span[client]   = words[20:3];
            reader_next[client]   = 18'd0;
            reader_random[client] = random;
            reader_enable[client] = 1'b1;
        end
    endtask

    task wait_writers_done;
        integer cycles;
        begin
            cycles = 0;
            while (((writer_enable[0] && writer_cursor[0] < writer_limit[0]) ||
                    (writer_enable[1] && writer_cursor[1] < writer_limit[1]) ||
                    writer_cursor[0][2:0] != 3'd0 || writer_cursor[1][2:0] != 3'd0 ||
                    wr_valid != 2'b00) && cycles < 200000) begin
                @(posedge core_clk);
                cycles = cycles + 1;
            end
        end
    endtask

    task wait_readers_idle;
        integer cycles;
        begin
            cycles = 0;
            while ((reader_count[0] != 0 || reader_count[1] != 0 || rd_req_valid != 2'b00) &&
                   cycles < 200000) begin
                @(posedge core_clk);
                cycles = cycles + 1;
            end
            if (cycles >= 200000) begin
                errors = errors + 1;
                $display("%t ERROR readers never drained", $realtime);
            end
        end
    endtask

    // Every client must move words within 2000 cycles, or it hangs.
    task check_progress;
        input [8*40:1] name;
        integer written_a, written_b, read_a, read_b;
        begin
            written_a = writer_words[0];
            written_b = writer_words[1];
            read_a    = reader_words[0];
            read_b    = reader_words[1];
            wait_core(2000);
            if (writer_words[0] == written_a || writer_words[1] == written_b ||
                reader_words[0] == read_a || reader_words[1] == read_b) begin
                errors = errors + 1;
                $display("%t ERROR a client stalled after the %0s", $realtime, name);
            end
        end
    endtask

    // Wait for 64 sram_clk cycles without an access at the pins.
    task wait_pins_quiet;
        integer quiet;
        begin
            quiet = 0;
            while (quiet < 64) begin
                @(posedge sram_clk);
                quiet = sram_ce_n_o ? quiet + 1 : 0;
            end
        end
    endtask

    // Compare the SRAM contents of known words with the reference encoder.
    integer backdoor_words = 0;

    task backdoor_check;
        input [20:0] base;
        input [20:0] words;
        integer address;
        reg [71:0] stored;
        begin
            for (address = base; address < base + words; address = address + 1) begin
                if (kind[address] === 2'd1) begin
                    stored = {sram_high.peek_word(address), sram_low.peek_word(address)};
                    backdoor_words = backdoor_words + 1;
                    if (stored !== {reference_check(expected[address]), expected[address]}) begin
                        errors = errors + 1;
                        $display("%t ERROR SRAM word %h holds %h, expected %h", $realtime, address,
                                 stored, {reference_check(expected[address]), expected[address]});
                    end
                end
            end
        end
    endtask

    // After an SRAM reset, every block that holds a whole burst taken before
    // the reset and never written must have the void bit (bit 62 of word 1)
    // set, and no other block. Bursts cut short at the reset are not counted,
    // because a ring writer sends them again.
    integer voided_blocks = 0;
    integer lost_bursts = 0;

    task automatic check_voids;
        input integer client;
        integer    burst, word, block, first, last, lost_here;
        reg [63:0] stored, wanted;
        reg        block_lost [0:2047];
        begin
            first = gap_cursor[client] - 640;
            if (first < writer_base[client])
                first = writer_base[client];
            last = gap_cursor[client];
            for (block = first >> 10; block <= (last - 1) >> 10; block = block + 1)
                block_lost[block] = 1'b0;
            lost_here = 0;
            for (burst = first; burst < last; burst = burst + 8) begin
                for (word = burst; word < burst + 8; word = word + 1) begin
                    stored = {sram_high.peek_word(word), sram_low.peek_word(word)};
                    wanted = writer_word(word, writer_generation[client]);
                    if (word[9:0] == 10'd1)
                        stored[62] = 1'b0;
                    if (stored !== wanted && !block_lost[word >> 10]) begin
                        block_lost[word >> 10] = 1'b1;
                    end
                    if (stored !== wanted && word == burst)
                        lost_here = lost_here + 1;
                end
            end
            for (block = first >> 10; block <= (last - 1) >> 10; block = block + 1) begin
                stored = {sram_high.peek_word(block * 1024 + 1), sram_low.peek_word(block * 1024 + 1)};
                if (stored[62] !== block_lost[block]) begin
                    errors = errors + 1;
                    $display("%t ERROR writer %0d block %h: void bit %b, %0s", $realtime, client, block,
                             stored[62], block_lost[block] ? "lost bursts in it" : "nothing lost in it");
                end
                if (stored[62] === 1'b1) begin
                    voided_blocks = voided_blocks + 1;
                    if (kind[block * 1024 + 1] === 2'd1)
                        expected[block * 1024 + 1] = stored;
                end
            end
            lost_bursts = lost_bursts + lost_here;
            $display("%t writer %0d: %0d bursts lost before %h, blocks %h to %h checked", $realtime, client,
                     lost_here, gap_cursor[client], first >> 10, (last - 1) >> 10);
        end
    endtask

    task wait_voids;
        begin
            wait_core(20);
            while (dut.void_active) @(posedge core_clk);
        end
    endtask

    // error injection, bits of the 72-bit word
    task inject;
        input [20:0] address;
        input [71:0] mask;
        input [1:0]  new_kind;
        begin
            sram_low.flip_bits(address, mask[35:0]);
            sram_high.flip_bits(address, mask[71:36]);
            kind[address] = new_kind;
        end
    endtask

    //------------------------------------------------------------------
    // test sequence
    //------------------------------------------------------------------

    integer gaps_before, accept_delay, word_count, error_bit;
    reg [20:0] error_base;

    // Zero only the regions in use, because zeroing both 2M-word models takes
    // most of the run time. A lost write then reads as zero, not as X.
    task clear_region;
        input [20:0] base;
        input [20:0] words;
        integer address;
        begin
            for (address = base; address < base + words; address = address + 1) begin
                sram_low.load_word(address, 36'd0);
                sram_high.load_word(address, 36'd0);
            end
        end
    endtask

    initial begin
        clear_region(FILL_A, FILL_WORDS);
        clear_region(FILL_B, FILL_WORDS);
        clear_region(TRAFFIC_A, 21'd40000);
        clear_region(TRAFFIC_B, 21'd40000);
    end

    initial begin
        $timeformat(-9, 1, " ns", 12);

        // both resets at power-up
        repeat (20) @(posedge core_clk);
        @(posedge sram_clk) sram_rst <= 1'b0;
        @(posedge core_clk) core_rst <= 1'b0;
        while (sram_domain_in_reset || !host_req_ready) @(posedge core_clk);
        reset_window = 1'b0;
        started = 1'b1;
        $display("%t out of reset", $realtime);

        // fill, both writers unthrottled, no readers
        window_open;
        start_writer(0, FILL_A, FILL_WORDS, 1'b0, 8'd1);
        start_writer(1, FILL_B, FILL_WORDS, 1'b0, 8'd1);
        wait_writers_done;
        window_close("fill, two writers unthrottled");
        writer_enable = 2'b00;
        wait_pins_quiet;
        backdoor_check(FILL_A, FILL_WORDS);
        backdoor_check(FILL_B, FILL_WORDS);
        $display("%t fill checked, %0d words compared in the SRAM", $realtime, backdoor_words);

        // ECC: single errors in data and check bits, double errors
        error_base = FILL_A + 21'h000100;
        inject(error_base + 21'd2,  72'd1 << 3,  2'd2);
        inject(error_base + 21'd5,  72'd1 << 40, 2'd2);
        inject(error_base + 21'd8,  72'd1 << 66, 2'd2);
        inject(error_base + 21'd15, (72'd1 << 0) | (72'd1 << 1), 2'd3);
        inject(error_base + 21'd19, (72'd1 << 10) | (72'd1 << 50), 2'd3);
        inject(error_base + 21'd20, (72'd1 << 64) | (72'd1 << 65), 2'd3);
        inject(error_base + 21'd23, (72'd1 << 63) | (72'd1 << 71), 2'd3);
        inject(error_base + 21'd26, 72'd1 << 71, 2'd2);
        start_reader(0, error_base, 21'd32, 1'b0);
        wait_core(40);
        reader_enable = 2'b00;
        wait_readers_idle;

        // words that a reader takes without reporting them are not counted,
        // and reader B's reports are
        reader_reports = 2'b10;
        start_reader(0, error_base, 21'd32, 1'b0);
        wait_core(40);
        reader_enable = 2'b00;
        wait_readers_idle;
        start_reader(1, error_base, 21'd32, 1'b0);
        wait_core(40);
        reader_enable = 2'b00;
        wait_readers_idle;
        reader_reports = 2'b11;
        wait_core(50);
        if (ecc_corrected_count !== expected_corrected ||
            ecc_uncorrectable_count !== expected_uncorrectable ||
            ecc_last_error_addr !== expected_last_error) begin
            errors = errors + 1;
            $display("%t ERROR ECC status after reader reports %0d corrected, %0d uncorrectable, last %h; expected %0d, %0d, %h",
                     $realtime, ecc_corrected_count, ecc_uncorrectable_count, ecc_last_error_addr,
                     expected_corrected, expected_uncorrectable, expected_last_error);
        end
        $display("%t ECC status after reader reports %0d corrected, %0d uncorrectable, last error at %h",
                 $realtime, ecc_corrected_count, ecc_uncorrectable_count, ecc_last_error_addr);
        host_read_check(error_base + 21'd26);
        host_read_check(error_base + 21'd5);
        host_read_check(error_base + 21'd19);

        // a single error on every bit and double errors on 144 pairs, each read
        // by the host, which sees both flags
        for (error_bit = 0; error_bit < 72; error_bit = error_bit + 1) begin
            inject(error_base + 21'd32 + error_bit, 72'd1 << error_bit, 2'd2);
            host_read_check(error_base + 21'd32 + error_bit);
            inject(error_base + 21'd104 + error_bit,
                   (72'd1 << error_bit) | (72'd1 << ((error_bit + 1) % 72)), 2'd3);
            host_read_check(error_base + 21'd104 + error_bit);
            inject(error_base + 21'd176 + error_bit,
                   (72'd1 << error_bit) | (72'd1 << ((error_bit + 37) % 72)), 2'd3);
            host_read_check(error_base + 21'd176 + error_bit);
        end

        // a dead bus reads all zero through the pull-downs
        sram_low.load_word(error_base + 21'd248, 36'd0);
        sram_high.load_word(error_base + 21'd248, 36'd0);
        kind[error_base + 21'd248] = 2'd3;
        host_read_check(error_base + 21'd248);
        sram_low.load_word(error_base + 21'd249, ~36'd0);
        sram_high.load_word(error_base + 21'd249, ~36'd0);
        kind[error_base + 21'd249] = 2'd3;
        host_read_check(error_base + 21'd249);
        wait_core(50);
        if (ecc_corrected_count !== expected_corrected ||
            ecc_uncorrectable_count !== expected_uncorrectable ||
            ecc_last_error_addr !== expected_last_error) begin
            errors = errors + 1;
            $display("%t ERROR ECC status %0d corrected, %0d uncorrectable, last %h; expected %0d, %0d, %h",
                     $realtime, ecc_corrected_count, ecc_uncorrectable_count, ecc_last_error_addr,
                     expected_corrected, expected_uncorrectable, expected_last_error);
        end
        $display("%t ECC status %0d corrected, %0d uncorrectable, last error at %h", $realtime,
                 ecc_corrected_count, ecc_uncorrectable_count, ecc_last_error_addr);

        // host write then read back
        host_access(1'b1, 21'h1FFFF5, 64'h0123456789ABCDEF);
        if (host_status !== 3'b000) begin
            errors = errors + 1;
            $display("%t ERROR host write status %b", $realtime, host_status);
        end
        expected[21'h1FFFF5] = 64'h0123456789ABCDEF;
        kind[21'h1FFFF5] = 2'd1;
        host_read_check(21'h1FFFF5);

        // capture at tap burst rate, both readers flat out, host in the background
        start_writer(0, TRAFFIC_A, 21'd40000, 1'b1, 8'd2);
        start_writer(1, TRAFFIC_B, 21'd40000, 1'b1, 8'd2);
        start_reader(0, FILL_A, FILL_WORDS, 1'b1);
        start_reader(1, FILL_B, FILL_WORDS, 1'b1);
        wait_core(1000);
        window_open;
        wait_core(8000);
        window_close("capture at 2 x 2.4 Gb/s, two readers unthrottled");
        // Every burst paying two idle cycles would still leave 8/10 of the peak.
        if (window_pin_rate < 7.68 || window_write_rate < 4.75) begin
            errors = errors + 1;
            $display("%t ERROR the pins carried %.2f Gb/s with capture writing %.2f Gb/s", $realtime,
                     window_pin_rate, window_write_rate);
        end

        // the same with replay at the emulator link cap and the host reading
        reader_throttle = 2'b11;
        host_region_base = FILL_B;
        host_background = 1'b1;
        wait_core(1000);
        window_open;
        wait_core(8000);
        window_close("capture at 2 x 2.4 Gb/s, replay at 2.7 Gb/s, host");

        // SRAM domain reset alone, mid-traffic
        gaps_before = gap_pulses;
        host_background_stop;
        wait_core(400);
        reset_window = 1'b1;
        // a host read in flight when the reset comes, then one posted during it
        fork
            host_access(1'b0, FILL_B + 21'd5, 64'd0);
            begin
                wait_core(4);
                @(posedge sram_clk) sram_rst <= 1'b1;
            end
        join
        if (host_status !== 3'b100) begin
            errors = errors + 1;
            $display("%t ERROR host read in flight at the SRAM reset ended with status %b", $realtime,
                     host_status);
        end
        while (!sram_domain_in_reset) @(posedge core_clk);
        host_access(1'b0, FILL_A + 21'd9, 64'd0);
        if (host_status !== 3'b100) begin
            errors = errors + 1;
            $display("%t ERROR host read during SRAM reset ended with status %b", $realtime, host_status);
        end else begin
            $display("%t host read during SRAM reset failed after %0d cycles, as required", $realtime,
                     host_cycles);
        end
        repeat (30) @(posedge sram_clk);
        @(posedge sram_clk) sram_rst <= 1'b0;
        // first cycle after the reset: a host read of a good word
        @(negedge sram_domain_in_reset);
        host_read_check(FILL_B + 21'd77);
        if (host_wait_cycles != 0) begin
            errors = errors + 1;
            $display("%t ERROR host port not ready in the first cycle after the SRAM reset", $realtime);
        end
        if (gap_pulses != gaps_before + 1) begin
            errors = errors + 1;
            $display("%t ERROR %0d sram_gap pulses for one SRAM reset", $realtime, gap_pulses - gaps_before);
        end
        $display("%t SRAM reset alone: %0d gap pulse, host read in the first cycle after it done in %0d cycles",
                 $realtime, gap_pulses - gaps_before, host_cycles);
        check_progress("SRAM reset");
        wait_voids;
        check_voids(0);
        check_voids(1);
        wait_core(500);
        reset_window = 1'b0;
        host_background = 1'b1;
        wait_core(3000);

        // a one-cycle SRAM reset, mid-traffic, with reads in flight
        host_background_stop;
        reader_throttle = 2'b00;
        wait_core(200);
        gaps_before = gap_pulses;
        reset_window = 1'b1;
        // hit the reset while the last word of a read burst is at the pins
        @(posedge sram_clk);
        while (sram_ce_n_o || !sram_we_n_o || sram_addr_o[2:0] != 3'd7) @(posedge sram_clk);
        sram_rst <= 1'b1;
        @(posedge sram_clk) sram_rst <= 1'b0;
        wait_core(200);
        reader_throttle = 2'b11;
        host_read_check(FILL_B + 21'd300);
        if (gap_pulses != gaps_before + 1) begin
            errors = errors + 1;
            $display("%t ERROR %0d sram_gap pulses for a one-cycle SRAM reset", $realtime,
                     gap_pulses - gaps_before);
        end
        $display("%t one-cycle SRAM reset: %0d gap pulse", $realtime, gap_pulses - gaps_before);
        check_progress("one-cycle SRAM reset");
        wait_voids;
        check_voids(0);
        check_voids(1);
        wait_core(500);
        reset_window = 1'b0;
        host_background = 1'b1;
        wait_core(3000);

        // core reset alone, mid-traffic
        gaps_before = gap_pulses;
        host_background_stop;
        wait_core(400);
        reset_window = 1'b1;
        @(posedge core_clk) core_rst <= 1'b1;
        wait_core(10);
        @(posedge core_clk) core_rst <= 1'b0;
        // first cycle after the reset: a host read, taken once the SRAM side is back
        host_read_check(FILL_B + 21'd1234);
        accept_delay = host_wait_cycles;
        if (gap_pulses != gaps_before) begin
            errors = errors + 1;
            $display("%t ERROR core reset raised sram_gap", $realtime);
        end
        $display("%t core reset alone: host read posted in the first cycle after it taken after %0d cycles, no gap pulse",
                 $realtime, accept_delay);
        check_progress("core reset");
        wait_core(500);
        reset_window = 1'b0;
        host_background = 1'b1;
        wait_core(3000);
        host_background_stop;
        wait_core(400);

        // saturation: both writers unthrottled with both readers requesting
        writer_throttle = 2'b00;
        reader_throttle = 2'b00;
        wait_core(3000);
        window_open;
        wait_core(3000);
        window_close("two writers unthrottled, two readers");

        // SRAM reset with both writer FIFOs full, timed so that the bursts
        // lost in them start in the block before the writers' current one
        reset_window = 1'b1;
        gaps_before = gap_pulses;
        while (writer_cursor[0][9:0] < 10'd150 || writer_cursor[0][9:0] > 10'd400) @(posedge core_clk);
        @(posedge sram_clk) sram_rst <= 1'b1;
        repeat (30) @(posedge sram_clk);
        @(posedge sram_clk) sram_rst <= 1'b0;
        @(negedge sram_domain_in_reset);
        writer_enable = 2'b00;
        reader_enable = 2'b00;
        wait_writers_done;
        wait_readers_idle;
        wait_voids;
        check_voids(0);
        check_voids(1);
        if (gap_pulses != gaps_before + 1) begin
            errors = errors + 1;
            $display("%t ERROR %0d sram_gap pulses for the SRAM reset with full FIFOs", $realtime,
                     gap_pulses - gaps_before);
        end
        reset_window = 1'b0;
        writer_enable = 2'b00;
        wait_writers_done;
        wait_core(2000);
        reader_enable = 2'b00;
        wait_readers_idle;

        // read back everything the writers left known
        word_count = reader_words[0];
        start_reader(0, TRAFFIC_A, writer_cursor[0] - TRAFFIC_A, 1'b0);
        start_reader(1, TRAFFIC_B, writer_cursor[1] - TRAFFIC_B, 1'b0);
        wait_core((writer_cursor[0] - TRAFFIC_A) / 8 * 14 + 2000);
        reader_enable = 2'b00;
        wait_readers_idle;
        wait_pins_quiet;
        backdoor_check(TRAFFIC_A, writer_cursor[0] - TRAFFIC_A);
        backdoor_check(TRAFFIC_B, writer_cursor[1] - TRAFFIC_B);
        $display("%t read back %0d words, %0d words compared in the SRAM in all", $realtime,
                 reader_words[0] - word_count, backdoor_words);

        // summary
        $display("pins: %0d bursts of 8, %0d single words, %0d irregular runs", runs_of_8, runs_of_1,
                 runs_irregular);
        $display("turnarounds: read to write after 2 idle cycles %0d, after 3 %0d; write to read after 1 %0d, after 2 %0d",
                 turnaround_count[6], turnaround_count[7], turnaround_count[1], turnaround_count[2]);
        $display("host: longest access %0d core cycles, %0d background reads", host_latency_max,
                 host_background_reads);
        $display("SRAM models: %0d contention, %0d undriven writes", sram_low.contention_errors +
                 sram_high.contention_errors, sram_low.undriven_writes + sram_high.undriven_writes);
        $display("voids: %0d bursts lost in SRAM resets, %0d blocks voided", lost_bursts, voided_blocks);
        if (lost_bursts < 60) begin
            errors = errors + 1;
            $display("ERROR only %0d bursts lost, so the void check did not test much", lost_bursts);
        end
        $display("unknown control outputs after reset: %0d cycles", unknown_outputs);
        errors = errors + unknown_outputs + sram_low.contention_errors + sram_high.contention_errors +
                 sram_low.undriven_writes + sram_high.undriven_writes;
        if (errors == 0)
            $display("RESULT: PASS");
        else
            $display("RESULT: FAIL, %0d errors", errors);
        $finish;
    end

    // overall time-out
    initial begin
        #20000000;
        $display("RESULT: FAIL, time-out");
        $finish;
    end

endmodule
