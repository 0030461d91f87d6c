// Readout of closed data symbols in tone-mapper order, and beat assembly.
// A closed half waits for its correction (matched to it by counting closes and
// corrections), then we issue one read a cycle, stream by stream with one lane, taking
// an egress credit per beat and holding whenever a bank is taken by a write or an urgent
// prefetch. Reads of the weight, symbol and erasure stores return three cycles later
// into the lanes, and the tags travel beside the lanes to meet their points.
module eq_readout #(
  parameter int LANES = 2,
  parameter int LANE_LATENCY = 7
) (
  input  logic                   clk,
  input  logic                   rst,

  // Fields of each half
  input  logic [1:0][3:0]        half_number,
  input  logic [1:0]             half_lost,
  input  logic [1:0]             half_untrained,
  input  logic [1:0][7:0]        half_blank,
  input  logic [1:0][11:0]       half_tone_count,
  input  logic [1:0][11:0]       half_distance,
  input  logic [1:0][15:0][10:0] half_pilot_tone,
  input  logic [1:0][11:0]       half_received,
  input  logic [1:0]             half_error,

  // Closes in event order, and the tracker's corrections in the same order
  input  logic                   close_valid,
  input  logic                   close_stored,
  input  logic                   close_half,
  input  logic                   corr_valid,
  input  logic [15:0]            corr_phase,
  input  logic [15:0]            corr_slope,

  output logic                   release_valid,
  output logic                   release_half,

  // Reads
  output logic                   read_request,
  output logic [10:0]            read_tone,
  input  logic                   read_grant,
  output logic                   read_issue,
  output logic                   read_half,
  output logic                   next_read_valid,
  output logic [2:0]             next_read_bank,
  input  logic [127:0]           weight_word,
  input  logic [47:0]            tone_word,
  input  logic [15:0]            erasure_word,

  // Egress credits, one a beat
  input  logic                   credit_available,
  output logic                   credit_take,

  // Lanes
  output logic [LANES-1:0]       lane_in_valid,
  output logic [LANES-1:0][55:0] lane_in_weights,
  output logic [47:0]            lane_in_tone,
  output logic [15:0]            lane_in_phase,
  output logic [15:0]            lane_in_slope,
  output logic [11:0]            lane_in_offset,
  output logic [15:0]            lane_in_gain,
  output logic                   lane_in_zero,
  input  logic [LANES-1:0]       lane_out_valid,
  input  logic [LANES-1:0][15:0] lane_out_re,
  input  logic [LANES-1:0][15:0] lane_out_im,

  output logic                   beat_valid,
  output logic [89:0]            beat_data
);

  import eq_tables_pkg::gain;

  localparam int READ_LATENCY = 3;
  localparam int TAG_STAGES = READ_LATENCY + LANE_LATENCY;

  // Closed halves in arrival order
  logic [1:0] order_valid;
  logic [1:0] order_half;
  logic       order_pop;

  always_ff @(posedge clk) begin
    if (rst) begin
      order_valid <= '0;
      order_half <= '0;
    end else begin
      if (order_pop) begin
        order_valid <= {1'b0, order_valid[1]};
        order_half <= {1'b0, order_half[1]};
      end
      if (close_valid && close_stored) begin
        if (order_pop ? !order_valid[1] : !order_valid[0]) begin
          order_valid[0] <= 1'b1;
          order_half[0] <= close_half;
        end else begin
          order_valid[1] <= 1'b1;
          order_half[1] <= close_half;
        end
      end
    end
  end

  // Corrections, matched by sequence number
  logic [5:0]       close_count;
  logic [5:0]       corr_count;
  logic [1:0][5:0]  half_sequence;
  logic [1:0]       half_waiting;
  logic [1:0]       half_corrected;
  logic [1:0][15:0] half_phase;
  logic [1:0][15:0] half_slope;

  always_ff @(posedge clk) begin
    if (rst) begin
      close_count <= '0;
      corr_count <= '0;
      half_sequence <= '0;
      half_waiting <= '0;
      half_corrected <= '0;
    end else begin
      if (close_valid) begin
        close_count <= close_count + 6'd1;
      end
      if (corr_valid) begin
        corr_count <= corr_count + 6'd1;
      end
      for (int h = 0; h < 2; h++) begin
        if (corr_valid && half_waiting[h] && half_sequence[h] == corr_count) begin
          half_waiting[h] <= 1'b0;
          half_corrected[h] <= 1'b1;
        end
        if (close_valid && close_stored && close_half == 1'(h)) begin
          half_sequence[h] <= close_count;
          half_waiting[h] <= 1'b1;
          half_corrected[h] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int h = 0; h < 2; h++) begin
      if (corr_valid && half_waiting[h] && half_sequence[h] == corr_count) begin
        half_phase[h] <= corr_phase;
        half_slope[h] <= corr_slope;
      end
    end
  end

  // Blanking gain of each half
  logic [1:0][15:0] half_gain;

  always_ff @(posedge clk) begin
    for (int h = 0; h < 2; h++) begin
      half_gain[h] <= gain(half_blank[h]);
    end
  end

  // Sequencer
  logic        active;
  logic        current_half;
  logic [11:0] current_count;
  logic [11:0] current_distance;
  logic [11:0] offset;
  logic [11:0] tone;
  logic [11:0] position;
  logic        stream;
  logic        starting;
  logic        beat_done;
  logic        last_issue;
  logic [11:0] tone_step;
  logic [11:0] tone_next;

  logic head_correcting;

  // Start in the cycle of the matching correction, which the lanes only need three cycles on.
  assign head_correcting = corr_valid && half_waiting[order_half[0]] && half_sequence[order_half[0]] == corr_count;
  assign starting = !active && order_valid[0] && (half_corrected[order_half[0]] || head_correcting);
  assign order_pop = starting;

  assign read_request = active && (stream || credit_available);
  assign read_tone = tone[10:0];
  assign read_issue = read_request && read_grant;
  assign read_half = current_half;
  assign credit_take = read_issue && !stream;

  assign beat_done = read_issue && (LANES == 2 || stream);
  assign last_issue = beat_done && position == current_count - 12'd1;
  assign tone_step = tone + current_distance;
  assign tone_next = (tone_step >= current_count) ? offset + 12'd1 : tone_step;

  // The read of the next cycle, for the prefetch to keep off its bank
  assign next_read_valid = starting || (active && !last_issue);
  assign next_read_bank = starting ? 3'd0 : (beat_done ? tone_next[2:0] : tone[2:0]);

  always_ff @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
      current_half <= 1'b0;
      stream <= 1'b0;
      release_valid <= 1'b0;
    end else begin
      release_valid <= last_issue;
      if (starting) begin
        active <= 1'b1;
        current_half <= order_half[0];
        stream <= 1'b0;
      end else if (last_issue) begin
        active <= 1'b0;
      end
      if (read_issue && LANES == 1) begin
        stream <= !stream;
      end
    end
  end

  always_ff @(posedge clk) begin
    release_half <= current_half;
    if (starting) begin
      current_count <= half_tone_count[order_half[0]];
      current_distance <= half_distance[order_half[0]];
      offset <= '0;
      tone <= '0;
      position <= '0;
    end else if (beat_done) begin
      position <= position + 12'd1;
      tone <= tone_next;
      if (tone_step >= current_count) begin
        offset <= offset + 12'd1;
      end
    end
  end

  // Tags of each read
  logic [15:0][10:0] current_pilot_tone;
  logic              issue_pilot;

  assign current_pilot_tone = half_pilot_tone[current_half];

  always_comb begin
    issue_pilot = 1'b0;
    for (int i = 0; i < 16; i++) begin
      if ({1'b0, current_pilot_tone[i]} == tone) begin
        issue_pilot = 1'b1;
      end
    end
  end

  logic [TAG_STAGES-1:0]       tag_valid;
  logic [TAG_STAGES-1:0]       tag_stream;
  logic [TAG_STAGES-1:0]       tag_half;
  logic [TAG_STAGES-1:0]       tag_first;
  logic [TAG_STAGES-1:0]       tag_last;
  logic [TAG_STAGES-1:0]       tag_pilot;
  logic [TAG_STAGES-1:0]       tag_zero;
  logic [TAG_STAGES-1:0]       tag_lost;
  logic [TAG_STAGES-1:0]       tag_error;
  logic [TAG_STAGES-1:0]       tag_untrained;
  logic [TAG_STAGES-1:0][3:0]  tag_number;
  logic [TAG_STAGES-1:0][11:0] tag_offset;
  logic [LANE_LATENCY-1:0][15:0] tag_erasure;

  always_ff @(posedge clk) begin
    if (rst) begin
      tag_valid <= '0;
    end else begin
      tag_valid <= {tag_valid[TAG_STAGES-2:0], read_issue};
    end
  end

  always_ff @(posedge clk) begin
    tag_stream <= {tag_stream[TAG_STAGES-2:0], stream};
    tag_half <= {tag_half[TAG_STAGES-2:0], current_half};
    tag_first <= {tag_first[TAG_STAGES-2:0], position == 12'd0};
    tag_last <= {tag_last[TAG_STAGES-2:0], position == current_count - 12'd1};
    tag_pilot <= {tag_pilot[TAG_STAGES-2:0], issue_pilot};
    tag_zero <= {tag_zero[TAG_STAGES-2:0], half_untrained[current_half] || tone >= half_received[current_half]};
    tag_lost <= {tag_lost[TAG_STAGES-2:0], half_lost[current_half]};
    tag_error <= {tag_error[TAG_STAGES-2:0], half_error[current_half]};
    tag_untrained <= {tag_untrained[TAG_STAGES-2:0], half_untrained[current_half]};
    tag_number <= {tag_number[TAG_STAGES-2:0], half_number[current_half]};
    tag_offset <= {tag_offset[TAG_STAGES-2:0], tone - {1'b0, current_count[11:1]}};
    tag_erasure <= {tag_erasure[LANE_LATENCY-2:0], erasure_word};
  end

  // Lane inputs, when the reads return
  localparam int FEED = READ_LATENCY - 1;

  logic feed_half;

  assign feed_half = tag_half[FEED];

  for (genvar l = 0; l < LANES; l++) begin : g_feed
    assign lane_in_valid[l] = tag_valid[FEED];
    if (LANES == 2) begin : g_stream
      assign lane_in_weights[l] = weight_word[56 * l +: 56];
    end else begin : g_alternate
      assign lane_in_weights[l] = tag_stream[FEED] ? weight_word[111:56] : weight_word[55:0];
    end
  end

  assign lane_in_tone = tone_word;
  assign lane_in_phase = half_phase[feed_half];
  assign lane_in_slope = half_slope[feed_half];
  assign lane_in_offset = tag_offset[FEED];
  assign lane_in_gain = half_gain[feed_half];
  assign lane_in_zero = tag_zero[FEED];

  // Beat assembly
  localparam int OUT = TAG_STAGES - 1;

  logic [31:0] point0;
  logic [31:0] point1;
  logic [15:0] erasure_field;

  if (LANES == 2) begin : g_pair
    assign beat_valid = lane_out_valid[0];
    assign point0 = {lane_out_re[0], lane_out_im[0]};
    assign point1 = {lane_out_re[1], lane_out_im[1]};
  end else begin : g_single
    logic [31:0] held_point;

    always_ff @(posedge clk) begin
      if (lane_out_valid[0] && !tag_stream[OUT]) begin
        held_point <= {lane_out_re[0], lane_out_im[0]};
      end
    end
    assign beat_valid = lane_out_valid[0] && tag_stream[OUT];
    assign point0 = held_point;
    assign point1 = {lane_out_re[0], lane_out_im[0]};
  end

  // Untrained and wrong-length symbols leave with reliability 0 and both weak flags.
  assign erasure_field = (tag_error[OUT] || tag_untrained[OUT]) ? 16'h0101 : tag_erasure[LANE_LATENCY-1];

  assign beat_data = {point0, point1, erasure_field, tag_first[OUT], tag_last[OUT], tag_lost[OUT],
                      tag_error[OUT], tag_untrained[OUT], tag_pilot[OUT], tag_number[OUT]};

endmodule
