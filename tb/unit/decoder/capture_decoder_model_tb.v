// Replays receiver records from a file through capture_decoder and writes the record stream
`timescale 1ns/1ps

module capture_decoder_model_tb;

    reg clk = 1'b0;
    always #5 clk = ~clk;

    reg core_rst = 1'b1;
    reg [47:0] time_now = 48'd0;
    always @(posedge clk) time_now <= time_now + 48'd1;

    reg        rx_valid = 1'b0;
    reg [1:0]  rx_kind = 2'd0;
    reg [31:0] rx_data = 32'd0;
    reg        rx_first = 1'b0;
    reg [47:0] rx_stamp = 48'd0;
    reg [1:0]  rx_status = 2'd0;

    wire         rec_valid;
    reg          rec_ready = 1'b1;
    wire [1:0]   rec_beat;
    wire [127:0] rec_header;
    wire [47:0]  rec_stamp;
    wire [11:0]  rec_seq;
    wire         rec_header_only;
    wire [31:0]  rec_data;
    wire [1:0]   rec_status;
    wire [2:0]   rec_event;
    wire [15:0]  rec_event_arg;
    wire [31:0]  reg_rdata;

    capture_decoder dut (
        .core_clk(clk),
        .core_rst(core_rst),
        .time_now(time_now),
        .rx_valid(rx_valid),
        .rx_kind(rx_kind),
        .rx_data(rx_data),
        .rx_first(rx_first),
        .rx_stamp(rx_stamp),
        .rx_status(rx_status),
        .rx_event(2'd0),
        .rx_reason(2'd0),
        .rec_valid(rec_valid),
        .rec_ready(rec_ready),
        .rec_beat(rec_beat),
        .rec_header(rec_header),
        .rec_stamp(rec_stamp),
        .rec_seq(rec_seq),
        .rec_header_only(rec_header_only),
        .rec_data(rec_data),
        .rec_status(rec_status),
        .rec_event(rec_event),
        .rec_event_arg(rec_event_arg),
        .reg_write(1'b0),
        .reg_read(1'b0),
        .reg_select(1'b0),
        .reg_addr(10'd0),
        .reg_wdata(32'd0),
        .reg_rdata(reg_rdata)
    );

    integer out_file;
    integer beats = 0;

    always @(posedge clk) begin
        if (!core_rst && rec_valid && rec_ready) begin
            beats = beats + 1;
            case (rec_beat)
                2'd0: $fdisplay(out_file, "H %012h %03h %0d %08h %08h %08h %08h", rec_stamp, rec_seq,
                                rec_header_only, rec_header[127:96], rec_header[95:64],
                                rec_header[63:32], rec_header[31:0]);
                2'd1: $fdisplay(out_file, "P %08h", rec_data);
                2'd2: $fdisplay(out_file, "E %0d", rec_status);
                default: $fdisplay(out_file, "V %0d %04h %012h", rec_event, rec_event_arg, rec_stamp);
            endcase
        end
    end

    // Light back-pressure on the record stream, or with +drops=FILE long stalls
    // that overflow the record FIFO. Each record dropped for lack of room is
    // logged with its stamp, so the model can drop the same ones.
    reg     long_stalls = 1'b0;
    integer stall_left = 0;
    integer drop_file = 0;
    integer drops = 0;

    always @(negedge clk) begin
        if (!long_stalls) begin
            rec_ready <= ($random & 15) != 0;
        end else if (stall_left > 0) begin
            stall_left = stall_left - 1;
        end else begin
            rec_ready <= !rec_ready;
            stall_left = rec_ready ? ($random & 511) : ($random & 255);
        end
    end

    always @(posedge clk) begin
        if (!core_rst && dut.overflow_drop) begin
            drops = drops + 1;
            $fdisplay(drop_file, "D %012h", dut.decision_stamp);
        end
    end

    reg [8*256-1:0] rx_path;
    reg [8*256-1:0] out_path;
    reg [8*256-1:0] drop_path;
    integer rx_file, status, count, n, idle, records, quiet;
    reg [47:0] stamp;
    reg [1:0]  record_status;
    reg [31:0] word;

    initial begin
        if (!$value$plusargs("rx=%s", rx_path) || !$value$plusargs("out=%s", out_path)) begin
            $display("FAIL capture_decoder_model_tb: +rx= and +out= are required");
            $finish;
        end
        rx_file = $fopen(rx_path, "r");
        out_file = $fopen(out_path, "w");
        if ($value$plusargs("drops=%s", drop_path)) begin
            long_stalls = 1'b1;
            drop_file = $fopen(drop_path, "w");
        end
        if (rx_file == 0 || out_file == 0 || (long_stalls && drop_file == 0)) begin
            $display("FAIL capture_decoder_model_tb: cannot open files");
            $finish;
        end
        $fdisplay(out_file, "# record stream of capture_decoder (written by capture_decoder_model_tb)");

        repeat (4) @(negedge clk);
        core_rst = 1'b0;
        records = 0;
        status = $fscanf(rx_file, "R %h %d %d", stamp, record_status, count);
        while (status == 3) begin
            for (n = 0; n < count; n = n + 1) begin
                status = $fscanf(rx_file, " %h", word);
                rx_valid = 1'b1;
                rx_kind = 2'd0;
                rx_first = n == 0;
                rx_data = word;
                rx_stamp = stamp;
                @(negedge clk);
                // the link delivers three DWs in four core_clk cycles
                if (n % 3 == 2) begin
                    rx_valid = 1'b0;
                    @(negedge clk);
                end
            end
            rx_valid = 1'b1;
            rx_first = 1'b0;
            rx_kind = 2'd1;
            rx_status = record_status;
            @(negedge clk);
            rx_valid = 1'b0;
            idle = $random & 3;
            for (n = 0; n < idle; n = n + 1)
                @(negedge clk);
            records = records + 1;
            status = $fscanf(rx_file, " R %h %d %d", stamp, record_status, count);
        end

        long_stalls = 1'b0;
        quiet = 0;
        while (quiet < 200) begin
            @(negedge clk);
            quiet = rec_valid ? 0 : quiet + 1;
        end
        $fclose(out_file);
        if (drop_file != 0)
            $fclose(drop_file);
        $display("capture_decoder_model_tb: %0d records in, %0d beats out, %0d dropped for room", records,
                 beats, drops);
        $finish;
    end

endmodule
