--- a/tb/bwe_tb.sv
+++ b/tb/bwe_tb.sv
@@ -1,9 +1,10 @@
-`timescale 1ns/1ps
+// 100 fs, so that the 1.1 GHz grade's period of 0.909 ns has exact half periods
+`timescale 1ns/100fs
 
 module bwe_tb;
 
   localparam int ENGINE_WIDTH = 4;
-  localparam logic [31:0] BLOCK_ID = 32'h4257_4501;
+  localparam logic [31:0] BLOCK_ID = 32'h4257_4502;
   localparam int SHOWN_ERRORS = 25;
 
   // request classes at the beamformer port
@@ -75,6 +76,9 @@
     real last_time = 0.0;
     bit has_given = 0;
     logic [127:0] given[];
+    bit has_expected = 0;
+    logic [31:0] expected = '0;
+    logic [31:0] expected_mask = '0;
     IdRec rec = null;
   endclass
 
@@ -91,6 +95,9 @@
     bit resolve = 0;
     bit seen = 0;
     logic [31:0] seen_data = '0;
+    bit has_expected = 0;
+    logic [31:0] expected = '0;
+    logic [31:0] expected_mask = '0;
   endclass
 
   typedef struct {
@@ -162,6 +169,12 @@
     .scan_out(scan_out)
   );
 
+  // Error events that meet a clear of their own counter. The probe that counts
+  // them (eco/clear_probe.sv) is bound into the register block in a build of
+  // its own, since the sign-off bench may not reach inside the design.
+  int clear_meetings[4] = '{0, 0, 0, 0};
+  bit clear_probe = 0;
+
   // decoder, beamformer and status sink state
   Packet tx_q[$];
   Packet dec_packet = null;
@@ -474,6 +487,12 @@
     if (model_errors[which] < 255) model_errors[which]++;
   endfunction
 
+  function automatic void clear_errors(logic [3:0] select);
+    for (int i = 0; i < 4; i++) begin
+      if (select[i]) model_errors[i] = 0;
+    end
+  endfunction
+
   function automatic logic [31:0] errors_word();
     return {model_errors[3][7:0], model_errors[2][7:0], model_errors[1][7:0], model_errors[0][7:0]};
   endfunction
@@ -534,6 +553,7 @@
       TYPE_WRITE: begin
         if (header[7:0] == REG_GAIN) model_gain = header[18:16];
         if (header[7:0] == REG_ENABLE) model_enable = header[31:16];
+        if (header[7:0] == REG_ERRORS) clear_errors(header[19:16]);
       end
       TYPE_READ: begin
         wanted = new();
@@ -546,6 +566,13 @@
         wanted.acc = model_accepted;
         wanted.w_lo = conf_count;
         wanted.resolve = packet.resolve;
+        wanted.has_expected = packet.has_expected;
+        wanted.expected = packet.expected;
+        wanted.expected_mask = packet.expected_mask;
+        if (packet.has_expected && (wanted.addr == REG_ID || wanted.addr == REG_ERRORS) &&
+            (wanted.value & packet.expected_mask) !== packet.expected)
+          fail($sformatf("bench model has register 0x%02h at %h when read, the test expects %h", wanted.addr, wanted.value,
+                         packet.expected));
         for (int w = conf_count; w <= model_accepted; w++)
           wanted.slot_at.push_back(w == 0 ? 0 : acc_list[w - 1].slot);
         exp_q.push_back(wanted);
@@ -627,6 +654,9 @@
       resolve_tail(wanted, data);
       return;
     end
+    if (wanted.has_expected && (data & wanted.expected_mask) !== wanted.expected)
+      fail($sformatf("register 0x%02h read %h, the test expects %h in bits %h", wanted.addr, data, wanted.expected,
+                     wanted.expected_mask));
     low = wanted.w_lo;
     if (wanted.epoch == epoch && conf_count > low) low = conf_count;
     if (wanted.addr == REG_WRITTEN) begin
@@ -1788,6 +1818,238 @@
     require_final_lines();
   endtask
 
