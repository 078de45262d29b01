diff --git a/rtl/cgra_pkg.sv b/rtl/cgra_pkg.sv
index 1ff729b..e56434f 100644
--- a/rtl/cgra_pkg.sv
+++ b/rtl/cgra_pkg.sv
@@ -102,6 +102,6 @@ package cgra_pkg;
   // ring controller
   localparam int EXTERNAL_FRAME_BYTES = 5;
   localparam int INTERNAL_FRAME_BYTES = 4;
-  localparam logic [3:0] IDENTITY_REVISION = 4'd1;
+  localparam logic [3:0] IDENTITY_REVISION = 4'd2;
 
 endpackage
diff --git a/tb/cgra_cluster_tb.sv b/tb/cgra_cluster_tb.sv
index bff59b3..1d4bc78 100644
--- a/tb/cgra_cluster_tb.sv
+++ b/tb/cgra_cluster_tb.sv
@@ -673,7 +673,7 @@ module cgra_cluster_tb;
   task automatic check_identity();
     byte_t data;
     ring_read(0, IDENTITY_ADDRESS, data);
-    if (data !== byte_t'((PE_COUNT << 4) | 1)) begin
+    if (data !== byte_t'((PE_COUNT << 4) | 2)) begin
       fail($sformatf("identity reads %02h for PE_COUNT %0d", data, PE_COUNT));
     end
   endtask
diff --git a/tb/cgra_model_pkg.sv b/tb/cgra_model_pkg.sv
index 714dec6..dbd1ed1 100644
--- a/tb/cgra_model_pkg.sv
+++ b/tb/cgra_model_pkg.sv
@@ -340,7 +340,7 @@ package cgra_model_pkg;
           CONTROL_ADDRESS: data = {7'b0, run};
           STATUS_ADDRESS: data = status_register();
           STREAM_ADDRESS: data = stream_register;
-          IDENTITY_ADDRESS: data = byte_t'((PE_COUNT << 4) | 1);
+          IDENTITY_ADDRESS: data = byte_t'((PE_COUNT << 4) | 2);
           LEVEL_BASE_ADDRESS: data = byte_t'(ingress_fifo[0].size());
           LEVEL_BASE_ADDRESS + 1: data = byte_t'(ingress_fifo[1].size());
           LEVEL_BASE_ADDRESS + 2: data = byte_t'(egress_level(0));
