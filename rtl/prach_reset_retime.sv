// Retiming stage that takes an asynchronously asserted reset on the clock edge.
module prach_reset_retime (
  input  logic clk,
  input  logic rst_in,       // asserted at once, released on clk
  output logic rst_out       // rst_in one clk edge later
);

  // This flop alone sees the asynchronous assertion. It has the rest of the
  // cycle to settle, so the logic behind it is reset on a clock edge.
  always_ff @(posedge clk) begin
    rst_out <= rst_in;
  end

endmodule
