diff -ruN a/model/dxu_ref_pkg.sv b/model/dxu_ref_pkg.sv
--- a/model/dxu_ref_pkg.sv
+++ b/model/dxu_ref_pkg.sv
@@ -215,6 +215,16 @@
            (out.spec_exc & mask[2]) | (out.divide_exc & mask[3]);
   endfunction
 
+  // ERROR COUNTERS
+  // Count after one core cycle. A clearing write keeps the event of its own cycle.
+  function automatic logic [15:0] counter_next(logic [15:0] count, bit counted, bit cleared);
+    if (cleared)
+      return {15'd0, counted};
+    if (counted && count != 16'hFFFF)
+      return count + 16'd1;
+    return count;
+  endfunction
+
   // Field of a 32-byte slot image (byte 0 in the top bits), right-aligned
   function automatic logic [127:0] slot_field(logic [255:0] image, int offset, int bytes);
     logic [255:0] shifted;
diff -ruN a/rtl/dxu_regs.sv b/rtl/dxu_regs.sv
--- a/rtl/dxu_regs.sv
+++ b/rtl/dxu_regs.sv
@@ -117,7 +117,7 @@
   end
 
   // ERROR COUNTERS
-  // A clearing write wins over an event in the same cycle.
+  // A clearing write in the cycle of an event leaves the count at 1.
   assign error_event = {err_overflow_event, err_divide_event, err_spec_event, err_data_event, err_fill_event};
 
   always_ff @(posedge clk) begin
@@ -125,7 +125,7 @@
       if (!rst_n) begin
         error_count[i] <= '0;
       end else if (write_strobe && address == ADDR_ERR_FIRST + 6'(i)) begin
-        error_count[i] <= '0;
+        error_count[i] <= {15'd0, error_event[i]};
       end else if (error_event[i] && error_count[i] != 16'hFFFF) begin
         error_count[i] <= error_count[i] + 16'd1;
       end
diff -ruN a/tb/dxu_tb.sv b/tb/dxu_tb.sv
--- a/tb/dxu_tb.sv
+++ b/tb/dxu_tb.sv
@@ -2887,10 +2887,402 @@
     check_counters("after the register-port reset");
   endtask
 
+  // TIMED REGISTER ACCESS
+  // An access is made a fixed number of clk edges after its request only while
+  // the cfg_clk edges of the handshake keep clear of clk edges. A timed access
+  // is therefore raised only where every cfg_clk rising edge from the one that
+  // samples the request to the one that sees the acknowledge lies at least 15%
+  // of a clk period from any clk rising edge, and where those edges fall between
+  // the same clk edges as in the first timed access. Its reference edge is the
+  // first clk rising edge after the cfg_clk edge that samples the request.
+  localparam int TIMED_MARGIN_PERCENT = 15;
+  localparam int TIMED_LEAD           = 24;    // clk cycles from planning to the earliest request or event
+  localparam int OFFSET_LIMIT         = 400;   // widest event offset that a search tries
+
+  longint       clk_rise_ps;           // last rising edge of clk
+  longint       clk_period_ps;
+  longint       cfg_rise_ps;           // last rising edge of cfg_clk
+  longint       cfg_period_ps;
+  int           timed_span;            // cfg_clk edges looked at in a timed access
+  longint       timed_shape [$];       // clk rising edges from the request edge to each later edge
+
+  // The time goes through a real variable, because the simulator scales $realtime
+  // inside an expression as whole time units.
+  function automatic longint now_ps();
+    real now;
+    now = $realtime;
+    return longint'($floor(now * 1000.0 + 0.5));
+  endfunction
+
+  always @(posedge clk) begin
+    clk_period_ps = now_ps() - clk_rise_ps;
+    clk_rise_ps = now_ps();
+  end
+
+  always @(posedge cfg_clk) begin
+    cfg_period_ps = now_ps() - cfg_rise_ps;
+    cfg_rise_ps = now_ps();
+  end
+
+  function automatic bit clear_of_clk(longint t);
+    longint phase;
+    phase = (t - clk_rise_ps) % clk_period_ps;
+    return 100 * phase >= TIMED_MARGIN_PERCENT * clk_period_ps &&
+           100 * (clk_period_ps - phase) >= TIMED_MARGIN_PERCENT * clk_period_ps;
+  endfunction
+
+  // Finds the first falling edge of cfg_clk, far enough ahead to book an event
+  // at the reference edge plus offset, from which a request keeps the shape.
+  // Called at a falling edge of clk, so that cycle counts the last rising edge.
+  function automatic bit plan_timed(int offset, output longint raise_ps, output longint raise_cycle,
+                                    output longint reference);
+    longint fall;
+    longint sample;
+    longint rises;
+    longint later;
+    bit good;
+    fall = cfg_rise_ps + cfg_period_ps / 2;
+    while (fall <= now_ps())
+      fall += cfg_period_ps;
+    for (int n = 0; n < 100000; n++) begin
+      sample = fall + cfg_period_ps / 2;
+      rises = (sample - clk_rise_ps) / clk_period_ps;
+      raise_ps = fall;
+      raise_cycle = cycle + (fall - clk_rise_ps) / clk_period_ps;
+      reference = cycle + rises + 1;
+      fall += cfg_period_ps;
+      if (raise_cycle < cycle + TIMED_LEAD || reference + offset < cycle + TIMED_LEAD)
+        continue;
+      good = 1'b1;
+      for (int k = 0; k < timed_span && good; k++) begin
+        later = (sample + k * cfg_period_ps - clk_rise_ps) / clk_period_ps - rises;
+        if (!clear_of_clk(sample + k * cfg_period_ps))
+          good = 1'b0;
+        else if (timed_shape.size() > k && timed_shape[k] != later)
+          good = 1'b0;
+      end
+      if (!good)
+        continue;
+      if (timed_shape.size() == 0)
+        for (int k = 0; k < timed_span; k++)
+          timed_shape.push_back((sample + k * cfg_period_ps - clk_rise_ps) / clk_period_ps - rises);
+      return 1'b1;
+    end
+    return 1'b0;
+  endfunction
+
+  // Raises a request now, at a falling edge of cfg_clk, and counts the cfg_clk
+  // rising edges up to the one that sees the acknowledge
+  task automatic timed_handshake(bit we, logic [5:0] addr, output int edges, output logic [31:0] rdata);
+    int waited;
+    cfg_we = we;
+    cfg_addr = addr;
+    cfg_wdata = we ? $urandom : 32'h0;
+    cfg_req = 1'b1;
+    edges = 0;
+    do begin
+      @(posedge cfg_clk);
+      edges++;
+      if (edges > 400)
+        fail($sformatf("no cfg_ack for the timed access to address %h", addr));
+    end while (cfg_ack !== 1'b1);
+    rdata = cfg_rdata;
+    @(negedge cfg_clk);
+    cfg_req = 1'b0;
+    cfg_we = 1'($urandom);
+    cfg_addr = 6'($urandom);
+    cfg_wdata = $urandom;
+    waited = 0;
+    do begin
+      @(posedge cfg_clk);
+      waited++;
+      if (waited > 400)
+        fail($sformatf("cfg_ack stays high after the timed access to address %h", addr));
+    end while (cfg_ack !== 1'b0);
+  endtask
+
+  // Books one event of counter k (ERR_FILL first) at the given edge, with the
+  // recipes of the register test. The edge is the transfer of a fill to a valid
+  // half, or the issue of an instruction that completes with the condition.
+  task automatic book_error_event(int k, longint at, output int thread, output int tag);
+    thread = -1;
+    tag = -1;
+    case (k)
+      0: begin
+        fill_not_before = at;
+        send_fill(0, 0, 0, image[0][0][255:128], 1'b1);
+        fill_not_before = 0;
+      end
+      1: begin
+        thread = 0;
+        issue_not_before[thread] = at;
+        long_op(thread, OP_AP, 2, 128'h1A2C, 2, 128'h001C, 0, 31);
+      end
+      2: begin
+        thread = 1;
+        issue_not_before[thread] = at;
+        issue(thread, make_request(OP_RESERVED, 1, 0, 0, 1'b0, 1, 0, 0, 1'b0));
+      end
+      3: begin
+        thread = 1;
+        issue_not_before[thread] = at;
+        long_op(thread, OP_DP, 3, 128'h00123C, 1, 128'h0C, 32, 47);
+      end
+      default: begin
+        thread = 0;
+        issue_not_before[thread] = at;
+        long_op(thread, OP_AP, 1, 128'h9C, 1, 128'h9C, 0, 31);
+      end
+    endcase
+    if (thread >= 0) begin
+      tag = last_tag;
+      issue_not_before[thread] = 0;
+    end
+  endtask
+
+  typedef struct {
+    int           counter;   // whose event is booked, -1 for none
+    int           offset;    // event edge after the reference edge
+    bit           we;
+    logic [5:0]   addr;
+  } timed_call_t;
+
+  timed_call_t  timed_calls [$];
+  int           timed_tickets;
+  int           timed_served;
+  logic [31:0]  timed_result [int];
+
+  // One timed access on an idle block, with its event, returned once the event has completed
+  task automatic timed_access_body(timed_call_t c, output logic [31:0] rdata);
+    longint raise_ps;
+    longint raise_cycle;
+    longint reference;
+    longint at;
+    longint book_at;
+    int thread;
+    int tag;
+    int edges;
+
+    wait_idle();
+    while (cfg_busy)
+      @(negedge cfg_clk);
+    cfg_busy = 1'b1;
+
+    // the first timed access sets how many cfg_clk edges the handshake spans
+    if (timed_span == 0) begin
+      @(negedge cfg_clk);
+      timed_handshake(1'b0, REG_EXC_MASK, edges, rdata);
+      if (rdata[3:0] !== exc_mask)
+        fail($sformatf("EXC_MASK reads %h in the first timed access, expected %h", rdata[3:0], exc_mask));
+      timed_span = edges + 2;
+    end
+
+    @(negedge clk);
+    if (!plan_timed(c.offset, raise_ps, raise_cycle, reference))
+      $fatal(1, "BENCH FAIL no cfg_clk edge keeps clear of clk rising edges for a timed access at a clk period of %0d ps",
+             clk_period_ps);
+    at = reference + c.offset;
+    book_at = (c.counter >= 0 && at < raise_cycle ? at : raise_cycle) - 16;
+    while (cycle < book_at)
+      @(negedge clk);
+    if (c.counter >= 0)
+      book_error_event(c.counter, at, thread, tag);
+    if (now_ps() >= raise_ps)
+      $fatal(1, "BENCH FAIL timed access booked after its request time");
+    do
+      @(negedge cfg_clk);
+    while (now_ps() < raise_ps);
+    if (now_ps() != raise_ps)
+      $fatal(1, "BENCH FAIL timed access missed the planned cfg_clk edge");
+    timed_handshake(c.we, c.addr, edges, rdata);
+    if (edges > timed_span)
+      fail($sformatf("timed access acknowledged at cfg_clk edge %0d, beyond the %0d edges planned", edges, timed_span));
+    cfg_busy = 1'b0;
+
+    wait_idle();
+    if (c.counter == 0 && fill_cycle[0][0][0] != at)
+      fail($sformatf("ERR_FILL event: fill taken at edge %0d, not at the planned edge %0d", fill_cycle[0][0][0], at));
+    if (c.counter > 0 && flight[thread][tag].issue_cycle != at)
+      fail($sformatf("%s event: instruction issued at edge %0d, not at the planned edge %0d",
+                     counter_name(c.counter), flight[thread][tag].issue_cycle, at));
+  endtask
+
+  initial begin
+    timed_tickets = 0;
+    timed_served = 0;
+    timed_span = 0;
+    #0.001;
+    forever begin
+      timed_call_t c;
+      logic [31:0] data;
+      while (timed_tickets == timed_served)
+        @(timed_tickets);
+      c = timed_calls.pop_front();
+      timed_access_body(c, data);
+      timed_result[timed_served] = data;
+      timed_served++;
+    end
+  end
+
+  task automatic timed_access(int counter, int offset, bit we, logic [5:0] addr, output logic [31:0] rdata);
+    timed_call_t c;
+    int ticket;
+    c.counter = counter;
+    c.offset = offset;
+    c.we = we;
+    c.addr = addr;
+    timed_calls.push_back(c);
+    ticket = timed_tickets++;
+    while (timed_served <= ticket)
+      @(timed_served);
+    rdata = timed_result[ticket];
+    timed_result.delete(ticket);
+    #0.001;
+  endtask
+
+  // ERROR COUNTERS BY NUMBER
+  function automatic string counter_name(int k);
+    string names [5];
+    names = '{"ERR_FILL", "ERR_DATA", "ERR_SPEC", "ERR_DIVIDE", "ERR_OVERFLOW"};
+    return names[k];
+  endfunction
+
+  function automatic int bench_count(int k);
+    case (k)
+      0:       return count_fill_error;
+      1:       return count_data;
+      2:       return count_spec;
+      3:       return count_divide;
+      default: return count_overflow;
+    endcase
+  endfunction
+
+  function automatic void set_bench_count(int k, int value);
+    case (k)
+      0:       count_fill_error = value;
+      1:       count_data = value;
+      2:       count_spec = value;
+      3:       count_divide = value;
+      default: count_overflow = value;
+    endcase
+  endfunction
+
+  // Count after the cycles around an access, one model step for each. The
+  // event's cycle lies step cycles after the access cycle.
+  function automatic int count_after(int count, bit counted, int step, bit cleared);
+    logic [15:0] value;
+    value = 16'(saturated(count));
+    if (counted && step < 0)
+      value = counter_next(value, 1'b1, 1'b0);
+    value = counter_next(value, counted && step == 0, cleared);
+    if (counted && step > 0)
+      value = counter_next(value, 1'b1, 1'b0);
+    return int'(value);
+  endfunction
+
+  // A read sees an event only from a cycle before its own
+  task automatic sweep_read(int k, int offset, output bit seen);
+    logic [31:0] data;
+    int missed_value;
+    int seen_value;
+    missed_value = saturated(bench_count(k));
+    seen_value = int'(counter_next(16'(missed_value), 1'b1, 1'b0));
+    timed_access(k, offset, 1'b0, 6'(REG_ERR_FILL + k), data);
+    seen = data === 32'(seen_value);
+    if (data !== 32'(seen_value) && data !== 32'(missed_value))
+      fail($sformatf("%s read with its event at reference edge %0d: reads %0d, expected %0d or %0d",
+                     counter_name(k), offset, data, missed_value, seen_value));
+  endtask
+
+  // Offset from the reference edge of the event that meets the access. Reads
+  // see every event booked at a lower offset and none from there on, so the
+  // search widens an interval until it holds that offset and then halves it.
+  task automatic find_access_offset(int k, output int offset);
+    int low;
+    int high;
+    int middle;
+    bit seen;
+    bit high_known;
+    low = -16;
+    high = 16;
+    high_known = 1'b0;
+    offset = 0;
+    if (bench_count(k) >= 16'hFFFF) begin
+      cfg_write(6'(REG_ERR_FILL + k), 32'h0);
+      set_bench_count(k, 0);
+    end
+
+    sweep_read(k, low, seen);
+    while (!seen && low > -OFFSET_LIMIT) begin
+      high = low;
+      high_known = 1'b1;
+      low -= 64;
+      sweep_read(k, low, seen);
+    end
+    if (!seen) begin
+      fail($sformatf("%s: no read sees an event booked %0d edges before the reference edge", counter_name(k), -low));
+      return;
+    end
+    if (!high_known) begin
+      sweep_read(k, high, seen);
+      while (seen && high < OFFSET_LIMIT) begin
+        low = high;
+        high += 64;
+        sweep_read(k, high, seen);
+      end
+      if (seen) begin
+        fail($sformatf("%s: a read sees an event booked %0d edges after the reference edge", counter_name(k), high));
+        return;
+      end
+    end
+
+    while (high - low > 1) begin
+      middle = (low + high) / 2;
+      sweep_read(k, middle, seen);
+      if (seen)
+        low = middle;
+      else
+        high = middle;
+    end
+    offset = high;
+    $display("%s: an event booked at reference edge %0d meets the access", counter_name(k), offset);
+  endtask
+
+  // A clearing write to counter target, with an event of counter k booked at
+  // event_offset or none, against the access that the event at access_offset meets
+  task automatic timed_clear(int k, int target, bit counted, int event_offset, int access_offset, string what);
+    logic [31:0] data;
+    int step;
+    int expect_event;
+    int expect_target;
+    step = event_offset - access_offset;
+    expect_target = count_after(bench_count(target), counted && target == k, step, 1'b1);
+    expect_event = count_after(bench_count(k), counted, step, 1'b0);
+    timed_access(counted ? k : -1, event_offset, 1'b1, 6'(REG_ERR_FILL + target), data);
+    set_bench_count(target, expect_target);
+    if (target != k)
+      set_bench_count(k, expect_event);
+
+    cfg_read(6'(REG_ERR_FILL + target), data);
+    if (data !== 32'(expect_target))
+      fail($sformatf("%s, %s: %s reads %0d, expected %0d", counter_name(k), what, counter_name(target),
+                     data, expect_target));
+    if (target != k) begin
+      cfg_read(6'(REG_ERR_FILL + k), data);
+      if (data !== 32'(expect_event))
+        fail($sformatf("%s, %s: %s reads %0d, expected %0d", counter_name(k), what, counter_name(k),
+                       data, expect_event));
+    end
+  endtask
+
   // REGISTERS
   task automatic test_registers();
     logic [31:0] data;
     logic [31:0] values [5];
+    int fill_offset;
+
+    // two saturations of ERR_FILL and the timed clears, with clear_meets_event after them
+    max_cycles = 300000;
 
     // reset values, unmapped addresses read 0
     for (int a = 0; a < 64; a++) begin
@@ -2971,6 +3363,9 @@
     wait_idle();
     check_counters("counting after a clear");
 
+    // the clear after saturation meets a fill, so the fill's offset is found first
+    find_access_offset(0, fill_offset);
+
     // saturation: fills to one valid half, one every cycle
     for (int i = 0; i < 65540; i++) begin
       while (fill_queue.size() >= 2)
@@ -2979,9 +3374,45 @@
     end
     wait_fills();
     check_counters("ERR_FILL saturated");
-    cfg_write(REG_ERR_FILL, 32'h0);
-    count_fill_error = 0;
+    timed_clear(0, 0, 1'b1, fill_offset, fill_offset, "clear of a saturated counter in the cycle of a fill");
     check_counters("ERR_FILL cleared after saturation");
+
+    // saturated again, cleared with no event
+    for (int i = 0; i < 65540; i++) begin
+      while (fill_queue.size() >= 2)
+        @(negedge clk);
+      send_fill(0, 0, 0, image[0][0][255:128], 1'b1, 1'b1);
+    end
+    wait_fills();
+    check_counters("ERR_FILL saturated again");
+    timed_clear(0, 0, 1'b0, fill_offset, fill_offset, "clear of a saturated counter with no event");
+    check_counters("ERR_FILL cleared with no event");
+  endtask
+
+  // CLEARING WRITE MEETING AN EVENT
+  // Each counter's event is first placed by a read search, then met by
+  // clearing writes one cycle early, in the access cycle and one cycle late.
+  task automatic test_clear_meets_event();
+    int offsets [5];
+
+    if (!filled[0][0][0]) begin
+      fill_fields(0, 0, 0, 1);
+      wait_fills();
+    end
+
+    for (int k = 0; k < 5; k++) begin
+      find_access_offset(k, offsets[k]);
+      timed_clear(k, k, 1'b1, offsets[k] - 1, offsets[k], "event in the cycle before the clear");
+      timed_clear(k, k, 1'b1, offsets[k], offsets[k], "clear in the cycle of an event");
+      timed_clear(k, k, 1'b0, offsets[k], offsets[k], "clear with no event");
+      timed_clear(k, k, 1'b1, offsets[k] + 1, offsets[k], "event in the cycle after the clear");
+    end
+
+    // a clear of the next counter leaves this one counting
+    for (int k = 0; k < 5; k++)
+      timed_clear(k, (k + 1) % 5, 1'b1, offsets[k], offsets[k],
+                  $sformatf("clear of %s in the cycle of an event", counter_name((k + 1) % 5)));
+    check_counters("end of clear_meets_event");
   endtask
 
   // MBIST
@@ -3768,7 +4199,7 @@
   string  known_tests [$] = '{"add_stream", "add_latency", "mul_div", "virus", "exceptions", "slots",
                               "long_tie", "store", "resets", "registers", "mbist", "mbist_fault",
                               "issue_edges", "fill_edges", "release_edges", "dual_issue", "full_lane",
-                              "reset_issue"};
+                              "reset_issue", "clear_meets_event"};
 
   initial begin
     int start;
@@ -3844,5 +4275,6 @@
   initial begin wait (run_test == 16);            test_dual_issue();  test_over = 1'b1; end
   initial begin wait (run_test == 17);            test_full_lane();   test_over = 1'b1; end
   initial begin wait (run_test == 18);            reset_issue_case(); test_over = 1'b1; end
+  initial begin wait (run_test == 19);            test_clear_meets_event(); test_over = 1'b1; end
 
 endmodule
