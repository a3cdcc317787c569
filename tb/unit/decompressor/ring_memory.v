// Ring read client model: 8-word bursts, in-order returns, stalls, corrected and uncorrectable words
`timescale 1ns/1ps

module ring_memory #(
    parameter ADDRESS_BITS = 21,
    parameter QUEUE_DEPTH = 16
) (
    input             clk,
    input             rst,

    input      [7:0]  request_stall,
    input      [7:0]  return_gap,
    input      [7:0]  latency_min,
    input      [7:0]  latency_max,
    input      [31:0] seed,

    input             rd_req_valid,
    output reg        rd_req_ready,
    input      [17:0] rd_req_addr,
    output reg        rd_valid,
    output reg [63:0] rd_data,
    output reg        rd_error,
    output reg        rd_corrected,

    output reg [31:0] requests,
    output reg [31:0] protocol_errors
);

    localparam WORDS = 1 << ADDRESS_BITS;

    reg [63:0] data_memory [0:WORDS-1];
    // 1 uncorrectable, 2 corrected
    reg [1:0]  error_memory [0:WORDS-1];

    // random source
    reg [31:0] state;
    function [31:0] xorshift;
        input [31:0] value;
        reg   [31:0] next;
        begin
            next = value ^ (value << 13);
            next = next ^ (next >> 17);
            xorshift = next ^ (next << 5);
        end
    endfunction

    wire [31:0] random_a = xorshift(state);
    wire [31:0] random_b = xorshift(random_a);
    wire [31:0] random_c = xorshift(random_b);

    // request queue
    reg [17:0] queue_address [0:QUEUE_DEPTH-1];
    reg [63:0] queue_due [0:QUEUE_DEPTH-1];
    reg [4:0]  queue_write;
    reg [4:0]  queue_read;
    reg [5:0]  queue_count;
    reg [2:0]  burst_word;
    reg [63:0] cycle;
    reg [63:0] last_due;

    // held request
    reg        held_valid;
    reg [17:0] held_address;

    wire [63:0] latency = {56'd0, latency_min}
                        + (latency_max > latency_min ? random_b % ({24'd0, latency_max - latency_min} + 32'd1) : 64'd0);
    wire [63:0] due_now = cycle + latency > last_due ? cycle + latency : last_due;
    wire [ADDRESS_BITS-1:0] word_address = {queue_address[queue_read[3:0]], burst_word};
    wire        return_now = queue_count != 6'd0 && queue_due[queue_read[3:0]] <= cycle &&
                             (random_c % 100) >= {24'd0, return_gap};

    integer handle;
    reg [8*256-1:0] file_name;

    initial begin
        if ($value$plusargs("ring=%s", file_name))
            $readmemh(file_name, data_memory);
        if ($value$plusargs("errors=%s", file_name)) begin
            handle = $fopen(file_name, "r");
            if (handle != 0) begin
                $fclose(handle);
                $readmemh(file_name, error_memory);
            end
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            state <= seed == 32'd0 ? 32'h1234_5678 : seed;
            rd_req_ready <= 1'b0;
            rd_valid <= 1'b0;
            rd_data <= 64'd0;
            rd_error <= 1'b0;
            rd_corrected <= 1'b0;
            queue_write <= 5'd0;
            queue_read <= 5'd0;
            queue_count <= 6'd0;
            burst_word <= 3'd0;
            cycle <= 64'd0;
            last_due <= 64'd0;
            requests <= 32'd0;
            protocol_errors <= 32'd0;
            held_valid <= 1'b0;
            held_address <= 18'd0;
        end else begin
            state <= random_c;
            cycle <= cycle + 64'd1;

            // A request must not change while it waits for ready.
            if (held_valid && rd_req_valid && rd_req_addr != held_address) begin
                $display("ERROR: request address changed from %05h to %05h while waiting", held_address, rd_req_addr);
                protocol_errors <= protocol_errors + 32'd1;
            end
            held_valid <= rd_req_valid && !rd_req_ready;
            held_address <= rd_req_addr;

            if (rd_req_valid && rd_req_ready) begin
                if (({14'd0, rd_req_addr} >> (ADDRESS_BITS - 3)) != 32'd0 || queue_count == QUEUE_DEPTH) begin
                    $display("ERROR: request %05h outside the memory or queue full", rd_req_addr);
                    protocol_errors <= protocol_errors + 32'd1;
                end
                queue_address[queue_write[3:0]] <= rd_req_addr;
                queue_due[queue_write[3:0]] <= due_now;
                last_due <= due_now;
                queue_write <= queue_write + 5'd1;
                requests <= requests + 32'd1;
            end
            rd_req_ready <= (random_a % 100) >= {24'd0, request_stall};

            rd_valid <= 1'b0;
            rd_error <= 1'b0;
            rd_corrected <= 1'b0;
            if (return_now) begin
                rd_valid <= 1'b1;
                rd_error <= error_memory[word_address] === 2'd1;
                rd_corrected <= error_memory[word_address] === 2'd2;
                rd_data <= error_memory[word_address] === 2'd1 ? data_memory[word_address] ^ {random_a, random_b}
                                                                 : data_memory[word_address];
                burst_word <= burst_word + 3'd1;
                if (burst_word == 3'd7)
                    queue_read <= queue_read + 5'd1;
            end
            queue_count <= queue_count + (rd_req_valid && rd_req_ready ? 6'd1 : 6'd0)
                                       - (return_now && burst_word == 3'd7 ? 6'd1 : 6'd0);
        end
    end

endmodule
