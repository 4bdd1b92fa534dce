// One beam tile: spectrum buffer, conjugate multiply, 1,024-point IFFT, power profile and sum.
module prach_tile (
  input  logic        clk,
  input  logic        scan_en,

  // spectrum bus
  input  logic        west_spec_valid,
  input  logic        west_spec_first,
  input  logic [2:0]  west_spec_beam,
  input  logic [1:0]  west_spec_occasion,
  input  logic [15:0] west_spec_i,
  input  logic [15:0] west_spec_q,
  output logic        east_spec_valid,
  output logic        east_spec_first,
  output logic [2:0]  east_spec_beam,
  output logic [1:0]  east_spec_occasion,
  output logic [15:0] east_spec_i,
  output logic [15:0] east_spec_q,

  // root bus
  input  logic        west_root_valid,
  input  logic        west_root_first,
  input  logic [1:0]  west_root_occasion,
  input  logic [7:0]  west_root_beams,
  input  logic [11:0] west_root_i,
  input  logic [11:0] west_root_q,
  output logic        east_root_valid,
  output logic        east_root_first,
  output logic [1:0]  east_root_occasion,
  output logic [7:0]  east_root_beams,
  output logic [11:0] east_root_i,
  output logic [11:0] east_root_q,

  // sum bus
  input  logic        west_sum_valid,
  input  logic [31:0] west_sum_data,
  output logic        east_sum_valid,
  output logic [31:0] east_sum_data,

  // ring
  input  logic        west_ring_valid,
  input  logic        west_ring_first,
  input  logic [7:0]  west_ring_data,
  output logic        east_ring_valid,
  output logic        east_ring_first,
  output logic [7:0]  east_ring_data,

  // control
  input  logic        west_rst_n,
  input  logic [2:0]  west_tile_id,
  output logic        east_rst_n,
  output logic [2:0]  east_tile_id,

  // scan, stitched after placement
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  west_scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  east_scan_out
);

  // CONTROL CHAIN
  // The tile's reset is its own input register of the chained reset.
  logic       rst_n;
  logic       rst;
  logic [2:0] tile_id;

  always_ff @(posedge clk) begin
    rst_n      <= west_rst_n;
    east_rst_n <= rst_n;
  end

  assign rst = ~rst_n;

  always_ff @(posedge clk) begin
    tile_id      <= west_tile_id;
    east_tile_id <= tile_id + 3'd1;
  end

  // Scan chains are stitched into these ports after placement.
  assign east_scan_out = 8'd0;

  // SPECTRUM BUS
  logic        spec_valid;
  logic        spec_first;
  logic [2:0]  spec_beam;
  logic [1:0]  spec_occasion;
  logic [15:0] spec_i;
  logic [15:0] spec_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      spec_valid      <= 1'b0;
      spec_first      <= 1'b0;
      east_spec_valid <= 1'b0;
      east_spec_first <= 1'b0;
    end
    else begin
      spec_valid      <= west_spec_valid;
      spec_first      <= west_spec_first;
      east_spec_valid <= spec_valid;
      east_spec_first <= spec_first;
    end
  end

  // The data registers load only around valid cycles, and keep their last word while the bus is idle.
  logic spec_clk;

  prach_clock_gate u_spec_gate (
    .clk         (clk),
    .enable      (west_spec_valid | spec_valid | rst),
    .test_enable (scan_en),
    .gated_clk   (spec_clk)
  );

  always_ff @(posedge spec_clk) begin
    spec_beam          <= west_spec_beam;
    spec_occasion      <= west_spec_occasion;
    spec_i             <= west_spec_i;
    spec_q             <= west_spec_q;
    east_spec_beam     <= spec_beam;
    east_spec_occasion <= spec_occasion;
    east_spec_i        <= spec_i;
    east_spec_q        <= spec_q;
  end

  // ROOT BUS
  logic        root_valid;
  logic        root_first;
  logic [1:0]  root_occasion;
  logic [7:0]  root_beams;
  logic [11:0] root_i;
  logic [11:0] root_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      root_valid      <= 1'b0;
      root_first      <= 1'b0;
      east_root_valid <= 1'b0;
      east_root_first <= 1'b0;
    end
    else begin
      root_valid      <= west_root_valid;
      root_first      <= west_root_first;
      east_root_valid <= root_valid;
      east_root_first <= root_first;
    end
  end

  logic root_clk;

  prach_clock_gate u_root_gate (
    .clk         (clk),
    .enable      (west_root_valid | root_valid | rst),
    .test_enable (scan_en),
    .gated_clk   (root_clk)
  );

  always_ff @(posedge root_clk) begin
    root_occasion      <= west_root_occasion;
    root_beams         <= west_root_beams;
    root_i             <= west_root_i;
    root_q             <= west_root_q;
    east_root_occasion <= root_occasion;
    east_root_beams    <= root_beams;
    east_root_i        <= root_i;
    east_root_q        <= root_q;
  end

  // JOB START
  logic job_start;
  logic job_active;

  assign job_start = root_valid & root_first;
  assign job_active = root_beams[tile_id];

  // SPECTRUM BUFFERS
  logic              load_read_valid;
  logic              load_read_buffer;
  logic [7:0]        load_read_addr;
  logic [1:0]        spec_ce;
  logic [1:0]        spec_we;
  logic [1:0][7:0]   spec_addr;
  logic [127:0]      spec_wd;
  logic [1:0][127:0] spec_rd;

  prach_tile_spec_writer u_spec_writer (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .tile_id     (tile_id),
    .spec_valid  (spec_valid),
    .spec_first  (spec_first),
    .spec_beam   (spec_beam),
    .spec_buffer (spec_occasion[0]),
    .spec_i      (spec_i),
    .spec_q      (spec_q),
    .read_valid  (load_read_valid),
    .read_buffer (load_read_buffer),
    .read_addr   (load_read_addr),
    .ce          (spec_ce),
    .we          (spec_we),
    .addr        (spec_addr),
    .wd          (spec_wd)
  );

  for (genvar b = 0; b < 2; b++) begin : u_spec_buf
    prach_sram_256x128 u_sram (
      .clk     (clk),
      .reset   (rst),
      .scan_en (scan_en),
      .ce_in   (spec_ce[b]),
      .we_in   (spec_we[b]),
      .addr_in (spec_addr[b]),
      .wd_in   (spec_wd),
      .rd_out  (spec_rd[b])
    );
  end

  // LOAD
  logic        load_valid;
  logic [9:0]  load_index;
  logic [33:0] load_data;
  logic        load_last;

  prach_tile_load u_load (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .job_start   (job_start),
    .job_active  (job_active),
    .job_buffer  (root_occasion[0]),
    .root_i      (root_i),
    .root_q      (root_q),
    .read_valid  (load_read_valid),
    .read_buffer (load_read_buffer),
    .read_addr   (load_read_addr),
    .spec_rd     (spec_rd),
    .load_valid  (load_valid),
    .load_index  (load_index),
    .load_data   (load_data),
    .load_last   (load_last)
  );

  // IFFT CONTROL AND BANKS
  logic                   fft_active;
  logic                   capture_a;
  logic                   capture_b;
  logic [2:0]             data_stage;
  logic [7:0]             data_butterfly;
  logic                   power_valid;
  logic [7:0]             power_butterfly;
  logic [3:0]             a_ce;
  logic [3:0]             a_we;
  logic [3:0][7:0]        a_addr;
  logic                   b_ce;
  logic                   b_we;
  logic [3:0][7:0]        b_addr;
  logic [3:0][33:0]       bank_wd;
  logic [3:0][33:0]       a_rd;
  logic [3:0][33:0]       b_rd;
  logic [3:0][37:0]       butterfly_sum;
  logic [3:1][31:0]       twiddle;
  logic                   twiddle_unity_next;
  logic                   twiddle_unity;
  logic [3:1][37:0]       unity_sum;
  logic [3:0][33:0]       result;

  prach_fft_control u_fft_control (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .cancel        (job_start),
    .start         (load_last),
    .load_valid    (load_valid),
    .load_index    (load_index),
    .load_data     (load_data),
    .result        (result),
    .active            (fft_active),
    .capture_a         (capture_a),
    .capture_b         (capture_b),
    .data_stage        (data_stage),
    .data_butterfly    (data_butterfly),
    .power_valid       (power_valid),
    .power_butterfly   (power_butterfly),
    .a_ce          (a_ce),
    .a_we          (a_we),
    .a_addr        (a_addr),
    .b_ce          (b_ce),
    .b_we          (b_we),
    .b_addr        (b_addr),
    .bank_wd       (bank_wd)
  );

  for (genvar k = 0; k < 4; k++) begin : u_fft_a
    prach_sram_256x34 u_sram (
      .clk     (clk),
      .reset   (rst),
      .scan_en (scan_en),
      .ce_in   (a_ce[k]),
      .we_in   (a_we[k]),
      .addr_in (a_addr[k]),
      .wd_in   (bank_wd[k]),
      .rd_out  (a_rd[k])
    );
  end

  for (genvar k = 0; k < 4; k++) begin : u_fft_b
    prach_sram_256x34 u_sram (
      .clk     (clk),
      .reset   (rst),
      .scan_en (scan_en),
      .ce_in   (b_ce),
      .we_in   (b_we),
      .addr_in (b_addr[k]),
      .wd_in   (bank_wd[k]),
      .rd_out  (b_rd[k])
    );
  end

  // BUTTERFLY AND TWIDDLES
  prach_fft_butterfly u_butterfly (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .active     (fft_active),
    .capture_a  (capture_a),
    .capture_b  (capture_b),
    .a_rd       (a_rd),
    .b_rd       (b_rd),
    .stage      (data_stage),
    .butterfly  (data_butterfly),
    .unity_next (twiddle_unity_next),
    .sum        (butterfly_sum),
    .unity_sum  (unity_sum)
  );

  prach_fft_twiddle u_twiddle (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .active     (fft_active),
    .stage      (data_stage),
    .butterfly  (data_butterfly),
    .twiddle    (twiddle),
    .unity_next (twiddle_unity_next),
    .unity      (twiddle_unity)
  );

  prach_fft_scale u_scale (
    .clk     (clk),
    .rst     (rst),
    .scan_en (scan_en),
    .active  (fft_active),
    .sum     (butterfly_sum[0]),
    .result  (result[0])
  );

  for (genvar q = 1; q < 4; q++) begin : g_twiddle_mult
    prach_fft_twiddle_mult u_mult (
      .clk       (clk),
      .rst       (rst),
      .scan_en   (scan_en),
      .active    (fft_active),
      .sum       (butterfly_sum[q]),
      .twiddle   (twiddle[q]),
      .unity     (twiddle_unity),
      .unity_sum (unity_sum[q]),
      .result    (result[q])
    );
  end

  // POWER PROFILE
  logic             profile_read_valid;
  logic [9:0]       profile_read_bin;
  logic [3:0]       profile_ce;
  logic             profile_we;
  logic [7:0]       profile_addr;
  logic [3:0][28:0] profile_wd;
  logic [3:0][31:0] profile_rd;
  logic [3:0][28:0] profile_power;

  prach_tile_power u_power (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .cancel      (job_start),
    .write_valid (power_valid),
    .butterfly   (power_butterfly),
    .result      (result),
    .read_valid  (profile_read_valid),
    .read_bin    (profile_read_bin),
    .ce          (profile_ce),
    .we          (profile_we),
    .addr        (profile_addr),
    .wd          (profile_wd)
  );

  for (genvar k = 0; k < 4; k++) begin : u_profile
    prach_sram_256x32 u_sram (
      .clk     (clk),
      .reset   (rst),
      .scan_en (scan_en),
      .ce_in   (profile_ce[k]),
      .we_in   (profile_we),
      .addr_in (profile_addr),
      .wd_in   ({3'b000, profile_wd[k]}),
      .rd_out  (profile_rd[k])
    );

    assign profile_power[k] = profile_rd[k][28:0];
  end

  // READOUT AND SUM
  logic misaligned;

  prach_tile_readout u_readout (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .job_start      (job_start),
    .job_active     (job_active),
    .read_valid     (profile_read_valid),
    .read_bin       (profile_read_bin),
    .profile_rd     (profile_power),
    .west_sum_valid (west_sum_valid),
    .west_sum_data  (west_sum_data),
    .east_sum_valid (east_sum_valid),
    .east_sum_data  (east_sum_data),
    .misaligned     (misaligned)
  );

  // RING NODE
  prach_tile_ring_node u_ring_node (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .tile_id         (tile_id),
    .job_start       (job_start),
    .misaligned      (misaligned),
    .west_ring_valid (west_ring_valid),
    .west_ring_first (west_ring_first),
    .west_ring_data  (west_ring_data),
    .east_ring_valid (east_ring_valid),
    .east_ring_first (east_ring_first),
    .east_ring_data  (east_ring_data)
  );

endmodule
