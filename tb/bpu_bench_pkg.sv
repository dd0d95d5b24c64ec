`timescale 1ns/1ps

package bpu_bench_pkg;

  import bpu_model_pkg::*;

  class random_source;
    bit [63:0] state;

    function new(bit [63:0] seed);
      state = seed ^ 64'h9E37_79B9_7F4A_7C15;
      if (state == 0)
        state = 1;
      void'(next());
    endfunction

    function bit [63:0] next();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state;
    endfunction

    // uniform in [low, high]
    function int range(int low, int high);
      bit [63:0] span;
      span = 64'(high - low + 1);
      return low + int'(next() % span);
    endfunction

    // true with the given percentage
    function bit chance(int percent);
      return range(0, 99) < percent;
    endfunction
  endclass

  typedef struct {
    bit [2:0]  kind;
    bit [45:0] target;
    int        period;
    bit [31:0] pattern;
    bit [45:0] targets [8];
    int        order [16];
    int        order_length;
  } site_t;

  typedef struct packed {
    bit [45:0] pc;
    bit [2:0]  kind;
    bit        taken;
    bit [45:0] target;
  } instance_t;

  // the walk of one block along the true path
  typedef struct {
    int        end_slot;
    bit [45:0] next;
    int        position_after;
    bit [7:0]  directions;
  } walk_t;

  class program_model;
    site_t     sites [bit [45:0]];
    bit [45:0] entry;
    instance_t trace [$];
    bit [45:0] run_pc;
    bit [45:0] stack [$];
    int        executions [bit [45:0]];
    int        max_gap;

    function new();
      max_gap = 4096;
    endfunction

    function void reset_run();
      trace.delete();
      stack.delete();
      executions.delete();
      run_pc = entry;
    endfunction

    function void add_conditional(bit [45:0] pc, bit [45:0] target, int period, bit [31:0] pattern);
      site_t s;
      s.kind = KIND_COND;
      s.target = target;
      s.period = period;
      s.pattern = pattern;
      s.order_length = 0;
      sites[pc] = s;
    endfunction

    function void add_direct(bit [45:0] pc, bit [2:0] kind, bit [45:0] target);
      site_t s;
      s.kind = kind;
      s.target = target;
      s.period = 1;
      s.pattern = 1;
      s.order_length = 0;
      sites[pc] = s;
    endfunction

    function void add_indirect(bit [45:0] pc, bit [2:0] kind, bit [45:0] targets [$], int order [$]);
      site_t s;
      s.kind = kind;
      s.target = targets[0];
      s.period = 1;
      s.pattern = 1;
      foreach (targets[i])
        s.targets[i] = targets[i];
      s.order_length = order.size();
      foreach (order[i])
        s.order[i] = order[i];
      sites[pc] = s;
    endfunction

    function bit is_site(bit [45:0] pc);
      return sites.exists(pc);
    endfunction

    // the next dynamic branch of the true path
    function void extend();
      site_t s;
      instance_t d;
      int n;
      int gap;
      gap = 0;
      while (!sites.exists(run_pc)) begin
        run_pc++;
        gap++;
        if (gap > max_gap)
          $fatal(1, "BENCH FAIL code runs past its code at %h", run_pc);
      end
      s = sites[run_pc];
      n = executions.exists(run_pc) ? executions[run_pc] : 0;
      executions[run_pc] = n + 1;
      d.pc = run_pc;
      d.kind = s.kind;
      d.taken = 1;
      d.target = s.target;
      case (s.kind)
        KIND_COND: d.taken = s.pattern[n % s.period];
        KIND_CALL: stack.push_back(run_pc + 46'd1);
        KIND_RETURN: begin
          if (stack.size() == 0)
            $fatal(1, "BENCH FAIL code returns with an empty stack at %h", run_pc);
          d.target = stack.pop_back();
        end
        KIND_INDIRECT: d.target = s.targets[s.order[n % s.order_length]];
        KIND_INDIRECT_CALL: begin
          d.target = s.targets[s.order[n % s.order_length]];
          stack.push_back(run_pc + 46'd1);
        end
        default: ;
      endcase
      trace.push_back(d);
      run_pc = d.taken ? d.target : run_pc + 46'd1;
    endfunction

    function instance_t at(int position);
      while (trace.size() <= position)
        extend();
      return trace[position];
    endfunction

    // the block that starts at pc on the true path, at trace position position
    function walk_t walk(bit [45:0] pc, int position);
      walk_t w;
      instance_t d;
      bit [45:0] x;
      w.directions = 0;
      w.position_after = position;
      for (int slot = int'(pc[2:0]); slot < 8; slot++) begin
        x = {pc[45:3], 3'(slot)};
        if (sites.exists(x)) begin
          d = at(w.position_after);
          if (d.pc != x)
            $fatal(1, "BENCH FAIL true path walk at %h meets trace entry %h", x, d.pc);
          w.position_after++;
          if (d.kind == KIND_COND)
            w.directions[slot] = d.taken;
          if (d.taken) begin
            w.end_slot = slot;
            w.next = d.target;
            return w;
          end
        end
      end
      w.end_slot = 7;
      w.next = {pc[45:3] + 43'd1, 3'b000};
      return w;
    endfunction
  endclass

  // a random program: function 0 loops forever, the others return, calls only go to higher functions
  function automatic void build_random_program(program_model p, random_source r, int functions, int length_min,
                                               int length_max, int gap_max, int indirect_percent, int call_percent);
    bit [45:0] base [$];
    int length [$];
    bit [45:0] pc;
    bit [45:0] targets [$];
    int order [$];
    int offset;
    int kind;
    int callee;
    int loops;
    bit [31:0] pattern;
    int period;
    for (int f = 0; f < functions; f++) begin
      base.push_back({r.next()}[45:0] & ~46'h3FF);
      base[f][9:0] = 10'(r.range(0, 1023));
      length.push_back(r.range(length_min, length_max));
    end

    // two functions straddle block boundaries where the next block address carries through most of its bits
    if (functions > 2) begin
      base[1] = 46'h0FFF_FFFF_FFF0 - 46'(r.range(0, 15));
      base[2] = {r.next()}[45:0] | 46'h0000_3FFF_FFF0;
      base[2][3:0] = 4'(r.range(0, 15));
    end
    p.entry = base[0];
    for (int f = 0; f < functions; f++) begin
      loops = 0;
      offset = r.range(0, gap_max);
      while (offset < length[f] - 2) begin
        pc = base[f] + 46'(offset);
        kind = r.range(0, 99);
        if (kind < call_percent && f + 1 < functions) begin
          callee = r.range(f + 1, functions - 1);
          if (r.chance(indirect_percent) && f + 2 < functions) begin
            targets.delete();
            order.delete();
            for (int t = 0; t < r.range(2, 3); t++)
              targets.push_back(base[r.range(f + 1, functions - 1)]);
            for (int i = 0; i < r.range(2, 6); i++)
              order.push_back(r.range(0, targets.size() - 1));
            p.add_indirect(pc, KIND_INDIRECT_CALL, targets, order);
          end else begin
            p.add_direct(pc, KIND_CALL, base[callee]);
          end
        end else if (kind < call_percent + indirect_percent) begin
          targets.delete();
          order.delete();
          for (int t = 0; t < r.range(2, 3); t++)
            targets.push_back(base[f] + 46'(r.range(offset + 1, length[f] - 1)));
          for (int i = 0; i < r.range(1, 5); i++)
            order.push_back(r.range(0, targets.size() - 1));
          p.add_indirect(pc, KIND_INDIRECT, targets, order);
        end else if (kind < 60 && loops == 0 && offset > 4) begin
          loops++;
          period = r.range(2, 3);
          pattern = (32'd1 << (period - 1)) - 32'd1;
          p.add_conditional(pc, base[f] + 46'(r.range(offset - 6 > 0 ? offset - 6 : 0, offset - 1)), period, pattern);
        end else if (kind < 85) begin
          period = r.range(1, 6);
          pattern = 32'(r.next());
          p.add_conditional(pc, base[f] + 46'(r.range(offset + 1, length[f] - 1)), period, pattern);
        end else begin
          p.add_direct(pc, KIND_JUMP, base[f] + 46'(r.range(offset + 1, length[f] - 1)));
        end
        offset += r.range(1, gap_max);
      end
      pc = base[f] + 46'(length[f] - 1);
      if (f == 0)
        p.add_direct(pc, KIND_JUMP, base[0]);
      else
        p.add_direct(pc, KIND_RETURN, 0);
    end
    p.max_gap = gap_max + 8;
    p.reset_run();
  endfunction

  // straight-line stretches of whole blocks between a few branches
  function automatic void build_straight_program(program_model p, random_source r, int blocks);
    bit [45:0] start;
    bit [45:0] middle;
    start = {r.next()}[45:0] & ~46'h7;
    p.entry = start;
    p.add_conditional(start + 46'(8 * blocks + 3), start + 46'(8 * blocks + 40), 3, 32'b101);
    middle = start + 46'(8 * blocks + 12);
    p.add_direct(middle, KIND_JUMP, start + 46'(8 * blocks + 40));
    p.add_direct(start + 46'(8 * blocks + 40 + 8 * (blocks / 2) + 5), KIND_JUMP, start);
    p.max_gap = 8 * blocks + 64;
    p.reset_run();
  endfunction

  // a taken jump and a call that start cold, and a return after a mispredicted call
  function automatic void build_cold_program(program_model p, random_source r, output bit [45:0] jump_site,
                                             output bit [45:0] return_site);
    bit [45:0] main;
    bit [45:0] callee;
    main = {r.next()}[45:0] & ~46'h7;
    callee = main + 46'h1000 + 46'(r.range(0, 7));
    p.entry = main;
    p.add_direct(main + 46'd2, KIND_CALL, callee);
    p.add_conditional(main + 46'd3, main + 46'd16, 4, 32'b1000);
    p.add_direct(main + 46'd5, KIND_JUMP, main);
    p.add_direct(main + 46'd16, KIND_CALL, callee);
    p.add_direct(main + 46'd17, KIND_JUMP, main);
    p.add_direct(callee + 46'd4, KIND_RETURN, 0);
    jump_site = main + 46'd5;
    return_site = callee + 46'd4;
    p.max_gap = 32;
    p.reset_run();
  endfunction

  // an indirect jump that goes to one target eleven times in twelve; both targets hash alike into the path history
  function automatic void build_indirect_program(program_model p, random_source r, output bit [45:0] site,
                                                 output bit [45:0] usual, output bit [45:0] rare);
    bit [45:0] loop;
    bit [45:0] targets [$];
    int order [$];
    loop = {r.next()}[45:0] & ~46'h7;
    usual = loop + 46'h100;
    rare = usual + 46'd16;
    p.entry = loop;
    targets.push_back(usual);
    targets.push_back(rare);
    for (int i = 0; i < 12; i++)
      order.push_back(i == 11 ? 1 : 0);
    p.add_indirect(loop + 46'd3, KIND_INDIRECT, targets, order);
    p.add_direct(usual + 46'd2, KIND_JUMP, loop);
    p.add_direct(rare + 46'd2, KIND_JUMP, loop);
    site = loop + 46'd3;
    p.max_gap = 300;
    p.reset_run();
  endfunction

  // a conditional that leads to a return and then a call when it is taken, which it is at first and then no more
  function automatic void build_return_program(program_model p, random_source r, output bit [45:0] branch_site,
                                               output bit [45:0] return_site);
    bit [45:0] main;
    bit [45:0] callee;
    bit [45:0] second_callee;
    main = {r.next()}[45:0] & ~46'h7;
    callee = main + 46'h2000;
    second_callee = main + 46'h3000 + 46'(r.range(0, 7));
    p.entry = main;
    p.add_direct(main + 46'd1, KIND_CALL, callee);
    p.add_direct(main + 46'd2, KIND_CALL, second_callee);
    p.add_direct(main + 46'd3, KIND_JUMP, main);
    p.add_conditional(callee + 46'd2, callee + 46'd24, 32, 32'h0000_000F);
    p.add_direct(callee + 46'd12, KIND_RETURN, 0);
    p.add_direct(callee + 46'd24, KIND_RETURN, 0);
    p.add_direct(second_callee + 46'd1, KIND_RETURN, 0);
    branch_site = callee + 46'd2;
    return_site = callee + 46'd12;
    p.max_gap = 32;
    p.reset_run();
  endfunction

  // main calls f1, each f calls the next down to f at depth, and that one calls the leaf g in two loops of 25
  // before it returns
  function automatic void build_leaf_program(program_model p, random_source r, int depth,
                                             output bit [45:0] outer_return, output bit [45:0] leaf_return);
    bit [45:0] main;
    bit [45:0] outer;
    bit [45:0] leaf;
    main = {r.next()}[45:0] & ~46'h7;
    leaf = main + 46'h400 * 46'(depth + 1) + 46'(r.range(0, 7));
    p.entry = main;
    p.add_direct(main + 46'd1, KIND_CALL, main + 46'h400);
    p.add_direct(main + 46'd3, KIND_JUMP, main);
    for (int level = 1; level < depth; level++) begin
      outer = main + 46'h400 * 46'(level);
      p.add_direct(outer + 46'd1, KIND_CALL, outer + 46'h400);
      p.add_direct(outer + 46'd9, KIND_RETURN, 0);
    end

    // two branches a block at most, so that the four BTB ways hold each block's branches
    outer = main + 46'h400 * 46'(depth);
    p.add_direct(outer + 46'd1, KIND_CALL, leaf);
    p.add_conditional(outer + 46'd2, outer + 46'd1, 25, 32'h00FF_FFFF);
    p.add_direct(outer + 46'd9, KIND_CALL, leaf);
    p.add_conditional(outer + 46'd10, outer + 46'd9, 25, 32'h00FF_FFFF);
    p.add_direct(outer + 46'd17, KIND_RETURN, 0);
    p.add_direct(leaf + 46'd2, KIND_RETURN, 0);
    outer_return = outer + 46'd17;
    leaf_return = leaf + 46'd2;
    p.max_gap = 32;
    p.reset_run();
  endfunction

  // main calls f, f calls g, and g calls the leaf h on its usual path and again from a rare path, whose call and
  // return start cold on its first pass; h and f then return through the entries that those redirects restored.
  // The functions lie in other BTB rows, so that the rare path's new entries evict none of the returns.
  function automatic void build_restore_program(program_model p, random_source r, output bit [45:0] leaf_return,
                                                output bit [45:0] outer_return, output bit [45:0] rare_call,
                                                output bit [45:0] rare_return);
    bit [45:0] main;
    bit [45:0] f;
    bit [45:0] g;
    bit [45:0] h;
    main = {r.next()}[45:0] & ~46'h7;
    f = main + 46'h1100;
    g = main + 46'h2200 + 46'(r.range(0, 7));
    h = main + 46'h3300 + 46'(r.range(0, 7));
    p.entry = main;
    p.add_direct(main + 46'd1, KIND_CALL, f);
    p.add_direct(main + 46'd3, KIND_JUMP, main);
    p.add_direct(f + 46'd1, KIND_CALL, g);
    p.add_direct(f + 46'd9, KIND_RETURN, 0);
    p.add_conditional(g + 46'd1, g + 46'd24, 8, 32'h80);
    p.add_direct(g + 46'd4, KIND_CALL, h);
    p.add_direct(g + 46'd12, KIND_RETURN, 0);
    p.add_direct(g + 46'd24, KIND_CALL, h);
    p.add_direct(g + 46'd26, KIND_RETURN, 0);
    p.add_direct(h + 46'd2, KIND_RETURN, 0);
    leaf_return = h + 46'd2;
    outer_return = f + 46'd9;
    rare_call = g + 46'd24;
    rare_return = g + 46'd26;
    p.max_gap = 32;
    p.reset_run();
  endfunction

  // main at address 0 calls f from its second block and jumps back from its third, and f is 40 blocks of
  // straight code before its return. With the return stack enabled in f after a reset, the return's guess takes
  // the cleared entry 0 to address 0, so that the call follows two blocks behind it with both pointers at 0.
  function automatic void build_bottom_program(program_model p, random_source r);
    bit [45:0] f;
    f = 46'h1000 * 46'(r.range(1, 64));
    p.entry = 0;
    p.add_direct(46'd10, KIND_CALL, f);
    p.add_direct(46'd16, KIND_JUMP, 0);
    p.add_direct(f + 46'd322, KIND_RETURN, 0);
    p.max_gap = 330;
    p.reset_run();
  endfunction

  // a fetched block on the true path, waiting for its commit records to go out
  class pending_block;
    bit [4:0]  index;
    bit [45:0] start;
    bit [45:0] next_pc;
    int        end_slot;
    int        position_before;
    int        position_after;
    bit [45:0] true_next;
    record_t   records [$];
    int        sent;
    bit        needs_redirect;
    redirect_t redirect;
    bit        redirect_accepted;
    longint    ready_cycle;
    longint    redirect_cycle;
  endclass

  // neighbour settings of a run
  class knobs_t;
    int fetch_stall_percent = 10;
    int fetch_burst_max = 6;
    int fetch_long_stall_percent = 0;
    int fetch_long_stall_max = 200;
    int exec_latency_max = 6;
    int commit_gap_percent = 10;
    int redirect_delay_max = 4;
    int spurious_redirect_percent = 0;
    int back_to_back_percent = 0;
    int bogus_redirect_percent = 0;
    int bogus_commit_percent = 0;
    int pair_redirect_commit_percent = 50;
    int hint_wrong_percent = 3;
    int hint_missing_percent = 3;
    int hint_late_percent = 2;
    int refill_percent = 50;
    int reserved_kind_percent = 20;
  endclass

  typedef enum int {SEND_NONE, SEND_START, SEND_BLOCK, SEND_BOGUS, SEND_RECORD, SEND_HELD} send_e;

  class execution_unit;
    program_model code;
    random_source random;
    knobs_t       knobs;

    pending_block blocks [$];
    bit [45:0]    true_pc;
    int           true_position;
    bit           waiting;
    bit           hold;
    bit           commit_hold;
    bit           redirect_hold;
    bit           start_fixed;
    int           returns_seen [bit [45:0]];
    int           returns_missed [bit [45:0]];
    int           blocks_committed;
    int           mispredicts;
    int           site_mispredicts [bit [45:0]];
    bit [45:0]    committed_pcs [$];
    bit [45:0]    watch_site;
    bit [45:0]    watch_predicted [$];
    bit [45:0]    watch_true [$];

    // a redirect on a block after its end record, presented end_redirect_delay cycles after that record
    bit           end_redirect_wanted;
    int           end_redirect_index;
    int           end_redirect_delay;
    bit           end_redirect_allocated;
    pending_block end_redirect_block;
    longint       end_redirect_cycle;
    longint       end_redirect_resume;
    longint       end_redirect_edge;
    redirect_t    end_redirect_sent;
    bit           redirect_present;
    send_e        redirect_kind;
    redirect_t    redirect_out;
    pending_block redirect_block;
    bit           commit_present;
    send_e        commit_kind;
    record_t      commit_out;
    bit           start_pending;
    bit [45:0]    start_pc;
    int           start_position;
    bit           held_redirect;
    bit           held_commit;
    longint       next_back_to_back;

    function new(program_model p, random_source r, knobs_t k);
      code = p;
      random = r;
      knobs = k;
      hold = 0;
      commit_hold = 0;
      redirect_hold = 0;
      start_fixed = 0;
      blocks_committed = 0;
      mispredicts = 0;
      watch_site = 0;
      start_pending = 0;
      held_redirect = 0;
      held_commit = 0;
      redirect_kind = SEND_NONE;
      commit_kind = SEND_NONE;
      restart(p.entry, 0);
    endfunction

    // after a core reset the true path restarts at the oldest block not yet committed
    function void restart(bit [45:0] pc, int position);
      blocks.delete();
      true_pc = pc;
      true_position = position;
      waiting = 0;
      redirect_present = 0;
      commit_present = 0;
      redirect_kind = SEND_NONE;
      commit_kind = SEND_NONE;
      next_back_to_back = -1;
      end_redirect_wanted = 0;
      end_redirect_block = null;
      end_redirect_resume = -1;
      end_redirect_edge = -1;
    endfunction

    function void resume_point(output bit [45:0] pc, output int position);
      if (blocks.size() > 0) begin
        pc = blocks[0].start;
        position = blocks[0].position_before;
      end else begin
        pc = true_pc;
        position = true_position;
      end
    endfunction

    function bit [45:0] record_target(instance_t d, bit [45:0] pc);
      if (d.taken)
        return d.target;
      return code.sites[pc].target;
    endfunction

    // a block read by the fetch unit in cycle now
    function void fetched(bit [91:0] entry, bit [2:0] end_slot, bit [4:0] index, longint now);
      pending_block b;
      bit [45:0] start;
      bit [45:0] next_pc;
      bit [45:0] x;
      instance_t d;
      int position;
      bit has_site;
      bit [45:0] truth;
      start = entry[91:46];
      next_pc = entry[45:0];
      if (waiting)
        return;
      if (start != true_pc)
        $fatal(1, "BENCH FAIL cycle %0d: entry %0d starts at %h, the true path is at %h", now, index, start, true_pc);
      b = new();
      b.index = index;
      b.start = start;
      b.next_pc = next_pc;
      b.end_slot = end_slot;
      b.position_before = true_position;
      b.sent = 0;
      b.needs_redirect = 0;
      b.redirect_accepted = 0;
      b.ready_cycle = now + random.range(1, knobs.exec_latency_max);
      b.redirect_cycle = now + random.range(1, knobs.redirect_delay_max);
      position = true_position;
      for (int slot = int'(start[2:0]); slot <= int'(end_slot); slot++) begin
        x = {start[45:3], 3'(slot)};
        has_site = code.is_site(x);
        if (has_site) begin
          d = code.at(position);
          if (d.pc != x)
            $fatal(1, "BENCH FAIL trace out of step at %h", x);
          position++;
        end else begin
          d.pc = x;
          d.kind = KIND_NONE;
          d.taken = 0;
          d.target = x + 46'd1;
        end
        truth = d.taken ? d.target : x + 46'd1;
        if (has_site && x == watch_site) begin
          watch_predicted.push_back(slot == int'(end_slot) ? next_pc : 46'd0);
          watch_true.push_back(truth);
        end
        if (has_site && d.kind == KIND_RETURN)
          count_return(x, slot == int'(end_slot) && next_pc == truth);
        if (slot < int'(end_slot) && !d.taken)
          continue;
        if (slot == int'(end_slot) && truth == next_pc)
          break;

        // mispredicted at this slot
        b.needs_redirect = 1;
        b.redirect.index = index;
        b.redirect.pc = x;
        b.redirect.kind = d.kind;
        b.redirect.taken = d.taken;
        b.redirect.target = has_site ? record_target(d, x) : x + 46'd1;
        b.end_slot = slot;
        mispredicts++;
        if (site_mispredicts.exists(x))
          site_mispredicts[x]++;
        else
          site_mispredicts[x] = 1;
        break;
      end
      b.position_after = position;
      b.true_next = b.needs_redirect ? (b.redirect.taken ? b.redirect.target : b.redirect.pc + 46'd1) : next_pc;
      build_records(b);
      true_pc = b.true_next;
      true_position = position;
      if (b.needs_redirect)
        waiting = 1;
      blocks.push_back(b);
    endfunction

    function void count_return(bit [45:0] pc, bit right);
      if (!returns_seen.exists(pc)) begin
        returns_seen[pc] = 0;
        returns_missed[pc] = 0;
      end
      returns_seen[pc]++;
      if (!right)
        returns_missed[pc]++;
    endfunction

    function void clear_returns();
      returns_seen.delete();
      returns_missed.delete();
    endfunction

    // one record per committed branch, the last one merged with the block end
    function void build_records(pending_block b);
      record_t r;
      instance_t d;
      int position;
      bit [45:0] x;
      position = b.position_before;
      b.records.delete();
      for (int slot = int'(b.start[2:0]); slot <= b.end_slot; slot++) begin
        x = {b.start[45:3], 3'(slot)};
        if (!code.is_site(x))
          continue;
        d = code.at(position);
        position++;
        r.index = b.index;
        r.pc = x;
        r.kind = d.kind;
        r.taken = d.taken;
        r.target = record_target(d, x);
        r.pred_target = b.next_pc;
        r.mispredict = 0;
        r.last = 0;
        b.records.push_back(r);
      end
      if (b.records.size() == 0) begin
        r.index = b.index;
        r.pc = {b.start[45:3], 3'(b.end_slot)};
        r.kind = random.chance(knobs.reserved_kind_percent) ? 3'd7 : KIND_NONE;
        r.taken = 0;
        r.target = r.pc + 46'd1;
        r.pred_target = b.next_pc;
        r.mispredict = 0;
        r.last = 0;
        b.records.push_back(r);
      end
      b.records[b.records.size() - 1].last = 1;
      if (b.needs_redirect)
        b.records[b.records.size() - 1].mispredict = 1;
    endfunction

    // a redirect that names a block predicted right, with its true outcome
    function void make_spurious(pending_block b);
      instance_t d;
      bit [45:0] x;
      int position;
      x = {b.start[45:3], 3'(b.end_slot)};
      b.needs_redirect = 1;
      b.redirect_accepted = 0;
      b.redirect.index = b.index;
      b.redirect.pc = x;
      if (code.is_site(x)) begin
        d = code.at(b.position_after - 1);
        b.redirect.kind = d.kind;
        b.redirect.taken = d.taken;
        b.redirect.target = record_target(d, x);
      end else begin
        b.redirect.kind = KIND_NONE;
        b.redirect.taken = 0;
        b.redirect.target = x + 46'd1;
      end
      b.records[b.records.size() - 1].mispredict = 1;
    endfunction

    // blocks after b are gone once its redirect is accepted
    function void cut_after(pending_block b);
      while (blocks.size() > 0 && blocks[blocks.size() - 1] != b)
        void'(blocks.pop_back());
      true_pc = b.true_next;
      true_position = b.position_after;
      waiting = 1;
    endfunction

    // prediction starts with a redirect that carries the start address
    function void request_start(bit [45:0] pc, int position);
      restart(pc, position);
      start_pending = 1;
      start_pc = pc;
      start_position = position;
      waiting = 1;
    endfunction

    // a core reset: what is presented stays presented until accepted, and the path resumes after it
    function void core_reset_seen();
      bit [45:0] pc;
      int position;
      resume_point(pc, position);
      held_redirect = 0;
      held_commit = 0;
      if (redirect_kind == SEND_BLOCK && redirect_out.taken) begin
        held_redirect = 1;
        pc = redirect_out.target;
        position = redirect_block.position_after;
      end else if (redirect_kind == SEND_START) begin
        held_redirect = 1;
        pc = start_pc;
        position = start_position;
      end
      if (commit_kind != SEND_NONE)
        held_commit = 1;
      restart(pc, position);
      start_pc = pc;
      start_position = position;
      start_pending = 1;
      waiting = 1;
      if (held_redirect)
        redirect_kind = SEND_START;
    endfunction

    // choose this cycle's redirect and commit
    function void present(longint now, bit redirect_ready, bit commit_ready, bit [5:0] issue_index,
                          bit [5:0] retired, bit allow_bogus);
      pending_block b;
      int candidate;
      pending_block eligible [$];
      redirect_present = 0;
      commit_present = 0;
      redirect_kind = SEND_NONE;
      commit_kind = SEND_NONE;
      redirect_block = null;

      // start of prediction, with whatever was held through a core reset
      if (start_pending || held_commit) begin
        if (start_pending && !held_redirect) begin
          redirect_out.index = 5'(random.range(0, 31));
          redirect_out.pc = start_pc - 46'd1;
          redirect_out.kind = KIND_JUMP;
          redirect_out.taken = 1;
          redirect_out.target = start_pc;
        end

        // fields that the start must ignore: a call that would push and append if it were applied
        if (start_pending && !held_redirect && start_fixed) begin
          redirect_out.index = 5'd7;
          redirect_out.pc = start_pc ^ 46'h2A5;
          redirect_out.kind = KIND_CALL;
        end
        if (start_pending && (!hold || held_redirect)) begin
          redirect_present = 1;
          redirect_kind = SEND_START;
        end
        if (held_commit) begin
          commit_present = 1;
          commit_kind = SEND_HELD;
        end
        return;
      end
      if (hold)
        return;

      // a redirect that waits for its block
      foreach (blocks[i]) begin
        b = blocks[i];
        if (!redirect_hold && b.needs_redirect && !b.redirect_accepted && now >= b.redirect_cycle) begin
          redirect_block = b;
          break;
        end
      end

      // a spurious redirect on a block that still holds its end record
      if (redirect_block == null && blocks.size() > 0 && !redirect_hold
          && (random.chance(knobs.spurious_redirect_percent) || now == next_back_to_back)) begin
        foreach (blocks[i])
          if (blocks[i].sent < blocks[i].records.size() && !blocks[i].needs_redirect && now >= blocks[i].ready_cycle)
            eligible.push_back(blocks[i]);
        if (eligible.size() > 0) begin
          b = eligible[random.range(0, eligible.size() - 1)];
          make_spurious(b);
          cut_after(b);
          redirect_block = b;
        end
      end
      if (redirect_block != null) begin
        redirect_present = 1;
        redirect_kind = SEND_BLOCK;
        redirect_out = redirect_block.redirect;
      end else if (allow_bogus && random.chance(knobs.bogus_redirect_percent)
                   && 6'(issue_index - retired) < 6'd24) begin
        redirect_present = 1;
        redirect_kind = SEND_BOGUS;
        redirect_out.index = 5'(retired) - 5'd3;
        redirect_out.pc = {random.next()}[45:0];
        redirect_out.kind = 3'(random.range(0, 7));
        redirect_out.taken = 1'(random.range(0, 1));
        redirect_out.target = {random.next()}[45:0];
      end

      // the next record in order
      if (blocks.size() > 0 && !commit_hold && !random.chance(knobs.commit_gap_percent)) begin
        b = blocks[0];
        if (now >= b.ready_cycle && b.sent < b.records.size()) begin
          if (b.sent < b.records.size() - 1 || !b.needs_redirect || b.redirect_accepted)
            commit_present = 1;
          else if (redirect_block == b && redirect_ready && random.chance(knobs.pair_redirect_commit_percent))
            commit_present = 1;
          if (commit_present) begin
            commit_kind = SEND_RECORD;
            commit_out = b.records[b.sent];
          end
        end
      end
      if (!commit_present && allow_bogus && random.chance(knobs.bogus_commit_percent)
          && 6'(issue_index - retired) < 6'd24) begin
        commit_present = 1;
        commit_kind = SEND_BOGUS;
        commit_out.index = 5'(retired) - 5'd3;
        commit_out.pc = {random.next()}[45:0];
        commit_out.kind = 3'(random.range(0, 7));
        commit_out.taken = 1'(random.range(0, 1));
        commit_out.target = {random.next()}[45:0];
        commit_out.pred_target = {random.next()}[45:0];
        commit_out.mispredict = 1'(random.range(0, 1));
        commit_out.last = 1'(random.range(0, 1));

        // a record that would rewrite a live branch if it were not dropped
        if (committed_pcs.size() > 0 && random.chance(50)) begin
          commit_out.pc = committed_pcs[random.range(0, committed_pcs.size() - 1)];
          commit_out.kind = random.chance(50) ? KIND_JUMP : KIND_INDIRECT;
          commit_out.taken = 1;
          commit_out.mispredict = 1;
        end
      end
      present_end_redirect(now, redirect_ready, commit_ready);
    endfunction

    // the redirect after an end record of index, or of the first block that fits when index is -1
    function void request_end_redirect(int index, int delay, bit allocated);
      end_redirect_wanted = 1;
      end_redirect_index = index;
      end_redirect_delay = delay;
      end_redirect_allocated = allocated;
      end_redirect_block = null;
      end_redirect_edge = -1;
    endfunction

    // a whole block with no branch, whose one record is its end
    function bit end_redirect_fits(pending_block b);
      return b.records.size() == 1 && b.records[0].kind == KIND_NONE && b.start[2:0] == 3'd0 && b.end_slot == 7
             && !b.needs_redirect;
    endfunction

    // The block is named at slot 7 with type 0 and not taken, so that its restart address is the next block on the
    // true path. From its end record until the redirect has been accepted no other redirect or record goes out, so
    // only that record moves the retire pointer. The spurious and bogus redirects of the knobs must be off, since
    // they act before this choice.
    function void present_end_redirect(longint now, bit redirect_ready, bit commit_ready);
      pending_block b;
      bit chosen;
      chosen = 0;
      if (now < end_redirect_resume) begin
        commit_present = 0;
        commit_kind = SEND_NONE;
      end
      if (end_redirect_wanted && end_redirect_block == null && commit_present && commit_kind == SEND_RECORD
          && commit_out.last && !redirect_present && redirect_ready && commit_ready && !waiting) begin
        b = blocks[0];
        if (end_redirect_fits(b) && (end_redirect_index < 0 || b.index == 5'(end_redirect_index))) begin
          end_redirect_block = b;
          end_redirect_cycle = now + end_redirect_delay;
          b.redirect.index = b.index;
          b.redirect.pc = {b.start[45:3], 3'd7};
          b.redirect.kind = KIND_NONE;
          b.redirect.taken = 0;
          b.redirect.target = {b.start[45:3], 3'd7} + 46'd1;
          end_redirect_sent = b.redirect;
          chosen = 1;
        end
      end
      if (end_redirect_block == null)
        return;
      if (!chosen) begin
        commit_present = 0;
        commit_kind = SEND_NONE;
      end
      redirect_present = 0;
      redirect_kind = SEND_NONE;
      redirect_block = null;
      if (now == end_redirect_cycle) begin
        if (!redirect_ready)
          $fatal(1, "BENCH FAIL cycle %0d: ex_redirect_ready low for the redirect after the end record of entry %0d",
                 now, end_redirect_block.index);
        redirect_present = 1;
        redirect_kind = end_redirect_allocated ? SEND_BLOCK : SEND_BOGUS;
        redirect_block = end_redirect_block;
        redirect_out = end_redirect_block.redirect;
      end
    endfunction

    // what the block accepts at the next edge
    function void accepted(longint now, bit redirect_taken, bit commit_taken);
      pending_block b;
      if (redirect_taken) begin
        case (redirect_kind)
          SEND_START: begin
            start_pending = 0;
            held_redirect = 0;
            waiting = 0;
            true_pc = start_pc;
            true_position = start_position;
          end
          SEND_BLOCK: begin
            redirect_block.redirect_accepted = 1;
            cut_after(redirect_block);
            waiting = 0;
            if (random.chance(knobs.back_to_back_percent))
              next_back_to_back = now + 2;
          end
          default: ;
        endcase
      end
      if (commit_taken) begin
        if (commit_kind == SEND_HELD) begin
          held_commit = 0;
        end else if (commit_kind == SEND_RECORD) begin
          b = blocks[0];
          b.sent++;
          committed_pcs.push_back(commit_out.pc);
          if (committed_pcs.size() > 64)
            void'(committed_pcs.pop_front());
          if (b.sent == b.records.size()) begin
            void'(blocks.pop_front());
            blocks_committed++;
          end
        end
      end
      if (end_redirect_block != null && now == end_redirect_cycle) begin
        if (!redirect_taken)
          $fatal(1, "BENCH FAIL cycle %0d: the redirect after the end record of entry %0d was not accepted", now,
                 end_redirect_block.index);
        end_redirect_edge = now + 1;
        end_redirect_resume = now + 2;
        end_redirect_block = null;
        end_redirect_wanted = 0;
      end
    endfunction

    function int outstanding();
      return blocks.size();
    endfunction
  endclass

  // direction predictor: a hint two cycles after each block request
  class direction_unit;
    program_model code;
    random_source random;
    knobs_t       knobs;

    bit        on_path;
    bit [45:0] expect_pc;
    int        position;
    bit        after_on [longint];
    bit [45:0] after_pc [longint];
    int        after_position [longint];
    bit [4:0]  due_index [longint];
    bit [7:0]  due_taken [longint];
    bit        hint_valid;
    bit [4:0]  hint_index;
    bit [7:0]  hint_taken;
    int        flip_percent [bit [45:0]];

    function new(program_model p, random_source r, knobs_t k);
      code = p;
      random = r;
      knobs = k;
      hint_valid = 0;
      hint_index = 0;
      hint_taken = 0;
      resync(p.entry, 0);
    endfunction

    function void resync(bit [45:0] pc, int pos);
      on_path = 1;
      expect_pc = pc;
      position = pos;
    endfunction

    // an override at cycle now: state goes back to just after the block issued at now - 4
    function void squash(longint now);
      longint at;
      at = now - 4;
      if (after_on.exists(at)) begin
        on_path = after_on[at];
        expect_pc = after_pc[at];
        position = after_position[at];
      end else begin
        on_path = 0;
      end
    endfunction

    function void request(longint now, bit [45:0] pc, bit [4:0] index);
      walk_t w;
      bit [7:0] taken;
      int delay;
      if (on_path && pc == expect_pc) begin
        w = code.walk(pc, position);
        taken = w.directions ^ flips(pc, position, w.end_slot);
        expect_pc = w.next;
        position = w.position_after;
      end else begin
        on_path = 0;
        taken = 8'(random.next());
      end
      after_on[now] = on_path;
      after_pc[now] = expect_pc;
      after_position[now] = position;
      if (after_on.exists(now - 64)) begin
        after_on.delete(now - 64);
        after_pc.delete(now - 64);
        after_position.delete(now - 64);
      end
      if (random.chance(knobs.hint_wrong_percent))
        taken = taken ^ (8'd1 << random.range(0, 7));
      if (random.chance(knobs.hint_missing_percent))
        return;
      delay = random.chance(knobs.hint_late_percent) ? 3 : 2;
      due_index[now + delay] = index;
      due_taken[now + delay] = taken;
    endfunction

    // deliberately wrong hints for chosen sites, decided per dynamic instance
    function bit [7:0] flips(bit [45:0] pc, int position, int end_slot);
      bit [7:0] f;
      bit [45:0] x;
      int p;
      f = 0;
      p = position;
      for (int slot = int'(pc[2:0]); slot <= end_slot; slot++) begin
        x = {pc[45:3], 3'(slot)};
        if (!code.is_site(x))
          continue;
        if (flip_percent.exists(x) && ((p * 40503) % 97) % 100 < flip_percent[x])
          f[slot] = 1;
        p++;
      end
      return f;
    endfunction

    // hint presented in cycle now; an unaccepted one stays until the next is due
    function void present(longint now);
      if (due_index.exists(now)) begin
        hint_valid = 1;
        hint_index = due_index[now];
        hint_taken = due_taken[now];
        due_index.delete(now);
        due_taken.delete(now);
      end
    endfunction

    function void accepted(bit taken);
      if (taken)
        hint_valid = 0;
    endfunction

  endclass

  // fetch unit: takes queue entries with stalls
  class fetch_unit;
    random_source random;
    knobs_t       knobs;
    int           stall_left;
    int           burst_left;
    bit           hold;
    bit           ready;
    bit           flush_due;
    int           old_taken;
    bit [4:0]     old_index;
    bit [45:0]    old_start;
    bit           new_seen;
    bit [4:0]     new_index;
    bit [45:0]    new_start;

    function new(random_source r, knobs_t k);
      random = r;
      knobs = k;
      stall_left = 0;
      burst_left = 0;
      hold = 0;
      ready = 0;
      flush_due = 0;
      old_taken = 0;
      new_seen = 0;
    endfunction

    // from a redirect's acceptance until fq_flush every entry taken precedes the redirect
    function void redirected();
      flush_due = 1;
      old_taken = 0;
      new_seen = 0;
    endfunction

    function void flushed();
      flush_due = 0;
    endfunction

    // whether an entry taken now follows the last redirect
    function bit take(bit [91:0] entry, bit [4:0] index);
      if (flush_due) begin
        old_taken++;
        old_index = index;
        old_start = entry[91:46];
        return 0;
      end
      if (!new_seen) begin
        new_seen = 1;
        new_index = index;
        new_start = entry[91:46];
      end
      return 1;
    endfunction

    function void decide();
      if (hold) begin
        ready = 0;
        return;
      end
      if (stall_left > 0) begin
        stall_left--;
        ready = 0;
        return;
      end
      if (burst_left > 0) begin
        burst_left--;
        ready = 1;
        return;
      end
      if (random.chance(knobs.fetch_long_stall_percent)) begin
        stall_left = random.range(20, knobs.fetch_long_stall_max);
        ready = 0;
      end else if (random.chance(knobs.fetch_stall_percent)) begin
        stall_left = random.range(0, 3);
        ready = 0;
      end else begin
        burst_left = random.range(0, knobs.fetch_burst_max);
        ready = 1;
      end
    endfunction
  endclass

endpackage
