module emporia_eq #(
  parameter int LANES = 2
) (
  input  logic        ref_clk,
  input  logic        rst_n,
  input  logic        pll_enable,
  input  logic [3:0]  pll_trim,

  input  logic        tone_valid,
  input  logic [71:0] tone_data,

  output logic        out_valid,
  input  logic        out_ready,
  output logic [89:0] out_data,

  input  logic        scan_clk,
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  // body: to be written

endmodule
