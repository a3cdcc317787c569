// Emulated endpoint on the emulator link pins, driven by an endpoint script
`timescale 1ps/1ps
module endpoint_model (
    output reg         emu_clk,
    input              start,
    input              host_rst_n,
    output             emu_rst_n,
    input              emu_link_rst_n,

    input      [15:0]  emu_tx_data,
    input              emu_tx_valid,
    input              emu_tx_last,
    output reg         emu_tx_credit,
    output reg [1:0]   emu_tx_credit_class,

    output reg [15:0]  emu_rx_data,
    output reg         emu_rx_valid,
    output reg         emu_rx_last,
    input              emu_rx_credit,
    input      [1:0]   emu_rx_credit_class,

    output reg         core_reset_request,
    output reg         emu_test_reset_request,
    output reg         finished,
    output reg [31:0]  errors
);

    // Our outputs change this long after our own clock edge, and the image's
    // outputs are sampled on the edge itself.
    parameter OUTPUT_DELAY_PS = 2000;
    parameter NOMINAL_PERIOD_PS = 20000;
    parameter RESET_PULSE_CYCLES = 32;
    parameter CORE_RESET_PS = 160000;

    localparam QUEUE_DEPTH = 64;
    localparam POOL_WORDS = 131072;
    localparam MAX_DWS = 1100;
    localparam MAX_READS = 65536;
    localparam MAX_REQUESTS = 4096;
    localparam RETURN_DEPTH = 256;

    // The image's credits per class, from the link chapter
    localparam [31:0] IMAGE_GRANT_P = 3;
    localparam [31:0] IMAGE_GRANT_NP = 8;
    localparam [31:0] IMAGE_GRANT_CPL = 3;

    // Settings
    reg [31:0] grant [0:2];
    reg        np_hold;
    real       ppm;
    real       drift_ppm;
    real       drift_period_ps;
    integer    gap_percent;
    integer    seed;
    reg        active;
    reg        configured;
    reg        first_cycle_credit;
    reg [8*256-1:0] first_log_name;

    reg own_rst_n;
    assign emu_rst_n = host_rst_n & own_rst_n;

    // Figures for the summary
    integer cycle_count;
    integer down_tlps;
    integer up_tlps;
    integer host_requests;
    integer np_requests;
    integer link_resets;
    integer framing_errors;
    integer credit_errors;
    integer completion_errors;
    integer dropped_up;
    integer bad_frames_sent;
    integer credits_above_grant;
    integer outstanding_reads;
    integer script_line;
    reg     script_done;

    integer log_file;
    integer script_file;
    reg [8*256-1:0] script_name;
    reg [8*256-1:0] log_name;

    initial begin
        grant[0] = 0;
        grant[1] = 0;
        grant[2] = 0;
        np_hold = 1'b0;
        ppm = 0.0;
        drift_ppm = 0.0;
        drift_period_ps = 100.0e6;
        gap_percent = 0;
        seed = 1;
        active = 1'b0;
        configured = 1'b0;
        own_rst_n = 1'b1;
        emu_tx_credit = 1'b0;
        emu_tx_credit_class = 2'd0;
        emu_rx_data = 16'd0;
        emu_rx_valid = 1'b0;
        emu_rx_last = 1'b0;
        core_reset_request = 1'b0;
        emu_test_reset_request = 1'b0;
        finished = 1'b0;
        errors = 0;
        cycle_count = 0;
        down_tlps = 0;
        up_tlps = 0;
        host_requests = 0;
        np_requests = 0;
        link_resets = 0;
        framing_errors = 0;
        credit_errors = 0;
        completion_errors = 0;
        dropped_up = 0;
        bad_frames_sent = 0;
        credits_above_grant = 0;
        outstanding_reads = 0;
        script_line = 0;
        script_done = 1'b0;
        log_file = 0;
        script_file = 0;
        if ($value$plusargs("endpoint_drift_period_ps=%f", drift_period_ps)) ;
        if ($value$plusargs("endpoint_gap_percent=%d", gap_percent)) ;
        if ($value$plusargs("endpoint_seed=%d", seed)) ;
        first_cycle_credit = $test$plusargs("endpoint_first_cycle");
        first_log_name = 0;
        if ($value$plusargs("link_log=%s", log_name) == 0)
            log_name = "link.log";
        if ($value$plusargs("endpoint_script=%s", script_name)) begin
            script_file = $fopen(script_name, "r");
            if (script_file == 0) begin
                $display("TB ERROR endpoint: cannot open %0s", script_name);
                errors = errors + 1;
            end else begin
                active = 1'b1;
                grant[0] = 3;
                grant[1] = 8;
                grant[2] = 3;
                // a second run writes its own link log from the Z line on
                if ($value$plusargs("link_log_first=%s", first_log_name))
                    log_file = $fopen(first_log_name, "w");
                else
                    log_file = $fopen(log_name, "w");
            end
        end
    end

    task fail;
        input [8*80-1:0] message;
        begin
            errors = errors + 1;
            $display("TB ERROR endpoint at %0t ps, emu cycle %0d: %0s", $time, cycle_count, message);
        end
    endtask

    // Emulator clock
    // A stop request takes effect at the next falling edge, so the clock
    // stops low and the domain sees no runt pulse.
    integer stop_cycles;
    reg     clock_stopped;
    real    edge_ps;
    real    half_ps;

    function real drift_at;
        input real t_ps;
        real phase;
        begin
            phase = t_ps / drift_period_ps;
            phase = phase - $floor(phase);
            if (phase < 0.5)
                drift_at = drift_ppm * (4.0 * phase - 1.0);
            else
                drift_at = drift_ppm * (3.0 - 4.0 * phase);
        end
    endfunction

    initial begin
        emu_clk = 1'b0;
        stop_cycles = 0;
        clock_stopped = 1'b0;
        edge_ps = 0.0;
        wait (configured);
        forever begin
            if (drift_ppm == 0.0)
                half_ps = NOMINAL_PERIOD_PS / (2.0 * (1.0 + ppm * 1.0e-6));
            else
                half_ps = NOMINAL_PERIOD_PS / (2.0 * (1.0 + (ppm + drift_at(edge_ps)) * 1.0e-6));
            edge_ps = edge_ps + half_ps;
            #(edge_ps - $realtime);
            emu_clk = ~emu_clk;
            if (!emu_clk && stop_cycles > 0) begin
                clock_stopped = 1'b1;
                #(stop_cycles * NOMINAL_PERIOD_PS);
                edge_ps = $realtime;
                stop_cycles = 0;
                clock_stopped = 1'b0;
            end
        end
    end

    // TLP header fields
    function [1:0] tlp_class;
        input [31:0] dw0;
        begin
            if (dw0[28:27] == 2'b10)
                tlp_class = 2'd0;
            else if (dw0[28:25] == 4'b0101)
                tlp_class = 2'd2;
            else if (dw0[28:24] == 5'b00000 && dw0[30])
                tlp_class = 2'd0;
            else
                tlp_class = 2'd1;
        end
    endfunction

    function integer tlp_dws;
        input [31:0] dw0;
        integer length;
        begin
            length = dw0[9:0] == 10'd0 ? 1024 : dw0[9:0];
            tlp_dws = (dw0[29] ? 4 : 3) + (dw0[30] ? length : 0) + (dw0[15] ? 1 : 0);
        end
    endfunction

    // bytes a memory read asks for, from its length and byte enables
    function integer read_bytes;
        input [31:0] dw0;
        input [31:0] dw1;
        integer length;
        integer first_skip;
        integer last_skip;
        begin
            length = dw0[9:0] == 10'd0 ? 1024 : dw0[9:0];
            first_skip = dw1[0] ? 0 : dw1[1] ? 1 : dw1[2] ? 2 : dw1[3] ? 3 : 4;
            if (length == 1) begin
                last_skip = dw1[3] ? 0 : dw1[2] ? 1 : dw1[1] ? 2 : 3;
                read_bytes = dw1[3:0] == 4'd0 ? 1 : 4 - first_skip - last_skip;
            end else begin
                last_skip = dw1[7] ? 0 : dw1[6] ? 1 : dw1[5] ? 2 : dw1[4] ? 3 : 4;
                read_bytes = 4 * length - first_skip - last_skip;
            end
        end
    endfunction

    // Transmit queue, endpoint to image
    // Entries leave in order except that a non-posted request or a completion
    // without credit is passed by later TLPs. A posted TLP without credit
    // holds everything behind it.
    reg [31:0] pool [0:POOL_WORDS-1];
    integer    pool_next;
    integer    queue_start [0:QUEUE_DEPTH-1];
    integer    queue_dws [0:QUEUE_DEPTH-1];
    reg [1:0]  queue_class [0:QUEUE_DEPTH-1];
    reg [15:0] queue_id [0:QUEUE_DEPTH-1];
    reg        queue_pending [0:QUEUE_DEPTH-1];
    reg        queue_bad_frame [0:QUEUE_DEPTH-1];
    integer    queue_head;
    integer    queue_tail;

    reg [31:0] stage [0:MAX_DWS-1];
    reg        stage_bad_frame;

    initial begin
        stage_bad_frame = 1'b0;
        pool_next = 0;
        queue_head = 0;
        queue_tail = 0;
    end

    task enqueue;
        input [15:0] id;
        input integer dws;
        integer k;
        integer slot;
        begin
            while (queue_tail - queue_head >= QUEUE_DEPTH)
                @(posedge emu_clk);
            slot = queue_tail % QUEUE_DEPTH;
            queue_start[slot] = pool_next;
            queue_dws[slot] = dws;
            queue_class[slot] = tlp_class(stage[0]);
            queue_id[slot] = id;
            queue_bad_frame[slot] = stage_bad_frame;
            stage_bad_frame = 1'b0;
            for (k = 0; k < dws; k = k + 1)
                pool[(pool_next + k) % POOL_WORDS] = stage[k];
            pool_next = (pool_next + dws) % POOL_WORDS;
            queue_pending[slot] = 1'b1;
            queue_tail = queue_tail + 1;
        end
    endtask

    // Endpoint reads and their completions
    reg        read_done [0:MAX_READS-1];
    reg        tag_busy [0:255];
    reg [15:0] tag_owner [0:255];
    integer    tag_left [0:255];
    reg [31:0] request_dw1 [0:MAX_REQUESTS-1];
    integer    k_init;

    initial begin
        for (k_init = 0; k_init < MAX_READS; k_init = k_init + 1)
            read_done[k_init] = 1'b0;
        for (k_init = 0; k_init < 256; k_init = k_init + 1) begin
            tag_busy[k_init] = 1'b0;
            tag_owner[k_init] = 16'd0;
            tag_left[k_init] = 0;
        end
    end

    // Link state
    reg        link_was_up;
    integer    reset_low_cycles;
    reg        link_reset_seen_low;
    integer    image_credits [0:2];
    integer    our_credits [0:2];
    integer    grant_left [0:2];
    integer    return_left [0:2];
    integer    return_delay [0:2];
    integer    return_due [0:3*RETURN_DEPTH-1];
    integer    due_head [0:2];
    integer    due_tail [0:2];
    integer    extra_credits [0:3];
    reg        return_enable [0:2];
    reg        track_completions;
    integer    credit_turn;

    // credit pulses of each period with the link up, and the pulse placed in
    // the first cycle after a link reset
    localparam MAX_PERIODS = 16;
    integer    up_periods;
    integer    period_credits [0:3*MAX_PERIODS-1];
    integer    first_cycle_credits;
    reg        first_pending;
    reg [1:0]  first_class;

    // the image's initial grant of each period, the unbroken run of pulses
    // from its first credit on, and the TLPs we sent in each period
    integer    initial_grant [0:3*MAX_PERIODS-1];
    integer    period_up_tlps [0:MAX_PERIODS-1];
    reg        grant_started;
    reg        grant_open;

    // receive assembly, image to endpoint
    reg [31:0] down_dw [0:MAX_DWS-1];
    integer    down_beats;
    integer    down_expected;
    reg [15:0] down_upper;
    reg [1:0]  down_class;
    reg        down_discard;
    integer    down_last_dws;

    // transmit, endpoint to image
    reg        up_busy;
    integer    up_slot;
    integer    up_beat;

    reg [15:0] next_data;
    reg        next_valid;
    reg        next_last;
    reg        next_credit;
    reg [1:0]  next_class;

    initial begin
        link_was_up = 1'b0;
        reset_low_cycles = 0;
        link_reset_seen_low = 1'b0;
        for (k_init = 0; k_init < 3; k_init = k_init + 1) begin
            image_credits[k_init] = 0;
            our_credits[k_init] = 0;
            grant_left[k_init] = 0;
            return_left[k_init] = 0;
            return_delay[k_init] = 0;
            due_head[k_init] = 0;
            due_tail[k_init] = 0;
        end
        for (k_init = 0; k_init < 4; k_init = k_init + 1)
            extra_credits[k_init] = 0;
        for (k_init = 0; k_init < 3; k_init = k_init + 1)
            return_enable[k_init] = 1'b1;
        credit_turn = 0;
        up_periods = 0;
        for (k_init = 0; k_init < 3 * MAX_PERIODS; k_init = k_init + 1)
            period_credits[k_init] = 0;
        first_cycle_credits = 0;
        first_pending = 1'b0;
        first_class = 2'd0;
        for (k_init = 0; k_init < 3 * MAX_PERIODS; k_init = k_init + 1)
            initial_grant[k_init] = 0;
        for (k_init = 0; k_init < MAX_PERIODS; k_init = k_init + 1)
            period_up_tlps[k_init] = 0;
        grant_started = 1'b0;
        grant_open = 1'b0;
        track_completions = 1'b1;
        down_beats = 0;
        down_expected = 0;
        down_discard = 1'b0;
        down_last_dws = 0;
        up_busy = 1'b0;
        up_slot = 0;
        up_beat = 0;
    end

    function [31:0] image_grant;
        input [1:0] flow;
        image_grant = flow == 2'd0 ? IMAGE_GRANT_P : flow == 2'd1 ? IMAGE_GRANT_NP : IMAGE_GRANT_CPL;
    endfunction

    task write_log;
        input [7:0] direction;
        input integer dws;
        input integer from_pool;
        input integer start;
        integer k;
        begin
            if (log_file != 0) begin
                $fwrite(log_file, "%s %0d %0h %0h", direction, $time, cycle_count, dws);
                for (k = 0; k < dws; k = k + 1)
                    $fwrite(log_file, " %08h", from_pool ? pool[(start + k) % POOL_WORDS] : down_dw[k]);
                $fwrite(log_file, "\n");
                $fflush(log_file);
            end
        end
    endtask

    // A completion for one of our reads, matched by its tag
    task take_completion;
        reg [7:0] tag;
        integer   byte_count;
        integer   carried;
        integer   length;
        begin
            tag = down_dw[2][15:8];
            byte_count = down_dw[1][11:0] == 12'd0 ? 4096 : down_dw[1][11:0];
            length = down_dw[0][9:0] == 10'd0 ? 1024 : down_dw[0][9:0];
            if (!tag_busy[tag]) begin
                completion_errors = completion_errors + 1;
                fail("completion for an endpoint tag that has no read");
            end else begin
                if (byte_count != tag_left[tag]) begin
                    completion_errors = completion_errors + 1;
                    $display("TB ERROR endpoint: tag %02h byte count %0d, %0d bytes outstanding", tag,
                             byte_count, tag_left[tag]);
                    errors = errors + 1;
                end
                if (down_dw[1][15:13] != 3'd0 || !down_dw[0][30])
                    carried = tag_left[tag];
                else
                    carried = 4 * length - down_dw[2][1:0];
                if (carried >= tag_left[tag]) begin
                    tag_busy[tag] = 1'b0;
                    tag_left[tag] = 0;
                    read_done[tag_owner[tag] % MAX_READS] = 1'b1;
                    outstanding_reads = outstanding_reads - 1;
                end else begin
                    tag_left[tag] = tag_left[tag] - carried;
                end
            end
        end
    endtask

    task take_down_tlp;
        begin
            down_last_dws = down_expected / 2;
            down_tlps = down_tlps + 1;
            write_log("D", down_expected / 2, 0, 0);
            if (down_class != 2'd2) begin
                host_requests = host_requests + 1;
                if (down_class == 2'd1) begin
                    if (np_requests < MAX_REQUESTS)
                        request_dw1[np_requests] = down_dw[1];
                    np_requests = np_requests + 1;
                end
            end else if (track_completions) begin
                take_completion;
            end
            give_back(down_class);
        end
    endtask

    // A class with an L line returns each credit that many cycles after its TLP arrived
    task give_back;
        input [1:0] flow;
        begin
            if (return_delay[flow] == 0) begin
                return_left[flow] = return_left[flow] + 1;
            end else if (due_tail[flow] - due_head[flow] >= RETURN_DEPTH) begin
                fail("more delayed credits than the return queue holds");
            end else begin
                return_due[RETURN_DEPTH * flow + due_tail[flow] % RETURN_DEPTH] = cycle_count + return_delay[flow];
                due_tail[flow] = due_tail[flow] + 1;
            end
        end
    endtask

    task release_due;
        integer flow;
        begin
            for (flow = 0; flow < 3; flow = flow + 1)
                while (due_head[flow] != due_tail[flow] &&
                       return_due[RETURN_DEPTH * flow + due_head[flow] % RETURN_DEPTH] <= cycle_count) begin
                    return_left[flow] = return_left[flow] + 1;
                    due_head[flow] = due_head[flow] + 1;
                end
        end
    endtask

    // One beat from the image: framing and credit rules of its side
    task take_down_beat;
        input [15:0] data;
        input        last;
        begin
            if (down_discard) begin
                if (last)
                    down_discard = 1'b0;
            end else begin
                if (down_beats % 2 == 0)
                    down_upper = data;
                else if (down_beats / 2 < MAX_DWS)
                    down_dw[down_beats / 2] = {down_upper, data};
                down_beats = down_beats + 1;

                if (down_beats == 1) begin
                    down_class = tlp_class({data, 16'd0});
                    down_expected = 0;
                    if (image_credits[down_class] <= 0) begin
                        credit_errors = credit_errors + 1;
                        $display("TB ERROR endpoint at %0t ps: the image sent a TLP of class %0d without credit",
                                 $time, down_class);
                        errors = errors + 1;
                    end else begin
                        image_credits[down_class] = image_credits[down_class] - 1;
                    end
                end
                if (down_beats == 2)
                    down_expected = 2 * tlp_dws(down_dw[0]);

                if (last) begin
                    if (down_beats != down_expected) begin
                        framing_errors = framing_errors + 1;
                        $display("TB ERROR endpoint at %0t ps: image TLP ended after %0d beats, header gives %0d",
                                 $time, down_beats, down_expected);
                        errors = errors + 1;
                        return_left[down_class] = return_left[down_class] + 1;
                    end else begin
                        take_down_tlp;
                    end
                    down_beats = 0;
                end else if (down_expected != 0 && down_beats >= down_expected) begin
                    framing_errors = framing_errors + 1;
                    $display("TB ERROR endpoint at %0t ps: image TLP has no last beat after %0d beats",
                             $time, down_beats);
                    errors = errors + 1;
                    return_left[down_class] = return_left[down_class] + 1;
                    down_beats = 0;
                    down_discard = 1'b1;
                end
            end
        end
    endtask

    // Our next credit pulse: the initial grant first, then returns
    task pick_credit;
        integer n;
        integer flow;
        begin
            next_credit = 1'b0;
            next_class = 2'd0;
            for (n = 0; n < 4 && !next_credit; n = n + 1) begin
                flow = (credit_turn + n) % 4;
                if (extra_credits[flow] > 0) begin
                    extra_credits[flow] = extra_credits[flow] - 1;
                    next_credit = 1'b1;
                    next_class = flow;
                end
            end
            for (n = 0; n < 3 && !next_credit; n = n + 1) begin
                flow = (credit_turn + n) % 3;
                if (grant_left[flow] > 0) begin
                    grant_left[flow] = grant_left[flow] - 1;
                    image_credits[flow] = image_credits[flow] + 1;
                    next_credit = 1'b1;
                    next_class = flow;
                end
            end
            for (n = 0; n < 3 && !next_credit; n = n + 1) begin
                flow = (credit_turn + n) % 3;
                if (return_left[flow] > 0 && return_enable[flow] && !(flow == 1 && np_hold && outstanding_reads > 0)) begin
                    return_left[flow] = return_left[flow] - 1;
                    image_credits[flow] = image_credits[flow] + 1;
                    next_credit = 1'b1;
                    next_class = flow;
                end
            end
            credit_turn = credit_turn + 1;
        end
    endtask

    // Our next beat to the image
    task pick_beat;
        integer position;
        integer slot;
        reg     blocked;
        reg [31:0] word;
        begin
            next_valid = 1'b0;
            next_last = 1'b0;
            next_data = 16'd0;
            if (!up_busy) begin
                blocked = 1'b0;
                for (position = queue_head; position < queue_tail && !up_busy && !blocked;
                     position = position + 1) begin
                    slot = position % QUEUE_DEPTH;
                    if (queue_pending[slot]) begin
                        if (our_credits[queue_class[slot]] > 0) begin
                            our_credits[queue_class[slot]] = our_credits[queue_class[slot]] - 1;
                            up_busy = 1'b1;
                            up_slot = slot;
                            up_beat = 0;
                        end else if (queue_class[slot] == 2'd0) begin
                            blocked = 1'b1;
                        end
                    end
                end
            end
            if (up_busy && (gap_percent == 0 || ($random(seed) & 32'h7fffffff) % 100 >= gap_percent)) begin
                word = pool[(queue_start[up_slot] + up_beat / 2) % POOL_WORDS];
                next_valid = 1'b1;
                next_data = up_beat % 2 == 0 ? word[31:16] : word[15:0];
                next_last = up_beat == 2 * queue_dws[up_slot] - 1;
                up_beat = up_beat + 1;
                if (next_last) begin
                    up_tlps = up_tlps + 1;
                    period_up_tlps[up_periods] = period_up_tlps[up_periods] + 1;
                    // a TLP sent short of its header on purpose goes into the log as B
                    if (queue_bad_frame[up_slot]) begin
                        bad_frames_sent = bad_frames_sent + 1;
                        write_log("B", queue_dws[up_slot], 1, queue_start[up_slot]);
                    end else begin
                        write_log("U", queue_dws[up_slot], 1, queue_start[up_slot]);
                    end
                    queue_pending[up_slot] = 1'b0;
                    up_busy = 1'b0;
                    while (queue_head < queue_tail && !queue_pending[queue_head % QUEUE_DEPTH])
                        queue_head = queue_head + 1;
                end
            end
        end
    endtask

    // Both ends drop the TLP in flight and every credit while either reset is low
    task link_down;
        integer flow;
        begin
            if (link_was_up) begin
                link_resets = link_resets + 1;
                if (up_periods < MAX_PERIODS - 1)
                    up_periods = up_periods + 1;
            end
            link_was_up = 1'b0;
            for (flow = 0; flow < 3; flow = flow + 1) begin
                image_credits[flow] = 0;
                our_credits[flow] = 0;
                grant_left[flow] = 0;
                return_left[flow] = 0;
                due_head[flow] = due_tail[flow];
            end
            down_beats = 0;
            down_discard = 1'b0;
            if (up_busy) begin
                dropped_up = dropped_up + 1;
                queue_pending[up_slot] = 1'b0;
                up_busy = 1'b0;
                while (queue_head < queue_tail && !queue_pending[queue_head % QUEUE_DEPTH])
                    queue_head = queue_head + 1;
            end
        end
    endtask

    // Every emulator clock cycle
    reg        sample_valid;
    reg [15:0] sample_data;
    reg        sample_last;
    reg        sample_credit;
    reg [1:0]  sample_class;
    reg        sample_link_rst_n;
    reg        sample_rst_n;

    always @(posedge emu_clk) begin : cycle
        cycle_count = cycle_count + 1;
        sample_valid = emu_tx_valid;
        sample_data = emu_tx_data;
        sample_last = emu_tx_last;
        sample_credit = emu_rx_credit;
        sample_class = emu_rx_credit_class;
        sample_link_rst_n = emu_link_rst_n;
        sample_rst_n = emu_rst_n;
        next_valid = 1'b0;
        next_last = 1'b0;
        next_data = 16'd0;
        next_credit = 1'b0;
        next_class = 2'd0;

        if (sample_link_rst_n !== 1'b1) begin
            reset_low_cycles = reset_low_cycles + 1;
            link_reset_seen_low = 1'b1;
        end else if (link_reset_seen_low) begin
            if (active && reset_low_cycles < 16) begin
                $display("TB ERROR endpoint at %0t ps: emu_link_rst_n_o low for %0d emu_clk cycles, 16 required",
                         $time, reset_low_cycles);
                errors = errors + 1;
            end
            reset_low_cycles = 0;
            link_reset_seen_low = 1'b0;
        end

        if (sample_link_rst_n !== 1'b1 || sample_rst_n !== 1'b1) begin
            link_down;
        end else if (active) begin
            if (!link_was_up) begin
                link_was_up = 1'b1;
                grant_started = 1'b0;
                grant_open = 1'b1;
                grant_left[0] = grant[0];
                grant_left[1] = grant[1];
                grant_left[2] = grant[2];
                if (first_pending) begin
                    grant_left[first_class] = grant_left[first_class] - 1;
                    image_credits[first_class] = image_credits[first_class] + 1;
                    period_credits[3 * up_periods + first_class] = period_credits[3 * up_periods + first_class] + 1;
                    first_cycle_credits = first_cycle_credits + 1;
                end
            end

            if (sample_valid === 1'b1)
                take_down_beat(sample_data, sample_last === 1'b1);
            else if (sample_valid !== 1'b0)
                fail("emu_tx_valid_o unknown");

            if (grant_open && sample_credit === 1'b1 && sample_class != 2'd3) begin
                grant_started = 1'b1;
                initial_grant[3 * up_periods + sample_class] = initial_grant[3 * up_periods + sample_class] + 1;
            end else if (grant_started) begin
                grant_open = 1'b0;
            end

            if (sample_credit === 1'b1) begin
                if (sample_class == 2'd3) begin
                    credit_errors = credit_errors + 1;
                    fail("the image returned a credit of the reserved class");
                end else begin
                    our_credits[sample_class] = our_credits[sample_class] + 1;
                    if (our_credits[sample_class] > image_grant(sample_class)) begin
                        credit_errors = credit_errors + 1;
                        $display("TB ERROR endpoint at %0t ps: the image gave %0d credits of class %0d, its buffer holds %0d",
                                 $time, our_credits[sample_class], sample_class, image_grant(sample_class));
                        errors = errors + 1;
                    end
                end
            end else if (sample_credit !== 1'b0) begin
                fail("emu_rx_credit_o unknown");
            end

            release_due;
            pick_credit;
            if (next_credit && next_class != 2'd3)
                period_credits[3 * up_periods + next_class] = period_credits[3 * up_periods + next_class] + 1;
            pick_beat;
        end
        first_pending = 1'b0;

        #(OUTPUT_DELAY_PS);
        // With +endpoint_first_cycle the first credit of the initial grant is
        // on the pins in the first cycle in which both link resets are high,
        // one cycle before we sample them high ourselves.
        if (first_cycle_credit && active && !link_was_up && emu_link_rst_n === 1'b1 && emu_rst_n === 1'b1 &&
            grant[0] + grant[1] + grant[2] > 0) begin
            first_pending = 1'b1;
            first_class = grant[0] > 0 ? 2'd0 : grant[1] > 0 ? 2'd1 : 2'd2;
            next_credit = 1'b1;
            next_class = first_class;
            $display("TB endpoint: credit of class %0d in the first cycle after a link reset at %0t ps",
                     first_class, $time);
        end
        emu_rx_data = next_data;
        emu_rx_valid = next_valid;
        emu_rx_last = next_last;
        emu_tx_credit = next_credit;
        emu_tx_credit_class = next_class;
    end

    // Endpoint script
    reg [8*64-1:0]  token;
    reg [8*512-1:0] rest_of_line;
    reg             bad_token;
    integer         scan;

    function [7:0] first_char;
        input [8*64-1:0] text;
        integer k;
        begin
            first_char = 8'd0;
            for (k = 0; k < 64; k = k + 1)
                if (text[8 * k +: 8] != 8'd0)
                    first_char = text[8 * k +: 8];
        end
    endfunction

    task parse_token;
        output signed [63:0] result;
        integer k;
        reg [7:0] ch;
        reg       negative;
        reg [63:0] value;
        begin
            value = 64'd0;
            negative = 1'b0;
            for (k = 63; k >= 0; k = k - 1) begin
                ch = token[8 * k +: 8];
                if (ch == "-" && value == 64'd0)
                    negative = 1'b1;
                else if (ch >= "0" && ch <= "9")
                    value = value * 16 + (ch - "0");
                else if (ch >= "a" && ch <= "f")
                    value = value * 16 + (ch - "a" + 10);
                else if (ch >= "A" && ch <= "F")
                    value = value * 16 + (ch - "A" + 10);
                else if (ch != 8'd0)
                    bad_token = 1'b1;
            end
            result = negative ? -$signed(value) : $signed(value);
        end
    endtask

    // next command word, skipping comment lines
    task next_command;
        output reg found;
        begin
            found = 1'b0;
            scan = $fscanf(script_file, "%s", token);
            while (scan == 1 && first_char(token) == "#") begin
                scan = $fgets(rest_of_line, script_file);
                scan = $fscanf(script_file, "%s", token);
            end
            found = scan == 1;
        end
    endtask

    task next_number;
        output signed [63:0] value;
        begin
            scan = $fscanf(script_file, "%s", token);
            if (scan != 1) begin
                bad_token = 1'b1;
                value = 0;
            end else begin
                parse_token(value);
            end
        end
    endtask

    // A second replay run after a reset. The link must still be down, so
    // nothing of the first run is left in flight.
    integer second_runs;
    initial second_runs = 0;

    task wait_requests;
        input [63:0] count;
        begin
            while (host_requests < count)
                @(posedge emu_clk);
        end
    endtask

    task clear_run;
        integer k;
        begin
            for (k = 0; k < QUEUE_DEPTH; k = k + 1)
                queue_pending[k] = 1'b0;
            queue_head = queue_tail;
            host_requests = 0;
            np_requests = 0;
            outstanding_reads = 0;
            for (k = 0; k < 256; k = k + 1) begin
                tag_busy[k] = 1'b0;
                tag_left[k] = 0;
            end
            for (k = 0; k < MAX_READS; k = k + 1)
                read_done[k] = 1'b0;
            if (first_log_name != 0 && log_file != 0) begin
                $fclose(log_file);
                log_file = $fopen(log_name, "w");
            end
            second_runs = second_runs + 1;
            $display("TB endpoint: second run starts at %0t ps", $time);
        end
    endtask

    task start_second_run;
        begin
            if (link_was_up)
                fail("Z line while the link is up");
            clear_run;

            // Nothing goes out before the host starts the second run, because
            // the image would judge it in the stopped first one.
            wait_requests(1);
        end
    endtask

    // A second run after a first that ended done. Clearing the run bit resets
    // the link, and the script goes on as soon as the link is up again, so its
    // first TLPs reach the image before the run bit is set.
    reg restart_waiting;
    initial restart_waiting = 1'b0;

    task restart_after_stop;
        begin
            restart_waiting = 1'b1;
            wait (!link_was_up);
            wait (link_was_up);
            clear_run;
            restart_waiting = 1'b0;
        end
    endtask

    reg signed [63:0] field [0:7];
    reg        found;
    reg [7:0]  command;
    integer    n;
    integer    dws;
    integer    free_tag;
    integer    f;

    // What the script waits on, for the rate monitors: 0 nothing, 1 host
    // requests, 2 one of our reads, 3 a delay, 4 a free tag, 5 queue room
    reg [2:0]  wait_cause;
    initial wait_cause = 3'd0;

    task run_send;
        begin
            // id after_req after_read delay kind ref ndw
            for (f = 0; f < 7; f = f + 1)
                next_number(field[f]);
            dws = field[6];
            if (dws < 1 || dws > MAX_DWS) begin
                fail("S line with a bad DW count");
                bad_token = 1'b1;
                dws = 0;
            end
            for (n = 0; n < dws; n = n + 1)
                next_number(stage[n]);
            if (!bad_token) begin
                wait_cause = 3'd1;
                wait_requests(field[1]);
                wait_cause = 3'd2;
                if (field[2] != 64'hffff) begin
                    if (field[2] >= MAX_READS)
                        fail("S line waits for a read id out of range");
                    else
                        while (!read_done[field[2]])
                            @(posedge emu_clk);
                end
                wait_cause = 3'd3;
                for (n = 0; n < field[3]; n = n + 1)
                    @(posedge emu_clk);

                if (field[4] == 1) begin
                    // completion for the ref-th non-posted host request
                    wait_cause = 3'd1;
                    while (np_requests <= field[5])
                        @(posedge emu_clk);
                    if (field[5] >= MAX_REQUESTS)
                        fail("completion refers to a request out of range");
                    else
                        stage[2][31:8] = request_dw1[field[5]][31:8];
                end else if (field[4] == 2) begin
                    if (field[0] >= MAX_READS)
                        fail("read id out of range");
                    free_tag = 256;
                    wait_cause = 3'd4;
                    while (free_tag == 256) begin
                        for (n = 255; n >= 0; n = n - 1)
                            if (!tag_busy[n])
                                free_tag = n;
                        if (free_tag == 256)
                            @(posedge emu_clk);
                    end
                    stage[1][15:8] = free_tag;
                    tag_busy[free_tag] = 1'b1;
                    tag_owner[free_tag] = field[0];
                    tag_left[free_tag] = read_bytes(stage[0], stage[1]);
                    read_done[field[0] % MAX_READS] = 1'b0;
                    outstanding_reads = outstanding_reads + 1;
                end else if (field[4] == 3) begin
                    stage_bad_frame = 1'b1;
                end else if (field[4] != 0) begin
                    fail("S line of an unknown kind");
                end
                wait_cause = 3'd5;
                enqueue(field[0], dws);
                wait_cause = 3'd0;
            end
        end
    endtask

    initial begin : script
        // Settings lines at the top take effect before the clock starts
        #0;
        if (active) begin
            bad_token = 1'b0;
            next_command(found);
            command = first_char(token);
            while (found && command != "E" && !bad_token) begin
                script_line = script_line + 1;
                if (command == "C") begin
                    for (f = 0; f < 4; f = f + 1)
                        next_number(field[f]);
                    grant[0] = field[0];
                    grant[1] = field[1];
                    grant[2] = field[2];
                    np_hold = field[3] != 0;
                end else if (command == "F") begin
                    next_number(field[0]);
                    next_number(field[1]);
                    ppm = field[0];
                    drift_ppm = field[1];
                end else if (command == "L") begin
                    next_number(field[0]);
                    next_number(field[1]);
                    if (field[0] > 2 || field[1] < 0)
                        bad_token = 1'b1;
                    else
                        return_delay[field[0]] = field[1];
                end else begin
                    // Settings apply from the first link reset, actions wait for the start
                    configured = 1'b1;
                    wait (start === 1'b1);
                    if (command == "S") begin
                        run_send;
                    end else if (command == "K") begin
                        next_number(field[0]);
                        next_number(field[1]);
                        wait_requests(field[0]);
                        stop_cycles = field[1];
                        wait (clock_stopped);
                        wait (!clock_stopped);
                    end else if (command == "G") begin
                        // after_req class delay: one credit above the grant, sent only while the image
                        // holds its whole grant of the class, so that it cannot pass for a return
                        next_number(field[0]);
                        next_number(field[1]);
                        next_number(field[2]);
                        if (field[1] > 2) begin
                            fail("G line with a bad credit class");
                            bad_token = 1'b1;
                        end else begin
                            wait_requests(field[0]);
                            for (n = 0; n < field[2]; n = n + 1)
                                @(posedge emu_clk);
                            while (!(link_was_up && grant_left[field[1]] == 0 && return_left[field[1]] == 0 &&
                                     image_credits[field[1]] == grant[field[1]] &&
                                     !(down_beats != 0 && down_class == field[1])))
                                @(posedge emu_clk);
                            extra_credits[field[1]] = extra_credits[field[1]] + 1;
                            credits_above_grant = credits_above_grant + 1;
                        end
                    end else if (command == "R") begin
                        next_number(field[0]);
                        wait_requests(field[0]);
                        own_rst_n = 1'b0;
                        repeat (RESET_PULSE_CYCLES) @(posedge emu_clk);
                        // released after the edge, so the first-cycle credit can go with it
                        if (first_cycle_credit)
                            #(OUTPUT_DELAY_PS / 2);
                        own_rst_n = 1'b1;
                    end else if (command == "X") begin
                        next_number(field[0]);
                        wait_requests(field[0]);
                        core_reset_request = 1'b1;
                        #(CORE_RESET_PS);
                        core_reset_request = 1'b0;
                    end else if (command == "T") begin
                        // TEST_RESET bit 4 as the register drives it, 16 core cycles
                        next_number(field[0]);
                        wait_requests(field[0]);
                        emu_test_reset_request = 1'b1;
                        #(CORE_RESET_PS);
                        emu_test_reset_request = 1'b0;
                    end else if (command == "W") begin
                        // our queue sent, then a number of cycles
                        next_number(field[0]);
                        while (queue_head != queue_tail || up_busy)
                            @(posedge emu_clk);
                        for (n = 0; n < field[0]; n = n + 1)
                            @(posedge emu_clk);
                    end else if (command == "Z") begin
                        start_second_run;
                    end else if (command == "Y") begin
                        restart_after_stop;
                    end else begin
                        fail("unknown script command");
                        bad_token = 1'b1;
                    end
                end
                if (bad_token)
                    $display("TB ERROR endpoint: bad field in script line %0d", script_line);
                else
                    next_command(found);
                command = first_char(token);
            end
            configured = 1'b1;
            if (bad_token || !found) begin
                if (!bad_token)
                    $display("TB ERROR endpoint: script has no E line");
                errors = errors + 1;
            end else begin
                script_done = 1'b1;
            end
        end else begin
            configured = 1'b1;
        end
    end

    // Finished once the script has ended, or waits for the restart of a Y
    // line, and our queue has gone out
    always @(posedge emu_clk)
        finished <= (script_done || restart_waiting) && queue_head == queue_tail && !up_busy;

    // Figures for the testbench summary
    task write_summary;
        input integer file;
        begin
            $fwrite(file, "endpoint_active %0d\n", active);
            $fwrite(file, "endpoint_errors %0d\n", errors);
            $fwrite(file, "endpoint_finished %0d\n", finished);
            $fwrite(file, "endpoint_script_lines %0d\n", script_line);
            $fwrite(file, "endpoint_down_tlps %0d\n", down_tlps);
            $fwrite(file, "endpoint_up_tlps %0d\n", up_tlps);
            $fwrite(file, "endpoint_host_requests %0d\n", host_requests);
            $fwrite(file, "endpoint_link_resets %0d\n", link_resets);
            $fwrite(file, "endpoint_framing_errors %0d\n", framing_errors);
            $fwrite(file, "endpoint_credit_errors %0d\n", credit_errors);
            $fwrite(file, "endpoint_completion_errors %0d\n", completion_errors);
            $fwrite(file, "endpoint_dropped_up %0d\n", dropped_up);
            $fwrite(file, "endpoint_bad_frames_sent %0d\n", bad_frames_sent);
            $fwrite(file, "endpoint_credits_above_grant %0d\n", credits_above_grant);
            $fwrite(file, "endpoint_outstanding_reads %0d\n", outstanding_reads);
            $fwrite(file, "endpoint_emu_cycles %0d\n", cycle_count);
            $fwrite(file, "endpoint_first_cycle_credits %0d\n", first_cycle_credits);
            $fwrite(file, "endpoint_second_runs %0d\n", second_runs);
            for (k_init = 0; k_init <= up_periods; k_init = k_init + 1) begin
                $fwrite(file, "endpoint_up_credits_%0d %0d %0d %0d\n", k_init, period_credits[3 * k_init],
                        period_credits[3 * k_init + 1], period_credits[3 * k_init + 2]);
                $fwrite(file, "endpoint_image_grant_%0d %0d %0d %0d\n", k_init, initial_grant[3 * k_init],
                        initial_grant[3 * k_init + 1], initial_grant[3 * k_init + 2]);
                $fwrite(file, "endpoint_up_tlps_%0d %0d\n", k_init, period_up_tlps[k_init]);
            end
            if (log_file != 0)
                $fflush(log_file);
        end
    endtask

endmodule
