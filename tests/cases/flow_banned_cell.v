module flow_banned_cell (
  input  a,
  input  b,
  output y,
  output z
);

  wire n1;

  INVxp33_ASAP7_75t_R u_inv (
    .A(a),
    .Y(n1)
  );

  NAND2x1_ASAP7_75t_R u_nand (
    .A(n1),
    .B(b),
    .Y(y)
  );

  DFFHQx4_ASAP7_75t_R u_flop (
    .CLK(a),
    .D(b),
    .Q(z)
  );

endmodule
