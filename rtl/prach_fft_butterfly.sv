// Bank read registers, element rotation and radix-4 sums of the IFFT.
module prach_fft_butterfly (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic             active,
  input  logic             capture_a,      // set A returns data this cycle
  input  logic             capture_b,      // set B returns data this cycle
  input  logic [3:0][33:0] a_rd,
  input  logic [3:0][33:0] b_rd,
  input  logic [2:0]       stage,          // tag of the cycle in which the banks return data
  input  logic [7:0]       butterfly,
  input  logic             unity_next,     // twiddles of the sums being formed are exactly one
  output logic [3:0][37:0] sum,            // {I[18:0], Q[18:0]} for q = 0..3
  output logic [3:1][37:0] unity_sum       // outputs 1 to 3 when their twiddle is one
);

  localparam logic [7:0] FIRST_PAD = 8'd71;

  // READ REGISTERS
  logic             a_clk;
  logic             b_clk;
  logic [3:0][33:0] a_data;
  logic [3:0][33:0] b_data;

  prach_clock_gate u_a_gate (
    .clk         (clk),
    .enable      (capture_a | rst),
    .test_enable (scan_en),
    .gated_clk   (a_clk)
  );

  prach_clock_gate u_b_gate (
    .clk         (clk),
    .enable      (capture_b | rst),
    .test_enable (scan_en),
    .gated_clk   (b_clk)
  );

  always_ff @(posedge a_clk) begin
    a_data <= a_rd;
  end

  always_ff @(posedge b_clk) begin
    b_data <= b_rd;
  end

  // ELEMENT ROTATION
  // Element j sits in bank (rotation + j) mod 4 in every stage. The rotation, the pad and the set are
  // registered beside the read data, so the selection in front of the first adds starts from registers.
  logic             data_clk;
  logic [1:0]       rotation;
  logic             pad;
  logic             set_a;
  logic [3:0][33:0] element;

  prach_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (active | rst),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    rotation <= butterfly[1:0] + butterfly[3:2] + butterfly[5:4] + butterfly[7:6];
    pad      <= (stage == 3'd1) & (butterfly >= FIRST_PAD);
    set_a    <= stage[0];
  end

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      logic [1:0] bank;
      bank = rotation + 2'(j);
      if ((j == 3) && pad) begin
        element[j] = '0;
      end
      else if (set_a) begin
        element[j] = a_data[bank];
      end
      else begin
        element[j] = b_data[bank];
      end
    end
  end

  // FIRST-LEVEL SUMS
  // The radix-4 sums take two adds in series, so the pair sums and differences are registered between them.
  logic signed [16:0] x_i [4];
  logic signed [16:0] x_q [4];
  logic signed [17:0] u_i, u_q, v_i, v_q, w_i, w_q, d_i, d_q;

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      x_i[j] = element[j][33:17];
      x_q[j] = element[j][16:0];
    end
  end

  always_ff @(posedge data_clk) begin
    u_i <= 18'(x_i[0]) + 18'(x_i[2]);
    u_q <= 18'(x_q[0]) + 18'(x_q[2]);
    v_i <= 18'(x_i[0]) - 18'(x_i[2]);
    v_q <= 18'(x_q[0]) - 18'(x_q[2]);
    w_i <= 18'(x_i[1]) + 18'(x_i[3]);
    w_q <= 18'(x_q[1]) + 18'(x_q[3]);
    d_i <= 18'(x_i[1]) - 18'(x_i[3]);
    d_q <= 18'(x_q[1]) - 18'(x_q[3]);
  end

  // RADIX-4 SUMS
  logic [3:1][37:0] twiddled;

  assign twiddled[1] = {19'(v_i) - 19'(d_q), 19'(v_q) + 19'(d_i)};
  assign twiddled[2] = {19'(u_i) - 19'(w_i), 19'(u_q) - 19'(w_q)};
  assign twiddled[3] = {19'(v_i) + 19'(d_q), 19'(v_q) - 19'(d_i)};

  always_ff @(posedge data_clk) begin
    sum[0] <= {19'(u_i) + 19'(w_i), 19'(u_q) + 19'(w_q)};
  end

  // Outputs 1 to 3 go to the twiddle multipliers, except where the twiddle is exactly one. Those sums
  // go to registers of their own, so the multipliers' inputs hold and their logic does not switch.
  logic multiply_clk;
  logic unity_clk;

  prach_clock_gate u_multiply_gate (
    .clk         (clk),
    .enable      ((active & ~unity_next) | rst),
    .test_enable (scan_en),
    .gated_clk   (multiply_clk)
  );

  prach_clock_gate u_unity_gate (
    .clk         (clk),
    .enable      ((active & unity_next) | rst),
    .test_enable (scan_en),
    .gated_clk   (unity_clk)
  );

  always_ff @(posedge multiply_clk) begin
    sum[3:1] <= twiddled;
  end

  always_ff @(posedge unity_clk) begin
    unity_sum <= twiddled;
  end

endmodule
