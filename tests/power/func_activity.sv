`timescale 1ns / 1ps

// The testbench's workload with the chip dumped over a window, on the netlist for the IR drop of a
// saturated stretch and on the patched RTL for the register activity of the whole run.
module func_activity;

  prospero_tb bench ();

  real from_ns;
  real to_ns;
  string dump;

  initial begin
    if (!$value$plusargs("activity_from_ns=%f", from_ns) || !$value$plusargs("activity_to_ns=%f", to_ns)
        || !$value$plusargs("activity_vcd=%s", dump)) begin
      $fatal(1, "FAIL functional activity: no +activity_from_ns, +activity_to_ns or +activity_vcd");
    end
    #(from_ns);
    $dumpfile(dump);
    $dumpvars(0, bench.dut);
    #(to_ns - from_ns);
    $dumpoff;
    $display("activity: %.1f to %.1f ns of the workload", from_ns, to_ns);
  end

endmodule
