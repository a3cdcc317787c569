// SRAM ring manager with ECC
//
// Five clients share the 72-bit SRAM pair: two capture writers, two replay
// readers and a host port, all in core_clk. Writers, read requests and read
// returns cross through dual-clock FIFOs, the host port and the status through
// toggle handshakes. In sram_clk the arbiter issues bursts of 8 words, the
// write path encodes each word and the read path corrects it over three
// stages, with two transport register stages between the ECC logic and the
// I/O registers of sram_phy in each direction. After a reset of the SRAM side
// alone, every block that held a burst taken from a writer but never written
// gets its void bit set by a read-modify-write of its header word 1.
module ring_manager #(
    parameter READ_LATENCY = 4
) (
    input             core_clk,
    input             core_rst,
    input             sram_clk,
    input             sram_rst,

    // capture writers
    input             wra_valid,
    output            wra_ready,
    input      [20:0] wra_addr,
    input      [63:0] wra_data,
    input             wrb_valid,
    output            wrb_ready,
    input      [20:0] wrb_addr,
    input      [63:0] wrb_data,

    // replay readers
    input             rda_req_valid,
    output            rda_req_ready,
    input      [17:0] rda_req_addr,
    output            rda_valid,
    output     [63:0] rda_data,
    output            rda_error,
    output            rda_corrected,
    input             rdb_req_valid,
    output            rdb_req_ready,
    input      [17:0] rdb_req_addr,
    output            rdb_valid,
    output     [63:0] rdb_data,
    output            rdb_error,
    output            rdb_corrected,

    // ECC results of the words that each reader used
    input             rda_ecc_report,
    input             rda_ecc_uncorrectable,
    input      [20:0] rda_ecc_address,
    input             rdb_ecc_report,
    input             rdb_ecc_uncorrectable,
    input      [20:0] rdb_ecc_address,

    // host access
    input             host_req_valid,
    output            host_req_ready,
    input             host_write,
    input      [20:0] host_addr,
    input      [63:0] host_wdata,
    output reg        host_done,
    output reg [63:0] host_rdata,
    output reg [2:0]  host_error,

    // status in core_clk
    output reg [31:0] ecc_corrected_count,
    output reg [31:0] ecc_uncorrectable_count,
    output reg [20:0] ecc_last_error_addr,
    output            sram_domain_in_reset,
    output reg        sram_gap,

    // sram_phy side, sram_clk
    output reg [20:0] phy_addr,
    output reg        phy_ce_n,
    output reg        phy_we_n,
    output            phy_adv,
    output     [71:0] phy_dq_out,
    output     [71:0] phy_dq_oe,
    input      [71:0] phy_dq_in
);

    // Flops without a reset start from their configuration value.
    /* verilator lint_off PROCASSINIT */

    localparam SOURCE_WRITE_A = 3'd0;
    localparam SOURCE_WRITE_B = 3'd1;
    localparam SOURCE_READ_A  = 3'd2;
    localparam SOURCE_READ_B  = 3'd3;
    localparam SOURCE_HOST    = 3'd4;

    // Words issued before a reset keep moving through the pipeline, which has
    // no reset, so the SRAM never latches a write without its data. The SRAM
    // side stays in reset until the deepest of them has left.
    localparam DRAIN_CYCLES = READ_LATENCY + 19;

    // READ_LATENCY counts from the address I/O register to the input
    // registers. The tag adds the command, two address transport stages, two
    // read transport stages and three decoder stages.
    localparam TAG_DEPTH = READ_LATENCY + 8;
    localparam TAG_WIDTH = 26;

    //------------------------------------------------------------------
    // reset link between the domains
    //------------------------------------------------------------------

    // The SRAM side goes down on sram_rst or while the core side holds it,
    // and comes up only after the core side has seen it down, so every reset
    // of the SRAM domain is seen in core_clk, however short.
    reg       sram_down = 1'b1;
    reg [4:0] drain     = DRAIN_CYCLES[4:0];

    reg       core_hold  = 1'b1;
    reg       core_ready = 1'b0;

    wire sram_down_synced;
    wire core_hold_seen;
    wire down_echo;

    sync_bit sram_down_sync (
        .clk (core_clk),
        .rst (1'b0),
        .d   (sram_down),
        .q   (sram_down_synced)
    );

    // The core side acts on the SRAM side's state one cycle after the
    // synchronizer, so the writer ports can register their ready from the
    // synchronizer output and still drop it in the first cycle of a reset.
    reg sram_down_seen = 1'b0;

    always @(posedge core_clk) begin
        sram_down_seen <= sram_down_synced;
    end

    sync_bit core_hold_sync (
        .clk (sram_clk),
        .rst (1'b0),
        .d   (core_hold),
        .q   (core_hold_seen)
    );

    // The echo comes from the same edge as the void decision, two cycles
    // after the gap, so the decision has settled by the time the SRAM side
    // comes up and reads it.
    reg [2:0] down_seen_delay = 3'b111;
    wire      down_seen_last  = down_seen_delay[0];

    sync_bit down_echo_sync (
        .clk (sram_clk),
        .rst (1'b0),
        .d   (down_seen_delay[2]),
        .q   (down_echo)
    );

    wire sram_down_next = (sram_rst || core_hold_seen) ? 1'b1 :
                          (drain == 5'd0 && down_echo) ? 1'b0 : sram_down;

    always @(posedge sram_clk) begin
        sram_down <= sram_down_next;
        if (sram_rst || core_hold_seen)
            drain <= DRAIN_CYCLES[4:0];
        else if (drain != 5'd0)
            drain <= drain - 5'd1;
    end

    // Each FIFO side in sram_clk and each stage takes a copy of sram_down of
    // its own, placed with it. Every copy equals sram_down in every cycle.
    wire [1:0] write_down;
    wire [1:0] stage_down;
    wire [1:0] request_down;
    wire [1:0] return_down;

    flop_copies #(.COPIES(2), .INIT(1'b1)) write_down_stage (
        .clk(sram_clk), .d(sram_down_next), .q(write_down)
    );

    flop_copies #(.COPIES(2), .INIT(1'b1)) stage_down_stage (
        .clk(sram_clk), .d(sram_down_next), .q(stage_down)
    );

    flop_copies #(.COPIES(2), .INIT(1'b1)) request_down_stage (
        .clk(sram_clk), .d(sram_down_next), .q(request_down)
    );

    flop_copies #(.COPIES(2), .INIT(1'b1)) return_down_stage (
        .clk(sram_clk), .d(sram_down_next), .q(return_down)
    );

    // A core reset holds the SRAM side down until it is seen down, and the
    // core ports wait until it is up again.
    always @(posedge core_clk) begin
        if (core_rst) begin
            core_hold  <= 1'b1;
            core_ready <= 1'b0;
        end else if (core_hold) begin
            if (sram_down_seen)
                core_hold <= 1'b0;
        end else if (!core_ready && !sram_down_seen) begin
            core_ready <= 1'b1;
        end
    end

    wire port_reset = !core_ready || sram_down_seen;

    assign sram_domain_in_reset = sram_down_seen;

    // gap pulse
    wire gap_start = core_ready && sram_down_seen && !down_seen_last;

    always @(posedge core_clk) begin
        down_seen_delay <= {down_seen_delay[1:0], sram_down_seen};
        sram_gap        <= gap_start;
    end

    //------------------------------------------------------------------
    // capture writers
    //------------------------------------------------------------------

    wire        write_a_fifo_valid;
    wire [71:0] write_a_fifo_data;
    wire        write_a_fifo_ready;
    wire        write_b_fifo_valid;
    wire [71:0] write_b_fifo_data;
    wire        write_b_fifo_ready;
    wire [9:0]  write_a_free;
    wire [9:0]  write_b_free;
    wire        write_a_space;
    wire        write_b_space;

    // writer ready, registered
    // The writers sit far from their FIFOs, so wr_ready is a flop set when
    // the FIFO had room for two words in the cycle before (wr_free bit 0 with
    // COUNT_FREE off), which leaves room for this cycle's word whatever was
    // written in that one. It also falls in the first cycle of a reset,
    // because it sees the synchronizer one stage ahead of port_reset, and
    // core_rst clears it at once. Each port has two copies, one for the
    // writer and one for the FIFO and the burst count, so that the placer
    // can put each near its loads.
    // The FIFO still refuses a word in the cycle a read-side flush request
    // arrives, before the core side has seen the SRAM side go down. That
    // word is counted as taken and lost with the FIFO's contents, as every
    // word taken since the last burst written is.
    wire write_a_room = !core_rst && !sram_down_synced && write_a_free[0];
    wire write_b_room = !core_rst && !sram_down_synced && write_b_free[0];

    reg  write_a_offer = 1'b0;
    reg  write_b_offer = 1'b0;
    reg  write_a_take  = 1'b0;
    reg  write_b_take  = 1'b0;

    (* keep *)
    always @(posedge core_clk) begin
        write_a_offer <= write_a_room;
        write_b_offer <= write_b_room;
    end

    (* keep *)
    always @(posedge core_clk) begin
        write_a_take <= write_a_room;
        write_b_take <= write_b_room;
    end

    assign wra_ready = write_a_offer;
    assign wrb_ready = write_b_offer;

    // Each word carries 6 bits of its burst address or burst number in the
    // FIFO's spare bits.
    function [7:0] address_slice;
        input [20:0] address;
        input [6:0]  number;
        begin
            case (address[2:0])
                3'd0:    address_slice = {2'b00, address[8:3]};
                3'd1:    address_slice = {2'b00, address[14:9]};
                3'd2:    address_slice = {2'b00, address[20:15]};
                3'd3:    address_slice = {2'b00, number[5:0]};
                3'd4:    address_slice = {7'd0, number[6]};
                default: address_slice = 8'd0;
            endcase
        end
    endfunction

    // burst numbers
    // Every whole burst a writer hands over is numbered, and its block is
    // kept by number. The SRAM side counts the bursts that reached the SRAM,
    // and those counts stop when it goes down, so after an SRAM reset the
    // bursts taken but never written are the numbers between the two. There
    // are at most 66 of them (the FIFO and the staging buffer), so they touch
    // at most two blocks, and both are voided. 7 bits cover that.
    reg  [6:0]  accepted_a = 7'd0;
    reg  [6:0]  accepted_b = 7'd0;
    reg  [10:0] burst_block_a [0:127];
    reg  [10:0] burst_block_b [0:127];
    reg  [10:0] last_block_a = 11'd0;
    reg  [10:0] last_block_b = 11'd0;
    reg  [6:0]  written_a = 7'd0;
    reg  [6:0]  written_b = 7'd0;

    wire burst_end_a = wra_valid && write_a_take && (wra_addr[2:0] == 3'd7);
    wire burst_end_b = wrb_valid && write_b_take && (wrb_addr[2:0] == 3'd7);

    always @(posedge core_clk) begin
        if (burst_end_a) begin
            burst_block_a[accepted_a] <= wra_addr[20:10];
            last_block_a              <= wra_addr[20:10];
        end
        if (burst_end_b) begin
            burst_block_b[accepted_b] <= wrb_addr[20:10];
            last_block_b              <= wrb_addr[20:10];
        end
    end

    // After a gap the numbering goes on from the last burst written.
    always @(posedge core_clk) begin
        if (core_rst) begin
            accepted_a <= 7'd0;
            accepted_b <= 7'd0;
        end else if (gap_start) begin
            accepted_a <= written_a;
            accepted_b <= written_b;
        end else begin
            accepted_a <= accepted_a + {6'd0, burst_end_a};
            accepted_b <= accepted_b + {6'd0, burst_end_b};
        end
    end

    // void decision, over the three cycles from the gap
    // written_a and written_b are taken as held bits at the gap: they stop one
    // sram_clk cycle after the SRAM side goes down, well before the core side
    // sees it down. The last lost burst is the last one taken.
    reg  [6:0]  written_held_a = 7'd0;
    reg  [6:0]  written_held_b = 7'd0;
    reg  [10:0] first_lost_a = 11'd0;
    reg  [10:0] first_lost_b = 11'd0;
    reg  [1:0]  lost = 2'b00;
    reg  [3:0]  void_valid = 4'd0;
    reg  [10:0] void_block_0 = 11'd0;
    reg  [10:0] void_block_1 = 11'd0;
    reg  [10:0] void_block_2 = 11'd0;
    reg  [10:0] void_block_3 = 11'd0;

    reg gap_read   = 1'b0;
    reg gap_decide = 1'b0;

    always @(posedge core_clk) begin
        gap_read   <= gap_start && !core_rst;
        gap_decide <= gap_read && !core_rst;
        if (gap_start) begin
            written_held_a <= written_a;
            written_held_b <= written_b;
            lost          <= {accepted_b != written_b, accepted_a != written_a};
        end
        if (gap_read) begin
            first_lost_a <= burst_block_a[written_held_a];
            first_lost_b <= burst_block_b[written_held_b];
        end
    end

    always @(posedge core_clk) begin
        if (core_rst) begin
            void_valid <= 4'd0;
        end else if (gap_decide) begin
            void_valid   <= {lost[1] && (last_block_b != first_lost_b), lost[1],
                             lost[0] && (last_block_a != first_lost_a), lost[0]};
            void_block_0 <= first_lost_a;
            void_block_1 <= last_block_a;
            void_block_2 <= first_lost_b;
            void_block_3 <= last_block_b;
        end
    end

    async_fifo #(
        .WIDTH           (72),
        .ADDR_WIDTH      (9),
        .OUTPUT_REGISTER (1),
        .COUNT_FREE      (0)
    ) write_a_fifo (
        .wr_clk   (core_clk),
        .wr_rst   (port_reset),
        .wr_valid (wra_valid && write_a_take),
        .wr_data  ({address_slice(wra_addr, accepted_a), wra_data}),
        .wr_commit (1'b0),
        .wr_abort  (1'b0),
        .wr_ready (write_a_space),
        .wr_free  (write_a_free),
        .rd_clk   (sram_clk),
        .rd_rst   (write_down[0]),
        .rd_valid (write_a_fifo_valid),
        .rd_data  (write_a_fifo_data),
        .rd_ready (write_a_fifo_ready)
    );

    async_fifo #(
        .WIDTH           (72),
        .ADDR_WIDTH      (9),
        .OUTPUT_REGISTER (1),
        .COUNT_FREE      (0)
    ) write_b_fifo (
        .wr_clk   (core_clk),
        .wr_rst   (port_reset),
        .wr_valid (wrb_valid && write_b_take),
        .wr_data  ({address_slice(wrb_addr, accepted_b), wrb_data}),
        .wr_commit (1'b0),
        .wr_abort  (1'b0),
        .wr_ready (write_b_space),
        .wr_free  (write_b_free),
        .rd_clk   (sram_clk),
        .rd_rst   (write_down[1]),
        .rd_valid (write_b_fifo_valid),
        .rd_data  (write_b_fifo_data),
        .rd_ready (write_b_fifo_ready)
    );

    //------------------------------------------------------------------
    // replay readers
    //------------------------------------------------------------------

    wire        request_a_valid;
    wire [17:0] request_a_addr;
    wire        request_b_valid;
    wire [17:0] request_b_addr;
    wire [4:0]  request_a_free;
    wire [4:0]  request_b_free;
    wire [1:0]  read_take;
    reg  [1:0]  read_take_held = 2'b00;

    async_fifo #(
        .WIDTH      (18),
        .ADDR_WIDTH (4)
    ) request_a_fifo (
        .wr_clk   (core_clk),
        .wr_rst   (port_reset),
        .wr_valid (rda_req_valid),
        .wr_data  (rda_req_addr),
        .wr_commit (1'b0),
        .wr_abort  (1'b0),
        .wr_ready (rda_req_ready),
        .wr_free  (request_a_free),
        .rd_clk   (sram_clk),
        .rd_rst   (request_down[0]),
        .rd_valid (request_a_valid),
        .rd_data  (request_a_addr),
        .rd_ready (read_take_held[0])
    );

    async_fifo #(
        .WIDTH      (18),
        .ADDR_WIDTH (4)
    ) request_b_fifo (
        .wr_clk   (core_clk),
        .wr_rst   (port_reset),
        .wr_valid (rdb_req_valid),
        .wr_data  (rdb_req_addr),
        .wr_commit (1'b0),
        .wr_abort  (1'b0),
        .wr_ready (rdb_req_ready),
        .wr_free  (request_b_free),
        .rd_clk   (sram_clk),
        .rd_rst   (request_down[1]),
        .rd_valid (request_b_valid),
        .rd_data  (request_b_addr),
        .rd_ready (read_take_held[1])
    );

    reg         return_a_write = 1'b0;
    reg         return_b_write = 1'b0;
    wire [65:0] return_word;
    wire [9:0]  return_a_free;
    wire [9:0]  return_b_free;
    wire        return_a_ready;
    wire        return_b_ready;

    // The core side reads every word at once, because rd_valid has no ready.
    // The error flags are gated with rd_valid, so they are never unknown.
    wire return_a_error;
    wire return_b_error;
    wire return_a_corrected;
    wire return_b_corrected;

    async_fifo #(
        .WIDTH       (66),
        .ADDR_WIDTH  (9),
        .CHECK_SPACE (0)
    ) return_a_fifo (
        .wr_clk   (sram_clk),
        .wr_rst   (return_down[0]),
        .wr_valid (return_a_write),
        .wr_data  (return_word),
        .wr_commit (1'b0),
        .wr_abort  (1'b0),
        .wr_ready (return_a_ready),
        .wr_free  (return_a_free),
        .rd_clk   (core_clk),
        .rd_rst   (port_reset),
        .rd_valid (rda_valid),
        .rd_data  ({return_a_corrected, return_a_error, rda_data}),
        .rd_ready (1'b1)
    );

    async_fifo #(
        .WIDTH       (66),
        .ADDR_WIDTH  (9),
        .CHECK_SPACE (0)
    ) return_b_fifo (
        .wr_clk   (sram_clk),
        .wr_rst   (return_down[1]),
        .wr_valid (return_b_write),
        .wr_data  (return_word),
        .wr_commit (1'b0),
        .wr_abort  (1'b0),
        .wr_ready (return_b_ready),
        .wr_free  (return_b_free),
        .rd_clk   (core_clk),
        .rd_rst   (port_reset),
        .rd_valid (rdb_valid),
        .rd_data  ({return_b_corrected, return_b_error, rdb_data}),
        .rd_ready (1'b1)
    );

    assign rda_error = rda_valid && return_a_error;
    assign rdb_error = rdb_valid && return_b_error;
    assign rda_corrected = rda_valid && return_a_corrected;
    assign rdb_corrected = rdb_valid && return_b_corrected;

    //------------------------------------------------------------------
    // host access, core side
    //------------------------------------------------------------------

    // The request registers and the toggle are never reset, so a reset on
    // either side cannot start a request that the host did not make.
    reg        host_toggle = 1'b0;
    reg        host_busy   = 1'b0;
    reg        host_op_write_core = 1'b0;
    reg [20:0] host_op_addr_core  = 21'd0;
    reg [63:0] host_op_data_core  = 64'd0;

    wire host_ack_seen;
    reg  host_ack = 1'b0;
    reg  [63:0] host_response_data  = 64'd0;
    reg  [2:0]  host_response_error = 3'b000;

    sync_bit host_ack_sync (
        .clk (core_clk),
        .rst (1'b0),
        .d   (host_ack),
        .q   (host_ack_seen)
    );

    // While the SRAM side is down, a request is taken and failed at once.
    assign host_req_ready = core_ready && !host_busy &&
                            (sram_down_seen || (host_ack_seen == host_toggle));

    wire host_accept = host_req_valid && host_req_ready;
    wire host_send   = host_accept && !sram_down_seen;

    always @(posedge core_clk) begin
        if (host_send) begin
            host_toggle        <= ~host_toggle;
            host_op_write_core <= host_write;
            host_op_addr_core  <= host_addr;
            host_op_data_core  <= host_wdata;
        end
    end

    // A request in flight when the SRAM side goes down fails instead of
    // waiting for it.
    always @(posedge core_clk) begin
        if (!core_ready) begin
            host_busy  <= 1'b0;
            host_done  <= 1'b0;
            host_rdata <= 64'd0;
            host_error <= 3'b000;
        end else begin
            host_done <= 1'b0;
            if (host_send) begin
                host_busy <= 1'b1;
            end else if (host_accept || (host_busy && sram_down_seen &&
                                         (host_ack_seen != host_toggle))) begin
                host_busy  <= 1'b0;
                host_done  <= 1'b1;
                host_rdata <= 64'd0;
                host_error <= 3'b100;
            end else if (host_busy && (host_ack_seen == host_toggle)) begin
                host_busy  <= 1'b0;
                host_done  <= 1'b1;
                host_rdata <= host_response_data;
                host_error <= host_response_error;
            end
        end
    end

    //------------------------------------------------------------------
    // status, core side
    //------------------------------------------------------------------

    wire status_toggle_seen;
    reg  status_toggle = 1'b0;
    reg  status_taken  = 1'b0;
    reg  [84:0] status_snapshot = 85'd0;

    sync_bit status_toggle_sync (
        .clk (core_clk),
        .rst (1'b0),
        .d   (status_toggle),
        .q   (status_toggle_seen)
    );

    always @(posedge core_clk) begin
        if (status_toggle_seen != status_taken)
            status_taken <= status_toggle_seen;
    end

    // host port counts from the SRAM side
    wire        snapshot_new = status_toggle_seen != status_taken;
    reg  [31:0] host_corrected = 32'd0;
    reg  [31:0] host_uncorrectable = 32'd0;
    wire        host_counts_moved = status_snapshot[84:53] != host_corrected ||
                                    status_snapshot[52:21] != host_uncorrectable;

    always @(posedge core_clk) begin
        if (core_rst) begin
            host_corrected     <= 32'd0;
            host_uncorrectable <= 32'd0;
        end else if (snapshot_new) begin
            host_corrected     <= status_snapshot[84:53];
            host_uncorrectable <= status_snapshot[52:21];
        end
    end

    // reader counts
    // An SRAM-side reset clears them with the host counts. Of two errors in
    // one cycle, reader B's address is kept.
    reg  [31:0] reader_corrected = 32'd0;
    reg  [31:0] reader_uncorrectable = 32'd0;
    wire [1:0]  reader_corrected_step = {1'b0, rda_ecc_report && !rda_ecc_uncorrectable} +
                                        {1'b0, rdb_ecc_report && !rdb_ecc_uncorrectable};
    wire [1:0]  reader_uncorrectable_step = {1'b0, rda_ecc_report && rda_ecc_uncorrectable} +
                                            {1'b0, rdb_ecc_report && rdb_ecc_uncorrectable};
    wire [32:0] reader_corrected_sum = {1'b0, reader_corrected} + {31'd0, reader_corrected_step};
    wire [32:0] reader_uncorrectable_sum = {1'b0, reader_uncorrectable} + {31'd0, reader_uncorrectable_step};

    always @(posedge core_clk) begin
        if (core_rst || sram_down_seen) begin
            reader_corrected     <= 32'd0;
            reader_uncorrectable <= 32'd0;
            ecc_last_error_addr  <= 21'd0;
        end else begin
            reader_corrected     <= reader_corrected_sum[32] ? 32'hFFFFFFFF : reader_corrected_sum[31:0];
            reader_uncorrectable <= reader_uncorrectable_sum[32] ? 32'hFFFFFFFF
                                                                 : reader_uncorrectable_sum[31:0];
            if (rdb_ecc_report)
                ecc_last_error_addr <= rdb_ecc_address;
            else if (rda_ecc_report)
                ecc_last_error_addr <= rda_ecc_address;
            else if (snapshot_new && host_counts_moved)
                ecc_last_error_addr <= status_snapshot[20:0];
        end
    end

    wire [32:0] corrected_total = {1'b0, host_corrected} + {1'b0, reader_corrected};
    wire [32:0] uncorrectable_total = {1'b0, host_uncorrectable} + {1'b0, reader_uncorrectable};

    always @(posedge core_clk) begin
        if (core_rst) begin
            ecc_corrected_count     <= 32'd0;
            ecc_uncorrectable_count <= 32'd0;
        end else begin
            ecc_corrected_count     <= corrected_total[32] ? 32'hFFFFFFFF : corrected_total[31:0];
            ecc_uncorrectable_count <= uncorrectable_total[32] ? 32'hFFFFFFFF : uncorrectable_total[31:0];
        end
    end

    //------------------------------------------------------------------
    // SRAM side: staging, read room, host request
    //------------------------------------------------------------------

    wire        cmd_valid;
    wire        cmd_write;
    wire [2:0]  cmd_source;
    wire [20:0] cmd_addr;
    wire [1:0]  cmd_writer;
    wire [1:0]  cmd_stage_word;
    wire [3:0]  cmd_index_a;
    wire [3:0]  cmd_index_b;

    wire [1:0]  write_ready;
    wire [1:0]  write_take;
    reg  [1:0]  write_take_held = 2'b00;
    wire [17:0] write_a_addr;
    wire [17:0] write_b_addr;
    wire        write_a_half;
    wire        write_b_half;
    wire [6:0]  write_a_sequence;
    wire [6:0]  write_b_sequence;
    wire [63:0] stage_a_data;
    wire [63:0] stage_b_data;

    wire cmd_write_word = cmd_valid && cmd_write;

    ring_stage stage_a (
        .clk         (sram_clk),
        .rst         (stage_down[0]),
        .fifo_valid  (write_a_fifo_valid),
        .fifo_data   (write_a_fifo_data[69:0]),
        .fifo_ready  (write_a_fifo_ready),
        .burst_ready (write_ready[0]),
        .burst_addr  (write_a_addr),
        .burst_sequence (write_a_sequence),
        .burst_half  (write_a_half),
        .burst_take  (write_take_held[0]),
        .read_index  (cmd_index_a),
        .read_word   (cmd_stage_word[0]),
        .read_data   (stage_a_data)
    );

    ring_stage stage_b (
        .clk         (sram_clk),
        .rst         (stage_down[1]),
        .fifo_valid  (write_b_fifo_valid),
        .fifo_data   (write_b_fifo_data[69:0]),
        .fifo_ready  (write_b_fifo_ready),
        .burst_ready (write_ready[1]),
        .burst_addr  (write_b_addr),
        .burst_sequence (write_b_sequence),
        .burst_half  (write_b_half),
        .burst_take  (write_take_held[1]),
        .read_index  (cmd_index_b),
        .read_word   (cmd_stage_word[1]),
        .read_data   (stage_b_data)
    );

    // Read room is counted in bursts. A burst retires four cycles after its
    // last word left the return stage, when the FIFO's free count has long
    // shown that word, so the room is never overstated.
    reg [6:0] return_a_bursts = 7'd0;
    reg [6:0] return_b_bursts = 7'd0;
    reg [6:0] outstanding_a = 7'd0;
    reg [6:0] outstanding_b = 7'd0;
    reg [3:0] retire_a = 4'd0;
    reg [3:0] retire_b = 4'd0;
    reg       room_a = 1'b0;
    reg       room_b = 1'b0;

    wire return_a_last;
    wire return_b_last;

    always @(posedge sram_clk) begin
        return_a_bursts <= return_a_free[9:3];
        return_b_bursts <= return_b_free[9:3];
        if (sram_down) begin
            retire_a      <= 4'd0;
            retire_b      <= 4'd0;
            outstanding_a <= 7'd0;
            outstanding_b <= 7'd0;
            room_a        <= 1'b0;
            room_b        <= 1'b0;
        end else begin
            retire_a      <= {retire_a[2:0], return_a_last};
            retire_b      <= {retire_b[2:0], return_b_last};
            outstanding_a <= outstanding_a + {6'd0, read_take_held[0]} - {6'd0, retire_a[3]};
            outstanding_b <= outstanding_b + {6'd0, read_take_held[1]} - {6'd0, retire_b[3]};
            room_a        <= return_a_bursts > outstanding_a;
            room_b        <= return_b_bursts > outstanding_b;
        end
    end

    // burst numbers written
    // sram_phy presets CE and WE at once on sram_rst, which drops every
    // command still on its way to the pins. A burst therefore counts as
    // written only once its last word has left the command register and
    // three more cycles have passed without sram_rst, when its CE is out of
    // the I/O register. Bursts of one writer are 8 cycles apart, so one
    // pending burst a writer is enough. Only a core reset clears the counts.
    //
    // The counters work a cycle behind the command register, from a local
    // copy of sram_rst and of the last-word decode. The synchronizer stage
    // that drives sram_rst is placed by its own inputs, often across the
    // die, so a counter fed from it directly failed sram_clk.
    reg [6:0] take_sequence_a = 7'd0;
    reg [6:0] take_sequence_b = 7'd0;
    reg       pending_a = 1'b0;
    reg       pending_b = 1'b0;
    reg [1:0] pending_age_a = 2'd0;
    reg [1:0] pending_age_b = 2'd0;
    reg [6:0] pending_number_a = 7'd0;
    reg [6:0] pending_number_b = 7'd0;

    reg       count_reset  = 1'b1;
    reg       last_word_a  = 1'b0;
    reg       last_word_b  = 1'b0;
    reg [6:0] last_taken_a = 7'd0;
    reg [6:0] last_taken_b = 7'd0;

    wire last_word = cmd_write_word && (cmd_addr[2:0] == 3'd7);

    always @(posedge sram_clk) begin
        count_reset  <= sram_rst;
        last_word_a  <= last_word && (cmd_source == SOURCE_WRITE_A);
        last_word_b  <= last_word && (cmd_source == SOURCE_WRITE_B);
        last_taken_a <= take_sequence_a;
        last_taken_b <= take_sequence_b;
    end

    always @(posedge sram_clk) begin
        if (write_take[0])
            take_sequence_a <= write_a_sequence;
        if (write_take[1])
            take_sequence_b <= write_b_sequence;

        if (count_reset || core_hold_seen) begin
            pending_a <= 1'b0;
        end else if (last_word_a) begin
            pending_a        <= 1'b1;
            pending_age_a    <= 2'd0;
            pending_number_a <= last_taken_a + 7'd1;
        end else if (pending_a) begin
            pending_a     <= (pending_age_a != 2'd2);
            pending_age_a <= pending_age_a + 2'd1;
        end

        if (count_reset || core_hold_seen) begin
            pending_b <= 1'b0;
        end else if (last_word_b) begin
            pending_b        <= 1'b1;
            pending_age_b    <= 2'd0;
            pending_number_b <= last_taken_b + 7'd1;
        end else if (pending_b) begin
            pending_b     <= (pending_age_b != 2'd2);
            pending_age_b <= pending_age_b + 2'd1;
        end

        if (core_hold_seen) begin
            written_a <= 7'd0;
            written_b <= 7'd0;
        end else if (!count_reset) begin
            if (pending_a && (pending_age_a == 2'd2))
                written_a <= pending_number_a;
            if (pending_b && (pending_age_b == 2'd2))
                written_b <= pending_number_b;
        end
    end

    // The arbiter sees registered readiness and its takes act a cycle late.
    // Both are safe because a client is looked at again only after the 8
    // cycles of its burst.
    reg [1:0] read_ready = 2'b00;

    always @(posedge sram_clk) begin
        if (sram_down) begin
            read_ready      <= 2'b00;
            read_take_held  <= 2'b00;
            write_take_held <= 2'b00;
        end else begin
            read_ready      <= {request_b_valid && room_b, request_a_valid && room_a};
            read_take_held  <= read_take;
            write_take_held <= write_take;
        end
    end

    // host request
    wire host_toggle_seen;

    sync_bit host_toggle_sync (
        .clk (sram_clk),
        .rst (1'b0),
        .d   (host_toggle),
        .q   (host_toggle_seen)
    );

    reg        host_captured = 1'b0;
    reg        host_issued   = 1'b0;
    reg        host_write_held = 1'b0;
    reg        void_write_held = 1'b0;
    reg [20:0] host_op_addr  = 21'd0;
    reg [63:0] host_op_data  = 64'd0;

    wire host_pending = (host_toggle_seen != host_ack);
    wire host_take;
    reg  host_return = 1'b0;

    reg         return_host      = 1'b0;
    reg         return_host_read = 1'b0;
    wire [20:0] return_addr;
    wire [63:0] decode_data;
    wire        decode_corrected;
    wire        decode_uncorrectable;

    // void engine
    // When the SRAM side comes up it works through the blocks that the core
    // side decided to void: read header word 1, set bit 62, write it back.
    // It borrows the host port's registers and its arbiter slot, and a host
    // request waits until it is done. A reset in the middle drops the rest.
    localparam VOID_IDLE       = 3'd0;
    localparam VOID_NEXT       = 3'd1;
    localparam VOID_READ       = 3'd2;
    localparam VOID_READ_WAIT  = 3'd3;
    localparam VOID_WRITE      = 3'd4;
    localparam VOID_WRITE_WAIT = 3'd5;

    reg  [2:0]  void_state = VOID_IDLE;
    reg  [3:0]  void_jobs  = 4'd0;
    reg         sram_down_last = 1'b1;

    // void_active and void_read_wait equal their state decodes, kept as flops
    // so that the host register loads are a LUT deep
    reg         void_active    = 1'b0;
    reg         void_read_wait = 1'b0;
    wire [3:0]  void_current = void_jobs & ~(void_jobs - 4'd1);
    wire [10:0] void_target = void_current[0] ? void_block_0 :
                              void_current[1] ? void_block_1 :
                              void_current[2] ? void_block_2 : void_block_3;
    reg         void_next_ready = 1'b0;
    wire        void_load_read = (void_state == VOID_NEXT) && void_next_ready;
    wire        void_return;

    // The next job starts from a registered check, a cycle after the engine
    // enters VOID_NEXT, because the check in front of the host request
    // registers missed 200 MHz. Nothing it reads can change meanwhile: the
    // jobs change only on the way into VOID_NEXT, and a host request is not
    // captured while the engine is busy.
    always @(posedge sram_clk) begin
        void_next_ready <= !sram_down && (void_state == VOID_NEXT) && (void_jobs != 4'd0) && !host_captured;
    end

    always @(posedge sram_clk) begin
        sram_down_last <= sram_down;
        if (sram_down) begin
            void_state <= VOID_IDLE;
            void_jobs  <= 4'd0;
        end else begin
            case (void_state)
                VOID_IDLE:
                    if (sram_down_last && (void_valid != 4'd0)) begin
                        void_jobs  <= void_valid;
                        void_state <= VOID_NEXT;
                    end
                VOID_NEXT:
                    if (void_jobs == 4'd0)
                        void_state <= VOID_IDLE;
                    else if (void_load_read)
                        void_state <= VOID_READ;
                VOID_READ:
                    if (host_take)
                        void_state <= VOID_READ_WAIT;
                VOID_READ_WAIT:
                    if (void_return)
                        void_state <= VOID_WRITE;
                VOID_WRITE:
                    if (host_take)
                        void_state <= VOID_WRITE_WAIT;
                VOID_WRITE_WAIT:
                    if (void_return) begin
                        void_jobs  <= void_jobs & ~void_current;
                        void_state <= VOID_NEXT;
                    end
                default:
                    void_state <= VOID_IDLE;
            endcase
        end
    end

    // The flags take the next state in a block of their own, because inside
    // the state machine they shared its enables, five LUTs deep.
    always @(posedge sram_clk) begin
        void_active    <= !sram_down &&
                          ((void_state == VOID_IDLE) ? sram_down_last && (void_valid != 4'd0) :
                           (void_state == VOID_NEXT) ? (void_jobs != 4'd0) :
                                                       (void_state <= VOID_WRITE_WAIT));
        void_read_wait <= !sram_down &&
                          (((void_state == VOID_READ) && host_take) ||
                           ((void_state == VOID_READ_WAIT) && !return_host));
    end

`ifndef SYNTHESIS
    always @(posedge sram_clk)
        if (void_active != (void_state != VOID_IDLE) ||
            void_read_wait != (void_state == VOID_READ_WAIT))
            $error("%m: void state flags disagree with void_state");
`endif

    // The three loads come from disjoint void states (next, read wait, idle),
    // so each register takes only its own, and the void engine's start check
    // stays off the data register's enable. A host load comes only while the
    // engine is idle and a void load only while it is busy, so void_active
    // alone picks the value.
    wire host_load  = host_pending && !host_captured && !void_active;
    wire void_write = void_read_wait && return_host && !sram_down;

    // The write flag is held apart for the host and the void engine and
    // picked by host_captured, so that its enables do not share the data
    // register's. While host_ready is high this equals one register loaded
    // by all three, because a captured request was the last load, and a void
    // READ or WRITE state follows a void load with nothing captured.
    wire host_op_write = host_captured ? host_write_held : void_write_held;

    always @(posedge sram_clk) begin
        if (host_load)
            host_write_held <= host_op_write_core;
        if (void_load_read || void_write)
            void_write_held <= void_write;

        if (void_load_read || host_load)
            host_op_addr <= void_active ? {void_target, 10'd1} : host_op_addr_core;

        if (void_write || host_load)
            host_op_data <= void_active ? decode_data | (64'd1 << 62) : host_op_data_core;
    end

    // A request pending while the SRAM side is down is answered at once as
    // failed, and the answer is left alone otherwise.
    always @(posedge sram_clk) begin
        if (sram_down) begin
            host_captured <= 1'b0;
            host_issued   <= 1'b0;
            if (host_pending) begin
                host_ack            <= host_toggle_seen;
                host_response_data  <= 64'd0;
                host_response_error <= 3'b100;
            end
        end else begin
            if (host_load)
                host_captured <= 1'b1;
            if (host_take && host_captured)
                host_issued <= 1'b1;
            if (host_return) begin
                host_captured       <= 1'b0;
                host_issued         <= 1'b0;
                host_ack            <= ~host_ack;
                host_response_data  <= !return_host_read ? 64'd0 : decode_data;
                host_response_error <= !return_host_read ? 3'b000 :
                                       {1'b0, decode_uncorrectable, decode_corrected};
            end
        end
    end

    //------------------------------------------------------------------
    // arbiter
    //------------------------------------------------------------------

    wire host_ready = (host_captured && !host_issued) ||
                      (void_state == VOID_READ) || (void_state == VOID_WRITE);

`ifndef SYNTHESIS
    // the write flag as one register loaded by all three
    reg host_op_write_single = 1'b0;

    always @(posedge sram_clk) begin
        if (void_load_read)
            host_op_write_single <= 1'b0;
        else if (void_write)
            host_op_write_single <= 1'b1;
        else if (host_load)
            host_op_write_single <= host_op_write_core;

        if (host_ready && (host_op_write != host_op_write_single))
            $error("%m: held write flags disagree with a single register");
    end
`endif

    ring_arbiter arbiter (
        .clk          (sram_clk),
        .rst          (sram_down),
        .write_ready  (write_ready),
        .write_a_addr (write_a_addr),
        .write_b_addr (write_b_addr),
        .write_a_half (write_a_half),
        .write_b_half (write_b_half),
        .read_ready   (read_ready),
        .read_a_addr  (request_a_addr),
        .read_b_addr  (request_b_addr),
        .host_ready   (host_ready),
        .host_write   (host_op_write),
        .host_addr    (host_op_addr),
        .write_take   (write_take),
        .read_take    (read_take),
        .host_take    (host_take),
        .cmd_valid    (cmd_valid),
        .cmd_write    (cmd_write),
        .cmd_source   (cmd_source),
        .cmd_addr     (cmd_addr),
        .cmd_writer   (cmd_writer),
        .cmd_stage_word (cmd_stage_word),
        .cmd_index_a  (cmd_index_a),
        .cmd_index_b  (cmd_index_b)
    );

    //------------------------------------------------------------------
    // write path
    //------------------------------------------------------------------

    reg        write_valid_2 = 1'b0;
    reg [63:0] write_data_2  = 64'd0;
    reg        write_valid_3 = 1'b0;
    reg [63:0] write_data_3  = 64'd0;
    reg [15:0] check_halves_3 = 16'd0;
    wire [15:0] encode_halves;

    always @(posedge sram_clk) begin
        write_valid_2 <= cmd_write_word;
        case (cmd_writer)
            2'b01:   write_data_2 <= stage_a_data;
            2'b10:   write_data_2 <= stage_b_data;
            default: write_data_2 <= host_op_data;
        endcase
    end

    always @(posedge sram_clk) begin
        write_valid_3 <= write_valid_2;
        write_data_3   <= write_data_2;
        check_halves_3 <= encode_halves;
    end

    // Every path to the pins passes two transport stages, one meant to sit
    // near the logic and one near the pins, because the SRAM pins span three
    // sides of the die. Address, control, write data and enables all have
    // the same depth, so write data still reaches its I/O register two
    // cycles after its address.

    // Yosys honours keep only on the always block, where it stops equal
    // flops from being merged into one.

    // transport, write data
    reg [71:0] transport_dq_far  = 72'd0;
    reg [71:0] transport_dq_near = 72'd0;

    // The last XOR of each check bit sits in front of the far stage, because
    // the whole encoder between two registers missed 200 MHz.
    always @(posedge sram_clk) begin
        transport_dq_far <= {check_halves_3[15:8] ^ check_halves_3[7:0], write_data_3};
    end

    (* keep *)
    always @(posedge sram_clk) begin
        transport_dq_near <= transport_dq_far;
    end

    assign phy_dq_out = transport_dq_near;

    // One enable flop per pin in each stage, kept apart so that each can sit
    // on the way to its own pin.
    genvar pin;
    generate
        for (pin = 0; pin < 72; pin = pin + 1) begin : enable_lane
            reg enable_far  = 1'b0;
            reg enable_near = 1'b0;

            (* keep *)
            always @(posedge sram_clk) begin
                enable_far  <= write_valid_3;
                enable_near <= enable_far;
            end

            assign phy_dq_oe[pin] = enable_near;
        end
    endgenerate

    // transport, address and control
    // Both stages are kept, because the read tags register the same address
    // bits and would otherwise take over the stages and their placement.
    reg [20:0] address_far = 21'd0;
    reg        ce_n_far    = 1'b1;
    reg        we_n_far    = 1'b1;

    initial begin
        phy_addr = 21'd0;
        phy_ce_n = 1'b1;
        phy_we_n = 1'b1;
    end

    (* keep *)
    always @(posedge sram_clk) begin
        address_far <= cmd_addr;
        ce_n_far    <= !cmd_valid;
        we_n_far    <= !cmd_write_word;
    end

    (* keep *)
    always @(posedge sram_clk) begin
        phy_addr <= address_far;
        phy_ce_n <= ce_n_far;
        phy_we_n <= we_n_far;
    end

    assign phy_adv = 1'b0;

    //------------------------------------------------------------------
    // read path
    //------------------------------------------------------------------

    // The near stage drives nothing but the far stage, so the placer has no
    // reason to pull it from its pin toward the decoder.
    reg [71:0] transport_read_near = 72'd0;
    reg [71:0] transport_read_far  = 72'd0;

    (* keep *)
    always @(posedge sram_clk) begin
        transport_read_near <= phy_dq_in;
    end

    always @(posedge sram_clk) begin
        transport_read_far <= transport_read_near;
    end

    ecc_secded ecc (
        .clk                  (sram_clk),
        .encode_data          (write_data_2),
        .encode_check         (),
        .encode_halves        (encode_halves),
        .decode_word          (transport_read_far),
        .decode_data          (decode_data),
        .decode_corrected     (decode_corrected),
        .decode_uncorrectable (decode_uncorrectable)
    );

    // Every issued word carries its tag down to the return stage, where the
    // corrected word of a read comes out of the decoder. The tags are kept
    // apart from the address transport stages, which hold the same bits.
    reg [TAG_WIDTH*TAG_DEPTH-1:0] tag_pipe = {TAG_WIDTH*TAG_DEPTH{1'b0}};

    (* keep *)
    always @(posedge sram_clk) begin
        tag_pipe <= {tag_pipe[TAG_WIDTH*(TAG_DEPTH-1)-1:0],
                     cmd_valid, cmd_write, cmd_source, cmd_addr};
    end

    assign return_addr = tag_pipe[TAG_WIDTH*(TAG_DEPTH-1) +: 21];

    // Every return is decoded from the tag one stage ahead, so the host
    // response registers, the error counters and the return FIFO writes load
    // a LUT or two behind flops.
    wire [TAG_WIDTH-1:0] tag_ahead   = tag_pipe[TAG_WIDTH*(TAG_DEPTH-1)-1 -: TAG_WIDTH];
    wire [2:0]           source_ahead = tag_ahead[TAG_WIDTH-3 -: 3];
    wire                 read_ahead  = tag_ahead[TAG_WIDTH-1] && !tag_ahead[TAG_WIDTH-2];

    wire host_ahead = tag_ahead[TAG_WIDTH-1] && (source_ahead == SOURCE_HOST);

    // host_return is registered from the next state of its terms, so the
    // response registers load from flops.
    always @(posedge sram_clk) begin
        host_return <= host_ahead && !sram_down_next && !sram_down && !host_return &&
                       (host_load || host_captured);
    end

    always @(posedge sram_clk) begin
        return_host      <= host_ahead;
        return_host_read <= read_ahead && (source_ahead == SOURCE_HOST);
        return_a_write   <= read_ahead && (source_ahead == SOURCE_READ_A);
        return_b_write   <= read_ahead && (source_ahead == SOURCE_READ_B);
    end

    assign return_word    = {decode_corrected, decode_uncorrectable, decode_data};
    assign return_a_last  = return_a_write && (return_addr[2:0] == 3'd7);
    assign return_b_last  = return_b_write && (return_addr[2:0] == 3'd7);
    assign void_return    = return_host && !sram_down &&
                            ((void_state == VOID_READ_WAIT) || (void_state == VOID_WRITE_WAIT));

`ifndef SYNTHESIS
    always @(posedge sram_clk)
        if (host_return != (return_host && host_captured && !sram_down))
            $error("%m: host_return disagrees with its terms");
`endif

    //------------------------------------------------------------------
    // error counters and status snapshot
    //------------------------------------------------------------------

    reg [31:0] corrected_count     = 32'd0;
    reg [31:0] uncorrectable_count = 32'd0;
    reg [20:0] last_error_addr     = 21'd0;

    // A full flag stands for each count at 32'hFFFFFFFF, set by the step
    // that reaches it, so the count enables skip the 32-bit compare.
    reg corrected_full     = 1'b0;
    reg uncorrectable_full = 1'b0;

    wire count_corrected     = return_host_read && decode_corrected && !corrected_full;
    wire count_uncorrectable = return_host_read && decode_uncorrectable && !uncorrectable_full;

    // Only the host port's words are counted here. A reader fetches ahead of
    // what it decodes, so its words are counted in core_clk as it uses them.
    always @(posedge sram_clk) begin
        if (sram_down) begin
            corrected_count     <= 32'd0;
            uncorrectable_count <= 32'd0;
            last_error_addr     <= 21'd0;
            corrected_full      <= 1'b0;
            uncorrectable_full  <= 1'b0;
        end else begin
            if (count_corrected) begin
                corrected_count <= corrected_count + 32'd1;
                corrected_full  <= (corrected_count == 32'hFFFFFFFE);
            end
            if (count_uncorrectable) begin
                uncorrectable_count <= uncorrectable_count + 32'd1;
                uncorrectable_full  <= (uncorrectable_count == 32'hFFFFFFFE);
            end
            if (return_host_read && (decode_corrected || decode_uncorrectable))
                last_error_addr <= return_addr;
        end
    end

`ifndef SYNTHESIS
    always @(posedge sram_clk)
        if (corrected_full != (corrected_count == 32'hFFFFFFFF) ||
            uncorrectable_full != (uncorrectable_count == 32'hFFFFFFFF))
            $error("%m: ECC count full flags disagree with the counts");
`endif

    wire status_taken_seen;

    sync_bit status_taken_sync (
        .clk (sram_clk),
        .rst (1'b0),
        .d   (status_taken),
        .q   (status_taken_seen)
    );

    always @(posedge sram_clk) begin
        if (status_taken_seen == status_toggle) begin
            status_snapshot <= {corrected_count, uncorrectable_count, last_error_addr};
            status_toggle   <= ~status_toggle;
        end
    end

    // Free counts of the request FIFOs are not used, because their ready
    // already says whether a word fits. The command bits of the last tag
    // were decoded a stage earlier.
    wire unused = &{1'b0, write_a_free[9:1], write_b_free[9:1], write_a_space, write_b_space,
                    request_a_free, request_b_free,
                    return_a_free[2:0], return_b_free[2:0], return_a_ready, return_b_ready,
                    write_a_fifo_data[71:70], write_b_fifo_data[71:70],
                    tag_pipe[TAG_WIDTH*TAG_DEPTH-1 -: 5]};

    /* verilator lint_on PROCASSINIT */

endmodule
