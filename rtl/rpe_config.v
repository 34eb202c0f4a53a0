// Core configuration

module rpe_config (
  input              clk,
  input              rst,
  input              xfer_req,
  input      [189:0] shadow,
  input              shadow_valid,
  output reg         fetch,
  output reg         ack,
  output reg         loaded,
  output reg [189:0] config_current
);

  localparam [189:0] CONFIG_RESET = {
    1'b1,                 // early-exit enable
    3'd4,                 // step limit
    2'd3,                 // survivor count
    128'd0,               // MVD bits table
    {8{5'd16}},           // weight table
    16'd0                 // lambda
  };

  wire request_sync;
  reg  request_last;

  rpe_sync request_synchronizer (
    .clk (clk),
    .d   (xfer_req),
    .q   (request_sync)
  );

  // Capture on a rising request seen out of reset only. The previous value
  // is set in reset, so a request that is already high at release is not
  // taken: the ring may be withdrawing it, and its shadow and flag may be
  // changing. It is acknowledged, and the core's own fetch brings a fresh
  // transfer.
  always @(posedge clk) begin
    if (rst)
      request_last <= 1'b1;
    else
      request_last <= request_sync;
  end

  wire capture = request_sync & !request_last;

  // Apply the limits on the way in
  wire [1:0] survivors_in = shadow[185:184];
  wire [2:0] steps_in = shadow[188:186];
  wire [1:0] survivors_taken = (survivors_in == 2'd0) ? 2'd1 : survivors_in;
  wire [2:0] steps_taken = (steps_in > 3'd4) ? 3'd4 : steps_in;
  wire [189:0] shadow_taken = {shadow[189], steps_taken, survivors_taken, shadow[183:0]};

  always @(posedge clk) begin
    if (rst)
      config_current <= 190'd0;
    else if (capture)
      config_current <= shadow_valid ? shadow_taken : CONFIG_RESET;
  end

  always @(posedge clk) begin
    if (rst)
      loaded <= 1'b0;
    else if (capture)
      loaded <= 1'b1;
  end

  // Ask the ring for the shadow until it has landed
  always @(posedge clk) begin
    if (rst)
      fetch <= 1'b0;
    else
      fetch <= !loaded & !capture;
  end

  // Acknowledge every request seen out of reset until it falls
  always @(posedge clk) begin
    if (rst)
      ack <= 1'b0;
    else
      ack <= request_sync;
  end

endmodule
