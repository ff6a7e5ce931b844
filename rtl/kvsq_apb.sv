module kvsq_apb #(
  parameter int NUM_ENTRIES = 48
) (
  input  logic        apb_clk,
  input  logic        apb_rst_n,
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_reset_n,
  input  logic        scan_en,

  // every transfer starts from apb_sel, so apb_enable is not read, and only
  // the address and data bits that select or fill a field are used
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        apb_sel,
  input  logic        apb_enable,
  input  logic        apb_write,
  input  logic [11:0] apb_addr,
  input  logic [31:0] apb_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0] apb_rdata,
  output logic        apb_ready,
  output logic        apb_slverr,

  input  logic        event_enqueue,
  input  logic        event_search,
  input  logic        event_hit,
  input  logic        event_replay,
  input  logic        event_guard,
  input  logic        event_drain,
  input  logic [6:0]  squash_count,

  input  logic        error_align,
  input  logic        error_commit_order,
  input  logic        error_commit_runahead,
  input  logic        error_cause,

  input  logic [6:0]  status_occupancy,
  input  logic [6:0]  status_committed,
  input  logic [1:0]  status_buffer,
  input  logic        status_drained,

  output logic [7:0]  guard_limit
);

  localparam logic [31:0] IDENTIFIER = 32'h4B56_5351;
  localparam logic [7:0] GUARD_RESET = 8'd64;

  localparam logic [9:0] INDEX_ID = 10'd0;
  localparam logic [9:0] INDEX_CONFIG = 10'd1;
  localparam logic [9:0] INDEX_GUARD = 10'd2;
  localparam logic [9:0] INDEX_ERROR = 10'd3;
  localparam logic [9:0] INDEX_STATUS = 10'd4;
  localparam logic [9:0] INDEX_ENQUEUE = 10'd8;
  localparam logic [9:0] INDEX_SEARCH = 10'd9;
  localparam logic [9:0] INDEX_HIT = 10'd10;
  localparam logic [9:0] INDEX_REPLAY = 10'd11;
  localparam logic [9:0] INDEX_GUARD_COUNT = 10'd12;
  localparam logic [9:0] INDEX_DRAIN = 10'd13;
  localparam logic [9:0] INDEX_SQUASH = 10'd14;

  localparam int COUNTERS = 7;
  localparam int COUNTER_SQUASH = 6;

  // reset views
  logic apb_reset_n;
  logic apb_core_reset_n;
  logic core_apb_reset_n;

  kvsq_sync u_apb_reset_sync (
    .clk (apb_clk),
    .d   (apb_rst_n),
    .q   (apb_reset_n)
  );

  kvsq_sync u_apb_core_reset_sync (
    .clk (apb_clk),
    .d   (rst_n),
    .q   (apb_core_reset_n)
  );

  kvsq_sync u_core_apb_reset_sync (
    .clk (clk),
    .d   (apb_rst_n),
    .q   (core_apb_reset_n)
  );

  // address decode
  logic [9:0]  register_index;
  logic        local_select;
  logic        core_select;
  logic [31:0] local_data;

  assign register_index = apb_addr[11:2];
  assign local_select = register_index inside {INDEX_ID, INDEX_CONFIG};
  assign core_select = register_index inside {INDEX_GUARD, INDEX_ERROR, INDEX_STATUS, [INDEX_ENQUEUE:INDEX_SQUASH]};
  assign local_data = register_index[0] ? 32'(NUM_ENTRIES) : IDENTIFIER;

  // transfer control
  logic        waiting;
  logic        transfer_new;
  logic        start;
  logic        finish;
  logic        finish_error;
  logic [31:0] finish_data;
  logic        crossing_idle;
  logic [32:0] crossing_response;

  assign transfer_new = apb_sel && !apb_ready && !waiting;

  // a crossing still busy when a transfer starts is left over from a core
  // reset that the register domain has not seen yet, so the transfer fails
  always_comb begin
    start = 1'b0;
    finish = 1'b0;
    finish_error = 1'b0;
    finish_data = '0;
    if (transfer_new) begin
      if (local_select) begin
        finish = 1'b1;
        finish_data = local_data;
      end else if (core_select && apb_core_reset_n && crossing_idle) begin
        start = 1'b1;
      end else begin
        finish = 1'b1;
        finish_error = 1'b1;
      end
    end else if (waiting) begin
      if (!apb_core_reset_n) begin
        finish = 1'b1;
        finish_error = 1'b1;
      end else if (crossing_idle) begin
        finish = 1'b1;
        finish_error = crossing_response[32];
        finish_data = crossing_response[31:0];
      end
    end
  end

  always_ff @(posedge apb_clk) begin
    if (!apb_reset_n) begin
      waiting <= 1'b0;
      apb_ready <= 1'b0;
      apb_slverr <= 1'b0;
      apb_rdata <= '0;
    end else begin
      waiting <= start || (waiting && !finish);
      apb_ready <= finish;
      apb_slverr <= finish_error;
      apb_rdata <= finish_data;
    end
  end

  // crossing
  logic        core_access;
  logic [3:0]  core_index;
  logic        core_write;
  logic [7:0]  core_data;
  logic [31:0] core_read;
  logic        core_refused;

  kvsq_cdc #(
    .REQUEST_WIDTH  (13),
    .RESPONSE_WIDTH (33)
  ) u_cdc (
    .test_enable     (scan_en),
    .source_clk      (apb_clk),
    .source_clear    (!apb_reset_n || !apb_core_reset_n),
    .source_start    (start),
    .source_request  ({register_index[3:0], apb_write, apb_wdata[7:0]}),
    .source_idle     (crossing_idle),
    .source_response (crossing_response),
    .target_clk      (clk),
    .target_clear    (!core_reset_n || !core_apb_reset_n),
    .target_access   (core_access),
    .target_request  ({core_index, core_write, core_data}),
    .target_response ({core_refused, core_read})
  );

  // guard limit
  logic guard_select;
  logic guard_zero;

  assign guard_select = core_write && core_index == INDEX_GUARD[3:0];
  assign guard_zero = core_data == 8'd0;
  assign core_refused = guard_select && guard_zero;

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      guard_limit <= GUARD_RESET;
    end else if (core_access && guard_select && !guard_zero) begin
      guard_limit <= core_data;
    end
  end

  // error flags, an event wins over a clear
  logic [3:0] error_flags;
  logic [3:0] error_events;
  logic [3:0] error_clear;

  assign error_events = {error_cause, error_commit_runahead, error_commit_order, error_align};
  assign error_clear = (core_access && core_write && core_index == INDEX_ERROR[3:0]) ? core_data[3:0] : 4'd0;

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      error_flags <= '0;
    end else begin
      error_flags <= (error_flags & ~error_clear) | error_events;
    end
  end

  // event counters
  logic [COUNTERS-1:0] count_events;
  logic [31:0]         counts [COUNTERS];

  assign count_events = {squash_count != 7'd0, event_drain, event_guard, event_replay, event_hit, event_search, event_enqueue};

  for (genvar i = 0; i < COUNTERS; i++) begin : g_counter
    logic        counter_clk;
    logic [6:0]  step;
    logic [31:0] count;

    if (i == COUNTER_SQUASH) begin : g_squash
      assign step = squash_count;
    end else begin : g_event
      assign step = 7'd1;
    end

    kvsq_clock_gate u_gate (
      .clk         (clk),
      .enable      (count_events[i] || !core_reset_n),
      .test_enable (scan_en),
      .gated_clk   (counter_clk)
    );

    always_ff @(posedge counter_clk) begin
      if (!core_reset_n) begin
        count <= '0;
      end else begin
        count <= count + 32'(step);
      end
    end

    assign counts[i] = count;
  end

  // read data, status also for unused codes
  logic [31:0] status_word;

  assign status_word = {7'd0, status_drained, 6'd0, status_buffer, 1'b0, status_committed, 1'b0, status_occupancy};

  always_comb begin
    case (core_index)
      INDEX_GUARD[3:0]: core_read = {24'd0, guard_limit};
      INDEX_ERROR[3:0]: core_read = {28'd0, error_flags};
      INDEX_ENQUEUE[3:0]: core_read = counts[0];
      INDEX_SEARCH[3:0]: core_read = counts[1];
      INDEX_HIT[3:0]: core_read = counts[2];
      INDEX_REPLAY[3:0]: core_read = counts[3];
      INDEX_GUARD_COUNT[3:0]: core_read = counts[4];
      INDEX_DRAIN[3:0]: core_read = counts[5];
      INDEX_SQUASH[3:0]: core_read = counts[6];
      default: core_read = status_word;
    endcase
  end

endmodule
