`timescale 1ps/1ps

package prach_ring_watch_pkg;

  typedef struct {
    int          tile;
    logic        valid;
    logic        first;
    logic [7:0]  data;
    longint      at;
  } unknown_t;

  typedef struct {
    logic [31:0] frame;
    longint      at;
  } frame_t;

  bit       watching = 1'b0;
  int       last_tile = 7;
  unknown_t unknowns [$];                    // tile ports with an unknown control bit or byte
  frame_t   entered [$];                     // frames taken by tile 0, at their first byte
  frame_t   left [$];                        // frames leaving the last tile, at their last byte
  string    strays [$];                      // bytes outside a frame at tile 0

endpackage

// RING MONITOR OF ONE TILE
module prach_ring_watch (
  input logic       clk,
  input logic [2:0] tile_id,
  input logic       west_valid,
  input logic       west_first,
  input logic [7:0] west_data,
  input logic       east_valid,
  input logic       east_first,
  input logic [7:0] east_data
);
  import prach_ring_watch_pkg::*;

  int          west_count = 0;
  logic [31:0] west_frame;
  longint      west_start;
  int          east_count = 0;
  logic [31:0] east_frame;

  always @(posedge clk) begin
    if (watching) begin
      if ($isunknown(west_valid) || $isunknown(west_first) || (west_valid !== 1'b0 && $isunknown(west_data)))
        unknowns.push_back('{int'(tile_id), west_valid, west_first, west_data, $time});

      // FRAMES INTO TILE 0
      if (tile_id === 3'd0 && west_valid === 1'b1) begin
        if (west_first === 1'b1) begin
          if (west_count != 0)
            strays.push_back($sformatf("tile 0 took a frame cut after %0d bytes at %0t", west_count, $time));
          west_count = 1;
          west_frame = {west_data, 24'd0};
          west_start = $time;
        end else if (west_count != 0) begin
          west_frame[31 - 8 * west_count -: 8] = west_data;
          west_count++;
        end else begin
          strays.push_back($sformatf("tile 0 took byte %h outside a frame at %0t", west_data, $time));
        end
        if (west_count == 4) begin
          entered.push_back('{west_frame, west_start});
          west_count = 0;
        end
      end else if (tile_id === 3'd0 && west_count != 0 && west_valid === 1'b0) begin
        strays.push_back($sformatf("tile 0 took a frame cut after %0d bytes at %0t", west_count, $time));
        west_count = 0;
      end

      // FRAMES OUT OF THE LAST TILE
      if (int'(tile_id) == last_tile && east_valid === 1'b1) begin
        east_count = (east_first === 1'b1) ? 1 : east_count + 1;
        east_frame = {east_frame[23:0], east_data};
        if (east_count == 4) left.push_back('{east_frame, $time});
      end
    end else begin
      west_count = 0;
      east_count = 0;
    end
  end

endmodule

bind prach_tile prach_ring_watch u_ring_watch (
  .clk        (clk),
  .tile_id    (west_tile_id),
  .west_valid (west_ring_valid),
  .west_first (west_ring_first),
  .west_data  (west_ring_data),
  .east_valid (east_ring_valid),
  .east_first (east_ring_first),
  .east_data  (east_ring_data)
);

module prach_reset_window_tb;
  import prach_window_pkg::*;
  import prach_ring_watch_pkg::*;

  localparam int NUM_BEAMS         = 8;
  localparam int CLK_PERIOD        = 842;                  // ps
  localparam int CLK_PHASE         = CLK_PERIOD / 2;       // first rising clk edge
  localparam int RING_PERIOD       = 5 * CLK_PERIOD;       // 4,210 ps, under the ring's 250 MHz
  localparam int RING_PHASE        = CLK_PERIOD;           // first rising ring_clk edge, half a clk period off clk
  localparam int DRIVE_DELAY       = RING_PERIOD / 2 + CLK_PERIOD / 2;  // midway between two clk edges
  localparam int LEAD              = 20;                   // a reset falls this long before the chosen edge
  localparam int CORE_RESET_CYCLES = 64;
  localparam int RING_RESET_CYCLES = 4;
  localparam int RETURN_BOUND      = 40;                   // ring_clk cycles from a frame's last byte to its return
  localparam int SEND_TO_CHAIN     = 5;                    // clk edges from the sender's pop to tile 0 taking byte 0
  localparam int CHAIN_TO_PUSH     = 1;                    // clk edges from the return taking byte 3 to its push
  localparam int BLOCK             = 839;                  // samples of one beam
  localparam int JOB_BOUND         = 12000;                // clk cycles from the last sample to the job's reports
  localparam int REPORT_TAIL       = 64;                   // clk cycles without a report that end the job
  localparam int LAUNCH_BEFORE     = 3;                    // ring_clk edges swept before the return's first byte
  localparam int LAUNCH_AFTER      = 2;                    // and after its last
  localparam int SHOWN             = 8;                    // lines of one kind shown a trial
  localparam int SHOWN_REGISTERS   = 32;

  localparam logic [31:0] INFO_READ   = 32'h080a_0000;
  localparam logic [31:0] INFO_RETURN = 32'h480a_0000 | 32'(NUM_BEAMS);

  // Chain trials k = 0 to TRIALS - 1 put the fall before clk edge k after the reference edge.
  parameter int    TRIALS    = 76;
  parameter string CASE_PATH = "tests/cases/image_windows";

  logic        clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        ring_rst_n = 1'b0;
  logic        spec_valid = 1'b0;
  logic        spec_first = 1'b0;
  logic [2:0]  spec_beam = '0;
  logic [1:0]  spec_occasion = '0;
  logic [15:0] spec_i = '0;
  logic [15:0] spec_q = '0;
  logic        rpt_ready = 1'b1;
  logic        ring_in_valid = 1'b0;
  logic [7:0]  ring_in_data = '0;
  wire         rpt_valid;
  wire  [39:0] rpt_data;
  wire         ring_out_valid;
  wire  [7:0]  ring_out_data;
  wire  [8:0]  scan_out;

  // CLOCKS
  always begin
    #(CLK_PERIOD / 2) clk = 1'b1;
    #(CLK_PERIOD / 2) clk = 1'b0;
  end

  initial begin
    #RING_PHASE;
    forever begin
      ring_clk = 1'b1;
      #(RING_PERIOD / 2) ring_clk = 1'b0;
      #(RING_PERIOD / 2);
    end
  end

  // Ring inputs and reset releases change at this event, 1,684 ps before the ring_clk edge that takes
  // them and midway between two clk edges.
  event ring_slot;
  always @(posedge ring_clk) begin
    #DRIVE_DELAY;
    -> ring_slot;
  end

  prach_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .spec_valid     (spec_valid),
    .spec_first     (spec_first),
    .spec_beam      (spec_beam),
    .spec_occasion  (spec_occasion),
    .spec_i         (spec_i),
    .spec_q         (spec_q),
    .rpt_valid      (rpt_valid),
    .rpt_data       (rpt_data),
    .rpt_ready      (rpt_ready),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (1'b0),
    .scan_in        (9'd0),
    .scan_out       (scan_out)
  );

  // EDGES
  function automatic longint floor_div(longint value, longint divisor);
    return (value >= 0) ? value / divisor : -((-value + divisor - 1) / divisor);
  endfunction

  // Faults are shown with the edge that they are nearest, counted from the edge of the current sweep.
  longint edge_zero = 0;
  longint edge_period = CLK_PERIOD;

  function automatic int edge_of(longint at);
    return int'(floor_div(at - edge_zero + edge_period / 2, edge_period));
  endfunction

  // RING OUTPUT
  // A byte launched on one ring_clk edge is taken on the next, as the host does.
  typedef struct {
    int          bytes;
    logic [31:0] frame;                      // the last four bytes, the latest in bits 7:0
    longint      first_at;                   // edge that took the first byte
    longint      end_at;                     // edge that found valid low after the last
  } run_t;

  typedef struct {
    string  port;
    string  value;
    longint at;
  } port_fault_t;

  run_t        runs [$];
  port_fault_t port_faults [$];
  int          out_count = 0;
  logic [31:0] out_frame;
  longint      out_first;
  longint      fall_at = -1;                 // last fall of a reset pin in the trial
  logic [7:0]  byte_after_fall;              // ring_out_data at the first ring_clk edge after it
  longint      byte_after_fall_at = -1;

  always @(posedge ring_clk) begin
    if (fall_at >= 0 && byte_after_fall_at < 0 && $time > fall_at) begin
      byte_after_fall    = ring_out_data;
      byte_after_fall_at = $time;
    end
    if (watching) begin
      if ($isunknown(ring_out_valid) || (ring_out_valid !== 1'b0 && $isunknown(ring_out_data))) begin
        port_faults.push_back('{"ring_out", $sformatf("valid %b data %h", ring_out_valid, ring_out_data), $time});
      end else if (ring_out_valid) begin
        if (out_count == 0) out_first = $time;
        out_frame = {out_frame[23:0], ring_out_data};
        out_count++;
      end else if (out_count != 0) begin
        runs.push_back('{out_count, out_frame, out_first, $time});
        out_count = 0;
      end
    end else begin
      out_count = 0;
    end
  end

  // REPORT OUTPUT
  // The L1 controller takes rpt_* at every clk edge, with rpt_ready held high.
  typedef struct {
    logic [39:0] data;
    longint      at;
  } report_t;

  report_t taken [$];
  report_t report_after_fall = '{'x, -1};    // rpt_data at the first clk edge after fall_at

  always @(posedge clk) begin
    if (fall_at >= 0 && report_after_fall.at < 0 && $time > fall_at) report_after_fall = '{rpt_data, $time};
    if (watching) begin
      if ($isunknown(rpt_valid) || (rpt_valid !== 1'b0 && $isunknown(rpt_data)))
        port_faults.push_back('{"rpt", $sformatf("valid %b data %h", rpt_valid, rpt_data), $time});
      else if (rpt_valid && rpt_ready)
        taken.push_back('{rpt_data, $time});
    end
  end

  // HOST
  longint reference;                         // ring_clk edge that takes a frame's last byte
  longint released;                          // last release of a reset pin

  task automatic send(logic [31:0] frame);
    for (int index = 0; index < 4; index++) begin
      @(ring_slot);
      ring_in_valid = 1'b1;
      ring_in_data  = frame[31 - 8 * index -: 8];
    end
    reference = $time + RING_PERIOD - DRIVE_DELAY;
  endtask

  task automatic idle();
    @(ring_slot);
    ring_in_valid = 1'b0;
    ring_in_data  = 8'd0;
  endtask

  function automatic bit returned(logic [31:0] frame);
    foreach (runs[index])
      if (runs[index].bytes == 4 && runs[index].frame === frame) return 1'b1;
    return 1'b0;
  endfunction

  // Waits until the frame is back or the bound has passed, then for the ring to settle.
  task automatic wait_return(logic [31:0] frame);
    for (int cycle = 0; cycle < RETURN_BOUND && !returned(frame); cycle++) @(posedge ring_clk);
    repeat (2) @(posedge ring_clk);
  endtask

  // Both resets at their minimum lengths, then the wait for the chain and the ring receiver. Nothing is
  // watched meanwhile, since the unknowns of a failed trial take a while to clear.
  task automatic reset_all();
    watching = 1'b0;
    @(ring_slot);
    rst_n      = 1'b0;
    ring_rst_n = 1'b0;
    #(CORE_RESET_CYCLES * CLK_PERIOD);
    @(ring_slot);
    rst_n      = 1'b1;
    ring_rst_n = 1'b1;
    released   = $time;
    repeat (2 * NUM_BEAMS + 4) @(posedge clk);
    repeat (RING_RESET_CYCLES) @(posedge ring_clk);
    watching = 1'b1;
  endtask

  // One pin falls at `fall` and rises at its minimum length, after which the ring takes frames again.
  task automatic pulse(bit core, longint fall);
    #(fall - $time);
    if (core) rst_n = 1'b0;
    else ring_rst_n = 1'b0;
    fall_at = fall;
    #((core ? CORE_RESET_CYCLES * CLK_PERIOD : RING_RESET_CYCLES * RING_PERIOD) - ($time - fall));
    @(ring_slot);
    rst_n      = 1'b1;
    ring_rst_n = 1'b1;
    released   = $time;
    if (core) repeat (2 * NUM_BEAMS + 4) @(posedge clk);
    repeat (RING_RESET_CYCLES) @(posedge ring_clk);
  endtask

  function automatic void clear();
    unknowns.delete();
    entered.delete();
    left.delete();
    strays.delete();
    runs.delete();
    port_faults.delete();
    taken.delete();
    hits.delete();
    settles.delete();
    fall_at            = -1;
    byte_after_fall_at = -1;
    report_after_fall  = '{'x, -1};
  endfunction

  function automatic logic [31:0] served(logic [31:0] frame);
    return frame | 32'h4000_0000;
  endfunction

  function automatic logic [31:0] probe(int k);
    return {8'h88, 8'h03, 16'(k)};
  endfunction

  // Whether the run holds the first bytes of the frame.
  function automatic bit prefix(run_t run, logic [31:0] frame);
    logic [63:0] mask = (64'd1 << (8 * run.bytes)) - 64'd1;
    return run.bytes >= 1 && run.bytes <= 4 && (64'(run.frame) & mask) === 64'(frame >> (32 - 8 * run.bytes));
  endfunction

  // The state that a stage of the named synchronizer settled to at the given edge, z if none did. A second
  // stage that settles to 0 asserts its reset at that edge, and one that settles to 1 at the next.
  function automatic logic settled_to(string instance_name, longint at);
    foreach (settles[index])
      if (settles[index].at == at && contains(settles[index].path, instance_name)) return settles[index].value;
    return 1'bz;
  endfunction

  function automatic string assertion(string reset_name, string synchronizer, logic settle);
    return settle === 1'bz ? $sformatf(", no settling in the %s", synchronizer)
                           : $sformatf(", the %s asserted at the %s edge after it", reset_name,
                                       settle ? "second" : "first");
  endfunction

  // The top's instance that holds a register, or "top" for a register of the top itself.
  function automatic string instance_of(string path);
    string top = "prach_reset_window_tb.dut.";
    string rest = path;

    if (path.len() > top.len() && path.substr(0, top.len() - 1) == top)
      rest = path.substr(top.len(), path.len() - 1);
    for (int index = 0; index < rest.len(); index++)
      if (rest[index] == ".") return rest.substr(0, index - 1);
    return "top";
  endfunction

  int chain_unknowns = 0;
  int port_unknowns = 0;
  int register_unknowns = 0;

  // UNKNOWNS OF EVERY TRIAL
  // At the ports, on the chain and in registers outside the synchronizers. Returns 1 if there were any.
  function automatic bit check_unknowns(string sweep, int k);
    int shown = 0;

    foreach (unknowns[index]) begin
      if (shown < SHOWN)
        $display("%s trial %0d: unknown at tile %0d west port at %0t (edge %0d): valid %b first %b data %h", sweep, k,
                 unknowns[index].tile, unknowns[index].at, edge_of(unknowns[index].at), unknowns[index].valid,
                 unknowns[index].first, unknowns[index].data);
      shown++;
    end
    if (unknowns.size() > SHOWN)
      $display("%s trial %0d: %0d more unknowns on the chain", sweep, k, unknowns.size() - SHOWN);

    foreach (port_faults[index])
      if (index < SHOWN)
        $display("%s trial %0d: unknown on %s at %0t (edge %0d): %s", sweep, k, port_faults[index].port,
                 port_faults[index].at, edge_of(port_faults[index].at), port_faults[index].value);
    if (port_faults.size() > SHOWN)
      $display("%s trial %0d: %0d more unknowns at the ports", sweep, k, port_faults.size() - SHOWN);

    foreach (hits[index])
      if (index < SHOWN_REGISTERS)
        $display("%s trial %0d: window unknown in %s at %0t (edge %0d)", sweep, k, hits[index].path, hits[index].at,
                 edge_of(hits[index].at));
    if (hits.size() > SHOWN_REGISTERS)
      $display("%s trial %0d: %0d more registers took an unknown", sweep, k, hits.size() - SHOWN_REGISTERS);

    // Counts by instance, since the list above is cut short
    if (hits.size() != 0) begin
      int    counts [string];
      string line = "";
      foreach (hits[index]) counts[instance_of(hits[index].path)]++;
      foreach (counts[name]) line = {line, $sformatf(" %s %0d", name, counts[name])};
      $display("%s trial %0d: window unknowns by instance:%s", sweep, k, line);
    end

    chain_unknowns    += unknowns.size();
    port_unknowns     += port_faults.size();
    register_unknowns += hits.size();
    return unknowns.size() != 0 || port_faults.size() != 0 || hits.size() != 0;
  endfunction

  string sweep_lines [$];                    // one summary a sweep, shown again at the end

  // CHAIN SWEEP
  // ring_rst_n falls before each clk edge from before the ring sender takes a frame to after its return
  // is pushed into the transmit FIFO. The frame goes to node 15, which is absent, so it returns unchanged.
  localparam string CHAIN = "ring_rst_n/chain";

  function automatic logic [31:0] victim(int k);
    return {8'h0f, 8'(k), 8'h5a, 8'(k)};
  endfunction

  function automatic bit check_chain(int k, longint fall, output bit on_chain, output bit back);
    bit     faulty = 1'b0;
    bit     probe_in = 1'b0;
    bit     probe_back = 1'b0;

    on_chain = 1'b0;
    back     = 1'b0;
    faulty |= check_unknowns(CHAIN, k);

    // FRAMES INTO TILE 0
    foreach (entered[index]) begin
      logic [31:0] frame = entered[index].frame;
      if (frame === victim(k) && !on_chain) begin
        on_chain = 1'b1;
      end else if (frame === served(probe(k)) && !probe_in) begin
        probe_in = 1'b1;
      end else begin
        $display("%s trial %0d: tile 0 took frame %h at edge %0d, %s", CHAIN, k, frame, edge_of(entered[index].at),
                 (frame === victim(k) || frame === served(probe(k))) ? "a second time" : "which was not sent");
        faulty = 1'b1;
      end
    end
    foreach (strays[index]) begin
      $display("%s trial %0d: %s", CHAIN, k, strays[index]);
      faulty = 1'b1;
    end

    // FRAMES ON RING_OUT
    // The victim's return, whole or cut by the reset, comes before the probe's. The host takes no byte
    // from the fall to the release.
    foreach (runs[index]) begin
      run_t   run = runs[index];
      longint last_byte = run.first_at + (run.bytes - 1) * RING_PERIOD;
      bit     quiet = last_byte < fall || run.first_at > released + RING_PERIOD;
      if (run.bytes == 4 && run.frame === victim(k) && !back && !probe_back && quiet) begin
        back = 1'b1;
      end else if (run.bytes == 4 && run.frame === served(probe(k)) && !probe_back && quiet) begin
        probe_back = 1'b1;
      end else if (run.bytes < 4 && prefix(run, victim(k)) && last_byte < fall && !probe_back) begin
        $display("%s trial %0d: ring_out run of %0d of 4 bytes ending at %0t, cut by the reset", CHAIN, k,
                 run.bytes, run.end_at);
      end else begin
        $display("%s trial %0d: ring_out run of %0d bytes (last four %h) from %0t to %0t, %s", CHAIN, k, run.bytes,
                 run.frame, run.first_at, run.end_at,
                 run.bytes > 4 ? "longer than a frame" : (!quiet ? "taken after the fall while the pin was low"
                                                                 : "which was not sent or came out of order"));
        faulty = 1'b1;
      end
    end
    if (!probe_back) begin
      $display("%s trial %0d: the probe %h did not return whole within %0d ring_clk cycles", CHAIN, k,
               served(probe(k)), RETURN_BOUND);
      faulty = 1'b1;
    end
    if (back && !on_chain) begin
      $display("%s trial %0d: the victim returned without passing tile 0", CHAIN, k);
      faulty = 1'b1;
    end
    return faulty;
  endfunction

  task automatic chain_sweep(output bit failed);
    int    pop_edge;
    int    push_edge;
    int    failed_trials = 0;
    int    lost = 0;
    int    sent = 0;
    int    came = 0;
    string outcome [TRIALS];

    failed = 1'b0;

    // CALIBRATION
    // One victim without a reset gives the clk edges of the sender's pop and the return's push.
    send(victim(255));
    edge_zero   = reference + CLK_PERIOD / 2;
    edge_period = CLK_PERIOD;
    idle();
    wait_return(victim(255));
    if (entered.size() != 1 || left.size() != 1 || runs.size() != 1 || !returned(victim(255))) begin
      $display("%s calibration: %0d frames into tile 0, %0d out of the last, %0d runs on ring_out", CHAIN,
               entered.size(), left.size(), runs.size());
      void'(check_unknowns(CHAIN, -1));
      sweep_lines.push_back($sformatf("%s: FAIL, the calibration frame did not pass the ring", CHAIN));
      failed = 1'b1;
      return;
    end
    if (check_unknowns(CHAIN, -1)) failed = 1'b1;
    pop_edge  = edge_of(entered[0].at) - SEND_TO_CHAIN;
    push_edge = edge_of(left[0].at) + CHAIN_TO_PUSH;
    $display("%s calibration: sender's pop at clk edge %0d, return's push at clk edge %0d after the reference",
             CHAIN, pop_edge, push_edge);
    if (pop_edge < 1 || push_edge > TRIALS - 3) begin
      sweep_lines.push_back($sformatf("%s: FAIL, %0d trials do not reach from before edge %0d to after edge %0d",
                                      CHAIN, TRIALS, pop_edge, push_edge));
      failed = 1'b1;
      return;
    end
    clear();

    // TRIALS
    for (int k = 0; k < TRIALS; k++) begin
      bit     on_chain;
      bit     back;
      longint fall;

      send(victim(k));
      edge_zero = reference + CLK_PERIOD / 2;
      fall      = edge_zero + k * CLK_PERIOD - LEAD;
      fork
        idle();
        pulse(1'b0, fall);
      join

      send(probe(k));
      idle();
      wait_return(served(probe(k)));

      if (check_chain(k, fall, on_chain, back)) begin
        failed_trials++;
        $display("%s trial %0d: FAIL, both resets are applied before the next trial", CHAIN, k);
        reset_all();
      end
      outcome[k] = !on_chain ? "lost" : (back ? "sent and returned" : "sent, no return");
      lost += !on_chain;
      sent += on_chain;
      came += on_chain && back;
      $display("%s trial %0d: fall at %0t before clk edge %0d, victim %s%s", CHAIN, k, fall, k, outcome[k],
               k == pop_edge ? " (sender's pop edge)" : (k == push_edge ? " (return's push edge)" : ""));
      clear();
    end

    // COVERAGE
    // Runs of equal outcome show where the sweep crossed the pop edge and the return's push.
    for (int first = 0, last = 0; first < TRIALS; first = last + 1) begin
      last = first;
      while (last + 1 < TRIALS && outcome[last + 1] == outcome[first]) last++;
      $display("%s coverage: trials %0d to %0d, victim %s", CHAIN, first, last, outcome[first]);
    end
    $display("%s coverage: the sender's pop is at clk edge %0d and the return's push at clk edge %0d", CHAIN,
             pop_edge, push_edge);
    if (lost == 0 || sent == 0) begin
      $display("%s coverage: FAIL, the victim was %s in every trial, so the sweep did not cross the pop edge",
               CHAIN, lost == 0 ? "sent" : "lost");
      failed = 1'b1;
    end
    if (came == 0 || came == sent) begin
      $display("%s coverage: FAIL, the sent victim %s returned, so the sweep did not cross the push edge", CHAIN,
               came == 0 ? "never" : "always");
      failed = 1'b1;
    end

    failed |= failed_trials != 0;
    sweep_lines.push_back($sformatf("%s: %s, %0d of %0d trials failed, victim lost %0d sent %0d returned %0d", CHAIN,
                                    failed ? "FAIL" : "PASS", failed_trials, TRIALS, lost, sent, came));
  endtask

  // RING_OUT SWEEPS
  // A pin falls 20 ps before each ring_clk edge from before the transmitter takes the return of an INFO
  // read to after it has launched the last byte, which puts the fall 401 ps after a clk edge.
  int ring_out_first;                        // ring_clk edge, after the read's last byte, that takes byte 0

  function automatic bit check_ring_out(string sweep, int k, longint read, int edge_index, longint fall,
                                       output int bytes, output bit offered);
    bit     faulty = 1'b0;
    bit     probe_back = 1'b0;
    bit     return_seen = 1'b0;
    longint first_at = read + ring_out_first * RING_PERIOD;
    int     allowed = 0;

    faulty |= check_unknowns(sweep, k);

    // The host takes exactly the return's bytes that it takes before the fall without a reset. The model
    // has no delays, so the edge 20 ps after the fall already finds ring_out_valid low.
    for (int index = 0; index < 4; index++) allowed += first_at + index * RING_PERIOD < fall;
    bytes = 0;
    foreach (runs[index]) begin
      run_t run = runs[index];
      if (!return_seen && !probe_back && run.first_at == first_at && prefix(run, INFO_RETURN)
          && run.bytes == allowed) begin
        return_seen = 1'b1;
        bytes       = run.bytes;
      end else if (run.bytes == 4 && run.frame === served(probe(k)) && !probe_back
                   && run.first_at > released + RING_PERIOD) begin
        probe_back = 1'b1;
      end else begin
        $display("%s trial %0d: ring_out run of %0d bytes (last four %h) taken at edges %0d to %0d, where %0d bytes of the return, from edge %0d, leave before the fall",
                 sweep, k, run.bytes, run.frame, edge_of(run.first_at), edge_of(run.end_at) - 1, allowed,
                 ring_out_first);
        faulty = 1'b1;
      end
    end
    if (!return_seen && allowed != 0) begin
      $display("%s trial %0d: the host did not take the return's bytes that leave before the fall (%0d)",
               sweep, k, allowed);
      faulty = 1'b1;
    end

    // A host whose setup time covers the fall may still see valid high at the next edge, so the byte
    // offered there must be whole.
    offered = allowed < 4 && byte_after_fall_at == first_at + allowed * RING_PERIOD;
    if (offered && byte_after_fall !== INFO_RETURN[31 - 8 * allowed -: 8]) begin
      $display("%s trial %0d: ring_out_data %h at edge %0d, the first after the fall, where byte %0d of the return is %h",
               sweep, k, byte_after_fall, edge_of(byte_after_fall_at), allowed, INFO_RETURN[31 - 8 * allowed -: 8]);
      faulty = 1'b1;
    end

    if (!probe_back) begin
      $display("%s trial %0d: the probe %h did not return whole within %0d ring_clk cycles", sweep, k,
               served(probe(k)), RETURN_BOUND);
      faulty = 1'b1;
    end
    $display("%s trial %0d: fall at %0t before ring_clk edge %0d, the host took %0d of the return's 4 bytes (%0d allowed)%s",
             sweep, k, fall, edge_index, bytes, allowed,
             assertion("ring-side reset", "ring-side synchronizer",
                       settled_to("u_fifo_ring_reset_sync.", read + edge_index * RING_PERIOD)));
    return faulty;
  endfunction

  task automatic ring_out_sweep(bit core, output bit failed);
    string sweep = core ? "rst_n/ring_out" : "ring_rst_n/ring_out";
    int    first_edge;
    int    last_edge;
    int    failed_trials = 0;
    int    lost = 0;
    int    cut = 0;
    int    whole = 0;
    int    first = 0;
    int    second = 0;
    int    offers = 0;
    int    windows = 0;
    int    trials = 0;

    failed = 1'b0;

    // CALIBRATION
    clear();
    send(INFO_READ);
    edge_zero   = reference;
    edge_period = RING_PERIOD;
    idle();
    wait_return(INFO_RETURN);
    if (runs.size() != 1 || runs[0].bytes != 4 || runs[0].frame !== INFO_RETURN || check_unknowns(sweep, -1)) begin
      $display("%s calibration: %0d runs on ring_out, the first %h, where one return %h was expected", sweep,
               runs.size(), runs.size() != 0 ? runs[0].frame : 32'hx, INFO_RETURN);
      sweep_lines.push_back($sformatf("%s: FAIL, the calibration read did not return", sweep));
      failed = 1'b1;
      return;
    end
    ring_out_first = edge_of(runs[0].first_at);
    first_edge     = ring_out_first - 1 - LAUNCH_BEFORE;
    last_edge      = ring_out_first + 2 + LAUNCH_AFTER;
    $display("%s calibration: return %h launched at ring_clk edges %0d to %0d after the read's last byte", sweep,
             INFO_RETURN, ring_out_first - 1, ring_out_first + 2);
    clear();

    // TRIALS
    for (int edge_index = first_edge; edge_index <= last_edge; edge_index++) begin
      int     k = edge_index - first_edge;
      int     bytes;
      bit     offered;
      logic   settle;
      longint fall;
      longint read;

      send(INFO_READ);
      read      = reference;
      edge_zero = read;
      fall      = read + edge_index * RING_PERIOD - LEAD;
      fork
        idle();
        pulse(core, fall);
      join
      send(probe(k));
      idle();
      wait_return(served(probe(k)));

      settle   = settled_to("u_fifo_ring_reset_sync.", read + edge_index * RING_PERIOD);
      windows += settle !== 1'bz;
      trials++;
      if (check_ring_out(sweep, k, read, edge_index, fall, bytes, offered)) begin
        failed_trials++;
        $display("%s trial %0d: FAIL, both resets are applied before the next trial", sweep, k);
        reset_all();
      end else begin
        lost    += bytes == 0;
        cut     += bytes > 0 && bytes < 4;
        whole   += bytes == 4;
        first   += settle === 1'b0;
        second  += settle === 1'b1;
        offers += offered;
      end
      clear();
    end

    // COVERAGE
    // The falls must reach from before the first launch to after the last, land inside the window of the
    // ring-side synchronizer, find the return lost, cut and whole, and see the ring_clk registers reset
    // from the first edge after the fall and from the second.
    $display("%s coverage: falls before ring_clk edges %0d to %0d, the return launched at %0d to %0d, fall inside the synchronizer's window in %0d of %0d trials",
             sweep, first_edge, last_edge, ring_out_first - 1, ring_out_first + 2, windows, trials);
    $display("%s coverage: of the trials that passed, the return was lost in %0d, cut in %0d and whole in %0d, a byte was offered at the edge after the fall in %0d, and the ring-side reset asserted at the first edge after the fall in %0d and at the second in %0d",
             sweep, lost, cut, whole, offers, first, second);
    if (lost == 0 || cut == 0 || whole == 0) begin
      $display("%s coverage: FAIL, the sweep did not see the return lost, cut and whole", sweep);
      failed = 1'b1;
    end
    if (offers == 0) begin
      $display("%s coverage: FAIL, no trial offered a byte at the edge after the fall", sweep);
      failed = 1'b1;
    end
    if (first == 0 || second == 0) begin
      $display("%s coverage: FAIL, no trial that passed saw the ring-side reset assert at the %s edge after the fall",
               sweep, first == 0 ? "first" : "second");
      failed = 1'b1;
    end
    if (windows != trials) begin
      $display("%s coverage: FAIL, %0d falls missed the window of the ring-side synchronizer", sweep,
               trials - windows);
      failed = 1'b1;
    end

    failed |= failed_trials != 0;
    sweep_lines.push_back($sformatf("%s: %s, %0d of %0d trials failed, return lost %0d cut %0d whole %0d", sweep,
                                    failed ? "FAIL" : "PASS", failed_trials, trials, lost, cut, whole));
  endtask

  // REPORT SWEEP
  // rst_n falls 20 ps before clk edges around those at which the report queue offers a report: the first
  // of a job, one that replaces a taken report, and the last of the job. The job is one root on beam 0 of a
  // case.
  localparam string REPORT = "rst_n/report";

  logic [23:0] writes [$];                   // {address, data} of the top's register writes
  logic [39:0] spectrum [$];
  report_t     expected [$];                 // the calibration's reports, timed from the first sample
  int          expected_edge [$];            // clk edge, after the first sample, that takes each
  longint      first_sample;                 // clk edge that takes the job's first sample

  // Reads the hexadecimal words of a case file, skipping its comment line.
  task automatic read_words(string path, ref logic [39:0] words [$], output bit found);
    int          file = $fopen(path, "r");
    string       line;
    logic [39:0] word;

    found = file != 0;
    if (!found) return;
    while ($fgets(line, file) > 0) begin
      if (line.len() >= 2 && line.substr(0, 1) == "//") continue;
      if ($sscanf(line, "%h", word) == 1) words.push_back(word);
    end
    $fclose(file);
  endtask

  // The case's writes with BEAMS set to beam 0 alone, and beam 0's block of its first occasion.
  task automatic load_case(output bit loaded);
    logic [39:0] words [$];
    bit          found;
    bit          beams = 1'b0;

    loaded = 1'b0;
    read_words({CASE_PATH, "/regs.hex"}, words, found);
    if (!found || words.size() < 2 || words.size() != words[0] + 1) begin
      $display("%s: FAIL, no register writes in %s/regs.hex", REPORT, CASE_PATH);
      return;
    end
    for (int index = 1; index < words.size(); index++) begin
      logic [23:0] write = words[index][23:0];
      if (write[23:16] == 8'h02) begin
        write[15:0] = 16'h0001;
        beams       = 1'b1;
      end
      writes.push_back(write);
    end
    if (!beams || writes[$][23:16] != 8'h05) begin
      $display("%s: FAIL, %s/regs.hex does not write BEAMS and end with COMMIT", REPORT, CASE_PATH);
      return;
    end

    words.delete();
    read_words({CASE_PATH, "/spec.hex"}, words, found);
    if (!found || words.size() < BLOCK) begin
      $display("%s: FAIL, %s/spec.hex holds fewer than %0d samples", REPORT, CASE_PATH, BLOCK);
      return;
    end
    for (int index = 0; index < BLOCK; index++) begin
      if (words[index][39] !== (index == 0) || words[index][38:36] !== 3'd0) begin
        $display("%s: FAIL, %s/spec.hex does not begin with one block of beam 0", REPORT, CASE_PATH);
        return;
      end
      spectrum.push_back(words[index]);
    end
    loaded = 1'b1;
  endtask

  // Ring writes of the configuration, then beam 0's samples on consecutive clk cycles. The fall, if any,
  // is timed from the first sample.
  task automatic run_job(int fall_edge, bit drop, output bit configured, output longint fall);
    int earlier = runs.size();

    foreach (writes[index]) begin
      send({8'h88, writes[index]});
      idle();
    end
    for (int cycle = 0; cycle < RETURN_BOUND && runs.size() - earlier < writes.size(); cycle++)
      @(posedge ring_clk);
    configured = runs.size() - earlier == writes.size();
    foreach (writes[index])
      if (index < runs.size() - earlier)
        configured &= runs[earlier + index].bytes == 4 && runs[earlier + index].frame === served({8'h88, writes[index]});

    @(negedge clk);
    first_sample = $time + CLK_PERIOD / 2;
    edge_zero    = first_sample;
    edge_period  = CLK_PERIOD;
    fall         = first_sample + fall_edge * CLK_PERIOD - LEAD;
    fork
      begin
        foreach (spectrum[index]) begin
          spec_valid    = 1'b1;
          spec_first    = spectrum[index][39];
          spec_beam     = spectrum[index][38:36];
          spec_occasion = spectrum[index][35:34];
          spec_i        = spectrum[index][31:16];
          spec_q        = spectrum[index][15:0];
          @(negedge clk);
        end
        spec_valid = 1'b0;
        spec_first = 1'b0;
      end
      if (drop) begin
        #(fall - $time);
        rst_n   = 1'b0;
        fall_at = fall;
      end
    join
  endtask

  function automatic bit check_report(int k, int edge_index, longint fall, output int count,
                                     output bit offered);
    bit faulty = 1'b0;
    int allowed = 0;

    faulty |= check_unknowns(REPORT, k);

    // Before the fall the port works as without a reset, and no report leaves after it. The model has no
    // delays, so the edge 20 ps after the fall already finds rpt_valid low.
    foreach (expected[index]) allowed += first_sample + expected[index].at < fall;
    foreach (taken[index]) begin
      if (index >= allowed || taken[index].data !== expected[index].data
          || taken[index].at - first_sample != expected[index].at) begin
        $display("%s trial %0d: took report %h at edge %0d, where %s", REPORT, k, taken[index].data,
                 edge_of(taken[index].at),
                 index >= allowed ? $sformatf("only the %0d taken before the fall may leave", allowed)
                                  : $sformatf("report %h was taken at edge %0d", expected[index].data,
                                              expected_edge[index]));
        faulty = 1'b1;
      end
    end
    if (taken.size() < allowed) begin
      $display("%s trial %0d: the L1 controller took %0d reports, fewer than the %0d taken before the fall without a reset",
               REPORT, k, taken.size(), allowed);
      faulty = 1'b1;
    end

    // A controller whose setup time covers the fall may still see rpt_valid high at the next edge, so the
    // report offered there must be whole.
    offered = allowed < expected.size() && report_after_fall.at == first_sample + expected[allowed].at;
    if (offered && report_after_fall.data !== expected[allowed].data) begin
      $display("%s trial %0d: rpt_data %h at edge %0d, the first after the fall, where the offered report is %h",
               REPORT, k, report_after_fall.data, edge_of(report_after_fall.at), expected[allowed].data);
      faulty = 1'b1;
    end

    count = taken.size();
    $display("%s trial %0d: fall at %0t before clk edge %0d, the L1 controller took %0d of the job's %0d reports (%0d allowed)%s",
             REPORT, k, fall, edge_index, count, expected.size(), allowed,
             assertion("core reset", "core synchronizer",
                       settled_to("u_core_reset_sync.", first_sample + edge_index * CLK_PERIOD)));
    return faulty;
  endfunction

  task automatic report_sweep(output bit failed);
    bit     configured;
    bit     loaded;
    longint fall;
    int     offer [3];                       // first, replacing and last offer edges
    string  kinds [3] = '{"first", "replacing", "last"};
    int     taken_count [3] = '{0, 0, 0};
    int     kept_count [3] = '{0, 0, 0};
    int     edges [$];
    int     failed_trials = 0;
    int     first = 0;
    int     second = 0;
    int     offers = 0;
    int     windows = 0;

    failed = 1'b0;
    load_case(loaded);
    if (!loaded) begin
      sweep_lines.push_back($sformatf("%s: FAIL, the case %s could not be read", REPORT, CASE_PATH));
      failed = 1'b1;
      return;
    end

    // CALIBRATION
    // The job's reports and the edges that take them. A report is offered one edge before it is taken.
    reset_all();
    clear();
    run_job(0, 1'b0, configured, fall);
    for (int cycle = 0, quiet = 0; cycle < BLOCK + JOB_BOUND && !(taken.size() != 0 && quiet >= REPORT_TAIL);
         cycle++) begin
      int earlier = taken.size();
      @(posedge clk);
      quiet = taken.size() == earlier ? quiet + 1 : 0;
    end
    foreach (taken[index]) begin
      expected.push_back('{taken[index].data, taken[index].at - first_sample});
      expected_edge.push_back(edge_of(taken[index].at));
    end
    offer[0] = -1;
    offer[1] = -1;
    offer[2] = -1;
    // The replacing report is the one nearest the middle of the job that follows a taken report at once.
    if (expected.size() != 0) begin
      offer[0] = expected_edge[0] - 1;
      offer[2] = expected_edge[$] - 1;
      for (int index = 1, best = 0; index + 1 < expected_edge.size(); index++) begin
        int distance = index - expected.size() / 2;
        if (expected_edge[index] == expected_edge[index - 1] + 1
            && (offer[1] < 0 || (distance < 0 ? -distance : distance) < best)) begin
          offer[1] = expected_edge[index] - 1;
          best     = distance < 0 ? -distance : distance;
        end
      end
    end
    $display("%s calibration: %0d reports taken at clk edges %0d to %0d after the first sample, offered first at %0d, replacing at %0d, last at %0d",
             REPORT, expected.size(), expected.size() ? expected_edge[0] : 0, expected.size() ? expected_edge[$] : 0,
             offer[0], offer[1], offer[2]);
    if (check_unknowns(REPORT, -1) || !configured || offer[1] < 0 || offer[1] <= offer[0] || offer[2] <= offer[1]) begin
      $display("%s calibration: the job must be configured and give a first, a replacing and a last report",
               REPORT);
      sweep_lines.push_back($sformatf("%s: FAIL, the calibration job gave %0d reports", REPORT, expected.size()));
      failed = 1'b1;
      return;
    end

    // Each offer edge with the edge before it and the two after, the first of which takes the report, in
    // order and once each.
    for (int kind = 0; kind < 3; kind++)
      for (int edge_index = offer[kind] - 1; edge_index <= offer[kind] + 2; edge_index++)
        if (!(edge_index inside {edges})) edges.push_back(edge_index);
    edges.sort();

    // TRIALS
    foreach (edges[k]) begin
      int   count;
      bit   offered;
      logic settle;

      reset_all();
      clear();
      run_job(edges[k], 1'b1, configured, fall);
      // The pin stays low past the calibration's last report, so no later report may leave.
      #((fall + CORE_RESET_CYCLES * CLK_PERIOD > first_sample + (expected_edge[$] + REPORT_TAIL) * CLK_PERIOD
           ? fall + CORE_RESET_CYCLES * CLK_PERIOD : first_sample + (expected_edge[$] + REPORT_TAIL) * CLK_PERIOD)
        - $time);
      if (!configured) $display("%s trial %0d: the configuration writes did not all return whole", REPORT, k);
      settle   = settled_to("u_core_reset_sync.", first_sample + edges[k] * CLK_PERIOD);
      windows += settle !== 1'bz;
      if (check_report(k, edges[k], fall, count, offered) || !configured) begin
        failed_trials++;
        continue;
      end
      first  += settle === 1'b0;
      second += settle === 1'b1;
      offers += offered;
      for (int kind = 0; kind < 3; kind++) begin
        int index = 0;
        while (expected_edge[index] - 1 != offer[kind]) index++;
        if (count > index) taken_count[kind]++;
        else kept_count[kind]++;
      end
    end
    reset_all();
    clear();

    // COVERAGE
    // For each kind of offer edge the reset must both stop the report and let it leave, and the core
    // registers must be reset from the first edge after the fall and from the second.
    for (int kind = 0; kind < 3; kind++) begin
      $display("%s coverage: the %s report, offered at clk edge %0d, was taken in %0d and stopped in %0d of the trials that passed",
               REPORT, kinds[kind], offer[kind], taken_count[kind], kept_count[kind]);
      if (taken_count[kind] == 0 || kept_count[kind] == 0) begin
        $display("%s coverage: FAIL, the sweep did not cross the %s report's offer edge", REPORT, kinds[kind]);
        failed = 1'b1;
      end
    end
    $display("%s coverage: of the trials that passed, a report was offered at the edge after the fall in %0d, and the core reset asserted at the first edge after the fall in %0d and at the second in %0d",
             REPORT, offers, first, second);
    if (offers == 0) begin
      $display("%s coverage: FAIL, no trial offered a report at the edge after the fall", REPORT);
      failed = 1'b1;
    end
    if (first == 0 || second == 0) begin
      $display("%s coverage: FAIL, no trial that passed saw the core reset assert at the %s edge after the fall",
               REPORT, first == 0 ? "first" : "second");
      failed = 1'b1;
    end
    $display("%s coverage: fall inside the core synchronizer's window in %0d of %0d trials", REPORT, windows,
             edges.size());
    if (windows != edges.size()) begin
      $display("%s coverage: FAIL, %0d falls missed the window of the core synchronizer", REPORT,
               edges.size() - windows);
      failed = 1'b1;
    end

    failed |= failed_trials != 0;
    sweep_lines.push_back($sformatf("%s: %s, %0d of %0d trials failed, %0d reports in the job", REPORT,
                                    failed ? "FAIL" : "PASS", failed_trials, edges.size(), expected.size()));
  endtask

  // STIMULUS
  // +sweep=chain, report or ring_out runs that sweep alone, which gives no pass.
  initial begin
    string only;
    bit    failed;
    bit    sweep_failed;

    only   = "";
    failed = 1'b0;
    void'($value$plusargs("sweep=%s", only));
    if (only != "" && only != "chain" && only != "report" && only != "ring_out") begin
      $error("RESET WINDOW FAIL: no sweep is named %s", only);
      $finish;
    end
    last_tile = NUM_BEAMS - 1;

    // Both pins start low and are released at their minimum lengths.
    fork
      begin
        #(RING_RESET_CYCLES * RING_PERIOD);
        @(ring_slot);
        ring_rst_n = 1'b1;
      end
      #(CORE_RESET_CYCLES * CLK_PERIOD) rst_n = 1'b1;
    join
    watching = 1'b1;
    repeat (2 * NUM_BEAMS + 4) @(posedge clk);
    repeat (RING_RESET_CYCLES) @(posedge ring_clk);

    if (only == "" || only == "chain") begin
      chain_sweep(sweep_failed);
      failed |= sweep_failed;
      reset_all();
    end
    if (only == "" || only == "ring_out") begin
      ring_out_sweep(1'b0, sweep_failed);
      failed |= sweep_failed;
      reset_all();
      ring_out_sweep(1'b1, sweep_failed);
      failed |= sweep_failed;
      reset_all();
    end
    if (only == "" || only == "report") begin
      report_sweep(sweep_failed);
      failed |= sweep_failed;
    end

    foreach (sweep_lines[index]) $display("summary: %s", sweep_lines[index]);
    if (failed)
      $error("RESET WINDOW FAIL: %0d unknowns on the chain, %0d at the ports, %0d registers unknown from the window",
             chain_unknowns, port_unknowns, register_unknowns);
    else if (only != "")
      $display("RESET WINDOW PARTIAL: only the %s sweep ran, %0d synchronizer settlings", only, settled);
    else
      $display("RESET WINDOW PASS: no unknown at the ports, on the chain or from the window, %0d synchronizer settlings",
               settled);
    $finish;
  end

endmodule
