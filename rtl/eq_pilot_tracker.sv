// Common phase and timing slope of each data symbol from its pilots, and the loop that
// carries them across symbols. We equalize each pilot as it arrives and add it into the
// lower or upper group sum. At close the two sums give the phase (ATAN2 of their total)
// and the slope (ATAN2 of the upper group against the lower), and the second-order loop
// turns them into the correction 19 cycles after close_valid. The wide products (the
// group cross product and the slope scale) are split into half products of their second
// operand, and the next stage adds the halves.
module eq_pilot_tracker (
  input  logic         clk,
  input  logic         rst,
  input  logic         ev_valid,
  input  logic         ev_start,
  input  logic         ev_pilot,
  input  logic         ev_upper,
  input  logic [1:0]   ev_sign,
  input  logic [127:0] ev_weights,
  input  logic [47:0]  ev_tone,
  input  logic         close_valid,
  input  logic         close_coast,
  input  logic [7:0]   close_blank,
  input  logic         packet_start,
  input  logic [3:0]   kp,
  input  logic [3:0]   ki,
  input  logic [15:0]  slope_scale,
  input  logic [7:0]   coast_limit,
  output logic         corr_valid,
  output logic [15:0]  corr_phase,
  output logic [15:0]  corr_slope
);

  localparam int EQUALIZE_LATENCY = 4;
  localparam int ATAN2_LATENCY = 7;
  localparam int CORRECTION_LATENCY = 19;

  // Both streams go through one equalizer, so the accumulators see a pilot one cycle
  // after its stream 1 leaves the equalizer.
  localparam int ACCUMULATE_DELAY = EQUALIZE_LATENCY + 1;

  // Pilot spacing
  // A pilot holds the equalizer for its own cycle and the next, so a pilot event
  // right after a taken pilot is dropped. The flag only moves on events, which makes
  // the rule depend on the event order alone, and a packet start clears it.
  logic pilot_taken;
  logic take_pilot;

  assign take_pilot = ev_valid && ev_pilot && !pilot_taken;

  always_ff @(posedge clk) begin
    if (rst) begin
      pilot_taken <= 1'b0;
    end else if (ev_valid) begin
      pilot_taken <= take_pilot;
    end else if (packet_start) begin
      pilot_taken <= 1'b0;
    end
  end

  // Stream 1 in the following cycle
  logic        second_pass;
  logic [55:0] second_weights;
  logic [47:0] second_tone;

  always_ff @(posedge clk) begin
    if (rst) begin
      second_pass <= 1'b0;
    end else begin
      second_pass <= take_pilot;
    end
  end

  always_ff @(posedge clk) begin
    if (take_pilot) begin
      second_weights <= ev_weights[111:56];
      second_tone <= ev_tone;
    end
  end

  // Pilot equalization
  logic [17:0] equalized_re;
  logic [17:0] equalized_im;

  eq_equalize #(
    .LATENCY(EQUALIZE_LATENCY)
  ) u_equalize (
    .clk       (clk),
    .rst       (rst),
    .in_valid  (take_pilot || second_pass),
    .in_weights(second_pass ? second_weights : ev_weights[55:0]),
    .in_tone   (second_pass ? second_tone : ev_tone),
    .out_valid (),
    .out_re    (equalized_re),
    .out_im    (equalized_im)
  );

  logic [17:0] stream0_re;
  logic [17:0] stream0_im;

  always_ff @(posedge clk) begin
    stream0_re <= equalized_re;
    stream0_im <= equalized_im;
  end

  // Event flags beside the equalizer
  logic [ACCUMULATE_DELAY-1:0] start_pipe;
  logic [ACCUMULATE_DELAY-1:0] taken_pipe;
  logic [ACCUMULATE_DELAY-1:0] upper_pipe;
  logic [ACCUMULATE_DELAY-1:0] negate0_pipe;
  logic [ACCUMULATE_DELAY-1:0] negate1_pipe;

  always_ff @(posedge clk) begin
    if (rst) begin
      start_pipe <= '0;
      taken_pipe <= '0;
    end else begin
      start_pipe <= {start_pipe[ACCUMULATE_DELAY-2:0], ev_valid && ev_start};
      taken_pipe <= {taken_pipe[ACCUMULATE_DELAY-2:0], take_pilot};
    end
  end

  always_ff @(posedge clk) begin
    upper_pipe <= {upper_pipe[ACCUMULATE_DELAY-2:0], ev_upper};
    negate0_pipe <= {negate0_pipe[ACCUMULATE_DELAY-2:0], ev_sign[0]};
    negate1_pipe <= {negate1_pipe[ACCUMULATE_DELAY-2:0], ev_sign[1]};
  end

  // Group sums
  // Each pilot is negated as its ones' complement plus a carry-in, so that the two
  // streams and the running sum go through one adder tree per group and part.
  logic               pilot_valid;
  logic               add_lower;
  logic               add_upper;
  logic               negate0;
  logic               negate1;
  logic               clear;
  logic signed [22:0] term0_re;
  logic signed [22:0] term0_im;
  logic signed [22:0] term1_re;
  logic signed [22:0] term1_im;
  logic [1:0]         carry_in;

  assign pilot_valid = taken_pipe[ACCUMULATE_DELAY-1];
  assign add_lower = pilot_valid && !upper_pipe[ACCUMULATE_DELAY-1];
  assign add_upper = pilot_valid && upper_pipe[ACCUMULATE_DELAY-1];
  assign negate0 = negate0_pipe[ACCUMULATE_DELAY-1];
  assign negate1 = negate1_pipe[ACCUMULATE_DELAY-1];
  assign clear = start_pipe[ACCUMULATE_DELAY-1];
  assign term0_re = 23'(signed'(stream0_re)) ^ {23{negate0}};
  assign term0_im = 23'(signed'(stream0_im)) ^ {23{negate0}};
  assign term1_re = 23'(signed'(equalized_re)) ^ {23{negate1}};
  assign term1_im = 23'(signed'(equalized_im)) ^ {23{negate1}};
  assign carry_in = 2'(negate0) + 2'(negate1);

  logic signed [22:0] lower_re;
  logic signed [22:0] lower_im;
  logic signed [22:0] upper_re;
  logic signed [22:0] upper_im;
  logic signed [22:0] lower_base_re;
  logic signed [22:0] lower_base_im;
  logic signed [22:0] upper_base_re;
  logic signed [22:0] upper_base_im;

  assign lower_base_re = clear ? '0 : lower_re;
  assign lower_base_im = clear ? '0 : lower_im;
  assign upper_base_re = clear ? '0 : upper_re;
  assign upper_base_im = clear ? '0 : upper_im;

  always_ff @(posedge clk) begin
    if (rst) begin
      lower_re <= '0;
      lower_im <= '0;
      upper_re <= '0;
      upper_im <= '0;
    end else begin
      lower_re <= lower_base_re + (term0_re & {23{add_lower}}) + (term1_re & {23{add_lower}})
                  + 23'(carry_in & {2{add_lower}});
      lower_im <= lower_base_im + (term0_im & {23{add_lower}}) + (term1_im & {23{add_lower}})
                  + 23'(carry_in & {2{add_lower}});
      upper_re <= upper_base_re + (term0_re & {23{add_upper}}) + (term1_re & {23{add_upper}})
                  + 23'(carry_in & {2{add_upper}});
      upper_im <= upper_base_im + (term0_im & {23{add_upper}}) + (term1_im & {23{add_upper}})
                  + 23'(carry_in & {2{add_upper}});
    end
  end

  // Close and packet start timing
  // A close is delayed like the events, so the sums hold its last pilot one cycle after
  // close_pipe[ACCUMULATE_DELAY-1]. The next symbol's first event lands a cycle later.
  logic [CORRECTION_LATENCY-1:0] close_pipe;
  logic [CORRECTION_LATENCY-1:0] packet_pipe;

  always_ff @(posedge clk) begin
    if (rst) begin
      close_pipe <= '0;
      packet_pipe <= '0;
    end else begin
      close_pipe <= {close_pipe[CORRECTION_LATENCY-2:0], close_valid};
      packet_pipe <= {packet_pipe[CORRECTION_LATENCY-2:0], packet_start};
    end
  end

  // Symbol context, held from close to correction
  logic        coast;
  logic [8:0]  clean_weight;
  logic [3:0]  kp_held;
  logic [3:0]  ki_held;
  logic [15:0] slope_scale_held;

  always_ff @(posedge clk) begin
    if (rst) begin
      coast <= 1'b1;
      clean_weight <= '0;
      kp_held <= '0;
      ki_held <= '0;
      slope_scale_held <= '0;
    end else if (close_valid) begin
      coast <= close_coast || (close_blank > coast_limit);
      clean_weight <= 9'd256 - 9'(close_blank);
      kp_held <= kp;
      ki_held <= ki;
      slope_scale_held <= slope_scale;
    end
  end

  // Phase sum and group cross product
  // From here on, a stage suffix counts cycles from close_valid.
  logic signed [16:0] lower_scaled_re;
  logic signed [16:0] lower_scaled_im;
  logic signed [16:0] upper_scaled_re;
  logic signed [16:0] upper_scaled_im;

  assign lower_scaled_re = lower_re[22:6];
  assign lower_scaled_im = lower_im[22:6];
  assign upper_scaled_re = upper_re[22:6];
  assign upper_scaled_im = upper_im[22:6];

  // Each product u * l is split as (u * l[16:8] << 8) + u * l[7:0], the top part signed.
  logic signed [23:0] sum_re_7;
  logic signed [23:0] sum_im_7;
  logic signed [25:0] cross_rr_high_7;
  logic signed [25:0] cross_rr_low_7;
  logic signed [25:0] cross_ii_high_7;
  logic signed [25:0] cross_ii_low_7;
  logic signed [25:0] cross_ir_high_7;
  logic signed [25:0] cross_ir_low_7;
  logic signed [25:0] cross_ri_high_7;
  logic signed [25:0] cross_ri_low_7;

  always_ff @(posedge clk) begin
    sum_re_7 <= 24'(lower_re) + 24'(upper_re);
    sum_im_7 <= 24'(lower_im) + 24'(upper_im);
    cross_rr_high_7 <= upper_scaled_re * $signed(lower_scaled_re[16:8]);
    cross_rr_low_7 <= upper_scaled_re * $signed({1'b0, lower_scaled_re[7:0]});
    cross_ii_high_7 <= upper_scaled_im * $signed(lower_scaled_im[16:8]);
    cross_ii_low_7 <= upper_scaled_im * $signed({1'b0, lower_scaled_im[7:0]});
    cross_ir_high_7 <= upper_scaled_im * $signed(lower_scaled_re[16:8]);
    cross_ir_low_7 <= upper_scaled_im * $signed({1'b0, lower_scaled_re[7:0]});
    cross_ri_high_7 <= upper_scaled_re * $signed(lower_scaled_im[16:8]);
    cross_ri_low_7 <= upper_scaled_re * $signed({1'b0, lower_scaled_im[7:0]});
  end

  logic signed [32:0] cross_re_8;
  logic signed [32:0] cross_im_8;

  always_ff @(posedge clk) begin
    cross_re_8 <= (33'(cross_rr_high_7) <<< 8) + 33'(cross_rr_low_7) + (33'(cross_ii_high_7) <<< 8) + 33'(cross_ii_low_7);
    cross_im_8 <= (33'(cross_ir_high_7) <<< 8) + 33'(cross_ir_low_7) - (33'(cross_ri_high_7) <<< 8) - 33'(cross_ri_low_7);
  end

  // Measured phase and group angle
  logic [15:0] measured_phase_14;
  logic [15:0] group_angle_15;

  eq_atan2 #(
    .WIDTH  (24),
    .LATENCY(ATAN2_LATENCY)
  ) u_atan2_phase (
    .clk      (clk),
    .rst      (rst),
    .in_valid (close_pipe[6]),
    .in_x     (sum_re_7),
    .in_y     (sum_im_7),
    .out_valid(),
    .out_angle(measured_phase_14)
  );

  eq_atan2 #(
    .WIDTH  (33),
    .LATENCY(ATAN2_LATENCY)
  ) u_atan2_slope (
    .clk      (clk),
    .rst      (rst),
    .in_valid (close_pipe[7]),
    .in_x     (cross_re_8),
    .in_y     (cross_im_8),
    .out_valid(),
    .out_angle(group_angle_15)
  );

  logic [15:0] measured_phase_15;

  always_ff @(posedge clk) begin
    measured_phase_15 <= measured_phase_14;
  end

  // Loop state
  logic [15:0]        predicted_phase;
  logic signed [15:0] phase_rate;
  logic signed [15:0] predicted_slope;
  logic signed [15:0] slope_rate;

  // Slope scale, half products
  logic signed [24:0] slope_high_16;
  logic signed [24:0] slope_low_16;
  logic signed [15:0] phase_error_16;
  logic [15:0]        predicted_phase_16;
  logic signed [15:0] predicted_slope_16;

  always_ff @(posedge clk) begin
    slope_high_16 <= $signed(group_angle_15) * $signed({1'b0, slope_scale_held[15:8]});
    slope_low_16 <= $signed(group_angle_15) * $signed({1'b0, slope_scale_held[7:0]});
    phase_error_16 <= measured_phase_15 - predicted_phase;
    predicted_phase_16 <= predicted_phase;
    predicted_slope_16 <= predicted_slope;
  end

  // Loop errors
  // The predicted slope enters the slope sum as one more row of its adder tree, so the
  // measured slope and its error come out of one stage. The scale is unsigned 16 bits,
  // so the measured slope never needs the saturation that its formula allows for, and
  // the row's zero low bits keep the shift exact.
  logic signed [33:0] slope_difference;
  logic signed [25:0] phase_weighted;
  logic signed [15:0] phase_error_17;
  logic signed [16:0] slope_error_17;
  logic [15:0]        predicted_phase_17;
  logic signed [15:0] predicted_slope_17;

  assign slope_difference = (34'(slope_high_16) <<< 8) + 34'(slope_low_16) - (34'(predicted_slope_16) <<< 16);
  assign phase_weighted = phase_error_16 * $signed({1'b0, clean_weight});

  always_ff @(posedge clk) begin
    phase_error_17 <= phase_weighted[23:8];
    slope_error_17 <= slope_difference[32:16];
    predicted_phase_17 <= predicted_phase_16;
    predicted_slope_17 <= predicted_slope_16;
  end

  // Slope error weighted by the clean fraction
  logic signed [26:0] slope_weighted;
  logic signed [15:0] phase_error_18;
  logic signed [16:0] slope_error_18;
  logic [15:0]        predicted_phase_18;
  logic signed [15:0] predicted_slope_18;

  assign slope_weighted = slope_error_17 * $signed({1'b0, clean_weight});

  always_ff @(posedge clk) begin
    phase_error_18 <= phase_error_17;
    slope_error_18 <= slope_weighted[24:8];
    predicted_phase_18 <= predicted_phase_17;
    predicted_slope_18 <= predicted_slope_17;
  end

  // Correction and rate update
  logic signed [15:0] phase_step;
  logic signed [15:0] phase_rate_step;
  logic signed [16:0] slope_step;
  logic signed [16:0] slope_rate_step;
  logic signed [17:0] slope_sum;
  logic signed [16:0] phase_rate_sum;
  logic signed [17:0] slope_rate_sum;

  assign phase_step = phase_error_18 >>> kp_held;
  assign phase_rate_step = phase_error_18 >>> ki_held;
  assign slope_step = slope_error_18 >>> kp_held;
  assign slope_rate_step = slope_error_18 >>> ki_held;
  assign slope_sum = 18'(predicted_slope_18) + 18'(slope_step);
  assign phase_rate_sum = 17'(phase_rate) + 17'(phase_rate_step);
  assign slope_rate_sum = 18'(slope_rate) + 18'(slope_rate_step);

  always_ff @(posedge clk) begin
    if (coast) begin
      corr_phase <= predicted_phase_18;
      corr_slope <= predicted_slope_18;
    end else begin
      corr_phase <= predicted_phase_18 + phase_step;
      corr_slope <= saturate_18(slope_sum);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      corr_valid <= 1'b0;
    end else begin
      corr_valid <= close_pipe[CORRECTION_LATENCY-2];
    end
  end

  // Prediction for the next symbol
  logic signed [16:0] next_slope_sum;

  assign next_slope_sum = 17'(signed'(corr_slope)) + 17'(slope_rate);

  always_ff @(posedge clk) begin
    if (rst || packet_pipe[CORRECTION_LATENCY-1]) begin
      predicted_phase <= '0;
      phase_rate <= '0;
      predicted_slope <= '0;
      slope_rate <= '0;
    end else begin
      if (close_pipe[CORRECTION_LATENCY-2] && !coast) begin
        phase_rate <= saturate_17(phase_rate_sum);
        slope_rate <= saturate_18(slope_rate_sum);
      end
      if (close_pipe[CORRECTION_LATENCY-1]) begin
        predicted_phase <= corr_phase + phase_rate;
        predicted_slope <= saturate_17(next_slope_sum);
      end
    end
  end

  function automatic logic [15:0] saturate_17(input logic signed [16:0] value);
    if (value > 17'sd32767) begin
      saturate_17 = 16'h7fff;
    end else if (value < -17'sd32768) begin
      saturate_17 = 16'h8000;
    end else begin
      saturate_17 = value[15:0];
    end
  endfunction

  function automatic logic [15:0] saturate_18(input logic signed [17:0] value);
    if (value > 18'sd32767) begin
      saturate_18 = 16'h7fff;
    end else if (value < -18'sd32768) begin
      saturate_18 = 16'h8000;
    end else begin
      saturate_18 = value[15:0];
    end
  endfunction

endmodule
