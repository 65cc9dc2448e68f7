--- a/tb/ntt_engine_tb.sv
+++ b/tb/ntt_engine_tb.sv
@@ -26,6 +26,12 @@
   localparam string FLAG_RULE       = "eco1";
   localparam int    FLAG_PRINTS     = 20;
 
+  // Rule of m_axis_tlast on result beats. eco2: it closes each 128-beat segment
+  // of a tile's results, on beats 127, 255, 383 and 511 (eco1 and earlier: on
+  // beat 511 alone). An echo carries the TLAST of the beat accepted, in all.
+  localparam int    SEGMENT_BEATS   = 128;
+  localparam string TLAST_RULE      = "eco2";
+
   // ingress record kinds
   localparam logic [7:0] RECORD_BEAT  = 8'h01;
   localparam logic [7:0] RECORD_RESET = 8'h02;
@@ -185,6 +191,21 @@
   int     flag_resets_mid;
   int     flag_echoes_beside;
 
+  // TLAST monitor, on the flag monitor's count of tiles and beats
+  bit     tile_segments_right [0:TILE_SLOTS-1];
+  bit     tlast_tile_right;
+  bit     tlast_after_reset;
+  int     tlast_errors;
+  int     tlast_result_beats;
+  int     tlast_echo_beats;
+  int     tlast_ends;
+  int     tlast_tiles_whole   [0:4];
+  int     tlast_pairs_next;
+  int     tlast_pairs_same;
+  int     tlast_resets_mid    [0:3];
+  int     tlast_whole_after_reset;
+  int     tlast_echoes_beside [0:1];
+
   // Report an error, printing only the first few in full
   task automatic fail(input string message);
     errors++;
@@ -215,6 +236,7 @@
     if (echo_head != echo_tail)
       fail($sformatf("%0d accepted packet beats were never echoed", echo_tail - echo_head));
     flag_report();
+    tlast_report();
 
     $display("run %s: %0d cycles, %0d tiles, %0d packets, %0d resets, %0d errors",
              case_base, cycle, tiles_accepted, packets, reset_count, errors);
@@ -333,6 +355,21 @@
     flag_echo_beats = 0;
     flag_resets_mid = 0;
     flag_echoes_beside = 0;
+    tlast_tile_right = 0;
+    tlast_after_reset = 0;
+    tlast_errors = 0;
+    tlast_result_beats = 0;
+    tlast_echo_beats = 0;
+    tlast_ends = 0;
+    tlast_pairs_next = 0;
+    tlast_pairs_same = 0;
+    tlast_whole_after_reset = 0;
+    for (int i = 0; i < 5; i++)
+      tlast_tiles_whole[i] = 0;
+    for (int i = 0; i < 4; i++)
+      tlast_resets_mid[i] = 0;
+    for (int i = 0; i < 2; i++)
+      tlast_echoes_beside[i] = 0;
     for (int i = 0; i < 5; i++)
       flag_tiles_whole[i] = 0;
     for (int i = 0; i < 4; i++) begin
@@ -354,6 +391,7 @@
       tile_gap_free[i] = 0;
       tile_flagged[i] = 0;
       tile_read_whole[i] = 0;
+      tile_segments_right[i] = 0;
     end
 
     // Find the case files
@@ -456,9 +494,12 @@
         && expected[129] !== flag_expected(tile_flagged[result_tile % TILE_SLOTS], result_beats - 1))
       fail($sformatf("expected stream gives tuser[1] %b on result beat %0d of tile %0d, against the %s flag rule",
                      expected[129], result_beats - 1, result_tile, FLAG_RULE));
