// Shared widths and kind codes of the issue queue
package iq_pkg;

  localparam int TAG_WIDTH = 7;
  localparam int NUM_BUSES = 6;
  localparam int NUM_QUEUES = 4;
  localparam int NUM_BANKS = 4;
  localparam int PAYLOAD_WIDTH = 92;

  localparam logic [1:0] KIND_ALU = 2'd0;
  localparam logic [1:0] KIND_MUL = 2'd1;
  localparam logic [1:0] KIND_BRANCH = 2'd2;

endpackage
