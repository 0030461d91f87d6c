// Clock buffer for a clock output to a neighbor block. The wrapper keeps the cell's name
// stable, so the clock tree script finds the branch and the constraints name its pins.
module eq_clock_buf (
  input  logic clk,
  output logic clk_out
);

  BUFx12f_ASAP7_75t_SL u_cell (
    .A(clk),
    .Y(clk_out)
  );

endmodule
