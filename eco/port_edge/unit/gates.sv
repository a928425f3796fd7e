// Generic gates with transport delays, for the unit netlists
`timescale 1ps/1ps

// Nonblocking assignments with a delay are transport delays, so a pulse shorter than the
// gate's delay still passes, as the edge of a reset reaches each flop on its own path.
module unit_and #(parameter int DELAY = 1) (input logic A, input logic B, output logic Y);
  always @(A or B) Y <= #DELAY A & B;
endmodule

module unit_nand #(parameter int DELAY = 1) (input logic A, input logic B, output logic Y);
  always @(A or B) Y <= #DELAY ~(A & B);
endmodule

module unit_or #(parameter int DELAY = 1) (input logic A, input logic B, output logic Y);
  always @(A or B) Y <= #DELAY A | B;
endmodule

module unit_nor #(parameter int DELAY = 1) (input logic A, input logic B, output logic Y);
  always @(A or B) Y <= #DELAY ~(A | B);
endmodule

module unit_xor #(parameter int DELAY = 1) (input logic A, input logic B, output logic Y);
  always @(A or B) Y <= #DELAY A ^ B;
endmodule

module unit_xnor #(parameter int DELAY = 1) (input logic A, input logic B, output logic Y);
  always @(A or B) Y <= #DELAY ~(A ^ B);
endmodule

module unit_not #(parameter int DELAY = 1) (input logic A, output logic Y);
  always @(A) Y <= #DELAY ~A;
endmodule

module unit_buf #(parameter int DELAY = 1) (input logic A, output logic Y);
  always @(A) Y <= #DELAY A;
endmodule

module unit_mux #(parameter int DELAY = 1) (input logic A, input logic B, input logic S, output logic Y);
  always @(A or B or S) Y <= #DELAY S ? B : A;
endmodule

// The flop samples D at the clock edge with no setup or hold time, and its delay is from
// the clock to Q.
module unit_flop #(parameter int DELAY = 1) (input logic C, input logic D, output logic Q);
  always @(posedge C) Q <= #DELAY D;
endmodule
