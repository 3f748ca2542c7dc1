diff --git a/rtl/acq_report.sv b/rtl/acq_report.sv
index 08115cd..a24ccee 100644
--- a/rtl/acq_report.sv
+++ b/rtl/acq_report.sv
@@ -13,6 +13,7 @@ module acq_report (
   input  logic [8:0] peak_lag,
   input  logic [8:0] second_lag,
   input  logic [31:0] peak_value,
+  input  logic clipped,
   input  logic plane_valid,
   input  logic [31:0] plane_data,
   input  logic [8:0] plane_lag,
@@ -31,7 +32,7 @@ module acq_report (
 
   logic [61:0] peak_record;
 
-  assign peak_record = {dwell_sequence, block_index, peak_lag, second_lag, 1'b0, peak_value};
+  assign peak_record = {dwell_sequence, block_index, peak_lag, second_lag, clipped, peak_value};
 
   logic update_valid;
   logic update_before_final;
diff --git a/rtl/acq_results.sv b/rtl/acq_results.sv
index fc0e5e8..14ad949 100644
--- a/rtl/acq_results.sv
+++ b/rtl/acq_results.sv
@@ -146,6 +146,7 @@ module acq_results
   logic sum_valid;
   logic [31:0] sum;
   logic [8:0] sum_lag;
+  logic sum_clipped;
 
   acq_surface u_surface (
     .clk(clk_core),
@@ -164,10 +165,25 @@ module acq_results
     .sum_valid(sum_valid),
     .sum(sum),
     .sum_lag(sum_lag),
+    .sum_clipped(sum_clipped),
     .saturated_clear(saturated_clear),
     .saturated(saturated)
   );
 
+  // Clip flag of the dwell, sent as CLIPPED. It rises after the write cycle of a clipped sum, a cycle before
+  // the peak registers take that sum, so the record that the sum gives carries its own clip.
+  logic dwell_clipped;
+
+  always_ff @(posedge clk_core or negedge rst_core_n) begin
+    if (!rst_core_n) begin
+      dwell_clipped <= 1'b0;
+    end else if (sum_valid && sum_clipped) begin
+      dwell_clipped <= 1'b1;
+    end else if (readout_start && first_block) begin
+      dwell_clipped <= 1'b0;
+    end
+  end
+
   // peaks
   logic peak_update;
   logic [31:0] block_peak_value;
@@ -252,6 +268,7 @@ module acq_results
     .peak_lag(block_peak_lag),
     .second_lag(block_second_lag),
     .peak_value(block_peak_value),
+    .clipped(dwell_clipped),
     .plane_valid(plane_head_valid),
     .plane_data(plane_head_data),
     .plane_lag(plane_head_lag),
diff --git a/rtl/acq_surface.sv b/rtl/acq_surface.sv
index 292c0ce..9190dea 100644
--- a/rtl/acq_surface.sv
+++ b/rtl/acq_surface.sv
@@ -19,6 +19,7 @@ module acq_surface (
   output logic sum_valid,
   output logic [31:0] sum,
   output logic [8:0] sum_lag,
+  output logic sum_clipped,
   input  logic saturated_clear,
   output logic saturated
 );
@@ -127,7 +128,6 @@ module acq_surface (
   logic [31:0] previous;
   logic [34:0] combined;
   logic clipped;
-  logic sum_clipped;
 
   assign previous = first_block ? 32'd0 : read_data;
   assign combined = 35'(total_held) + 35'(previous);
