// Readout of closed data symbols in tone-mapper order, and beat assembly.
// A closed half starts its reads a fixed time after its close, so that its first tone
// picks its rotor inputs in the cycle the tracker's correction appears. We issue
// one read a cycle, with an egress credit per beat, into request registers that drive
// the three stores across the die, and send a weight read again when registered copies
// of the other bank users show that it lost its bank.
module eq_readout #(
  parameter int LANES = 2,
  parameter int LANE_LATENCY = 6,
  parameter int READ_LATENCY = 4,
  parameter int TRACKER_LATENCY = 19,
  parameter int CREDITS = 16
) (
  input  logic                   clk,
  input  logic                   rst,

  // Fields of each half, from ingress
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

  // Weight bank reads, and the other users of the banks
  output logic [7:0]             weight_select,
  output logic [7:0]             weight_address,
  input  logic [111:0]           weight_word,
  input  logic                   write_valid,
  input  logic [2:0]             write_bank,
  input  logic                   bank_permuted,
  input  logic [7:0]             fetch_select,
  input  logic                   fetch_urgent,
  output logic                   next_read_valid,
  output logic [2:0]             next_read_bank,
  output logic                   after_read_valid,
  output logic [2:0]             after_read_bank,

  // Symbol buffer and erasure reads
  output logic [7:0]             buffer_select,
  output logic [7:0]             buffer_address,
  output logic                   buffer_odd,
  input  logic [47:0]            tone_word,
  output logic [3:0]             erasure_select,
  output logic [7:0]             erasure_address,
  output logic [1:0]             erasure_slot,

  // Egress credits, one a beat
  input  logic                   credit_return,

  // Lanes, the rotor inputs a cycle ahead of the samples
  output logic                   lane_rotor_valid,
  output logic [LANES-1:0]       lane_in_valid,
  output logic [LANES-1:0][55:0] lane_in_weights,
  output logic [47:0]            lane_in_tone,
  output logic                   lane_in_zero,
  output logic [15:0]            lane_in_phase,
  output logic [15:0]            lane_in_slope,
  output logic [11:0]            lane_in_offset,
  output logic [15:0]            lane_in_gain,
  input  logic [LANES-1:0]       lane_out_valid,
  input  logic [LANES-1:0][15:0] lane_out_re,
  input  logic [LANES-1:0][15:0] lane_out_im,

  // Beats to the egress, without their reliability word
  output logic                   beat_valid,
  output logic [63:0]            beat_points,
  output logic [9:0]             beat_marks
);

  import eq_tables_pkg::gain;
  import eq_bank_pkg::weight_bank;

  // Tag stages count from the grant: stage k holds a read k + 1 cycles after it. The
  // rotor inputs are picked at stage ROTOR into our register, land in the lane a cycle
  // later and enter the lane's rotor a cycle ahead of the samples at stage FEED.
  localparam int FEED = READ_LATENCY - 1;
  localparam int ROTOR = FEED - 2;
  localparam int OUT = FEED + LANE_LATENCY;
  localparam int TAG_STAGES = OUT + 1;

  // A half may start once its first read picks its rotor inputs no sooner than its
  // correction appears. From starting to that stage is ROTOR + 3 cycles, and the close
  // counter runs from the cycle after the close.
  localparam int START_DELAY = TRACKER_LATENCY - ROTOR - 4;

  localparam int CREDIT_BITS = $clog2(CREDITS + 1);

  // Landing registers for the fields from ingress
  logic [1:0][3:0]        copy_number;
  logic [1:0]             copy_lost;
  logic [1:0]             copy_untrained;
  logic [1:0][7:0]        copy_blank;
  logic [1:0][11:0]       copy_tone_count;
  logic [1:0][11:0]       copy_distance;
  logic [1:0][15:0][10:0] copy_pilot_tone;
  logic [1:0][11:0]       copy_received;
  logic [1:0]             copy_error;

  always_ff @(posedge clk) begin
    copy_number <= half_number;
    copy_lost <= half_lost;
    copy_untrained <= half_untrained;
    copy_blank <= half_blank;
    copy_tone_count <= half_tone_count;
    copy_distance <= half_distance;
    copy_pilot_tone <= half_pilot_tone;
    copy_received <= half_received;
    copy_error <= half_error;
  end

  // Closed halves in arrival order
  logic [1:0] order_valid;
  logic [1:0] order_half;
  logic       order_pop;
  logic       close_new;

  assign close_new = close_valid && close_stored;

  always_ff @(posedge clk) begin
    if (rst) begin
      order_valid <= '0;
      order_half <= '0;
    end else begin
      if (order_pop) begin
        order_valid <= {1'b0, order_valid[1]};
        order_half <= {1'b0, order_half[1]};
      end
      if (close_new) begin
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

  // Time since the latest close. Closes are at least 20 cycles apart, so an older
  // half in the queue has always waited long enough.
  logic [$clog2(START_DELAY + 1)-1:0] settle;

  always_ff @(posedge clk) begin
    if (rst) begin
      settle <= '0;
    end else if (close_new) begin
      settle <= START_DELAY[$clog2(START_DELAY + 1)-1:0];
    end else if (settle != '0) begin
      settle <= settle - 1'b1;
    end
  end

  // Corrections, matched by sequence number
  logic [5:0]       close_count;
  logic [5:0]       corr_count;
  logic [1:0][5:0]  half_sequence;
  logic [1:0]       half_waiting;
  logic [1:0]       half_corrected;
  logic [1:0]       correcting;
  logic [1:0][15:0] half_phase;
  logic [1:0][15:0] half_slope;
  logic [1:0][15:0] half_gain;

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      correcting[h] = corr_valid && half_waiting[h] && half_sequence[h] == corr_count;
    end
  end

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
        if (correcting[h]) begin
          half_waiting[h] <= 1'b0;
          half_corrected[h] <= 1'b1;
        end
        if (close_new && close_half == 1'(h)) begin
          half_sequence[h] <= close_count;
          half_waiting[h] <= 1'b1;
          half_corrected[h] <= 1'b0;
        end
      end
    end
  end

  // The gain is latched at the close, because ingress may give the half to the next
  // symbol while the last tones of this one are still in the lanes.
  always_ff @(posedge clk) begin
    for (int h = 0; h < 2; h++) begin
      if (correcting[h]) begin
        half_phase[h] <= corr_phase;
        half_slope[h] <= corr_slope;
      end
      if (close_new && close_half == 1'(h)) begin
        half_gain[h] <= gain(copy_blank[h]);
      end
    end
  end

  // Registered copies of the other bank users, for the slot of the request now held
  logic       write_slot;
  logic [2:0] write_slot_bank;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_slot <= 1'b0;
    end else begin
      write_slot <= write_valid;
    end
  end

  always_ff @(posedge clk) begin
    write_slot_bank <= write_bank;
  end

  // Request registers and their outcome
  logic        request_valid;
  logic        request_stream;
  logic        request_half;
  logic        request_final;
  logic        request_beat;
  logic        request_zero;
  logic [11:0] request_offset;
  logic [9:0]  request_marks;
  logic        refused;
  logic        granted;

  assign refused = request_valid
                   && ((write_slot && weight_select[write_slot_bank])
                       || (fetch_urgent && (fetch_select & weight_select) != '0));
  assign granted = request_valid && !refused;

  // Credits, returned through the egress's register and our own
  logic                   credit_back;
  logic [CREDIT_BITS-1:0] credits;
  logic                   credit_available;
  logic                   credit_take;

  always_ff @(posedge clk) begin
    if (rst) begin
      credit_back <= 1'b0;
      credits <= CREDIT_BITS'(CREDITS);
    end else begin
      credit_back <= credit_return;
      if (credit_take && !credit_back) begin
        credits <= credits - 1'b1;
      end else if (credit_back && !credit_take) begin
        credits <= credits + 1'b1;
      end
    end
  end

  assign credit_available = credits != '0;

  // Sequencer. It keeps the tone after the one it issues, with that tone's bank, so that
  // the prefetch sees the lanes' banks two reads ahead.
  logic        active;
  logic        current_half;
  logic [11:0] current_count;
  logic [11:0] current_distance;
  logic [11:0] offset;
  logic [11:0] tone;
  logic [2:0]  tone_bank;
  logic [11:0] tone_after;
  logic [2:0]  bank_after;
  logic [11:0] position;
  logic        stream;
  logic        starting;
  logic        issue;
  logic        beat_done;
  logic        last_beat;
  logic [11:0] tone_step;
  logic [11:0] tone_next;
  logic [11:0] start_distance;
  logic        start_wrap;

  assign starting = !active && order_valid[0] && (order_valid[1] || settle == '0);
  assign order_pop = starting;

  assign issue = active && !refused && (stream || credit_available);
  assign credit_take = issue && !stream;
  assign beat_done = issue && (LANES == 2 || stream);
  assign last_beat = position == current_count - 12'd1;
  assign tone_step = tone_after + current_distance;
  assign tone_next = (tone_step >= current_count) ? offset + 12'd1 : tone_step;
  assign start_distance = copy_distance[order_half[0]];
  assign start_wrap = start_distance >= copy_tone_count[order_half[0]];

  // The bank that the lanes ask for next, for the prefetch to keep off. One lane reads a
  // tone's weight word once, for its first stream, and keeps it for the second. With two
  // lanes the bank of the read after it follows, if the next read is granted.
  assign next_read_valid = active && (LANES == 2 || !stream);
  assign next_read_bank = tone_bank;
  assign after_read_valid = active && LANES == 2 && !last_beat;
  assign after_read_bank = bank_after;

  always_ff @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
      current_half <= 1'b0;
      stream <= 1'b0;
    end else begin
      if (starting) begin
        active <= 1'b1;
        current_half <= order_half[0];
        stream <= 1'b0;
      end else if (beat_done && last_beat) begin
        active <= 1'b0;
      end
      if (issue && LANES == 1) begin
        stream <= !stream;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (starting) begin
      current_count <= copy_tone_count[order_half[0]];
      current_distance <= start_distance;
      offset <= start_wrap ? 12'd1 : 12'd0;
      tone <= '0;
      tone_bank <= weight_bank(11'd0, bank_permuted);
      tone_after <= start_wrap ? 12'd1 : start_distance;
      bank_after <= weight_bank(start_wrap ? 11'd1 : start_distance[10:0], bank_permuted);
      position <= '0;
    end else if (beat_done) begin
      position <= position + 12'd1;
      tone <= tone_after;
      tone_bank <= bank_after;
      tone_after <= tone_next;
      bank_after <= weight_bank(tone_next[10:0], bank_permuted);
      if (tone_step >= current_count) begin
        offset <= offset + 12'd1;
      end
    end
  end

  // Tags of each read
  logic issue_pilot;

  always_comb begin
    issue_pilot = 1'b0;
    for (int i = 0; i < 16; i++) begin
      if ({1'b0, copy_pilot_tone[current_half][i]} == tone) begin
        issue_pilot = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      request_valid <= 1'b0;
      weight_select <= '0;
      buffer_select <= '0;
      erasure_select <= '0;
    end else if (!refused) begin
      request_valid <= issue;
      weight_select <= (issue && (LANES == 2 || !stream)) ? 8'(1 << tone_bank) : 8'd0;
      buffer_select <= issue ? 8'(1 << {current_half, tone[2:1]}) : 8'd0;
      erasure_select <= issue ? 4'(1 << {current_half, tone[2]}) : 4'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (!refused) begin
      weight_address <= tone[10:3];
      buffer_address <= tone[10:3];
      buffer_odd <= tone[0];
      erasure_address <= tone[10:3];
      erasure_slot <= tone[1:0];
      request_stream <= stream;
      request_half <= current_half;
      request_final <= last_beat && (LANES == 2 || stream);
      request_beat <= LANES == 2 || stream;
      request_zero <= copy_untrained[current_half] || tone >= copy_received[current_half];
      request_offset <= tone - {1'b0, current_count[11:1]};
      request_marks <= {position == 12'd0, last_beat, copy_lost[current_half], copy_error[current_half],
                        copy_untrained[current_half], issue_pilot, copy_number[current_half]};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      release_valid <= 1'b0;
    end else begin
      release_valid <= granted && request_final;
    end
  end

  always_ff @(posedge clk) begin
    release_half <= request_half;
  end

  // Tag pipeline from the grant
  logic [TAG_STAGES-1:0]       tag_valid;
  logic [TAG_STAGES-1:0]       tag_beat;
  logic [TAG_STAGES-1:0]       tag_stream;
  logic [ROTOR:0]              tag_half;
  logic [FEED:0]               tag_zero;
  logic [ROTOR:0][11:0]        tag_offset;
  logic [TAG_STAGES-1:0][9:0]  tag_marks;

  always_ff @(posedge clk) begin
    if (rst) begin
      tag_valid <= '0;
      tag_beat <= '0;
    end else begin
      tag_valid <= {tag_valid[TAG_STAGES-2:0], granted};
      tag_beat <= {tag_beat[TAG_STAGES-2:0], granted && request_beat};
    end
  end

  always_ff @(posedge clk) begin
    tag_stream <= {tag_stream[TAG_STAGES-2:0], request_stream};
    tag_half <= {tag_half[ROTOR-1:0], request_half};
    tag_zero <= {tag_zero[FEED-1:0], request_zero};
    tag_offset <= {tag_offset[ROTOR-1:0], request_offset};
    tag_marks <= {tag_marks[TAG_STAGES-2:0], request_marks};
  end

  // Read data lands beside the lanes.
  logic [111:0] weight_landing;
  logic [47:0]  tone_landing;

  always_ff @(posedge clk) begin
    if (LANES == 2 || !tag_stream[FEED-1]) begin
      weight_landing <= weight_word;
    end
    tone_landing <= tone_word;
  end

  for (genvar l = 0; l < LANES; l++) begin : g_feed
    assign lane_in_valid[l] = tag_valid[FEED];
    if (LANES == 2) begin : g_stream
      assign lane_in_weights[l] = weight_landing[56 * l +: 56];
    end else begin : g_alternate
      assign lane_in_weights[l] = tag_stream[FEED] ? weight_landing[111:56] : weight_landing[55:0];
    end
  end

  assign lane_in_tone = tone_landing;
  assign lane_in_zero = tag_zero[FEED];

  // Rotor inputs. The first tone of a half that started as early as it may meets its
  // correction in the cycle that the tracker presents it, so it takes it straight
  // from the tracker's register. The choice is registered here and again in the lane,
  // so that the wire to the lanes carries no logic.
  logic rotor_half;

  assign rotor_half = tag_half[ROTOR];

  always_ff @(posedge clk) begin
    if (rst) begin
      lane_rotor_valid <= 1'b0;
    end else begin
      lane_rotor_valid <= tag_valid[ROTOR];
    end
  end

  always_ff @(posedge clk) begin
    lane_in_phase <= half_corrected[rotor_half] ? half_phase[rotor_half] : corr_phase;
    lane_in_slope <= half_corrected[rotor_half] ? half_slope[rotor_half] : corr_slope;
    lane_in_offset <= tag_offset[ROTOR];
    lane_in_gain <= half_gain[rotor_half];
  end

  // Beats leave from registers only, because the egress is at the east edge.
  assign beat_valid = tag_beat[OUT];
  assign beat_marks = tag_marks[OUT];

  if (LANES == 2) begin : g_pair
    assign beat_points = {lane_out_re[0], lane_out_im[0], lane_out_re[1], lane_out_im[1]};
  end else begin : g_single
    logic [31:0] held_point;

    always_ff @(posedge clk) begin
      if (lane_out_valid[0] && !tag_stream[OUT]) begin
        held_point <= {lane_out_re[0], lane_out_im[0]};
      end
    end
    assign beat_points = {held_point, lane_out_re[0], lane_out_im[0]};
  end

endmodule
