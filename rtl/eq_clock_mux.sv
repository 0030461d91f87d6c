// Core clock select: scan_clk while scan_mode is high, else the PLL output
module eq_clock_mux (
  input  logic clk_pll,
  input  logic clk_scan,
  input  logic scan_mode,
  output logic clk_out
);

  logic functional;

  INVx2_ASAP7_75t_SL u_invert (
    .A(scan_mode),
    .Y(functional)
  );

  AO22x2_ASAP7_75t_SL u_select (
    .A1(clk_pll),
    .A2(functional),
    .B1(clk_scan),
    .B2(scan_mode),
    .Y (clk_out)
  );

endmodule
