diff --git a/rtl/prach_det_preamble_store.sv b/rtl/prach_det_preamble_store.sv
index fac0e23..9ed4cbe 100644
--- a/rtl/prach_det_preamble_store.sv
+++ b/rtl/prach_det_preamble_store.sv
@@ -12,11 +12,14 @@ module prach_det_preamble_store
   input  logic [31:0] write_peak,
   input  logic [9:0]  write_delay,
   input  logic [2:0]  write_kind,
+  input  logic [9:0]  write_bin,
   input  logic [4:0]  read_index,
+  input  logic [4:0]  read_bin_index,
   output logic [34:0] read_energy,
   output logic [31:0] read_peak,
   output logic [9:0]  read_delay,
-  output logic [2:0]  read_kind
+  output logic [2:0]  read_kind,
+  output logic [9:0]  read_bin
 );
 
   localparam logic [2:0] NO_KIND = 3'd7;
@@ -27,18 +30,21 @@ module prach_det_preamble_store
   logic [31:0] data_peak;
   logic [9:0]  data_delay;
   logic [2:0]  data_kind;
+  logic [9:0]  data_bin;
 
   assign initialize = rst | clear;
   assign data_energy = initialize ? 35'd0 : write_energy;
   assign data_peak = initialize ? 32'd0 : write_peak;
   assign data_delay = initialize ? 10'd0 : write_delay;
   assign data_kind = initialize ? NO_KIND : write_kind;
+  assign data_bin = initialize ? 10'd0 : write_bin;
 
   // ENTRIES
   logic [34:0] energy [MAX_SHIFTS];
   logic [31:0] peak [MAX_SHIFTS];
   logic [9:0]  delay [MAX_SHIFTS];
   logic [2:0]  kind [MAX_SHIFTS];
+  logic [9:0]  peak_bin [MAX_SHIFTS];
 
   for (genvar entry = 0; entry < MAX_SHIFTS; entry++) begin : g_entry
     logic entry_enable;
@@ -57,26 +63,31 @@ module prach_det_preamble_store
     logic [31:0] entry_peak;
     logic [9:0]  entry_delay;
     logic [2:0]  entry_kind;
+    logic [9:0]  entry_bin;
 
     always_ff @(posedge entry_clk) begin
       entry_energy <= data_energy;
       entry_peak <= data_peak;
       entry_delay <= data_delay;
       entry_kind <= data_kind;
+      entry_bin <= data_bin;
     end
 
     assign energy[entry] = entry_energy;
     assign peak[entry] = entry_peak;
     assign delay[entry] = entry_delay;
     assign kind[entry] = entry_kind;
+    assign peak_bin[entry] = entry_bin;
   end
 
   // READ PORT
+  // The peak bin has its own index, so that the leakage mask can read it ahead of the readout.
   always_comb begin
     read_energy = '0;
     read_peak = '0;
     read_delay = '0;
     read_kind = NO_KIND;
