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
 
diff --git a/rtl/prach_search.sv b/rtl/prach_search.sv
index 947a7cb..f15e1dd 100644
--- a/rtl/prach_search.sv
+++ b/rtl/prach_search.sv
@@ -23,6 +23,13 @@ module prach_search
 );
 
   localparam logic [9:0] LAST_BIN = 10'd1023;
+  localparam int         MASK_STEPS = 17;
+
+  // Leakage mask steps: from distance MASK_FROM in bins on, the shift is MASK_SHIFT.
+  localparam logic [9:0] MASK_FROM [MASK_STEPS] = '{10'd1, 10'd2, 10'd3, 10'd4, 10'd7, 10'd8, 10'd12, 10'd18, 10'd24,
+                                                   10'd30, 10'd46, 10'd68, 10'd90, 10'd134, 10'd195, 10'd306, 10'd511};
+  localparam logic [4:0] MASK_SHIFT [MASK_STEPS] = '{5'd0, 5'd3, 5'd4, 5'd5, 5'd6, 5'd7, 5'd8, 5'd9, 5'd10, 5'd11,
+                                                    5'd12, 5'd13, 5'd14, 5'd15, 5'd16, 5'd17, 5'd18};
 
   // INPUT REGISTERS
   logic        in_valid;
@@ -235,6 +242,66 @@ module prach_search
     end
   end
 
+  // LEAKAGE SOURCES
+  // Commits arrive in settle order, so the two largest window peaks of the job are final after the commit of
+  // finish step 3. Equal peaks keep the earlier source. The source's preamble is not kept, because no window
+  // of a preamble can be stronger than that preamble's own strongest window.
+  logic [31:0] source_peak [2];
+  logic [9:0]  source_bin [2];
+  logic        source_pending;
+  logic        source_above_high [2];
+  logic        source_equal_high [2];
+  logic        source_above_low [2];
+  logic        source_above [2];
+
+  // The compares with the commit are registered and the sources update a cycle later, from commit_peak and
+  // commit_bin, which hold until the next commit. Commits are at least three cycles apart (windows span 18 bins
+  // or more, and the commit of finish step 3 follows the one of bin 1023 by three), so none meets a pending update.
+  always_ff @(posedge clk) begin
+    if (rst || clear) begin
+      source_pending <= 1'b0;
+      source_above_high <= '{default: 1'b0};
+      source_equal_high <= '{default: 1'b0};
+      source_above_low <= '{default: 1'b0};
+    end else begin
+      source_pending <= commit_valid;
+      for (int source = 0; source < 2; source++) begin
+        source_above_high[source] <= commit_peak[31:16] > source_peak[source][31:16];
+        source_equal_high[source] <= commit_peak[31:16] == source_peak[source][31:16];
+        source_above_low[source] <= commit_peak[15:0] > source_peak[source][15:0];
+      end
+    end
+  end
+
+  always_comb begin
+    for (int source = 0; source < 2; source++) begin
+      source_above[source] = source_above_high[source] || (source_equal_high[source] && source_above_low[source]);
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (rst || clear) begin
+      source_peak <= '{default: '0};
+      source_bin <= '{default: '0};
+    end else if (source_pending) begin
+      if (source_above[0]) begin
+        source_peak[0] <= commit_peak;
+        source_bin[0] <= commit_bin;
+        source_peak[1] <= source_peak[0];
+        source_bin[1] <= source_bin[0];
+      end else if (source_above[1]) begin
+        source_peak[1] <= commit_peak;
+        source_bin[1] <= commit_bin;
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
@@ -257,16 +324,22 @@ module prach_search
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
@@ -275,8 +348,10 @@ module prach_search
   logic [31:0] write_peak;
   logic [9:0]  write_delay;
   logic [2:0]  write_kind;
+  logic [9:0]  write_bin;
 
   assign read_index = readout_active ? readout_v : commit_v;
