// Reset synchronizer
//
// The reset is asserted and released on an edge of the clock, two edges after the port. Both
// clocks run during a reset, so the first stage has no asynchronous clear: an assertion between
// edges would otherwise reach the logic behind the output on different edges. In test mode the
// port drives the output directly, so that a tester controls the reset. The bypass is built
// from instantiated cells, so that synthesis keeps it apart from the logic after it: with
// test_mode low, the term that carries the port is a constant one on a net of its own, and
// the port then reaches only the first synchronizer stage.

module ipr_rst_sync (
  input  wire clk,
  input  wire rst_n,
  input  wire test_mode,
  output wire rst_n_out
);

  reg stage1;
  reg stage2;

  always @(posedge clk) begin
    stage1 <= rst_n;
    stage2 <= stage1;
  end

  // rst_n_out = (stage2 | test_mode) & (rst_n | ~test_mode)
  wire test_mode_n;
  wire sync_term;
  wire port_term;

  INVx1_ASAP7_75t_R u_bypass_inv (
    .A (test_mode),
    .Y (test_mode_n)
  );

  OR2x2_ASAP7_75t_R u_bypass_sync (
    .A (stage2),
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
