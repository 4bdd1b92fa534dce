`timescale 1ps/1ps

package prach_window_pkg;

  localparam int SETUP = 40;                 // ps before a rising clock edge

  typedef struct {
    string  path;
    longint at;
    logic   value;                           // state a synchronizer stage settled to
  } hit_t;

  hit_t hits [$];                            // registers that took X from the window
  hit_t settles [$];                         // synchronizer stages that settled from the window
  int   settled = 0;

  function automatic bit contains(string text, string part);
    for (int index = 0; index + part.len() <= text.len(); index++)
      if (text.substr(index, index + part.len() - 1) == part) return 1'b1;
    return 1'b0;
  endfunction

  // Stages of a synchronizer resolve to 0 or 1, which their next stage absorbs.
  function automatic bit synchronizer(string path);
    return contains(path, "reset_sync.") || contains(path, "reset_retime.") || contains(path, "u_sync_");
  endfunction

  // The cell's own path, without the name of the state instance inside it.
  function automatic string cell_path(string path, string inner);
    return path.substr(0, path.len() - inner.len() - 2);
  endfunction

  function automatic void record(string path, longint at);
    hits.push_back('{path, at, 1'bx});
  endfunction

endpackage

// FLOP STATE
// QN follows 1 ps after the clock edge and at once on an asynchronous reset or set.
module prach_window_flop (
  input  wire CLK,
  input  wire D,
  input  wire RESETN,
  input  wire SETN,
  output wire QN
);
  import prach_window_pkg::*;

  logic   state = 1'bx;
  logic   clock_seen = 1'bx;
  longint data_changed = -1000;
  longint released = -1000;
  bit     stage;
  string  path;

  // A clock that rests at its initial value gives no event, so its first rise would look like x->1.
  initial begin
    clock_seen = CLK;
    path       = cell_path($sformatf("%m"), "u_state");
    stage      = synchronizer(path);
  end

  assign QN = ~state;

  always @(D) data_changed = $time;

  // ASYNCHRONOUS SET AND RESET
  // SETN wins when both are low, as in the kit's Liberty.
  always @(RESETN or SETN) begin
    if (SETN === 1'b0) state = 1'b1;
    else if (RESETN === 1'b0) state = 1'b0;
    else if (SETN !== 1'b1) state = (state === 1'b1) ? 1'b1 : 1'bx;
    else if (RESETN !== 1'b1) state = (state === 1'b0) ? 1'b0 : 1'bx;
    else released = $time;
  end

  // CLOCK
  always @(CLK) begin
    if (clock_seen === 1'b0 && CLK === 1'b1) sample(1'b1);
    else if ((clock_seen === 1'b0 && CLK !== 1'b0) || (clock_seen !== 1'b0 && clock_seen !== 1'b1 && CLK === 1'b1))
      sample(1'b0);
    clock_seen = CLK;
  end

  task automatic sample(bit clean);
    logic   next;
    longint now = $time;
    bit     window;

    if (SETN === 1'b0 || RESETN === 1'b0) return;
    window = (data_changed < now && now - data_changed <= SETUP)
          || (released < now && now - released <= SETUP && D !== state);

    if (!clean || SETN !== 1'b1 || RESETN !== 1'b1) begin
      next = (D === state) ? state : 1'bx;
    end else if (!window) begin
      next = D;
    end else if (stage) begin
      next = 1'($urandom % 2);
      settled++;
      settles.push_back('{path, now, next});
      $display("settle: %s took %b at %0t", path, next, now);
    end else begin
      next = 1'bx;
      record(path, now);
    end
    state <= #1 next;
  endtask

endmodule

// CLOCK GATE STATE
// The latch is open while CLK is low. An enable that changes inside the window before the rising
// edge leaves GCLK unknown for the whole high phase.
module prach_window_gate (
  input  wire CLK,
  input  wire ENA,
  input  wire SE,
  output wire GCLK
);
  import prach_window_pkg::*;

  wire    enable = ENA | SE;
  logic   held = 1'bx;
  logic   gated = 1'b0;
  logic   clock_seen = 1'bx;
  longint enable_changed = -1000;
  string  path;

  initial begin
    clock_seen = CLK;
    path       = cell_path($sformatf("%m"), "u_state");
  end

  assign GCLK = gated;

  always @(enable) enable_changed = $time;

  always @(CLK or enable) begin
    if (CLK === 1'b0) begin
      held  = enable;
      gated = 1'b0;
    end else if (CLK === 1'b1) begin
      if (clock_seen === 1'b0) begin
        if (enable_changed < $time && $time - enable_changed <= SETUP) begin
          held = 1'bx;
          record(path, $time);
        end
        gated = held;
      end else if (clock_seen !== 1'b1) begin
        gated = (held === 1'b0) ? 1'b0 : 1'bx;
      end
    end else begin
      if (held !== enable) held = 1'bx;
      gated = (held === 1'b0) ? 1'b0 : 1'bx;
    end
    clock_seen = CLK;
  end

endmodule

// CELLS OF THE NETLIST
module DFFHQNx1_ASAP7_75t_R (output wire QN, input wire D, input wire CLK);
  prach_window_flop u_state (.CLK(CLK), .D(D), .RESETN(1'b1), .SETN(1'b1), .QN(QN));
endmodule

module DFFHQNx1_ASAP7_75t_L (output wire QN, input wire D, input wire CLK);
  prach_window_flop u_state (.CLK(CLK), .D(D), .RESETN(1'b1), .SETN(1'b1), .QN(QN));
endmodule

module DFFHQNx1_ASAP7_75t_SL (output wire QN, input wire D, input wire CLK);
  prach_window_flop u_state (.CLK(CLK), .D(D), .RESETN(1'b1), .SETN(1'b1), .QN(QN));
endmodule

module DFFHQNx2_ASAP7_75t_R (output wire QN, input wire D, input wire CLK);
  prach_window_flop u_state (.CLK(CLK), .D(D), .RESETN(1'b1), .SETN(1'b1), .QN(QN));
endmodule

module DFFHQNx2_ASAP7_75t_L (output wire QN, input wire D, input wire CLK);
  prach_window_flop u_state (.CLK(CLK), .D(D), .RESETN(1'b1), .SETN(1'b1), .QN(QN));
endmodule

module DFFHQNx2_ASAP7_75t_SL (output wire QN, input wire D, input wire CLK);
  prach_window_flop u_state (.CLK(CLK), .D(D), .RESETN(1'b1), .SETN(1'b1), .QN(QN));
endmodule

module DFFHQNx3_ASAP7_75t_R (output wire QN, input wire D, input wire CLK);
  prach_window_flop u_state (.CLK(CLK), .D(D), .RESETN(1'b1), .SETN(1'b1), .QN(QN));
endmodule

module DFFHQNx3_ASAP7_75t_L (output wire QN, input wire D, input wire CLK);
  prach_window_flop u_state (.CLK(CLK), .D(D), .RESETN(1'b1), .SETN(1'b1), .QN(QN));
endmodule

module DFFHQNx3_ASAP7_75t_SL (output wire QN, input wire D, input wire CLK);
  prach_window_flop u_state (.CLK(CLK), .D(D), .RESETN(1'b1), .SETN(1'b1), .QN(QN));
endmodule

module DFFASRHQNx1_ASAP7_75t_R (output wire QN, input wire D, input wire RESETN, input wire SETN, input wire CLK);
  prach_window_flop u_state (.CLK(CLK), .D(D), .RESETN(RESETN), .SETN(SETN), .QN(QN));
endmodule

module DFFASRHQNx1_ASAP7_75t_L (output wire QN, input wire D, input wire RESETN, input wire SETN, input wire CLK);
  prach_window_flop u_state (.CLK(CLK), .D(D), .RESETN(RESETN), .SETN(SETN), .QN(QN));
endmodule

module DFFASRHQNx1_ASAP7_75t_SL (output wire QN, input wire D, input wire RESETN, input wire SETN, input wire CLK);
  prach_window_flop u_state (.CLK(CLK), .D(D), .RESETN(RESETN), .SETN(SETN), .QN(QN));
endmodule

module ICGx1_ASAP7_75t_R (output wire GCLK, input wire ENA, input wire SE, input wire CLK);
  prach_window_gate u_state (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));
endmodule

module ICGx1_ASAP7_75t_L (output wire GCLK, input wire ENA, input wire SE, input wire CLK);
  prach_window_gate u_state (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));
endmodule

module ICGx1_ASAP7_75t_SL (output wire GCLK, input wire ENA, input wire SE, input wire CLK);
  prach_window_gate u_state (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));
endmodule

module ICGx2_ASAP7_75t_R (output wire GCLK, input wire ENA, input wire SE, input wire CLK);
  prach_window_gate u_state (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));
endmodule

module ICGx2_ASAP7_75t_L (output wire GCLK, input wire ENA, input wire SE, input wire CLK);
  prach_window_gate u_state (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));
endmodule

module ICGx2_ASAP7_75t_SL (output wire GCLK, input wire ENA, input wire SE, input wire CLK);
  prach_window_gate u_state (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));
endmodule

module ICGx3_ASAP7_75t_R (output wire GCLK, input wire ENA, input wire SE, input wire CLK);
  prach_window_gate u_state (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));
endmodule

module ICGx3_ASAP7_75t_L (output wire GCLK, input wire ENA, input wire SE, input wire CLK);
  prach_window_gate u_state (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));
endmodule

module ICGx3_ASAP7_75t_SL (output wire GCLK, input wire ENA, input wire SE, input wire CLK);
  prach_window_gate u_state (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));
endmodule
