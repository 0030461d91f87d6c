// The Emporia-EQ receive equalizer: tones in at the west edge, equalized points out at the east.
// Ingress frames the link into symbols and feeds the weight unit and the buffer halves, the
// prefetch orders weight words and pilot events for the tracker, and the readout drives the
// lanes in tone-mapper order into the egress FIFO. Everything runs on clk_bb behind the mux.
module emporia_eq #(
  parameter int LANES = 2
) (
  input  logic        ref_clk,
  input  logic        rst_n,
  input  logic        pll_enable,
  input  logic [3:0]  pll_trim,

  input  logic        tone_valid,
  input  logic [71:0] tone_data,
  output logic        fft_clk,

  output logic        out_valid,
  input  logic        out_ready,
  output logic [89:0] out_data,
  output logic        dec_clk,

  input  logic        scan_clk,
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  // Delays of the arithmetic units, and of a read from a store across the die to the
  // register beside its consumer
  localparam int WEIGHT_LATENCY = 17;
  localparam int LANE_LATENCY = 6;
  localparam int TRACKER_LATENCY = 19;
  localparam int READ_LATENCY = 4;
  localparam int EGRESS_DEPTH = 16;

  // Clocks and resets
  logic clk_pll;
  logic pll_lock;
  logic clk_bb;
  logic lock_synced;
  logic rst;

  bbpll u_pll (
    .ref_clk(ref_clk),
    .enable (pll_enable),
    .trim   (pll_trim),
    .clk_out(clk_pll),
    .lock   (pll_lock)
  );

  eq_clock_mux u_clock_mux (
    .clk_pll  (clk_pll),
    .clk_scan (scan_clk),
    .scan_mode(scan_mode),
    .clk_out  (clk_bb)
  );

  // Clock outputs to the FFT block (west) and the decoder (east), taken after the mux, so
  // that they carry scan_clk in scan mode. Each leaves on a branch of its own and is not
  // balanced to the registers.
  eq_clock_buf u_fft_clock (
    .clk    (clk_bb),
    .clk_out(fft_clk)
  );

  eq_clock_buf u_dec_clock (
    .clk    (clk_bb),
    .clk_out(dec_clk)
  );

  eq_sync u_lock_sync (
    .clk(clk_bb),
    .in (pll_lock),
    .out(lock_synced)
  );

  eq_reset_sync u_reset_sync (
    .clk      (clk_bb),
    .rst_n    (rst_n),
    .lock     (lock_synced),
    .scan_mode(scan_mode),
    .rst      (rst)
  );

  // Chains are stitched after placement.
  assign scan_out = '0;

  // Configuration
  logic              config_write_valid;
  logic [5:0]        config_write_address;
  logic [31:0]       config_write_value;
  logic              config_activate;
  logic [11:0]       tone_count;
  logic [11:0]       distance;
  logic [15:0]       noise_var;
  logic [31:0]       pilot_sign;
  logic [6:0]        weak_limit;
  logic [7:0]        blank_limit;
  logic [7:0]        coast_limit;
  logic [3:0]        kp;
  logic [3:0]        ki;
  logic [15:0]       slope_scale;
  logic [6:0]        ltf_seed;
  logic [15:0][10:0] pilot_tone;

  eq_config u_config (
    .clk          (clk_bb),
    .rst          (rst),
    .write_valid  (config_write_valid),
    .write_address(config_write_address),
    .write_value  (config_write_value),
    .activate     (config_activate),
    .tone_count   (tone_count),
    .distance     (distance),
    .noise_var    (noise_var),
    .pilot_sign   (pilot_sign),
    .weak_limit   (weak_limit),
    .blank_limit  (blank_limit),
    .coast_limit  (coast_limit),
    .kp           (kp),
    .ki           (ki),
    .slope_scale  (slope_scale),
    .ltf_seed     (ltf_seed),
    .pilot_tone   (pilot_tone)
  );

  // Ingress
  logic                   release_valid;
  logic                   release_half;
  logic [1:0][3:0]        half_number;
  logic [1:0]             half_lost;
  logic [1:0]             half_untrained;
  logic [1:0][7:0]        half_blank;
  logic [1:0][11:0]       half_tone_count;
  logic [1:0][11:0]       half_distance;
  logic [1:0][6:0]        half_weak_limit;
  logic [1:0][15:0][10:0] half_pilot_tone;
  logic [1:0][11:0]       half_received;
  logic [1:0]             half_error;
  logic [1:0]             buffer_write_valid;
  logic [1:0][10:0]       buffer_write_tone;
  logic [1:0][95:0]       buffer_write_word;
  logic                   train_read_valid;
  logic                   train_read_half;
  logic [10:0]            train_read_tone;
  logic [47:0]            train_read_data;
  logic                   train_valid;
  logic [10:0]            train_tone;
  logic [47:0]            train_ltf1;
  logic [47:0]            train_ltf2;
  logic                   train_negate;
  logic [7:0]             train_blank1;
  logic [7:0]             train_blank2;
  logic                   bank_permuted;
  logic                   item_valid;
  logic                   item_tone;
  logic [10:0]            item_index;
  logic [2:0]             item_bank;
  logic                   item_trained;
  logic [47:0]            item_samples;
  logic                   item_first;
  logic                   item_pilot;
  logic                   item_upper;
  logic [1:0]             item_sign;
  logic                   item_stored;
  logic                   item_half;
  logic [7:0]             item_blank;
  logic                   item_pre_close;
  logic                   item_pre_coast;
  logic [7:0]             item_pre_blank;
  logic                   item_pre_stored;
  logic                   item_pre_half;
  logic                   item_post_close;
  logic                   item_post_coast;
  logic                   item_packet;
  logic [10:0]            item_next;

  eq_ingress u_ingress (
    .clk                 (clk_bb),
    .rst                 (rst),
    .tone_valid          (tone_valid),
    .tone_data           (tone_data),
    .config_write_valid  (config_write_valid),
    .config_write_address(config_write_address),
    .config_write_value  (config_write_value),
    .config_activate     (config_activate),
    .tone_count          (tone_count),
    .distance            (distance),
    .pilot_sign          (pilot_sign),
    .weak_limit          (weak_limit),
    .blank_limit         (blank_limit),
    .ltf_seed            (ltf_seed),
    .pilot_tone          (pilot_tone),
    .release_valid       (release_valid),
    .release_half        (release_half),
    .half_number         (half_number),
    .half_lost           (half_lost),
    .half_untrained      (half_untrained),
    .half_blank          (half_blank),
    .half_tone_count     (half_tone_count),
    .half_distance       (half_distance),
    .half_weak_limit     (half_weak_limit),
    .half_pilot_tone     (half_pilot_tone),
    .half_received       (half_received),
    .half_error          (half_error),
    .buffer_write_valid  (buffer_write_valid),
    .buffer_write_tone   (buffer_write_tone),
    .buffer_write_word   (buffer_write_word),
    .buffer_read_valid   (train_read_valid),
    .buffer_read_half    (train_read_half),
    .buffer_read_tone    (train_read_tone),
    .buffer_read_data    (train_read_data),
    .train_valid         (train_valid),
    .train_tone          (train_tone),
    .train_ltf1          (train_ltf1),
    .train_ltf2          (train_ltf2),
    .train_negate        (train_negate),
    .train_blank1        (train_blank1),
    .train_blank2        (train_blank2),
    .bank_permuted       (bank_permuted),
    .item_valid          (item_valid),
    .item_tone           (item_tone),
    .item_index          (item_index),
    .item_bank           (item_bank),
    .item_trained        (item_trained),
    .item_samples        (item_samples),
    .item_first          (item_first),
    .item_pilot          (item_pilot),
    .item_upper          (item_upper),
    .item_sign           (item_sign),
    .item_stored         (item_stored),
    .item_half           (item_half),
    .item_blank          (item_blank),
    .item_pre_close      (item_pre_close),
    .item_pre_coast      (item_pre_coast),
    .item_pre_blank      (item_pre_blank),
    .item_pre_stored     (item_pre_stored),
    .item_pre_half       (item_pre_half),
    .item_post_close     (item_post_close),
    .item_post_coast     (item_post_coast),
    .item_packet         (item_packet),
    .item_next           (item_next)
  );

  // Symbol buffer
  logic [7:0]  buffer_select;
  logic [7:0]  buffer_address;
  logic        buffer_odd;
  logic [47:0] lane_tone_word;

  eq_symbol_buffer u_symbol_buffer (
    .clk             (clk_bb),
    .rst             (rst),
    .write_valid     (buffer_write_valid),
    .write_tone      (buffer_write_tone),
    .write_word      (buffer_write_word),
    .train_read_valid(train_read_valid),
    .train_read_half (train_read_half),
    .train_read_tone (train_read_tone),
    .train_read_data (train_read_data),
    .lane_read_select (buffer_select),
    .lane_read_address(buffer_address),
    .lane_read_odd    (buffer_odd),
    .lane_read_data   (lane_tone_word)
  );

  // Weight unit
  logic         clk_weight;
  logic         weight_valid;
  logic [10:0]  weight_tone;
  logic [2:0]   weight_bank;
  logic [127:0] weight_word;

  eq_clock_gate #(
    .HOLD(WEIGHT_LATENCY + 2)
  ) u_weight_gate (
    .clk        (clk_bb),
    .rst        (rst),
    .enable     (train_valid),
    .test_enable(scan_mode),
    .gclk       (clk_weight)
  );

  eq_weight_unit #(
    .LATENCY(WEIGHT_LATENCY)
  ) u_weight_unit (
    .clk          (clk_weight),
    .rst          (rst),
    .in_valid     (train_valid),
    .in_tone      (train_tone),
    .in_ltf1      (train_ltf1),
    .in_ltf2      (train_ltf2),
    .in_negate    (train_negate),
    .blank1       (train_blank1),
    .blank2       (train_blank2),
    .noise_var    (noise_var),
    .bank_permuted(bank_permuted),
    .out_valid    (weight_valid),
    .out_tone     (weight_tone),
    .out_bank     (weight_bank),
    .out_word     (weight_word)
  );

  // Weight banks and prefetch
  logic [7:0]   fetch_select;
  logic         fetch_urgent;
  logic [7:0]   fetch_address;
  logic [127:0] fetch_word;
  logic [7:0]   weight_select;
  logic [7:0]   weight_address;
  logic         next_read_valid;
  logic [2:0]   next_read_bank;
  logic         after_read_valid;
  logic [2:0]   after_read_bank;
  logic [111:0] lane_weight_word;

  eq_weight_banks u_weight_banks (
    .clk          (clk_bb),
    .rst          (rst),
    .write_valid  (weight_valid),
    .write_address(weight_tone[10:3]),
    .write_bank   (weight_bank),
    .write_word   (weight_word),
    .fetch_select (fetch_select),
    .fetch_urgent (fetch_urgent),
    .fetch_address(fetch_address),
    .fetch_word   (fetch_word),
    .lane_select  (weight_select),
    .lane_address (weight_address),
    .lane_word    (lane_weight_word)
  );

  logic         ev_valid;
  logic         ev_start;
  logic         ev_pilot;
  logic         ev_upper;
  logic [1:0]   ev_sign;
  logic [127:0] ev_weights;
  logic [47:0]  ev_tone;
  logic [10:0]  ev_index;
  logic         ev_stored;
  logic         ev_half;
  logic         close_valid;
  logic         close_first;
  logic         close_coast;
  logic [7:0]   close_blank;
  logic         close_stored;
  logic         close_half;
  logic         packet_start;
  logic [3:0]   tracker_kp;
  logic [3:0]   tracker_ki;
  logic [15:0]  tracker_slope_scale;
  logic [7:0]   tracker_coast_limit;

  eq_prefetch u_prefetch (
    .clk                (clk_bb),
    .rst                (rst),
    .tone_count         (tone_count),
    .bank_permuted      (bank_permuted),
    .item_valid         (item_valid),
    .item_tone          (item_tone),
    .item_index         (item_index),
    .item_bank          (item_bank),
    .item_trained       (item_trained),
    .item_samples       (item_samples),
    .item_first         (item_first),
    .item_pilot         (item_pilot),
    .item_upper         (item_upper),
    .item_sign          (item_sign),
    .item_stored        (item_stored),
    .item_half          (item_half),
    .item_blank         (item_blank),
    .item_pre_close     (item_pre_close),
    .item_pre_coast     (item_pre_coast),
    .item_pre_blank     (item_pre_blank),
    .item_pre_stored    (item_pre_stored),
    .item_pre_half      (item_pre_half),
    .item_post_close    (item_post_close),
    .item_post_coast    (item_post_coast),
    .item_packet        (item_packet),
    .item_next          (item_next),
    .train_valid        (train_valid),
    .train_tone         (train_tone),
    .write_valid        (weight_valid),
    .write_tone         (weight_tone),
    .write_bank         (weight_bank),
    .write_word         (weight_word),
    .lane_valid         (next_read_valid),
    .lane_bank          (next_read_bank),
    .lane_after_valid   (after_read_valid),
    .lane_after_bank    (after_read_bank),
    .lane_select        (weight_select),
    .fetch_select       (fetch_select),
    .fetch_urgent       (fetch_urgent),
    .fetch_address      (fetch_address),
    .fetch_word         (fetch_word),
    .kp                 (kp),
    .ki                 (ki),
    .slope_scale        (slope_scale),
    .coast_limit        (coast_limit),
    .ev_valid           (ev_valid),
    .ev_start           (ev_start),
    .ev_pilot           (ev_pilot),
    .ev_upper           (ev_upper),
    .ev_sign            (ev_sign),
    .ev_weights         (ev_weights),
    .ev_tone            (ev_tone),
    .ev_index           (ev_index),
    .ev_stored          (ev_stored),
    .ev_half            (ev_half),
    .close_valid        (close_valid),
    .close_first        (close_first),
    .close_coast        (close_coast),
    .close_blank        (close_blank),
    .close_stored       (close_stored),
    .close_half         (close_half),
    .packet_start       (packet_start),
    .tracker_kp         (tracker_kp),
    .tracker_ki         (tracker_ki),
    .tracker_slope_scale(tracker_slope_scale),
    .tracker_coast_limit(tracker_coast_limit)
  );

  // Pilot tracker
  logic        clk_tracker;
  logic        corr_valid;
  logic [15:0] corr_phase;
  logic [15:0] corr_slope;

  eq_clock_gate #(
    .HOLD(TRACKER_LATENCY + 4)
  ) u_tracker_gate (
    .clk        (clk_bb),
    .rst        (rst),
    .enable     (ev_valid || close_valid || packet_start),
    .test_enable(scan_mode),
    .gclk       (clk_tracker)
  );

  eq_pilot_tracker u_pilot_tracker (
    .clk         (clk_tracker),
    .rst         (rst),
    .ev_valid    (ev_valid),
    .ev_start    (ev_start),
    .ev_pilot    (ev_pilot),
    .ev_upper    (ev_upper),
    .ev_sign     (ev_sign),
    .ev_weights  (ev_weights),
    .ev_tone     (ev_tone),
    .close_valid (close_valid),
    .close_coast (close_coast),
    .close_blank (close_blank),
    .packet_start(packet_start),
    .kp          (tracker_kp),
    .ki          (tracker_ki),
    .slope_scale (tracker_slope_scale),
    .coast_limit (tracker_coast_limit),
    .corr_valid  (corr_valid),
    .corr_phase  (corr_phase),
    .corr_slope  (corr_slope)
  );

  // Erasure marker
  logic [3:0]  erasure_select;
  logic [7:0]  erasure_address;
  logic [1:0]  erasure_slot;
  logic [15:0] erasure_word;

  eq_erasure #(
    .READ_LATENCY(READ_LATENCY + LANE_LATENCY + 1)
  ) u_erasure (
    .clk            (clk_bb),
    .rst            (rst),
    .tone_valid     (ev_valid),
    .tone_stored    (ev_stored),
    .tone_half      (ev_half),
    .tone_index     (ev_index),
    .tone_snr0      (ev_weights[119:112]),
    .tone_snr1      (ev_weights[127:120]),
    .close_valid    (close_valid),
    .close_first    (close_first),
    .close_stored   (close_stored),
    .half_blank     (half_blank),
    .half_weak_limit(half_weak_limit),
    .read_select    (erasure_select),
    .read_address   (erasure_address),
    .read_slot      (erasure_slot),
    .read_data      (erasure_word)
  );

  // Readout
  logic                   credit_return;
  logic                   lane_rotor_valid;
  logic [LANES-1:0]       lane_in_valid;
  logic [LANES-1:0][55:0] lane_in_weights;
  logic [47:0]            lane_in_tone;
  logic                   lane_in_zero;
  logic [15:0]            lane_in_phase;
  logic [15:0]            lane_in_slope;
  logic [11:0]            lane_in_offset;
  logic [15:0]            lane_in_gain;
  logic [LANES-1:0]       lane_out_valid;
  logic [LANES-1:0][15:0] lane_out_re;
  logic [LANES-1:0][15:0] lane_out_im;
  logic                   beat_valid;
  logic [63:0]            beat_points;
  logic [9:0]             beat_marks;

  eq_readout #(
    .LANES          (LANES),
    .LANE_LATENCY   (LANE_LATENCY),
    .READ_LATENCY   (READ_LATENCY),
    .TRACKER_LATENCY(TRACKER_LATENCY),
    .CREDITS        (EGRESS_DEPTH)
  ) u_readout (
    .clk             (clk_bb),
    .rst             (rst),
    .half_number     (half_number),
    .half_lost       (half_lost),
    .half_untrained  (half_untrained),
    .half_blank      (half_blank),
    .half_tone_count (half_tone_count),
    .half_distance   (half_distance),
    .half_pilot_tone (half_pilot_tone),
    .half_received   (half_received),
    .half_error      (half_error),
    .close_valid     (close_valid),
    .close_stored    (close_stored),
    .close_half      (close_half),
    .corr_valid      (corr_valid),
    .corr_phase      (corr_phase),
    .corr_slope      (corr_slope),
    .release_valid   (release_valid),
    .release_half    (release_half),
    .weight_select   (weight_select),
    .weight_address  (weight_address),
    .weight_word     (lane_weight_word),
    .write_valid     (weight_valid),
    .write_bank      (weight_bank),
    .bank_permuted   (bank_permuted),
    .fetch_select    (fetch_select),
    .fetch_urgent    (fetch_urgent),
    .next_read_valid (next_read_valid),
    .next_read_bank  (next_read_bank),
    .after_read_valid (after_read_valid),
    .after_read_bank  (after_read_bank),
    .buffer_select   (buffer_select),
    .buffer_address  (buffer_address),
    .buffer_odd      (buffer_odd),
    .tone_word       (lane_tone_word),
    .erasure_select  (erasure_select),
    .erasure_address (erasure_address),
    .erasure_slot    (erasure_slot),
    .credit_return   (credit_return),
    .lane_rotor_valid(lane_rotor_valid),
    .lane_in_valid   (lane_in_valid),
    .lane_in_weights (lane_in_weights),
    .lane_in_tone    (lane_in_tone),
    .lane_in_zero    (lane_in_zero),
    .lane_in_phase   (lane_in_phase),
    .lane_in_slope   (lane_in_slope),
    .lane_in_offset  (lane_in_offset),
    .lane_in_gain    (lane_in_gain),
    .lane_out_valid  (lane_out_valid),
    .lane_out_re     (lane_out_re),
    .lane_out_im     (lane_out_im),
    .beat_valid      (beat_valid),
    .beat_points     (beat_points),
    .beat_marks      (beat_marks)
  );

  // Lanes
  // The gate opens on the rotor inputs, which reach the lanes a cycle ahead of the samples,
  // and its hold covers the samples and the pipeline behind them.
  logic clk_lanes;

  eq_clock_gate #(
    .HOLD(LANE_LATENCY + 2)
  ) u_lane_gate (
    .clk        (clk_bb),
    .rst        (rst),
    .enable     (lane_rotor_valid),
    .test_enable(scan_mode),
    .gclk       (clk_lanes)
  );

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    eq_lane #(
      .LATENCY(LANE_LATENCY)
    ) u_lane (
      .clk       (clk_lanes),
      .rst       (rst),
      .in_valid  (lane_in_valid[l]),
      .in_weights(lane_in_weights[l]),
      .in_tone   (lane_in_tone),
      .in_zero   (lane_in_zero),
      .in_phase  (lane_in_phase),
      .in_slope  (lane_in_slope),
      .in_offset (lane_in_offset),
      .in_gain   (lane_in_gain),
      .out_valid (lane_out_valid[l]),
      .out_re    (lane_out_re[l]),
      .out_im    (lane_out_im[l])
    );
  end

  // Egress
  logic clk_egress;
  logic egress_busy;

  eq_clock_gate #(
    .HOLD(1)
  ) u_egress_gate (
    .clk        (clk_bb),
    .rst        (rst),
    .enable     (egress_busy),
    .test_enable(scan_mode),
    .gclk       (clk_egress)
  );

  eq_egress #(
    .DEPTH(EGRESS_DEPTH)
  ) u_egress (
    .clk             (clk_bb),
    .fifo_clk        (clk_egress),
    .rst             (rst),
    .beat_valid      (beat_valid),
    .beat_points     (beat_points),
    .beat_marks      (beat_marks),
    .erasure_word    (erasure_word),
    .credit_return   (credit_return),
    .busy            (egress_busy),
    .out_valid       (out_valid),
    .out_ready       (out_ready),
    .out_data        (out_data)
  );

endmodule
