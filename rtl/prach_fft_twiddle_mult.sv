// Complex twiddle multiply of one butterfly output, rounded and saturated to 17 bits.
module prach_fft_twiddle_mult (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        active,
  input  logic [37:0] sum,      // {I[18:0], Q[18:0]}
  input  logic [31:0] twiddle,  // {WR[15:0], WI[15:0]}
  input  logic        unity,      // the twiddle is exactly one
  input  logic [37:0] unity_sum,  // the sum when the twiddle is one
  output logic [33:0] result    // {I[16:0], Q[16:0]}
);

  localparam logic signed [35:0] HALF = 36'sd32768;
  localparam logic signed [19:0] LIMIT_HIGH = 20'sd65535;
  localparam logic signed [19:0] LIMIT_LOW = -20'sd65536;

  logic data_clk;
  logic product_clk;
  logic unity_clk;

  prach_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (active | rst),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  prach_clock_gate u_product_gate (
    .clk         (clk),
    .enable      ((active & ~unity) | rst),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  prach_clock_gate u_unity_gate (
    .clk         (clk),
    .enable      ((active & unity) | rst),
    .test_enable (scan_en),
    .gated_clk   (unity_clk)
  );

  // UNITY PATH
  // A product with a twiddle of exactly one is the sum rounded by 2 bits and saturated, as output 0 is.
  // The rounded sum takes the place of the rounded product in the second stage, so the partial products
  // hold while it passes.
  logic               unity_late;
  logic signed [18:0] unity_i;
  logic signed [18:0] unity_q;
  logic signed [17:0] unity_rounded_i;
  logic signed [17:0] unity_rounded_q;

  assign unity_i = unity_sum[37:19];
  assign unity_q = unity_sum[18:0];

  always_ff @(posedge data_clk) begin
    if (rst) begin
      unity_late <= 1'b0;
    end
    else begin
      unity_late <= unity;
    end
  end

  always_ff @(posedge unity_clk) begin
    unity_rounded_i <= 18'((20'(unity_i) + 20'sd2) >>> 2);
    unity_rounded_q <= 18'((20'(unity_q) + 20'sd2) >>> 2);
  end

  // PARTIAL PRODUCTS
  // The twiddle splits into a signed high byte and an unsigned low byte,
  // so each stage holds a quarter-width multiply.
  logic signed [18:0] a_i;
  logic signed [18:0] a_q;
  logic signed [7:0]  wr_high;
  logic signed [8:0]  wr_low;
  logic signed [7:0]  wi_high;
  logic signed [8:0]  wi_low;

  assign a_i = sum[37:19];
  assign a_q = sum[18:0];
  assign wr_high = twiddle[31:24];
  assign wr_low = {1'b0, twiddle[23:16]};
  assign wi_high = twiddle[15:8];
  assign wi_low = {1'b0, twiddle[7:0]};

  // A high byte lies within -64 to 64, so its products need 26 bits.
  logic signed [25:0] ir_high;   // a_i * WR
  logic signed [26:0] ir_low;
  logic signed [25:0] qi_high;   // a_q * WI
  logic signed [26:0] qi_low;
  logic signed [25:0] ii_high;   // a_i * WI
  logic signed [26:0] ii_low;
  logic signed [25:0] qr_high;   // a_q * WR
  logic signed [26:0] qr_low;

  always_ff @(posedge product_clk) begin
    ir_high <= 26'(a_i * wr_high);
    ir_low  <= 27'(a_i * wr_low);
    qi_high <= 26'(a_q * wi_high);
    qi_low  <= 27'(a_q * wi_low);
    ii_high <= 26'(a_i * wi_high);
    ii_low  <= 27'(a_i * wi_low);
    qr_high <= 26'(a_q * wr_high);
    qr_low  <= 27'(a_q * wr_low);
  end

  // SUM AND ROUND
  logic signed [35:0] real_full;
  logic signed [35:0] imaginary_full;
  logic signed [19:0] real_rounded;
  logic signed [19:0] imaginary_rounded;

  assign real_full = ((36'(ir_high) - 36'(qi_high)) <<< 8) + 36'(ir_low) - 36'(qi_low) + HALF;
  assign imaginary_full = ((36'(ii_high) + 36'(qr_high)) <<< 8) + 36'(ii_low) + 36'(qr_low) + HALF;

  always_ff @(posedge data_clk) begin
    if (unity_late) begin
      real_rounded      <= 20'(unity_rounded_i);
      imaginary_rounded <= 20'(unity_rounded_q);
    end
    else begin
      real_rounded      <= 20'(real_full >>> 16);
      imaginary_rounded <= 20'(imaginary_full >>> 16);
    end
  end

  // SATURATE
  logic signed [16:0] real_result;
  logic signed [16:0] imaginary_result;

  always_comb begin
    if (real_rounded > LIMIT_HIGH) begin
      real_result = 17'sd65535;
    end
    else if (real_rounded < LIMIT_LOW) begin
      real_result = -17'sd65536;
    end
    else begin
      real_result = real_rounded[16:0];
    end
    if (imaginary_rounded > LIMIT_HIGH) begin
      imaginary_result = 17'sd65535;
    end
    else if (imaginary_rounded < LIMIT_LOW) begin
      imaginary_result = -17'sd65536;
    end
    else begin
      imaginary_result = imaginary_rounded[16:0];
    end
  end

  always_ff @(posedge data_clk) begin
    result <= {real_result, imaginary_result};
  end

endmodule
