// Code packer and trace ring of four interleaved 512 x 64 banks.
module trc_packer (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        scan_en,

  // Codes from TOK
  input  logic        tok_valid,
  input  logic [67:0] tok_code,
  input  logic [6:0]  tok_length,
  input  logic        tok_segment_start,
  input  logic [1:0]  tok_slot,

  // Sequencer
  input  logic        arm_clear,
  input  logic        flush_start,
  output logic        packer_busy,

  // Drain read port
  input  logic        drain_trace_read,
  input  logic [10:0] drain_trace_word,
  output logic [63:0] drain_trace_data
);

  // OPEN WORD POSITION
  logic [1:0]  open_slot;
  logic [8:0]  open_word;
  logic [5:0]  open_fill;

  // BANK REGISTERS
  logic [63:0] bank_word [4];
  logic [3:0]  write_pending;
  logic [8:0]  write_address [4];
  logic [63:0] read_word [4];
  logic [63:0] bank_read_data [4];

  // DRAIN READ TRACKING
  logic        read_pending;
  logic [1:0]  read_bank;
  logic [1:0]  output_bank;

  // CODE PLACEMENT
  logic [1:0]   base_slot;
  logic [8:0]   base_word;
  logic [5:0]   base_fill;
  logic [6:0]   next_row;
  logic [7:0]   end_bit;
  logic [191:0] placed;
  logic         fills_first;
  logic         fills_second;
  logic         reaches_second;
  logic         reaches_third;
  logic         pad_open_word;

  assign base_slot = tok_segment_start ? tok_slot : open_slot;
  assign base_word = tok_segment_start ? 9'd0 : open_word;
  assign base_fill = tok_segment_start ? 6'd0 : open_fill;
  assign next_row = 7'((base_word + 9'd1) >> 2);

  assign end_bit = {2'b00, base_fill} + {1'b0, tok_length};
  assign placed = {tok_code, 124'd0} >> base_fill;

  assign fills_first = end_bit >= 8'd64;
  assign fills_second = end_bit >= 8'd128;
  assign reaches_second = end_bit > 8'd64;
  assign reaches_third = end_bit > 8'd128;

  // A segment start or a flush pads the open word with its zero tail and writes it.
  assign pad_open_word = ((tok_valid & tok_segment_start) | flush_start) & (open_fill != 6'd0);

  // OPEN WORD UPDATE
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      open_slot <= '0;
      open_word <= '0;
      open_fill <= '0;
    end else if (arm_clear) begin
      open_slot <= '0;
      open_word <= '0;
      open_fill <= '0;
    end else if (tok_valid) begin
      open_slot <= base_slot;
      open_word <= base_word + {7'd0, end_bit[7:6]};
      open_fill <= end_bit[5:0];
    end
  end

  // BANKS
  for (genvar b = 0; b < 4; b++) begin : g_bank
    logic [1:0]  relative;
    logic        load;
    logic        write_first;
    logic        write_second;
    logic        write_pad;
    logic        write_next;
    logic [8:0]  address_next;
    logic [63:0] word_next;
    logic        bank_clk;
    logic        address_clk;
    logic        read_clk;
    logic        capture;
    logic        bank_enable;
    logic        bank_write;
    logic [8:0]  bank_address;
    logic [63:0] word_q;
    logic [8:0]  address_q;
    logic [63:0] read_q;

    assign relative = 2'(b) - base_word[1:0];

    // Word contents
    assign load = tok_valid & ((relative == 2'd0) | ((relative == 2'd1) & reaches_second) | ((relative == 2'd2) & reaches_third));

    always_comb begin
      case (relative)
        2'd0: word_next = (base_fill == 6'd0 ? 64'd0 : bank_word[b]) | placed[191:128];
        2'd1: word_next = placed[127:64];
        default: word_next = placed[63:0];
      endcase
    end

    trc_clock_gate u_word_gate (
      .clk         (core_clk),
      .enable      (load),
      .test_enable (scan_en),
      .gated_clk   (bank_clk)
    );

    always_ff @(posedge bank_clk) begin
      word_q <= word_next;
    end

    assign bank_word[b] = word_q;

    // Completed and padded words
    assign write_first = tok_valid & fills_first & (relative == 2'd0);
    assign write_second = tok_valid & fills_second & (relative == 2'd1);
    assign write_pad = pad_open_word & (open_word[1:0] == 2'(b));
    assign write_next = write_first | write_second | write_pad;

    always_comb begin
      if (write_pad) begin
        address_next = {open_slot, open_word[8:2]};
      end else if (write_second) begin
        address_next = {base_slot, next_row};
      end else begin
        address_next = {base_slot, base_word[8:2]};
      end
    end

    always_ff @(posedge core_clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        write_pending[b] <= 1'b0;
      end else begin
        write_pending[b] <= write_next;
      end
    end

    trc_clock_gate u_address_gate (
      .clk         (core_clk),
      .enable      (write_next),
      .test_enable (scan_en),
      .gated_clk   (address_clk)
    );

    always_ff @(posedge address_clk) begin
      address_q <= address_next;
    end

    assign write_address[b] = address_q;

    // Macro
    assign bank_write = write_pending[b];
    assign bank_enable = write_pending[b] | (drain_trace_read & (drain_trace_word[1:0] == 2'(b)));
    assign bank_address = write_pending[b] ? write_address[b] : drain_trace_word[10:2];

    trc_sram_1p_512x64 u_ram (
      .clk          (core_clk),
      .enable       (bank_enable),
      .write_enable (bank_write),
      .address      (bank_address),
      .write_data   (bank_word[b]),
      .read_data    (bank_read_data[b]),
      .scan_en      (scan_en)
    );

    // Read capture straight from the macro
    assign capture = read_pending & (read_bank == 2'(b));

    trc_clock_gate u_read_gate (
      .clk         (core_clk),
      .enable      (capture),
      .test_enable (scan_en),
      .gated_clk   (read_clk)
    );

    always_ff @(posedge read_clk) begin
      read_q <= bank_read_data[b];
    end

    assign read_word[b] = read_q;
  end

  // DRAIN READ
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      read_pending <= 1'b0;
      read_bank <= '0;
      output_bank <= '0;
    end else begin
      read_pending <= drain_trace_read;
      read_bank <= drain_trace_word[1:0];
      if (read_pending) begin
        output_bank <= read_bank;
      end
    end
  end

  assign drain_trace_data = read_word[output_bank];

  assign packer_busy = tok_valid | (|write_pending);

  // CHECKS
  // Closing leaves the open word in bank 2 or 3, clear of the banks that a segment's first code fills.
  assert property (@(posedge core_clk) disable iff (!core_rst_n) !(tok_valid && tok_segment_start && open_fill != 6'd0) || open_word[1]);
  assert property (@(posedge core_clk) disable iff (!core_rst_n) !(drain_trace_read && (|write_pending)));
  assert property (@(posedge core_clk) disable iff (!core_rst_n) !(flush_start && tok_valid));
  assert property (@(posedge core_clk) disable iff (!core_rst_n) !tok_valid || tok_length == 7'd12 || tok_length == 7'd36 || tok_length == 7'd68);

endmodule
