// Weight prefetch for data tones, and the ordered event stream behind it.
// Items from ingress wait in a short queue and leave in order, a tone once its weight word
// is in the reorder buffer. Entry e of that buffer serves the queue slot whose low bits are
// e among the first eight, so the entries follow the queued tones and then the tones
// expected next, whatever their banks. A weight write for a wanted tone goes straight into
// its entry, and a tone of a trained packet whose weight is still being written waits for
// it, so that every user of a tone sees the same word. Closes leave at least 20 cycles
// apart, as the tracker needs, and a start marker's close goes out with its item.
module eq_prefetch #(
  parameter int DEPTH = 16
) (
  input  logic              clk,
  input  logic              rst,
  input  logic [11:0]       tone_count,
  input  logic              bank_permuted,

  // Items from ingress
  input  logic              item_valid,
  input  logic              item_tone,
  input  logic [10:0]       item_index,
  input  logic [2:0]        item_bank,
  input  logic              item_trained,
  input  logic [47:0]       item_samples,
  input  logic              item_first,
  input  logic              item_pilot,
  input  logic              item_upper,
  input  logic [1:0]        item_sign,
  input  logic              item_stored,
  input  logic              item_half,
  input  logic [7:0]        item_blank,
  input  logic              item_pre_close,
  input  logic              item_pre_coast,
  input  logic [7:0]        item_pre_blank,
  input  logic              item_pre_stored,
  input  logic              item_pre_half,
  input  logic              item_post_close,
  input  logic              item_post_coast,
  input  logic              item_packet,
  input  logic [10:0]       item_next,

  // Weight unit and weight banks
  input  logic              train_valid,
  input  logic [10:0]       train_tone,
  input  logic              write_valid,
  input  logic [10:0]       write_tone,
  input  logic [2:0]        write_bank,
  input  logic [127:0]      write_word,
  input  logic              lane_valid,
  input  logic [2:0]        lane_bank,
  input  logic              lane_after_valid,
  input  logic [2:0]        lane_after_bank,
  input  logic [7:0]        lane_select,
  output logic [7:0]        fetch_select,
  output logic              fetch_urgent,
  output logic [7:0]        fetch_address,
  input  logic [127:0]      fetch_word,

  // Loop settings of the active configuration
  input  logic [3:0]        kp,
  input  logic [3:0]        ki,
  input  logic [15:0]       slope_scale,
  input  logic [7:0]        coast_limit,

  // Ordered events
  output logic              ev_valid,
  output logic              ev_start,
  output logic              ev_pilot,
  output logic              ev_upper,
  output logic [1:0]        ev_sign,
  output logic [127:0]      ev_weights,
  output logic [47:0]       ev_tone,
  output logic [10:0]       ev_index,
  output logic              ev_stored,
  output logic              ev_half,
  output logic              close_valid,
  output logic              close_first,
  output logic              close_coast,
  output logic [7:0]        close_blank,
  output logic              close_stored,
  output logic              close_half,
  output logic              packet_start,
  output logic [3:0]        tracker_kp,
  output logic [3:0]        tracker_ki,
  output logic [15:0]       tracker_slope_scale,
  output logic [7:0]        tracker_coast_limit
);

  import eq_bank_pkg::low_offset;
  import eq_bank_pkg::high_offset;
  import eq_bank_pkg::group_offset;

  localparam int POINTER_BITS = $clog2(DEPTH);

  localparam logic [1:0] ENTRY_FREE = 2'd0;
  localparam logic [1:0] ENTRY_PENDING = 2'd1;
  localparam logic [1:0] ENTRY_FULL = 2'd2;

  // A queued tone this close to the head must be fetched now, because its word takes five
  // cycles to come back. Against the lanes' bank it yields for one cycle while fewer than
  // LEAD_ITEMS items wait: the head may then wait, and the longer queue gives later
  // fetches the slack to keep off the lanes. Otherwise an arriving symbol that is fetched
  // just in time can fall into step with the lanes and take every other lane read.
  localparam int CRITICAL_POSITION = 5;
  localparam int LEAD_ITEMS = 8;

  localparam int CLOSE_SPACING = 20;

  // Queue
  logic [DEPTH-1:0]        slot_tone;
  logic [DEPTH-1:0][10:0]  slot_index;
  logic [DEPTH-1:0][2:0]   slot_bank;
  logic [DEPTH-1:0]        slot_trained;
  logic [DEPTH-1:0][47:0]  slot_samples;
  logic [DEPTH-1:0]        slot_first;
  logic [DEPTH-1:0]        slot_pilot;
  logic [DEPTH-1:0]        slot_upper;
  logic [DEPTH-1:0][1:0]   slot_sign;
  logic [DEPTH-1:0]        slot_stored;
  logic [DEPTH-1:0]        slot_half;
  logic [DEPTH-1:0][7:0]   slot_blank;
  logic [DEPTH-1:0]        slot_pre_close;
  logic [DEPTH-1:0]        slot_pre_coast;
  logic [DEPTH-1:0][7:0]   slot_pre_blank;
  logic [DEPTH-1:0]        slot_pre_stored;
  logic [DEPTH-1:0]        slot_pre_half;
  logic [DEPTH-1:0]        slot_post_close;
  logic [DEPTH-1:0]        slot_post_coast;
  logic [DEPTH-1:0]        slot_packet;

  logic [POINTER_BITS-1:0] head;
  logic [POINTER_BITS-1:0] tail;
  logic [POINTER_BITS:0]   count;
  logic                    pre_done;

  logic                    push;
  logic                    pop;

  assign push = item_valid;

  always_ff @(posedge clk) begin
    if (push) begin
      slot_tone[tail] <= item_tone;
      slot_index[tail] <= item_index;
      slot_bank[tail] <= item_bank;
      slot_trained[tail] <= item_trained;
      slot_samples[tail] <= item_samples;
      slot_first[tail] <= item_first;
      slot_pilot[tail] <= item_pilot;
      slot_upper[tail] <= item_upper;
      slot_sign[tail] <= item_sign;
      slot_stored[tail] <= item_stored;
      slot_half[tail] <= item_half;
      slot_blank[tail] <= item_blank;
      slot_pre_close[tail] <= item_pre_close;
      slot_pre_coast[tail] <= item_pre_coast;
      slot_pre_blank[tail] <= item_pre_blank;
      slot_pre_stored[tail] <= item_pre_stored;
      slot_pre_half[tail] <= item_pre_half;
      slot_post_close[tail] <= item_post_close;
      slot_post_coast[tail] <= item_post_coast;
      slot_packet[tail] <= item_packet;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      head <= '0;
      tail <= '0;
      count <= '0;
    end else begin
      if (push) begin
        tail <= tail + 1'b1;
      end
      if (pop) begin
        head <= head + 1'b1;
      end
      if (push && !pop) begin
        count <= count + 1'b1;
      end else if (pop && !push) begin
        count <= count - 1'b1;
      end
    end
  end

  // Tones expected after the newest item: its successor and the eight after it, wrapped
  // at the plan's end. After a packet start or a close by a start marker the next data
  // tone is tone 0.
  logic [10:0]      expected_base;
  logic [8:0][10:0] expected_tone;

  assign expected_base = item_tone ? item_next : 11'd0;

  always_ff @(posedge clk) begin
    logic [11:0] sum;
    if (rst) begin
      for (int k = 0; k < 9; k++) begin
        expected_tone[k] <= 11'(k);
      end
    end else if (push) begin
      for (int k = 0; k < 9; k++) begin
        sum = {1'b0, expected_base} + 12'(k);
        expected_tone[k] <= (sum >= tone_count) ? 11'(sum - tone_count) : sum[10:0];
      end
    end
  end

  // Their banks. The nine tones span the base's group of eight and the next one, which is
  // group 0 after the plan's last group, since N is a multiple of 8. The two offsets are
  // kept for both mappings, so the banks follow a new mapping before the next push.
  logic [2:0]       expected_low;
  logic [2:0]       base_offset;
  logic [2:0]       next_offset;
  logic [8:0][2:0]  expected_bank;

  always_ff @(posedge clk) begin
    logic [8:0] next_group;
    if (rst) begin
      expected_low <= '0;
      base_offset <= low_offset(4'd0) ^ high_offset(4'd0);
      next_offset <= low_offset(4'd1) ^ high_offset(4'd0);
    end else if (push) begin
      next_group = {1'b0, expected_base[10:3]} + 9'd1;
      expected_low <= expected_base[2:0];
      base_offset <= group_offset(expected_base[10:3], 1'b1);
      next_offset <= group_offset((next_group == tone_count[11:3]) ? 8'd0 : next_group[7:0], 1'b1);
    end
  end

  always_comb begin
    logic [3:0] low;
    for (int k = 0; k < 9; k++) begin
      low = {1'b0, expected_low} + 4'(k);
      expected_bank[k] = low[2:0] ^ ({3{bank_permuted}} & (low[3] ? next_offset : base_offset));
    end
  end

  // Window: entry e wants the tone of the slot among the first eight whose low bits are e,
  // or the expected tone that will fill it. It is registered for timing, and the head's
  // entry already looks one slot further where the head leaves, so that the window moves
  // with the queue. The tags make a fetch for a stale window harmless.
  logic [7:0]       scan_valid;
  logic [7:0][10:0] scan_tone;
  logic [7:0][2:0]  scan_bank;
  logic [7:0]       scan_arrived;

  always_comb begin
    logic [3:0]              position;
    logic [POINTER_BITS-1:0] slot;
    logic [3:0]              ahead;
    for (int e = 0; e < 8; e++) begin
      position = {1'b0, 3'(e) - head[2:0]};
      if (pop && position == 4'd0) begin
        position = 4'd8;
      end
      slot = head + POINTER_BITS'(position);
      ahead = position - count[3:0];
      if ((POINTER_BITS + 1)'(position) < count) begin
        scan_valid[e] = slot_tone[slot];
        scan_tone[e] = slot_index[slot];
        scan_bank[e] = slot_bank[slot];
        scan_arrived[e] = 1'b1;
      end else begin
        scan_valid[e] = 1'b1;
        scan_tone[e] = expected_tone[ahead];
        scan_bank[e] = expected_bank[ahead];
        scan_arrived[e] = 1'b0;
      end
    end
  end

  logic [7:0]       want_valid;
  logic [7:0][10:0] want_tone;
  logic [7:0][2:0]  want_bank;
  logic [7:0]       want_arrived;
  logic [2:0]       oldest;

  always_ff @(posedge clk) begin
    if (rst) begin
      want_valid <= '0;
      want_arrived <= '0;
      oldest <= '0;
    end else begin
      want_valid <= scan_valid;
      want_arrived <= scan_arrived;
      oldest <= head[2:0] + 3'(pop);
    end
  end

  always_ff @(posedge clk) begin
    want_tone <= scan_tone;
    want_bank <= scan_bank;
  end

  // Reorder buffer entries
  logic [7:0][1:0]   entry_state;
  logic [7:0][10:0]  entry_tag;
  logic [7:0][127:0] entry_word;
  logic [7:0]        entry_needed;
  logic [7:0]        entry_forward;

  always_comb begin
    for (int e = 0; e < 8; e++) begin
      entry_needed[e] = want_valid[e] && !(entry_state[e] != ENTRY_FREE && entry_tag[e] == want_tone[e]);
      entry_forward[e] = write_valid
                         && ((entry_state[e] != ENTRY_FREE && entry_tag[e] == write_tone)
                             || (want_valid[e] && want_tone[e] == write_tone));
    end
  end

  // Fetch choice: the nearest arrived tone that must be fetched now to be back in time,
  // whatever the lanes ask for, else the nearest other wanted tone on a bank that the
  // lanes do not ask for next. Neither takes the write's bank, and the entry chosen last
  // cycle is left out, because its grant only shows now.
  //
  // While tones arrive one a cycle, one wanted tone enters the window each cycle and at
  // most one fetch goes out, so a cycle without a fetch is never made up. Two wanted tones
  // are on two banks, and the lanes take only one, so a fetch goes out whenever two wait;
  // the older then has one cycle to spare. It would miss its time only where the lanes ask
  // for its bank in both of its last two cycles. So where the nearest tone has a cycle to
  // spare and no tone within five slots of the head waits, a farther one on the bank that
  // the lanes ask for after next goes first, and the nearest goes in the next cycle, when
  // that bank is the only one the lanes take.
  //
  // With the permuted mapping two neighbouring tones can share a bank. Where no fetch can
  // keep off the lanes, the nearest wanted tone within six slots of the head goes as urgent
  // rather than leave the cycle idle. While tones keep arriving an idle cycle there is never
  // made up, and from then on every fetch is urgent and the lanes lose about one read in
  // eight.
  logic        fetch_valid;
  logic [10:0] fetch_tone;
  logic [2:0]  fetch_entry;
  logic        fetch_grant;
  logic        lead;
  logic        yielding;
  logic        yielded;
  logic        critical_found;
  logic [2:0]  critical_entry;
  logic        ordinary_found;
  logic [2:0]  ordinary_entry;
  logic        fallback_found;
  logic [2:0]  fallback_entry;
  logic        fallback_taken;
  logic [2:0]  ordinary_position;
  logic        pressing_found;
  logic [2:0]  pressing_entry;
  logic        pressing_taken;
  logic        near_waiting;
  logic        choice_valid;
  logic [2:0]  choice_entry;
  logic [10:0] choice_tone;

  assign lead = count >= (POINTER_BITS + 1)'(LEAD_ITEMS);

  // Lanes that lose their bank this cycle ask for the same bank again, not for the next
  // tone's, and for the next tone's bank after that. An ordinary fetch taken against the
  // next tone's bank would lose to the repeated read and then miss a cycle, which can make
  // the head wait.
  logic       write_landing;
  logic [2:0] write_landing_bank;
  logic       lane_held;
  logic [7:0] lane_next;
  logic [7:0] lane_after;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_landing <= 1'b0;
    end else begin
      write_landing <= write_valid;
    end
  end

  always_ff @(posedge clk) begin
    write_landing_bank <= write_bank;
  end

  assign lane_held = (write_landing && lane_select[write_landing_bank])
                     || (fetch_urgent && (fetch_select & lane_select) != '0);
  assign lane_next = lane_held ? lane_select : (lane_valid ? 8'(1 << lane_bank) : 8'd0);
  assign lane_after = lane_held ? (lane_valid ? 8'(1 << lane_bank) : 8'd0)
                               : (lane_after_valid ? 8'(1 << lane_after_bank) : 8'd0);

  always_comb begin
    logic [2:0] e;
    logic [2:0] bank;
    critical_found = 1'b0;
    critical_entry = '0;
    yielding = 1'b0;
    ordinary_found = 1'b0;
    ordinary_entry = '0;
    fallback_found = 1'b0;
    fallback_entry = '0;
    ordinary_position = '0;
    pressing_found = 1'b0;
    pressing_entry = '0;
    near_waiting = 1'b0;
    for (int p = 7; p >= 0; p--) begin
      e = oldest + 3'(p);
      bank = want_bank[e];
      if (entry_needed[e] && !(fetch_valid && fetch_entry == e) && p <= CRITICAL_POSITION) begin
        near_waiting = 1'b1;
      end
      if (entry_needed[e] && !(write_valid && write_bank == bank) && !(fetch_valid && fetch_entry == e)) begin
        if (want_arrived[e] && p <= CRITICAL_POSITION) begin
          if (lead || yielded || !lane_next[bank]) begin
            critical_found = 1'b1;
            critical_entry = e;
          end else begin
            yielding = 1'b1;
          end
        end else if (!lane_next[bank]) begin
          ordinary_found = 1'b1;
          ordinary_entry = e;
          ordinary_position = 3'(p);
          if (lane_after[bank]) begin
            pressing_found = 1'b1;
            pressing_entry = e;
          end
        end else if (bank_permuted && p <= CRITICAL_POSITION + 1) begin
          fallback_found = 1'b1;
          fallback_entry = e;
        end
      end
    end
  end

  assign fallback_taken = fallback_found && !critical_found && !ordinary_found;
  assign choice_valid = critical_found || ordinary_found || fallback_taken;
  assign pressing_taken = pressing_found && ordinary_position > 3'(CRITICAL_POSITION) && !near_waiting;
  assign choice_entry = critical_found ? critical_entry
                      : (ordinary_found ? (pressing_taken ? pressing_entry : ordinary_entry) : fallback_entry);
  assign choice_tone = want_tone[choice_entry];

  always_ff @(posedge clk) begin
    if (rst) begin
      yielded <= 1'b0;
    end else begin
      yielded <= yielding && !critical_found;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fetch_valid <= 1'b0;
      fetch_urgent <= 1'b0;
      fetch_select <= '0;
    end else begin
      fetch_valid <= choice_valid;
      fetch_urgent <= critical_found || fallback_taken;
      fetch_select <= choice_valid ? 8'(1 << want_bank[choice_entry]) : 8'd0;
    end
  end

  always_ff @(posedge clk) begin
    fetch_tone <= choice_tone;
    fetch_entry <= choice_entry;
    fetch_address <= choice_tone[10:3];
  end

  // The write went to another bank, and the lanes only win an ordinary fetch.
  assign fetch_grant = fetch_valid && (fetch_urgent || (lane_select & fetch_select) == '0);

  // Returns: the merged word reaches the reorder buffer three cycles after the grant
  logic        return1_valid;
  logic [10:0] return1_tone;
  logic [2:0]  return1_entry;
  logic        return2_valid;
  logic [10:0] return2_tone;
  logic [2:0]  return2_entry;
  logic        return3_valid;
  logic [10:0] return3_tone;
  logic [2:0]  return3_entry;

  always_ff @(posedge clk) begin
    if (rst) begin
      return1_valid <= 1'b0;
      return2_valid <= 1'b0;
      return3_valid <= 1'b0;
    end else begin
      return1_valid <= fetch_grant;
      return2_valid <= return1_valid;
      return3_valid <= return2_valid;
    end
  end

  always_ff @(posedge clk) begin
    return1_tone <= fetch_tone;
    return1_entry <= fetch_entry;
    return2_tone <= return1_tone;
    return2_entry <= return1_entry;
    return3_tone <= return2_tone;
    return3_entry <= return2_entry;
  end

  // A returned word fills its entry only if the entry still waits for it. A write puts
  // the new word in at once, and a read that left before the write then comes back to a
  // full entry and is dropped.
  logic [7:0] entry_return;

  always_comb begin
    for (int e = 0; e < 8; e++) begin
      entry_return[e] = return3_valid && return3_entry == 3'(e) && entry_state[e] == ENTRY_PENDING
                        && entry_tag[e] == return3_tone;
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < 8; e++) begin
      if (entry_forward[e]) begin
        entry_word[e] <= write_word;
      end else if (entry_return[e]) begin
        entry_word[e] <= fetch_word;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      entry_state <= '0;
      entry_tag <= '0;
    end else begin
      for (int e = 0; e < 8; e++) begin
        if (entry_forward[e]) begin
          entry_state[e] <= ENTRY_FULL;
          entry_tag[e] <= write_tone;
        end else if (fetch_grant && fetch_entry == 3'(e)) begin
          entry_state[e] <= ENTRY_PENDING;
          entry_tag[e] <= fetch_tone;
        end else if (entry_return[e]) begin
          entry_state[e] <= ENTRY_FULL;
        end
      end
    end
  end

  // Weights still being written: the LTF2 tones from the one after the last write up to
  // the last one sent to the weight unit. Both run in tone order. Only a tone of a trained
  // packet waits for them, because an untrained packet's data symbols use no weight word
  // and may follow an LTF2 of a few tones at once.
  logic [11:0] written_end;
  logic [11:0] trained_end;

  always_ff @(posedge clk) begin
    if (rst) begin
      written_end <= '0;
      trained_end <= '0;
    end else begin
      if (write_valid) begin
        written_end <= {1'b0, write_tone} + 12'd1;
      end
      if (train_valid) begin
        trained_end <= {1'b0, train_tone} + 12'd1;
        if (train_tone == '0) begin
          written_end <= '0;
        end
      end
    end
  end

  // Head of the queue
  logic              head_valid;
  logic              head_pre;
  logic              head_post;
  logic [10:0]       head_index;
  logic [2:0]        head_entry;
  logic              head_writing;
  logic              head_ready;
  logic [4:0]        close_wait;
  logic              close_free;
  logic              rest_go;
  logic              pre_go;
  logic              emit_pre;
  logic              emit_tone;
  logic              emit_packet;

  assign head_valid = count != '0;
  assign head_pre = slot_pre_close[head] && !pre_done;
  assign head_post = slot_post_close[head];
  assign head_index = slot_index[head];
  assign head_entry = head[2:0];
  assign head_writing = slot_trained[head] && {1'b0, head_index} >= written_end && {1'b0, head_index} < trained_end;
  assign head_ready = entry_state[head_entry] == ENTRY_FULL && entry_tag[head_entry] == head_index && !head_writing;
  assign close_free = close_wait == '0;

  // A start marker's close goes first, in a cycle of its own only where the rest of its
  // item must wait. A tone that also closes its own symbol waits for the spacing.
  assign pre_go = !head_pre || close_free;
  assign rest_go = slot_packet[head]
                   || (slot_tone[head] && head_ready && !(head_post && (head_pre || !close_free)));
  assign emit_pre = head_valid && head_pre && close_free;
  assign emit_tone = head_valid && pre_go && slot_tone[head] && rest_go;
  assign emit_packet = head_valid && pre_go && slot_packet[head];
  assign pop = head_valid && pre_go && (rest_go || !(slot_tone[head] || slot_packet[head]));

  always_ff @(posedge clk) begin
    if (rst) begin
      pre_done <= 1'b0;
    end else if (pop) begin
      pre_done <= 1'b0;
    end else if (emit_pre) begin
      pre_done <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      close_wait <= '0;
    end else if (emit_pre || (emit_tone && head_post)) begin
      close_wait <= 5'(CLOSE_SPACING - 1);
    end else if (!close_free) begin
      close_wait <= close_wait - 1'b1;
    end
  end

  // Event register
  always_ff @(posedge clk) begin
    if (rst) begin
      ev_valid <= 1'b0;
      close_valid <= 1'b0;
      close_first <= 1'b0;
      packet_start <= 1'b0;
    end else begin
      ev_valid <= emit_tone;
      close_valid <= emit_pre || (emit_tone && head_post);
      close_first <= emit_pre;
      packet_start <= emit_packet;
    end
  end

  always_ff @(posedge clk) begin
    ev_start <= slot_first[head];
    ev_pilot <= slot_pilot[head];
    ev_upper <= slot_upper[head];
    ev_sign <= slot_sign[head];
    ev_weights <= entry_word[head_entry];
    ev_tone <= slot_samples[head];
    ev_index <= head_index;
    ev_stored <= slot_stored[head];
    ev_half <= slot_half[head];
    if (emit_pre) begin
      close_coast <= slot_pre_coast[head];
      close_blank <= slot_pre_blank[head];
      close_stored <= slot_pre_stored[head];
      close_half <= slot_pre_half[head];
    end else begin
      close_coast <= slot_post_coast[head];
      close_blank <= slot_blank[head];
      close_stored <= slot_stored[head];
      close_half <= slot_half[head];
    end
  end

  // Loop settings follow the packet starts in event order
  always_ff @(posedge clk) begin
    if (rst) begin
      tracker_kp <= 4'd1;
      tracker_ki <= 4'd4;
      tracker_slope_scale <= 16'h4000;
      tracker_coast_limit <= 8'h80;
    end else if (emit_packet) begin
      tracker_kp <= kp;
      tracker_ki <= ki;
      tracker_slope_scale <= slope_scale;
      tracker_coast_limit <= coast_limit;
    end
  end

  // Checks, from the first reset on
  logic reset_seen;

  always_ff @(posedge clk) begin
    if (rst) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_seen && !rst) begin
      assert (!(push && !pop && count == (POINTER_BITS + 1)'(DEPTH)));
    end
  end

endmodule
