module vt_slvt_heavy (
  input  a,
  input  b,
  input  c,
  output y
);

  wire first;
  wire second;
  wire third;
  wire fourth;

  NAND2x1_ASAP7_75t_SL u_nand (.A(a), .B(b), .Y(first));
  INVx1_ASAP7_75t_SL u_invert (.A(first), .Y(second));
  AND2x2_ASAP7_75t_R u_and (.A(second), .B(c), .Y(third));
  BUFx2_ASAP7_75t_R u_buffer (.A(third), .Y(fourth));
  BUFx2_ASAP7_75t_L u_output (.A(fourth), .Y(y));
  TAPCELL_ASAP7_75t_L u_tap ();
  DECAPx1_ASAP7_75t_R u_decap ();

endmodule
