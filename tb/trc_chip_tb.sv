`timescale 1ns / 1ps

module trc_chip_tb;
  import trc_tb_model::*;
  import trc_tb_status::*;

  // CLOCKS
  real core_period = 8.695;
  real probe_period = 10.0;
  real capture_read_period = 20.0;
  real drain_read_period = 20.0;
  real read_period;
  bit core_running = 1'b1;
  bit probe_running = 1'b1;
  logic core_clk = 1'b0;
  logic probe_clk = 1'b0;
  logic rd_clk = 1'b0;

  // A stopped clock stays low until it is restarted and adds no simulation events meanwhile.
  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    #1.3;
    forever begin
      #(core_period / 2.0);
      if (!core_clk && !core_running) begin
        wait (core_running);
        #(core_period / 2.0);
      end
      core_clk = ~core_clk;
    end
  end

  initial begin
    void'($value$plusargs("probe_period_ns=%f", probe_period));
    #0.4;
    forever begin
      #(probe_period / 2.0);
      if (!probe_clk && !probe_running) begin
        wait (probe_running);
        #(probe_period / 2.0);
      end
      probe_clk = ~probe_clk;
    end
  end

  // rd_clk keeps the stated 20 ns while a capture runs. Runs other than the workload may drain on a
  // faster rd_clk, which must stay slower than core_clk so that the readout FIFO never runs dry in a frame.
  initial begin
    void'($value$plusargs("read_period_ns=%f", drain_read_period));
    read_period = drain_read_period;
    #2.9;
    forever begin
      #(read_period / 2.0);
      rd_clk = ~rd_clk;
    end
  end

  // DESIGN
  logic rst_n = 1'b1;
  logic test_mode = 1'b0;
  logic probe_valid = 1'b0;
  logic probe_cfg = 1'b0;
  logic [31:0] probe_data = 32'd0;
  logic rd_rdy = 1'b0;
  wire rd_valid;
  wire [15:0] rd_data;

  trc_chip dut (
    .probe_clk   (probe_clk),
    .probe_valid (probe_valid),
    .probe_cfg   (probe_cfg),
    .probe_data  (probe_data),
    .core_clk    (core_clk),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .rd_clk      (rd_clk),
    .rd_rdy      (rd_rdy),
    .rd_valid    (rd_valid),
    .rd_data     (rd_data)
  );

  // RESULTS
  int gaps = 0;

  // WATCHDOG
  real watchdog_us = 1500.0;

  // PROBE PORT
  // The packet's trailing idle beat and ARM_GAP put the next vector 17 probe cycles after a command's last
  // beat, one cycle past the window in which the specification leaves their order open.
  localparam int ARM_GAP = 15;
  int probe_cycle = 0;
  int beat_cycle = -1;
  logic [31:0] sent [$];
  real first_vector_time = 0.0;
  real last_vector_time = 0.0;

  // SHADOW REGISTERS
  int comparators = 8;
  logic [31:0] shadow [256];

  // REGISTER READS
  class read_request;
    logic [7:0] address;
    int count;
    bit droppable;
    bit must_drop;
    bit done;
    bit dropped;
    logic [31:0] values [8];
    int sent_before;
  endclass

  read_request requests [$];
  int pending [$];

  // READOUT HANDSHAKE
  typedef enum int {
    READY_ALWAYS,
    READY_RANDOM,
    READY_STALLS
  } ready_mode_t;

  ready_mode_t ready_mode = READY_ALWAYS;
  int stall_left = 0;
  int run_left = 0;

  // READOUT MONITOR
  bit monitor_on = 1'b0;
  real reset_time = 0.0;
  bit in_frame = 1'b0;
  int frame_type = 0;
  int frame_length = 0;
  logic [15:0] payload [$];
  bit offered = 1'b0;
  logic [15:0] offered_data = 16'd0;
  int tags_seen [8] = '{default: 0};
  int beats_taken = 0;

  // drain record
  bit drain_open = 1'b0;
  int drain_next = 0;
  int drain_left = 0;
  int drains_done = 0;
  int drain_windows = 0;
  logic [15:0] drain_header [16] = '{default: 16'd0};
  logic [63:0] drain_words [$];
  int drain_segment_words [$];
  logic [31:0] drain_dictionary [SETS][WAYS];
  logic [15:0] drain_valid [SETS / 4];
  logic [31:0] drain_signatures [$];

  // VECTOR SOURCES
  logic [31:0] recent [$];

  // CAPTURE MODEL
  trc_coder coder = new();
  trc_decoder decoder = new();
  trc_signatures signatures = new();
  trc_trigger_model trigger = new();
  int drain_mark = 0;
  int captures = 0;

  // BYPASS PLANNER
  trc_coder planner = new();
  bit [SETS-1:0] sets_used = '0;

  typedef enum int {
    DELIVER_BURST,
    DELIVER_NORMAL,
    DELIVER_BUBBLES
  } delivery_t;

  // BENCH TASKS
  class trc_bench;
    // RESULTS
    function automatic void fail(string message);
      trc_tb_status::fail(message);
    endfunction

    function automatic void expect_equal(longint seen, longint expected, string what);
      if (seen != expected) fail($sformatf("%s is 0x%0h, expected 0x%0h", what, seen, expected));
    endfunction

    // PROBE PORT
    // A beat is driven at the falling edge, 5 ns into the cycle, and is sampled at the next rising edge.
    task automatic beat(bit valid, bit cfg, logic [31:0] data);
      @(negedge probe_clk);
      beat_cycle = probe_cycle;
      probe_valid = valid;
      probe_cfg = cfg;
      probe_data = data;
      if (valid && !cfg) begin
        if (sent.size() == 0) first_vector_time = $realtime;
        last_vector_time = $realtime;
        sent.push_back(data);
      end
    endtask

    // A cycle with probe_valid low is no beat, whatever probe_cfg and probe_data hold.
    task automatic idle(int cycles);
      repeat (cycles) beat(1'b0, 1'($urandom), $urandom);
    endtask

    task automatic send_vector(logic [31:0] vector);
      beat(1'b1, 1'b0, vector);
    endtask

    task automatic send_packet(logic [31:0] words [$]);
      foreach (words[i]) beat(1'b1, 1'b1, words[i]);
      beat(1'b0, 1'b0, $urandom);
    endtask

    function automatic logic [31:0] header(logic [3:0] operation, int count, logic [7:0] address);
      return {operation, 4'(count), 16'($urandom), address};
    endfunction

    // CORE CLOCK PAUSE
    // Stopping core_clk is the only way to fill the probe FIFO at the fixed clocks, and it also
    // lines up FIFO contents so that F delivers them in consecutive core cycles.
    task automatic pause_core();
      @(negedge core_clk);
      core_running = 1'b0;
    endtask

    task automatic resume_core();
      core_running = 1'b1;
    endtask

    // PROBE CLOCK PARK
    // The probe clock stops while the bench waits for a drain with nothing to send. The idle cycles
    // first carry the last beat through the input registers and close any packet.
    task automatic park_probe();
      idle(8);
      probe_running = 1'b0;
    endtask

    function automatic void unpark_probe();
      probe_running = 1'b1;
    endfunction

    // READOUT CLOCK
    function automatic void capture_clock();
      read_period = capture_read_period;
    endfunction

    function automatic void drain_clock();
      read_period = drain_read_period;
    endfunction

    // SHADOW REGISTERS
    function automatic int comparator_field(logic [7:0] address);
      if (address < REGISTER_COMPARATORS) return -1;
      if ((int'(address) - int'(REGISTER_COMPARATORS)) / 4 >= comparators) return -1;
      return (int'(address) - int'(REGISTER_COMPARATORS)) % 4;
    endfunction

    function automatic bit writable(logic [7:0] address);
      if (address inside {REGISTER_PRE_COUNT, REGISTER_POST_COUNT, REGISTER_WINDOW, REGISTER_TRIGGER_ENABLE}) return 1'b1;
      return comparator_field(address) inside {0, 1, 2};
    endfunction

    function automatic bit mapped(logic [7:0] address);
      return address <= REGISTER_DROP_COUNT || comparator_field(address) >= 0;
    endfunction

    function automatic logic [31:0] reset_value(logic [7:0] address);
      case (address)
        REGISTER_ID: return CHIP_ID;
        REGISTER_PARAMS: return 32'(comparators);
        REGISTER_WINDOW: return 32'd6;
        REGISTER_TRIGGER_INDEX: return 32'hFFFF_FFFF;
        default: return 32'd0;
      endcase
    endfunction

    function automatic logic [31:0] stored_value(logic [7:0] address, logic [31:0] value);
      if (address == REGISTER_WINDOW) return (value < 6) ? 32'd6 : (value > 12) ? 32'd12 : value;
      if (address == REGISTER_TRIGGER_ENABLE) return value & ((32'd1 << comparators) - 1);
      if (comparator_field(address) == 2) return value & 32'h0000_FFFF;
      return value;
    endfunction

    function automatic void shadow_reset();
      foreach (shadow[address]) shadow[address] = reset_value(8'(address));
    endfunction

    function automatic void shadow_write(logic [7:0] address, logic [31:0] value);
      if (writable(address)) shadow[address] = stored_value(address, value);
    endfunction

    // REGISTER WRITES
    task automatic write_registers(logic [7:0] address, logic [31:0] values [$]);
      logic [31:0] words [$];
      words = {header(OPERATION_WRITE, values.size(), address)};
      foreach (values[i]) begin
        words.push_back(values[i]);
        shadow_write(address + 8'(i), values[i]);
      end
      send_packet(words);
    endtask

    task automatic write_register(logic [7:0] address, logic [31:0] value);
      logic [31:0] values [$];
      values = {value};
      write_registers(address, values);
    endtask

    // REGISTER READS
    // Records a read whose header the caller sends.
    function automatic int open_read(logic [7:0] address, int count, bit droppable = 1'b0, bit must_drop = 1'b0);
      read_request request;
      request = new();
      request.address = address;
      request.count = count;
      request.droppable = droppable || must_drop;
      request.must_drop = must_drop;
      request.sent_before = sent.size();
      requests.push_back(request);
      pending.push_back(requests.size() - 1);
      return requests.size() - 1;
    endfunction

    task automatic request_read(logic [7:0] address, int count, output int id, input bit droppable = 1'b0,
                              input bit must_drop = 1'b0);
      id = open_read(address, count, droppable, must_drop);
      send_packet({header(OPERATION_READ, count, address)});
    endtask

    // Response beats owed to the reads in flight, tag beats included.
    function automatic int beats_owed();
      int owed;
      owed = 0;
      foreach (pending[i]) owed += 2 + 2 * requests[pending[i]].count;
      return owed;
    endfunction

    // Sends a read once the response buffer surely has room for its answer, so that reads can overlap.
    task automatic queue_read(logic [7:0] address, int count, output int id);
      int cycles;
      cycles = 0;
      while (beats_owed() + 2 + 2 * count > RESPONSE_BUFFER_BEATS) begin
        @(posedge rd_clk);
        cycles++;
        if (cycles > 20000) begin
          fail("reads in flight were never answered");
          while (pending.size() > 0) requests[pending.pop_front()].dropped = 1'b1;
        end
      end
      request_read(address, count, id);
    endtask

    task automatic wait_read(int id);
      int cycles;
      cycles = 0;
      while (!requests[id].done && !requests[id].dropped) begin
        @(posedge rd_clk);
        cycles++;
        if (cycles > 20000) begin
          fail($sformatf("no response to the read of %0d registers at 0x%02h", requests[id].count, requests[id].address));
          requests[id].dropped = 1'b1;
          foreach (pending[i]) begin
            if (pending[i] == id) begin
              pending.delete(i);
              break;
            end
          end
        end
      end
    endtask

    task automatic read_registers(logic [7:0] address, int count, output logic [31:0] values [8]);
      int id;
      request_read(address, count, id);
      wait_read(id);
      values = requests[id].values;
    endtask

    task automatic read_register(logic [7:0] address, output logic [31:0] value);
      logic [31:0] values [8];
      read_registers(address, 1, values);
      value = values[0];
    endtask

    // READOUT MONITOR
    function automatic void monitor_reset();
      in_frame = 1'b0;
      frame_type = 0;
      frame_length = 0;
      payload = {};
      offered = 1'b0;
      drain_open = 1'b0;
    endfunction

    function automatic logic [31:0] header_word(int index);
      return {drain_header[index], drain_header[index + 1]};
    endfunction

    function automatic void finish_response();
      int count;
      logic [7:0] address;
      int matched;

      count = payload[0][11:8];
      address = payload[0][7:0];
      if (payload[0][15:12] != 0) fail($sformatf("response beat 0 is 0x%04h, bits 15:12 must be zero", payload[0]));
      if (count < 1 || count > 8 || frame_length != 1 + 2 * count) begin
        fail($sformatf("response frame of length %0d for count %0d", frame_length, count));
        return;
      end

      matched = -1;
      while (pending.size() > 0 && matched < 0) begin
        int id;
        id = pending[0];
        if (requests[id].address == address && requests[id].count == count) begin
          matched = id;
          void'(pending.pop_front());
        end else if (requests[id].droppable) begin
          requests[id].dropped = 1'b1;
          void'(pending.pop_front());
        end else begin
          break;
        end
      end
      if (matched < 0) begin
        fail($sformatf("response for %0d registers at 0x%02h matches no open request", count, address));
        return;
      end

      if (requests[matched].must_drop)
        fail($sformatf("read of %0d registers at 0x%02h should have been dropped", count, address));
      for (int i = 0; i < count; i++) requests[matched].values[i] = {payload[1 + 2 * i], payload[2 + 2 * i]};
      requests[matched].done = 1'b1;
    endfunction

    function automatic void finish_drain_frame();
      case (frame_type)
        FRAME_HEADER: begin
          foreach (drain_header[i]) drain_header[i] = payload[i];
          drain_words = {};
          drain_segment_words = {};
          drain_signatures = {};
          drain_open = 1'b1;
          drain_next = FRAME_TRACE;
          drain_left = drain_header[5];
          drain_windows = (header_word(10) < SIGNATURE_WINDOWS) ? header_word(10) : SIGNATURE_WINDOWS;
          if (drain_left < 1 || drain_left > SEGMENTS) begin
            fail($sformatf("drain header gives %0d retained segments", drain_left));
            drain_left = 1;
          end
        end
        FRAME_TRACE: begin
          for (int i = 0; i < frame_length / 4; i++)
            drain_words.push_back({payload[4 * i], payload[4 * i + 1], payload[4 * i + 2], payload[4 * i + 3]});
          drain_segment_words.push_back(frame_length / 4);
          drain_left--;
          if (drain_left == 0) begin
            drain_next = FRAME_DICTIONARY;
            drain_left = WAYS;
          end
        end
        FRAME_DICTIONARY: begin
          for (int set = 0; set < SETS; set++)
            drain_dictionary[set][WAYS - drain_left] = {payload[2 * set], payload[2 * set + 1]};
          drain_left--;
          if (drain_left == 0) drain_next = FRAME_VALID;
        end
        FRAME_VALID: begin
          foreach (drain_valid[i]) drain_valid[i] = payload[i];
          drain_next = (drain_windows > 0) ? FRAME_SIGNATURE : FRAME_END;
          drain_left = drain_windows;
        end
        FRAME_SIGNATURE: begin
          for (int k = 0; k < 8; k++) drain_signatures.push_back({payload[2 * k], payload[2 * k + 1]});
          drain_left--;
          if (drain_left == 0) drain_next = FRAME_END;
        end
        default: begin
          drain_open = 1'b0;
          drains_done++;
        end
      endcase
    endfunction

    function automatic int frame_size(int kind);
      case (kind)
        FRAME_HEADER: return 16;
        FRAME_DICTIONARY: return 2 * SETS;
        FRAME_VALID: return SETS / 4;
        FRAME_SIGNATURE: return 16;
        FRAME_END: return 0;
        default: return -1;
      endcase
    endfunction

    function automatic void start_frame(logic [15:0] tag);
      frame_type = tag[15:12];
      frame_length = tag[11:0];
      payload = {};
      in_frame = 1'b1;
      tags_seen[frame_type[2:0]]++;
      if (frame_type < FRAME_RESPONSE || frame_type > FRAME_END) begin
        fail($sformatf("tag 0x%04h has no frame type", tag));
      end else if (frame_type == FRAME_HEADER && drain_open) begin
        fail("drain header inside a drain");
      end else if (frame_type > FRAME_HEADER && !drain_open) begin
        fail($sformatf("frame type %0d outside a drain", frame_type));
      end else if (frame_type > FRAME_HEADER && frame_type != drain_next) begin
        fail($sformatf("frame type %0d where the drain expects type %0d", frame_type, drain_next));
      end
      if (frame_size(frame_type) >= 0 && frame_length != frame_size(frame_type))
        fail($sformatf("frame type %0d has length %0d", frame_type, frame_length));
      if (frame_type == FRAME_TRACE && (frame_length % 4 != 0 || frame_length > 4 * SEGMENT_WORDS))
        fail($sformatf("trace frame has length %0d", frame_length));
    endfunction

    function automatic void take(logic [15:0] data);
      beats_taken++;
      if (!in_frame) start_frame(data);
      else payload.push_back(data);
      if (in_frame && payload.size() == frame_length) begin
        in_frame = 1'b0;
        if (frame_type == FRAME_RESPONSE) finish_response();
        else if (frame_type >= FRAME_HEADER && frame_type <= FRAME_END) finish_drain_frame();
      end
    endfunction

    // Requests still open when the readout has been quiet for a while are taken as dropped.
    task automatic settle_reads();
      int quiet;
      quiet = 0;
      while (quiet < 200) begin
        @(posedge rd_clk);
        quiet = (rd_valid === 1'b1 || in_frame) ? 0 : quiet + 1;
      end
      while (pending.size() > 0) begin
        int id;
        id = pending.pop_front();
        if (!requests[id].droppable)
          fail($sformatf("no response to the read of %0d registers at 0x%02h", requests[id].count, requests[id].address));
        requests[id].dropped = 1'b1;
      end
    endtask

    // RESET
    task automatic reset_chip(real length = 100.0);
      rst_n = 1'b0;
      reset_time = $realtime;
      requests.delete();
      pending.delete();
      #(length);
      rst_n = 1'b1;
      shadow_reset();
    endtask

    // First beat on the fourth rising edge of probe_clk after rst_n rises: beat() drives after the third.
    task automatic wait_first_beat();
      repeat (3) @(posedge probe_clk);
    endtask

    // REGISTER MAP CHECK
    task automatic check_register_map(bit counters_at_reset);
      int address;
      int ids [$];
      address = 0;
      ids = {};
      while (address < 256) begin
        int id;
        int count;
        count = 1 + $urandom % 8;
        if (address + count > 256) count = 256 - address;
        queue_read(8'(address), count, id);
        ids.push_back(id);
        address += count;
      end
      foreach (ids[n]) begin
        wait_read(ids[n]);
        for (int i = 0; i < requests[ids[n]].count; i++) begin
          logic [31:0] value;
          logic [7:0] register;
          value = requests[ids[n]].values[i];
          register = requests[ids[n]].address + 8'(i);
          if (register == REGISTER_CTRL) continue;
          if (!mapped(register)) expect_equal(value, 0, $sformatf("unmapped register 0x%02h", register));
          else if (writable(register) || register <= REGISTER_PARAMS)
            expect_equal(value, shadow[register], $sformatf("register 0x%02h", register));
          else if (counters_at_reset)
            expect_equal(value, reset_value(register), $sformatf("register 0x%02h after reset", register));
        end
      end
    endtask

    task automatic read_comparators();
      logic [31:0] value;
      read_register(REGISTER_PARAMS, value);
      comparators = value[3:0];
      if (value[31:4] != 0 || comparators < 4 || comparators > 12) begin
        fail($sformatf("PARAMS is 0x%08h; N_TRIG must be 4 to 12", value));
        comparators = 8;
      end
      shadow_reset();
    endtask

    // VECTOR SOURCES
    function automatic logic [31:0] fresh_vector();
      logic [31:0] vector;
      vector = $urandom;
      if (vector[31:16] == 16'hC0DE) vector[31] = 1'b0;
      return vector;
    endfunction

    // Repeats, new vectors in recently used sets and new random vectors.
    function automatic logic [31:0] mixed_vector();
      logic [31:0] vector;
      int choice;
      choice = $urandom % 100;
      if (recent.size() > 0 && choice < 35) begin
        vector = recent[$urandom % recent.size()];
      end else if (recent.size() > 0 && choice < 50) begin
        vector = vector_in_set(set_of(recent[$urandom % recent.size()]), 23'($urandom));
        if (vector[31:16] == 16'hC0DE) vector = fresh_vector();
      end else begin
        vector = fresh_vector();
      end
      recent.push_back(vector);
      if (recent.size() > 600) void'(recent.pop_front());
      return vector;
    endfunction

    // CAPTURE MODEL
    function automatic void take_arm_settings();
      trigger.comparators = comparators;
      trigger.pre_count = shadow[REGISTER_PRE_COUNT];
      trigger.post_count = shadow[REGISTER_POST_COUNT];
      trigger.enable = shadow[REGISTER_TRIGGER_ENABLE][MAXIMUM_COMPARATORS-1:0];
      for (int k = 0; k < MAXIMUM_COMPARATORS; k++) begin
        trigger.mask[k] = (k < comparators) ? shadow[REGISTER_COMPARATORS + 4 * k] : 32'd0;
        trigger.value[k] = (k < comparators) ? shadow[REGISTER_COMPARATORS + 4 * k + 1] : 32'd0;
        trigger.target[k] = (k < comparators) ? shadow[REGISTER_COMPARATORS + 4 * k + 2][15:0] : 16'd0;
      end
      signatures.window_log2 = shadow[REGISTER_WINDOW];
      drain_mark = drains_done;
      captures++;
      capture_clock();
    endfunction

    task automatic configure(logic [31:0] pre_count, logic [31:0] post_count, int window_log2, logic [31:0] enable);
      write_registers(REGISTER_PRE_COUNT, {pre_count, post_count, 32'(window_log2), enable});
    endtask

    task automatic set_comparator(int k, logic [31:0] mask, logic [31:0] value, logic [15:0] target);
      write_registers(REGISTER_COMPARATORS + 8'(4 * k), {mask, value, 32'(target)});
    endtask

    task automatic start_capture(logic [31:0] command = COMMAND_ARM);
      take_arm_settings();
      write_register(REGISTER_CTRL, command);
      idle(ARM_GAP);
      sent = {};
    endtask

    // Vectors ahead of the STOP packet in the FIFO are always captured, so it needs no gap before it.
    task automatic stop_capture();
      write_register(REGISTER_CTRL, COMMAND_STOP);
      drain_clock();
    endtask

    task automatic wait_drain_header(int mark);
      int cycles;
      cycles = 0;
      drain_clock();
      while (tags_seen[FRAME_HEADER] <= mark) begin
        @(posedge rd_clk);
        cycles++;
        if (cycles > 100000) begin
          fail("no drain header");
          return;
        end
      end
    endtask

    task automatic wait_dictionary_frames(int count);
      park_probe();
      while (tags_seen[FRAME_DICTIONARY] < count) @(posedge rd_clk);
      unpark_probe();
    endtask

    task automatic wait_drain(output bit ended);
      int cycles;
      cycles = 0;
      ended = 1'b1;
      drain_clock();
      park_probe();
      while (drains_done <= drain_mark && ended) begin
        @(posedge rd_clk);
        cycles++;
        if (cycles > 60000) begin
          fail("drain did not end");
          ended = 1'b0;
        end
      end
      unpark_probe();
    endtask

    // Names the code that holds a bit of the model's trace, for fault reports.
    function automatic string code_at(int number, int position);
      int first;
      int offset;
      first = coder.segment_first[number];
      offset = 0;
      for (int i = first; i < coder.codes.size(); i++) begin
        if (position < offset + coder.codes[i].length)
          return $sformatf("vector %0d (%08h), model code %s", i, coder.codes[i].vector, code_text(coder.codes[i]));
        offset += coder.codes[i].length;
      end
      return "padding";
    endfunction

    task automatic check_trace();
      int base;
      base = 0;
      for (int j = 0; j < coder.retained(); j++) begin
        int number;
        int words;
        number = coder.oldest() + j;
        words = drain_segment_words[j];
        expect_equal(words, coder.words_of(number), $sformatf("words drained of segment %0d", number));
        for (int w = 0; w < words && w < coder.written_words(number); w++) begin
          if (drain_words[base + w] !== coder.word(number, w)) begin
            logic [63:0] difference;
            int position;
            difference = drain_words[base + w] ^ coder.word(number, w);
            position = 64 * w;
            while (!difference[63 - position % 64]) position++;
            fail($sformatf("segment %0d word %0d is %016h, expected %016h; first wrong bit %0d lies in %s",
                           number, w, drain_words[base + w], coder.word(number, w), position, code_at(number, position)));
            break;
          end
        end
        base += words;
      end
    endtask

    task automatic check_dictionary();
      int faults;
      faults = 0;
      for (int set = 0; set < SETS; set++) begin
        for (int way = 0; way < WAYS; way++) begin
          bit valid;
          valid = drain_valid[set / 4][4 * (set % 4) + way];
          if (valid != coder.valid[set][way] || (valid && drain_dictionary[set][way] !== coder.entry[set][way])) begin
            faults++;
            if (faults <= 3)
              fail($sformatf("dictionary set %0d way %0d is %0b/%08h, expected %0b/%08h", set, way, valid,
                             drain_dictionary[set][way], coder.valid[set][way], coder.entry[set][way]));
          end
        end
      end
    endtask

    task automatic check_decode(logic [31:0] expected [$], int first_index, int count, int last_bits);
      decoder.words = drain_words;
      decoder.segment_words = drain_segment_words;
      decoder.last_bits = last_bits;
      decoder.drained = drain_dictionary;
      if (!decoder.run()) begin
        fail($sformatf("drained trace does not decode: %s", decoder.error));
        return;
      end
      expect_equal(decoder.vectors.size(), count - first_index, "decoded vectors");
      foreach (decoder.vectors[i]) begin
        if (first_index + i >= count) break;
        if (decoder.vectors[i] !== expected[first_index + i]) begin
          fail($sformatf("decoded vector %0d is %08h, sent %08h (code %s)", first_index + i, decoder.vectors[i],
                         expected[first_index + i], code_text(decoder.codes[i])));
          break;
        end
      end
    endtask

    task automatic check_signatures();
      for (int w = 0; w < signatures.retained(); w++) begin
        for (int k = 0; k < 8; k++) begin
          if (drain_signatures[8 * w + k] !== signatures.signature(w, k)) begin
            fail($sformatf("retained window %0d MISR %0d is %08h, expected %08h", w, k, drain_signatures[8 * w + k],
                           signatures.signature(w, k)));
            return;
          end
        end
      end
    endtask

    // Shows where the drained vectors part from the expected ones when the count is already wrong.
    task automatic explain_count(logic [31:0] expected [$], int count);
      int first_index;
      first_index = header_word(8);
      decoder.words = drain_words;
      decoder.segment_words = drain_segment_words;
      decoder.last_bits = drain_header[7];
      decoder.drained = drain_dictionary;
      if (!decoder.run()) begin
        fail($sformatf("drained trace does not decode: %s", decoder.error));
        return;
      end
      foreach (decoder.vectors[i]) begin
        if (first_index + i >= expected.size() || decoder.vectors[i] !== expected[first_index + i]) begin
          fail($sformatf("decoded vector %0d is %08h, sent %08h; decoded from there: %08h %08h %08h %08h",
                         first_index + i, decoder.vectors[i],
                         (first_index + i < expected.size()) ? expected[first_index + i] : 32'hXXXX_XXXX,
                         decoder.vectors[i], (i + 1 < decoder.vectors.size()) ? decoder.vectors[i + 1] : 32'hXXXX_XXXX,
                         (i + 2 < decoder.vectors.size()) ? decoder.vectors[i + 2] : 32'hXXXX_XXXX,
                         (i + 3 < decoder.vectors.size()) ? decoder.vectors[i + 3] : 32'hXXXX_XXXX));
          return;
        end
      end
    endtask

    // Decides the stop point from the model and compares the whole drain with it.
    // sticky: STATUS bits 10:7 expected at the stop, -1 if not known; drop_count likewise.
    task automatic check_capture(logic [31:0] expected [$], int sticky = -1, int drop_count = -1, bit read_back = 1'b1);
      int count;
      longint limit;
      int low;
      int high;
      bit early;
      bit early_known;
      logic [15:0] status;
      int retained;

      count = header_word(1);
      status = drain_header[0];
      retained = drain_header[5];

      // STOP POINT
      trigger.run(expected, expected.size());
      limit = expected.size();
      if (trigger.stop_count() >= 0 && trigger.stop_count() < limit) limit = trigger.stop_count();
      coder.arm();
      for (int i = 0; i < limit && coder.early_stop_index < 0; i++) void'(coder.code(expected[i], i == trigger.trigger_index));
      early = coder.early_stop_index >= 0;
      early_known = 1'b1;
      if (early) begin
        low = coder.early_stop_index + 1;
        high = (coder.early_stop_index + 5 < limit) ? coder.early_stop_index + 5 : int'(limit);
        if (count < low || count > high) fail($sformatf("early stop captured %0d vectors, expected %0d to %0d", count, low, high));
        early_known = (longint'(coder.early_stop_index) + 1 != limit);
      end else begin
        expect_equal(count, limit, "vectors captured");
      end
      if (count > expected.size() || count < 0) begin
        explain_count(expected, count);
        return;
      end

      // MODEL AT THE STOP
      trigger.run(expected, count);
      coder.arm();
      for (int i = 0; i < count; i++) void'(coder.code(expected[i], i == trigger.trigger_index));
      signatures.run(expected, count);

      // HEADER
      if (!(status[2:0] inside {STATE_CAPTURE, STATE_POST_TRIGGER, STATE_FLUSH}) || status[3] || status[15:11] != 0)
        fail($sformatf("drain header status 0x%04h", status));
      expect_equal(status[STATUS_TRIGGERED], trigger.trigger_index >= 0, "drain header status.triggered");
      if (early_known) expect_equal(status[STATUS_EARLY_STOP], early, "drain header status.early_stop");
      if (sticky >= 0) expect_equal(status[10:7], sticky, "drain header sticky status bits 10:7");
      expect_equal(header_word(3), (trigger.trigger_index >= 0) ? trigger.trigger_index : 32'hFFFF_FFFF, "drain header trigger index");
      expect_equal(retained, coder.retained(), "drain header retained segments");
      expect_equal(drain_header[6], 16'(coder.oldest()), "drain header oldest segment");
      expect_equal(drain_header[7], coder.segment_bits, "drain header bits in the last segment");
      expect_equal(header_word(8), coder.segment_first[coder.oldest()], "drain header first index of the oldest segment");
      expect_equal(header_word(10), signatures.written, "drain header windows written");
      expect_equal(drain_header[12], signatures.last_count, "drain header vectors in the last window");
      expect_equal(drain_header[13], signatures.window_log2, "drain header WINDOW of the capture");
      if (drop_count >= 0) expect_equal(header_word(14), drop_count, "drain header DROP_COUNT");

      // TRACE, DICTIONARY, DECODE AND SIGNATURES
      if (retained != coder.retained() || drain_segment_words.size() != retained) return;
      check_trace();
      check_dictionary();
      check_decode(expected, header_word(8), count, drain_header[7]);
      check_signatures();

      // REGISTERS AFTER THE DRAIN
      if (read_back) begin
        int status_id;
        int count_id;
        int occurrence_ids [MAXIMUM_COMPARATORS];
        logic [31:0] value;

        idle(10);
        queue_read(REGISTER_STATUS, 1, status_id);
        queue_read(REGISTER_VECTOR_COUNT, 2, count_id);
        for (int k = 0; k < comparators; k++) queue_read(REGISTER_COMPARATORS + 8'(4 * k + 3), 1, occurrence_ids[k]);

        wait_read(status_id);
        value = requests[status_id].values[0];
        expect_equal(value[2:0], STATE_IDLE, "STATUS.state after the drain");
        expect_equal(value[STATUS_TRIGGERED], trigger.trigger_index >= 0, "STATUS.triggered after the drain");
        if (early_known) expect_equal(value[STATUS_EARLY_STOP], early, "STATUS.early_stop after the drain");
        wait_read(count_id);
        expect_equal(requests[count_id].values[0], count, "VECTOR_COUNT");
        expect_equal(requests[count_id].values[1], (trigger.trigger_index >= 0) ? trigger.trigger_index : 32'hFFFF_FFFF,
                     "TRIGGER_INDEX");
        for (int k = 0; k < comparators; k++) begin
          wait_read(occurrence_ids[k]);
          expect_equal(requests[occurrence_ids[k]].values[0], trigger.occurrences[k], $sformatf("OCCURRENCES_%0d", k));
        end
      end
      $display("capture %0d: %0d vectors, %0d segments of %0d, %0d decoded, %0d windows, early stop %0b", captures,
               count, retained, coder.segment + 1, decoder.vectors.size(), signatures.written, early);
    endtask

    task automatic finish_capture(int sticky = -1, int drop_count = -1, bit read_back = 1'b1);
      bit ended;
      wait_drain(ended);
      if (ended) check_capture(sent, sticky, drop_count, read_back);
    endtask

    // RUN: REGISTERS
    task automatic run_registers();
      logic [31:0] value;
      logic [31:0] values [8];
      int id;
      int ids [$];
      int mark;
      logic [7:0] drain_reads [6];

      drain_reads = '{REGISTER_PRE_COUNT, REGISTER_POST_COUNT, REGISTER_WINDOW, REGISTER_TRIGGER_ENABLE,
                      REGISTER_COMPARATORS, REGISTER_COMPARATORS + 8'd1};
      step = "reset values";
      check_register_map(1'b1);

      step = "write sweep";
      begin
        int address;
        address = 0;
        while (address < 256) begin
          logic [31:0] words [$];
          int count;
          count = 1 + $urandom % 8;
          if (address + count > 256) count = 256 - address;
          words = {};
          for (int i = 0; i < count; i++) begin
            if (address + i == REGISTER_CTRL) words.push_back(32'd0);
            else if (address + i == REGISTER_WINDOW) words.push_back($urandom % 16);
            else words.push_back($urandom);
          end
          write_registers(8'(address), words);
          address += count;
        end
      end
      check_register_map(1'b1);

      step = "WINDOW clamp";
      for (int window_log2 = 0; window_log2 < 16; window_log2++) begin
        write_register(REGISTER_WINDOW, window_log2);
        read_register(REGISTER_WINDOW, value);
        expect_equal(value, stored_value(REGISTER_WINDOW, window_log2), $sformatf("WINDOW after writing %0d", window_log2));
      end

      step = "drop count";
      for (int i = 0; i < 37; i++) send_vector(fresh_vector());
      idle(ARM_GAP);
      read_register(REGISTER_DROP_COUNT, value);
      expect_equal(value, 37, "DROP_COUNT after 37 vectors in idle");

      step = "CLEAR";
      send_packet({header(4'd0, 1, REGISTER_PRE_COUNT), 32'h1234_5678});
      read_registers(REGISTER_STATUS, 1, values);
      expect_equal(values[0], 32'h0000_0400, "STATUS after a bad packet");
      write_register(REGISTER_CTRL, COMMAND_CLEAR);
      read_registers(REGISTER_STATUS, 1, values);
      expect_equal(values[0], 0, "STATUS after CLEAR");
      read_registers(REGISTER_OVERFLOW_COUNT, 3, values);
      expect_equal(values[0], 0, "OVERFLOW_COUNT after CLEAR");
      expect_equal(values[1], 0, "PACKET_ERROR_COUNT after CLEAR");
      expect_equal(values[2], 0, "DROP_COUNT after CLEAR");

      step = "STOP in idle";
      mark = tags_seen[FRAME_HEADER];
      write_register(REGISTER_CTRL, COMMAND_STOP);
      idle(100);
      read_register(REGISTER_STATUS, value);
      expect_equal(value, 0, "STATUS after STOP in idle");
      expect_equal(tags_seen[FRAME_HEADER], mark, "drains after STOP in idle");

      // CAPTURE WITH READS AND A STALLED HOST
      step = "reads during capture";
      ready_mode = READY_STALLS;
      for (int k = 0; k < comparators; k++) set_comparator(k, 32'hFFFF_0000, 32'hC0DE_0000, 16'd0);
      configure(0, 0, 9, 0);
      start_capture();
      ids = {};
      for (int i = 0; i < 400; i++) begin
        send_vector(mixed_vector());
        if (i % 80 == 40) begin
          request_read((i % 160 == 40) ? REGISTER_STATUS : REGISTER_VECTOR_COUNT, 1, id);
          ids.push_back(id);
        end
        if (i == 180) write_register(REGISTER_CTRL, COMMAND_ARM);
      end
      foreach (ids[i]) begin
        wait_read(ids[i]);
        if (requests[ids[i]].address == REGISTER_STATUS) begin
          logic [31:0] expected_status;
          expected_status = STATE_CAPTURE | ((requests[ids[i]].sent_before > 180) ? 32'h80 : 32'h0);
          expect_equal(requests[ids[i]].values[0], expected_status, "STATUS during capture");
        end else if (requests[ids[i]].values[0] < requests[ids[i]].sent_before
                     || requests[ids[i]].values[0] > requests[ids[i]].sent_before + 16) begin
          fail($sformatf("VECTOR_COUNT read %0d with %0d vectors sent before the read", requests[ids[i]].values[0],
                         requests[ids[i]].sent_before));
        end
      end

      // Six small reads at the drain header fit the response buffer and leave it one frame gap at a time.
      step = "reads during drain";
      mark = tags_seen[FRAME_HEADER];
      stop_capture();
      wait_drain_header(mark);
      ids = {};
      foreach (drain_reads[i]) begin
        request_read(drain_reads[i], 1, id);
        ids.push_back(id);
      end
      finish_capture(4'b0001, -1, 1'b0);
      settle_reads();
      foreach (drain_reads[i]) expect_equal(requests[ids[i]].values[0], shadow[drain_reads[i]], "register read in a drain");
      read_register(REGISTER_OVERFLOW_COUNT, value);
      expect_equal(value, 0, "OVERFLOW_COUNT after a capture with a stalled host");
      read_register(REGISTER_STATUS, value);
      expect_equal(value, 32'h0000_0080, "STATUS after a capture with an ignored arm");
      write_register(REGISTER_CTRL, COMMAND_CLEAR);
      read_register(REGISTER_STATUS, value);
      expect_equal(value, 0, "STATUS after CLEAR");

      // ARM WITH CLEAR, THEN ALL THREE COMMANDS IN CAPTURE
      step = "CTRL with several commands";
      ready_mode = READY_RANDOM;
      send_packet({header(4'd15, 1, REGISTER_PRE_COUNT), 32'd5});
      idle(ARM_GAP);
      configure(0, 0, 6, 0);
      start_capture(COMMAND_ARM | COMMAND_CLEAR);
      read_register(REGISTER_STATUS, value);
      expect_equal(value, STATE_CAPTURE, "STATUS after ARM with CLEAR");
      for (int i = 0; i < 500; i++) send_vector(mixed_vector());
      idle(ARM_GAP);
      mark = tags_seen[FRAME_HEADER];
      write_register(REGISTER_CTRL, COMMAND_ARM | COMMAND_STOP | COMMAND_CLEAR);
      wait_drain_header(mark);
      read_register(REGISTER_STATUS, value);
      if (!(value[2:0] inside {STATE_FLUSH, STATE_DRAIN}) || value[10:3] != 8'b0000_1000)
        fail($sformatf("STATUS in a drain with an arm pending is 0x%08h", value));

      // With the buffer empty and a dictionary frame holding the stream, the first count-8 read takes
      // 18 of the 32 response beats, so the next two cannot fit and must be dropped.
      step = "read_dropped";
      wait_dictionary_frames(tags_seen[FRAME_DICTIONARY] + 1);
      ids = {};
      request_read(REGISTER_COMPARATORS, 8, id);
      ids.push_back(id);
      request_read(REGISTER_COMPARATORS + 8'd8, 8, id, 1'b0, 1'b1);
      request_read(REGISTER_COMPARATORS + 8'd16, 8, id, 1'b0, 1'b1);
      finish_capture(0, -1, 1'b0);
      settle_reads();
      for (int i = 0; i < 8; i++)
        if (i % 4 != 3) expect_equal(requests[ids[0]].values[i], shadow[REGISTER_COMPARATORS + i], "register read in a drain");
      idle(ARM_GAP);
      read_register(REGISTER_STATUS, value);
      expect_equal(value, STATE_CAPTURE | 32'h100, "STATUS after the pending arm acted");

      step = "empty capture";
      ready_mode = READY_ALWAYS;
      take_arm_settings();
      sent = {};
      stop_capture();
      finish_capture(4'b0010, 0);

      // A read one probe cycle after an ignored ARM must see STATUS.arm_ignored with the state it left alone.
      step = "STATUS right after an ignored ARM";
      set_comparator(0, 32'hFFFF_FFFF, 32'hC0DE_7777, 16'd1);
      configure(0, 100000, 6, 32'd1);
      start_capture(COMMAND_ARM | COMMAND_CLEAR);
      for (int i = 0; i < 100; i++) send_vector(mixed_vector());
      expect_status_after_arm(STATE_CAPTURE | 32'h080, "in capture");
      write_register(REGISTER_CTRL, COMMAND_CLEAR);
      read_register(REGISTER_STATUS, value);
      expect_equal(value, STATE_CAPTURE, "STATUS after CLEAR in capture");
      send_vector(32'hC0DE_7777);
      for (int i = 0; i < 50; i++) send_vector(mixed_vector());
      expect_status_after_arm(STATE_POST_TRIGGER | 32'h090, "in post-trigger");
      for (int i = 0; i < 50; i++) send_vector(mixed_vector());
      stop_capture();
      finish_capture(0, -1);
    endtask

    // The probe and core clocks drift against each other, so the four tries meet the read at different phases.
    task automatic expect_status_after_arm(logic [31:0] expected, string what);
      for (int k = 0; k < 4; k++) begin
        int id;
        idle(1 + k);
        send_packet({32'h1100_0002, COMMAND_ARM});
        id = open_read(REGISTER_STATUS, 1);
        send_packet({32'h2100_0003});
        wait_read(id);
        expect_equal(requests[id].values[0], expected, $sformatf("STATUS one probe cycle after an ARM %s, try %0d", what, k));
        write_register(REGISTER_CTRL, COMMAND_CLEAR);
      end
    endtask

    // RUN: CAPTURES WITH TRIGGERS, WRAPS AND WINDOWS
    task automatic run_capture();
      logic [31:0] marker;
      logic [31:0] pattern;

      // Trigger before the ring wraps, on the third match after PRE_COUNT; a WINDOW write waits for the next arm.
      step = "trigger before the wrap";
      ready_mode = READY_RANDOM;
      pattern = 32'hC0DE_0000;
      set_comparator(0, 32'hFFFF_0000, pattern, 16'd3);
      set_comparator(1, 32'hFFFF_FFFF, 32'h0000_0001, 16'd1);
      set_comparator(2, 32'h0000_000F, 32'h0000_0005, 16'd9);
      set_comparator(3, 32'h0000_0000, 32'h0000_0000, 16'd0);
      configure(50, 400, 8, 32'b0011);
      start_capture();
      for (int i = 0; i < 1200; i++) begin
        if (i inside {30, 120, 400, 700}) send_vector(pattern | ($urandom & 32'hFFFF));
        else send_vector(mixed_vector());
        if (i == 100) write_register(REGISTER_WINDOW, 6);
      end
      finish_capture(0);

      // Trigger after many wraps, with TARGET 0 acting as 1 and the last comparator.
      step = "trigger after many wraps";
      marker = 32'hC0DE_1234;
      ready_mode = READY_ALWAYS;
      set_comparator(comparators - 1, 32'hFFFF_FFFF, marker, 16'd0);
      configure(0, 700, 6, 32'd1 << (comparators - 1));
      start_capture();
      for (int i = 0; i < 7700; i++) send_vector(mixed_vector());
      send_vector(marker);
      for (int i = 0; i < 800; i++) send_vector(mixed_vector());
      finish_capture(0);
    endtask

    // RUN: WRITE BYPASS AND SEGMENT BOUNDARIES
    function automatic logic [8:0] unused_set();
      logic [8:0] set;
      do set = 9'($urandom); while (sets_used[set]);
      sets_used[set] = 1'b1;
      return set;
    endfunction

    task automatic deliver(logic [31:0] vectors [$], delivery_t delivery, int bubble = 0);
      if (delivery == DELIVER_BURST) begin
        idle(4);
        pause_core();
      end
      foreach (vectors[i]) begin
        void'(planner.code(vectors[i], 1'b0));
        send_vector(vectors[i]);
        if (delivery == DELIVER_BUBBLES && i < vectors.size() - 1) idle(bubble);
      end
      if (delivery == DELIVER_BURST) begin
        idle(1);
        resume_core();
        idle(2);
      end
    endtask

    // Same-set patterns, each in a set of its own, delivered back to back and with bubbles.
    task automatic bypass_patterns();
      for (int variant = 0; variant < 5; variant++) begin
        delivery_t delivery;
        logic [31:0] v [8];
        logic [8:0] set;
        logic [8:0] other;
        logic [31:0] pattern [$];

        delivery = (variant == 0) ? DELIVER_BURST : (variant == 1) ? DELIVER_NORMAL : DELIVER_BUBBLES;
        for (int p = 0; p < 7; p++) begin
          set = unused_set();
          other = unused_set();
          foreach (v[i]) v[i] = vector_in_set(set, 23'($urandom));
          case (p)
            0: pattern = {v[0], v[0], v[0], v[0]};
            1: pattern = {v[0], v[1], v[0], v[1], v[0]};
            2: pattern = {v[0], v[1], v[2], v[0], v[1], v[2]};
            3: pattern = {v[0], v[1], v[2], v[3], v[4], v[0], v[1], v[2], v[3], v[4]};
            4: pattern = {v[0], v[1], v[2], v[3], v[1], v[2], v[5], v[0], v[6], v[3]};
            5: pattern = {v[0], vector_in_set(other, 23'd5), v[0], vector_in_set(other, 23'd5), v[1], v[0]};
            default: begin
              pattern = {};
              for (int i = 0; i < 24; i++) pattern.push_back(v[$urandom % 6]);
            end
          endcase
          deliver(pattern, delivery, variant - 1);
          idle(3);
        end
      end
    endtask

    function automatic logic [31:0] planner_hit(logic [8:0] avoid);
      for (int attempt = 0; attempt < 10000; attempt++) begin
        logic [8:0] set;
        int way;
        set = 9'($urandom);
        way = $urandom % WAYS;
        if (set != avoid && !sets_used[set] && planner.valid[set][way]) return planner.entry[set][way];
      end
      return 32'd0;
    endfunction

    // Fills the segment so that its boundary falls right after pattern[split - 1].
    task automatic cross_boundary(logic [31:0] pattern [$], int split);
      trc_coder trial;
      int lengths [$];
      int upper;
      int lower;
      logic [31:0] tail [$];
      logic [8:0] set;

      set = set_of(pattern[0]);
      trial = planner.copy();
      lengths = {};
      foreach (pattern[i]) begin
        code_t code;
        code = trial.code(pattern[i], 1'b0);
        lengths.push_back(code.length);
      end
      lower = CODE_ROOM;
      for (int i = 0; i < split - 1; i++) lower += lengths[i];
      upper = lower + lengths[split - 1] - 1;

      // FILLER, THEN HITS OF TWELVE BITS
      while (planner.room() > upper + 80 || planner.segment_closed) begin
        logic [31:0] vector;
        do vector = fresh_vector(); while (sets_used[set_of(vector)]);
        void'(planner.code(vector, 1'b0));
        send_vector(vector);
      end
      tail = {};
      while (planner.room() > upper) begin
        logic [31:0] vector;
        vector = planner_hit(set);
        void'(planner.code(vector, 1'b0));
        tail.push_back(vector);
      end
      if (planner.room() < lower) fail("boundary placement missed its window");

      // The last filler hits and the pattern reach F back to back.
      while (tail.size() > 6) send_vector(tail.pop_front());
      idle(4);
      pause_core();
      foreach (tail[i]) send_vector(tail[i]);
      foreach (pattern[i]) begin
        void'(planner.code(pattern[i], 1'b0));
        send_vector(pattern[i]);
      end
      idle(1);
      resume_core();
      idle(2);
      if (planner.segment_first[planner.segment_first.size() - 1] != planner.coded - (pattern.size() - split))
        fail("pattern did not straddle the segment boundary in the plan");
    endtask

    task automatic boundary_patterns(int first_case);
      for (int p = first_case; p < first_case + 3; p++) begin
        logic [31:0] v [6];
        logic [8:0] set;
        logic [31:0] pattern [$];
        int split;
        set = unused_set();
        foreach (v[i]) v[i] = vector_in_set(set, 23'($urandom));
        case (p)
          0: begin pattern = {v[0], v[0], v[0]}; split = 1; end
          1: begin pattern = {v[0], v[0], v[0]}; split = 2; end
          2: begin pattern = {v[0], v[1], v[0]}; split = 1; end
          3: begin pattern = {v[0], v[1], v[0]}; split = 2; end
          4: begin pattern = {v[0], v[1], v[2], v[3], v[4], v[0]}; split = 4; end
          default: begin pattern = {v[0], v[1], v[2], v[3], v[0], v[4], v[5], v[1]}; split = 4; end
        endcase
        cross_boundary(pattern, split);
      end
    endtask

    task automatic run_bypass();
      ready_mode = READY_ALWAYS;
      for (int capture = 0; capture < 2; capture++) begin
        step = $sformatf("bypass and boundaries %0d", capture);
        sets_used = '0;
        configure(0, 0, 12, 0);
        start_capture();
        planner.arm();
        bypass_patterns();
        boundary_patterns(3 * capture);
        bypass_patterns();
        stop_capture();
        finish_capture(0, 0);
      end
    endtask

    // RUN: LOOPS OVER DISTINCT VECTORS
    task automatic run_loops();
      logic [31:0] loop [$];
      bit [SETS-1:0] unused;

      step = "loop over 1,200 distinct vectors";
      ready_mode = READY_ALWAYS;
      loop = {};
      for (int i = 0; i < 1200; i++) loop.push_back(scramble(32'h1000_0000 + i));
      configure(0, 0, 12, 0);
      start_capture();
      for (int pass = 0; pass < 3; pass++) foreach (loop[i]) send_vector(loop[i]);
      stop_capture();
      finish_capture(0, 0);

      // Four vectors in every set fill all 2,048 entries, so the second pass must hit throughout.
      step = "loop over 2,048 vectors four per set";
      loop = {};
      for (int set = 0; set < SETS; set++)
        for (int way = 0; way < WAYS; way++) loop.push_back(vector_in_set(9'(set), 23'($urandom)));
      configure(0, 0, 12, 0);
      start_capture();
      for (int pass = 0; pass < 2; pass++) foreach (loop[i]) send_vector(loop[i]);
      stop_capture();
      finish_capture(0, 0);
      for (int i = 2048; i < coder.codes.size(); i++) begin
        if (coder.codes[i].kind != CODE_HIT) begin
          fail($sformatf("model: vector %0d of the loop misses", i));
          break;
        end
      end

      // Eight distinct vectors in a set fill its four ways and then replace each of them while fresh, so
      // every replacement must be a plain literal. The 512 sets need 4.5 segments, more than the ring
      // retains, so two captures take half of them each.
      for (int half = 0; half < 2; half++) begin
        step = $sformatf("fresh replacement in sets %0d to %0d", 256 * half, 256 * half + 255);
        configure(0, 0, 12, 0);
        start_capture();
        planner.arm();
        for (int set = 256 * half; set < 256 * half + 256; set++) begin
          logic [31:0] group [$];
          bit [WAYS-1:0] replaced;

          // A set starts only where all eight codes fit, so hits on the last vector close the segment.
          while (!planner.segment_closed && planner.room() < 7 * 36 + CODE_ROOM) begin
            void'(planner.code(sent[sent.size() - 1], 1'b0));
            send_vector(sent[sent.size() - 1]);
          end

          group = {};
          while (group.size() < 2 * WAYS) begin
            logic [31:0] vector;
            vector = vector_in_set(9'(set), 23'($urandom));
            if (!(vector inside {group})) group.push_back(vector);
          end
          replaced = '0;
          foreach (group[i]) begin
            code_t code;
            code = planner.code(group[i], 1'b0);
            if (code.kind != CODE_LITERAL) fail($sformatf("model: vector %0d of set %0d is not a literal", i, set));
            if (i >= WAYS) replaced[code.way] = 1'b1;
            send_vector(group[i]);
          end
          if (replaced != '1) fail($sformatf("model: set %0d replaced ways %04b", set, replaced));
        end
        stop_capture();
        finish_capture(0, 0);
      end
    endtask

    // RUN: PROBE FIFO OVERFLOW
    task automatic run_overflow();
      logic [31:0] values [8];
      logic [31:0] value;
      logic [31:0] expected [$];
      int resume_at;
      int gap;
      bit ended;

      step = "overflow in a capture";
      ready_mode = READY_ALWAYS;
      configure(0, 0, 12, 0);
      start_capture();
      for (int i = 0; i < 100; i++) send_vector(scramble(32'h2000_0000 + i));
      idle(10);
      pause_core();
      resume_at = 70;
      for (int i = 0; i < 300; i++) begin
        send_vector(scramble(32'h3000_0000 + i));
        if (i == resume_at) resume_core();
      end
      stop_capture();
      wait_drain(ended);

      // The trace shows which vectors the full FIFO lost; the rest must be the first 32 after the pause
      // and then an unbroken run.
      if (ended) begin
        decoder.words = drain_words;
        decoder.segment_words = drain_segment_words;
        decoder.last_bits = drain_header[7];
        decoder.drained = drain_dictionary;
        if (!decoder.run()) begin
          fail($sformatf("drained trace does not decode: %s", decoder.error));
        end else begin
          expected = decoder.vectors;
          gap = 0;
          for (int i = 0; i < expected.size() && i < sent.size(); i++) begin
            if (expected[i] != sent[i]) begin
              gap = i;
              break;
            end
          end
          expect_equal(gap, 100 + 32, "vectors kept by the full FIFO after the pause plus those before it");
          for (int i = gap; i < sent.size(); i++) begin
            if (sent[i] == expected[gap]) begin
              for (int j = 0; gap + j < expected.size(); j++)
                if (i + j >= sent.size() || expected[gap + j] != sent[i + j]) begin
                  fail($sformatf("captured vector %0d breaks the run after the overflow", gap + j));
                  break;
                end
              break;
            end
          end
          check_capture(expected, 4'b0100, 0);
        end
      end
      read_registers(REGISTER_OVERFLOW_COUNT, 2, values);
      expect_equal(values[0], 1, "OVERFLOW_COUNT after one overflow");
      expect_equal(values[1], 0, "PACKET_ERROR_COUNT after a vector overflow");

      // A write packet whose tail is lost in the full FIFO must be discarded and counted; a vector carries the mark.
      step = "overflow inside a packet";
      cut_packet();
      for (int i = 0; i < 10; i++) send_vector(fresh_vector());
      idle(ARM_GAP);
      read_registers(REGISTER_OVERFLOW_COUNT, 2, values);
      expect_equal(values[0], 2, "OVERFLOW_COUNT after an overflow inside a packet");
      expect_equal(values[1], 1, "PACKET_ERROR_COUNT after an overflow inside a packet");
      read_registers(REGISTER_COMPARATORS, 8, values);
      for (int i = 0; i < 8; i++)
        if (i % 4 != 3) expect_equal(values[i], shadow[REGISTER_COMPARATORS + i], "comparator register after a cut packet");
      read_register(REGISTER_STATUS, value);
      expect_equal(value[10:9], 2'b11, "STATUS overflow and packet_error after the cut packet");

      // The lost mark closes the open packet, and a header that carries it still starts a packet of its own.
      step = "lost mark on a header";
      cut_packet();
      write_register(REGISTER_POST_COUNT, 32'h0000_0055);
      read_registers(REGISTER_OVERFLOW_COUNT, 2, values);
      expect_equal(values[0], 3, "OVERFLOW_COUNT after a second cut packet");
      expect_equal(values[1], 2, "PACKET_ERROR_COUNT after a second cut packet");
      read_register(REGISTER_POST_COUNT, value);
      expect_equal(value, 32'h0000_0055, "POST_COUNT written by a packet whose header carries the lost mark");

      step = "framing after the overflow";
      write_register(REGISTER_COMPARATORS, 32'h5A5A_0F0F);
      read_register(REGISTER_COMPARATORS, value);
      expect_equal(value, 32'h5A5A_0F0F, "MASK_0 after the overflow");
    endtask

    // Fills the FIFO with the core stopped so that the tail of a write packet is lost; the FIFO has room again on return.
    task automatic cut_packet();
      idle(10);
      pause_core();
      for (int i = 0; i < 26; i++) send_vector(fresh_vector());
      for (int i = 0; i < 9; i++)
        beat(1'b1, 1'b1, (i == 0) ? header(OPERATION_WRITE, 8, REGISTER_COMPARATORS) : 32'hBAD0_0000 + i);
      for (int i = 0; i < 20; i++) send_vector(fresh_vector());
      idle(1);
      resume_core();
      idle(10);
    endtask

    // RUN: STOP AT EVERY FILL LEVEL OF THE LAST WORD
    task automatic run_fill();
      logic [31:0] sequence_vectors [$];
      int stops [$];
      bit [15:0] covered;
      int bits;

      // Codes are 12, 36 or 68 bits, so a word ends with a multiple of four bits: sixteen levels.
      ready_mode = READY_ALWAYS;
      sequence_vectors = {};
      for (int i = 0; i < 200; i++)
        sequence_vectors.push_back((i > 0 && $urandom % 2) ? sequence_vectors[$urandom % i] : fresh_vector());
      planner.arm();
      covered = '0;
      stops = {};
      bits = 0;
      for (int n = 1; n <= sequence_vectors.size() && covered != 16'hFFFF; n++) begin
        code_t code;
        code = planner.code(sequence_vectors[n - 1], 1'b0);
        bits += code.length;
        if (!covered[(bits % 64) / 4]) begin
          covered[(bits % 64) / 4] = 1'b1;
          stops.push_back(n);
        end
      end
      if (covered != 16'hFFFF) fail("vector sequence does not reach every fill level");

      set_comparator(0, 32'd0, 32'd0, 16'd0);
      foreach (stops[s]) begin
        step = $sformatf("stop after %0d vectors", stops[s]);
        configure(0, stops[s] - 1, 6, 32'd1);
        start_capture();
        for (int i = 0; i < stops[s] + 4; i++) send_vector(sequence_vectors[i]);
        finish_capture(0, -1, s < 2);
      end
    endtask

    // RUN: CONFIGURATION PACKETS AND ARM DURING A DRAIN
    task automatic expect_packet_errors(int count, string what);
      logic [31:0] value;
      read_register(REGISTER_PACKET_ERROR_COUNT, value);
      expect_equal(value, count, $sformatf("PACKET_ERROR_COUNT after %s", what));
    endtask

    task automatic expect_framing(string what);
      logic [31:0] value;
      logic [31:0] marker;
      marker = $urandom;
      write_register(REGISTER_PRE_COUNT, marker);
      read_register(REGISTER_PRE_COUNT, value);
      expect_equal(value, marker, $sformatf("PRE_COUNT written after %s", what));
    endtask

    task automatic run_packets();
      logic [31:0] value;
      logic [31:0] values [8];
      int errors_expected;
      int mark;
      int drops;

      ready_mode = READY_RANDOM;
      errors_expected = 0;

      step = "truncated packet, then ARM";
      configure(0, 0, 6, 0);
      send_packet({header(OPERATION_WRITE, 3, REGISTER_POST_COUNT), 32'd111, 32'd222});
      errors_expected++;
      take_arm_settings();
      send_packet({header(OPERATION_WRITE, 1, REGISTER_CTRL), COMMAND_ARM});
      idle(ARM_GAP);
      sent = {};
      read_register(REGISTER_STATUS, value);
      expect_equal(value, STATE_CAPTURE | 32'h400, "STATUS after a truncated packet and an ARM");
      for (int i = 0; i < 300; i++) send_vector(mixed_vector());
      stop_capture();
      finish_capture(4'b1000, 0);
      expect_packet_errors(errors_expected, "a truncated packet");

      step = "overlong packet";
      send_packet({header(OPERATION_WRITE, 2, REGISTER_POST_COUNT), 32'd1, 32'd2, 32'd3});
      errors_expected++;
      expect_packet_errors(errors_expected, "an overlong packet");
      expect_framing("an overlong packet");

      step = "bad operations";
      begin
        logic [3:0] operations [4];
        operations = '{4'd0, 4'd3, 4'd7, 4'd15};
        foreach (operations[i]) begin
          send_packet({header(operations[i], 1, REGISTER_POST_COUNT), 32'd77});
          errors_expected++;
          expect_framing($sformatf("op %0d", operations[i]));
        end
      end
      expect_packet_errors(errors_expected, "bad operations");

      step = "bad counts";
      send_packet({header(OPERATION_WRITE, 0, REGISTER_POST_COUNT)});
      errors_expected++;
      expect_framing("count 0");
      begin
        logic [31:0] words [$];
        words = {header(OPERATION_WRITE, 9, REGISTER_COMPARATORS)};
        for (int i = 0; i < 9; i++) words.push_back(32'hDEAD_0000 + i);
        send_packet(words);
        errors_expected++;
        expect_framing("count 9");
        words = {header(OPERATION_READ, 15, REGISTER_COMPARATORS)};
        send_packet(words);
        errors_expected++;
        expect_framing("read count 15");
        words = {header(OPERATION_WRITE, 15, REGISTER_COMPARATORS)};
        for (int i = 0; i < 15; i++) words.push_back(32'hDEAD_1000 + i);
        send_packet(words);
        errors_expected++;
        expect_framing("count 15");
      end
      expect_packet_errors(errors_expected, "bad counts");

      step = "read packet with data";
      mark = tags_seen[FRAME_RESPONSE];
      send_packet({header(OPERATION_READ, 1, REGISTER_ID), 32'd0});
      errors_expected++;
      expect_framing("a read packet with data");
      expect_equal(tags_seen[FRAME_RESPONSE], mark + 1, "responses around a read packet with data");

      // A cycle with probe_valid low splits a packet; the second part starts with a data word as header.
      step = "packet split by a cycle without a beat";
      beat(1'b1, 1'b1, header(OPERATION_WRITE, 2, REGISTER_POST_COUNT));
      beat(1'b1, 1'b1, 32'd1);
      beat(1'b0, 1'b1, 32'd0);
      beat(1'b1, 1'b1, 32'h0000_0005);
      beat(1'b0, 1'b0, 32'd0);
      errors_expected += 2;
      expect_packet_errors(errors_expected, "a split packet");
      read_register(REGISTER_POST_COUNT, value);
      expect_equal(value, shadow[REGISTER_POST_COUNT], "POST_COUNT after a split packet");

      step = "packets of eight registers";
      write_registers(REGISTER_COMPARATORS, {32'h1, 32'h2, 32'h3, 32'h4, 32'h5, 32'h6, 32'h7, 32'h8});
      read_registers(REGISTER_COMPARATORS, 8, values);
      for (int i = 0; i < 8; i++)
        if (i % 4 != 3) expect_equal(values[i], shadow[REGISTER_COMPARATORS + i], "comparator registers");
      read_registers(8'hF8, 8, values);
      for (int i = 0; i < 8; i++) expect_equal(values[i], 0, "registers at 0xF8 and above");
      write_registers(8'hFC, {32'h1, 32'h2, 32'h3, 32'h4});
      expect_framing("a write at the top of the map");
      expect_packet_errors(errors_expected, "packets that end at 0xFF");

      step = "ranges past 0xFF";
      send_packet({header(OPERATION_WRITE, 8, 8'hFC), 32'h1, 32'h2, 32'h3, 32'h4, 32'h5, 32'h6, 32'h7, 32'h8});
      errors_expected++;
      expect_framing("a write past 0xFF");
      mark = tags_seen[FRAME_RESPONSE];
      send_packet({header(OPERATION_READ, 2, 8'hFF)});
      errors_expected++;
      expect_framing("a read past 0xFF");
      expect_equal(tags_seen[FRAME_RESPONSE], mark + 1, "responses around a read past 0xFF");
      expect_packet_errors(errors_expected, "ranges past 0xFF");
      read_register(REGISTER_STATUS, value);
      expect_equal(value, 32'h400, "STATUS after the packet errors");

      // ARM DURING A DRAIN
      step = "arm during a drain";
      ready_mode = READY_ALWAYS;
      configure(0, 0, 12, 0);
      start_capture();
      for (int i = 0; i < 1000; i++) send_vector(mixed_vector());
      mark = tags_seen[FRAME_DICTIONARY];
      stop_capture();
      wait_dictionary_frames(mark + 1);
      write_register(REGISTER_CTRL, COMMAND_ARM);
      read_register(REGISTER_STATUS, value);
      expect_equal(value, STATE_DRAIN | 32'h440, "STATUS with an arm waiting for the drain");
      drops = 0;
      for (int i = 0; i < 100; i++) begin
        send_vector(fresh_vector());
        drops++;
      end
      begin
        logic [31:0] first [$];
        bit ended;
        first = sent[0:999];
        wait_drain(ended);
        if (ended) check_capture(first, 4'b1000, -1, 1'b0);
      end
      take_arm_settings();
      idle(ARM_GAP);
      sent = {};
      read_register(REGISTER_STATUS, value);
      expect_equal(value, STATE_CAPTURE | 32'h400, "STATUS after the pending arm acted");
      for (int i = 0; i < 800; i++) send_vector(mixed_vector());
      mark = tags_seen[FRAME_HEADER];
      stop_capture();
      wait_drain_header(mark);
      write_register(REGISTER_CTRL, COMMAND_STOP);
      for (int i = 0; i < 50; i++) begin
        send_vector(fresh_vector());
        drops++;
      end
      idle(1);
      begin
        logic [31:0] second [$];
        bit ended;
        second = sent[0:799];
        wait_drain(ended);
        if (ended) check_capture(second, 4'b1000);
      end
      read_register(REGISTER_DROP_COUNT, value);
      expect_equal(value, drops, "DROP_COUNT after vectors sent during two drains");

      step = "stop right after the arm";
      start_capture();
      stop_capture();
      finish_capture(4'b1000, drops);
      expect_packet_errors(errors_expected, "the packet run");

      queue_overfill();
      discard_order();
    endtask

    // DISCARD ORDER
    // Sends a read of PRE_COUNT to PACKET_ERROR_COUNT and, after the given cycles without a beat, the bad
    // packets; the read's eighth value must still be the count before them.
    task automatic read_before_discards(int spacing, logic [31:0] bad [$], ref int errors, input int added,
                                        input string what);
      int id;
      id = open_read(REGISTER_PRE_COUNT, 8);
      beat(1'b1, 1'b1, 32'h2800_0004);
      idle(spacing);
      foreach (bad[i]) beat(1'b1, 1'b1, bad[i]);
      idle(1);
      wait_read(id);
      expect_equal(requests[id].values[7], errors, $sformatf("PACKET_ERROR_COUNT read just before %s", what));
      for (int i = 0; i < 4; i++)
        expect_equal(requests[id].values[i], shadow[REGISTER_PRE_COUNT + i], $sformatf("register 0x%02h read before %s",
                     REGISTER_PRE_COUNT + i, what));
      errors += added;
    endtask

    // Fills the FIFO with core_clk stopped: 27 vectors, a read of PRE_COUNT to PACKET_ERROR_COUNT and a write of
    // eight registers, whose last data beats are lost. The next beat to enter carries the lost mark and reaches the
    // parser five core cycles after the read header.
    task automatic read_then_cut_write(output int id);
      idle(4);
      pause_core();
      for (int i = 0; i < 27; i++) send_vector(fresh_vector());
      id = open_read(REGISTER_PRE_COUNT, 8);
      beat(1'b1, 1'b1, 32'h2800_0004);
      idle(1);
      for (int i = 0; i < 9; i++)
        beat(1'b1, 1'b1, (i == 0) ? header(OPERATION_WRITE, 8, REGISTER_PRE_COUNT) : 32'h0BAD_0010 + i);
      idle(1);
      resume_core();
      idle(4);
    endtask

    task automatic expect_read_before(int id, int errors, string what);
      wait_read(id);
      expect_equal(requests[id].values[7], errors, $sformatf("PACKET_ERROR_COUNT read just before %s", what));
      for (int i = 0; i < 4; i++)
        expect_equal(requests[id].values[i], shadow[REGISTER_PRE_COUNT + i], $sformatf("register 0x%02h read before %s",
                     REGISTER_PRE_COUNT + i, what));
    endtask

    task automatic discard_order();
      logic [31:0] value;
      logic [31:0] values [8];
      logic [31:0] marker;
      int errors;
      int id;
      int ids [$];

      step = "discard after a read";
      ready_mode = READY_ALWAYS;
      read_period = 8.8;
      idle(ARM_GAP);
      read_register(REGISTER_PACKET_ERROR_COUNT, value);
      errors = value;
      for (int spacing = 1; spacing <= 6; spacing++)
        read_before_discards(spacing, {32'h0100_0000}, errors, 1, $sformatf("op 0, %0d cycles after it", spacing));
      read_before_discards(1, {32'h1000_0005}, errors, 1, "count 0");
      read_before_discards(1, {header(OPERATION_WRITE, 2, REGISTER_POST_COUNT), 32'h0BAD_0001}, errors, 1,
                           "a short write");
      read_before_discards(1, {header(OPERATION_READ, 2, 8'hFF)}, errors, 1, "a read past 0xFF");

      // A vector right after a data beat cuts the packet.
      id = open_read(REGISTER_PRE_COUNT, 8);
      beat(1'b1, 1'b1, 32'h2800_0004);
      idle(1);
      beat(1'b1, 1'b1, header(OPERATION_WRITE, 2, REGISTER_POST_COUNT));
      beat(1'b1, 1'b1, 32'h0BAD_0002);
      send_vector(fresh_vector());
      idle(1);
      wait_read(id);
      expect_equal(requests[id].values[7], errors, "PACKET_ERROR_COUNT read just before a packet cut by a vector");
      errors++;

      // A bad header of one beat with the lost mark ends the cut write and itself, two discards in one cycle.
      read_then_cut_write(id);
      send_packet({32'h0100_0000});
      expect_read_before(id, errors, "a cut write and a bad header with the lost mark");
      errors += 2;
      read_registers(REGISTER_PRE_COUNT, 8, values);
      expect_equal(values[7], errors, "PACKET_ERROR_COUNT after a cut write and a bad header with the lost mark");
      for (int i = 0; i < 4; i++)
        expect_equal(values[i], shadow[REGISTER_PRE_COUNT + i], $sformatf("register 0x%02h after a cut write",
                     REGISTER_PRE_COUNT + i));

      // Cut write ended by a good header
      marker = $urandom;
      read_then_cut_write(id);
      send_packet({header(OPERATION_WRITE, 1, REGISTER_PRE_COUNT), marker});
      expect_read_before(id, errors, "a cut write and a good header with the lost mark");
      errors++;
      shadow_write(REGISTER_PRE_COUNT, marker);
      read_registers(REGISTER_PRE_COUNT, 8, values);
      expect_equal(values[7], errors, "PACKET_ERROR_COUNT after a cut write and a good header with the lost mark");
      for (int i = 0; i < 4; i++)
        expect_equal(values[i], shadow[REGISTER_PRE_COUNT + i],
                     $sformatf("register 0x%02h after a good header with the lost mark", REGISTER_PRE_COUNT + i));

      // With core_clk stopped the read and four bad packets wait in the FIFO and then reach the parser in
      // consecutive core cycles, all before the read has taken its eighth register.
      step = "discards queued behind a read";
      idle(4);
      pause_core();
      id = open_read(REGISTER_PRE_COUNT, 8);
      beat(1'b1, 1'b1, 32'h2800_0004);
      idle(1);
      send_packet({32'h0100_0000});
      send_packet({32'h1000_0005});
      send_packet({header(OPERATION_WRITE, 3, REGISTER_COMPARATORS), 32'h0BAD_0003});
      send_packet({header(OPERATION_READ, 8, 8'hFC)});
      resume_core();
      wait_read(id);
      expect_equal(requests[id].values[7], errors, "PACKET_ERROR_COUNT read ahead of four queued bad packets");
      errors += 4;
      read_register(REGISTER_PACKET_ERROR_COUNT, value);
      expect_equal(value, errors, "PACKET_ERROR_COUNT after the discards behind reads");
      read_register(REGISTER_POST_COUNT, value);
      expect_equal(value, shadow[REGISTER_POST_COUNT], "POST_COUNT after discarded writes");

      // Four reads queued, then three bad packets with nothing behind them. A second read of eight would find
      // the first answer still in the response buffer and be dropped, so the later reads take one register.
      idle(4);
      pause_core();
      id = open_read(REGISTER_PRE_COUNT, 8);
      beat(1'b1, 1'b1, 32'h2800_0004);
      idle(1);
      ids = {};
      for (int n = 0; n < 3; n++) begin
        ids.push_back(open_read(REGISTER_PACKET_ERROR_COUNT, 1));
        beat(1'b1, 1'b1, 32'h2100_000B);
        idle(1);
      end
      send_packet({32'h0100_0000});
      send_packet({32'h1000_0005});
      send_packet({header(OPERATION_READ, 2, 8'hFF)});
      resume_core();
      expect_read_before(id, errors, "three bad packets behind four reads");
      foreach (ids[n]) begin
        wait_read(ids[n]);
        expect_equal(requests[ids[n]].values[0], errors,
                     $sformatf("PACKET_ERROR_COUNT in read %0d of four ahead of three bad packets", n + 2));
      end
      errors += 3;
      read_register(REGISTER_PACKET_ERROR_COUNT, value);
      expect_equal(value, errors, "PACKET_ERROR_COUNT after three bad packets behind four reads");

      // CLEAR, then a bad packet one cycle later: the count and the sticky bit come after the clear. The write
      // is alone or the first word of eight, at three clock phases and once queued behind a stopped core_clk.
      step = "discard after CLEAR";
      for (int k = 0; k < 3; k++) begin
        idle(k);
        clear_then_discard(1'b0, 1'b0, $sformatf("CLEAR at phase %0d", k));
        idle(k);
        clear_then_discard(1'b1, 1'b0, $sformatf("a write with CLEAR at phase %0d", k));
      end
      clear_then_discard(1'b0, 1'b1, "a queued CLEAR");
      clear_then_discard(1'b1, 1'b1, "a queued write with CLEAR");
      clear_then_discard(1'b0, 1'b1, "a queued CLEAR behind three bad packets", 3);
      clear_then_discard(1'b1, 1'b1, "a queued write with CLEAR behind two bad packets", 2);
    endtask

    // A write of eight registers from CTRL also sets PRE_COUNT to TRIGGER_ENABLE, and its read-only words are
    // ignored. Bad packets queued ahead of the CLEAR are still held in the parser when it applies.
    task automatic clear_then_discard(bit eight_words, bit queued, string what, int held = 0);
      logic [31:0] values [8];
      logic [31:0] counts [8];
      read_registers(REGISTER_VECTOR_COUNT, 2, counts);
      if (queued) begin
        idle(4);
        pause_core();
      end
      for (int i = 0; i < held; i++) send_packet({(i % 2 == 0) ? 32'h0100_0000 : 32'h1000_0005});
      if (eight_words)
        write_registers(REGISTER_CTRL, {COMMAND_CLEAR, $urandom, $urandom, 32'(6 + $urandom % 7), 32'($urandom % 16),
                                        32'h1111_1111, 32'h2222_2222, 32'h3333_3333});
      else send_packet({32'h1100_0002, COMMAND_CLEAR});
      send_packet({32'h0100_0000});
      if (queued) resume_core();
      read_registers(REGISTER_STATUS, 8, values);
      expect_equal(values[0], 32'h400, $sformatf("STATUS after %s and a bad packet", what));
      for (int i = 1; i < 5; i++)
        expect_equal(values[i], shadow[REGISTER_STATUS + i], $sformatf("register 0x%02h after %s", REGISTER_STATUS + i, what));
      expect_equal(values[5], counts[0], $sformatf("VECTOR_COUNT after %s", what));
      expect_equal(values[6], counts[1], $sformatf("TRIGGER_INDEX after %s", what));
      expect_equal(values[7], 0, $sformatf("OVERFLOW_COUNT after %s", what));
      read_registers(REGISTER_PACKET_ERROR_COUNT, 2, values);
      expect_equal(values[0], 1, $sformatf("PACKET_ERROR_COUNT after %s and a bad packet", what));
      expect_equal(values[1], 0, $sformatf("DROP_COUNT after %s", what));
    endtask

    // PACKET QUEUE OVERFILL
    function automatic logic [31:0] burst_value(int packet, int offset);
      logic [31:0] value;
      value = {4'hC, 12'(packet), 8'(packet), 8'(offset)};
      if (offset % 4 == 2) value[31:16] = 16'd0;
      return value;
    endfunction

    task automatic write_burst(int packet);
      logic [31:0] values [$];
      for (int i = 0; i < 8; i++) values.push_back(burst_value(packet, i));
      write_registers(REGISTER_COMPARATORS, values);
    endtask

    // Reads of eight registers alternate with writes of eight at the full probe rate. Each read that fits the
    // response buffer holds the queue for eight core cycles, and with rd_clk at 8.8 ns most of them fit, so the
    // 32-word queue fills and a packet that would overfill it must be discarded whole. At the stated 50 MHz
    // the answers leave too slowly for that.
    task automatic queue_overfill();
      logic [31:0] value;
      logic [31:0] errors_before;
      int ids [$];
      int answered;
      int discarded;
      int last_packet;

      step = "packet queue overfill";
      ready_mode = READY_ALWAYS;
      read_period = 8.8;
      write_registers(REGISTER_COMPARATORS + 8'd8, {32'hA5A5_0008, 32'hA5A5_0009, 32'h0000_000A, 32'd0,
                                                     32'hA5A5_000C, 32'hA5A5_000D, 32'h0000_000E});
      write_burst(0);
      read_register(REGISTER_PACKET_ERROR_COUNT, errors_before);

      ids = {};
      for (int packet = 1; packet <= 30; packet++) begin
        int id;
        request_read(REGISTER_COMPARATORS, 8, id, 1'b1);
        ids.push_back(id);
        write_burst(packet);
      end
      idle(ARM_GAP);
      settle_reads();

      // ANSWERS
      // Every answer shows one whole write packet, never an older one than the answer before it.
      answered = 0;
      last_packet = 0;
      foreach (ids[n]) begin
        int packet;
        if (!requests[ids[n]].done) continue;
        answered++;
        packet = requests[ids[n]].values[0][15:8];
        if (packet < last_packet || packet > 30)
          fail($sformatf("answer %0d shows write %0d after write %0d", answered, packet, last_packet));
        for (int i = 0; i < 8; i++) begin
          if (i % 4 == 3) continue;
          if (requests[ids[n]].values[i] !== burst_value(packet, i)) begin
            fail($sformatf("answer %0d gives register 0x%02h as %08h, not the value %08h of write %0d", answered,
                           REGISTER_COMPARATORS + i, requests[ids[n]].values[i], burst_value(packet, i), packet));
            break;
          end
        end
        last_packet = packet;
      end
      if (answered == 0) fail("no read of the burst was answered");

      read_register(REGISTER_PACKET_ERROR_COUNT, value);
      discarded = value - errors_before;
      if (discarded < 1 || discarded > 60)
        fail($sformatf("PACKET_ERROR_COUNT rose by %0d in a burst of 60 packets that overfills the queue", discarded));

      // A packet that lost its header to the overfill would write past the burst's registers.
      step = "framing after the overfill";
      begin
        logic [31:0] values [8];
        read_registers(REGISTER_COMPARATORS + 8'd8, 8, values);
        for (int i = 0; i < 8; i++)
          if (i % 4 != 3)
            expect_equal(values[i], shadow[REGISTER_COMPARATORS + 8 + i],
                         $sformatf("register 0x%02h next to the burst", REGISTER_COMPARATORS + 8 + i));
      end
      write_burst(31);
      read_register(REGISTER_COMPARATORS + 8'd4, value);
      expect_equal(value, burst_value(31, 4), "MASK_1 after the overfill");
      $display("queue overfill: %0d of 30 reads answered, %0d packets discarded", answered, discarded);
    endtask

    // RUN: EARLY STOP
    // A vector whose model code is of the wanted kind: a repeat for a hit, else a new vector in the given sets.
    function automatic logic [31:0] vector_of_kind(trc_coder plan, code_kind_t kind, int first_set, int sets);
      for (int attempt = 0; attempt < 64; attempt++) begin
        logic [31:0] vector;
        code_t code;
        if (kind == CODE_HIT) vector = plan.codes[plan.codes.size() - 1 - $urandom % 16].vector;
        else vector = vector_in_set(9'(first_set + $urandom % sets), 23'($urandom));
        code = plan.decide(vector);
        if (code.kind == kind) return vector;
      end
      fail($sformatf("model: no vector gives a %s code", kind.name()));
      return plan.codes[plan.codes.size() - 1].vector;
    endfunction

    task automatic run_early_stop();
      logic [31:0] marker;
      int mark;
      trc_coder plan;
      int first_hit;
      int approach;
      int room_before;
      int stop_index;

      ready_mode = READY_ALWAYS;
      // The trigger lies in segment 4, so the ring has wrapped before the early stop keeps segments 4 to 7.
      step = "early stop after wraps";
      marker = scramble(32'h4100_0000 + 3010);
      set_comparator(0, 32'hFFFF_FFFF, marker, 16'd2);
      configure(2990, 32'h7FFF_FFFF, 12, 32'd1);
      start_capture();
      mark = tags_seen[FRAME_HEADER];

      // Incompressible vectors until the drain begins, with the marker once before PRE_COUNT and once after.
      // Vectors near the stop go one every 11 probe cycles, so the stop falls on the exact code.
      plan = new();
      for (int i = 0; i < 9000 && tags_seen[FRAME_HEADER] == mark; i++) begin
        logic [31:0] vector;
        vector = scramble(32'h4100_0000 + i);
        if (i inside {2400, 2995}) vector = marker;
        if (plan.trigger_segment >= 0 && plan.segment == plan.trigger_segment + 3 && plan.room() < 2 * EARLY_STOP_ROOM)
          idle(10);
        if (plan.early_stop_index < 0) void'(plan.code(vector, i == 3010));
        send_vector(vector);
      end
      finish_capture();
      if (coder.trigger_segment < 1) fail("model: the early-stop capture did not wrap before its trigger");
      stop_index = plan.early_stop_index;
      if (stop_index < 0) begin
        fail("model: the vectors sent never reach the early stop");
      end else begin
        expect_equal(header_word(1), stop_index + 1, "vectors captured at the early stop after wraps");

        // The stopping code is long enough that the bound for a hit would have let it pass.
        if (plan.codes[stop_index].kind == CODE_HIT
            || plan.segment_bits - plan.codes[stop_index].length > SEGMENT_BITS - EARLY_STOP_ROOM - 12)
          fail("model: the early stop after wraps does not test the room rule of a long code");
      end

      // The trigger is vector 0, so segment 3 is the last that may open. Its codes mix hits and literals from
      // the start, and near the end hits take the room to exactly 340 bits and then below.
      step = "early stop on hits";
      marker = 32'hC0DE_0340;
      set_comparator(0, 32'hFFFF_FFFF, marker, 16'd1);
      configure(0, 32'h7FFF_FFFF, 12, 32'd1);
      start_capture();
      plan = new();
      void'(plan.code(marker, 1'b1));
      send_vector(marker);

      // Sets 256 to 259 are filled now and left alone, so their next new vectors in segment 3 are evictions.
      for (int i = 0; i < 16; i++) begin
        logic [31:0] vector;
        vector = vector_in_set(9'(256 + i / 4), 23'($urandom));
        void'(plan.code(vector, 1'b0));
        send_vector(vector);
      end

      // FILL SEGMENTS 0 TO 2
      while (plan.segment < 3 || plan.segment_closed) begin
        logic [31:0] vector;
        vector = vector_in_set(9'($urandom % 256), 23'($urandom));
        void'(plan.code(vector, 1'b0));
        send_vector(vector);
      end

      // MIXED CODES IN SEGMENT 3
      first_hit = -1;
      while (plan.room() >= EARLY_STOP_ROOM + 4 * CODE_ROOM) begin
        logic [31:0] vector;
        code_t code;
        if (plan.coded % 3 == 1) vector = vector_of_kind(plan, CODE_HIT, 0, 256);
        else vector = vector_in_set(9'($urandom % 256), 23'($urandom));
        code = plan.code(vector, 1'b0);
        if (code.kind == CODE_HIT && first_hit < 0) first_hit = plan.segment_bits - code.length;
        send_vector(vector);
      end

      // APPROACH TO THE STOP
      // Vectors now go one every 11 probe cycles, so none follows the stopping one into the pipeline. At most
      // two evictions make the room a multiple of 12 above 352, then literals and hits bring it down to 352,
      // and two hits leave exactly 340 bits and then 328.
      approach = EARLY_STOP_ROOM + 12;
      room_before = -1;
      while (plan.early_stop_index < 0) begin
        logic [31:0] vector;
        int room;
        room = plan.room();
        if (room <= approach) vector = vector_of_kind(plan, CODE_HIT, 0, 256);
        else if ((room - approach) % 12 != 0) vector = vector_of_kind(plan, CODE_EVICTION, 256, 4);
        else if (room - approach >= 36 && plan.coded % 2 == 0) vector = vector_of_kind(plan, CODE_LITERAL, 260, 252);
        else vector = vector_of_kind(plan, CODE_HIT, 0, 256);
        room_before = room;
        void'(plan.code(vector, 1'b0));
        idle(10);
        send_vector(vector);
      end

      // Vectors after the stop must be dropped.
      for (int i = 0; i < 3; i++) begin
        idle(10);
        send_vector(vector_of_kind(plan, CODE_HIT, 0, 256));
      end

      // STOP POINT
      stop_index = plan.early_stop_index;
      if (plan.trigger_segment != 0 || plan.segment != 3) fail("model: the stop does not lie in segment 3 of the trigger");
      if (first_hit < 0 || first_hit > SEGMENT_BITS / 2) fail("model: segment 3 has no hit in its first half");
      if (plan.codes[stop_index].kind != CODE_HIT || room_before != EARLY_STOP_ROOM)
        fail($sformatf("model: the stop is a %s after %0d bits of room, not a hit after exactly %0d",
                       plan.codes[stop_index].kind.name(), room_before, EARLY_STOP_ROOM));
      finish_capture();
      expect_equal(header_word(1), stop_index + 1, "vectors captured at the early stop with spaced vectors");
    endtask

    // RUN: RESET
    task automatic expect_reset_state(string what);
      int state_id;
      int counter_id;
      queue_read(REGISTER_STATUS, 8, state_id);
      queue_read(REGISTER_PACKET_ERROR_COUNT, 2, counter_id);
      wait_read(state_id);
      for (int i = 0; i < 8; i++)
        expect_equal(requests[state_id].values[i], reset_value(REGISTER_STATUS + 8'(i)),
                     $sformatf("register 0x%02h %s", REGISTER_STATUS + i, what));
      wait_read(counter_id);
      expect_equal(requests[counter_id].values[0], 0, $sformatf("PACKET_ERROR_COUNT %s", what));
      expect_equal(requests[counter_id].values[1], 0, $sformatf("DROP_COUNT %s", what));
    endtask

    task automatic expect_quiet(int cycles, string what);
      int start;
      start = beats_taken;
      repeat (cycles) @(posedge rd_clk);
      expect_equal(beats_taken, start, $sformatf("readout beats %s", what));
    endtask

    // The core domain leaves reset on the second or third core_clk edge after the restart, and the first beat
    // may come on the second probe_clk edge after that. beat() drives after the first.
    task automatic wait_core_ready();
      repeat (3) @(posedge core_clk);
      @(posedge probe_clk);
    endtask

    // A reset with core_clk stopped: beats from the fourth probe_clk edge reach a core still in reset and must
    // leave no trace, not even a count.
    task automatic beats_with_core_in_reset(int vectors);
      real released;
      pause_core();
      reset_chip();
      released = $realtime;
      wait_first_beat();
      for (int i = 0; i < vectors; i++) send_vector(fresh_vector());
      idle(1);
      send_packet({32'h1100_0004, 32'h0000_1234});
      #(released + 1000.0 - $realtime);
      resume_core();
      #(1000.0);
      expect_reset_state($sformatf("after %0d vectors and a write while the core was in reset", vectors));
      expect_framing($sformatf("%0d vectors sent while the core was in reset", vectors));
    endtask

    // A write of eight registers whose header comes while core_clk is stopped in reset. core_clk starts right
    // after the given beat, so the probe receiver learns that the core is out of reset one or two beats later,
    // inside the packet. The whole packet must be dropped without a count.
    task automatic packet_across_core_ready(int resume_beat);
      logic [31:0] words [$];
      string what;
      what = $sformatf("a write with core_clk started at beat %0d of it", resume_beat);
      pause_core();
      reset_chip();
      wait_first_beat();
      idle(1);
      words = {header(OPERATION_WRITE, 8, REGISTER_PRE_COUNT)};
      for (int i = 1; i <= 8; i++) words.push_back(32'h0BAD_2000 + i);
      foreach (words[i]) begin
        beat(1'b1, 1'b1, words[i]);
        if (i == resume_beat) resume_core();
      end
      idle(ARM_GAP);
      expect_reset_state($sformatf("after %s", what));
      expect_framing(what);
    endtask

    // core_clk starts 1 us after rst_n rises, and the first beat comes on the earliest edge allowed.
    task automatic first_beat_after_late_core(bit packet_first);
      logic [31:0] values [8];
      logic [31:0] marker;
      string what;
      marker = packet_first ? 32'h0000_5678 : 32'h0000_9ABC;
      what = packet_first ? "a write" : "a vector";
      pause_core();
      reset_chip();
      #(1000.0);
      resume_core();
      wait_core_ready();
      if (!packet_first) begin
        send_vector(fresh_vector());
        idle(1);
      end
      send_packet({32'h1100_0004, marker});
      read_registers(REGISTER_PRE_COUNT, 1, values);
      expect_equal(values[0], marker, $sformatf("PRE_COUNT after %s in the first allowed cycle after a late core_clk",
                                                what));
      read_registers(REGISTER_DROP_COUNT, 1, values);
      expect_equal(values[0], packet_first ? 0 : 1,
                   $sformatf("DROP_COUNT after %s in the first allowed cycle after a late core_clk", what));
      shadow[REGISTER_PRE_COUNT] = marker;
    endtask

    task automatic run_reset();
      logic [31:0] value;
      logic [31:0] values [8];
      int id;
      bit ended;

      ready_mode = READY_ALWAYS;

      step = "write in the first allowed cycle";
      reset_chip();
      wait_first_beat();
      write_register(REGISTER_PRE_COUNT, 32'hA5A5_0001);
      read_register(REGISTER_PRE_COUNT, value);
      expect_equal(value, 32'hA5A5_0001, "PRE_COUNT written in the first allowed cycle");

      step = "reset alone";
      write_registers(REGISTER_PRE_COUNT, {32'd9, 32'd9, 32'd9, 32'd1});
      send_packet({header(4'd0, 1, REGISTER_PRE_COUNT)});
      idle(ARM_GAP);
      reset_chip();
      wait_first_beat();
      expect_reset_state("after a reset alone");
      check_register_map(1'b1);

      // Reset while vectors flow, then a capture must start from an empty dictionary.
      step = "reset during capture";
      configure(0, 100000, 6, 1);
      set_comparator(0, 32'hFFFF_FFFF, 32'hC0DE_5555, 16'd1);
      start_capture();
      for (int i = 0; i < 600; i++) send_vector(mixed_vector());
      send_vector(32'hC0DE_5555);
      fork
        begin
          for (int i = 0; i < 300 && rst_n; i++) send_vector(mixed_vector());
          idle(1);
        end
        begin
          #1234.5;
          reset_chip();
        end
      join
      wait_first_beat();
      expect_reset_state("after a reset during capture");
      read_registers(REGISTER_COMPARATORS, 4, values);
      for (int i = 0; i < 4; i++) expect_equal(values[i], 0, "comparator 0 after a reset during capture");
      configure(0, 0, 12, 0);
      start_capture();
      for (int i = 0; i < 400; i++) send_vector(recent[i % recent.size()]);
      stop_capture();
      finish_capture(0, 0);

      step = "reset during drain";
      configure(0, 0, 12, 0);
      start_capture();
      for (int i = 0; i < 700; i++) send_vector(mixed_vector());
      stop_capture();
      wait_dictionary_frames(tags_seen[FRAME_DICTIONARY] + 2);
      repeat (317) @(posedge rd_clk);
      #3.3;
      reset_chip();
      expect_quiet(300, "after a reset during a drain");
      wait_first_beat();
      expect_reset_state("after a reset during a drain");
      configure(0, 0, 12, 0);
      start_capture();
      for (int i = 0; i < 500; i++) send_vector(mixed_vector());
      stop_capture();
      finish_capture(0, 0);

      // Reset in each core cycle of a write crossing from probe_clk to core_clk.
      step = "reset across the probe crossing";
      for (int k = 0; k < 36; k++) begin
        beat(1'b1, 1'b1, header(OPERATION_WRITE, 1, REGISTER_PRE_COUNT));
        beat(1'b1, 1'b1, 32'hFACE_0000 + k);
        beat(1'b0, 1'b0, 32'd0);
        #(k * 2.3);
        reset_chip();
        wait_first_beat();
        expect_reset_state($sformatf("after a reset %0.1f ns after the last beat of a write", 5.0 + k * 2.3));
      end

      // Reset in each rd_clk cycle of a response crossing from core_clk to rd_clk.
      step = "reset across the readout crossing";
      for (int k = 0; k < 44; k++) begin
        request_read(REGISTER_ID, 8, id, 1'b1);
        #(40.0 + k * read_period);
        reset_chip();
        expect_quiet(20, "after a reset during a response");
        wait_first_beat();
        read_register(REGISTER_ID, value);
        expect_equal(value, CHIP_ID, "ID read right after a reset during a response");
      end

      // A configuration packet in flight while reset ends must be dropped whole, never re-framed.
      step = "packet in flight at the end of reset";
      for (int k = 0; k < 4; k++) begin
        logic [31:0] words [8];
        words = '{header(OPERATION_WRITE, 1, REGISTER_CTRL), COMMAND_ARM, header(OPERATION_WRITE, 1, REGISTER_PRE_COUNT),
                  32'h0BAD_0BAD, header(OPERATION_WRITE, 1, REGISTER_CTRL), COMMAND_ARM,
                  header(OPERATION_WRITE, 1, REGISTER_POST_COUNT), 32'h0BAD_0BAD};
        fork
          reset_chip();
          begin
            #(50.0 + k * 3.7);
            for (int i = 0; i < 8; i++) beat(1'b1, 1'b1, words[(i + k) % 8]);
            beat(1'b0, 1'b0, 32'd0);
          end
        join
        idle(ARM_GAP);
        read_registers(REGISTER_STATUS, 3, values);
        expect_equal(values[0][2:0], STATE_IDLE, "STATUS.state after a packet across the end of reset");
        expect_equal(values[1], 0, "PRE_COUNT after a packet across the end of reset");
        expect_equal(values[2], 0, "POST_COUNT after a packet across the end of reset");
        expect_framing("a packet across the end of reset");
      end

      step = "vector in the first allowed cycle";
      for (int k = 0; k < 4; k++) begin
        #(k * 3.1);
        reset_chip();
        wait_first_beat();
        send_vector(fresh_vector());
        idle(1);
        write_register(REGISTER_PRE_COUNT, 32'h00C0_FFEE);
        read_registers(REGISTER_PRE_COUNT, 1, values);
        expect_equal(values[0], 32'h00C0_FFEE, "PRE_COUNT written after a vector in the first allowed cycle");
        read_register(REGISTER_DROP_COUNT, value);
        expect_equal(value, 1, "DROP_COUNT after a vector in the first allowed cycle");
      end

      step = "beats while core_clk is stopped in reset";
      beats_with_core_in_reset(40);
      beats_with_core_in_reset(5);
      packet_across_core_ready(0);
      packet_across_core_ready(4);

      step = "first beats after a late core_clk";
      first_beat_after_late_core(1'b0);
      first_beat_after_late_core(1'b1);

      // Vectors reach F back to back when core_clk stops, so the F to TOK pipeline holds vectors at the reset.
      step = "reset with core_clk stopped in a capture";
      configure(0, 0, 12, 0);
      start_capture();
      for (int i = 0; i < 200; i++) send_vector(mixed_vector());
      pause_core();
      for (int i = 0; i < 20; i++) send_vector(mixed_vector());
      resume_core();
      repeat (6) @(posedge core_clk);
      pause_core();
      for (int i = 0; i < 10; i++) send_vector(mixed_vector());
      idle(1);
      reset_chip();
      #(1000.0);
      resume_core();
      wait_core_ready();
      expect_reset_state("after a reset with core_clk stopped in a capture");

      step = "capture after the resets";
      configure(0, 0, 12, 0);
      start_capture();
      for (int i = 0; i < 300; i++) send_vector(mixed_vector());
      stop_capture();
      finish_capture(0, 0);
    endtask

    // RUN: SUSTAINED WORKLOAD
    task automatic run_workload();
      logic [31:0] value;
      logic [31:0] captured;
      real window_ns;
      int rate;

      step = "sustained workload";
      ready_mode = READY_ALWAYS;
      configure(0, 0, 9, 0);
      start_capture();
      for (int i = 0; i < 4000; i++) begin
        if (i % 64 < 8 && recent.size() > 0) send_vector(recent[recent.size() - 1 - (i % 2)]);
        else send_vector(mixed_vector());
      end
      window_ns = last_vector_time - first_vector_time + probe_period;
      stop_capture();
      finish_capture(0, 0);
      read_register(REGISTER_VECTOR_COUNT, captured);
      read_register(REGISTER_OVERFLOW_COUNT, value);
      expect_equal(value, 0, "OVERFLOW_COUNT after the workload");
      if (value != 0 || captured > sent.size()) captured = 0;
      rate = int'($floor(captured * 1000.0 / window_ns + 1.0e-6));
      $display("FIGURE sustained_mvps %0d", rate);
    endtask

    // RUN: NO STALL AT ONE VECTOR PER CORE CYCLE
    task automatic run_no_stall();
      logic [31:0] value;
      logic [31:0] v [6];

      step = "same-set bursts near the core rate";
      ready_mode = READY_ALWAYS;
      configure(0, 0, 9, 0);
      start_capture();
      for (int block = 0; block < 24; block++) begin
        logic [8:0] set;
        set = 9'($urandom);
        foreach (v[i]) v[i] = vector_in_set(set, 23'($urandom));
        for (int i = 0; i < 200; i++) begin
          case (block % 4)
            0: send_vector(v[0]);
            1: send_vector(v[i % 2]);
            2: send_vector(v[i % 5]);
            default: send_vector(v[$urandom % 6]);
          endcase
        end
      end
      stop_capture();
      finish_capture(0, 0);
      read_register(REGISTER_OVERFLOW_COUNT, value);
      expect_equal(value, 0, "OVERFLOW_COUNT with probe_clk near core_clk");
    endtask

    // RUN: TEST MODE
    // In test mode rd_data[11:0] carry the scan outputs, so registers are read only with test_mode low. While
    // scan_en is high the scan flops of a netlist shift, so only a reset brings the chip back, and what a
    // shift must leave behind is the SRAM contents.
    task automatic run_test_mode();
      logic [31:0] value;
      logic [8:0] sets [4];
      logic [31:0] shifted [$];
      int held;
      trc_coder plan;

      ready_mode = READY_ALWAYS;

      // The resets bypass their synchronizers, so the probe port takes a beat on the first edge after rst_n rises.
      step = "reset bypass in test mode";
      idle(ARM_GAP);
      test_mode = 1'b1;
      park_probe();
      reset_chip();
      probe_valid = 1'b1;
      probe_cfg = 1'b0;
      probe_data = fresh_vector();
      unpark_probe();
      for (int i = 1; i < 6; i++) send_vector(fresh_vector());
      idle(4);
      test_mode = 1'b0;
      idle(ARM_GAP);
      read_register(REGISTER_DROP_COUNT, value);
      expect_equal(value, 6, "DROP_COUNT for six vectors from the first probe_clk edge after a reset in test mode");

      // Four sets are filled, then shift runs while new vectors of the same sets come in, and a reset in
      // test mode ends it. An empty capture then drains the dictionary ways as the shift left them. The SRAM
      // models fail the run on any write edge in the shift and count the writes that the hold stopped, so
      // the step fails unless at least one write was held.
      step = "SRAM writes held in scan shift";
      foreach (sets[i]) sets[i] = 9'(128 * i + $urandom % 128);
      configure(0, 0, 12, 0);
      start_capture();
      plan = new();
      for (int way = 0; way < WAYS; way++) begin
        foreach (sets[i]) begin
          logic [31:0] vector;
          vector = vector_in_set(sets[i], 23'($urandom));
          void'(plan.code(vector, 1'b0));
          send_vector(vector);
        end
      end
      idle(ARM_GAP);

      monitor_on = 1'b0;
      held = held_writes;
      @(negedge core_clk);
      test_mode = 1'b1;
      scan_en = 1'b1;
      shifted = {};
      for (int i = 0; i < 24; i++) begin
        shifted.push_back(vector_in_set(sets[i % 4], 23'($urandom)));
        send_vector(shifted[i]);
      end
      idle(4);
      rst_n = 1'b0;
      #(20.0);
      scan_en = 1'b0;
      test_mode = 1'b0;
      $display("scan shift: %0d write port edges checked, %0d writes held", shift_edges, held_writes - held);
      if (held_writes == held) fail("no SRAM write was held during the shift, so the write hold went unchecked");
      monitor_on = 1'b1;
      reset_chip();
      wait_first_beat();

      configure(0, 0, 12, 0);
      start_capture();
      stop_capture();
      finish_capture(0, 0);
      foreach (sets[i]) begin
        for (int way = 0; way < WAYS; way++) begin
          logic [31:0] seen;
          string origin;
          seen = drain_dictionary[sets[i]][way];
          origin = "";
          foreach (shifted[n]) if (seen === shifted[n]) origin = ", a vector sent during the shift";
          if (seen !== plan.entry[sets[i]][way])
            fail($sformatf("dictionary set %0d way %0d holds %08h after a shift, written %08h before it%s", sets[i], way,
                           seen, plan.entry[sets[i]][way], origin));
        end
      end
    endtask
  endclass

  trc_bench bench = new();

  // WATCHDOG
  initial begin
    forever begin
      #10000;
      if ($realtime > watchdog_us * 1000.0) begin
        bench.fail($sformatf("watchdog: run exceeded %0.0f us", watchdog_us));
        $display("BENCH FAIL watchdog");
        $finish;
      end
    end
  end

  // PROBE PORT
  // The port falls back to no beat in any cycle that beat() leaves undriven.
  always @(posedge probe_clk) probe_cycle++;

  always @(negedge probe_clk) begin
    if (beat_cycle != probe_cycle) begin
      probe_valid = 1'b0;
      probe_cfg = 1'b0;
    end
  end

  // READOUT HANDSHAKE
  // rd_rdy changes at the falling edge, half a cycle before the chip samples it.
  always @(negedge rd_clk) begin
    case (ready_mode)
      READY_ALWAYS: rd_rdy = 1'b1;
      READY_RANDOM: rd_rdy = ($urandom % 4) != 0;
      READY_STALLS: begin
        if (stall_left > 0) begin
          stall_left--;
          rd_rdy = 1'b0;
        end else if (run_left > 0) begin
          run_left--;
          rd_rdy = 1'b1;
        end else begin
          stall_left = 20 + $urandom % 200;
          run_left = 30 + $urandom % 150;
          rd_rdy = 1'b0;
        end
      end
    endcase
  end

  // READOUT MONITOR
  always @(posedge rd_clk) begin
    if (!rst_n) begin
      if (monitor_on && $realtime - reset_time > 1.0 && rd_valid !== 1'b0) bench.fail("rd_valid is high in reset");
      bench.monitor_reset();
    end else if (monitor_on) begin
      if (offered && (rd_valid !== 1'b1 || rd_data !== offered_data))
        bench.fail("rd_valid or rd_data changed while rd_rdy was low");
      if ((in_frame || drain_open) && rd_valid !== 1'b1) begin
        gaps++;
        if (gaps <= 5) bench.fail($sformatf("gap in the readout stream inside %s", in_frame ? "a frame" : "a drain"));
      end
      if (rd_valid === 1'b1 && rd_rdy === 1'b1) bench.take(rd_data);
      offered = rd_valid === 1'b1 && rd_rdy !== 1'b1;
      offered_data = rd_data;
    end
  end

  // MAIN
  initial begin
    string test;
    int seed;

    test = "";
    seed = 1;
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    bench.shadow_reset();
    foreach (drain_dictionary[set, way]) drain_dictionary[set][way] = 32'd0;
    foreach (drain_valid[i]) drain_valid[i] = 16'd0;

    // Judge nothing before reset has acted: outputs start from any state. A register whose reset net
    // starts low sees no falling edge in simulation and is cleared only at its first clock edge, so the
    // monitor starts one rd_clk period after rst_n falls.
    monitor_on = 1'b1;
    #(0.2);
    rst_n = 1'b0;
    reset_time = $realtime + read_period;
    #(100.0);
    rst_n = 1'b1;
    bench.wait_first_beat();
    step = "identity";
    bench.read_comparators();

    case (test)
      "registers": bench.run_registers();
      "capture": bench.run_capture();
      "bypass": bench.run_bypass();
      "loops": bench.run_loops();
      "overflow": bench.run_overflow();
      "fill": bench.run_fill();
      "packets": bench.run_packets();
      "early_stop": bench.run_early_stop();
      "reset": bench.run_reset();
      "workload": bench.run_workload();
      "no_stall": bench.run_no_stall();
      "test_mode": bench.run_test_mode();
      default: bench.fail($sformatf("unknown test '%s'", test));
    endcase

    step = "end";
    bench.idle(20);
    bench.settle_reads();
    $display("test %s: %0d captures, %0d readout beats, %0.1f us simulated", test, captures, beats_taken, $realtime / 1000.0);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", errors);
    $finish;
  end
endmodule
