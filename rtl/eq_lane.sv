// Equalizes and rotates one stream of one tone, latency 7 cycles.
// The weights are applied in eq_equalize while, in parallel, we form the tone's angle
// from the phase and slope, look up its sine and cosine and scale them by the blanking
// gain. The last two stages rotate the equalized sample and saturate the point.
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

  localparam int EQUALIZE_LATENCY = 3;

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

  // Slope times tone offset
  // Only bits 23:8 of the product matter, because the angle wraps modulo a turn.
  logic signed [27:0] slope_product;
  logic [15:0]        step_2;
  logic [15:0]        phase_2;
  logic [15:0]        gain_2;

  assign slope_product = slope_1 * offset_1;

  always_ff @(posedge clk) begin
    step_2 <= slope_product[23:8];
    phase_2 <= phase_1;
    gain_2 <= gain_1;
  end

  // Tone angle
  logic [15:0] angle_3;
  logic [15:0] gain_3;

  always_ff @(posedge clk) begin
    angle_3 <= phase_2 + step_2;
    gain_3 <= gain_2;
  end

  // Sine and cosine
  logic [12:0] sin_4;
  logic [12:0] cos_4;
  logic [15:0] gain_4;

  eq_sincos #(
    .LATENCY(1)
  ) u_sincos (
    .clk      (clk),
    .rst      (rst),
    .in_valid (valid_pipe[2]),
    .in_angle (angle_3),
    .out_valid(),
    .out_sin  (sin_4),
    .out_cos  (cos_4)
  );

  always_ff @(posedge clk) begin
    gain_4 <= gain_3;
  end

  // Blanking gain
  logic signed [29:0] cos_scaled;
  logic signed [29:0] sin_scaled;
  logic signed [16:0] cos_5;
  logic signed [16:0] sin_5;

  assign cos_scaled = $signed(cos_4) * $signed({1'b0, gain_4});
  assign sin_scaled = $signed(sin_4) * $signed({1'b0, gain_4});

  always_ff @(posedge clk) begin
    cos_5 <= cos_scaled[28:12];
    sin_5 <= sin_scaled[28:12];
  end

  // Equalized sample delay
  logic [17:0] sample_re_4;
  logic [17:0] sample_im_4;
  logic [17:0] sample_re_5;
  logic [17:0] sample_im_5;

  always_ff @(posedge clk) begin
    sample_re_4 <= equalized_re;
    sample_im_4 <= equalized_im;
    sample_re_5 <= sample_re_4;
    sample_im_5 <= sample_im_4;
  end

  // Rotation products
  logic signed [17:0] rotate_re;
  logic signed [17:0] rotate_im;
  logic signed [34:0] re_cos_6;
  logic signed [34:0] im_sin_6;
  logic signed [34:0] im_cos_6;
  logic signed [34:0] re_sin_6;

  assign rotate_re = sample_re_5;
  assign rotate_im = sample_im_5;

  always_ff @(posedge clk) begin
    re_cos_6 <= rotate_re * cos_5;
    im_sin_6 <= rotate_im * sin_5;
    im_cos_6 <= rotate_im * cos_5;
    re_sin_6 <= rotate_re * sin_5;
  end

  // Point
  logic signed [35:0] point_re;
  logic signed [35:0] point_im;

  assign point_re = 36'(re_cos_6) + 36'(im_sin_6);
  assign point_im = 36'(im_cos_6) - 36'(re_sin_6);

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
