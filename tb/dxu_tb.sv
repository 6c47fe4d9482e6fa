`timescale 1ns/1ps

module dxu_tb;
  import dxu_ref_pkg::*;

  // DUT PORTS
  logic         clk;
  logic         rst_n;
  logic [1:0]   iss_valid;
  logic [1:0]   iss_ready;
  logic [5:0]   iss_opcode;
  logic [7:0]   iss_len1;
  logic [7:0]   iss_len2;
  logic [11:0]  iss_slot1;
  logic [11:0]  iss_slot2;
  logic [9:0]   iss_off1;
  logic [9:0]   iss_off2;
  logic [1:0]   iss_rel1;
  logic [1:0]   iss_rel2;
  logic [11:0]  iss_rslot;
  logic [11:0]  iss_tag;
  logic         cmp_valid;
  logic         cmp_thread;
  logic [5:0]   cmp_tag;
  logic         cmp_cc_valid;
  logic [1:0]   cmp_cc;
  logic         cmp_overflow;
  logic         cmp_data_exc;
  logic         cmp_spec_exc;
  logic         cmp_divide_exc;
  logic         cmp_exception;
  logic         fil_valid;
  logic         fil_ready;
  logic         fil_operand;
  logic [5:0]   fil_slot;
  logic         fil_half;
  logic [127:0] fil_data;
  logic         stq_valid;
  logic         stq_ready;
  logic [5:0]   stq_rslot;
  logic [15:0]  stq_mask;
  logic [127:0] stq_data;
  logic         cfg_clk;
  logic         cfg_rst_n;
  logic         cfg_req;
  logic         cfg_we;
  logic [5:0]   cfg_addr;
  logic [31:0]  cfg_wdata;
  logic         cfg_ack;
  logic [31:0]  cfg_rdata;
  logic         test_mode;
  logic         scan_en;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;

  dxu dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .iss_valid      (iss_valid),
    .iss_ready      (iss_ready),
    .iss_opcode     (iss_opcode),
    .iss_len1       (iss_len1),
    .iss_len2       (iss_len2),
    .iss_slot1      (iss_slot1),
    .iss_slot2      (iss_slot2),
    .iss_off1       (iss_off1),
    .iss_off2       (iss_off2),
    .iss_rel1       (iss_rel1),
    .iss_rel2       (iss_rel2),
    .iss_rslot      (iss_rslot),
    .iss_tag        (iss_tag),
    .cmp_valid      (cmp_valid),
    .cmp_thread     (cmp_thread),
    .cmp_tag        (cmp_tag),
    .cmp_cc_valid   (cmp_cc_valid),
    .cmp_cc         (cmp_cc),
    .cmp_overflow   (cmp_overflow),
    .cmp_data_exc   (cmp_data_exc),
    .cmp_spec_exc   (cmp_spec_exc),
    .cmp_divide_exc (cmp_divide_exc),
    .cmp_exception  (cmp_exception),
    .fil_valid      (fil_valid),
    .fil_ready      (fil_ready),
    .fil_operand    (fil_operand),
    .fil_slot       (fil_slot),
    .fil_half       (fil_half),
    .fil_data       (fil_data),
    .stq_valid      (stq_valid),
    .stq_ready      (stq_ready),
    .stq_rslot      (stq_rslot),
    .stq_mask       (stq_mask),
    .stq_data       (stq_data),
    .cfg_clk        (cfg_clk),
    .cfg_rst_n      (cfg_rst_n),
    .cfg_req        (cfg_req),
    .cfg_we         (cfg_we),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_ack        (cfg_ack),
    .cfg_rdata      (cfg_rdata),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // CONSTANTS
  localparam logic [5:0] REG_EXC_MASK     = 6'h00;
  localparam logic [5:0] REG_ERR_FILL     = 6'h01;
  localparam logic [5:0] REG_ERR_DATA     = 6'h02;
  localparam logic [5:0] REG_ERR_SPEC     = 6'h03;
  localparam logic [5:0] REG_ERR_DIVIDE   = 6'h04;
  localparam logic [5:0] REG_ERR_OVERFLOW = 6'h05;
  localparam logic [5:0] REG_MBIST_CTRL   = 6'h08;
  localparam logic [5:0] REG_MBIST_FAIL   = 6'h09;

  localparam int ADD_LATENCY  = 8;     // issue edge to the edge that samples cmp_valid
  localparam int LANE_DEPTH   = 6;     // input register, capture register and four queue entries
  localparam int MUL_BUSY     = 24;    // 8 + ceil(31/d) at the default d = 2
  localparam int DIVIDE_LIMIT = 330;   // DP alone, issue to completion
  localparam int STALL_LIMIT  = 4000;  // cycles without a completion while work is in flight
  // MBIST on an idle block, as the ports see it: fil_ready falls three settling
  // cycles and one idle check after iss_ready, then stays low for three settling
  // cycles, one idle check, 384 march cycles, three tail cycles and the clearing cycle
  localparam int MBIST_FILL_AFTER_ISSUE = 4;
  localparam int MBIST_FILL_LOW         = 392;
  localparam int MBIST_MARCH            = 384;
  // The core takes a start at the fifth clk edge after the second cfg_clk edge
  // of the write: two synchronizer flops, the access, the start register and the
  // MBIST engine.
  localparam int MBIST_START_EDGES      = 5;

  localparam int KIND_PLAIN   = 0;
  localparam int KIND_LATENCY = 1;
  localparam int KIND_TIMED   = 2;

  typedef struct {
    logic [2:0] opcode;
    int         len1;     // bytes
    int         len2;
    int         slot1;
    int         slot2;
    int         off1;
    int         off2;
    bit         rel1;
    bit         rel2;
  } request_t;

  typedef struct {
    request_t   req;
    int         thread;
    int         tag;
    int         rslot;
    int         kind;
    outcome_t   outcome;
    bit         issued;
    longint     issue_cycle;
    longint     done_cycle;
    longint     not_before;   // earliest edge of the issue transfer
    bit [1:0]   reads1;   // halves of buffer A read
    bit [1:0]   reads2;   // halves of buffer B read
    bit [1:0]   frees1;   // halves of buffer A released
    bit [1:0]   frees2;
    logic [127:0] op1;    // fields as read, right-aligned
    logic [127:0] op2;
  } flight_t;

  typedef struct {
    int           buffer;
    int           slot;
    int           half;
    logic [127:0] data;
    longint       not_before;   // earliest edge of the fill transfer
  } fill_t;

  typedef struct {
    int           rslot;
    int           len1;
    logic [127:0] result;
    longint       done_cycle;
    int           thread;
    int           tag;
  } beat_t;

  // BENCH STATE
  real          period_ns;
  string        test_name;
  longint       cycle;
  bit           judge;                 // reset has acted, outputs are checked
  bit           core_in_reset;
  bit           cfg_in_reset;
  bit           freeze_pins;
  int           errors;
  int           epoch;                 // bumped by every core reset
  outcome_t     last_expect;           // of the caller's last issue
  int           last_tag;
  outcome_t     served_expect;         // of the issue server's last booking
  int           served_tag;
  int           long_op_tag;

  // operand buffers as the issue unit intends them
  logic [255:0] image [2][64];
  bit           filled [2][64][2];     // fill sent and not released since
  int           readers [2][64][2];    // issued, uncompleted readers
  int           releasing [2][64][2];  // issued, uncompleted releasers
  int           fills_queued [2][64][2];
  longint       fill_cycle [2][64][2]; // transfer of the last fill
  int           layout_count [2][64][2];
  int           layout_off [2][64][2][16];
  int           layout_len [2][64][2][16];

  flight_t      flight [2][64];        // by thread and tag
  bit           tag_busy [2][64];
  int           next_tag [2];
  bit           rslot_busy [64];
  int           next_rslot;
  int           in_flight;
  int           issue_queue [2][$];    // tags in issue order
  bit           issue_hold [2];
  fill_t        fill_queue [$];
  bit           fill_hold;
  longint       issue_not_before [2];  // given to the instructions booked next
  longint       fill_not_before;       // given to the fills booked next
  bit           stale_read_case;       // tolerate a read booked behind a release of its half
  beat_t        beat_queue [$];
  int           stq_percent;           // chance of stq_ready per cycle

  // scoreboard state
  bit           store_waiting;
  logic [5:0]   held_rslot;
  logic [15:0]  held_mask;
  logic [127:0] held_data;
  longint       last_progress;
  longint       max_cycles;
  logic [3:0]   exc_mask;
  int           count_fill_error;
  int           count_data;
  int           count_spec;
  int           count_divide;
  int           count_overflow;

  // statistics
  longint       completions;
  longint       beats;
  longint       fills_done;
  longint       issued_count [2];
  longint       offered_count [2];
  int           worst_latency [8];     // by opcode, plain instructions
  bit           log_on;
  longint       log_cycle [$];
  int           log_opcode [$];
  int           log_kind [$];
  longint       log_issue [$];
  int           log_tag [$];
  int           log_thread [$];
  longint       beat_log [$];
  longint       ready_low_cycles [2];
  bit           count_ready;
  longint       both_accepted;         // edges at which both threads issued

  // MBIST observation
  bit           mbist_watch;
  longint       mbist_start_cycle;
  longint       mbist_end_cycle;
  longint       mbist_fill_low_cycle;
  bit           mbist_timing_on;
  longint       mbist_issue_fall;      // first edge that sees iss_ready low
  longint       mbist_fill_fall;       // first edge that sees fil_ready low
  longint       mbist_rise;            // first edge that sees both high again

  // register port
  bit           cfg_busy;
  bit           cfg_ack_seen;
  bit           cfg_req_seen;

  // CLOCKS
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.176;
    clk = 1'b0;
    forever begin
      #(period_ns / 2.0) clk = 1'b1;
      #(period_ns / 2.0) clk = 1'b0;
    end
  end

  // The register-port clock starts on an odd picosecond so that its edges never meet clk edges
  initial begin
    cfg_clk = 1'b0;
    #3.333;
    forever begin
      cfg_clk = ~cfg_clk;
      #5.0;
    end
  end

  // REPORTING
  // The run goes on after a failure, so that one run shows several symptoms,
  // and stops at the tenth.
  function automatic void fail(string reason);
    $display("BENCH FAIL %s (test %s, cycle %0d, time %.3f ns)", reason, test_name, cycle, $realtime);
    errors++;
    if (errors >= 10)
      $fatal(1, "BENCH FAIL ten failures, stopping");
  endfunction

  function automatic void bench_rule(string reason);
    $display("BENCH FAIL bench broke an issue-unit rule: %s (cycle %0d)", reason, cycle);
    $fatal(1, "BENCH FAIL bench error");
  endfunction

  function automatic string describe(flight_t f);
    return $sformatf("thread %0d tag %0d opcode %0d L1 %0d L2 %0d A%0d+%0d B%0d+%0d rel %0d%0d rslot %0d op1 %h op2 %h",
                     f.thread, f.tag, f.req.opcode, f.req.len1, f.req.len2, f.req.slot1, f.req.off1,
                     f.req.slot2, f.req.off2, f.req.rel1, f.req.rel2, f.rslot,
                     f.op1 & byte_mask(f.req.len1), f.op2 & byte_mask(f.req.len2));
  endfunction

  // OPERAND DATA
  function automatic logic [3:0] plus_sign();
    int pick;
    pick = $urandom_range(7, 0);
    return pick < 5 ? 4'hC : (pick == 5 ? 4'hA : (pick == 6 ? 4'hE : 4'hF));
  endfunction

  function automatic logic [3:0] minus_sign();
    return $urandom_range(3, 0) == 0 ? 4'hB : 4'hD;
  endfunction

  function automatic number_t random_number(int digits);
    number_t value;
    value = 0;
    for (int i = 0; i < digits; i++)
      value = value * 10 + number_t'($urandom_range(9, 0));
    return value;
  endfunction

  // Packed field with the given magnitude and any sign code of its sign
  function automatic logic [127:0] make_field(number_t magnitude, int bytes, bit negative);
    logic [127:0] field;
    field = packed_number(magnitude, bytes, negative);
    field[3:0] = negative ? minus_sign() : plus_sign();
    return field;
  endfunction

  // styles: 0 mixed, 1 valid only, 2 all nines, 3 zero, 4 one invalid nibble
  function automatic logic [127:0] random_field(int bytes, int style);
    logic [127:0] field;
    int digits;
    int choice;
    int position;
    digits = 2 * bytes - 1;
    choice = style;
    if (style == 0)
      choice = $urandom_range(15, 0) == 0 ? 4 : ($urandom_range(11, 0) == 0 ? 2 : ($urandom_range(11, 0) == 0 ? 3 : 1));
    case (choice)
      2:       field = make_field(power_of_ten(digits) - 1, bytes, $urandom_range(1, 0) == 1);
      3:       field = make_field(0, bytes, $urandom_range(1, 0) == 1);
      default: field = make_field(random_number($urandom_range(digits, 0)), bytes, $urandom_range(1, 0) == 1);
    endcase
    if (choice == 4) begin
      position = $urandom_range(digits, 0);
      if (position == 0)
        field[3:0] = 4'($urandom_range(9, 0));
      else
        field[4*position +: 4] = 4'($urandom_range(15, 10));
    end
    return field;
  endfunction

  function automatic bit [1:0] halves_of(int off, int len);
    bit [1:0] halves;
    halves = 2'b00;
    if (off < 16)
      halves[0] = 1'b1;
    if (off + len - 1 >= 16)
      halves[1] = 1'b1;
    return halves;
  endfunction

  function automatic request_t make_request(logic [2:0] opcode, int len1, int slot1, int off1, bit rel1,
                                            int len2, int slot2, int off2, bit rel2);
    request_t r;
    r.opcode = opcode;
    r.len1 = len1;
    r.slot1 = slot1;
    r.off1 = off1;
    r.rel1 = rel1;
    r.len2 = len2;
    r.slot2 = slot2;
    r.off2 = off2;
    r.rel2 = rel2;
    return r;
  endfunction

  // INITIAL STATE
  function automatic void clear_operands();
    for (int b = 0; b < 2; b++)
      for (int s = 0; s < 64; s++) begin
        image[b][s] = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
        for (int h = 0; h < 2; h++) begin
          filled[b][s][h] = 1'b0;
          readers[b][s][h] = 0;
          releasing[b][s][h] = 0;
          fills_queued[b][s][h] = 0;
          fill_cycle[b][s][h] = 0;
          layout_count[b][s][h] = 0;
        end
      end
  endfunction

  function automatic void flush_core_state();
    epoch++;
    clear_operands();
    for (int t = 0; t < 2; t++) begin
      for (int g = 0; g < 64; g++)
        tag_busy[t][g] = 1'b0;
      issue_queue[t].delete();
    end
    for (int r = 0; r < 64; r++)
      rslot_busy[r] = 1'b0;
    in_flight = 0;
    fill_queue.delete();
    beat_queue.delete();
    store_waiting = 1'b0;
    exc_mask = 4'hF;
    count_fill_error = 0;
    count_data = 0;
    count_spec = 0;
    count_divide = 0;
    count_overflow = 0;
    mbist_watch = 1'b0;
  endfunction

  task automatic init_bench();
    cycle = 0;
    epoch = 0;
    judge = 1'b0;
    errors = 0;
    core_in_reset = 1'b1;
    cfg_in_reset = 1'b1;
    freeze_pins = 1'b0;
    next_tag[0] = 0;
    next_tag[1] = 0;
    next_rslot = 0;
    issue_hold[0] = 1'b0;
    issue_hold[1] = 1'b0;
    fill_hold = 1'b0;
    issue_not_before[0] = 0;
    issue_not_before[1] = 0;
    fill_not_before = 0;
    stale_read_case = 1'b0;
    stq_percent = 100;
    flush_core_state();
    last_progress = 0;
    max_cycles = 200000;
    completions = 0;
    beats = 0;
    fills_done = 0;
    for (int t = 0; t < 2; t++) begin
      issued_count[t] = 0;
      offered_count[t] = 0;
      ready_low_cycles[t] = 0;
    end
    for (int i = 0; i < 8; i++)
      worst_latency[i] = 0;
    log_on = 1'b0;
    count_ready = 1'b0;
    both_accepted = 0;
    mbist_start_cycle = 0;
    mbist_end_cycle = 0;
    mbist_fill_low_cycle = 0;
    mbist_timing_on = 1'b0;
    cfg_busy = 1'b0;
    cfg_ack_seen = 1'b0;
    cfg_req_seen = 1'b0;
    iss_valid = 2'b00;
    iss_opcode = '0;
    iss_len1 = '0;
    iss_len2 = '0;
    iss_slot1 = '0;
    iss_slot2 = '0;
    iss_off1 = '0;
    iss_off2 = '0;
    iss_rel1 = '0;
    iss_rel2 = '0;
    iss_rslot = '0;
    iss_tag = '0;
    fil_valid = 1'b0;
    fil_operand = 1'b0;
    fil_slot = '0;
    fil_half = 1'b0;
    fil_data = '0;
    stq_ready = 1'b0;
    cfg_req = 1'b0;
    cfg_we = 1'b0;
    cfg_addr = '0;
    cfg_wdata = '0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
  endtask

  // ISSUE UNIT
  task automatic allocate(int thread, output int tag, output int rslot);
    int waited;
    waited = 0;
    tag = -1;
    rslot = -1;
    while (tag < 0 || rslot < 0) begin
      for (int i = 0; i < 64 && tag < 0; i++)
        if (!tag_busy[thread][(next_tag[thread] + i) % 64])
          tag = (next_tag[thread] + i) % 64;
      for (int i = 0; i < 64 && rslot < 0; i++)
        if (!rslot_busy[(next_rslot + i) % 64])
          rslot = (next_rslot + i) % 64;
      if (tag < 0 || rslot < 0) begin
        tag = -1;
        rslot = -1;
        @(negedge clk);
        waited++;
        if (waited > 20000)
          fail("no free tag or result slot for 20000 cycles");
      end
    end
    next_tag[thread] = (tag + 1) % 64;
    next_rslot = (rslot + 1) % 64;
  endtask

  // Books one instruction as issued and queues it on its lane. The expected
  // outcome is taken from the intended operand images now, which the refill
  // rules keep unchanged until the instruction has read them.
  task automatic issue_body(int thread, request_t r, int kind);
    flight_t f;
    logic [127:0] op1;
    logic [127:0] op2;
    bit spec;
    int tag;
    int rslot;
    int start_epoch;

    start_epoch = epoch;
    served_tag = -1;
    allocate(thread, tag, rslot);
    if (epoch != start_epoch)
      return;
    served_tag = tag;
    op1 = slot_field(image[0][r.slot1], r.off1, r.len1);
    op2 = slot_field(image[1][r.slot2], r.off2, r.len2);
    f.req = r;
    f.op1 = op1;
    f.op2 = op2;
    f.thread = thread;
    f.tag = tag;
    f.rslot = rslot;
    f.kind = kind;
    f.issued = 1'b0;
    f.issue_cycle = 0;
    f.done_cycle = 0;
    f.not_before = issue_not_before[thread];
    f.outcome = compute(r.opcode, 4'(r.len1 - 1), 4'(r.len2 - 1), 5'(r.off1), 5'(r.off2), op1, op2);
    spec = f.outcome.spec_exc;
    served_expect = f.outcome;
    f.reads1 = (!spec && reads_operand1(r.opcode)) ? halves_of(r.off1, r.len1) : 2'b00;
    f.reads2 = (!spec && reads_operand2(r.opcode)) ? halves_of(r.off2, r.len2) : 2'b00;
    f.frees1 = (!spec && r.rel1 && (reads_operand1(r.opcode) || r.opcode == OP_RELEASE)) ?
               halves_of(r.off1, r.len1) : 2'b00;
    f.frees2 = (!spec && r.rel2 && (reads_operand2(r.opcode) || r.opcode == OP_RELEASE)) ?
               halves_of(r.off2, r.len2) : 2'b00;

    // RELEASE waits for no valid bit, so a fill still on its way would set the
    // half again after the release. It is booked once its fills are written.
    if (r.opcode == OP_RELEASE)
      for (int h = 0; h < 2; h++)
        while ((f.frees1[h] && (fills_queued[0][r.slot1][h] != 0 || cycle < fill_cycle[0][r.slot1][h] + 2)) ||
               (f.frees2[h] && (fills_queued[1][r.slot2][h] != 0 || cycle < fill_cycle[1][r.slot2][h] + 2)))
          @(negedge clk);

    for (int h = 0; h < 2; h++) begin
      if (f.reads1[h] && !filled[0][r.slot1][h] && !stale_read_case)
        bench_rule($sformatf("read of unfilled half A%0d.%0d", r.slot1, h));
      if (f.reads2[h] && !filled[1][r.slot2][h] && !stale_read_case)
        bench_rule($sformatf("read of unfilled half B%0d.%0d", r.slot2, h));
      if (f.frees1[h] && readers[0][r.slot1][h] != 0)
        bench_rule($sformatf("release of A%0d.%0d while it is read", r.slot1, h));
      if (f.frees2[h] && readers[1][r.slot2][h] != 0)
        bench_rule($sformatf("release of B%0d.%0d while it is read", r.slot2, h));
    end
    for (int h = 0; h < 2; h++) begin
      readers[0][r.slot1][h] += int'(f.reads1[h]);
      readers[1][r.slot2][h] += int'(f.reads2[h]);
      if (f.frees1[h]) begin
        filled[0][r.slot1][h] = 1'b0;
        releasing[0][r.slot1][h]++;
      end
      if (f.frees2[h]) begin
        filled[1][r.slot2][h] = 1'b0;
        releasing[1][r.slot2][h]++;
      end
    end

    flight[thread][tag] = f;
    tag_busy[thread][tag] = 1'b1;
    rslot_busy[rslot] = 1'b1;
    in_flight++;
    issue_queue[thread].push_back(tag);
  endtask

  function automatic bit refillable(int b, int s, int h);
    return !filled[b][s][h] && releasing[b][s][h] == 0 && readers[b][s][h] == 0;
  endfunction

  // A fill to a valid half is a protocol error, sent only when asked for
  // A burst repeats protocol-error fills into a half that stays valid throughout.
  task automatic send_fill_body(int b, int s, int h, logic [127:0] data, bit protocol_error, bit burst);
    fill_t f;
    if (!protocol_error && !refillable(b, s, h) &&
        !(stale_read_case && !filled[b][s][h] && releasing[b][s][h] == 0))
      bench_rule($sformatf("refill of %s%0d.%0d before its release completed", b ? "B" : "A", s, h));
    if (protocol_error && (!filled[b][s][h] || readers[b][s][h] != 0 || (fills_queued[b][s][h] != 0 && !burst)))
      bench_rule("protocol-error fill needs a settled, unread valid half");
    if (protocol_error)
      count_fill_error++;
    image[b][s][255 - 128 * h -: 128] = data;
    filled[b][s][h] = 1'b1;
    fills_queued[b][s][h]++;
    f.buffer = b;
    f.slot = s;
    f.half = h;
    f.data = data;
    f.not_before = fill_not_before;
    fill_queue.push_back(f);
  endtask

  // One half of packed fields laid end to end, sign nibbles included
  task automatic fill_fields_body(int b, int s, int h, int style, int max_len);
    logic [127:0] data;
    logic [127:0] field;
    int off;
    int len;
    int n;
    data = '0;
    off = 0;
    n = 0;
    while (off < 16) begin
      len = $urandom_range(16 - off < max_len ? 16 - off : max_len, 1);
      if ($urandom_range(3, 0) == 0)
        len = 16 - off < max_len ? 16 - off : max_len;
      field = random_field(len, style);
      data = data | ((field & byte_mask(len)) << (8 * (16 - off - len)));
      layout_off[b][s][h][n] = 16 * h + off;
      layout_len[b][s][h][n] = len;
      n++;
      off += len;
    end
    layout_count[b][s][h] = n;
    send_fill_body(b, s, h, data, 1'b0, 1'b0);
  endtask

  // A single field placed at a random offset of a free half, for one use with release
  task automatic place_operand_body(int b, logic [127:0] field, int len, int slot_lo, int slot_hi,
                                    output int slot, output int off);
    logic [127:0] data;
    int start;
    int inner;
    int waited;
    start = $urandom_range(2 * (slot_hi - slot_lo + 1) - 1, 0);
    slot = -1;
    waited = 0;
    while (slot < 0) begin
      for (int i = 0; i < 2 * (slot_hi - slot_lo + 1) && slot < 0; i++) begin
        int k;
        k = (start + i) % (2 * (slot_hi - slot_lo + 1));
        if (refillable(b, slot_lo + k / 2, k % 2)) begin
          slot = slot_lo + k / 2;
          off = 16 * (k % 2);
        end
      end
      if (slot < 0) begin
        @(negedge clk);
        waited++;
        if (waited > 20000)
          fail("no free operand half for 20000 cycles");
      end
    end
    inner = $urandom_range(16 - len, 0);
    data = {$urandom, $urandom, $urandom, $urandom};
    data = (data & ~(byte_mask(len) << (8 * (16 - inner - len)))) |
           ((field & byte_mask(len)) << (8 * (16 - inner - len)));
    layout_count[b][slot][off / 16] = 0;
    send_fill_body(b, slot, off / 16, data, 1'b0, 1'b0);
    off = off + inner;
  endtask

  // Random resident field of buffer b in slots lo to hi, halves that are filled
  task automatic pick_field(int b, int lo, int hi, output int slot, output int off, output int len);
    int s;
    int h;
    int n;
    int tries;
    tries = 0;
    forever begin
      s = $urandom_range(hi, lo);
      h = $urandom_range(1, 0);
      if (filled[b][s][h] && layout_count[b][s][h] != 0) begin
        n = $urandom_range(layout_count[b][s][h] - 1, 0);
        slot = s;
        off = layout_off[b][s][h][n];
        len = layout_len[b][s][h][n];
        return;
      end
      tries++;
      if (tries % 64 == 0)
        @(negedge clk);
      if (tries > 640000)
        fail("no resident field to read");
    end
  endtask

  function automatic bit unread(int b, int slot, int off, int len);
    bit [1:0] halves;
    halves = halves_of(off, len);
    for (int h = 0; h < 2; h++)
      if (halves[h] && readers[b][slot][h] != 0)
        return 1'b0;
    return 1'b1;
  endfunction

  task automatic wait_unread(int b, int slot, int off, int len);
    int waited;
    waited = 0;
    while (!unread(b, slot, off, len)) begin
      @(negedge clk);
      waited++;
      if (waited > 5000)
        fail("readers of a half did not complete within 5000 cycles");
    end
  endtask

  // mixes: 0 AP SP ZAP CP, 1 AP SP ZAP
  task automatic random_add(int thread, int mix, int lo, int hi, int release_percent, int kind = KIND_PLAIN);
    request_t r;
    logic [2:0] opcode;
    int slot1;
    int off1;
    int len1;
    int slot2;
    int off2;
    int len2;
    opcode = 3'($urandom_range(mix == 0 ? 3 : 2, 0));
    pick_field(0, lo, hi, slot1, off1, len1);
    pick_field(1, lo, hi, slot2, off2, len2);
    r = make_request(opcode, len1, slot1, off1, 1'b0, len2, slot2, off2, 1'b0);
    if (opcode == OP_ZAP) begin
      r.len1 = $urandom_range(16, 1);
      r.slot1 = $urandom_range(63, 0);
      r.off1 = $urandom_range(31, 0);
      r.rel1 = $urandom_range(1, 0);
    end
    else if ($urandom_range(99, 0) < release_percent && unread(0, slot1, off1, len1))
      r.rel1 = 1'b1;
    if ($urandom_range(99, 0) < release_percent && unread(1, slot2, off2, len2))
      r.rel2 = 1'b1;
    issue(thread, r, kind);
  endtask

  // STREAM AGENTS
  // One process per lane offers adds while its count lasts. Tests start them and
  // wait, which avoids fork and join, because the simulator mishandles a join in
  // a long process that it splits.
  int stream_left [2];
  int stream_mix [2];
  int stream_lo [2];
  int stream_hi [2];
  int stream_release [2];
  int stream_depth [2];

  task automatic start_stream(int thread, int count, int mix, int lo, int hi, int release_percent, int depth);
    stream_mix[thread] = mix;
    stream_lo[thread] = lo;
    stream_hi[thread] = hi;
    stream_release[thread] = release_percent;
    stream_depth[thread] = depth;
    stream_left[thread] = count;
  endtask

  task automatic wait_streams();
    while (stream_left[0] != 0 || stream_left[1] != 0)
      @(negedge clk);
  endtask

  task automatic stream_agent(int thread);
    forever begin
      while (stream_left[thread] == 0)
        @(negedge clk);
      while (issue_queue[thread].size() >= stream_depth[thread])
        @(negedge clk);
      random_add(thread, stream_mix[thread], stream_lo[thread], stream_hi[thread], stream_release[thread]);
      stream_left[thread]--;
    end
  endtask

  initial begin
    stream_left[0] = 0;
    stream_left[1] = 0;
    stream_agent(0);
  end

  initial begin
    #0.001;
    stream_agent(1);
  end

  // Refills released halves of slots lo to hi while enabled
  bit refill_on;
  int refill_lo;
  int refill_hi;
  int refill_style;
  int refill_next;

  always @(negedge clk) begin
    if (refill_on && !core_in_reset && fill_queue.size() < 2) begin
      for (int i = 0; i < 4 * (refill_hi - refill_lo + 1); i++) begin
        int k;
        int b;
        int s;
        int h;
        k = (refill_next + i) % (4 * (refill_hi - refill_lo + 1));
        b = k % 2;
        h = (k / 2) % 2;
        s = refill_lo + k / 4;
        if (refillable(b, s, h)) begin
          fill_fields_body(b, s, h, refill_style, 16);
          refill_next = k + 1;
          break;
        end
      end
    end
  end

  // PIN DRIVERS
  always @(negedge clk) begin
    if (!freeze_pins) begin
      for (int t = 0; t < 2; t++) begin
        if (issue_queue[t].size() != 0 && !issue_hold[t] && !core_in_reset &&
            cycle + 1 >= flight[t][issue_queue[t][0]].not_before) begin
          flight_t f;
          f = flight[t][issue_queue[t][0]];
          iss_valid[t] = 1'b1;
          iss_opcode[3*t +: 3] = f.req.opcode;
          iss_len1[4*t +: 4] = 4'(f.req.len1 - 1);
          iss_len2[4*t +: 4] = 4'(f.req.len2 - 1);
          iss_slot1[6*t +: 6] = 6'(f.req.slot1);
          iss_slot2[6*t +: 6] = 6'(f.req.slot2);
          iss_off1[5*t +: 5] = 5'(f.req.off1);
          iss_off2[5*t +: 5] = 5'(f.req.off2);
          iss_rel1[t] = f.req.rel1;
          iss_rel2[t] = f.req.rel2;
          iss_rslot[6*t +: 6] = 6'(f.rslot);
          iss_tag[6*t +: 6] = 6'(f.tag);
        end
        else begin
          iss_valid[t] = 1'b0;
          iss_opcode[3*t +: 3] = 3'($urandom);
          iss_len1[4*t +: 4] = 4'($urandom);
          iss_len2[4*t +: 4] = 4'($urandom);
          iss_slot1[6*t +: 6] = 6'($urandom);
          iss_slot2[6*t +: 6] = 6'($urandom);
          iss_off1[5*t +: 5] = 5'($urandom);
          iss_off2[5*t +: 5] = 5'($urandom);
          iss_rel1[t] = 1'($urandom);
          iss_rel2[t] = 1'($urandom);
          iss_rslot[6*t +: 6] = 6'($urandom);
          iss_tag[6*t +: 6] = 6'($urandom);
        end
      end
      if (fill_queue.size() != 0 && !fill_hold && !core_in_reset && cycle + 1 >= fill_queue[0].not_before) begin
        fil_valid = 1'b1;
        fil_operand = 1'(fill_queue[0].buffer);
        fil_slot = 6'(fill_queue[0].slot);
        fil_half = 1'(fill_queue[0].half);
        fil_data = fill_queue[0].data;
      end
      else begin
        fil_valid = 1'b0;
        fil_operand = 1'($urandom);
        fil_slot = 6'($urandom);
        fil_half = 1'($urandom);
        fil_data = {$urandom, $urandom, $urandom, $urandom};
      end
      stq_ready = $urandom_range(99, 0) < stq_percent;
    end
  end

  // SCOREBOARD
  always @(posedge clk) begin
    cycle++;
    if (cycle > max_cycles)
      fail($sformatf("watchdog: test still running after %0d cycles", max_cycles));
    if (judge)
      check_edge();
  end

  task automatic check_edge();
    if (core_in_reset) begin
      if (iss_ready !== 2'b00 || fil_ready !== 1'b0 || cmp_valid !== 1'b0 || stq_valid !== 1'b0)
        fail($sformatf("ready or valid output high during core reset (iss_ready %b fil_ready %b cmp_valid %b stq_valid %b)",
                       iss_ready, fil_ready, cmp_valid, stq_valid));
      store_waiting = 1'b0;
      last_progress = cycle;
      return;
    end
    if ($isunknown({iss_ready, fil_ready, cmp_valid, stq_valid}))
      fail("unknown value on a ready or valid output");

    if (mbist_watch)
      watch_mbist();
    if (mbist_timing_on)
      time_mbist();

    for (int t = 0; t < 2; t++) begin
      if (count_ready && !iss_ready[t])
        ready_low_cycles[t]++;
      if (iss_valid[t])
        offered_count[t]++;
      if (iss_valid[t] && iss_ready[t])
        accept_issue(t);
    end
    if (iss_valid === 2'b11 && iss_ready === 2'b11)
      both_accepted++;
    if (fil_valid && fil_ready)
      accept_fill();
    if (cmp_valid)
      check_completion();
    check_store();

    if (in_flight == 0)
      last_progress = cycle;
    if (cycle - last_progress > STALL_LIMIT)
      report_stall();
  endtask

  task automatic accept_issue(int t);
    int tag;
    if (issue_queue[t].size() == 0)
      fail($sformatf("issue transfer on thread %0d with nothing offered", t));
    tag = issue_queue[t].pop_front();
    flight[t][tag].issued = 1'b1;
    flight[t][tag].issue_cycle = cycle;
    issued_count[t]++;
  endtask

  task automatic accept_fill();
    fill_t f;
    if (fill_queue.size() == 0)
      fail("fill transfer with nothing offered");
    f = fill_queue.pop_front();
    fills_queued[f.buffer][f.slot][f.half]--;
    fill_cycle[f.buffer][f.slot][f.half] = cycle;
    fills_done++;
  endtask

  task automatic check_completion();
    flight_t f;
    outcome_t e;
    int t;
    int g;
    int latency;
    beat_t b;
    t = int'(cmp_thread);
    g = int'(cmp_tag);
    if (!tag_busy[t][g] || !flight[t][g].issued)
      fail($sformatf("completion of thread %0d tag %0d, which is not in flight", t, g));
    f = flight[t][g];
    e = f.outcome;
    if (cmp_cc_valid !== e.cc_valid || (e.cc_valid && cmp_cc !== e.cc) || cmp_overflow !== e.overflow ||
        cmp_data_exc !== e.data_exc || cmp_spec_exc !== e.spec_exc || cmp_divide_exc !== e.divide_exc ||
        cmp_exception !== exception_of(e, exc_mask))
      fail($sformatf("completion differs: %s got cc_valid %b cc %0d ovf %b data %b spec %b div %b exc %b, expected cc_valid %b cc %0d ovf %b data %b spec %b div %b exc %b (mask %h)",
                     describe(f), cmp_cc_valid, cmp_cc, cmp_overflow, cmp_data_exc, cmp_spec_exc,
                     cmp_divide_exc, cmp_exception, e.cc_valid, e.cc, e.overflow, e.data_exc,
                     e.spec_exc, e.divide_exc, exception_of(e, exc_mask), exc_mask));

    latency = int'(cycle - f.issue_cycle);
    if (f.kind == KIND_LATENCY) begin
      if (f.req.opcode inside {OP_AP, OP_SP, OP_ZAP, OP_CP, OP_RELEASE} && latency != ADD_LATENCY)
        fail($sformatf("latency %0d, not %0d, with operands resident and no contention: %s",
                       latency, ADD_LATENCY, describe(f)));
      if ((f.req.opcode == OP_RESERVED || f.outcome.spec_exc) && latency > 10)
        fail($sformatf("latency %0d above 10: %s", latency, describe(f)));
      if (latency > worst_latency[f.req.opcode])
        worst_latency[f.req.opcode] = latency;
    end

    if (e.write) begin
      b.rslot = f.rslot;
      b.len1 = f.req.len1;
      b.result = e.result;
      b.done_cycle = cycle;
      b.thread = t;
      b.tag = g;
      beat_queue.push_back(b);
    end
    else
      rslot_busy[f.rslot] = 1'b0;

    for (int h = 0; h < 2; h++) begin
      readers[0][f.req.slot1][h] -= int'(f.reads1[h]);
      readers[1][f.req.slot2][h] -= int'(f.reads2[h]);
      releasing[0][f.req.slot1][h] -= int'(f.frees1[h]);
      releasing[1][f.req.slot2][h] -= int'(f.frees2[h]);
    end
    count_data += int'(e.data_exc);
    count_spec += int'(e.spec_exc);
    count_divide += int'(e.divide_exc);
    count_overflow += int'(e.overflow);

    if (log_on) begin
      log_cycle.push_back(cycle);
      log_opcode.push_back(int'(f.req.opcode));
      log_kind.push_back(f.kind);
      log_issue.push_back(f.issue_cycle);
      log_tag.push_back(g);
      log_thread.push_back(t);
    end
    flight[t][g].done_cycle = cycle;
    tag_busy[t][g] = 1'b0;
    in_flight--;
    completions++;
    last_progress = cycle;
  endtask

  task automatic check_store();
    beat_t b;
    logic [127:0] mask;
    if (store_waiting) begin
      if (stq_valid !== 1'b1)
        fail("stq_valid fell before its beat was taken");
      else if (stq_rslot !== held_rslot || stq_mask !== held_mask ||
               (stq_data & byte_mask(16)) !== held_data)
        fail("store beat changed while stq_ready was low");
    end
    if (stq_valid && stq_ready) begin
      if (beat_queue.size() == 0)
        fail($sformatf("store beat for result slot %0d with no result waiting", stq_rslot));
      b = beat_queue.pop_front();
      mask = byte_mask(b.len1);
      if (stq_rslot !== 6'(b.rslot) || stq_mask !== 16'((1 << b.len1) - 1) ||
          (stq_data & mask) !== (b.result & mask))
        fail($sformatf("store beat differs: got rslot %0d mask %h data %h, expected rslot %0d mask %h data %h (thread %0d tag %0d)",
                       stq_rslot, stq_mask, stq_data & mask, b.rslot, 16'((1 << b.len1) - 1),
                       b.result & mask, b.thread, b.tag));
      if (cycle < b.done_cycle + 2)
        fail($sformatf("store beat %0d cycles after its completion, earlier than two", cycle - b.done_cycle));
      rslot_busy[b.rslot] = 1'b0;
      beats++;
      if (log_on)
        beat_log.push_back(cycle);
    end
    store_waiting = stq_valid && !stq_ready;
    held_rslot = stq_rslot;
    held_mask = stq_mask;
    held_data = stq_data & byte_mask(16);
  endtask

  task automatic report_stall();
    string text;
    text = "";
    for (int t = 0; t < 2; t++)
      for (int g = 0; g < 64; g++)
        if (tag_busy[t][g])
          text = {text, $sformatf("\n  %s issued %0d at cycle %0d", describe(flight[t][g]),
                                  flight[t][g].issued, flight[t][g].issue_cycle)};
    $display("in flight:%s", text);
    fail($sformatf("no completion for %0d cycles with %0d instructions in flight", STALL_LIMIT, in_flight));
  endtask

  // MBIST end: the first edge at which an issue lane is ready again. Every
  // valid bit was cleared before it, so only fills still queued survive.
  task automatic watch_mbist();
    if (!fil_ready && mbist_fill_low_cycle == 0)
      mbist_fill_low_cycle = cycle;
    if (iss_ready != 2'b00) begin
      if (cycle - mbist_start_cycle < 300)
        fail($sformatf("iss_ready high %0d cycles after an MBIST start, before the run can have ended",
                       cycle - mbist_start_cycle));
      if (mbist_fill_low_cycle == 0)
        fail("fil_ready never fell during the MBIST run");
      mbist_end_cycle = cycle;
      mbist_watch = 1'b0;
      for (int b = 0; b < 2; b++)
        for (int s = 0; s < 64; s++)
          for (int h = 0; h < 2; h++) begin
            if (readers[b][s][h] != 0 || releasing[b][s][h] != 0)
              fail("MBIST ran while an instruction was still in flight");
            if (fills_queued[b][s][h] == 0) begin
              filled[b][s][h] = 1'b0;
              layout_count[b][s][h] = 0;
            end
          end
    end
  endtask

  task automatic time_mbist();
    if (mbist_issue_fall == 0 && iss_ready === 2'b00)
      mbist_issue_fall = cycle;
    if (mbist_issue_fall != 0 && mbist_fill_fall == 0 && fil_ready === 1'b0)
      mbist_fill_fall = cycle;
    if (mbist_fill_fall != 0 && mbist_rise == 0 && iss_ready !== 2'b00) begin
      mbist_rise = cycle;
      if (iss_ready !== 2'b11 || fil_ready !== 1'b1)
        fail($sformatf("end of an MBIST run: iss_ready %b fil_ready %b, expected both to rise at one edge", iss_ready, fil_ready));
    end
  endtask

  // REGISTER PORT
  always @(posedge cfg_clk) begin
    if (judge && !cfg_in_reset) begin
      if (!cfg_ack && cfg_rdata !== 32'h0)
        fail($sformatf("cfg_rdata %h while cfg_ack is low", cfg_rdata));
      if (cfg_ack && !cfg_ack_seen && !cfg_req_seen)
        fail("cfg_ack rose without a request");
    end
    if (judge && cfg_in_reset && cfg_ack !== 1'b0)
      fail("cfg_ack high during register-port reset");
    cfg_ack_seen = cfg_ack;
    cfg_req_seen = cfg_req;
  end

  task automatic cfg_access_body(bit we, logic [5:0] addr, logic [31:0] wdata, output logic [31:0] rdata);
    int waited;
    while (cfg_busy)
      @(negedge cfg_clk);
    cfg_busy = 1'b1;
    @(negedge cfg_clk);
    cfg_we = we;
    cfg_addr = addr;
    cfg_wdata = wdata;
    cfg_req = 1'b1;
    waited = 0;
    do begin
      @(posedge cfg_clk);
      waited++;
      if (waited > 400)
        fail($sformatf("no cfg_ack for the access to address %h", addr));
    end while (cfg_ack !== 1'b1);
    rdata = cfg_rdata;
    @(negedge cfg_clk);
    cfg_req = 1'b0;
    cfg_we = 1'($urandom);
    cfg_addr = 6'($urandom);
    cfg_wdata = $urandom;
    waited = 0;
    do begin
      @(posedge cfg_clk);
      waited++;
      if (waited > 400)
        fail($sformatf("cfg_ack stays high after the access to address %h", addr));
    end while (cfg_ack !== 1'b0);
    cfg_busy = 1'b0;
  endtask

  // SERVICE PROCESSES
  // Each heavy body runs in one process, because the simulator inlines a task
  // at every call site. Callers hand over their arguments and wait for the result,
  // then let one picosecond pass so that long chains of calls do not stack up in
  // one time step beyond the simulator's convergence limit.
  typedef struct {
    int       thread;
    request_t req;
    int       kind;
    int       epoch;
  } issue_call_t;

  typedef struct {
    int           command;   // 0 one half, 1 packed fields, 2 one operand
    int           buffer;
    int           slot;
    int           half;
    logic [127:0] data;
    bit           protocol_error;
    bit           burst;
    int           style;
    int           max_len;
    int           len;
    int           lo;
    int           hi;
  } fill_call_t;

  typedef struct {
    bit           we;
    logic [5:0]   addr;
    logic [31:0]  wdata;
  } cfg_call_t;

  issue_call_t  issue_calls [$];
  int           issue_tickets;
  int           issue_served;
  int           issue_result_tag [int];
  outcome_t     issue_result_outcome [int];
  fill_call_t   fill_calls [$];
  int           fill_tickets;
  int           fill_served;
  int           fill_result_slot [int];
  int           fill_result_off [int];
  cfg_call_t    cfg_calls [$];
  int           cfg_tickets;
  int           cfg_served;
  logic [31:0]  cfg_result [int];

  initial begin
    issue_tickets = 0;
    issue_served = 0;
    #0.001;
    forever begin
      issue_call_t c;
      while (issue_tickets == issue_served)
        @(issue_tickets);
      c = issue_calls.pop_front();
      // a request made before a core reset is dropped, its operands are gone
      served_tag = -1;
      if (c.epoch == epoch)
        issue_body(c.thread, c.req, c.kind);
      issue_result_tag[issue_served] = served_tag;
      issue_result_outcome[issue_served] = served_expect;
      issue_served++;
    end
  end

  initial begin
    fill_tickets = 0;
    fill_served = 0;
    #0.001;
    forever begin
      fill_call_t c;
      int slot;
      int off;
      while (fill_tickets == fill_served)
        @(fill_tickets);
      c = fill_calls.pop_front();
      slot = c.slot;
      off = 0;
      case (c.command)
        0:       send_fill_body(c.buffer, c.slot, c.half, c.data, c.protocol_error, c.burst);
        1:       fill_fields_body(c.buffer, c.slot, c.half, c.style, c.max_len);
        default: place_operand_body(c.buffer, c.data, c.len, c.lo, c.hi, slot, off);
      endcase
      fill_result_slot[fill_served] = slot;
      fill_result_off[fill_served] = off;
      fill_served++;
    end
  end

  initial begin
    cfg_tickets = 0;
    cfg_served = 0;
    #0.001;
    forever begin
      cfg_call_t c;
      logic [31:0] data;
      while (cfg_tickets == cfg_served)
        @(cfg_tickets);
      c = cfg_calls.pop_front();
      cfg_access_body(c.we, c.addr, c.wdata, data);
      cfg_result[cfg_served] = data;
      cfg_served++;
    end
  end

  task automatic issue(int thread, request_t r, int kind = KIND_PLAIN);
    issue_call_t c;
    int ticket;
    c.thread = thread;
    c.req = r;
    c.kind = kind;
    c.epoch = epoch;
    issue_calls.push_back(c);
    ticket = issue_tickets++;
    while (issue_served <= ticket)
      @(issue_served);
    last_tag = issue_result_tag[ticket];
    last_expect = issue_result_outcome[ticket];
    issue_result_tag.delete(ticket);
    issue_result_outcome.delete(ticket);
    #0.001;
  endtask

  task automatic fill_call(fill_call_t c, output int slot, output int off);
    int ticket;
    fill_calls.push_back(c);
    ticket = fill_tickets++;
    while (fill_served <= ticket)
      @(fill_served);
    slot = fill_result_slot[ticket];
    off = fill_result_off[ticket];
    fill_result_slot.delete(ticket);
    fill_result_off.delete(ticket);
    #0.001;
  endtask

  task automatic send_fill(int b, int s, int h, logic [127:0] data, bit protocol_error = 1'b0, bit burst = 1'b0);
    fill_call_t c;
    int slot;
    int off;
    c.command = 0;
    c.buffer = b;
    c.slot = s;
    c.half = h;
    c.data = data;
    c.protocol_error = protocol_error;
    c.burst = burst;
    fill_call(c, slot, off);
  endtask

  task automatic fill_fields(int b, int s, int h, int style, int max_len = 16);
    fill_call_t c;
    int slot;
    int off;
    c.command = 1;
    c.buffer = b;
    c.slot = s;
    c.half = h;
    c.style = style;
    c.max_len = max_len;
    fill_call(c, slot, off);
  endtask

  task automatic place_operand(int b, logic [127:0] field, int len, int slot_lo, int slot_hi,
                               output int slot, output int off);
    fill_call_t c;
    c.command = 2;
    c.buffer = b;
    c.data = field;
    c.len = len;
    c.lo = slot_lo;
    c.hi = slot_hi;
    fill_call(c, slot, off);
  endtask

  task automatic cfg_access(bit we, logic [5:0] addr, logic [31:0] wdata, output logic [31:0] rdata);
    cfg_call_t c;
    int ticket;
    c.we = we;
    c.addr = addr;
    c.wdata = wdata;
    cfg_calls.push_back(c);
    ticket = cfg_tickets++;
    while (cfg_served <= ticket)
      @(cfg_served);
    rdata = cfg_result[ticket];
    cfg_result.delete(ticket);
    #0.001;
  endtask

  task automatic cfg_write(logic [5:0] addr, logic [31:0] data);
    logic [31:0] unused;
    cfg_access(1'b1, addr, data, unused);
    if (addr == REG_EXC_MASK)
      exc_mask = data[3:0];
  endtask

  task automatic cfg_read(logic [5:0] addr, output logic [31:0] data);
    cfg_access(1'b0, addr, 32'h0, data);
  endtask

  task automatic expect_register(logic [5:0] addr, logic [31:0] mask, logic [31:0] value, string what);
    logic [31:0] data;
    cfg_read(addr, data);
    if ((data & mask) !== (value & mask))
      fail($sformatf("%s: register %h reads %h, expected %h", what, addr, data & mask, value & mask));
  endtask

  function automatic logic [31:0] saturated(int count);
    return count > 32'hFFFF ? 32'hFFFF : 32'(count);
  endfunction

  task automatic check_counters(string what);
    int counts [5];
    string names [5];
    logic [5:0] addresses [5];
    counts = '{count_fill_error, count_data, count_spec, count_divide, count_overflow};
    names = '{"ERR_FILL", "ERR_DATA", "ERR_SPEC", "ERR_DIVIDE", "ERR_OVERFLOW"};
    addresses = '{REG_ERR_FILL, REG_ERR_DATA, REG_ERR_SPEC, REG_ERR_DIVIDE, REG_ERR_OVERFLOW};
    for (int k = 0; k < 5; k++)
      expect_register(addresses[k], 32'hFFFF, saturated(counts[k]), {what, ", ", names[k]});
  endtask

  // Mask changes only while nothing is in flight, so every completion has one mask
  task automatic set_mask(logic [3:0] mask);
    wait_idle();
    cfg_write(REG_EXC_MASK, {28'h0, mask});
  endtask

  // WAITING
  task automatic wait_cycles(int n);
    repeat (n) @(negedge clk);
  endtask

  task automatic wait_fills();
    int waited;
    waited = 0;
    while (fill_queue.size() != 0) begin
      @(negedge clk);
      waited++;
      if (waited > 20000)
        fail("fills not taken for 20000 cycles");
    end
    wait_cycles(3);
  endtask

  task automatic wait_idle(int limit = 40000);
    int waited;
    waited = 0;
    while (in_flight != 0 || fill_queue.size() != 0 || beat_queue.size() != 0 ||
           issue_queue[0].size() != 0 || issue_queue[1].size() != 0) begin
      @(negedge clk);
      waited++;
      if (waited > limit)
        fail($sformatf("not idle after %0d cycles (%0d in flight, %0d fills, %0d beats waiting)",
                       limit, in_flight, fill_queue.size(), beat_queue.size()));
    end
    wait_cycles(3);
  endtask

  // Issues one instruction and waits for it and its beat
  task automatic issue_alone(int thread, request_t r, int kind = KIND_PLAIN);
    issue(thread, r, kind);
    wait_idle();
  endtask

  // Waits for one instruction to complete
  task automatic wait_done(int thread, int tag, int limit, string what);
    int waited;
    waited = 0;
    while (tag_busy[thread][tag]) begin
      @(negedge clk);
      waited++;
      if (waited > limit)
        fail($sformatf("%s: thread %0d tag %0d not complete after %0d cycles", what, thread, tag, limit));
    end
  endtask

  // RESETS
  task automatic reset_both();
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    core_in_reset = 1'b1;
    cfg_in_reset = 1'b1;
    flush_core_state();
    repeat (4) @(posedge cfg_clk);
    @(negedge clk);
    judge = 1'b1;
    repeat (4) @(negedge clk);
    #(period_ns / 4.0);
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    core_in_reset = 1'b0;
    cfg_in_reset = 1'b0;
    expect_ready_return("power-up reset");
  endtask

  // Ready outputs return within four cycles of the release of rst_n
  task automatic expect_ready_return(string what);
    int edges;
    edges = 0;
    do begin
      @(posedge clk);
      edges++;
    end while (edges < 5 && !(iss_ready === 2'b11 && fil_ready === 1'b1));
    if (!(iss_ready === 2'b11 && fil_ready === 1'b1))
      fail($sformatf("%s: iss_ready %b fil_ready %b four cycles after rst_n was released", what, iss_ready, fil_ready));
    else
      $display("%s: iss_ready and fil_ready high at edge %0d after the release of rst_n", what, edges);
    @(negedge clk);
  endtask

  // Asserts rst_n a quarter cycle after an edge and checks that the outputs fall at once
  task automatic assert_core_reset(string what);
    #(period_ns / 4.0);
    rst_n = 1'b0;
    core_in_reset = 1'b1;
    freeze_pins = 1'b1;
    flush_core_state();
    #0.001;
    if (iss_ready !== 2'b00 || fil_ready !== 1'b0 || cmp_valid !== 1'b0 || stq_valid !== 1'b0)
      fail($sformatf("%s: outputs did not fall when rst_n asserted (iss_ready %b fil_ready %b cmp_valid %b stq_valid %b)",
                     what, iss_ready, fil_ready, cmp_valid, stq_valid));
  endtask

  // A core reset pulse lasts at least two cfg_clk periods
  task automatic hold_core_reset();
    repeat (int'(25.0 / period_ns) + 2) @(posedge clk);
  endtask

  task automatic release_core_reset();
    @(negedge clk);
    #(period_ns / 8.0);
    rst_n = 1'b1;
    core_in_reset = 1'b0;
    freeze_pins = 1'b0;
  endtask

  // TESTS
  task automatic fill_resident(int lo, int hi, int style, int max_len = 16);
    for (int s = lo; s <= hi; s++)
      for (int h = 0; h < 2; h++)
        for (int b = 0; b < 2; b++)
          fill_fields(b, s, h, style, max_len);
  endtask

  function automatic real steady_interval(int kind_filter, int skip);
    longint first;
    longint last;
    int count;
    int seen;
    seen = 0;
    count = 0;
    first = 0;
    last = 0;
    for (int i = 0; i < log_cycle.size(); i++) begin
      if (kind_filter >= 0 && log_kind[i] != kind_filter)
        continue;
      seen++;
      if (seen == skip)
        first = log_cycle[i];
      if (seen > skip)
        count++;
      if (seen > skip)
        last = log_cycle[i];
    end
    if (count < 2)
      return 1.0e9;
    return real'(last - first) / real'(count);
  endfunction

  function automatic void clear_log();
    log_cycle.delete();
    log_opcode.delete();
    log_kind.delete();
    log_issue.delete();
    log_tag.delete();
    log_thread.delete();
    beat_log.delete();
  endfunction

  // ADD STREAM
  task automatic test_add_stream();
    real interval_both;
    real interval_one;
    longint window_start;
    longint window_beats;
    longint low_before;

    fill_resident(0, 15, 0);
    fill_resident(16, 31, 1);
    wait_fills();

    // both threads, every opcode of the add pipeline, fresh operands refilled behind releases
    refill_lo = 0;
    refill_hi = 15;
    refill_style = 0;
    refill_on = 1'b1;
    clear_log();
    log_on = 1'b1;
    start_stream(0, 3000, 0, 0, 15, 5, 4);
    start_stream(1, 3000, 0, 0, 15, 5, 4);
    wait_streams();
    wait_idle();
    refill_on = 1'b0;
    interval_both = steady_interval(KIND_PLAIN, 300);
    $display("both threads: %0d completions, steady interval %.3f cycles", log_cycle.size(), interval_both);

    // one thread, results every cycle, ready held high
    clear_log();
    start_stream(0, 4000, 1, 16, 31, 0, 2);
    while (log_cycle.size() < 300)
      @(negedge clk);
    low_before = ready_low_cycles[0];
    window_start = cycle;
    window_beats = beats;
    count_ready = 1'b1;
    while (log_cycle.size() < 3700)
      @(negedge clk);
    count_ready = 1'b0;
    window_beats = beats - window_beats;
    if (ready_low_cycles[0] != low_before)
      fail($sformatf("iss_ready[0] fell %0d times in a single-thread add stream",
                     ready_low_cycles[0] - low_before));
    if (window_beats < cycle - window_start - 1)
      fail($sformatf("%0d store beats in %0d cycles with stq_ready high and one result per cycle",
                     window_beats, cycle - window_start));
    wait_streams();
    wait_idle();
    log_on = 1'b0;
    interval_one = steady_interval(KIND_PLAIN, 300);
    $display("one thread: %0d completions, steady interval %.3f cycles", log_cycle.size(), interval_one);
    if (interval_both > 1.0 || interval_one > 1.0)
      fail($sformatf("add stream slower than one add per cycle (%.3f, %.3f)", interval_both, interval_one));
    $display("FIGURE add_interval_cycles %.3f", interval_both > interval_one ? interval_both : interval_one);
  endtask

  // ADD LATENCY
  // Slot L-1 holds a field of L bytes at offset 0, slot 16+L-1 one that ends the
  // slot and slot 32+L-1 one that straddles the halves.
  task automatic latency_operands();
    for (int len = 1; len <= 16; len++)
      for (int b = 0; b < 2; b++)
        for (int v = 0; v < 3; v++) begin
          logic [255:0] data;
          int off;
          int s;
          s = 16 * v + len - 1;
          off = v == 0 ? 0 : (v == 1 ? 32 - len : 16 - len / 2);
          data = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
          data = (data & ~(256'(byte_mask(len)) << (8 * (32 - off - len)))) |
                 (256'(random_field(len, 0) & byte_mask(len)) << (8 * (32 - off - len)));
          send_fill(b, s, 0, data[255:128]);
          send_fill(b, s, 1, data[127:0]);
          layout_count[b][s][0] = 0;
          layout_count[b][s][1] = 0;
        end
    wait_fills();
  endtask

  function automatic int latency_offset(int v, int len);
    return v == 0 ? 0 : (v == 1 ? 32 - len : 16 - len / 2);
  endfunction

  task automatic test_add_latency();
    logic [2:0] opcodes [4];
    int worst;
    opcodes = '{OP_AP, OP_SP, OP_ZAP, OP_CP};
    for (int k = 0; k < 4; k++) begin
      latency_operands();
      for (int l1 = 1; l1 <= 16; l1++)
        for (int l2 = 1; l2 <= 16; l2++) begin
          int v1;
          int v2;
          v1 = (l1 + k) % 3;
          v2 = (l2 + l1 + k) % 3;
          issue_alone((l1 + l2) % 2, make_request(opcodes[k], l1, 16 * v1 + l1 - 1, latency_offset(v1, l1), 1'b0,
                                                  l2, 16 * v2 + l2 - 1, latency_offset(v2, l2), 1'b0), KIND_LATENCY);
        end
      // release everything with RELEASE, which is timed too
      for (int s = 0; s < 48; s++)
        issue_alone(s % 2, make_request(OP_RELEASE, 16, s, 8, 1'b1, 16, s, 8, 1'b1), KIND_LATENCY);
    end
    issue_alone(0, make_request(OP_RESERVED, 3, 0, 0, 1'b0, 2, 0, 0, 1'b0), KIND_LATENCY);
    issue_alone(1, make_request(OP_MP, 4, 0, 0, 1'b0, 9, 0, 0, 1'b0), KIND_LATENCY);
    issue_alone(0, make_request(OP_DP, 4, 0, 0, 1'b0, 4, 0, 0, 1'b0), KIND_LATENCY);
    issue_alone(1, make_request(OP_MP, 16, 0, 20, 1'b0, 2, 0, 0, 1'b0), KIND_LATENCY);
    check_counters("after the latency sweep");
    worst = 0;
    foreach (opcodes[k])
      if (worst_latency[opcodes[k]] > worst)
        worst = worst_latency[opcodes[k]];
    $display("worst latency: AP %0d SP %0d ZAP %0d CP %0d RELEASE %0d reserved %0d",
             worst_latency[OP_AP], worst_latency[OP_SP], worst_latency[OP_ZAP], worst_latency[OP_CP],
             worst_latency[OP_RELEASE], worst_latency[OP_RESERVED]);
    $display("FIGURE add_latency_cycles %0d", worst);
  endtask

  // MULTIPLY AND DIVIDE
  function automatic logic [127:0] multiplicand(int l1, int l2);
    int room;
    room = 2 * l1 - 1 - 2 * l2;
    return make_field($urandom_range(9, 0) == 0 ? 0 : random_number($urandom_range(room, 1)), l1,
                      $urandom_range(1, 0) == 1);
  endfunction

  function automatic logic [127:0] multiplier(int l2);
    return make_field($urandom_range(9, 0) == 0 ? 0 : random_number($urandom_range(2 * l2 - 1, 1)), l2,
                      $urandom_range(1, 0) == 1);
  endfunction

  // Dividend and divisor for quotient q and remainder r, with overflow and zero now and then
  task automatic divide_operands(int l1, int l2, output logic [127:0] dividend, output logic [127:0] divisor);
    number_t d;
    number_t q;
    number_t r;
    number_t n;
    int pick;
    pick = $urandom_range(19, 0);
    d = random_number($urandom_range(2 * l2 - 1, 1));
    if (d == 0)
      d = 7;
    q = random_number($urandom_range(2 * (l1 - l2) - 1, 0));
    r = random_number(2 * l2 - 1) % d;
    n = q * d + r;
    if (pick == 0)
      d = 0;
    if (pick == 1)
      n = d * power_of_ten(2 * (l1 - l2) - 1) + r;
    if (pick == 2)
      n = (power_of_ten(2 * (l1 - l2) - 1) - 1) * d + d - 1;
    dividend = make_field(n, l1, $urandom_range(1, 0) == 1);
    divisor = make_field(d, l2, $urandom_range(1, 0) == 1);
  endtask

  task automatic long_op_body(int thread, logic [2:0] opcode, int l1, logic [127:0] op1, int l2, logic [127:0] op2,
                              int lo, int hi, int kind);
    int s1;
    int o1;
    int s2;
    int o2;
    int start_epoch;
    start_epoch = epoch;
    long_op_tag = -1;
    if (opcode == OP_ZAP) begin
      s1 = $urandom_range(63, 0);
      o1 = $urandom_range(31, 0);
    end
    else
      place_operand(0, op1, l1, lo, hi, s1, o1);
    place_operand(1, op2, l2, lo, hi, s2, o2);
    if (epoch != start_epoch)
      return;
    issue(thread, make_request(opcode, l1, s1, o1, 1'b1, l2, s2, o2, 1'b1), kind);
    long_op_tag = last_tag;
    // a specification exception releases nothing, so the operands are freed by RELEASE
    if (last_expect.spec_exc && opcode != OP_ZAP && epoch == start_epoch)
      issue(thread, make_request(OP_RELEASE, l1, s1, o1, 1'b1, l2, s2, o2, 1'b1));
  endtask

  // Places both operands of one instruction for a single use and issues it
  typedef struct {
    int           thread;
    logic [2:0]   opcode;
    int           l1;
    logic [127:0] op1;
    int           l2;
    logic [127:0] op2;
    int           lo;
    int           hi;
    int           kind;
  } long_call_t;

  long_call_t   long_calls [$];
  int           long_tickets;
  int           long_served;
  int           long_result_tag [int];

  initial begin
    long_tickets = 0;
    long_served = 0;
    #0.001;
    forever begin
      long_call_t c;
      while (long_tickets == long_served)
        @(long_tickets);
      c = long_calls.pop_front();
      long_op_body(c.thread, c.opcode, c.l1, c.op1, c.l2, c.op2, c.lo, c.hi, c.kind);
      long_result_tag[long_served] = long_op_tag;
      long_served++;
    end
  end

  task automatic long_op(int thread, logic [2:0] opcode, int l1, logic [127:0] op1, int l2, logic [127:0] op2,
                         int lo, int hi, int kind = KIND_PLAIN);
    long_call_t c;
    int ticket;
    c.thread = thread;
    c.opcode = opcode;
    c.l1 = l1;
    c.op1 = op1;
    c.l2 = l2;
    c.op2 = op2;
    c.lo = lo;
    c.hi = hi;
    c.kind = kind;
    long_calls.push_back(c);
    ticket = long_tickets++;
    while (long_served <= ticket)
      @(long_served);
    last_tag = long_result_tag[ticket];
    long_result_tag.delete(ticket);
    #0.001;
  endtask

  task automatic test_mul_div();
    real busy;
    longint previous;
    int intervals;
    int worst_divide;
    int tag;
    logic [127:0] op1;
    logic [127:0] op2;

    // back-to-back MPs on one thread, operands resident first
    issue_hold[0] = 1'b1;
    for (int i = 0; i < 10; i++)
      long_op(0, OP_MP, 16, i == 0 ? 128'h0000000000000000999999999999999C : multiplicand(16, 8),
              8, i == 0 ? 128'h999999999999999D : multiplier(8), 0, 31, KIND_TIMED);
    wait_fills();
    clear_log();
    log_on = 1'b1;
    issue_hold[0] = 1'b0;
    wait_idle();
    log_on = 1'b0;
    busy = 0.0;
    intervals = 0;
    previous = 0;
    for (int i = 0; i < log_cycle.size(); i++) begin
      if (log_opcode[i] != OP_MP)
        continue;
      // the first interval still includes the start-up of the lane
      if (intervals >= 2 && log_cycle[i] - previous != MUL_BUSY)
        fail($sformatf("back-to-back MPs complete %0d cycles apart, not %0d", log_cycle[i] - previous, MUL_BUSY));
      if (intervals >= 2 && real'(log_cycle[i] - previous) > busy)
        busy = real'(log_cycle[i] - previous);
      intervals++;
      previous = log_cycle[i];
    end
    $display("back-to-back MPs: %0d completions", intervals);
    if (intervals != 10)
      fail("the back-to-back MPs did not all complete");
    $display("FIGURE mul_busy_cycles %.1f", busy);

    // every length pair: MPs on thread 0, DPs on thread 1
    for (int l2 = 1; l2 <= 8; l2++)
      for (int l1 = l2 + 1; l1 <= 16; l1++) begin
        long_op(0, OP_MP, l1, multiplicand(l1, l2), l2, multiplier(l2), 0, 31);
        divide_operands(l1, l2, op1, op2);
        long_op(1, OP_DP, l1, op1, l2, op2, 32, 63);
      end
    wait_idle();

    // 31-digit operands, signs and zeros
    long_op(0, OP_MP, 16, 128'h0000000000000000000000000000000D, 8, 128'h000000000000123C, 0, 31);
    long_op(0, OP_MP, 16, 128'h0000000000000000000000000000005B, 8, 128'h000000000000000C, 0, 31);
    long_op(0, OP_MP, 16, 128'h1234567890123456789012345678901C, 1, 128'h3C, 0, 31);
    long_op(0, OP_MP, 16, 128'h0034567890123456789012345678901D, 1, 128'h9D, 0, 31);
    long_op(1, OP_DP, 16, 128'h1234567890123456789012345678901C, 8, 128'h000000000000003D, 32, 63);
    long_op(1, OP_DP, 16, 128'h0000000000000000000000000000000D, 8, 128'h000000000000003D, 32, 63);
    long_op(1, OP_DP, 16, 128'h9999999999999999999999999999999D, 8, 128'h999999999999999C, 32, 63);
    long_op(1, OP_DP, 16, 128'h0000000000000009999999999999998C, 8, 128'h999999999999999C, 32, 63);
    wait_idle();

    // worst DP alone: 29 quotient digits of nine
    worst_divide = 0;
    for (int i = 0; i < 3; i++) begin
      case (i)
        0: long_op(1, OP_DP, 16, 128'h0899999999999999999999999999991C, 1, 128'h9C, 32, 63, KIND_TIMED);
        1: long_op(1, OP_DP, 16, 128'h0099999999999999999999999999999C, 1, 128'h1C, 32, 63, KIND_TIMED);
        default: long_op(1, OP_DP, 16, 128'h0999999999999998999999999999999D, 8, 128'h999999999999999C, 32, 63, KIND_TIMED);
      endcase
      tag = last_tag;
      wait_fills();
      wait_done(1, tag, 2000, "DP alone");
      if (flight[1][tag].done_cycle - flight[1][tag].issue_cycle > worst_divide)
        worst_divide = int'(flight[1][tag].done_cycle - flight[1][tag].issue_cycle);
      wait_idle();
    end
    $display("worst DP alone: %0d cycles from issue", worst_divide);
    if (worst_divide > DIVIDE_LIMIT)
      fail($sformatf("DP took %0d cycles alone, above %0d", worst_divide, DIVIDE_LIMIT));

    // length rules and operand rules
    for (int l1 = 1; l1 <= 16; l1++)
      for (int l2 = l1; l2 <= 16; l2 += 3) begin
        long_op(0, OP_MP, l1, random_field(l1, 0), l2, random_field(l2, 0), 0, 31);
        long_op(1, OP_DP, l1, random_field(l1, 0), l2, random_field(l2, 0), 32, 63);
      end
    for (int l1 = 10; l1 <= 16; l1++)
      long_op(0, OP_MP, l1, random_field(l1, 0), 9, random_field(9, 0), 0, 31);
    for (int l1 = 2; l1 <= 16; l1++) begin
      long_op(0, OP_MP, l1, random_field(l1, 4), l1 > 8 ? 8 : l1 - 1, multiplier(l1 > 8 ? 8 : l1 - 1), 0, 31);
      long_op(1, OP_DP, l1, random_field(l1, 1), l1 > 8 ? 8 : l1 - 1, random_field(l1 > 8 ? 8 : l1 - 1, 4), 32, 63);
    end
    wait_idle();
    check_counters("after multiply and divide");
  endtask

  // EXCEPTIONS
  task automatic exception_batch();
    long_op(0, OP_AP, 1, 128'h9C, 1, 128'h9C, 0, 31);
    long_op(0, OP_SP, 2, 128'h1A3C, 2, 128'h001C, 0, 31);
    issue(1, make_request(OP_RESERVED, 4, 5, 0, 1'b0, 4, 5, 0, 1'b0));
    long_op(1, OP_DP, 4, 128'h0012345C, 2, 128'h000D, 32, 63);
    long_op(0, OP_AP, 3, 128'h00001C, 3, 128'h00002D, 0, 31);
    long_op(0, OP_CP, 3, 128'h00001C, 3, 128'h00001C, 0, 31);
    wait_idle();
  endtask

  task automatic test_exceptions();
    logic [127:0] op1;
    logic [127:0] op2;
    int tag;

    // reserved opcode: no operand read, no wait, nothing released
    fill_fields(0, 40, 0, 1);
    fill_fields(1, 40, 0, 1);
    wait_fills();
    issue_alone(0, make_request(OP_RESERVED, 16, 40, 0, 1'b1, 16, 40, 0, 1'b1));
    issue_alone(1, make_request(OP_RESERVED, 1, 63, 31, 1'b0, 1, 62, 0, 1'b0));
    issue_alone(0, make_request(OP_AP, layout_len[0][40][0][0], 40, 0, 1'b0, layout_len[1][40][0][0], 40, 0, 1'b0));

    // field beyond the slot: specification, before anything else, for each reading opcode
    for (int k = 0; k < 6; k++) begin
      if (k != OP_ZAP)
        issue_alone(k % 2, make_request(3'(k), 16, 50, 17, 1'b1, 2, 51, 0, 1'b1));
      issue_alone(k % 2, make_request(3'(k), 9, 50, 0, 1'b0, 8, 51, 25, 1'b1));
      issue_alone(k % 2, make_request(3'(k), 16, 50, 31, 1'b0, 16, 51, 31, 1'b0));
    end
    // ZAP ignores operand 1 even past the slot end and with rel1 set on a resident half
    long_op(0, OP_ZAP, 1, 128'h0, 3, 128'h12345D, 0, 31);
    issue_alone(0, make_request(OP_ZAP, 5, 40, 30, 1'b1, layout_len[1][40][0][0], 40, 0, 1'b0));
    issue_alone(1, make_request(OP_AP, layout_len[0][40][0][0], 40, 0, 1'b0, layout_len[1][40][0][0], 40, 0, 1'b0));
    // RELEASE reads no field, so a field past the end is no exception and releases half 1
    issue_alone(1, make_request(OP_RELEASE, 16, 52, 20, 1'b0, 16, 53, 31, 1'b0));
    fill_fields(0, 52, 1, 1);
    fill_fields(1, 53, 1, 1);
    wait_fills();
    issue_alone(0, make_request(OP_RELEASE, 16, 52, 20, 1'b1, 16, 53, 31, 1'b1));
    fill_fields(0, 52, 1, 1);
    fill_fields(1, 53, 1, 1);
    wait_fills();
    check_counters("refill after a RELEASE with fields past the slot end");
    issue_alone(0, make_request(OP_RELEASE, 16, 52, 20, 1'b1, 16, 53, 31, 1'b1));

    // MP and DP length rules before data checks
    for (int l2 = 9; l2 <= 16; l2++) begin
      long_op(0, OP_MP, 16, random_field(16, 4), l2, random_field(l2, 4), 0, 31);
      long_op(1, OP_DP, 16, random_field(16, 0), l2, random_field(l2, 0), 32, 63);
    end
    for (int l1 = 1; l1 <= 9; l1++) begin
      long_op(0, OP_MP, l1, random_field(l1, 4), l1, random_field(l1, 0), 0, 31);
      long_op(1, OP_DP, l1, random_field(l1, 0), l1 + 1 > 8 ? 8 : l1 + 1, random_field(l1 + 1 > 8 ? 8 : l1 + 1, 0), 32, 63);
    end
    wait_idle();

    // invalid digit or sign at every nibble of each operand
    for (int len = 1; len <= 16; len += 5)
      for (int n = 0; n < 2 * len; n++)
        for (int k = 0; k < 4; k++) begin
          op1 = random_field(len, 1);
          op2 = random_field(len, 1);
          if (n == 0)
            op1[3:0] = 4'($urandom_range(9, 0));
          else
            op1[4*n +: 4] = 4'($urandom_range(15, 10));
          if (k == 2)
            long_op(0, OP_ZAP, len, op2, len, op1, 0, 31);
          else
            long_op(k % 2, 3'(k == 3 ? OP_CP : k), len, k == 1 ? op2 : op1, len, k == 1 ? op1 : op2, 0, 31);
        end
    // ZAP with invalid operand 1 is no exception
    long_op(1, OP_ZAP, 4, 128'hABCDEFAB, 4, 128'h0000000C, 0, 31);
    long_op(1, OP_ZAP, 2, 128'h1234, 1, 128'h0B, 0, 31);
    // invalid sign and digit in MP and DP operands
    long_op(0, OP_MP, 8, 128'h000000000000123A, 3, 128'h00012C, 0, 31);
    long_op(0, OP_MP, 8, 128'h000000000000123C, 3, 128'h0001C5, 0, 31);
    long_op(1, OP_DP, 8, 128'h00000000000012F3, 3, 128'h00012C, 32, 63);
    long_op(1, OP_DP, 8, 128'h000000000000123C, 3, 128'h000A2C, 32, 63);
    // invalid operand with a zero divisor is a data exception
    long_op(1, OP_DP, 8, 128'h00000000000012AC, 3, 128'h00000C, 32, 63);
    wait_idle();

    // MP leading zeros: a digit anywhere in the leftmost L2 bytes
    for (int l2 = 1; l2 <= 8; l2++)
      for (int n = 2 * (16 - l2); n < 32; n++) begin
        op1 = 128'h0000000000000000000000000000001C;
        op1[4*n +: 4] = 4'($urandom_range(9, 1));
        long_op(n % 2, OP_MP, 16, op1, l2, multiplier(l2), 0, 31);
      end
    long_op(0, OP_MP, 5, 128'h0000123C, 2, 128'h005D, 0, 31);
    long_op(0, OP_MP, 5, 128'h0001123C, 2, 128'h005D, 0, 31);
    long_op(0, OP_MP, 5, 128'h0000123C, 3, 128'h00005D, 0, 31);
    wait_idle();

    // divide by zero and quotient overflow, with no beat following
    long_op(1, OP_DP, 4, 128'h0012345C, 2, 128'h000C, 32, 63);
    long_op(1, OP_DP, 4, 128'h0012345D, 2, 128'h000B, 32, 63);
    long_op(1, OP_DP, 16, 128'h0000000000000000000000000000000C, 8, 128'h000000000000000D, 32, 63);
    long_op(1, OP_DP, 4, 128'h0010000C, 2, 128'h001C, 32, 63);
    long_op(1, OP_DP, 4, 128'h0009999C, 2, 128'h001C, 32, 63);
    long_op(1, OP_DP, 4, 128'h0099999C, 2, 128'h010C, 32, 63);
    long_op(1, OP_DP, 4, 128'h0100000D, 2, 128'h010C, 32, 63);
    long_op(1, OP_DP, 4, 128'h0099989C, 2, 128'h010C, 32, 63);
    long_op(1, OP_DP, 16, 128'h9999999999999999999999999999999C, 1, 128'h1C, 32, 63);
    long_op(1, OP_DP, 16, 128'h0999999999999999999999999999999C, 1, 128'h1C, 32, 63);
    for (int i = 0; i < 40; i++) begin
      int l1;
      int l2;
      l2 = $urandom_range(8, 1);
      l1 = $urandom_range(16, l2 + 1);
      divide_operands(l1, l2, op1, op2);
      long_op(1, OP_DP, l1, op1, l2, op2, 32, 63);
    end
    wait_idle();

    // overflow of AP, SP and ZAP writes the truncated result
    long_op(0, OP_AP, 16, 128'h9999999999999999999999999999999C, 16, 128'h1C, 0, 31);
    long_op(0, OP_SP, 16, 128'h9999999999999999999999999999999D, 16, 128'h1C, 0, 31);
    long_op(1, OP_ZAP, 2, 128'h0, 3, 128'h12345D, 0, 31);
    long_op(1, OP_AP, 1, 128'h5C, 1, 128'h5C, 0, 31);
    long_op(1, OP_SP, 1, 128'h0D, 1, 128'h0C, 0, 31);
    long_op(0, OP_AP, 2, 128'h001D, 2, 128'h001C, 0, 31);
    long_op(0, OP_AP, 3, 128'h50000D, 3, 128'h50000D, 0, 31);
    wait_idle();

    check_counters("before the release cases");

    // data and divide exceptions still release their halves; the refills must not count as errors
    for (int k = 0; k < 3; k++) begin
      send_fill(0, 45, 0, k == 0 ? 128'h12A45C00000000000000000000000000 : 128'h0012345C000000000000000000000000);
      send_fill(1, 45, 1, k == 2 ? 128'h00000000000000000000000000000C00 : 128'h00000000000000000000000000001C00);
      wait_fills();
      issue_alone(k % 2, make_request(k == 0 ? OP_AP : OP_DP, k == 0 ? 3 : 4, 45, 0, 1'b1, 2, 45, 29, 1'b1));
      check_counters($sformatf("refill after a %s exception with release bits", k == 0 ? "data" : "divide"));
    end
    issue_alone(0, make_request(OP_RELEASE, 16, 45, 0, 1'b1, 16, 45, 16, 1'b1));

    // a specification exception releases nothing: the half is read again without a refill
    fill_fields(0, 44, 1, 1);
    fill_fields(1, 44, 1, 1);
    wait_fills();
    issue_alone(0, make_request(OP_MP, 2, 44, layout_off[0][44][1][0], 1'b1, 2, 44, layout_off[1][44][1][0], 1'b1));
    issue(1, make_request(OP_AP, layout_len[0][44][1][0], 44, layout_off[0][44][1][0], 1'b0,
                          layout_len[1][44][1][0], 44, layout_off[1][44][1][0], 1'b0));
    tag = last_tag;
    wait_done(1, tag, 200, "read after a specification exception with release bits");

    // EXC_MASK: every value against every kind of condition
    for (int m = 0; m < 16; m++) begin
      set_mask(4'(m));
      exception_batch();
    end
    set_mask(4'hF);
    check_counters("after the exception cases");
  endtask

  // SLOTS
  task automatic test_slots();
    int tag;
    logic [31:0] data;

    // loop over a resident operand, then release on the last pass and reuse the slot
    fill_fields(0, 5, 0, 1, 8);
    fill_fields(1, 5, 0, 1, 8);
    wait_fills();
    for (int i = 0; i < 20; i++) begin
      if (i == 19) begin
        wait_unread(0, 5, 0, layout_len[0][5][0][0]);
        wait_unread(1, 5, 0, layout_len[1][5][0][0]);
      end
      issue(i % 2, make_request(OP_AP, layout_len[0][5][0][0], 5, 0, i == 19,
                                layout_len[1][5][0][0], 5, 0, i == 19));
    end
    wait_idle();
    fill_fields(0, 5, 0, 1, 8);
    fill_fields(1, 5, 0, 1, 8);
    wait_fills();
    for (int i = 0; i < 4; i++) begin
      if (i == 3)
        wait_unread(0, 5, 0, layout_len[0][5][0][0]);
      issue(0, make_request(OP_SP, layout_len[0][5][0][0], 5, 0, i == 3, layout_len[1][5][0][0], 5, 0, 1'b0));
    end
    wait_idle();
    check_counters("slot reuse after a loop");

    // two operands share a slot, one in each half, and a release clears only the half its field touches
    fill_fields(0, 3, 0, 1);
    fill_fields(0, 3, 1, 1);
    fill_fields(1, 3, 0, 1);
    fill_fields(1, 3, 1, 1);
    wait_fills();
    issue_alone(0, make_request(OP_AP, layout_len[0][3][0][0], 3, layout_off[0][3][0][0], 1'b1,
                                layout_len[1][3][1][0], 3, layout_off[1][3][1][0], 1'b1));
    issue(1, make_request(OP_SP, layout_len[0][3][1][0], 3, layout_off[0][3][1][0], 1'b0,
                          layout_len[1][3][0][0], 3, layout_off[1][3][0][0], 1'b0));
    tag = last_tag;
    wait_done(1, tag, 200, "read of the other half after a release of one half");
    wait_idle();
    fill_fields(0, 3, 0, 1);
    fill_fields(1, 3, 1, 1);
    wait_fills();
    check_counters("refill of released halves beside resident ones");
    // a field across both halves releases both
    issue_alone(1, make_request(OP_CP, 12, 3, 10, 1'b1, 12, 3, 10, 1'b1));
    for (int b = 0; b < 2; b++)
      for (int h = 0; h < 2; h++)
        fill_fields(b, 3, h, 1);
    wait_fills();
    check_counters("refill after a release across both halves");

    // fills into the other half of a slot that is being read give the old word
    fill_fields(0, 7, 0, 1);
    fill_fields(1, 7, 0, 1);
    wait_fills();
    for (int i = 0; i < 32; i++) begin
      int b;
      b = (i / 2) % 2;
      issue(i % 2, make_request(OP_AP, layout_len[0][7][0][0], 7, 0, 1'b0, layout_len[1][7][0][0], 7, 0, 1'b0));
      if (i % 2 == 0 && refillable(b, 7, 1))
        fill_fields(b, 7, 1, 1);
      if (i % 2 == 1 && filled[b][7][1] && readers[b][7][1] == 0 && fills_queued[b][7][1] == 0)
        issue(b, make_request(OP_RELEASE, 16, 7, 16, b == 0, 16, 7, 16, b == 1));
      @(negedge clk);
    end
    wait_idle();
    check_counters("fills beside reads");

    // RELEASE by field and release bit, then legal refills
    for (int s = 8; s < 12; s++)
      for (int h = 0; h < 2; h++)
        for (int b = 0; b < 2; b++)
          fill_fields(b, s, h, 1);
    wait_fills();
    issue(0, make_request(OP_RELEASE, 4, 8, 2, 1'b1, 4, 8, 20, 1'b1));
    issue(1, make_request(OP_RELEASE, 16, 9, 8, 1'b1, 1, 9, 0, 1'b0));
    issue(0, make_request(OP_RELEASE, 1, 10, 31, 1'b0, 16, 10, 16, 1'b1));
    issue(1, make_request(OP_RELEASE, 16, 60, 0, 1'b1, 16, 61, 16, 1'b1));
    wait_idle();
    // the halves that stayed valid are still readable
    issue_alone(0, make_request(OP_ZAP, 4, 0, 0, 1'b0, layout_len[1][8][0][0], 8, layout_off[1][8][0][0], 1'b0));
    issue_alone(1, make_request(OP_ZAP, 4, 0, 0, 1'b0, layout_len[1][9][1][0], 9, layout_off[1][9][1][0], 1'b0));
    issue_alone(0, make_request(OP_CP, layout_len[0][10][0][0], 10, layout_off[0][10][0][0], 1'b0,
                                layout_len[1][10][0][0], 10, layout_off[1][10][0][0], 1'b0));
    for (int b = 0; b < 2; b++)
      for (int s = 8; s < 12; s++)
        for (int h = 0; h < 2; h++)
          if (refillable(b, s, h))
            fill_fields(b, s, h, 1);
    wait_fills();
    check_counters("refill after RELEASE");

    // a fill to a valid half: written, counted, and the half stays valid
    wait_cycles(5);
    send_fill(0, 9, 0, 128'h0000000000000000000000000000123C, 1'b1);
    layout_count[0][9][0] = 1;
    layout_off[0][9][0][0] = 13;
    layout_len[0][9][0][0] = 3;
    wait_fills();
    issue_alone(1, make_request(OP_AP, 3, 9, 13, 1'b0, layout_len[1][9][0][0], 9, layout_off[1][9][0][0], 1'b0));
    wait_cycles(5);
    send_fill(0, 9, 0, 128'h0000000000000000000000000000777D, 1'b1);
    wait_fills();
    issue_alone(0, make_request(OP_SP, 3, 9, 13, 1'b1, layout_len[1][9][0][0], 9, layout_off[1][9][0][0], 1'b0));
    check_counters("fills to valid halves");
    cfg_read(REG_ERR_FILL, data);
    $display("ERR_FILL reads %0d after two fills to valid halves", data);

    // two threads: thread 1 must not release A12 while thread 0 still has a reader of it queued behind DPs
    fill_fields(0, 12, 0, 1);
    fill_fields(1, 12, 0, 1);
    wait_fills();
    long_op(0, OP_DP, 16, 128'h0999999999999999999999999999999C, 2, 128'h007C, 32, 47);
    long_op(0, OP_DP, 16, 128'h0999999999999999999999999999999C, 2, 128'h003C, 32, 47);
    wait_fills();
    issue(0, make_request(OP_AP, layout_len[0][12][0][0], 12, 0, 1'b0, layout_len[1][12][0][0], 12, 0, 1'b0));
    tag = last_tag;
    issue(1, make_request(OP_SP, layout_len[0][12][0][0], 12, 0, 1'b0, layout_len[1][12][0][0], 12, 0, 1'b0));
    wait_done(0, tag, 2000, "thread 0 reader queued behind DPs");
    wait_unread(0, 12, 0, layout_len[0][12][0][0]);
    issue(1, make_request(OP_RELEASE, layout_len[0][12][0][0], 12, 0, 1'b1, 1, 12, 0, 1'b0));
    wait_idle();
    fill_fields(0, 12, 0, 1);
    wait_fills();
    check_counters("two-thread release");

    // a lane holds six instructions behind a head that waits for its fill
    full_lane_case();

    // long store stall: result slots stay allocated until their beats, 64 at most wait
    fill_resident(16, 31, 1);
    wait_fills();
    stq_percent = 0;
    start_stream(0, 200, 1, 16, 31, 0, 2);
    start_stream(1, 200, 0, 16, 31, 0, 2);
    wait_cycles(600);
    if (beat_queue.size() != 64)
      fail($sformatf("%0d results waiting after a long store stall, expected all 64 result slots", beat_queue.size()));
    stq_percent = 100;
    wait_streams();
    wait_idle();
    check_counters("end of slots");
  endtask

  // STORE
  task automatic test_store();
    int backlog;
    fill_resident(16, 31, 1);
    wait_fills();

    // random stq_ready
    stq_percent = 50;
    start_stream(0, 1500, 0, 16, 31, 0, 2);
    start_stream(1, 1500, 0, 16, 31, 0, 2);
    wait_streams();
    stq_percent = 20;
    start_stream(0, 500, 1, 16, 31, 0, 2);
    start_stream(1, 500, 1, 16, 31, 0, 2);
    wait_streams();
    stq_percent = 100;
    wait_idle();

    // held high: one beat every cycle
    clear_log();
    log_on = 1'b1;
    start_stream(0, 2000, 1, 16, 31, 0, 2);
    wait_streams();
    wait_idle();
    log_on = 1'b0;
    for (int i = 200; i < 1800; i++)
      if (beat_log[i] != beat_log[i - 1] + 1)
        fail($sformatf("store beats %0d and %0d are %0d cycles apart with stq_ready high",
                       i - 1, i, beat_log[i] - beat_log[i - 1]));

    // long stalls, then a backlog that drains at one beat per edge
    for (int k = 0; k < 3; k++) begin
      stq_percent = 0;
      start_stream(0, 300, k == 0 ? 1 : 0, 16, 31, 0, 2);
      start_stream(1, 300, 1, 16, 31, 0, 2);
      while (beat_queue.size() < 64)
        @(negedge clk);
      wait_cycles(100 * k + 20);
      clear_log();
      log_on = 1'b1;
      backlog = beat_queue.size();
      stq_percent = 100;
      while (beat_log.size() < backlog)
        @(negedge clk);
      log_on = 1'b0;
      if (beat_log[backlog - 1] - beat_log[0] != backlog - 1)
        fail($sformatf("a backlog of %0d beats took %0d cycles to drain", backlog, beat_log[backlog - 1] - beat_log[0] + 1));
      for (int j = 0; j < 5; j++) begin
        wait_cycles($urandom_range(30, 1));
        stq_percent = 0;
        wait_cycles($urandom_range(30, 1));
        stq_percent = 100;
      end
      wait_streams();
      stq_percent = 100;
      wait_idle();
    end

    // single-cycle gaps in stq_ready
    start_stream(0, 1000, 1, 16, 31, 0, 2);
    for (int i = 0; i < 1200; i++) begin
      stq_percent = i % 3 == 0 ? 0 : 100;
      @(negedge clk);
    end
    stq_percent = 100;
    wait_streams();
    wait_idle();
    check_counters("end of store");
  endtask

  // LONG OPERATIONS FINISHING TOGETHER
  // Thread 1 runs an add stream with a DP and an MP placed in it. The MP issue is
  // swept against the DP so that both want one write cycle in some trial.
  task automatic tie_trial(int mp_after_dp, output longint mp_issue, output longint mp_done,
                           output longint dp_issue, output longint dp_done);
    int first;
    int second;
    request_t divide;
    request_t multiply;
    divide = make_request(OP_DP, 6, 40, 0, 1'b0, 3, 40, 0, 1'b0);
    multiply = make_request(OP_MP, 16, 41, 0, 1'b0, 8, 41, 0, 1'b0);
    first = 20;
    second = 21 + (mp_after_dp < 0 ? -mp_after_dp : mp_after_dp);
    clear_log();
    log_on = 1'b1;
    for (int i = 0; i < 300; i++) begin
      if (i == first)
        issue(1, mp_after_dp >= 0 ? divide : multiply, KIND_TIMED);
      if (i == second)
        issue(1, mp_after_dp >= 0 ? multiply : divide, KIND_TIMED);
      while (issue_queue[1].size() >= 2)
        @(negedge clk);
      random_add(1, 1, 16, 31, 0);
    end
    wait_idle();
    log_on = 1'b0;
    // tags are reused by the adds, so the times come from the completion log
    mp_issue = 0;
    mp_done = 0;
    dp_issue = 0;
    dp_done = 0;
    for (int i = 0; i < log_cycle.size(); i++) begin
      if (log_kind[i] == KIND_TIMED && log_opcode[i] == OP_MP) begin
        mp_issue = log_issue[i];
        mp_done = log_cycle[i];
      end
      if (log_kind[i] == KIND_TIMED && log_opcode[i] == OP_DP) begin
        dp_issue = log_issue[i];
        dp_done = log_cycle[i];
      end
    end
    if (mp_done == 0 || dp_done == 0)
      fail("the timed MP or DP of a trial did not complete");
  endtask

  task automatic tie_operands();
    // DP of 6 by 3 bytes with a five-digit quotient, MP of 16 by 8 bytes
    send_fill(0, 40, 0, 128'h00999999999C00000000000000000000);
    send_fill(1, 40, 0, 128'h10001C00000000000000000000000000);
    send_fill(0, 41, 0, 128'h0000000000000000987654321098765D);
    send_fill(1, 41, 0, 128'h987654321098765C0000000000000000);
    wait_fills();
  endtask

  function automatic int mode_of(int values [$]);
    int best;
    int best_count;
    best = 0;
    best_count = 0;
    foreach (values[i]) begin
      int count;
      count = 0;
      foreach (values[j])
        count += int'(values[j] == values[i]);
      if (count > best_count) begin
        best = values[i];
        best_count = count;
      end
    end
    return best;
  endfunction

  // The usual latency of each comes from the sweep itself. A tie shows as a DP
  // one cycle late right behind an MP on time; an MP one cycle late right behind
  // a DP on time would mean the DP won.
  task automatic test_long_tie();
    longint mp_issue;
    longint mp_done;
    longint dp_issue;
    longint dp_done;
    int mp_latency;
    int dp_latency;
    int ties;
    int mp_latencies [$];
    int dp_latencies [$];
    longint mp_dones [$];
    longint dp_dones [$];
    fill_resident(16, 31, 1);
    tie_operands();

    // each alone in the same stream, to centre the sweep
    tie_trial(200, mp_issue, mp_done, dp_issue, dp_done);
    mp_latency = int'(mp_done - mp_issue);
    dp_latency = int'(dp_done - dp_issue);
    $display("under the add stream: MP %0d cycles, DP %0d cycles from issue", mp_latency, dp_latency);

    for (int delta = dp_latency - mp_latency - 6; delta <= dp_latency - mp_latency + 6; delta++) begin
      tie_trial(delta, mp_issue, mp_done, dp_issue, dp_done);
      $display("MP issued %0d cycles after DP: MP done after %0d cycles, DP after %0d, DP completion %0d cycles after MP",
               mp_issue - dp_issue, mp_done - mp_issue, dp_done - dp_issue, dp_done - mp_done);
      mp_latencies.push_back(int'(mp_done - mp_issue));
      dp_latencies.push_back(int'(dp_done - dp_issue));
      mp_dones.push_back(mp_done);
      dp_dones.push_back(dp_done);
    end
    mp_latency = mode_of(mp_latencies);
    dp_latency = mode_of(dp_latencies);
    ties = 0;
    foreach (mp_latencies[i]) begin
      if (dp_latencies[i] == dp_latency + 1 && mp_latencies[i] == mp_latency && dp_dones[i] == mp_dones[i] + 1)
        ties++;
      if (mp_latencies[i] == mp_latency + 1 && dp_latencies[i] == dp_latency && mp_dones[i] == dp_dones[i] + 1)
        fail($sformatf("MP and DP finishing together: the DP completed first at %0d and the MP waited to %0d",
                       dp_dones[i], mp_dones[i]));
    end
    if (ties == 0)
      fail("no trial made the MP and the DP want the same write cycle");
    $display("usual latency MP %0d DP %0d; ties resolved with the MP first: %0d", mp_latency, dp_latency, ties);
    check_counters("end of long_tie");
  endtask

  // POWER VIRUS
  // Thread 0 offers a 16-byte add every cycle, thread 1 keeps the multiplier and
  // the divider busy, and one fill arrives every cycle into a released half.
  // Operands cycle through all nines, all sixes, one and all threes, which
  // toggles every bit of the adder inputs and of the fill bus.
  localparam int VIRUS_CYCLES  = 20000;
  localparam int STATIC_SLOT   = 56;
  bit     virus_on;
  int     virus_phase;
  longint fresh_count [2];

  function automatic logic [127:0] virus_pattern(int phase);
    case (phase % 4)
      0:       return 128'h9999999999999999999999999999999C;
      1:       return 128'h6666666666666666666666666666666D;
      2:       return 128'h0000000000000000000000000000001C;
      default: return 128'h3333333333333333333333333333333D;
    endcase
  endfunction

  function automatic bit fresh_ready(int b, int s, int h);
    return filled[b][s][h] && readers[b][s][h] == 0 && fills_queued[b][s][h] == 0 &&
           cycle >= fill_cycle[b][s][h] + 3;
  endfunction

  task automatic virus_fill();
    int b;
    for (int i = 0; i < 2 * 2 * STATIC_SLOT; i++) begin
      int k;
      int s;
      int h;
      k = (virus_phase + i) % (2 * 2 * STATIC_SLOT);
      b = k % 2;
      h = (k / 2) % 2;
      s = k / 4;
      if (refillable(b, s, h)) begin
        send_fill_body(b, s, h, virus_pattern(virus_phase / 2 + b), 1'b0, 1'b0);
        layout_count[b][s][h] = 1;
        layout_off[b][s][h][0] = 16 * h;
        layout_len[b][s][h][0] = 16;
        fresh_count[b]++;
        virus_phase = k + 1;
        return;
      end
    end
  endtask

  task automatic virus_operand(int b, int phase, output int slot, output int off, output bit rel);
    for (int i = 0; i < 32; i++) begin
      int s;
      int h;
      s = $urandom_range(STATIC_SLOT - 1, 0);
      h = $urandom_range(1, 0);
      if (fresh_ready(b, s, h)) begin
        slot = s;
        off = 16 * h;
        rel = 1'b1;
        fresh_count[b]--;
        return;
      end
    end
    slot = STATIC_SLOT + phase % 4;
    off = 16 * ((phase / 4) % 2);
    rel = 1'b0;
  endtask

  task automatic virus_adds();
    int phase;
    int s1;
    int o1;
    int s2;
    int o2;
    bit r1;
    bit r2;
    phase = 0;
    while (virus_on) begin
      while (issue_queue[0].size() >= 2)
        @(negedge clk);
      virus_operand(0, phase, s1, o1, r1);
      virus_operand(1, phase + 1, s2, o2, r2);
      issue(0, make_request(phase % 5 == 4 ? OP_SP : OP_AP, 16, s1, o1, r1, 16, s2, o2, r2));
      phase++;
    end
  endtask

  task automatic virus_long();
    int k;
    int mp_out;
    int dp_out;
    k = 0;
    while (virus_on) begin
      while (issue_queue[1].size() >= 1)
        @(negedge clk);
      mp_out = 0;
      dp_out = 0;
      for (int g = 0; g < 64; g++)
        if (tag_busy[1][g]) begin
          mp_out += int'(flight[1][g].req.opcode == OP_MP);
          dp_out += int'(flight[1][g].req.opcode == OP_DP);
        end
      if (mp_out < 2)
        issue(1, make_request(OP_MP, 16, 60 + k % 2, 16 * (k % 2), 1'b0, 8, 60 + k % 2, 16 * (k % 2), 1'b0));
      else if (dp_out < 1)
        issue(1, make_request(OP_DP, 16, 62 + k % 2, 16 * (k % 2), 1'b0, 8, 62 + k % 2, 16 * (k % 2), 1'b0));
      else
        @(negedge clk);
      k++;
    end
  endtask

  initial begin
    virus_on = 1'b0;
    forever begin
      while (!virus_on)
        @(negedge clk);
      virus_adds();
    end
  end

  initial begin
    #0.001;
    forever begin
      while (!virus_on)
        @(negedge clk);
      virus_long();
    end
  end

  initial begin
    #0.002;
    forever begin
      @(negedge clk);
      if (virus_on && fill_queue.size() < 2)
        virus_fill();
    end
  end

  task automatic test_virus();
    longint start_cycle;
    longint issued_before;
    longint offered_before;
    longint completions_before;
    longint beats_before;
    longint fills_before;
    int quiet_completion;
    int quiet_beat;
    int quiet_fill;
    int quiet_offer;
    real start_ns;
    real end_ns;

    max_cycles = 60000;
    // static operands: add patterns in slots 56 to 59, MP and DP in 60 to 63
    for (int s = STATIC_SLOT; s < STATIC_SLOT + 4; s++)
      for (int h = 0; h < 2; h++)
        for (int b = 0; b < 2; b++)
          send_fill(b, s, h, virus_pattern(s + h + b));
    for (int h = 0; h < 2; h++) begin
      send_fill(0, 60 + h, h, h ? 128'h0000000000000000666666666666666D : 128'h0000000000000000999999999999999C);
      send_fill(1, 60 + h, h, h ? 128'h999999999999999C6666666666666666 : 128'h666666666666666D9999999999999999);
      send_fill(0, 62 + h, h, h ? 128'h0999999999999998666666666666666D : 128'h0666666666666665999999999999999C);
      send_fill(1, 62 + h, h, h ? 128'h999999999999999D6666666666666666 : 128'h666666666666667C9999999999999999);
    end
    wait_fills();

    virus_phase = 0;
    fresh_count[0] = 0;
    fresh_count[1] = 0;
    stq_percent = 100;
    virus_on = 1'b1;
    begin
      begin
        wait_cycles(400);
        @(posedge clk);
        #0.001;
        start_cycle = cycle;
        start_ns = $realtime;
        issued_before = issued_count[0];
        offered_before = offered_count[0];
        completions_before = completions;
        beats_before = beats;
        fills_before = fills_done;
        quiet_completion = 0;
        quiet_beat = 0;
        quiet_fill = 0;
        quiet_offer = 0;
        for (int i = 0; i < VIRUS_CYCLES; i++) begin
          longint c;
          longint b;
          longint f;
          longint o;
          c = completions;
          b = beats;
          f = fills_done;
          o = offered_count[0];
          @(posedge clk);
          #0.001;
          quiet_completion += int'(completions == c);
          quiet_beat += int'(beats == b);
          quiet_fill += int'(fills_done == f);
          quiet_offer += int'(offered_count[0] == o);
        end
        end_ns = $realtime - 0.001;
        start_ns = start_ns - 0.001;
        $display("FIGURE virus_cycles %0d", cycle - start_cycle);
        $display("FIGURE virus_start_ns %.3f", start_ns);
        $display("FIGURE virus_end_ns %.3f", end_ns);
        $display("virus: add thread accepted %0d of %0d offered in %0d cycles, rate %.3f",
                 issued_count[0] - issued_before, offered_count[0] - offered_before, VIRUS_CYCLES,
                 real'(issued_count[0] - issued_before) / real'(VIRUS_CYCLES));
        $display("virus: %0d completions, %0d store beats, %0d fills",
                 completions - completions_before, beats - beats_before, fills_done - fills_before);
        $display("virus: cycles with no completion %0d, no store beat %0d, no fill %0d, no add offered %0d",
                 quiet_completion, quiet_beat, quiet_fill, quiet_offer);
        if (quiet_offer != 0)
          fail("the add thread did not offer an add in every cycle of the window");
        virus_on = 1'b0;
      end
    end
    wait_idle();
    check_counters("end of virus");
  endtask

  // RESETS
  bit traffic_on;

  task automatic background_traffic();
    while (traffic_on) begin
      while ((issue_queue[0].size() >= 2 || issue_queue[1].size() >= 2) && traffic_on)
        @(negedge clk);
      if (!traffic_on || core_in_reset)
        break;
      case ($urandom_range(9, 0))
        0:       long_op(1, OP_MP, 16, multiplicand(16, 8), 8, multiplier(8), 40, 47);
        1: begin
          logic [127:0] op1;
          logic [127:0] op2;
          divide_operands(8, 3, op1, op2);
          long_op(1, OP_DP, 8, op1, 3, op2, 48, 55);
        end
        default: random_add($urandom_range(1, 0), 0, 0, 15, 10);
      endcase
    end
  endtask

  bit traffic_busy;

  initial begin
    traffic_on = 1'b0;
    traffic_busy = 1'b0;
    forever begin
      while (!traffic_on)
        @(negedge clk);
      traffic_busy = 1'b1;
      background_traffic();
      traffic_busy = 1'b0;
    end
  end

  task automatic stop_traffic();
    traffic_on = 1'b0;
    refill_on = 1'b0;
    while (traffic_busy)
      @(negedge clk);
  endtask

  task automatic start_traffic();
    for (int s = 0; s <= 15; s++)
      for (int h = 0; h < 2; h++)
        for (int b = 0; b < 2; b++)
          if (refillable(b, s, h))
            fill_fields(b, s, h, 0);
    wait_fills();
    refill_lo = 0;
    refill_hi = 15;
    refill_style = 0;
    refill_on = 1'b1;
    stq_percent = 70;
    traffic_on = 1'b1;
  endtask

  // Asserts rst_n with both handshakes high, checks the drop and the return, and
  // offers a fill and instructions from the first cycle after the release.
  task automatic core_reset_in_traffic(string what);
    int waited;
    int ready_wait;
    waited = 0;
    do begin
      @(posedge clk);
      waited++;
      if (waited > 5000)
        fail("no cycle with both issue lanes and the fill port transferring");
    end while (!(iss_valid === 2'b11 && iss_ready === 2'b11 && fil_valid && fil_ready));
    traffic_on = 1'b0;
    refill_on = 1'b0;
    assert_core_reset(what);
    hold_core_reset();
    release_core_reset();
    // first access after the release
    send_fill(0, 20, 0, 128'h1234567C000000000000000000000000);
    send_fill(1, 20, 0, 128'h7654321D000000000000000000000000);
    issue(0, make_request(OP_AP, 4, 20, 0, 1'b0, 4, 20, 0, 1'b0));
    issue(1, make_request(OP_RELEASE, 4, 21, 0, 1'b1, 4, 21, 0, 1'b1));
    ready_wait = 0;
    while (!(iss_ready === 2'b11 && fil_ready)) begin
      @(posedge clk);
      ready_wait++;
      if (ready_wait > 5)
        fail($sformatf("%s: ready did not return within four cycles", what));
    end
    $display("%s: ready returned at edge %0d after the release, first offers taken there", what, ready_wait);
    @(negedge clk);
    if (issue_queue[0].size() != 0 || issue_queue[1].size() != 0 || fill_queue.size() != 1)
      fail($sformatf("%s: the first offers after the reset were not taken at the first ready edge", what));
    wait_idle();
    check_counters({what, ": counters after reset"});
    expect_register(REG_EXC_MASK, 32'hF, 32'hF, {what, ": EXC_MASK after reset"});
  endtask

  // The reset test runs in four processes to keep each one small
  task automatic resets_in_traffic(string what);
    set_mask(4'h5);
    start_traffic();
    core_reset_in_traffic(what);
    wait_idle();
  endtask

  // With test_mode high the synchronizers are bypassed, so the core leaves
  // reset at the first edge after rst_n rises instead of the third.
  task automatic resets_test_mode_bypass();
    int edges;
    wait_idle();
    @(negedge clk);
    test_mode = 1'b1;
    assert_core_reset("core reset with test_mode high");
    hold_core_reset();
    release_core_reset();
    edges = 0;
    do begin
      @(posedge clk);
      edges++;
    end while (edges < 3 && !(iss_ready === 2'b11 && fil_ready === 1'b1));
    if (!(iss_ready === 2'b11 && fil_ready === 1'b1) || edges > 2)
      fail($sformatf("test_mode bypass: iss_ready %b fil_ready %b at edge %0d after the release of rst_n", iss_ready, fil_ready, edges));
    else
      $display("test_mode bypass: ready high at edge %0d after the release of rst_n", edges);
    repeat (4) @(posedge clk);
    @(negedge clk);
    test_mode = 1'b0;
    wait_idle();
  endtask

  task automatic resets_register_port_and_core();
    int waited;

    // register access requested during a core reset is served after it
    set_mask(4'h6);
    start_traffic();
    wait_cycles(300);
    traffic_on = 1'b0;
    refill_on = 1'b0;
    @(posedge clk);
    assert_core_reset("core reset with a register read following");
    cfg_busy = 1'b1;
    @(negedge cfg_clk);
    cfg_we = 1'b0;
    cfg_addr = REG_EXC_MASK;
    cfg_req = 1'b1;
    repeat (60) @(posedge clk);
    if (cfg_ack !== 1'b0)
      fail("cfg_ack rose while the core was in reset");
    release_core_reset();
    expect_ready_return("core reset with a register read following");
    waited = 0;
    do begin
      @(posedge cfg_clk);
      waited++;
      if (waited > 400)
        fail("no cfg_ack for a read requested during a core reset");
    end while (cfg_ack !== 1'b1);
    if (cfg_rdata !== 32'hF)
      fail($sformatf("register read made during a core reset gives %h, not the reset value F", cfg_rdata));
    @(negedge cfg_clk);
    cfg_req = 1'b0;
    do @(posedge cfg_clk); while (cfg_ack !== 1'b0);
    cfg_busy = 1'b0;
    wait_idle();

    // handshake caught by a core reset: the write is made again after the reset
    cfg_busy = 1'b1;
    @(negedge cfg_clk);
    cfg_we = 1'b1;
    cfg_addr = REG_EXC_MASK;
    cfg_wdata = 32'h3;
    cfg_req = 1'b1;
    waited = 0;
    do begin
      @(posedge cfg_clk);
      waited++;
      if (waited > 400)
        fail("no cfg_ack for the write before the core reset");
    end while (cfg_ack !== 1'b1);
    @(posedge clk);
    assert_core_reset("core reset during a register write");
    hold_core_reset();
    release_core_reset();
    expect_ready_return("core reset during a register write");
    repeat (30) @(posedge cfg_clk);
    if (cfg_ack !== 1'b1)
      fail("cfg_ack not high again after a core reset caught a held write");
    @(negedge cfg_clk);
    cfg_req = 1'b0;
    waited = 0;
    do begin
      @(posedge cfg_clk);
      waited++;
      if (waited > 400)
        fail("cfg_ack stays high after the repeated write");
    end while (cfg_ack !== 1'b0);
    cfg_busy = 1'b0;
    exc_mask = 4'h3;
    expect_register(REG_EXC_MASK, 32'hF, 32'h3, "write repeated after a core reset");

    // read caught by a core reset: the value after the reset
    cfg_busy = 1'b1;
    @(negedge cfg_clk);
    cfg_we = 1'b0;
    cfg_addr = REG_EXC_MASK;
    cfg_req = 1'b1;
    waited = 0;
    do begin
      @(posedge cfg_clk);
      waited++;
      if (waited > 400)
        fail("no cfg_ack for the read before the core reset");
    end while (cfg_ack !== 1'b1);
    if (cfg_rdata !== 32'h3)
      fail($sformatf("EXC_MASK reads %h before the reset, expected 3", cfg_rdata));
    @(posedge clk);
    assert_core_reset("core reset during a register read");
    hold_core_reset();
    release_core_reset();
    expect_ready_return("core reset during a register read");
    repeat (30) @(posedge cfg_clk);
    if (cfg_ack !== 1'b1 || cfg_rdata !== 32'hF)
      fail($sformatf("read caught by a core reset: cfg_ack %b cfg_rdata %h, expected the reset value F",
                     cfg_ack, cfg_rdata));
    @(negedge cfg_clk);
    cfg_req = 1'b0;
    do @(posedge cfg_clk); while (cfg_ack !== 1'b0);
    cfg_busy = 1'b0;
    exc_mask = 4'hF;

  endtask

  task automatic resets_register_port_alone();

    // register-port reset alone in mid-traffic: the core goes on and keeps its registers
    set_mask(4'hA);
    start_traffic();
    wait_cycles(200);
    while (cfg_busy)
      @(negedge cfg_clk);
    cfg_busy = 1'b1;
    @(negedge cfg_clk);
    cfg_we = 1'b0;
    cfg_addr = REG_EXC_MASK;
    cfg_req = 1'b1;
    do @(posedge cfg_clk); while (cfg_ack !== 1'b1);
    #1.0;
    cfg_rst_n = 1'b0;
    cfg_in_reset = 1'b1;
    #0.001;
    if (cfg_ack !== 1'b0)
      fail("cfg_ack did not fall when cfg_rst_n asserted");
    // a request held through the reset is ignored
    repeat (6) @(posedge cfg_clk);
    cfg_req = 1'b0;
    cfg_we = 1'b1;
    cfg_addr = REG_EXC_MASK;
    cfg_wdata = 32'h0;
    repeat (2) @(posedge cfg_clk);
    cfg_req = 1'b1;
    repeat (6) @(posedge cfg_clk);
    #1.0;
    cfg_req = 1'b0;
    cfg_rst_n = 1'b1;
    cfg_in_reset = 1'b0;
    cfg_busy = 1'b0;
    // first request after the release
    expect_register(REG_EXC_MASK, 32'hF, 32'hA, "EXC_MASK after a register-port reset");
    // a write caught by a register-port reset writes the value already held, so either outcome reads back
    cfg_busy = 1'b1;
    @(negedge cfg_clk);
    cfg_we = 1'b1;
    cfg_addr = REG_EXC_MASK;
    cfg_wdata = 32'hA;
    cfg_req = 1'b1;
    @(posedge cfg_clk);
    @(posedge cfg_clk);
    #2.0;
    cfg_rst_n = 1'b0;
    cfg_in_reset = 1'b1;
    #0.001;
    if (cfg_ack !== 1'b0)
      fail("cfg_ack did not fall when cfg_rst_n asserted");
    cfg_req = 1'b0;
    repeat (4) @(posedge cfg_clk);
    @(negedge cfg_clk);
    cfg_rst_n = 1'b1;
    cfg_in_reset = 1'b0;
    cfg_busy = 1'b0;
    wait_cycles(300);
    stop_traffic();
    wait_idle();
    expect_register(REG_EXC_MASK, 32'hF, 32'hA, "EXC_MASK after a write caught by a register-port reset");
    check_counters("after the register-port reset");
  endtask

  // TIMED REGISTER ACCESS
  // An access is made a fixed number of clk edges after its request only while
  // the cfg_clk edges of the handshake keep clear of clk edges. A timed access
  // is therefore raised only where every cfg_clk rising edge from the one that
  // samples the request to the one that sees the acknowledge lies at least 15%
  // of a clk period from any clk rising edge, and where those edges fall between
  // the same clk edges as in the first timed access. Its reference edge is the
  // first clk rising edge after the cfg_clk edge that samples the request.
  localparam int TIMED_MARGIN_PERCENT = 15;
  localparam int TIMED_LEAD           = 24;    // clk cycles from planning to the earliest request or event
  localparam int OFFSET_LIMIT         = 400;   // widest event offset that a search tries

  longint       clk_rise_ps;           // last rising edge of clk
  longint       clk_period_ps;
  longint       cfg_rise_ps;           // last rising edge of cfg_clk
  longint       cfg_period_ps;
  int           timed_span;            // cfg_clk edges looked at in a timed access
  longint       timed_shape [$];       // clk rising edges from the request edge to each later edge

  // The time goes through a real variable, because the simulator scales $realtime
  // inside an expression as whole time units.
  function automatic longint now_ps();
    real now;
    now = $realtime;
    return longint'($floor(now * 1000.0 + 0.5));
  endfunction

  always @(posedge clk) begin
    clk_period_ps = now_ps() - clk_rise_ps;
    clk_rise_ps = now_ps();
  end

  always @(posedge cfg_clk) begin
    cfg_period_ps = now_ps() - cfg_rise_ps;
    cfg_rise_ps = now_ps();
  end

  function automatic bit clear_of_clk(longint t);
    longint phase;
    phase = (t - clk_rise_ps) % clk_period_ps;
    return 100 * phase >= TIMED_MARGIN_PERCENT * clk_period_ps &&
           100 * (clk_period_ps - phase) >= TIMED_MARGIN_PERCENT * clk_period_ps;
  endfunction

  // Finds the first falling edge of cfg_clk, far enough ahead to book an event
  // at the reference edge plus offset, from which a request keeps the shape.
  // Called at a falling edge of clk, so that cycle counts the last rising edge.
  function automatic bit plan_timed(int offset, output longint raise_ps, output longint raise_cycle,
                                    output longint reference);
    longint fall;
    longint sample;
    longint rises;
    longint later;
    bit good;
    fall = cfg_rise_ps + cfg_period_ps / 2;
    while (fall <= now_ps())
      fall += cfg_period_ps;
    for (int n = 0; n < 100000; n++) begin
      sample = fall + cfg_period_ps / 2;
      rises = (sample - clk_rise_ps) / clk_period_ps;
      raise_ps = fall;
      raise_cycle = cycle + (fall - clk_rise_ps) / clk_period_ps;
      reference = cycle + rises + 1;
      fall += cfg_period_ps;
      if (raise_cycle < cycle + TIMED_LEAD || reference + offset < cycle + TIMED_LEAD)
        continue;
      good = 1'b1;
      for (int k = 0; k < timed_span && good; k++) begin
        later = (sample + k * cfg_period_ps - clk_rise_ps) / clk_period_ps - rises;
        if (!clear_of_clk(sample + k * cfg_period_ps))
          good = 1'b0;
        else if (timed_shape.size() > k && timed_shape[k] != later)
          good = 1'b0;
      end
      if (!good)
        continue;
      if (timed_shape.size() == 0)
        for (int k = 0; k < timed_span; k++)
          timed_shape.push_back((sample + k * cfg_period_ps - clk_rise_ps) / clk_period_ps - rises);
      return 1'b1;
    end
    return 1'b0;
  endfunction

  // Raises a request now, at a falling edge of cfg_clk, and counts the cfg_clk
  // rising edges up to the one that sees the acknowledge
  task automatic timed_handshake(bit we, logic [5:0] addr, output int edges, output logic [31:0] rdata);
    int waited;
    cfg_we = we;
    cfg_addr = addr;
    cfg_wdata = we ? $urandom : 32'h0;
    cfg_req = 1'b1;
    edges = 0;
    do begin
      @(posedge cfg_clk);
      edges++;
      if (edges > 400)
        fail($sformatf("no cfg_ack for the timed access to address %h", addr));
    end while (cfg_ack !== 1'b1);
    rdata = cfg_rdata;
    @(negedge cfg_clk);
    cfg_req = 1'b0;
    cfg_we = 1'($urandom);
    cfg_addr = 6'($urandom);
    cfg_wdata = $urandom;
    waited = 0;
    do begin
      @(posedge cfg_clk);
      waited++;
      if (waited > 400)
        fail($sformatf("cfg_ack stays high after the timed access to address %h", addr));
    end while (cfg_ack !== 1'b0);
  endtask

  // Books one event of counter k (ERR_FILL first) at the given edge, with the
  // recipes of the register test. The edge is the transfer of a fill to a valid
  // half, or the issue of an instruction that completes with the condition.
  task automatic book_error_event(int k, longint at, output int thread, output int tag);
    thread = -1;
    tag = -1;
    case (k)
      0: begin
        fill_not_before = at;
        send_fill(0, 0, 0, image[0][0][255:128], 1'b1);
        fill_not_before = 0;
      end
      1: begin
        thread = 0;
        issue_not_before[thread] = at;
        long_op(thread, OP_AP, 2, 128'h1A2C, 2, 128'h001C, 0, 31);
      end
      2: begin
        thread = 1;
        issue_not_before[thread] = at;
        issue(thread, make_request(OP_RESERVED, 1, 0, 0, 1'b0, 1, 0, 0, 1'b0));
      end
      3: begin
        thread = 1;
        issue_not_before[thread] = at;
        long_op(thread, OP_DP, 3, 128'h00123C, 1, 128'h0C, 32, 47);
      end
      default: begin
        thread = 0;
        issue_not_before[thread] = at;
        long_op(thread, OP_AP, 1, 128'h9C, 1, 128'h9C, 0, 31);
      end
    endcase
    if (thread >= 0) begin
      tag = last_tag;
      issue_not_before[thread] = 0;
    end
  endtask

  typedef struct {
    int           counter;   // whose event is booked, -1 for none
    int           offset;    // event edge after the reference edge
    bit           we;
    logic [5:0]   addr;
  } timed_call_t;

  timed_call_t  timed_calls [$];
  int           timed_tickets;
  int           timed_served;
  logic [31:0]  timed_result [int];

  // One timed access on an idle block, with its event, returned once the event has completed
  task automatic timed_access_body(timed_call_t c, output logic [31:0] rdata);
    longint raise_ps;
    longint raise_cycle;
    longint reference;
    longint at;
    longint book_at;
    int thread;
    int tag;
    int edges;

    wait_idle();
    while (cfg_busy)
      @(negedge cfg_clk);
    cfg_busy = 1'b1;

    // the first timed access sets how many cfg_clk edges the handshake spans
    if (timed_span == 0) begin
      @(negedge cfg_clk);
      timed_handshake(1'b0, REG_EXC_MASK, edges, rdata);
      if (rdata[3:0] !== exc_mask)
        fail($sformatf("EXC_MASK reads %h in the first timed access, expected %h", rdata[3:0], exc_mask));
      timed_span = edges + 2;
    end

    @(negedge clk);
    if (!plan_timed(c.offset, raise_ps, raise_cycle, reference))
      $fatal(1, "BENCH FAIL no cfg_clk edge keeps clear of clk rising edges for a timed access at a clk period of %0d ps",
             clk_period_ps);
    at = reference + c.offset;
    book_at = (c.counter >= 0 && at < raise_cycle ? at : raise_cycle) - 16;
    while (cycle < book_at)
      @(negedge clk);
    if (c.counter >= 0)
      book_error_event(c.counter, at, thread, tag);
    if (now_ps() >= raise_ps)
      $fatal(1, "BENCH FAIL timed access booked after its request time");
    do
      @(negedge cfg_clk);
    while (now_ps() < raise_ps);
    if (now_ps() != raise_ps)
      $fatal(1, "BENCH FAIL timed access missed the planned cfg_clk edge");
    timed_handshake(c.we, c.addr, edges, rdata);
    if (edges > timed_span)
      fail($sformatf("timed access acknowledged at cfg_clk edge %0d, beyond the %0d edges planned", edges, timed_span));
    cfg_busy = 1'b0;

    wait_idle();
    if (c.counter == 0 && fill_cycle[0][0][0] != at)
      fail($sformatf("ERR_FILL event: fill taken at edge %0d, not at the planned edge %0d", fill_cycle[0][0][0], at));
    if (c.counter > 0 && flight[thread][tag].issue_cycle != at)
      fail($sformatf("%s event: instruction issued at edge %0d, not at the planned edge %0d",
                     counter_name(c.counter), flight[thread][tag].issue_cycle, at));
  endtask

  initial begin
    timed_tickets = 0;
    timed_served = 0;
    timed_span = 0;
    #0.001;
    forever begin
      timed_call_t c;
      logic [31:0] data;
      while (timed_tickets == timed_served)
        @(timed_tickets);
      c = timed_calls.pop_front();
      timed_access_body(c, data);
      timed_result[timed_served] = data;
      timed_served++;
    end
  end

  task automatic timed_access(int counter, int offset, bit we, logic [5:0] addr, output logic [31:0] rdata);
    timed_call_t c;
    int ticket;
    c.counter = counter;
    c.offset = offset;
    c.we = we;
    c.addr = addr;
    timed_calls.push_back(c);
    ticket = timed_tickets++;
    while (timed_served <= ticket)
      @(timed_served);
    rdata = timed_result[ticket];
    timed_result.delete(ticket);
    #0.001;
  endtask

  // ERROR COUNTERS BY NUMBER
  function automatic string counter_name(int k);
    string names [5];
    names = '{"ERR_FILL", "ERR_DATA", "ERR_SPEC", "ERR_DIVIDE", "ERR_OVERFLOW"};
    return names[k];
  endfunction

  function automatic int bench_count(int k);
    case (k)
      0:       return count_fill_error;
      1:       return count_data;
      2:       return count_spec;
      3:       return count_divide;
      default: return count_overflow;
    endcase
  endfunction

  function automatic void set_bench_count(int k, int value);
    case (k)
      0:       count_fill_error = value;
      1:       count_data = value;
      2:       count_spec = value;
      3:       count_divide = value;
      default: count_overflow = value;
    endcase
  endfunction

  // Count after the cycles around an access, one model step for each. The
  // event's cycle lies step cycles after the access cycle.
  function automatic int count_after(int count, bit counted, int step, bit cleared);
    logic [15:0] value;
    value = 16'(saturated(count));
    if (counted && step < 0)
      value = counter_next(value, 1'b1, 1'b0);
    value = counter_next(value, counted && step == 0, cleared);
    if (counted && step > 0)
      value = counter_next(value, 1'b1, 1'b0);
    return int'(value);
  endfunction

  // A read sees an event only from a cycle before its own
  task automatic sweep_read(int k, int offset, output bit seen);
    logic [31:0] data;
    int missed_value;
    int seen_value;
    missed_value = saturated(bench_count(k));
    seen_value = int'(counter_next(16'(missed_value), 1'b1, 1'b0));
    timed_access(k, offset, 1'b0, 6'(REG_ERR_FILL + k), data);
    seen = data === 32'(seen_value);
    if (data !== 32'(seen_value) && data !== 32'(missed_value))
      fail($sformatf("%s read with its event at reference edge %0d: reads %0d, expected %0d or %0d",
                     counter_name(k), offset, data, missed_value, seen_value));
  endtask

  // Offset from the reference edge of the event that meets the access. Reads
  // see every event booked at a lower offset and none from there on, so the
  // search widens an interval until it holds that offset and then halves it.
  task automatic find_access_offset(int k, output int offset);
    int low;
    int high;
    int middle;
    bit seen;
    bit high_known;
    low = -16;
    high = 16;
    high_known = 1'b0;
    offset = 0;
    if (bench_count(k) >= 16'hFFFF) begin
      cfg_write(6'(REG_ERR_FILL + k), 32'h0);
      set_bench_count(k, 0);
    end

    sweep_read(k, low, seen);
    while (!seen && low > -OFFSET_LIMIT) begin
      high = low;
      high_known = 1'b1;
      low -= 64;
      sweep_read(k, low, seen);
    end
    if (!seen) begin
      fail($sformatf("%s: no read sees an event booked %0d edges before the reference edge", counter_name(k), -low));
      return;
    end
    if (!high_known) begin
      sweep_read(k, high, seen);
      while (seen && high < OFFSET_LIMIT) begin
        low = high;
        high += 64;
        sweep_read(k, high, seen);
      end
      if (seen) begin
        fail($sformatf("%s: a read sees an event booked %0d edges after the reference edge", counter_name(k), high));
        return;
      end
    end

    while (high - low > 1) begin
      middle = (low + high) / 2;
      sweep_read(k, middle, seen);
      if (seen)
        low = middle;
      else
        high = middle;
    end
    offset = high;
    $display("%s: an event booked at reference edge %0d meets the access", counter_name(k), offset);
  endtask

  // A clearing write to counter target, with an event of counter k booked at
  // event_offset or none, against the access that the event at access_offset meets
  task automatic timed_clear(int k, int target, bit counted, int event_offset, int access_offset, string what);
    logic [31:0] data;
    int step;
    int expect_event;
    int expect_target;
    step = event_offset - access_offset;
    expect_target = count_after(bench_count(target), counted && target == k, step, 1'b1);
    expect_event = count_after(bench_count(k), counted, step, 1'b0);
    timed_access(counted ? k : -1, event_offset, 1'b1, 6'(REG_ERR_FILL + target), data);
    set_bench_count(target, expect_target);
    if (target != k)
      set_bench_count(k, expect_event);

    cfg_read(6'(REG_ERR_FILL + target), data);
    if (data !== 32'(expect_target))
      fail($sformatf("%s, %s: %s reads %0d, expected %0d", counter_name(k), what, counter_name(target),
                     data, expect_target));
    if (target != k) begin
      cfg_read(6'(REG_ERR_FILL + k), data);
      if (data !== 32'(expect_event))
        fail($sformatf("%s, %s: %s reads %0d, expected %0d", counter_name(k), what, counter_name(k),
                       data, expect_event));
    end
  endtask

  // REGISTERS
  task automatic test_registers();
    logic [31:0] data;
    logic [31:0] values [5];
    int fill_offset;

    // two saturations of ERR_FILL and the timed clears, with clear_meets_event after them
    max_cycles = 300000;

    // reset values, unmapped addresses read 0
    for (int a = 0; a < 64; a++) begin
      cfg_read(6'(a), data);
      case (a)
        0:       if (data[3:0] !== 4'hF) fail($sformatf("EXC_MASK resets to %h", data));
        8:       if (data[2:0] !== 3'b000) fail($sformatf("MBIST_CTRL resets to %h", data));
        1, 2, 3, 4, 5, 9:
                 if (data !== 32'h0) fail($sformatf("register %h resets to %h", a, data));
        default: if (data !== 32'h0) fail($sformatf("unmapped address %h reads %h", a, data));
      endcase
    end

    // EXC_MASK holds every value
    for (int m = 0; m < 16; m++) begin
      cfg_write(REG_EXC_MASK, {16'($urandom_range(65535, 0)), 12'h0, 4'(m)});
      expect_register(REG_EXC_MASK, 32'hF, 32'(m), "EXC_MASK written");
    end
    set_mask(4'hF);

    // events for every counter
    fill_fields(0, 0, 0, 1);
    fill_fields(1, 0, 0, 1);
    wait_fills();
    wait_cycles(5);
    for (int i = 0; i < 3; i++) begin
      send_fill(0, 0, 0, image[0][0][255:128], 1'b1);
      wait_fills();
      wait_cycles(3);
    end
    for (int i = 0; i < 5; i++)
      long_op(0, OP_AP, 2, 128'h1A2C, 2, 128'h001C, 0, 31);
    for (int i = 0; i < 6; i++)
      issue(1, make_request(OP_RESERVED, 1, 0, 0, 1'b0, 1, 0, 0, 1'b0));
    for (int i = 0; i < 7; i++)
      long_op(1, OP_DP, 3, 128'h00123C, 1, 128'h0C, 32, 47);
    for (int i = 0; i < 9; i++)
      long_op(0, OP_AP, 1, 128'h9C, 1, 128'h9C, 0, 31);
    wait_idle();
    check_counters("counter events");

    // writes to unmapped addresses, to MBIST_FAIL and MBIST_CTRL without a start change nothing
    for (int a = 0; a < 64; a++)
      if (!(a inside {0, 1, 2, 3, 4, 5, 8}))
        cfg_write(6'(a), 32'hFFFFFFFE);
    cfg_write(REG_MBIST_CTRL, 32'hFFFFFFFE);
    check_counters("after writes to other addresses");
    expect_register(REG_EXC_MASK, 32'hF, 32'hF, "EXC_MASK after writes to other addresses");
    expect_register(REG_MBIST_CTRL, 32'h7, 32'h0, "MBIST_CTRL after a write without start");
    for (int a = 0; a < 64; a++)
      if (!(a inside {0, 1, 2, 3, 4, 5, 8}))
        expect_register(6'(a), 32'hFFFFFFFF, 32'h0, "unmapped or read-only address after a write");
    if (iss_ready !== 2'b11)
      fail("a write to MBIST_CTRL without bit 0 stopped the issue lanes");

    // each counter clears alone on a write of any value
    values = '{32'h0, 32'hFFFFFFFF, 32'h1, 32'h12345678, 32'h8000};
    for (int k = 0; k < 5; k++) begin
      cfg_write(6'(REG_ERR_FILL + k), values[k]);
      case (k)
        0:       count_fill_error = 0;
        1:       count_data = 0;
        2:       count_spec = 0;
        3:       count_divide = 0;
        default: count_overflow = 0;
      endcase
      check_counters($sformatf("after clearing counter %0d", k));
    end

    // counting resumes after a clear
    for (int i = 0; i < 2; i++) begin
      long_op(0, OP_AP, 2, 128'h1A2C, 2, 128'h001C, 0, 31);
      issue(1, make_request(OP_RESERVED, 1, 0, 0, 1'b0, 1, 0, 0, 1'b0));
      long_op(1, OP_DP, 3, 128'h00123C, 1, 128'h0C, 32, 47);
      long_op(0, OP_AP, 1, 128'h9C, 1, 128'h9C, 0, 31);
    end
    send_fill(0, 0, 0, image[0][0][255:128], 1'b1);
    wait_idle();
    check_counters("counting after a clear");

    // the clear after saturation meets a fill, so the fill's offset is found first
    find_access_offset(0, fill_offset);

    // saturation: fills to one valid half, one every cycle
    for (int i = 0; i < 65540; i++) begin
      while (fill_queue.size() >= 2)
        @(negedge clk);
      send_fill(0, 0, 0, image[0][0][255:128], 1'b1, 1'b1);
    end
    wait_fills();
    check_counters("ERR_FILL saturated");
    timed_clear(0, 0, 1'b1, fill_offset, fill_offset, "clear of a saturated counter in the cycle of a fill");
    check_counters("ERR_FILL cleared after saturation");

    // saturated again, cleared with no event
    for (int i = 0; i < 65540; i++) begin
      while (fill_queue.size() >= 2)
        @(negedge clk);
      send_fill(0, 0, 0, image[0][0][255:128], 1'b1, 1'b1);
    end
    wait_fills();
    check_counters("ERR_FILL saturated again");
    timed_clear(0, 0, 1'b0, fill_offset, fill_offset, "clear of a saturated counter with no event");
    check_counters("ERR_FILL cleared with no event");
  endtask

  // CLEARING WRITE MEETING AN EVENT
  // Each counter's event is first placed by a read search, then met by
  // clearing writes one cycle early, in the access cycle and one cycle late.
  task automatic test_clear_meets_event();
    int offsets [5];

    if (!filled[0][0][0]) begin
      fill_fields(0, 0, 0, 1);
      wait_fills();
    end

    for (int k = 0; k < 5; k++) begin
      find_access_offset(k, offsets[k]);
      timed_clear(k, k, 1'b1, offsets[k] - 1, offsets[k], "event in the cycle before the clear");
      timed_clear(k, k, 1'b1, offsets[k], offsets[k], "clear in the cycle of an event");
      timed_clear(k, k, 1'b0, offsets[k], offsets[k], "clear with no event");
      timed_clear(k, k, 1'b1, offsets[k] + 1, offsets[k], "event in the cycle after the clear");
    end

    // a clear of the next counter leaves this one counting
    for (int k = 0; k < 5; k++)
      timed_clear(k, (k + 1) % 5, 1'b1, offsets[k], offsets[k],
                  $sformatf("clear of %s in the cycle of an event", counter_name((k + 1) % 5)));
    check_counters("end of clear_meets_event");
  endtask

  // MBIST
  task automatic mbist_run_to_end(string what, longint limit);
    logic [31:0] data;
    int polls;
    bit saw_running;
    polls = 0;
    saw_running = 1'b0;
    do begin
      cfg_read(REG_MBIST_CTRL, data);
      polls++;
      if (data[1])
        saw_running = 1'b1;
      if (polls > limit)
        fail($sformatf("%s: MBIST not done after %0d reads of MBIST_CTRL", what, polls));
    end while (!data[2]);
    if (data[1:0] !== 2'b00)
      fail($sformatf("%s: MBIST_CTRL reads %h when done", what, data));
    if (!saw_running)
      $display("%s: running bit not caught by polling", what);
    while (mbist_watch)
      @(negedge clk);
  endtask

  task automatic mbist_start(string what);
    wait_cycles(1);
    mbist_watch = 1'b0;
    mbist_fill_low_cycle = 0;
    cfg_write(REG_MBIST_CTRL, 32'h1);
    @(posedge clk);
    #0.001;
    mbist_start_cycle = cycle;
    mbist_watch = 1'b1;
    if (iss_ready !== 2'b00)
      fail($sformatf("%s: iss_ready %b after the MBIST start was acknowledged", what, iss_ready));
  endtask

  // Adds offered on both lanes at every edge while offers_on is set. They
  // release nothing, so the offers still queued can be withdrawn.
  bit offers_on;
  bit offers_busy;

  task automatic offer_adds();
    logic [2:0] opcode;
    int slot1;
    int off1;
    int len1;
    int slot2;
    int off2;
    int len2;
    for (int t = 0; t < 2; t++)
      while (offers_on && issue_queue[t].size() < 3) begin
        case ($urandom_range(2, 0))
          0:       opcode = OP_AP;
          1:       opcode = OP_SP;
          default: opcode = OP_CP;
        endcase
        pick_field(0, 0, 15, slot1, off1, len1);
        pick_field(1, 0, 15, slot2, off2, len2);
        issue(t, make_request(opcode, len1, slot1, off1, 1'b0, len2, slot2, off2, 1'b0));
      end
  endtask

  initial begin
    offers_on = 1'b0;
    offers_busy = 1'b0;
    forever begin
      @(negedge clk);
      if (offers_on && !core_in_reset) begin
        offers_busy = 1'b1;
        offer_adds();
        offers_busy = 1'b0;
      end
    end
  end

  // Drops the offers not taken and their bookings
  task automatic withdraw_offers();
    flight_t f;
    offers_on = 1'b0;
    while (offers_busy)
      @(negedge clk);
    for (int t = 0; t < 2; t++)
      while (issue_queue[t].size() != 0) begin
        f = flight[t][issue_queue[t].pop_back()];
        for (int h = 0; h < 2; h++) begin
          readers[0][f.req.slot1][h] -= int'(f.reads1[h]);
          readers[1][f.req.slot2][h] -= int'(f.reads2[h]);
        end
        tag_busy[t][f.tag] = 1'b0;
        rslot_busy[f.rslot] = 1'b0;
        in_flight--;
      end
  endtask

  // Start edge and the lanes around it
  bit     start_watch;
  int     start_write_edges;
  longint start_taken;
  longint issued_before [2];   // up to edge s - 1
  longint issued_start [2];    // up to edge s
  longint issued_pending [2];  // up to edge s + 1
  longint offered_before [2];
  bit     pending_ready_high;

  always @(posedge cfg_clk)
    if (start_watch && cfg_req && cfg_we && cfg_addr == REG_MBIST_CTRL && cfg_wdata[0]) begin
      start_write_edges++;
      if (start_write_edges == 2) begin
        start_taken = cycle + MBIST_START_EDGES;
        start_watch = 1'b0;
      end
    end

  always @(negedge clk)
    if (start_taken != 0) begin
      if (cycle == start_taken - 1)
        for (int t = 0; t < 2; t++) begin
          issued_before[t] = issued_count[t];
          offered_before[t] = offered_count[t];
        end
      if (cycle == start_taken)
        for (int t = 0; t < 2; t++)
          issued_start[t] = issued_count[t];
      if (cycle == start_taken + 1) begin
        for (int t = 0; t < 2; t++) begin
          issued_pending[t] = issued_count[t];
          if (offered_count[t] - offered_before[t] != 2)
            fail($sformatf("MBIST under offers: thread %0d offered at %0d of the edges s and s + 1",
                           t, offered_count[t] - offered_before[t]));
        end
        pending_ready_high = iss_ready !== 2'b00;
      end
    end

  task automatic test_mbist();
    int slot;
    int off;
    int slot1;
    int off1;
    int tag;
    longint first_run;
    longint second_run;
    max_cycles = 100000;

    // traffic, then an AP that waits for a fill held back until after the start
    start_traffic();
    traffic_on = 1'b1;
    wait_cycles(400);
    stop_traffic();
    while (fill_queue.size() != 0 || issue_queue[0].size() != 0 || issue_queue[1].size() != 0)
      @(negedge clk);
    place_operand(0, 128'h00777C, 3, 56, 63, slot1, off1);
    wait_fills();
    fill_hold = 1'b1;
    place_operand(1, 128'h0000000000000000000000000054321D, 16, 56, 63, slot, off);
    issue(0, make_request(OP_AP, 3, slot1, off1, 1'b1, 16, slot, off, 1'b1));
    tag = last_tag;
    while (issue_queue[0].size() != 0)
      @(negedge clk);
    mbist_start("MBIST under traffic");
    expect_register(REG_MBIST_CTRL, 32'h7, 32'h1, "MBIST pending while an accepted AP waits for its fill");
    // offers during the pending start: an instruction and, later, a fill that must wait
    issue(1, make_request(OP_RESERVED, 2, 9, 0, 1'b0, 2, 9, 0, 1'b0));
    fill_hold = 1'b0;
    wait_done(0, tag, 2000, "AP waiting for its fill when MBIST started");
    while (mbist_fill_low_cycle == 0)
      @(negedge clk);
    place_operand(0, 128'h0000000000000000000000000000042C, 16, 60, 63, slot, off);
    mbist_run_to_end("MBIST under traffic", 400);
    first_run = mbist_end_cycle - mbist_fill_low_cycle;
    $display("MBIST under traffic: fil_ready low for %0d cycles", first_run);
    expect_register(REG_MBIST_FAIL, 32'h3FF, 32'h0, "MBIST_FAIL after a clean run");
    expect_register(REG_MBIST_CTRL, 32'h7, 32'h4, "MBIST_CTRL after the run");
    wait_idle();

    // operands are gone: refills of formerly valid halves count no error
    for (int s = 0; s < 16; s++)
      for (int h = 0; h < 2; h++)
        for (int b = 0; b < 2; b++)
          if (refillable(b, s, h))
            fill_fields(b, s, h, 1);
    wait_fills();
    check_counters("refill after MBIST cleared the valid bits");
    start_stream(0, 200, 0, 0, 15, 0, 2);
    wait_streams();
    wait_idle();
    expect_register(REG_MBIST_CTRL, 32'h7, 32'h4, "done holds until the next start");

    // a second start while running is ignored
    mbist_start("MBIST restarted while running");
    expect_register(REG_MBIST_CTRL, 32'h4, 32'h0, "done cleared by the next start");
    cfg_write(REG_MBIST_CTRL, 32'h1);
    mbist_run_to_end("MBIST restarted while running", 400);
    second_run = mbist_end_cycle - mbist_fill_low_cycle;
    $display("MBIST idle with a second start: fil_ready low for %0d cycles", second_run);
    if (second_run > first_run + 100)
      fail($sformatf("a start during a run restarted it (%0d cycles against %0d)", second_run, first_run));
    if (second_run >= 700)
      fail($sformatf("an MBIST run on an idle unit took %0d cycles, not fewer than 700", second_run));
    expect_register(REG_MBIST_FAIL, 32'h3FF, 32'h0, "MBIST_FAIL after the second run");
    wait_idle();

    mbist_under_offers();

    // idle block: the phases as the ports show them
    mbist_issue_fall = 0;
    mbist_fill_fall = 0;
    mbist_rise = 0;
    mbist_timing_on = 1'b1;
    mbist_start("MBIST on an idle block");
    mbist_run_to_end("MBIST on an idle block", 400);
    mbist_timing_on = 1'b0;
    $display("MBIST on an idle block: iss_ready low at %0d edges, fil_ready falls %0d edges after it and is low at %0d edges",
             mbist_rise - mbist_issue_fall, mbist_fill_fall - mbist_issue_fall, mbist_rise - mbist_fill_fall);
    if (mbist_fill_fall - mbist_issue_fall != MBIST_FILL_AFTER_ISSUE || mbist_rise - mbist_fill_fall != MBIST_FILL_LOW)
      fail($sformatf("MBIST on an idle block: fil_ready fell %0d edges after iss_ready and stayed low at %0d edges, expected %0d and %0d",
                     mbist_fill_fall - mbist_issue_fall, mbist_rise - mbist_fill_fall, MBIST_FILL_AFTER_ISSUE, MBIST_FILL_LOW));
    expect_register(REG_MBIST_FAIL, 32'h3FF, 32'h0, "MBIST_FAIL after the idle run");
    check_counters("end of mbist");
  endtask

  // An accepted add can still land at the edge after the start is taken,
  // because iss_ready is a register, and it must drain with the others.
  task automatic mbist_under_offers();
    string what;
    longint completions_base;
    longint accepted;
    int slot1;
    int off1;
    int slot2;
    int off2;
    what = "MBIST under offers";

    // both lanes full of adds on resident operands
    fill_resident(0, 15, 0);
    wait_fills();
    completions_base = completions;
    accepted = issued_count[0] + issued_count[1];
    clear_log();
    log_on = 1'b1;
    offers_on = 1'b1;
    wait_cycles(40);

    // start, then keep offering into the March run
    start_taken = 0;
    start_write_edges = 0;
    start_watch = 1'b1;
    mbist_start(what);
    while (mbist_fill_low_cycle == 0)
      @(negedge clk);
    wait_cycles(100);
    withdraw_offers();
    mbist_run_to_end(what, 400);
    log_on = 1'b0;
    if (start_taken == 0)
      fail($sformatf("%s: the start write was not seen on the register port", what));
    accepted = issued_count[0] + issued_count[1] - accepted;
    $display("%s: start taken at edge %0d, transfers at edge s %0d and %0d, at edge s + 1 %0d and %0d (threads 0 and 1), %0d accepted, %0d completed, run ended at edge %0d",
             what, start_taken, issued_start[0] - issued_before[0], issued_start[1] - issued_before[1],
             issued_pending[0] - issued_start[0], issued_pending[1] - issued_start[1],
             accepted, completions - completions_base, mbist_end_cycle);

    // no transfer after the first pending cycle, and every accepted add done before the March run
    if (pending_ready_high)
      fail($sformatf("%s: iss_ready high in the second cycle after the start was taken", what));
    for (int t = 0; t < 2; t++)
      if (issued_count[t] != issued_pending[t])
        fail($sformatf("%s: thread %0d accepted %0d transfers after edge s + 1", what, t,
                       issued_count[t] - issued_pending[t]));
    if (completions - completions_base != accepted || in_flight != 0)
      fail($sformatf("%s: %0d accepted, %0d completed, %0d still in flight", what, accepted,
                     completions - completions_base, in_flight));
    foreach (log_cycle[i])
      if (log_cycle[i] >= mbist_end_cycle - MBIST_MARCH)
        fail($sformatf("%s: thread %0d tag %0d completed at edge %0d, after the March run began", what,
                       log_thread[i], log_tag[i], log_cycle[i]));
    expect_register(REG_MBIST_FAIL, 32'h3FF, 32'h0, "MBIST_FAIL after a run under offers");
    expect_register(REG_MBIST_CTRL, 32'h7, 32'h4, "MBIST_CTRL after a run under offers");
    wait_idle();

    // valid bits clear, then an AP with its fills
    fill_free(0, 15);
    check_counters("refill after a run under offers");
    place_operand(0, 128'h0000000000000000000000000000123C, 2, 16, 23, slot1, off1);
    place_operand(1, 128'h0000000000000000000000000000045C, 2, 16, 23, slot2, off2);
    issue(1, make_request(OP_AP, 2, slot1, off1, 1'b1, 2, slot2, off2, 1'b1));
    wait_done(1, last_tag, 200, "AP after a run under offers");
    wait_idle();
  endtask

  task automatic test_mbist_fault();
    mbist_start("MBIST with stuck bits");
    mbist_run_to_end("MBIST with stuck bits", 400);
    expect_register(REG_MBIST_FAIL, 32'h3FF, 32'h3FF, "MBIST_FAIL with a stuck bit in every macro");
    expect_register(REG_MBIST_CTRL, 32'h7, 32'h4, "MBIST_CTRL after the faulty run");
  endtask

  // ISSUE EDGES
  // Directed cases placed on exact edges through the not_before times of the
  // instructions and fills they book. E is the issue edge of the instruction
  // under test, and every completion is checked at its edge.
  localparam longint NEVER = 64'h3FFF_FFFF_FFFF_FFFF;

  int           edge_trial;

  task automatic expect_edges(int thread, int tag, longint issue_edge, longint done_edge, string what);
    wait_done(thread, tag, 1000, what);
    if (flight[thread][tag].issue_cycle != issue_edge)
      fail($sformatf("%s: thread %0d tag %0d issued at edge %0d, expected %0d", what, thread, tag,
                     flight[thread][tag].issue_cycle, issue_edge));
    else if (flight[thread][tag].done_cycle != done_edge)
      fail($sformatf("%s: thread %0d tag %0d completed at E+%0d, expected E+%0d", what, thread, tag,
                     flight[thread][tag].done_cycle - issue_edge, done_edge - issue_edge));
  endtask

  function automatic void expect_fill_edge(int b, int s, int h, longint fill_edge, string what);
    if (fill_cycle[b][s][h] != fill_edge)
      fail($sformatf("%s: fill of %s%0d.%0d taken at edge %0d, expected %0d", what, b ? "B" : "A", s, h,
                     fill_cycle[b][s][h], fill_edge));
  endfunction

  // One half of random bytes with a valid field of len bytes at byte inner
  function automatic logic [127:0] half_with(logic [127:0] field, int len, int inner);
    logic [127:0] data;
    data = {$urandom, $urandom, $urandom, $urandom};
    return (data & ~(byte_mask(len) << (8 * (16 - inner - len)))) |
           ((field & byte_mask(len)) << (8 * (16 - inner - len)));
  endfunction

  // Releases both halves of the slot in both buffers
  task automatic release_slots(int slots [$]);
    foreach (slots[i])
      issue(i % 2, make_request(OP_RELEASE, 16, slots[i], 8, 1'b1, 16, slots[i], 8, 1'b1));
    wait_idle();
  endtask

  task automatic fill_free(int lo, int hi);
    for (int s = lo; s <= hi; s++)
      for (int h = 0; h < 2; h++)
        for (int b = 0; b < 2; b++)
          if (refillable(b, s, h))
            fill_fields(b, s, h, 1);
    wait_fills();
  endtask

  // Next issue edge with room for the bookings before it
  function automatic longint edge_ahead();
    return cycle + 10;
  endfunction

  // FILL AT THE ISSUE EDGE AND AFTER
  // The half of the late operand held other data, was released and is filled
  // again at edge E+d. The other cycles around E carry fills of the halves that
  // the lookup could mistake for it. The instruction is selected two cycles
  // after the later of E and the fill, so it completes at E+8+max(d,0).
  task automatic fill_edge_trial(int d, int late, int thread, int slot, int half, logic [2:0] opcode);
    logic [127:0] late_field;
    logic [127:0] kept_field;
    int late_len;
    int kept_len;
    int late_inner;
    int kept_inner;
    int kept_slot;
    int decoy_b [4];
    int decoy_s [4];
    int decoy_h [4];
    int next_decoy;
    int tag;
    longint e;
    request_t r;
    string what;

    what = $sformatf("fill at E%s%0d of %s%0d.%0d, %s on thread %0d", d < 0 ? "-" : "+", d < 0 ? -d : d,
                     late ? "B" : "A", slot, half, opcode == OP_AP ? "AP" : (opcode == OP_SP ? "SP" : "CP"), thread);
    kept_slot = slot + 32;
    late_len = $urandom_range(16, 1);
    kept_len = $urandom_range(16, 1);
    late_inner = $urandom_range(16 - late_len, 0);
    kept_inner = $urandom_range(16 - kept_len, 0);
    late_field = random_field(late_len, 1);
    kept_field = random_field(kept_len, 1);

    // old contents of the late half, released
    send_fill(late, slot, half, half_with(random_field(late_len, 1), late_len, late_inner));
    send_fill(1 - late, kept_slot, half, half_with(kept_field, kept_len, kept_inner));
    wait_fills();
    issue_alone(thread, make_request(OP_RELEASE, 1, slot, 16 * half, late == 0, 1, slot, 16 * half, late == 1));

    // halves one slot bit, one half or one buffer away
    decoy_b = '{late, late, late, 1 - late};
    decoy_s = '{slot, slot ^ 1, slot ^ 8, slot};
    decoy_h = '{1 - half, half, half, half};
    next_decoy = (edge_trial % 4);

    @(negedge clk);
    e = edge_ahead();
    for (longint x = e - 1; x <= e + 2; x++) begin
      fill_not_before = x;
      if (x == e + d)
        send_fill(late, slot, half, half_with(late_field, late_len, late_inner));
      else begin
        send_fill(decoy_b[next_decoy], decoy_s[next_decoy], decoy_h[next_decoy], {$urandom, $urandom, $urandom, $urandom});
        next_decoy = (next_decoy + 1) % 4;
      end
    end
    fill_not_before = 0;
    if (late == 0)
      r = make_request(opcode, late_len, slot, 16 * half + late_inner, 1'b0, kept_len, kept_slot, 16 * half + kept_inner, 1'b0);
    else
      r = make_request(opcode, kept_len, kept_slot, 16 * half + kept_inner, 1'b0, late_len, slot, 16 * half + late_inner, 1'b0);
    issue_not_before[thread] = e;
    issue(thread, r);
    tag = last_tag;
    issue_not_before[thread] = 0;
    expect_edges(thread, tag, e, e + ADD_LATENCY + (d > 0 ? d : 0), what);
    expect_fill_edge(late, slot, half, e + d, what);
    wait_idle();
    release_slots('{slot, slot ^ 1, slot ^ 8, kept_slot});
    edge_trial++;
  endtask

  task automatic test_fill_edges();
    logic [2:0] opcodes [3];
    opcodes = '{OP_AP, OP_SP, OP_CP};
    for (int d = -1; d <= 2; d++)
      for (int late = 0; late < 2; late++)
        for (int half = 0; half < 2; half++)
          fill_edge_trial(d, late, (d + late + half + 2) % 2, 3 + 4 * late + 16 * half, half,
                          opcodes[(d + 1 + late + half) % 3]);
    check_counters("end of fill edges");
  endtask

  // RELEASE AT THE ISSUE EDGE AND AFTER
  // A RELEASE on the other thread is selected at edge E+r, two edges after its
  // own issue. With r = 2 the reader waits for its other operand, filled at
  // E+1, so that the two heads do not contend in cycle E+2. A release of the
  // neighbouring halves must leave the reader alone. A release of the half the
  // reader reads breaks the issue unit's rule, and the specified outcome is that
  // the reader waits for a new fill: it is refilled at the first edge after the
  // RELEASE completes and read from there.
  task automatic release_edge_trial(int r, bit same_half, int thread, int slot, int half, int contested);
    logic [127:0] field [2];
    logic [127:0] fresh;
    int len [2];
    int inner [2];
    int slots [2];
    int other;
    int reader;
    int releaser;
    int decoy_slot;
    int decoy_half;
    longint e;
    longint refill_edge;
    request_t reading;
    request_t freeing;
    string what;

    what = $sformatf("release at E+%0d of %s%0d.%0d, reader on thread %0d", r,
                     contested ? "B" : "A", slot, half, thread);
    if (!same_half)
      what = {what, ", neighbouring halves only"};
    other = 1 - contested;
    slots[contested] = slot;
    slots[other] = slot + 32;
    for (int b = 0; b < 2; b++) begin
      len[b] = $urandom_range(16, 1);
      inner[b] = $urandom_range(16 - len[b], 0);
      field[b] = random_field(len[b], 1);
    end
    send_fill(contested, slot, half, half_with(field[contested], len[contested], inner[contested]));
    if (r < 2)
      send_fill(other, slots[other], half, half_with(field[other], len[other], inner[other]));
    decoy_slot = (edge_trial % 3 == 0) ? slot ^ 1 : (edge_trial % 3 == 1 ? slot ^ 8 : slot);
    decoy_half = (edge_trial % 3 == 2) ? 1 - half : half;
    send_fill(contested, decoy_slot, decoy_half, {$urandom, $urandom, $urandom, $urandom});
    send_fill(other, slot, half, {$urandom, $urandom, $urandom, $urandom});
    wait_fills();
    wait_cycles(2);

    // the RELEASE names the decoy or the read half, and the other buffer's half of the same slot
    if (contested == 0)
      freeing = make_request(OP_RELEASE, 1, same_half ? slot : decoy_slot, 16 * (same_half ? half : decoy_half), 1'b1,
                             1, slot, 16 * half, 1'b1);
    else
      freeing = make_request(OP_RELEASE, 1, slot, 16 * half, 1'b1,
                             1, same_half ? slot : decoy_slot, 16 * (same_half ? half : decoy_half), 1'b1);
    reading = make_request(OP_AP, len[0], slots[0], 16 * half + inner[0], 1'b0, len[1], slots[1], 16 * half + inner[1], 1'b0);

    @(negedge clk);
    e = edge_ahead();
    issue_not_before[1 - thread] = e + r - 2;
    issue(1 - thread, freeing);
    releaser = last_tag;
    issue_not_before[1 - thread] = 0;
    if (r == 2) begin
      fill_not_before = e + 1;
      send_fill(other, slots[other], half, half_with(field[other], len[other], inner[other]));
      fill_not_before = 0;
    end
    if (same_half) begin
      fresh = half_with(random_field(len[contested], 1), len[contested], inner[contested]);
      image[contested][slot][255 - 128 * half -: 128] = fresh;
      stale_read_case = 1'b1;
    end
    issue_not_before[thread] = e;
    issue(thread, reading);
    reader = last_tag;
    issue_not_before[thread] = 0;
    stale_read_case = 1'b0;

    expect_edges(1 - thread, releaser, e + r - 2, e + r - 2 + ADD_LATENCY, {what, ", RELEASE"});
    if (same_half) begin
      // refill two edges after the RELEASE completed
      stale_read_case = 1'b1;
      fill_not_before = cycle + 2;
      refill_edge = cycle + 2;
      send_fill(contested, slot, half, fresh);
      fill_not_before = 0;
      stale_read_case = 1'b0;
      expect_edges(thread, reader, e, refill_edge + ADD_LATENCY, {what, ", reader"});
      expect_fill_edge(contested, slot, half, refill_edge, {what, ", refill"});
    end
    else
      expect_edges(thread, reader, e, e + ADD_LATENCY + (r == 2 ? 1 : 0), {what, ", reader"});
    wait_idle();
    release_slots('{slot, decoy_slot, slot + 32});
    edge_trial++;
  endtask

  task automatic test_release_edges();
    for (int r = 0; r <= 2; r++)
      for (int contested = 0; contested < 2; contested++)
        for (int half = 0; half < 2; half++)
          for (int same_half = 0; same_half < 2; same_half++)
            release_edge_trial(r, same_half, (r + contested + half) % 2, 2 + 4 * (2 * contested + same_half) + 16 * half,
                               half, contested);
    check_counters("end of release edges");
  endtask

  // BOTH THREADS AT ONE EDGE
  // Paced: both threads issue at the same edge every other cycle, which the
  // select stage matches with one add per cycle. The pair issued at E completes
  // at E+8 and E+9, and the thread that waited wins the next pair. Then both
  // threads offer every cycle, the lanes fill, and the select stage alternates.
  task automatic test_dual_issue();
    localparam int PAIRS = 40;
    int tags [2][$];
    longint e;
    longint pair_done [2];
    int first_winner;
    int winner;
    int window;
    longint both_before;

    fill_free(16, 31);
    @(negedge clk);
    e = edge_ahead();
    both_before = both_accepted;
    for (int k = 0; k < PAIRS; k++)
      for (int t = 0; t < 2; t++) begin
        issue_not_before[t] = e + 2 * k;
        random_add(t, 0, 16, 31, 0);
        tags[t].push_back(last_tag);
      end
    issue_not_before[0] = 0;
    issue_not_before[1] = 0;
    first_winner = -1;
    for (int k = 0; k < PAIRS; k++) begin
      for (int t = 0; t < 2; t++) begin
        wait_done(t, tags[t][k], 1000, "paced dual issue");
        if (flight[t][tags[t][k]].issue_cycle != e + 2 * k)
          fail($sformatf("paced dual issue: pair %0d thread %0d issued at edge %0d, expected %0d", k, t,
                         flight[t][tags[t][k]].issue_cycle, e + 2 * k));
        pair_done[t] = flight[t][tags[t][k]].done_cycle - (e + 2 * k);
      end
      winner = pair_done[0] == ADD_LATENCY ? 0 : 1;
      if (pair_done[winner] != ADD_LATENCY || pair_done[1 - winner] != ADD_LATENCY + 1)
        fail($sformatf("paced dual issue: pair %0d completed at E+%0d and E+%0d, expected E+%0d and E+%0d",
                       k, pair_done[0], pair_done[1], ADD_LATENCY, ADD_LATENCY + 1));
      else if (first_winner >= 0 && winner != (first_winner + k) % 2)
        fail($sformatf("paced dual issue: thread %0d won pair %0d, but it won the pair before", winner, k));
      if (first_winner < 0)
        first_winner = winner;
    end
    if (both_accepted - both_before != PAIRS)
      fail($sformatf("paced dual issue: %0d edges with both threads issuing, expected %0d",
                     both_accepted - both_before, PAIRS));
    wait_idle();

    // both lanes offered every cycle
    clear_log();
    log_on = 1'b1;
    start_stream(0, 400, 0, 16, 31, 0, LANE_DEPTH + 2);
    start_stream(1, 400, 0, 16, 31, 0, LANE_DEPTH + 2);
    wait_streams();
    wait_idle();
    log_on = 1'b0;
    window = 0;
    // the first completions still follow the two lanes' start
    for (int i = 10; i < 700; i++) begin
      if (log_cycle[i] != log_cycle[i - 1] + 1)
        fail($sformatf("dual stream: completions %0d and %0d are %0d cycles apart", i - 1, i, log_cycle[i] - log_cycle[i - 1]));
      else if (log_thread[i] == log_thread[i - 1])
        fail($sformatf("dual stream: completions %0d and %0d both from thread %0d", i - 1, i, log_thread[i]));
      else
        window++;
    end
    $display("dual issue: %0d paced pairs, %0d alternating completions one per cycle", PAIRS, window);
    check_counters("end of dual issue");
  endtask

  // FULL LANE
  // The head waits for a fill held back, so a lane offered every cycle takes
  // six instructions at six edges and then no more. The fill at edge F lets the
  // head go in cycle F+2. The capture register moves into the freed entry at
  // F+3 and the input register into the capture register, so the seventh
  // transfer is at F+3. The other thread is not held up meanwhile.
  task automatic full_lane_case();
    int slot;
    int off;
    int tags [8];
    int other_tag;
    int s1;
    int o1;
    int l1;
    int s2;
    int o2;
    int l2;
    longint e;
    longint f;
    bit ready_seen [longint];
    string what;

    what = "full lane";
    fill_free(44, 44);

    @(negedge clk);
    e = edge_ahead();
    fill_not_before = NEVER;
    place_operand(0, 128'h123C, 2, 48, 55, slot, off);
    fill_not_before = 0;
    pick_field(1, 44, 44, s2, o2, l2);
    issue_not_before[0] = e;
    issue(0, make_request(OP_AP, 2, slot, off, 1'b1, l2, s2, o2, 1'b0));
    tags[0] = last_tag;
    for (int i = 1; i < 8; i++) begin
      pick_field(0, 44, 44, s1, o1, l1);
      pick_field(1, 44, 44, s2, o2, l2);
      issue(0, make_request(3'(i % 4), l1, s1, o1, 1'b0, l2, s2, o2, 1'b0));
      tags[i] = last_tag;
    end
    issue_not_before[0] = 0;
    pick_field(0, 44, 44, s1, o1, l1);
    pick_field(1, 44, 44, s2, o2, l2);
    issue_not_before[1] = e + 10;
    issue(1, make_request(OP_SP, l1, s1, o1, 1'b0, l2, s2, o2, 1'b0));
    other_tag = last_tag;
    issue_not_before[1] = 0;

    // iss_ready[0] as each edge samples it
    while (cycle + 1 < e + 30) begin
      @(negedge clk);
      ready_seen[cycle + 1] = iss_ready[0];
    end
    f = cycle + 2;
    if (fill_queue.size() != 1 || fill_queue[0].slot != slot)
      fail("full lane: the held fill is not alone at the head of the fill queue");
    fill_queue[0].not_before = f;
    while (cycle + 1 < f + 6) begin
      @(negedge clk);
      ready_seen[cycle + 1] = iss_ready[0];
    end

    for (longint x = e; x < f + 6; x++) begin
      bit expected;
      expected = x < e + LANE_DEPTH || x >= f + 3;
      if (ready_seen.exists(x) && ready_seen[x] !== expected)
        fail($sformatf("%s: iss_ready[0] %b at edge E+%0d (fill at E+%0d), expected %b", what, ready_seen[x], x - e, f - e, expected));
    end
    expect_edges(0, tags[0], e, f + ADD_LATENCY, {what, ", head"});
    expect_fill_edge(0, slot, off / 16, f, what);
    for (int i = 1; i < LANE_DEPTH; i++)
      expect_edges(0, tags[i], e + i, f + ADD_LATENCY + i, $sformatf("%s, entry %0d", what, i));
    for (int i = LANE_DEPTH; i < 8; i++)
      expect_edges(0, tags[i], f + 3 + (i - LANE_DEPTH), f + ADD_LATENCY + i, $sformatf("%s, entry %0d", what, i));
    expect_edges(1, other_tag, e + 10, e + 10 + ADD_LATENCY, {what, ", other thread"});
    wait_idle();
  endtask

  task automatic test_full_lane();
    full_lane_case();
    check_counters("end of full lane");
  endtask

  // RESET WITH THE INPUT REGISTERS FULL
  // Both threads issue at every edge from idle, and the fill port takes one
  // fill at each of them. rst_n falls a quarter cycle after the fourth such
  // edge, so the input registers hold the instructions of that edge and the
  // next transfers are under way. After the release both threads and the fill
  // port are offered from the first cycle, and the first instructions complete
  // at their edges.
  task automatic reset_issue_case();
    longint e;
    longint r;
    int tag0;
    int tag1;
    int ready_wait;
    int burst [2][8];

    fill_free(16, 23);
    @(negedge clk);
    e = edge_ahead();
    for (int t = 0; t < 2; t++) begin
      issue_not_before[t] = e;
      for (int i = 0; i < 8; i++) begin
        random_add(t, 0, 16, 23, 0);
        burst[t][i] = last_tag;
      end
      issue_not_before[t] = 0;
    end
    fill_not_before = e;
    for (int i = 0; i < 8; i++)
      send_fill(i % 2, 40 + i / 2, 0, {$urandom, $urandom, $urandom, $urandom});
    fill_not_before = 0;
    while (cycle + 1 < e + 3)
      @(negedge clk);
    @(posedge clk);
    #0.001;
    for (int t = 0; t < 2; t++)
      for (int i = 0; i < 4; i++)
        if (!flight[t][burst[t][i]].issued || flight[t][burst[t][i]].issue_cycle != e + i)
          fail($sformatf("reset with full input registers: thread %0d instruction %0d not issued at edge E+%0d", t, i, i));
    if (!(iss_valid === 2'b11 && iss_ready === 2'b11 && fil_valid === 1'b1 && fil_ready === 1'b1))
      fail($sformatf("reset with full input registers: iss_valid %b iss_ready %b fil_valid %b fil_ready %b before rst_n fell",
                     iss_valid, iss_ready, fil_valid, fil_ready));
    assert_core_reset("reset with full input registers");
    hold_core_reset();
    release_core_reset();

    // first access after the release: fills of A40.0 and B40.0, an AP that reads
    // them on thread 0 and a RELEASE on thread 1
    send_fill(0, 40, 0, 128'h1234567C000000000000000000000000);
    send_fill(1, 40, 0, 128'h7654321D000000000000000000000000);
    issue(0, make_request(OP_AP, 4, 40, 0, 1'b0, 4, 40, 0, 1'b0));
    tag0 = last_tag;
    issue(1, make_request(OP_RELEASE, 4, 41, 0, 1'b1, 4, 41, 0, 1'b1));
    tag1 = last_tag;
    // readies sampled between edges, so r is the first edge that sees them high
    ready_wait = 1;
    while (!(iss_ready === 2'b11 && fil_ready === 1'b1) && ready_wait <= 8) begin
      @(negedge clk);
      ready_wait++;
    end
    if (ready_wait > 4)
      fail($sformatf("reset with full input registers: ready high only for edge %0d after the release", ready_wait));
    r = cycle + 1;
    $display("reset with full input registers: first transfer at edge %0d after the release", ready_wait);
    expect_edges(1, tag1, r, r + ADD_LATENCY, "first RELEASE after the reset");
    expect_edges(0, tag0, r, r + 1 + ADD_LATENCY, "first AP after the reset, second fill at E+1");
    expect_fill_edge(0, 40, 0, r, "first fill after the reset");
    expect_fill_edge(1, 40, 0, r + 1, "second fill after the reset");
    wait_idle();
    check_counters("after the reset with full input registers");
  endtask

  task automatic test_issue_edges();
    test_fill_edges();
    test_release_edges();
    test_dual_issue();
    test_full_lane();
    reset_issue_case();
  endtask

  // MAIN
  // Each test is its own process, started by name after the power-up reset
  int     run_test;                    // index of the test in the list below, from 1
  int     seed;
  bit     test_over;

  // +test takes one name or several joined by commas, run in that order
  string  test_list [$];
  string  known_tests [$] = '{"add_stream", "add_latency", "mul_div", "virus", "exceptions", "slots",
                              "long_tie", "store", "resets", "registers", "mbist", "mbist_fault",
                              "issue_edges", "fill_edges", "release_edges", "dual_issue", "full_lane",
                              "reset_issue", "clear_meets_event"};

  initial begin
    int start;
    int index [$];
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    refill_on = 1'b0;
    run_test = 0;
    test_over = 1'b0;
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    init_bench();
    if (!$value$plusargs("test=%s", test_name))
      test_name = "add_stream";
    start = 0;
    for (int i = 0; i <= test_name.len(); i++)
      if (i == test_name.len() || test_name[i] == ",") begin
        test_list.push_back(test_name.substr(start, i - 1));
        start = i + 1;
      end
    foreach (test_list[i]) begin
      index = known_tests.find_first_index(name) with (name == test_list[i]);
      if (index.size() == 0)
        fail({"unknown test ", test_list[i]});
    end
    reset_both();
    foreach (test_list[i]) begin
      index = known_tests.find_first_index(name) with (name == test_list[i]);
      if (index.size() == 0)
        continue;
      test_over = 1'b0;
      run_test = index[0] + 1;
      while (!test_over)
        @(negedge clk);
      wait_idle();
    end
    if (test_name != "mbist_fault")
      check_counters("end of run");
    $display("%0d completions, %0d store beats, %0d fills in %0d cycles", completions, beats, fills_done, cycle);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $error("BENCH FAIL %0d failures in test %s", errors, test_name);
    $finish;
  end

  initial begin wait (run_test == 1);             test_add_stream();  test_over = 1'b1; end
  initial begin wait (run_test == 2);             test_add_latency(); test_over = 1'b1; end
  initial begin wait (run_test == 3);             test_mul_div();     test_over = 1'b1; end
  initial begin wait (run_test == 4);             test_virus();       test_over = 1'b1; end
  initial begin wait (run_test == 5);             test_exceptions();  test_over = 1'b1; end
  initial begin wait (run_test == 6);             test_slots();       test_over = 1'b1; end
  initial begin wait (run_test == 7);             test_long_tie();    test_over = 1'b1; end
  initial begin wait (run_test == 8);             test_store();       test_over = 1'b1; end
  int     reset_stage;
  initial begin
    reset_stage = 0;
    wait (run_test == 9);
    max_cycles = 150000;
    resets_in_traffic("core reset in traffic");
    reset_stage = 1;
  end
  initial begin wait (reset_stage == 1); resets_register_port_and_core(); reset_stage = 2; end
  initial begin wait (reset_stage == 2); resets_register_port_alone(); reset_stage = 3; end
  initial begin wait (reset_stage == 3); resets_in_traffic("second core reset in traffic"); reset_stage = 4; end
  initial begin wait (reset_stage == 4); resets_test_mode_bypass(); test_over = 1'b1; end
  initial begin wait (run_test == 10);            test_registers();   test_over = 1'b1; end
  initial begin wait (run_test == 11);            test_mbist();       test_over = 1'b1; end
  initial begin wait (run_test == 12);            test_mbist_fault(); test_over = 1'b1; end
  initial begin wait (run_test == 13);            test_issue_edges(); test_over = 1'b1; end
  initial begin wait (run_test == 14);            test_fill_edges();  test_over = 1'b1; end
  initial begin wait (run_test == 15);            test_release_edges(); test_over = 1'b1; end
  initial begin wait (run_test == 16);            test_dual_issue();  test_over = 1'b1; end
  initial begin wait (run_test == 17);            test_full_lane();   test_over = 1'b1; end
  initial begin wait (run_test == 18);            reset_issue_case(); test_over = 1'b1; end
  initial begin wait (run_test == 19);            test_clear_meets_event(); test_over = 1'b1; end

endmodule
