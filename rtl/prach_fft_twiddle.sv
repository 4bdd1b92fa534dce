// Twiddle factors of butterfly outputs 1 to 3, folded onto a table of one octant.
module prach_fft_twiddle (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic             active,
  input  logic [2:0]       stage,          // tag three cycles before the multiplier
  input  logic [7:0]       butterfly,
  output logic [3:1][31:0] twiddle,        // {WR[15:0], WI[15:0]}, Q1.14, held while unity
  output logic             unity_next,     // the next twiddles are exactly one
  output logic             unity           // these twiddles are exactly one
);

  logic data_clk;

  prach_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (active | rst),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  // ANGLE AND FOLD
  // The angle step is the butterfly's offset in its block scaled to 1024
  // points, zero in stage 5, so that stage multiplies by exactly one.
  logic [7:0]       step;
  logic [3:1][9:0]  angle;
  logic [3:1][7:0]  index;
  logic [3:1]       swap;
  logic             quadrant_two;    // the angles of output 2 stay below pi
  logic [1:0]       quadrant_three;

  always_comb begin
    case (stage)
      3'd1:    step = butterfly;
      3'd2:    step = {butterfly[5:0], 2'b00};
      3'd3:    step = {butterfly[3:0], 4'b0000};
      3'd4:    step = {butterfly[1:0], 6'b000000};
      default: step = 8'd0;
    endcase
    angle[1] = {2'b00, step};
    angle[2] = {1'b0, step, 1'b0};
    angle[3] = {2'b00, step} + {1'b0, step, 1'b0};
  end

  // UNITY FLAGS
  // A step of zero gives angle zero on every output, whose table entry is exactly one.
  logic unity_index;

  always_ff @(posedge data_clk) begin
    if (rst) begin
      unity_index <= 1'b0;
      unity_next  <= 1'b0;
      unity       <= 1'b0;
    end
    else begin
      unity_index <= (step == 8'd0);
      unity_next  <= unity_index;
      unity       <= unity_next;
    end
  end

  always_ff @(posedge data_clk) begin
    quadrant_two <= angle[2][8];
    quadrant_three <= angle[3][9:8];
    for (int q = 1; q < 4; q++) begin
      swap[q] <= angle[q][7:0] > 8'd128;
      if (angle[q][7:0] > 8'd128) begin
        index[q] <= 8'd0 - angle[q][7:0];
      end
      else begin
        index[q] <= angle[q][7:0];
      end
    end
  end

  // TABLE
  logic [3:1][14:0] table_cosine;
  logic [3:1][13:0] table_sine;
  logic [3:1][14:0] cosine;
  logic [3:1][13:0] sine;
  logic [3:1]       swap_late;
  logic             quadrant_two_late;
  logic [1:0]       quadrant_three_late;
  logic [3:1][1:0]  quadrant_late;

  for (genvar q = 1; q < 4; q++) begin : g_table
    prach_twiddle_rom u_rom (
      .index  (index[q]),
      .cosine (table_cosine[q]),
      .sine   (table_sine[q])
    );
  end

  always_ff @(posedge data_clk) begin
    cosine        <= table_cosine;
    sine          <= table_sine;
    swap_late           <= swap;
    quadrant_two_late   <= quadrant_two;
    quadrant_three_late <= quadrant_three;
  end

  assign quadrant_late[1] = 2'd0;
  assign quadrant_late[2] = {1'b0, quadrant_two_late};
  assign quadrant_late[3] = quadrant_three_late;

  // UNFOLD
  // A unity twiddle is not loaded, so the multipliers' inputs hold while the unity path runs.
  logic twiddle_clk;

  prach_clock_gate u_twiddle_gate (
    .clk         (clk),
    .enable      ((active & ~unity_next) | rst),
    .test_enable (scan_en),
    .gated_clk   (twiddle_clk)
  );

  always_ff @(posedge twiddle_clk) begin
    for (int q = 1; q < 4; q++) begin
      logic signed [15:0] real_part;
      logic signed [15:0] imaginary_part;
      if (swap_late[q]) begin
        real_part = 16'(sine[q]);
        imaginary_part = 16'(cosine[q]);
      end
      else begin
        real_part = 16'(cosine[q]);
        imaginary_part = 16'(sine[q]);
      end
      case (quadrant_late[q])
        2'd0:    twiddle[q] <= {real_part, imaginary_part};
        2'd1:    twiddle[q] <= {-imaginary_part, real_part};
        default: twiddle[q] <= {-real_part, -imaginary_part};
      endcase
    end
  end

endmodule
