// Packet decoder

module ipr_parse (
  input  wire         clk,
  input  wire         rst,
  input  wire         core_rst,
  input  wire         scan_en,
  input  wire         in_valid,
  output wire         in_ready,
  input  wire [127:0] in_data,
  output wire         cmd_valid,
  input  wire         cmd_ready,
  output wire [57:0]  cmd_data,
  output wire         coef_valid,
  input  wire         coef_ready,
  output wire [127:0] coef_data,
  output wire         coef_first,
  output wire         coef_last,
  output wire [2:0]   coef_log2n,
  output wire [1:0]   coef_htype,
  output wire [1:0]   coef_vtype,
  output wire         coef_busy,
  output wire         coef_body
);

  localparam KIND_CONFIG = 2'd0;
  localparam KIND_UNIT   = 2'd1;
  localparam KIND_COEF   = 2'd2;

  reg  [7:0]  remaining;
  reg         forward;
  reg         first;
  reg         held_valid;
  reg  [57:0] held_data;
  reg         out_valid;
  reg  [57:0] out_data;
  reg         active;

  // decode header fields
  wire [1:0] kind    = in_data[1:0];
  wire [7:0] payload = in_data[15:8];
  wire [1:0] comp    = in_data[17:16];
  wire [2:0] log2n   = in_data[44:42];
  wire [5:0] mode    = in_data[50:45];
  wire [1:0] htype   = in_data[54:53];
  wire [1:0] vtype   = in_data[56:55];
  wire       coded   = in_data[57];

  wire header = (remaining == 8'd0);
  wire last   = (remaining == 8'd1);

  // check a unit command
  wire size_ok = (log2n >= 3'd2) & ((log2n <= 3'd4) | ((log2n == 3'd5) & (comp == 2'd0)));
  wire mode_ok = ~(mode[5] & (|mode[4:0]));
  wire unit_ok = active & (comp != 2'd3) & size_ok & mode_ok & (htype != 2'd3) & (vtype != 2'd3);

  // look up the coefficient count of the held command
  reg [7:0] expected;

  always @(*) begin
    case (held_data[44:42])
      3'd2:    expected = 8'd2;
      3'd3:    expected = 8'd8;
      3'd4:    expected = 8'd32;
      default: expected = 8'd128;
    endcase
  end

  wire count_ok = (payload == expected);

  // Offer the last coefficient beat of a unit only while the output slot is
  // empty, so that its held command commits in the same cycle as the transform
  // takes that beat. Configuration packets and uncoded commands go straight to
  // the output slot.
  wire out_free    = ~out_valid | cmd_ready;
  wire needs_out   = (kind == KIND_CONFIG) | ((kind == KIND_UNIT) & ~coded);
  wire commit_ok   = ~last | ~out_valid;
  wire header_take = ~needs_out | out_free;
  wire beat_take   = ~forward | (coef_ready & commit_ok);

  // Take no beat in reset. The FIFO's two sides take the parser reset from synchronizers of their
  // own clocks, so a beat written after the assertion can reach the read side's output one edge
  // before that side resets, and the output slot, which the parser reset keeps, must not take it.
  assign in_ready = ~rst & (header ? header_take : beat_take);

  wire take         = in_valid & in_ready;
  wire take_header  = take & header;
  wire take_payload = take & ~header;
  wire commit       = take_payload & forward & last;
  wire pass_config  = take_header & (kind == KIND_CONFIG);
  wire pass_unit    = take_header & (kind == KIND_UNIT) & ~coded & unit_ok;
  wire hold_unit    = take_header & (kind == KIND_UNIT) & coded & unit_ok;
  wire keep_held    = held_valid & (kind == KIND_COEF) & count_ok;
  wire out_load     = pass_config | pass_unit | commit;

  // follow the packet framing
  wire frame_gclk;

  ipr_cg u_cg_frame (
    .clk     (clk),
    .en      (take | rst),
    .test_en (scan_en),
    .gclk    (frame_gclk)
  );

  always @(posedge frame_gclk) begin
    if (rst)
      remaining <= 8'd0;
    else if (header)
      remaining <= payload;
    else
      remaining <= remaining - 8'd1;
  end

  always @(posedge clk) begin
    if (rst) begin
      forward    <= 1'b0;
      first      <= 1'b0;
      held_valid <= 1'b0;
    end else if (take_header) begin
      forward    <= keep_held;
      first      <= 1'b1;
      held_valid <= keep_held | hold_unit;
    end else if (take_payload) begin
      first <= 1'b0;
      if (commit)
        held_valid <= 1'b0;
    end
  end

  // hold a coded command
  wire held_gclk;

  ipr_cg u_cg_held (
    .clk     (clk),
    .en      (hold_unit | rst),
    .test_en (scan_en),
    .gclk    (held_gclk)
  );

  always @(posedge held_gclk)
    held_data <= in_data[57:0];

  // Keep the output slot and the picture flag through a parser reset, because
  // the sequencer and the transform already count on a command committed here.
  // The slot gate opens for the core reset only, for the same reason.
  wire out_gclk;

  ipr_cg u_cg_out (
    .clk     (clk),
    .en      (out_load | core_rst),
    .test_en (scan_en),
    .gclk    (out_gclk)
  );

  always @(posedge out_gclk)
    out_data <= commit ? held_data : in_data[57:0];

  always @(posedge clk) begin
    if (core_rst)
      out_valid <= 1'b0;
    else if (out_load)
      out_valid <= 1'b1;
    else if (cmd_ready)
      out_valid <= 1'b0;
  end

  always @(posedge clk) begin
    if (core_rst)
      active <= 1'b0;
    else if (pass_config)
      active <= 1'b1;
  end

  // drive the outputs
  assign cmd_valid  = out_valid;
  assign cmd_data   = out_data;
  assign coef_valid = in_valid & ~header & forward & commit_ok;
  assign coef_data  = in_data;
  assign coef_first = first;
  assign coef_last  = last;
  assign coef_log2n = held_data[44:42];
  assign coef_htype = held_data[54:53];
  assign coef_vtype = held_data[56:55];
  assign coef_busy  = forward & ~header;

  // The body of a forwarded coefficient packet ends while two payload beats
  // remain, two cycles before the decoder can take the last beat, because the
  // sequencer's branch needs that lead before the command transfers.
  assign coef_body  = forward & (remaining > 8'd2);

endmodule
