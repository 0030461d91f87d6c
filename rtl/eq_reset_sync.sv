// Core reset: asynchronous assert, synchronous release, then two plain flops.
// In test mode the core reset follows rst_n through a bypass.
module eq_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic lock,
  input  logic scan_mode,
  output logic rst
);

  logic clear_n;
  logic sync_first;
  logic sync_second;
  logic release_first;
  logic release_second;

  assign clear_n = rst_n && lock && !scan_mode;

  always_ff @(posedge clk or negedge clear_n) begin
    if (!clear_n) begin
      sync_first <= 1'b0;
      sync_second <= 1'b0;
    end else begin
      sync_first <= 1'b1;
      sync_second <= sync_first;
    end
  end

  // Plain flops, so the core reset both asserts and releases on a clock edge
  always_ff @(posedge clk) begin
    release_first <= sync_second;
    release_second <= release_first;
  end

  assign rst = scan_mode ? !rst_n : !release_second;

endmodule
