// Prediction lane

module ipr_lane #(
  parameter LANES      = 2,
  parameter INDEX      = 0,
  parameter LANE_BUS_W = 793
) (
  input  wire                  clk,
  input  wire                  rst,
  input  wire                  scan_en,
  input  wire                  hold,
  input  wire [LANE_BUS_W-1:0] lane_bus,
  output wire                  pred_valid,
  output wire                  pred_last,
  output wire [9:0]            pred_sample,
  output wire                  busy
);

  localparam WIN      = 35;
  localparam SIDE_W   = 380;
  localparam CTRL_LSB = 2 * SIDE_W;

  localparam [4:0] COLUMN = INDEX;

  // take the group fields one cycle ahead of the samples
  wire       in_valid   = lane_bus[CTRL_LSB];
  wire       in_last    = lane_bus[CTRL_LSB+1];
  wire [4:0] in_x       = lane_bus[CTRL_LSB+6:CTRL_LSB+2] | COLUMN;
  wire [4:0] in_y       = lane_bus[CTRL_LSB+11:CTRL_LSB+7];
  wire [2:0] in_log2n   = lane_bus[CTRL_LSB+14:CTRL_LSB+12];
  wire       in_planar  = lane_bus[CTRL_LSB+15];
  wire       in_bi      = lane_bus[CTRL_LSB+16];
  wire       in_hor     = lane_bus[CTRL_LSB+17];
  wire       in_ver     = lane_bus[CTRL_LSB+18];
  wire       in_special = lane_bus[CTRL_LSB+19];
  wire [5:0] in_angle   = lane_bus[CTRL_LSB+25:CTRL_LSB+20];
  wire [4:0] in_frac    = lane_bus[CTRL_LSB+30:CTRL_LSB+26];
  wire       in_left    = lane_bus[CTRL_LSB+31];
  wire       in_right   = lane_bus[CTRL_LSB+32];

  // step the valid bits
  reg valid_e;
  reg valid_t;
  reg valid_p;
  reg valid_m;
  reg valid_b;

  always @(posedge clk) begin
    if (rst) begin
      valid_e <= 1'b0;
      valid_t <= 1'b0;
      valid_p <= 1'b0;
      valid_m <= 1'b0;
      valid_b <= 1'b0;
    end else if (~hold) begin
      valid_e <= in_valid;
      valid_t <= valid_e;
      valid_p <= valid_t;
      valid_m <= valid_p;
      valid_b <= valid_m;
    end
  end

  // mirror the column for the right side
  wire [4:0] size_mask = (5'd1 << in_log2n) - 5'd1;
  wire [4:0] col_l     = in_x;
  wire [4:0] col_r     = ~in_x & size_mask;

  // find the horizontal displacement of this column
  wire [10:0] pos_l = ({5'd0, col_l} + 11'd1) * {5'd0, in_angle};
  wire [10:0] pos_r = ({5'd0, col_r} + 11'd1) * {5'd0, in_angle};

  wire       hor_step = in_hor & ~in_special;
  wire [4:0] tap_l    = hor_step ? pos_l[9:5] : col_l;
  wire [4:0] tap_r    = hor_step ? pos_r[9:5] : col_r;
  wire [4:0] frac_l   = hor_step ? pos_l[4:0] : (in_ver ? in_frac : 5'd0);
  wire [4:0] frac_r   = hor_step ? pos_r[4:0] : (in_ver ? in_frac : 5'd0);

  // register tap offsets and phases
  reg  [4:0] e_tap_l;
  reg  [4:0] e_tap_r;
  reg  [4:0] e_frac_l;
  reg  [4:0] e_frac_r;
  reg  [4:0] e_x;
  reg  [4:0] e_y;
  reg  [3:0] e_size_hot;
  reg        e_planar;
  reg        e_bi;
  reg        e_angular;
  reg        e_tap0;
  reg        e_left;
  reg        e_right;
  reg        e_last;
  wire       e_clk;

  ipr_cg u_cg_e (
    .clk     (clk),
    .en      ((in_valid & ~hold) | rst),
    .test_en (scan_en),
    .gclk    (e_clk)
  );

  always @(posedge e_clk) begin
    e_tap_l    <= tap_l;
    e_tap_r    <= tap_r;
    e_frac_l   <= frac_l;
    e_frac_r   <= frac_r;
    e_x        <= in_x;
    e_y        <= in_y;
    e_size_hot <= 4'd1 << (in_log2n - 3'd2);
    e_planar   <= in_planar;
    e_bi       <= in_bi;
    e_angular  <= in_hor | in_ver;
    e_tap0     <= in_ver & in_special;
    e_left     <= in_left;
    e_right    <= in_right;
    e_last     <= in_last;
  end

  // gate the stage clocks
  wire t_clk;
  wire p_clk;
  wire m_clk;

  ipr_cg u_cg_t (
    .clk     (clk),
    .en      ((valid_e & ~hold) | rst),
    .test_en (scan_en),
    .gclk    (t_clk)
  );

  ipr_cg u_cg_p (
    .clk     (clk),
    .en      ((valid_t & ~hold) | rst),
    .test_en (scan_en),
    .gclk    (p_clk)
  );

  ipr_cg u_cg_m (
    .clk     (clk),
    .en      ((valid_p & ~hold) | rst),
    .test_en (scan_en),
    .gclk    (m_clk)
  );

  // select the taps and weights of both sides
  // DC, planar and bi-directional use the same four-tap sum as the angular modes, with
  // other operands and with weights scaled to a sum of 64.
  wire [4:0] e_mask = {e_size_hot[3], e_size_hot[3] | e_size_hot[2],
                       e_size_hot[3] | e_size_hot[2] | e_size_hot[1], 2'b11};
  wire [2:0] e_scale = e_size_hot[0] ? 3'd3 : e_size_hot[1] ? 3'd2 : e_size_hot[2] ? 3'd1 : 3'd0;

  // scale the planar distances
  wire [5:0] wy_far  = {1'b0, ~e_y & e_mask} << e_scale;
  wire [6:0] wy_near = ({2'b0, e_y} + 7'd1) << e_scale;

  genvar side;
  genvar i;
  generate
    for (side = 0; side < 2; side = side + 1) begin : g_side
      wire [WIN*10-1:0] win  = lane_bus[side*SIDE_W +: WIN*10];
      wire [9:0]        by   = lane_bus[side*SIDE_W + 350 +: 10];
      wire [9:0]        bn   = lane_bus[side*SIDE_W + 360 +: 10];
      wire [9:0]        dc   = lane_bus[side*SIDE_W + 370 +: 10];
      wire [4:0]        tap  = (side == 0) ? e_tap_l : e_tap_r;
      wire [4:0]        frac = (side == 0) ? e_frac_l : e_frac_r;
      wire [4:0]        col  = (side == 0) ? e_x : (~e_x & e_mask);
      wire [19*10-1:0]  s16;
      wire [11*10-1:0]  s8;
      wire [7*10-1:0]   s4;
      wire [5*10-1:0]   s2;
      wire [4*10-1:0]   s1;

      // pick four consecutive samples, widest step first
      for (i = 0; i < 19; i = i + 1) begin : g_s16
        assign s16[i*10 +: 10] = tap[4] ? win[(i+16)*10 +: 10] : win[i*10 +: 10];
      end
      for (i = 0; i < 11; i = i + 1) begin : g_s8
        assign s8[i*10 +: 10] = tap[3] ? s16[(i+8)*10 +: 10] : s16[i*10 +: 10];
      end
      for (i = 0; i < 7; i = i + 1) begin : g_s4
        assign s4[i*10 +: 10] = tap[2] ? s8[(i+4)*10 +: 10] : s8[i*10 +: 10];
      end
      for (i = 0; i < 5; i = i + 1) begin : g_s2
        assign s2[i*10 +: 10] = tap[1] ? s4[(i+2)*10 +: 10] : s4[i*10 +: 10];
      end
      for (i = 0; i < 4; i = i + 1) begin : g_s1
        assign s1[i*10 +: 10] = tap[0] ? s2[(i+1)*10 +: 10] : s2[i*10 +: 10];
      end

      // pick the top sample at the unit size
      wire [9:0] an = e_size_hot[0] ? win[5*10 +: 10] :
                      e_size_hot[1] ? win[9*10 +: 10] :
                      e_size_hot[2] ? win[17*10 +: 10] : win[33*10 +: 10];

      // choose the operands
      wire [9:0] t0 = (e_planar | e_bi) ? by : s1[0 +: 10];
      wire [9:0] t1 = (e_angular | e_planar | e_bi) ? s1[10 +: 10] : dc;
      wire [9:0] t2 = e_planar ? an : s1[20 +: 10];
      wire [9:0] t3 = e_planar ? bn : s1[30 +: 10];

      // look up the filter phase
      reg signed [7:0] f0;
      reg signed [7:0] f1;
      reg signed [7:0] f2;
      reg signed [7:0] f3;

      always @(*) begin
        case (frac)
          5'd0:  begin f0 =  8'sd0; f1 = 8'sd64; f2 =  8'sd0; f3 =  8'sd0; end
          5'd1:  begin f0 = -8'sd1; f1 = 8'sd64; f2 =  8'sd1; f3 =  8'sd0; end
          5'd2:  begin f0 = -8'sd2; f1 = 8'sd64; f2 =  8'sd2; f3 =  8'sd0; end
          5'd3:  begin f0 = -8'sd2; f1 = 8'sd62; f2 =  8'sd4; f3 =  8'sd0; end
          5'd4:  begin f0 = -8'sd3; f1 = 8'sd61; f2 =  8'sd6; f3 =  8'sd0; end
          5'd5:  begin f0 = -8'sd4; f1 = 8'sd61; f2 =  8'sd8; f3 = -8'sd1; end
          5'd6:  begin f0 = -8'sd4; f1 = 8'sd59; f2 = 8'sd10; f3 = -8'sd1; end
          5'd7:  begin f0 = -8'sd4; f1 = 8'sd57; f2 = 8'sd12; f3 = -8'sd1; end
          5'd8:  begin f0 = -8'sd5; f1 = 8'sd56; f2 = 8'sd15; f3 = -8'sd2; end
          5'd9:  begin f0 = -8'sd5; f1 = 8'sd54; f2 = 8'sd17; f3 = -8'sd2; end
          5'd10: begin f0 = -8'sd5; f1 = 8'sd51; f2 = 8'sd20; f3 = -8'sd2; end
          5'd11: begin f0 = -8'sd5; f1 = 8'sd49; f2 = 8'sd22; f3 = -8'sd2; end
          5'd12: begin f0 = -8'sd5; f1 = 8'sd47; f2 = 8'sd25; f3 = -8'sd3; end
          5'd13: begin f0 = -8'sd5; f1 = 8'sd44; f2 = 8'sd28; f3 = -8'sd3; end
          5'd14: begin f0 = -8'sd4; f1 = 8'sd41; f2 = 8'sd30; f3 = -8'sd3; end
          5'd15: begin f0 = -8'sd4; f1 = 8'sd39; f2 = 8'sd33; f3 = -8'sd4; end
          5'd16: begin f0 = -8'sd4; f1 = 8'sd36; f2 = 8'sd36; f3 = -8'sd4; end
          5'd17: begin f0 = -8'sd4; f1 = 8'sd33; f2 = 8'sd39; f3 = -8'sd4; end
          5'd18: begin f0 = -8'sd3; f1 = 8'sd30; f2 = 8'sd41; f3 = -8'sd4; end
          5'd19: begin f0 = -8'sd3; f1 = 8'sd28; f2 = 8'sd44; f3 = -8'sd5; end
          5'd20: begin f0 = -8'sd3; f1 = 8'sd25; f2 = 8'sd47; f3 = -8'sd5; end
          5'd21: begin f0 = -8'sd2; f1 = 8'sd22; f2 = 8'sd49; f3 = -8'sd5; end
          5'd22: begin f0 = -8'sd2; f1 = 8'sd20; f2 = 8'sd51; f3 = -8'sd5; end
          5'd23: begin f0 = -8'sd2; f1 = 8'sd17; f2 = 8'sd54; f3 = -8'sd5; end
          5'd24: begin f0 = -8'sd2; f1 = 8'sd15; f2 = 8'sd56; f3 = -8'sd5; end
          5'd25: begin f0 = -8'sd1; f1 = 8'sd12; f2 = 8'sd57; f3 = -8'sd4; end
          5'd26: begin f0 = -8'sd1; f1 = 8'sd10; f2 = 8'sd59; f3 = -8'sd4; end
          5'd27: begin f0 = -8'sd1; f1 =  8'sd8; f2 = 8'sd61; f3 = -8'sd4; end
          5'd28: begin f0 =  8'sd0; f1 =  8'sd6; f2 = 8'sd61; f3 = -8'sd3; end
          5'd29: begin f0 =  8'sd0; f1 =  8'sd4; f2 = 8'sd62; f3 = -8'sd2; end
          5'd30: begin f0 =  8'sd0; f1 =  8'sd2; f2 = 8'sd64; f3 = -8'sd2; end
          default: begin f0 = 8'sd0; f1 = 8'sd1; f2 = 8'sd64; f3 = -8'sd1; end
        endcase
      end

      wire [5:0] wx_far  = {1'b0, ~col & e_mask} << e_scale;
      wire [6:0] wx_near = ({2'b0, col} + 7'd1) << e_scale;

      // choose the weights
      // Mode 13 starts its window one sample later, so its one tap is the first.
      reg signed [7:0] w0;
      reg signed [7:0] w1;
      reg signed [7:0] w2;
      reg signed [7:0] w3;

      always @(*) begin
        if (e_angular & e_tap0) begin
          w0 = 8'sd64;
          w1 = 8'sd0;
          w2 = 8'sd0;
          w3 = 8'sd0;
        end else if (e_angular) begin
          w0 = f0;
          w1 = f1;
          w2 = f2;
          w3 = f3;
        end else if (e_planar) begin
          w0 = {2'b0, wx_far};
          w1 = {2'b0, wy_far};
          w2 = {1'b0, wx_near};
          w3 = {1'b0, wy_near};
        end else if (e_bi) begin
          w0 = 8'sd32;
          w1 = 8'sd32;
          w2 = 8'sd0;
          w3 = 8'sd0;
        end else begin
          w0 = 8'sd0;
          w1 = 8'sd64;
          w2 = 8'sd0;
          w3 = 8'sd0;
        end
      end

      // register taps and weights
      reg        [39:0] t_taps;
      reg signed [7:0]  t_w0;
      reg signed [7:0]  t_w1;
      reg signed [7:0]  t_w2;
      reg signed [7:0]  t_w3;

      always @(posedge t_clk) begin
        t_taps <= {t3, t2, t1, t0};
        t_w0   <= w0;
        t_w1   <= w1;
        t_w2   <= w2;
        t_w3   <= w3;
      end

      // add the products in pairs
      wire signed [17:0] pair_lo = t_w0 * $signed({1'b0, t_taps[9:0]}) + t_w1 * $signed({1'b0, t_taps[19:10]});
      wire signed [17:0] pair_hi = t_w2 * $signed({1'b0, t_taps[29:20]}) + t_w3 * $signed({1'b0, t_taps[39:30]});

      reg signed [17:0] p_lo;
      reg signed [17:0] p_hi;

      always @(posedge p_clk) begin
        p_lo <= pair_lo;
        p_hi <= pair_hi;
      end

      // round and clip the sum
      wire signed [17:0] sum     = p_lo + p_hi + 18'sd32;
      wire        [9:0]  clipped = sum[17] ? 10'd0 : (sum[16] ? 10'd1023 : sum[15:6]);

      reg [9:0] m_pred;

      always @(posedge m_clk) begin
        m_pred <= clipped;
      end
    end
  endgenerate

  // carry the group fields along
  reg  [4:0] t_x;
  reg  [3:0] t_size_hot;
  reg        t_left;
  reg        t_right;
  reg        t_last;

  always @(posedge t_clk) begin
    t_x        <= e_x;
    t_size_hot <= e_size_hot;
    t_left     <= e_left;
    t_right    <= e_right;
    t_last     <= e_last;
  end

  reg  [4:0] p_x;
  reg  [3:0] p_size_hot;
  reg        p_left;
  reg        p_right;
  reg        p_last;

  always @(posedge p_clk) begin
    p_x        <= t_x;
    p_size_hot <= t_size_hot;
    p_left     <= t_left;
    p_right    <= t_right;
    p_last     <= t_last;
  end

  // weigh the sides by distance, to a sum of 64
  wire [2:0] p_scale = p_size_hot[0] ? 3'd3 : p_size_hot[1] ? 3'd2 : p_size_hot[2] ? 3'd1 : 3'd0;
  wire [4:0] p_mask  = {p_size_hot[3], p_size_hot[3] | p_size_hot[2],
                        p_size_hot[3] | p_size_hot[2] | p_size_hot[1], 2'b11};
  wire [6:0] both_l  = {1'b0, ~p_x & p_mask, 1'b1} << p_scale;
  wire [6:0] both_r  = {1'b0, p_x, 1'b1} << p_scale;

  reg [6:0] weight_l;
  reg [6:0] weight_r;

  always @(*) begin
    if (p_left & p_right) begin
      weight_l = both_l;
      weight_r = both_r;
    end else if (p_right) begin
      weight_l = 7'd0;
      weight_r = 7'd64;
    end else begin
      weight_l = 7'd64;
      weight_r = 7'd0;
    end
  end

  reg  [6:0] m_weight_l;
  reg  [6:0] m_weight_r;
  reg        m_last;

  always @(posedge m_clk) begin
    m_weight_l <= weight_l;
    m_weight_r <= weight_r;
    m_last     <= p_last;
  end

  // blend the sides
  wire [15:0] blend = m_weight_l * g_side[0].m_pred + m_weight_r * g_side[1].m_pred + 16'd32;

  reg  [9:0] b_pred;
  reg        b_last;
  wire       b_clk;

  ipr_cg u_cg_b (
    .clk     (clk),
    .en      ((valid_m & ~hold) | rst),
    .test_en (scan_en),
    .gclk    (b_clk)
  );

  always @(posedge b_clk) begin
    b_pred <= blend[15:6];
  end

  always @(posedge b_clk) begin
    if (rst) begin
      b_last <= 1'b0;
    end else begin
      b_last <= m_last;
    end
  end

  assign pred_valid  = valid_b;
  assign pred_last   = b_last;
  assign pred_sample = b_pred;
  assign busy        = valid_e | valid_t | valid_p | valid_m | valid_b;

endmodule
