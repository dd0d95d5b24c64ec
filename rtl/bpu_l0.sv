module bpu_l0
  import bpu_pkg::*;
#(
  parameter int L0_ENTRIES = 16
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic                enable,
  input  logic                ras_enable,
  input  logic                clear,

  // lookup in P0
  input  logic [PC_BITS-1:0]  pc,
  input  logic [PC_BITS-1:0]  ras_top,
  output logic                hit,
  output logic [4:0]          hit_entry,
  output logic [2:0]          hit_slot,
  output logic [2:0]          hit_type,
  output logic [PC_BITS-1:0]  hit_target,

  // training at an override
  input  logic                train_valid,
  input  logic                train_taken,
  input  logic                train_hit,
  input  logic [4:0]          train_entry,
  input  logic [PC_BITS-1:0]  train_pc,
  input  logic [2:0]          train_slot,
  input  logic [2:0]          train_type,
  input  logic [PC_BITS-1:0]  train_target
);

  localparam int DATA_BITS = L0_TAG_BITS + 3 + 3 + PC_BITS;

  function automatic logic [L0_TAG_BITS-1:0] l0_tag(input logic [BLOCK_BITS-1:0] block);
    return block[15:0] ^ block[31:16] ^ {5'b0, block[42:32]};
  endfunction

  logic [L0_ENTRIES-1:0]           valid;
  logic [L0_ENTRIES*DATA_BITS-1:0] data_flat;
  logic [L0_ENTRIES-1:0]           write_entry;
  logic [DATA_BITS-1:0]            write_data;
  logic [4:0]                      pointer;

  // lookup
  logic [L0_TAG_BITS-1:0] lookup_tag;
  logic [L0_ENTRIES-1:0]  match;
  logic [L0_ENTRIES-1:0]  first;
  logic [L0_ENTRIES-1:0]  first_return;
  logic [L0_ENTRIES-1:0]  first_stored;

  assign lookup_tag = l0_tag(pc[PC_BITS-1:3]);

  for (genvar e = 0; e < L0_ENTRIES; e++) begin : g_match
    logic [DATA_BITS-1:0]   entry;
    logic [L0_TAG_BITS-1:0] entry_tag;
    logic [2:0]             entry_slot;
    logic [2:0]             entry_type;
    logic                   takes_top;

    assign entry = data_flat[e*DATA_BITS +: DATA_BITS];
    assign entry_tag = entry[DATA_BITS-1 -: L0_TAG_BITS];
    assign entry_slot = entry[PC_BITS+5 -: 3];
    assign entry_type = entry[PC_BITS+2 -: 3];
    assign takes_top = ras_enable & (entry_type == TYPE_RET);
    assign match[e] = enable & valid[e] & (entry_tag == lookup_tag) & (entry_slot >= pc[2:0]);

    // lowest hitting entry wins
    if (e == 0) begin : g_lowest
      assign first[e] = match[e];
    end else begin : g_higher
      assign first[e] = match[e] & ~|match[e-1:0];
    end

    assign first_return[e] = first[e] & takes_top;
    assign first_stored[e] = first[e] & ~takes_top;
  end

  // one-hot target mux
  always_comb begin
    hit_entry = '0;
    hit_slot = '0;
    hit_type = '0;
    hit_target = {PC_BITS{|first_return}} & ras_top;
    for (int e = 0; e < L0_ENTRIES; e++) begin
      hit_entry = hit_entry | ({5{first[e]}} & 5'(e));
      hit_slot = hit_slot | ({3{first[e]}} & data_flat[e*DATA_BITS+PC_BITS+3 +: 3]);
      hit_type = hit_type | ({3{first[e]}} & data_flat[e*DATA_BITS+PC_BITS +: 3]);
      hit_target = hit_target | ({PC_BITS{first_stored[e]}} & data_flat[e*DATA_BITS +: PC_BITS]);
    end
  end

  assign hit = |match;

  // training
  logic [4:0] target_entry;
  logic       allocate;

  assign allocate = train_valid & train_taken & ~train_hit;
  assign target_entry = train_hit ? train_entry : pointer;
  assign write_data = {l0_tag(train_pc[PC_BITS-1:3]), train_slot, train_type, train_target};

  for (genvar e = 0; e < L0_ENTRIES; e++) begin : g_entry
    logic                 gated_clk;
    logic [DATA_BITS-1:0] stored;

    assign write_entry[e] = ~clear & train_valid & train_taken & (target_entry == 5'(e));

    clock_gate u_gate (
      .clk         (clk),
      .enable      (write_entry[e]),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      stored <= write_data;
    end

    assign data_flat[e*DATA_BITS +: DATA_BITS] = stored;

    // valid bits stay on the free clock so that reset and flush reach them
    always_ff @(posedge clk) begin
      if (!rst_n || clear) begin
        valid[e] <= 1'b0;
      end else if (write_entry[e]) begin
        valid[e] <= 1'b1;
      end else if (train_valid && !train_taken && train_hit && train_entry == 5'(e)) begin
        valid[e] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pointer <= '0;
    end else if (allocate && !clear) begin
      pointer <= (pointer == 5'(L0_ENTRIES - 1)) ? '0 : pointer + 5'd1;
    end
  end

endmodule
