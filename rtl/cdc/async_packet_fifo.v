// Dual-clock FIFO that shows the reader whole packets only (async_fifo with PACKET set)
module async_packet_fifo #(
    parameter WIDTH      = 32,
    parameter ADDR_WIDTH = 4,
    parameter LUT_RAM    = 0
) (
    input                   wr_clk,
    input                   wr_rst,
    input                   wr_valid,
    input  [WIDTH-1:0]      wr_data,
    input                   wr_commit,
    input                   wr_abort,
    output                  wr_ready,
    output [ADDR_WIDTH:0]   wr_free,

    input                   rd_clk,
    input                   rd_rst,
    output                  rd_valid,
    output [WIDTH-1:0]      rd_data,
    input                   rd_ready
);

    async_fifo #(
        .WIDTH      (WIDTH),
        .ADDR_WIDTH (ADDR_WIDTH),
        .PACKET     (1),
        .LUT_RAM    (LUT_RAM)
    ) fifo (
        .wr_clk    (wr_clk),
        .wr_rst    (wr_rst),
        .wr_valid  (wr_valid),
        .wr_data   (wr_data),
        .wr_commit (wr_commit),
        .wr_abort  (wr_abort),
        .wr_ready  (wr_ready),
        .wr_free   (wr_free),
        .rd_clk    (rd_clk),
        .rd_rst    (rd_rst),
        .rd_valid  (rd_valid),
        .rd_data   (rd_data),
        .rd_ready  (rd_ready)
    );

endmodule
