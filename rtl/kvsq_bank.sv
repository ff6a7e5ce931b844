module kvsq_bank (
  input  logic        clk,
  input  logic        write_enable,
  input  logic [5:0]  write_index,
  input  logic [63:0] write_data,
  input  logic        read_enable,
  input  logic [5:0]  read_index,
  output logic [63:0] read_data
);

  // byte validity lives in the search array, so every write is whole
  fakeregfile_64x64 u_macro (
    .rclk      (clk),
    .wclk      (clk),
    .ren_in    (read_enable),
    .wen_in    (write_enable),
    .raddr_in  (read_index),
    .waddr_in  (write_index),
    .wdata_in  (write_data),
    .wmask_in  ({64{1'b1}}),
    .rdata_out (read_data)
  );

endmodule
