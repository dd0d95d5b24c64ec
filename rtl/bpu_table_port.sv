module bpu_table_port
  import bpu_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  // requests from the register block
  input  logic                  op_valid,
  input  logic                  op_flush,
  input  logic [3:0]            op_macro,
  input  logic [ROW_BITS-1:0]   op_row,
  output logic                  op_done,
  output logic [63:0]           op_data,
  output logic                  running,

  // a commit bubble goes first
  input  logic                  commit_bubble,

  // flush
  output logic                  flushing,
  output logic                  flushing_next,
  output logic                  flush_start,
  output logic                  flush_write,
  output logic [ROW_BITS-1:0]   flush_row,
  output logic                  clear_valid,
  output logic [HEAD_BITS-1:0]  clear_entry,

  // debug read
  output logic                  debug_bubble,
  output logic                  debug_valid,
  output logic [3:0]            debug_macro,
  output logic [ROW_BITS-1:0]   debug_row,
  input  logic [63:0]           btb_word,
  input  logic [63:0]           table_word
);

  // flush: one row per cycle, then one more cycle before the readies rise
  logic [ROW_BITS:0] counter;
  logic              startup;
  logic              flush_end;

  assign flush_start = op_valid & op_flush;
  assign flush_end = flushing & counter[ROW_BITS];
  assign flushing_next = flush_start | (flushing & ~flush_end);
  assign flush_write = flushing & ~counter[ROW_BITS];
  assign flush_row = counter[ROW_BITS-1:0];
  assign clear_valid = startup & flush_write;
  assign clear_entry = counter[HEAD_BITS-1:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flushing <= 1'b1;
      startup <= 1'b1;
      counter <= '0;
      running <= 1'b0;
    end else begin
      flushing <= flushing_next;
      counter <= flushing ? counter + 1'b1 : '0;
      if (flush_end) begin
        startup <= 1'b0;
        running <= 1'b1;
      end
    end
  end

  // debug read: bubble, row address to the macro, read, capture
  logic       debug_pending;
  logic       debug_request;
  logic       debug_read;
  logic       debug_capture;

  assign debug_request = (op_valid & ~op_flush) | debug_pending;
  assign debug_bubble = debug_request & ~commit_bubble;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      debug_pending <= 1'b0;
      debug_valid <= 1'b0;
      debug_read <= 1'b0;
      debug_capture <= 1'b0;
    end else begin
      debug_pending <= debug_request & ~debug_bubble;
      debug_valid <= debug_bubble;
      debug_read <= debug_valid;
      debug_capture <= debug_read;
    end
  end

  always_ff @(posedge clk) begin
    if (op_valid && !op_flush) begin
      debug_macro <= op_macro;
      debug_row <= op_row;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op_data <= '0;
      op_done <= 1'b0;
    end else begin
      op_done <= debug_capture | (flush_end & ~startup);
      if (debug_capture) begin
        op_data <= debug_macro[3] ? table_word : btb_word;
      end
    end
  end

endmodule
