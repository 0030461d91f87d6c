// Equalizes and rotates one stream of one tone, latency 7 cycles.
// The weights are applied in eq_equalize while, in parallel, we form the tone's angle
// from the phase and slope, look up its sine and cosine and scale them by the blanking
// gain. The last three stages rotate the equalized sample with three multipliers and
// saturate the point.
module eq_lane #(
  parameter int LATENCY = 7
) (
  input  logic               clk,
  input  logic               rst,
  input  logic               in_valid,
  input  logic [55:0]        in_weights,
  input  logic [47:0]        in_tone,
  input  logic [15:0]        in_phase,
  input  logic [15:0]        in_slope,
  input  logic signed [11:0] in_offset,
  input  logic [15:0]        in_gain,
  input  logic               in_zero,
  output logic               out_valid,
  output logic [15:0]        out_re,
  output logic [15:0]        out_im
);

  localparam int EQUALIZE_LATENCY = 4;

  logic [LATENCY-1:0] valid_pipe;
  logic [LATENCY-2:0] zero_pipe;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_pipe <= '0;
    end else begin
      valid_pipe <= {valid_pipe[LATENCY-2:0], in_valid};
    end
  end

  always_ff @(posedge clk) begin
    zero_pipe <= {zero_pipe[LATENCY-3:0], in_zero};
  end

  assign out_valid = valid_pipe[LATENCY-1];

  // Weights
  logic [17:0] equalized_re;
  logic [17:0] equalized_im;

  eq_equalize #(
    .LATENCY(EQUALIZE_LATENCY)
  ) u_equalize (
    .clk       (clk),
    .rst       (rst),
    .in_valid  (in_valid),
    .in_weights(in_weights),
    .in_tone   (in_tone),
    .out_valid (),
    .out_re    (equalized_re),
    .out_im    (equalized_im)
  );

  // Input capture
  logic [15:0]        phase_1;
  logic signed [15:0] slope_1;
  logic signed [11:0] offset_1;
  logic [15:0]        gain_1;

  always_ff @(posedge clk) begin
    phase_1 <= in_phase;
    slope_1 <= in_slope;
    offset_1 <= in_offset;
    gain_1 <= in_gain;
  end

  // Tone angle
  // The phase enters the slope product as one more row of its adder tree, so this
  // stage still holds a single multiplier. Only bits 23:8 matter, because the angle
  // wraps modulo a turn and the phase row has no bits below 8.
  logic signed [27:0] angle_product;
  logic [15:0]        angle_2;
  logic [15:0]        gain_2;

  assign angle_product = slope_1 * offset_1 + $signed({4'b0, phase_1, 8'b0});

  always_ff @(posedge clk) begin
    angle_2 <= angle_product[23:8];
    gain_2 <= gain_1;
  end

  // Sine and cosine
  logic [12:0] sin_3;
  logic [12:0] cos_3;
  logic [15:0] gain_3;

  eq_sincos #(
    .LATENCY(1)
  ) u_sincos (
    .clk      (clk),
    .rst      (rst),
    .in_valid (valid_pipe[1]),
    .in_angle (angle_2),
    .out_valid(),
    .out_sin  (sin_3),
    .out_cos  (cos_3)
  );

  always_ff @(posedge clk) begin
    gain_3 <= gain_2;
  end

  // Blanking gain
  logic signed [29:0] cos_scaled;
  logic signed [29:0] sin_scaled;
  logic signed [16:0] cos_4;
  logic signed [16:0] sin_4;

  assign cos_scaled = $signed(cos_3) * $signed({1'b0, gain_3});
  assign sin_scaled = $signed(sin_3) * $signed({1'b0, gain_3});

  always_ff @(posedge clk) begin
    cos_4 <= cos_scaled[28:12];
    sin_4 <= sin_scaled[28:12];
  end

  // Pre-sums of the rotor and the equalized sample
  logic signed [16:0] cos_5;
  logic signed [16:0] sin_5;
  logic signed [17:0] rotor_difference_5;
  logic signed [17:0] sample_re_5;
  logic signed [18:0] sample_sum_5;
  logic signed [18:0] sample_difference_5;

  always_ff @(posedge clk) begin
    cos_5 <= cos_4;
    sin_5 <= sin_4;
    rotor_difference_5 <= 18'(cos_4) - 18'(sin_4);
    sample_re_5 <= equalized_re;
    sample_sum_5 <= 19'(signed'(equalized_re)) + 19'(signed'(equalized_im));
    sample_difference_5 <= 19'(signed'(equalized_im)) - 19'(signed'(equalized_re));
  end

  // Rotation products
  // z = x' (c - j sn) takes three products: re = common + sin_part and
  // im = common + cos_part.
  logic signed [35:0] common_6;
  logic signed [35:0] sin_part_6;
  logic signed [35:0] cos_part_6;

  always_ff @(posedge clk) begin
    common_6 <= sample_re_5 * rotor_difference_5;
    sin_part_6 <= sin_5 * sample_sum_5;
    cos_part_6 <= cos_5 * sample_difference_5;
  end

  // Point
  logic signed [36:0] point_re;
  logic signed [36:0] point_im;

  assign point_re = 37'(common_6) + 37'(sin_part_6);
  assign point_im = 37'(common_6) + 37'(cos_part_6);

  always_ff @(posedge clk) begin
    out_re <= zero_pipe[LATENCY-2] ? 16'd0 : saturate(point_re[36:12]);
    out_im <= zero_pipe[LATENCY-2] ? 16'd0 : saturate(point_im[36:12]);
  end

  function automatic logic [15:0] saturate(input logic signed [24:0] value);
    if (value > 25'sd32767) begin
      saturate = 16'h7fff;
    end else if (value < -25'sd32768) begin
      saturate = 16'h8000;
    end else begin
      saturate = value[15:0];
    end
  endfunction

endmodule
