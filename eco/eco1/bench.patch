--- a/tb/ntt_engine_tb.sv
+++ b/tb/ntt_engine_tb.sv
@@ -19,6 +19,13 @@
 
   localparam int HELD_ECHO_DELAY = 2;
 
+  // Rule of m_axis_tuser[1] on result beats. eco1: a flagged tile carries it on
+  // every one of its 512 result beats (release 1.1 RTL: on its last beat only).
+  // An echoed packet carries it on the echo of its last beat only, in both.
+  localparam bit    FLAG_EVERY_BEAT = 1'b1;
+  localparam string FLAG_RULE       = "eco1";
+  localparam int    FLAG_PRINTS     = 20;
+
   // ingress record kinds
   localparam logic [7:0] RECORD_BEAT  = 8'h01;
   localparam logic [7:0] RECORD_RESET = 8'h02;
@@ -151,6 +158,33 @@
   longint offer_cycle;
   int     stall_cycles;
 
+  // Flag monitor: the flag of every tile and packet from the ingress framing
+  // and the documented rule alone, held against m_axis_tuser[1] at the port
+  bit     tile_flagged    [0:TILE_SLOTS-1];
+  bit     tile_read_whole [0:TILE_SLOTS-1];
+  bit     echo_first_in   [0:ECHO_SLOTS-1];
+  bit     echo_last_in    [0:ECHO_SLOTS-1];
+  bit     echo_flag_in    [0:ECHO_SLOTS-1];
+  bit     packet_header_ok;
+  longint packet_payload_due;
+  longint packet_payload_in;
+  bit     packet_untagged;
+  int     flag_tile;
+  int     flag_beat;
+  int     flag_beats_set;
+  int     flag_echo;
+  bit     flag_echo_beside;
+  longint flag_last_result_cycle;
+  int     flag_segment_first;
+  int     flag_errors;
+  int     flag_result_beats;
+  int     flag_echo_beats;
+  int     flag_tiles_whole [0:4];
+  int     flag_pairs_next  [0:3];
+  int     flag_pairs_same  [0:3];
+  int     flag_resets_mid;
+  int     flag_echoes_beside;
+
   // Report an error, printing only the first few in full
   task automatic fail(input string message);
     errors++;
@@ -180,6 +214,7 @@
 
     if (echo_head != echo_tail)
       fail($sformatf("%0d accepted packet beats were never echoed", echo_tail - echo_head));
+    flag_report();
 
     $display("run %s: %0d cycles, %0d tiles, %0d packets, %0d resets, %0d errors",
              case_base, cycle, tiles_accepted, packets, reset_count, errors);
@@ -282,6 +317,33 @@
     drive_count = 0;
     offer_cycle = 0;
     stall_cycles = 0;
+    packet_header_ok = 0;
+    packet_payload_due = 0;
+    packet_payload_in = 0;
+    packet_untagged = 0;
+    flag_tile = 0;
+    flag_beat = 0;
+    flag_beats_set = 0;
+    flag_echo = 0;
+    flag_echo_beside = 0;
+    flag_last_result_cycle = -100;
+    flag_segment_first = 0;
+    flag_errors = 0;
+    flag_result_beats = 0;
+    flag_echo_beats = 0;
+    flag_resets_mid = 0;
+    flag_echoes_beside = 0;
+    for (int i = 0; i < 5; i++)
+      flag_tiles_whole[i] = 0;
+    for (int i = 0; i < 4; i++) begin
+      flag_pairs_next[i] = 0;
+      flag_pairs_same[i] = 0;
+    end
+    for (int i = 0; i < ECHO_SLOTS; i++) begin
+      echo_first_in[i] = 0;
+      echo_last_in[i] = 0;
+      echo_flag_in[i] = 0;
+    end
     for (int i = 0; i < HISTORY; i++)
       ready_history[i] = 0;
     for (int i = 0; i < TILE_SLOTS; i++) begin
@@ -290,6 +352,8 @@
       tile_latency[i] = 0;
       tile_kind[i] = TILE_OPEN;
       tile_gap_free[i] = 0;
