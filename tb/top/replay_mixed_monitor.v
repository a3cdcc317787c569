// Replay rate of both link directions, with the waits behind each idle cycle
`timescale 1ps/1ps

`include "tb_paths.vh"

`ifndef TB_EMU_TRANSMIT
`define TB_EMU_TRANSMIT dut.emulator_link.datapath.transmit
`endif
`ifndef TB_REPLAY_ENGINE
`define TB_REPLAY_ENGINE dut.replay
`endif

module replay_mixed_monitor (
    input emu_clk,
    input down_valid,
    input down_last,
    input up_valid,
    input up_last
);

    localparam SNAPSHOT_PS = 20000000;

    reg [8*256-1:0] log_name;
    integer handle;

    initial begin
        handle = 0;
        if ($value$plusargs("mixed_log=%s", log_name)) begin
            handle = $fopen(log_name, "w");
            $fwrite(handle, "# T at the last beat of each TLP either way, H state counts of the replay sequencers\n");
        end
    end

    // emu_clk side
    reg [63:0] down_beats, up_beats;
    reg [63:0] down_start, down_dry, down_credit, down_gate, down_empty;
    reg [63:0] up_credit, up_requests, up_read, up_delay, up_other, up_done;

    initial begin
        down_beats = 0; up_beats = 0;
        down_start = 0; down_dry = 0; down_credit = 0; down_gate = 0; down_empty = 0;
        up_credit = 0; up_requests = 0; up_read = 0; up_delay = 0; up_other = 0; up_done = 0;
    end

    wire sending = `TB_EMU_TRANSMIT.sending;
    wire low_beat = `TB_EMU_TRANSMIT.low_beat;
    wire high_beat = `TB_EMU_TRANSMIT.high_beat;
    wire [2:0] start = `TB_EMU_TRANSMIT.start;
    wire posted_valid = `TB_EMU_TRANSMIT.posted_valid;
    wire nonposted_valid = `TB_EMU_TRANSMIT.nonposted_valid;
    wire completion_valid = `TB_EMU_TRANSMIT.completion_valid;
    wire no_credit = (posted_valid && `TB_EMU_TRANSMIT.credits[0] == 8'd0) ||
                     (nonposted_valid && `TB_EMU_TRANSMIT.credits[1] == 8'd0) ||
                     (completion_valid && `TB_EMU_TRANSMIT.credits[2] == 8'd0);
    wire gated = (completion_valid && !`TB_EMU_TRANSMIT.completion_reached) ||
                 (nonposted_valid && !`TB_EMU_TRANSMIT.nonposted_reached);

    // Causes are taken at the transmitter two cycles ahead of the pins, and at
    // the endpoint model's script, so the counts and the pins can differ by a
    // few cycles at the ends of a window.
    always @(posedge emu_clk) begin
        if (down_valid === 1'b1)
            down_beats <= down_beats + 1;
        if (up_valid === 1'b1)
            up_beats <= up_beats + 1;

        // image to emulator
        if (!(sending && low_beat) && high_beat !== 1'b1) begin
            if (sending)
                down_dry <= down_dry + 1;
            else if (start != 3'b000)
                down_start <= down_start + 1;
            else if (no_credit)
                down_credit <= down_credit + 1;
            else if (gated)
                down_gate <= down_gate + 1;
            else
                down_empty <= down_empty + 1;
        end

        // emulator to image
        if (up_valid !== 1'b1) begin
            if (endpoint.queue_head != endpoint.queue_tail)
                up_credit <= up_credit + 1;
            else if (endpoint.script_done)
                up_done <= up_done + 1;
            else if (endpoint.wait_cause == 3'd1)
                up_requests <= up_requests + 1;
            else if (endpoint.wait_cause == 3'd2)
                up_read <= up_read + 1;
            else if (endpoint.wait_cause == 3'd3)
                up_delay <= up_delay + 1;
            else
                up_other <= up_other + 1;
        end
    end

    // core_clk side
    reg [63:0] core_cycles, completion_dws, completion_room_low;
    reg [63:0] posted_wait, nonposted_wait, completion_wait;
    reg [63:0] take_a, take_b, wait_a, wait_b, empty_a, empty_b;
    reg [63:0] reads_states [0:127];
    reg [63:0] loader_states [0:31];
    reg [63:0] table_states [0:63];
    reg [63:0] loader_waits [0:15];
    integer k;
    integer loader_wait;
    integer table_state;

    initial begin
        core_cycles = 0; completion_dws = 0; completion_room_low = 0;
        posted_wait = 0; nonposted_wait = 0; completion_wait = 0;
        take_a = 0; take_b = 0; wait_a = 0; wait_b = 0; empty_a = 0; empty_b = 0;
        for (k = 0; k < 128; k = k + 1)
            reads_states[k] = 0;
        for (k = 0; k < 32; k = k + 1)
            loader_states[k] = 0;
        for (k = 0; k < 64; k = k + 1)
            table_states[k] = 0;
        for (k = 0; k < 16; k = k + 1)
            loader_waits[k] = 0;
    end

    // What the loader waits on in L_BOUND, from the registered room flags
    // that it tests itself: 1 to 3 a captured completion (read side port,
    // held beat, report FIFO), 4 a host request (issue queue), 5 to 8 an
    // upstream TLP (scoreboard allocation, 127 entries, compare buffer, read
    // list), 9 a record on neither stream, 10 the settle cycles, 11 another
    // cause. 12 counts the issue queue empty, 13 the loader in a completion
    // body waiting for the read side, 14 the captured completion FIFO full
    // and 15 the sum of its fill.
    wire a_blocked = `TB_REPLAY_ENGINE.a_first && `TB_REPLAY_ENGINE.a_rec_beat == 2'd0 &&
                     !`TB_REPLAY_ENGINE.a_outside && !`TB_REPLAY_ENGINE.a_large && !`TB_REPLAY_ENGINE.a_room;
    wire b_blocked = `TB_REPLAY_ENGINE.b_first && `TB_REPLAY_ENGINE.b_rec_beat == 2'd0 &&
                     !`TB_REPLAY_ENGINE.b_outside && !`TB_REPLAY_ENGINE.b_large && !`TB_REPLAY_ENGINE.b_room;

    always @(*) begin
        loader_wait = 0;
        if (`TB_REPLAY_ENGINE.ld_state == 5'd0) begin
            if (a_blocked && `TB_REPLAY_ENGINE.a_kind == 2'd1)
                loader_wait = !`TB_REPLAY_ENGINE.lc_free ? 1 : `TB_REPLAY_ENGINE.cc_hold ? 2 : 3;
            else if (a_blocked)
                loader_wait = 4;
            else if (b_blocked)
                loader_wait = `TB_REPLAY_ENGINE.alloc_valid ? 5 : `TB_REPLAY_ENGINE.sb_used >= 8'd127 ? 6 :
                              (`TB_REPLAY_ENGINE.b_kind == 2'd2 && `TB_REPLAY_ENGINE.rl_valid_r) ? 8 : 7;
            else if (!`TB_REPLAY_ENGINE.a_rec_valid && !`TB_REPLAY_ENGINE.b_rec_valid)
                loader_wait = 9;
            else if (!`TB_REPLAY_ENGINE.bound_ready)
                loader_wait = 10;
            else
                loader_wait = 11;
        end
    end

    always @(posedge `TB_CORE_CLK) begin
        core_cycles <= core_cycles + 1;
        if (dut.txc_valid === 1'b1)
            completion_dws <= completion_dws + 1;
        if (dut.txc_room !== 1'b1)
            completion_room_low <= completion_room_low + 1;
        if (dut.rxp_valid === 1'b1 && dut.rxp_ready !== 1'b1)
            posted_wait <= posted_wait + 1;
        if (dut.rxn_valid === 1'b1 && dut.rxn_ready !== 1'b1)
            nonposted_wait <= nonposted_wait + 1;
        if (dut.rxc_valid === 1'b1 && dut.rxc_ready !== 1'b1)
            completion_wait <= completion_wait + 1;
        if (dut.engine_a_take === 1'b1)
            take_a <= take_a + 1;
        if (dut.engine_b_take === 1'b1)
            take_b <= take_b + 1;
        if (dut.engine_a_valid === 1'b1 && dut.replay_a_ready !== 1'b1)
            wait_a <= wait_a + 1;
        if (dut.engine_b_valid === 1'b1 && dut.replay_b_ready !== 1'b1)
            wait_b <= wait_b + 1;
        if (dut.replay_active === 1'b1 && dut.outa_valid !== 1'b1)
            empty_a <= empty_a + 1;
        if (dut.replay_active === 1'b1 && dut.outb_valid !== 1'b1)
            empty_b <= empty_b + 1;

        // sequencer states while replay runs
        if (handle != 0 && dut.replay_active === 1'b1) begin
            reads_states[`TB_REPLAY_ENGINE.reads.state] <= reads_states[`TB_REPLAY_ENGINE.reads.state] + 1;
            loader_states[`TB_REPLAY_ENGINE.ld_state] <= loader_states[`TB_REPLAY_ENGINE.ld_state] + 1;
            table_state = 63;
            for (k = 0; k < 54; k = k + 1)
                if (`TB_REPLAY_ENGINE.tb_state[k] === 1'b1)
                    table_state = k;
            table_states[table_state] <= table_states[table_state] + 1;
            if (loader_wait != 0)
                loader_waits[loader_wait] <= loader_waits[loader_wait] + 1;
            if (`TB_REPLAY_ENGINE.queue_write == `TB_REPLAY_ENGINE.queue_read)
                loader_waits[12] <= loader_waits[12] + 1;
            if (`TB_REPLAY_ENGINE.ld_state == 5'd4 && `TB_REPLAY_ENGINE.ld_completion && !`TB_REPLAY_ENGINE.lc_free)
                loader_waits[13] <= loader_waits[13] + 1;
            if (`TB_REPLAY_ENGINE.cc_full)
                loader_waits[14] <= loader_waits[14] + 1;
            loader_waits[15] <= loader_waits[15] + {56'd0, `TB_REPLAY_ENGINE.cc_write - `TB_REPLAY_ENGINE.cc_read};
        end
    end

    // Rows
    always @(posedge emu_clk)
        if (handle != 0 && ((down_valid === 1'b1 && down_last === 1'b1) || (up_valid === 1'b1 && up_last === 1'b1)))
            $fwrite(handle, "T %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d\n",
                    endpoint.cycle_count, down_beats, up_beats, down_start, down_dry, down_credit, down_gate,
                    down_empty, up_credit, up_requests, up_read, up_delay, up_other, up_done,
                    core_cycles, completion_dws, completion_room_low, posted_wait, nonposted_wait,
                    completion_wait, take_a, take_b, wait_a, wait_b, empty_a, empty_b);

    // Snapshots
    integer s;

    initial begin
        #1;
        if (handle != 0)
            forever begin
                #(SNAPSHOT_PS);
                $fwrite(handle, "H %0d reads", endpoint.cycle_count);
                for (s = 0; s < 128; s = s + 1)
                    $fwrite(handle, " %0d", reads_states[s]);
                $fwrite(handle, "\nH %0d loader", endpoint.cycle_count);
                for (s = 0; s < 32; s = s + 1)
                    $fwrite(handle, " %0d", loader_states[s]);
                $fwrite(handle, "\nH %0d tables", endpoint.cycle_count);
                for (s = 0; s < 64; s = s + 1)
                    $fwrite(handle, " %0d", table_states[s]);
                $fwrite(handle, "\nH %0d waits", endpoint.cycle_count);
                for (s = 0; s < 16; s = s + 1)
                    $fwrite(handle, " %0d", loader_waits[s]);
                $fwrite(handle, "\n");
            end
    end

endmodule
