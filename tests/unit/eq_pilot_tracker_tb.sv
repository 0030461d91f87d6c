// Unit bench for eq_pilot_tracker, driven by lane_units.py
module eq_pilot_tracker_tb;

  logic         clk = 1'b0;
  logic         rst = 1'b1;
  logic         ev_valid = 1'b0;
  logic         ev_start = 1'b0;
  logic         ev_pilot = 1'b0;
  logic         ev_upper = 1'b0;
  logic [1:0]   ev_sign = '0;
  logic [127:0] ev_weights = '0;
  logic [47:0]  ev_tone = '0;
  logic         close_valid = 1'b0;
  logic         close_coast = 1'b0;
  logic [7:0]   close_blank = '0;
  logic         packet_start = 1'b0;
  logic [3:0]   kp = '0;
  logic [3:0]   ki = '0;
  logic [15:0]  slope_scale = '0;
  logic [7:0]   coast_limit = '0;
  logic         corr_valid;
  logic [15:0]  corr_phase;
  logic [15:0]  corr_slope;

  eq_pilot_tracker dut (.*);

  always #5 clk = ~clk;

  int           stimulus;
  int           results;
  int           cycle = 0;
  int           drain = 0;
  string        path;
  logic [7:0]   event_flags;
  logic [127:0] weights;
  logic [47:0]  tone;
  logic [3:0]   close_flags;
  logic [7:0]   blank;
  logic [7:0]   gains;
  logic [15:0]  scale;
  logic [7:0]   limit;
  logic         reset;

  initial begin
    if (!$value$plusargs("stimulus=%s", path)) $fatal(1, "no +stimulus");
    stimulus = $fopen(path, "r");
    if (!$value$plusargs("results=%s", path)) $fatal(1, "no +results");
    results = $fopen(path, "w");
  end

  // Line k of the stimulus is driven in cycle k + 4. Event flags are
  // {sign, upper, pilot, start, valid}, close flags {packet_start, coast, valid}.
  always @(posedge clk) begin
    if (corr_valid) $fwrite(results, "%0d %h %h\n", cycle, corr_phase, corr_slope);
    cycle <= cycle + 1;
    if (cycle < 3) begin
      rst <= 1'b1;
    end else if ($fscanf(stimulus, "%h %h %h %h %h %h %h %h %h\n", reset, event_flags, weights, tone,
                         close_flags, blank, gains, scale, limit) == 9) begin
      rst <= reset;
      ev_valid <= event_flags[0];
      ev_start <= event_flags[1];
      ev_pilot <= event_flags[2];
      ev_upper <= event_flags[3];
      ev_sign <= event_flags[5:4];
      ev_weights <= weights;
      ev_tone <= tone;
      close_valid <= close_flags[0];
      close_coast <= close_flags[1];
      packet_start <= close_flags[2];
      close_blank <= blank;
      kp <= gains[3:0];
      ki <= gains[7:4];
      slope_scale <= scale;
      coast_limit <= limit;
    end else begin
      rst <= 1'b0;
      ev_valid <= 1'b0;
      close_valid <= 1'b0;
      packet_start <= 1'b0;
      drain <= drain + 1;
      if (drain == 40) begin
        $fclose(results);
        $finish;
      end
    end
  end

endmodule
