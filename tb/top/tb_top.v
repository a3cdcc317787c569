// Top-level testbench of trace_top
`timescale 1ps/1ps

`include "tb_paths.vh"

module tb_top;

    // Board oscillator
    reg     osc_clk;
    integer osc_half_ps;
    reg [63:0] osc_period_fs;
    real    osc_ppm;

    initial begin
        osc_ppm = 0.0;
        if ($value$plusargs("osc_ppm=%f", osc_ppm)) ;
        osc_half_ps = $rtoi(5000.0 / (1.0 + osc_ppm * 1.0e-6) + 0.5);
        osc_period_fs = 2 * osc_half_ps * 1000;
        osc_clk = 1'b0;
        #(osc_half_ps / 2);
        forever begin
            #(osc_half_ps);
            osc_clk = ~osc_clk;
        end
    end

    // Host
    wire        board_rst_n;
    wire        host_emu_rst_n;
    wire        endpoint_start;
    wire        spi_sck;
    wire        spi_cs_n;
    wire        spi_mosi;
    wire        spi_miso;
    wire        traffic_start;
    wire        tap_a_clock_enable;
    wire        tap_b_clock_enable;
    wire        tap_a_done;
    wire        tap_b_done;
    wire        pll_unlock;
    wire        sram_hold;
    wire        flip_request;
    wire [20:0] flip_address;
    wire [6:0]  flip_bit;
    wire        flip_done;
    wire        host_finished;
    wire [31:0] host_errors;
    wire        endpoint_finished;
    wire        irq_n;

    host_sequencer host (
        .spi_sck(spi_sck),
        .spi_cs_n(spi_cs_n),
        .spi_mosi(spi_mosi),
        .spi_miso(spi_miso),
        .board_rst_n(board_rst_n),
        .emu_rst_n(host_emu_rst_n),
        .endpoint_start(endpoint_start),
        .traffic_start(traffic_start),
        .tap_a_clock_enable(tap_a_clock_enable),
        .tap_b_clock_enable(tap_b_clock_enable),
        .tap_a_done(tap_a_done),
        .tap_b_done(tap_b_done),
        .endpoint_done(endpoint_finished),
        .irq_n(irq_n),
        .pll_unlock(pll_unlock),
        .sram_hold(sram_hold),
        .flip_request(flip_request),
        .flip_address(flip_address),
        .flip_bit(flip_bit),
        .flip_done(flip_done),
        .finished(host_finished),
        .errors(host_errors)
    );

    // Testbench time base
    wire [63:0] anchor_time_ps;
    wire [47:0] anchor_value;
    wire [63:0] tick_fs;
    wire        anchor_valid;
    wire [31:0] time_jumps;
    wire [31:0] time_checks;
`ifdef TB_NETLIST
    wire        probe_clk = 1'b0;
    wire [47:0] probe_time = 48'd0;
`else
    wire        probe_clk = `TB_CORE_CLK;
    wire [47:0] probe_time = `TB_TIME_BASE;
