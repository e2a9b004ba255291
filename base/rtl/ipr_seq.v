// Sequencer

module ipr_seq (
  input  wire        clk,
  input  wire        rst,
  input  wire        scan_en,
  input  wire        cmd_valid,
  output wire        cmd_ready,
  input  wire [57:0] cmd_data,
  output wire        unit_start,
  input  wire        unit_ready,
  output wire        unit_bank,
  output wire [2:0]  unit_log2n,
  output wire [5:0]  unit_mode,
  output wire        unit_left,
  output wire        unit_right,
  output wire        rinfo_valid,
  input  wire        rinfo_ready,
  output wire [1:0]  rinfo_comp,
  output wire [11:0] rinfo_x0,
  output wire [11:0] rinfo_y0,
  output wire [2:0]  rinfo_log2n,
  output wire        rinfo_coded,
  input  wire        rec_valid,
  input  wire        rec_last,
  input  wire [4:0]  rec_x,
  input  wire [4:0]  rec_y,
  output wire [1:0]  next_comp,
  output wire [11:0] next_x0,
  output wire [11:0] next_y0,
  output wire [2:0]  next_log2n,
  output wire        next_smooth,
  output wire [55:0] next_avail,
  output wire [55:0] prefetch_avail,
  output wire        bypass_left_en,
  output wire [4:0]  bypass_left_col,
  output wire        bypass_right_en,
  output wire [4:0]  bypass_right_col,
  output wire        bypass_top_en,
  output wire [4:0]  bypass_top_row,
  output wire [7:0]  bypass_dx,
  output wire [7:0]  bypass_dy,
  output wire [6:0]  ctu_x,
  output wire [6:0]  ctu_y,
  output wire        ctu_parity,
  output wire        prev_ctu_valid,
  output wire [6:0]  prev_ctu_x,
  output wire [6:0]  prev_ctu_y,
  output wire        tail_start,
  output wire        prefetch_start,
  output wire        copy_start,
  output wire [6:0]  copy_ctu_x,
  output wire        copy_parity,
  output wire        dispatch,
  output wire        build_start,
  input  wire        tail_busy,
  input  wire        prefetch_done,
  input  wire        copy_busy,
  input  wire        writeback_busy,
  input  wire        bank_ready,
  output wire        busy
);

  localparam [2:0] SLOT_IDLE = 3'd0;
  localparam [2:0] SLOT_CTU  = 3'd1;
  localparam [2:0] SLOT_AVL  = 3'd2;
  localparam [2:0] SLOT_WAIT = 3'd3;
  localparam [2:0] SLOT_BANK = 3'd4;

  reg  [2:0] slot_state;
  wire       slot_valid = (slot_state != SLOT_IDLE);

  // picture configuration
  reg        cfg_pending;
  reg        pic_active;
  reg [12:0] pend_width;
  reg        pend_order;
  reg [12:0] pic_width;
  reg        pic_order;

  // unit in flight
  reg        in_flight;
  reg        rec_seen;
  reg        bank_sel;
  reg  [1:0] cur_comp;
  reg [11:0] cur_x0;
  reg [11:0] cur_y0;
  reg  [2:0] cur_log2n;

  // CTU walk
  reg        ctu_valid;
  reg  [6:0] ctu_x_q;
  reg  [6:0] ctu_y_q;
  reg        ctu_parity_q;
  reg        prev_valid_q;
  reg  [6:0] prev_x_q;
  reg  [6:0] prev_y_q;
  reg  [6:0] copy_x_q;
  reg        copy_parity_q;

  // next unit
  reg  [1:0] slot_comp;
  reg [11:0] slot_x0;
  reg [11:0] slot_y0;
  reg  [2:0] slot_log2n;
  reg  [5:0] slot_mode;
  reg        slot_left;
  reg        slot_right;
  reg        slot_coded;
  reg        slot_bypass;
  reg        slot_change;

  // accept a command
  wire cmd_is_cfg  = (cmd_data[1:0] == 2'd0);
  wire cmd_is_unit = (cmd_data[1:0] == 2'd1);

  assign cmd_ready = ~slot_valid & ~cfg_pending;

  wire cmd_take  = cmd_valid & cmd_ready;
  wire take_cfg  = cmd_take & cmd_is_cfg;
  wire take_unit = cmd_take & cmd_is_unit & pic_active;

  wire start_pending = (slot_state == SLOT_BANK) & bank_ready & ~writeback_busy;
  wire fire          = start_pending & unit_ready & rinfo_ready;

  // A configuration waits until every earlier unit and every store access
  // it started has finished, so no unit sees a new width.
  wire cfg_apply = cfg_pending & ~slot_valid & ~in_flight & ~writeback_busy & ~copy_busy
                 & ~tail_busy;

  always @(posedge clk) begin
    if (rst) begin
      cfg_pending <= 1'b0;
      pic_active  <= 1'b0;
    end else begin
      if (take_cfg)
        cfg_pending <= 1'b1;
      else if (cfg_apply)
        cfg_pending <= 1'b0;
      if (cfg_apply)
        pic_active <= 1'b1;
    end
  end

  wire pend_gclk;

  ipr_cg u_cg_pend (
    .clk     (clk),
    .en      (take_cfg | rst),
    .test_en (scan_en),
    .gclk    (pend_gclk)
  );

  always @(posedge pend_gclk) begin
    pend_width <= cmd_data[28:16];
    pend_order <= cmd_data[32];
  end

  wire pic_gclk;

  ipr_cg u_cg_pic (
    .clk     (clk),
    .en      (cfg_apply | rst),
    .test_en (scan_en),
    .gclk    (pic_gclk)
  );

  always @(posedge pic_gclk) begin
    pic_width <= pend_width;
    pic_order <= pend_order;
  end

  // hold the next unit
  wire slot_gclk;

  ipr_cg u_cg_slot (
    .clk     (clk),
    .en      (take_unit | rst),
    .test_en (scan_en),
    .gclk    (slot_gclk)
  );

  always @(posedge slot_gclk) begin
    slot_comp  <= cmd_data[17:16];
    slot_x0    <= cmd_data[29:18];
    slot_y0    <= cmd_data[41:30];
    slot_log2n <= cmd_data[44:42];
    slot_mode  <= cmd_data[50:45];
    slot_left  <= cmd_data[51];
    slot_right <= cmd_data[52];
    slot_coded <= cmd_data[57];
  end

  // The edge bypass can take the unit in flight only if none of its groups
  // has been reconstructed yet.
  wire a_fresh = in_flight & ~rec_seen & ~rec_valid;

  // edge bypass geometry against the unit in flight
  wire [12:0] b_x0 = {1'b0, cmd_data[29:18]};
  wire [12:0] b_y0 = {1'b0, cmd_data[41:30]};
  wire [12:0] a_x0 = {1'b0, cur_x0};
  wire [12:0] a_y0 = {1'b0, cur_y0};
  wire [12:0] a_n  = 13'd1 << cur_log2n;
  wire [12:0] b_n  = 13'd1 << cmd_data[44:42];

  wire [12:0] left_col  = b_x0 - 13'd1 - a_x0;
  wire [12:0] right_col = b_x0 + b_n - a_x0;
  wire [12:0] top_row   = b_y0 - 13'd1 - a_y0;
  wire [12:0] delta_x   = a_x0 - b_x0;
  wire [12:0] delta_y   = a_y0 - b_y0;

  wire same_comp = a_fresh & (cur_comp == cmd_data[17:16]);
  wire rows_meet = (a_y0 + a_n > b_y0) & (a_y0 < b_y0 + (b_n << 1));
  wire cols_meet = (a_x0 + a_n + b_n > b_x0) & (a_x0 < b_x0 + (b_n << 1));

  wire byp_left  = same_comp & rows_meet & (left_col < a_n);
  wire byp_right = same_comp & rows_meet & (right_col < a_n);
  wire byp_top   = same_comp & cols_meet & (top_row < a_n);

  reg        byp_left_q;
  reg        byp_right_q;
  reg        byp_top_q;
  reg  [4:0] byp_left_col_q;
  reg  [4:0] byp_right_col_q;
  reg  [4:0] byp_top_row_q;
  reg  [7:0] byp_dx_q;
  reg  [7:0] byp_dy_q;

  always @(posedge clk) begin
    if (rst) begin
      byp_left_q  <= 1'b0;
      byp_right_q <= 1'b0;
      byp_top_q   <= 1'b0;
    end else if (take_unit) begin
      byp_left_q  <= byp_left;
      byp_right_q <= byp_right;
      byp_top_q   <= byp_top;
    end else if (fire) begin
      byp_left_q  <= 1'b0;
      byp_right_q <= 1'b0;
      byp_top_q   <= 1'b0;
    end
  end

  wire byp_gclk;

  ipr_cg u_cg_byp (
    .clk     (clk),
    .en      (take_unit | rst),
    .test_en (scan_en),
    .gclk    (byp_gclk)
  );

  always @(posedge byp_gclk) begin
    byp_left_col_q  <= left_col[4:0];
    byp_right_col_q <= right_col[4:0];
    byp_top_row_q   <= top_row[4:0];
    byp_dx_q        <= delta_x[7:0];
    byp_dy_q        <= delta_y[7:0];
  end

  // slot sequence
  wire        slot_luma = (slot_comp == 2'd0);
  wire  [6:0] slot_cx   = slot_luma ? {1'b0, slot_x0[11:6]} : slot_x0[11:5];
  wire  [6:0] slot_cy   = slot_luma ? {1'b0, slot_y0[11:6]} : slot_y0[11:5];
  wire  [5:0] slot_xin  = slot_luma ? slot_x0[5:0] : {1'b0, slot_x0[4:0]};
  wire  [5:0] slot_yin  = slot_luma ? slot_y0[5:0] : {1'b0, slot_y0[4:0]};
  wire  [6:0] slot_n    = 7'd1 << slot_log2n;
  wire  [6:0] ctu_size  = slot_luma ? 7'd64 : 7'd32;

  wire ctu_change = ~ctu_valid | (slot_cx != ctu_x_q) | (slot_cy != ctu_y_q);

  // A new CTU waits for the copy of the previous row S-1, whose HE words
  // the new CTU is about to overwrite.
  wire ctu_step = (slot_state == SLOT_CTU) & ~(ctu_change & copy_busy);

  // Without the bypass, the prefetch waits until the unit in flight is
  // written back, because its edges come from the stores then.
  wire prefetch_ok = slot_bypass | (~in_flight & ~writeback_busy);
  wire prefetch_go = ((slot_state == SLOT_AVL) | (slot_state == SLOT_WAIT)) & prefetch_ok;

  always @(posedge clk) begin
    if (rst) begin
      slot_state <= SLOT_IDLE;
    end else begin
      case (slot_state)
        SLOT_IDLE: if (take_unit)   slot_state <= SLOT_CTU;
        SLOT_CTU:  if (ctu_step)    slot_state <= SLOT_AVL;
        SLOT_AVL:                   slot_state <= prefetch_ok ? SLOT_BANK : SLOT_WAIT;
        SLOT_WAIT: if (prefetch_ok) slot_state <= SLOT_BANK;
        SLOT_BANK: if (fire)        slot_state <= SLOT_IDLE;
        default:                    slot_state <= SLOT_IDLE;
      endcase
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      slot_bypass <= 1'b0;
      slot_change <= 1'b0;
    end else begin
      if (take_unit)
        slot_bypass <= a_fresh;
      if (ctu_step)
        slot_change <= ctu_change & ctu_valid;
    end
  end

  // track the unit in flight
  always @(posedge clk) begin
    if (rst) begin
      in_flight <= 1'b0;
      rec_seen  <= 1'b0;
      bank_sel  <= 1'b0;
    end else if (fire) begin
      in_flight <= 1'b1;
      rec_seen  <= 1'b0;
      bank_sel  <= ~bank_sel;
    end else if (rec_valid) begin
      rec_seen <= 1'b1;
      if (rec_last)
        in_flight <= 1'b0;
    end
  end

  wire cur_gclk;

  ipr_cg u_cg_cur (
    .clk     (clk),
    .en      (fire | rst),
    .test_en (scan_en),
    .gclk    (cur_gclk)
  );

  always @(posedge cur_gclk) begin
    cur_comp  <= slot_comp;
    cur_x0    <= slot_x0;
    cur_y0    <= slot_y0;
    cur_log2n <= slot_log2n;
  end

  // CTU walk
  always @(posedge clk) begin
    if (rst) begin
      ctu_valid    <= 1'b0;
      prev_valid_q <= 1'b0;
      ctu_parity_q <= 1'b0;
    end else begin
      if (cfg_apply) begin
        ctu_valid    <= 1'b0;
        prev_valid_q <= 1'b0;
      end else if (ctu_step & ctu_change) begin
        ctu_valid    <= 1'b1;
        prev_valid_q <= ctu_valid;
        ctu_parity_q <= ~ctu_parity_q;
      end
    end
  end

  wire ctu_gclk;

  ipr_cg u_cg_ctu (
    .clk     (clk),
    .en      ((ctu_step & ctu_change) | rst),
    .test_en (scan_en),
    .gclk    (ctu_gclk)
  );

  always @(posedge ctu_gclk) begin
    ctu_x_q       <= slot_cx;
    ctu_y_q       <= slot_cy;
    prev_x_q      <= ctu_x_q;
    prev_y_q      <= ctu_y_q;
    copy_x_q      <= ctu_x_q;
    copy_parity_q <= ctu_parity_q;
  end

  // 4x4 maps of the current and the previous CTU
  reg [255:0] map_y;
  reg  [63:0] map_cb;
  reg  [63:0] map_cr;
  reg [255:0] old_y;
  reg  [63:0] old_cb;
  reg  [63:0] old_cr;

  wire  [3:0] span     = 4'd1 << (slot_log2n - 3'd2);
  wire [15:0] run      = (16'd1 << span) - 16'd1;
  wire [15:0] row_mask = run << slot_yin[5:2];
  wire [15:0] col_mask = run << slot_xin[5:2];

  reg [255:0] mark_y;
  reg  [63:0] mark_c;

  integer r;
  integer c;

  always @(*) begin
    for (r = 0; r < 16; r = r + 1)
      for (c = 0; c < 16; c = c + 1)
        mark_y[r*16+c] = slot_luma & row_mask[r] & col_mask[c];
    for (r = 0; r < 8; r = r + 1)
      for (c = 0; c < 8; c = c + 1)
        mark_c[r*8+c] = row_mask[r] & col_mask[c];
  end

  wire map_gclk;

  ipr_cg u_cg_map (
    .clk     (clk),
    .en      (ctu_step | rst),
    .test_en (scan_en),
    .gclk    (map_gclk)
  );

  always @(posedge map_gclk) begin
    map_y  <= (ctu_change ? 256'd0 : map_y) | mark_y;
    map_cb <= (ctu_change ? 64'd0 : map_cb) | (mark_c & {64{slot_comp == 2'd1}});
    map_cr <= (ctu_change ? 64'd0 : map_cr) | (mark_c & {64{slot_comp == 2'd2}});
  end

  wire old_gclk;

  ipr_cg u_cg_old (
    .clk     (clk),
    .en      ((ctu_step & ctu_change) | rst),
    .test_en (scan_en),
    .gclk    (old_gclk)
  );

  always @(posedge old_gclk) begin
    old_y  <= map_y;
    old_cb <= map_cb;
    old_cr <= map_cr;
  end

  // Pick the map columns and row around the next unit in the CTU step,
  // from the maps as they will be after it.
  wire prev_left_now = prev_valid_q & (prev_x_q + 7'd1 == ctu_x_q) & (prev_y_q == ctu_y_q);
  wire prev_left_new = ctu_valid & (ctu_x_q + 7'd1 == slot_cx) & (ctu_y_q == slot_cy);
  wire prev_left     = ctu_change ? prev_left_new : prev_left_now;

  wire [255:0] cur_y = ctu_change ? 256'd0 : map_y;
  wire [255:0] old_y_src = ctu_change ? map_y : old_y;
  wire  [63:0] map_c_src = (slot_comp == 2'd1) ? map_cb : map_cr;
  wire  [63:0] old_c_src = (slot_comp == 2'd1) ? old_cb : old_cr;
  wire  [63:0] map_c = ctu_change ? 64'd0 : map_c_src;
  wire  [63:0] old_c = ctu_change ? map_c_src : old_c_src;
  wire   [6:0] right_x   = {1'b0, slot_xin} + slot_n;
  wire         right_in  = (right_x < ctu_size);
  wire   [3:0] left_idx  = slot_xin[5:2] - 4'd1;
  wire   [3:0] right_idx = right_x[5:2];
  wire   [3:0] top_idx   = slot_yin[5:2] - 4'd1;
  wire         side_in   = (slot_xin != 6'd0);

  reg [15:0] left_bits;
  reg [15:0] right_bits;
  reg [47:0] top_bits;

  always @(*) begin
    left_bits  = 16'd0;
    right_bits = 16'd0;
    top_bits   = 48'd0;
    if (slot_luma) begin
      for (r = 0; r < 16; r = r + 1) begin
        left_bits[r]  = side_in ? cur_y[{r[3:0], left_idx}] : (prev_left & old_y_src[{r[3:0], 4'd15}]);
        right_bits[r] = right_in & cur_y[{r[3:0], right_idx}];
      end
      for (c = 0; c < 16; c = c + 1) begin
        top_bits[c]      = prev_left & old_y_src[{top_idx, c[3:0]}];
        top_bits[16 + c] = cur_y[{top_idx, c[3:0]}];
      end
    end else begin
      for (r = 0; r < 8; r = r + 1) begin
        left_bits[r]  = side_in ? map_c[{r[2:0], left_idx[2:0]}] : (prev_left & old_c[{r[2:0], 3'd7}]);
        right_bits[r] = right_in & map_c[{r[2:0], right_idx[2:0]}];
      end
      for (c = 0; c < 8; c = c + 1) begin
        top_bits[c]     = prev_left & old_c[{top_idx[2:0], c[2:0]}];
        top_bits[8 + c] = map_c[{top_idx[2:0], c[2:0]}];
      end
    end
    if (slot_yin == 6'd0)
      top_bits = {48{1'b1}};
  end

  // group limits from the picture edges and the unit size
  wire [12:0] comp_width = slot_luma ? pic_width : {1'b0, pic_width[12:1]};
  wire [12:0] room       = comp_width - {1'b0, slot_x0};
  wire  [4:0] top_low    = (slot_x0[11:5] != 7'd0) ? 5'd0 : (5'd8 - {2'd0, slot_x0[4:2]});
  wire  [5:0] top_high   = (room[12:6] != 7'd0) ? 6'd24 : (6'd8 + {2'd0, room[5:2]});
  wire  [5:0] quarter    = {2'd0, span};

  reg  [15:0] left_cols;
  reg  [15:0] right_cols;
  // top_run reads bits up to 23 + 23 = 46, so the top bit of top_bits is never kept
  reg  [46:0] top_cols;
  reg   [4:0] top_first;
  reg   [5:0] top_last;
  reg         left_use;
  reg         right_use;
  reg         top_use;

  wire col_gclk;

  ipr_cg u_cg_col (
    .clk     (clk),
    .en      (ctu_step | rst),
    .test_en (scan_en),
    .gclk    (col_gclk)
  );

  always @(posedge col_gclk) begin
    left_cols  <= left_bits;
    right_cols <= right_bits;
    top_cols   <= top_bits[46:0];
    top_first  <= ((6'd8 - quarter) > {1'b0, top_low}) ? (5'd8 - quarter[4:0]) : top_low;
    top_last   <= ((6'd8 + (quarter << 1)) < top_high) ? (6'd8 + (quarter << 1)) : top_high;
    left_use   <= slot_left;
    right_use  <= slot_right & pic_order & ({1'b0, slot_x0} + {6'd0, slot_n} < comp_width);
    top_use    <= (slot_y0 != 12'd0);
  end

  // shift to the unit and mask by size and edges
  wire [15:0] left_run   = left_cols >> slot_yin[5:2];
  wire [15:0] right_run  = right_cols >> slot_yin[5:2];
  wire  [4:0] top_shift  = {1'b0, slot_xin[5:2]} + (slot_luma ? 5'd8 : 5'd0);
  wire [46:0] top_run    = top_cols >> top_shift;
  wire [15:0] side_mask  = (16'd1 << (quarter << 1)) - 16'd1;

  reg [55:0] avail_next;
  integer k;

  always @(*) begin
    for (k = 0; k < 16; k = k + 1) begin
      avail_next[15 - k] = left_use & left_run[k] & side_mask[k];
      avail_next[40 + k] = right_use & right_run[k] & side_mask[k];
    end
    for (k = 0; k < 24; k = k + 1)
      avail_next[16 + k] = top_use & top_run[k] & (k >= top_first) & (k < top_last);
  end

  reg [55:0] avail_q;

  wire avl_gclk;

  ipr_cg u_cg_avl (
    .clk     (clk),
    .en      ((slot_state == SLOT_AVL) | rst),
    .test_en (scan_en),
    .gclk    (avl_gclk)
  );

  always @(posedge avl_gclk)
    avail_q <= avail_next;

  // outputs
  assign unit_start  = start_pending & rinfo_ready;
  assign rinfo_valid = start_pending & unit_ready;
  assign unit_bank   = bank_sel;
  assign unit_log2n  = slot_log2n;
  assign unit_mode   = slot_mode;
  assign unit_left   = slot_left;
  assign unit_right  = slot_right & pic_order;
  assign rinfo_comp  = slot_comp;
  assign rinfo_x0    = slot_x0;
  assign rinfo_y0    = slot_y0;
  assign rinfo_log2n = slot_log2n;
  assign rinfo_coded = slot_coded;

  assign next_comp   = slot_comp;
  assign next_x0     = slot_x0;
  assign next_y0     = slot_y0;
  assign next_log2n  = slot_log2n;
  assign next_smooth = slot_luma & (slot_log2n >= 3'd3) & (slot_mode != 6'd0) & (slot_mode != 6'd2);
  assign next_avail  = avail_q;
  assign prefetch_avail = (slot_state == SLOT_AVL) ? avail_next : avail_q;

  assign bypass_left_en   = byp_left_q;
  assign bypass_left_col  = byp_left_col_q;
  assign bypass_right_en  = byp_right_q;
  assign bypass_right_col = byp_right_col_q;
  assign bypass_top_en    = byp_top_q;
  assign bypass_top_row   = byp_top_row_q;
  assign bypass_dx        = byp_dx_q;
  assign bypass_dy        = byp_dy_q;

  assign ctu_x          = ctu_x_q;
  assign ctu_y          = ctu_y_q;
  assign ctu_parity     = ctu_parity_q;
  assign prev_ctu_valid = prev_valid_q;
  assign prev_ctu_x     = prev_x_q;
  assign prev_ctu_y     = prev_y_q;

  assign tail_start     = ctu_step & ctu_change & (slot_cx != 7'd0);
  assign prefetch_start = prefetch_go;
  assign copy_start     = fire & slot_change;
  assign copy_ctu_x     = copy_x_q;
  assign copy_parity    = copy_parity_q;
  assign dispatch       = fire;
  assign build_start    = (slot_state == SLOT_BANK) & prefetch_done & ~in_flight;

  // flag a next unit, a unit in flight or a pending configuration
  assign busy = slot_valid | in_flight | cfg_pending;

endmodule
