// Erasure marker: per-tone reliability and weak flags of both streams, in tone order.
// We take each stored data tone's SNR figures as it leaves the prefetch, subtract the
// symbol's blanking loss and pack four tones into a word of the half's two 256x64
// macros (macro (t >> 2) mod 2, address t >> 3). The readout reads them back in
// tone-mapper order from across the die, and the word waits here until its beat
// arrives at the egress next door, READ_LATENCY cycles after the read. The egress
// forces untrained and wrong-length symbols itself.
module eq_erasure #(
  parameter int READ_LATENCY = 11
) (
  input  logic            clk,
  input  logic            rst,

  input  logic            tone_valid,
  input  logic            tone_stored,
  input  logic            tone_half,
  input  logic [10:0]     tone_index,
  input  logic [7:0]      tone_snr0,
  input  logic [7:0]      tone_snr1,
  input  logic            close_valid,
  input  logic            close_first,
  input  logic            close_stored,
  input  logic [1:0][7:0] half_blank,
  input  logic [1:0][6:0] half_weak_limit,

  input  logic [3:0]      read_select,
  input  logic [7:0]      read_address,
  input  logic [1:0]      read_slot,
  output logic [15:0]     read_data
);

  import eq_tables_pkg::loss;

  // Landing registers for the inputs from the center and the west
  logic            arrive_valid;
  logic            arrive_half;
  logic [10:0]     arrive_index;
  logic [7:0]      arrive_snr0;
  logic [7:0]      arrive_snr1;
  logic            arrive_close;
  logic            arrive_first;
  logic            arrive_tone_stored;
  logic            arrive_close_stored;
  logic [1:0][7:0] arrive_blank;
  logic [1:0][6:0] arrive_weak_limit;

  always_ff @(posedge clk) begin
    if (rst) begin
      arrive_valid <= 1'b0;
      arrive_close <= 1'b0;
    end else begin
      arrive_valid <= tone_valid;
      arrive_close <= close_valid;
    end
  end

  always_ff @(posedge clk) begin
    arrive_first <= close_first;
    arrive_tone_stored <= tone_stored;
    arrive_close_stored <= close_stored;
    arrive_half <= tone_half;
    arrive_index <= tone_index;
    arrive_snr0 <= tone_snr0;
    arrive_snr1 <= tone_snr1;
    arrive_blank <= half_blank;
    arrive_weak_limit <= half_weak_limit;
  end

  // Blanking loss
  logic        loss_valid;
  logic        loss_close;
  logic        loss_first;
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
      loss_valid <= arrive_valid && arrive_tone_stored;
      loss_close <= arrive_close && arrive_close_stored;
    end
  end

  always_ff @(posedge clk) begin
    loss_first <= arrive_first;
    loss_half <= arrive_half;
    loss_index <= arrive_index;
    loss_snr0 <= arrive_snr0;
    loss_snr1 <= arrive_snr1;
    loss_value <= loss(arrive_blank[arrive_half]);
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
  assign stream0_weak = stream0_rel < arrive_weak_limit[loss_half];
  assign stream1_weak = stream1_rel < arrive_weak_limit[loss_half];
  assign tone_field = {stream0_rel, stream0_weak, stream1_rel, stream1_weak};

  logic        pack_valid;
  logic        pack_half;
  logic [10:0] pack_tone;
  logic [63:0] pack_word;
  logic        split;
  logic [63:0] merged_word;
  logic        write_now;
  logic        write_half;
  logic [10:0] write_tone;
  logic [63:0] write_word;

  // A close by a start marker can come with the next symbol's first tone. The close
  // belongs to the partial word before it, and the tone starts a new one.
  assign split = loss_valid && loss_close && loss_first;

  // Each slot is written through a constant slice. A variable-offset slice on the left
  // comes out of Yosys as a part-select with a negative base, and Verilator reads that
  // at base 0.
  always_comb begin
    merged_word = split ? '0 : pack_word;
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
    if (split) begin
      write_now = pack_valid;
      write_word = pack_word;
    end else if (loss_valid) begin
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
    end else if (split) begin
      pack_valid <= 1'b1;
    end else if (write_now) begin
      pack_valid <= 1'b0;
    end else if (loss_valid) begin
      pack_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (split || (loss_valid && !write_now)) begin
      pack_word <= merged_word;
      pack_half <= loss_half;
      pack_tone <= loss_index;
    end else if (write_now) begin
      pack_word <= '0;
    end
  end

  // Macros, two a half
  logic [3:0][63:0]      capture;
  logic [3:0]            read_hit;
  logic [63:0]           macro_wdata;

  always_ff @(posedge clk) begin
    if (write_now) begin
      macro_wdata <= write_word;
    end
  end

  // Checks, from the first reset on
  logic reset_seen;

  always_ff @(posedge clk) begin
    if (rst) begin
      reset_seen <= 1'b1;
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
      assign select_read = read_select[2 * h + m];

      always_ff @(posedge clk) begin
        if (rst) begin
          ce <= 1'b0;
          we <= 1'b0;
          read_pending <= 1'b0;
          read_done <= 1'b0;
          read_hit[2 * h + m] <= 1'b0;
        end else begin
          ce <= select_write || select_read;
          we <= select_write;
          read_pending <= select_read && !select_write;
          read_done <= read_pending;
          read_hit[2 * h + m] <= read_done;
        end
      end

      always_ff @(posedge clk) begin
        if (select_write) begin
          addr <= write_tone[10:3];
        end else if (select_read) begin
          addr <= read_address;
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

      always_ff @(posedge clk) begin
        if (reset_seen && !rst) begin
          assert (!(select_write && select_read));
        end
      end
    end
  end

  // Read merge, three cycles after the request, then the wait for the beat
  localparam int WAIT = READ_LATENCY - 3;

  logic [2:0][1:0]     slot_pipe;
  logic [63:0]         read_word;
  logic [WAIT-1:0][15:0] wait_pipe;

  always_ff @(posedge clk) begin
    slot_pipe <= {slot_pipe[1:0], read_slot};
  end

  always_comb begin
    read_word = '0;
    for (int m = 0; m < 4; m++) begin
      read_word = read_word | (capture[m] & {64{read_hit[m]}});
    end
  end

  always_ff @(posedge clk) begin
    wait_pipe[0] <= read_word[16 * slot_pipe[2] +: 16];
    for (int stage = 1; stage < WAIT; stage++) begin
      wait_pipe[stage] <= wait_pipe[stage - 1];
    end
  end

  assign read_data = wait_pipe[WAIT-1];

endmodule