+      tile_flagged[i] = 0;
+      tile_read_whole[i] = 0;
     end
 
     // Find the case files
@@ -356,6 +420,7 @@
     fill_from = 1;
     fill_to = 0;
     configuration_since_tile = 0;
+    flag_drop();
     reset_count++;
     if (reset_acted)
       $display("cycle %0d: reset, %0d expected beats dropped", cycle, dropped);
@@ -387,6 +452,10 @@
       end
     end
     result_beats++;
+    if (result_tile < tiles_accepted
+        && expected[129] !== flag_expected(tile_flagged[result_tile % TILE_SLOTS], result_beats - 1))
+      fail($sformatf("expected stream gives tuser[1] %b on result beat %0d of tile %0d, against the %s flag rule",
+                     expected[129], result_beats - 1, result_tile, FLAG_RULE));
     if (expected[130]) begin
       if (result_beats != TILE_BEATS)
         fail($sformatf("expected stream gives %0d result beats for tile %0d", result_beats, result_tile));
@@ -487,6 +556,7 @@
     echo_accept[echo_tail % ECHO_SLOTS] = cycle;
     echo_held[echo_tail % ECHO_SLOTS] = held;
     echo_tiles_before[echo_tail % ECHO_SLOTS] = tiles_accepted;
+    flag_packet_header();
     echo_tail++;
     packets++;
     configuration_since_tile = 1;
@@ -505,6 +575,7 @@
     string shape;
     slot = (tiles_accepted - 1) % TILE_SLOTS;
     tile_kind[slot] = kind;
+    tile_flagged[slot] = kind != TILE_NORMAL;
     ingress_end_known = 0;
     window_armed = 0;
     frame = kind == TILE_LONG ? FRAME_DISCARD : FRAME_IDLE;
@@ -560,6 +631,8 @@
     tile_latency[slot] = 0;
     tile_kind[slot] = TILE_OPEN;
     tile_gap_free[slot] = 1;
+    tile_flagged[slot] = 0;
+    tile_read_whole[slot] = 0;
     tiles_accepted++;
     previous_tile_valid = 1;
     configuration_since_tile = 0;
@@ -617,6 +690,7 @@
         echo_accept[echo_tail % ECHO_SLOTS] = cycle;
         echo_held[echo_tail % ECHO_SLOTS] = 0;
         echo_tiles_before[echo_tail % ECHO_SLOTS] = tiles_accepted;
+        flag_packet_payload();
         echo_tail++;
         if (cycle == previous_payload_cycle + 1)
           fail("payload beats accepted in consecutive cycles");
@@ -668,6 +742,191 @@
     end
   endtask
 
