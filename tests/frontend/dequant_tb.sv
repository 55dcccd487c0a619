`timescale 1ns/1ps
module dequant_tb;

  reg         clk = 1'b0;
  reg         reset = 1'b1;
  reg         kill = 1'b0;
  reg         in_valid = 1'b0;
  reg  [25:0] in_beam = 26'd0;
  reg  [3:0]  in_exponent = 4'd0;
  reg         in_done = 1'b0;
  reg  [3:0]  in_slot = 4'd0;
  reg  [2:0]  in_gain = 3'd0;
  wire        beam_valid;
  wire [7:0]  beam_index;
  wire [31:0] beam_value;
  wire        id_done;
  wire [3:0]  id_slot;
  wire [2:0]  id_gain;

  bwe_dequant dut (
    .clk         (clk),
    .reset       (reset),
    .kill        (kill),
    .in_valid    (in_valid),
    .in_beam     (in_beam),
    .in_exponent (in_exponent),
    .in_done     (in_done),
    .in_slot     (in_slot),
    .in_gain     (in_gain),
    .beam_valid  (beam_valid),
    .beam_index  (beam_index),
    .beam_value  (beam_value),
    .id_done     (id_done),
    .id_slot     (id_slot),
    .id_gain     (id_gain)
  );

  always #0.5 clk = ~clk;

  integer errors = 0;
  integer checked = 0;
  integer inject = 0;

  function automatic [15:0] reference(input integer mantissa, input integer exponent);
    longint value;
    begin
      value = longint'(mantissa) * (longint'(1) << exponent);
      if (value > 32767) value = 32767;
      if (value < -32768) value = -32768;
      reference = value[15:0];
    end
  endfunction

  // expected outputs, two cycles of latency
  reg [39:0] expected [$];

  always @(posedge clk) begin
    if (beam_valid) begin
      if (expected.size() == 0) begin
        $display("FAIL unexpected beam %h", beam_value);
        errors = errors + 1;
      end else begin
        reg [39:0] want;
        want = expected.pop_front();
        checked = checked + 1;
        if ({beam_index, beam_value} !== want) begin
          if (errors < 10) $display("FAIL index/value %h %h, expected %h", beam_index, beam_value, want);
          errors = errors + 1;
        end
      end
    end
  end

  integer m;
  integer e;
  integer q;
  integer cycles;

  initial begin
    if ($test$plusargs("inject")) inject = 1;
    repeat (3) @(negedge clk);
    reset <= 1'b0;

    // every exponent and mantissa; Q takes a different mantissa each time
    for (e = 0; e < 16; e = e + 1) begin
      for (m = -256; m < 256; m = m + 1) begin
        q = (m == -256) ? 255 : -m - 1;
        if ((m & 3) == 0) q = (m * 37 + e * 11) % 256;
        @(negedge clk);
        in_valid <= 1'b1;
        in_exponent <= e[3:0];
        in_beam <= {q[8:0], m[8:0], m[7:0] ^ e[7:0]};
        expected.push_back({m[7:0] ^ e[7:0], reference(q, e), reference(m, e) ^ ((inject && m == 255 && e == 15) ? 16'h1 : 16'h0)});
      end
    end
    @(negedge clk);
    in_valid <= 1'b0;
    repeat (4) @(negedge clk);

    // a done marker carries slot and gain past the beams
    in_done <= 1'b1;
    in_slot <= 4'd9;
    in_gain <= 3'd5;
    @(negedge clk);
    in_done <= 1'b0;
    @(posedge clk);
    #0.1;
    if (!(id_done && id_slot == 4'd9 && id_gain == 3'd5)) begin
      $display("FAIL id_done %b slot %d gain %d", id_done, id_slot, id_gain);
      errors = errors + 1;
    end

    // kill empties both stages, nothing comes out
    @(negedge clk);
    in_valid <= 1'b1;
    in_beam <= 26'h1;
    @(negedge clk);
    in_valid <= 1'b0;
    kill <= 1'b1;
    @(negedge clk);
    kill <= 1'b0;
    for (cycles = 0; cycles < 4; cycles = cycles + 1) begin
      @(negedge clk);
      #0.1;
      if (beam_valid) begin
        $display("FAIL beam after kill");
        errors = errors + 1;
      end
    end

    if (expected.size() != 0) begin
      $display("FAIL %0d beams missing", expected.size());
      errors = errors + 1;
    end
    if (errors == 0) begin
      $display("PASS dequant: %0d beams, every exponent 0..15 and mantissa -256..255", checked);
      $finish;
    end else begin
      $fatal(1, "FAIL dequant: %0d errors", errors);
    end
  end

endmodule
