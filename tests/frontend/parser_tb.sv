`timescale 1ns/1ps
module parser_tb;

  reg clk = 1'b0;
  reg reset = 1'b1;

  always #0.5 clk = ~clk;

  reg [31:0] random_state = 32'h2545_F491;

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

  // parser, registers and dequantizer as in the top
  reg         in_valid = 1'b0;
  reg  [64:0] in_data = 65'd0;
  wire        in_ready;
  wire [2:0]  gain;
  wire [15:0] slot_enable;
  wire        status_busy;
  wire        write_valid;
  wire [7:0]  write_address;
  wire [31:0] write_data;
  wire        read_valid;
  wire [7:0]  read_address;
  wire        id_accepted;
  wire        count_error;
  wire        disabled_slot;
  wire        short_packet;
  wire        type_error;
  reg         id_written = 1'b0;
  reg  [3:0]  id_written_slot = 4'd0;
  wire        parsed_valid;
  wire [25:0] parsed_beam;
  wire [3:0]  parsed_exponent;
  wire        parsed_done;
  wire [3:0]  parsed_slot;
  wire [2:0]  parsed_gain;
  wire        id_abort;
  reg         fill_release = 1'b0;
  wire [31:0] st_tdata;
  wire        st_tvalid;
  wire        st_tlast;
  reg         st_tready = 1'b1;
  wire        beam_valid;
  wire [7:0]  beam_index;
  wire [31:0] beam_value;
  wire        id_done;
  wire [3:0]  id_slot;
  wire [2:0]  id_gain;

  bwe_parser u_parser (
    .clk (clk), .reset (reset), .fh_reset (1'b0),
    .in_valid (in_valid), .in_data (in_data), .in_ready (in_ready),
    .gain (gain), .slot_enable (slot_enable), .status_busy (status_busy),
    .write_valid (write_valid), .write_address (write_address), .write_data (write_data),
    .read_valid (read_valid), .read_address (read_address),
    .id_accepted (id_accepted), .count_error (count_error), .disabled_slot (disabled_slot),
    .short_packet (short_packet), .type_error (type_error),
    .beam_valid (parsed_valid), .beam (parsed_beam), .beam_exponent (parsed_exponent),
    .id_done (parsed_done), .id_slot (parsed_slot), .id_gain (parsed_gain),
    .id_abort (id_abort), .fill_release (fill_release)
  );

  bwe_regs u_regs (
    .clk (clk), .reset (reset), .scan_en (1'b0),
    .write_valid (write_valid), .write_address (write_address), .write_data (write_data),
    .read_valid (read_valid), .read_address (read_address),
    .id_accepted (id_accepted), .count_error (count_error), .disabled_slot (disabled_slot),
    .short_packet (short_packet), .type_error (type_error),
    .id_written (id_written), .id_written_slot (id_written_slot),
    .gain (gain), .slot_enable (slot_enable), .status_busy (status_busy),
    .st_tdata (st_tdata), .st_tvalid (st_tvalid), .st_tlast (st_tlast), .st_tready (st_tready)
  );

  bwe_dequant u_dequant (
    .clk (clk), .reset (reset), .kill (id_abort),
    .in_valid (parsed_valid), .in_beam (parsed_beam), .in_exponent (parsed_exponent),
    .in_done (parsed_done), .in_slot (parsed_slot), .in_gain (parsed_gain),
    .beam_valid (beam_valid), .beam_index (beam_index), .beam_value (beam_value),
    .id_done (id_done), .id_slot (id_slot), .id_gain (id_gain)
  );

  integer errors = 0;
  integer inject = 0;

  task automatic fail(input string message);
    begin
      if (errors < 20) $display("FAIL %0t: %s", $time, message);
      errors = errors + 1;
    end
  endtask

  // packet source
  reg [64:0] beats [$];

  always @(negedge clk) begin
    if (!in_valid && beats.size() != 0 && random32() % 4 != 0) begin
      in_data <= beats.pop_front();
      in_valid <= 1'b1;
    end
  end

  always @(posedge clk) begin
    if (in_valid && in_ready) in_valid <= 1'b0;
  end

  // expected beam stream: {kind, index, value} with kind 1 beam, 2 done {slot, gain}
  reg [41:0] expected [$];
  reg [31:0] status_expected [$];

  function automatic [15:0] sat16(input integer mantissa, input integer exponent);
    longint value;
    begin
      value = longint'(mantissa) * (longint'(1) << exponent);
      if (value > 32767) value = 32767;
      if (value < -32768) value = -32768;
      sat16 = value[15:0];
    end
  endfunction

  function automatic [25:0] make_beam(input integer index, input integer i, input integer q);
    make_beam = {q[8:0], i[8:0], index[7:0]};
  endfunction

  // beam ID: count in the header, beats_sent beam beats; beams repeat an index when duplicate
  integer current_gain = 0;
  integer ids_accepted = 0;
  integer shorts = 0;

  task automatic beam_id(input integer slot, input integer exponent, input integer count,
                         input integer beats_sent, input integer duplicate, input integer expect_kept);
    integer b;
    integer n;
    integer index;
    integer i;
    integer q;
    reg [25:0] beam [0:1];
    begin
      beats.push_back({beats_sent == 0, 4'd1, 46'd0, count[5:0], exponent[3:0], slot[3:0]});
      for (b = 0; b < beats_sent; b = b + 1) begin
        for (n = 0; n < 2; n = n + 1) begin
          index = duplicate ? 8'h5A : random32() % 256;
          case (random32() % 4)
            0: begin i = -256; q = 255; end
            1: begin i = 255; q = -256; end
            default: begin i = $signed(random32() % 512) - 256; q = $signed(random32() % 512) - 256; end
          endcase
          beam[n] = make_beam(index, i, q);
          if (expect_kept && 2 * b + n < count) begin
            expected.push_back({2'd1, index[7:0], sat16(q, exponent), sat16(i, exponent)});
          end
        end
        beats.push_back({b == beats_sent - 1, 6'h2A, beam[1], 6'h15, beam[0]});
      end
      if (expect_kept) begin
        expected.push_back({2'd2, 8'd0, 25'd0, slot[3:0], current_gain[2:0]});
        ids_accepted = ids_accepted + 1;
        if (2 * beats_sent < count) shorts = shorts + 1;
      end
    end
  endtask

  task automatic write_register(input integer address, input integer data, input integer extra);
    integer b;
    begin
      beats.push_back({extra == 0, 4'd2, 12'h000, data[31:0], 8'h00, address[7:0]});
      for (b = 0; b < extra; b = b + 1) beats.push_back({b == extra - 1, 64'hFFFF_FFFF_FFFF_FFFF});
    end
  endtask

  task automatic read_register(input integer address, input integer value, input integer extra);
    integer b;
    begin
      beats.push_back({extra == 0, 4'd3, 52'h0_0000_0000_0000 | 52'hFFFF_0000_0000_0, address[7:0]});
      for (b = 0; b < extra; b = b + 1) beats.push_back({b == extra - 1, 4'd3, 60'd0});
      status_expected.push_back(value);
    end
  endtask

  task automatic undefined_packet(input integer packet_type, input integer length);
    integer b;
    begin
      for (b = 0; b < length; b = b + 1) beats.push_back({b == length - 1, packet_type[3:0], 60'h0_0000_0000_0102});
    end
  endtask

  // scatter model: one fill buffer, returned 12 cycles after id_done; weights model
  integer credit = 1;
  integer release_timer = -1;
  integer written_timer [$];
  reg [3:0] written_slot [$];
  integer beams_checked = 0;
  integer ids_checked = 0;

  always @(posedge clk) begin
    reg [41:0] want;
    fill_release <= 1'b0;
    id_written <= 1'b0;
    if (!reset) begin
      if (release_timer == 0) begin
        fill_release <= 1'b1;
        credit = 1;
      end
      if (release_timer >= 0) release_timer = release_timer - 1;
      if (written_timer.size() != 0 && written_timer[0] <= $time) begin
        void'(written_timer.pop_front());
        id_written <= 1'b1;
        id_written_slot <= written_slot.pop_front();
      end
      if (beam_valid && id_done) fail("beam and id_done in one cycle");
      if (id_abort) fail("id_abort without a reset");
      if (beam_valid) begin
        if (credit == 0) fail("beam without a fill buffer");
        if (expected.size() == 0) begin
          fail($sformatf("unexpected beam %h %h", beam_index, beam_value));
        end else begin
          want = expected.pop_front();
          if (inject != 0 && beams_checked == 40) want[0] = ~want[0];
          if (want != {2'd1, beam_index, beam_value}) fail($sformatf("beam %h %h, expected %h", beam_index, beam_value, want));
          beams_checked = beams_checked + 1;
        end
      end
      if (id_done) begin
        if (credit == 0) fail("id_done without a fill buffer");
        credit = 0;
        release_timer = 12;
        written_timer.push_back($time + 40);
        written_slot.push_back(id_slot);
        if (expected.size() == 0) begin
          fail("unexpected id_done");
        end else begin
          want = expected.pop_front();
          if (want != {2'd2, 8'd0, 25'd0, id_slot, id_gain}) fail($sformatf("id_done slot %0d gain %0d, expected %h", id_slot, id_gain, want));
          ids_checked = ids_checked + 1;
        end
      end
    end
  end

  // status port: the beat holds while st_tready is low
  integer hold_low = 0;
  integer status_checked = 0;
  reg [31:0] held_data;
  reg        held = 1'b0;

  always @(posedge clk) begin
    if (st_tvalid) begin
      if (!st_tlast) fail("st_tlast low with st_tvalid");
      if (held && st_tdata != held_data) fail("status beat changed while held");
      held = !st_tready;
      held_data = st_tdata;
      if (st_tready) begin
        if (status_expected.size() == 0) begin
          fail($sformatf("unexpected status beat %h", st_tdata));
        end else if (status_expected[0] != st_tdata) begin
          fail($sformatf("status beat %h, expected %h", st_tdata, status_expected[0]));
          void'(status_expected.pop_front());
        end else begin
          void'(status_expected.pop_front());
          status_checked = status_checked + 1;
        end
      end
    end else begin
      held = 1'b0;
    end
    if (hold_low > 0) begin
      st_tready <= 1'b0;
      hold_low = hold_low - 1;
    end else begin
      st_tready <= random32() % 3 != 0;
    end
  end

  task automatic drain();
    begin
      while (beats.size() != 0 || in_valid || status_expected.size() != 0 || expected.size() != 0) @(posedge clk);
      repeat (100) @(posedge clk);
    end
  endtask

  initial begin
    if ($test$plusargs("inject")) inject = 1;
    repeat (5) @(posedge clk);
    reset <= 1'b0;
    repeat (5) @(posedge clk);

    // reset values
    read_register(8'h00, 32'h4257_4501, 0);
    read_register(8'h01, 0, 0);
    read_register(8'h02, 32'h0000_FFFF, 0);
    read_register(8'h06, 0, 0);

    // writes, wide data, read-only and unused addresses
    write_register(8'h01, 32'hFFFF_FFFD, 0);
    current_gain = 5;
    read_register(8'h01, 5, 0);
    write_register(8'h00, 32'h1234_5678, 0);
    write_register(8'h03, 32'h1234_5678, 0);
    write_register(8'h80, 32'h1234_5678, 0);
    read_register(8'h00, 32'h4257_4501, 0);
    read_register(8'h03, 0, 0);
    read_register(8'h80, 0, 0);
    read_register(8'hFF, 0, 0);

    // beam IDs: count 0, 32, 33
    beam_id(3, 2, 0, 0, 0, 1);
    beam_id(4, 15, 32, 16, 0, 1);
    beam_id(5, 0, 32, 16, 0, 1);
    beam_id(6, 7, 33, 17, 0, 0);
    beam_id(7, 1, 63, 2, 0, 0);

    // early fh_tlast, odd and even, and one on the header
    beam_id(8, 3, 10, 3, 0, 1);
    beam_id(9, 4, 5, 2, 0, 1);
    beam_id(10, 5, 7, 0, 0, 1);

    // late fh_tlast: beats and the odd beam after the count are ignored
    beam_id(11, 6, 3, 4, 0, 1);
    beam_id(12, 8, 1, 3, 0, 1);

    // duplicate index within a beat and across beats
    beam_id(13, 9, 4, 2, 1, 1);

    // undefined types
    undefined_packet(0, 1);
    undefined_packet(4, 3);
    undefined_packet(15, 2);

    // disabled slot, then a gain written behind a beam ID applies to the next one
    write_register(8'h02, 32'hFFFF_FFF7, 2);
    read_register(8'h02, 32'h0000_FFF7, 1);
    beam_id(3, 1, 2, 1, 0, 0);
    beam_id(14, 1, 6, 3, 0, 1);
    write_register(8'h01, 2, 0);
    current_gain = 2;
    beam_id(15, 10, 6, 3, 0, 1);
    write_register(8'h02, 32'h0000_FFFF, 0);
    drain();

    // reads with st_tready low: the beat holds and the rest wait in order
    hold_low = 60;
    read_register(8'h01, 2, 0);
    read_register(8'h00, 32'h4257_4501, 0);
    beam_id(1, 0, 2, 1, 0, 1);
    read_register(8'h02, 32'h0000_FFFF, 0);
    drain();

    // counters
    read_register(8'h03, ids_accepted, 0);
    read_register(8'h04, ids_accepted, 0);
    read_register(8'h05, {8'd3, shorts[7:0], 8'd1, 8'd2}, 0);
    read_register(8'h06, {24'd0, 4'd1, 4'd0}, 0);
    drain();

    if (beams_checked < 90) fail($sformatf("only %0d beams checked", beams_checked));
    if (errors == 0) begin
      $display("PASS parser: %0d beams, %0d beam IDs, %0d status beats checked; %0d accepted, %0d short",
               beams_checked, ids_checked, status_checked, ids_accepted, shorts);
      $finish;
    end else begin
      $fatal(1, "FAIL parser: %0d errors", errors);
    end
  end

  initial begin
    #200000;
    $fatal(1, "FAIL parser: time-out");
  end

endmodule
