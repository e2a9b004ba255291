// Intra prediction and reconstruction unit

module ipr #(
  parameter LANES       = 2,
  parameter SCAN_CHAINS = 16
) (
  input  wire                   clk_core,
  input  wire                   rst_core_n,
  input  wire                   clk_prs,
  input  wire                   rst_prs_n,
  input  wire                   prs_valid,
  output wire                   prs_ready,
  input  wire [127:0]           prs_data,
  output wire                   dbk_valid,
  input  wire                   dbk_ready,
  output wire [63:0]            dbk_data,
  input  wire                   scan_en,
  input  wire                   test_mode,
  input  wire [SCAN_CHAINS-1:0] scan_in,
  output wire [SCAN_CHAINS-1:0] scan_out
);

  // reset synchronizers
  wire core_rst_n_sync;
  wire core_prs_rst_n_sync;
  wire prs_rst_n_sync;
  wire prs_core_rst_n_sync;

  ipr_rst_sync u_rst_core (
    .clk       (clk_core),
    .rst_n     (rst_core_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n_sync)
  );

  ipr_rst_sync u_rst_core_prs (
    .clk       (clk_core),
    .rst_n     (rst_prs_n),
    .test_mode (test_mode),
    .rst_n_out (core_prs_rst_n_sync)
  );

  ipr_rst_sync u_rst_prs (
    .clk       (clk_prs),
    .rst_n     (rst_prs_n),
    .test_mode (test_mode),
    .rst_n_out (prs_rst_n_sync)
  );

  ipr_rst_sync u_rst_prs_core (
    .clk       (clk_prs),
    .rst_n     (rst_core_n),
    .test_mode (test_mode),
    .rst_n_out (prs_core_rst_n_sync)
  );

  wire core_rst     = ~core_rst_n_sync;
  wire core_prs_rst = ~core_prs_rst_n_sync;
  wire core_any_rst = core_rst | core_prs_rst;
  wire prs_rst      = ~prs_rst_n_sync;
  wire prs_core_rst = ~prs_core_rst_n_sync;

  // input FIFO
  wire         fifo_valid;
  wire         fifo_ready;
  wire [127:0] fifo_data;
  wire         fifo_busy;

  ipr_afifo u_afifo (
    .clk_prs      (clk_prs),
    .prs_rst      (prs_rst),
    .prs_core_rst (prs_core_rst),
    .prs_valid    (prs_valid),
    .prs_ready    (prs_ready),
    .prs_data     (prs_data),
    .clk_core     (clk_core),
    .core_rst     (core_any_rst),
    .rd_valid     (fifo_valid),
    .rd_ready     (fifo_ready),
    .rd_data      (fifo_data),
    .rd_busy      (fifo_busy),
    .scan_en      (scan_en)
  );

  // packet decoder
  wire         cmd_valid;
  wire         cmd_ready;
  wire [57:0]  cmd_data;
  wire         coef_valid;
  wire         coef_ready;
  wire [127:0] coef_data;
  wire         coef_first;
  wire         coef_last;
  wire [2:0]   coef_log2n;
  wire [1:0]   coef_htype;
  wire [1:0]   coef_vtype;
  wire         coef_busy;
  wire         coef_body;

  ipr_parse u_parse (
    .clk        (clk_core),
    .rst        (core_any_rst),
    .core_rst   (core_rst),
    .scan_en    (scan_en),
    .in_valid   (fifo_valid),
    .in_ready   (fifo_ready),
    .in_data    (fifo_data),
    .cmd_valid  (cmd_valid),
    .cmd_ready  (cmd_ready),
    .cmd_data   (cmd_data),
    .coef_valid (coef_valid),
    .coef_ready (coef_ready),
    .coef_data  (coef_data),
    .coef_first (coef_first),
    .coef_last  (coef_last),
    .coef_log2n (coef_log2n),
    .coef_htype (coef_htype),
    .coef_vtype (coef_vtype),
    .coef_busy  (coef_busy),
    .coef_body  (coef_body)
  );

  // branch clock gates
  wire             seq_busy;
  wire             itx_busy;
  wire             nbr_busy;
  wire             refb_busy;
  wire             refa_busy;
  wire [LANES-1:0] lane_busy;
  wire             recon_busy;
  wire             out_busy;

  // Wake the sequencer and the stores from a beat on the FIFO read side, because the
  // command that it carries can start a tail read in the stores on the edge after the
  // sequencer takes it. No beat in the body of a coefficient packet yields a command,
  // so the FIFO term is masked there and the two branches close while the transform
  // takes the body.
  wire fifo_wake  = fifo_busy & ~coef_body;
  wire front_busy = fifo_wake | cmd_valid;
  wire seq_wake   = seq_busy | front_busy;

  wire seq_clk;

  ipr_branch u_branch_seq (
    .clk     (clk_core),
    .rst     (core_rst),
    .wake    (seq_wake),
    .scan_en (scan_en),
    .gclk    (seq_clk)
  );

  // The transform also takes the parser reset, which drops a unit in transit.
  wire itx_clk;

  ipr_branch u_branch_itx (
    .clk     (clk_core),
    .rst     (core_any_rst),
    .wake    (itx_busy | coef_busy | fifo_busy),
    .scan_en (scan_en),
    .gclk    (itx_clk)
  );

  wire nbr_clk;

  ipr_branch u_branch_nbr (
    .clk     (clk_core),
    .rst     (core_rst),
    .wake    (nbr_busy | seq_wake),
    .scan_en (scan_en),
    .gclk    (nbr_clk)
  );

  wire refb_clk;

  ipr_branch u_branch_refb (
    .clk     (clk_core),
    .rst     (core_rst),
    .wake    (refb_busy | seq_busy | nbr_busy),
    .scan_en (scan_en),
    .gclk    (refb_clk)
  );

  wire refa_clk;

  ipr_branch u_branch_refa (
    .clk     (clk_core),
    .rst     (core_rst),
    .wake    (refa_busy | seq_busy),
    .scan_en (scan_en),
    .gclk    (refa_clk)
  );

  // Reconstruction samples the output stage's almost-full flag every cycle, so it stays
  // open while the output stage holds a beat.
  wire recon_clk;

  ipr_branch u_branch_recon (
    .clk     (clk_core),
    .rst     (core_rst),
    .wake    (recon_busy | seq_busy | out_busy),
    .scan_en (scan_en),
    .gclk    (recon_clk)
  );

  wire out_clk;

  ipr_branch u_branch_out (
    .clk     (clk_core),
    .rst     (core_rst),
    .wake    (out_busy | recon_busy),
    .scan_en (scan_en),
    .gclk    (out_clk)
  );

  // inverse transform
  wire                  res_valid;
  wire                  res_ready;
  wire [LANES*16-1:0]   res_data;
  wire [4:0]            res_level;

  ipr_itx #(.LANES(LANES)) u_itx (
    .clk          (itx_clk),
    .rst          (core_rst),
    .drop_partial (core_prs_rst),
    .scan_en      (scan_en),
    .coef_valid   (coef_valid),
    .coef_ready   (coef_ready),
    .coef_data    (coef_data),
    .coef_first   (coef_first),
    .coef_last    (coef_last),
    .coef_log2n   (coef_log2n),
    .coef_htype   (coef_htype),
    .coef_vtype   (coef_vtype),
    .res_valid    (res_valid),
    .res_ready    (res_ready),
    .res_data     (res_data),
    .res_level    (res_level),
    .busy         (itx_busy)
  );

  // sequencer, neighbor stores, reference builder, reconstruction
  wire                  bank_wr;
  wire                  bank_wr_sel;
  wire [2259:0]         bank_wr_data;
  wire                  unit_start;
  wire                  unit_ready;
  wire                  unit_bank;
  wire [2:0]            unit_log2n;
  wire [5:0]            unit_mode;
  wire                  unit_left;
  wire                  unit_right;
  wire                  hold;
  wire                  pred_valid;
  wire                  pred_last;
  wire [LANES*10-1:0]   pred_data;
  wire                  beat_valid;
  wire [63:0]           beat_data;
  wire                  out_afull;
  wire                  rinfo_valid;
  wire                  rinfo_ready;
  wire [1:0]            rinfo_comp;
  wire [11:0]           rinfo_x0;
  wire [11:0]           rinfo_y0;
  wire [2:0]            rinfo_log2n;
  wire                  rinfo_coded;
  wire                  rec_valid;
  wire                  rec_last;
  wire [4:0]            rec_x;
  wire [4:0]            rec_y;
  wire [LANES*10-1:0]   rec_data;

  // next unit, edge bypass and store control between u_seq, u_nbr and u_refb
  wire [1:0]            next_comp;
  wire [11:0]           next_x0;
  wire [11:0]           next_y0;
  wire [2:0]            next_log2n;
  wire                  next_smooth;
  wire [55:0]           next_avail;
  wire [55:0]           prefetch_avail;
  wire                  bypass_left_en;
  wire [4:0]            bypass_left_col;
  wire                  bypass_right_en;
  wire [4:0]            bypass_right_col;
  wire                  bypass_top_en;
  wire [4:0]            bypass_top_row;
  wire [7:0]            bypass_dx;
  wire [7:0]            bypass_dy;
  wire [6:0]            ctu_x;
  wire [6:0]            ctu_y;
  wire                  ctu_parity;
  wire                  prev_ctu_valid;
  wire [6:0]            prev_ctu_x;
  wire [6:0]            prev_ctu_y;
  wire                  tail_start;
  wire                  prefetch_start;
  wire                  copy_start;
  wire [6:0]            copy_ctu_x;
  wire                  copy_parity;
  wire                  dispatch;
  wire                  build_start;
  wire                  tail_busy;
  wire                  prefetch_done;
  wire                  copy_busy;
  wire                  writeback_busy;
  wire                  bank_ready;
  wire [79:0]           left_data;
  wire [79:0]           right_data;
  wire [159:0]          pair_data;
  wire [319:0]          line_data;
  wire [15:0]           fill_left;
  wire [15:0]           fill_right;
  wire [23:0]           fill_top;
  wire [1:0]            fill_top_source;
  wire [2:0]            tail_load;

  ipr_seq u_seq (
    .clk              (seq_clk),
    .rst              (core_rst),
    .scan_en          (scan_en),
    .cmd_valid        (cmd_valid),
    .cmd_ready        (cmd_ready),
    .cmd_data         (cmd_data),
    .unit_start       (unit_start),
    .unit_ready       (unit_ready),
    .unit_bank        (unit_bank),
    .unit_log2n       (unit_log2n),
    .unit_mode        (unit_mode),
    .unit_left        (unit_left),
    .unit_right       (unit_right),
    .rinfo_valid      (rinfo_valid),
    .rinfo_ready      (rinfo_ready),
    .rinfo_comp       (rinfo_comp),
    .rinfo_x0         (rinfo_x0),
    .rinfo_y0         (rinfo_y0),
    .rinfo_log2n      (rinfo_log2n),
    .rinfo_coded      (rinfo_coded),
    .rec_valid        (rec_valid),
    .rec_last         (rec_last),
    .rec_x            (rec_x),
    .rec_y            (rec_y),
    .next_comp        (next_comp),
    .next_x0          (next_x0),
    .next_y0          (next_y0),
    .next_log2n       (next_log2n),
    .next_smooth      (next_smooth),
    .next_avail       (next_avail),
    .prefetch_avail   (prefetch_avail),
    .bypass_left_en   (bypass_left_en),
    .bypass_left_col  (bypass_left_col),
    .bypass_right_en  (bypass_right_en),
    .bypass_right_col (bypass_right_col),
    .bypass_top_en    (bypass_top_en),
    .bypass_top_row   (bypass_top_row),
    .bypass_dx        (bypass_dx),
    .bypass_dy        (bypass_dy),
    .ctu_x            (ctu_x),
    .ctu_y            (ctu_y),
    .ctu_parity       (ctu_parity),
    .prev_ctu_valid   (prev_ctu_valid),
    .prev_ctu_x       (prev_ctu_x),
    .prev_ctu_y       (prev_ctu_y),
    .tail_start       (tail_start),
    .prefetch_start   (prefetch_start),
    .copy_start       (copy_start),
    .copy_ctu_x       (copy_ctu_x),
    .copy_parity      (copy_parity),
    .dispatch         (dispatch),
    .build_start      (build_start),
    .tail_busy        (tail_busy),
    .prefetch_done    (prefetch_done),
    .copy_busy        (copy_busy),
    .writeback_busy   (writeback_busy),
    .bank_ready       (bank_ready),
    .busy             (seq_busy)
  );

  ipr_nbr #(.LANES(LANES)) u_nbr (
    .clk             (nbr_clk),
    .rst             (core_rst),
    .scan_en         (scan_en),
    .rec_valid       (rec_valid),
    .rec_last        (rec_last),
    .rec_x           (rec_x),
    .rec_y           (rec_y),
    .rec_data        (rec_data),
    .next_comp       (next_comp),
    .next_x0         (next_x0),
    .next_y0         (next_y0),
    .next_log2n      (next_log2n),
    .prefetch_avail  (prefetch_avail),
    .ctu_x           (ctu_x),
    .ctu_y           (ctu_y),
    .ctu_parity      (ctu_parity),
    .prev_ctu_valid  (prev_ctu_valid),
    .prev_ctu_x      (prev_ctu_x),
    .prev_ctu_y      (prev_ctu_y),
    .tail_start      (tail_start),
    .prefetch_start  (prefetch_start),
    .copy_start      (copy_start),
    .copy_ctu_x      (copy_ctu_x),
    .copy_parity     (copy_parity),
    .dispatch        (dispatch),
    .tail_busy       (tail_busy),
    .prefetch_done   (prefetch_done),
    .copy_busy       (copy_busy),
    .writeback_busy  (writeback_busy),
    .left_data       (left_data),
    .right_data      (right_data),
    .pair_data       (pair_data),
    .line_data       (line_data),
    .fill_left       (fill_left),
    .fill_right      (fill_right),
    .fill_top        (fill_top),
    .fill_top_source (fill_top_source),
    .tail_load       (tail_load),
    .busy            (nbr_busy)
  );

  ipr_refb #(.LANES(LANES)) u_refb (
    .clk              (refb_clk),
    .rst              (core_rst),
    .scan_en          (scan_en),
    .rec_valid        (rec_valid),
    .rec_last         (rec_last),
    .rec_x            (rec_x),
    .rec_y            (rec_y),
    .rec_data         (rec_data),
    .next_comp        (next_comp),
    .next_x0          (next_x0),
    .next_y0          (next_y0),
    .next_log2n       (next_log2n),
    .next_smooth      (next_smooth),
    .next_avail       (next_avail),
    .bypass_left_en   (bypass_left_en),
    .bypass_left_col  (bypass_left_col),
    .bypass_right_en  (bypass_right_en),
    .bypass_right_col (bypass_right_col),
    .bypass_top_en    (bypass_top_en),
    .bypass_top_row   (bypass_top_row),
    .bypass_dx        (bypass_dx),
    .bypass_dy        (bypass_dy),
    .build_start      (build_start),
    .dispatch         (dispatch),
    .unit_bank        (unit_bank),
    .left_data        (left_data),
    .right_data       (right_data),
    .pair_data        (pair_data),
    .line_data        (line_data),
    .fill_left        (fill_left),
    .fill_right       (fill_right),
    .fill_top         (fill_top),
    .fill_top_source  (fill_top_source),
    .tail_load        (tail_load),
    .bank_ready       (bank_ready),
    .bank_wr          (bank_wr),
    .bank_wr_sel      (bank_wr_sel),
    .bank_wr_data     (bank_wr_data),
    .busy             (refb_busy)
  );

  ipr_recon #(.LANES(LANES)) u_recon (
    .clk        (recon_clk),
    .rst        (core_rst),
    .scan_en    (scan_en),
    .pred_valid (pred_valid),
    .pred_last  (pred_last),
    .pred_data  (pred_data),
    .hold       (hold),
    .res_valid  (res_valid),
    .res_ready  (res_ready),
    .res_data   (res_data),
    .res_level  (res_level),
    .beat_valid (beat_valid),
    .beat_data  (beat_data),
    .out_afull  (out_afull),
    .rinfo_valid (rinfo_valid),
    .rinfo_ready (rinfo_ready),
    .rinfo_comp  (rinfo_comp),
    .rinfo_x0    (rinfo_x0),
    .rinfo_y0    (rinfo_y0),
    .rinfo_log2n (rinfo_log2n),
    .rinfo_coded (rinfo_coded),
    .rec_valid   (rec_valid),
    .rec_last    (rec_last),
    .rec_x       (rec_x),
    .rec_y       (rec_y),
    .rec_data    (rec_data),
    .busy        (recon_busy)
  );

  // reference array and prediction lanes
  localparam LANE_BUS_W = 793;

  wire [LANE_BUS_W-1:0] lane_bus;
  wire [LANES-1:0]      lane_valid;
  wire [LANES-1:0]      lane_last;

  ipr_refa #(.LANES(LANES), .LANE_BUS_W(LANE_BUS_W)) u_refa (
    .clk          (refa_clk),
    .rst          (core_rst),
    .scan_en      (scan_en),
    .bank_wr      (bank_wr),
    .bank_wr_sel  (bank_wr_sel),
    .bank_wr_data (bank_wr_data),
    .unit_start   (unit_start),
    .unit_ready   (unit_ready),
    .unit_bank    (unit_bank),
    .unit_log2n   (unit_log2n),
    .unit_mode    (unit_mode),
    .unit_left    (unit_left),
    .unit_right   (unit_right),
    .hold         (hold),
    .lane_bus     (lane_bus),
    .busy         (refa_busy)
  );

  genvar lane;
  generate
    for (lane = 0; lane < LANES; lane = lane + 1) begin : g_lane
      wire lane_clk;

      ipr_branch u_branch (
        .clk     (clk_core),
        .rst     (core_rst),
        .wake    (lane_busy[lane] | refa_busy | seq_busy),
        .scan_en (scan_en),
        .gclk    (lane_clk)
      );

      ipr_lane #(.LANES(LANES), .INDEX(lane), .LANE_BUS_W(LANE_BUS_W)) u_lane (
        .clk         (lane_clk),
        .rst         (core_rst),
        .scan_en     (scan_en),
        .hold        (hold),
        .lane_bus    (lane_bus),
        .pred_valid  (lane_valid[lane]),
        .pred_last   (lane_last[lane]),
        .pred_sample (pred_data[lane*10 +: 10]),
        .busy        (lane_busy[lane])
      );
    end
  endgenerate

  assign pred_valid = lane_valid[0];
  assign pred_last  = lane_last[0];

  // output stage
  ipr_out u_out (
    .clk        (out_clk),
    .rst        (core_rst),
    .scan_en    (scan_en),
    .beat_valid (beat_valid),
    .beat_data  (beat_data),
    .out_afull  (out_afull),
    .dbk_valid  (dbk_valid),
    .dbk_ready  (dbk_ready),
    .dbk_data   (dbk_data),
    .busy       (out_busy)
  );

  // scan chains are stitched in the layout
  assign scan_out = {SCAN_CHAINS{1'b0}};

endmodule
