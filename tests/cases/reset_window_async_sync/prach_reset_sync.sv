// Reset synchronizer with both stages cleared at once, so its output asserts between edges.
module prach_reset_sync (
  input  logic clk,
  input  logic async_rst_n,
  output logic rst_n
);

  logic meta;
  logic stable;

  always_ff @(posedge clk or negedge async_rst_n) begin
    if (!async_rst_n) begin
      meta   <= 1'b0;
      stable <= 1'b0;
    end else begin
      meta   <= 1'b1;
      stable <= meta;
    end
  end

  assign rst_n = stable;

endmodule
