// PRACH detector top level: control, ring interface, search and the tile chain.
module prach_top
  import prach_pkg::*;
#(
  parameter int NUM_BEAMS = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ring_clk,
  input  logic        ring_rst_n,

  // SPECTRUM
  input  logic        spec_valid,
  input  logic        spec_first,
  input  logic [2:0]  spec_beam,
  input  logic [1:0]  spec_occasion,
  input  logic [15:0] spec_i,
  input  logic [15:0] spec_q,

  // REPORTS
  output logic        rpt_valid,
  output logic [39:0] rpt_data,
  input  logic        rpt_ready,

  // REGISTER RING
  input  logic        ring_in_valid,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_valid,
  output logic [7:0]  ring_out_data,

  // SCAN
  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [8:0]  scan_in,        // chain 8 is stitched by scan insertion
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [8:0]  scan_out
);

  // RESETS
  // The core reset rides the tile chain from tile 0. Each ring FIFO is reset
  // as a unit, so both of its sides take either pin's reset, each through a
  // synchronizer of its own clock. These synchronizers assert on a clock
  // edge, so the output ports' valids are held low from the pin's fall by
  // synchronizers of their own, which assert at once: a receiver then never
  // sees valid high while the registers behind the port are being cleared.
  logic core_port_rst_n;
  logic ring_port_rst_n;
  logic core_rst_n;
  logic core_rst;
  logic either_rst_n;
  logic fifo_core_rst_n;
  logic fifo_core_rst;
  logic fifo_ring_rst_n;
  logic fifo_ring_rst;

  assign either_rst_n = rst_n && ring_rst_n;

  prach_reset_sync u_core_reset_sync (
    .clk         (clk),
    .async_rst_n (rst_n),
    .rst_n       (core_rst_n)
  );

  prach_reset_sync u_fifo_core_reset_sync (
    .clk         (clk),
    .async_rst_n (either_rst_n),
    .rst_n       (fifo_core_rst_n)
  );

  prach_reset_sync u_fifo_ring_reset_sync (
    .clk         (ring_clk),
    .async_rst_n (either_rst_n),
    .rst_n       (fifo_ring_rst_n)
  );

  prach_port_reset_sync u_core_port_reset_sync (
    .clk         (clk),
    .async_rst_n (rst_n),
    .rst_n       (core_port_rst_n)
  );

  prach_port_reset_sync u_ring_port_reset_sync (
    .clk         (ring_clk),
    .async_rst_n (either_rst_n),
    .rst_n       (ring_port_rst_n)
  );

  assign core_rst      = !core_rst_n;
  assign fifo_core_rst = !fifo_core_rst_n;
  assign fifo_ring_rst = !fifo_ring_rst_n;

  // CHAIN READY
  logic chain_ready;
  logic last_rst_n;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      chain_ready <= 1'b0;
    end else begin
      chain_ready <= last_rst_n;
    end
  end

  // TILE CHAIN
  // Element k is the west input of tile k, element k + 1 its east output.
  // The last tile's spectrum, root and ID outputs end here unused.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [NUM_BEAMS:0]        chain_spec_valid;
  logic [NUM_BEAMS:0]        chain_spec_first;
  logic [NUM_BEAMS:0][2:0]   chain_spec_beam;
  logic [NUM_BEAMS:0][1:0]   chain_spec_occasion;
  logic [NUM_BEAMS:0][15:0]  chain_spec_i;
  logic [NUM_BEAMS:0][15:0]  chain_spec_q;
  logic [NUM_BEAMS:0]        chain_root_valid;
  logic [NUM_BEAMS:0]        chain_root_first;
  logic [NUM_BEAMS:0][1:0]   chain_root_occasion;
  logic [NUM_BEAMS:0][7:0]   chain_root_beams;
  logic [NUM_BEAMS:0][11:0]  chain_root_i;
  logic [NUM_BEAMS:0][11:0]  chain_root_q;
  logic [NUM_BEAMS:0]        chain_sum_valid;
  logic [NUM_BEAMS:0][31:0]  chain_sum_data;
  logic [NUM_BEAMS:0]        chain_ring_valid;
  logic [NUM_BEAMS:0]        chain_ring_first;
  logic [NUM_BEAMS:0][7:0]   chain_ring_data;
  logic [NUM_BEAMS:0]        chain_rst_n;
  logic [NUM_BEAMS:0][2:0]   chain_tile_id;
  logic [NUM_BEAMS:0][7:0]   chain_scan;
  /* verilator lint_on UNUSEDSIGNAL */

  // An instance array, so the tiles are named u_tile[0] to u_tile[NUM_BEAMS-1]
  // and tile k takes slice k of each chain vector.
  prach_tile u_tile [NUM_BEAMS-1:0] (
    .clk                 (clk),
    .scan_en             (scan_en),
    .west_spec_valid     (chain_spec_valid[NUM_BEAMS-1:0]),
    .west_spec_first     (chain_spec_first[NUM_BEAMS-1:0]),
    .west_spec_beam      (chain_spec_beam[NUM_BEAMS-1:0]),
    .west_spec_occasion  (chain_spec_occasion[NUM_BEAMS-1:0]),
    .west_spec_i         (chain_spec_i[NUM_BEAMS-1:0]),
    .west_spec_q         (chain_spec_q[NUM_BEAMS-1:0]),
    .west_root_valid     (chain_root_valid[NUM_BEAMS-1:0]),
    .west_root_first     (chain_root_first[NUM_BEAMS-1:0]),
    .west_root_occasion  (chain_root_occasion[NUM_BEAMS-1:0]),
    .west_root_beams     (chain_root_beams[NUM_BEAMS-1:0]),
    .west_root_i         (chain_root_i[NUM_BEAMS-1:0]),
    .west_root_q         (chain_root_q[NUM_BEAMS-1:0]),
    .west_sum_valid      (chain_sum_valid[NUM_BEAMS-1:0]),
    .west_sum_data       (chain_sum_data[NUM_BEAMS-1:0]),
    .west_ring_valid     (chain_ring_valid[NUM_BEAMS-1:0]),
    .west_ring_first     (chain_ring_first[NUM_BEAMS-1:0]),
    .west_ring_data      (chain_ring_data[NUM_BEAMS-1:0]),
    .west_rst_n          (chain_rst_n[NUM_BEAMS-1:0]),
    .west_tile_id        (chain_tile_id[NUM_BEAMS-1:0]),
    .west_scan_in        (chain_scan[NUM_BEAMS-1:0]),
    .east_spec_valid     (chain_spec_valid[NUM_BEAMS:1]),
    .east_spec_first     (chain_spec_first[NUM_BEAMS:1]),
    .east_spec_beam      (chain_spec_beam[NUM_BEAMS:1]),
    .east_spec_occasion  (chain_spec_occasion[NUM_BEAMS:1]),
    .east_spec_i         (chain_spec_i[NUM_BEAMS:1]),
    .east_spec_q         (chain_spec_q[NUM_BEAMS:1]),
    .east_root_valid     (chain_root_valid[NUM_BEAMS:1]),
    .east_root_first     (chain_root_first[NUM_BEAMS:1]),
    .east_root_occasion  (chain_root_occasion[NUM_BEAMS:1]),
    .east_root_beams     (chain_root_beams[NUM_BEAMS:1]),
    .east_root_i         (chain_root_i[NUM_BEAMS:1]),
    .east_root_q         (chain_root_q[NUM_BEAMS:1]),
    .east_sum_valid      (chain_sum_valid[NUM_BEAMS:1]),
    .east_sum_data       (chain_sum_data[NUM_BEAMS:1]),
    .east_ring_valid     (chain_ring_valid[NUM_BEAMS:1]),
    .east_ring_first     (chain_ring_first[NUM_BEAMS:1]),
    .east_ring_data      (chain_ring_data[NUM_BEAMS:1]),
    .east_rst_n          (chain_rst_n[NUM_BEAMS:1]),
    .east_tile_id        (chain_tile_id[NUM_BEAMS:1]),
    .east_scan_out       (chain_scan[NUM_BEAMS:1])
  );

  // CHAIN ENDS
  assign chain_rst_n[0]   = core_rst_n;
  assign chain_tile_id[0] = 3'd0;
  assign chain_scan[0]    = scan_in[7:0];
  assign last_rst_n       = chain_rst_n[NUM_BEAMS];

  // Scan insertion rewires the chain outputs. Chain 8 covers the ring_clk
  // flops and is left open in the RTL.
  assign scan_out = {1'b0, chain_scan[NUM_BEAMS]};

  // CONFIGURATION AND SCHEDULER
  logic [7:0]       reg_read_address;
  logic [15:0]      reg_read_data;
  logic             reg_write;
  logic [7:0]       reg_write_address;
  logic [15:0]      reg_write_data;
  logic             occasion_dropped;
  logic             occasion_abandoned;
  logic             report_dropped;
  logic [7:0]       committed_beams;
  logic             take;
  logic             take_buffer;
  logic [1:0]       copy_set_type;
  logic [1:0]       copy_format_group;
  logic [1:0][3:0]  copy_zczc;
  logic [1:0][6:0]  copy_preambles;
  logic [1:0][7:0]  copy_beams;
  logic [1:0][15:0] copy_threshold;
  logic [1:0][6:0]  copy_roots;
  logic             root_buffer;
  logic [5:0]       root_index;
  logic [9:0]       root_value;

  prach_config #(.NUM_BEAMS(NUM_BEAMS)) u_config (
    .clk                (clk),
    .rst                (core_rst),
    .scan_en            (scan_en),
    .read_address       (reg_read_address),
    .read_data          (reg_read_data),
    .write              (reg_write),
    .write_address      (reg_write_address),
    .write_data         (reg_write_data),
    .occasion_dropped   (occasion_dropped),
    .occasion_abandoned (occasion_abandoned),
    .report_dropped     (report_dropped),
    .committed_beams    (committed_beams),
    .take               (take),
    .take_buffer        (take_buffer),
    .copy_set_type      (copy_set_type),
    .copy_format_group  (copy_format_group),
    .copy_zczc          (copy_zczc),
    .copy_preambles     (copy_preambles),
    .copy_beams         (copy_beams),
    .copy_threshold     (copy_threshold),
    .copy_roots         (copy_roots),
    .root_buffer        (root_buffer),
    .root_index         (root_index),
    .root_value         (root_value)
  );

  logic         param_start;
  logic [9:0]   param_u;
  logic         param_set_type;
  logic         param_format_group;
  logic [3:0]   param_zczc;
  logic         param_done;
  root_params_t param_out;
  logic         issue;
  job_t         issue_job;

  prach_scheduler #(.NUM_BEAMS(NUM_BEAMS)) u_scheduler (
    .clk                (clk),
    .rst                (core_rst),
    .chain_ready        (chain_ready),
    .spec_valid         (spec_valid),
    .spec_first         (spec_first),
    .spec_beam          (spec_beam),
    .spec_occasion      (spec_occasion),
    .spec_i             (spec_i),
    .spec_q             (spec_q),
    .tile_spec_valid    (chain_spec_valid[0]),
    .tile_spec_first    (chain_spec_first[0]),
    .tile_spec_beam     (chain_spec_beam[0]),
    .tile_spec_occasion (chain_spec_occasion[0]),
    .tile_spec_i        (chain_spec_i[0]),
    .tile_spec_q        (chain_spec_q[0]),
    .committed_beams    (committed_beams),
    .take               (take),
    .take_buffer        (take_buffer),
    .copy_set_type      (copy_set_type),
    .copy_format_group  (copy_format_group),
    .copy_zczc          (copy_zczc),
    .copy_preambles     (copy_preambles),
    .copy_beams         (copy_beams),
    .copy_threshold     (copy_threshold),
    .copy_roots         (copy_roots),
    .root_buffer        (root_buffer),
    .root_index         (root_index),
    .root_value         (root_value),
    .occasion_dropped   (occasion_dropped),
    .occasion_abandoned (occasion_abandoned),
    .param_start        (param_start),
    .param_u            (param_u),
    .param_set_type     (param_set_type),
    .param_format_group (param_format_group),
    .param_zczc         (param_zczc),
    .param_done         (param_done),
    .param_out          (param_out),
    .issue              (issue),
    .issue_job          (issue_job)
  );

  // DETECTOR AND REPORT QUEUE
  logic        report_push;
  logic [39:0] report_data;

  prach_detector #(.NUM_BEAMS(NUM_BEAMS)) u_detector (
    .clk                (clk),
    .rst                (core_rst),
    .scan_en            (scan_en),
    .chain_ready        (chain_ready),
    .param_start        (param_start),
    .param_u            (param_u),
    .param_set_type     (param_set_type),
    .param_format_group (param_format_group),
    .param_zczc         (param_zczc),
    .param_done         (param_done),
    .param_out          (param_out),
    .issue              (issue),
    .issue_job          (issue_job),
    .root_valid         (chain_root_valid[0]),
    .root_first         (chain_root_first[0]),
    .root_occasion      (chain_root_occasion[0]),
    .root_beams         (chain_root_beams[0]),
    .root_i             (chain_root_i[0]),
    .root_q             (chain_root_q[0]),
    .sum_out_valid      (chain_sum_valid[0]),
    .sum_out_data       (chain_sum_data[0]),
    .sum_in_valid       (chain_sum_valid[NUM_BEAMS]),
    .sum_in_data        (chain_sum_data[NUM_BEAMS]),
    .report_push        (report_push),
    .report_data        (report_data)
  );

  logic report_valid;

  prach_report_queue u_report_queue (
    .clk       (clk),
    .rst       (core_rst),
    .scan_en   (scan_en),
    .push      (report_push),
    .push_data (report_data),
    .dropped   (report_dropped),
    .rpt_valid (report_valid),
    .rpt_data  (rpt_data),
    .rpt_ready (rpt_ready)
  );

  assign rpt_valid = report_valid && core_port_rst_n;

  // RING RECEIVE, RING_CLK TO CLK
  logic        rx_push;
  logic [31:0] rx_push_data;
  logic        rx_full;
  logic        rx_pop;
  logic [31:0] rx_pop_data;
  logic        rx_empty;

  prach_ring_rx u_ring_rx (
    .ring_clk      (ring_clk),
    .rst           (fifo_ring_rst),
    .ring_in_valid (ring_in_valid),
    .ring_in_data  (ring_in_data),
    .push          (rx_push),
    .push_data     (rx_push_data),
    .full          (rx_full)
  );

  prach_async_fifo #(.WIDTH(32), .DEPTH(4)) u_rx_fifo (
    .scan_en      (scan_en),
    .write_clk    (ring_clk),
    .write_rst    (fifo_ring_rst),
    .write_enable (rx_push),
    .write_data   (rx_push_data),
    .full         (rx_full),
    .read_clk     (clk),
    .read_rst     (fifo_core_rst),
    .read_enable  (rx_pop),
    .read_data    (rx_pop_data),
    .empty        (rx_empty)
  );

  // RING SENDER AND TOP NODE
  logic       send_valid;
  logic       send_first;
  logic [7:0] send_data;

  prach_top_ring_send u_ring_send (
    .clk         (clk),
    .rst         (core_rst),
    .chain_ready (chain_ready),
    .pop         (rx_pop),
    .pop_data    (rx_pop_data),
    .empty       (rx_empty),
    .ring_valid  (send_valid),
    .ring_first  (send_first),
    .ring_data   (send_data)
  );

  prach_top_ring_node u_ring_node (
    .clk           (clk),
    .rst           (core_rst),
    .in_valid      (send_valid),
    .in_first      (send_first),
    .in_data       (send_data),
    .out_valid     (chain_ring_valid[0]),
    .out_first     (chain_ring_first[0]),
    .out_data      (chain_ring_data[0]),
    .read_address  (reg_read_address),
    .read_data     (reg_read_data),
    .write         (reg_write),
    .write_address (reg_write_address),
    .write_data    (reg_write_data)
  );

  // RING RETURN AND TRANSMIT, CLK TO RING_CLK
  logic        tx_push;
  logic [31:0] tx_push_data;
  logic        tx_full;
  logic        tx_pop;
  logic [31:0] tx_pop_data;
  logic        tx_empty;

  prach_top_ring_return u_ring_return (
    .clk         (clk),
    .rst         (core_rst),
    .chain_ready (chain_ready),
    .ring_valid  (chain_ring_valid[NUM_BEAMS]),
    .ring_first  (chain_ring_first[NUM_BEAMS]),
    .ring_data   (chain_ring_data[NUM_BEAMS]),
    .push        (tx_push),
    .push_data   (tx_push_data),
    .full        (tx_full)
  );

  prach_async_fifo #(.WIDTH(32), .DEPTH(4)) u_tx_fifo (
    .scan_en      (scan_en),
    .write_clk    (clk),
    .write_rst    (fifo_core_rst),
    .write_enable (tx_push),
    .write_data   (tx_push_data),
    .full         (tx_full),
    .read_clk     (ring_clk),
    .read_rst     (fifo_ring_rst),
    .read_enable  (tx_pop),
    .read_data    (tx_pop_data),
    .empty        (tx_empty)
  );

  logic transmit_valid;

  prach_ring_tx u_ring_tx (
    .ring_clk       (ring_clk),
    .rst            (fifo_ring_rst),
    .pop            (tx_pop),
    .pop_data       (tx_pop_data),
    .empty          (tx_empty),
    .ring_out_valid (transmit_valid),
    .ring_out_data  (ring_out_data)
  );

  assign ring_out_valid = transmit_valid && ring_port_rst_n;

endmodule
