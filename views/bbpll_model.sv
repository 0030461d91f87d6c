// Behavioral model of bbpll for simulation: 24 output cycles per reference cycle
`timescale 1ns/1ps
module bbpll (
  input  logic       ref_clk,
  input  logic       enable,
  input  logic [3:0] trim,
  output logic       clk_out,
  output logic       lock
);

  localparam int MULTIPLY = 24;
  localparam int LOCK_CYCLES = 16;

  realtime ref_period = 25.0;
  realtime last_edge = 0.0;
  int edges_enabled = 0;

  initial begin
    clk_out = 1'b0;
    lock = 1'b0;
  end

  // Lock follows the enable after a fixed count of reference edges, and drops at
  // once with the enable. The lock output settles 300 ps after the reference edge.
  always @(posedge ref_clk or negedge enable) begin
    if (!enable) begin
      edges_enabled <= 0;
      lock <= 1'b0;
    end else begin
      if (last_edge > 0.0)
        ref_period = $realtime - last_edge;
      last_edge = $realtime;
      if (edges_enabled < LOCK_CYCLES)
        edges_enabled <= edges_enabled + 1;
      lock <= #0.3 (edges_enabled >= LOCK_CYCLES - 1);
    end
  end

  // Free-running output at 24 times the measured reference frequency. The clock
  // keeps running while the PLL relocks.
  always begin
    if (enable) begin
      clk_out = 1'b1;
      #(ref_period / (2 * MULTIPLY));
      clk_out = 1'b0;
      #(ref_period / (2 * MULTIPLY));
    end else begin
      clk_out = 1'b0;
      @(posedge enable);
    end
  end

endmodule
