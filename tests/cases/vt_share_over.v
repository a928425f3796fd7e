// Netlist with two thirds of its cells in SLVT, which the Vt share check must refuse
module half_adder (a, b, sum, carry);
  input a;
  input b;
  output sum;
  output carry;

  XOR2xp5_ASAP7_75t_SL u_sum (
    .A(a),
    .B(b),
    .Y(sum)
  );
  AND2x2_ASAP7_75t_SL u_carry (
    .A(a),
    .B(b),
    .Y(carry)
  );
endmodule

module vt_share_over (a, b, sum, carry_n);
  input [1:0] a;
  input [1:0] b;
  output [1:0] sum;
  output carry_n;
  wire [1:0] carry;
  wire carry_any;

  half_adder u_low (.a(a[0]), .b(b[0]), .sum(sum[0]), .carry(carry[0]));
  half_adder u_high (.a(a[1]), .b(b[1]), .sum(sum[1]), .carry(carry[1]));
  OR2x2_ASAP7_75t_R u_any (
    .A(carry[0]),
    .B(carry[1]),
    .Y(carry_any)
  );
  INVx1_ASAP7_75t_L u_invert (
    .A(carry_any),
    .Y(carry_n)
  );
  TAPCELL_ASAP7_75t_R u_tap ();
endmodule
