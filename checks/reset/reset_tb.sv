`timescale 1ns/1ps

// The final netlist has no core_rst_n net: with test_mode low the core reset is the synchronizer's output.
`ifdef FINAL_NETLIST
  `define CORE_RESET (dut.\u_core_reset_sync.second_stage )
`else
  `define CORE_RESET dut.core_rst_n
`endif

module reset_tb;

  // Minimum reset length of the specification
  localparam real RESET_LENGTH = 100.0;
  localparam int CORE_CYCLES = 600;
  localparam int PORTS = 14;

  logic        core_clk;
  logic        probe_clk;
  logic        rd_clk;
  logic        rst_n;
  logic        rd_rdy;
  wire         rd_valid;
  wire  [15:0] rd_data;

  // Idle inputs, functional mode
  trc_chip dut (
    .probe_clk   (probe_clk),
    .probe_valid (1'b0),
    .probe_cfg   (1'b0),
    .probe_data  (32'd0),
    .core_clk    (core_clk),
    .rst_n       (rst_n),
    .test_mode   (1'b0),
    .scan_en     (1'b0),
    .rd_clk      (rd_clk),
    .rd_rdy      (rd_rdy),
    .rd_valid    (rd_valid),
    .rd_data     (rd_data)
  );

  // CLOCKS
  // The three clocks start at unrelated phases and run through the whole reset.
  initial begin
    core_clk = 1'b0;
    forever #4.3475 core_clk = ~core_clk;
  end

  initial begin
    probe_clk = 1'b0;
    #1.9;
    forever #5.0 probe_clk = ~probe_clk;
  end

  initial begin
    rd_clk = 1'b0;
    #3.3;
    forever #10.0 rd_clk = ~rd_clk;
  end

  // RESULTS
  string port_name [PORTS];
  int    samples [PORTS];
  int    unknowns [PORTS];
  bit    checking;

  initial begin
    port_name[0] = "u_dict_way0 port A";
    port_name[1] = "u_dict_way0 port B";
    port_name[2] = "u_dict_way1 port A";
    port_name[3] = "u_dict_way1 port B";
    port_name[4] = "u_dict_way2 port A";
    port_name[5] = "u_dict_way2 port B";
    port_name[6] = "u_dict_way3 port A";
    port_name[7] = "u_dict_way3 port B";
    port_name[8] = "trace bank 0";
    port_name[9] = "trace bank 1";
    port_name[10] = "trace bank 2";
    port_name[11] = "trace bank 3";
    port_name[12] = "u_sig_ram";
    port_name[13] = "readout port";
    for (int p = 0; p < PORTS; p++) begin
      samples[p] = 0;
      unknowns[p] = 0;
    end
  end

  // A sample fails on an unknown control, or on an unknown qualified pin (address or data) while the enable
  // is not low.
  task automatic check_port(input int p, input logic [3:0] controls, input logic enable,
                            input logic [15:0] qualified);
    samples[p]++;
    if (^controls === 1'bx || (enable !== 1'b0 && ^qualified === 1'bx)) begin
      if (unknowns[p] < 3) begin
        $display("%t  %s unknown: controls %b, qualified pins %b", $realtime, port_name[p], controls, qualified);
      end
      unknowns[p]++;
    end
  endtask

  // SRAM PINS
  // The controls of a macro port are its clock, memory enable, write enable and read enable, and its address
  // is qualified by the memory enable.
  `define CHECK_PORT(index, macro, port) \
    check_port(index, {macro .port``_CLK, macro .port``_MEN, macro .port``_WEN, macro .port``_REN}, \
               macro .port``_MEN, {7'd0, macro .port``_ADDR})

  always @(negedge core_clk) begin
    if (checking) begin
      `CHECK_PORT(0, dut.\u_core.u_dict.u_dict_way0.u_macro , A);
      `CHECK_PORT(1, dut.\u_core.u_dict.u_dict_way0.u_macro , B);
      `CHECK_PORT(2, dut.\u_core.u_dict.u_dict_way1.u_macro , A);
      `CHECK_PORT(3, dut.\u_core.u_dict.u_dict_way1.u_macro , B);
      `CHECK_PORT(4, dut.\u_core.u_dict.u_dict_way2.u_macro , A);
      `CHECK_PORT(5, dut.\u_core.u_dict.u_dict_way2.u_macro , B);
      `CHECK_PORT(6, dut.\u_core.u_dict.u_dict_way3.u_macro , A);
      `CHECK_PORT(7, dut.\u_core.u_dict.u_dict_way3.u_macro , B);
      `CHECK_PORT(8, dut.\u_core.u_packer.g_bank[0].u_ram.u_macro , A);
      `CHECK_PORT(9, dut.\u_core.u_packer.g_bank[1].u_ram.u_macro , A);
      `CHECK_PORT(10, dut.\u_core.u_packer.g_bank[2].u_ram.u_macro , A);
      `CHECK_PORT(11, dut.\u_core.u_packer.g_bank[3].u_ram.u_macro , A);
      `CHECK_PORT(12, dut.\u_core.u_sigbank.u_sig_ram.u_macro , A);
    end
  end

  // READOUT PORT
  always @(negedge rd_clk) begin
    if (checking) begin
      check_port(13, {rd_clk, rd_valid, 2'b00}, rd_valid, rd_data);
    end
  end

  // RUN
  initial begin
    int failures;
    $timeformat(-9, 3, " ns", 12);
    checking = 1'b0;
    rd_rdy = 1'b0;

    // Power comes up with rst_n unknown, and the pad then holds it low for the minimum length.
    rst_n = 1'bx;
    #1;
    rst_n = 1'b0;
    #(RESET_LENGTH);
    rst_n = 1'b1;
    checking = 1'b1;

    // The host is not ready for the first half and ready for the second.
    repeat (CORE_CYCLES / 2) @(posedge core_clk);
    @(negedge rd_clk);
    rd_rdy = 1'b1;
    repeat (CORE_CYCLES / 2) @(posedge core_clk);
    checking = 1'b0;

    failures = 0;
    for (int p = 0; p < PORTS; p++) begin
      $display("%-20s  samples %4d  unknown %4d  %s", port_name[p], samples[p], unknowns[p],
               (samples[p] > 0 && unknowns[p] == 0) ? "PASS" : "FAIL");
      if (samples[p] == 0 || unknowns[p] != 0) begin
        failures++;
      end
    end

    // A chip still held in reset would pass the checks above trivially.
    if (`CORE_RESET !== 1'b1 || dut.probe_rst_n !== 1'b1 || dut.rd_rst_n !== 1'b1) begin
      $display("reset not released: core %b probe %b readout %b", `CORE_RESET, dut.probe_rst_n, dut.rd_rst_n);
      failures++;
    end

    if (failures == 0) begin
      $display("RESET X PASS");
      $finish;
    end
    $display("RESET X FAIL");
    $fatal(1, "%0d reset checks failed", failures);
  end

endmodule
