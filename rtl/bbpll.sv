// Baseband PLL, ports only; the macro's views are in views/
(* blackbox *)
module bbpll (
  input  logic       ref_clk,
  input  logic       enable,
  input  logic [3:0] trim,
  output logic       clk_out,
  output logic       lock
);
endmodule
