// pins of the weight banks at their last clock edge, read by the testbench's bank checks
package bwe_bank_pins;
  int attached[8] = '{default: 0};
  logic chip_enable[8];
  logic write_enable[8];
  logic [7:0] row[8];
  realtime sampled_at[8];
endpackage

module fakeram_256x64 (
  input             clk,
  input             ce_in,
  input             we_in,
  input      [7:0]  addr_in,
  input      [63:0] wd_in,
  output reg [63:0] rd_out
);

  reg [63:0] memory [0:255];

  // The bank number comes from the instance path (u_bank_0 to u_bank_7), which
  // the synthesized and final netlists keep too.
  int bank = -1;

  string path;

  initial begin
    path = $sformatf("%m");
    for (int i = 0; i + 7 < path.len(); i++) begin
      if (path.substr(i, i + 6) == "u_bank_" && path[i + 7] >= "0" && path[i + 7] <= "7") bank = path[i + 7] - "0";
    end
    if (bank >= 0) bwe_bank_pins::attached[bank]++;
  end

  always @(posedge clk) begin
    if (bank >= 0) begin
      bwe_bank_pins::chip_enable[bank] = ce_in;
      bwe_bank_pins::write_enable[bank] = we_in;
      bwe_bank_pins::row[bank] = addr_in;
      bwe_bank_pins::sampled_at[bank] = $realtime;
    end
  end

  // read data is not defined after a write cycle, so the model drives x
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        memory[addr_in] <= wd_in;
        rd_out <= {64{1'bx}};
      end
      else begin
        rd_out <= memory[addr_in];
      end
    end
  end

endmodule
