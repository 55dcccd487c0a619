module idft16_tb;

  import bwe_reference_pkg::*;

  reg clk = 1'b0;
  always #0.5 clk = ~clk;

  reg          reset = 1'b1;
  reg          advance = 1'b1;
  reg          in_valid = 1'b0;
  reg  [127:0] in_data = '0;
  reg  [2:0]   in_gain = '0;
  reg  [11:0]  in_tag = '0;
  wire         out_valid;
  wire [2:0]   out_phase;
  wire [11:0]  out_tag;
  wire [127:0] out_data;

  bwe_idft16 #(.TAG_WIDTH(12)) dut (
    .clk       (clk),
    .reset     (reset),
    .scan_en   (1'b0),
    .advance   (advance),
    .in_valid  (in_valid),
    .in_data   (in_data),
    .in_gain   (in_gain),
    .in_tag    (in_tag),
    .out_valid (out_valid),
    .out_phase (out_phase),
    .out_tag   (out_tag),
    .out_data  (out_data)
  );

  // one block: transforms A and B with one gain
  typedef struct {
    vector16 a_re, a_im, b_re, b_im;
    int      gain;
  } block_t;

  block_t blocks [$];
  block_t expected [$];
  int     errors = 0;
  int     checked = 0;
  int     stall_percent = 0;
  int     gap_percent = 0;

  function automatic longint random_full_scale();
    automatic int kind = $urandom_range(0, 9);
    if (kind == 0) return 32767;
    if (kind == 1) return -32768;
    return $signed(16'($urandom));
  endfunction

  task automatic add_impulse(int transform, int index, longint re, longint im, int gain);
    block_t block;
    for (int n = 0; n < 16; n++) begin
      block.a_re[n] = 0; block.a_im[n] = 0; block.b_re[n] = 0; block.b_im[n] = 0;
    end
    if (transform == 0) begin
      block.a_re[index] = re; block.a_im[index] = im;
    end else begin
      block.b_re[index] = re; block.b_im[index] = im;
    end
    block.gain = gain;
    blocks.push_back(block);
  endtask

  task automatic add_random(int gain);
    block_t block;
    for (int n = 0; n < 16; n++) begin
      block.a_re[n] = random_full_scale(); block.a_im[n] = random_full_scale();
      block.b_re[n] = random_full_scale(); block.b_im[n] = random_full_scale();
    end
    block.gain = gain;
    blocks.push_back(block);
  endtask

  task automatic add_small_random(int gain);
    block_t block;
    for (int n = 0; n < 16; n++) begin
      block.a_re[n] = $signed(10'($urandom)); block.a_im[n] = $signed(10'($urandom));
      block.b_re[n] = $signed(10'($urandom)); block.b_im[n] = $signed(10'($urandom));
    end
    block.gain = gain;
    blocks.push_back(block);
  endtask

  // driver: eight inputs per block on advancing cycles, gaps only between
  // blocks. Inputs change at the falling edge; advance is stable from there
  // to the rising edge that takes them.
  int block_count = 0;
  initial begin
    block_t block;
    repeat (4) @(negedge clk);
    reset = 1'b0;
    while (blocks.size() > 0) begin
      block = blocks.pop_front();
      expected.push_back(block);
      for (int phase = 0; phase < 8; phase++) begin
        automatic int n1 = phase / 2;
        for (int j = 0; j < 4; j++) begin
          if (phase % 2 == 0) in_data[32*j +: 32] = point(block.a_re[n1 + 4*j], block.a_im[n1 + 4*j]);
          else                in_data[32*j +: 32] = point(block.b_re[n1 + 4*j], block.b_im[n1 + 4*j]);
        end
        in_valid = 1'b1;
        in_gain = 3'(block.gain);
        in_tag = 12'(block_count);
        while (!advance) @(negedge clk);
        @(negedge clk);
      end
      block_count++;
      in_valid = 1'b0;
      in_data = {4{32'hdead_beef}};
      while ($urandom_range(0, 99) < gap_percent) @(negedge clk);
    end
  end

  // random stalls
  always @(posedge clk) begin
    advance <= ($urandom_range(0, 99) >= stall_percent);
  end

  // checker
  int out_block = 0;
  int out_count = 0;
  int first_in = -1;
  int first_out = -1;
  int cycle = 0;
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (in_valid && advance && first_in < 0) first_in = cycle;
    if (out_valid && advance) begin
      block_t block;
      vector16 ref_re, ref_im;
      automatic int transform = out_phase[0];
      automatic int k2 = out_phase[2:1];
      if (first_out < 0) first_out = cycle;
      if (expected.size() == 0) begin
        $error("output with nothing expected");
        errors++;
      end else begin
        block = expected[0];
        if (out_phase != 3'(out_count)) begin
          $error("block %0d phase %0d, expected %0d", out_block, out_phase, out_count);
          errors++;
        end
        if (out_tag != 12'(out_block)) begin
          $error("block %0d tag %0d", out_block, out_tag);
          errors++;
        end
        if (transform == 0) idft16(block.a_re, block.a_im, block.gain, ref_re, ref_im);
        else                idft16(block.b_re, block.b_im, block.gain, ref_re, ref_im);
        for (int j = 0; j < 4; j++) begin
          if (out_data[32*j +: 32] != point(ref_re[k2 + 4*j], ref_im[k2 + 4*j])) begin
            if (errors < 20) $error("block %0d transform %0d X[%0d]: got %h expected %h (gain %0d)",
                                    out_block, transform, k2 + 4*j, out_data[32*j +: 32],
                                    point(ref_re[k2 + 4*j], ref_im[k2 + 4*j]), block.gain);
            errors++;
          end
          checked++;
        end
        out_count++;
        if (out_count == 8) begin
          out_count = 0;
          out_block++;
          void'(expected.pop_front());
        end
      end
    end
  end

  initial begin
    int total;
    if (!$value$plusargs("stall=%d", stall_percent)) stall_percent = 0;
    if (!$value$plusargs("gap=%d", gap_percent)) gap_percent = 0;
    // impulses at each input of both transforms, at every gain
    for (int gain = 0; gain < 8; gain++) begin
      for (int transform = 0; transform < 2; transform++) begin
        for (int index = 0; index < 16; index++) begin
          add_impulse(transform, index, 32767, -32768, gain);
          add_impulse(transform, index, -32768, 12345, gain);
          add_impulse(transform, index, 1, -3, gain);
        end
      end
    end
    for (int gain = 0; gain < 8; gain++) begin
      repeat (60) add_random(gain);
      repeat (60) add_small_random(gain);
    end
    total = blocks.size();
    wait (out_block == total);
    repeat (5) @(posedge clk);
    if (expected.size() != 0) begin
      $error("%0d blocks missing", expected.size());
      errors++;
    end
    $display("idft16: %0d blocks, %0d points checked, %0d errors, stall %0d%%, gap %0d%%, latency %0d cycles",
             total, checked, errors, stall_percent, gap_percent, first_out - first_in);
    if (errors != 0) $fatal(1, "FAIL");
    $display("PASS");
    $finish;
  end

  initial begin
    #2000000;
    $fatal(1, "timeout at block %0d", out_block);
  end

endmodule
