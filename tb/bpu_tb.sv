`timescale 1ns/1ps

module bpu_tb;

  import bpu_model_pkg::*;
  import bpu_bench_pkg::*;

  // clocks and resets
  real          core_period;
  logic         core_clk;
  logic         fabric_clk;
  logic         core_rst_n;
  logic         fabric_rst_n;

  // east
  logic         fq_valid;
  logic         fq_ready;
  logic [91:0]  fq_entry;
  logic [2:0]   fq_end_slot;
  logic [4:0]   fq_index;
  logic         fq_flush;

  // west, direction predictor
  logic         dp_req_valid;
  logic [45:0]  dp_req_addr;
  logic [4:0]   dp_req_index;
  logic         dp_out_valid;
  logic [4:0]   dp_out_index;
  logic [2:0]   dp_out_end_slot;
  logic         dp_out_taken;
  logic         dp_out_squash;
  logic         dp_hint_valid;
  logic         dp_hint_ready;
  logic [4:0]   dp_hint_index;
  logic [7:0]   dp_hint_taken;

  // west, execution
  logic         ex_redirect_valid;
  logic         ex_redirect_ready;
  logic [4:0]   ex_redirect_index;
  logic [45:0]  ex_redirect_pc;
  logic [2:0]   ex_redirect_type;
  logic         ex_redirect_taken;
  logic [45:0]  ex_redirect_target;
  logic         ex_commit_valid;
  logic         ex_commit_ready;
  logic [4:0]   ex_commit_index;
  logic [45:0]  ex_commit_pc;
  logic [2:0]   ex_commit_type;
  logic         ex_commit_taken;
  logic [45:0]  ex_commit_target;
  logic [45:0]  ex_commit_pred_target;
  logic         ex_commit_mispredict;
  logic         ex_commit_end;

  // refill
  logic         rf_in_valid;
  logic [287:0] rf_in_data;
  logic         rf_out_valid;
  logic [287:0] rf_out_data;

  // AHB-Lite
  logic         ahb_hsel;
  logic [11:0]  ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [31:0]  ahb_hwdata;
  logic         ahb_hready;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hreadyout;
  logic         ahb_hresp;

  // scan
  logic         scan_en;
  logic         scan_mode;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  bpu dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .fabric_clk(fabric_clk),
    .fabric_rst_n(fabric_rst_n),
    .fq_valid(fq_valid),
    .fq_ready(fq_ready),
    .fq_entry(fq_entry),
    .fq_end_slot(fq_end_slot),
    .fq_index(fq_index),
    .fq_flush(fq_flush),
    .dp_req_valid(dp_req_valid),
    .dp_req_addr(dp_req_addr),
    .dp_req_index(dp_req_index),
    .dp_out_valid(dp_out_valid),
    .dp_out_index(dp_out_index),
    .dp_out_end_slot(dp_out_end_slot),
    .dp_out_taken(dp_out_taken),
    .dp_out_squash(dp_out_squash),
    .dp_hint_valid(dp_hint_valid),
    .dp_hint_ready(dp_hint_ready),
    .dp_hint_index(dp_hint_index),
    .dp_hint_taken(dp_hint_taken),
    .ex_redirect_valid(ex_redirect_valid),
    .ex_redirect_ready(ex_redirect_ready),
    .ex_redirect_index(ex_redirect_index),
    .ex_redirect_pc(ex_redirect_pc),
    .ex_redirect_type(ex_redirect_type),
    .ex_redirect_taken(ex_redirect_taken),
    .ex_redirect_target(ex_redirect_target),
    .ex_commit_valid(ex_commit_valid),
    .ex_commit_ready(ex_commit_ready),
    .ex_commit_index(ex_commit_index),
    .ex_commit_pc(ex_commit_pc),
    .ex_commit_type(ex_commit_type),
    .ex_commit_taken(ex_commit_taken),
    .ex_commit_target(ex_commit_target),
    .ex_commit_pred_target(ex_commit_pred_target),
    .ex_commit_mispredict(ex_commit_mispredict),
    .ex_commit_end(ex_commit_end),
    .rf_in_valid(rf_in_valid),
    .rf_in_data(rf_in_data),
    .rf_out_valid(rf_out_valid),
    .rf_out_data(rf_out_data),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // the bus has one more subordinate, which the bench stands for and which can stall
  logic         foreign_wait;
  assign ahb_hready = ahb_hreadyout & !foreign_wait;

  initial begin
    core_period = 1.111;
    void'($value$plusargs("period_ns=%f", core_period));
    core_clk = 0;
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  initial begin
    fabric_clk = 0;
    forever #1.25 fabric_clk = ~fabric_clk;
  end

  // core cycles from the AHB edge that registers a request to the core cycle that carries it out
  localparam int CORE_WINDOW = 24;

  // wait states allowed on registers that do not need the core domain
  localparam int FABRIC_WAITS = 4;

  // fabric edge that never comes
  localparam longint NO_EDGE = 64'h0FFF_FFFF_FFFF_FFFF;

  // run state
  string         test_name;
  int            seed;
  longint        cycle;
  realtime       edge_time [1024];
  longint        fabric_cycle;
  realtime       fabric_edge_time [1024];
  event          cycle_done;
  bit            compare_on;
  bit            cycle_synced;
  bit            trace_on;
  longint        progress_cycle;
  longint        cycle_limit;

  program_model     code;
  knobs_t        knobs;
  random_source  random_test;
  random_source  random_ahb;
  random_source  random_refill;
  random_source  random_execution;
  random_source  random_direction;
  random_source  random_fetch;
  bpu_model      first_model;
  execution_unit execution;
  direction_unit direction;
  fetch_unit     fetch;

  // candidate models: one per way the windows the interface leaves open may have fallen
  bpu_model      candidates [$];

  typedef struct {
    bit        active;
    op_kind_e  kind;
    bit [31:0] arg;
    longint    first;
    longint    last;
  } window_t;

  typedef struct {
    int        slot;
    op_kind_e  kind;
    bit [31:0] arg;
    realtime   at;
    int        from;
    int        to;
  } notice_t;

  typedef enum int {CHECK_EVENT, CHECK_DEBUG_LOW, CHECK_DEBUG_HIGH, CHECK_DONE, CHECK_ABANDON, CHECK_ANSWERED,
                    CHECK_LOST} check_kind_e;

  typedef struct {
    check_kind_e kind;
    int          slot;
    int          number;
    bit [31:0]   value;
    realtime     at;
    realtime     done;
    longint      address_edge;
    longint      reset_edge;
    bit          racing;
  } check_t;

  window_t       windows [MAX_OPS];
  notice_t       notices [$];
  check_t        checks [$];
  int            next_slot;
  op_kind_e      slot_kind [MAX_OPS];

  // core reset control
  int            core_reset_request;
  int            core_reset_left;
  bit            core_in_reset;
  bit            core_up;
  realtime       core_reset_time;
  realtime       core_release_time;
  realtime       core_up_changed;
  bit            startup_pending;

  // port-level bookkeeping
  bit            port_running;
  longint        port_running_from;
  bit [5:0]      port_issue_index;
  bit [5:0]      port_retire;
  bit [5:0]      port_end_accepted;
  bit            port_issued [longint];
  bit [5:0]      port_issue_at [longint];
  bit            port_killed [longint];
  bit [1:0]      port_state [32];
  bit [2:0]      port_slot [32];
  bit            port_taken [32];
  bit [5:0]      port_fetch_next;
  bit            port_chain_known;
  bit [45:0]     port_chain_next;
  int            port_retire_at [longint];
  bit            port_bubble_at [longint];
  longint        port_redirect_edge;
  bit            port_redirect_first;
  bit [4:0]      port_redirect_index;
  bit [5:0]      port_redirect_retire;
  bit [45:0]     port_redirect_restart;
  bit            port_redirect_real;
  bit            port_redirect_pending;
  bit [45:0]     port_restore_address [longint];
  bit [45:0]     port_restore_held [longint];
  longint        port_drop_edge;
  int            port_restarts_checked;
  int            port_drops_checked;
  int            port_overlaps_checked;
  bit            port_readies_prev;
  bit            port_first_outcome;
  bit            port_first_issue;
  bit [45:0]     port_start;
  int            port_debug_exempt;
  longint        port_debug_until;
  bit            port_prev_valid;
  bit [5:0]      port_prev_index;
  bit            port_prev_issue;
  bit [5:0]      port_retire_before;
  bit [5:0]      port_redirect_named;
  bit            port_offer_held;
  bit [91:0]     port_offer_entry;
  bit [2:0]      port_offer_slot;
  bit [4:0]      port_offer_index;
  int            port_withdrawals;
  bit [5:0]      port_max_lag;

  // redirect after a block-end record, checked cycle by cycle from its acceptance edge
  longint        end_check_edge;
  bit            end_check_allocated;
  bit [4:0]      end_check_index;
  bit [45:0]     end_check_restart;
  bit            end_check_room;
  int            end_check_issued;
  int            end_checks_allocated;
  int            end_checks_dropped;

  // figures
  longint        lost_predict_cycles;
  longint        measure_from;
  longint        measure_to;
  longint        blocks_written;
  longint        bubbles_taken;
  longint        overrides;
  longint        redirects_accepted;
  longint        redirects_with_commit;
  longint        redirects_back_to_back;
  longint        redirects_queue_full;
  longint        redirects_pipeline_empty;
  longint        commits_accepted;

  // cycles of the measured window by what stopped issue, each cycle in one class
  longint        measured_issued;
  longint        measured_room;
  longint        measured_stopped;
  longint        measured_full;
  longint        measured_flush;
  longint        measured_redirect_edge;
  longint        measured_restore;
  longint        measured_write_bubble;
  longint        measured_debug_bubble;
  longint        measured_lost;
  longint        measured_overrides;
  longint        measured_squashed;

  // refill history
  bit            rf_valid_history [4];
  bit [287:0]    rf_data_history [4];

  // AHB side
  bit            ahb_busy;
  bit [4:0]      ctrl_fabric;
  bit            fabric_in_reset;
  bit            ahb_judged;
  bit            ahb_data_phase;
  int            ahb_accesses;
  int            ahb_waits;
  int            ahb_error_from;
  int            writes_read_back;
  int            indirect_writes_read_back;

  // endings of debug reads that a core reset may meet, indexed by the ERROR bit where there are two
  int            races_okay;
  int            races_error;
  int            races_decided [2];
  int            races_window [2];
  int            races_split [2];
  int            races_refused;
  int            races_carried_out;

  // provider of each watched indirect prediction
  bit            watch_confident [$];
  bit [45:0]     watch_provider_target [$];

  function automatic void fail(string message);
    $display("BENCH FAIL cycle %0d: %s", cycle, message);
    $fatal(1);
  endfunction

  // whether every model predicted the fetched block from an indirect provider of one target at confidence 1 or more
  function automatic bit confident_provider(bit [91:0] fetched, bit [4:0] index, output bit [45:0] target);
    entry_t e;
    bit [63:0] word;
    bit confident;
    confident = 1;
    target = 0;
    foreach (candidates[i]) begin
      e = candidates[i].queue[index];
      if (e.index[4:0] != index || {e.start, e.prediction.next} != fetched)
        fail($sformatf("no model holds the block fetched from entry %0d", index));
      if (!e.prediction.taken || !is_indirect(e.prediction.kind) || e.provider < 0) begin
        confident = 0;
      end else begin
        word = e.indirect_read[e.provider];
        if (word[48:47] == 0 || (i > 0 && word[45:0] != target))
          confident = 0;
        target = word[45:0];
      end
    end
    return confident;
  endfunction

  // zero-wait OKAY outside this subordinate's transfers
  // The bus is sampled half a nanosecond after the falling edge, once every driver in the bench has moved.
  initial begin
    forever begin
      @(negedge fabric_clk);
      #0.5;
      if (ahb_judged && !ahb_data_phase && (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0))
        fail($sformatf("hreadyout %b hresp %b with no transfer in its data phase", ahb_hreadyout, ahb_hresp));
      if (!fabric_rst_n)
        ahb_data_phase = 0;
      else if (ahb_hready)
        ahb_data_phase = ahb_hsel && ahb_htrans[1];
    end
  end

  // the same in the power-up reset from its first fabric_clk edge, whatever the flops held at power-up
  initial begin
    @(posedge fabric_clk);
    if (fabric_rst_n)
      fail("fabric_rst_n high at the first fabric_clk edge");
    while (!fabric_rst_n) begin
      @(negedge fabric_clk);
      #0.5;
      if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)
        fail($sformatf("hreadyout %b hresp %b in the power-up reset", ahb_hreadyout, ahb_hresp));
    end
  end

  always @(posedge core_clk) begin
    cycle = cycle + 1;
    edge_time[cycle % 1024] = $realtime;
  end

  always @(posedge fabric_clk) begin
    fabric_cycle = fabric_cycle + 1;
    fabric_edge_time[fabric_cycle % 1024] = $realtime;
  end

  // the first fabric edge after time t
  function automatic longint fabric_edge_after(realtime t);
    longint e;
    e = fabric_cycle + 1;
    while (e - 1 >= 1 && fabric_edge_time[(e - 1) % 1024] > t)
      e--;
    return e;
  endfunction

  // the first core edge after time t
  function automatic longint edge_after(realtime t);
    longint e;
    e = cycle + 1;
    while (e - 1 >= 1 && edge_time[(e - 1) % 1024] > t)
      e--;
    return e;
  endfunction

  function automatic realtime time_of(longint c);
    if (c > cycle)
      return $realtime + 1000.0;
    return edge_time[c % 1024];
  endfunction

  function automatic outputs_t sample();
    outputs_t o;
    o.fq_valid = fq_valid;
    o.fq_entry = fq_entry;
    o.fq_end_slot = fq_end_slot;
    o.fq_index = fq_index;
    o.fq_flush = fq_flush;
    o.dp_req_valid = dp_req_valid;
    o.dp_req_addr = dp_req_addr;
    o.dp_req_index = dp_req_index;
    o.dp_out_valid = dp_out_valid;
    o.dp_out_index = dp_out_index;
    o.dp_out_end_slot = dp_out_end_slot;
    o.dp_out_taken = dp_out_taken;
    o.dp_out_squash = dp_out_squash;
    o.dp_hint_ready = dp_hint_ready;
    o.ex_redirect_ready = ex_redirect_ready;
    o.ex_commit_ready = ex_commit_ready;
    return o;
  endfunction

  function automatic string difference(outputs_t dut_value, outputs_t model_value);
    string s;
    s = "";
    if (dut_value.fq_valid != model_value.fq_valid)
      s = {s, $sformatf(" fq_valid %0d/%0d", dut_value.fq_valid, model_value.fq_valid)};
    if (dut_value.fq_entry != model_value.fq_entry)
      s = {s, $sformatf(" fq_entry %h/%h", dut_value.fq_entry, model_value.fq_entry)};
    if (dut_value.fq_end_slot != model_value.fq_end_slot)
      s = {s, $sformatf(" fq_end_slot %0d/%0d", dut_value.fq_end_slot, model_value.fq_end_slot)};
    if (dut_value.fq_index != model_value.fq_index)
      s = {s, $sformatf(" fq_index %0d/%0d", dut_value.fq_index, model_value.fq_index)};
    if (dut_value.fq_flush != model_value.fq_flush)
      s = {s, $sformatf(" fq_flush %0d/%0d", dut_value.fq_flush, model_value.fq_flush)};
    if (dut_value.dp_req_valid != model_value.dp_req_valid)
      s = {s, $sformatf(" dp_req_valid %0d/%0d", dut_value.dp_req_valid, model_value.dp_req_valid)};
    if (dut_value.dp_req_addr != model_value.dp_req_addr)
      s = {s, $sformatf(" dp_req_addr %h/%h", dut_value.dp_req_addr, model_value.dp_req_addr)};
    if (dut_value.dp_req_index != model_value.dp_req_index)
      s = {s, $sformatf(" dp_req_index %0d/%0d", dut_value.dp_req_index, model_value.dp_req_index)};
    if (dut_value.dp_out_valid != model_value.dp_out_valid)
      s = {s, $sformatf(" dp_out_valid %0d/%0d", dut_value.dp_out_valid, model_value.dp_out_valid)};
    if (dut_value.dp_out_index != model_value.dp_out_index)
      s = {s, $sformatf(" dp_out_index %0d/%0d", dut_value.dp_out_index, model_value.dp_out_index)};
    if (dut_value.dp_out_end_slot != model_value.dp_out_end_slot)
      s = {s, $sformatf(" dp_out_end_slot %0d/%0d", dut_value.dp_out_end_slot, model_value.dp_out_end_slot)};
    if (dut_value.dp_out_taken != model_value.dp_out_taken)
      s = {s, $sformatf(" dp_out_taken %0d/%0d", dut_value.dp_out_taken, model_value.dp_out_taken)};
    if (dut_value.dp_out_squash != model_value.dp_out_squash)
      s = {s, $sformatf(" dp_out_squash %0d/%0d", dut_value.dp_out_squash, model_value.dp_out_squash)};
    if (dut_value.dp_hint_ready != model_value.dp_hint_ready)
      s = {s, $sformatf(" dp_hint_ready %0d/%0d", dut_value.dp_hint_ready, model_value.dp_hint_ready)};
    if (dut_value.ex_redirect_ready != model_value.ex_redirect_ready)
      s = {s, $sformatf(" ex_redirect_ready %0d/%0d", dut_value.ex_redirect_ready, model_value.ex_redirect_ready)};
    if (dut_value.ex_commit_ready != model_value.ex_commit_ready)
      s = {s, $sformatf(" ex_commit_ready %0d/%0d", dut_value.ex_commit_ready, model_value.ex_commit_ready)};
    return s;
  endfunction

  // windows

  function automatic int post_op(op_kind_e kind, bit [31:0] arg, realtime at, int from, int to);
    notice_t n;
    n.slot = next_slot;
    n.kind = kind;
    n.arg = arg;
    n.at = at;
    n.from = from;
    n.to = to;
    slot_kind[next_slot] = kind;
    next_slot = (next_slot + 1) % MAX_OPS;
    notices.push_back(n);
    return n.slot;
  endfunction

  function automatic void open_windows();
    notice_t n;
    longint first_edge;
    while (notices.size() > 0) begin
      n = notices.pop_front();
      first_edge = edge_after(n.at);
      if (first_edge + n.from < cycle)
        fail($sformatf("window of operation %s opened late", n.kind.name()));
      windows[n.slot].active = 1;
      windows[n.slot].kind = n.kind;
      windows[n.slot].arg = n.arg;
      windows[n.slot].first = first_edge + n.from;
      windows[n.slot].last = first_edge + n.to;
      foreach (candidates[i])
        candidates[i].op_started[n.slot] = 0;
      if (n.kind == OP_DEBUG_READ) begin
        port_debug_exempt++;
        port_debug_until = windows[n.slot].last + 2;
      end
      if (trace_on)
        $display("%0d window %s slot %0d cycles %0d to %0d", cycle, n.kind.name(), n.slot, windows[n.slot].first,
                 windows[n.slot].last);
    end
  endfunction

  // each candidate either starts an open operation in this cycle or later
  function automatic void fork_windows();
    bpu_model next [$];
    bpu_model copy;
    for (int s = 0; s < MAX_OPS; s++) begin
      if (!windows[s].active)
        continue;
      if (cycle > windows[s].last) begin
        windows[s].active = 0;
        continue;
      end
      if (cycle < windows[s].first)
        continue;
      next.delete();
      foreach (candidates[i]) begin
        if (candidates[i].op_started[s]) begin
          next.push_back(candidates[i]);
        end else if (cycle == windows[s].last) begin
          candidates[i].start_op(s, windows[s].kind, windows[s].arg);
          next.push_back(candidates[i]);
        end else begin
          copy = candidates[i].clone();
          copy.start_op(s, windows[s].kind, windows[s].arg);
          next.push_back(candidates[i]);
          next.push_back(copy);
        end
      end
      candidates = next;
      if (trace_on)
        $display("%0d fork slot %0d: %0d candidates%s", cycle, s, candidates.size(),
                 candidates.size() > 1 ? candidates[0].difference(candidates[candidates.size() - 1]) : "");
    end
    if (candidates.size() > 400)
      fail($sformatf("%0d candidate models: overlapping windows", candidates.size()));
  endfunction

  function automatic void merge_candidates();
    bpu_model next [$];
    bit seen;
    if (candidates.size() < 2)
      return;
    foreach (candidates[i]) begin
      seen = 0;
      foreach (next[j]) begin
        if (!seen && next[j].same_state(candidates[i])) begin
          next[j].absorb(candidates[i]);
          seen = 1;
        end
      end
      if (!seen)
        next.push_back(candidates[i]);
    end
    candidates = next;
  endfunction

  // debug read racing a core reset

  // The core domain answers at the end of the third cycle after the bubble, the bubble being the cycle before the
  // row is read. The answer is not sent once core_rst_n has fallen.
  function automatic longint answer_edge(longint read_cycle, realtime fall);
    if (read_cycle + 3 > cycle || time_of(read_cycle + 3) > fall)
      return NO_EDGE;
    return fabric_edge_after(time_of(read_cycle + 3));
  endfunction

  function automatic bit row_read(bpu_model m, int slot);
    return m.op_started[slot] && m.debug_done >= m.op_cycle[slot];
  endfunction

  // The answer crosses on a two-flop synchronizer, and the data phase ends at the fourth or fifth fabric edge after
  // it, so the subordinate sees it from the second or third edge. When it sees the answer and the reset in the same
  // cycle, either ending is accepted.
  function automatic bit okay_allowed(bpu_model m, check_t c);
    longint first;
    if (!row_read(m, c.slot))
      return 0;
    first = answer_edge(m.debug_done, c.at);
    return first != NO_EDGE && first + 1 <= c.reset_edge;
  endfunction

  function automatic bit error_allowed(bpu_model m, check_t c);
    longint last;
    if (!row_read(m, c.slot))
      return 1;
    last = answer_edge(m.debug_done_latest, c.at);
    return last == NO_EDGE || last + 2 >= c.reset_edge;
  endfunction

  function automatic void count_race(check_t c);
    int either;
    int okay_only;
    int error_only;
    bit okay;
    bit error;
    either = 0;
    okay_only = 0;
    error_only = 0;
    foreach (candidates[i]) begin
      okay = okay_allowed(candidates[i], c);
      error = error_allowed(candidates[i], c);
      if (okay && error)
        either++;
      else if (okay)
        okay_only++;
      else if (error)
        error_only++;
    end
    if (either > 0)
      races_window[c.kind == CHECK_LOST]++;
    else if (okay_only > 0 && error_only > 0)
      races_split[c.kind == CHECK_LOST]++;
    else
      races_decided[c.kind == CHECK_LOST]++;
  endfunction

  function automatic bit check_holds(bpu_model m, check_t c);
    longint end_edge;
    longint first_edge;
    longint lo;
    longint hi;
    case (c.kind)
      CHECK_EVENT: begin
        first_edge = edge_after(c.at);
        lo = first_edge;
        hi = first_edge + CORE_WINDOW;
        if (hi > cycle - 1)
          hi = cycle - 1;
        for (longint x = lo; x <= hi; x++)
          if (cycle - x < EVENT_HISTORY && m.event_fits(x, c.number, c.value))
            return 1;
        return 0;
      end
      CHECK_DEBUG_LOW: return m.debug_data[31:0] == c.value;
      CHECK_DEBUG_HIGH: return m.debug_data[63:32] == c.value;
      CHECK_DONE: begin
        if (!m.op_started[c.slot])
          return 0;
        case (slot_kind[c.slot])
          OP_FLUSH: return time_of(m.op_cycle[c.slot] + FLUSH_CYCLES + 1) < c.done;
          OP_DEBUG_READ: return m.debug_done >= m.op_cycle[c.slot] && time_of(m.debug_done) < c.done;
          default: return time_of(m.op_cycle[c.slot]) < c.done;
        endcase
      end
      CHECK_ANSWERED: begin
        end_edge = fabric_edge_after(c.done) - 1;
        return okay_allowed(m, c) && end_edge >= answer_edge(m.debug_done, c.at) + 3
               && end_edge <= answer_edge(m.debug_done_latest, c.at) + 4;
      end
      CHECK_LOST: return error_allowed(m, c);
      default: return 0;
    endcase
  endfunction

  function automatic string check_context(bpu_model m, check_t c);
    string s;
    longint first_edge;
    case (c.kind)
      CHECK_EVENT: begin
        first_edge = edge_after(c.at);
        s = $sformatf("spread %0d, counts", m.event_spread[c.number]);
        for (longint x = first_edge; x <= first_edge + CORE_WINDOW && x < cycle; x++)
          s = {s, $sformatf(" %0d:%h", x, m.event_history[x % EVENT_HISTORY][c.number])};
      end
      CHECK_DONE: s = $sformatf("operation cycle %0d, debug read in %0d", m.op_cycle[c.slot], m.debug_done);
      CHECK_ANSWERED, CHECK_LOST: begin
        s = $sformatf("operation cycle %0d, row read in cycle %0d; fabric edges from the address edge:",
                      m.op_cycle[c.slot], m.debug_done);
        if (row_read(m, c.slot) && answer_edge(m.debug_done, c.at) != NO_EDGE)
          s = {s, $sformatf(" first after the answer %0d,", answer_edge(m.debug_done, c.at) - c.address_edge)};
        else
          s = {s, " no answer before the reset,"};
        if (c.reset_edge != NO_EDGE)
          s = {s, $sformatf(" core reset seen from %0d,", c.reset_edge - c.address_edge)};
        s = {s, $sformatf(" end of the data phase %0d", fabric_edge_after(c.done) - 1 - c.address_edge)};
      end
      default: s = $sformatf("debug data %h", m.debug_data);
    endcase
    return s;
  endfunction

  function automatic void apply_checks();
    check_t c;
    bpu_model next [$];
    while (checks.size() > 0) begin
      c = checks.pop_front();

      // a debug read that ended with ERROR was abandoned by the core domain, if it ever got there
      if (c.kind == CHECK_ABANDON) begin
        windows[c.slot].active = 0;
        foreach (candidates[i]) begin
          if (!candidates[i].op_started[c.slot] || candidates[i].debug_pending)
            candidates[i].debug_pending = 0;
          candidates[i].debug_outstanding = 0;
          candidates[i].op_started[c.slot] = 1;
        end
        continue;
      end
      if (trace_on)
        $display("%0d check %s number %0d value %h on %0d candidates", cycle, c.kind.name(), c.number, c.value,
                 candidates.size());
      if ((c.kind == CHECK_ANSWERED || c.kind == CHECK_LOST) && c.racing)
        count_race(c);
      next.delete();
      foreach (candidates[i])
        if (check_holds(candidates[i], c))
          next.push_back(candidates[i]);
      if (next.size() == 0)
        fail($sformatf("AHB %s check (number %0d, value %h) fits no model; the first model has %s", c.kind.name(),
                       c.number, c.value, check_context(candidates[0], c)));
      candidates = next;
    end
  endfunction

  // port-level bookkeeping, independent of the model

  function automatic void tracker_reset();
    port_running = 0;
    port_issue_index = 0;
    port_retire = 0;
    port_end_accepted = 0;
    port_issued.delete();
    port_issue_at.delete();
    port_killed.delete();
    foreach (port_state[i])
      port_state[i] = 0;
    port_fetch_next = 0;
    port_chain_known = 0;
    port_retire_at.delete();
    port_bubble_at.delete();
    port_redirect_pending = 0;
    port_redirect_edge = -10;
    port_restore_address.delete();
    port_restore_held.delete();
    port_drop_edge = -10;
    port_prev_issue = 0;
    port_first_outcome = 1;
    port_first_issue = 0;
    port_offer_held = 0;
  endfunction

  function automatic int tracker_count(int state);
    int n;
    n = 0;
    foreach (port_state[i])
      if (port_state[i] == state)
        n++;
    return n;
  endfunction

  function automatic void tracker_cycle(outputs_t o);
    longint m;
    bit [5:0] named;
    bit [5:0] expected_index;
    bit readies;
    bit exempt;
    bit [5:0] used;
    bit flush_due;
    bit measured;
    bit stopped;
    bit flushing;
    bit restoring;
    bit bubble;
    bit full;
    bit debug_bubble;

    measured = cycle >= measure_from && cycle < measure_to;

    // fq_flush in the cycle after each redirect that is not dropped, and a withdrawal only with it
    flush_due = port_redirect_pending && port_redirect_edge == cycle - 1 && (port_redirect_first || port_redirect_real);
    if (o.fq_flush != flush_due)
      fail($sformatf("fq_flush %0d, expected %0d", o.fq_flush, flush_due));
    if (o.fq_flush && o.fq_valid)
      fail("fq_valid high with fq_flush");
    if (port_offer_held && !o.fq_valid) begin
      if (!o.fq_flush)
        fail($sformatf("entry %0d withdrawn without fq_flush", port_offer_index));
      port_withdrawals++;
    end
    if (port_offer_held && o.fq_valid
        && (o.fq_entry != port_offer_entry || o.fq_end_slot != port_offer_slot || o.fq_index != port_offer_index))
      fail($sformatf("entry %0d changed to entry %0d while offered", port_offer_index, o.fq_index));

    // retire pointer at this edge
    if (port_retire_at.exists(cycle)) begin
      for (int i = 0; i < port_retire_at[cycle]; i++) begin
        if (port_state[port_retire[4:0]] != 2)
          fail($sformatf("entry %0d retired before the fetch unit read it", port_retire[4:0]));
        port_state[port_retire[4:0]] = 0;
        port_retire++;
      end
      port_retire_at.delete(cycle);
    end

    // index register, judged from the last cycle
    expected_index = port_issue_index;
    if (port_redirect_pending && port_redirect_edge == cycle - 1 && (port_redirect_first || port_redirect_real)) begin
      expected_index = port_redirect_first ? 6'd0 : port_redirect_named + 6'd1;
    end else if (o.dp_out_valid && o.dp_out_squash) begin
      expected_index = port_issue_at[cycle - 4] + 6'd1;
    end else if (port_prev_issue) begin
      expected_index = port_issue_index + 6'd1;
    end
    port_issue_index = expected_index;
    if (port_running && o.dp_req_index != port_issue_index[4:0])
      fail($sformatf("dp_req_index %0d, expected %0d", o.dp_req_index, port_issue_index[4:0]));

    // outcome four cycles after issue
    m = cycle - 4;
    if (o.dp_out_valid != (port_issued.exists(m) && !port_killed.exists(m)))
      fail($sformatf("dp_out_valid %0d for the block issued in cycle %0d", o.dp_out_valid, m));
    if (o.dp_out_valid && port_first_outcome) begin
      port_first_outcome = 0;
      if (o.dp_out_index != 0 || o.dp_out_taken || o.dp_out_end_slot != 7 || o.dp_out_squash)
        fail($sformatf("first outcome after a core reset: index %0d taken %0d slot %0d squash %0d", o.dp_out_index,
                       o.dp_out_taken, o.dp_out_end_slot, o.dp_out_squash));
    end
    if (o.dp_out_valid) begin
      if (o.dp_out_index != port_issue_at[m][4:0])
        fail($sformatf("dp_out_index %0d for block %0d", o.dp_out_index, port_issue_at[m][4:0]));
      if (port_state[o.dp_out_index] != 0)
        fail($sformatf("entry %0d written while still allocated", o.dp_out_index));
      if (!o.dp_out_taken && o.dp_out_end_slot != 7)
        fail("a block not taken ends before slot 7");
      port_state[o.dp_out_index] = 1;
      port_slot[o.dp_out_index] = o.dp_out_end_slot;
      port_taken[o.dp_out_index] = o.dp_out_taken;
      if (cycle >= measure_from && cycle < measure_to)
        blocks_written++;
      if (o.dp_out_squash) begin
        overrides++;
        if (measured)
          measured_overrides++;
        for (longint x = cycle - 3; x < cycle; x++)
          if (port_issued.exists(x)) begin
            if (measured && !port_killed.exists(x))
              measured_squashed++;
            port_killed[x] = 1;
          end
      end
    end
    if (port_issued.exists(cycle - 8)) begin
      port_issued.delete(cycle - 8);
      port_issue_at.delete(cycle - 8);
      if (port_killed.exists(cycle - 8))
        port_killed.delete(cycle - 8);
    end

    // issue
    if (o.dp_req_valid) begin
      if (!port_running)
        fail("dp_req_valid before the first redirect");
      if (port_first_issue && (o.dp_req_addr != port_start || o.dp_req_index != 0))
        fail($sformatf("first block after a core reset at %h index %0d, the start is %h", o.dp_req_addr,
                       o.dp_req_index, port_start));
      port_first_issue = 0;
      port_issued[cycle] = 1;
      port_issue_at[cycle] = port_issue_index;
    end

    // redirect accepted at this edge
    // A restore still in flight from edge k - 2 loads the block address register at edge k + 1, and that
    // value is then held until the newer redirect restarts.
    if (port_redirect_pending && port_redirect_edge == cycle) begin
      if (port_redirect_first || port_redirect_real) begin
        if (port_restore_address.exists(cycle - 2)) begin
          port_restore_held[cycle] = port_restore_address[cycle - 2];
          port_overlaps_checked++;
        end else begin
          port_restore_held[cycle] = o.dp_req_addr;
        end
        port_restore_address[cycle] = port_redirect_restart;
      end else begin
        port_drop_edge = cycle;
      end
      if (port_redirect_first) begin
        port_start = port_redirect_restart;
        port_first_issue = 1;
        port_running = 1;
        port_running_from = cycle + 3;
        port_chain_known = 1;
        port_chain_next = port_redirect_restart;
        port_fetch_next = 0;
      end else if (port_redirect_real) begin
        named = port_redirect_restart_index() - 6'd1;
        port_redirect_named = named;
        for (longint x = cycle - 3; x <= cycle; x++)
          if (port_issued.exists(x))
            port_killed[x] = 1;
        for (bit [5:0] x = named + 6'd1; x != port_issue_index + 6'(o.dp_req_valid); x++)
          port_state[x[4:0]] = 0;
        port_fetch_next = named + 6'd1;
        port_chain_known = 1;
        port_chain_next = port_redirect_restart;
      end
    end
    if (port_redirect_pending && port_redirect_edge == cycle - 1) begin
      port_redirect_pending = 0;
      if (o.dp_req_valid)
        fail("a block issued in the cycle after a redirect was accepted");
    end

    // restore: no issue and the block address held in cycles k + 1 and k + 2, the restart address in k + 3
    for (longint x = cycle - 2; x < cycle; x++) begin
      if (!port_restore_address.exists(x))
        continue;
      if (o.dp_req_valid)
        fail($sformatf("a block issued in cycle %0d of the restore after the redirect accepted at edge %0d", cycle, x));
      if (o.dp_req_addr != port_restore_held[x])
        fail($sformatf("dp_req_addr %h before the restart of the redirect accepted at edge %0d, expected %h",
                       o.dp_req_addr, x, port_restore_held[x]));
    end
    if (port_restore_address.exists(cycle - 3) && o.dp_req_addr != port_restore_address[cycle - 3])
      fail($sformatf("dp_req_addr %h three cycles after the redirect accepted at edge %0d, the restart is %h",
                     o.dp_req_addr, cycle - 3, port_restore_address[cycle - 3]));

    // lost cycles
    readies = o.ex_commit_ready || o.ex_redirect_ready || o.dp_hint_ready;
    stopped = !port_running || cycle < port_running_from || core_in_reset || !core_up;
    flushing = !readies || !port_readies_prev;
    exempt = stopped || flushing;
    restoring = port_redirect_edge == cycle - 1 || port_restore_address.exists(cycle - 2);
    if (port_redirect_edge == cycle || restoring)
      exempt = 1;
    bubble = port_bubble_at.exists(cycle);
    if (bubble) begin
      exempt = 1;
      if (cycle >= measure_from && cycle < measure_to)
        bubbles_taken++;
      port_bubble_at.delete(cycle);
    end
    used = port_prev_index + 6'(port_prev_issue) - port_retire_before;
    full = port_prev_valid && used >= 6'd32;
    if (full)
      exempt = 1;
    if (cycle > port_debug_until)
      port_debug_exempt = 0;

    // first issue after a restart in cycle k + 3, and after a dropped redirect in cycle k + 2
    if (!exempt && port_debug_exempt == 0 && cycle > port_debug_until) begin
      if (port_restore_address.exists(cycle - 3)) begin
        if (!o.dp_req_valid)
          fail($sformatf("no block issued in cycle %0d, three cycles after the redirect accepted at edge %0d", cycle,
                         cycle - 3));
        port_restarts_checked++;
      end
      if (port_drop_edge == cycle - 2) begin
        if (!o.dp_req_valid)
          fail($sformatf("no block issued in cycle %0d, two cycles after the dropped redirect at edge %0d", cycle,
                         cycle - 2));
        port_drops_checked++;
      end
    end
    if (port_restore_address.exists(cycle - 3)) begin
      port_restore_address.delete(cycle - 3);
      port_restore_held.delete(cycle - 3);
    end

    debug_bubble = 0;
    if (!o.dp_req_valid && !exempt) begin
      if (port_debug_exempt > 0) begin
        port_debug_exempt--;
        debug_bubble = 1;
      end else if (cycle >= measure_from && cycle < measure_to)
        lost_predict_cycles++;
    end

    // Each measured cycle goes to the first class that applies. The cycle of a redirect's accepting edge is exempt
    // above but is not among the exemptions of the throughput rule, so its idle cycles are kept apart.
    if (measured) begin
      if (!stopped && !full)
        measured_room++;
      if (o.dp_req_valid)
        measured_issued++;
      else if (stopped)
        measured_stopped++;
      else if (full)
        measured_full++;
      else if (flushing)
        measured_flush++;
      else if (restoring)
        measured_restore++;
      else if (bubble)
        measured_write_bubble++;
      else if (port_redirect_edge == cycle)
        measured_redirect_edge++;
      else if (debug_bubble)
        measured_debug_bubble++;
      else
        measured_lost++;
    end
    if (port_running && 6'(port_issue_index - port_retire) > port_max_lag)
      port_max_lag = 6'(port_issue_index - port_retire);
    port_readies_prev = readies;
    port_prev_valid = port_running;
    port_prev_index = port_issue_index;
    port_prev_issue = o.dp_req_valid;
    port_retire_before = port_retire;
  endfunction

  // the redirect is judged against R as it was in the cycle in which it was presented
  function automatic bit [5:0] port_redirect_restart_index();
    bit [4:0] offset;
    offset = port_redirect_index - port_redirect_retire[4:0];
    return port_redirect_retire + 6'(offset) + 6'd1;
  endfunction

  // Cycle k is the one after the redirect's acceptance edge. A redirect that is carried out empties the queue, and
  // its first block issues in k + 3 and is presented in k + 8. A dropped one stops issue in k + 1 alone.
  function automatic void check_end_redirect(outputs_t o);
    longint k;
    string at;
    if (execution.end_redirect_edge > end_check_edge) begin
      end_check_edge = execution.end_redirect_edge;
      end_check_allocated = execution.end_redirect_allocated;
      end_check_index = execution.end_redirect_sent.index;
      end_check_restart = execution.end_redirect_sent.pc + 46'd1;
      end_check_issued = 0;
    end
    k = end_check_edge;
    if (k < 0 || cycle <= k || cycle > k + 40)
      return;
    at = $sformatf("after the redirect on entry %0d accepted at edge %0d", end_check_index, k);
    if (end_check_allocated) begin
      if (cycle == k + 1 && (!o.fq_flush || o.fq_valid))
        fail($sformatf("fq_flush %0d fq_valid %0d in cycle k + 1 %s", o.fq_flush, o.fq_valid, at));
      if (cycle <= k + 3 && o.dp_req_index != end_check_index + 5'd1)
        fail($sformatf("dp_req_index %0d in cycle k + %0d %s", o.dp_req_index, cycle - k, at));
      if (cycle <= k + 2 && o.dp_req_valid)
        fail($sformatf("a block issued in cycle k + %0d %s", cycle - k, at));
      if (cycle == k + 3 && (!o.dp_req_valid || o.dp_req_addr != end_check_restart))
        fail($sformatf("dp_req_valid %0d at %h in cycle k + 3 %s, the restart is %h", o.dp_req_valid, o.dp_req_addr,
                       at, end_check_restart));
      if (cycle >= k + 2 && cycle <= k + 7 && o.fq_valid)
        fail($sformatf("entry %0d presented in cycle k + %0d %s, the queue must be empty", o.fq_index, cycle - k, at));
      if (cycle == k + 8 && (!o.fq_valid || o.fq_index != end_check_index + 5'd1 || o.fq_entry[91:46] != end_check_restart))
        fail($sformatf("fq_valid %0d entry %0d at %h in cycle k + 8 %s", o.fq_valid, o.fq_index, o.fq_entry[91:46], at));
    end else begin
      if (cycle == k + 1 && (o.fq_flush || o.dp_req_valid))
        fail($sformatf("fq_flush %0d dp_req_valid %0d in cycle k + 1 %s, which is dropped", o.fq_flush, o.dp_req_valid,
                       at));

      // room for the block in k + 2, judged in k + 1
      if (cycle == k + 2) begin
        end_check_room = 6'(port_prev_index + 6'(port_prev_issue) - port_retire_before) < 6'd32;
        if (o.dp_req_valid != end_check_room)
          fail($sformatf("dp_req_valid %0d in cycle k + 2 %s, which is dropped, with room %0d", o.dp_req_valid, at,
                         end_check_room));
      end
    end
    if (cycle >= k + 3 && o.dp_req_valid)
      end_check_issued++;
    if (cycle == k + 40) begin
      if (end_check_issued < 16)
        fail($sformatf("%0d blocks issued in cycles k + 3 to k + 40 %s", end_check_issued, at));
      if (end_check_allocated)
        end_checks_allocated++;
      else
        end_checks_dropped++;
    end
  endfunction

  // a fetch unit transfer in this cycle
  function automatic void tracker_fetch(outputs_t o);
    bit [45:0] start;
    bit [45:0] next_pc;
    start = o.fq_entry[91:46];
    next_pc = o.fq_entry[45:0];
    if (o.fq_index != port_fetch_next[4:0])
      fail($sformatf("fetch read entry %0d, expected %0d", o.fq_index, port_fetch_next[4:0]));
    if (port_state[o.fq_index] != 1)
      fail($sformatf("fetch read entry %0d that is not in the queue", o.fq_index));
    if (port_slot[o.fq_index] != o.fq_end_slot)
      fail($sformatf("entry %0d end slot %0d, outcome said %0d", o.fq_index, o.fq_end_slot, port_slot[o.fq_index]));
    if (!port_taken[o.fq_index] && next_pc != {start[45:3] + 43'd1, 3'b000})
      fail($sformatf("entry %0d not taken with next %h", o.fq_index, next_pc));
    if (port_chain_known && start != port_chain_next)
      fail($sformatf("entry %0d starts at %h, the chain is at %h", o.fq_index, start, port_chain_next));
    port_chain_known = 1;
    port_chain_next = next_pc;
    port_state[o.fq_index] = 2;
    port_fetch_next++;
  endfunction

  // transfers presented in this cycle and accepted at the next edge
  function automatic void tracker_transfers(bit redirect_taken, bit commit_taken, send_e redirect_kind, send_e commit_kind,
                                  redirect_t r, record_t c);
    longint c1;
    if (redirect_taken) begin
      redirects_accepted++;
      if (commit_taken)
        redirects_with_commit++;
      if (port_redirect_edge == cycle - 1)
        redirects_back_to_back++;
      if (6'(port_issue_index - port_retire) == 6'd32)
        redirects_queue_full++;
      if (!port_issued.exists(cycle) && !port_issued.exists(cycle - 1) && !port_issued.exists(cycle - 2))
        redirects_pipeline_empty++;
      port_redirect_edge = cycle + 1;
      port_redirect_pending = 1;
      port_redirect_first = redirect_kind == SEND_START;
      port_redirect_real = redirect_kind == SEND_BLOCK;
      port_redirect_index = r.index;
      port_redirect_retire = port_retire;
      if (port_redirect_first)
        port_redirect_restart = r.target;
      else
        port_redirect_restart = r.taken ? r.target : r.pc + 46'd1;
    end
    if (commit_taken) begin
      commits_accepted++;
      c1 = cycle + 1 + (redirect_taken ? 1 : 0);
      if (is_indirect(c.kind) || (c.mispredict && c.taken))
        port_bubble_at[c1 + 1] = 1;
      if (commit_kind == SEND_RECORD && c.last) begin
        port_end_accepted++;
        if (port_retire_at.exists(c1 + 1))
          port_retire_at[c1 + 1]++;
        else
          port_retire_at[c1 + 1] = 1;
      end
    end
  endfunction

  // refill pass-through
  function automatic void refill_cycle();
    if (cycle >= 4) begin
      if (rf_out_valid !== rf_valid_history[(cycle - 2) % 4] || rf_out_data !== rf_data_history[(cycle - 2) % 4])
        fail($sformatf("rf_out %0d/%h, expected %0d/%h from two cycles before", rf_out_valid, rf_out_data[31:0],
                       rf_valid_history[(cycle - 2) % 4], rf_data_history[(cycle - 2) % 4][31:0]));
    end
    rf_in_valid = random_refill.chance(knobs.refill_percent);
    rf_in_data = {random_refill.next(), random_refill.next(), random_refill.next(), random_refill.next(),
                  random_refill.next()[31:0]};
    rf_valid_history[cycle % 4] = rf_in_valid;
    rf_data_history[cycle % 4] = rf_in_data;
  endfunction

  // one core cycle, at the falling edge
  task automatic core_step();
    outputs_t seen;
    outputs_t expected;
    inputs_t in;
    bpu_model next [$];
    bit fq_take;
    bit redirect_take;
    bit commit_take;
    bit hint_take;
    bit readies;
    int watched;
    bit [45:0] provider_target;
    string why;

    seen = sample();
    refill_cycle();
    if (compare_on && !core_in_reset && core_up)
      check_end_redirect(seen);

    // core reset requested by the test, asserted at this falling edge
    if (core_reset_request > 0 && !core_in_reset) begin
      core_rst_n = 0;
      core_in_reset = 1;
      core_reset_left = core_reset_request;
      core_reset_request = 0;
      core_up = 0;
      core_up_changed = $realtime;
      core_reset_time = $realtime;
      startup_pending = 1;
      execution.core_reset_seen();
      fetch.flushed();
      tracker_reset();
    end

    // the models count cycles as the bench does
    if (cycle_synced == 0) begin
      foreach (candidates[i])
        candidates[i].cycle = cycle;
      cycle_synced = 1;
    end
    if (candidates[0].cycle != cycle)
      fail($sformatf("model at cycle %0d", candidates[0].cycle));

    // windows and AHB answers, then the comparison
    open_windows();
    fork_windows();
    apply_checks();
    if (compare_on) begin
      next.delete();
      foreach (candidates[i]) begin
        expected = candidates[i].outputs();
        if (expected == seen)
          next.push_back(candidates[i]);
      end
      if (next.size() == 0) begin
        why = difference(seen, candidates[0].outputs());
        fail($sformatf("outputs differ from the model (dut/model):%s", why));
      end
      candidates = next;
      merge_candidates();
    end

    // the start-up flush ends when the readies rise
    readies = seen.ex_commit_ready || seen.ex_redirect_ready || seen.dp_hint_ready;
    if (!core_in_reset && startup_pending && readies && compare_on) begin
      core_up = 1;
      core_up_changed = $realtime;
      startup_pending = 0;
    end
    if (compare_on && !core_in_reset && core_up)
      tracker_cycle(seen);
    else if (cycle >= measure_from && cycle < measure_to)
      measured_stopped++;

    // fetch unit
    fetch.decide();
    if (seen.fq_flush && !core_in_reset)
      fetch.flushed();
    fq_take = seen.fq_valid && fetch.ready && !core_in_reset;
    if (fq_take && compare_on && fetch.take(seen.fq_entry, seen.fq_index)) begin
      tracker_fetch(seen);
      watched = execution.watch_true.size();
      execution.fetched(seen.fq_entry, seen.fq_end_slot, seen.fq_index, cycle);
      if (execution.watch_true.size() > watched) begin
        watch_confident.push_back(confident_provider(seen.fq_entry, seen.fq_index, provider_target));
        watch_provider_target.push_back(provider_target);
      end
    end
    port_offer_held = compare_on && !core_in_reset && core_up && seen.fq_valid && !fetch.ready;
    port_offer_entry = seen.fq_entry;
    port_offer_slot = seen.fq_end_slot;
    port_offer_index = seen.fq_index;

    // direction predictor
    if (!core_in_reset) begin
      if (seen.dp_out_valid && seen.dp_out_squash)
        direction.squash(cycle);
      if (seen.dp_req_valid)
        direction.request(cycle, seen.dp_req_addr, seen.dp_req_index);
      if (port_redirect_pending && port_redirect_edge == cycle && (port_redirect_real || port_redirect_first))
        direction.resync(execution.true_pc, execution.true_position);
    end
    direction.present(cycle);

    // execution unit
    execution.present(cycle, seen.ex_redirect_ready, seen.ex_commit_ready, port_issue_index, port_end_accepted,
                      port_running && !core_in_reset);
    // drive the inputs for this cycle
    fq_ready = fetch.ready;
    dp_hint_valid = direction.hint_valid;
    dp_hint_index = direction.hint_index;
    dp_hint_taken = direction.hint_taken;
    ex_redirect_valid = execution.redirect_present;
    ex_redirect_index = execution.redirect_out.index;
    ex_redirect_pc = execution.redirect_out.pc;
    ex_redirect_type = execution.redirect_out.kind;
    ex_redirect_taken = execution.redirect_out.taken;
    ex_redirect_target = execution.redirect_out.target;
    ex_commit_valid = execution.commit_present;
    ex_commit_index = execution.commit_out.index;
    ex_commit_pc = execution.commit_out.pc;
    ex_commit_type = execution.commit_out.kind;
    ex_commit_taken = execution.commit_out.taken;
    ex_commit_target = execution.commit_out.target;
    ex_commit_pred_target = execution.commit_out.pred_target;
    ex_commit_mispredict = execution.commit_out.mispredict;
    ex_commit_end = execution.commit_out.last;

    redirect_take = execution.redirect_present && seen.ex_redirect_ready && !core_in_reset;
    commit_take = execution.commit_present && seen.ex_commit_ready && !core_in_reset;
    hint_take = direction.hint_valid && seen.dp_hint_ready && !core_in_reset;
    if (!core_in_reset)
      tracker_transfers(redirect_take, commit_take, execution.redirect_kind, execution.commit_kind,
                        execution.redirect_out, execution.commit_out);
    if (redirect_take && (execution.redirect_kind == SEND_BLOCK || execution.redirect_kind == SEND_START))
      fetch.redirected();
    execution.accepted(cycle, redirect_take, commit_take);
    direction.accepted(hint_take);
    if (seen.dp_out_valid || commit_take || redirect_take || core_in_reset || !port_running)
      progress_cycle = cycle;

    if (trace_on)
      $display("%0d rst%0d req %0d %h %0d | out %0d %0d s%0d t%0d q%0d | fq %0d %0d %h s%0d r%0d | rd %0d c %0d h %0d | R %0d %h %0d k%0d t%0d | C %0d %0d %h k%0d t%0d m%0d e%0d | hint %0d %0d %b | n%0d",
               cycle, !core_rst_n, seen.dp_req_valid, seen.dp_req_addr, seen.dp_req_index, seen.dp_out_valid,
               seen.dp_out_index, seen.dp_out_end_slot, seen.dp_out_taken, seen.dp_out_squash, seen.fq_valid,
               seen.fq_index, seen.fq_entry, seen.fq_end_slot, fetch.ready, seen.ex_redirect_ready,
               seen.ex_commit_ready, seen.dp_hint_ready, execution.redirect_present, execution.redirect_out.pc,
               execution.redirect_out.index, execution.redirect_out.kind, execution.redirect_out.taken,
               execution.commit_present, execution.commit_out.index, execution.commit_out.pc,
               execution.commit_out.kind, execution.commit_out.taken, execution.commit_out.mispredict,
               execution.commit_out.last, dp_hint_valid, dp_hint_index, dp_hint_taken,
               candidates.size());

    // the models take the same inputs
    in.fq_ready = fq_ready;
    in.hint_valid = dp_hint_valid;
    in.hint_index = dp_hint_index;
    in.hint_taken = dp_hint_taken;
    in.redirect_valid = ex_redirect_valid;
    in.redirect.index = ex_redirect_index;
    in.redirect.pc = ex_redirect_pc;
    in.redirect.kind = ex_redirect_type;
    in.redirect.taken = ex_redirect_taken;
    in.redirect.target = ex_redirect_target;
    in.commit_valid = ex_commit_valid;
    in.commit.index = ex_commit_index;
    in.commit.pc = ex_commit_pc;
    in.commit.kind = ex_commit_type;
    in.commit.taken = ex_commit_taken;
    in.commit.target = ex_commit_target;
    in.commit.pred_target = ex_commit_pred_target;
    in.commit.mispredict = ex_commit_mispredict;
    in.commit.last = ex_commit_end;
    foreach (candidates[i]) begin
      if (core_in_reset && core_reset_left > 0 && candidates[i].in_reset == 0)
        candidates[i].core_reset();
      candidates[i].step(in);
    end

    // reset release at this falling edge
    if (core_in_reset) begin
      if (core_reset_left == 0) begin
        core_rst_n = 1;
        core_in_reset = 0;
        core_release_time = $realtime;
        startup_pending = 1;
        foreach (candidates[i])
          candidates[i].core_release();
        void'(post_op(OP_STARTUP_END, 0, time_of(cycle), 256, 261));
        tracker_reset();
      end else begin
        core_reset_left--;
      end
    end

    if (cycle - progress_cycle > 4000)
      fail("no progress for 4000 cycles");
    if (cycle > cycle_limit)
      fail("cycle limit reached");
    -> cycle_done;
  endtask

  initial begin
    forever begin
      @(negedge core_clk);
      core_step();
    end
  end

  task automatic wait_cycles(int n);
    repeat (n) @(cycle_done);
  endtask

  // AHB master

  task automatic ahb_drive_address(bit write, bit [11:0] address, bit [2:0] size);
    ahb_hsel = 1;
    ahb_htrans = 2'b10;
    ahb_haddr = address;
    ahb_hwrite = write;
    ahb_hsize = size;
  endtask

  task automatic ahb_idle();
    ahb_hsel = random_ahb.chance(20);
    ahb_htrans = 2'b00;
    ahb_haddr = 12'(random_ahb.next());
    ahb_hwrite = 1'(random_ahb.next());
    ahb_hsize = 3'(random_ahb.next());
  endtask

  // one transfer; the address phase is driven now if at_once, else at the next falling edge
  task automatic ahb_transfer(input bit write, input bit [11:0] address, input bit [2:0] size, input bit [31:0] wdata,
                              input bit at_once, input int max_waits, output bit [31:0] rdata, output bit error,
                              output realtime address_time, output realtime done_time);
    int waits;
    int error_from;
    bit last_resp;
    bit last_ready;
    while (ahb_busy)
      @(negedge fabric_clk);
    ahb_busy = 1;
    if (!at_once)
      @(negedge fabric_clk);
    if (!fabric_in_reset && ahb_hreadyout !== 1'b1)
      fail("hreadyout low with the bus idle");
    ahb_drive_address(write, address, size);
    @(posedge fabric_clk);
    address_time = $realtime;
    @(negedge fabric_clk);
    ahb_idle();
    ahb_hwdata = wdata;
    waits = 0;
    error_from = 0;
    last_resp = 0;
    last_ready = 1;
    while (ahb_hreadyout !== 1'b1) begin
      if (ahb_hresp !== 1'b0 && ahb_hresp !== 1'b1)
        fail("hresp unknown");
      last_resp = ahb_hresp;
      last_ready = 0;
      waits++;
      if (last_resp && error_from == 0)
        error_from = waits;
      if (waits > max_waits)
        fail($sformatf("AHB transfer at %h waits more than %0d cycles", address, max_waits));
      @(negedge fabric_clk);
    end
    rdata = ahb_hrdata;
    error = ahb_hresp;
    if (error && (last_ready || !last_resp))
      fail($sformatf("ERROR at %h without its first cycle", address));
    if (!error && last_resp)
      fail($sformatf("hresp high in a wait state of an OKAY transfer at %h", address));
    @(posedge fabric_clk);
    done_time = $realtime;
    ahb_accesses++;
    ahb_waits = waits;
    ahb_error_from = error_from;
    ahb_busy = 0;
  endtask

  task automatic ahb_expect(bit write, bit [11:0] address, bit [2:0] size, bit [31:0] wdata, bit expect_error,
                            int max_waits, output bit [31:0] rdata, output realtime address_time,
                            output realtime done_time);
    bit error;
    ahb_transfer(write, address, size, wdata, 0, max_waits, rdata, error, address_time, done_time);
    if (error != expect_error)
      fail($sformatf("AHB %s %h answered %s", write ? "write" : "read", address, error ? "ERROR" : "OKAY"));
  endtask

  task automatic ahb_read_ctrl();
    bit [31:0] data;
    realtime a;
    realtime d;
    ahb_expect(0, 12'h000, 3'd2, 0, 0, FABRIC_WAITS, data, a, d);
    if (data != 32'(ctrl_fabric))
      fail($sformatf("CTRL read %h, expected %h", data, ctrl_fabric));
  endtask

  task automatic ahb_write_ctrl(bit [4:0] value);
    bit [31:0] data;
    realtime a;
    realtime d;
    ahb_expect(1, 12'h000, 3'd2, 32'(value), 0, FABRIC_WAITS, data, a, d);
    ctrl_fabric = value;
    void'(post_op(OP_CTRL, 32'(value), d, 0, 4));
  endtask

  // a write whose address phase waits behind a stalled transfer to the other subordinate; the write data
  // of that transfer would start a flush or change CTRL if the address phase were taken early
  task automatic ahb_write_after_stall(bit [11:0] address, bit [31:0] value, int waits);
    bit [31:0] data;
    bit error;
    realtime a;
    realtime d;
    while (ahb_busy)
      @(negedge fabric_clk);
    ahb_busy = 1;
    @(negedge fabric_clk);
    ahb_hsel = 0;
    ahb_htrans = 2'b10;
    ahb_haddr = 12'(random_ahb.next());
    ahb_hwrite = 1;
    ahb_hsize = 3'd2;
    @(negedge fabric_clk);
    foreign_wait = 1;
    ahb_drive_address(1, address, 3'd2);
    for (int i = 0; i < waits; i++) begin
      ahb_hwdata = ~value | 32'h1;
      @(negedge fabric_clk);
      if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)
        fail("the AHB subordinate answers a transfer it has not taken");
    end
    foreign_wait = 0;
    ahb_busy = 0;
    ahb_transfer(1, address, 3'd2, value, 1, FABRIC_WAITS, data, error, a, d);
    if (error)
      fail($sformatf("write of %h after a stalled transfer answered ERROR", address));
    if (address == 12'h000) begin
      ctrl_fabric = value[4:0];
      void'(post_op(OP_CTRL, value, d, 0, 4));
    end
  endtask

  task automatic ahb_read_status();
    bit [31:0] data;
    realtime a;
    realtime d;
    ahb_expect(0, 12'h004, 3'd2, 0, 0, FABRIC_WAITS, data, a, d);
    if ($realtime - core_up_changed > 40.0 && a - core_up_changed > 30.0 && data != 32'(core_up))
      fail($sformatf("STATUS read %h with the core domain %s", data, core_up ? "up" : "down"));
  endtask

  // STATUS polled from the release of a core reset until the readies rise, which is after the start-up flush.
  // A read within 30 ns of the reset edge is not judged, since STATUS reaches the fabric clock through synchronizers.
  task automatic ahb_status_in_flush();
    bit [31:0] data;
    realtime a;
    realtime d;
    int judged;
    judged = 0;
    while (!core_up) begin
      ahb_expect(0, 12'h004, 3'd2, 0, 0, FABRIC_WAITS, data, a, d);
      if (!core_up && a - core_reset_time > 30.0) begin
        if (data != 0)
          fail($sformatf("STATUS read %h during the start-up flush", data));
        judged++;
      end
      repeat (2) @(negedge fabric_clk);
    end
    if (judged < 8)
      fail($sformatf("only %0d STATUS reads fell in the start-up flush", judged));
  endtask

  // an event read may meet a core reset that the test started meanwhile, and then ends with ERROR
  task automatic ahb_event_read(int number);
    bit [31:0] data;
    bit error;
    realtime start;
    realtime a;
    realtime d;
    check_t c;
    start = $realtime;
    ahb_transfer(0, 12'h020 + 12'(4 * number), 3'd2, 0, 0, 60, data, error, a, d);
    if (error) begin
      if (!(core_in_reset || startup_pending || core_reset_time > start - 30.0))
        fail($sformatf("EVENT %0d read answered ERROR", number));
      return;
    end
    c.kind = CHECK_EVENT;
    c.number = number;
    c.value = data;
    c.at = a;
    checks.push_back(c);
  endtask

  task automatic ahb_event_clear(int number);
    ahb_core_write(12'h020 + 12'(4 * number), 32'(random_ahb.next()), OP_EVENT_CLEAR, 32'(number), 0, 60, 0, 1);
  endtask

  // the notice goes out at the edge that registers the write data
  task automatic ahb_transfer_with_notice(bit write, bit [11:0] address, bit [31:0] wdata, op_kind_e kind,
                                          bit [31:0] arg, bit at_once, bit post, int max_waits, output int slot,
                                          output bit [31:0] rdata, output bit error, output realtime address_time,
                                          output realtime done_time);
    int waits;
    int error_from;
    bit last_resp;
    bit last_ready;
    while (ahb_busy)
      @(negedge fabric_clk);
    ahb_busy = 1;
    if (!at_once)
      @(negedge fabric_clk);
    if (!fabric_in_reset && ahb_hreadyout !== 1'b1)
      fail("hreadyout low with the bus idle");
    ahb_drive_address(write, address, 3'd2);
    @(posedge fabric_clk);
    address_time = $realtime;
    slot = post ? post_op(kind, arg, address_time + 2.5, 0, CORE_WINDOW) : -1;
    @(negedge fabric_clk);
    ahb_idle();
    ahb_hwdata = wdata;
    waits = 0;
    error_from = 0;
    last_resp = 0;
    last_ready = 1;
    while (ahb_hreadyout !== 1'b1) begin
      last_resp = ahb_hresp;
      last_ready = 0;
      waits++;
      if (last_resp && error_from == 0)
        error_from = waits;
      if (waits > max_waits)
        fail($sformatf("AHB transfer at %h waits more than %0d cycles", address, max_waits));
      @(negedge fabric_clk);
    end
    rdata = ahb_hrdata;
    error = ahb_hresp;
    if (error && (last_ready || !last_resp))
      fail($sformatf("ERROR at %h without its first cycle", address));
    if (!error && last_resp)
      fail($sformatf("hresp high in a wait state of an OKAY transfer at %h", address));
    @(posedge fabric_clk);
    done_time = $realtime;
    ahb_accesses++;
    ahb_waits = waits;
    ahb_error_from = error_from;
    ahb_busy = 0;
  endtask

  task automatic ahb_flush(bit expect_error);
    ahb_core_write(12'h008, 32'h1 | (32'(random_ahb.next()) & 32'hFFFF_FFF0), OP_FLUSH, 0, 0, 400, expect_error, 1);
  endtask

  task automatic ahb_debug_read(int macro, int row, bit at_once, output bit [63:0] value);
    bit [31:0] data;
    realtime a;
    realtime d;
    check_t c;
    ahb_core_write(12'h00C, {20'(random_ahb.next()), 8'(row), 4'(macro)}, OP_DEBUG_READ, 32'({8'(row), 4'(macro)}),
                   at_once, 60, 0, 1);
    ahb_expect(0, 12'h010, 3'd2, 0, 0, FABRIC_WAITS, data, a, d);
    value[31:0] = data;
    c.kind = CHECK_DEBUG_LOW;
    c.value = data;
    checks.push_back(c);
    ahb_expect(0, 12'h014, 3'd2, 0, 0, FABRIC_WAITS, data, a, d);
    value[63:32] = data;
    c.kind = CHECK_DEBUG_HIGH;
    c.value = data;
    checks.push_back(c);

    // with no block to issue the bubble leaves no trace but in the full-queue count
    @(cycle_done);
    if (candidates.size() > 1)
      ahb_event_read(EVENT_FULL);
  endtask

  // a write that the core domain carries out, or that ends with ERROR because the core domain is in reset
  task automatic ahb_core_write(bit [11:0] address, bit [31:0] wdata, op_kind_e kind, bit [31:0] arg, bit at_once,
                                int max_waits, bit expect_error, bit post);
    bit [31:0] data;
    bit error;
    realtime a;
    realtime d;
    int slot;
    check_t c;
    ahb_transfer_with_notice(1, address, wdata, kind, arg, at_once, post, max_waits, slot, data, error, a, d);
    if (error != expect_error)
      fail($sformatf("AHB write %h answered %s", address, error ? "ERROR" : "OKAY"));
    if (!expect_error) begin
      c.kind = CHECK_DONE;
      c.slot = slot;
      c.done = d;
      checks.push_back(c);
    end
  endtask

  // A debug read that a core reset may meet, judged at the fabric edges from which the subordinate sees the reset
  // (second after the fall) and its release (fourth after the rise), the first of each count since the bench has
  // no wire delay.
  task automatic ahb_debug_read_racing_reset(int macro, int row);
    bit [31:0] data;
    bit error;
    realtime start;
    realtime a;
    realtime d;
    int slot;
    longint address_edge;
    longint reset_edge;
    longint release_edge;
    check_t c;
    start = $realtime;
    ahb_transfer_with_notice(1, 12'h00C, {20'(random_ahb.next()), 8'(row), 4'(macro)}, OP_DEBUG_READ,
                             32'({8'(row), 4'(macro)}), 0, 1, 400, slot, data, error, a, d);
    if (error)
      races_error++;
    else
      races_okay++;

    // edges of the data phase
    address_edge = fabric_edge_after(a) - 1;
    reset_edge = NO_EDGE;
    release_edge = NO_EDGE;
    c.at = d + 1000.0;
    if (core_reset_time > start) begin
      c.at = core_reset_time;
      reset_edge = fabric_edge_after(core_reset_time) + 1;
      if (core_release_time > core_reset_time)
        release_edge = fabric_edge_after(core_release_time) + 3;
    end
    c.slot = slot;
    c.done = d;
    c.address_edge = address_edge;
    c.reset_edge = reset_edge;
    c.racing = address_edge < reset_edge;

    // sampled while the subordinate sees the reset: refused in the fifth cycle unless it sees the release by the fourth
    if (address_edge >= reset_edge) begin
      if (release_edge > address_edge + 3) begin
        check_refusal(12'h00C, error, 5);
        races_refused++;
        c.kind = CHECK_ABANDON;
        checks.push_back(c);
        return;
      end
      if (error)
        fail($sformatf("DEBUG_READ sampled at %0.3f ns answered ERROR, although the subordinate saw the release of the core reset of %0.3f ns by the fourth cycle",
                       a, core_reset_time));
      races_carried_out++;
      c.at = d + 1000.0;
      c.reset_edge = NO_EDGE;
      c.kind = CHECK_ANSWERED;
      checks.push_back(c);
    end else if (error) begin
      if (reset_edge == NO_EDGE)
        fail($sformatf("DEBUG_READ sampled at %0.3f ns answered ERROR with no core reset in its data phase", a));
      check_refusal(12'h00C, error, int'(reset_edge - address_edge) + 2);
      c.kind = CHECK_LOST;
      checks.push_back(c);
      c.kind = CHECK_ABANDON;
      checks.push_back(c);
      return;
    end else begin
      c.kind = CHECK_ANSWERED;
      checks.push_back(c);
    end

    ahb_expect(0, 12'h010, 3'd2, 0, 0, FABRIC_WAITS, data, a, d);
    c.kind = CHECK_DEBUG_LOW;
    c.value = data;
    checks.push_back(c);
  endtask

  // ERROR whose first cycle is the given cycle of the data phase
  function automatic void check_refusal(bit [11:0] address, bit error, int error_cycle);
    if (!error || ahb_waits != error_cycle || ahb_error_from != error_cycle)
      fail($sformatf("AHB access at %h answered %s with hreadyout low for %0d cycles and hresp high from cycle %0d, expected ERROR from cycle %0d",
                     address, error ? "ERROR" : "OKAY", ahb_waits, ahb_error_from, error_cycle));
  endfunction

  // sampled while the subordinate sees the core reset, and answered before core_rst_n rises
  task automatic ahb_refused_in_core_reset(bit write, bit [11:0] address, bit [31:0] wdata);
    bit [31:0] data;
    bit error;
    realtime a;
    realtime d;
    ahb_transfer(write, address, 3'd2, wdata, 0, 60, data, error, a, d);
    if (!core_in_reset || a - core_reset_time < 5.0)
      fail($sformatf("AHB access at %h not sampled and answered while the subordinate saw the core reset", address));
    check_refusal(address, error, 5);
  endtask

  // sampled at the first fabric edge after core_rst_n falls
  task automatic ahb_event_read_meets_core_reset(int number, int cycles);
    bit [31:0] data;
    bit error;
    realtime a;
    realtime d;
    while (ahb_busy)
      @(negedge fabric_clk);
    ahb_busy = 1;
    @(negedge fabric_clk);
    core_reset_request = cycles;
    ahb_busy = 0;
    ahb_transfer(0, 12'h020 + 12'(4 * number), 3'd2, 0, 1, 60, data, error, a, d);
    if (core_reset_time <= a - 2.5 || core_reset_time >= a)
      fail($sformatf("core_rst_n fell at %0.3f ns, outside the address phase of the EVENT read sampled at %0.3f ns",
                     core_reset_time, a));

    // In RTL simulation the subordinate sees the reset from the second fabric edge after the fall, the address
    // edge being the first, so the read is refused from the third cycle of its data phase.
    check_refusal(12'h020 + 12'(4 * number), error, 3);
    while (core_in_reset)
      @(cycle_done);
  endtask

  // whether a core reset requested at this falling core_clk edge is released with fabric_clk high
  function automatic bit released_with_fabric_clk_high(int cycles);
    realtime period;
    realtime rise;
    realtime phase;
    period = edge_time[cycle % 1024] - edge_time[(cycle - 1) % 1024];
    rise = $realtime + (cycles + 1) * period;

    // fabric_clk is high from 1.25 ns to 2.5 ns of each period, and the margins keep the release clear of both edges
    phase = rise - 2.5 * $floor(rise / 2.5);
    return phase > 1.5 && phase < 2.25;
  endfunction

  // sampled at the first fabric edge after core_rst_n rises, and carried out
  task automatic ahb_event_read_at_core_release(int number, int cycles);
    bit [31:0] data;
    bit error;
    realtime rise;
    realtime a;
    realtime d;
    check_t c;
    int n;

    // The release is placed while fabric_clk is high, so that the address driven at the next falling edge is
    // sampled at the first rising edge after it.
    while (ahb_busy)
      @(negedge fabric_clk);
    ahb_busy = 1;
    n = 0;
    do begin
      wait_cycles(1);
      n++;
      if (n > 20)
        fail("no core_clk edge releases the core reset with fabric_clk high");
    end while (!released_with_fabric_clk_high(cycles));
    core_reset(cycles);
    rise = $realtime;
    ahb_busy = 0;
    ahb_transfer(0, 12'h020 + 12'(4 * number), 3'd2, 0, 0, 60, data, error, a, d);
    if (a - 1.25 <= rise || a - rise >= 2.5)
      fail($sformatf("EVENT read sampled at %0.3f ns, not at the first fabric edge after core_rst_n rose at %0.3f ns",
                     a, rise));
    if (error)
      fail($sformatf("EVENT %0d read sampled at the first fabric edge after a core reset answered ERROR", number));

    c.kind = CHECK_EVENT;
    c.number = number;
    c.value = data;
    c.at = a;
    checks.push_back(c);
  endtask

  // every register and a few refused accesses
  task automatic ahb_background_once();
    bit [31:0] data;
    realtime a;
    realtime d;
    int choice;
    choice = random_ahb.range(0, 9);
    case (choice)
      0: ahb_read_ctrl();
      1: ahb_read_status();
      2, 3, 4: ahb_event_read(random_ahb.range(0, 7));
      5: ahb_expect(random_ahb.chance(50), random_ahb.chance(30) ? 12'h018 + 12'(4 * random_ahb.range(0, 1))
                    : 12'h040 + 12'(4 * random_ahb.range(0, 900)), 3'd2, 0, 1, FABRIC_WAITS + 1, data, a, d);
      6: ahb_expect(random_ahb.chance(50), 12'h000 + 12'(4 * random_ahb.range(0, 5)), 3'(random_ahb.range(0, 1)),
                    32'h0, 1, FABRIC_WAITS + 1, data, a, d);
      7: ahb_expect(0, 12'h001 + 12'(random_ahb.range(0, 2)), 3'd2, 0, 1, FABRIC_WAITS + 1, data, a, d);
      8: ahb_expect(1, 12'h008, 3'd2, 32'(random_ahb.next()) & 32'hFFFF_FFFE, 0, FABRIC_WAITS, data, a, d);
      default: ahb_event_read(random_ahb.range(0, 7));
    endcase
  endtask

  bit background_on;

  task automatic ahb_background();
    while (1) begin
      if (background_on && !fabric_in_reset && !core_in_reset && core_up)
        ahb_background_once();
      repeat (random_ahb.range(2, 30)) @(negedge fabric_clk);
    end
  endtask

  // resets

  task automatic core_reset(int cycles);
    core_reset_request = cycles;
    @(cycle_done);
    while (core_in_reset)
      @(cycle_done);
  endtask

  task automatic wait_core_up(int limit);
    int n;
    n = 0;
    while (!core_up) begin
      @(cycle_done);
      n++;
      if (n > limit)
        fail("readies did not rise after the core reset");
    end
  endtask

  // a fabric reset with the bus idle, as a manager in reset drives it; the first transfer after it goes out at once,
  // or with follow 0 the subordinate gets IDLE transfers, which must each be a zero-wait OKAY
  task automatic fabric_reset(int fabric_cycles, int follow, int macro, int row);
    bit [63:0] value;
    bit [31:0] data;
    bit error;
    realtime a;
    realtime d;
    while (ahb_busy)
      @(negedge fabric_clk);
    ahb_busy = 1;
    @(negedge fabric_clk);
    fabric_rst_n = 0;
    fabric_in_reset = 1;
    ctrl_fabric = 5'h1F;
    void'(post_op(OP_CTRL, 32'h1F, $realtime, 0, 4));
    ahb_idle();
    for (int i = 0; i < fabric_cycles; i++) begin
      ahb_hwdata = 32'(random_ahb.next()) | 32'h1;
      @(negedge fabric_clk);
      if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)
        fail($sformatf("the AHB subordinate answers while in reset: hreadyout %b hresp %b, reset cycle %0d", ahb_hreadyout,
                       ahb_hresp, i));
    end
    ahb_idle();
    fabric_rst_n = 1;
    fabric_in_reset = 0;
    ahb_busy = 0;
    case (follow)
      0: begin
        ahb_busy = 1;
        ahb_hsel = 1;
        ahb_htrans = 2'b00;
        repeat (5) @(negedge fabric_clk);
        ahb_idle();
        ahb_busy = 0;
      end
      1: begin
        ahb_transfer(0, 12'h010, 3'd2, 0, 1, FABRIC_WAITS, data, error, a, d);
        if (error || data != 0)
          fail($sformatf("DEBUG_DATA_LO after a fabric reset reads %h", data));
      end
      2: ahb_debug_read(macro, row, 1, value);
      3: begin
        ahb_transfer(0, 12'h000, 3'd2, 0, 1, FABRIC_WAITS, data, error, a, d);
        if (error || data != 32'h1F)
          fail($sformatf("CTRL after a fabric reset reads %h", data));
      end
      default: ;
    endcase
  endtask

  // a new program after a short core reset
  task automatic switch_program(program_model c);
    execution.hold = 1;
    wait_cycles(20);
    core_reset(6);
    code = c;
    execution.code = c;
    direction.code = c;
    execution.restart(c.entry, 0);
    execution.request_start(c.entry, 0);
    execution.hold = 0;
    wait_core_up(400);
  endtask

  // debug reads of every table write the model has logged
  task automatic read_back_writes(int limit, bit indirect_only = 0);
    table_write_t w;
    int stamp;
    bit [63:0] value;
    int n;
    n = 0;
    while (candidates[0].write_log.size() > 0 && n < limit) begin
      w = candidates[0].write_log.pop_front();
      stamp = candidates[0].write_stamp.pop_front();
      foreach (candidates[i])
        if (i > 0 && candidates[i].write_log.size() > 0) begin
          void'(candidates[i].write_log.pop_front());
          void'(candidates[i].write_stamp.pop_front());
        end
      if (indirect_only && w.macro < 4'd8)
        continue;
      if (w.macro >= 4'd8)
        indirect_writes_read_back++;
      ahb_debug_read(int'(w.macro), int'(w.row), 0, value);

      // A row written again meanwhile, even with the same data, may have been read on either side of that
      // write, so only a row untouched since is held to this write; the debug data check covers the rest.
      if (value != w.data && candidates[0].mem[w.macro][w.row] == w.data
          && candidates[0].row_written[w.macro][w.row] == stamp)
        fail($sformatf("macro %0d row %0d reads %h, written with %h", w.macro, w.row, value, w.data));
      writes_read_back++;
      n++;
    end
  endtask

  // stall fetch, commit everything read, then the queue must take exactly 32 blocks and deliver them
  task automatic drain();
    int n;
    int quiet;
    knobs.spurious_redirect_percent = 0;
    knobs.back_to_back_percent = 0;
    knobs.bogus_redirect_percent = 0;
    knobs.bogus_commit_percent = 0;
    knobs.commit_gap_percent = 0;
    measure_to = cycle + 1;
    fetch.hold = 1;
    n = 0;
    quiet = 0;
    while (quiet < 24) begin
      @(cycle_done);
      n++;
      if (n > 3000)
        fail("drain: the execution unit did not finish");
      if (execution.outstanding() == 0 && !dp_req_valid && !dp_out_valid && !execution.waiting)
        quiet++;
      else
        quiet = 0;
    end
    if (tracker_count(2) != 0)
      fail($sformatf("drain: %0d entries read and not retired", tracker_count(2)));
    if (tracker_count(1) != QUEUE_ENTRIES)
      fail($sformatf("drain: the queue holds %0d entries after it stopped, expected %0d", tracker_count(1),
                     QUEUE_ENTRIES));
    execution.hold = 1;
    knobs.fetch_stall_percent = 0;
    knobs.fetch_long_stall_percent = 0;
    fetch.stall_left = 0;
    fetch.hold = 0;
    n = 0;
    quiet = 0;
    while (quiet < 24) begin
      @(cycle_done);
      n++;
      if (n > 400)
        fail("drain: the fetch unit did not empty the queue");
      if (dp_req_valid)
        fail("drain: a block issued with the queue full and no commit");
      quiet = fq_valid ? 0 : quiet + 1;
    end
    if (tracker_count(1) != 0)
      fail($sformatf("drain: %0d entries left unread", tracker_count(1)));
    if (tracker_count(2) != QUEUE_ENTRIES)
      fail($sformatf("drain: %0d entries delivered, expected %0d", tracker_count(2), QUEUE_ENTRIES));
  endtask

  // a redirect on the last block read while the next entry waits with fetch stalled; the fetch unit takes that
  // entry in the redirect's first cycle or leaves it to be withdrawn, and the entry after fq_flush must be the
  // corrected one with the same index
  task automatic redirect_with_entry_offered(bit take_old);
    int n;
    int withdrawals;
    bit [4:0] offered_index;
    bit [45:0] offered_start;
    bit [45:0] restart;
    n = 0;
    while (execution.waiting) begin
      wait_cycles(1);
      n++;
      if (n > 3000)
        fail("a redirect waits for ever");
    end
    execution.redirect_hold = 1;
    while (!execution.waiting) begin
      wait_cycles(1);
      n++;
      if (n > 3000)
        fail("no mispredicted block was read");
    end
    fetch.hold = 1;
    restart = execution.blocks[execution.blocks.size() - 1].true_next;
    offered_index = execution.blocks[execution.blocks.size() - 1].index + 5'd1;
    n = 0;
    while (!(fq_valid && fq_index == offered_index)) begin
      wait_cycles(1);
      n++;
      if (n > 200)
        fail($sformatf("entry %0d was not offered after the mispredicted block", offered_index));
    end
    offered_start = fq_entry[91:46];

    // the redirect goes out; its first cycle is the one after the accepting edge
    withdrawals = port_withdrawals;
    execution.redirect_hold = 0;
    n = 0;
    while (!fetch.flush_due) begin
      wait_cycles(1);
      n++;
      if (n > 100)
        fail("the redirect was not accepted");
    end
    if (take_old) begin
      fetch.hold = 0;
      fetch.stall_left = 0;
      fetch.burst_left = 4;
      wait_cycles(1);
      if (fetch.old_taken != 1 || fetch.old_index != offered_index || fetch.old_start != offered_start)
        fail($sformatf("entry %0d offered in the redirect's first cycle was not taken as an old entry", offered_index));
    end else begin
      wait_cycles(2);
      if (port_withdrawals != withdrawals + 1)
        fail($sformatf("entry %0d was not withdrawn at the flush", offered_index));
      fetch.hold = 0;
    end

    // the corrected entry
    n = 0;
    while (!fetch.new_seen) begin
      wait_cycles(1);
      n++;
      if (n > 200)
        fail("no entry after the flush");
    end
    if (fetch.new_index != offered_index || fetch.new_start != restart)
      fail($sformatf("first entry after the flush is %0d at %h, expected %0d at %h", fetch.new_index, fetch.new_start,
                     offered_index, restart));
    if (trace_on)
      $display("%0d old entry %0d at %h, corrected entry at %h", cycle, offered_index, offered_start, restart);
  endtask

  // a core reset in traffic; the start redirect names entry 7 as a taken call, and none of that may act
  task automatic first_redirect_after_reset();
    int n;
    int quiet;
    int indirect_writes;
    execution.hold = 1;
    wait_cycles(2);
    execution.start_fixed = 1;
    execution.commit_hold = 1;
    fetch.hold = 1;
    core_reset(random_test.range(2, 20));
    execution.hold = 0;
    wait_core_up(400);

    // with fetch stalled and no commit the whole queue fills from index 0, and then issue stops
    n = 0;
    quiet = 0;
    while (quiet < 40) begin
      wait_cycles(1);
      n++;
      if (n > 400)
        fail("issue did not stop after the start with fetch stalled");
      quiet = (port_running && !dp_req_valid && !dp_out_valid) ? quiet + 1 : 0;
    end
    if (tracker_count(1) != QUEUE_ENTRIES || 6'(port_issue_index - port_retire) != 6'd32)
      fail($sformatf("the queue took %0d blocks after the start, issue index %0d", tracker_count(1), port_issue_index));
    execution.start_fixed = 0;
    execution.commit_hold = 0;

    // indirect training from the empty history, each indirect table write read back
    foreach (candidates[i])
      candidates[i].log_writes = 1;
    fetch.hold = 0;
    indirect_writes = indirect_writes_read_back;
    for (int i = 0; i < 30 && indirect_writes_read_back - indirect_writes < 8; i++) begin
      run_traffic(100);
      read_back_writes(6, 1);
    end
    foreach (candidates[i])
      candidates[i].log_writes = 0;
    read_back_writes(400, 1);
    indirect_writes = indirect_writes_read_back - indirect_writes;
    $display("start with fields to ignore: %0d indirect table writes read back", indirect_writes);
    if (indirect_writes == 0 || candidates[0].write_log.size() != 0)
      fail("too few indirect table writes after the start, or writes left unread");
  endtask

  // returns counted from now until f has returned calls times; with check, every one must have been predicted
  task automatic count_returns(bit [45:0] outer_return, bit [45:0] leaf_return, int calls, bit check);
    int n;
    execution.clear_returns();
    n = 0;
    while (!execution.returns_seen.exists(outer_return) || execution.returns_seen[outer_return] < calls) begin
      wait_cycles(1);
      n++;
      if (n > 20000)
        fail("f does not return");
    end
    if (!check)
      return;
    $display("leaf loop: %0d returns of f and %0d of g, %0d and %0d mispredicted, queue lag up to %0d blocks",
             execution.returns_seen[outer_return], execution.returns_seen[leaf_return],
             execution.returns_missed[outer_return], execution.returns_missed[leaf_return], port_max_lag);
    foreach (execution.returns_missed[pc])
      if (execution.returns_missed[pc] != 0)
        fail($sformatf("return at %h mispredicted %0d of %0d times", pc, execution.returns_missed[pc],
                       execution.returns_seen[pc]));
    if (execution.returns_seen[leaf_return] < 50 * (calls - 1))
      fail($sformatf("g returned only %0d times", execution.returns_seen[leaf_return]));
  endtask

  // tests

  // whether the first branches of a program's path hold an indirect one
  function automatic bit reaches_indirect(program_model p, int branches);
    bit found;
    found = 0;
    for (int i = 0; i < branches && !found; i++)
      found = is_indirect(p.at(i).kind);
    p.reset_run();
    return found;
  endfunction

  function automatic void configure();
    random_source r;
    r = new(64'(seed) * 64'd7919 + 64'd17);
    code = new();
    knobs = new();
    case (test_name)
      "workload": begin
        build_random_program(code, r, 9, 40, 90, 5, 12, 22);
        knobs.fetch_stall_percent = 8;
        knobs.fetch_long_stall_percent = 1;
        knobs.fetch_long_stall_max = 120;
        knobs.exec_latency_max = 12;
        knobs.commit_gap_percent = 2;
        knobs.hint_wrong_percent = 2;
        knobs.hint_missing_percent = 2;
        knobs.hint_late_percent = 1;
      end
      "core_reset": begin
        // The start after a reset trains the indirect tables, so a program whose path meets no indirect branch is
        // drawn again.
        build_random_program(code, r, 7, 30, 70, 6, 25, 20);
        while (!reaches_indirect(code, 400)) begin
          code = new();
          build_random_program(code, r, 7, 30, 70, 6, 25, 20);
        end
      end
      "end_redirect": begin
        build_straight_program(code, r, 40);
        knobs.fetch_stall_percent = 0;
        knobs.reserved_kind_percent = 0;
      end
      "queue": begin
        build_straight_program(code, r, 40);
        knobs.fetch_stall_percent = 20;
        knobs.fetch_long_stall_percent = 3;
        knobs.fetch_long_stall_max = 150;
      end
      default: begin
        build_random_program(code, r, 7, 30, 70, 6, 12, 20);
      end
    endcase
  endfunction

  // the window opens with the next cycle, since this one has been counted already
  function automatic void start_measure();
    measure_from = cycle + 1;
    measured_issued = 0;
    measured_room = 0;
    measured_stopped = 0;
    measured_full = 0;
    measured_flush = 0;
    measured_redirect_edge = 0;
    measured_restore = 0;
    measured_write_bubble = 0;
    measured_debug_bubble = 0;
    measured_lost = 0;
    measured_overrides = 0;
    measured_squashed = 0;
  endfunction

  // the classes must cover every cycle of the window exactly once
  function automatic void report_measure();
    longint total;
    longint idle;
    longint eligible;
    total = measure_to - measure_from;
    idle = measured_flush + measured_restore + measured_redirect_edge + measured_write_bubble + measured_debug_bubble
           + measured_lost;
    eligible = measured_room - idle + measured_lost;
    if (measured_issued + measured_stopped + measured_full + idle != total)
      fail($sformatf("cycle classes add up to %0d, the window has %0d cycles",
                     measured_issued + measured_stopped + measured_full + idle, total));
    if (measured_issued + idle != measured_room)
      fail($sformatf("%0d cycles with room, but %0d issued and %0d idle", measured_room, measured_issued, idle));
    $display("FIGURE measured_cycles %0d", total);
    $display("FIGURE issued_cycles %0d", measured_issued);
    $display("FIGURE room_cycles %0d", measured_room);
    $display("FIGURE stopped_cycles %0d", measured_stopped);
    $display("FIGURE queue_full_cycles %0d", measured_full);
    $display("FIGURE flush_cycles %0d", measured_flush);
    $display("FIGURE redirect_restore_cycles %0d", measured_restore);
    $display("FIGURE redirect_edge_cycles %0d", measured_redirect_edge);
    $display("FIGURE write_bubble_cycles %0d", measured_write_bubble);
    $display("FIGURE debug_bubble_cycles %0d", measured_debug_bubble);
    $display("FIGURE measured_lost_cycles %0d", measured_lost);
    $display("FIGURE eligible_cycles %0d", eligible);
    $display("FIGURE overrides %0d", measured_overrides);
    $display("FIGURE override_squashed_blocks %0d", measured_squashed);
    $display("FIGURE blocks_per_eligible_cycle %0.3f", eligible > 0 ? real'(measured_issued) / real'(eligible) : 0.0);
    $display("FIGURE write_bubble_percent %0.2f", total > 0 ? 100.0 * real'(measured_write_bubble) / real'(total) : 0.0);
  endfunction

  task automatic run_traffic(int cycles);
    wait_cycles(cycles);
  endtask

  task automatic test_workload();
    start_measure();
    run_traffic(9000);
  endtask

  task automatic test_redirects();
    knobs.spurious_redirect_percent = 6;
    knobs.back_to_back_percent = 50;
    knobs.bogus_redirect_percent = 2;
    knobs.bogus_commit_percent = 2;
    knobs.pair_redirect_commit_percent = 70;
    knobs.redirect_delay_max = 3;
    run_traffic(3000);
    knobs.fetch_long_stall_percent = 4;
    knobs.fetch_long_stall_max = 160;
    knobs.exec_latency_max = 2;
    run_traffic(3000);
    knobs.fetch_long_stall_percent = 0;
    knobs.fetch_stall_percent = 0;
    knobs.commit_gap_percent = 0;
    run_traffic(2000);

    // redirects with the queue full: fetch and commits stop until no block issues
    knobs.spurious_redirect_percent = 0;
    for (int i = 0; i < 8; i++) begin
      fetch.hold = 1;
      execution.commit_hold = 1;
      wait_cycles(80);
      knobs.spurious_redirect_percent = 100;
      wait_cycles(1);
      knobs.spurious_redirect_percent = 0;
      wait_cycles(random_test.range(0, 6));
      fetch.hold = 0;
      execution.commit_hold = 0;
      run_traffic(200);
    end

    // entries offered when a redirect is accepted, taken in its first cycle or withdrawn
    knobs.bogus_redirect_percent = 0;
    knobs.bogus_commit_percent = 0;
    knobs.back_to_back_percent = 0;
    for (int i = 0; i < 8; i++) begin
      redirect_with_entry_offered(i % 2 == 0);
      run_traffic(random_test.range(20, 80));
    end
    $display("redirects %0d: with a commit %0d, back to back %0d, queue full %0d, P1 to P3 empty %0d, withdrawn %0d",
             redirects_accepted, redirects_with_commit, redirects_back_to_back, redirects_queue_full,
             redirects_pipeline_empty, port_withdrawals);
    if (redirects_with_commit == 0 || redirects_back_to_back == 0 || redirects_queue_full == 0
        || redirects_pipeline_empty == 0)
      fail("a redirect case was not reached");
    if (port_restarts_checked == 0 || port_drops_checked == 0 || port_overlaps_checked == 0)
      fail("no restart, dropped redirect or redirect during a restore was checked at its cycle");
  endtask

  task automatic test_queue();
    program_model mixed;
    // 40 blocks without a branch, with fetch stalled until the queue is full
    fetch.hold = 1;
    wait_cycles(120);
    if (tracker_count(1) != QUEUE_ENTRIES)
      fail($sformatf("queue held %0d entries with fetch stalled", tracker_count(1)));
    fetch.hold = 0;
    run_traffic(3000);
    if (execution.blocks_committed < 200)
      fail($sformatf("only %0d blocks committed in the branch-free code", execution.blocks_committed));
    // a mix with branch-free blocks
    mixed = new();
    build_random_program(mixed, random_test, 6, 60, 140, 14, 5, 15);
    switch_program(mixed);
    run_traffic(2500);
  endtask

  task automatic test_ahb();
    bit [63:0] value;
    bit [42:0] block;
    int count;
    run_traffic(1500);

    // flush with blocks in flight: the tables read back empty, and the stale commits write nothing
    fetch.hold = 1;
    wait_cycles(40);
    execution.hold = 1;
    wait_cycles(10);
    ahb_flush(0);
    for (int i = 0; i < 6; i++) begin
      ahb_debug_read(random_test.range(0, 15), random_test.range(0, 255), 0, value);
      if (value != 0)
        fail($sformatf("table row holds %h after the flush", value));
    end
    execution.hold = 0;
    count = 0;
    while (execution.outstanding() > 0 && count < 600) begin
      wait_cycles(1);
      count++;
    end
    wait_cycles(10);
    for (int i = 0; i < 4 && i < execution.committed_pcs.size(); i++) begin
      block = execution.committed_pcs[execution.committed_pcs.size() - 1 - i][45:3];
      for (int w = 0; w < 4; w++) begin
        ahb_debug_read(2 * w + int'(block[0]), int'(block[8:1]), 0, value);
        if (value != 0)
          fail($sformatf("a commit from before the flush wrote %h", value));
      end
    end
    fetch.hold = 0;

    // debug reads and counters during traffic
    for (int i = 0; i < 24; i++) begin
      ahb_debug_read(random_test.range(0, 15), random_test.range(0, 255), 0, value);
      ahb_event_read(random_test.range(0, 7));
      wait_cycles(random_test.range(0, 40));
    end
    for (int e = 0; e < 8; e++) begin
      ahb_event_clear(e);
      wait_cycles(random_test.range(0, 30));
      ahb_event_read(e);
    end

    // address phases held while another subordinate stalls the bus
    for (int i = 0; i < 4; i++) begin
      ahb_write_after_stall(12'h000, i[0] ? 32'h1D : 32'h1F, random_test.range(1, 5));
      ahb_read_ctrl();
      wait_cycles(40);
      ahb_write_after_stall(12'h008, 32'h0, random_test.range(1, 5));
      wait_cycles(40);
    end

    // a flush in the middle of traffic
    run_traffic(500);
    ahb_flush(0);
    run_traffic(800);
    for (int i = 0; i < 8; i++)
      ahb_debug_read(random_test.range(0, 15), random_test.range(0, 255), 0, value);
  endtask

  task automatic test_core_reset();
    run_traffic(1200);
    for (int i = 0; i < 4; i++) begin
      core_reset(random_test.range(2, 20));
      ahb_status_in_flush();
      wait_core_up(400);
      run_traffic(random_test.range(300, 900));
    end
    first_redirect_after_reset();
    run_traffic(300);

    // accesses that need the core domain while it is in reset; STATUS low, CTRL kept
    write_ctrl_in_traffic(5'h1D);
    fork
      core_reset(80);
      begin
        wait_cycles(12);
        ahb_refused_in_core_reset(0, 12'h020 + 12'(4 * random_test.range(0, 7)), 0);
        ahb_refused_in_core_reset(1, 12'h00C, 32'h0000_0123);
        wait_cycles(20);
        ahb_read_status();
        ahb_read_ctrl();
      end
    join
    wait_core_up(400);
    run_traffic(600);
    ahb_read_status();
    write_ctrl_in_traffic(5'h1F);

    // event reads at the fall and at the rise of core_rst_n
    background_on = 0;
    ahb_event_read_meets_core_reset(random_test.range(0, 7), random_test.range(20, 60));
    wait_core_up(400);
    run_traffic(300);

    // CTRL is read first, so that stale read data cannot pass for a cleared counter
    ahb_read_ctrl();
    ahb_event_read_at_core_release(random_test.range(0, 7), random_test.range(4, 40));
    wait_core_up(400);
    background_on = 1;
    run_traffic(300);

    // core resets that meet a debug read on its way through the core domain
    for (int i = 0; i < 6; i++) begin
      fork
        ahb_debug_read_racing_reset(random_test.range(0, 15), random_test.range(0, 255));
        begin
          wait_cycles(random_test.range(0, 24));
          core_reset(random_test.range(2, 6));
        end
      join
      wait_core_up(400);
      run_traffic(300);
    end

    // a two-cycle core reset in the middle of a flush
    fork
      ahb_flush(1);
      begin
        while (ex_commit_ready)
          wait_cycles(1);
        wait_cycles(random_test.range(20, 200));
        core_reset(2);
      end
    join
    wait_core_up(400);
    run_traffic(1500);
  endtask

  task automatic test_fabric_reset();
    bit [63:0] value;
    bit [42:0] block;
    run_traffic(800);
    ahb_write_ctrl(5'h17);
    run_traffic(300);

    // an odd number of core accesses, then a reset, DEBUG_DATA reads zero
    ahb_debug_read(random_test.range(0, 7), random_test.range(0, 255), 0, value);
    ahb_event_read(0);
    ahb_event_read(3);
    fabric_reset(5, 1, 0, 0);
    ahb_read_ctrl();
    run_traffic(400);

    // one access, a reset, and a debug read in the first cycle after it
    ahb_event_read(5);
    block = execution.committed_pcs[execution.committed_pcs.size() - 1][45:3];
    fabric_reset(4, 2, 2 * random_test.range(0, 3) + int'(block[0]), int'(block[8:1]));
    run_traffic(400);

    // CTRL read in the first cycle after a reset
    ahb_write_ctrl(5'h1E);
    run_traffic(200);
    fabric_reset(3, 3, 0, 0);
    run_traffic(600);

    // a reset followed by IDLE transfers to the subordinate
    fabric_reset(6, 0, 0, 0);
    run_traffic(20);
    ahb_read_ctrl();
    run_traffic(200);
    for (int i = 0; i < 6; i++)
      ahb_debug_read(random_test.range(0, 15), random_test.range(0, 255), 0, value);
  endtask

  task automatic test_refill();
    knobs.refill_percent = 100;
    run_traffic(1000);
    core_reset(10);
    wait_core_up(400);
    run_traffic(800);
    knobs.refill_percent = 60;
    core_reset(10);
    wait_core_up(400);
    run_traffic(800);
  endtask

  task automatic test_directed();
    program_model c;
    bit [45:0] jump_site;
    bit [45:0] return_site;
    bit [45:0] site;
    bit [45:0] usual;
    bit [45:0] rare;
    bit [45:0] branch_site;
    bit [45:0] outer_return;
    bit [45:0] leaf_return;
    int skipped;
    int overwrites;
    int fresh;
    int stalls;
    int misses;
    int checked;
    int left_out;
    bit [45:0] rare_call;
    bit [45:0] rare_return;
    int rare_before;
    int overlaps;

    // cold BTB miss on a jump, a hit on the next pass, a mispredicted call and its return; every write read back
    c = new();
    build_cold_program(c, random_test, jump_site, return_site);
    switch_program(c);
    foreach (candidates[i])
      candidates[i].log_writes = 1;
    for (int i = 0; i < 10; i++) begin
      run_traffic(60);
      read_back_writes(12);
    end
    foreach (candidates[i])
      candidates[i].log_writes = 0;
    read_back_writes(200);
    $display("cold program: %0d table writes read back", writes_read_back);
    if (writes_read_back < 4 || candidates[0].write_log.size() != 0)
      fail("the table writes of the cold program were not all read back");
    if (!execution.site_mispredicts.exists(jump_site) || execution.site_mispredicts[jump_site] != 1)
      fail("the cold jump is not mispredicted exactly once");
    if (!execution.site_mispredicts.exists(return_site) || execution.site_mispredicts[return_site] != 1)
      fail("the return is mispredicted again after its first pass");

    // An indirect site trained on one target keeps it after a single other target, when the provider that predicted
    // the other target held the usual one at confidence 1 or more. A provider at confidence 0 takes the other target
    // in place of the usual one, and whether the confidence is 0 then depends on how far commits trail prediction.
    c = new();
    build_indirect_program(c, random_test, site, usual, rare);
    switch_program(c);
    execution.watch_site = site;
    run_traffic(3000);
    checked = 0;
    left_out = 0;
    for (int i = 24; i + 3 < execution.watch_true.size(); i++) begin
      if (execution.watch_true[i] != rare)
        continue;
      if (!watch_confident[i] || watch_provider_target[i] != usual) begin
        left_out++;
        continue;
      end
      for (int k = 1; k <= 3; k++) begin
        if (execution.watch_predicted[i + k] != usual)
          fail($sformatf("prediction %0d after the rare target is %h, not %h", k, execution.watch_predicted[i + k], usual));
        checked++;
      end
    end
    $display("indirect site: %0d predictions after the rare target checked, %0d rare targets left out without a confident provider",
             checked, left_out);
    if (checked < 6)
      fail("the indirect site was not seen often enough");
    execution.watch_site = 0;

    // wrong-path return then call, before a redirect and under an override
    c = new();
    build_return_program(c, random_test, branch_site, return_site);
    switch_program(c);
    direction.flip_percent[branch_site] = 50;
    run_traffic(400);
    misses = execution.site_mispredicts.exists(return_site) ? execution.site_mispredicts[return_site] : 0;
    run_traffic(2500);
    if (execution.site_mispredicts.exists(return_site) && execution.site_mispredicts[return_site] != misses)
      fail("a return mispredicted after wrong-path calls and returns");
    if (overrides < 20 || execution.mispredicts < 20)
      fail("the return test saw too few overrides or redirects");
    direction.flip_percent.delete();

    // f calls a leaf 50 times per call, so the return stack must keep f's entry while it reuses the others
    c = new();
    build_leaf_program(c, random_test, 1, outer_return, leaf_return);
    switch_program(c);
    count_returns(outer_return, leaf_return, 1, 0);
    port_max_lag = 0;
    count_returns(outer_return, leaf_return, 3, 1);

    // again with fetch stalls, so that commits trail prediction by most of the queue
    knobs.fetch_long_stall_percent = 20;
    knobs.fetch_long_stall_max = 150;
    knobs.exec_latency_max = 12;
    port_max_lag = 0;
    count_returns(outer_return, leaf_return, 3, 1);
    if (port_max_lag < 28)
      fail($sformatf("commits trailed issue by at most %0d blocks", port_max_lag));
    knobs.fetch_long_stall_percent = 0;
    knobs.exec_latency_max = 6;

    // 28 frames held, so that allocation skips them and, with commits trailing, runs out of free entries
    c = new();
    build_leaf_program(c, random_test, 28, outer_return, leaf_return);
    switch_program(c);
    knobs.fetch_long_stall_percent = 20;
    knobs.exec_latency_max = 12;
    skipped = candidates[0].ras_skipped;
    overwrites = candidates[0].ras_overwrites;
    count_returns(outer_return, leaf_return, 2, 0);
    knobs.fetch_long_stall_percent = 0;
    knobs.exec_latency_max = 6;
    skipped = candidates[0].ras_skipped - skipped;
    overwrites = candidates[0].ras_overwrites - overwrites;
    $display("deep stack: %0d allocations skipped held entries, %0d found no free entry", skipped, overwrites);
    if (skipped == 0 || overwrites == 0)
      fail("the deep stack did not reach both allocation cases");

    // After a reset with the return stack disabled, both pointers stay at entry 0 until it is enabled inside f.
    // The return of f then reads entry 0 in P2 in the cycle in which the call two blocks behind it pushes there,
    // and its P3 prediction must take that push.
    c = new();
    build_bottom_program(c, random_test);
    stalls = knobs.fetch_stall_percent;
    knobs.fetch_stall_percent = 0;
    fresh = candidates[0].ras_fresh_returns;
    for (int i = 0; i < 3; i++) begin
      write_ctrl_in_traffic(5'h17);
      switch_program(c);
      run_traffic(300);
      write_ctrl_in_traffic(5'h1F);
      run_traffic(200);
    end
    knobs.fetch_stall_percent = stalls;
    fresh = candidates[0].ras_fresh_returns - fresh;
    $display("bottom of the stack: %0d returns took a push made while they were in P2", fresh);
    if (fresh == 0)
      fail("no return took a push made while it was in P2");

    // A rare path's cold call and return are restored through the checkpoint register on its first pass, after
    // every core reset. The leaf's return then takes the top entry that the call's restore pushed, and f's return
    // the entry below the one that the return's restore popped. In the later rounds a spurious redirect follows
    // every redirect by two cycles and must replace its restore.
    c = new();
    build_restore_program(c, random_test, leaf_return, outer_return, rare_call, rare_return);
    for (int round = 0; round < 4; round++) begin
      knobs.back_to_back_percent = round < 2 ? 0 : 100;
      switch_program(c);
      count_returns(outer_return, leaf_return, 7, 0);
      overlaps = port_overlaps_checked;
      rare_before = execution.site_mispredicts.exists(rare_return) ? execution.site_mispredicts[rare_return] : 0;
      count_returns(outer_return, leaf_return, 9, 0);
      if (!execution.site_mispredicts.exists(rare_call) || !execution.site_mispredicts.exists(rare_return)
          || execution.site_mispredicts[rare_return] == rare_before)
        fail("the rare path's call and return were not mispredicted on its first pass");
      if (execution.returns_missed[leaf_return] != 0 || execution.returns_missed[outer_return] != 0)
        fail($sformatf("round %0d: %0d returns of h and %0d of f mispredicted after the restores of the rare path", round,
                       execution.returns_missed[leaf_return], execution.returns_missed[outer_return]));
      if (round >= 2 && port_overlaps_checked == overlaps)
        fail("no redirect met the restore of the one before it");
      $display("restore round %0d: %0d redirects at k + 2 during a restore", round, port_overlaps_checked - overlaps);
    end
    knobs.back_to_back_percent = 0;

    // random calls and returns with wrong hints
    c = new();
    build_random_program(c, random_test, 8, 30, 60, 5, 20, 35);
    switch_program(c);
    knobs.hint_wrong_percent = 15;
    run_traffic(2500);
    knobs.hint_wrong_percent = 3;
  endtask

  // every counter once, which also settles candidates that differ in a count
  task automatic read_all_events();
    for (int e = 0; e < 8; e++)
      ahb_event_read(e);
  endtask

  // the training enable changes with no commit in its window, since a write in it may fall either way
  task automatic write_ctrl_in_traffic(bit [4:0] value);
    bit quiet;
    quiet = value[ENABLE_TRAINING] != ctrl_fabric[ENABLE_TRAINING];
    if (quiet) begin
      execution.hold = 1;
      wait_cycles(6);
    end
    ahb_write_ctrl(value);
    if (quiet) begin
      wait_cycles(8);
      execution.hold = 0;
    end
    wait_cycles(10);
    read_all_events();
  endtask

  // a redirect presented with the end record of the block it names, or one or two cycles after that record
  task automatic end_redirect_once(int index, int delay);
    int n;
    execution.request_end_redirect(index, delay, delay < 2);
    n = 0;
    while (execution.end_redirect_edge < 0) begin
      wait_cycles(1);
      n++;
      if (n > 2000)
        fail($sformatf("no end record of entry %0d for a redirect %0d cycles after it", index, delay));
    end
    wait_cycles(42);
  endtask

  task automatic test_end_redirect();
    int indices [4] = '{5, 31, 0, 18};
    int delays [3] = '{1, 0, 2};
    int tries;
    run_traffic(300);
    foreach (indices[i])
      foreach (delays[d]) begin
        end_redirect_once(indices[i], delays[d]);
        run_traffic(random_test.range(10, 60));
      end

    // the same with 32 blocks allocated: commits wait until the queue is full and its oldest block fits
    foreach (delays[d]) begin
      tries = 0;
      do begin
        execution.commit_hold = 1;
        wait_cycles(80);
        tries++;
        if (tries > 20)
          fail("the oldest block of a full queue never fitted the redirect after its end record");
        if (execution.blocks.size() == 0 || !execution.end_redirect_fits(execution.blocks[0])
            || 6'(port_issue_index - port_retire) != 6'd32) begin
          execution.commit_hold = 0;
          run_traffic(random_test.range(3, 30));
          continue;
        end
        break;
      end while (1);
      execution.commit_hold = 0;
      end_redirect_once(-1, delays[d]);
      run_traffic(random_test.range(10, 60));
    end
    $display("redirects after an end record: %0d carried out and %0d dropped, each checked for 40 cycles",
             end_checks_allocated, end_checks_dropped);
    if (end_checks_allocated != 10 || end_checks_dropped != 5)
      fail("the redirects after an end record were not all checked");
  endtask

  task automatic test_enables();
    run_traffic(600);
    for (int b = 0; b < 5; b++) begin
      write_ctrl_in_traffic(5'h1F & ~(5'd1 << b));
      run_traffic(900);
      ahb_read_ctrl();
      write_ctrl_in_traffic(5'h1F);
      run_traffic(400);
      if (candidates.size() > 1)
        read_all_events();
    end
  endtask

  initial begin
    cycle = 0;
    fabric_cycle = 0;
    compare_on = 0;
    cycle_synced = 0;
    progress_cycle = 0;
    cycle_limit = 200000;
    next_slot = 0;
    foreach (windows[s])
      windows[s].active = 0;
    ahb_busy = 0;
    foreign_wait = 0;
    ctrl_fabric = 5'h1F;
    fabric_in_reset = 1;
    ahb_judged = 0;
    ahb_data_phase = 0;
    ahb_accesses = 0;
    ahb_waits = 0;
    ahb_error_from = 0;
    writes_read_back = 0;
    indirect_writes_read_back = 0;
    background_on = 0;
    lost_predict_cycles = 0;
    measure_to = 64'h7FFF_FFFF_FFFF_FFFF;
    blocks_written = 0;
    bubbles_taken = 0;
    overrides = 0;
    start_measure();
    redirects_accepted = 0;
    redirects_with_commit = 0;
    redirects_back_to_back = 0;
    redirects_queue_full = 0;
    redirects_pipeline_empty = 0;
    commits_accepted = 0;
    port_debug_exempt = 0;
    port_debug_until = 0;
    port_readies_prev = 0;
    port_retire_before = 0;
    port_withdrawals = 0;
    port_max_lag = 0;
    port_restarts_checked = 0;
    port_drops_checked = 0;
    port_overlaps_checked = 0;
    end_check_edge = -1;
    end_checks_allocated = 0;
    end_checks_dropped = 0;
    races_okay = 0;
    races_error = 0;
    races_decided = '{0, 0};
    races_window = '{0, 0};
    races_split = '{0, 0};
    races_refused = 0;
    races_carried_out = 0;
    core_reset_request = 0;
    core_reset_left = 8;
    core_in_reset = 1;
    core_up = 0;
    core_up_changed = 0;
    core_reset_time = 0;
    core_release_time = 0;
    startup_pending = 1;
    core_rst_n = 1;
    fabric_rst_n = 1;
    scan_en = 0;
    scan_mode = 0;
    scan_in = 0;
    fq_ready = 0;
    dp_hint_valid = 0;
    dp_hint_index = 0;
    dp_hint_taken = 0;
    ex_redirect_valid = 0;
    ex_redirect_index = 0;
    ex_redirect_pc = 0;
    ex_redirect_type = 0;
    ex_redirect_taken = 0;
    ex_redirect_target = 0;
    ex_commit_valid = 0;
    ex_commit_index = 0;
    ex_commit_pc = 0;
    ex_commit_type = 0;
    ex_commit_taken = 0;
    ex_commit_target = 0;
    ex_commit_pred_target = 0;
    ex_commit_mispredict = 0;
    ex_commit_end = 0;
    rf_in_valid = 0;
    rf_in_data = 0;
    foreach (rf_valid_history[i]) begin
      rf_valid_history[i] = 0;
      rf_data_history[i] = 0;
    end
    ahb_hsel = 0;
    ahb_haddr = 0;
    ahb_htrans = 0;
    ahb_hwrite = 0;
    ahb_hsize = 0;
    ahb_hwdata = 0;
    tracker_reset();
    trace_on = $test$plusargs("trace");
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    random_test = new(64'(seed) * 64'd31 + 64'd1);
    random_ahb = new(64'(seed) * 64'd37 + 64'd2);
    random_refill = new(64'(seed) * 64'd41 + 64'd3);
    configure();
    random_execution = new(64'(seed) * 64'd43 + 64'd4);
    random_direction = new(64'(seed) * 64'd47 + 64'd5);
    random_fetch = new(64'(seed) * 64'd53 + 64'd6);
    execution = new(code, random_execution, knobs);
    direction = new(code, random_direction, knobs);
    fetch = new(random_fetch, knobs);
    first_model = new();
    first_model.verbose = trace_on;
    candidates.delete();
    candidates.push_back(first_model);
  end

  // both resets fall just after power-up, so that their asynchronous assertion acts in every start state
  initial begin
    #0.2;
    core_rst_n = 0;
    fabric_rst_n = 0;
  end

  initial begin
    // outputs are judged once the core reset has acted
    repeat (4) @(cycle_done);
    compare_on = 1;
    repeat (3) @(negedge fabric_clk);
    fabric_rst_n = 1;
    fabric_in_reset = 0;
    ahb_judged = 1;
    fork
      ahb_background();
    join_none
    execution.request_start(code.entry, 0);
    wait_core_up(400);
    background_on = 1;
    case (test_name)
      "workload": test_workload();
      "redirects": test_redirects();
      "end_redirect": test_end_redirect();
      "queue": test_queue();
      "ahb": test_ahb();
      "core_reset": test_core_reset();
      "fabric_reset": test_fabric_reset();
      "refill": test_refill();
      "directed": test_directed();
      "enables": test_enables();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    background_on = 0;
    while (ahb_busy)
      @(negedge fabric_clk);
    drain();
    $display("FIGURE cycles %0d", cycle);
    $display("FIGURE lost_predict_cycles %0d", lost_predict_cycles);
    $display("FIGURE blocks_per_kcycle %0d", measure_to > measure_from ? (blocks_written * 1000) / (measure_to - measure_from) : 0);
    $display("FIGURE table_write_cycles %0d", bubbles_taken);
    report_measure();
    $display("overrides %0d, redirects %0d, commits %0d, mispredicts %0d, AHB accesses %0d", overrides,
             redirects_accepted, commits_accepted, execution.mispredicts, ahb_accesses);
    $display("restarts checked in cycle k + 3: %0d, dropped redirects checked in k + 2: %0d, redirects at k + 2 during a restore: %0d",
             port_restarts_checked, port_drops_checked, port_overlaps_checked);
    if (races_okay + races_error > 0)
      $display("debug reads racing a core reset: %0d OKAY, %0d ERROR; sampled before the reset was seen, OKAY/ERROR: %0d/%0d decided, %0d/%0d in the answer window, %0d/%0d on candidates that disagree; sampled once the reset was seen: %0d refused, %0d carried out",
               races_okay, races_error, races_decided[0], races_decided[1], races_window[0], races_window[1],
               races_split[0], races_split[1], races_refused, races_carried_out);
    $display("BENCH PASS");
    $finish;
  end

endmodule
