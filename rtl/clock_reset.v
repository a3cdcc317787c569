`timescale 1ns / 1ps
// System PLL and the resets of the core and SRAM domains.
//
// The PLL turns the board oscillator into core_clk, sram_clk and the forwarded SRAM
// clock.  Board reset and loss of lock reset both domains together, and each domain
// also has its own test reset from the register bus.  Every reset asserts at once
// and is released on its own clock.  The SRAM reset comes in two copies, one for the
// fabric on a primary clock net and one for the SRAM control I/O registers.
module clock_reset (
    input  wire osc_clk,
    input  wire board_rst_n,
    input  wire core_test_rst,
    input  wire sram_test_rst,
    output wire core_clk,
    output wire sram_clk,
    output wire sram_fwd_clk,
    output wire pll_locked,
    output wire board_rst,
    output wire core_rst,
    output wire [1:0] sram_rst
);

    // 100 MHz in, VCO 600 MHz: CLKOP 600/6, CLKOS and CLKOS2 600/4.
    // CLKOS2 lags CLKOS by one VCO cycle plus 7/8 (3.125 ns, 168.75 degrees),
    // the forwarded clock phase taken from the SRAM interface budget.
    localparam CLKOP_DIV = 6;
    localparam CLKOS_DIV = 4;
    localparam CLKOS2_DIV = 4;
    localparam FWD_COARSE = 1;
    localparam FWD_FINE = 7;

    wire pll_clkop;
    wire pll_lock;
    wire unused_clkos3;
    wire unused_intlock;
    wire unused_refclk;
    wire unused_clkintfb;

    // Loop filter settings as ecppll writes them, nextpnr leaves them at zero otherwise.
    (* ICP_CURRENT = "12", LPF_RESISTOR = "8", MFG_ENABLE_FILTEROPAMP = "1", MFG_GMCREF_SEL = "2" *)
    EHXPLLL #(
        .CLKI_DIV(1),
        .CLKFB_DIV(1),
        .FEEDBK_PATH("CLKOP"),
        .CLKOP_ENABLE("ENABLED"),
        .CLKOP_DIV(CLKOP_DIV),
        .CLKOP_CPHASE(CLKOP_DIV - 1),
        .CLKOP_FPHASE(0),
        .CLKOS_ENABLE("ENABLED"),
        .CLKOS_DIV(CLKOS_DIV),
        .CLKOS_CPHASE(CLKOS_DIV - 1),
        .CLKOS_FPHASE(0),
        .CLKOS2_ENABLE("ENABLED"),
        .CLKOS2_DIV(CLKOS2_DIV),
        .CLKOS2_CPHASE(CLKOS2_DIV - 1 + FWD_COARSE),
        .CLKOS2_FPHASE(FWD_FINE),
        .CLKOS3_ENABLE("DISABLED")
    ) system_pll (
        .CLKI(osc_clk),
        .CLKFB(pll_clkop),
        .PHASESEL1(1'b0),
        .PHASESEL0(1'b0),
        .PHASEDIR(1'b0),
        .PHASESTEP(1'b0),
        .PHASELOADREG(1'b0),
        .STDBY(1'b0),
        .PLLWAKESYNC(1'b0),
        .RST(1'b0),
        .ENCLKOP(1'b0),
        .ENCLKOS(1'b0),
        .ENCLKOS2(1'b0),
        .ENCLKOS3(1'b0),
        .CLKOP(pll_clkop),
        .CLKOS(sram_clk),
        .CLKOS2(sram_fwd_clk),
        .CLKOS3(unused_clkos3),
        .LOCK(pll_lock),
        .INTLOCK(unused_intlock),
        .REFCLK(unused_refclk),
        .CLKINTFB(unused_clkintfb)
    );

    assign core_clk = pll_clkop;
    assign pll_locked = pll_lock;
    assign board_rst = ~board_rst_n;

    // Domain resets
    wire system_rst = board_rst | ~pll_lock;

    wire core_rst_local;

    reset_sync core_reset_sync (
        .clock(core_clk),
        .async_reset(system_rst | core_test_rst),
        .reset(core_rst_local)
    );

    // The core reset reaches over 5,000 loads across the die, so it goes on a
    // primary clock net. nextpnr only promotes clocks by itself.
    DCCA core_reset_global (
        .CLKI(core_rst_local),
        .CE(1'b1),
        .CLKO(core_rst)
    );

    wire [1:0] sram_rst_local;

    reset_sync #(
        .COPIES(2)
    ) sram_reset_sync (
        .clock(sram_clk),
        .async_reset(system_rst | sram_test_rst),
        .reset(sram_rst_local)
    );

    // The fabric copy goes on a primary clock net as the core reset does.
    // Placed by its loads, its stage sat across the die from the reset pin
    // and the PLL, and the asynchronous assertion took longer than an
    // sram_clk cycle. The I/O copy stays on fabric routing.
    DCCA sram_reset_global (
        .CLKI(sram_rst_local[0]),
        .CE(1'b1),
        .CLKO(sram_rst[0])
    );

    assign sram_rst[1] = sram_rst_local[1];

endmodule
