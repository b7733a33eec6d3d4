`timescale 1ns / 1ps

module sram_models_tb;
  integer seed = 1;
  integer cycles = 20000;

  // CLOCKS
  // Port B runs at 14 ns from 3 ns, so its edges never meet port A's and the order of two same-time writes
  // to one word cannot differ between models.
  logic a_clock = 1'b0;
  logic b_clock = 1'b0;
  bit running = 1'b1;

  initial while (running) #5 a_clock = ~a_clock;
  initial begin
    #3;
    while (running) #7 b_clock = ~b_clock;
  end

  // SINGLE PORT
  logic        s_men, s_wen, s_ren;
  logic [8:0]  s_addr;
  logic [63:0] s_din, s_bm, s_dout;
  logic        s_bist_en, s_bist_men, s_bist_wen, s_bist_ren;
  logic [8:0]  s_bist_addr;
  logic [63:0] s_bist_din, s_bist_bm;

  RM_IHPSG13_1P_512x64_c2_bm_bist u_single (
    .A_CLK(a_clock), .A_MEN(s_men), .A_WEN(s_wen), .A_REN(s_ren), .A_ADDR(s_addr), .A_DIN(s_din),
    .A_DLY(1'b1), .A_DOUT(s_dout), .A_BM(s_bm),
    .A_BIST_CLK(a_clock), .A_BIST_EN(s_bist_en), .A_BIST_MEN(s_bist_men), .A_BIST_WEN(s_bist_wen),
    .A_BIST_REN(s_bist_ren), .A_BIST_ADDR(s_bist_addr), .A_BIST_DIN(s_bist_din), .A_BIST_BM(s_bist_bm)
  );

  // TWO PORT
  logic        a_men, a_wen, a_ren, b_men, b_wen, b_ren;
  logic [8:0]  a_addr, b_addr;
  logic [31:0] a_din, a_bm, a_dout, b_din, b_bm, b_dout;
  logic        a_bist_en, a_bist_men, a_bist_wen, a_bist_ren;
  logic        b_bist_en, b_bist_men, b_bist_wen, b_bist_ren;
  logic [8:0]  a_bist_addr, b_bist_addr;
  logic [31:0] a_bist_din, a_bist_bm, b_bist_din, b_bist_bm;

  RM_IHPSG13_2P_512x32_c2_bm_bist u_dual (
    .A_CLK(a_clock), .A_MEN(a_men), .A_WEN(a_wen), .A_REN(a_ren), .A_ADDR(a_addr), .A_DIN(a_din),
    .A_DLY(1'b1), .A_DOUT(a_dout), .A_BM(a_bm),
    .A_BIST_CLK(a_clock), .A_BIST_EN(a_bist_en), .A_BIST_MEN(a_bist_men), .A_BIST_WEN(a_bist_wen),
    .A_BIST_REN(a_bist_ren), .A_BIST_ADDR(a_bist_addr), .A_BIST_DIN(a_bist_din), .A_BIST_BM(a_bist_bm),
    .B_CLK(b_clock), .B_MEN(b_men), .B_WEN(b_wen), .B_REN(b_ren), .B_ADDR(b_addr), .B_DIN(b_din),
    .B_DLY(1'b1), .B_DOUT(b_dout), .B_BM(b_bm),
    .B_BIST_CLK(b_clock), .B_BIST_EN(b_bist_en), .B_BIST_MEN(b_bist_men), .B_BIST_WEN(b_bist_wen),
    .B_BIST_REN(b_bist_ren), .B_BIST_ADDR(b_bist_addr), .B_BIST_DIN(b_bist_din), .B_BIST_BM(b_bist_bm)
  );

  // STIMULUS
  // Addresses stay within 16 words most of the time, so that reads find written words. Masks are all ones,
  // all zeros or random.
  function automatic logic [8:0] address();
    address = ($random(seed) & 7) == 0 ? 9'($random(seed)) : 9'($random(seed) & 15);
  endfunction

  function automatic logic [63:0] mask();
    case ($random(seed) & 3)
      0: mask = '1;
      1: mask = '0;
      default: mask = {$random(seed), $random(seed)};
    endcase
  endfunction

  task automatic drive_single();
    s_men = ($random(seed) & 7) != 0;
    s_wen = $random(seed);
    s_ren = $random(seed);
    s_addr = address();
    s_din = {$random(seed), $random(seed)};
    s_bm = mask();
    s_bist_en = ($random(seed) & 15) == 0;
    s_bist_men = $random(seed);
    s_bist_wen = $random(seed);
    s_bist_ren = $random(seed);
    s_bist_addr = address();
    s_bist_din = {$random(seed), $random(seed)};
    s_bist_bm = mask();
  endtask

  task automatic drive_a();
    a_men = ($random(seed) & 7) != 0;
    a_wen = $random(seed);
    a_ren = $random(seed);
    a_addr = address();
    a_din = $random(seed);
    a_bm = 32'(mask());
    a_bist_en = ($random(seed) & 15) == 0;
    a_bist_men = $random(seed);
    a_bist_wen = $random(seed);
    a_bist_ren = $random(seed);
    a_bist_addr = address();
    a_bist_din = $random(seed);
    a_bist_bm = 32'(mask());
  endtask

  task automatic drive_b();
    b_men = ($random(seed) & 7) != 0;
    b_wen = $random(seed);
    b_ren = $random(seed);
    b_addr = address();
    b_din = $random(seed);
    b_bm = 32'(mask());
    b_bist_en = ($random(seed) & 15) == 0;
    b_bist_men = $random(seed);
    b_bist_wen = $random(seed);
    b_bist_ren = $random(seed);
    b_bist_addr = address();
    b_bist_din = $random(seed);
    b_bist_bm = 32'(mask());
  endtask

  // TRACE
  // Inputs change 1 ns after their port's edge and outputs are printed 2 ns after it.
  always @(posedge a_clock) begin
    #1;
    drive_single();
    drive_a();
    #1;
    $display("A %0t %h %h", $time, s_dout, a_dout);
  end

  always @(posedge b_clock) begin
    #1;
    drive_b();
    #1;
    $display("B %0t %h", $time, b_dout);
  end

  initial begin
    if ($value$plusargs("seed=%d", seed)) ;
    drive_single();
    drive_a();
    drive_b();
    repeat (cycles) @(posedge a_clock);
    #4;
    running = 1'b0;
    $display("SRAM MODEL TRACE END");
    $finish;
  end
endmodule
