--- a/model/ntt_model.py
+++ b/model/ntt_model.py
@@ -6,6 +6,7 @@
 
 POINTS = 512
 COLUMNS = 4
+SEGMENT = 128
 RADIX = 8
 
 TWIDDLE_WRITE = 1
@@ -250,9 +251,10 @@
         results = [run_plan([row[c] for row in rows], plan, self.inverse) for c in range(COLUMNS)]
 
         # eco1: a flagged tile has m_axis_tuser[1] on every one of its result
-        # beats (the release 1.1 RTL has it on the last beat alone)
+        # beats (the release 1.1 RTL has it on the last beat alone). eco2: TLAST
+        # closes each 128-beat segment of the results, not the tile alone.
         for j in range(POINTS):
-            last = j == POINTS - 1
+            last = j % SEGMENT == SEGMENT - 1
             tuser = 2 if flagged else 0
             self.outputs.append((pack(column[j] for column in results), tuser, int(last)))
 
--- a/model/test_ntt_model.py
+++ b/model/test_ntt_model.py
@@ -38,12 +38,16 @@
     return [(tdata, 1 | (2 if flagged and tlast else 0), tlast) for tdata, _, tlast in beats]
 
 
+def segment_ends():
+    # eco2: TLAST on the last beat of each 128-beat segment
+    return [int(j % model.SEGMENT == model.SEGMENT - 1) for j in range(POINTS)]
+
+
 def result_beats(columns, flagged=False):
     # eco1: a flagged tile has the flag on every result beat
     beats = []
-    for j in range(POINTS):
-        last = j == POINTS - 1
-        beats.append((model.pack(column[j] for column in columns), 2 if flagged else 0, int(last)))
+    for j, last in enumerate(segment_ends()):
+        beats.append((model.pack(column[j] for column in columns), 2 if flagged else 0, last))
     return beats
 
 
@@ -341,7 +345,7 @@
             say(f"{name}: flag on {'all 512' if flagged else 'none'} of its result beats")
             results, outputs = outputs[:POINTS], outputs[POINTS:]
             self.assertEqual([tuser for _, tuser, _ in results], [2 if flagged else 0] * POINTS)
-            self.assertEqual([tlast for _, _, tlast in results], [0] * (POINTS - 1) + [1])
+            self.assertEqual([tlast for _, _, tlast in results], segment_ends())
             if tile[-1][1]:
                 echo, outputs = outputs[:1], outputs[1:]
                 self.assertSame(echo, echoes(tile[-1:]))
@@ -349,6 +353,76 @@
         self.assertSame(outputs, echoes(bad, flagged=True))
         self.assertEqual([tuser for _, tuser, _ in outputs], [1] * (len(bad) - 1) + [3])
 
+    def test_tlast_closes_segments(self):
+        # eco2: TLAST on result beats 127, 255, 383 and 511 of every tile and on
+        # the echo of a packet's last beat, so that a receiver closing on TLAST
+        # takes each tile as four 128-beat segments and each packet as one
+        engine = self.configured()
+
+        def rows(length):
+            return model.tile_beats(random_columns(self.rng, length))
+
+        def unterminated(beats):
+            return [(tdata, 0, 0) for tdata, _, _ in beats]
+
+        def header_at(i, packet):
+            return unterminated(rows(i)) + packet
+
+        geometry = [(model.geometry_beat(0), 1, 1)]
+        cosets = model.table_packet(model.COSET_WRITE, 64, [self.rng.randrange(P) for _ in range(16)])
+        bad = model.table_packet(model.COSET_WRITE, 0, [1] * 8, count=4)
+        shapes = (
+            ("normal tile", rows(POINTS), 1),
+            ("short tile, TLAST on beat 99", rows(100), 1),
+            ("beat 511 without TLAST, two beats discarded", unterminated(rows(514))[:-1] + [(5, 0, 1)], 1),
+            ("header as beat 300", header_at(300, geometry), 1),
+            ("one-beat tile", rows(1), 1),
+            ("short tiles, TLAST on beats 126, 127, 128 and 510", rows(127) + rows(128) + rows(129) + rows(511), 4),
+            ("headers as beats 1, 127, 128 and 511", header_at(1, geometry) + header_at(127, cosets)
+             + header_at(128, geometry) + header_at(511, bad), 4),
+            ("beat 511 without TLAST, a coset packet ends the discard", unterminated(rows(515)) + cosets, 1),
+            ("three normal tiles back to back", rows(POINTS) * 3, 3),
+            ("inverse configuration, then an inverse tile", inverse_config(self.w) + rows(POINTS), 1),
+            ("flagged packet, then a normal tile", bad + rows(POINTS), 1),
+        )
+        for name, beats, tiles in shapes:
+            say(f"{name}: TLAST closes every segment")
+            engine.outputs.clear()
+            engine.feed(beats)
+            self.assertReceived(engine.outputs, beats, tiles)
+
+        say("reset after a tile, then a tile of the new configuration")
+        engine.feed(rows(POINTS))
+        engine.reset()
+        engine.feed(forward_config(self.w, self.g))
+        engine.outputs.clear()
+        engine.feed(rows(200))
+        self.assertReceived(engine.outputs, [], 1)
+
+    def assertReceived(self, outputs, beats, tiles):
+        # Close a segment on every TLAST, with no beat counter
+        segments, open_segment = [], []
+        for beat in outputs:
+            open_segment.append(beat)
+            if beat[2]:
+                segments.append(open_segment)
+                open_segment = []
+        self.assertEqual(open_segment, [], "beats left after the last TLAST")
+
+        results = [segment for segment in segments if not segment[0][1] & 1]
+        self.assertEqual([len(segment) for segment in results], [model.SEGMENT] * 4 * tiles)
+        for segment in results:
+            self.assertEqual([tuser & 1 for _, tuser, _ in segment], [0] * model.SEGMENT)
+        for index in range(tiles):
+            tile = [beat for segment in results[4 * index:4 * index + 4] for beat in segment]
+            self.assertEqual([tlast for _, _, tlast in tile], segment_ends())
+            self.assertEqual(len({tuser for _, tuser, _ in tile}), 1, "flag changes inside a tile")
+
+        # Echoes keep the TLAST of their packet beats, every one with TUSER here
+        echoed = [beat for segment in segments if segment[0][1] & 1 for beat in segment]
+        self.assertEqual([(tdata, tlast) for tdata, _, tlast in echoed],
+                         [(tdata, tlast) for tdata, tuser, tlast in beats if tuser])
+
     # Configuration packets
 
     def test_packet_echo(self):
