// Vector testbench for eq_weight_unit, run by eq_weight_unit_test.py
module eq_weight_unit_tb;

  localparam int DEPTH = 1 << 18;

  // Vector fields: [143] rst, [142] valid, [141] negate, [140:130] tone,
  // [129:122] blank1, [121:114] blank2, [113:98] noise_var, [96] bank_permuted,
  // [95:48] LTF1, [47:0] LTF2
  logic [143:0] vectors [DEPTH];

  logic         clk = 1'b0;
  logic         rst;
  logic         in_valid;
  logic [10:0]  in_tone;
  logic [47:0]  in_ltf1;
  logic [47:0]  in_ltf2;
  logic         in_negate;
  logic [7:0]   blank1;
  logic [7:0]   blank2;
  logic [15:0]  noise_var;
  logic         bank_permuted;
  logic         out_valid;
  logic [10:0]  out_tone;
  logic [2:0]   out_bank;
  logic [127:0] out_word;

  eq_weight_unit dut (
    .clk       (clk),
    .rst       (rst),
    .in_valid  (in_valid),
    .in_tone   (in_tone),
    .in_ltf1   (in_ltf1),
    .in_ltf2   (in_ltf2),
    .in_negate (in_negate),
    .blank1    (blank1),
    .blank2    (blank2),
    .noise_var (noise_var),
    .bank_permuted(bank_permuted),
    .out_valid (out_valid),
    .out_tone  (out_tone),
    .out_bank  (out_bank),
    .out_word  (out_word)
  );

  always #5 clk = ~clk;

  string  vector_path;
  string  result_path;
  int     count;
  int     result_file;
  logic [143:0] vector;

  // Outputs are sampled and inputs driven at the falling edge, so a vector
  // applied in cycle n is taken at the rising edge that ends cycle n.
  initial begin
    if (!$value$plusargs("vectors=%s", vector_path) || !$value$plusargs("results=%s", result_path) || !$value$plusargs("count=%d", count)) begin
      $fatal(1, "usage: +vectors=FILE +results=FILE +count=N");
    end
    $readmemh(vector_path, vectors, 0, count - 1);
    result_file = $fopen(result_path, "w");

    rst = 1'b1;
    in_valid = 1'b0;
    repeat (3) @(posedge clk);

    for (int cycle = 0; cycle < count + dut.LATENCY + 4; cycle++) begin
      @(negedge clk);
      if (out_valid) begin
        $fwrite(result_file, "%0d %03x %0d %032x\n", cycle, out_tone, out_bank, out_word);
      end
      vector = (cycle < count) ? vectors[cycle] : 144'd0;
      rst       = vector[143];
      in_valid  = vector[142];
      in_negate = vector[141];
      in_tone   = vector[140:130];
      blank1    = vector[129:122];
      blank2    = vector[121:114];
      noise_var = vector[113:98];
      bank_permuted = vector[96];
      in_ltf1   = vector[95:48];
      in_ltf2   = vector[47:0];
    end

    $fclose(result_file);
    $finish;
  end

endmodule
