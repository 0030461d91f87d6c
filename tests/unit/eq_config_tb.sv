// Unit bench for eq_config, driven by control_units.py
module eq_config_tb;

  logic              clk = 1'b0;
  logic              rst = 1'b1;
  logic              write_valid = 1'b0;
  logic [5:0]        write_address = '0;
  logic [31:0]       write_value = '0;
  logic              activate = 1'b0;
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

  eq_config dut (.*);

  always #5 clk = ~clk;

  int          stimulus;
  int          results;
  int          cycle = 0;
  string       path;
  logic [31:0] fields [4];
  logic        report = 1'b0;

  initial begin
    if (!$value$plusargs("stimulus=%s", path)) $fatal(1, "no +stimulus");
    stimulus = $fopen(path, "r");
    if (!$value$plusargs("results=%s", path)) $fatal(1, "no +results");
    results = $fopen(path, "w");
  end

  // The active copy is printed in the cycle after each activation and after reset.
  always @(posedge clk) begin
    if (report) begin
      $fwrite(results, "%0d %h %h %h %h %h %h %h %h %h %h %h", cycle, tone_count, distance, noise_var,
              pilot_sign, weak_limit, blank_limit, coast_limit, kp, ki, slope_scale, ltf_seed);
      for (int i = 0; i < 16; i++) $fwrite(results, " %h", pilot_tone[i]);
      $fwrite(results, "\n");
    end
    report <= activate || cycle == 3;
    cycle <= cycle + 1;
    rst <= cycle < 3;
    if (cycle >= 3) begin
      if ($fscanf(stimulus, "%h %h %h %h\n", fields[0], fields[1], fields[2], fields[3]) == 4) begin
        write_valid <= fields[0][0];
        write_address <= fields[1][5:0];
        write_value <= fields[2];
        activate <= fields[3][0];
      end else begin
        $fclose(results);
        $finish;
      end
    end
  end

endmodule
