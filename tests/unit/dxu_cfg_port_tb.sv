// Unit testbench for the register port across the cfg_clk and clk domains.
`timescale 1ns / 1ps
module dxu_cfg_port_tb;

  localparam real CLK_PERIOD = 1.176;
  localparam real CFG_PERIOD = 10.0;
  localparam int  TIMEOUT = 400;

  localparam logic [5:0] EXC_MASK    = 6'h00;
  localparam logic [5:0] ERR_FILL    = 6'h01;
  localparam logic [5:0] ERR_OVERFLOW = 6'h05;
  localparam logic [5:0] MBIST_CTRL  = 6'h08;
  localparam logic [5:0] MBIST_FAIL  = 6'h09;

  logic        clk = 1'b0;
  logic        cfg_clk = 1'b0;
  logic        rst_pin_n = 1'b0;
  logic        cfg_rst_pin_n = 1'b0;
  logic        rst_n;
  logic        cfg_rst_n;

  logic        cfg_req = 1'b0;
  logic        cfg_we = 1'b0;
  logic [5:0]  cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  logic        port_ack;
  logic [31:0] port_rdata;
  logic        cfg_ack;
  logic [31:0] cfg_rdata;

  logic        access_req;
  logic        access_we;
  logic [5:0]  access_addr;
  logic [31:0] access_wdata;
  logic        access_ack;
  logic [31:0] access_rdata;

  logic [3:0]  exc_mask;
  logic [4:0]  events = '0;          // fill, data, spec, divide, overflow
  logic        mbist_start;
  logic        mbist_pending = 1'b0;
  logic        mbist_running = 1'b0;
  logic        mbist_done = 1'b0;
  logic [9:0]  mbist_fail = '0;

  int          errors = 0;
  int          handshakes = 0;
  int          start_pulses = 0;
  int          core_late = 0;
  int          core_early = 0;
  int          core_window = 0;
  int          repeated_acks = 0;
  int          cfg_caught = 0;

  // CLOCKS
  // The cfg_clk phase drifts against clk because the periods share no
  // small common multiple.
  bit clk_running = 1'b1;
  always #(CLK_PERIOD / 2) clk = clk_running ? ~clk : clk;

  initial begin
    #3.3;
    forever #(CFG_PERIOD / 2) cfg_clk = ~cfg_clk;
  end

  // RESET SYNCHRONIZERS AND OUTPUT GATING AS IN THE TOP
  dxu_reset_sync u_core_reset (
    .clk        (clk),
    .rst_n      (rst_pin_n),
    .test_mode  (1'b0),
    .rst_n_sync (rst_n)
  );

  dxu_reset_sync u_cfg_reset (
    .clk        (cfg_clk),
    .rst_n      (cfg_rst_pin_n),
    .test_mode  (1'b0),
    .rst_n_sync (cfg_rst_n)
  );

  assign cfg_ack = port_ack && cfg_rst_n;
  assign cfg_rdata = cfg_rst_n ? port_rdata : '0;

  // DEVICES UNDER TEST
  dxu_cfg_port u_port (
    .cfg_clk      (cfg_clk),
    .cfg_rst_n    (cfg_rst_n),
    .cfg_req      (cfg_req),
    .cfg_we       (cfg_we),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfg_ack      (port_ack),
    .cfg_rdata    (port_rdata),
    .access_req   (access_req),
    .access_we    (access_we),
    .access_addr  (access_addr),
    .access_wdata (access_wdata),
    .access_ack   (access_ack),
    .access_rdata (access_rdata)
  );

  dxu_regs u_regs (
    .clk                (clk),
    .rst_n              (rst_n),
    .access_req         (access_req),
    .access_we          (access_we),
    .access_addr        (access_addr),
    .access_wdata       (access_wdata),
    .access_ack         (access_ack),
    .access_rdata       (access_rdata),
    .exc_mask           (exc_mask),
    .err_fill_event     (events[0]),
    .err_data_event     (events[1]),
    .err_spec_event     (events[2]),
    .err_divide_event   (events[3]),
    .err_overflow_event (events[4]),
    .mbist_start        (mbist_start),
    .mbist_pending      (mbist_pending),
    .mbist_running      (mbist_running),
    .mbist_done         (mbist_done),
    .mbist_fail         (mbist_fail)
  );

  task automatic fail(input string message);
    errors++;
    if (errors <= 30) begin
      $display("ERROR %0.1f ns: %s", $realtime, message);
    end
  endtask

  // PORT MONITORS
  // cfg_rdata is 0 whenever cfg_ack is low, cfg_ack is low at once in a
  // cfg_clk reset, and the read data hold while cfg_ack is high.
  always @(cfg_ack or cfg_rdata or cfg_rst_pin_n) begin
    #0.001;
    if (!cfg_ack && cfg_rdata !== '0) begin
      fail("cfg_rdata not 0 while cfg_ack is low");
    end
    if (!cfg_rst_pin_n && cfg_ack) begin
      fail("cfg_ack high during the cfg_clk reset");
    end
  end

  logic [31:0] shown_rdata;
  logic        shown = 1'b0;
  always @(posedge cfg_clk) begin
    #1;
    if (cfg_ack && shown && cfg_rdata !== shown_rdata) begin
      fail("cfg_rdata changed while cfg_ack was high");
    end
    shown = cfg_ack;
    shown_rdata = cfg_rdata;
  end

  always @(posedge clk) begin
    if (rst_n && mbist_start) begin
      start_pulses++;
    end
  end

  // Whole-word access strobes seen by the core, for the counter tests
  int accesses_seen = 0;
  always @(posedge clk) begin
    if (u_regs.accessing) begin
      accesses_seen++;
    end
  end

  // REQUESTER
  // Acts 1 ns after each cfg_clk edge. After it has seen cfg_ack it may
  // hold cfg_req for a few cycles and change the other fields. If cfg_ack
  // has fallen by the time it would lower cfg_req, it waits for the repeat.
  bit          abandon_in_reset = 1'b1;
  bit          saw_cfg_reset;
  realtime     request_fall_time;
  int          ack_rises;
  int          hold_limit = 3;

  always @(negedge cfg_rst_pin_n) begin
    saw_cfg_reset = 1'b1;
  end

  task automatic cfg_cycle();
    @(posedge cfg_clk);
    #1;
  endtask

  task automatic access(input bit we, input logic [5:0] addr, input logic [31:0] wdata, output logic [31:0] rdata, output bit completed);
    int wait_cycles;
    int hold;
    bit fell;
    completed = 1'b0;
    saw_cfg_reset = 1'b0;
    rdata = 'x;
    ack_rises = 0;
    wait_cycles = 0;
    while (cfg_ack) begin
      cfg_cycle();
      wait_cycles++;
      if (wait_cycles > TIMEOUT) begin
        fail("cfg_ack stuck high before a request");
        return;
      end
    end
    cfg_req = 1'b1;
    cfg_we = we;
    cfg_addr = addr;
    cfg_wdata = wdata;
    forever begin
      wait_cycles = 0;
      while (!cfg_ack) begin
        cfg_cycle();
        if (abandon_in_reset && !cfg_rst_pin_n) begin
          cfg_req = 1'b0;
          request_fall_time = $realtime;
          return;
        end
        if (rst_pin_n && cfg_rst_pin_n) begin
          wait_cycles++;
        end
        if (wait_cycles > TIMEOUT) begin
          fail($sformatf("no cfg_ack for %s of address %h", we ? "write" : "read", addr));
          cfg_req = 1'b0;
          return;
        end
      end
      ack_rises++;
      rdata = cfg_rdata;
      hold = $urandom_range(hold_limit);
      fell = 1'b0;
      repeat (hold) begin
        cfg_cycle();
        if (!cfg_ack) begin
          fell = 1'b1;
          if (saw_cfg_reset) begin
            cfg_we = we;
            cfg_addr = addr;
            cfg_wdata = wdata;
          end
        end else if (fell) begin
          // Acknowledged again after a core reset: take the new data
          fell = 1'b0;
          ack_rises++;
          rdata = cfg_rdata;
        end
        if (!(fell && saw_cfg_reset) && $urandom_range(1) == 0) begin
          cfg_we = 1'($urandom());
          cfg_addr = 6'($urandom());
          cfg_wdata = $urandom();
        end
      end
      if (cfg_ack || hold == 0) begin
        break;
      end
      if (abandon_in_reset && !cfg_rst_pin_n) begin
        break;
      end
      // A cfg_clk reset abandoned the access, so it is offered again as it
      // was. A core reset is repeated by the port from its own copy.
      if (saw_cfg_reset) begin
        cfg_we = we;
        cfg_addr = addr;
        cfg_wdata = wdata;
      end
    end
    cfg_req = 1'b0;
    request_fall_time = $realtime;
    wait_cycles = 0;
    while (cfg_ack) begin
      cfg_cycle();
      wait_cycles++;
      if (wait_cycles > TIMEOUT) begin
        fail("cfg_ack did not fall after the request");
        return;
      end
    end
    completed = 1'b1;
    handshakes++;
  endtask

  task automatic write_register(input logic [5:0] addr, input logic [31:0] wdata);
    logic [31:0] rdata;
    bit          completed;
    access(1'b1, addr, wdata, rdata, completed);
    if (completed && rdata !== '0) begin
      fail($sformatf("cfg_rdata %h on a write", rdata));
    end
  endtask

  task automatic check_register(input logic [5:0] addr, input logic [31:0] expected, input string name);
    logic [31:0] rdata;
    bit          completed;
    access(1'b0, addr, '0, rdata, completed);
    if (!completed || rdata !== expected) begin
      fail($sformatf("%s at %h reads %h, expected %h", name, addr, rdata, expected));
    end
  endtask

  // COUNTER EVENTS
  task automatic pulse_events(input int counter, input int count, output int sent);
    sent = 0;
    while (sent < count) begin
      @(posedge clk);
      #0.2;
      events = '0;
      if ($urandom_range(2) != 0) begin
        events[counter] = 1'b1;
        sent++;
      end
    end
    @(posedge clk);
    #0.2;
    events = '0;
  endtask

  // RESET PULSES
  task automatic core_reset_after(input real delay, input real width);
    #(delay);
    rst_pin_n = 1'b0;
    #(width);
    rst_pin_n = 1'b1;
  endtask

  task automatic cfg_reset_after(input real delay, input real width);
    #(delay);
    cfg_rst_pin_n = 1'b0;
    #(width);
    cfg_rst_pin_n = 1'b1;
  endtask

  // SCENARIOS
  logic [3:0] mask_model;

  task automatic reset_values();
    check_register(EXC_MASK, 32'hF, "EXC_MASK reset");
    for (int a = 1; a <= 5; a++) begin
      check_register(6'(a), 32'h0, "counter reset");
    end
    check_register(MBIST_CTRL, 32'h0, "MBIST_CTRL reset");
    check_register(MBIST_FAIL, 32'h0, "MBIST_FAIL reset");
  endtask

  task automatic map_test();
    for (int v = 0; v < 16; v++) begin
      write_register(EXC_MASK, {28'($urandom()), 4'(v)});
      check_register(EXC_MASK, 32'(v), "EXC_MASK");
      if (exc_mask !== 4'(v)) begin
        fail("exc_mask output differs from EXC_MASK");
      end
    end
    mask_model = 4'h5;
    write_register(EXC_MASK, 32'h5);

    // Unmapped addresses read 0 and ignore writes, MBIST_FAIL is read only
    for (int a = 0; a < 64; a++) begin
      if (a <= 5 || a == 8 || a == 9) begin
        continue;
      end
      write_register(6'(a), 32'hFFFF_FFFF);
      check_register(6'(a), 32'h0, "unmapped address");
    end
    write_register(MBIST_FAIL, 32'hFFFF_FFFF);
    check_register(EXC_MASK, 32'h5, "EXC_MASK after unmapped writes");
    for (int a = 1; a <= 5; a++) begin
      check_register(6'(a), 32'h0, "counter after unmapped writes");
    end
    if (start_pulses != 0) begin
      fail("MBIST start from an unmapped write");
    end

    // MBIST status bits
    for (int k = 0; k < 20; k++) begin
      @(posedge clk);
      #0.2;
      {mbist_done, mbist_running, mbist_pending} = 3'($urandom());
      mbist_fail = 10'($urandom());
      check_register(MBIST_CTRL, {29'h0, mbist_done, mbist_running, mbist_pending}, "MBIST_CTRL status");
      check_register(MBIST_FAIL, {22'h0, mbist_fail}, "MBIST_FAIL");
    end
    {mbist_done, mbist_running, mbist_pending} = 3'b000;
    mbist_fail = '0;

    // MBIST start pulses
    start_pulses = 0;
    write_register(MBIST_CTRL, 32'h0);
    write_register(MBIST_CTRL, 32'hFFFF_FFFE);
    if (start_pulses != 0) begin
      fail("MBIST start without bit 0");
    end
    write_register(MBIST_CTRL, 32'h1);
    write_register(MBIST_CTRL, 32'h7);
    if (start_pulses != 2) begin
      fail($sformatf("%0d MBIST start pulses for two starts", start_pulses));
    end
  endtask

  task automatic counter_test();
    int sent;
    for (int c = 0; c < 5; c++) begin
      write_register(6'(c + 1), 32'h0);
      pulse_events(c, 10 + $urandom_range(200), sent);
      check_register(6'(c + 1), 32'(sent), "counter");
      for (int other = 1; other <= 5; other++) begin
        if (other != c + 1) begin
          check_register(6'(other), 32'h0, "other counter");
        end
      end
      write_register(6'(c + 1), $urandom());
      check_register(6'(c + 1), 32'h0, "cleared counter");
    end

    // Saturation
    pulse_events(2, 70000, sent);
    check_register(6'h03, 32'hFFFF, "saturated ERR_SPEC");
    write_register(6'h03, 32'h0);
    check_register(6'h03, 32'h0, "ERR_SPEC cleared after saturation");
  endtask

  // An event at every clk edge, cleared by a write: every event before the
  // write's own cycle is lost, and the count starts again at 1 with the event
  // of that cycle.
  task automatic clear_collision_test();
    int after;
    int cycle;
    int strobe_cycle;
    bit seen;
    fork
      begin
        seen = 1'b0;
        after = 0;
        cycle = 0;
        strobe_cycle = 0;
        events[4] = 1'b1;
        while (!seen || cycle < strobe_cycle + 50) begin
          @(posedge clk);
          #0.1;
          cycle++;
          if (seen && cycle >= strobe_cycle + 2) begin
            after++;
          end
          if (u_regs.write_strobe && u_regs.address == ERR_OVERFLOW && !seen) begin
            seen = 1'b1;
            strobe_cycle = cycle;
          end
        end
        events[4] = 1'b0;
      end
      begin
        write_register(ERR_OVERFLOW, 32'h0);
      end
    join
    check_register(ERR_OVERFLOW, 32'(after + 1), "ERR_OVERFLOW after a clear under events");
  endtask

  // A request made during a core reset waits, then reads the reset value.
  task automatic core_reset_access_test();
    logic [31:0] rdata;
    bit          completed;
    realtime     start_time;
    write_register(EXC_MASK, 32'h3);
    start_time = $realtime;
    fork
      core_reset_after(2.0, 400.0);
      begin
        #20;
        access(1'b0, EXC_MASK, '0, rdata, completed);
        if ($realtime < start_time + 402.0) begin
          fail("access acknowledged during the core reset");
        end
        if (rdata !== 32'hF) begin
          fail($sformatf("read during core reset gives %h, expected the reset value F", rdata));
        end
      end
    join
    // A write made during a core reset takes effect after it
    fork
      core_reset_after(2.0, 300.0);
      begin
        #20;
        write_register(EXC_MASK, 32'h9);
      end
    join
    check_register(EXC_MASK, 32'h9, "EXC_MASK written during a core reset");

    // First access after the core reset ends
    rst_pin_n = 1'b0;
    #100;
    @(posedge clk);
    rst_pin_n = 1'b1;
    check_register(EXC_MASK, 32'hF, "first read after a core reset");
    write_register(EXC_MASK, 32'h6);
    check_register(EXC_MASK, 32'h6, "EXC_MASK after a core reset");

    // First access after the cfg_clk reset ends: registers keep their values
    @(posedge cfg_clk);
    #1;
    cfg_rst_pin_n = 1'b0;
    #35;
    cfg_rst_pin_n = 1'b1;
    check_register(EXC_MASK, 32'h6, "first read after a cfg_clk reset");
  endtask

  // With the core clock stopped while its acknowledge is high, a request
  // after a cfg_clk reset must wait for a fresh access.
  task automatic stopped_clock_test();
    logic [31:0] rdata;
    bit          completed;
    write_register(EXC_MASK, 32'h2);
    fork
      begin
        cfg_req = 1'b1;
        cfg_we = 1'b0;
        cfg_addr = EXC_MASK;
        wait (access_ack);
        #0.3;
        clk_running = 1'b0;
        cfg_req = 1'b0;
        cfg_rst_pin_n = 1'b0;
        #30;
        cfg_rst_pin_n = 1'b1;
        #30;
      end
    join
    fork
      access(1'b1, EXC_MASK, 32'h7, rdata, completed);
      begin
        #300;
        if (cfg_ack) begin
          fail("acknowledged while the core clock was stopped");
        end
        clk_running = 1'b1;
      end
    join
    check_register(EXC_MASK, 32'h7, "EXC_MASK after a stopped core clock");
  endtask

  // RANDOM HANDSHAKES UNDER RESETS
  // A write caught by a core reset must be in effect afterward if cfg_req
  // was still high well after the reset asserted, and may be either way if
  // cfg_req fell within the acknowledge synchronizer's reach of it.
  task automatic random_reset_test(input int count);
    for (int k = 0; k < count; k++) begin
      bit          we;
      logic [3:0]  value;
      logic [31:0] rdata;
      bit          completed;
      int          kind;
      real         delay;
      realtime     reset_time;
      realtime     end_time;
      logic [3:0]  old_mask;
      we = 1'($urandom());
      value = 4'($urandom());
      kind = $urandom_range(2);
      delay = real'($urandom_range(1500)) / 10.0;
      abandon_in_reset = 1'($urandom());
      hold_limit = $urandom_range(8);
      old_mask = mask_model;
      reset_time = $realtime + delay;
      fork
        begin
          if (kind == 1) begin
            core_reset_after(delay, 25.0 + real'($urandom_range(600)) / 10.0);
          end else if (kind == 2) begin
            cfg_reset_after(delay, 2.0 + real'($urandom_range(400)) / 10.0);
          end
        end
        begin
          access(we, EXC_MASK, {28'h0, value}, rdata, completed);
          end_time = $realtime;
        end
      join
      #(real'($urandom_range(400)) / 10.0);

      if (kind == 0 || reset_time > end_time) begin
        // No reset met the handshake
        if (!completed) begin
          fail("handshake did not complete");
        end
        if (!we && rdata !== {28'h0, old_mask}) begin
          fail($sformatf("read %h, expected %h", rdata, old_mask));
        end
        mask_model = we ? value : old_mask;
        if (kind == 1) begin
          mask_model = 4'hF;
        end
        check_register(EXC_MASK, {28'h0, mask_model}, "EXC_MASK after a handshake");
      end else if (kind == 1) begin
        logic [31:0] now_value;
        bit          done_read;
        bit          late;
        bit          early;
        late = request_fall_time > reset_time + 3.5 * CFG_PERIOD;
        early = request_fall_time < reset_time;
        core_late += int'(late);
        core_early += int'(early);
        core_window += int'(!late && !early);
        repeated_acks += int'(ack_rises > 1);
        access(1'b0, EXC_MASK, '0, now_value, done_read);
        if (!completed || !done_read) begin
          fail("handshake under a core reset did not complete");
        end
        if (we) begin
          if (late && now_value !== {28'h0, value}) begin
            fail($sformatf("write caught by a core reset not repeated: %h, expected %h", now_value, value));
          end
          if (early && now_value !== 32'hF) begin
            fail($sformatf("write before a core reset survived it: %h", now_value));
          end
          if (!late && !early && now_value !== {28'h0, value} && now_value !== 32'hF) begin
            fail($sformatf("EXC_MASK %h after a write and a core reset", now_value));
          end
        end else begin
          if (now_value !== 32'hF) begin
            fail($sformatf("EXC_MASK %h after a core reset", now_value));
          end
          if (late && rdata !== 32'hF) begin
            fail($sformatf("read caught by a core reset gives %h, expected the value after reset", rdata));
          end
          if (early && rdata !== {28'h0, old_mask}) begin
            fail($sformatf("read before a core reset gives %h, expected %h", rdata, old_mask));
          end
          if (rdata !== {28'h0, old_mask} && rdata !== 32'hF) begin
            fail($sformatf("read across a core reset gives %h", rdata));
          end
        end
        mask_model = now_value[3:0];
      end else begin
        // The cfg_clk reset leaves the core registers alone
        logic [31:0] now_value;
        bit          done_read;
        cfg_caught++;
        access(1'b0, EXC_MASK, '0, now_value, done_read);
        if (!done_read) begin
          fail("first read after a cfg_clk reset failed");
        end
        if (we) begin
          if (now_value !== {28'h0, value} && now_value !== {28'h0, old_mask}) begin
            fail($sformatf("EXC_MASK %h after a write caught by a cfg_clk reset", now_value));
          end
        end else if (now_value !== {28'h0, old_mask}) begin
          fail($sformatf("EXC_MASK %h changed by a cfg_clk reset", now_value));
        end
        if (completed && !we && rdata !== {28'h0, old_mask}) begin
          fail($sformatf("read across a cfg_clk reset gives %h", rdata));
        end
        mask_model = now_value[3:0];
      end
    end
  endtask

  initial begin
    #30;
    rst_pin_n = 1'b1;
    cfg_rst_pin_n = 1'b1;
    #30;
    reset_values();
    map_test();
    counter_test();
    clear_collision_test();
    core_reset_access_test();
    stopped_clock_test();
    mask_model = 4'h7;
    random_reset_test(600);
    abandon_in_reset = 1'b1;
    hold_limit = 3;
    rst_pin_n = 1'b0;
    #50;
    rst_pin_n = 1'b1;
    reset_values();

    $display("handshakes %0d, core accesses %0d", handshakes, accesses_seen);
    $display("caught by a core reset: %0d late, %0d early, %0d in the window, %0d acknowledged twice; caught by a cfg_clk reset: %0d", core_late, core_early, core_window, repeated_acks, cfg_caught);
    if (core_late < 10 || core_early < 10 || repeated_acks < 5 || cfg_caught < 50) begin
      fail("reset cases not all reached");
    end
    if (errors == 0) begin
      $display("PASS dxu_cfg_port_tb");
    end else begin
      $display("FAIL dxu_cfg_port_tb: %0d errors", errors);
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    #5ms;
    $display("FAIL dxu_cfg_port_tb: watchdog");
    $finish;
  end

endmodule
