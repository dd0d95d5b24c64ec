module history_miter (
  input wire         rst_n,
  input wire         guess_taken,
  input wire [3:0]   guess_branch,
  input wire [1:0]   guess_target,
  input wire         override_valid,
  input wire [99:0]  override_history,
  input wire [7:0]   override_outgoing,
  input wire         override_taken,
  input wire [3:0]   override_branch,
  input wire [1:0]   override_target,
  input wire         redirect_valid,
  input wire [99:0]  redirect_history,
  input wire [7:0]   redirect_outgoing,
  input wire         redirect_taken,
  input wire [3:0]   redirect_branch,
  input wire [1:0]   redirect_target,
  input wire         op_valid,
  input wire         op_flush,
  input wire [3:0]   op_macro,
  input wire [7:0]   op_row,
  input wire         commit_bubble,
  input wire [63:0]  btb_word,
  input wire [63:0]  table_word
);

  reg clk = 1'b0;

  always @($global_clock) clk <= !clk;

  // start-up flush
  wire       running;
  wire       clear_valid;
  wire [7:0] clear_entry;

  bpu_table_port u_table_port (
    .clk           (clk),
    .rst_n         (rst_n),
    .op_valid      (op_valid),
    .op_flush      (op_flush),
    .op_macro      (op_macro),
    .op_row        (op_row),
    .op_done       (),
    .op_data       (),
    .running       (running),
    .commit_bubble (commit_bubble),
    .flushing      (),
    .flushing_next (),
    .flush_start   (),
    .flush_write   (),
    .flush_row     (),
    .clear_valid   (clear_valid),
    .clear_entry   (clear_entry),
    .debug_bubble  (),
    .debug_valid   (),
    .debug_macro   (),
    .debug_row     (),
    .btb_word      (btb_word),
    .table_word    (table_word)
  );

  // design and mutant on the same inputs
  wire [99:0] history_design, history_mutant;
  wire [7:0]  outgoing_design, outgoing_mutant;

  bpu_history u_design (
    .clk (clk), .rst_n (rst_n), .scan_en (1'b0),
    .clear_valid (clear_valid), .clear_entry (clear_entry),
    .guess_taken (guess_taken), .guess_branch (guess_branch), .guess_target (guess_target),
    .override_valid (override_valid), .override_history (override_history),
    .override_outgoing (override_outgoing), .override_taken (override_taken),
    .override_branch (override_branch), .override_target (override_target),
    .redirect_valid (redirect_valid), .redirect_history (redirect_history),
    .redirect_outgoing (redirect_outgoing), .redirect_taken (redirect_taken),
    .redirect_branch (redirect_branch), .redirect_target (redirect_target),
    .history (history_design), .outgoing (outgoing_design)
  );

  bpu_history_mutant u_mutant (
    .clk (clk), .rst_n (rst_n), .scan_en (1'b0),
    .clear_valid (clear_valid), .clear_entry (clear_entry),
    .guess_taken (guess_taken), .guess_branch (guess_branch), .guess_target (guess_target),
    .override_valid (override_valid), .override_history (override_history),
    .override_outgoing (override_outgoing), .override_taken (override_taken),
    .override_branch (override_branch), .override_target (override_target),
    .redirect_valid (redirect_valid), .redirect_history (redirect_history),
    .redirect_outgoing (redirect_outgoing), .redirect_taken (redirect_taken),
    .redirect_branch (redirect_branch), .redirect_target (redirect_target),
    .history (history_mutant), .outgoing (outgoing_mutant)
  );

  // The copies start from independent power-up states, so nothing is claimed
  // before the first reset edge.
  reg reset_seen = 1'b0;

  always @(posedge clk) reset_seen <= reset_seen | !rst_n;

  // proved on the whole core by startup_quiet
  always @* begin
    if (reset_seen && !running) begin
      assume (!guess_taken);
      assume (!override_valid);
      assume (!redirect_valid);
    end
  end

  // internal state, joined to these wires by the script after flattening
  wire [511:0] path_design, path_mutant;
  wire         pending_valid_design, pending_valid_mutant;
  wire [7:0]   pending_index_design, pending_index_mutant;
  wire [1:0]   pending_data_design, pending_data_mutant;
  wire [8:0]   flush_counter;
  wire         startup, flushing;

  // These invariants of the start-up flush make the claims below inductive.
  // Entry k is cleared at the end of cycle k + 1 after reset.
  always @* begin
    if (reset_seen) begin
      assert (running == !startup);
      if (startup) assert (flushing && flush_counter <= 9'd256);
      if (startup && flush_counter != 9'd0) begin
        assert (pending_valid_design && pending_valid_mutant);
        assert (pending_index_design == flush_counter[7:0] - 8'd1);
        assert (pending_index_mutant == flush_counter[7:0] - 8'd1);
        assert (pending_data_design == 2'd0 && pending_data_mutant == 2'd0);
      end
      if (!startup) begin
        assert (pending_valid_design == pending_valid_mutant);
        assert (pending_index_design == pending_index_mutant);
        assert (pending_data_design == pending_data_mutant);
        assert (path_design == path_mutant);
      end
    end
  end

  genvar entry;
  for (entry = 0; entry < 256; entry = entry + 1) begin : g_cleared
    always @* begin
      if (reset_seen && startup && flush_counter >= entry + 2)
        assert (path_design[2*entry +: 2] == path_mutant[2*entry +: 2]);
    end
  end

  // history is read in every cycle, outgoing only by an issue or an append
  always @* begin
    if (reset_seen) begin
      assert (history_design == history_mutant);
      if (running) assert (outgoing_design == outgoing_mutant);
    end
  end

endmodule
