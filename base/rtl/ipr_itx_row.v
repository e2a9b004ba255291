// Transform row pass

module ipr_itx_row #(
  parameter LANES = 2,
  parameter DEPTH = 16
) (
  input  wire                clk,
  input  wire                rst,
  input  wire                scan_en,
  input  wire                done_valid,
  input  wire [9:0]          done_desc,
  output wire                rd_valid,
  output reg  [1:0]          rd_macro,
  output reg  [6:0]          rd_addr,
  input  wire                rd_grant,
  input  wire [63:0]         rd_data,
  output reg  [7:0]          release_halves,
  output wire                res_valid,
  input  wire                res_ready,
  output wire [LANES*16-1:0] res_data,
  output wire [4:0]          res_level,
  output wire                busy
);

  localparam POINTER = $clog2(DEPTH);
  localparam LANE_BITS = (LANES == 4) ? 2 : (LANES == 2) ? 1 : 0;

  // queue units for the row pass
  wire [9:0] queue [0:7];
  reg  [2:0] queue_write;
  reg  [2:0] queue_read;
  reg  [3:0] queue_count;

  genvar entry;
  generate
    for (entry = 0; entry < 8; entry = entry + 1) begin : g_queue
      reg  [9:0] desc;
      wire       queue_clk;

      ipr_cg u_cg_queue (
        .clk     (clk),
        .en      ((done_valid & (queue_write == entry)) | rst),
        .test_en (scan_en),
        .gclk    (queue_clk)
      );

      always @(posedge queue_clk) begin
        desc <= done_desc;
      end

      assign queue[entry] = desc;
    end
  endgenerate

  // read the words of one group
  reg       read_active;
  reg [1:0] read_size;
  reg [1:0] read_htype;
  reg [2:0] read_h0;
  reg [2:0] read_h1;
  reg [2:0] read_group;
  reg [4:0] read_count;
  reg       read_wait;

  wire       take;
  wire       pop = ~read_active & (queue_count != 4'd0);
  wire [9:0] head = queue[queue_read];

  always @(posedge clk) begin
    if (rst) begin
      queue_write <= 3'd0;
      queue_read <= 3'd0;
      queue_count <= 4'd0;
    end else begin
      if (done_valid)
        queue_write <= queue_write + 3'd1;
      if (pop)
        queue_read <= queue_read + 3'd1;
      queue_count <= queue_count + {3'd0, done_valid} - {3'd0, pop};
    end
  end

  wire unit_clk;

  ipr_cg u_cg_unit (
    .clk     (clk),
    .en      (pop | rst),
    .test_en (scan_en),
    .gclk    (unit_clk)
  );

  always @(posedge unit_clk) begin
    read_size <= head[9:8];
    read_htype <= head[7:6];
    read_h0 <= head[5:3];
    read_h1 <= head[2:0];
  end

  // Reads of the next group may start in the cycle in which the compute side
  // takes the buffer, because the first capture lands one edge after the load.
  assign rd_valid = read_active & (~read_wait | take);

  wire [4:0] read_span = (5'd4 << read_size) - 5'd1;
  wire [2:0] group_span = read_span[4:2];
  wire       read_group_end = read_count == read_span;
  wire       read_unit_end = read_group_end & (read_group == group_span);
  wire       granted = rd_valid & rd_grant;

  // Luma reads alternate between the unit's two macros, so that a column-pass
  // write to either macro still finds a free cycle.
  wire [4:0] read_col = (read_size == 2'd3) ? {read_count[0], read_count[4:1]} : read_count;

  always @(*) begin
    case (read_size)
      2'd3: begin
        rd_macro = read_count[0] ? read_h1[2:1] : read_h0[2:1];
        rd_addr = {read_col[3:0], read_group};
      end
      2'd2: begin
        rd_macro = read_h0[2:1];
        rd_addr = {read_h0[0], read_col[3:0], read_group[1:0]};
      end
      2'd1: begin
        rd_macro = read_h0[2:1];
        rd_addr = {read_h0[0], 2'd0, read_col[2:0], read_group[0]};
      end
      default: begin
        rd_macro = read_h0[2:1];
        rd_addr = {read_h0[0], 4'd0, read_col[1:0]};
      end
    endcase
  end

  always @(posedge clk) begin
    if (rst) begin
      read_active <= 1'b0;
      read_group <= 3'd0;
      read_count <= 5'd0;
      read_wait <= 1'b0;
    end else begin
      if (pop) begin
        read_active <= 1'b1;
        read_group <= 3'd0;
        read_count <= 5'd0;
      end else if (granted) begin
        if (~read_group_end) begin
          read_count <= read_count + 5'd1;
        end else begin
          read_count <= 5'd0;
          read_group <= read_group + 3'd1;
          if (read_unit_end)
            read_active <= 1'b0;
        end
      end
      if (granted & read_group_end)
        read_wait <= 1'b1;
      else if (take)
        read_wait <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (rst)
      release_halves <= 8'd0;
    else if (granted & read_unit_end)
      release_halves <= (read_size == 2'd3) ? ((8'd3 << read_h0) | (8'd3 << read_h1)) : (8'd1 << read_h0);
    else
      release_halves <= 8'd0;
  end

  // describe the group in the buffer
  reg [1:0] ready_size;
  reg [1:0] ready_htype;

  wire ready_tag_clk;

  ipr_cg u_cg_ready_tag (
    .clk     (clk),
    .en      ((granted & read_group_end) | rst),
    .test_en (scan_en),
    .gclk    (ready_tag_clk)
  );

  always @(posedge ready_tag_clk) begin
    ready_size <= read_size;
    ready_htype <= read_htype;
  end

  // Columns past the unit size take copies of the word, so that no product
  // sees an unwritten operand.
  reg [31:0] capture;

  integer column;

  always @(posedge clk) begin
    if (rst) begin
      capture <= 32'd0;
    end else begin
      for (column = 0; column < 32; column = column + 1)
        capture[column] <= granted & ((column[4:0] & read_span) == read_col);
    end
  end

  wire [63:0] buffer [0:31];

  genvar col;
  generate
    for (col = 0; col < 32; col = col + 1) begin : g_buffer
      reg  [63:0] word;
      wire        buffer_clk;

      ipr_cg u_cg_buffer (
        .clk     (clk),
        .en      (capture[col] | rst),
        .test_en (scan_en),
        .gclk    (buffer_clk)
      );

      always @(posedge buffer_clk) begin
        word <= rd_data;
      end

      assign buffer[col] = word;
    end
  endgenerate

  // issue one lane group per cycle
  reg       calc_active;
  reg [1:0] calc_row;
  reg [4:0] calc_group;
  reg [1:0] calc_size;
  reg [1:0] calc_htype;
  reg [4:0] fifo_count;
  reg       issue_valid;

  wire [1:0] inner_valid;
  wire       out_valid;
  wire [4:0] in_flight = {4'd0, issue_valid} + {4'd0, inner_valid[0]} + {4'd0, inner_valid[1]} + {4'd0, out_valid};
  wire       credit = (fifo_count + in_flight) < DEPTH;

  assign take = ~calc_active & read_wait & credit;

  wire       issue = (calc_active & credit) | take;
  wire [1:0] now_size = take ? ready_size : calc_size;
  wire [1:0] now_htype = take ? ready_htype : calc_htype;
  wire [1:0] now_row = take ? 2'd0 : calc_row;
  wire [4:0] now_group = take ? 5'd0 : calc_group;

  wire [5:0] size_span = 6'd4 << now_size;
  wire [5:0] group_count = size_span >> LANE_BITS;
  wire [4:0] group_end = group_count[4:0] - 5'd1;
  wire       now_mirror = (now_htype == 2'd2) | ((now_htype == 2'd0) & (group_count >= 6'd2) & ({1'b0, now_group} >= {1'b0, group_count[5:1]}));
  wire [4:0] now_rom_group = now_mirror ? group_end - now_group : now_group;

  always @(posedge clk) begin
    if (rst) begin
      calc_active <= 1'b0;
      calc_row <= 2'd0;
      calc_group <= 5'd0;
    end else if (issue) begin
      if (now_group != group_end) begin
        calc_active <= 1'b1;
        calc_group <= now_group + 5'd1;
        calc_row <= now_row;
      end else if (now_row != 2'd3) begin
        calc_active <= 1'b1;
        calc_group <= 5'd0;
        calc_row <= now_row + 2'd1;
      end else begin
        calc_active <= 1'b0;
        calc_group <= 5'd0;
        calc_row <= 2'd0;
      end
    end
  end

  always @(posedge clk) begin
    if (take) begin
      calc_size <= ready_size;
      calc_htype <= ready_htype;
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

  reg       issue_kind;
  reg [1:0] issue_size;
  reg [4:0] issue_group;
  reg       issue_mirror;
  reg       issue_load;
  reg       issue_shift;

  always @(posedge clk) begin
    if (rst)
      issue_valid <= 1'b0;
    else
      issue_valid <= issue;
  end

  always @(posedge issue_clk) begin
    issue_kind <= now_htype != 2'd0;
    issue_size <= now_size;
    issue_group <= now_rom_group;
    issue_mirror <= now_mirror;
    issue_load <= take;
    issue_shift <= (now_group == 5'd0) & (now_row != 2'd0);
  end

  // shift the four operand rows, row 0 feeding the lanes
  wire [511:0] rows [0:3];

  genvar line;
  genvar slot;
  generate
    for (line = 0; line < 4; line = line + 1) begin : g_rows
      wire [511:0] fresh;
      reg  [511:0] values;

      for (slot = 0; slot < 32; slot = slot + 1) begin : g_slot
        assign fresh[16*slot +: 16] = buffer[slot][16*line +: 16];
      end

      wire rows_clk;

      if (line < 3) begin : g_shift
        ipr_cg u_cg_rows (
          .clk     (clk),
          .en      ((issue_valid & (issue_load | issue_shift)) | rst),
          .test_en (scan_en),
          .gclk    (rows_clk)
        );

        always @(posedge rows_clk) begin
          values <= issue_load ? fresh : rows[line+1];
        end
      end else begin : g_last
        ipr_cg u_cg_rows (
          .clk     (clk),
          .en      ((issue_valid & issue_load) | rst),
          .test_en (scan_en),
          .gclk    (rows_clk)
        );

        always @(posedge rows_clk) begin
          values <= fresh;
        end
      end

      assign rows[line] = values;
    end
  endgenerate

  // multiply and sum
  wire [LANES*16-1:0] out_data;
  wire                out_meta;

  ipr_itx_pass #(.LANES(LANES), .SHIFT(10), .META(1)) u_pass (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .issue_valid  (issue_valid),
    .issue_kind   (issue_kind),
    .issue_size   (issue_size),
    .issue_group  (issue_group),
    .issue_mirror (issue_mirror),
    .issue_meta   (1'b0),
    .operand      (rows[0]),
    .inner_valid  (inner_valid),
    .out_valid    (out_valid),
    .out_meta     (out_meta),
    .out_data     (out_data)
  );

  // buffer residuals for reconstruction
  wire [LANES*16-1:0] fifo [0:DEPTH-1];
  reg  [POINTER-1:0]  fifo_write;
  reg  [POINTER-1:0]  fifo_read;
  reg  [DEPTH-1:0]    fifo_load;

  wire pop_res = res_valid & res_ready;
  wire [POINTER-1:0] write_next = fifo_write + {{(POINTER-1){1'b0}}, out_valid};

  integer place;

  always @(posedge clk) begin
    if (rst) begin
      fifo_write <= {POINTER{1'b0}};
      fifo_read <= {POINTER{1'b0}};
      fifo_count <= 5'd0;
      fifo_load <= {DEPTH{1'b0}};
    end else begin
      fifo_write <= write_next;
      if (pop_res)
        fifo_read <= fifo_read + {{(POINTER-1){1'b0}}, 1'b1};
      fifo_count <= fifo_count + {4'd0, out_valid} - {4'd0, pop_res};
      for (place = 0; place < DEPTH; place = place + 1)
        fifo_load[place] <= inner_valid[1] & (write_next == place[POINTER-1:0]);
    end
  end

  genvar position;
  generate
    for (position = 0; position < DEPTH; position = position + 1) begin : g_fifo
      reg  [LANES*16-1:0] group;
      wire                fifo_clk;

      ipr_cg u_cg_fifo (
        .clk     (clk),
        .en      (fifo_load[position] | rst),
        .test_en (scan_en),
        .gclk    (fifo_clk)
      );

      always @(posedge fifo_clk) begin
        group <= out_data;
      end

      assign fifo[position] = group;
    end
  endgenerate

  assign res_valid = fifo_count != 5'd0;
  assign res_data = fifo[fifo_read];
  assign res_level = fifo_count;

  // Flag a queued unit, a read, a group in the pass or a residual. A capture and a
  // release follow a read by one cycle, and a FIFO load a group in the pass, so these
  // terms cover them.
  assign busy = (queue_count != 4'd0) | read_active | read_wait | calc_active | issue_valid
              | (|inner_valid) | out_valid | res_valid;

endmodule
