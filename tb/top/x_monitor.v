// Unknown values on the image's control outputs once reset has settled
`timescale 1ps/1ps
module x_monitor (
    input         board_rst_n,
    input  [1:0]  sram_clk,
    input  [20:0] sram_addr,
    input         sram_ce_n,
    input         sram_we_n,
    input         sram_adv,
    input         emu_link_rst_n,
    input         emu_rx_credit,
    input  [1:0]  emu_rx_credit_class,
    input         emu_tx_valid,
    input         emu_tx_last,
    input         spi_miso,
    input         spi_cs_n,
    input         irq_n,
    output reg [31:0] unknowns
);

    // MISO is only driven while chip select is low, so it is checked then.
    wire [32:0] controls = {sram_clk, sram_addr, sram_ce_n, sram_we_n, sram_adv,
                            emu_link_rst_n, emu_rx_credit, emu_rx_credit_class,
                            emu_tx_valid, emu_tx_last, irq_n};
    wire miso_checked = spi_cs_n === 1'b0 ? spi_miso : 1'b0;

    reg [63:0] settle_ps;
    reg        armed;
    integer    reports;

    initial begin
        unknowns = 0;
        reports = 0;
        armed = 1'b0;
        settle_ps = 64'd20_000_000;
        if ($value$plusargs("x_settle_ps=%d", settle_ps)) ;
    end

    always @(posedge board_rst_n) begin
        armed = 1'b0;
        #(settle_ps);
        if (board_rst_n === 1'b1) begin
            armed = 1'b1;
            check;
        end
    end

    always @(negedge board_rst_n) armed = 1'b0;

    always @(controls or miso_checked) if (armed) check;

    task check;
        begin
            if (^{controls, miso_checked} === 1'bx) begin
                unknowns = unknowns + 1;
                if (reports < 20) begin
                    reports = reports + 1;
                    $display("TB ERROR unknown control output at %0t ps: %b miso %b", $time, controls,
                             miso_checked);
                end
            end
        end
    endtask

endmodule
