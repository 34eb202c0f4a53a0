// Reset synchronizer

module rpe_reset_sync (
  input  clk,
  input  rst_n,
  input  scan_mode,
  output rst,
  output port_rst
);

  reg stage1;
  reg stage2;

  // Pass assertion and release through both stages. The ports are gated
  // from the edge at which the second stage rises, and the logic takes its
  // reset values at the next edge. Both leave reset at the edge at which the
  // second stage falls.
  always @(posedge clk) begin
    stage1 <= !rst_n;
    stage2 <= stage1;
  end

  // Bypass the stages in test mode
  assign rst = scan_mode ? !rst_n : stage2;

  // Gate the ports from the second stage in every mode. It equals rst in
  // functional mode, and in test mode it leaves no path from the reset pin
  // through the bypass to an output port.
  assign port_rst = stage2;

endmodule
