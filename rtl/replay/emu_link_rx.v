// Receive side of the emulator link: framing check, class queues and credit return.
//
// Beats are paired into DWs and written into the queue of the TLP's class as
// they arrive, but a queue shows a TLP to the core only once its last beat
// matched the length in its header. A TLP that ends early or late is taken
// back out of its queue and its credit goes straight back. Every other credit
// goes back when the core takes the TLP's last DW, and credit return stops
// while freeze is high.
module emu_link_rx (
    input              core_clk,
    input              core_rst,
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
    output reg         framing_error_pulse,

    input              emu_clk,
    input              emu_rst,
    input              queue_rst,
    input      [15:0]  rx_data,
    input              rx_valid,
    input              rx_last,
    output reg         rx_credit,
    output reg [1:0]   rx_credit_class,
    output             queues_open,
    output reg         credits_out
);

    localparam [1:0] POSTED = 2'd0;
    localparam [1:0] NONPOSTED = 2'd1;
    localparam [1:0] COMPLETION = 2'd2;

    // Messages and memory writes are posted, and every other request is non-posted.
    function [1:0] class_of;
        input       with_data;
        input [4:0] tlp_type;
        begin
            if (tlp_type[4:3] == 2'b10)
                class_of = POSTED;
            else if (tlp_type[4:1] == 4'b0101)
                class_of = COMPLETION;
            else if (tlp_type == 5'b00000 && with_data)
                class_of = POSTED;
            else
                class_of = NONPOSTED;
        end
    endfunction

    // beat pairing
    reg        in_packet;
    reg        low_beat;
    reg [15:0] upper;
    reg [1:0]  packet_class;
    reg [7:0]  dw_index;
    reg [7:0]  dw_expected;
    reg        dropping;
    reg        overflowed;

    wire upper_beat = rx_valid && !low_beat;
    wire lower_beat = rx_valid && low_beat;
    wire first_beat = upper_beat && !in_packet;

    wire [1:0] beat_class = first_beat ? class_of(rx_data[14], rx_data[12:8]) : packet_class;
    wire       drop_before = !first_beat && dropping;
    wire       overflow_before = !first_beat && overflowed;

    // length from DW0, whose upper half is in upper
    wire [10:0] header_dws = upper[13] ? 11'd4 : 11'd3;
    wire [10:0] payload_dws = !upper[14] ? 11'd0 :
                              rx_data[9:0] == 10'd0 ? 11'd1024 : {1'b0, rx_data[9:0]};
    wire [10:0] length_dws = header_dws + payload_dws + {10'd0, rx_data[15]};
    wire [10:0] slot_dws = packet_class == NONPOSTED ? 11'd8 : 11'd136;

    wire        at_header = dw_index == 8'd0;
    wire [10:0] expected = at_header ? length_dws : {3'd0, dw_expected};
    wire        too_long = at_header && length_dws > slot_dws;
    wire        over = {3'd0, dw_index} >= expected;
    wire        last_dw = {3'd0, dw_index} + 11'd1 == expected;

    wire [2:0] queue_ready;
    wire       class_ready = queue_ready[packet_class];

    wire write_wanted = lower_beat && !dropping && !too_long && !over;
    wire overflow = write_wanted && !class_ready;
    wire write = write_wanted && class_ready;
    wire commit = write && rx_last && last_dw;

    wire fail = !drop_before &&
                ((upper_beat && rx_last) ||
                 (lower_beat && (too_long || over || overflow || (rx_last && !last_dw))));
    wire packet_end = rx_valid && rx_last;
    wire dropped_end = packet_end && (fail || drop_before);
    wire drop_credit = dropped_end && !overflow && !overflow_before;

    always @(posedge emu_clk) begin
        if (emu_rst) begin
            in_packet <= 1'b0;
            low_beat <= 1'b0;
            upper <= 16'd0;
            packet_class <= POSTED;
            dw_index <= 8'd0;
            dw_expected <= 8'd0;
            dropping <= 1'b0;
            overflowed <= 1'b0;
        end else begin
            if (upper_beat) begin
                upper <= rx_data;
                low_beat <= !rx_last;
                in_packet <= !rx_last;
                if (first_beat) begin
                    packet_class <= beat_class;
                    dw_index <= 8'd0;
                    dropping <= 1'b0;
                    overflowed <= 1'b0;
                end
            end

            if (lower_beat) begin
                low_beat <= 1'b0;
                if (rx_last)
                    in_packet <= 1'b0;
                if (at_header)
                    dw_expected <= length_dws[7:0];
                if (write)
                    dw_index <= dw_index + 8'd1;
            end

            if (fail)
                dropping <= 1'b1;
            if (overflow)
                overflowed <= 1'b1;
        end
    end

    // class queues
    wire [32:0] queue_word = {last_dw, upper, rx_data};
    wire [2:0]  class_select = {packet_class == COMPLETION, packet_class == NONPOSTED,
                                packet_class == POSTED};
    wire [2:0]  taken;
    wire [32:0] posted_word;
    wire [32:0] nonposted_word;
    wire [32:0] completion_word;

    async_packet_fifo #(.WIDTH(33), .ADDR_WIDTH(9)) posted_fifo (
        .wr_clk(emu_clk),
        .wr_rst(queue_rst),
        .wr_valid(write && class_select[0]),
        .wr_data(queue_word),
        .wr_commit(commit && class_select[0]),
        .wr_abort(fail && class_select[0]),
        .wr_ready(queue_ready[0]),
        .wr_free(),
        .rd_clk(core_clk),
        .rd_rst(core_rst),
        .rd_valid(rxp_valid),
        .rd_data(posted_word),
        .rd_ready(rxp_ready)
    );

    // eight non-posted slots of 8 DWs in LUT RAM
    async_packet_fifo #(.WIDTH(33), .ADDR_WIDTH(6), .LUT_RAM(1)) nonposted_fifo (
        .wr_clk(emu_clk),
        .wr_rst(queue_rst),
        .wr_valid(write && class_select[1]),
        .wr_data(queue_word),
        .wr_commit(commit && class_select[1]),
        .wr_abort(fail && class_select[1]),
        .wr_ready(queue_ready[1]),
        .wr_free(),
        .rd_clk(core_clk),
        .rd_rst(core_rst),
        .rd_valid(rxn_valid),
        .rd_data(nonposted_word),
        .rd_ready(rxn_ready)
    );

    async_packet_fifo #(.WIDTH(33), .ADDR_WIDTH(9)) completion_fifo (
        .wr_clk(emu_clk),
        .wr_rst(queue_rst),
        .wr_valid(write && class_select[2]),
        .wr_data(queue_word),
        .wr_commit(commit && class_select[2]),
        .wr_abort(fail && class_select[2]),
        .wr_ready(queue_ready[2]),
        .wr_free(),
        .rd_clk(core_clk),
        .rd_rst(core_rst),
        .rd_valid(rxc_valid),
        .rd_data(completion_word),
        .rd_ready(rxc_ready)
    );

    assign queues_open = &queue_ready;

    assign rxp_data = posted_word[31:0];
    assign rxp_last = posted_word[32];
    assign rxn_data = nonposted_word[31:0];
    assign rxn_last = nonposted_word[32];
    assign rxc_data = completion_word[31:0];
    assign rxc_last = completion_word[32];

    assign taken = {rxc_valid && rxc_ready && rxc_last,
                    rxn_valid && rxn_ready && rxn_last,
                    rxp_valid && rxp_ready && rxp_last};

    // TLPs taken by the core, counted into emu_clk
    wire [3:0] taken_count [0:2];

    genvar c;
    generate
        for (c = 0; c < 3; c = c + 1) begin : taken_sync
            gray_count_sync #(.WIDTH(4)) counter (
                .src_clk(core_clk),
                .src_step(taken[c]),
                .dst_clk(emu_clk),
                .dst_count(taken_count[c])
            );
        end
    endgenerate

    // freeze is registered first, because the log may derive it from its pointers
    reg  freeze_held;
    wire freeze_seen;

    always @(posedge core_clk)
        freeze_held <= freeze && !core_rst;

    sync_bit #(.STAGES(2)) freeze_sync (
        .clk(emu_clk),
        .rst(1'b0),
        .d(freeze_held),
        .q(freeze_seen)
    );

    // credit return, one pulse a cycle
    reg [4:0] pending [0:2];
    reg [3:0] taken_seen [0:2];
    reg       initial_loaded;
    reg [1:0] return_class;
    reg       return_any;

    always @(*) begin
        return_any = !freeze_seen;
        if (pending[0] != 5'd0)
            return_class = POSTED;
        else if (pending[1] != 5'd0)
            return_class = NONPOSTED;
        else if (pending[2] != 5'd0)
            return_class = COMPLETION;
        else begin
            return_class = POSTED;
            return_any = 1'b0;
        end
    end

    wire load_initial = !initial_loaded && queues_open;

    integer k;
    always @(posedge emu_clk) begin
        if (emu_rst) begin
            for (k = 0; k < 3; k = k + 1) begin
                pending[k] <= 5'd0;
                taken_seen[k] <= taken_count[k];
            end
            initial_loaded <= 1'b0;
            credits_out <= 1'b0;
            rx_credit <= 1'b0;
            rx_credit_class <= POSTED;
        end else begin
            for (k = 0; k < 3; k = k + 1) begin
                pending[k] <= pending[k]
                              + (load_initial ? (k == 1 ? 5'd8 : 5'd3) : 5'd0)
                              + {4'd0, drop_credit && beat_class == k[1:0]}
                              + {4'd0, taken_seen[k] != taken_count[k]}
                              - {4'd0, return_any && return_class == k[1:0]};
                if (taken_seen[k] != taken_count[k])
                    taken_seen[k] <= taken_seen[k] + 4'd1;
            end

            if (load_initial)
                initial_loaded <= 1'b1;
            if (initial_loaded && pending[0] == 5'd0 && pending[1] == 5'd0 && pending[2] == 5'd0)
                credits_out <= 1'b1;

            rx_credit <= return_any;
            rx_credit_class <= return_class;
        end
    end

    // framing errors into core_clk
    wire [2:0] errors_seen;

    gray_count_sync #(.WIDTH(3)) framing_error_sync (
        .src_clk(emu_clk),
        .src_step(dropped_end && !emu_rst),
        .dst_clk(core_clk),
        .dst_count(errors_seen)
    );

    // The count copy is never reset, so that it always follows errors_seen.
    /* verilator lint_off PROCASSINIT */
    reg [2:0] errors_counted = 3'd0;
    /* verilator lint_on PROCASSINIT */

    always @(posedge core_clk) begin
        framing_error_pulse <= 1'b0;
        if (errors_counted != errors_seen) begin
            errors_counted <= errors_counted + 3'd1;
            framing_error_pulse <= !core_rst;
        end
    end

endmodule
