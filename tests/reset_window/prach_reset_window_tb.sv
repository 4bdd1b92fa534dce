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
  int       trial = -1;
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
            strays.push_back($sformatf("trial %0d: tile 0 took a frame cut after %0d bytes at %0t", trial,
                                       west_count, $time));
          west_count = 1;
          west_frame = {west_data, 24'd0};
          west_start = $time;
        end else if (west_count != 0) begin
          west_frame[31 - 8 * west_count -: 8] = west_data;
          west_count++;
        end else begin
          strays.push_back($sformatf("trial %0d: tile 0 took byte %h outside a frame at %0t", trial, west_data,
                                     $time));
        end
        if (west_count == 4) begin
          entered.push_back('{west_frame, west_start});
          west_count = 0;
        end
      end else if (tile_id === 3'd0 && west_count != 0 && west_valid === 1'b0) begin
        strays.push_back($sformatf("trial %0d: tile 0 took a frame cut after %0d bytes at %0t", trial, west_count,
                                   $time));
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
  localparam int RING_PERIOD       = 5 * CLK_PERIOD;       // 4,210 ps, under the ring's 250 MHz
  localparam int RING_PHASE        = CLK_PERIOD;           // first rising ring_clk edge, half a clk period off clk
  localparam int DRIVE_DELAY       = RING_PERIOD / 2 + CLK_PERIOD / 2;  // midway between two clk edges
  localparam int LEAD              = 20;                   // ring_rst_n falls this long before a clk edge
  localparam int CORE_RESET_CYCLES = 64;
  localparam int RING_RESET_CYCLES = 4;
  localparam int RETURN_BOUND      = 40;                   // ring_clk cycles from a probe's last byte to its return
  localparam int SEND_TO_CHAIN     = 5;                    // clk edges from the sender's pop to tile 0 taking byte 0
  localparam int CHAIN_TO_PUSH     = 1;                    // clk edges from the return taking byte 3 to its push
  localparam int SHOWN             = 8;                    // lines of one kind shown a trial
  localparam int SHOWN_REGISTERS   = 32;

  // Trials k = 0 to TRIALS - 1 put the fall before clk edge k after the reference edge.
  parameter int TRIALS = 76;

  logic        clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        ring_rst_n = 1'b0;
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

  // Ring inputs change at this event, 1,684 ps before the ring_clk edge that takes them.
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
    .spec_valid     (1'b0),
    .spec_first     (1'b0),
    .spec_beam      (3'd0),
    .spec_occasion  (2'd0),
    .spec_i         (16'd0),
    .spec_q         (16'd0),
    .rpt_valid      (rpt_valid),
    .rpt_data       (rpt_data),
    .rpt_ready      (1'b1),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (1'b0),
    .scan_in        (9'd0),
    .scan_out       (scan_out)
  );

  // RING OUTPUT
  // A byte launched on one ring_clk edge is taken on the next, as the host does.
  typedef struct {
    int     bytes;
    longint at;
  } run_t;

  logic [31:0] returned [$];
  run_t        short_runs [$];
  string       out_faults [$];
  int          out_count = 0;
  logic [31:0] out_frame;

  always @(posedge ring_clk) begin
    if (watching) begin
      if ($isunknown(ring_out_valid) || (ring_out_valid !== 1'b0 && $isunknown(ring_out_data))) begin
        out_faults.push_back($sformatf("ring_out valid %b data %h at %0t", ring_out_valid, ring_out_data, $time));
      end else if (ring_out_valid) begin
        out_frame = {out_frame[23:0], ring_out_data};
        out_count++;
      end else if (out_count != 0) begin
        if (out_count == 4) returned.push_back(out_frame);
        else short_runs.push_back('{out_count, $time});
        out_count = 0;
      end
    end else begin
      out_count = 0;
    end
  end

  // HOST
  longint reference;                         // ring_clk edge that takes a frame's last byte
  longint victim_reference;                  // the same for the victim of the current trial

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

  // Both resets at their minimum lengths, then the wait for the chain and the ring receiver. The
  // chain is not watched meanwhile, since the unknowns of a failed trial take a while to clear.
  task automatic reset_all();
    watching = 1'b0;
    @(ring_slot);
    rst_n      = 1'b0;
    ring_rst_n = 1'b0;
    #(CORE_RESET_CYCLES * CLK_PERIOD);
    @(ring_slot);
    rst_n      = 1'b1;
    ring_rst_n = 1'b1;
    repeat (2 * NUM_BEAMS + 4) @(posedge clk);
    repeat (RING_RESET_CYCLES) @(posedge ring_clk);
    watching = 1'b1;
  endtask

  function automatic logic [31:0] victim(int k);
    return {8'h0f, 8'(k), 8'h5a, 8'(k)};
  endfunction

  function automatic logic [31:0] probe(int k);
    return {8'h88, 8'h03, 16'(k)};
  endfunction

  function automatic logic [31:0] served(logic [31:0] frame);
    return frame | 32'h4000_0000;
  endfunction

  function automatic int edge_of(longint at);
    return int'((at - victim_reference - CLK_PERIOD / 2) / CLK_PERIOD);
  endfunction

  int failed_trials = 0;
  int chain_unknowns = 0;
  int register_unknowns = 0;
  int lost = 0;
  int sent = 0;
  int came = 0;
  int probes = 0;
  string outcome [TRIALS];

  // TRIAL CHECKS
  // Returns 1 when the trial saw a fault; sets whether the victim went on the chain and came back.
  function automatic bit check_trial(int k, longint fall, output bit on_chain, output bit back);
    bit   faulty = 1'b0;
    bit   probe_in = 1'b0;
    bit   probe_back = 1'b0;
    int   shown = 0;

    on_chain = 1'b0;
    back     = 1'b0;

    // UNKNOWNS ON THE CHAIN
    foreach (unknowns[index]) begin
      if (shown < SHOWN)
        $display("trial %0d: unknown at tile %0d west port at %0t (edge %0d): valid %b first %b data %h", k,
                 unknowns[index].tile, unknowns[index].at, edge_of(unknowns[index].at), unknowns[index].valid,
                 unknowns[index].first, unknowns[index].data);
      shown++;
    end
    if (unknowns.size() > SHOWN) $display("trial %0d: %0d more unknowns on the chain", k, unknowns.size() - SHOWN);
    chain_unknowns += unknowns.size();
    faulty |= unknowns.size() != 0;

    // FRAMES INTO TILE 0
    foreach (entered[index]) begin
      logic [31:0] frame = entered[index].frame;
      if (frame === victim(k) && !on_chain) begin
        on_chain = 1'b1;
      end else if (frame === served(probe(k)) && !probe_in) begin
        probe_in = 1'b1;
      end else begin
        $display("trial %0d: tile 0 took frame %h at edge %0d, %s", k, frame, edge_of(entered[index].at),
                 (frame === victim(k) || frame === served(probe(k))) ? "a second time" : "which was not sent");
        faulty = 1'b1;
      end
    end
    foreach (strays[index]) begin
      $display("%s", strays[index]);
      faulty = 1'b1;
    end

    // FRAMES ON RING_OUT
    // The victim's return, if any, comes before the probe's.
    foreach (returned[index]) begin
      if (returned[index] === victim(k) && !back && !probe_back) begin
        back = 1'b1;
      end else if (returned[index] === served(probe(k)) && !probe_back) begin
        probe_back = 1'b1;
      end else begin
        $display("trial %0d: ring_out returned frame %h, which was not expected", k, returned[index]);
        faulty = 1'b1;
      end
    end
    foreach (out_faults[index])
      if (index < SHOWN) $display("trial %0d: %s", k, out_faults[index]);
    if (out_faults.size() > SHOWN) $display("trial %0d: %0d more unknowns on ring_out", k, out_faults.size() - SHOWN);
    faulty |= out_faults.size() != 0;

    // ring_out_valid falls by the second ring_clk edge after the reset falls, which may cut a frame.
    foreach (short_runs[index]) begin
      bit cut = short_runs[index].at > fall && short_runs[index].at - fall <= 2 * RING_PERIOD;
      $display("trial %0d: ring_out run of %0d bytes ending at %0t%s", k, short_runs[index].bytes, short_runs[index].at,
               cut ? ", cut by the reset" : "");
      faulty |= !cut;
    end
    if (!probe_back) begin
      $display("trial %0d: the probe %h did not return whole within %0d ring_clk cycles", k, served(probe(k)),
               RETURN_BOUND);
      faulty = 1'b1;
    end
    if (back && !on_chain) begin
      $display("trial %0d: the victim returned without passing tile 0", k);
      faulty = 1'b1;
    end

    // REGISTERS THAT TOOK AN UNKNOWN FROM THE WINDOW
    shown = 0;
    foreach (hits[index]) begin
      if (shown < SHOWN_REGISTERS)
        $display("trial %0d: window unknown in %s at %0t (edge %0d)", k, hits[index].path, hits[index].at,
                 edge_of(hits[index].at));
      shown++;
    end
    if (hits.size() > SHOWN_REGISTERS)
      $display("trial %0d: %0d more registers took an unknown", k, hits.size() - SHOWN_REGISTERS);
    register_unknowns += hits.size();
    faulty |= hits.size() != 0;

    probes += probe_back;
    return faulty;
  endfunction

  function automatic void clear();
    unknowns.delete();
    entered.delete();
    left.delete();
    strays.delete();
    returned.delete();
    short_runs.delete();
    out_faults.delete();
    hits.delete();
  endfunction

  // Waits until the probe is back or the bound has passed, then for the ring to settle.
  task automatic wait_return(logic [31:0] frame);
    bit back = 1'b0;
    for (int cycle = 0; cycle < RETURN_BOUND && !back; cycle++) begin
      @(posedge ring_clk);
      foreach (returned[index]) back |= returned[index] === frame;
    end
    repeat (2) @(posedge ring_clk);
  endtask

  // STIMULUS
  initial begin
    int pop_edge;
    int push_edge;
    bit failed;

    failed    = 1'b0;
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

    // CALIBRATION
    // One victim without a reset gives the clk edges of the sender's pop and the return's push.
    trial = -1;
    send(victim(255));
    victim_reference = reference;
    idle();
    wait_return(victim(255));
    if (entered.size() != 1 || left.size() != 1 || returned.size() != 1 || returned[0] !== victim(255)
        || unknowns.size() != 0 || hits.size() != 0) begin
      bit on_chain;
      bit back;
      $display("calibration: %0d frames into tile 0, %0d out of the last, %0d returned, %0d unknowns, %0d window hits",
               entered.size(), left.size(), returned.size(), unknowns.size(), hits.size());
      void'(check_trial(-1, 0, on_chain, back));
      $error("RESET WINDOW FAIL: the calibration frame did not pass the ring");
      $finish;
    end
    pop_edge  = edge_of(entered[0].at) - SEND_TO_CHAIN;
    push_edge = edge_of(left[0].at) + CHAIN_TO_PUSH;
    $display("calibration: sender's pop at clk edge %0d, return's push at clk edge %0d after the reference", pop_edge,
             push_edge);
    if (pop_edge < 1 || push_edge > TRIALS - 3) begin
      $error("RESET WINDOW FAIL: %0d trials do not reach from before edge %0d to after edge %0d", TRIALS, pop_edge,
             push_edge);
      $finish;
    end
    clear();

    // SWEEP
    for (int k = 0; k < TRIALS; k++) begin
      bit     on_chain;
      bit     back;
      longint fall;

      trial = k;
      send(victim(k));
      victim_reference = reference;
      fall = reference + CLK_PERIOD / 2 + k * CLK_PERIOD - LEAD;
      fork
        idle();
        begin
          #(fall - $time);
          ring_rst_n = 1'b0;
        end
      join
      #(RING_RESET_CYCLES * RING_PERIOD - ($time - fall));
      @(ring_slot);
      ring_rst_n = 1'b1;
      repeat (RING_RESET_CYCLES) @(posedge ring_clk);

      send(probe(k));
      idle();
      wait_return(served(probe(k)));

      if (check_trial(k, fall, on_chain, back)) begin
        failed_trials++;
        $display("trial %0d: FAIL, both resets are applied before the next trial", k);
        reset_all();
      end
      outcome[k] = !on_chain ? "lost" : (back ? "sent and returned" : "sent, no return");
      lost += !on_chain;
      sent += on_chain;
      came += on_chain && back;
      $display("trial %0d: fall at %0t before clk edge %0d, victim %s%s", k, fall, k, outcome[k],
               k == pop_edge ? " (sender's pop edge)" : (k == push_edge ? " (return's push edge)" : ""));
      clear();
    end

    // COVERAGE
    // Runs of equal outcome show where the sweep crossed the pop edge and the return's push.
    for (int first = 0, last = 0; first < TRIALS; first = last + 1) begin
      last = first;
      while (last + 1 < TRIALS && outcome[last + 1] == outcome[first]) last++;
      $display("coverage: trials %0d to %0d, victim %s", first, last, outcome[first]);
    end
    $display("coverage: the sender's pop is at clk edge %0d and the return's push at clk edge %0d", pop_edge,
             push_edge);
    if (lost == 0 || sent == 0) begin
      $display("coverage: the victim was %s in every trial, so the sweep did not cross the pop edge",
               lost == 0 ? "sent" : "lost");
      failed = 1'b1;
    end
    if (came == 0 || came == sent) begin
      $display("coverage: the sent victim %s returned, so the sweep did not cross the push edge",
               came == 0 ? "never" : "always");
      failed = 1'b1;
    end

    failed |= failed_trials != 0;
    if (failed)
      $error("RESET WINDOW FAIL: %0d of %0d trials failed, %0d unknowns on the chain, %0d registers unknown from the window, %0d probes returned, victim lost %0d sent %0d returned %0d",
             failed_trials, TRIALS, chain_unknowns, register_unknowns, probes, lost, sent, came);
    else
      $display("RESET WINDOW PASS: %0d trials, no unknown on the chain or from the window, %0d probes returned, victim lost %0d sent %0d returned %0d, %0d synchronizer settlings",
               TRIALS, probes, lost, sent, came, settled);
    $finish;
  end

endmodule
