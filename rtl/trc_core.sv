// Core logic of the trace capture chip.
module trc_core #(parameter int N_TRIG = 4) (
  input  logic core_clk, probe_clk, rd_clk, core_rst_n, probe_rst_n, rd_rst_n, test_mode, scan_en,
  input  logic [11:0] scan_in, output logic [11:0] scan_out,
  input  logic [31:0] probe_data, input logic probe_valid, probe_cfg,
  output logic rd_valid, input logic rd_rdy, output logic [15:0] rd_data);

  // Scan chains are stitched after placement.
  assign scan_out = '0;

  // F REGISTER AND PACKETS
  logic        f_vector_valid;
  logic [31:0] f_vector;
  logic        reg_write;
  logic [7:0]  reg_address;
  logic [31:0] reg_write_data;
  logic        read_request;
  logic [7:0]  read_address;
  logic [3:0]  read_count;
  logic        read_busy;
  logic        overflow_event;
  logic        packet_error_event;
  logic [7:0]  packet_error_amount;

  // REGISTERS
  logic                    arm_command;
  logic                    stop_command;
  logic [31:0]             pre_count;
  logic [31:0]             post_count;
  logic [3:0]              window_log2;
  logic [3:0]              capture_window_log2;
  logic [N_TRIG-1:0]       trigger_enable;
  logic [N_TRIG-1:0][31:0] mask;
  logic [N_TRIG-1:0][31:0] value;
  logic [N_TRIG-1:0][15:0] target;
  logic [10:0]             status;
  logic [31:0]             drop_count;
  logic                    response_available;
  logic [15:0]             response_beat;
  logic                    response_last;
  logic                    response_pop;

  // SEQUENCER
  logic                    capture_enable;
  logic                    t_trigger;
  logic                    arm_clear;
  logic                    flush_start;
  logic                    drain_start;
  logic                    drain_done;
  logic                    drop_event;
  logic                    arm_ignored_event;
  logic [2:0]              state;
  logic                    triggered;
  logic                    early_stopped;
  logic                    arm_pending;
  logic [31:0]             vector_count;
  logic [31:0]             trigger_index;
  logic [N_TRIG-1:0][15:0] occurrences;

  // VECTOR PATH
  logic        t_valid;
  logic [31:0] t_vector;
  logic        tok_valid;
  logic [67:0] tok_code;
  logic [6:0]  tok_length;
  logic        tok_segment_start;
  logic [1:0]  tok_slot;
  logic        early_stop;
  logic        dict_busy;
  logic        packer_busy;
  logic        sig_busy;

  // DRAIN
  logic [2:0]  retained_segments;
  logic [15:0] oldest_segment;
  logic [15:0] last_segment_bits;
  logic [31:0] oldest_first_index;
  logic [31:0] windows_written;
  logic [12:0] last_window_count;
  logic        drain_trace_read;
  logic [10:0] drain_trace_word;
  logic [63:0] drain_trace_data;
  logic        drain_dict_read;
  logic [1:0]  drain_dict_way;
  logic [8:0]  drain_dict_set;
  logic [31:0] drain_dict_data;
  logic [6:0]  drain_valid_index;
  logic [15:0] drain_valid_bits;
  logic        drain_sig_read;
  logic [8:0]  drain_sig_address;
  logic [63:0] drain_sig_data;

  // UNITS
  trc_probe_rx u_probe_rx (
    .probe_clk          (probe_clk),
    .probe_rst_n        (probe_rst_n),
    .core_clk           (core_clk),
    .core_rst_n         (core_rst_n),
    .scan_en            (scan_en),
    .probe_data         (probe_data),
    .probe_valid        (probe_valid),
    .probe_cfg          (probe_cfg),
    .f_vector_valid     (f_vector_valid),
    .f_vector           (f_vector),
    .reg_write          (reg_write),
    .reg_address        (reg_address),
    .reg_write_data     (reg_write_data),
    .read_request       (read_request),
    .read_address       (read_address),
    .read_count         (read_count),
    .read_busy          (read_busy),
    .overflow_event      (overflow_event),
    .packet_error_event  (packet_error_event),
    .packet_error_amount (packet_error_amount)
  );

  trc_regs #(.N_TRIG(N_TRIG)) u_regs (
    .core_clk           (core_clk),
    .core_rst_n         (core_rst_n),
    .scan_en            (scan_en),
    .reg_write          (reg_write),
    .reg_address        (reg_address),
    .reg_write_data     (reg_write_data),
    .read_request       (read_request),
    .read_address       (read_address),
    .read_count         (read_count),
    .read_busy          (read_busy),
    .overflow_event     (overflow_event),
    .packet_error_event (packet_error_event),
    .packet_error_amount (packet_error_amount),
    .drop_event         (drop_event),
    .arm_ignored_event  (arm_ignored_event),
    .state              (state),
    .triggered          (triggered),
    .early_stopped      (early_stopped),
    .arm_pending        (arm_pending),
    .vector_count       (vector_count),
    .trigger_index      (trigger_index),
    .occurrences        (occurrences),
    .arm_command        (arm_command),
    .stop_command       (stop_command),
    .clear_command      (),
    .pre_count          (pre_count),
    .post_count         (post_count),
    .window_log2        (window_log2),
    .trigger_enable     (trigger_enable),
    .mask               (mask),
    .value              (value),
    .target             (target),
    .status             (status),
    .drop_count         (drop_count),
    .response_pop       (response_pop),
    .response_available (response_available),
    .response_beat      (response_beat),
    .response_last      (response_last)
  );

  trc_trigger #(.N_TRIG(N_TRIG)) u_trigger (
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_n),
    .scan_en           (scan_en),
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
    .early_stop        (early_stop),
    .dict_busy         (dict_busy),
    .packer_busy       (packer_busy),
    .sig_busy          (sig_busy),
    .drain_done        (drain_done),
    .capture_enable    (capture_enable),
    .t_trigger         (t_trigger),
    .arm_clear         (arm_clear),
    .flush_start       (flush_start),
    .drain_start       (drain_start),
    .drop_event        (drop_event),
    .arm_ignored_event (arm_ignored_event),
    .state             (state),
    .triggered         (triggered),
    .early_stopped     (early_stopped),
    .arm_pending       (arm_pending),
    .vector_count      (vector_count),
    .trigger_index     (trigger_index),
    .occurrences       (occurrences)
  );

  trc_sigbank u_sigbank (
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_n),
    .scan_en           (scan_en),
    .t_valid           (t_valid),
    .t_vector          (t_vector),
    .window_log2       (window_log2),
    .arm_clear         (arm_clear),
    .flush_start       (flush_start),
    .drain_sig_read    (drain_sig_read),
    .drain_sig_address (drain_sig_address),
    .drain_sig_data    (drain_sig_data),
    .windows_written   (windows_written),
    .last_window_count (last_window_count),
    .capture_window_log2 (capture_window_log2),
    .sig_busy          (sig_busy)
  );

  trc_dict u_dict (
    .core_clk           (core_clk),
    .core_rst_n         (core_rst_n),
    .scan_en            (scan_en),
    .f_vector_valid     (f_vector_valid),
    .f_vector           (f_vector),
    .capture_enable     (capture_enable),
    .t_trigger          (t_trigger),
    .arm_clear          (arm_clear),
    .t_valid            (t_valid),
    .t_vector           (t_vector),
    .tok_valid          (tok_valid),
    .tok_code           (tok_code),
    .tok_length         (tok_length),
    .tok_segment_start  (tok_segment_start),
    .tok_slot           (tok_slot),
    .early_stop         (early_stop),
    .dict_busy          (dict_busy),
    .retained_segments  (retained_segments),
    .oldest_segment     (oldest_segment),
    .last_segment_bits  (last_segment_bits),
    .oldest_first_index (oldest_first_index),
    .drain_dict_read    (drain_dict_read),
    .drain_dict_way     (drain_dict_way),
    .drain_dict_set     (drain_dict_set),
    .drain_dict_data    (drain_dict_data),
    .drain_valid_index  (drain_valid_index),
    .drain_valid_bits   (drain_valid_bits)
  );

  trc_packer u_packer (
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_n),
    .scan_en           (scan_en),
    .tok_valid         (tok_valid),
    .tok_code          (tok_code),
    .tok_length        (tok_length),
    .tok_segment_start (tok_segment_start),
    .tok_slot          (tok_slot),
    .arm_clear         (arm_clear),
    .flush_start       (flush_start),
    .packer_busy       (packer_busy),
    .drain_trace_read  (drain_trace_read),
    .drain_trace_word  (drain_trace_word),
    .drain_trace_data  (drain_trace_data)
  );

  trc_readout u_readout (
    .core_clk           (core_clk),
    .core_rst_n         (core_rst_n),
    .rd_clk             (rd_clk),
    .rd_rst_n           (rd_rst_n),
    .scan_en            (scan_en),
    .drain_start        (drain_start),
    .drain_done         (drain_done),
    .status             (status),
    .vector_count       (vector_count),
    .trigger_index      (trigger_index),
    .retained_segments  (retained_segments),
    .oldest_segment     (oldest_segment),
    .last_segment_bits  (last_segment_bits),
    .oldest_first_index (oldest_first_index),
    .windows_written    (windows_written),
    .last_window_count  (last_window_count),
    .window_log2        (capture_window_log2),
    .drop_count         (drop_count),
    .response_available (response_available),
    .response_beat      (response_beat),
    .response_last      (response_last),
    .response_pop       (response_pop),
    .drain_trace_read   (drain_trace_read),
    .drain_trace_word   (drain_trace_word),
    .drain_trace_data   (drain_trace_data),
    .drain_dict_read    (drain_dict_read),
    .drain_dict_way     (drain_dict_way),
    .drain_dict_set     (drain_dict_set),
    .drain_dict_data    (drain_dict_data),
    .drain_valid_index  (drain_valid_index),
    .drain_valid_bits   (drain_valid_bits),
    .drain_sig_read     (drain_sig_read),
    .drain_sig_address  (drain_sig_address),
    .drain_sig_data     (drain_sig_data),
    .rd_rdy             (rd_rdy),
    .rd_valid           (rd_valid),
    .rd_data            (rd_data)
  );

  // CHECKS
  // A vector loaded from F into T is in TOK exactly five cycles after it was in F. The load history is
  // held in registers that reset clears, because $past would reach back across a reset during which
  // core_clk was stopped. Synthesis removes them with the assertion.
  logic [4:0] load_history;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      load_history <= '0;
    end else begin
      load_history <= {load_history[3:0], f_vector_valid & capture_enable};
    end
  end

  assert property (@(posedge core_clk) disable iff (!core_rst_n) tok_valid == load_history[4]);

endmodule
