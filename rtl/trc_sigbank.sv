// Eight MISRs over windows of captured vectors, stored in the signature SRAM.
module trc_sigbank (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        scan_en,

  input  logic        t_valid,
  input  logic [31:0] t_vector,
  input  logic [3:0]  window_log2,
  input  logic        arm_clear,
  input  logic        flush_start,

  input  logic        drain_sig_read,
  input  logic [8:0]  drain_sig_address,
  output logic [63:0] drain_sig_data,

  output logic [31:0] windows_written,
  output logic [12:0] last_window_count,
  output logic [3:0]  capture_window_log2,
  output logic        sig_busy
);

  // RESET CLOCKING
  // Gated registers with a reset value also take the clock while reset is low. A reset that is
  // already low when simulation starts has no falling edge, and these registers would otherwise
  // keep their start value.
  logic in_reset;

  assign in_reset = ~core_rst_n;

  localparam logic [7:0][31:0] POLYNOMIAL = {
    32'h34B9B5DF, 32'hA38FD547, 32'hA09F76B5, 32'h000000C5,
    32'h00400007, 32'h000000AF, 32'h5A0849E7, 32'h04C11DB7
  };

  // WINDOW CONTROL
  logic [3:0]  window_active_log2;
  logic [11:0] window_fill;
  logic [11:0] window_last_fill;
  logic        window_first;
  logic        window_last;
  logic        flush_write;
  logic        window_clk;
  logic [6:0]  write_window;

  assign window_last_fill = 12'((13'd1 << window_active_log2) - 13'd1);
  assign window_first = window_fill == 12'd0;
  assign window_last = window_fill == window_last_fill;
  assign flush_write = flush_start & ~window_first;

  trc_clock_gate u_window_gate (
    .clk         (core_clk),
    .enable      (t_valid | arm_clear | flush_start | in_reset),
    .test_enable (scan_en),
    .gated_clk   (window_clk)
  );

  always_ff @(posedge window_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      window_active_log2 <= 4'd6;
      window_fill <= '0;
      windows_written <= '0;
      last_window_count <= '0;
      write_window <= '0;
    end else if (arm_clear) begin
      window_active_log2 <= window_log2;
      window_fill <= '0;
      windows_written <= '0;
      last_window_count <= '0;
    end else if (flush_write) begin
      // An open window with at least one vector is written at the flush
      window_fill <= '0;
      write_window <= windows_written[6:0];
      if (windows_written != '1) begin
        windows_written <= windows_written + 32'd1;
      end
      last_window_count <= {1'b0, window_fill};
    end else if (t_valid && window_last) begin
      window_fill <= '0;
      write_window <= windows_written[6:0];
      if (windows_written != '1) begin
        windows_written <= windows_written + 32'd1;
      end
      last_window_count <= 13'd1 << window_active_log2;
    end else if (t_valid) begin
      window_fill <= window_fill + 12'd1;
    end
  end

  assign capture_window_log2 = window_active_log2;

  // VECTOR DELAY LINE
  // MISR pair j takes the vectors j cycles late, so the pairs finish a window on four consecutive
  // cycles and each pair is written from its own registers before its next window overwrites them.
  logic [3:0]       stage_valid;
  logic [3:0]       stage_first;
  logic [3:0][31:0] stage_vector;

  assign stage_valid[0] = t_valid;
  assign stage_first[0] = window_first;
  assign stage_vector[0] = t_vector;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      stage_valid[3:1] <= '0;
    end else if (arm_clear) begin
      stage_valid[3:1] <= '0;
    end else begin
      stage_valid[3:1] <= stage_valid[2:0];
    end
  end

  for (genvar j = 1; j < 4; j++) begin : g_stage
    logic        stage_clk;
    logic        first_register;
    logic [31:0] vector_register;

    trc_clock_gate u_stage_gate (
      .clk         (core_clk),
      .enable      (stage_valid[j-1]),
      .test_enable (scan_en),
      .gated_clk   (stage_clk)
    );

    always_ff @(posedge stage_clk) begin
      first_register <= stage_first[j-1];
      vector_register <= stage_vector[j-1];
    end

    assign stage_first[j] = first_register;
    assign stage_vector[j] = vector_register;
  end

  // MISRS
  logic [3:0][63:0] pair_signature;

  for (genvar j = 0; j < 4; j++) begin : g_pair
    logic        pair_clk;
    logic [31:0] misr_even;
    logic [31:0] misr_odd;
    logic [31:0] feedback_even;
    logic [31:0] feedback_odd;
    logic [31:0] shifted_even;
    logic [31:0] shifted_odd;

    trc_clock_gate u_pair_gate (
      .clk         (core_clk),
      .enable      (stage_valid[j]),
      .test_enable (scan_en),
      .gated_clk   (pair_clk)
    );

    // Each window starts from zero, so its first vector loads the register directly
    assign feedback_even = misr_even[31] ? POLYNOMIAL[2*j] : 32'd0;
    assign feedback_odd = misr_odd[31] ? POLYNOMIAL[2*j+1] : 32'd0;
    assign shifted_even = stage_first[j] ? 32'd0 : ({misr_even[30:0], 1'b0} ^ feedback_even);
    assign shifted_odd = stage_first[j] ? 32'd0 : ({misr_odd[30:0], 1'b0} ^ feedback_odd);

    always_ff @(posedge pair_clk) begin
      misr_even <= shifted_even ^ stage_vector[j];
      misr_odd <= shifted_odd ^ stage_vector[j];
    end

    assign pair_signature[j] = {misr_even, misr_odd};
  end

  // WRITE SEQUENCE
  logic       write_active;
  logic [1:0] write_step;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      write_active <= 1'b0;
      write_step <= '0;
    end else if ((t_valid && window_last) || flush_write) begin
      write_active <= 1'b1;
      write_step <= '0;
    end else if (write_active) begin
      write_step <= write_step + 2'd1;
      if (write_step == 2'd3) begin
        write_active <= 1'b0;
      end
    end
  end

  assign sig_busy = write_active | (|stage_valid[3:1]);

  assert property (@(posedge core_clk) disable iff (!core_rst_n) !(t_valid && window_last && write_active));

  // SIGNATURE SRAM
  logic       ram_enable;
  logic [8:0] ram_address;

  assign ram_enable = write_active | drain_sig_read;
  assign ram_address = write_active ? {write_window, write_step} : drain_sig_address;

  trc_sram_1p_512x64 u_sig_ram (
    .clk          (core_clk),
    .enable       (ram_enable),
    .write_enable (write_active),
    .address      (ram_address),
    .write_data   (pair_signature[write_step]),
    .read_data    (drain_sig_data),
    .scan_en      (scan_en)
  );

endmodule
