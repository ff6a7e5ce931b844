module kvsq_cam
  import kvsq_pkg::*;
#(
  parameter int NUM_ENTRIES = 48
) (
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   scan_en,

  // enqueue
  input  logic                   enq_accept,
  input  logic [33:0]            enq_line,
  input  logic [2:0]             enq_ckpt,
  input  logic                   enq_runahead,
  input  logic [NUM_ENTRIES-1:0] write_enable,

  // search
  input  logic                   ld_valid,
  input  logic [33:0]            ld_line,
  input  position_t              ld_age,
  input  position_t              head,
  input  logic [5:0]             oldest,
  output logic                   search_valid,
  output logic [NUM_ENTRIES-1:0] hit,
  output logic [NUM_ENTRIES-1:0] high,

  // line acceptance
  input  logic                   accept,
  input  logic                   retire,

  // commit and recovery
  input  logic [2:0]             cmt_ckpt,
  input  logic [7:0]             rcv_squash,
  input  logic                   runahead_exit,
  output logic [NUM_ENTRIES-1:0] live,
  output logic [NUM_ENTRIES-1:0] tag_match,
  output logic [NUM_ENTRIES-1:0] runahead,
  output logic [NUM_ENTRIES-1:0] squashed,
  input  logic [NUM_ENTRIES-1:0] commit_set,
  input  logic [NUM_ENTRIES-1:0] remove,

  // drain buffer
  input  logic [5:0]             fill_index,
  input  logic                   output_load,
  input  logic                   output_select,
  input  logic                   second_load,
  input  logic                   second_select,
  input  logic                   third_load,
  output logic [33:0]            drn_line
);

  logic                   input_clock;
  logic [33:0]            input_line;
  logic [2:0]             input_tag;
  logic                   input_runahead;
  logic [2:0]             input_tag_next;
  logic                   input_commit_hit;
  logic                   input_squash_hit;
  logic [33:0]            line [NUM_ENTRIES];
  logic [NUM_ENTRIES-1:0] valid;
  logic [NUM_ENTRIES-1:0] committed;
  logic [NUM_ENTRIES-1:0] entry_runahead;
  logic [NUM_ENTRIES-1:0] accepted;
  logic [33:0]            search_line;
  position_t              search_age;
  logic [NUM_ENTRIES-1:0] head_above;
  logic [NUM_ENTRIES-1:0] age_above;
  logic [NUM_ENTRIES-1:0] older;
  logic                   input_equal;
  logic [NUM_ENTRIES-1:0] line_equal;
  logic [NUM_ENTRIES-1:0] search_hit;
  logic [33:0]            fill_line;
  logic                   output_clock;
  logic                   second_clock;
  logic                   third_clock;
  logic [33:0]            second_line;
  logic [33:0]            third_line;

  // bit i set for every index i at or above the given one
  function automatic logic [NUM_ENTRIES-1:0] thermometer(input logic [5:0] index);
    for (int i = 0; i < NUM_ENTRIES; i++) begin
      thermometer[i] = 6'(i) >= index;
    end
  endfunction

  // input register
  kvsq_clock_gate u_input_gate (
    .clk         (clk),
    .enable      (enq_accept),
    .test_enable (scan_en),
    .gated_clk   (input_clock)
  );

  always_ff @(posedge input_clock) begin
    input_line <= enq_line;
    input_tag <= enq_ckpt;
    input_runahead <= enq_runahead;
  end

  // entries
  for (genvar i = 0; i < NUM_ENTRIES; i++) begin : gen_entry
    logic        entry_clock;
    logic [33:0] stored_line;
    logic [2:0]  stored_tag;
    logic [2:0]  tag_next;
    logic        commit_hit;
    logic        squash_hit;

    kvsq_clock_gate u_line_gate (
      .clk         (clk),
      .enable      (write_enable[i]),
      .test_enable (scan_en),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      stored_line <= input_line;
      stored_tag <= input_tag;
    end

    assign line[i] = stored_line;

    always_ff @(posedge clk) begin
      if (reset) begin
        valid[i] <= 1'b0;
      end else begin
        valid[i] <= (valid[i] | write_enable[i]) & ~remove[i] & ~(retire && oldest == 6'(i));
      end
    end

    always_ff @(posedge clk) begin
      committed[i] <= commit_set[i] | (committed[i] & ~write_enable[i]);
      accepted[i] <= (accept && head[5:0] == 6'(i)) | (accepted[i] & ~write_enable[i]);
      if (write_enable[i]) begin
        entry_runahead[i] <= input_runahead;
      end
    end

    // Tags are matched at the port edge, against the tag each entry holds
    // after that edge, to keep the compare out of the recovery path.
    assign tag_next = write_enable[i] ? input_tag : stored_tag;

    always_ff @(posedge clk) begin
      commit_hit <= tag_next == cmt_ckpt;
      squash_hit <= rcv_squash[tag_next];
    end

    // the chunk in the input register stands in for its entry
    assign live[i] = (valid[i] & ~committed[i]) | write_enable[i];
    assign runahead[i] = write_enable[i] ? input_runahead : entry_runahead[i];
    assign tag_match[i] = write_enable[i] ? input_commit_hit : commit_hit;
    assign squashed[i] = (write_enable[i] ? input_squash_hit : squash_hit) | (runahead_exit & runahead[i]);
  end

  assign input_tag_next = enq_accept ? enq_ckpt : input_tag;

  always_ff @(posedge clk) begin
    input_commit_hit <= input_tag_next == cmt_ckpt;
    input_squash_hit <= rcv_squash[input_tag_next];
  end

  // search input register
  always_ff @(posedge clk) begin
    if (reset) begin
      search_valid <= 1'b0;
    end else begin
      search_valid <= ld_valid;
    end
  end

  always_ff @(posedge clk) begin
    search_line <= ld_line;
    search_age <= ld_age;
  end

  // stage c: entries from the head up to the load's age
  assign head_above = thermometer(head[5:0]);
  assign age_above = thermometer(search_age[5:0]);

  always_comb begin
    if ((head[6] == search_age[6]) == (search_age[5:0] < head[5:0])) begin
      older = '1;
    end else if (search_age[5:0] < head[5:0]) begin
      older = head_above | ~age_above;
    end else begin
      older = head_above & ~age_above;
    end
  end

  // stage c: line compare, accepted lines count as older
  assign input_equal = input_line == search_line;

  always_comb begin
    for (int i = 0; i < NUM_ENTRIES; i++) begin
      line_equal[i] = line[i] == search_line;
    end
  end

  assign search_hit = {NUM_ENTRIES{search_valid}} & ((valid & line_equal & (older | accepted)) | (write_enable & {NUM_ENTRIES{input_equal}} & older));

  always_ff @(posedge clk) begin
    hit <= search_hit;
    high <= thermometer(oldest);
  end

  // drain buffer, output line first
  always_comb begin
    fill_line = '0;
    for (int i = 0; i < NUM_ENTRIES; i++) begin
      fill_line = fill_line | ({34{fill_index == 6'(i)}} & line[i]);
    end
  end

  kvsq_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (output_load),
    .test_enable (scan_en),
    .gated_clk   (output_clock)
  );

  kvsq_clock_gate u_second_gate (
    .clk         (clk),
    .enable      (second_load),
    .test_enable (scan_en),
    .gated_clk   (second_clock)
  );

  kvsq_clock_gate u_third_gate (
    .clk         (clk),
    .enable      (third_load),
    .test_enable (scan_en),
    .gated_clk   (third_clock)
  );

  always_ff @(posedge output_clock) begin
    drn_line <= output_select ? second_line : fill_line;
  end

  always_ff @(posedge second_clock) begin
    second_line <= second_select ? third_line : fill_line;
  end

  always_ff @(posedge third_clock) begin
    third_line <= fill_line;
  end

endmodule
