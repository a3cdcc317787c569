// Mismatch log, replay settings and counters (register block 10).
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
    output             replay_tags_256,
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
    input              count_matched,
    input              count_built,

    input      [47:0]  time_now,
    input              log_valid,
    output             log_ready,
    input      [31:0]  log_word0,
    input      [31:0]  log_word1,
    input      [47:0]  log_stamp,
    input      [31:0]  log_expected,
    input      [31:0]  log_actual,
    output             log_full,
    output             log_not_empty
);
endmodule
