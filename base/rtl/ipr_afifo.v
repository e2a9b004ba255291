// Input FIFO

module ipr_afifo (
  input  wire         clk_prs,
  input  wire         prs_rst,
  input  wire         prs_core_rst,
  input  wire         prs_valid,
  output wire         prs_ready,
  input  wire [127:0] prs_data,
  input  wire         clk_core,
  input  wire         core_rst,
  output wire         rd_valid,
  input  wire         rd_ready,
  output wire [127:0] rd_data,
  output wire         rd_busy,
  input  wire         scan_en
);

  // convert pointers to and from Gray code
  function [4:0] to_gray;
    input [4:0] value;
    to_gray = value ^ {1'b0, value[4:1]};
  endfunction

  function [4:0] from_gray;
    input [4:0] value;
    integer k;
    begin
      from_gray[4] = value[4];
      for (k = 3; k >= 0; k = k - 1)
        from_gray[k] = from_gray[k+1] ^ value[k];
    end
  endfunction

  // accept beats on clk_prs

  wire wr_rst = prs_rst | prs_core_rst;

  reg        ready_q;
  reg  [4:0] wr_ptr;
  reg  [4:0] wr_gray;
  reg  [7:0] remaining;
  reg        discard;
  wire [4:0] rd_gray_sync;
  reg  [4:0] rd_gray;

  wire accept = prs_valid & ready_q;
  wire header = (remaining == 8'd0);
  wire write  = accept & (header | ~discard);

  // Track packet framing on every transfer at the port. Its gate opens for the
  // parser reset only, because the framing must survive a core reset.
  wire frame_gclk;

  ipr_cg u_cg_frame (
    .clk     (clk_prs),
    .en      (accept | prs_rst),
    .test_en (scan_en),
    .gclk    (frame_gclk)
  );

  always @(posedge frame_gclk) begin
    if (prs_rst)
      remaining <= 8'd0;
    else if (header)
      remaining <= prs_data[15:8];
    else
      remaining <= remaining - 8'd1;
  end

  // Drop the rest of the packet in transit after a core reset alone, because
  // the FIFO contents are lost while the parser goes on with that packet.
  always @(posedge clk_prs) begin
    if (prs_rst)
      discard <= 1'b0;
    else if (prs_core_rst)
      discard <= 1'b1;
    else if (header)
      discard <= 1'b0;
  end

  // advance the write pointer
  wire [4:0] wr_ptr_inc = wr_ptr + 5'd1;
  wire       wr_gclk;

  ipr_cg u_cg_wr (
    .clk     (clk_prs),
    .en      (write | wr_rst),
    .test_en (scan_en),
    .gclk    (wr_gclk)
  );

  always @(posedge wr_gclk) begin
    if (wr_rst) begin
      wr_ptr  <= 5'd0;
      wr_gray <= 5'd0;
    end else begin
      wr_ptr  <= wr_ptr_inc;
      wr_gray <= to_gray(wr_ptr_inc);
    end
  end

  // bring the read pointer over
  ipr_sync #(.WIDTH(5)) u_sync_rd (
    .clk (clk_prs),
    .rst (wr_rst),
    .d   (rd_gray),
    .q   (rd_gray_sync)
  );

  // compute ready for the next cycle from the fill level after this write
  wire [4:0] used = wr_ptr - from_gray(rd_gray_sync);
  wire       room = ~used[4] & ~(&used[3:0] & write);

  always @(posedge clk_prs) begin
    if (wr_rst)
      ready_q <= 1'b0;
    else
      ready_q <= room;
  end

  assign prs_ready = ready_q;

  // store entries, each behind its own gate
  wire [16*128-1:0] words;

  genvar i;
  generate
    for (i = 0; i < 16; i = i + 1) begin : g_entry
      wire        gclk;
      reg [127:0] word;

      ipr_cg u_cg (
        .clk     (clk_prs),
        .en      ((write & (wr_ptr[3:0] == i)) | wr_rst),
        .test_en (scan_en),
        .gclk    (gclk)
      );

      always @(posedge gclk)
        word <= prs_data;

      assign words[i*128 +: 128] = word;
    end
  endgenerate

  // deliver beats on clk_core

  reg  [4:0]   rd_ptr;
  reg          out_valid;
  reg  [127:0] out_data;
  wire [4:0]   wr_gray_sync;

  ipr_sync #(.WIDTH(5)) u_sync_wr (
    .clk (clk_core),
    .rst (core_rst),
    .d   (wr_gray),
    .q   (wr_gray_sync)
  );

  wire filled = (wr_gray_sync != rd_gray);
  wire load   = filled & (~out_valid | rd_ready);

  // advance the read pointer
  wire [4:0] rd_ptr_inc = rd_ptr + 5'd1;
  wire       rd_gclk;

  ipr_cg u_cg_rd (
    .clk     (clk_core),
    .en      (load | core_rst),
    .test_en (scan_en),
    .gclk    (rd_gclk)
  );

  always @(posedge rd_gclk) begin
    if (core_rst) begin
      rd_ptr  <= 5'd0;
      rd_gray <= 5'd0;
    end else begin
      rd_ptr  <= rd_ptr_inc;
      rd_gray <= to_gray(rd_ptr_inc);
    end
  end

  always @(posedge clk_core) begin
    if (core_rst)
      out_valid <= 1'b0;
    else if (load)
      out_valid <= 1'b1;
    else if (rd_ready)
      out_valid <= 1'b0;
  end

  // register the head entry
  wire out_gclk;

  ipr_cg u_cg_out (
    .clk     (clk_core),
    .en      (load | core_rst),
    .test_en (scan_en),
    .gclk    (out_gclk)
  );

  always @(posedge out_gclk)
    out_data <= words[rd_ptr[3:0]*128 +: 128];

  assign rd_valid = out_valid;
  assign rd_data  = out_data;
  assign rd_busy  = out_valid | filled;

endmodule
