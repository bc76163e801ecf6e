// Switching activity of the design under test, as SAIF for the power and IR analysis
module wbm_activity;
  string file;

  initial
    if ($value$plusargs("activity=%s", file)) begin
      $dumpfile(file);
      $dumpvars(0, wbm_tb.dut);
    end
endmodule

bind wbm_tb wbm_activity activity ();
