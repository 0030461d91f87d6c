// Unit bench for eq_prefetch with eq_weight_banks, driven by control_units.py
module eq_prefetch_tb;

  logic              clk = 1'b0;
  logic              rst = 1'b1;

  logic              item_valid = 1'b0;
  logic              item_tone = 1'b0;
  logic [10:0]       item_index = '0;
  logic [2:0]        item_bank = '0;
  logic              item_trained = 1'b0;
  logic [47:0]       item_samples = '0;
  logic              item_first = 1'b0;
  logic              item_pilot = 1'b0;
  logic              item_upper = 1'b0;
  logic [1:0]        item_sign = '0;
  logic              item_stored = 1'b0;
  logic              item_half = 1'b0;
  logic [7:0]        item_blank = '0;
  logic              item_pre_close = 1'b0;
  logic              item_pre_coast = 1'b0;
  logic [7:0]        item_pre_blank = '0;
  logic              item_pre_stored = 1'b0;
  logic              item_pre_half = 1'b0;
  logic              item_post_close = 1'b0;
  logic              item_post_coast = 1'b0;
  logic              item_packet = 1'b0;
  logic [10:0]       item_next = '0;
  logic              train_valid = 1'b0;
  logic [10:0]       train_tone = '0;
  logic              write_valid = 1'b0;
  logic [10:0]       write_tone = '0;
  logic [2:0]        write_bank = '0;
  logic [127:0]      write_word = '0;
  logic              lane_request_valid = 1'b0;
  logic [10:0]       lane_request_tone = '0;
  logic              lane_coming_valid = 1'b0;
  logic [10:0]       lane_coming_tone = '0;
  logic              lane_valid;
  logic [2:0]        lane_bank;
  logic              lane_after_valid;
  logic [2:0]        lane_after_bank;
  logic [7:0]        lane_select;
  logic [7:0]        lane_address;
  logic [11:0]       tone_count = 12'd2048;
  logic              bank_permuted = 1'b0;

  // The lanes' request as the readout's registers would hold it. By default the bank given
  // to the prefetch is that of the request held now. With +lanes_ahead it is that of the
  // next request, with the bank of the request after it, as the readout gives them, and a
  // read that loses its bank goes again.
  logic              lanes_ahead = 1'b0;
  logic              lane_held_valid = 1'b0;
  logic [10:0]       lane_held_tone = '0;
  logic [2:0]        lane_held_bank;
  logic [2:0]        lane_request_bank;
  logic              write_landing = 1'b0;
  logic [2:0]        write_landing_bank = '0;
  logic              lane_refused;

  assign lane_request_bank = eq_bank_pkg::weight_bank(lane_request_tone, bank_permuted);
  assign lane_held_bank = eq_bank_pkg::weight_bank(lane_held_tone, bank_permuted);
  assign lane_refused = lanes_ahead && lane_held_valid
                        && ((write_landing && lane_held_bank == write_landing_bank)
                            || (fetch_urgent && fetch_select[lane_held_bank]));
  assign lane_valid = lane_refused ? 1'b1 : lane_request_valid;
  assign lane_after_valid = lanes_ahead && lane_coming_valid;
  assign lane_after_bank = eq_bank_pkg::weight_bank(lane_coming_tone, bank_permuted);
  assign lane_bank = lane_refused ? lane_held_bank : lane_request_bank;
  assign lane_select = !lanes_ahead ? (lane_request_valid ? 8'(1 << lane_request_bank) : 8'd0)
                                    : (lane_held_valid ? 8'(1 << lane_held_bank) : 8'd0);
  assign lane_address = lanes_ahead ? lane_held_tone[10:3] : lane_request_tone[10:3];

  always @(posedge clk) begin
    write_landing <= write_valid;
    write_landing_bank <= write_bank;
    if (!lane_refused) begin
      lane_held_valid <= lane_request_valid;
      lane_held_tone <= lane_request_tone;
    end
  end

  logic [7:0]        fetch_select;
  logic              fetch_urgent;
  logic [7:0]        fetch_address;
  logic [127:0]      fetch_word;
  logic [111:0]      lane_word;
  logic              ev_valid;
  logic              ev_start;
  logic              ev_pilot;
  logic              ev_upper;
  logic [1:0]        ev_sign;
  logic [127:0]      ev_weights;
  logic [47:0]       ev_tone;
  logic [10:0]       ev_index;
  logic              ev_stored;
  logic              ev_half;
  logic              close_valid;
  logic              close_first;
  logic              close_coast;
  logic [7:0]        close_blank;
  logic              close_stored;
  logic              close_half;
  logic              packet_start;
  logic [3:0]        tracker_kp;
  logic [3:0]        tracker_ki;
  logic [15:0]       tracker_slope_scale;
  logic [7:0]        tracker_coast_limit;

  eq_weight_banks u_banks (
    .clk          (clk),
    .rst          (rst),
    .write_valid  (write_valid),
    .write_address(write_tone[10:3]),
    .write_bank   (write_bank),
    .write_word   (write_word),
    .fetch_select (fetch_select),
    .fetch_urgent (fetch_urgent),
    .fetch_address(fetch_address),
    .fetch_word   (fetch_word),
    .lane_select  (lane_select),
    .lane_address (lane_address),
    .lane_word    (lane_word)
  );

  eq_prefetch dut (
    .kp         (4'd1),
    .ki         (4'd4),
    .slope_scale(16'h4000),
    .coast_limit(8'h80),
    .*
  );

  always #5 clk = ~clk;

  int           stimulus;
  int           results;
  int           cycle = 0;
  string        path;
  logic [127:0] fields [25];
  logic [11:0]  successor;
  logic [10:0]  next_expected;

  initial begin
    if (!$value$plusargs("stimulus=%s", path)) $fatal(1, "no +stimulus");
    stimulus = $fopen(path, "r");
    if (!$value$plusargs("results=%s", path)) $fatal(1, "no +results");
    results = $fopen(path, "w");
    void'($value$plusargs("permuted=%d", bank_permuted));
    void'($value$plusargs("lanes_ahead=%d", lanes_ahead));
  end

  // Line k of the stimulus is driven in cycle k + 4
  always @(posedge clk) begin
    // a start marker's close can come with the next symbol's first tone, and goes first
    if (close_valid && (close_first || !ev_valid)) begin
      $fwrite(results, "%0d 0 %h %h %h %h\n", cycle, close_coast, close_blank, close_stored, close_half);
    end
    if (packet_start) $fwrite(results, "%0d 1\n", cycle);
    if (ev_valid) begin
      $fwrite(results, "%0d 2 %h %h %h %h %h %h %h %h %h %h\n", cycle, ev_index, ev_tone, ev_weights, ev_start,
              ev_pilot, ev_upper, ev_sign, ev_stored, ev_half,
              (close_valid && !close_first) ? {close_coast, close_blank} : 9'h1ff);
    end
    if (!rst && dut.count > 5'd16) $error("event queue overflow");
    cycle <= cycle + 1;
    rst <= cycle < 3;
    if (cycle >= 3) begin
      if ($fscanf(stimulus, "%h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h\n",
                  fields[0], fields[1], fields[2], fields[3], fields[4], fields[5], fields[6], fields[7],
                  fields[8], fields[9], fields[10], fields[11], fields[12], fields[13], fields[14],
                  fields[15], fields[16], fields[17], fields[18], fields[19], fields[20], fields[21],
                  fields[22], fields[23], fields[24]) == 25) begin
        item_valid <= fields[0][0];
        item_tone <= fields[1][0];
        item_index <= fields[2][10:0];
        item_bank <= eq_bank_pkg::weight_bank(fields[2][10:0], bank_permuted);
        item_samples <= fields[3][47:0];
        item_first <= fields[4][0];
        item_pilot <= fields[5][0];
        item_upper <= fields[6][0];
        item_sign <= fields[7][1:0];
        item_stored <= fields[8][0];
        item_half <= fields[9][0];
        item_blank <= fields[10][7:0];
        item_pre_close <= fields[11][0];
        item_pre_coast <= fields[12][0];
        item_pre_blank <= fields[13][7:0];
        item_pre_stored <= fields[14][0];
        item_pre_half <= fields[15][0];
        item_post_close <= fields[16][0];
        item_post_coast <= fields[17][0];
        item_packet <= fields[18][0];
        // the next expected tone that ingress sends with each item
        successor = {1'b0, fields[2][10:0]} + 12'd1;
        next_expected = (fields[16][0] || successor == tone_count) ? 11'd0 : successor[10:0];
        item_next <= next_expected;
        write_valid <= fields[19][0];
        write_tone <= fields[20][10:0];
        write_bank <= eq_bank_pkg::weight_bank(fields[20][10:0], bank_permuted);
        write_word <= fields[21];
        // the stimulus gives the lanes' bank in the low bits, so that a run that keeps the
        // lanes on one bank does so under either mapping; with +lanes_ahead each request
        // is known a cycle before it is made
        if (lanes_ahead) begin
          lane_coming_valid <= fields[22][0];
          lane_coming_tone <= {fields[23][10:3], fields[23][2:0] ^ eq_bank_pkg::group_offset(fields[23][10:3], bank_permuted)};
          lane_request_valid <= lane_coming_valid;
          lane_request_tone <= lane_coming_tone;
        end else begin
          lane_request_valid <= fields[22][0];
          lane_request_tone <= {fields[23][10:3], fields[23][2:0] ^ eq_bank_pkg::group_offset(fields[23][10:3], bank_permuted)};
        end
        item_trained <= fields[24][0];
      end else begin
        $fclose(results);
        $finish;
      end
    end
  end

endmodule
