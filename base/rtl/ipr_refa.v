// Reference array

module ipr_refa #(
  parameter LANES      = 2,
  parameter LANE_BUS_W = 793
) (
  input  wire                  clk,
  input  wire                  rst,
  input  wire                  scan_en,
  input  wire                  bank_wr,
  input  wire                  bank_wr_sel,
  input  wire [2259:0]         bank_wr_data,
  input  wire                  unit_start,
  output wire                  unit_ready,
  input  wire                  unit_bank,
  input  wire [2:0]            unit_log2n,
  input  wire [5:0]            unit_mode,
  input  wire                  unit_left,
  input  wire                  unit_right,
  input  wire                  hold,
  output wire [LANE_BUS_W-1:0] lane_bus,
  output wire                  busy
);

  localparam ENTRIES  = 226;
  localparam SEGMENTS = 14;
  localparam SEG_LEN  = 16;
  localparam WIN      = 35;
  localparam SRC      = 98;
  localparam SIDE_W   = 380;
  localparam CTRL_LSB = 2 * SIDE_W;

  // store both banks, one clock gate per segment of the strip
  wire [2259:0] bank0;
  wire [2259:0] bank1;
  wire [1:0]    bank_we;

  assign bank_we[0] = bank_wr & ~bank_wr_sel;
  assign bank_we[1] = bank_wr & bank_wr_sel;

  genvar b;
  genvar seg;
  generate
    for (b = 0; b < 2; b = b + 1) begin : g_bank
      for (seg = 0; seg < SEGMENTS; seg = seg + 1) begin : g_seg
        localparam LO  = seg * SEG_LEN * 10;
        localparam LEN = (seg == SEGMENTS - 1) ? (ENTRIES - seg * SEG_LEN) * 10 : SEG_LEN * 10;
        wire           seg_clk;
        reg  [LEN-1:0] store;

        ipr_cg u_cg (
          .clk     (clk),
          .en      (bank_we[b] | rst),
          .test_en (scan_en),
          .gclk    (seg_clk)
        );

        always @(posedge seg_clk) begin
          store <= bank_wr_data[LO +: LEN];
        end

        if (b == 0) begin : g_out0
          assign bank0[LO +: LEN] = store;
        end else begin : g_out1
          assign bank1[LO +: LEN] = store;
        end
      end
    end
  endgenerate

  // accept units and walk their groups
  reg        walking;
  reg  [4:0] group_x;
  reg  [4:0] row_y;
  reg  [5:0] size;
  reg  [3:0] size_hot;
  reg  [2:0] log2n;
  reg  [1:0] bank_hot;
  reg        is_planar;
  reg        is_bi;
  reg        is_hor;
  reg        is_ver;
  reg        special;
  reg  [6:0] angle;
  reg        side_left;
  reg        side_right;

  wire [5:0] next_x   = {1'b0, group_x} + LANES;
  wire       row_end  = next_x == size;
  wire       last_row = {1'b0, row_y} == size - 6'd1;
  wire       last     = row_end & last_row;
  wire       issue    = walking & ~hold;
  wire       accept   = unit_start & unit_ready;
  wire       advance  = issue & row_end & ~last_row;

  assign unit_ready = ~walking | (last & ~hold);
  assign busy       = walking;

  always @(posedge clk) begin
    if (rst) begin
      walking <= 1'b0;
    end else if (accept) begin
      walking <= 1'b1;
    end else if (issue & last) begin
      walking <= 1'b0;
    end
  end

  // decode the incoming mode
  reg       in_planar;
  reg       in_bi;
  reg       in_hor;
  reg       in_ver;
  reg [6:0] in_angle;

  always @(*) begin
    in_planar = unit_mode == 6'd1;
    in_bi     = unit_mode == 6'd2;
    in_hor    = (unit_mode >= 6'd3) & (unit_mode <= 6'd12);
    in_ver    = (unit_mode >= 6'd13) & (unit_mode <= 6'd32);
    case (unit_mode)
      6'd3:    in_angle = 7'd32;
      6'd4:    in_angle = 7'd29;
      6'd5:    in_angle = 7'd26;
      6'd6:    in_angle = 7'd21;
      6'd7:    in_angle = 7'd17;
      6'd8:    in_angle = 7'd13;
      6'd9:    in_angle = 7'd9;
      6'd10:   in_angle = 7'd5;
      6'd11:   in_angle = 7'd2;
      6'd13:   in_angle = -7'sd32;
      6'd14:   in_angle = -7'sd29;
      6'd15:   in_angle = -7'sd26;
      6'd16:   in_angle = -7'sd23;
      6'd17:   in_angle = -7'sd20;
      6'd18:   in_angle = -7'sd17;
      6'd19:   in_angle = -7'sd13;
      6'd20:   in_angle = -7'sd9;
      6'd21:   in_angle = -7'sd5;
      6'd22:   in_angle = -7'sd2;
      6'd24:   in_angle = 7'd2;
      6'd25:   in_angle = 7'd5;
      6'd26:   in_angle = 7'd9;
      6'd27:   in_angle = 7'd13;
      6'd28:   in_angle = 7'd17;
      6'd29:   in_angle = 7'd21;
      6'd30:   in_angle = 7'd26;
      6'd31:   in_angle = 7'd29;
      6'd32:   in_angle = 7'd32;
      default: in_angle = 7'd0;
    endcase
  end

  // Modes 3 and 13 (angles 32 and -32) start the window one sample later, which keeps
  // every shift within 0 to 63 and every tap offset within 0 to 31.
  wire in_special = (unit_mode == 6'd3) | (unit_mode == 6'd13);

  // hold the unit parameters
  wire unit_clk;

  ipr_cg u_cg_unit (
    .clk     (clk),
    .en      (accept | rst),
    .test_en (scan_en),
    .gclk    (unit_clk)
  );

  always @(posedge unit_clk) begin
    log2n      <= unit_log2n;
    size       <= 6'd1 << unit_log2n;
    size_hot   <= 4'd1 << (unit_log2n - 3'd2);
    bank_hot   <= {unit_bank, ~unit_bank};
    is_planar  <= in_planar;
    is_bi      <= in_bi;
    is_hor     <= in_hor;
    is_ver     <= in_ver;
    special    <= in_special;
    angle      <= in_angle;
    side_left  <= unit_left;
    side_right <= unit_right;
  end

  // step the group position
  wire walk_clk;

  ipr_cg u_cg_walk (
    .clk     (clk),
    .en      (accept | issue | rst),
    .test_en (scan_en),
    .gclk    (walk_clk)
  );

  always @(posedge walk_clk) begin
    if (accept) begin
      group_x <= 5'd0;
      row_y   <= 5'd0;
    end else if (issue & row_end) begin
      group_x <= 5'd0;
      row_y   <= row_y + 5'd1;
    end else if (issue) begin
      group_x <= next_x[4:0];
    end
  end

  // place the window of the next row
  reg  signed [11:0] row_pos;
  reg         [5:0]  row_shift_l;
  reg         [5:0]  row_shift_r;
  reg                row_low;
  reg         [7:0]  row_high;

  wire signed [11:0] angle_ext = {{5{angle[6]}}, angle};
  wire signed [11:0] next_pos  = row_pos + angle_ext;
  wire signed [7:0]  next_idx  = {next_pos[11], next_pos[11:5]};
  wire signed [7:0]  next_y    = {3'd0, row_y} + 8'sd1;
  wire signed [7:0]  size_s    = {2'b0, size};

  reg signed [7:0] base;

  always @(*) begin
    if (is_ver) begin
      base = special ? next_idx : next_idx - 8'sd1;
    end else if (is_hor) begin
      base = special ? next_y : next_y - 8'sd1;
    end else begin
      base = -8'sd1;
    end
  end

  wire signed [7:0] shift_a_l = base + 8'sd32;
  wire signed [7:0] shift_a_r = base + 8'sd64 - size_s;
  wire signed [7:0] shift_b   = base + 8'sd1;
  wire              low_a     = base == -size_s - 8'sd1;
  wire              low_b     = base == -8'sd1;
  wire              high1     = base >= size_s - 8'sd1;
  wire              high2     = base >= size_s - 8'sd2;

  // place the window of row 0
  // Row 0 is decoded from the mode alone, so that the first group issues in the cycle
  // after acceptance.
  wire       first_up   = (unit_mode == 6'd3) | (unit_mode == 6'd32);
  wire       first_down = (unit_mode >= 6'd14) & (unit_mode <= 6'd22);
  wire [5:0] first_a_l  = first_up ? 6'd32 : (first_down ? 6'd30 : 6'd31);
  wire [5:0] first_a_r  = first_a_l + 6'd32 - (6'd1 << unit_log2n);
  wire [5:0] first_b    = first_up ? 6'd1 : 6'd0;

  wire row_clk;

  ipr_cg u_cg_row (
    .clk     (clk),
    .en      (accept | advance | rst),
    .test_en (scan_en),
    .gclk    (row_clk)
  );

  always @(posedge row_clk) begin
    if (accept) begin
      row_pos     <= {{5{in_angle[6]}}, in_angle};
      row_shift_l <= in_hor ? first_b : first_a_l;
      row_shift_r <= in_hor ? first_b : first_a_r;
      row_low     <= in_hor & ~in_special;
      row_high    <= 8'd0;
    end else begin
      row_pos     <= next_pos;
      row_shift_l <= is_hor ? shift_b[5:0] : shift_a_l[5:0];
      row_shift_r <= is_hor ? shift_b[5:0] : shift_a_r[5:0];
      row_low     <= is_hor ? low_b : low_a;
      row_high    <= {high2 & size_hot[3], high1 & size_hot[3],
                      high2 & size_hot[2], high1 & size_hot[2],
                      high2 & size_hot[1], high1 & size_hot[1],
                      high2 & size_hot[0], high1 & size_hot[0]};
    end
  end

  // select the unit's bank
  wire [2259:0] cur = ({2260{bank_hot[0]}} & bank0) | ({2260{bank_hot[1]}} & bank1);

  // pick the clamp samples and the extra samples of each side
  reg [9:0] low_l;
  reg [9:0] high_l;
  reg [9:0] low_r;
  reg [9:0] high_r;
  reg [9:0] bn_l;
  reg [9:0] bn_r;

  always @(*) begin
    case (size_hot)
      4'b0001: begin
        low_l  = is_hor ? cur[63*10 +: 10] : cur[92*10 +: 10];
        high_l = is_hor ? cur[56*10 +: 10] : cur[103*10 +: 10];
        low_r  = is_hor ? cur[160*10 +: 10] : cur[103*10 +: 10];
        high_r = is_hor ? cur[167*10 +: 10] : cur[92*10 +: 10];
        bn_l   = cur[59*10 +: 10];
        bn_r   = cur[164*10 +: 10];
      end
      4'b0010: begin
        low_l  = is_hor ? cur[63*10 +: 10] : cur[88*10 +: 10];
        high_l = is_hor ? cur[48*10 +: 10] : cur[111*10 +: 10];
        low_r  = is_hor ? cur[160*10 +: 10] : cur[111*10 +: 10];
        high_r = is_hor ? cur[175*10 +: 10] : cur[88*10 +: 10];
        bn_l   = cur[55*10 +: 10];
        bn_r   = cur[168*10 +: 10];
      end
      4'b0100: begin
        low_l  = is_hor ? cur[63*10 +: 10] : cur[80*10 +: 10];
        high_l = is_hor ? cur[32*10 +: 10] : cur[127*10 +: 10];
        low_r  = is_hor ? cur[160*10 +: 10] : cur[127*10 +: 10];
        high_r = is_hor ? cur[191*10 +: 10] : cur[80*10 +: 10];
        bn_l   = cur[47*10 +: 10];
        bn_r   = cur[176*10 +: 10];
      end
      default: begin
        low_l  = is_hor ? cur[63*10 +: 10] : cur[64*10 +: 10];
        high_l = is_hor ? cur[0*10 +: 10] : cur[159*10 +: 10];
        low_r  = is_hor ? cur[160*10 +: 10] : cur[159*10 +: 10];
        high_r = is_hor ? cur[223*10 +: 10] : cur[64*10 +: 10];
        bn_l   = cur[31*10 +: 10];
        bn_r   = cur[192*10 +: 10];
      end
    endcase
  end

  wire [319:0] column_l = cur[32*10 +: 320];
  wire [319:0] column_r = cur[160*10 +: 320];
  wire [4:0]   by_at_l  = ~row_y;
  wire [9:0]   by_l     = column_l[by_at_l * 10 +: 10];
  wire [9:0]   by_r     = column_r[row_y * 10 +: 10];

  // lay out each side's line in window order
  // The left side reads the top row upward or the left column downward from entry 64, the
  // right side the top row downward or the right column upward from entry 159.
  wire [SRC*10-1:0] src_l;
  wire [SRC*10-1:0] src_r;

  genvar k;
  generate
    for (k = 0; k < SRC; k = k + 1) begin : g_src
      if (k <= 64) begin : g_lb
        assign src_l[k*10 +: 10] = is_hor ? cur[(64 - k)*10 +: 10] : cur[(64 + k)*10 +: 10];
      end else begin : g_la
        assign src_l[k*10 +: 10] = is_hor ? 10'd0 : cur[(64 + k)*10 +: 10];
      end
      if (159 + k < ENTRIES) begin : g_rb
        assign src_r[k*10 +: 10] = is_hor ? cur[(159 + k)*10 +: 10] : cur[(159 - k)*10 +: 10];
      end else begin : g_ra
        assign src_r[k*10 +: 10] = is_hor ? 10'd0 : cur[(159 - k)*10 +: 10];
      end
    end
  endgenerate

  // shift each line by its row offset, widest step first
  wire [WIN*10-1:0] win_l;
  wire [WIN*10-1:0] win_r;

  genvar side;
  genvar i;
  generate
    for (side = 0; side < 2; side = side + 1) begin : g_side
      wire [SRC*10-1:0] src   = (side == 0) ? src_l : src_r;
      wire [5:0]        shift = (side == 0) ? row_shift_l : row_shift_r;
      wire [9:0]        low   = (side == 0) ? low_l : low_r;
      wire [9:0]        high  = (side == 0) ? high_l : high_r;
      wire [66*10-1:0]  s32;
      wire [50*10-1:0]  s16;
      wire [42*10-1:0]  s8;
      wire [38*10-1:0]  s4;
      wire [36*10-1:0]  s2;
      wire [35*10-1:0]  s1;
      wire [WIN*10-1:0] win;

      for (i = 0; i < 66; i = i + 1) begin : g_s32
        assign s32[i*10 +: 10] = shift[5] ? src[(i+32)*10 +: 10] : src[i*10 +: 10];
      end
      for (i = 0; i < 50; i = i + 1) begin : g_s16
        assign s16[i*10 +: 10] = shift[4] ? s32[(i+16)*10 +: 10] : s32[i*10 +: 10];
      end
      for (i = 0; i < 42; i = i + 1) begin : g_s8
        assign s8[i*10 +: 10] = shift[3] ? s16[(i+8)*10 +: 10] : s16[i*10 +: 10];
      end
      for (i = 0; i < 38; i = i + 1) begin : g_s4
        assign s4[i*10 +: 10] = shift[2] ? s8[(i+4)*10 +: 10] : s8[i*10 +: 10];
      end
      for (i = 0; i < 36; i = i + 1) begin : g_s2
        assign s2[i*10 +: 10] = shift[1] ? s4[(i+2)*10 +: 10] : s4[i*10 +: 10];
      end
      for (i = 0; i < 35; i = i + 1) begin : g_s1
        assign s1[i*10 +: 10] = shift[0] ? s2[(i+1)*10 +: 10] : s2[i*10 +: 10];
      end

      // clamp the first sample and the two past the line end
      // No other window position can fall outside the line, at any size or row.
      for (i = 0; i < WIN; i = i + 1) begin : g_clamp
        if (i == 0) begin : g_low
          assign win[i*10 +: 10] = row_low ? low : s1[i*10 +: 10];
        end else if (i == 5 || i == 6 || i == 9 || i == 10 || i == 17 || i == 18 || i == 33 || i == 34) begin : g_high
          localparam H = (i == 5) ? 0 : (i == 6) ? 1 : (i == 9) ? 2 : (i == 10) ? 3 :
                         (i == 17) ? 4 : (i == 18) ? 5 : (i == 33) ? 6 : 7;
          assign win[i*10 +: 10] = row_high[H] ? high : s1[i*10 +: 10];
        end else begin : g_pass
          assign win[i*10 +: 10] = s1[i*10 +: 10];
        end
      end
    end
  endgenerate

  assign win_l = g_side[0].win;
  assign win_r = g_side[1].win;

  // register the group's samples toward the lanes
  reg [2*SIDE_W-1:0] bus_data;
  wire               bus_clk;

  ipr_cg u_cg_bus (
    .clk     (clk),
    .en      (issue | rst),
    .test_en (scan_en),
    .gclk    (bus_clk)
  );

  always @(posedge bus_clk) begin
    bus_data <= {cur[225*10 +: 10], bn_r, by_r, win_r,
                 cur[224*10 +: 10], bn_l, by_l, win_l};
  end

  assign lane_bus[CTRL_LSB-1:0] = bus_data;

  // drive the group fields straight from the walk registers
  // The lanes take these one cycle ahead of the samples and compute each column's tap
  // offset while the window is being selected.
  assign lane_bus[CTRL_LSB]                = walking;
  assign lane_bus[CTRL_LSB+1]              = last;
  assign lane_bus[CTRL_LSB+6:CTRL_LSB+2]   = group_x;
  assign lane_bus[CTRL_LSB+11:CTRL_LSB+7]  = row_y;
  assign lane_bus[CTRL_LSB+14:CTRL_LSB+12] = log2n;
  assign lane_bus[CTRL_LSB+15]             = is_planar;
  assign lane_bus[CTRL_LSB+16]             = is_bi;
  assign lane_bus[CTRL_LSB+17]             = is_hor;
  assign lane_bus[CTRL_LSB+18]             = is_ver;
  assign lane_bus[CTRL_LSB+19]             = special;
  assign lane_bus[CTRL_LSB+25:CTRL_LSB+20] = angle[5:0];
  assign lane_bus[CTRL_LSB+30:CTRL_LSB+26] = row_pos[4:0];
  assign lane_bus[CTRL_LSB+31]             = side_left;
  assign lane_bus[CTRL_LSB+32]             = side_right;

endmodule
