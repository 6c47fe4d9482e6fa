`timescale 1ns/1ps

// Bound into the bench, so that the bench itself writes no file. The dump
// starts at the window's first edge, whose own transitions stay out of the
// count as in the power check.
module dxu_tb_dump;
  string dump_file;
  real   from_ns;

  initial begin
    if ($value$plusargs("dump_file=%s", dump_file) && $value$plusargs("dump_from_ns=%f", from_ns)) begin
      #(from_ns);
      $dumpfile(dump_file);
      $dumpvars(0, dxu_tb.dut);
    end
  end
endmodule

bind dxu_tb dxu_tb_dump dump ();
