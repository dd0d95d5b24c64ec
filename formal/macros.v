// macros with free read data
module fakeram_256x64 (
  output [63:0] rd_out,
  input  [7:0]  addr_in,
  input         we_in,
  input  [63:0] wd_in,
  input         clk,
  input         ce_in
);

  (* anyseq *) wire [63:0] word;

  assign rd_out = word;

endmodule

module fakeregfile_32x46 (
  output [45:0] rdata_out,
  input  [4:0]  raddr_in,
  input         ren_in,
  input  [45:0] wdata_in,
  input  [4:0]  waddr_in,
  input         wen_in,
  input  [45:0] wmask_in,
  input         rclk,
  input         wclk
);

  (* anyseq *) wire [45:0] word;

  assign rdata_out = word;

endmodule
