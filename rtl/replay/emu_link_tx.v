// Transmit side of the emulator link: class queues, arbiter, credits and framing.
//
// Each class has its own queue into emu_clk. The arbiter starts a posted TLP
// whenever it holds a posted credit, and a completion or a non-posted request
// only once the posted TLPs sent have reached the posted count stored ahead of
// it, so nothing overtakes a posted write on the link. A TLP goes out as two
// beats a DW, upper half first, and the link idles between beats whenever its
// queue runs dry.
module emu_link_tx (
    input              core_clk,
    input              core_rst,
    input              link_open,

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
    output reg         queues_open,
    output reg         credit_error_pulse,

    input              emu_clk,
    input              emu_rst,
    input              queue_rst,
    input              tx_credit,
    input      [1:0]   tx_credit_class,
    output reg [15:0]  tx_data,
    output reg         tx_valid,
    output reg         tx_last
);

    // class queues
    wire        posted_valid;
    wire [32:0] posted_word;
    wire        posted_take;
    wire        posted_open;
    wire        nonposted_valid;
    wire [32:0] nonposted_word;
    wire        nonposted_take;
    wire        nonposted_open;
    wire        completion_valid;
    wire [32:0] completion_word;
    wire        completion_take;
    wire        completion_open;

    emu_link_queue #(.COUNTED(0), .ADDR_WIDTH(9), .ROOM_WORDS(138)) posted_queue (
        .core_clk(core_clk),
        .core_rst(core_rst),
        .enable(link_open),
        .in_valid(txp_valid),
        .in_data(txp_data),
        .in_last(txp_last),
        .in_posted_count(16'd0),
        .room(txp_room),
        .write_open(posted_open),
        .emu_clk(emu_clk),
        .emu_rst(queue_rst),
        .out_valid(posted_valid),
        .out_data(posted_word),
        .out_ready(posted_take)
    );

    // Non-posted TLPs are short, so their queue is 32 words of LUT RAM.
    emu_link_queue #(.COUNTED(1), .ADDR_WIDTH(5), .ROOM_WORDS(10)) nonposted_queue (
        .core_clk(core_clk),
        .core_rst(core_rst),
        .enable(link_open),
        .in_valid(txn_valid),
        .in_data(txn_data),
        .in_last(txn_last),
        .in_posted_count(txn_posted_count),
        .room(txn_room),
        .write_open(nonposted_open),
        .emu_clk(emu_clk),
        .emu_rst(queue_rst),
        .out_valid(nonposted_valid),
        .out_data(nonposted_word),
        .out_ready(nonposted_take)
    );

    emu_link_queue #(.COUNTED(1), .ADDR_WIDTH(9), .ROOM_WORDS(138)) completion_queue (
        .core_clk(core_clk),
        .core_rst(core_rst),
        .enable(link_open),
        .in_valid(txc_valid),
        .in_data(txc_data),
        .in_last(txc_last),
        .in_posted_count(txc_posted_count),
        .room(txc_room),
        .write_open(completion_open),
        .emu_clk(emu_clk),
        .emu_rst(queue_rst),
        .out_valid(completion_valid),
        .out_data(completion_word),
        .out_ready(completion_take)
    );

    // registered, because it feeds a synchronizer into emu_clk
    always @(posedge core_clk)
        queues_open <= posted_open && nonposted_open && completion_open;

    // credits
    localparam [1:0] POSTED = 2'd0;
    localparam [1:0] NONPOSTED = 2'd1;
    localparam [1:0] COMPLETION = 2'd2;

    reg [7:0]  credits [0:2];
    reg [7:0]  grant [0:2];
    reg        grant_open;
    reg        grant_started;
    reg [15:0] posted_sent;
    reg        credit_error;

    reg        sending;
    reg [1:0]  send_class;
    reg        low_beat;
    reg [15:0] low_half;
    reg        low_last;

    // posted count reached, modulo 2^16
    wire nonposted_reached = $signed(posted_sent - nonposted_word[15:0]) >= 16'sd0;
    wire completion_reached = $signed(posted_sent - completion_word[15:0]) >= 16'sd0;

    wire posted_go = posted_valid && credits[0] != 8'd0;
    wire completion_go = completion_valid && credits[2] != 8'd0 && completion_reached;
    wire nonposted_go = nonposted_valid && credits[1] != 8'd0 && nonposted_reached;

    // The next TLP is chosen in the cycle of the last low beat, so TLPs
    // leave back to back without an idle cycle between them.
    wire       choose = !sending || (low_beat && low_last);
    wire [2:0] start = !choose ? 3'b000 :
                       posted_go ? 3'b001 :
                       completion_go ? 3'b100 :
                       nonposted_go ? 3'b010 : 3'b000;

    // framing
    reg  [32:0] head;
    reg         head_valid;

    always @(*) begin
        case (send_class)
            POSTED:     begin head = posted_word;     head_valid = posted_valid;     end
            NONPOSTED:  begin head = nonposted_word;  head_valid = nonposted_valid;  end
            default:    begin head = completion_word; head_valid = completion_valid; end
        endcase
    end

    wire high_beat = sending && !low_beat && head_valid;

    // The count word of a non-posted request or completion is dropped as the TLP starts.
    assign posted_take = high_beat && send_class == POSTED;
    assign nonposted_take = start[1] || (high_beat && send_class == NONPOSTED);
    assign completion_take = start[2] || (high_beat && send_class == COMPLETION);

    integer k;
    always @(posedge emu_clk) begin
        if (emu_rst) begin
            for (k = 0; k < 3; k = k + 1) begin
                credits[k] <= 8'd0;
                grant[k] <= 8'd0;
            end
            grant_open <= 1'b1;
            grant_started <= 1'b0;
            posted_sent <= 16'd0;
            credit_error <= 1'b0;
            sending <= 1'b0;
            send_class <= POSTED;
            low_beat <= 1'b0;
            low_half <= 16'd0;
            low_last <= 1'b0;
            tx_data <= 16'd0;
            tx_valid <= 1'b0;
            tx_last <= 1'b0;
        end else begin
            // The initial grant is the unbroken run of credit pulses, one a
            // cycle, after the link reset. Counting until the first TLP of a
            // class was sent instead would close the grant early when a
            // queued TLP leaves on the first credit. A credit that would take
            // a class above its grant is refused.
            credit_error <= 1'b0;
            if (tx_credit)
                grant_started <= 1'b1;
            else if (grant_started)
                grant_open <= 1'b0;
            for (k = 0; k < 3; k = k + 1) begin
                if (tx_credit && tx_credit_class == k[1:0]) begin
                    if (grant_open) begin
                        if (grant[k] != 8'hFF) begin
                            grant[k] <= grant[k] + 8'd1;
                            credits[k] <= credits[k] + 8'd1 - {7'd0, start[k]};
                        end else begin
                            credits[k] <= credits[k] - {7'd0, start[k]};
                        end
                    end else if (credits[k] - {7'd0, start[k]} == grant[k]) begin
                        credit_error <= 1'b1;
                        credits[k] <= credits[k] - {7'd0, start[k]};
                    end else begin
                        credits[k] <= credits[k] + 8'd1 - {7'd0, start[k]};
                    end
                end else begin
                    credits[k] <= credits[k] - {7'd0, start[k]};
                end
            end

            if (start[0])
                posted_sent <= posted_sent + 16'd1;

            if (start != 3'b000) begin
                sending <= 1'b1;
                send_class <= start[2] ? COMPLETION : start[1] ? NONPOSTED : POSTED;
            end

            tx_valid <= 1'b0;
            tx_last <= 1'b0;
            if (sending && low_beat) begin
                tx_data <= low_half;
                tx_valid <= 1'b1;
                tx_last <= low_last;
                low_beat <= 1'b0;
                if (low_last && start == 3'b000)
                    sending <= 1'b0;
            end else if (high_beat) begin
                tx_data <= head[31:16];
                tx_valid <= 1'b1;
                low_half <= head[15:0];
                low_last <= head[32];
                low_beat <= 1'b1;
            end
        end
    end

    // credit errors into core_clk
    wire [2:0] errors_seen;

    gray_count_sync #(.WIDTH(3)) credit_error_sync (
        .src_clk(emu_clk),
        .src_step(credit_error),
        .dst_clk(core_clk),
        .dst_count(errors_seen)
    );

    // The count copy is never reset, so that it always follows errors_seen.
    /* verilator lint_off PROCASSINIT */
    reg [2:0] errors_counted = 3'd0;
    /* verilator lint_on PROCASSINIT */

    always @(posedge core_clk) begin
        credit_error_pulse <= 1'b0;
        if (errors_counted != errors_seen) begin
            errors_counted <= errors_counted + 3'd1;
            credit_error_pulse <= !core_rst;
        end
    end

endmodule
