// Reset synchronizer
//
// The port clears the first stage at once, and the output follows it on the next edge of the
// clock; the release passes both stages. The output therefore changes only on an edge, so all
// logic behind it, including logic that the reset does not clear, sees the assertion on the same
// edge. In test mode the port drives the output directly, so that a tester controls the reset.
// The bypass is built from instantiated cells, so that synthesis keeps it apart from the logic
// after it: with test_mode low, the term that carries the port is a constant one on a net of its
// own, and the port then reaches only the first synchronizer stage.

module ipr_rst_sync (
  input  wire clk,
  input  wire rst_n,
  input  wire test_mode,
  output wire rst_n_out
);

  reg stage1;
  reg stage2;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      stage1 <= 1'b0;
    else
      stage1 <= 1'b1;
  end

  always @(posedge clk)
    stage2 <= stage1;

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
