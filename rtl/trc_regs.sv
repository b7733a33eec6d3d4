// Control and status registers with the register response buffer.
module trc_regs #(
  parameter int N_TRIG = 8
) (
  input  logic                        core_clk,
  input  logic                        core_rst_n,
  input  logic                        scan_en,

  input  logic                        reg_write,
  input  logic [7:0]                  reg_address,
  input  logic [31:0]                 reg_write_data,
  input  logic                        read_request,
  input  logic [7:0]                  read_address,
  input  logic [3:0]                  read_count,
  output logic                        read_busy,

  input  logic                        overflow_event,
  input  logic                        packet_error_event,
  input  logic [7:0]                  packet_error_amount,
  input  logic                        drop_event,
  input  logic                        arm_ignored_event,

  input  logic [2:0]                  state,
  input  logic                        triggered,
  input  logic                        early_stopped,
  input  logic                        arm_pending,
  input  logic [31:0]                 vector_count,
  input  logic [31:0]                 trigger_index,
  input  logic [N_TRIG-1:0][15:0]     occurrences,

  output logic                        arm_command,
  output logic                        stop_command,
  output logic                        clear_command,
  output logic [31:0]                 pre_count,
  output logic [31:0]                 post_count,
  output logic [3:0]                  window_log2,
  output logic [N_TRIG-1:0]           trigger_enable,
  output logic [N_TRIG-1:0][31:0]     mask,
  output logic [N_TRIG-1:0][31:0]     value,
  output logic [N_TRIG-1:0][15:0]     target,
  output logic [10:0]                 status,
  output logic [31:0]                 drop_count,

  input  logic                        response_pop,
  output logic                        response_available,
  output logic [15:0]                 response_beat,
  output logic                        response_last
);

  // RESET CLOCKING
  // Gated registers with a reset value also take the clock while reset is low. A reset that is
  // already low when simulation starts has no falling edge, and these registers would otherwise
  // keep their start value.
  logic in_reset;

  assign in_reset = ~core_rst_n;

  localparam logic [31:0] CHIP_ID = 32'h5452_4301;

  localparam logic [7:0] ADDRESS_CTRL = 8'h02;
  localparam logic [7:0] ADDRESS_PRE_COUNT = 8'h04;
  localparam logic [7:0] ADDRESS_POST_COUNT = 8'h05;
  localparam logic [7:0] ADDRESS_WINDOW = 8'h06;
  localparam logic [7:0] ADDRESS_TRIGGER_ENABLE = 8'h07;

  // COMMANDS
  logic ctrl_write;

  assign ctrl_write = reg_write && reg_address == ADDRESS_CTRL;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      arm_command <= 1'b0;
      stop_command <= 1'b0;
      clear_command <= 1'b0;
    end else begin
      arm_command <= ctrl_write & reg_write_data[0];
      stop_command <= ctrl_write & reg_write_data[1];
      clear_command <= ctrl_write & reg_write_data[2];
    end
  end

  // CAPTURE CONTROL REGISTERS
  logic pre_count_write;
  logic post_count_write;
  logic trigger_enable_write;
  logic pre_count_clk;
  logic post_count_clk;
  logic trigger_enable_clk;

  assign pre_count_write = reg_write && reg_address == ADDRESS_PRE_COUNT;
  assign post_count_write = reg_write && reg_address == ADDRESS_POST_COUNT;
  assign trigger_enable_write = reg_write && reg_address == ADDRESS_TRIGGER_ENABLE;

  trc_clock_gate u_pre_count_gate (
    .clk         (core_clk),
    .enable      (pre_count_write | in_reset),
    .test_enable (scan_en),
    .gated_clk   (pre_count_clk)
  );

  trc_clock_gate u_post_count_gate (
    .clk         (core_clk),
    .enable      (post_count_write | in_reset),
    .test_enable (scan_en),
    .gated_clk   (post_count_clk)
  );

  trc_clock_gate u_trigger_enable_gate (
    .clk         (core_clk),
    .enable      (trigger_enable_write | in_reset),
    .test_enable (scan_en),
    .gated_clk   (trigger_enable_clk)
  );

  always_ff @(posedge pre_count_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      pre_count <= '0;
    end else begin
      pre_count <= reg_write_data;
    end
  end

  always_ff @(posedge post_count_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      post_count <= '0;
    end else begin
      post_count <= reg_write_data;
    end
  end

  always_ff @(posedge trigger_enable_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      trigger_enable <= '0;
    end else begin
      trigger_enable <= reg_write_data[N_TRIG-1:0];
    end
  end

  // WINDOW
  // The whole written word is clamped, so a value above 12 in any bit stores 12.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      window_log2 <= 4'd6;
    end else if (reg_write && reg_address == ADDRESS_WINDOW) begin
      if (reg_write_data < 32'd6) begin
        window_log2 <= 4'd6;
      end else if (reg_write_data > 32'd12) begin
        window_log2 <= 4'd12;
      end else begin
        window_log2 <= reg_write_data[3:0];
      end
    end
  end

  // COMPARATOR REGISTERS
  for (genvar k = 0; k < N_TRIG; k++) begin : g_comparator
    logic mask_write;
    logic value_write;
    logic target_write;
    logic mask_clk;
    logic value_clk;
    logic target_clk;

    assign mask_write = reg_write && reg_address == 8'(16 + 4 * k);
    assign value_write = reg_write && reg_address == 8'(17 + 4 * k);
    assign target_write = reg_write && reg_address == 8'(18 + 4 * k);

    trc_clock_gate u_mask_gate (
      .clk         (core_clk),
      .enable      (mask_write | in_reset),
      .test_enable (scan_en),
      .gated_clk   (mask_clk)
    );

    trc_clock_gate u_value_gate (
      .clk         (core_clk),
      .enable      (value_write | in_reset),
      .test_enable (scan_en),
      .gated_clk   (value_clk)
    );

    trc_clock_gate u_target_gate (
      .clk         (core_clk),
      .enable      (target_write | in_reset),
      .test_enable (scan_en),
      .gated_clk   (target_clk)
    );

    logic [31:0] mask_register;

    always_ff @(posedge mask_clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        mask_register <= '0;
      end else begin
        mask_register <= reg_write_data;
      end
    end

    assign mask[k] = mask_register;

    logic [31:0] value_register;

    always_ff @(posedge value_clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        value_register <= '0;
      end else begin
        value_register <= reg_write_data;
      end
    end

    assign value[k] = value_register;

    logic [15:0] target_register;

    always_ff @(posedge target_clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        target_register <= '0;
      end else begin
        target_register <= reg_write_data[15:0];
      end
    end

    assign target[k] = target_register;
  end

  // EVENT COUNTERS
  // An event in the cycle of a CLEAR is counted after it, so the count restarts at its step. The parser
  // reports the packet errors held behind earlier packets together, so that counter steps by their number.
  logic [2:0]       counter_event;
  logic [2:0][7:0]  counter_step;
  logic [2:0][31:0] counter_value;
  logic [31:0]      overflow_count;
  logic [31:0]      packet_error_count;

  assign counter_event = {drop_event, packet_error_event, overflow_event};
  assign counter_step = {8'd1, packet_error_amount, 8'd1};

  for (genvar c = 0; c < 3; c++) begin : g_counter
    logic counter_clk;

    trc_clock_gate u_counter_gate (
      .clk         (core_clk),
      .enable      (counter_event[c] | clear_command | in_reset),
      .test_enable (scan_en),
      .gated_clk   (counter_clk)
    );

    logic [31:0] counter_register;
    logic [32:0] counter_sum;

    assign counter_sum = {1'b0, counter_register} + {25'd0, counter_step[c]};

    always_ff @(posedge counter_clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        counter_register <= '0;
      end else if (clear_command) begin
        counter_register <= counter_event[c] ? {24'd0, counter_step[c]} : 32'd0;
      end else begin
        counter_register <= counter_sum[32] ? '1 : counter_sum[31:0];
      end
    end

    assign counter_value[c] = counter_register;
  end

  assign overflow_count = counter_value[0];
  assign packet_error_count = counter_value[1];
  assign drop_count = counter_value[2];

  // STICKY STATUS
  logic arm_ignored_sticky;
  logic read_dropped_sticky;
  logic overflow_sticky;
  logic packet_error_sticky;
  logic read_dropped;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      arm_ignored_sticky <= 1'b0;
      read_dropped_sticky <= 1'b0;
      overflow_sticky <= 1'b0;
      packet_error_sticky <= 1'b0;
    end else begin
      arm_ignored_sticky <= arm_ignored_event | (arm_ignored_sticky & ~clear_command);
      read_dropped_sticky <= read_dropped | (read_dropped_sticky & ~clear_command);
      overflow_sticky <= overflow_event | (overflow_sticky & ~clear_command);
      packet_error_sticky <= packet_error_event | (packet_error_sticky & ~clear_command);
    end
  end

  assign status = {packet_error_sticky, overflow_sticky, read_dropped_sticky, arm_ignored_sticky,
                   arm_pending, early_stopped, triggered, 1'b0, state};

  // REGISTER READ MULTIPLEXER
  // Addresses past 0xFF, reached by a read that runs over the end, are unlisted and read as zero.
  logic [8:0]  read_index;
  logic [31:0] read_value;
  logic [5:0]  comparator_slot;

  assign comparator_slot = read_index[7:2] - 6'd4;

  always_comb begin
    read_value = '0;
    if (read_index[8:4] == 5'd0) begin
      case (read_index[3:0])
        4'h0: read_value = CHIP_ID;
        4'h1: read_value = 32'(N_TRIG);
        4'h3: read_value = {21'd0, status};
        4'h4: read_value = pre_count;
        4'h5: read_value = post_count;
        4'h6: read_value = {28'd0, window_log2};
        4'h7: read_value = 32'(trigger_enable);
        4'h8: read_value = vector_count;
        4'h9: read_value = trigger_index;
        4'hA: read_value = overflow_count;
        4'hB: read_value = packet_error_count;
        4'hC: read_value = drop_count;
        default: read_value = '0;
      endcase
    end else if (read_index[8] == 1'b0 && comparator_slot < 6'(N_TRIG)) begin
      for (int k = 0; k < N_TRIG; k++) begin
        if (comparator_slot == 6'(k)) begin
          case (read_index[1:0])
            2'd0: read_value = mask[k];
            2'd1: read_value = value[k];
            2'd2: read_value = {16'd0, target[k]};
            default: read_value = {16'd0, occurrences[k]};
          endcase
        end
      end
    end
  end

  // RESPONSE BUFFER
  // Sixteen words of two beats. A frame is a header word (tag beat and address beat) and one word per
  // register, written one word a cycle, so register k of a read is taken k + 1 cycles after the request.
  localparam int BUFFER_WORDS = 16;

  logic [BUFFER_WORDS-1:0][32:0] buffer;
  logic [4:0]  write_pointer;
  logic [4:0]  complete_pointer;
  logic [5:0]  beat_pointer;
  logic [4:0]  words_used;
  logic [4:0]  words_needed;
  logic        read_fits;
  logic        reading;
  logic [3:0]  registers_left;
  logic        buffer_write;
  logic [32:0] buffer_word;

  assign words_used = write_pointer - beat_pointer[5:1];
  assign words_needed = {1'b0, read_count} + 5'd1;
  assign read_fits = {1'b0, words_used} + {1'b0, words_needed} <= 6'd16;
  assign read_dropped = read_request & ~read_fits;

  always_comb begin
    buffer_write = 1'b0;
    buffer_word = {1'b0, read_value};
    if (read_request && read_fits) begin
      buffer_write = 1'b1;
      buffer_word = {1'b0, 4'h1, 7'd0, read_count, 1'b1, 4'd0, read_count, read_address};
    end else if (reading) begin
      buffer_write = 1'b1;
      buffer_word = {registers_left == 4'd1, read_value};
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      write_pointer <= '0;
      complete_pointer <= '0;
      reading <= 1'b0;
      registers_left <= '0;
      read_index <= '0;
    end else begin
      if (buffer_write) begin
        write_pointer <= write_pointer + 5'd1;
      end
      if (read_request && read_fits) begin
        reading <= 1'b1;
        registers_left <= read_count;
        read_index <= {1'b0, read_address};
      end else if (reading) begin
        registers_left <= registers_left - 4'd1;
        read_index <= read_index + 9'd1;
        if (registers_left == 4'd1) begin
          reading <= 1'b0;
          complete_pointer <= write_pointer + 5'd1;
        end
      end
    end
  end

  // The parser holds its next access until the last register of an accepted read is taken
  assign read_busy = (read_request & read_fits) | (reading & (registers_left != 4'd1));

  assert property (@(posedge core_clk) disable iff (!core_rst_n) !reading || (!read_request && !reg_write));

  for (genvar i = 0; i < BUFFER_WORDS; i++) begin : g_buffer
    logic buffer_clk;

    trc_clock_gate u_buffer_gate (
      .clk         (core_clk),
      .enable      (buffer_write && write_pointer[3:0] == 4'(i)),
      .test_enable (scan_en),
      .gated_clk   (buffer_clk)
    );

    logic [32:0] buffer_register;

    always_ff @(posedge buffer_clk) begin
      buffer_register <= buffer_word;
    end

    assign buffer[i] = buffer_register;
  end

  // RESPONSE OUTPUT
  logic [32:0] head_word;

  assign head_word = buffer[beat_pointer[4:1]];
  assign response_available = beat_pointer[5:1] != complete_pointer;
  assign response_beat = beat_pointer[0] ? head_word[15:0] : head_word[31:16];
  assign response_last = beat_pointer[0] & head_word[32];

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      beat_pointer <= '0;
    end else if (response_pop) begin
      beat_pointer <= beat_pointer + 6'd1;
    end
  end

  assert property (@(posedge core_clk) disable iff (!core_rst_n) !response_pop || response_available);

endmodule
