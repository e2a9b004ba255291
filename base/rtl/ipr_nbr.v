// Neighbor stores

module ipr_nbr #(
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
  input  wire [55:0]         prefetch_avail,
  input  wire [6:0]          ctu_x,
  input  wire [6:0]          ctu_y,
  input  wire                ctu_parity,
  input  wire                prev_ctu_valid,
  input  wire [6:0]          prev_ctu_x,
  input  wire [6:0]          prev_ctu_y,
  input  wire                tail_start,
  input  wire                prefetch_start,
  input  wire                copy_start,
  input  wire [6:0]          copy_ctu_x,
  input  wire                copy_parity,
  input  wire                dispatch,
  output wire                tail_busy,
  output wire                prefetch_done,
  output wire                copy_busy,
  output wire                writeback_busy,
  output wire [79:0]         left_data,
  output wire [79:0]         right_data,
  output wire [159:0]        pair_data,
  output wire [319:0]        line_data,
  output reg  [15:0]         fill_left,
  output reg  [15:0]         fill_right,
  output reg  [23:0]         fill_top,
  output reg  [1:0]          fill_top_source,
  output reg  [2:0]          tail_load,
  output wire                busy
);

  localparam [1:0] SRC_PAIR = 2'd0;
  localparam [1:0] SRC_LINE = 2'd1;
  localparam [1:0] SRC_TAIL = 2'd2;

  localparam [5:0] STEP = LANES;

  // lowest set bit
  function [4:0] lowest;
    input [31:0] bits;
    integer i;
    begin
      lowest = 5'd0;
      for (i = 31; i >= 0; i = i - 1)
        if (bits[i])
          lowest = i[4:0];
    end
  endfunction

  // store access state
  reg [1:0] he_state;
  reg [1:0] vel_state;
  reg [1:0] ver_state;
  reg       he_bank;
  reg       he_partial;
  reg       he_half;
  reg       col_partial;
  reg       col_half;
  reg [7:0] he_addr;
  reg [7:0] vel_addr;
  reg [7:0] ver_addr;

  wire [127:0] he0_rd;
  wire [127:0] he1_rd;
  wire [127:0] vel_rd;
  wire [127:0] ver_rd;
  wire [127:0] al0_rd;
  wire [127:0] al1_rd;
  wire [127:0] al2_rd;

  assign left_data  = vel_rd[79:0];
  assign right_data = ver_rd[79:0];
  assign pair_data  = {he1_rd[79:0], he0_rd[79:0]};
  assign line_data  = {al2_rd[63:0], al1_rd, al0_rd};

  // write-back unit, taken at dispatch
  reg [1:0] wb_comp;
  reg [5:0] wb_xin;
  reg [5:0] wb_yin;
  reg [2:0] wb_log2n;
  reg       wb_parity;

  wire wb_gclk;

  ipr_cg u_cg_wb (
    .clk     (clk),
    .en      (dispatch | rst),
    .test_en (scan_en),
    .gclk    (wb_gclk)
  );

  wire next_luma = (next_comp == 2'd0);

  always @(posedge wb_gclk) begin
    wb_comp   <= next_comp;
    wb_xin    <= next_luma ? next_x0[5:0] : {1'b0, next_x0[4:0]};
    wb_yin    <= next_luma ? next_y0[5:0] : {1'b0, next_y0[4:0]};
    wb_log2n  <= next_log2n;
    wb_parity <= ctu_parity;
  end

  wire       wb_luma = (wb_comp == 2'd0);
  wire [5:0] wb_n    = 6'd1 << wb_log2n;
  wire       wb_four = (wb_log2n == 3'd2);
  wire [5:0] wb_row  = wb_yin + {1'b0, rec_y};
  wire [5:0] wb_col  = wb_xin + {1'b0, rec_x};

  // gather the bottom rows (every row with y mod 4 = 3)
  wire       he_row  = rec_valid & (rec_y[1:0] == 2'b11);
  wire [2:0] he_pos  = wb_col[2:0];
  wire       he_end  = ({1'b0, he_pos} + STEP[3:0] == 4'd8) | ({1'b0, rec_x} + STEP == wb_n);
  wire       he_done = he_row & he_end;

  reg [79:0] he_gather;

  wire he_gclk;

  ipr_cg u_cg_he_gather (
    .clk     (clk),
    .en      (he_row | rst),
    .test_en (scan_en),
    .gclk    (he_gclk)
  );

  integer p;

  always @(posedge he_gclk) begin
    for (p = 0; p < 8; p = p + 1)
      if (p / LANES == {29'd0, he_pos} / LANES)
        he_gather[p*10 +: 10] <= rec_data[(p % LANES)*10 +: 10];
  end

  wire [7:0] wb_base  = {2'b10, wb_comp[1], 5'd0};
  wire [7:0] he_local = wb_luma ? {1'b0, wb_row[5:2], wb_col[5:3]}
                                : (wb_base + {3'd0, wb_row[4:2], 2'd0} + {6'd0, wb_col[4:3]});
  wire [8:0] he_index = {1'b0, wb_parity, 7'd0} + {2'd0, wb_parity, 6'd0} + {1'b0, he_local};

  // gather the right column into VEL and the left column into VER
  wire       vel_hit  = rec_valid & ({1'b0, rec_x} + STEP == wb_n);
  wire       ver_hit  = rec_valid & (rec_x == 5'd0);
  wire [2:0] col_pos  = wb_row[2:0];
  wire       col_end  = (col_pos == 3'd7) | ({1'b0, rec_y} == wb_n - 6'd1);
  wire       vel_done = vel_hit & col_end;
  wire       ver_done = ver_hit & col_end;

  reg [79:0] vel_gather;
  reg [79:0] ver_gather;

  wire vel_gclk;
  wire ver_gclk;

  ipr_cg u_cg_vel_gather (
    .clk     (clk),
    .en      (vel_hit | rst),
    .test_en (scan_en),
    .gclk    (vel_gclk)
  );

  ipr_cg u_cg_ver_gather (
    .clk     (clk),
    .en      (ver_hit | rst),
    .test_en (scan_en),
    .gclk    (ver_gclk)
  );

  // Write the column slot by constant index: a variable part-select on the
  // left-hand side reads differently in some front ends.
  integer vel_p;
  integer ver_p;

  always @(posedge vel_gclk) begin
    for (vel_p = 0; vel_p < 8; vel_p = vel_p + 1)
      if (vel_p == {29'd0, col_pos})
        vel_gather[vel_p*10 +: 10] <= rec_data[(LANES-1)*10 +: 10];
  end

  always @(posedge ver_gclk) begin
    for (ver_p = 0; ver_p < 8; ver_p = ver_p + 1)
      if (ver_p == {29'd0, col_pos})
        ver_gather[ver_p*10 +: 10] <= rec_data[9:0];
  end

  // The last column of a CTU at parity 1 has slots of its own, so that the
  // previous CTU's last column survives while this CTU writes its own.
  wire [5:0] vel_x    = wb_xin + wb_n - 6'd1;
  wire [3:0] vel_q    = vel_x[5:2];
  wire [3:0] ver_q    = wb_xin[5:2];
  wire [2:0] col_h    = wb_row[5:3];
  wire       vel_edge = wb_parity & (wb_luma ? (vel_q == 4'd15) : (vel_q[2:0] == 3'd7));

  wire [7:0] vel_slot = wb_luma ? {1'b0, vel_q, col_h}
                                : (wb_base + {3'd0, vel_q[2:0], 2'd0} + {6'd0, col_h[1:0]});
  wire [7:0] vel_high = wb_luma ? {5'b11000, col_h}
                                : {5'b11001, wb_comp[1], col_h[1:0]};
  wire [7:0] vel_index = vel_edge ? vel_high : vel_slot;

  wire [7:0] ver_index = wb_luma ? {1'b0, ver_q, col_h}
                                 : (wb_base + {3'd0, ver_q[2:0], 2'd0} + {6'd0, col_h[1:0]});

  // write-back sequences: write, or read then write for a half word
  always @(posedge clk) begin
    if (rst) begin
      he_state  <= 2'd0;
      vel_state <= 2'd0;
      ver_state <= 2'd0;
    end else begin
      if (he_done)
        he_state <= 2'd1;
      else if (he_state == 2'd1)
        he_state <= he_partial ? 2'd2 : 2'd0;
      else
        he_state <= 2'd0;
      if (vel_done)
        vel_state <= 2'd1;
      else if (vel_state == 2'd1)
        vel_state <= col_partial ? 2'd2 : 2'd0;
      else
        vel_state <= 2'd0;
      if (ver_done)
        ver_state <= 2'd1;
      else if (ver_state == 2'd1)
        ver_state <= col_partial ? 2'd2 : 2'd0;
      else
        ver_state <= 2'd0;
    end
  end

  wire wba_gclk;

  ipr_cg u_cg_wb_addr (
    .clk     (clk),
    .en      (he_done | vel_done | ver_done | rst),
    .test_en (scan_en),
    .gclk    (wba_gclk)
  );

  always @(posedge wba_gclk) begin
    if (he_done) begin
      he_addr    <= he_index[8:1];
      he_bank    <= he_index[0];
      he_partial <= wb_four;
      he_half    <= wb_xin[2];
    end
    if (vel_done)
      vel_addr <= vel_index;
    if (ver_done)
      ver_addr <= ver_index;
    col_partial <= wb_four;
    col_half    <= wb_yin[2];
  end

  wire he_busy   = (he_state != 2'd0);
  wire he0_wb    = he_busy & ~he_bank;
  wire he1_wb    = he_busy & he_bank;
  wire vel_wb    = (vel_state != 2'd0);
  wire ver_wb    = (ver_state != 2'd0);
  wire he_write  = (he_state == 2'd2) | ((he_state == 2'd1) & ~he_partial);
  wire vel_write = (vel_state == 2'd2) | ((vel_state == 2'd1) & ~col_partial);
  wire ver_write = (ver_state == 2'd2) | ((ver_state == 2'd1) & ~col_partial);

  assign writeback_busy = he_busy | vel_wb | ver_wb;

  // merge half words with the word just read
  wire [79:0] he_old  = he_bank ? he1_rd[79:0] : he0_rd[79:0];
  wire [79:0] he_data = (he_state != 2'd2) ? he_gather
                      : (he_half ? {he_gather[79:40], he_old[39:0]} : {he_old[79:40], he_gather[39:0]});
  wire [79:0] vel_data = (vel_state != 2'd2) ? vel_gather
                       : (col_half ? {vel_gather[79:40], vel_rd[39:0]} : {vel_rd[79:40], vel_gather[39:0]});
  wire [79:0] ver_data = (ver_state != 2'd2) ? ver_gather
                       : (col_half ? {ver_gather[79:40], ver_rd[39:0]} : {ver_rd[79:40], ver_gather[39:0]});

  // prefetch of the next unit
  wire       pf_luma = next_luma;
  wire [5:0] pf_xin  = pf_luma ? next_x0[5:0] : {1'b0, next_x0[4:0]};
  wire [5:0] pf_yin  = pf_luma ? next_y0[5:0] : {1'b0, next_y0[4:0]};
  wire       pf_odd  = next_y0[2];
  wire [2:0] pf_rot  = next_x0[4:2];
  wire [6:0] pf_n    = 7'd1 << next_log2n;

  reg [16:0] pend_left;
  reg [16:0] pend_right;
  reg [31:0] pend_top;
  reg        pf_active;

  reg        op_left_valid;
  reg  [7:0] op_left_addr;
  reg [15:0] op_left_mask;
  reg        op_right_valid;
  reg  [7:0] op_right_addr;
  reg [15:0] op_right_mask;
  reg        op_top_valid;
  reg  [1:0] op_top_source;
  reg  [7:0] op_top_addr;
  reg [23:0] op_top_mask;

  reg [15:0] left_groups;
  reg [15:0] right_groups;
  integer g;

  always @(*) begin
    for (g = 0; g < 16; g = g + 1) begin
      left_groups[g]  = prefetch_avail[15 - g];
      right_groups[g] = prefetch_avail[40 + g];
    end
  end

  // column words of the left and right references
  wire [3:0] left_q     = pf_xin[5:2] - 4'd1;
  wire [6:0] right_x    = {1'b0, pf_xin} + pf_n;
  wire [3:0] right_q    = right_x[5:2];
  wire       left_prev  = (pf_xin == 6'd0);
  wire [7:0] comp_base  = {2'b10, next_comp[1], 5'd0};

  wire [7:0] left_base  = left_prev ? (~ctu_parity ? (pf_luma ? 8'd192 : {5'b11001, next_comp[1], 2'b00})
                                                   : (pf_luma ? 8'd120 : (comp_base + 8'd28)))
                                    : (pf_luma ? {1'b0, left_q, 3'd0} : (comp_base + {3'd0, left_q[2:0], 2'd0}));
  wire [7:0] right_base = pf_luma ? {1'b0, right_q, 3'd0} : (comp_base + {3'd0, right_q[2:0], 2'd0});

  wire [4:0]  left_v      = lowest({15'd0, pend_left});
  wire [3:0]  left_pair   = left_v[4:1];
  wire [16:0] left_take   = pend_left & (17'd3 << {left_pair, 1'b0});
  wire [15:0] left_k      = pf_odd ? left_take[16:1] : left_take[15:0];
  wire [7:0]  left_addr   = left_base + {5'd0, pf_yin[5:3]} + {4'd0, left_pair};

  wire [4:0]  right_v     = lowest({15'd0, pend_right});
  wire [3:0]  right_pair  = right_v[4:1];
  wire [16:0] right_take  = pend_right & (17'd3 << {right_pair, 1'b0});
  wire [15:0] right_k     = pf_odd ? right_take[16:1] : right_take[15:0];
  wire [7:0]  right_addr  = right_base + {5'd0, pf_yin[5:3]} + {4'd0, right_pair};

  reg [15:0] left_mask;

  always @(*) begin
    for (g = 0; g < 16; g = g + 1)
      left_mask[g] = left_k[15 - g];
  end

  // Top groups are kept with the rotation of the unit inside its 32-sample
  // word, so that every word and every HE pair is an aligned run of bits.
  wire [4:0] top_u     = lowest(pend_top);
  wire [5:0] top_place = {1'b0, top_u} + {2'd0, pf_xin[5:2]};
  wire [5:0] top_edge  = 6'd8 + {3'd0, pf_rot};
  wire       zone_left = (top_place < top_edge);
  wire       zone_cur  = ~zone_left & (top_place < top_edge + (pf_luma ? 6'd16 : 6'd8));

  wire [6:0] above_x    = zone_left ? (ctu_x - 7'd1) : (zone_cur ? ctu_x : (ctu_x + 7'd1));
  wire       above_prev = prev_ctu_valid & (prev_ctu_y + 7'd1 == ctu_y) & (prev_ctu_x == above_x);
  wire       top_inside = (pf_yin != 6'd0);
  wire       top_pair   = top_inside | above_prev;
  wire       pair_par   = top_inside ? (zone_left ? ~ctu_parity : ctu_parity) : ~ctu_parity;
  wire [1:0] top_source = top_pair ? SRC_PAIR : (zone_left ? SRC_TAIL : SRC_LINE);

  wire [3:0] pair_row   = top_inside ? (pf_yin[5:2] - 4'd1) : (pf_luma ? 4'd15 : 4'd7);
  wire [7:0] row_base   = pf_luma ? {2'd0, pair_row, 2'd0}
                                  : ({3'b010, next_comp[1], 4'd0} + {3'd0, pair_row[2:0], 1'b0});
  wire [1:0] pair_word  = pf_luma ? ({next_x0[5], 1'b0} + 2'd2 + top_u[3:2]) : {1'b0, top_u[2]};
  wire [7:0] pair_addr  = (pair_par ? 8'd96 : 8'd0) + row_base + {6'd0, pair_word};

  wire [6:0] line_word  = next_x0[11:5] - 7'd1 + {5'd0, top_u[4:3]};
  wire [7:0] line_addr  = pf_luma ? {1'b0, line_word} : {1'b1, next_comp[1], line_word[5:0]};

  wire [31:0] top_chunk = top_pair ? (32'hf << {top_u[4:2], 2'd0}) : (32'hff << {top_u[4:3], 3'd0});
  wire [31:0] top_take  = pend_top & top_chunk;
  wire [31:0] top_moved = top_take >> pf_rot;

  // access grants: write-back first, then prefetch, then the tail and copy
  reg  al_copy;
  reg  [1:0] tail_count;
  reg        copy_reading;
  reg  [2:0] copy_step;

  wire tail_active  = (tail_count != 2'd0);
  wire left_grant   = op_left_valid & ~vel_wb;
  wire right_grant  = op_right_valid & ~ver_wb;
  wire top_pair_go  = op_top_valid & (op_top_source == SRC_PAIR) & ~he_busy;
  wire top_line_go  = op_top_valid & (op_top_source == SRC_LINE) & ~al_copy & ~tail_active;
  wire top_tail_go  = op_top_valid & (op_top_source == SRC_TAIL);
  wire top_grant    = top_pair_go | top_line_go | top_tail_go;
  wire tail_grant   = tail_active & ~al_copy;
  wire copy_grant   = copy_reading & ~he_busy & ~top_pair_go;

  wire pick_left  = (~op_left_valid | left_grant) & (pend_left != 17'd0);
  wire pick_right = (~op_right_valid | right_grant) & (pend_right != 17'd0);
  // The top channel waits for the tail, which it may read.
  wire pick_top   = (~op_top_valid | top_grant) & (pend_top != 32'd0) & ~tail_active;

  wire pend_gclk;

  ipr_cg u_cg_pend (
    .clk     (clk),
    .en      (prefetch_start | dispatch | pick_left | pick_right | pick_top
              | left_grant | right_grant | top_grant | rst),
    .test_en (scan_en),
    .gclk    (pend_gclk)
  );

  always @(posedge pend_gclk) begin
    if (rst) begin
      pend_left      <= 17'd0;
      pend_right     <= 17'd0;
      pend_top       <= 32'd0;
      pf_active      <= 1'b0;
      op_left_valid  <= 1'b0;
      op_right_valid <= 1'b0;
      op_top_valid   <= 1'b0;
    end else if (prefetch_start) begin
      pend_left      <= pf_odd ? {left_groups, 1'b0} : {1'b0, left_groups};
      pend_right     <= pf_odd ? {right_groups, 1'b0} : {1'b0, right_groups};
      pend_top       <= {8'd0, prefetch_avail[39:16]} << pf_rot;
      pf_active      <= 1'b1;
    end else begin
      if (dispatch)
        pf_active <= 1'b0;
      if (pick_left) begin
        pend_left     <= pend_left & ~left_take;
        op_left_valid <= 1'b1;
      end else if (left_grant) begin
        op_left_valid <= 1'b0;
      end
      if (pick_right) begin
        pend_right     <= pend_right & ~right_take;
        op_right_valid <= 1'b1;
      end else if (right_grant) begin
        op_right_valid <= 1'b0;
      end
      if (pick_top) begin
        pend_top     <= pend_top & ~top_take;
        op_top_valid <= 1'b1;
      end else if (top_grant) begin
        op_top_valid <= 1'b0;
      end
    end
  end

  wire opl_gclk;
  wire opr_gclk;
  wire opt_gclk;

  ipr_cg u_cg_op_left (
    .clk     (clk),
    .en      (pick_left | rst),
    .test_en (scan_en),
    .gclk    (opl_gclk)
  );

  ipr_cg u_cg_op_right (
    .clk     (clk),
    .en      (pick_right | rst),
    .test_en (scan_en),
    .gclk    (opr_gclk)
  );

  ipr_cg u_cg_op_top (
    .clk     (clk),
    .en      (pick_top | rst),
    .test_en (scan_en),
    .gclk    (opt_gclk)
  );

  always @(posedge opl_gclk) begin
    op_left_addr <= left_addr;
    op_left_mask <= left_mask;
  end

  always @(posedge opr_gclk) begin
    op_right_addr <= right_addr;
    op_right_mask <= right_k;
  end

  always @(posedge opt_gclk) begin
    op_top_source <= top_source;
    op_top_addr   <= top_pair ? pair_addr : line_addr;
    op_top_mask   <= top_moved[23:0];
  end

  assign prefetch_done = pf_active & (pend_left == 17'd0) & (pend_right == 17'd0) & (pend_top == 32'd0)
                       & ~op_left_valid & ~op_right_valid & ~op_top_valid;

  // save the tail of the row above before the copy overwrites it
  wire [7:0] tail_addr = (tail_count == 2'd3) ? {ctu_x[6:0], 1'b0} - 8'd1
                       : ({1'b1, tail_count[0], ctu_x[5:0]} - 8'd1);

  always @(posedge clk) begin
    if (rst)
      tail_count <= 2'd0;
    else if (tail_start)
      tail_count <= 2'd3;
    else if (tail_grant)
      tail_count <= tail_count - 2'd1;
  end

  assign tail_busy = tail_active;

  // copy row S-1 of the finished CTU from HE into the above line
  wire [7:0] copy_row  = (copy_step[2] == 1'b0) ? {6'd15, copy_step[1:0]}
                       : ({3'b010, copy_step[1], 4'b1110} + {7'd0, copy_step[0]});
  wire [7:0] copy_addr = (copy_parity ? 8'd96 : 8'd0) + copy_row;
  wire [7:0] copy_line = (copy_step[2] == 1'b0) ? {copy_ctu_x[6:0], copy_step[1]}
                       : {1'b1, copy_step[1], copy_ctu_x[5:0]};

  reg         copy_first;
  reg   [7:0] copy_line_q;
  reg [159:0] copy_buffer;

  always @(posedge clk) begin
    if (rst) begin
      copy_reading <= 1'b0;
      copy_step    <= 3'd0;
      copy_first   <= 1'b0;
      al_copy      <= 1'b0;
    end else begin
      if (copy_start) begin
        copy_reading <= 1'b1;
        copy_step    <= 3'd0;
      end else if (copy_grant) begin
        copy_step <= copy_step + 3'd1;
        if (copy_step == 3'd7)
          copy_reading <= 1'b0;
      end
      copy_first <= copy_grant & ~copy_step[0];
      al_copy    <= copy_grant & copy_step[0];
    end
  end

  wire cline_gclk;

  ipr_cg u_cg_copy_line (
    .clk     (clk),
    .en      ((copy_grant & copy_step[0]) | rst),
    .test_en (scan_en),
    .gclk    (cline_gclk)
  );

  always @(posedge cline_gclk)
    copy_line_q <= copy_line;

  wire cbuf_gclk;

  ipr_cg u_cg_copy_buffer (
    .clk     (clk),
    .en      (copy_first | rst),
    .test_en (scan_en),
    .gclk    (cbuf_gclk)
  );

  always @(posedge cbuf_gclk)
    copy_buffer <= pair_data;

  assign copy_busy = copy_reading | al_copy;

  // data tags for the cycle in which the read data arrive
  wire tag_gclk;
  wire tag_busy = left_grant | right_grant | top_grant | tail_grant
                | (fill_left != 16'd0) | (fill_right != 16'd0) | (fill_top != 24'd0) | (tail_load != 3'd0);

  ipr_cg u_cg_tag (
    .clk     (clk),
    .en      (tag_busy | rst),
    .test_en (scan_en),
    .gclk    (tag_gclk)
  );

  always @(posedge tag_gclk) begin
    if (rst) begin
      fill_left       <= 16'd0;
      fill_right      <= 16'd0;
      fill_top        <= 24'd0;
      fill_top_source <= 2'd0;
      tail_load       <= 3'd0;
    end else begin
      fill_left       <= left_grant ? op_left_mask : 16'd0;
      fill_right      <= right_grant ? op_right_mask : 16'd0;
      fill_top        <= top_grant ? op_top_mask : 24'd0;
      fill_top_source <= op_top_source;
      tail_load       <= tail_grant ? {tail_count == 2'd1, tail_count == 2'd2, tail_count == 2'd3} : 3'd0;
    end
  end

  // macro ports
  wire pair_read = top_pair_go | copy_grant;
  wire [7:0] pair_addr_sel = top_pair_go ? op_top_addr : copy_addr;

  wire         he0_ce    = he0_wb | pair_read;
  wire         he0_we    = he0_wb & he_write;
  wire   [7:0] he0_addr  = he0_wb ? he_addr : pair_addr_sel;
  wire         he1_ce    = he1_wb | pair_read;
  wire         he1_we    = he1_wb & he_write;
  wire   [7:0] he1_addr  = he1_wb ? he_addr : pair_addr_sel;
  wire [127:0] he_wdata  = {48'd0, he_data};

  wire         vel_ce    = vel_wb | left_grant;
  wire         vel_we    = vel_wb & vel_write;
  wire   [7:0] vel_addr_sel = vel_wb ? vel_addr : op_left_addr;
  wire         ver_ce    = ver_wb | right_grant;
  wire         ver_we    = ver_wb & ver_write;
  wire   [7:0] ver_addr_sel = ver_wb ? ver_addr : op_right_addr;

  wire         al_ce     = al_copy | tail_grant | top_line_go;
  wire   [7:0] al_addr   = al_copy ? copy_line_q : (tail_grant ? tail_addr : op_top_addr);
  wire [383:0] al_wdata  = {64'd0, pair_data, copy_buffer};

  ipr_sram_256x128 u_al0 (
    .clk   (clk),
    .ce    (al_ce),
    .we    (al_copy),
    .addr  (al_addr),
    .wdata (al_wdata[127:0]),
    .rdata (al0_rd)
  );

  ipr_sram_256x128 u_al1 (
    .clk   (clk),
    .ce    (al_ce),
    .we    (al_copy),
    .addr  (al_addr),
    .wdata (al_wdata[255:128]),
    .rdata (al1_rd)
  );

  ipr_sram_256x128 u_al2 (
    .clk   (clk),
    .ce    (al_ce),
    .we    (al_copy),
    .addr  (al_addr),
    .wdata (al_wdata[383:256]),
    .rdata (al2_rd)
  );

  ipr_sram_256x128 u_he0 (
    .clk   (clk),
    .ce    (he0_ce),
    .we    (he0_we),
    .addr  (he0_addr),
    .wdata (he_wdata),
    .rdata (he0_rd)
  );

  ipr_sram_256x128 u_he1 (
    .clk   (clk),
    .ce    (he1_ce),
    .we    (he1_we),
    .addr  (he1_addr),
    .wdata (he_wdata),
    .rdata (he1_rd)
  );

  ipr_sram_256x128 u_vel (
    .clk   (clk),
    .ce    (vel_ce),
    .we    (vel_we),
    .addr  (vel_addr_sel),
    .wdata ({48'd0, vel_data}),
    .rdata (vel_rd)
  );

  ipr_sram_256x128 u_ver (
    .clk   (clk),
    .ce    (ver_ce),
    .we    (ver_we),
    .addr  (ver_addr_sel),
    .wdata ({48'd0, ver_data}),
    .rdata (ver_rd)
  );

  // Flag a write-back, a copy, a tail read or a prefetch. Every read that fills the
  // builder lies inside the prefetch or one cycle after the tail read.
  assign busy = writeback_busy | copy_busy | tail_active | (tail_load != 3'd0) | pf_active
              | op_left_valid | op_right_valid | op_top_valid;

endmodule
