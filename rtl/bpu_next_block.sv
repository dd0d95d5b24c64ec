module bpu_next_block
  import bpu_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,

  // issue conditions for the next cycle
  input  logic                      started,
  input  logic                      flushing_next,
  input  logic                      bubble,
  input  logic                      redirect_pending,
  input  logic [POINTER_BITS-1:0]   retire,

  // next-block sources, highest priority first
  input  logic                      restart,
  input  logic [PC_BITS-1:0]        restart_pc,
  input  logic                      override,
  input  logic [PC_BITS-1:0]        override_next,
  input  logic [POINTER_BITS-1:0]   override_index,
  input  logic                      guess_hit,
  input  logic [PC_BITS-1:0]        guess_target,

  // redirect rollback of the issue index
  input  logic                      redirect_take,
  input  logic [POINTER_BITS-1:0]   rollback_pointer,

  output logic                      issue,
  output logic [PC_BITS-1:0]        pc,
  output logic [POINTER_BITS-1:0]   issue_pointer,
  output logic [PC_BITS-1:0]        sequential,
  output logic [PC_BITS-1:0]        guess_next,
  output logic                      no_room
);

  logic [BLOCK_BITS-1:0] next_block;

  bpu_increment #(
    .WIDTH (BLOCK_BITS)
  ) u_sequential (
    .value  (pc[PC_BITS-1:3]),
    .result (next_block)
  );

  assign sequential = {next_block, 3'b000};
  assign guess_next = guess_hit ? guess_target : sequential;

  // block address register
  logic [PC_BITS-1:0] next_pc;

  always_comb begin
    if (restart) begin
      next_pc = restart_pc;
    end else if (override) begin
      next_pc = override_next;
    end else if (issue && !redirect_take) begin
      next_pc = guess_next;
    end else begin
      next_pc = pc;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pc <= '0;
    end else begin
      pc <= next_pc;
    end
  end

  // issue index register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_pointer <= '0;
    end else if (redirect_take) begin
      issue_pointer <= rollback_pointer;
    end else if (override) begin
      issue_pointer <= override_index;
    end else if (issue) begin
      issue_pointer <= issue_pointer + 1'b1;
    end
  end

  // issue decision for the next cycle; squashed blocks still hold their entries
  logic [POINTER_BITS-1:0] occupied;
  logic                    allowed;

  assign occupied = issue_pointer + POINTER_BITS'(issue) - retire;
  assign allowed = started & ~flushing_next & ~bubble & ~redirect_pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue <= 1'b0;
      no_room <= 1'b0;
    end else begin
      issue <= allowed & ~occupied[POINTER_BITS-1];
      no_room <= allowed & occupied[POINTER_BITS-1];
    end
  end

endmodule
