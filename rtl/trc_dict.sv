// Four-way dictionary lookup from the T register to the code register.
module trc_dict (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        scan_en,

  // F register and sequencer
  input  logic        f_vector_valid,
  input  logic [31:0] f_vector,
  input  logic        capture_enable,
  input  logic        t_trigger,
  input  logic        arm_clear,

  // T register
  output logic        t_valid,
  output logic [31:0] t_vector,

  // TOK register
  output logic        tok_valid,
  output logic [67:0] tok_code,
  output logic [6:0]  tok_length,
  output logic        tok_segment_start,
  output logic [1:0]  tok_slot,

  // Status
  output logic        early_stop,
  output logic        dict_busy,

  // Drain header
  output logic [2:0]  retained_segments,
  output logic [15:0] oldest_segment,
  output logic [15:0] last_segment_bits,
  output logic [31:0] oldest_first_index,

  // Drain reads
  input  logic        drain_dict_read,
  input  logic [1:0]  drain_dict_way,
  input  logic [8:0]  drain_dict_set,
  output logic [31:0] drain_dict_data,
  input  logic [6:0]  drain_valid_index,
  output logic [15:0] drain_valid_bits
);

  // T STAGE
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      t_valid <= 1'b0;
      t_vector <= '0;
    end else begin
      t_valid <= f_vector_valid & capture_enable;
      t_vector <= f_vector;
    end
  end

  // L0 STAGE
  logic [8:0]  vector_set;
  logic        l0_valid;
  logic        l0_trigger;
  logic [31:0] l0_vector;
  logic [8:0]  l0_set;
  logic        l0_drain;
  logic [1:0]  l0_drain_way;
  logic        read_enable;

  assign vector_set = t_vector[8:0] ^ t_vector[17:9] ^ t_vector[26:18] ^ {4'b0000, t_vector[31:27]};

  // Drain reads use the same address register, because the pipeline is empty during a drain.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      l0_valid <= 1'b0;
      l0_trigger <= 1'b0;
      l0_vector <= '0;
      l0_set <= '0;
      l0_drain <= 1'b0;
      l0_drain_way <= '0;
    end else begin
      l0_valid <= t_valid & ~arm_clear;
      l0_trigger <= t_valid & t_trigger;
      l0_vector <= t_vector;
      l0_set <= drain_dict_read ? drain_dict_set : vector_set;
      l0_drain <= drain_dict_read;
      l0_drain_way <= drain_dict_way;
    end
  end

  assign read_enable = l0_valid | l0_drain;

  // WAYS
  logic [3:0][31:0] read_data;
  logic [3:0]       write_enable;
  logic [8:0]       l2_set;
  logic [31:0]      l2_vector;

  trc_sram_2p_512x32 u_dict_way0 (
    .read_clk      (core_clk),
    .read_enable   (read_enable),
    .read_address  (l0_set),
    .read_data     (read_data[0]),
    .write_clk     (core_clk),
    .write_enable  (write_enable[0]),
    .write_address (l2_set),
    .write_data    (l2_vector),
    .scan_en       (scan_en)
  );

  trc_sram_2p_512x32 u_dict_way1 (
    .read_clk      (core_clk),
    .read_enable   (read_enable),
    .read_address  (l0_set),
    .read_data     (read_data[1]),
    .write_clk     (core_clk),
    .write_enable  (write_enable[1]),
    .write_address (l2_set),
    .write_data    (l2_vector),
    .scan_en       (scan_en)
  );

  trc_sram_2p_512x32 u_dict_way2 (
    .read_clk      (core_clk),
    .read_enable   (read_enable),
    .read_address  (l0_set),
    .read_data     (read_data[2]),
    .write_clk     (core_clk),
    .write_enable  (write_enable[2]),
    .write_address (l2_set),
    .write_data    (l2_vector),
    .scan_en       (scan_en)
  );

  trc_sram_2p_512x32 u_dict_way3 (
    .read_clk      (core_clk),
    .read_enable   (read_enable),
    .read_address  (l0_set),
    .read_data     (read_data[3]),
    .write_clk     (core_clk),
    .write_enable  (write_enable[3]),
    .write_address (l2_set),
    .write_data    (l2_vector),
    .scan_en       (scan_en)
  );

  // L1 STAGE
  logic        l1_valid;
  logic        l1_trigger;
  logic [31:0] l1_vector;
  logic [8:0]  l1_set;
  logic [1:0]  l1_drain_way;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      l1_valid <= 1'b0;
      l1_trigger <= 1'b0;
      l1_vector <= '0;
      l1_set <= '0;
      l1_drain_way <= '0;
    end else begin
      l1_valid <= l0_valid & ~arm_clear;
      l1_trigger <= l0_trigger;
      l1_vector <= l0_vector;
      l1_set <= l0_set;
      l1_drain_way <= l0_drain_way;
    end
  end

  // STATE PRE-READ
  logic        l2_valid;
  logic [10:0] next_state;
  logic        fresh_clear;
  logic [6:0]  group_index;
  logic [10:0] array_state;
  logic [15:0] group_valid;
  logic        newer_set_match;
  logic        older_set_match;
  logic [10:0] preread_state;
  logic        byp0_write;
  logic [8:0]  byp0_set;

  // The drain's valid read takes the group select whenever L1 holds no vector.
  assign group_index = l1_valid ? l1_set[8:2] : drain_valid_index;

  trc_dict_state u_state (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .scan_en      (scan_en),
    .arm_clear    (arm_clear),
    .fresh_clear  (fresh_clear),
    .write_enable (l2_valid),
    .write_set    (l2_set),
    .write_state  (next_state),
    .group_index  (group_index),
    .member       (l1_set[1:0]),
    .read_state   (array_state),
    .group_valid  (group_valid)
  );

  // Bypass set matches are found a cycle early, off the compare path.
  assign newer_set_match = l2_valid & (l1_set == l2_set);
  assign older_set_match = byp0_write & (l1_set == byp0_set);

  // The set that L2 updates at this edge is forwarded, and a segment opening masks every fresh bit.

  always_comb begin
    preread_state = newer_set_match ? next_state : array_state;
    if (fresh_clear) begin
      preread_state[7:4] = 4'd0;
    end
  end

  // L2 STAGE
  logic             l2_trigger;
  logic [10:0]      l2_state;
  logic             l2_newer_match;
  logic             l2_older_match;
  logic [1:0]       l2_drain_way;
  logic [3:0][31:0] rdata_q;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      l2_valid <= 1'b0;
      l2_trigger <= 1'b0;
      l2_vector <= '0;
      l2_set <= '0;
      l2_state <= '0;
      l2_newer_match <= 1'b0;
      l2_older_match <= 1'b0;
      l2_drain_way <= '0;
      drain_valid_bits <= '0;
    end else begin
      l2_valid <= l1_valid & ~arm_clear;
      l2_trigger <= l1_trigger;
      l2_vector <= l1_vector;
      l2_set <= l1_set;
      l2_state <= preread_state;
      l2_newer_match <= newer_set_match;
      l2_older_match <= older_set_match;
      l2_drain_way <= l1_drain_way;
      drain_valid_bits <= group_valid;
    end
  end

  // Read data goes straight into flops, because the read takes most of the period.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      rdata_q <= '0;
    end else begin
      rdata_q <= read_data;
    end
  end

  assign drain_dict_data = rdata_q[l2_drain_way];

  // WRITE BYPASS
  // The macro has no read-write conflict handling. A read sampled at the same edge as a write misses
  // it, so the writes of the last two edges override the read data.
  logic [1:0]  byp0_way;
  logic [31:0] byp0_data;
  logic [1:0]  byp1_way;
  logic [31:0] byp1_data;

  // L2 DECISION
  logic [3:0]       valid;
  logic [3:0]       fresh;
  logic [2:0]       plru;
  logic [3:0][31:0] entry;
  logic [3:0]       match;
  logic             hit;
  logic [1:0]       hit_way;
  logic [1:0]       victim;
  logic [1:0]       access_way;
  logic [3:0]       victim_onehot;
  logic             evict;
  logic [31:0]      replaced;
  logic [2:0]       next_plru;

  assign valid = l2_state[3:0];
  assign fresh = l2_state[7:4];
  assign plru = l2_state[10:8];

  for (genvar w = 0; w < 4; w++) begin : g_compare
    logic newer_hit;
    logic older_hit;

    assign newer_hit = l2_newer_match & byp0_write & (byp0_way == 2'(w));
    assign older_hit = l2_older_match & (byp1_way == 2'(w));
    assign entry[w] = newer_hit ? byp0_data : (older_hit ? byp1_data : rdata_q[w]);
    assign match[w] = valid[w] & (entry[w] == l2_vector);
  end

  assign hit = |match;
  assign hit_way = {match[3] | match[2], match[3] | match[1]};

  // Victim
  always_comb begin
    if (!valid[0]) begin
      victim = 2'd0;
    end else if (!valid[1]) begin
      victim = 2'd1;
    end else if (!valid[2]) begin
      victim = 2'd2;
    end else if (!valid[3]) begin
      victim = 2'd3;
    end else if (!plru[0]) begin
      victim = {1'b0, plru[1]};
    end else begin
      victim = {1'b1, plru[2]};
    end
  end

  assign victim_onehot = 4'b0001 << victim;
  assign evict = valid[victim] & ~fresh[victim];
  assign replaced = entry[victim];

  // State update
  assign access_way = hit ? hit_way : victim;

  always_comb begin
    next_plru = plru;
    if (access_way[1]) begin
      next_plru[0] = 1'b0;
      next_plru[2] = ~access_way[0];
    end else begin
      next_plru[0] = 1'b1;
      next_plru[1] = ~access_way[0];
    end
  end

  assign next_state[10:8] = next_plru;
  assign next_state[7:4] = hit ? fresh : (fresh | victim_onehot);
  assign next_state[3:0] = hit ? valid : (valid | victim_onehot);

  // The write enable comes straight from the decision; address and data come from L2 registers.
  assign write_enable = (l2_valid & ~hit) ? victim_onehot : 4'd0;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      byp0_write <= 1'b0;
      byp0_set <= '0;
      byp0_way <= '0;
      byp0_data <= '0;
      byp1_way <= '0;
      byp1_data <= '0;
    end else begin
      byp0_write <= l2_valid & ~hit & ~arm_clear;
      byp0_set <= l2_set;
      byp0_way <= victim;
      byp0_data <= l2_vector;
      byp1_way <= byp0_way;
      byp1_data <= byp0_data;
    end
  end

  // SEGMENTS
  logic [6:0] code_length;
  logic       code_start;
  logic [1:0] code_slot;
  logic       segment_close;

  trc_dict_segment u_segment (
    .core_clk           (core_clk),
    .core_rst_n         (core_rst_n),
    .scan_en            (scan_en),
    .arm_clear          (arm_clear),
    .code_valid         (l2_valid),
    .code_hit           (hit),
    .code_evict         (evict),
    .code_trigger       (l2_trigger),
    .code_length        (code_length),
    .code_start         (code_start),
    .code_slot          (code_slot),
    .segment_close      (segment_close),
    .early_stop         (early_stop),
    .retained_segments  (retained_segments),
    .oldest_segment     (oldest_segment),
    .last_segment_bits  (last_segment_bits),
    .oldest_first_index (oldest_first_index)
  );

  // Closing a segment clears every fresh bit at once, ahead of the next segment's first lookup.
  assign fresh_clear = segment_close;

  // CODE
  logic [67:0] code;

  always_comb begin
    if (hit) begin
      code = {1'b0, l2_set, hit_way, 56'd0};
    end else if (evict) begin
      code = {2'b11, victim, l2_vector, replaced};
    end else begin
      code = {2'b10, victim, l2_vector, 32'd0};
    end
  end

  // TOK STAGE
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      tok_valid <= 1'b0;
      tok_code <= '0;
      tok_length <= '0;
      tok_segment_start <= 1'b0;
      tok_slot <= '0;
    end else begin
      tok_valid <= l2_valid & ~arm_clear;
      tok_code <= code;
      tok_length <= code_length;
      tok_segment_start <= code_start;
      tok_slot <= code_slot;
    end
  end

  assign dict_busy = t_valid | l0_valid | l1_valid | l2_valid | tok_valid;

  // CHECKS
  // A vector is written only on a miss, so a set never holds it twice.
  assert property (@(posedge core_clk) !l2_valid || ((match & (match - 4'd1)) == 4'd0));

  // Drain reads share the L0 address register with vectors.
  assert property (@(posedge core_clk) !(drain_dict_read && (t_valid || l0_valid || l1_valid)));

  // A code never crosses the end of its segment.
  assert property (@(posedge core_clk) last_segment_bits <= 16'd32768);

endmodule
