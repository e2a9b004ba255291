// Inverse transform

module ipr_itx #(
  parameter LANES = 2
) (
  input  wire                clk,
  input  wire                rst,
  input  wire                drop_partial,
  input  wire                scan_en,
  input  wire                coef_valid,
  output wire                coef_ready,
  input  wire [127:0]        coef_data,
  input  wire                coef_first,
  input  wire                coef_last,
  input  wire [2:0]          coef_log2n,
  input  wire [1:0]          coef_htype,
  input  wire [1:0]          coef_vtype,
  output wire                res_valid,
  input  wire                res_ready,
  output wire [LANES*16-1:0] res_data,
  output wire [4:0]          res_level,
  output wire                busy
);

  // run the column pass
  wire [7:0]  claim;
  wire [7:0]  drop_release;
  wire        wr_valid;
  wire [1:0]  wr_macro;
  wire [6:0]  wr_addr;
  wire [63:0] wr_data;
  wire        done_valid;
  wire [9:0]  done_desc;
  reg  [7:0]  half_busy;
  wire        col_busy;

  ipr_itx_col #(.LANES(LANES)) u_col (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .drop_partial (drop_partial),
    .coef_valid   (coef_valid),
    .coef_ready   (coef_ready),
    .coef_data    (coef_data),
    .coef_first   (coef_first),
    .coef_last    (coef_last),
    .coef_log2n   (coef_log2n),
    .coef_htype   (coef_htype),
    .coef_vtype   (coef_vtype),
    .half_busy    (half_busy),
    .claim        (claim),
    .drop_release (drop_release),
    .wr_valid     (wr_valid),
    .wr_macro     (wr_macro),
    .wr_addr      (wr_addr),
    .wr_data      (wr_data),
    .done_valid   (done_valid),
    .done_desc    (done_desc),
    .busy         (col_busy)
  );

  // run the row pass
  wire        rd_valid;
  wire [1:0]  rd_macro;
  wire [6:0]  rd_addr;
  wire        rd_grant;
  wire [63:0] rd_data;
  wire [7:0]  release_halves;
  wire        row_busy;

  ipr_itx_row #(.LANES(LANES)) u_row (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .done_valid     (done_valid),
    .done_desc      (done_desc),
    .rd_valid       (rd_valid),
    .rd_macro       (rd_macro),
    .rd_addr        (rd_addr),
    .rd_grant       (rd_grant),
    .rd_data        (rd_data),
    .release_halves (release_halves),
    .res_valid      (res_valid),
    .res_ready      (res_ready),
    .res_data       (res_data),
    .res_level      (res_level),
    .busy           (row_busy)
  );

  assign busy = col_busy | row_busy;

  // mark the halves in use
  always @(posedge clk) begin
    if (rst)
      half_busy <= 8'd0;
    else
      half_busy <= (half_busy | claim) & ~(release_halves | drop_release);
  end

  // A column-pass write wins its macro, and the read waits a cycle.
  assign rd_grant = rd_valid & ~(wr_valid & (wr_macro == rd_macro));

  reg [1:0] rd_macro_q;

  always @(posedge clk) begin
    if (rd_grant)
      rd_macro_q <= rd_macro;
  end

  // drive the transpose macros
  wire [63:0] tp_rdata [0:3];

  wire wr_hit0 = wr_valid & (wr_macro == 2'd0);
  wire rd_hit0 = rd_grant & (rd_macro == 2'd0);

  ipr_sram_128x64 u_tp0 (
    .clk   (clk),
    .ce    (wr_hit0 | rd_hit0),
    .we    (wr_hit0),
    .addr  (wr_hit0 ? wr_addr : rd_addr),
    .wdata (wr_data),
    .rdata (tp_rdata[0])
  );

  wire wr_hit1 = wr_valid & (wr_macro == 2'd1);
  wire rd_hit1 = rd_grant & (rd_macro == 2'd1);

  ipr_sram_128x64 u_tp1 (
    .clk   (clk),
    .ce    (wr_hit1 | rd_hit1),
    .we    (wr_hit1),
    .addr  (wr_hit1 ? wr_addr : rd_addr),
    .wdata (wr_data),
    .rdata (tp_rdata[1])
  );

  wire wr_hit2 = wr_valid & (wr_macro == 2'd2);
  wire rd_hit2 = rd_grant & (rd_macro == 2'd2);

  ipr_sram_128x64 u_tp2 (
    .clk   (clk),
    .ce    (wr_hit2 | rd_hit2),
    .we    (wr_hit2),
    .addr  (wr_hit2 ? wr_addr : rd_addr),
    .wdata (wr_data),
    .rdata (tp_rdata[2])
  );

  wire wr_hit3 = wr_valid & (wr_macro == 2'd3);
  wire rd_hit3 = rd_grant & (rd_macro == 2'd3);

  ipr_sram_128x64 u_tp3 (
    .clk   (clk),
    .ce    (wr_hit3 | rd_hit3),
    .we    (wr_hit3),
    .addr  (wr_hit3 ? wr_addr : rd_addr),
    .wdata (wr_data),
    .rdata (tp_rdata[3])
  );

  assign rd_data = tp_rdata[rd_macro_q];

endmodule
