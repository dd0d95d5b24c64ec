`timescale 1ns/1ps
`include "split.vh"

module ahb_reset_split_tb;

  localparam LOADS = `SPLIT_LOADS;
  localparam COUNT = `SPLIT_ASSIGNMENTS;

  reg clk = 1'b0;
  always #1.25 clk = ~clk;

  reg rst_n = 1'b0;
  reg [LOADS-1:0] core_rst_n = {LOADS{1'b1}};
  reg hsel = 1'b0;
  reg [11:0] haddr = 12'd0;
  reg [1:0] htrans = 2'b00;
  reg hwrite = 1'b0;
  reg [2:0] hsize = 3'd2;
  reg [31:0] hwdata = 32'd0;
  reg running = 1'b1;
  reg acknowledge = 1'b0;
  reg core_link = 1'b0;
  reg [63:0] response = 64'd0;

  wire hready;
  wire [31:0] hrdata;
  wire hreadyout;
  wire hresp;
  wire [4:0] ctrl;
  wire request;
  wire link;
  wire request_counter;
  wire request_clear;
  wire [2:0] request_event;
  wire [3:0] request_macro;
  wire [7:0] request_row;

  // the subordinate is alone on the bus
  assign hready = hreadyout;

  bpu_ahb_split dut (
    .clk(clk),
    .rst_n(rst_n),
    .core_rst_n(core_rst_n),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(hwrite),
    .hsize(hsize),
    .hwdata(hwdata),
    .hready(hready),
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
    .link(link),
    .core_link(core_link),
    .acknowledge(acknowledge),
    .response(response)
  );

  // The core half of the handshake answers a request four cycles after it rises and drops the answer once the
  // request has dropped. It holds back while core_hold is set, and while the core domain is in reset, which
  // clears its acknowledge.
  reg core_hold = 1'b0;
  reg core_in_reset = 1'b0;
  integer core_wait = 0;

  always @(posedge clk) begin
    if (core_in_reset || core_hold || request !== 1'b1 || acknowledge) begin
      core_wait <= 0;
      if (request !== 1'b1)
        acknowledge <= 1'b0;
    end else if (core_wait < 4) begin
      core_wait <= core_wait + 1;
    end else begin
      response <= {20'hD0D0D, request_macro, request_row, 32'hC0DE0000 | request_event};
      acknowledge <= 1'b1;
      core_wait <= 0;
    end
  end

  // bus master
  reg error;
  reg ended;
  reg [31:0] read_data;
  integer waits;

  task idle;
    begin
      hsel = 1'b0;
      htrans = 2'b00;
      haddr = 12'd0;
      hwrite = 1'b0;
    end
  endtask

  // address phase at the next edge, then the data phase
  task address_phase(input write, input [11:0] address, input [31:0] data);
    begin
      @(negedge clk);
      hsel = 1'b1;
      htrans = 2'b10;
      haddr = address;
      hwrite = write;
      hsize = 3'd2;
      @(negedge clk);
      idle;
      hwdata = data;
    end
  endtask

  // The rest of the data phase. An ERROR must show hresp in its first cycle too, and anything else counts as
  // neither answer.
  task data_phase(input integer limit);
    reg first;
    begin
      waits = 0;
      first = 1'b0;
      while (hreadyout !== 1'b1 && waits < limit) begin
        first = hresp === 1'b1;
        waits = waits + 1;
        @(negedge clk);
      end
      ended = hreadyout === 1'b1;
      read_data = hrdata;
      if (hresp === 1'b0)
        error = 1'b0;
      else if (hresp === 1'b1 && first)
        error = 1'b1;
      else
        error = 1'bx;
    end
  endtask

  task transfer(input write, input [11:0] address, input [31:0] data, input integer limit);
    begin
      address_phase(write, address, data);
      data_phase(limit);
    end
  endtask

  reg [LOADS-1:0] masks [0:COUNT-1];
  reg [LOADS-1:0] mask;
  reg [1023:0] assignment_file;
  integer assignment;
  integer passed;
  integer kind;
  integer number;

  initial begin
    if (!$value$plusargs("assignments=%s", assignment_file)) begin
      $display("no +assignments file");
      $finish;
    end
    $readmemh(assignment_file, masks);
    passed = 0;
    for (assignment = 0; assignment < COUNT; assignment = assignment + 1) begin : one
      mask = masks[assignment];
      kind = (assignment / 2) % 3;
      number = assignment % 8;

      // fabric reset, with the core domain up
      idle;
      rst_n = 1'b0;
      core_link = 1'b0;
      core_rst_n = {LOADS{1'b1}};
      core_in_reset = 1'b0;
      core_hold = 1'b0;
      acknowledge = 1'b0;
      running = 1'b1;
      repeat (3) @(posedge clk);
      #0.1 rst_n = 1'b1;
      repeat (2) @(posedge clk);
      #0.1 core_link = 1'b1;
      repeat (4) @(posedge clk);

      // every other assignment first completes an access
      if (assignment % 2) begin
        transfer(1'b0, 12'h020 + 4 * number, 32'd0, 40);
        if (!ended || error !== 1'b0 || read_data !== (32'hC0DE0000 | number)) begin
          $display("assignment %0d mask %b: EVENT read before the core reset ended %0d error %b data %h", assignment,
                   mask, ended, error, read_data);
          disable one;
        end
      end

      // a FLUSH write, an EVENT read or a DEBUG_READ write waits for the core domain
      core_hold = 1'b1;
      case (kind)
        0: address_phase(1'b1, 12'h008, 32'h0000_0001);
        1: address_phase(1'b0, 12'h020 + 4 * number, 32'd0);
        default: address_phase(1'b1, 12'h00C, 32'h0000_0A53);
      endcase
      waits = 0;
      while (request !== 1'b1 && waits < 12) begin
        @(negedge clk);
        waits = waits + 1;
      end
      if (request !== 1'b1 || hreadyout !== 1'b0) begin
        $display("assignment %0d mask %b: the access was not issued, request %b hreadyout %b", assignment, mask,
                 request, hreadyout);
        disable one;
      end
      @(negedge clk);

      // The fall reaches the early loads before the next edge and the late ones after it. The core domain clears
      // its acknowledge once every load has seen the fall.
      #0.65 core_rst_n = core_rst_n & ~mask;
      #0.7 core_rst_n = {LOADS{1'b0}};
      #0.2 core_in_reset = 1'b1;
      acknowledge = 1'b0;
      core_link = 1'b0;
      running = 1'b0;
      @(negedge clk);
      data_phase(30);
      if (!ended || error !== 1'b1) begin
        $display("assignment %0d mask %b: the waiting access ended %0d, error %b, with the core reset asserted",
                 assignment, mask, ended, error);
        disable one;
      end

      // the core reset ends, released at a fabric edge as by its synchronizer
      repeat (6) @(posedge clk);
      #0.1 core_rst_n = {LOADS{1'b1}};
      core_in_reset = 1'b0;
      core_hold = 1'b0;
      repeat (6) @(posedge clk);
      #0.1 core_link = 1'b1;
      running = 1'b1;

      // the subordinate works again
      transfer(1'b1, 12'h000, 32'd0, 8);
      if (!ended || error !== 1'b0) begin
        $display("assignment %0d mask %b: CTRL write after the core reset ended %0d error %b", assignment, mask, ended,
                 error);
        disable one;
      end
      transfer(1'b0, 12'h000, 32'd0, 8);
      if (!ended || error !== 1'b0 || read_data !== 32'd0 || ctrl !== 5'd0) begin
        $display("assignment %0d mask %b: CTRL reads %h after a write of 0, ended %0d error %b", assignment, mask,
                 read_data, ended, error);
        disable one;
      end
      transfer(1'b0, 12'h040, 32'd0, 8);
      if (!ended || error !== 1'b1) begin
        $display("assignment %0d mask %b: a read of 0x040 after the core reset ended %0d error %b", assignment, mask,
                 ended, error);
        disable one;
      end
      transfer(1'b0, 12'h020 + 4 * number, 32'd0, 40);
      if (!ended || error !== 1'b0 || read_data !== (32'hC0DE0000 | number)) begin
        $display("assignment %0d mask %b: EVENT %0d read after the core reset ended %0d error %b data %h", assignment,
                 mask, number, ended, error, read_data);
        disable one;
      end
      passed = passed + 1;
    end
    $display("reset split bench: %0d assignments, %0d passed", COUNT, passed);
    $finish;
  end

endmodule
