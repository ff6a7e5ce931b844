module kvsq
  import kvsq_pkg::*;
#(
  parameter int NUM_ENTRIES = 48
) (
  input  logic         clk,
  input  logic         rst_n,

  // enqueue
  input  logic         enq_valid,
  output logic         enq_ready,
  input  logic [39:0]  enq_addr,
  input  logic [511:0] enq_data,
  input  logic [63:0]  enq_mask,
  input  logic [2:0]   enq_ckpt,
  input  logic         enq_runahead,

  // search
  input  logic         ld_valid,
  input  logic [33:0]  ld_line,
  input  logic [63:0]  ld_mask,
  input  logic [6:0]   ld_age,
  output logic         fwd_valid,
  output logic [511:0] fwd_data,
  output logic [63:0]  fwd_hit,
  output logic         fwd_replay,

  // drain
  output logic         drn_valid,
  input  logic         drn_ready,
  output logic [33:0]  drn_line,
  output logic [511:0] drn_data,
  output logic [63:0]  drn_mask,

  // commit and recovery
  input  logic         cmt_valid,
  input  logic [2:0]   cmt_ckpt,
  output logic         cmt_drained,
  input  logic         rcv_valid,
  input  logic [7:0]   rcv_squash,
  input  logic [1:0]   rcv_cause,

  // registers
  input  logic         apb_clk,
  input  logic         apb_rst_n,
  input  logic         apb_sel,
  input  logic         apb_enable,
  input  logic         apb_write,
  input  logic [11:0]  apb_addr,
  input  logic [31:0]  apb_wdata,
  output logic [31:0]  apb_rdata,
  output logic         apb_ready,
  output logic         apb_slverr,

  // test, chains stitched after synthesis
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [16:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [16:0]  scan_out
);

  logic                   core_reset_n;
  logic                   reset;
  logic                   enq_accept;
  logic                   write_valid;
  logic [5:0]             write_index;
  logic [NUM_ENTRIES-1:0] write_enable;
  position_t              tail;
  logic                   removed;
  logic                   new_tail_wrap;
  logic [NUM_ENTRIES-1:0] new_tail_entry;
  logic                   error_align;
  logic [6:0]             squash_count;
  position_t              head;
  position_t              oldest;
  logic                   accept;
  logic                   retire;
  logic                   search_valid;
  logic [NUM_ENTRIES-1:0] hit;
  logic [NUM_ENTRIES-1:0] high;
  logic                   runahead_exit;
  logic [NUM_ENTRIES-1:0] live;
  logic [NUM_ENTRIES-1:0] tag_match;
  logic [NUM_ENTRIES-1:0] runahead;
  logic [NUM_ENTRIES-1:0] squashed;
  logic [NUM_ENTRIES-1:0] commit_set;
  logic [NUM_ENTRIES-1:0] remove;
  logic [7:0]             found;
  logic [7:0]             conflict;
  logic [7:0]             guard_limit;
  logic                   take;
  logic                   drain_read;
  logic [5:0]             drain_index;
  logic                   fwd_load;
  logic [5:0]             fill_index;
  logic                   output_load;
  logic                   output_select;
  logic                   second_load;
  logic                   second_select;
  logic                   third_load;
  logic                   event_hit;
  logic                   event_replay;
  logic                   event_guard;
  logic                   event_drain;
  logic                   error_commit_order;
  logic                   error_commit_runahead;
  logic                   error_cause;
  logic [6:0]             status_occupancy;
  logic [6:0]             status_committed;
  logic [1:0]             status_buffer;
  logic                   status_drained;

  assign scan_out = '0;

  // core reset, asserted and released through the synchronizer
  kvsq_sync u_core_reset (
    .clk (clk),
    .d   (rst_n),
    .q   (core_reset_n)
  );

  assign reset = ~core_reset_n;

  kvsq_enq #(
    .NUM_ENTRIES (NUM_ENTRIES)
  ) u_enq (
    .clk            (clk),
    .reset          (reset),
    .enq_valid      (enq_valid),
    .enq_ready      (enq_ready),
    .enq_offset     (enq_addr[5:0]),
    .enq_accept     (enq_accept),
    .write_valid    (write_valid),
    .write_index    (write_index),
    .write_enable   (write_enable),
    .tail           (tail),
    .removed        (removed),
    .new_tail_wrap  (new_tail_wrap),
    .new_tail_entry (new_tail_entry),
    .oldest         (oldest),
    .error_align    (error_align),
    .squash_count   (squash_count)
  );

  kvsq_cam #(
    .NUM_ENTRIES (NUM_ENTRIES)
  ) u_cam (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .enq_accept    (enq_accept),
    .enq_line      (enq_addr[39:6]),
    .enq_ckpt      (enq_ckpt),
    .enq_runahead  (enq_runahead),
    .write_enable  (write_enable),
    .ld_valid      (ld_valid),
    .ld_line       (ld_line),
    .ld_age        (ld_age),
    .head          (head),
    .oldest        (oldest[5:0]),
    .search_valid  (search_valid),
    .hit           (hit),
    .high          (high),
    .accept        (accept),
    .retire        (retire),
    .cmt_ckpt      (cmt_ckpt),
    .rcv_squash    (rcv_squash),
    .runahead_exit (runahead_exit),
    .live          (live),
    .tag_match        (tag_match),
    .runahead      (runahead),
    .squashed      (squashed),
    .commit_set    (commit_set),
    .remove        (remove),
    .fill_index    (fill_index),
    .output_load   (output_load),
    .output_select (output_select),
    .second_load   (second_load),
    .second_select (second_select),
    .third_load    (third_load),
    .drn_line      (drn_line)
  );

  kvsq_ctl #(
    .NUM_ENTRIES (NUM_ENTRIES)
  ) u_ctl (
    .clk                   (clk),
    .reset                 (reset),
    .cmt_valid             (cmt_valid),
    .rcv_valid             (rcv_valid),
    .rcv_cause             (rcv_cause),
    .cmt_drained           (cmt_drained),
    .live                  (live),
    .tag_match                (tag_match),
    .runahead              (runahead),
    .squashed              (squashed),
    .runahead_exit         (runahead_exit),
    .commit_set            (commit_set),
    .remove                (remove),
    .tail                  (tail),
    .removed               (removed),
    .new_tail_wrap         (new_tail_wrap),
    .new_tail_entry        (new_tail_entry),
    .drn_ready             (drn_ready),
    .drn_valid             (drn_valid),
    .head                  (head),
    .accept                (accept),
    .oldest                (oldest),
    .retire                (retire),
    .search_valid          (search_valid),
    .found                 (found),
    .conflict              (conflict),
    .guard_limit           (guard_limit),
    .take                  (take),
    .drain_read            (drain_read),
    .drain_index           (drain_index),
    .fwd_load              (fwd_load),
    .fwd_valid             (fwd_valid),
    .fwd_replay            (fwd_replay),
    .fill_index            (fill_index),
    .output_load           (output_load),
    .output_select         (output_select),
    .second_load           (second_load),
    .second_select         (second_select),
    .third_load            (third_load),
    .event_hit             (event_hit),
    .event_replay          (event_replay),
    .event_guard           (event_guard),
    .event_drain           (event_drain),
    .error_commit_order    (error_commit_order),
    .error_commit_runahead (error_commit_runahead),
    .error_cause           (error_cause),
    .status_occupancy      (status_occupancy),
    .status_committed      (status_committed),
    .status_buffer         (status_buffer),
    .status_drained        (status_drained)
  );

  // column slices, bytes 8c to 8c+7
  for (genvar c = 0; c < 8; c++) begin : gen_slice
    kvsq_slice #(
      .NUM_ENTRIES (NUM_ENTRIES)
    ) u_slice (
      .clk           (clk),
      .reset         (reset),
      .scan_en       (scan_en),
      .enq_accept    (enq_accept),
      .enq_data      (enq_data[64*c +: 64]),
      .enq_mask      (enq_mask[8*c +: 8]),
      .write_valid   (write_valid),
      .write_index   (write_index),
      .write_enable  (write_enable),
      .ld_mask       (ld_mask[8*c +: 8]),
      .hit           (hit),
      .high          (high),
      .found         (found[c]),
      .conflict      (conflict[c]),
      .take          (take),
      .drain_read    (drain_read),
      .drain_index   (drain_index),
      .fwd_load      (fwd_load),
      .fwd_data      (fwd_data[64*c +: 64]),
      .fwd_hit       (fwd_hit[8*c +: 8]),
      .fill_index    (fill_index),
      .output_load   (output_load),
      .output_select (output_select),
      .second_load   (second_load),
      .second_select (second_select),
      .third_load    (third_load),
      .drn_data      (drn_data[64*c +: 64]),
      .drn_mask      (drn_mask[8*c +: 8])
    );
  end

  kvsq_apb #(
    .NUM_ENTRIES (NUM_ENTRIES)
  ) u_apb (
    .apb_clk               (apb_clk),
    .apb_rst_n             (apb_rst_n),
    .clk                   (clk),
    .rst_n                 (rst_n),
    .core_reset_n          (core_reset_n),
    .scan_en               (scan_en),
    .apb_sel               (apb_sel),
    .apb_enable            (apb_enable),
    .apb_write             (apb_write),
    .apb_addr              (apb_addr),
    .apb_wdata             (apb_wdata),
    .apb_rdata             (apb_rdata),
    .apb_ready             (apb_ready),
    .apb_slverr            (apb_slverr),
    .event_enqueue         (write_valid),
    .event_search          (search_valid),
    .event_hit             (event_hit),
    .event_replay          (event_replay),
    .event_guard           (event_guard),
    .event_drain           (event_drain),
    .squash_count          (squash_count),
    .error_align           (error_align),
    .error_commit_order    (error_commit_order),
    .error_commit_runahead (error_commit_runahead),
    .error_cause           (error_cause),
    .status_occupancy      (status_occupancy),
    .status_committed      (status_committed),
    .status_buffer         (status_buffer),
    .status_drained        (status_drained),
    .guard_limit           (guard_limit)
  );

endmodule
