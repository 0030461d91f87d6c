// Weight store of eight single-port banks, tone t at address t >> 3 of the bank that
// eq_bank_pkg gives it. Each bank serves, in this order, the weight unit's write, an urgent
// prefetch, the lanes and an ordinary prefetch, and the requesters work out the same
// outcome from registered copies, so no grant goes back. Reads land in a capture register
// beside the macro, and their merge leaves the array for a register beside the consumer.
module eq_weight_banks (
  input  logic              clk,
  input  logic              rst,

  input  logic              write_valid,
  input  logic [7:0]        write_address,
  input  logic [2:0]        write_bank,
  input  logic [127:0]      write_word,

  input  logic [7:0]        fetch_select,
  input  logic              fetch_urgent,
  input  logic [7:0]        fetch_address,
  output logic [127:0]      fetch_word,

  input  logic [7:0]        lane_select,
  input  logic [7:0]        lane_address,
  output logic [111:0]      lane_word
);

  // Writes land here a cycle after the weight unit, which tells the requesters each
  // cycle's write a cycle ahead.
  logic         write_pending;
  logic [7:0]   write_pending_address;
  logic [2:0]   write_pending_bank;
  logic [127:0] write_pending_word;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pending <= 1'b0;
    end else begin
      write_pending <= write_valid;
    end
  end

  always_ff @(posedge clk) begin
    write_pending_address <= write_address;
    write_pending_bank <= write_bank;
    write_pending_word <= write_word;
  end

  // Priority
  logic [7:0] select_write;
  logic [7:0] select_urgent;
  logic [7:0] select_lane;
  logic [7:0] select_fetch;

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      select_write[b] = write_pending && write_pending_bank == 3'(b);
      select_urgent[b] = fetch_select[b] && fetch_urgent && !select_write[b];
      select_lane[b] = lane_select[b] && !select_write[b] && !select_urgent[b];
      select_fetch[b] = fetch_select[b] && !select_write[b] && (fetch_urgent || !lane_select[b]);
    end
  end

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
        bank_addr[b] <= write_pending_address;
      end else if (select_fetch[b]) begin
        bank_addr[b] <= fetch_address;
      end else if (select_lane[b]) begin
        bank_addr[b] <= lane_address;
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

  // Capture registers, loaded only in the cycle after a read, with the reader beside them
  logic [7:0]        fetch_done;
  logic [7:0]        lane_done;
  logic [7:0]        fetch_hit;
  logic [7:0]        lane_hit;
  logic [7:0][127:0] capture;

  always_ff @(posedge clk) begin
    if (rst) begin
      fetch_done <= '0;
      lane_done <= '0;
      fetch_hit <= '0;
      lane_hit <= '0;
    end else begin
      fetch_done <= fetch_read;
      lane_done <= lane_read;
      fetch_hit <= fetch_done;
      lane_hit <= lane_done;
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 8; b++) begin
      if (fetch_done[b] || lane_done[b]) begin
        capture[b] <= bank_rdata[b];
      end
    end
  end

  // Read merges
  always_comb begin
    fetch_word = '0;
    lane_word = '0;
    for (int b = 0; b < 8; b++) begin
      fetch_word = fetch_word | (capture[b] & {128{fetch_hit[b]}});
      lane_word = lane_word | (capture[b][111:0] & {112{lane_hit[b]}});
    end
  end

endmodule
