// Two-flop synchronizer, kept off the scan chains
module eq_sync (
  input  logic clk,
  input  logic in,
  output logic out
);

  logic first;

  always_ff @(posedge clk) begin
    first <= in;
    out <= first;
  end

endmodule
