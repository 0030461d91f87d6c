`timescale 1ns/1ps
// Self-checking top-level testbench of emporia_eq, driven by the case files in tests/cases
module emporia_eq_tb;

  localparam int STIM_DEPTH = 1 << 18;
  localparam int EXPECT_DEPTH = 1 << 18;
  localparam int SYMBOL_DEPTH = 4096;
  localparam int MISMATCH_LIMIT = 5;
  localparam int DRAIN_LIMIT = 100000;
  localparam int IDLE_DRAIN = 512;
  localparam int CLOCK_WINDOW = 64;
  localparam int LATENCY_LIMIT = 40;
  localparam logic [95:0] EMPTY_LINE = {96{1'b1}};
  localparam logic [95:0] SEPARATOR = {4'h0, {92{1'b1}}};

  localparam logic [7:0] COMMAND_WORD = 8'h00;
  localparam logic [7:0] COMMAND_RESET = 8'h01;
  localparam logic [7:0] COMMAND_LOCK = 8'h02;
  localparam logic [7:0] COMMAND_SCAN = 8'h03;
  localparam logic [7:0] COMMAND_DRAIN = 8'h04;
  localparam logic [7:0] COMMAND_READY = 8'h05;
  localparam logic [7:0] COMMAND_END = 8'hFF;

  // Pins
  logic        ref_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        pll_enable = 1'b0;
  logic [3:0]  pll_trim = 4'd0;
  logic        tone_valid = 1'b0;
  logic [71:0] tone_data = '0;
  logic        fft_clk;
  logic        out_valid;
  logic        out_ready = 1'b0;
  logic [89:0] out_data;
  logic        dec_clk;
  logic        scan_clk = 1'b0;
  logic        scan_en = 1'b0;
  logic        scan_mode = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  emporia_eq dut (
    .ref_clk    (ref_clk),
    .rst_n      (rst_n),
    .pll_enable (pll_enable),
    .pll_trim   (pll_trim),
    .tone_valid (tone_valid),
    .tone_data  (tone_data),
    .fft_clk    (fft_clk),
    .out_valid  (out_valid),
    .out_ready  (out_ready),
    .out_data   (out_data),
    .dec_clk    (dec_clk),
    .scan_clk   (scan_clk),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // Reference copy of the PLL
  // The bench cannot see the core clock, so it runs its own bbpll on the same reference and
  // enable. Both copies start on the same enable edge and are deterministic, so their
  // outputs match edge for edge.
  logic bench_clk;
  logic bench_lock;

  bbpll pll_copy (
    .ref_clk (ref_clk),
    .enable  (pll_enable),
    .trim    (pll_trim),
    .clk_out (bench_clk),
    .lock    (bench_lock)
  );

  wire core_clk = scan_mode ? scan_clk : bench_clk;

  // Reset chain as the specification builds it
  logic lock_meta = 1'b0;
  logic lock_sync = 1'b0;
  logic sync_first = 1'b0;
  logic sync_second = 1'b0;
  logic hold_first = 1'b0;
  logic hold_second = 1'b0;
  wire  sync_clear = !rst_n || !lock_sync || scan_mode;
  wire  core_reset = scan_mode ? !rst_n : !hold_second;

  always @(posedge core_clk) begin
    lock_meta <= bench_lock;
    lock_sync <= lock_meta;
  end

  always @(posedge core_clk or posedge sync_clear) begin
    if (sync_clear) begin
      sync_first <= 1'b0;
      sync_second <= 1'b0;
    end else begin
      sync_first <= 1'b1;
      sync_second <= sync_first;
    end
  end

  always @(posedge core_clk) begin
    hold_first <= sync_second;
    hold_second <= hold_first;
  end

  // Lock edges that land on a clock edge
  // Which side of such an edge the synchronizer sees is up to the simulator, so the bench
  // then allows the core one more cycle before its first access.
  realtime lock_change_time = -1.0;
  realtime clock_edge_time = -1.0;
  bit      lock_on_edge = 1'b0;

  always @(bench_lock) begin
    lock_change_time = $realtime;
    if ($realtime - clock_edge_time < 0.002)
      lock_on_edge = 1'b1;
  end

  always @(posedge core_clk) begin
    clock_edge_time = $realtime;
    if ($realtime - lock_change_time < 0.002)
      lock_on_edge = 1'b1;
  end

  // Settings
  string   case_name;
  real     ref_period = 25.0;
  bit      ready_random = 1'b0;
  bit      together = 1'b0;
  bit      minimum = 1'b0;
  int      phase = 0;
  int      seed = 1;
  int      drops_allowed = 0;
  bit      drops_any = 1'b0;
  int      lanes = 2;

  // Case files
  logic [95:0] stim [STIM_DEPTH];
  logic [95:0] expect_line [EXPECT_DEPTH];
  int          stim_length;
  int          expect_length;

  // Stimulus state
  typedef enum int {POWER_UP, RUN, RESET_WAIT, DRAIN, FINISH, DONE} stim_state_t;
  stim_state_t state = POWER_UP;
  int          command_index = 0;
  int          idle_left = 0;
  int          after_drain = 0;
  bit          ready_command = 1'b1;
  int          reset_commands = 0;
  int          reset_step = 0;
  bit          reset_busy = 1'b0;
  bit          reset_seen = 1'b0;
  bit          reset_pending = 1'b0;
  bit          extra_wait = 1'b0;
  bit          scan_command = 1'b0;
  int          drain_cycles = 0;
  int          quiet_cycles = 0;
  int          finish_cycles = 0;

  event rst_n_request;
  event lock_request;
  event scan_request;

  // Cycle and reset bookkeeping
  longint cycle = 0;
  int     reset_age = 0;
  int     cause_age = 0;
  bit     released_once = 1'b0;
  bit     scan_seen = 1'b0;

  // Input framing as the core sees it
  int  shadow_tones = 2048;
  int  active_tones = 2048;
  int  shadow_distance = 1;
  int  active_distance = 1;
  bit  frame_open = 1'b0;
  int  frame_type = 0;
  int  frame_index = 0;
  int  packet = 0;
  int  data_count = 0;

  // Data symbols opened in this segment, with the readout fields latched at their start and
  // whether the case lets them be dropped (1 may, 2 must)
  int     symbol_packet [SYMBOL_DEPTH];
  int     symbol_number [SYMBOL_DEPTH];
  longint symbol_close [SYMBOL_DEPTH];
  int     symbol_tones [SYMBOL_DEPTH];
  int     symbol_distance [SYMBOL_DEPTH];
  int     symbol_drop [SYMBOL_DEPTH];
  int     symbol_total = 0;
  int     symbol_taken = 0;
  int     block_index = 0;
  int     lost_packet = -1;
  longint last_data_tone = -1000000;

  // Output side
  bit          previous_valid = 1'b0;
  bit          previous_ready = 1'b0;
  logic [89:0] previous_data = '0;
  int          segment = 0;
  int          expect_index = 0;
  bit          output_open = 1'b0;
  bit          lost_now = 1'b0;
  int          output_beats = 0;
  longint      output_first_edge = 0;
  int          output_entry = 0;
  longint      offer_edge = 0;
  longint      last_close_edge = -1;
  longint      ready_low_edge = 0;
  int          drops = 0;
  int          beats_checked = 0;
  int          mismatches = 0;
  int          latency_max = -1;
  int          symbol_cycles_max = -1;
  int          first_accesses = 0;
  int          output_quiet = 0;

  function automatic int tone_count(input logic [31:0] value);
    int n = int'(value[11:0]);
    if (n < 16 || n > 2048 || n % 8 != 0)
      return 2048;
    return n;
  endfunction

  function automatic int mapper_distance(input int value, input int tones);
    if (value < 1)
      return 1;
    if (value > tones)
      return tones;
    return value;
  endfunction

  // Readout bound of the link rules: N + 2 cycles with two lanes and 2N + 2 with one, and
  // up to N + 283 with two lanes at a distance that is a multiple of 8 while tones arrive.
  // The 50 cycles over N + 2 are those that the symbol-cycles limit (2,100 at N = 2048)
  // leaves.
  function automatic int readout_limit(input int tones, input int distance, input bit arriving);
    if (lanes == 1)
      return 2 * tones + 52;
    if (arriving && distance % 8 == 0)
      return tones + 283;
    return tones + 52;
  endfunction

  // The process stops here, because $finish ends the run only after this time step.
  event never;

  task automatic fail(input string message);
    $display("BENCH FAIL %s (case %s, cycle %0d, segment %0d)", message, case_name, cycle, segment);
    $finish;
    @(never);
  endtask

  // Framing of the words sent
  task automatic close_frame(input longint taken_at);
    if (frame_type == 0 && symbol_total > 0)
      symbol_close[symbol_total - 1] = taken_at;
    frame_open = 1'b0;
  endtask

  task automatic track_word(input logic [71:0] word, input longint taken_at);
    if (word[71:70] == 2'd1) begin
      if (word[69:64] == 6'h00)
        shadow_tones = tone_count(word[31:0]);
      if (word[69:64] == 6'h01)
        shadow_distance = int'(word[11:0]);
      return;
    end
    if (word[71:70] != 2'd0)
      return;

    if (word[69]) begin
      if (frame_open)
        close_frame(taken_at);
      frame_open = 1'b1;
      frame_type = int'(word[67:66]);
      frame_index = 0;
      if (frame_type == 1) begin
        active_tones = shadow_tones;
        active_distance = mapper_distance(shadow_distance, active_tones);
        packet++;
        data_count = 0;
      end
      if (frame_type == 0) begin
        if (symbol_total == SYMBOL_DEPTH)
          fail("too many data symbols in one segment");
        symbol_packet[symbol_total] = packet;
        symbol_number[symbol_total] = data_count % 16;
        symbol_close[symbol_total] = -1;
        symbol_tones[symbol_total] = active_tones;
        symbol_distance[symbol_total] = active_distance;
        symbol_drop[symbol_total] = next_block_drop();
        symbol_total++;
        data_count++;
      end
    end else if (frame_open) begin
      frame_index++;
    end else begin
      return;
    end

    if (frame_type == 0)
      last_data_tone = taken_at;
    if (word[68] || frame_index == active_tones - 1)
      close_frame(taken_at);
  endtask

  task automatic reset_tracking();
    shadow_tones = 2048;
    active_tones = 2048;
    shadow_distance = 1;
    active_distance = 1;
    frame_open = 1'b0;
    packet++;
    data_count = 0;
    symbol_total = 0;
    symbol_taken = 0;
    lost_packet = -1;
    output_open = 1'b0;
    last_close_edge = -1;
  endtask

  // Expected beats
  function automatic bit at_segment_end(input int index);
    return index >= expect_length || expect_line[index] == SEPARATOR;
  endfunction

  function automatic int after_symbol(input int index);
    bit last;
    while (!at_segment_end(index)) begin
      last = expect_line[index][8];
      index++;
      if (last)
        break;
    end
    return index;
  endfunction

  // Expected symbols come in the order in which the data symbols open, so each one that
  // opens takes the next. Bits 91:90 of a symbol's first line are 1 where the symbol may
  // find no free half and 2 where it must find none.
  function automatic int next_block_drop();
    int drop = 0;
    if (!at_segment_end(block_index)) begin
      drop = int'(expect_line[block_index][91:90]);
      block_index = after_symbol(block_index);
    end
    return drop;
  endfunction

  task automatic next_segment();
    while (!at_segment_end(expect_index))
      expect_index++;
    if (expect_index >= expect_length)
      fail("the expected file has fewer segments than the stimulus has resets");
    expect_index++;
    block_index = expect_index;
    segment++;
  endtask

  task automatic skip_expected_symbol();
    expect_index = after_symbol(expect_index);
  endtask

  task automatic report_mismatch(input logic [89:0] beat, input logic [89:0] want);
    string text = "";
    if (beat[89:74] != want[89:74]) text = {text, $sformatf(" s0_i %0d/%0d", $signed(beat[89:74]), $signed(want[89:74]))};
    if (beat[73:58] != want[73:58]) text = {text, $sformatf(" s0_q %0d/%0d", $signed(beat[73:58]), $signed(want[73:58]))};
    if (beat[57:42] != want[57:42]) text = {text, $sformatf(" s1_i %0d/%0d", $signed(beat[57:42]), $signed(want[57:42]))};
    if (beat[41:26] != want[41:26]) text = {text, $sformatf(" s1_q %0d/%0d", $signed(beat[41:26]), $signed(want[41:26]))};
    if (beat[25:19] != want[25:19]) text = {text, $sformatf(" rel0 %0d/%0d", beat[25:19], want[25:19])};
    if (beat[18] != want[18]) text = {text, $sformatf(" weak0 %0d/%0d", beat[18], want[18])};
    if (beat[17:11] != want[17:11]) text = {text, $sformatf(" rel1 %0d/%0d", beat[17:11], want[17:11])};
    if (beat[10] != want[10]) text = {text, $sformatf(" weak1 %0d/%0d", beat[10], want[10])};
    if (beat[9] != want[9]) text = {text, $sformatf(" first %0d/%0d", beat[9], want[9])};
    if (beat[8] != want[8]) text = {text, $sformatf(" last %0d/%0d", beat[8], want[8])};
    if (beat[7] != want[7]) text = {text, $sformatf(" lost %0d/%0d", beat[7], want[7])};
    if (beat[6] != want[6]) text = {text, $sformatf(" error %0d/%0d", beat[6], want[6])};
    if (beat[5] != want[5]) text = {text, $sformatf(" untrained %0d/%0d", beat[5], want[5])};
    if (beat[4] != want[4]) text = {text, $sformatf(" pilot %0d/%0d", beat[4], want[4])};
    if (beat[3:0] != want[3:0]) text = {text, $sformatf(" symbol %0d/%0d", beat[3:0], want[3:0])};
    $display("MISMATCH cycle %0d segment %0d line %0d beat %0d of symbol:%s (received/expected)",
             cycle, segment, expect_index, output_beats, text);
  endtask

  // Start of a received symbol
  // A symbol number that jumps means that data symbols were dropped. Their expected beats
  // are skipped, and the lost marker is due when one of them was in the same packet.
  task automatic open_output_symbol(input logic [89:0] beat);
    int number = int'(beat[3:0]);
    bit skipped_same = 1'b0;
    int skipped = 0;
    int entry;

    if (at_segment_end(expect_index))
      fail($sformatf("symbol %0d received after the last expected beat of the segment", number));
    if (!expect_line[expect_index][9])
      fail("the expected file does not start a symbol here");
    if (symbol_taken >= symbol_total)
      fail($sformatf("symbol %0d received, but no data symbol was sent", number));

    // Data symbols passed over were dropped. The case marks those that may be, and any
    // other counts against +drops.
    entry = symbol_taken;
    while (entry < symbol_total && symbol_number[entry] != number)
      entry++;
    if (entry == symbol_total)
      fail($sformatf("symbol %0d received, which is not among the data symbols sent and not yet received", number));
    for (int i = symbol_taken; i < entry; i++) begin
      if (symbol_drop[i] == 0) begin
        if (!drops_any && drops_allowed == 0)
          fail($sformatf("symbol %0d received where symbol %0d was due", number, symbol_number[i]));
        drops++;
      end
      if (symbol_close[i] < 0 || at_segment_end(expect_index))
        fail($sformatf("symbol %0d received before symbol %0d has closed", number, symbol_number[i]));
      skip_expected_symbol();
      skipped++;
      if (symbol_packet[i] == symbol_packet[entry])
        skipped_same = 1'b1;
    end
    if (skipped > 0)
      $display("NOTE cycle %0d: %0d data symbol(s) dropped before symbol %0d", cycle, skipped, number);
    if (symbol_drop[entry] == 2)
      fail($sformatf("symbol %0d left, but it cannot have found a free half", number));
    symbol_taken = entry;

    if (symbol_number[symbol_taken] != int'(expect_line[expect_index][3:0]))
      fail($sformatf("sent symbol %0d and expected symbol %0d disagree", symbol_number[symbol_taken],
                     expect_line[expect_index][3:0]));
    if (symbol_close[symbol_taken] < 0)
      fail($sformatf("symbol %0d offered before it closed at the input", number));

    // Latency, where out_ready has been high since the close and the previous symbol had left
    if (ready_low_edge < symbol_close[symbol_taken] && last_close_edge <= symbol_close[symbol_taken]) begin
      int latency = int'(offer_edge - symbol_close[symbol_taken]);
      if (latency > latency_max)
        latency_max = latency;
      if (latency > LATENCY_LIMIT)
        fail($sformatf("symbol %0d offered %0d cycles after its closing tone, over the %0d-cycle latency limit",
                       number, latency, LATENCY_LIMIT));
    end

    lost_now = skipped_same || symbol_packet[symbol_taken] == lost_packet;
    lost_packet = -1;
    output_open = 1'b1;
    output_beats = 0;
    output_first_edge = cycle;
    output_entry = symbol_taken;
    symbol_taken++;
  endtask

  task automatic take_beat(input logic [89:0] beat);
    logic [89:0] want;

    if (!output_open) begin
      if (!beat[9])
        fail("beat outside a symbol (no first marker)");
      open_output_symbol(beat);
    end else if (beat[9]) begin
      fail("first marker inside a symbol");
    end

    if (at_segment_end(expect_index))
      fail("beat received after the last expected beat of the segment");
    want = expect_line[expect_index][89:0];
    want[7] = lost_now;
    beats_checked++;
    if (beat != want) begin
      report_mismatch(beat, want);
      mismatches++;
      if (mismatches >= MISMATCH_LIMIT)
        fail($sformatf("%0d mismatching beats", mismatches));
    end
    expect_index++;
    output_beats++;

    if (beat[8]) begin
      output_open = 1'b0;
      last_close_edge = cycle;
      if (ready_low_edge < output_first_edge) begin
        int span = int'(cycle - output_first_edge + 1);
        int limit = readout_limit(symbol_tones[output_entry], symbol_distance[output_entry],
                                  last_data_tone >= output_first_edge - 16);
        if (output_beats == 2048 && span > symbol_cycles_max)
          symbol_cycles_max = span;
        if (span > limit)
          fail($sformatf("symbol %0d took %0d cycles from its first beat to its last, over the %0d of the readout (N %0d, D %0d, LANES %0d)",
                         beat[3:0], span, limit, symbol_tones[output_entry], symbol_distance[output_entry], lanes));
      end
    end
  endtask

  // Output monitor, just after each clock edge
  task automatic monitor();
    bit taken;
    bit new_offer;

    if (scan_mode) begin
      scan_seen = 1'b1;
      previous_valid = 1'b0;
      if (reset_pending) begin
        reset_pending = 1'b0;
        reset_tracking();
        next_segment();
      end
      return;
    end

    reset_age = core_reset ? reset_age + 1 : 0;
    cause_age = (!rst_n || !bench_lock || scan_seen) ? 0 : cause_age + 1;
    scan_seen = 1'b0;
    if (core_reset)
      reset_seen = 1'b1;

    // A core that starts in a random state may offer anything before its first reset.
    taken = previous_valid && previous_ready && released_once;
    if (!previous_ready)
      ready_low_edge = cycle;
    if (taken)
      take_beat(previous_data);

    if (released_once && $isunknown(out_valid))
      fail("out_valid is unknown after reset");
    if (reset_age >= 3 && out_valid === 1'b1)
      fail($sformatf("out_valid high %0d cycles into the core reset", reset_age));
    if (previous_valid && !previous_ready && reset_age == 0 && cause_age > 4 && released_once) begin
      if (out_valid !== 1'b1)
        fail("out_valid fell before its beat was taken");
      if (out_data !== previous_data)
        fail("out_data changed while out_valid was high and out_ready low");
    end

    new_offer = out_valid === 1'b1 && (!previous_valid || taken);
    if (new_offer && out_data[9])
      offer_edge = cycle;

    if (reset_pending && reset_age >= 3) begin
      reset_pending = 1'b0;
      reset_tracking();
      next_segment();
    end

    output_quiet = out_valid === 1'b1 ? 0 : output_quiet + 1;
    previous_valid = out_valid === 1'b1;
    previous_data = out_data;
  endtask

  // Drain: every closed data symbol has left or is known to be dropped
  function automatic bit drained();
    for (int i = symbol_taken; i < symbol_total; i++)
      if (symbol_close[i] >= 0)
        return 1'b0;
    return !output_open;
  endfunction

  task automatic drain_step(output bit finished);
    finished = 1'b0;
    drain_cycles++;
    quiet_cycles = out_valid === 1'b1 ? 0 : quiet_cycles + 1;
    if (drained()) begin
      finished = 1'b1;
    end else if (quiet_cycles >= IDLE_DRAIN && !output_open) begin
      // Closed symbols that never leave, with nothing behind them, were dropped.
      for (int i = symbol_taken; i < symbol_total; i++)
        if (symbol_close[i] >= 0) begin
          if (symbol_drop[i] == 0 && !drops_any && drops >= drops_allowed)
            fail($sformatf("data symbol %0d closed at cycle %0d and never left", symbol_number[i], symbol_close[i]));
          $display("NOTE cycle %0d: data symbol %0d never left (dropped)", cycle, symbol_number[i]);
          if (symbol_drop[i] == 0)
            drops++;
          lost_packet = symbol_packet[i];
          symbol_taken = i + 1;
          skip_expected_symbol();
        end
      finished = 1'b1;
    end else if (drain_cycles > DRAIN_LIMIT) begin
      fail($sformatf("drain timed out with %0d data symbol(s) outstanding", symbol_total - symbol_taken));
    end
  endtask

  // Reset commands
  // Offsets step through the reference cycle and through the clk_bb cycle at once. The
  // 0.37 ns keeps enable changes off the reference edges, which the PLL model samples.
  function automatic realtime reference_offset(input int step);
    int slot = step % 8;
    return slot * ref_period / 8.0 + slot * 0.13 + 0.37;
  endfunction

  // Symbols that closed long before a quiet output should have left, so a reset must not
  // quietly abandon them.
  task automatic check_abandoned();
    if (output_quiet < 64 || output_open)
      return;
    for (int i = symbol_taken; i < symbol_total; i++) begin
      if (symbol_close[i] < 0 || symbol_close[i] > cycle - 64 || symbol_drop[i] != 0)
        continue;
      if (!drops_any && drops >= drops_allowed)
        fail($sformatf("data symbol %0d closed at cycle %0d and never left", symbol_number[i], symbol_close[i]));
      $display("NOTE cycle %0d: data symbol %0d never left (dropped)", cycle, symbol_number[i]);
      drops++;
    end
  endtask

  task automatic start_reset(input logic [7:0] command);
    check_abandoned();
    reset_busy = 1'b1;
    reset_seen = 1'b0;
    reset_pending = 1'b1;
    lock_on_edge = 1'b0;
    scan_command = command == COMMAND_SCAN;
    reset_step = (phase + reset_commands) % 8;
    reset_commands++;
    case (command)
      COMMAND_RESET: if (together) ->lock_request; else ->rst_n_request;
      COMMAND_LOCK: ->lock_request;
      default: ->scan_request;
    endcase
  endtask

  always begin
    @(rst_n_request);
    rst_n = 1'b0;
    repeat (8) @(posedge bench_clk);
    #0.1;
    rst_n = 1'b1;
    reset_busy = 1'b0;
  end

  // Lock loss at a swept offset in the reference cycle. Together with it, rst_n either stays
  // low into the lock crossing or falls inside it, k cycles after the lock returns.
  always begin
    bit hold_low;
    @(lock_request);
    hold_low = together && (reset_commands % 2 == 1);
    @(posedge ref_clk);
    #(reference_offset(reset_step));
    pll_enable = 1'b0;
    if (hold_low)
      rst_n = 1'b0;
    repeat (minimum ? 1 : 2) @(posedge ref_clk);
    #(reference_offset(reset_step));
    pll_enable = 1'b1;
    if (together) begin
      @(posedge bench_lock);
      repeat (reset_step) @(posedge bench_clk);
      #0.1;
      if (hold_low) begin
        rst_n = 1'b1;
      end else begin
        rst_n = 1'b0;
        repeat (8) @(posedge bench_clk);
        #0.1;
        rst_n = 1'b1;
      end
    end
    reset_busy = 1'b0;
  end

  // The mode changes while both clocks are low, so that the clock mux makes no extra edge.
  always begin
    int scan_cycles;
    @(scan_request);
    scan_cycles = minimum ? 4 : 8;
    @(negedge bench_clk);
    #0.1;
    scan_mode = 1'b1;
    scan_en = 1'b1;
    for (int i = 0; i < scan_cycles; i++) begin
      scan_in = 16'($urandom);
      if (together && i == 1)
        rst_n = 1'b0;
      if (together && i == scan_cycles - 1)
        rst_n = 1'b1;
      #(5.0);
      scan_clk = 1'b1;
      #(5.0);
      scan_clk = 1'b0;
    end
    @(negedge bench_clk);
    #0.1;
    scan_mode = 1'b0;
    scan_en = 1'b0;
    reset_busy = 1'b0;
  end

  // Clock outputs
  // Both ports carry the mux output, so each must follow the clock that scan_mode selects,
  // level for level and edge for edge. Rising edges are counted over windows of the selected
  // clock, and a mode change closes the window early.
  int     source_edges = 0;
  int     fft_edges = 0;
  int     dec_edges = 0;
  bit     window_scan = 1'b0;
  bit     counting = 1'b0;
  longint clk_bb_checked = 0;
  longint scan_clk_checked = 0;

  task automatic close_clock_window();
    string source = window_scan ? "scan_clk" : "clk_bb";
    if (fft_edges != source_edges)
      fail($sformatf("fft_clk made %0d rising edges in a window of %0d on %s", fft_edges, source_edges, source));
    if (dec_edges != source_edges)
      fail($sformatf("dec_clk made %0d rising edges in a window of %0d on %s", dec_edges, source_edges, source));
    if (window_scan)
      scan_clk_checked += source_edges;
    else
      clk_bb_checked += source_edges;
    source_edges = 0;
    fft_edges = 0;
    dec_edges = 0;
    window_scan = scan_mode;
  endtask

  always @(posedge released_once) begin
    source_edges = 0;
    fft_edges = 0;
    dec_edges = 0;
    window_scan = scan_mode;
    counting = 1'b1;
  end

  always @(posedge fft_clk)
    fft_edges++;

  always @(posedge dec_clk)
    dec_edges++;

  always @(fft_clk or dec_clk)
    if (released_once && ($isunknown(fft_clk) || $isunknown(dec_clk)))
      fail($sformatf("clock outputs unknown after reset (fft_clk %b, dec_clk %b)", fft_clk, dec_clk));

  always @(core_clk) begin
    string source;
    #0.05;
    if (counting) begin
      source = scan_mode ? "scan_clk" : "clk_bb";
      if (fft_clk !== core_clk || dec_clk !== core_clk)
        fail($sformatf("fft_clk %b and dec_clk %b where %s is %b", fft_clk, dec_clk, source, core_clk));
      if (core_clk) begin
        source_edges++;
        if (source_edges == CLOCK_WINDOW)
          close_clock_window();
      end
    end
  end

  always @(scan_mode)
    if (counting)
      close_clock_window();

  // Stimulus, one step per cycle
  // Most noise words are one-tone data symbols, because one that gets through leaves a
  // whole symbol of beats behind it.
  task automatic drive_noise(input bit data_symbol);
    tone_valid = 1'($urandom);
    tone_data = {$urandom, $urandom, $urandom};
    if (data_symbol || $urandom_range(3) != 0) begin
      tone_valid = 1'b1;
      tone_data[71:66] = 6'b001100;
    end
  endtask

  task automatic drive_idle();
    tone_valid = 1'b0;
    tone_data = '0;
  endtask

  task automatic load_command();
    idle_left = int'(stim[command_index][87:72]);
  endtask

  task automatic stimulus();
    logic [95:0] line;
    bit finished;

    // Words up to and including the release edge must be dropped, so the bench sends
    // noise there.
    if (core_reset && reset_age >= 3 && !(lock_on_edge && hold_first) && !scan_mode)
      drive_noise(hold_first);
    else
      drive_idle();

    case (state)
      POWER_UP, RESET_WAIT: begin
        if (!reset_busy && reset_seen && !core_reset) begin
          if (lock_on_edge && !extra_wait) begin
            $display("NOTE cycle %0d: lock changed on a clock edge, first access one cycle later", cycle);
            extra_wait = 1'b1;
          end else begin
            if (state == RESET_WAIT && idle_left == 0 && stim[command_index][95:88] == COMMAND_WORD)
              first_accesses++;
            released_once = 1'b1;
            extra_wait = 1'b0;
            state = RUN;
          end
        end
      end

      DRAIN: begin
        drain_step(finished);
        if (finished) begin
          state = RUN;
          idle_left = after_drain;
        end
      end

      FINISH: begin
        drain_step(finished);
        if (finished) begin
          state = DONE;
          finish_cycles = 0;
        end
      end

      DONE: begin
        finish_cycles++;
        if (finish_cycles == 64)
          finish_run();
      end

      default: ;
    endcase

    if (state != RUN)
      return;

    if (idle_left > 0) begin
      idle_left--;
      return;
    end

    line = stim[command_index];
    command_index++;
    case (line[95:88])
      COMMAND_WORD: begin
        tone_valid = 1'b1;
        tone_data = line[71:0];
        track_word(line[71:0], cycle + 1);
      end
      COMMAND_RESET, COMMAND_LOCK, COMMAND_SCAN: begin
        start_reset(line[95:88]);
        state = RESET_WAIT;
      end
      COMMAND_DRAIN: begin
        after_drain = int'(line[87:72]);
        drain_cycles = 0;
        quiet_cycles = 0;
        state = DRAIN;
      end
      COMMAND_READY: begin
        ready_command = line[0];
      end
      COMMAND_END: begin
        drain_cycles = 0;
        quiet_cycles = 0;
        state = FINISH;
      end
      default:
        fail($sformatf("unknown command %02h at stimulus line %0d", line[95:88], command_index - 1));
    endcase
    load_command();
  endtask

  task automatic drive_ready();
    if (scan_mode || scan_command && core_reset)
      out_ready = 1'b0;
    else if (ready_random || core_reset && reset_age >= 3)
      out_ready = 1'($urandom);
    else
      out_ready = ready_command;
    previous_ready = out_ready;
  endtask

  task automatic finish_run();
    if (out_valid === 1'b1)
      fail("a beat is offered after the last expected beat");
    if (!at_segment_end(expect_index))
      fail($sformatf("%0d expected beat(s) never received", count_left()));
    if (expect_index + 1 < expect_length)
      fail("the expected file has more segments than the stimulus has resets");
    if (!drops_any && drops != drops_allowed)
      fail($sformatf("%0d data symbol(s) dropped, %0d expected", drops, drops_allowed));

    close_clock_window();
    if (clk_bb_checked == 0)
      fail("no clk_bb edge was checked on the clock outputs");

    $display("beats %0d, resets %0d, first accesses after reset %0d, dropped symbols %0d",
             beats_checked, reset_commands, first_accesses, drops);
    $display("clock outputs follow %0d clk_bb and %0d scan_clk edges", clk_bb_checked, scan_clk_checked);
    if (latency_max >= 0)
      $display("FIGURE latency_cycles %0d", latency_max);
    if (symbol_cycles_max >= 0)
      $display("FIGURE symbol_cycles %0d", symbol_cycles_max);
    if (mismatches > 0)
      fail($sformatf("%0d mismatching beats", mismatches));
    $display("BENCH PASS");
    $finish;
  endtask

  function automatic int count_left();
    int left = 0;
    for (int i = expect_index; !at_segment_end(i); i++)
      left++;
    return left;
  endfunction

  always @(posedge bench_clk) begin
    #0.1;
    cycle++;
    monitor();
    stimulus();
    drive_ready();
  end

  // Reference clock
  initial begin
    forever begin
      #(ref_period / 2.0);
      ref_clk = ~ref_clk;
    end
  end

  // Case files and power-up
  initial begin
    string text;
    real watchdog_ns;
    longint budget = 0;

    if (!$value$plusargs("case=%s", case_name))
      fail("no +case=NAME given");
    if ($value$plusargs("period_ns=%s", text))
      ref_period = text.atoreal();
    ready_random = $test$plusargs("ready=random");
    together = $test$plusargs("together");
    minimum = $test$plusargs("minimum");
    void'($value$plusargs("phase=%d", phase));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("lanes=%d", lanes));
    if ($value$plusargs("drops=%s", text)) begin
      if (text == "any")
        drops_any = 1'b1;
      else
        drops_allowed = text.atoi();
    end
    void'($urandom(seed));

    for (int i = 0; i < STIM_DEPTH; i++)
      stim[i] = EMPTY_LINE;
    for (int i = 0; i < EXPECT_DEPTH; i++)
      expect_line[i] = EMPTY_LINE;
    $readmemh({"tests/cases/", case_name, ".stim.hex"}, stim);
    $readmemh({"tests/cases/", case_name, ".exp.hex"}, expect_line);

    stim_length = 0;
    while (stim_length < STIM_DEPTH && stim[stim_length] != EMPTY_LINE)
      stim_length++;
    expect_length = 0;
    while (expect_length < EXPECT_DEPTH && expect_line[expect_length] != EMPTY_LINE)
      expect_length++;
    if (stim_length == 0)
      fail("empty or missing stimulus file");
    if (stim[stim_length - 1][95:88] != COMMAND_END)
      fail("the stimulus does not end with command FF");

    // Watchdog from the stimulus length
    for (int i = 0; i < stim_length; i++) begin
      budget += longint'(stim[i][87:72]) + 1;
      if (stim[i][95:88] inside {COMMAND_RESET, COMMAND_LOCK, COMMAND_SCAN})
        budget += 2000;
      if (stim[i][95:88] inside {COMMAND_DRAIN, COMMAND_END})
        budget += 3000;
    end
    budget += longint'(expect_length) * (ready_random ? 4 : 2) + 20000;
    watchdog_ns = real'(budget) * 1.1 + 2000.0;
    $display("case %s: %0d commands, %0d expected lines, watchdog %0.0f ns", case_name, stim_length,
             expect_length, watchdog_ns);
    load_command();

    // Random pins until the core leaves reset
    drive_noise(1'b0);
    out_ready = 1'($urandom);

    @(posedge ref_clk);
    #(reference_offset(phase));
    pll_enable = 1'b1;
    if (together) begin
      @(posedge bench_lock);
      repeat (phase % 8) @(posedge bench_clk);
    end else begin
      repeat (8) @(posedge bench_clk);
    end
    #0.1;
    rst_n = 1'b1;

    #(watchdog_ns);
    fail("watchdog expired");
  end

endmodule
