// Leakage limit of one mask source and the compare of a window peak with it.
module prach_leak_limit (
  input  logic        clk,
  input  logic        rst,
  input  logic [9:0]  mask_bin,
  input  logic [9:0]  source_bin,
  input  logic [31:0] source_peak,
  input  logic [33:0] noise_allowance,
  input  logic [31:0] fetch_peak,
  output logic        covers
);

  localparam int         MASK_STEPS = 17;

  // Leakage mask steps: from distance MASK_FROM in bins on, the shift is MASK_SHIFT.
  localparam logic [9:0] MASK_FROM [MASK_STEPS] = '{10'd1, 10'd2, 10'd3, 10'd4, 10'd7, 10'd8, 10'd12, 10'd18, 10'd24,
                                                   10'd30, 10'd46, 10'd68, 10'd90, 10'd134, 10'd195, 10'd306, 10'd511};
  localparam logic [4:0] MASK_SHIFT [MASK_STEPS] = '{5'd0, 5'd3, 5'd4, 5'd5, 5'd6, 5'd7, 5'd8, 5'd9, 5'd10, 5'd11,
                                                    5'd12, 5'd13, 5'd14, 5'd15, 5'd16, 5'd17, 5'd18};

  logic [9:0]  source_offset;      // peak bin less source bin, mod 1024
  logic [4:0]  leak_shift;
  logic [31:0] leak_quotient;
  logic        leak_inexact;       // nonzero remainder of the source peak below the shift
  logic [8:0]  leak_byte_sum;      // lowest byte of the limit and its carry
  logic [23:0] leak_upper_quotient;
  logic [16:0] leak_low_sum;
  logic [15:0] leak_high_quotient;
  logic [18:0] leak_high_sum;
  logic [31:0] leak_limit;
  logic        leak_limit_over;    // limit at or above 2^32

  logic        stronger_high;
  logic        stronger_equal;
  logic        stronger_low;
  logic        within_high;
  logic        within_equal;
  logic        within_low;

  assign leak_high_sum = 19'(noise_allowance[33:16]) + 19'(leak_high_quotient) + 19'(leak_low_sum[16]);

  // Offset, shift, quotient and limit
  // The low half of the sum takes two stages, a byte and then the next byte with its carry, because the mask's
  // cells lie far apart in the routed top.
  always_ff @(posedge clk) begin
    if (rst) begin
      source_offset <= '0;
      leak_shift <= '0;
      leak_quotient <= '0;
      leak_inexact <= 1'b0;
      leak_byte_sum <= '0;
      leak_upper_quotient <= '0;
      leak_low_sum <= '0;
      leak_high_quotient <= '0;
      leak_limit <= '0;
      leak_limit_over <= 1'b0;
    end else begin
      source_offset <= mask_bin - source_bin;

      // The circular distance is at least MASK_FROM when the offset lies from MASK_FROM to 1024 - MASK_FROM.
      leak_shift <= '0;
      for (int step = 0; step < MASK_STEPS; step++) begin
        if (source_offset >= MASK_FROM[step] && source_offset <= 10'(11'd1024 - 11'(MASK_FROM[step]))) begin
          leak_shift <= MASK_SHIFT[step];
        end
      end

      leak_quotient <= source_peak >> leak_shift;
      leak_inexact <= (source_peak & ~(32'hFFFF_FFFF << leak_shift)) != 32'd0;

      leak_byte_sum <= 9'(noise_allowance[7:0]) + 9'(leak_quotient[7:0]) + 9'(leak_inexact);
      leak_upper_quotient <= leak_quotient[31:8];

      leak_low_sum <= {9'(noise_allowance[15:8]) + 9'(leak_upper_quotient[7:0]) + 9'(leak_byte_sum[8]), leak_byte_sum[7:0]};
      leak_high_quotient <= leak_upper_quotient[23:8];

      leak_limit <= {leak_high_sum[15:0], leak_low_sum[15:0]};
      leak_limit_over <= leak_high_sum[18:16] != 3'd0;
    end
  end

  // Peak against source and limit, in halves
  always_ff @(posedge clk) begin
    if (rst) begin
      stronger_high <= 1'b0;
      stronger_equal <= 1'b0;
      stronger_low <= 1'b0;
      within_high <= 1'b0;
      within_equal <= 1'b0;
      within_low <= 1'b0;
    end else begin
      stronger_high <= source_peak[31:16] > fetch_peak[31:16];
      stronger_equal <= source_peak[31:16] == fetch_peak[31:16];
      stronger_low <= source_peak[15:0] > fetch_peak[15:0];
      within_high <= leak_limit_over || fetch_peak[31:16] < leak_limit[31:16];
      within_equal <= !leak_limit_over && fetch_peak[31:16] == leak_limit[31:16];
      within_low <= fetch_peak[15:0] < leak_limit[15:0];
    end
  end

  assign covers = (stronger_high || (stronger_equal && stronger_low)) && (within_high || (within_equal && within_low));

endmodule
