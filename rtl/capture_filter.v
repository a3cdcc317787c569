// Capture filter: shadow and active term sets and the masked header compare.
//
// The host writes terms into the shadow set. A commit copies the whole shadow
// set into the active set, and a shadow write in the commit cycle lands in the
// shadow set only. A header is compared against the active set in three
// registered stages (16-bit chunk mismatches, term matches, lowest enabled
// match), so the action for a header follows it by exactly three cycles.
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
    // Value and mask writes are registered once as a one-hot term and word
    // select, because the decode from the bus fanned out to the enables of
    // 4,096 flip-flops. The copy into the active set is delayed by the same
    // cycle below, so a commit takes exactly the writes made before its
    // commit cycle, as it would without either register.
    reg [TERMS-1:0] write_term;
    reg [7:0]       write_word;
    reg [31:0]      write_value;

    always @(posedge clk) begin
        write_word  <= 8'd1 << term_register[2:0];
        write_value <= write_data;
    end

    // commit
    // The copy runs one cycle after the commit cycle. The next header needs
    // at least four more beats before it reaches stage 1, and the last header
    // of the record before has left stage 1 by then. Each term has its own
    // copy of the registered commit, so no single net enables the whole set.
    // Enables, actions and the default are written at once and copied from a
    // register of their value in the commit cycle.
    reg [TERMS-1:0]   commit_copy;
    reg [TERMS-1:0]   commit_enable;
    reg [2*TERMS-1:0] commit_action;
    reg [1:0]         commit_default;

    always @(posedge clk) begin
        commit_enable  <= shadow_enable_r;
        commit_action  <= shadow_action_r;
        commit_default <= shadow_default;
    end

    genvar t;
    generate
        for (t = 0; t < TERMS; t = t + 1) begin : term
            always @(posedge clk)
                write_term[t] <= !rst && term_write && !term_register[3] && term_index == t;

            // keep, so that yosys does not merge the copies
            (* keep *)
            always @(posedge clk)
                commit_copy[t] <= !rst && commit;

            always @(posedge clk) begin
                if (write_term[t]) begin
                    if (write_word[0]) shadow_value[t][127:96] <= write_value;
                    if (write_word[1]) shadow_value[t][95:64]  <= write_value;
                    if (write_word[2]) shadow_value[t][63:32]  <= write_value;
                    if (write_word[3]) shadow_value[t][31:0]   <= write_value;
                    if (write_word[4]) shadow_mask[t][127:96]  <= write_value;
                    if (write_word[5]) shadow_mask[t][95:64]   <= write_value;
                    if (write_word[6]) shadow_mask[t][63:32]   <= write_value;
                    if (write_word[7]) shadow_mask[t][31:0]    <= write_value;
                end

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
                        |((header[16*c +: 16] ^ active_value[t][16*c +: 16]) &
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

    // stage 3: lowest enabled match
    reg [1:0] chosen;
    integer i;

    always @(*) begin
        chosen = stage2_default;
        for (i = TERMS - 1; i >= 0; i = i - 1)
            if (match[i])
                chosen = stage2_action[2*i +: 2];
    end

    always @(posedge clk) begin
        action <= chosen;
    end

endmodule
