// Applies the 2x2 weights of one stream to one tone, latency 4 cycles.
// Each complex product w * y takes three real multipliers: we register the input, form
// the pre-sums (w_re + w_im, w_im - w_re, y_re + y_im) in the next stage, multiply in the
// third and add, shift and saturate in the last. The input register only loads on
// in_valid, which keeps the tracker's equalizer quiet between pilots.
module eq_equalize #(
  parameter int LATENCY = 4
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        in_valid,
  input  logic [55:0] in_weights,
  input  logic [47:0] in_tone,
  output logic        out_valid,
  output logic [17:0] out_re,
  output logic [17:0] out_im
);

  logic [2:0] valid_pipe;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_pipe <= '0;
      out_valid <= 1'b0;
    end else begin
      valid_pipe <= {valid_pipe[1:0], in_valid};
      out_valid <= valid_pipe[2];
    end
  end

  // Input capture, index 0 is chain 0
  logic signed [13:0] weight_re [2];
  logic signed [13:0] weight_im [2];
  logic signed [11:0] sample_re [2];
  logic signed [11:0] sample_im [2];

  always_ff @(posedge clk) begin
    if (in_valid) begin
      weight_re[0] <= in_weights[13:0];
      weight_im[0] <= in_weights[27:14];
      weight_re[1] <= in_weights[41:28];
      weight_im[1] <= in_weights[55:42];
      sample_re[0] <= in_tone[47:36];
      sample_im[0] <= in_tone[35:24];
      sample_re[1] <= in_tone[23:12];
      sample_im[1] <= in_tone[11:0];
    end
  end

  // Pre-sums
  logic signed [13:0] weight_re_2  [2];
  logic signed [14:0] weight_sum_2 [2];
  logic signed [14:0] weight_difference_2 [2];
  logic signed [11:0] sample_re_2  [2];
  logic signed [11:0] sample_im_2  [2];
  logic signed [12:0] sample_sum_2 [2];

  always_ff @(posedge clk) begin
    for (int r = 0; r < 2; r++) begin
      weight_re_2[r] <= weight_re[r];
      weight_sum_2[r] <= 15'(weight_re[r]) + 15'(weight_im[r]);
      weight_difference_2[r] <= 15'(weight_im[r]) - 15'(weight_re[r]);
      sample_re_2[r] <= sample_re[r];
      sample_im_2[r] <= sample_im[r];
      sample_sum_2[r] <= 13'(sample_re[r]) + 13'(sample_im[r]);
    end
  end

  // Three products per chain
  // re(w y) = common - im_part and im(w y) = common + re_part.
  logic signed [26:0] common_3  [2];
  logic signed [26:0] im_part_3 [2];
  logic signed [26:0] re_part_3 [2];

  always_ff @(posedge clk) begin
    for (int r = 0; r < 2; r++) begin
      common_3[r] <= 27'(weight_re_2[r] * sample_sum_2[r]);
      im_part_3[r] <= 27'(sample_im_2[r] * weight_sum_2[r]);
      re_part_3[r] <= 27'(sample_re_2[r] * weight_difference_2[r]);
    end
  end

  // Sum, shift and saturate
  logic signed [28:0] sum_re;
  logic signed [28:0] sum_im;

  assign sum_re = 29'(common_3[0]) - 29'(im_part_3[0]) + 29'(common_3[1]) - 29'(im_part_3[1]);
  assign sum_im = 29'(common_3[0]) + 29'(re_part_3[0]) + 29'(common_3[1]) + 29'(re_part_3[1]);

  always_ff @(posedge clk) begin
    out_re <= saturate(sum_re[28:6]);
    out_im <= saturate(sum_im[28:6]);
  end

  function automatic logic [17:0] saturate(input logic signed [22:0] value);
    if (value > 23'sd131071) begin
      saturate = 18'h1ffff;
    end else if (value < -23'sd131072) begin
      saturate = 18'h20000;
    end else begin
      saturate = value[17:0];
    end
  endfunction

endmodule
