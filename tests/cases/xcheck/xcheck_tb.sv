`timescale 1ns/1ps

module xcheck_tb;

  logic         clk = 1'b0;
  logic         apb_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         apb_rst_n = 1'b0;
  realtime      clk_half_ns = 0.625;
  realtime      apb_half_ns = 5.0;
  realtime      reset_ns = 80.0;
  int           apb_cycles = 400;

  wire          enq_ready;
  wire          fwd_valid;
  wire  [511:0] fwd_data;
  wire  [63:0]  fwd_hit;
  wire          fwd_replay;
  wire          drn_valid;
  wire  [33:0]  drn_line;
  wire  [511:0] drn_data;
  wire  [63:0]  drn_mask;
  wire          cmt_drained;
  wire  [31:0]  apb_rdata;
  wire          apb_ready;
  wire          apb_slverr;
  wire  [16:0]  scan_out;

  kvsq u_kvsq (
    .clk          (clk),
    .rst_n        (rst_n),
    .enq_valid    (1'b0),
    .enq_ready    (enq_ready),
    .enq_addr     (40'd0),
    .enq_data     (512'd0),
    .enq_mask     (64'd0),
    .enq_ckpt     (3'd0),
    .enq_runahead (1'b0),
    .ld_valid     (1'b0),
    .ld_line      (34'd0),
    .ld_mask      (64'd0),
    .ld_age       (7'd0),
    .fwd_valid    (fwd_valid),
    .fwd_data     (fwd_data),
    .fwd_hit      (fwd_hit),
    .fwd_replay   (fwd_replay),
    .drn_valid    (drn_valid),
    .drn_ready    (1'b0),
    .drn_line     (drn_line),
    .drn_data     (drn_data),
    .drn_mask     (drn_mask),
    .cmt_valid    (1'b0),
    .cmt_ckpt     (3'd0),
    .cmt_drained  (cmt_drained),
    .rcv_valid    (1'b0),
    .rcv_squash   (8'd0),
    .rcv_cause    (2'd0),
    .apb_clk      (apb_clk),
    .apb_rst_n    (apb_rst_n),
    .apb_sel      (1'b0),
    .apb_enable   (1'b0),
    .apb_write    (1'b0),
    .apb_addr     (12'd0),
    .apb_wdata    (32'd0),
    .apb_rdata    (apb_rdata),
    .apb_ready    (apb_ready),
    .apb_slverr   (apb_slverr),
    .scan_en      (1'b0),
    .scan_in      (17'd0),
    .scan_out     (scan_out)
  );

  // a speed grade's period
  initial begin
    real period_ns;
    if ($value$plusargs("clk_period_ns=%f", period_ns)) begin
      clk_half_ns = period_ns / 2.0;
    end
  end

  always #(clk_half_ns) clk = ~clk;
  always #(apb_half_ns) apb_clk = ~apb_clk;

  bit core_armed;
  bit apb_armed;
  int core_samples;
  int apb_samples;
  int failures;
  int data_unknown;

  // control outputs, sampled mid-cycle
  always @(negedge clk) begin
    if (core_armed) begin
      core_samples++;
      if ($isunknown({enq_ready, fwd_valid, fwd_replay, drn_valid, cmt_drained, scan_out})) begin
        if (failures < 20) begin
          $error("core cycle %0d: enq_ready %b fwd_valid %b fwd_replay %b drn_valid %b cmt_drained %b scan_out %b",
                 core_samples, enq_ready, fwd_valid, fwd_replay, drn_valid, cmt_drained, scan_out);
        end
        failures++;
      end

      // data buses are only noted
      if ($isunknown({fwd_hit, drn_line})) begin
        data_unknown++;
      end
    end
  end

  always @(negedge apb_clk) begin
    if (apb_armed) begin
      apb_samples++;
      if ($isunknown({apb_ready, apb_slverr})) begin
        if (failures < 20) begin
          $error("apb cycle %0d: apb_ready %b apb_slverr %b", apb_samples, apb_ready, apb_slverr);
        end
        failures++;
      end
    end
  end

  // resets
  initial begin
    if ($test$plusargs("no_core_reset")) begin
      rst_n = 1'b1;
    end
    #(reset_ns);
    rst_n = 1'b1;
  end

  initial begin
    #(reset_ns);
    apb_rst_n = 1'b1;
  end

  // checks from the third edge after each release
  initial begin
    #(reset_ns);
    wait (rst_n === 1'b1);
    repeat (3) @(posedge clk);
    core_armed = 1'b1;
  end

  initial begin
    #(reset_ns);
    wait (apb_rst_n === 1'b1);
    repeat (3) @(posedge apb_clk);
    apb_armed = 1'b1;
    repeat (apb_cycles) @(posedge apb_clk);
    #1;

    $display("core cycles checked %0d at a clk period of %0.3f ns, apb cycles checked %0d", core_samples, 2.0 * clk_half_ns, apb_samples);
    $display("core cycles with fwd_hit or drn_line unknown (not required) %0d", data_unknown);
    if (core_samples < 1000 || apb_samples < apb_cycles - 1) begin
      $error("too few cycles checked");
      failures++;
    end
    if (failures != 0) begin
      $error("XCHECK FAIL: %0d unknown samples", failures);
    end else begin
      $display("XCHECK PASS");
    end
    $finish;
  end

endmodule
