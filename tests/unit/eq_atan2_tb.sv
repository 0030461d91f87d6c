// Unit bench for eq_atan2 at one input width, driven by lane_units.py
module eq_atan2_tb #(
  parameter int WIDTH = 24
);

  logic             clk = 1'b0;
  logic             rst = 1'b1;
  logic             in_valid = 1'b0;
  logic [WIDTH-1:0] in_x = '0;
  logic [WIDTH-1:0] in_y = '0;
  logic             out_valid;
  logic [15:0]      out_angle;

  eq_atan2 #(.WIDTH(WIDTH)) dut (.*);

  always #5 clk = ~clk;

  int               stimulus;
  int               results;
  int               cycle = 0;
  int               drain = 0;
  string            path;
  logic             valid;
  logic [WIDTH-1:0] x;
  logic [WIDTH-1:0] y;

  initial begin
    if (!$value$plusargs("stimulus=%s", path)) $fatal(1, "no +stimulus");
    stimulus = $fopen(path, "r");
    if (!$value$plusargs("results=%s", path)) $fatal(1, "no +results");
    results = $fopen(path, "w");
  end

  // Line k of the stimulus is driven in cycle k + 4
  always @(posedge clk) begin
    if (out_valid) $fwrite(results, "%0d %h\n", cycle, out_angle);
    cycle <= cycle + 1;
    rst <= cycle < 3;
    if (cycle >= 3) begin
      if ($fscanf(stimulus, "%h %h %h\n", valid, x, y) == 3) begin
        in_valid <= valid;
        in_x <= x;
        in_y <= y;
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
