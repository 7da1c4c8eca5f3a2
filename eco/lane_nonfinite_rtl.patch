diff -ruN a/rtl/gce_lane.sv b/rtl/gce_lane.sv
--- a/rtl/gce_lane.sv
+++ b/rtl/gce_lane.sv
@@ -229,8 +229,9 @@
       .bin           (first_bin[j])
     );
 
+    // A non-finite sum is never sent, so it is not counted: all ones is no bin
     always_ff @(posedge clk)
-      count_bin[j] <= first_bin[j];
+      count_bin[j] <= (sum[j][30:23] == 8'hff) ? '1 : first_bin[j];
   end
 
   // Histogram
@@ -347,6 +348,7 @@
 
   // Select, round and find the new residual
   logic [1:0]  send;
+  logic [1:0]  finite;
   logic [15:0] entry_value [2];
   logic [31:0] new_residual [2];
 
@@ -375,8 +377,10 @@
       pass_sum_3 <= pass_pair[32*j +: 32];
     end
 
-    assign send[j] = pass_bin_3 >= threshold[pass_stage_chunk[3][0]];
-    assign new_residual[j] = send[j] ? rounding_residual : pass_sum_3;
+    // A non-finite sum is not sent and leaves +0
+    assign finite[j] = pass_sum_3[30:23] != 8'hff;
+    assign send[j] = pass_bin_3 >= threshold[pass_stage_chunk[3][0]] && finite[j];
+    assign new_residual[j] = !finite[j] ? 32'd0 : send[j] ? rounding_residual : pass_sum_3;
   end
 
   // Residual write-back
diff -ruN a/rtl/gce_lane_histogram.sv b/rtl/gce_lane_histogram.sv
--- a/rtl/gce_lane_histogram.sv
+++ b/rtl/gce_lane_histogram.sv
@@ -110,9 +110,23 @@
   always_ff @(posedge clk)
     histogram_bins <= slice_counts;
 
-  // Kept for a later use of the spare bit, so the path through the top is timed
+  // Non-finite flag of each bank, read out with the chunk's counts
+  logic [1:0] nonfinite;
+  logic       nonfinite_seen;
+
+  assign nonfinite_seen = bin_0 == '1 || bin_1 == '1;
+
+  always_ff @(posedge clk) begin
+    for (int bank = 0; bank < 2; bank++) begin
+      if (reset || (reading && read_bank == 1'(bank) && read_slice == '0))
+        nonfinite[bank] <= 1'b0;
+      else if (count_valid && count_bank == 1'(bank) && nonfinite_seen)
+        nonfinite[bank] <= 1'b1;
+    end
+  end
+
   always_ff @(posedge clk)
-    histogram_spare <= 1'b0;
+    histogram_spare <= reading && nonfinite[read_bank];
 
   // Assertion enable
   // The checks start after the first edge that samples the reset high. The
