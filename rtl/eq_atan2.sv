// Angle of a complex value (X, Y) as a 16-bit fraction of a turn, latency 7 cycles.
// We fold the value into the first octant, normalize it to nine bits, divide with the
// reciprocal table and look the ratio up in the arctangent table. The last stage puts
// the angle back into its octant with one add.
module eq_atan2 #(
  parameter int WIDTH = 24,
  parameter int LATENCY = 7
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_x,
  input  logic [WIDTH-1:0] in_y,
  output logic             out_valid,
  output logic [15:0]      out_angle
);

  localparam int MSB_BITS = $clog2(WIDTH);

  logic [LATENCY-1:0] valid_pipe;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_pipe <= '0;
    end else begin
      valid_pipe <= {valid_pipe[LATENCY-2:0], in_valid};
    end
  end

  assign out_valid = valid_pipe[LATENCY-1];

  // Absolute values and swap
  logic [WIDTH-1:0] abs_x;
  logic [WIDTH-1:0] abs_y;
  logic             swap;

  assign abs_x = in_x[WIDTH-1] ? -in_x : in_x;
  assign abs_y = in_y[WIDTH-1] ? -in_y : in_y;
  assign swap = abs_y > abs_x;

  logic [WIDTH-1:0] big_1;
  logic [WIDTH-1:0] small_1;
  logic             swapped_1;
  logic             x_negative_1;
  logic             y_negative_1;

  always_ff @(posedge clk) begin
    big_1 <= swap ? abs_y : abs_x;
    small_1 <= swap ? abs_x : abs_y;
    swapped_1 <= swap;
    x_negative_1 <= in_x[WIDTH-1];
    y_negative_1 <= in_y[WIDTH-1];
  end

  // Leading one
  logic [MSB_BITS-1:0] leading_one;

  always_comb begin
    leading_one = '0;
    for (int i = 0; i < WIDTH; i++) begin
      if (big_1[i]) begin
        leading_one = MSB_BITS'(i);
      end
    end
  end

  logic [WIDTH-1:0]    big_2;
  logic [WIDTH-1:0]    small_2;
  logic [MSB_BITS-1:0] msb_2;
  logic                swapped_2;
  logic                x_negative_2;
  logic                y_negative_2;

  always_ff @(posedge clk) begin
    big_2 <= big_1;
    small_2 <= small_1;
    msb_2 <= leading_one;
    swapped_2 <= swapped_1;
    x_negative_2 <= x_negative_1;
    y_negative_2 <= y_negative_1;
  end

  // Align to nine bits
  // Shifting {value, 8'b0} right by msb gives value >> (msb - 8) or value << (8 - msb)
  // with one shifter.
  logic [WIDTH+7:0] big_aligned;
  logic [WIDTH+7:0] small_aligned;

  assign big_aligned = {big_2, 8'b0} >> msb_2;
  assign small_aligned = {small_2, 8'b0} >> msb_2;

  logic [8:0] big_3;
  logic [8:0] small_3;
  logic       swapped_3;
  logic       x_negative_3;
  logic       y_negative_3;

  always_ff @(posedge clk) begin
    big_3 <= big_aligned[8:0];
    small_3 <= small_aligned[8:0];
    swapped_3 <= swapped_2;
    x_negative_3 <= x_negative_2;
    y_negative_3 <= y_negative_2;
  end

  // Reciprocal lookup
  logic [8:0] reciprocal_4;
  logic [8:0] small_4;
  logic       swapped_4;
  logic       x_negative_4;
  logic       y_negative_4;

  always_ff @(posedge clk) begin
    reciprocal_4 <= eq_tables_pkg::recip9(big_3[7:0]);
    small_4 <= small_3;
    swapped_4 <= swapped_3;
    x_negative_4 <= x_negative_3;
    y_negative_4 <= y_negative_3;
  end

  // Ratio
  // The ratio cannot pass 256 because small <= big, and the arctangent table returns
  // its last entry for any larger index, so no clamp is needed here.
  logic [17:0] quotient;

  assign quotient = small_4 * reciprocal_4;

  logic [8:0] ratio_5;
  logic       swapped_5;
  logic       x_negative_5;
  logic       y_negative_5;

  always_ff @(posedge clk) begin
    ratio_5 <= quotient[16:8];
    swapped_5 <= swapped_4;
    x_negative_5 <= x_negative_4;
    y_negative_5 <= y_negative_4;
  end

  // Arctangent lookup and offset
  logic [13:0] arctan_6;
  logic [15:0] base_6;
  logic        negate_6;

  always_ff @(posedge clk) begin
    arctan_6 <= eq_tables_pkg::arctan(ratio_5);
    if (swapped_5) begin
      base_6 <= y_negative_5 ? 16'd49152 : 16'd16384;
    end else begin
      base_6 <= x_negative_5 ? 16'd32768 : 16'd0;
    end
    negate_6 <= swapped_5 ^ x_negative_5 ^ y_negative_5;
  end

  // Back to the quadrant
  // A zero input needs no special case, because it aligns to zero, reads ATAN[0] = 0
  // and lands in the first quadrant.
  logic [15:0] offset;

  assign offset = negate_6 ? -{2'b0, arctan_6} : {2'b0, arctan_6};

  always_ff @(posedge clk) begin
    out_angle <= base_6 + offset;
  end

endmodule
