// Unit bench for eq_erasure, driven by control_units.py
module eq_erasure_tb;

  localparam int READ_LATENCY = 11;

  logic            clk = 1'b0;
  logic            rst = 1'b1;
  logic            tone_valid = 1'b0;
  logic            tone_stored = 1'b1;
  logic            tone_half = 1'b0;
  logic [10:0]     tone_index = '0;
  logic [7:0]      tone_snr0 = '0;
  logic [7:0]      tone_snr1 = '0;
  logic            close_valid = 1'b0;
  logic            close_first = 1'b0;
  logic            close_stored = 1'b1;
  logic [1:0][7:0] half_blank = '0;
  logic [1:0][6:0] half_weak_limit = '0;
  logic            read_valid = 1'b0;
  logic            read_half = 1'b0;
  logic [10:0]     read_tone = '0;
  logic [3:0]      read_select;
  logic [7:0]      read_address;
  logic [1:0]      read_slot;
  logic [15:0]     read_data;

  // The read as the readout's registers would hold it
  assign read_select = read_valid ? 4'(1 << {read_half, read_tone[2]}) : 4'd0;
  assign read_address = read_tone[10:3];
  assign read_slot = read_tone[1:0];

  eq_erasure #(
    .READ_LATENCY(READ_LATENCY)
  ) dut (.*);

  always #5 clk = ~clk;

  int         stimulus;
  int         results;
  int         cycle = 0;
  int         drain = 0;
  string      path;
  logic [READ_LATENCY-1:0] read_pipe = '0;
  logic [12:0] fields [13];

  initial begin
    if (!$value$plusargs("stimulus=%s", path)) $fatal(1, "no +stimulus");
    stimulus = $fopen(path, "r");
    if (!$value$plusargs("results=%s", path)) $fatal(1, "no +results");
    results = $fopen(path, "w");
  end

  // Line k of the stimulus is driven in cycle k + 4
  always @(posedge clk) begin
    if (read_pipe[READ_LATENCY-1]) $fwrite(results, "%0d %h\n", cycle, read_data);
    read_pipe <= {read_pipe[READ_LATENCY-2:0], read_valid};
    cycle <= cycle + 1;
    rst <= cycle < 3;
    if (cycle >= 3) begin
      if ($fscanf(stimulus, "%h %h %h %h %h %h %h %h %h %h %h %h %h\n", fields[0], fields[1], fields[2],
                  fields[3], fields[4], fields[5], fields[6], fields[7], fields[8], fields[9], fields[10],
                  fields[11], fields[12]) == 13) begin
        tone_valid <= fields[0][0];
        tone_half <= fields[1][0];
        tone_index <= fields[2][10:0];
        tone_snr0 <= fields[3][7:0];
        tone_snr1 <= fields[4][7:0];
        // 2: a start marker's close that comes with the next symbol's first tone
        close_valid <= fields[5][0] || fields[5][1];
        close_first <= fields[5][1];
        half_blank <= {fields[7][7:0], fields[6][7:0]};
        half_weak_limit <= {fields[9][6:0], fields[8][6:0]};
        read_valid <= fields[10][0];
        read_half <= fields[11][0];
        read_tone <= fields[12][10:0];
      end else begin
        tone_valid <= 1'b0;
        close_valid <= 1'b0;
        close_first <= 1'b0;
        read_valid <= 1'b0;
        drain <= drain + 1;
        if (drain == READ_LATENCY) begin
          $fclose(results);
          $finish;
        end
      end
    end
  end

endmodule
