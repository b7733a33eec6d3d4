// Bench model of the kit's 512 x 64 single-port SRAM that also checks the write hold in scan shift.
module RM_IHPSG13_1P_512x64_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [8:0]  A_ADDR,
  input  logic [63:0] A_DIN,
  input  logic        A_DLY,
  output logic [63:0] A_DOUT,
  input  logic [63:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [8:0]  A_BIST_ADDR,
  input  logic [63:0] A_BIST_DIN,
  input  logic [63:0] A_BIST_BM
);

  import trc_tb_status::scan_en;
  import trc_tb_status::shift_edge;

  logic [63:0] memory [512];
  logic [63:0] read_data;

  // PORT SELECT
  logic        bist;
  logic        clock;
  logic        select;
  logic        write;
  logic        read;
  logic [8:0]  address;
  logic [63:0] data;
  logic [63:0] mask;

  assign bist    = A_BIST_EN == 1'b1;
  assign clock   = bist ? A_BIST_CLK  : A_CLK;
  assign select  = bist ? A_BIST_MEN  : A_MEN;
  assign write   = bist ? A_BIST_WEN  : A_WEN;
  assign read    = bist ? A_BIST_REN  : A_REN;
  assign address = bist ? A_BIST_ADDR : A_ADDR;
  assign data    = bist ? A_BIST_DIN  : A_DIN;
  assign mask    = bist ? A_BIST_BM   : A_BM;

  // ACCESS
  // A write with the read enable also high passes the written word to the output, as in the kit's model.
  always @(posedge clock) begin
    if (scan_en === 1'b1) shift_edge($sformatf("%m"), select, write, read);

    if (select === 1'b1 && write === 1'b1) begin
      memory[address] <= (memory[address] & ~mask) | (data & mask);
      if (read === 1'b1) read_data <= (memory[address] & ~mask) | (data & mask);
    end else if (select === 1'b1 && read === 1'b1) begin
      read_data <= memory[address];
    end
  end

  assign A_DOUT = read_data;

endmodule
