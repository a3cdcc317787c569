`ifndef TB_PATHS_VH
`define TB_PATHS_VH

// Hierarchical names inside the image that the testbench observes. A netlist
// run defines TB_NETLIST and uses none of them.
`ifndef TB_CORE_CLK
`define TB_CORE_CLK dut.core_clk
`endif
`ifndef TB_TIME_BASE
`define TB_TIME_BASE dut.time_now
`endif
`ifndef TB_PLL
`define TB_PLL dut.clocks.system_pll
`endif
`ifndef TB_CORE_TEST_RESET
`define TB_CORE_TEST_RESET dut.clocks.core_test_rst
`endif
`ifndef TB_SRAM_TEST_RESET
`define TB_SRAM_TEST_RESET dut.clocks.sram_test_rst
`endif

`ifndef TB_DECODER_A
`define TB_DECODER_A dut.decoder_a
`endif
`ifndef TB_DECODER_B
`define TB_DECODER_B dut.decoder_b
`endif
`ifndef TB_DECOMPRESSOR_A
`define TB_DECOMPRESSOR_A dut.decompressor_a
`endif
`ifndef TB_DECOMPRESSOR_B
`define TB_DECOMPRESSOR_B dut.decompressor_b
`endif

`endif
