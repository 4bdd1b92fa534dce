// Retiming stage that passes the reset straight through, so its assertion stays asynchronous.
module prach_reset_retime (
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic clk,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic rst_in,
  output logic rst_out
);

  assign rst_out = rst_in;

endmodule
