`timescale 1ns/1ps
`include "split.vh"

module csr_reset_split_tb;

  localparam LOADS = `SPLIT_LOADS;
  localparam COUNT = `SPLIT_ASSIGNMENTS;

  reg clk = 1'b0;
  always #0.5555 clk = ~clk;

  reg rst_n = 1'b0;
  reg [LOADS-1:0] fabric_rst_n = {LOADS{1'b0}};
  reg [4:0] ctrl = 5'h1F;
  reg request = 1'b0;
  reg fabric_link = 1'b0;
  reg request_counter = 1'b0;
  reg request_clear = 1'b0;
  reg [2:0] request_event = 3'd0;
  reg [3:0] request_macro = 4'd0;
  reg [7:0] request_row = 8'd0;
  reg op_done = 1'b0;
  reg [63:0] op_data = 64'd0;

  wire [4:0] enable;
  wire acknowledge;
  wire [63:0] response;
  wire op_valid;
  wire op_flush;
  wire [3:0] op_macro;
  wire [7:0] op_row;

  bpu_csr_split dut (
    .clk(clk),
    .rst_n(rst_n),
    .fabric_rst_n(fabric_rst_n),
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
    .link(),
    .acknowledge(acknowledge),
    .response(response),
    .op_valid(op_valid),
    .op_flush(op_flush),
    .op_macro(op_macro),
    .op_row(op_row),
    .op_done(op_done),
    .op_data(op_data),
    .running(1'b1),
    .events(8'd0)
  );

  // The table operations of bpu_core, one at a time: each ends six cycles after its op_valid, or once core_hold
  // is released. A second op_valid while one runs is an error.
  reg core_hold = 1'b0;
  reg core_busy = 1'b0;
  reg core_overlap = 1'b0;
  reg [11:0] core_target = 12'd0;
  integer core_wait = 0;

  always @(posedge clk) begin
    op_done <= 1'b0;
    if (op_valid === 1'b1) begin
      if (core_busy)
        core_overlap <= 1'b1;
      core_busy <= 1'b1;
      core_target <= {op_macro, op_row};
      core_wait <= 0;
    end else if (core_busy && core_wait < 6) begin
      core_wait <= core_wait + 1;
    end else if (core_busy && !core_hold) begin
      op_done <= 1'b1;
      op_data <= {40'hD0D0D0D0D0, 12'd0, core_target};
      core_busy <= 1'b0;
    end
  end

  // the fabric side of the handshake: the request is held a cycle before it is raised, and dropped once answered
  reg answered;
  reg [63:0] answer;
  integer waits;

  task raise_request(input counter, input clear, input [2:0] number, input [11:0] target);
    begin
      @(negedge clk);
      request_counter = counter;
      request_clear = clear;
      request_event = number;
      {request_macro, request_row} = target;
      @(negedge clk);
      request = 1'b1;
    end
  endtask

  task acknowledged(input integer limit);
    begin
      waits = 0;
      while (acknowledge !== 1'b1 && waits < limit) begin
        @(negedge clk);
        waits = waits + 1;
      end
      answered = acknowledge === 1'b1;
      answer = response;
      request = 1'b0;
      while (acknowledge !== 1'b0 && waits < limit + 10) begin
        @(negedge clk);
        waits = waits + 1;
      end
      if (acknowledge !== 1'b0)
        answered = 1'b0;
    end
  endtask

  reg [LOADS-1:0] masks [0:COUNT-1];
  reg [LOADS-1:0] mask;
  reg [1023:0] assignment_file;
  integer assignment;
  integer passed;
  integer kind;
  integer offset;

  initial begin
    if (!$value$plusargs("assignments=%s", assignment_file)) begin
      $display("no +assignments file");
      $finish;
    end
    $readmemh(assignment_file, masks);
    passed = 0;
    for (assignment = 0; assignment < COUNT; assignment = assignment + 1) begin : one
      mask = masks[assignment];
      kind = assignment % 3;
      offset = (assignment / 3) % 4;

      // both resets, then the handshake settles
      rst_n = 1'b0;
      fabric_rst_n = {LOADS{1'b0}};
      request = 1'b0;
      fabric_link = 1'b0;
      ctrl = 5'h1F;
      core_hold = 1'b0;
      repeat (4) @(posedge clk);
      #0.1;
      rst_n = 1'b1;
      fabric_rst_n = {LOADS{1'b1}};
      repeat (3) @(posedge clk);
      #0.1 fabric_link = 1'b1;
      core_busy = 1'b0;
      core_overlap = 1'b0;
      repeat (10) @(posedge clk);

      // A debug read or a flush waits for bpu_core when the fall comes, or a counter read is accepted and
      // answered around the edge of the fall.
      core_hold = kind != 2;
      case (kind)
        0: raise_request(1'b0, 1'b0, 3'd0, 12'h5A3);
        1: raise_request(1'b0, 1'b1, 3'd0, 12'h000);
        default: raise_request(1'b1, 1'b0, 3'd5, 12'h000);
      endcase
      if (kind != 2) begin
        waits = 0;
        while (!core_busy && waits < 12) begin
          @(negedge clk);
          waits = waits + 1;
        end
        if (!core_busy) begin
          $display("assignment %0d mask %b: no operation started before the fabric reset", assignment, mask);
          disable one;
        end
      end
      repeat (offset + 1) @(negedge clk);

      // The fall reaches the early loads before the next edge and the late ones after it. The fabric side then
      // drops its request and its link, and the operation in bpu_core ends a few cycles later.
      #0.25 fabric_rst_n = fabric_rst_n & ~mask;
      #0.4 fabric_rst_n = {LOADS{1'b0}};
      #1.0 request = 1'b0;
      fabric_link = 1'b0;
      ctrl = 5'h1F;
      repeat (3) @(posedge clk);
      core_hold = 1'b0;
      repeat (4) @(posedge clk);
      #0.1 fabric_rst_n = {LOADS{1'b1}};
      repeat (5) @(posedge clk);
      #0.1 fabric_link = 1'b1;
      repeat (10) @(posedge clk);
      @(negedge clk);
      if (acknowledge !== 1'b0 || core_busy || core_overlap) begin
        $display("assignment %0d mask %b: after the fabric reset acknowledge %b, operation running %b, overlap %b",
                 assignment, mask, acknowledge, core_busy, core_overlap);
        disable one;
      end

      // the handshake, the operations and the enables work again
      raise_request(1'b0, 1'b0, 3'd0, 12'h3C7);
      acknowledged(40);
      if (!answered || answer !== {40'hD0D0D0D0D0, 12'd0, 12'h3C7}) begin
        $display("assignment %0d mask %b: debug read after the fabric reset answered %0d with %h", assignment, mask,
                 answered, answer);
        disable one;
      end
      raise_request(1'b1, 1'b0, 3'd3, 12'h000);
      acknowledged(20);
      if (!answered || answer !== 64'd0) begin
        $display("assignment %0d mask %b: counter read after the fabric reset answered %0d with %h", assignment, mask,
                 answered, answer);
        disable one;
      end
      ctrl = 5'h0A;
      repeat (5) @(posedge clk);
      #0.1;
      if (enable !== 5'h0A || core_overlap) begin
        $display("assignment %0d mask %b: enable %h for CTRL 0A, overlap %b", assignment, mask, enable, core_overlap);
        disable one;
      end
      passed = passed + 1;
    end
    $display("reset split bench: %0d assignments, %0d passed", COUNT, passed);
    $finish;
  end

endmodule
