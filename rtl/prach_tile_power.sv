// Power of the last IFFT stage and the profile bank port registers.
module prach_tile_power (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic             cancel,

  // last stage results, bank q holds output q
  input  logic             write_valid,
  input  logic [7:0]       butterfly,
  input  logic [3:0][33:0] result,

  // readout requests
  input  logic             read_valid,
  input  logic [9:0]       read_bin,

  // profile bank ports
  output logic [3:0]       ce,
  output logic             we,             // shared by the four banks
  output logic [7:0]       addr,           // shared by the four banks
  output logic [3:0][28:0] wd
);

  function automatic logic [30:0] squares(input logic signed [8:0] high, input logic signed [8:0] low);
    logic [16:0] high_square;
    logic [15:0] low_square;
    high_square = 17'(high * high);
    low_square = 16'(low * low);
    squares = {15'(high_square >> 2), high_square[0], 14'(low_square >> 2), low_square[0]};
  endfunction

  function automatic logic [32:0] expand(input logic [30:0] stored);
    expand = {stored[30:16], 1'b0, stored[15], stored[14:1], 1'b0, stored[0]};
  endfunction

  // SQUARE TERMS
  // Each 17-bit value splits as high * 256 + low, so its square is
  // {high^2, low^2} plus high * low shifted by 9. Bit 1 of a square is
  // always 0 and is not stored.
  logic             square_clk;
  logic             square_valid;
  logic [7:0]       square_addr;
  logic [3:0][30:0] outer_i;
  logic [3:0][30:0] outer_q;
  logic [3:0][16:0] cross_i;
  logic [3:0][16:0] cross_q;

  prach_clock_gate u_square_gate (
    .clk         (clk),
    .enable      (write_valid | rst),
    .test_enable (scan_en),
    .gated_clk   (square_clk)
  );

  always_ff @(posedge clk) begin
    if (rst || cancel) begin
      square_valid <= 1'b0;
    end
    else begin
      square_valid <= write_valid;
    end
  end

  // The butterfly results change in every stage, but only the last stage is squared. The squarers see
  // zero outside it, so they do not switch while their registers hold.
  logic [3:0][33:0] operand;

  assign operand = write_valid ? result : '0;

  always_ff @(posedge square_clk) begin
    // output bin = q * 256 + butterfly with its base-4 digits reversed
    square_addr <= {butterfly[1:0], butterfly[3:2], butterfly[5:4], butterfly[7:6]};
    for (int q = 0; q < 4; q++) begin
      logic signed [8:0] high_i;
      logic signed [8:0] high_q;
      logic signed [8:0] low_i;
      logic signed [8:0] low_q;
      high_i = operand[q][33:25];
      low_i = {1'b0, operand[q][24:17]};
      high_q = operand[q][16:8];
      low_q = {1'b0, operand[q][7:0]};
      outer_i[q] <= squares(high_i, low_i);
      outer_q[q] <= squares(high_q, low_q);
      cross_i[q] <= 17'(high_i * low_i);
      cross_q[q] <= 17'(high_q * low_q);
    end
  end

  // POWER
  logic [3:0][28:0] power;

  always_comb begin
    for (int q = 0; q < 4; q++) begin
      logic signed [34:0] total;
      logic signed [17:0] cross_sum;
      cross_sum = 18'($signed(cross_i[q])) + 18'($signed(cross_q[q]));
      total = 35'(expand(outer_i[q])) + 35'(expand(outer_q[q])) + (35'(cross_sum) <<< 9);
      if (total[34:33] != 2'b00) begin
        power[q] = '1;
      end
      else begin
        power[q] = 29'(total >>> 4);
      end
    end
  end

  // PROFILE BANK PORT REGISTERS
  // A last-stage write takes every bank, and a readout request one bank.
  logic       addr_clk;
  logic       data_clk;
  logic [3:0] read_hit;

  always_comb begin
    for (int q = 0; q < 4; q++) begin
      read_hit[q] = read_valid & (read_bin[9:8] == 2'(q));
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ce <= '0;
      we <= '0;
    end
    else begin
      ce <= read_hit | {4{square_valid}};
      we <= square_valid;
    end
  end

  prach_clock_gate u_addr_gate (
    .clk         (clk),
    .enable      (square_valid | read_valid | rst),
    .test_enable (scan_en),
    .gated_clk   (addr_clk)
  );

  prach_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (square_valid | rst),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge addr_clk) begin
    if (square_valid) begin
      addr <= square_addr;
    end
    else begin
      addr <= read_bin[7:0];
    end
  end

  always_ff @(posedge data_clk) begin
    wd <= power;
  end

endmodule
