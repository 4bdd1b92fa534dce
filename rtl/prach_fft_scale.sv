// Untwiddled butterfly output 0, rounded by 2 bits and saturated to 17 bits.
module prach_fft_scale (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        active,
  input  logic [37:0] sum,      // {I[18:0], Q[18:0]}
  output logic [33:0] result    // {I[16:0], Q[16:0]}, aligned with the twiddled outputs
);

  logic data_clk;

  prach_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (active | rst),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  function automatic logic [16:0] round_saturate(input logic signed [18:0] value);
    logic signed [17:0] rounded;
    rounded = 18'((20'(value) + 20'sd2) >>> 2);
    if (rounded > 18'sd65535) begin
      round_saturate = 17'h0FFFF;
    end
    else if (rounded < -18'sd65536) begin
      round_saturate = 17'h10000;
    end
    else begin
      round_saturate = rounded[16:0];
    end
  endfunction

  // Two more stages match the three of the twiddle multipliers.
  logic [33:0] scaled;
  logic [33:0] delayed;

  always_ff @(posedge data_clk) begin
    scaled  <= {round_saturate(sum[37:19]), round_saturate(sum[18:0])};
    delayed <= scaled;
    result  <= delayed;
  end

endmodule
