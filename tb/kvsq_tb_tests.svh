  // scenario checks guard the bench itself: they fail when a test no longer builds the case it is named for
  function void scenario(bit condition, string text);
    if (!condition)
      fail({"scenario: ", text});
  endfunction

  function bit [6:0] youngest_age(bit chunk_taken = 0);
    return chunk_taken ? model.next_position(model.tail) : model.tail;
  endfunction

  task automatic search(bit [33:0] line, bit [63:0] mask, bit [6:0] age, output kvsq_answer answer);
    present(line, mask, age);
    tick();
    answer = model.last_answer;
  endtask

  task automatic fill_queue(int count, bit [33:0] line, bit full_mask, int first_tag);
    for (int i = 0; i < count; i++)
      enqueue(line, full_mask ? '1 : 64'hFF << (8 * (i % 8)), 3'(first_tag + i / 32));
  endtask

  task automatic commit_tags(int first_tag, int count);
    for (int i = 0; i < count; i++)
      commit(3'(first_tag + i));
  endtask

  task automatic wait_answers();
    wait_cycles(6);
  endtask

  // answers of a directed series with the model's expectation for each
  bit series_on;
  logic series_replay[$];
  logic [63:0] series_hit[$];
  logic [511:0] series_data[$];
  longint series_edge[$];
  kvsq_answer series_model[$];

  always @(negedge clk)
    if (series_on && fwd_valid === 1'b1) begin
      series_replay.push_back(fwd_replay);
      series_hit.push_back(fwd_hit);
      series_data.push_back(fwd_data);
      series_edge.push_back(model.clock_edge - 4);
    end

  function void series_start();
    series_replay.delete();
    series_hit.delete();
    series_data.delete();
    series_edge.delete();
    series_model.delete();
    series_on = 1;
  endfunction

  task automatic series_search(bit [33:0] line, bit [6:0] age);
    kvsq_answer answer;
    search(line, 64'h1, age, answer);
    series_model.push_back(answer);
  endtask

  task automatic series_finish();
    int waited;
    waited = 0;
    while (series_hit.size() < series_model.size() && waited < 20) begin
      tick();
      waited++;
    end
    series_on = 0;
  endtask

  // byte 0 of a series answer against a fixed value, for the model and the core alike
  function void expect_byte(int index, bit hit, bit [7:0] value, string text);
    bit [63:0] hit_mask;
    bit [511:0] data;
    hit_mask = hit ? 64'h1 : '0;
    data = hit ? 512'(value) : '0;
    if (index >= series_model.size() || series_model[index] == null) begin
      fail($sformatf("%s: search %0d of the series not taken", text, index));
      return;
    end
    scenario(!series_model[index].replay && series_model[index].hit == hit_mask && series_model[index].data == data,
             $sformatf("%s: model answer at edge %0d", text, series_model[index].search_edge));
    if (index >= series_hit.size()) begin
      fail($sformatf("%s: no answer to the search at edge %0d", text, series_model[index].search_edge));
      return;
    end
    if (series_replay[index] !== 1'b0 || series_hit[index] !== hit_mask || series_data[index] !== data)
      fail($sformatf("%s: search at edge %0d expected hit %h byte 0 %h, seen replay %b hit %h byte 0 %h", text,
                     series_edge[index], hit_mask, data[7:0], series_replay[index], series_hit[index],
                     series_data[index][7:0]));
  endfunction

  function void offer_value(bit [33:0] line, bit [63:0] mask, bit [2:0] tag, bit [7:0] value);
    offer(line, mask, tag);
    enq_data = {64{value}};
  endfunction

  task automatic enqueue_value(bit [33:0] line, bit [63:0] mask, bit [2:0] tag, bit [7:0] value);
    bit taken;
    int waited;
    waited = 0;
    do begin
      offer_value(line, mask, tag, value);
      taken = enq_ready === 1'b1;
      tick();
      waited++;
      if (waited > 2000) begin
        fail("enqueue: chunk not taken within 2000 cycles");
        return;
      end
    end while (!taken);
  endtask

  // checkpoints, commit and recovery
  task automatic test_checkpoints();
    bit [33:0] line[12];
    kvsq_answer answer;
    bit [31:0] data;
    start_run(30000);
    for (int i = 0; i < 12; i++)
      line[i] = 34'(random.next());
    l1d_mode = L1D_READY;

    // checkpoints 1 and 2 open with no store between, checkpoint 1 is restored
    repeat (3)
      enqueue(line[0], random.store_mask(), 0);
    for (int i = 0; i < 6; i++)
      enqueue(line[1], 64'hFF << (8 * i), 2);
    search(line[1], '1, youngest_age(), answer);
    scenario(answer.hit != 0, "chunks of checkpoint 2 are visible before the recovery");
    recover(8'b0000_0110, 0);
    search(line[1], '1, youngest_age(), answer);
    scenario(answer.hit == 0 && model.uncommitted_count() == 3, "restoring checkpoint 1 removes checkpoint 2");
    for (int i = 0; i < 4; i++)
      enqueue(line[2], 64'hFF << (8 * i), 1);
    commit(0);
    commit(1);
    drain_all();

    // all eight tags in use, a committed tag reused while its lines wait
    l1d_mode = L1D_STALL;
    for (int t = 0; t < 8; t++)
      for (int i = 0; i < (t == 5 ? 0 : 1 + t % 3); i++)
        enqueue(line[3 + t], random.store_mask(), 3'(t));
    commit(0);
    enqueue(line[11], '1, 0);
    enqueue(line[11], 64'h0F, 0);
    search(line[3], '1, youngest_age(), answer);
    scenario(answer.winners.size() > 0, "committed chunks of tag 0 still forward");
    recover(8'b0000_0001, 1);
    search(line[11], '1, youngest_age(), answer);
    scenario(answer.hit == 0 && answer.replay == 0, "the reused tag 0 is squashed");
    search(line[3], '1, youngest_age(), answer);
    scenario(answer.winners.size() > 0, "the old tag 0 survives the squash of the new one");
    enqueue(line[11], 64'hF0, 0);
    commit_tags(1, 7);
    commit(0);
    wait_cycles(20);
    l1d_mode = L1D_READY;
    drain_all();

    // recoveries that remove nothing
    for (int i = 0; i < 3; i++)
      enqueue(line[4], 64'hFF << (8 * i), 3);
    recover(8'b0001_0000, 0);
    recover(8'b1110_0000, 1);
    recover(8'b0000_0000, 0);
    recover(8'b0000_0000, 2);
    offer(line[4], 64'hFF00_0000_0000_0000, 3);
    present_recovery(8'b0100_0000, 0);
    scenario(enq_ready === 1'b1, "a free entry for the chunk taken with an empty recovery");
    tick();
    search(line[4], '1, youngest_age(), answer);
    scenario(model.uncommitted_count() == 4 && answer.winners.size() == 4, "nothing removed by the empty recoveries");
    commit(3);
    drain_all();

    // recovery and commit in the cycle a chunk is taken
    enqueue(line[5], 64'h0000_0000_0000_00FF, 1);
    enqueue(line[5], 64'h0000_0000_0000_FF00, 1);
    offer(line[5], 64'h0000_0000_00FF_0000, 1);
    present_recovery(8'b0000_0010, 0);
    tick();
    scenario(model.uncommitted_count() == 0, "a chunk taken at the recovery edge is judged with the others");
    enqueue(line[6], 64'h00FF, 2);
    enqueue(line[6], 64'hFF00, 2);
    enqueue(line[7], '1, 3);
    offer(line[6], 64'hFF_0000, 2);
    present_recovery(8'b0000_1000, 0);
    tick();
    scenario(model.uncommitted_count() == 2, "a chunk behind the oldest removed one goes as well");
    offer(line[6], 64'hFF00_0000, 2);
    present_commit(2);
    tick();
    scenario(model.waiting_count() + model.uncommitted_count() >= 3 && model.uncommitted_count() == 0,
             "a chunk taken at the commit edge is committed with its checkpoint");
    enqueue(line[8], 64'h00FF, 4);
    enqueue(line[8], 64'hFF00, 4);
    offer(line[8], 64'hFF_0000, 5);
    present_commit(4);
    present_recovery(8'b0010_0000, 0);
    tick();
    enqueue(line[8], 64'hFF_0000_0000, 6);
    search(line[8], '1, youngest_age(), answer);
    scenario(model.uncommitted_count() == 1 && answer.winners.size() >= 1,
             "commit before recovery at one edge, and the next chunk takes the moved-back tail");
    commit(6);
    drain_all();

    // runahead chunks forward and never drain
    l1d_mode = L1D_READY;
    enqueue(line[9], 64'h00FF, 0);
    enqueue(line[9], 64'hFF00, 0);
    enqueue(line[9], 64'hFF_0000, 1, 1);
    enqueue(line[9], 64'h0F, 1, 1);
    enqueue(line[10], '1, 2, 1);
    search(line[9], 64'hFF_FF00, youngest_age(), answer);
    scenario(answer.hit[16] && answer.hit[8], "runahead chunks forward");
    commit(0);
    wait_cycles(30);
    scenario(model.waiting_count() == 0 && model.uncommitted_count() == 3, "runahead chunks wait, uncommitted");
    recover(8'b0000_0000, 0);
    recover(8'b0000_0110, 2);
    search(line[10], '1, youngest_age(), answer);
    scenario(answer.winners.size() == 0, "runahead exit removes the runahead chunks");
    enqueue(line[10], '1, 3, 1);
    enqueue(line[10], '1, 4, 0);
    recover(8'b0000_0000, 2);
    search(line[10], '1, youngest_age(), answer);
    scenario(model.uncommitted_count() == 0 && answer.winners.size() == 0,
             "cause 2 removes runahead chunks and every chunk behind them");
    drain_all();

    // recoveries from every position, at the edge of the last chunk, the next edge or later
    l1d_mode = L1D_RANDOM;
    l1d_ready_rate = 300;
    for (int round = 0; round < 4 * model.entries; round++) begin
      int kept;
      int removed;
      int behind;
      int timing;
      bit runahead_exit;
      bit [7:0] squash;
      bit [1:0] cause;
      kept = random.below(4);
      removed = random.between(1, 4);
      behind = round % 5 < 2 ? random.between(1, 3) : 0;
      timing = round % 4;
      runahead_exit = round % 3 == 2;
      squash = runahead_exit ? 8'b0000_0000 : 8'b0000_0010;
      cause = runahead_exit ? 2'd2 : 2'(round % 2);
      for (int i = 0; i < kept; i++)
        enqueue(line[0] ^ 34'(round + 1), random.store_mask(), 0);
      if (round % 2)
        commit(0);
      for (int i = 0; i < removed + behind - (timing == 0); i++)
        enqueue(i < removed ? line[1] : line[4], random.store_mask(), i < removed ? 1 : 4, i < removed && runahead_exit);
      if (timing == 0) begin
        if (behind > 0)
          offer(line[4], random.store_mask(), 4);
        else
          offer(line[1], random.store_mask(), 1, runahead_exit);
        scenario(enq_ready === 1'b1, "a free entry for the chunk taken at the recovery edge");
      end
      if (timing >= 2) begin
        search(line[1], '1, youngest_age(), answer);
        scenario(answer.winners.size() > 0, "checkpoint 1 visible before the recovery");
      end
      present_recovery(squash, cause);
      tick();
      search(line[1], '1, youngest_age(), answer);
      scenario(answer.winners.size() == 0, "the recovery removed every chunk of checkpoint 1");
      search(line[4], '1, youngest_age(), answer);
      scenario(answer.winners.size() == 0, "the chunks behind the oldest removed one went as well");
      commit(0);
    end
    l1d_mode = L1D_READY;
    drain_all();
    register_read(REG_SQUASH_COUNT, data);

    // commit and recovery at one edge, with the boundary between them at every position
    l1d_mode = L1D_RANDOM;
    l1d_ready_rate = 250;
    for (int round = 0; round < 4 * model.entries; round++) begin
      int older;
      int committing;
      int middle;
      int removed;
      bit [33:0] committing_line;
      older = random.below(3);
      committing = random.below(4);
      middle = round % 3 == 0 ? random.between(1, 3) : 0;
      removed = random.between(1, 4);
      committing_line = line[0] ^ 34'(round + 1000);
      for (int i = 0; i < older; i++)
        enqueue(line[2], random.store_mask(), 2);
      commit(2);
      for (int i = 0; i < committing; i++)
        enqueue(committing_line, random.store_mask(), 0);
      for (int i = 0; i < middle; i++)
        enqueue(line[3], random.store_mask(), 3);
      for (int i = 0; i < removed; i++)
        enqueue(line[1], random.store_mask(), 1);
      if (round % 4 == 1)
        offer(line[1], random.store_mask(), 1);
      present_commit(0);
      present_recovery(round % 2 ? 8'b0000_1010 : 8'b0000_0010, 0);
      tick();
      search(line[1], '1, youngest_age(), answer);
      scenario(answer.winners.size() == 0, "the recovery removed every chunk of checkpoint 1");
      search(committing_line, '1, youngest_age(), answer);
      scenario(model.uncommitted_count() == (round % 2 ? 0 : middle), "the chunks committed at the recovery edge stay");
      if (middle > 0 && round % 2 == 0)
        commit(3);
    end
    l1d_mode = L1D_READY;
    drain_all();
    register_read(REG_SQUASH_COUNT, data);

    // error flags
    expect_register(REG_ERROR, 32'h0);
    enqueue(line[0], '1, 1);
    enqueue(line[1], '1, 2);
    enqueue(line[0], 64'hF, 1);
    commit(1);
    wait_cycles(4);
    expect_register(REG_ERROR, 32'h2);
    commit(2);
    commit(1);
    drain_all();
    scenario(model.uncommitted_count() == 0, "the out-of-order tag commits by itself afterwards");
    register_write(REG_ERROR, 32'h2);
    expect_register(REG_ERROR, 32'h0);
    enqueue(line[2], '1, 5, 1);
    commit(5);
    wait_cycles(4);
    expect_register(REG_ERROR, 32'h6);
    recover(8'b0010_0000, 2);
    register_write(REG_ERROR, 32'hF);
    expect_register(REG_ERROR, 32'h0);
    enqueue(line[3], '1, 6);
    enqueue(line[3], '1, 6);
    recover(8'b0100_0000, 3);
    scenario(model.uncommitted_count() == 0, "cause 3 acts as cause 0");
    wait_cycles(4);
    expect_register(REG_ERROR, 32'h8);
    enqueue(line[4], '1, 0, 0, 6'h13);
    commit(0);
    drain_all();
    expect_register(REG_ERROR, 32'h9);
    register_write(REG_ERROR, 32'hFFFF_FFFF);
    expect_register(REG_ERROR, 32'h0);

    // random checkpoint traffic
    core.recover_rate = 25;
    core.idle_recover_rate = 400;
    core.empty_rate = 300;
    core.open_rate = 300;
    core.runahead_enter_rate = 8;
    core.commit_rate = 120;
    l1d_mode = L1D_RANDOM;
    l1d_ready_rate = 700;
    run_traffic(6000);
    settle();
  endtask

  // an age that sees every chunk in the queue
  function bit [6:0] every_age();
    return model.advance(model.head_position(), 2 * model.entries - 1);
  endfunction

  function void scenario_every_entry(bit covered[64], string text);
    for (int e = 0; e < model.entries; e++)
      if (!covered[e]) begin
        fail($sformatf("scenario: %s never at entry %0d", text, e));
        return;
      end
  endfunction

  // recoveries from every entry: the input register, runahead chunks and a wrapped commit run
  task automatic test_recovery();
    bit [33:0] restored_line;
    bit [33:0] kept_line;
    bit [33:0] runahead_line;
    bit [33:0] committed_line;
    bit [33:0] blocking_line;
    bit [33:0] squashed_line;
    bit [33:0] filler_line;
    bit covered[64];
    bit [2:0] open_tags[$];
    bit [2:0] tag;
    kvsq_answer answer;
    start_run(40000);
    restored_line = 34'(random.next());
    kept_line = 34'(random.next());
    runahead_line = 34'(random.next());
    committed_line = 34'(random.next());
    blocking_line = 34'(random.next());
    squashed_line = 34'(random.next());
    filler_line = 34'(random.next());

    // the restored checkpoint's first chunk is taken at the recovery edge
    l1d_mode = L1D_RANDOM;
    l1d_ready_rate = 500;
    covered = '{default: 0};
    tag = 0;
    for (int round = 0; round < 2 * model.entries; round++) begin
      bit [5:0] entry;
      entry = model.tail[5:0];
      offer(restored_line, random.store_mask(), tag);
      present_recovery(8'b1 << tag, 2'(round % 2));
      if (open_tags.size() > 2 && round % 2)
        present_commit(open_tags.pop_front());
      scenario(enq_ready === 1'b1, "a free entry for the chunk taken at the recovery edge");
      tick();
      scenario(model.tail[5:0] == entry, "the tail moves back to the chunk taken at the recovery edge");
      search(restored_line, '1, every_age(), answer);
      scenario(answer.winners.size() == 0, "the chunk taken at the recovery edge is removed");
      covered[entry] = 1;

      // the reopened checkpoint takes the moved-back tail
      enqueue(kept_line, random.store_mask(), tag);
      scenario(model.chunks[$].position[5:0] == entry, "the next chunk takes the removed position");
      open_tags.push_back(tag);
      if (open_tags.size() > 3)
        commit(open_tags.pop_front());
      tag = tag + 3'd1;
    end
    scenario_every_entry(covered, "the chunk taken at the recovery edge");
    while (open_tags.size() > 0)
      commit(open_tags.pop_front());
    drain_all();

    // a runahead exit whose first runahead chunk carries the tag of the checkpoint it started in
    covered = '{default: 0};
    for (int round = 0; round < 2 * model.entries; round++) begin
      bit [5:0] entry;
      bit from_input;
      bit second;
      bit [7:0] squash;
      tag = 3'(round);
      from_input = (round / model.entries) % 2 == 1;
      second = !from_input && round % 3 != 0;
      squash = '0;
      enqueue(kept_line, random.store_mask(), tag);
      entry = model.tail[5:0];
      if (from_input) begin
        offer(runahead_line, random.store_mask(), tag, 1);
        scenario(enq_ready === 1'b1, "a free entry for the runahead chunk taken at the exit edge");
      end else begin
        enqueue(runahead_line, random.store_mask(), tag, 1);
        if (second) begin
          // a checkpoint opened during runahead, squashed by its tag
          enqueue(runahead_line, random.store_mask(), tag + 3'd1, 1);
          squash[tag + 3'd1] = 1;
        end
        if (round % 2)
          wait_cycles(2);
      end
      present_recovery(squash, 2);
      tick();
      scenario(model.tail[5:0] == entry, "the tail moves back to the first runahead chunk");
      search(runahead_line, '1, every_age(), answer);
      scenario(answer.winners.size() == 0, "the runahead exit removes the first runahead chunk");
      covered[entry] = 1;
      commit(tag);
    end
    scenario_every_entry(covered, "the first runahead chunk");
    drain_all();

    // commit and recovery at one edge, the commit run wrapping past the last entry.
    // The run holds at most 32 chunks, the limit of a checkpoint, so the removal starts at entries 0 to 31.
    for (int round = 0; round < 64; round++) begin
      int lower;
      int upper;
      int blocking;
      int squashed;
      int fill;
      bit at_edge;
      bit squash_blocking;
      bit [5:0] commit_entry;
      bit [5:0] first_removed;
      bit [7:0] squash;
      lower = round % 32;
      upper = 1 + random.below(32 - lower);
      blocking = round % 3 == 1 ? random.between(1, 3) : 0;
      squashed = random.between(1, 3);
      at_edge = round % 4 >= 2;
      squash_blocking = blocking > 0 && round % 6 == 4;
      commit_entry = 6'(model.entries - upper);

      // fillers bring the tail to the commit entry
      l1d_mode = L1D_STALL;
      fill = (int'(commit_entry) - int'(model.tail[5:0]) + model.entries) % model.entries;
      for (int i = 0; i < fill; i++)
        enqueue(filler_line, '1, 3);
      if (fill > 0)
        commit(3);
      drain_all();
      scenario(model.tail[5:0] == commit_entry && model.queued_count() == 0, "the queue is empty at the commit entry");

      for (int i = 0; i < upper + lower; i++)
        enqueue(committed_line, random.store_mask(), 0);
      scenario(model.tail[5:0] == 6'(lower), "the commit run wraps past the last entry");
      first_removed = model.tail[5:0];
      for (int i = 0; i < blocking; i++)
        enqueue(blocking_line, random.store_mask(), 1);
      if (!squash_blocking)
        first_removed = model.tail[5:0];
      for (int i = 0; i < squashed - at_edge; i++)
        enqueue(squashed_line, random.store_mask(), 2);
      if (at_edge)
        offer(squashed_line, random.store_mask(), 2);
      squash = 8'b0000_0100;
      if (squash_blocking)
        squash[1] = 1;
      present_commit(0);
      present_recovery(squash, 2'(round % 2));
      tick();
      scenario(model.tail[5:0] == first_removed && model.uncommitted_count() == (squash_blocking ? 0 : blocking),
               "the commit run stays and the recovery removes from the first squashed chunk");
      search(squashed_line, '1, every_age(), answer);
      scenario(answer.winners.size() == 0, "every squashed chunk behind the wrapped commit run is removed");
      if (blocking > 0) begin
        search(blocking_line, '1, every_age(), answer);
        scenario((answer.winners.size() == 0) == squash_blocking, "the chunks between run and recovery stay unless squashed");
      end
      search(committed_line, '1, every_age(), answer);
      scenario(answer.winners.size() > 0, "the wrapped commit run is kept");

      // the reopened checkpoint takes the moved-back tail
      enqueue(kept_line, '1, 2);
      scenario(model.chunks[$].position[5:0] == first_removed, "the next chunk takes the removed position");
      search(kept_line, '1, every_age(), answer);
      scenario(answer.winners.size() == 1, "the chunk at the moved-back tail forwards");
      if (blocking > 0 && !squash_blocking)
        commit(1);
      commit(2);
      drain_all();
    end
    settle();
  endtask

  // forwarding and ordering
  task automatic test_forwarding();
    bit [33:0] line[6];
    kvsq_answer answer;
    kvsq_answer answers[8];
    bit [6:0] store_position;
    bit [6:0] head;
    bit [33:0] shared_line;
    kvsq_chunk first_store;
    kvsq_chunk second_store;
    bit taken;
    int waited;
    start_run(40000);
    for (int i = 0; i < 6; i++)
      line[i] = 34'(random.next());
    l1d_mode = L1D_READY;

    // a store and a younger load to one line in the same cycle and each of the next four
    for (int variant = 0; variant < 4; variant++) begin
      bit [63:0] store_mask;
      store_mask = variant == 3 ? 64'h0000_00F0_0000_0000 : 64'hFF << (8 * variant);
      if (variant > 0)
        enqueue(line[0], variant == 2 ? 64'h0000_000F_0000_0000 : '1, 0);
      wait_cycles(2);
      store_position = model.tail;
      present(line[0], '1, model.next_position(store_position));
      tick();
      answers[0] = model.last_answer;
      scenario(enq_ready === 1'b1, "a free entry for the store");
      offer(line[0], store_mask, 0);
      present(line[0], '1, model.next_position(store_position));
      tick();
      answers[1] = model.last_answer;
      for (int k = 2; k < 6; k++) begin
        present(line[0], k % 2 ? store_mask : '1, model.next_position(store_position));
        tick();
        answers[k] = model.last_answer;
      end
      for (int k = 1; k < 6; k++) begin
        bit selected;
        selected = 0;
        foreach (answers[k].winners[w])
          if (answers[k].winners[w].position == store_position)
            selected = 1;
        scenario(selected, $sformatf("store seen by the load presented %0d cycles after it", k - 1));
      end
      foreach (answers[0].winners[w])
        scenario(answers[0].winners[w].position != store_position, "store not seen by the load before it");

      // loads older than the store do not see it
      for (int k = 0; k < 3; k++) begin
        search(line[0], '1, store_position, answer);
        foreach (answer.winners[w])
          scenario(answer.winners[w].position != store_position, "store not seen by an older load");
      end
      commit(0);
      drain_all();
    end

    // full queue with ages up to 2N-1 past the head, at two head positions
    for (int k = 0; k < 400 && (model.tail[5:0] != 10 || model.tail[6]); k++) begin
      offer(line[1], '1, 0);
      present_commit(0);
      tick();
    end
    scenario(model.tail == 7'd10, "tail moved to position 10");
    drain_all();
    for (int pass = 0; pass < 2; pass++) begin
      wait_cycles(6);
      head = model.head_position();
      fill_queue(model.entries, line[2], pass == 0, 1);
      wait_cycles(3);
      scenario(enq_ready === 1'b0 && model.queued_count() == model.entries, "queue full");
      for (int d = 0; d < 2 * model.entries; d++) begin
        offer(line[3], '1, 3);
        search(line[2], '1, model.advance(head, d), answer);
        if (d == 0)
          scenario(answer.hit == 0, "age at the head sees no chunk");
        else
          scenario(answer.hit != 0 && !answer.replay, $sformatf("age %0d past the head sees older chunks", d));
      end
      commit_tags(1, (model.entries + 31) / 32);
      drain_all();
    end

    // visibility around the L1D acceptance of a line
    for (int variant = 0; variant < 3; variant++) begin
      bit [63:0] first_mask;
      bit [63:0] second_mask;
      int accept_at;
      first_mask = variant == 2 ? '1 : 64'h000F_0000;
      second_mask = 64'h00F0_0000;
      l1d_mode = L1D_SCRIPT;
      drn_ready = 0;
      enqueue(line[4], first_mask, 0);
      if (variant > 0)
        enqueue(line[4], second_mask, 1);
      commit(0);
      while (drn_valid !== 1'b1)
        tick();
      wait_cycles(2);
      accept_at = 2;
      for (int k = 0; k < 8; k++) begin
        drn_ready = k == accept_at;
        present(line[4], 64'h00FF_0000, youngest_age());
        tick();
        answers[k] = model.last_answer;
      end
      drn_ready = 0;
      for (int k = 0; k < 8; k++) begin
        bit first_seen;
        first_seen = 0;
        foreach (answers[k].winners[w])
          if (answers[k].winners[w].mask == first_mask && answers[k].winners[w].committed)
            first_seen = 1;
        scenario(first_seen == (k - accept_at <= 2),
                 $sformatf("line accepted at edge j seen by the search at j plus %0d: %0d", k - accept_at, first_seen));
      end
      if (variant > 0)
        commit(1);
      l1d_mode = L1D_READY;
      drain_all();
    end

    // replays and partial overlaps
    enqueue(line[5], 64'h0000_0000_0000_00FF, 2);
    store_position = model.tail;
    enqueue(line[5], 64'h0000_0000_0000_000F, 2);
    enqueue(line[5], 64'h0000_0000_0000_FF00, 2);
    enqueue(line[5], 64'h0000_0000_0002_0000, 2);
    search(line[5], 64'hFF, youngest_age(), answer);
    scenario(answer.replay, "two chunks in one column replay");
    search(line[5], 64'h0F, youngest_age(), answer);
    scenario(!answer.replay && answer.hit == 64'h0F, "the younger chunk wins its bytes");
    search(line[5], 64'hF0, youngest_age(), answer);
    scenario(!answer.replay && answer.hit == 64'hF0, "the older chunk wins the bytes it alone wrote");
    search(line[5], 64'hFF_FF00, youngest_age(), answer);
    scenario(!answer.replay && answer.hit == 64'h02_FF00, "one chunk per column forwards");
    search(line[5], 64'hFF, store_position, answer);
    scenario(!answer.replay && answer.hit == 64'hFF, "a load between the two chunks sees the older one");
    search(line[5], 64'h0, youngest_age(), answer);
    scenario(answer.hit == 0, "empty load mask");
    search(line[5] ^ 34'h1, '1, youngest_age(), answer);
    scenario(answer.hit == 0, "other line");
    search(line[5], '1, youngest_age(), answer);
    scenario(answer.replay, "full load replays");
    commit(2);
    drain_all();

    // accepted lines stay older than every chunk in the queue
    shared_line = 34'(random.next());
    l1d_mode = L1D_SCRIPT;
    drn_ready = 0;
    enqueue_value(shared_line, 64'h1, 0, 8'h11);
    first_store = model.chunks[$];
    enqueue_value(shared_line, 64'h1, 0, 8'h22);
    second_store = model.chunks[$];
    store_position = model.tail;
    commit(0);
    while (drn_valid !== 1'b1)
      tick();
    wait_cycles(4);
    scenario(drn_line == shared_line && model.oldest_waiting() == first_store, "first store offered to the L1D");
    series_start();
    for (int k = 0; k < 4; k++) begin
      drn_ready = k == 0;
      series_search(shared_line, store_position);
    end
    drn_ready = 0;
    scenario(first_store.accepted_edge == series_model[0].search_edge, "first store accepted at the first search");
    wait_cycles(2);
    while (drn_valid !== 1'b1)
      tick();
    for (int k = 0; k < 4; k++) begin
      drn_ready = k == 0;
      series_search(shared_line, store_position);
    end
    drn_ready = 0;
    scenario(second_store.accepted_edge == series_model[4].search_edge, "second store accepted at the fifth search");
    series_finish();
    for (int k = 0; k < 8; k++)
      expect_byte(k, k != 7, 8'h22, $sformatf("accepted line order, search %0d", k));
    l1d_mode = L1D_READY;
    drain_all();

    // a chunk that waits on enq_ready is not seen
    for (int i = 0; i < model.entries; i++)
      enqueue_value(shared_line, 64'h1, 3'(1 + i / 32), 8'(i + 1));
    scenario(model.queued_count() == model.entries && model.uncommitted_count() == model.entries,
             "queue full of uncommitted chunks");
    series_start();
    for (int k = 0; k < 3; k++) begin
      offer_value(shared_line, 64'h1, 3, 8'h5A);
      scenario(enq_ready === 1'b0, "offered chunk held back");
      series_search(shared_line, model.next_position(model.tail));
    end

    // the search at the edge that takes the chunk sees it
    taken = 0;
    waited = 0;
    while (!taken && waited < 100) begin
      offer_value(shared_line, 64'h1, 3, 8'h5A);
      if (waited == 0)
        present_commit(1);
      taken = enq_ready === 1'b1;
      if (taken)
        present(shared_line, 64'h1, model.next_position(model.tail));
      tick();
      if (taken)
        series_model.push_back(model.last_answer);
      waited++;
    end
    scenario(taken, "offered chunk taken after the drain");
    series_search(shared_line, youngest_age());
    series_finish();
    for (int k = 0; k < 3; k++)
      expect_byte(k, 1, 8'(model.entries), $sformatf("chunk held back, search %0d", k));
    for (int k = 3; k < 5; k++)
      expect_byte(k, 1, 8'h5A, $sformatf("chunk taken, search %0d", k));
    commit(2);
    commit(3);
    drain_all();

    // random forwarding traffic on two lines
    core.pool_size = 2;
    core.hot_rate = 900;
    core.commit_rate = 40;
    core.recover_rate = 8;
    l1d_mode = L1D_RANDOM;
    l1d_ready_rate = 800;
    run_traffic(6000);
    settle();
  endtask

  // drain order, rate and fences
  task automatic test_drain();
    bit [33:0] line;
    kvsq_answer answer;
    start_run(40000);
    line = 34'(random.next());

    // full rate with drn_ready high
    l1d_mode = L1D_STALL;
    for (int i = 0; i < model.entries; i++)
      enqueue(34'(random.next()), random.store_mask(), 3'(i / 32));
    commit_tags(0, (model.entries + 31) / 32);
    l1d_mode = L1D_READY;
    measuring = 1;
    drain_window = 1;
    drain_window_started = 0;
    drain_strict = 1;
    drain_cycles = 0;
    drain_accepted = 0;
    wait_cycles(80);
    drain_window = 0;
    drain_strict = 0;
    measuring = 0;
    $display("drain: %0d lines in %0d cycles from the first acceptance, %0d%%", drain_accepted, drain_cycles,
             percent(drain_accepted, drain_cycles));
    scenario(drain_accepted == model.entries, "every line of the full queue drains in the window");

    // a checkpoint of 32 chunks commits
    l1d_mode = L1D_STALL;
    for (int i = 0; i < 32; i++)
      enqueue(34'(random.next()), random.store_mask(), 5);
    commit(5);
    wait_cycles(40);
    scenario(model.waiting_count() == 32, "32 committed lines wait");
    l1d_mode = L1D_READY;
    drain_all();

    // cmt_drained around commits
    commit(3);
    wait_cycles(4);
    enqueue(line, '1, 2);
    enqueue(line, 64'hFF, 2);
    l1d_mode = L1D_STALL;
    commit(2);
    wait_cycles(60);
    l1d_mode = L1D_READY;
    drain_all();
    commit(2);
    wait_cycles(4);
    offer(line, 64'hFF, 4);
    present_commit(4);
    tick();
    present_commit(4);
    tick();
    wait_cycles(10);

    // random, alternating and lazy l1d with traffic
    core.commit_rate = 120;
    core.search_rate = 500;
    l1d_mode = L1D_RANDOM;
    l1d_ready_rate = 500;
    run_traffic(3000);
    l1d_mode = L1D_ALTERNATE;
    run_traffic(2000);
    l1d_mode = L1D_AFTER_VALID;
    run_traffic(2000);
    l1d_mode = L1D_NEXT_AFTER_VALID;
    run_traffic(2000);

    // a lazy l1d drains everything without deadlock
    core.commits_enabled = 0;
    core.offer_rate = 0;
    core.searches_enabled = 0;
    run_traffic(2);
    while (core.live.size() > 0) begin
      if (core.live[0].runahead) begin
        present_recovery(core.squash_from(0), 2);
        core.live.delete();
      end else begin
        present_commit(core.live[0].tag);
        void'(core.live.pop_front());
      end
      tick();
    end
    core.reset();
    for (int k = 0; k < 4000 && model.waiting_count() > 0; k++)
      tick();
    scenario(model.waiting_count() == 0, "an l1d that waits for drn_valid drains every line");
    core.commits_enabled = 1;
    core.offer_rate = 1000;
    core.searches_enabled = 1;
    settle();
  endtask

  // starvation guard
  task automatic guard_at_limit(int limit, int lines);
    bit [33:0] target;
    int guard_seen;
    int hits;
    bit first_guard;
    kvsq_result result;
    if (limit != 64)
      register_write(REG_GUARD, limit);
    target = 34'(random.next());
    l1d_mode = L1D_READY;
    for (int i = 0; i < lines; i++)
      enqueue(34'(random.next()), '1, 0);
    enqueue(target, '1, 1);
    model.results.delete();
    model.record_results = 1;
    guard_seen = 0;
    hits = 0;
    first_guard = 1;
    for (int k = 0; k < (limit + 2) * 7 + 100 && guard_seen < 6; k++) begin
      if (k == 0)
        present_commit(0);
      present(target, '1, youngest_age());
      tick();
      while (model.results.size() > 0) begin
        result = model.results.pop_front();
        if (result.guard) begin
          if (!first_guard && hits != limit)
            fail($sformatf("guard limit %0d: replay after %0d answers that read the banks", limit, hits));
          first_guard = 0;
          guard_seen++;
          hits = 0;
        end else if (result.hit) begin
          hits++;
        end
      end
    end
    model.record_results = 0;
    if (guard_seen < 6)
      fail($sformatf("guard limit %0d: %0d guard replays seen, 6 expected under continuous hitting searches",
                     limit, guard_seen));
    wait_answers();
    commit(1);
    drain_all();
    if (limit != 64)
      register_write(REG_GUARD, 64);
  endtask

  task automatic test_guard();
    bit [33:0] target;
    bit [33:0] line;
    bit [31:0] data;
    kvsq_answer answer;
    kvsq_result result;
    int replays;
    int guards;
    bit resolved;
    start_run(40000);

    // non-hitting searches leave the drain at full rate
    l1d_mode = L1D_STALL;
    line = 34'(random.next());
    for (int i = 0; i < 30; i++)
      enqueue(i == 7 ? line : 34'(random.next()), i == 7 ? 64'hFF : '1, 0);
    commit(0);
    l1d_mode = L1D_READY;
    drain_window = 1;
    drain_window_started = 0;
    drain_strict = 1;
    measuring = 1;
    for (int k = 0; k < 60; k++) begin
      if (k % 2)
        present(34'(random.next()), '1, youngest_age());
      else
        present(line, 64'hFF00, youngest_age());
      tick();
    end
    measuring = 0;
    drain_window = 0;
    drain_strict = 0;
    drain_all();

    // continuous hitting searches: the guard fires at its limit
    guard_at_limit(64, 10);
    guard_at_limit(5, 10);
    guard_at_limit(1, 10);
    guard_at_limit(255, 8);

    // drn_ready low for 300 cycles under hitting searches: the buffer is full, so no guard replay
    target = 34'(random.next());
    l1d_mode = L1D_STALL;
    for (int i = 0; i < 8; i++)
      enqueue(34'(random.next()), '1, 0);
    enqueue(target, '1, 1);
    commit(0);
    wait_cycles(40);
    register_read(REG_STATUS, data);
    if (data[17:16] != 3)
      fail($sformatf("STATUS %h: 3 drain buffer lines expected with drn_ready low and 8 lines waiting", data));
    model.results.delete();
    model.record_results = 1;
    for (int k = 0; k < 300; k++) begin
      present(target, '1, youngest_age());
      tick();
    end
    wait_answers();
    guards = 0;
    while (model.results.size() > 0) begin
      result = model.results.pop_front();
      if (result.guard || result.replay)
        guards++;
    end
    model.record_results = 0;
    if (guards != 0)
      fail($sformatf("%0d replays under 300 cycles of hitting searches with the drain buffer full", guards));
    l1d_mode = L1D_READY;
    for (int k = 0; k < 200; k++) begin
      present(target, '1, youngest_age());
      tick();
    end
    commit(1);
    drain_all();

    // two committed stores in one column: the replayed load leaves the banks to the drain
    line = 34'(random.next());
    l1d_mode = L1D_STALL;
    for (int i = 0; i < 5; i++)
      enqueue(34'(random.next()), '1, 0);
    enqueue(line, 64'h0F, 0);
    enqueue(line, 64'hF0, 0);
    commit(0);
    wait_cycles(10);
    l1d_mode = L1D_READY;
    model.results.delete();
    model.record_results = 1;
    resolved = 0;
    for (int k = 0; k < 300 && !resolved; k++) begin
      present(line, 64'hFF, youngest_age());
      tick();
      while (model.results.size() > 0) begin
        result = model.results.pop_front();
        if (!result.replay && !result.hit)
          resolved = 1;
      end
    end
    model.record_results = 0;
    scenario(resolved, "the two-store replay resolves once both stores drain");
    wait_answers();
    drain_all();

    // a load replayed for two stores of its own checkpoint: restore and reopen before the load
    line = 34'(random.next());
    enqueue(line, 64'h0F, 2);
    enqueue(line, 64'h3C, 2);
    model.results.delete();
    model.record_results = 1;
    replays = 0;
    while (replays < 2) begin
      present(line, 64'hFF, youngest_age());
      tick();
      wait_answers();
      result = model.results.pop_front();
      if (!result.replay) begin
        fail("the own-checkpoint load was not replayed");
        break;
      end
      replays++;
    end
    recover(8'b0000_0100, 0);
    enqueue(line, 64'h0F, 2);
    enqueue(line, 64'h3C, 2);
    commit(2);
    resolved = 0;
    for (int k = 0; k < 60 && !resolved; k++) begin
      present(line, 64'hFF, youngest_age());
      tick();
      wait_answers();
      while (model.results.size() > 0) begin
        result = model.results.pop_front();
        if (!result.replay)
          resolved = 1;
      end
    end
    model.record_results = 0;
    if (!resolved)
      fail("the load reopened in its own checkpoint never completed");
    commit(3);
    drain_all();

    // random traffic with a small guard limit
    register_write(REG_GUARD, 3);
    core.young_rate = 800;
    core.commit_rate = 150;
    l1d_mode = L1D_RANDOM;
    l1d_ready_rate = 850;
    run_traffic(4000);
    settle();
    register_read(REG_GUARD_COUNT, data);
    scenario(model.guard_replays > 0, "the guard fired in the random traffic");
  endtask

  // enqueue readiness
  task automatic test_enqueue();
    bit [33:0] line;
    kvsq_answer answer;
    longint offered_before;
    longint accepted_before;
    start_run(30000);
    line = 34'(random.next());
    l1d_mode = L1D_STALL;

    // one entry free with nothing offered: enq_ready stays high
    for (int i = 0; i < model.entries - 1; i++)
      enqueue(line, 64'hFF << (8 * (i % 8)), 3'(i / 32));
    wait_cycles(20);
    scenario(model.expected_enq_ready, "one free entry");
    offer(line, '1, 3'((model.entries - 1) / 32));
    scenario(enq_ready === 1'b1, "the last entry takes a chunk");
    tick();
    wait_cycles(3);

    // a removed position is reused by the first chunk after the recovery
    recover(8'b1 << ((model.entries - 1) / 32), 0);
    for (int k = 0; k < 6; k++) begin
      offer(line, '1, 6);
      tick();
    end
    search(line, '1, youngest_age(), answer);
    settle();

    // a drained position is reused five edges after its acceptance
    l1d_mode = L1D_STALL;
    for (int i = 0; i < model.entries; i++)
      enqueue(34'(random.next()), '1, 3'(i / 32));
    commit(0);
    wait_cycles(20);
    l1d_mode = L1D_SCRIPT;
    for (int k = 0; k < 12; k++) begin
      drn_ready = k == 1 || k == 2 || k == 6;
      offer(line, '1, 4);
      tick();
    end
    drn_ready = 0;
    l1d_mode = L1D_READY;
    settle();

    // a full queue that drains slowly keeps one entry free at a time
    core.searches_enabled = 0;
    core.commit_rate = 400;
    core.open_rate = 250;
    core.recover_rate = 0;
    core.runahead_enter_rate = 0;
    l1d_mode = L1D_RANDOM;
    l1d_ready_rate = 400;
    offered_before = enq_offered;
    accepted_before = enq_accepted;
    measuring = 1;
    run_traffic(3000);
    core.searches_enabled = 1;
    core.search_rate = 700;
    run_traffic(2000);
    measuring = 0;
    $display("enqueue: %0d chunks offered with an entry free, %0d%% taken", enq_offered - offered_before,
             percent(enq_accepted - accepted_before, enq_offered - offered_before));
    if (enq_accepted - accepted_before != enq_offered - offered_before)
      fail("a chunk offered with an entry free was refused");
    settle();
  endtask

  // register port
  task automatic test_registers();
    bit [31:0] data;
    bit [33:0] line;
    bit [11:0] unmapped[9] = '{12'h014, 12'h018, 12'h01C, 12'h03C, 12'h040, 12'h0FC, 12'h108, 12'h800, 12'hFFC};
    bit [11:0] read_only[9] = '{REG_ID, REG_CONFIG, REG_STATUS, REG_ENQ_COUNT, REG_SEARCH_COUNT, REG_HIT_COUNT,
                                REG_REPLAY_COUNT, REG_DRAIN_COUNT, REG_SQUASH_COUNT};
    start_run(60000);
    line = 34'(random.next());

    // reset values, with the ignored address bits
    for (int low = 0; low < 4; low++) begin
      expect_register(REG_ID | 12'(low), ID_VALUE);
      expect_register(REG_CONFIG | 12'(low), 32'(NUM_ENTRIES));
      expect_register(REG_GUARD | 12'(low), 32'd64);
      expect_register(REG_ERROR | 12'(low), 32'd0);
      expect_register(REG_STATUS | 12'(low), 32'h0100_0000);
    end
    for (bit [11:0] address = REG_ENQ_COUNT; address <= REG_SQUASH_COUNT; address += 4)
      expect_register(address, 32'd0);

    // GUARD
    register_write(REG_GUARD, 1);
    expect_register(REG_GUARD, 1);
    register_write(REG_GUARD, 255);
    expect_register(REG_GUARD, 255);
    register_write(REG_GUARD, 0);
    expect_register(REG_GUARD, 255);
    register_write(REG_GUARD, 32'hABCD_EF11);
    expect_register(REG_GUARD, 32'h11);
    register_write(REG_GUARD, 64);

    // unmapped addresses and read-only registers
    foreach (unmapped[i]) begin
      register_read(unmapped[i], data);
      register_write(unmapped[i], 32'h0000_0003);
    end
    expect_register(REG_GUARD, 64);
    foreach (read_only[i])
      register_write(read_only[i], 32'hFFFF_FFFF);
    expect_register(REG_ID, ID_VALUE);
    expect_register(REG_CONFIG, 32'(NUM_ENTRIES));
    for (bit [11:0] address = REG_ENQ_COUNT; address <= REG_SQUASH_COUNT; address += 4)
      expect_register(address, 32'd0);

    // ERROR flags, write one to clear
    enqueue(line, '1, 0, 0, 6'h01);
    enqueue(line, '1, 1);
    enqueue(line, '1, 2, 1);
    enqueue(line, '1, 1);
    commit(1);
    commit(2);
    recover(8'b0000_0110, 3);
    commit(0);
    drain_all();
    expect_register(REG_ERROR, 32'hF);
    register_write(REG_ERROR, 32'h1);
    expect_register(REG_ERROR, 32'hE);
    register_write(REG_ERROR, 32'h0);
    expect_register(REG_ERROR, 32'hE);
    register_write(REG_ERROR, 32'hFFFF_FFF0);
    expect_register(REG_ERROR, 32'hE);
    register_write(REG_ERROR, 32'h6);
    expect_register(REG_ERROR, 32'h8);
    register_write(REG_ERROR, 32'h8);
    expect_register(REG_ERROR, 32'h0);

    // an ALIGN event in every cycle of its clear leaves the flag set
    fork
      begin
        apb_record r;
        r.write = 1;
        r.address = REG_ERROR;
        r.wdata = 32'h1;
        apb_transfer(r);
        apb_judge(r);
      end
      begin
        l1d_mode = L1D_READY;
        for (int k = 0; k < 24 * 8; k++) begin
          offer(line, '1, 0, 0, 6'h20);
          present_commit(0);
          tick();
        end
      end
    join
    commit(0);
    expect_register(REG_ERROR, 32'h1);
    drain_all();
    register_write(REG_ERROR, 32'h1);

    // STATUS in quiet states
    l1d_mode = L1D_STALL;
    for (int i = 0; i < 5; i++)
      enqueue(34'(random.next()), '1, 3'(i < 3 ? 0 : 1));
    wait_cycles(10);
    expect_register(REG_STATUS, 32'h0100_0005);
    commit(0);
    wait_cycles(40);
    expect_register(REG_STATUS, 32'h0003_0305);
    l1d_mode = L1D_SCRIPT;
    drn_ready = 1;
    tick();
    drn_ready = 1;
    tick();
    drn_ready = 0;
    wait_cycles(20);
    expect_register(REG_STATUS, 32'h0001_0103);
    l1d_mode = L1D_READY;
    commit(1);
    drain_all();
    expect_register(REG_STATUS, 32'h0100_0000);

    // counters under traffic, then exact when quiet
    apb_background_on = 1;
    fork
      apb_background(20, 80, 2, 200);
    join_none
    core.misalign_rate = 2;
    core.cause_three_rate = 50;
    l1d_mode = L1D_RANDOM;
    l1d_ready_rate = 800;
    run_traffic(5000);
    stop_background();
    settle();
    wait_cycles(10);
    for (bit [11:0] address = REG_ENQ_COUNT; address <= REG_SQUASH_COUNT; address += 4)
      register_read(address, data);
    scenario(model.now.squash_count > 0 && model.now.hit_count > 0 && model.now.replay_count > 0,
             "traffic exercised the counters");

    // accesses during a core reset
    fork
      core_reset_pulse(0.0, 400.0);
      begin
        repeat (4)
          @(negedge apb_clk);
        register_read(REG_STATUS, data);
        register_read(REG_ENQ_COUNT, data);
        register_write(REG_GUARD, 9);
        register_write(REG_ERROR, 1);
        expect_register(REG_ID, ID_VALUE);
        expect_register(REG_CONFIG, 32'(NUM_ENTRIES));
        register_read(12'h020, data);
      end
      run_traffic(320);
    join
    wait_cycles(40);
    expect_register(REG_GUARD, 64);
    expect_register(REG_ERROR, 0);
    expect_register(REG_ENQ_COUNT, 0);
    expect_register(REG_STATUS, 32'h0100_0000);

    registers_back_to_back();
  endtask

  // transfer plans for back-to-back bursts
  apb_record plan[$];

  function void plan_read(bit [11:0] address);
    apb_record r;
    r.write = 0;
    r.address = address;
    r.wdata = 0;
    plan.push_back(r);
  endfunction

  function void plan_write(bit [11:0] address, bit [31:0] data);
    apb_record r;
    r.write = 1;
    r.address = address;
    r.wdata = data;
    plan.push_back(r);
  endfunction

  function void expect_step(int index, bit slverr, bit [31:0] data = 0);
    apb_record r;
    if (index >= plan.size()) begin
      fail($sformatf("back-to-back transfer %0d not made", index));
      return;
    end
    r = plan[index];
    if (r.slverr !== slverr || (!r.write && r.rdata !== data))
      fail($sformatf("back-to-back transfer %0d, %s %h: expected slverr %0d%s, seen slverr %b%s", index,
                     r.write ? $sformatf("write %h to", r.wdata) : "read of", r.address, slverr,
                     r.write ? "" : $sformatf(" data %h", data), r.slverr, r.write ? "" : $sformatf(" data %h", r.rdata)));
  endfunction

  // under traffic the flags are only read and the limit stays at 2 or more
  function void plan_random(bit traffic);
    int length;
    plan.delete();
    length = random.between(2, 8);
    for (int i = 0; i < length; i++) begin
      bit [11:0] address;
      bit [11:0] word;
      address = random_register() | 12'(random.below(4));
      word = {address[11:2], 2'b00};
      case (random.below(8))
        0: plan_write(REG_GUARD | 12'(random.below(4)), random.chance(300) ? 32'(random.next()) & 32'hFFFF_FF00 :
                      {24'(random.next()), 8'(random.between(traffic ? 2 : 1, 255))});
        1: if (traffic)
             plan_read(REG_ERROR);
           else
             plan_write(REG_ERROR | 12'(random.below(4)), 32'(random.next()));
        2: if (traffic && (word == REG_GUARD || word == REG_ERROR))
             plan_read(address);
           else
             plan_write(address, 32'(random.next()));
        default: plan_read(address);
      endcase
    end
  endfunction

  // back-to-back transfers with apb_sel held high from one to the next
  task automatic registers_back_to_back();
    bit [33:0] line;
    bit [31:0] guard;
    bit bursts_done;
    line = 34'(random.next());

    // counters running, flags ALIGN and CAUSE set
    l1d_mode = L1D_RANDOM;
    run_traffic(1500);
    settle();
    wait_cycles(10);
    register_write(REG_ERROR, 32'hF);
    enqueue(line, '1, 0, 0, 6'h04);
    commit(0);
    recover(8'd0, 3);
    drain_all();
    scenario(model.now.error == 4'h9 && model.now.enq_count > 0 && model.now.search_count > 0 &&
             model.now.drain_count > 0, "flags ALIGN and CAUSE set and counters running before the bursts");

    // reads, register domain and core domain in every order
    guard = 32'(model.now.guard);
    plan.delete();
    plan_read(REG_ID);
    plan_read(REG_CONFIG);
    plan_read(REG_GUARD);
    plan_read(REG_ERROR);
    plan_read(REG_ID);
    plan_read(REG_STATUS);
    plan_read(REG_ENQ_COUNT);
    plan_read(REG_SEARCH_COUNT);
    plan_read(REG_CONFIG);
    plan_read(REG_DRAIN_COUNT);
    plan_read(REG_SQUASH_COUNT);
    plan_read(REG_ID);
    apb_burst(plan);
    expect_step(0, 0, ID_VALUE);
    expect_step(1, 0, 32'(NUM_ENTRIES));
    expect_step(2, 0, guard);
    expect_step(3, 0, 32'h9);
    expect_step(4, 0, ID_VALUE);
    expect_step(5, 0, 32'h0100_0000);
    expect_step(6, 0, model.now.enq_count);
    expect_step(7, 0, model.now.search_count);
    expect_step(8, 0, 32'(NUM_ENTRIES));
    expect_step(9, 0, model.now.drain_count);
    expect_step(10, 0, model.now.squash_count);
    expect_step(11, 0, ID_VALUE);

    // writes and reads mixed, each GUARD write read back at once
    plan.delete();
    plan_write(REG_GUARD, 32'h37);
    plan_read(REG_GUARD);
    plan_write(REG_GUARD, 32'h5A);
    plan_write(REG_GUARD, 32'hA5);
    plan_read(REG_GUARD);
    plan_read(REG_ID);
    plan_write(REG_ERROR, 32'h1);
    plan_read(REG_ERROR);
    plan_write(REG_CONFIG, 32'hFFFF_FFFF);
    plan_read(REG_CONFIG);
    plan_write(REG_ID, 32'h0);
    plan_write(REG_GUARD, 32'h3C);
    plan_read(REG_ID);
    plan_read(REG_GUARD);
    plan_write(REG_STATUS, 32'hFFFF_FFFF);
    plan_write(REG_ERROR, 32'h8);
    plan_write(REG_ID, 32'hFFFF_FFFF);
    plan_read(REG_ERROR);
    apb_burst(plan);
    expect_step(0, 0);
    expect_step(1, 0, 32'h37);
    expect_step(3, 0);
    expect_step(4, 0, 32'hA5);
    expect_step(5, 0, ID_VALUE);
    expect_step(7, 0, 32'h8);
    expect_step(9, 0, 32'(NUM_ENTRIES));
    expect_step(12, 0, ID_VALUE);
    expect_step(13, 0, 32'h3C);
    expect_step(17, 0, 32'h0);

    // refused GUARD writes, each followed at once by another transfer
    enqueue(line, '1, 0, 0, 6'h30);
    commit(0);
    recover(8'd0, 3);
    drain_all();
    plan.delete();
    plan_write(REG_GUARD, 32'h0);
    plan_read(REG_GUARD);
    plan_write(REG_GUARD, 32'h100);
    plan_write(REG_GUARD, 32'h21);
    plan_read(REG_GUARD);
    plan_write(REG_GUARD, 32'h0);
    plan_read(REG_ID);
    plan_write(REG_GUARD, 32'hFF00);
    plan_write(REG_GUARD, 32'h0);
    plan_read(REG_CONFIG);
    plan_write(REG_GUARD, 32'h0);
    plan_write(REG_ERROR, 32'h1);
    plan_read(REG_ERROR);
    plan_write(REG_GUARD, 32'h0);
    plan_read(REG_ENQ_COUNT);
    plan_write(REG_GUARD, 32'h0);
    plan_read(12'h014);
    plan_read(REG_GUARD);
    apb_burst(plan);
    expect_step(0, 1);
    expect_step(1, 0, 32'h3C);
    expect_step(2, 1);
    expect_step(3, 0);
    expect_step(4, 0, 32'h21);
    expect_step(5, 1);
    expect_step(6, 0, ID_VALUE);
    expect_step(7, 1);
    expect_step(8, 1);
    expect_step(9, 0, 32'(NUM_ENTRIES));
    expect_step(10, 1);
    expect_step(11, 0);
    expect_step(12, 0, 32'h8);
    expect_step(13, 1);
    expect_step(14, 0, model.now.enq_count);
    expect_step(15, 1);
    expect_step(16, 1, 32'h0);
    expect_step(17, 0, 32'h21);

    // counters read straight after another transfer, and twice in a row
    plan.delete();
    plan_read(REG_ID);
    plan_read(REG_ENQ_COUNT);
    plan_write(REG_GUARD, 32'h40);
    plan_read(REG_DRAIN_COUNT);
    plan_read(REG_STATUS);
    plan_read(REG_SQUASH_COUNT);
    plan_write(REG_ERROR, 32'h8);
    plan_read(REG_SEARCH_COUNT);
    plan_read(REG_HIT_COUNT);
    plan_read(REG_HIT_COUNT);
    plan_write(REG_GUARD, 32'h0);
    plan_read(REG_REPLAY_COUNT);
    plan_read(12'h03C);
    plan_read(REG_GUARD_COUNT);
    plan_write(REG_CONFIG, 32'h0);
    plan_read(REG_ENQ_COUNT);
    apb_burst(plan);
    expect_step(1, 0, model.now.enq_count);
    expect_step(3, 0, model.now.drain_count);
    expect_step(4, 0, 32'h0100_0000);
    expect_step(5, 0, model.now.squash_count);
    expect_step(7, 0, model.now.search_count);
    expect_step(8, 0, model.now.hit_count);
    expect_step(9, 0, model.now.hit_count);
    expect_step(10, 1);
    expect_step(11, 0, model.now.replay_count);
    expect_step(12, 1, 32'h0);
    expect_step(15, 0, model.now.enq_count);
    scenario(model.now.guard == 8'h40 && model.now.error == 4'h0 && model.now.hit_count > 0,
             "the directed bursts left GUARD at 64 and no flag set, with hits counted");

    // random bursts in a quiet queue, with new flags between them
    for (int round = 0; round < 24; round++) begin
      if (random.chance(400)) begin
        enqueue(line, '1, 0, 0, 6'(random.between(1, 63)));
        commit(0);
      end
      if (random.chance(300))
        recover(8'd0, 3);
      wait_cycles(8);
      plan_random(0);
      apb_burst(plan);
    end

    // random bursts under traffic
    bursts_done = 0;
    fork
      begin
        for (int round = 0; round < 16; round++) begin
          plan_random(1);
          apb_burst(plan);
        end
        bursts_done = 1;
      end
      begin
        while (!bursts_done)
          traffic_cycle();
        idle_inputs();
      end
    join
    settle();

    // a single transfer after the bursts
    expect_register(REG_ID, ID_VALUE);
    expect_register(REG_GUARD, 32'(model.now.guard));
  endtask

  // core reset alone, swept across a register transfer
  task automatic test_reset_core();
    bit [11:0] address;
    bit [31:0] data;
    bit [33:0] stale_line;
    kvsq_answer answer;
    start_run(60000);
    core.commit_rate = 150;
    for (int offset = 0; offset < 64; offset++) begin
      bit reset_done;
      l1d_mode = offset % 3 == 0 ? L1D_STALL : L1D_RANDOM;
      l1d_ready_rate = 500;
      run_traffic(30);
      stale_line = 34'(random.next());
      if (model.chunks.size() > 0)
        stale_line = model.chunks[$].line;
      reset_done = 0;
      case (offset % 4)
        0: address = REG_STATUS;
        1: address = REG_ENQ_COUNT;
        2: address = REG_GUARD;
        default: address = REG_ERROR;
      endcase
      fork
        begin
          apb_record r;
          r.write = offset % 4 == 2;
          r.address = address;
          r.wdata = 32'(5 + offset);
          apb_transfer(r);
          apb_judge(r);
          // an access well inside the reset, then one at a varying distance from its end
          wait (rst_fall_stamp > r.started - 1.0);
          if ($realtime < rst_fall_stamp + 4 * apb_period) begin
            #(rst_fall_stamp + 4 * apb_period - $realtime);
            register_read(offset % 2 ? REG_STATUS : REG_DRAIN_COUNT, data);
          end
          wait (rst_rise_stamp > rst_fall_stamp);
          repeat (offset % 6)
            @(negedge apb_clk);
          register_read(REG_SEARCH_COUNT, data);
        end
        begin
          @(apb_setup_edge);
          core_reset_pulse(offset * period);
          reset_done = 1;
        end
        begin
          while (!(reset_done && model.leaving_reset()))
            traffic_cycle();
          // first cycle after the reset: search a line that was queued before it
          idle_inputs();
          present(stale_line, '1, 7'd0);
          present_commit(3'(offset));
          tick();
          answer = model.last_answer;
          if (answer == null)
            fail("scenario: no search taken in the first cycle after reset");
          else
            scenario(answer.winners.size() == 0, "the first search after reset sees no chunk");
          run_traffic(24);
        end
      join
      repeat (4)
        @(negedge apb_clk);
      register_read(REG_GUARD, data);
      register_read(REG_ERROR, data);
      register_read(REG_DRAIN_COUNT, data);
    end
    settle();
  endtask

  // register reset alone, swept across a register transfer, with the queue running on
  task automatic test_reset_register();
    bit [11:0] address;
    bit [31:0] data;
    start_run(60000);
    l1d_mode = L1D_RANDOM;
    l1d_ready_rate = 700;
    for (int offset = 0; offset < 96; offset += 2) begin
      bit access_done;
      run_traffic(10);
      access_done = 0;
      register_pulse_active = 0;
      case (offset % 8)
        0: address = REG_STATUS;
        2: address = REG_GUARD;
        4: address = REG_ID;
        default: address = REG_SEARCH_COUNT;
      endcase
      fork
        begin
          apb_record r;
          r.write = offset % 8 == 2;
          r.address = address;
          r.wdata = 32'(20 + offset);
          if (r.write) begin
            model.guard_pending = r.wdata[7:0];
            model.guard_write_open = 1;
          end
          apb_transfer(r);
          apb_judge(r);
          model.guard_write_open = 0;

          // first access in the first cycle out of register reset, unless the transfer waited through it
          wait (register_pulse_active);
          if (!r.waited_reset) begin
            @(negedge apb_clk);
            while (!(register_in_reset && apb_sample_2))
              @(negedge apb_clk);
            r.write = 0;
            r.address = offset % 4 == 0 ? REG_ID : REG_DRAIN_COUNT;
            apb_transfer_now(r);
            apb_judge(r);
          end
          access_done = 1;
        end
        begin
          @(apb_setup_edge);
          register_reset_pulse(offset * period + 0.37);
        end
        begin
          while (!access_done)
            traffic_cycle();
          idle_inputs();
        end
      join
      register_read(REG_GUARD, data);
      register_read(REG_ENQ_COUNT, data);
      register_read(REG_ERROR, data);
    end
    settle();
  endtask

  // both resets together at their minimum length
  task automatic test_reset_both();
    bit [11:0] address;
    start_run(60000);
    l1d_mode = L1D_RANDOM;
    l1d_ready_rate = 600;
    for (int offset = 0; offset < 64; offset += 2) begin
      bit core_over;
      run_traffic(30);
      core_over = 0;
      case (offset % 6)
        0: address = REG_STATUS;
        2: address = REG_GUARD;
        default: address = REG_HIT_COUNT;
      endcase
      fork
        begin
          apb_record r;
          r.write = offset % 6 == 2;
          r.address = address;
          r.wdata = 32'(30 + offset);
          apb_transfer(r);
          apb_judge(r);
        end
        begin
          @(apb_setup_edge);
          if (offset % 8 == 6) begin
            fork
              begin
                core_reset_pulse(offset * period);
                core_over = 1;
              end
              register_reset_pulse(offset * period + 3 * apb_period + 0.37);
            join
          end else begin
            both_reset_pulse(offset * period);
            core_over = 1;
          end
        end
        begin
          while (!core_over)
            traffic_cycle();
          idle_inputs();
        end
      join

      // both ended: every register reads its reset value
      wait_register_out();
      repeat (4)
        @(negedge apb_clk);
      @(negedge clk);
      idle_inputs();
      core.reset();
      expect_register(REG_ID, ID_VALUE);
      expect_register(REG_CONFIG, 32'(NUM_ENTRIES));
      // a write that waited through the register reset completes afterwards, as usual
      scenario(model.now.guard == 64 || address == REG_GUARD, "GUARD changed only by a waiting write");
      expect_register(REG_GUARD, 32'(model.now.guard));
      expect_register(REG_ERROR, 0);
      expect_register(REG_STATUS, 32'h0100_0000);
      for (bit [11:0] counter = REG_ENQ_COUNT; counter <= REG_SQUASH_COUNT; counter += 4)
        expect_register(counter, 0);
      if (model.now.guard != 64)
        register_write(REG_GUARD, 64);
    end
    run_traffic(500);
    settle();
  endtask
