// Training weights, one tone a cycle, with a fixed latency of 13 cycles.
// We compensate both LTF tones for blanking, form the channel, the Gram matrix and
// its determinant, and carry the channel alongside for the adjugate products. The
// weights are those products times a table reciprocal of the determinant, shifted
// back by its exponent, and a tone whose determinant is not positive leaves with
// zero weights and zero SNR figures.
module eq_weight_unit #(
  parameter int LATENCY = 13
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
  output logic         out_valid,
  output logic [10:0]  out_tone,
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

  // Noise variance, zero read as one
  logic [15:0] noise_pipe [1:7];

  always_ff @(posedge clk) begin
    noise_pipe[1] <= (noise_var == 16'd0) ? 16'd1 : noise_var;
    for (int k = 2; k <= 7; k++) begin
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

  // Stage 2: gain products
  // Index order is [symbol][chain][part], part 0 is I and 1 is Q.
  logic signed [28:0] scaled_s2 [2][2][2];
  logic               negate_s2;

  always_ff @(posedge clk) begin
    for (int l = 0; l < 2; l++) begin
      for (int r = 0; r < 2; r++) begin
        for (int q = 0; q < 2; q++) begin
          scaled_s2[l][r][q] <= $signed(sample_s1[l][47 - 24*r - 12*q -: 12]) * $signed({1'b0, gain_s1[l]});
        end
      end
    end
    negate_s2 <= negate_s1;
  end

  // Stage 3: compensated samples
  // The channel takes the samples times L_t, so we negate them here and keep the
  // adders of the next stage to one carry chain.
  logic signed [12:0] compensated [2][2][2];
  logic signed [12:0] compensated_s3 [2][2][2];
  logic signed [13:0] signed_sample_s3 [2][2][2];
  logic signed [13:0] first_sum_s3 [2];
  logic signed [13:0] first_difference_s3 [2];
  logic signed [13:0] second_sum_s3 [2];

  always_comb begin
    for (int l = 0; l < 2; l++) begin
      for (int r = 0; r < 2; r++) begin
        for (int q = 0; q < 2; q++) begin
          if ((scaled_s2[l][r][q] >>> 12) > 4095) begin
            compensated[l][r][q] = 13'sd4095;
          end else if ((scaled_s2[l][r][q] >>> 12) < -4096) begin
            compensated[l][r][q] = -13'sd4096;
          end else begin
            compensated[l][r][q] = scaled_s2[l][r][q][24:12];
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < 2; l++) begin
      for (int r = 0; r < 2; r++) begin
        for (int q = 0; q < 2; q++) begin
          compensated_s3[l][r][q]   <= compensated[l][r][q];
          signed_sample_s3[l][r][q] <= negate_s2 ? -14'(compensated[l][r][q]) : 14'(compensated[l][r][q]);
        end
      end
    end
    for (int r = 0; r < 2; r++) begin
      first_sum_s3[r]        <= 14'(compensated[0][r][0]) + 14'(compensated[0][r][1]);
      first_difference_s3[r] <= 14'(compensated[0][r][0]) - 14'(compensated[0][r][1]);
      second_sum_s3[r]       <= 14'(compensated[1][r][0]) + 14'(compensated[1][r][1]);
    end
  end

  // Stage 4: Gram products and channel
  // We build the Gram matrix from a = y1' and b = y2' rather than from h, because
  // L_t squares away and the products shrink from 15 to 13 bits. Per chain,
  // |h_r0|^2 = |a|^2 + |b|^2 - 2 re(conj(a) b), |h_r1|^2 = |a|^2 + |b|^2 + 2 re(conj(a) b)
  // and conj(h_r0) h_r1 = |a|^2 - |b|^2 + 2j im(conj(a) b), all exact.
  // conj(a) b takes three products per chain: with c = a_re (b_re + b_im),
  // re = c - b_im (a_re - a_im) and im = c - b_re (a_re + a_im).
  logic        [24:0] power_s4 [2][2][2];
  logic signed [26:0] inner_s4 [2][3];
  logic signed [14:0] channel_s4 [2][2][2];

  always_ff @(posedge clk) begin
    for (int l = 0; l < 2; l++) begin
      for (int r = 0; r < 2; r++) begin
        for (int q = 0; q < 2; q++) begin
          power_s4[l][r][q] <= 25'(compensated_s3[l][r][q] * compensated_s3[l][r][q]);
        end
      end
    end
    for (int r = 0; r < 2; r++) begin
      inner_s4[r][0] <= 27'(compensated_s3[0][r][0] * second_sum_s3[r]);
      inner_s4[r][1] <= 27'(compensated_s3[1][r][1] * first_difference_s3[r]);
      inner_s4[r][2] <= 27'(compensated_s3[1][r][0] * first_sum_s3[r]);
    end
  end

  // h_rs is chain r from stream s. It needs 15 bits, because L_t = -1 with both
  // compensated samples at -4096 gives +8192.
  always_ff @(posedge clk) begin
    for (int r = 0; r < 2; r++) begin
      for (int q = 0; q < 2; q++) begin
        channel_s4[r][0][q] <= 15'(signed_sample_s3[0][r][q]) - 15'(signed_sample_s3[1][r][q]);
        channel_s4[r][1][q] <= 15'(signed_sample_s3[0][r][q]) + 15'(signed_sample_s3[1][r][q]);
      end
    end
  end

  // Stage 5: Gram matrix
  // Adding v << 12 before the shift equals adding v after it. The diagonal
  // reaches 65536 + 65535 at most, so its satu_17 never clamps. The parts of G01
  // stay within 16384 (real) and 32768 (imaginary) in magnitude, so their sat_17
  // never clamps either and 16 bits hold them.
  logic        [27:0] power_total;
  logic signed [27:0] power_difference;
  logic signed [27:0] inner_real;
  logic signed [27:0] inner_imag;
  logic signed [29:0] diagonal_sum [2];
  logic signed [28:0] off_diagonal_sum [2];
  logic        [16:0] diagonal_s5 [2];
  logic signed [15:0] off_diagonal_s5 [2];
  logic signed [14:0] channel_s5 [2][2][2];

  always_comb begin
    power_total      = 28'(power_s4[0][0][0]) + 28'(power_s4[0][0][1]) + 28'(power_s4[0][1][0]) + 28'(power_s4[0][1][1])
                     + 28'(power_s4[1][0][0]) + 28'(power_s4[1][0][1]) + 28'(power_s4[1][1][0]) + 28'(power_s4[1][1][1]);
    power_difference = $signed(28'(power_s4[0][0][0]) + 28'(power_s4[0][0][1]) + 28'(power_s4[0][1][0]) + 28'(power_s4[0][1][1])
                     - 28'(power_s4[1][0][0]) - 28'(power_s4[1][0][1]) - 28'(power_s4[1][1][0]) - 28'(power_s4[1][1][1]));
    inner_real       = 28'(inner_s4[0][0]) - 28'(inner_s4[0][1]) + 28'(inner_s4[1][0]) - 28'(inner_s4[1][1]);
    inner_imag       = 28'(inner_s4[0][0]) - 28'(inner_s4[0][2]) + 28'(inner_s4[1][0]) - 28'(inner_s4[1][2]);
    diagonal_sum[0]  = $signed({2'b0, power_total}) - 30'(inner_real <<< 1) + $signed({2'b0, noise_pipe[4], 12'd0});
    diagonal_sum[1]  = $signed({2'b0, power_total}) + 30'(inner_real <<< 1) + $signed({2'b0, noise_pipe[4], 12'd0});
    off_diagonal_sum[0] = 29'(power_difference);
    off_diagonal_sum[1] = 29'(inner_imag) <<< 1;
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      diagonal_s5[s]     <= diagonal_sum[s][28:12];
      off_diagonal_s5[s] <= off_diagonal_sum[s][27:12];
    end
    channel_s5 <= channel_s4;
  end

  // Gram matrix and channel delay
  logic        [16:0] diagonal_pipe     [6:8][2];
  logic signed [15:0] off_diagonal_pipe [6:8][2];
  logic signed [14:0] channel_pipe      [6:8][2][2][2];
  logic signed [16:0] off_sum_s8;
  logic signed [16:0] off_difference_s8;
  logic signed [15:0] channel_sum_s8        [2][2];
  logic signed [15:0] channel_difference_s8 [2][2];

  always_ff @(posedge clk) begin
    diagonal_pipe[6]     <= diagonal_s5;
    off_diagonal_pipe[6] <= off_diagonal_s5;
    channel_pipe[6]      <= channel_s5;
    for (int k = 7; k <= 8; k++) begin
      diagonal_pipe[k]     <= diagonal_pipe[k-1];
      off_diagonal_pipe[k] <= off_diagonal_pipe[k-1];
      channel_pipe[k]      <= channel_pipe[k-1];
    end
  end

  // Pre-sums of G01 and the channel for the adjugate products
  always_ff @(posedge clk) begin
    off_sum_s8        <= 17'(off_diagonal_pipe[7][0]) + 17'(off_diagonal_pipe[7][1]);
    off_difference_s8 <= 17'(off_diagonal_pipe[7][0]) - 17'(off_diagonal_pipe[7][1]);
    for (int r = 0; r < 2; r++) begin
      for (int s = 0; s < 2; s++) begin
        channel_sum_s8[r][s]        <= 16'(channel_pipe[7][r][s][0]) + 16'(channel_pipe[7][r][s][1]);
        channel_difference_s8[r][s] <= 16'(channel_pipe[7][r][s][0]) - 16'(channel_pipe[7][r][s][1]);
      end
    end
  end

  // Stage 6: determinant products
  logic [33:0] diagonal_product_s6;
  logic [30:0] off_power_s6 [2];

  always_ff @(posedge clk) begin
    diagonal_product_s6 <= 34'(diagonal_s5[0]) * 34'(diagonal_s5[1]);
    for (int q = 0; q < 2; q++) begin
      off_power_s6[q] <= 31'(off_diagonal_s5[q] * off_diagonal_s5[q]);
    end
  end

  // Stage 7: determinant
  logic signed [35:0] det_s7;

  always_ff @(posedge clk) begin
    det_s7 <= $signed(36'(diagonal_product_s6)) - $signed(36'(off_power_s6[0])) - $signed(36'(off_power_s6[1]));
  end

  // Stage 8: leading ones
  // The determinant stays below 2^34, so its exponent is at most 33.
  logic [5:0]  det_exponent_s8;
  logic [33:0] det_s8;
  logic        singular_s8;
  logic [4:0]  diagonal_exponent_s8 [2];
  logic [3:0]  noise_exponent_s8;
  logic [15:0] noise_s8;

  always_ff @(posedge clk) begin
    det_exponent_s8 <= leading_one(36'(det_s7[33:0]));
    det_s8          <= det_s7[33:0];
    singular_s8     <= det_s7[35] || (det_s7 == '0);
    for (int s = 0; s < 2; s++) begin
      diagonal_exponent_s8[s] <= 5'(leading_one(36'(diagonal_pipe[7][s])));
    end
    noise_exponent_s8 <= 4'(leading_one(36'(noise_pipe[7])));
    noise_s8          <= noise_pipe[7];
  end

  // Stage 9: mantissas and adjugate products
  // Shifting {x, zeros} right by the exponent leaves the bits below the leading
  // one at the bottom, with zeros filled in where the exponent is small.
  logic [7:0]  det_aligned;
  logic [3:0]  diagonal_aligned [2];
  logic [3:0]  noise_aligned;
  logic [7:0]  det_mantissa_s9;
  logic [3:0]  diagonal_mantissa_s9 [2];
  logic [3:0]  noise_mantissa_s9;
  logic [5:0]  det_exponent_s9;
  logic [4:0]  diagonal_exponent_s9 [2];
  logic [3:0]  noise_exponent_s9;
  logic        singular_s9;

  always_comb begin
    det_aligned = 8'({det_s8, 8'd0} >> det_exponent_s8);
    for (int s = 0; s < 2; s++) begin
      diagonal_aligned[s] = 4'({diagonal_pipe[8][s], 4'd0} >> diagonal_exponent_s8[s]);
    end
    noise_aligned = 4'({noise_s8, 4'd0} >> noise_exponent_s8);
  end

  always_ff @(posedge clk) begin
    det_mantissa_s9   <= det_aligned;
    noise_mantissa_s9 <= noise_aligned;
    for (int s = 0; s < 2; s++) begin
      diagonal_mantissa_s9[s] <= diagonal_aligned[s];
    end
    det_exponent_s9      <= det_exponent_s8;
    diagonal_exponent_s9 <= diagonal_exponent_s8;
    noise_exponent_s9    <= noise_exponent_s8;
    singular_s9          <= singular_s8;
  end

  // A_sr = D conj(h_rs) - P with o the other stream, P = G01 conj(h_ro) for s = 0
  // and conj(G01) conj(h_ro) for s = 1, and D = G11 for s = 0, G00 for s = 1.
  // P takes three products: with c = h_ro re (G01 re +/- G01 im, plus for s = 0),
  // re(P) = c -/+ G01 im (h re - h im) and im(P) = c - G01 re (h re + h im).
  // The four terms of each A_sr are, in order: D h_rs re, D h_rs im, c,
  // G01 im (h re - h im), G01 re (h re + h im).
  logic signed [31:0] adjugate_term_s9 [2][2][5];
  logic signed [17:0] diagonal_of [2];
  logic signed [16:0] off_combined [2];
  logic signed [15:0] off_re;
  logic signed [15:0] off_im;

  always_comb begin
    diagonal_of[0]  = $signed({1'b0, diagonal_pipe[8][1]});
    diagonal_of[1]  = $signed({1'b0, diagonal_pipe[8][0]});
    off_combined[0] = off_sum_s8;
    off_combined[1] = off_difference_s8;
    off_re          = off_diagonal_pipe[8][0];
    off_im          = off_diagonal_pipe[8][1];
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      for (int r = 0; r < 2; r++) begin
        adjugate_term_s9[s][r][0] <= 32'(diagonal_of[s] * channel_pipe[8][r][s][0]);
        adjugate_term_s9[s][r][1] <= 32'(diagonal_of[s] * channel_pipe[8][r][s][1]);
        adjugate_term_s9[s][r][2] <= 32'(off_combined[s] * channel_pipe[8][r][1-s][0]);
        adjugate_term_s9[s][r][3] <= 32'(off_im * channel_difference_s8[r][1-s]);
        adjugate_term_s9[s][r][4] <= 32'(off_re * channel_sum_s8[r][1-s]);
      end
    end
  end

  // Stage 10: reciprocal, logarithms and adjugate sums
  logic [10:0]        recip_s10;
  logic [9:0]         det_log_s10;
  logic [8:0]         diagonal_log_s10 [2];
  logic [7:0]         noise_log_s10;
  logic [5:0]         det_exponent_s10;
  logic               singular_s10;
  logic signed [31:0] adjugate_s10 [2][2][2];

  always_ff @(posedge clk) begin
    recip_s10        <= recip(det_mantissa_s9);
    det_log_s10      <= {det_exponent_s9, log_frac(det_mantissa_s9[7:4])};
    noise_log_s10    <= {noise_exponent_s9, log_frac(noise_mantissa_s9)};
    for (int s = 0; s < 2; s++) begin
      diagonal_log_s10[s] <= {diagonal_exponent_s9[s], log_frac(diagonal_mantissa_s9[s])};
    end
    det_exponent_s10 <= det_exponent_s9;
    singular_s10     <= singular_s9;
  end

  always_ff @(posedge clk) begin
    for (int r = 0; r < 2; r++) begin
      adjugate_s10[0][r][0] <= adjugate_term_s9[0][r][0] - adjugate_term_s9[0][r][2] + adjugate_term_s9[0][r][3];
      adjugate_s10[0][r][1] <= adjugate_term_s9[0][r][4] - adjugate_term_s9[0][r][1] - adjugate_term_s9[0][r][2];
      adjugate_s10[1][r][0] <= adjugate_term_s9[1][r][0] - adjugate_term_s9[1][r][2] - adjugate_term_s9[1][r][3];
      adjugate_s10[1][r][1] <= adjugate_term_s9[1][r][4] - adjugate_term_s9[1][r][1] - adjugate_term_s9[1][r][2];
    end
  end

  // Stage 11: weight half products and SNR figures
  // A * R is split at bit 16 of A, so that each product stays near 16 x 11.
  logic signed [26:0] upper_product_s11 [2][2][2];
  logic        [26:0] lower_product_s11 [2][2][2];
  logic signed [10:0] snr_difference [2];
  logic [7:0]         snr_s11 [2];
  logic [5:0]         det_exponent_s11;
  logic               singular_s11;

  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      for (int r = 0; r < 2; r++) begin
        for (int q = 0; q < 2; q++) begin
          upper_product_s11[s][r][q] <= 27'($signed(adjugate_s10[s][r][q][31:16]) * $signed({1'b0, recip_s10}));
          lower_product_s11[s][r][q] <= 27'(adjugate_s10[s][r][q][15:0]) * 27'(recip_s10);
        end
      end
    end
    det_exponent_s11 <= det_exponent_s10;
    singular_s11     <= singular_s10;
  end

  // SNR0 divides by G11 and SNR1 by G00
  always_comb begin
    for (int s = 0; s < 2; s++) begin
      snr_difference[s] = $signed({1'b0, det_log_s10}) - $signed({3'b0, noise_log_s10}) - $signed({2'b0, diagonal_log_s10[1-s]});
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      if (singular_s10 || snr_difference[s] < 0) begin
        snr_s11[s] <= 8'd0;
      end else if (snr_difference[s] > 255) begin
        snr_s11[s] <= 8'd255;
      end else begin
        snr_s11[s] <= snr_difference[s][7:0];
      end
    end
  end

  // Stage 12: weight products
  logic signed [42:0] weight_product_s12 [2][2][2];
  logic [5:0]         det_exponent_s12;
  logic               singular_s12;
  logic [7:0]         snr_s12 [2];

  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      for (int r = 0; r < 2; r++) begin
        for (int q = 0; q < 2; q++) begin
          weight_product_s12[s][r][q] <= (43'(upper_product_s11[s][r][q]) <<< 16) + $signed({16'd0, lower_product_s11[s][r][q]});
        end
      end
    end
    det_exponent_s12 <= det_exponent_s11;
    singular_s12     <= singular_s11;
    snr_s12          <= snr_s11;
  end

  // Stage 13: shift and weight word
  // The shift is p + 4, and we take the 4 as a fixed bit select.
  logic signed [38:0] shifted [2][2][2];
  logic signed [13:0] weight [2][2][2];

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      for (int r = 0; r < 2; r++) begin
        for (int q = 0; q < 2; q++) begin
          shifted[s][r][q] = $signed(weight_product_s12[s][r][q][42:4]) >>> det_exponent_s12;
          if (singular_s12) begin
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
    out_word[119:112] <= snr_s12[0];
    out_word[127:120] <= snr_s12[1];
  end

endmodule