+  // clearing the error counters
+
+  localparam int CLEAR_DISABLED_SLOT = 15;
+
+  int tally[4] = '{0, 0, 0, 0};
+
+  function automatic Packet checked_read(int addr, logic [31:0] value, logic [31:0] mask);
+    Packet packet = read_packet(addr, 0);
+    packet.has_expected = 1;
+    packet.expected = value & mask;
+    packet.expected_mask = mask;
+    return packet;
+  endfunction
+
+  function automatic logic [31:0] tally_word();
+    logic [31:0] word;
+    for (int k = 0; k < 4; k++) word[8 * k +: 8] = tally[k] > 255 ? 8'hff : 8'(tally[k]);
+    return word;
+  endfunction
+
+  task automatic expect_errors(logic [31:0] value);
+    send(checked_read(REG_ERRORS, value, 32'hffff_ffff));
+  endtask
+
+  // fewer beams than the count, the header alone for one beat
+  function automatic Packet short_id(int slot, bit one_beat);
+    Packet packet = random_id(slot, rnd_range(1, 32), 0, -1);
+    int keep = one_beat ? 0 : rnd(packet.beats.size() - 1);
+    while (packet.beats.size() > keep + 1) void'(packet.beats.pop_back());
+    return packet;
+  endfunction
+
+  // one event of a counter: count error, disabled slot, short beam ID, undefined type
+  function automatic Packet error_packet(int kind, bit one_beat);
+    logic [25:0] beams[$];
+    case (kind)
+      0: return id_packet(rnd(16), rnd(16), rnd_range(33, 63), beams, one_beat ? 0 : rnd(3), -1);
+      1: return random_id(CLEAR_DISABLED_SLOT, one_beat ? 0 : rnd(33), 0, -1);
+      2: return short_id(rnd(CLEAR_DISABLED_SLOT), one_beat);
+      default: return undefined_packet(rnd(3) == 0 ? 0 : rnd_range(4, 15), one_beat ? 1 : rnd_range(1, 3));
+    endcase
+  endfunction
+
+  task automatic send_error(int kind, bit one_beat);
+    send(error_packet(kind, one_beat));
+    tally[kind]++;
+  endtask
+
+  task automatic send_errors(int count_errors, int disabled, int short_ids, int type_errors);
+    for (int i = 0; i < count_errors; i++) send_error(0, rnd(2));
+    for (int i = 0; i < disabled; i++) send_error(1, rnd(2));
+    for (int i = 0; i < short_ids; i++) send_error(2, rnd(2));
+    for (int i = 0; i < type_errors; i++) send_error(3, rnd(2));
+  endtask
+
+  task automatic clear_counters(logic [31:0] data);
+    write_register(REG_ERRORS, data);
+    for (int k = 0; k < 4; k++) begin
+      if (data[k]) tally[k] = 0;
+    end
+  endtask
+
+  // a status beat held with a second read waiting behind it, so the packets sent next queue in
+  // the FIFO and reach the parser back to back once st_tready rises
+  task automatic hold_queue();
+    settle();
+    st_mode = ST_HOLD;
+    expect_errors(tally_word());
+    expect_errors(tally_word());
+  endtask
+
+  task automatic release_queue();
+    wait_sent();
+    cycles(40);
+    st_mode = ST_READY;
+    wait_reads();
+  endtask
+
+  task automatic test_clear();
+    bf_mode = BF_IDLE;
+    start_up();
+    clear_checks();
+  endtask
+
+  // The checks start with every counter cleared, so they can follow another
+  // test in the same run (+clear after +test=errors).
+  task automatic clear_checks();
+    int selects[6] = '{1, 2, 4, 8, 15, 0};
+    logic [31:0] cleared[6] = '{32'h0907_0500, 32'h0907_0003, 32'h0900_0503, 32'h0007_0503, 32'h0000_0000, 32'h0907_0503};
+    int neighbours[8] = '{8'h04, 8'h06, 8'h07, 8'h0d, 8'h15, 8'h25, 8'h45, 8'h85};
+    int other;
+    int first;
+    string counters[4] = '{"count_errors", "disabled_slots", "short_packets", "type_errors"};
+    int met_before[4];
+    int met[4];
+    foreach (met_before[k]) met_before[k] = clear_meetings[k];
+    bf_mode = BF_IDLE;
+    send(checked_read(REG_ID, 32'h4257_4502, 32'hffff_ffff));
+    write_register(REG_ENABLE, 32'h0000_ffff & ~(32'h1 << CLEAR_DISABLED_SLOT));
+
+    // each select bit alone, then all four and none
+    foreach (selects[i]) begin
+      clear_counters(32'hf);
+      send_errors(3, 5, 7, 9);
+      expect_errors(32'h0907_0503);
+      clear_counters(selects[i]);
+      expect_errors(cleared[i]);
+    end
+    clear_counters(32'hf);
+    send_errors(1, 2, 3, 4);
+    expect_errors(32'h0403_0201);
+    send(write_packet(REG_ERRORS, 32'h0000_0002, 2));
+    tally[1] = 0;
+    expect_errors(32'h0403_0001);
+
+    // data bits 31:4 are ignored
+    clear_counters(32'hffff_fff0);
+    expect_errors(32'h0403_0001);
+    clear_counters(32'h5a5a_5a58);
+    expect_errors(32'h0003_0001);
+    for (int i = 0; i < 8; i++) clear_counters({28'(rnd64()), 4'h0});
+    send_errors(1, 1, 1, 1);
+    expect_errors(32'h0104_0102);
+
+    // writes to the neighbouring addresses clear nothing
+    foreach (neighbours[i]) write_register(neighbours[i], 32'hffff_ffff);
+    write_register(REG_GAIN, 32'hffff_fff8);
+    expect_errors(32'h0104_0102);
+    send(checked_read(REG_GAIN, 32'h0000_0000, 32'hffff_ffff));
+    send(checked_read(REG_ENABLE, 32'h0000_7fff, 32'hffff_ffff));
+    wait_sent();
+    wait_reads();
+
+    // a counter at 255 is cleared and counts from 0 again
+    send_errors(260, 260, 260, 260);
+    expect_errors(32'hffff_ffff);
+    for (int k = 0; k < 4; k++) begin
+      clear_counters(32'h1 << k);
+      expect_errors(tally_word());
+      for (int i = 0; i <= k; i++) send_error(k, 1);
+      expect_errors(tally_word());
+    end
+    expect_errors(32'h0403_0201);
+    send_errors(300, 300, 300, 300);
+    expect_errors(32'hffff_ffff);
+    clear_counters(32'hf);
+    expect_errors(32'h0000_0000);
+    send_errors(1, 1, 1, 1);
+    expect_errors(32'h0101_0101);
+    wait_sent();
+    wait_reads();
+
+    // a clear between error packets that wait together in the FIFO
+    for (int kind = 0; kind < 4; kind++) begin
+      other = (kind + 1) % 4;
+      hold_queue();
+      send_error(kind, 1);
+      send_error(other, 1);
+      clear_counters(32'h1 << kind);
+      send_error(kind, 1);
+      expect_errors(tally_word());
+      release_queue();
+    end
+    expect_errors(32'h0101_0102);
+
+    // the event of the packet just ahead meets the clear, and a read follows right behind
+    for (int kind = 0; kind < 4; kind++) begin
+      hold_queue();
+      send_error(kind, 1);
+      clear_counters(32'h1 << kind);
+      expect_errors(tally_word());
+      send_error(kind, 1);
+      send_error((kind + 2) % 4, 1);
+      clear_counters(32'h1 << ((kind + 2) % 4));
+      expect_errors(tally_word());
+      release_queue();
+    end
+    hold_queue();
+    for (int kind = 0; kind < 4; kind++) send_error(kind, 1);
+    clear_counters(32'hf);
+    expect_errors(32'h0000_0000);
+    for (int kind = 3; kind >= 0; kind--) send_error(kind, 1);
+    clear_counters(32'h0);
+    expect_errors(32'h0101_0101);
+    release_queue();
+
+    // a clear while beam IDs are in flight, one of them short
+    settle();
+    first = ids.size();
+    send(full_scale_id(1, -1));
+    send(short_id(6, 0));
+    tally[2]++;
+    clear_counters(32'h4);
+    send(checked_read(REG_STATUS, 32'h1, 32'h1));
+    expect_errors(tally_word());
+    for (int i = 0; i < 4; i++) send(full_scale_id(2 + i, -1));
+    send(short_id(7, 0));
+    tally[2]++;
+    clear_counters(32'hb);
+    expect_errors(32'h0001_0000);
+    send(short_id(8, 0));
+    tally[2]++;
+    send_error(0, 0);
+    clear_counters(32'h5);
+    send(checked_read(REG_STATUS, 32'h1, 32'h1));
+    expect_errors(32'h0000_0000);
+    send(short_id(9, 0));
+    tally[2]++;
+    expect_errors(32'h0001_0000);
+    send(checked_read(REG_ID, 32'h4257_4502, 32'hffff_ffff));
+    bf_mode = BF_SWEEP;
+    settle();
+    sweep_all();
+    require_verified(first, ids.size() - 1);
+
+    // with +clear_probe, every counter must have seen its event and its clear in one cycle
+    if (!$test$plusargs("clear_probe")) begin
+      $display("bench: clear meetings are counted only in the probe build (+clear_probe)");
+      return;
+    end
+    if (!clear_probe) begin
+      fail("+clear_probe without the probe in the register block");
+      return;
+    end
+    foreach (met[k]) met[k] = clear_meetings[k] - met_before[k];
+    $display("bench: a clear met an event of its counter in %0d, %0d, %0d and %0d cycles (%s, %s, %s, %s)", met[0], met[1],
+             met[2], met[3], counters[0], counters[1], counters[2], counters[3]);
+    foreach (met[k]) begin
+      if (met[k] == 0) fail($sformatf("no clear of %s met an event of that counter", counters[k]));
+    end
+  endtask
+
   task automatic test_collisions();
     Packet packet;
     bf_mode = BF_SWEEP;
@@ -2113,7 +2375,15 @@
       "random": test_random();
       "vectors": test_vectors();
       "registers": test_registers();
-      "errors": test_errors();
+      "errors": begin
+        test_errors();
+        if ($test$plusargs("clear")) begin
+          wait_sent();
+          wait_reads();
+          clear_checks();
+        end
+      end
+      "clear": test_clear();
       "collisions": test_collisions();
       "core_reset": test_core_reset();
       "fh_reset": test_fh_reset();
