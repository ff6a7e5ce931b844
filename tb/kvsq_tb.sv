`timescale 1ns/1ps

module kvsq_tb;
  import kvsq_model_pkg::*;
  import kvsq_tb_pkg::*;

  parameter int NUM_ENTRIES = 48;

  // clocks and resets
  logic clk;
  logic rst_n;
  logic apb_clk;
  logic apb_rst_n;
  realtime period;
  realtime apb_period;
  realtime apb_phase;

  // enqueue
  logic enq_valid;
  logic enq_ready;
  logic [39:0] enq_addr;
  logic [511:0] enq_data;
  logic [63:0] enq_mask;
  logic [2:0] enq_ckpt;
  logic enq_runahead;

  // search
  logic ld_valid;
  logic [33:0] ld_line;
  logic [63:0] ld_mask;
  logic [6:0] ld_age;
  logic fwd_valid;
  logic [511:0] fwd_data;
  logic [63:0] fwd_hit;
  logic fwd_replay;

  // drain
  logic drn_valid;
  logic drn_ready;
  logic [33:0] drn_line;
  logic [511:0] drn_data;
  logic [63:0] drn_mask;

  // commit and recovery
  logic cmt_valid;
  logic [2:0] cmt_ckpt;
  logic cmt_drained;
  logic rcv_valid;
  logic [7:0] rcv_squash;
  logic [1:0] rcv_cause;

  // registers
  logic apb_sel;
  logic apb_enable;
  logic apb_write;
  logic [11:0] apb_addr;
  logic [31:0] apb_wdata;
  logic [31:0] apb_rdata;
  logic apb_ready;
  logic apb_slverr;

  // test
  logic scan_en;
  logic [16:0] scan_in;
  logic [16:0] scan_out;

`ifdef KVSQ_TB_SET_ENTRIES
  `define KVSQ_TB_PARAMETERS #(.NUM_ENTRIES(NUM_ENTRIES))
`else
  `define KVSQ_TB_PARAMETERS
`endif

  kvsq `KVSQ_TB_PARAMETERS dut (
    .clk(clk),
    .rst_n(rst_n),
    .enq_valid(enq_valid),
    .enq_ready(enq_ready),
    .enq_addr(enq_addr),
    .enq_data(enq_data),
    .enq_mask(enq_mask),
    .enq_ckpt(enq_ckpt),
    .enq_runahead(enq_runahead),
    .ld_valid(ld_valid),
    .ld_line(ld_line),
    .ld_mask(ld_mask),
    .ld_age(ld_age),
    .fwd_valid(fwd_valid),
    .fwd_data(fwd_data),
    .fwd_hit(fwd_hit),
    .fwd_replay(fwd_replay),
    .drn_valid(drn_valid),
    .drn_ready(drn_ready),
    .drn_line(drn_line),
    .drn_data(drn_data),
    .drn_mask(drn_mask),
    .cmt_valid(cmt_valid),
    .cmt_ckpt(cmt_ckpt),
    .cmt_drained(cmt_drained),
    .rcv_valid(rcv_valid),
    .rcv_squash(rcv_squash),
    .rcv_cause(rcv_cause),
    .apb_clk(apb_clk),
    .apb_rst_n(apb_rst_n),
    .apb_sel(apb_sel),
    .apb_enable(apb_enable),
    .apb_write(apb_write),
    .apb_addr(apb_addr),
    .apb_wdata(apb_wdata),
    .apb_rdata(apb_rdata),
    .apb_ready(apb_ready),
    .apb_slverr(apb_slverr),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  kvsq_model model;
  kvsq_random random;
  kvsq_core core;

  string test_name;
  int seed;
  longint cycle_number;
  longint watchdog_cycles;
  bit garbage_inputs;

  // l1d behaviour
  typedef enum int {L1D_READY, L1D_STALL, L1D_RANDOM, L1D_ALTERNATE, L1D_AFTER_VALID, L1D_NEXT_AFTER_VALID,
                    L1D_SCRIPT} l1d_kind;
  l1d_kind l1d_mode;
  int l1d_ready_rate;
  bit l1d_toggle;
  bit l1d_saw_valid;

  // figures
  bit measuring;
  longint enq_offered;
  longint enq_accepted;
  longint searches_presented;
  longint searches_answered;
  longint presented_cycles[$];
  int latency_max;
  bit drain_window;
  bit drain_window_started;
  bit drain_strict;
  longint drain_cycles;
  longint drain_accepted;

  // observation of the cycle after the last edge
  kvsq_outputs seen;
  bit expected_ready_before;

  // core reset history for the register view
  realtime rst_fall_stamp;
  realtime rst_rise_stamp;

  // register domain reset, as the bench tracks it
  bit apb_sample_1;
  bit apb_sample_2;
  bit register_in_reset;
  bit register_judged;
  realtime register_out_stamp;

  // background register traffic
  event apb_setup_edge;
  bit register_pulse_active;
  bit apb_background_on;
  bit apb_background_idle;
  int apb_accesses;

  typedef struct {
    bit write;
    bit [11:0] address;
    bit [31:0] wdata;
    logic [31:0] rdata;
    logic slverr;
    int cycles;
    realtime started;
    realtime ended;
    bit waited_reset;
    bit timed_out;
  } apb_record;

  // edge step of the model
  always @(posedge clk) begin
    kvsq_inputs sampled;
    cycle_number++;
    sampled.enq_valid = enq_valid === 1'b1;
    sampled.enq_ready = seen.enq_ready === 1'b1;
    sampled.enq_addr = enq_addr;
    sampled.enq_data = enq_data;
    sampled.enq_mask = enq_mask;
    sampled.enq_ckpt = enq_ckpt;
    sampled.enq_runahead = enq_runahead;
    sampled.ld_valid = ld_valid === 1'b1;
    sampled.ld_line = ld_line;
    sampled.ld_mask = ld_mask;
    sampled.ld_age = ld_age;
    sampled.cmt_valid = cmt_valid === 1'b1;
    sampled.cmt_ckpt = cmt_ckpt;
    sampled.rcv_valid = rcv_valid === 1'b1;
    sampled.rcv_squash = rcv_squash;
    sampled.rcv_cause = rcv_cause;
    sampled.drn_valid = seen.drn_valid === 1'b1;
    sampled.drn_ready = drn_ready === 1'b1;
    expected_ready_before = model.expected_enq_ready;
    count_figures(sampled);
    model.step($realtime, rst_n === 1'b1, sampled);
    if (model.in_reset)
      presented_cycles.delete();
  end

  // outputs of the cycle after the edge
  always @(negedge clk) begin
    seen.enq_ready = enq_ready;
    seen.fwd_valid = fwd_valid;
    seen.fwd_data = fwd_data;
    seen.fwd_hit = fwd_hit;
    seen.fwd_replay = fwd_replay;
    seen.drn_valid = drn_valid;
    seen.drn_line = drn_line;
    seen.drn_data = drn_data;
    seen.drn_mask = drn_mask;
    seen.cmt_drained = cmt_drained;
    model.observe(seen);
    if (model.judged && fwd_valid === 1'b1 && presented_cycles.size() > 0) begin
      int latency;
      latency = int'(cycle_number - presented_cycles.pop_front());
      if (measuring) begin
        searches_answered++;
        if (latency > latency_max)
          latency_max = latency;
      end
    end
    if (model.errors >= model.max_errors)
      finish_run();
  end

  function void count_figures(kvsq_inputs sampled);
    bit accepted;
    if (!model.judged || model.in_reset)
      return;
    if (sampled.ld_valid)
      presented_cycles.push_back(cycle_number - 1);
    if (!measuring)
      return;
    if (sampled.enq_valid && expected_ready_before) begin
      enq_offered++;
      if (sampled.enq_ready)
        enq_accepted++;
    end
    if (sampled.ld_valid)
      searches_presented++;

    // drain window: no search, drn_ready high, committed lines waiting
    accepted = sampled.drn_valid && sampled.drn_ready;
    if (!drain_window)
      return;
    if (!sampled.ld_valid && sampled.drn_ready && model.waiting_count() > 0) begin
      if (!drain_window_started && accepted)
        drain_window_started = 1;
      if (drain_window_started) begin
        drain_cycles++;
        if (accepted)
          drain_accepted++;
        else if (drain_strict)
          fail($sformatf("no line accepted at edge %0d with drn_ready high, no search and %0d committed lines waiting",
                         model.clock_edge + 1, model.waiting_count()));
      end
    end else if (drain_window_started) begin
      drain_window = 0;
      drain_window_started = 0;
    end
  endfunction

  // l1d side of the drain
  always @(negedge clk) begin
    case (l1d_mode)
      L1D_READY: drn_ready = 1;
      L1D_STALL: drn_ready = 0;
      L1D_RANDOM: drn_ready = random.chance(l1d_ready_rate);
      L1D_ALTERNATE: begin
        l1d_toggle = !l1d_toggle;
        drn_ready = l1d_toggle;
      end
      L1D_AFTER_VALID: drn_ready = drn_valid === 1'b1;
      L1D_NEXT_AFTER_VALID: begin
        drn_ready = l1d_saw_valid && drn_valid === 1'b1;
        l1d_saw_valid = drn_valid === 1'b1 && !drn_ready;
      end
      L1D_SCRIPT: ;
      default: drn_ready = 1;
    endcase
  end

  // register domain reset as seen at apb_clk edges
  always @(posedge apb_clk) begin
    bit was_in_reset;
    was_in_reset = register_in_reset;
    register_in_reset = !apb_sample_2;
    apb_sample_2 = apb_sample_1;
    apb_sample_1 = apb_rst_n === 1'b1;
    if (register_in_reset)
      register_judged = 1;
    if (was_in_reset && !register_in_reset)
      register_out_stamp = $realtime;
  end

  always @(negedge apb_clk) begin
    if (register_judged && register_in_reset &&
        (apb_ready !== 1'b0 || apb_slverr !== 1'b0 || apb_rdata !== '0))
      fail($sformatf("register domain in reset: apb_ready %b apb_slverr %b apb_rdata %h, all must be low",
                     apb_ready, apb_slverr, apb_rdata));
  end

  // apb_ready of each apb_clk cycle, taken in mid-cycle, against the bus phase that the edge ending the cycle
  // samples
  bit apb_watch;
  bit apb_held;
  logic apb_ready_mid;
  bit apb_completed_last;
  int apb_completions;
  int apb_setups;
  int apb_back_to_back;
  int apb_sel_drops;

  always @(negedge apb_clk)
    apb_ready_mid = apb_ready;

  always @(posedge apb_clk) begin
    bit access;
    bit setup;
    access = apb_sel === 1'b1 && apb_enable === 1'b1;
    setup = apb_sel === 1'b1 && apb_enable === 1'b0;
    if (apb_watch) begin
      if (apb_ready_mid !== 1'b0 && !access)
        fail($sformatf("apb_ready %b with no access phase (apb_sel %b apb_enable %b): a transfer that the master never made completed",
                       apb_ready_mid, apb_sel, apb_enable));
      if (setup) begin
        apb_setups++;
        if (apb_completed_last)
          apb_back_to_back++;
      end
      if (apb_held && apb_sel !== 1'b1)
        apb_sel_drops++;
    end
    apb_completed_last = access && apb_ready_mid === 1'b1;
    if (apb_watch && apb_completed_last)
      apb_completions++;
  end

  // watchdog
  always @(posedge clk) begin
    if (watchdog_cycles > 0 && cycle_number > watchdog_cycles) begin
      fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, watchdog_cycles));
      finish_run();
    end
  end

  function void fail(string text);
    model.fail(text);
  endfunction

  // input driving, at the falling edge before the edge that takes them
  function void idle_inputs();
    enq_valid = 0;
    ld_valid = 0;
    cmt_valid = 0;
    rcv_valid = 0;
    if (garbage_inputs) begin
      enq_addr = 40'(random.next());
      enq_data = random.wide();
      enq_mask = random.next();
      enq_ckpt = 3'(random.next());
      enq_runahead = random.chance(500);
      ld_line = 34'(random.next());
      ld_mask = random.next();
      ld_age = 7'(random.next());
      cmt_ckpt = 3'(random.next());
      rcv_squash = 8'(random.next());
      rcv_cause = 2'(random.next());
    end
  endfunction

  function void apply(kvsq_inputs drive);
    idle_inputs();
    if (drive.enq_valid) begin
      enq_valid = 1;
      enq_addr = drive.enq_addr;
      enq_data = drive.enq_data;
      enq_mask = drive.enq_mask;
      enq_ckpt = drive.enq_ckpt;
      enq_runahead = drive.enq_runahead;
    end
    if (drive.ld_valid) begin
      ld_valid = 1;
      ld_line = drive.ld_line;
      ld_mask = drive.ld_mask;
      ld_age = drive.ld_age;
    end
    if (drive.cmt_valid) begin
      cmt_valid = 1;
      cmt_ckpt = drive.cmt_ckpt;
    end
    if (drive.rcv_valid) begin
      rcv_valid = 1;
      rcv_squash = drive.rcv_squash;
      rcv_cause = drive.rcv_cause;
    end
  endfunction

  task automatic tick();
    @(negedge clk);
    idle_inputs();
  endtask

  task automatic wait_cycles(int cycles);
    repeat (cycles)
      tick();
  endtask

  function void offer(bit [33:0] line, bit [63:0] mask, bit [2:0] tag, bit runahead = 0, bit [5:0] offset = 0);
    enq_valid = 1;
    enq_addr = {line, offset};
    enq_data = random.wide();
    enq_mask = mask;
    enq_ckpt = tag;
    enq_runahead = runahead;
  endfunction

  function void present(bit [33:0] line, bit [63:0] mask, bit [6:0] age);
    ld_valid = 1;
    ld_line = line;
    ld_mask = mask;
    ld_age = age;
  endfunction

  function void present_commit(bit [2:0] tag);
    cmt_valid = 1;
    cmt_ckpt = tag;
  endfunction

  function void present_recovery(bit [7:0] squash, bit [1:0] cause);
    rcv_valid = 1;
    rcv_squash = squash;
    rcv_cause = cause;
  endfunction

  // offers one chunk until it is taken
  task automatic enqueue(bit [33:0] line, bit [63:0] mask, bit [2:0] tag, bit runahead = 0, bit [5:0] offset = 0);
    bit taken;
    int waited;
    waited = 0;
    do begin
      offer(line, mask, tag, runahead, offset);
      taken = enq_ready === 1'b1;
      tick();
      waited++;
      if (waited > 2000) begin
        fail("enqueue: chunk not taken within 2000 cycles");
        return;
      end
    end while (!taken);
  endtask

  task automatic commit(bit [2:0] tag);
    present_commit(tag);
    tick();
  endtask

  task automatic recover(bit [7:0] squash, bit [1:0] cause = 0);
    present_recovery(squash, cause);
    tick();
  endtask

  task automatic drain_all(int limit = 3000);
    l1d_kind previous_mode;
    int waited;
    previous_mode = l1d_mode;
    l1d_mode = L1D_READY;
    waited = 0;
    while (model.waiting_count() > 0 && waited < limit) begin
      tick();
      waited++;
    end
    if (model.waiting_count() > 0)
      fail($sformatf("%0d committed lines still waiting after %0d cycles with drn_ready high",
                     model.waiting_count(), limit));
    wait_cycles(6);
    l1d_mode = previous_mode;
  endtask

  task automatic traffic_cycle();
    kvsq_inputs drive;
    if (model.in_reset)
      core.reset();
    core.next(enq_ready === 1'b1, drive);
    apply(drive);
    @(negedge clk);
  endtask

  task automatic run_traffic(int cycles);
    repeat (cycles)
      traffic_cycle();
    idle_inputs();
  endtask

  // commits or removes every uncommitted chunk in queue order and drains the queue
  task automatic settle();
    int steps;
    steps = 0;
    core.reset();
    while (model.uncommitted_count() > 0 && steps < 200) begin
      kvsq_chunk oldest;
      oldest = null;
      foreach (model.chunks[i])
        if (oldest == null && model.chunks[i].in_queue() && !model.chunks[i].committed)
          oldest = model.chunks[i];
      if (oldest.runahead)
        present_recovery(8'd0, 2);
      else
        present_commit(oldest.ckpt);
      tick();
      steps++;
    end
    drain_all();
  endtask

  // resets
  function realtime clear_of_edges(realtime stamp);
    realtime phase;
    phase = stamp - period / 2;
    phase = phase - period * $floor(phase / period);
    if (phase < 0.1)
      return stamp + 0.1 - phase;
    if (phase > period - 0.1)
      return stamp + period - phase + 0.1;
    return stamp;
  endfunction

  task automatic core_reset_pulse(realtime delay, realtime length = 80.0);
    realtime fall;
    fall = clear_of_edges($realtime + delay);
    #(fall - $realtime);
    rst_n = 0;
    rst_fall_stamp = $realtime;
    #(length);
    rst_n = 1;
    rst_rise_stamp = $realtime;
  endtask

  task automatic register_reset_pulse(realtime delay, realtime length = 80.0);
    #(delay);
    apb_rst_n = 0;
    register_pulse_active = 1;
    #(length);
    apb_rst_n = 1;
  endtask

  task automatic both_reset_pulse(realtime delay, realtime length = 80.0);
    realtime fall;
    fall = clear_of_edges($realtime + delay);
    #(fall - $realtime);
    rst_n = 0;
    apb_rst_n = 0;
    register_pulse_active = 1;
    rst_fall_stamp = $realtime;
    #(length);
    rst_n = 1;
    apb_rst_n = 1;
    rst_rise_stamp = $realtime;
  endtask

  // waits for the falling edge before the first edge out of core reset
  task automatic wait_core_leaving();
    int waited;
    waited = 0;
    while (!(model.in_reset && model.reset_sample_2) && waited < 400) begin
      tick();
      waited++;
    end
    if (waited >= 400)
      fail("core reset: no edge out of reset within 400 cycles");
  endtask

  task automatic wait_register_out();
    while (register_in_reset || apb_rst_n !== 1'b1)
      @(negedge apb_clk);
  endtask

  // register port
  task automatic apb_transfer(ref apb_record r);
    @(negedge apb_clk);
    apb_transfer_now(r);
  endtask

  // starts the setup phase at the current falling edge of apb_clk
  task automatic apb_transfer_now(ref apb_record r);
    apb_phases(r);
    apb_idle();
  endtask

  function void apb_idle();
    apb_sel = 0;
    apb_enable = 0;
    apb_write = random.chance(500);
    apb_addr = 12'(random.next());
    apb_wdata = 32'(random.next());
  endfunction

  // setup and access phases from the current falling edge of apb_clk to the falling edge after the
  // completing edge, where apb_sel is still high and the next setup phase may follow at once
  task automatic apb_phases(ref apb_record r);
    apb_sel = 1;
    apb_enable = 0;
    apb_write = r.write;
    apb_addr = r.address;
    apb_wdata = r.wdata;
    @(posedge apb_clk);
    r.started = $realtime;
    -> apb_setup_edge;
    r.cycles = 0;
    r.waited_reset = 0;
    r.timed_out = 0;
    @(negedge apb_clk);
    apb_enable = 1;
    forever begin
      if (register_in_reset) begin
        r.waited_reset = 1;
        r.cycles = 0;
        r.started = $realtime + apb_period / 2;
      end else begin
        r.cycles++;
        if (apb_ready === 1'b1) begin
          r.rdata = apb_rdata;
          r.slverr = apb_slverr;
          @(posedge apb_clk);
          r.ended = $realtime;
          break;
        end
        if (r.cycles > 64) begin
          r.timed_out = 1;
          r.ended = $realtime;
          break;
        end
      end
      @(negedge apb_clk);
    end
    if (r.waited_reset)
      r.started = register_out_stamp;
    @(negedge apb_clk);
    apb_accesses++;
  endtask

  // core reset as the register domain may see it at a time: 0 out, 1 in reset, 2 either
  function int core_view(realtime stamp);
    realtime last_change;
    bit low;
    low = rst_fall_stamp >= 0 && rst_fall_stamp <= stamp && !(rst_rise_stamp > rst_fall_stamp && rst_rise_stamp <= stamp);
    last_change = low ? rst_fall_stamp : rst_rise_stamp;
    if (last_change >= 0 && stamp - last_change < 3 * apb_period)
      return 2;
    return low ? 1 : 0;
  endfunction

  function void apb_judge(apb_record r);
    kvsq_region region;
    bit [31:0] expected;
    bit [11:0] word;
    string what;
    int view;
    bit fell;
    bit immediate_error;
    bit normal;
    bit late_error;
    bit value_ok;
    bit guard_zero;

    word = {r.address[11:2], 2'b00};
    what = $sformatf("apb %s %h%s (started %0.3f ns, %0d access cycles)", r.write ? "write" : "read", r.address,
                     r.write ? $sformatf(" data %h", r.wdata) : "", r.started, r.cycles);
    if (r.timed_out) begin
      fail({what, ": no apb_ready within 64 cycles"});
      return;
    end
    region = model.region(r.address);

    if (region != CORE_DOMAIN) begin
      if (r.cycles != 1)
        fail({what, ": must complete in the first access cycle"});
      if (r.slverr !== (region == UNMAPPED))
        fail($sformatf("%s: apb_slverr expected %0d seen %b", what, region == UNMAPPED, r.slverr));
      if (!r.write) begin
        expected = region == UNMAPPED ? 32'd0 : word == REG_ID ? ID_VALUE : 32'(model.entries);
        if (r.rdata !== expected)
          fail($sformatf("%s: apb_rdata expected %h seen %h", what, expected, r.rdata));
      end
      return;
    end

    // core domain
    view = core_view(r.started);
    fell = rst_fall_stamp > r.started && rst_fall_stamp <= r.ended;
    guard_zero = r.write && word == REG_GUARD && r.wdata[7:0] == 0;
    immediate_error = r.cycles == 1 && r.slverr === 1'b1 && (r.write || r.rdata === '0);
    late_error = r.slverr === 1'b1 && rst_fall_stamp >= 0 && r.ended <= rst_fall_stamp + 8 * apb_period + 0.01 &&
                 rst_fall_stamp <= r.ended;
    value_ok = r.write || model.held_between(r.address, r.started, r.ended, r.rdata);
    normal = r.slverr === guard_zero && r.cycles <= 15 && value_ok;

    case (view)
      1: if (!immediate_error)
        fail($sformatf("%s: core in reset, expected slverr in the first access cycle with zero data, seen slverr %b data %h",
                       what, r.slverr, r.rdata));
      0: if (!(normal || (fell && late_error)))
        report_core_access(r, what, guard_zero, fell);
      default: if (!(immediate_error || normal || late_error))
        report_core_access(r, what, guard_zero, fell);
    endcase

    if (r.write && r.slverr === 1'b0 && !model.in_reset && !(model.reset_entry_stamp >= 0) &&
        !(rst_fall_stamp >= r.started - 3 * apb_period && rst_fall_stamp <= r.ended))
      model.write_register(r.address, r.wdata);
  endfunction

  function void report_core_access(apb_record r, string what, bit guard_zero, bit fell);
    if (r.cycles > 15)
      fail({what, ": more than 16 apb_clk cycles"});
    else if (r.slverr !== guard_zero)
      fail($sformatf("%s: apb_slverr expected %0d seen %b%s", what, guard_zero, r.slverr,
                     fell ? " (core reset during the access)" : ""));
    else
      fail($sformatf("%s: read %h, values held during the access: %s", what, r.rdata,
                     model.held_range(r.address, r.started, r.ended)));
  endfunction

  task automatic register_read(bit [11:0] address, output bit [31:0] data);
    apb_record r;
    r.write = 0;
    r.address = address;
    r.wdata = 0;
    apb_transfer(r);
    apb_judge(r);
    data = r.rdata;
  endtask

  task automatic register_write(bit [11:0] address, bit [31:0] data);
    apb_record r;
    bit [11:0] word;
    word = {address[11:2], 2'b00};
    r.write = 1;
    r.address = address;
    r.wdata = data;
    if (word == REG_GUARD) begin
      model.guard_pending = data[7:0];
      model.guard_write_open = 1;
    end
    if (word == REG_ERROR)
      core.misalign_enabled = 0;
    apb_transfer(r);
    apb_judge(r);
    model.guard_write_open = 0;
    if (word == REG_ERROR) begin
      repeat (4)
        @(negedge clk);
      core.misalign_enabled = 1;
    end
  endtask

  // transfers with apb_sel held high from the first setup phase to the last completion, each judged as it
  // completes so that the next one is judged against its effect
  task automatic apb_burst(ref apb_record burst[$]);
    int completions;
    int setups;
    int back_to_back;
    int drops;
    bit timed_out;
    @(negedge apb_clk);
    completions = apb_completions;
    setups = apb_setups;
    back_to_back = apb_back_to_back;
    drops = apb_sel_drops;
    timed_out = 0;
    apb_watch = 1;
    apb_held = 1;
    for (int i = 0; i < burst.size() && !timed_out; i++) begin
      apb_record r;
      r = burst[i];
      if (r.write && {r.address[11:2], 2'b00} == REG_GUARD) begin
        model.guard_pending = r.wdata[7:0];
        model.guard_write_open = 1;
      end
      apb_phases(r);
      apb_judge(r);
      model.guard_write_open = 0;
      burst[i] = r;
      timed_out = r.timed_out;
    end
    apb_held = 0;
    apb_idle();
    if (timed_out)
      fail($sformatf("back-to-back burst of %0d transfers given up at a transfer with no apb_ready", burst.size()));

    // idle cycles in which a transfer started behind the last one would complete
    repeat (8)
      @(negedge apb_clk);
    apb_watch = 0;
    if (!timed_out)
      scenario(apb_completions - completions == burst.size() && apb_setups - setups == burst.size() &&
               apb_back_to_back - back_to_back == burst.size() - 1 && apb_sel_drops == drops,
               $sformatf("%0d transfers back to back: the bus showed %0d setup phases, %0d of them straight after a completion, %0d completions and %0d cycles with apb_sel low",
                         burst.size(), apb_setups - setups, apb_back_to_back - back_to_back,
                         apb_completions - completions, apb_sel_drops - drops));
  endtask

  task automatic expect_register(bit [11:0] address, bit [31:0] value);
    bit [31:0] data;
    register_read(address, data);
    if (data !== value)
      fail($sformatf("register %h: expected %h, read %h", address, value, data));
  endtask

  localparam bit [11:0] CORE_REGISTERS[10] = '{REG_GUARD, REG_ERROR, REG_STATUS, REG_ENQ_COUNT, REG_SEARCH_COUNT,
                                               REG_HIT_COUNT, REG_REPLAY_COUNT, REG_GUARD_COUNT, REG_DRAIN_COUNT,
                                               REG_SQUASH_COUNT};

  function bit [11:0] random_register();
    case (random.below(10))
      0: return REG_ID;
      1: return REG_CONFIG;
      2: return 12'h014 + 12'(4 * random.below(3));
      default: return CORE_REGISTERS[random.below(10)];
    endcase
  endfunction

  task automatic apb_background(int gap_low, int gap_high, int guard_low, int guard_high);
    bit [31:0] data;
    while (apb_background_on) begin
      apb_background_idle = 1;
      repeat (random.between(gap_low, gap_high))
        @(negedge clk);
      if (!apb_background_on)
        break;
      apb_background_idle = 0;
      case (random.below(10))
        0: register_write(REG_GUARD, 32'(random.between(guard_low, guard_high)));
        1: register_write(REG_ERROR, 32'(random.next()));
        default: register_read(random_register() | 12'(random.below(4)), data);
      endcase
    end
    apb_background_idle = 1;
  endtask

  task automatic stop_background();
    apb_background_on = 0;
    wait (apb_background_idle);
  endtask

  // run start: both resets at their minimum length from whatever state the simulator chose
  task automatic start_run(longint cycles);
    watchdog_cycles = cycles;
    l1d_mode = L1D_READY;
    rst_n = 0;
    apb_rst_n = 0;
    rst_fall_stamp = 0.0;
    #(80.0 + 0.3);
    rst_n = 1;
    apb_rst_n = 1;
    rst_rise_stamp = $realtime;
    @(negedge clk);
    idle_inputs();
    wait_core_leaving();
    tick();
    wait_register_out();
    repeat (4)
      @(negedge apb_clk);
    @(negedge clk);
    idle_inputs();
  endtask

  task automatic finish_run();
    if (model.errors == 0 && !model.judged)
      fail("the core reset never acted");
    if (model.errors == 0 && !register_judged)
      fail("the register reset never acted");
    $display("run %s seed %0d: %0d cycles, %0d searches answered (%0d with hits, %0d replays, %0d by the guard), %0d lines drained, %0d register accesses",
             test_name, seed, cycle_number, model.searches_answered, model.hits_seen, model.replays_seen,
             model.guard_replays, model.lines_accepted, apb_accesses);
    if (model.errors > 0) begin
      $display("BENCH FAIL %s: %0d errors", test_name, model.errors);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  endtask

  function int percent(longint part, longint whole);
    if (whole == 0)
      return 0;
    return int'((part * 100) / whole);
  endfunction

  // workload: sustained mix with drain windows and register traffic
  task automatic test_workload();
    start_run(40000);
    core.misalign_rate = 2;
    core.recover_rate = 3;
    l1d_mode = L1D_RANDOM;
    l1d_ready_rate = 950;
    apb_background_on = 1;
    fork
      apb_background(60, 200, 16, 255);
    join_none
    measuring = 1;
    for (int phase = 0; phase < 8; phase++) begin
      core.commit_rate = 60;
      run_traffic(2200);

      // committed lines pile up under hitting searches
      core.youngest_rate = 1000;
      core.commit_rate = 200;
      run_traffic(250);
      core.youngest_rate = 0;

      // drain window
      core.searches_enabled = 0;
      core.commits_enabled = 0;
      l1d_mode = L1D_READY;
      run_traffic(8);
      drain_window = 1;
      drain_window_started = 0;
      run_traffic(80);
      drain_window = 0;
      core.searches_enabled = 1;
      core.commits_enabled = 1;
      l1d_mode = L1D_RANDOM;
    end
    measuring = 0;
    stop_background();
    settle();
    wait_cycles(8);
    $display("FIGURE fwd_latency_cycles %0d", latency_max);
    $display("FIGURE enq_rate_pct %0d", percent(enq_accepted, enq_offered));
    $display("FIGURE search_rate_pct %0d", percent(searches_answered, searches_presented));
    $display("FIGURE drain_rate_pct %0d", percent(drain_accepted, drain_cycles));
    $display("workload: %0d chunks offered with a free entry, %0d searches, %0d drain window cycles",
             enq_offered, searches_presented, drain_cycles);
    if (searches_presented == 0 || enq_offered == 0 || drain_cycles == 0)
      fail("workload measured nothing");
  endtask

  // second random mix: recoveries, runahead, few lines, unsteady l1d
  task automatic test_mix();
    start_run(30000);
    core.pool_size = 3;
    core.offer_rate = 850;
    core.search_rate = 900;
    core.recover_rate = 15;
    core.runahead_enter_rate = 6;
    core.runahead_exit_rate = 25;
    core.cause_three_rate = 100;
    core.idle_recover_rate = 300;
    core.misalign_rate = 3;
    apb_background_on = 1;
    fork
      apb_background(40, 150, 1, 12);
    join_none
    for (int phase = 0; phase < 6; phase++) begin
      l1d_mode = l1d_kind'(phase % 2 == 0 ? L1D_RANDOM : (phase == 1 ? L1D_AFTER_VALID : (phase == 3 ? L1D_NEXT_AFTER_VALID : L1D_ALTERNATE)));
      l1d_ready_rate = 600;
      run_traffic(2000);
    end
    stop_background();
    settle();
  endtask

  `include "tb/kvsq_tb_tests.svh"

  initial begin
    period = 1.25;
    apb_period = 10.0;
    apb_phase = 0.3;
    seed = 1;
    test_name = "workload";
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period));
    void'($value$plusargs("apb_period_ns=%f", apb_period));
    void'($value$plusargs("apb_phase_ns=%f", apb_phase));
    clk = 0;
    apb_clk = 0;
    cycle_number = 0;
    watchdog_cycles = 0;
    garbage_inputs = 1;
    measuring = 0;
    enq_offered = 0;
    enq_accepted = 0;
    searches_presented = 0;
    searches_answered = 0;
    latency_max = 0;
    drain_window = 0;
    drain_window_started = 0;
    drain_strict = 0;
    drain_cycles = 0;
    drain_accepted = 0;
    rst_fall_stamp = -1.0;
    rst_rise_stamp = -1.0;
    apb_sample_1 = 1;
    apb_sample_2 = 1;
    register_in_reset = 0;
    register_judged = 0;
    register_out_stamp = 0.0;
    register_pulse_active = 0;
    apb_background_on = 0;
    apb_background_idle = 1;
    apb_accesses = 0;
    apb_watch = 0;
    apb_held = 0;
    apb_completed_last = 0;
    apb_completions = 0;
    apb_setups = 0;
    apb_back_to_back = 0;
    apb_sel_drops = 0;
    l1d_mode = L1D_STALL;
    l1d_ready_rate = 1000;
    l1d_toggle = 0;
    l1d_saw_valid = 0;
    rst_n = 0;
    apb_rst_n = 0;
    apb_sel = 0;
    apb_enable = 0;
    apb_write = 0;
    apb_addr = '0;
    apb_wdata = '0;
    scan_en = 0;
    scan_in = '0;
    drn_ready = 0;
    enq_valid = 0;
    ld_valid = 0;
    cmt_valid = 0;
    rcv_valid = 0;
    seen.enq_ready = 0;
    seen.drn_valid = 0;
    expected_ready_before = 0;
    model = new(NUM_ENTRIES);
    random = new(64'(seed));
    core = new(random, model);
    idle_inputs();
    fork
      forever #(period / 2) clk = ~clk;
      begin
        #(apb_phase);
        forever #(apb_period / 2) apb_clk = ~apb_clk;
      end
    join_none
    #0.01;
    case (test_name)
      "workload": test_workload();
      "mix": test_mix();
      "checkpoints": test_checkpoints();
      "recovery": test_recovery();
      "forwarding": test_forwarding();
      "drain": test_drain();
      "guard": test_guard();
      "enqueue": test_enqueue();
      "registers": test_registers();
      "reset_core": test_reset_core();
      "reset_register": test_reset_register();
      "reset_both": test_reset_both();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
