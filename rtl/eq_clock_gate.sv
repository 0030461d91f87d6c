// Clock gate for one unit, held open HOLD cycles after its last request
module eq_clock_gate #(
  parameter int HOLD = 4
) (
  input  logic clk,
  input  logic rst,
  input  logic enable,
  input  logic test_enable,
  output logic gclk
);

  logic [$clog2(HOLD + 1)-1:0] hold_count;
  logic                        open;

  always_ff @(posedge clk) begin
    if (rst) begin
      hold_count <= '0;
    end else if (enable) begin
      hold_count <= HOLD[$clog2(HOLD + 1)-1:0];
    end else if (hold_count != '0) begin
      hold_count <= hold_count - 1'b1;
    end
  end

  // The core reset opens the gate so that synchronous resets reach the unit.
  assign open = enable || (hold_count != '0) || rst;

  ICGx2_ASAP7_75t_SL u_cell (
    .CLK (clk),
    .ENA (open),
    .SE  (test_enable),
    .GCLK(gclk)
  );

endmodule
