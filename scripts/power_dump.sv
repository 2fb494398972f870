// Runs the top-level testbench and records the switching activity of its design over a time window.
`timescale 1ns/1ps

module power_dump;

  real from_ns;
  real to_ns;
  string file;

  gander_t1d_tb bench ();

  initial begin
    if (!$value$plusargs("dump_from_ns=%f", from_ns) || !$value$plusargs("dump_to_ns=%f", to_ns)
        || !$value$plusargs("dump_file=%s", file))
      $fatal(1, "power_dump needs +dump_from_ns, +dump_to_ns and +dump_file");
    #(from_ns);
    $dumpfile(file);
    $dumpvars(0, bench.dut);
    #(to_ns - from_ns);
    $display("DUMP WINDOW %0.1f %0.1f", from_ns, to_ns);
    $finish;
  end

endmodule
