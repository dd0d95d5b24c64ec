module bpu_commit
  import bpu_pkg::*;
#(
  localparam int HISTORY_BITS = HEAD_BITS + IND_TABLES * (IND_INDEX_BITS + IND_TAG_BITS),
  localparam int CHECKPOINT_BITS = 118,
  localparam int METADATA_BITS = 80
) (
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              training_enable,
  input  logic                              flushing,

  // record accepted at the port
  input  logic                              accept,
  input  logic [INDEX_BITS-1:0]             record_index,
  input  logic [PC_BITS-1:0]                record_pc,
  input  logic [2:0]                        record_type,
  input  logic                              record_taken,
  input  logic [PC_BITS-1:0]                record_target,
  input  logic [PC_BITS-1:0]                record_pred_target,
  input  logic                              record_mispredict,
  input  logic                              record_end,

  // queue state
  input  logic                              redirect_read,
  input  logic [POINTER_BITS-1:0]           issue_pointer,
  output logic [POINTER_BITS-1:0]           retire,

  // C1
  output logic                              c1_valid,
  output logic                              bubble,
  output logic                              dropped,
  output logic [INDEX_BITS-1:0]             read_index,
  input  logic [METADATA_BITS-1:0]          metadata,

  // C2
  input  logic [CHECKPOINT_BITS-1:0]        checkpoint,
  output logic                              btb_write,
  output logic [1:0]                        btb_way,
  output logic [PC_BITS-1:0]                write_pc,
  output logic [2:0]                        btb_type,
  output logic [PC_BITS-1:0]                btb_target,
  output logic [IND_TABLES-1:0]             table_write,
  output logic [HISTORY_BITS-1:0]           table_history,
  output logic [IND_TABLES*2-1:0]           table_confidence,
  output logic [IND_TABLES-1:0]             table_useful,
  output logic [IND_TABLES*PC_BITS-1:0]     table_target,

  // C2: return stack pointers of the record's checkpoint
  output logic                              stack_valid,
  output logic                              stack_call,
  output logic                              stack_return,
  output logic [RAS_POINTER_BITS-1:0]       stack_top,
  output logic [RAS_POINTER_BITS-1:0]       stack_alloc
);

  // record register; a record waits one cycle when a redirect holds the checkpoint port
  logic                  held;
  logic [INDEX_BITS-1:0] index_c1;
  logic [PC_BITS-1:0]    pc_c1;
  logic [2:0]            type_c1;
  logic                  taken_c1;
  logic [PC_BITS-1:0]    target_c1;
  logic [PC_BITS-1:0]    pred_target_c1;
  logic                  mispredict_c1;
  logic                  end_c1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held <= 1'b0;
    end else begin
      held <= accept | (held & redirect_read);
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      index_c1 <= record_index;
      pc_c1 <= record_pc;
      type_c1 <= record_type;
      taken_c1 <= record_taken;
      target_c1 <= record_target;
      pred_target_c1 <= record_pred_target;
      mispredict_c1 <= record_mispredict;
      end_c1 <= record_end;
    end
  end

  // C1: allocation check, retire, bubble request
  logic [INDEX_BITS-1:0]   distance;
  logic [POINTER_BITS-1:0] allocated_count;
  logic                    allocated;

  assign c1_valid = held & ~redirect_read;
  assign distance = index_c1 - retire[INDEX_BITS-1:0];
  assign allocated_count = issue_pointer - retire;
  assign allocated = {1'b0, distance} < allocated_count;
  assign bubble = c1_valid & (is_indirect(type_c1) | (mispredict_c1 & taken_c1));
  assign dropped = c1_valid & ~allocated;
  assign read_index = index_c1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      retire <= '0;
    end else if (c1_valid && allocated && end_c1) begin
      retire <= retire + 1'b1;
    end
  end

  logic                     valid_c2;
  logic                     allocated_c2;
  logic [PC_BITS-1:0]       pc_c2;
  logic [2:0]               type_c2;
  logic                     taken_c2;
  logic [PC_BITS-1:0]       target_c2;
  logic [PC_BITS-1:0]       pred_target_c2;
  logic                     mispredict_c2;
  logic [METADATA_BITS-1:0] metadata_c2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_c2 <= 1'b0;
    end else begin
      valid_c2 <= c1_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (c1_valid) begin
      allocated_c2 <= allocated;
      pc_c2 <= pc_c1;
      type_c2 <= type_c1;
      taken_c2 <= taken_c1;
      target_c2 <= target_c1;
      pred_target_c2 <= pred_target_c1;
      mispredict_c2 <= mispredict_c1;
      metadata_c2 <= metadata;
    end
  end

  // C2: metadata fields
  logic                      current;
  logic [BTB_WAYS-1:0]       way_match;
  logic [BTB_WAYS*3-1:0]     way_slot;
  logic [IND_TABLES-1:0]     read_useful;
  logic                      has_provider;
  logic [1:0]                provider;
  logic [1:0]                provider_confidence;
  logic                      provider_useful;
  logic                      chose_provider;
  logic [PC_BITS-1:0]        other_target;
  logic [2:0]                predicted_slot;
  logic [2:0]                predicted_type;

  assign {predicted_type, predicted_slot, other_target, chose_provider, provider_useful, provider_confidence,
          provider, has_provider, read_useful, way_slot, way_match, current} = metadata_c2;

  logic       trains;
  logic [2:0] record_slot;

  assign trains = valid_c2 & allocated_c2 & current & training_enable & ~flushing;
  assign record_slot = pc_c2[2:0];

  // BTB way
  logic [BTB_WAYS-1:0] same_way;
  logic [1:0]          same_number;
  logic [1:0]          pointer;
  logic [1:0]          search_number;

  for (genvar w = 0; w < BTB_WAYS; w++) begin : g_way
    assign same_way[w] = way_match[w] && way_slot[3*w +: 3] == record_slot;
  end

  always_comb begin
    same_number = '0;
    for (int w = BTB_WAYS - 1; w >= 0; w--) begin
      if (same_way[w]) begin
        same_number = 2'(w);
      end
    end
  end

  always_comb begin
    search_number = pointer;
    for (int offset = BTB_WAYS - 1; offset >= 0; offset--) begin
      if (!way_match[pointer + 2'(offset)]) begin
        search_number = pointer + 2'(offset);
      end
    end
  end

  assign btb_write = trains & mispredict_c2 & taken_c2;
  assign btb_way = |same_way ? same_number : search_number;
  assign write_pc = pc_c2;
  assign btb_type = type_c2;
  assign btb_target = target_c2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pointer <= '0;
    end else if (btb_write && !(|same_way)) begin
      pointer <= pointer + 1'b1;
    end
  end

  // indirect provider update
  // The B0 stepping trains a counter from these four nets by a netlist ECO, so synthesis keeps them by name.
  (* keep *) logic    indirect;
  (* keep *) logic    used;
  logic [PC_BITS-1:0] provider_target;
  logic [PC_BITS-1:0] alternate_target;
  (* keep *) logic    provider_right;
  (* keep *) logic    alternate_right;
  logic [1:0]         new_confidence;
  logic               new_useful;
  logic [PC_BITS-1:0] new_target;

  assign indirect = trains & is_indirect(type_c2);
  assign used = predicted_slot == record_slot && is_indirect(predicted_type) && has_provider;
  assign provider_target = chose_provider ? pred_target_c2 : other_target;
  assign alternate_target = chose_provider ? other_target : pred_target_c2;
  assign provider_right = provider_target == target_c2;
  assign alternate_right = alternate_target == target_c2;

  always_comb begin
    new_target = provider_target;
    if (provider_right) begin
      new_confidence = (provider_confidence == 2'd3) ? 2'd3 : provider_confidence + 2'd1;
    end else if (provider_confidence != 2'd0) begin
      new_confidence = provider_confidence - 2'd1;
    end else begin
      new_confidence = 2'd0;
      new_target = target_c2;
    end
  end

  always_comb begin
    if (provider_right && !alternate_right) begin
      new_useful = 1'b1;
    end else if (alternate_right && !provider_right) begin
      new_useful = 1'b0;
    end else begin
      new_useful = provider_useful;
    end
  end

  // allocation in a longer table
  logic [IND_TABLES-1:0] longer;
  logic [IND_TABLES-1:0] free;
  logic [IND_TABLES-1:0] chosen;
  logic                  allocate;

  for (genvar t = 0; t < IND_TABLES; t++) begin : g_table
    assign longer[t] = !used || 2'(t) > provider;
  end

  assign free = longer & ~read_useful;

  always_comb begin
    chosen = '0;
    for (int t = IND_TABLES - 1; t >= 0; t--) begin
      if (|free ? free[t] : longer[t]) begin
        chosen = IND_TABLES'(1) << t;
      end
    end
  end

  assign allocate = indirect & (pred_target_c2 != target_c2);

  always_comb begin
    for (int t = 0; t < IND_TABLES; t++) begin
      if (used && provider == 2'(t)) begin
        table_write[t] = indirect;
        table_confidence[2*t +: 2] = new_confidence;
        table_useful[t] = new_useful;
        table_target[PC_BITS*t +: PC_BITS] = new_target;
      end else begin
        table_write[t] = allocate & chosen[t];
        table_confidence[2*t +: 2] = 2'd0;
        table_useful[t] = 1'b0;
        table_target[PC_BITS*t +: PC_BITS] = target_c2;
      end
    end
  end

  assign table_history = checkpoint[HISTORY_BITS-1:0];

  // held bits of the return stack
  assign stack_valid = valid_c2 & allocated_c2;
  assign stack_call = is_call(type_c2);
  assign stack_return = type_c2 == TYPE_RET;
  assign stack_top = checkpoint[HISTORY_BITS +: RAS_POINTER_BITS];
  assign stack_alloc = checkpoint[HISTORY_BITS + RAS_POINTER_BITS +: RAS_POINTER_BITS];

endmodule
