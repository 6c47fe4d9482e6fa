diff -ruN a/model/dxu_ref_pkg.sv b/model/dxu_ref_pkg.sv
--- a/model/dxu_ref_pkg.sv
+++ b/model/dxu_ref_pkg.sv
@@ -225,6 +225,18 @@
     return count;
   endfunction
 
+  // IGNORED MBIST START
+  // MBIST_CTRL[3] after one core cycle. A start that meets the engine out of
+  // its idle state sets the flag and a start that is taken clears it. Only
+  // rst_n resets it.
+  function automatic bit mbist_ignored_next(bit ignored, bit start, bit busy, bit core_reset);
+    if (core_reset)
+      return 1'b0;
+    if (start)
+      return busy;
+    return ignored;
+  endfunction
+
   // Field of a 32-byte slot image (byte 0 in the top bits), right-aligned
   function automatic logic [127:0] slot_field(logic [255:0] image, int offset, int bytes);
     logic [255:0] shifted;
diff -ruN a/rtl/dxu.sv b/rtl/dxu.sv
--- a/rtl/dxu.sv
+++ b/rtl/dxu.sv
@@ -486,6 +486,7 @@
   logic       mbist_start;
   logic       mbist_pending;
   logic       mbist_running;
+  logic       mbist_busy;
   logic       mbist_done;
   logic [9:0] mbist_fail;
 
@@ -507,6 +508,7 @@
     .mbist_start        (mbist_start),
     .mbist_pending      (mbist_pending),
     .mbist_running      (mbist_running),
+    .mbist_busy         (mbist_busy),
     .mbist_done         (mbist_done),
     .mbist_fail         (mbist_fail)
   );
@@ -527,6 +529,7 @@
     .start             (mbist_start),
     .pending           (mbist_pending),
     .running           (mbist_running),
+    .busy              (mbist_busy),
     .done              (mbist_done),
     .fail              (mbist_fail),
     .queues_empty      (queues_empty),
diff -ruN a/rtl/dxu_mbist.sv b/rtl/dxu_mbist.sv
--- a/rtl/dxu_mbist.sv
+++ b/rtl/dxu_mbist.sv
@@ -8,6 +8,7 @@
   input  logic       start,
   output logic       pending,
   output logic       running,
+  output logic       busy,          // out of IDLE: pending or running
   output logic       done,
   output logic [9:0] fail,          // A0 to A3, B0 to B3, R0, R1
 
@@ -150,6 +151,8 @@
 
   assign pending = state == DRAIN_ISSUE || state == DRAIN_FILL;
   assign running = state == RUN || state == TAIL || state == CLEAR;
+  // The test that decides whether a start is taken
+  assign busy = state != IDLE;
 
   // MARCH C- OPERATIONS
   // Elements: up w0, up (r0,w1), up (r1,w0), down (r0,w1), down (r1,w0),
diff -ruN a/rtl/dxu_regs.sv b/rtl/dxu_regs.sv
--- a/rtl/dxu_regs.sv
+++ b/rtl/dxu_regs.sv
@@ -27,6 +27,7 @@
   output logic        mbist_start,
   input  logic        mbist_pending,
   input  logic        mbist_running,
+  input  logic        mbist_busy,     // the controller is out of IDLE
   input  logic        mbist_done,
   input  logic [9:0]  mbist_fail
 );
@@ -46,6 +47,7 @@
   logic [31:0]       read_value;
   logic [4:0]        error_event;    // indexed by address minus one
   logic [4:0][15:0]  error_count;
