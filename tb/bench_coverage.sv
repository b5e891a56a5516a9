// Coverage report

module bench_coverage;

  timeunit 1ns;
  timeprecision 1ps;

  import bench_pkg::*;

  string expected [$];

  function automatic void expect_bin(string bin);
    expected.push_back(bin);
  endfunction

  // Print bins, fail on missed ones
  function automatic void report();
    int missing;
    missing = 0;
    $display("COVERAGE %0d bins hit", coverage.size());
    foreach (coverage[bin])
      $display("COVERAGE %s %0d", bin, coverage[bin]);
    foreach (expected[k])
      if (!coverage.exists(expected[k])) begin
        $display("COVERAGE %s not hit", expected[k]);
        missing++;
      end
    if (missing != 0)
      fail($sformatf("%0d coverage bins of this run not hit", missing));
  endfunction

endmodule
