module bpu #(
  parameter int L0_ENTRIES = 16
) (
  // clocks and resets
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         fabric_clk,
  input  logic         fabric_rst_n,

  // east: fetch unit
  output logic         fq_valid,
  input  logic         fq_ready,
  output logic [91:0]  fq_entry,
  output logic [2:0]   fq_end_slot,
  output logic [4:0]   fq_index,
  output logic         fq_flush,

  // west: direction predictor
  output logic         dp_req_valid,
  output logic [45:0]  dp_req_addr,
  output logic [4:0]   dp_req_index,
  output logic         dp_out_valid,
  output logic [4:0]   dp_out_index,
  output logic [2:0]   dp_out_end_slot,
  output logic         dp_out_taken,
  output logic         dp_out_squash,
  input  logic         dp_hint_valid,
  output logic         dp_hint_ready,
  input  logic [4:0]   dp_hint_index,
  input  logic [7:0]   dp_hint_taken,

  // west: execution, redirect
  input  logic         ex_redirect_valid,
  output logic         ex_redirect_ready,
  input  logic [4:0]   ex_redirect_index,
  input  logic [45:0]  ex_redirect_pc,
  input  logic [2:0]   ex_redirect_type,
  input  logic         ex_redirect_taken,
  input  logic [45:0]  ex_redirect_target,

  // west: execution, commit
  input  logic         ex_commit_valid,
  output logic         ex_commit_ready,
  input  logic [4:0]   ex_commit_index,
  input  logic [45:0]  ex_commit_pc,
  input  logic [2:0]   ex_commit_type,
  input  logic         ex_commit_taken,
  input  logic [45:0]  ex_commit_target,
  input  logic [45:0]  ex_commit_pred_target,
  input  logic         ex_commit_mispredict,
  input  logic         ex_commit_end,

  // north in, south out: refill pass-through
  input  logic         rf_in_valid,
  input  logic [287:0] rf_in_data,
  output logic         rf_out_valid,
  output logic [287:0] rf_out_data,

  // north: AHB-Lite on fabric_clk
  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,

  // south: scan
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  logic        core_reset_n;
  logic        fabric_reset_n;
  logic        core_reset_at_fabric_n;
  logic        fabric_reset_at_core_n;

  logic [4:0]  ctrl;
  logic [4:0]  enable;
  logic        running;
  logic [7:0]  events;
  logic        op_valid;
  logic        op_flush;
  logic [3:0]  op_macro;
  logic [7:0]  op_row;
  logic        op_done;
  logic [63:0] op_data;

  logic        request;
  logic        fabric_link;
  logic        core_link;
  logic        request_counter;
  logic        request_clear;
  logic [2:0]  request_event;
  logic [3:0]  request_macro;
  logic [7:0]  request_row;
  logic        acknowledge;
  logic [63:0] response;

  // reset synchronizers, one for each domain and one for each crossing
  reset_sync u_reset_sync_core (
    .clk(core_clk),
    .reset_in_n(core_rst_n),
    .scan_mode(scan_mode),
    .reset_out_n(core_reset_n)
  );

  reset_sync u_reset_sync_fabric (
    .clk(fabric_clk),
    .reset_in_n(fabric_rst_n),
    .scan_mode(scan_mode),
    .reset_out_n(fabric_reset_n)
  );

  reset_sync u_reset_sync_core_to_fabric (
    .clk(fabric_clk),
    .reset_in_n(core_rst_n),
    .scan_mode(scan_mode),
    .reset_out_n(core_reset_at_fabric_n)
  );

  reset_sync u_reset_sync_fabric_to_core (
    .clk(core_clk),
    .reset_in_n(fabric_rst_n),
    .scan_mode(scan_mode),
    .reset_out_n(fabric_reset_at_core_n)
  );

  // prediction core
  bpu_core #(
    .L0_ENTRIES(L0_ENTRIES)
  ) u_core (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .enable(enable),
    .op_valid(op_valid),
    .op_flush(op_flush),
    .op_macro(op_macro),
    .op_row(op_row),
    .op_done(op_done),
    .op_data(op_data),
    .running(running),
    .events(events),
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
    .ex_commit_end(ex_commit_end)
  );

  // AHB-Lite subordinate on the fabric clock
  bpu_ahb u_ahb (
    .clk(fabric_clk),
    .rst_n(fabric_reset_n),
    .core_rst_n(core_reset_at_fabric_n),
    .hsel(ahb_hsel),
    .haddr(ahb_haddr),
    .htrans(ahb_htrans),
    .hwrite(ahb_hwrite),
    .hsize(ahb_hsize),
    .hwdata(ahb_hwdata),
    .hready(ahb_hready),
    .hrdata(ahb_hrdata),
    .hreadyout(ahb_hreadyout),
    .hresp(ahb_hresp),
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

  // registers and event counters on the core clock
  bpu_csr u_csr (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .fabric_rst_n(fabric_reset_at_core_n),
    .scan_en(scan_en),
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

  // refill pass-through
  bpu_refill u_refill (
    .clk(core_clk),
    .in_valid(rf_in_valid),
    .in_data(rf_in_data),
    .out_valid(rf_out_valid),
    .out_data(rf_out_data)
  );

  // scan chains are stitched after synthesis
  assign scan_out = '0;

endmodule