+  logic              mbist_ignored;  // a start was ignored
 
   // REQUEST SYNCHRONIZER
   dxu_sync u_req_sync (
@@ -92,7 +94,7 @@
       read_value[15:0] = error_count[address[2:0] - 3'd1];
     end
     if (address == ADDR_MBIST_CTRL) begin
-      read_value[2:0] = {mbist_done, mbist_running, mbist_pending};
+      read_value[3:0] = {mbist_ignored, mbist_done, mbist_running, mbist_pending};
     end
     if (address == ADDR_MBIST_FAIL) begin
       read_value[9:0] = mbist_fail;
@@ -141,4 +143,15 @@
     end
   end
 
+  // IGNORED START
+  // A start that reaches the controller out of IDLE is dropped there; the
+  // flag records it until a start is taken or the core is reset.
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      mbist_ignored <= 1'b0;
+    end else if (mbist_start) begin
+      mbist_ignored <= mbist_busy;
+    end
+  end
+
 endmodule
diff -ruN a/tb/dxu_tb.sv b/tb/dxu_tb.sv
--- a/tb/dxu_tb.sv
+++ b/tb/dxu_tb.sv
@@ -267,6 +267,7 @@
   longint       mbist_issue_fall;      // first edge that sees iss_ready low
   longint       mbist_fill_fall;       // first edge that sees fil_ready low
   longint       mbist_rise;            // first edge that sees both high again
+  bit           expect_ignored;        // MBIST_CTRL[3] as the model keeps it
 
   // register port
   bit           cfg_busy;
@@ -430,6 +431,7 @@
     count_divide = 0;
     count_overflow = 0;
     mbist_watch = 1'b0;
+    expect_ignored = mbist_ignored_next(expect_ignored, 1'b0, 1'b0, 1'b1);
   endfunction
 
   task automatic init_bench();
@@ -3712,6 +3714,571 @@
     expect_register(REG_MBIST_CTRL, 32'h7, 32'h4, "MBIST_CTRL after the faulty run");
   endtask
 
+  // IGNORED MBIST START
+  // MBIST_CTRL[3] is checked against the model's flag, updated at every start
+  // with the engine's state as the bench knows it from the ports.
+  function automatic void note_start(bit busy);
+    expect_ignored = mbist_ignored_next(expect_ignored, 1'b1, busy, 1'b0);
+  endfunction
+
+  task automatic expect_mbist_ctrl(logic [2:0] mask, logic [2:0] status, string what);
+    expect_register(REG_MBIST_CTRL, {29'h1FFFFFFF, mask}, {28'h0, expect_ignored, status}, what);
+  endtask
+
+  // The acknowledge of a write carries 0, also for a write that sets the flag
+  task automatic write_mbist_ctrl(logic [31:0] value, string what);
+    logic [31:0] data;
+    cfg_access(1'b1, REG_MBIST_CTRL, value, data);
+    if (data !== 32'h0)
+      fail($sformatf("%s: the write of MBIST_CTRL returns %h, expected 0", what, data));
+  endtask
+
+  // One AP whose store beat waits with stq_ready low, so that a start stays pending
+  task automatic hold_one_beat();
+    int slot1;
+    int off1;
+    int slot2;
+    int off2;
+    stq_percent = 0;
+    place_operand(0, 128'h0000000000000000000000000000123C, 2, 24, 31, slot1, off1);
+    place_operand(1, 128'h0000000000000000000000000000045C, 2, 24, 31, slot2, off2);
+    issue(0, make_request(OP_AP, 2, slot1, off1, 1'b1, 2, slot2, off2, 1'b1));
+    wait_done(0, last_tag, 200, "AP whose store beat is held");
+    while (stq_valid !== 1'b1)
+      @(negedge clk);
+  endtask
+
+  task automatic test_mbist_ignored();
+    string what;
+    wait_idle();
+
+    // start while pending
+    what = "start while a run is pending";
+    hold_one_beat();
+    mbist_start(what);
+    note_start(1'b0);
+    expect_mbist_ctrl(3'b111, 3'b001, {what, ", before it"});
+    write_mbist_ctrl(32'h1, what);
+    note_start(1'b1);
+    expect_mbist_ctrl(3'b111, 3'b001, what);
+    write_mbist_ctrl(32'hFFFFFFFE, "write of bit 0 clear while pending");
+    expect_mbist_ctrl(3'b111, 3'b001, "write of bit 0 clear while pending");
+    stq_percent = 100;
+    mbist_run_to_end(what, 400);
+    expect_mbist_ctrl(3'b111, 3'b100, {what, ", after the run"});
+    wait_idle();
+
+    // start while running
+    what = "start while a run is running";
+    mbist_start("taken start with the flag set");
+    note_start(1'b0);
+    expect_mbist_ctrl(3'b111, 3'b010, "taken start with the flag set");
+    write_mbist_ctrl(32'h1, what);
+    note_start(1'b1);
+    expect_mbist_ctrl(3'b111, 3'b010, what);
+    write_mbist_ctrl(32'h0, "write of bit 0 clear while running");
+    expect_mbist_ctrl(3'b000, 3'b000, "write of bit 0 clear while running");
+    mbist_run_to_end(what, 400);
+    expect_mbist_ctrl(3'b111, 3'b100, {what, ", after the run"});
+
+    // other accesses
+    cfg_write(REG_EXC_MASK, {28'h0, exc_mask});
+    cfg_write(REG_MBIST_FAIL, 32'hFFFFFFFF);
+    check_counters("flag with other accesses");
+    write_mbist_ctrl(32'hFFFFFFF0, "write of bit 0 clear while idle");
+    expect_mbist_ctrl(3'b111, 3'b100, "flag after other accesses");
+
+    // taken start
+    mbist_start("taken start after an ignored one");
+    note_start(1'b0);
+    expect_mbist_ctrl(3'b111, 3'b010, "taken start after an ignored one");
+    mbist_run_to_end("taken start after an ignored one", 400);
+    expect_mbist_ctrl(3'b111, 3'b100, "run of the taken start");
+    expect_register(REG_MBIST_FAIL, 32'h3FF, 32'h0, "MBIST_FAIL after the runs with ignored starts");
+    wait_idle();
+  endtask
+
+  // STARTS AT THE END OF THE DRAIN AND OF THE RUN
+  // The held beat moves at edge X, the drain ends at edge X + 2, when the
+  // registered idle check is seen, and the run at the edge 388 later. The
+  // engine is out of idle in the cycle that ends at either edge, so a start
+  // there is ignored, and one at the edge after the run is taken.
+  localparam int MBIST_DRAIN_AFTER_BEAT = 2;
+  localparam int MBIST_RUN_EDGES        = 388;   // 384 march cycles, three tail cycles and the clearing cycle
+  localparam int MBIST_READY_AFTER_RUN  = 2;     // to the first edge that sees iss_ready high
+
+  bit     arrival_watch;
+  int     arrival_edges;
+  longint arrival_seen;
+  longint start_ack_cycle;
+
+  always @(posedge cfg_clk)
+    if (arrival_watch && cfg_req && cfg_we && cfg_addr == REG_MBIST_CTRL && cfg_wdata[0]) begin
+      arrival_edges++;
+      if (arrival_edges == 2) begin
+        arrival_seen = cycle + MBIST_START_EDGES;
+        arrival_watch = 1'b0;
+      end
+    end
+
+  function automatic longint cfg_fall_after(longint t);
+    longint fall;
+    fall = cfg_rise_ps + cfg_period_ps / 2;
+    while (fall <= t)
+      fall += cfg_period_ps;
+    return fall;
+  endfunction
+
+  // Edge at which a start reaches the engine, for a request raised at a falling
+  // edge of cfg_clk. Called at a falling edge of clk.
+  function automatic longint start_arrival(longint raise_ps);
+    longint second;
+    second = raise_ps + cfg_period_ps / 2 + cfg_period_ps;
+    return cycle + (second - clk_rise_ps) / clk_period_ps + MBIST_START_EDGES;
+  endfunction
+
+  task automatic watch_arrival();
+    arrival_seen = 0;
+    arrival_edges = 0;
+    arrival_watch = 1'b1;
+  endtask
+
+  // stq_ready is driven at falling edges of clk, so it is let go between the
+  // rising edge before x and the falling edge after it
+  task automatic release_beat_at(longint x);
+    longint beats_before;
+    while (cycle < x - 2)
+      @(negedge clk);
+    if (cycle != x - 2)
+      $fatal(1, "BENCH FAIL the held beat was planned for edge %0d, too late", x);
+    #(period_ns * 0.75);
+    beats_before = beats;
+    stq_percent = 100;
+    @(negedge clk);
+    @(negedge clk);
+    if (beats != beats_before + 1 || cycle != x || stq_valid !== 1'b0)
+      fail($sformatf("held beat planned for edge %0d: %0d beats by edge %0d", x, beats - beats_before, cycle));
+  endtask
+
+  task automatic start_at(longint raise_ps, string what);
+    int waited;
+    while (cfg_busy)
+      @(negedge cfg_clk);
+    cfg_busy = 1'b1;
+    do
+      @(negedge cfg_clk);
+    while (now_ps() < raise_ps);
+    if (now_ps() != raise_ps)
+      $fatal(1, "BENCH FAIL %s: the planned cfg_clk edge was missed", what);
+    watch_arrival();
+    cfg_we = 1'b1;
+    cfg_addr = REG_MBIST_CTRL;
+    cfg_wdata = 32'h1;
+    cfg_req = 1'b1;
+    waited = 0;
+    do begin
+      @(posedge cfg_clk);
+      waited++;
+      if (waited > 400)
+        fail($sformatf("%s: no cfg_ack for the start", what));
+    end while (cfg_ack !== 1'b1);
+    start_ack_cycle = cycle;
+    if (cfg_rdata !== 32'h0)
+      fail($sformatf("%s: the start's acknowledge carries %h, expected 0", what, cfg_rdata));
+    @(negedge cfg_clk);
+    cfg_req = 1'b0;
+    waited = 0;
+    do begin
+      @(posedge cfg_clk);
+      waited++;
+      if (waited > 400)
+        fail($sformatf("%s: cfg_ack stays high after the start", what));
+    end while (cfg_ack !== 1'b0);
+    cfg_busy = 1'b0;
+  endtask
+
+  // place: 0 at the drain's last cycle, 1 at the run's last cycle, 2 in the cycle after it
+  task automatic start_at_boundary(int place, string what);
+    longint first;
+    longint raise_ps;
+    longint arrival;
+    longint drain_end;
+    longint run_end;
+    longint lead;
+    bit busy;
+    string verdict;
+    wait_idle();
+    hold_one_beat();
+    watch_arrival();
+    mbist_start({what, ", first start"});
+    first = arrival_seen;
+    note_start(1'b0);
+    while (fil_ready !== 1'b0)
+      @(negedge clk);
+    wait_cycles(8);
+
+    lead = place == 0 ? 12 : MBIST_RUN_EDGES + 12;
+    raise_ps = cfg_fall_after(now_ps() + lead * clk_period_ps);
+    arrival = start_arrival(raise_ps);
+    drain_end = place == 0 ? arrival : arrival - MBIST_RUN_EDGES - (place - 1);
+    run_end = drain_end + MBIST_RUN_EDGES;
+    fork
+      release_beat_at(drain_end - MBIST_DRAIN_AFTER_BEAT);
+      start_at(raise_ps, what);
+    join
+    if (arrival_seen != arrival)
+      $fatal(1, "BENCH FAIL %s: start planned for edge %0d reached the core at edge %0d", what, arrival, arrival_seen);
+    busy = arrival > first && arrival <= run_end;
+    note_start(busy);
+    verdict = busy ? "ignored" : "taken";
+    $display("%s: first start at edge %0d, drain ends at edge %0d, run at edge %0d, second start at edge %0d (%s)",
+             what, first, drain_end, run_end, arrival, verdict);
+
+    while (mbist_watch)
+      @(negedge clk);
+    if (mbist_end_cycle != run_end + MBIST_READY_AFTER_RUN)
+      fail($sformatf("%s: iss_ready rose at edge %0d, expected %0d", what, mbist_end_cycle,
+                     run_end + MBIST_READY_AFTER_RUN));
+    if (busy) begin
+      if (arrival == drain_end)
+        mbist_run_to_end(what, 400);
+      expect_mbist_ctrl(3'b111, 3'b100, {what, ", after the run"});
+      if (iss_ready !== 2'b11)
+        fail($sformatf("%s: the ignored start stopped the issue lanes", what));
+    end
+    else begin
+      expect_mbist_ctrl(3'b111, 3'b010, {what, ", in the second run"});
+      mbist_run_to_end(what, 400);
+      expect_mbist_ctrl(3'b111, 3'b100, {what, ", after the second run"});
+    end
+    expect_register(REG_MBIST_FAIL, 32'h3FF, 32'h0, {what, ", MBIST_FAIL"});
+  endtask
+
+  task automatic test_mbist_edges();
+    start_at_boundary(0, "start in the cycle in which the drain ends");
+    start_at_boundary(1, "start in the cycle in which the run ends");
+    start_at_boundary(2, "start in the cycle after the run ends");
+    wait_idle();
+  endtask
+
+  // RESETS AND THE FLAG
+  // An access requested while rst_n is asserted is made in the first cycle
+  // after the release that the request synchronizer allows
+  task automatic access_across_core_reset(bit we, logic [5:0] addr, logic [31:0] wdata, string what,
+                                          output logic [31:0] rdata);
+    int waited;
+    cfg_busy = 1'b1;
+    @(negedge cfg_clk);
+    cfg_we = we;
+    cfg_addr = addr;
+    cfg_wdata = wdata;
+    cfg_req = 1'b1;
+    hold_core_reset();
+    if (cfg_ack !== 1'b0)
+      fail($sformatf("%s: cfg_ack rose while the core was in reset", what));
+    release_core_reset();
+    expect_ready_return(what);
+    waited = 0;
+    do begin
+      @(posedge cfg_clk);
+      waited++;
+      if (waited > 400)
+        fail($sformatf("%s: no cfg_ack for the first access", what));
+    end while (cfg_ack !== 1'b1);
+    rdata = cfg_rdata;
+    @(negedge cfg_clk);
+    cfg_req = 1'b0;
+    do @(posedge cfg_clk); while (cfg_ack !== 1'b0);
+    cfg_busy = 1'b0;
+  endtask
+
+  // The first request after the release of cfg_rst_n is raised at the release
+  task automatic access_after_port_reset(bit we, logic [5:0] addr, logic [31:0] wdata, string what,
+                                         output logic [31:0] rdata);
+    int waited;
+    repeat (4) @(posedge cfg_clk);
+    @(negedge cfg_clk);
+    cfg_rst_n = 1'b1;
+    cfg_in_reset = 1'b0;
+    cfg_we = we;
+    cfg_addr = addr;
+    cfg_wdata = wdata;
+    cfg_req = 1'b1;
+    waited = 0;
+    do begin
+      @(posedge cfg_clk);
+      waited++;
+      if (waited > 400)
+        fail($sformatf("%s: no cfg_ack for the first request after the release", what));
+    end while (cfg_ack !== 1'b1);
+    rdata = cfg_rdata;
+    @(negedge cfg_clk);
+    cfg_req = 1'b0;
+    do @(posedge cfg_clk); while (cfg_ack !== 1'b0);
+    cfg_busy = 1'b0;
+  endtask
+
+  task automatic assert_port_reset(string what);
+    #2.0;
+    cfg_rst_n = 1'b0;
+    cfg_in_reset = 1'b1;
+    #0.001;
+    if (cfg_ack !== 1'b0)
+      fail($sformatf("%s: cfg_ack did not fall when cfg_rst_n asserted", what));
+    cfg_req = 1'b0;
+  endtask
+
+  task automatic test_mbist_resets();
+    string what;
+    logic [31:0] data;
+    wait_idle();
+
+    // rst_n alone in mid-run
+    what = "core reset in mid-run with the flag set";
+    mbist_start(what);
+    note_start(1'b0);
+    write_mbist_ctrl(32'h1, what);
+    note_start(1'b1);
+    expect_mbist_ctrl(3'b111, 3'b010, {what, ", before the reset"});
+    @(posedge clk);
+    assert_core_reset(what);
+    access_across_core_reset(1'b0, REG_MBIST_CTRL, 32'h0, what, data);
+    if (data !== {28'h0, expect_ignored, 3'b000})
+      fail($sformatf("%s: MBIST_CTRL reads %h in the first access after the reset, expected %h", what, data,
+                     {28'h0, expect_ignored, 3'b000}));
+    wait_idle();
+
+    // cfg_rst_n alone in mid-run
+    what = "register-port reset with the flag set";
+    mbist_start(what);
+    note_start(1'b0);
+    write_mbist_ctrl(32'h1, what);
+    note_start(1'b1);
+    while (cfg_busy)
+      @(negedge cfg_clk);
+    cfg_busy = 1'b1;
+    @(negedge cfg_clk);
+    assert_port_reset(what);
+    access_after_port_reset(1'b0, REG_MBIST_CTRL, 32'h0, what, data);
+    if (data[31:3] !== {28'h0, expect_ignored})
+      fail($sformatf("%s: MBIST_CTRL reads %h in the first access after the release, expected flag %b",
+                     what, data, expect_ignored));
+    mbist_run_to_end(what, 400);
+    expect_mbist_ctrl(3'b111, 3'b100, {what, ", after the run"});
+    wait_idle();
+  endtask
+
+  // COUNTERS AT THE RESET EDGES
+  // Release 1.1's counter rule at the first access after each reset
+  task automatic test_counter_resets();
+    string what;
+    logic [31:0] data;
+    int count_before;
+    wait_idle();
+
+    // counter cleared in the first cycle after rst_n
+    what = "clearing write of ERR_SPEC in the first cycle after a core reset";
+    for (int i = 0; i < 3; i++)
+      issue(1, make_request(OP_RESERVED, 1, 0, 0, 1'b0, 1, 0, 0, 1'b0));
+    wait_idle();
+    check_counters({what, ", before the reset"});
+    @(posedge clk);
+    assert_core_reset(what);
+    access_across_core_reset(1'b1, REG_ERR_SPEC, 32'hFFFFFFFF, what, data);
+    if (data !== 32'h0)
+      fail($sformatf("%s: the write returns %h, expected 0", what, data));
+    check_counters(what);
+    for (int i = 0; i < 2; i++)
+      issue(1, make_request(OP_RESERVED, 1, 0, 0, 1'b0, 1, 0, 0, 1'b0));
+    wait_idle();
+    check_counters({what, ", counting after it"});
+
+    // clearing write caught by cfg_rst_n, at several points of its handshake
+    for (int k = 1; k <= 5; k++) begin
+      what = $sformatf("clearing write of ERR_SPEC caught by a register-port reset at cfg_clk edge %0d", k);
+      for (int i = 0; i < 2; i++)
+        issue(1, make_request(OP_RESERVED, 1, 0, 0, 1'b0, 1, 0, 0, 1'b0));
+      wait_idle();
+      count_before = count_spec;
+      while (cfg_busy)
+        @(negedge cfg_clk);
+      cfg_busy = 1'b1;
+      @(negedge cfg_clk);
+      cfg_we = 1'b1;
+      cfg_addr = REG_ERR_SPEC;
+      cfg_wdata = $urandom;
+      cfg_req = 1'b1;
+      repeat (k) @(posedge cfg_clk);
+      assert_port_reset(what);
+      access_after_port_reset(1'b0, REG_ERR_SPEC, 32'h0, what, data);
+      if (data !== 32'(count_before) && data !== 32'h0)
+        fail($sformatf("%s: ERR_SPEC reads %0d, expected %0d or 0", what, data, count_before));
+      $display("%s: %s", what, data == 32'h0 ? "write made" : "write lost");
+      count_spec = int'(data);
+      check_counters(what);
+    end
+    expect_register(REG_EXC_MASK, 32'hF, {28'h0, exc_mask}, "EXC_MASK after the register-port resets");
+  endtask
+
+  // START MEETING A CORE RESET
+  // A start reaches the engine in mid-run in the cycle before the edge at
+  // which the core reset is applied, at that edge, or in the cycle after it.
+  // The requester still holds cfg_req then, so the core may make the write
+  // again after the release, and that start finds the engine idle.
+  localparam string RESET_PLACES [3] = '{"in the cycle before", "at", "in the cycle after"};
+
+  // The core reset is applied at edge e, so rst_n asserts a quarter cycle after edge e - 1
+  task automatic core_reset_at(longint e, bit ignored_before, string what, output longint released);
+    while (cycle < e - 2)
+      @(negedge clk);
+    if (cycle != e - 2)
+      $fatal(1, "BENCH FAIL %s: the core reset was planned for edge %0d, too late", what, e);
+    @(posedge clk);
+    if (fil_ready !== 1'b0)
+      fail($sformatf("%s: the run was over before the core reset at edge %0d", what, e));
+    if (ignored_before)
+      note_start(1'b1);
+    assert_core_reset(what);
+    hold_core_reset();
+    release_core_reset();
+    released = cycle + 1;
+    expect_ready_return(what);
+  endtask
+
+  // place: 0 the cycle before the reset edge, 1 the reset edge, 2 the cycle after
+  task automatic start_meets_reset(int place, string what);
+    longint raise_ps;
+    longint arrival;
+    longint reset_edge;
+    longint release_cycle;
+    logic [31:0] data;
+    bit repeated;
+    string outcome;
+    wait_idle();
+    mbist_start({what, ", run in progress"});
+    note_start(1'b0);
+    while (fil_ready !== 1'b0)
+      @(negedge clk);
+    wait_cycles(8);
+
+    raise_ps = cfg_fall_after(now_ps() + 12 * clk_period_ps);
+    arrival = start_arrival(raise_ps);
+    reset_edge = arrival + 1 - place;
+    fork
+      start_at(raise_ps, what);
+      core_reset_at(reset_edge, arrival < reset_edge, what, release_cycle);
+    join
+    if (arrival_seen != arrival)
+      $fatal(1, "BENCH FAIL %s: start planned for edge %0d reached the core at edge %0d", what, arrival, arrival_seen);
+
+    // first access after the handshake: the write lost, or made again and taken
+    cfg_read(REG_MBIST_CTRL, data);
+    repeated = data[1:0] != 2'b00;
+    if (repeated)
+      note_start(1'b0);
+    if (data[31:2] !== {28'h0, expect_ignored, 1'b0} || data[1:0] === 2'b11)
+      fail($sformatf("%s: MBIST_CTRL reads %h after the release, expected flag %b and idle, pending or running",
+                     what, data, expect_ignored));
+    if (repeated)
+      outcome = "write made again after the release, start taken";
+    else
+      outcome = "start lost with the reset";
+    $display("%s: start at edge %0d, reset applied at edge %0d, acknowledged at edge %0d, %0d edges after the release, MBIST_CTRL %h (%s)",
+             what, arrival, reset_edge, start_ack_cycle, start_ack_cycle - release_cycle, data, outcome);
+    if (repeated) begin
+      mbist_run_to_end(what, 400);
+      expect_mbist_ctrl(3'b111, 3'b100, {what, ", after the run of the repeated start"});
+    end
+
+    // following start
+    mbist_start({what, ", following start"});
+    note_start(1'b0);
+    expect_mbist_ctrl(3'b111, 3'b010, {what, ", following start"});
+    mbist_run_to_end({what, ", following start"}, 400);
+    expect_mbist_ctrl(3'b111, 3'b100, {what, ", after the following run"});
+    expect_register(REG_MBIST_FAIL, 32'h3FF, 32'h0, {what, ", MBIST_FAIL"});
+  endtask
+
+  task automatic test_start_meets_reset();
+    for (int place = 0; place < 3; place++)
+      start_meets_reset(place, $sformatf("start %s the core reset edge", RESET_PLACES[place]));
+    wait_idle();
+  endtask
+
+  // START CAUGHT BY A REGISTER-PORT RESET
+  // The engine is idle with done and the flag set. A start made is taken,
+  // which clears both, and a start lost leaves both set, so the first read
+  // after the release tells the outcomes apart. A start that the requester
+  // saw acknowledged before the reset must have been made.
+  task automatic test_start_meets_port_reset();
+    string what;
+    logic [31:0] data;
+    bit running;
+    bit acknowledged;
+    bit made;
+    string outcome;
+    wait_idle();
+    running = 1'b0;
+    for (int k = 1; k <= 5; k++) begin
+      what = $sformatf("start caught by a register-port reset at cfg_clk edge %0d", k);
+
+      // flag and done set on an idle engine
+      if (!expect_ignored || running) begin
+        if (!running) begin
+          mbist_start({what, ", run before it"});
+          note_start(1'b0);
+        end
+        write_mbist_ctrl(32'h1, {what, ", ignored start before it"});
+        note_start(1'b1);
+        mbist_run_to_end({what, ", run before it"}, 400);
+        running = 1'b0;
+      end
+      expect_mbist_ctrl(3'b111, 3'b100, {what, ", before it"});
+
+      // caught start
+      while (cfg_busy)
+        @(negedge cfg_clk);
+      cfg_busy = 1'b1;
+      @(negedge cfg_clk);
+      cfg_we = 1'b1;
+      cfg_addr = REG_MBIST_CTRL;
+      cfg_wdata = 32'h1;
+      cfg_req = 1'b1;
+      repeat (k) @(posedge cfg_clk);
+      #0.001;
+      acknowledged = cfg_ack === 1'b1;
+      if (acknowledged && cfg_rdata !== 32'h0)
+        fail($sformatf("%s: the start's acknowledge carries %h, expected 0", what, cfg_rdata));
+      assert_port_reset(what);
+      access_after_port_reset(1'b0, REG_MBIST_CTRL, 32'h0, what, data);
+
+      // made and taken, or lost
+      made = data[1:0] != 2'b00;
+      if (made)
+        note_start(1'b0);
+      if (made ? data[31:2] !== {28'h0, expect_ignored, 1'b0} || data[1:0] === 2'b11
+               : data !== {28'h0, expect_ignored, 3'b100})
+        fail($sformatf("%s: MBIST_CTRL reads %h in the first access after the release, which fits neither a start made nor a start lost",
+                       what, data));
+      if (acknowledged && !made)
+        fail($sformatf("%s: the start was acknowledged before the reset but MBIST_CTRL reads %h", what, data));
+      if (!made)
+        outcome = "start lost";
+      else if (acknowledged)
+        outcome = "acknowledged before the reset, start made and taken";
+      else
+        outcome = "start made and taken";
+      $display("%s: %s, MBIST_CTRL %h in the first access after the release", what, outcome, data);
+      running = made;
+    end
+    if (running)
+      mbist_run_to_end(what, 400);
+    expect_mbist_ctrl(3'b111, 3'b100, "after the starts caught by register-port resets");
+    expect_register(REG_MBIST_FAIL, 32'h3FF, 32'h0, "MBIST_FAIL after the starts caught by register-port resets");
+    expect_register(REG_EXC_MASK, 32'hF, {28'h0, exc_mask}, "EXC_MASK after the starts caught by register-port resets");
+    wait_idle();
+  endtask
+
   // ISSUE EDGES
   // Directed cases placed on exact edges through the not_before times of the
   // instructions and fills they book. E is the issue edge of the instruction
@@ -4199,7 +4766,9 @@
   string  known_tests [$] = '{"add_stream", "add_latency", "mul_div", "virus", "exceptions", "slots",
                               "long_tie", "store", "resets", "registers", "mbist", "mbist_fault",
                               "issue_edges", "fill_edges", "release_edges", "dual_issue", "full_lane",
-                              "reset_issue", "clear_meets_event"};
+                              "reset_issue", "clear_meets_event", "mbist_ignored", "mbist_edges",
+                              "mbist_resets", "counter_resets", "start_meets_reset",
+                              "start_meets_port_reset"};
 
   initial begin
     int start;
@@ -4276,5 +4845,11 @@
   initial begin wait (run_test == 17);            test_full_lane();   test_over = 1'b1; end
   initial begin wait (run_test == 18);            reset_issue_case(); test_over = 1'b1; end
   initial begin wait (run_test == 19);            test_clear_meets_event(); test_over = 1'b1; end
+  initial begin wait (run_test == 20);            test_mbist_ignored(); test_over = 1'b1; end
+  initial begin wait (run_test == 21);            test_mbist_edges(); test_over = 1'b1; end
+  initial begin wait (run_test == 22);            test_mbist_resets(); test_over = 1'b1; end
+  initial begin wait (run_test == 23);            test_counter_resets(); test_over = 1'b1; end
+  initial begin wait (run_test == 24);            test_start_meets_reset(); test_over = 1'b1; end
+  initial begin wait (run_test == 25);            test_start_meets_port_reset(); test_over = 1'b1; end
 
 endmodule
