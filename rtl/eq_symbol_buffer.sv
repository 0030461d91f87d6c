// Ping-pong symbol store: two halves of four banks, two tones to a word.
// Tone t of a half sits in bank (t >> 1) mod 4 at address t >> 3, the even tone in bits
// 47:0 and the odd one in bits 95:48. Ingress writes a half and reads the stored LTF1,
// the readout reads a closed half. A half never has two users, so the ports only merge.
// The readout sits across the die: its reads arrive decoded from its own registers, and
// the merged word leaves for its landing register three cycles later.
module eq_symbol_buffer (
  input  logic             clk,
  input  logic             rst,

  input  logic [1:0]       write_valid,
  input  logic [1:0][10:0] write_tone,
  input  logic [1:0][95:0] write_word,

  input  logic             train_read_valid,
  input  logic             train_read_half,
  input  logic [10:0]      train_read_tone,
  output logic [47:0]      train_read_data,

  input  logic [7:0]       lane_read_select,
  input  logic [7:0]       lane_read_address,
  input  logic             lane_read_odd,
  output logic [47:0]      lane_read_data
);

  logic [7:0][95:0] capture;
  logic [7:0]       lane_hit;

  // Checks, from the first reset on
  logic reset_seen;

  always_ff @(posedge clk) begin
    if (rst) begin
      reset_seen <= 1'b1;
    end
  end

  for (genvar h = 0; h < 2; h++) begin : g_half
    logic [95:0] wdata;

    always_ff @(posedge clk) begin
      if (write_valid[h]) begin
        wdata <= write_word[h];
      end
    end

    for (genvar b = 0; b < 4; b++) begin : g_bank
      logic        select_write;
      logic        select_train;
      logic        select_lane;
      logic        ce;
      logic        we;
      logic [7:0]  addr;
      logic        read_pending;
      logic        read_done;
      logic        lane_pending;
      logic        lane_done;
      logic [127:0] rdata;

      assign select_write = write_valid[h] && write_tone[h][2:1] == 2'(b);
      assign select_train = train_read_valid && train_read_half == 1'(h) && train_read_tone[2:1] == 2'(b);
      assign select_lane = lane_read_select[4 * h + b];

      always_ff @(posedge clk) begin
        if (rst) begin
          ce <= 1'b0;
          we <= 1'b0;
          read_pending <= 1'b0;
          read_done <= 1'b0;
          lane_pending <= 1'b0;
          lane_done <= 1'b0;
          lane_hit[4 * h + b] <= 1'b0;
        end else begin
          ce <= select_write || select_train || select_lane;
          we <= select_write;
          read_pending <= !select_write && (select_train || select_lane);
          read_done <= read_pending;
          lane_pending <= !select_write && !select_train && select_lane;
          lane_done <= lane_pending;
          lane_hit[4 * h + b] <= lane_done;
        end
      end

      always_ff @(posedge clk) begin
        if (select_write) begin
          addr <= write_tone[h][10:3];
        end else if (select_train) begin
          addr <= train_read_tone[10:3];
        end else if (select_lane) begin
          addr <= lane_read_address;
        end
      end

      eq_sram_256x128 u_sram (
        .clk  (clk),
        .ce   (ce),
        .we   (we),
        .addr (addr),
        .wdata({32'd0, wdata}),
        .rdata(rdata)
      );

      always_ff @(posedge clk) begin
        if (read_done) begin
          capture[4 * h + b] <= rdata[95:0];
        end
      end

      // A half serves one user at a time.
      always_ff @(posedge clk) begin
        if (reset_seen && !rst) begin
          assert (!(select_write && (select_train || select_lane)));
          assert (!(select_train && select_lane));
        end
      end
    end
  end

  // Read merges, three cycles after the request
  logic [2:0][3:0] train_select;
  logic [2:0]      lane_odd;

  always_ff @(posedge clk) begin
    train_select <= {train_select[1:0], {train_read_half, train_read_tone[2:0]}};
    lane_odd <= {lane_odd[1:0], lane_read_odd};
  end

  logic [95:0] train_word;
  logic [95:0] lane_word;

  always_comb begin
    lane_word = '0;
    for (int b = 0; b < 8; b++) begin
      lane_word = lane_word | (capture[b] & {96{lane_hit[b]}});
    end
  end

  assign train_word = capture[train_select[2][3:1]];
  assign train_read_data = train_select[2][0] ? train_word[95:48] : train_word[47:0];
  assign lane_read_data = lane_odd[2] ? lane_word[95:48] : lane_word[47:0];

endmodule
