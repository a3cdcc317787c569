// Ring checker: counts a decompressor's records and takes a CRC-32 of its stream.
module stream_check (
    input              core_clk,
    input              core_rst,
    input              clear,

    input              rec_valid,
    output reg         rec_ready,
    input      [1:0]   rec_beat,
    input      [127:0] rec_header,
    input      [47:0]  rec_stamp,
    input      [11:0]  rec_seq,
    input              rec_header_only,
    input      [31:0]  rec_data,
    input      [1:0]   rec_status,
    input      [2:0]   rec_event,
    input      [15:0]  rec_event_arg,

    output reg [31:0]  records,
    output     [31:0]  stream_crc,
    output reg [31:0]  ring_errors,
    output reg [31:0]  events
);

    localparam [2:0] EVENT_RING_ERROR = 3'd6;

    function [31:0] crc_step;
        input [31:0] crc;
        input [31:0] data;
        integer bit_number;
        begin
            crc_step = crc;
            for (bit_number = 31; bit_number >= 0; bit_number = bit_number - 1)
                crc_step = {crc_step[30:0], 1'b0} ^
                           ((crc_step[31] ^ data[bit_number]) ? 32'h04C11DB7 : 32'd0);
        end
    endfunction

    // beat serializer
    // A header beat is seven DWs and an event three, so the checker holds
    // rec_ready low while they leave one a cycle. Each DW's share of the CRC
    // is registered before it enters the CRC, so the loop holds only the CRC's
    // own share. The ready is a flip-flop set from the next count, so that the
    // fork at the top level decides from registers.
    reg [223:0] pending;
    reg [2:0]   pending_count;
    reg [31:0]  crc_input_term;
    reg         crc_input_valid;
    reg [31:0]  crc;

    assign stream_crc = ~crc;

    wire take = rec_valid && rec_ready;

    // registered clears
    // The clear and the core reset act a cycle late, from local flip-flops,
    // because the run bit behind the clear comes from across the die. This is
    // safe because the first beat of a new decode needs a round trip to the
    // SRAM, so no beat can arrive in the cycle of the clear or the next.
    reg clear_serializer;
    reg clear_counters;

    // keep, so that yosys does not merge the copies
    (* keep *)
    always @(posedge core_clk) begin
        clear_serializer <= core_rst || clear;
        clear_counters <= core_rst || clear;
    end

    always @(posedge core_clk) begin
        if (clear_counters) begin
            records <= 32'd0;
            ring_errors <= 32'd0;
            events <= 32'd0;
        end else if (take) begin
            if (rec_beat == 2'd0)
                records <= records + 32'd1;
            if (rec_beat == 2'd3) begin
                events <= events + 32'd1;
                if (rec_event == EVENT_RING_ERROR)
                    ring_errors <= ring_errors + 32'd1;
            end
        end
    end

    always @(posedge core_clk) begin
        if (clear_serializer) begin
            pending <= 224'd0;
            pending_count <= 3'd0;
            rec_ready <= 1'b1;
            crc_input_term <= 32'd0;
            crc_input_valid <= 1'b0;
            crc <= 32'hFFFFFFFF;
        end else begin
            // The CRC step is linear, so the DW's share is taken a cycle
            // ahead and only the CRC's own share is left in the loop.
            crc_input_term <= crc_step(32'd0, pending[223:192]);
            crc_input_valid <= pending_count != 3'd0;
            if (crc_input_valid)
                crc <= crc_step(crc, 32'd0) ^ crc_input_term;

            rec_ready <= take ? rec_beat == 2'd1 || rec_beat == 2'd2 : pending_count <= 3'd2;

            if (take) begin
                case (rec_beat)
                    2'd0: begin
                        pending <= {8'h48, 11'd0, rec_header_only, rec_seq, 16'd0, rec_stamp, rec_header};
                        pending_count <= 3'd7;
                    end
                    2'd1: begin
                        pending <= {rec_data, 192'd0};
                        pending_count <= 3'd1;
                    end
                    2'd2: begin
                        pending <= {8'h45, 22'd0, rec_status, 192'd0};
                        pending_count <= 3'd1;
                    end
                    default: begin
                        pending <= {8'h56, 5'd0, rec_event, rec_event_arg, 16'd0, rec_stamp, 128'd0};
                        pending_count <= 3'd3;
                    end
                endcase
            end else if (pending_count != 3'd0) begin
                pending <= {pending[191:0], 32'd0};
                pending_count <= pending_count - 3'd1;
            end
        end
    end

endmodule
