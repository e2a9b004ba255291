// Reconstruction

module ipr_recon #(
  parameter LANES = 2
) (
  input  wire                clk,
  input  wire                rst,
  input  wire                scan_en,
  input  wire                pred_valid,
  input  wire                pred_last,
  input  wire [LANES*10-1:0] pred_data,
  output wire                hold,
  input  wire                res_valid,
  output wire                res_ready,
  input  wire [LANES*16-1:0] res_data,
  input  wire [4:0]          res_level,
  output wire                beat_valid,
  output wire [63:0]         beat_data,
  input  wire                out_afull,
  input  wire                rinfo_valid,
  output wire                rinfo_ready,
  input  wire [1:0]          rinfo_comp,
  input  wire [11:0]         rinfo_x0,
  input  wire [11:0]         rinfo_y0,
  input  wire [2:0]          rinfo_log2n,
  input  wire                rinfo_coded,
  output wire                rec_valid,
  output wire                rec_last,
  output wire [4:0]          rec_x,
  output wire [4:0]          rec_y,
  output wire [LANES*10-1:0] rec_data,
  output wire                busy
);

  localparam GROUP_W = LANES * 10;
  localparam PACK_W  = 40 - GROUP_W;
  localparam INFO_W  = 30;

  localparam [4:0] STEP      = LANES[4:0];
  localparam [1:0] LANE_MASK = STEP[1:0] - 2'd1;

  // queue unit information, the head being the unit at the prediction output
  reg               head_valid;
  reg  [INFO_W-1:0] head_info;
  reg               next_valid;
  reg  [INFO_W-1:0] next_info;
  reg               hold_q;

  wire [INFO_W-1:0] rinfo_in = {rinfo_coded, rinfo_log2n, rinfo_y0, rinfo_x0, rinfo_comp};

  wire [1:0]  head_comp  = head_info[1:0];
  wire [11:0] head_x0    = head_info[13:2];
  wire [11:0] head_y0    = head_info[25:14];
  wire [2:0]  head_log2n = head_info[28:26];
  wire        head_coded = head_info[29];
  wire        next_coded = next_info[29];

  wire push = rinfo_valid & ~next_valid;
  wire xfer = pred_valid & ~hold_q;
  wire done = xfer & pred_last;

  always @(posedge clk) begin
    if (rst) begin
      head_valid <= 1'b0;
      next_valid <= 1'b0;
    end else begin
      if (done)
        head_valid <= next_valid | push;
      else if (push)
        head_valid <= 1'b1;
      if (done)
        next_valid <= 1'b0;
      else if (push & head_valid)
        next_valid <= 1'b1;
    end
  end

  wire head_gclk;
  wire next_gclk;

  ipr_cg u_cg_head (
    .clk     (clk),
    .en      (done | (push & ~head_valid) | rst),
    .test_en (scan_en),
    .gclk    (head_gclk)
  );

  always @(posedge head_gclk)
    head_info <= next_valid ? next_info : rinfo_in;

  ipr_cg u_cg_next (
    .clk     (clk),
    .en      (push | rst),
    .test_en (scan_en),
    .gclk    (next_gclk)
  );

  always @(posedge next_gclk)
    next_info <= rinfo_in;

  assign rinfo_ready = ~next_valid;

  // Hold the pipeline for the next cycle when the output FIFO is nearly full,
  // or when the group that could arrive then needs a residual that is not
  // certain to be there. res_level already counts every pop before this cycle,
  // so only this cycle's pop is taken off.
  wire pop        = xfer & head_coded;
  wire need_next  = done ? (next_valid & next_coded) : (head_valid & head_coded);
  wire res_short  = (res_level == 5'd0) | ((res_level == 5'd1) & pop);

  always @(posedge clk) begin
    if (rst)
      hold_q <= 1'b0;
    else
      hold_q <= out_afull | (need_next & res_short);
  end

  assign hold      = hold_q;
  assign res_ready = pop;

  // count the group position inside the unit
  reg  [4:0] group_x;
  reg  [4:0] group_y;

  wire [4:0] row_mask = (5'd1 << head_log2n) - 5'd1;
  wire [4:0] x_step   = group_x + STEP;
  wire       row_end  = ((x_step & row_mask) == 5'd0);

  wire step_gclk;

  ipr_cg u_cg_step (
    .clk     (clk),
    .en      (xfer | rst),
    .test_en (scan_en),
    .gclk    (step_gclk)
  );

  always @(posedge step_gclk) begin
    if (rst | done) begin
      group_x <= 5'd0;
      group_y <= 5'd0;
    end else if (row_end) begin
      group_x <= 5'd0;
      group_y <= group_y + 5'd1;
    end else begin
      group_x <= x_step;
    end
  end

  // add the residual and clip
  wire [GROUP_W-1:0] sum;

  genvar l;
  generate
    for (l = 0; l < LANES; l = l + 1) begin : g_add
      wire        [9:0]  pred     = pred_data[l*10 +: 10];
      wire signed [15:0] residual = head_coded ? res_data[l*16 +: 16] : 16'sd0;
      wire signed [16:0] total    = $signed({7'd0, pred}) + residual;

      assign sum[l*10 +: 10] = total[16]           ? 10'd0 :
                               (|total[15:10])     ? 10'd1023 :
                                                     total[9:0];
    end
  endgenerate

  // place the group in the CTU
  wire       luma     = (head_comp == 2'd0);
  wire [5:0] ctu_col  = luma ? head_x0[11:6] : head_x0[10:5];
  wire [5:0] x_origin = luma ? head_x0[5:0] : {1'b0, head_x0[4:0]};
  wire [5:0] y_origin = luma ? head_y0[5:0] : {1'b0, head_y0[4:0]};

  // register the reconstructed group
  reg                rec_valid_q;
  reg                rec_last_q;
  reg  [4:0]         rec_x_q;
  reg  [4:0]         rec_y_q;
  reg  [GROUP_W-1:0] rec_data_q;
  reg  [1:0]         tag_comp;
  reg  [5:0]         tag_col;
  reg  [5:0]         tag_x;
  reg  [5:0]         tag_y;

  always @(posedge clk) begin
    if (rst)
      rec_valid_q <= 1'b0;
    else
      rec_valid_q <= xfer;
  end

  wire rec_gclk;

  ipr_cg u_cg_rec (
    .clk     (clk),
    .en      (xfer | rst),
    .test_en (scan_en),
    .gclk    (rec_gclk)
  );

  always @(posedge rec_gclk) begin
    rec_last_q <= pred_last;
    rec_x_q    <= group_x;
    rec_y_q    <= group_y;
    rec_data_q <= sum;
    tag_comp   <= head_comp;
    tag_col    <= ctu_col;
    tag_x      <= x_origin + {1'b0, group_x};
    tag_y      <= y_origin + {1'b0, group_y};
  end

  assign rec_valid = rec_valid_q;
  assign rec_last  = rec_last_q;
  assign rec_x     = rec_x_q;
  assign rec_y     = rec_y_q;
  assign rec_data  = rec_data_q;

  // pack four samples per beat
  wire [39:0] samples;
  wire        beat_end = ((rec_x_q[1:0] | LANE_MASK) == 2'd3);

  generate
    if (LANES == 4) begin : g_direct
      assign samples = rec_data_q;
    end else begin : g_pack
      reg  [PACK_W-1:0] pack;
      wire              pack_gclk;

      ipr_cg u_cg_pack (
        .clk     (clk),
        .en      (rec_valid_q | rst),
        .test_en (scan_en),
        .gclk    (pack_gclk)
      );

      if (PACK_W > GROUP_W) begin : g_shift
        always @(posedge pack_gclk)
          pack <= {rec_data_q, pack[PACK_W-1:GROUP_W]};
      end else begin : g_load
        always @(posedge pack_gclk)
          pack <= rec_data_q;
      end

      assign samples = {rec_data_q, pack};
    end
  endgenerate

  assign beat_valid = rec_valid_q & beat_end;
  assign beat_data  = {3'b000, rec_last_q, tag_y, tag_x[5:2], 2'b00, tag_col, tag_comp, samples};

  // flag a unit to reconstruct, a group leaving, or a hold to release
  assign busy = head_valid | next_valid | rec_valid_q | hold_q;

endmodule
