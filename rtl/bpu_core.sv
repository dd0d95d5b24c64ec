module bpu_core
  import bpu_pkg::*;
#(
  parameter int L0_ENTRIES = 16
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // fetch unit
  output logic                  fq_valid,
  input  logic                  fq_ready,
  output logic [ENTRY_BITS-1:0] fq_entry,
  output logic [2:0]            fq_end_slot,
  output logic [INDEX_BITS-1:0] fq_index,
  output logic                  fq_flush,

  // direction predictor
  output logic                  dp_req_valid,
  output logic [PC_BITS-1:0]    dp_req_addr,
  output logic [INDEX_BITS-1:0] dp_req_index,
  output logic                  dp_out_valid,
  output logic [INDEX_BITS-1:0] dp_out_index,
  output logic [2:0]            dp_out_end_slot,
  output logic                  dp_out_taken,
  output logic                  dp_out_squash,
  input  logic                  dp_hint_valid,
  output logic                  dp_hint_ready,
  input  logic [INDEX_BITS-1:0] dp_hint_index,
  input  logic [7:0]            dp_hint_taken,

  // execution, redirect
  input  logic                  ex_redirect_valid,
  output logic                  ex_redirect_ready,
  input  logic [INDEX_BITS-1:0] ex_redirect_index,
  input  logic [PC_BITS-1:0]    ex_redirect_pc,
  input  logic [2:0]            ex_redirect_type,
  input  logic                  ex_redirect_taken,
  input  logic [PC_BITS-1:0]    ex_redirect_target,

  // execution, commit
  input  logic                  ex_commit_valid,
  output logic                  ex_commit_ready,
  input  logic [INDEX_BITS-1:0] ex_commit_index,
  input  logic [PC_BITS-1:0]    ex_commit_pc,
  input  logic [2:0]            ex_commit_type,
  input  logic                  ex_commit_taken,
  input  logic [PC_BITS-1:0]    ex_commit_target,
  input  logic [PC_BITS-1:0]    ex_commit_pred_target,
  input  logic                  ex_commit_mispredict,
  input  logic                  ex_commit_end,

  // register block
  input  logic [4:0]            enable,
  input  logic                  op_valid,
  input  logic                  op_flush,
  input  logic [3:0]            op_macro,
  input  logic [ROW_BITS-1:0]   op_row,
  output logic                  op_done,
  output logic [63:0]           op_data,
  output logic                  running,
  output logic [EVENTS-1:0]     events
);

  localparam int HISTORY_BITS = HEAD_BITS + IND_TABLES * (IND_INDEX_BITS + IND_TAG_BITS);
  localparam int OUTGOING_BITS = 2 * IND_TABLES;
  localparam int RAS_ENTRY_BITS = RAS_POINTER_BITS + PC_BITS;
  localparam int CHECKPOINT_BITS = HISTORY_BITS + 2 * RAS_POINTER_BITS + OUTGOING_BITS;
  localparam int METADATA_BITS = 80;

  logic l0_enable;
  logic btb_enable;
  logic table_enable;
  logic ras_enable;
  logic training_enable;

  assign l0_enable = enable[0];
  assign btb_enable = enable[1];
  assign table_enable = enable[2];
  assign ras_enable = enable[3];
  assign training_enable = enable[4];

  // port handshakes
  logic redirect_accept;
  logic commit_accept;
  logic hint_accept;
  logic flushing;
  logic flushing_next;

  assign redirect_accept = ex_redirect_valid & ex_redirect_ready;
  assign commit_accept = ex_commit_valid & ex_commit_ready;
  assign hint_accept = dp_hint_valid & dp_hint_ready;

  // a record that meets a redirect at one edge waits a cycle, so the commit ready drops for that cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ex_redirect_ready <= 1'b0;
      ex_commit_ready <= 1'b0;
      dp_hint_ready <= 1'b0;
    end else begin
      ex_redirect_ready <= ~flushing_next & ~redirect_accept;
      ex_commit_ready <= ~flushing_next & ~(redirect_accept & commit_accept);
      dp_hint_ready <= ~flushing_next;
    end
  end

  // flush and debug read
  logic                  flush_start;
  logic                  flush_write;
  logic [ROW_BITS-1:0]   flush_row;
  logic                  clear_valid;
  logic [HEAD_BITS-1:0]  clear_entry;
  logic                  debug_bubble;
  logic                  debug_valid;
  logic [3:0]            debug_macro;
  logic [ROW_BITS-1:0]   debug_row;
  logic [63:0]           btb_word;
  logic [63:0]           table_word;
  logic                  commit_bubble;

  bpu_table_port u_table_port (
    .clk           (clk),
    .rst_n         (rst_n),
    .op_valid      (op_valid),
    .op_flush      (op_flush),
    .op_macro      (op_macro),
    .op_row        (op_row),
    .op_done       (op_done),
    .op_data       (op_data),
    .running       (running),
    .commit_bubble (commit_bubble),
    .flushing      (flushing),
    .flushing_next (flushing_next),
    .flush_start   (flush_start),
    .flush_write   (flush_write),
    .flush_row     (flush_row),
    .clear_valid   (clear_valid),
    .clear_entry   (clear_entry),
    .debug_bubble  (debug_bubble),
    .debug_valid   (debug_valid),
    .debug_macro   (debug_macro),
    .debug_row     (debug_row),
    .btb_word      (btb_word),
    .table_word    (table_word)
  );

  // redirect
  logic                          redirect_pending;
  logic [INDEX_BITS-1:0]         redirect_read_index;
  logic                          redirect_take;
  logic                          redirect_dropped;
  logic [POINTER_BITS-1:0]       rollback_pointer;
  logic                          started;
  logic [CHECKPOINT_BITS-1:0]    checkpoint_data;
  logic                          redirect_holding;
  logic                          restart;
  logic [PC_BITS-1:0]            restart_pc;
  logic                          repair;
  logic [HISTORY_BITS-1:0]       repair_history;
  logic [OUTGOING_BITS-1:0]      repair_outgoing;
  logic                          repair_taken;
  logic [3:0]                    repair_branch;
  logic [1:0]                    repair_target_low;
  logic [RAS_POINTER_BITS-1:0]   repair_top;
  logic [RAS_POINTER_BITS-1:0]   repair_alloc;
  logic                          repair_push;
  logic                          repair_pop;
  logic [PC_BITS-1:0]            repair_return;
  logic [POINTER_BITS-1:0]       issue_pointer;
  logic [POINTER_BITS-1:0]       retire;

  bpu_redirect u_redirect (
    .clk               (clk),
    .rst_n             (rst_n),
    .ras_enable        (ras_enable),
    .accept            (redirect_accept),
    .redirect_index    (ex_redirect_index),
    .redirect_pc       (ex_redirect_pc),
    .redirect_type     (ex_redirect_type),
    .redirect_taken    (ex_redirect_taken),
    .redirect_target   (ex_redirect_target),
    .issue_pointer     (issue_pointer),
    .retire            (retire),
    .pending           (redirect_pending),
    .read_index        (redirect_read_index),
    .take              (redirect_take),
    .dropped           (redirect_dropped),
    .rollback_pointer  (rollback_pointer),
    .started           (started),
    .checkpoint        (checkpoint_data),
    .holding           (redirect_holding),
    .restart           (restart),
    .restart_pc        (restart_pc),
    .repair            (repair),
    .repair_history    (repair_history),
    .repair_outgoing   (repair_outgoing),
    .repair_taken      (repair_taken),
    .repair_branch     (repair_branch),
    .repair_target_low (repair_target_low),
    .repair_top        (repair_top),
    .repair_alloc      (repair_alloc),
    .repair_push       (repair_push),
    .repair_pop        (repair_pop),
    .repair_return     (repair_return)
  );

  // P0: block address, issue and L0 guess
  logic                  issue;
  logic [PC_BITS-1:0]    pc;
  logic [PC_BITS-1:0]    sequential;
  logic [PC_BITS-1:0]    guess_next;
  logic                  no_room;
  logic                  guess_hit;
  logic [4:0]            guess_entry;
  logic [2:0]            guess_slot;
  logic [2:0]            guess_type;
  logic [PC_BITS-1:0]    guess_target;
  logic                  override;
  logic [PC_BITS-1:0]    override_next;
  logic [POINTER_BITS-1:0] override_index;

  bpu_next_block u_next_block (
    .clk              (clk),
    .rst_n            (rst_n),
    .started          (started),
    .flushing_next    (flushing_next),
    .bubble           (commit_bubble | debug_bubble),
    .redirect_pending (redirect_pending | redirect_holding),
    .retire           (retire),
    .restart          (restart),
    .restart_pc       (restart_pc),
    .override         (override),
    .override_next    (override_next),
    .override_index   (override_index),
    .guess_hit        (guess_hit),
    .guess_target     (guess_target),
    .redirect_take    (redirect_take),
    .rollback_pointer (rollback_pointer),
    .issue            (issue),
    .pc               (pc),
    .issue_pointer    (issue_pointer),
    .sequential       (sequential),
    .guess_next       (guess_next),
    .no_room          (no_room)
  );

  assign dp_req_valid = issue;
  assign dp_req_addr = pc;
  assign dp_req_index = issue_pointer[INDEX_BITS-1:0];

  logic [RAS_POINTER_BITS-1:0] ras_top;
  logic [RAS_POINTER_BITS-1:0] ras_alloc;
  logic [RAS_ENTRY_BITS-1:0]   ras_top_entry;
  logic                        train_hit;
  logic [4:0]                  train_entry;
  logic [PC_BITS-1:0]          train_pc;
  logic [2:0]                  train_slot;
  logic [2:0]                  train_type;
  logic [PC_BITS-1:0]          train_target;
  logic                        override_taken;

  bpu_l0 #(
    .L0_ENTRIES (L0_ENTRIES)
  ) u_l0 (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .enable       (l0_enable),
    .ras_enable   (ras_enable),
    .clear        (flushing),
    .pc           (pc),
    .ras_top      (ras_top_entry[PC_BITS-1:0]),
    .hit          (guess_hit),
    .hit_entry    (guess_entry),
    .hit_slot     (guess_slot),
    .hit_type     (guess_type),
    .hit_target   (guess_target),
    .train_valid  (override & l0_enable),
    .train_taken  (override_taken),
    .train_hit    (train_hit),
    .train_entry  (train_entry),
    .train_pc     (train_pc),
    .train_slot   (train_slot),
    .train_type   (train_type),
    .train_target (train_target)
  );

  // speculative update with the guess
  logic               guess_apply;
  logic               guess_taken;
  logic [PC_BITS-1:0] guess_return;

  assign guess_apply = issue & ~override & ~redirect_take;
  assign guess_taken = guess_apply & guess_hit;
  assign guess_return = (guess_slot == 3'd7) ? sequential : {pc[PC_BITS-1:3], guess_slot + 3'd1};

  // history and return stack
  logic [HISTORY_BITS-1:0]     history;
  logic [OUTGOING_BITS-1:0]    outgoing;
  logic [HISTORY_BITS-1:0]     override_history;
  logic [OUTGOING_BITS-1:0]    override_outgoing;
  logic [3:0]                  override_branch;
  logic [1:0]                  override_target_low;
  logic [RAS_POINTER_BITS-1:0] override_top;
  logic [RAS_POINTER_BITS-1:0] override_alloc;
  logic [RAS_ENTRY_BITS-1:0]   override_top_entry;
  logic                        override_push;
  logic                        override_pop;
  logic [PC_BITS-1:0]          override_return;
  logic [RAS_POINTER_BITS-1:0] ras_read_index;
  logic [RAS_ENTRY_BITS-1:0]   ras_read_entry;
  logic                        stack_valid;
  logic                        stack_call;
  logic                        stack_return;
  logic [RAS_POINTER_BITS-1:0] stack_top;
  logic [RAS_POINTER_BITS-1:0] stack_alloc;

  bpu_history u_history (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .clear_valid       (clear_valid),
    .clear_entry       (clear_entry),
    .guess_taken       (guess_taken),
    .guess_branch      ({pc[3], guess_slot}),
    .guess_target      (guess_target[2:1]),
    .override_valid    (override),
    .override_history  (override_history),
    .override_outgoing (override_outgoing),
    .override_taken    (override_taken),
    .override_branch   (override_branch),
    .override_target   (override_target_low),
    .redirect_valid    (repair),
    .redirect_history  (repair_history),
    .redirect_outgoing (repair_outgoing),
    .redirect_taken    (repair_taken),
    .redirect_branch   (repair_branch),
    .redirect_target   (repair_target_low),
    .history           (history),
    .outgoing          (outgoing)
  );

  bpu_ras u_ras (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .enable             (ras_enable),
    .clear_valid        (clear_valid),
    .clear_entry        (clear_entry[RAS_POINTER_BITS-1:0]),
    .guess_push         (guess_taken & ras_enable & is_call(guess_type)),
    .guess_pop          (guess_taken & ras_enable & (guess_type == TYPE_RET)),
    .guess_address      (guess_return),
    .override_valid     (override),
    .override_top       (override_top),
    .override_alloc     (override_alloc),
    .override_top_entry (override_top_entry),
    .override_push      (override_push),
    .override_pop       (override_pop),
    .override_address   (override_return),
    .redirect_valid     (repair),
    .redirect_top       (repair_top),
    .redirect_alloc     (repair_alloc),
    .redirect_push      (repair_push),
    .redirect_pop       (repair_pop),
    .redirect_address   (repair_return),
    .commit_valid       (stack_valid),
    .commit_call        (stack_call),
    .commit_return      (stack_return),
    .commit_top         (stack_top),
    .commit_alloc       (stack_alloc),
    .read_index         (ras_read_index),
    .read_entry         (ras_read_entry),
    .top                (ras_top),
    .alloc              (ras_alloc),
    .top_entry          (ras_top_entry)
  );

  // commit
  logic                          commit_valid;
  logic                          commit_dropped;
  logic [INDEX_BITS-1:0]         commit_read_index;
  logic [METADATA_BITS-1:0]      metadata;
  logic                          btb_write;
  logic [1:0]                    btb_way;
  logic [PC_BITS-1:0]            write_pc;
  logic [2:0]                    btb_type;
  logic [PC_BITS-1:0]            btb_write_target;
  logic [IND_TABLES-1:0]         table_write;
  logic [HISTORY_BITS-1:0]       table_history;
  logic [IND_TABLES*2-1:0]       table_write_confidence;
  logic [IND_TABLES-1:0]         table_write_useful;
  logic [IND_TABLES*PC_BITS-1:0] table_write_target;

  bpu_commit u_commit (
    .clk                (clk),
    .rst_n              (rst_n),
    .training_enable    (training_enable),
    .flushing           (flushing),
    .accept             (commit_accept),
    .record_index       (ex_commit_index),
    .record_pc          (ex_commit_pc),
    .record_type        (ex_commit_type),
    .record_taken       (ex_commit_taken),
    .record_target      (ex_commit_target),
    .record_pred_target (ex_commit_pred_target),
    .record_mispredict  (ex_commit_mispredict),
    .record_end         (ex_commit_end),
    .redirect_read      (redirect_pending),
    .issue_pointer      (issue_pointer),
    .retire             (retire),
    .c1_valid           (commit_valid),
    .bubble             (commit_bubble),
    .dropped            (commit_dropped),
    .read_index         (commit_read_index),
    .metadata           (metadata),
    .checkpoint         (checkpoint_data),
    .btb_write          (btb_write),
    .btb_way            (btb_way),
    .write_pc           (write_pc),
    .btb_type           (btb_type),
    .btb_target         (btb_write_target),
    .table_write        (table_write),
    .table_history      (table_history),
    .table_confidence   (table_write_confidence),
    .table_useful       (table_write_useful),
    .table_target       (table_write_target),
    .stack_valid        (stack_valid),
    .stack_call         (stack_call),
    .stack_return       (stack_return),
    .stack_top          (stack_top),
    .stack_alloc        (stack_alloc)
  );

  // main BTB and indirect tables
  logic [PC_BITS-1:0]             guess_next_p2;
  logic [BTB_WAYS-1:0]            btb_hit;
  logic [BTB_WAYS-1:0]            btb_match;
  logic [BTB_WAYS*3-1:0]          btb_slot;
  logic [BTB_WAYS*3-1:0]          btb_kind;
  logic [BTB_WAYS*PC_BITS-1:0]    btb_target;
  logic [BTB_WAYS-1:0]            btb_equal;
  logic [BTB_WAYS*BTB_WAYS-1:0]   btb_order;
  logic [IND_TABLES-1:0]          table_hit;
  logic [IND_TABLES*2-1:0]        table_confidence;
  logic [IND_TABLES-1:0]          table_useful;
  logic [IND_TABLES*PC_BITS-1:0]  table_target;
  logic [IND_TABLES-1:0]          table_equal;

  bpu_btb u_btb (
    .clk          (clk),
    .rst_n        (rst_n),
    .enable       (btb_enable),
    .lookup       (issue),
    .lookup_pc    (pc),
    .guess_next   (guess_next_p2),
    .write_valid  (btb_write),
    .write_way    (btb_way),
    .write_pc     (write_pc),
    .write_type   (btb_type),
    .write_target (btb_write_target),
    .debug_valid  (debug_valid & ~debug_macro[3]),
    .debug_macro  (debug_macro[2:0]),
    .debug_row    (debug_row),
    .debug_select (debug_macro[2:0]),
    .debug_word   (btb_word),
    .flush_valid  (flush_write),
    .flush_row    (flush_row),
    .hit          (btb_hit),
    .match        (btb_match),
    .slot         (btb_slot),
    .kind         (btb_kind),
    .target       (btb_target),
    .equal        (btb_equal),
    .order        (btb_order)
  );

  bpu_indirect u_indirect (
    .clk              (clk),
    .rst_n            (rst_n),
    .enable           (table_enable),
    .lookup           (issue),
    .lookup_pc        (pc),
    .lookup_history   (history),
    .guess_next       (guess_next_p2),
    .write_valid      (table_write),
    .write_pc         (write_pc),
    .write_history    (table_history),
    .write_confidence (table_write_confidence),
    .write_useful     (table_write_useful),
    .write_target     (table_write_target),
    .debug_valid      (debug_valid & debug_macro[3]),
    .debug_macro      (debug_macro[2:0]),
    .debug_row        (debug_row),
    .debug_select     (debug_macro[2:0]),
    .debug_word       (table_word),
    .flush_valid      (flush_write),
    .flush_row        (flush_row),
    .hit              (table_hit),
    .confidence       (table_confidence),
    .useful           (table_useful),
    .target           (table_target),
    .equal            (table_equal)
  );

  // P1 to P3
  logic                          hint_dropped;
  logic                          write_valid;
  logic [POINTER_BITS-1:0]       write_index;
  logic [PC_BITS-1:0]            write_start;
  logic [PC_BITS-1:0]            write_next;
  logic [2:0]                    write_end_slot;
  logic [CHECKPOINT_BITS-1:0]    write_checkpoint;
  logic [METADATA_BITS-1:0]      write_metadata;

  bpu_predict u_predict (
    .clk                 (clk),
    .rst_n               (rst_n),
    .ras_enable          (ras_enable),
    .issue               (issue),
    .issue_pc            (pc),
    .issue_index         (issue_pointer),
    .issue_history       (history),
    .issue_outgoing      (outgoing),
    .issue_top           (ras_top),
    .issue_alloc         (ras_alloc),
    .guess_hit           (guess_hit),
    .guess_entry         (guess_entry),
    .guess_slot          (guess_slot),
    .guess_type          (guess_type),
    .guess_next          (guess_next),
    .redirect_kill       (redirect_take),
    .flush_start         (flush_start),
    .guess_next_p2       (guess_next_p2),
    .ras_read_index      (ras_read_index),
    .ras_read_entry      (ras_read_entry),
    .btb_hit             (btb_hit),
    .btb_match           (btb_match),
    .btb_slot            (btb_slot),
    .btb_kind            (btb_kind),
    .btb_target          (btb_target),
    .btb_equal           (btb_equal),
    .btb_order          (btb_order),
    .table_hit           (table_hit),
    .table_confidence    (table_confidence),
    .table_useful        (table_useful),
    .table_target        (table_target),
    .table_equal         (table_equal),
    .hint_accept         (hint_accept),
    .hint_index          (dp_hint_index),
    .hint_taken          (dp_hint_taken),
    .hint_dropped        (hint_dropped),
    .override            (override),
    .override_next       (override_next),
    .override_index      (override_index),
    .override_history    (override_history),
    .override_outgoing   (override_outgoing),
    .override_taken      (override_taken),
    .override_branch     (override_branch),
    .override_target_low (override_target_low),
    .override_top        (override_top),
    .override_alloc      (override_alloc),
    .override_top_entry  (override_top_entry),
    .override_push       (override_push),
    .override_pop        (override_pop),
    .override_return     (override_return),
    .train_hit           (train_hit),
    .train_entry         (train_entry),
    .train_pc            (train_pc),
    .train_slot          (train_slot),
    .train_type          (train_type),
    .train_target        (train_target),
    .write_valid         (write_valid),
    .write_index         (write_index),
    .write_pc            (write_start),
    .write_next          (write_next),
    .write_end_slot      (write_end_slot),
    .write_checkpoint    (write_checkpoint),
    .write_metadata      (write_metadata),
    .dp_out_valid        (dp_out_valid),
    .dp_out_index        (dp_out_index),
    .dp_out_end_slot     (dp_out_end_slot),
    .dp_out_taken        (dp_out_taken),
    .dp_out_squash       (dp_out_squash)
  );

  // queue; the redirect goes first on the checkpoint port
  bpu_queue u_queue (
    .clk              (clk),
    .rst_n            (rst_n),
    .write_valid      (write_valid),
    .write_index      (write_index),
    .write_pc         (write_start),
    .write_next       (write_next),
    .write_end_slot   (write_end_slot),
    .write_checkpoint (write_checkpoint),
    .write_metadata   (write_metadata),
    .rollback_valid   (redirect_take),
    .rollback_pointer (rollback_pointer),
    .flush_start      (flush_start),
    .checkpoint_read  (redirect_pending | commit_valid),
    .checkpoint_index (redirect_pending ? redirect_read_index : commit_read_index),
    .checkpoint_data  (checkpoint_data),
    .metadata_index   (commit_read_index),
    .metadata         (metadata),
    .fq_valid         (fq_valid),
    .fq_ready         (fq_ready),
    .fq_entry         (fq_entry),
    .fq_end_slot      (fq_end_slot),
    .fq_index         (fq_index),
    .fq_flush         (fq_flush)
  );

  // event strobes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      events <= '0;
    end else begin
      events[0] <= write_valid;
      events[1] <= override;
      events[2] <= redirect_accept;
      events[3] <= commit_accept;
      events[4] <= commit_bubble;
      events[5] <= issue & guess_hit;
      events[6] <= redirect_dropped | commit_dropped | hint_dropped;
      events[7] <= no_room;
    end
  end

endmodule
