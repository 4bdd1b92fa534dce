// Per-preamble search results, one clock-gated register group per preamble.
module prach_det_preamble_store
  import prach_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        clear,
  input  logic        write_enable,
  input  logic [4:0]  write_index,
  input  logic [34:0] write_energy,
  input  logic [31:0] write_peak,
  input  logic [9:0]  write_delay,
  input  logic [2:0]  write_kind,
  input  logic [9:0]  write_bin,
  input  logic [4:0]  read_index_next,   // entry read in the next cycle
  input  logic [4:0]  read_bin_index,
  output logic [34:0] read_energy,
  output logic [31:0] read_peak,
  output logic [9:0]  read_delay,
  output logic [2:0]  read_kind,
  output logic [9:0]  read_bin
);

  localparam logic [2:0] NO_KIND = 3'd7;

  // SHARED WRITE DATA
  logic        initialize;
  logic [34:0] data_energy;
  logic [31:0] data_peak;
  logic [9:0]  data_delay;
  logic [2:0]  data_kind;
  logic [9:0]  data_bin;

  assign initialize = rst | clear;
  assign data_energy = initialize ? 35'd0 : write_energy;
  assign data_peak = initialize ? 32'd0 : write_peak;
  assign data_delay = initialize ? 10'd0 : write_delay;
  assign data_kind = initialize ? NO_KIND : write_kind;
  assign data_bin = initialize ? 10'd0 : write_bin;

  // ENTRIES
  logic [34:0] energy [MAX_SHIFTS];
  logic [31:0] peak [MAX_SHIFTS];
  logic [9:0]  delay [MAX_SHIFTS];
  logic [2:0]  kind [MAX_SHIFTS];
  logic [9:0]  peak_bin [MAX_SHIFTS];

  for (genvar entry = 0; entry < MAX_SHIFTS; entry++) begin : g_entry
    logic entry_enable;
    logic entry_clk;

    assign entry_enable = initialize | (write_enable & (write_index == 5'(entry)));

    prach_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_enable),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    logic [34:0] entry_energy;
    logic [31:0] entry_peak;
    logic [9:0]  entry_delay;
    logic [2:0]  entry_kind;
    logic [9:0]  entry_bin;

    always_ff @(posedge entry_clk) begin
      entry_energy <= data_energy;
      entry_peak <= data_peak;
      entry_delay <= data_delay;
      entry_kind <= data_kind;
      entry_bin <= data_bin;
    end

    assign energy[entry] = entry_energy;
    assign peak[entry] = entry_peak;
    assign delay[entry] = entry_delay;
    assign kind[entry] = entry_kind;
    assign peak_bin[entry] = entry_bin;
  end

  // READ SELECT
  // Each entry drives 90 bits into the read multiplexer. Its select is decoded a cycle ahead and
  // registered in one copy for each group of fields, so that no select net spans the whole store.
  logic [MAX_SHIFTS-1:0] select_energy;
  logic [MAX_SHIFTS-1:0] select_peak;
  logic [MAX_SHIFTS-1:0] select_other;   // delay and kind

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      select_energy <= MAX_SHIFTS'(1);
      select_peak <= MAX_SHIFTS'(1);
      select_other <= MAX_SHIFTS'(1);
    end else begin
      for (int entry = 0; entry < MAX_SHIFTS; entry++) begin
        select_energy[entry] <= (read_index_next == 5'(entry));
        select_peak[entry] <= (read_index_next == 5'(entry));
        select_other[entry] <= (read_index_next == 5'(entry));
      end
    end
  end

  // READ PORT
  // The peak bin has its own index, so that the leakage mask can read it ahead of the readout.
  always_comb begin
    read_energy = '0;
    read_peak = '0;
    read_delay = '0;
    read_kind = NO_KIND;
    read_bin = '0;
    for (int entry = 0; entry < MAX_SHIFTS; entry++) begin
      if (select_energy[entry]) begin
        read_energy = energy[entry];
      end
      if (select_peak[entry]) begin
        read_peak = peak[entry];
      end
      if (select_other[entry]) begin
        read_delay = delay[entry];
        read_kind = kind[entry];
      end
      if (read_bin_index == 5'(entry)) begin
        read_bin = peak_bin[entry];
      end
    end
  end

endmodule
