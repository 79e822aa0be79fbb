// Behavioral models of the few ASAP7 cells that the RTL instantiates, for
// the project's own simulations only. Written from the Liberty functions.

// Integrated clock gate (latch_posedge_precontrol): the latch is
// transparent while CLK is low and captures ENA | SE; GCLK = CLK & latch.
module ICGx1_ASAP7_75t_R (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);

  logic en_lat;

  always_latch begin
    if (!CLK) begin
      en_lat = ENA | SE;
    end
  end

  assign GCLK = CLK & en_lat;

endmodule

// Y = (A1 & A2) | (B1 & B2)
module AO22x2_ASAP7_75t_R (
  output logic Y,
  input  logic A1,
  input  logic A2,
  input  logic B1,
  input  logic B2
);

  assign Y = (A1 & A2) | (B1 & B2);

endmodule

// Y = ~A
module INVx2_ASAP7_75t_R (
  output logic Y,
  input  logic A
);

  assign Y = ~A;

endmodule
