--- a/model/bwe_model.py
+++ b/model/bwe_model.py
@@ -1,6 +1,6 @@
 from dataclasses import dataclass, field
 
-ID_VALUE = 0x4257_4501
+ID_VALUE = 0x4257_4502
 
 REG_ID = 0x00
 REG_GAIN = 0x01
@@ -290,6 +290,19 @@
             self.gain = data & 7
         elif address == REG_SLOT_ENABLE:
             self.slot_enable = data & 0xFFFF
+        elif address == REG_ERRORS:
+            self.clear_errors(data)
+
+    # select bits 3:0, the rest of the data is ignored
+    def clear_errors(self, select):
+        if select & 1:
+            self.count_errors = 0
+        if select & 2:
+            self.disabled_slots = 0
+        if select & 4:
+            self.short_packets = 0
+        if select & 8:
+            self.type_errors = 0
 
     # packets
 
--- a/model/test_bwe_model.py
+++ b/model/test_bwe_model.py
@@ -281,7 +281,7 @@
     def test_register_map(self):
         expander = bwe.Expander()
         events = run_packets(expander, *[bwe.read_packet(address) for address in range(8)], bwe.read_packet(0xFF))
-        self.assertEqual(reads(events), [0x4257_4501, 0, 0xFFFF, 0, 0, 0, 0, 0, 0])
+        self.assertEqual(reads(events), [0x4257_4502, 0, 0xFFFF, 0, 0, 0, 0, 0, 0])
 
         events = run_packets(
             expander,
@@ -294,7 +294,7 @@
             *[bwe.read_packet(address) for address in range(7)],
             bwe.read_packet(0x40),
         )
-        self.assertEqual(reads(events), [0x4257_4501, 6, 0x5678, 0, 0, 0, 0, 0])
+        self.assertEqual(reads(events), [0x4257_4502, 6, 0x5678, 0, 0, 0, 0, 0])
 
     def test_write_and_read_with_extra_beats(self):
         expander = bwe.Expander()
@@ -470,5 +470,150 @@
         self.assertEqual(expander.ids_accepted, 0)
 
 
