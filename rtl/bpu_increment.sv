module bpu_increment #(
  parameter int WIDTH = 43
) (
  input  logic [WIDTH-1:0] value,
  output logic [WIDTH-1:0] result
);

  function automatic int levels_for(input int width);
    int levels;
    levels = 1;
    while ((1 << levels) < width) begin
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = levels_for(WIDTH);

  // parallel prefix AND, so the carry into each bit is log2(WIDTH) gates deep; a ripple carry
  // here sits in the one-cycle next-block loop
  logic [WIDTH-1:0] prefix [LEVELS+1];

  assign prefix[0] = value;

  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    for (genvar i = 0; i < WIDTH; i++) begin : g_bit
      if (i >= (1 << level)) begin : g_pair
        assign prefix[level+1][i] = prefix[level][i] & prefix[level][i - (1 << level)];
      end else begin : g_pass
        assign prefix[level+1][i] = prefix[level][i];
      end
    end
  end

  assign result = value ^ {prefix[LEVELS][WIDTH-2:0], 1'b1};

endmodule
