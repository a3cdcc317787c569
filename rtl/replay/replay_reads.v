// Read list, completion store, emulated read table and completion builder.
//
// Every captured endpoint read loads into the read list slot of its scoreboard
// entry, header only, so a load never waits for the data of another read. An
// emulated read takes every DW from the oldest slot that still holds it
// unrequested, whether or not its data has loaded, and its claim is kept as
// runs of slot DWs per endpoint tag. A 512-byte piece of a read takes a block
// of the completion store when its first captured data loads and gives it
// back once no data can come into it and every DW is built or retired. The
// builder cuts the runs into completions, and one sequencer serves every table
// operation to its end before the next starts.
module replay_reads (
    input              core_clk,
    input              core_rst,
    input              run,
    input              segment_flush,
    input      [31:0]  timeout,
    input      [1:0]   mps,
    input              freeze,
    input      [1:0]   emu_ticks,

    input              rl_valid,
    output             rl_ready,
    input      [6:0]   rl_entry,
    input      [127:0] rl_header,
    input      [47:0]  rl_stamp,
    input      [11:0]  rl_seq,
    input      [1:0]   rl_status,
    output reg         rl_waiting,
    input              reads_close,

    input              lc_valid,
    output             lc_ready,
    input              lc_first,
    input              lc_last,
    input      [95:0]  lc_header,
    input      [31:0]  lc_data,
    input      [15:0]  lc_posted_count,
    input      [47:0]  lc_stamp,
    input      [11:0]  lc_seq,
    input      [1:0]   lc_status,
    output reg         unpaired,

    input      [15:0]  posted_issued,
    input      [47:0]  down_done_stamp,
    input      [11:0]  head_seq,
    input      [47:0]  head_stamp,
    input              read_expire_valid,
    input      [6:0]   read_expire_entry,
    output reg         read_matched_valid,
    output reg [6:0]   read_matched_entry,
    output reg         read_retired_valid,
    output reg [6:0]   read_retired_entry,
    input              report_room,
    input      [1:0]   compare_mask,

    input              rxn_valid,
    input      [31:0]  rxn_data,
    input              rxn_last,
    output             rxn_ready,

    output reg         txc_valid,
    output reg [31:0]  txc_data,
    output reg         txc_last,
    output reg [15:0]  txc_posted_count,
    input              txc_room,
    output reg         count_built,

    output reg         log_valid,
    input              log_ready,
    output reg [31:0]  log_word0,
    output reg [31:0]  log_word1,
    output reg [47:0]  log_stamp,
    output reg [31:0]  log_expected,
    output reg [31:0]  log_actual
);

    // Sequencer states
    localparam [6:0] IDLE           = 7'd0,
                     FLUSH          = 7'd1,
                     EXPIRE_SELECT  = 7'd2,
                     RETIRE_START   = 7'd3,
                     MATCH_MARK     = 7'd4,
                     RETIRE_SLOT    = 7'd5,
                     RETIRE_COUNT   = 7'd6,
                     RETIRE_LOG     = 7'd7,
                     UR_HEADER      = 7'd8,
                     UR_LOG         = 7'd9,
                     LOAD_DECODE    = 7'd10,
                     LOAD_PIECE     = 7'd11,
                     LOAD_CLEAR     = 7'd12,
                     PAIR_MASK      = 7'd13,
                     PAIR_PICK      = 7'd14,
                     PAIR_READ      = 7'd15,
                     PAIR_CHECK     = 7'd16,
                     PAIR_BLOCK     = 7'd17,
                     PAIR_DATA      = 7'd18,
                     PAIR_DONE      = 7'd20,
                     PAIR_DROP      = 7'd21,
                     MATCH_START    = 7'd22,
                     MATCH_CHUNK    = 7'd23,
                     MATCH_MASK     = 7'd24,
                     MATCH_PICK     = 7'd25,
                     MATCH_READ     = 7'd26,
                     MATCH_EVAL     = 7'd27,
                     MATCH_TAKE     = 7'd28,
                     MATCH_COUNT    = 7'd29,
                     MATCH_SEGMENT  = 7'd30,
                     MATCH_RUN      = 7'd31,
                     MATCH_FINISH   = 7'd32,
                     MATCH_COMPARE  = 7'd33,
                     MATCH_LOG      = 7'd34,
                     MATCH_LATE     = 7'd35,
                     BUILD_PICK     = 7'd36,
                     BUILD_TABLE    = 7'd37,
                     BUILD_RUN      = 7'd38,
                     BUILD_BLOCK    = 7'd39,
                     BUILD_CHECK    = 7'd40,
                     BUILD_GATE     = 7'd41,
                     BUILD_ENDS     = 7'd42,
                     BUILD_HEADER   = 7'd43,
                     BUILD_DATA     = 7'd44,
                     BUILD_UPDATE   = 7'd45,
                     PAIR_NEXT      = 7'd46,
                     BUILD_WAIT     = 7'd47,
                     PARTIAL_SELECT = 7'd48,
                     MATCH_STOP     = 7'd49,
                     BUILD_MIN      = 7'd50,
                     MATCH_JOIN     = 7'd51,
                     PAIR_VERIFY    = 7'd52,
                     MATCH_SETTLE   = 7'd53,
                     PAIR_SETTLE    = 7'd54,
                     MATCH_WHICH    = 7'd55,
                     MATCH_USED     = 7'd56,
                     BUILD_MIN2     = 7'd57,
                     MATCH_ENTRY    = 7'd58,
                     MATCH_GAPS     = 7'd59,
                     RETIRE_CHECK   = 7'd60,
                     BUILD_READY    = 7'd61,
                     BUILD_FETCH    = 7'd62,
                     PAIR_ORDER     = 7'd63,
                     MATCH_DIFFER   = 7'd64,
                     PAIR_PLACE     = 7'd65,
                     MATCH_SUM      = 7'd67,
                     LOAD_WAIT      = 7'd68,
                     BUILD_MIN3     = 7'd69,
                     PAIR_WAIT      = 7'd70,
                     MATCH_WAIT     = 7'd72,
                     MATCH_COMPARE_WAIT = 7'd73,
                     MATCH_LATE_WAIT = 7'd74,
                     RETIRE_LOG_WAIT = 7'd75,
                     RETIRE_OPEN    = 7'd76,
                     PARTIAL_CHECK  = 7'd77,
                     BUILD_LOOKUP   = 7'd78,
                     MATCH_BOUNDS   = 7'd79,
                     RETIRE_SUM     = 7'd80,
                     BUILD_COUNT    = 7'd81,
                     PARTIAL_WAIT   = 7'd82,
                     PAIR_FILL_START = 7'd83,
                     PAIR_FILL      = 7'd84,
                     PAIR_FILL_WAIT = 7'd85,
                     PAIR_FILL_HOLD = 7'd86,
                     PAIR_FILL_WRITE = 7'd87,
                     BUILD_SPLIT    = 7'd88,
                     BUILD_SPLIT_WAIT = 7'd89,
                     BUILD_SPLIT_HOLD = 7'd90,
                     BUILD_SPLIT_NEXT = 7'd91,
                     BUILD_SPLIT_ROOM = 7'd92,
                     BUILD_SPLIT_TAKE = 7'd93,
                     CLOSE          = 7'd94,
                     PAIR_NEED      = 7'd95,
                     PAIR_NEED_WAIT = 7'd96,
                     PAIR_NEED_SETTLE = 7'd97,
                     PAIR_NEED_HOLD = 7'd98,
                     PAIR_MAP_WAIT  = 7'd99,
                     PAIR_MAP_HOLD  = 7'd100,
                     PAIR_MAP       = 7'd101,
                     PAIR_DATA_START = 7'd102,
                     RECLAIM_START  = 7'd103,
                     RECLAIM_WAIT   = 7'd104,
                     RECLAIM_INFO   = 7'd105,
                     RECLAIM_LOOK   = 7'd106,
                     RECLAIM_SETTLE = 7'd107,
                     RECLAIM_HOLD   = 7'd108,
                     RECLAIM_DECIDE = 7'd109,
                     BUILD_MAP_WAIT = 7'd110,
                     BUILD_MAP_HOLD = 7'd111,
                     BUILD_MAP      = 7'd112,
                     LOAD_END       = 7'd113,
                     PAIR_NEED_CHECK = 7'd114,
                     PAIR_NEED_DECIDE = 7'd115,
                     PAIR_MAP_TAKE  = 7'd116,
                     RECLAIM_FREE   = 7'd117,
                     MATCH_COVER    = 7'd118,
                     RECLAIM_SETUP  = 7'd119;

    // Log classes
    localparam [5:0] READ_MISMATCH    = 6'h09,
                     READ_UNSUPPORTED = 6'h0A,
                     READ_PARTIAL     = 6'h0C,
                     READ_LATE        = 6'h0D;


    // Lowest set bit as a tree of four-bit groups, which stays shallower
    // than a priority chain or a carry chain.
    function [1:0] first_set4;
        input [3:0] value;
        begin
            first_set4 = value[0] ? 2'd0 : value[1] ? 2'd1 : value[2] ? 2'd2 : {2{value[3]}};
        end
    endfunction

    function [3:0] first_set16;
        input [15:0] value;
        reg   [3:0]  any;
        reg   [1:0]  group;
        integer i;
        begin
            for (i = 0; i < 4; i = i + 1)
                any[i] = |value[4*i +: 4];
            group = first_set4(any);
            first_set16 = {group, first_set4(value[4*group +: 4])};
        end
    endfunction

    function [4:0] first_set32;
        input [31:0] value;
        begin
            first_set32 = |value[15:0] ? {1'b0, first_set16(value[15:0])} : {1'b1, first_set16(value[31:16])};
        end
    endfunction

    function [2:0] first_set8;
        input [7:0] value;
        begin
            casez (value)
                8'b???????1: first_set8 = 3'd0;
                8'b??????10: first_set8 = 3'd1;
                8'b?????100: first_set8 = 3'd2;
                8'b????1000: first_set8 = 3'd3;
                8'b???10000: first_set8 = 3'd4;
                8'b??100000: first_set8 = 3'd5;
                8'b?1000000: first_set8 = 3'd6;
                default:     first_set8 = 3'd7;
            endcase
        end
    endfunction

    // population count as an adder tree
    function [5:0] ones32;
        input [31:0] value;
        reg   [31:0] pairs;
        reg   [23:0] nibbles;
        reg   [15:0] bytes;
        reg   [9:0]  halves;
        integer i;
        begin
            for (i = 0; i < 16; i = i + 1)
                pairs[2*i +: 2] = {1'b0, value[2*i]} + {1'b0, value[2*i+1]};
            for (i = 0; i < 8; i = i + 1)
                nibbles[3*i +: 3] = {1'b0, pairs[4*i +: 2]} + {1'b0, pairs[4*i+2 +: 2]};
            for (i = 0; i < 4; i = i + 1)
                bytes[4*i +: 4] = {1'b0, nibbles[6*i +: 3]} + {1'b0, nibbles[6*i+3 +: 3]};
            for (i = 0; i < 2; i = i + 1)
                halves[5*i +: 5] = {1'b0, bytes[8*i +: 4]} + {1'b0, bytes[8*i+4 +: 4]};
            ones32 = {1'b0, halves[4:0]} + {1'b0, halves[9:5]};
        end
    endfunction

    // Byte offsets of the first and past the last enabled byte
    function [1:0] lead_bytes;
        input [3:0] enables;
        begin
            casez (enables)
                4'b???1: lead_bytes = 2'd0;
                4'b??10: lead_bytes = 2'd1;
                4'b?100: lead_bytes = 2'd2;
                4'b1000: lead_bytes = 2'd3;
                default: lead_bytes = 2'd0;
            endcase
        end
    endfunction

    function [1:0] trail_bytes;
        input [3:0] enables;
        begin
            casez (enables)
                4'b1???: trail_bytes = 2'd0;
                4'b01??: trail_bytes = 2'd1;
                4'b001?: trail_bytes = 2'd2;
                default: trail_bytes = 2'd3;
            endcase
        end
    endfunction

    // DWs lo to hi of a 32-DW quarter
    function [31:0] span32;
        input [4:0] lo;
        input [4:0] hi;
        begin
            span32 = (32'hFFFF_FFFF << lo) & (32'hFFFF_FFFF >> (5'd31 - hi));
        end
    endfunction


    // The run bit is registered here, once for each group of registers, so
    // every group has a clear of its own placed with it.
    localparam RUN_RX = 0, RUN_PARTIAL = 1, RUN_SEQUENCER = 2, RUN_FLAGS = 3, RUN_COPIES = 7;
    wire [RUN_COPIES-1:0] run_copy;

    flop_copies #(.COPIES(RUN_COPIES)) run_stage (.clk(core_clk), .d(run), .q(run_copy));

    wire       run_rx = run_copy[RUN_RX];
    wire       clear_rx = core_rst || !run_copy[RUN_RX];
    wire       clear_partial = core_rst || !run_copy[RUN_PARTIAL];
    wire       clear_sequencer = core_rst || !run_copy[RUN_SEQUENCER];
    // slot flags in four groups of 96 flops
    wire [3:0] clear_flags = {4{core_rst}} | ~run_copy[RUN_FLAGS +: 4];

    (* fsm_encoding = "one-hot" *)
    reg [6:0] state;

    //------------------------------------------------------------------
    // Read list slots, one for each scoreboard entry
    //------------------------------------------------------------------

    reg [127:0]    slot_live;
    reg [127:0]    slot_retired;
    reg [127:0]    slot_cpl_done;
    reg [127:0]    slot_matched;
    reg [127:0]    slot_busy;
    // the slot of the read that loads now
    reg [127:0]    slot_loading;
    // the slot after the last one loaded, which is the oldest in ring order
    reg [6:0]      slot_pointer;

    // Flag writes pass one port, one slot a cycle, over two registers. The
    // second holds the slot decoded, so every slot takes its enable from a
    // flop of its own, and a write lands in the second cycle after the state
    // that asked for it.
    localparam FLAG_LIVE = 0, FLAG_RETIRED = 1, FLAG_CPL_DONE = 2, FLAG_MATCHED = 3, FLAG_BUSY = 4;
    reg            flag_write;
    reg [6:0]      flag_slot;
    reg [4:0]      flag_mask;
    reg [4:0]      flag_value;
    reg [5:0]      flag_key;
    reg [127:0]    flag_hit;
    reg [4:0]      flag_mask_1;
    reg [4:0]      flag_value_1;
    reg [5:0]      flag_key_1;
    reg [767:0]    slot_keys;

    // Static fields, written at load
    localparam STATIC_BITS = 187;
    // The page and DW range (read_high to read_high_low) feed the cover and
    // pick logic, so they pass a fabric register that is placed beside it.
    // The other fields have shallow readers and pass the output registers of
    // their own blocks, which keeps the RAM's clock to output off routes to
    // readers placed far away. A read that collides with a load is never
    // used, so it is left undefined (no_rw_check).
    (* ram_style = "block", no_rw_check *)
    reg [71:0]            slot_near [0:127];
    (* ram_style = "distributed" *)
    reg [10:0]            slot_unreq [0:127];
    // claimed DWs not yet built, and the pieces below which no more data
    // can come
    (* ram_style = "distributed" *)
    reg [10:0]            slot_claims [0:127];
    (* ram_style = "distributed" *)
    reg [3:0]             slot_filled [0:127];
    reg [6:0]             slot_index;

    // Either way the slot fields belong to the slot index of two cycles
    // before.
    wire [6:0]             static_address;
    reg  [71:0]            near_fetch;
    reg  [61:0]            chunk_base;
    reg  [71:0]            near_read;
    wire [114:0]           far_read;
    wire [STATIC_BITS-1:72] slot_read = far_read;

    always @(posedge core_clk) begin
        near_fetch <= slot_near[static_address];
        near_read <= near_fetch;
    end

    // the cover of the current chunk, a state ahead of its mask
    reg         cover_none;
    reg  [4:0]  cover_lo;
    reg  [4:0]  cover_hi;
    reg         cover_high;

    wire [45:0] read_high    = near_read[45:0];
    wire [9:0]  read_lo      = near_read[55:46];
    wire [9:0]  read_hi      = near_read[65:56];
    wire [5:0]  read_high_low = near_read[71:66];
    wire [47:0] read_stamp   = slot_read[119:72];
    wire [11:0] read_seq     = slot_read[131:120];
    wire [1:0]  read_status  = slot_read[133:132];
    wire [7:0]  read_type    = slot_read[141:134];
    wire [2:0]  read_tc      = slot_read[144:142];
    wire [2:0]  read_attr    = slot_read[147:145];
    wire [15:0] read_req     = slot_read[163:148];
    wire [12:0] read_total   = slot_read[176:164];
    wire [1:0]  read_lead    = slot_read[178:177];
    wire [7:0]  read_tag     = slot_read[186:179];
    wire [10:0] read_unreq   = slot_unreq[slot_index];

    // Slots at or after the pointer, kept as a thermometer. Ring order from
    // the pointer is age order, oldest first.
    reg  [127:0] ring_from;

    reg  [127:0] pick_mask;
    reg  [6:0]   pick_index;
    wire [127:0] pick_upper = pick_mask & ring_from;
    wire [127:0] pick_bit = 128'd1 << pick_index;

    // mask updates, decided in the state before
    reg         pick_load;
    reg         pick_match;
    reg         pick_pass;
    reg         pick_drop;
    reg         pick_fresh;

    // The search runs every cycle over three register stages (groups of
    // four, then the first group, then the index), so a choice is good three
    // cycles after the mask last changed (pick_age). The slots from the
    // pointer up are searched apart from all slots, and win when they hold
    // a candidate.
    reg  [31:0] upper_any;
    reg  [63:0] upper_low;
    reg  [31:0] all_any;
    reg  [63:0] all_low;
    reg  [4:0]  upper_group;
    reg  [4:0]  all_group;
    reg         upper_found;
    reg         all_found;
    reg  [6:0]  pick_best;
    reg         pick_found;
    reg  [1:0]  pick_age;
    integer     pick_group;

    always @(posedge core_clk) begin
        for (pick_group = 0; pick_group < 32; pick_group = pick_group + 1) begin
            upper_any[pick_group] <= |pick_upper[4*pick_group +: 4];
            upper_low[2*pick_group +: 2] <= first_set4(pick_upper[4*pick_group +: 4]);
            all_any[pick_group] <= |pick_mask[4*pick_group +: 4];
            all_low[2*pick_group +: 2] <= first_set4(pick_mask[4*pick_group +: 4]);
        end

        upper_group <= first_set32(upper_any);
        all_group <= first_set32(all_any);
        upper_found <= |upper_any;
        all_found <= |all_any;

        pick_best <= upper_found ? {upper_group, upper_low[2*upper_group +: 2]} :
                                   {all_group, all_low[2*all_group +: 2]};
        pick_found <= all_found;
    end

    //------------------------------------------------------------------
    // Store blocks and scoreboard entries
    //------------------------------------------------------------------

    (* ram_style = "distributed" *)
    reg         block_owned [0:127];
    (* ram_style = "distributed" *)
    reg         block_pooled [0:127];
    // next block for the reclaim scan
    reg [6:0]   block_pointer;
    reg [7:0]   block_present [0:127];
    reg [7:0]   block_split [0:127];
    reg [2:0]   block_status [0:127];
    reg [6:0]   block_index;

    wire [7:0]  block_present_read   = block_present[block_index];
    wire [7:0]  block_split_read     = block_split[block_index];
    wire [2:0]  block_status_read    = block_status[block_index];
    // owner piece, owner slot and completer of a block, a block RAM read in
    // the second cycle after block_index moves
    wire [25:0] block_info_hold;
    wire [2:0]  info_piece = block_info_hold[25:23];
    wire [6:0]  info_slot = block_info_hold[22:16];

    // Free blocks, taken off the scan ahead of the completions that need
    // them, so a completion starts only when its blocks are at hand and
    // never waits inside the sequencer.
    (* ram_style = "distributed" *)
    reg [6:0]   pool [0:15];
    reg [3:0]   pool_head;
    reg [3:0]   pool_tail;
    reg [4:0]   pool_count;
    wire [6:0]  pool_front = pool[pool_head];

    // Piece words at {slot, piece}: lost and valid flags, block, unrequested
    // DWs and claimed DWs not yet built. A read is good two cycles after the
    // address.
    reg         piece_write;
    reg  [9:0]  piece_write_address;
    reg  [35:0] piece_write_data;
    reg  [9:0]  piece_read_address;
    wire [35:0] piece_hold;
    wire [7:0]  piece_pending = piece_hold[7:0];
    wire [7:0]  piece_unreq = piece_hold[15:8];
    wire [6:0]  piece_block = piece_hold[22:16];
    wire        piece_valid = piece_hold[23];
    wire        piece_lost = piece_hold[24];

    replay_reads_ram #(.WIDTH(36), .ADDR_BITS(10), .OUTPUT_REGISTER(1)) piece_ram (
        .clk           (core_clk),
        .write         (piece_write),
        .write_address (piece_write_address),
        .write_data    (piece_write_data),
        .read_address  (piece_read_address),
        .read_data     (piece_hold)
    );

    // Matched flag, first slot, pieces, and the count of DWs not yet built
    // or retired. The table is a block RAM with a register behind it, so a
    // read is good once the index has stood for two cycles. The register
    // stays in the fabric, beside the retirement tests that read it.
    reg [6:0]   entry_index;
    wire [21:0] entry_fetch;
    reg  [21:0] entry_read;
    reg  [6:0]  entry_index_1;
    reg  [6:0]  entry_index_2;
    wire        entry_ready = entry_index_2 == entry_index;

    always @(posedge core_clk) begin
        entry_read <= entry_fetch;
        entry_index_1 <= entry_index;
        entry_index_2 <= entry_index_1;
    end
    wire [10:0] entry_count_read = entry_read[10:0];
    wire        entry_matched_read = entry_read[21];
    wire [10:0] entry_keep = entry_read[21:11];

    // expiries from the engine wait here
    (* ram_style = "distributed" *)
    reg [6:0]   expire_queue [0:15];
    reg [3:0]   expire_head;
    reg [3:0]   expire_tail;
    wire        expire_waiting = expire_head != expire_tail;
    wire [6:0]  expire_front = expire_queue[expire_head];

    always @(posedge core_clk) begin
        if (read_expire_valid)
            expire_queue[expire_tail] <= read_expire_entry;
    end

    //------------------------------------------------------------------
    // Emulated read table
    //------------------------------------------------------------------

    (* ram_style = "distributed" *)
    reg         ert_valid [0:255];
    wire        emu_tag_busy;
    reg [9:0]   age_head;
    reg [9:0]   age_tail;
    reg [9:0]   age_scan;
    reg [8:0]   age_count;

    //------------------------------------------------------------------
    // Block RAMs
    //------------------------------------------------------------------

    // served words at {slot, 32-DW chunk}, in eight blocks of 4K x 4
    reg         served_write;
    reg  [11:0] served_write_address;
    reg  [31:0] served_write_data;
    reg  [11:0] served_read_address;
    wire [31:0] served_read_data;
    reg         served_write_1;
    reg  [11:0] served_write_address_1;
    reg  [31:0] served_write_data_1;

    always @(posedge core_clk) begin
        served_write_1 <= served_write;
        served_write_address_1 <= served_write_address;
        served_write_data_1 <= served_write_data;
    end

    genvar served_part;
    generate
        for (served_part = 0; served_part < 8; served_part = served_part + 1) begin : served_ram
            replay_reads_block #(.WIDTH(4)) ram (
                .clk           (core_clk),
                .write         (served_write_1),
                .write_address ({served_write_address_1, 2'b00}),
                .write_data    (served_write_data_1[4*served_part +: 4]),
                .read_address  ({served_read_address, 2'b00}),
                .read_data     (served_read_data[4*served_part +: 4])
            );
        end
    endgenerate

    // emulated read words by endpoint tag
    reg         ert_write;
    reg  [7:0]  ert_write_address;
    reg  [29:0] ert_write_data;
    reg  [7:0]  ert_read_address;
    wire [29:0] ert_hold;

    replay_reads_ram #(.WIDTH(30), .ADDR_BITS(8), .OUTPUT_REGISTER(2)) ert_ram (
        .clk           (core_clk),
        .write         (ert_write),
        .write_address (ert_write_address),
        .write_data    (ert_write_data),
        .read_address  (ert_read_address),
        .read_data     (ert_hold)
    );

    // runs at {tag, run}: late, first block, last offset
    reg         run_write;
    reg  [10:0] run_write_address;
    reg  [17:0] run_write_data;
    reg  [10:0] run_read_address;
    wire [17:0] run_fetch;

    // The run of BUILD_BLOCK is read through the blocks' output registers.
    // BUILD_RUN sets the address, which stands until the next build.
    replay_reads_ram #(.WIDTH(18), .ADDR_BITS(11), .OUTPUT_REGISTER(1)) run_ram (
        .clk           (core_clk),
        .write         (run_write),
        .write_address (run_write_address),
        .write_data    (run_write_data),
        .read_address  (run_read_address),
        .read_data     (run_fetch)
    );

    // Posted counts at {block, 64-byte part}: the count of the DWs up to the
    // part's first completion end, the count of the DWs after it, and the
    // failed flag. Two captured completions that share a part each keep
    // their own count. A third in the same part takes the count of the one
    // stored last, which can only delay it.
    reg         meta_write;
    reg  [9:0]  meta_write_address;
    reg  [35:0] meta_write_data;
    reg  [9:0]  meta_read_address;
    wire [35:0] meta_hold;
    wire [15:0] meta_hold_low = meta_hold[15:0];
    wire [15:0] meta_hold_high = meta_hold[31:16];
    wire        meta_hold_bad = meta_hold[32];

    replay_reads_ram #(.WIDTH(36), .ADDR_BITS(10), .OUTPUT_REGISTER(1)) meta_ram (
        .clk           (core_clk),
        .write         (meta_write),
        .write_address (meta_write_address),
        .write_data    (meta_write_data),
        .read_address  (meta_read_address),
        .read_data     (meta_hold)
    );

    // Stored DWs and completion ends at {block, 64-byte part}, one bit a DW.
    // A word counts only once its part's bit in block_present is set, so a
    // load clears a block without writing this RAM.
    reg         fill_write;
    reg  [9:0]  fill_write_address;
    reg  [35:0] fill_write_data;
    reg  [9:0]  fill_read_address;
    wire [35:0] fill_hold;

    replay_reads_ram #(.WIDTH(36), .ADDR_BITS(10), .OUTPUT_REGISTER(1)) fill_ram (
        .clk           (core_clk),
        .write         (fill_write),
        .write_address (fill_write_address),
        .write_data    (fill_write_data),
        .read_address  (fill_read_address),
        .read_data     (fill_hold)
    );

    wire [15:0] fill_hold_stored = fill_hold[15:0];
    wire [15:0] fill_hold_end = fill_hold[33:18];

    reg         store_write;
    reg  [13:0] store_write_address;
    reg  [13:0] store_read_address;
    wire [31:0] store_read_data;

    replay_reads_store store (
        .clk           (core_clk),
        .write         (store_write),
        .write_address (store_write_address),
        .write_data    (lc_data),
        .read_address  (store_read_address),
        .read_data     (store_read_data)
    );

    //------------------------------------------------------------------
    // Emulated read header
    //------------------------------------------------------------------

    // The last DW stays at the head of the queue until the read is answered,
    // because the link returns its credit only when that DW is taken.
    reg  [2:0]  rx_phase;
    reg         header_ready;
    reg  [31:0] emu_dw0;
    reg  [31:0] emu_dw1;
    reg  [31:0] emu_dw2;
    reg  [31:0] emu_dw3;
    reg  [61:0] emu_start;
    reg  [10:0] emu_end;
    reg  [10:0] emu_length;
    reg  [1:0]  emu_lead;
    reg  [1:0]  emu_trail;
    reg  [11:0] emu_total;
    reg         emu_read;
    wire [10:0] emu_length_less = emu_length - 11'd1;
    // index of the last 128-byte part of the read
    reg  [5:0]  emu_last_chunk;

    always @(posedge core_clk) begin
        emu_last_chunk <= emu_end[10:5] - emu_start[10:5];
    end
    wire [7:0]  emu_tag  = emu_dw1[15:8];
    wire [15:0] emu_req  = emu_dw1[31:16];
    wire [2:0]  emu_tc   = emu_dw0[22:20];
    wire [2:0]  emu_attr = {emu_dw0[18], emu_dw0[13:12]};

    // The header is taken at most every other cycle, from two flags set in
    // the cycle before, so the ready that the link's queue waits on is one
    // LUT away from its last bit. A cycle that takes a word, pops one or
    // clears the flags, so they are never used stale.
    reg         answer_pop;
    reg         rx_gate;
    reg         rx_last_ok;
    wire        rx_act = run_rx && rx_gate && rxn_valid;
    assign rxn_ready = answer_pop || (run_rx && rx_gate && (!rxn_last || rx_last_ok));

    always @(posedge core_clk) begin
        rx_gate <= !clear_rx && !rx_act && !answer_pop && !header_ready && rx_phase <= 3'd4;
        rx_last_ok <= rx_phase <= 3'd1 || (rx_phase == 3'd2 && emu_dw0[29]);
    end

    wire [9:0]  rx_length_field = emu_dw0[9:0];
    wire [10:0] rx_length = rx_length_field == 10'd0 ? 11'd1024 : {1'b0, rx_length_field};
    wire [61:0] rx_start = emu_dw0[29] ? {emu_dw2, emu_dw3[31:2]} : {32'd0, emu_dw2[31:2]};
    wire [1:0]  rx_lead = lead_bytes(emu_dw1[3:0]);
    wire [1:0]  rx_trail = rx_length == 11'd1 ? trail_bytes(emu_dw1[3:0]) : trail_bytes(emu_dw1[7:4]);
    wire [12:0] rx_total = {emu_length, 2'b00} - {11'd0, emu_lead} - {11'd0, emu_trail};

    always @(posedge core_clk) begin
        if (clear_rx) begin
            rx_phase <= 3'd0;
            header_ready <= 1'b0;
        end else if (answer_pop) begin
            rx_phase <= 3'd0;
            header_ready <= 1'b0;
        end else if (rx_phase == 3'd5) begin
            emu_start  <= rx_start;
            emu_length <= rx_length;
            emu_lead   <= rx_lead;
            emu_trail  <= rx_trail;
            emu_read   <= emu_dw0[30] == 1'b0 && emu_dw0[28:25] == 4'b0000;
            rx_phase   <= 3'd6;
        end else if (rx_phase == 3'd6) begin
            emu_end    <= emu_start[10:0] + emu_length - 11'd1;
            emu_total  <= rx_total[11:0];
            header_ready <= 1'b1;
        end else if (rx_act) begin
            case (rx_phase)
                3'd0: begin
                    emu_dw0 <= rxn_data;
                    rx_phase <= rxn_last ? 3'd0 : 3'd1;
                end
                3'd1: begin
                    emu_dw1 <= rxn_data;
                    rx_phase <= rxn_last ? 3'd0 : 3'd2;
                end
                3'd2: begin
                    emu_dw2 <= rxn_data;
                    emu_dw3 <= 32'd0;
                    if (emu_dw0[29])
                        rx_phase <= rxn_last ? 3'd0 : 3'd3;
                    else
                        rx_phase <= rxn_last ? 3'd5 : 3'd4;
                end
                3'd3: begin
                    emu_dw3 <= rxn_data;
                    rx_phase <= rxn_last ? 3'd5 : 3'd4;
                end
                default: begin
                    if (rxn_last)
                        rx_phase <= 3'd5;
                end
            endcase
        end
    end

    //------------------------------------------------------------------
    // Sequencer registers
    //------------------------------------------------------------------

    reg         flush_pending;
    reg         slot_waited;
    reg [7:0]   flush_index;
    reg         held;
    reg         retry;
    reg [31:0]  hold_timer;
    reg         loaded_pulse;
    reg [2:0]   turn;
    // the first request in turn order from the current turn
    wire [4:0]  turn_requests;
    reg  [2:0]  turn_chosen;
    reg         turn_found;
    reg  [3:0]  turn_sum;
    integer     turn_step;

    always @* begin
        turn_chosen = 3'd0;
        turn_found = 1'b0;
        for (turn_step = 4; turn_step >= 0; turn_step = turn_step - 1) begin
            turn_sum = {1'b0, turn} + turn_step[3:0];
            if (turn_sum >= 4'd5)
                turn_sum = turn_sum - 4'd5;
            if (turn_requests[turn_sum[2:0]]) begin
                turn_chosen = turn_sum[2:0];
                turn_found = 1'b1;
            end
        end
    end
    reg [15:0]  last_completer;
    reg [15:0]  endpoint_req;

    // load, one piece word and four served words for each piece of the slot
    reg         load_active;
    reg [2:0]   load_piece;
    reg [6:0]   load_entry;
    reg [127:0] ring_next;
    integer     ring_bit;
    reg [61:0]  load_base;
    reg [9:0]   load_start;
    reg [9:0]   load_end;
    reg [1:0]   load_trail;
    reg [10:0]  load_length;
    reg [1:0]   load_lead;
    reg [12:0]  load_total;
    reg [1:0]   load_step;
    reg [7:0]   load_first_dws;
    reg [7:0]   load_last_dws;
    reg [7:0]   load_single_dws;
    reg         load_done;
    reg         load_first;
    // A read that expires on the rl port leaves it without the rest of its
    // pieces, so the loader behind it goes on.
    reg         load_cancel;
    reg         cancel_sent;
    reg         cancel_pulse;

    // pairing
    reg [6:0]   pair_slot;
    reg [2:0]   pair_piece;
    reg [6:0]   pair_block;
    reg [6:0]   pair_dw;
    reg [10:0]  pair_offset;
    reg [10:0]  pair_length;
    reg         pair_final;
    // blocks a completion may take: its pieces not yet mapped
    reg [2:0]   need_first;
    reg [3:0]   need_count;
    reg         need_none;
    // after a piece word lookup, where the sequencer goes on
    reg         map_to_data;
    reg         map_to_fill;
    reg         map_valid;
    reg  [6:0]  map_block;
    reg  [15:0] map_word;
    reg         map_lost;
    reg         pair_unpaired;
    // The read of the last completion that did not close it, which the
    // next completion with the same requester and tag pairs with again
    // unless a retirement, a load or a flush came in between.
    reg         pair_cache_valid;
    reg  [6:0]  pair_cache_slot;
    reg  [23:0] pair_cache_key;
    reg  [23:0] pair_key;
    reg         pair_cached;
    reg         pair_cache_hit;
    reg         pair_match;
    reg         pair_before;
    reg  [47:0] pair_difference;
    reg [2:0]   pair_status;
    reg         pair_data;
    reg         pair_header_last;
    reg [15:0]  pair_completer;
    reg [15:0]  pair_posted;
    reg [10:0]  pair_left;
    reg [10:0]  pair_skip_dws;
    reg [10:0]  pair_span_dws;
    reg         pair_ends;
    reg [6:0]   pair_first_block;
    reg [2:0]   pair_first_piece;
    reg [6:0]   pair_first_dw;
    reg [10:0]  pair_start_position;
    reg [3:0]   pair_filled;
    reg [3:0]   filled_base;
    reg [10:0]  pair_written;

    // marking the DWs of a stored completion, one 64-byte part at a time
    reg [6:0]   fill_block;
    reg [2:0]   fill_piece;
    reg [6:0]   fill_dw;
    reg [10:0]  fill_left;
    reg [4:0]   fill_count;
    reg         fill_last;
    reg [15:0]  fill_mask;
    reg [15:0]  fill_end_bit;
    reg         fill_valid;
    reg         fill_bad;
    reg  [15:0] fill_below;
    reg         meta_pending;
    reg  [9:0]  meta_pending_address;
    reg         meta_keep_low;

    // match
    reg         match_commit;
    reg         match_pass;
    reg [5:0]   chunk_index;
    reg [31:0]  chunk_left;
    reg [31:0]  chunk_runs;
    reg [31:0]  take_mask [0:3];
    reg [6:0]   take_slot [0:3];
    reg [3:0]   take_late;
    reg [2:0]   take_count;
    reg [31:0]  candidate_take;
    wire [31:0] candidate_next;
    reg [31:0]  candidate_served;
    reg [6:0]   candidate_slot;
    reg         candidate_late;
    reg [5:0]   candidate_ones;
    reg [5:0]   candidate_ones_low;
    reg [5:0]   candidate_ones_high;
    reg [3:0]   run_count;
    reg [6:0]   run_slot;
    reg [10:0]  run_end;
    reg         run_late;
    reg [4:0]   segment_start;
    reg [1:0]   segment_take;
    reg [6:0]   first_slot;
    reg         first_found;
    reg         late_found;
    reg [6:0]   late_slot;
    reg         entry_matched_seen;
    reg         unreq_done;
    reg [10:0]  unreq_now;
    reg [10:0]  claims_now;
    reg [24:0]  piece_now;
    reg [31:0]  mismatch_expected;
    reg [31:0]  mismatch_actual;
    reg [7:0]   mismatch_index;
    reg         mismatch_none;
    reg         mismatch_multiple;
    reg         differ_dw0;
    reg [31:0]  claim_dw0;
    reg [31:0]  claim_dw1;
    wire [2:0]  claim_tc = claim_dw0[22:20];
    wire [2:0]  claim_attr = {claim_dw0[18], claim_dw0[13:12]};
    reg         differ_dw1;

    // retirement
    reg [6:0]   retire_entry;
    reg [10:0]  retire_sum;
    reg         retire_partial;
    reg [6:0]   retire_slot;
    reg         retire_take;
    reg  [15:0] open_group;
    integer     open_index;

    // build
    reg [7:0]   build_tag;
    reg [22:0]  build_dynamic;
    reg [9:0]   build_start;
    reg [10:0]  build_length;
    reg [1:0]   build_lead;
    reg [1:0]   build_trail;
    reg [2:0]   build_tc;
    reg [2:0]   build_attr;
    reg         build_late;
    reg  [9:0]  build_length_less;
    reg [10:0]  build_run_end;
    reg [6:0]   build_slot;
    reg [2:0]   build_piece;
    reg [6:0]   build_block;
    reg         build_mapped;
    reg [6:0]   build_address;
    reg [7:0]   build_present;
    reg [7:0]   build_split;
    reg [7:0]   build_split_after;
    reg [15:0]  build_fill_end;
    reg         build_fill_here;
    reg [2:0]   build_end_part;
    reg [3:0]   build_end_dw;
    reg [2:0]   build_status;
    reg [15:0]  build_completer;
    reg [15:0]  build_posted;
    reg [15:0]  build_posted_low;
    reg [15:0]  build_posted_high;
    reg         build_low_ok;
    reg         build_high_ok;
    reg         build_ends_below;
    reg         build_bad;
    reg [10:0]  build_end;
    reg         build_finishing;
    reg [7:0]   build_count;
    reg [11:0]  build_remaining;
    reg [1:0]   build_word;
    reg [7:0]   build_issued;
    reg         data_valid_1;
    reg         data_valid_2;
    reg         data_last_1;
    reg         data_last_2;
    reg         data_valid_3;
    reg         data_last_3;
    reg         data_valid_4;
    reg         data_last_4;

    wire        build_drain = build_dynamic[22];
    wire [2:0]  build_run = build_dynamic[13:11];
    wire [10:0] build_next = build_dynamic[10:0];

    //------------------------------------------------------------------
    // Content matches over the slots
    //------------------------------------------------------------------

    // A short key picks the candidates, and the full address is checked from
    // the slot fields afterwards. Pairing checks every waiting read in age
    // order, which is short because completions mostly come in order.
    // The key is copied for the compares, which sit with the slot keys. The
    // chunk stands for two cycles before its mask is taken.
    reg  [5:0]  chunk_key;

    always @(posedge core_clk)
        chunk_key <= chunk_base[15:10];

    wire [7:0]  lc_tag = lc_header[15:8];
    wire [127:0] key_hits;

    genvar slot;
    generate
        for (slot = 0; slot < 128; slot = slot + 1) begin : cam
            assign key_hits[slot] = slot_keys[6*slot +: 6] == chunk_key;
        end
    endgenerate

    // The mask is loaded in PAIR_MASK and MATCH_MASK and loses its pick in
    // PAIR_READ and MATCH_READ, on strobes set on the way in.
    always @(posedge core_clk) begin
        if (pick_load)
            pick_mask <= pick_match ? slot_live & key_hits & (pick_pass ? slot_retired : ~slot_retired & slot_busy) :
                                      slot_live & ~slot_cpl_done;
        else if (pick_drop)
            pick_mask <= pick_mask & ~pick_bit;

        if (pick_fresh)
            pick_age <= 2'd0;
        else if (pick_age != 2'd3)
            pick_age <= pick_age + 2'd1;
    end

    // slot flags and keys
    integer flag_index;

    always @(posedge core_clk) begin
        for (flag_index = 0; flag_index < 128; flag_index = flag_index + 1)
            flag_hit[flag_index] <= flag_write && flag_slot == flag_index[6:0];
        // A write still in the first register when run drops is dropped
        // here, so it never lands after the clear.
        if (clear_flags[0])
            flag_hit[63:0] <= 64'd0;
        if (clear_flags[1])
            flag_hit[127:64] <= 64'd0;
        flag_mask_1 <= flag_mask;
        flag_value_1 <= flag_value;
        flag_key_1 <= flag_key;

        for (flag_index = 0; flag_index < 128; flag_index = flag_index + 1) begin
            if (flag_hit[flag_index]) begin
                if (flag_mask_1[FLAG_LIVE]) begin
                    slot_live[flag_index] <= flag_value_1[FLAG_LIVE];
                    slot_keys[6*flag_index +: 6] <= flag_key_1;
                end
                if (flag_mask_1[FLAG_RETIRED])
                    slot_retired[flag_index] <= flag_value_1[FLAG_RETIRED];
                if (flag_mask_1[FLAG_CPL_DONE])
                    slot_cpl_done[flag_index] <= flag_value_1[FLAG_CPL_DONE];
                if (flag_mask_1[FLAG_MATCHED])
                    slot_matched[flag_index] <= flag_value_1[FLAG_MATCHED];
                if (flag_mask_1[FLAG_BUSY])
                    slot_busy[flag_index] <= flag_value_1[FLAG_BUSY];
            end
        end
        // At a gap every live slot counts as having its completions in. No
        // flag write is in flight, because an operation starts four idle
        // cycles after the last one.
        if (state == CLOSE)
            slot_cpl_done <= slot_cpl_done | (slot_live & ~(load_active ? slot_loading : 128'd0));
        if (state == LOAD_DECODE && !load_active)
            slot_loading <= 128'd0;
        else
            for (flag_index = 0; flag_index < 128; flag_index = flag_index + 1)
                if (flag_hit[flag_index] && flag_mask_1[FLAG_LIVE] && flag_value_1[FLAG_LIVE])
                    slot_loading[flag_index] <= 1'b1;
        if (clear_flags[0] || state == FLUSH) begin
            slot_live[63:0] <= 64'd0;
            slot_busy[63:0] <= 64'd0;
            slot_matched[63:0] <= 64'd0;
        end
        if (clear_flags[1] || state == FLUSH) begin
            slot_live[127:64] <= 64'd0;
            slot_busy[127:64] <= 64'd0;
            slot_matched[127:64] <= 64'd0;
        end
        if (clear_flags[2]) begin
            slot_retired[63:0] <= 64'd0;
            slot_cpl_done[63:0] <= 64'd0;
        end
        if (clear_flags[3]) begin
            slot_retired[127:64] <= 64'd0;
            slot_cpl_done[127:64] <= 64'd0;
        end
    end

    //------------------------------------------------------------------
    // Request decode
    //------------------------------------------------------------------

    wire [9:0]  rl_length_field = rl_header[105:96];
    wire [10:0] rl_length = rl_length_field == 10'd0 ? 11'd1024 : {1'b0, rl_length_field};
    wire [61:0] rl_start = rl_header[125] ? {rl_header[63:32], rl_header[31:2]} :
                                            {32'd0, rl_header[63:34]};
    wire [10:0] rl_end = rl_start[10:0] + rl_length - 11'd1;
    wire [1:0]  rl_lead = lead_bytes(rl_header[67:64]);
    wire [1:0]  rl_trail = rl_length == 11'd1 ? trail_bytes(rl_header[67:64]) :
                                                trail_bytes(rl_header[71:68]);

    wire [127:0] slot_open = slot_live & ~slot_retired;

    wire [12:0] lc_byte_count = lc_header[43:32] == 12'd0 ? 13'd4096 : {1'b0, lc_header[43:32]};
    wire [2:0]  lc_cpl_status = lc_header[47:45];
    wire [15:0] lc_completer = lc_header[63:48];
    wire [15:0] lc_req = lc_header[31:16];
    wire [10:0] lc_length = lc_header[73:64] == 10'd0 ? 11'd1024 : {1'b0, lc_header[73:64]};

    //------------------------------------------------------------------
    // Match arithmetic
    //------------------------------------------------------------------

    // 32-DW chunk of the 4 KB page
    wire [4:0]  chunk_quarter = chunk_base[9:5];
    reg  [4:0]  chunk_lo;
    reg  [4:0]  chunk_hi;
    reg         chunk_last;
    reg         run_full;

    reg         candidate_high;
    reg  [31:0] candidate_span;
    wire [31:0] cover_mask = cover_none ? 32'd0 : span32(cover_lo, cover_hi);

    // segments in address order from the takes of one chunk
    wire [4:0]  segment_first = first_set32(chunk_runs);
    wire [31:0] segment_bits = take_mask[segment_take] & chunk_runs;
    wire [31:0] segment_from = 32'hFFFF_FFFF << segment_start;
    wire [31:0] segment_gaps = ~segment_bits & segment_from;
    reg  [31:0] found_gaps;
    wire [5:0]  segment_stop = |found_gaps ? {1'b0, first_set32(found_gaps)} : 6'd32;
    reg  [5:0]  found_stop;
    wire [31:0] segment_used = segment_from & ~(found_stop[5] ? 32'd0 : 32'hFFFF_FFFF << found_stop[4:0]);
    wire [10:0] segment_offset_start = chunk_base[10:0] + {6'd0, segment_start} - emu_start[10:0];
    wire [10:0] segment_offset_end = chunk_base[10:0] + {5'd0, found_stop} - emu_start[10:0];

    // one segment, registered
    reg  [31:0] found_used;
    reg  [10:0] found_start;
    reg  [10:0] found_end;
    reg         found_late;
    reg  [6:0]  found_slot;
    reg         found_more;
    reg         segment_joins;

    //------------------------------------------------------------------
    // Build arithmetic
    //------------------------------------------------------------------

    wire [9:0]  build_address_next = build_start + build_next[9:0];
    wire [2:0]  build_part = build_address[6:4];
    wire [7:0]  build_piece_left = 8'd128 - {1'b0, build_address[6:0]};
    reg  [7:0]  build_split_from;
    wire [2:0]  build_split_part = first_set8(build_split_from);
    wire [7:0]  build_split_left = |build_split_from ?
                                   {1'b0, build_split_part, 4'd0} + 8'd16 - {1'b0, build_address[6:0]} :
                                   build_piece_left;
    wire [7:0]  build_mps = mps == 2'd0 ? 8'd32 : mps == 2'd1 ? 8'd64 : 8'd128;
    wire [7:0]  build_mps_left = build_mps - {4'd0, build_address[3:0]};
    wire [15:0] gate_low = posted_issued - meta_hold_low;
    wire [15:0] gate_high = posted_issued - meta_hold_high;
    wire        build_gate = build_ends_below ? build_high_ok : build_low_ok;
    reg         build_ready;
    reg  [11:0] build_total;

    reg  [7:0]  build_split_room;
    reg  [10:0] end_early;
    reg  [10:0] end_late;
    reg  [10:0] end_read;
    reg  [10:0] end_run;
    reg  [10:0] end_piece;
    reg  [10:0] end_split;
    reg  [10:0] end_mps;
    wire [10:0] end_a = end_read < end_run ? end_read : end_run;
    wire [10:0] end_b = end_piece < end_split ? end_piece : end_split;
    wire [10:0] end_c = end_early < end_late ? end_early : end_late;
    reg  [10:0] end_inner;

    wire [31:0] build_dw0 = build_bad ?
        {3'b000, 5'b01010, 1'b0, build_tc, 1'b0, build_attr[2], 4'b0000, build_attr[1:0], 2'b00, 10'd0} :
        {3'b010, 5'b01010, 1'b0, build_tc, 1'b0, build_attr[2], 4'b0000, build_attr[1:0], 2'b00,
         2'b00, build_count};
    wire [31:0] build_dw1 = {build_completer, build_bad ? build_status : 3'b000, 1'b0, build_remaining};
    wire [6:0]  build_lower = build_next == 11'd0 ? {build_address[4:0], build_lead} : {build_address[4:0], 2'b00};
    wire [31:0] build_dw2 = {endpoint_req, build_tag, 1'b0, build_lower};

    wire [31:0] ur_dw0 = {3'b000, 5'b01010, 1'b0, emu_tc, 1'b0, emu_attr[2], 4'b0000, emu_attr[1:0], 2'b00, 10'd0};
    wire [31:0] ur_dw1 = {last_completer, 3'b001, 1'b0, emu_total[11:0]};
    wire [31:0] ur_dw2 = {emu_req, emu_tag, 1'b0, emu_start[4:0], emu_lead};

    //------------------------------------------------------------------
    // READ_PARTIAL timers
    //------------------------------------------------------------------

    // Every matched read with unrequested DWs has a timer of its own, kept
    // as the time of its start or last restart in a table by entry. A time
    // base counts emu_clk cycles while the log is not full, and a cursor
    // walks the ring from the oldest slot. At each candidate it starts the
    // entry's timer once the rule 7 stamp has passed, or tests it against
    // the time base as it stood when the round began, so of two timers that
    // expire in one round the older read goes first. A build restarts the
    // timer of its entry. An expiry holds the cursor until the sequencer
    // takes it, and the next round starts at the oldest slot.
    localparam [2:0] CURSOR_SCAN = 3'd0, CURSOR_ENTRY = 3'd1, CURSOR_LOOK = 3'd2, CURSOR_AGE = 3'd3,
                     CURSOR_DECIDE = 3'd4, CURSOR_STAMP = 3'd5, CURSOR_FIRE = 3'd6;

    reg  [127:0] partial_candidates;
    reg  [6:0]  partial_slot;
    reg  [15:0] partial_group;
    reg  [3:0]  partial_high;
    integer     partial_index;
    reg         partial_hit;
    reg  [1:0]  partial_phase;
    wire        partial_step = partial_phase == 2'd2;
    reg  [2:0]  cursor;
    reg  [31:0] partial_clock;
    reg  [31:0] round_clock;
    reg  [6:0]  partial_entry;
    reg  [31:0] since_read;
    reg         started_read;
    reg  [31:0] partial_elapsed;
    reg         partial_expired;
    reg         partial_fire;
    reg         restart_seen;
    reg         partial_kept;
    reg         partial_still;

    (* ram_style = "distributed" *)
    reg  [31:0] since_table [0:127];
    (* ram_style = "distributed" *)
    reg         started_table [0:127];

    // restarts from the sequencer, a cycle after BUILD_UPDATE
    reg         restart_valid;
    reg  [6:0]  restart_entry;
    reg         start_write;
    reg  [6:0]  start_entry;

    // the stamp of the cursor's slot, from the slot fields in an idle cycle
    reg  [47:0] partial_stamp;
    reg         stamp_valid;
    reg         stamp_valid_1;
    reg  [1:0]  stamp_fetched;
    reg  [6:0]  stamp_slot_1;
    reg  [6:0]  stamp_slot_2;
    reg  [47:0] partial_difference;

    wire stamp_fetch = state == IDLE && cursor == CURSOR_STAMP && !stamp_valid;
    assign static_address = stamp_fetch ? partial_slot : slot_index;

    wire [6:0]  partial_next = partial_slot + 7'd1;

    always @(posedge core_clk)
        partial_still <= partial_slot == slot_index && partial_group[slot_index[6:3]];

    always @(posedge core_clk) begin
        partial_candidates <= slot_live & slot_matched & slot_busy & ~slot_retired;
        for (partial_index = 0; partial_index < 16; partial_index = partial_index + 1)
            partial_group[partial_index] <= partial_candidates[{partial_index[3:0], partial_slot[2:0]}];
        partial_high <= partial_slot[6:3];
        partial_hit <= partial_group[partial_high] && partial_phase == 2'd1;

        if (clear_partial)
            partial_clock <= 32'd0;
        else if (!freeze)
            partial_clock <= partial_clock + {30'd0, emu_ticks};

        partial_entry <= partial_slot;
        since_read <= since_table[partial_entry];
        started_read <= started_table[partial_entry];
        partial_elapsed <= round_clock - since_read;
        // registered, so CURSOR_DECIDE sees no carry chain
        partial_expired <= !timeout[31] && !partial_elapsed[31] && partial_elapsed >= timeout;

        stamp_fetched <= {stamp_fetched[0], stamp_fetch};
        stamp_slot_1 <= partial_slot;
        stamp_slot_2 <= stamp_slot_1;
        if (clear_partial || cursor != CURSOR_STAMP) begin
            stamp_valid <= 1'b0;
        end else if (stamp_fetched[1] && stamp_slot_2 == partial_slot) begin
            stamp_valid <= 1'b1;
            partial_stamp <= read_stamp;
        end
        stamp_valid_1 <= stamp_valid;
        partial_difference <= down_done_stamp - partial_stamp;

        restart_valid <= state == BUILD_UPDATE && !build_late && !clear_partial;
        restart_entry <= entry_index;
        // a start waits while a restart takes the table's write port
        if (!restart_valid || clear_partial)
            start_write <= 1'b0;
        if (cursor == CURSOR_SCAN)
            restart_seen <= 1'b0;
        else if (restart_valid && restart_entry == partial_entry)
            restart_seen <= 1'b1;

        // The lookup of a slot's candidate flag takes two cycles, so the
        // scan steps every third. A step onto the oldest slot begins a round.
        partial_phase <= clear_partial || partial_step || cursor != CURSOR_SCAN ? 2'd0 : partial_phase + 2'd1;
        case (cursor)
            CURSOR_SCAN: if (partial_step) begin
                if (partial_hit) begin
                    cursor <= CURSOR_ENTRY;
                end else begin
                    partial_slot <= partial_next;
                    if (partial_next == slot_pointer)
                        round_clock <= partial_clock;
                end
            end
            CURSOR_ENTRY: cursor <= CURSOR_LOOK;
            CURSOR_LOOK:  cursor <= CURSOR_AGE;
            CURSOR_AGE:   cursor <= CURSOR_DECIDE;
            CURSOR_DECIDE: begin
                if (!started_read) begin
                    cursor <= CURSOR_STAMP;
                end else if (partial_expired && !restart_seen) begin
                    partial_fire <= 1'b1;
                    cursor <= CURSOR_FIRE;
                end else begin
                    partial_slot <= partial_next;
                    if (partial_next == slot_pointer)
                        round_clock <= partial_clock;
                    cursor <= CURSOR_SCAN;
                end
            end
            CURSOR_STAMP: if (stamp_valid && stamp_valid_1) begin
                start_write <= !partial_difference[47] && partial_difference != 48'd0;
                start_entry <= partial_entry;
                partial_slot <= partial_next;
                if (partial_next == slot_pointer)
                    round_clock <= partial_clock;
                cursor <= CURSOR_SCAN;
            end
            // The slot stands until the sequencer is back in IDLE, because
            // PARTIAL_CHECK tests it again. A restart of the entry before
            // the sequencer takes the expiry cancels it.
            default: begin
                if (state == PARTIAL_SELECT)
                    partial_fire <= 1'b0;
                if (restart_seen || (!partial_fire && state == IDLE)) begin
                    partial_fire <= 1'b0;
                    partial_slot <= slot_pointer;
                    round_clock <= partial_clock;
                    cursor <= CURSOR_SCAN;
                end
            end
        endcase

        if (clear_partial) begin
            cursor <= CURSOR_SCAN;
            partial_fire <= 1'b0;
            partial_slot <= slot_pointer;
            round_clock <= 32'd0;
        end
    end

    always @(posedge core_clk) begin
        if (restart_valid)
            since_table[restart_entry] <= partial_clock;
        else if (start_write)
            since_table[start_entry] <= partial_clock;
    end

    // A load clears the start flag of its entry. A start that meets a load
    // is dropped and made again in the next round.
    always @(posedge core_clk) begin
        if (state == LOAD_PIECE && load_first)
            started_table[load_entry] <= 1'b0;
        else if (start_write && !restart_valid)
            started_table[start_entry] <= 1'b1;
    end

    // A captured completion waits while the read it answers is still on the
    // rl port. The read was captured first, but the sequencer may reach the
    // completion before the load.
    wire lc_behind_load = rl_valid && rl_header[95:80] == lc_req && rl_header[79:72] == lc_tag;

    // The completion queue's room is taken through a register, because it
    // comes through the emulator link's reset and down status. Apart from a
    // link reset, which can cut a TLP at any time anyway, only our own writes
    // lower it, and the next TLP starts well after the last one ends.
    reg  completion_room;

    always @(posedge core_clk)
        completion_room <= txc_room;

    reg  hold_fire;
    wire ur_request = header_ready && (!emu_read || hold_fire);
    // a full claim ring, holes included, keeps the read waiting in its queue
    wire age_full = age_tail - age_head == 10'd1023;
    wire match_request = header_ready && emu_read && (!held || retry) && !age_full;
    reg  idle_waited;
    reg  load_room;
    reg  idle_waited_2;
    // A completion that found too few free blocks waits until the pool
    // grows, and the reclaim scan rests after a round without a free block
    // until something that can free one happens.
    reg  lc_blocked;
    reg  reclaim_armed;
    reg  [6:0] reclaim_misses;

    reg  idle_settled;
    reg  request_expire;
    reg  request_ur;
    reg  request_lc;
    reg  request_load;
    reg  request_match;
    reg  request_tag_busy;
    reg  request_build;
    reg  request_reclaim;
    reg  pool_low;
    reg  request_close;

    always @(posedge core_clk) begin
        idle_waited <= state == IDLE && !clear_sequencer;
        idle_waited_2 <= state == IDLE && idle_waited && !clear_sequencer;
        idle_settled <= state == IDLE && idle_waited_2 && !clear_sequencer;
        // A slot is loaded again only once no claim of its last read waits
        // to be built, because claims name slots.
        load_room <= slot_claims[rl_entry] == 11'd0;
        request_expire <= expire_waiting;
        request_ur <= ur_request;
        request_lc <= lc_valid && lc_first && !lc_behind_load && !lc_blocked;
        pair_cache_hit <= pair_cache_valid && pair_cache_key == {lc_req, lc_tag};
        request_load <= rl_valid && load_room && !load_cancel;
        rl_waiting <= rl_valid && !load_cancel && !load_room;
        request_match <= match_request;
        request_tag_busy <= emu_tag_busy;
        request_build <= age_count != 9'd0;
        request_reclaim <= pool_count != 5'd16 && reclaim_armed;
        pool_low <= pool_count < 5'd4;
        request_close <= reads_close && |(slot_live & ~slot_cpl_done & ~slot_retired &
                                          ~(load_active ? slot_loading : 128'd0));
    end

    assign turn_requests = {request_reclaim && pool_low, request_build && completion_room, request_match,
                            request_load, request_lc};

    // The choice is registered. It stands for several idle cycles before an
    // operation starts, and each branch checks its own request again.
    reg  [2:0]  turn_pick;
    reg  [2:0]  turn_next;
    reg         turn_taken;
    reg         reclaim_spare;

    always @(posedge core_clk) begin
        turn_pick <= turn_found ? turn_chosen : 3'd7;
        turn_next <= turn_chosen == 3'd4 ? 3'd0 : turn_chosen + 3'd1;
        turn_taken <= turn_found;
        reclaim_spare <= request_reclaim && !turn_requests[3] && !turn_requests[2] && !turn_requests[1] &&
                        !turn_requests[0];
    end

    assign rl_ready = state == LOAD_END || cancel_pulse;
    assign lc_ready = (state == PAIR_CHECK && lc_valid) || state == PAIR_DROP ||
                      (state == PAIR_DATA) || (state == IDLE && idle_settled && lc_valid && !lc_first);

    //------------------------------------------------------------------
    // Table writes
    //------------------------------------------------------------------

    reg         slot_write;
    reg         owned_write;
    reg [6:0]   owned_write_address;
    reg         owned_write_data;
    reg         pooled_write;
    reg [6:0]   pooled_write_address;
    reg         pooled_write_data;
    reg         valid_write;
    reg [7:0]   valid_write_address;
    reg         valid_write_data;
    reg         unreq_write;
    reg [6:0]   unreq_write_address;
    reg [10:0]  unreq_write_data;
    reg         claims_write;
    reg [6:0]   claims_write_address;
    reg [10:0]  claims_write_data;
    reg         filled_write;
    reg [6:0]   filled_write_address;
    reg [3:0]   filled_write_data;
    wire [3:0]  filled_now = slot_filled[pair_slot];
    reg         present_write;
    reg [6:0]   present_write_address;
    reg [7:0]   present_write_data;
    reg         split_write;
    reg [7:0]   split_write_data;
    reg         info_write;
    reg [25:0]  info_write_data;
    reg         status_write;
    reg [2:0]   status_write_data;
    reg         entry_write;
    reg [6:0]   entry_write_address;
    reg [21:0]  entry_write_data;
    reg         dynamic_write;
    reg [7:0]   dynamic_write_address;
    reg [22:0]  dynamic_write_data;
    reg         age_write;
    reg [9:0]   age_write_address;
    reg [8:0]   age_write_data;

    // the read's DWs in the piece being loaded
    wire        load_in_range = load_piece >= load_start[9:7] && load_piece <= load_end[9:7];
    wire [7:0]  load_piece_dws = load_start[9:7] == load_end[9:7] ? load_single_dws :
                                 load_piece == load_start[9:7] ? load_first_dws :
                                 load_piece == load_end[9:7] ? load_last_dws : 8'd128;

    wire [STATIC_BITS-1:0] load_static = {
        rl_header[79:72], load_lead, load_total, rl_header[95:80],
        rl_header[114], rl_header[109:108], rl_header[118:116], rl_header[127:120],
        rl_status, rl_seq, rl_stamp,
        load_base[15:10], load_end, load_start, load_base[61:16]};

    wire [10:0] pair_position = {1'b0, read_lo} + pair_offset;
    /* verilator lint_off UNUSEDSIGNAL */
    wire [10:0] check_position = {1'b0, read_lo} + pair_skip_dws;
    /* verilator lint_on UNUSEDSIGNAL */
    wire [12:0] pair_skip = read_total - lc_byte_count + {11'd0, read_lead};
    wire [12:0] pair_span = read_total + {11'd0, read_lead} + 13'd3;
    // Beats past the completion's length (an ECRC) are taken and dropped.
    // pair_in_read says whether the next beat lands in the read, a beat
    // ahead.
    reg         pair_in_read;
    // whether the beat after the next lands in the read
    reg         pair_more;
    wire [7:0]  fill_part_bit = 8'd1 << fill_dw[6:4];
    wire [4:0]  fill_room = 5'd16 - {1'b0, fill_dw[3:0]};
    wire [16:0] fill_above = 17'h1FFFF << ({1'b0, fill_dw[3:0]} + fill_count);

    // the first and last DW that a completion marks, as page offsets
    reg  [10:0] need_from;
    reg  [10:0] need_span_end;
    reg  [10:0] need_data_end;
    reg  [10:0] need_to;
    reg         need_failed;
    reg         need_no_data;
    reg  [3:0]  need_blocks;

    // a piece word with new counts, keeping its flags and block
    wire [24:0] piece_keep = piece_now;
    wire [10:0] pair_end_position = pair_start_position + pair_written;

    // DWs of the entry left after a retirement or a build, a state ahead
    reg  [10:0] entry_left;

    // the owner of the block under the reclaim scan
    reg         reclaim_owned;
    reg         reclaim_pooled;
    reg         reclaim_live;
    reg         reclaim_retired;
    reg         reclaim_filled;
    reg         reclaim_free;
    reg         reclaim_names;
    reg  [6:0]  reclaim_slot;
    reg         reclaim_idle;
    reg         reclaim_requested;
    reg  [2:0]  reclaim_piece;
    reg  [15:0] owner_live;
    reg  [15:0] owner_retired;
    reg  [15:0] owner_done;
    reg  [3:0]  owner_filled;
    integer     owner_index;

    always @(*) begin
        slot_write = state == LOAD_PIECE && load_first;

        owned_write = 1'b0;
        owned_write_address = map_block;
        owned_write_data = 1'b1;
        pooled_write = 1'b0;
        pooled_write_address = map_block;
        pooled_write_data = 1'b0;
        if (state == PAIR_MAP_TAKE && !map_valid) begin
            owned_write = 1'b1;
            pooled_write = 1'b1;
        end else if (state == RECLAIM_DECIDE && reclaim_free) begin
            owned_write = 1'b1;
            owned_write_address = block_index;
            owned_write_data = 1'b0;
            pooled_write = 1'b1;
            pooled_write_address = block_index;
            pooled_write_data = 1'b1;
        end else if (state == FLUSH) begin
            owned_write = 1'b1;
            owned_write_address = flush_index[6:0];
            owned_write_data = 1'b0;
            pooled_write = 1'b1;
            pooled_write_address = flush_index[6:0];
        end

        valid_write = 1'b0;
        valid_write_address = flush_index;
        valid_write_data = 1'b0;
        if (state == MATCH_FINISH) begin
            valid_write = 1'b1;
            valid_write_address = emu_tag;
            valid_write_data = 1'b1;
        end else if (state == BUILD_UPDATE && build_finishing) begin
            valid_write = 1'b1;
            valid_write_address = build_tag;
        end else if (state == FLUSH) begin
            valid_write = 1'b1;
        end

        unreq_write = 1'b0;
        unreq_write_address = slot_index;
        unreq_write_data = 11'd0;
        if (state == LOAD_PIECE && load_first) begin
            unreq_write = 1'b1;
            unreq_write_address = load_entry;
            unreq_write_data = load_length;
        end else if (state == MATCH_COUNT && match_commit && !candidate_late) begin
            unreq_write = 1'b1;
            unreq_write_data = unreq_now - {5'd0, candidate_ones};
        end else if (state == RETIRE_SLOT && retire_take) begin
            unreq_write = 1'b1;
        end

        claims_write = 1'b0;
        claims_write_address = candidate_slot;
        claims_write_data = claims_now + {5'd0, candidate_ones};
        if (state == MATCH_COUNT && match_commit) begin
            claims_write = 1'b1;
        end else if (state == BUILD_UPDATE) begin
            claims_write = 1'b1;
            claims_write_address = build_slot;
            claims_write_data = claims_now - {3'd0, build_count};
        end else if (state == FLUSH) begin
            claims_write = 1'b1;
            claims_write_address = flush_index[6:0];
            claims_write_data = 11'd0;
        end

        // pieces below the end of a stored completion can take no more data
        filled_write = 1'b0;
        filled_write_address = pair_slot;
        filled_write_data = pair_filled > filled_base ? pair_filled : filled_base;
        if (state == LOAD_PIECE && load_first) begin
            filled_write = 1'b1;
            filled_write_address = load_entry;
            filled_write_data = 4'd0;
        end else if (state == PAIR_DONE && pair_written != 11'd0) begin
            filled_write = 1'b1;
        end

        piece_write = 1'b0;
        piece_write_address = {pair_slot, pair_piece};
        piece_write_data = {11'd0, piece_now};
        if (state == LOAD_PIECE) begin
            piece_write = 1'b1;
            piece_write_address = {load_entry, load_piece};
            piece_write_data = {11'd0, 2'b00, 7'd0, load_in_range ? load_piece_dws : 8'd0, 8'd0};
        end else if (state == PAIR_MAP_TAKE && !map_valid) begin
            piece_write = 1'b1;
            piece_write_data = {11'd0, map_lost, 1'b1, map_block, map_word};
        end else if (state == MATCH_COUNT && match_commit) begin
            piece_write = 1'b1;
            piece_write_address = {candidate_slot, chunk_quarter[4:2]};
            piece_write_data = {11'd0, piece_keep[24:16],
                                candidate_late ? piece_keep[15:8] : piece_keep[15:8] - {2'd0, candidate_ones},
                                piece_keep[7:0] + {2'd0, candidate_ones}};
        end else if (state == BUILD_UPDATE) begin
            piece_write = 1'b1;
            piece_write_address = {build_slot, build_piece};
            piece_write_data = {11'd0, piece_keep[24:8], piece_keep[7:0] - build_count};
        end else if (state == RECLAIM_DECIDE && reclaim_free && reclaim_owned && reclaim_names) begin
            // the data is gone, so no late read may claim the piece's DWs
            piece_write = 1'b1;
            piece_write_address = {info_slot, info_piece};
            piece_write_data = {11'd0, 1'b1, 1'b0, piece_keep[22:0]};
        end

        present_write = 1'b0;
        present_write_address = block_index;
        present_write_data = 8'd0;
        split_write = 1'b0;
        split_write_data = 8'd0;
        info_write = 1'b0;
        info_write_data = {pair_piece, pair_slot, pair_completer};
        status_write = 1'b0;
        status_write_data = 3'd0;
        if (state == PAIR_MAP_TAKE && !map_valid) begin
            present_write = 1'b1;
            present_write_address = map_block;
            split_write = 1'b1;
            info_write = 1'b1;
            info_write_data = {pair_piece, pair_slot, 16'd0};
            status_write = 1'b1;
        end else if (state == PAIR_DATA && lc_valid && pair_in_read) begin
            info_write = 1'b1;
        end else if (state == PAIR_FILL_WRITE) begin
            present_write = 1'b1;
            present_write_data = block_present_read | fill_part_bit;
            split_write = fill_last && !fill_bad;
            split_write_data = block_split_read | fill_part_bit;
            info_write = fill_bad;
            info_write_data = {fill_piece, pair_slot, pair_completer};
            status_write = fill_bad;
            status_write_data = pair_status;
        end

        entry_write = 1'b0;
        entry_write_address = entry_index;
        entry_write_data = {entry_keep, 11'd0};
        if (state == LOAD_PIECE && load_first) begin
            entry_write = 1'b1;
            entry_write_address = load_entry;
            entry_write_data = {11'd0, load_length};
        end else if (state == RETIRE_COUNT) begin
            entry_write = 1'b1;
            entry_write_data = {entry_keep, entry_left};
        end else if (state == BUILD_UPDATE && !build_late) begin
            entry_write = 1'b1;
            entry_write_data = {entry_keep, entry_left};
        end else if (state == MATCH_COUNT && match_commit && !candidate_late) begin
            entry_write = 1'b1;
            entry_write_data = {1'b1, entry_read[20:0]};
        end

        dynamic_write = 1'b0;
        dynamic_write_address = build_tag;
        dynamic_write_data = 23'd0;
        if (state == MATCH_FINISH) begin
            dynamic_write = 1'b1;
            dynamic_write_address = emu_tag;
        end else if (state == BUILD_UPDATE) begin
            dynamic_write = 1'b1;
            if (build_end == build_run_end)
                dynamic_write_data = {build_drain | build_bad, 8'd0, build_run + 3'd1, build_end};
            else
                dynamic_write_data = {build_drain | build_bad, 8'd0, build_run, build_end};
        end

        age_write = 1'b0;
        age_write_address = age_scan;
        age_write_data = {1'b1, build_tag};
        if (state == MATCH_FINISH) begin
            age_write = 1'b1;
            age_write_address = age_tail;
            age_write_data = {1'b0, emu_tag};
        end else if (state == BUILD_UPDATE && build_finishing) begin
            age_write = 1'b1;
        end

        served_write = 1'b0;
        served_write_address = {load_entry, load_piece, load_step};
        served_write_data = 32'd0;
        if (state == LOAD_CLEAR) begin
            served_write = 1'b1;
        end else if (state == MATCH_TAKE && match_commit) begin
            served_write = 1'b1;
            served_write_address = {candidate_slot, chunk_quarter};
            served_write_data = candidate_served | candidate_take;
        end

        ert_write = state == MATCH_FINISH;
        ert_write_address = emu_tag;
        ert_write_data = {emu_attr, emu_tc, emu_trail, emu_lead, emu_length_less[9:0], emu_start[9:0]};

        run_write = state == MATCH_RUN && match_commit && (segment_joins || !run_full);
        run_write_address = {emu_tag, segment_joins ? run_count[2:0] - 3'd1 : run_count[2:0]};
        run_write_data = {found_late, found_slot, found_end[9:0] - 10'd1};

        // A completion that starts above an end already in the part keeps
        // the part's low count. Counts never fall in store order, so taking
        // the newest count for every other DW can only delay a completion.
        // The write follows PAIR_FILL_WRITE by a cycle, while the part's old
        // word still stands on the RAM's output.
        meta_write = meta_pending;
        meta_write_address = meta_pending_address;
        meta_write_data = {3'd0, fill_bad || (fill_valid && meta_hold_bad), pair_posted,
                           meta_keep_low ? meta_hold_low : pair_posted};

        store_write = state == PAIR_DATA && lc_valid && pair_in_read;
        store_write_address = {pair_block, pair_dw};

        // a failed completion marks no stored DW, so DWs of an earlier
        // completion in its first part stay as they were
        fill_write = 1'b0;
        fill_write_address = {fill_block, fill_dw[6:4]};
        fill_write_data = {2'b00, (fill_valid ? fill_hold_end : 16'd0) | fill_end_bit,
                           2'b00, (fill_valid ? fill_hold_stored : 16'd0) | fill_mask};
        if (state == PAIR_FILL_WRITE) begin
            fill_write = 1'b1;
        end
    end

    // slot fields behind their output registers, four blocks of 36 bits
    wire [143:0] far_in = {29'd0, load_static[186:72]};
    // the pad bits are left unused
    /* verilator lint_off UNUSEDSIGNAL */
    wire [143:0] far_out;
    /* verilator lint_on UNUSEDSIGNAL */
    genvar far_part;

    generate
        for (far_part = 0; far_part < 4; far_part = far_part + 1) begin : slot_far
            replay_reads_block #(.WIDTH(36)) ram (
                .clk           (core_clk),
                .write         (slot_write),
                .write_address ({2'd0, load_entry, 5'd0}),
                .write_data    (far_in[36*far_part +: 36]),
                .read_address  ({2'd0, static_address, 5'd0}),
                .read_data     (far_out[36*far_part +: 36])
            );
        end
    endgenerate

    assign far_read = far_out[114:0];

    // distributed tables
    // The claims of the slot under a match or a build are read from a
    // register of their own, so that no state decode reaches the LUT RAM's
    // address. The slot stands for several states before the read is used,
    // and the last write to it lies further back.
    reg  [6:0]  claims_slot;
    reg  [10:0] claims_fetch;

    always @(posedge core_clk)
        claims_fetch <= slot_claims[claims_slot];

    always @(posedge core_clk) begin
        if (slot_write)
            slot_near[load_entry] <= load_static[71:0];
        if (unreq_write)
            slot_unreq[unreq_write_address] <= unreq_write_data;
        if (claims_write)
            slot_claims[claims_write_address] <= claims_write_data;
        if (filled_write)
            slot_filled[filled_write_address] <= filled_write_data;
    end

    always @(posedge core_clk) begin
        if (present_write)
            block_present[present_write_address] <= present_write_data;
        if (split_write)
            block_split[present_write_address] <= split_write_data;
        if (status_write)
            block_status[present_write_address] <= status_write_data;
        if (owned_write)
            block_owned[owned_write_address] <= owned_write_data;
        if (pooled_write)
            block_pooled[pooled_write_address] <= pooled_write_data;
    end

    always @(posedge core_clk) begin
        if (valid_write)
            ert_valid[valid_write_address] <= valid_write_data;
    end

    assign emu_tag_busy = ert_valid[emu_tag];

    replay_reads_ram #(.WIDTH(26), .ADDR_BITS(7), .OUTPUT_REGISTER(2)) block_info_ram (
        .clk           (core_clk),
        .write         (info_write),
        .write_address (present_write_address),
        .write_data    (info_write_data),
        .read_address  (block_index),
        .read_data     (block_info_hold)
    );

    replay_reads_ram #(.WIDTH(22), .ADDR_BITS(7)) entry_ram (
        .clk           (core_clk),
        .write         (entry_write),
        .write_address (entry_write_address),
        .write_data    (entry_write_data),
        .read_address  (entry_index),
        .read_data     (entry_fetch)
    );

    // Table word of the tag being built, read through the block's output
    // register. BUILD_PICK sets the tag, and BUILD_RUN takes the word.
    wire [22:0] dynamic_fetch;

    replay_reads_ram #(.WIDTH(23), .ADDR_BITS(8), .OUTPUT_REGISTER(2)) dynamic_ram (
        .clk           (core_clk),
        .write         (dynamic_write),
        .write_address (dynamic_write_address),
        .write_data    (dynamic_write_data),
        .read_address  (build_tag),
        .read_data     (dynamic_fetch)
    );

    // Tags in the order of their claims, with a done bit. A read answered
    // while an older one still waits leaves a hole, which the head steps
    // over once it gets there.
    wire [17:0] age_fetch;

    replay_reads_ram #(.WIDTH(18), .ADDR_BITS(10), .OUTPUT_REGISTER(1)) age_ram (
        .clk           (core_clk),
        .write         (age_write),
        .write_address (age_write_address),
        .write_data    ({9'd0, age_write_data}),
        .read_address  (age_scan),
        .read_data     (age_fetch)
    );

    // Block RAM outputs that feed logic pass a fabric register first,
    // because the RAM's clock to output takes most of a cycle. The served
    // words, the piece words and the claim order pass the output register
    // of their own blocks instead.
    wire [7:0]  age_front = age_fetch[7:0];
    wire        age_front_done = age_fetch[8];
    wire [31:0] served_hold = served_read_data;

    assign candidate_next = chunk_left & candidate_span & {32{candidate_high}} & ~served_hold;

    // fields that are carried but not needed here
    /* verilator lint_off UNUSEDSIGNAL */
    wire unused = &{rl_header[119], rl_header[115], rl_header[113:110], rl_header[107:106],
                    rl_header[1:0], lc_header[95], lc_header[93:74], lc_header[44], lc_header[7:2],
                    lc_seq, lc_status, age_fetch[17:9], meta_hold[35:33], compare_mask[1], emu_dw3[1:0],
                    gate_low[14:0], gate_high[14:0], pair_skip[1:0], pair_span[1:0], emu_length_less[10],
                    rx_total[12], piece_hold[35:25], rl_end[10], build_dynamic[21:14], load_base[9:0],
                    need_to[6:0], pair_end_position[6:0],
                    fill_hold[17:16], fill_hold[35:34], fill_above[16]};
    /* verilator lint_on UNUSEDSIGNAL */

    //------------------------------------------------------------------
    // Sequencer
    //------------------------------------------------------------------

    always @(posedge core_clk) begin
        unpaired <= 1'b0;
        cancel_pulse <= 1'b0;
        flag_write <= 1'b0;
        meta_pending <= 1'b0;
        read_matched_valid <= 1'b0;
        read_retired_valid <= 1'b0;
        count_built <= 1'b0;
        answer_pop <= 1'b0;
        loaded_pulse <= 1'b0;
        pick_load <= 1'b0;
        pick_drop <= 1'b0;
        pick_fresh <= 1'b0;
        txc_valid <= 1'b0;
        txc_last <= 1'b0;
        data_valid_1 <= 1'b0;
        data_last_1 <= 1'b0;
        data_valid_2 <= data_valid_1;
        data_last_2 <= data_last_1;
        data_valid_3 <= data_valid_2;
        data_last_3 <= data_last_2;
        data_valid_4 <= data_valid_3;
        data_last_4 <= data_last_3;
        if (log_valid && log_ready)
            log_valid <= 1'b0;
        slot_waited <= (state == PAIR_WAIT || state == MATCH_WAIT ||
                        state == MATCH_COMPARE_WAIT || state == MATCH_LATE_WAIT ||
                        state == RETIRE_LOG_WAIT) && !slot_waited;

        if (data_valid_4) begin
            txc_valid <= 1'b1;
            txc_data <= store_read_data;
            txc_last <= data_last_4;
        end

        if (read_expire_valid)
            expire_tail <= expire_tail + 4'd1;
        if (segment_flush)
            flush_pending <= 1'b1;
        if (clear_sequencer || !rl_valid) begin
            load_cancel <= 1'b0;
            cancel_sent <= 1'b0;
        end else if (read_expire_valid && read_expire_entry == rl_entry) begin
            load_cancel <= 1'b1;
        end

        hold_fire <= header_ready && held && !loaded_pulse && !answer_pop && hold_timer >= timeout;
        if (!header_ready || !held || loaded_pulse)
            hold_timer <= 32'd0;
        else if (!freeze && !hold_fire)
            hold_timer <= hold_timer + {30'd0, emu_ticks};
        if (loaded_pulse)
            retry <= 1'b1;

        case (state)
            // Requests pass up to three registers, so an operation starts on
            // the fourth idle cycle, when they have seen the tables it left.
            IDLE: if (idle_settled) begin
                if (flush_pending) begin
                    flush_index <= 8'd0;
                    state <= FLUSH;
                end else if (request_expire) begin
                    state <= EXPIRE_SELECT;
                end else if (load_cancel && !cancel_sent && !expire_waiting && report_room) begin
                    // A read that expires before it loads leaves the port
                    // unloaded, and its retirement is reported here.
                    load_active <= 1'b0;
                    cancel_sent <= 1'b1;
                    cancel_pulse <= 1'b1;
                    pair_cache_valid <= 1'b0;
                    read_retired_valid <= 1'b1;
                    read_retired_entry <= rl_entry;
                end else if (request_close && rl_valid && !lc_valid) begin
                    state <= CLOSE;
                end else if (partial_fire) begin
                    slot_index <= partial_slot;
                    retire_slot <= partial_slot;
                    state <= PARTIAL_SELECT;
                end else if (request_ur && completion_room) begin
                    build_word <= 2'd0;
                    state <= UR_HEADER;
                end else begin
                    if (turn_taken)
                        turn <= turn_next;
                    case (turn_pick)
                        3'd0: if (request_lc && pair_cache_hit) begin
                                  slot_index <= pair_cache_slot;
                                  pick_index <= pair_cache_slot;
                                  pair_unpaired <= 1'b0;
                                  pair_cached <= 1'b1;
                                  state <= PAIR_WAIT;
                              end else if (request_lc) begin
                                  pick_load <= 1'b1;
                                  pick_fresh <= 1'b1;
                                  pick_match <= 1'b0;
                                  pair_cached <= 1'b0;
                                  state <= PAIR_MASK;
                              end
                        3'd1: if (request_load) begin
                                  slot_index <= rl_entry;
                                  entry_index <= rl_entry;
                                  state <= LOAD_DECODE;
                              end
                        3'd2: if (request_match) begin
                                  retry <= 1'b0;
                                  match_commit <= 1'b0;
                                  state <= request_tag_busy ? IDLE : MATCH_START;
                                  held <= held || request_tag_busy;
                              end
                        3'd3: if (request_build && completion_room) state <= BUILD_PICK;
                        3'd4: if (request_reclaim) state <= RECLAIM_START;
                        default: ;
                    endcase
                    // the scan takes idle turns while the pool is not low
                    if (reclaim_spare)
                        state <= RECLAIM_START;
                end
            end

            CLOSE: begin
                pair_cache_valid <= 1'b0;
                reclaim_armed <= 1'b1;
                state <= IDLE;
            end

            FLUSH: begin
                pair_cache_valid <= 1'b0;
                // one table word a cycle, 256 cycles
                flush_pending <= 1'b0;
                flush_index <= flush_index + 8'd1;
                expire_head <= expire_tail;
                age_head <= 10'd0;
                age_tail <= 10'd0;
                age_scan <= 10'd0;
                age_count <= 9'd0;
                load_active <= 1'b0;
                retry <= 1'b1;
                pool_head <= 4'd0;
                pool_tail <= 4'd0;
                pool_count <= 5'd0;
                block_pointer <= 7'd0;
                reclaim_armed <= 1'b1;
                reclaim_misses <= 7'd0;
                lc_blocked <= 1'b0;
                if (flush_index == 8'd255)
                    state <= IDLE;
            end

            //----------------------------------------------------------
            // Find a free block for the pool
            //----------------------------------------------------------

            // A block is free when nothing owns it, when its owner piece
            // no longer names it, or when that piece can take no more data
            // and every DW of it is built or retired. A block with retired
            // DWs stays where it is until the scan comes round, so a late
            // read can still claim them meanwhile.
            RECLAIM_START: begin
                block_index <= block_pointer;
                state <= RECLAIM_SETUP;
            end
            RECLAIM_SETUP: state <= RECLAIM_WAIT;
            RECLAIM_WAIT:  state <= RECLAIM_INFO;

            RECLAIM_INFO: begin
                reclaim_owned <= block_owned[block_index];
                reclaim_pooled <= block_pooled[block_index];
                reclaim_slot <= info_slot;
                reclaim_piece <= info_piece;
                piece_read_address <= {info_slot, info_piece};
                state <= RECLAIM_LOOK;
            end

            // the owner slot's flags in two stages of sixteen and eight
            RECLAIM_LOOK: begin
                for (owner_index = 0; owner_index < 16; owner_index = owner_index + 1) begin
                    owner_live[owner_index] <= slot_live[{owner_index[3:0], reclaim_slot[2:0]}];
                    owner_retired[owner_index] <= slot_retired[{owner_index[3:0], reclaim_slot[2:0]}];
                    owner_done[owner_index] <= slot_cpl_done[{owner_index[3:0], reclaim_slot[2:0]}];
                end
                owner_filled <= slot_filled[reclaim_slot];
                state <= RECLAIM_SETTLE;
            end

            RECLAIM_SETTLE: begin
                reclaim_live <= owner_live[reclaim_slot[6:3]];
                reclaim_retired <= owner_retired[reclaim_slot[6:3]];
                reclaim_filled <= {1'b0, reclaim_piece} < owner_filled || owner_done[reclaim_slot[6:3]];
                state <= RECLAIM_HOLD;
            end

            RECLAIM_HOLD: begin
                piece_now <= piece_hold[24:0];
                reclaim_names <= piece_valid && piece_block == block_index;
                reclaim_idle <= piece_pending == 8'd0;
                reclaim_requested <= piece_unreq == 8'd0;
                state <= RECLAIM_FREE;
            end

            RECLAIM_FREE: begin
                reclaim_free <= !reclaim_pooled &&
                                (!reclaim_owned || !reclaim_names || !reclaim_live ||
                                 (reclaim_idle && reclaim_filled && (reclaim_retired || reclaim_requested)));
                state <= RECLAIM_DECIDE;
            end

            RECLAIM_DECIDE: begin
                block_pointer <= block_pointer + 7'd1;
                if (reclaim_free) begin
                    pool[pool_tail] <= block_index;
                    pool_tail <= pool_tail + 4'd1;
                    pool_count <= pool_count + 5'd1;
                    lc_blocked <= 1'b0;
                    reclaim_misses <= 7'd0;
                end else begin
                    reclaim_misses <= reclaim_misses + 7'd1;
                    if (reclaim_misses == 7'd127)
                        reclaim_armed <= 1'b0;
                end
                state <= IDLE;
            end

            //----------------------------------------------------------
            // Retire the unrequested DWs of one entry
            //----------------------------------------------------------

            EXPIRE_SELECT: begin
                pair_cache_valid <= 1'b0;
                retire_entry <= expire_front;
                entry_index <= expire_front;
                expire_head <= expire_head + 4'd1;
                retire_partial <= 1'b0;
                retire_sum <= 11'd0;
                state <= RETIRE_START;
            end

            // The timer lags the slot flags by several cycles, so the slot
            // is checked again through the cursor's own lookup, and left
            // alone once the cursor moved or the slot stopped being a
            // candidate.
            PARTIAL_SELECT: begin
                pair_cache_valid <= 1'b0;
                partial_kept <= partial_slot == slot_index;
                state <= PARTIAL_WAIT;
            end

            PARTIAL_WAIT: state <= PARTIAL_CHECK;

            PARTIAL_CHECK: begin
                retire_entry <= slot_index;
                entry_index <= slot_index;
                retire_partial <= 1'b1;
                retire_sum <= 11'd0;
                state <= partial_kept && partial_still ? RETIRE_START : IDLE;
            end

            RETIRE_START: if (entry_ready && report_room) begin
                slot_index <= retire_entry;
                state <= RETIRE_CHECK;
            end

            RETIRE_CHECK: begin
                for (open_index = 0; open_index < 16; open_index = open_index + 1)
                    open_group[open_index] <= slot_open[{open_index[3:0], slot_index[2:0]}];
                state <= RETIRE_OPEN;
            end

            RETIRE_OPEN: begin
                retire_take <= open_group[slot_index[6:3]];
                state <= RETIRE_SLOT;
            end

            RETIRE_SLOT: begin
                if (retire_take) begin
                    retire_sum <= retire_sum + read_unreq;
                    flag_write <= 1'b1;
                    flag_slot <= slot_index;
                    flag_mask <= 5'd1 << FLAG_BUSY | 5'd1 << FLAG_RETIRED;
                    flag_value <= 5'd1 << FLAG_RETIRED;
                end
                state <= RETIRE_SUM;
            end

            RETIRE_SUM: begin
                entry_left <= entry_count_read - retire_sum;
                state <= RETIRE_COUNT;
            end

            RETIRE_COUNT: begin
                if (entry_count_read != 11'd0 && entry_left == 11'd0) begin
                    read_retired_valid <= 1'b1;
                    read_retired_entry <= retire_entry;
                end
                reclaim_armed <= 1'b1;
                slot_index <= retire_slot;
                state <= retire_partial ? RETIRE_LOG_WAIT : IDLE;
            end

            RETIRE_LOG: begin
                if (!log_valid) begin
                    log_valid <= 1'b1;
                    log_word0 <= {READ_PARTIAL, 1'b1, read_status, 1'b0, read_type,
                                  retire_sum > 11'd255 ? 8'd255 : retire_sum[7:0], 6'd0};
                    log_word1 <= {8'd255, read_seq, 12'd0};
                    log_stamp <= read_stamp;
                    log_expected <= 32'd0;
                    log_actual <= 32'd0;
                    state <= IDLE;
                end
            end

            //----------------------------------------------------------
            // Unsupported Request for a held read
            //----------------------------------------------------------

            // The count goes with the first beat, and loading it here keeps
            // the IDLE choice out of its enable.
            UR_HEADER: begin
                txc_valid <= 1'b1;
                build_word <= build_word + 2'd1;
                if (build_word == 2'd0)
                    txc_posted_count <= posted_issued;
                case (build_word)
                    2'd0: txc_data <= ur_dw0;
                    2'd1: txc_data <= ur_dw1;
                    default: begin
                        txc_data <= ur_dw2;
                        txc_last <= 1'b1;
                        count_built <= 1'b1;
                        answer_pop <= 1'b1;
                        held <= 1'b0;
                        state <= UR_LOG;
                    end
                endcase
            end

            UR_LOG: begin
                if (!log_valid) begin
                    log_valid <= 1'b1;
                    log_word0 <= {READ_UNSUPPORTED, 1'b1, 2'd0, 1'b0, emu_dw0[31:24], emu_tag, 6'd0};
                    log_word1 <= {8'd255, head_seq, 12'd0};
                    log_stamp <= head_stamp;
                    log_expected <= 32'd0;
                    log_actual <= emu_dw0;
                    state <= IDLE;
                end
            end

            //----------------------------------------------------------
            // Load a captured read into the slot of its entry
            //----------------------------------------------------------

            LOAD_DECODE: begin
                load_entry <= rl_entry;
                load_active <= 1'b1;
                load_piece <= 3'd0;
                load_first <= 1'b1;
                load_base <= {rl_start[61:10], 10'd0};
                load_start <= rl_start[9:0];
                // a read past the end of its 4 KB page is cut there
                load_end <= rl_start[9:0] > rl_end[9:0] ? 10'd1023 : rl_end[9:0];
                load_length <= rl_length;
                load_lead <= rl_lead;
                load_trail <= rl_trail;
                state <= LOAD_WAIT;
            end

            LOAD_WAIT: begin
                for (ring_bit = 0; ring_bit < 128; ring_bit = ring_bit + 1)
                    ring_next[ring_bit] <= ring_bit > load_entry;
                load_total <= {load_length, 2'b00} - {11'd0, load_lead} - {11'd0, load_trail};
                load_first_dws <= 8'd128 - {1'b0, load_start[6:0]};
                load_last_dws <= {1'b0, load_end[6:0]} + 8'd1;
                load_single_dws <= {1'b0, load_end[6:0]} - {1'b0, load_start[6:0]} + 8'd1;
                state <= LOAD_PIECE;
            end

            // The slot fields of the entry are written with the first piece,
            // and the served words of each piece that the read covers are
            // cleared behind it.
            LOAD_PIECE: begin
                if (load_first) begin
                    flag_write <= 1'b1;
                    flag_slot <= load_entry;
                    flag_mask <= 5'b11111;
                    flag_value <= {1'b1, 1'b0, 1'b0, 1'b0, 1'b1};
                    flag_key <= load_base[15:10];
                end
                load_first <= 1'b0;
                load_step <= 2'd0;
                load_done <= load_piece == 3'd7;
                if (load_in_range) begin
                    state <= LOAD_CLEAR;
                end else if (load_piece == 3'd7) begin
                    state <= LOAD_END;
                end else begin
                    load_piece <= load_piece + 3'd1;
                end
            end

            LOAD_CLEAR: begin
                load_step <= load_step + 2'd1;
                if (load_step == 2'd3) begin
                    if (load_done) begin
                        state <= LOAD_END;
                    end else begin
                        load_piece <= load_piece + 3'd1;
                        state <= LOAD_PIECE;
                    end
                end
            end

            LOAD_END: begin
                pair_cache_valid <= 1'b0;
                slot_pointer <= load_entry + 7'd1;
                ring_from <= ring_next;
                loaded_pulse <= 1'b1;
                load_active <= 1'b0;
                reclaim_armed <= 1'b1;
                state <= IDLE;
            end

            // A state that reads the slot fields follows one of these, which
            // spend two cycles after the one that moved slot_index.
            PAIR_WAIT: if (slot_waited) begin
                pick_drop <= 1'b1;
                pick_fresh <= 1'b1;
                state <= PAIR_READ;
            end
            MATCH_WAIT: if (slot_waited) begin
                pick_drop <= 1'b1;
                pick_fresh <= 1'b1;
                state <= MATCH_READ;
            end
            MATCH_COMPARE_WAIT: if (slot_waited) state <= MATCH_COMPARE;
            MATCH_LATE_WAIT:    if (slot_waited) state <= MATCH_LATE;
            RETIRE_LOG_WAIT:    if (slot_waited) state <= RETIRE_LOG;

            //----------------------------------------------------------
            // Pair a captured completion and store its data
            //----------------------------------------------------------

            PAIR_MASK: begin
                state <= PAIR_SETTLE;
            end

            PAIR_SETTLE: begin
                state <= PAIR_PICK;
            end

            PAIR_PICK: if (pick_age == 2'd3) begin
                pick_index <= pick_best;
                slot_index <= pick_best;
                pair_unpaired <= !pick_found;
                if (pick_found) begin
                    state <= PAIR_WAIT;
                end else begin
                    unpaired <= 1'b1;
                    state <= PAIR_DROP;
                end
            end

            PAIR_READ: begin
                pair_match <= read_req == lc_req && read_tag == lc_tag;
                pair_difference <= lc_stamp - read_stamp;
                state <= PAIR_ORDER;
            end

            PAIR_ORDER: begin
                pair_before <= !pair_difference[47] && pair_difference != 48'd0;
                state <= PAIR_VERIFY;
            end

            PAIR_VERIFY: begin
                pair_skip_dws <= pair_skip[12:2];
                pair_span_dws <= pair_span[12:2];
                pair_ends <= lc_cpl_status != 3'd0 || !lc_header[94] ||
                             {1'b0, lc_length, 2'b00} >= {1'b0, lc_byte_count} + {12'd0, lc_header[1:0]};
                // with eight blocks in the pool no completion can want more
                pair_key <= {lc_req, lc_tag};
                if (pair_match && pair_before) begin
                    state <= pool_count >= 5'd8 || (pool_count >= 5'd2 && lc_cpl_status == 3'd0 && lc_length <= 11'd128) ?
                             PAIR_CHECK : PAIR_NEED;
                end else if (pair_cached) begin
                    pick_load <= 1'b1;
                    pick_fresh <= 1'b1;
                    pick_match <= 1'b0;
                    pair_cached <= 1'b0;
                    state <= PAIR_MASK;
                end else begin
                    state <= PAIR_PICK;
                end
            end

            // The completion goes on only when the pool holds a block for
            // each piece that it marks and that has none yet. Otherwise its
            // header stays on the port and the completion is tried again
            // once the pool has grown.
            PAIR_NEED: begin
                need_from <= {1'b0, read_lo} + pair_skip_dws;
                need_span_end <= {1'b0, read_lo} + pair_span_dws;
                need_data_end <= pair_skip_dws + lc_length < pair_span_dws ? pair_skip_dws + lc_length : pair_span_dws;
                need_failed <= lc_cpl_status != 3'd0;
                need_no_data <= lc_cpl_status == 3'd0 && (!lc_header[94] || lc_last);
                state <= PAIR_NEED_WAIT;
            end

            PAIR_NEED_WAIT: begin
                piece_read_address <= {pick_index, need_from[9:7]};
                need_first <= need_from[9:7];
                need_to <= need_failed ? {1'b0, read_hi} : {1'b0, read_lo} + need_data_end - 11'd1;
                need_none <= need_from >= need_span_end || need_no_data;
                state <= PAIR_NEED_SETTLE;
            end

            PAIR_NEED_SETTLE: begin
                need_count <= need_to[10:7] - {1'b0, need_first} + 4'd1;
                state <= PAIR_NEED_HOLD;
            end

            PAIR_NEED_HOLD: state <= PAIR_NEED_CHECK;

            PAIR_NEED_CHECK: begin
                need_blocks <= need_count - {3'd0, piece_valid};
                state <= PAIR_NEED_DECIDE;
            end

            PAIR_NEED_DECIDE: begin
                if (!need_none && {1'b0, need_blocks} > pool_count) begin
                    lc_blocked <= 1'b1;
                    state <= IDLE;
                end else begin
                    state <= PAIR_CHECK;
                end
            end

            PAIR_CHECK: begin
                // header beat taken here, and the first piece looked up
                piece_read_address <= {pick_index, check_position[9:7]};
                pair_slot <= pick_index;
                pair_offset <= pair_skip_dws;
                pair_length <= pair_span_dws;
                pair_final <= pair_ends;
                pair_status <= lc_cpl_status;
                pair_data <= lc_header[94] && !lc_last;
                pair_header_last <= lc_last;
                pair_completer <= lc_completer;
                pair_posted <= lc_posted_count;
                pair_left <= lc_length;
                pair_written <= 11'd0;
                last_completer <= lc_completer;
                state <= PAIR_BLOCK;
            end

            PAIR_BLOCK: begin
                pair_piece <= pair_position[9:7];
                pair_dw <= pair_position[6:0];
                pair_start_position <= pair_position;
                pair_in_read <= pair_offset < pair_length && pair_left != 11'd0;
                pair_more <= {1'b0, pair_offset} + 12'd1 < {1'b0, pair_length} && pair_left > 11'd1;
                state <= PAIR_PLACE;
            end

            // A completion that marks no DW of the read needs no block. A
            // failed one marks the rest of the read from its first DW, and a
            // byte count beyond the read puts that DW past the read's end.
            PAIR_PLACE: begin
                piece_read_address <= {pair_slot, pair_piece};
                map_to_data <= 1'b0;
                map_to_fill <= 1'b0;
                if (pair_status != 3'd0 && pair_offset < pair_length)
                    state <= PAIR_MAP;
                else if (pair_status == 3'd0 && pair_data && pair_in_read)
                    state <= PAIR_MAP;
                else if (pair_status != 3'd0)
                    state <= pair_header_last ? PAIR_DONE : PAIR_DROP;
                else
                    state <= pair_data ? PAIR_DATA_START : PAIR_DONE;
            end

            PAIR_MAP_WAIT: state <= PAIR_MAP_HOLD;
            PAIR_MAP_HOLD: state <= PAIR_MAP;

            // the piece's block, or a block from the pool
            PAIR_MAP: begin
                map_valid <= piece_valid;
                map_block <= piece_valid ? piece_block : pool_front;
                map_word <= piece_hold[15:0];
                map_lost <= piece_lost;
                state <= PAIR_MAP_TAKE;
            end

            PAIR_MAP_TAKE: begin
                pair_block <= map_block;
                block_index <= map_block;
                fill_block <= map_block;
                if (!map_valid) begin
                    pool_head <= pool_head + 4'd1;
                    pool_count <= pool_count - 5'd1;
                end
                if (map_to_fill)
                    state <= PAIR_FILL;
                else if (map_to_data)
                    state <= PAIR_DATA;
                else
                    state <= PAIR_NEXT;
            end

            PAIR_NEXT: begin
                pair_first_block <= pair_block;
                pair_first_piece <= pair_piece;
                pair_first_dw <= pair_dw;
                // a failed completion marks the rest of the read through the
                // fill steps, with no stored DW
                fill_piece <= pair_piece;
                fill_dw <= pair_dw;
                fill_left <= pair_offset < pair_length ? pair_length - pair_offset : 11'd0;
                fill_bad <= 1'b1;
                if (pair_status != 3'd0)
                    state <= PAIR_FILL;
                else if (pair_data)
                    state <= PAIR_DATA;
                else
                    state <= PAIR_DONE;
            end

            // a completion whose data lies past the read only drops its beats
            PAIR_DATA_START: state <= PAIR_DATA;

            PAIR_DATA: begin
                if (lc_valid) begin
                    if (pair_in_read)
                        pair_written <= pair_written + 11'd1;
                    if (pair_left != 11'd0)
                        pair_left <= pair_left - 11'd1;
                    pair_offset <= pair_offset + 11'd1;
                    pair_in_read <= pair_more;
                    pair_more <= {1'b0, pair_offset} + 12'd2 < {1'b0, pair_length} && pair_left > 11'd2;
                    pair_dw <= pair_dw + 7'd1;
                    if (lc_last) begin
                        state <= PAIR_FILL_START;
                    end else if (pair_dw == 7'd127 && pair_in_read && pair_more) begin
                        // the next beat starts the next piece
                        pair_piece <= pair_piece + 3'd1;
                        piece_read_address <= {pair_slot, pair_piece + 3'd1};
                        map_to_data <= 1'b1;
                        state <= PAIR_MAP_WAIT;
                    end
                end
            end

            // Mark the stored DWs and the completion's last DW, part by part.
            // A completion is stored whole before any build, so a build that
            // starts on a stored DW finds the end of its own completion as
            // the first end at or after it.
            PAIR_FILL_START: begin
                fill_block <= pair_first_block;
                fill_piece <= pair_first_piece;
                fill_dw <= pair_first_dw;
                fill_left <= pair_written;
                fill_bad <= 1'b0;
                pair_filled <= pair_end_position[10:7];
                filled_base <= filled_now;
                state <= pair_written == 11'd0 ? PAIR_DONE : PAIR_FILL;
            end

            PAIR_FILL: begin
                fill_read_address <= {fill_block, fill_dw[6:4]};
                meta_read_address <= {fill_block, fill_dw[6:4]};
                block_index <= fill_block;
                fill_count <= {1'b0, fill_left[3:0]} < fill_room && fill_left[10:4] == 7'd0 ?
                              {1'b0, fill_left[3:0]} : fill_room;
                state <= PAIR_FILL_WAIT;
            end

            PAIR_FILL_WAIT: begin
                fill_last <= fill_left == {6'd0, fill_count};
                fill_mask <= fill_bad ? 16'd0 : (16'hFFFF << fill_dw[3:0]) & ~fill_above[15:0];
                state <= PAIR_FILL_HOLD;
            end

            PAIR_FILL_HOLD: begin
                fill_valid <= block_present_read[fill_dw[6:4]];
                fill_below <= ~(16'hFFFF << fill_dw[3:0]);
                fill_end_bit <= fill_last && !fill_bad ? 16'd1 << (fill_dw[3:0] + fill_count[3:0] - 4'd1) : 16'd0;
                state <= PAIR_FILL_WRITE;
            end

            PAIR_FILL_WRITE: begin
                meta_pending <= 1'b1;
                meta_pending_address <= {fill_block, fill_dw[6:4]};
                meta_keep_low <= fill_valid && |(fill_hold_end & fill_below);
                fill_left <= fill_left - {6'd0, fill_count};
                fill_dw <= {fill_dw[6:4] + 3'd1, 4'd0};
                if (!fill_last) begin
                    if (fill_dw[6:4] == 3'd7) begin
                        // the next part lies in the next piece
                        fill_piece <= fill_piece + 3'd1;
                        pair_piece <= fill_piece + 3'd1;
                        piece_read_address <= {pair_slot, fill_piece + 3'd1};
                        map_to_fill <= 1'b1;
                        state <= PAIR_MAP_WAIT;
                    end else begin
                        state <= PAIR_FILL;
                    end
                end else if (fill_bad && !pair_header_last) begin
                    state <= PAIR_DROP;
                end else begin
                    state <= PAIR_DONE;
                end
            end

            PAIR_DROP: begin
                if (lc_valid && lc_last)
                    state <= pair_unpaired ? IDLE : PAIR_DONE;
            end

            // A completion that closes its read marks the slot, and the end
            // of the stored data fills the pieces below it.
            PAIR_DONE: begin
                pair_cache_valid <= !pair_final;
                pair_cache_slot <= pair_slot;
                pair_cache_key <= pair_key;
                if (pair_final) begin
                    flag_write <= 1'b1;
                    flag_slot <= pair_slot;
                    flag_mask <= 5'd1 << FLAG_CPL_DONE;
                    flag_value <= 5'd1 << FLAG_CPL_DONE;
                end
                reclaim_armed <= 1'b1;
                state <= IDLE;
            end
            //----------------------------------------------------------
            // Match an emulated read against the read list
            //----------------------------------------------------------

            MATCH_START: begin
                chunk_base <= {emu_start[61:5], 5'd0};
                chunk_index <= 6'd0;
                run_count <= 4'd0;
                first_found <= 1'b0;
                late_found <= 1'b0;
                state <= MATCH_BOUNDS;
            end

            MATCH_BOUNDS: begin
                chunk_lo <= chunk_index == 6'd0 ? emu_start[4:0] : 5'd0;
                chunk_hi <= chunk_index == emu_last_chunk ? emu_end[4:0] : 5'd31;
                chunk_last <= chunk_index == emu_last_chunk;
                state <= MATCH_CHUNK;
            end

            MATCH_CHUNK: begin
                chunk_left <= span32(chunk_lo, chunk_hi);
                chunk_runs <= span32(chunk_lo, chunk_hi);
                match_pass <= 1'b0;
                take_count <= 3'd0;
                pick_load <= 1'b1;
                pick_fresh <= 1'b1;
                pick_match <= 1'b1;
                pick_pass <= 1'b0;
                state <= MATCH_MASK;
            end

            MATCH_MASK: begin
                state <= MATCH_SETTLE;
            end

            MATCH_SETTLE: begin
                state <= MATCH_PICK;
            end

            MATCH_PICK: if (pick_age == 2'd3) begin
                pick_index <= pick_best;
                slot_index <= pick_best;
                served_read_address <= {pick_best, chunk_quarter};
                piece_read_address <= {pick_best, chunk_quarter[4:2]};
                if (pick_found) begin
                    state <= MATCH_WAIT;
                end else if (!match_pass) begin
                    match_pass <= 1'b1;
                    pick_load <= 1'b1;
                    pick_fresh <= 1'b1;
                    pick_match <= 1'b1;
                    pick_pass <= 1'b1;
                    state <= MATCH_MASK;
                end else begin
                    // some DW has no captured read: hold the read
                    held <= 1'b1;
                    state <= IDLE;
                end
            end

            MATCH_READ: begin
                cover_none <= read_lo[9:5] > chunk_quarter || read_hi[9:5] < chunk_quarter;
                cover_lo <= read_lo[9:5] == chunk_quarter ? read_lo[4:0] : 5'd0;
                cover_hi <= read_hi[9:5] == chunk_quarter ? read_hi[4:0] : 5'd31;
                cover_high <= read_high == chunk_base[61:16] && read_high_low == chunk_base[15:10];
                candidate_slot <= pick_index;
                claims_slot <= pick_index;
                candidate_late <= match_pass;
                state <= MATCH_COVER;
            end

            MATCH_COVER: begin
                candidate_span <= cover_mask;
                candidate_high <= cover_high;
                state <= MATCH_EVAL;
            end

            // A late read may not take DWs whose block went to another piece.
            MATCH_EVAL: begin
                candidate_served <= served_hold;
                candidate_take <= candidate_late && piece_lost ? 32'd0 : candidate_next;
                piece_now <= piece_hold[24:0];
                state <= MATCH_TAKE;
            end

            // The take is written whether or not it is empty, so its enables
            // leave out the 32-bit empty test. An empty take changes no DW of
            // chunk_left, and it lands at take_count, above every take in use,
            // where MATCH_WHICH never prefers it.
            MATCH_TAKE: begin
                candidate_ones_low <= ones32({16'd0, candidate_take[15:0]});
                candidate_ones_high <= ones32({16'd0, candidate_take[31:16]});
                entry_index <= candidate_slot;
                if (take_count != 3'd4) begin
                    take_mask[take_count[1:0]] <= candidate_take;
                    take_slot[take_count[1:0]] <= candidate_slot;
                    take_late[take_count[1:0]] <= candidate_late;
                    chunk_left <= chunk_left & ~candidate_take;
                end
                if (candidate_take == 32'd0) begin
                    state <= MATCH_PICK;
                end else if (take_count == 3'd4) begin
                    held <= 1'b1;
                    state <= IDLE;
                end else begin
                    take_count <= take_count + 3'd1;
                    state <= MATCH_SUM;
                end
            end

            MATCH_SUM: begin
                candidate_ones <= candidate_ones_low + candidate_ones_high;
                unreq_now <= read_unreq;
                state <= MATCH_ENTRY;
            end

            // MATCH_COUNT may report a first claim, RETIRE_COUNT and
            // BUILD_UPDATE a retirement, so each waits one state ahead for
            // room in the engine's report FIFOs.
            MATCH_ENTRY: if (entry_ready && report_room) begin
                claims_now <= claims_fetch;
                entry_matched_seen <= entry_matched_read;
                unreq_done <= unreq_now == {5'd0, candidate_ones};
                state <= MATCH_COUNT;
            end

            MATCH_COUNT: begin
                if (match_commit) begin
                    if (!candidate_late) begin
                        if (unreq_done) begin
                            flag_write <= 1'b1;
                            flag_slot <= candidate_slot;
                            flag_mask <= 5'd1 << FLAG_BUSY;
                            flag_value <= 5'd0;
                        end
                        if (!entry_matched_seen) begin
                            read_matched_valid <= 1'b1;
                            read_matched_entry <= entry_index;
                        end
                    end else if (!late_found) begin
                        late_found <= 1'b1;
                        late_slot <= candidate_slot;
                    end
                end
                if (match_commit && !candidate_late && !entry_matched_seen)
                    state <= MATCH_MARK;
                else if (chunk_left == 32'd0)
                    state <= MATCH_SEGMENT;
                else
                    state <= MATCH_PICK;
            end

            MATCH_MARK: begin
                flag_write <= 1'b1;
                flag_slot <= candidate_slot;
                flag_mask <= 5'd1 << FLAG_MATCHED;
                flag_value <= 5'd1 << FLAG_MATCHED;
                state <= chunk_left == 32'd0 ? MATCH_SEGMENT : MATCH_PICK;
            end

            MATCH_SEGMENT: begin
                segment_start <= segment_first;
                state <= MATCH_WHICH;
            end

            MATCH_WHICH: begin
                // which take holds the first DW left
                if (take_mask[0][segment_start])
                    segment_take <= 2'd0;
                else if (take_mask[1][segment_start])
                    segment_take <= 2'd1;
                else if (take_mask[2][segment_start])
                    segment_take <= 2'd2;
                else
                    segment_take <= 2'd3;
                state <= MATCH_STOP;
            end

            MATCH_STOP: begin
                found_gaps <= segment_gaps;
                state <= MATCH_GAPS;
            end

            MATCH_GAPS: begin
                found_stop <= segment_stop;
                found_late <= take_late[segment_take];
                found_slot <= take_slot[segment_take];
                state <= MATCH_USED;
            end

            MATCH_USED: begin
                found_used <= segment_used;
                found_start <= segment_offset_start;
                found_end <= segment_offset_end;
                state <= MATCH_JOIN;
            end

            MATCH_JOIN: begin
                found_more <= (chunk_runs & ~found_used) != 32'd0;
                segment_joins <= run_count != 4'd0 && run_end == found_start && run_late == found_late &&
                                 run_slot == found_slot;
                run_full <= run_count == 4'd8;
                state <= MATCH_RUN;
            end

            MATCH_RUN: begin
                chunk_runs <= chunk_runs & ~found_used;
                if (!first_found) begin
                    first_found <= 1'b1;
                    first_slot <= found_slot;
                end
                if (segment_joins) begin
                    run_end <= found_end;
                end else if (run_full) begin
                    held <= 1'b1;
                    state <= IDLE;
                end else begin
                    run_count <= run_count + 4'd1;
                    run_slot <= found_slot;
                    run_end <= found_end;
                    run_late <= found_late;
                end
                if (!segment_joins && run_full) begin
                    state <= IDLE;
                end else if (found_more) begin
                    state <= MATCH_SEGMENT;
                end else if (!chunk_last) begin
                    chunk_index <= chunk_index + 6'd1;
                    chunk_base <= chunk_base + 62'd32;
                    state <= MATCH_BOUNDS;
                end else if (!match_commit) begin
                    match_commit <= 1'b1;
                    state <= MATCH_START;
                end else begin
                    state <= MATCH_FINISH;
                end
            end

            MATCH_FINISH: begin
                match_commit <= 1'b0;
                age_tail <= age_tail + 10'd1;
                age_count <= age_count + 9'd1;
                answer_pop <= 1'b1;
                held <= 1'b0;
                endpoint_req <= emu_req;
                claim_dw0 <= emu_dw0;
                claim_dw1 <= emu_dw1;
                slot_index <= first_slot;
                state <= MATCH_COMPARE_WAIT;
            end

            MATCH_COMPARE: begin
                differ_dw0 <= read_status == 2'd0 &&
                              (read_type != claim_dw0[31:24] || read_tc != claim_tc || read_attr != claim_attr);
                differ_dw1 <= read_status == 2'd0 && !compare_mask[0] && read_req != claim_dw1[31:16];
                state <= MATCH_DIFFER;
            end

            MATCH_DIFFER: begin
                mismatch_expected <= claim_dw0;
                mismatch_actual <= claim_dw0;
                mismatch_index <= 8'd255;
                mismatch_none <= !differ_dw0 && !differ_dw1;
                mismatch_multiple <= 1'b0;
                if (differ_dw0) begin
                    mismatch_index <= 8'd0;
                    mismatch_expected <= {read_type, claim_dw0[23], read_tc, claim_dw0[19], read_attr[2],
                                          claim_dw0[17:14], read_attr[1:0], claim_dw0[11:0]};
                    mismatch_multiple <= differ_dw1;
                end else if (differ_dw1) begin
                    mismatch_index <= 8'd1;
                    mismatch_expected <= {read_req, claim_dw1[15:0]};
                    mismatch_actual <= claim_dw1;
                end
                state <= MATCH_LOG;
            end

            MATCH_LOG: begin
                if (mismatch_none) begin
                    slot_index <= late_slot;
                    state <= late_found ? MATCH_LATE_WAIT : IDLE;
                end else if (!log_valid) begin
                    log_valid <= 1'b1;
                    log_word0 <= {READ_MISMATCH, 1'b1, read_status, mismatch_multiple, read_type, 8'd0, 6'd0};
                    log_word1 <= {mismatch_index, read_seq, 12'd0};
                    log_stamp <= read_stamp;
                    log_expected <= mismatch_expected;
                    log_actual <= mismatch_actual;
                    mismatch_none <= 1'b1;
                end
            end

            MATCH_LATE: begin
                if (!log_valid) begin
                    log_valid <= 1'b1;
                    log_word0 <= {READ_LATE, 1'b1, read_status, 1'b0, read_type, 8'd0, 6'd0};
                    log_word1 <= {8'd255, read_seq, 12'd0};
                    log_stamp <= read_stamp;
                    log_expected <= 32'd0;
                    log_actual <= claim_dw0;
                    state <= IDLE;
                end
            end

            //----------------------------------------------------------
            // Build one completion
            //----------------------------------------------------------

            // The scan starts at the oldest claim after every answered read
            // and steps to the next younger one past a read that cannot send
            // yet, so the oldest read whose next completion may leave goes
            // first.
            BUILD_PICK: begin
                if (age_front_done) begin
                    if (age_scan == age_head)
                        age_head <= age_head + 10'd1;
                    age_scan <= age_scan + 10'd1 != age_tail ? age_scan + 10'd1 :
                                age_scan == age_head ? age_tail : age_head;
                    state <= IDLE;
                end else begin
                    build_tag <= age_front;
                    ert_read_address <= age_front;
                    state <= BUILD_TABLE;
                end
            end

            BUILD_TABLE:  state <= BUILD_LOOKUP;
            BUILD_LOOKUP: state <= BUILD_RUN;

            BUILD_RUN: begin
                build_start <= ert_hold[9:0];
                build_length_less <= ert_hold[19:10];
                build_lead <= ert_hold[21:20];
                build_trail <= ert_hold[23:22];
                build_tc <= ert_hold[26:24];
                build_attr <= ert_hold[29:27];
                build_dynamic <= dynamic_fetch;
                run_read_address <= {build_tag, dynamic_fetch[13:11]};
                state <= BUILD_WAIT;
            end

            BUILD_WAIT: begin
                build_length <= {1'b0, build_length_less} + 11'd1;
                state <= BUILD_FETCH;
            end

            BUILD_FETCH: begin
                build_total <= {build_length[9:0], 2'b00} - {10'd0, build_lead} - {10'd0, build_trail};
                state <= BUILD_BLOCK;
            end

            // The run names the slot, and the piece word names the block
            // that holds the next DW, if its data has loaded.
            BUILD_BLOCK: begin
                build_late <= run_fetch[17];
                build_run_end <= {1'b0, run_fetch[9:0]} + 11'd1;
                build_slot <= run_fetch[16:10];
                claims_slot <= run_fetch[16:10];
                entry_index <= run_fetch[16:10];
                build_address <= build_address_next[6:0];
                build_piece <= build_address_next[9:7];
                piece_read_address <= {run_fetch[16:10], build_address_next[9:7]};
                state <= BUILD_MAP_WAIT;
            end

            BUILD_MAP_WAIT: state <= BUILD_MAP_HOLD;
            BUILD_MAP_HOLD: state <= BUILD_MAP;

            BUILD_MAP: begin
                piece_now <= piece_hold[24:0];
                build_mapped <= piece_valid;
                build_block <= piece_block;
                block_index <= piece_block;
                meta_read_address <= {piece_block, build_address[6:4]};
                fill_read_address <= {piece_block, build_address[6:4]};
                state <= BUILD_CHECK;
            end

            BUILD_CHECK: begin
                build_present <= build_mapped ? block_present_read : 8'd0;
                build_split <= build_mapped ? block_split_read : 8'd0;
                build_status <= block_status_read;
                state <= BUILD_GATE;
            end

            BUILD_GATE: begin
                build_split_from <= build_split & (8'hFF << build_part);
                build_split_after <= build_split & (8'hFE << build_part);
                state <= BUILD_READY;
            end

            BUILD_READY: begin
                build_completer <= block_info_hold[15:0];
                build_posted_low <= meta_hold_low;
                build_posted_high <= meta_hold_high;
                build_low_ok <= !gate_low[15];
                build_high_ok <= !gate_high[15];
                build_ends_below <= |(fill_hold_end & ~(16'hFFFF << build_address[3:0]));
                // a DW of a failed completion is never stored
                build_bad <= build_mapped && meta_hold_bad && !build_drain && !fill_hold_stored[build_address[3:0]];
                build_ready <= build_present[build_part];
                build_split_room <= build_split_left;
                build_fill_end <= build_present[build_part] ? fill_hold_end & (16'hFFFF << build_address[3:0]) : 16'd0;
                build_fill_here <= fill_hold_stored[build_address[3:0]];
                state <= BUILD_SPLIT;
            end

            // A good part ends the completion at the captured completion's
            // own last DW, which may lie inside a part, and a failed one at
            // the end of the part that holds the next end.
            // The gate takes the low count unless an end of an earlier
            // completion lies in the part below the build's first DW.
            BUILD_SPLIT: begin
                build_end_part <= build_part;
                build_end_dw <= first_set16(build_fill_end);
                build_posted <= build_ends_below ? build_posted_high : build_posted_low;
                if (build_bad) begin
                    build_ready <= build_ready && build_gate;
                    state <= BUILD_ENDS;
                end else begin
                    build_ready <= build_ready && build_gate && build_fill_here;
                    if (|build_fill_end) begin
                        state <= BUILD_SPLIT_ROOM;
                    end else if (|build_split_after && build_ready && build_gate && build_fill_here) begin
                        fill_read_address <= {build_block, first_set8(build_split_after)};
                        build_end_part <= first_set8(build_split_after);
                        state <= BUILD_SPLIT_WAIT;
                    end else begin
                        build_split_room <= build_piece_left;
                        state <= BUILD_ENDS;
                    end
                end
            end

            BUILD_SPLIT_WAIT: state <= BUILD_SPLIT_HOLD;
            BUILD_SPLIT_HOLD: state <= BUILD_SPLIT_NEXT;

            BUILD_SPLIT_NEXT: begin
                build_fill_end <= fill_hold_end;
                state <= BUILD_SPLIT_TAKE;
            end

            BUILD_SPLIT_TAKE: begin
                build_end_dw <= first_set16(build_fill_end);
                state <= BUILD_SPLIT_ROOM;
            end

            BUILD_SPLIT_ROOM: begin
                build_split_room <= {1'b0, build_end_part, build_end_dw} + 8'd1 - {1'b0, build_address};
                state <= BUILD_ENDS;
            end

            BUILD_ENDS: begin
                // the gate uses the posted count read in the cycle before
                if (!(build_drain || (build_ready && completion_room))) begin
                    age_scan <= age_scan + 10'd1 == age_tail ? age_head : age_scan + 10'd1;
                    state <= IDLE;
                end else begin
                    end_read <= build_length;
                    end_run <= build_run_end;
                    end_piece <= build_next + {3'd0, build_piece_left};
                    end_split <= build_next + {3'd0, build_split_room};
                    end_mps <= build_next + {3'd0, build_mps_left};
                    build_remaining <= build_next == 11'd0 ? build_total :
                                       build_total - {build_next[9:0], 2'b00} + {10'd0, build_lead};
                    build_word <= 2'd0;
                    state <= BUILD_MIN;
                end
            end

            BUILD_MIN: begin
                end_early <= end_a;
                end_late <= end_b;
                state <= BUILD_MIN2;
            end

            BUILD_MIN2: begin
                end_inner <= end_c;
                state <= BUILD_MIN3;
            end

            BUILD_MIN3: begin
                build_end <= end_inner < end_mps ? end_inner : end_mps;
                state <= BUILD_HEADER;
            end

            BUILD_HEADER: begin
                build_finishing <= build_end == build_length;
                if (build_word == 2'd0)
                    build_count <= build_end[7:0] - build_next[7:0];
                if (build_drain) begin
                    state <= BUILD_COUNT;
                end else begin
                    build_word <= build_word + 2'd1;
                    if (build_word != 2'd0) begin
                        txc_valid <= 1'b1;
                        txc_data <= build_word == 2'd1 ? build_dw0 : build_dw1;
                    end else begin
                        txc_posted_count <= build_posted;
                    end
                    if (build_word == 2'd3) begin
                        txc_data <= build_dw2;
                        txc_last <= build_bad;
                        build_issued <= 8'd0;
                        state <= build_bad ? BUILD_COUNT : BUILD_DATA;
                    end
                end
            end

            // The last DWs are still in the store's read pipeline when the
            // tables are updated. Nothing writes the completion queue before
            // they are out, because the next operation starts four idle
            // cycles after BUILD_UPDATE.
            BUILD_DATA: begin
                if (build_issued != build_count) begin
                    build_issued <= build_issued + 8'd1;
                    data_valid_1 <= 1'b1;
                    data_last_1 <= build_issued + 8'd1 == build_count;
                end
                if (build_issued + 8'd1 == build_count || build_issued == build_count)
                    state <= BUILD_COUNT;
            end

            BUILD_COUNT: if (report_room) begin
                entry_left <= entry_count_read - {3'd0, build_count};
                claims_now <= claims_fetch;
                state <= BUILD_UPDATE;
            end

            BUILD_UPDATE: begin
                if (!build_late && entry_count_read != 11'd0 && entry_left == 11'd0) begin
                    read_retired_valid <= 1'b1;
                    read_retired_entry <= entry_index;
                end
                if (!build_drain)
                    count_built <= 1'b1;
                reclaim_armed <= 1'b1;
                if (build_finishing || build_bad) begin
                    if (build_finishing) begin
                        age_count <= age_count - 9'd1;
                        retry <= 1'b1;
                        if (age_count == 9'd1) begin
                            age_head <= age_tail;
                            age_scan <= age_tail;
                        end else if (age_scan == age_head) begin
                            age_head <= age_head + 10'd1;
                            age_scan <= age_head + 10'd1;
                        end else begin
                            age_scan <= age_head;
                        end
                    end
                end
                state <= IDLE;
            end

            default: state <= IDLE;
        endcase

        if (clear_sequencer) begin
            state <= IDLE;
            pair_cache_valid <= 1'b0;
            flush_pending <= 1'b1;
            flag_write <= 1'b0;
            pick_load <= 1'b0;
            pick_drop <= 1'b0;
            pick_fresh <= 1'b0;
            slot_pointer <= 7'd0;
            ring_from <= {128{1'b1}};
            block_pointer <= 7'd0;
            pool_head <= 4'd0;
            pool_tail <= 4'd0;
            pool_count <= 5'd0;
            lc_blocked <= 1'b0;
            reclaim_armed <= 1'b1;
            reclaim_misses <= 7'd0;
            expire_head <= 4'd0;
            expire_tail <= 4'd0;
            age_head <= 10'd0;
            age_tail <= 10'd0;
            age_scan <= 10'd0;
            age_count <= 9'd0;
            load_active <= 1'b0;
            match_commit <= 1'b0;
            held <= 1'b0;
            retry <= 1'b0;
            turn <= 3'd0;
            log_valid <= 1'b0;
            txc_valid <= 1'b0;
            data_valid_1 <= 1'b0;
            data_valid_2 <= 1'b0;
            data_valid_3 <= 1'b0;
            data_valid_4 <= 1'b0;
            last_completer <= 16'd0;
            endpoint_req <= 16'd0;
        end
    end

    always @(*) begin
        store_read_address = {build_block, build_address[6:0] + build_issued[6:0]};
    end

endmodule
