// Models of the kit cells that the RTL instantiates, for the mutant proofs

// Clock gate: a latch that is open while CLK is low, then an AND
module ICGx2_ASAP7_75t_SL (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic enabled;

  always_latch begin
    if (!CLK) begin
      enabled = ENA || SE;
    end
  end

  assign GCLK = CLK & enabled;

endmodule

module INVx2_ASAP7_75t_SL (
  input  logic A,
  output logic Y
);

  assign Y = ~A;

endmodule

module BUFx12f_ASAP7_75t_SL (
  input  logic A,
  output logic Y
);

  assign Y = A;

endmodule

module AO22x2_ASAP7_75t_SL (
  input  logic A1,
  input  logic A2,
  input  logic B1,
  input  logic B2,
  output logic Y
);

  assign Y = (A1 & A2) | (B1 & B2);

endmodule

// The SRAMs are never inside a proof scope.
(* blackbox *)
module fakeram_256x128 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [7:0]   addr_in,
  input  logic [127:0] wd_in,
  input  logic [127:0] w_mask_in,
  output logic [127:0] rd_out
);
endmodule

(* blackbox *)
module fakeram_256x64 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [7:0]  addr_in,
  input  logic [63:0] wd_in,
  input  logic [63:0] w_mask_in,
  output logic [63:0] rd_out
);
endmodule
