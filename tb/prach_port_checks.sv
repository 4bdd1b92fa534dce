module prach_port_checks (
  input logic        armed,      // high from the first reset on
  input logic        clk,
  input logic        rst_n,
  input logic        ring_clk,
  input logic        ring_rst_n,
  input logic        rpt_valid,
  input logic        rpt_ready,
  input logic [39:0] rpt_data,
  input logic        ring_out_valid,
  input logic [7:0]  ring_out_data
);

  // REPORT PORT
  // rst_n takes the port at the second clk edge that sees it low. Up to that
  // edge the port runs as without a reset, so the report offered there is
  // still held, known and taken.
  property no_report_in_reset;
    @(posedge clk) disable iff (!armed) (!rst_n && !$past(rst_n)) |=> !rpt_valid;
  endproperty
  assert property (no_report_in_reset)
    else $error("rpt_valid high after two clk edges with rst_n low");

  property report_held;
    @(posedge clk) disable iff (!armed)
      (rpt_valid && !rpt_ready && (rst_n || $past(rst_n))) |=> (rpt_valid && $stable(rpt_data));
  endproperty
  assert property (report_held)
    else $error("rpt_valid or rpt_data changed while rpt_ready was low");

  property report_known;
    @(posedge clk) disable iff (!armed) rpt_valid |-> !$isunknown(rpt_data);
  endproperty
  assert property (report_known)
    else $error("rpt_data unknown while rpt_valid");

  // RING OUTPUT DURING RESET
  // Either reset takes ring_out at the second ring_clk edge that sees it low.
  // Every byte launched before that edge still belongs to its frame.
  logic ring_reset_low;

  assign ring_reset_low = !ring_rst_n || !rst_n;

  property ring_quiet_in_reset;
    @(posedge ring_clk) disable iff (!armed) (ring_reset_low && $past(ring_reset_low)) |=> !ring_out_valid;
  endproperty
  assert property (ring_quiet_in_reset)
    else $error("ring_out_valid high after two ring_clk edges with a reset low");

  property ring_out_known;
    @(posedge ring_clk) disable iff (!armed) ring_out_valid |-> !$isunknown(ring_out_data);
  endproperty
  assert property (ring_out_known)
    else $error("ring_out_data unknown while ring_out_valid");

  // RING FRAME SHAPE
  // Every frame leaves as exactly four bytes back to back, then at least one
  // idle cycle. Only the frame cut by a reset may be shorter. From a random
  // start ring_out can be inside a frame when the checks are armed, so the
  // count begins at the first idle cycle.
  logic [1:0] reset_edges;   // either reset low at the last two ring_clk edges
  logic       line_known;
  logic [2:0] frame_bytes;

  always @(posedge ring_clk) begin
    reset_edges <= {reset_edges[0], ring_reset_low};
    if (!armed) begin
      line_known  <= 1'b0;
      frame_bytes <= '0;
    end else if (!line_known || &reset_edges) begin
      line_known  <= !ring_out_valid;
      frame_bytes <= '0;
    end else if (ring_out_valid) begin
      if (frame_bytes == 3'd4)
        $error("ring output frame longer than four bytes (merged frames)");
      if (frame_bytes != 3'd7)
        frame_bytes <= frame_bytes + 3'd1;
    end else begin
      if (frame_bytes != 3'd0 && frame_bytes != 3'd4)
        $error("ring output frame of %0d bytes (split frame)", frame_bytes);
      frame_bytes <= '0;
    end
  end

  initial begin
    reset_edges = '0;
    line_known  = 1'b0;
    frame_bytes = '0;
  end

endmodule
