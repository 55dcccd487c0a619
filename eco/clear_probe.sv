// counts the cycles in which an error event meets a clear of its own counter,
// for the bench's clear checks under +clear_probe

module bwe_clear_meetings (
  input logic       clk,
  input logic       reset,
  input logic [3:0] clear,
  input logic [3:0] events
);

  initial bwe_tb.clear_probe = 1;

  always @(posedge clk) begin
    if (!reset) begin
      for (int k = 0; k < 4; k++) begin
        if (events[k] && clear[k]) bwe_tb.clear_meetings[k]++;
      end
    end
  end

endmodule

bind bwe_regs bwe_clear_meetings u_clear_meetings (
  .clk    (clk),
  .reset  (reset),
  .clear  (errors_clear),
  .events ({type_error, short_packet, disabled_slot, count_error})
);
