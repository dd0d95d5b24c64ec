module bpu_ras
  import bpu_pkg::*;
#(
  // an entry is {link, return address}
  localparam int RAS_ENTRY_BITS = RAS_POINTER_BITS + PC_BITS
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,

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

  // entry read for the block in P2, as it will be in P3
  input  logic [RAS_POINTER_BITS-1:0]   read_index,
  output logic [RAS_ENTRY_BITS-1:0]     read_entry,

  output logic [RAS_POINTER_BITS-1:0]   top,
  output logic [RAS_POINTER_BITS-1:0]   alloc,
  output logic [RAS_ENTRY_BITS-1:0]     top_entry
);

  logic [RAS_ENTRIES*RAS_ENTRY_BITS-1:0] entries;

  // read ports
  logic [RAS_POINTER_BITS-1:0] second_index;
  logic [RAS_ENTRY_BITS-1:0]   below_top;
  logic [RAS_POINTER_BITS-1:0] shared_index;
  logic [RAS_ENTRY_BITS-1:0]   shared_entry;
  logic [RAS_POINTER_BITS-1:0] pop_index;
  logic [RAS_ENTRY_BITS-1:0]   pop_entry;

  assign second_index = top_entry[RAS_ENTRY_BITS-1 -: RAS_POINTER_BITS];
  assign below_top = entries[second_index*RAS_ENTRY_BITS +: RAS_ENTRY_BITS];

  // P2 and P3 are empty in the redirect's second cycle, so it borrows their ports
  assign shared_index = redirect_valid ? redirect_top : read_index;
  assign shared_entry = entries[shared_index*RAS_ENTRY_BITS +: RAS_ENTRY_BITS];
  assign pop_index = redirect_valid ? shared_entry[RAS_ENTRY_BITS-1 -: RAS_POINTER_BITS]
                                    : override_top_entry[RAS_ENTRY_BITS-1 -: RAS_POINTER_BITS];
  assign pop_entry = entries[pop_index*RAS_ENTRY_BITS +: RAS_ENTRY_BITS];

  // next state
  logic [RAS_POINTER_BITS-1:0] base_top;
  logic [RAS_POINTER_BITS-1:0] base_alloc;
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
      base_entry = shared_entry;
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

  assign write = push;
  assign write_data = {base_top, push_address};
  assign next_top = push ? base_alloc : pop ? base_entry[RAS_ENTRY_BITS-1 -: RAS_POINTER_BITS] : base_top;
  assign next_alloc = push ? base_alloc + 1'b1 : base_alloc;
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

  // the block in P2 reads the entry as it stands after this edge
  assign read_entry = (write && base_alloc == read_index) ? write_data : shared_entry;

  // entries
  for (genvar e = 0; e < RAS_ENTRIES; e++) begin : g_entry
    logic                      write_entry;
    logic                      gated_clk;
    logic [RAS_ENTRY_BITS-1:0] stored;

    assign write_entry = (write && base_alloc == RAS_POINTER_BITS'(e))
                       || (clear_valid && clear_entry == RAS_POINTER_BITS'(e));

    clock_gate u_gate (
      .clk         (clk),
      .enable      (write_entry),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      stored <= clear_valid ? '0 : write_data;
    end

    assign entries[e*RAS_ENTRY_BITS +: RAS_ENTRY_BITS] = stored;
  end

endmodule
