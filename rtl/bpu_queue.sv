module bpu_queue
  import bpu_pkg::*;
#(
  localparam int CHECKPOINT_BITS = 118,
  localparam int METADATA_BITS = 80
) (
  input  logic                          clk,
  input  logic                          rst_n,

  // write at the end of P3
  input  logic                          write_valid,
  input  logic [POINTER_BITS-1:0]       write_index,
  input  logic [PC_BITS-1:0]            write_pc,
  input  logic [PC_BITS-1:0]            write_next,
  input  logic [2:0]                    write_end_slot,
  input  logic [CHECKPOINT_BITS-1:0]    write_checkpoint,
  input  logic [METADATA_BITS-1:0]      write_metadata,

  // redirect and flush
  input  logic                          rollback_valid,
  input  logic [POINTER_BITS-1:0]       rollback_pointer,
  input  logic                          flush_start,

  // checkpoint read, data the cycle after
  input  logic                          checkpoint_read,
  input  logic [INDEX_BITS-1:0]         checkpoint_index,
  output logic [CHECKPOINT_BITS-1:0]    checkpoint_data,

  // metadata read
  input  logic [INDEX_BITS-1:0]         metadata_index,
  output logic [METADATA_BITS-1:0]      metadata,

  // fetch unit
  output logic                          fq_valid,
  input  logic                          fq_ready,
  output logic [ENTRY_BITS-1:0]         fq_entry,
  output logic [2:0]                    fq_end_slot,
  output logic [INDEX_BITS-1:0]         fq_index,
  output logic                          fq_flush
);

  localparam int WORD_BITS = 46;
  localparam int CHECKPOINT_WORDS = 3;

  // end slot field of the metadata word
  localparam int END_SLOT_LOW = 74;

  // checkpoints, written at the end of P3
  logic [CHECKPOINT_WORDS*WORD_BITS-1:0] checkpoint_write_data;
  logic [CHECKPOINT_WORDS*WORD_BITS-1:0] checkpoint_read_data;

  assign checkpoint_write_data = {(CHECKPOINT_WORDS*WORD_BITS - CHECKPOINT_BITS)'(0), write_checkpoint};

  for (genvar c = 0; c < CHECKPOINT_WORDS; c++) begin : g_checkpoint
    regfile_32x46 u_regfile (
      .clk           (clk),
      .read_enable   (checkpoint_read),
      .read_address  (checkpoint_index),
      .read_data     (checkpoint_read_data[WORD_BITS*c +: WORD_BITS]),
      .write_enable  (write_valid),
      .write_address (write_index[INDEX_BITS-1:0]),
      .write_data    (checkpoint_write_data[WORD_BITS*c +: WORD_BITS])
    );
  end

  assign checkpoint_data = checkpoint_read_data[CHECKPOINT_BITS-1:0];

  // metadata flops
  logic [METADATA_BITS-1:1] stored [QUEUE_ENTRIES];
  logic [QUEUE_ENTRIES-1:0] current;

  always_ff @(posedge clk) begin
    for (int e = 0; e < QUEUE_ENTRIES; e++) begin
      if (write_valid && write_index[INDEX_BITS-1:0] == INDEX_BITS'(e)) begin
        stored[e] <= write_metadata[METADATA_BITS-1:1];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < QUEUE_ENTRIES; e++) begin
      if (flush_start) begin
        current[e] <= 1'b0;
      end else if (write_valid && write_index[INDEX_BITS-1:0] == INDEX_BITS'(e)) begin
        current[e] <= write_metadata[0];
      end
    end
  end

  assign metadata = {stored[metadata_index], current[metadata_index]};

  // payload stage, written into the register files one cycle later
  logic                    stage_valid;
  logic [INDEX_BITS-1:0]   stage_index;
  logic [ENTRY_BITS-1:0]   stage_entry;
  logic [2:0]              stage_end_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= write_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (write_valid) begin
      stage_index <= write_index[INDEX_BITS-1:0];
      stage_entry <= {write_pc, write_next};
      stage_end_slot <= write_end_slot;
    end
  end

  // pointers
  logic [POINTER_BITS-1:0] written;
  logic [POINTER_BITS-1:0] fetch;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      written <= '0;
    end else if (rollback_valid) begin
      written <= rollback_pointer;
    end else if (write_valid) begin
      written <= write_index + 1'b1;
    end
  end

  // fetch side: requests from the register files or from the stage
  logic [1:0]            count;
  logic                  pop;
  logic                  inflight;
  logic [INDEX_BITS-1:0] inflight_index;
  logic [2:0]            inflight_end_slot;
  logic                  room;
  logic                  request;
  logic                  bypass;
  logic                  read;
  logic [ENTRY_BITS-1:0] payload_read_data;

  assign pop = fq_valid & fq_ready;
  assign room = (count - 2'(pop) + 2'(inflight)) <= 2'd1;
  assign request = (written != fetch) & room & ~rollback_valid;
  assign bypass = stage_valid && stage_index == fetch[INDEX_BITS-1:0];
  assign read = request & ~bypass;

  for (genvar p = 0; p < 2; p++) begin : g_payload
    regfile_32x46 u_regfile (
      .clk           (clk),
      .read_enable   (read),
      .read_address  (fetch[INDEX_BITS-1:0]),
      .read_data     (payload_read_data[WORD_BITS*p +: WORD_BITS]),
      .write_enable  (stage_valid),
      .write_address (stage_index),
      .write_data    (stage_entry[WORD_BITS*p +: WORD_BITS])
    );
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch <= '0;
      inflight <= 1'b0;
    end else if (rollback_valid) begin
      fetch <= rollback_pointer;
      inflight <= 1'b0;
    end else begin
      fetch <= fetch + POINTER_BITS'(request);
      inflight <= read;
    end
  end

  always_ff @(posedge clk) begin
    if (read) begin
      inflight_index <= fetch[INDEX_BITS-1:0];
      inflight_end_slot <= stored[fetch[INDEX_BITS-1:0]][END_SLOT_LOW +: 3];
    end
  end

  // two-entry output buffer, head drives the port
  logic [ENTRY_BITS+3+INDEX_BITS-1:0] slot_head;
  logic [ENTRY_BITS+3+INDEX_BITS-1:0] slot_tail;
  logic [ENTRY_BITS+3+INDEX_BITS-1:0] from_read;
  logic [ENTRY_BITS+3+INDEX_BITS-1:0] from_stage;
  logic [ENTRY_BITS+3+INDEX_BITS-1:0] first_in;
  logic [1:0]                         kept;
  logic [1:0]                         arriving;

  assign from_read = {payload_read_data, inflight_end_slot, inflight_index};
  assign from_stage = {stage_entry, stage_end_slot, stage_index};
  assign first_in = inflight ? from_read : from_stage;
  assign kept = count - 2'(pop);
  assign arriving = 2'(inflight) + 2'(request & bypass);

  always_ff @(posedge clk) begin
    if (!rst_n || rollback_valid) begin
      count <= '0;
      fq_valid <= 1'b0;
    end else begin
      count <= kept + arriving;
      fq_valid <= kept + arriving != 2'd0;
    end
  end

  // an entry offered in the redirect's first cycle is withdrawn, and the pulse tells the fetch unit so
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fq_flush <= 1'b0;
    end else begin
      fq_flush <= rollback_valid;
    end
  end

  // the head holds the last entry presented while the buffer is empty
  logic load_head;
  logic load_tail;

  assign load_head = ~rollback_valid & ((kept == 2'd0) ? arriving != 2'd0 : pop);
  assign load_tail = ~rollback_valid & (kept == 2'd0 ? arriving == 2'd2 : kept == 2'd1 && arriving != 2'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_head <= '0;
    end else if (load_head) begin
      slot_head <= (kept == 2'd0) ? first_in : slot_tail;
    end
  end

  always_ff @(posedge clk) begin
    if (load_tail) begin
      slot_tail <= (kept == 2'd0) ? from_stage : first_in;
    end
  end

  assign fq_entry = slot_head[ENTRY_BITS+3+INDEX_BITS-1 -: ENTRY_BITS];
  assign fq_end_slot = slot_head[INDEX_BITS+2 -: 3];
  assign fq_index = slot_head[INDEX_BITS-1:0];

endmodule
