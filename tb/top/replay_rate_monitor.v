// Replay rate on the emulator link pins, with the waits behind each idle cycle
`timescale 1ps/1ps

`include "tb_paths.vh"

`ifndef TB_EMU_TRANSMIT
`define TB_EMU_TRANSMIT dut.emulator_link.datapath.transmit
`endif

module replay_rate_monitor (
    input emu_clk,
    input tx_valid,
    input tx_last
);

    reg [8*256-1:0] log_name;
    integer handle;
    reg     enabled;

    initial begin
        handle = 0;
        enabled = 1'b0;
        if ($value$plusargs("rate_log=%s", log_name)) begin
            enabled = 1'b1;
            handle = $fopen(log_name, "w");
            $fwrite(handle, "# at the last beat of each downstream TLP: emu cycles, beats, idle cycles by cause, ");
            $fwrite(handle, "core cycles, posted DWs, no room, stream A takes, engine waits, stream A empty, ");
            $fwrite(handle, "ring A read waits\n");
        end
        if ($test$plusargs("check_streams"))
            enabled = 1'b1;
    end

    // emu_clk side
    // Causes are taken at the transmitter in the cycle that decides the next
    // beat, which is two cycles ahead of the pins, so a window's causes and
    // its idle cycles on the pins can differ by a few cycles at its ends.
    reg [63:0] cycles;
    reg [63:0] beats;
    reg [63:0] idle_start;
    reg [63:0] idle_empty;
    reg [63:0] idle_dry;
    reg [63:0] idle_credit;

    initial begin
        cycles = 0;
        beats = 0;
        idle_start = 0;
        idle_empty = 0;
        idle_dry = 0;
        idle_credit = 0;
    end

    wire sending = `TB_EMU_TRANSMIT.sending;
    wire low_beat = `TB_EMU_TRANSMIT.low_beat;
    wire high_beat = `TB_EMU_TRANSMIT.high_beat;
    wire posted_valid = `TB_EMU_TRANSMIT.posted_valid;
    wire posted_go = `TB_EMU_TRANSMIT.posted_go;
    wire [2:0] start = `TB_EMU_TRANSMIT.start;

    // core_clk side
    reg [63:0] core_cycles;
    reg [63:0] posted_dws;
    reg [63:0] room_low;
    reg [63:0] engine_takes;
    reg [63:0] engine_waits;
    reg [63:0] stream_empty;
    reg [63:0] sram_waits;

    initial begin
        core_cycles = 0;
        posted_dws = 0;
        room_low = 0;
        engine_takes = 0;
        engine_waits = 0;
        stream_empty = 0;
        sram_waits = 0;
    end

    always @(posedge `TB_CORE_CLK) begin
        core_cycles <= core_cycles + 1;
        if (dut.txp_valid === 1'b1)
            posted_dws <= posted_dws + 1;
        if (dut.txp_room !== 1'b1)
            room_low <= room_low + 1;
        if (dut.engine_a_take === 1'b1)
            engine_takes <= engine_takes + 1;
        if (dut.engine_a_valid === 1'b1 && dut.replay_a_ready !== 1'b1)
            engine_waits <= engine_waits + 1;
        if (dut.replay_active === 1'b1 && dut.outa_valid !== 1'b1)
            stream_empty <= stream_empty + 1;
        if (dut.rda_req_valid === 1'b1 && dut.rda_req_ready !== 1'b1)
            sram_waits <= sram_waits + 1;
    end

    always @(posedge emu_clk) begin
        cycles <= cycles + 1;
        if (tx_valid === 1'b1)
            beats <= beats + 1;

        // idle cause at the transmitter
        if (!(sending && low_beat) && high_beat !== 1'b1) begin
            if (sending)
                idle_dry <= idle_dry + 1;
            else if (start != 3'b000)
                idle_start <= idle_start + 1;
            else if (posted_valid && !posted_go)
                idle_credit <= idle_credit + 1;
            else
                idle_empty <= idle_empty + 1;
        end

        if (handle != 0 && tx_valid === 1'b1 && tx_last === 1'b1)
            $fwrite(handle, "T %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d\n", cycles + 1, beats + 1,
                    idle_start, idle_empty, idle_dry, idle_credit, core_cycles, posted_dws, room_low,
                    engine_takes, engine_waits, stream_empty, sram_waits);
    end

    // Ring checker streams after replay
    // The decompressors feed replay and the ring checkers alike, so the
    // capture check takes only the beats that leave while replay is off.
    stream_monitor #(.FILE("check_a.rec")) check_a (
        .clk(`TB_CORE_CLK),
        .valid(enabled && `TB_DECOMPRESSOR_A.rec_valid && dut.replay_active !== 1'b1),
        .ready(`TB_DECOMPRESSOR_A.rec_ready),
        .beat(`TB_DECOMPRESSOR_A.rec_beat), .header(`TB_DECOMPRESSOR_A.rec_header),
        .stamp(`TB_DECOMPRESSOR_A.rec_stamp), .seq(`TB_DECOMPRESSOR_A.rec_seq),
        .header_only(`TB_DECOMPRESSOR_A.rec_header_only), .data(`TB_DECOMPRESSOR_A.rec_data),
        .status(`TB_DECOMPRESSOR_A.rec_status), .event_code(`TB_DECOMPRESSOR_A.rec_event),
        .event_arg(`TB_DECOMPRESSOR_A.rec_event_arg)
    );

    stream_monitor #(.FILE("check_b.rec")) check_b (
        .clk(`TB_CORE_CLK),
        .valid(enabled && `TB_DECOMPRESSOR_B.rec_valid && dut.replay_active !== 1'b1),
        .ready(`TB_DECOMPRESSOR_B.rec_ready),
        .beat(`TB_DECOMPRESSOR_B.rec_beat), .header(`TB_DECOMPRESSOR_B.rec_header),
        .stamp(`TB_DECOMPRESSOR_B.rec_stamp), .seq(`TB_DECOMPRESSOR_B.rec_seq),
        .header_only(`TB_DECOMPRESSOR_B.rec_header_only), .data(`TB_DECOMPRESSOR_B.rec_data),
        .status(`TB_DECOMPRESSOR_B.rec_status), .event_code(`TB_DECOMPRESSOR_B.rec_event),
        .event_arg(`TB_DECOMPRESSOR_B.rec_event_arg)
    );

endmodule