+    read_bin = '0;
     for (int entry = 0; entry < MAX_SHIFTS; entry++) begin
       if (read_index == 5'(entry)) begin
         read_energy = energy[entry];
@@ -84,6 +95,9 @@ module prach_det_preamble_store
         read_delay = delay[entry];
         read_kind = kind[entry];
       end
+      if (read_bin_index == 5'(entry)) begin
+        read_bin = peak_bin[entry];
+      end
     end
   end
 
diff --git a/rtl/prach_leak_limit.sv b/rtl/prach_leak_limit.sv
new file mode 100644
index 0000000..822ed3f
--- /dev/null
+++ b/rtl/prach_leak_limit.sv
@@ -0,0 +1,103 @@
+// Leakage limit of one mask source and the compare of a window peak with it.
+module prach_leak_limit (
+  input  logic        clk,
+  input  logic        rst,
+  input  logic [9:0]  mask_bin,
+  input  logic [9:0]  source_bin,
+  input  logic [31:0] source_peak,
+  input  logic [33:0] noise_allowance,
+  input  logic [31:0] fetch_peak,
+  output logic        covers
+);
+
+  localparam int         MASK_STEPS = 17;
+
+  // Leakage mask steps: from distance MASK_FROM in bins on, the shift is MASK_SHIFT.
+  localparam logic [9:0] MASK_FROM [MASK_STEPS] = '{10'd1, 10'd2, 10'd3, 10'd4, 10'd7, 10'd8, 10'd12, 10'd18, 10'd24,
+                                                   10'd30, 10'd46, 10'd68, 10'd90, 10'd134, 10'd195, 10'd306, 10'd511};
+  localparam logic [4:0] MASK_SHIFT [MASK_STEPS] = '{5'd0, 5'd3, 5'd4, 5'd5, 5'd6, 5'd7, 5'd8, 5'd9, 5'd10, 5'd11,
+                                                    5'd12, 5'd13, 5'd14, 5'd15, 5'd16, 5'd17, 5'd18};
+
+  logic [9:0]  source_offset;      // peak bin less source bin, mod 1024
+  logic [4:0]  leak_shift;
+  logic [31:0] leak_quotient;
+  logic        leak_inexact;       // nonzero remainder of the source peak below the shift
+  logic [8:0]  leak_byte_sum;      // lowest byte of the limit and its carry
+  logic [23:0] leak_upper_quotient;
+  logic [16:0] leak_low_sum;
+  logic [15:0] leak_high_quotient;
+  logic [18:0] leak_high_sum;
+  logic [31:0] leak_limit;
+  logic        leak_limit_over;    // limit at or above 2^32
+
+  logic        stronger_high;
+  logic        stronger_equal;
+  logic        stronger_low;
+  logic        within_high;
+  logic        within_equal;
+  logic        within_low;
+
+  assign leak_high_sum = 19'(noise_allowance[33:16]) + 19'(leak_high_quotient) + 19'(leak_low_sum[16]);
+
+  // Offset, shift, quotient and limit
+  // The low half of the sum takes two stages, a byte and then the next byte with its carry, because the mask's
+  // cells lie far apart in the routed top.
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      source_offset <= '0;
+      leak_shift <= '0;
+      leak_quotient <= '0;
+      leak_inexact <= 1'b0;
+      leak_byte_sum <= '0;
+      leak_upper_quotient <= '0;
+      leak_low_sum <= '0;
+      leak_high_quotient <= '0;
+      leak_limit <= '0;
+      leak_limit_over <= 1'b0;
+    end else begin
+      source_offset <= mask_bin - source_bin;
+
+      // The circular distance is at least MASK_FROM when the offset lies from MASK_FROM to 1024 - MASK_FROM.
+      leak_shift <= '0;
+      for (int step = 0; step < MASK_STEPS; step++) begin
+        if (source_offset >= MASK_FROM[step] && source_offset <= 10'(11'd1024 - 11'(MASK_FROM[step]))) begin
+          leak_shift <= MASK_SHIFT[step];
+        end
+      end
+
+      leak_quotient <= source_peak >> leak_shift;
+      leak_inexact <= (source_peak & ~(32'hFFFF_FFFF << leak_shift)) != 32'd0;
+
+      leak_byte_sum <= 9'(noise_allowance[7:0]) + 9'(leak_quotient[7:0]) + 9'(leak_inexact);
+      leak_upper_quotient <= leak_quotient[31:8];
+
+      leak_low_sum <= {9'(noise_allowance[15:8]) + 9'(leak_upper_quotient[7:0]) + 9'(leak_byte_sum[8]), leak_byte_sum[7:0]};
+      leak_high_quotient <= leak_upper_quotient[23:8];
+
+      leak_limit <= {leak_high_sum[15:0], leak_low_sum[15:0]};
+      leak_limit_over <= leak_high_sum[18:16] != 3'd0;
+    end
+  end
+
+  // Peak against source and limit, in halves
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      stronger_high <= 1'b0;
+      stronger_equal <= 1'b0;
+      stronger_low <= 1'b0;
+      within_high <= 1'b0;
+      within_equal <= 1'b0;
+      within_low <= 1'b0;
+    end else begin
+      stronger_high <= source_peak[31:16] > fetch_peak[31:16];
+      stronger_equal <= source_peak[31:16] == fetch_peak[31:16];
+      stronger_low <= source_peak[15:0] > fetch_peak[15:0];
+      within_high <= leak_limit_over || fetch_peak[31:16] < leak_limit[31:16];
+      within_equal <= !leak_limit_over && fetch_peak[31:16] == leak_limit[31:16];
+      within_low <= fetch_peak[15:0] < leak_limit[15:0];
+    end
+  end
+
+  assign covers = (stronger_high || (stronger_equal && stronger_low)) && (within_high || (within_equal && within_low));
+
+endmodule
diff --git a/rtl/prach_search.sv b/rtl/prach_search.sv
index 947a7cb..535ae91 100644
--- a/rtl/prach_search.sv
+++ b/rtl/prach_search.sv
@@ -235,6 +235,75 @@ module prach_search
     end
   end
 
+  // LEAKAGE SOURCES
+  // Commits arrive in settle order, so the two largest window peaks of the job are final after the commit of
+  // finish step 3. Equal peaks keep the earlier source. The source's preamble is not kept, because no window
+  // of a preamble can be stronger than that preamble's own strongest window.
+  logic [31:0] first_peak;
+  logic [9:0]  first_bin;
+  logic [31:0] second_peak;
+  logic [9:0]  second_bin;
+  logic        source_pending;
+  logic        above_first_high;
+  logic        equal_first_high;
+  logic        above_first_low;
+  logic        above_second_high;
+  logic        equal_second_high;
+  logic        above_second_low;
+  logic        above_first;
+  logic        above_second;
+
+  // The compares with the commit are registered and the sources update a cycle later, from commit_peak and
+  // commit_bin, which hold until the next commit. Commits are at least three cycles apart (windows span 18 bins
+  // or more, and the commit of finish step 3 follows the one of bin 1023 by three), so none meets a pending update.
+  always_ff @(posedge clk) begin
+    if (rst || clear) begin
+      source_pending <= 1'b0;
+      above_first_high <= 1'b0;
+      equal_first_high <= 1'b0;
+      above_first_low <= 1'b0;
+      above_second_high <= 1'b0;
+      equal_second_high <= 1'b0;
+      above_second_low <= 1'b0;
+    end else begin
+      source_pending <= commit_valid;
+      above_first_high <= commit_peak[31:16] > first_peak[31:16];
+      equal_first_high <= commit_peak[31:16] == first_peak[31:16];
+      above_first_low <= commit_peak[15:0] > first_peak[15:0];
+      above_second_high <= commit_peak[31:16] > second_peak[31:16];
+      equal_second_high <= commit_peak[31:16] == second_peak[31:16];
+      above_second_low <= commit_peak[15:0] > second_peak[15:0];
+    end
+  end
+
+  assign above_first = above_first_high || (equal_first_high && above_first_low);
+  assign above_second = above_second_high || (equal_second_high && above_second_low);
+
+  always_ff @(posedge clk) begin
+    if (rst || clear) begin
+      first_peak <= '0;
+      first_bin <= '0;
+      second_peak <= '0;
+      second_bin <= '0;
+    end else if (source_pending) begin
+      if (above_first) begin
+        first_peak <= commit_peak;
+        first_bin <= commit_bin;
+        second_peak <= first_peak;
+        second_bin <= first_bin;
+      end else if (above_second) begin
+        second_peak <= commit_peak;
+        second_bin <= commit_bin;
+      end
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (!rst && !clear && source_pending) begin
+      assert (!commit_valid) else $error("commit during a pending source update");
+    end
+  end
+
   // NOISE
   logic [41:0] noise_sum;
   logic [10:0] noise_count;
@@ -257,16 +326,22 @@ module prach_search
   logic [31:0] read_peak;
   logic [9:0]  read_delay;
   logic [2:0]  read_kind;
+  logic [9:0]  read_bin;
+  logic        mask_active;
+  logic [4:0]  mask_v;
+  logic [4:0]  bin_read_index;
 
   logic        update_valid;
   logic [4:0]  update_v;
   logic [2:0]  update_kind;
   logic [31:0] update_peak;
   logic [9:0]  update_offset;
+  logic [9:0]  update_bin;
   logic [34:0] update_energy;
   logic [31:0] update_best;
   logic [9:0]  update_best_delay;
   logic [2:0]  update_best_kind;
+  logic [9:0]  update_best_bin;
   logic        update_better;
 
   logic        write_valid;
@@ -275,8 +350,10 @@ module prach_search
   logic [31:0] write_peak;
   logic [9:0]  write_delay;
   logic [2:0]  write_kind;
+  logic [9:0]  write_bin;
 
   assign read_index = readout_active ? readout_v : commit_v;
+  assign bin_read_index = mask_active ? mask_v : commit_v;
   assign update_better = (update_peak > update_best) || (update_peak == update_best && update_kind < update_best_kind);
 
   prach_det_preamble_store u_store (
@@ -290,11 +367,14 @@ module prach_search
     .write_peak   (write_peak),
     .write_delay  (write_delay),
     .write_kind   (write_kind),
+    .write_bin    (write_bin),
     .read_index   (read_index),
+    .read_bin_index (bin_read_index),
     .read_energy  (read_energy),
     .read_peak    (read_peak),
     .read_delay   (read_delay),
-    .read_kind    (read_kind)
+    .read_kind    (read_kind),
+    .read_bin     (read_bin)
   );
 
   // READ FOR UPDATE
@@ -305,20 +385,24 @@ module prach_search
       update_kind <= '0;
       update_peak <= '0;
       update_offset <= '0;
+      update_bin <= '0;
       update_energy <= '0;
       update_best <= '0;
       update_best_delay <= '0;
       update_best_kind <= '0;
+      update_best_bin <= '0;
     end else begin
       update_valid <= commit_valid;
       update_v <= commit_v;
       update_kind <= commit_kind;
       update_peak <= commit_peak;
       update_offset <= commit_bin - commit_first_bin;
+      update_bin <= commit_bin;
       update_energy <= read_energy;
       update_best <= read_peak;
       update_best_delay <= read_delay;
       update_best_kind <= read_kind;
+      update_best_bin <= read_bin;
     end
   end
 
@@ -331,6 +415,7 @@ module prach_search
       write_peak <= '0;
       write_delay <= '0;
       write_kind <= '0;
+      write_bin <= '0;
     end else begin
       write_valid <= update_valid;
       write_v <= update_v;
@@ -338,6 +423,7 @@ module prach_search
       write_peak <= update_better ? update_peak : update_best;
       write_delay <= update_better ? update_offset : update_best_delay;
       write_kind <= update_better ? update_kind : update_best_kind;
+      write_bin <= update_better ? update_bin : update_best_bin;
     end
   end
 
@@ -391,6 +477,7 @@ module prach_search
   logic [34:0] fetch_energy;
   logic [9:0]  fetch_delay;
   logic [2:0]  fetch_kind;
+  logic [31:0] fetch_peak;
 
   logic        partial_valid;
   logic [4:0]  partial_v;
@@ -413,6 +500,7 @@ module prach_search
       fetch_energy <= '0;
       fetch_delay <= '0;
       fetch_kind <= '0;
+      fetch_peak <= '0;
       partial_valid <= 1'b0;
       partial_v <= '0;
       partial_energy <= '0;
@@ -431,6 +519,7 @@ module prach_search
       fetch_energy <= read_energy;
       fetch_delay <= read_delay;
       fetch_kind <= read_kind;
+      fetch_peak <= read_peak;
 
       partial_valid <= fetch_valid;
       partial_v <= fetch_v;
@@ -450,6 +539,88 @@ module prach_search
     end
   end
 
+  // NOISE ALLOWANCE
+  // Two noise means, with the noise count rounded down to a power of two so that a shift replaces the divide.
+  // Both inputs are final from finish step 2, and the allowance from step 4, long before the readout.
+  logic [3:0]  count_log;
+  logic [33:0] noise_allowance;
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      count_log <= '0;
+      noise_allowance <= '0;
+    end else begin
+      count_log <= '0;
+      for (int bit_index = 1; bit_index < 11; bit_index++) begin
+        if (count_factor[bit_index]) begin
+          count_log <= 4'(bit_index);
+        end
+      end
+      noise_allowance <= 34'({noise_sum, 1'b0} >> count_log);
+    end
+  end
+
+  // LEAKAGE MASK
+  // The strict test (P - A) << k < M holds exactly when P < A + (M >> k) + 1 for a nonzero remainder
+  // M mod 2^k, and P < A + (M >> k) otherwise. The limit on the right needs only the peak bin, which is read
+  // six cycles ahead of the readout, so offset, shift, quotient, the low half of the sum in two bytes and the
+  // high half take a stage each, and the peak meets the limit in two compares. The sources and the store are
+  // final from finish step 7.
+  logic [9:0]  mask_bin;
+  logic        first_covers;
+  logic        second_covers;
+  logic        masked;
+
+  always_ff @(posedge clk) begin
+    if (rst || clear) begin
+      mask_active <= 1'b0;
+      mask_v <= '0;
+    end else if (finish_step == 5'd11) begin
+      mask_active <= 1'b1;
+      mask_v <= '0;
+    end else if (mask_active && mask_v != 5'(MAX_SHIFTS - 1)) begin
+      mask_v <= mask_v + 5'd1;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      mask_bin <= '0;
+    end else begin
+      mask_bin <= read_bin;
+    end
+  end
+
+  prach_leak_limit u_first_limit (
+    .clk             (clk),
+    .rst             (rst),
+    .mask_bin        (mask_bin),
+    .source_bin      (first_bin),
+    .source_peak     (first_peak),
+    .noise_allowance (noise_allowance),
+    .fetch_peak      (fetch_peak),
+    .covers          (first_covers)
+  );
+
+  prach_leak_limit u_second_limit (
+    .clk             (clk),
+    .rst             (rst),
+    .mask_bin        (mask_bin),
+    .source_bin      (second_bin),
+    .source_peak     (second_peak),
+    .noise_allowance (noise_allowance),
+    .fetch_peak      (fetch_peak),
+    .covers          (second_covers)
+  );
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      masked <= 1'b0;
+    end else begin
+      masked <= first_covers || second_covers;
+    end
+  end
+
   // COMPARE AND REPORT
   logic [5:0] report_index;
 
@@ -460,7 +631,7 @@ module prach_search
       report_push <= 1'b0;
       report_data <= '0;
     end else begin
-      report_push <= product_valid && ({8'd0, product, 4'd0} > scaled_noise);
+      report_push <= product_valid && !masked && ({8'd0, product, 4'd0} > scaled_noise);
       report_data <= {occasion, report_index, product_delay, product_kind, product_energy};
     end
   end
