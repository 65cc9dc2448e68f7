--- a/model/ntt_model.py
+++ b/model/ntt_model.py
@@ -249,9 +249,11 @@
         plan = transform_plan(self.twiddles, self.cosets)
         results = [run_plan([row[c] for row in rows], plan, self.inverse) for c in range(COLUMNS)]
 
+        # eco1: a flagged tile has m_axis_tuser[1] on every one of its result
+        # beats (the release 1.1 RTL has it on the last beat alone)
         for j in range(POINTS):
             last = j == POINTS - 1
-            tuser = 2 if last and flagged else 0
+            tuser = 2 if flagged else 0
             self.outputs.append((pack(column[j] for column in results), tuser, int(last)))
 
     def open_packet(self, tdata, tlast):
--- a/model/test_ntt_model.py
+++ b/model/test_ntt_model.py
@@ -39,10 +39,11 @@
 
 
 def result_beats(columns, flagged=False):
+    # eco1: a flagged tile has the flag on every result beat
     beats = []
     for j in range(POINTS):
         last = j == POINTS - 1
-        beats.append((model.pack(column[j] for column in columns), 2 if last and flagged else 0, int(last)))
+        beats.append((model.pack(column[j] for column in columns), 2 if flagged else 0, int(last)))
     return beats
 
 
@@ -310,6 +311,44 @@
                    for column in columns]
         self.assertSame(engine.outputs, result_beats(results))
 
+    def test_flag_on_every_beat(self):
+        # eco1: m_axis_tuser[1] on all 512 result beats of a flagged tile, on
+        # none of an unflagged tile's, and on the echo of a packet's last beat only
+        engine = self.configured()
+
+        def rows(length):
+            return model.tile_beats(random_columns(self.rng, length))
+
+        def unterminated(beats):
+            return [(tdata, 0, 0) for tdata, _, _ in beats]
+
+        bad = model.table_packet(model.COSET_WRITE, 0, [1] * 8, count=4)
+        shapes = (
+            ("short tile, TLAST on beat 99", rows(100), True),
+            ("beat 511 without TLAST, two beats discarded", unterminated(rows(514))[:-1] + [(5, 0, 1)], True),
+            ("header as beat 300", unterminated(rows(300)) + [(model.geometry_beat(0), 1, 1)], True),
+            ("normal tile", rows(POINTS), False),
+            ("one-beat tile", rows(1), True),
+            ("normal tile", rows(POINTS), False),
+        )
+        beats = []
+        for _, tile, _ in shapes:
+            beats += tile
+        beats += bad
+        engine.feed(beats)
+        outputs = list(engine.outputs)
+        for name, tile, flagged in shapes:
+            say(f"{name}: flag on {'all 512' if flagged else 'none'} of its result beats")
+            results, outputs = outputs[:POINTS], outputs[POINTS:]
+            self.assertEqual([tuser for _, tuser, _ in results], [2 if flagged else 0] * POINTS)
+            self.assertEqual([tlast for _, _, tlast in results], [0] * (POINTS - 1) + [1])
+            if tile[-1][1]:
+                echo, outputs = outputs[:1], outputs[1:]
+                self.assertSame(echo, echoes(tile[-1:]))
+        say("flagged coset packet beside the tiles: flag on the echo of its last beat only")
+        self.assertSame(outputs, echoes(bad, flagged=True))
+        self.assertEqual([tuser for _, tuser, _ in outputs], [1] * (len(bad) - 1) + [3])
+
     # Configuration packets
 
     def test_packet_echo(self):
