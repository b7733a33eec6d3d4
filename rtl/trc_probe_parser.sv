// Configuration packet parser with a word queue that applies only whole, correct packets.
module trc_probe_parser (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        beat_valid,
  input  logic        beat_cfg,
  input  logic        beat_start,
  input  logic        beat_end,
  input  logic        beat_lost,
  input  logic [31:0] beat_data,
  input  logic        read_busy,

  output logic        reg_write,
  output logic [7:0]  reg_address,
  output logic [31:0] reg_write_data,
  output logic        read_request,
  output logic [7:0]  read_address,
  output logic [3:0]  read_count,
  output logic        packet_error_event,
  output logic [7:0]  packet_error_amount
);

  localparam int QUEUE_DEPTH = 32;

  // Packets wait in the queue header first, and the apply side sees a packet only once its end mark
  // has arrived and it is correct. A bad packet moves the push pointer back. An accepted read holds the
  // queue for one cycle per register, so a burst of short packets behind long reads can leave several
  // packets waiting, which is why the queue holds 32 words rather than one packet.
  logic [QUEUE_DEPTH-1:0][32:0] queue;
  logic [5:0] push_pointer;
  logic [5:0] commit_pointer;
  logic [5:0] pop_pointer;

  // COLLECT
  logic       packet_open;
  logic       packet_bad;
  logic       packet_write;
  logic [3:0] packet_count;
  logic [3:0] data_count;

  logic       config_beat;
  logic       vector_beat;
  logic [3:0] header_op;
  logic [3:0] header_count;
  logic       header_op_good;
  logic       header_count_good;
  logic       header_range_good;
  logic       header_good;
  logic       rollback;
  logic [5:0] push_base;
  logic [5:0] queue_used;
  logic       queue_room;

  logic       next_open;
  logic       next_bad;
  logic       next_write;
  logic [3:0] next_packet_count;
  logic [3:0] next_data_count;
  logic       push;
  logic       push_header;
  logic       discard_open;
  logic       packet_complete;
  logic       packet_good;

  assign config_beat = beat_valid & beat_cfg;
  assign vector_beat = beat_valid & ~beat_cfg;
  assign header_op = beat_data[31:28];
  assign header_count = beat_data[27:24];
  assign header_op_good = header_op == 4'd1 || header_op == 4'd2;
  assign header_count_good = header_count != 4'd0 && header_count <= 4'd8;
  assign header_range_good = {1'b0, beat_data[7:0]} + {5'd0, header_count} <= 9'd256;
  assign header_good = header_op_good & header_count_good & header_range_good;

  // A new header or a vector beat drops whatever an unfinished packet pushed
  assign rollback = (config_beat & beat_start) | (vector_beat & packet_open);
  assign push_base = (rollback || !packet_open) ? commit_pointer : push_pointer;
  assign queue_used = push_base - pop_pointer;
  assign queue_room = queue_used < 6'd32;

  always_comb begin
    next_open = packet_open;
    next_bad = packet_bad;
    next_write = packet_write;
    next_packet_count = packet_count;
    next_data_count = data_count;
    push = 1'b0;
    push_header = 1'b0;
    discard_open = 1'b0;
    packet_complete = 1'b0;

    if (config_beat && beat_start) begin
      discard_open = packet_open;
      next_open = 1'b1;
      // A lost mark on a header closes the open packet, whose end was lost, and leaves this one whole
      next_bad = ~header_good | ~queue_room;
      next_write = header_op == 4'd1;
      next_packet_count = header_count;
      next_data_count = 4'd0;
      push = ~next_bad;
      push_header = 1'b1;
    end else if (config_beat && packet_open) begin
      next_bad = packet_bad | beat_lost | ~packet_write | data_count == packet_count | ~queue_room;
      push = ~next_bad;
      if (!next_bad) begin
        next_data_count = data_count + 4'd1;
      end
    end else if (config_beat) begin
      // The start of this packet was lost in an overflow
      next_open = 1'b1;
      next_bad = 1'b1;
    end else if (vector_beat && packet_open) begin
      discard_open = 1'b1;
      next_open = 1'b0;
    end

    if (config_beat && beat_end) begin
      packet_complete = 1'b1;
      next_open = 1'b0;
    end
  end

  assign packet_good = ~next_bad & (~next_write | next_data_count == next_packet_count);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      packet_open <= 1'b0;
      packet_bad <= 1'b0;
      packet_write <= 1'b0;
      packet_count <= '0;
      data_count <= '0;
    end else begin
      packet_open <= next_open;
      packet_bad <= next_bad;
      packet_write <= next_write;
      packet_count <= next_packet_count;
      data_count <= next_data_count;
    end
  end

  // QUEUE POINTERS
  logic [5:0] push_next;

  assign push_next = push_base + {5'd0, push};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      push_pointer <= '0;
      commit_pointer <= '0;
    end else if (packet_complete && packet_good) begin
      push_pointer <= push_next;
      commit_pointer <= push_next;
    end else if (packet_complete) begin
      push_pointer <= commit_pointer;
    end else begin
      push_pointer <= push_next;
    end
  end

  // ERROR COUNTS
  // A discard is counted in packet order. Errors since the last committed packet are held here, and the
  // next header pushed carries them in its ignored bits 23:16, to be counted when that packet applies.
  // With no packet behind them they are counted once every committed packet has applied. The queue
  // drains within about 300 cycles and a discard takes at least two probe cycles, so fewer than 255
  // errors can be held and the saturation is never reached.
  logic [7:0]  held_errors;
  logic [8:0]  errors_before_sum;
  logic [7:0]  errors_before;
  logic [9:0]  held_sum;
  logic [31:0] push_data;
  logic        release_held;
  logic        head_ready;

  assign errors_before_sum = {1'b0, held_errors} + {8'd0, discard_open};
  assign errors_before = errors_before_sum[8] ? 8'hFF : errors_before_sum[7:0];
  assign push_data = push_header ? {beat_data[31:24], errors_before, beat_data[15:0]} : beat_data;

  assign held_sum = {2'd0, held_errors} + {9'd0, discard_open} + {9'd0, packet_complete & ~packet_good};
  assign release_held = (held_errors != 8'd0) & ~packet_open & ~config_beat & ~head_ready & ~read_busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_errors <= '0;
    end else if ((packet_complete && packet_good) || release_held) begin
      held_errors <= '0;
    end else begin
      held_errors <= (held_sum > 10'd255) ? 8'hFF : held_sum[7:0];
    end
  end

  // QUEUE ENTRIES
  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_queue
    logic queue_clk;

    trc_clock_gate u_queue_gate (
      .clk         (clk),
      .enable      (push && push_base[4:0] == 5'(i)),
      .test_enable (scan_en),
      .gated_clk   (queue_clk)
    );

    logic [32:0] queue_register;

    always_ff @(posedge queue_clk) begin
      queue_register <= {push_header, push_data};
    end

    assign queue[i] = queue_register;
  end

  // APPLY
  // Nothing leaves the queue while trc_regs is still taking the registers of an accepted read, so a
  // later write never changes a value that the read has yet to take.
  logic [32:0] head;
  logic        pop;
  logic [8:0]  apply_address;
  logic        output_clk;

  assign head = queue[pop_pointer[4:0]];
  assign head_ready = pop_pointer != commit_pointer;
  assign pop = head_ready & ~read_busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pop_pointer <= '0;
      apply_address <= '0;
      reg_write <= 1'b0;
      read_request <= 1'b0;
      reg_address <= '0;
      packet_error_event <= 1'b0;
      packet_error_amount <= '0;
    end else begin
      reg_write <= 1'b0;
      read_request <= 1'b0;
      packet_error_event <= release_held | (pop & head[32] & (head[23:16] != 8'd0));
      if (release_held) begin
        packet_error_amount <= held_errors;
      end else if (pop && head[32]) begin
        packet_error_amount <= head[23:16];
      end
      if (pop) begin
        pop_pointer <= pop_pointer + 6'd1;
        if (head[32] && head[28]) begin
          apply_address <= {1'b0, head[7:0]};
        end else if (head[32]) begin
          read_request <= 1'b1;
        end else begin
          // Addresses past 0xFF are unlisted, so those writes are dropped
          reg_write <= ~apply_address[8];
          reg_address <= apply_address[7:0];
          apply_address <= apply_address + 9'd1;
        end
      end
    end
  end

  trc_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (pop),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  logic [31:0] output_word;

  always_ff @(posedge output_clk) begin
    output_word <= head[31:0];
  end

  assign reg_write_data = output_word;
  assign read_address = output_word[7:0];
  assign read_count = output_word[27:24];

endmodule
