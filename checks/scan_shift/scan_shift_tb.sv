`timescale 1ns/10ps

module scan_shift_tb;

  localparam int CHAINS = 12;
  localparam int PATTERNS = 2;

  wire [CHAINS-1:0] head_bit;
  wire [CHAINS-1:0] tail_bit;

  `include "chains.svh"
  `include "macros.svh"

  // Each pattern is longer than the longest chain, so every chain is flushed and then compared over at
  // least WINDOW vectors.
  localparam int WINDOW = 100;
  localparam int SHIFT = LONGEST + WINDOW;
  localparam int VECTORS = PATTERNS * SHIFT;

  logic        clock;
  logic        rst_n;
  logic [31:0] probe_data;
  wire         rd_valid;
  wire  [15:0] rd_data;

  // All three clock pads run from one tester clock, in phase.
  trc_chip dut (
    .probe_clk   (clock),
    .probe_valid (1'b0),
    .probe_cfg   (1'b0),
    .probe_data  (probe_data),
    .core_clk    (clock),
    .rst_n       (rst_n),
    .test_mode   (1'b1),
    .scan_en     (1'b1),
    .rd_clk      (clock),
    .rd_rdy      (1'b0),
    .rd_valid    (rd_valid),
    .rd_data     (rd_data)
  );

  // RECORDS
  // Vector n drives scan_in[n] and strobes scan_out[n], so a chain of length L gives scan_out[n] = scan_in[n-L].
  logic [CHAINS-1:0] scan_in [VECTORS];
  logic [CHAINS-1:0] scan_out [VECTORS];
  logic [CHAINS-1:0] head_seen [VECTORS];
  logic [CHAINS-1:0] tail_seen [VECTORS];
  logic [MACROS-1:0] write_seen [VECTORS];
  logic [31:0]       stream [CHAINS];

  function automatic logic [31:0] xorshift(input logic [31:0] x);
    logic [31:0] y;
    y = x ^ (x << 13);
    y = y ^ (y >> 17);
    y = y ^ (y << 5);
    return y;
  endfunction

  // SHIFT
  // The tester drives inputs 5 ns after the rising edge and strobes outputs at 30 ns, in 40 ns cycles.
  task automatic shift_pattern(input int pattern);
    int n;
    for (int k = 0; k < CHAINS; k++) begin
      stream[k] = 32'h9E3779B9 * (pattern * CHAINS + k + 1);
    end
    for (int i = 0; i < SHIFT; i++) begin
      n = pattern * SHIFT + i;
      write_seen[n] = macro_write;
      clock = 1'b1;
      #5;
      for (int k = 0; k < CHAINS; k++) begin
        stream[k] = xorshift(stream[k]);
        scan_in[n][k] = stream[k][16];
      end
      probe_data[CHAINS-1:0] = scan_in[n];
      #15;
      clock = 1'b0;
      #10;
      scan_out[n] = rd_data[CHAINS-1:0];
      head_seen[n] = head_bit;
      tail_seen[n] = tail_bit;
      #10;
    end
  endtask

  // COMPARE
  // Smallest delay at which the output repeats the input over the whole pattern, or -1.
  function automatic int seen_length(input int k, input int pattern);
    int first;
    int last;
    bit match;
    first = pattern * SHIFT;
    last = first + SHIFT - 1;
    for (int delay = 0; delay <= SHIFT - WINDOW; delay++) begin
      match = 1'b1;
      for (int n = (first > delay ? first : delay); n <= last && match; n++) begin
        if (scan_out[n][k] !== scan_in[n-delay][k]) begin
          match = 1'b0;
        end
      end
      if (match) begin
        return delay;
      end
    end
    return -1;
  endfunction

  // Unknown outputs once the chain has been flushed
  function automatic int unknown_count(input int k);
    int count;
    count = 0;
    for (int n = chain_length(k); n < VECTORS; n++) begin
      if (scan_out[n][k] !== 1'b0 && scan_out[n][k] !== 1'b1) begin
        count++;
      end
    end
    return count;
  endfunction

  // The named head holds the bit of the previous vector, the named tail the bit L vectors back.
  function automatic bit ends_hold(input int k);
    for (int n = chain_length(k); n < VECTORS; n++) begin
      if (head_seen[n][k] !== scan_in[n-1][k] || tail_seen[n][k] !== scan_in[n-chain_length(k)][k]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // WRITE HOLD
  // Every SRAM's write enable stays low at each shift edge, so that shifting keeps the trace and the
  // dictionary contents. An unknown enable counts as a write.
  function automatic int write_count(input int m);
    int count;
    count = 0;
    for (int n = 0; n < VECTORS; n++) begin
      if (write_seen[n][m] !== 1'b0) begin
        count++;
      end
    end
    return count;
  endfunction

  // RUN
  initial begin
    int failures;
    int seen [PATTERNS];
    int unknown;
    int writes;
    bit ends;
    bit pass;
    failures = 0;
    clock = 1'b0;
    probe_data = '0;

    // Test mode hands rst_n straight to every flop.
    rst_n = 1'b0;
    repeat (4) begin
      #20 clock = 1'b1;
      #20 clock = 1'b0;
    end
    rst_n = 1'b1;
    #20;

    for (int pattern = 0; pattern < PATTERNS; pattern++) begin
      shift_pattern(pattern);
    end

    for (int k = 0; k < CHAINS; k++) begin
      pass = 1'b1;
      for (int pattern = 0; pattern < PATTERNS; pattern++) begin
        seen[pattern] = seen_length(k, pattern);
        if (seen[pattern] != chain_length(k)) begin
          pass = 1'b0;
        end
      end
      unknown = unknown_count(k);
      ends = ends_hold(k);
      if (unknown != 0 || !ends) begin
        pass = 1'b0;
      end
      if (!pass) begin
        failures++;
      end
      $display("chain %2d  expected %5d  seen %5d %5d  unknown %4d  ends %s  %s", k, chain_length(k),
               seen[0], seen[1], unknown, ends ? "named" : "wrong", pass ? "PASS" : "FAIL");
    end

    for (int m = 0; m < MACROS; m++) begin
      writes = write_count(m);
      if (writes != 0) begin
        failures++;
      end
      $display("macro %0s  write edges in shift %0d  %s", macro_name(m), writes, writes == 0 ? "PASS" : "FAIL");
    end

    if (failures == 0) begin
      $display("SCAN SHIFT PASS");
      $finish;
    end
    $display("SCAN SHIFT FAIL");
    $fatal(1, "%0d of %0d chains and macros failed", failures, CHAINS + MACROS);
  end

endmodule
