module kvsq_slice #(
  parameter int NUM_ENTRIES = 48
) (
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   scan_en,

  // enqueue
  input  logic                   enq_accept,
  input  logic [63:0]            enq_data,
  input  logic [7:0]             enq_mask,
  input  logic                   write_valid,
  input  logic [5:0]             write_index,
  input  logic [NUM_ENTRIES-1:0] write_enable,

  // search
  input  logic [7:0]             ld_mask,
  input  logic [NUM_ENTRIES-1:0] hit,
  input  logic [NUM_ENTRIES-1:0] high,
  output logic                   found,
  output logic                   conflict,
  input  logic                   take,
  input  logic                   drain_read,
  input  logic [5:0]             drain_index,
  input  logic                   fwd_load,
  output logic [63:0]            fwd_data,
  output logic [7:0]             fwd_hit,

  // drain buffer
  input  logic [5:0]             fill_index,
  input  logic                   output_load,
  input  logic                   output_select,
  input  logic                   second_load,
  input  logic                   second_select,
  input  logic                   third_load,
  output logic [63:0]            drn_data,
  output logic [7:0]             drn_mask
);

  logic                   input_clock;
  logic [63:0]            input_data;
  logic [7:0]             input_mask;
  logic [7:0]             mask [NUM_ENTRIES];
  logic [7:0]             search_mask;
  logic [7:0]             select_mask;
  logic [NUM_ENTRIES-1:0] winner [8];
  logic [NUM_ENTRIES-1:0] select_winner;
  logic [7:0]             select_found;
  logic [NUM_ENTRIES-1:0] combined;
  logic [7:0]             byte_found;
  logic [5:0]             winner_index;
  logic [5:0]             index_clear;
  logic                   read_enable;
  logic [5:0]             read_index;
  logic [63:0]            read_data;
  logic [7:0]             match;
  logic                   fwd_clock;
  logic [7:0]             fill_mask;
  logic                   output_clock;
  logic                   second_clock;
  logic                   third_clock;
  logic [63:0]            second_data;
  logic [7:0]             second_mask;
  logic [63:0]            third_data;
  logic [7:0]             third_mask;

  // input register
  kvsq_clock_gate u_input_gate (
    .clk         (clk),
    .enable      (enq_accept),
    .test_enable (scan_en),
    .gated_clk   (input_clock)
  );

  always_ff @(posedge input_clock) begin
    input_data <= enq_data;
    input_mask <= enq_mask;
  end

  // byte masks of every entry
  for (genvar i = 0; i < NUM_ENTRIES; i++) begin : gen_entry
    logic       entry_clock;
    logic [7:0] stored_mask;

    kvsq_clock_gate u_mask_gate (
      .clk         (clk),
      .enable      (write_enable[i]),
      .test_enable (scan_en),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      stored_mask <= input_mask;
    end

    assign mask[i] = stored_mask;
  end

  // load mask through stage c
  always_ff @(posedge clk) begin
    search_mask <= ld_mask;
    select_mask <= search_mask;
  end

  // stage s: youngest older candidate of each byte
  for (genvar b = 0; b < 8; b++) begin : gen_byte
    logic [NUM_ENTRIES-1:0] candidate;

    always_comb begin
      for (int i = 0; i < NUM_ENTRIES; i++) begin
        candidate[i] = hit[i] & mask[i][b] & select_mask[b];
      end
    end

    assign select_found[b] = |candidate;

    kvsq_select #(
      .NUM_ENTRIES (NUM_ENTRIES)
    ) u_select (
      .candidate (candidate),
      .high      (high),
      .winner    (winner[b])
    );
  end

  always_comb begin
    select_winner = '0;
    for (int b = 0; b < 8; b++) begin
      select_winner = select_winner | winner[b];
    end
  end

  always_ff @(posedge clk) begin
    combined <= select_winner;
    byte_found <= select_found;
  end

  // stage a: one entry per column, bank read address
  always_comb begin
    winner_index = '0;
    index_clear = '0;
    for (int i = 0; i < NUM_ENTRIES; i++) begin
      winner_index = winner_index | ({6{combined[i]}} & 6'(i));
      index_clear = index_clear | ({6{combined[i]}} & ~6'(i));
    end
  end

  // two winners differ in some index bit, so that bit is seen both set and clear
  assign conflict = |(winner_index & index_clear);
  assign found = |byte_found;

  assign read_enable = (take & found) | drain_read;
  assign read_index = take ? winner_index : drain_index;

  always_ff @(posedge clk) begin
    if (reset) begin
      match <= '0;
    end else begin
      match <= byte_found & {8{take}};
    end
  end

  // stage m: bank read
  kvsq_bank u_bank (
    .clk          (clk),
    .write_enable (write_valid),
    .write_index  (write_index),
    .write_data   (input_data),
    .read_enable  (read_enable),
    .read_index   (read_index),
    .read_data    (read_data)
  );

  kvsq_clock_gate u_fwd_gate (
    .clk         (clk),
    .enable      (fwd_load),
    .test_enable (scan_en),
    .gated_clk   (fwd_clock)
  );

  always_ff @(posedge fwd_clock) begin
    for (int b = 0; b < 8; b++) begin
      fwd_data[8*b +: 8] <= read_data[8*b +: 8] & {8{match[b]}};
    end
    fwd_hit <= match;
  end

  // drain buffer, output line first
  always_comb begin
    fill_mask = '0;
    for (int i = 0; i < NUM_ENTRIES; i++) begin
      fill_mask = fill_mask | ({8{fill_index == 6'(i)}} & mask[i]);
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
    drn_data <= output_select ? second_data : read_data;
    drn_mask <= output_select ? second_mask : fill_mask;
  end

  always_ff @(posedge second_clock) begin
    second_data <= second_select ? third_data : read_data;
    second_mask <= second_select ? third_mask : fill_mask;
  end

  always_ff @(posedge third_clock) begin
    third_data <= read_data;
    third_mask <= fill_mask;
  end

endmodule
