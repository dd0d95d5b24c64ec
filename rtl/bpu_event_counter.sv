module bpu_event_counter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        strobe,
  input  logic        clear,
  output logic [31:0] count
);

  logic restart;
  logic gated_clk;

  assign restart = !rst_n || clear;

  // the gate opens for reset too, because the reset is synchronous
  clock_gate u_clock_gate (
    .clk(clk),
    .enable(strobe || restart),
    .test_enable(scan_en),
    .gated_clk(gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    if (restart)
      count <= '0;
    else
      count <= count + 32'd1;
  end

endmodule
