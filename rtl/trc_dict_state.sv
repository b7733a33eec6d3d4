// Valid, fresh and PLRU flops of the 512 dictionary sets.
module trc_dict_state (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        scan_en,

  // Update from L2
  input  logic        arm_clear,
  input  logic        fresh_clear,
  input  logic        write_enable,
  input  logic [8:0]  write_set,
  input  logic [10:0] write_state,

  // Pre-read at L1
  input  logic [6:0]  group_index,
  input  logic [1:0]  member,
  output logic [10:0] read_state,
  output logic [15:0] group_valid
);

  // A set's state is {plru[2:0], fresh[3:0], valid[3:0]}.
  logic [511:0][10:0] set_state;
  logic [6:0]         kept_in;
  logic [3:0]         fresh_in;
  logic [3:0][10:0]   group_state;

  // BROADCAST UPDATE
  // Every set that is clocked during a clear takes the cleared value, so the update needs little per-set logic.
  assign kept_in = arm_clear ? 7'd0 : {write_state[10:8], write_state[3:0]};
  assign fresh_in = (arm_clear | fresh_clear) ? 4'd0 : write_state[7:4];

  // SETS
  // One clock gate serves the eleven flops of a set. A segment opening clocks every set, so the valid and
  // PLRU bits of a set that L2 does not write reload their own value.
  for (genvar s = 0; s < 512; s++) begin : g_set
    logic        select;
    logic        set_enable;
    logic        set_clk;
    logic [6:0]  kept;
    logic [3:0]  fresh;

    assign select = write_enable & (write_set == 9'(s));
    assign set_enable = select | arm_clear | fresh_clear;

    trc_clock_gate u_gate (
      .clk         (core_clk),
      .enable      (set_enable),
      .test_enable (scan_en),
      .gated_clk   (set_clk)
    );

    always_ff @(posedge set_clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        kept <= '0;
        fresh <= '0;
      end else begin
        kept <= (select | arm_clear) ? kept_in : kept;
        fresh <= fresh_in;
      end
    end

    assign set_state[s] = {kept[6:4], fresh, kept[3:0]};
  end

  // READ
  // The group of four sets is selected first, so the drain's valid read shares the wide mux.
  for (genvar j = 0; j < 4; j++) begin : g_member
    assign group_state[j] = set_state[{group_index, 2'(j)}];
    assign group_valid[4*j +: 4] = group_state[j][3:0];
  end

  assign read_state = group_state[member];

endmodule
