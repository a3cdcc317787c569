// Capture filter: shadow term set in block RAM, two compiled term sets in LUT
// RAM, and the masked header compare.
//
// A term's masked compare is split into 3-bit chunks of the header. Each chunk
// looks up, in a 16x4 LUT RAM per group of four terms, whether each term
// accepts that chunk value, and a term matches when all 44 of its chunks do.
// The LUT RAMs hold two banks. The one not in use is compiled from the shadow
// set in the background after every value or mask write, and the next commit
// swaps the banks once that copy is complete. The action for a header follows
// it by exactly five cycles.
module capture_filter #(
    parameter TERMS = 16,
    parameter TERM_BITS = 4
) (
    input                      clk,
    input                      rst,

    input                      term_write,
    input                      term_read,
    input      [TERM_BITS-1:0] term_index,
    input      [3:0]           term_register,
    input      [31:0]          write_data,
    output reg [31:0]          read_data,
    input                      default_write,
    output                     ready,
    input                      commit,
    output     [TERMS-1:0]     shadow_enable,
    output     [2*TERMS-1:0]   shadow_action,
    output reg [1:0]           shadow_default,

    input      [127:0]         header,
    output reg [1:0]           action
);

    localparam GROUP_TERMS = 4;
    localparam GROUPS = (TERMS + GROUP_TERMS - 1) / GROUP_TERMS;
    localparam CHUNKS = 11;
    localparam TERM_CHUNKS = 4 * CHUNKS;
    localparam ANDS = TERM_CHUNKS / 4;
    localparam PASSES = 4 * GROUPS;
    localparam PASS_BITS = $clog2(PASSES);
    localparam LAST_STEP = 19;

    // shadow values and masks
    // The block RAM has no reset. Value and mask are inert while their term
    // is disabled.
    reg [31:0] shadow [0:(1 << (TERM_BITS + 3)) - 1];
    wire [TERM_BITS+2:0] bus_address = {term_index, term_register[2:0]};
    wire value_write = term_write && !term_register[3];

    reg [TERM_BITS+2:0] copy_address;
    reg [31:0]          copy_data;
    reg [31:0]          copy_data_q;

    always @(posedge clk) begin
        if (value_write)
            shadow[bus_address] <= write_data;
        if (term_read)
            read_data <= shadow[bus_address];
    end

    // The copy's read has a register of its own after the block RAM, because
    // the staged words are placed with the LUT RAM tables and not with it.
    always @(posedge clk) begin
        copy_data <= shadow[copy_address];
        copy_data_q <= copy_data;
    end

    // enables, actions and the default
    reg [TERMS-1:0]   shadow_enable_r;
    reg [2*TERMS-1:0] shadow_action_r;
    reg [TERMS-1:0]   active_enable;
    reg [2*TERMS-1:0] active_action;
    reg [1:0]         active_default;

    assign shadow_enable = shadow_enable_r;
    assign shadow_action = shadow_action_r;

    // commit
    // Enables, actions and the default are sampled in the commit cycle and
    // switch with the bank in the second cycle after it, which is the first
    // cycle in which the compare stage can see the next record's header. The
    // banks swap only when a value or mask has been written since the last
    // swap, so only such a commit waits for the copy.
    reg               commit_stage;
    reg               changed;
    reg               copy_done;

    assign ready = copy_done || !changed;

    reg [TERMS-1:0]   enable_stage;
    reg [2*TERMS-1:0] action_stage;
    reg [1:0]         default_stage;
    reg               bank;

    always @(posedge clk) begin
        commit_stage  <= !rst && commit;
        enable_stage  <= shadow_enable_r;
        action_stage  <= shadow_action_r;
        default_stage <= shadow_default;
    end

    always @(posedge clk) begin
        if (rst) begin
            shadow_enable_r <= {TERMS{1'b0}};
            shadow_action_r <= {2*TERMS{1'b0}};
            shadow_default  <= 2'd0;
            active_enable   <= {TERMS{1'b0}};
            active_action   <= {2*TERMS{1'b0}};
            active_default  <= 2'd0;
            bank            <= 1'b0;
            changed         <= 1'b1;
        end else begin
            if (term_write && term_register == 4'd8) begin
                shadow_enable_r[term_index]        <= write_data[0];
                shadow_action_r[2*term_index +: 2] <= write_data[5:4];
            end
            if (default_write)
                shadow_default <= write_data[1:0];
            if (commit && changed)
                bank <= !bank;
            if (value_write)
                changed <= 1'b1;
            else if (commit)
                changed <= 1'b0;
            if (commit_stage) begin
                active_enable  <= enable_stage;
                active_action  <= action_stage;
                active_default <= default_stage;
            end
        end
    end

    // background copy
    // One pass per group of terms and header DW: eight block RAM reads
    // (value and mask of four terms), then eight LUT RAM writes, one per
    // chunk value. Any value or mask write starts the copy again.
    reg [PASS_BITS-1:0] copy_pass;
    reg [4:0]   copy_step;
    reg         copy_busy;
    reg         capture;
    reg [2:0]   capture_slot;
    reg [31:0]  staged_value [0:3];
    reg [31:0]  staged_mask  [0:3];

    wire restart = rst || value_write;

    always @(posedge clk) begin
        if (restart) begin
            copy_busy <= 1'b1;
            copy_pass <= {PASS_BITS{1'b0}};
            copy_step <= 5'd0;
            copy_done <= 1'b0;
        end else if (copy_busy) begin
            if (copy_step == LAST_STEP) begin
                copy_step <= 5'd0;
                copy_pass <= copy_pass + 1'b1;
                if ({{(32-PASS_BITS){1'b0}}, copy_pass} == PASSES - 1) begin
                    copy_busy <= 1'b0;
                    copy_done <= 1'b1;
                end
            end else begin
                copy_step <= copy_step + 5'd1;
            end
        end
    end

    // term {group, step[2:1]}, word {mask, DW}
    always @(*)
        copy_address = {copy_pass[PASS_BITS-1:2], copy_step[2:1], copy_step[0], copy_pass[1:0]};

    always @(posedge clk) begin
        capture      <= copy_busy && copy_step >= 5'd1 && copy_step <= 5'd8;
        capture_slot <= copy_step[2:0] - 3'd1;
        if (capture) begin
            if (capture_slot[0])
                staged_mask[capture_slot[2:1]] <= copy_data_q;
            else
                staged_value[capture_slot[2:1]] <= copy_data_q;
        end
    end

    // LUT RAM words for one chunk value: bit k of chunk c is set when term k
    // of the group accepts value v in that chunk. The DW is padded to 33 bits
    // with an unmasked zero, so its last chunk is two bits wide.
    wire       write_phase = copy_busy && copy_step >= 5'd10 && copy_step <= 5'd17;
    wire [2:0] write_value = copy_step[2:0] - 3'd2;
    reg  [4*CHUNKS-1:0] expansion;

    integer c, k;
    reg [32:0] padded_value;
    reg [32:0] padded_mask;

    always @(*) begin
        for (k = 0; k < 4; k = k + 1) begin
            padded_value = {1'b0, staged_value[k]};
            padded_mask  = {1'b0, staged_mask[k]};
            for (c = 0; c < CHUNKS; c = c + 1)
                expansion[4*c + k] = !(|((padded_value[3*c +: 3] ^ write_value) &
                                         padded_mask[3*c +: 3]));
        end
    end

    // per-group copies of the write port, placed with their group's tables
    // The words, the address and the enables are registered once here and
    // once in each group, because the groups' tables spread over the die.
    reg [4*CHUNKS-1:0]        expansion_q;
    reg [3:0]                 write_address_q;
    reg [4*GROUPS-1:0]        table_write_q;
    reg [4*CHUNKS*GROUPS-1:0] group_write_data;
    reg [4*GROUPS-1:0]        group_write_address;
    reg [4*GROUPS-1:0]        table_write;
    reg [GROUPS-1:0]          read_bank;

    always @(posedge clk) begin
        expansion_q     <= expansion;
        write_address_q <= {!bank, write_value};
    end

    genvar g, d, p, j;
    generate
        for (g = 0; g < GROUPS; g = g + 1) begin : group
            (* keep *)
            always @(posedge clk) begin
                group_write_data[4*CHUNKS*g +: 4*CHUNKS] <= expansion_q;
                group_write_address[4*g +: 4]            <= write_address_q;
                read_bank[g]                             <= bank;
            end

            for (d = 0; d < 4; d = d + 1) begin : word
                always @(posedge clk) begin
                    table_write_q[4*g + d] <= !restart && write_phase &&
                                              {{(32-PASS_BITS){1'b0}}, copy_pass} == 4*g + d;
                    table_write[4*g + d]   <= table_write_q[4*g + d];
                end
            end
        end
    endgenerate

    // stage 1: header register
    reg [127:0] header_stage;

    always @(posedge clk)
        header_stage <= header;

    // stage 2: chunk lookups, four chunks of a term ANDed
    wire [TERM_CHUNKS*GROUP_TERMS*GROUPS-1:0] chunk_hit;
    reg  [ANDS*TERMS-1:0] chunks_hit;
    reg  [TERMS-1:0]      stage2_enable;
    reg  [2*TERMS-1:0]    stage2_action;
    reg  [1:0]            stage2_default;

    // chunk_hit bit (term t, DW d, chunk c) at TERM_CHUNKS*t + CHUNKS*d + c
    generate
        for (g = 0; g < GROUPS; g = g + 1) begin : lookup
            for (d = 0; d < 4; d = d + 1) begin : word
                wire [32:0] key = {1'b0, header_stage[127 - 32*d -: 32]};

                for (p = 0; p < CHUNKS; p = p + 1) begin : chunk
                    reg  [3:0] lut [0:15];
                    wire [3:0] hit = lut[{read_bank[g], key[3*p +: 3]}];

                    always @(posedge clk)
                        if (table_write[4*g + d])
                            lut[group_write_address[4*g +: 4]] <=
                                group_write_data[4*CHUNKS*g + 4*p +: 4];

                    for (j = 0; j < GROUP_TERMS; j = j + 1) begin : term
                        assign chunk_hit[TERM_CHUNKS*(GROUP_TERMS*g + j) + CHUNKS*d + p] = hit[j];
                    end
                end
            end
        end
    endgenerate

    genvar t, a;
    generate
        for (t = 0; t < TERMS; t = t + 1) begin : term_and
            for (a = 0; a < ANDS; a = a + 1) begin : quad
                always @(posedge clk)
                    chunks_hit[ANDS*t + a] <= &chunk_hit[TERM_CHUNKS*t + 4*a +: 4];
            end
        end
    endgenerate

    always @(posedge clk) begin
        stage2_enable  <= active_enable;
        stage2_action  <= active_action;
        stage2_default <= active_default;
    end

    // stage 3: term matches
    reg [TERMS-1:0]   match;
    reg [2*TERMS-1:0] stage3_action;
    reg [1:0]         stage3_default;

    generate
        for (t = 0; t < TERMS; t = t + 1) begin : term_match
            always @(posedge clk)
                match[t] <= stage2_enable[t] && &chunks_hit[ANDS*t +: ANDS];
        end
    endgenerate

    always @(posedge clk) begin
        stage3_action  <= stage2_action;
        stage3_default <= stage2_default;
    end

    // stage 4: lowest match of each group
    localparam PADDED = GROUPS * GROUP_TERMS;

    // zero-extended when the last group is short
    wire [PADDED-1:0]   match_padded  = match;
    wire [2*PADDED-1:0] action_padded = stage3_action;

    reg [GROUPS-1:0]   group_hit;
    reg [2*GROUPS-1:0] group_action;
    reg [1:0]          stage4_default;

    generate
        for (g = 0; g < GROUPS; g = g + 1) begin : group_match
            reg [1:0] lowest;
            integer m;

            always @(*) begin
                lowest = 2'd0;
                for (m = GROUP_TERMS - 1; m >= 0; m = m - 1)
                    if (match_padded[g*GROUP_TERMS + m])
                        lowest = action_padded[2*(g*GROUP_TERMS + m) +: 2];
            end

            always @(posedge clk) begin
                group_hit[g]           <= |match_padded[g*GROUP_TERMS +: GROUP_TERMS];
                group_action[2*g +: 2] <= lowest;
            end
        end
    endgenerate

    always @(posedge clk) begin
        stage4_default <= stage3_default;
    end

    // stage 5: lowest matching group, or the default
    reg [1:0] chosen;
    integer i;

    always @(*) begin
        chosen = stage4_default;
        for (i = GROUPS - 1; i >= 0; i = i - 1)
            if (group_hit[i])
                chosen = group_action[2*i +: 2];
    end

    always @(posedge clk) begin
        action <= chosen;
    end

endmodule
