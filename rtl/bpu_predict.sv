module bpu_predict
  import bpu_pkg::*;
#(
  localparam int HISTORY_BITS = HEAD_BITS + IND_TABLES * (IND_INDEX_BITS + IND_TAG_BITS),
  localparam int OUTGOING_BITS = 2 * IND_TABLES,
  localparam int RAS_ENTRY_BITS = RAS_POINTER_BITS + PC_BITS,
  localparam int CHECKPOINT_BITS = HISTORY_BITS + 2 * RAS_POINTER_BITS + OUTGOING_BITS,
  localparam int METADATA_BITS = 80
) (
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              ras_enable,

  // block issued in P0
  input  logic                              issue,
  input  logic [PC_BITS-1:0]                issue_pc,
  input  logic [POINTER_BITS-1:0]           issue_index,
  input  logic [HISTORY_BITS-1:0]           issue_history,
  input  logic [OUTGOING_BITS-1:0]          issue_outgoing,
  input  logic [RAS_POINTER_BITS-1:0]       issue_top,
  input  logic [RAS_POINTER_BITS-1:0]       issue_alloc,
  input  logic                              guess_hit,
  input  logic [4:0]                        guess_entry,
  input  logic [2:0]                        guess_slot,
  input  logic [2:0]                        guess_type,
  input  logic [PC_BITS-1:0]                guess_next,

  input  logic                              redirect_kill,
  input  logic                              flush_start,

  // P2, and the return-stack entry that it reads, given in P3
  output logic [PC_BITS-1:0]                guess_next_p2,
  output logic [RAS_POINTER_BITS-1:0]       ras_read_index,
  input  logic [RAS_ENTRY_BITS-1:0]         ras_read_entry,

  // BTB compare results in P2
  input  logic [BTB_WAYS-1:0]               btb_hit,
  input  logic [BTB_WAYS-1:0]               btb_match,
  input  logic [BTB_WAYS*3-1:0]             btb_slot,
  input  logic [BTB_WAYS*3-1:0]             btb_kind,
  input  logic [BTB_WAYS*PC_BITS-1:0]       btb_target,
  input  logic [BTB_WAYS-1:0]               btb_equal,
  input  logic [BTB_WAYS*BTB_WAYS-1:0]      btb_order,

  // indirect compare results in P2
  input  logic [IND_TABLES-1:0]             table_hit,
  input  logic [IND_TABLES*2-1:0]           table_confidence,
  input  logic [IND_TABLES-1:0]             table_useful,
  input  logic [IND_TABLES*PC_BITS-1:0]     table_target,
  input  logic [IND_TABLES-1:0]             table_equal,

  // direction hints
  input  logic                              hint_accept,
  input  logic [INDEX_BITS-1:0]             hint_index,
  input  logic [7:0]                        hint_taken,
  output logic                              hint_dropped,

  // override, to the next-block logic, history, return stack and L0 buffer
  output logic                              override,
  output logic [PC_BITS-1:0]                override_next,
  output logic [POINTER_BITS-1:0]           override_index,
  output logic [HISTORY_BITS-1:0]           override_history,
  output logic [OUTGOING_BITS-1:0]          override_outgoing,
  output logic                              override_taken,
  output logic [3:0]                        override_branch,
  output logic [1:0]                        override_target_low,
  output logic [RAS_POINTER_BITS-1:0]       override_top,
  output logic [RAS_POINTER_BITS-1:0]       override_alloc,
  output logic [RAS_ENTRY_BITS-1:0]         override_top_entry,
  output logic                              override_push,
  output logic                              override_pop,
  output logic [PC_BITS-1:0]                override_return,
  output logic                              train_hit,
  output logic [4:0]                        train_entry,
  output logic [PC_BITS-1:0]                train_pc,
  output logic [2:0]                        train_slot,
  output logic [2:0]                        train_type,
  output logic [PC_BITS-1:0]                train_target,

  // queue write at the end of P3
  output logic                              write_valid,
  output logic [POINTER_BITS-1:0]           write_index,
  output logic [PC_BITS-1:0]                write_pc,
  output logic [PC_BITS-1:0]                write_next,
  output logic [2:0]                        write_end_slot,
  output logic [CHECKPOINT_BITS-1:0]        write_checkpoint,
  output logic [METADATA_BITS-1:0]          write_metadata,

  // block outcome
  output logic                              dp_out_valid,
  output logic [INDEX_BITS-1:0]             dp_out_index,
  output logic [2:0]                        dp_out_end_slot,
  output logic                              dp_out_taken,
  output logic                              dp_out_squash
);

  typedef struct packed {
    logic [PC_BITS-1:0]          pc;
    logic [POINTER_BITS-1:0]     index;
    logic [HISTORY_BITS-1:0]     history;
    logic [OUTGOING_BITS-1:0]    outgoing;
    logic [RAS_POINTER_BITS-1:0] top;
    logic [RAS_POINTER_BITS-1:0] alloc;
    logic                        guess_hit;
    logic [4:0]                  guess_entry;
    logic [2:0]                  guess_slot;
    logic [2:0]                  guess_type;
    logic [PC_BITS-1:0]          guess_next;
  } block_t;

  block_t block_p1;
  block_t block_p2;
  block_t block_p3;
  logic   valid_p1;
  logic   valid_p2;
  logic   valid_p3;
  logic   current_p1;
  logic   current_p2;
  logic   current_p3;
  logic   kill;

  assign kill = override | redirect_kill;

  // stage registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_p1 <= 1'b0;
      valid_p2 <= 1'b0;
      valid_p3 <= 1'b0;
    end else begin
      valid_p1 <= issue & ~kill;
      valid_p2 <= valid_p1 & ~kill;
      valid_p3 <= valid_p2 & ~kill;
    end
  end

  // a flush makes every block in flight stale for training
  always_ff @(posedge clk) begin
    current_p1 <= ~flush_start;
    current_p2 <= current_p1 & ~flush_start;
    current_p3 <= current_p2 & ~flush_start;
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      block_p1 <= {issue_pc, issue_index, issue_history, issue_outgoing, issue_top, issue_alloc,
                   guess_hit, guess_entry, guess_slot, guess_type, guess_next};
    end
    block_p2 <= block_p1;
    block_p3 <= block_p2;
  end

  // P2: provider and alternate
  logic [IND_TABLES-1:0] provider;
  logic [IND_TABLES-1:0] alternate;
  logic [IND_TABLES-1:0] below_provider;
  logic                  has_provider;
  logic                  has_alternate;
  logic [1:0]            provider_number;
  logic [1:0]            provider_confidence;
  logic                  provider_useful;
  logic [PC_BITS-1:0]    provider_target;
  logic                  provider_equal;
  logic [PC_BITS-1:0]    alternate_target;
  logic                  alternate_equal;
  logic                  use_alternate;

  // the alternate is the longest hit below the provider
  assign below_provider = table_hit & ~provider;

  for (genvar t = 0; t < IND_TABLES; t++) begin : g_table
    if (t == IND_TABLES - 1) begin : g_longest
      assign provider[t] = table_hit[t];
      assign alternate[t] = below_provider[t];
    end else begin : g_shorter
      assign provider[t] = table_hit[t] & ~|table_hit[IND_TABLES-1:t+1];
      assign alternate[t] = below_provider[t] & ~|below_provider[IND_TABLES-1:t+1];
    end
  end

  assign has_provider = |table_hit;
  assign has_alternate = |alternate;

  always_comb begin
    provider_number = '0;
    provider_confidence = '0;
    provider_useful = 1'b0;
    provider_target = '0;
    provider_equal = 1'b0;
    alternate_target = '0;
    alternate_equal = 1'b0;
    for (int t = 0; t < IND_TABLES; t++) begin
      provider_number = provider_number | ({2{provider[t]}} & 2'(t));
      provider_confidence = provider_confidence | ({2{provider[t]}} & table_confidence[2*t +: 2]);
      provider_useful = provider_useful | (provider[t] & table_useful[t]);
      provider_target = provider_target | ({PC_BITS{provider[t]}} & table_target[PC_BITS*t +: PC_BITS]);
      provider_equal = provider_equal | (provider[t] & table_equal[t]);
      alternate_target = alternate_target | ({PC_BITS{alternate[t]}} & table_target[PC_BITS*t +: PC_BITS]);
      alternate_equal = alternate_equal | (alternate[t] & table_equal[t]);
    end
  end

  // The one select term that the B0 stepping changes is a single cell, so that its ECO moves one pin. Left to
  // synthesis, the term was duplicated into the logic that reads it.
  nor3_cell u_use_alternate (
    .a(provider_confidence[1]),
    .b(provider_confidence[0]),
    .c(provider_useful),
    .y(use_alternate)
  );

  // P2: return stack read and sequential address
  logic [PC_BITS-1:0] sequential_p2;

  assign guess_next_p2 = block_p2.guess_next;
  assign ras_read_index = block_p2.top;
  logic [BLOCK_BITS-1:0] next_block_p2;

  bpu_increment #(
    .WIDTH (BLOCK_BITS)
  ) u_sequential (
    .value  (block_p2.pc[PC_BITS-1:3]),
    .result (next_block_p2)
  );

  assign sequential_p2 = {next_block_p2, 3'b000};

  // P2: each way's next address and its agreement with the guess, as if that way ends the block
  logic [BTB_WAYS-1:0]         agree_p2;
  logic [BTB_WAYS*PC_BITS-1:0] final_target_p2;
  logic [BTB_WAYS*PC_BITS-1:0] other_target_p2;

  for (genvar w = 0; w < BTB_WAYS; w++) begin : g_way_p2
    logic [2:0]         kind;
    logic [2:0]         slot;
    logic [PC_BITS-1:0] base_target;
    logic [PC_BITS-1:0] fallback_target;
    logic               fallback_equal;
    logic [PC_BITS-1:0] indirect_target;
    logic               indirect_equal;
    logic [PC_BITS-1:0] final_target;
    logic               final_equal;

    assign kind = btb_kind[3*w +: 3];
    assign slot = btb_slot[3*w +: 3];
    assign base_target = btb_target[PC_BITS*w +: PC_BITS];
    assign fallback_target = has_alternate ? alternate_target : base_target;
    assign fallback_equal = has_alternate ? alternate_equal : btb_equal[w];
    assign indirect_target = !has_provider ? base_target : use_alternate ? fallback_target : provider_target;
    assign indirect_equal = !has_provider ? btb_equal[w] : use_alternate ? fallback_equal : provider_equal;

    // a return takes its target and compare from the return stack in P3
    always_comb begin
      if (ras_enable && kind == TYPE_RET) begin
        final_target = base_target;
        final_equal = 1'b1;
      end else if (is_indirect(kind)) begin
        final_target = indirect_target;
        final_equal = indirect_equal;
      end else begin
        final_target = base_target;
        final_equal = btb_equal[w];
      end
    end

    assign final_target_p2[PC_BITS*w +: PC_BITS] = final_target;
    assign other_target_p2[PC_BITS*w +: PC_BITS] = use_alternate ? provider_target : fallback_target;
    assign agree_p2[w] = block_p2.guess_hit && slot == block_p2.guess_slot && kind == block_p2.guess_type
                         && final_equal;
  end

  // compare registers
  logic [BTB_WAYS-1:0]          hit_p3;
  logic [BTB_WAYS-1:0]          match_p3;
  logic [BTB_WAYS-1:0]          conditional_p3;
  logic [BTB_WAYS-1:0]          return_p3;
  logic [BTB_WAYS*3-1:0]        slot_p3;
  logic [BTB_WAYS*3-1:0]        kind_p3;
  logic [BTB_WAYS*BTB_WAYS-1:0] order_p3;
  logic [BTB_WAYS-1:0]          agree_p3;
  logic [BTB_WAYS*PC_BITS-1:0]  target_p3;
  logic [BTB_WAYS*PC_BITS-1:0]  other_p3;
  logic [PC_BITS-1:0]           sequential_p3;
  logic [IND_TABLES-1:0]        useful_p3;
  logic                         has_provider_p3;
  logic [1:0]                   provider_number_p3;
  logic [1:0]                   provider_confidence_p3;
  logic                         provider_useful_p3;
  logic                         use_alternate_p3;

  always_ff @(posedge clk) begin
    hit_p3 <= btb_hit;
    match_p3 <= btb_match;
    for (int w = 0; w < BTB_WAYS; w++) begin
      conditional_p3[w] <= btb_kind[3*w +: 3] == TYPE_COND;
      return_p3[w] <= ras_enable && btb_kind[3*w +: 3] == TYPE_RET;
    end
    slot_p3 <= btb_slot;
    kind_p3 <= btb_kind;
    order_p3 <= btb_order;
    agree_p3 <= agree_p2;
    target_p3 <= final_target_p2;
    other_p3 <= other_target_p2;
    sequential_p3 <= sequential_p2;
    useful_p3 <= table_useful;
    has_provider_p3 <= has_provider;
    provider_number_p3 <= provider_number;
    provider_confidence_p3 <= provider_confidence;
    provider_useful_p3 <= provider_useful;
    use_alternate_p3 <= use_alternate;
  end

  // hint register
  logic                  hint_valid;
  logic [INDEX_BITS-1:0] hint_block;
  logic [7:0]            hint_direction;
  logic                  hint_use;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hint_valid <= 1'b0;
    end else begin
      hint_valid <= hint_accept;
    end
  end

  always_ff @(posedge clk) begin
    if (hint_accept) begin
      hint_block <= hint_index;
      hint_direction <= hint_taken;
    end
  end

  assign hint_use = hint_valid & valid_p3 & (hint_block == block_p3.index[INDEX_BITS-1:0]);
  assign hint_dropped = hint_valid & ~hint_use;

  // P3: return stack top in the ways that end in a return
  logic                        ras_equal;
  logic [BTB_WAYS-1:0]         agree_way;
  logic [BTB_WAYS*PC_BITS-1:0] target_way;

  assign ras_equal = ras_read_entry[PC_BITS-1:0] == block_p3.guess_next;

  for (genvar w = 0; w < BTB_WAYS; w++) begin : g_return
    assign agree_way[w] = agree_p3[w] & (~return_p3[w] | ras_equal);
    assign target_way[PC_BITS*w +: PC_BITS] = return_p3[w] ? ras_read_entry[PC_BITS-1:0]
                                                            : target_p3[PC_BITS*w +: PC_BITS];
  end

  // P3: first taken way
  logic [BTB_WAYS-1:0] way_taken;
  logic [BTB_WAYS-1:0] way_first;
  logic                taken;
  logic [2:0]          way_slot;
  logic [2:0]          way_type;
  logic [PC_BITS-1:0]  way_target;
  logic [PC_BITS-1:0]  other_target;
  logic                agree;

  for (genvar w = 0; w < BTB_WAYS; w++) begin : g_way
    logic [BTB_WAYS-1:0] ahead;

    assign way_taken[w] = hit_p3[w] & (~conditional_p3[w] | ~hint_use | hint_direction[slot_p3[3*w +: 3]]);

    for (genvar v = 0; v < BTB_WAYS; v++) begin : g_other
      if (v == w) begin : g_self
        assign ahead[v] = 1'b1;
      end else begin : g_pair
        assign ahead[v] = ~way_taken[v] | order_p3[BTB_WAYS*w + v];
      end
    end

    assign way_first[w] = way_taken[w] & (&ahead);
  end

  assign taken = |way_taken;

  always_comb begin
    way_slot = '0;
    way_type = '0;
    way_target = '0;
    other_target = '0;
    agree = 1'b0;
    for (int w = 0; w < BTB_WAYS; w++) begin
      way_slot = way_slot | ({3{way_first[w]}} & slot_p3[3*w +: 3]);
      way_type = way_type | ({3{way_first[w]}} & kind_p3[3*w +: 3]);
      way_target = way_target | ({PC_BITS{way_first[w]}} & target_way[PC_BITS*w +: PC_BITS]);
      other_target = other_target | ({PC_BITS{way_first[w]}} & other_p3[PC_BITS*w +: PC_BITS]);
      agree = agree | (way_first[w] & agree_way[w]);
    end
  end

  // P3: final prediction and compare with the guess
  logic [2:0]         end_slot;
  logic [2:0]         end_type;
  logic [PC_BITS-1:0] next;
  logic               differs;
  logic               leaves;

  assign end_slot = taken ? way_slot : 3'd7;
  assign end_type = taken ? way_type : TYPE_NONE;
  assign next = taken ? way_target : sequential_p3;
  assign differs = taken ? ~agree : block_p3.guess_hit;
  assign leaves = valid_p3 & ~redirect_kill;
  assign override = leaves & differs;

  // repair
  assign override_next = next;
  assign override_index = block_p3.index + 1'b1;
  assign override_history = block_p3.history;
  assign override_outgoing = block_p3.outgoing;
  assign override_taken = taken;
  assign override_branch = {block_p3.pc[3], way_slot};
  assign override_target_low = way_target[2:1];
  assign override_top = block_p3.top;
  assign override_alloc = block_p3.alloc;
  assign override_top_entry = ras_read_entry;
  assign override_push = ras_enable & taken & is_call(way_type);
  assign override_pop = ras_enable & taken & (way_type == TYPE_RET);
  assign override_return = (way_slot == 3'd7) ? sequential_p3 : {block_p3.pc[PC_BITS-1:3], way_slot + 3'd1};

  assign train_hit = block_p3.guess_hit;
  assign train_entry = block_p3.guess_entry;
  assign train_pc = block_p3.pc;
  assign train_slot = way_slot;
  assign train_type = way_type;
  assign train_target = way_target;

  // queue write
  assign write_valid = leaves;
  assign write_index = block_p3.index;
  assign write_pc = block_p3.pc;
  assign write_next = next;
  assign write_end_slot = end_slot;
  assign write_checkpoint = {block_p3.outgoing, block_p3.alloc, block_p3.top, block_p3.history};
  assign write_metadata = {end_type, end_slot, other_target, ~use_alternate_p3, provider_useful_p3,
                           provider_confidence_p3, provider_number_p3, has_provider_p3, useful_p3,
                           slot_p3, match_p3, current_p3};

  // block outcome
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dp_out_valid <= 1'b0;
      dp_out_index <= '0;
      dp_out_end_slot <= '0;
      dp_out_taken <= 1'b0;
      dp_out_squash <= 1'b0;
    end else begin
      dp_out_valid <= leaves;
      if (leaves) begin
        dp_out_index <= block_p3.index[INDEX_BITS-1:0];
        dp_out_end_slot <= end_slot;
        dp_out_taken <= taken;
        dp_out_squash <= differs;
      end
    end
  end

endmodule
