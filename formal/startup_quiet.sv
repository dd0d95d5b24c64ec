module startup_quiet (
  input wire         rst_n,
  input wire         fq_ready,
  input wire         dp_hint_valid,
  input wire [4:0]   dp_hint_index,
  input wire [7:0]   dp_hint_taken,
  input wire         ex_redirect_valid,
  input wire [4:0]   ex_redirect_index,
  input wire [45:0]  ex_redirect_pc,
  input wire [2:0]   ex_redirect_type,
  input wire         ex_redirect_taken,
  input wire [45:0]  ex_redirect_target,
  input wire         ex_commit_valid,
  input wire [4:0]   ex_commit_index,
  input wire [45:0]  ex_commit_pc,
  input wire [2:0]   ex_commit_type,
  input wire         ex_commit_taken,
  input wire [45:0]  ex_commit_target,
  input wire [45:0]  ex_commit_pred_target,
  input wire         ex_commit_mispredict,
  input wire         ex_commit_end,
  input wire [4:0]   enable,
  input wire         op_valid,
  input wire         op_flush,
  input wire [3:0]   op_macro,
  input wire [7:0]   op_row
);

  reg clk = 1'b0;

  always @($global_clock) clk <= !clk;

  wire running;

  bpu_core u_core (
    .clk (clk), .rst_n (rst_n), .scan_en (1'b0),
    .fq_valid (), .fq_ready (fq_ready), .fq_entry (), .fq_end_slot (), .fq_index (), .fq_flush (),
    .dp_req_valid (), .dp_req_addr (), .dp_req_index (),
    .dp_out_valid (), .dp_out_index (), .dp_out_end_slot (), .dp_out_taken (), .dp_out_squash (),
    .dp_hint_valid (dp_hint_valid), .dp_hint_ready (), .dp_hint_index (dp_hint_index),
    .dp_hint_taken (dp_hint_taken),
    .ex_redirect_valid (ex_redirect_valid), .ex_redirect_ready (), .ex_redirect_index (ex_redirect_index),
    .ex_redirect_pc (ex_redirect_pc), .ex_redirect_type (ex_redirect_type),
    .ex_redirect_taken (ex_redirect_taken), .ex_redirect_target (ex_redirect_target),
    .ex_commit_valid (ex_commit_valid), .ex_commit_ready (), .ex_commit_index (ex_commit_index),
    .ex_commit_pc (ex_commit_pc), .ex_commit_type (ex_commit_type), .ex_commit_taken (ex_commit_taken),
    .ex_commit_target (ex_commit_target), .ex_commit_pred_target (ex_commit_pred_target),
    .ex_commit_mispredict (ex_commit_mispredict), .ex_commit_end (ex_commit_end),
    .enable (enable), .op_valid (op_valid), .op_flush (op_flush), .op_macro (op_macro), .op_row (op_row),
    .op_done (), .op_data (), .running (running), .events ()
  );

  // path history inputs, joined to these wires by the script after flattening
  wire issue, guess_taken, override, repair;

  // no claim before the first reset edge
  reg reset_seen = 1'b0;

  always @(posedge clk) reset_seen <= reset_seen | !rst_n;

  // nothing appends to or reads the path history before the start-up flush ends
  always @* begin
    if (reset_seen && !running) begin
      assert (!issue);
      assert (!guess_taken);
      assert (!override);
      assert (!repair);
    end
  end

endmodule
