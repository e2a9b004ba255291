// Reference builder

module ipr_refb #(
  parameter LANES = 2
) (
  input  wire                clk,
  input  wire                rst,
  input  wire                scan_en,
  input  wire                rec_valid,
  input  wire                rec_last,
  input  wire [4:0]          rec_x,
  input  wire [4:0]          rec_y,
  input  wire [LANES*10-1:0] rec_data,
  input  wire [1:0]          next_comp,
  input  wire [11:0]         next_x0,
  input  wire [11:0]         next_y0,
  input  wire [2:0]          next_log2n,
  input  wire                next_smooth,
  input  wire [55:0]         next_avail,
  input  wire                bypass_left_en,
  input  wire [4:0]          bypass_left_col,
  input  wire                bypass_right_en,
  input  wire [4:0]          bypass_right_col,
  input  wire                bypass_top_en,
  input  wire [4:0]          bypass_top_row,
  input  wire [7:0]          bypass_dx,
  input  wire [7:0]          bypass_dy,
  input  wire                build_start,
  input  wire                dispatch,
  input  wire                unit_bank,
  input  wire [79:0]         left_data,
  input  wire [79:0]         right_data,
  input  wire [159:0]        pair_data,
  input  wire [319:0]        line_data,
  input  wire [15:0]         fill_left,
  input  wire [15:0]         fill_right,
  input  wire [23:0]         fill_top,
  input  wire [1:0]          fill_top_source,
  input  wire [2:0]          tail_load,
  output wire                bank_ready,
  output wire                bank_wr,
  output wire                bank_wr_sel,
  output wire [2259:0]       bank_wr_data,
  output wire                busy
);

  localparam [1:0] SRC_PAIR = 2'd0;
  localparam [1:0] SRC_LINE = 2'd1;

  localparam [1:0] ST_FILL   = 2'd0;
  localparam [1:0] ST_SUBST  = 2'd1;
  localparam [1:0] ST_SMOOTH = 2'd2;
  localparam [1:0] ST_WRITE  = 2'd3;

  localparam [4:0] LANE_MASK = LANES - 1;

  integer e;
  integer l;
  integer m;
  integer lvl;

  reg [1:0] state;

  always @(posedge clk) begin
    if (rst) begin
      state <= ST_FILL;
    end else begin
      case (state)
        ST_FILL:   if (build_start) state <= ST_SUBST;
        ST_SUBST:                   state <= ST_SMOOTH;
        ST_SMOOTH:                  state <= ST_WRITE;
        default:   if (dispatch)    state <= ST_FILL;
      endcase
    end
  end

  wire [6:0]  size   = 7'd1 << next_log2n;
  wire [31:0] size_w = {25'd0, size};
  wire [7:0] span   = {size, 1'b0};
  wire [2:0] rotate = next_x0[4:2];
  wire       odd    = next_y0[2];

  // place the samples of the unit in flight that fall on the lines
  wire [4:0] left_x   = bypass_left_col & ~LANE_MASK;
  wire [4:0] left_l   = bypass_left_col & LANE_MASK;
  wire [4:0] right_x  = bypass_right_col & ~LANE_MASK;
  wire [4:0] right_l  = bypass_right_col & LANE_MASK;
  wire [8:0] side_j   = {bypass_dy[7], bypass_dy} + {4'd0, rec_y};
  wire       side_in  = ~side_j[8] & (side_j[7:0] < span);
  wire       left_hit = rec_valid & bypass_left_en & (rec_x == left_x) & side_in;
  wire       right_hit = rec_valid & bypass_right_en & (rec_x == right_x) & side_in;
  wire       top_hit  = rec_valid & bypass_top_en & (rec_y == bypass_top_row);

  reg [LANES-1:0]   top_in;
  reg [LANES*7-1:0] top_entry;
  reg [8:0]         top_i;

  always @(*) begin
    for (l = 0; l < LANES; l = l + 1) begin
      top_i = {bypass_dx[7], bypass_dx} + {4'd0, rec_x} + l[8:0];
      top_in[l] = ($signed(top_i) >= -$signed({2'b0, size})) & ($signed(top_i) < $signed({1'b0, span}));
      top_entry[l*7 +: 7] = top_i[6:0] + 7'd32;
    end
  end

  reg               left_we_q;
  reg               right_we_q;
  reg [LANES-1:0]   top_we_q;
  reg [5:0]         left_entry_q;
  reg [5:0]         right_entry_q;
  reg [LANES*7-1:0] top_entry_q;
  reg [9:0]         left_sample_q;
  reg [9:0]         right_sample_q;
  reg [LANES*10-1:0] top_data_q;

  always @(posedge clk) begin
    if (rst) begin
      left_we_q  <= 1'b0;
      right_we_q <= 1'b0;
      top_we_q   <= {LANES{1'b0}};
    end else begin
      left_we_q  <= left_hit;
      right_we_q <= right_hit;
      top_we_q   <= top_in & {LANES{top_hit}};
    end
  end

  wire hit_gclk;

  ipr_cg u_cg_hit (
    .clk     (clk),
    .en      (rec_valid | rst),
    .test_en (scan_en),
    .gclk    (hit_gclk)
  );

  always @(posedge hit_gclk) begin
    left_entry_q   <= 6'd63 - side_j[5:0];
    right_entry_q  <= side_j[5:0];
    top_entry_q    <= top_entry;
    left_sample_q  <= rec_data[left_l*10 +: 10];
    right_sample_q <= rec_data[right_l*10 +: 10];
    top_data_q     <= rec_data;
  end

  reg [223:0]  bypass_we;
  reg [2239:0] bypass_d;

  always @(*) begin
    bypass_we = 224'd0;
    bypass_d  = 2240'd0;
    for (e = 0; e < 64; e = e + 1) begin
      bypass_we[e]         = left_we_q & (left_entry_q == e[5:0]);
      bypass_d[e*10 +: 10] = left_sample_q;
    end
    for (e = 64; e < 160; e = e + 1) begin
      m = e - 64;
      for (l = 0; l < LANES; l = l + 1) begin
        if (top_we_q[l] & (top_entry_q[l*7 +: 7] == m[6:0])) begin
          bypass_we[e]         = 1'b1;
          bypass_d[e*10 +: 10] = top_data_q[l*10 +: 10];
        end
      end
    end
    for (e = 160; e < 224; e = e + 1) begin
      m = e - 160;
      bypass_we[e]         = right_we_q & (right_entry_q == m[5:0]);
      bypass_d[e*10 +: 10] = right_sample_q;
    end
  end

  // Groups written by the bypass keep its samples: a prefetch word read
  // before the unit in flight was written back would be stale there.
  reg [55:0] taken;
  reg [55:0] taken_now;

  always @(*) begin
    for (e = 0; e < 56; e = e + 1)
      taken_now[e] = |bypass_we[e*4 +: 4];
  end

  wire taken_gclk;

  ipr_cg u_cg_taken (
    .clk     (clk),
    .en      ((|taken_now) | dispatch | rst),
    .test_en (scan_en),
    .gclk    (taken_gclk)
  );

  always @(posedge taken_gclk) begin
    if (rst | dispatch)
      taken <= 56'd0;
    else
      taken <= taken | taken_now;
  end

  // tail of the row above
  reg [319:0] tail_y;
  reg [159:0] tail_cb;
  reg [159:0] tail_cr;

  wire tail_y_gclk;
  wire tail_cb_gclk;
  wire tail_cr_gclk;

  ipr_cg u_cg_tail_y (
    .clk     (clk),
    .en      (tail_load[0] | rst),
    .test_en (scan_en),
    .gclk    (tail_y_gclk)
  );

  ipr_cg u_cg_tail_cb (
    .clk     (clk),
    .en      (tail_load[1] | rst),
    .test_en (scan_en),
    .gclk    (tail_cb_gclk)
  );

  ipr_cg u_cg_tail_cr (
    .clk     (clk),
    .en      (tail_load[2] | rst),
    .test_en (scan_en),
    .gclk    (tail_cr_gclk)
  );

  always @(posedge tail_y_gclk)
    tail_y <= line_data;

  always @(posedge tail_cb_gclk)
    tail_cb <= line_data[319:160];

  always @(posedge tail_cr_gclk)
    tail_cr <= line_data[319:160];

  // prefetch data in line order
  wire [159:0] tail_c   = (next_comp == 2'd1) ? tail_cb : tail_cr;
  wire [319:0] tail_vec = (next_comp == 2'd0) ? tail_y : {tail_c, tail_c};
  wire [319:0] top_vec  = (fill_top_source == SRC_LINE) ? line_data
                        : ((fill_top_source == SRC_PAIR) ? {pair_data, pair_data} : tail_vec);
  wire [639:0] top_twice = {top_vec, top_vec};
  wire [319:0] top_rot   = top_twice[rotate*40 +: 320];

  // Each word holds two groups, and the unit's row offset decides which
  // half goes to the groups of even and of odd index.
  wire [39:0] left_odd   = odd ? left_data[79:40] : left_data[39:0];
  wire [39:0] left_even  = odd ? left_data[39:0] : left_data[79:40];
  wire [39:0] right_even = odd ? right_data[79:40] : right_data[39:0];
  wire [39:0] right_odd  = odd ? right_data[39:0] : right_data[79:40];

  reg [55:0]   fill_we;
  reg [2239:0] fill_d;

  always @(*) begin
    for (e = 0; e < 16; e = e + 1) begin
      fill_we[e] = fill_left[e] & ~taken[e];
      for (m = 0; m < 4; m = m + 1)
        fill_d[(e*4+m)*10 +: 10] = e[0] ? left_odd[(3 - m)*10 +: 10] : left_even[(3 - m)*10 +: 10];
    end
    for (e = 0; e < 24; e = e + 1) begin
      fill_we[16 + e] = fill_top[e] & ~taken[16 + e];
      fill_d[(16 + e)*40 +: 40] = top_rot[(e % 8)*40 +: 40];
    end
    for (e = 0; e < 16; e = e + 1) begin
      fill_we[40 + e] = fill_right[e] & ~taken[40 + e];
      fill_d[(40 + e)*40 +: 40] = e[0] ? right_odd : right_even;
    end
  end

  // stage array
  wire [2239:0] stage;
  wire [9:0]    sub_value [0:55];

  // Substitute from the nearest available group below, by a Brent-Kung
  // prefix network over the groups (padded to 64): its selects come from the
  // availability, which is settled long before, so only the data ripple.
  reg [639:0] chain_v;
  reg  [63:0] chain_a;
  integer step;

  always @(*) begin
    chain_v = 640'd0;
    chain_a = {8'd0, next_avail};
    for (e = 0; e < 56; e = e + 1)
      chain_v[e*10 +: 10] = stage[(e*4+3)*10 +: 10];
    for (lvl = 0; lvl < 6; lvl = lvl + 1) begin
      step = 1 << lvl;
      for (e = 2 * step - 1; e < 64; e = e + 2 * step) begin
        if (!chain_a[e])
          chain_v[e*10 +: 10] = chain_v[(e-step)*10 +: 10];
        chain_a[e] = chain_a[e] | chain_a[e-step];
      end
    end
    for (lvl = 4; lvl >= 0; lvl = lvl - 1) begin
      step = 1 << lvl;
      for (e = 3 * step - 1; e < 64; e = e + 2 * step) begin
        if (!chain_a[e])
          chain_v[e*10 +: 10] = chain_v[(e-step)*10 +: 10];
        chain_a[e] = chain_a[e] | chain_a[e-step];
      end
    end
  end

  // lowest available group, taken as the build starts
  reg [55:0] first_q;
  reg        none_q;
  reg [55:0] first_next;
  reg        below;

  always @(*) begin
    below = 1'b0;
    for (e = 0; e < 56; e = e + 1) begin
      first_next[e] = next_avail[e] & ~below;
      below         = below | next_avail[e];
    end
  end

  wire first_gclk;

  ipr_cg u_cg_first (
    .clk     (clk),
    .en      ((build_start & (state == ST_FILL)) | rst),
    .test_en (scan_en),
    .gclk    (first_gclk)
  );

  always @(posedge first_gclk) begin
    first_q <= first_next;
    none_q  <= ~|next_avail;
  end

  reg [9:0] first_value;

  always @(*) begin
    first_value = none_q ? 10'd512 : 10'd0;
    for (e = 0; e < 56; e = e + 1)
      first_value = first_value | (stage[e*40 +: 10] & {10{first_q[e]}});
  end

  genvar gi;
  generate
    for (gi = 0; gi < 56; gi = gi + 1) begin : g_sub
      assign sub_value[gi] = chain_a[gi] ? chain_v[gi*10 +: 10] : first_value;
    end
  endgenerate

  // smoothing of the substituted lines
  reg  [2239:0] smooth_d;
  reg  [223:0]  smooth_we;
  reg  [9:0]    tap_a;
  reg  [9:0]    tap_c;
  reg  [11:0]   filtered;
  reg  [9:0]    top_n;

  always @(*) begin
    case (next_log2n)
      3'd3:    top_n = stage[104*10 +: 10];
      3'd4:    top_n = stage[112*10 +: 10];
      default: top_n = stage[128*10 +: 10];
    endcase
    for (e = 0; e < 224; e = e + 1) begin
      if (e == 63) begin
        tap_a = stage[62*10 +: 10];
        tap_c = stage[95*10 +: 10];
      end else if (e == 160) begin
        tap_a = top_n;
        tap_c = stage[161*10 +: 10];
      end else begin
        tap_a = stage[((e == 0) ? 0 : e - 1)*10 +: 10];
        tap_c = stage[((e == 223) ? 223 : e + 1)*10 +: 10];
      end
      filtered = {2'd0, tap_a} + {1'b0, stage[e*10 +: 10], 1'b0} + {2'd0, tap_c} + 12'd2;
      smooth_d[e*10 +: 10] = filtered[11:2];
      if (e < 64)
        smooth_we[e] = next_smooth & (e >= 65 - 2 * size_w);
      else if (e < 160)
        smooth_we[e] = next_smooth & (e >= 97 - size_w) & (e <= 94 + 2 * size_w);
      else
        smooth_we[e] = next_smooth & (e <= 158 + 2 * size_w);
    end
  end

  // next value of every entry
  reg [2239:0] entry_d;
  reg [223:0]  entry_we;

  always @(*) begin
    for (e = 0; e < 224; e = e + 1) begin
      case (state)
        ST_FILL: begin
          entry_we[e]         = bypass_we[e] | fill_we[e/4];
          entry_d[e*10 +: 10] = bypass_we[e] ? bypass_d[e*10 +: 10] : fill_d[e*10 +: 10];
        end
        ST_SUBST: begin
          entry_we[e]         = ~next_avail[e/4];
          entry_d[e*10 +: 10] = sub_value[e/4];
        end
        ST_SMOOTH: begin
          entry_we[e]         = smooth_we[e];
          entry_d[e*10 +: 10] = smooth_d[e*10 +: 10];
        end
        default: begin
          entry_we[e]         = 1'b0;
          entry_d[e*10 +: 10] = smooth_d[e*10 +: 10];
        end
      endcase
    end
  end

  // Every entry has a gate of its own, so that it needs no hold path.
  generate
    for (gi = 0; gi < 224; gi = gi + 1) begin : g_entry
      reg  [9:0] value;
      wire       entry_gclk;

      ipr_cg u_cg (
        .clk     (clk),
        .en      (entry_we[gi] | rst),
        .test_en (scan_en),
        .gclk    (entry_gclk)
      );

      always @(posedge entry_gclk)
        value <= entry_d[gi*10 +: 10];

      assign stage[gi*10 +: 10] = value;
    end
  endgenerate

  // DC sums: group sums at substitution, line sums at smoothing
  reg [287:0] group_sum;
  reg  [11:0] raw_sum;
  reg  [11:0] group_value;
  reg         in_dc;
  integer     n;

  always @(*) begin
    for (n = 0; n < 24; n = n + 1) begin
      e = (n < 8) ? (8 + n) : ((n < 16) ? (16 + n) : (24 + n));
      raw_sum = {2'd0, stage[(e*4)*10 +: 10]} + {2'd0, stage[(e*4+1)*10 +: 10]}
              + {2'd0, stage[(e*4+2)*10 +: 10]} + {2'd0, stage[(e*4+3)*10 +: 10]};
      group_value = next_avail[e] ? raw_sum : {sub_value[e], 2'b00};
      if (n < 8)
        in_dc = (n >= 8 - (size_w >> 2));
      else if (n < 16)
        in_dc = (n - 8 < (size_w >> 2));
      else
        in_dc = (n - 16 < (size_w >> 2));
      group_sum[n*12 +: 12] = in_dc ? group_value : 12'd0;
    end
  end

  reg [287:0] group_q;
  reg  [14:0] sum_left;
  reg  [14:0] sum_top;
  reg  [14:0] sum_right;

  wire gsum_gclk;
  wire lsum_gclk;

  ipr_cg u_cg_group_sum (
    .clk     (clk),
    .en      ((state == ST_SUBST) | rst),
    .test_en (scan_en),
    .gclk    (gsum_gclk)
  );

  always @(posedge gsum_gclk)
    group_q <= group_sum;

  reg [14:0] line_left;
  reg [14:0] line_top;
  reg [14:0] line_right;

  always @(*) begin
    line_left  = 15'd0;
    line_top   = 15'd0;
    line_right = 15'd0;
    for (n = 0; n < 8; n = n + 1) begin
      line_left  = line_left + {3'd0, group_q[n*12 +: 12]};
      line_top   = line_top + {3'd0, group_q[(8 + n)*12 +: 12]};
      line_right = line_right + {3'd0, group_q[(16 + n)*12 +: 12]};
    end
  end

  ipr_cg u_cg_line_sum (
    .clk     (clk),
    .en      ((state == ST_SMOOTH) | rst),
    .test_en (scan_en),
    .gclk    (lsum_gclk)
  );

  always @(posedge lsum_gclk) begin
    sum_left  <= line_left;
    sum_top   <= line_top;
    sum_right <= line_right;
  end

  wire [15:0] dc_left_sum  = {1'b0, sum_top} + {1'b0, sum_left} + {9'd0, size};
  wire [15:0] dc_right_sum = {1'b0, sum_top} + {1'b0, sum_right} + {9'd0, size};
  wire [15:0] dc_left      = dc_left_sum >> (next_log2n + 3'd1);
  wire [15:0] dc_right     = dc_right_sum >> (next_log2n + 3'd1);

  assign bank_ready   = (state == ST_WRITE);
  assign bank_wr      = dispatch;
  assign bank_wr_sel  = unit_bank;
  assign bank_wr_data = {dc_right[9:0], dc_left[9:0], stage};

  // flag a build in progress or a bypass write
  assign busy = (state != ST_FILL) | left_we_q | right_we_q | (|top_we_q);

endmodule
