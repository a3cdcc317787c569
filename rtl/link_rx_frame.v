// Record framing, CRC check and stamp sampling in the sclk domain
//
// Aligned words are grouped into records from START to the next IDLE or
// invalid frame code, and every DW but the last is passed on one DW late, so
// the CRC DW is never forwarded. The CRC runs over every word of the record,
// CRC included, so a good record leaves the fixed residue. At most one entry is written per
// cycle: a start entry with the sampled Gray time, a DW, an end entry with the
// check result, or a lost entry once the aligner has lost the frame codes.
module link_rx_frame (
    input             sclk,
    input             rst,
    input             enable,

    input             word_start,
    input             word_body,
    input             word_idle,
    input      [15:0] word_data,
    input             lost,
    input      [47:0] time_gray,

    output reg        entry_valid,
    output reg [50:0] entry
);

    localparam [1:0] TAG_DW    = 2'd0;
    localparam [1:0] TAG_START = 2'd1;
    localparam [1:0] TAG_END   = 2'd2;
    localparam [1:0] TAG_LOST  = 2'd3;

    localparam [1:0] END_GOOD    = 2'd0;
    localparam [1:0] END_CRC     = 2'd1;
    localparam [1:0] END_FRAMING = 2'd2;

    localparam [31:0] CRC_RESIDUE = 32'hC704DD7B;
    localparam [10:0] MAX_DWS     = 11'd1031;
    localparam [10:0] MIN_DWS     = 11'd5;

    // CRC over START and BODY words, three cycles ahead of the framing state.
    // The update is linear, so the data term is computed and registered a
    // cycle before it meets the register term, which keeps the loop short.
    // The compare is registered too and reaches the framing state with the IDLE.
    reg  [31:0] data_term;
    reg  [31:0] crc;
    reg         crc_good;
    wire [31:0] data_term_next;
    wire [31:0] crc_term;
    wire [31:0] seed_term;

    link_rx_crc data_part  (.crc_in(32'd0),         .data(word_data), .crc_out(data_term_next));
    link_rx_crc crc_part   (.crc_in(crc),           .data(16'd0),     .crc_out(crc_term));
    link_rx_crc start_part (.crc_in(32'hFFFFFFFF),  .data(16'd0),     .crc_out(seed_term));

    // word pipeline to line up with crc_good
    reg        start_1, body_1, idle_1, invalid_1;
    reg [15:0] data_1;
    reg        start_2, body_2, idle_2, invalid_2;
    reg [15:0] data_2;
    reg        start_3, body_3, idle_3, invalid_3;
    reg [15:0] data_3;
    reg        lost_3;
    reg        lost_2;
    reg        active;

    always @(posedge sclk) begin
        data_term <= data_term_next;
        if (start_1)
            crc <= seed_term ^ data_term;
        else if (body_1)
            crc <= crc_term ^ data_term;
        crc_good <= crc == CRC_RESIDUE;
    end

    always @(posedge sclk) begin
        start_1   <= word_start;
        body_1    <= word_body;
        idle_1    <= word_idle;
        invalid_1 <= !(word_start || word_body || word_idle);
        data_1    <= word_data;
        start_2   <= start_1;
        body_2    <= body_1;
        idle_2    <= idle_1;
        invalid_2 <= invalid_1;
        data_2    <= data_1;
        start_3   <= start_2;
        body_3    <= body_2;
        idle_3    <= idle_2;
        invalid_3 <= invalid_2;
        data_3    <= data_2;
        lost_2    <= lost;
        lost_3    <= lost_2;
        active    <= !rst && enable;
    end

    // running, start_now and lost_now are taken from flops set a cycle
    // ahead, so the entry mux starts two levels later
    reg running;
    reg start_now;
    reg lost_now;
    reg lost_sent;

    wire lost_sent_next = !active ? 1'b0 : lost_3 ? 1'b1 : lost_sent;

    always @(posedge sclk) begin
        running   <= !rst && enable && !lost_2;
        start_now <= !rst && enable && !lost_2 && start_2;
        lost_now  <= !rst && enable && lost_2 && !lost_sent_next;
        lost_sent <= lost_sent_next;
    end

    // framing state
    reg        in_record;
    reg        odd_word;
    reg [15:0] upper_half;
    reg [31:0] held;
    reg        held_valid;
    reg [10:0] dw_count;
    reg        enough_dws;
    reg        at_limit;

    wire body_now  = running && body_3 && in_record;
    wire end_now   = running && (idle_3 || invalid_3) && in_record;
    wire dw_now    = body_now && !odd_word && held_valid && !at_limit;
    wire limit_now = body_now && !odd_word && at_limit;

    wire [1:0] end_code = (invalid_3 || odd_word || !enough_dws) ? END_FRAMING :
                          crc_good                              ? END_GOOD : END_CRC;

    always @(posedge sclk) begin
        entry_valid <= start_now || dw_now || limit_now || end_now || lost_now;

        if (start_now)
            entry <= {TAG_START, in_record, time_gray};
        else if (dw_now)
            entry <= {TAG_DW, 17'd0, held};
        else if (lost_now)
            entry <= {TAG_LOST, 49'd0};
        else
            entry <= {TAG_END, 47'd0, limit_now ? END_FRAMING : end_code};
    end

    always @(posedge sclk) begin
        if (!active || lost_3) begin
            in_record <= 1'b0;
        end else if (start_3) begin
            // a START inside a record ends that record with a framing error
            in_record  <= 1'b1;
            odd_word   <= 1'b1;
            upper_half <= data_3;
            held_valid <= 1'b0;
            dw_count   <= 11'd0;
            enough_dws <= 1'b0;
            at_limit   <= 1'b0;
        end else if (body_3 && in_record) begin
            if (odd_word) begin
                held       <= {upper_half, data_3};
                held_valid <= 1'b1;
                dw_count   <= dw_count + 11'd1;
                odd_word   <= 1'b0;
                if (dw_count == MIN_DWS - 11'd1)
                    enough_dws <= 1'b1;
                if (dw_count == MAX_DWS - 11'd1)
                    at_limit <= 1'b1;
            end else begin
                upper_half <= data_3;
                odd_word   <= 1'b1;
                if (at_limit)
                    in_record <= 1'b0;
            end
        end else if (idle_3 || invalid_3) begin
            // an invalid code ends the record at once, and the BODY words
            // after it are ignored up to the next START
            in_record <= 1'b0;
        end
    end

endmodule
