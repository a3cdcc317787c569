// First cycle after each domain reset: the testbench holds and times the
// releases, and logs which transfer each port saw in that cycle (RTL runs only)
`timescale 1ps/1ps

`ifndef TB_RELEASE_CORE_TEST_RESET
`define TB_RELEASE_CORE_TEST_RESET tb_top.dut.clocks.core_test_rst
`endif

module release_monitor (
    input spi_cs_n
);

`ifndef TB_NETLIST

    reg [8*256-1:0] log_name;
    integer         log_file;

    initial begin
        if ($value$plusargs("release_log=%s", log_name) == 0)
            log_name = "release.log";
        log_file = $fopen(log_name, "w");
    end

    //------------------------------------------------------------------
    // core: the cycle in which an SPI frame's chip select is first sampled low
    //------------------------------------------------------------------

    wire core_clk = tb_top.dut.core_clk;
    wire core_rst = tb_top.dut.core_rst;

    // A frame lands in the first cycle when its chip select falls after the
    // last edge in reset and is sampled low on the first edge out of it.
    reg        core_rst_last = 1'b1;
    reg        core_watch = 1'b0;
    integer    core_cycle = 0;
    reg [63:0] core_edge_ps = 0;
    reg [63:0] core_release_edge_ps = 0;
    reg [63:0] cs_fall_ps = 0;

    always @(negedge spi_cs_n)
        cs_fall_ps = $time;

    always @(posedge core_clk) begin
        if (core_rst_last === 1'b1 && core_rst === 1'b0) begin
            core_watch = 1'b1;
            core_cycle = 0;
            core_release_edge_ps = core_edge_ps;
        end
        if (core_watch) begin
            core_cycle = core_cycle + 1;
            if (spi_cs_n === 1'b0) begin
                if (cs_fall_ps < core_release_edge_ps)
                    $fwrite(log_file, "core %0d cs_low_cycle running\n", core_release_edge_ps);
                else
                    $fwrite(log_file, "core %0d cs_low_cycle %0d\n", core_release_edge_ps, core_cycle);
                core_watch = 1'b0;
            end else if (core_cycle > 100000) begin
                $fwrite(log_file, "core %0d cs_low_cycle none\n", core_release_edge_ps);
                core_watch = 1'b0;
            end
        end
        core_rst_last = core_rst;
        core_edge_ps = $time;
    end

    // The core test reset held by the testbench, and the release awaited
    // from the host sequence, which starts its next frame at once.
    reg core_held = 1'b0;

    task hold_core;
        input value;
        begin
            core_held = value;
            if (value)
                force `TB_RELEASE_CORE_TEST_RESET = 1'b1;
            else
                release `TB_RELEASE_CORE_TEST_RESET;
        end
    endtask

    task await_core;
        begin
            if (core_rst !== 1'b0)
                @(negedge core_rst);
        end
    endtask

    //------------------------------------------------------------------
    // SRAM: the core ports of the ring manager, from the cycle the SRAM side is back
    //------------------------------------------------------------------

    wire port_reset = tb_top.dut.rings.port_reset;
    wire [2:0] port_valid = {tb_top.dut.rings.host_req_valid, tb_top.dut.rings.wrb_valid,
                             tb_top.dut.rings.wra_valid};
    wire [2:0] port_ready = {tb_top.dut.rings.host_req_ready, tb_top.dut.rings.wrb_ready,
                             tb_top.dut.rings.wra_ready};

    reg        port_reset_last = 1'b1;
    reg [2:0]  port_watch = 3'b000;
    integer    port_cycle [0:2];
    reg [63:0] port_release_ps = 0;
    integer    p;

    initial
        for (p = 0; p < 3; p = p + 1)
            port_cycle[p] = 0;

    always @(posedge core_clk) begin
        if (port_reset_last === 1'b1 && port_reset === 1'b0 && core_rst === 1'b0) begin
            port_watch = 3'b111;
            port_release_ps = $time;
            for (p = 0; p < 3; p = p + 1)
                port_cycle[p] = 0;
        end
        for (p = 0; p < 3; p = p + 1) begin
            if (port_watch[p] && port_reset === 1'b0) begin
                port_cycle[p] = port_cycle[p] + 1;
                if (port_ready[p] === 1'b1) begin
                    $fwrite(log_file, "sram %0d %0s ready_cycle %0d valid %0d\n", port_release_ps,
                            p == 0 ? "write_a" : p == 1 ? "write_b" : "host", port_cycle[p],
                            port_valid[p] === 1'b1);
                    port_watch[p] = 1'b0;
                end else if (port_cycle[p] > 10000) begin
                    $fwrite(log_file, "sram %0d %0s ready_cycle none\n", port_release_ps,
                            p == 0 ? "write_a" : p == 1 ? "write_b" : "host");
                    port_watch[p] = 1'b0;
                end
            end
        end
        port_reset_last = port_reset;
    end

    //------------------------------------------------------------------
    // receivers: the frame code at the aligner in the first sclk cycle,
    // read at the offset that the aligner locks on afterwards
    //------------------------------------------------------------------

    wire        rxa_sclk   = tb_top.dut.link_a.datapath.sclk;
    wire        rxa_rst    = tb_top.dut.link_a.datapath.sclk_rst;
    wire        rxa_locked = tb_top.dut.link_a.datapath.align.locked;
    wire [1:0]  rxa_offset = tb_top.dut.link_a.datapath.align.offset;
    wire [15:0] rxa_codes  = {tb_top.dut.link_a.datapath.align.frame_at_3,
                              tb_top.dut.link_a.datapath.align.frame_at_2,
                              tb_top.dut.link_a.datapath.align.frame_at_1,
                              tb_top.dut.link_a.datapath.align.frame_at_0};
    wire        rxb_sclk   = tb_top.dut.link_b.datapath.sclk;
    wire        rxb_rst    = tb_top.dut.link_b.datapath.sclk_rst;
    wire        rxb_locked = tb_top.dut.link_b.datapath.align.locked;
    wire [1:0]  rxb_offset = tb_top.dut.link_b.datapath.align.offset;
    wire [15:0] rxb_codes  = {tb_top.dut.link_b.datapath.align.frame_at_3,
                              tb_top.dut.link_b.datapath.align.frame_at_2,
                              tb_top.dut.link_b.datapath.align.frame_at_1,
                              tb_top.dut.link_b.datapath.align.frame_at_0};

    function [8*7-1:0] code_name;
        input [3:0] code;
        begin
            case (code)
                4'b0011: code_name = "IDLE";
                4'b0001: code_name = "START";
                4'b0111: code_name = "BODY";
                default: code_name = "INVALID";
            endcase
        end
    endfunction

    // The candidates are combinational on the gearing registers, so they are
    // taken just before the first edge out of reset, which is what the
    // aligner sees in that cycle.
    reg        rxa_rst_last = 1'b1;
    reg        rxa_pending = 1'b0;
    reg [15:0] rxa_first = 16'd0;
    reg [63:0] rxa_release_ps = 0;

    always @(posedge rxa_sclk) begin
        if (rxa_rst_last === 1'b1 && rxa_rst === 1'b0) begin
            rxa_first = rxa_codes;
            rxa_pending = 1'b1;
            rxa_release_ps = $time;
        end
        rxa_rst_last = rxa_rst;
    end

    always @(posedge rxa_locked)
        if (rxa_pending) begin
            $fwrite(log_file, "rx_a %0d word %0s\n", rxa_release_ps,
                    code_name(rxa_first[4*rxa_offset +: 4]));
            rxa_pending = 1'b0;
        end

    reg        rxb_rst_last = 1'b1;
    reg        rxb_pending = 1'b0;
    reg [15:0] rxb_first = 16'd0;
    reg [63:0] rxb_release_ps = 0;

    always @(posedge rxb_sclk) begin
        if (rxb_rst_last === 1'b1 && rxb_rst === 1'b0) begin
            rxb_first = rxb_codes;
            rxb_pending = 1'b1;
            rxb_release_ps = $time;
        end
        rxb_rst_last = rxb_rst;
    end

    always @(posedge rxb_locked)
        if (rxb_pending) begin
            $fwrite(log_file, "rx_b %0d word %0s\n", rxb_release_ps,
                    code_name(rxb_first[4*rxb_offset +: 4]));
            rxb_pending = 1'b0;
        end

    //------------------------------------------------------------------
    // emulator link: a credit pulse and a beat driven on the pins for exactly
    // the first emu_clk cycle after the domain's reset ends
    //------------------------------------------------------------------

    wire emu_clk = tb_top.dut.emu_clk;
    wire emu_rst = tb_top.dut.emu_rst;

    reg        emu_armed = 1'b0;
    reg [15:0] emu_data = 16'd0;

    task arm_emu;
        input [15:0] data;
        begin
            emu_data = data;
            emu_armed = 1'b1;
        end
    endtask

    always @(negedge emu_rst)
        if (emu_armed) begin
            emu_armed = 1'b0;
            force tb_top.dut.emu_tx_credit_i = 1'b1;
            force tb_top.dut.emu_tx_credit_class_i = 2'd0;
            force tb_top.dut.emu_rx_valid_i = 1'b1;
            force tb_top.dut.emu_rx_data_i = emu_data;
            force tb_top.dut.emu_rx_last_i = 1'b1;
            $fwrite(log_file, "emu %0d credit_cycle 1 beat_cycle 1 data %04h\n", $time, emu_data);
            @(posedge emu_clk);
            #1;
            // A released net keeps its forced value under Verilator until its
            // driver changes, so the pins are forced idle first.
            force tb_top.dut.emu_tx_credit_i = 1'b0;
            force tb_top.dut.emu_rx_valid_i = 1'b0;
            force tb_top.dut.emu_rx_last_i = 1'b0;
            release tb_top.dut.emu_tx_credit_i;
            release tb_top.dut.emu_tx_credit_class_i;
            release tb_top.dut.emu_rx_valid_i;
            release tb_top.dut.emu_rx_data_i;
            release tb_top.dut.emu_rx_last_i;
        end

`endif

endmodule
