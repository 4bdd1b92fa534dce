// Streaming search over the summed power profile of one job.
module prach_search
  import prach_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        clear,
  input  logic [6:0]  count,
  input  logic [5:0]  first,
  input  logic [15:0] threshold,
  input  logic [1:0]  occasion,
  input  logic        bin_valid,
  input  logic [9:0]  bin_index,
  input  logic        bin_zone,
  input  logic [4:0]  bin_v,
  input  logic [2:0]  bin_kind,
  input  logic        bin_first,
  input  logic        bin_last,
  input  logic [31:0] bin_sum,
  output logic        report_push,
  output logic [39:0] report_data
);

  localparam logic [9:0] LAST_BIN = 10'd1023;

  // INPUT REGISTERS
  logic        in_valid;
  logic [9:0]  in_index;
  logic        in_zone;
  logic [4:0]  in_v;
  logic [2:0]  in_kind;
  logic        in_first;
  logic        in_last;
  logic [31:0] in_sum;

  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid <= 1'b0;
      in_index <= '0;
      in_zone <= 1'b0;
      in_v <= '0;
      in_kind <= '0;
      in_first <= 1'b0;
      in_last <= 1'b0;
      in_sum <= '0;
    end else begin
      in_valid <= bin_valid;
      in_index <= bin_index;
      in_zone <= bin_valid & bin_zone;
      in_v <= bin_v;
      in_kind <= bin_kind;
      in_first <= bin_first;
      in_last <= bin_last;
      in_sum <= bin_sum;
    end
  end

  // CURRENT BIN AND ITS NEIGHBOURS
  // The current bin waits one cycle for its successor, which its last-bin shadowing needs.
  logic        cur_valid;
  logic [9:0]  cur_index;
  logic        cur_at_zero;   // cur_index is bin 0
  logic        cur_at_last;   // cur_index is bin 1023
  logic        cur_zone;
  logic [4:0]  cur_v;
  logic [2:0]  cur_kind;
  logic        cur_first;
  logic        cur_last;
  logic [31:0] cur_sum;
  logic [31:0] prev_sum;
  logic [31:0] sum_zero;   // bin 0, successor of bin 1023
  logic [31:0] sum_final;  // bin 1023, predecessor of bin 0

  always_ff @(posedge clk) begin
    if (rst) begin
      cur_valid <= 1'b0;
      cur_index <= '0;
      cur_at_zero <= 1'b1;
      cur_at_last <= 1'b0;
      cur_zone <= 1'b0;
      cur_v <= '0;
      cur_kind <= '0;
      cur_first <= 1'b0;
      cur_last <= 1'b0;
      cur_sum <= '0;
      prev_sum <= '0;
      sum_zero <= '0;
      sum_final <= '0;
    end else begin
      cur_valid <= in_valid;
      cur_index <= in_index;
      cur_at_zero <= in_index == 10'd0;
      cur_at_last <= in_index == LAST_BIN;
      cur_zone <= in_zone;
      cur_v <= in_v;
      cur_kind <= in_kind;
      cur_first <= in_first;
      cur_last <= in_last;
      cur_sum <= in_sum;
      prev_sum <= cur_sum;
      if (in_valid && in_index == 10'd0) begin
        sum_zero <= in_sum;
      end
      if (cur_valid && cur_at_last) begin
        sum_final <= cur_sum;
      end
    end
  end

  // WINDOW PEAK
  logic        window_found;
  logic [31:0] window_peak;
  logic [9:0]  window_bin;
  logic [9:0]  window_first_bin;
  logic        window_from_zero;   // opened at bin 0, finished after bin 1023

  logic        starts;
  logic [31:0] next_sum;
  logic        shadowed;
  logic        zero_pending;
  logic        base_found;
  logic [31:0] base_peak;
  logic [9:0]  base_bin;
  logic        take;
  logic        new_found;
  logic [31:0] new_peak;
  logic [9:0]  new_bin;
  logic [9:0]  new_first_bin;
  logic        new_from_zero;

  // Bin 0 always opens the main zone of v = 0, because C_0 = 0, so no window wraps from bin 1023 to bin 0.
  assign starts = cur_first;
  assign next_sum = cur_at_last ? sum_zero : in_sum;
  assign shadowed = (cur_first && !cur_at_zero && prev_sum > cur_sum) || (cur_last && next_sum > cur_sum);
  assign zero_pending = cur_first && cur_at_zero;

  assign base_found = starts ? 1'b0 : window_found;
  assign base_peak = starts ? 32'd0 : window_peak;
  assign base_bin = starts ? cur_index : window_bin;
  assign take = !shadowed && !zero_pending && (!base_found || cur_sum > base_peak);
  assign new_found = base_found | take;
  assign new_peak = take ? cur_sum : base_peak;
  assign new_bin = take ? cur_index : base_bin;
  assign new_first_bin = starts ? cur_index : window_first_bin;
  assign new_from_zero = starts ? cur_at_zero : window_from_zero;

  // FINISH SEQUENCE
  // Step 1 decides bin 0 of the deferred window, step 2 writes it and step 3 commits it, after the commit of
  // bin 1023 has been written. Steps 1 to 16 also scale the noise sum, and the readout starts at step 17.
  logic [4:0] finish_step;
  logic       readout_start;

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      finish_step <= '0;
    end else if (cur_valid && cur_at_last) begin
      finish_step <= 5'd1;
    end else if (finish_step != 5'd0) begin
      finish_step <= (finish_step == 5'd17) ? 5'd0 : finish_step + 5'd1;
    end
  end

  assign readout_start = (finish_step == 5'd17);

  // DEFERRED WINDOW
  // The main zone of v = 0 starts at bin 0, so every job defers exactly this window.
  logic [31:0] deferred_peak;
  logic [9:0]  deferred_bin;
  logic [4:0]  deferred_v;
  logic [2:0]  deferred_kind;

  logic        zero_take;
  logic        zero_taken;   // decision of step 1, written at step 2

  // Bins 1 and up of a window are never all shadowed, so the deferred window always holds a peak.
  assign zero_take = !(sum_final > sum_zero) && sum_zero >= deferred_peak;

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      zero_taken <= 1'b0;
    end else begin
      zero_taken <= (finish_step == 5'd1) && zero_take;
    end
  end

  // COMMIT REQUEST
  logic        commit_valid;
  logic [4:0]  commit_v;
  logic [2:0]  commit_kind;
  logic [31:0] commit_peak;
  logic [9:0]  commit_bin;
  logic [9:0]  commit_first_bin;
  logic [4:0]  commit_v_next;

  always_comb begin
    commit_v_next = commit_v;
    if (cur_zone && cur_last && !new_from_zero) begin
      commit_v_next = cur_v;
    end
    if (finish_step == 5'd3) begin
      commit_v_next = deferred_v;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      window_found <= 1'b0;
      window_peak <= '0;
      window_bin <= '0;
      window_first_bin <= '0;
      window_from_zero <= 1'b0;
      deferred_peak <= '0;
      deferred_bin <= '0;
      deferred_v <= '0;
      deferred_kind <= '0;
      commit_valid <= 1'b0;
      commit_v <= '0;
      commit_kind <= '0;
      commit_peak <= '0;
      commit_bin <= '0;
      commit_first_bin <= '0;
    end else begin
      commit_valid <= 1'b0;
      commit_v <= commit_v_next;

      if (cur_zone) begin
        window_found <= new_found;
        window_peak <= new_peak;
        window_bin <= new_bin;
        window_first_bin <= new_first_bin;
        window_from_zero <= new_from_zero;
        if (cur_last && new_from_zero) begin
          deferred_peak <= new_peak;
          deferred_bin <= new_bin;
          deferred_v <= cur_v;
          deferred_kind <= cur_kind;
        end
        if (cur_last && !new_from_zero) begin
          commit_valid <= 1'b1;
          commit_kind <= cur_kind;
          commit_peak <= new_peak;
          commit_bin <= new_bin;
          commit_first_bin <= new_first_bin;
        end
      end

      if (zero_taken) begin
        deferred_peak <= sum_zero;
        deferred_bin <= 10'd0;
      end

      if (finish_step == 5'd3) begin
        commit_valid <= 1'b1;
        commit_kind <= deferred_kind;
        commit_peak <= deferred_peak;
        commit_bin <= deferred_bin;
        commit_first_bin <= 10'd0;
      end
    end
  end

  // LEAKAGE SOURCES
  // Commits arrive in settle order, so the two largest window peaks of the job are final after the commit of
  // finish step 3. Equal peaks keep the earlier source. The source's preamble is not kept, because no window
  // of a preamble can be stronger than that preamble's own strongest window.
  logic [31:0] first_peak;
  logic [9:0]  first_bin;
  logic [31:0] second_peak;
  logic [9:0]  second_bin;
  logic        source_pending;
  logic        above_first_high;
  logic        equal_first_high;
  logic        above_first_low;
  logic        above_second_high;
  logic        equal_second_high;
  logic        above_second_low;
  logic        above_first;
  logic        above_second;

  // The compares with the commit are registered and the sources update a cycle later, from commit_peak and
  // commit_bin, which hold until the next commit. Commits are at least three cycles apart (windows span 18 bins
  // or more, and the commit of finish step 3 follows the one of bin 1023 by three), so none meets a pending update.
  always_ff @(posedge clk) begin
    if (rst || clear) begin
      source_pending <= 1'b0;
      above_first_high <= 1'b0;
      equal_first_high <= 1'b0;
      above_first_low <= 1'b0;
      above_second_high <= 1'b0;
      equal_second_high <= 1'b0;
      above_second_low <= 1'b0;
    end else begin
      source_pending <= commit_valid;
      above_first_high <= commit_peak[31:16] > first_peak[31:16];
      equal_first_high <= commit_peak[31:16] == first_peak[31:16];
      above_first_low <= commit_peak[15:0] > first_peak[15:0];
      above_second_high <= commit_peak[31:16] > second_peak[31:16];
      equal_second_high <= commit_peak[31:16] == second_peak[31:16];
      above_second_low <= commit_peak[15:0] > second_peak[15:0];
    end
  end

  assign above_first = above_first_high || (equal_first_high && above_first_low);
  assign above_second = above_second_high || (equal_second_high && above_second_low);

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      first_peak <= '0;
      first_bin <= '0;
      second_peak <= '0;
      second_bin <= '0;
    end else if (source_pending) begin
      if (above_first) begin
        first_peak <= commit_peak;
        first_bin <= commit_bin;
        second_peak <= first_peak;
        second_bin <= first_bin;
      end else if (above_second) begin
        second_peak <= commit_peak;
        second_bin <= commit_bin;
      end
    end
  end

  // The registers start from any state, so the check waits for the first reset.
  logic checking;

  initial checking = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      checking <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (checking && !rst && !clear && source_pending) begin
      assert (!commit_valid) else $error("commit during a pending source update");
    end
  end

  // NOISE
  logic [41:0] noise_sum;
  logic [10:0] noise_count;

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      noise_sum <= '0;
      noise_count <= '0;
    end else if (cur_valid && !cur_zone) begin
      noise_sum <= noise_sum + 42'(cur_sum);
      noise_count <= noise_count + 11'd1;
    end
  end

  // PREAMBLE STORE
  logic        readout_active;
  logic [4:0]  readout_v;
  logic [4:0]  read_index_next;   // entry read by the store's main port in the next cycle
  logic [34:0] read_energy;
  logic [31:0] read_peak;
  logic [9:0]  read_delay;
  logic [2:0]  read_kind;
  logic [9:0]  read_bin;
  logic        mask_active;
  logic [4:0]  mask_v;
  logic [4:0]  bin_read_index;

  logic        update_valid;
  logic [4:0]  update_v;
  logic [2:0]  update_kind;
  logic [31:0] update_peak;
  logic [9:0]  update_offset;
  logic [9:0]  update_bin;
  logic [34:0] update_energy;
  logic [31:0] update_best;
  logic [9:0]  update_best_delay;
  logic [2:0]  update_best_kind;
  logic [9:0]  update_best_bin;
  logic        update_better;

  logic        write_valid;
  logic [4:0]  write_v;
  logic [34:0] write_energy;
  logic [31:0] write_peak;
  logic [9:0]  write_delay;
  logic [2:0]  write_kind;
  logic [9:0]  write_bin;

  assign bin_read_index = mask_active ? mask_v : commit_v;
  assign update_better = (update_peak > update_best) || (update_peak == update_best && update_kind < update_best_kind);

  prach_det_preamble_store u_store (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .clear        (clear),
    .write_enable (write_valid),
    .write_index  (write_v),
    .write_energy (write_energy),
    .write_peak   (write_peak),
    .write_delay  (write_delay),
    .write_kind   (write_kind),
    .write_bin    (write_bin),
    .read_index_next (read_index_next),
    .read_bin_index (bin_read_index),
    .read_energy  (read_energy),
    .read_peak    (read_peak),
    .read_delay   (read_delay),
    .read_kind    (read_kind),
    .read_bin     (read_bin)
  );

  // READ FOR UPDATE
  always_ff @(posedge clk) begin
    if (rst || clear) begin
      update_valid <= 1'b0;
      update_v <= '0;
      update_kind <= '0;
      update_peak <= '0;
      update_offset <= '0;
      update_bin <= '0;
      update_energy <= '0;
      update_best <= '0;
      update_best_delay <= '0;
      update_best_kind <= '0;
      update_best_bin <= '0;
    end else begin
      update_valid <= commit_valid;
      update_v <= commit_v;
      update_kind <= commit_kind;
      update_peak <= commit_peak;
      update_offset <= commit_bin - commit_first_bin;
      update_bin <= commit_bin;
      update_energy <= read_energy;
      update_best <= read_peak;
      update_best_delay <= read_delay;
      update_best_kind <= read_kind;
      update_best_bin <= read_bin;
    end
  end

  // NEW PREAMBLE RESULT
  always_ff @(posedge clk) begin
    if (rst || clear) begin
      write_valid <= 1'b0;
      write_v <= '0;
      write_energy <= '0;
      write_peak <= '0;
      write_delay <= '0;
      write_kind <= '0;
      write_bin <= '0;
    end else begin
      write_valid <= update_valid;
      write_v <= update_v;
      write_energy <= update_energy + 35'(update_peak);
      write_peak <= update_better ? update_peak : update_best;
      write_delay <= update_better ? update_offset : update_best_delay;
      write_kind <= update_better ? update_kind : update_best_kind;
      write_bin <= update_better ? update_bin : update_best_bin;
    end
  end

  // READOUT
  logic [4:0] readout_limit;
  logic       readout_active_next;
  logic [4:0] readout_v_next;

  assign readout_limit = 5'(count - 7'd1);

  always_comb begin
    readout_active_next = readout_active;
    readout_v_next = readout_v;
    if (readout_start) begin
      readout_active_next = (count != 7'd0);
      readout_v_next = '0;
    end else if (readout_active) begin
      readout_active_next = (readout_v != readout_limit);
      readout_v_next = readout_v + 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      readout_active <= 1'b0;
      readout_v <= '0;
    end else begin
      readout_active <= readout_active_next;
      readout_v <= readout_v_next;
    end
  end

  // The store decodes its read index a cycle ahead.
  assign read_index_next = readout_active_next ? readout_v_next : commit_v_next;

  // THRESHOLD TIMES NOISE SUM
  // The product is the same for every preamble of the job, so it is built by shift and add after the last bin,
  // one threshold bit a cycle from the top.
  logic [57:0] scaled_noise;
  logic [3:0]  scale_bit;

  assign scale_bit = 4'(5'd16 - 5'(finish_step));

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      scaled_noise <= '0;
    end else if (finish_step >= 5'd1 && finish_step <= 5'd16) begin
      scaled_noise <= {scaled_noise[56:0], 1'b0} + (threshold[scale_bit] ? 58'(noise_sum) : 58'd0);
    end
  end

  // ENERGY TIMES NOISE COUNT
  // Each partial product takes its own copy of the noise count. A single copy fed all five products
  // through a chain of buffers and was the longest path of the search. Each 7-bit chunk of the energy
  // takes the count in radix 8, from its odd multiples, which are registered beside it.
  logic [10:0] count_factor [5];   // noise count, settled before the readout
  logic [13:0] count_times3;
  logic [13:0] count_times5;
  logic [13:0] count_times7;

  always_ff @(posedge clk) begin
    for (int chunk = 0; chunk < 5; chunk++) begin
      if (rst) begin
        count_factor[chunk] <= '0;
      end else begin
        count_factor[chunk] <= noise_count;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      count_times3 <= '0;
      count_times5 <= '0;
      count_times7 <= '0;
    end else begin
      count_times3 <= 14'({noise_count, 1'b0}) + 14'(noise_count);
      count_times5 <= 14'({noise_count, 2'b0}) + 14'(noise_count);
      count_times7 <= 14'({noise_count, 3'b0}) - 14'(noise_count);
    end
  end

  // One radix-8 digit of the energy times the count.
  function automatic logic [13:0] count_multiple(input logic [2:0] digit, input logic [10:0] factor,
                                                 input logic [13:0] times3, input logic [13:0] times5,
                                                 input logic [13:0] times7);
    case (digit)
      3'd0:    count_multiple = 14'd0;
      3'd1:    count_multiple = 14'(factor);
      3'd2:    count_multiple = 14'({factor, 1'b0});
      3'd3:    count_multiple = times3;
      3'd4:    count_multiple = 14'({factor, 2'b0});
      3'd5:    count_multiple = times5;
      3'd6:    count_multiple = {times3[12:0], 1'b0};
      default: count_multiple = times7;
    endcase
  endfunction

  logic        fetch_valid;
  logic [4:0]  fetch_v;
  logic [34:0] fetch_energy;
  logic [9:0]  fetch_delay;
  logic [2:0]  fetch_kind;
  logic [31:0] fetch_peak;

  logic        partial_valid;
  logic [4:0]  partial_v;
  logic [18:0] partial_energy;  // report field, E >> 12 saturated to 19 bits
  logic [9:0]  partial_delay;
  logic [2:0]  partial_kind;
  logic [17:0] partial [5];   // seven energy bits times the noise count

  logic        product_valid;
  logic [4:0]  product_v;
  logic [18:0] product_energy;
  logic [9:0]  product_delay;
  logic [2:0]  product_kind;
  logic        product_exceeds;   // 16 E Nc > T Ns

  // The five products and the complement of T Ns are added in one sum, whose carry out is the compare.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [58:0] noise_margin;   // only the carry out is read
  /* verilator lint_on UNUSEDSIGNAL */

  assign noise_margin = 59'({partial[0], 4'd0}) + 59'({partial[1], 11'd0}) + 59'({partial[2], 18'd0})
                        + 59'({partial[3], 25'd0}) + 59'({partial[4], 32'd0}) + {1'b0, ~scaled_noise};

  always_ff @(posedge clk) begin
    if (rst) begin
      fetch_valid <= 1'b0;
      fetch_v <= '0;
      fetch_energy <= '0;
      fetch_delay <= '0;
      fetch_kind <= '0;
      fetch_peak <= '0;
      partial_valid <= 1'b0;
      partial_v <= '0;
      partial_energy <= '0;
      partial_delay <= '0;
      partial_kind <= '0;
      partial <= '{default: '0};
      product_valid <= 1'b0;
      product_v <= '0;
      product_energy <= '0;
      product_delay <= '0;
      product_kind <= '0;
      product_exceeds <= 1'b0;
    end else begin
      fetch_valid <= readout_active;
      fetch_v <= readout_v;
      fetch_energy <= read_energy;
      fetch_delay <= read_delay;
      fetch_kind <= read_kind;
      fetch_peak <= read_peak;

      partial_valid <= fetch_valid;
      partial_v <= fetch_v;
      partial_energy <= (fetch_energy[34:31] != 4'd0) ? 19'h7FFFF : fetch_energy[30:12];
      partial_delay <= fetch_delay;
      partial_kind <= fetch_kind;
      for (int chunk = 0; chunk < 5; chunk++) begin
        partial[chunk] <= 18'(count_multiple(fetch_energy[7*chunk+:3], count_factor[chunk], count_times3, count_times5, count_times7))
                          + 18'({count_multiple(fetch_energy[7*chunk+3+:3], count_factor[chunk], count_times3, count_times5, count_times7), 3'd0})
                          + (fetch_energy[7*chunk+6] ? 18'({count_factor[chunk], 6'd0}) : 18'd0);
      end

      product_valid <= partial_valid;
      product_v <= partial_v;
      product_energy <= partial_energy;
      product_delay <= partial_delay;
      product_kind <= partial_kind;
      product_exceeds <= noise_margin[58];
    end
  end

  // NOISE ALLOWANCE
  // Two noise means, with the noise count rounded down to a power of two so that a shift replaces the divide.
  // Both inputs are final from finish step 2, and the allowance from step 4, long before the readout.
  logic [3:0]  count_log;
  logic [33:0] noise_allowance;

  always_ff @(posedge clk) begin
    if (rst) begin
      count_log <= '0;
      noise_allowance <= '0;
    end else begin
      count_log <= '0;
      for (int bit_index = 1; bit_index < 11; bit_index++) begin
        if (count_factor[0][bit_index]) begin
          count_log <= 4'(bit_index);
        end
      end
      noise_allowance <= 34'({noise_sum, 1'b0} >> count_log);
    end
  end

  // LEAKAGE MASK
  // The strict test (P - A) << k < M holds exactly when P < A + (M >> k) + 1 for a nonzero remainder
  // M mod 2^k, and P < A + (M >> k) otherwise. The limit on the right needs only the peak bin, which is read
  // six cycles ahead of the readout, so offset, shift, quotient, the low half of the sum in two bytes and the
  // high half take a stage each, and the peak meets the limit in two compares. The sources and the store are
  // final from finish step 7.
  logic [9:0]  mask_bin;
  logic        first_covers;
  logic        second_covers;
  logic        masked;

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      mask_active <= 1'b0;
      mask_v <= '0;
    end else if (finish_step == 5'd11) begin
      mask_active <= 1'b1;
      mask_v <= '0;
    end else if (mask_active && mask_v != 5'(MAX_SHIFTS - 1)) begin
      mask_v <= mask_v + 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      mask_bin <= '0;
    end else begin
      mask_bin <= read_bin;
    end
  end

  prach_leak_limit u_first_limit (
    .clk             (clk),
    .rst             (rst),
    .mask_bin        (mask_bin),
    .source_bin      (first_bin),
    .source_peak     (first_peak),
    .noise_allowance (noise_allowance),
    .fetch_peak      (fetch_peak),
    .covers          (first_covers)
  );

  prach_leak_limit u_second_limit (
    .clk             (clk),
    .rst             (rst),
    .mask_bin        (mask_bin),
    .source_bin      (second_bin),
    .source_peak     (second_peak),
    .noise_allowance (noise_allowance),
    .fetch_peak      (fetch_peak),
    .covers          (second_covers)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      masked <= 1'b0;
    end else begin
      masked <= first_covers || second_covers;
    end
  end

  // COMPARE AND REPORT
  logic [5:0] report_index;

  assign report_index = first + 6'(product_v);

  always_ff @(posedge clk) begin
    if (rst) begin
      report_push <= 1'b0;
      report_data <= '0;
    end else begin
      report_push <= product_valid && !masked && product_exceeds;
      report_data <= {occasion, report_index, product_delay, product_kind, product_energy};
    end
  end

endmodule
