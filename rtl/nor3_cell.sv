module nor3_cell (
  input  logic a,
  input  logic b,
  input  logic c,
  output logic y
);

  NOR3x1_ASAP7_75t_R u_cell (
    .A(a),
    .B(b),
    .C(c),
    .Y(y)
  );

endmodule
