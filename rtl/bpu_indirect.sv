module bpu_indirect
  import bpu_pkg::*;
#(
  localparam int HISTORY_BITS = HEAD_BITS + IND_TABLES * (IND_INDEX_BITS + IND_TAG_BITS)
) (
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              enable,

  // lookup in P0, compare in P2
  input  logic                              lookup,
  input  logic [PC_BITS-1:0]                lookup_pc,
  input  logic [HISTORY_BITS-1:0]           lookup_history,
  input  logic [PC_BITS-1:0]                guess_next,

  // training writes, at most one per table
  input  logic [IND_TABLES-1:0]             write_valid,
  input  logic [PC_BITS-1:0]                write_pc,
  input  logic [HISTORY_BITS-1:0]           write_history,
  input  logic [IND_TABLES*2-1:0]           write_confidence,
  input  logic [IND_TABLES-1:0]             write_useful,
  input  logic [IND_TABLES*PC_BITS-1:0]     write_target,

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
  output logic [IND_TABLES-1:0]             hit,
  output logic [IND_TABLES*2-1:0]           confidence,
  output logic [IND_TABLES-1:0]             useful,
  output logic [IND_TABLES*PC_BITS-1:0]     target,
  output logic [IND_TABLES-1:0]             equal
);

  localparam int TAG_BASE = HEAD_BITS + IND_TABLES * IND_INDEX_BITS;

  function automatic logic [IND_INDEX_BITS-1:0] table_index(input logic [BLOCK_BITS-1:0]     block,
                                                            input logic [IND_INDEX_BITS-1:0] fold);
    return block[8:0] ^ block[17:9] ^ fold;
  endfunction

  function automatic logic [IND_TAG_BITS-1:0] table_tag(input logic [BLOCK_BITS-1:0]   block,
                                                        input logic [IND_TAG_BITS-1:0] fold);
    return block[13:0] ^ block[27:14] ^ fold;
  endfunction

  logic [2*IND_TABLES*64-1:0] macro_data;

  for (genvar t = 0; t < IND_TABLES; t++) begin : g_table
    logic [IND_INDEX_BITS-1:0] lookup_index;
    logic [IND_TAG_BITS-1:0]   lookup_tag;
    logic [IND_INDEX_BITS-1:0] write_index;
    logic [IND_TAG_BITS-1:0]   write_tag;
    logic [IND_TAG_BITS-1:0]   tag_p1;
    logic [IND_TAG_BITS-1:0]   tag_p2;
    logic                      bank_p1;
    logic                      bank_p2;
    logic [63:0]               write_data;
    logic [63:0]               read_data [2];
    logic [63:0]               word;

    assign lookup_index = table_index(lookup_pc[PC_BITS-1:3],
                                      lookup_history[HEAD_BITS + IND_INDEX_BITS*t +: IND_INDEX_BITS]);
    assign lookup_tag = table_tag(lookup_pc[PC_BITS-1:3],
                                  lookup_history[TAG_BASE + IND_TAG_BITS*t +: IND_TAG_BITS]);
    assign write_index = table_index(write_pc[PC_BITS-1:3],
                                     write_history[HEAD_BITS + IND_INDEX_BITS*t +: IND_INDEX_BITS]);
    assign write_tag = table_tag(write_pc[PC_BITS-1:3],
                                 write_history[TAG_BASE + IND_TAG_BITS*t +: IND_TAG_BITS]);

    // tag and bank for the compare
    always_ff @(posedge clk) begin
      if (lookup) begin
        tag_p1 <= lookup_tag;
        bank_p1 <= lookup_index[0];
      end
      tag_p2 <= tag_p1;
      bank_p2 <= bank_p1;
    end

    // one data register per column, both banks share it
    always_ff @(posedge clk) begin
      write_data <= flush_valid ? '0 : {1'b1, write_tag, write_confidence[2*t +: 2], write_useful[t],
                                        write_target[PC_BITS*t +: PC_BITS]};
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
        end else if (|write_valid) begin
          chip_enable <= write_valid[t] && write_index[0] == 1'(k);
          write_enable <= 1'b1;
        end else if (debug_valid) begin
          chip_enable <= debug_macro == 3'(2*t + k);
          write_enable <= 1'b0;
        end else begin
          chip_enable <= lookup && lookup_index[0] == 1'(k);
          write_enable <= 1'b0;
        end
      end

      always_ff @(posedge clk) begin
        if (flush_valid) begin
          address <= flush_row;
        end else if (|write_valid) begin
          address <= write_index[IND_INDEX_BITS-1:1];
        end else if (debug_valid) begin
          address <= debug_row;
        end else if (lookup) begin
          address <= lookup_index[IND_INDEX_BITS-1:1];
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

      assign macro_data[64*(2*t + k) +: 64] = read_data[k];
    end

    // P2 compare
    assign word = bank_p2 ? read_data[1] : read_data[0];

    assign hit[t] = enable && word[63] && word[62:49] == tag_p2;
    assign confidence[2*t +: 2] = word[48:47];
    assign useful[t] = word[46];
    assign target[PC_BITS*t +: PC_BITS] = word[45:0];
    assign equal[t] = word[45:0] == guess_next;
  end

  // debug word, the cycle after the read
  assign debug_word = macro_data[64*debug_select +: 64];

endmodule
