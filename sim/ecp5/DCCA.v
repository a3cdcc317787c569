`timescale 1ns / 1ps
// ECP5 primary clock buffer with enable, behavioral model for simulation only.
module DCCA (
    input  wire CLKI,
    input  wire CE,
    output wire CLKO
);

    assign CLKO = CLKI & CE;

endmodule
