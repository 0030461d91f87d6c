// Equalizes and rotates one stream of one tone, latency 6 cycles.
// The sample side (weights, tone) enters a cycle before the rotor side (phase, slope,
// offset, gain), because the correction reaches the lanes last. While eq_equalize
// applies the weights, we form the tone's angle, look up its sine and cosine and scale
// them by the blanking gain. The two sides meet in four rotation products, and the last
// stage adds them and saturates the point.
module eq_lane #(
  parameter int LATENCY = 6
) (
  input  logic               clk,
  input  logic               rst,
  input  logic               in_valid,
  input  logic [55:0]        in_weights,
  input  logic [47:0]        in_tone,
  input  logic               in_zero,
  input  logic [15:0]        in_phase,
  input  logic [15:0]        in_slope,
  input  logic signed [11:0] in_offset,
  input  logic [15:0]        in_gain,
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
  logic signed [17:0] sample_re_4;
  logic signed [17:0] sample_im_4;

  eq_equalize #(
    .LATENCY(EQUALIZE_LATENCY)
  ) u_equalize (
    .clk       (clk),
    .rst       (rst),
    .in_valid  (in_valid),
    .in_weights(in_weights),
    .in_tone   (in_tone),
    .out_valid (),
    .out_re    (sample_re_4),
    .out_im    (sample_im_4)
  );

  // Tone angle
  // The phase enters the slope product as one more row of its adder tree, so this
  // stage still holds a single multiplier. Only bits 23:8 matter, because the angle
  // wraps modulo a turn and the phase row has no bits below 8.
  logic signed [27:0] angle_product;
  logic [15:0]        angle_2;
  logic [15:0]        gain_2;

  assign angle_product = signed'(in_slope) * in_offset + $signed({4'b0, in_phase, 8'b0});

  always_ff @(posedge clk) begin
    angle_2 <= angle_product[23:8];
    gain_2 <= in_gain;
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

  // Rotation products
  // z = x' (c - j sn) as four products, so that no pre-sum stage sits between the
  // gain and the products.
  logic signed [34:0] re_cos_5;
  logic signed [34:0] im_sin_5;
  logic signed [34:0] im_cos_5;
  logic signed [34:0] re_sin_5;

  always_ff @(posedge clk) begin
    re_cos_5 <= sample_re_4 * cos_4;
    im_sin_5 <= sample_im_4 * sin_4;
    im_cos_5 <= sample_im_4 * cos_4;
    re_sin_5 <= sample_re_4 * sin_4;
  end

  // Point
  logic signed [35:0] point_re;
  logic signed [35:0] point_im;

  assign point_re = 36'(re_cos_5) + 36'(im_sin_5);
  assign point_im = 36'(im_cos_5) - 36'(re_sin_5);

  always_ff @(posedge clk) begin
    out_re <= zero_pipe[LATENCY-2] ? 16'd0 : saturate(point_re[35:12]);
    out_im <= zero_pipe[LATENCY-2] ? 16'd0 : saturate(point_im[35:12]);
  end

  function automatic logic [15:0] saturate(input logic signed [23:0] value);
    if (value > 24'sd32767) begin
      saturate = 16'h7fff;
    end else if (value < -24'sd32768) begin
      saturate = 16'h8000;
    end else begin
      saturate = value[15:0];
    end
  endfunction

endmodule
