// Sequencer and store branch lead

module wake_lead (
  input  wire         clk_core,
  input  wire         rst_core_n,
  input  wire         clk_prs,
  input  wire         rst_prs_n,
  input  wire         prs_valid,
  input  wire [127:0] prs_data,
  input  wire         dbk_ready,
  input  wire         scan_en,
  input  wire         test_mode,
  input  wire [15:0]  scan_in
);

  wire        prs_ready;
  wire        dbk_valid;
  wire [63:0] dbk_data;
  wire [15:0] scan_out;

  ipr dut (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .clk_prs    (clk_prs),
    .rst_prs_n  (rst_prs_n),
    .prs_valid  (prs_valid),
    .prs_ready  (prs_ready),
    .prs_data   (prs_data),
    .dbk_valid  (dbk_valid),
    .dbk_ready  (dbk_ready),
    .dbk_data   (dbk_data),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // hold the inputs to the specification's rules
  wire started;

  formal_env u_env (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .rst_prs_n  (rst_prs_n),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .started    (started)
  );

  // The input FIFO, the packet decoder and the sequencer are kept, so that every beat,
  // command and tail start is one that the stream can make. The other units are cut out and
  // their outputs are free, which only adds behavior: the transform may take a coefficient
  // beat in any cycle, and the rest reach the sequencer as stalls and done flags. Their busy
  // flags only hold branches open, and neither property rests on them.
  wire transfer = dut.cmd_valid & dut.cmd_ready;

  // sample the cycle before each core edge
  reg transfer_q  = 1'b0;
  reg tail_q      = 1'b0;
  reg seq_open_q  = 1'b0;
  reg seq_open_qq = 1'b0;
  reg nbr_open_q  = 1'b0;
  reg nbr_open_qq = 1'b0;

  always @(posedge clk_core) begin
    transfer_q  <= transfer;
    tail_q      <= dut.tail_start;
    seq_open_q  <= dut.u_branch_seq.open_q;
    seq_open_qq <= seq_open_q;
    nbr_open_q  <= dut.u_branch_nbr.open_q;
    nbr_open_qq <= nbr_open_q;
  end

  // A command transfers on the core edge that samples it, and a tail read starts on the
  // edge that loads the stores' tail count from tail_start. Check that the branch passed
  // that edge and the one before, so its enable flop was 1 in both cycles before the edge.
  always @(*) begin
    if (started) begin
      if (transfer_q)
        assert (seq_open_q & seq_open_qq);
      if (tail_q)
        assert (nbr_open_q & nbr_open_qq);
    end
  end

  // reach a transfer and a tail read
  always @(*) begin
    cover (started & transfer_q);
    cover (started & tail_q & ~dut.core_rst);
  end

endmodule
