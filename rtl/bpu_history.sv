module bpu_history
  import bpu_pkg::*;
#(
  // {G4, G3, G2, G1, F4, F3, F2, F1, H}
  localparam int HISTORY_BITS = HEAD_BITS + IND_TABLES * (IND_INDEX_BITS + IND_TAG_BITS),
  // {o4, o3, o2, o1}, the entries that leave each fold at the next append
  localparam int OUTGOING_BITS = 2 * IND_TABLES
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

  // start-up clearing
  input  logic                      clear_valid,
  input  logic [HEAD_BITS-1:0]      clear_entry,

  // guess in P0
  input  logic                      guess_taken,
  input  logic [3:0]                guess_branch,
  input  logic [1:0]                guess_target,

  // repair at an override
  input  logic                      override_valid,
  input  logic [HISTORY_BITS-1:0]   override_history,
  input  logic [OUTGOING_BITS-1:0]  override_outgoing,
  input  logic                      override_taken,
  input  logic [3:0]                override_branch,
  input  logic [1:0]                override_target,

  // repair after a redirect
  input  logic                      redirect_valid,
  input  logic [HISTORY_BITS-1:0]   redirect_history,
  input  logic [OUTGOING_BITS-1:0]  redirect_outgoing,
  input  logic                      redirect_taken,
  input  logic [3:0]                redirect_branch,
  input  logic [1:0]                redirect_target,

  output logic [HISTORY_BITS-1:0]   history,
  output logic [OUTGOING_BITS-1:0]  outgoing
);

  localparam int GROUPS = PATH_ENTRIES / 8;

  // history lengths of T1 to T4, in path entries
  function automatic int history_length(input int table_number);
    case (table_number)
      0: return 8;
      1: return 20;
      2: return 48;
      default: return 128;
    endcase
  endfunction

  function automatic logic [IND_INDEX_BITS-1:0] rotate_index(input logic [IND_INDEX_BITS-1:0] value,
                                                             input int amount);
    logic [2*IND_INDEX_BITS-1:0] doubled;
    doubled = {value, value} << amount;
    return doubled[2*IND_INDEX_BITS-1 -: IND_INDEX_BITS];
  endfunction

  function automatic logic [IND_TAG_BITS-1:0] rotate_tag(input logic [IND_TAG_BITS-1:0] value,
                                                         input int amount);
    logic [2*IND_TAG_BITS-1:0] doubled;
    doubled = {value, value} << amount;
    return doubled[2*IND_TAG_BITS-1 -: IND_TAG_BITS];
  endfunction

  // append one path entry to every fold
  function automatic logic [HISTORY_BITS-1:0] append(input logic [HISTORY_BITS-1:0]  base,
                                                     input logic [OUTGOING_BITS-1:0] leaving,
                                                     input logic [1:0]               entry);
    logic [HISTORY_BITS-1:0]   result;
    logic [IND_INDEX_BITS-1:0] index_fold;
    logic [IND_TAG_BITS-1:0]   tag_fold;
    logic [1:0]                old;
    result[HEAD_BITS-1:0] = base[HEAD_BITS-1:0] + 1'b1;
    for (int i = 0; i < IND_TABLES; i++) begin
      old = leaving[2*i +: 2];
      index_fold = base[HEAD_BITS + IND_INDEX_BITS*i +: IND_INDEX_BITS];
      index_fold = rotate_index(index_fold, 2)
                 ^ IND_INDEX_BITS'(entry)
                 ^ rotate_index(IND_INDEX_BITS'(old), (2 * history_length(i)) % IND_INDEX_BITS);
      result[HEAD_BITS + IND_INDEX_BITS*i +: IND_INDEX_BITS] = index_fold;
      tag_fold = base[HEAD_BITS + IND_INDEX_BITS*IND_TABLES + IND_TAG_BITS*i +: IND_TAG_BITS];
      tag_fold = rotate_tag(tag_fold, 2)
               ^ IND_TAG_BITS'(entry)
               ^ rotate_tag(IND_TAG_BITS'(old), (2 * history_length(i)) % IND_TAG_BITS);
      result[HEAD_BITS + IND_INDEX_BITS*IND_TABLES + IND_TAG_BITS*i +: IND_TAG_BITS] = tag_fold;
    end
    return result;
  endfunction

  logic [2*PATH_ENTRIES-1:0] path;

  // source select, redirect first
  logic [HISTORY_BITS-1:0]  base;
  logic [OUTGOING_BITS-1:0] leaving;
  logic                     taken;
  logic [3:0]               branch;
  logic [1:0]               target;
  logic [1:0]               entry;

  always_comb begin
    if (redirect_valid) begin
      base = redirect_history;
      leaving = redirect_outgoing;
      taken = redirect_taken;
      branch = redirect_branch;
      target = redirect_target;
    end else if (override_valid) begin
      base = override_history;
      leaving = override_outgoing;
      taken = override_taken;
      branch = override_branch;
      target = override_target;
    end else begin
      base = history;
      leaving = outgoing;
      taken = guess_taken;
      branch = guess_branch;
      target = guess_target;
    end
  end

  assign entry = branch[1:0] ^ branch[3:2] ^ target;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      history <= '0;
    end else begin
      history <= taken ? append(base, leaving, entry) : base;
    end
  end

  // The path buffer write is registered and performed one cycle later, so that
  // each group gate's enable is a decode of flops and not of the late select.
  logic                 pending_valid;
  logic [HEAD_BITS-1:0] pending_index;
  logic [1:0]           pending_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_valid <= 1'b0;
    end else begin
      pending_valid <= clear_valid || taken;
    end
  end

  always_ff @(posedge clk) begin
    pending_index <= clear_valid ? clear_entry : base[HEAD_BITS-1:0] + 1'b1;
    pending_data <= clear_valid ? 2'b00 : entry;
  end

  // outgoing entries at the current head
  logic [HEAD_BITS-1:0] head;

  assign head = history[HEAD_BITS-1:0];

  // A pending append always sits at the head, never at an outgoing position,
  // but a pending start-up clear can, so a hit takes the pending data.
  for (genvar i = 0; i < IND_TABLES; i++) begin : g_outgoing
    logic [HEAD_BITS-1:0] position;
    logic                 pending_hit;

    assign position = head - HEAD_BITS'(history_length(i) - 1);
    assign pending_hit = pending_valid && pending_index == position;
    assign outgoing[2*i +: 2] = pending_hit ? pending_data : path[2*position +: 2];
  end

  // path buffer in clock-gated groups of eight
  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    logic       group_write;
    logic       gated_clk;
    logic [15:0] stored;

    assign group_write = pending_valid && pending_index[HEAD_BITS-1:3] == 5'(g);

    clock_gate u_gate (
      .clk         (clk),
      .enable      (group_write),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      for (int j = 0; j < 8; j++) begin
        if (pending_index[2:0] == 3'(j)) begin
          stored[2*j +: 2] <= pending_data;
        end
      end
    end

    assign path[16*g +: 16] = stored;
  end

endmodule
