// Reset synchronizer that asserts at once, for holding an output valid low.
module prach_port_reset_sync (
  input  logic clk,
  input  logic async_rst_n,  // raw reset, active low
  output logic rst_n         // falls at once, rises on the second clock edge
);

  // Both stages take the asynchronous clear, so the output falls with the
  // pin. It may only gate a port's valid, whose register is already low by
  // the release. The clear keeps both flops off the scan chains.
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
