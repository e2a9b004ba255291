// Branch clock gate

module ipr_branch (
  input  wire clk,
  input  wire rst,
  input  wire wake,
  input  wire scan_en,
  output wire gclk
);

  // Keep the enable in one flop on the free clock, so that the gate's enable
  // path is a single wire from a flop placed beside it. The reset term holds
  // the branch open for the whole reset.
  reg open_q;

  always @(posedge clk)
    open_q <= wake | rst;

  ipr_cg u_cg (
    .clk     (clk),
    .en      (open_q),
    .test_en (scan_en),
    .gclk    (gclk)
  );

endmodule
