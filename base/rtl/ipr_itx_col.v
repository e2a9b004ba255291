// Transform column pass

module ipr_itx_col #(
  parameter LANES = 2
) (
  input  wire         clk,
  input  wire         rst,
  input  wire         scan_en,
  input  wire         drop_partial,
  input  wire         coef_valid,
  output wire         coef_ready,
  input  wire [127:0] coef_data,
  input  wire         coef_first,
  input  wire         coef_last,
  input  wire [2:0]   coef_log2n,
  input  wire [1:0]   coef_htype,
  input  wire [1:0]   coef_vtype,
  input  wire [7:0]   half_busy,
  output reg  [7:0]   claim,
  output wire [7:0]   drop_release,
  output wire         wr_valid,
  output wire [1:0]   wr_macro,
  output wire [6:0]   wr_addr,
  output wire [63:0]  wr_data,
  output reg          done_valid,
  output reg  [9:0]   done_desc,
  output wire         busy
);

  localparam META = 21;
  localparam LANE_BITS = (LANES == 4) ? 2 : (LANES == 2) ? 1 : 0;
  localparam [1:0] LAST_PLACE = (LANES == 4) ? 2'd0 : (LANES == 2) ? 2'd2 : 2'd3;

  // track the unit being received
  reg       rx_open;
  reg [1:0] rx_beat;
  reg [4:0] rx_col;
  reg       fill_full;

  wire accept = coef_valid & coef_ready;
  wire drop_now = drop_partial & rx_open;

  assign coef_ready = ~fill_full & ~drop_partial & ~rst;

  // locate the beat in its column
  wire [1:0] beat_size = coef_log2n[1:0] - 2'd2;
  wire [1:0] beat_index = coef_first ? 2'd0 : rx_beat;
  wire [4:0] beat_col = coef_first ? 5'd0 : rx_col;
  wire       beat_ends_col = (beat_size == 2'd3) ? (beat_index == 2'd3) : (beat_size == 2'd2) ? (beat_index == 2'd1) : 1'b1;

  // Slots past the unit size are loaded with copies of the beat, so that no
  // product sees an unwritten operand.
  reg [3:0] group_load;

  always @(*) begin
    case (beat_size)
      2'd3: group_load = 4'b0001 << beat_index;
      2'd2: group_load = 4'b1100 | (4'b0001 << beat_index[0]);
      default: group_load = 4'b1111;
    endcase
  end

  always @(posedge clk) begin
    if (rst | drop_now) begin
      rx_open <= 1'b0;
      rx_beat <= 2'd0;
      rx_col <= 5'd0;
    end else if (accept) begin
      rx_open <= ~coef_last;
      if (beat_ends_col) begin
        rx_beat <= 2'd0;
        rx_col <= beat_col + ((beat_size == 2'd0) ? 5'd2 : 5'd1);
      end else begin
        rx_beat <= beat_index + 2'd1;
        rx_col <= beat_col;
      end
    end
  end

  // hold the next column
  wire [511:0] fill_data;

  genvar part;
  generate
    for (part = 0; part < 4; part = part + 1) begin : g_fill
      reg  [127:0] beat;
      wire         fill_clk;

      ipr_cg u_cg_fill (
        .clk     (clk),
        .en      ((accept & group_load[part]) | rst),
        .test_en (scan_en),
        .gclk    (fill_clk)
      );

      always @(posedge fill_clk) begin
        beat <= coef_data;
      end

      assign fill_data[128*part +: 128] = beat;
    end
  endgenerate

  // describe the waiting column
  reg [1:0] fill_size;
  reg [1:0] fill_vtype;
  reg [1:0] fill_htype;
  reg [4:0] fill_col;
  reg       fill_last;

  wire fill_tag_clk;

  ipr_cg u_cg_fill_tag (
    .clk     (clk),
    .en      ((accept & beat_ends_col) | rst),
    .test_en (scan_en),
    .gclk    (fill_tag_clk)
  );

  always @(posedge fill_tag_clk) begin
    fill_size <= beat_size;
    fill_vtype <= coef_vtype;
    fill_htype <= coef_htype;
    fill_col <= beat_col;
    fill_last <= coef_last;
  end

  // find transpose halves for the waiting column
  reg [2:0] h0;
  reg [2:0] h1;

  wire needs_half = (fill_size != 2'd3) & (fill_col == 5'd0);
  wire needs_macro = (fill_size == 2'd3) & (fill_col[3:0] == 4'd0);
  wire needs_high = (fill_size == 2'd3) & (fill_col[3:0] == 4'd8);
  wire [2:0] high_half = (fill_col[4] ? h1 : h0) | 3'd1;

  reg [7:0] preferred;
  reg [2:0] half_pick;
  reg [2:0] macro_pick;
  reg       half_found;
  reg       macro_found;

  integer slot;
  integer macro;

  // Prefer a free half whose partner is taken, to keep whole macros for luma.
  always @(*) begin
    for (slot = 0; slot < 8; slot = slot + 1)
      preferred[slot] = ~half_busy[slot] & half_busy[slot ^ 1];
    half_found = 1'b0;
    half_pick = 3'd0;
    for (slot = 7; slot >= 0; slot = slot - 1) begin
      if (~half_busy[slot]) begin
        half_found = 1'b1;
        half_pick = slot[2:0];
      end
    end
    if (|preferred) begin
      for (slot = 7; slot >= 0; slot = slot - 1) begin
        if (preferred[slot])
          half_pick = slot[2:0];
      end
    end
  end

  // prefer a whole free macro, else a free low half
  always @(*) begin
    macro_found = 1'b0;
    macro_pick = 3'd0;
    for (macro = 3; macro >= 0; macro = macro - 1) begin
      if (~half_busy[2*macro]) begin
        macro_found = 1'b1;
        macro_pick = {macro[1:0], 1'b0};
      end
    end
    for (macro = 3; macro >= 0; macro = macro - 1) begin
      if (~half_busy[2*macro] & ~half_busy[2*macro+1]) begin
        macro_pick = {macro[1:0], 1'b0};
      end
    end
  end

  wire half_ready = needs_half ? half_found : needs_macro ? macro_found : needs_high ? ~half_busy[high_half] : 1'b1;

  // issue one lane group per cycle
  reg       act;
  reg [4:0] act_group;
  reg       act_sub;
  reg [1:0] act_size;
  reg [1:0] act_vtype;
  reg [1:0] act_htype;
  reg [4:0] act_col;
  reg       act_last;
  reg       unit_open;
  reg       unit_newest;
  reg [7:0] unit_claims;

  // The unit being issued can be the one cut short only while no later unit has begun.
  wire drop_kill = drop_now & unit_open & unit_newest;
  wire start = ~act & fill_full & ~drop_now & half_ready;
  wire issue = (act | start) & ~drop_kill;

  assign drop_release = drop_kill ? unit_claims : 8'd0;

  always @(*) begin
    claim = 8'd0;
    if (start & needs_half)
      claim[half_pick] = 1'b1;
    if (start & needs_macro)
      claim[macro_pick] = 1'b1;
    if (start & needs_high)
      claim[high_half] = 1'b1;
  end

  // select the fields of the issued group
  wire [1:0] now_size = start ? fill_size : act_size;
  wire [1:0] now_vtype = start ? fill_vtype : act_vtype;
  wire [1:0] now_htype = start ? fill_htype : act_htype;
  wire [4:0] now_col = start ? fill_col : act_col;
  wire       now_last = start ? fill_last : act_last;
  wire [4:0] now_group = start ? 5'd0 : act_group;
  wire       now_sub = start ? 1'b0 : act_sub;
  wire [2:0] now_h0 = (start & (needs_half | (needs_macro & ~fill_col[4]))) ? (needs_half ? half_pick : macro_pick) : h0;
  wire [2:0] now_h1 = (start & needs_macro & fill_col[4]) ? macro_pick : h1;

  wire [5:0] size_span = 6'd4 << now_size;
  wire [5:0] group_count = size_span >> LANE_BITS;
  wire [4:0] group_end = group_count[4:0] - 5'd1;
  wire       col_end = (now_group == group_end) & ((now_size != 2'd0) | now_sub);
  wire [4:0] store_col = now_col | {4'd0, now_sub};

  // place the group in its store word
  wire [4:0] first_row = now_group << LANE_BITS;
  wire [2:0] word_row = first_row[4:2];
  wire       word_end = first_row[1:0] == LAST_PLACE;

  reg [1:0] now_macro;
  reg [6:0] now_addr;

  always @(*) begin
    case (now_size)
      2'd3: begin
        now_macro = store_col[4] ? now_h1[2:1] : now_h0[2:1];
        now_addr = {store_col[3:0], word_row};
      end
      2'd2: begin
        now_macro = now_h0[2:1];
        now_addr = {now_h0[0], store_col[3:0], word_row[1:0]};
      end
      2'd1: begin
        now_macro = now_h0[2:1];
        now_addr = {now_h0[0], 2'd0, store_col[2:0], word_row[0]};
      end
      default: begin
        now_macro = now_h0[2:1];
        now_addr = {now_h0[0], 4'd0, store_col[1:0]};
      end
    endcase
  end

  // DCT-II groups past the middle and all DCT-VIII groups come mirrored from the ROM.
  wire       now_mirror = (now_vtype == 2'd2) | ((now_vtype == 2'd0) & (group_count >= 6'd2) & ({1'b0, now_group} >= {1'b0, group_count[5:1]}));
  wire [4:0] now_rom_group = now_mirror ? group_end - now_group : now_group;

  always @(posedge clk) begin
    if (rst) begin
      act <= 1'b0;
      act_group <= 5'd0;
      act_sub <= 1'b0;
    end else if (drop_kill) begin
      act <= 1'b0;
    end else if (issue) begin
      if (start)
        act <= 1'b1;
      if (now_group != group_end) begin
        act_group <= now_group + 5'd1;
        act_sub <= now_sub;
      end else if (~col_end) begin
        act_group <= 5'd0;
        act_sub <= 1'b1;
      end else begin
        act <= 1'b0;
        act_group <= 5'd0;
        act_sub <= 1'b0;
      end
    end
  end

  // keep the fields of the issued column
  wire column_tag_clk;

  ipr_cg u_cg_column_tag (
    .clk     (clk),
    .en      (start | rst),
    .test_en (scan_en),
    .gclk    (column_tag_clk)
  );

  always @(posedge column_tag_clk) begin
    act_size <= fill_size;
    act_vtype <= fill_vtype;
    act_htype <= fill_htype;
    act_col <= fill_col;
    act_last <= fill_last;
  end

  always @(posedge clk) begin
    if (rst | drop_now)
      fill_full <= 1'b0;
    else if (accept & beat_ends_col)
      fill_full <= 1'b1;
    else if (start)
      fill_full <= 1'b0;
  end

  // track the issued unit and its halves
  wire unit_end = issue & now_last & col_end;

  always @(posedge clk) begin
    if (rst) begin
      unit_open <= 1'b0;
      unit_newest <= 1'b0;
      unit_claims <= 8'd0;
    end else if (drop_kill) begin
      unit_open <= 1'b0;
      unit_claims <= 8'd0;
    end else begin
      if (start & (fill_col == 5'd0)) begin
        unit_open <= 1'b1;
        unit_newest <= 1'b1;
        unit_claims <= claim;
      end else begin
        unit_claims <= unit_claims | claim;
      end
      if (unit_end)
        unit_open <= 1'b0;
      if (accept & coef_first)
        unit_newest <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (start) begin
      h0 <= now_h0;
      h1 <= now_h1;
    end
  end

  // register the issue
  wire issue_clk;

  ipr_cg u_cg_issue (
    .clk     (clk),
    .en      (issue | rst),
    .test_en (scan_en),
    .gclk    (issue_clk)
  );

  reg            issue_valid;
  reg            issue_kind;
  reg [1:0]      issue_size;
  reg [4:0]      issue_group;
  reg            issue_mirror;
  reg            issue_load;
  reg            issue_shift;
  reg [META-1:0] issue_meta;

  always @(posedge clk) begin
    if (rst)
      issue_valid <= 1'b0;
    else
      issue_valid <= issue;
  end

  always @(posedge issue_clk) begin
    issue_kind <= now_vtype != 2'd0;
    issue_size <= now_size;
    issue_group <= now_rom_group;
    issue_mirror <= now_mirror;
    issue_load <= start;
    issue_shift <= now_sub & (now_group == 5'd0);
    issue_meta <= {word_end, now_macro, now_addr, unit_end, now_size, now_htype, now_h0, now_h1};
  end

  // load the operand column as its first group enters the matrix stage
  reg [63:0]  column_low;
  reg [447:0] column_high;

  wire column_low_clk;
  wire column_high_clk;

  ipr_cg u_cg_column_low (
    .clk     (clk),
    .en      ((issue_valid & (issue_load | issue_shift)) | rst),
    .test_en (scan_en),
    .gclk    (column_low_clk)
  );

  ipr_cg u_cg_column_high (
    .clk     (clk),
    .en      ((issue_valid & issue_load) | rst),
    .test_en (scan_en),
    .gclk    (column_high_clk)
  );

  // A 4x4 beat holds two columns, and the second moves down for its turn.
  always @(posedge column_low_clk) begin
    column_low <= issue_shift ? column_high[63:0] : fill_data[63:0];
  end

  always @(posedge column_high_clk) begin
    column_high <= fill_data[511:64];
  end

  wire [511:0] column = {column_high, column_low};

  // multiply and sum
  wire               out_valid;
  wire [META-1:0]    out_meta;
  wire [LANES*16-1:0] out_data;
  wire [1:0]         inner_valid;

  ipr_itx_pass #(.LANES(LANES), .SHIFT(7), .META(META)) u_pass (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .issue_valid  (issue_valid),
    .issue_kind   (issue_kind),
    .issue_size   (issue_size),
    .issue_group  (issue_group),
    .issue_mirror (issue_mirror),
    .issue_meta   (issue_meta),
    .operand      (column),
    .inner_valid  (inner_valid),
    .out_valid    (out_valid),
    .out_meta     (out_meta),
    .out_data     (out_data)
  );

  // assemble store words
  wire       out_word_end;
  wire       out_unit_end;
  wire [9:0] out_desc;

  assign {out_word_end, wr_macro, wr_addr, out_unit_end, out_desc} = out_meta;
  assign wr_valid = out_valid & out_word_end;

  generate
    if (LANES == 4) begin : g_word4
      assign wr_data = out_data;
    end else begin : g_word
      reg [63-16*LANES:0] partial;

      wire partial_clk;

      ipr_cg u_cg_partial (
        .clk     (clk),
        .en      ((out_valid & ~out_word_end) | rst),
        .test_en (scan_en),
        .gclk    (partial_clk)
      );

      if (LANES == 2) begin : g_two
        always @(posedge partial_clk) begin
          partial <= out_data;
        end
      end else begin : g_one
        always @(posedge partial_clk) begin
          partial <= {out_data, partial[47:16]};
        end
      end

      assign wr_data = {out_data, partial};
    end
  endgenerate

  // report a unit complete in the store
  always @(posedge clk) begin
    if (rst)
      done_valid <= 1'b0;
    else
      done_valid <= wr_valid & out_unit_end;
  end

  wire done_clk;

  ipr_cg u_cg_done (
    .clk     (clk),
    .en      ((wr_valid & out_unit_end) | rst),
    .test_en (scan_en),
    .gclk    (done_clk)
  );

  always @(posedge done_clk) begin
    done_desc <= out_desc;
  end

  // flag a waiting column, a column in issue or a group in the pass
  assign busy = fill_full | act | issue_valid | (|inner_valid) | out_valid | done_valid;

endmodule
