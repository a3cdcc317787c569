// Self-checking testbench of capture_decoder against a reference model of the decoder rules
`timescale 1ns/1ps

module capture_decoder_tb;

    parameter FILTER_TERMS = 16;

    localparam GROUPS = FILTER_TERMS / 4;
    localparam READY_AGE = 20 * FILTER_TERMS + 1;

    reg clk = 1'b0;
    always #5 clk = ~clk;

    reg core_rst = 1'b1;
    reg [47:0] time_now = 48'd0;
    always @(posedge clk) time_now <= time_now + 48'd1;

    // receiver side
    reg        rx_valid = 1'b0;
    reg [1:0]  rx_kind = 2'd0;
    reg [31:0] rx_data = 32'd0;
    reg        rx_first = 1'b0;
    reg [47:0] rx_stamp = 48'd0;
    reg [1:0]  rx_status = 2'd0;
    reg [1:0]  rx_event = 2'd0;
    reg [1:0]  rx_reason = 2'd0;

    // record side
    wire         rec_valid;
    reg          rec_ready = 1'b1;
    wire [1:0]   rec_beat;
    wire [127:0] rec_header;
    wire [47:0]  rec_stamp;
    wire [11:0]  rec_seq;
    wire         rec_header_only;
    wire [31:0]  rec_data;
    wire [1:0]   rec_status;
    wire [2:0]   rec_event;
    wire [15:0]  rec_event_arg;

    // register bus
    reg         reg_write = 1'b0;
    reg         reg_read = 1'b0;
    reg         reg_select = 1'b0;
    reg  [9:0]  reg_addr = 10'd0;
    reg  [31:0] reg_wdata = 32'd0;
    wire [31:0] reg_rdata;

    capture_decoder #(
        .FILTER_TERMS(FILTER_TERMS),
        .DIRECTION(1)
    ) dut (
        .core_clk(clk),
        .core_rst(core_rst),
        .time_now(time_now),
        .rx_valid(rx_valid),
        .rx_kind(rx_kind),
        .rx_data(rx_data),
        .rx_first(rx_first),
        .rx_stamp(rx_stamp),
        .rx_status(rx_status),
        .rx_event(rx_event),
        .rx_reason(rx_reason),
        .rec_valid(rec_valid),
        .rec_ready(rec_ready),
        .rec_beat(rec_beat),
        .rec_header(rec_header),
        .rec_stamp(rec_stamp),
        .rec_seq(rec_seq),
        .rec_header_only(rec_header_only),
        .rec_data(rec_data),
        .rec_status(rec_status),
        .rec_event(rec_event),
        .rec_event_arg(rec_event_arg),
        .reg_write(reg_write),
        .reg_read(reg_read),
        .reg_select(reg_select),
        .reg_addr(reg_addr),
        .reg_wdata(reg_wdata),
        .reg_rdata(reg_rdata)
    );

    integer errors = 0;
    integer checks = 0;

    task fail(input [8*80-1:0] message);
        begin
            errors = errors + 1;
            if (errors <= 20)
                $display("ERROR %0t: %0s", $time, message);
        end
    endtask

    // ------------------------------------------------------------------
    // reference model, sampled in rx time

    localparam QUEUE = 65536;
    reg [1:0]   exp_beat   [0:QUEUE-1];
    reg [127:0] exp_header [0:QUEUE-1];
    reg [47:0]  exp_stamp  [0:QUEUE-1];
    reg [11:0]  exp_seq    [0:QUEUE-1];
    reg         exp_only   [0:QUEUE-1];
    reg [31:0]  exp_data   [0:QUEUE-1];
    reg [1:0]   exp_status [0:QUEUE-1];
    reg [2:0]   exp_event  [0:QUEUE-1];
    reg [15:0]  exp_arg    [0:QUEUE-1];
    integer exp_write = 0;
    integer exp_read = 0;
    reg model_on = 1'b1;

    task expect_beat(input [1:0] beat, input [127:0] header, input [47:0] stamp,
                     input [11:0] seq, input only, input [31:0] data, input [1:0] status,
                     input [2:0] event_code, input [15:0] arg);
        begin
            exp_beat[exp_write % QUEUE]   = beat;
            exp_header[exp_write % QUEUE] = header;
            exp_stamp[exp_write % QUEUE]  = stamp;
            exp_seq[exp_write % QUEUE]    = seq;
            exp_only[exp_write % QUEUE]   = only;
            exp_data[exp_write % QUEUE]   = data;
            exp_status[exp_write % QUEUE] = status;
            exp_event[exp_write % QUEUE]  = event_code;
            exp_arg[exp_write % QUEUE]    = arg;
            exp_write = exp_write + 1;
        end
    endtask

    task expect_event(input [2:0] code, input [15:0] arg, input [47:0] stamp);
        expect_beat(2'd3, 128'd0, stamp, 12'd0, 1'b0, 32'd0, 2'd0, code, arg);
    endtask

    reg [127:0] m_shadow_value [0:FILTER_TERMS-1];
    reg [127:0] m_shadow_mask  [0:FILTER_TERMS-1];
    reg         m_shadow_enable [0:FILTER_TERMS-1];
    reg [1:0]   m_shadow_action [0:FILTER_TERMS-1];
    reg [1:0]   m_shadow_default;
    reg [127:0] m_value [0:FILTER_TERMS-1];
    reg [127:0] m_mask  [0:FILTER_TERMS-1];
    reg         m_enable [0:FILTER_TERMS-1];
    reg [1:0]   m_action [0:FILTER_TERMS-1];
    reg [1:0]   m_default;
    reg         m_pending;
    reg [7:0]   m_generation;

    // Copy age: cycles since the last value or mask write or reset cycle,
    // counted for the cycle in which the input stage shows the beat that the
    // model has just taken. The set is ready once the copy is complete, or
    // at once when no value or mask was written since the last swap.
    integer     copy_age = 0;
    reg         m_changed = 1'b1;
    reg         m_bank = 1'b0;
    reg         m_commit_cycle = 1'b0;
    reg         copy_since_commit = 1'b1;
    reg         bank_compare = 1'b0;
    integer     kept_banks = 0;
    integer     check_wait = 0;
    integer     same_cycle_term = 0;
    integer     same_cycle_commit = 0;
    integer     same_cycle_value = 0;

    reg         m_record;
    reg         m_done;
    integer     m_index;
    reg         m_four;
    integer     m_declared;
    integer     m_received;
    reg [11:0]  m_seq;
    reg [47:0]  m_stamp;
    reg [31:0]  m_dw [0:3];
    reg [31:0]  m_payload [0:2047];
    reg [1:0]   m_rule;
    reg [11:0]  m_expected;
    reg         m_known;
    integer     m_records, m_drops, m_runts, m_gaps;
    integer     i;

    function [1:0] model_filter(input [127:0] h);
        integer t;
        reg found;
        begin
            model_filter = m_default;
            found = 1'b0;
            for (t = 0; t < FILTER_TERMS; t = t + 1)
                if (!found && m_enable[t] && ((h ^ m_value[t]) & m_mask[t]) == 128'd0) begin
                    model_filter = m_action[t];
                    found = 1'b1;
                end
        end
    endfunction

    task model_reset;
        integer t;
        begin
            for (t = 0; t < FILTER_TERMS; t = t + 1) begin
                m_shadow_enable[t] = 1'b0;
                m_shadow_action[t] = 2'd0;
                m_enable[t] = 1'b0;
                m_action[t] = 2'd0;
            end
            m_shadow_default = 2'd0;
            m_default = 2'd0;
            m_pending = 1'b0;
            m_generation = 8'd0;
            copy_age = 1;
            m_changed = 1'b1;
            m_bank = 1'b0;
            copy_since_commit = 1'b1;
            bank_compare = 1'b0;
            m_commit_cycle = 1'b0;
            check_wait = 0;
            m_record = 1'b0;
            m_known = 1'b0;
            m_records = 0; m_drops = 0; m_runts = 0; m_gaps = 0;
            exp_read = exp_write;
        end
    endtask

    // Only a commit after a value or mask write swaps the banks. The others
    // keep the compiled set and take enables, actions and the default.
    task model_commit;
        integer t;
        begin
            if (m_changed) begin
                for (t = 0; t < FILTER_TERMS; t = t + 1) begin
                    m_value[t] = m_shadow_value[t];
                    m_mask[t]  = m_shadow_mask[t];
                end
                m_bank = !m_bank;
            end else begin
                kept_banks = kept_banks + 1;
            end
            for (t = 0; t < FILTER_TERMS; t = t + 1) begin
                m_enable[t] = m_shadow_enable[t];
                m_action[t] = m_shadow_action[t];
            end
            m_changed = 1'b0;
            // a commit before the last one's check leaves no snapshot to
            // compare against
            bank_compare = !copy_since_commit && check_wait == 0;
            copy_since_commit = 1'b0;
            m_default = m_shadow_default;
            m_pending = 1'b0;
            m_generation = m_generation + 8'd1;
            m_commit_cycle = 1'b1;
            check_wait = 4;
            expect_event(3'd3, {8'd0, m_generation}, 48'd0);
        end
    endtask

    // Every record, runts included, moves the expected number on by one. A
    // good record sets it from its own number and, when that differs, is
    // followed by a gap event.
    task model_end(input [1:0] status_in);
        reg [1:0] status;
        reg [127:0] h;
        reg gap;
        reg [11:0] lost;
        integer n;
        begin
            m_record = 1'b0;
            gap = 1'b0;
            lost = 12'd0;
            if (!m_done) begin
                m_runts = m_runts + 1;
                m_expected = m_expected + 12'd1;
            end else begin
                status = status_in;
                if (status == 2'd0 && m_received != m_declared)
                    status = 2'd1;
                h = {m_dw[0], m_dw[1], m_dw[2], m_four ? m_dw[3] : 32'd0};
                if (status == 2'd0) begin
                    if (m_known && m_seq != m_expected) begin
                        gap = 1'b1;
                        lost = m_seq - m_expected;
                        m_gaps = m_gaps + 1;
                    end
                    m_expected = m_seq + 12'd1;
                    m_known = 1'b1;
                end else begin
                    m_expected = m_expected + 12'd1;
                end
                if (m_rule == 2'd2) begin
                    m_drops = m_drops + 1;
                end else begin
                    m_records = m_records + 1;
                    expect_beat(2'd0, h, m_stamp, m_seq, m_rule == 2'd1, 32'd0, 2'd0, 3'd0, 16'd0);
                    if (m_rule != 2'd1)
                        for (n = 0; n < m_declared; n = n + 1)
                            expect_beat(2'd1, 128'd0, 48'd0, 12'd0, 1'b0,
                                        n < m_received ? m_payload[n] : 32'd0,
                                        2'd0, 3'd0, 16'd0);
                    expect_beat(2'd2, 128'd0, 48'd0, 12'd0, 1'b0, 32'd0, status, 3'd0, 16'd0);
                end
                if (gap)
                    expect_event(3'd2, {4'd0, lost}, m_stamp);
            end
        end
    endtask

    // The model also runs while its beats are not compared, so that its
    // commits, and the LUT RAM check that follows each one, stay in step.
    reg     bus_value_write;
    reg     bus_term_area;
    integer bus_term;

    always @(posedge clk) begin
        if (core_rst) begin
            model_reset;
        end else begin
            // ready rule, with the model's commit one cycle ahead of the
            // decoder's because the model takes beats from the rx side
            bus_term = reg_addr[9:4];
            bus_term = bus_term - 16;
            bus_term_area = reg_write && reg_select && bus_term >= 0 && bus_term < FILTER_TERMS;
            bus_value_write = bus_term_area && !reg_addr[3];
            if (m_commit_cycle && reg_write && reg_select) begin
                if (reg_addr == 10'h118)
                    same_cycle_term = same_cycle_term + 1;
                if (reg_addr == 10'h001)
                    same_cycle_commit = same_cycle_commit + 1;
                if (bus_value_write)
                    same_cycle_value = same_cycle_value + 1;
            end
            copy_age = bus_value_write ? 1 : copy_age + 1;
            if (bus_value_write) begin
                m_changed = 1'b1;
                copy_since_commit = 1'b1;
            end
            m_commit_cycle = 1'b0;
            if (check_wait > 0)
                check_wait = check_wait - 1;

            // register writes of this cycle
            if (reg_write && reg_select) begin
                if (reg_addr == 10'h001 && reg_wdata[0])
                    m_pending = 1'b1;
                if (reg_addr == 10'h002)
                    m_shadow_default = reg_wdata[1:0];
                if (bus_term_area) begin
                    case (reg_addr[3:0])
                        4'd0: m_shadow_value[bus_term][127:96] = reg_wdata;
                        4'd1: m_shadow_value[bus_term][95:64]  = reg_wdata;
                        4'd2: m_shadow_value[bus_term][63:32]  = reg_wdata;
                        4'd3: m_shadow_value[bus_term][31:0]   = reg_wdata;
                        4'd4: m_shadow_mask[bus_term][127:96]  = reg_wdata;
                        4'd5: m_shadow_mask[bus_term][95:64]   = reg_wdata;
                        4'd6: m_shadow_mask[bus_term][63:32]   = reg_wdata;
                        4'd7: m_shadow_mask[bus_term][31:0]    = reg_wdata;
                        4'd8: begin
                            m_shadow_enable[bus_term] = reg_wdata[0];
                            m_shadow_action[bus_term] = reg_wdata[5:4];
                        end
                        default: ;
                    endcase
                end
            end

            // commit at a record boundary once the compiled set is ready
            if (m_pending && (!m_changed || copy_age >= READY_AGE) && !m_record &&
                (!rx_valid || (rx_kind == 2'd0 && rx_first)))
                model_commit;

            if (rx_valid) begin
                if (rx_kind == 2'd0 && rx_first) begin
                    if (m_record)
                        model_end(2'd1);
                    m_record = 1'b1;
                    m_done = 1'b0;
                    m_index = 1;
                    m_received = 0;
                    m_seq = rx_data[31:20];
                    m_stamp = rx_stamp;
                end else if (rx_kind == 2'd0 && m_record) begin
                    if (!m_done) begin
                        m_dw[m_index - 1] = rx_data;
                        if (m_index == 1) begin
                            m_four = rx_data[29];
                            m_declared = (rx_data[30] ? (rx_data[9:0] == 10'd0 ? 1024 : rx_data[9:0]) : 0)
                                         + rx_data[15];
                        end
                        if (m_index == (m_four ? 4 : 3)) begin
                            m_done = 1'b1;
                            m_rule = model_filter({m_dw[0], m_dw[1], m_dw[2],
                                                   m_four ? m_dw[3] : 32'd0});
                            if (m_rule == 2'd3)
                                m_rule = 2'd0;
                        end
                        m_index = m_index + 1;
                    end else begin
                        if (m_received < 2048)
                            m_payload[m_received] = rx_data;
                        m_received = m_received + 1;
                    end
                end else if (rx_kind == 2'd1 && m_record) begin
                    model_end(rx_status);
                end else if (rx_kind == 2'd2 && !rx_event[1]) begin
                    if (m_record)
                        model_end(2'd2);
                    if (rx_event[0]) begin
                        m_known = 1'b0;
                        expect_event(3'd1, 16'd0, rx_stamp);
                    end
                    else
                        expect_event(3'd0, {14'd0, rx_reason}, rx_stamp);
                end
            end
        end
    end

    // ------------------------------------------------------------------
    // output log and checker

    // The model queues a record's beats at its end, while the decoder may
    // send a header before that, so both sides go into queues and are
    // compared as soon as both hold a beat.
    integer log_count = 0;
    integer log_read = 0;
    reg [1:0]   log_beat   [0:QUEUE-1];
    reg [127:0] log_header [0:QUEUE-1];
    reg [47:0]  log_stamp  [0:QUEUE-1];
    reg [11:0]  log_seq    [0:QUEUE-1];
    reg         log_only   [0:QUEUE-1];
    reg [31:0]  log_data   [0:QUEUE-1];
    reg [1:0]   log_status [0:QUEUE-1];
    reg [2:0]   log_event  [0:QUEUE-1];
    reg [15:0]  log_arg    [0:QUEUE-1];
    integer e, g;

    always @(posedge clk) begin
        if (!core_rst && rec_valid && rec_ready) begin
            g = log_count % QUEUE;
            log_beat[g]   = rec_beat;
            log_header[g] = rec_header;
            log_stamp[g]  = rec_stamp;
            log_seq[g]    = rec_seq;
            log_only[g]   = rec_header_only;
            log_data[g]   = rec_data;
            log_status[g] = rec_status;
            log_event[g]  = rec_event;
            log_arg[g]    = rec_event_arg;
            log_count = log_count + 1;
        end
    end

    always @(negedge clk) begin
        if (core_rst || !model_on) begin
            log_read = log_count;
            exp_read = exp_write;
        end
        while (log_read < log_count && exp_read < exp_write) begin
            checks = checks + 1;
            e = exp_read % QUEUE;
            g = log_read % QUEUE;
            if (log_beat[g] != exp_beat[e]) begin
                fail("beat type");
                $display("  got %0d (event %0d arg %h seq %h) expected %0d (event %0d arg %h seq %h) at %0d",
                         log_beat[g], log_event[g], log_arg[g], log_seq[g],
                         exp_beat[e], exp_event[e], exp_arg[e], exp_seq[e], exp_read);
            end else begin
                case (log_beat[g])
                    2'd0: if (log_header[g] != exp_header[e] || log_stamp[g] != exp_stamp[e] ||
                              log_seq[g] != exp_seq[e] || log_only[g] != exp_only[e]) begin
                              fail("header beat");
                              $display("  got %h %h %h %b expected %h %h %h %b", log_header[g],
                                       log_stamp[g], log_seq[g], log_only[g], exp_header[e],
                                       exp_stamp[e], exp_seq[e], exp_only[e]);
                          end
                    2'd1: if (log_data[g] != exp_data[e]) begin
                              fail("payload beat");
                              $display("  got %h expected %h", log_data[g], exp_data[e]);
                          end
                    2'd2: if (log_status[g] != exp_status[e]) begin
                              fail("end status");
                              $display("  got %0d expected %0d", log_status[g], exp_status[e]);
                          end
                    default: if (log_event[g] != exp_event[e] || log_arg[g] != exp_arg[e] ||
                                 (log_event[g] != 3'd3 && log_stamp[g] != exp_stamp[e])) begin
                              fail("event beat");
                              $display("  got %0d %h %h expected %0d %h %h", log_event[g], log_arg[g],
                                       log_stamp[g], exp_event[e], exp_arg[e], exp_stamp[e]);
                          end
                endcase
            end
            log_read = log_read + 1;
            exp_read = exp_read + 1;
        end
    end

    // The payload FIFO's RAM must never hold more than its 1,024 words.
    always @(posedge clk) begin
        if (!core_rst && dut.payload_fifo.stored > 2048)
            fail("payload RAM over capacity");
        if (!core_rst && dut.entry_count > 5'd16)
            fail("entry FIFO over capacity");
    end

    // ------------------------------------------------------------------
    // drivers

    task beat_dw(input first, input [31:0] data, input [47:0] stamp);
        begin
            rx_valid = 1'b1;
            rx_kind = 2'd0;
            rx_first = first;
            rx_data = data;
            rx_stamp = stamp;
            @(negedge clk);
            rx_valid = 1'b0;
            rx_first = 1'b0;
        end
    endtask

    task beat_end(input [1:0] status);
        begin
            rx_valid = 1'b1;
            rx_kind = 2'd1;
            rx_status = status;
            @(negedge clk);
            rx_valid = 1'b0;
        end
    endtask

    task beat_event(input [1:0] code, input [1:0] reason, input [47:0] stamp);
        begin
            rx_valid = 1'b1;
            rx_kind = 2'd2;
            rx_event = code;
            rx_reason = reason;
            rx_stamp = stamp;
            @(negedge clk);
            rx_valid = 1'b0;
        end
    endtask

    task idle(input integer cycles);
        integer n;
        begin
            for (n = 0; n < cycles; n = n + 1)
                @(negedge clk);
        end
    endtask

    // TLP header DW0: Fmt, Type, TD and Length
    function [31:0] tlp_dw0(input [2:0] fmt, input [4:0] kind, input td, input [9:0] length);
        tlp_dw0 = {fmt, kind, 8'd0, td, 5'd0, length};
    endfunction

    reg [47:0] stamp_base = 48'h0000_1000_0000;

    // One record: prefix, header, sent payload DWs, end. Payload DWs carry
    // the sequence number and their index so every one is distinct.
    task send_record(input [11:0] seq, input [31:0] dw0, input [31:0] dw1, input [31:0] dw2,
                     input [31:0] dw3, input integer sent, input [1:0] status, input integer gap);
        integer n;
        begin
            stamp_base = stamp_base + 48'd7;
            beat_dw(1'b1, {seq, 20'd5}, stamp_base);
            beat_dw(1'b0, dw0, 48'd0);
            beat_dw(1'b0, dw1, 48'd0);
            beat_dw(1'b0, dw2, 48'd0);
            if (dw0[29])
                beat_dw(1'b0, dw3, 48'd0);
            for (n = 0; n < sent; n = n + 1)
                beat_dw(1'b0, {seq, 4'hD, n[15:0]}, 48'd0);
            beat_end(status);
            idle(gap);
        end
    endtask

    function integer declared_payload(input [31:0] dw0);
        declared_payload = (dw0[30] ? (dw0[9:0] == 10'd0 ? 1024 : dw0[9:0]) : 0) + dw0[15];
    endfunction

    // A good record of any declared length
    task send_tlp(input [11:0] seq, input [31:0] dw0, input [15:0] requester, input integer gap);
        send_record(seq, dw0, {requester, 16'h00FF}, {seq, 20'h12340}, 32'hA5A5_0000 | seq,
                    declared_payload(dw0), 2'd0, gap);
    endtask

    task reg_write_cycle(input [9:0] address, input [31:0] data);
        begin
            reg_write = 1'b1;
            reg_select = 1'b1;
            reg_addr = address;
            reg_wdata = data;
            @(negedge clk);
            reg_write = 1'b0;
            reg_select = 1'b0;
        end
    endtask

    task reg_read_check(input [9:0] address, input [31:0] expected);
        begin
            reg_read = 1'b1;
            reg_select = 1'b1;
            reg_addr = address;
            @(negedge clk);
            reg_read = 1'b0;
            reg_select = 1'b0;
            checks = checks + 1;
            if (reg_rdata !== expected) begin
                fail("register read");
                $display("  address %h got %h expected %h", address, reg_rdata, expected);
            end
        end
    endtask

    task set_term(input integer term, input [127:0] value, input [127:0] mask,
                  input enable, input [1:0] action);
        integer r;
        begin
            for (r = 0; r < 4; r = r + 1) begin
                reg_write_cycle(10'h100 + term * 16 + r, value[127 - 32*r -: 32]);
                reg_write_cycle(10'h104 + term * 16 + r, mask[127 - 32*r -: 32]);
            end
            reg_write_cycle(10'h108 + term * 16, {26'd0, action, 3'd0, enable});
        end
    endtask

    task drain;
        integer n;
        begin
            n = 0;
            while (n < 20000 && (exp_read < exp_write || log_read < log_count || rec_valid)) begin
                @(negedge clk);
                n = n + 1;
            end
            idle(20);
            if (exp_read != exp_write || log_read != log_count) begin
                fail("beats missing");
                $display("  expected %0d of %0d, decoder %0d of %0d", exp_read, exp_write,
                         log_read, log_count);
                exp_read = exp_write;
                log_read = log_count;
            end
        end
    endtask

    reg [31:0] read_value;
    task reg_read_value(input [9:0] address);
        begin
            reg_read = 1'b1;
            reg_select = 1'b1;
            reg_addr = address;
            @(negedge clk);
            reg_read = 1'b0;
            reg_select = 1'b0;
            read_value = reg_rdata;
        end
    endtask

    // commit timing
    // Strobes driven at a falling edge belong to cycle clock_count + 1.
    integer clock_count = 0;
    always @(posedge clk)
        clock_count <= clock_count + 1;

    task wait_commit;
        begin
            while (m_pending)
                @(negedge clk);
        end
    endtask

    // A START driven now meets the first ready cycle in the input stage,
    // which is the next cycle when no value or mask was written since the
    // last swap.
    task wait_start_at_ready;
        begin
            while (m_changed && copy_age < READY_AGE - 1)
                @(negedge clk);
            checks = checks + 1;
            if ((m_changed && copy_age != READY_AGE - 1) || !m_pending)
                fail("START not timed to the first ready cycle");
        end
    endtask

    // Reads the generation every cycle until it moves and returns the commit
    // cycle, the one before the first read that sees the new value.
    integer commit_cycle;
    task find_commit(input integer limit);
        reg [7:0] before;
        integer n;
        begin
            reg_read = 1'b1;
            reg_select = 1'b1;
            reg_addr = 10'h009;
            @(negedge clk);
            before = reg_rdata[7:0];
            commit_cycle = -1;
            for (n = 0; n < limit && commit_cycle < 0; n = n + 1) begin
                @(negedge clk);
                if (reg_rdata[7:0] != before)
                    commit_cycle = clock_count - 1;
            end
            reg_read = 1'b0;
            reg_select = 1'b0;
        end
    endtask

    task check_commit_cycle(input integer expected);
        begin
            checks = checks + 1;
            if (commit_cycle != expected) begin
                fail("commit cycle");
                $display("  commit in cycle %0d, expected %0d", commit_cycle, expected);
            end
        end
    endtask

    // first START taken in cycle start_from or later
    integer start_from = -1;
    integer start_found = -1;
    always @(posedge clk)
        if (start_from >= 0 && start_found < 0 && rx_valid && rx_kind == 2'd0 && rx_first &&
            clock_count + 1 >= start_from)
            start_found = clock_count + 1;

    // With the set already ready, a commit happens while the input stage
    // shows the first START taken from the request cycle on.
    task check_commit_at_start;
        begin
            checks = checks + 1;
            if (start_found < start_from || commit_cycle != start_found + 1) begin
                fail("commit not at the first record boundary");
                $display("  request in cycle %0d, first START in cycle %0d, commit in cycle %0d",
                         start_from, start_found, commit_cycle);
            end
            start_from = -1;
        end
    endtask

    integer log_start, headers, overflow_events, overflow_total, sent;
    reg [47:0] lost_stamp;
    reg [47:0] gap_stamp;

    // Logged beat at log_start + offset: its type, and the event code, end
    // status or sequence number, and the event argument
    task check_log(input integer offset, input [1:0] beat, input [2:0] code, input [15:0] value);
        integer n;
        begin
            n = (log_start + offset) % QUEUE;
            checks = checks + 1;
            if (log_start + offset >= log_count || log_beat[n] != beat ||
                (beat == 2'd0 && log_seq[n] != value[11:0]) ||
                (beat == 2'd2 && log_status[n] != code[1:0]) ||
                (beat == 2'd3 && (log_event[n] != code || log_arg[n] != value))) begin
                fail("logged beat");
                $display("  beat %0d: got %0d (event %0d status %0d seq %h arg %h) expected %0d %0d %h",
                         offset, log_beat[n], log_event[n], log_status[n], log_seq[n], log_arg[n],
                         beat, code, value);
            end
        end
    endtask

    // Overflow events logged since log_start: their number and total, none
    // inside a record, and no gap event
    task check_overflow(input integer events, input integer total);
        integer n, open_record;
        begin
            headers = 0; overflow_events = 0; overflow_total = 0; sent = 0;
            open_record = 0;
            for (n = log_start; n < log_count; n = n + 1) begin
                if (log_beat[n % QUEUE] == 2'd0) headers = headers + 1;
                if (log_beat[n % QUEUE] == 2'd1) sent = sent + 1;
                if (log_beat[n % QUEUE] == 2'd0) open_record = 1;
                if (log_beat[n % QUEUE] == 2'd2) open_record = 0;
                if (log_beat[n % QUEUE] == 2'd3 && log_event[n % QUEUE] == 3'd4) begin
                    overflow_events = overflow_events + 1;
                    overflow_total = overflow_total + log_arg[n % QUEUE];
                    checks = checks + 1;
                    if (open_record)
                        fail("overflow event inside a record");
                end
                if (log_beat[n % QUEUE] == 2'd3 && log_event[n % QUEUE] == 3'd2)
                    fail("gap event after overflow");
            end
            checks = checks + 1;
            if (overflow_events != events || overflow_total != total) begin
                fail("overflow events");
                $display("  overflow events %0d total %0d, expected %0d and %0d", overflow_events,
                         overflow_total, events, total);
            end
        end
    endtask

    // Logged stamp at log_start + offset
    task check_stamp(input integer offset, input [47:0] stamp);
        begin
            checks = checks + 1;
            if (log_stamp[(log_start + offset) % QUEUE] != stamp) begin
                fail("logged stamp");
                $display("  beat %0d: stamp %h expected %h", offset, log_stamp[(log_start + offset) % QUEUE],
                         stamp);
            end
        end
    endtask

    // longest run of idle cycles between two beats taken
    integer idle_run = 0;
    integer idle_longest = 0;
    reg     measure_idle = 1'b0;
    always @(posedge clk) begin
        if (measure_idle && rec_valid && rec_ready) begin
            if (idle_run > idle_longest)
                idle_longest = idle_run;
            idle_run = 0;
        end else if (measure_idle && rec_ready) begin
            idle_run = idle_run + 1;
        end
    end

    // The consumer takes beats again as the compressor does after a capture
    // stop, and writes its end event after 16 quiet cycles. Nothing may come
    // after that, because the compressor would discard it.
    integer end_mark;
    task stop_drain;
        integer quiet;
        begin
            rec_ready = 1'b1;
            quiet = 0;
            idle_run = 0;
            idle_longest = 0;
            measure_idle = 1'b1;
            while (quiet < 16) begin
                @(negedge clk);
                quiet = rec_valid ? 0 : quiet + 1;
            end
            measure_idle = 1'b0;
            end_mark = log_count;
            idle(300);
            checks = checks + 1;
            if (log_count != end_mark) begin
                fail("beats after the stream went quiet");
                $display("  %0d beats after the end event", log_count - end_mark);
            end
            $display("  longest idle run before the last beat: %0d cycles", idle_longest);
        end
    endtask

    task check_counters;
        begin
            reg_read_check(10'h004, m_records);
            reg_read_check(10'h005, m_drops);
            reg_read_check(10'h006, m_runts);
            reg_read_check(10'h007, m_gaps);
            reg_read_check(10'h009, {24'd0, m_generation});
        end
    endtask

    // active bank against the committed terms
    // Three cycles after every commit of the model, the LUT RAM bank in use
    // must hold, for every chunk value, the terms that accept it under the
    // values and masks written before the last swapping commit. Bits of a
    // value or mask DW never written are unknown and are skipped.
    integer commit_checks = 0;
    integer bits_checked = 0;
    integer bits_skipped = 0;
    integer idle_checks = 0;
    integer a;

    wire set_check = check_wait == 1 && !core_rst;

    // Only a value or mask write or a reset starts a copy, so with none of
    // them since the last commit no LUT RAM bit of either bank may have moved
    // since the check of that commit.
    reg snapshot_valid = 1'b0;

    genvar check_group, check_word, check_chunk;
    generate
        for (check_group = 0; check_group < GROUPS; check_group = check_group + 1) begin : bank_group
            for (check_word = 0; check_word < 4; check_word = check_word + 1) begin : bank_word
                for (check_chunk = 0; check_chunk < 11; check_chunk = check_chunk + 1) begin : bank_chunk
                    integer chunk_value, k, entry;
                    reg [3:0]  lut_bits;
                    reg [32:0] value;
                    reg [32:0] mask;
                    reg        accept;
                    reg [3:0]  snapshot [0:15];
                    reg        taken = 1'b0;

                    always @(posedge clk)
                        if (core_rst)
                            taken <= 1'b0;

                    always @(negedge clk) begin
                        if (set_check) begin
                            for (entry = 0; entry < 16; entry = entry + 1) begin
                                if (taken && bank_compare &&
                                    dut.filter.lookup[check_group].word[check_word].chunk[check_chunk]
                                    .lut[entry] !== snapshot[entry]) begin
                                    fail("LUT RAM written without a value or mask write");
                                    if (errors <= 20)
                                        $display("  group %0d DW %0d chunk %0d entry %0d: %b, was %b",
                                                 check_group, check_word, check_chunk, entry,
                                                 dut.filter.lookup[check_group].word[check_word]
                                                 .chunk[check_chunk].lut[entry], snapshot[entry]);
                                end
                                snapshot[entry] = dut.filter.lookup[check_group].word[check_word]
                                                  .chunk[check_chunk].lut[entry];
                            end
                            taken = 1'b1;
                            for (chunk_value = 0; chunk_value < 8; chunk_value = chunk_value + 1) begin
                                lut_bits = dut.filter.lookup[check_group].word[check_word].chunk[check_chunk]
                                           .lut[{dut.filter.read_bank[check_group], chunk_value[2:0]}];
                                for (k = 0; k < 4; k = k + 1) begin
                                    value = {1'b0, m_value[4*check_group + k][127 - 32*check_word -: 32]};
                                    mask  = {1'b0, m_mask[4*check_group + k][127 - 32*check_word -: 32]};
                                    accept = ~|((value[3*check_chunk +: 3] ^ chunk_value[2:0]) &
                                                mask[3*check_chunk +: 3]);
                                    if (accept === 1'bx) begin
                                        bits_skipped = bits_skipped + 1;
                                    end else begin
                                        bits_checked = bits_checked + 1;
                                        if (lut_bits[k] !== accept) begin
                                            fail("compiled term bit after a commit");
                                            $display("  term %0d DW %0d chunk %0d value %0d: got %b expected %b",
                                                     4*check_group + k, check_word, check_chunk,
                                                     chunk_value, lut_bits[k], accept);
                                        end
                                    end
                                end
                            end
                        end
                    end
                end
            end
        end
    endgenerate

    // The model knows which commits swap but not the bank that reset
    // selects, so the first check after a reset takes the bank as found.
    reg bank_known = 1'b0;
    reg bank_offset = 1'b0;

    always @(posedge clk)
        if (core_rst) begin
            bank_known <= 1'b0;
            snapshot_valid <= 1'b0;
        end

    always @(negedge clk) begin
        if (set_check) begin
            commit_checks = commit_checks + 1;
            if (snapshot_valid && bank_compare)
                idle_checks = idle_checks + 1;
            snapshot_valid = 1'b1;
            if (!bank_known) begin
                bank_offset = dut.filter.read_bank[0] ^ m_bank;
                bank_known = 1'b1;
            end
            for (a = 0; a < GROUPS; a = a + 1)
                if (dut.filter.read_bank[a] !== (m_bank ^ bank_offset)) begin
                    fail("bank in use after a commit");
                    $display("  group %0d bank %b, expected %b", a, dut.filter.read_bank[a],
                             m_bank ^ bank_offset);
                end
            for (a = 0; a < FILTER_TERMS; a = a + 1)
                if (dut.filter.active_enable[a] !== m_enable[a] ||
                    dut.filter.active_action[2*a +: 2] !== m_action[a]) begin
                    fail("active enable or action after a commit");
                    $display("  term %0d", a);
                end
            if (dut.filter.active_default !== m_default)
                fail("active default after a commit");
        end
    end

    // random stalls on rec_ready
    reg stall_mode = 1'b0;
    always @(negedge clk)
        if (stall_mode)
            rec_ready <= ($random & 7) != 0;

    integer n, s, seq, kind, length, gap;
    reg     rewriting = 1'b0;
    integer write_cycle, first_commit, bit_index;
    integer filter_events, records_between, records_after;
    reg [127:0] term_value, term_mask;
    reg [31:0] word;
    reg [11:0] next_seq;

    localparam [31:0] MWR3_1  = 32'h4000_0001;
    localparam [31:0] MRD3_1  = 32'h0000_0001;
    localparam [31:0] CPLD_4  = 32'h4A00_0004;

    initial begin
        for (n = 0; n < FILTER_TERMS; n = n + 1) begin
            m_shadow_value[n] = 128'bx;
            m_shadow_mask[n] = 128'bx;
        end

        // first cycle after reset: a register write, a read and a START
        idle(3);
        @(negedge clk);
        core_rst = 1'b0;
        rx_valid = 1'b1; rx_kind = 2'd0; rx_first = 1'b1; rx_data = {12'd100, 20'd3};
        rx_stamp = 48'h55;
        reg_write = 1'b1; reg_select = 1'b1; reg_addr = 10'h002; reg_wdata = 32'd3;
        @(negedge clk);
        reg_write = 1'b0; reg_select = 1'b0;
        rx_first = 1'b0; rx_data = MRD3_1;
        reg_read = 1'b1; reg_select = 1'b1; reg_addr = 10'h002;
        @(negedge clk);
        reg_read = 1'b0; reg_select = 1'b0;
        checks = checks + 1;
        if (reg_rdata !== 32'd3) fail("read after reset");
        beat_dw(1'b0, 32'h0001_00FF, 0);
        beat_dw(1'b0, 32'h1000_0000, 0);
        beat_end(2'd0);
        reg_read_check(10'h000, {23'd0, 1'b1, FILTER_TERMS[7:0]});
        reg_write_cycle(10'h002, 32'd0);
        drain;

        // back-to-back minimum records, a header every 7, 6 and 5 cycles
        $display("minimum records");
        seq = 101;
        for (gap = 2; gap >= 0; gap = gap - 1)
            for (n = 0; n < 60; n = n + 1) begin
                send_tlp(seq[11:0], (n & 1) ? MRD3_1 : 32'h0000_0000, 16'h0100, gap);
                seq = seq + 1;
            end
        drain;
        reg_read_check(10'h008, 32'd0);

        // mixed traffic with stalls on rec_ready
        $display("mixed traffic with stalls");
        stall_mode = 1'b1;
        for (n = 0; n < 300; n = n + 1) begin
            kind = $random & 7;
            length = ($random & 15) + 1;
            case (kind)
                0: word = tlp_dw0(3'b010, 5'd0, 1'b0, length[9:0]);
                1: word = tlp_dw0(3'b011, 5'd0, 1'b1, length[9:0]);
                2: word = tlp_dw0(3'b000, 5'd0, 1'b0, length[9:0]);
                3: word = tlp_dw0(3'b001, 5'd0, 1'b1, length[9:0]);
                4: word = tlp_dw0(3'b010, 5'b01010, 1'b0, length[9:0]);
                5: word = tlp_dw0(3'b000, 5'b01010, 1'b0, 10'd0);
                6: word = tlp_dw0(3'b011, 5'b10000, 1'b0, length[9:0]);
                default: word = tlp_dw0(3'b010, 5'd0, 1'b1, 10'd64);
            endcase
            send_tlp(seq[11:0], word, n[15:0], $random & 3);
            seq = seq + 1;
        end
        stall_mode = 1'b0;
        rec_ready = 1'b1;
        drain;
        reg_read_check(10'h008, 32'd0);

        // sequence wrap and a gap
        $display("sequence gaps");
        send_tlp(12'd4094, MWR3_1, 16'h0200, 1);
        send_tlp(12'd4095, MWR3_1, 16'h0200, 1);
        send_tlp(12'd0, MWR3_1, 16'h0200, 1);
        send_tlp(12'd2, MWR3_1, 16'h0200, 1);
        send_tlp(12'd1, MWR3_1, 16'h0200, 1);
        drain;

        // 1 to 4 consecutive CRC errors, each followed by a good record
        $display("CRC errors");
        seq = 20;
        for (s = 1; s <= 4; s = s + 1) begin
            for (n = 0; n < s; n = n + 1) begin
                send_record(seq[11:0], CPLD_4, 32'h0300_0004, 32'h0001_0000, 0, 4, 2'd1, 0);
                seq = seq + 1;
            end
            send_tlp(seq[11:0], CPLD_4, 16'h0300, 0);
            seq = seq + 1;
        end
        drain;

        // the two examples of the sequence rule, beat by beat
        $display("sequence examples");
        log_start = log_count;
        beat_event(2'd1, 2'd0, 48'h2000);
        send_tlp(12'd4, MRD3_1, 16'h0280, 1);
        send_record(12'd5, MRD3_1, 32'h0280_00FF, 32'h5000, 0, 0, 2'd1, 1);
        send_record(12'd6, MRD3_1, 32'h0280_00FF, 32'h6000, 0, 0, 2'd1, 1);
        send_tlp(12'd7, MRD3_1, 16'h0280, 1);
        beat_event(2'd1, 2'd0, 48'h2100);
        send_tlp(12'd4, MRD3_1, 16'h0280, 1);
        send_tlp(12'd9, MRD3_1, 16'h0280, 1);
        gap_stamp = stamp_base;
        drain;
        check_log(0, 2'd3, 3'd1, 16'd0);
        check_log(1, 2'd0, 3'd0, 16'd4);
        check_log(2, 2'd2, 3'd0, 16'd0);
        check_log(3, 2'd0, 3'd0, 16'd5);
        check_log(4, 2'd2, 3'd1, 16'd0);
        check_log(5, 2'd0, 3'd0, 16'd6);
        check_log(6, 2'd2, 3'd1, 16'd0);
        check_log(7, 2'd0, 3'd0, 16'd7);
        check_log(8, 2'd2, 3'd0, 16'd0);
        check_log(9, 2'd3, 3'd1, 16'd0);
        check_log(10, 2'd0, 3'd0, 16'd4);
        check_log(11, 2'd2, 3'd0, 16'd0);
        check_log(12, 2'd0, 3'd0, 16'd9);
        check_log(13, 2'd2, 3'd0, 16'd0);
        check_log(14, 2'd3, 3'd2, 16'd4);
        checks = checks + 1;
        if (log_count - log_start != 15 || log_stamp[(log_start + 14) % QUEUE] != gap_stamp) begin
            fail("sequence examples");
            $display("  %0d beats, gap stamp %h expected %h", log_count - log_start,
                     log_stamp[(log_start + 14) % QUEUE], gap_stamp);
        end

        // truncation, excess DWs and runts
        $display("truncation and runts");
        send_record(12'd40, tlp_dw0(3'b010, 5'd0, 1'b0, 10'd8), 32'h0400_00FF, 32'h8000, 0, 3, 2'd2, 1);
        send_record(12'd41, tlp_dw0(3'b010, 5'd0, 1'b0, 10'd8), 32'h0400_00FF, 32'h8000, 0, 3, 2'd0, 1);
        send_record(12'd42, tlp_dw0(3'b010, 5'd0, 1'b0, 10'd2), 32'h0400_00FF, 32'h8000, 0, 5, 2'd0, 1);
        send_tlp(12'd43, MWR3_1, 16'h0400, 1);
        // runt: START and two header DWs, then a truncated end
        beat_dw(1'b1, {12'd44, 20'd0}, 48'h99);
        beat_dw(1'b0, MWR3_1, 0);
        beat_dw(1'b0, 32'h0400_00FF, 0);
        beat_end(2'd2);
        // runt of a 4 DW header
        beat_dw(1'b1, {12'd45, 20'd0}, 48'h9A);
        beat_dw(1'b0, tlp_dw0(3'b011, 5'd0, 1'b0, 10'd1), 0);
        beat_dw(1'b0, 32'h0400_00FF, 0);
        beat_dw(1'b0, 32'h1, 0);
        beat_end(2'd0);
        // START inside a record, and a link-down event inside a record
        beat_dw(1'b1, {12'd46, 20'd0}, 48'h9B);
        beat_dw(1'b0, MWR3_1, 0);
        beat_dw(1'b0, 32'h0400_00FF, 0);
        beat_dw(1'b0, 32'h4, 0);
        send_tlp(12'd47, MWR3_1, 16'h0400, 0);
        // a START right after the last header DW: headers four beats apart
        beat_dw(1'b1, {12'd48, 20'd0}, 48'h9B8);
        beat_dw(1'b0, MWR3_1, 0);
        beat_dw(1'b0, 32'h0410_00FF, 0);
        beat_dw(1'b0, 32'h8, 0);
        send_tlp(12'd49, MRD3_1, 16'h0420, 0);
        beat_dw(1'b1, {12'd50, 20'd0}, 48'h9C);
        beat_dw(1'b0, tlp_dw0(3'b010, 5'd0, 1'b0, 10'd4), 0);
        beat_dw(1'b0, 32'h0400_00FF, 0);
        beat_dw(1'b0, 32'h4, 0);
        beat_dw(1'b0, 32'hFEED, 0);
        beat_event(2'd0, 2'd0, 48'h1234);
        idle(3);
        beat_event(2'd1, 2'd0, 48'h1300);
        send_tlp(12'd900, MWR3_1, 16'h0400, 1);
        send_tlp(12'd901, MWR3_1, 16'h0400, 1);
        // stray DWs and ends outside a record
        beat_dw(1'b0, 32'h1, 0);
        beat_end(2'd0);
        drain;

        // a good record of the largest size right after a gap
        $display("largest record after a gap");
        rec_ready = 1'b0;
        send_tlp(12'd910, tlp_dw0(3'b011, 5'd0, 1'b1, 10'd0), 16'h0500, 2);
        idle(20);
        rec_ready = 1'b1;
        drain;
        send_tlp(12'd911, tlp_dw0(3'b011, 5'd0, 1'b1, 10'd0), 16'h0500, 2);
        send_tlp(12'd912, tlp_dw0(3'b011, 5'd0, 1'b1, 10'd0), 16'h0500, 2);
        drain;

        // filter: two terms match, the lowest wins
        $display("filter");
        set_term(3, {MWR3_1 & 32'hFF00_0000, 96'd0}, {32'hFF00_0000, 96'd0}, 1'b1, 2'd1);
        set_term(5, {32'h4000_0000, 96'd0}, {32'hFF00_0000, 96'd0}, 1'b1, 2'd2);
        set_term(7, {32'h0, 16'h0600, 80'd0}, {32'h0, 16'hFFFF, 80'd0}, 1'b1, 2'd2);
        reg_write_cycle(10'h001, 32'd1);
        wait_commit;
        idle(3);
        reg_read_check(10'h001, {16'd0, 8'd1, 8'd0});
        seq = 1000;
        for (n = 0; n < 20; n = n + 1) begin
            send_tlp(seq[11:0], (n % 3 == 0) ? MWR3_1 : (n % 3 == 1) ? 32'h4000_0004 : MRD3_1,
                     (n & 4) ? 16'h0600 : 16'h0601, 1);
            seq = seq + 1;
        end
        // term 3 off: term 5 decides for memory writes
        reg_write_cycle(10'h138, 32'd0);
        reg_write_cycle(10'h001, 32'd1);
        wait_commit;
        for (n = 0; n < 6; n = n + 1) begin
            send_tlp(seq[11:0], MWR3_1, 16'h0601, 1);
            seq = seq + 1;
        end
        // default drop, term 0 records completions
        set_term(0, {32'h0A00_0000, 96'd0}, {32'h1E00_0000, 96'd0}, 1'b1, 2'd3);
        reg_write_cycle(10'h002, 32'd2);
        reg_write_cycle(10'h001, 32'd1);
        wait_commit;
        for (n = 0; n < 8; n = n + 1) begin
            send_tlp(seq[11:0], (n & 1) ? CPLD_4 : MRD3_1, 16'h0601, 1);
            seq = seq + 1;
        end
        // a dropped record with a gap still reports its gap
        send_tlp(seq[11:0] + 12'd3, MRD3_1, 16'h0601, 1);
        send_tlp(seq[11:0] + 12'd4, CPLD_4, 16'h0601, 1);
        seq = seq + 5;
        drain;
        check_counters;
        reg_read_check(10'h100 + 3*16 + 0, 32'h4000_0000);
        reg_read_check(10'h104 + 5*16 + 0, 32'hFF00_0000);
        reg_read_check(10'h100 + 7*16 + 1, 32'h0600_0000);
        reg_read_check(10'h108 + 3*16, 32'd0);
        reg_read_check(10'h108 + 5*16, 32'h21);

        // rewrite a term under back-to-back traffic, with commits
        $display("term rewrite under traffic");
        reg_write_cycle(10'h002, 32'd0);
        set_term(0, 128'd0, 128'd0, 1'b0, 2'd0);
        set_term(5, 128'd0, 128'd0, 1'b0, 2'd0);
        set_term(7, 128'd0, 128'd0, 1'b0, 2'd0);
        reg_write_cycle(10'h001, 32'd1);
        rewriting = 1'b1;
        fork
            begin
                for (n = 0; n < 400 || rewriting; n = n + 1) begin
                    send_tlp(seq[11:0], (n & 1) ? MWR3_1 : 32'h4000_0002, n[15:0], 1);
                    seq = seq + 1;
                end
            end
            begin
                // The traffic branch calls idle, whose variables are static,
                // so this branch waits with repeat.
                for (s = 0; s < 40; s = s + 1) begin
                    wait_commit;
                    repeat (($random & 31) + 3) @(negedge clk);
                    set_term(2, {30'h1000_0000, s[0], !s[0], 14'd0, s[2:1], 80'd0},
                             {32'hFFFF_FFFF, 14'd0, 2'b11, 80'd0}, s % 5 != 0, s[4:3]);
                    repeat ($random & 7) @(negedge clk);
                    reg_write_cycle(10'h001, 32'd1);
                end
                wait_commit;
                rewriting = 1'b0;
            end
        join
        drain;
        check_counters;

        // a register write in the same cycle as the commit
        $display("write in the commit cycle");
        set_term(1, {32'h4000_0001, 96'd0}, {32'hFFFF_FFFF, 96'd0}, 1'b1, 2'd2);
        reg_write_cycle(10'h001, 32'd1);
        wait_commit;
        idle(4);
        // record A in progress while a commit is requested
        beat_dw(1'b1, {seq[11:0], 20'd0}, 48'h7000);
        beat_dw(1'b0, MWR3_1, 0);
        set_term(1, {32'h4000_0001, 96'd0}, {32'hFFFF_FFFF, 96'd0}, 1'b1, 2'd1);
        reg_write = 1'b1; reg_select = 1'b1; reg_addr = 10'h001; reg_wdata = 32'd1;
        beat_dw(1'b0, 32'h0700_00FF, 0);
        reg_write = 1'b0; reg_select = 1'b0;
        beat_dw(1'b0, 32'h0, 0);
        beat_dw(1'b0, 32'h1111, 0);
        beat_end(2'd0);
        seq = seq + 1;
        // START of B: the commit happens in the next cycle, together with a
        // term write that must not reach the active set, and another commit
        wait_start_at_ready;
        beat_dw(1'b1, {seq[11:0], 20'd0}, 48'h7010);
        reg_write = 1'b1; reg_select = 1'b1; reg_addr = 10'h108 + 16; reg_wdata = 32'h21;
        beat_dw(1'b0, MWR3_1, 0);
        reg_addr = 10'h001; reg_wdata = 32'd1;
        beat_dw(1'b0, 32'h0700_00FF, 0);
        reg_write = 1'b0; reg_select = 1'b0;
        beat_dw(1'b0, 32'h0, 0);
        beat_dw(1'b0, 32'h2222, 0);
        beat_end(2'd0);
        seq = seq + 1;
        // record C with a commit request, then a commit write in the cycle
        // of the commit at the START of D
        wait_start_at_ready;
        beat_dw(1'b1, {seq[11:0], 20'd0}, 48'h7020);
        reg_write = 1'b1; reg_select = 1'b1; reg_addr = 10'h001; reg_wdata = 32'd1;
        beat_dw(1'b0, MWR3_1, 0);
        reg_write = 1'b0; reg_select = 1'b0;
        beat_dw(1'b0, 32'h0700_00FF, 0);
        beat_dw(1'b0, 32'h0, 0);
        beat_dw(1'b0, 32'h3333, 0);
        beat_end(2'd0);
        seq = seq + 1;
        wait_start_at_ready;
        beat_dw(1'b1, {seq[11:0], 20'd0}, 48'h7030);
        reg_write = 1'b1; reg_select = 1'b1; reg_addr = 10'h001; reg_wdata = 32'd1;
        beat_dw(1'b0, MWR3_1, 0);
        reg_write = 1'b0; reg_select = 1'b0;
        beat_dw(1'b0, 32'h0700_00FF, 0);
        beat_dw(1'b0, 32'h0, 0);
        beat_dw(1'b0, 32'h4444, 0);
        beat_end(2'd0);
        seq = seq + 1;
        idle(1);
        checks = checks + 1;
        if (same_cycle_term != 1 || same_cycle_commit != 2) begin
            fail("write in the commit cycle not exercised");
            $display("  term %0d commit %0d", same_cycle_term, same_cycle_commit);
        end
        for (n = 0; n < 4; n = n + 1) begin
            send_tlp(seq[11:0], MWR3_1, 16'h0700, 0);
            seq = seq + 1;
        end
        wait_commit;
        drain;
        check_counters;
        reg_read_check(10'h00A, 32'd0);

        // every term compiled from random values and masks
        $display("random terms");
        for (s = 0; s < FILTER_TERMS; s = s + 1) begin
            for (n = 0; n < 4; n = n + 1) begin
                reg_write_cycle(10'h100 + s * 16 + n, $random);
                reg_write_cycle(10'h104 + s * 16 + n, $random);
            end
            reg_write_cycle(10'h108 + s * 16, 32'd0);
        end
        reg_write_cycle(10'h001, 32'd1);
        wait_commit;
        idle(8);

        // Each term then compares three random bits of DW1 to DW3, so about
        // one header in eight matches it and most headers match several.
        for (s = 0; s < FILTER_TERMS; s = s + 1) begin
            term_value = {$random, $random, $random, $random};
            term_mask = 128'd0;
            for (n = 0; n < 3; n = n + 1) begin
                bit_index = {$random} % 96;
                term_mask[bit_index] = 1'b1;
            end
            set_term(s, term_value, term_mask, 1'b1, $random);
        end
        reg_write_cycle(10'h001, 32'd1);
        wait_commit;
        for (n = 0; n < 300; n = n + 1) begin
            send_record(seq[11:0], (n & 1) ? 32'h6000_0001 : MWR3_1, $random, $random, $random,
                        1, 2'd0, $random & 1);
            seq = seq + 1;
        end
        for (s = 0; s < FILTER_TERMS; s = s + 1)
            reg_write_cycle(10'h108 + s * 16, 32'd0);
        reg_write_cycle(10'h001, 32'd1);
        wait_commit;
        drain;
        check_counters;

        // A commit right after a value or mask write waits for the copy, and
        // one right after another commit takes the next cycle.
        $display("commit waits for the compiled set");
        write_cycle = clock_count + 1;
        reg_write_cycle(10'h101 + 4 * 16, $random);
        reg_write_cycle(10'h001, 32'd1);
        find_commit(READY_AGE + 100);
        check_commit_cycle(write_cycle + READY_AGE);
        write_cycle = clock_count + 1;
        reg_write_cycle(10'h001, 32'd1);
        find_commit(READY_AGE + 100);
        check_commit_cycle(write_cycle + 1);
        write_cycle = clock_count + 1;
        reg_write_cycle(10'h106 + 9 * 16, $random);
        reg_write_cycle(10'h001, 32'd1);
        find_commit(READY_AGE + 100);
        check_commit_cycle(write_cycle + READY_AGE);
        drain;
        check_counters;

        // Writes while a commit waits start the copy again, and the commit
        // takes the last of them. Term 4 drops 0A01 before it and 0A02 and
        // 0A03 after it.
        $display("writes while a commit waits");
        set_term(4, {32'd0, 16'h0A01, 80'd0}, {32'd0, 16'hFFFF, 80'd0}, 1'b1, 2'd2);
        reg_write_cycle(10'h001, 32'd1);
        wait_commit;
        idle(4);
        write_cycle = clock_count + 1;
        reg_write_cycle(10'h101 + 4 * 16, {16'h0A02, 16'h0000});
        reg_write_cycle(10'h001, 32'd1);
        idle(20);
        for (n = 1; n <= 3; n = n + 1) begin
            send_tlp(seq[11:0], MRD3_1, 16'h0A00 + n, 1);
            seq = seq + 1;
        end
        while (clock_count + 1 < write_cycle + 150)
            @(negedge clk);
        write_cycle = clock_count + 1;
        reg_write_cycle(10'h105 + 4 * 16, {16'hFFFE, 16'h0000});
        find_commit(READY_AGE + 100);
        check_commit_cycle(write_cycle + READY_AGE);
        for (n = 1; n <= 3; n = n + 1) begin
            send_tlp(seq[11:0], MRD3_1, 16'h0A00 + n, 1);
            seq = seq + 1;
        end
        drain;
        check_counters;

        // A value write in the commit cycle goes to the shadow set only.
        // Term 5 drops 0B01 after the first commit and 0B02 after the
        // second, which waits for the copy that the write started.
        $display("value write in the commit cycle");
        set_term(5, {32'd0, 16'h0B01, 80'd0}, {32'd0, 16'hFFFF, 80'd0}, 1'b1, 2'd2);
        reg_write_cycle(10'h001, 32'd1);
        n = same_cycle_value;
        while (!m_commit_cycle)
            @(negedge clk);
        first_commit = clock_count + 1;
        checks = checks + 1;
        if (copy_age != READY_AGE)
            fail("commit not in the first ready cycle");
        reg_write_cycle(10'h101 + 5 * 16, {16'h0B02, 16'h0000});
        checks = checks + 1;
        if (same_cycle_value != n + 1)
            fail("value write in the commit cycle not exercised");
        idle(10);
        for (n = 1; n <= 2; n = n + 1) begin
            send_tlp(seq[11:0], MRD3_1, 16'h0B00 + n, 1);
            seq = seq + 1;
        end
        reg_read_check(10'h101 + 5 * 16, {16'h0B02, 16'h0000});
        reg_write_cycle(10'h001, 32'd1);
        find_commit(READY_AGE + 100);
        check_commit_cycle(first_commit + READY_AGE);
        for (n = 1; n <= 2; n = n + 1) begin
            send_tlp(seq[11:0], MRD3_1, 16'h0B00 + n, 1);
            seq = seq + 1;
        end
        reg_write_cycle(10'h108 + 4 * 16, 32'd0);
        reg_write_cycle(10'h108 + 5 * 16, 32'd0);
        reg_write_cycle(10'h001, 32'd1);
        wait_commit;
        drain;
        check_counters;

        // A commit at the end of a long record, then a second request about
        // 20 cycles later with only control writes before it. The second
        // commit has no copy to wait for, so it lands at the first record
        // boundary in the back-to-back records that follow. Term 6 drops
        // 0C01 between the commits and records it header only after them,
        // and term 7 drops 0C02 after them.
        $display("second commit right after a commit at the end of a long record");
        set_term(6, {32'd0, 16'h0C01, 80'd0}, {32'd0, 16'hFFFF, 80'd0}, 1'b1, 2'd2);
        set_term(7, {32'd0, 16'h0C02, 80'd0}, {32'd0, 16'hFFFF, 80'd0}, 1'b0, 2'd0);
        log_start = log_count;
        fork
            begin
                send_tlp(seq[11:0], tlp_dw0(3'b010, 5'd0, 1'b0, 10'd550), 16'h0C00, 0);
                seq = seq + 1;
                for (n = 0; n < 60; n = n + 1) begin
                    send_tlp(seq[11:0], MRD3_1, 16'h0C00 + n % 3, 0);
                    seq = seq + 1;
                end
            end
            begin
                repeat (30) @(negedge clk);
                start_from = clock_count + 1;
                start_found = -1;
                reg_write_cycle(10'h001, 32'd1);
                find_commit(800);
                check_commit_at_start;
                repeat (20) @(negedge clk);
                reg_write_cycle(10'h108 + 6 * 16, 32'h11);
                reg_write_cycle(10'h108 + 7 * 16, 32'h21);
                start_from = clock_count + 1;
                start_found = -1;
                reg_write_cycle(10'h001, 32'd1);
                find_commit(READY_AGE + 100);
                check_commit_at_start;
            end
        join
        drain;
        filter_events = 0;
        records_between = 0;
        records_after = 0;
        for (n = log_start; n < log_count; n = n + 1) begin
            g = n % QUEUE;
            if (log_beat[g] == 2'd3 && log_event[g] == 3'd3)
                filter_events = filter_events + 1;
            if (log_beat[g] == 2'd0 && filter_events == 1) begin
                records_between = records_between + 1;
                if (log_header[g][95:80] == 16'h0C01 || log_only[g])
                    fail("record between the two commits");
            end
            if (log_beat[g] == 2'd0 && filter_events == 2) begin
                records_after = records_after + 1;
                if (log_header[g][95:80] == 16'h0C02 ||
                    log_only[g] != (log_header[g][95:80] == 16'h0C01))
                    fail("record after the second commit");
            end
        end
        checks = checks + 1;
        if (filter_events != 2 || records_between == 0 || records_after < 35) begin
            fail("records around two close commits");
            $display("  %0d filter events, %0d records between them, %0d after", filter_events,
                     records_between, records_after);
        end
        reg_write_cycle(10'h108 + 6 * 16, 32'd0);
        reg_write_cycle(10'h108 + 7 * 16, 32'd0);
        reg_write_cycle(10'h001, 32'd1);
        wait_commit;
        check_counters;

        // Enables, actions and the default alone commit at once, here a few
        // cycles after a commit that swapped the banks. Term 8 then drops
        // 0D01 and the default records the rest header only.
        $display("control writes alone");
        set_term(8, {32'd0, 16'h0D01, 80'd0}, {32'd0, 16'hFFFF, 80'd0}, 1'b0, 2'd0);
        reg_write_cycle(10'h001, 32'd1);
        find_commit(READY_AGE + 100);
        idle(4);
        reg_write_cycle(10'h108 + 8 * 16, 32'h21);
        reg_write_cycle(10'h002, 32'd1);
        write_cycle = clock_count + 1;
        reg_write_cycle(10'h001, 32'd1);
        find_commit(READY_AGE + 100);
        check_commit_cycle(write_cycle + 1);
        for (n = 0; n < 4; n = n + 1) begin
            send_tlp(seq[11:0], MWR3_1, 16'h0D00 + n % 2, 1);
            seq = seq + 1;
        end
        reg_write_cycle(10'h108 + 8 * 16, 32'd0);
        reg_write_cycle(10'h002, 32'd0);
        write_cycle = clock_count + 1;
        reg_write_cycle(10'h001, 32'd1);
        find_commit(READY_AGE + 100);
        check_commit_cycle(write_cycle + 1);
        drain;
        check_counters;

        // overflow: the consumer stops, the entry FIFO admits 14 records
        $display("overflow");
        set_term(1, 128'd0, 128'd0, 1'b0, 2'd0);
        reg_write_cycle(10'h001, 32'd1);
        wait_commit;
        drain;
        model_on = 1'b0;
        rec_ready = 1'b0;
        log_start = log_count;
        for (n = 0; n < 20; n = n + 1) begin
            send_tlp(seq[11:0], MRD3_1, 16'h0800, 1);
            seq = seq + 1;
        end
        idle(10);
        reg_read_check(10'h008, 32'd5);
        idle(10);
        rec_ready = 1'b1;
        idle(40);
        // the count goes out once there is room, with no record behind it
        check_overflow(1, 5);
        check_log(30, 2'd3, 3'd4, 16'd5);
        reg_write_cycle(10'h001, 32'd1);
        wait_commit;
        idle(40);
        send_tlp(seq[11:0] + 12'd7, MRD3_1, 16'h0800, 1);
        seq = seq + 8;
        idle(40);
        check_log(31, 2'd3, 3'd3, 16'd0 + dut.generation);
        check_log(32, 2'd0, 3'd0, seq[11:0] - 12'd1);
        check_overflow(1, 5);
        checks = checks + 1;
        if (headers != 16) begin
            fail("overflow of entries");
            $display("  headers %0d", headers);
        end

        // payload room: eight 256-DW records fit, the ninth does not
        rec_ready = 1'b0;
        log_start = log_count;
        for (n = 0; n < 9; n = n + 1) begin
            send_tlp(seq[11:0], tlp_dw0(3'b010, 5'd0, 1'b0, 10'd256), 16'h0801, 1);
            seq = seq + 1;
        end
        idle(10);
        // seven records wait, and the overflow event is stored only once any
        // record would fit behind it
        reg_read_check(10'h00B, {11'd0, 5'd7, 4'd0, 12'd2048});
        rec_ready = 1'b1;
        idle(2200);
        // the largest record and one of 1,024 DWs fill the FIFO exactly, so
        // a third record with one DW is dropped
        rec_ready = 1'b0;
        send_tlp(seq[11:0], tlp_dw0(3'b011, 5'd0, 1'b1, 10'd0), 16'h0801, 1);
        send_tlp(seq[11:0] + 12'd1, tlp_dw0(3'b010, 5'd0, 1'b0, 10'd0), 16'h0801, 1);
        send_tlp(seq[11:0] + 12'd2, MWR3_1, 16'h0801, 1);
        seq = seq + 3;
        idle(10);
        reg_read_check(10'h00B, {11'd0, 5'd1, 4'd0, 12'd2049});
        rec_ready = 1'b1;
        idle(2200);
        send_tlp(seq[11:0], MRD3_1, 16'h0801, 1);
        seq = seq + 1;
        idle(40);
        check_overflow(2, 2);
        checks = checks + 1;
        if (headers != 11 || sent != 8 * 256 + 1025 + 1024) begin
            fail("overflow of payload");
            $display("  headers %0d payload %0d", headers, sent);
        end
        reg_read_check(10'h008, 32'd7);

        // an overflow count followed only by records that the filter drops
        set_term(2, {32'd0, 16'h0802, 80'd0}, {32'd0, 16'hFFFF, 80'd0}, 1'b1, 2'd2);
        reg_write_cycle(10'h001, 32'd1);
        wait_commit;
        idle(40);
        rec_ready = 1'b0;
        log_start = log_count;
        for (n = 0; n < 20; n = n + 1) begin
            send_tlp(seq[11:0], MRD3_1, 16'h0800, 1);
            seq = seq + 1;
        end
        idle(10);
        rec_ready = 1'b1;
        for (n = 0; n < 10; n = n + 1) begin
            send_tlp(seq[11:0], MRD3_1, 16'h0802, 1);
            seq = seq + 1;
        end
        idle(60);
        check_overflow(1, 5);
        reg_read_check(10'h008, 32'd12);
        set_term(2, 128'd0, 128'd0, 1'b0, 2'd0);
        reg_write_cycle(10'h001, 32'd1);
        wait_commit;
        idle(40);

        // an overflow count still waiting when capture stops
        $display("overflow count pending at capture stop");
        reg_read_value(10'h008);
        word = read_value;
        rec_ready = 1'b0;
        log_start = log_count;
        for (n = 0; n < 20; n = n + 1) begin
            send_tlp(seq[11:0], MRD3_1, 16'h0810, 1);
            seq = seq + 1;
        end
        lost_stamp = stamp_base;
        idle(10);
        reg_read_check(10'h008, word + 32'd5);
        stop_drain;
        for (n = 0; n < 15; n = n + 1) begin
            check_log(2 * n, 2'd0, 3'd0, seq[11:0] - 12'd20 + n[11:0]);
            check_log(2 * n + 1, 2'd2, 3'd0, 16'd0);
        end
        check_log(30, 2'd3, 3'd4, 16'd5);
        check_stamp(30, lost_stamp);
        checks = checks + 1;
        if (log_count - log_start != 31) begin
            fail("beats at capture stop");
            $display("  %0d beats, expected 31", log_count - log_start);
        end

        // a loss after which the filter drops every record
        $display("filter drops every record after the loss");
        set_term(2, {32'd0, 16'h0802, 80'd0}, {32'd0, 16'hFFFF, 80'd0}, 1'b1, 2'd2);
        reg_write_cycle(10'h001, 32'd1);
        wait_commit;
        idle(40);
        rec_ready = 1'b0;
        log_start = log_count;
        for (n = 0; n < 20; n = n + 1) begin
            send_tlp(seq[11:0], MRD3_1, 16'h0800, 1);
            seq = seq + 1;
        end
        lost_stamp = stamp_base;
        for (n = 0; n < 10; n = n + 1) begin
            send_tlp(seq[11:0], MRD3_1, 16'h0802, 1);
            seq = seq + 1;
        end
        idle(10);
        stop_drain;
        check_log(28, 2'd0, 3'd0, seq[11:0] - 12'd16);
        check_log(30, 2'd3, 3'd4, 16'd5);
        check_stamp(30, lost_stamp);
        checks = checks + 1;
        if (log_count - log_start != 31) begin
            fail("beats after the filter drops");
            $display("  %0d beats, expected 31", log_count - log_start);
        end
        set_term(2, 128'd0, 128'd0, 1'b0, 2'd0);
        reg_write_cycle(10'h001, 32'd1);
        wait_commit;
        idle(40);

        // A loss, a short read that frees entries but not payload room, and a
        // second loss with nothing stored between them make one event.
        $display("two losses with nothing stored between them");
        rec_ready = 1'b0;
        log_start = log_count;
        send_tlp(seq[11:0], tlp_dw0(3'b011, 5'd0, 1'b1, 10'd0), 16'h0803, 1);
        send_tlp(seq[11:0] + 12'd1, tlp_dw0(3'b010, 5'd0, 1'b0, 10'd0), 16'h0803, 1);
        send_tlp(seq[11:0] + 12'd2, MWR3_1, 16'h0803, 1);
        idle(10);
        rec_ready = 1'b1;
        idle(12);
        rec_ready = 1'b0;
        idle(10);
        send_tlp(seq[11:0] + 12'd3, tlp_dw0(3'b010, 5'd0, 1'b0, 10'd512), 16'h0803, 1);
        lost_stamp = stamp_base;
        idle(10);
        rec_ready = 1'b1;
        idle(2300);
        send_tlp(seq[11:0] + 12'd4, MRD3_1, 16'h0803, 1);
        seq = seq + 5;
        idle(40);
        check_log(0, 2'd0, 3'd0, seq[11:0] - 12'd5);
        check_log(1026, 2'd2, 3'd0, 16'd0);
        check_log(1027, 2'd0, 3'd0, seq[11:0] - 12'd4);
        check_log(2052, 2'd2, 3'd0, 16'd0);
        check_log(2053, 2'd3, 3'd4, 16'd2);
        check_stamp(2053, lost_stamp);
        check_log(2054, 2'd0, 3'd0, seq[11:0] - 12'd1);
        check_overflow(1, 2);
        checks = checks + 1;
        if (log_count - log_start != 2056) begin
            fail("beats around two losses");
            $display("  %0d beats, expected 2056", log_count - log_start);
        end

        // the decoder checks no sequence number after an overflow
        m_known = 1'b0;
        model_on = 1'b1;
        idle(2);

        // reset in the middle of a record, then traffic again
        $display("reset mid-record");
        stall_mode = 1'b1;
        fork
            begin
                for (n = 0; n < 30; n = n + 1) begin
                    send_tlp(seq[11:0], tlp_dw0(3'b010, 5'd0, 1'b0, 10'd20), 16'h0900, 1);
                    seq = seq + 1;
                end
            end
            begin
                idle(200);
                while (!dut.live_record || !dut.in_payload)
                    @(negedge clk);
                core_rst = 1'b1;
                idle(3);
                core_rst = 1'b0;
            end
        join
        stall_mode = 1'b0;
        rec_ready = 1'b1;
        drain;
        for (n = 0; n < 10; n = n + 1) begin
            send_tlp(seq[11:0], MWR3_1, 16'h0900, 0);
            seq = seq + 1;
        end
        drain;
        check_counters;
        reg_read_check(10'h002, 32'd0);

        // a commit request in the first cycle after a reset
        $display("commit after reset");
        core_rst = 1'b1;
        idle(3);
        write_cycle = clock_count;
        core_rst = 1'b0;
        reg_write_cycle(10'h001, 32'd1);
        find_commit(READY_AGE + 100);
        check_commit_cycle(write_cycle + READY_AGE);
        drain;
        check_counters;

        idle(10);
        checks = checks + 1;
        if (commit_checks == 0)
            fail("no commit reached the active set check");
        $display("active set checked after %0d commits, %0d compiled bits compared, %0d unknown",
                 commit_checks, bits_checked, bits_skipped);
        $display("%0d commits kept the bank, both banks unchanged across %0d commits without a copy",
                 kept_banks, idle_checks);
        if (errors == 0)
            $display("PASS capture_decoder: %0d checks, %0d beats", checks, log_count);
        else
            $display("FAIL capture_decoder: %0d errors in %0d checks", errors, checks);
        $finish;
    end

    initial begin
        #20_000_000;
        $display("FAIL capture_decoder: time-out");
        $finish;
    end

endmodule
