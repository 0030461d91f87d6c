// Applies the 2x2 weights of one stream to one tone, latency 3 cycles.
// We capture the inputs, form the eight weight-sample products in the next stage and
// add, shift and saturate them in the last. The input register only loads on in_valid,
// which keeps the tracker's copies quiet between pilots.
module eq_equalize #(
  parameter int LATENCY = 3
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

  // Input capture
  logic              valid_in;
  logic signed [13:0] w0_re;
  logic signed [13:0] w0_im;
  logic signed [13:0] w1_re;
  logic signed [13:0] w1_im;
  logic signed [11:0] y0_re;
  logic signed [11:0] y0_im;
  logic signed [11:0] y1_re;
  logic signed [11:0] y1_im;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_in <= 1'b0;
    end else begin
      valid_in <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      w0_re <= in_weights[13:0];
      w0_im <= in_weights[27:14];
      w1_re <= in_weights[41:28];
      w1_im <= in_weights[55:42];
      y0_re <= in_tone[47:36];
      y0_im <= in_tone[35:24];
      y1_re <= in_tone[23:12];
      y1_im <= in_tone[11:0];
    end
  end

  // Weight-sample products
  logic              valid_product;
  logic signed [25:0] p0_rr;
  logic signed [25:0] p0_ii;
  logic signed [25:0] p0_ri;
  logic signed [25:0] p0_ir;
  logic signed [25:0] p1_rr;
  logic signed [25:0] p1_ii;
  logic signed [25:0] p1_ri;
  logic signed [25:0] p1_ir;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_product <= 1'b0;
    end else begin
      valid_product <= valid_in;
    end
  end

  always_ff @(posedge clk) begin
    p0_rr <= w0_re * y0_re;
    p0_ii <= w0_im * y0_im;
    p0_ri <= w0_re * y0_im;
    p0_ir <= w0_im * y0_re;
    p1_rr <= w1_re * y1_re;
    p1_ii <= w1_im * y1_im;
    p1_ri <= w1_re * y1_im;
    p1_ir <= w1_im * y1_re;
  end

  // Sum, shift and saturate
  logic signed [27:0] sum_re;
  logic signed [27:0] sum_im;
  logic signed [21:0] shifted_re;
  logic signed [21:0] shifted_im;

  assign sum_re = 28'(p0_rr) - 28'(p0_ii) + 28'(p1_rr) - 28'(p1_ii);
  assign sum_im = 28'(p0_ri) + 28'(p0_ir) + 28'(p1_ri) + 28'(p1_ir);
  assign shifted_re = sum_re[27:6];
  assign shifted_im = sum_im[27:6];

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= valid_product;
    end
  end

  always_ff @(posedge clk) begin
    out_re <= saturate(shifted_re);
    out_im <= saturate(shifted_im);
  end

  function automatic logic [17:0] saturate(input logic signed [21:0] value);
    if (value > 22'sd131071) begin
      saturate = 18'h1ffff;
    end else if (value < -22'sd131072) begin
      saturate = 18'h20000;
    end else begin
      saturate = value[17:0];
    end
  endfunction

endmodule
