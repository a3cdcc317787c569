// Receiver output in core_clk: record beats, stamps, link events and counters
//
// Entries from the sclk domain pass a three-stage pipeline, which converts the
// Gray time of a start entry to binary, adds the offset of the loaded time
// base against the free-running Gray count and subtracts the forwarding delay
// of the prefix DW. Beats are forwarded only while the link is up. On a
// link-down request an open record is ended as truncated before the link-down
// event, and a link-up request sends the link-up event before forwarding
// resumes.
module link_rx_out (
    input              core_clk,
    input              core_rst,
    input      [47:0]  time_now,
    input      [47:0]  time_gray,

    input              fifo_valid,
    input      [50:0]  fifo_data,
    output             fifo_ready,

    input              up_pulse,
    input              down_pulse,
    input      [1:0]   down_reason,
    output reg         frame_down,
    output reg         crc_down,

    output reg         rx_valid,
    output reg [1:0]   rx_kind,
    output reg [31:0]  rx_data,
    output reg         rx_first,
    output reg [47:0]  rx_stamp,
    output reg [1:0]   rx_status,
    output reg [1:0]   rx_event,
    output reg [1:0]   rx_reason,

    output     [223:0] counters
);

    localparam [1:0] TAG_DW    = 2'd0;
    localparam [1:0] TAG_START = 2'd1;
    localparam [1:0] TAG_END   = 2'd2;
    localparam [1:0] TAG_LOST  = 2'd3;

    localparam [1:0] END_GOOD = 2'd0;
    localparam [1:0] END_CRC  = 2'd1;

    localparam [1:0] KIND_DW    = 2'd0;
    localparam [1:0] KIND_END   = 2'd1;
    localparam [1:0] KIND_EVENT = 2'd2;

    localparam [1:0] STATUS_GOOD      = 2'd0;
    localparam [1:0] STATUS_ERROR     = 2'd1;
    localparam [1:0] STATUS_TRUNCATED = 2'd2;

    localparam [1:0] EVENT_DOWN = 2'd0;
    localparam [1:0] EVENT_UP   = 2'd1;

    // the pipeline holds while the link-up event goes out
    reg  up_pending;
    wire advance = !up_pending;

    assign fifo_ready = advance;

    // stage 1: entry, Gray to 16-bit windows of the prefix XOR
    reg        valid1;
    reg [50:0] entry1;

    always @(posedge core_clk) begin
        if (core_rst)
            valid1 <= 1'b0;
        else if (advance)
            valid1 <= fifo_valid;
        if (advance)
            entry1 <= fifo_data;
    end

    reg [47:0] window4;
    reg [47:0] window16;
    integer i;

    always @(*) begin
        for (i = 0; i < 48; i = i + 1)
            window4[i] = ^(entry1[47:0] >> i & 48'hF);
        for (i = 0; i < 48; i = i + 1)
            window16[i] = ^(window4 >> i & 48'h1111);
    end

    // Offset of time_now against the free-running count behind time_gray.
    // time_gray holds the count of the cycle before, so it is paired with
    // time_now of that cycle. A load moves the offset three cycles later,
    // and every stamp is then exact in the old or in the new time base.
    reg  [47:0] now_delayed;
    reg  [47:0] now_paired;
    reg  [47:0] gray_paired;
    reg  [47:0] base_now;
    reg  [47:0] base_partial;
    reg  [47:0] base_offset;
    reg  [47:0] base_window4;
    reg  [47:0] base_window16;
    reg  [47:0] base_binary;
    integer m;

    always @(*) begin
        for (m = 0; m < 48; m = m + 1)
            base_window4[m] = ^(gray_paired >> m & 48'hF);
        for (m = 0; m < 48; m = m + 1)
            base_window16[m] = ^(base_window4 >> m & 48'h1111);
        for (m = 0; m < 48; m = m + 1)
            base_binary[m] = ^(base_partial >> m & 48'h100010001);
    end

    always @(posedge core_clk) begin
        now_delayed  <= time_now;
        now_paired   <= now_delayed;
        gray_paired  <= time_gray;
        base_now     <= now_paired;
        base_partial <= base_window16;
        base_offset  <= base_now - base_binary;
    end

    // stage 2: record time in binary
    reg        valid2;
    reg [1:0]  tag2;
    reg        end_prior2;
    reg [31:0] data2;
    reg [47:0] partial2;
    reg [47:0] gray_binary;
    reg [47:0] record_time;

    integer j;

    always @(*) begin
        for (j = 0; j < 48; j = j + 1)
            gray_binary[j] = ^(partial2 >> j & 48'h100010001);
    end

    always @(posedge core_clk) begin
        if (core_rst)
            valid2 <= 1'b0;
        else if (advance)
            valid2 <= valid1;
        if (advance) begin
            tag2       <= entry1[50:49];
            end_prior2 <= entry1[48];
            data2      <= entry1[31:0];
            partial2   <= window16;
        end
    end

    // stage 3: beat decode
    reg        valid3;
    reg [1:0]  tag3;
    reg        end_prior3;
    reg [31:0] data3;

    always @(posedge core_clk) begin
        if (core_rst)
            valid3 <= 1'b0;
        else if (advance)
            valid3 <= valid2;
        if (advance) begin
            tag3       <= tag2;
            end_prior3 <= end_prior2;
            data3      <= data2;
            if (valid2 && tag2 == TAG_START)
                record_time <= gray_binary + base_offset;
        end
    end

    wire [1:0]  end_code3 = data3[1:0];
    // The time base is sampled about 4 ticks after the START word reaches the
    // pins, through the gearing, alignment and Gray synchronizer, so that much
    // is taken off with the forwarding delay.
    localparam [47:0] RECEIVE_LATENCY = 48'd4;
    wire [47:0] stamp3    = record_time - {28'd0, data3[19:0]} - RECEIVE_LATENCY;

    // link state and record tracking
    reg        forwarding;
    reg        record_open;
    reg        expect_first;
    reg [2:0]  bad_run;
    reg        truncate_pending;
    reg        down_pending;
    reg [1:0]  reason_held;

    wire take = valid3 && advance && forwarding && !down_pulse;

    wire record_ends = take && ((tag3 == TAG_END) || (tag3 == TAG_START && end_prior3));
    wire end_bad     = tag3 == TAG_START || end_code3 != END_GOOD;
    wire end_crc     = tag3 == TAG_END && end_code3 == END_CRC;
    wire end_framing = record_ends && !end_crc && end_bad;

    // counters
    reg [31:0] crc_errors;
    reg [31:0] framing_errors;
    reg [31:0] relocks;
    reg [31:0] down_clock;
    reg [31:0] down_frame;
    reg [31:0] down_crc;
    reg [31:0] records;

    assign counters = {records, down_crc, down_frame, down_clock, relocks, framing_errors, crc_errors};

    // The counters add registered flags a cycle late, which keeps the
    // adders off the link-state priority chain.
    reg count_crc;
    reg count_framing;
    reg count_relock;
    reg count_down_clock;
    reg count_down_frame;
    reg count_down_crc;

    always @(posedge core_clk) begin
        count_crc        <= !core_rst && record_ends && end_crc;
        count_framing    <= !core_rst && end_framing;
        count_relock     <= !core_rst && !down_pulse && !truncate_pending && !down_pending && up_pending;
        count_down_clock <= !core_rst && down_pulse && down_reason == 2'd0;
        count_down_frame <= !core_rst && down_pulse && down_reason == 2'd1;
        count_down_crc   <= !core_rst && down_pulse && down_reason == 2'd2;

        if (core_rst) begin
            crc_errors     <= 32'd0;
            framing_errors <= 32'd0;
            relocks        <= 32'd0;
            down_clock     <= 32'd0;
            down_frame     <= 32'd0;
            down_crc       <= 32'd0;
            records        <= 32'd0;
        end else begin
            crc_errors     <= crc_errors + {31'd0, count_crc};
            framing_errors <= framing_errors + {31'd0, count_framing};
            relocks        <= relocks + {31'd0, count_relock};
            down_clock     <= down_clock + {31'd0, count_down_clock};
            down_frame     <= down_frame + {31'd0, count_down_frame};
            down_crc       <= down_crc + {31'd0, count_down_crc};
            records        <= records + {31'd0, rx_valid && rx_kind == KIND_END};
        end
    end

    always @(posedge core_clk) begin
        rx_valid   <= 1'b0;
        rx_first   <= 1'b0;
        frame_down <= 1'b0;
        crc_down   <= 1'b0;

        if (core_rst) begin
            forwarding       <= 1'b0;
            record_open      <= 1'b0;
            expect_first     <= 1'b0;
            bad_run          <= 3'd0;
            truncate_pending <= 1'b0;
            down_pending     <= 1'b0;
            up_pending       <= 1'b0;
            reason_held      <= 2'd0;
        end else begin
            // link down: truncate an open record, then the event
            if (down_pulse) begin
                forwarding       <= 1'b0;
                truncate_pending <= record_open;
                down_pending     <= 1'b1;
                reason_held      <= down_reason;
                record_open      <= 1'b0;
                expect_first     <= 1'b0;
            end else if (truncate_pending) begin
                truncate_pending <= 1'b0;
                rx_valid  <= 1'b1;
                rx_kind   <= KIND_END;
                rx_status <= STATUS_TRUNCATED;
            end else if (down_pending) begin
                down_pending <= 1'b0;
                rx_valid  <= 1'b1;
                rx_kind   <= KIND_EVENT;
                rx_event  <= EVENT_DOWN;
                rx_reason <= reason_held;
                rx_stamp  <= time_now;
            end else if (up_pending) begin
                up_pending   <= 1'b0;
                forwarding   <= 1'b1;
                record_open  <= 1'b0;
                expect_first <= 1'b0;
                bad_run      <= 3'd0;
                rx_valid  <= 1'b1;
                rx_kind   <= KIND_EVENT;
                rx_event  <= EVENT_UP;
                rx_reason <= 2'd0;
                rx_stamp  <= time_now;
            end else if (take) begin
                case (tag3)
                    TAG_DW: begin
                        if (record_open || expect_first) begin
                            rx_valid     <= 1'b1;
                            rx_kind      <= KIND_DW;
                            rx_data      <= data3;
                            rx_first     <= expect_first;
                            rx_stamp     <= stamp3;
                            record_open  <= 1'b1;
                            expect_first <= 1'b0;
                        end
                    end

                    TAG_START: begin
                        expect_first <= 1'b1;
                        record_open  <= 1'b0;
                        if (end_prior3 && record_open) begin
                            rx_valid  <= 1'b1;
                            rx_kind   <= KIND_END;
                            rx_status <= STATUS_ERROR;
                        end
                    end

                    TAG_END: begin
                        expect_first <= 1'b0;
                        record_open  <= 1'b0;
                        if (record_open) begin
                            rx_valid  <= 1'b1;
                            rx_kind   <= KIND_END;
                            rx_status <= end_code3 == END_GOOD ? STATUS_GOOD : STATUS_ERROR;
                        end
                    end

                    TAG_LOST: begin
                        forwarding <= 1'b0;
                        frame_down <= 1'b1;
                    end
                endcase

                // error counts and the run of bad records
                if (record_ends) begin
                    if (end_bad) begin
                        bad_run <= bad_run + 3'd1;
                        if (bad_run == 3'd3) begin
                            forwarding <= 1'b0;
                            crc_down   <= 1'b1;
                        end
                    end else begin
                        bad_run <= 3'd0;
                    end
                end
            end

            // The link-up pulse sets only this flag, so it has one load. It
            // never meets a beat, because forwarding is off until the
            // link-up event has gone out.
            if (up_pulse)
                up_pending <= 1'b1;
        end
    end

endmodule
