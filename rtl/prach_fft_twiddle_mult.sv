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

  localparam logic signed [30:0] HALF = 31'sd1024;
  localparam logic signed [19:0] LIMIT_HIGH = 20'sd65535;
  localparam logic signed [19:0] LIMIT_LOW = -20'sd65536;

  logic data_clk;
  logic product_clk;
  logic partial_clk;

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

  // UNITY PATH
  // A product with a twiddle of exactly one is the sum rounded by 2 bits and saturated, as output 0 is.
  // That path runs for every cycle in which any of its stages holds a unity sum.
  logic        unity_late;
  logic        unity_later;
  logic        unity_out;
  logic [33:0] unity_result;

  always_ff @(posedge data_clk) begin
    if (rst) begin
      unity_late  <= 1'b0;
      unity_later <= 1'b0;
      unity_out   <= 1'b0;
    end
    else begin
      unity_late  <= unity;
      unity_later <= unity_late;
      unity_out   <= unity_later;
    end
  end

  prach_fft_scale u_unity_scale (
    .clk     (clk),
    .rst     (rst),
    .scan_en (scan_en),
    .active  (active & (unity | unity_late | unity_later)),
    .sum     (unity_sum),
    .result  (unity_result)
  );

  // PARTIAL PRODUCTS
  // The twiddle splits into a signed high part of 6 bits and two unsigned parts of 5 bits,
  // so each partial product is a 19 x 6 multiply.
  logic signed [18:0] a_i;
  logic signed [18:0] a_q;
  logic signed [5:0]  wr_high;
  logic signed [5:0]  wr_middle;
  logic signed [5:0]  wr_low;
  logic signed [5:0]  wi_high;
  logic signed [5:0]  wi_middle;
  logic signed [5:0]  wi_low;

  assign a_i = sum[37:19];
  assign a_q = sum[18:0];
  assign wr_high = twiddle[31:26];
  assign wr_middle = {1'b0, twiddle[25:21]};
  assign wr_low = {1'b0, twiddle[20:16]};
  assign wi_high = twiddle[15:10];
  assign wi_middle = {1'b0, twiddle[9:5]};
  assign wi_low = {1'b0, twiddle[4:0]};

  // A high part lies within -16 to 16, so every partial product fits 24 bits.
  logic signed [23:0] ir_high;     // a_i * WR
  logic signed [23:0] ir_middle;
  logic signed [23:0] ir_low;
  logic signed [23:0] qi_high;     // a_q * WI
  logic signed [23:0] qi_middle;
  logic signed [23:0] qi_low;
  logic signed [23:0] ii_high;     // a_i * WI
  logic signed [23:0] ii_middle;
  logic signed [23:0] ii_low;
  logic signed [23:0] qr_high;     // a_q * WR
  logic signed [23:0] qr_middle;
  logic signed [23:0] qr_low;

  always_ff @(posedge product_clk) begin
    ir_high   <= 24'(a_i * wr_high);
    ir_middle <= 24'(a_i * wr_middle);
    ir_low    <= 24'(a_i * wr_low);
    qi_high   <= 24'(a_q * wi_high);
    qi_middle <= 24'(a_q * wi_middle);
    qi_low    <= 24'(a_q * wi_low);
    ii_high   <= 24'(a_i * wi_high);
    ii_middle <= 24'(a_i * wi_middle);
    ii_low    <= 24'(a_i * wi_low);
    qr_high   <= 24'(a_q * wr_high);
    qr_middle <= 24'(a_q * wr_middle);
    qr_low    <= 24'(a_q * wr_low);
  end

  // PARTIAL SUMS
  // The upper sum is in units of 32. The low sum keeps only its bits from 5 up, because the upper sum
  // has zeros below bit 5, so the dropped bits carry into nothing and never reach the rounded result.
  logic signed [29:0] real_upper;
  logic signed [19:0] real_lower;
  logic signed [29:0] imaginary_upper;
  logic signed [19:0] imaginary_lower;

  prach_clock_gate u_partial_gate (
    .clk         (clk),
    .enable      ((active & ~unity_late) | rst),
    .test_enable (scan_en),
    .gated_clk   (partial_clk)
  );

  always_ff @(posedge partial_clk) begin
    real_upper      <= ((30'(ir_high) - 30'(qi_high)) <<< 5) + 30'(ir_middle) - 30'(qi_middle);
    real_lower      <= 20'((25'(ir_low) - 25'(qi_low)) >>> 5);
    imaginary_upper <= ((30'(ii_high) + 30'(qr_high)) <<< 5) + 30'(ii_middle) + 30'(qr_middle);
    imaginary_lower <= 20'((25'(ii_low) + 25'(qr_low)) >>> 5);
  end

  // SUM, ROUND AND SATURATE
  logic signed [30:0] real_full;
  logic signed [30:0] imaginary_full;
  logic signed [19:0] real_rounded;
  logic signed [19:0] imaginary_rounded;
  logic signed [16:0] real_result;
  logic signed [16:0] imaginary_result;

  assign real_full = 31'(real_upper) + 31'(real_lower) + HALF;
  assign imaginary_full = 31'(imaginary_upper) + 31'(imaginary_lower) + HALF;
  assign real_rounded = 20'(real_full >>> 11);
  assign imaginary_rounded = 20'(imaginary_full >>> 11);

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

  logic [33:0] product_result;

  always_ff @(posedge data_clk) begin
    product_result <= {real_result, imaginary_result};
  end

  assign result = unity_out ? unity_result : product_result;

endmodule
