// Inferred memories in the styles the image uses, synthesized to compare the block RAM
// models against the RTL
module memory_styles (
    input  wire          clk,
    input  wire          slow_clk,
    input  wire          rst,

    // history: 1,024 entries, read every cycle, one write port
    input  wire [9:0]    history_read_index,
    input  wire          history_write,
    input  wire [9:0]    history_write_index,
    input  wire [145:0]  history_write_entry,
    output wire [145:0]  history_read_entry,

    // show-ahead FIFO of 2,048 words
    input  wire          payload_write,
    input  wire [31:0]   payload_write_data,
    input  wire          payload_read,
    output wire          payload_valid,
    output wire [31:0]   payload_data,

    // register copy: write under one address, read with an enable
    input  wire          copy_write,
    input  wire [6:0]    copy_address,
    input  wire [31:0]   copy_write_data,
    input  wire          copy_read,
    output reg  [31:0]   copy_read_data,

    // dual-clock FIFOs at 512 words (DP16KD output register) and 256 words (inferred)
    input  wire          deep_write,
    input  wire [50:0]   deep_write_data,
    output wire          deep_ready,
    input  wire          deep_read,
    output wire          deep_valid,
    output wire [50:0]   deep_data,

    input  wire          shallow_write,
    input  wire [35:0]   shallow_write_data,
    output wire          shallow_ready,
    input  wire          shallow_read,
    output wire          shallow_valid,
    output wire [35:0]   shallow_data
);

    header_history history (
        .clk          (clk),
        .read_index   (history_read_index),
        .read_entry   (history_read_entry),
        .read_valid   (),
        .write_enable (history_write),
        .write_index  (history_write_index),
        .write_entry  (history_write_entry),
        .clear        (1'b0)
    );

    record_fifo #(
        .WIDTH     (32),
        .ADDR_BITS (11)
    ) payload (
        .clk        (clk),
        .rst        (rst),
        .write      (payload_write),
        .write_data (payload_write_data),
        .read       (payload_read),
        .read_valid (payload_valid),
        .read_data  (payload_data),
        .count      (),
        .free       (),
        .empty      ()
    );

    reg [31:0] copy [0:127];

    always @(posedge clk) begin
        if (copy_write)
            copy[copy_address] <= copy_write_data;
        if (copy_read)
            copy_read_data <= copy[copy_address];
    end

    async_fifo #(
        .WIDTH           (51),
        .ADDR_WIDTH      (9),
        .OUTPUT_REGISTER (1)
    ) deep (
        .wr_clk   (slow_clk),
        .wr_rst   (rst),
        .wr_valid (deep_write),
        .wr_data  (deep_write_data),
        .wr_commit (1'b0),
        .wr_abort  (1'b0),
        .wr_ready (deep_ready),
        .wr_free  (),
        .rd_clk   (clk),
        .rd_rst   (rst),
        .rd_valid (deep_valid),
        .rd_data  (deep_data),
        .rd_ready (deep_read)
    );

    async_fifo #(
        .WIDTH      (36),
        .ADDR_WIDTH (8)
    ) shallow (
        .wr_clk   (clk),
        .wr_rst   (rst),
        .wr_valid (shallow_write),
        .wr_data  (shallow_write_data),
        .wr_commit (1'b0),
        .wr_abort  (1'b0),
        .wr_ready (shallow_ready),
        .wr_free  (),
        .rd_clk   (slow_clk),
        .rd_rst   (rst),
        .rd_valid (shallow_valid),
        .rd_data  (shallow_data),
        .rd_ready (shallow_read)
    );

endmodule
