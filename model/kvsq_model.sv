`timescale 1ns/1ps

package kvsq_model_pkg;

  // register map
  localparam bit [11:0] REG_ID = 12'h000;
  localparam bit [11:0] REG_CONFIG = 12'h004;
  localparam bit [11:0] REG_GUARD = 12'h008;
  localparam bit [11:0] REG_ERROR = 12'h00C;
  localparam bit [11:0] REG_STATUS = 12'h010;
  localparam bit [11:0] REG_ENQ_COUNT = 12'h020;
  localparam bit [11:0] REG_SEARCH_COUNT = 12'h024;
  localparam bit [11:0] REG_HIT_COUNT = 12'h028;
  localparam bit [11:0] REG_REPLAY_COUNT = 12'h02C;
  localparam bit [11:0] REG_GUARD_COUNT = 12'h030;
  localparam bit [11:0] REG_DRAIN_COUNT = 12'h034;
  localparam bit [11:0] REG_SQUASH_COUNT = 12'h038;

  localparam bit [31:0] ID_VALUE = 32'h4B565351;
  localparam bit [7:0] GUARD_RESET = 8'd64;

  // error flags
  localparam int ERROR_ALIGN = 0;
  localparam int ERROR_CMT_ORDER = 1;
  localparam int ERROR_CMT_RUNAHEAD = 2;
  localparam int ERROR_CAUSE = 3;

  localparam int HISTORY = 4096;
  localparam longint NEVER = -1;
  localparam longint LONG_AGO = -1000000;

  typedef enum int {REGISTER_DOMAIN, CORE_DOMAIN, UNMAPPED} kvsq_region;

  // inputs sampled at one clk edge, with the outputs of the cycle before it
  typedef struct {
    bit enq_valid;
    bit enq_ready;
    bit [39:0] enq_addr;
    bit [511:0] enq_data;
    bit [63:0] enq_mask;
    bit [2:0] enq_ckpt;
    bit enq_runahead;
    bit ld_valid;
    bit [33:0] ld_line;
    bit [63:0] ld_mask;
    bit [6:0] ld_age;
    bit cmt_valid;
    bit [2:0] cmt_ckpt;
    bit rcv_valid;
    bit [7:0] rcv_squash;
    bit [1:0] rcv_cause;
    bit drn_valid;
    bit drn_ready;
  } kvsq_inputs;

  typedef struct {
    logic enq_ready;
    logic fwd_valid;
    logic [511:0] fwd_data;
    logic [63:0] fwd_hit;
    logic fwd_replay;
    logic drn_valid;
    logic [33:0] drn_line;
    logic [511:0] drn_data;
    logic [63:0] drn_mask;
    logic cmt_drained;
  } kvsq_outputs;

  typedef struct {
    realtime stamp;
    longint clock_edge;
    bit in_reset;
    bit [7:0] guard;
    bit [3:0] error;
    bit [6:0] chunks;
    bit [6:0] waiting;
    bit drained;
    bit [31:0] enq_count;
    bit [31:0] search_count;
    bit [31:0] hit_count;
    bit [31:0] replay_count;
    bit [31:0] guard_low;
    bit [31:0] guard_high;
    bit [31:0] drain_count;
    bit [31:0] squash_count;
  } kvsq_registers;

  typedef struct {
    longint search_edge;
    bit hit;
    bit replay;
    bit guard;
    bit unspecified;
    bit needs_banks;
  } kvsq_result;

  class kvsq_chunk;
    longint seq;
    bit [6:0] position;
    bit [33:0] line;
    bit [511:0] data;
    bit [63:0] mask;
    bit [2:0] ckpt;
    bit runahead;
    bit committed;
    longint taken_edge;
    longint commit_edge;
    longint removed_edge;
    longint accepted_edge;

    function new();
      committed = 0;
      commit_edge = NEVER;
      removed_edge = NEVER;
      accepted_edge = NEVER;
    endfunction

    function bit in_queue();
      return removed_edge == NEVER;
    endfunction

    function bit waiting();
      return removed_edge == NEVER && committed && accepted_edge == NEVER;
    endfunction
  endclass

  class kvsq_answer;
    longint search_edge;
    bit [33:0] line;
    bit [63:0] load_mask;
    bit [6:0] age;
    bit replay;
    bit needs_banks;
    bit unspecified;
    bit [63:0] hit;
    bit [511:0] data;
    kvsq_chunk winners[$];

    function new();
      replay = 0;
      needs_banks = 0;
      unspecified = 0;
      hit = '0;
      data = '0;
    endfunction
  endclass

  class kvsq_model;
    int entries;
    longint clock_edge;
    bit judged;
    bit in_reset;
    bit reset_sample_1;
    bit reset_sample_2;
    realtime reset_entry_stamp;

    // queue in program order, with removed and accepted chunks kept while an edge rule still needs them
    kvsq_chunk chunks[$];
    bit [6:0] tail;
    longint next_seq;
    longint last_commit_edge;
    kvsq_answer pending[$];
    kvsq_answer expected_answer;
    kvsq_answer last_answer;
    bit expected_enq_ready;
    bit expected_drained;
    bit accepted_now;

    kvsq_registers now;
    kvsq_registers history[HISTORY];
    int history_next;
    int history_count;

    // guard bookkeeping
    bit guard_write_open;
    bit [7:0] guard_pending;
    int hits_since_guard;

    // observations
    bit offered_before;
    kvsq_result results[$];
    bit record_results;
    int errors;
    int max_errors;
    bit quiet;

    // statistics
    longint searches_answered;
    longint guard_replays;
    longint hits_seen;
    longint replays_seen;
    longint unspecified_answers;
    longint lines_accepted;

    function new(int size);
      entries = size;
      clock_edge = 0;
      judged = 0;
      in_reset = 0;
      reset_sample_1 = 1;
      reset_sample_2 = 1;
      reset_entry_stamp = -1.0;
      errors = 0;
      max_errors = 20;
      quiet = 0;
      record_results = 0;
      history_next = 0;
      history_count = 0;
      searches_answered = 0;
      guard_replays = 0;
      hits_seen = 0;
      replays_seen = 0;
      unspecified_answers = 0;
      lines_accepted = 0;
      clear();
    endfunction

    // positions
    function bit [6:0] next_position(bit [6:0] position);
      if (int'(position[5:0]) == entries - 1)
        return {~position[6], 6'd0};
      return {position[6], position[5:0] + 6'd1};
    endfunction

    function int linear(bit [6:0] position);
      return int'(position[6]) * entries + int'(position[5:0]);
    endfunction

    function int distance(bit [6:0] from, bit [6:0] to);
      return (linear(to) - linear(from) + 2 * entries) % (2 * entries);
    endfunction

    function bit [6:0] advance(bit [6:0] position, int steps);
      int value;
      value = (linear(position) + steps) % (2 * entries);
      if (value < 0)
        value += 2 * entries;
      return {value >= entries, 6'(value % entries)};
    endfunction

    // reporting
    function void fail(string text);
      if (quiet)
        return;
      errors++;
      if (errors <= max_errors)
        $display("BENCH ERROR edge %0d (%0.3f ns): %s", clock_edge, $realtime, text);
    endfunction

    function void clear();
      chunks.delete();
      pending.delete();
      tail = '0;
      next_seq = 0;
      last_commit_edge = LONG_AGO;
      expected_answer = null;
      last_answer = null;
      accepted_now = 0;
      offered_before = 0;
      hits_since_guard = 0;
      guard_write_open = 0;
      now.guard = GUARD_RESET;
      now.error = '0;
      now.enq_count = '0;
      now.search_count = '0;
      now.hit_count = '0;
      now.replay_count = '0;
      now.guard_low = '0;
      now.guard_high = '0;
      now.drain_count = '0;
      now.squash_count = '0;
    endfunction

    // queue views
    function kvsq_chunk oldest_waiting();
      foreach (chunks[i])
        if (chunks[i].waiting())
          return chunks[i];
      return null;
    endfunction

    function bit [6:0] head_position();
      foreach (chunks[i])
        if (chunks[i].in_queue() && chunks[i].accepted_edge == NEVER)
          return chunks[i].position;
      return tail;
    endfunction

    function bit [6:0] first_uncommitted_position();
      foreach (chunks[i])
        if (chunks[i].in_queue() && !chunks[i].committed)
          return chunks[i].position;
      return tail;
    endfunction

    function int queued_count();
      int count = 0;
      foreach (chunks[i])
        if (chunks[i].in_queue() && chunks[i].accepted_edge == NEVER)
          count++;
      return count;
    endfunction

    function int waiting_count();
      int count = 0;
      foreach (chunks[i])
        if (chunks[i].waiting())
          count++;
      return count;
    endfunction

    function int uncommitted_count();
      int count = 0;
      foreach (chunks[i])
        if (chunks[i].in_queue() && !chunks[i].committed)
          count++;
      return count;
    endfunction

    function bit tag_in_queue(bit [2:0] tag);
      foreach (chunks[i])
        if (chunks[i].in_queue() && !chunks[i].committed && chunks[i].ckpt == tag)
          return 1;
      return 0;
    endfunction

    // positions held for edge u, as enq_ready counts them
    function int held_for(longint u);
      bit held[128];
      int count = 0;
      foreach (chunks[i]) begin
        if (chunks[i].taken_edge > u - 1)
          continue;
        if (chunks[i].removed_edge != NEVER && chunks[i].removed_edge <= u - 3)
          continue;
        if (chunks[i].accepted_edge != NEVER && chunks[i].accepted_edge <= u - 5)
          continue;
        if (!held[chunks[i].position]) begin
          held[chunks[i].position] = 1;
          count++;
        end
      end
      return count;
    endfunction

    // the next edge is the first out of core reset
    function bit leaving_reset();
      return in_reset && reset_sample_2;
    endfunction

    function bit [7:0] guard_limit_low();
      if (guard_write_open && guard_pending != 0 && guard_pending < now.guard)
        return guard_pending;
      return now.guard;
    endfunction

    // one clk edge
    function void step(realtime stamp, bit reset_sample, kvsq_inputs in);
      clock_edge++;
      in_reset = !reset_sample_2;
      reset_sample_2 = reset_sample_1;
      reset_sample_1 = reset_sample;
      accepted_now = 0;

      if (in_reset) begin
        if (!judged || reset_entry_stamp < 0)
          reset_entry_stamp = stamp;
        judged = 1;
        clear();
        predict();
        snapshot(stamp);
        return;
      end
      reset_entry_stamp = -1.0;
      if (!judged)
        return;

      accept(in);
      enqueue(in);
      if (in.cmt_valid)
        commit(in.cmt_ckpt);
      if (in.rcv_valid)
        recover(in.rcv_squash, in.rcv_cause);
      mark_unspecified();
      last_answer = null;
      if (in.ld_valid)
        search(in);
      purge();
      predict();
      snapshot(stamp);
    endfunction

    function void accept(kvsq_inputs in);
      kvsq_chunk line;
      if (!(in.drn_valid && in.drn_ready))
        return;
      line = oldest_waiting();
      if (line == null)
        return;
      line.accepted_edge = clock_edge;
      accepted_now = 1;
      now.drain_count++;
      lines_accepted++;
    endfunction

    function void enqueue(kvsq_inputs in);
      kvsq_chunk chunk;
      if (!(in.enq_valid && in.enq_ready))
        return;
      chunk = new();
      chunk.seq = next_seq++;
      chunk.position = tail;
      chunk.line = in.enq_addr[39:6];
      chunk.data = in.enq_data;
      chunk.mask = in.enq_mask;
      chunk.ckpt = in.enq_ckpt;
      chunk.runahead = in.enq_runahead;
      chunk.taken_edge = clock_edge;
      chunks.push_back(chunk);
      tail = next_position(tail);
      now.enq_count++;
      if (in.enq_addr[5:0] != 0)
        now.error[ERROR_ALIGN] = 1;
    endfunction

    function void commit(bit [2:0] tag);
      kvsq_chunk open[$];
      int i;
      foreach (chunks[k])
        if (chunks[k].in_queue() && !chunks[k].committed)
          open.push_back(chunks[k]);
      i = 0;
      while (i < open.size() && open[i].ckpt == tag && !open[i].runahead) begin
        open[i].committed = 1;
        open[i].commit_edge = clock_edge;
        i++;
      end
      for (int k = i; k < open.size(); k++) begin
        if (open[k].ckpt == tag)
          now.error[ERROR_CMT_ORDER] = 1;
        if (open[k].ckpt == tag && open[k].runahead)
          now.error[ERROR_CMT_RUNAHEAD] = 1;
      end
      last_commit_edge = clock_edge;
    endfunction

    function void recover(bit [7:0] squash, bit [1:0] cause);
      int first = -1;
      foreach (chunks[i]) begin
        if (!chunks[i].in_queue() || chunks[i].committed)
          continue;
        if (squash[chunks[i].ckpt] || (cause == 2 && chunks[i].runahead)) begin
          first = i;
          break;
        end
      end
      if (first >= 0) begin
        tail = chunks[first].position;
        for (int i = first; i < chunks.size(); i++) begin
          if (!chunks[i].in_queue())
            continue;
          if (chunks[i].committed)
            fail("model: a committed chunk lies behind a removed one");
          chunks[i].removed_edge = clock_edge;
          now.squash_count++;
        end
      end
      if (cause == 3)
        now.error[ERROR_CAUSE] = 1;
    endfunction

    // a winner removed at the search edge or the next leaves the answer open
    function void mark_unspecified();
      foreach (pending[i]) begin
        if (pending[i].search_edge != clock_edge - 1)
          continue;
        foreach (pending[i].winners[w])
          if (pending[i].winners[w].removed_edge == clock_edge)
            pending[i].unspecified = 1;
      end
    endfunction

    function void search(kvsq_inputs in);
      kvsq_answer answer;
      kvsq_chunk winner[64];
      bit [6:0] head;
      int age_distance;
      bit beyond;
      bit older;

      answer = new();
      answer.search_edge = clock_edge;
      answer.line = in.ld_line;
      answer.load_mask = in.ld_mask;
      answer.age = in.ld_age;
      head = head_position();
      age_distance = distance(head, in.ld_age);
      beyond = age_distance > distance(head, tail);

      foreach (chunks[i]) begin
        if (chunks[i].removed_edge != NEVER && chunks[i].removed_edge < clock_edge)
          continue;
        if (chunks[i].accepted_edge != NEVER && chunks[i].accepted_edge <= clock_edge - 3)
          continue;
        if (chunks[i].line != in.ld_line)
          continue;
        older = chunks[i].accepted_edge != NEVER || beyond ||
                distance(head, chunks[i].position) < age_distance;
        if (!older)
          continue;
        for (int b = 0; b < 64; b++)
          if (in.ld_mask[b] && chunks[i].mask[b])
            winner[b] = chunks[i];
      end

      // one chunk per column, or replay
      for (int column = 0; column < 8; column++) begin
        kvsq_chunk first;
        first = null;
        for (int b = 8 * column; b < 8 * column + 8; b++) begin
          if (winner[b] == null)
            continue;
          if (first == null)
            first = winner[b];
          else if (winner[b] != first)
            answer.replay = 1;
        end
      end

      for (int b = 0; b < 64; b++) begin
        bit known;
        if (winner[b] == null)
          continue;
        known = 0;
        foreach (answer.winners[w])
          if (answer.winners[w] == winner[b])
            known = 1;
        if (!known)
          answer.winners.push_back(winner[b]);
        if (winner[b].removed_edge == clock_edge)
          answer.unspecified = 1;
        if (!answer.replay) begin
          answer.hit[b] = 1;
          answer.data[8 * b +: 8] = winner[b].data[8 * b +: 8];
        end
      end
      answer.needs_banks = answer.winners.size() > 0 && !answer.replay;
      pending.push_back(answer);
      last_answer = answer;
      now.search_count++;
    endfunction

    function void purge();
      kvsq_chunk kept[$];
      foreach (chunks[i]) begin
        if (chunks[i].removed_edge != NEVER && chunks[i].removed_edge < clock_edge - 4)
          continue;
        if (chunks[i].accepted_edge != NEVER && chunks[i].accepted_edge < clock_edge - 6)
          continue;
        kept.push_back(chunks[i]);
      end
      chunks = kept;
    endfunction

    function void predict();
      expected_answer = null;
      if (in_reset) begin
        expected_enq_ready = 0;
        expected_drained = 1;
        return;
      end
      if (pending.size() > 0)
        if (pending[0].search_edge + 4 == clock_edge)
          expected_answer = pending.pop_front();
      expected_enq_ready = held_for(clock_edge + 1) < entries;
      if (last_commit_edge >= clock_edge - 1)
        expected_drained = 0;
      else
        expected_drained = waiting_count() == 0;
    endfunction

    function void snapshot(realtime stamp);
      now.stamp = stamp;
      now.clock_edge = clock_edge;
      now.in_reset = in_reset;
      now.chunks = 7'(queued_count());
      now.waiting = 7'(waiting_count());
      now.drained = expected_drained;
      history[history_next] = now;
      history_next = (history_next + 1) % HISTORY;
      if (history_count < HISTORY)
        history_count++;
    endfunction

    // the newest history entry follows changes made between edges
    function void touch_history();
      history[(history_next + HISTORY - 1) % HISTORY] = now;
    endfunction

    // outputs of the cycle after the last edge
    function void observe(kvsq_outputs seen);
      if (!judged)
        return;
      if (seen.enq_ready !== expected_enq_ready)
        fail($sformatf("enq_ready expected %0d seen %b (positions held for the next edge %0d of %0d)",
                       expected_enq_ready, seen.enq_ready, held_for(clock_edge + 1), entries));
      if (seen.cmt_drained !== expected_drained)
        fail($sformatf("cmt_drained expected %0d seen %b (last commit at edge %0d, committed lines waiting %0d)",
                       expected_drained, seen.cmt_drained, last_commit_edge, waiting_count()));
      observe_answer(seen);
      observe_drain(seen);
    endfunction

    function void observe_answer(kvsq_outputs seen);
      kvsq_answer expected;
      kvsq_result result;
      bit seen_hit;
      expected = expected_answer;
      if (expected == null) begin
        if (seen.fwd_valid !== 1'b0)
          fail($sformatf("fwd_valid expected 0 seen %b", seen.fwd_valid));
        return;
      end
      if (seen.fwd_valid !== 1'b1) begin
        fail($sformatf("fwd_valid expected 1 seen %b for the search taken at edge %0d", seen.fwd_valid,
                       expected.search_edge));
        return;
      end
      searches_answered++;
      seen_hit = seen.fwd_hit !== '0;
      result.search_edge = expected.search_edge;
      result.hit = seen_hit;
      result.replay = seen.fwd_replay === 1'b1;
      result.guard = 0;
      result.unspecified = expected.unspecified;
      result.needs_banks = expected.needs_banks;

      if (expected.unspecified) begin
        unspecified_answers++;
        if (seen.fwd_replay === 1'b1 && expected.needs_banks)
          now.guard_high++;
      end else if (seen.fwd_replay === 1'b1 && !expected.replay) begin
        if (!expected.needs_banks)
          fail($sformatf("search at edge %0d (line %h age %h mask %h): replay seen, none expected and no bank needed",
                         expected.search_edge, expected.line, expected.age, expected.load_mask));
        else if (hits_since_guard < guard_limit_low())
          fail($sformatf("search at edge %0d (line %h age %h): replay seen after %0d answers that read the banks, guard limit %0d",
                         expected.search_edge, expected.line, expected.age, hits_since_guard, guard_limit_low()));
        else if (!guard_line_waiting(expected.search_edge))
          fail($sformatf("search at edge %0d: guard replay seen with no committed line waiting",
                         expected.search_edge));
        if (seen.fwd_hit !== '0 || seen.fwd_data !== '0)
          fail($sformatf("search at edge %0d: replay with fwd_hit %h and nonzero data",
                         expected.search_edge, seen.fwd_hit));
        result.guard = 1;
        hits_since_guard = 0;
        guard_replays++;
        now.guard_low++;
        now.guard_high++;
      end else begin
        compare_answer(expected, seen);
      end

      if (seen_hit && seen.fwd_replay !== 1'b1)
        hits_since_guard++;
      if (seen_hit) begin
        now.hit_count++;
        hits_seen++;
      end
      if (seen.fwd_replay === 1'b1) begin
        now.replay_count++;
        replays_seen++;
      end
      touch_history();
      if (record_results)
        results.push_back(result);
    endfunction

    function bit guard_line_waiting(longint search_edge);
      foreach (chunks[i])
        if (chunks[i].committed && chunks[i].commit_edge <= search_edge + 4 &&
            (chunks[i].accepted_edge == NEVER || chunks[i].accepted_edge >= search_edge))
          return 1;
      return 0;
    endfunction

    function void compare_answer(kvsq_answer expected, kvsq_outputs seen);
      string where;
      where = $sformatf("search at edge %0d (line %h age %h mask %h)", expected.search_edge, expected.line,
                        expected.age, expected.load_mask);
      if (seen.fwd_replay !== expected.replay) begin
        fail($sformatf("%s: fwd_replay expected %0d seen %b", where, expected.replay, seen.fwd_replay));
        return;
      end
      if (seen.fwd_hit !== expected.hit)
        fail($sformatf("%s: fwd_hit expected %h seen %h", where, expected.hit, seen.fwd_hit));
      if (seen.fwd_data !== expected.data) begin
        for (int b = 0; b < 64; b++)
          if (seen.fwd_data[8 * b +: 8] !== expected.data[8 * b +: 8]) begin
            fail($sformatf("%s: fwd_data byte %0d expected %h seen %h", where, b, expected.data[8 * b +: 8],
                           seen.fwd_data[8 * b +: 8]));
            break;
          end
      end
    endfunction

    function void observe_drain(kvsq_outputs seen);
      kvsq_chunk line;
      if (in_reset) begin
        if (seen.drn_valid !== 1'b0)
          fail($sformatf("drn_valid expected 0 in reset, seen %b", seen.drn_valid));
        offered_before = 0;
        return;
      end
      if (seen.drn_valid === 1'b0) begin
        if (offered_before && !accepted_now)
          fail("drn_valid fell with its line not accepted");
        offered_before = 0;
        return;
      end
      if (seen.drn_valid !== 1'b1) begin
        fail($sformatf("drn_valid unknown (%b)", seen.drn_valid));
        return;
      end
      offered_before = 1;
      line = oldest_waiting();
      if (line == null) begin
        fail($sformatf("drn_valid high with no committed line waiting (line %h offered)", seen.drn_line));
        return;
      end
      if (seen.drn_line !== line.line || seen.drn_mask !== line.mask || seen.drn_data !== line.data)
        fail($sformatf("drain offers line %h mask %h, expected the chunk at position %h: line %h mask %h%s",
                       seen.drn_line, seen.drn_mask, line.position, line.line, line.mask,
                       seen.drn_data !== line.data ? ", data differs" : ""));
    endfunction

    // registers
    function kvsq_region region(bit [11:0] address);
      bit [11:0] word;
      word = {address[11:2], 2'b00};
      if (word == REG_ID || word == REG_CONFIG)
        return REGISTER_DOMAIN;
      if (word == REG_GUARD || word == REG_ERROR || word == REG_STATUS)
        return CORE_DOMAIN;
      if (word >= REG_ENQ_COUNT && word <= REG_SQUASH_COUNT)
        return CORE_DOMAIN;
      return UNMAPPED;
    endfunction

    function bit [31:0] status_value(kvsq_registers entry);
      return {7'd0, entry.drained, 8'd0, 1'b0, entry.waiting, 1'b0, entry.chunks};
    endfunction

    function bit holds_value(kvsq_registers entry, bit [11:0] address, bit [31:0] value);
      bit [11:0] word;
      word = {address[11:2], 2'b00};
      case (word)
        REG_GUARD: return value == {24'd0, entry.guard};
        REG_ERROR: return value == {28'd0, entry.error};
        REG_STATUS: return (value & 32'h0100_7F7F) == status_value(entry) && (value & 32'hFEFC_8080) == 0 &&
                           32'(value[17:16]) <= 32'(entry.waiting);
        REG_ENQ_COUNT: return value == entry.enq_count;
        REG_SEARCH_COUNT: return value == entry.search_count;
        REG_HIT_COUNT: return value == entry.hit_count;
        REG_REPLAY_COUNT: return value == entry.replay_count;
        REG_GUARD_COUNT: return value >= entry.guard_low && value <= entry.guard_high;
        REG_DRAIN_COUNT: return value == entry.drain_count;
        REG_SQUASH_COUNT: return value == entry.squash_count;
        default: return 0;
      endcase
    endfunction

    // a value the register held between two times
    function bit held_between(bit [11:0] address, realtime from, realtime till, bit [31:0] value);
      int index;
      for (int k = 1; k <= history_count; k++) begin
        index = (history_next + HISTORY - k) % HISTORY;
        if (history[index].stamp > till)
          continue;
        if (holds_value(history[index], address, value))
          return 1;
        if (history[index].stamp <= from)
          return 0;
      end
      return 0;
    endfunction

    function string held_range(bit [11:0] address, realtime from, realtime till);
      int index;
      string text;
      text = "";
      for (int k = 1; k <= history_count; k++) begin
        index = (history_next + HISTORY - k) % HISTORY;
        if (history[index].stamp > till)
          continue;
        if (text.len() < 160)
          text = {describe(history[index], address), " ", text};
        if (history[index].stamp <= from)
          break;
      end
      return text;
    endfunction

    function string describe(kvsq_registers entry, bit [11:0] address);
      bit [11:0] word;
      word = {address[11:2], 2'b00};
      case (word)
        REG_GUARD: return $sformatf("%0d", entry.guard);
        REG_ERROR: return $sformatf("%h", entry.error);
        REG_STATUS: return $sformatf("%h", status_value(entry));
        REG_ENQ_COUNT: return $sformatf("%0d", entry.enq_count);
        REG_SEARCH_COUNT: return $sformatf("%0d", entry.search_count);
        REG_HIT_COUNT: return $sformatf("%0d", entry.hit_count);
        REG_REPLAY_COUNT: return $sformatf("%0d", entry.replay_count);
        REG_GUARD_COUNT: return $sformatf("%0d..%0d", entry.guard_low, entry.guard_high);
        REG_DRAIN_COUNT: return $sformatf("%0d", entry.drain_count);
        REG_SQUASH_COUNT: return $sformatf("%0d", entry.squash_count);
        default: return "-";
      endcase
    endfunction

    // a write that completed normally
    function void write_register(bit [11:0] address, bit [31:0] value);
      bit [11:0] word;
      word = {address[11:2], 2'b00};
      if (word == REG_GUARD && value[7:0] != 0)
        now.guard = value[7:0];
      if (word == REG_ERROR)
        now.error = now.error & ~value[3:0];
      touch_history();
    endfunction
  endclass

endpackage
