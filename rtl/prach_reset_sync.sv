// Reset synchronizer whose output asserts and releases on clock edges.
module prach_reset_sync (
  input  logic clk,
  input  logic async_rst_n,  // raw reset, active low
  output logic rst_n         // falls on the first or second edge, rises on the second
);

  // Only the first stage takes the raw reset as an asynchronous clear, and
  // its clear keeps it off the scan chains, because the kit's scan flops have
  // no reset pin. The second stage alone sees the clear arrive between edges,
  // so every register behind it is reset on a clock edge.
  logic meta;
  logic stable;

  always_ff @(posedge clk or negedge async_rst_n) begin
    if (!async_rst_n) begin
      meta <= 1'b0;
    end else begin
      meta <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    stable <= meta;
  end

  assign rst_n = stable;

endmodule
