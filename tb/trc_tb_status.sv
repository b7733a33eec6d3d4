package trc_tb_status;
  int errors = 0;
  string step = "start";
  logic scan_en = 1'b0;

  // SRAM write ports in shift
  int shift_edges = 0;
  int held_writes = 0;

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL %0.1f ns [%s] %s", $realtime, step, message);
    if (errors >= 30) begin
      $display("BENCH FAIL stopped after %0d errors", errors);
      $finish;
    end
  endfunction

  // SRAM WRITE HOLD
  // The SRAM models report every write port edge that comes while the bench holds scan_en high. A held write
  // is an edge on which the port is selected and neither writing nor reading, which only the hold gives.
  function automatic void shift_edge(string where, logic select, logic write, logic read);
    shift_edges++;
    if (select !== 1'b0 && write !== 1'b0) fail($sformatf("%s: SRAM write at a clock edge with scan_en high", where));
    else if (select === 1'b1 && read === 1'b0) held_writes++;
  endfunction
endpackage
