// Mismatch log, replay settings and counters (register block 10).
//
// The log is a FIFO of 512 entries in block RAM, 216 bits wide, read out
// through a head register that holds the entry LOG_WORD0 to LOG_WORD6 show.
// Reading LOG_WORD6 removes the head, and the entry behind it is already
// waiting on the RAM output. A register read returns its data in the cycle
// after the strobe, like the decoders.
module replay_log (
    input              core_clk,
    input              core_rst,

    input              reg_select,
    input              reg_write,
    input              reg_read,
    input      [9:0]   reg_addr,
    input      [31:0]  reg_wdata,
    output     [31:0]  reg_rdata,

    output             replay_run,
    output     [31:0]  replay_timeout,
    output     [8:0]   replay_tags,
    output     [1:0]   replay_mps,
    output     [1:0]   replay_compare_mask,

    input              status_running,
    input              status_done,
    input              status_link_reset,
    input              status_span_found,
    input              status_link_up,
    input              status_region_refused,
    input              count_unpaired,
    input              count_gap_discard,
    input              count_issued,
    input      [1:0]   count_matched,
    input              count_built,

    input      [47:0]  time_now,
    input              log_valid,
    output             log_ready,
    /* verilator lint_off UNUSEDSIGNAL */
    input      [31:0]  log_word0,
    input      [31:0]  log_word1,
    /* verilator lint_on UNUSEDSIGNAL */
    input      [47:0]  log_stamp,
    input      [31:0]  log_expected,
    input      [31:0]  log_actual,
    output             log_full,
    output             log_not_empty
);

    // The core reset is left out of the bus strobes and the take, so the
    // global reset net does not leave the clock tree for general routing here.
    // Every register they feed clears in reset, and the log RAM's content is
    // unused until the level rises again.
    wire block_write = reg_write && reg_select;
    wire block_read  = reg_read && reg_select;

    // settings
    reg        run;
    reg [31:0] timeout;
    reg [8:0]  tags;
    reg [1:0]  mps;
    reg [1:0]  compare_mask;

    wire run_rise = block_write && reg_addr == 10'h000 && reg_wdata[0] && !run;

    always @(posedge core_clk) begin
        if (core_rst) begin
            run <= 1'b0;
            timeout <= 32'd20000;
            tags <= 9'd32;
            mps <= 2'd2;
            compare_mask <= 2'd0;
        end else if (block_write) begin
            case (reg_addr)
                10'h000: run <= reg_wdata[0];
                10'h002: timeout <= reg_wdata;
                10'h003: tags <= reg_wdata != 32'd0 && reg_wdata <= 32'd256 ? reg_wdata[8:0] : 9'd32;
                10'h004: mps <= reg_wdata == 32'd128 ? 2'd0 : reg_wdata == 32'd256 ? 2'd1 : 2'd2;
                10'h005: compare_mask <= reg_wdata[1:0];
                default: ;
            endcase
        end
    end

    assign replay_run = run;
    assign replay_timeout = timeout;
    assign replay_tags = tags;
    assign replay_mps = mps;
    assign replay_compare_mask = compare_mask;

    // log RAM
    localparam ENTRY_WIDTH = 216;

    // The top 10 bits fill out the sixth block RAM and are never read.
    reg [ENTRY_WIDTH-1:0] log_ram [0:511];
    /* verilator lint_off UNUSEDSIGNAL */
    reg [ENTRY_WIDTH-1:0] ram_data;
    reg [ENTRY_WIDTH-1:0] head;
    /* verilator lint_on UNUSEDSIGNAL */
    reg [9:0]  write_pointer;
    reg [9:0]  written;
    reg [9:0]  fetch_pointer;
    reg        ram_valid;
    reg        head_valid;

    // The fill level is counted in a register of its own, up at a take and
    // down at a pop, so the full flag and the ready leave from flip-flops and
    // no pointer subtraction reaches the engine's log arbitration.
    reg  [9:0] level;

    assign log_full = level[9];
    assign log_not_empty = level != 10'd0;
    assign log_ready = !level[9] && !core_rst;

    wire take = log_valid && !level[9];

    // Only the fields of the entry format are stored, so reserved bits read as zero.
    wire [ENTRY_WIDTH-1:0] entry = {10'd0, log_actual, log_expected, time_now[31:0],
                                    log_stamp[15:0], time_now[47:32], log_stamp[47:16],
                                    log_word1[31:12], log_word0[31:6]};

    // The next entry waits on the RAM output behind the head, so a read of
    // LOG_WORD6 puts it in the head at once. An entry is fetched a cycle after
    // its write at the earliest, so the RAM never returns a word written at
    // the same edge.
    // A read of word 0 opens the head entry, and words 1 to 6 read only an open
    // entry. Without this, an entry that arrives during a burst on an empty log
    // would be removed by the read of word 6 without having been read.
    // The head moves a cycle after the read that removes it, from a
    // registered pop, because the bus decode in front of its 216 enables
    // missed 100 MHz in the full image. The SPI slave's reads are far more
    // than two cycles apart, and the level still counts the pop at once.
    reg  entry_open;
    reg  popped;
    wire pop = block_read && reg_addr == 10'h016 && entry_open;
    wire head_move = ram_valid && (!head_valid || popped);
    wire ram_enable = !ram_valid || head_move;
    wire ram_load = ram_enable && fetch_pointer != written;

    always @(posedge core_clk) begin
        if (take)
            log_ram[write_pointer[8:0]] <= entry;
        if (ram_enable)
            ram_data <= log_ram[fetch_pointer[8:0]];
        if (head_move)
            head <= ram_data;
    end

    always @(posedge core_clk) begin
        if (core_rst) begin
            write_pointer <= 10'd0;
            level <= 10'd0;
            written <= 10'd0;
            fetch_pointer <= 10'd0;
            ram_valid <= 1'b0;
            head_valid <= 1'b0;
            entry_open <= 1'b0;
            popped <= 1'b0;
        end else begin
            popped <= pop;

            if (block_read && reg_addr == 10'h010)
                entry_open <= head_valid;
            else if (pop)
                entry_open <= 1'b0;

            if (take)
                write_pointer <= write_pointer + 10'd1;
            if (take != pop)
                level <= take ? level + 10'd1 : level - 10'd1;
            written <= write_pointer;
            if (ram_load)
                fetch_pointer <= fetch_pointer + 10'd1;

            if (ram_load)
                ram_valid <= 1'b1;
            else if (head_move)
                ram_valid <= 1'b0;

            if (head_move)
                head_valid <= 1'b1;
            else if (popped)
                head_valid <= 1'b0;
        end
    end

    // counters
    reg [31:0] unpaired;
    reg [31:0] gap_discards;
    reg [31:0] issued;
    reg [31:0] matched;
    reg [31:0] built;
    reg [31:0] log_written;

    always @(posedge core_clk) begin
        if (core_rst || run_rise) begin
            unpaired <= 32'd0;
            gap_discards <= 32'd0;
            issued <= 32'd0;
            matched <= 32'd0;
            built <= 32'd0;
            log_written <= 32'd0;
        end else begin
            unpaired <= unpaired + {31'd0, count_unpaired};
            gap_discards <= gap_discards + {31'd0, count_gap_discard};
            issued <= issued + {31'd0, count_issued};
            matched <= matched + {30'd0, count_matched};
            built <= built + {31'd0, count_built};
            log_written <= log_written + {31'd0, take};
        end
    end

    // register reads
    reg        read_pending;
    reg [31:0] read_data;

    wire [31:0] head_word [0:6];

    assign head_word[0] = {head[25:0], 6'd0};
    assign head_word[1] = {head[45:26], 12'd0};
    assign head_word[2] = head[77:46];
    assign head_word[3] = head[109:78];
    assign head_word[4] = head[141:110];
    assign head_word[5] = head[173:142];
    assign head_word[6] = head[205:174];

    // The word is picked by a tree on the low five address bits, settings,
    // counters and entry words a group each, and the rest of the address
    // only clears it. A full decode of every address was eight levels deep.
    reg [31:0] settings_word;
    reg [31:0] counter_word;
    reg [31:0] entry_word;
    reg [31:0] group_word;

    always @(*) begin
        case (reg_addr[2:0])
            3'd0: settings_word = {31'd0, run};
            3'd1: settings_word = {25'd0, status_region_refused, status_span_found,
                                   status_link_up, log_full, status_link_reset,
                                   status_done, status_running};
            3'd2: settings_word = timeout;
            3'd3: settings_word = {23'd0, tags};
            3'd4: settings_word = 32'd128 << mps;
            3'd5: settings_word = {30'd0, compare_mask};
            default: settings_word = 32'd0;
        endcase

        case (reg_addr[2:0])
            3'd0: counter_word = unpaired;
            3'd1: counter_word = gap_discards;
            3'd2: counter_word = issued;
            3'd3: counter_word = matched;
            3'd4: counter_word = built;
            3'd5: counter_word = log_written;
            3'd6: counter_word = {22'd0, level};
            default: counter_word = 32'd0;
        endcase

        if (reg_addr[2:0] == 3'd0)
            entry_word = head_valid ? head_word[0] : 32'd0;
        else if (reg_addr[2:0] == 3'd7)
            entry_word = 32'd0;
        else
            entry_word = entry_open ? head_word[reg_addr[2:0]] : 32'd0;

        case (reg_addr[4:3])
            2'd0: group_word = settings_word;
            2'd1: group_word = counter_word;
            2'd2: group_word = entry_word;
            default: group_word = 32'd0;
        endcase
    end

    always @(posedge core_clk) begin
        if (core_rst) begin
            read_pending <= 1'b0;
            read_data <= 32'd0;
        end else begin
            read_pending <= block_read;
            if (block_read)
                read_data <= reg_addr[9:5] == 5'd0 ? group_word : 32'd0;
        end
    end

    assign reg_rdata = read_pending ? read_data : 32'd0;

endmodule