-    if (expected[130]) begin
-      if (result_beats != TILE_BEATS)
-        fail($sformatf("expected stream gives %0d result beats for tile %0d", result_beats, result_tile));
+
+    // A tile's results end on their count, since TLAST closes every segment
+    if (expected[130] !== tlast_expected(result_beats - 1))
+      fail($sformatf("expected stream gives tlast %b on result beat %0d of tile %0d, against the %s TLAST rule",
+                     expected[130], result_beats - 1, result_tile, TLAST_RULE));
+    if (result_beats == TILE_BEATS) begin
       tile_done[result_tile % TILE_SLOTS] = cycle;
       if (tile_kind[result_tile % TILE_SLOTS] == TILE_NORMAL && tile_gap_free[result_tile % TILE_SLOTS])
         $display("cycle %0d: tile %0d results complete, latency %0d", cycle, result_tile,
@@ -633,6 +674,7 @@
     tile_gap_free[slot] = 1;
     tile_flagged[slot] = 0;
     tile_read_whole[slot] = 0;
+    tile_segments_right[slot] = 0;
     tiles_accepted++;
     previous_tile_valid = 1;
     configuration_since_tile = 0;
@@ -804,6 +846,7 @@
       $display("cycle %0d: flag monitor: reset after %0d of %0d result beats of flagged tile %0d", cycle,
                flag_beat, TILE_BEATS, flag_tile);
     end
+    tlast_drop();
     flag_tile = tiles_accepted;
     flag_beat = 0;
     flag_beats_set = 0;
@@ -843,8 +886,7 @@
       flag_fail($sformatf("m_axis_tuser[1] %b on result beat %0d of %s tile %0d, not %b (%s rule)",
                           m_axis_tuser[1], flag_beat, shape, flag_tile, expected, FLAG_RULE));
     end
-    if (m_axis_tlast !== (flag_beat == TILE_BEATS - 1))
-      flag_fail($sformatf("m_axis_tlast %b on result beat %0d of tile %0d", m_axis_tlast, flag_beat, flag_tile));
+    tlast_check_result();
     if (m_axis_tuser[1] === 1'b1)
       flag_beats_set++;
     flag_result_beats++;
@@ -853,6 +895,7 @@
     if (flag_beat == TILE_BEATS) begin
       if (flag_beats_set == (!tile_flagged[slot] ? 0 : FLAG_EVERY_BEAT ? TILE_BEATS : 1))
         flag_tile_read(slot);
+      tlast_tile_read(slot);
       flag_tile++;
       flag_beat = 0;
       flag_beats_set = 0;
@@ -880,9 +923,7 @@
         shape = "an unflagged packet's last beat";
       flag_fail($sformatf("m_axis_tuser[1] %b on the echo of %s, not %b", m_axis_tuser[1], shape, expected));
     end
-    if (m_axis_tlast !== echo_last_in[slot])
-      flag_fail($sformatf("m_axis_tlast %b on the echo of a beat accepted with s_axis_tlast %b", m_axis_tlast,
-                          echo_last_in[slot]));
+    tlast_check_echo(slot);
     if (expected && m_axis_tuser[1] === 1'b1 && flag_echo_beside && !echo_first_in[slot])
       flag_echoes_beside++;
     flag_echo_beats++;
@@ -915,15 +956,108 @@
     if (flag_errors > 0)
       $display("FLAG MONITOR FAIL: %0d egress beats against the %s flag rule", flag_errors, FLAG_RULE);
 
-    // The flag case must reach every situation that it was written for
-    if (test_name == "eco1_flag") begin
+    // The flag case must reach every situation that it was written for, and
+    // so must the eco2 case, which holds its shapes
+    if (test_name == "eco1_flag" || test_name == "eco2_segments") begin
       covered = flag_tiles_whole[TILE_NORMAL] > 0 && flag_tiles_whole[TILE_SHORT] > 0
                 && flag_tiles_whole[TILE_LONG] > 0 && flag_tiles_whole[TILE_HEADER] > 0
                 && flag_resets_mid > 0 && flag_echoes_beside > 0;
       for (int i = 0; i < 4; i++)
         covered = covered && flag_pairs_next[i] > 0 && flag_pairs_same[i] > 0;
       if (!covered)
-        fail("the eco1_flag case leaves a situation of the flag rule unreached");
+        fail($sformatf("the %s case leaves a situation of the flag rule unreached", test_name));
+    end
+  endtask
+
+  // TLAST monitor
+  // It judges m_axis_tlast on every result beat by the beat's place in its
+  // tile, counted as the flag monitor counts it from the ingress framing, and on
+  // every echo by the TLAST of the beat accepted, without the expected stream.
+
+  task automatic tlast_fail(input string message);
+    errors++;
+    tlast_errors++;
+    if (tlast_errors <= FLAG_PRINTS)
+      $display("TLAST ERROR cycle %0d: %s", cycle, message);
+  endtask
+
+  function automatic bit tlast_expected(input int beat);
+    return beat % SEGMENT_BEATS == SEGMENT_BEATS - 1;
+  endfunction
+
+  task automatic tlast_check_result();
+    bit expected;
+    if (flag_beat == 0)
+      tlast_tile_right = 1;
+    expected = tlast_expected(flag_beat);
+    if (m_axis_tlast !== expected) begin
+      tlast_fail($sformatf("m_axis_tlast %b on result beat %0d of tile %0d, not %b (%s rule)",
+                          m_axis_tlast, flag_beat, flag_tile, expected, TLAST_RULE));
+      tlast_tile_right = 0;
+    end else if (expected) begin
+      tlast_ends++;
+    end
+    tlast_result_beats++;
+  endtask
+
+  task automatic tlast_tile_read(input int slot);
+    tile_segments_right[slot] = tlast_tile_right;
+    if (!tlast_tile_right)
+      return;
+    tlast_tiles_whole[tile_kind[slot]]++;
+    if (flag_tile - 1 >= flag_segment_first && tile_segments_right[(flag_tile - 1) % TILE_SLOTS])
+      tlast_pairs_next++;
+    if (flag_tile - 2 >= flag_segment_first && tile_segments_right[(flag_tile - 2) % TILE_SLOTS])
+      tlast_pairs_same++;
+    if (tlast_after_reset)
+      tlast_whole_after_reset++;
+    tlast_after_reset = 0;
+  endtask
+
+  task automatic tlast_check_echo(input int slot);
+    if (m_axis_tlast !== echo_last_in[slot])
+      tlast_fail($sformatf("m_axis_tlast %b on the echo of a beat accepted with s_axis_tlast %b", m_axis_tlast,
+                          echo_last_in[slot]));
+    else if (flag_echo_beside)
+      tlast_echoes_beside[echo_last_in[slot]]++;
+    tlast_echo_beats++;
+  endtask
+
+  task automatic tlast_drop();
+    if (flag_beat > 0 && flag_tile < tiles_accepted) begin
+      tlast_resets_mid[flag_beat / SEGMENT_BEATS]++;
+      tlast_after_reset = 1;
+      $display("cycle %0d: TLAST monitor: reset after %0d result beats of tile %0d, with %0d of its segments closed", cycle,
+               flag_beat, flag_tile, flag_beat / SEGMENT_BEATS);
+    end
+  endtask
+
+  task automatic tlast_report();
+    bit covered;
+    $display("TLAST monitor: %0d result beats and %0d echo beats judged by the %s rule, %0d segments closed, %0d errors",
+             tlast_result_beats, tlast_echo_beats, TLAST_RULE, tlast_ends, tlast_errors);
+    $display("TLAST monitor: read whole with every segment closed: %0d normal, %0d short, %0d long and %0d header-ended tiles",
+             tlast_tiles_whole[TILE_NORMAL], tlast_tiles_whole[TILE_SHORT], tlast_tiles_whole[TILE_LONG],
+             tlast_tiles_whole[TILE_HEADER]);
+    $display("TLAST monitor: such tiles after another %0d, two after another %0d, first after a reset inside a tile's results %0d",
+             tlast_pairs_next, tlast_pairs_same, tlast_whole_after_reset);
+    $display("TLAST monitor: resets inside a tile's results after 0, 1, 2 and 3 segments %0d %0d %0d %0d",
+             tlast_resets_mid[0], tlast_resets_mid[1], tlast_resets_mid[2], tlast_resets_mid[3]);
+    $display("TLAST monitor: echo beats right after a result tile, %0d without TLAST and %0d with it",
+             tlast_echoes_beside[0], tlast_echoes_beside[1]);
+    if (tlast_errors > 0)
+      $display("TLAST MONITOR FAIL: %0d egress beats against the %s TLAST rule", tlast_errors, TLAST_RULE);
+
+    // The segment case must reach every situation that it was written for
+    if (test_name == "eco2_segments") begin
+      covered = tlast_tiles_whole[TILE_NORMAL] > 0 && tlast_tiles_whole[TILE_SHORT] > 0
+                && tlast_tiles_whole[TILE_LONG] > 0 && tlast_tiles_whole[TILE_HEADER] > 0
+                && tlast_pairs_next > 0 && tlast_pairs_same > 0 && tlast_whole_after_reset > 0
+                && tlast_echoes_beside[0] > 0 && tlast_echoes_beside[1] > 0;
+      for (int i = 1; i < 4; i++)
+        covered = covered && tlast_resets_mid[i] > 0;
+      if (!covered)
+        fail("the eco2_segments case leaves a situation of the TLAST rule unreached");
     end
   endtask
 
--- a/tests/gen_cases.py
+++ b/tests/gen_cases.py
@@ -20,7 +20,7 @@
     parser.add_argument("--out", type=Path, default=CASE_DIR,
                         help="folder to write the cases into (default: tests/cases/ beside this script)")
     parser.add_argument("--eco", action="append", default=[],
-                        help="add the runs of an ECO (eco1) to the default runs; they need that ECO's model")
+                        help="add the runs of an ECO (eco1, eco2) to the default runs; they need that ECO's model")
     return parser.parse_args(argv)
 
 
@@ -534,8 +534,74 @@
     return case
 
 
+# Runs of the ECO eco2, written only with --eco eco2 or by name
+
+SEGMENT = 128
+
+
+def require_segments(case):
+    """Require TLAST on result beats 127, 255, 383 and 511 of every tile of the expected stream, and on no other."""
+    position = 0
+    for flags, _ in case.expected:
+        if flags & OUT_MARKER:
+            require(position % POINTS == 0, f"{case.name}: a reset mark after {position} result beats")
+            position = 0
+        elif not flags & 1:
+            tlast = int(bool(flags & OUT_TLAST))
+            require(tlast == int(position % SEGMENT == SEGMENT - 1),
+                    f"{case.name}: the model at {Path(model.__file__).parent} gives TLAST {tlast} on result beat "
+                    f"{position % POINTS} of a tile, against the eco2 segment ends")
+            position += 1
+    require(position % POINTS == 0, f"{case.name}: {position} result beats, not whole tiles")
+
+
+def eco2_segments(rng):
+    # Every shape of eco1_flag first, each flagged tile and the reset inside a
+    # flagged tile's results included, so that this run stands in for that one
+    case = eco1_flag(rng)
+    case.name = "eco2_segments"
+    case.drain()
+
+    def normal():
+        return model.tile_beats(random_columns(rng))
+
+    def short(length):
+        return model.tile_beats(truncated(random_columns(rng), length))
+
+    def header_at(i, packet):
+        return [(tdata, 0, 0) for tdata, _, _ in normal()[:i]] + packet
+
+    geometry = [(model.geometry_beat(False), 1, 1)]
+
+    # Tiles whose ingress ends on either side of a segment end, back to back
+    for beats, flagged in ((short(127), True), (short(128), True), (short(129), True), (normal(), False),
+                           (header_at(127, geometry), True), (normal(), False),
+                           (header_at(128, geometry), True), (header_at(384, geometry), True), (normal(), False)):
+        eco1_tile(case, beats, flagged)
+    case.drain()
+
+    # Resets in a tile's results right after its first segment and inside its
+    # last, each with a tile behind it in the other bank set; the first result
+    # beat leaves 2083 cycles after the tile's first beat, and the tile
+    # behind ends 2047 cycles after it
+    for first, read in ((short(300), 128), (normal(), 450)):
+        eco1_tile(case, first, len(first) < POINTS)
+        eco1_tile(case, normal(), False)
+        case.wait(2083 + read - 2 - 2047)
+        case.reset(6)
+        configure(case)
+        case.drain()
+    eco1_tile(case, normal(), False)
+    eco1_tile(case, short(5), True)
+
+    case.collect()
+    require_segments(case)
+    return case
+
+
 ECO_RUNS = {
     "eco1": {"eco1_flag": eco1_flag},
+    "eco2": {"eco2_segments": eco2_segments},
 }
 
 
