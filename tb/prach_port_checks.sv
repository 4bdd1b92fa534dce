module prach_port_checks (
  input logic        armed,      // low until the first reset has acted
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
  property no_report_in_reset;
    @(posedge clk) disable iff (!armed) !rst_n |=> !rpt_valid;
  endproperty
  assert property (no_report_in_reset)
    else $error("rpt_valid high while rst_n is asserted");

  property report_held;
    @(posedge clk) disable iff (!armed || !rst_n)
      (rpt_valid && !rpt_ready) |=> (rpt_valid && $stable(rpt_data));
  endproperty
  assert property (report_held)
    else $error("rpt_valid or rpt_data changed while rpt_ready was low");

  property report_known;
    @(posedge clk) disable iff (!armed || !rst_n) rpt_valid |-> !$isunknown(rpt_data);
  endproperty
  assert property (report_known)
    else $error("rpt_data unknown while rpt_valid");

  // RING OUTPUT DURING RESET
  property ring_quiet_in_reset;
    @(posedge ring_clk) disable iff (!armed) (!ring_rst_n || !rst_n) |=> !ring_out_valid;
  endproperty
  assert property (ring_quiet_in_reset)
    else $error("ring_out_valid high a cycle after a reset was seen low");

  property ring_out_known;
    @(posedge ring_clk) disable iff (!armed || !ring_rst_n || !rst_n)
      ring_out_valid |-> !$isunknown(ring_out_data);
  endproperty
  assert property (ring_out_known)
    else $error("ring_out_data unknown while ring_out_valid");

  // RING FRAME SHAPE
  // Every frame leaves as exactly four bytes back to back, then at least one
  // idle cycle. A frame cut by either reset is not counted.
  logic       any_reset;
  logic [2:0] frame_bytes;

  assign any_reset = !armed || !ring_rst_n || !rst_n;

  always @(posedge ring_clk) begin
    if (any_reset) begin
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

  initial frame_bytes = '0;

endmodule