+# one packet of each error event: count error, disabled slot, short beam ID, undefined type
+DISABLED_SLOT = 15
+
+
+def error_packet(kind, rng):
+    if kind == 0:
+        return bwe.beam_id_packet(rng.randrange(16), rng.randrange(16), [], count=rng.randint(33, 63))
+    if kind == 1:
+        return bwe.beam_id_packet(DISABLED_SLOT, rng.randrange(16), random_beams(rng, 2))
+    if kind == 2:
+        count = rng.randint(1, 32)
+        packet = bwe.beam_id_packet(rng.randrange(DISABLED_SLOT), rng.randrange(16), random_beams(rng, count))
+        return packet[:rng.randrange(len(packet) - 1) + 1]
+    return [(rng.choice([0] + list(range(4, 16))) << 60) | rng.getrandbits(60)]
+
+
+def error_packets(counts, rng):
+    packets = []
+    for kind, count in enumerate(counts):
+        packets.extend(error_packet(kind, rng) for _ in range(count))
+    return packets
+
+
+def errors_word(counts):
+    return sum(min(count, 255) << (8 * kind) for kind, count in enumerate(counts))
+
+
+def clear_expander():
+    expander = bwe.Expander()
+    run_packets(expander, bwe.write_packet(bwe.REG_SLOT_ENABLE, 0xFFFF & ~(1 << DISABLED_SLOT)))
+    return expander
+
+
+class ErrorsClear(unittest.TestCase):
+
+    def test_error_packets(self):
+        rng = random.Random(31)
+        for kind in range(4):
+            expander = clear_expander()
+            counts = [0] * 4
+            counts[kind] = 5
+            run_packets(expander, *error_packets(counts, rng))
+            self.assertEqual(expander.errors(), errors_word(counts), kind)
+
+    def test_select_bits(self):
+        rng = random.Random(32)
+        counts = [3, 5, 7, 9]
+        cases = [(1, [0, 5, 7, 9]), (2, [3, 0, 7, 9]), (4, [3, 5, 0, 9]), (8, [3, 5, 7, 0]),
+                 (15, [0, 0, 0, 0]), (0, counts)]
+        for select, left in cases:
+            expander = clear_expander()
+            events = run_packets(expander, *error_packets(counts, rng), bwe.read_packet(bwe.REG_ERRORS),
+                                 bwe.write_packet(bwe.REG_ERRORS, select), bwe.read_packet(bwe.REG_ERRORS))
+            self.assertEqual(reads(events), [0x0907_0503, errors_word(left)], select)
+
+    def test_upper_data_bits_ignored(self):
+        rng = random.Random(33)
+        expander = clear_expander()
+        run_packets(expander, *error_packets([1, 2, 3, 4], rng))
+        events = run_packets(
+            expander,
+            bwe.write_packet(bwe.REG_ERRORS, 0xFFFF_FFF0),
+            bwe.read_packet(bwe.REG_ERRORS),
+            bwe.write_packet(bwe.REG_ERRORS, 0x5A5A_5A52),
+            bwe.read_packet(bwe.REG_ERRORS),
+            *[bwe.write_packet(bwe.REG_ERRORS, rng.getrandbits(28) << 4) for _ in range(20)],
+            bwe.read_packet(bwe.REG_ERRORS),
+        )
+        self.assertEqual(reads(events), [0x0403_0201, 0x0403_0001, 0x0403_0001])
+
+    def test_clear_other_state_kept(self):
+        rng = random.Random(34)
+        expander = clear_expander()
+        run_packets(expander, bwe.write_packet(bwe.REG_GAIN, 5), bwe.beam_id_packet(2, 7, [(0, 128, 0)]),
+                    *error_packets([2, 2, 2, 2], rng))
+        others = [address for address in range(8) if address != bwe.REG_ERRORS]
+        before = reads(run_packets(expander, *[bwe.read_packet(address) for address in others]))
+        events = run_packets(expander, bwe.write_packet(bwe.REG_ERRORS, 0xFFFF_FFFF),
+                             *[bwe.read_packet(address) for address in others], bwe.read_packet(bwe.REG_ERRORS))
+        self.assertEqual(before[:5], [0x4257_4502, 5, 0x7FFF, 3, 3])
+        self.assertEqual(reads(events), before + [0])
+
+        # neighbours of the address clear nothing
+        run_packets(expander, *error_packets([1, 1, 1, 1], rng))
+        neighbours = [0x04, 0x06, 0x07, 0x0D, 0x15, 0x25, 0x45, 0x85]
+        events = run_packets(expander, *[bwe.write_packet(address, 15) for address in neighbours],
+                             bwe.read_packet(bwe.REG_ERRORS))
+        self.assertEqual(reads(events), [0x0101_0101])
+
+    def test_clear_at_limit(self):
+        rng = random.Random(35)
+        expander = clear_expander()
+        run_packets(expander, *error_packets([260] * 4, rng))
+        self.assertEqual(expander.errors(), 0xFFFF_FFFF)
+        counts = [255] * 4
+        for kind in range(4):
+            counts[kind] = 0
+            events = run_packets(expander, bwe.write_packet(bwe.REG_ERRORS, 1 << kind), bwe.read_packet(bwe.REG_ERRORS))
+            self.assertEqual(reads(events), [errors_word(counts)], kind)
+            counts[kind] = kind + 1
+            run_packets(expander, *error_packets([kind + 1 if other == kind else 0 for other in range(4)], rng))
+            self.assertEqual(expander.errors(), errors_word(counts), kind)
+        self.assertEqual(expander.errors(), 0x0403_0201)
+
+        # all four at the limit, cleared together
+        run_packets(expander, *error_packets([300] * 4, rng))
+        events = run_packets(expander, bwe.read_packet(bwe.REG_ERRORS), bwe.write_packet(bwe.REG_ERRORS, 15),
+                             bwe.read_packet(bwe.REG_ERRORS), *error_packets([1, 1, 1, 1], rng),
+                             bwe.read_packet(bwe.REG_ERRORS))
+        self.assertEqual(reads(events), [0xFFFF_FFFF, 0, 0x0101_0101])
+
+    def test_stream_order(self):
+        rng = random.Random(36)
+        for kind in range(4):
+            other = (kind + 1) % 4
+            ahead = error_packets([1 if k in (kind, other) else 0 for k in range(4)], rng)
+            behind = error_packets([1 if k == kind else 0 for k in range(4)], rng)
+            expander = clear_expander()
+            events = run_packets(expander, *ahead, bwe.write_packet(bwe.REG_ERRORS, 1 << kind),
+                                 bwe.read_packet(bwe.REG_ERRORS), *behind, bwe.read_packet(bwe.REG_ERRORS))
+            self.assertEqual(reads(events), [1 << (8 * other), (1 << (8 * other)) | (1 << (8 * kind))], kind)
+
+    def test_short_beam_id_then_clear(self):
+        # the short packet is counted at its fh_tlast, so the write behind it clears it
+        rng = random.Random(37)
+        beams = random_beams(rng, 6)
+        expander = bwe.Expander()
+        beats = bwe.frame(bwe.beam_id_packet(3, 5, beams)[:2])
+        beats += bwe.frame(bwe.write_packet(bwe.REG_ERRORS, 4)) + bwe.frame(bwe.read_packet(bwe.REG_ERRORS))
+        events = expander.run(beats)
+        (beam_id,) = beam_ids(events)
+        self.assertTrue(beam_id.short)
+        self.assertEqual(beam_id.lines, bwe.weight_lines(bwe.expand(beams[:2], 5, 0)))
+        self.assertEqual(reads(events), [0])
+        self.assertEqual(expander.ids_accepted, 1)
+
+        # a write split from the beam ID by its last beat comes after the count
+        expander = bwe.Expander()
+        beats = bwe.frame(bwe.beam_id_packet(3, 5, beams)[:2])
+        expander.run(beats[:-1])
+        expander.write_register(bwe.REG_ERRORS, 4)
+        expander.run(beats[-1:])
+        self.assertEqual(expander.errors(), 1 << 16)
+
+
 if __name__ == "__main__":
     unittest.main()
