module bpu_csr (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        fabric_rst_n,
  input  logic        scan_en,

  // CTRL from the fabric domain
  input  logic [4:0]  ctrl,
  output logic [4:0]  enable,

  // request from the fabric domain
  input  logic        request,
  input  logic        request_counter,
  input  logic        request_clear,
  input  logic [2:0]  request_event,
  input  logic [3:0]  request_macro,
  input  logic [7:0]  request_row,
  input  logic        fabric_link,
  output logic        link,
  output logic        acknowledge,
  output logic [63:0] response,

  // table operations in bpu_core
  output logic        op_valid,
  output logic        op_flush,
  output logic [3:0]  op_macro,
  output logic [7:0]  op_row,
  input  logic        op_done,
  input  logic [63:0] op_data,
  input  logic        running,
  input  logic [7:0]  events
);

  localparam logic [4:0] CTRL_RESET = 5'h1F;

  // After a reset of either domain the fabric side can still raise its
  // request or change CTRL for one fabric cycle, and the synchronizer shows
  // that up to three core cycles later, so the handshake and the enables
  // wait four core cycles past the release.
  localparam int SETTLE_CYCLES = 4;

  logic [4:0]  ctrl_sync;
  logic        request_sync;
  logic        fabric_ready;
  logic        fabric_link_sync;
  logic        clear;
  logic [SETTLE_CYCLES-1:0] settle;
  logic        reset_seen;
  logic [SETTLE_CYCLES-1:0] link_settle;
  logic        open;
  logic        serving;
  logic        dispatched;
  logic        busy;
  logic        captured_counter;
  logic        captured_clear;
  logic [2:0]  captured_event;
  logic        accept;
  logic        start;
  logic        counter_done;
  logic        table_done;
  logic        counter_clear;
  logic [31:0] count [8];

  // enables
  for (genvar index = 0; index < 5; index++) begin : enable_bit
    sync_2ff u_sync_enable (
      .clk(clk),
      .data_in(ctrl[index]),
      .data_out(ctrl_sync[index])
    );
  end

  assign enable = link ? ctrl_sync : CTRL_RESET;

  // request handshake
  sync_2ff u_sync_request (
    .clk(clk),
    .data_in(request),
    .data_out(request_sync)
  );

  sync_2ff u_sync_link (
    .clk(clk),
    .data_in(fabric_link),
    .data_out(fabric_link_sync)
  );

  // the fabric reset is read here as data, so its copy from the reset synchronizer is synchronized once more
  sync_2ff u_sync_fabric_reset (
    .clk(clk),
    .data_in(fabric_rst_n),
    .data_out(fabric_ready)
  );

  assign clear = !rst_n || !fabric_ready;
  assign link = settle[SETTLE_CYCLES-1];
  assign accept = link && open && !serving && !acknowledge && request_sync;
  assign start = !clear && serving && !captured_counter && !dispatched && running && !busy;
  assign counter_done = !clear && serving && captured_counter;
  assign table_done = !clear && dispatched && op_done;
  assign counter_clear = counter_done && captured_clear;

  always_ff @(posedge clk) begin
    if (clear) begin
      settle <= '0;
      serving <= 1'b0;
      dispatched <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      settle <= {settle[SETTLE_CYCLES-2:0], 1'b1};
      if (accept)
        serving <= 1'b1;
      else if (counter_done || table_done)
        serving <= 1'b0;
      if (start)
        dispatched <= 1'b1;
      else if (table_done)
        dispatched <= 1'b0;
      if (counter_done || table_done)
        acknowledge <= 1'b1;
      else if (!request_sync)
        acknowledge <= 1'b0;
    end
  end

  // A request sent just before the AHB side saw a core reset can arrive after that reset has ended. The AHB
  // side withdraws it at the edge at which its link falls, so after a core reset a request is taken only once
  // the link has been seen low and then high for four cycles.
  always_ff @(posedge clk) begin
    if (!fabric_link_sync)
      reset_seen <= 1'b1;
    else if (!rst_n)
      reset_seen <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (!fabric_link_sync)
      link_settle <= '0;
    else
      link_settle <= {link_settle[SETTLE_CYCLES-2:0], 1'b1};
  end

  assign open = reset_seen && link_settle[SETTLE_CYCLES-1];

  // request copy, loaded once the synchronized request shows it is stable
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      captured_counter <= 1'b0;
      captured_clear <= 1'b0;
      captured_event <= '0;
      op_macro <= '0;
      op_row <= '0;
    end else if (accept) begin
      captured_counter <= request_counter;
      captured_clear <= request_clear;
      captured_event <= request_event;
      op_macro <= request_macro;
      op_row <= request_row;
    end
  end

  assign op_flush = captured_clear;

  // A fabric reset abandons the request but not the operation in bpu_core,
  // so busy follows bpu_core alone and the late op_done is dropped.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op_valid <= 1'b0;
      busy <= 1'b0;
    end else begin
      op_valid <= start;
      if (start)
        busy <= 1'b1;
      else if (op_done)
        busy <= 1'b0;
    end
  end

  // answer
  always_ff @(posedge clk) begin
    if (counter_done)
      response <= {32'd0, count[captured_event]};
    else if (table_done)
      response <= op_data;
  end

  // event counters
  for (genvar index = 0; index < 8; index++) begin : event_counter
    bpu_event_counter u_counter (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .strobe(events[index]),
      .clear(counter_clear && captured_event == 3'(index)),
      .count(count[index])
    );
  end

endmodule
