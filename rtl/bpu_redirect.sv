module bpu_redirect
  import bpu_pkg::*;
#(
  localparam int HISTORY_BITS = HEAD_BITS + IND_TABLES * (IND_INDEX_BITS + IND_TAG_BITS),
  localparam int OUTGOING_BITS = 2 * IND_TABLES,
  localparam int CHECKPOINT_BITS = HISTORY_BITS + 2 * RAS_POINTER_BITS + OUTGOING_BITS
) (
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              ras_enable,

  // redirect accepted at the port
  input  logic                              accept,
  input  logic [INDEX_BITS-1:0]             redirect_index,
  input  logic [PC_BITS-1:0]                redirect_pc,
  input  logic [2:0]                        redirect_type,
  input  logic                              redirect_taken,
  input  logic [PC_BITS-1:0]                redirect_target,

  input  logic [POINTER_BITS-1:0]           issue_pointer,
  input  logic [POINTER_BITS-1:0]           retire,

  // first cycle: checkpoint read, squash and pointer rollback
  output logic                              pending,
  output logic [INDEX_BITS-1:0]             read_index,
  output logic                              take,
  output logic                              dropped,
  output logic [POINTER_BITS-1:0]           rollback_pointer,
  output logic                              started,

  // second cycle: checkpoint and branch registered
  input  logic [CHECKPOINT_BITS-1:0]        checkpoint,
  output logic                              holding,

  // third cycle: state repair and restart
  output logic                              restart,
  output logic [PC_BITS-1:0]                restart_pc,
  output logic                              repair,
  output logic [HISTORY_BITS-1:0]           repair_history,
  output logic [OUTGOING_BITS-1:0]          repair_outgoing,
  output logic                              repair_taken,
  output logic [3:0]                        repair_branch,
  output logic [1:0]                        repair_target_low,
  output logic [RAS_POINTER_BITS-1:0]       repair_top,
  output logic [RAS_POINTER_BITS-1:0]       repair_alloc,
  output logic                              repair_push,
  output logic                              repair_pop,
  output logic [PC_BITS-1:0]                repair_return
);

  // input register
  logic [INDEX_BITS-1:0] index_r;
  logic [PC_BITS-1:0]    pc_r;
  logic [2:0]            type_r;
  logic                  taken_r;
  logic [PC_BITS-1:0]    target_r;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= 1'b0;
    end else begin
      pending <= accept;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      index_r <= redirect_index;
      pc_r <= redirect_pc;
      type_r <= redirect_type;
      taken_r <= redirect_taken;
      target_r <= redirect_target;
    end
  end

  // Allocation and the rollback pointer are formed as the redirect is accepted, from the same retire pointer,
  // because a block-end record of the named block can move the retire pointer before the first cycle.
  logic [INDEX_BITS-1:0]   arriving_distance;
  logic                    allocated_r;
  logic [POINTER_BITS-1:0] rollback_r;

  assign arriving_distance = redirect_index - retire[INDEX_BITS-1:0];

  always_ff @(posedge clk) begin
    if (accept) begin
      allocated_r <= {1'b0, arriving_distance} < issue_pointer - retire;
      rollback_r <= retire + {1'b0, arriving_distance} + 1'b1;
    end
  end

  // first cycle
  assign read_index = index_r;
  assign take = pending & (~started | allocated_r);
  assign dropped = pending & started & ~allocated_r;

  // the first redirect after reset starts at index 0
  assign rollback_pointer = started ? rollback_r : '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      started <= 1'b0;
    end else if (pending) begin
      started <= 1'b1;
    end
  end

  // second cycle
  logic                       hold_start;
  logic [PC_BITS-1:0]         next_pc;
  logic [CHECKPOINT_BITS-1:0] checkpoint_r;
  logic [PC_BITS-1:0]         restart_pc_r;
  logic [PC_BITS-1:0]         return_r;
  logic [2:0]                 restore_type;
  logic                       restore_taken;
  logic [3:0]                 restore_branch;
  logic [1:0]                 restore_target_low;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      holding <= 1'b0;
      hold_start <= 1'b0;
    end else begin
      holding <= take;
      hold_start <= pending & ~started;
    end
  end

  bpu_increment #(
    .WIDTH (PC_BITS)
  ) u_next_pc (
    .value  (pc_r),
    .result (next_pc)
  );

  // The return stack's restore reads two entries in a chain, which does not fit behind the register file's
  // read in one cycle, so the checkpoint is registered first.
  always_ff @(posedge clk) begin
    if (holding) begin
      checkpoint_r <= checkpoint;
      restart_pc_r <= (hold_start || taken_r) ? target_r : next_pc;
      return_r <= next_pc;
      restore_type <= type_r;
      restore_taken <= taken_r;
      restore_branch <= pc_r[3:0];
      restore_target_low <= target_r[2:1];
    end
  end

  // third cycle
  logic start_r;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      restart <= 1'b0;
      start_r <= 1'b0;
    end else begin
      restart <= holding;
      start_r <= holding & hold_start;
    end
  end

  assign restart_pc = restart_pc_r;
  assign repair = restart & ~start_r;
  assign repair_history = checkpoint_r[HISTORY_BITS-1:0];
  assign repair_top = checkpoint_r[HISTORY_BITS +: RAS_POINTER_BITS];
  assign repair_alloc = checkpoint_r[HISTORY_BITS + RAS_POINTER_BITS +: RAS_POINTER_BITS];
  assign repair_outgoing = checkpoint_r[CHECKPOINT_BITS-1 -: OUTGOING_BITS];
  assign repair_taken = restore_taken;
  assign repair_branch = restore_branch;
  assign repair_target_low = restore_target_low;
  assign repair_push = ras_enable & is_call(restore_type);
  assign repair_pop = ras_enable & (restore_type == TYPE_RET);
  assign repair_return = return_r;

endmodule