+  assign bin_read_index = mask_active ? mask_v : commit_v;
   assign update_better = (update_peak > update_best) || (update_peak == update_best && update_kind < update_best_kind);
 
   prach_det_preamble_store u_store (
@@ -290,11 +365,14 @@ module prach_search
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
@@ -305,20 +383,24 @@ module prach_search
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
 
@@ -331,6 +413,7 @@ module prach_search
       write_peak <= '0;
       write_delay <= '0;
       write_kind <= '0;
+      write_bin <= '0;
     end else begin
       write_valid <= update_valid;
       write_v <= update_v;
@@ -338,6 +421,7 @@ module prach_search
       write_peak <= update_better ? update_peak : update_best;
       write_delay <= update_better ? update_offset : update_best_delay;
       write_kind <= update_better ? update_kind : update_best_kind;
+      write_bin <= update_better ? update_bin : update_best_bin;
     end
   end
 
@@ -391,6 +475,7 @@ module prach_search
   logic [34:0] fetch_energy;
   logic [9:0]  fetch_delay;
   logic [2:0]  fetch_kind;
+  logic [31:0] fetch_peak;
 
   logic        partial_valid;
   logic [4:0]  partial_v;
@@ -413,6 +498,7 @@ module prach_search
       fetch_energy <= '0;
       fetch_delay <= '0;
       fetch_kind <= '0;
+      fetch_peak <= '0;
       partial_valid <= 1'b0;
       partial_v <= '0;
       partial_energy <= '0;
@@ -431,6 +517,7 @@ module prach_search
       fetch_energy <= read_energy;
       fetch_delay <= read_delay;
       fetch_kind <= read_kind;
+      fetch_peak <= read_peak;
 
       partial_valid <= fetch_valid;
       partial_v <= fetch_v;
@@ -450,6 +537,134 @@ module prach_search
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
+  // five cycles ahead of the readout, so offset, shift, quotient and the two halves of the sum take a stage
+  // each and the peak meets the limit in two compares. The sources and the store are final from finish step 7.
+  logic [9:0]  mask_bin;
+
+  logic [9:0]  source_offset [2];    // peak bin less source bin, mod 1024
+  logic [4:0]  leak_shift [2];
+  logic [31:0] leak_quotient [2];
+  logic        leak_inexact [2];     // nonzero remainder of the source peak below the shift
+  logic [16:0] leak_low_sum [2];
+  logic [15:0] leak_high_quotient [2];
+  logic [18:0] leak_high_sum [2];
+  logic [31:0] leak_limit [2];
+  logic        leak_limit_over [2];  // limit at or above 2^32
+
+  logic        stronger_high [2];
+  logic        stronger_equal [2];
+  logic        stronger_low [2];
+  logic        within_high [2];
+  logic        within_equal [2];
+  logic        within_low [2];
+  logic        masked;
+
+  always_ff @(posedge clk) begin
+    if (rst || clear) begin
+      mask_active <= 1'b0;
+      mask_v <= '0;
+    end else if (finish_step == 5'd12) begin
+      mask_active <= 1'b1;
+      mask_v <= '0;
+    end else if (mask_active && mask_v != 5'(MAX_SHIFTS - 1)) begin
+      mask_v <= mask_v + 5'd1;
+    end
+  end
+
+  always_comb begin
+    for (int source = 0; source < 2; source++) begin
+      leak_high_sum[source] = 19'(noise_allowance[33:16]) + 19'(leak_high_quotient[source]) + 19'(leak_low_sum[source][16]);
+    end
+  end
+
+  // Bin, offset, shift, quotient and limit
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      mask_bin <= '0;
+      source_offset <= '{default: '0};
+      leak_shift <= '{default: '0};
+      leak_quotient <= '{default: '0};
+      leak_inexact <= '{default: 1'b0};
+      leak_low_sum <= '{default: '0};
+      leak_high_quotient <= '{default: '0};
+      leak_limit <= '{default: '0};
+      leak_limit_over <= '{default: 1'b0};
+    end else begin
+      mask_bin <= read_bin;
+      for (int source = 0; source < 2; source++) begin
+        source_offset[source] <= mask_bin - source_bin[source];
+
+        // The circular distance is at least MASK_FROM when the offset lies from MASK_FROM to 1024 - MASK_FROM.
+        leak_shift[source] <= '0;
+        for (int step = 0; step < MASK_STEPS; step++) begin
+          if (source_offset[source] >= MASK_FROM[step] && source_offset[source] <= 10'(11'd1024 - 11'(MASK_FROM[step]))) begin
+            leak_shift[source] <= MASK_SHIFT[step];
+          end
+        end
+
+        leak_quotient[source] <= source_peak[source] >> leak_shift[source];
+        leak_inexact[source] <= (source_peak[source] & ~(32'hFFFF_FFFF << leak_shift[source])) != 32'd0;
+
+        leak_low_sum[source] <= 17'(noise_allowance[15:0]) + 17'(leak_quotient[source][15:0]) + 17'(leak_inexact[source]);
+        leak_high_quotient[source] <= leak_quotient[source][31:16];
+
+        leak_limit[source] <= {leak_high_sum[source][15:0], leak_low_sum[source][15:0]};
+        leak_limit_over[source] <= leak_high_sum[source][18:16] != 3'd0;
+      end
+    end
+  end
+
+  // Peak against sources and limits, in halves
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      stronger_high <= '{default: 1'b0};
+      stronger_equal <= '{default: 1'b0};
+      stronger_low <= '{default: 1'b0};
+      within_high <= '{default: 1'b0};
+      within_equal <= '{default: 1'b0};
+      within_low <= '{default: 1'b0};
+      masked <= 1'b0;
+    end else begin
+      for (int source = 0; source < 2; source++) begin
+        stronger_high[source] <= source_peak[source][31:16] > fetch_peak[31:16];
+        stronger_equal[source] <= source_peak[source][31:16] == fetch_peak[31:16];
+        stronger_low[source] <= source_peak[source][15:0] > fetch_peak[15:0];
+        within_high[source] <= leak_limit_over[source] || fetch_peak[31:16] < leak_limit[source][31:16];
+        within_equal[source] <= !leak_limit_over[source] && fetch_peak[31:16] == leak_limit[source][31:16];
+        within_low[source] <= fetch_peak[15:0] < leak_limit[source][15:0];
+      end
+
+      masked <= ((stronger_high[0] || (stronger_equal[0] && stronger_low[0]))
+                 && (within_high[0] || (within_equal[0] && within_low[0])))
+             || ((stronger_high[1] || (stronger_equal[1] && stronger_low[1]))
+                 && (within_high[1] || (within_equal[1] && within_low[1])));
+    end
+  end
+
   // COMPARE AND REPORT
   logic [5:0] report_index;
 
@@ -460,7 +675,7 @@ module prach_search
       report_push <= 1'b0;
       report_data <= '0;
     end else begin
-      report_push <= product_valid && ({8'd0, product, 4'd0} > scaled_noise);
+      report_push <= product_valid && !masked && ({8'd0, product, 4'd0} > scaled_noise);
       report_data <= {occasion, report_index, product_delay, product_kind, product_energy};
     end
   end
