// Signed sine and cosine of a 16-bit angle from the quarter-wave table, latency 1 cycle.
module eq_sincos #(
  parameter int LATENCY = 1
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        in_valid,
  input  logic [15:0] in_angle,
  output logic        out_valid,
  output logic [12:0] out_sin,
  output logic [12:0] out_cos
);

  // Quadrant and table index
  logic [1:0]  quadrant;
  logic [7:0]  sin_index;
  logic [7:0]  cos_index;
  logic        sin_negative;
  logic        cos_negative;
  logic [11:0] sin_magnitude;
  logic [11:0] cos_magnitude;

  assign quadrant = in_angle[15:14];
  assign sin_index = quadrant[0] ? ~in_angle[13:6] : in_angle[13:6];
  assign cos_index = ~sin_index;
  assign sin_negative = quadrant[1];
  assign cos_negative = quadrant[1] ^ quadrant[0];

  // Table lookup
  assign sin_magnitude = eq_tables_pkg::sine(sin_index);
  assign cos_magnitude = eq_tables_pkg::sine(cos_index);

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    out_sin <= sin_negative ? -{1'b0, sin_magnitude} : {1'b0, sin_magnitude};
    out_cos <= cos_negative ? -{1'b0, cos_magnitude} : {1'b0, cos_magnitude};
  end

endmodule
