module off_list (a, b, c, d, e, f, y);
  input a, b, c, d, e, f;
  output y;

  AO33x2_ASAP7_75t_R u_twin (.A1(a), .A2(b), .A3(c), .B1(d), .B2(e), .B3(f), .Y(y));
  NAND2x1_ASAP7_75t_R u_nand (.A(a), .B(b), .Y());
endmodule
