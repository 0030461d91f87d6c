// Output FIFO, and the east port register with its skid register.
// Beats from the lanes land in a register here and meet their reliability word from the
// erasure marker next door. The readout counts credits and every beat that moves to the
// output returns one, so the FIFO never overflows. Only the output register's load
// enable and the skid register see the raw out_ready.
module eq_egress #(
  parameter int DEPTH = 16
) (
  input  logic        clk,
  input  logic        fifo_clk,
  input  logic        rst,

  input  logic        beat_valid,
  input  logic [63:0] beat_points,
  input  logic [9:0]  beat_marks,
  input  logic [15:0] erasure_word,
  output logic        credit_return,
  output logic        busy,

  output logic        out_valid,
  input  logic        out_ready,
  output logic [89:0] out_data
);

  localparam int POINTER_BITS = $clog2(DEPTH);

  // Landing registers
  logic        arrival_valid;
  logic [63:0] arrival_points;
  logic [9:0]  arrival_marks;

  always_ff @(posedge clk) begin
    if (rst) begin
      arrival_valid <= 1'b0;
    end else begin
      arrival_valid <= beat_valid;
    end
  end

  always_ff @(posedge clk) begin
    arrival_points <= beat_points;
    arrival_marks <= beat_marks;
  end

  // Untrained and wrong-length symbols leave with reliability 0 and both weak flags.
  logic        forced;
  logic [89:0] arrival_beat;

  assign forced = arrival_marks[6] || arrival_marks[5];
  assign arrival_beat = {arrival_points, forced ? 16'h0101 : erasure_word, arrival_marks};

  // Skid register
  logic        skid_valid;
  logic [89:0] skid_data;
  logic        accept;

  assign accept = !skid_valid;

  // FIFO
  logic [DEPTH-1:0][89:0]  fifo_data;
  logic [POINTER_BITS-1:0] head;
  logic [POINTER_BITS-1:0] tail;
  logic [POINTER_BITS:0]   count;

  logic        fifo_empty;
  logic        offer_valid;
  logic [89:0] offer_data;
  logic        take;
  logic        pop;
  logic        push;

  assign fifo_empty = count == '0;
  assign offer_valid = !fifo_empty || arrival_valid;
  assign offer_data = fifo_empty ? arrival_beat : fifo_data[head];
  assign take = offer_valid && accept;
  assign pop = take && !fifo_empty;
  assign push = arrival_valid && !(take && fifo_empty);

  always_ff @(posedge fifo_clk) begin
    if (push) begin
      fifo_data[tail] <= arrival_beat;
    end
  end

  always_ff @(posedge fifo_clk) begin
    if (rst) begin
      head <= '0;
      tail <= '0;
      count <= '0;
    end else begin
      if (push) begin
        tail <= tail + 1'b1;
      end
      if (pop) begin
        head <= head + 1'b1;
      end
      if (push && !pop) begin
        count <= count + 1'b1;
      end else if (pop && !push) begin
        count <= count - 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      credit_return <= 1'b0;
    end else begin
      credit_return <= take;
    end
  end

  // Checks, from the first reset on
  logic reset_seen;

  always_ff @(posedge clk) begin
    if (rst) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge fifo_clk) begin
    if (reset_seen && !rst) begin
      assert (!(push && !pop && count == (POINTER_BITS + 1)'(DEPTH)));
    end
  end

  // The FIFO clock runs only when a beat moves.
  assign busy = arrival_valid || (!fifo_empty && accept);

  // Output and skid registers on the raw out_ready
  logic load_output;

  assign load_output = !out_valid || out_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (load_output) begin
      out_valid <= skid_valid || take;
      skid_valid <= 1'b0;
    end else if (take) begin
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (load_output) begin
      out_data <= skid_valid ? skid_data : offer_data;
    end
    if (!load_output && take) begin
      skid_data <= offer_data;
    end
  end

endmodule
