// Self-checking smoke bench of the front end: queues, scoreboard, select and operand buffers.
`timescale 1ns / 1ps

module dxu_front_tb;

  localparam logic [2:0] OP_AP      = 3'd0;
  localparam logic [2:0] OP_ZAP     = 3'd2;
  localparam logic [2:0] OP_MP      = 3'd4;
  localparam logic [2:0] OP_DP      = 3'd5;
  localparam logic [2:0] OP_RELEASE = 3'd6;
  localparam logic [2:0] OP_RESERVED = 3'd7;

  logic clk = 1'b0;
  logic rst_n;

  always #5 clk = ~clk;

  // STIMULUS
  logic [1:0]      iss_valid;
  logic [1:0]      iss_ready;
  logic [1:0][2:0] iss_opcode;
  logic [1:0][3:0] iss_len1;
  logic [1:0][3:0] iss_len2;
  logic [1:0][5:0] iss_slot1;
  logic [1:0][4:0] iss_off1;
  logic [1:0]      iss_rel1;
  logic [1:0][5:0] iss_slot2;
  logic [1:0][4:0] iss_off2;
  logic [1:0]      iss_rel2;
  logic [1:0][5:0] iss_rslot;
  logic [1:0][5:0] iss_tag;

  logic         fil_valid;
  logic         fil_ready;
  logic         fil_operand;
  logic [5:0]   fil_slot;
  logic         fil_half;
  logic [127:0] fil_data;

  logic sel_gap;
  logic sel_mul_ok;
  logic sel_div_ok;
  logic mbist_hold_issue;
  logic mbist_hold_fill;
  logic mbist_clear_valid;

  logic       bist_sel;
  logic       bist_ren;
  logic       bist_wen;
  logic [5:0] bist_addr;
  logic       bist_data;
  logic       bist_check;
  logic       bist_expect;
  logic [3:0] bist_fail_a;
  logic [3:0] bist_fail_b;

  // FRONT END, WIRED AS IN THE TOP
  logic [127:0] valid_a;
  logic [127:0] valid_b;
  logic         fill_write;
  logic         fill_operand;
  logic [5:0]   fill_slot;
  logic         fill_half;
  logic [127:0] fill_data;
  logic         err_fill_event;
  logic         fill_idle;

  logic [1:0]      queue_empty;
  logic [1:0]      pop;
  logic [1:0]      head_valid;
  logic [1:0]      head_ready;
  logic [1:0][2:0] head_opcode;
  logic [1:0][3:0] head_len1;
  logic [1:0][3:0] head_len2;
  logic [1:0][5:0] head_slot1;
  logic [1:0][4:0] head_off1;
  logic [1:0][5:0] head_slot2;
  logic [1:0][4:0] head_off2;
  logic [1:0][5:0] head_rslot;
  logic [1:0][5:0] head_tag;
  logic [1:0]      head_spec_exc;
  logic [1:0]      head_takes_mul;
  logic [1:0]      head_takes_div;
  logic [1:0]      head_read1;
  logic [1:0]      head_read2;
  logic [1:0][3:0] head_release;

  dxu_scoreboard u_scoreboard (
    .clk               (clk),
    .rst_n             (rst_n),
    .fil_valid         (fil_valid),
    .fil_ready         (fil_ready),
    .fil_operand       (fil_operand),
    .fil_slot          (fil_slot),
    .fil_half          (fil_half),
    .fil_data          (fil_data),
    .fill_write        (fill_write),
    .fill_operand      (fill_operand),
    .fill_slot         (fill_slot),
    .fill_half         (fill_half),
    .fill_data         (fill_data),
    .taken             (pop),
    .taken_release     (head_release),
    .taken_slot1       (head_slot1),
    .taken_slot2       (head_slot2),
    .mbist_hold_fill   (mbist_hold_fill),
    .mbist_clear_valid (mbist_clear_valid),
    .valid_a           (valid_a),
    .valid_b           (valid_b),
    .err_fill_event    (err_fill_event),
    .idle              (fill_idle)
  );

  for (genvar t = 0; t < 2; t++) begin : g_thread
    dxu_issue_queue #(
      .THREAD (t)
    ) u_issue_queue (
      .clk              (clk),
      .rst_n            (rst_n),
      .iss_valid        (iss_valid[t]),
      .iss_ready        (iss_ready[t]),
      .iss_opcode       (iss_opcode[t]),
      .iss_len1         (iss_len1[t]),
      .iss_len2         (iss_len2[t]),
      .iss_slot1        (iss_slot1[t]),
      .iss_off1         (iss_off1[t]),
      .iss_rel1         (iss_rel1[t]),
      .iss_slot2        (iss_slot2[t]),
      .iss_off2         (iss_off2[t]),
      .iss_rel2         (iss_rel2[t]),
      .iss_rslot        (iss_rslot[t]),
      .iss_tag          (iss_tag[t]),
      .mbist_hold_issue (mbist_hold_issue),
      .valid_a          (valid_a),
      .valid_b          (valid_b),
      .fill_write       (fill_write),
      .fill_operand     (fill_operand),
      .fill_slot        (fill_slot),
      .fill_half        (fill_half),
      .taken            (pop),
      .taken_release    (head_release),
      .taken_slot1      (head_slot1),
      .taken_slot2      (head_slot2),
      .clear_valid      (mbist_clear_valid),
      .head_valid       (head_valid[t]),
      .head_ready       (head_ready[t]),
      .head_opcode      (head_opcode[t]),
      .head_len1        (head_len1[t]),
      .head_len2        (head_len2[t]),
      .head_slot1       (head_slot1[t]),
      .head_off1        (head_off1[t]),
      .head_slot2       (head_slot2[t]),
      .head_off2        (head_off2[t]),
      .head_rslot       (head_rslot[t]),
      .head_tag         (head_tag[t]),
      .head_spec_exc    (head_spec_exc[t]),
      .head_takes_mul   (head_takes_mul[t]),
      .head_takes_div   (head_takes_div[t]),
      .head_read1       (head_read1[t]),
      .head_read2       (head_read2[t]),
      .head_release     (head_release[t]),
      .empty            (queue_empty[t])
    );
  end

  logic         sel_take_mul;
  logic         sel_take_div;
  logic         read_a;
  logic [5:0]   read_slot_a;
  logic         read_b;
  logic [5:0]   read_slot_b;
  logic         rd_valid;
  logic         rd_read1;
  logic [4:0]   rd_off1;
  logic [3:0]   rd_len1;
  logic         rd_read2;
  logic [4:0]   rd_off2;
  logic [3:0]   rd_len2;
  logic         ex_valid;
  logic [2:0]   ex_opcode;
  logic [3:0]   ex_len1;
  logic [3:0]   ex_len2;
  logic [127:0] ex_op1;
  logic [127:0] ex_op2;
  logic         ex_spec_exc;
  logic         ex_thread;
  logic [5:0]   ex_tag;
  logic [5:0]   ex_rslot;
  logic         select_idle;

  dxu_select u_select (
    .clk            (clk),
    .rst_n          (rst_n),
    .head_valid     (head_valid),
    .head_ready     (head_ready),
    .head_opcode    (head_opcode),
    .head_len1      (head_len1),
    .head_len2      (head_len2),
    .head_slot1     (head_slot1),
    .head_off1      (head_off1),
    .head_slot2     (head_slot2),
    .head_off2      (head_off2),
    .head_rslot     (head_rslot),
    .head_tag       (head_tag),
    .head_spec_exc  (head_spec_exc),
    .head_takes_mul (head_takes_mul),
    .head_takes_div (head_takes_div),
    .head_read1     (head_read1),
    .head_read2     (head_read2),
    .pop            (pop),
    .sel_gap        (sel_gap),
    .sel_mul_ok     (sel_mul_ok),
    .sel_div_ok     (sel_div_ok),
    .sel_take_mul   (sel_take_mul),
    .sel_take_div   (sel_take_div),
    .read_a         (read_a),
    .read_slot_a    (read_slot_a),
    .read_b         (read_b),
    .read_slot_b    (read_slot_b),
    .rd_valid       (rd_valid),
    .rd_read1       (rd_read1),
    .rd_off1        (rd_off1),
    .rd_len1        (rd_len1),
    .rd_read2       (rd_read2),
    .rd_off2        (rd_off2),
    .rd_len2        (rd_len2),
    .ex_valid       (ex_valid),
    .ex_opcode      (ex_opcode),
    .ex_len1        (ex_len1),
    .ex_len2        (ex_len2),
    .ex_spec_exc    (ex_spec_exc),
    .ex_thread      (ex_thread),
    .ex_tag         (ex_tag),
    .ex_rslot       (ex_rslot),
    .idle           (select_idle)
  );

  dxu_operand_buffer #(
    .BUFFER (0)
  ) u_buffer_a (
    .clk          (clk),
    .rst_n        (rst_n),
    .write        (fill_write & ~fill_operand),
    .write_slot   (fill_slot),
    .write_half   (fill_half),
    .write_data   (fill_data),
    .read         (read_a),
    .read_slot    (read_slot_a),
    .field_load   (rd_valid),
    .field_read   (rd_read1),
    .field_offset (rd_off1),
    .field_len    (rd_len1),
    .field        (ex_op1),
    .bist_sel     (bist_sel),
    .bist_ren     (bist_ren),
    .bist_wen     (bist_wen),
    .bist_addr    (bist_addr),
    .bist_data    (bist_data),
    .bist_check   (bist_check),
    .bist_expect  (bist_expect),
    .bist_fail    (bist_fail_a)
  );

  dxu_operand_buffer #(
    .BUFFER (1)
  ) u_buffer_b (
    .clk          (clk),
    .rst_n        (rst_n),
    .write        (fill_write & fill_operand),
    .write_slot   (fill_slot),
    .write_half   (fill_half),
    .write_data   (fill_data),
    .read         (read_b),
    .read_slot    (read_slot_b),
    .field_load   (rd_valid),
    .field_read   (rd_read2),
    .field_offset (rd_off2),
    .field_len    (rd_len2),
    .field        (ex_op2),
    .bist_sel     (bist_sel),
    .bist_ren     (bist_ren),
    .bist_wen     (bist_wen),
    .bist_addr    (bist_addr),
    .bist_data    (bist_data),
    .bist_check   (bist_check),
    .bist_expect  (bist_expect),
    .bist_fail    (bist_fail_b)
  );

  // REFERENCE STATE
  logic [7:0] memory_a [64][32];
  logic [7:0] memory_b [64][32];

  typedef struct packed {
    logic [2:0]   opcode;
    logic [3:0]   len1;
    logic [3:0]   len2;
    logic         spec_exc;
    logic [5:0]   tag;
    logic [5:0]   rslot;
    logic [127:0] op1;
    logic [127:0] op2;
  } expect_t;

  expect_t expected [2][$];
  int      cycle;
  int      errors;
  int      checked;
  int      last_ex_cycle;
  int      issue_cycle [2][64];
  int      latency_max;

  // The bench drives and samples on the falling edge, where cycle is the
  // number of the rising edge just passed.
  always @(posedge clk) begin
    cycle++;
  end

  task automatic fail(input string text);
    errors++;
    $display("ERROR at cycle %0d: %s", cycle, text);
  endtask

  // field as the unit must present it: right-aligned, zero bytes to the left
  function automatic logic [127:0] field_of(input logic [7:0] slot_bytes [32], input int offset, input int len);
    logic [127:0] value;
    value = '0;
    for (int i = 0; i <= len; i++) begin
      value[8*(len-i) +: 8] = slot_bytes[offset + i];
    end
    return value;
  endfunction

  function automatic logic spec_of(input logic [2:0] opcode, input int len1, input int len2,
                                   input int off1, input int off2);
    logic uses1;
    logic uses2;
    uses1 = opcode <= OP_DP && opcode != OP_ZAP;
    uses2 = opcode <= OP_DP;
    return opcode == OP_RESERVED
        || (uses1 && off1 + len1 + 1 > 32)
        || (uses2 && off2 + len2 + 1 > 32)
        || ((opcode == OP_MP || opcode == OP_DP) && (len2 + 1 > 8 || len2 >= len1));
  endfunction

  // ISSUE AND FILL DRIVERS
  task automatic fill(input logic operand, input int slot, input int half, input logic [127:0] data);
    logic accepted;
    fil_valid   = 1'b1;
    fil_operand = operand;
    fil_slot    = 6'(slot);
    fil_half    = 1'(half);
    fil_data    = data;
    do begin
      accepted = fil_ready;
      @(negedge clk);
    end while (!accepted);
    fil_valid = 1'b0;
    for (int i = 0; i < 16; i++) begin
      if (operand) begin
        memory_b[slot][16*half+i] = data[127-8*i -: 8];
      end else begin
        memory_a[slot][16*half+i] = data[127-8*i -: 8];
      end
    end
  endtask

  function automatic expect_t predict(input logic [2:0] opcode, input int len1, input int len2,
                                      input int slot1, input int off1, input int slot2, input int off2,
                                      input int tag, input int rslot);
    expect_t e;
    logic spec;
    spec = spec_of(opcode, len1, len2, off1, off2);
    e.opcode   = opcode;
    e.len1     = 4'(len1);
    e.len2     = 4'(len2);
    e.spec_exc = spec;
    e.tag      = 6'(tag);
    e.rslot    = 6'(rslot);
    e.op1      = (!spec && opcode <= OP_DP && opcode != OP_ZAP) ? field_of(memory_a[slot1], off1, len1) : '0;
    e.op2      = (!spec && opcode <= OP_DP) ? field_of(memory_b[slot2], off2, len2) : '0;
    return e;
  endfunction

  // Offers one instruction and waits for its transfer. The expected fields
  // are computed at selection time by the monitor from the head fields.
  task automatic issue(input int thread, input logic [2:0] opcode, input int len1, input int len2,
                       input int slot1, input int off1, input int rel1,
                       input int slot2, input int off2, input int rel2, input int tag);
    logic accepted;
    iss_valid[thread]  = 1'b1;
    iss_opcode[thread] = opcode;
    iss_len1[thread]   = 4'(len1);
    iss_len2[thread]   = 4'(len2);
    iss_slot1[thread]  = 6'(slot1);
    iss_off1[thread]   = 5'(off1);
    iss_rel1[thread]   = 1'(rel1);
    iss_slot2[thread]  = 6'(slot2);
    iss_off2[thread]   = 5'(off2);
    iss_rel2[thread]   = 1'(rel2);
    iss_rslot[thread]  = 6'(tag);
    iss_tag[thread]    = 6'(tag);
    do begin
      accepted = iss_ready[thread];
      @(negedge clk);
    end while (!accepted);
    issue_cycle[thread][tag] = cycle;
    iss_valid[thread] = 1'b0;
  endtask

  // MONITOR
  // Predicts at selection, from the bench memory as it stands then, and
  // checks the check-stage registers two cycles later.
  expect_t in_flight [$];

  always @(negedge clk) begin
    if (rst_n) begin
      if (|pop) begin
        int t;
        t = pop[1] ? 1 : 0;
        in_flight.push_back(predict(head_opcode[t], int'(head_len1[t]), int'(head_len2[t]), int'(head_slot1[t]),
                                    int'(head_off1[t]), int'(head_slot2[t]), int'(head_off2[t]), int'(head_tag[t]),
                                    int'(head_rslot[t])));
      end
      if (sel_gap && |pop) begin
        fail("selection under sel_gap");
      end
      if (sel_take_mul && !sel_mul_ok) begin
        fail("MP taken without sel_mul_ok");
      end
      if (sel_take_div && !sel_div_ok) begin
        fail("DP taken without sel_div_ok");
      end
      if (ex_valid) begin
        expect_t e;
        int      latency;
        if (in_flight.size() == 0) begin
          fail("check stage without a selection");
        end
        e = in_flight.pop_front();
        checked++;
        if (ex_opcode != e.opcode || ex_len1 != e.len1 || ex_len2 != e.len2 || ex_spec_exc != e.spec_exc
            || ex_tag != e.tag || ex_rslot != e.rslot) begin
          fail($sformatf("thread %0d tag %0d: control fields differ", ex_thread, ex_tag));
        end
        if (ex_op1 != e.op1) begin
          fail($sformatf("tag %0d op1 %h, expected %h", ex_tag, ex_op1, e.op1));
        end
        if (ex_op2 != e.op2) begin
          fail($sformatf("tag %0d op2 %h, expected %h", ex_tag, ex_op2, e.op2));
        end
        if (expected[ex_thread].size() == 0) begin
          fail("completion with nothing issued");
        end else if (expected[ex_thread][0].tag != ex_tag) begin
          fail($sformatf("thread %0d out of order: tag %0d, expected %0d", ex_thread, ex_tag,
                         expected[ex_thread][0].tag));
          void'(expected[ex_thread].pop_front());
        end else begin
          void'(expected[ex_thread].pop_front());
        end
        latency = cycle - issue_cycle[ex_thread][ex_tag];
        if (latency > latency_max) begin
          latency_max = latency;
        end
        last_ex_cycle = cycle;
      end
    end
  end

  // Queue an expectation for ordering only
  task automatic note(input int thread, input int tag);
    expect_t e;
    e = '0;
    e.tag = 6'(tag);
    expected[thread].push_back(e);
  endtask

  task automatic idle_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_drained();
    int guard;
    guard = 0;
    while ((in_flight.size() != 0 || !(&queue_empty) || !select_idle) && guard < 2000) begin
      @(negedge clk);
      guard++;
    end
    if (guard >= 2000) begin
      fail("front end did not drain");
    end
  endtask

  function automatic logic [127:0] random_beat();
    return {$urandom(), $urandom(), $urandom(), $urandom()};
  endfunction

  // TESTS
  int ex_seen;

  initial begin
    int first;
    int rounds;
    logic [127:0] beat;
    string test_name;

    errors = 0;
    checked = 0;
    cycle = 0;
    latency_max = 0;
    iss_valid = '0;
    iss_opcode = '0;
    iss_len1 = '0;
    iss_len2 = '0;
    iss_slot1 = '0;
    iss_off1 = '0;
    iss_rel1 = '0;
    iss_slot2 = '0;
    iss_off2 = '0;
    iss_rel2 = '0;
    iss_rslot = '0;
    iss_tag = '0;
    fil_valid = 1'b0;
    fil_operand = 1'b0;
    fil_slot = '0;
    fil_half = 1'b0;
    fil_data = '0;
    sel_gap = 1'b0;
    sel_mul_ok = 1'b1;
    sel_div_ok = 1'b1;
    mbist_hold_issue = 1'b0;
    mbist_hold_fill = 1'b0;
    mbist_clear_valid = 1'b0;
    bist_sel = 1'b0;
    bist_ren = 1'b0;
    bist_wen = 1'b0;
    bist_addr = '0;
    bist_data = 1'b0;
    bist_check = 1'b0;
    bist_expect = 1'b0;
    rst_n = 1'b0;
    idle_cycles(4);
    rst_n = 1'b1;
    idle_cycles(3);

    if (iss_ready !== 2'b11 || fil_ready !== 1'b1) begin
      fail("ready outputs not high after reset");
    end

    // A planted SRAM fault corrupts functional reads, so those runs only
    // check the bank compare.
    if (!$test$plusargs("sram_fault")) begin

    // FILL EVERY HALF
    for (int slot = 0; slot < 64; slot++) begin
      for (int half = 0; half < 2; half++) begin
        fill(1'b0, slot, half, random_beat());
        fill(1'b1, slot, half, random_beat());
      end
    end
    idle_cycles(2);
    if (valid_a !== '1 || valid_b !== '1) begin
      fail("valid bits not all set after the fills");
    end
    if (err_fill_event) begin
      fail("fill error without a refill");
    end

    // SINGLE ADD, LATENCY TO THE CHECK STAGE
    test_name = "latency";
    note(0, 1);
    issue(0, OP_AP, 9, 3, 3, 10, 0, 5, 0, 0, 1);
    first = cycle;
    wait_drained();
    if (last_ex_cycle - first != 3) begin
      fail($sformatf("%s: check stage %0d cycles after issue, expected 3", test_name, last_ex_cycle - first));
    end

    // ONE ADD PER CYCLE ON ONE THREAD
    test_name = "stream";
    ex_seen = 0;
    first = cycle;
    for (int i = 0; i < 40; i++) begin
      note(0, i);
      issue(0, OP_AP, i % 16, (i * 7) % 16, i, i % 17, 0, 63 - i, (i * 3) % 17, 0, i);
    end
    if (cycle - first != 40) begin
      fail($sformatf("%s: 40 issues took %0d cycles", test_name, cycle - first));
    end
    wait_drained();
    if (last_ex_cycle - first != 40 + 3) begin
      fail($sformatf("%s: last check stage at %0d, expected %0d", test_name, last_ex_cycle - first, 43));
    end

    // BOTH THREADS, RANDOM FIELDS, UNITS AND GAPS
    test_name = "random";
    fork
      for (int t = 0; t < 2; t++) begin
        automatic int thread = t;
        fork
          for (int i = 0; i < 600; i++) begin
            int opcode;
            int len1;
            int len2;
            int off1;
            int off2;
            opcode = $urandom_range(0, 7);
            len1 = $urandom_range(0, 15);
            len2 = $urandom_range(0, 15);
            off1 = $urandom_range(0, 10) == 0 ? $urandom_range(0, 31) : $urandom_range(0, 31 - len1);
            off2 = $urandom_range(0, 10) == 0 ? $urandom_range(0, 31) : $urandom_range(0, 31 - len2);
            if ($urandom_range(0, 3) == 0) begin
              idle_cycles($urandom_range(1, 3));
            end
            note(thread, i % 64);
            issue(thread, 3'(opcode), len1, len2, $urandom_range(0, 63), off1, 0,
                  $urandom_range(0, 63), off2, 0, i % 64);
          end
        join_none
      end
      begin
        for (int i = 0; i < 1500; i++) begin
          @(negedge clk);
          sel_gap    = $urandom_range(0, 7) == 0;
          sel_mul_ok = $urandom_range(0, 3) != 0;
          sel_div_ok = $urandom_range(0, 3) != 0;
        end
        sel_gap    = 1'b0;
        sel_mul_ok = 1'b1;
        sel_div_ok = 1'b1;
      end
    join
    wait fork;
    wait_drained();
    sel_gap    = 1'b0;
    sel_mul_ok = 1'b1;
    sel_div_ok = 1'b1;
    if (expected[0].size() != 0 || expected[1].size() != 0) begin
      fail($sformatf("%s: %0d and %0d instructions never reached the check stage", test_name,
                     expected[0].size(), expected[1].size()));
    end

    // RELEASE CLEARS ONLY THE HALVES TOUCHED
    test_name = "release";
    note(0, 2);
    issue(0, OP_AP, 7, 3, 9, 4, 1, 9, 20, 1, 2);
    wait_drained();
    if (valid_a[2*9] !== 1'b0 || valid_a[2*9+1] !== 1'b1 || valid_b[2*9] !== 1'b1 || valid_b[2*9+1] !== 1'b0) begin
      fail($sformatf("%s: slot 9 valid bits A %b B %b", test_name, valid_a[2*9 +: 2], valid_b[2*9 +: 2]));
    end

    // A READ OF A RELEASED HALF WAITS FOR ITS FILL, SELECTED TWO CYCLES AFTER IT
    test_name = "fill timing";
    note(0, 3);
    issue(0, OP_AP, 15, 0, 9, 0, 0, 9, 0, 0, 3);
    idle_cycles(10);
    if (checked != 0 && last_ex_cycle > cycle - 10) begin
      fail($sformatf("%s: read of a released half went ahead", test_name));
    end
    beat = random_beat();
    fill(1'b0, 9, 0, beat);
    first = cycle;
    wait_drained();
    if (last_ex_cycle - first != 3) begin
      fail($sformatf("%s: check stage %0d cycles after the fill, expected 3", test_name, last_ex_cycle - first));
    end

    // RELEASE OPCODE NEEDS NO VALID HALF AND CLEARS BOTH OPERANDS
    test_name = "RELEASE";
    note(1, 4);
    issue(1, OP_RELEASE, 15, 15, 9, 8, 1, 9, 8, 1, 4);
    wait_drained();
    if (valid_a[2*9 +: 2] !== 2'b00 || valid_b[2*9 +: 2] !== 2'b00) begin
      fail($sformatf("%s: slot 9 valid bits A %b B %b", test_name, valid_a[2*9 +: 2], valid_b[2*9 +: 2]));
    end

    // SPECIFICATION EXCEPTION NEEDS NO VALID HALF AND RELEASES NOTHING
    test_name = "specification";
    fill(1'b0, 9, 0, random_beat());
    note(0, 5);
    issue(0, OP_MP, 3, 3, 9, 0, 1, 9, 0, 1, 5);
    wait_drained();
    if (valid_a[2*9] !== 1'b1) begin
      fail($sformatf("%s: an MP with a specification exception released its field", test_name));
    end
    note(0, 6);
    issue(0, OP_AP, 3, 3, 9, 30, 1, 9, 0, 0, 6);
    wait_drained();
    if (valid_a[2*9] !== 1'b1) begin
      fail($sformatf("%s: an AP past the slot end released its field", test_name));
    end

    // FILL TO A VALID HALF
    test_name = "fill error";
    ex_seen = 0;
    fork
      fill(1'b1, 10, 1, random_beat());
      begin
        repeat (3) begin
          @(negedge clk);
          ex_seen += err_fill_event;
        end
      end
    join
    if (ex_seen != 1) begin
      fail($sformatf("%s: %0d error pulses, expected 1", test_name, ex_seen));
    end

    // MP WAITS FOR ITS UNIT AND HOLDS BACK ITS OWN THREAD ONLY
    test_name = "unit wait";
    sel_mul_ok = 1'b0;
    note(0, 7);
    issue(0, OP_MP, 9, 2, 11, 0, 0, 11, 0, 0, 7);
    note(0, 8);
    issue(0, OP_AP, 2, 2, 11, 0, 0, 11, 0, 0, 8);
    note(1, 9);
    issue(1, OP_AP, 2, 2, 12, 0, 0, 12, 0, 0, 9);
    idle_cycles(8);
    if (expected[0].size() != 2 || expected[1].size() != 0) begin
      fail($sformatf("%s: queues left %0d and %0d", test_name, expected[0].size(), expected[1].size()));
    end
    sel_mul_ok = 1'b1;
    wait_drained();

    // ROUND ROBIN UNDER CONTENTION
    test_name = "round robin";
    rounds = 0;
    fork
      for (int i = 0; i < 8; i++) begin
        note(0, 20 + i);
        issue(0, OP_AP, 1, 1, 13, 0, 0, 13, 0, 0, 20 + i);
      end
      for (int i = 0; i < 8; i++) begin
        note(1, 20 + i);
        issue(1, OP_AP, 1, 1, 14, 0, 0, 14, 0, 0, 20 + i);
      end
      begin
        logic last;
        last = 1'b0;
        repeat (20) begin
          @(negedge clk);
          if (&pop) begin
            fail("both threads selected together");
          end
          if (head_valid == 2'b11 && head_ready == 2'b11 && |pop) begin
            if (rounds > 0 && pop[1] == last) begin
              fail("thread selected twice in a row under contention");
            end
            last = pop[1];
            rounds++;
          end
        end
      end
    join
    wait_drained();
    if (rounds < 8) begin
      fail($sformatf("%s: only %0d contests seen", test_name, rounds));
    end

    // FULL LANE: INPUT REGISTER, CAPTURE REGISTER AND FOUR ENTRIES, THEN READY FALLS
    test_name = "full queue";
    sel_gap = 1'b1;
    for (int i = 0; i < 6; i++) begin
      note(0, 30 + i);
      issue(0, OP_AP, 3, 3, 15, 0, 0, 15, 0, 0, 30 + i);
    end
    idle_cycles(1);
    if (iss_ready[0] !== 1'b0) begin
      fail($sformatf("%s: ready still high with six instructions held", test_name));
    end
    sel_gap = 1'b0;
    note(0, 36);
    issue(0, OP_AP, 3, 3, 15, 0, 0, 15, 0, 0, 36);
    wait_drained();

    // A QUEUED ENTRY SEES ANOTHER THREAD RELEASE ITS HALF, THEN THE REFILL
    test_name = "queued release";
    sel_mul_ok = 1'b0;
    note(1, 40);
    issue(1, OP_MP, 9, 2, 16, 0, 0, 16, 0, 0, 40);
    note(1, 41);
    issue(1, OP_AP, 3, 3, 17, 8, 0, 17, 0, 0, 41);
    note(0, 42);
    issue(0, OP_RELEASE, 3, 3, 17, 8, 1, 17, 0, 0, 42);
    idle_cycles(3);
    sel_mul_ok = 1'b1;
    idle_cycles(10);
    if (expected[1].size() != 1) begin
      fail($sformatf("%s: %0d thread 1 instructions left, expected the AP", test_name, expected[1].size()));
    end
    fill(1'b0, 17, 0, random_beat());
    first = cycle;
    wait_drained();
    if (last_ex_cycle - first != 3) begin
      fail($sformatf("%s: check stage %0d cycles after the refill, expected 3", test_name, last_ex_cycle - first));
    end

    // A FILL LANDING AT THE ISSUE EDGE IS SEEN BY THE FRESH INSTRUCTION
    test_name = "fill at issue";
    note(1, 50);
    issue(1, OP_RELEASE, 15, 0, 20, 0, 1, 20, 0, 0, 50);
    wait_drained();
    beat = random_beat();
    fork
      fill(1'b0, 20, 0, beat);
      begin
        @(negedge clk);
        note(0, 51);
        issue(0, OP_AP, 15, 0, 20, 0, 0, 21, 0, 0, 51);
      end
    join
    first = cycle;
    wait_drained();
    if (last_ex_cycle - first != 3) begin
      fail($sformatf("%s: check stage %0d cycles after issue, expected 3", test_name, last_ex_cycle - first));
    end

    // A RELEASE LANDING AT THE ISSUE EDGE HOLDS THE FRESH INSTRUCTION BACK
    test_name = "release at issue";
    fork
      begin
        note(1, 52);
        issue(1, OP_RELEASE, 15, 0, 22, 0, 1, 22, 0, 0, 52);
      end
      begin
        @(negedge clk);
        note(0, 53);
        issue(0, OP_AP, 15, 0, 22, 0, 0, 23, 0, 0, 53);
      end
    join
    idle_cycles(8);
    if (expected[0].size() != 1) begin
      fail($sformatf("%s: the read of a released half went ahead", test_name));
    end
    fill(1'b0, 22, 0, random_beat());
    wait_drained();

    end

    // ISSUE HOLD AND CLEAR-ALL FROM MBIST
    test_name = "mbist";
    mbist_hold_issue = 1'b1;
    mbist_hold_fill  = 1'b1;
    idle_cycles(2);
    if (iss_ready !== 2'b00 || fil_ready !== 1'b0 || !fill_idle) begin
      fail($sformatf("%s: ready outputs still high under the holds", test_name));
    end
    mbist_clear_valid = 1'b1;
    @(negedge clk);
    mbist_clear_valid = 1'b0;
    @(negedge clk);
    if (valid_a !== '0 || valid_b !== '0) begin
      fail($sformatf("%s: valid bits left after clear-all", test_name));
    end

    // BANK COMPARE, WITH A PLANTED FAULT WHEN ASKED FOR
    bist_sel  = 1'b1;
    bist_wen  = 1'b1;
    bist_data = 1'b0;
    bist_addr = 6'd17;
    @(negedge clk);
    bist_wen = 1'b0;
    bist_ren = 1'b1;
    @(negedge clk);
    bist_ren    = 1'b0;
    bist_check  = 1'b1;
    bist_expect = 1'b0;
    @(negedge clk);
    bist_check = 1'b0;

    // bist_fail holds the compare of the previous cycle for one cycle
    begin
      string      fault;
      string      bank_path;
      logic [7:0] expect_fail;
      expect_fail = '0;
      if ($value$plusargs("sram_fault=%s", fault)) begin
        for (int k = 0; k < 8; k++) begin
          bank_path = $sformatf("dxu_front_tb.u_buffer_%s.banks.u_bank_%s%0d.u_sram",
                                k < 4 ? "a" : "b", k < 4 ? "a" : "b", k % 4);
          for (int i = 0; i + fault.len() <= bank_path.len(); i++) begin
            if (bank_path.substr(i, i + fault.len() - 1) == fault) begin
              expect_fail[k] = 1'b1;
            end
          end
        end
      end
      if ({bist_fail_b, bist_fail_a} !== expect_fail) begin
        fail($sformatf("bist_fail B %b A %b, expected %b", bist_fail_b, bist_fail_a, expect_fail));
      end
    end
    bist_sel = 1'b0;
    mbist_hold_issue = 1'b0;
    mbist_hold_fill  = 1'b0;
    idle_cycles(2);

    $display("front bench: %0d instructions checked at the check stage", checked);
    $display("front bench: longest issue to check stage %0d cycles", latency_max);
    if (errors == 0) begin
      $display("FRONT PASS");
    end else begin
      $display("FRONT FAIL (%0d errors)", errors);
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    #2000000;
    $display("ERROR: watchdog");
    $display("FRONT FAIL (watchdog)");
    $finish;
  end

endmodule
