`timescale 1ns/1ps

package kvsq_tb_pkg;
  import kvsq_model_pkg::*;

  // xorshift, so that every simulator draws the same stimulus from one seed
  class kvsq_random;
    bit [63:0] state;

    function new(bit [63:0] seed);
      state = seed ^ 64'h9E37_79B9_7F4A_7C15;
      if (state == 0)
        state = 64'd1;
      void'(next());
    endfunction

    function bit [63:0] next();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state;
    endfunction

    function int below(int limit);
      if (limit <= 1)
        return 0;
      return int'(next() % 64'(limit));
    endfunction

    function int between(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int per_mille);
      return below(1000) < per_mille;
    endfunction

    function bit [511:0] wide();
      bit [511:0] value;
      for (int i = 0; i < 8; i++)
        value[64 * i +: 64] = next();
      return value;
    endfunction

    function bit [63:0] store_mask();
      bit [63:0] mask;
      int first;
      int length;
      case (below(10))
        0, 1, 2: mask = '1;
        3, 4: mask = 64'hFF << (8 * below(8));
        5: mask = (64'hFF << (8 * below(8))) | (64'hFF << (8 * below(8)));
        6, 7: begin
          mask = '0;
          for (int b = 0; b < 64; b++)
            if (below(8) == 0)
              mask[b] = 1;
        end
        default: begin
          first = below(64);
          length = between(1, 64 - first);
          mask = '0;
          for (int b = first; b < first + length; b++)
            mask[b] = 1;
        end
      endcase
      if (mask == 0)
        mask[below(64)] = 1;
      return mask;
    endfunction

    function bit [63:0] load_mask();
      bit [63:0] mask;
      int first;
      int length;
      case (below(10))
        0, 1, 2, 3: mask = '1;
        4, 5, 6: mask = 64'hFF << (8 * below(8));
        default: begin
          first = below(64);
          length = between(1, 64 - first);
          mask = '0;
          for (int b = first; b < first + length; b++)
            mask[b] = 1;
        end
      endcase
      return mask;
    endfunction
  endclass

  class kvsq_checkpoint;
    bit [2:0] tag;
    bit runahead;
    int chunks;

    function new(bit [2:0] tag, bit runahead);
      this.tag = tag;
      this.runahead = runahead;
      chunks = 0;
    endfunction
  endclass

  // the core side: checkpoint tags in order, runahead episodes, loads with realistic ages
  class kvsq_core;
    kvsq_random random;
    kvsq_model model;

    // per mille per cycle unless noted
    int offer_rate;
    int search_rate;
    int commit_rate;
    int recover_rate;
    int runahead_enter_rate;
    int runahead_exit_rate;
    int open_rate;
    int empty_rate;
    int misalign_rate;
    int idle_recover_rate;
    int cause_three_rate;
    int hot_rate;
    int young_rate;
    int youngest_rate;
    bit commits_enabled;
    bit searches_enabled;
    bit misalign_enabled;
    int pool_size;
    bit [33:0] pool[16];

    kvsq_checkpoint live[$];
    bit need_open;
    bit in_runahead;
    bit chunk_pending;
    bit [33:0] pending_line;
    bit [5:0] pending_offset;
    bit [511:0] pending_data;
    bit [63:0] pending_mask;

    int commits;
    int recoveries;
    int idle_recoveries;
    int runahead_exits;

    function new(kvsq_random random, kvsq_model model);
      this.random = random;
      this.model = model;
      offer_rate = 1000;
      search_rate = 1000;
      commit_rate = 60;
      recover_rate = 4;
      runahead_enter_rate = 2;
      runahead_exit_rate = 20;
      open_rate = 120;
      empty_rate = 100;
      misalign_rate = 0;
      idle_recover_rate = 150;
      cause_three_rate = 0;
      hot_rate = 750;
      young_rate = 400;
      youngest_rate = 0;
      commits_enabled = 1;
      searches_enabled = 1;
      misalign_enabled = 1;
      pool_size = 6;
      for (int i = 0; i < 16; i++)
        pool[i] = 34'(random.next());
      commits = 0;
      recoveries = 0;
      idle_recoveries = 0;
      runahead_exits = 0;
      reset();
    endfunction

    function void reset();
      live.delete();
      need_open = 1;
      in_runahead = 0;
      chunk_pending = 0;
    endfunction

    function bit tag_free(bit [2:0] tag);
      foreach (live[i])
        if (live[i].tag == tag)
          return 0;
      return 1;
    endfunction

    function int free_tags();
      int count = 0;
      for (int t = 0; t < 8; t++)
        if (tag_free(3'(t)))
          count++;
      return count;
    endfunction

    function bit open_checkpoint(bit runahead);
      int start;
      start = random.below(8);
      for (int k = 0; k < 8; k++) begin
        bit [2:0] tag;
        tag = 3'(start + k);
        if (tag_free(tag)) begin
          kvsq_checkpoint checkpoint;
          checkpoint = new(tag, runahead);
          live.push_back(checkpoint);
          return 1;
        end
      end
      return 0;
    endfunction

    function bit oldest_committable();
      if (live.size() == 0)
        return 0;
      return !live[0].runahead;
    endfunction

    function bit youngest_full();
      if (live.size() == 0)
        return 1;
      return live[$].chunks >= 32;
    endfunction

    function bit [7:0] squash_from(int index);
      bit [7:0] squash = '0;
      for (int i = index; i < live.size(); i++)
        squash[live[i].tag] = 1;
      return squash;
    endfunction

    function int first_runahead();
      foreach (live[i])
        if (live[i].runahead)
          return i;
      return -1;
    endfunction

    // inputs for the next edge; ready is enq_ready in the current cycle
    function void next(bit ready, ref kvsq_inputs drive);
      bit offered;
      bit taken;
      bit committed_youngest;
      drive.enq_valid = 0;
      drive.ld_valid = 0;
      drive.cmt_valid = 0;
      drive.rcv_valid = 0;

      // enqueue
      offered = 0;
      if (!chunk_pending && random.chance(offer_rate)) begin
        chunk_pending = 1;
        pending_line = random.chance(hot_rate) ? pool[random.below(pool_size)] : 34'(random.next());
        pending_offset = misalign_enabled && random.chance(misalign_rate) ? 6'(random.between(1, 63)) : 6'd0;
        pending_data = random.wide();
        pending_mask = random.store_mask();
        if (!need_open && random.chance(open_rate))
          need_open = 1;
        if (need_open && random.chance(empty_rate) && free_tags() >= 2)
          void'(open_checkpoint(in_runahead));
      end
      if (chunk_pending) begin
        if (youngest_full())
          need_open = 1;
        if (need_open && open_checkpoint(in_runahead))
          need_open = 0;
        if (!need_open) begin
          drive.enq_valid = 1;
          drive.enq_addr = {pending_line, pending_offset};
          drive.enq_data = pending_data;
          drive.enq_mask = pending_mask;
          drive.enq_ckpt = live[$].tag;
          drive.enq_runahead = live[$].runahead;
          offered = 1;
        end
      end
      taken = offered && ready;
      if (taken) begin
        live[$].chunks++;
        chunk_pending = 0;
      end

      // commit of the oldest checkpoint
      committed_youngest = 0;
      if (commits_enabled && oldest_committable() && random.chance(commit_rate)) begin
        if (live.size() > 1 || !chunk_pending) begin
          drive.cmt_valid = 1;
          drive.cmt_ckpt = live[0].tag;
          committed_youngest = live.size() == 1;
          void'(live.pop_front());
          commits++;
          if (committed_youngest)
            need_open = 1;
        end
      end

      // recovery, runahead exit or a recovery that removes nothing
      if (live.size() > 0 && in_runahead && random.chance(runahead_exit_rate)) begin
        int first;
        first = first_runahead();
        if (first >= 0) begin
          drive.rcv_valid = 1;
          drive.rcv_squash = squash_from(first);
          drive.rcv_cause = 2;
          if (first == 0)
            live.delete();
          else
            live = live[0:first - 1];
          in_runahead = 0;
          need_open = 1;
          chunk_pending = 0;
          runahead_exits++;
        end
      end else if (live.size() > 0 && random.chance(recover_rate)) begin
        if (random.chance(idle_recover_rate)) begin
          bit [7:0] squash = '0;
          for (int t = 0; t < 8; t++)
            if (tag_free(3'(t)) && random.chance(500))
              squash[t] = 1;
          drive.rcv_valid = 1;
          drive.rcv_squash = squash;
          drive.rcv_cause = random.chance(cause_three_rate) ? 2'd3 : 2'(random.below(2));
          idle_recoveries++;
        end else begin
          int index;
          index = random.below(live.size());
          drive.rcv_valid = 1;
          drive.rcv_squash = squash_from(index);
          drive.rcv_cause = random.chance(cause_three_rate) ? 2'd3 : 2'(random.below(2));
          if (index == 0)
            live.delete();
          else
            live = live[0:index - 1];
          if (first_runahead() < 0)
            in_runahead = 0;
          need_open = 1;
          chunk_pending = 0;
          recoveries++;
        end
      end else if (!in_runahead && random.chance(runahead_enter_rate)) begin
        in_runahead = 1;
        need_open = 1;
      end

      // load search
      if (searches_enabled && random.chance(search_rate))
        load(taken, drive);
    endfunction

    function void load(bit taken, ref kvsq_inputs drive);
      bit [6:0] head;
      bit [6:0] tail;
      int low;
      int high;
      drive.ld_valid = 1;
      drive.ld_mask = random.load_mask();
      if (random.chance(hot_rate) && model.chunks.size() > 0)
        drive.ld_line = model.chunks[random.below(model.chunks.size())].line;
      else if (random.chance(500))
        drive.ld_line = pool[random.below(pool_size)];
      else
        drive.ld_line = 34'(random.next());
      if (taken && drive.enq_addr[39:6] == drive.ld_line && random.chance(500))
        drive.ld_mask = drive.enq_mask;

      // a load that reads exactly the bytes of the youngest chunk
      if (random.chance(youngest_rate)) begin
        kvsq_chunk youngest;
        youngest = null;
        foreach (model.chunks[i])
          if (model.chunks[i].in_queue())
            youngest = model.chunks[i];
        if (taken) begin
          drive.ld_line = drive.enq_addr[39:6];
          drive.ld_mask = drive.enq_mask;
          drive.ld_age = model.next_position(model.tail);
          return;
        end
        if (youngest != null) begin
          drive.ld_line = youngest.line;
          drive.ld_mask = youngest.mask;
          drive.ld_age = model.tail;
          return;
        end
      end

      // ages from the first uncommitted chunk up to 2N-1 past the head
      head = model.head_position();
      tail = taken ? model.next_position(model.tail) : model.tail;
      low = model.distance(head, model.first_uncommitted_position());
      high = model.distance(head, tail);
      if (random.chance(young_rate))
        drive.ld_age = tail;
      else if (random.chance(800) || high >= 2 * model.entries - 1)
        drive.ld_age = model.advance(head, random.between(low, high));
      else
        drive.ld_age = model.advance(head, random.between(high + 1, 2 * model.entries - 1));
    endfunction
  endclass

endpackage
