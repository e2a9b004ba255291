// Transform pass datapath

module ipr_itx_pass #(
  parameter LANES = 2,
  parameter SHIFT = 7,
  parameter META  = 1
) (
  input  wire                clk,
  input  wire                rst,
  input  wire                scan_en,
  input  wire                issue_valid,
  input  wire                issue_kind,
  input  wire [1:0]          issue_size,
  input  wire [4:0]          issue_group,
  input  wire                issue_mirror,
  input  wire [META-1:0]     issue_meta,
  input  wire [511:0]        operand,
  output wire [1:0]          inner_valid,
  output reg                 out_valid,
  output reg  [META-1:0]     out_meta,
  output wire [LANES*16-1:0] out_data
);

  // look up the matrix columns
  wire [LANES*256-1:0] rom_entries;

  ipr_itx_coef #(.LANES(LANES)) u_coef (
    .kind    (issue_kind),
    .size    (issue_size),
    .group   (issue_group),
    .entries (rom_entries)
  );

  // register the matrix columns
  wire entries_clk;

  ipr_cg u_cg_entries (
    .clk     (clk),
    .en      (issue_valid | rst),
    .test_en (scan_en),
    .gclk    (entries_clk)
  );

  reg [LANES*256-1:0] entries_q;
  reg                 mirror_m;
  reg [META-1:0]      meta_m;
  reg                 valid_m;

  always @(posedge entries_clk) begin
    entries_q <= rom_entries;
    mirror_m <= issue_mirror;
    meta_m <= issue_meta;
  end

  // follow the group through the sums
  wire sums_clk;

  ipr_cg u_cg_sums (
    .clk     (clk),
    .en      (valid_m | rst),
    .test_en (scan_en),
    .gclk    (sums_clk)
  );

  reg            mirror_a;
  reg [META-1:0] meta_a;
  reg            valid_a;

  always @(posedge sums_clk) begin
    mirror_a <= mirror_m;
    meta_a <= meta_m;
  end

  // follow it to the result
  wire result_clk;

  ipr_cg u_cg_result (
    .clk     (clk),
    .en      (valid_a | rst),
    .test_en (scan_en),
    .gclk    (result_clk)
  );

  reg mirror_b;

  always @(posedge result_clk) begin
    mirror_b <= mirror_a;
    out_meta <= meta_a;
  end

  // advance the stage valids
  always @(posedge clk) begin
    if (rst) begin
      valid_m <= 1'b0;
      valid_a <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      valid_m <= issue_valid;
      valid_a <= valid_m;
      out_valid <= valid_a;
    end
  end

  assign inner_valid = {valid_a, valid_m};

  // multiply in each lane
  wire [LANES*16-1:0] lane_result;

  genvar lane;
  generate
    for (lane = 0; lane < LANES; lane = lane + 1) begin : g_lane
      ipr_itx_mac #(.SHIFT(SHIFT)) u_mac (
        .clk            (clk),
        .rst            (rst),
        .scan_en        (scan_en),
        .operand        (operand),
        .entries        (entries_q[256*lane +: 256]),
        .entries_valid  (valid_m),
        .entries_negate (mirror_m),
        .sums_valid     (valid_a),
        .result         (lane_result[16*lane +: 16])
      );

      // A mirrored group comes out of the lanes in reverse position order.
      assign out_data[16*lane +: 16] = mirror_b ? lane_result[16*(LANES-1-lane) +: 16] : lane_result[16*lane +: 16];
    end
  endgenerate

endmodule
