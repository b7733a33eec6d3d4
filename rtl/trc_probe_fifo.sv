// Thirty-two entry asynchronous FIFO from probe_clk to core_clk.
module trc_probe_fifo #(
  parameter int WIDTH = 36
) (
  input  logic             write_clk,
  input  logic             write_rst_n,
  input  logic             write_enable,
  input  logic [WIDTH-1:0] write_data,
  output logic             full,

  input  logic             read_clk,
  input  logic             read_rst_n,
  input  logic             read_enable,
  output logic [WIDTH-1:0] read_data,
  output logic             empty,

  input  logic             scan_en
);

  localparam int DEPTH = 32;

  // WRITE SIDE, PROBE_CLK
  logic [5:0] write_pointer;
  logic [5:0] write_pointer_next;
  logic [5:0] write_pointer_gray;
  logic [5:0] read_pointer_gray_synced;
  logic       write_accept;

  assign full = write_pointer_gray == {~read_pointer_gray_synced[5:4], read_pointer_gray_synced[3:0]};
  assign write_accept = write_enable & ~full;
  assign write_pointer_next = write_pointer + 6'd1;

  always_ff @(posedge write_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      write_pointer <= '0;
      write_pointer_gray <= '0;
    end else if (write_accept) begin
      write_pointer <= write_pointer_next;
      write_pointer_gray <= write_pointer_next ^ (write_pointer_next >> 1);
    end
  end

  // ENTRIES
  logic [DEPTH-1:0][WIDTH-1:0] entries;

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic entry_clk;

    trc_clock_gate u_entry_gate (
      .clk         (write_clk),
      .enable      (write_accept && write_pointer[4:0] == 5'(i)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    logic [WIDTH-1:0] entry_register;

    always_ff @(posedge entry_clk) begin
      entry_register <= write_data;
    end

    assign entries[i] = entry_register;
  end

  // READ SIDE, CORE_CLK
  logic [5:0] read_pointer;
  logic [5:0] read_pointer_next;
  logic [5:0] read_pointer_gray;
  logic [5:0] write_pointer_gray_synced;

  assign empty = read_pointer_gray == write_pointer_gray_synced;
  assign read_pointer_next = read_pointer + 6'd1;

  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      read_pointer <= '0;
      read_pointer_gray <= '0;
    end else if (read_enable && !empty) begin
      read_pointer <= read_pointer_next;
      read_pointer_gray <= read_pointer_next ^ (read_pointer_next >> 1);
    end
  end

  // An entry is read only after its write pointer has passed both synchronizer stages.
  assign read_data = entries[read_pointer[4:0]];

  // POINTER SYNCHRONIZERS
  trc_sync #(.WIDTH(6)) u_write_pointer_sync (
    .clk   (read_clk),
    .rst_n (read_rst_n),
    .d     (write_pointer_gray),
    .q     (write_pointer_gray_synced)
  );

  trc_sync #(.WIDTH(6)) u_read_pointer_sync (
    .clk   (write_clk),
    .rst_n (write_rst_n),
    .d     (read_pointer_gray),
    .q     (read_pointer_gray_synced)
  );

endmodule
