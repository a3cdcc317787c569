// Emulator link: pins, I/O registers and the link check, around the class
// queues and credits of emu_link_logic.
//
// The link check counts the emulator's beats, TLPs and credit pulses and folds
// its data into a checksum, so the wiring of every pin can be checked from the
// host. The counts cross into core_clk as a snapshot that is held for 256
// emu_clk cycles and announced by a toggle.
module emu_link (
    input              emu_clk,
    input              emu_rst,
    input              core_clk,
    input              core_rst,
    input              link_reset_async,

    input              emu_rst_n_i,
    output             emu_link_rst_n_o,
    input      [15:0]  emu_rx_data_i,
    input              emu_rx_valid_i,
    input              emu_rx_last_i,
    output             emu_rx_credit_o,
    output     [1:0]   emu_rx_credit_class_o,
    output     [15:0]  emu_tx_data_o,
    output             emu_tx_valid_o,
    output             emu_tx_last_o,
    input              emu_tx_credit_i,
    input      [1:0]   emu_tx_credit_class_i,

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
    output             link_reset_pulse,
    output             framing_error_pulse,
    output             credit_error_pulse,
    output     [1:0]   emu_ticks,
    output reg [127:0] link_check
);

    // emu_rst carries the emulator's reset, synchronized, so the pin itself is not read.
    /* verilator lint_off UNUSEDSIGNAL */
    wire unused_reset_pin = emu_rst_n_i;
    /* verilator lint_on UNUSEDSIGNAL */

    // input registers
    // Each input passes a zero-hold delay into a register in its own IOLOGIC,
    // which meets input hold on the emulator's clock without a PLL. The
    // registers are instances, because yosys merges equal inferred flops and
    // nextpnr then cannot pack them into the pins.
    wire [20:0] pins_in = {emu_tx_credit_class_i, emu_tx_credit_i, emu_rx_last_i,
                           emu_rx_valid_i, emu_rx_data_i};
    wire [20:0] pins_delayed;
    wire [20:0] pins_registered;
    wire [20:0] pins_out;
    wire [20:0] pins_out_registered;

    genvar bit_index;
    generate
        for (bit_index = 0; bit_index < 21; bit_index = bit_index + 1) begin : input_pin
            DELAYG #(.DEL_MODE("SCLK_ZEROHOLD")) delay (
                .A(pins_in[bit_index]),
                .Z(pins_delayed[bit_index])
            );
            (* syn_useioff *) FD1S3DX #(.GSR("DISABLED")) capture (
                .D(pins_delayed[bit_index]),
                .CK(emu_clk),
                .CD(emu_rst),
                .Q(pins_registered[bit_index])
            );
        end

        for (bit_index = 0; bit_index < 21; bit_index = bit_index + 1) begin : output_pin
            (* syn_useioff *) FD1S3DX #(.GSR("DISABLED")) launch (
                .D(pins_out[bit_index]),
                .CK(emu_clk),
                .CD(emu_rst),
                .Q(pins_out_registered[bit_index])
            );
        end
    endgenerate

    wire [15:0] rx_data = pins_registered[15:0];
    wire        rx_valid = pins_registered[16];
    wire        rx_last = pins_registered[17];
    wire        tx_credit = pins_registered[18];
    wire [1:0]  tx_credit_class = pins_registered[20:19];

    // output registers
    wire [15:0] tx_data;
    wire        tx_valid;
    wire        tx_last;
    wire        rx_credit;
    wire [1:0]  rx_credit_class;

    assign pins_out = {rx_credit_class, rx_credit, tx_last, tx_valid, tx_data};
    assign {emu_rx_credit_class_o, emu_rx_credit_o, emu_tx_last_o, emu_tx_valid_o,
            emu_tx_data_o} = pins_out_registered;

    // queues, credits and link reset
    emu_link_logic datapath (
        .emu_clk(emu_clk),
        .emu_rst(emu_rst),
        .core_clk(core_clk),
        .core_rst(core_rst),
        .link_reset_async(link_reset_async),
        .link_rst_n(emu_link_rst_n_o),
        .rx_data(rx_data),
        .rx_valid(rx_valid),
        .rx_last(rx_last),
        .tx_data(tx_data),
        .tx_valid(tx_valid),
        .tx_last(tx_last),
        .tx_credit(tx_credit),
        .tx_credit_class(tx_credit_class),
        .rx_credit(rx_credit),
        .rx_credit_class(rx_credit_class),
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
        .freeze(freeze),
        .link_up(link_up),
        .link_reset_pulse(link_reset_pulse),
        .framing_error_pulse(framing_error_pulse),
        .credit_error_pulse(credit_error_pulse),
        .emu_ticks(emu_ticks)
    );

    // link check

    reg [31:0] beats;
    reg [31:0] tlps;
    reg [31:0] checksum;
    reg [7:0]  credits [0:3];
    reg [7:0]  snapshot_timer;
    reg [127:0] snapshot;
    reg        snapshot_toggle;

    always @(posedge emu_clk) begin
        if (emu_rst) begin
            beats <= 32'd0;
            tlps <= 32'd0;
            checksum <= 32'd0;
            credits[0] <= 8'd0;
            credits[1] <= 8'd0;
            credits[2] <= 8'd0;
            credits[3] <= 8'd0;
            snapshot_timer <= 8'd0;
            snapshot <= 128'd0;
            snapshot_toggle <= 1'b0;
        end else begin
            if (rx_valid) begin
                beats <= beats + 32'd1;
                checksum <= {checksum[30:0], checksum[31]} ^ {16'd0, rx_data};
                if (rx_last)
                    tlps <= tlps + 32'd1;
            end
            if (tx_credit)
                credits[tx_credit_class] <= credits[tx_credit_class] + 8'd1;

            snapshot_timer <= snapshot_timer + 8'd1;
            if (snapshot_timer == 8'd255) begin
                snapshot <= {credits[3], credits[2], credits[1], credits[0], checksum, tlps, beats};
                snapshot_toggle <= !snapshot_toggle;
            end
        end
    end

    // snapshot into core_clk
    wire toggle_seen;
    reg  toggle_last;

    sync_bit #(.STAGES(2)) toggle_sync (
        .clk(core_clk),
        .rst(core_rst),
        .d(snapshot_toggle),
        .q(toggle_seen)
    );

    always @(posedge core_clk) begin
        if (core_rst) begin
            toggle_last <= 1'b0;
            link_check <= 128'd0;
        end else begin
            toggle_last <= toggle_seen;
            if (toggle_seen != toggle_last)
                link_check <= snapshot;
        end
    end

endmodule
