diff -ruN a/rtl/bpu_commit.sv b/rtl/bpu_commit.sv
--- a/rtl/bpu_commit.sv
+++ b/rtl/bpu_commit.sv
@@ -9,6 +9,7 @@
   input  logic                              rst_n,
   input  logic                              training_enable,
   input  logic                              flushing,
+  output logic                              favour_alternate,
 
   // record accepted at the port
   input  logic                              accept,
@@ -244,6 +245,49 @@
     end
   end
 
+  // alternate counter
+  // The provider and the alternate are compared in C2 and the count moves in C3. The compare results are
+  // registered unchanged, so that the new flops read the kept nets and the ECO copies none of the compare logic.
+  logic       weak_provider;
+  logic       weak_provider_c3;
+  logic       provider_right_c3;
+  logic       alternate_right_c3;
+  logic       alternate_better;
+  logic       provider_better;
+  logic [3:0] alternate_count;
+
+  assign weak_provider = indirect & used & ~provider_confidence[1] & ~provider_useful;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      weak_provider_c3 <= 1'b0;
+    end else begin
+      weak_provider_c3 <= weak_provider;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    provider_right_c3 <= provider_right;
+    alternate_right_c3 <= alternate_right;
+  end
+
+  // It moves only when exactly one of the two targets is right, which implies that they differ, so no target
+  // compare is needed.
+  assign alternate_better = weak_provider_c3 & alternate_right_c3 & ~provider_right_c3;
+  assign provider_better = weak_provider_c3 & provider_right_c3 & ~alternate_right_c3;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      alternate_count <= 4'd8;
+    end else if (alternate_better && alternate_count != 4'd15) begin
+      alternate_count <= alternate_count + 4'd1;
+    end else if (provider_better && alternate_count != 4'd0) begin
+      alternate_count <= alternate_count - 4'd1;
+    end
+  end
+
+  assign favour_alternate = alternate_count[3];
+
   // allocation in a longer table
   logic [IND_TABLES-1:0] longer;
   logic [IND_TABLES-1:0] free;
diff -ruN a/rtl/bpu_core.sv b/rtl/bpu_core.sv
--- a/rtl/bpu_core.sv
+++ b/rtl/bpu_core.sv
@@ -376,6 +376,7 @@
   );
 
   // commit
+  logic                          favour_alternate;
   logic                          commit_valid;
   logic                          commit_dropped;
   logic [INDEX_BITS-1:0]         commit_read_index;
@@ -396,6 +397,7 @@
     .rst_n              (rst_n),
     .training_enable    (training_enable),
     .flushing           (flushing),
+    .favour_alternate   (favour_alternate),
     .accept             (commit_accept),
     .record_index       (ex_commit_index),
     .record_pc          (ex_commit_pc),
@@ -516,6 +518,7 @@
     .clk                 (clk),
     .rst_n               (rst_n),
     .ras_enable          (ras_enable),
+    .favour_alternate    (favour_alternate),
     .issue               (issue),
     .issue_pc            (pc),
     .issue_index         (issue_pointer),
diff -ruN a/rtl/bpu_predict.sv b/rtl/bpu_predict.sv
--- a/rtl/bpu_predict.sv
+++ b/rtl/bpu_predict.sv
@@ -10,6 +10,7 @@
   input  logic                              clk,
   input  logic                              rst_n,
   input  logic                              ras_enable,
+  input  logic                              favour_alternate,
 
   // block issued in P0
   input  logic                              issue,
@@ -200,11 +201,10 @@
     end
   end
 
-  // The one select term that the B0 stepping changes is a single cell, so that its ECO moves one pin. Left to
-  // synthesis, the term was duplicated into the logic that reads it.
+  // a weak provider gives way when the counter favours the alternate
   nor3_cell u_use_alternate (
     .a(provider_confidence[1]),
-    .b(provider_confidence[0]),
+    .b(~favour_alternate),
     .c(provider_useful),
     .y(use_alternate)
   );
