`timescale 1ns/1ps
module fifo_tb;

  reg core_clk = 1'b0;
  reg fh_clk = 1'b0;
  reg core_rst_n = 1'b0;
  reg fh_rst_n = 1'b0;

  // random source
  reg [31:0] random_state = 32'h1234_5678;

  function automatic [31:0] random32();
    reg [31:0] x;
    begin
      x = random_state;
      x = x ^ (x << 13);
      x = x ^ (x >> 17);
      x = x ^ (x << 5);
      random_state = x;
      random32 = x;
    end
  endfunction

  function automatic integer random_below(input integer limit);
    random_below = random32() % limit;
  endfunction

  // clocks, fh_clk at a random phase
  real fh_start = 0.0;

  initial begin
    forever #0.5 core_clk = ~core_clk;
  end

  initial begin
    #0.001;
    #(fh_start);
    forever #1.28 fh_clk = ~fh_clk;
  end

  // design under test
  wire core_reset;
  wire core_fh_reset;
  wire fh_reset;
  wire fh_core_reset;

  bwe_reset_sync u_core_reset_sync (.clk(core_clk), .reset_n_in(core_rst_n), .scan_mode(1'b0), .reset(core_reset));
  bwe_reset_sync u_core_fh_reset_sync (.clk(core_clk), .reset_n_in(fh_rst_n), .scan_mode(1'b0), .reset(core_fh_reset));
  bwe_reset_sync u_fh_reset_sync (.clk(fh_clk), .reset_n_in(fh_rst_n), .scan_mode(1'b0), .reset(fh_reset));
  bwe_reset_sync u_fh_core_reset_sync (.clk(fh_clk), .reset_n_in(core_rst_n), .scan_mode(1'b0), .reset(fh_core_reset));

  reg  [63:0] fh_tdata = 64'd0;
  wire        fh_tvalid;
  reg         fh_tlast = 1'b0;
  wire        fh_tready;
  wire        write_valid;
  wire [64:0] write_data;
  wire        write_full;
  reg         read_ready = 1'b0;
  wire        read_valid;
  wire [64:0] read_data;

  wire write_reset = fh_reset | fh_core_reset;
  wire read_reset = core_reset | core_fh_reset;

  bwe_ingress u_ingress (
    .clk         (fh_clk),
    .fh_reset    (fh_reset),
    .core_reset  (fh_core_reset),
    .fh_tdata    (fh_tdata),
    .fh_tvalid   (fh_tvalid),
    .fh_tlast    (fh_tlast),
    .fh_tready   (fh_tready),
    .write_valid (write_valid),
    .write_data  (write_data),
    .write_full  (write_full)
  );

  bwe_cdc_fifo u_fifo (
    .write_clk   (fh_clk),
    .write_reset (write_reset),
    .scan_en     (1'b0),
    .write_valid (write_valid),
    .write_data  (write_data),
    .write_full  (write_full),
    .read_clk    (core_clk),
    .read_reset  (read_reset),
    .read_ready  (read_ready),
    .read_valid  (read_valid),
    .read_data   (read_data)
  );

  integer errors = 0;
  integer inject = 0;

  task automatic fail(input string message);
    begin
      if (errors < 20) $display("FAIL %0t: %s", $time, message);
      errors = errors + 1;
    end
  endtask

  // decoder: packets of 1 to 17 beats, shares fh_rst_n
  integer valid_percent = 100;
  integer packet = 0;
  integer beat = 0;
  integer length = 1;
  integer serial = 0;
  integer decoder_enable = 1;

  // fh_tvalid falls with the decoder's asynchronous reset
  reg decoder_valid = 1'b0;

  assign fh_tvalid = decoder_valid & fh_rst_n;

  always @(posedge fh_clk) begin
    if (fh_tvalid && fh_tready) begin
      if (beat == length - 1) begin
        packet = packet + 1;
        beat = 0;
        length = 1 + random_below(17);
      end else begin
        beat = beat + 1;
      end
    end
    if (!fh_rst_n) begin
      decoder_valid <= 1'b0;
      if (beat != 0) begin
        packet = packet + 1;
        beat = 0;
        length = 1 + random_below(17);
      end
    end else if (!fh_tvalid || fh_tready) begin
      if (decoder_enable != 0 && random_below(100) < valid_percent) begin
        decoder_valid <= 1'b1;
        fh_tdata <= {packet[23:0], beat[7:0], serial[31:0]};
        fh_tlast <= beat == length - 1;
        serial = serial + 1;
      end else begin
        decoder_valid <= 1'b0;
      end
    end
  end

  // port monitor: every transfer, and the last packet touched when a reset acts
  reg [64:0] transferred [$];
  integer last_packet = -1;
  integer lost_below = 0;
  integer transfers = 0;

  always @(posedge fh_clk) begin
    if (fh_tvalid && fh_tready) begin
      transferred.push_back({fh_tlast, fh_tdata});
      if ($test$plusargs("debug")) $display("%0t xfer %h last %b wr %b core %b", $realtime, fh_tdata, fh_tlast, write_reset, read_reset);
      last_packet = fh_tdata[63:40];
      transfers = transfers + 1;
    end
    if (write_reset) begin
      if ($test$plusargs("debug") && lost_below != last_packet + 1) $display("%0t reset edge lost_below %0d", $realtime, last_packet + 1);
      lost_below = last_packet + 1;
    end
  end

  // resets that cut a packet at the port
  integer packets_cut = 0;
  reg     write_reset_before = 1'b0;

  always @(posedge fh_clk) begin
    if (write_reset_before && !write_reset && u_ingress.discard) packets_cut = packets_cut + 1;
    write_reset_before = write_reset;
  end

  // fh_tready is low after every edge at which a reset acts in the fronthaul domain
  always @(posedge fh_clk) begin
    reg acted;
    acted = write_reset;
    #0.01;
    if (acted && fh_tready) fail("fh_tready high after a reset edge");
  end

  // core side: in order, no loss, no duplicate; after a reset the next packet whole
  integer ready_percent = 100;
  integer delivered = 0;
  integer reset_seen = 0;
  integer resets_checked = 0;

  always @(posedge core_clk) begin
    reg [64:0] got;
    reg [64:0] want;
    reg        found;
    if (read_reset) begin
      reset_seen = 1;
    end else if (read_valid && read_ready) begin
      got = read_data;
      if (inject != 0 && delivered == 5000) got[0] = ~got[0];
      delivered = delivered + 1;
      if (reset_seen != 0) begin
        found = 1'b0;
        while (!found && transferred.size() != 0) begin
          want = transferred.pop_front();
          if (want == got) begin
            found = 1'b1;
          end else if (want[63:40] >= lost_below) begin
            fail($sformatf("beat %h of packet %0d lost after a reset (first kept packet %0d)", want, want[63:40], lost_below));
          end
        end
        if (!found) fail($sformatf("beat %h never transferred", got));
        if (got[63:40] != lost_below || got[39:32] != 0) begin
          fail($sformatf("first beat after reset %h, expected the header of packet %0d", got, lost_below));
        end
        reset_seen = 0;
        resets_checked = resets_checked + 1;
      end else begin
        if (transferred.size() == 0) begin
          fail($sformatf("beat %h not transferred", got));
        end else begin
          want = transferred.pop_front();
          if (want != got) fail($sformatf("beat %h, expected %h", got, want));
        end
      end
    end
    if (random_below(100) < ready_percent) begin
      read_ready <= 1'b1;
    end else begin
      read_ready <= 1'b0;
    end
  end

  always @(posedge core_clk) begin
    reg acted;
    acted = read_reset;
    #0.01;
    if (acted && read_valid) fail("read side valid after a reset edge");
  end

  // reset pulses of 64 ns.  Edge counts are taken by monitors that see what the
  // synchronizer flops sample.  The slowest case is a change just before an edge
  // that the first flop misses, which acts like a change just after that edge, so
  // the aligned runs change the pin 1 ps after an edge and count that edge too.
  integer align = 0;
  integer measuring = 0;
  integer target_level = 0;
  integer watch_fh_pin = 0;
  integer fh_pin_edges = 0;
  integer fh_result = -1;
  integer core_pin_edges = 0;
  integer core_result = -1;
  integer fall_fh [0:2][0:1];
  integer fall_core [0:2][0:1];
  integer rise_fh [0:2][0:1];
  integer rise_core [0:2][0:1];

  wire watched_pin = (watch_fh_pin != 0) ? fh_rst_n : core_rst_n;

  always @(posedge fh_clk) begin
    if (measuring != 0 && fh_result < 0) begin
      if (watched_pin == target_level[0]) fh_pin_edges = fh_pin_edges + 1;
      if (fh_pin_edges > 0 && write_reset != target_level[0]) fh_result = fh_pin_edges;
    end
  end

  always @(posedge core_clk) begin
    if (measuring != 0 && core_result < 0) begin
      if (watched_pin == target_level[0]) core_pin_edges = core_pin_edges + 1;
      if (core_pin_edges > 0 && read_reset != target_level[0]) core_result = core_pin_edges;
    end
  end


  task automatic edge_start(input integer level);
    begin
      if (align == 1) @(posedge fh_clk);
      if (align == 2) @(posedge core_clk);
      if (align != 0) #0.001;
      measuring = 1;
      target_level = level;
      fh_pin_edges = 0;
      fh_result = -1;
      core_pin_edges = 0;
      core_result = -1;
    end
  endtask

  task automatic edge_finish(output integer fh_count, output integer core_count);
    begin
      #30;
      measuring = 0;
      fh_count = fh_result + ((align == 1) ? 1 : 0);
      core_count = core_result + ((align == 2) ? 1 : 0);
      if (fh_result < 0 || core_result < 0) fail("reset edge not seen");
    end
  endtask

  task automatic pulse(input integer kind);
    integer fh_count;
    integer core_count;
    begin
      #(0.001 * (1 + random_below(2559)));
      watch_fh_pin = (kind == 2) ? 1 : 0;
      edge_start(0);
      if ($test$plusargs("debug")) $display("%0t pulse kind %0d align %0d", $realtime, kind, align);
      if (kind != 2) core_rst_n <= 1'b0;
      if (kind != 1) fh_rst_n <= 1'b0;
      edge_finish(fh_count, core_count);
      if (fh_count < fall_fh[align][0]) fall_fh[align][0] = fh_count;
      if (fh_count > fall_fh[align][1]) fall_fh[align][1] = fh_count;
      if (core_count < fall_core[align][0]) fall_core[align][0] = core_count;
      if (core_count > fall_core[align][1]) fall_core[align][1] = core_count;
      #(64.0 - 30.0);
      edge_start(1);
      core_rst_n <= 1'b1;
      fh_rst_n <= 1'b1;
      edge_finish(fh_count, core_count);
      if (fh_count < rise_fh[align][0]) rise_fh[align][0] = fh_count;
      if (fh_count > rise_fh[align][1]) rise_fh[align][1] = fh_count;
      if (core_count < rise_core[align][0]) rise_core[align][0] = core_count;
      if (core_count > rise_core[align][1]) rise_core[align][1] = core_count;
    end
  endtask

  integer round;
  integer kind;
  integer seed = 1;
  integer core_resets = 0;
  integer fh_resets = 0;
  integer both_resets = 0;

  initial begin
    if ($value$plusargs("seed=%d", seed)) random_state = 32'h9E37_79B9 * seed[31:0] + 32'h1;
    if ($test$plusargs("inject")) inject = 1;
    fh_start = 0.001 * random_below(2560);
    for (kind = 0; kind < 3; kind = kind + 1) begin
      fall_fh[kind][0] = 99;
      fall_fh[kind][1] = 0;
      fall_core[kind][0] = 99;
      fall_core[kind][1] = 0;
      rise_fh[kind][0] = 99;
      rise_fh[kind][1] = 0;
      rise_core[kind][0] = 99;
      rise_core[kind][1] = 0;
    end

    #100;
    core_rst_n = 1'b1;
    fh_rst_n = 1'b1;

    // free traffic, fast and slow reader
    for (round = 0; round < 12; round = round + 1) begin
      valid_percent = 40 + random_below(61);
      ready_percent = (round % 3 == 0) ? 5 + random_below(20) : 30 + random_below(71);
      #(500.0 + random_below(2000));
    end

    // each reset alone and both, at random phases, with traffic running
    for (round = 0; round < 60; round = round + 1) begin
      kind = round % 3;
      align = (round / 3) % 3;
      valid_percent = 50 + random_below(51);
      ready_percent = (round % 4 == 0) ? 10 : 30 + random_below(71);
      #(50.0 + random_below(400));
      pulse(kind + 1);
      if (kind == 0) core_resets = core_resets + 1;
      if (kind == 1) fh_resets = fh_resets + 1;
      if (kind == 2) both_resets = both_resets + 1;
      #(100.0 + random_below(600));
    end

    // drain
    ready_percent = 100;
    #300;
    decoder_enable = 0;
    #300;
    if (transferred.size() != 0) fail($sformatf("%0d transferred beats never delivered", transferred.size()));
    if (resets_checked < 50) fail($sformatf("only %0d resets followed by traffic", resets_checked));

    for (kind = 0; kind < 3; kind = kind + 1) begin
      $display("EDGES %s: fh side acts at fh edge %0d..%0d after the fall, runs from fh edge %0d..%0d after the rise",
               kind == 0 ? "random phase" : kind == 1 ? "slowest fh   " : "slowest core ",
               fall_fh[kind][0], fall_fh[kind][1], rise_fh[kind][0], rise_fh[kind][1]);
      $display("EDGES %s: core side acts at core edge %0d..%0d after the fall, runs from core edge %0d..%0d after the rise",
               kind == 0 ? "random phase" : kind == 1 ? "slowest fh   " : "slowest core ",
               fall_core[kind][0], fall_core[kind][1], rise_core[kind][0], rise_core[kind][1]);
    end
    if (fall_fh[1][1] != 4 || fall_core[2][1] != 4) fail("slowest case does not act at the 4th edge");
    if (fall_fh[0][1] > 4 || fall_core[0][1] > 4) fail("a reset acts after the 4th edge");
    if (packets_cut < 5) fail($sformatf("only %0d core resets cut a packet", packets_cut));
    if (errors == 0) begin
      $display("PASS fifo seed %0d: %0d beats transferred, %0d delivered, resets core %0d fh %0d both %0d, %0d checked after reset, %0d packets cut by a core reset",
               seed, transfers, delivered, core_resets, fh_resets, both_resets, resets_checked, packets_cut);
      $finish;
    end else begin
      $fatal(1, "FAIL fifo: %0d errors", errors);
    end
  end

endmodule
