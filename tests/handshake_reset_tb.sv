`timescale 1ns/1ps

module handshake_reset_harness (
  input  logic        fabric_clk,
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        fabric_rst_n,
  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  output logic [31:0] hrdata,
  output logic        hreadyout,
  output logic        hresp,
  output logic        core_reset_n,
  output logic        op_valid,
  output logic        op_flush,
  output logic [3:0]  op_macro,
  output logic [7:0]  op_row,
  input  logic        op_done,
  input  logic [63:0] op_data,
  input  logic        running,
  input  logic [7:0]  events,
  output logic        acknowledge,
  output logic        request_counter,
  output logic        request_clear,
  output logic [2:0]  request_event,
  output logic [3:0]  request_macro,
  output logic [7:0]  request_row,
  output logic [63:0] response
);

  real core_wire_delay = 0.0;
  real fabric_wire_delay = 0.0;

  logic       fabric_reset_n;
  logic       core_reset_at_fabric_n;
  logic       fabric_reset_at_core_n;
  logic       core_reset_wire = 1'b1;
  logic       fabric_reset_wire = 1'b1;
  logic [4:0] ctrl;
  logic [4:0] enable;
  logic       request;
  logic       fabric_link;
  logic       core_link;

  reset_sync u_reset_sync_core (
    .clk(core_clk),
    .reset_in_n(core_rst_n),
    .scan_mode(1'b0),
    .reset_out_n(core_reset_n)
  );

  reset_sync u_reset_sync_fabric (
    .clk(fabric_clk),
    .reset_in_n(fabric_rst_n),
    .scan_mode(1'b0),
    .reset_out_n(fabric_reset_n)
  );

  reset_sync u_reset_sync_core_to_fabric (
    .clk(fabric_clk),
    .reset_in_n(core_rst_n),
    .scan_mode(1'b0),
    .reset_out_n(core_reset_at_fabric_n)
  );

  reset_sync u_reset_sync_fabric_to_core (
    .clk(core_clk),
    .reset_in_n(fabric_rst_n),
    .scan_mode(1'b0),
    .reset_out_n(fabric_reset_at_core_n)
  );

  // crossing reset wires, as transport delays drawn by the bench
  always @(core_reset_at_fabric_n)
    core_reset_wire <= #(core_wire_delay) core_reset_at_fabric_n;

  always @(fabric_reset_at_core_n)
    fabric_reset_wire <= #(fabric_wire_delay) fabric_reset_at_core_n;

  // the subordinate is alone on the bus
  bpu_ahb u_ahb (
    .clk(fabric_clk),
    .rst_n(fabric_reset_n),
    .core_rst_n(core_reset_wire),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(hwrite),
    .hsize(hsize),
    .hwdata(hwdata),
    .hready(hreadyout),
    .hrdata(hrdata),
    .hreadyout(hreadyout),
    .hresp(hresp),
    .ctrl(ctrl),
    .running(running),
    .request(request),
    .request_counter(request_counter),
    .request_clear(request_clear),
    .request_event(request_event),
    .request_macro(request_macro),
    .request_row(request_row),
    .link(fabric_link),
    .core_link(core_link),
    .acknowledge(acknowledge),
    .response(response)
  );

  bpu_csr u_csr (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .fabric_rst_n(fabric_reset_wire),
    .scan_en(1'b0),
    .ctrl(ctrl),
    .enable(enable),
    .request(request),
    .request_counter(request_counter),
    .request_clear(request_clear),
    .request_event(request_event),
    .request_macro(request_macro),
    .request_row(request_row),
    .fabric_link(fabric_link),
    .link(core_link),
    .acknowledge(acknowledge),
    .response(response),
    .op_valid(op_valid),
    .op_flush(op_flush),
    .op_macro(op_macro),
    .op_row(op_row),
    .op_done(op_done),
    .op_data(op_data),
    .running(running),
    .events(events)
  );

endmodule

module handshake_reset_tb;

  localparam int CORE_TRIALS = 400;
  localparam int PAIR_TRIALS = 400;
  localparam int FABRIC_TRIALS = 100;
  localparam int SLOW_TRIALS = 1200;
  localparam int STARTUP_CYCLES = 96;
  localparam int HANG_CYCLES = 800;
  localparam int RECORDS = 50000;
  localparam int SHOWN_MISSES = 5;
  localparam int NEVER = 1 << 28;
  localparam real FABRIC_PERIOD = 2.5;
  localparam real FABRIC_RESET_MINIMUM = 5 * 1.111;
  localparam real EDGE_MARGIN = 0.02;
  localparam int FAST = 0;
  localparam int SLOW = 1;

  // access kinds, from EVENT_READ on they need the core domain
  localparam int CTRL_WRITE = 0;
  localparam int CTRL_READ = 1;
  localparam int STATUS_READ = 2;
  localparam int DEBUG_DATA_READ = 3;
  localparam int FLUSH_ZERO = 4;
  localparam int EVENT_READ = 5;
  localparam int EVENT_WRITE = 6;
  localparam int DEBUG_READ = 7;
  localparam int FLUSH = 8;
  localparam int KINDS = 9;

  localparam int OKAY = 0;
  localparam int ERROR = 1;
  localparam int ABORTED = 2;
  localparam int HUNG = 3;

  // misses
  localparam int OKAY_WITHOUT_ANSWER = 0;
  localparam int WRONG_DATA = 1;
  localparam int WRONG_ENDING = 2;
  localparam int HANGS = 3;
  localparam int PROTOCOL = 4;
  localparam int CLASSES = 5;

  // Core trials are bucketed by the core reset's wire delay and fabric trials by the fabric reset's, fabric pulses
  // under five core cycles apart. Every check counts in every bucket, although the interface manual states the
  // fabric reset's effects only for pulses of five core cycles and more.
  localparam int DELAY_BUCKETS = 5;
  localparam int UNDER_MINIMUM = 2 * DELAY_BUCKETS;
  localparam int BACK_TO_BACK = UNDER_MINIMUM + 1;
  localparam int SLOW_CORE = BACK_TO_BACK + 1;
  localparam int WIDTH_BUCKETS = 4;
  localparam int BUCKETS = SLOW_CORE + WIDTH_BUCKETS;

  integer seed;

  function automatic int draw(input int range);
    draw = $unsigned($random(seed)) % range;
  endfunction

  // clocks, whose phases move by a stretched low phase between trials
  logic fabric_clk = 1'b0;
  logic core_clk = 1'b0;
  real fabric_stretch = 0.0;
  real core_stretch = 0.0;
  real core_high = 0.556;
  real core_low = 0.555;
  real core_period = 1.111;
  int  core_clock = FAST;

  always begin
    #1.25 fabric_clk = ~fabric_clk;
    if (!fabric_clk && fabric_stretch > 0.0) begin
      #(fabric_stretch);
      fabric_stretch = 0.0;
    end
  end

  always begin
    #(core_high) core_clk = 1'b0;
    if (core_stretch > 0.0) begin
      #(core_stretch);
      core_stretch = 0.0;
    end
    #(core_low) core_clk = 1'b1;
  end

  task use_core_clock(input int choice);
    core_clock = choice;
    core_high = choice == SLOW ? 1.25 : 0.556;
    core_low = choice == SLOW ? 1.25 : 0.555;
    core_period = core_high + core_low;
    repeat (4) @(posedge core_clk);
  endtask

  int fabric_edge = 0;
  real fabric_edge_time = 0.0;
  real core_edge_time = 0.0;

  always @(posedge fabric_clk) begin
    fabric_edge = fabric_edge + 1;
    fabric_edge_time = $realtime;
  end

  always @(posedge core_clk)
    core_edge_time = $realtime;

  // bench and harness
  logic        core_rst_n = 1'b1;
  logic        fabric_rst_n = 1'b1;
  logic        hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0]  htrans = 2'b00;
  logic        hwrite = 1'b0;
  logic [2:0]  hsize = 3'd2;
  logic [31:0] hwdata = '0;
  logic        op_done = 1'b0;
  logic [63:0] op_data = '0;
  logic        running = 1'b0;
  logic [7:0]  events = '0;

  wire [31:0] hrdata;
  wire        hreadyout;
  wire        hresp;
  wire        core_reset_n;
  wire        op_valid;
  wire        op_flush;
  wire [3:0]  op_macro;
  wire [7:0]  op_row;
  wire        acknowledge;
  wire        request_counter;
  wire        request_clear;
  wire [2:0]  request_event;
  wire [3:0]  request_macro;
  wire [7:0]  request_row;
  wire [63:0] response;

  handshake_reset_harness harness (
    .fabric_clk(fabric_clk),
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .fabric_rst_n(fabric_rst_n),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(hwrite),
    .hsize(hsize),
    .hwdata(hwdata),
    .hrdata(hrdata),
    .hreadyout(hreadyout),
    .hresp(hresp),
    .core_reset_n(core_reset_n),
    .op_valid(op_valid),
    .op_flush(op_flush),
    .op_macro(op_macro),
    .op_row(op_row),
    .op_done(op_done),
    .op_data(op_data),
    .running(running),
    .events(events),
    .acknowledge(acknowledge),
    .request_counter(request_counter),
    .request_clear(request_clear),
    .request_event(request_event),
    .request_macro(request_macro),
    .request_row(request_row),
    .response(response)
  );

  // Table operations of bpu_core, served in order once the start-up flush has ended. A core reset abandons the
  // running and the queued ones. Every operation and its end are recorded.
  real         op_time [0:RECORDS-1];
  real         op_finish [0:RECORDS-1];
  logic        op_flush_of [0:RECORDS-1];
  logic [11:0] op_target [0:RECORDS-1];
  logic [63:0] op_result [0:RECORDS-1];
  int          op_count = 0;
  int          next_op = 0;
  int          busy_op = 0;
  int          busy_count = 0;
  int          startup_count = 0;
  logic        busy = 1'b0;
  real         op_done_due = 0.0;
  event        op_started;

  always @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      running <= 1'b0;
      op_done <= 1'b0;
      events <= '0;
      startup_count = 0;
      busy = 1'b0;
      next_op = op_count;
    end else begin
      op_done <= 1'b0;
      events <= running ? 8'($random(seed) & $random(seed)) : 8'd0;
      if (op_valid === 1'b1 && op_count < RECORDS) begin
        op_time[op_count] = $realtime;
        op_finish[op_count] = 0.0;
        op_flush_of[op_count] = op_flush;
        op_target[op_count] = {op_macro, op_row};
        op_result[op_count] = {op_flush ? 8'hF1 : 8'hDB, 24'(op_count), 20'd0, op_macro, op_row};
        op_count = op_count + 1;
      end
      if (busy) begin
        if (busy_count > 0) begin
          busy_count = busy_count - 1;
        end else begin
          op_done <= 1'b1;
          op_data <= op_result[busy_op];
          op_finish[busy_op] = $realtime;
          busy = 1'b0;
        end
      end else if (running && next_op < op_count) begin
        busy = 1'b1;
        busy_op = next_op;
        next_op = next_op + 1;
        busy_count = op_flush_of[busy_op] ? 16 + draw(16) : 3 + draw(4);
        op_done_due = $realtime + (busy_count + 1) * core_period;
        -> op_started;
      end
      if (!running) begin
        startup_count = startup_count + 1;
        if (startup_count >= STARTUP_CYCLES)
          running <= 1'b1;
      end
    end
  end

  // every answer of the core domain, with the request it answered
  real         answer_time [0:RECORDS-1];
  logic        answer_counter [0:RECORDS-1];
  logic        answer_clear [0:RECORDS-1];
  int          answer_event [0:RECORDS-1];
  logic [63:0] answer_response [0:RECORDS-1];
  int          answers = 0;

  always @(posedge acknowledge) begin
    #0.05;
    if (acknowledge === 1'b1 && answers < RECORDS) begin
      answer_time[answers] = $realtime;
      answer_counter[answers] = request_counter;
      answer_clear[answers] = request_clear;
      answer_event[answers] = request_event;
      answer_response[answers] = response;
      answers = answers + 1;
    end
  end

  // trial state and miss counts
  int    counts [0:BUCKETS-1][0:CLASSES-1];
  int    trials_in [0:BUCKETS-1];
  int    shown [0:BUCKETS-1];
  int    trial_bucket = 0;
  int    trial_index = 0;
  string trial_family = "start";
  real   pulse_width = 0.0;
  logic  pulse_done = 1'b1;
  int    fall_edge = NEVER;
  int    rise_edge = NEVER;
  int    wire_fall_edge = NEVER;
  real   fall_time = -1.0;
  real   rise_time = -1.0;
  real   fall_fabric_edge = 0.0;
  real   fall_core_edge = 0.0;
  logic [4:0] expected_ctrl = 5'h1F;

  always @(negedge core_rst_n) begin
    fall_edge = fabric_edge + 1;
    rise_edge = NEVER;
    fall_time = $realtime;
    rise_time = -1.0;
    fall_fabric_edge = fabric_edge_time;
    fall_core_edge = core_edge_time;
  end

  always @(posedge core_rst_n) begin
    rise_edge = fabric_edge + 1;
    rise_time = $realtime;
  end

  // first fabric edge that finds the core reset at the subordinate's synchronizer, past its wire
  always @(negedge harness.core_reset_wire)
    wire_fall_edge = fabric_edge + 1;

  always @(negedge fabric_rst_n) begin
    fall_time = $realtime;
    rise_time = -1.0;
    fall_fabric_edge = fabric_edge_time;
    fall_core_edge = core_edge_time;
  end

  always @(posedge fabric_rst_n)
    rise_time = $realtime;

  function automatic string kind_name(input int kind);
    case (kind)
      CTRL_WRITE:      kind_name = "CTRL write";
      CTRL_READ:       kind_name = "CTRL read";
      STATUS_READ:     kind_name = "STATUS read";
      DEBUG_DATA_READ: kind_name = "DEBUG_DATA read";
      FLUSH_ZERO:      kind_name = "FLUSH write of 0";
      EVENT_READ:      kind_name = "EVENT read";
      EVENT_WRITE:     kind_name = "EVENT write";
      DEBUG_READ:      kind_name = "DEBUG_READ write";
      default:         kind_name = "FLUSH write";
    endcase
  endfunction

  function automatic string class_name(input int class_index);
    case (class_index)
      OKAY_WITHOUT_ANSWER: class_name = "okay-without-answer";
      WRONG_DATA:          class_name = "wrong-data";
      WRONG_ENDING:        class_name = "wrong-ending";
      HANGS:               class_name = "hang";
      default:             class_name = "protocol";
    endcase
  endfunction

  task count_miss(input int class_index, input string text);
    counts[trial_bucket][class_index] = counts[trial_bucket][class_index] + 1;
    if (shown[trial_bucket] < SHOWN_MISSES) begin
      shown[trial_bucket] = shown[trial_bucket] + 1;
      $display("miss %s: %s trial %0d, %s; ", class_name(class_index), trial_family, trial_index, text,
               "last reset fell at %.3f ns and rose at %.3f ns, ", fall_time, rise_time,
               "fabric edge %.3f ns and core edge %.3f ns before it; ", fall_fabric_edge, fall_core_edge,
               "core period %.3f ns; wire delays core %.3f ns, fabric %.3f ns", core_period,
               harness.core_wire_delay, harness.fabric_wire_delay);
    end
  endtask

  // bus monitor, sampling each fabric cycle in its middle
  logic        cycle_ready = 1'b1;
  logic        cycle_resp = 1'b0;
  logic [31:0] cycle_rdata = '0;
  logic        data_phase = 1'b0;
  logic        address_held = 1'b0;
  logic        error_started = 1'b0;
  logic        fabric_reset_cycle = 1'b0;
  logic        bus_reset = 1'b0;
  int          release_edge = 0;

  always @(negedge fabric_rst_n) begin
    fabric_reset_cycle = 1'b1;
    bus_reset = 1'b1;
  end

  always @(posedge fabric_rst_n)
    release_edge = fabric_edge + 1;

  always @(negedge fabric_clk) begin
    cycle_ready = hreadyout;
    cycle_resp = hresp;
    cycle_rdata = hrdata;
    if (fabric_reset_cycle || fabric_rst_n !== 1'b1) begin
      error_started = 1'b0;
      fabric_reset_cycle = fabric_rst_n !== 1'b1;
    end else begin
      if ((^{hreadyout, hresp}) === 1'bx)
        count_miss(PROTOCOL, $sformatf("hreadyout %b hresp %b at %.3f ns", hreadyout, hresp, $realtime));
      else if (error_started && !(hresp && hreadyout))
        count_miss(PROTOCOL, $sformatf("ERROR response of one cycle at %.3f ns", $realtime));
      else if (hresp && hreadyout && !error_started)
        count_miss(PROTOCOL, $sformatf("ERROR response without its first cycle at %.3f ns", $realtime));
      else if (!data_phase && !(hreadyout && !hresp) &&
               !(address_held && !hresp && fabric_edge <= release_edge + 2))
        count_miss(PROTOCOL, $sformatf("idle bus with hreadyout %b hresp %b at %.3f ns", hreadyout, hresp, $realtime));
      error_started = hresp === 1'b1 && hreadyout === 1'b0;
    end
  end

  // Manager, one transfer at a time. With follow set, the next transfer's address phase is driven during the
  // data phase, so that it is sampled at the edge that ends the transfer before it.
  int          access_kind;
  int          access_number;
  logic [31:0] access_data;
  int          outcome;
  int          present_edge;
  int          sample_edge;
  int          finish_edge;
  real         sample_time;
  real         finish_time;
  logic [31:0] read_data;
  event        sampled;
  logic        follow = 1'b0;
  logic        present_now = 1'b0;
  int          follow_kind;
  int          follow_number;
  logic [31:0] follow_data;

  task drive_address(input int kind, input int number);
    hsel = 1'b1;
    htrans = 2'b10;
    hsize = 3'd2;
    hwrite = kind == CTRL_WRITE || kind == FLUSH_ZERO || kind == EVENT_WRITE || kind == DEBUG_READ || kind == FLUSH;
    case (kind)
      CTRL_WRITE, CTRL_READ:  haddr = 12'h000;
      STATUS_READ:            haddr = 12'h004;
      FLUSH_ZERO, FLUSH:      haddr = 12'h008;
      DEBUG_READ:             haddr = 12'h00C;
      DEBUG_DATA_READ:        haddr = number[0] ? 12'h014 : 12'h010;
      default:                haddr = 12'h020 + 12'(4 * number);
    endcase
    address_held = 1'b1;
  endtask

  task wait_data_phase();
    int cycles;
    cycles = 0;
    while (1) begin
      @(posedge fabric_clk) #0.05;
      if (bus_reset) begin
        outcome = ABORTED;
        break;
      end
      if (cycle_ready === 1'b1) begin
        outcome = cycle_resp === 1'b0 ? OKAY : ERROR;
        break;
      end
      cycles = cycles + 1;
      if (cycles >= HANG_CYCLES)
        break;
    end
    data_phase = 1'b0;
    finish_edge = fabric_edge;
    finish_time = fabric_edge_time;
    read_data = cycle_rdata;
  endtask

  task access(input int kind, input int number, input logic [31:0] data);
    int cycles;
    access_kind = kind;
    access_number = number;
    access_data = data;
    outcome = HUNG;
    if (present_now)
      present_now = 1'b0;
    else
      @(posedge fabric_clk) #0.05;
    if (fabric_rst_n === 1'b1)
      bus_reset = 1'b0;
    drive_address(kind, number);
    present_edge = fabric_edge;

    // address phase
    cycles = 0;
    while (!bus_reset && cycles < HANG_CYCLES) begin
      @(posedge fabric_clk) #0.05;
      cycles = cycles + 1;
      if (cycle_ready === 1'b1)
        break;
    end
    address_held = 1'b0;
    if (bus_reset || cycle_ready !== 1'b1) begin
      outcome = bus_reset ? ABORTED : HUNG;
      hsel = 1'b0;
      htrans = 2'b00;
      finish_edge = fabric_edge;
      finish_time = fabric_edge_time;
      return;
    end
    sample_edge = fabric_edge;
    sample_time = fabric_edge_time;
    data_phase = 1'b1;
    -> sampled;
    #0.25;
    if (follow) begin
      drive_address(follow_kind, follow_number);
    end else begin
      hsel = 1'b0;
      htrans = 2'b00;
    end
    hwdata = data;
    wait_data_phase();
  endtask

  // the data phase of the transfer sampled at the edge that ended the one before
  task follow_access();
    access_kind = follow_kind;
    access_number = follow_number;
    access_data = follow_data;
    follow = 1'b0;
    address_held = 1'b0;
    if (outcome == HUNG || outcome == ABORTED) begin
      outcome = ABORTED;
      hsel = 1'b0;
      htrans = 2'b00;
      return;
    end
    outcome = HUNG;
    present_edge = sample_edge;
    sample_edge = fabric_edge;
    sample_time = fabric_edge_time;
    data_phase = 1'b1;
    -> sampled;
    #0.25;
    hsel = 1'b0;
    htrans = 2'b00;
    hwdata = follow_data;
    wait_data_phase();
  endtask

  // What the core domain served for the access: a counter answer, or a table operation that ended and was then
  // answered, all after the access was sampled and before it ended.
  logic [63:0] served_response;
  logic [63:0] served_result;

  function automatic bit served(input int kind, input int number, input logic [31:0] data, input real start,
                                input real finish);
    int index;
    int op;
    served = 1'b0;
    if (kind == EVENT_READ || kind == EVENT_WRITE) begin
      index = answers - 1;
      while (!served && index >= 0 && answer_time[index] > start) begin
        if (answer_time[index] < finish && answer_counter[index] === 1'b1 && answer_event[index] == number &&
            answer_clear[index] === (kind == EVENT_WRITE)) begin
          served_response = answer_response[index];
          served = 1'b1;
        end
        index = index - 1;
      end
    end else begin
      op = op_count - 1;
      while (!served && op >= 0 && op_time[op] > start) begin
        if (op_flush_of[op] === (kind == FLUSH) && (kind == FLUSH || op_target[op] === {data[3:0], data[11:4]}) &&
            op_finish[op] > 0.0 && op_finish[op] < finish) begin
          index = answers - 1;
          while (!served && index >= 0 && answer_time[index] > op_finish[op]) begin
            if (answer_time[index] < finish && answer_counter[index] === 1'b0) begin
              served_response = answer_response[index];
              served_result = op_result[op];
              served = 1'b1;
            end
            index = index - 1;
          end
        end
        op = op - 1;
      end
    end
  endfunction

  // The bench keeps both reset edges 20 ps clear of a fabric edge at the synchronizer that reads them, so the
  // subordinate sees the core reset from the second fabric edge after the fall reaches it past its wire, and the
  // release from the fourth edge after core_rst_n rises. An access sampled at the edge from which the reset is seen
  // may be taken as sampled before the reset is seen or while it is, because the manual does not decide that edge.
  function automatic int seen_edge();
    seen_edge = wire_fall_edge == NEVER ? NEVER : wire_fall_edge + 1;
  endfunction

  function automatic int released_edge();
    released_edge = rise_edge == NEVER ? NEVER : rise_edge + 3;
  endfunction

  function automatic bit ending_allowed(input int sample, input bit error, input int finish);
    int seen;
    int released;
    bit sampled_before;
    bit sampled_during;
    seen = seen_edge();
    released = released_edge();
    sampled_before = error ? finish == seen + 3 : finish <= seen + 1;
    sampled_during = released > sample + 3 ? error && finish == sample + 6 : !error;
    if (sample < seen)
      ending_allowed = sampled_before;
    else if (sample == seen)
      ending_allowed = sampled_before || sampled_during;
    else if (sample <= released)
      ending_allowed = sampled_during;
    else
      ending_allowed = !error;
  endfunction

  real shortest [0:1][0:KINDS-1];
  int  tested_count = 0;
  int  tested_landed = 0;
  int  tested_error = 0;
  int  tested_okay = 0;
  int  next_error = 0;
  int  next_okay = 0;

  task judge(input string role);
    string text;
    bit core_access;
    core_access = access_kind >= EVENT_READ;
    text = $sformatf("%s access %s %0d data %h sampled at %.3f ns (edge %0d), ", role, kind_name(access_kind),
                     access_number, access_data, sample_time, sample_edge);
    case (outcome)
      ABORTED: return;
      HUNG: begin
        count_miss(HANGS, {text, $sformatf("no response by %.3f ns", $realtime)});
        recover();
        return;
      end
      OKAY: text = {text, $sformatf("ended OKAY at %.3f ns (edge %0d)", finish_time, finish_edge)};
      default: text = {text, $sformatf("ended ERROR at %.3f ns (edge %0d)", finish_time, finish_edge)};
    endcase
    if (core_access ? !ending_allowed(sample_edge, outcome == ERROR, finish_edge)
                    : outcome != OKAY || finish_edge - present_edge - 2 > 4)
      count_miss(WRONG_ENDING, {text, $sformatf(", subordinate sees the reset from edge %0d and the release from edge %0d",
                                                seen_edge(), released_edge())});
    if (outcome == OKAY && core_access) begin
      if (!served(access_kind, access_number, access_data, sample_time, finish_time))
        count_miss(OKAY_WITHOUT_ANSWER, text);
      else if (access_kind == EVENT_READ && read_data !== served_response[31:0])
        count_miss(WRONG_DATA, {text, $sformatf(" with %h, answer %h", read_data, served_response)});
      else if (access_kind == DEBUG_READ && served_response !== served_result)
        count_miss(WRONG_DATA, {text, $sformatf(", answer %h, row data %h", served_response, served_result)});
      else if (role == "calibration" || role == "earlier")
        if (finish_time - sample_time < shortest[core_clock][access_kind])
          shortest[core_clock][access_kind] = finish_time - sample_time;
    end
    if (outcome == OKAY && access_kind == CTRL_READ && read_data !== {27'd0, expected_ctrl})
      count_miss(WRONG_DATA, {text, $sformatf(" with %h, CTRL %h", read_data, expected_ctrl)});
    if (outcome == OKAY && access_kind == CTRL_WRITE)
      expected_ctrl = access_data[4:0];
  endtask

  function automatic logic [31:0] random_data(input int kind);
    random_data = $random(seed);
    case (kind)
      FLUSH: random_data[0] = 1'b1;
      FLUSH_ZERO: random_data[0] = 1'b0;
      DEBUG_READ: random_data[31:12] = '0;
      default: ;
    endcase
  endfunction

  task random_access(input int kind);
    int number;
    number = draw(8);
    access(kind, number, random_data(kind));
  endtask

  task prepare_follower(input int kind);
    follow = 1'b1;
    follow_kind = kind;
    follow_number = draw(8);
    follow_data = random_data(kind);
  endtask

  function automatic int earlier_kind();
    case (draw(12))
      0, 1:    earlier_kind = CTRL_WRITE;
      2:       earlier_kind = CTRL_READ;
      3:       earlier_kind = draw(2) ? STATUS_READ : DEBUG_DATA_READ;
      4:       earlier_kind = FLUSH_ZERO;
      5, 6, 7: earlier_kind = EVENT_READ;
      8:       earlier_kind = EVENT_WRITE;
      9, 10:   earlier_kind = DEBUG_READ;
      default: earlier_kind = FLUSH;
    endcase
  endfunction

  function automatic int core_kind();
    case (draw(20))
      0, 1, 2, 3, 4, 5, 6, 7: core_kind = EVENT_READ;
      8, 9, 10:               core_kind = EVENT_WRITE;
      11, 12, 13, 14, 15:     core_kind = DEBUG_READ;
      default:                core_kind = FLUSH;
    endcase
  endfunction

  function automatic int delay_bucket(input real delay);
    delay_bucket = $rtoi(delay / 0.25);
    if (delay_bucket >= DELAY_BUCKETS)
      delay_bucket = DELAY_BUCKETS - 1;
  endfunction

  // A reset edge is moved until it, and its arrival past the given wire, lie 20 ps clear of every fabric edge, so
  // that the edge counts of the rules are not decided by a race. The fabric clock keeps its period within a trial.
  function automatic bit near_fabric_edge(input real moment);
    real phase;
    phase = moment - fabric_edge_time;
    phase = phase - FABRIC_PERIOD * $floor(phase / FABRIC_PERIOD);
    near_fabric_edge = phase < EDGE_MARGIN || phase > FABRIC_PERIOD - EDGE_MARGIN;
  endfunction

  task clear_of_fabric_edge(input real wire_delay);
    while (near_fabric_edge($realtime) || near_fabric_edge($realtime + wire_delay))
      #0.01;
  endtask

  task settle();
    wait (pulse_done === 1'b1 && core_rst_n === 1'b1 && fabric_rst_n === 1'b1);
    wait (running === 1'b1);
    repeat (12) @(posedge fabric_clk);
  endtask

  task recover();
    disable core_trial.launch_core;
    disable pair_trial.launch_pair;
    disable pair_trial.watch_answer;
    disable fabric_trial.launch_fabric;
    disable slow_trial.launch_slow;
    follow = 1'b0;
    data_phase = 1'b0;
    address_held = 1'b0;
    hsel = 1'b0;
    htrans = 2'b00;
    core_rst_n = 1'b0;
    fabric_rst_n = 1'b0;
    #40;
    core_rst_n = 1'b1;
    fabric_rst_n = 1'b1;
    pulse_done = 1'b1;
    expected_ctrl = 5'h1F;
    settle();
  endtask

  task begin_trial(input int trial, input string family);
    trial_index = trial;
    trial_family = family;
    fall_edge = NEVER;
    rise_edge = NEVER;
    wire_fall_edge = NEVER;
    fall_time = -1.0;
    rise_time = -1.0;
    harness.core_wire_delay = draw(1112) / 1000.0;
    harness.fabric_wire_delay = draw(1112) / 1000.0;
    fabric_stretch = draw(2500) / 1000.0;
    core_stretch = draw($rtoi(core_period * 1000.0)) / 1000.0;
    repeat (4) @(posedge fabric_clk);
  endtask

  function automatic real core_pulse_width();
    if (draw(3) == 0)
      core_pulse_width = 0.05 + draw(2450) / 1000.0;
    else if (draw(2) == 0)
      core_pulse_width = 2.5 + draw(27500) / 1000.0;
    else
      core_pulse_width = 30.0 + draw(270000) / 1000.0;
  endfunction

  task core_trial(input int trial);
    int tested;
    begin_trial(trial, "core");
    trial_bucket = delay_bucket(harness.core_wire_delay);
    trials_in[trial_bucket] = trials_in[trial_bucket] + 1;
    repeat (1 + draw(2)) begin
      random_access(earlier_kind());
      judge("earlier");
    end

    // core reset at a random moment of the tested access's data phase
    tested = core_kind();
    pulse_width = core_pulse_width();
    pulse_done = 1'b0;
    fork
      begin : launch_core
        @(sampled);
        #(draw(1000) * shortest[FAST][tested] / 1000.0);
        clear_of_fabric_edge(harness.core_wire_delay);
        core_rst_n = 1'b0;
        #(pulse_width);
        clear_of_fabric_edge(0.0);
        core_rst_n = 1'b1;
        pulse_done = 1'b1;
      end
    join_none
    random_access(tested);
    tested_count = tested_count + 1;
    tested_landed = tested_landed + (fall_time > sample_time && fall_time < finish_time ? 1 : 0);
    tested_error = tested_error + (outcome == ERROR ? 1 : 0);
    tested_okay = tested_okay + (outcome == OKAY ? 1 : 0);
    judge("tested");

    // the next access, while the subordinate may still see the reset
    random_access(core_kind());
    next_error = next_error + (outcome == ERROR ? 1 : 0);
    next_okay = next_okay + (outcome == OKAY ? 1 : 0);
    judge("next");
    settle();
  endtask

  int  pair_reached = 0;
  int  pair_second_error = 0;
  real pair_earliest = 1.0e9;
  real pair_latest = -1.0e9;
  int  answer_fall_edge = NEVER;

  // Two core-domain accesses back to back, the core reset falling from 6 ns before to 4 ns after the fourth fabric
  // edge past the first one's answer, where its data phase normally ends. The second waits in its data phase for
  // the first one's acknowledge to fall, and counts as reached when the subordinate sees the reset no later than
  // the first cycle in which it can find that acknowledge low.
  task pair_trial(input int trial);
    int  first_kind;
    real offset;
    real first_finish;
    begin_trial(trial, "back-to-back");
    trial_bucket = BACK_TO_BACK;
    trials_in[trial_bucket] = trials_in[trial_bucket] + 1;
    repeat (draw(2)) begin
      random_access(earlier_kind());
      judge("earlier");
    end

    first_kind = core_kind();
    pulse_width = core_pulse_width();
    offset = -6.0 + draw(10001) / 1000.0;
    answer_fall_edge = NEVER;
    pulse_done = 1'b0;
    fork
      begin : launch_pair
        @(sampled);
        @(posedge acknowledge);
        #(fabric_edge_time + 4 * FABRIC_PERIOD + offset - $realtime);
        clear_of_fabric_edge(harness.core_wire_delay);
        core_rst_n = 1'b0;
        #(pulse_width);
        clear_of_fabric_edge(0.0);
        core_rst_n = 1'b1;
        pulse_done = 1'b1;
      end
      begin : watch_answer
        @(sampled);
        @(posedge acknowledge);
        @(negedge acknowledge);
        answer_fall_edge = fabric_edge + 1;
      end
    join_none
    prepare_follower(core_kind());
    random_access(first_kind);
    first_finish = finish_time;
    judge("first");
    follow_access();
    if (outcome == OKAY || outcome == ERROR) begin
      if (sample_edge < seen_edge() && seen_edge() <= answer_low_cycle())
        pair_reached = pair_reached + 1;
      pair_second_error = pair_second_error + (outcome == ERROR ? 1 : 0);
    end
    judge("second");
    wait (pulse_done === 1'b1);
    if (fall_time - first_finish < pair_earliest)
      pair_earliest = fall_time - first_finish;
    if (fall_time - first_finish > pair_latest)
      pair_latest = fall_time - first_finish;
    settle();
    disable watch_answer;
  endtask

  // the acknowledge is read through two flops
  function automatic int answer_low_cycle();
    answer_low_cycle = answer_fall_edge == NEVER ? NEVER : answer_fall_edge + 1;
  endfunction

  task fabric_trial(input int trial);
    bit cut;
    int kind;
    begin_trial(trial, "fabric");
    if (draw(4) == 0)
      pulse_width = 0.05 + draw($rtoi(FABRIC_RESET_MINIMUM * 1000.0) - 60) / 1000.0;
    else if (draw(2) == 0)
      pulse_width = FABRIC_RESET_MINIMUM + 0.01 + draw(6000) / 1000.0;
    else
      pulse_width = 12.0 + draw(188000) / 1000.0;
    trial_bucket = pulse_width < FABRIC_RESET_MINIMUM ? UNDER_MINIMUM
                                                      : DELAY_BUCKETS + delay_bucket(harness.fabric_wire_delay);
    trials_in[trial_bucket] = trials_in[trial_bucket] + 1;
    repeat (1 + draw(2)) begin
      random_access(earlier_kind());
      judge("earlier");
    end

    // fabric reset in the data phase of an access to the core domain, or on an idle bus
    cut = draw(2);
    kind = core_kind();
    pulse_done = 1'b0;
    fork
      begin : launch_fabric
        if (cut) begin
          @(sampled);
          #(draw(1000) * shortest[FAST][kind] / 1000.0);
        end else begin
          #(draw(5000) / 1000.0);
        end
        clear_of_fabric_edge(0.0);
        fabric_rst_n = 1'b0;
        #(pulse_width);
        clear_of_fabric_edge(0.0);
        fabric_rst_n = 1'b1;
        pulse_done = 1'b1;
      end
    join_none
    if (cut) begin
      random_access(kind);
      judge("cut");
    end
    wait (pulse_done === 1'b1);
    expected_ctrl = 5'h1F;

    // an access in the first fabric cycle after the release, then one more
    present_now = fabric_edge == release_edge;
    random_access(draw(10) == 0 ? CTRL_READ : core_kind());
    judge("first");
    random_access(earlier_kind());
    judge("second");
    settle();
  endtask

  int slow_aimed = 0;
  int slow_reached = 0;
  int slow_prompt = 0;

  function automatic int width_bucket(input real width);
    width_bucket = $rtoi((width - 0.3) / 0.55);
    if (width_bucket >= WIDTH_BUCKETS)
      width_bucket = WIDTH_BUCKETS - 1;
  endfunction

  function automatic bit answered_between(input real start, input real finish);
    answered_between = 1'b0;
    for (int index = answers - 1; index >= 0 && answer_time[index] > start; index--)
      answered_between |= answer_time[index] < finish;
  endfunction

  // With the core clock at 400 MHz, a fabric reset of 0.3 to 2.5 ns lands on an access waiting for the core domain,
  // anywhere in its data phase or from 8 ns before to 3 ns after the core's answer falls due, and a FLUSH or
  // DEBUG_READ follows in the first fabric cycle after the release. A trial counts as reached when the core domain
  // raised an answer after the reset fell and before that FLUSH or DEBUG_READ was sampled.
  task slow_trial(input int trial);
    int kind;
    bit aim;
    begin_trial(trial, "slow core");
    pulse_width = 0.3 + draw(2201) / 1000.0;
    trial_bucket = SLOW_CORE + width_bucket(pulse_width);
    trials_in[trial_bucket] = trials_in[trial_bucket] + 1;
    repeat (draw(2)) begin
      random_access(earlier_kind());
      judge("earlier");
    end

    kind = core_kind();
    aim = draw(2);
    slow_aimed = slow_aimed + aim;
    pulse_done = 1'b0;
    fork
      begin : launch_slow
        real due;
        @(sampled);
        if (!aim) begin
          #(draw(1000) * shortest[SLOW][kind] / 1000.0);
        end else if (kind == EVENT_READ || kind == EVENT_WRITE) begin
          fork
            @(posedge harness.request);
            #(HANG_CYCLES * FABRIC_PERIOD);
          join_any
          disable fork;
          #(draw(16000) / 1000.0);
        end else begin
          fork
            @(op_started);
            #(HANG_CYCLES * FABRIC_PERIOD);
          join_any
          disable fork;
          due = op_done_due - 8.0 + draw(11001) / 1000.0;
          if (due > $realtime)
            #(due - $realtime);
        end
        clear_of_fabric_edge(0.0);
        fabric_rst_n = 1'b0;
        #(pulse_width);
        clear_of_fabric_edge(0.0);
        fabric_rst_n = 1'b1;
        pulse_done = 1'b1;
      end
    join_none
    random_access(kind);
    judge("cut");
    wait (pulse_done === 1'b1);
    expected_ctrl = 5'h1F;

    present_now = fabric_edge == release_edge;
    random_access(draw(2) ? FLUSH : DEBUG_READ);
    slow_prompt = slow_prompt + (present_edge == release_edge ? 1 : 0);
    slow_reached = slow_reached + answered_between(fall_time, sample_time);
    judge("first");
    random_access(earlier_kind());
    judge("second");
    settle();
  endtask

  int  total [0:CLASSES-1];
  int  trials_total;
  bit  pass;

  task summary();
    string line;
    for (int bucket = 0; bucket < BUCKETS; bucket++) begin
      if (bucket < DELAY_BUCKETS)
        line = $sformatf("core reset, wire delay %.2f to %.2f ns", 0.25 * bucket,
                         bucket == DELAY_BUCKETS - 1 ? 1.111 : 0.25 * (bucket + 1));
      else if (bucket < UNDER_MINIMUM)
        line = $sformatf("fabric reset, wire delay %.2f to %.2f ns", 0.25 * (bucket - DELAY_BUCKETS),
                         bucket == UNDER_MINIMUM - 1 ? 1.111 : 0.25 * (bucket - DELAY_BUCKETS + 1));
      else if (bucket == UNDER_MINIMUM)
        line = "fabric reset under five core cycles";
      else if (bucket == BACK_TO_BACK)
        line = "core reset at the end of the first of two back-to-back accesses";
      else
        line = $sformatf("fabric reset of %.2f to %.2f ns, core clock 400 MHz", 0.3 + 0.55 * (bucket - SLOW_CORE),
                         0.3 + 0.55 * (bucket - SLOW_CORE + 1));
      $display("HANDSHAKE RESET %s: trials %0d, okay-without-answer %0d, wrong-data %0d, ", line, trials_in[bucket],
               counts[bucket][OKAY_WITHOUT_ANSWER], counts[bucket][WRONG_DATA],
               "hangs %0d, wrong-ending %0d, protocol %0d", counts[bucket][HANGS], counts[bucket][WRONG_ENDING],
               counts[bucket][PROTOCOL]);
      trials_total = trials_total + trials_in[bucket];
      for (int class_index = 0; class_index < CLASSES; class_index++)
        total[class_index] = total[class_index] + counts[bucket][class_index];
    end
    $display("HANDSHAKE RESET tested accesses %0d, core reset fell in the data phase of %0d, ", tested_count,
             tested_landed, "%0d ended ERROR, %0d OKAY; next accesses %0d ERROR, %0d OKAY", tested_error, tested_okay,
             next_error, next_okay);
    $display("HANDSHAKE RESET back-to-back: second access waiting for the first one's acknowledge when the reset ",
             "was seen %0d, second ended ERROR %0d; core reset fell from %.3f to %.3f ns around the first one's end",
             pair_reached, pair_second_error, pair_earliest, pair_latest);
    $display("HANDSHAKE RESET 400 MHz core: fabric resets aimed at the answer %0d, next access presented in the ",
             slow_aimed, "first cycle after the release %0d, answer raised after the reset fell and before that ",
             slow_prompt, "access was sampled %0d", slow_reached);
    $display("HANDSHAKE RESET: trials %0d, okay-without-answer %0d, wrong-data %0d, hangs %0d, ", trials_total,
             total[OKAY_WITHOUT_ANSWER], total[WRONG_DATA], total[HANGS], "wrong-ending %0d, protocol %0d",
             total[WRONG_ENDING], total[PROTOCOL]);
    pass = trials_total == CORE_TRIALS + PAIR_TRIALS + FABRIC_TRIALS + SLOW_TRIALS &&
           tested_landed >= CORE_TRIALS * 9 / 10 && tested_error > 0 && pair_reached >= PAIR_TRIALS / 10 &&
           slow_prompt == SLOW_TRIALS && slow_reached >= SLOW_TRIALS / 10;
    for (int class_index = 0; class_index < CLASSES; class_index++)
      pass &= total[class_index] == 0;
    if (tested_landed < CORE_TRIALS * 9 / 10 || tested_error == 0)
      $display("HANDSHAKE RESET too few core resets reached a waiting access");
    if (pair_reached < PAIR_TRIALS / 10)
      $display("HANDSHAKE RESET too few core resets reached an access waiting for the acknowledge to fall");
    if (slow_reached < SLOW_TRIALS / 10)
      $display("HANDSHAKE RESET too few fabric resets reached an answer in flight");
    if (slow_prompt != SLOW_TRIALS)
      $display("HANDSHAKE RESET not every access after a short fabric reset came in the first cycle after it");
    if (pass)
      $display("HANDSHAKE RESET PASS");
    else
      $display("HANDSHAKE RESET FAIL");
  endtask

  // shortest data phases at the current core clock, where the tested resets land
  task calibrate();
    for (int kind = EVENT_READ; kind <= FLUSH; kind++)
      repeat (3) begin
        random_access(kind);
        judge("calibration");
      end
    for (int kind = EVENT_READ; kind <= FLUSH; kind++)
      if (shortest[core_clock][kind] > 1.0e8) begin
        $display("HANDSHAKE RESET calibration: no %s completed", kind_name(kind));
        $display("HANDSHAKE RESET FAIL");
        $finish;
      end
  endtask

  initial begin
    if (!$value$plusargs("seed=%d", seed))
      seed = 7;
    for (int bucket = 0; bucket < BUCKETS; bucket++) begin
      trials_in[bucket] = 0;
      shown[bucket] = 0;
      for (int class_index = 0; class_index < CLASSES; class_index++)
        counts[bucket][class_index] = 0;
    end
    for (int class_index = 0; class_index < CLASSES; class_index++)
      total[class_index] = 0;
    for (int kind = 0; kind < KINDS; kind++) begin
      shortest[FAST][kind] = 1.0e9;
      shortest[SLOW][kind] = 1.0e9;
    end
    trials_total = 0;

    // The resets fall just after time 0, because a value set at time 0 reaches no always block as an edge.
    #0.1;
    core_rst_n = 1'b0;
    fabric_rst_n = 1'b0;
    #30;
    core_rst_n = 1'b1;
    fabric_rst_n = 1'b1;
    settle();

    calibrate();
    for (int trial = 0; trial < CORE_TRIALS; trial++)
      core_trial(trial);
    for (int trial = 0; trial < PAIR_TRIALS; trial++)
      pair_trial(trial);
    for (int trial = 0; trial < FABRIC_TRIALS; trial++)
      fabric_trial(trial);

    use_core_clock(SLOW);
    calibrate();
    for (int trial = 0; trial < SLOW_TRIALS; trial++)
      slow_trial(trial);
    summary();
    $finish;
  end

  initial begin
    #3ms;
    $display("HANDSHAKE RESET time limit reached at %.3f ns", $realtime);
    $display("HANDSHAKE RESET FAIL");
    $finish;
  end

endmodule
