diff -ruN a/model/bpu_model.sv b/model/bpu_model.sv
--- a/model/bpu_model.sv
+++ b/model/bpu_model.sv
@@ -70,6 +70,9 @@
     prediction_t guess;
     bit [63:0]   btb_read [4];
     bit [63:0]   indirect_read [4];
+    bit          favour_alternate;
+    bit          favour_early;
+    bit          favour_late;
   } block_t;
 
   typedef struct {
@@ -221,6 +224,8 @@
       return 0;
     if (a.l0_hit != b.l0_hit || a.l0_entry != b.l0_entry || a.guess != b.guess)
       return 0;
+    if (a.favour_alternate != b.favour_alternate)
+      return 0;
     for (int i = 0; i < 4; i++)
       if (a.btb_read[i] != b.btb_read[i] || a.indirect_read[i] != b.indirect_read[i])
         return 0;
@@ -292,6 +297,11 @@
     bit [63:0]   mem [16][256];
     bit [1:0]    btb_pointer;
 
+    // alternate counter of the indirect select and the step of the record in C3
+    bit [3:0]    alternate_count;
+    int          step_c3;
+    bit          favour_before;
+
     // queue and read side
     entry_t      queue [QUEUE_ENTRIES];
     bit [5:0]    read_index;
@@ -353,12 +363,22 @@
     int          table_writes;
     int          row_written [16][256];
 
+    // bench bookkeeping of the alternate counter
+    int          select_differs [2];
+    int          weak_chosen [2][2];
+    int          counter_moves [2];
+    int          counter_held [2];
+    int          counter_skipped [2];
+    int          early_differs;
+    int          late_differs;
+
     function new();
       ctrl = 5'h1F;
       cycle = 0;
       log_writes = 0;
       verbose = 0;
       table_writes = 0;
+      clear_select_figures();
       foreach (row_written[m, r])
         row_written[m][r] = 0;
       ras_skipped = 0;
@@ -378,6 +398,19 @@
       core_reset();
     endfunction
 
+    function void clear_select_figures();
+      for (int i = 0; i < 2; i++) begin
+        select_differs[i] = 0;
+        weak_chosen[i][0] = 0;
+        weak_chosen[i][1] = 0;
+        counter_moves[i] = 0;
+        counter_held[i] = 0;
+        counter_skipped[i] = 0;
+      end
+      early_differs = 0;
+      late_differs = 0;
+    endfunction
+
     function bpu_model clone();
       bpu_model copy;
       copy = new this;
@@ -412,6 +445,9 @@
       foreach (mem[m, r])
         mem[m][r] = 0;
       btb_pointer = 0;
+      alternate_count = 4'd8;
+      step_c3 = 0;
+      favour_before = 1;
       foreach (queue[i])
         queue[i].valid = 0;
       read_index = 0;
@@ -663,6 +699,7 @@
       bit [63:0] e;
       bit taken;
       bit hit [4];
+      bit [45:0] alternate_target;
       block = b.pc[45:3];
       p = not_taken(b.pc);
       provider = -1;
@@ -717,13 +754,26 @@
         end
       end
       e = b.indirect_read[provider];
-      if (e[48:47] == 0 && !e[46]) begin
+      alternate_target = alternate >= 0 ? b.indirect_read[alternate][45:0] : btb_target;
+      if (e[48:47] < 2 && !e[46] && b.favour_alternate) begin
         chose_provider = 0;
-        p.next = alternate >= 0 ? b.indirect_read[alternate][45:0] : btb_target;
+        p.next = alternate_target;
       end else begin
         chose_provider = 1;
         p.next = e[45:0];
       end
+
+      // bench bookkeeping: predictions in which the A0 select would give the other target
+      if (alternate_target != e[45:0] && chose_provider != (e[48:47] != 0 || e[46]))
+        select_differs[chose_provider]++;
+
+      // bench bookkeeping: predictions that a counter stepping a cycle earlier or later would change
+      if (e[48:47] < 2 && !e[46] && alternate_target != e[45:0]) begin
+        if (b.favour_early != b.favour_alternate)
+          early_differs++;
+        if (b.favour_late != b.favour_alternate)
+          late_differs++;
+      end
     endfunction
 
     // L0 training at the end of the override cycle
@@ -761,8 +811,62 @@
       return 6'(offset) < used;
     endfunction
 
+    // alternate counter step of a record: up when only the alternate's target was right, down when only the
+    // provider's was, for a provider with confidence below 2 and its useful bit clear
+    function int counter_step(record_t r, entry_t m);
+      bit [63:0] e;
+      bit [45:0] provider_target;
+      bit [45:0] alternate_target;
+      if (!is_indirect(r.kind) || m.provider < 0)
+        return 0;
+      if (!m.prediction.taken || m.prediction.slot != r.pc[2:0] || !is_indirect(m.prediction.kind))
+        return 0;
+      e = m.indirect_read[m.provider];
+      if (e[48:47] >= 2 || e[46])
+        return 0;
+      if (m.chose_provider) begin
+        provider_target = r.pred_target;
+        alternate_target = m.alternate >= 0 ? m.indirect_read[m.alternate][45:0] : m.btb_target;
+      end else begin
+        provider_target = e[45:0];
+        alternate_target = r.pred_target;
+      end
+      if (provider_target == alternate_target)
+        return 0;
+      if (alternate_target == r.target)
+        return 1;
+      if (provider_target == r.target)
+        return -1;
+      return 0;
+    endfunction
+
+    // one step of the alternate counter, saturating at 0 and 15
+    function bit [3:0] moved_count(bit [3:0] count, int move, bit tally);
+      if (move > 0) begin
+        if (tally)
+          counter_moves[0]++;
+        if (count == 4'd15) begin
+          if (tally)
+            counter_held[0]++;
+          return count;
+        end
+        return count + 4'd1;
+      end
+      if (move < 0) begin
+        if (tally)
+          counter_moves[1]++;
+        if (count == 4'd0) begin
+          if (tally)
+            counter_held[1]++;
+          return count;
+        end
+        return count - 4'd1;
+      end
+      return count;
+    endfunction
+
     // C2: every table write of one record
-    function void form_writes(commit_t c, output table_write_t w [3]);
+    function void form_writes(commit_t c, output table_write_t w [3], output int counter_move);
       record_t r;
       entry_t m;
       bit [42:0] block;
@@ -783,8 +887,11 @@
       int chosen;
       foreach (w[i])
         w[i] = '0;
+      counter_move = 0;
       r = c.record;
       m = c.entry;
+      if (ctrl[ENABLE_TRAINING] && (!c.allocated || m.epoch != epoch) && counter_step(r, m) != 0)
+        counter_skipped[c.allocated]++;
       if (!ctrl[ENABLE_TRAINING] || !c.allocated || m.epoch != epoch)
         return;
       block = r.pc[45:3];
@@ -851,6 +958,11 @@
         w[1].macro = 4'(8 + 2 * provider + int'(index[provider][0]));
         w[1].row = index[provider][8:1];
         w[1].data = indirect_word(tag[provider], confidence, useful, target);
+
+        // the alternate counter moves in C3
+        counter_move = counter_step(r, m);
+        if (counter_move != 0)
+          weak_chosen[m.chose_provider][provider_target == r.target]++;
       end
       if (r.pred_target != r.target && provider != 3) begin
         first = provider + 1;
@@ -895,6 +1007,7 @@
       bit room;
       bit stop_other;
       table_write_t writes [3];
+      int counter_move;
       commit_t c1_next;
       commit_t wait_next;
       bit [5:0] full;
@@ -925,9 +1038,14 @@
       happened[EVENT_BUBBLE] = commit_bubble_q;
       happened[EVENT_FULL] = full_stop_q;
 
-      // table macros: P1 read and debug read of this cycle
+      // table macros: P1 read and debug read of this cycle; P2 takes the alternate counter of this cycle
       if (stage[1].valid)
         stage[1] = read_tables(stage[1]);
+      if (stage[2].valid) begin
+        stage[2].favour_alternate = alternate_count[3];
+        stage[2].favour_early = moved_count(alternate_count, step_c3, 0) >= 4'd8;
+        stage[2].favour_late = favour_before;
+      end
       if (debug_read_next) begin
         debug_data = mem[debug_macro][debug_row];
         debug_done = cycle;
@@ -1039,7 +1157,7 @@
 
       // commit C2 forms the writes, C3 holds them for the macro ports
       if (c2.valid)
-        form_writes(c2, writes);
+        form_writes(c2, writes, counter_move);
       else
         foreach (writes[i])
           writes[i] = '0;
@@ -1155,6 +1273,11 @@
         end
       end
       c3 = writes;
+
+      // alternate counter: the step formed in the last C2, whatever this cycle brings
+      favour_before = alternate_count[3];
+      alternate_count = moved_count(alternate_count, step_c3, 1);
+      step_c3 = c2.valid ? counter_move : 0;
       c2 = c1;
       retire_index = retire_next;
       c1_next.valid = 0;
@@ -1289,6 +1412,8 @@
           s = {s, $sformatf(" L0 %0d", e)};
       if (l0_pointer != other.l0_pointer || btb_pointer != other.btb_pointer)
         s = {s, " replacement"};
+      if (alternate_count != other.alternate_count || step_c3 != other.step_c3)
+        s = {s, " alternate counter"};
       return s;
     endfunction
 
@@ -1319,6 +1444,8 @@
         return 0;
       if (btb_pointer != other.btb_pointer || l0_pointer != other.l0_pointer)
         return 0;
+      if (alternate_count != other.alternate_count || step_c3 != other.step_c3)
+        return 0;
       if (!same_commit(commit_wait, other.commit_wait) || !same_commit(c1, other.c1) || !same_commit(c2, other.c2))
         return 0;
       for (int i = 0; i < 3; i++)
diff -ruN a/tb/bpu_bench_pkg.sv b/tb/bpu_bench_pkg.sv
--- a/tb/bpu_bench_pkg.sv
+++ b/tb/bpu_bench_pkg.sv
@@ -325,6 +325,25 @@
     p.reset_run();
   endfunction
 
+  // an indirect jump whose two targets follow the given order; both targets hash alike into the path history
+  function automatic void build_select_program(program_model p, random_source r, int order [$]);
+    bit [45:0] loop;
+    bit [45:0] first;
+    bit [45:0] second;
+    bit [45:0] targets [$];
+    loop = {r.next()}[45:0] & ~46'h7;
+    first = loop + 46'h100;
+    second = first + 46'd16;
+    p.entry = loop;
+    targets.push_back(first);
+    targets.push_back(second);
+    p.add_indirect(loop + 46'd3, KIND_INDIRECT, targets, order);
+    p.add_direct(first + 46'd2, KIND_JUMP, loop);
+    p.add_direct(second + 46'd2, KIND_JUMP, loop);
+    p.max_gap = 300;
+    p.reset_run();
+  endfunction
+
   // a conditional that leads to a return and then a call when it is taken, which it is at first and then no more
   function automatic void build_return_program(program_model p, random_source r, output bit [45:0] branch_site,
                                                output bit [45:0] return_site);
@@ -503,6 +522,8 @@
     bit           held_redirect;
     bit           held_commit;
     longint       next_back_to_back;
+    record_t      injected [$];
+    bit           injecting;
 
     function new(program_model p, random_source r, knobs_t k);
       code = p;
@@ -518,6 +539,7 @@
       start_pending = 0;
       held_redirect = 0;
       held_commit = 0;
+      injecting = 0;
       redirect_kind = SEND_NONE;
       commit_kind = SEND_NONE;
       restart(p.entry, 0);
@@ -764,6 +786,7 @@
       commit_present = 0;
       redirect_kind = SEND_NONE;
       commit_kind = SEND_NONE;
+      injecting = 0;
       redirect_block = null;
 
       // start of prediction, with whatever was held through a core reset
@@ -792,6 +815,14 @@
         end
         return;
       end
+
+      // a record that the test injects goes ahead of the others, also while the unit holds
+      if (injected.size() > 0) begin
+        injecting = 1;
+        commit_present = 1;
+        commit_kind = SEND_BOGUS;
+        commit_out = injected[0];
+      end
       if (hold)
         return;
 
@@ -833,7 +864,7 @@
       end
 
       // the next record in order
-      if (blocks.size() > 0 && !commit_hold && !random.chance(knobs.commit_gap_percent)) begin
+      if (!injecting && blocks.size() > 0 && !commit_hold && !random.chance(knobs.commit_gap_percent)) begin
         b = blocks[0];
         if (now >= b.ready_cycle && b.sent < b.records.size()) begin
           if (b.sent < b.records.size() - 1 || !b.needs_redirect || b.redirect_accepted)
@@ -894,6 +925,8 @@
       if (commit_taken) begin
         if (commit_kind == SEND_HELD) begin
           held_commit = 0;
+        end else if (commit_kind == SEND_BOGUS && injecting) begin
+          void'(injected.pop_front());
         end else if (commit_kind == SEND_RECORD) begin
           b = blocks[0];
           b.sent++;
diff -ruN a/tb/bpu_tb.sv b/tb/bpu_tb.sv
--- a/tb/bpu_tb.sv
+++ b/tb/bpu_tb.sv
@@ -314,7 +314,8 @@
     $fatal(1);
   endfunction
 
-  // whether every model predicted the fetched block from an indirect provider of one target at confidence 1 or more
+  // whether every model predicted the fetched block from an indirect provider in the longest table, of one target at
+  // confidence 3
   function automatic bit confident_provider(bit [91:0] fetched, bit [4:0] index, output bit [45:0] target);
     entry_t e;
     bit [63:0] word;
@@ -329,7 +330,7 @@
         confident = 0;
       end else begin
         word = e.indirect_read[e.provider];
-        if (word[48:47] == 0 || (i > 0 && word[45:0] != target))
+        if (e.provider != 3 || word[48:47] != 3 || (i > 0 && word[45:0] != target))
           confident = 0;
         target = word[45:0];
       end
@@ -2079,6 +2080,283 @@
     run_traffic(800);
   endtask
 
+  // an indirect site whose second target comes at every position where the order has a one
+  task automatic switch_to_select(bit [15:0] second_at);
+    program_model c;
+    int order [$];
+    for (int i = 0; i < 16; i++)
+      order.push_back(int'(second_at[i]));
+    c = new();
+    build_select_program(c, random_test, order);
+    switch_program(c);
+    foreach (candidates[i])
+      candidates[i].clear_select_figures();
+  endtask
+
+  function automatic void require(bit held, string what);
+    if (!held)
+      fail($sformatf("alternate counter: %s", what));
+  endfunction
+
+  function automatic void counter_summary(string phase);
+    bpu_model m;
+    m = candidates[0];
+    $display("alternate counter, %s: %0d up, %0d down, %0d held at 15, %0d at 0, %0d and %0d predictions unlike A0", phase,
+             m.counter_moves[0], m.counter_moves[1], m.counter_held[0], m.counter_held[1], m.select_differs[0],
+             m.select_differs[1]);
+    $display("alternate counter, %s: %0d dropped and %0d stale records left it", phase, m.counter_skipped[0],
+             m.counter_skipped[1]);
+  endfunction
+
+  // a record for the entry at index that would raise the count if it trained: the entry's block was predicted
+  // with a weak provider and an alternate of another target, and the record resolves to the alternate's
+  function automatic bit raising_record(bpu_model m, bit [5:0] index, output record_t r);
+    entry_t e;
+    bit [63:0] provider;
+    bit [45:0] alternate_target;
+    e = m.queue[index[4:0]];
+    if (e.index != index || !e.prediction.taken || !is_indirect(e.prediction.kind) || e.provider < 0)
+      return 0;
+    provider = e.indirect_read[e.provider];
+    alternate_target = e.alternate >= 0 ? e.indirect_read[e.alternate][45:0] : e.btb_target;
+    if (provider[48:47] >= 2 || provider[46] || provider[45:0] == alternate_target)
+      return 0;
+    r.index = index[4:0];
+    r.pc = {e.start[45:3], e.prediction.slot};
+    r.kind = e.prediction.kind;
+    r.taken = 1;
+    r.target = alternate_target;
+    r.pred_target = e.prediction.next;
+    r.mispredict = 0;
+    r.last = 0;
+    return 1;
+  endfunction
+
+  // raising records that name the entry just behind the retire pointer, so that they are dropped
+  task automatic inject_dropped(int count);
+    bpu_model m;
+    record_t r;
+    int waited;
+    waited = 0;
+    for (int sent = 0; sent < count; ) begin
+      wait_cycles(1);
+      waited++;
+      require(waited < 3000, "no retired entry to name in a dropped record");
+      m = candidates[0];
+      if (execution.injected.size() == 0 && 6'(m.issue_index - m.retire_index) < 6'd24
+          && raising_record(m, m.retire_index - 6'd1, r)) begin
+        execution.injected.push_back(r);
+        sent++;
+      end
+    end
+    while (execution.injected.size() > 0)
+      wait_cycles(1);
+  endtask
+
+  function automatic bit allocated_entry(bpu_model m, bit [5:0] index);
+    return 6'(index - m.retire_index) < 6'(m.issue_index - m.retire_index);
+  endfunction
+
+  // the youngest allocated entry for which a raising record exists
+  function automatic bit youngest_weak(bpu_model m, output bit [5:0] index);
+    record_t r;
+    bit found;
+    found = 0;
+    for (bit [5:0] x = m.retire_index; x != m.issue_index; x++) begin
+      if (raising_record(m, x, r)) begin
+        found = 1;
+        index = x;
+      end
+    end
+    return found;
+  endfunction
+
+  // raising records that name an entry from before a flush: the execution unit holds with a weak entry
+  // in the queue, the tables are flushed, and the entry is named while it is still allocated
+  task automatic inject_stale(int count);
+    record_t r;
+    bit [5:0] index;
+    bit held;
+    held = 0;
+    // Weak entries appear only in bursts after the site's target changes, which can lie more than 50 cycles apart,
+    // so the search spans many bursts.
+    for (int attempt = 0; attempt < 2000 && !held; attempt++) begin
+      wait_cycles(1);
+      if (youngest_weak(candidates[0], index)) begin
+        execution.hold = 1;
+        wait_cycles(8);
+        held = allocated_entry(candidates[0], index) && raising_record(candidates[0], index, r);
+        if (!held) begin
+          execution.hold = 0;
+          run_traffic(20);
+        end
+      end
+    end
+    require(held, "no weak entry held in the queue for the stale records");
+    ahb_flush(0);
+    require(allocated_entry(candidates[0], index) && candidates[0].queue[index[4:0]].epoch != candidates[0].epoch,
+            "the weak entry did not stay in the queue through the flush");
+    void'(raising_record(candidates[0], index, r));
+    for (int i = 0; i < count; i++)
+      execution.injected.push_back(r);
+    while (execution.injected.size() > 0)
+      wait_cycles(1);
+    execution.hold = 0;
+  endtask
+
+  // the alternate counter of the indirect select, through the predictions it steers
+  task automatic test_alternate_counter();
+    bpu_model m;
+    int differs_before;
+    int sites;
+
+    // a rare second target: weak providers lose to their alternates, and the count rises to 15 and stays
+    switch_to_select(16'h8000);
+    run_traffic(600);
+    m = candidates[0];
+    require(m.counter_moves[0] >= 7 && m.counter_held[0] > 0, "the count did not rise to 15 and hold");
+    require(m.alternate_count == 4'd15, "the count is not 15 after the rare target");
+    require(m.weak_chosen[0][0] > 0, "no alternate chosen over a wrong provider");
+    counter_summary("rare target");
+
+    // Eight of each target: weak providers win, and the count falls to 0 and stays. While the count favours the
+    // alternate, a right weak provider is passed over for a wrong alternate, whose redirect cuts short the records
+    // that lower the count, so a site whose first weak records lift the count to 8 climbs to 15 instead, which
+    // depends on the seed. Such a site is replaced by a new one, up to four sites.
+    for (sites = 1; sites <= 4; sites++) begin
+      switch_to_select(16'hFF00);
+      run_traffic(1000);
+      m = candidates[0];
+      if (m.counter_moves[1] >= 8 && m.counter_held[1] > 0 && m.select_differs[1] > 0)
+        break;
+      counter_summary($sformatf("eight of each, site %0d left", sites));
+    end
+    require(m.counter_moves[1] >= 8 && m.counter_held[1] > 0, "the count did not fall to 0 and hold");
+    require(m.select_differs[1] > 0, "no provider chosen where A0 chooses the alternate");
+
+    // records that would raise the count if they trained, dropped and then stale, which leave it low
+    inject_dropped(16);
+    differs_before = candidates[0].select_differs[1];
+    run_traffic(400);
+    require(candidates[0].select_differs[1] > differs_before, "no weak provider chosen after the dropped records");
+    require(candidates[0].alternate_count < 4'd8, "the count favours the alternate before the flush");
+    inject_stale(16);
+    differs_before = candidates[0].select_differs[1];
+    run_traffic(800);
+    m = candidates[0];
+    require(m.select_differs[1] > differs_before, "no weak provider chosen after the flush");
+    require(m.counter_skipped[0] >= 16 && m.counter_skipped[1] >= 16, "the injected records were not all dropped or stale");
+    counter_summary($sformatf("eight of each, site %0d", sites));
+
+    // Four of each target: the count moves both ways and the alternate wins over right and wrong providers. The
+    // first weak records at a new site decide whether the count stays at 8 or more or falls and stays low, which
+    // depends on the seed. A site that does not show all of this is replaced by a new one, up to four sites.
+    for (sites = 1; sites <= 4; sites++) begin
+      switch_to_select(16'hF0F0);
+      run_traffic(1500);
+      m = candidates[0];
+      if (m.select_differs[0] > 0 && m.weak_chosen[0][1] > 0 && m.weak_chosen[0][0] > 0 && m.counter_moves[0] > 0
+          && m.counter_moves[1] > 0)
+        break;
+      counter_summary($sformatf("four of each, site %0d left", sites));
+    end
+    require(m.select_differs[0] > 0, "no alternate chosen where A0 chooses the provider");
+    require(m.weak_chosen[0][1] > 0, "no alternate chosen over a right provider");
+    require(m.weak_chosen[0][0] > 0, "no alternate chosen over a wrong provider");
+    require(m.counter_moves[0] > 0 && m.counter_moves[1] > 0, "the count did not move both ways");
+    counter_summary($sformatf("four of each, site %0d", sites));
+
+    test_counter_timing();
+  endtask
+
+  // the raising record of the entry at index and the lowering one, which resolves to the provider's target
+  function automatic bit crossing_records(bpu_model m, bit [5:0] index, output record_t up, output record_t down);
+    entry_t e;
+    if (!raising_record(m, index, up))
+      return 0;
+    e = m.queue[index[4:0]];
+    down = up;
+    down.target = e.indirect_read[e.provider][45:0];
+    return 1;
+  endfunction
+
+  // sends one record, in the cycle after the last one when back to back, else with a free cycle between them
+  task automatic send_record(record_t r, bit back_to_back);
+    if (!back_to_back)
+      wait_cycles(1);
+    execution.injected.push_back(r);
+    while (execution.injected.size() > 0)
+      wait_cycles(1);
+  endtask
+
+  // count that the model will reach once the records in flight have stepped
+  task automatic settled_count(output bit [3:0] count);
+    wait_cycles(4);
+    count = candidates[0].alternate_count;
+  endtask
+
+  // Bursts of records that move the count between 7 and 8 every other cycle, while the weak site issues between
+  // their bubbles. The block issued in a record's C1 cycle reads the count in the record's C3 and must not see
+  // its step, so a counter that moves in C2 sends that block to the other target.
+  task automatic test_counter_timing();
+    bpu_model m;
+    record_t up;
+    record_t down;
+    bit [5:0] index;
+    bit [3:0] count;
+    bit found;
+    int early_before;
+    int late_before;
+    int bursts;
+    int records;
+    int early;
+    int late;
+
+    switch_to_select(16'hF0F0);
+    run_traffic(600);
+    early_before = candidates[0].early_differs;
+    late_before = candidates[0].late_differs;
+    bursts = 0;
+    for (int attempt = 0; attempt < 800 && bursts < 48; attempt++) begin
+      run_traffic(30);
+      m = candidates[0];
+      if (!youngest_weak(m, index))
+        continue;
+      execution.hold = 1;
+      wait_cycles(2);
+      m = candidates[0];
+      found = allocated_entry(m, index) && crossing_records(m, index, up, down);
+
+      // back-to-back records take the count to 7
+      for (int round = 0; round < 4 && found; round++) begin
+        settled_count(count);
+        if (count == 4'd7)
+          break;
+        for (int i = 0; i < (count > 4'd7 ? count - 4'd7 : 4'd7 - count); i++)
+          send_record(count > 4'd7 ? down : up, 1);
+      end
+      settled_count(count);
+      if (found && count == 4'd7 && allocated_entry(candidates[0], index)) begin
+        records = 32 - int'(6'(candidates[0].issue_index - candidates[0].retire_index));
+        for (int i = 0; i < records; i++) begin
+          // one more block halfway, so that the other half of the records meets the other block of the loop
+          if (i == records / 2)
+            wait_cycles(1);
+          send_record(i % 2 == 0 ? up : down, 0);
+        end
+        bursts++;
+      end
+      execution.hold = 0;
+    end
+    require(bursts >= 16, $sformatf("%0d bursts of crossing records, not 16", bursts));
+    m = candidates[0];
+    early = m.early_differs - early_before;
+    late = m.late_differs - late_before;
+    $display("alternate counter, crossings: %0d bursts, %0d predictions that a step in C2 would change, %0d that a step in C4 would",
+             bursts, early, late);
+    require(early >= 8, "fewer than 8 predictions tell a step in C2 from one in C3");
+  endtask
+
   task automatic test_directed();
     program_model c;
     bit [45:0] jump_site;
@@ -2123,8 +2401,10 @@
       fail("the return is mispredicted again after its first pass");
 
     // An indirect site trained on one target keeps it after a single other target, when the provider that predicted
-    // the other target held the usual one at confidence 1 or more. A provider at confidence 0 takes the other target
-    // in place of the usual one, and whether the confidence is 0 then depends on how far commits trail prediction.
+    // the other target held the usual one at confidence 3 in the longest table. Such a provider allocates nothing and
+    // stays at confidence 2 or more, so the select takes it whatever the alternate counter holds. A weaker provider,
+    // and the fresh entry that a shorter provider allocates for the other target, are taken or passed over as the
+    // counter decides, and a provider at confidence 0 takes the other target in place of the usual one.
     c = new();
     build_indirect_program(c, random_test, site, usual, rare);
     switch_program(c);
@@ -2254,6 +2534,8 @@
     knobs.hint_wrong_percent = 15;
     run_traffic(2500);
     knobs.hint_wrong_percent = 3;
+
+    test_alternate_counter();
   endtask
 
   // every counter once, which also settles candidates that differ in a count
@@ -2427,6 +2709,7 @@
       "fabric_reset": test_fabric_reset();
       "refill": test_refill();
       "directed": test_directed();
+      "counter_timing": test_counter_timing();
       "enables": test_enables();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
