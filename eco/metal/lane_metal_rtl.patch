diff -ruN a/rtl/gce_lane.sv b/rtl/gce_lane.sv
--- a/rtl/gce_lane.sv
+++ b/rtl/gce_lane.sv
@@ -234,11 +234,23 @@
       count_bin[j] <= (sum[j][30:23] == 8'hff) ? '1 : first_bin[j];
   end
 
+  // Saturating sums: finite, but above the largest finite BF16 once rounded, that is
+  // bits [30:15] = 0xFEFF. They are read where they enter the chunk buffer, at stage 5.
+  // Bit 23 is left out: the only other sums that match have exponent 255, are
+  // non-finite and raise the same flag a cycle later at stage 6.
+  logic saturating_seen;
+
+  assign saturating_seen = stage_valid[5] &&
+      ((sum[0][30:24] == 7'h7f && sum[0][22:15] == 8'hff) ||
+       (sum[1][30:24] == 7'h7f && sum[1][22:15] == 8'hff));
+
   // Histogram
   gce_lane_histogram u_histogram (
     .clk             (clk),
     .reset           (reset_q),
     .scan_en         (scan_en),
+    .saturate_valid  (saturating_seen),
+    .saturate_bank   (stage_chunk[5][0]),
     .count_valid     (stage_valid[6]),
     .count_bank      (stage_chunk[6][0]),
     .count_last      (stage_beat[6] == 6'(BEATS_PER_CHUNK - 1)),
diff -ruN a/rtl/gce_lane_histogram.sv b/rtl/gce_lane_histogram.sv
--- a/rtl/gce_lane_histogram.sv
+++ b/rtl/gce_lane_histogram.sv
@@ -11,6 +11,10 @@
   input  logic                          reset,
   input  logic                          scan_en,
 
+  // A saturating sum at stage 5, a cycle ahead of its count, and the bank it counts into
+  input  logic                          saturate_valid,
+  input  logic                          saturate_bank,
+
   input  logic                          count_valid,
   input  logic                          count_bank,
   input  logic                          count_last,
@@ -110,17 +114,29 @@
   always_ff @(posedge clk)
     histogram_bins <= slice_counts;
 
-  // Non-finite flag of each bank, read out with the chunk's counts
+  // Flag of each bank, read out with the chunk's counts: a non-finite sum (counted as all
+  // ones) or a saturating one (seen a cycle ahead of its count) sets it, and the last slice
+  // of the bank's readout clears it
   logic [1:0] nonfinite;
   logic       nonfinite_seen;
+  logic [1:0] flag_set;
+  logic [1:0] flag_clear;
 
   assign nonfinite_seen = bin_0 == '1 || bin_1 == '1;
 
+  always_comb begin
+    for (int bank = 0; bank < 2; bank++) begin
+      flag_clear[bank] = reading && read_bank == 1'(bank) && read_slice == '0;
+      flag_set[bank] = (count_valid && count_bank == 1'(bank) && nonfinite_seen) ||
+                       (saturate_valid && saturate_bank == 1'(bank));
+    end
+  end
+
   always_ff @(posedge clk) begin
     for (int bank = 0; bank < 2; bank++) begin
-      if (reset || (reading && read_bank == 1'(bank) && read_slice == '0))
+      if (reset || flag_clear[bank])
         nonfinite[bank] <= 1'b0;
-      else if (count_valid && count_bank == 1'(bank) && nonfinite_seen)
+      else if (flag_set[bank])
         nonfinite[bank] <= 1'b1;
     end
   end
@@ -144,6 +160,11 @@
       checking <= 1'b1;
   end
 
+  // A set and a clear of one bank's flag never meet: the readout ends long before the
+  // bank's next chunk reaches stage 5, so the early set needs no order against the clear
+  flag_apart: assert property (@(posedge clk) disable iff (reset || reset_delayed || !checking)
+    (flag_set & flag_clear) == 2'b00);
+
   // A bank is read out long before the chunk after next counts into it
   bank_apart: assert property (@(posedge clk) disable iff (reset || reset_delayed || !checking)
     !(count_valid && reading && count_bank == read_bank));
