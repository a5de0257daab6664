module ewt_tile (a, b, y, z);
  input a;
  input b;
  output y;
  output z;
  wire n1;
  wire n2;
  INVx1_ASAP7_75t_SL u_inv_a (.A(a), .Y(n1));
  NAND2xp5_ASAP7_75t_SL u_nand (.A(n1), .B(b), .Y(n2));
  BUFx2_ASAP7_75t_R u_buf_y (.A(n2), .Y(y));
  BUFx2_ASAP7_75t_L u_buf_z (.A(n1), .Y(z));
endmodule
