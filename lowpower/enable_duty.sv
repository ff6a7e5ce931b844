// counts, in each slice, the core cycles in which the bank's write and read
// enables are high, and those in which the fallback read enable
// found | (pending & room) would be; bound into kvsq_slice for the record
module kvsq_enable_duty (
  input logic clk,
  input logic reset,
  input logic write_valid,
  input logic read_enable,
  input logic found
);

  int unsigned cycles;
  int unsigned writes;
  int unsigned reads;
  int unsigned fallback_reads;
  logic        fallback;

  // pending and room live in the central control, named from here upwards
  assign fallback = found | (u_ctl.pending & u_ctl.room);

  always_ff @(posedge clk) begin
    if (!reset) begin
      cycles <= cycles + 1;
      writes <= writes + 32'(write_valid);
      reads <= reads + 32'(read_enable);
      fallback_reads <= fallback_reads + 32'(fallback);
    end
  end

  final begin
    $display("DUTY %m cycles %0d write %0d read %0d fallback %0d", cycles, writes, reads, fallback_reads);
  end

endmodule

bind kvsq_slice kvsq_enable_duty u_enable_duty (
  .clk         (clk),
  .reset       (reset),
  .write_valid (write_valid),
  .read_enable (read_enable),
  .found       (found)
);
