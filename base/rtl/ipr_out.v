// Output stage

module ipr_out (
  input  wire        clk,
  input  wire        rst,
  input  wire        scan_en,
  input  wire        beat_valid,
  input  wire [63:0] beat_data,
  output wire        out_afull,
  output wire        dbk_valid,
  input  wire        dbk_ready,
  output wire [63:0] dbk_data,
  output wire        busy
);

  // Use the port register as the fourth entry, so that dbk_valid and dbk_data
  // come straight from flops and dbk_ready reaches only the load enables.
  reg        head_valid;
  reg [63:0] head_data;
  reg [1:0]  wr_slot;
  reg [1:0]  rd_slot;
  reg [1:0]  stored;
  reg        afull_q;

  wire pop         = head_valid & dbk_ready;
  wire head_free   = ~head_valid | pop;
  wire any_stored  = (stored != 2'd0);
  wire from_buffer = head_free & any_stored;
  wire bypass      = head_free & ~any_stored & beat_valid;
  wire to_buffer   = beat_valid & ~bypass;

  // store buffered beats
  wire [3*64-1:0] words;

  genvar i;
  generate
    for (i = 0; i < 3; i = i + 1) begin : g_entry
      wire       gclk;
      reg [63:0] word;

      ipr_cg u_cg (
        .clk     (clk),
        .en      ((beat_valid & (wr_slot == i)) | rst),
        .test_en (scan_en),
        .gclk    (gclk)
      );

      always @(posedge gclk)
        word <= beat_data;

      assign words[i*64 +: 64] = word;
    end
  endgenerate

  // step the slot pointers
  always @(posedge clk) begin
    if (rst) begin
      wr_slot <= 2'd0;
      rd_slot <= 2'd0;
      stored  <= 2'd0;
    end else begin
      if (to_buffer)
        wr_slot <= (wr_slot == 2'd2) ? 2'd0 : wr_slot + 2'd1;
      if (from_buffer)
        rd_slot <= (rd_slot == 2'd2) ? 2'd0 : rd_slot + 2'd1;
      if (to_buffer & ~from_buffer)
        stored <= stored + 2'd1;
      else if (from_buffer & ~to_buffer)
        stored <= stored - 2'd1;
    end
  end

  // load the port register
  wire head_gclk;

  ipr_cg u_cg_head (
    .clk     (clk),
    .en      ((head_free & (any_stored | beat_valid)) | rst),
    .test_en (scan_en),
    .gclk    (head_gclk)
  );

  // Select the stored word by slot; slot 3 never occurs.
  wire [63:0] stored_word = (rd_slot == 2'd0) ? words[63:0]
                          : (rd_slot == 2'd1) ? words[127:64]
                          : words[191:128];

  always @(posedge head_gclk)
    head_data <= any_stored ? stored_word : beat_data;

  always @(posedge clk) begin
    if (rst)
      head_valid <= 1'b0;
    else if (head_free)
      head_valid <= any_stored | beat_valid;
  end

  // flag two or fewer free entries for the next cycle
  wire [2:0] filled      = {2'b00, head_valid} + {1'b0, stored};
  wire [2:0] filled_next = filled + {2'b00, beat_valid} - {2'b00, pop};

  always @(posedge clk) begin
    if (rst)
      afull_q <= 1'b0;
    else
      afull_q <= (filled_next >= 3'd2);
  end

  assign out_afull = afull_q;
  assign dbk_valid = head_valid;
  assign dbk_data  = head_data;
  assign busy      = head_valid | any_stored | afull_q;

endmodule
