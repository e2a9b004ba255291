// Reset synchronizer
//
// The reset is asserted at once and released after two edges of the clock. In test mode the
// port drives the output directly, so that a tester controls the reset. The bypass is built
// from instantiated cells, so that synthesis keeps it apart from the logic after it: with
// test_mode low, the term that carries the port is a constant one on a net of its own, and
// the port then reaches only the two synchronizer stages.

module ipr_rst_sync (
  input  wire clk,
  input  wire rst_n,
  input  wire test_mode,
  output wire rst_n_out
);

  reg [1:0] stage;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      stage <= 2'b00;
    else
      stage <= {stage[0], 1'b1};
  end

  // rst_n_out = (stage[1] | test_mode) & (rst_n | ~test_mode)
  wire test_mode_n;
  wire sync_term;
  wire port_term;

  INVx1_ASAP7_75t_R u_bypass_inv (
    .A (test_mode),
    .Y (test_mode_n)
  );

  OR2x2_ASAP7_75t_R u_bypass_sync (
    .A (stage[1]),
    .B (test_mode),
    .Y (sync_term)
  );

  OR2x2_ASAP7_75t_R u_bypass_port (
    .A (rst_n),
    .B (test_mode_n),
    .Y (port_term)
  );

  AND2x2_ASAP7_75t_R u_bypass_and (
    .A (sync_term),
    .B (port_term),
    .Y (rst_n_out)
  );

endmodule
