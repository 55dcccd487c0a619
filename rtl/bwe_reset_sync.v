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

  // scan mode hands the reset pin to the tester
  assign reset = scan_mode ? ~reset_n_in : ~stage2;

endmodule
