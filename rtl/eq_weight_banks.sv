// Weight store of eight single-port banks, tone t in bank t mod 8 at address t >> 3.
// Each bank serves, in this order, the weight unit's write, an urgent prefetch, the
// lanes and an ordinary prefetch. Inputs are registered beside the macros and every
// read lands in a per-bank register the cycle after it, so read data is available
// three cycles after the request.
module eq_weight_banks (
  input  logic              clk,
  input  logic              rst,

  input  logic              write_valid,
  input  logic [10:0]       write_tone,
  input  logic [127:0]      write_word,

  input  logic              fetch_valid,
  input  logic              fetch_urgent,
  input  logic [10:0]       fetch_tone,
  output logic              fetch_grant,
  output logic [7:0][127:0] fetch_word,

  input  logic              lane_valid,
  input  logic [10:0]       lane_tone,
  output logic              lane_grant,
  output logic [127:0]      lane_word
);

  // Writes wait a cycle here, so the prefetch knows each cycle's write a cycle ahead.
  logic         write_pending;
  logic [10:0]  write_pending_tone;
  logic [127:0] write_pending_word;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pending <= 1'b0;
    end else begin
      write_pending <= write_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (write_valid) begin
      write_pending_tone <= write_tone;
      write_pending_word <= write_word;
    end
  end

  // Arbitration
  logic [7:0] select_write;
  logic [7:0] select_urgent;
  logic [7:0] select_lane;
  logic [7:0] select_fetch;

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      select_write[b] = write_pending && write_pending_tone[2:0] == 3'(b);
      select_urgent[b] = fetch_valid && fetch_urgent && fetch_tone[2:0] == 3'(b) && !select_write[b];
      select_lane[b] = lane_valid && lane_tone[2:0] == 3'(b) && !select_write[b] && !select_urgent[b];
      select_fetch[b] = fetch_valid && fetch_tone[2:0] == 3'(b) && !select_write[b]
                        && (fetch_urgent || !select_lane[b]);
    end
  end

  assign fetch_grant = |select_fetch;
  assign lane_grant = |select_lane;

  // Macro input registers
  logic [7:0]      bank_ce;
  logic [7:0]      bank_we;
  logic [7:0][7:0] bank_addr;
  logic [127:0]    bank_wdata;
  logic [7:0]      fetch_read;
  logic [7:0]      lane_read;

  always_ff @(posedge clk) begin
    if (rst) begin
      bank_ce <= '0;
      bank_we <= '0;
      fetch_read <= '0;
      lane_read <= '0;
    end else begin
      bank_ce <= select_write | select_fetch | select_lane;
      bank_we <= select_write;
      fetch_read <= select_fetch;
      lane_read <= select_lane;
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 8; b++) begin
      if (select_write[b]) begin
        bank_addr[b] <= write_pending_tone[10:3];
      end else if (select_fetch[b]) begin
        bank_addr[b] <= fetch_tone[10:3];
      end else if (select_lane[b]) begin
        bank_addr[b] <= lane_tone[10:3];
      end
    end
    if (write_pending) begin
      bank_wdata <= write_pending_word;
    end
  end

  // Macros
  logic [7:0][127:0] bank_rdata;

  for (genvar b = 0; b < 8; b++) begin : g_bank
    eq_sram_256x128 u_sram (
      .clk  (clk),
      .ce   (bank_ce[b]),
      .we   (bank_we[b]),
      .addr (bank_addr[b]),
      .wdata(bank_wdata),
      .rdata(bank_rdata[b])
    );
  end

  // Capture registers, loaded only in the cycle after a read
  logic [7:0]        fetch_done;
  logic [7:0]        lane_done;
  logic [7:0][127:0] lane_capture;

  always_ff @(posedge clk) begin
    if (rst) begin
      fetch_done <= '0;
      lane_done <= '0;
    end else begin
      fetch_done <= fetch_read;
      lane_done <= lane_read;
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 8; b++) begin
      if (fetch_done[b]) begin
        fetch_word[b] <= bank_rdata[b];
      end
      if (lane_done[b]) begin
        lane_capture[b] <= bank_rdata[b];
      end
    end
  end

  // Lane read merge
  logic [2:0] lane_bank_1;
  logic [2:0] lane_bank_2;
  logic [2:0] lane_bank_3;

  always_ff @(posedge clk) begin
    lane_bank_1 <= lane_tone[2:0];
    lane_bank_2 <= lane_bank_1;
    lane_bank_3 <= lane_bank_2;
  end

  assign lane_word = lane_capture[lane_bank_3];

endmodule
