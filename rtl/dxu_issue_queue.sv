// Issue lane of one thread: input register, capture register and four-entry queue.
module dxu_issue_queue #(
  parameter int THREAD = 0
) (
  input  logic            clk,
  input  logic            rst_n,

  // ISSUE LANE
  input  logic            iss_valid,
  output logic            iss_ready,       // register, gated with the reset at the top
  input  logic [2:0]      iss_opcode,
  input  logic [3:0]      iss_len1,
  input  logic [3:0]      iss_len2,
  input  logic [5:0]      iss_slot1,
  input  logic [4:0]      iss_off1,
  input  logic            iss_rel1,
  input  logic [5:0]      iss_slot2,
  input  logic [4:0]      iss_off2,
  input  logic            iss_rel2,
  input  logic [5:0]      iss_rslot,
  input  logic [5:0]      iss_tag,
  input  logic            mbist_hold_issue,

  // OPERAND VALID BITS AND THEIR UPDATES
  input  logic [127:0]    valid_a,         // bit 2*slot+half
  input  logic [127:0]    valid_b,
  input  logic            fill_write,
  input  logic            fill_operand,
  input  logic [5:0]      fill_slot,
  input  logic            fill_half,
  input  logic [1:0]      taken,           // head selected, per thread
  input  logic [1:0][3:0] taken_release,   // halves each head releases when taken
  input  logic [1:0][5:0] taken_slot1,
  input  logic [1:0][5:0] taken_slot2,
  input  logic            clear_valid,

  // QUEUE HEAD
  output logic            head_valid,
  output logic            head_ready,      // every half the head reads is valid
  output logic [2:0]      head_opcode,
  output logic [3:0]      head_len1,
  output logic [3:0]      head_len2,
  output logic [5:0]      head_slot1,
  output logic [4:0]      head_off1,
  output logic [5:0]      head_slot2,
  output logic [4:0]      head_off2,
  output logic [5:0]      head_rslot,
  output logic [5:0]      head_tag,
  output logic            head_spec_exc,
  output logic            head_takes_mul,  // MP without a specification exception
  output logic            head_takes_div,  // DP without a specification exception
  output logic            head_read1,
  output logic            head_read2,
  output logic [3:0]      head_release,    // {B half 1, B half 0, A half 1, A half 0}
  output logic            empty
);

  localparam logic [2:0] OP_ZAP      = 3'd2;
  localparam logic [2:0] OP_MP       = 3'd4;
  localparam logic [2:0] OP_DP       = 3'd5;
  localparam logic [2:0] OP_RELEASE  = 3'd6;
  localparam logic [2:0] OP_RESERVED = 3'd7;

  typedef struct packed {
    logic [2:0] opcode;
    logic [3:0] len1;
    logic [3:0] len2;
    logic [5:0] slot1;
    logic [4:0] off1;
    logic       rel1;
    logic [5:0] slot2;
    logic [4:0] off2;
    logic       rel2;
    logic [5:0] rslot;
    logic [5:0] tag;
  } fields_t;

  // Halves are ordered {B half 1, B half 0, A half 1, A half 0}.
  typedef struct packed {
    fields_t    fields;
    logic       spec_exc;
    logic       read1;
    logic       read2;
    logic       takes_mul;
    logic       takes_div;
    logic [3:0] need;             // halves read, ignoring a specification exception
    logic [3:0] release_halves;
  } entry_t;

  logic       pop;
  logic       transfer;
  entry_t     capture;
  logic       capture_valid;
  logic [3:0] capture_have;       // valid bits of its halves
  entry_t     queue [4];
  logic [3:0] queue_have [4];     // valid bits of the entry's halves, kept current
  logic       queue_head_ready;   // every half the oldest entry needs is valid
  logic       queue_head_mul;
  logic       queue_head_div;
  logic [1:0] head_index;
  logic       queue_empty;
  logic       queue_front;        // same as ~queue_empty, kept apart to steer the head fields
  logic [2:0] count;
  logic       ready;

  assign pop = taken[THREAD];

  // INPUT REGISTER
  // The raw fields are registered at the transfer, so the iss_* pins reach
  // one flop each. It is loaded whenever input_ready is high, since that
  // promises the register is vacated at this edge.
  fields_t    incoming;
  logic       incoming_valid;
  logic       input_ready;
  logic       advance;            // the held instruction moves into the capture register

  assign transfer = iss_valid & input_ready;
  assign advance  = incoming_valid & ready;

  always_ff @(posedge clk) begin
    if (input_ready) begin
      incoming.opcode <= iss_opcode;
      incoming.len1   <= iss_len1;
      incoming.len2   <= iss_len2;
      incoming.slot1  <= iss_slot1;
      incoming.off1   <= iss_off1;
      incoming.rel1   <= iss_rel1;
      incoming.slot2  <= iss_slot2;
      incoming.off2   <= iss_off2;
      incoming.rel2   <= iss_rel2;
      incoming.rslot  <= iss_rslot;
      incoming.tag    <= iss_tag;
    end
  end

  // DECODE
  // The capture register holds the decoded instruction, so select starts
  // from flops.
  entry_t     decoded;
  logic       uses1;
  logic       uses2;
  logic       long_op;
  logic [5:0] end1;
  logic [5:0] end2;
  logic [1:0] touch1;
  logic [1:0] touch2;

  assign uses1   = incoming.opcode <= OP_DP && incoming.opcode != OP_ZAP;
  assign uses2   = incoming.opcode <= OP_DP;
  assign long_op = incoming.opcode == OP_MP || incoming.opcode == OP_DP;

  // off + len is the index of the last byte, 32 or more runs past the slot
  assign end1   = {1'b0, incoming.off1} + {2'b00, incoming.len1};
  assign end2   = {1'b0, incoming.off2} + {2'b00, incoming.len2};
  assign touch1 = {end1 >= 6'd16, ~incoming.off1[4]};
  assign touch2 = {end2 >= 6'd16, ~incoming.off2[4]};

  // specification exception rules 1 to 3
  assign decoded.spec_exc = incoming.opcode == OP_RESERVED
                          | (uses1 & end1[5])
                          | (uses2 & end2[5])
                          | (long_op & (incoming.len2[3] | incoming.len2 >= incoming.len1));

  assign decoded.fields    = incoming;
  assign decoded.read1     = uses1 & ~decoded.spec_exc;
  assign decoded.read2     = uses2 & ~decoded.spec_exc;
  assign decoded.takes_mul = incoming.opcode == OP_MP && !decoded.spec_exc;
  assign decoded.takes_div = incoming.opcode == OP_DP && !decoded.spec_exc;

  // The specification exception, the deepest term here, is left out of
  // need and release and applied where they are used.
  assign decoded.need[1:0] = uses1 ? touch1 : 2'b00;
  assign decoded.need[3:2] = uses2 ? touch2 : 2'b00;

  // RELEASE names the fields without reading them
  assign decoded.release_halves[1:0] = (incoming.rel1 & (uses1 | incoming.opcode == OP_RELEASE)) ? touch1 : 2'b00;
  assign decoded.release_halves[3:2] = (incoming.rel2 & (uses2 | incoming.opcode == OP_RELEASE)) ? touch2 : 2'b00;

  // VALID BIT LOOKUP
  // Done as the instruction leaves the input register, from the live
  // scoreboard, so events while it waited there are already counted.
  function automatic logic [1:0] lookup(
    input logic [127:0] valid,
    input logic [5:0]   slot
  );
    logic [7:0] high;
    logic [7:0] low;
    logic [1:0] found;
    high  = 8'b1 << slot[5:3];
    low   = 8'b1 << slot[2:0];
    found = 2'b00;
    for (int i = 0; i < 8; i++) begin
      for (int j = 0; j < 8; j++) begin
        found = found | ({2{high[i] & low[j]}} & valid[16*i+2*j +: 2]);
      end
    end
    return found;
  endfunction

  logic [3:0] incoming_have;

  assign incoming_have[1:0] = lookup(valid_a, incoming.slot1);
  assign incoming_have[3:2] = lookup(valid_b, incoming.slot2);

  // VALID BIT EVENTS
  // Same order as the scoreboard: a clear-all wins, then a fill over a
  // release. The selection (taken) enters at the last gate.
  logic [3:0] fill_halves;

  assign fill_halves[0] = fill_write & ~fill_operand & ~fill_half;
  assign fill_halves[1] = fill_write & ~fill_operand & fill_half;
  assign fill_halves[2] = fill_write & fill_operand & ~fill_half;
  assign fill_halves[3] = fill_write & fill_operand & fill_half;

  function automatic logic [3:0] refresh(
    input logic [3:0]      have,
    input logic [5:0]      slot1,
    input logic [5:0]      slot2,
    input logic [3:0]      set_halves,
    input logic [5:0]      set_slot,
    input logic [1:0]      cleared,
    input logic [1:0][3:0] cleared_halves,
    input logic [1:0][5:0] cleared_slot1,
    input logic [1:0][5:0] cleared_slot2,
    input logic            clear_all
  );
    logic [3:0] set;
    logic [3:0] clear;
    set   = set_halves & {{2{set_slot == slot2}}, {2{set_slot == slot1}}};
    clear = '0;
    for (int t = 0; t < 2; t++) begin
      clear = clear | ({4{cleared[t]}} & cleared_halves[t]
                       & {{2{cleared_slot2[t] == slot2}}, {2{cleared_slot1[t] == slot1}}});
    end
    return clear_all ? 4'b0000 : (have & ~clear) | set;
  endfunction

  // The lookup misses the events of the edge that loads the capture
  // register. They are matched against the held slots alongside it and
  // applied to the capture register in the next cycle.
  logic [3:0] incoming_set;
  logic [3:0] incoming_clear;

  assign incoming_set   = refresh(4'b0000, incoming.slot1, incoming.slot2, fill_halves, fill_slot,
                                  2'b00, taken_release, taken_slot1, taken_slot2, clear_valid);
  assign incoming_clear = ~refresh(4'b1111, incoming.slot1, incoming.slot2, 4'b0000, fill_slot,
                                   taken, taken_release, taken_slot1, taken_slot2, clear_valid);

  // CAPTURE REGISTER
  logic [3:0] capture_set;
  logic [3:0] capture_clear;
  logic [3:0] cap_have;           // valid bits of the capture's halves now
  logic [3:0] cap_refreshed;
  logic       cap_ready;

  // Loaded whenever ready is high, since ready promises that the capture
  // register is vacated at this edge.
  always_ff @(posedge clk) begin
    if (ready) begin
      capture       <= decoded;
      capture_have  <= incoming_have;
      capture_set   <= incoming_set;
      capture_clear <= incoming_clear;
    end else begin
      capture_have  <= cap_refreshed;
      capture_set   <= 4'b0000;
      capture_clear <= 4'b0000;
    end
  end

  assign cap_have = (capture_have & ~capture_clear) | capture_set;

  assign cap_refreshed = refresh(cap_have, capture.fields.slot1, capture.fields.slot2, fill_halves, fill_slot,
                                 taken, taken_release, taken_slot1, taken_slot2, clear_valid);

  logic [3:0] capture_need;
  logic       capture_spec;
  logic       capture_mul;
  logic       capture_div;

  assign capture_need = capture.need;
  assign capture_spec = capture.spec_exc;
  assign capture_mul  = capture.takes_mul;
  assign capture_div  = capture.takes_div;

  assign cap_ready = capture_spec | &(cap_have | ~capture_need);

  // QUEUED ENTRIES
  logic [3:0] refreshed [4];
  logic [3:0] queue_need [4];
  logic [3:0] queue_spec;
  logic [3:0] queue_mul;
  logic [3:0] queue_div;

  for (genvar i = 0; i < 4; i++) begin : g_entry
    entry_t stored;
    assign stored        = queue[i];
    assign queue_need[i] = stored.need;
    assign queue_spec[i] = stored.spec_exc;
    assign queue_mul[i]  = stored.takes_mul;
    assign queue_div[i]  = stored.takes_div;
    assign refreshed[i]  = refresh(queue_have[i], stored.fields.slot1, stored.fields.slot2, fill_halves, fill_slot,
                                   taken, taken_release, taken_slot1, taken_slot2, clear_valid);
  end

  // HEAD
  entry_t head;

  assign head = queue_front ? queue[head_index] : capture;

  assign head_valid     = ~queue_empty | capture_valid;
  assign head_ready     = queue_empty ? cap_ready : queue_head_ready;
  assign head_takes_mul = queue_empty ? capture.takes_mul : queue_head_mul;
  assign head_takes_div = queue_empty ? capture.takes_div : queue_head_div;
  assign head_opcode    = head.fields.opcode;
  assign head_len1      = head.fields.len1;
  assign head_len2      = head.fields.len2;
  assign head_slot1     = head.fields.slot1;
  assign head_off1      = head.fields.off1;
  assign head_slot2     = head.fields.slot2;
  assign head_off2      = head.fields.off2;
  assign head_rslot     = head.fields.rslot;
  assign head_tag       = head.fields.tag;
  assign head_spec_exc  = head.spec_exc;
  assign head_read1     = head.read1;
  assign head_read2     = head.read2;
  assign head_release   = head.spec_exc ? 4'b0000 : head.release_halves;

  // QUEUE MOVES
  // Entries stay where they are written, so pop reaches only the pointers
  // and counters. The capture register is written into the tail entry
  // whenever one is free, and the tail only advances when it was not taken
  // straight from the capture register. Each counter is worked out with
  // and without a pop, which then picks one at the last gate.
  logic       tail_write;
  logic [1:0] tail_index;
  logic [2:0] count_kept;
  logic [2:0] count_popped;
  logic       capture_kept;
  logic       capture_popped;
  logic       ready_kept;
  logic       ready_popped;

  assign tail_write = capture_valid & count != 3'd4;
  assign tail_index = head_index + count[1:0];

  // without a pop
  assign count_kept   = count + {2'b00, tail_write};
  assign capture_kept = (capture_valid & ~tail_write) | advance;
  assign ready_kept   = ~capture_kept | count_kept != 3'd4;

  // a pop from an empty queue takes the capture register itself
  assign count_popped   = queue_empty ? 3'd0 : count - 3'd1 + {2'b00, tail_write};
  assign capture_popped = queue_empty ? advance : capture_kept;
  assign ready_popped   = ~capture_popped | count_popped != 3'd4;

  // The input register is free at the next edge when it will be empty or
  // its instruction moves on then. An MBIST hold stops new transfers only,
  // so whatever was accepted still drains.
  logic incoming_next;
  logic capture_free_next;

  assign incoming_next     = transfer | (incoming_valid & ~advance);
  assign capture_free_next = pop ? ready_popped : ready_kept;

  always_ff @(posedge clk) begin
    if (tail_write) begin
      queue[tail_index] <= capture;
    end
  end

  // VALID BITS OF THE ENTRIES
  // The oldest entry's readiness and unit are registered for the head it
  // will have after this edge, so select reads one flop per thread.
  logic [3:0] have_next [4];
  logic [3:0] ready_next;
  logic [3:0] mul_next;
  logic [3:0] div_next;
  logic [1:0] head_after;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      if (tail_write && tail_index == 2'(i)) begin
        have_next[i]  = cap_refreshed;
        ready_next[i] = capture_spec | &(cap_refreshed | ~capture_need);
        mul_next[i]   = capture_mul;
        div_next[i]   = capture_div;
      end else begin
        have_next[i]  = refreshed[i];
        ready_next[i] = queue_spec[i] | &(refreshed[i] | ~queue_need[i]);
        mul_next[i]   = queue_mul[i];
        div_next[i]   = queue_div[i];
      end
    end
  end

  assign head_after = (pop && !queue_empty) ? head_index + 2'd1 : head_index;

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      queue_have[i] <= have_next[i];
    end
    queue_head_ready <= ready_next[head_after];
    queue_head_mul   <= mul_next[head_after];
    queue_head_div   <= div_next[head_after];
  end

  // CONTROL STATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      incoming_valid <= 1'b0;
      input_ready    <= 1'b0;
    end else begin
      incoming_valid <= incoming_next;
      input_ready    <= ~mbist_hold_issue & (~incoming_next | capture_free_next);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_valid <= 1'b0;
      head_index    <= 2'd0;
      count         <= 3'd0;
      queue_empty   <= 1'b1;
      queue_front   <= 1'b0;
      ready         <= 1'b0;
    end else if (pop) begin
      capture_valid <= capture_popped;
      head_index    <= queue_empty ? head_index : head_index + 2'd1;
      count         <= count_popped;
      queue_empty   <= count_popped == 3'd0;
      queue_front   <= count_popped != 3'd0;
      ready         <= ready_popped;
    end else begin
      capture_valid <= capture_kept;
      count         <= count_kept;
      queue_empty   <= count_kept == 3'd0;
      queue_front   <= count_kept != 3'd0;
      ready         <= ready_kept;
    end
  end

  assign iss_ready = input_ready;
  assign empty     = queue_empty & ~capture_valid & ~incoming_valid;

  // A transfer always finds the input register free, and an advance the
  // capture register
  always @(posedge clk) begin
    if (rst_n && transfer) begin
      assert (!incoming_valid || advance);
    end
    if (rst_n && advance) begin
      assert (!capture_valid || (pop && queue_empty) || tail_write);
    end
  end

endmodule
