// Capture filter: shadow and active term sets and the masked header compare.
//
// The host writes terms into the shadow set. A commit copies the whole shadow
// set into the active set, and a shadow write in the commit cycle lands in the
// shadow set only. A header is compared against the active set in five
// registered stages (a copy of the header per group of terms, 16-bit chunk
// mismatches, term matches, the lowest match of each group, the lowest
// matching group), so the action for a header follows it by exactly five
// cycles. The term sets are spread over a wide area, so every register that
// feeds many terms is copied per group or per term and placed with them.
module capture_filter #(
    parameter TERMS = 16,
    parameter TERM_BITS = 4
) (
    input                      clk,
    input                      rst,

    input                      term_write,
    input      [TERM_BITS-1:0] term_index,
    input      [3:0]           term_register,
    input      [31:0]          write_data,
    input                      default_write,
    input                      commit,
    output     [TERMS-1:0]     shadow_enable,
    output     [2*TERMS-1:0]   shadow_action,
    output reg [1:0]           shadow_default,

    input      [127:0]         header,
    output reg [1:0]           action
);

    localparam CHUNKS = 8;
    localparam GROUP_TERMS = 4;
    localparam GROUPS = (TERMS + GROUP_TERMS - 1) / GROUP_TERMS;

    // Value and mask carry no reset. They are inert while their term is
    // disabled, and the readback copy of them in block RAM cannot be reset.
    reg [127:0] shadow_value  [0:TERMS-1];
    reg [127:0] shadow_mask   [0:TERMS-1];
    reg [127:0] active_value  [0:TERMS-1];
    reg [127:0] active_mask   [0:TERMS-1];
    reg [TERMS-1:0]   shadow_enable_r;
    reg [2*TERMS-1:0] shadow_action_r;
    reg [TERMS-1:0]   active_enable;
    reg [2*TERMS-1:0] active_action;
    reg [1:0]         active_default;

    assign shadow_enable = shadow_enable_r;
    assign shadow_action = shadow_action_r;

    // shadow writes
    // Value and mask writes pass two registers. The first decodes the term
    // and word from the bus. The second is a word select per term and a copy
    // of the data per group, so the enables and data of every shadow flip-flop
    // come straight from a register placed by its term. The commit copy is
    // delayed by the same two cycles below, so a commit takes exactly the
    // writes made before its commit cycle.
    reg [TERMS-1:0]    write_term;
    reg [7:0]          write_word;
    reg [31:0]         write_value;
    reg [8*TERMS-1:0]  write_select;
    reg [32*GROUPS-1:0] group_value;

    always @(posedge clk) begin
        write_word  <= 8'd1 << term_register[2:0];
        write_value <= write_data;
    end

    // commit
    // The copy runs two cycles after the commit cycle, into an active set
    // that the compare stage sees from the third cycle on. The last header of
    // the record before has been compared by then, and the next header is
    // compared five cycles after the commit cycle at the earliest. Each term
    // has its own copy of the registered commit, so no single net enables the
    // whole set. Enables, actions and the default are written at once, so
    // their values in the commit cycle are carried along with the commit.
    reg               commit_stage;
    reg [TERMS-1:0]   commit_copy;
    reg [TERMS-1:0]   enable_stage;
    reg [2*TERMS-1:0] action_stage;
    reg [1:0]         default_stage;
    reg [TERMS-1:0]   commit_enable;
    reg [2*TERMS-1:0] commit_action;
    reg [1:0]         commit_default;

    always @(posedge clk) begin
        commit_stage   <= !rst && commit;
        enable_stage   <= shadow_enable_r;
        action_stage   <= shadow_action_r;
        default_stage  <= shadow_default;
        commit_enable  <= enable_stage;
        commit_action  <= action_stage;
        commit_default <= default_stage;
    end

    // per-group copies
    // keep, so that yosys does not merge the copies
    reg [128*GROUPS-1:0] header_copy;

    genvar g;
    generate
        for (g = 0; g < GROUPS; g = g + 1) begin : group
            (* keep *)
            always @(posedge clk)
                header_copy[128*g +: 128] <= header;

            (* keep *)
            always @(posedge clk)
                group_value[32*g +: 32] <= write_value;
        end
    endgenerate

    genvar t;
    generate
        for (t = 0; t < TERMS; t = t + 1) begin : term
            always @(posedge clk)
                write_term[t] <= !rst && term_write && !term_register[3] && term_index == t;

            always @(posedge clk)
                write_select[8*t +: 8] <= write_term[t] ? write_word : 8'd0;

            (* keep *)
            always @(posedge clk)
                commit_copy[t] <= !rst && commit_stage;

            always @(posedge clk) begin
                if (write_select[8*t + 0]) shadow_value[t][127:96] <= group_value[32*(t/GROUP_TERMS) +: 32];
                if (write_select[8*t + 1]) shadow_value[t][95:64]  <= group_value[32*(t/GROUP_TERMS) +: 32];
                if (write_select[8*t + 2]) shadow_value[t][63:32]  <= group_value[32*(t/GROUP_TERMS) +: 32];
                if (write_select[8*t + 3]) shadow_value[t][31:0]   <= group_value[32*(t/GROUP_TERMS) +: 32];
                if (write_select[8*t + 4]) shadow_mask[t][127:96]  <= group_value[32*(t/GROUP_TERMS) +: 32];
                if (write_select[8*t + 5]) shadow_mask[t][95:64]   <= group_value[32*(t/GROUP_TERMS) +: 32];
                if (write_select[8*t + 6]) shadow_mask[t][63:32]   <= group_value[32*(t/GROUP_TERMS) +: 32];
                if (write_select[8*t + 7]) shadow_mask[t][31:0]    <= group_value[32*(t/GROUP_TERMS) +: 32];

                if (commit_copy[t]) begin
                    active_value[t] <= shadow_value[t];
                    active_mask[t]  <= shadow_mask[t];
                end
            end

            always @(posedge clk) begin
                if (rst) begin
                    shadow_enable_r[t]         <= 1'b0;
                    shadow_action_r[2*t +: 2]  <= 2'd0;
                    active_enable[t]           <= 1'b0;
                    active_action[2*t +: 2]    <= 2'd0;
                end else begin
                    if (term_write && term_index == t && term_register == 4'd8) begin
                        shadow_enable_r[t]        <= write_data[0];
                        shadow_action_r[2*t +: 2] <= write_data[5:4];
                    end
                    if (commit_copy[t]) begin
                        active_enable[t]        <= commit_enable[t];
                        active_action[2*t +: 2] <= commit_action[2*t +: 2];
                    end
                end
            end
        end
    endgenerate

    always @(posedge clk) begin
        if (rst) begin
            shadow_default <= 2'd0;
            active_default <= 2'd0;
        end else begin
            if (default_write)
                shadow_default <= write_data[1:0];
            if (commit_copy[0])
                active_default <= commit_default;
        end
    end

    // stage 1: chunk mismatches
    reg [CHUNKS*TERMS-1:0] chunk_miss;
    reg [TERMS-1:0]        stage1_enable;
    reg [2*TERMS-1:0]      stage1_action;
    reg [1:0]              stage1_default;

    genvar c;
    generate
        for (t = 0; t < TERMS; t = t + 1) begin : compare
            for (c = 0; c < CHUNKS; c = c + 1) begin : chunk
                always @(posedge clk)
                    chunk_miss[t*CHUNKS + c] <=
                        |((header_copy[128*(t/GROUP_TERMS) + 16*c +: 16] ^
                           active_value[t][16*c +: 16]) &
                          active_mask[t][16*c +: 16]);
            end
        end
    endgenerate

    always @(posedge clk) begin
        stage1_enable  <= active_enable;
        stage1_action  <= active_action;
        stage1_default <= active_default;
    end

    // stage 2: term matches
    reg [TERMS-1:0]   match;
    reg [2*TERMS-1:0] stage2_action;
    reg [1:0]         stage2_default;

    generate
        for (t = 0; t < TERMS; t = t + 1) begin : term_match
            always @(posedge clk)
                match[t] <= stage1_enable[t] && !(|chunk_miss[t*CHUNKS +: CHUNKS]);
        end
    endgenerate

    always @(posedge clk) begin
        stage2_action  <= stage1_action;
        stage2_default <= stage1_default;
    end

    // stage 3: lowest match of each group
    localparam PADDED = GROUPS * GROUP_TERMS;

    // zero-extended when the last group is short
    wire [PADDED-1:0]   match_padded  = match;
    wire [2*PADDED-1:0] action_padded = stage2_action;

    reg [GROUPS-1:0]   group_hit;
    reg [2*GROUPS-1:0] group_action;
    reg [1:0]          stage3_default;

    generate
        for (g = 0; g < GROUPS; g = g + 1) begin : group_match
            reg [1:0] lowest;
            integer j;

            always @(*) begin
                lowest = 2'd0;
                for (j = GROUP_TERMS - 1; j >= 0; j = j - 1)
                    if (match_padded[g*GROUP_TERMS + j])
                        lowest = action_padded[2*(g*GROUP_TERMS + j) +: 2];
            end

            always @(posedge clk) begin
                group_hit[g]           <= |match_padded[g*GROUP_TERMS +: GROUP_TERMS];
                group_action[2*g +: 2] <= lowest;
            end
        end
    endgenerate

    always @(posedge clk) begin
        stage3_default <= stage2_default;
    end

    // stage 4: lowest matching group, or the default
    reg [1:0] chosen;
    integer i;

    always @(*) begin
        chosen = stage3_default;
        for (i = GROUPS - 1; i >= 0; i = i - 1)
            if (group_hit[i])
                chosen = group_action[2*i +: 2];
    end

    always @(posedge clk) begin
        action <= chosen;
    end

endmodule