`endif

    tb_time time_reference (
        .core_clk(probe_clk),
        .dut_time(probe_time),
        .osc_period_fs(osc_period_fs),
        .anchor_time_ps(anchor_time_ps),
        .anchor_value(anchor_value),
        .tick_fs(tick_fs),
        .anchor_valid(anchor_valid),
        .jumps(time_jumps),
        .probe_checks(time_checks)
    );

    // Taps
    wire       rxa_clk;
    wire       rxa_frame;
    wire [3:0] rxa_data;
    wire       rxb_clk;
    wire       rxb_frame;
    wire [3:0] rxb_data;
    wire [31:0] tap_a_records;
    wire [31:0] tap_b_records;
    wire [31:0] tap_a_errors;
    wire [31:0] tap_b_errors;

    tap_model #(.NAME("a")) tap_a (
        .clk_p(rxa_clk),
        .frame_p(rxa_frame),
        .data_p(rxa_data),
        .traffic_start(traffic_start),
        .clock_enable(tap_a_clock_enable),
        .done(tap_a_done),
        .anchor_time_ps(anchor_time_ps),
        .anchor_value(anchor_value),
        .tick_fs(tick_fs),
        .anchor_valid(anchor_valid),
        .records_sent(tap_a_records),
        .errors(tap_a_errors)
    );

    tap_model #(.NAME("b")) tap_b (
        .clk_p(rxb_clk),
        .frame_p(rxb_frame),
        .data_p(rxb_data),
        .traffic_start(traffic_start),
        .clock_enable(tap_b_clock_enable),
        .done(tap_b_done),
        .anchor_time_ps(anchor_time_ps),
        .anchor_value(anchor_value),
        .tick_fs(tick_fs),
        .anchor_valid(anchor_valid),
        .records_sent(tap_b_records),
        .errors(tap_b_errors)
    );

    // SRAM pair
    wire [71:0] sram_dq;
    wire [1:0]  sram_clk;
    wire [20:0] sram_addr;
    wire        sram_ce_n;
    wire        sram_we_n;
    wire        sram_adv;

    sram_pair srams (
        .dq(sram_dq),
        .clk(sram_clk),
        .addr(sram_addr),
        .ce_n(sram_ce_n),
        .we_n(sram_we_n),
        .adv(sram_adv),
        .flip_request(flip_request),
        .flip_address(flip_address),
        .flip_bit(flip_bit),
        .flip_done(flip_done)
    );

    // Emulated endpoint on the emulator link. Without +endpoint_script it only
    // runs the emulator clock at 50 MHz and leaves the other pins low.
    wire        emu_clk;
    wire        emu_rst_n;
    wire        emu_link_rst_n;
    wire        emu_rx_credit;
    wire [1:0]  emu_rx_credit_class;
    wire [15:0] emu_rx_data;
    wire        emu_rx_valid;
    wire        emu_rx_last;
    wire [15:0] emu_tx_data;
    wire        emu_tx_valid;
    wire        emu_tx_last;
    wire        emu_tx_credit;
    wire [1:0]  emu_tx_credit_class;
    wire        endpoint_core_reset;
    wire        endpoint_emu_test_reset;
    wire [31:0] endpoint_errors;

    endpoint_model endpoint (
        .emu_clk(emu_clk),
        .start(endpoint_start),
        .host_rst_n(host_emu_rst_n),
        .emu_rst_n(emu_rst_n),
        .emu_link_rst_n(emu_link_rst_n),
        .emu_tx_data(emu_tx_data),
        .emu_tx_valid(emu_tx_valid),
        .emu_tx_last(emu_tx_last),
        .emu_tx_credit(emu_tx_credit),
        .emu_tx_credit_class(emu_tx_credit_class),
        .emu_rx_data(emu_rx_data),
        .emu_rx_valid(emu_rx_valid),
        .emu_rx_last(emu_rx_last),
        .emu_rx_credit(emu_rx_credit),
        .emu_rx_credit_class(emu_rx_credit_class),
        .core_reset_request(endpoint_core_reset),
        .emu_test_reset_request(endpoint_emu_test_reset),
        .finished(endpoint_finished),
        .errors(endpoint_errors)
    );

    // A netlist carries the build identification it was synthesized with.
`ifdef TB_NETLIST
    trace_top dut (
`else
    trace_top #(
        .BUILD_COMMIT(32'h7B1D0C0D),
        .BUILD_MODIFIED(0)
    ) dut (
`endif
        .osc_clk_i(osc_clk),
        .board_rst_n_i(board_rst_n),
        .rxa_clk_i(rxa_clk),
        .rxa_frame_i(rxa_frame),
        .rxa_data_i(rxa_data),
        .rxb_clk_i(rxb_clk),
        .rxb_frame_i(rxb_frame),
        .rxb_data_i(rxb_data),
        .sram_dq_io(sram_dq),
        .sram_clk_o(sram_clk),
        .sram_addr_o(sram_addr),
        .sram_ce_n_o(sram_ce_n),
        .sram_we_n_o(sram_we_n),
        .sram_adv_o(sram_adv),
        .emu_clk_i(emu_clk),
        .emu_rst_n_i(emu_rst_n),
        .emu_link_rst_n_o(emu_link_rst_n),
        .emu_rx_data_i(emu_rx_data),
        .emu_rx_valid_i(emu_rx_valid),
        .emu_rx_last_i(emu_rx_last),
        .emu_rx_credit_o(emu_rx_credit),
        .emu_rx_credit_class_o(emu_rx_credit_class),
        .emu_tx_data_o(emu_tx_data),
        .emu_tx_valid_o(emu_tx_valid),
        .emu_tx_last_o(emu_tx_last),
        .emu_tx_credit_i(emu_tx_credit),
        .emu_tx_credit_class_i(emu_tx_credit_class),
        .spi_sck_i(spi_sck),
        .spi_cs_n_i(spi_cs_n),
        .spi_mosi_i(spi_mosi),
        .spi_miso_o(spi_miso),
        .irq_n_o(irq_n)
    );

    // PLL lock loss by the model's own hook
