// Bench model of the kit's 512 x 32 two-port SRAM that also checks the write hold in scan shift.
module RM_IHPSG13_2P_512x32_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [8:0]  A_ADDR,
  input  logic [31:0] A_DIN,
  input  logic        A_DLY,
  output logic [31:0] A_DOUT,
  input  logic [31:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [8:0]  A_BIST_ADDR,
  input  logic [31:0] A_BIST_DIN,
  input  logic [31:0] A_BIST_BM,
  input  logic        B_CLK,
  input  logic        B_MEN,
  input  logic        B_WEN,
  input  logic        B_REN,
  input  logic [8:0]  B_ADDR,
  input  logic [31:0] B_DIN,
  input  logic        B_DLY,
  output logic [31:0] B_DOUT,
  input  logic [31:0] B_BM,
  input  logic        B_BIST_CLK,
  input  logic        B_BIST_EN,
  input  logic        B_BIST_MEN,
  input  logic        B_BIST_WEN,
  input  logic        B_BIST_REN,
  input  logic [8:0]  B_BIST_ADDR,
  input  logic [31:0] B_BIST_DIN,
  input  logic [31:0] B_BIST_BM
);

  import trc_tb_status::scan_en;
  import trc_tb_status::shift_edge;

  // Both ports share one array with no collision check, as in the kit's model.
  logic [31:0] memory [512];
  logic [31:0] a_read_data;
  logic [31:0] b_read_data;

  // PORT A SELECT
  logic        a_bist;
  logic        a_clock;
  logic        a_select;
  logic        a_write;
  logic        a_read;
  logic [8:0]  a_address;
  logic [31:0] a_data;
  logic [31:0] a_mask;

  assign a_bist    = A_BIST_EN == 1'b1;
  assign a_clock   = a_bist ? A_BIST_CLK  : A_CLK;
  assign a_select  = a_bist ? A_BIST_MEN  : A_MEN;
  assign a_write   = a_bist ? A_BIST_WEN  : A_WEN;
  assign a_read    = a_bist ? A_BIST_REN  : A_REN;
  assign a_address = a_bist ? A_BIST_ADDR : A_ADDR;
  assign a_data    = a_bist ? A_BIST_DIN  : A_DIN;
  assign a_mask    = a_bist ? A_BIST_BM   : A_BM;

  // PORT B SELECT
  logic        b_bist;
  logic        b_clock;
  logic        b_select;
  logic        b_write;
  logic        b_read;
  logic [8:0]  b_address;
  logic [31:0] b_data;
  logic [31:0] b_mask;

  assign b_bist    = B_BIST_EN == 1'b1;
  assign b_clock   = b_bist ? B_BIST_CLK  : B_CLK;
  assign b_select  = b_bist ? B_BIST_MEN  : B_MEN;
  assign b_write   = b_bist ? B_BIST_WEN  : B_WEN;
  assign b_read    = b_bist ? B_BIST_REN  : B_REN;
  assign b_address = b_bist ? B_BIST_ADDR : B_ADDR;
  assign b_data    = b_bist ? B_BIST_DIN  : B_DIN;
  assign b_mask    = b_bist ? B_BIST_BM   : B_BM;

  // PORT A ACCESS
  always @(posedge a_clock) begin
    if (scan_en === 1'b1) shift_edge($sformatf("%m port A"), a_select, a_write, a_read);

    if (a_select === 1'b1 && a_write === 1'b1) begin
      memory[a_address] <= (memory[a_address] & ~a_mask) | (a_data & a_mask);
      if (a_read === 1'b1) a_read_data <= (memory[a_address] & ~a_mask) | (a_data & a_mask);
    end else if (a_select === 1'b1 && a_read === 1'b1) begin
      a_read_data <= memory[a_address];
    end
  end

  // PORT B ACCESS
  always @(posedge b_clock) begin
    if (scan_en === 1'b1) shift_edge($sformatf("%m port B"), b_select, b_write, b_read);

    if (b_select === 1'b1 && b_write === 1'b1) begin
      memory[b_address] <= (memory[b_address] & ~b_mask) | (b_data & b_mask);
      if (b_read === 1'b1) b_read_data <= (memory[b_address] & ~b_mask) | (b_data & b_mask);
    end else if (b_select === 1'b1 && b_read === 1'b1) begin
      b_read_data <= memory[b_address];
    end
  end

  assign A_DOUT = a_read_data;
  assign B_DOUT = b_read_data;

endmodule
