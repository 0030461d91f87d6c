`timescale 1ns/1ps
// Four-state reset simulation of emporia_eq: no control unknown after a minimum-length rst_n
module reset_four_state_tb;

  parameter int LANES = 2;

  localparam int RESET_EDGES = 8;
  localparam int TONES = 16;
  localparam int EGRESS_DEPTH = 16;
  localparam int LANE_STAGES = 6;
  localparam int EQUALIZE_STAGES = 3;
  localparam int WEIGHT_STAGES = 17;
  localparam int WAIT_LIMIT = 3000;
  localparam realtime WATCHDOG_NS = 20000.0;

  localparam logic [1:0] SYMBOL_DATA = 2'd0;
  localparam logic [1:0] SYMBOL_LTF1 = 2'd1;
  localparam logic [1:0] SYMBOL_LTF2 = 2'd2;

  // Pins
  logic        ref_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        pll_enable = 1'b1;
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
  logic        scan_mode = 1'b1;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  emporia_eq #(
    .LANES(LANES)
  ) dut (
    .ref_clk   (ref_clk),
    .rst_n     (rst_n),
    .pll_enable(pll_enable),
    .pll_trim  (pll_trim),
    .tone_valid(tone_valid),
    .tone_data (tone_data),
    .fft_clk   (fft_clk),
    .out_valid (out_valid),
    .out_ready (out_ready),
    .out_data  (out_data),
    .dec_clk   (dec_clk),
    .scan_clk  (scan_clk),
    .scan_en   (scan_en),
    .scan_mode (scan_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  always #12.5 ref_clk = !ref_clk;

  wire clk = dut.clk_bb;

  // Fault reporting
  // A fault is printed the first time that its subject comes up in a scenario, so a
  // signal whose unknown bits keep moving is printed once.
  string scenario = "power-up";
  int    faults = 0;
  int    scenario_faults = 0;
  int    checked_cycles = 0;
  int    scenario_start = 0;
  string reported [$];

  task automatic report(input string subject, input string message);
    faults++;
    scenario_faults++;
    foreach (reported[i]) begin
      if (reported[i] == subject) begin
        return;
      end
    end
    reported.push_back(subject);
    $display("FAULT %.3f ns %s: %s", $realtime, scenario, message);
  endtask

  task automatic fault(input string message);
    report(message, message);
  endtask

  task automatic end_scenario(input string next);
    $display("SCENARIO %s: %0d faults on %0d cycles", scenario, scenario_faults,
             checked_cycles - scenario_start);
    scenario_start = checked_cycles;
    reported.delete();
    scenario_faults = 0;
    scenario = next;
  endtask

  task automatic known(input string name, input logic unknown, input string value);
    if (unknown) begin
      report(name, $sformatf("%s is unknown (%s)", name, value));
    end
  endtask

  `define KNOWN(signal) known(`"signal`", $isunknown(signal), $sformatf("%b", signal));

  // Flags of the generated banks, macros and lanes, gathered for the check
  logic [7:0]                            buffer_ce;
  logic [7:0]                            buffer_we;
  logic [7:0]                            buffer_read_pending;
  logic [7:0]                            buffer_read_done;
  logic [7:0]                            buffer_lane_pending;
  logic [7:0]                            buffer_lane_done;
  logic [3:0]                            erasure_ce;
  logic [3:0]                            erasure_we;
  logic [3:0]                            erasure_read_pending;
  logic [3:0]                            erasure_read_done;
  logic [LANES-1:0][LANE_STAGES-1:0]     lane_valid_pipe;
  logic [LANES-1:0][EQUALIZE_STAGES-1:0] lane_equalize_pipe;
  logic [LANES-1:0]                      lane_equalize_valid;
  logic [LANES-1:0]                      lane_sincos_valid;

  for (genvar h = 0; h < 2; h++) begin : g_half
    for (genvar b = 0; b < 4; b++) begin : g_buffer_bank
      assign buffer_ce[4 * h + b] = dut.u_symbol_buffer.g_half[h].g_bank[b].ce;
      assign buffer_we[4 * h + b] = dut.u_symbol_buffer.g_half[h].g_bank[b].we;
      assign buffer_read_pending[4 * h + b] = dut.u_symbol_buffer.g_half[h].g_bank[b].read_pending;
      assign buffer_read_done[4 * h + b] = dut.u_symbol_buffer.g_half[h].g_bank[b].read_done;
      assign buffer_lane_pending[4 * h + b] = dut.u_symbol_buffer.g_half[h].g_bank[b].lane_pending;
      assign buffer_lane_done[4 * h + b] = dut.u_symbol_buffer.g_half[h].g_bank[b].lane_done;
    end
    for (genvar m = 0; m < 2; m++) begin : g_erasure_macro
      assign erasure_ce[2 * h + m] = dut.u_erasure.g_half[h].g_part[m].ce;
      assign erasure_we[2 * h + m] = dut.u_erasure.g_half[h].g_part[m].we;
      assign erasure_read_pending[2 * h + m] = dut.u_erasure.g_half[h].g_part[m].read_pending;
      assign erasure_read_done[2 * h + m] = dut.u_erasure.g_half[h].g_part[m].read_done;
    end
  end

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    assign lane_valid_pipe[l] = dut.g_lane[l].u_lane.valid_pipe;
    assign lane_equalize_pipe[l] = dut.g_lane[l].u_lane.u_equalize.valid_pipe;
    assign lane_equalize_valid[l] = dut.g_lane[l].u_lane.u_equalize.out_valid;
    assign lane_sincos_valid[l] = dut.g_lane[l].u_lane.u_sincos.out_valid;

    // A copy narrower than its pipe would hide the last stages from the check.
    initial begin
      if ($bits(dut.g_lane[l].u_lane.valid_pipe) != LANE_STAGES
          || $bits(dut.g_lane[l].u_lane.u_equalize.valid_pipe) != EQUALIZE_STAGES) begin
        $fatal(1, "lane %0d has valid pipes of %0d and %0d stages, the harness copies %0d and %0d", l,
               $bits(dut.g_lane[l].u_lane.valid_pipe), $bits(dut.g_lane[l].u_lane.u_equalize.valid_pipe),
               LANE_STAGES, EQUALIZE_STAGES);
      end
    end
  end

  initial begin
    if (dut.u_weight_unit.LATENCY != WEIGHT_STAGES) begin
      $fatal(1, "the weight unit has %0d valid stages, the harness checks %0d",
             dut.u_weight_unit.LATENCY, WEIGHT_STAGES);
    end
  end

  // Checked signals
  task automatic check_known();
    logic stage;

    // Ports
    `KNOWN(out_valid)
    `KNOWN(scan_out)
    `KNOWN(fft_clk)
    `KNOWN(dec_clk)

    // Reset and lock
    `KNOWN(dut.rst)
    `KNOWN(dut.lock_synced)

    // Clock gates
    `KNOWN(dut.u_weight_gate.enable)
    `KNOWN(dut.u_weight_gate.hold_count)
    `KNOWN(dut.u_weight_gate.open)
    `KNOWN(dut.clk_weight)
    `KNOWN(dut.u_tracker_gate.enable)
    `KNOWN(dut.u_tracker_gate.hold_count)
    `KNOWN(dut.u_tracker_gate.open)
    `KNOWN(dut.clk_tracker)
    `KNOWN(dut.u_lane_gate.enable)
    `KNOWN(dut.u_lane_gate.hold_count)
    `KNOWN(dut.u_lane_gate.open)
    `KNOWN(dut.clk_lanes)
    `KNOWN(dut.u_egress_gate.enable)
    `KNOWN(dut.u_egress_gate.hold_count)
    `KNOWN(dut.u_egress_gate.open)
    `KNOWN(dut.clk_egress)

    // Configuration
    `KNOWN(dut.u_config.tone_count)
    `KNOWN(dut.u_config.distance)

    // Ingress
    `KNOWN(dut.u_ingress.port_valid)
    `KNOWN(dut.u_ingress.open)
    `KNOWN(dut.u_ingress.open_type)
    `KNOWN(dut.u_ingress.next_index)
    `KNOWN(dut.u_ingress.trained)
    `KNOWN(dut.u_ingress.ltf1_held)
    `KNOWN(dut.u_ingress.training)
    `KNOWN(dut.u_ingress.next_number)
    `KNOWN(dut.u_ingress.lost_pending)
    `KNOWN(dut.u_ingress.half_busy)
    `KNOWN(dut.u_ingress.hold_valid)
    `KNOWN(dut.u_ingress.train_pipe_valid)
    `KNOWN(dut.config_write_valid)
    `KNOWN(dut.config_activate)
    `KNOWN(dut.buffer_write_valid)
    `KNOWN(dut.train_read_valid)
    `KNOWN(dut.train_valid)
    `KNOWN(dut.item_valid)

    // Symbol buffer
    `KNOWN(buffer_ce)
    `KNOWN(buffer_we)
    `KNOWN(buffer_read_pending)
    `KNOWN(buffer_read_done)
    `KNOWN(buffer_lane_pending)
    `KNOWN(buffer_lane_done)
    `KNOWN(dut.u_symbol_buffer.lane_hit)

    // Weight unit and banks
    for (int k = 1; k <= WEIGHT_STAGES; k++) begin
      stage = dut.u_weight_unit.valid_pipe[k];
      known($sformatf("dut.u_weight_unit.valid_pipe[%0d]", k), $isunknown(stage), $sformatf("%b", stage));
    end
    `KNOWN(dut.weight_valid)
    `KNOWN(dut.u_weight_banks.write_pending)
    `KNOWN(dut.u_weight_banks.bank_ce)
    `KNOWN(dut.u_weight_banks.bank_we)
    `KNOWN(dut.u_weight_banks.fetch_read)
    `KNOWN(dut.u_weight_banks.lane_read)
    `KNOWN(dut.u_weight_banks.fetch_done)
    `KNOWN(dut.u_weight_banks.lane_done)
    `KNOWN(dut.u_weight_banks.fetch_hit)
    `KNOWN(dut.u_weight_banks.lane_hit)

    // Prefetch
    `KNOWN(dut.u_prefetch.head)
    `KNOWN(dut.u_prefetch.tail)
    `KNOWN(dut.u_prefetch.count)
    `KNOWN(dut.u_prefetch.expected_tone)
    `KNOWN(dut.u_prefetch.pre_done)
    `KNOWN(dut.u_prefetch.oldest)
    `KNOWN(dut.u_prefetch.want_valid)
    `KNOWN(dut.u_prefetch.want_arrived)
    `KNOWN(dut.u_prefetch.entry_state)
    `KNOWN(dut.u_prefetch.entry_tag)
    `KNOWN(dut.u_prefetch.entry_needed)
    `KNOWN(dut.u_prefetch.entry_forward)
    `KNOWN(dut.u_prefetch.written_end)
    `KNOWN(dut.u_prefetch.trained_end)
    `KNOWN(dut.u_prefetch.close_wait)
    `KNOWN(dut.u_prefetch.yielded)
    `KNOWN(dut.u_prefetch.fetch_valid)
    `KNOWN(dut.u_prefetch.fetch_grant)
    `KNOWN(dut.u_prefetch.return1_valid)
    `KNOWN(dut.u_prefetch.return2_valid)
    `KNOWN(dut.u_prefetch.return3_valid)
    `KNOWN(dut.fetch_select)
    `KNOWN(dut.fetch_urgent)
    `KNOWN(dut.ev_valid)
    `KNOWN(dut.close_valid)
    `KNOWN(dut.close_first)
    `KNOWN(dut.packet_start)

    // Pilot tracker
    `KNOWN(dut.u_pilot_tracker.pilot_taken)
    `KNOWN(dut.u_pilot_tracker.second_pass)
    `KNOWN(dut.u_pilot_tracker.u_equalize.valid_pipe)
    `KNOWN(dut.u_pilot_tracker.u_equalize.out_valid)
    `KNOWN(dut.u_pilot_tracker.start_pipe)
    `KNOWN(dut.u_pilot_tracker.taken_pipe)
    `KNOWN(dut.u_pilot_tracker.close_pipe)
    `KNOWN(dut.u_pilot_tracker.packet_pipe)
    `KNOWN(dut.u_pilot_tracker.u_atan2_phase.valid_pipe)
    `KNOWN(dut.u_pilot_tracker.u_atan2_slope.valid_pipe)
    `KNOWN(dut.u_pilot_tracker.coast)
    `KNOWN(dut.u_pilot_tracker.predicted_phase)
    `KNOWN(dut.u_pilot_tracker.phase_rate)
    `KNOWN(dut.u_pilot_tracker.predicted_slope)
    `KNOWN(dut.u_pilot_tracker.slope_rate)
    `KNOWN(dut.corr_valid)

    // Readout
    `KNOWN(dut.u_readout.order_valid)
    `KNOWN(dut.u_readout.order_half)
    `KNOWN(dut.u_readout.settle)
    `KNOWN(dut.u_readout.close_count)
    `KNOWN(dut.u_readout.corr_count)
    `KNOWN(dut.u_readout.half_sequence)
    `KNOWN(dut.u_readout.half_waiting)
    `KNOWN(dut.u_readout.half_corrected)
    `KNOWN(dut.u_readout.write_slot)
    `KNOWN(dut.u_readout.credit_back)
    `KNOWN(dut.u_readout.credits)
    `KNOWN(dut.u_readout.credit_available)
    `KNOWN(dut.u_readout.credit_take)
    `KNOWN(dut.u_readout.active)
    `KNOWN(dut.u_readout.current_half)
    `KNOWN(dut.u_readout.stream)
    `KNOWN(dut.u_readout.starting)
    `KNOWN(dut.u_readout.issue)
    `KNOWN(dut.u_readout.request_valid)
    `KNOWN(dut.u_readout.refused)
    `KNOWN(dut.u_readout.granted)
    `KNOWN(dut.u_readout.tag_valid)
    `KNOWN(dut.u_readout.tag_beat)
    `KNOWN(dut.weight_select)
    `KNOWN(dut.buffer_select)
    `KNOWN(dut.erasure_select)
    `KNOWN(dut.release_valid)
    `KNOWN(dut.next_read_valid)
    `KNOWN(dut.lane_in_valid)
    `KNOWN(dut.beat_valid)

    // Lanes
    `KNOWN(lane_valid_pipe)
    `KNOWN(lane_equalize_pipe)
    `KNOWN(lane_equalize_valid)
    `KNOWN(lane_sincos_valid)
    `KNOWN(dut.lane_out_valid)

    // Erasure marker
    `KNOWN(dut.u_erasure.arrive_valid)
    `KNOWN(dut.u_erasure.arrive_close)
    `KNOWN(dut.u_erasure.loss_valid)
    `KNOWN(dut.u_erasure.loss_close)
    `KNOWN(dut.u_erasure.split)
    `KNOWN(dut.u_erasure.pack_valid)
    `KNOWN(erasure_ce)
    `KNOWN(erasure_we)
    `KNOWN(erasure_read_pending)
    `KNOWN(erasure_read_done)
    `KNOWN(dut.u_erasure.read_hit)

    // Egress
    `KNOWN(dut.u_egress.arrival_valid)
    `KNOWN(dut.u_egress.head)
    `KNOWN(dut.u_egress.tail)
    `KNOWN(dut.u_egress.count)
    `KNOWN(dut.u_egress.skid_valid)
    `KNOWN(dut.credit_return)
    `KNOWN(dut.egress_busy)
  endtask

  // Every clock gate must pass an edge that is taken in core reset.
  task automatic check_gates_open();
    if (dut.clk_weight !== 1'b1) fault("u_weight_gate is closed in core reset");
    if (dut.clk_tracker !== 1'b1) fault("u_tracker_gate is closed in core reset");
    if (dut.clk_lanes !== 1'b1) fault("u_lane_gate is closed in core reset");
    if (dut.clk_egress !== 1'b1) fault("u_egress_gate is closed in core reset");
  endtask

  // Monitor, 50 ps after every clk_bb edge
  logic checking = 1'b0;
  int   beats = 0;

  // Clock outputs
  // The edge monitor sees them only at its samples, so a glitch or a stretch of X between
  // edges is caught here, on every change.
  always @(fft_clk or dec_clk) begin
    if (checking) begin
      known("fft_clk", $isunknown(fft_clk), $sformatf("%b", fft_clk));
      known("dec_clk", $isunknown(dec_clk), $sformatf("%b", dec_clk));
    end
  end

  task automatic check_clock_outputs(input logic level);
    if (fft_clk !== level) report("fft_clk level", $sformatf("fft_clk is %b where clk_bb is %b", fft_clk, level));
    if (dec_clk !== level) report("dec_clk level", $sformatf("dec_clk is %b where clk_bb is %b", dec_clk, level));
  endtask

  always @(negedge clk) begin
    #0.05;
    if (checking) begin
      check_clock_outputs(1'b0);
    end
  end

  always @(posedge clk) begin
    logic        in_reset;
    logic        transfer;
    logic [89:0] beat;

    in_reset = dut.rst === 1'b1;
    transfer = out_valid === 1'b1 && out_ready === 1'b1;
    beat = out_data;
    #0.05;
    if (in_reset) begin
      checking = 1'b1;
      check_gates_open();
      if (out_valid !== 1'b0) begin
        fault($sformatf("out_valid is %b in core reset", out_valid));
      end
    end
    if (checking) begin
      checked_cycles++;
      check_known();
      check_clock_outputs(1'b1);
      if (transfer) begin
        beats++;
        known("out_data of a beat", $isunknown(beat), $sformatf("%h", beat));
      end
    end
  end

  // out_ready, low or random in every cycle
  typedef enum {READY_LOW, READY_RANDOM} ready_mode_t;

  ready_mode_t ready_mode = READY_LOW;
  int          ready_seed = 7;

  always @(posedge clk) begin
    #0.1;
    case (ready_mode)
      READY_LOW: out_ready = 1'b0;
      default: out_ready = 1'($random(ready_seed));
    endcase
  end

  // Stimulus, always driven 100 ps after an edge
  int sample_seed = 11;

  task automatic next_edge();
    @(posedge clk);
    #0.1;
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) next_edge();
  endtask

  task automatic send(input logic [71:0] word);
    tone_valid = 1'b1;
    tone_data = word;
    next_edge();
    tone_valid = 1'b0;
    tone_data = '0;
  endtask

  function automatic logic [71:0] config_word(input logic [5:0] address, input logic [31:0] value);
    return {2'd1, address, 32'd0, value};
  endfunction

  // LTF1 and LTF2 give H = [1000 1000; -1000 1000] on every tone.
  task automatic send_symbol(input logic [1:0] kind);
    logic [47:0] samples;

    for (int t = 0; t < TONES; t++) begin
      case (kind)
        SYMBOL_LTF1: samples = {12'sd1000, 12'sd0, 12'sd0, 12'sd0};
        SYMBOL_LTF2: samples = {12'sd0, 12'sd0, 12'sd1000, 12'sd0};
        default: samples = 48'($random(sample_seed));
      endcase
      send({2'd0, t == 0, t == TONES - 1, kind, 8'd0, 10'd0, samples});
    end
  endtask

  task automatic send_packet();
    send(config_word(6'h00, TONES));
    send(config_word(6'h01, 6));
    send(config_word(6'h10, 3));
    send(config_word(6'h18, 11));
    send_symbol(SYMBOL_LTF1);
    idle(8);
    send_symbol(SYMBOL_LTF2);
    idle(40);
    send_symbol(SYMBOL_DATA);
  endtask

  // Waits
  function automatic logic gates_closed();
    return dut.u_weight_gate.open === 1'b0 && dut.u_tracker_gate.open === 1'b0
           && dut.u_lane_gate.open === 1'b0 && dut.u_egress_gate.open === 1'b0;
  endfunction

  task automatic wait_idle();
    int cycles = 0;

    while (!(gates_closed() && out_valid === 1'b0 && dut.u_readout.order_valid === 2'b00)) begin
      next_edge();
      cycles++;
      if (cycles > WAIT_LIMIT) begin
        fault("the block did not go idle");
        finish();
      end
    end
  endtask

  task automatic wait_egress_full();
    int cycles = 0;

    while (!(gates_closed() && out_valid === 1'b1 && dut.u_egress.count === EGRESS_DEPTH)) begin
      next_edge();
      cycles++;
      if (cycles > WAIT_LIMIT) begin
        fault("the egress did not fill with every gate closed");
        finish();
      end
    end
  endtask

  // The core reset releases 4 edges after rst_n rises, and the next edge takes a word.
  task automatic wait_release();
    int cycles = 0;

    while (dut.rst !== 1'b0) begin
      next_edge();
      cycles++;
      if (cycles > 8) begin
        fault("the core reset did not release");
        finish();
      end
    end
  endtask

  task automatic note_state(input string event_name);
    $display("NOTE %.3f ns %s: %s with out_valid %b, egress count %b, gates open %b%b%b%b",
             $realtime, scenario, event_name, out_valid, dut.u_egress.count,
             dut.u_weight_gate.open, dut.u_tracker_gate.open, dut.u_lane_gate.open,
             dut.u_egress_gate.open);
  endtask

  task automatic pulse_reset();
    if (dut.rst !== 1'b0) begin
      fault("the core reset is asserted before rst_n falls");
    end
    note_state("rst_n falls");
    rst_n = 1'b0;
    repeat (RESET_EDGES) next_edge();
    rst_n = 1'b1;
    wait_release();
  endtask

  // Traffic after a reset, with out_ready random, and exactly one symbol of beats out
  task automatic traffic_after_reset();
    int first_beat = beats;

    note_state("core reset released");
    ready_mode = READY_RANDOM;
    send_packet();
    wait_idle();
    if (beats - first_beat != TONES) begin
      fault($sformatf("%0d beats left after the reset, expected %0d", beats - first_beat, TONES));
    end
  endtask

  task automatic finish();
    end_scenario("");
    if (faults == 0 && checked_cycles > 0) begin
      $display("RESULT PASS %0d cycles checked, %0d beats", checked_cycles, beats);
    end else begin
      $display("RESULT FAIL %0d faults, %0d cycles checked", faults, checked_cycles);
    end
    $finish;
  endtask

  initial begin
    #WATCHDOG_NS;
    $display("RESULT TIMEOUT after %.0f ns in %s", WATCHDOG_NS, scenario);
    $finish;
  end

  // Scenarios
  initial begin
    // Every flop starts unknown. scan_mode keeps clk_bb still while the PLL locks, so the
    // core sees its first edge once rst_n is the only reset left.
    wait (dut.pll_lock === 1'b1);
    repeat (2) @(posedge ref_clk);
    @(negedge dut.clk_pll);
    #0.1;
    scan_mode = 1'b0;
    #0.05;
    note_state("scan_mode falls");
    repeat (RESET_EDGES) @(posedge clk);
    #0.1;
    rst_n = 1'b1;
    wait_release();
    traffic_after_reset();

    // Reset while beats wait with out_ready low, the egress full and every gate closed
    end_scenario("egress full");
    ready_mode = READY_LOW;
    send_symbol(SYMBOL_DATA);
    idle(100);
    send_symbol(SYMBOL_DATA);
    wait_egress_full();
    pulse_reset();
    traffic_after_reset();

    // Reset while an idle block has every gate closed
    end_scenario("idle");
    ready_mode = READY_LOW;
    idle(40);
    wait_idle();
    pulse_reset();
    traffic_after_reset();

    finish();
  end

endmodule
