// Profile readout in bin order and the sum bus adder.
module prach_tile_readout (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic             job_start,
  input  logic             job_active,      // this tile's bit in the job's root_beams

  // profile reads
  output logic             read_valid,
  output logic [9:0]       read_bin,
  input  logic [3:0][28:0] profile_rd,

  // sum bus
  input  logic             west_sum_valid,
  input  logic [31:0]      west_sum_data,
  output logic             east_sum_valid,
  output logic [31:0]      east_sum_data,

  output logic             misaligned       // window and sum stream disagree
);

  // Counted from root_first at the west port, the request for bin 0 is made
  // in cycle 2237, so bin b meets the west bin b, registered, in cycle 2241 + b.
  localparam logic [11:0] READ_START = 12'd2236;
  localparam logic [11:0] JOB_FIRST = 12'd2;

  // JOB TIMER
  logic        counting;
  logic [11:0] job_cycle;
  logic        job_bit;

  always_ff @(posedge clk) begin
    if (rst) begin
      counting  <= 1'b0;
      job_cycle <= 12'd0;
      job_bit   <= 1'b0;
    end
    else if (job_start) begin
      counting  <= 1'b1;
      job_cycle <= JOB_FIRST;
      job_bit   <= job_active;
    end
    else if (counting) begin
      job_cycle <= job_cycle + 12'd1;
      if (job_cycle == READ_START) begin
        counting <= 1'b0;
      end
    end
  end

  // BIN COUNTER
  logic       reading;
  logic       read_bit;
  logic [9:0] bin;

  always_ff @(posedge clk) begin
    if (rst) begin
      reading  <= 1'b0;
      read_bit <= 1'b0;
      bin      <= 10'd0;
    end
    else if (counting && (job_cycle == READ_START)) begin
      reading  <= 1'b1;
      read_bit <= job_bit;
      bin      <= 10'd0;
    end
    else if (reading) begin
      bin <= bin + 10'd1;
      if (bin == 10'd1023) begin
        reading <= 1'b0;
      end
    end
  end

  assign read_valid = reading & read_bit;
  assign read_bin = bin;

  // READ PIPELINE
  logic [4:1]      window;
  logic [3:1]      fetch;
  logic [3:1][1:0] bank;

  always_ff @(posedge clk) begin
    if (rst) begin
      window <= '0;
      fetch  <= '0;
    end
    else begin
      window <= {window[3:1], reading};
      fetch  <= {fetch[2:1], read_valid};
    end
  end

  always_ff @(posedge clk) begin
    bank <= {bank[2:1], bin[9:8]};
  end

  // PROFILE REGISTERS
  logic [3:0]       capture;
  logic [3:0]       profile_clk;
  logic [3:0][28:0] profile;

  for (genvar k = 0; k < 4; k++) begin : g_profile
    assign capture[k] = fetch[2] & (bank[2] == 2'(k));

    prach_clock_gate u_gate (
      .clk         (clk),
      .enable      (capture[k] | rst),
      .test_enable (scan_en),
      .gated_clk   (profile_clk[k])
    );

    logic [28:0] power;

    always_ff @(posedge profile_clk[k]) begin
      power <= profile_rd[k];
    end

    assign profile[k] = power;
  end

  // SUM
  logic        sum_valid;
  logic        sum_clk;
  logic [31:0] sum_data;
  logic [28:0] addend;

  always_ff @(posedge clk) begin
    if (rst) begin
      sum_valid      <= 1'b0;
      east_sum_valid <= 1'b0;
    end
    else begin
      sum_valid      <= west_sum_valid;
      east_sum_valid <= sum_valid;
    end
  end

  // The adder's registers run only around valid bins. The addend is clocked in every cycle before a
  // valid bin reaches the adder, so it is zero there unless a bin was fetched.
  prach_clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (west_sum_valid | sum_valid | rst),
    .test_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    if (rst) begin
      addend <= '0;
    end
    else if (fetch[3]) begin
      addend <= profile[bank[3]];
    end
    else begin
      addend <= '0;
    end
  end

  always_ff @(posedge sum_clk) begin
    sum_data      <= west_sum_data;
    east_sum_data <= sum_data + {3'b000, addend};
  end

  assign misaligned = window[4] ^ sum_valid;

endmodule
