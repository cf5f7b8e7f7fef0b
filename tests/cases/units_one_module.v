// A netlist without the design's units, for the count by unit's failure case
module graupel_seq(a, y);
  input a;
  output y;
  sg13g2_inv_1 u_inverter (
    .A(a),
    .Y(y)
  );
endmodule
