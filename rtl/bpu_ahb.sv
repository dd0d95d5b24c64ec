module bpu_ahb (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_rst_n,

  // AHB-Lite subordinate
  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic [31:0] hrdata,
  output logic        hreadyout,
  output logic        hresp,

  // registers
  output logic [4:0]  ctrl,
  input  logic        running,

  // request to the core domain
  output logic        request,
  output logic        request_counter,
  output logic        request_clear,
  output logic [2:0]  request_event,
  output logic [3:0]  request_macro,
  output logic [7:0]  request_row,

  output logic        link,

  // answer from the core domain
  input  logic        core_link,
  input  logic        acknowledge,
  input  logic [63:0] response
);

  localparam logic [4:0] CTRL_RESET = 5'h1F;

  typedef enum logic [1:0] {
    IDLE,
    ISSUE,
    PENDING,
    ERROR
  } state_t;

  // Kept in its binary code, in which every value is a state, so that no code can lock the bus.
  (* fsm_encoding = "none" *) state_t state;
  state_t next_state;

  logic        acknowledge_sync;
  logic        core_link_sync;
  logic        reset_seen;
  logic        issue_ready;
  logic        running_sync;
  logic        core_ready;
  logic [1:0]  issue_wait;
  logic        hready_register;
  logic        hresp_register;
  logic        ctrl_write_pending;
  logic [63:0] debug_data;
  logic [31:0] read_data;

  logic [1:0]  hold;
  logic        holding;
  logic [11:0] held_address;
  logic        held_write;
  logic [2:0]  held_size;
  logic [11:0] address;
  logic        write;
  logic [2:0]  size;

  logic        sample;
  logic        start_access;
  logic        word_access;
  logic        at_ctrl;
  logic        at_status;
  logic        at_flush;
  logic        at_debug_read;
  logic        at_debug_low;
  logic        at_debug_high;
  logic        at_event;
  logic        local_read;
  logic        ctrl_write;
  logic        core_access;
  logic        legal;
  logic        flush_skip;
  logic        core_lost;
  logic        issue;
  logic        complete;

  // synchronizers
  sync_2ff u_sync_acknowledge (
    .clk(clk),
    .data_in(acknowledge),
    .data_out(acknowledge_sync)
  );

  sync_2ff u_sync_running (
    .clk(clk),
    .data_in(running),
    .data_out(running_sync)
  );

  sync_2ff u_sync_core_link (
    .clk(clk),
    .data_in(core_link),
    .data_out(core_link_sync)
  );

  // the core reset is read here as data, so its copy from the reset synchronizer is synchronized once more
  sync_2ff u_sync_core_reset (
    .clk(clk),
    .data_in(core_rst_n),
    .data_out(core_ready)
  );

  // address phase
  assign sample = hsel && htrans[1] && hready;

  always_ff @(posedge clk) begin
    if (sample) begin
      held_address <= haddr;
      held_write <= hwrite;
      held_size <= hsize;
    end
  end

  // The synchronizer keeps the subordinate in reset for two cycles after
  // fabric_rst_n rises, and a master may start a transfer in the first of
  // them. A transfer sampled in the last two reset cycles is therefore held
  // in its data phase and decoded from the copy once the reset has ended.
  // One sampled earlier stalls one cycle and is then ignored.
  always_ff @(posedge clk) begin
    if (!rst_n)
      hold <= {hold[0], sample};
    else
      hold <= '0;
  end

  assign holding = hold[0] || hold[1];
  assign address = holding ? held_address : haddr;
  assign write = holding ? held_write : hwrite;
  assign size = holding ? held_size : hsize;
  assign start_access = (sample && state == IDLE) || holding;

  // decode
  assign word_access = size == 3'd2 && address[1:0] == 2'd0;
  assign at_ctrl = address[11:2] == 10'h000;
  assign at_status = address[11:2] == 10'h001;
  assign at_flush = address[11:2] == 10'h002;
  assign at_debug_read = address[11:2] == 10'h003;
  assign at_debug_low = address[11:2] == 10'h004;
  assign at_debug_high = address[11:2] == 10'h005;
  assign at_event = address[11:5] == 7'h01;
  assign local_read = !write && (at_ctrl || at_status || at_debug_low || at_debug_high);
  assign ctrl_write = write && at_ctrl;
  assign core_access = at_event || (write && (at_flush || at_debug_read));
  assign legal = word_access && (local_read || ctrl_write || core_access);

  // local read data, with CTRL bypassed from a write still in its data phase
  always_comb begin
    read_data = '0;
    if (at_ctrl)
      read_data[4:0] = ctrl_write_pending ? hwdata[4:0] : ctrl;
    if (at_status)
      read_data[0] = running_sync && core_ready;
    if (at_debug_low)
      read_data = debug_data[31:0];
    if (at_debug_high)
      read_data = debug_data[63:32];
  end

  // data phase of an access to the core domain
  // The request and acknowledge return to zero between accesses, and either reset only returns them to zero.
  // A request is raised once the previous acknowledge is seen low and ends only on a high one, so an
  // acknowledge cleared by a core reset is never taken as the answer, whichever crossing arrives first.
  assign flush_skip = state == ISSUE && !request_counter && request_clear && !hwdata[0];
  assign issue = state == ISSUE && !flush_skip && core_ready && reset_seen && core_link_sync && !acknowledge_sync;
  assign complete = state == PENDING && core_ready && acknowledge_sync;

  // An access that finds the core in reset waits three cycles before it is
  // refused, because the core reset is still seen here for four cycles after
  // it ends and an access in the first cycle after it must go through. One
  // that saw the core out of reset is refused at once.
  assign core_lost = !core_ready && (state == PENDING || (state == ISSUE && (issue_wait == 2'd3 || issue_ready)));

  always_comb begin
    next_state = state;
    case (state)
      IDLE: begin
        if (start_access && !legal)
          next_state = ERROR;
        else if (start_access && core_access)
          next_state = ISSUE;
      end
      ISSUE: begin
        if (flush_skip)
          next_state = IDLE;
        else if (core_lost)
          next_state = ERROR;
        else if (issue)
          next_state = PENDING;
      end
      PENDING: begin
        if (core_lost)
          next_state = ERROR;
        else if (complete)
          next_state = IDLE;
      end
      default:
        next_state = IDLE;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      issue_wait <= '0;
      issue_ready <= 1'b0;
      hready_register <= !sample && !hold[0];
      hresp_register <= 1'b0;
    end else begin
      state <= next_state;
      if (state != ISSUE)
        issue_wait <= '0;
      else if (issue_wait != 2'd3)
        issue_wait <= issue_wait + 2'd1;
      if (state != ISSUE)
        issue_ready <= 1'b0;
      else if (core_ready)
        issue_ready <= 1'b1;
      hready_register <= next_state == IDLE;
      hresp_register <= next_state == ERROR || state == ERROR;
    end
  end

  // The reset reaches the bus at once, not at the next edge. In reset only a transfer sampled at the last edge
  // stalls the bus, because hold[1] can carry a power-up value through the first edge of the reset.
  assign hreadyout = hready_register || (!rst_n && !hold[0]);
  assign hresp = hresp_register && rst_n;

  // CTRL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctrl <= CTRL_RESET;
      ctrl_write_pending <= 1'b0;
    end else begin
      ctrl_write_pending <= start_access && legal && ctrl_write;
      if (ctrl_write_pending)
        ctrl <= hwdata[4:0];
    end
  end

  // held request, changed only while nothing is outstanding
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_counter <= 1'b0;
      request_clear <= 1'b0;
      request_event <= '0;
      request_macro <= '0;
      request_row <= '0;
    end else begin
      if (start_access && legal && core_access) begin
        request_counter <= at_event;
        request_clear <= write && !at_debug_read;
        request_event <= address[4:2];
      end
      if (issue) begin
        request_macro <= hwdata[3:0];
        request_row <= hwdata[11:4];
      end
    end
  end

  // An answer that the core domain sends before it sees a fabric reset can arrive after a short one has ended.
  // The core domain drops its link at the edge at which it clears that answer, so after a fabric reset a
  // request is raised only once the core's link has been seen low and then high.
  always_ff @(posedge clk) begin
    if (!core_link_sync)
      reset_seen <= 1'b1;
    else if (!rst_n)
      reset_seen <= 1'b0;
  end

  // The link tells the core domain that a core reset has been seen here. It falls at the edge that
  // withdraws a request sent before the reset was seen, and the core domain takes no request after its
  // own reset until the link has fallen and risen again.
  always_ff @(posedge clk) begin
    if (!rst_n || !core_ready) begin
      link <= 1'b0;
      request <= 1'b0;
    end else begin
      link <= 1'b1;
      if (issue)
        request <= 1'b1;
      else if (complete)
        request <= 1'b0;
    end
  end

  // read data and the debug word
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hrdata <= '0;
      debug_data <= '0;
    end else begin
      if (start_access && legal && local_read)
        hrdata <= read_data;
      else if (complete && request_counter)
        hrdata <= response[31:0];
      if (complete && !request_counter && !request_clear)
        debug_data <= response;
    end
  end

endmodule
