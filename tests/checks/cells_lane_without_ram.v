module cells_lane_without_ram (
  input  a,
  output y
);

  wire [8:0] chain;

  assign chain[0] = a;
  assign y = chain[8];

  INVx1_ASAP7_75t_R \lane[0].u_lane/u_invert  (.A(chain[0]), .Y(chain[1]));
  TIELOx1_ASAP7_75t_R \lane[0].u_rob/u_tie  ();
  fakeram_256x128 \lane[0].u_ram/u_ram  ();

  INVx1_ASAP7_75t_R \lane[1].u_lane/u_invert  (.A(chain[1]), .Y(chain[2]));
  TIELOx1_ASAP7_75t_R \lane[1].u_rob/u_tie  ();
  fakeram_256x128 \lane[1].u_ram/u_ram  ();

  INVx1_ASAP7_75t_R \lane[2].u_lane/u_invert  (.A(chain[2]), .Y(chain[3]));
  TIELOx1_ASAP7_75t_R \lane[2].u_rob/u_tie  ();
  fakeram_256x128 \lane[2].u_ram/u_ram  ();

  INVx1_ASAP7_75t_R \lane[3].u_lane/u_invert  (.A(chain[3]), .Y(chain[4]));
  TIELOx1_ASAP7_75t_R \lane[3].u_rob/u_tie  ();
  fakeram_256x128 \lane[3].u_ram/u_ram  ();

  INVx1_ASAP7_75t_R \lane[4].u_lane/u_invert  (.A(chain[4]), .Y(chain[5]));
  TIELOx1_ASAP7_75t_R \lane[4].u_rob/u_tie  ();
  fakeram_256x128 \lane[4].u_ram/u_ram  ();

  INVx1_ASAP7_75t_R \lane[5].u_lane/u_invert  (.A(chain[5]), .Y(chain[6]));
  TIELOx1_ASAP7_75t_R \lane[5].u_rob/u_tie  ();

  INVx1_ASAP7_75t_R \lane[6].u_lane/u_invert  (.A(chain[6]), .Y(chain[7]));
  TIELOx1_ASAP7_75t_R \lane[6].u_rob/u_tie  ();
  fakeram_256x128 \lane[6].u_ram/u_ram  ();

  INVx1_ASAP7_75t_R \lane[7].u_lane/u_invert  (.A(chain[7]), .Y(chain[8]));
  TIELOx1_ASAP7_75t_R \lane[7].u_rob/u_tie  ();
  fakeram_256x128 \lane[7].u_ram/u_ram  ();

endmodule
