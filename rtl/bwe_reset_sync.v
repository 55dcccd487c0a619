module bwe_reset_sync (
  input  wire clk,
  input  wire reset_n_in,
  input  wire scan_mode,
  output wire reset
);

  // both edges synchronized, no asynchronous path in functional mode
  reg stage1;
  reg stage2;

  always @(posedge clk) begin
    stage1 <= reset_n_in;
    stage2 <= stage1;
  end

  // Scan mode hands the reset pin to the tester. The two arms are kept as
  // separate nets, so that synthesis adds no consensus term that would let the
  // raw pin reach the registers while scan_mode is 0.
  (* keep *) wire bypass_reset = scan_mode & ~reset_n_in;
  (* keep *) wire synced_reset = ~scan_mode & ~stage2;

  assign reset = bypass_reset | synced_reset;

endmodule
