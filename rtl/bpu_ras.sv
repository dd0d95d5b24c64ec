module bpu_ras
  import bpu_pkg::*;
#(
  // an entry is {link, return address}
  localparam int RAS_ENTRY_BITS = RAS_POINTER_BITS + PC_BITS
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,
  input  logic                          enable,

  // start-up clearing
  input  logic                          clear_valid,
  input  logic [RAS_POINTER_BITS-1:0]   clear_entry,

  // guess in P0
  input  logic                          guess_push,
  input  logic                          guess_pop,
  input  logic [PC_BITS-1:0]            guess_address,

  // repair at an override
  input  logic                          override_valid,
  input  logic [RAS_POINTER_BITS-1:0]   override_top,
  input  logic [RAS_POINTER_BITS-1:0]   override_alloc,
  input  logic [RAS_ENTRY_BITS-1:0]     override_top_entry,
  input  logic                          override_push,
  input  logic                          override_pop,
  input  logic [PC_BITS-1:0]            override_address,

  // repair after a redirect
  input  logic                          redirect_valid,
  input  logic [RAS_POINTER_BITS-1:0]   redirect_top,
  input  logic [RAS_POINTER_BITS-1:0]   redirect_alloc,
  input  logic                          redirect_push,
  input  logic                          redirect_pop,
  input  logic [PC_BITS-1:0]            redirect_address,

  // committed record in C2, with the pointers of its checkpoint
  input  logic                          commit_valid,
  input  logic                          commit_call,
  input  logic                          commit_return,
  input  logic [RAS_POINTER_BITS-1:0]   commit_top,
  input  logic [RAS_POINTER_BITS-1:0]   commit_alloc,

  // entry read for the block in P2, given in P3 as it stands then
  input  logic [RAS_POINTER_BITS-1:0]   read_index,
  output logic [RAS_ENTRY_BITS-1:0]     read_entry,

  output logic [RAS_POINTER_BITS-1:0]   top,
  output logic [RAS_POINTER_BITS-1:0]   alloc,
  output logic [RAS_ENTRY_BITS-1:0]     top_entry
);

  // lowest set bit, halving the field at each step
  function automatic logic [RAS_POINTER_BITS-1:0] lowest(input logic [RAS_ENTRIES-1:0] bits);
    logic [RAS_ENTRIES-1:0]      part;
    logic [RAS_POINTER_BITS-1:0] index;

    part = bits;
    for (int level = RAS_POINTER_BITS - 1; level >= 0; level--) begin
      index[level] = ~|(part & ((RAS_ENTRIES'(1) << (1 << level)) - 1'b1));
      if (index[level]) begin
        part = part >> (1 << level);
      end
    end
    return index;
  endfunction

  // The range after the push runs from the next entry up to the committed pointer and may wrap. Its part
  // below the committed pointer is the same for every base, so the caller finds its lowest free entry once.
  function automatic logic [RAS_POINTER_BITS-1:0] next_free(
    input logic [RAS_POINTER_BITS-1:0] pushed,
    input logic [RAS_ENTRIES-1:0]      free_bits,
    input logic [RAS_ENTRIES-1:0]      below_committed,
    input logic                        wrap_any,
    input logic [RAS_POINTER_BITS-1:0] wrap_lowest,
    input logic [RAS_POINTER_BITS-1:0] committed
  );
    logic [RAS_POINTER_BITS-1:0] first;
    logic                        last;
    logic [RAS_ENTRIES-1:0]      after;
    logic                        wraps;
    logic [RAS_ENTRIES-1:0]      upper;
    logic [RAS_POINTER_BITS-1:0] found;

    // the entries after the pushed one are decoded from it directly, which keeps the increment off the path
    first = pushed + 1'b1;
    last = pushed == RAS_POINTER_BITS'(RAS_ENTRIES - 1);
    after = last ? {RAS_ENTRIES{1'b1}} : {RAS_ENTRIES{1'b1}} << pushed << 1;
    wraps = !last && pushed >= committed;
    upper = free_bits & after & (wraps ? {RAS_ENTRIES{1'b1}} : below_committed);
    if (|upper) begin
      found = lowest(upper);
    end else if (wraps && wrap_any) begin
      found = wrap_lowest;
    end else begin
      found = first;
    end
    return found;
  endfunction

  // held bits and committed allocation pointer
  logic [RAS_ENTRIES-1:0]      held;
  logic [RAS_POINTER_BITS-1:0] committed_alloc;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held <= '0;
      committed_alloc <= '0;
    end else if (!enable) begin
      held <= '0;
    end else if (commit_valid) begin
      committed_alloc <= commit_alloc;
      if (commit_call) begin
        held[commit_alloc] <= 1'b1;
      end
      if (commit_return) begin
        held[commit_top] <= 1'b0;
      end
    end
  end

  // next allocation for each base, ahead of the late select
  logic [RAS_ENTRIES-1:0]      free;
  logic [RAS_ENTRIES-1:0]      below_committed;
  logic [RAS_ENTRIES-1:0]      wrap_free;
  logic                        wrap_any;
  logic [RAS_POINTER_BITS-1:0] wrap_lowest;
  logic [RAS_POINTER_BITS-1:0] guess_free;
  logic [RAS_POINTER_BITS-1:0] override_free;
  logic [RAS_POINTER_BITS-1:0] redirect_free;

  assign free = ~held;
  assign below_committed = ~({RAS_ENTRIES{1'b1}} << committed_alloc);
  assign wrap_free = free & below_committed;
  assign wrap_any = |wrap_free;
  assign wrap_lowest = lowest(wrap_free);
  assign guess_free = next_free(alloc, free, below_committed, wrap_any, wrap_lowest, committed_alloc);
  assign override_free = next_free(override_alloc, free, below_committed, wrap_any, wrap_lowest, committed_alloc);
  assign redirect_free = next_free(redirect_alloc, free, below_committed, wrap_any, wrap_lowest, committed_alloc);

  // entry write, performed one cycle later so that the entry clock gates are enabled from flops
  logic                        pending_valid;
  logic [RAS_POINTER_BITS-1:0] pending_index;
  logic [RAS_ENTRY_BITS-1:0]   pending_data;
  logic [RAS_ENTRIES*RAS_ENTRY_BITS-1:0] entries;

  // read ports
  // No block issues in the redirect's restore cycle, so the redirect borrows the guess pop's port and leaves the
  // P2 port alone. No write is pending in that cycle, because no push is made in the cycle before it, so the
  // redirect's chained reads skip the bypass; every bypass compares an index that comes from flops.
  logic [RAS_POINTER_BITS-1:0] guess_link;
  logic [RAS_POINTER_BITS-1:0] override_link;
  logic [RAS_POINTER_BITS-1:0] second_index;
  logic [RAS_ENTRY_BITS-1:0]   second_entry;
  logic [RAS_ENTRY_BITS-1:0]   below_top;
  logic [RAS_ENTRY_BITS-1:0]   shared_entry;
  logic [RAS_POINTER_BITS-1:0] pop_index;
  logic [RAS_ENTRY_BITS-1:0]   pop_read;
  logic [RAS_ENTRY_BITS-1:0]   pop_entry;

  assign guess_link = top_entry[RAS_ENTRY_BITS-1 -: RAS_POINTER_BITS];
  assign override_link = override_top_entry[RAS_ENTRY_BITS-1 -: RAS_POINTER_BITS];

  assign second_index = redirect_valid ? redirect_top : guess_link;
  assign second_entry = entries[second_index*RAS_ENTRY_BITS +: RAS_ENTRY_BITS];
  assign below_top = (!redirect_valid && pending_valid && pending_index == guess_link) ? pending_data : second_entry;

  assign shared_entry = (pending_valid && pending_index == read_index) ? pending_data
                      : entries[read_index*RAS_ENTRY_BITS +: RAS_ENTRY_BITS];

  assign pop_index = redirect_valid ? second_entry[RAS_ENTRY_BITS-1 -: RAS_POINTER_BITS] : override_link;
  assign pop_read = entries[pop_index*RAS_ENTRY_BITS +: RAS_ENTRY_BITS];
  assign pop_entry = (!redirect_valid && pending_valid && pending_index == override_link) ? pending_data : pop_read;

  // next state
  logic [RAS_POINTER_BITS-1:0] base_top;
  logic [RAS_POINTER_BITS-1:0] base_alloc;
  logic [RAS_POINTER_BITS-1:0] base_free;
  logic [RAS_ENTRY_BITS-1:0]   base_entry;
  logic [RAS_ENTRY_BITS-1:0]   popped_entry;
  logic                        push;
  logic                        pop;
  logic [PC_BITS-1:0]          push_address;
  logic [RAS_POINTER_BITS-1:0] next_top;
  logic [RAS_POINTER_BITS-1:0] next_alloc;
  logic [RAS_ENTRY_BITS-1:0]   next_top_entry;
  logic                        write;
  logic [RAS_ENTRY_BITS-1:0]   write_data;

  always_comb begin
    if (redirect_valid) begin
      base_top = redirect_top;
      base_alloc = redirect_alloc;
      base_entry = second_entry;
      popped_entry = pop_entry;
      push = redirect_push;
      pop = redirect_pop;
      push_address = redirect_address;
    end else if (override_valid) begin
      base_top = override_top;
      base_alloc = override_alloc;
      base_entry = override_top_entry;
      popped_entry = pop_entry;
      push = override_push;
      pop = override_pop;
      push_address = override_address;
    end else begin
      base_top = top;
      base_alloc = alloc;
      base_entry = top_entry;
      popped_entry = below_top;
      push = guess_push;
      pop = guess_pop;
      push_address = guess_address;
    end
  end

  // Synthesis shares one search behind a mux of the three candidates, which puts the select ahead of
  // the search, so the candidates are combined with an AND-OR select instead.
  logic select_redirect;
  logic select_override;
  logic select_guess;

  assign select_redirect = redirect_valid;
  assign select_override = ~redirect_valid & override_valid;
  assign select_guess = ~redirect_valid & ~override_valid;
  assign base_free = ({RAS_POINTER_BITS{select_redirect}} & redirect_free)
                   | ({RAS_POINTER_BITS{select_override}} & override_free)
                   | ({RAS_POINTER_BITS{select_guess}} & guess_free);

  assign write = push;
  assign write_data = {base_top, push_address};
  assign next_top = push ? base_alloc : pop ? base_entry[RAS_ENTRY_BITS-1 -: RAS_POINTER_BITS] : base_top;
  assign next_alloc = push ? base_free : base_alloc;
  assign next_top_entry = push ? write_data : pop ? popped_entry : base_entry;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      top <= '0;
      alloc <= '0;
      top_entry <= '0;
    end else begin
      top <= next_top;
      alloc <= next_alloc;
      top_entry <= next_top_entry;
    end
  end

  // The block in P2 must see a push that the guess in P0 makes into its entry in the same cycle. The read
  // keeps only a flag of that push, and the push's data is taken from the pending write in P3, so that the
  // L0 lookup ends at a flop here and not in the compare of the returned address.
  logic                      read_written;
  logic [RAS_ENTRY_BITS-1:0] read_stored;

  always_ff @(posedge clk) begin
    read_written <= write && base_alloc == read_index;
    read_stored <= shared_entry;
  end

  assign read_entry = read_written ? pending_data : read_stored;

  // pending write
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_valid <= 1'b0;
    end else begin
      pending_valid <= write;
    end
  end

  always_ff @(posedge clk) begin
    pending_index <= base_alloc;
    pending_data <= write_data;
  end

  // entries; start-up clearing runs before the first block issues, so it never meets a pending write
  for (genvar e = 0; e < RAS_ENTRIES; e++) begin : g_entry
    logic                      write_entry;
    logic                      gated_clk;
    logic [RAS_ENTRY_BITS-1:0] stored;

    assign write_entry = (pending_valid && pending_index == RAS_POINTER_BITS'(e))
                       || (clear_valid && clear_entry == RAS_POINTER_BITS'(e));

    clock_gate u_gate (
      .clk         (clk),
      .enable      (write_entry),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      stored <= clear_valid ? '0 : pending_data;
    end

    assign entries[e*RAS_ENTRY_BITS +: RAS_ENTRY_BITS] = stored;
  end

endmodule
