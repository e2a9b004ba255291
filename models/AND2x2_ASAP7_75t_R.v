// Two-input AND cell simulation model, for the reset synchronizer's test bypass

module AND2x2_ASAP7_75t_R (
  output wire Y,
  input  wire A,
  input  wire B
);

  assign Y = A & B;

endmodule
