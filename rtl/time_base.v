// 48-bit time base in 10 ns ticks with a free-running Gray copy for the receivers
module time_base (
    input             core_clk,
    input             core_rst,
    input             load,
    input      [47:0] load_value,
    output reg [47:0] time_now,
    output reg [47:0] time_gray
);

    always @(posedge core_clk) begin
        if (core_rst)
            time_now <= 48'd0;
        else if (load)
            time_now <= load_value;
        else
            time_now <= time_now + 48'd1;
    end

    // The Gray copy counts a free-running tick that a load never touches, so
    // exactly one of its bits changes per tick and an sclk sample is always the
    // old or the new value. Each receiver adds the difference between
    // time_now and this count in core_clk. The copy lags by one tick.
    reg [47:0] free_count;

    always @(posedge core_clk) begin
        if (core_rst) begin
            free_count <= 48'd0;
            time_gray  <= 48'd0;
        end else begin
            free_count <= free_count + 48'd1;
            time_gray  <= free_count ^ {1'b0, free_count[47:1]};
        end
    end

endmodule
