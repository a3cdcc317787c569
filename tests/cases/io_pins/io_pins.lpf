# Lines of constraints/trace_top.lpf for the ports of io_pins.v, written by make_fixture.sh.
SYSCONFIG CONFIG_IOVOLTAGE=2.5;
FREQUENCY PORT "osc_clk_i" 100 MHZ;
FREQUENCY PORT "rxa_clk_i" 300 MHZ;
FREQUENCY PORT "emu_clk_i" 50 MHZ;
LOCATE COMP "rxa_clk_i" SITE "G3";
IOBUF PORT "rxa_clk_i" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "rxa_frame_i" SITE "H4";
IOBUF PORT "rxa_frame_i" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "sram_dq_io[0]" SITE "C18";
IOBUF PORT "sram_dq_io[0]" IO_TYPE=LVCMOS25 SLEWRATE=FAST PULLMODE=DOWN;
LOCATE COMP "sram_dq_io[1]" SITE "D17";
IOBUF PORT "sram_dq_io[1]" IO_TYPE=LVCMOS25 SLEWRATE=FAST PULLMODE=DOWN;
LOCATE COMP "sram_clk_o[0]" SITE "K16";
IOBUF PORT "sram_clk_o[0]" IO_TYPE=LVCMOS25 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sram_clk_o[1]" SITE "T16";
IOBUF PORT "sram_clk_o[1]" IO_TYPE=LVCMOS25 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sram_addr_o[0]" SITE "P1";
IOBUF PORT "sram_addr_o[0]" IO_TYPE=LVCMOS25 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sram_addr_o[1]" SITE "P2";
IOBUF PORT "sram_addr_o[1]" IO_TYPE=LVCMOS25 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sram_we_n_o" SITE "H1";
IOBUF PORT "sram_we_n_o" IO_TYPE=LVCMOS25 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "osc_clk_i" SITE "A6";
IOBUF PORT "osc_clk_i" IO_TYPE=LVCMOS33 PULLMODE=NONE;
LOCATE COMP "emu_tx_data_o[0]" SITE "E8";
IOBUF PORT "emu_tx_data_o[0]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW PULLMODE=NONE;
LOCATE COMP "emu_tx_data_o[1]" SITE "D8";
IOBUF PORT "emu_tx_data_o[1]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW PULLMODE=NONE;
LOCATE COMP "emu_clk_i" SITE "B12";
IOBUF PORT "emu_clk_i" IO_TYPE=LVCMOS33 PULLMODE=DOWN;
LOCATE COMP "emu_rx_data_i[0]" SITE "A13";
IOBUF PORT "emu_rx_data_i[0]" IO_TYPE=LVCMOS33 PULLMODE=DOWN;
LOCATE COMP "emu_rx_data_i[1]" SITE "B13";
IOBUF PORT "emu_rx_data_i[1]" IO_TYPE=LVCMOS33 PULLMODE=DOWN;
LOCATE COMP "emu_rst_n_i" SITE "B17";
IOBUF PORT "emu_rst_n_i" IO_TYPE=LVCMOS33 PULLMODE=DOWN;
LOCATE COMP "emu_link_rst_n_o" SITE "C17";
IOBUF PORT "emu_link_rst_n_o" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW PULLMODE=NONE;
