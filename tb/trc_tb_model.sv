`timescale 1ns / 1ps

package trc_tb_model;

  // REGISTER MAP
  localparam logic [7:0] REGISTER_ID = 8'h00;
  localparam logic [7:0] REGISTER_PARAMS = 8'h01;
  localparam logic [7:0] REGISTER_CTRL = 8'h02;
  localparam logic [7:0] REGISTER_STATUS = 8'h03;
  localparam logic [7:0] REGISTER_PRE_COUNT = 8'h04;
  localparam logic [7:0] REGISTER_POST_COUNT = 8'h05;
  localparam logic [7:0] REGISTER_WINDOW = 8'h06;
  localparam logic [7:0] REGISTER_TRIGGER_ENABLE = 8'h07;
  localparam logic [7:0] REGISTER_VECTOR_COUNT = 8'h08;
  localparam logic [7:0] REGISTER_TRIGGER_INDEX = 8'h09;
  localparam logic [7:0] REGISTER_OVERFLOW_COUNT = 8'h0A;
  localparam logic [7:0] REGISTER_PACKET_ERROR_COUNT = 8'h0B;
  localparam logic [7:0] REGISTER_DROP_COUNT = 8'h0C;
  localparam logic [7:0] REGISTER_COMPARATORS = 8'h10;

  localparam logic [31:0] CHIP_ID = 32'h5452_4301;

  // CTRL COMMANDS
  localparam logic [31:0] COMMAND_ARM = 32'd1;
  localparam logic [31:0] COMMAND_STOP = 32'd2;
  localparam logic [31:0] COMMAND_CLEAR = 32'd4;

  // PACKET OPERATIONS
  localparam logic [3:0] OPERATION_WRITE = 4'd1;
  localparam logic [3:0] OPERATION_READ = 4'd2;

  // STATUS FIELDS
  localparam int STATE_IDLE = 0;
  localparam int STATE_CAPTURE = 1;
  localparam int STATE_POST_TRIGGER = 2;
  localparam int STATE_FLUSH = 3;
  localparam int STATE_DRAIN = 4;
  localparam int STATUS_TRIGGERED = 4;
  localparam int STATUS_EARLY_STOP = 5;
  localparam int STATUS_ARM_PENDING = 6;
  localparam int STATUS_ARM_IGNORED = 7;
  localparam int STATUS_READ_DROPPED = 8;
  localparam int STATUS_OVERFLOW = 9;
  localparam int STATUS_PACKET_ERROR = 10;

  // FRAME TYPES
  localparam int FRAME_RESPONSE = 1;
  localparam int FRAME_HEADER = 2;
  localparam int FRAME_TRACE = 3;
  localparam int FRAME_DICTIONARY = 4;
  localparam int FRAME_VALID = 5;
  localparam int FRAME_SIGNATURE = 6;
  localparam int FRAME_END = 7;

  // STORE GEOMETRY
  localparam int SETS = 512;
  localparam int WAYS = 4;
  localparam int SEGMENTS = 4;
  localparam int SEGMENT_WORDS = 512;
  localparam int RING_WORDS = 2048;
  localparam int SEGMENT_BITS = 32768;
  localparam int CODE_ROOM = 68;
  localparam int EARLY_STOP_ROOM = 340;
  localparam int SIGNATURE_WINDOWS = 128;
  localparam int MAXIMUM_COMPARATORS = 12;
  localparam int RESPONSE_BUFFER_BEATS = 32;

  localparam logic [31:0] POLYNOMIAL [8] = '{
    32'h04C1_1DB7, 32'h5A08_49E7, 32'h0000_00AF, 32'h0040_0007,
    32'h0000_00C5, 32'hA09F_76B5, 32'hA38F_D547, 32'h34B9_B5DF
  };

  typedef enum int {
    CODE_HIT,
    CODE_LITERAL,
    CODE_EVICTION
  } code_kind_t;

  typedef struct {
    code_kind_t kind;
    int length;
    logic [8:0] set;
    logic [1:0] way;
    logic [31:0] vector;
    logic [31:0] replaced;
  } code_t;

  // HASH AND VECTORS
  function automatic logic [8:0] set_of(logic [31:0] vector);
    return vector[8:0] ^ vector[17:9] ^ vector[26:18] ^ {4'b0000, vector[31:27]};
  endfunction

  function automatic logic [31:0] vector_in_set(logic [8:0] set, logic [22:0] upper);
    logic [31:0] vector;
    vector = {upper, 9'd0};
    vector[8:0] = set ^ vector[17:9] ^ vector[26:18] ^ {4'b0000, vector[31:27]};
    return vector;
  endfunction

  // Bijective mix, so distinct counters give distinct vectors.
  function automatic logic [31:0] scramble(logic [31:0] value);
    logic [31:0] mixed;
    mixed = value;
    mixed = mixed ^ (mixed >> 16);
    mixed = mixed * 32'h7FEB_352D;
    mixed = mixed ^ (mixed >> 15);
    mixed = mixed * 32'h846C_A68B;
    mixed = mixed ^ (mixed >> 16);
    return mixed;
  endfunction

  // PSEUDO-LRU
  function automatic logic [1:0] plru_victim(logic [2:0] plru);
    return plru[0] ? {1'b1, plru[2]} : {1'b0, plru[1]};
  endfunction

  function automatic logic [2:0] plru_access(logic [2:0] plru, logic [1:0] way);
    logic [2:0] next;
    next = plru;
    if (!way[1]) begin
      next[0] = 1'b1;
      next[1] = ~way[0];
    end else begin
      next[0] = 1'b0;
      next[2] = ~way[0];
    end
    return next;
  endfunction

  // CODES
  function automatic logic [67:0] code_bits(code_t code);
    case (code.kind)
      CODE_HIT: return {1'b0, code.set, code.way, 56'd0};
      CODE_LITERAL: return {2'b10, code.way, code.vector, 32'd0};
      default: return {2'b11, code.way, code.vector, code.replaced};
    endcase
  endfunction

  function automatic string code_text(code_t code);
    case (code.kind)
      CODE_HIT: return $sformatf("hit set %0d way %0d", code.set, code.way);
      CODE_LITERAL: return $sformatf("literal way %0d %08h", code.way, code.vector);
      default: return $sformatf("eviction way %0d %08h over %08h", code.way, code.vector, code.replaced);
    endcase
  endfunction

  // SIGNATURES
  function automatic logic [31:0] misr_step(logic [31:0] state, logic [31:0] vector, logic [31:0] polynomial);
    return {state[30:0], 1'b0} ^ (state[31] ? polynomial : 32'd0) ^ vector;
  endfunction

  // DICTIONARY CODER AND TRACE RING
  class trc_coder;
    logic [31:0] entry [SETS][WAYS];
    bit valid [SETS][WAYS];
    bit fresh [SETS][WAYS];
    logic [2:0] plru [SETS];
    logic [63:0] ring [RING_WORDS];
    int segment;
    int segment_bits;
    bit segment_closed;
    int segment_first [$];
    int segment_used [$];
    int coded;
    int trigger_segment;
    int early_stop_index;
    code_t codes [$];

    function new();
      arm();
    endfunction

    function void arm();
      foreach (valid[set, way]) begin
        valid[set][way] = 1'b0;
        fresh[set][way] = 1'b0;
        entry[set][way] = 32'd0;
      end
      foreach (plru[set]) plru[set] = 3'b000;
      segment = 0;
      segment_bits = 0;
      segment_closed = 1'b0;
      segment_first = {0};
      segment_used = {0};
      coded = 0;
      trigger_segment = -1;
      early_stop_index = -1;
      codes = {};
      clear_slot(0);
    endfunction

    function trc_coder copy();
      copy = new();
      copy.entry = entry;
      copy.valid = valid;
      copy.fresh = fresh;
      copy.plru = plru;
      copy.ring = ring;
      copy.segment = segment;
      copy.segment_bits = segment_bits;
      copy.segment_closed = segment_closed;
      copy.segment_first = segment_first;
      copy.segment_used = segment_used;
      copy.coded = coded;
      copy.trigger_segment = trigger_segment;
      copy.early_stop_index = early_stop_index;
    endfunction

    function void clear_slot(int number);
      for (int word = 0; word < SEGMENT_WORDS; word++) ring[SEGMENT_WORDS * (number % SEGMENTS) + word] = 64'd0;
    endfunction

    // Decision for a vector without changing any state.
    function code_t decide(logic [31:0] vector);
      code_t code;
      logic [8:0] set;
      int hit_way;
      int invalid_way;
      bit victim_fresh;

      set = set_of(vector);
      hit_way = -1;
      invalid_way = -1;
      for (int way = WAYS - 1; way >= 0; way--) begin
        if (valid[set][way] && entry[set][way] == vector) hit_way = way;
        if (!valid[set][way]) invalid_way = way;
      end

      code.set = set;
      code.vector = vector;
      code.replaced = 32'd0;
      if (hit_way >= 0) begin
        code.kind = CODE_HIT;
        code.way = hit_way[1:0];
        code.length = 12;
        return code;
      end

      code.way = (invalid_way >= 0) ? invalid_way[1:0] : plru_victim(plru[set]);
      victim_fresh = fresh[set][code.way] && !segment_closed;
      if (valid[set][code.way] && !victim_fresh) begin
        code.kind = CODE_EVICTION;
        code.replaced = entry[set][code.way];
        code.length = 68;
      end else begin
        code.kind = CODE_LITERAL;
        code.length = 36;
      end
      return code;
    endfunction

    function void open_segment();
      segment++;
      segment_bits = 0;
      segment_closed = 1'b0;
      segment_first.push_back(coded);
      segment_used.push_back(0);
      foreach (fresh[set, way]) fresh[set][way] = 1'b0;
      clear_slot(segment);
    endfunction

    function void append(code_t code);
      logic [67:0] bits;
      int base;
      bits = code_bits(code);
      base = SEGMENT_WORDS * (segment % SEGMENTS);
      for (int i = 0; i < code.length; i++) begin
        int position;
        position = segment_bits + i;
        ring[base + position / 64][63 - position % 64] = bits[67 - i];
      end
      segment_bits += code.length;
      segment_used[segment_used.size() - 1] = segment_bits;
    endfunction

    function code_t code(logic [31:0] vector, bit trigger);
      code_t result;
      if (segment_closed) open_segment();
      result = decide(vector);
      if (result.kind != CODE_HIT) begin
        entry[result.set][result.way] = vector;
        valid[result.set][result.way] = 1'b1;
        fresh[result.set][result.way] = 1'b1;
      end
      plru[result.set] = plru_access(plru[result.set], result.way);
      append(result);
      codes.push_back(result);
      coded++;

      // SEGMENT RULE
      if (trigger) trigger_segment = segment;
      if (SEGMENT_BITS - segment_bits < CODE_ROOM) segment_closed = 1'b1;

      // EARLY STOP RULE
      if (trigger_segment >= 0 && early_stop_index < 0 && segment == trigger_segment + 3
          && SEGMENT_BITS - segment_bits < EARLY_STOP_ROOM)
        early_stop_index = coded - 1;
      return result;
    endfunction

    function int length_of(logic [31:0] vector);
      code_t result;
      result = decide(vector);
      return result.length;
    endfunction

    function int room();
      return segment_closed ? SEGMENT_BITS : SEGMENT_BITS - segment_bits;
    endfunction

    function int retained();
      return (segment + 1 < SEGMENTS) ? segment + 1 : SEGMENTS;
    endfunction

    function int oldest();
      return segment + 1 - retained();
    endfunction

    function int words_of(int number);
      if (number < segment) return SEGMENT_WORDS;
      return (segment_bits + 63) / 64;
    endfunction

    // Words that hold at least one code bit; the rest of a closed segment was never written.
    function int written_words(int number);
      return (segment_used[number] + 63) / 64;
    endfunction

    function logic [63:0] word(int number, int index);
      return ring[SEGMENT_WORDS * (number % SEGMENTS) + index];
    endfunction
  endclass

  // HOST DECODER
  class trc_decoder;
    logic [63:0] words [$];
    int segment_words [$];
    int last_bits;
    logic [31:0] drained [SETS][WAYS];
    code_t codes [$];
    logic [31:0] vectors [$];
    string error;

    function logic [31:0] field(int base, int position, int count);
      logic [31:0] value;
      value = 32'd0;
      for (int i = 0; i < count; i++) begin
        int index;
        index = position + i;
        if (base + index / 64 >= words.size()) begin
          if (error == "") error = $sformatf("code runs past the drained words at bit %0d", index);
          return value;
        end
        value = {value[30:0], words[base + index / 64][63 - index % 64]};
      end
      return value;
    endfunction

    function bit parse();
      int base;
      base = 0;
      codes = {};
      for (int number = 0; number < segment_words.size(); number++) begin
        int position;
        bit last;
        last = (number == segment_words.size() - 1);
        position = 0;
        if (!last && segment_words[number] != SEGMENT_WORDS) begin
          error = $sformatf("closed segment %0d of the drain has %0d words", number, segment_words[number]);
          return 1'b0;
        end
        if (last && segment_words[number] != (last_bits + 63) / 64) begin
          error = $sformatf("last segment has %0d words for %0d bits", segment_words[number], last_bits);
          return 1'b0;
        end
        while (last ? position < last_bits : SEGMENT_BITS - position >= CODE_ROOM) begin
          code_t code;
          if (field(base, position, 1) == 0) begin
            code.kind = CODE_HIT;
            code.length = 12;
            code.set = field(base, position + 1, 9);
            code.way = field(base, position + 10, 2);
          end else begin
            code.kind = field(base, position + 1, 1) ? CODE_EVICTION : CODE_LITERAL;
            code.length = (code.kind == CODE_EVICTION) ? 68 : 36;
            code.way = field(base, position + 2, 2);
            code.vector = field(base, position + 4, 32);
            code.replaced = (code.kind == CODE_EVICTION) ? field(base, position + 36, 32) : 32'd0;
            code.set = set_of(code.vector);
            if (code.kind == CODE_EVICTION && set_of(code.replaced) != code.set && error == "")
              error = $sformatf("eviction at bit %0d of segment %0d replaces a vector of another set", position, number);
          end
          if (last && position + code.length > last_bits && error == "")
            error = $sformatf("code at bit %0d of the last segment runs past its %0d bits", position, last_bits);
          if (error != "") return 1'b0;
          codes.push_back(code);
          position += code.length;
        end
        base += segment_words[number];
      end
      return 1'b1;
    endfunction

    function bit run();
      logic [31:0] entry [SETS][WAYS];
      bit seen [SETS][WAYS];
      bit usable [SETS][WAYS];

      error = "";
      vectors = {};
      if (!parse()) return 1'b0;

      // DICTIONARY AT THE OLDEST SEGMENT
      entry = drained;
      foreach (seen[set, way]) begin
        seen[set][way] = 1'b0;
        usable[set][way] = 1'b1;
      end
      foreach (codes[i]) begin
        if (codes[i].kind != CODE_HIT && !seen[codes[i].set][codes[i].way]) begin
          seen[codes[i].set][codes[i].way] = 1'b1;
          if (codes[i].kind == CODE_EVICTION) entry[codes[i].set][codes[i].way] = codes[i].replaced;
          else usable[codes[i].set][codes[i].way] = 1'b0;
        end
      end

      // FORWARD DECODE
      foreach (codes[i]) begin
        if (codes[i].kind == CODE_HIT) begin
          if (!usable[codes[i].set][codes[i].way]) begin
            error = $sformatf("code %0d hits set %0d way %0d before any write to it", i, codes[i].set, codes[i].way);
            return 1'b0;
          end
          vectors.push_back(entry[codes[i].set][codes[i].way]);
        end else begin
          entry[codes[i].set][codes[i].way] = codes[i].vector;
          usable[codes[i].set][codes[i].way] = 1'b1;
          vectors.push_back(codes[i].vector);
        end
      end
      return 1'b1;
    endfunction
  endclass

  // SIGNATURE BANK
  class trc_signatures;
    int window_log2;
    logic [31:0] windows [$];
    int written;
    int last_count;

    function void run(logic [31:0] vectors [$], int count);
      logic [31:0] misr [8];
      int start;
      int size;

      windows = {};
      written = 0;
      last_count = 0;
      start = 0;
      size = 1 << window_log2;
      foreach (misr[k]) misr[k] = 32'd0;
      for (int i = 0; i < count; i++) begin
        foreach (misr[k]) misr[k] = misr_step(misr[k], vectors[i], POLYNOMIAL[k]);
        if (i + 1 - start == size) begin
          foreach (misr[k]) windows.push_back(misr[k]);
          written++;
          last_count = size;
          foreach (misr[k]) misr[k] = 32'd0;
          start = i + 1;
        end
      end
      if (count > start) begin
        foreach (misr[k]) windows.push_back(misr[k]);
        written++;
        last_count = count - start;
      end
    endfunction

    function int retained();
      return (written < SIGNATURE_WINDOWS) ? written : SIGNATURE_WINDOWS;
    endfunction

    function logic [31:0] signature(int retained_window, int k);
      return windows[8 * (written - retained() + retained_window) + k];
    endfunction
  endclass

  // TRIGGER UNIT
  class trc_trigger_model;
    int comparators;
    logic [31:0] pre_count;
    logic [31:0] post_count;
    logic [31:0] mask [MAXIMUM_COMPARATORS];
    logic [31:0] value [MAXIMUM_COMPARATORS];
    logic [15:0] target [MAXIMUM_COMPARATORS];
    logic [MAXIMUM_COMPARATORS-1:0] enable;
    logic [15:0] occurrences [MAXIMUM_COMPARATORS];
    int trigger_index;

    function void run(logic [31:0] vectors [$], int count);
      trigger_index = -1;
      foreach (occurrences[k]) occurrences[k] = 16'd0;
      for (int i = 0; i < count && trigger_index < 0; i++) begin
        if (i >= pre_count) begin
          bit fire;
          fire = 1'b0;
          for (int k = 0; k < comparators; k++) begin
            if ((vectors[i] & mask[k]) == (value[k] & mask[k])) begin
              if (occurrences[k] != 16'hFFFF) occurrences[k]++;
              if (enable[k] && occurrences[k] == ((target[k] == 0) ? 16'd1 : target[k])) fire = 1'b1;
            end
          end
          if (fire) trigger_index = i;
        end
      end
    endfunction

    // Vectors captured when the post-trigger count ends the capture, -1 if it does not.
    function longint stop_count();
      if (trigger_index < 0) return -1;
      return longint'(trigger_index) + 1 + longint'(post_count);
    endfunction
  endclass

endpackage
