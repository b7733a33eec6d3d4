// Segment fill, numbering and early-stop rule for the codes decided at L2.
module trc_dict_segment (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        scan_en,
  input  logic        arm_clear,

  // Code decided at L2
  input  logic        code_valid,
  input  logic        code_hit,
  input  logic        code_evict,
  input  logic        code_trigger,
  output logic [6:0]  code_length,
  output logic        code_start,
  output logic [1:0]  code_slot,
  output logic        segment_close,

  // Capture control
  output logic        early_stop,

  // Drain header
  output logic [2:0]  retained_segments,
  output logic [15:0] oldest_segment,
  output logic [15:0] last_segment_bits,
  output logic [31:0] oldest_first_index
);

  localparam logic [15:0] CLOSE_ROOM = 16'd68;
  localparam logic [15:0] STOP_ROOM = 16'd340;
  localparam logic [15:0] SEGMENT_BITS = 16'd32768;

  // CODE STATE
  logic        start_pending;     // next code starts a segment
  logic        advance_pending;   // next code starts the next segment number
  logic [15:0] fill;
  logic [31:0] vector_index;
  logic        triggered;
  logic [1:0]  segments_after_trigger;
  logic        stop_fired;

  // SEGMENT STATE
  logic [15:0] segment_number;
  logic [15:0] oldest_number;
  logic [2:0]  retained;

  // FIRST VECTOR OF EACH SLOT
  logic [3:0][31:0] first_index;

  // ROOM CHECKS
  // The checks compare the fill before the code against a bound for each code length, so no adder
  // sits behind the hit decision.
  logic close_after_hit;
  logic close_after_literal;
  logic close_after_eviction;
  logic stop_after_hit;
  logic stop_after_literal;
  logic stop_after_eviction;
  logic closes;
  logic room_low;
  logic stop_now;

  assign close_after_hit = fill > SEGMENT_BITS - CLOSE_ROOM - 16'd12;
  assign close_after_literal = fill > SEGMENT_BITS - CLOSE_ROOM - 16'd36;
  assign close_after_eviction = fill > SEGMENT_BITS - CLOSE_ROOM - 16'd68;
  assign stop_after_hit = fill > SEGMENT_BITS - STOP_ROOM - 16'd12;
  assign stop_after_literal = fill > SEGMENT_BITS - STOP_ROOM - 16'd36;
  assign stop_after_eviction = fill > SEGMENT_BITS - STOP_ROOM - 16'd68;

  always_comb begin
    if (code_hit) begin
      code_length = 7'd12;
      closes = close_after_hit;
      room_low = stop_after_hit;
    end else if (code_evict) begin
      code_length = 7'd68;
      closes = close_after_eviction;
      room_low = stop_after_eviction;
    end else begin
      code_length = 7'd36;
      closes = close_after_literal;
      room_low = stop_after_literal;
    end
  end

  // A code that starts a segment leaves at least 32,700 bits, so neither rule can fire on it.
  assign segment_close = code_valid & ~start_pending & closes;
  assign stop_now = code_valid & ~start_pending & room_low & triggered & (segments_after_trigger == 2'd3) & ~stop_fired;

  assign code_start = start_pending;
  assign code_slot = segment_number[1:0] + {1'b0, advance_pending};

  // CODE UPDATE
  logic code_enable;
  logic code_clk;

  assign code_enable = code_valid | arm_clear;

  trc_clock_gate u_code_gate (
    .clk         (core_clk),
    .enable      (code_enable),
    .test_enable (scan_en),
    .gated_clk   (code_clk)
  );

  always_ff @(posedge code_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      start_pending <= 1'b1;
      advance_pending <= 1'b0;
      fill <= '0;
      vector_index <= '0;
      triggered <= 1'b0;
      segments_after_trigger <= '0;
      stop_fired <= 1'b0;
    end else if (arm_clear) begin
      start_pending <= 1'b1;
      advance_pending <= 1'b0;
      fill <= '0;
      vector_index <= '0;
      triggered <= 1'b0;
      segments_after_trigger <= '0;
      stop_fired <= 1'b0;
    end else begin
      start_pending <= segment_close;
      advance_pending <= segment_close;
      fill <= (start_pending ? 16'd0 : fill) + {9'd0, code_length};
      vector_index <= vector_index + 32'd1;
      stop_fired <= stop_fired | stop_now;

      // Trigger segment
      if (code_trigger & ~triggered) begin
        triggered <= 1'b1;
        segments_after_trigger <= '0;
      end else if (triggered & advance_pending & (segments_after_trigger != 2'd3)) begin
        segments_after_trigger <= segments_after_trigger + 2'd1;
      end
    end
  end

  // SEGMENT NUMBERING
  logic advance_enable;
  logic advance_clk;

  assign advance_enable = (code_valid & advance_pending) | arm_clear;

  trc_clock_gate u_advance_gate (
    .clk         (core_clk),
    .enable      (advance_enable),
    .test_enable (scan_en),
    .gated_clk   (advance_clk)
  );

  always_ff @(posedge advance_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      segment_number <= '0;
      oldest_number <= '0;
      retained <= 3'd1;
    end else if (arm_clear) begin
      segment_number <= '0;
      oldest_number <= '0;
      retained <= 3'd1;
    end else begin
      segment_number <= segment_number + 16'd1;
      if (retained == 3'd4) begin
        oldest_number <= oldest_number + 16'd1;
      end else begin
        retained <= retained + 3'd1;
      end
    end
  end

  // FIRST INDEX BY SLOT
  for (genvar k = 0; k < 4; k++) begin : g_slot
    logic slot_enable;
    logic slot_clk;
    logic [31:0] index;

    assign slot_enable = (code_valid & start_pending & (code_slot == 2'(k))) | arm_clear;

    trc_clock_gate u_first_index_gate (
      .clk         (core_clk),
      .enable      (slot_enable),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        index <= '0;
      end else begin
        index <= arm_clear ? 32'd0 : vector_index;
      end
    end

    assign first_index[k] = index;
  end

  // EARLY STOP
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      early_stop <= 1'b0;
    end else begin
      early_stop <= stop_now & ~arm_clear;
    end
  end

  // HEADER FIELDS
  assign retained_segments = retained;
  assign oldest_segment = oldest_number;
  assign last_segment_bits = fill;
  assign oldest_first_index = first_index[oldest_number[1:0]];

endmodule
