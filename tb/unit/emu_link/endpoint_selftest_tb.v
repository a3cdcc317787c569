// Endpoint model against a pin stub that plays the image, good and bad
`timescale 1ps/1ps
module endpoint_selftest_tb;

    // 0 good, 1 TLP without credit, 2 TLP short, 3 TLP long, 4 credit above the
    // image's buffer, 5 reserved credit flow, 6 wrong byte count, 7 short link reset
    parameter MODE = 0;

    wire        emu_clk;
    wire        emu_rst_n;
    reg         host_rst_n;
    reg         link_rst_n;
    reg  [15:0] tx_data;
    reg         tx_valid;
    reg         tx_last;
    wire        tx_credit;
    wire [1:0]  tx_credit_class;
    wire [15:0] rx_data;
    wire        rx_valid;
    wire        rx_last;
    reg         rx_credit;
    reg  [1:0]  rx_credit_class;
    wire        core_reset_request;
    wire        finished;
    wire [31:0] errors;

    endpoint_model endpoint (
        .emu_clk(emu_clk),
        .start(1'b1),
        .host_rst_n(host_rst_n),
        .emu_rst_n(emu_rst_n),
        .emu_link_rst_n(link_rst_n),
        .emu_tx_data(tx_data),
        .emu_tx_valid(tx_valid),
        .emu_tx_last(tx_last),
        .emu_tx_credit(tx_credit),
        .emu_tx_credit_class(tx_credit_class),
        .emu_rx_data(rx_data),
        .emu_rx_valid(rx_valid),
        .emu_rx_last(rx_last),
        .emu_rx_credit(rx_credit),
        .emu_rx_credit_class(rx_credit_class),
        .core_reset_request(core_reset_request),
        .finished(finished),
        .errors(errors)
    );

    integer failures;
    task check;
        input        condition;
        input [8*64-1:0] message;
        begin
            if (!condition) begin
                failures = failures + 1;
                $display("ERROR %0s", message);
            end
        end
    endtask

    // credits the endpoint gave us, and our initial grant to it
    integer held [0:3];
    integer grant_left [0:3];
    integer return_left [0:2];
    integer turn;

    // endpoint TLPs as they arrive
    reg [31:0] up_dw [0:63];
    integer    up_tlps;
    integer    up_beats;
    reg [15:0] up_upper;
    reg [1:0]  up_class;
    reg [7:0]  read_tag;
    integer    read_seen_at;
    integer    cpl_sent_at;
    integer    write_after_read_at;

    initial begin
        held[0] = 0; held[1] = 0; held[2] = 0; held[3] = 0;
        grant_left[0] = 0; grant_left[1] = 0; grant_left[2] = 0; grant_left[3] = 0;
        return_left[0] = 0; return_left[1] = 0; return_left[2] = 0;
        turn = 0;
        up_tlps = 0;
        up_beats = 0;
        read_seen_at = 0;
        cpl_sent_at = 0;
        write_after_read_at = 0;
        rx_credit = 1'b0;
        rx_credit_class = 2'd0;
        failures = 0;
    end

    integer n;
    reg     pulsed;
    always @(posedge emu_clk) begin
        if (tx_credit)
            held[tx_credit_class] = held[tx_credit_class] + 1;
        if (rx_valid) begin
            if (up_beats % 2 == 0)
                up_upper = rx_data;
            else
                up_dw[8 * (up_tlps % 8) + (up_beats / 2) % 8] = {up_upper, rx_data};
            if (up_beats == 0)
                up_class = endpoint.tlp_class({rx_data, 16'd0});
            up_beats = up_beats + 1;
            if (rx_last) begin
                if (up_class == 2'd1) begin
                    read_tag = up_dw[8 * (up_tlps % 8) + 1][15:8];
                    read_seen_at = endpoint.cycle_count;
                end
                if (up_dw[8 * (up_tlps % 8) + 2] == 32'h00100004)
                    write_after_read_at = endpoint.cycle_count;
                return_left[up_class] = return_left[up_class] + 1;
                up_tlps = up_tlps + 1;
                up_beats = 0;
            end
        end
        pulsed = 1'b0;
        for (n = 0; n < 4 && !pulsed; n = n + 1)
            if (grant_left[(turn + n) % 4] > 0) begin
                grant_left[(turn + n) % 4] = grant_left[(turn + n) % 4] - 1;
                rx_credit <= 1'b1;
                rx_credit_class <= (turn + n) % 4;
                pulsed = 1'b1;
            end
        for (n = 0; n < 3 && !pulsed; n = n + 1)
            if (return_left[(turn + n) % 3] > 0) begin
                return_left[(turn + n) % 3] = return_left[(turn + n) % 3] - 1;
                rx_credit <= 1'b1;
                rx_credit_class <= (turn + n) % 3;
                pulsed = 1'b1;
            end
        if (!pulsed)
            rx_credit <= 1'b0;
        turn = turn + 1;
    end

    // one TLP to the endpoint, two beats a DW, with a gap now and then
    reg [31:0] tlp [0:7];
    task send;
        input integer dws;
        input integer beat_error;
        integer beat;
        integer beats;
        reg [1:0] flow;
        begin
            flow = endpoint.tlp_class(tlp[0]);
            while (held[flow] == 0 && MODE != 1)
                @(posedge emu_clk);
            held[flow] = held[flow] - 1;
            beats = 2 * dws + beat_error;
            beat = 0;
            while (beat < beats) begin
                @(posedge emu_clk);
                if (beat == 3) begin
                    tx_valid <= 1'b0;
                    tx_last <= 1'b0;
                    @(posedge emu_clk);
                end
                tx_valid <= 1'b1;
                tx_data <= beat % 2 == 0 ? tlp[(beat / 2) % 8][31:16] : tlp[(beat / 2) % 8][15:0];
                tx_last <= beat == beats - 1;
                beat = beat + 1;
            end
            @(posedge emu_clk);
            tx_valid <= 1'b0;
            tx_last <= 1'b0;
        end
    endtask

    integer stop_start;
    integer longest_gap;
    integer last_edge;
    always @(posedge emu_clk) begin
        if (last_edge != 0 && $time - last_edge > longest_gap)
            longest_gap = $time - last_edge;
        last_edge = $time;
    end

    initial begin
        longest_gap = 0;
        last_edge = 0;
        tx_data = 16'd0;
        tx_valid = 1'b0;
        tx_last = 1'b0;
        host_rst_n = 1'b0;
        link_rst_n = 1'b0;
        #(1000000);
        host_rst_n = 1'b1;
        @(posedge emu_clk);
        link_rst_n <= 1'b1;
        @(posedge emu_clk);
        grant_left[0] = MODE == 4 ? 4 : 3;
        grant_left[1] = 8;
        grant_left[2] = 3;
        grant_left[3] = MODE == 5 ? 1 : 0;

        // host write, then a host read
        tlp[0] = 32'h40000001; tlp[1] = 32'h0000000f; tlp[2] = 32'h00300000; tlp[3] = 32'haaaaaaaa;
        send(4, MODE == 2 ? -1 : MODE == 3 ? 1 : 0);
        tlp[0] = 32'h00000001; tlp[1] = 32'h0000050f; tlp[2] = 32'h00400000;
        send(3, 0);
        if (MODE == 1) begin
            send(3, 0);
            send(3, 0);
            send(3, 0);
        end

        // the endpoint's DMA read is answered
        wait (read_seen_at != 0);
        repeat (20) @(posedge emu_clk);
        tlp[0] = 32'h4a000001; tlp[1] = MODE == 6 ? 32'h01000008 : 32'h01000004;
        tlp[2] = {16'h0100, read_tag, 8'h00}; tlp[3] = 32'hbeefbeef;
        send(4, 0);
        cpl_sent_at = endpoint.cycle_count;

        if (MODE == 7) begin
            repeat (10) @(posedge emu_clk);
            link_rst_n <= 1'b0;
            repeat (8) @(posedge emu_clk);
            held[0] = 0; held[1] = 0; held[2] = 0;
            return_left[0] = 0; return_left[1] = 0; return_left[2] = 0;
            link_rst_n <= 1'b1;
            grant_left[0] = 3; grant_left[1] = 8; grant_left[2] = 3;
        end

        tlp[0] = 32'h40000001; tlp[1] = 32'h0000000f; tlp[2] = 32'h00300004; tlp[3] = 32'hbbbbbbbb;
        send(4, 0);

        n = 0;
        while (!finished && n < 5000) begin
            @(posedge emu_clk);
            n = n + 1;
        end
        repeat (50) @(posedge emu_clk);

        if (MODE == 0) begin
            check(endpoint.errors == 0, "endpoint reported errors on good traffic");
            check(finished, "script did not finish");
            check(endpoint.down_tlps == 4, "endpoint did not count 4 TLPs from the image");
            check(up_tlps == 5, "the stub did not get 5 TLPs");
            check(endpoint.outstanding_reads == 0, "the read is still outstanding");
            check(read_tag == 8'h00, "the first read did not take tag 0");
            check(up_dw[8 * 3 + 2] == 32'h00000500, "completion not patched with the host request's ID and tag");
            check(up_dw[8 * 3 + 3] == 32'h0000dead, "completion payload changed");
            check(write_after_read_at > cpl_sent_at + 5, "the write waiting for the read left too early");
            check(longest_gap >= 100 * 20000, "the emulator clock did not stop for 100 cycles");
            check(longest_gap < 102 * 20000, "the emulator clock stopped too long");
            check(endpoint.ppm == 64.0 && endpoint.drift_ppm == -10.0, "F line misread");
        end else if (MODE == 1 || MODE == 4 || MODE == 5) begin
            check(endpoint.credit_errors > 0, "credit violation not caught");
        end else if (MODE == 2 || MODE == 3) begin
            check(endpoint.framing_errors > 0, "framing violation not caught");
        end else if (MODE == 7) begin
            check(endpoint.link_resets == 1, "link reset not counted");
        end else if (MODE == 6) begin
            check(endpoint.completion_errors > 0, "wrong byte count not caught");
        end
        check(MODE == 0 ? endpoint.errors == 0 : endpoint.errors > 0, "error count against the mode");

        if (failures == 0)
            $display("PASS endpoint_selftest mode %0d: %0d errors reported, %0d TLPs down, %0d up",
                     MODE, endpoint.errors, endpoint.down_tlps, up_tlps);
        else
            $display("FAIL endpoint_selftest mode %0d: %0d failures", MODE, failures);
        $finish;
    end

    initial begin
        #(400000000);
        $display("ERROR time-out");
        $display("FAIL endpoint_selftest mode %0d: time-out", MODE);
        $finish;
    end

endmodule
