// Trigger comparators, occurrence counters and the capture sequencer.
module trc_trigger #(
  parameter int N_TRIG = 8
) (
  input  logic                        core_clk,
  input  logic                        core_rst_n,
  input  logic                        scan_en,

  input  logic                        f_vector_valid,
  input  logic                        t_valid,
  input  logic [31:0]                 t_vector,

  input  logic [31:0]                 pre_count,
  input  logic [31:0]                 post_count,
  input  logic [N_TRIG-1:0]           trigger_enable,
  input  logic [N_TRIG-1:0][31:0]     mask,
  input  logic [N_TRIG-1:0][31:0]     value,
  input  logic [N_TRIG-1:0][15:0]     target,

  input  logic                        arm_command,
  input  logic                        stop_command,
  input  logic                        early_stop,
  input  logic                        dict_busy,
  input  logic                        packer_busy,
  input  logic                        sig_busy,
  input  logic                        drain_done,

  output logic                        capture_enable,
  output logic                        t_trigger,
  output logic                        arm_clear,
  output logic                        flush_start,
  output logic                        drain_start,
  output logic                        drop_event,
  output logic                        arm_ignored_event,
  output logic [2:0]                  state,
  output logic                        triggered,
  output logic                        early_stopped,
  output logic                        arm_pending,
  output logic [31:0]                 vector_count,
  output logic [31:0]                 trigger_index,
  output logic [N_TRIG-1:0][15:0]     occurrences
);

  // RESET CLOCKING
  // Gated registers with a reset value also take the clock while reset is low. A reset that is
  // already low when simulation starts has no falling edge, and these registers would otherwise
  // keep their start value.
  logic in_reset;

  assign in_reset = ~core_rst_n;

  localparam logic [2:0] STATE_IDLE = 3'd0;
  localparam logic [2:0] STATE_CAPTURE = 3'd1;
  localparam logic [2:0] STATE_POST = 3'd2;
  localparam logic [2:0] STATE_FLUSH = 3'd3;
  localparam logic [2:0] STATE_DRAIN = 3'd4;

  logic in_capture;
  logic in_post;
  logic capturing;
  logic arm_now;

  assign in_capture = state == STATE_CAPTURE;
  assign in_post = state == STATE_POST;
  assign capturing = in_capture | in_post;

  // COMPARATORS
  logic              index_eligible;
  logic [N_TRIG-1:0] counting;
  logic [N_TRIG-1:0] firing;

  // Past the wrap of vector_count every PRE_COUNT has been reached
  logic vector_count_wrapped;

  assign index_eligible = vector_count_wrapped | (vector_count >= pre_count);

  for (genvar k = 0; k < N_TRIG; k++) begin : g_comparator
    logic        match;
    logic [15:0] fire_level;
    logic        occurrence_clk;
    logic [15:0] occurrence_register;

    assign match = ((t_vector ^ value[k]) & mask[k]) == 32'd0;
    assign counting[k] = in_capture & t_valid & index_eligible & match;

    // The comparator fires on the match that brings the count to max(TARGET, 1)
    assign fire_level = (target[k] == 16'd0) ? 16'd0 : target[k] - 16'd1;
    assign firing[k] = counting[k] & trigger_enable[k] & (occurrence_register == fire_level);

    trc_clock_gate u_occurrence_gate (
      .clk         (core_clk),
      .enable      (counting[k] | arm_now | in_reset),
      .test_enable (scan_en),
      .gated_clk   (occurrence_clk)
    );

    always_ff @(posedge occurrence_clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        occurrence_register <= '0;
      end else if (arm_now) begin
        occurrence_register <= '0;
      end else if (occurrence_register != 16'hFFFF) begin
        occurrence_register <= occurrence_register + 16'd1;
      end
    end

    assign occurrences[k] = occurrence_register;
  end

  assign t_trigger = |firing;

  // STOP DECISION
  // A stop lowers capture_enable in the cycle that decides it, so F never loads T after the last
  // captured vector. With POST_COUNT at zero this path runs straight from the comparators.
  logic [31:0] post_loaded;
  logic        post_done;
  logic        stop_now;
  logic        load;

  assign post_done = post_loaded >= post_count;
  assign stop_now = capturing & (stop_command
                                 | (in_capture & t_trigger & post_count == 32'd0)
                                 | (in_post & (post_done | early_stop)));
  assign capture_enable = capturing & ~stop_now;
  assign load = f_vector_valid & capture_enable;

  // SEQUENCER
  logic [1:0] flush_phase;
  logic       arm_start;

  assign arm_start = (state == STATE_DRAIN) & drain_done & (arm_pending | arm_command);
  assign arm_now = ((state == STATE_IDLE) & arm_command) | arm_start;

  // The ignored ARM is reported in the cycle of the state decision, so STATUS shows it with the ARM's
  // other effects.
  assign arm_ignored_event = capturing & arm_command & ~stop_now;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      state <= STATE_IDLE;
      flush_phase <= '0;
      arm_pending <= 1'b0;
      arm_clear <= 1'b0;
      flush_start <= 1'b0;
      drain_start <= 1'b0;
    end else begin
      arm_clear <= arm_now;
      flush_start <= 1'b0;
      drain_start <= 1'b0;

      case (state)
        STATE_IDLE: begin
          if (arm_command) begin
            state <= STATE_CAPTURE;
          end
        end

        STATE_CAPTURE, STATE_POST: begin
          // With STOP and ARM in one write the stop acts first, so the arm waits for the drain
          if (arm_command && stop_now) begin
            arm_pending <= 1'b1;
          end
          if (stop_now) begin
            state <= STATE_FLUSH;
            flush_phase <= 2'd0;
          end else if (in_capture && t_trigger) begin
            state <= STATE_POST;
          end
        end

        STATE_FLUSH: begin
          if (arm_command) begin
            arm_pending <= 1'b1;
          end
          case (flush_phase)
            2'd0: begin
              if (!dict_busy && !packer_busy && !sig_busy) begin
                flush_start <= 1'b1;
                flush_phase <= 2'd1;
              end
            end
            2'd1: begin
              flush_phase <= 2'd2;
            end
            default: begin
              if (!packer_busy && !sig_busy) begin
                drain_start <= 1'b1;
                state <= STATE_DRAIN;
              end
            end
          endcase
        end

        default: begin
          if (arm_start) begin
            arm_pending <= 1'b0;
            state <= STATE_CAPTURE;
          end else if (drain_done) begin
            state <= STATE_IDLE;
          end else if (arm_command) begin
            arm_pending <= 1'b1;
          end
        end
      endcase
    end
  end

  // CAPTURE STATUS
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      triggered <= 1'b0;
      early_stopped <= 1'b0;
      drop_event <= 1'b0;
    end else begin
      drop_event <= f_vector_valid & ~capture_enable;
      if (arm_now) begin
        triggered <= 1'b0;
        early_stopped <= 1'b0;
      end else begin
        if (in_capture && t_trigger) begin
          triggered <= 1'b1;
        end
        if (in_post && early_stop) begin
          early_stopped <= 1'b1;
        end
      end
    end
  end

  // COUNTERS
  logic vector_count_clk;
  logic trigger_index_clk;
  logic post_loaded_clk;
  logic post_loaded_enable;

  trc_clock_gate u_vector_count_gate (
    .clk         (core_clk),
    .enable      (t_valid | arm_now | in_reset),
    .test_enable (scan_en),
    .gated_clk   (vector_count_clk)
  );

  always_ff @(posedge vector_count_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      vector_count <= '0;
      vector_count_wrapped <= 1'b0;
    end else if (arm_now) begin
      vector_count <= '0;
      vector_count_wrapped <= 1'b0;
    end else begin
      vector_count <= vector_count + 32'd1;
      if (vector_count == '1) begin
        vector_count_wrapped <= 1'b1;
      end
    end
  end

  trc_clock_gate u_trigger_index_gate (
    .clk         (core_clk),
    .enable      ((in_capture & t_trigger) | arm_now | in_reset),
    .test_enable (scan_en),
    .gated_clk   (trigger_index_clk)
  );

  always_ff @(posedge trigger_index_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      trigger_index <= '1;
    end else if (arm_now) begin
      trigger_index <= '1;
    end else begin
      trigger_index <= vector_count;
    end
  end

  assign post_loaded_enable = (in_capture & t_trigger) | (in_post & load);

  trc_clock_gate u_post_loaded_gate (
    .clk         (core_clk),
    .enable      (post_loaded_enable | in_reset),
    .test_enable (scan_en),
    .gated_clk   (post_loaded_clk)
  );

  always_ff @(posedge post_loaded_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      post_loaded <= '0;
    end else if (in_capture) begin
      post_loaded <= {31'd0, load};
    end else begin
      post_loaded <= post_loaded + 32'd1;
    end
  end

  assert property (@(posedge core_clk) disable iff (!core_rst_n) !t_valid || capturing);

endmodule
