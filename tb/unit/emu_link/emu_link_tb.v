// Unit testbench of emu_link: the endpoint model on the pins, the engine's ports on the core side
`timescale 1ps/1ps
module emu_link_tb;

    parameter SEED = 1;
    parameter CORE_HALF_PS = 5000;
    // Faults planted on the pins to show that the checks see them: 1 one data bit
    // to the endpoint flipped, 2 the first posted credit after each link reset
    // swallowed, 3 one beat from the endpoint lost
    parameter FAULT = 0;

    // Clocks and resets, wired as in the top level
    reg core_clk;
    initial begin
        core_clk = 1'b0;
        forever #(CORE_HALF_PS) core_clk = ~core_clk;
    end

    reg  board_rst;
    reg  core_test_rst;
    reg  emu_test_rst;
    reg  host_emu_rst_n;
    wire emu_clk;
    wire emu_rst_n;
    wire core_rst;
    wire emu_rst;

    reset_sync core_reset_sync (
        .clock(core_clk),
        .async_reset(board_rst | core_test_rst),
        .reset(core_rst)
    );

    reset_sync emu_reset_sync (
        .clock(emu_clk),
        .async_reset(board_rst | ~emu_rst_n | emu_test_rst),
        .reset(emu_rst)
    );

    wire link_reset_async = core_rst | board_rst | emu_test_rst;

    // Pins
    wire        emu_link_rst_n;
    wire [15:0] rx_data;
    wire        rx_valid;
    wire        rx_last;
    wire        rx_credit;
    wire [1:0]  rx_credit_class;
    wire [15:0] tx_data;
    wire        tx_valid;
    wire        tx_last;
    wire        tx_credit;
    wire [1:0]  tx_credit_class;
    wire        endpoint_core_reset;
    wire        endpoint_finished;
    wire [31:0] endpoint_errors;

    // pin faults
    wire        endpoint_tx_credit;
    wire [1:0]  endpoint_tx_credit_class;
    wire        endpoint_rx_valid;
    integer tx_beats;
    integer rx_beats;
    reg     credit_swallowed;
    initial begin
        tx_beats = 0;
        rx_beats = 0;
        credit_swallowed = 1'b0;
    end
    always @(posedge emu_clk) begin
        if (tx_valid === 1'b1)
            tx_beats = tx_beats + 1;
        if (rx_valid === 1'b1)
            rx_beats = rx_beats + 1;
        if (emu_link_rst_n !== 1'b1)
            credit_swallowed = 1'b0;
        else if (endpoint_tx_credit && endpoint_tx_credit_class == 2'd0)
            credit_swallowed = 1'b1;
    end
    wire [15:0] endpoint_tx_data = FAULT == 1 && tx_beats == 101 ? tx_data ^ 16'h0100 : tx_data;
    assign tx_credit = endpoint_tx_credit && !(FAULT == 2 && !credit_swallowed && endpoint_tx_credit_class == 2'd0);
    assign tx_credit_class = endpoint_tx_credit_class;
    assign rx_valid = endpoint_rx_valid && !(FAULT == 3 && rx_beats == 150);

    endpoint_model endpoint (
        .emu_clk(emu_clk),
        .start(1'b1),
        .host_rst_n(host_emu_rst_n),
        .emu_rst_n(emu_rst_n),
        .emu_link_rst_n(emu_link_rst_n),
        .emu_tx_data(endpoint_tx_data),
        .emu_tx_valid(tx_valid),
        .emu_tx_last(tx_last),
        .emu_tx_credit(endpoint_tx_credit),
        .emu_tx_credit_class(endpoint_tx_credit_class),
        .emu_rx_data(rx_data),
        .emu_rx_valid(endpoint_rx_valid),
        .emu_rx_last(rx_last),
        .emu_rx_credit(rx_credit),
        .emu_rx_credit_class(rx_credit_class),
        .core_reset_request(endpoint_core_reset),
        .finished(endpoint_finished),
        .errors(endpoint_errors)
    );

    // Core side
    reg         tx_valid_c [0:2];
    reg  [31:0] tx_data_c [0:2];
    reg         tx_last_c [0:2];
    reg  [15:0] tx_count_c [0:2];
    wire        tx_room_c [0:2];
    wire        rx_valid_c [0:2];
    wire [31:0] rx_data_c [0:2];
    wire        rx_last_c [0:2];
    reg         rx_ready_c [0:2];
    reg         freeze;
    wire        link_up;
    wire        link_reset_pulse;
    wire        framing_error_pulse;
    wire        credit_error_pulse;
    wire [1:0]  emu_ticks;
    wire [127:0] link_check;

    emu_link dut (
        .emu_clk(emu_clk),
        .emu_rst(emu_rst),
        .core_clk(core_clk),
        .core_rst(core_rst),
        .link_reset_async(link_reset_async),
        .emu_rst_n_i(emu_rst_n),
        .emu_link_rst_n_o(emu_link_rst_n),
        .emu_rx_data_i(rx_data),
        .emu_rx_valid_i(rx_valid),
        .emu_rx_last_i(rx_last),
        .emu_rx_credit_o(rx_credit),
        .emu_rx_credit_class_o(rx_credit_class),
        .emu_tx_data_o(tx_data),
        .emu_tx_valid_o(tx_valid),
        .emu_tx_last_o(tx_last),
        .emu_tx_credit_i(tx_credit),
        .emu_tx_credit_class_i(tx_credit_class),
        .txp_valid(tx_valid_c[0]),
        .txp_data(tx_data_c[0]),
        .txp_last(tx_last_c[0]),
        .txp_room(tx_room_c[0]),
        .txn_valid(tx_valid_c[1]),
        .txn_data(tx_data_c[1]),
        .txn_last(tx_last_c[1]),
        .txn_posted_count(tx_count_c[1]),
        .txn_room(tx_room_c[1]),
        .txc_valid(tx_valid_c[2]),
        .txc_data(tx_data_c[2]),
        .txc_last(tx_last_c[2]),
        .txc_posted_count(tx_count_c[2]),
        .txc_room(tx_room_c[2]),
        .rxp_valid(rx_valid_c[0]),
        .rxp_data(rx_data_c[0]),
        .rxp_last(rx_last_c[0]),
        .rxp_ready(rx_ready_c[0]),
        .rxn_valid(rx_valid_c[1]),
        .rxn_data(rx_data_c[1]),
        .rxn_last(rx_last_c[1]),
        .rxn_ready(rx_ready_c[1]),
        .rxc_valid(rx_valid_c[2]),
        .rxc_data(rx_data_c[2]),
        .rxc_last(rx_last_c[2]),
        .rxc_ready(rx_ready_c[2]),
        .freeze(freeze),
        .link_up(link_up),
        .link_reset_pulse(link_reset_pulse),
        .framing_error_pulse(framing_error_pulse),
        .credit_error_pulse(credit_error_pulse),
        .emu_ticks(emu_ticks),
        .link_check(link_check)
    );

    // Results, one line per test
    integer failures;
    integer test_failures;
    reg [8*64-1:0] test_name;

    task check;
        input            condition;
        input [8*72-1:0] message;
        begin
            if (condition !== 1'b1) begin
                failures = failures + 1;
                test_failures = test_failures + 1;
                $display("ERROR %0s at %0t ps: %0s", test_name, $time, message);
            end
        end
    endtask

    task begin_test;
        input [8*64-1:0] name;
        begin
            test_name = name;
            test_failures = 0;
            $display("--- %0s at %0t ps", name, $time);
        end
    endtask

    task end_test;
        begin
            $display("%0s %0s", test_failures == 0 ? "ok  " : "FAIL", test_name);
        end
    endtask

    // TLPs made from a class and a number, so that any TLP seen can be checked
    function integer payload_dws;
        input [1:0]  flow;
        input [31:0] id;
        begin
            if (flow == 2'd1)
                payload_dws = 0;
            else if (id % 7 == 3)
                payload_dws = 128;
            else
                payload_dws = 1 + id % 4;
        end
    endfunction

    function integer tlp_length;
        input [1:0]  flow;
        input [31:0] id;
        tlp_length = 3 + payload_dws(flow, id);
    endfunction

    function [31:0] tlp_word;
        input [1:0]  flow;
        input [31:0] id;
        input integer k;
        integer length;
        begin
            length = payload_dws(flow, id);
            if (k == 0)
                tlp_word = flow == 2'd0 ? 32'h40000000 | length :
                           flow == 2'd1 ? 32'h00000001 : 32'h4a000000 | length;
            else if (k == 1)
                tlp_word = flow == 2'd2 ? {16'h0100, 4'h0, 12'd4 * length[11:0]} : {16'h0000, id[7:0], 8'h0f};
            else if (k == 2)
                tlp_word = flow == 2'd2 ? {id[23:0], 8'h00} : {id[29:0], 2'b00};
            else
                tlp_word = {id[15:0], 16'd0 + k} ^ (32'h5a5a0000 + flow);
        end
    endfunction

    function [31:0] id_of;
        input [1:0]  flow;
        input [31:0] dw2;
        id_of = flow == 2'd2 ? {8'd0, dw2[31:8]} : {2'd0, dw2[31:2]};
    endfunction

    // Core-side writers: one process per class writes ids up to its target
    integer written [0:2];
    integer write_target [0:2];
    integer posted_since_reset;
    integer gate_override [0:2];
    integer seed;
    integer room_wait [0:2];

    task automatic write_tlp;
        input [1:0]  flow;
        input [31:0] id;
        input [15:0] count;
        integer k;
        integer length;
        begin
            length = tlp_length(flow, id);
            k = 0;
            while (k < length) begin
                @(posedge core_clk);
                #1;
                if (core_rst) begin
                    tx_valid_c[flow] = 1'b0;
                    k = length;
                end else if (k == 0 && !tx_room_c[flow]) begin
                    tx_valid_c[flow] = 1'b0;
                end else if (k > 0 && ($random(seed) & 7) == 0) begin
                    tx_valid_c[flow] = 1'b0;
                end else begin
                    tx_valid_c[flow] = 1'b1;
                    tx_data_c[flow] = tlp_word(flow, id, k);
                    tx_last_c[flow] = k == length - 1;
                    tx_count_c[flow] = count;
                    k = k + 1;
                end
            end
            @(posedge core_clk);
            #1;
            tx_valid_c[flow] = 1'b0;
            tx_last_c[flow] = 1'b0;
        end
    endtask

    genvar g;
    generate
        for (g = 0; g < 3; g = g + 1) begin : writer
            reg [15:0] count;
            initial begin
                tx_valid_c[g] = 1'b0;
                tx_data_c[g] = 32'd0;
                tx_last_c[g] = 1'b0;
                tx_count_c[g] = 16'd0;
                written[g] = 0;
                write_target[g] = 0;
                gate_override[g] = -1;
                forever begin
                    @(posedge core_clk);
                    if (written[g] < write_target[g] && !core_rst) begin
                        count = gate_override[g] >= 0 ? gate_override[g] : posted_since_reset;
                        write_tlp(g, written[g], count);
                        written[g] = written[g] + 1;
                        if (g == 0)
                            posted_since_reset = posted_since_reset + 1;
                    end
                end
            end
        end
    endgenerate

    // Core-side readers, checking every TLP against its id
    integer received [0:2];
    integer last_id [0:2];
    integer allow_loss;
    integer ready_percent;
    integer rx_first_after_reset [0:2];

    generate
        for (g = 0; g < 3; g = g + 1) begin : reader
            reg [31:0] words [0:1099];
            integer    count;
            integer    k;
            reg [31:0] id;
            reg        good;
            initial begin
                received[g] = 0;
                last_id[g] = -1;
                rx_ready_c[g] = 1'b1;
                count = 0;
            end
            always @(posedge core_clk) begin
                if (rx_valid_c[g] === 1'b1 && rx_ready_c[g] === 1'b1 && !core_rst) begin
                    if (count < 1100)
                        words[count] = rx_data_c[g];
                    count = count + 1;
                    if (rx_last_c[g]) begin
                        id = id_of(g, words[2]);
                        good = count == tlp_length(g, id);
                        for (k = 0; k < count && k < 1100 && good; k = k + 1)
                            good = words[k] == tlp_word(g, id, k);
                        check(good, "core side received a TLP that the endpoint did not send");
                        if (allow_loss)
                            check($signed(id) > last_id[g], "core side received a TLP out of order");
                        else
                            check($signed(id) == last_id[g] + 1, "core side missed or repeated a TLP");
                        last_id[g] = id;
                        received[g] = received[g] + 1;
                        count = 0;
                    end
                end
                #1;
                rx_ready_c[g] = ready_percent >= 100 || ($random(seed) & 32'h7fffffff) % 100 < ready_percent;
            end
        end
    endgenerate

    // TLPs that reach the endpoint, checked the same way
    integer delivered [0:2];
    integer delivered_last [0:2];
    integer arrival_order [0:4095];
    integer arrivals;
    always @(endpoint.down_tlps) begin : endpoint_side
        reg [1:0]  flow;
        reg [31:0] id;
        reg        good;
        integer    k;
        if (endpoint.down_tlps > 0) begin
        flow = endpoint.tlp_class(endpoint.down_dw[0]);
        id = id_of(flow, endpoint.down_dw[2]);
        good = endpoint.down_last_dws == tlp_length(flow, id);
        for (k = 0; k < endpoint.down_last_dws && good; k = k + 1)
            good = endpoint.down_dw[k] == tlp_word(flow, id, k);
        check(good, "endpoint received a TLP that the core side did not write");
        if (allow_loss)
            check($signed(id) > delivered_last[flow], "endpoint received a TLP out of order");
        else
            check($signed(id) == delivered_last[flow] + 1, "endpoint missed or got a repeated TLP");
        delivered_last[flow] = id;
        delivered[flow] = delivered[flow] + 1;
        if (arrivals < 4096)
            arrival_order[arrivals] = flow * 65536 + id;
        arrivals = arrivals + 1;
        end
    end

    // Endpoint-side sender
    integer sent_up [0:2];
    task send_up;
        input [1:0]  flow;
        input integer bad_length;
        integer k;
        integer length;
        reg [31:0] id;
        begin
            id = sent_up[flow];
            length = tlp_length(flow, id);
            for (k = 0; k < length; k = k + 1)
                endpoint.stage[k] = tlp_word(flow, id, k);
            if (bad_length == 0)
                sent_up[flow] = sent_up[flow] + 1;
            endpoint.enqueue(id, length + bad_length);
        end
    endtask

    // Pulses and tick counts
    integer link_resets_seen;
    integer framing_errors_seen;
    integer credit_errors_seen;
    integer tick_sum;
    integer core_cycles;
    integer busy_in_reset;
    integer link_down_cycles;
    always @(posedge core_clk) begin
        core_cycles = core_cycles + 1;
        if (link_up !== 1'b1)
            link_down_cycles = link_down_cycles + 1;
        if (link_reset_pulse === 1'b1)
            link_resets_seen = link_resets_seen + 1;
        if (framing_error_pulse === 1'b1)
            framing_errors_seen = framing_errors_seen + 1;
        if (credit_error_pulse === 1'b1)
            credit_errors_seen = credit_errors_seen + 1;
        if (!core_rst)
            tick_sum = tick_sum + emu_ticks;
        // no port takes a transfer while the logic behind it is in reset
        if (core_rst && (tx_room_c[0] === 1'b1 || tx_room_c[1] === 1'b1 || tx_room_c[2] === 1'b1 ||
                         rx_valid_c[0] === 1'b1 || rx_valid_c[1] === 1'b1 || rx_valid_c[2] === 1'b1))
            busy_in_reset = busy_in_reset + 1;
    end

    task core_cycles_wait;
        input integer cycles;
        repeat (cycles) @(posedge core_clk);
    endtask

    task settle;
        input integer cycles;
        integer n;
        begin
            n = 0;
            while (n < cycles) begin
                @(posedge core_clk);
                n = n + 1;
            end
        end
    endtask

    task wait_link_up;
        input integer limit_cycles;
        integer n;
        begin
            n = 0;
            while (link_up !== 1'b1 && n < limit_cycles) begin
                @(posedge core_clk);
                n = n + 1;
            end
            check(link_up === 1'b1, "link_up did not rise");
        end
    endtask

    task wait_counts;
        input integer limit_cycles;
        integer n;
        begin
            n = 0;
            while (n < limit_cycles && !(delivered[0] >= write_target[0] && delivered[1] >= write_target[1] &&
                                         delivered[2] >= write_target[2] && received[0] >= sent_up[0] &&
                                         received[1] >= sent_up[1] && received[2] >= sent_up[2])) begin
                @(posedge core_clk);
                n = n + 1;
            end
        end
    endtask

    // until no TLP has moved for 30 us, longer than the largest TLP takes
    task quiesce;
        integer moved;
        integer quiet;
        begin
            quiet = 0;
            moved = arrivals + received[0] + received[1] + received[2];
            while (quiet < 3000) begin
                @(posedge core_clk);
                if (moved != arrivals + received[0] + received[1] + received[2]) begin
                    moved = arrivals + received[0] + received[1] + received[2];
                    quiet = 0;
                end else begin
                    quiet = quiet + 1;
                end
            end
        end
    endtask

    task restart_counts;
        integer c;
        begin
            for (c = 0; c < 3; c = c + 1) begin
                write_target[c] = written[c];
                delivered[c] = written[c];
                delivered_last[c] = written[c] - 1;
                received[c] = sent_up[c];
                last_id[c] = sent_up[c] - 1;
            end
        end
    endtask

    // Tests
    integer c;
    integer n;
    integer start_count;
    integer cycle_mark;
    integer tick_mark;
    integer first_room_cycles;
    integer reset_kind;

    initial begin
        seed = SEED;
        failures = 0;
        allow_loss = 0;
        ready_percent = 100;
        arrivals = 0;
        posted_since_reset = 0;
        link_resets_seen = 0;
        framing_errors_seen = 0;
        credit_errors_seen = 0;
        tick_sum = 0;
        core_cycles = 0;
        busy_in_reset = 0;
        link_down_cycles = 0;
        freeze = 1'b0;
        for (c = 0; c < 3; c = c + 1) begin
            delivered[c] = 0;
            delivered_last[c] = -1;
            sent_up[c] = 0;
        end
        // after the model's own initial values
        #1;
        endpoint.active = 1'b1;
        endpoint.grant[0] = 3;
        endpoint.grant[1] = 8;
        endpoint.grant[2] = 3;
        endpoint.ppm = 150.0;
        endpoint.drift_ppm = 40.0;
        endpoint.drift_period_ps = 20.0e6;
        endpoint.gap_percent = 20;
        endpoint.log_file = $fopen("link.log", "w");
        // completions here are made up by the core side, not answers to endpoint reads
        endpoint.track_completions = 1'b0;
        endpoint.configured = 1'b1;

        board_rst = 1'b1;
        core_test_rst = 1'b0;
        emu_test_rst = 1'b0;
        host_emu_rst_n = 1'b0;
        #(2000000);
        board_rst = 1'b0;
        host_emu_rst_n = 1'b1;

        begin_test("boot: link up and initial credits");
        wait_link_up(5000);
        settle(200);
        check(endpoint.our_credits[0] == 3 && endpoint.our_credits[1] == 8 && endpoint.our_credits[2] == 3,
              "the endpoint does not hold 3, 8 and 3 credits after boot");
        check(endpoint.link_resets == 0, "the endpoint saw a link reset after boot");
        end_test;

        begin_test("traffic both ways, every class");
        ready_percent = 70;
        write_target[0] = 20;
        write_target[1] = 12;
        write_target[2] = 10;
        for (n = 0; n < 10; n = n + 1) begin
            send_up(2'd0, 0);
            send_up(2'd1, 0);
            send_up(2'd2, 0);
        end
        wait_counts(60000);
        check(delivered[0] == 20 && delivered[1] == 12 && delivered[2] == 10, "the endpoint did not get every TLP");
        check(received[0] == 10 && received[1] == 10 && received[2] == 10, "the core side did not get every TLP");
        settle(300);
        check(endpoint.our_credits[0] == 3 && endpoint.our_credits[1] == 8 && endpoint.our_credits[2] == 3,
              "credits for the endpoint's TLPs were not all returned");
        check(endpoint.credit_errors == 0 && endpoint.framing_errors == 0, "the endpoint saw a rule broken");
        end_test;

        begin_test("credits limit what the image sends");
        ready_percent = 100;
        endpoint.return_enable[0] = 1'b0;
        start_count = delivered[0];
        write_target[0] = written[0] + 5;
        settle(4000);
        check(delivered[0] == start_count + 3, "the image did not stop at its 3 posted credits");
        endpoint.return_enable[0] = 1'b1;
        wait_counts(20000);
        check(delivered[0] == start_count + 5, "posted TLPs did not follow the returned credits");
        end_test;

        begin_test("posted passes a non-posted request without credit");
        endpoint.return_enable[1] = 1'b0;
        start_count = delivered[1];
        write_target[1] = written[1] + 10;
        settle(3000);
        check(delivered[1] == start_count + 8, "the image did not stop at its 8 non-posted credits");
        start_count = delivered[0];
        write_target[0] = written[0] + 3;
        write_target[2] = written[2] + 2;
        settle(3000);
        check(delivered[0] == start_count + 3, "posted TLPs waited behind non-posted requests without credit");
        check(delivered[2] == write_target[2], "completions waited behind non-posted requests without credit");
        endpoint.return_enable[1] = 1'b1;
        wait_counts(20000);
        check(delivered[1] == write_target[1], "the held non-posted requests did not follow their credits");
        end_test;

        begin_test("posted count holds reads and completions");
        endpoint.return_enable[0] = 1'b0;
        settle(500);
        // posted credits run out after three, so the fourth posted TLP waits
        start_count = arrivals;
        gate_override[1] = posted_since_reset + 4;
        gate_override[2] = posted_since_reset + 4;
        write_target[1] = written[1] + 1;
        write_target[2] = written[2] + 1;
        settle(200);
        write_target[0] = written[0] + 5;
        settle(4000);
        check(arrivals == start_count + 3, "a read or completion passed the posted write it must follow");
        endpoint.return_enable[0] = 1'b1;
        wait_counts(20000);
        check(arrivals == start_count + 7, "gated TLPs did not go once their posted count was reached");
        for (n = start_count; n < start_count + 4 && n < 4096; n = n + 1)
            check(arrival_order[n] / 65536 == 0, "a gated TLP left before the fourth posted TLP");
        gate_override[1] = -1;
        gate_override[2] = -1;
        end_test;

        begin_test("framing errors from the emulator");
        start_count = framing_errors_seen;
        send_up(2'd0, -1);
        send_up(2'd0, 0);
        send_up(2'd0, 1);
        send_up(2'd0, 0);
        wait_counts(20000);
        settle(500);
        check(framing_errors_seen == start_count + 2, "framing_error_pulse not given once per bad TLP");
        check(received[0] == sent_up[0], "a good TLP next to a bad one was lost");
        check(endpoint.our_credits[0] == 3, "the credit of a dropped TLP did not come back");
        end_test;

        begin_test("credit above the initial grant");
        start_count = credit_errors_seen;
        endpoint.extra_credits[0] = 1;
        settle(500);
        check(credit_errors_seen == start_count + 1, "credit_error_pulse not given");
        check(endpoint.errors == 0, "the image broke a rule after the extra credit");
        end_test;

        begin_test("freeze holds credit return");
        freeze = 1'b1;
        start_count = received[0];
        for (n = 0; n < 5; n = n + 1)
            send_up(2'd0, 0);
        settle(3000);
        check(received[0] == start_count + 3, "credits went back to the emulator during freeze");
        check(endpoint.our_credits[0] == 0, "the endpoint got posted credits during freeze");
        freeze = 1'b0;
        wait_counts(20000);
        check(received[0] == start_count + 5, "TLPs did not follow once freeze ended");
        end_test;

        begin_test("emu_clk stopped in mid-traffic");
        ready_percent = 80;
        write_target[0] = written[0] + 12;
        write_target[2] = written[2] + 6;
        for (n = 0; n < 8; n = n + 1)
            send_up(2'd0, 0);
        settle(60);
        tick_mark = tick_sum;
        endpoint.stop_cycles = 2000;
        wait (endpoint.clock_stopped);
        tick_mark = tick_sum;
        // the last edges before the stop may still be crossing for a few core cycles
        settle(8);
        tick_mark = tick_sum;
        cycle_mark = 0;
        while (endpoint.clock_stopped) begin
            @(posedge core_clk);
            if (emu_ticks !== 2'd0)
                cycle_mark = cycle_mark + 1;
        end
        check(cycle_mark == 0, "emu_ticks counted while emu_clk was stopped");
        check(tick_sum - tick_mark <= 1, "emu_ticks summed cycles during the stop");
        wait_counts(40000);
        check(delivered[0] == write_target[0] && delivered[2] == write_target[2], "TLPs to the endpoint lost in the stop");
        check(received[0] == sent_up[0], "TLPs from the endpoint lost in the stop");
        end_test;

        begin_test("emu_ticks follows emu_clk");
        tick_mark = tick_sum;
        cycle_mark = endpoint.cycle_count;
        settle(10000);
        n = (tick_sum - tick_mark) - (endpoint.cycle_count - cycle_mark);
        check(n >= -3 && n <= 3, "emu_ticks summed differs from the emu_clk edges");
        end_test;

        // Link resets from each side, in mid-traffic, then a transfer as soon as
        // the port can take it
        for (reset_kind = 0; reset_kind < 3; reset_kind = reset_kind + 1) begin
            begin_test(reset_kind == 0 ? "link reset by emu_rst_n_i" :
                       reset_kind == 1 ? "core domain reset alone" : "emu_clk domain reset alone");
            allow_loss = 1;
            ready_percent = 90;
            write_target[0] = written[0] + 30;
            for (n = 0; n < 20; n = n + 1)
                send_up(2'd0, 0);
            settle(150 + 37 * reset_kind);
            start_count = link_resets_seen;
            n = credit_errors_seen;
            cycle_mark = link_down_cycles;
            if (reset_kind == 0) begin
                endpoint.own_rst_n = 1'b0;
                repeat (20) @(posedge emu_clk);
                endpoint.own_rst_n = 1'b1;
            end else if (reset_kind == 1) begin
                core_test_rst = 1'b1;
                settle(16);
                core_test_rst = 1'b0;
            end else begin
                emu_test_rst = 1'b1;
                repeat (16) @(posedge emu_clk);
                emu_test_rst = 1'b0;
            end

            // first cycle after the core reset ends: a write waits only for room
            if (reset_kind == 1) begin
                while (core_rst)
                    @(posedge core_clk);
                first_room_cycles = 0;
                while (!tx_room_c[0] && first_room_cycles < 20000) begin
                    @(posedge core_clk);
                    first_room_cycles = first_room_cycles + 1;
                end
                $display("    txp_room rose %0d core cycles after the core reset ended", first_room_cycles);
            end
            wait_link_up(20000);
            check(link_resets_seen == start_count + 1, "link_reset_pulse not given exactly once");
            check(credit_errors_seen == n, "credit_error_pulse for the initial grant after the reset");
            check(link_down_cycles > cycle_mark, "link_up stayed high through the reset");
            n = 0;
            while (n < 40000 && !(endpoint.queue_head == endpoint.queue_tail && !endpoint.up_busy &&
                                  written[0] >= write_target[0])) begin
                @(posedge core_clk);
                n = n + 1;
            end
            quiesce;
            for (c = 0; c < 3; c = c + 1)
                check(endpoint.our_credits[c] == endpoint.image_grant(c),
                      "the endpoint's credits after the reset are not the initial grant");
            restart_counts;
            gate_override[1] = 0;

            // every initial credit must count, also one given in the first cycle
            endpoint.return_enable[0] = 1'b0;
            write_target[0] = written[0] + 3;
            write_target[1] = written[1] + 2;
            for (n = 0; n < 3; n = n + 1)
                send_up(2'd0, 0);
            settle(3000);
            if (delivered[0] != write_target[0])
                $display("    %0d of %0d posted TLPs delivered, the endpoint holds %0d %0d %0d, grants %0d %0d %0d",
                         delivered[0], write_target[0], endpoint.our_credits[0], endpoint.our_credits[1],
                         endpoint.our_credits[2], endpoint.image_credits[0], endpoint.image_credits[1],
                         endpoint.image_credits[2]);
            check(delivered[0] == write_target[0], "the image lost one of the endpoint's initial posted credits");
            check(delivered[1] == write_target[1], "a read written after the reset did not go");
            check(received[0] == sent_up[0], "the endpoint's TLPs after the reset did not arrive");
            endpoint.return_enable[0] = 1'b1;
            allow_loss = 0;
            wait_counts(20000);
            gate_override[1] = -1;
            posted_since_reset = written[0];
            end_test;
        end

        begin_test("endpoint model saw no broken rule");
        check(endpoint.errors == 0, "the endpoint model counted errors (see TB ERROR lines)");
        check(busy_in_reset == 0, "a core-side port offered a transfer during core reset");
        end_test;

        $fflush(endpoint.log_file);
        if (failures == 0)
            $display("PASS emu_link: %0d TLPs to the endpoint, %0d from it", arrivals, sent_up[0] + sent_up[1] + sent_up[2]);
        else
            $display("FAIL emu_link: %0d failed checks", failures);
        $finish;
    end

    initial begin
        #(3000000000);
        $display("ERROR time-out in %0s", test_name);
        $display("FAIL emu_link: time-out");
        $finish;
    end

endmodule
