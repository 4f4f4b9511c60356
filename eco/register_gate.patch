--- a/rtl/zcmp_axil_slave.sv
+++ b/rtl/zcmp_axil_slave.sv
@@ -34,6 +34,7 @@
   logic wready_next;
   logic arready_next;
   logic gate_enable;
+  logic register_enable;
 
   // HANDSHAKES
   assign address_taken = s_axil_awvalid & s_axil_awready;
@@ -70,15 +71,19 @@
   end
 
   // REGISTER CLOCK GATE
-  // Open for every edge that can carry a handshake, and for the edge after a commit,
-  // where the register file drops its counter clear level.
+  // Open only for an edge that carries a handshake, a commit or a logic reset, and for the
+  // edge after a commit, where the register file drops its counter clear level. A valid is
+  // not known an edge ahead, so unlike the other gates this enable is not registered, and the
+  // port budget leaves it half of the s_axil_aclk period.
   always_ff @(posedge s_axil_aclk) begin
-    gate_enable <= reset_logic | awready_next | wready_next | arready_next | write_commit;
+    gate_enable <= write_commit;
   end
 
+  assign register_enable = reset_logic | address_taken | data_taken | read_taken | write_commit | gate_enable;
+
   zcmp_clock_gate u_register_gate (
     .clk         (s_axil_aclk),
-    .enable      (gate_enable),
+    .enable      (register_enable),
     .test_enable (scan_en),
     .gated_clk   (register_clk)
   );
