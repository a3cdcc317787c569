// One or two pins of every kind that the image has, on its own balls, for the I/O check's test.
// With FABRIC_ADDRESS the register of sram_addr_o[1] loses syn_useioff and is placed in the fabric.
module io_pins (
    input        osc_clk_i,
    input        rxa_clk_i,
    input        rxa_frame_i,
    inout  [1:0] sram_dq_io,
    output [1:0] sram_clk_o,
    output [1:0] sram_addr_o,
    output       sram_we_n_o,
    input        emu_clk_i,
    input  [1:0] emu_rx_data_i,
    output [1:0] emu_tx_data_o,
    input        emu_rst_n_i,
    output       emu_link_rst_n_o
);

    // system PLL as in the image: sram_clk on CLKOS, the forwarded clock on CLKOS2
    wire core_clk;
    wire sram_clk;
    wire sram_fwd_clk;
    wire pll_lock;

    (* ICP_CURRENT = "12", LPF_RESISTOR = "8", MFG_ENABLE_FILTEROPAMP = "1", MFG_GMCREF_SEL = "2" *)
    EHXPLLL #(
        .CLKI_DIV(1), .CLKFB_DIV(1), .FEEDBK_PATH("CLKOP"),
        .CLKOP_ENABLE("ENABLED"), .CLKOP_DIV(6), .CLKOP_CPHASE(5), .CLKOP_FPHASE(0),
        .CLKOS_ENABLE("ENABLED"), .CLKOS_DIV(4), .CLKOS_CPHASE(3), .CLKOS_FPHASE(0),
        .CLKOS2_ENABLE("ENABLED"), .CLKOS2_DIV(4), .CLKOS2_CPHASE(4), .CLKOS2_FPHASE(7),
        .CLKOS3_ENABLE("DISABLED")
    ) pll (
        .CLKI(osc_clk_i), .CLKFB(core_clk), .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0),
        .PHASESTEP(1'b0), .PHASELOADREG(1'b0), .STDBY(1'b0), .PLLWAKESYNC(1'b0), .RST(1'b0),
        .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
        .CLKOP(core_clk), .CLKOS(sram_clk), .CLKOS2(sram_fwd_clk), .LOCK(pll_lock)
    );

    // trace link pair
    link_pair link_a (.pin_clk(rxa_clk_i), .pin_frame(rxa_frame_i));

    // SRAM pins
    wire [1:0] dq_in;
    reg  [1:0] dq_out = 2'd0;
    reg  [1:0] dq_release = 2'b11;
    reg  [1:0] address = 2'd0;

    always @(posedge sram_clk) begin
        dq_out <= dq_in;
        dq_release <= ~dq_release;
        address <= address + {1'b0, pll_lock};
    end

    genvar pin;
    generate
        for (pin = 0; pin < 2; pin = pin + 1) begin : data_pin
            wire out_registered;
            wire release_registered;
            wire pad_in;

            (* syn_useioff *) FD1S3DX launch (.D(dq_out[pin]), .CK(sram_clk), .CD(1'b0), .Q(out_registered));
            (* syn_useioff *) FD1S3BX release_launch (.D(dq_release[pin]), .CK(sram_clk), .PD(1'b0),
                                                     .Q(release_registered));
            (* syn_useioff *) FD1S3DX capture (.D(pad_in), .CK(sram_clk), .CD(1'b0), .Q(dq_in[pin]));
            BB pad (.I(out_registered), .T(release_registered), .O(pad_in), .B(sram_dq_io[pin]));
        end

        for (pin = 0; pin < 2; pin = pin + 1) begin : clock_pin
            ODDRX1F forward (.D0(1'b1), .D1(1'b0), .SCLK(sram_fwd_clk), .RST(1'b0), .Q(sram_clk_o[pin]));
        end
    endgenerate

    (* syn_useioff *) FD1S3DX address_launch_0 (.D(address[0]), .CK(sram_clk), .CD(1'b0), .Q(sram_addr_o[0]));
`ifdef FABRIC_ADDRESS
    FD1S3DX address_launch_1 (.D(address[1]), .CK(sram_clk), .CD(1'b0), .Q(sram_addr_o[1]));
`else
    (* syn_useioff *) FD1S3DX address_launch_1 (.D(address[1]), .CK(sram_clk), .CD(1'b0), .Q(sram_addr_o[1]));
`endif
    (* syn_useioff *) FD1S3BX we_launch (.D(address[0]), .CK(sram_clk), .PD(1'b0), .Q(sram_we_n_o));

    // emulator link pins
    wire [1:0] emu_delayed;
    wire [1:0] emu_in;
    reg  [1:0] emu_reset_chain = 2'b00;

    always @(posedge emu_clk_i or negedge emu_rst_n_i)
        if (!emu_rst_n_i)
            emu_reset_chain <= 2'b00;
        else
            emu_reset_chain <= {emu_reset_chain[0], 1'b1};

    generate
        for (pin = 0; pin < 2; pin = pin + 1) begin : emu_pin
            DELAYG #(.DEL_MODE("SCLK_ZEROHOLD")) delay (.A(emu_rx_data_i[pin]), .Z(emu_delayed[pin]));
            (* syn_useioff *) FD1S3DX capture (.D(emu_delayed[pin]), .CK(emu_clk_i), .CD(1'b0), .Q(emu_in[pin]));
            (* syn_useioff *) FD1S3DX launch (.D(emu_in[pin] ^ emu_reset_chain[1]), .CK(emu_clk_i), .CD(1'b0),
                                              .Q(emu_tx_data_o[pin]));
        end
    endgenerate

    assign emu_link_rst_n_o = emu_reset_chain[1] & emu_rst_n_i;

endmodule


// Edge clock, divider, delay line and 1:4 gearing of one pair, named as in the image (link_a.sclk).
module link_pair (
    input        pin_clk,
    input        pin_frame
);

    wire eclk;
    wire sclk;
    wire delayed;
    wire [3:0] gear;

    ECLKSYNCB edge_sync (.ECLKI(pin_clk), .STOP(1'b0), .ECLKO(eclk));
    CLKDIVF #(.DIV("2.0")) divider (.CLKI(eclk), .RST(1'b0), .ALIGNWD(1'b0), .CDIVX(sclk));
    DELAYF #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(0)) delay (
        .A(pin_frame), .LOADN(1'b1), .MOVE(1'b0), .DIRECTION(1'b0), .Z(delayed)
    );
    IDDRX2F gearing (
        .D(delayed), .SCLK(sclk), .ECLK(eclk), .RST(1'b0), .ALIGNWD(1'b0),
        .Q0(gear[0]), .Q1(gear[1]), .Q2(gear[2]), .Q3(gear[3])
    );

    // Kept without loads, so the placer holds it by the pin.
    (* keep *) reg [3:0] gear_held = 4'd0;
    always @(posedge sclk)
        gear_held <= gear;

endmodule
