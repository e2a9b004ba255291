// Transform multiply-accumulate lane

module ipr_itx_mac #(
  parameter SHIFT = 7
) (
  input  wire         clk,
  input  wire         rst,
  input  wire         scan_en,
  input  wire [511:0] operand,
  input  wire [255:0] entries,
  input  wire         entries_valid,
  input  wire         entries_negate,
  input  wire         sums_valid,
  output reg  [15:0]  result
);

  localparam ROUND = 1 << (SHIFT - 1);

  // Products are summed in four groups of eight, even and odd frequencies apart,
  // so that a mirrored matrix only negates the odd groups in the second stage.
  reg signed [25:0] even_sum [0:1];
  reg signed [25:0] odd_sum [0:1];
  reg signed [25:0] even_q [0:1];
  reg signed [25:0] odd_q [0:1];
  reg               negate_q;

  integer group;
  integer term;
  integer slot;
  integer part;

  // sum the products in groups
  always @(*) begin
    for (group = 0; group < 2; group = group + 1) begin
      even_sum[group] = 26'sd0;
      odd_sum[group] = 26'sd0;
      for (term = 0; term < 8; term = term + 1) begin
        slot = 16 * group + 2 * term;
        even_sum[group] = even_sum[group] + $signed(operand[16*slot +: 16]) * $signed(entries[8*slot +: 8]);
        odd_sum[group] = odd_sum[group] + $signed(operand[16*slot+16 +: 16]) * $signed(entries[8*slot+8 +: 8]);
      end
    end
  end

  wire sums_clk;

  ipr_cg u_cg_sums (
    .clk     (clk),
    .en      (entries_valid | rst),
    .test_en (scan_en),
    .gclk    (sums_clk)
  );

  always @(posedge sums_clk) begin
    even_q[0] <= even_sum[0];
    even_q[1] <= even_sum[1];
    odd_q[0] <= odd_sum[0];
    odd_q[1] <= odd_sum[1];
    negate_q <= entries_negate;
  end

  // add the groups, round and clip
  reg signed [26:0] total;
  reg signed [26:0] shifted;
  reg        [15:0] clipped;

  always @(*) begin
    total = ROUND;
    for (part = 0; part < 2; part = part + 1) begin
      total = total + {even_q[part][25], even_q[part]};
      total = total + $signed({odd_q[part][25] ^ negate_q, odd_q[part] ^ {26{negate_q}}});
    end
    if (negate_q)
      total = total + 27'sd2;
    shifted = total >>> SHIFT;
    if (shifted > 27'sd32767)
      clipped = 16'h7fff;
    else if (shifted < -27'sd32768)
      clipped = 16'h8000;
    else
      clipped = shifted[15:0];
  end

  wire result_clk;

  ipr_cg u_cg_result (
    .clk     (clk),
    .en      (sums_valid | rst),
    .test_en (scan_en),
    .gclk    (result_clk)
  );

  always @(posedge result_clk) begin
    result <= clipped;
  end

endmodule
