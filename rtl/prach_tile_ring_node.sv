// Register ring node of one tile with its STATUS, TILE_ID and JOBS registers.
module prach_tile_ring_node (
  input  logic       clk,
  input  logic       rst,
  input  logic       scan_en,
  input  logic [2:0] tile_id,
  input  logic       job_start,
  input  logic       misaligned,

  input  logic       west_ring_valid,
  input  logic       west_ring_first,
  input  logic [7:0] west_ring_data,
  output logic       east_ring_valid,
  output logic       east_ring_first,
  output logic [7:0] east_ring_data
);

  localparam logic [7:0] ADDR_STATUS = 8'h00;
  localparam logic [7:0] ADDR_TILE_ID = 8'h01;
  localparam logic [7:0] ADDR_JOBS = 8'h02;

  // INPUT REGISTER
  logic       ring_valid;
  logic       ring_first;
  logic [7:0] ring_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      ring_valid <= 1'b0;
      ring_first <= 1'b0;
    end
    else begin
      ring_valid <= west_ring_valid;
      ring_first <= west_ring_first;
    end
  end

  // The byte registers run only around valid bytes, since the ring is idle nearly all the time.
  logic byte_clk;

  prach_clock_gate u_byte_gate (
    .clk         (clk),
    .enable      (west_ring_valid | ring_valid | rst),
    .test_enable (scan_en),
    .gated_clk   (byte_clk)
  );

  always_ff @(posedge byte_clk) begin
    ring_data <= west_ring_data;
  end

  // FRAME TRACKING
  // Byte 0 is {write, served, 2'b00, node[3:0]}, byte 1 the address and
  // bytes 2 and 3 the data. Bytes outside a frame are dropped.
  logic       in_frame;
  logic [1:0] position;
  logic       hit;
  logic       write;
  logic [7:0] address;
  logic       start_byte;
  logic       frame_byte;
  logic       start_hit;

  assign start_byte = ring_valid & ring_first;
  assign frame_byte = ring_valid & ~ring_first & in_frame;
  assign start_hit = (ring_data[3:0] == {1'b0, tile_id}) & ~ring_data[6];

  always_ff @(posedge clk) begin
    if (rst) begin
      in_frame <= 1'b0;
      position <= 2'd0;
      hit      <= 1'b0;
      write    <= 1'b0;
    end
    else if (start_byte) begin
      in_frame <= 1'b1;
      position <= 2'd1;
      hit      <= start_hit;
      write    <= ring_data[7];
    end
    else if (frame_byte) begin
      position <= position + 2'd1;
      in_frame <= (position != 2'd3);
    end
    else begin
      in_frame <= 1'b0;
    end
  end

  always_ff @(posedge byte_clk) begin
    if (frame_byte && (position == 2'd1)) begin
      address <= ring_data;
    end
  end

  // REGISTERS
  logic       status_misaligned;
  logic [7:0] jobs;
  logic       write_data;
  logic       read_data;
  logic [7:0] read_value;

  assign write_data = frame_byte & (position == 2'd3) & hit & write;
  assign read_data = frame_byte & hit & ~write;

  always_ff @(posedge clk) begin
    if (rst) begin
      status_misaligned <= 1'b0;
    end
    else if (misaligned) begin
      status_misaligned <= 1'b1;
    end
    else if (write_data && (address == ADDR_STATUS) && ring_data[0]) begin
      status_misaligned <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      jobs <= 8'd0;
    end
    else if (job_start) begin
      jobs <= jobs + 8'd1;
    end
  end

  always_comb begin
    case (address)
      ADDR_STATUS:  read_value = {7'd0, status_misaligned};
      ADDR_TILE_ID: read_value = {5'd0, tile_id};
      ADDR_JOBS:    read_value = jobs;
      default:      read_value = 8'd0;
    endcase
  end

  // OUTPUT REGISTER
  always_ff @(posedge clk) begin
    if (rst) begin
      east_ring_valid <= 1'b0;
      east_ring_first <= 1'b0;
    end
    else begin
      east_ring_valid <= start_byte | frame_byte;
      east_ring_first <= start_byte;
    end
  end

  always_ff @(posedge byte_clk) begin
    if (start_byte && start_hit) begin
      east_ring_data <= ring_data | 8'h40;
    end
    else if (read_data && (position == 2'd2)) begin
      east_ring_data <= 8'd0;
    end
    else if (read_data && (position == 2'd3)) begin
      east_ring_data <= read_value;
    end
    else begin
      east_ring_data <= ring_data;
    end
  end

endmodule
