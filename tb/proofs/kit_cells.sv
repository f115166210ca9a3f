// Formal models of the kit cells that the RTL instantiates
module AO22x2_ASAP7_75t_L (
  input  logic A1,
  input  logic A2,
  input  logic B1,
  input  logic B2,
  output logic Y
);
  assign Y = (A1 & A2) | (B1 & B2);
endmodule

// Latch open while CLK is low, as in the kit's ICG
module ICGx1_ASAP7_75t_L (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);
  logic enable_latch;

  always_latch begin
    if (!CLK) begin
      enable_latch = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latch;
endmodule

// Reset wins over set, as in the kit's model
module DFFASRHQNx1_ASAP7_75t_L (
  input  logic CLK,
  input  logic D,
  input  logic SETN,
  input  logic RESETN,
  output logic QN
);
  logic state;
  logic load_n;

  assign load_n = SETN & RESETN;

  always_ff @(posedge CLK or negedge load_n) begin
    if (!load_n) begin
      state <= RESETN;
    end else begin
      state <= D;
    end
  end

  assign QN = ~state;
endmodule
