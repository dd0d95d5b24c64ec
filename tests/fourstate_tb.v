`timescale 1ns/1ps

module fourstate_tb;

  reg core_clk = 1'b0;
  reg fabric_clk = 1'b0;
  reg core_rst_n;
  reg fabric_rst_n;

  // The resets fall just after time 0, because a value set at time 0 reaches no always block as an edge and the
  // reset synchronizers would then stay at X until their first clock edge.
  initial begin
    #0.1;
    core_rst_n = 1'b0;
    fabric_rst_n = 1'b0;
  end

  always #0.5555 core_clk = ~core_clk;
  always #1.25 fabric_clk = ~fabric_clk;

  // neighbours held idle except for one redirect
  reg fq_ready = 1'b1;
  reg dp_hint_valid = 1'b0;
  reg ex_redirect_valid = 1'b0;
  reg [45:0] ex_redirect_target = 46'h123456789a8;
  reg ex_commit_valid = 1'b0;
  reg rf_in_valid = 1'b0;
  reg ahb_hsel = 1'b0;
  reg [1:0] ahb_htrans = 2'b00;

  wire fq_valid;
  wire [91:0] fq_entry;
  wire [2:0] fq_end_slot;
  wire [4:0] fq_index;
  wire dp_req_valid;
  wire [45:0] dp_req_addr;
  wire [4:0] dp_req_index;
  wire dp_out_valid;
  wire [4:0] dp_out_index;
  wire [2:0] dp_out_end_slot;
  wire dp_out_taken;
  wire dp_out_squash;
  wire dp_hint_ready;
  wire ex_redirect_ready;
  wire ex_commit_ready;
  wire rf_out_valid;
  wire [287:0] rf_out_data;
  wire [31:0] ahb_hrdata;
  wire ahb_hreadyout;
  wire ahb_hresp;
  wire [15:0] scan_out;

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
    .dp_hint_index(5'd0),
    .dp_hint_taken(8'd0),
    .ex_redirect_valid(ex_redirect_valid),
    .ex_redirect_ready(ex_redirect_ready),
    .ex_redirect_index(5'd0),
    .ex_redirect_pc(46'd0),
    .ex_redirect_type(3'd2),
    .ex_redirect_taken(1'b1),
    .ex_redirect_target(ex_redirect_target),
    .ex_commit_valid(ex_commit_valid),
    .ex_commit_ready(ex_commit_ready),
    .ex_commit_index(5'd0),
    .ex_commit_pc(46'd0),
    .ex_commit_type(3'd0),
    .ex_commit_taken(1'b0),
    .ex_commit_target(46'd0),
    .ex_commit_pred_target(46'd0),
    .ex_commit_mispredict(1'b0),
    .ex_commit_end(1'b0),
    .rf_in_valid(rf_in_valid),
    .rf_in_data(288'd0),
    .rf_out_valid(rf_out_valid),
    .rf_out_data(rf_out_data),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(12'd0),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(1'b0),
    .ahb_hsize(3'd2),
    .ahb_hwdata(32'd0),
    .ahb_hready(1'b1),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .scan_en(1'b0),
    .scan_mode(1'b0),
    .scan_in(16'd0),
    .scan_out(scan_out)
  );

  // control outputs that must be known once the resets have acted
  wire [10:0] control = {fq_valid, dp_req_valid, dp_out_valid, dp_out_squash, dp_hint_ready, ex_redirect_ready, ex_commit_ready,
                         rf_out_valid, ahb_hreadyout, ahb_hresp, |scan_out};

  integer errors = 0;
  integer cycle = 0;
  reg judged = 1'b0;
  reg predicting = 1'b0;
  integer issued = 0;
  integer delivered = 0;

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
    if (judged && ((^control) === 1'bx)) begin
      errors = errors + 1;
      if (errors < 10)
        $display("cycle %0d: unknown control output %b", cycle, control);
    end
    if (predicting && dp_req_valid === 1'b1)
      issued <= issued + 1;
    if (predicting && fq_valid === 1'b1)
      delivered <= delivered + 1;
    if (predicting && dp_req_valid === 1'b1 && ((^dp_req_addr) === 1'bx)) begin
      errors = errors + 1;
      if (errors < 10)
        $display("cycle %0d: unknown block address with dp_req_valid", cycle);
    end
  end

  // The subordinate answers OKAY with no wait state from the first fabric_clk edge of its reset. Every flop starts
  // at X here, so an answer that still depends on a power-up value shows as X.
  reg fabric_reset_edge = 1'b0;
  integer fabric_reset_edges = 0;

  always @(posedge fabric_clk)
    fabric_reset_edge <= !fabric_rst_n;

  always @(negedge fabric_clk) begin
    if (fabric_reset_edge) begin
      fabric_reset_edges = fabric_reset_edges + 1;
      if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0) begin
        errors = errors + 1;
        $display("fabric reset edge %0d: hreadyout %b hresp %b", fabric_reset_edges, ahb_hreadyout, ahb_hresp);
      end
    end
  end

  integer wait_cycles;

  initial begin
    repeat (4) @(posedge core_clk);
    core_rst_n = 1'b1;
    fabric_rst_n = 1'b1;

    // two synchronizer stages and the refill pipeline's two stages
    repeat (4) @(posedge core_clk);
    judged = 1'b1;

    wait_cycles = 0;
    while (ex_redirect_ready !== 1'b1 && wait_cycles < 400) begin
      @(posedge core_clk);
      wait_cycles = wait_cycles + 1;
    end
    if (ex_redirect_ready !== 1'b1) begin
      $display("FAIL: ex_redirect_ready did not rise within 400 cycles of the reset");
      errors = errors + 1;
    end

    // first redirect starts prediction
    @(negedge core_clk);
    ex_redirect_valid = 1'b1;
    @(posedge core_clk);
    @(negedge core_clk);
    ex_redirect_valid = 1'b0;
    predicting = 1'b1;
    repeat (60) @(posedge core_clk);

    if (fabric_reset_edges == 0) begin
      $display("FAIL: no fabric_clk edge fell in the fabric reset");
      errors = errors + 1;
    end
    if (issued == 0 || delivered == 0) begin
      $display("FAIL: after the first redirect %0d blocks issued and %0d queue cycles were valid", issued, delivered);
      errors = errors + 1;
    end
    if (errors == 0)
      $display("FOURSTATE PASS: %0d cycles, no unknown control output after reset", cycle);
    else
      $display("FOURSTATE FAIL: %0d unknown values", errors);
    $finish;
  end

endmodule
