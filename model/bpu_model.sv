`timescale 1ns/1ps

package bpu_model_pkg;

  localparam int L0_ENTRIES = 16;
  localparam int QUEUE_ENTRIES = 32;
  localparam int FLUSH_CYCLES = 256;
  localparam int EVENT_HISTORY = 256;
  localparam int MAX_OPS = 16;
  localparam int HISTORY_LENGTH [4] = '{8, 20, 48, 128};

  // branch types
  localparam bit [2:0] KIND_NONE = 3'd0;
  localparam bit [2:0] KIND_COND = 3'd1;
  localparam bit [2:0] KIND_JUMP = 3'd2;
  localparam bit [2:0] KIND_CALL = 3'd3;
  localparam bit [2:0] KIND_RETURN = 3'd4;
  localparam bit [2:0] KIND_INDIRECT = 3'd5;
  localparam bit [2:0] KIND_INDIRECT_CALL = 3'd6;

  // CTRL bits
  localparam int ENABLE_L0 = 0;
  localparam int ENABLE_BTB = 1;
  localparam int ENABLE_INDIRECT = 2;
  localparam int ENABLE_RAS = 3;
  localparam int ENABLE_TRAINING = 4;

  // event numbers
  localparam int EVENT_OUTCOME = 0;
  localparam int EVENT_OVERRIDE = 1;
  localparam int EVENT_REDIRECT = 2;
  localparam int EVENT_COMMIT = 3;
  localparam int EVENT_BUBBLE = 4;
  localparam int EVENT_L0_HIT = 5;
  localparam int EVENT_DROP = 6;
  localparam int EVENT_FULL = 7;

  typedef enum int {
    OP_NONE,
    OP_STARTUP_END,
    OP_FLUSH,
    OP_DEBUG_READ,
    OP_EVENT_CLEAR,
    OP_CTRL
  } op_kind_e;

  typedef struct packed {
    bit        taken;
    bit [2:0]  slot;
    bit [2:0]  kind;
    bit [45:0] next;
  } prediction_t;

  typedef struct packed {
    bit [7:0]       head;
    bit [3:0][8:0]  fold_index;
    bit [3:0][13:0] fold_tag;
    bit [4:0]       top;
    bit [4:0]       alloc;
  } checkpoint_t;

  typedef struct {
    bit          valid;
    bit [45:0]   pc;
    bit [5:0]    index;
    int          epoch;
    checkpoint_t checkpoint;
    bit          l0_hit;
    int          l0_entry;
    prediction_t guess;
    bit [63:0]   btb_read [4];
    bit [63:0]   indirect_read [4];
  } block_t;

  typedef struct {
    bit          valid;
    bit [5:0]    index;
    bit [45:0]   start;
    prediction_t prediction;
    checkpoint_t checkpoint;
    int          epoch;
    bit [63:0]   btb_read [4];
    bit [63:0]   indirect_read [4];
    int          provider;
    int          alternate;
    bit          chose_provider;
    bit [45:0]   btb_target;
  } entry_t;

  typedef struct packed {
    bit [4:0]  index;
    bit [45:0] pc;
    bit [2:0]  kind;
    bit        taken;
    bit [45:0] target;
    bit [45:0] pred_target;
    bit        mispredict;
    bit        last;
  } record_t;

  typedef struct packed {
    bit [4:0]  index;
    bit [45:0] pc;
    bit [2:0]  kind;
    bit        taken;
    bit [45:0] target;
  } redirect_t;

  typedef struct {
    bit      valid;
    record_t record;
    bit      allocated;
    entry_t  entry;
  } commit_t;

  typedef struct packed {
    bit        valid;
    bit [3:0]  macro;
    bit [7:0]  row;
    bit [63:0] data;
  } table_write_t;

  typedef struct packed {
    bit        fq_ready;
    bit        hint_valid;
    bit [4:0]  hint_index;
    bit [7:0]  hint_taken;
    bit        redirect_valid;
    redirect_t redirect;
    bit        commit_valid;
    record_t   commit;
  } inputs_t;

  typedef struct packed {
    bit        fq_valid;
    bit [91:0] fq_entry;
    bit [2:0]  fq_end_slot;
    bit [4:0]  fq_index;
    bit        fq_flush;
    bit        dp_req_valid;
    bit [45:0] dp_req_addr;
    bit [4:0]  dp_req_index;
    bit        dp_out_valid;
    bit [4:0]  dp_out_index;
    bit [2:0]  dp_out_end_slot;
    bit        dp_out_taken;
    bit        dp_out_squash;
    bit        dp_hint_ready;
    bit        ex_redirect_ready;
    bit        ex_commit_ready;
  } outputs_t;

  // hashes

  function automatic bit [10:0] btb_tag(bit [42:0] block);
    return block[19:9] ^ block[30:20] ^ block[41:31] ^ {10'b0, block[42]};
  endfunction

  function automatic bit [8:0] indirect_index(bit [42:0] block, bit [8:0] fold);
    return block[8:0] ^ block[17:9] ^ fold;
  endfunction

  function automatic bit [13:0] indirect_tag(bit [42:0] block, bit [13:0] fold);
    return block[13:0] ^ block[27:14] ^ fold;
  endfunction

  function automatic bit [15:0] l0_tag(bit [42:0] block);
    return block[15:0] ^ block[31:16] ^ {5'b0, block[42:32]};
  endfunction

  function automatic bit [1:0] path_entry(bit [45:0] branch, bit [45:0] target);
    return branch[1:0] ^ branch[3:2] ^ target[2:1];
  endfunction

  function automatic bit [8:0] rotate9(bit [8:0] value, int amount);
    int n = amount % 9;
    if (n == 0)
      return value;
    return (value << n) | (value >> (9 - n));
  endfunction

  function automatic bit [13:0] rotate14(bit [13:0] value, int amount);
    int n = amount % 14;
    if (n == 0)
      return value;
    return (value << n) | (value >> (14 - n));
  endfunction

  function automatic bit [63:0] btb_word(bit [10:0] tag, bit [2:0] slot, bit [2:0] kind, bit [45:0] target);
    return {1'b1, tag, slot, kind, target};
  endfunction

  function automatic bit [63:0] indirect_word(bit [13:0] tag, bit [1:0] confidence, bit useful, bit [45:0] target);
    return {1'b1, tag, confidence, useful, target};
  endfunction

  function automatic bit is_call(bit [2:0] kind);
    return kind == KIND_CALL || kind == KIND_INDIRECT_CALL;
  endfunction

  function automatic bit is_indirect(bit [2:0] kind);
    return kind == KIND_INDIRECT || kind == KIND_INDIRECT_CALL;
  endfunction

  function automatic prediction_t not_taken(bit [45:0] pc);
    prediction_t p;
    p.taken = 1'b0;
    p.slot = 3'd7;
    p.kind = KIND_NONE;
    p.next = {pc[45:3] + 43'd1, 3'b000};
    return p;
  endfunction

  // field by field, because whole unpacked structures do not compare reliably in Verilator
  function automatic bit same_block(block_t a, block_t b);
    if (a.valid != b.valid)
      return 0;
    if (!a.valid)
      return 1;
    if (a.pc != b.pc || a.index != b.index || a.epoch != b.epoch || a.checkpoint != b.checkpoint)
      return 0;
    if (a.l0_hit != b.l0_hit || a.l0_entry != b.l0_entry || a.guess != b.guess)
      return 0;
    for (int i = 0; i < 4; i++)
      if (a.btb_read[i] != b.btb_read[i] || a.indirect_read[i] != b.indirect_read[i])
        return 0;
    return 1;
  endfunction

  function automatic bit same_entry(entry_t a, entry_t b);
    if (a.valid != b.valid || a.index != b.index || a.start != b.start || a.prediction != b.prediction)
      return 0;
    if (a.checkpoint != b.checkpoint || a.epoch != b.epoch || a.provider != b.provider)
      return 0;
    if (a.alternate != b.alternate || a.chose_provider != b.chose_provider || a.btb_target != b.btb_target)
      return 0;
    for (int i = 0; i < 4; i++)
      if (a.btb_read[i] != b.btb_read[i] || a.indirect_read[i] != b.indirect_read[i])
        return 0;
    return 1;
  endfunction

  function automatic bit same_commit(commit_t a, commit_t b);
    if (a.valid != b.valid)
      return 0;
    if (!a.valid)
      return 1;
    return a.record == b.record && a.allocated == b.allocated && same_entry(a.entry, b.entry);
  endfunction

  class bpu_model;

    // domain state
    bit          in_reset;
    bit          in_startup;
    bit          running;
    int          flush_left;
    longint      issue_stop_until;
    int          epoch;
    bit [4:0]    ctrl;
    longint      cycle;

    // next-block state
    bit [45:0]   block_pc;
    bit [5:0]    issue_index;
    bit [5:0]    retire_index;
    bit          issue;
    checkpoint_t spec;
    bit [1:0]    path [256];
    bit [45:0]   ras_addr [32];
    bit [4:0]    ras_link [32];
    bit          ras_held [32];
    bit [4:0]    ras_retired;
    int          ras_skipped;
    int          ras_overwrites;
    bit [4:0]    ras_pushed_entry;
    longint      ras_pushed_cycle;
    int          ras_fresh_returns;

    // L0 buffer
    bit          l0_valid [L0_ENTRIES];
    bit [15:0]   l0_tag_field [L0_ENTRIES];
    bit [2:0]    l0_slot [L0_ENTRIES];
    bit [2:0]    l0_kind [L0_ENTRIES];
    bit [45:0]   l0_target [L0_ENTRIES];
    int          l0_pointer;

    // P1 to P3
    block_t      stage [4];

    // table macros, BTB way w bank k at 2w+k, indirect table t bank k at 8+2t+k
    bit [63:0]   mem [16][256];
    bit [1:0]    btb_pointer;

    // queue and read side
    entry_t      queue [QUEUE_ENTRIES];
    bit [5:0]    read_index;
    outputs_t    held;

    // redirect, registered at its acceptance edge, then the checkpoint register and the restart stage
    bit          redirect_q;
    redirect_t   redirect_r;
    bit          redirect_allocated_r;
    bit [5:0]    redirect_named_r;
    bit          hold_q;
    bit          hold_restore;
    bit [45:0]   hold_pc;
    checkpoint_t hold_checkpoint;
    redirect_t   hold_branch;
    bit          restart_q;
    bit          restart_restore;
    bit [45:0]   restart_pc;
    checkpoint_t restart_checkpoint;
    redirect_t   restart_branch;

    // direction hint register
    bit          hint_q;
    bit [4:0]    hint_index_q;
    bit [7:0]    hint_taken_q;

    // commit pipeline
    commit_t     commit_wait;
    commit_t     c1;
    commit_t     c2;
    table_write_t c3 [3];
    bit          commit_accepted_q;
    bit          commit_bubble_q;
    bit          full_stop_q;

    // debug read
    bit          debug_pending;
    longint      debug_from;
    bit [3:0]    debug_macro;
    bit [7:0]    debug_row;
    bit          debug_read_issued;
    bit          debug_read_next;
    bit [63:0]   debug_data;
    longint      debug_done;
    longint      debug_done_latest;

    // a debug read is outstanding until its row is read, or until its access ends with ERROR
    bit          debug_outstanding;

    // event counters
    bit [31:0]   events [8];
    bit [31:0]   event_history [EVENT_HISTORY][8];
    bit [7:0]    event_clear_now;

    // a merged candidate stands for counts from events up to events plus spread
    bit [31:0]   event_spread [8];

    // bench bookkeeping: which window operations this candidate has started
    bit          op_started [MAX_OPS];
    longint      op_cycle [MAX_OPS];
    bit          log_writes;
    bit          verbose;
    table_write_t write_log [$];
    int          write_stamp [$];
    int          table_writes;
    int          row_written [16][256];

    function new();
      ctrl = 5'h1F;
      cycle = 0;
      log_writes = 0;
      verbose = 0;
      table_writes = 0;
      foreach (row_written[m, r])
        row_written[m][r] = 0;
      ras_skipped = 0;
      ras_overwrites = 0;
      ras_pushed_cycle = -1;
      ras_fresh_returns = 0;
      foreach (op_started[i]) begin
        op_started[i] = 0;
        op_cycle[i] = 0;
      end
      foreach (events[e])
        events[e] = 0;
      foreach (event_history[i, e])
        event_history[i][e] = 0;
      debug_data = 0;
      debug_done = -1;
      debug_done_latest = -1;
      debug_outstanding = 0;
      core_reset();
    endfunction

    function bpu_model clone();
      bpu_model copy;
      copy = new this;
      return copy;
    endfunction

    // core reset acting at an edge; CTRL lives in the fabric domain and is kept
    function void core_reset();
      in_reset = 1;
      in_startup = 0;
      running = 0;
      flush_left = 0;
      issue_stop_until = -1;
      epoch = 0;
      block_pc = 0;
      issue_index = 0;
      retire_index = 0;
      issue = 0;
      spec = '0;
      foreach (path[i])
        path[i] = 0;
      foreach (ras_addr[i]) begin
        ras_addr[i] = 0;
        ras_link[i] = 0;
        ras_held[i] = 0;
      end
      ras_retired = 0;
      clear_l0();
      l0_pointer = 0;
      foreach (stage[s])
        stage[s].valid = 0;
      foreach (mem[m, r])
        mem[m][r] = 0;
      btb_pointer = 0;
      foreach (queue[i])
        queue[i].valid = 0;
      read_index = 0;
      held = '0;
      redirect_q = 0;
      redirect_allocated_r = 0;
      redirect_named_r = 0;
      hold_q = 0;
      restart_q = 0;
      hint_q = 0;
      commit_wait.valid = 0;
      c1.valid = 0;
      c2.valid = 0;
      foreach (c3[i])
        c3[i] = '0;
      commit_accepted_q = 0;
      commit_bubble_q = 0;
      full_stop_q = 0;
      debug_pending = 0;
      debug_read_issued = 0;
      debug_read_next = 0;
      foreach (events[e]) begin
        events[e] = 0;
        event_spread[e] = 0;
      end
      event_clear_now = 0;
    endfunction

    function void core_release();
      in_reset = 0;
      in_startup = 1;
    endfunction

    function void clear_l0();
      for (int e = 0; e < L0_ENTRIES; e++) begin
        l0_valid[e] = 0;
        l0_tag_field[e] = 0;
        l0_slot[e] = 0;
        l0_kind[e] = 0;
        l0_target[e] = 0;
      end
    endfunction

    // window operations, applied at the start of a cycle

    function void start_op(int slot, op_kind_e kind, bit [31:0] arg);
      op_started[slot] = 1;
      op_cycle[slot] = cycle;
      if (kind == OP_DEBUG_READ)
        debug_outstanding = 1;
      if (in_reset)
        return;
      case (kind)
        OP_STARTUP_END: in_startup = 0;
        OP_FLUSH: begin
          // readies stay low for the cycle that empties P1 and the 256 write cycles
          flush_left = FLUSH_CYCLES + 1;
          issue_stop_until = cycle + FLUSH_CYCLES;
          issue = 0;
          full_stop_q = 0;
          epoch++;
        end
        OP_DEBUG_READ: begin
          debug_pending = 1;
          debug_from = cycle;
          debug_macro = arg[3:0];
          debug_row = arg[11:4];
        end
        OP_EVENT_CLEAR: begin
          events[arg[2:0]] = 0;
          event_spread[arg[2:0]] = 0;
          event_clear_now[arg[2:0]] = 1;
        end
        OP_CTRL: ctrl = arg[4:0];
        default: ;
      endcase
    endfunction

    function bit readies_up();
      return !in_reset && !in_startup && flush_left == 0;
    endfunction

    function outputs_t outputs();
      outputs_t o;
      o = held;
      o.dp_req_valid = issue;
      o.dp_req_addr = block_pc;
      o.dp_req_index = issue_index[4:0];
      o.dp_hint_ready = readies_up();
      o.ex_redirect_ready = readies_up() && !redirect_q;
      o.ex_commit_ready = readies_up() && !commit_wait.valid;
      return o;
    endfunction

    // speculative state

    function void append_path(ref checkpoint_t s, input bit [45:0] branch, input bit [45:0] target);
      bit [1:0] e;
      bit [1:0] oldest;
      int length;
      e = path_entry(branch, target);
      for (int i = 0; i < 4; i++) begin
        length = HISTORY_LENGTH[i];
        oldest = path[8'(s.head - 8'(length) + 8'd1)];
        s.fold_index[i] = rotate9(s.fold_index[i], 2) ^ 9'(e) ^ rotate9(9'(oldest), (2 * length) % 9);
        s.fold_tag[i] = rotate14(s.fold_tag[i], 2) ^ 14'(e) ^ rotate14(14'(oldest), (2 * length) % 14);
      end
      s.head = s.head + 8'd1;
      path[s.head] = e;
      check_folds(s);
    endfunction

    function void push_return(ref checkpoint_t s, input bit [45:0] address);
      ras_addr[s.alloc] = address;
      ras_link[s.alloc] = s.top;
      ras_pushed_entry = s.alloc;
      ras_pushed_cycle = cycle;
      s.top = s.alloc;
      s.alloc = next_alloc(s.alloc);
    endfunction

    // the first free entry after e and before AR, or e + 1 when there is none
    function bit [4:0] next_alloc(bit [4:0] e);
      int span;
      bit [4:0] x;
      span = int'(5'(ras_retired - e - 5'd1));
      for (int i = 1; i <= span; i++) begin
        x = e + 5'(i);
        if (!ras_held[x]) begin
          if (i > 1)
            ras_skipped++;
          return x;
        end
      end
      ras_overwrites++;
      return e + 5'd1;
    endfunction

    // held bits and AR at the end of C2
    function void retire_return_stack(commit_t c);
      if (!ctrl[ENABLE_RAS]) begin
        foreach (ras_held[i])
          ras_held[i] = 0;
        return;
      end
      if (!c.valid || !c.allocated)
        return;
      if (is_call(c.record.kind))
        ras_held[c.entry.checkpoint.alloc] = 1;
      else if (c.record.kind == KIND_RETURN)
        ras_held[c.entry.checkpoint.top] = 0;
      ras_retired = c.entry.checkpoint.alloc;
    endfunction

    function void pop_return(ref checkpoint_t s);
      s.top = ras_link[s.top];
    endfunction

    // state after a block predicted with p
    function checkpoint_t apply_prediction(checkpoint_t prior, bit [45:0] pc, prediction_t p);
      checkpoint_t s;
      bit [45:0] branch;
      s = prior;
      if (!p.taken)
        return s;
      branch = {pc[45:3], p.slot};
      append_path(s, branch, p.next);
      if (ctrl[ENABLE_RAS]) begin
        if (is_call(p.kind))
          push_return(s, branch + 46'd1);
        else if (p.kind == KIND_RETURN)
          pop_return(s);
      end
      return s;
    endfunction

    function checkpoint_t apply_resolved(checkpoint_t prior, redirect_t r);
      checkpoint_t s;
      s = prior;
      if (r.taken)
        append_path(s, r.pc, r.target);
      if (ctrl[ENABLE_RAS]) begin
        if (is_call(r.kind))
          push_return(s, r.pc + 46'd1);
        else if (r.kind == KIND_RETURN)
          pop_return(s);
      end
      return s;
    endfunction

    // folds of table i straight from the path buffer, which the running folds must equal
    function void check_folds(checkpoint_t s);
      bit [8:0] index_fold;
      bit [13:0] tag_fold;
      for (int i = 0; i < 4; i++) begin
        index_fold = 0;
        tag_fold = 0;
        for (int a = 0; a < HISTORY_LENGTH[i]; a++) begin
          index_fold ^= rotate9(9'(path[8'(s.head - 8'(a))]), (2 * a) % 9);
          tag_fold ^= rotate14(14'(path[8'(s.head - 8'(a))]), (2 * a) % 14);
        end
        if (index_fold != s.fold_index[i] || tag_fold != s.fold_tag[i])
          $fatal(1, "BENCH FAIL model folds of table %0d disagree with the path history", i + 1);
      end
    endfunction

    // P0 guess from the L0 buffer
    function block_t l0_lookup(block_t b);
      bit [42:0] block;
      block = b.pc[45:3];
      b.l0_hit = 0;
      b.l0_entry = 0;
      b.guess = not_taken(b.pc);
      if (!ctrl[ENABLE_L0])
        return b;
      for (int e = 0; e < L0_ENTRIES; e++) begin
        if (l0_valid[e] && l0_tag_field[e] == l0_tag(block) && l0_slot[e] >= b.pc[2:0]) begin
          b.l0_hit = 1;
          b.l0_entry = e;
          b.guess.taken = 1;
          b.guess.slot = l0_slot[e];
          b.guess.kind = l0_kind[e];
          if (l0_kind[e] == KIND_RETURN && ctrl[ENABLE_RAS])
            b.guess.next = ras_addr[spec.top];
          else
            b.guess.next = l0_target[e];
          return b;
        end
      end
      return b;
    endfunction

    // P1 reads the set and the four indirect rows
    function block_t read_tables(block_t b);
      bit [42:0] block;
      bit [8:0] index;
      block = b.pc[45:3];
      for (int w = 0; w < 4; w++)
        b.btb_read[w] = mem[2 * w + int'(block[0])][block[8:1]];
      for (int t = 0; t < 4; t++) begin
        index = indirect_index(block, b.checkpoint.fold_index[t]);
        b.indirect_read[t] = mem[8 + 2 * t + int'(index[0])][index[8:1]];
      end
      return b;
    endfunction

    // P3 prediction
    function void predict(block_t b, bit hint_valid, bit [7:0] hint, output prediction_t p, output int provider,
                          output int alternate, output bit chose_provider, output bit [45:0] btb_target);
      bit [42:0] block;
      int way;
      bit [3:0] best_slot;
      bit [63:0] e;
      bit taken;
      bit hit [4];
      block = b.pc[45:3];
      p = not_taken(b.pc);
      provider = -1;
      alternate = -1;
      chose_provider = 0;
      btb_target = 0;
      way = -1;
      best_slot = 8;
      if (ctrl[ENABLE_BTB]) begin
        for (int w = 0; w < 4; w++) begin
          e = b.btb_read[w];
          if (e[63] && e[62:52] == btb_tag(block) && e[51:49] >= b.pc[2:0]) begin
            if (e[48:46] == KIND_COND)
              taken = hint_valid ? hint[e[51:49]] : 1'b1;
            else
              taken = e[48:46] >= KIND_JUMP && e[48:46] <= KIND_INDIRECT_CALL;
            if (taken && {1'b0, e[51:49]} < best_slot) begin
              best_slot = {1'b0, e[51:49]};
              way = w;
            end
          end
        end
      end
      if (way < 0)
        return;
      e = b.btb_read[way];
      btb_target = e[45:0];
      p.taken = 1;
      p.slot = e[51:49];
      p.kind = e[48:46];
      p.next = e[45:0];
      if (p.kind == KIND_RETURN && ctrl[ENABLE_RAS])
        p.next = ras_addr[b.checkpoint.top];
      if (!is_indirect(p.kind))
        return;
      for (int t = 0; t < 4; t++) begin
        e = b.indirect_read[t];
        hit[t] = ctrl[ENABLE_INDIRECT] && e[63] && e[62:49] == indirect_tag(block, b.checkpoint.fold_tag[t]);
      end
      for (int t = 3; t >= 0; t--) begin
        if (hit[t]) begin
          provider = t;
          break;
        end
      end
      if (provider < 0)
        return;
      for (int t = provider - 1; t >= 0; t--) begin
        if (hit[t]) begin
          alternate = t;
          break;
        end
      end
      e = b.indirect_read[provider];
      if (e[48:47] == 0 && !e[46]) begin
        chose_provider = 0;
        p.next = alternate >= 0 ? b.indirect_read[alternate][45:0] : btb_target;
      end else begin
        chose_provider = 1;
        p.next = e[45:0];
      end
    endfunction

    // L0 training at the end of the override cycle
    function void train_l0(block_t b, prediction_t p);
      int e;
      if (!ctrl[ENABLE_L0])
        return;
      if (p.taken) begin
        if (b.l0_hit) begin
          e = b.l0_entry;
        end else begin
          e = l0_pointer;
          l0_pointer = (l0_pointer + 1) % L0_ENTRIES;
        end
        if (verbose)
          $display("%0d model L0 train entry %0d block %h slot %0d kind %0d target %h", cycle, e, b.pc, p.slot, p.kind,
                   p.next);
        l0_valid[e] = 1;
        l0_tag_field[e] = l0_tag(b.pc[45:3]);
        l0_slot[e] = p.slot;
        l0_kind[e] = p.kind;
        l0_target[e] = p.next;
      end else if (b.l0_hit) begin
        l0_valid[b.l0_entry] = 0;
      end
    endfunction

    // an index names an allocated entry when it lies between R and I
    function bit allocated(bit [4:0] index, output bit [5:0] full_index);
      bit [5:0] used;
      bit [4:0] offset;
      used = issue_index - retire_index;
      offset = index - retire_index[4:0];
      full_index = retire_index + 6'(offset);
      return 6'(offset) < used;
    endfunction

    // C2: every table write of one record
    function void form_writes(commit_t c, output table_write_t w [3]);
      record_t r;
      entry_t m;
      bit [42:0] block;
      bit [2:0] slot;
      int way;
      bit [63:0] e;
      bit [8:0] index [4];
      bit [13:0] tag [4];
      bit used;
      int provider;
      int alternate;
      bit [45:0] provider_target;
      bit [45:0] alternate_target;
      bit [1:0] confidence;
      bit useful;
      bit [45:0] target;
      int first;
      int chosen;
      foreach (w[i])
        w[i] = '0;
      r = c.record;
      m = c.entry;
      if (!ctrl[ENABLE_TRAINING] || !c.allocated || m.epoch != epoch)
        return;
      block = r.pc[45:3];
      slot = r.pc[2:0];

      // BTB allocation or target update
      if (r.mispredict && r.taken) begin
        way = -1;
        for (int x = 0; x < 4; x++) begin
          e = m.btb_read[x];
          if (way < 0 && e[63] && e[62:52] == btb_tag(block) && e[51:49] == slot)
            way = x;
        end
        if (way < 0) begin
          for (int x = 0; x < 4; x++) begin
            e = m.btb_read[(int'(btb_pointer) + x) % 4];
            if (way < 0 && (!e[63] || e[62:52] != btb_tag(block)))
              way = (int'(btb_pointer) + x) % 4;
          end
          if (way < 0)
            way = int'(btb_pointer);
          btb_pointer = btb_pointer + 2'd1;
        end
        w[0].valid = 1;
        w[0].macro = 4'(2 * way + int'(block[0]));
        w[0].row = block[8:1];
        w[0].data = btb_word(btb_tag(block), slot, r.kind, r.target);
      end

      // indirect tables
      if (!is_indirect(r.kind))
        return;
      for (int t = 0; t < 4; t++) begin
        index[t] = indirect_index(block, m.checkpoint.fold_index[t]);
        tag[t] = indirect_tag(block, m.checkpoint.fold_tag[t]);
      end
      used = m.prediction.taken && m.prediction.slot == slot && is_indirect(m.prediction.kind);
      provider = used ? m.provider : -1;
      alternate = m.alternate;
      if (provider >= 0) begin
        if (m.chose_provider) begin
          provider_target = r.pred_target;
          alternate_target = alternate >= 0 ? m.indirect_read[alternate][45:0] : m.btb_target;
        end else begin
          provider_target = m.indirect_read[provider][45:0];
          alternate_target = r.pred_target;
        end
        confidence = m.indirect_read[provider][48:47];
        useful = m.indirect_read[provider][46];
        target = provider_target;
        if (provider_target == r.target) begin
          if (confidence != 3)
            confidence++;
        end else if (confidence != 0) begin
          confidence--;
        end else begin
          target = r.target;
        end
        if (provider_target == r.target && alternate_target != r.target)
          useful = 1;
        else if (alternate_target == r.target && provider_target != r.target)
          useful = 0;
        w[1].valid = 1;
        w[1].macro = 4'(8 + 2 * provider + int'(index[provider][0]));
        w[1].row = index[provider][8:1];
        w[1].data = indirect_word(tag[provider], confidence, useful, target);
      end
      if (r.pred_target != r.target && provider != 3) begin
        first = provider + 1;
        chosen = first;
        for (int t = 3; t >= first; t--) begin
          if (!m.indirect_read[t][46])
            chosen = t;
        end
        w[2].valid = 1;
        w[2].macro = 4'(8 + 2 * chosen + int'(index[chosen][0]));
        w[2].row = index[chosen][8:1];
        w[2].data = indirect_word(tag[chosen], 2'd0, 1'b0, r.target);
      end
    endfunction

    // one core cycle: the inputs presented in it, the state at the next edge
    function void step(inputs_t in);
      outputs_t o;
      bit [7:0] happened;
      bit redirect_accept;
      bit commit_accept;
      bit hint_accept;
      bit fq_take;
      bit kill;
      bit drop_redirect;
      bit [5:0] named;
      block_t p3;
      block_t p0;
      bit hint_use;
      bit write_p3;
      bit overriding;
      prediction_t p;
      int provider;
      int alternate;
      bit chose_provider;
      bit [45:0] btb_target;
      entry_t entry;
      checkpoint_t spec_next;
      bit [5:0] retire_next;
      bit commit_bubble;
      bit debug_bubble;
      bit room;
      bit stop_other;
      table_write_t writes [3];
      commit_t c1_next;
      commit_t wait_next;
      bit [5:0] full;
      bit [5:0] used;
      bit restart_now;
      bit first_redirect;
      bit [5:0] issue_index_before;
      bit redirect_allocated;
      bit [5:0] redirect_named;

      for (int e = 0; e < 8; e++)
        event_history[cycle % EVENT_HISTORY][e] = events[e];
      happened = 0;
      o = outputs();
      if (in_reset || in_startup) begin
        event_clear_now = 0;
        cycle++;
        return;
      end

      redirect_accept = in.redirect_valid && o.ex_redirect_ready;
      commit_accept = in.commit_valid && o.ex_commit_ready;
      hint_accept = in.hint_valid && o.dp_hint_ready;
      fq_take = o.fq_valid && in.fq_ready;

      // A redirect is judged against R and I of the cycle in which it is presented, so that a block-end record in
      // that cycle does not count.
      redirect_allocated = allocated(in.redirect.index, redirect_named);

      // events shown at the ports in this cycle
      happened[EVENT_OUTCOME] = o.dp_out_valid;
      happened[EVENT_OVERRIDE] = o.dp_out_valid && o.dp_out_squash;
      happened[EVENT_COMMIT] = commit_accepted_q;
      happened[EVENT_BUBBLE] = commit_bubble_q;
      happened[EVENT_FULL] = full_stop_q;

      // table macros: P1 read and debug read of this cycle
      if (stage[1].valid)
        stage[1] = read_tables(stage[1]);
      if (debug_read_next) begin
        debug_data = mem[debug_macro][debug_row];
        debug_done = cycle;
        debug_done_latest = cycle;
        debug_read_next = 0;
        debug_outstanding = 0;
      end

      // The debug read reads in the P1 slot that its bubble empties, after the writes of a commit bubble just before.
      debug_read_next = debug_read_issued;
      debug_read_issued = 0;

      // redirect registered at the last edge
      kill = 0;
      drop_redirect = 0;
      named = 0;
      if (redirect_q) begin
        happened[EVENT_REDIRECT] = 1;
        if (running) begin
          named = redirect_named_r;
          if (redirect_allocated_r)
            kill = 1;
          else
            drop_redirect = 1;
        end
        if (drop_redirect)
          happened[EVENT_DROP] = 1;
      end

      // hint for the block in P3
      hint_use = 0;
      p3 = stage[3];
      if (hint_q) begin
        if (p3.valid && p3.index[4:0] == hint_index_q)
          hint_use = 1;
        else
          happened[EVENT_DROP] = 1;
      end

      // P3
      write_p3 = p3.valid && !kill;
      overriding = 0;
      if (write_p3) begin
        predict(p3, hint_use, hint_taken_q, p, provider, alternate, chose_provider, btb_target);
        overriding = p != p3.guess;

        // bench bookkeeping: a return whose top entry a guess pushed while the return was in P2
        if (p.kind == KIND_RETURN && ctrl[ENABLE_RAS] && ras_pushed_cycle == cycle - 1
            && ras_pushed_entry == p3.checkpoint.top)
          ras_fresh_returns++;
        if (verbose)
          $display("%0d model P3 index %0d pc %h kind %0d slot %0d next %h guess %0d/%h provider %0d alternate %0d chose %0d top %0d/%h ctrl %h",
                   cycle, p3.index, p3.pc, p.kind, p.slot, p.next, p3.guess.taken, p3.guess.next, provider, alternate,
                   chose_provider, p3.checkpoint.top, ras_addr[p3.checkpoint.top], ctrl);
        entry.valid = 1;
        entry.index = p3.index;
        entry.start = p3.pc;
        entry.prediction = p;
        entry.checkpoint = p3.checkpoint;
        entry.epoch = p3.epoch;
        entry.btb_read = p3.btb_read;
        entry.indirect_read = p3.indirect_read;
        entry.provider = provider;
        entry.alternate = alternate;
        entry.chose_provider = chose_provider;
        entry.btb_target = btb_target;
      end

      // P0
      issue_index_before = issue_index;
      p0.valid = 0;
      if (issue) begin
        p0.valid = 1;
        p0.pc = block_pc;
        p0.index = issue_index;
        p0.epoch = epoch;
        p0.checkpoint = spec;
        p0 = l0_lookup(p0);
        if (p0.l0_hit)
          happened[EVENT_L0_HIT] = 1;
        if (verbose && p0.l0_hit)
          $display("%0d model L0 hit entry %0d block %h next %h", cycle, p0.l0_entry, p0.pc, p0.guess.next);
      end

      // speculative state at the next edge
      restart_now = restart_q;
      first_redirect = redirect_q && !running;
      spec_next = spec;
      if (restart_now) begin
        if (restart_restore)
          spec_next = apply_resolved(restart_checkpoint, restart_branch);
      end else if (overriding) begin
        spec_next = apply_prediction(p3.checkpoint, p3.pc, p);
        if (flush_left == 0)
          train_l0(p3, p);
      end else if (p0.valid && !kill) begin
        spec_next = apply_prediction(spec, p0.pc, p0.guess);
      end

      // commit C1: allocation, retire and bubble
      retire_next = retire_index;
      commit_bubble = 0;
      if (c1.valid) begin
        c1.allocated = allocated(c1.record.index, full);
        if (!c1.allocated)
          happened[EVENT_DROP] = 1;
        else if (c1.record.last)
          retire_next = retire_index + 6'd1;
        c1.entry = queue[c1.record.index];
        commit_bubble = is_indirect(c1.record.kind) || (c1.record.mispredict && c1.record.taken);
      end

      // commit C2 forms the writes, C3 holds them for the macro ports
      if (c2.valid)
        form_writes(c2, writes);
      else
        foreach (writes[i])
          writes[i] = '0;
      retire_return_stack(c2);

      // issue in the next cycle, judged on this cycle's state
      used = issue_index + 6'(issue) - retire_index;
      room = used < 6'd32;
      debug_bubble = 0;
      if (debug_pending && cycle >= debug_from && !commit_bubble && flush_left == 0) begin
        debug_bubble = 1;
        debug_pending = 0;
        debug_read_issued = 1;
      end
      stop_other = !running || redirect_q || hold_q || commit_bubble || debug_bubble || cycle + 1 <= issue_stop_until;

      // read side of the queue
      held.fq_flush = kill || first_redirect;
      if (kill || first_redirect) begin
        held.fq_valid = 0;
      end else if (!o.fq_valid || in.fq_ready) begin
        if (queue[read_index[4:0]].valid && queue[read_index[4:0]].index == read_index) begin
          held.fq_valid = 1;
          held.fq_entry = {queue[read_index[4:0]].start, queue[read_index[4:0]].prediction.next};
          held.fq_end_slot = queue[read_index[4:0]].prediction.slot;
          held.fq_index = read_index[4:0];
          queue[read_index[4:0]].valid = 0;
          read_index = read_index + 6'd1;
        end else begin
          held.fq_valid = 0;
        end
      end

      // block outcome and queue write
      held.dp_out_valid = write_p3;
      if (write_p3) begin
        held.dp_out_index = p3.index[4:0];
        held.dp_out_end_slot = p.slot;
        held.dp_out_taken = p.taken;
        held.dp_out_squash = overriding;
        queue[p3.index[4:0]] = entry;
      end

      // block address and issue index
      if (restart_now)
        block_pc = restart_pc;
      else if (overriding)
        block_pc = p.next;
      else if (p0.valid && !kill)
        block_pc = p0.guess.next;
      if (first_redirect)
        issue_index = 0;
      else if (kill)
        issue_index = named + 6'd1;
      else if (overriding)
        issue_index = p3.index + 6'd1;
      else if (p0.valid)
        issue_index = issue_index + 6'd1;
      if (verbose && spec_next.top != spec.top)
        $display("%0d model RAS top %0d -> %0d (%h) alloc %0d", cycle, spec.top, spec_next.top, ras_addr[spec_next.top],
                 spec_next.alloc);
      spec = spec_next;

      // The restore of a redirect accepted two edges ago completes beside a newer redirect, which then
      // replaces its effect two cycles later.
      restart_q = hold_q;
      if (hold_q) begin
        restart_restore = hold_restore;
        restart_pc = hold_pc;
        restart_checkpoint = hold_checkpoint;
        restart_branch = hold_branch;
      end

      // redirect: discard younger entries and read the checkpoint
      hold_q = 0;
      if (first_redirect) begin
        running = 1;
        hold_q = 1;
        hold_restore = 0;
        hold_pc = redirect_r.target;
      end else if (kill) begin
        for (bit [5:0] x = named + 6'd1; x != issue_index_before; x++)
          queue[x[4:0]].valid = 0;
        read_index = named + 6'd1;
        hold_q = 1;
        hold_restore = 1;
        hold_checkpoint = queue[named[4:0]].checkpoint;
        hold_branch = redirect_r;
        hold_pc = redirect_r.taken ? redirect_r.target : redirect_r.pc + 46'd1;
      end

      // pipeline
      if (kill || overriding) begin
        stage[1].valid = 0;
        stage[2].valid = 0;
        stage[3].valid = 0;
      end else begin
        stage[3] = stage[2];
        stage[2] = stage[1];
        stage[1] = p0;
      end

      // commit pipeline
      foreach (c3[i]) begin
        if (c3[i].valid) begin
          mem[c3[i].macro][c3[i].row] = c3[i].data;
          table_writes++;
          row_written[c3[i].macro][c3[i].row] = table_writes;
          if (log_writes) begin
            write_log.push_back(c3[i]);
            write_stamp.push_back(table_writes);
          end
        end
      end
      c3 = writes;
      c2 = c1;
      retire_index = retire_next;
      c1_next.valid = 0;
      wait_next.valid = 0;
      if (commit_wait.valid) begin
        c1_next = commit_wait;
      end else if (commit_accept) begin
        if (redirect_accept) begin
          wait_next.valid = 1;
          wait_next.record = in.commit;
        end else begin
          c1_next.valid = 1;
          c1_next.record = in.commit;
        end
      end
      c1 = c1_next;
      commit_wait = wait_next;
      commit_accepted_q = commit_accept;
      commit_bubble_q = commit_bubble;

      // registered inputs
      redirect_q = redirect_accept;
      if (redirect_accept) begin
        redirect_r = in.redirect;
        redirect_allocated_r = redirect_allocated;
        redirect_named_r = redirect_named;
      end
      hint_q = hint_accept;
      hint_index_q = in.hint_index;
      hint_taken_q = in.hint_taken;

      // issue decision for the next cycle
      issue = !stop_other && room;
      full_stop_q = !stop_other && !room;

      // table flush
      if (flush_left > 0) begin
        flush_left--;
        if (flush_left == 0)
          finish_flush();
      end

      // event counters
      for (int e = 0; e < 8; e++) begin
        if (happened[e] && !event_clear_now[e])
          events[e] = events[e] + 32'd1;
      end
      event_clear_now = 0;
      cycle++;
    endfunction

    // a table flush empties the macros and the L0 buffer; the speculative state and the L0 pointer carry on
    function void finish_flush();
      foreach (mem[m, r])
        mem[m][r] = 0;
      clear_l0();
    endfunction

    function bit event_fits(longint at, int e, bit [31:0] value);
      bit [31:0] low;
      low = event_history[at % EVENT_HISTORY][e];
      return value - low <= event_spread[e];
    endfunction

    // a merged candidate keeps the earliest cycles at which the two did an operation, and the latest row read
    function void absorb(bpu_model other);
      bit [31:0] low;
      bit [31:0] high;
      bit [31:0] widest;

      // Merging needs equal debug_outstanding, so that the earliest debug_done never pairs a read with a candidate
      // that lost it to a core reset.
      if (other.debug_done < debug_done)
        debug_done = other.debug_done;
      if (other.debug_done_latest > debug_done_latest)
        debug_done_latest = other.debug_done_latest;
      for (int i = 0; i < MAX_OPS; i++)
        if (other.op_cycle[i] < op_cycle[i])
          op_cycle[i] = other.op_cycle[i];

      // counts that the windows left open
      for (int e = 0; e < 8; e++) begin
        low = events[e] < other.events[e] ? events[e] : other.events[e];
        high = events[e] + event_spread[e];
        if (other.events[e] + other.event_spread[e] > high)
          high = other.events[e] + other.event_spread[e];
        widest = high - low;
        for (int i = 0; i < EVENT_HISTORY; i++) begin
          if (other.event_history[i][e] < event_history[i][e]) begin
            if (event_history[i][e] - other.event_history[i][e] + event_spread[e] > widest)
              widest = event_history[i][e] - other.event_history[i][e] + event_spread[e];
            event_history[i][e] = other.event_history[i][e];
          end else if (other.event_history[i][e] - event_history[i][e] + other.event_spread[e] > widest) begin
            widest = other.event_history[i][e] - event_history[i][e] + other.event_spread[e];
          end
        end
        events[e] = low;
        event_spread[e] = widest;
      end
    endfunction

    // which parts of the state two candidates disagree on
    function string difference(bpu_model other);
      string s;
      s = "";
      if (issue != other.issue || block_pc != other.block_pc || issue_index != other.issue_index)
        s = {s, " issue"};
      if (retire_index != other.retire_index || read_index != other.read_index || held != other.held)
        s = {s, " queue pointers"};
      if (spec != other.spec)
        s = {s, " speculative state"};
      if (ras_retired != other.ras_retired)
        s = {s, " return stack AR"};
      for (int i = 0; i < 32; i++)
        if (ras_addr[i] != other.ras_addr[i] || ras_link[i] != other.ras_link[i] || ras_held[i] != other.ras_held[i])
          s = {s, $sformatf(" return stack %0d", i)};
      if (debug_pending != other.debug_pending || debug_read_issued != other.debug_read_issued
          || debug_read_next != other.debug_read_next || debug_outstanding != other.debug_outstanding)
        s = {s, " debug pending"};
      if (debug_data != other.debug_data)
        s = {s, " debug data"};
      if (full_stop_q != other.full_stop_q || commit_bubble_q != other.commit_bubble_q)
        s = {s, " stop flags"};
      if (!same_commit(c1, other.c1) || !same_commit(c2, other.c2) || !same_commit(commit_wait, other.commit_wait))
        s = {s, " commit stages"};
      if (op_started != other.op_started)
        s = {s, " operations"};
      for (int i = 1; i < 4; i++)
        if (!same_block(stage[i], other.stage[i]))
          s = {s, $sformatf(" stage %0d", i)};
      for (int i = 0; i < QUEUE_ENTRIES; i++)
        if (!same_entry(queue[i], other.queue[i]))
          s = {s, $sformatf(" entry %0d", i)};
      for (int m = 0; m < 16; m++)
        for (int r = 0; r < 256; r++)
          if (mem[m][r] != other.mem[m][r])
            s = {s, $sformatf(" macro %0d row %0d", m, r)};
      for (int e = 0; e < L0_ENTRIES; e++)
        if (l0_valid[e] != other.l0_valid[e] || l0_target[e] != other.l0_target[e])
          s = {s, $sformatf(" L0 %0d", e)};
      if (l0_pointer != other.l0_pointer || btb_pointer != other.btb_pointer)
        s = {s, " replacement"};
      return s;
    endfunction

    // candidates that differ only in bookkeeping are merged
    function bit same_state(bpu_model other);
      if (in_reset != other.in_reset || in_startup != other.in_startup || running != other.running)
        return 0;
      if (flush_left != other.flush_left || issue_stop_until != other.issue_stop_until || epoch != other.epoch)
        return 0;
      if (ctrl != other.ctrl || block_pc != other.block_pc || issue_index != other.issue_index)
        return 0;
      if (retire_index != other.retire_index || issue != other.issue || spec != other.spec)
        return 0;
      if (held != other.held || read_index != other.read_index || redirect_q != other.redirect_q)
        return 0;
      if (redirect_r != other.redirect_r || restart_q != other.restart_q || hint_q != other.hint_q)
        return 0;
      if (redirect_q && (redirect_allocated_r != other.redirect_allocated_r || redirect_named_r != other.redirect_named_r))
        return 0;
      if (hold_q != other.hold_q)
        return 0;
      if (hold_q && (hold_pc != other.hold_pc || hold_restore != other.hold_restore))
        return 0;
      if (hold_q && (hold_checkpoint != other.hold_checkpoint || hold_branch != other.hold_branch))
        return 0;
      if (debug_pending != other.debug_pending || debug_read_issued != other.debug_read_issued
          || debug_read_next != other.debug_read_next || debug_outstanding != other.debug_outstanding)
        return 0;
      if (debug_data != other.debug_data)
        return 0;
      if (btb_pointer != other.btb_pointer || l0_pointer != other.l0_pointer)
        return 0;
      if (!same_commit(commit_wait, other.commit_wait) || !same_commit(c1, other.c1) || !same_commit(c2, other.c2))
        return 0;
      for (int i = 0; i < 3; i++)
        if (c3[i] != other.c3[i])
          return 0;
      if (commit_accepted_q != other.commit_accepted_q || commit_bubble_q != other.commit_bubble_q)
        return 0;
      if (full_stop_q != other.full_stop_q || op_started != other.op_started)
        return 0;
      if (restart_q && (restart_pc != other.restart_pc || restart_restore != other.restart_restore))
        return 0;
      if (restart_q && (restart_checkpoint != other.restart_checkpoint || restart_branch != other.restart_branch))
        return 0;
      if (debug_pending && (debug_from != other.debug_from || debug_macro != other.debug_macro))
        return 0;
      for (int e = 0; e < L0_ENTRIES; e++) begin
        if (l0_valid[e] != other.l0_valid[e] || l0_tag_field[e] != other.l0_tag_field[e])
          return 0;
        if (l0_slot[e] != other.l0_slot[e] || l0_kind[e] != other.l0_kind[e] || l0_target[e] != other.l0_target[e])
          return 0;
      end
      for (int i = 0; i < 256; i++)
        if (path[i] != other.path[i])
          return 0;
      for (int i = 0; i < 32; i++)
        if (ras_addr[i] != other.ras_addr[i] || ras_link[i] != other.ras_link[i] || ras_held[i] != other.ras_held[i])
          return 0;
      if (ras_retired != other.ras_retired)
        return 0;
      for (int i = 1; i < 4; i++)
        if (!same_block(stage[i], other.stage[i]))
          return 0;
      for (int i = 0; i < QUEUE_ENTRIES; i++)
        if (!same_entry(queue[i], other.queue[i]))
          return 0;
      for (int m = 0; m < 16; m++)
        for (int r = 0; r < 256; r++)
          if (mem[m][r] != other.mem[m][r])
            return 0;
      return 1;
    endfunction

  endclass

endpackage
