diff --git a/rtl/revision_cells.sv b/rtl/revision_cells.sv
new file mode 100644
index 0000000..30d57a0
--- /dev/null
+++ b/rtl/revision_cells.sv
@@ -0,0 +1,49 @@
+module revision_cells import cgra_pkg::*; (
+  output logic [3:0] revision
+);
+
+  logic [3:0] high;
+  logic [3:0] low;
+
+  // one kept tie pair a bit
+  // A metal-only change sets any revision by moving a bit's load to the other cell of its pair, so every cell
+  // stays in the netlist and the unused output of each pair is left open.
+  TIEHIx1_ASAP7_75t_R u_bit_0_high (
+    .H(high[0])
+  );
+
+  TIELOx1_ASAP7_75t_R u_bit_0_low (
+    .L(low[0])
+  );
+
+  TIEHIx1_ASAP7_75t_R u_bit_1_high (
+    .H(high[1])
+  );
+
+  TIELOx1_ASAP7_75t_R u_bit_1_low (
+    .L(low[1])
+  );
+
+  TIEHIx1_ASAP7_75t_R u_bit_2_high (
+    .H(high[2])
+  );
+
+  TIELOx1_ASAP7_75t_R u_bit_2_low (
+    .L(low[2])
+  );
+
+  TIEHIx1_ASAP7_75t_R u_bit_3_high (
+    .H(high[3])
+  );
+
+  TIELOx1_ASAP7_75t_R u_bit_3_low (
+    .L(low[3])
+  );
+
+  // revision bits
+  assign revision[0] = IDENTITY_REVISION[0] ? high[0] : low[0];
+  assign revision[1] = IDENTITY_REVISION[1] ? high[1] : low[1];
+  assign revision[2] = IDENTITY_REVISION[2] ? high[2] : low[2];
+  assign revision[3] = IDENTITY_REVISION[3] ? high[3] : low[3];
+
+endmodule
diff --git a/rtl/ring_core.sv b/rtl/ring_core.sv
index 1778e3d..8d70c5a 100644
--- a/rtl/ring_core.sv
+++ b/rtl/ring_core.sv
@@ -69,6 +69,7 @@ module ring_core import cgra_pkg::*; (
   logic cfg_in_data_valid;
   logic [RING_WIDTH-1:0] register_data;
   logic [6:0] status_bits;
+  logic [3:0] revision;
 
   // The request synchronizer has no reset, so a request still high from before a core reset reads high at once
   // and is not taken as a new rising edge; the ring side drops it during the reset.
@@ -150,6 +151,11 @@ module ring_core import cgra_pkg::*; (
     end
   end
 
+  // revision from kept tie cells
+  revision_cells u_revision_cells (
+    .revision(revision)
+  );
+
   // node 0 registers
   assign status_bits = {
     fifo_level[3] == '0,
@@ -170,7 +176,7 @@ module ring_core import cgra_pkg::*; (
     end else if (address == STREAM_ADDRESS) begin
       register_data = {4'b0, stream_enable};
     end else if (address == IDENTITY_ADDRESS) begin
-      register_data = {4'(PE_COUNT), IDENTITY_REVISION};
+      register_data = {4'(PE_COUNT), revision};
     end else if (address[RING_WIDTH-1:2] == LEVEL_BASE_ADDRESS[RING_WIDTH-1:2]) begin
       register_data = {3'b0, fifo_level[address[1:0]]};
     end
