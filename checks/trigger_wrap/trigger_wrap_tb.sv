`timescale 1ns/1ps

module trigger_wrap_tb;

  localparam int N_TRIG = 4;

  logic                    core_clk = 1'b0;
  logic                    core_rst_n = 1'b0;
  logic                    f_vector_valid = 1'b0;
  logic [31:0]             f_vector = 32'd0;
  logic                    t_valid = 1'b0;
  logic [31:0]             t_vector = 32'd0;
  logic [31:0]             pre_count = 32'd0;
  logic [31:0]             post_count = 32'd0;
  logic [N_TRIG-1:0]       trigger_enable = '0;
  logic [N_TRIG-1:0][31:0] mask = '0;
  logic [N_TRIG-1:0][31:0] value = '0;
  logic [N_TRIG-1:0][15:0] target = '0;
  logic                    arm_command = 1'b0;
  logic                    stop_command = 1'b0;
  logic                    drain_done = 1'b0;

  wire                     capture_enable;
  wire [2:0]               state;
  wire                     triggered;
  wire [31:0]              vector_count;
  wire [31:0]              trigger_index;
  wire [N_TRIG-1:0][15:0]  occurrences;

  trc_trigger #(.N_TRIG(N_TRIG)) dut (
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_n),
    .scan_en           (1'b0),
    .f_vector_valid    (f_vector_valid),
    .t_valid           (t_valid),
    .t_vector          (t_vector),
    .pre_count         (pre_count),
    .post_count        (post_count),
    .trigger_enable    (trigger_enable),
    .mask              (mask),
    .value             (value),
    .target            (target),
    .arm_command       (arm_command),
    .stop_command      (stop_command),
    .early_stop        (1'b0),
    .dict_busy         (1'b0),
    .packer_busy       (1'b0),
    .sig_busy          (1'b0),
    .drain_done        (drain_done),
    .capture_enable    (capture_enable),
    .t_trigger         (),
    .arm_clear         (),
    .flush_start       (),
    .drain_start       (),
    .drop_event        (),
    .arm_ignored_event (),
    .state             (state),
    .triggered         (triggered),
    .early_stopped     (),
    .arm_pending       (),
    .vector_count      (vector_count),
    .trigger_index     (trigger_index),
    .occurrences       (occurrences)
  );

  initial forever #5.0 core_clk = ~core_clk;

  // F TO T
  // The capture register loads the FIFO output register's vector while capture_enable is high.
  always @(posedge core_clk) begin
    t_valid <= f_vector_valid & capture_enable;
    t_vector <= f_vector;
  end

  // RESULTS
  int failures = 0;

  task automatic expect_value(input string what, input logic [31:0] seen, input logic [31:0] expected);
    $display("%-40s 0x%08h  expected 0x%08h  %s", what, seen, expected, (seen === expected) ? "PASS" : "FAIL");
    if (seen !== expected) failures++;
  endtask

  // STIMULUS
  task automatic arm(input logic [31:0] pre, input logic [15:0] occurrences_to_fire);
    @(negedge core_clk);
    pre_count = pre;
    post_count = 32'd1000;
    mask[0] = 32'hFFFF_FFFF;
    value[0] = 32'h0000_0001;
    target[0] = occurrences_to_fire;
    trigger_enable = 4'b0001;
    arm_command = 1'b1;
    @(negedge core_clk);
    arm_command = 1'b0;
  endtask

  // Vectors in consecutive cycles; those at the given positions (1 is the first) match comparator 0.
  task automatic send(input int count, input int match_a, input int match_b, input int match_c);
    for (int n = 1; n <= count; n++) begin
      f_vector_valid = 1'b1;
      f_vector = (n == match_a || n == match_b || n == match_c) ? 32'h0000_0001 : 32'h0000_0100 + n;
      @(negedge core_clk);
    end
    f_vector_valid = 1'b0;
    repeat (4) @(negedge core_clk);
  endtask

  // Stop, let the flush reach the drain and end the drain, which leaves the unit idle.
  task automatic stop_and_drain();
    stop_command = 1'b1;
    @(negedge core_clk);
    stop_command = 1'b0;
    repeat (8) @(negedge core_clk);
    drain_done = 1'b1;
    @(negedge core_clk);
    drain_done = 1'b0;
    @(negedge core_clk);
  endtask

  initial begin
    repeat (3) @(negedge core_clk);
    core_rst_n = 1'b1;
    repeat (3) @(negedge core_clk);

    // A capture is taken to 2^32 - 16 vectors by a deposit on the unit's counter right after the arm,
    // since 2^32 vectors cannot be simulated. Vector 31 then has index 2^32 + 14.
    arm(32'd0, 16'd1);
    dut.vector_count = 32'hFFFF_FFF0;
    send(40, 31, 0, 0);
    expect_value("wrap: STATUS.state", 32'(state), 32'd2);
    expect_value("wrap: STATUS.triggered", 32'(triggered), 32'd1);
    expect_value("wrap: VECTOR_COUNT", vector_count, 32'h0000_0018);
    expect_value("wrap: TRIGGER_INDEX", trigger_index, 32'h0000_000E);
    expect_value("wrap: OCCURRENCES_0", 32'(occurrences[0]), 32'd1);

    // PRE_COUNT 2^32 - 8: vector 3 comes before it and must not count, vector 12 counts once, and vector 31,
    // past the wrap, counts again and fires.
    stop_and_drain();
    expect_value("large PRE_COUNT: state before the arm", 32'(state), 32'd0);
    arm(32'hFFFF_FFF8, 16'd2);
    dut.vector_count = 32'hFFFF_FFF0;
    send(40, 3, 12, 31);
    expect_value("large PRE_COUNT: STATUS.state", 32'(state), 32'd2);
    expect_value("large PRE_COUNT: STATUS.triggered", 32'(triggered), 32'd1);
    expect_value("large PRE_COUNT: VECTOR_COUNT", vector_count, 32'h0000_0018);
    expect_value("large PRE_COUNT: TRIGGER_INDEX", trigger_index, 32'h0000_000E);
    expect_value("large PRE_COUNT: OCCURRENCES_0", 32'(occurrences[0]), 32'd2);

    // The next arm starts a capture that has not wrapped, so PRE_COUNT holds again.
    stop_and_drain();
    arm(32'd100, 16'd1);
    send(150, 50, 121, 0);
    expect_value("after a wrapped capture: VECTOR_COUNT", vector_count, 32'd150);
    expect_value("after a wrapped capture: TRIGGER_INDEX", trigger_index, 32'd120);
    expect_value("after a wrapped capture: OCCURRENCES_0", 32'(occurrences[0]), 32'd1);

    if (failures == 0) begin
      $display("TRIGGER WRAP PASS");
      $finish;
    end
    $display("TRIGGER WRAP FAIL");
    $fatal(1, "%0d trigger wrap checks failed", failures);
  end

endmodule
