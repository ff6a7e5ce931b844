module kvsq_cdc #(
  parameter int REQUEST_WIDTH = 13,
  parameter int RESPONSE_WIDTH = 33
) (
  input  logic                      test_enable,

  input  logic                      source_clk,
  input  logic                      source_clear,
  input  logic                      source_start,
  input  logic [REQUEST_WIDTH-1:0]  source_request,
  output logic                      source_idle,
  output logic [RESPONSE_WIDTH-1:0] source_response,

  input  logic                      target_clk,
  input  logic                      target_clear,
  output logic                      target_access,
  output logic [REQUEST_WIDTH-1:0]  target_request,
  input  logic [RESPONSE_WIDTH-1:0] target_response
);

  logic                      request_toggle;
  logic                      request_seen;
  logic                      request_clk;
  logic [REQUEST_WIDTH-1:0]  request_held;
  logic                      acknowledge_toggle;
  logic                      acknowledge_seen;
  logic                      response_clk;
  logic [RESPONSE_WIDTH-1:0] response_held;

  // source half
  kvsq_clock_gate u_request_gate (
    .clk         (source_clk),
    .enable      (source_start),
    .test_enable (test_enable),
    .gated_clk   (request_clk)
  );

  // held data is never reset, it only loads while the handshake is idle
  always_ff @(posedge request_clk) begin
    request_held <= source_request;
  end

  always_ff @(posedge source_clk) begin
    if (source_clear) begin
      request_toggle <= 1'b0;
    end else if (source_start) begin
      request_toggle <= !request_toggle;
    end
  end

  kvsq_sync u_acknowledge_sync (
    .clk (source_clk),
    .d   (acknowledge_toggle),
    .q   (acknowledge_seen)
  );

  assign source_idle = request_toggle == acknowledge_seen;
  assign source_response = response_held;

  // target half
  kvsq_sync u_request_sync (
    .clk (target_clk),
    .d   (request_toggle),
    .q   (request_seen)
  );

  assign target_access = request_seen != acknowledge_toggle && !target_clear;
  assign target_request = request_held;

  always_ff @(posedge target_clk) begin
    if (target_clear) begin
      acknowledge_toggle <= 1'b0;
    end else if (target_access) begin
      acknowledge_toggle <= !acknowledge_toggle;
    end
  end

  kvsq_clock_gate u_response_gate (
    .clk         (target_clk),
    .enable      (target_access),
    .test_enable (test_enable),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge response_clk) begin
    response_held <= target_response;
  end

endmodule
