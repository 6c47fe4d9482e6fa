package dxu_ref_pkg;

  // OPCODES
  localparam logic [2:0] OP_AP       = 3'd0;
  localparam logic [2:0] OP_SP       = 3'd1;
  localparam logic [2:0] OP_ZAP      = 3'd2;
  localparam logic [2:0] OP_CP       = 3'd3;
  localparam logic [2:0] OP_MP       = 3'd4;
  localparam logic [2:0] OP_DP       = 3'd5;
  localparam logic [2:0] OP_RELEASE  = 3'd6;
  localparam logic [2:0] OP_RESERVED = 3'd7;

  // Signed binary integers wide enough for a 31-digit by 31-digit product
  typedef logic signed [255:0] number_t;

  typedef struct packed {
    logic         write;       // result written, store beat follows
    logic [127:0] result;      // right-aligned L1 bytes, zero above
    logic         cc_valid;
    logic [1:0]   cc;
    logic         overflow;
    logic         data_exc;
    logic         spec_exc;
    logic         divide_exc;
  } outcome_t;

  // FIELD HELPERS
  function automatic number_t power_of_ten(int exponent);
    number_t value;
    value = 1;
    for (int i = 0; i < exponent; i++)
      value = value * 10;
    return value;
  endfunction

  function automatic logic [127:0] byte_mask(int bytes);
    logic [127:0] mask;
    mask = '0;
    for (int i = 0; i < bytes; i++)
      mask[8*i +: 8] = 8'hFF;
    return mask;
  endfunction

  function automatic logic [3:0] nibble(logic [127:0] field, int position);
    return field[4*position +: 4];
  endfunction

  function automatic bit reads_operand1(logic [2:0] opcode);
    return opcode inside {OP_AP, OP_SP, OP_CP, OP_MP, OP_DP};
  endfunction

  function automatic bit reads_operand2(logic [2:0] opcode);
    return opcode inside {OP_AP, OP_SP, OP_ZAP, OP_CP, OP_MP, OP_DP};
  endfunction

  function automatic bit field_valid(logic [127:0] field, int bytes);
    if (nibble(field, 0) < 4'hA)
      return 1'b0;
    for (int n = 1; n < 2 * bytes; n++)
      if (nibble(field, n) > 4'd9)
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic bit field_negative(logic [127:0] field);
    return nibble(field, 0) == 4'hB || nibble(field, 0) == 4'hD;
  endfunction

  // Digits to binary, most significant digit first
  function automatic number_t field_magnitude(logic [127:0] field, int bytes);
    number_t value;
    value = 0;
    for (int n = 2 * bytes - 1; n >= 1; n--)
      value = value * 10 + number_t'(nibble(field, n));
    return value;
  endfunction

  // Binary to digits with the preferred sign codes
  function automatic logic [127:0] packed_number(number_t magnitude, int bytes, bit negative);
    logic [127:0] field;
    number_t rest;
    field = '0;
    rest = magnitude;
    field[3:0] = negative ? 4'hD : 4'hC;
    for (int n = 1; n < 2 * bytes; n++) begin
      field[4*n +: 4] = 4'(rest % 10);
      rest = rest / 10;
    end
    return field;
  endfunction

  function automatic bit leading_bytes_zero(logic [127:0] field, int bytes, int zero_bytes);
    for (int n = 2 * bytes - 1; n >= 2 * (bytes - zero_bytes); n--)
      if (nibble(field, n) != 4'd0)
        return 1'b0;
    return 1'b1;
  endfunction

  // OUTCOME OF ONE INSTRUCTION
  // op1 and op2 are the fields read right-aligned; bytes above L are ignored.
  function automatic outcome_t compute(logic [2:0] opcode, logic [3:0] len1, logic [3:0] len2,
                                       logic [4:0] off1, logic [4:0] off2,
                                       logic [127:0] op1, logic [127:0] op2);
    outcome_t out;
    int l1;
    int l2;
    logic [127:0] field1;
    logic [127:0] field2;
    bit negative1;
    bit negative2;
    bit negative;
    number_t magnitude1;
    number_t magnitude2;
    number_t value;
    number_t magnitude;
    number_t limit;
    number_t quotient;
    number_t remainder;

    out = '0;
    l1 = int'(len1) + 1;
    l2 = int'(len2) + 1;
    field1 = op1 & byte_mask(l1);
    field2 = op2 & byte_mask(l2);

    // exception rules in order
    if (opcode == OP_RELEASE)
      return out;
    if (opcode == OP_RESERVED) begin
      out.spec_exc = 1'b1;
      return out;
    end
    if ((reads_operand1(opcode) && int'(off1) + l1 > 32) ||
        (reads_operand2(opcode) && int'(off2) + l2 > 32)) begin
      out.spec_exc = 1'b1;
      return out;
    end
    if ((opcode == OP_MP || opcode == OP_DP) && (l2 > 8 || l2 >= l1)) begin
      out.spec_exc = 1'b1;
      return out;
    end
    if ((reads_operand1(opcode) && !field_valid(field1, l1)) ||
        (reads_operand2(opcode) && !field_valid(field2, l2))) begin
      out.data_exc = 1'b1;
      return out;
    end
    if (opcode == OP_MP && !leading_bytes_zero(field1, l1, l2)) begin
      out.data_exc = 1'b1;
      return out;
    end

    magnitude1 = field_magnitude(field1, l1);
    magnitude2 = field_magnitude(field2, l2);
    negative1 = field_negative(field1);
    negative2 = field_negative(field2);

    case (opcode)
      OP_AP, OP_SP, OP_ZAP: begin
        value = opcode == OP_ZAP ? 0 : (negative1 ? -magnitude1 : magnitude1);
        if (opcode == OP_SP)
          value = value - (negative2 ? -magnitude2 : magnitude2);
        else
          value = value + (negative2 ? -magnitude2 : magnitude2);
        negative = value < 0;
        magnitude = negative ? -value : value;
        limit = power_of_ten(2 * l1 - 1);
        out.write = 1'b1;
        out.cc_valid = 1'b1;
        if (magnitude >= limit) begin
          out.overflow = 1'b1;
          out.cc = 2'd3;
          magnitude = magnitude % limit;
        end
        else if (magnitude == 0)
          out.cc = 2'd0;
        else
          out.cc = negative ? 2'd1 : 2'd2;
        out.result = packed_number(magnitude, l1, negative);
      end

      OP_CP: begin
        value = (negative1 ? -magnitude1 : magnitude1) - (negative2 ? -magnitude2 : magnitude2);
        out.cc_valid = 1'b1;
        out.cc = value == 0 ? 2'd0 : (value < 0 ? 2'd1 : 2'd2);
      end

      OP_MP: begin
        out.write = 1'b1;
        out.result = packed_number(magnitude1 * magnitude2, l1, negative1 ^ negative2);
      end

      default: begin
        if (magnitude2 == 0) begin
          out.divide_exc = 1'b1;
          return out;
        end
        quotient = magnitude1 / magnitude2;
        remainder = magnitude1 % magnitude2;
        if (quotient >= power_of_ten(2 * (l1 - l2) - 1)) begin
          out.divide_exc = 1'b1;
          return out;
        end
        out.write = 1'b1;
        out.result = (packed_number(quotient, l1 - l2, negative1 ^ negative2) << (8 * l2)) |
                     packed_number(remainder, l2, negative1);
      end
    endcase
    return out;
  endfunction

  // EXCEPTION SUMMARY
  // mask bits: [0] overflow, [1] data, [2] specification, [3] divide
  function automatic logic exception_of(outcome_t out, logic [3:0] mask);
    return (out.overflow & mask[0]) | (out.data_exc & mask[1]) |
           (out.spec_exc & mask[2]) | (out.divide_exc & mask[3]);
  endfunction

  // ERROR COUNTERS
  // Count after one core cycle. A clearing write keeps the event of its own cycle.
  function automatic logic [15:0] counter_next(logic [15:0] count, bit counted, bit cleared);
    if (cleared)
      return {15'd0, counted};
    if (counted && count != 16'hFFFF)
      return count + 16'd1;
    return count;
  endfunction

  // Field of a 32-byte slot image (byte 0 in the top bits), right-aligned
  function automatic logic [127:0] slot_field(logic [255:0] image, int offset, int bytes);
    logic [255:0] shifted;
    shifted = image << (8 * offset);
    return 128'(shifted >> (256 - 8 * bytes)) & byte_mask(bytes);
  endfunction

endpackage
