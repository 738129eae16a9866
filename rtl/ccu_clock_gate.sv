module ccu_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic rst_n,
  input  logic scan_en,
  output logic gated_clk
);

  // open while reset is asserted, so that gated registers see their synchronous reset
  logic open;

  assign open = enable | ~rst_n;

  ICGx1_ASAP7_75t_L u_icg (
    .CLK(clk),
    .ENA(open),
    .SE(scan_en),
    .GCLK(gated_clk)
  );

endmodule
