`timescale 1ns / 1ps
// sram_zbt #(ADDR_BITS, T_CO, T_DOH, T_CHZ, INIT_ZERO, INIT_WORD) (clk, ce_n, we_n, adv, addr[ADDR_BITS-1:0], dq[35:0]): pipelined ZBT SRAM, 2M x 36 by default, read and write data two clocks after the address, flip_bits(address, mask) task for error injection.
//
// Behavioral model for simulation only. OE, byte writes and clock enable are
// taken as tied active, ZZ inactive and MODE linear, as on the board. A load
// cycle (ADV/LD low with CE low) starts a read or write, ADV/LD high continues
// the previous one at the next address of a 4-word linear burst, and CE high
// with ADV/LD low deselects.
module sram_zbt #(
    parameter      ADDR_BITS = 21,
    parameter real T_CO      = 3.2,
    parameter real T_DOH     = 1.0,
    parameter real T_CHZ     = 3.0,
    parameter      INIT_ZERO = 1,
    parameter      INIT_WORD = 36'd0
) (
    input                  clk,
    input                  ce_n,
    input                  we_n,
    input                  adv,
    input  [ADDR_BITS-1:0] addr,
    inout  [35:0]          dq
);

    reg [35:0] memory [0:(1 << ADDR_BITS) - 1];

    // A dead part takes no writes, and its read cycles give zeros, as the
    // pull-downs on the data pins would.
    reg     dead = 1'b0;

    integer contention_errors = 0;
    integer undriven_writes   = 0;
    integer reads             = 0;
    integer writes            = 0;

    integer index;

    initial begin
        if (INIT_ZERO)
            for (index = 0; index < (1 << ADDR_BITS); index = index + 1)
                memory[index] = INIT_WORD;
    end

    // output driver
    reg        drive_enable = 1'b0;
    reg [35:0] drive_value  = 36'bx;

    assign dq = drive_enable ? drive_value : 36'bz;

    // pipeline of the address and data phases
    reg                 phase1_valid = 1'b0;
    reg                 phase1_write = 1'b0;
    reg [ADDR_BITS-1:0] phase1_addr;
    reg                 phase2_valid = 1'b0;
    reg                 phase2_write = 1'b0;
    reg [ADDR_BITS-1:0] phase2_addr;
    reg [ADDR_BITS-1:0] burst_base;
    reg [1:0]           burst_count = 2'd0;
    reg [35:0]          read_value;

    always @(posedge clk) begin
        check_contention;

        // data phase of the cycle loaded two clocks ago
        if (phase2_valid && phase2_write) begin
            if (^dq === 1'bx) begin
                undriven_writes = undriven_writes + 1;
                $display("%t %m: write to %h with undriven data %h", $realtime, phase2_addr, dq);
            end
            if (!dead)
                memory[phase2_addr] = dq;
            writes = writes + 1;
        end

        if (phase2_valid && !phase2_write) begin
            read_value = memory[phase2_addr];
            reads = reads + 1;
            drive_enable <= #(T_DOH) 1'b1;
            drive_value  <= #(T_DOH) 36'bx;
            drive_value  <= #(T_CO) (dead ? 36'd0 : read_value);
        end else begin
            drive_value  <= #(T_DOH) 36'bx;
            drive_enable <= #(T_CHZ) 1'b0;
        end

        // address phase
        phase2_valid = phase1_valid;
        phase2_write = phase1_write;
        phase2_addr  = phase1_addr;

        if (!adv) begin
            phase1_valid = !ce_n;
            phase1_write = !we_n;
            phase1_addr  = addr;
            burst_base   = addr;
            burst_count  = 2'd0;
        end else if (phase1_valid) begin
            burst_count = burst_count + 2'd1;
            phase1_addr = {burst_base[ADDR_BITS-1:2], burst_base[1:0] + burst_count};
        end
    end

    always @(negedge clk) begin
        check_contention;
    end

    // Another driver on a pin the SRAM drives with a valid value.
    task check_contention;
        begin
            if (drive_enable && (^drive_value !== 1'bx) && (dq !== drive_value)) begin
                contention_errors = contention_errors + 1;
                $display("%t %m: bus contention, driving %h, pins %h", $realtime, drive_value, dq);
            end
        end
    endtask

    // error injection and backdoor access
    task flip_bits;
        input [ADDR_BITS-1:0] address;
        input [35:0]          mask;
        begin
            memory[address] = memory[address] ^ mask;
        end
    endtask

    task load_word;
        input [ADDR_BITS-1:0] address;
        input [35:0]          value;
        begin
            memory[address] = value;
        end
    endtask

    function [35:0] peek_word;
        input [ADDR_BITS-1:0] address;
        begin
            peek_word = memory[address];
        end
    endfunction

endmodule
