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
  localparam int FABRIC_TRIALS = 100;
  localparam int STARTUP_CYCLES = 96;
  localparam int HANG_CYCLES = 800;
  localparam int RECORDS = 20000;
  localparam int SHOWN_MISSES = 20;
  localparam int NEVER = 1 << 28;
  localparam real FABRIC_PERIOD = 2.5;
  localparam real FABRIC_RESET_MINIMUM = 5 * 1.111;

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

  // Core trials are bucketed by the core reset's wire delay and fabric trials by the fabric reset's. Fabric pulses
  // shorter than five core cycles go to a bucket of their own, because the integration notes allow a FLUSH or
  // DEBUG_READ right after them to end OKAY early, so only hangs and protocol misses count there.
  localparam int DELAY_BUCKETS = 5;
  localparam int UNDER_MINIMUM = 2 * DELAY_BUCKETS;
  localparam int BUCKETS = UNDER_MINIMUM + 1;

  integer seed;

  function automatic int draw(input int range);
    draw = $unsigned($random(seed)) % range;
  endfunction

  // clocks, whose phases move by a stretched low phase between trials
  logic fabric_clk = 1'b0;
  logic core_clk = 1'b0;
  real fabric_stretch = 0.0;
  real core_stretch = 0.0;

  always begin
    #1.25 fabric_clk = ~fabric_clk;
    if (!fabric_clk && fabric_stretch > 0.0) begin
      #(fabric_stretch);
      fabric_stretch = 0.0;
    end
  end

  always begin
    #0.556 core_clk = 1'b0;
    if (core_stretch > 0.0) begin
      #(core_stretch);
      core_stretch = 0.0;
    end
    #0.555 core_clk = 1'b1;
  end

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
  int    shown = 0;
  int    trial_bucket = 0;
  int    trial_index = 0;
  string trial_family = "start";
  real   pulse_width = 0.0;
  logic  pulse_done = 1'b1;
  int    fall_edge = NEVER;
  int    rise_edge = NEVER;
  real   fall_time = -1.0;
  real   fall_fabric_edge = 0.0;
  real   fall_core_edge = 0.0;
  logic [4:0] expected_ctrl = 5'h1F;

  always @(negedge core_rst_n) begin
    fall_edge = fabric_edge + 1;
    rise_edge = NEVER;
    fall_time = $realtime;
    fall_fabric_edge = fabric_edge_time;
    fall_core_edge = core_edge_time;
  end

  always @(posedge core_rst_n)
    rise_edge = fabric_edge + 1;

  always @(negedge fabric_rst_n) begin
    fall_time = $realtime;
    fall_fabric_edge = fabric_edge_time;
    fall_core_edge = core_edge_time;
  end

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
    if (shown < SHOWN_MISSES) begin
      shown = shown + 1;
      $display("miss %s: %s trial %0d, %s; ", class_name(class_index), trial_family, trial_index, text,
               "last reset fell at %.3f ns for %.3f ns, ", fall_time, pulse_width,
               "fabric edge %.3f ns and core edge %.3f ns before it; ", fall_fabric_edge, fall_core_edge,
               "wire delays core %.3f ns, fabric %.3f ns", harness.core_wire_delay, harness.fabric_wire_delay);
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

  // manager, one transfer at a time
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

  task access(input int kind, input int number, input logic [31:0] data);
    int cycles;
    access_kind = kind;
    access_number = number;
    access_data = data;
    outcome = HUNG;
    @(posedge fabric_clk) #0.05;
    if (fabric_rst_n === 1'b1)
      bus_reset = 1'b0;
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
    hsel = 1'b0;
    htrans = 2'b00;
    hwdata = data;

    // data phase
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

  // The subordinate sees the core reset from the second or third fabric edge after its fall and the release from
  // the fourth or fifth after its rise. An ending is allowed when one of these four readings allows it. An access
  // sampled at the edge from which the reset is seen may be taken as sampled before it or while it is seen.
  function automatic bit ending_allowed(input int sample, input bit error, input int error_cycle);
    int seen;
    int released;
    int late_fall;
    int late_rise;
    ending_allowed = 1'b0;
    for (late_fall = 0; late_fall < 2; late_fall++)
      for (late_rise = 0; late_rise < 2; late_rise++) begin
        seen = fall_edge + 1 + late_fall;
        released = rise_edge == NEVER ? NEVER : rise_edge + 3 + late_rise;
        if (sample <= seen)
          ending_allowed |= !error || error_cycle == seen + 1;
        if (sample >= seen && sample <= released)
          ending_allowed |= released > sample + 3 ? error && error_cycle == sample + 4 : !error;
        if (sample > released)
          ending_allowed |= !error;
      end
  endfunction

  real shortest [0:KINDS-1];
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
    if (core_access ? !ending_allowed(sample_edge, outcome == ERROR, finish_edge - 2)
                    : outcome != OKAY || finish_edge - present_edge - 2 > 4)
      count_miss(WRONG_ENDING, {text, $sformatf(", subordinate sees the reset from edge %0d or %0d", fall_edge + 1,
                                                fall_edge + 2)});
    if (outcome == OKAY && core_access) begin
      if (!served(access_kind, access_number, access_data, sample_time, finish_time))
        count_miss(OKAY_WITHOUT_ANSWER, text);
      else if (access_kind == EVENT_READ && read_data !== served_response[31:0])
        count_miss(WRONG_DATA, {text, $sformatf(" with %h, answer %h", read_data, served_response)});
      else if (access_kind == DEBUG_READ && served_response !== served_result)
        count_miss(WRONG_DATA, {text, $sformatf(", answer %h, row data %h", served_response, served_result)});
      else if (role == "calibration" || role == "earlier")
        if (finish_time - sample_time < shortest[access_kind])
          shortest[access_kind] = finish_time - sample_time;
    end
    if (outcome == OKAY && access_kind == CTRL_READ && read_data !== {27'd0, expected_ctrl})
      count_miss(WRONG_DATA, {text, $sformatf(" with %h, CTRL %h", read_data, expected_ctrl)});
    if (outcome == OKAY && access_kind == CTRL_WRITE)
      expected_ctrl = access_data[4:0];
  endtask

  task random_access(input int kind);
    int number;
    logic [31:0] data;
    number = draw(8);
    data = $random(seed);
    case (kind)
      FLUSH: data[0] = 1'b1;
      FLUSH_ZERO: data[0] = 1'b0;
      DEBUG_READ: data[31:12] = '0;
      default: ;
    endcase
    access(kind, number, data);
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

  // Resets are moved 20 ps off a fabric edge, so that the edge counts of the rules are not decided by a race.
  task clear_of_fabric_edge();
    real since;
    since = $realtime - fabric_edge_time;
    if (since < 0.01 || since > FABRIC_PERIOD - 0.01)
      #0.02;
  endtask

  task settle();
    wait (pulse_done === 1'b1 && core_rst_n === 1'b1 && fabric_rst_n === 1'b1);
    wait (running === 1'b1);
    repeat (12) @(posedge fabric_clk);
  endtask

  task recover();
    disable core_trial.launch_core;
    disable fabric_trial.launch_fabric;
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
    fall_time = -1.0;
    harness.core_wire_delay = draw(1112) / 1000.0;
    harness.fabric_wire_delay = draw(1112) / 1000.0;
    fabric_stretch = draw(2500) / 1000.0;
    core_stretch = draw(1111) / 1000.0;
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
        #(draw(1000) * shortest[tested] / 1000.0);
        clear_of_fabric_edge();
        core_rst_n = 1'b0;
        #(pulse_width);
        clear_of_fabric_edge();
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
          #(draw(1000) * shortest[kind] / 1000.0);
        end else begin
          #(draw(5000) / 1000.0);
        end
        clear_of_fabric_edge();
        fabric_rst_n = 1'b0;
        #(pulse_width);
        clear_of_fabric_edge();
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
    random_access(draw(10) == 0 ? CTRL_READ : core_kind());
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
      else
        line = "fabric reset under five core cycles, only hangs and protocol counted";
      $display("HANDSHAKE RESET %s: trials %0d, okay-without-answer %0d, wrong-data %0d, ", line, trials_in[bucket],
               counts[bucket][OKAY_WITHOUT_ANSWER], counts[bucket][WRONG_DATA],
               "hangs %0d, wrong-ending %0d, protocol %0d", counts[bucket][HANGS], counts[bucket][WRONG_ENDING],
               counts[bucket][PROTOCOL]);
      trials_total = trials_total + trials_in[bucket];
      for (int class_index = 0; class_index < CLASSES; class_index++)
        if (bucket != UNDER_MINIMUM || class_index == HANGS || class_index == PROTOCOL)
          total[class_index] = total[class_index] + counts[bucket][class_index];
    end
    $display("HANDSHAKE RESET tested accesses %0d, core reset fell in the data phase of %0d, ", tested_count,
             tested_landed, "%0d ended ERROR, %0d OKAY; next accesses %0d ERROR, %0d OKAY", tested_error, tested_okay,
             next_error, next_okay);
    $display("HANDSHAKE RESET: trials %0d, okay-without-answer %0d, wrong-data %0d, hangs %0d, ", trials_total,
             total[OKAY_WITHOUT_ANSWER], total[WRONG_DATA], total[HANGS], "wrong-ending %0d, protocol %0d",
             total[WRONG_ENDING], total[PROTOCOL]);
    pass = trials_total == CORE_TRIALS + FABRIC_TRIALS && tested_landed >= CORE_TRIALS * 9 / 10 &&
           tested_error > 0;
    for (int class_index = 0; class_index < CLASSES; class_index++)
      pass &= total[class_index] == 0;
    if (tested_landed < CORE_TRIALS * 9 / 10 || tested_error == 0)
      $display("HANDSHAKE RESET too few core resets reached a waiting access");
    if (pass)
      $display("HANDSHAKE RESET PASS");
    else
      $display("HANDSHAKE RESET FAIL");
  endtask

  initial begin
    if (!$value$plusargs("seed=%d", seed))
      seed = 7;
    for (int bucket = 0; bucket < BUCKETS; bucket++) begin
      trials_in[bucket] = 0;
      for (int class_index = 0; class_index < CLASSES; class_index++)
        counts[bucket][class_index] = 0;
    end
    for (int class_index = 0; class_index < CLASSES; class_index++)
      total[class_index] = 0;
    for (int kind = 0; kind < KINDS; kind++)
      shortest[kind] = 1.0e9;
    trials_total = 0;

    // The resets fall just after time 0, because a value set at time 0 reaches no always block as an edge.
    #0.1;
    core_rst_n = 1'b0;
    fabric_rst_n = 1'b0;
    #30;
    core_rst_n = 1'b1;
    fabric_rst_n = 1'b1;
    settle();

    // shortest data phases, where the tested resets land
    for (int kind = EVENT_READ; kind <= FLUSH; kind++)
      repeat (3) begin
        random_access(kind);
        judge("calibration");
      end
    for (int kind = EVENT_READ; kind <= FLUSH; kind++)
      if (shortest[kind] > 1.0e8) begin
        $display("HANDSHAKE RESET calibration: no %s completed", kind_name(kind));
        $display("HANDSHAKE RESET FAIL");
        $finish;
      end

    for (int trial = 0; trial < CORE_TRIALS; trial++)
      core_trial(trial);
    for (int trial = 0; trial < FABRIC_TRIALS; trial++)
      fabric_trial(trial);
    summary();
    $finish;
  end

  initial begin
    #2ms;
    $display("HANDSHAKE RESET time limit reached at %.3f ns", $realtime);
    $display("HANDSHAKE RESET FAIL");
    $finish;
  end

endmodule
