// Sixteen-entry asynchronous FIFO of readout beats from core_clk to rd_clk.
module trc_readout_fifo (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        rd_clk,
  input  logic        rd_rst_n,
  input  logic        scan_en,

  // Write side in core_clk
  input  logic        write_enable,
  input  logic [15:0] write_data,
  output logic [4:0]  write_count,

  // Read side in rd_clk
  input  logic        rd_rdy,
  output logic        rd_valid,
  output logic [15:0] rd_data
);

  logic [15:0] entry [16];

  // WRITE SIDE SIGNALS
  logic [4:0] write_pointer;
  logic [4:0] write_pointer_next;
  logic [4:0] write_pointer_gray;
  logic [4:0] read_pointer_gray_sync;
  logic [4:0] read_pointer_sync;

  // READ SIDE SIGNALS
  logic [4:0] fetch_pointer;
  logic [4:0] read_pointer;
  logic [4:0] read_pointer_next;
  logic [4:0] read_pointer_gray;
  logic [4:0] write_pointer_gray_sync;
  logic [4:0] write_pointer_sync;
  logic       empty;
  logic       advance;
  logic       take;
  logic       data_clk;

  // WRITE SIDE
  assign write_pointer_next = write_pointer + 5'd1;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      write_pointer <= '0;
      write_pointer_gray <= '0;
    end else if (write_enable) begin
      write_pointer <= write_pointer_next;
      write_pointer_gray <= write_pointer_next ^ (write_pointer_next >> 1);
    end
  end

  for (genvar e = 0; e < 16; e++) begin : g_entry
    logic entry_clk;

    trc_clock_gate u_entry_gate (
      .clk         (core_clk),
      .enable      (write_enable & (write_pointer[3:0] == 4'(e))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    logic [15:0] entry_q;

    always_ff @(posedge entry_clk) begin
      entry_q <= write_data;
    end

    assign entry[e] = entry_q;
  end

  trc_sync #(.WIDTH(5)) u_read_pointer_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (read_pointer_gray),
    .q     (read_pointer_gray_sync)
  );

  // Gray to binary
  for (genvar i = 0; i < 5; i++) begin : g_read_binary
    assign read_pointer_sync[i] = ^read_pointer_gray_sync[4:i];
  end

  // The count lags the reader, so it never understates the entries in use.
  assign write_count = write_pointer - read_pointer_sync;

  assert property (@(posedge core_clk) disable iff (!core_rst_n) !write_enable || write_count < 5'd16);

  // READ SIDE
  // The read pointer counts beats that the host has taken, so drain_done waits for the last one.
  trc_sync #(.WIDTH(5)) u_write_pointer_sync (
    .clk   (rd_clk),
    .rst_n (rd_rst_n),
    .d     (write_pointer_gray),
    .q     (write_pointer_gray_sync)
  );

  for (genvar i = 0; i < 5; i++) begin : g_write_binary
    assign write_pointer_sync[i] = ^write_pointer_gray_sync[4:i];
  end

  assign empty = fetch_pointer == write_pointer_sync;
  assign advance = ~rd_valid | rd_rdy;
  assign take = advance & ~empty;
  assign read_pointer_next = read_pointer + 5'd1;

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      fetch_pointer <= '0;
      read_pointer <= '0;
      read_pointer_gray <= '0;
      rd_valid <= 1'b0;
    end else begin
      if (take) begin
        fetch_pointer <= fetch_pointer + 5'd1;
      end
      if (rd_valid & rd_rdy) begin
        read_pointer <= read_pointer_next;
        read_pointer_gray <= read_pointer_next ^ (read_pointer_next >> 1);
      end
      if (advance) begin
        rd_valid <= ~empty;
      end
    end
  end

  // Output beat
  trc_clock_gate u_data_gate (
    .clk         (rd_clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_data <= '0;
    end else begin
      rd_data <= entry[fetch_pointer[3:0]];
    end
  end

endmodule
