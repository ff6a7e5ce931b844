module kvsq_ctl
  import kvsq_pkg::*;
#(
  parameter int NUM_ENTRIES = 48
) (
  input  logic                   clk,
  input  logic                   reset,

  // commit and recovery ports
  input  logic                   cmt_valid,
  input  logic                   rcv_valid,
  input  logic [1:0]             rcv_cause,
  output logic                   cmt_drained,

  // entry state
  input  logic [NUM_ENTRIES-1:0] live,
  input  logic [NUM_ENTRIES-1:0] tag_match,
  input  logic [NUM_ENTRIES-1:0] runahead,
  input  logic [NUM_ENTRIES-1:0] squashed,
  output logic                   runahead_exit,
  output logic [NUM_ENTRIES-1:0] commit_set,
  output logic [NUM_ENTRIES-1:0] remove,

  // tail
  input  position_t              tail,
  output logic                   removed,
  output logic                   new_tail_wrap,
  output logic [NUM_ENTRIES-1:0] new_tail_entry,

  // line acceptance
  input  logic                   drn_ready,
  output logic                   drn_valid,
  output position_t              head,
  output logic                   accept,
  output position_t              oldest,
  output logic                   retire,

  // search pipeline
  input  logic                   search_valid,
  input  logic [7:0]             found,
  input  logic [7:0]             conflict,
  input  logic [7:0]             guard_limit,
  output logic                   take,
  output logic                   drain_read,
  output logic [5:0]             drain_index,
  output logic                   fwd_load,
  output logic                   fwd_valid,
  output logic                   fwd_replay,

  // drain buffer
  output logic [5:0]             fill_index,
  output logic                   output_load,
  output logic                   output_select,
  output logic                   second_load,
  output logic                   second_select,
  output logic                   third_load,

  // events, errors and status
  output logic                   event_hit,
  output logic                   event_replay,
  output logic                   event_guard,
  output logic                   event_drain,
  output logic                   error_commit_order,
  output logic                   error_commit_runahead,
  output logic                   error_cause,
  output logic [6:0]             status_occupancy,
  output logic [6:0]             status_committed,
  output logic [1:0]             status_buffer,
  output logic                   status_drained
);

  logic                   commit_valid;
  logic                   recover;
  logic                   commit_wrap;
  logic [NUM_ENTRIES-1:0] commit_above;
  position_t              commit_point;
  logic [NUM_ENTRIES-1:0] commit_first;
  logic [NUM_ENTRIES-1:0] eligible;
  logic [NUM_ENTRIES-1:0] upper_run;
  logic [NUM_ENTRIES-1:0] lower_run;
  logic [NUM_ENTRIES-1:0] run;
  logic [NUM_ENTRIES-1:0] rest;
  logic [NUM_ENTRIES-1:0] squashable;
  logic [NUM_ENTRIES-1:0] upper_kill;
  logic                   upper_blocked;
  logic [NUM_ENTRIES-1:0] lower_kill;
  logic [NUM_ENTRIES-1:0] lower_squashed;
  logic [NUM_ENTRIES-1:0] kill;
  position_t              head_next;
  logic [3:1]             accepted;
  logic                   select_valid;
  logic                   arbitrate_valid;
  logic                   memory_valid;
  logic                   needs;
  logic                   limit_reached;
  logic                   fire;
  logic [7:0]             guard_count;
  position_t              drain_point;
  logic                   pending;
  logic                   room;
  logic                   fill_valid;
  logic                   second_valid;
  logic                   third_valid;
  position_t              head_last;
  logic [1:0]             buffer_last;
  logic                   drained_last;

  function automatic logic [5:0] encode(input logic [NUM_ENTRIES-1:0] onehot);
    encode = '0;
    for (int i = 0; i < NUM_ENTRIES; i++) begin
      encode = encode | ({6{onehot[i]}} & 6'(i));
    end
  endfunction

  // bit i takes bit i-1, circularly
  function automatic logic [NUM_ENTRIES-1:0] previous(input logic [NUM_ENTRIES-1:0] value);
    previous = {value[NUM_ENTRIES-2:0], value[NUM_ENTRIES-1]};
  endfunction

  // or of every bit from 0 up to i, in six levels
  function automatic logic [NUM_ENTRIES-1:0] prefix_or(input logic [NUM_ENTRIES-1:0] value);
    prefix_or = value;
    for (int level = 0; level < 6; level++) begin
      for (int i = 0; i < NUM_ENTRIES; i++) begin
        if (((i >> level) & 1) == 1) begin
          prefix_or[i] = prefix_or[i] | prefix_or[((i >> level) << level) - 1];
        end
      end
    end
  endfunction

  // A chunk is removed once a squashed chunk lies at or after the first chunk
  // that the commit does not take. Carrying both cases through one prefix
  // scan keeps the commit run out of the recovery path.
  function automatic logic [NUM_ENTRIES-1:0] removal_scan(input logic [NUM_ENTRIES-1:0] blocked,
                                                          input logic [NUM_ENTRIES-1:0] candidate);
    logic [NUM_ENTRIES-1:0] seen;
    logic [NUM_ENTRIES-1:0] any;
    removal_scan = blocked & candidate;
    seen = blocked;
    any = candidate;
    for (int level = 0; level < 6; level++) begin
      for (int i = 0; i < NUM_ENTRIES; i++) begin
        if (((i >> level) & 1) == 1) begin
          removal_scan[i] = removal_scan[((i >> level) << level) - 1] | (seen[((i >> level) << level) - 1] ? any[i] : removal_scan[i]);
          seen[i] = seen[i] | seen[((i >> level) << level) - 1];
          any[i] = any[i] | any[((i >> level) << level) - 1];
        end
      end
    end
  endfunction

  // whether the scan removes anything, as a tree
  function automatic logic removal_any(input logic [NUM_ENTRIES-1:0] blocked,
                                       input logic [NUM_ENTRIES-1:0] candidate);
    logic [NUM_ENTRIES-1:0] scan;
    scan = removal_scan(blocked, candidate);
    removal_any = scan[NUM_ENTRIES-1];
  endfunction

  // commit and recovery input registers
  always_ff @(posedge clk) begin
    if (reset) begin
      commit_valid <= 1'b0;
      recover <= 1'b0;
      error_cause <= 1'b0;
    end else begin
      commit_valid <= cmt_valid;
      recover <= rcv_valid;
      error_cause <= rcv_valid && rcv_cause == 2'd3;
    end
  end

  always_ff @(posedge clk) begin
    runahead_exit <= rcv_cause == 2'd2;
  end

  // commit: the run of eligible chunks from the commit pointer
  assign commit_first = commit_above & ~{commit_above[NUM_ENTRIES-2:0], 1'b0};
  assign commit_point = {commit_wrap, encode(commit_first)};
  assign eligible = {NUM_ENTRIES{commit_valid}} & live & tag_match & ~runahead;
  assign upper_run = ~prefix_or(~(eligible | ~commit_above));
  assign lower_run = ~prefix_or(~eligible);
  assign run = (upper_run & commit_above) | (lower_run & ~commit_above & {NUM_ENTRIES{upper_run[NUM_ENTRIES-1]}});
  assign commit_set = run;

  // The commit pointer is kept as a wrap bit and the thermometer of the
  // entries at or above it. A run that fills the upper part wraps.
  always_ff @(posedge clk) begin
    if (reset) begin
      commit_wrap <= 1'b0;
      commit_above <= '1;
      error_commit_order <= 1'b0;
      error_commit_runahead <= 1'b0;
    end else begin
      commit_wrap <= commit_wrap ^ upper_run[NUM_ENTRIES-1];
      commit_above <= upper_run[NUM_ENTRIES-1] ? commit_above | ~run : commit_above & ~run;
      error_commit_order <= commit_valid & (|(live & tag_match & ~run));
      error_commit_runahead <= commit_valid & (|(live & tag_match & runahead));
    end
  end

  // recovery after the commit: everything from the oldest removed chunk
  assign rest = live & ~run;
  assign squashable = {NUM_ENTRIES{recover}} & live & squashed;
  assign upper_kill = removal_scan(~eligible & commit_above, squashable & commit_above);
  assign upper_blocked = |(~eligible & commit_above);
  assign lower_kill = removal_scan(~eligible, squashable);
  assign lower_squashed = prefix_or(squashable);
  assign kill = upper_kill | (~commit_above & ({NUM_ENTRIES{upper_kill[NUM_ENTRIES-1]}} | (upper_blocked ? lower_squashed : lower_kill)));
  assign remove = kill & rest;
  assign removed = upper_kill[NUM_ENTRIES-1] | (upper_blocked ? |(squashable & ~commit_above) : removal_any(~eligible & ~commit_above, squashable & ~commit_above));
  assign new_tail_entry = kill & (commit_first | ~previous(kill));
  assign new_tail_wrap = commit_point[6] ^ ~upper_kill[NUM_ENTRIES-1];

  // head and the delays after acceptance
  assign accept = drn_valid & drn_ready;
  assign head_next = accept ? advance(head, NUM_ENTRIES) : head;
  assign retire = accepted[3];
  assign event_drain = accepted[1];

  always_ff @(posedge clk) begin
    if (reset) begin
      head <= '0;
      oldest <= '0;
      accepted <= '0;
    end else begin
      head <= head_next;
      accepted <= {accepted[2:1], accept};
      if (retire) begin
        oldest <= advance(oldest, NUM_ENTRIES);
      end
    end
  end

  // search pipeline
  always_ff @(posedge clk) begin
    if (reset) begin
      select_valid <= 1'b0;
      arbitrate_valid <= 1'b0;
      memory_valid <= 1'b0;
      event_hit <= 1'b0;
      event_replay <= 1'b0;
      event_guard <= 1'b0;
      fwd_valid <= 1'b0;
      fwd_replay <= 1'b0;
    end else begin
      select_valid <= search_valid;
      arbitrate_valid <= select_valid;
      memory_valid <= arbitrate_valid;
      event_hit <= take;
      event_replay <= (|conflict) | fire;
      event_guard <= fire;
      fwd_valid <= memory_valid;
      fwd_replay <= event_replay;
    end
  end

  assign fwd_load = memory_valid | fwd_valid | reset;

  // stage a: the search takes the banks unless the guard gives them to the drain
  assign needs = (|found) & ~(|conflict);
  assign limit_reached = guard_count >= guard_limit;
  assign fire = needs & limit_reached;
  assign take = needs & ~limit_reached;

  assign pending = drain_point != commit_point;
  assign room = distance(head, drain_point, NUM_ENTRIES) < 7'd3;
  assign drain_read = pending & room & ~take;
  assign drain_index = drain_point[5:0];

  always_ff @(posedge clk) begin
    if (reset) begin
      guard_count <= '0;
      drain_point <= '0;
      fill_valid <= 1'b0;
    end else begin
      if (drain_read) begin
        guard_count <= '0;
        drain_point <= advance(drain_point, NUM_ENTRIES);
      end else if (pending & room) begin
        guard_count <= guard_count + 8'd1;
      end
      fill_valid <= drain_read;
    end
  end

  always_ff @(posedge clk) begin
    fill_index <= drain_index;
  end

  // drain buffer: output line, second and third line
  assign output_load = drn_ready | ~drn_valid;
  assign output_select = second_valid;
  assign second_load = output_load | ~second_valid;
  assign second_select = third_valid;
  assign third_load = output_load | ~third_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      drn_valid <= 1'b0;
      second_valid <= 1'b0;
      third_valid <= 1'b0;
    end else if (output_load) begin
      drn_valid <= second_valid | fill_valid;
      second_valid <= third_valid | (second_valid & fill_valid);
      third_valid <= third_valid & fill_valid;
    end else begin
      second_valid <= second_valid | fill_valid;
      third_valid <= third_valid | (second_valid & fill_valid);
    end
  end

  // fences wait two cycles after a commit
  always_ff @(posedge clk) begin
    if (reset) begin
      cmt_drained <= 1'b1;
    end else begin
      cmt_drained <= ~cmt_valid & ~commit_valid & (commit_point == head_next);
    end
  end

  // Status shows the queue as it stood two edges before, once the commits
  // and recoveries taken at that edge have reached the pointers, so that
  // every field describes the same edge.
  always_ff @(posedge clk) begin
    head_last <= head;
    buffer_last <= 2'(drn_valid) + 2'(second_valid) + 2'(third_valid);
    drained_last <= cmt_drained;
    status_occupancy <= distance(head_last, tail, NUM_ENTRIES);
    status_committed <= distance(head_last, commit_point, NUM_ENTRIES);
    status_buffer <= buffer_last;
    status_drained <= drained_last;
  end

endmodule
