// Input port, symbol framing and packet state.
// We register the link at the port and decode each word in the next cycle. Configuration
// words go to the shadow registers. Tones are framed into symbols, given a buffer half
// and stored two to a word, LTF2 tones go to the weight unit beside the stored LTF1, and
// data tones are queued for the prefetch together with their closes and packet starts.
// Buffer writes and queue items leave from registers, because both cross the buffer
// array to their users.
module eq_ingress (
  input  logic                   clk,
  input  logic                   rst,

  input  logic                   tone_valid,
  input  logic [71:0]            tone_data,

  // Configuration
  output logic                   config_write_valid,
  output logic [5:0]             config_write_address,
  output logic [31:0]            config_write_value,
  output logic                   config_activate,
  input  logic [11:0]            tone_count,
  input  logic [11:0]            distance,
  input  logic [31:0]            pilot_sign,
  input  logic [6:0]             weak_limit,
  input  logic [7:0]             blank_limit,
  input  logic [6:0]             ltf_seed,
  input  logic [15:0][10:0]      pilot_tone,

  // Buffer halves
  input  logic                   release_valid,
  input  logic                   release_half,
  output logic [1:0][3:0]        half_number,
  output logic [1:0]             half_lost,
  output logic [1:0]             half_untrained,
  output logic [1:0][7:0]        half_blank,
  output logic [1:0][11:0]       half_tone_count,
  output logic [1:0][11:0]       half_distance,
  output logic [1:0][6:0]        half_weak_limit,
  output logic [1:0][15:0][10:0] half_pilot_tone,
  output logic [1:0][11:0]       half_received,
  output logic [1:0]             half_error,

  // Symbol buffer
  output logic [1:0]             buffer_write_valid,
  output logic [1:0][10:0]       buffer_write_tone,
  output logic [1:0][95:0]       buffer_write_word,
  output logic                   buffer_read_valid,
  output logic                   buffer_read_half,
  output logic [10:0]            buffer_read_tone,
  input  logic [47:0]            buffer_read_data,

  // Weight unit
  output logic                   train_valid,
  output logic [10:0]            train_tone,
  output logic [47:0]            train_ltf1,
  output logic [47:0]            train_ltf2,
  output logic                   train_negate,
  output logic [7:0]             train_blank1,
  output logic [7:0]             train_blank2,
  output logic                   bank_permuted,

  // Prefetch queue
  output logic                   item_valid,
  output logic                   item_tone,
  output logic [10:0]            item_index,
  output logic [2:0]             item_bank,
  output logic                   item_trained,
  output logic [47:0]            item_samples,
  output logic                   item_first,
  output logic                   item_pilot,
  output logic                   item_upper,
  output logic [1:0]             item_sign,
  output logic                   item_stored,
  output logic                   item_half,
  output logic [7:0]             item_blank,
  output logic                   item_pre_close,
  output logic                   item_pre_coast,
  output logic [7:0]             item_pre_blank,
  output logic                   item_pre_stored,
  output logic                   item_pre_half,
  output logic                   item_post_close,
  output logic                   item_post_coast,
  output logic                   item_packet,
  output logic [10:0]            item_next
);

  localparam logic [1:0] KIND_TONE = 2'd0;
  localparam logic [1:0] KIND_CONFIG = 2'd1;

  localparam logic [1:0] SYMBOL_DATA = 2'd0;
  localparam logic [1:0] SYMBOL_LTF1 = 2'd1;
  localparam logic [1:0] SYMBOL_LTF2 = 2'd2;
  localparam logic [1:0] SYMBOL_RESERVED = 2'd3;

  localparam int BUFFER_READ_DELAY = 3;

  // Port register
  logic        port_valid;
  logic [71:0] port_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= tone_valid;
    end
  end

  always_ff @(posedge clk) begin
    port_data <= tone_data;
  end

  // Word fields
  logic        is_config;
  logic        is_tone;
  logic        marker_start;
  logic        marker_end;
  logic [1:0]  start_type;
  logic [7:0]  start_blank;
  logic [47:0] samples;

  assign is_config = port_valid && port_data[71:70] == KIND_CONFIG;
  assign is_tone = port_valid && port_data[71:70] == KIND_TONE;
  assign marker_start = port_data[69];
  assign marker_end = port_data[68];
  assign start_type = port_data[67:66];
  assign start_blank = port_data[65:58];
  assign samples = port_data[47:0];

  assign config_write_valid = is_config;
  assign config_write_address = port_data[69:64];
  assign config_write_value = port_data[31:0];

  // Framing state
  logic        open;
  logic [1:0]  open_type;
  logic [11:0] next_index;
  logic        open_stored;
  logic        open_half;
  logic [7:0]  open_blank;

  // Packet state
  logic        trained;
  logic        ltf1_held;
  logic        ltf1_stored;
  logic        ltf1_half;
  logic        ltf1_right;
  logic [7:0]  ltf1_blank;
  logic        data_since_ltf1;
  logic        training;
  logic [6:0]  lfsr;
  logic [3:0]  next_number;
  logic        lost_pending;
  logic [1:0]  half_busy;

  // Even tone waiting for its odd partner
  logic        hold_valid;
  logic [10:0] hold_tone;
  logic [47:0] hold_samples;

  // Decode
  logic        starting;
  logic        pre_close;
  logic        opening;
  logic        in_symbol;
  logic [1:0]  symbol_type;
  logic [11:0] tone_index;
  logic        symbol_stored;
  logic        symbol_half;
  logic [7:0]  symbol_blank;
  logic        closing;
  logic        right_length;

  assign starting = is_tone && marker_start;
  assign pre_close = starting && open;
  assign opening = starting && start_type != SYMBOL_RESERVED;
  assign in_symbol = is_tone && (marker_start ? opening : open);
  assign symbol_type = marker_start ? start_type : open_type;
  assign tone_index = marker_start ? 12'd0 : next_index;
  assign closing = in_symbol && (marker_end || tone_index == tone_count - 12'd1);
  assign right_length = marker_end && tone_index == tone_count - 12'd1;

  // Half allocation at a start marker
  logic       ltf1_releasing;
  logic [1:0] available;
  logic       allocating;
  logic       allocated_half;

  assign ltf1_releasing = ltf1_held && ltf1_stored
                          && ((pre_close && open_type == SYMBOL_LTF2)
                              || (starting && start_type == SYMBOL_LTF1));

  always_comb begin
    available = ~half_busy;
    if (release_valid) begin
      available[release_half] = 1'b1;
    end
    if (ltf1_releasing) begin
      available[ltf1_half] = 1'b1;
    end
  end

  assign allocating = opening && (start_type == SYMBOL_DATA || start_type == SYMBOL_LTF1) && available != 2'b00;
  assign allocated_half = !available[0];

  assign symbol_stored = marker_start ? allocating : open_stored;
  assign symbol_half = marker_start ? allocated_half : open_half;
  assign symbol_blank = marker_start ? start_blank : open_blank;

  assign config_activate = starting && start_type == SYMBOL_LTF1;

  // Training sequence step
  logic [6:0] lfsr_current;
  logic       lfsr_bit;

  assign lfsr_current = marker_start ? ltf_seed : lfsr;
  assign lfsr_bit = lfsr_current[6] ^ lfsr_current[3];

  // Framing and packet registers
  always_ff @(posedge clk) begin
    if (rst) begin
      open <= 1'b0;
      open_type <= SYMBOL_DATA;
      next_index <= '0;
      open_stored <= 1'b0;
      open_half <= 1'b0;
      open_blank <= '0;
      trained <= 1'b0;
      ltf1_held <= 1'b0;
      ltf1_stored <= 1'b0;
      ltf1_half <= 1'b0;
      ltf1_right <= 1'b0;
      ltf1_blank <= '0;
      data_since_ltf1 <= 1'b0;
      training <= 1'b0;
      lfsr <= '0;
      next_number <= '0;
      lost_pending <= 1'b0;
      half_busy <= '0;
    end else begin
      // releases first, so that an allocation in the same cycle wins
      if (release_valid) begin
        half_busy[release_half] <= 1'b0;
      end
      if (ltf1_releasing) begin
        half_busy[ltf1_half] <= 1'b0;
      end

      // close by a start marker
      if (pre_close) begin
        if (open_type == SYMBOL_LTF2) begin
          trained <= 1'b0;
          ltf1_held <= 1'b0;
        end
      end

      // open
      if (starting) begin
        open <= opening;
        open_type <= start_type;
        open_stored <= allocating;
        open_half <= allocated_half;
        open_blank <= start_blank;
        if (allocating) begin
          half_busy[allocated_half] <= 1'b1;
        end

        case (start_type)
          SYMBOL_LTF1: begin
            trained <= 1'b0;
            ltf1_held <= 1'b1;
            ltf1_stored <= allocating;
            ltf1_half <= allocated_half;
            ltf1_right <= 1'b0;
            ltf1_blank <= start_blank;
            data_since_ltf1 <= 1'b0;
            next_number <= '0;
            lost_pending <= 1'b0;
          end
          SYMBOL_LTF2: begin
            trained <= 1'b0;
            training <= ltf1_held && ltf1_stored && ltf1_right && !data_since_ltf1;
          end
          SYMBOL_DATA: begin
            data_since_ltf1 <= 1'b1;
            next_number <= next_number + 4'd1;
            lost_pending <= !allocating;
          end
          default: begin
          end
        endcase
      end

      // tone
      if (in_symbol) begin
        next_index <= tone_index + 12'd1;
        if (symbol_type == SYMBOL_LTF2) begin
          lfsr <= {lfsr_current[5:0], lfsr_bit};
        end
      end

      // close at the end marker or the plan's last tone
      if (closing) begin
        open <= 1'b0;
        case (symbol_type)
          SYMBOL_LTF1: begin
            ltf1_right <= right_length;
          end
          SYMBOL_LTF2: begin
            trained <= training && right_length && ltf1_blank <= blank_limit && symbol_blank <= blank_limit;
            ltf1_held <= 1'b0;
            if (ltf1_held && ltf1_stored) begin
              half_busy[ltf1_half] <= 1'b0;
            end
          end
          default: begin
          end
        endcase
      end
    end
  end

  // Bank mapping of the packet, fixed where its LTF2 opens. The link rules let no earlier
  // packet's data symbol be read after that, and the configuration changes only at an LTF1.
  always_ff @(posedge clk) begin
    if (rst) begin
      bank_permuted <= 1'b0;
    end else if (starting && start_type == SYMBOL_LTF2) begin
      bank_permuted <= distance[2:0] == 3'd0;
    end
  end

  // Fields that travel with a data symbol's half
  always_ff @(posedge clk) begin
    if (rst) begin
      half_number <= '0;
      half_lost <= '0;
      half_untrained <= '0;
      half_blank <= '0;
      half_tone_count <= '0;
      half_distance <= '0;
      half_weak_limit <= '0;
      half_pilot_tone <= '0;
      half_received <= '0;
      half_error <= '0;
    end else begin
      if (pre_close && open_type == SYMBOL_DATA && open_stored) begin
        half_received[open_half] <= next_index;
        half_error[open_half] <= 1'b1;
      end
      if (allocating && start_type == SYMBOL_DATA) begin
        half_number[allocated_half] <= next_number;
        half_lost[allocated_half] <= lost_pending;
        half_untrained[allocated_half] <= !trained;
        half_blank[allocated_half] <= start_blank;
        half_tone_count[allocated_half] <= tone_count;
        half_distance[allocated_half] <= distance;
        half_weak_limit[allocated_half] <= weak_limit;
        half_pilot_tone[allocated_half] <= pilot_tone;
      end
      if (closing && symbol_type == SYMBOL_DATA && symbol_stored) begin
        half_received[symbol_half] <= tone_index + 12'd1;
        half_error[symbol_half] <= !right_length;
      end
    end
  end

  // Symbol buffer writes, two tones to a word
  logic store_tone;
  logic flush_hold;

  assign store_tone = in_symbol && symbol_stored && (symbol_type == SYMBOL_DATA || symbol_type == SYMBOL_LTF1);
  assign flush_hold = pre_close && hold_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      hold_valid <= 1'b0;
    end else if (store_tone) begin
      hold_valid <= !tone_index[0] && !closing;
    end else if (flush_hold) begin
      hold_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (store_tone && !tone_index[0]) begin
      hold_tone <= tone_index[10:0];
      hold_samples <= samples;
    end
  end

  logic [1:0]       write_request_valid;
  logic [1:0][10:0] write_request_tone;
  logic [1:0][95:0] write_request_word;

  always_comb begin
    write_request_valid = '0;
    write_request_tone = '0;
    write_request_word = '0;

    // a start marker closing a symbol whose last tone was even
    if (flush_hold) begin
      write_request_valid[open_half] = 1'b1;
      write_request_tone[open_half] = hold_tone;
      write_request_word[open_half] = {48'd0, hold_samples};
    end

    if (store_tone && (tone_index[0] || closing)) begin
      write_request_valid[symbol_half] = 1'b1;
      write_request_tone[symbol_half] = tone_index[10:0];
      write_request_word[symbol_half] = tone_index[0] ? {samples, hold_samples} : {48'd0, samples};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      buffer_write_valid <= '0;
    end else begin
      buffer_write_valid <= write_request_valid;
    end
  end

  always_ff @(posedge clk) begin
    buffer_write_tone <= write_request_tone;
    buffer_write_word <= write_request_word;
  end

  // LTF2 beside the stored LTF1
  logic train_request;

  assign train_request = in_symbol && symbol_type == SYMBOL_LTF2 && (marker_start ? (ltf1_held && ltf1_stored && ltf1_right && !data_since_ltf1) : training);

  assign buffer_read_valid = train_request;
  assign buffer_read_half = ltf1_half;
  assign buffer_read_tone = tone_index[10:0];

  logic [BUFFER_READ_DELAY-1:0]       train_pipe_valid;
  logic [BUFFER_READ_DELAY-1:0][10:0] train_pipe_tone;
  logic [BUFFER_READ_DELAY-1:0][47:0] train_pipe_samples;
  logic [BUFFER_READ_DELAY-1:0]       train_pipe_negate;
  logic [BUFFER_READ_DELAY-1:0][7:0]  train_pipe_blank;

  always_ff @(posedge clk) begin
    if (rst) begin
      train_pipe_valid <= '0;
    end else begin
      train_pipe_valid <= {train_pipe_valid[BUFFER_READ_DELAY-2:0], train_request};
    end
  end

  always_ff @(posedge clk) begin
    train_pipe_tone <= {train_pipe_tone[BUFFER_READ_DELAY-2:0], tone_index[10:0]};
    train_pipe_samples <= {train_pipe_samples[BUFFER_READ_DELAY-2:0], samples};
    train_pipe_negate <= {train_pipe_negate[BUFFER_READ_DELAY-2:0], lfsr_bit};
    train_pipe_blank <= {train_pipe_blank[BUFFER_READ_DELAY-2:0], symbol_blank};
  end

  assign train_valid = train_pipe_valid[BUFFER_READ_DELAY-1];
  assign train_tone = train_pipe_tone[BUFFER_READ_DELAY-1];
  assign train_ltf1 = buffer_read_data;
  assign train_ltf2 = train_pipe_samples[BUFFER_READ_DELAY-1];
  assign train_negate = train_pipe_negate[BUFFER_READ_DELAY-1];
  assign train_blank1 = ltf1_blank;
  assign train_blank2 = train_pipe_blank[BUFFER_READ_DELAY-1];

  // Pilot lookup, the lowest-numbered pilot wins
  logic       pilot_found;
  logic [3:0] pilot_index;

  always_comb begin
    pilot_found = 1'b0;
    pilot_index = '0;
    for (int i = 15; i >= 0; i--) begin
      if ({1'b0, pilot_tone[i]} == tone_index) begin
        pilot_found = 1'b1;
        pilot_index = 4'(i);
      end
    end
  end

  // Queue items for data symbols, closes and packet starts, each with the tone that
  // the prefetch should expect next
  logic        data_tone;
  logic        data_pre_close;
  logic [11:0] successor;
  logic [10:0] next_expected;

  assign data_tone = in_symbol && symbol_type == SYMBOL_DATA;
  assign data_pre_close = pre_close && open_type == SYMBOL_DATA;
  assign successor = {1'b0, tone_index[10:0]} + 12'd1;
  assign next_expected = (closing || successor == tone_count) ? 11'd0 : successor[10:0];

  always_ff @(posedge clk) begin
    if (rst) begin
      item_valid <= 1'b0;
    end else begin
      item_valid <= data_tone || data_pre_close || config_activate;
    end
  end

  always_ff @(posedge clk) begin
    item_tone <= data_tone;
    item_index <= tone_index[10:0];
    item_bank <= eq_bank_pkg::weight_bank(tone_index[10:0], bank_permuted);
    item_trained <= trained;
    item_samples <= samples;
    item_first <= marker_start;
    item_pilot <= pilot_found;
    item_upper <= pilot_index[3];
    item_sign <= {pilot_sign[{1'b1, pilot_index}], pilot_sign[{1'b0, pilot_index}]};
    item_stored <= symbol_stored;
    item_half <= symbol_half;
    item_blank <= symbol_blank;
    item_pre_close <= data_pre_close;
    item_pre_coast <= 1'b1;
    item_pre_blank <= open_blank;
    item_pre_stored <= open_stored;
    item_pre_half <= open_half;
    item_post_close <= data_tone && closing;
    item_post_coast <= !right_length || !trained;
    item_packet <= config_activate;
    item_next <= next_expected;
  end

endmodule
