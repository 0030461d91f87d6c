`timescale 1ns/1ps
// Scan shift through every chain of the stitched gate netlist, then the exit from test mode.
// Each chain gets its own pseudo-random sequence on scan_clk at 100 MHz. Every flop passes
// its scan input out inverted on QN, so a chain of odd length returns the sequence inverted.
// The bench then drops scan_en and scan_mode with rst_n high and checks that the core reset
// holds for the four synchronizer cycles on the PLL clock while out_valid stays low.
module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int HISTORY = 1 << 15;
  localparam int SYNC_CYCLES = 4;
  localparam int SETTLE_CYCLES = 64;
  localparam int PROBE_BITS = 64;

  // Pins
  logic        ref_clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        pll_enable = 1'b1;
  logic [3:0]  pll_trim = 4'd0;
  logic        tone_valid = 1'b0;
  logic [71:0] tone_data = '0;
  logic        fft_clk;
  logic        out_valid;
  logic        out_ready = 1'b1;
  logic [89:0] out_data;
  logic        dec_clk;
  logic        scan_clk = 1'b0;
  logic        scan_en = 1'b1;
  logic        scan_mode = 1'b1;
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

  // The netlist's core reset, named by the script
  wire core_reset = `CORE_RESET;

  // Reference copy of the PLL, edge for edge with the one in the netlist
  logic bench_clk;
  logic bench_lock;

  bbpll pll_copy (
    .ref_clk(ref_clk),
    .enable (pll_enable),
    .trim   (pll_trim),
    .clk_out(bench_clk),
    .lock   (bench_lock)
  );

  always #12.5 ref_clk = !ref_clk;

  // Chain lengths from the stitch report
  int unsigned length [CHAINS];
  int unsigned compare;
  int unsigned cycles;
  bit [31:0]   state [CHAINS];
  bit          sent [CHAINS][HISTORY];
  logic        seen [CHAINS][HISTORY];
  int          failures = 0;

  function automatic bit next_bit(int chain);
    bit [31:0] value;
    value = state[chain];
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    state[chain] = value;
    return value[0];
  endfunction

  task automatic check_chain(int chain);
    int unsigned flops;
    bit          inverted;
    int          wrong;
    int          first_wrong;
    int          found;
    bit          match;

    flops = length[chain];
    inverted = flops[0];
    wrong = 0;
    first_wrong = -1;
    for (int bit_index = 0; bit_index < compare; bit_index++) begin
      if (seen[chain][flops + bit_index] !== (sent[chain][bit_index] ^ inverted)) begin
        if (wrong == 0) begin
          first_wrong = bit_index;
        end
        wrong++;
      end
    end
    if (wrong == 0 && inverted) begin
      $display("chain %2d: PASS, %0d flops, %0d bits compared, inverted", chain, flops, compare);
      return;
    end
    if (wrong == 0) begin
      $display("chain %2d: PASS, %0d flops, %0d bits compared", chain, flops, compare);
      return;
    end
    failures++;

    // Where does the sequence come out instead?
    found = -1;
    for (int lag = 0; lag + PROBE_BITS <= cycles && found < 0; lag++) begin
      for (int parity = 0; parity < 2 && found < 0; parity++) begin
        match = 1'b1;
        for (int probe = 0; probe < PROBE_BITS && match; probe++) begin
          match = seen[chain][lag + probe] === (sent[chain][probe] ^ parity[0]);
        end
        if (match) begin
          found = lag;
        end
      end
    end
    if (found >= 0) begin
      $display("chain %2d: FAIL, %0d flops, %0d of %0d bits wrong from bit %0d, the sequence comes out after %0d flops",
               chain, flops, wrong, compare, first_wrong, found);
    end else begin
      $display("chain %2d: FAIL, %0d flops, %0d of %0d bits wrong from bit %0d, the sequence never comes out",
               chain, flops, wrong, compare, first_wrong);
    end
  endtask

  // Clock outputs while shifting
  // Both must make exactly the rising edges of scan_clk and match its level in the middle of
  // each phase.
  bit          shifting = 1'b0;
  int unsigned scan_edges = 0;
  int unsigned fft_edges = 0;
  int unsigned dec_edges = 0;
  int unsigned fft_wrong = 0;
  int unsigned dec_wrong = 0;
  int unsigned level_samples = 0;

  always @(posedge fft_clk) begin
    if (shifting) begin
      fft_edges++;
    end
  end

  always @(posedge dec_clk) begin
    if (shifting) begin
      dec_edges++;
    end
  end

  task automatic sample_clock_outputs();
    level_samples++;
    if (fft_clk !== scan_clk) begin
      fft_wrong++;
    end
    if (dec_clk !== scan_clk) begin
      dec_wrong++;
    end
  endtask

  task automatic check_clock_output(string name, int unsigned edges, int unsigned wrong);
    if (edges == scan_edges && wrong == 0) begin
      $display("clock %s: PASS, %0d rising edges for %0d of scan_clk", name, edges, scan_edges);
      return;
    end
    $display("clock %s: FAIL, %0d rising edges for %0d of scan_clk, level wrong in %0d of %0d samples",
             name, edges, scan_edges, wrong, level_samples);
    failures++;
  endtask

  // The shift takes 10 ns a cycle and the exit under 100 ns.
  initial begin
    wait (cycles != 0);
    #(cycles * 10 + 2000);
    $display("SCAN SHIFT FAIL: time-out at %0t", $time);
    $finish;
  end

  initial begin
    string       length_file;
    int unsigned longest;
    int unsigned reset_edges;
    int unsigned valid_edges;
    bit          exit_ok;
    logic [1:0]  trace [SYNC_CYCLES + SETTLE_CYCLES + 1];

    if (!$value$plusargs("lengths=%s", length_file)) begin
      $display("SCAN SHIFT FAIL: no +lengths file");
      $finish;
    end
    $readmemh(length_file, length);
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (length[chain] == 0) begin
        $display("SCAN SHIFT FAIL: no length for chain %0d in %s", chain, length_file);
        $finish;
      end
      if (length[chain] > longest) begin
        longest = length[chain];
      end
      state[chain] = 32'h9E3779B9 ^ (chain * 32'h01000193 + 1);
    end
    if (!$value$plusargs("compare=%d", compare)) begin
      compare = longest;
    end
    cycles = longest + compare;
    if (cycles > HISTORY) begin
      $display("SCAN SHIFT FAIL: %0d shift cycles exceed the bench's %0d", cycles, HISTORY);
      $finish;
    end
    $display("shifting %0d cycles, chains of %0d flops at most", cycles, longest);

    // Shift: inputs change and outputs are sampled with scan_clk low
    #20;
    shifting = 1'b1;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][cycle] = scan_out[chain];
        sent[chain][cycle] = next_bit(chain);
        scan_in[chain] = sent[chain][cycle];
      end
      #2.5 sample_clock_outputs();
      #2.5 scan_clk = 1'b1;
      scan_edges++;
      #2.5 sample_clock_outputs();
      #2.5 scan_clk = 1'b0;
      if (cycle % 1000 == 999) begin
        $display("%0d cycles shifted at %0t", cycle + 1, $time);
      end
    end
    shifting = 1'b0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      check_chain(chain);
    end
    check_clock_output("fft_clk", fft_edges, fft_wrong);
    check_clock_output("dec_clk", dec_edges, dec_wrong);

    // Leave test mode
    // The core reset follows rst_n until scan_mode falls, and then holds for the synchronizer.
    exit_ok = 1'b1;
    if (core_reset !== 1'b0) begin
      $display("exit: core reset is %b in test mode with rst_n high", core_reset);
      exit_ok = 1'b0;
    end
    #5 scan_en = 1'b0;
    @(negedge bench_clk);
    scan_mode = 1'b0;
    #0.01;
    reset_edges = 0;
    valid_edges = 0;
    for (int edge_count = 0; edge_count <= SYNC_CYCLES + SETTLE_CYCLES; edge_count++) begin
      if (edge_count > 0) begin
        @(negedge bench_clk);
      end
      if (core_reset === 1'b1) begin
        reset_edges++;
      end
      if (edge_count > 0 && out_valid !== 1'b0) begin
        valid_edges++;
      end
      if ((edge_count < SYNC_CYCLES) ? core_reset !== 1'b1 : core_reset !== 1'b0) begin
        exit_ok = 1'b0;
      end
      trace[edge_count] = {core_reset, out_valid};
    end
    if (!exit_ok || valid_edges > 0) begin
      for (int edge_count = 0; edge_count < 8; edge_count++) begin
        $display("exit: after %0d clk_bb edges core reset %b, out_valid %b", edge_count,
                 trace[edge_count][1], trace[edge_count][0]);
      end
    end
    if (valid_edges > 0) begin
      exit_ok = 1'b0;
    end
    $display("exit: %s, core reset for %0d clk_bb cycles (expected %0d), out_valid high or unknown in %0d of %0d cycles",
             exit_ok ? "PASS" : "FAIL", reset_edges, SYNC_CYCLES, valid_edges, SYNC_CYCLES + SETTLE_CYCLES);
    if (!exit_ok) begin
      failures++;
    end

    if (failures == 0) begin
      $display("SCAN SHIFT PASS: %0d chains, both clock outputs and the exit from test mode", CHAINS);
    end else begin
      $display("SCAN SHIFT FAIL: %0d failures", failures);
    end
    $finish;
  end

endmodule
