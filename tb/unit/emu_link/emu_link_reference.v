// Behavioral stand-in for emu_link, used only to check the unit testbench itself
`timescale 1ps/1ps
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
    output reg         emu_rx_credit_o,
    output reg [1:0]   emu_rx_credit_class_o,
    output reg [15:0]  emu_tx_data_o,
    output reg         emu_tx_valid_o,
    output reg         emu_tx_last_o,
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
    output reg         link_up,
    output reg         link_reset_pulse,
    output reg         framing_error_pulse,
    output reg         credit_error_pulse,
    output reg [1:0]   emu_ticks,
    output     [127:0] link_check
);

    localparam QUEUE_WORDS = 4096;

    assign link_check = 128'd0;

    function integer slots;
        input integer flow;
        slots = flow == 1 ? 8 : 3;
    endfunction

    // Link reset: at once, released after 16 emu_clk cycles without a request
    reg     link_rst_n;
    integer quiet_cycles;
    always @(posedge emu_clk or posedge link_reset_async or posedge emu_rst)
        if (link_reset_async || emu_rst) begin
            link_rst_n <= 1'b0;
            quiet_cycles <= 0;
        end else if (quiet_cycles < 16) begin
            quiet_cycles <= quiet_cycles + 1;
        end else begin
            link_rst_n <= 1'b1;
        end
    assign emu_link_rst_n_o = link_rst_n;

    // Queues shared by both domains, one array per direction
    reg [32:0] tx_mem [0:3*QUEUE_WORDS-1];
    reg [15:0] tx_count_mem [0:3*QUEUE_WORDS-1];
    integer    tx_head [0:2];
    integer    tx_tail [0:2];
    integer    tx_tlps [0:2];
    integer    tx_open [0:2];
    reg [32:0] rx_mem [0:3*QUEUE_WORDS-1];
    integer    rx_head [0:2];
    integer    rx_tail [0:2];
    integer    returns [0:2];

    integer c;
    initial begin
        for (c = 0; c < 3; c = c + 1) begin
            tx_head[c] = 0;
            tx_tail[c] = 0;
            tx_tlps[c] = 0;
            tx_open[c] = 0;
            rx_head[c] = 0;
            rx_tail[c] = 0;
            returns[c] = 0;
        end
    end

    // core side
    wire        write_valid [0:2];
    wire [31:0] write_data [0:2];
    wire        write_last [0:2];
    wire [15:0] write_count [0:2];
    assign write_valid[0] = txp_valid;
    assign write_valid[1] = txn_valid;
    assign write_valid[2] = txc_valid;
    assign write_data[0] = txp_data;
    assign write_data[1] = txn_data;
    assign write_data[2] = txc_data;
    assign write_last[0] = txp_last;
    assign write_last[1] = txn_last;
    assign write_last[2] = txc_last;
    assign write_count[0] = 16'd0;
    assign write_count[1] = txn_posted_count;
    assign write_count[2] = txc_posted_count;

    reg room [0:2];
    assign txp_room = room[0] && !core_rst;
    assign txn_room = room[1] && !core_rst;
    assign txc_room = room[2] && !core_rst;

    assign rxp_valid = !core_rst && rx_head[0] != rx_tail[0];
    assign rxn_valid = !core_rst && rx_head[1] != rx_tail[1];
    assign rxc_valid = !core_rst && rx_head[2] != rx_tail[2];
    assign rxp_data = rx_mem[0 * QUEUE_WORDS + rx_head[0] % QUEUE_WORDS][31:0];
    assign rxn_data = rx_mem[1 * QUEUE_WORDS + rx_head[1] % QUEUE_WORDS][31:0];
    assign rxc_data = rx_mem[2 * QUEUE_WORDS + rx_head[2] % QUEUE_WORDS][31:0];
    assign rxp_last = rx_mem[0 * QUEUE_WORDS + rx_head[0] % QUEUE_WORDS][32];
    assign rxn_last = rx_mem[1 * QUEUE_WORDS + rx_head[1] % QUEUE_WORDS][32];
    assign rxc_last = rx_mem[2 * QUEUE_WORDS + rx_head[2] % QUEUE_WORDS][32];
    wire read_ready [0:2];
    assign read_ready[0] = rxp_ready;
    assign read_ready[1] = rxn_ready;
    assign read_ready[2] = rxc_ready;

    integer emu_edges;
    integer emu_edges_seen;
    integer link_resets;
    integer link_resets_seen;
    integer framing_errors;
    integer framing_errors_seen;
    integer credit_errors;
    integer credit_errors_seen;
    reg     emu_up;
    reg     grant_done;

    initial begin
        emu_edges = 0;
        emu_edges_seen = 0;
        link_resets = 0;
        link_resets_seen = 0;
        framing_errors = 0;
        framing_errors_seen = 0;
        credit_errors = 0;
        credit_errors_seen = 0;
    end

    reg [32:0] word;
    always @(posedge core_clk) begin
        for (c = 0; c < 3; c = c + 1) begin
            if (core_rst) begin
                tx_head[c] = tx_tail[c];
                tx_open[c] = tx_tail[c];
                tx_tlps[c] = 0;
                rx_head[c] = rx_tail[c];
            end else begin
                if (write_valid[c]) begin
                    tx_mem[c * QUEUE_WORDS + tx_open[c] % QUEUE_WORDS] = {write_last[c], write_data[c]};
                    tx_count_mem[c * QUEUE_WORDS + tx_open[c] % QUEUE_WORDS] = write_count[c];
                    tx_open[c] = tx_open[c] + 1;
                    if (write_last[c]) begin
                        tx_tail[c] = tx_open[c];
                        tx_tlps[c] = tx_tlps[c] + 1;
                    end
                end
                if (rx_head[c] != rx_tail[c] && read_ready[c]) begin
                    word = rx_mem[c * QUEUE_WORDS + rx_head[c] % QUEUE_WORDS];
                    rx_head[c] = rx_head[c] + 1;
                    if (word[32])
                        returns[c] = returns[c] + 1;
                end
            end
        end
        room[0] <= !core_rst && tx_tlps[0] + (tx_open[0] != tx_tail[0]) < slots(0) - 1;
        room[1] <= !core_rst && tx_tlps[1] + (tx_open[1] != tx_tail[1]) < slots(1) - 1;
        room[2] <= !core_rst && tx_tlps[2] + (tx_open[2] != tx_tail[2]) < slots(2) - 1;
        emu_ticks <= emu_edges - emu_edges_seen > 2 ? 2'd2 : emu_edges - emu_edges_seen;
        emu_edges_seen = emu_edges;
        link_reset_pulse <= link_resets != link_resets_seen;
        link_resets_seen = link_resets;
        framing_error_pulse <= framing_errors != framing_errors_seen;
        framing_errors_seen = framing_errors;
        credit_error_pulse <= credit_errors != credit_errors_seen;
        credit_errors_seen = credit_errors;
        link_up <= !core_rst && emu_up && grant_done;
    end

    // emu_clk side
    integer    held [0:2];
    integer    initial_grant [0:2];
    reg        sent_any [0:2];
    integer    grant_left [0:2];
    integer    posted_sent;
    reg        busy;
    integer    busy_flow;
    integer    beat;
    integer    rx_beats;
    reg [15:0] rx_upper;
    reg [31:0] rx_dw0;
    integer    rx_start;
    integer    rx_flow;
    integer    turn;
    reg        pulsed;
    integer    n;
    reg        was_up;
    reg [1:0]  grant_run;

    initial begin
        was_up = 1'b0;
        emu_up = 1'b0;
        grant_done = 1'b0;
        busy = 1'b0;
        turn = 0;
        emu_tx_valid_o = 1'b0;
        emu_tx_last_o = 1'b0;
        emu_tx_data_o = 16'd0;
        emu_rx_credit_o = 1'b0;
        emu_rx_credit_class_o = 2'd0;
    end

    function [1:0] flow_of;
        input [31:0] dw0;
        begin
            if (dw0[28:27] == 2'b10)
                flow_of = 2'd0;
            else if (dw0[28:25] == 4'b0101)
                flow_of = 2'd2;
            else if (dw0[28:24] == 5'b00000 && dw0[30])
                flow_of = 2'd0;
            else
                flow_of = 2'd1;
        end
    endfunction

    function integer dws_of;
        input [31:0] dw0;
        integer length;
        begin
            length = dw0[9:0] == 10'd0 ? 1024 : dw0[9:0];
            dws_of = (dw0[29] ? 4 : 3) + (dw0[30] ? length : 0) + (dw0[15] ? 1 : 0);
        end
    endfunction

    function gate_open;
        input [15:0] sent;
        input [15:0] count;
        reg [15:0] difference;
        begin
            difference = sent - count;
            gate_open = !difference[15];
        end
    endfunction

    reg [32:0] out_word;
    always @(posedge emu_clk) begin
        emu_edges = emu_edges + 1;
        emu_up = link_rst_n && emu_rst_n_i;
        if (!emu_up) begin
            if (was_up)
                link_resets = link_resets + 1;
            was_up = 1'b0;
            grant_done = 1'b0;
            for (c = 0; c < 3; c = c + 1) begin
                held[c] = 0;
                initial_grant[c] = 0;
                sent_any[c] = 1'b0;
                grant_left[c] = slots(c);
                returns[c] = 0;
            end
            // the TLP in flight is dropped
            if (busy && tx_head[busy_flow] != tx_tail[busy_flow]) begin
                while (tx_head[busy_flow] + 1 < tx_tail[busy_flow] &&
                       !tx_mem[busy_flow * QUEUE_WORDS + tx_head[busy_flow] % QUEUE_WORDS][32])
                    tx_head[busy_flow] = tx_head[busy_flow] + 1;
                tx_head[busy_flow] = tx_head[busy_flow] + 1;
                tx_tlps[busy_flow] = tx_tlps[busy_flow] - 1;
            end
            busy = 1'b0;
            posted_sent = 0;
            rx_beats = 0;
            grant_run = 2'd0;
            emu_tx_valid_o <= 1'b0;
            emu_tx_last_o <= 1'b0;
            emu_rx_credit_o <= 1'b0;
        end else begin
            was_up = 1'b1;

            // Credits from the emulator. The initial grant is the unbroken run of
            // pulses after the link reset, so a TLP sent during the run does not
            // end it.
            if (emu_tx_credit_i && grant_run == 2'd0)
                grant_run = 2'd1;
            else if (!emu_tx_credit_i && grant_run == 2'd1)
                grant_run = 2'd2;
            if (emu_tx_credit_i && emu_tx_credit_class_i != 2'd3) begin
                held[emu_tx_credit_class_i] = held[emu_tx_credit_class_i] + 1;
                if (grant_run == 2'd1)
                    initial_grant[emu_tx_credit_class_i] = initial_grant[emu_tx_credit_class_i] + 1;
                else if (held[emu_tx_credit_class_i] > initial_grant[emu_tx_credit_class_i]) begin
                    credit_errors = credit_errors + 1;
                    held[emu_tx_credit_class_i] = initial_grant[emu_tx_credit_class_i];
                end
            end

            // transmit
            if (!busy) begin
                for (n = 0; n < 3 && !busy; n = n + 1) begin
                    c = n == 0 ? 0 : n == 1 ? 2 : 1;
                    if (tx_head[c] != tx_tail[c] && held[c] > 0 &&
                        (c == 0 || gate_open(posted_sent, tx_count_mem[c * QUEUE_WORDS + tx_head[c] % QUEUE_WORDS]))) begin
                        busy = 1'b1;
                        busy_flow = c;
                        beat = 0;
                        held[c] = held[c] - 1;
                        sent_any[c] = 1'b1;
                    end
                end
            end
            if (busy) begin
                out_word = tx_mem[busy_flow * QUEUE_WORDS + (tx_head[busy_flow] + beat / 2) % QUEUE_WORDS];
                emu_tx_valid_o <= 1'b1;
                emu_tx_data_o <= beat % 2 == 0 ? out_word[31:16] : out_word[15:0];
                emu_tx_last_o <= beat % 2 == 1 && out_word[32];
                beat = beat + 1;
                if (beat % 2 == 0 && out_word[32]) begin
                    tx_head[busy_flow] = tx_head[busy_flow] + beat / 2;
                    tx_tlps[busy_flow] = tx_tlps[busy_flow] - 1;
                    if (busy_flow == 0)
                        posted_sent = posted_sent + 1;
                    busy = 1'b0;
                end
            end else begin
                emu_tx_valid_o <= 1'b0;
                emu_tx_last_o <= 1'b0;
            end

            // receive
            if (emu_rx_valid_i) begin
                if (rx_beats % 2 == 0) begin
                    rx_upper = emu_rx_data_i;
                end else begin
                    if (rx_beats == 1) begin
                        rx_dw0 = {rx_upper, emu_rx_data_i};
                        rx_flow = flow_of(rx_dw0);
                        rx_start = rx_tail[rx_flow];
                    end
                    rx_mem[rx_flow * QUEUE_WORDS + (rx_start + rx_beats / 2) % QUEUE_WORDS] =
                        {emu_rx_last_i, rx_upper, emu_rx_data_i};
                end
                rx_beats = rx_beats + 1;
                if (emu_rx_last_i) begin
                    if (rx_beats >= 2 && rx_beats == 2 * dws_of(rx_dw0)) begin
                        rx_tail[rx_flow] = rx_start + rx_beats / 2;
                    end else begin
                        framing_errors = framing_errors + 1;
                        if (rx_beats >= 2)
                            returns[rx_flow] = returns[rx_flow] + 1;
                    end
                    rx_beats = 0;
                end
            end

            // credit return, the initial grant first
            pulsed = 1'b0;
            for (n = 0; n < 3 && !pulsed; n = n + 1)
                if (grant_left[(turn + n) % 3] > 0) begin
                    grant_left[(turn + n) % 3] = grant_left[(turn + n) % 3] - 1;
                    emu_rx_credit_o <= 1'b1;
                    emu_rx_credit_class_o <= (turn + n) % 3;
                    pulsed = 1'b1;
                end
            grant_done = grant_left[0] == 0 && grant_left[1] == 0 && grant_left[2] == 0 && !pulsed;
            for (n = 0; n < 3 && !pulsed && !freeze; n = n + 1)
                if (returns[(turn + n) % 3] > 0) begin
                    returns[(turn + n) % 3] = returns[(turn + n) % 3] - 1;
                    emu_rx_credit_o <= 1'b1;
                    emu_rx_credit_class_o <= (turn + n) % 3;
                    pulsed = 1'b1;
                end
            if (!pulsed)
                emu_rx_credit_o <= 1'b0;
            turn = turn + 1;
        end
    end

endmodule
