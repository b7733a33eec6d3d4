// Probe port receiver from the pad registers to the F register and the register accesses.
module trc_probe_rx (
  input  logic        probe_clk,
  input  logic        probe_rst_n,
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        scan_en,

  input  logic [31:0] probe_data,
  input  logic        probe_valid,
  input  logic        probe_cfg,

  output logic        f_vector_valid,
  output logic [31:0] f_vector,

  output logic        reg_write,
  output logic [7:0]  reg_address,
  output logic [31:0] reg_write_data,
  output logic        read_request,
  output logic [7:0]  read_address,
  output logic [3:0]  read_count,
  input  logic        read_busy,
  output logic        overflow_event,
  output logic        packet_error_event,
  output logic [7:0]  packet_error_amount
);

  // INPUT REGISTERS, PROBE_CLK
  logic [31:0] input_data;
  logic        input_valid;
  logic        input_cfg;
  logic        input_live;

  always_ff @(posedge probe_clk) begin
    input_data <= probe_data;
  end

  always_ff @(posedge probe_clk or negedge probe_rst_n) begin
    if (!probe_rst_n) begin
      input_valid <= 1'b0;
      input_cfg <= 1'b0;
      input_live <= 1'b0;
    end else begin
      input_valid <= probe_valid;
      input_cfg <= probe_cfg;
      input_live <= 1'b1;
    end
  end

  // POST-RESET RULE
  // Configuration beats are ignored until one sampled cycle without one, so the tail of a packet that
  // was in flight at reset is never taken for a header.
  logic input_config;
  logic config_gap_seen;
  logic input_accepted;
  logic input_accepted_config;

  assign input_config = input_valid & input_cfg;
  assign input_accepted_config = input_config & config_gap_seen;
  assign input_accepted = (input_valid & ~input_cfg) | input_accepted_config;

  always_ff @(posedge probe_clk or negedge probe_rst_n) begin
    if (!probe_rst_n) begin
      config_gap_seen <= 1'b0;
    end else if (input_live && !input_config) begin
      config_gap_seen <= 1'b1;
    end
  end

  // BEAT REGISTERS AND PACKET MARKS
  // The end mark of a beat is known one cycle later, when the next cycle shows no configuration beat.
  logic [31:0] beat_data;
  logic        beat_valid;
  logic        beat_cfg;
  logic        beat_start;
  logic        beat_end;
  logic        beat_clk;

  trc_clock_gate u_beat_gate (
    .clk         (probe_clk),
    .enable      (input_accepted),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_data <= input_data;
  end

  always_ff @(posedge probe_clk or negedge probe_rst_n) begin
    if (!probe_rst_n) begin
      beat_valid <= 1'b0;
      beat_cfg <= 1'b0;
      beat_start <= 1'b0;
    end else begin
      beat_valid <= input_accepted;
      beat_cfg <= input_accepted_config;
      beat_start <= input_accepted_config & ~(beat_valid & beat_cfg);
    end
  end

  assign beat_end = beat_cfg & ~input_accepted_config;

  // CORE READY
  // Beats are written only once the core domain is out of reset, so nothing queues behind a core whose
  // clock is stopped. With every clock running the core leaves reset within two core_clk periods of
  // rst_n rising, and the flag reaches the write two probe_clk edges later, in time for a beat sampled
  // on the fourth edge. A packet whose header was dropped stays dropped to its end.
  logic core_ready;
  logic packet_admitted;
  logic beat_write;

  trc_sync u_core_ready_sync (
    .clk   (probe_clk),
    .rst_n (probe_rst_n),
    .d     (core_rst_n),
    .q     (core_ready)
  );

  always_ff @(posedge probe_clk or negedge probe_rst_n) begin
    if (!probe_rst_n) begin
      packet_admitted <= 1'b0;
    end else if (beat_valid && beat_start) begin
      packet_admitted <= core_ready;
    end
  end

  assign beat_write = beat_valid & core_ready & (~beat_cfg | beat_start | packet_admitted);

  // LOST MARKS
  logic fifo_full;
  logic lost_pending;

  always_ff @(posedge probe_clk or negedge probe_rst_n) begin
    if (!probe_rst_n) begin
      lost_pending <= 1'b0;
    end else if (beat_write) begin
      lost_pending <= fifo_full;
    end
  end

  // FIFO
  logic [35:0] fifo_write_data;
  logic [35:0] fifo_read_data;
  logic        fifo_empty;

  assign fifo_write_data = {lost_pending, beat_cfg, beat_start, beat_end, beat_data};

  trc_probe_fifo #(.WIDTH(36)) u_probe_fifo (
    .write_clk    (probe_clk),
    .write_rst_n  (probe_rst_n),
    .write_enable (beat_write),
    .write_data   (fifo_write_data),
    .full         (fifo_full),
    .read_clk     (core_clk),
    .read_rst_n   (core_rst_n),
    .read_enable  (1'b1),
    .read_data    (fifo_read_data),
    .empty        (fifo_empty),
    .scan_en      (scan_en)
  );

  // F REGISTER, CORE_CLK
  logic [31:0] f_data;
  logic        f_valid;
  logic        f_lost;
  logic        f_cfg;
  logic        f_start;
  logic        f_end;
  logic        f_clk;

  trc_clock_gate u_f_gate (
    .clk         (core_clk),
    .enable      (~fifo_empty),
    .test_enable (scan_en),
    .gated_clk   (f_clk)
  );

  always_ff @(posedge f_clk) begin
    {f_lost, f_cfg, f_start, f_end, f_data} <= fifo_read_data;
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      f_valid <= 1'b0;
    end else begin
      f_valid <= ~fifo_empty;
    end
  end

  assign f_vector_valid = f_valid & ~f_cfg;
  assign f_vector = f_data;
  assign overflow_event = f_valid & f_lost;

  // PACKET PARSER
  trc_probe_parser u_parser (
    .clk                (core_clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .beat_valid         (f_valid),
    .beat_cfg           (f_cfg),
    .beat_start         (f_start),
    .beat_end           (f_end),
    .beat_lost          (f_lost),
    .beat_data          (f_data),
    .read_busy          (read_busy),
    .reg_write          (reg_write),
    .reg_address        (reg_address),
    .reg_write_data     (reg_write_data),
    .read_request       (read_request),
    .read_address       (read_address),
    .read_count         (read_count),
    .packet_error_event  (packet_error_event),
    .packet_error_amount (packet_error_amount)
  );

endmodule