+  // Flag monitor
+  // It takes each tile's flag from the framing that the bench sees at ingress
+  // (normal tile: unflagged; short, long or ended by a header: flagged) and each
+  // packet's from its header and payload, and judges m_axis_tuser[1] on every
+  // egress beat by the documented rule, without the expected stream.
+
+  task automatic flag_fail(input string message);
+    errors++;
+    flag_errors++;
+    if (flag_errors <= FLAG_PRINTS)
+      $display("FLAG ERROR cycle %0d: %s", cycle, message);
+  endtask
+
+  function automatic bit flag_expected(input bit flagged, input int beat);
+    return flagged && (FLAG_EVERY_BEAT || beat == TILE_BEATS - 1);
+  endfunction
+
+  task automatic flag_packet_header();
+    longint first;
+    longint second;
+    first = s_axis_tdata[63:32];
+    second = s_axis_tdata[95:64];
+    case (s_axis_tdata[3:0])
+      4'd1, 4'd2: begin
+        packet_header_ok = first % 4 == 0 && second % 4 == 0 && second > 0 && first + second <= 512;
+        packet_payload_due = second / 4;
+      end
+      4'd3: begin
+        packet_header_ok = first <= 1 && second == 4 && s_axis_tdata[127:96] == 32'd512;
+        packet_payload_due = 0;
+      end
+      default: begin
+        packet_header_ok = 0;
+        packet_payload_due = 0;
+      end
+    endcase
+    packet_payload_in = 0;
+    packet_untagged = 0;
+    echo_first_in[echo_tail % ECHO_SLOTS] = 1;
+    flag_packet_beat();
+  endtask
+
+  task automatic flag_packet_payload();
+    packet_payload_in++;
+    if (!s_axis_tuser)
+      packet_untagged = 1;
+    echo_first_in[echo_tail % ECHO_SLOTS] = 0;
+    flag_packet_beat();
+  endtask
+
+  task automatic flag_packet_beat();
+    echo_last_in[echo_tail % ECHO_SLOTS] = s_axis_tlast;
+    echo_flag_in[echo_tail % ECHO_SLOTS] = s_axis_tlast
+      && (!packet_header_ok || packet_untagged || packet_payload_in != packet_payload_due);
+  endtask
+
+  task automatic flag_drop();
+    if (flag_beat > 0 && flag_tile < tiles_accepted && tile_flagged[flag_tile % TILE_SLOTS]) begin
+      flag_resets_mid++;
+      $display("cycle %0d: flag monitor: reset after %0d of %0d result beats of flagged tile %0d", cycle,
+               flag_beat, TILE_BEATS, flag_tile);
+    end
+    flag_tile = tiles_accepted;
+    flag_beat = 0;
+    flag_beats_set = 0;
+    flag_echo = echo_tail;
+    flag_segment_first = tiles_accepted;
+  endtask
+
+  task automatic flag_tile_read(input int slot);
+    int earlier;
+    tile_read_whole[slot] = 1;
+    flag_tiles_whole[tile_kind[slot]]++;
+    for (int back = 1; back <= 2; back++)
+      if (flag_tile - back >= flag_segment_first && tile_read_whole[(flag_tile - back) % TILE_SLOTS]) begin
+        earlier = (flag_tile - back) % TILE_SLOTS;
+        if (back == 1)
+          flag_pairs_next[{tile_flagged[earlier], tile_flagged[slot]}]++;
+        else
+          flag_pairs_same[{tile_flagged[earlier], tile_flagged[slot]}]++;
+      end
+  endtask
+
+  task automatic flag_check_result();
+    int    slot;
+    bit    expected;
+    string shape;
+    slot = flag_tile % TILE_SLOTS;
+    if (flag_tile >= tiles_accepted || tile_kind[slot] == TILE_OPEN) begin
+      flag_fail($sformatf("result beat of tile %0d before its ingress has ended", flag_tile));
+      return;
+    end
+    expected = flag_expected(tile_flagged[slot], flag_beat);
+    if (m_axis_tuser[1] !== expected) begin
+      if (tile_flagged[slot])
+        shape = "flagged";
+      else
+        shape = "unflagged";
+      flag_fail($sformatf("m_axis_tuser[1] %b on result beat %0d of %s tile %0d, not %b (%s rule)",
+                          m_axis_tuser[1], flag_beat, shape, flag_tile, expected, FLAG_RULE));
+    end
+    if (m_axis_tlast !== (flag_beat == TILE_BEATS - 1))
+      flag_fail($sformatf("m_axis_tlast %b on result beat %0d of tile %0d", m_axis_tlast, flag_beat, flag_tile));
+    if (m_axis_tuser[1] === 1'b1)
+      flag_beats_set++;
+    flag_result_beats++;
+    flag_last_result_cycle = cycle;
+    flag_beat++;
+    if (flag_beat == TILE_BEATS) begin
+      if (flag_beats_set == (!tile_flagged[slot] ? 0 : FLAG_EVERY_BEAT ? TILE_BEATS : 1))
+        flag_tile_read(slot);
+      flag_tile++;
+      flag_beat = 0;
+      flag_beats_set = 0;
+    end
+  endtask
+
+  task automatic flag_check_echo();
+    int    slot;
+    bit    expected;
+    string shape;
+    if (flag_echo >= echo_tail)
+      return;
+    slot = flag_echo % ECHO_SLOTS;
+    if (flag_beat != 0)
+      flag_fail($sformatf("echo after %0d result beats of tile %0d", flag_beat, flag_tile));
+    if (echo_first_in[slot])
+      flag_echo_beside = cycle - flag_last_result_cycle <= HELD_ECHO_DELAY;
+    expected = echo_last_in[slot] && echo_flag_in[slot];
+    if (m_axis_tuser[1] !== expected) begin
+      if (!echo_last_in[slot])
+        shape = "a packet's non-last beat";
+      else if (echo_flag_in[slot])
+        shape = "a flagged packet's last beat";
+      else
+        shape = "an unflagged packet's last beat";
+      flag_fail($sformatf("m_axis_tuser[1] %b on the echo of %s, not %b", m_axis_tuser[1], shape, expected));
+    end
+    if (m_axis_tlast !== echo_last_in[slot])
+      flag_fail($sformatf("m_axis_tlast %b on the echo of a beat accepted with s_axis_tlast %b", m_axis_tlast,
+                          echo_last_in[slot]));
+    if (expected && m_axis_tuser[1] === 1'b1 && flag_echo_beside && !echo_first_in[slot])
+      flag_echoes_beside++;
+    flag_echo_beats++;
+    flag_echo++;
+  endtask
+
+  task automatic flag_monitor(input bit judge);
+    if (!judge || m_axis_tvalid !== 1'b1 || cycle <= last_low_cycle + 1)
+      return;
+    if (m_axis_tuser[0] === 1'b0)
+      flag_check_result();
+    else if (m_axis_tuser[0] === 1'b1)
+      flag_check_echo();
+    else
+      flag_fail("m_axis_tuser[0] unknown");
+  endtask
+
+  task automatic flag_report();
+    bit covered;
+    $display("flag monitor: %0d result beats and %0d echo beats judged by the %s rule, %0d errors",
+             flag_result_beats, flag_echo_beats, FLAG_RULE, flag_errors);
+    $display("flag monitor: read whole: %0d unflagged, %0d short, %0d long and %0d header-ended tiles",
+             flag_tiles_whole[TILE_NORMAL], flag_tiles_whole[TILE_SHORT], flag_tiles_whole[TILE_LONG],
+             flag_tiles_whole[TILE_HEADER]);
+    $display("flag monitor: flags of consecutive tiles UU %0d UF %0d FU %0d FF %0d, of tiles two apart UU %0d UF %0d FU %0d FF %0d",
+             flag_pairs_next[0], flag_pairs_next[1], flag_pairs_next[2], flag_pairs_next[3],
+             flag_pairs_same[0], flag_pairs_same[1], flag_pairs_same[2], flag_pairs_same[3]);
+    $display("flag monitor: %0d resets inside a flagged tile's results, %0d flagged echoes right after a result tile",
+             flag_resets_mid, flag_echoes_beside);
+    if (flag_errors > 0)
+      $display("FLAG MONITOR FAIL: %0d egress beats against the %s flag rule", flag_errors, FLAG_RULE);
+
+    // The flag case must reach every situation that it was written for
+    if (test_name == "eco1_flag") begin
+      covered = flag_tiles_whole[TILE_NORMAL] > 0 && flag_tiles_whole[TILE_SHORT] > 0
+                && flag_tiles_whole[TILE_LONG] > 0 && flag_tiles_whole[TILE_HEADER] > 0
+                && flag_resets_mid > 0 && flag_echoes_beside > 0;
+      for (int i = 0; i < 4; i++)
+        covered = covered && flag_pairs_next[i] > 0 && flag_pairs_same[i] > 0;
+      if (!covered)
+        fail("the eco1_flag case leaves a situation of the flag rule unreached");
+    end
+  endtask
+
   // Driver
 
   task automatic offer_beat();
@@ -807,6 +1066,7 @@
 
     if (!finished) begin
       check_egress(judge);
+      flag_monitor(judge);
       check_ready(judge, low_now);
       ready_history[cycle % HISTORY] = (s_axis_tready === 1'b1);
 
