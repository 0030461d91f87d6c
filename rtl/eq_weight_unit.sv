// Training weights, one tone a cycle, with a fixed latency of 17 cycles.
// We compensate both LTF tones for blanking, form the channel, the Gram matrix and
// its determinant, and carry the channel alongside for the adjugate products. The
// weights are those products times a table reciprocal of the determinant, shifted
// back by its exponent, and a tone whose determinant is not positive leaves with
// zero weights and zero SNR figures. Every wide product is split into partial
// products of operand halves, which the next stage adds together with the sum after it.
module eq_weight_unit #(
  parameter int LATENCY = 17
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         in_valid,
  input  logic [10:0]  in_tone,
  input  logic [47:0]  in_ltf1,
  input  logic [47:0]  in_ltf2,
  input  logic         in_negate,
  input  logic [7:0]   blank1,
  input  logic [7:0]   blank2,
  input  logic [15:0]  noise_var,
  input  logic         bank_permuted,
  output logic         out_valid,
  output logic [10:0]  out_tone,
  output logic [2:0]   out_bank,
  output logic [127:0] out_word
);

  import eq_tables_pkg::*;

  function automatic logic [5:0] leading_one(input logic [35:0] value);
    leading_one = '0;
    for (int k = 0; k < 36; k++) begin
      if (value[k]) begin
        leading_one = 6'(k);
      end
    end
  endfunction

  // Valid and tone
  logic        valid_pipe [1:LATENCY];
  logic [10:0] tone_pipe  [1:LATENCY];

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int k = 1; k <= LATENCY; k++) begin
        valid_pipe[k] <= 1'b0;
      end
    end else begin
      valid_pipe[1] <= in_valid;
      for (int k = 2; k <= LATENCY; k++) begin
        valid_pipe[k] <= valid_pipe[k-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    tone_pipe[1] <= in_tone;
    for (int k = 2; k <= LATENCY; k++) begin
      tone_pipe[k] <= tone_pipe[k-1];
    end
  end

  assign out_valid = valid_pipe[LATENCY];
  assign out_tone  = tone_pipe[LATENCY];

  // Bank of the write, for the banks and both readers
  always_ff @(posedge clk) begin
    out_bank <= eq_bank_pkg::weight_bank(tone_pipe[LATENCY-1], bank_permuted);
  end

  // Noise variance, zero read as one
  logic [15:0] noise_pipe [1:11];

  always_ff @(posedge clk) begin
    noise_pipe[1] <= (noise_var == 16'd0) ? 16'd1 : noise_var;
    for (int k = 2; k <= 11; k++) begin
      noise_pipe[k] <= noise_pipe[k-1];
    end
  end

  // Stage 1: blanking gains
  logic [15:0] gain_s1   [2];
  logic [47:0] sample_s1 [2];
  logic        negate_s1;

  always_ff @(posedge clk) begin
    gain_s1[0]   <= gain(blank1);
    gain_s1[1]   <= gain(blank2);
    sample_s1[0] <= in_ltf1;
    sample_s1[1] <= in_ltf2;
    negate_s1    <= in_negate;
  end

  // Stage 2: gain half products
  // Index order is [symbol][chain][part], part 0 is I and 1 is Q.
  logic signed [20:0] gain_high_s2 [2][2][2];
  logic signed [20:0] gain_low_s2  [2][2][2];
  logic               negate_s2;

  always_ff @(posedge clk) begin
    for (int l = 0; l < 2; l++) begin
      for (int r = 0; r < 2; r++) begin
        for (int q = 0; q < 2; q++) begin
          gain_high_s2[l][r][q] <= $signed(sample_s1[l][47 - 24*r - 12*q -: 12]) * $signed({1'b0, gain_s1[l][15:8]});
          gain_low_s2[l][r][q]  <= $signed(sample_s1[l][47 - 24*r - 12*q -: 12]) * $signed({1'b0, gain_s1[l][7:0]});
        end
      end
    end
    negate_s2 <= negate_s1;
  end

  // Stage 3: gain products
  logic signed [27:0] scaled_s3 [2][2][2];
  logic               negate_s3;

  always_ff @(posedge clk) begin
    for (int l = 0; l < 2; l++) begin
      for (int r = 0; r < 2; r++) begin
        for (int q = 0; q < 2; q++) begin
          scaled_s3[l][r][q] <= (28'(gain_high_s2[l][r][q]) <<< 8) + 28'(gain_low_s2[l][r][q]);
        end
      end
    end
    negate_s3 <= negate_s2;
  end

  // Stage 4: compensated samples
  // The channel takes the samples times L_t, so we negate them here and keep the
  // adders of the next stage to one carry chain.
  logic signed [12:0] compensated [2][2][2];
  logic signed [12:0] compensated_s4 [2][2][2];
  logic signed [13:0] signed_sample_s4 [2][2][2];
  logic signed [13:0] first_sum_s4 [2];
  logic signed [13:0] first_difference_s4 [2];
  logic signed [13:0] second_sum_s4 [2];

  always_comb begin
    for (int l = 0; l < 2; l++) begin
      for (int r = 0; r < 2; r++) begin
        for (int q = 0; q < 2; q++) begin
          if ((scaled_s3[l][r][q] >>> 12) > 4095) begin
            compensated[l][r][q] = 13'sd4095;
          end else if ((scaled_s3[l][r][q] >>> 12) < -4096) begin
            compensated[l][r][q] = -13'sd4096;
          end else begin
            compensated[l][r][q] = scaled_s3[l][r][q][24:12];
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < 2; l++) begin
      for (int r = 0; r < 2; r++) begin
        for (int q = 0; q < 2; q++) begin
          compensated_s4[l][r][q]   <= compensated[l][r][q];
          signed_sample_s4[l][r][q] <= negate_s3 ? -14'(compensated[l][r][q]) : 14'(compensated[l][r][q]);
        end
      end
    end
    for (int r = 0; r < 2; r++) begin
      first_sum_s4[r]        <= 14'(compensated[0][r][0]) + 14'(compensated[0][r][1]);
      first_difference_s4[r] <= 14'(compensated[0][r][0]) - 14'(compensated[0][r][1]);
      second_sum_s4[r]       <= 14'(compensated[1][r][0]) + 14'(compensated[1][r][1]);
    end
  end

  // Stage 5: Gram half products and channel
  // We build the Gram matrix from a = y1' and b = y2' rather than from h, because
  // L_t squares away and the products shrink from 15 to 13 bits. Per chain,
  // |h_r0|^2 = |a|^2 + |b|^2 - 2 re(conj(a) b), |h_r1|^2 = |a|^2 + |b|^2 + 2 re(conj(a) b)
  // and conj(h_r0) h_r1 = |a|^2 - |b|^2 + 2j im(conj(a) b), all exact.
  // conj(a) b takes three products per chain: with c = a_re (b_re + b_im),
  // re = c - b_im (a_re - a_im) and im = c - b_re (a_re + a_im).
  // Each product x * y is split as (x * y[high] << 7) + x * y[6:0].
  logic signed [12:0] inner_left  [2][3];
  logic signed [13:0] inner_right [2][3];
  logic signed [19:0] square_high_s5 [2][2][2];
  logic signed [20:0] square_low_s5  [2][2][2];
  logic signed [20:0] inner_high_s5  [2][3];
  logic signed [20:0] inner_low_s5   [2][3];
  logic signed [14:0] channel_s5 [2][2][2];

  always_comb begin
    for (int r = 0; r < 2; r++) begin
      inner_left[r][0]  = compensated_s4[0][r][0];
      inner_right[r][0] = second_sum_s4[r];
      inner_left[r][1]  = compensated_s4[1][r][1];
      inner_right[r][1] = first_difference_s4[r];
      inner_left[r][2]  = compensated_s4[1][r][0];
      inner_right[r][2] = first_sum_s4[r];
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < 2; l++) begin
      for (int r = 0; r < 2; r++) begin
        for (int q = 0; q < 2; q++) begin
          square_high_s5[l][r][q] <= compensated_s4[l][r][q] * $signed(compensated_s4[l][r][q][12:7]);
          square_low_s5[l][r][q]  <= compensated_s4[l][r][q] * $signed({1'b0, compensated_s4[l][r][q][6:0]});
        end
      end
    end
    for (int r = 0; r < 2; r++) begin
      for (int k = 0; k < 3; k++) begin
        inner_high_s5[r][k] <= inner_left[r][k] * $signed(inner_right[r][k][13:7]);
        inner_low_s5[r][k]  <= inner_left[r][k] * $signed({1'b0, inner_right[r][k][6:0]});
      end
    end
  end

  // h_rs is chain r from stream s. It needs 15 bits, because L_t = -1 with both
  // compensated samples at -4096 gives +8192.
  always_ff @(posedge clk) begin
    for (int r = 0; r < 2; r++) begin
      for (int q = 0; q < 2; q++) begin
        channel_s5[r][0][q] <= 15'(signed_sample_s4[0][r][q]) - 15'(signed_sample_s4[1][r][q]);
        channel_s5[r][1][q] <= 15'(signed_sample_s4[0][r][q]) + 15'(signed_sample_s4[1][r][q]);
      end
    end
  end

  // Stage 6: powers and inner parts per chain
  logic signed [27:0] square [2][2][2];
  logic signed [27:0] inner  [2][3];
  logic        [25:0] power_s6 [2][2];
  logic signed [28:0] inner_real_s6 [2];
  logic signed [28:0] inner_imag_s6 [2];

  always_comb begin
    for (int l = 0; l < 2; l++) begin
      for (int r = 0; r < 2; r++) begin
        for (int q = 0; q < 2; q++) begin
          square[l][r][q] = (28'(square_high_s5[l][r][q]) <<< 7) + 28'(square_low_s5[l][r][q]);
        end
      end
    end
    for (int r = 0; r < 2; r++) begin
      for (int k = 0; k < 3; k++) begin
        inner[r][k] = (28'(inner_high_s5[r][k]) <<< 7) + 28'(inner_low_s5[r][k]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < 2; l++) begin
      for (int r = 0; r < 2; r++) begin
        power_s6[l][r] <= 26'(square[l][r][0] + square[l][r][1]);
      end
    end
    for (int r = 0; r < 2; r++) begin
      inner_real_s6[r] <= 29'(inner[r][0]) - 29'(inner[r][1]);
      inner_imag_s6[r] <= 29'(inner[r][0]) - 29'(inner[r][2]);
    end
  end

  // Stage 7: power totals and chain sums
  logic        [27:0] power_total_s7;
  logic signed [27:0] power_difference;
  logic signed [15:0] off_real_s7;
  logic signed [28:0] inner_real_s7;
  logic signed [28:0] inner_imag_s7;

  always_comb begin
    power_difference = $signed(28'(power_s6[0][0]) + 28'(power_s6[0][1]) - 28'(power_s6[1][0]) - 28'(power_s6[1][1]));
  end

  always_ff @(posedge clk) begin
    power_total_s7 <= 28'(power_s6[0][0]) + 28'(power_s6[0][1]) + 28'(power_s6[1][0]) + 28'(power_s6[1][1]);
    off_real_s7    <= power_difference[27:12];
    inner_real_s7  <= inner_real_s6[0] + inner_real_s6[1];
    inner_imag_s7  <= inner_imag_s6[0] + inner_imag_s6[1];
  end

  // Stage 8: Gram matrix
  // Adding v << 12 before the shift equals adding v after it. The diagonal
  // reaches 65536 + 65535 at most, so its satu_17 never clamps. The parts of G01
  // stay within 16384 (real) and 32768 (imaginary) in magnitude, so their sat_17
  // never clamps either and 16 bits hold them.
  logic signed [29:0] diagonal_sum [2];
  logic        [16:0] diagonal_s8 [2];
  logic signed [15:0] off_diagonal_s8 [2];
  logic signed [14:0] channel_pipe [6:9][2][2][2];

  always_comb begin
    diagonal_sum[0] = $signed({2'b0, power_total_s7}) - 30'(inner_real_s7 <<< 1) + $signed({2'b0, noise_pipe[7], 12'd0});
    diagonal_sum[1] = $signed({2'b0, power_total_s7}) + 30'(inner_real_s7 <<< 1) + $signed({2'b0, noise_pipe[7], 12'd0});
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      diagonal_s8[s] <= diagonal_sum[s][28:12];
    end
    off_diagonal_s8[0] <= off_real_s7;
    off_diagonal_s8[1] <= inner_imag_s7[26:11];
  end

  // Channel delay
  always_ff @(posedge clk) begin
    channel_pipe[6] <= channel_s5;
    for (int k = 7; k <= 9; k++) begin
      channel_pipe[k] <= channel_pipe[k-1];
    end
  end

  // Gram matrix delay
  logic        [16:0] diagonal_pipe     [9:12][2];
  logic signed [15:0] off_diagonal_s9 [2];

  always_ff @(posedge clk) begin
    diagonal_pipe[9]     <= diagonal_s8;
    off_diagonal_s9 <= off_diagonal_s8;
    for (int k = 10; k <= 12; k++) begin
      diagonal_pipe[k] <= diagonal_pipe[k-1];
    end
  end

  // Stage 9: determinant half products
  logic        [25:0] diagonal_high_s9;
  logic        [24:0] diagonal_low_s9;
  logic signed [23:0] off_high_s9 [2];
  logic signed [24:0] off_low_s9  [2];

  always_ff @(posedge clk) begin
    diagonal_high_s9 <= 26'(diagonal_s8[0]) * 26'(diagonal_s8[1][16:8]);
    diagonal_low_s9  <= 25'(diagonal_s8[0]) * 25'(diagonal_s8[1][7:0]);
    for (int q = 0; q < 2; q++) begin
      off_high_s9[q] <= off_diagonal_s8[q] * $signed(off_diagonal_s8[q][15:8]);
      off_low_s9[q]  <= off_diagonal_s8[q] * $signed({1'b0, off_diagonal_s8[q][7:0]});
    end
  end

  // Pre-sums of G01 and the channel for the adjugate products
  logic signed [16:0] off_sum_s9;
  logic signed [16:0] off_difference_s9;
  logic signed [15:0] channel_sum_s9        [2][2];
  logic signed [15:0] channel_difference_s9 [2][2];

  always_ff @(posedge clk) begin
    off_sum_s9        <= 17'(off_diagonal_s8[0]) + 17'(off_diagonal_s8[1]);
    off_difference_s9 <= 17'(off_diagonal_s8[0]) - 17'(off_diagonal_s8[1]);
    for (int r = 0; r < 2; r++) begin
      for (int s = 0; s < 2; s++) begin
        channel_sum_s9[r][s]        <= 16'(channel_pipe[8][r][s][0]) + 16'(channel_pipe[8][r][s][1]);
        channel_difference_s9[r][s] <= 16'(channel_pipe[8][r][s][0]) - 16'(channel_pipe[8][r][s][1]);
      end
    end
  end

  // Stage 10: determinant products
  logic [33:0] diagonal_product_s10;
  logic [31:0] off_power_s10;

  always_ff @(posedge clk) begin
    diagonal_product_s10 <= (34'(diagonal_high_s9) << 8) + 34'(diagonal_low_s9);
    off_power_s10        <= 32'((33'(off_high_s9[0]) <<< 8) + 33'(off_low_s9[0]) + (33'(off_high_s9[1]) <<< 8) + 33'(off_low_s9[1]));
  end

  // A_sr = D conj(h_rs) - P with o the other stream, P = G01 conj(h_ro) for s = 0
  // and conj(G01) conj(h_ro) for s = 1, and D = G11 for s = 0, G00 for s = 1.
  // P takes three products: with c = h_ro re (G01 re +/- G01 im, plus for s = 0),
  // re(P) = c -/+ G01 im (h re - h im) and im(P) = c - G01 re (h re + h im).
  // The five terms of each A_sr are, in order: D h_rs re, D h_rs im, c,
  // G01 im (h re - h im), G01 re (h re + h im). Each term x * y is split as
  // (x * y[high] << 8) + x * y[7:0].
  logic signed [17:0] term_left  [2][2][5];
  logic signed [15:0] term_right [2][2][5];
  logic signed [25:0] term_high_s10 [2][2][5];
  logic signed [26:0] term_low_s10  [2][2][5];

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      for (int r = 0; r < 2; r++) begin
        term_left[s][r][0]  = $signed({1'b0, diagonal_pipe[9][1-s]});
        term_right[s][r][0] = 16'(channel_pipe[9][r][s][0]);
        term_left[s][r][1]  = $signed({1'b0, diagonal_pipe[9][1-s]});
        term_right[s][r][1] = 16'(channel_pipe[9][r][s][1]);
        term_left[s][r][2]  = 18'((s == 0) ? off_sum_s9 : off_difference_s9);
        term_right[s][r][2] = 16'(channel_pipe[9][r][1-s][0]);
        term_left[s][r][3]  = 18'(off_diagonal_s9[1]);
        term_right[s][r][3] = channel_difference_s9[r][1-s];
        term_left[s][r][4]  = 18'(off_diagonal_s9[0]);
        term_right[s][r][4] = channel_sum_s9[r][1-s];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      for (int r = 0; r < 2; r++) begin
        for (int k = 0; k < 5; k++) begin
          term_high_s10[s][r][k] <= term_left[s][r][k] * $signed(term_right[s][r][k][15:8]);
          term_low_s10[s][r][k]  <= term_left[s][r][k] * $signed({1'b0, term_right[s][r][k][7:0]});
        end
      end
    end
  end

  // Stage 11: determinant and adjugate terms
  logic signed [35:0] det_s11;
  logic signed [31:0] adjugate_term_s11 [2][2][5];

  always_ff @(posedge clk) begin
    det_s11 <= $signed(36'(diagonal_product_s10)) - $signed(36'(off_power_s10));
    for (int s = 0; s < 2; s++) begin
      for (int r = 0; r < 2; r++) begin
        for (int k = 0; k < 5; k++) begin
          adjugate_term_s11[s][r][k] <= (32'(term_high_s10[s][r][k]) <<< 8) + 32'(term_low_s10[s][r][k]);
        end
      end
    end
  end

  // Stage 12: leading ones and adjugate sums
  // The determinant stays below 2^34, so its exponent is at most 33.
  logic [5:0]         det_exponent_s12;
  logic [33:0]        det_s12;
  logic               singular_s12;
  logic [4:0]         diagonal_exponent_s12 [2];
  logic [3:0]         noise_exponent_s12;
  logic [15:0]        noise_s12;
  logic signed [31:0] adjugate_s12 [2][2][2];

  always_ff @(posedge clk) begin
    det_exponent_s12 <= leading_one(36'(det_s11[33:0]));
    det_s12          <= det_s11[33:0];
    singular_s12     <= det_s11[35] || (det_s11 == '0);
    for (int s = 0; s < 2; s++) begin
      diagonal_exponent_s12[s] <= 5'(leading_one(36'(diagonal_pipe[11][s])));
    end
    noise_exponent_s12 <= 4'(leading_one(36'(noise_pipe[11])));
    noise_s12          <= noise_pipe[11];
  end

  always_ff @(posedge clk) begin
    for (int r = 0; r < 2; r++) begin
      adjugate_s12[0][r][0] <= adjugate_term_s11[0][r][0] - adjugate_term_s11[0][r][2] + adjugate_term_s11[0][r][3];
      adjugate_s12[0][r][1] <= adjugate_term_s11[0][r][4] - adjugate_term_s11[0][r][1] - adjugate_term_s11[0][r][2];
      adjugate_s12[1][r][0] <= adjugate_term_s11[1][r][0] - adjugate_term_s11[1][r][2] - adjugate_term_s11[1][r][3];
      adjugate_s12[1][r][1] <= adjugate_term_s11[1][r][4] - adjugate_term_s11[1][r][1] - adjugate_term_s11[1][r][2];
    end
  end

  // Stage 13: mantissas
  // Shifting {x, zeros} right by the exponent leaves the bits below the leading
  // one at the bottom, with zeros filled in where the exponent is small.
  logic [7:0]  det_aligned;
  logic [3:0]  diagonal_aligned [2];
  logic [3:0]  noise_aligned;
  logic [7:0]  det_mantissa_s13;
  logic [3:0]  diagonal_mantissa_s13 [2];
  logic [3:0]  noise_mantissa_s13;
  logic [5:0]  det_exponent_s13;
  logic [4:0]  diagonal_exponent_s13 [2];
  logic [3:0]  noise_exponent_s13;
  logic        singular_s13;
  logic signed [31:0] adjugate_s13 [2][2][2];

  always_comb begin
    det_aligned = 8'({det_s12, 8'd0} >> det_exponent_s12);
    for (int s = 0; s < 2; s++) begin
      diagonal_aligned[s] = 4'({diagonal_pipe[12][s], 4'd0} >> diagonal_exponent_s12[s]);
    end
    noise_aligned = 4'({noise_s12, 4'd0} >> noise_exponent_s12);
  end

  always_ff @(posedge clk) begin
    det_mantissa_s13   <= det_aligned;
    noise_mantissa_s13 <= noise_aligned;
    for (int s = 0; s < 2; s++) begin
      diagonal_mantissa_s13[s] <= diagonal_aligned[s];
    end
    det_exponent_s13      <= det_exponent_s12;
    diagonal_exponent_s13 <= diagonal_exponent_s12;
    noise_exponent_s13    <= noise_exponent_s12;
    singular_s13          <= singular_s12;
    adjugate_s13          <= adjugate_s12;
  end

  // Stage 14: reciprocal and logarithms
  // Each weight's four byte products take their own copy of the reciprocal, so that one
  // register bit drives 32 partial-product gates rather than 256. Synthesis merges
  // registers with identical inputs, and a keep attribute does not reach the flops
  // through the frontend, so each copy is cleared where its own adjugate part is zero.
  // Such a weight is zero whatever the reciprocal, and the copies differ in their inputs.
  logic [10:0]        recip_value;
  logic [10:0]        recip_s14 [2][2][2];
  logic [9:0]         det_log_s14;
  logic [8:0]         diagonal_log_s14 [2];
  logic [7:0]         noise_log_s14;
  logic [5:0]         det_exponent_s14;
  logic               singular_s14;
  logic signed [31:0] adjugate_s14 [2][2][2];

  assign recip_value = recip(det_mantissa_s13);

  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      for (int r = 0; r < 2; r++) begin
        for (int q = 0; q < 2; q++) begin
          recip_s14[s][r][q] <= (adjugate_s13[s][r][q] == '0) ? 11'd0 : recip_value;
        end
      end
    end
    det_log_s14   <= {det_exponent_s13, log_frac(det_mantissa_s13[7:4])};
    noise_log_s14 <= {noise_exponent_s13, log_frac(noise_mantissa_s13)};
    for (int s = 0; s < 2; s++) begin
      diagonal_log_s14[s] <= {diagonal_exponent_s13[s], log_frac(diagonal_mantissa_s13[s])};
    end
    det_exponent_s14 <= det_exponent_s13;
    singular_s14     <= singular_s13;
    adjugate_s14     <= adjugate_s13;
  end

  // Stage 15: weight partial products and SNR figures
  // A * R is split into bytes of A, the top byte signed, so that each product is 8 x 11.
  logic signed [19:0] byte_product_s15 [2][2][2][4];
  logic signed [10:0] snr_difference [2];
  logic [7:0]         snr_s15 [2];
  logic [5:0]         det_exponent_s15;
  logic               singular_s15;

  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      for (int r = 0; r < 2; r++) begin
        for (int q = 0; q < 2; q++) begin
          byte_product_s15[s][r][q][3] <= $signed(adjugate_s14[s][r][q][31:24]) * $signed({1'b0, recip_s14[s][r][q]});
          for (int k = 0; k < 3; k++) begin
            byte_product_s15[s][r][q][k] <= $signed({1'b0, adjugate_s14[s][r][q][8*k +: 8]}) * $signed({1'b0, recip_s14[s][r][q]});
          end
        end
      end
    end
    det_exponent_s15 <= det_exponent_s14;
    singular_s15     <= singular_s14;
  end

  // SNR0 divides by G11 and SNR1 by G00
  always_comb begin
    for (int s = 0; s < 2; s++) begin
      snr_difference[s] = $signed({1'b0, det_log_s14}) - $signed({3'b0, noise_log_s14}) - $signed({2'b0, diagonal_log_s14[1-s]});
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      if (singular_s14 || snr_difference[s] < 0) begin
        snr_s15[s] <= 8'd0;
      end else if (snr_difference[s] > 255) begin
        snr_s15[s] <= 8'd255;
      end else begin
        snr_s15[s] <= snr_difference[s][7:0];
      end
    end
  end

  // Stage 16: weight products
  logic signed [42:0] weight_product_s16 [2][2][2];
  logic [5:0]         det_exponent_s16;
  logic               singular_s16;
  logic [7:0]         snr_s16 [2];

  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      for (int r = 0; r < 2; r++) begin
        for (int q = 0; q < 2; q++) begin
          weight_product_s16[s][r][q] <= (43'(byte_product_s15[s][r][q][3]) <<< 24) + (43'(byte_product_s15[s][r][q][2]) <<< 16)
                                       + (43'(byte_product_s15[s][r][q][1]) <<< 8) + 43'(byte_product_s15[s][r][q][0]);
        end
      end
    end
    det_exponent_s16 <= det_exponent_s15;
    singular_s16     <= singular_s15;
    snr_s16          <= snr_s15;
  end

  // Stage 17: shift and weight word
  // The shift is p + 4, and we take the 4 as a fixed bit select.
  logic signed [38:0] shifted [2][2][2];
  logic signed [13:0] weight [2][2][2];

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      for (int r = 0; r < 2; r++) begin
        for (int q = 0; q < 2; q++) begin
          shifted[s][r][q] = $signed(weight_product_s16[s][r][q][42:4]) >>> det_exponent_s16;
          if (singular_s16) begin
            weight[s][r][q] = '0;
          end else if (shifted[s][r][q] > 8191) begin
            weight[s][r][q] = 14'sd8191;
          end else if (shifted[s][r][q] < -8192) begin
            weight[s][r][q] = -14'sd8192;
          end else begin
            weight[s][r][q] = shifted[s][r][q][13:0];
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      for (int r = 0; r < 2; r++) begin
        for (int q = 0; q < 2; q++) begin
          out_word[56*s + 28*r + 14*q +: 14] <= weight[s][r][q];
        end
      end
    end
    out_word[119:112] <= snr_s16[0];
    out_word[127:120] <= snr_s16[1];
  end

endmodule