`ifndef TB_NETLIST
    always @(pll_unlock)
        `TB_PLL.force_unlock = pll_unlock;

    // The SRAM domain held in reset for as long as the host sequence asks,
    // because the TEST_RESET bit gives a pulse of 16 cycles only
    always @(sram_hold)
        if (sram_hold)
            force `TB_SRAM_TEST_RESET = 1'b1;
        else
            release `TB_SRAM_TEST_RESET;

    // The endpoint script resets the core domain alone through its test reset.
    // A released net keeps its forced value under Verilator until its driver
    // changes, so each force ends at the value the register drives.
    always @(endpoint_core_reset)
        if (endpoint_core_reset) begin
            force `TB_CORE_TEST_RESET = 1'b1;
        end else begin
            force `TB_CORE_TEST_RESET = 1'b0;
            release `TB_CORE_TEST_RESET;
        end

    // and the emu_clk domain alone through TEST_RESET bit 4, as the register drives it
    always @(endpoint_emu_test_reset)
        if (endpoint_emu_test_reset) begin
            force dut.test_reset = 5'b10000;
        end else begin
            force dut.test_reset = 5'b00000;
            release dut.test_reset;
        end
`endif

    // Unknown control outputs
    wire [31:0] unknown_outputs;
    x_monitor x_check (
        .board_rst_n(board_rst_n),
        .sram_clk(sram_clk),
        .sram_addr(sram_addr),
        .sram_ce_n(sram_ce_n),
        .sram_we_n(sram_we_n),
        .sram_adv(sram_adv),
        .emu_link_rst_n(emu_link_rst_n),
        .emu_rx_credit(emu_rx_credit),
        .emu_rx_credit_class(emu_rx_credit_class),
        .emu_tx_valid(emu_tx_valid),
        .emu_tx_last(emu_tx_last),
        .spi_miso(spi_miso),
        .spi_cs_n(spi_cs_n),
        .irq_n(irq_n),
        .unknowns(unknown_outputs)
    );

`ifdef TB_STREAMS
    stream_monitors streams ();
`endif

`ifndef TB_NETLIST
    replay_rate_monitor replay_rate (.emu_clk(emu_clk), .tx_valid(emu_tx_valid), .tx_last(emu_tx_last));
    replay_mixed_monitor replay_mixed (.emu_clk(emu_clk), .down_valid(emu_tx_valid), .down_last(emu_tx_last),
                                       .up_valid(emu_rx_valid), .up_last(emu_rx_last));
`endif

    // First cycle after each domain reset
    release_monitor releases (.spi_cs_n(spi_cs_n));

    // Link resets the image gives the emulator after boot
    integer emu_link_resets;
    initial emu_link_resets = 0;
    always @(negedge emu_link_rst_n)
        if (host.booted)
            emu_link_resets = emu_link_resets + 1;

    // End of the run
    reg [63:0] timeout_ps;
    integer    summary;
    reg [8*256-1:0] summary_name;
    integer    total_errors;

    initial begin
        timeout_ps = 64'd200_000_000_000;
        if ($value$plusargs("timeout_ps=%d", timeout_ps)) ;
        if ($value$plusargs("summary=%s", summary_name) == 0)
            summary_name = "summary.txt";
        wait (host_finished === 1'b1 || $time >= timeout_ps);
        #(1000);
        total_errors = host_errors + tap_a_errors + tap_b_errors + unknown_outputs + endpoint_errors;
        summary = $fopen(summary_name, "w");
        $fwrite(summary, "time_ps %0d\n", $time);
        $fwrite(summary, "host_finished %0d\n", host_finished);
        $fwrite(summary, "host_errors %0d\n", host_errors);
        $fwrite(summary, "tap_a_records %0d\n", tap_a_records);
        $fwrite(summary, "tap_b_records %0d\n", tap_b_records);
        $fwrite(summary, "tap_errors %0d\n", tap_a_errors + tap_b_errors);
        $fwrite(summary, "unknown_outputs %0d\n", unknown_outputs);
        $fwrite(summary, "emu_link_resets %0d\n", emu_link_resets);
        $fwrite(summary, "sram_writes %0d %0d\n", srams.sram_low.writes, srams.sram_high.writes);
        $fwrite(summary, "sram_reads %0d %0d\n", srams.sram_low.reads, srams.sram_high.reads);
        $fwrite(summary, "sram_contention %0d %0d\n", srams.sram_low.contention_errors,
                srams.sram_high.contention_errors);
        $fwrite(summary, "sram_undriven_writes %0d %0d\n", srams.sram_low.undriven_writes,
                srams.sram_high.undriven_writes);
        $fwrite(summary, "time_anchor %0d %0d\n", anchor_time_ps, anchor_value);
        $fwrite(summary, "tick_fs %0d\n", tick_fs);
        $fwrite(summary, "time_jumps %0d\n", time_jumps);
        $fwrite(summary, "time_checks %0d\n", time_checks);
        endpoint.write_summary(summary);
        $fwrite(summary, "sram_loaded_words %0d\n", srams.loaded_words);
        $fwrite(summary, "sram_image_loads %0d\n", srams.image_loads);
        $fclose(summary);
        $display("TB summary: host_finished=%0d errors=%0d unknowns=%0d records a=%0d b=%0d",
                 host_finished, total_errors, unknown_outputs, tap_a_records, tap_b_records);
        $finish;
    end

    initial begin
        if ($test$plusargs("wave")) begin
            $dumpfile("wave.vcd");
            $dumpvars(0, tb_top);
        end
    end

endmodule
