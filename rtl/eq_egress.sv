// Output FIFO with credits, and the east port register with its skid register.
// The readout takes a credit for every beat it starts, so the FIFO can never overflow
// and the lanes never stall in flight. Only the output register's load enable and the
// skid register see the raw out_ready, and the FIFO side works from registered state.
module eq_egress #(
  parameter int DEPTH = 16
) (
  input  logic        clk,
  input  logic        fifo_clk,
  input  logic        rst,

  input  logic        beat_valid,
  input  logic [89:0] beat_data,
  input  logic        credit_take,
  output logic        credit_available,
  output logic        busy,

  output logic        out_valid,
  input  logic        out_ready,
  output logic [89:0] out_data
);

  localparam int POINTER_BITS = $clog2(DEPTH);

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
  logic [POINTER_BITS:0]   credits;

  logic        fifo_empty;
  logic        offer_valid;
  logic [89:0] offer_data;
  logic        take;
  logic        pop;
  logic        push;

  assign fifo_empty = count == '0;
  assign offer_valid = !fifo_empty || beat_valid;
  assign offer_data = fifo_empty ? beat_data : fifo_data[head];
  assign take = offer_valid && accept;
  assign pop = take && !fifo_empty;
  assign push = beat_valid && !(take && fifo_empty);

  always_ff @(posedge fifo_clk) begin
    if (push) begin
      fifo_data[tail] <= beat_data;
    end
  end

  always_ff @(posedge fifo_clk) begin
    if (rst) begin
      head <= '0;
      tail <= '0;
      count <= '0;
      credits <= (POINTER_BITS + 1)'(DEPTH);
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
      if (take && !credit_take) begin
        credits <= credits + 1'b1;
      end else if (credit_take && !take) begin
        credits <= credits - 1'b1;
      end
    end
  end

  assign credit_available = credits != '0;

  // The FIFO clock runs only when a beat moves or a credit is taken.
  assign busy = beat_valid || credit_take || (!fifo_empty && accept);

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
