// Emulator link behind its I/O registers: link reset, class queues and credits.
//
// A link reset that the image starts, or a reset of the emu_clk domain, pulls
// emu_link_rst_n_o low at once and holds it until emu_clk has counted 16
// cycles past it and every link FIFO has finished its flush. While either side holds its reset, the emu_clk logic
// drops the TLP in flight and every credit, and the image returns its initial
// credits once both are released and the receive queues take data.
module emu_link_logic (
    input              emu_clk,
    input              emu_rst,
    input              core_clk,
    input              core_rst,
    input              link_reset_async,
    output             link_rst_n,

    input      [15:0]  rx_data,
    input              rx_valid,
    input              rx_last,
    output     [15:0]  tx_data,
    output             tx_valid,
    output             tx_last,
    input              tx_credit,
    input      [1:0]   tx_credit_class,
    output             rx_credit,
    output     [1:0]   rx_credit_class,

    input              txp_valid,
    input      [31:0]  txp_data,
    input              txp_last,
    output             txp_room,
    input              txn_valid,
    input      [31:0]  txn_data,
    input              txn_last,
    input      [15:0]  txn_posted_count,
    output             txn_room,
    input              txc_valid,
    input      [31:0]  txc_data,
    input              txc_last,
    input      [15:0]  txc_posted_count,
    output             txc_room,

    output             rxp_valid,
    output     [31:0]  rxp_data,
    output             rxp_last,
    input              rxp_ready,
    output             rxn_valid,
    output     [31:0]  rxn_data,
    output             rxn_last,
    input              rxn_ready,
    output             rxc_valid,
    output     [31:0]  rxc_data,
    output             rxc_last,
    input              rxc_ready,

    input              freeze,
    output             link_up,
    output reg         link_reset_pulse,
    output             framing_error_pulse,
    output             credit_error_pulse,
    output reg [1:0]   emu_ticks
);

    // link reset hold
    wire link_reset_seen;

    reset_sync link_reset_sync (
        .clock(emu_clk),
        .async_reset(link_reset_async),
        .reset(link_reset_seen)
    );

    wire       tx_queues_open;
    wire       rx_queues_open;
    wire       tx_queues_seen;

    sync_bit #(.STAGES(2)) tx_open_sync (
        .clk(emu_clk),
        .rst(1'b0),
        .d(tx_queues_open),
        .q(tx_queues_seen)
    );

    // hold starts with its configuration value of 1, for the link reset at power-up
    /* verilator lint_off PROCASSINIT */
    reg       hold = 1'b1;
    reg [4:0] hold_count = 5'd0;
    /* verilator lint_on PROCASSINIT */

    always @(posedge emu_clk or posedge link_reset_seen) begin
        if (link_reset_seen) begin
            hold <= 1'b1;
            hold_count <= 5'd0;
        end else if (emu_rst) begin
            hold <= 1'b1;
            hold_count <= 5'd0;
        end else if (hold) begin
            if (!hold_count[4])
                hold_count <= hold_count + 5'd1;
            else if (tx_queues_seen && rx_queues_open)
                hold <= 1'b0;
        end
    end

    // The pin also follows the emu_clk domain's own reset, because the
    // emulator returns its initial credits as soon as both resets are high,
    // and the domain leaves reset a few cycles after emu_rst_n.
    assign link_rst_n = !(link_reset_async || hold || emu_rst);

    // The FIFO resets end after 16 cycles, so that their flush can finish while
    // the rest of the link is still held.
    /* verilator lint_off PROCASSINIT */
    reg link_down = 1'b1;
    reg queue_down = 1'b1;
    /* verilator lint_on PROCASSINIT */

    always @(posedge emu_clk) begin
        link_down <= emu_rst || hold;
        queue_down <= emu_rst || link_reset_seen || (hold && !hold_count[4]);
    end

    // transmit and receive
    wire credits_out;

    emu_link_tx transmit (
        .core_clk(core_clk),
        .core_rst(core_rst),
        .link_open(link_up),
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
        .queues_open(tx_queues_open),
        .credit_error_pulse(credit_error_pulse),
        .emu_clk(emu_clk),
        .emu_rst(link_down),
        .queue_rst(queue_down),
        .tx_credit(tx_credit),
        .tx_credit_class(tx_credit_class),
        .tx_data(tx_data),
        .tx_valid(tx_valid),
        .tx_last(tx_last)
    );

    emu_link_rx receive (
        .core_clk(core_clk),
        .core_rst(core_rst),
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
        .freeze(freeze),
        .framing_error_pulse(framing_error_pulse),
        .emu_clk(emu_clk),
        .emu_rst(link_down),
        .queue_rst(queue_down),
        .rx_data(rx_data),
        .rx_valid(rx_valid),
        .rx_last(rx_last),
        .rx_credit(rx_credit),
        .rx_credit_class(rx_credit_class),
        .queues_open(rx_queues_open),
        .credits_out(credits_out)
    );

    // link state into core_clk
    // The two reset flops assert without a clock, so a stopped emu_clk still
    // shows its reset here. Each gets its own synchronizer.
    wire emu_reset_seen;
    wire hold_seen;
    wire credits_seen;

    sync_bit #(.STAGES(2)) emu_reset_state_sync (
        .clk(core_clk),
        .rst(core_rst),
        .d(emu_rst),
        .q(emu_reset_seen)
    );

    sync_bit #(.STAGES(2)) hold_sync (
        .clk(core_clk),
        .rst(core_rst),
        .d(hold),
        .q(hold_seen)
    );

    sync_bit #(.STAGES(2)) credits_out_sync (
        .clk(core_clk),
        .rst(core_rst),
        .d(credits_out),
        .q(credits_seen)
    );

    wire down_seen = emu_reset_seen || hold_seen;
    reg  down_last;

    always @(posedge core_clk) begin
        if (core_rst) begin
            down_last <= 1'b0;
            link_reset_pulse <= 1'b0;
        end else begin
            down_last <= down_seen;
            link_reset_pulse <= down_seen && !down_last;
        end
    end

    assign link_up = credits_seen && !down_seen && !core_rst;

    // emu_clk cycles per core_clk cycle
    wire [3:0] ticks_seen;

    gray_count_sync #(.WIDTH(4)) tick_sync (
        .src_clk(emu_clk),
        .src_step(1'b1),
        .dst_clk(core_clk),
        .dst_count(ticks_seen)
    );

    /* verilator lint_off PROCASSINIT */
    reg [3:0] ticks_counted = 4'd0;
    /* verilator lint_on PROCASSINIT */
    wire [3:0] ticks_new = ticks_seen - ticks_counted;

    always @(posedge core_clk) begin
        ticks_counted <= ticks_seen;
        emu_ticks <= core_rst ? 2'd0 : ticks_new[3:2] != 2'd0 ? 2'd3 : ticks_new[1:0];
    end

endmodule
