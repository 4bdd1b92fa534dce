// Stage sequencer and bank port registers of the tile's radix-4 IFFT.
module prach_fft_control (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic             cancel,         // root_first of a new job
  input  logic             start,          // last load sample in the multiplier output

  // load into set A
  input  logic             load_valid,
  input  logic [9:0]       load_index,
  input  logic [33:0]      load_data,

  // butterfly results of the write stage
  input  logic [3:0][33:0] result,

  // pipeline tags for the datapath
  output logic             active,
  output logic             capture_a,      // set A returns data (2 cycles after issue)
  output logic             capture_b,
  output logic [2:0]       data_stage,     // 2 cycles after issue, for the rotation and the twiddle table
  output logic [7:0]       data_butterfly,
  output logic             power_valid,    // last stage results (8 cycles after issue)
  output logic [7:0]       power_butterfly,

  // bank ports of sets A and B
  output logic [3:0]       a_ce,
  output logic [3:0]       a_we,
  output logic [3:0][7:0]  a_addr,
  output logic             b_ce,           // set B banks always move together
  output logic             b_we,
  output logic [3:0][7:0]  b_addr,
  output logic [3:0][33:0] bank_wd         // shared by bank k of both sets
);

  localparam logic [2:0] LAST_STAGE = 3'd5;
  localparam logic [2:0] DRAIN_CYCLES = 3'd7;  // one less than the idle cycles between stages
  localparam logic [7:0] FIRST_PAD = 8'd71;    // stage 1 butterflies from here read index 839 and up as zero

  // Bank address of element j of a butterfly: the butterfly number with
  // the digit j inserted at the stage's span digit, shifted down by two.
  function automatic logic [7:0] bank_address(input logic [2:0] stage,
                                              input logic [7:0] butterfly,
                                              input logic [1:0] digit);
    case (stage)
      3'd1:    bank_address = {digit, butterfly[7:2]};
      3'd2:    bank_address = {butterfly[7:6], digit, butterfly[5:2]};
      3'd3:    bank_address = {butterfly[7:4], digit, butterfly[3:2]};
      3'd4:    bank_address = {butterfly[7:2], digit};
      default: bank_address = butterfly;
    endcase
  endfunction

  // Bank of element 0, the digit sum of the butterfly number mod 4
  function automatic logic [1:0] rotation(input logic [7:0] butterfly);
    rotation = butterfly[1:0] + butterfly[3:2] + butterfly[5:4] + butterfly[7:6];
  endfunction

  // SEQUENCER
  // A butterfly's writes reach the banks 9 cycles after its issue, so the
  // next stage waits 8 idle cycles and never reads an element still in flight.
  logic       running;
  logic       draining;
  logic [2:0] stage;
  logic [7:0] butterfly;
  logic [2:0] drain_count;
  logic       issue;

  assign issue = running & ~draining;

  always_ff @(posedge clk) begin
    if (rst || cancel) begin
      running     <= 1'b0;
      draining    <= 1'b0;
      stage       <= 3'd1;
      butterfly   <= 8'd0;
      drain_count <= 3'd0;
    end
    else if (start) begin
      running     <= 1'b1;
      draining    <= 1'b0;
      stage       <= 3'd1;
      butterfly   <= 8'd0;
    end
    else if (draining) begin
      drain_count <= drain_count + 3'd1;
      if (drain_count == DRAIN_CYCLES) begin
        draining <= 1'b0;
      end
    end
    else if (running) begin
      butterfly <= butterfly + 8'd1;
      if (butterfly == 8'd255) begin
        if (stage == LAST_STAGE) begin
          running <= 1'b0;
        end
        else begin
          stage       <= stage + 3'd1;
          draining    <= 1'b1;
          drain_count <= 3'd0;
        end
      end
    end
  end

  // TAG PIPELINE
  logic            tag_clk;
  logic [8:1]      tag_valid;
  logic [8:1][2:0] tag_stage;
  logic [8:1][7:0] tag_butterfly;

  assign active = running | (|tag_valid);

  prach_clock_gate u_tag_gate (
    .clk         (clk),
    .enable      (active | rst),
    .test_enable (scan_en),
    .gated_clk   (tag_clk)
  );

  always_ff @(posedge clk) begin
    if (rst || cancel) begin
      tag_valid <= '0;
    end
    else begin
      tag_valid <= {tag_valid[7:1], issue};
    end
  end

  always_ff @(posedge tag_clk) begin
    tag_stage     <= {tag_stage[7:1], stage};
    tag_butterfly <= {tag_butterfly[7:1], butterfly};
  end

  assign capture_a = tag_valid[2] & tag_stage[2][0];
  assign capture_b = tag_valid[2] & ~tag_stage[2][0];
  assign data_stage = tag_stage[2];
  assign data_butterfly = tag_butterfly[2];
  assign power_valid = tag_valid[8] & (tag_stage[8] == LAST_STAGE);
  assign power_butterfly = tag_butterfly[8];

  // READ REQUESTS
  logic             read_set_a;
  logic [1:0]       read_rotation;
  logic [3:0]       read_enable;
  logic [3:0][7:0]  read_addr;

  assign read_set_a = stage[0];
  assign read_rotation = rotation(butterfly);

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      logic [1:0] digit;
      digit = 2'(k) - read_rotation;
      read_addr[k] = bank_address(stage, butterfly, digit);
      read_enable[k] = issue & ~((stage == 3'd1) & (digit == 2'd3) & (butterfly >= FIRST_PAD));
    end
  end

  // WRITE REQUESTS
  logic             write_valid;
  logic             write_set_a;
  logic             write_set_b;
  logic [1:0]       write_rotation;
  logic [3:0][7:0]  write_addr;
  logic [3:0][33:0] write_data;

  assign write_valid = tag_valid[8] & (tag_stage[8] != LAST_STAGE);
  assign write_set_a = write_valid & ~tag_stage[8][0];
  assign write_set_b = write_valid & tag_stage[8][0];
  assign write_rotation = rotation(tag_butterfly[8]);

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      logic [1:0] digit;
      digit = 2'(k) - write_rotation;
      write_addr[k] = bank_address(tag_stage[8], tag_butterfly[8], digit);
      write_data[k] = result[digit];
    end
  end

  // LOAD REQUESTS
  logic [1:0] load_bank;

  assign load_bank = load_index[1:0] + load_index[3:2] + load_index[5:4] + load_index[7:6] + load_index[9:8];

  // BANK PORT REGISTERS
  logic [3:0] a_load;
  logic [3:0] a_read;
  logic       a_clk;
  logic       b_clk;
  logic [3:0] data_clk;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      a_load[k] = load_valid & (load_bank == 2'(k));
      a_read[k] = read_enable[k] & read_set_a;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      a_ce <= '0;
      a_we <= '0;
      b_ce <= 1'b0;
      b_we <= 1'b0;
    end
    else begin
      a_ce <= a_load | a_read | {4{write_set_a}};
      a_we <= a_load | {4{write_set_a}};
      b_ce <= (issue & ~read_set_a) | write_set_b;
      b_we <= write_set_b;
    end
  end

  prach_clock_gate u_a_gate (
    .clk         (clk),
    .enable      (load_valid | (|a_read) | write_set_a | rst),
    .test_enable (scan_en),
    .gated_clk   (a_clk)
  );

  prach_clock_gate u_b_gate (
    .clk         (clk),
    .enable      ((issue & ~read_set_a) | write_set_b | rst),
    .test_enable (scan_en),
    .gated_clk   (b_clk)
  );

  // Each bank's write data loads only for a write to that bank, so a load sample reaches one bank's pins.
  for (genvar k = 0; k < 4; k++) begin : g_bank
    prach_clock_gate u_data_gate (
      .clk         (clk),
      .enable      (a_load[k] | write_valid | rst),
      .test_enable (scan_en),
      .gated_clk   (data_clk[k])
    );

    always_ff @(posedge data_clk[k]) begin
      if (load_valid) begin
        bank_wd[k] <= load_data;
      end
      else begin
        bank_wd[k] <= write_data[k];
      end
    end
  end

  always_ff @(posedge a_clk) begin
    for (int k = 0; k < 4; k++) begin
      if (a_load[k]) begin
        a_addr[k] <= load_index[9:2];
      end
      else if (write_set_a) begin
        a_addr[k] <= write_addr[k];
      end
      else begin
        a_addr[k] <= read_addr[k];
      end
    end
  end

  always_ff @(posedge b_clk) begin
    for (int k = 0; k < 4; k++) begin
      if (write_set_b) begin
        b_addr[k] <= write_addr[k];
      end
      else begin
        b_addr[k] <= read_addr[k];
      end
    end
  end

endmodule
