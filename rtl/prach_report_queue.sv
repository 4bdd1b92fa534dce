// Report queue of 16 entries towards the L1 controller, valid/ready.
module prach_report_queue (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  // REPORTS FROM THE SEARCH
  input  logic        push,
  input  logic [39:0] push_data,
  output logic        dropped,        // a report found the queue full

  // REPORT PORT
  output logic        rpt_valid,
  output logic [39:0] rpt_data,
  input  logic        rpt_ready
);

  // The 16 entries are 14 in storage and two in the output stage: the offered report (rpt_data) and a
  // skid entry behind it. The stage takes a report only while its skid entry is free, a decision made
  // from registers, so rpt_ready reaches nothing but the stage's own flops. The storage then never
  // holds more than 14, and it holds any report only while the offered one is valid.
  localparam int STORE_DEPTH = 14;
  localparam logic [3:0] STORE_LAST = 4'(STORE_DEPTH - 1);

  logic        skid_valid;
  logic [39:0] skid_data;

  // ROUTING
  // A report is dropped when 16 are held at the start of its cycle, even if one leaves in that cycle,
  // so the drop never waits on rpt_ready. 16 are held exactly when the storage is full and the skid
  // entry is taken.
  logic [3:0] store_count;
  logic [3:0] write_pointer;
  logic [3:0] read_pointer;           // oldest stored report
  logic       store_empty;
  logic       direct;
  logic       store_write;
  logic       move;
  logic       fill;

  assign store_empty = (store_count == 4'd0);
  assign dropped     = push && skid_valid && (store_count == 4'(STORE_DEPTH));
  assign direct      = push && store_empty && !skid_valid;
  assign store_write = push && !dropped && !direct;
  assign move        = !store_empty && !skid_valid;
  assign fill        = direct || move;

  always_ff @(posedge clk) begin
    if (rst) begin
      store_count   <= 4'd0;
      write_pointer <= 4'd0;
      read_pointer  <= 4'd0;
    end else begin
      store_count <= store_count + 4'(store_write) - 4'(move);
      if (store_write) begin
        write_pointer <= (write_pointer == STORE_LAST) ? 4'd0 : write_pointer + 4'd1;
      end
      if (move) begin
        read_pointer <= (read_pointer == STORE_LAST) ? 4'd0 : read_pointer + 4'd1;
      end
    end
  end

  // STORAGE
  logic [39:0] entries [STORE_DEPTH];

  for (genvar entry = 0; entry < STORE_DEPTH; entry++) begin : g_entry
    logic        entry_clk;
    logic [39:0] report;

    prach_clock_gate u_gate (
      .clk         (clk),
      .enable      (store_write && (write_pointer == 4'(entry))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      report <= push_data;
    end

    assign entries[entry] = report;
  end

  // OUTPUT STAGE
  logic [39:0] stored;
  logic [39:0] fill_data;
  logic        skid_clk;

  always_comb begin
    stored = entries[0];
    for (int entry = 1; entry < STORE_DEPTH; entry++) begin
      if (read_pointer == 4'(entry)) begin
        stored = entries[entry];
      end
    end
  end

  assign fill_data = store_empty ? push_data : stored;

  // The skid entry loads on every fill while it is free, and counts only if the offered report stays.
  prach_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (fill),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data <= fill_data;
  end

  // Both outcomes of the cycle are formed from registers, and rpt_ready only picks one of them at the
  // flops, because it arrives late in the cycle.
  logic        valid_if_taken;
  logic        valid_if_kept;
  logic        skid_if_kept;
  logic [39:0] data_if_taken;
  logic [39:0] data_if_kept;

  assign valid_if_taken = fill || skid_valid;
  assign valid_if_kept  = fill || skid_valid || rpt_valid;
  assign skid_if_kept   = skid_valid || (fill && rpt_valid);
  assign data_if_taken  = skid_valid ? skid_data : (fill ? fill_data : rpt_data);
  assign data_if_kept   = (fill && !rpt_valid) ? fill_data : rpt_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      rpt_valid  <= 1'b0;
      skid_valid <= 1'b0;
      rpt_data   <= 40'd0;
    end else begin
      rpt_valid  <= rpt_ready ? valid_if_taken : valid_if_kept;
      skid_valid <= rpt_ready ? 1'b0 : skid_if_kept;
      rpt_data   <= rpt_ready ? data_if_taken : data_if_kept;
    end
  end

endmodule
