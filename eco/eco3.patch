--- a/rtl/dxu.sv
+++ b/rtl/dxu.sv
@@ -465,6 +465,7 @@
   logic        access_ack;
   logic [31:0] access_rdata;
   logic        cfg_ack_q;
+  logic [31:0] cfg_rdata_q;
 
   dxu_cfg_port u_cfg_port (
     .cfg_clk      (cfg_clk),
@@ -474,7 +475,7 @@
     .cfg_addr     (cfg_addr),
     .cfg_wdata    (cfg_wdata),
     .cfg_ack      (cfg_ack_q),
-    .cfg_rdata    (cfg_rdata),
+    .cfg_rdata    (cfg_rdata_q),
     .access_req   (access_req),
     .access_we    (access_we),
     .access_addr  (access_addr),
@@ -551,7 +552,7 @@
     .bist_fail_r       (bist_fail_r)
   );
 
-  // PORT HANDSHAKES UNDER RESET
+  // PORT OUTPUTS UNDER RESET
   // The synchronized resets assert asynchronously, so these outputs fall
   // as soon as a reset pin asserts, ahead of the next clock edge.
   assign iss_ready = iss_ready_q & {2{core_rst_n}};
@@ -559,6 +560,7 @@
   assign cmp_valid = cmp_valid_q & core_rst_n;
   assign stq_valid = stq_valid_q & core_rst_n;
   assign cfg_ack   = cfg_ack_q & cfg_side_rst_n;
+  assign cfg_rdata = cfg_rdata_q & {32{cfg_side_rst_n}};
 
   // Scan chains are stitched after synthesis
   assign scan_out = '0;
--- a/tb/dxu_tb.sv
+++ b/tb/dxu_tb.sv
@@ -1116,13 +1116,13 @@
   endtask
 
   // REGISTER PORT
+  // Read data is judged in a register-port reset as well, because a read
+  // held when cfg_rst_n asserts must be cleared.
   always @(posedge cfg_clk) begin
-    if (judge && !cfg_in_reset) begin
-      if (!cfg_ack && cfg_rdata !== 32'h0)
-        fail($sformatf("cfg_rdata %h while cfg_ack is low", cfg_rdata));
-      if (cfg_ack && !cfg_ack_seen && !cfg_req_seen)
-        fail("cfg_ack rose without a request");
-    end
+    if (judge && cfg_ack !== 1'b1 && cfg_rdata !== 32'h0)
+      fail($sformatf("cfg_rdata %h while cfg_ack is %b", cfg_rdata, cfg_ack));
+    if (judge && !cfg_in_reset && cfg_ack && !cfg_ack_seen && !cfg_req_seen)
+      fail("cfg_ack rose without a request");
     if (judge && cfg_in_reset && cfg_ack !== 1'b0)
       fail("cfg_ack high during register-port reset");
     cfg_ack_seen = cfg_ack;
@@ -4279,6 +4279,90 @@
     wait_idle();
   endtask
 
+  // READ DATA ACROSS A REGISTER-PORT RESET
+  // A read of EXC_MASK is acknowledged and held with cfg_req high when
+  // cfg_rst_n asserts 3 ns after a cfg_clk edge. Every cfg_clk edge from the
+  // acknowledge until the port is idle again is checked here, against the
+  // value read as well as for 0.
+  bit          rdata_watch;
+  logic [31:0] rdata_value;
+  int          rdata_low_edges;
+
+  initial
+    rdata_watch = 1'b0;
+
+  always @(posedge cfg_clk)
+    if (rdata_watch) begin
+      if (cfg_ack !== 1'b1 && cfg_rdata !== 32'h0)
+        fail($sformatf("cfg_rdata %h while cfg_ack is %b across a register-port reset", cfg_rdata, cfg_ack));
+      if (cfg_ack === 1'b1 && cfg_rdata !== rdata_value)
+        fail($sformatf("cfg_rdata %h while cfg_ack is high across a register-port reset, expected %h",
+                       cfg_rdata, rdata_value));
+      if (cfg_ack !== 1'b1)
+        rdata_low_edges++;
+    end
+
+  task automatic rdata_reset_case(real low_ns, string what);
+    int waited;
+
+    // read acknowledged and held
+    while (cfg_busy)
+      @(negedge cfg_clk);
+    cfg_busy = 1'b1;
+    @(negedge cfg_clk);
+    cfg_we = 1'b0;
+    cfg_addr = REG_EXC_MASK;
+    cfg_req = 1'b1;
+    waited = 0;
+    do begin
+      @(posedge cfg_clk);
+      waited++;
+      if (waited > 400)
+        fail($sformatf("%s: no cfg_ack for the read before the reset", what));
+    end while (cfg_ack !== 1'b1);
+    rdata_low_edges = 0;
+    rdata_watch = 1'b1;
+    repeat (2) @(posedge cfg_clk);
+
+    // reset between two edges
+    #3.0;
+    cfg_rst_n = 1'b0;
+    cfg_in_reset = 1'b1;
+    #0.001;
+    if (cfg_ack !== 1'b0 || cfg_rdata !== 32'h0)
+      fail($sformatf("%s: cfg_ack %b cfg_rdata %h just after cfg_rst_n asserted, expected both 0",
+                     what, cfg_ack, cfg_rdata));
+    #(low_ns - 0.001);
+    cfg_rst_n = 1'b1;
+    cfg_in_reset = 1'b0;
+
+    // the held request is the first after the release
+    waited = 0;
+    do begin
+      @(posedge cfg_clk);
+      waited++;
+      if (waited > 400)
+        fail($sformatf("%s: no cfg_ack for the read held through the reset", what));
+    end while (cfg_ack !== 1'b1);
+    $display("%s: held read served %0d cfg_clk edges after the release", what, waited);
+    @(negedge cfg_clk);
+    cfg_req = 1'b0;
+    do @(posedge cfg_clk); while (cfg_ack !== 1'b0);
+    repeat (2) @(posedge cfg_clk);
+    rdata_watch = 1'b0;
+    cfg_busy = 1'b0;
+    $display("%s: cfg_rdata checked at %0d cfg_clk edges with cfg_ack low", what, rdata_low_edges);
+
+    expect_register(REG_EXC_MASK, 32'hFFFFFFFF, rdata_value, {what, ": next read of EXC_MASK"});
+  endtask
+
+  task automatic test_rdata_reset();
+    set_mask(4'h9);
+    rdata_value = 32'h9;
+    rdata_reset_case(3.0, "read held across a 3 ns register-port reset");
+    rdata_reset_case(50.0, "read held across a five-period register-port reset");
+  endtask
+
   // ISSUE EDGES
   // Directed cases placed on exact edges through the not_before times of the
   // instructions and fills they book. E is the issue edge of the instruction
@@ -4768,7 +4852,7 @@
                               "issue_edges", "fill_edges", "release_edges", "dual_issue", "full_lane",
                               "reset_issue", "clear_meets_event", "mbist_ignored", "mbist_edges",
                               "mbist_resets", "counter_resets", "start_meets_reset",
-                              "start_meets_port_reset"};
+                              "start_meets_port_reset", "rdata_reset"};
 
   initial begin
     int start;
@@ -4851,5 +4935,6 @@
   initial begin wait (run_test == 23);            test_counter_resets(); test_over = 1'b1; end
   initial begin wait (run_test == 24);            test_start_meets_reset(); test_over = 1'b1; end
   initial begin wait (run_test == 25);            test_start_meets_port_reset(); test_over = 1'b1; end
+  initial begin wait (run_test == 26);            test_rdata_reset(); test_over = 1'b1; end
 
 endmodule
