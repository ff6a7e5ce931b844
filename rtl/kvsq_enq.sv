module kvsq_enq
  import kvsq_pkg::*;
#(
  parameter int NUM_ENTRIES = 48
) (
  input  logic                   clk,
  input  logic                   reset,

  // enqueue port
  input  logic                   enq_valid,
  output logic                   enq_ready,
  input  logic [5:0]             enq_offset,

  // input register and entry writes
  output logic                   enq_accept,
  output logic                   write_valid,
  output logic [5:0]             write_index,
  output logic [NUM_ENTRIES-1:0] write_enable,

  // tail
  output position_t              tail,
  input  logic                   removed,
  input  logic                   new_tail_wrap,
  input  logic [NUM_ENTRIES-1:0] new_tail_entry,
  input  position_t              oldest,

  output logic                   error_align,
  output logic [6:0]             squash_count
);

  logic                   tail_wrap;
  logic [NUM_ENTRIES-1:0] tail_entry;
  position_t              next_position;
  logic [6:0]             cut_count;
  logic [6:0]             held;

  function automatic logic [5:0] encode(input logic [NUM_ENTRIES-1:0] onehot);
    encode = '0;
    for (int i = 0; i < NUM_ENTRIES; i++) begin
      encode = encode | ({6{onehot[i]}} & 6'(i));
    end
  endfunction

  assign enq_accept = enq_valid & enq_ready;

  // input register control
  always_ff @(posedge clk) begin
    if (reset) begin
      write_valid <= 1'b0;
      error_align <= 1'b0;
    end else begin
      write_valid <= enq_accept;
      error_align <= enq_accept & (|enq_offset);
    end
  end

  // The tail entry is kept one-hot, so that entry writes need no decoder and
  // a recovery needs no encoder in front of the tail register.
  always_ff @(posedge clk) begin
    if (reset) begin
      tail_wrap <= 1'b0;
      tail_entry <= NUM_ENTRIES'(1);
    end else begin
      if (removed) begin
        tail_wrap <= new_tail_wrap;
        tail_entry <= new_tail_entry;
      end else if (write_valid) begin
        tail_wrap <= tail_wrap ^ tail_entry[NUM_ENTRIES-1];
        tail_entry <= {tail_entry[NUM_ENTRIES-2:0], tail_entry[NUM_ENTRIES-1]};
      end
    end
  end

  assign tail = {tail_wrap, encode(tail_entry)};

  // the chunk in the input register takes the tail
  assign write_index = tail[5:0];
  assign write_enable = tail_entry & {NUM_ENTRIES{write_valid}};

  assign next_position = write_valid ? advance(tail, NUM_ENTRIES) : tail;

  // Chunks removed, from the oldest removed entry to the end of the queue.
  // Counting in the recovery cycle keeps SQUASH_COUNT within two edges of
  // the recovery, which a register read in the first cycles may see.
  always_comb begin
    cut_count = '0;
    for (int i = 0; i < NUM_ENTRIES; i++) begin
      if (next_position[5:0] > 6'(i)) begin
        cut_count = cut_count | ({7{new_tail_entry[i]}} & 7'(next_position[5:0] - 6'(i)));
      end else begin
        cut_count = cut_count | ({7{new_tail_entry[i]}} & 7'(7'(next_position[5:0]) + 7'(NUM_ENTRIES) - 7'(i)));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      squash_count <= '0;
    end else begin
      squash_count <= cut_count;
    end
  end

  // positions held from the oldest searchable chunk to the end of the queue
  assign held = distance(oldest, next_position, NUM_ENTRIES);

  // a chunk taken at a recovery edge falls on a removed position
  always_ff @(posedge clk) begin
    if (reset) begin
      enq_ready <= 1'b0;
    end else if (enq_accept & ~removed) begin
      enq_ready <= held < 7'(NUM_ENTRIES - 1);
    end else begin
      enq_ready <= held < 7'(NUM_ENTRIES);
    end
  end

endmodule
