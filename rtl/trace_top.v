// PCIe trace recorder-replayer, top level of the LFE5U-85F image.
//
// Each trace link has its own receiver, decoder with capture filter and
// compressor, which writes its ring through the ring manager into the SRAM
// pair. A decompressor per direction reads a ring back, for the ring checker
// or for replay, which plays the host side against an emulated endpoint over
// the emulator link. The host reaches every unit over SPI.
module trace_top #(
    parameter [31:0] BUILD_COMMIT = 32'd0,
    parameter        BUILD_MODIFIED = 1
) (
    input          osc_clk_i,
    input          board_rst_n_i,

    input          rxa_clk_i,
    input          rxa_frame_i,
    input  [3:0]   rxa_data_i,
    input          rxb_clk_i,
    input          rxb_frame_i,
    input  [3:0]   rxb_data_i,

    inout  [71:0]  sram_dq_io,
    output [1:0]   sram_clk_o,
    output [20:0]  sram_addr_o,
    output         sram_ce_n_o,
    output         sram_we_n_o,
    output         sram_adv_o,

    input          emu_clk_i,
    input          emu_rst_n_i,
    output         emu_link_rst_n_o,
    input  [15:0]  emu_rx_data_i,
    input          emu_rx_valid_i,
    input          emu_rx_last_i,
    output         emu_rx_credit_o,
    output [1:0]   emu_rx_credit_class_o,
    output [15:0]  emu_tx_data_o,
    output         emu_tx_valid_o,
    output         emu_tx_last_o,
    input          emu_tx_credit_i,
    input  [1:0]   emu_tx_credit_class_i,

    input          spi_sck_i,
    input          spi_cs_n_i,
    input          spi_mosi_i,
    output         spi_miso_o,
    output         irq_n_o
);

    // clocks and resets
    wire       core_clk;
    wire       sram_clk;
    wire       sram_fwd_clk;
    wire       pll_locked;
    wire       board_rst;
    wire       core_rst;
    wire [1:0] sram_rst;
    wire [4:0] test_reset;

    clock_reset clocks (
        .osc_clk(osc_clk_i),
        .board_rst_n(board_rst_n_i),
        .core_test_rst(test_reset[0]),
        .sram_test_rst(test_reset[1]),
        .core_clk(core_clk),
        .sram_clk(sram_clk),
        .sram_fwd_clk(sram_fwd_clk),
        .pll_locked(pll_locked),
        .board_rst(board_rst),
        .core_rst(core_rst),
        .sram_rst(sram_rst)
    );

    wire emu_clk = emu_clk_i;
    wire emu_rst;

    reset_sync emu_reset_sync (
        .clock(emu_clk),
        .async_reset(board_rst | ~emu_rst_n_i | test_reset[4]),
        .reset(emu_rst)
    );

    wire pll_locked_core;

    sync_bit #(.STAGES(2)) pll_locked_sync (
        .clk(core_clk),
        .rst(1'b0),
        .d(pll_locked),
        .q(pll_locked_core)
    );


    // time base
    wire        time_load;
    wire [47:0] time_load_value;
    wire [47:0] time_now;
    wire [47:0] time_gray;

    time_base time_counter (
        .core_clk(core_clk),
        .core_rst(core_rst),
        .load(time_load),
        .load_value(time_load_value),
        .time_now(time_now),
        .time_gray(time_gray)
    );

    // register bus
    wire        reg_write;
    wire        reg_read;
    wire [13:0] reg_addr;
    wire [31:0] reg_wdata;
    wire [31:0] reg_rdata;

    spi_regbus spi (
        .core_clk(core_clk),
        .core_rst(core_rst),
        .spi_sclk(spi_sck_i),
        .spi_cs_n(spi_cs_n_i),
        .spi_mosi(spi_mosi_i),
        .spi_miso(spi_miso_o),
        .reg_write(reg_write),
        .reg_read(reg_read),
        .reg_addr(reg_addr),
        .reg_wdata(reg_wdata),
        .reg_rdata(reg_rdata)
    );

    // bus copies
    // The bus is registered once near each block that decodes it, because
    // one copy reaching both decoders and the register file across the die
    // did not fit the clock. The copies are kept apart on purpose, so yosys
    // must not merge them. The strobes are cleared as soon as the core reset
    // asserts, so no block sees a transfer while it is in reset and the
    // blocks need not gate their write enables with the reset themselves.
    /* verilator lint_off PROCASSINIT */
    reg        bus_file_write = 1'b0;
    reg        bus_file_read = 1'b0;
    reg [13:0] bus_file_addr;
    reg [31:0] bus_file_wdata;
    reg        bus_a_write = 1'b0;
    reg        bus_a_read = 1'b0;
    reg [13:0] bus_a_addr;
    reg [31:0] bus_a_wdata;
    reg        bus_b_write = 1'b0;
    reg        bus_b_read = 1'b0;
    reg [13:0] bus_b_addr;
    reg [31:0] bus_b_wdata;
    reg        bus_r_write = 1'b0;
    reg        bus_r_read = 1'b0;
    reg [13:0] bus_r_addr;
    reg [31:0] bus_r_wdata;
    /* verilator lint_on PROCASSINIT */

    (* keep *)
    always @(posedge core_clk or posedge core_rst) begin
        if (core_rst) begin
            bus_file_write <= 1'b0;
            bus_file_read <= 1'b0;
        end else begin
            bus_file_write <= reg_write;
            bus_file_read <= reg_read;
        end
    end

    (* keep *)
    always @(posedge core_clk) begin
        bus_file_addr <= reg_addr;
        bus_file_wdata <= reg_wdata;
    end

    (* keep *)
    always @(posedge core_clk or posedge core_rst) begin
        if (core_rst) begin
            bus_a_write <= 1'b0;
            bus_a_read <= 1'b0;
        end else begin
            bus_a_write <= reg_write;
            bus_a_read <= reg_read;
        end
    end

    (* keep *)
    always @(posedge core_clk) begin
        bus_a_addr <= reg_addr;
        bus_a_wdata <= reg_wdata;
    end

    (* keep *)
    always @(posedge core_clk or posedge core_rst) begin
        if (core_rst) begin
            bus_b_write <= 1'b0;
            bus_b_read <= 1'b0;
        end else begin
            bus_b_write <= reg_write;
            bus_b_read <= reg_read;
        end
    end

    (* keep *)
    always @(posedge core_clk) begin
        bus_b_addr <= reg_addr;
        bus_b_wdata <= reg_wdata;
    end

    (* keep *)
    always @(posedge core_clk or posedge core_rst) begin
        if (core_rst) begin
            bus_r_write <= 1'b0;
            bus_r_read <= 1'b0;
        end else begin
            bus_r_write <= reg_write;
            bus_r_read <= reg_read;
        end
    end

    (* keep *)
    always @(posedge core_clk) begin
        bus_r_addr <= reg_addr;
        bus_r_wdata <= reg_wdata;
    end

    // receivers
    wire [34:0]  link_a_delays;
    wire         link_a_relock;
    wire         link_a_scan_start;
    wire [7:0]   link_a_status;
    wire [223:0] link_a_counters;
    wire [639:0] link_a_scan_map;
    wire         rxa_valid;
    wire [1:0]   rxa_kind;
    wire [31:0]  rxa_data;
    wire         rxa_first;
    wire [47:0]  rxa_stamp;
    wire [1:0]   rxa_status;
    wire [1:0]   rxa_event;
    wire [1:0]   rxa_reason;

    link_rx link_a (
        .core_clk(core_clk),
        .core_rst(core_rst),
        .test_rst(test_reset[2]),
        .pin_clk(rxa_clk_i),
        .pin_frame(rxa_frame_i),
        .pin_data(rxa_data_i),
        .time_gray(time_gray),
        .time_now(time_now),
        .delays(link_a_delays),
        .relock(link_a_relock),
        .scan_start(link_a_scan_start),
        .status(link_a_status),
        .counters(link_a_counters),
        .scan_map(link_a_scan_map),
        .link_up(),
        .rx_valid(rxa_valid),
        .rx_kind(rxa_kind),
        .rx_data(rxa_data),
        .rx_first(rxa_first),
        .rx_stamp(rxa_stamp),
        .rx_status(rxa_status),
        .rx_event(rxa_event),
        .rx_reason(rxa_reason)
    );

    wire [34:0]  link_b_delays;
    wire         link_b_relock;
    wire         link_b_scan_start;
    wire [7:0]   link_b_status;
    wire [223:0] link_b_counters;
    wire [639:0] link_b_scan_map;
    wire         rxb_valid;
    wire [1:0]   rxb_kind;
    wire [31:0]  rxb_data;
    wire         rxb_first;
    wire [47:0]  rxb_stamp;
    wire [1:0]   rxb_status;
    wire [1:0]   rxb_event;
    wire [1:0]   rxb_reason;

    link_rx link_b (
        .core_clk(core_clk),
        .core_rst(core_rst),
        .test_rst(test_reset[3]),
        .pin_clk(rxb_clk_i),
        .pin_frame(rxb_frame_i),
        .pin_data(rxb_data_i),
        .time_gray(time_gray),
        .time_now(time_now),
        .delays(link_b_delays),
        .relock(link_b_relock),
        .scan_start(link_b_scan_start),
        .status(link_b_status),
        .counters(link_b_counters),
        .scan_map(link_b_scan_map),
        .link_up(),
        .rx_valid(rxb_valid),
        .rx_kind(rxb_kind),
        .rx_data(rxb_data),
        .rx_first(rxb_first),
        .rx_stamp(rxb_stamp),
        .rx_status(rxb_status),
        .rx_event(rxb_event),
        .rx_reason(rxb_reason)
    );

    // decoders and capture filters
    wire [31:0]  decoder_a_rdata;
    wire [31:0]  decoder_b_rdata;

    wire         reca_valid;
    wire         reca_ready;
    wire [1:0]   reca_beat;
    wire [127:0] reca_header;
    wire [47:0]  reca_stamp;
    wire [11:0]  reca_seq;
    wire         reca_header_only;
    wire [31:0]  reca_data;
    wire [1:0]   reca_status;
    wire [2:0]   reca_event;
    wire [15:0]  reca_event_arg;

    capture_decoder #(.DIRECTION(0)) decoder_a (
        .core_clk(core_clk),
        .core_rst(core_rst),
        .time_now(time_now),
        .rx_valid(rxa_valid),
        .rx_kind(rxa_kind),
        .rx_data(rxa_data),
        .rx_first(rxa_first),
        .rx_stamp(rxa_stamp),
        .rx_status(rxa_status),
        .rx_event(rxa_event),
        .rx_reason(rxa_reason),
        .rec_valid(reca_valid),
        .rec_ready(reca_ready),
        .rec_beat(reca_beat),
        .rec_header(reca_header),
        .rec_stamp(reca_stamp),
        .rec_seq(reca_seq),
        .rec_header_only(reca_header_only),
        .rec_data(reca_data),
        .rec_status(reca_status),
        .rec_event(reca_event),
        .rec_event_arg(reca_event_arg),
        .reg_write(bus_a_write),
        .reg_read(bus_a_read),
        .reg_select(bus_a_addr[13:10] == 4'd3),
        .reg_addr(bus_a_addr[9:0]),
        .reg_wdata(bus_a_wdata),
        .reg_rdata(decoder_a_rdata)
    );

    wire         recb_valid;
    wire         recb_ready;
    wire [1:0]   recb_beat;
    wire [127:0] recb_header;
    wire [47:0]  recb_stamp;
    wire [11:0]  recb_seq;
    wire         recb_header_only;
    wire [31:0]  recb_data;
    wire [1:0]   recb_status;
    wire [2:0]   recb_event;
    wire [15:0]  recb_event_arg;

    capture_decoder #(.DIRECTION(1)) decoder_b (
        .core_clk(core_clk),
        .core_rst(core_rst),
        .time_now(time_now),
        .rx_valid(rxb_valid),
        .rx_kind(rxb_kind),
        .rx_data(rxb_data),
        .rx_first(rxb_first),
        .rx_stamp(rxb_stamp),
        .rx_status(rxb_status),
        .rx_event(rxb_event),
        .rx_reason(rxb_reason),
        .rec_valid(recb_valid),
        .rec_ready(recb_ready),
        .rec_beat(recb_beat),
        .rec_header(recb_header),
        .rec_stamp(recb_stamp),
        .rec_seq(recb_seq),
        .rec_header_only(recb_header_only),
        .rec_data(recb_data),
        .rec_status(recb_status),
        .rec_event(recb_event),
        .rec_event_arg(recb_event_arg),
        .reg_write(bus_b_write),
        .reg_read(bus_b_read),
        .reg_select(bus_b_addr[13:10] == 4'd4),
        .reg_addr(bus_b_addr[9:0]),
        .reg_wdata(bus_b_wdata),
        .reg_rdata(decoder_b_rdata)
    );

    // compressors and ring writers
    wire        capture_a_run;
    wire        capture_a_overwrite;
    wire [10:0] ring_a_base;
    wire [11:0] ring_a_blocks;
    wire        writer_a_running;
    wire        writer_a_full;
    wire [31:0] writer_a_blocks;
    wire [20:0] writer_a_pointer;
    wire [31:0] writer_a_records;
    wire [31:0] writer_a_bytes;
    wire [31:0] writer_a_discarded;
    wire        wra_valid;
    wire        wra_ready;
    wire [20:0] wra_addr;
    wire [63:0] wra_data;
    wire        sram_gap;

    header_compressor #(.DIRECTION(0)) compressor_a (
        .core_clk(core_clk),
        .core_rst(core_rst),
        .rec_valid(reca_valid),
        .rec_ready(reca_ready),
        .rec_beat(reca_beat),
        .rec_header(reca_header),
        .rec_stamp(reca_stamp),
        .rec_seq(reca_seq),
        .rec_header_only(reca_header_only),
        .rec_data(reca_data),
        .rec_status(reca_status),
        .rec_event(reca_event),
        .rec_event_arg(reca_event_arg),
        .run(capture_a_run),
        .overwrite(capture_a_overwrite),
        .region_base(ring_a_base),
        .region_blocks(ring_a_blocks),
        .time_now(time_now),
        .sram_gap(sram_gap),
        .running(writer_a_running),
        .blocks_written(writer_a_blocks),
        .write_pointer(writer_a_pointer),
        .ring_full(writer_a_full),
        .records_written(writer_a_records),
        .bytes_written(writer_a_bytes),
        .records_discarded(writer_a_discarded),
        .wr_valid(wra_valid),
        .wr_ready(wra_ready),
        .wr_addr(wra_addr),
        .wr_data(wra_data)
    );

    wire        capture_b_run;
    wire        capture_b_overwrite;
    wire [10:0] ring_b_base;
    wire [11:0] ring_b_blocks;
    wire        writer_b_running;
    wire        writer_b_full;
    wire [31:0] writer_b_blocks;
    wire [20:0] writer_b_pointer;
    wire [31:0] writer_b_records;
    wire [31:0] writer_b_bytes;
    wire [31:0] writer_b_discarded;
    wire        wrb_valid;
    wire        wrb_ready;
    wire [20:0] wrb_addr;
    wire [63:0] wrb_data;

    header_compressor #(.DIRECTION(1)) compressor_b (
        .core_clk(core_clk),
        .core_rst(core_rst),
        .rec_valid(recb_valid),
        .rec_ready(recb_ready),
        .rec_beat(recb_beat),
        .rec_header(recb_header),
        .rec_stamp(recb_stamp),
        .rec_seq(recb_seq),
        .rec_header_only(recb_header_only),
        .rec_data(recb_data),
        .rec_status(recb_status),
        .rec_event(recb_event),
        .rec_event_arg(recb_event_arg),
        .run(capture_b_run),
        .overwrite(capture_b_overwrite),
        .region_base(ring_b_base),
        .region_blocks(ring_b_blocks),
        .time_now(time_now),
        .sram_gap(sram_gap),
        .running(writer_b_running),
        .blocks_written(writer_b_blocks),
        .write_pointer(writer_b_pointer),
        .ring_full(writer_b_full),
        .records_written(writer_b_records),
        .bytes_written(writer_b_bytes),
        .records_discarded(writer_b_discarded),
        .wr_valid(wrb_valid),
        .wr_ready(wrb_ready),
        .wr_addr(wrb_addr),
        .wr_data(wrb_data)
    );

    // decompressors
    wire        check_a_run;
    wire [10:0] check_a_base;
    wire [11:0] check_a_blocks;
    wire [11:0] check_a_start_block;
    wire [31:0] check_a_block_limit;
    wire        check_a_busy;
    wire        check_a_done;
    wire        check_a_end_seen;
    wire        check_a_aborted;
    wire        rda_req_valid;
    wire        rda_req_ready;
    wire [17:0] rda_req_addr;
    wire        rda_valid;
    wire [63:0] rda_data;
    wire        rda_error;
    wire        rda_corrected;
    wire        rda_ecc_report;
    wire        rda_ecc_uncorrectable;
    wire [20:0] rda_ecc_address;

    wire         outa_valid;
    wire         outa_ready;
    wire [1:0]   outa_beat;
    wire [127:0] outa_header;
    wire [47:0]  outa_stamp;
    wire [11:0]  outa_seq;
    wire         outa_header_only;
    wire [31:0]  outa_data;
    wire [1:0]   outa_status;
    wire [2:0]   outa_event;
    wire [15:0]  outa_event_arg;

    decompressor decompressor_a (
        .core_clk(core_clk),
        .core_rst(core_rst),
        .run(check_a_run),
        .sram_gap(sram_gap),
        .region_base(check_a_base),
        .region_blocks(check_a_blocks),
        .start_position(check_a_start_block),
        .block_limit(check_a_block_limit),
        .busy(check_a_busy),
        .done(check_a_done),
        .end_seen(check_a_end_seen),
        .aborted(check_a_aborted),
        .rd_req_valid(rda_req_valid),
        .rd_req_ready(rda_req_ready),
        .rd_req_addr(rda_req_addr),
        .rd_valid(rda_valid),
        .rd_data(rda_data),
        .rd_error(rda_error),
        .rd_corrected(rda_corrected),
        .rd_ecc_report(rda_ecc_report),
        .rd_ecc_uncorrectable(rda_ecc_uncorrectable),
        .rd_ecc_address(rda_ecc_address),
        .rec_valid(outa_valid),
        .rec_ready(outa_ready),
        .rec_beat(outa_beat),
        .rec_header(outa_header),
        .rec_stamp(outa_stamp),
        .rec_seq(outa_seq),
        .rec_header_only(outa_header_only),
        .rec_data(outa_data),
        .rec_status(outa_status),
        .rec_event(outa_event),
        .rec_event_arg(outa_event_arg)
    );

    wire        check_b_run;
    wire [10:0] check_b_base;
    wire [11:0] check_b_blocks;
    wire [11:0] check_b_start_block;
    wire [31:0] check_b_block_limit;
    wire        check_b_busy;
    wire        check_b_done;
    wire        check_b_end_seen;
    wire        check_b_aborted;
    wire        rdb_req_valid;
    wire        rdb_req_ready;
    wire [17:0] rdb_req_addr;
    wire        rdb_valid;
    wire [63:0] rdb_data;
    wire        rdb_error;
    wire        rdb_corrected;
    wire        rdb_ecc_report;
    wire        rdb_ecc_uncorrectable;
    wire [20:0] rdb_ecc_address;

    wire         outb_valid;
    wire         outb_ready;
    wire [1:0]   outb_beat;
    wire [127:0] outb_header;
    wire [47:0]  outb_stamp;
    wire [11:0]  outb_seq;
    wire         outb_header_only;
    wire [31:0]  outb_data;
    wire [1:0]   outb_status;
    wire [2:0]   outb_event;
    wire [15:0]  outb_event_arg;

    decompressor decompressor_b (
        .core_clk(core_clk),
        .core_rst(core_rst),
        .run(check_b_run),
        .sram_gap(sram_gap),
        .region_base(check_b_base),
        .region_blocks(check_b_blocks),
        .start_position(check_b_start_block),
        .block_limit(check_b_block_limit),
        .busy(check_b_busy),
        .done(check_b_done),
        .end_seen(check_b_end_seen),
        .aborted(check_b_aborted),
        .rd_req_valid(rdb_req_valid),
        .rd_req_ready(rdb_req_ready),
        .rd_req_addr(rdb_req_addr),
        .rd_valid(rdb_valid),
        .rd_data(rdb_data),
        .rd_error(rdb_error),
        .rd_corrected(rdb_corrected),
        .rd_ecc_report(rdb_ecc_report),
        .rd_ecc_uncorrectable(rdb_ecc_uncorrectable),
        .rd_ecc_address(rdb_ecc_address),
        .rec_valid(outb_valid),
        .rec_ready(outb_ready),
        .rec_beat(outb_beat),
        .rec_header(outb_header),
        .rec_stamp(outb_stamp),
        .rec_seq(outb_seq),
        .rec_header_only(outb_header_only),
        .rec_data(outb_data),
        .rec_status(outb_status),
        .rec_event(outb_event),
        .rec_event_arg(outb_event_arg)
    );

    // ring checkers
    // During replay the engine and the checker both take each beat, each at
    // its own time. A flag per consumer remembers that it has taken the beat,
    // and the beat leaves the decompressor once both have it, so neither sees
    // its valid drop before it takes the beat. A stopped decode withdraws its
    // beat, and the flags are then cleared, so the first beat of the next
    // decode reaches both consumers.
    //
    // The fork decides from flip-flops only. The checker's ready and the
    // engine's ready are flip-flops in their units, the replay bit is
    // registered here at the same time as the engine registers it, and the
    // decompressor's ready only moves its slot pointers. The engine's ready
    // crosses 40 to 50 columns, so it must meet no more than the few levels
    // of logic in front of the took flags and the slot pointers.
    wire replay_active;
    wire replay_a_ready;
    wire replay_b_ready;
    wire checker_a_ready;
    wire checker_b_ready;
    reg  engine_a_took;
    reg  engine_b_took;
    reg  checker_a_took;
    reg  checker_b_took;

    reg  replay_fork_a;
    reg  replay_fork_b;

    // one copy a fork, so that yosys does not merge them
    (* keep *)
    always @(posedge core_clk) begin
        replay_fork_a <= replay_active;
        replay_fork_b <= replay_active;
    end

    wire engine_a_valid = outa_valid && replay_fork_a && !engine_a_took;
    wire engine_b_valid = outb_valid && replay_fork_b && !engine_b_took;
    wire checker_a_valid = outa_valid && !checker_a_took;
    wire checker_b_valid = outb_valid && !checker_b_took;
    wire engine_a_take = engine_a_valid && replay_a_ready;
    wire engine_b_take = engine_b_valid && replay_b_ready;
    wire checker_a_take = checker_a_valid && checker_a_ready;
    wire checker_b_take = checker_b_valid && checker_b_ready;

    assign outa_ready = (!replay_fork_a || engine_a_took || replay_a_ready) &&
                        (checker_a_took || checker_a_ready);
    assign outb_ready = (!replay_fork_b || engine_b_took || replay_b_ready) &&
                        (checker_b_took || checker_b_ready);

    always @(posedge core_clk) begin
        if (core_rst || !outa_valid || outa_ready) begin
            engine_a_took <= 1'b0;
            checker_a_took <= 1'b0;
        end else begin
            engine_a_took <= engine_a_took || engine_a_take;
            checker_a_took <= checker_a_took || checker_a_take;
        end
        if (core_rst || !outb_valid || outb_ready) begin
            engine_b_took <= 1'b0;
            checker_b_took <= 1'b0;
        end else begin
            engine_b_took <= engine_b_took || engine_b_take;
            checker_b_took <= checker_b_took || checker_b_take;
        end
    end

    reg check_a_run_last;
    reg check_b_run_last;

    always @(posedge core_clk) begin
        if (core_rst) begin
            check_a_run_last <= 1'b0;
            check_b_run_last <= 1'b0;
        end else begin
            check_a_run_last <= check_a_run;
            check_b_run_last <= check_b_run;
        end
    end

    wire [31:0] check_a_records;
    wire [31:0] check_a_crc;
    wire [31:0] check_a_ring_errors;
    wire [31:0] check_a_events;

    stream_check checker_a (
        .core_clk(core_clk),
        .core_rst(core_rst),
        .clear(check_a_run && !check_a_run_last),
        .rec_valid(checker_a_valid),
        .rec_ready(checker_a_ready),
        .rec_beat(outa_beat),
        .rec_header(outa_header),
        .rec_stamp(outa_stamp),
        .rec_seq(outa_seq),
        .rec_header_only(outa_header_only),
        .rec_data(outa_data),
        .rec_status(outa_status),
        .rec_event(outa_event),
        .rec_event_arg(outa_event_arg),
        .records(check_a_records),
        .stream_crc(check_a_crc),
        .ring_errors(check_a_ring_errors),
        .events(check_a_events)
    );

    wire [31:0] check_b_records;
    wire [31:0] check_b_crc;
    wire [31:0] check_b_ring_errors;
    wire [31:0] check_b_events;

    stream_check checker_b (
        .core_clk(core_clk),
        .core_rst(core_rst),
        .clear(check_b_run && !check_b_run_last),
        .rec_valid(checker_b_valid),
        .rec_ready(checker_b_ready),
        .rec_beat(outb_beat),
        .rec_header(outb_header),
        .rec_stamp(outb_stamp),
        .rec_seq(outb_seq),
        .rec_header_only(outb_header_only),
        .rec_data(outb_data),
        .rec_status(outb_status),
        .rec_event(outb_event),
        .rec_event_arg(outb_event_arg),
        .records(check_b_records),
        .stream_crc(check_b_crc),
        .ring_errors(check_b_ring_errors),
        .events(check_b_events)
    );

    // ring manager and SRAM pins
    wire        host_req_valid;
    wire        host_req_ready;
    wire        host_write;
    wire [20:0] host_addr;
    wire [63:0] host_wdata;
    wire        host_done;
    wire [63:0] host_rdata;
    wire [2:0]  host_error;
    wire [31:0] ecc_corrected;
    wire [31:0] ecc_uncorrectable;
    wire [20:0] ecc_last_addr;
    wire        sram_in_reset;
    wire [20:0] phy_addr;
    wire        phy_ce_n;
    wire        phy_we_n;
    wire        phy_adv;
    wire [71:0] phy_dq_out;
    wire [71:0] phy_dq_oe;
    wire [71:0] phy_dq_in;

    ring_manager rings (
        .core_clk(core_clk),
        .core_rst(core_rst),
        .sram_clk(sram_clk),
        .sram_rst(sram_rst[0]),
        .wra_valid(wra_valid),
        .wra_ready(wra_ready),
        .wra_addr(wra_addr),
        .wra_data(wra_data),
        .wrb_valid(wrb_valid),
        .wrb_ready(wrb_ready),
        .wrb_addr(wrb_addr),
        .wrb_data(wrb_data),
        .rda_req_valid(rda_req_valid),
        .rda_req_ready(rda_req_ready),
        .rda_req_addr(rda_req_addr),
        .rda_valid(rda_valid),
        .rda_data(rda_data),
        .rda_error(rda_error),
        .rda_corrected(rda_corrected),
        .rda_ecc_report(rda_ecc_report),
        .rda_ecc_uncorrectable(rda_ecc_uncorrectable),
        .rda_ecc_address(rda_ecc_address),
        .rdb_req_valid(rdb_req_valid),
        .rdb_req_ready(rdb_req_ready),
        .rdb_req_addr(rdb_req_addr),
        .rdb_valid(rdb_valid),
        .rdb_data(rdb_data),
        .rdb_error(rdb_error),
        .rdb_corrected(rdb_corrected),
        .rdb_ecc_report(rdb_ecc_report),
        .rdb_ecc_uncorrectable(rdb_ecc_uncorrectable),
        .rdb_ecc_address(rdb_ecc_address),
        .host_req_valid(host_req_valid),
        .host_req_ready(host_req_ready),
        .host_write(host_write),
        .host_addr(host_addr),
        .host_wdata(host_wdata),
        .host_done(host_done),
        .host_rdata(host_rdata),
        .host_error(host_error),
        .ecc_corrected_count(ecc_corrected),
        .ecc_uncorrectable_count(ecc_uncorrectable),
        .ecc_last_error_addr(ecc_last_addr),
        .sram_domain_in_reset(sram_in_reset),
        .sram_gap(sram_gap),
        .phy_addr(phy_addr),
        .phy_ce_n(phy_ce_n),
        .phy_we_n(phy_we_n),
        .phy_adv(phy_adv),
        .phy_dq_out(phy_dq_out),
        .phy_dq_oe(phy_dq_oe),
        .phy_dq_in(phy_dq_in)
    );

    sram_phy sram_pins (
        .sram_clk(sram_clk),
        .sram_fwd_clk(sram_fwd_clk),
        .control_rst(sram_rst[1]),
        .addr(phy_addr),
        .ce_n(phy_ce_n),
        .we_n(phy_we_n),
        .adv(phy_adv),
        .dq_out(phy_dq_out),
        .dq_oe(phy_dq_oe),
        .dq_in(phy_dq_in),
        .sram_dq_io(sram_dq_io),
        .sram_clk_o(sram_clk_o),
        .sram_addr_o(sram_addr_o),
        .sram_ce_n_o(sram_ce_n_o),
        .sram_we_n_o(sram_we_n_o),
        .sram_adv_o(sram_adv_o)
    );

    // emulator link
    wire [127:0] emu_link_check;
    wire        txp_valid;
    wire [31:0] txp_data;
    wire        txp_last;
    wire        txp_room;
    wire        txn_valid;
    wire [31:0] txn_data;
    wire        txn_last;
    wire [15:0] txn_posted_count;
    wire        txn_room;
    wire        txc_valid;
    wire [31:0] txc_data;
    wire        txc_last;
    wire [15:0] txc_posted_count;
    wire        txc_room;
    wire        rxp_valid;
    wire [31:0] rxp_data;
    wire        rxp_last;
    wire        rxp_ready;
    wire        rxn_valid;
    wire [31:0] rxn_data;
    wire        rxn_last;
    wire        rxn_ready;
    wire        rxc_valid;
    wire [31:0] rxc_data;
    wire        rxc_last;
    wire        rxc_ready;
    wire        log_full;
    wire        link_up;
    wire        link_reset_pulse;
    wire        framing_error_pulse;
    wire        credit_error_pulse;
    wire [1:0]  emu_ticks;

    // A replay stop resets the link for 16 cycles, so the next run starts with
    // empty queues and fresh credits on both ends.
    reg       replay_active_last;
    reg [4:0] replay_stop_timer;

    always @(posedge core_clk) begin
        if (core_rst) begin
            replay_active_last <= 1'b0;
            replay_stop_timer <= 5'd0;
        end else begin
            replay_active_last <= replay_active;
            if (replay_active_last && !replay_active)
                replay_stop_timer <= 5'd16;
            else if (replay_stop_timer != 5'd0)
                replay_stop_timer <= replay_stop_timer - 5'd1;
        end
    end

    emu_link emulator_link (
        .emu_clk(emu_clk),
        .emu_rst(emu_rst),
        .core_clk(core_clk),
        .core_rst(core_rst),
        .link_reset_async(board_rst | core_rst | test_reset[4] | (replay_stop_timer != 5'd0)),
        .emu_rst_n_i(emu_rst_n_i),
        .emu_link_rst_n_o(emu_link_rst_n_o),
        .emu_rx_data_i(emu_rx_data_i),
        .emu_rx_valid_i(emu_rx_valid_i),
        .emu_rx_last_i(emu_rx_last_i),
        .emu_rx_credit_o(emu_rx_credit_o),
        .emu_rx_credit_class_o(emu_rx_credit_class_o),
        .emu_tx_data_o(emu_tx_data_o),
        .emu_tx_valid_o(emu_tx_valid_o),
        .emu_tx_last_o(emu_tx_last_o),
        .emu_tx_credit_i(emu_tx_credit_i),
        .emu_tx_credit_class_i(emu_tx_credit_class_i),
        .txp_valid(txp_valid),
        .txp_data(txp_data),
        .txp_last(txp_last),
        .txp_room(txp_room),
        .txn_valid(txn_valid),
        .txn_data(txn_data),
        .txn_last(txn_last),
        .txn_posted_count(txn_posted_count),
        .txn_room(txn_room),
        .txc_valid(txc_valid),
        .txc_data(txc_data),
        .txc_last(txc_last),
        .txc_posted_count(txc_posted_count),
        .txc_room(txc_room),
        .rxp_valid(rxp_valid),
        .rxp_data(rxp_data),
        .rxp_last(rxp_last),
        .rxp_ready(rxp_ready),
        .rxn_valid(rxn_valid),
        .rxn_data(rxn_data),
        .rxn_last(rxn_last),
        .rxn_ready(rxn_ready),
        .rxc_valid(rxc_valid),
        .rxc_data(rxc_data),
        .rxc_last(rxc_last),
        .rxc_ready(rxc_ready),
        .freeze(log_full),
        .link_up(link_up),
        .link_reset_pulse(link_reset_pulse),
        .framing_error_pulse(framing_error_pulse),
        .credit_error_pulse(credit_error_pulse),
        .emu_ticks(emu_ticks),
        .link_check(emu_link_check)
    );

    // replay
    wire        replay_request;
    wire [31:0] replay_timeout;
    wire [8:0]  replay_tags;
    wire [1:0]  replay_mps;
    wire [1:0]  replay_compare_mask;
    wire        replay_refused;
    wire        replay_running;
    wire        replay_done;
    wire        replay_link_reset_stop;
    wire        replay_span_found;
    wire        count_unpaired;
    wire        count_gap_discard;
    wire        count_issued;
    wire [1:0]  count_matched;
    wire        count_built;
    wire        log_valid;
    wire        log_ready;
    wire [31:0] log_word0;
    wire [31:0] log_word1;
    wire [47:0] log_stamp;
    wire [31:0] log_expected;
    wire [31:0] log_actual;
    wire        log_not_empty;
    wire [31:0] replay_rdata;

    replay_engine replay (
        .core_clk(core_clk),
        .core_rst(core_rst),
        .run(replay_active),
        .timeout(replay_timeout),
        .tags(replay_tags),
        .mps(replay_mps),
        .compare_mask(replay_compare_mask),
        .running(replay_running),
        .done(replay_done),
        .link_reset_stop(replay_link_reset_stop),
        .span_found(replay_span_found),
        .count_unpaired(count_unpaired),
        .count_gap_discard(count_gap_discard),
        .count_issued(count_issued),
        .count_matched(count_matched),
        .count_built(count_built),
        .a_valid(engine_a_valid),
        .a_ready(replay_a_ready),
        .a_beat(outa_beat),
        .a_header(outa_header),
        .a_stamp(outa_stamp),
        .a_seq(outa_seq),
        .a_header_only(outa_header_only),
        .a_data(outa_data),
        .a_status(outa_status),
        .a_event(outa_event),
        .a_event_arg(outa_event_arg),
        .a_stream_done(check_a_done),
        .b_valid(engine_b_valid),
        .b_ready(replay_b_ready),
        .b_beat(outb_beat),
        .b_header(outb_header),
        .b_stamp(outb_stamp),
        .b_seq(outb_seq),
        .b_header_only(outb_header_only),
        .b_data(outb_data),
        .b_status(outb_status),
        .b_event(outb_event),
        .b_event_arg(outb_event_arg),
        .b_stream_done(check_b_done),
        .txp_valid(txp_valid),
        .txp_data(txp_data),
        .txp_last(txp_last),
        .txp_room(txp_room),
        .txn_valid(txn_valid),
        .txn_data(txn_data),
        .txn_last(txn_last),
        .txn_posted_count(txn_posted_count),
        .txn_room(txn_room),
        .txc_valid(txc_valid),
        .txc_data(txc_data),
        .txc_last(txc_last),
        .txc_posted_count(txc_posted_count),
        .txc_room(txc_room),
        .rxp_valid(rxp_valid),
        .rxp_data(rxp_data),
        .rxp_last(rxp_last),
        .rxp_ready(rxp_ready),
        .rxn_valid(rxn_valid),
        .rxn_data(rxn_data),
        .rxn_last(rxn_last),
        .rxn_ready(rxn_ready),
        .rxc_valid(rxc_valid),
        .rxc_data(rxc_data),
        .rxc_last(rxc_last),
        .rxc_ready(rxc_ready),
        .link_up(link_up),
        .link_reset_pulse(link_reset_pulse),
        .framing_error_pulse(framing_error_pulse),
        .credit_error_pulse(credit_error_pulse),
        .emu_ticks(emu_ticks),
        .log_full(log_full),
        .log_valid(log_valid),
        .log_ready(log_ready),
        .log_word0(log_word0),
        .log_word1(log_word1),
        .log_stamp(log_stamp),
        .log_expected(log_expected),
        .log_actual(log_actual)
    );

    replay_log mismatch_log (
        .core_clk(core_clk),
        .core_rst(core_rst),
        .reg_select(bus_r_addr[13:10] == 4'd10),
        .reg_write(bus_r_write),
        .reg_read(bus_r_read),
        .reg_addr(bus_r_addr[9:0]),
        .reg_wdata(bus_r_wdata),
        .reg_rdata(replay_rdata),
        .replay_run(replay_request),
        .replay_timeout(replay_timeout),
        .replay_tags(replay_tags),
        .replay_mps(replay_mps),
        .replay_compare_mask(replay_compare_mask),
        .status_running(replay_running),
        .status_done(replay_done),
        .status_link_reset(replay_link_reset_stop),
        .status_span_found(replay_span_found),
        .status_link_up(link_up),
        .status_region_refused(replay_refused),
        .count_unpaired(count_unpaired),
        .count_gap_discard(count_gap_discard),
        .count_issued(count_issued),
        .count_matched(count_matched),
        .count_built(count_built),
        .time_now(time_now),
        .log_valid(log_valid),
        .log_ready(log_ready),
        .log_word0(log_word0),
        .log_word1(log_word1),
        .log_stamp(log_stamp),
        .log_expected(log_expected),
        .log_actual(log_actual),
        .log_full(log_full),
        .log_not_empty(log_not_empty)
    );

    // registers
    register_file #(
        .BUILD_COMMIT(BUILD_COMMIT),
        .BUILD_MODIFIED(BUILD_MODIFIED)
    ) registers (
        .core_clk(core_clk),
        .core_rst(core_rst),
        .reg_write(bus_file_write),
        .reg_read(bus_file_read),
        .reg_addr(bus_file_addr),
        .reg_wdata(bus_file_wdata),
        .reg_rdata(reg_rdata),
        .decoder_a_select(),
        .decoder_b_select(),
        .decoder_a_rdata(decoder_a_rdata),
        .decoder_b_rdata(decoder_b_rdata),
        .replay_select(),
        .replay_rdata(replay_rdata),
        .replay_request(replay_request),
        .replay_active(replay_active),
        .replay_refused(replay_refused),
        .pll_locked(pll_locked_core),
        .time_now(time_now),
        .time_load(time_load),
        .time_load_value(time_load_value),
        .test_reset(test_reset),
        .mismatch_log_not_empty(log_not_empty),
        .irq_n(irq_n_o),
        .link_a_delays(link_a_delays),
        .link_a_relock(link_a_relock),
        .link_a_scan_start(link_a_scan_start),
        .link_a_status(link_a_status),
        .link_a_counters(link_a_counters),
        .link_a_scan_map(link_a_scan_map),
        .link_b_delays(link_b_delays),
        .link_b_relock(link_b_relock),
        .link_b_scan_start(link_b_scan_start),
        .link_b_status(link_b_status),
        .link_b_counters(link_b_counters),
        .link_b_scan_map(link_b_scan_map),
        .capture_a_run(capture_a_run),
        .capture_a_overwrite(capture_a_overwrite),
        .ring_a_base(ring_a_base),
        .ring_a_blocks(ring_a_blocks),
        .writer_a_running(writer_a_running),
        .writer_a_full(writer_a_full),
        .writer_a_counters({writer_a_discarded, writer_a_bytes, writer_a_records,
                            11'd0, writer_a_pointer, writer_a_blocks}),
        .capture_b_run(capture_b_run),
        .capture_b_overwrite(capture_b_overwrite),
        .ring_b_base(ring_b_base),
        .ring_b_blocks(ring_b_blocks),
        .writer_b_running(writer_b_running),
        .writer_b_full(writer_b_full),
        .writer_b_counters({writer_b_discarded, writer_b_bytes, writer_b_records,
                            11'd0, writer_b_pointer, writer_b_blocks}),
        .host_req_valid(host_req_valid),
        .host_req_ready(host_req_ready),
        .host_write(host_write),
        .host_addr(host_addr),
        .host_wdata(host_wdata),
        .host_done(host_done),
        .host_rdata(host_rdata),
        .host_error(host_error),
        .ecc_corrected(ecc_corrected),
        .ecc_uncorrectable(ecc_uncorrectable),
        .ecc_last_addr(ecc_last_addr),
        .sram_in_reset(sram_in_reset),
        .check_a_run(check_a_run),
        .check_a_base(check_a_base),
        .check_a_blocks(check_a_blocks),
        .check_a_start_block(check_a_start_block),
        .check_a_block_limit(check_a_block_limit),
        .check_a_status({check_a_aborted, check_a_end_seen, check_a_done, check_a_busy}),
        .check_a_counters({check_a_events, check_a_ring_errors, check_a_crc, check_a_records}),
        .check_b_run(check_b_run),
        .check_b_base(check_b_base),
        .check_b_blocks(check_b_blocks),
        .check_b_start_block(check_b_start_block),
        .check_b_block_limit(check_b_block_limit),
        .check_b_status({check_b_aborted, check_b_end_seen, check_b_done, check_b_busy}),
        .check_b_counters({check_b_events, check_b_ring_errors, check_b_crc, check_b_records}),
        .emu_link_check(emu_link_check)
    );

endmodule
