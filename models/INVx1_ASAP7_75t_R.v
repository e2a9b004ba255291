// Inverter cell simulation model, for the reset synchronizer's test bypass

module INVx1_ASAP7_75t_R (
  output wire Y,
  input  wire A
);

  assign Y = ~A;

endmodule
