`timescale 1ns/1ps

module power_trace;

  mtf_tb tb ();

  real from_ns;
  real to_ns;
  string file_name = "activity.vcd";

  initial begin
    if ($value$plusargs("trace_from_ns=%f", from_ns) && $value$plusargs("trace_to_ns=%f", to_ns)) begin
      void'($value$plusargs("trace_file=%s", file_name));
      #(from_ns);
      $dumpfile(file_name);
      $dumpvars(0, tb.dut);
      #(to_ns - from_ns);
      $dumpflush;
      $display("TRACE %0.0f %0.0f", from_ns, to_ns);
      $finish;
    end
  end

endmodule
