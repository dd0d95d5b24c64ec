module bpu_btb
  import bpu_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              enable,

  // lookup in P0, compare in P2
  input  logic                              lookup,
  input  logic [PC_BITS-1:0]                lookup_pc,
  input  logic [PC_BITS-1:0]                guess_next,

  // training write, one way
  input  logic                              write_valid,
  input  logic [1:0]                        write_way,
  input  logic [PC_BITS-1:0]                write_pc,
  input  logic [2:0]                        write_type,
  input  logic [PC_BITS-1:0]                write_target,

  // debug read of one macro
  input  logic                              debug_valid,
  input  logic [2:0]                        debug_macro,
  input  logic [ROW_BITS-1:0]               debug_row,
  input  logic [2:0]                        debug_select,
  output logic [63:0]                       debug_word,

  // flush, one row of every macro
  input  logic                              flush_valid,
  input  logic [ROW_BITS-1:0]               flush_row,

  // compare results in P2
  output logic [BTB_WAYS-1:0]               hit,
  output logic [BTB_WAYS-1:0]               match,
  output logic [BTB_WAYS*3-1:0]             slot,
  output logic [BTB_WAYS*3-1:0]             kind,
  output logic [BTB_WAYS*PC_BITS-1:0]       target,
  output logic [BTB_WAYS-1:0]               equal,
  output logic [BTB_WAYS*BTB_WAYS-1:0]      order
);

  function automatic logic [BTB_TAG_BITS-1:0] btb_tag(input logic [BLOCK_BITS-1:0] block);
    return block[19:9] ^ block[30:20] ^ block[41:31] ^ {10'b0, block[42]};
  endfunction

  // lookup tag and start slot, P1 and P2
  logic [BTB_TAG_BITS-1:0] tag_p1;
  logic [BTB_TAG_BITS-1:0] tag_p2;
  logic                    bank_p1;
  logic                    bank_p2;
  logic [2:0]              start_p1;
  logic [2:0]              start_p2;

  always_ff @(posedge clk) begin
    if (lookup) begin
      tag_p1 <= btb_tag(lookup_pc[PC_BITS-1:3]);
      bank_p1 <= lookup_pc[3];
      start_p1 <= lookup_pc[2:0];
    end
    tag_p2 <= tag_p1;
    bank_p2 <= bank_p1;
    start_p2 <= start_p1;
  end

  // write word
  logic [63:0] write_word;

  assign write_word = {1'b1, btb_tag(write_pc[PC_BITS-1:3]), write_pc[2:0], write_type, write_target};

  logic [BTB_WAYS*64-1:0]   word_p2;
  logic [2*BTB_WAYS*64-1:0] macro_data;

  for (genvar w = 0; w < BTB_WAYS; w++) begin : g_way
    logic [63:0] write_data;
    logic [63:0] read_data [2];

    // one data register per column, both banks share it
    always_ff @(posedge clk) begin
      write_data <= flush_valid ? '0 : write_word;
    end

    for (genvar k = 0; k < 2; k++) begin : g_bank
      logic                chip_enable;
      logic                write_enable;
      logic [ROW_BITS-1:0] address;

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          chip_enable <= 1'b0;
          write_enable <= 1'b0;
        end else if (flush_valid) begin
          chip_enable <= 1'b1;
          write_enable <= 1'b1;
        end else if (write_valid) begin
          chip_enable <= write_way == 2'(w) && write_pc[3] == 1'(k);
          write_enable <= 1'b1;
        end else if (debug_valid) begin
          chip_enable <= debug_macro == 3'(2*w + k);
          write_enable <= 1'b0;
        end else begin
          chip_enable <= lookup && lookup_pc[3] == 1'(k);
          write_enable <= 1'b0;
        end
      end

      always_ff @(posedge clk) begin
        if (flush_valid) begin
          address <= flush_row;
        end else if (write_valid) begin
          address <= write_pc[11:4];
        end else if (debug_valid) begin
          address <= debug_row;
        end else if (lookup) begin
          address <= lookup_pc[11:4];
        end
      end

      sram_256x64 u_sram (
        .clk   (clk),
        .ce    (chip_enable),
        .we    (write_enable),
        .addr  (address),
        .wdata (write_data),
        .rdata (read_data[k])
      );

      assign macro_data[64*(2*w + k) +: 64] = read_data[k];
    end

    assign word_p2[64*w +: 64] = bank_p2 ? read_data[1] : read_data[0];
  end

  // P2 compare
  for (genvar w = 0; w < BTB_WAYS; w++) begin : g_compare
    logic [63:0] word;
    logic [2:0]  word_slot;
    logic [2:0]  word_kind;
    logic        branch;

    assign word = word_p2[64*w +: 64];
    assign word_slot = word[51:49];
    assign word_kind = word[48:46];
    // codes 0 and 7 mark no branch and never end a block
    assign branch = word_kind != TYPE_NONE && word_kind != 3'd7;
    assign match[w] = word[63] && word[62:52] == tag_p2;
    assign hit[w] = enable && match[w] && branch && word_slot >= start_p2;
    assign equal[w] = word[45:0] == guess_next;
    assign slot[3*w +: 3] = word_slot;
    assign kind[3*w +: 3] = word_kind;
    assign target[PC_BITS*w +: PC_BITS] = word[45:0];

    // way w ends the block before way v when both are taken
    for (genvar v = 0; v < BTB_WAYS; v++) begin : g_order
      logic [2:0] other_slot;

      assign other_slot = word_p2[64*v+49 +: 3];
      if (w < v) begin : g_lower
        assign order[BTB_WAYS*w + v] = word_slot <= other_slot;
      end else begin : g_upper
        assign order[BTB_WAYS*w + v] = word_slot < other_slot;
      end
    end
  end

  // debug word, the cycle after the read
  assign debug_word = macro_data[64*debug_select +: 64];

endmodule
