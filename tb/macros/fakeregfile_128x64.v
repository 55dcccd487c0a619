module fakeregfile_128x64 (
  input  wire        rclk,
  input  wire        wclk,
  input  wire        ren_in,
  input  wire [6:0]  raddr_in,
  output reg  [63:0] rdata_out,
  input  wire        wen_in,
  input  wire [6:0]  waddr_in,
  input  wire [63:0] wdata_in,
  input  wire [63:0] wmask_in
);

  reg [63:0] memory [0:127];

  // +sram_scramble_idle inverts the read data after a cycle without a
  // read, so a design that relies on the data being held fails
  reg scramble_idle = 1'b0;
  initial begin
    if ($test$plusargs("sram_scramble_idle")) begin
      scramble_idle = 1'b1;
    end
  end

  // A read and a write of one word at one edge is a collision. Scan shift
  // drives the controls with shifted data, so its simulation turns the check
  // off with +sram_collisions_allowed.
  reg collisions_allowed = 1'b0;
  initial begin
    if ($test$plusargs("sram_collisions_allowed")) begin
      collisions_allowed = 1'b1;
    end
  end

  always @(posedge rclk) begin
    if (ren_in && wen_in && raddr_in == waddr_in && !collisions_allowed) begin
      $error("%m: read and write of word %0d at one edge", raddr_in);
    end
  end

  always @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= memory[raddr_in];
    end else if (scramble_idle) begin
      rdata_out <= ~rdata_out;
    end
  end

  always @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

endmodule
