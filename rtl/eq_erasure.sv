// Erasure marker: per-tone reliability and weak flags of both streams, in tone order.
// We take each stored data tone's SNR figures as it leaves the prefetch, subtract the
// symbol's blanking loss and pack four tones into a word of the half's two 256x64
// macros (macro (t >> 2) mod 2, address t >> 3). The readout reads them back in
// tone-mapper order, and forces untrained and wrong-length symbols itself.
module eq_erasure (
  input  logic            clk,
  input  logic            rst,

  input  logic            tone_valid,
  input  logic            tone_half,
  input  logic [10:0]     tone_index,
  input  logic [7:0]      tone_snr0,
  input  logic [7:0]      tone_snr1,
  input  logic            close_valid,
  input  logic [1:0][7:0] half_blank,
  input  logic [1:0][6:0] half_weak_limit,

  input  logic            read_valid,
  input  logic            read_half,
  input  logic [10:0]     read_tone,
  output logic [15:0]     read_data
);

  import eq_tables_pkg::loss;

  // Blanking loss
  logic        loss_valid;
  logic        loss_close;
  logic        loss_half;
  logic [10:0] loss_index;
  logic [7:0]  loss_snr0;
  logic [7:0]  loss_snr1;
  logic [7:0]  loss_value;

  always_ff @(posedge clk) begin
    if (rst) begin
      loss_valid <= 1'b0;
      loss_close <= 1'b0;
    end else begin
      loss_valid <= tone_valid;
      loss_close <= close_valid;
    end
  end

  always_ff @(posedge clk) begin
    loss_half <= tone_half;
    loss_index <= tone_index;
    loss_snr0 <= tone_snr0;
    loss_snr1 <= tone_snr1;
    loss_value <= loss(half_blank[tone_half]);
  end

  // Reliability and packing
  logic [6:0]  stream0_rel;
  logic [6:0]  stream1_rel;
  logic        stream0_weak;
  logic        stream1_weak;
  logic [15:0] tone_field;

  function automatic logic [6:0] reliability(input logic [7:0] snr, input logic [7:0] lost);
    reliability = (snr > lost) ? 7'((snr - lost) >> 1) : 7'd0;
  endfunction

  assign stream0_rel = reliability(loss_snr0, loss_value);
  assign stream1_rel = reliability(loss_snr1, loss_value);
  assign stream0_weak = stream0_rel < half_weak_limit[loss_half];
  assign stream1_weak = stream1_rel < half_weak_limit[loss_half];
  assign tone_field = {stream0_rel, stream0_weak, stream1_rel, stream1_weak};

  logic        pack_valid;
  logic        pack_half;
  logic [10:0] pack_tone;
  logic [63:0] pack_word;
  logic [63:0] merged_word;
  logic        write_now;
  logic        write_half;
  logic [10:0] write_tone;
  logic [63:0] write_word;

  // Each slot is written through a constant slice. A variable-offset slice on the left
  // comes out of Yosys as a part-select with a negative base, and Verilator reads that
  // at base 0.
  always_comb begin
    merged_word = pack_word;
    for (int slot = 0; slot < 4; slot++) begin
      if (loss_valid && loss_index[1:0] == 2'(slot)) begin
        merged_word[16 * slot +: 16] = tone_field;
      end
    end
  end

  // A word is written at its fourth tone, or at the close for a partial word.
  always_comb begin
    write_now = 1'b0;
    write_half = pack_half;
    write_tone = pack_tone;
    write_word = merged_word;
    if (loss_valid) begin
      write_now = loss_index[1:0] == 2'd3 || loss_close;
      write_half = loss_half;
      write_tone = loss_index;
    end else if (loss_close) begin
      write_now = pack_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pack_valid <= 1'b0;
    end else if (write_now) begin
      pack_valid <= 1'b0;
    end else if (loss_valid) begin
      pack_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (write_now) begin
      pack_word <= '0;
    end else if (loss_valid) begin
      pack_word <= merged_word;
      pack_half <= loss_half;
      pack_tone <= loss_index;
    end
  end

  // Macros, two a half
  logic [3:0][63:0]      capture;
  logic [63:0]           macro_wdata;

  always_ff @(posedge clk) begin
    if (write_now) begin
      macro_wdata <= write_word;
    end
  end

  for (genvar h = 0; h < 2; h++) begin : g_half
    for (genvar m = 0; m < 2; m++) begin : g_part
      logic        select_write;
      logic        select_read;
      logic        ce;
      logic        we;
      logic [7:0]  addr;
      logic        read_pending;
      logic        read_done;
      logic [63:0] rdata;

      assign select_write = write_now && write_half == 1'(h) && write_tone[2] == 1'(m);
      assign select_read = read_valid && read_half == 1'(h) && read_tone[2] == 1'(m);

      always_ff @(posedge clk) begin
        if (rst) begin
          ce <= 1'b0;
          we <= 1'b0;
          read_pending <= 1'b0;
          read_done <= 1'b0;
        end else begin
          ce <= select_write || select_read;
          we <= select_write;
          read_pending <= select_read && !select_write;
          read_done <= read_pending;
        end
      end

      always_ff @(posedge clk) begin
        if (select_write) begin
          addr <= write_tone[10:3];
        end else if (select_read) begin
          addr <= read_tone[10:3];
        end
      end

      eq_sram_256x64 u_sram (
        .clk  (clk),
        .ce   (ce),
        .we   (we),
        .addr (addr),
        .wdata(macro_wdata),
        .rdata(rdata)
      );

      always_ff @(posedge clk) begin
        if (read_done) begin
          capture[2 * h + m] <= rdata;
        end
      end
    end
  end

  // Read merge, three cycles after the request
  logic [2:0][3:0] read_select;
  logic [63:0]     read_word;

  always_ff @(posedge clk) begin
    read_select <= {read_select[1:0], {read_half, read_tone[2:0]}};
  end

  assign read_word = capture[read_select[2][3:2]];
  assign read_data = read_word[16 * read_select[2][1:0] +: 16];

endmodule
