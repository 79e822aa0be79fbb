// ASAP7 cell models for simulation

// Integrated clock gate
// As in the Liberty function, the latch is transparent while CLK is low and
// captures ENA | SE.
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

// AND-OR gate
module AO22x2_ASAP7_75t_R (
  output logic Y,
  input  logic A1,
  input  logic A2,
  input  logic B1,
  input  logic B2
);

  assign Y = (A1 & A2) | (B1 & B2);

endmodule

// Inverter
module INVx2_ASAP7_75t_R (
  output logic Y,
  input  logic A
);

  assign Y = ~A;

endmodule
