`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 17;
  localparam int PERIOD_NS = 10;
  localparam int TAIL = 120;

  logic         clk = 1'b0;
  logic         apb_clk = 1'b0;
  logic         scan_en = 1'b1;
  logic [16:0]  scan_in = '0;
  wire  [16:0]  scan_out;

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

  kvsq u_kvsq (
    .clk          (clk),
    .rst_n        (1'b1),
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
    .apb_rst_n    (1'b1),
    .apb_sel      (1'b0),
    .apb_enable   (1'b0),
    .apb_write    (1'b0),
    .apb_addr     (12'd0),
    .apb_wdata    (32'd0),
    .apb_rdata    (apb_rdata),
    .apb_ready    (apb_ready),
    .apb_slverr   (apb_slverr),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  int length [CHAINS];
  int longest;
  int failures;
  logic inverted [CHAINS];

  // walking one, then alternating, then a scrambled stream of each chain's own
  function automatic logic stream(int chain, int step);
    int unsigned mixed;
    if (step < 40) begin
      return step == chain + 1;
    end
    if (step < 72) begin
      return (step + chain) % 2 == 1;
    end
    mixed = (step * 32'd2654435761) ^ (chain * 32'd40503) ^ 32'h5bd1e995;
    mixed = mixed ^ (mixed >> 15);
    mixed = mixed * 32'd2246822519;
    return mixed[13];
  endfunction

  initial begin
    failures = 0;
    longest = 0;

    // chain lengths from the chain list
    for (int chain = 0; chain < CHAINS; chain++) begin
      string name;
      name = $sformatf("chain_length_%0d=%%d", chain);
      if (!$value$plusargs(name, length[chain]) || length[chain] < 1) begin
        $error("chain %0d has no length", chain);
        failures++;
        length[chain] = 1;
      end
      if (length[chain] > longest) begin
        longest = length[chain];
      end
    end

    // shift
    for (int step = 0; step < longest + TAIL; step++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = stream(chain, step);
      end
      #(PERIOD_NS / 2);
      clk = 1'b1;
      apb_clk = 1'b1;
      #(PERIOD_NS / 2 - 1);

      // the last flop of a chain holds the bit shifted in length - 1 edges ago
      for (int chain = 0; chain < CHAINS; chain++) begin
        int position;
        logic expected;
        position = step - length[chain] + 1;
        if (position < 0) begin
          continue;
        end
        if ($isunknown(scan_out[chain])) begin
          if (failures < 40) begin
            $error("chain %0d: scan_out is %b at bit %0d", chain, scan_out[chain], position);
          end
          failures++;
          continue;
        end
        if (position == 0) begin
          inverted[chain] = scan_out[chain] ^ stream(chain, 0);
        end
        expected = stream(chain, position) ^ inverted[chain];
        if (scan_out[chain] !== expected) begin
          if (failures < 40) begin
            $error("chain %0d: bit %0d came out %b, expected %b", chain, position, scan_out[chain], expected);
          end
          failures++;
        end
      end

      #1;
      clk = 1'b0;
      apb_clk = 1'b0;
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %2d  length %4d  %s", chain, length[chain], inverted[chain] ? "inverted" : "true");
    end
    if (failures != 0) begin
      $error("SCAN SHIFT FAIL: %0d mismatches", failures);
    end else begin
      $display("SCAN SHIFT PASS");
    end
    $finish;
  end

endmodule
