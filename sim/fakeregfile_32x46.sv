module fakeregfile_32x46 (
  output reg [45:0] rdata_out,
  input      [4:0]  raddr_in,
  input             ren_in,
  input      [45:0] wdata_in,
  input      [4:0]  waddr_in,
  input             wen_in,
  input      [45:0] wmask_in,
  input             rclk,
  input             wclk
);

  reg [45:0] memory [0:31];
  integer bit_index;

  always @(posedge wclk) begin
    if (wen_in) begin
      for (bit_index = 0; bit_index < 46; bit_index = bit_index + 1) begin
        if (wmask_in[bit_index])
          memory[waddr_in][bit_index] <= wdata_in[bit_index];
      end
    end
  end

  // a read and a write of one address at one edge return the old word
  always @(posedge rclk) begin
    if (ren_in)
      rdata_out <= memory[raddr_in];
  end

endmodule
