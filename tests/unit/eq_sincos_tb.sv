// Unit bench for eq_sincos, driven by lane_units.py
module eq_sincos_tb;

  logic        clk = 1'b0;
  logic        rst = 1'b1;
  logic        in_valid = 1'b0;
  logic [15:0] in_angle = '0;
  logic        out_valid;
  logic [12:0] out_sin;
  logic [12:0] out_cos;

  eq_sincos dut (.*);

  always #5 clk = ~clk;

  int          stimulus;
  int          results;
  int          cycle = 0;
  int          drain = 0;
  string       path;
  logic        valid;
  logic [15:0] angle;

  initial begin
    if (!$value$plusargs("stimulus=%s", path)) $fatal(1, "no +stimulus");
    stimulus = $fopen(path, "r");
    if (!$value$plusargs("results=%s", path)) $fatal(1, "no +results");
    results = $fopen(path, "w");
  end

  // Line k of the stimulus is driven in cycle k + 4
  always @(posedge clk) begin
    if (out_valid) $fwrite(results, "%0d %h %h\n", cycle, out_sin, out_cos);
    cycle <= cycle + 1;
    rst <= cycle < 3;
    if (cycle >= 3) begin
      if ($fscanf(stimulus, "%h %h\n", valid, angle) == 2) begin
        in_valid <= valid;
        in_angle <= angle;
      end else begin
        in_valid <= 1'b0;
        drain <= drain + 1;
        if (drain == 40) begin
          $fclose(results);
          $finish;
        end
      end
    end
  end

endmodule
