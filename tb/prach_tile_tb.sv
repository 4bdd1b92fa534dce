// Testbench of one tile alone, for ring frames and resets at its ports.
module prach_tile_tb;

  // CLOCK
  function automatic real clock_period_ns();
    real period;

    if (!$value$plusargs("period_ns=%f", period)) period = 0.941;
    return period;
  endfunction

  logic clk;

  initial begin
    clk = 1'b0;
    forever begin
      #(clock_period_ns() / 2.0) clk = ~clk;
    end
  end

  int cycle;

  initial cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

  // TILE
  logic        west_spec_valid;
  logic        west_spec_first;
  logic [2:0]  west_spec_beam;
  logic [1:0]  west_spec_occasion;
  logic [15:0] west_spec_i;
  logic [15:0] west_spec_q;
  logic        east_spec_valid;
  logic        east_spec_first;
  logic [2:0]  east_spec_beam;
  logic [1:0]  east_spec_occasion;
  logic [15:0] east_spec_i;
  logic [15:0] east_spec_q;
  logic        west_root_valid;
  logic        west_root_first;
  logic [1:0]  west_root_occasion;
  logic [7:0]  west_root_beams;
  logic [11:0] west_root_i;
  logic [11:0] west_root_q;
  logic        east_root_valid;
  logic        east_root_first;
  logic [1:0]  east_root_occasion;
  logic [7:0]  east_root_beams;
  logic [11:0] east_root_i;
  logic [11:0] east_root_q;
  logic        west_sum_valid;
  logic [31:0] west_sum_data;
  logic        east_sum_valid;
  logic [31:0] east_sum_data;
  logic        west_ring_valid;
  logic        west_ring_first;
  logic [7:0]  west_ring_data;
  logic        east_ring_valid;
  logic        east_ring_first;
  logic [7:0]  east_ring_data;
  logic        west_rst_n;
  logic [2:0]  west_tile_id;
  logic        east_rst_n;
  logic [2:0]  east_tile_id;
  logic [7:0]  west_scan_in;
  logic [7:0]  east_scan_out;

  prach_tile dut (
    .clk                (clk),
    .scan_en            (1'b0),
    .west_spec_valid    (west_spec_valid),
    .west_spec_first    (west_spec_first),
    .west_spec_beam     (west_spec_beam),
    .west_spec_occasion (west_spec_occasion),
    .west_spec_i        (west_spec_i),
    .west_spec_q        (west_spec_q),
    .east_spec_valid    (east_spec_valid),
    .east_spec_first    (east_spec_first),
    .east_spec_beam     (east_spec_beam),
    .east_spec_occasion (east_spec_occasion),
    .east_spec_i        (east_spec_i),
    .east_spec_q        (east_spec_q),
    .west_root_valid    (west_root_valid),
    .west_root_first    (west_root_first),
    .west_root_occasion (west_root_occasion),
    .west_root_beams    (west_root_beams),
    .west_root_i        (west_root_i),
    .west_root_q        (west_root_q),
    .east_root_valid    (east_root_valid),
    .east_root_first    (east_root_first),
    .east_root_occasion (east_root_occasion),
    .east_root_beams    (east_root_beams),
    .east_root_i        (east_root_i),
    .east_root_q        (east_root_q),
    .west_sum_valid     (west_sum_valid),
    .west_sum_data      (west_sum_data),
    .east_sum_valid     (east_sum_valid),
    .east_sum_data      (east_sum_data),
    .west_ring_valid    (west_ring_valid),
    .west_ring_first    (west_ring_first),
    .west_ring_data     (west_ring_data),
    .east_ring_valid    (east_ring_valid),
    .east_ring_first    (east_ring_first),
    .east_ring_data     (east_ring_data),
    .west_rst_n         (west_rst_n),
    .west_tile_id       (west_tile_id),
    .east_rst_n         (east_rst_n),
    .east_tile_id       (east_tile_id),
    .west_scan_in       (west_scan_in),
    .east_scan_out      (east_scan_out)
  );

  // SCRIPT
  // Ring bytes go to node 12, which no tile serves, so every byte of a frame
  // leaves unchanged two cycles later. The bytes are a whole frame, bytes
  // without a frame start after an idle cycle, a short run, and a run of six
  // bytes, whose last two are not part of its frame. A second reset then
  // meets a job start on the root bus and a dropped byte still held in the
  // ring node.
  typedef struct packed {
    logic       valid;
    logic       first;
    logic [7:0] data;
  } ring_byte_t;

  localparam int RESET_CYCLES = 8;
  localparam int RING_START = 20;
  localparam int RING_BYTES = 30;
  localparam int SECOND_RESET = 80;
  localparam int LAST_CYCLE = 200;

  ring_byte_t ring_script [RING_BYTES] = '{
    '{1'b1, 1'b1, 8'h0C}, '{1'b1, 1'b0, 8'h01}, '{1'b1, 1'b0, 8'h5A}, '{1'b1, 1'b0, 8'hA5},
    '{1'b0, 1'b0, 8'h00}, '{1'b1, 1'b0, 8'h33}, '{1'b0, 1'b0, 8'h00}, '{1'b1, 1'b0, 8'h44},
    '{1'b1, 1'b0, 8'h55}, '{1'b0, 1'b0, 8'h00}, '{1'b1, 1'b1, 8'h0C}, '{1'b1, 1'b0, 8'h02},
    '{1'b0, 1'b0, 8'h00}, '{1'b1, 1'b0, 8'h66}, '{1'b1, 1'b0, 8'h77}, '{1'b0, 1'b0, 8'h00},
    '{1'b1, 1'b1, 8'h0C}, '{1'b1, 1'b0, 8'h00}, '{1'b1, 1'b0, 8'h12}, '{1'b1, 1'b0, 8'h34},
    '{1'b1, 1'b0, 8'h56}, '{1'b1, 1'b0, 8'h78}, '{1'b0, 1'b0, 8'h00}, '{1'b0, 1'b0, 8'h00},
    '{1'b1, 1'b0, 8'h99}, '{1'b0, 1'b0, 8'h00}, '{1'b0, 1'b0, 8'h00}, '{1'b0, 1'b0, 8'h00},
    '{1'b0, 1'b0, 8'h00}, '{1'b0, 1'b0, 8'h00}
  };

  // Inputs change at the falling edge.
  always @(negedge clk) begin
    west_spec_valid    <= 1'b0;
    west_spec_first    <= 1'b0;
    west_spec_beam     <= 3'd0;
    west_spec_occasion <= 2'd0;
    west_spec_i        <= 16'd0;
    west_spec_q        <= 16'd0;
    west_root_valid    <= 1'b0;
    west_root_first    <= 1'b0;
    west_root_occasion <= 2'd0;
    west_root_beams    <= 8'd0;
    west_root_i        <= 12'd0;
    west_root_q        <= 12'd0;
    west_sum_valid     <= 1'b0;
    west_sum_data      <= 32'd0;
    west_tile_id       <= 3'd0;
    west_scan_in       <= 8'd0;
    west_ring_valid    <= 1'b0;
    west_ring_first    <= 1'b0;
    west_ring_data     <= 8'd0;
    west_rst_n         <= !(cycle < RESET_CYCLES || (cycle >= SECOND_RESET && cycle < SECOND_RESET + RESET_CYCLES));

    if (cycle >= RING_START && cycle < RING_START + RING_BYTES) begin
      west_ring_valid <= ring_script[cycle - RING_START].valid;
      west_ring_first <= ring_script[cycle - RING_START].first;
      west_ring_data  <= ring_script[cycle - RING_START].data;
    end

    // The job start meets the edge that samples the reset, so the root bus
    // registers hold it when the reset arrives.
    if (cycle == SECOND_RESET) begin
      west_root_valid <= 1'b1;
      west_root_first <= 1'b1;
    end
  end

  // CHECKS
  int errors;

  initial errors = 0;

  function automatic void fail(string message);
    errors++;
    $display("[%0t] FAIL tile: cycle %0d: %s", $time, cycle, message);
  endfunction

  // Ring frames: a frame starts on a byte marked first and takes the valid
  // bytes that follow on consecutive cycles, at most four in all. Other bytes
  // are dropped.
  logic [2:0] frame_bytes;
  logic [1:0] expect_valid;
  logic [1:0] expect_first;
  logic [7:0] expect_data [2];

  // Resets: an edge resets the tile when west_rst_n was low at the edge
  // before. The first such edge clears every valid and first register of the
  // east edge. The ring node's byte registers are gated to valid bytes and
  // their gate also opens in reset, so from the second edge in reset they
  // pass the idle west data and hold no byte taken before the reset.
  logic [2:0] reset_sampled;
  logic [7:0] ring_data_sampled;

  initial reset_sampled = 3'b000;

  always @(posedge clk) begin
    logic forward;

    forward = 1'b0;
    if (!west_rst_n) begin
      frame_bytes <= 3'd0;
    end
    else if (west_ring_valid && west_ring_first) begin
      forward = 1'b1;
      frame_bytes <= 3'd1;
    end
    else if (west_ring_valid && frame_bytes != 3'd0 && frame_bytes < 3'd4) begin
      forward = 1'b1;
      frame_bytes <= frame_bytes + 3'd1;
    end
    else begin
      frame_bytes <= 3'd0;
    end

    expect_valid <= {expect_valid[0], forward};
    expect_first <= {expect_first[0], forward && west_ring_first};
    expect_data[1] <= expect_data[0];
    expect_data[0] <= west_ring_data;

    if (cycle >= RING_START + 2 && cycle < RING_START + RING_BYTES + 2) begin
      if (east_ring_valid !== expect_valid[1] || east_ring_first !== expect_first[1]) begin
        fail($sformatf("ring valid %b first %b, expected %b %b",
                       east_ring_valid, east_ring_first, expect_valid[1], expect_first[1]));
      end
      else if (expect_valid[1] && east_ring_data !== expect_data[1]) begin
        fail($sformatf("ring byte %h, expected %h", east_ring_data, expect_data[1]));
      end
    end

    reset_sampled <= {reset_sampled[1:0], !west_rst_n};
    ring_data_sampled <= west_ring_data;

    if (reset_sampled[1]) begin
      if (east_spec_valid || east_spec_first || east_root_valid || east_root_first ||
          east_sum_valid || east_ring_valid || east_ring_first) begin
        fail($sformatf("east valid or first high after an edge in reset (spec %b %b, root %b %b, sum %b, ring %b %b)",
                       east_spec_valid, east_spec_first, east_root_valid, east_root_first,
                       east_sum_valid, east_ring_valid, east_ring_first));
      end
    end
    if (reset_sampled[1] && reset_sampled[2] && east_ring_data !== ring_data_sampled) begin
      fail($sformatf("east ring data %h after two edges in reset, west data %h", east_ring_data, ring_data_sampled));
    end

    // RESULT
    if (cycle == LAST_CYCLE) begin
      if (errors == 0) begin
        $display("BENCH PASS");
      end
      else begin
        $display("BENCH FAIL");
        $error("%0d tile checks failed", errors);
      end
      $finish;
    end
  end

  // WATCHDOG
  initial begin
    #(clock_period_ns() * (LAST_CYCLE + 1000));
    $display("BENCH FAIL");
    $fatal(1, "watchdog");
  end

endmodule
