// Drain sequencer, frame builder and response merge in front of the readout FIFO.
module trc_readout (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        rd_clk,
  input  logic        rd_rst_n,
  input  logic        scan_en,

  // Sequencer
  input  logic        drain_start,
  output logic        drain_done,

  // Header fields
  input  logic [10:0] status,
  input  logic [31:0] vector_count,
  input  logic [31:0] trigger_index,
  input  logic [2:0]  retained_segments,
  input  logic [15:0] oldest_segment,
  input  logic [15:0] last_segment_bits,
  input  logic [31:0] oldest_first_index,
  input  logic [31:0] windows_written,
  input  logic [12:0] last_window_count,
  input  logic [3:0]  window_log2,
  input  logic [31:0] drop_count,

  // Register responses
  input  logic        response_available,
  input  logic [15:0] response_beat,
  input  logic        response_last,
  output logic        response_pop,

  // Trace ring, data two cycles after the read
  output logic        drain_trace_read,
  output logic [10:0] drain_trace_word,
  input  logic [63:0] drain_trace_data,

  // Dictionary, entry data three cycles after the read, valid bits on the next cycle
  output logic        drain_dict_read,
  output logic [1:0]  drain_dict_way,
  output logic [8:0]  drain_dict_set,
  input  logic [31:0] drain_dict_data,
  output logic [6:0]  drain_valid_index,
  input  logic [15:0] drain_valid_bits,

  // Signatures, data on the next cycle only
  output logic        drain_sig_read,
  output logic [8:0]  drain_sig_address,
  input  logic [63:0] drain_sig_data,

  // Readout port
  input  logic        rd_rdy,
  output logic        rd_valid,
  output logic [15:0] rd_data
);

  // PHASES
  // A drain phase number is also the type of its frames.
  localparam logic [2:0] PHASE_IDLE      = 3'd0;
  localparam logic [2:0] PHASE_FINISH    = 3'd1;
  localparam logic [2:0] PHASE_HEADER    = 3'd2;
  localparam logic [2:0] PHASE_TRACE     = 3'd3;
  localparam logic [2:0] PHASE_DICT      = 3'd4;
  localparam logic [2:0] PHASE_VALID     = 3'd5;
  localparam logic [2:0] PHASE_SIGNATURE = 3'd6;
  localparam logic [2:0] PHASE_END       = 3'd7;

  // BEAT SOURCES
  localparam logic [2:0] SOURCE_IMMEDIATE = 3'd0;
  localparam logic [2:0] SOURCE_TRACE     = 3'd1;
  localparam logic [2:0] SOURCE_DICT      = 3'd2;
  localparam logic [2:0] SOURCE_VALID     = 3'd3;
  localparam logic [2:0] SOURCE_SIGNATURE = 3'd4;

  // SEQUENCER STATE
  logic [2:0]  phase;
  logic        tag_pending;
  logic [6:0]  frame_index;
  logic [10:0] payload_index;
  logic        response_active;
  logic        drain_turn;

  // VALUES AT THE STOP
  logic [10:0] stop_status;
  logic [3:0]  stop_window;
  logic [31:0] stop_drop_count;
  logic        stop_load;
  logic        stop_clk;
  logic        drop_clk;

  // BEAT PIPELINE
  logic        request_valid;
  logic [2:0]  request_source;
  logic [1:0]  request_select;
  logic [15:0] request_data;
  logic        request_read;
  logic        fetch_valid;
  logic [2:0]  fetch_source;
  logic [1:0]  fetch_select;
  logic [15:0] fetch_data;
  logic        fetch_read;
  logic        align_valid;
  logic [2:0]  align_source;
  logic [1:0]  align_select;
  logic [15:0] align_data;
  logic [15:0] align_beat;
  logic        emit_valid;
  logic        emit_dict;
  logic        emit_low;
  logic [15:0] emit_data;
  logic [15:0] emit_beat;

  // SIGNATURE CAPTURE
  logic [63:0] signature_word;
  logic        signature_clk;

  // FIFO space
  logic [4:0]  write_count;
  logic [5:0]  committed;
  logic        credit;

  // Frame geometry
  logic        drain_phase;
  logic [9:0]  last_words;
  logic        trace_last;
  logic [1:0]  trace_slot;
  logic [7:0]  window_frames;
  logic [6:0]  window_slot;
  logic [11:0] frame_length;
  logic [15:0] frame_tag;
  logic        last_payload;
  logic [15:0] header_beat;

  // Issue
  logic        between_frames;
  logic        start_response;
  logic        serve_response;
  logic        issue_response;
  logic        issue_drain;
  logic        issue_payload;
  logic        frame_done;
  logic        finish_empty;

  // STATUS AND WINDOW AT THE STOP
  // The sample follows STATUS while a capture runs and keeps the first value seen after it, in flush.
  assign stop_load = (status[2:0] == 3'd1) | (status[2:0] == 3'd2) | (stop_status[2:0] == 3'd1) | (stop_status[2:0] == 3'd2);

  trc_clock_gate u_stop_gate (
    .clk         (core_clk),
    .enable      (stop_load),
    .test_enable (scan_en),
    .gated_clk   (stop_clk)
  );

  always_ff @(posedge stop_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      stop_status <= '0;
      stop_window <= 4'd6;
    end else begin
      stop_status <= status;
      stop_window <= window_log2;
    end
  end

  trc_clock_gate u_drop_gate (
    .clk         (core_clk),
    .enable      (drain_start),
    .test_enable (scan_en),
    .gated_clk   (drop_clk)
  );

  always_ff @(posedge drop_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      stop_drop_count <= '0;
    end else begin
      stop_drop_count <= drop_count;
    end
  end

  // FRAME GEOMETRY
  assign drain_phase = phase[2] | phase[1];
  assign last_words = 10'((17'(last_segment_bits) + 17'd63) >> 6);
  assign trace_last = {1'b0, frame_index[1:0]} == retained_segments - 3'd1;
  assign trace_slot = oldest_segment[1:0] + frame_index[1:0];
  assign window_frames = (windows_written > 32'd128) ? 8'd128 : windows_written[7:0];
  assign window_slot = ((windows_written > 32'd128) ? windows_written[6:0] : 7'd0) + frame_index;

  always_comb begin
    case (phase)
      PHASE_HEADER:    frame_length = 12'd16;
      PHASE_TRACE:     frame_length = trace_last ? {last_words, 2'b00} : 12'd2048;
      PHASE_DICT:      frame_length = 12'd1024;
      PHASE_VALID:     frame_length = 12'd128;
      PHASE_SIGNATURE: frame_length = 12'd16;
      default:         frame_length = 12'd0;
    endcase
  end

  assign frame_tag = {1'b0, phase, frame_length};
  assign last_payload = ({1'b0, payload_index} + 12'd1) == frame_length;

  // Header beats
  always_comb begin
    case (payload_index[3:0])
      4'd0:  header_beat = {5'd0, stop_status};
      4'd1:  header_beat = vector_count[31:16];
      4'd2:  header_beat = vector_count[15:0];
      4'd3:  header_beat = trigger_index[31:16];
      4'd4:  header_beat = trigger_index[15:0];
      4'd5:  header_beat = {13'd0, retained_segments};
      4'd6:  header_beat = oldest_segment;
      4'd7:  header_beat = last_segment_bits;
      4'd8:  header_beat = oldest_first_index[31:16];
      4'd9:  header_beat = oldest_first_index[15:0];
      4'd10: header_beat = windows_written[31:16];
      4'd11: header_beat = windows_written[15:0];
      4'd12: header_beat = {3'd0, last_window_count};
      4'd13: header_beat = {12'd0, stop_window};
      4'd14: header_beat = stop_drop_count[31:16];
      default: header_beat = stop_drop_count[15:0];
    endcase
  end

  // ISSUE
  // A beat is issued only when the FIFO holds room for it and for every beat still in the pipeline.
  assign committed = {1'b0, write_count} + {5'd0, fetch_valid} + {5'd0, align_valid} + {5'd0, emit_valid};
  assign credit = committed < 6'd16;

  // Responses enter between frames, and one drain frame follows each response during a drain.
  assign between_frames = (phase == PHASE_IDLE) | (drain_phase & tag_pending & ~drain_turn);
  assign start_response = ~response_active & between_frames & response_available;
  assign serve_response = response_active | start_response;
  assign issue_response = credit & serve_response;
  assign issue_drain = credit & ~serve_response & drain_phase;
  assign issue_payload = issue_drain & ~tag_pending;
  assign frame_done = issue_drain & (tag_pending ? (frame_length == 12'd0) : last_payload);
  assign finish_empty = (phase == PHASE_FINISH) & ~fetch_valid & ~align_valid & ~emit_valid & (write_count == 5'd0);

  assign response_pop = issue_response;

  // Beat request
  always_comb begin
    request_valid = issue_response | issue_drain;
    request_source = SOURCE_IMMEDIATE;
    request_select = payload_index[1:0];
    request_data = frame_tag;
    request_read = payload_index[1:0] == 2'd0;
    if (serve_response) begin
      request_data = response_beat;
    end else if (!tag_pending) begin
      case (phase)
        PHASE_HEADER: begin
          request_data = header_beat;
        end
        PHASE_TRACE: begin
          request_source = SOURCE_TRACE;
        end
        PHASE_DICT: begin
          request_source = SOURCE_DICT;
          request_select = {1'b0, payload_index[0]};
          request_read = ~payload_index[0];
        end
        PHASE_VALID: begin
          request_source = SOURCE_VALID;
          request_read = 1'b1;
        end
        PHASE_SIGNATURE: begin
          request_source = SOURCE_SIGNATURE;
        end
        default: begin
          request_source = SOURCE_IMMEDIATE;
        end
      endcase
    end
  end

  // Drain reads
  assign drain_trace_read = issue_payload & (phase == PHASE_TRACE) & request_read;
  assign drain_trace_word = {trace_slot, payload_index[10:2]};
  assign drain_dict_read = issue_payload & (phase == PHASE_DICT) & request_read;
  assign drain_dict_way = frame_index[1:0];
  assign drain_dict_set = payload_index[9:1];
  assign drain_valid_index = payload_index[6:0];
  assign drain_sig_read = issue_payload & (phase == PHASE_SIGNATURE) & request_read;
  assign drain_sig_address = {window_slot, payload_index[3:2]};

  // SEQUENCER
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      phase <= PHASE_IDLE;
      tag_pending <= 1'b0;
      frame_index <= '0;
      payload_index <= '0;
      response_active <= 1'b0;
      drain_turn <= 1'b0;
      drain_done <= 1'b0;
    end else begin
      drain_done <= finish_empty;

      // Responses
      if (issue_response) begin
        response_active <= ~response_last;
        drain_turn <= response_last & drain_phase;
      end

      // Drain frames
      if (phase == PHASE_IDLE && drain_start) begin
        phase <= PHASE_HEADER;
        tag_pending <= 1'b1;
        frame_index <= '0;
        payload_index <= '0;
      end else if (finish_empty) begin
        phase <= PHASE_IDLE;
      end else if (issue_drain) begin
        if (tag_pending) begin
          tag_pending <= 1'b0;
          drain_turn <= 1'b0;
          payload_index <= '0;
        end else begin
          payload_index <= payload_index + 11'd1;
        end

        if (frame_done) begin
          tag_pending <= 1'b1;
          frame_index <= '0;
          case (phase)
            PHASE_HEADER: begin
              phase <= PHASE_TRACE;
            end
            PHASE_TRACE: begin
              if (trace_last) begin
                phase <= PHASE_DICT;
              end else begin
                frame_index <= frame_index + 7'd1;
              end
            end
            PHASE_DICT: begin
              if (frame_index[1:0] == 2'd3) begin
                phase <= PHASE_VALID;
              end else begin
                frame_index <= frame_index + 7'd1;
              end
            end
            PHASE_VALID: begin
              phase <= (window_frames == 8'd0) ? PHASE_END : PHASE_SIGNATURE;
            end
            PHASE_SIGNATURE: begin
              if ({1'b0, frame_index} + 8'd1 == window_frames) begin
                phase <= PHASE_END;
              end else begin
                frame_index <= frame_index + 7'd1;
              end
            end
            default: begin
              phase <= PHASE_FINISH;
              tag_pending <= 1'b0;
            end
          endcase
        end
      end
    end
  end

  // PIPELINE REGISTERS
  // Each source's data is taken at the stage where it is valid and still held: valid bits one cycle
  // after the request, signatures and trace two, dictionary entries three.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      fetch_valid <= 1'b0;
      align_valid <= 1'b0;
      emit_valid <= 1'b0;
    end else begin
      fetch_valid <= request_valid;
      align_valid <= fetch_valid;
      emit_valid <= align_valid;
    end
  end

  // Beat fields are used only with their valid bit.
  always_ff @(posedge core_clk) begin
    fetch_source <= request_source;
    fetch_select <= request_select;
    fetch_data <= request_data;
    fetch_read <= request_read;
    align_source <= fetch_source;
    align_select <= fetch_select;
    align_data <= (fetch_source == SOURCE_VALID) ? drain_valid_bits : fetch_data;
    emit_dict <= align_source == SOURCE_DICT;
    emit_low <= align_select[0];
    emit_data <= align_beat;
  end

  // Signature data comes straight from the macro, so it lands in a register of its own.
  trc_clock_gate u_signature_gate (
    .clk         (core_clk),
    .enable      (fetch_valid & fetch_read & (fetch_source == SOURCE_SIGNATURE)),
    .test_enable (scan_en),
    .gated_clk   (signature_clk)
  );

  always_ff @(posedge signature_clk) begin
    signature_word <= drain_sig_data;
  end

  // BEAT SELECT
  logic [63:0] align_word;

  assign align_word = (align_source == SOURCE_TRACE) ? drain_trace_data : signature_word;

  always_comb begin
    if (align_source == SOURCE_TRACE || align_source == SOURCE_SIGNATURE) begin
      case (align_select)
        2'd0: align_beat = align_word[63:48];
        2'd1: align_beat = align_word[47:32];
        2'd2: align_beat = align_word[31:16];
        default: align_beat = align_word[15:0];
      endcase
    end else begin
      align_beat = align_data;
    end
  end

  always_comb begin
    if (emit_dict) begin
      emit_beat = emit_low ? drain_dict_data[15:0] : drain_dict_data[31:16];
    end else begin
      emit_beat = emit_data;
    end
  end

  // READOUT FIFO
  trc_readout_fifo u_fifo (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .rd_clk       (rd_clk),
    .rd_rst_n     (rd_rst_n),
    .scan_en      (scan_en),
    .write_enable (emit_valid),
    .write_data   (emit_beat),
    .write_count  (write_count),
    .rd_rdy       (rd_rdy),
    .rd_valid     (rd_valid),
    .rd_data      (rd_data)
  );

  // CHECKS
  assert property (@(posedge core_clk) disable iff (!core_rst_n) !drain_start || phase == PHASE_IDLE);
  assert property (@(posedge core_clk) disable iff (!core_rst_n) !drain_phase || (retained_segments != 3'd0 && retained_segments <= 3'd4));

endmodule
