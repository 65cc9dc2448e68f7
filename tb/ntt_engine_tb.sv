// NTT engine testbench

`timescale 1ns / 1ps

module ntt_engine_tb;

  localparam int INGRESS_DEPTH = 65536;
  localparam int EGRESS_DEPTH  = 65536;
  localparam int TILE_SLOTS    = 1024;
  localparam int ECHO_SLOTS    = 4096;
  localparam int HISTORY       = 8192;
  localparam int STALL_LIMIT   = 12000;
  localparam int CYCLE_LIMIT   = 2000000;
  localparam int ERROR_PRINTS  = 40;

  localparam int TILE_BEATS    = 512;
  localparam int TILE_SPACING  = 1024;
  localparam int ECHO_DELAY    = 3;

  localparam int HELD_ECHO_DELAY = 2;

  // Rule of m_axis_tuser[1] on result beats. eco1: a flagged tile carries it on
  // every one of its 512 result beats (release 1.1 RTL: on its last beat only).
  // An echoed packet carries it on the echo of its last beat only, in both.
  localparam bit    FLAG_EVERY_BEAT = 1'b1;
  localparam string FLAG_RULE       = "eco1";
  localparam int    FLAG_PRINTS     = 20;

  // Rule of m_axis_tlast on result beats. eco2: it closes each 128-beat segment
  // of a tile's results, on beats 127, 255, 383 and 511 (eco1 and earlier: on
  // beat 511 alone). An echo carries the TLAST of the beat accepted, in all.
  localparam int    SEGMENT_BEATS   = 128;
  localparam string TLAST_RULE      = "eco2";

  // ingress record kinds
  localparam logic [7:0] RECORD_BEAT  = 8'h01;
  localparam logic [7:0] RECORD_RESET = 8'h02;
  localparam logic [7:0] RECORD_IDLE  = 8'h03;
  localparam logic [7:0] RECORD_DRAIN = 8'h04;
  localparam logic [7:0] RECORD_END   = 8'h05;

  // ingress framing states
  localparam int FRAME_IDLE    = 0;
  localparam int FRAME_TILE    = 1;
  localparam int FRAME_DISCARD = 2;
  localparam int FRAME_PACKET  = 3;

  // tile kinds
  localparam int TILE_OPEN   = 0;
  localparam int TILE_NORMAL = 1;
  localparam int TILE_SHORT  = 2;
  localparam int TILE_LONG   = 3;
  localparam int TILE_HEADER = 4;

  // driver states
  localparam int DRIVE_NEXT  = 0;
  localparam int DRIVE_GAP   = 1;
  localparam int DRIVE_OFFER = 2;
  localparam int DRIVE_RESET = 3;
  localparam int DRIVE_IDLE  = 4;
  localparam int DRIVE_DRAIN = 5;
  localparam int DRIVE_END   = 6;

  logic         clk;
  logic         rst_n;
  logic         s_axis_tvalid;
  wire          s_axis_tready;
  logic [127:0] s_axis_tdata;
  logic         s_axis_tuser;
  logic         s_axis_tlast;
  wire          m_axis_tvalid;
  wire  [127:0] m_axis_tdata;
  wire  [1:0]   m_axis_tuser;
  wire          m_axis_tlast;
  logic         scan_en;
  logic [7:0]   scan_in;
  wire  [7:0]   scan_out;

  ntt_engine dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tlast  (s_axis_tlast),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tlast  (m_axis_tlast),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Test cases

  logic [175:0] ingress [0:INGRESS_DEPTH-1];
  logic [135:0] egress  [0:EGRESS_DEPTH-1];

  string test_name;
  string case_dir;
  string case_base;
  int    seed;

  // Run state

  longint cycle;
  int     errors;
  bit     finished;

  bit     reset_acted;
  bit     previous_low;
  longint last_low_cycle;
  int     reset_count;

  int     expected_index;
  bit     result_open;
  bit     result_gap_reported;
  int     result_tile;
  int     result_beats;
  int     echo_beats;

  int     frame;
  int     tile_beats_in;
  longint previous_beat_cycle;
  longint previous_payload_cycle;
  bit     configuration_since_tile;
  int     packets;

  int     tiles_accepted;
  bit     previous_tile_valid;
  longint tile_first      [0:TILE_SLOTS-1];
  longint tile_done       [0:TILE_SLOTS-1];
  longint tile_latency    [0:TILE_SLOTS-1];
  int     tile_kind       [0:TILE_SLOTS-1];
  bit     tile_gap_free   [0:TILE_SLOTS-1];

  longint ingress_end;
  bit     ingress_end_known;
  longint earliest_next_tile;
  longint fill_from;
  longint fill_to;
  bit     window_armed;

  longint echo_accept      [0:ECHO_SLOTS-1];
  bit     echo_held        [0:ECHO_SLOTS-1];
  int     echo_tiles_before[0:ECHO_SLOTS-1];
  int     echo_head;
  int     echo_tail;

  bit     ready_history [0:HISTORY-1];
  bit     header_on_bus_before;

  int     latency_count;
  longint latency_min;
  longint latency_max;
  longint tile_spacing_max;
  int     tile_spacing_count;

  int     drive_state;
  int     record_index;
  longint drive_count;
  longint offer_cycle;
  int     stall_cycles;

  // Flag monitor: the flag of every tile and packet from the ingress framing
  // and the documented rule alone, held against m_axis_tuser[1] at the port
  bit     tile_flagged    [0:TILE_SLOTS-1];
  bit     tile_read_whole [0:TILE_SLOTS-1];
  bit     echo_first_in   [0:ECHO_SLOTS-1];
  bit     echo_last_in    [0:ECHO_SLOTS-1];
  bit     echo_flag_in    [0:ECHO_SLOTS-1];
  bit     packet_header_ok;
  longint packet_payload_due;
  longint packet_payload_in;
  bit     packet_untagged;
  int     flag_tile;
  int     flag_beat;
  int     flag_beats_set;
  int     flag_echo;
  bit     flag_echo_beside;
  longint flag_last_result_cycle;
  int     flag_segment_first;
  int     flag_errors;
  int     flag_result_beats;
  int     flag_echo_beats;
  int     flag_tiles_whole [0:4];
  int     flag_pairs_next  [0:3];
  int     flag_pairs_same  [0:3];
  int     flag_resets_mid;
  int     flag_echoes_beside;

  // TLAST monitor, on the flag monitor's count of tiles and beats
  bit     tile_segments_right [0:TILE_SLOTS-1];
  bit     tlast_tile_right;
  bit     tlast_after_reset;
  int     tlast_errors;
  int     tlast_result_beats;
  int     tlast_echo_beats;
  int     tlast_ends;
  int     tlast_tiles_whole   [0:4];
  int     tlast_pairs_next;
  int     tlast_pairs_same;
  int     tlast_resets_mid    [0:3];
  int     tlast_whole_after_reset;
  int     tlast_echoes_beside [0:1];

  // Report an error, printing only the first few in full
  task automatic fail(input string message);
    errors++;
    if (errors <= ERROR_PRINTS)
      $display("ERROR cycle %0d: %s", cycle, message);
    else if (errors == ERROR_PRINTS + 1)
      $display("ERROR cycle %0d: further errors are counted but not printed", cycle);
  endtask

  function automatic logic [7:0] record_kind(input int index);
    return ingress[index][175:168];
  endfunction

  function automatic bit expected_is_marker(input int index);
    return egress[index][132] === 1'b1 || egress[index][133] === 1'b1;
  endfunction

  function automatic bit drained(input longint target);
    return (expected_index >= target || expected_is_marker(expected_index)) && !result_open
           && echo_head == echo_tail;
  endfunction

  // Close the run with figures and the verdict
  task automatic finish_run(input string reason);
    if (reason != "")
      fail(reason);

    if (echo_head != echo_tail)
      fail($sformatf("%0d accepted packet beats were never echoed", echo_tail - echo_head));
    flag_report();
    tlast_report();

    $display("run %s: %0d cycles, %0d tiles, %0d packets, %0d resets, %0d errors",
             case_base, cycle, tiles_accepted, packets, reset_count, errors);

    if (test_name == "workload") begin
      $display("FIGURE lanes 4");
      if (tile_spacing_count == 0)
        fail("no back-to-back tiles were measured");
      else
        $display("FIGURE tile_cycles %0d", tile_spacing_max);
    end
    if (latency_count > 0) begin
      $display("FIGURE latency_cycles %0d", latency_max);
      $display("FIGURE latency_spread_cycles %0d", latency_max - latency_min);
    end

    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    finished = 1;
    $finish;
  endtask

  // Clock

  real   period_ns;
  real   next_edge_ns;
  string period_text;

  initial begin
    period_ns = 0.9375;
    if ($value$plusargs("period_ns=%s", period_text))
      period_ns = period_text.atoreal();
    if (period_ns <= 0.0) begin
      $display("ERROR: bad clock period %s", period_text);
      $display("BENCH FAIL");
      $finish;
    end
    clk = 1'b0;
    next_edge_ns = 0.0;
    $display("clock period %0.4f ns", period_ns);

    // Place every edge on the ideal grid so that rounding to the time
    // precision does not stretch the period.
    forever begin
      next_edge_ns = next_edge_ns + period_ns / 2.0;
      #(next_edge_ns - $realtime) clk = ~clk;
    end
  end

  // Start of the run

  initial begin
    rst_n         = 1'b0;
    s_axis_tvalid = 1'b0;
    s_axis_tdata  = '0;
    s_axis_tuser  = 1'b0;
    s_axis_tlast  = 1'b0;
    scan_en       = 1'b0;
    scan_in       = '0;

    cycle = 0;
    errors = 0;
    finished = 0;
    reset_acted = 0;
    previous_low = 0;
    last_low_cycle = -10;
    reset_count = 0;
    expected_index = 0;
    result_open = 0;
    result_gap_reported = 0;
    result_tile = 0;
    result_beats = 0;
    echo_beats = 0;
    frame = FRAME_IDLE;
    tile_beats_in = 0;
    previous_beat_cycle = 0;
    previous_payload_cycle = -10;
    configuration_since_tile = 0;
    packets = 0;
    tiles_accepted = 0;
    previous_tile_valid = 0;
    ingress_end = 0;
    ingress_end_known = 0;
    earliest_next_tile = 0;
    fill_from = 1;
    fill_to = 0;
    window_armed = 0;
    echo_head = 0;
    echo_tail = 0;
    header_on_bus_before = 0;
    latency_count = 0;
    latency_min = 0;
    latency_max = 0;
    tile_spacing_max = 0;
    tile_spacing_count = 0;
    drive_state = DRIVE_NEXT;
    record_index = 0;
    drive_count = 0;
    offer_cycle = 0;
    stall_cycles = 0;
    packet_header_ok = 0;
    packet_payload_due = 0;
    packet_payload_in = 0;
    packet_untagged = 0;
    flag_tile = 0;
    flag_beat = 0;
    flag_beats_set = 0;
    flag_echo = 0;
    flag_echo_beside = 0;
    flag_last_result_cycle = -100;
    flag_segment_first = 0;
    flag_errors = 0;
    flag_result_beats = 0;
    flag_echo_beats = 0;
    flag_resets_mid = 0;
    flag_echoes_beside = 0;
    tlast_tile_right = 0;
    tlast_after_reset = 0;
    tlast_errors = 0;
    tlast_result_beats = 0;
    tlast_echo_beats = 0;
    tlast_ends = 0;
    tlast_pairs_next = 0;
    tlast_pairs_same = 0;
    tlast_whole_after_reset = 0;
    for (int i = 0; i < 5; i++)
      tlast_tiles_whole[i] = 0;
    for (int i = 0; i < 4; i++)
      tlast_resets_mid[i] = 0;
    for (int i = 0; i < 2; i++)
      tlast_echoes_beside[i] = 0;
    for (int i = 0; i < 5; i++)
      flag_tiles_whole[i] = 0;
    for (int i = 0; i < 4; i++) begin
      flag_pairs_next[i] = 0;
      flag_pairs_same[i] = 0;
    end
    for (int i = 0; i < ECHO_SLOTS; i++) begin
      echo_first_in[i] = 0;
      echo_last_in[i] = 0;
      echo_flag_in[i] = 0;
    end
    for (int i = 0; i < HISTORY; i++)
      ready_history[i] = 0;
    for (int i = 0; i < TILE_SLOTS; i++) begin
      tile_first[i] = 0;
      tile_done[i] = 0;
      tile_latency[i] = 0;
      tile_kind[i] = TILE_OPEN;
      tile_gap_free[i] = 0;
      tile_flagged[i] = 0;
      tile_read_whole[i] = 0;
      tile_segments_right[i] = 0;
    end

    // Find the case files
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("cases=%s", case_dir))
      case_dir = "tests/cases";
    if ($value$plusargs("seed=%d", seed))
      case_base = $sformatf("%s_%0d", test_name, seed);
    else
      case_base = test_name;

    // Load the case, failing cleanly when it is missing
    begin
      int probe;
      string ingress_file;
      string egress_file;
      ingress_file = {case_dir, "/", case_base, ".in.hex"};
      egress_file  = {case_dir, "/", case_base, ".out.hex"};
      probe = $fopen(ingress_file, "r");
      if (probe == 0) begin
        $display("ERROR: no case file %s", ingress_file);
        $display("BENCH FAIL");
        $finish;
      end
      $fclose(probe);
      probe = $fopen(egress_file, "r");
      if (probe == 0) begin
        $display("ERROR: no case file %s", egress_file);
        $display("BENCH FAIL");
        $finish;
      end
      $fclose(probe);
      for (int i = 0; i < INGRESS_DEPTH; i++)
        ingress[i] = '0;
      for (int i = 0; i < EGRESS_DEPTH; i++)
        egress[i] = '0;
      $readmemh(ingress_file, ingress);
      $readmemh(egress_file, egress);
      $display("run %s: case %s", case_base, ingress_file);
    end
  end

  // Reset bookkeeping

  task automatic drop_in_flight();
    int dropped;
    dropped = 0;
    while (!expected_is_marker(expected_index)) begin
      expected_index++;
      dropped++;
    end
    if (egress[expected_index][133] === 1'b1)
      fail("reset found no segment marker left in the expected stream");
    else
      expected_index++;

    result_open = 0;
    result_tile = tiles_accepted;
    echo_head = echo_tail;
    frame = FRAME_IDLE;
    previous_tile_valid = 0;
    window_armed = 0;
    fill_from = 1;
    fill_to = 0;
    configuration_since_tile = 0;
    flag_drop();
    reset_count++;
    if (reset_acted)
      $display("cycle %0d: reset, %0d expected beats dropped", cycle, dropped);
  endtask

  // Egress checks

  task automatic check_result_beat(input logic [135:0] expected);
    if (!result_open) begin
      result_open = 1;
      result_gap_reported = 0;
      result_beats = 0;
      if (result_tile >= tiles_accepted) begin
        fail($sformatf("results of tile %0d leave before its first beat is accepted", result_tile));
      end else begin
        tile_latency[result_tile % TILE_SLOTS] = cycle - tile_first[result_tile % TILE_SLOTS];
        if (tile_kind[result_tile % TILE_SLOTS] == TILE_NORMAL && tile_gap_free[result_tile % TILE_SLOTS]) begin
          longint latency;
          latency = tile_latency[result_tile % TILE_SLOTS];
          if (latency_count > 0 && (latency != latency_min || latency != latency_max))
            fail($sformatf("tile %0d latency %0d differs from %0d of an earlier gap-free tile",
                           result_tile, latency, latency_min));
          if (latency_count == 0 || latency < latency_min)
            latency_min = latency;
          if (latency_count == 0 || latency > latency_max)
            latency_max = latency;
          latency_count++;
        end
      end
    end
    result_beats++;
    if (result_tile < tiles_accepted
        && expected[129] !== flag_expected(tile_flagged[result_tile % TILE_SLOTS], result_beats - 1))
      fail($sformatf("expected stream gives tuser[1] %b on result beat %0d of tile %0d, against the %s flag rule",
                     expected[129], result_beats - 1, result_tile, FLAG_RULE));

    // A tile's results end on their count, since TLAST closes every segment
    if (expected[130] !== tlast_expected(result_beats - 1))
      fail($sformatf("expected stream gives tlast %b on result beat %0d of tile %0d, against the %s TLAST rule",
                     expected[130], result_beats - 1, result_tile, TLAST_RULE));
    if (result_beats == TILE_BEATS) begin
      tile_done[result_tile % TILE_SLOTS] = cycle;
      if (tile_kind[result_tile % TILE_SLOTS] == TILE_NORMAL && tile_gap_free[result_tile % TILE_SLOTS])
        $display("cycle %0d: tile %0d results complete, latency %0d", cycle, result_tile,
                 tile_latency[result_tile % TILE_SLOTS]);
      else
        $display("cycle %0d: tile %0d results complete, latency %0d, not gap-free", cycle, result_tile,
                 tile_latency[result_tile % TILE_SLOTS]);
      result_open = 0;
      result_tile++;
    end
  endtask

  task automatic check_echo_beat();
    longint take_up;
    longint last_result;
    if (echo_head == echo_tail) begin
      fail("echo on egress with no accepted packet beat waiting for it");
      return;
    end
    echo_beats++;
    if (!echo_held[echo_head % ECHO_SLOTS]) begin
      if (cycle != echo_accept[echo_head % ECHO_SLOTS] + ECHO_DELAY)
        fail($sformatf("echo of the beat accepted in cycle %0d leaves %0d cycles later, not %0d",
                       echo_accept[echo_head % ECHO_SLOTS], cycle - echo_accept[echo_head % ECHO_SLOTS],
                       ECHO_DELAY));
    end else begin
      take_up = cycle - HELD_ECHO_DELAY;
      if (echo_tiles_before[echo_head % ECHO_SLOTS] > result_tile) begin
        fail("held header echoed before the results of the tiles ahead of it");
      end else begin
        last_result = tile_done[(echo_tiles_before[echo_head % ECHO_SLOTS] - 1) % TILE_SLOTS];
        if (cycle != last_result + HELD_ECHO_DELAY)
          fail($sformatf("held header echoed in cycle %0d, %0d cycles after the last result beat in cycle %0d, not %0d",
                         cycle, cycle - last_result, last_result, HELD_ECHO_DELAY));
        if (take_up - echo_accept[echo_head % ECHO_SLOTS] < HISTORY)
          for (longint c = echo_accept[echo_head % ECHO_SLOTS] + 1; c < take_up; c++)
            if (ready_history[c % HISTORY]) begin
              fail($sformatf("s_axis_tready high in cycle %0d while the header accepted in cycle %0d was held",
                             c, echo_accept[echo_head % ECHO_SLOTS]));
              break;
            end
        $display("cycle %0d: held header echoed %0d cycles after the last result beat",
                 cycle, cycle - last_result);
      end
    end
    echo_head++;
  endtask

  task automatic check_egress(input bit judge);
    if (!judge)
      return;

    if (m_axis_tvalid === 1'b1) begin
      logic [135:0] expected;
      expected = egress[expected_index];
      if (cycle <= last_low_cycle + 1) begin
        fail("m_axis_tvalid high during reset");
      end else if (expected_is_marker(expected_index)) begin
        fail($sformatf("unexpected egress beat tuser %b tlast %b tdata %h",
                       m_axis_tuser, m_axis_tlast, m_axis_tdata));
      end else begin
        if (m_axis_tdata !== expected[127:0] || m_axis_tuser !== expected[129:128]
            || m_axis_tlast !== expected[130])
          fail($sformatf("egress beat %0d: got tuser %b tlast %b tdata %h, expected tuser %b tlast %b tdata %h",
                         expected_index, m_axis_tuser, m_axis_tlast, m_axis_tdata,
                         expected[129:128], expected[130], expected[127:0]));
        if (expected[128] == 1'b0)
          check_result_beat(expected);
        else begin
          if (result_open)
            fail("expected stream switches to an echo inside a tile's results");
          check_echo_beat();
        end
        expected_index++;
      end
    end else if (m_axis_tvalid === 1'b0) begin
      if (m_axis_tdata !== '0 || m_axis_tuser !== '0 || m_axis_tlast !== 1'b0)
        fail($sformatf("egress not zero while m_axis_tvalid is 0: tuser %b tlast %b tdata %h",
                       m_axis_tuser, m_axis_tlast, m_axis_tdata));
      if (result_open && !result_gap_reported) begin
        fail($sformatf("gap in the results of tile %0d after %0d beats", result_tile, result_beats));
        result_gap_reported = 1;
      end
    end else begin
      fail("m_axis_tvalid unknown");
    end

    if (scan_out !== 8'h00)
      fail($sformatf("scan_out %h while scan_en is 0", scan_out));
  endtask

  // Ingress tracking

  task automatic open_packet(input bit held);
    echo_accept[echo_tail % ECHO_SLOTS] = cycle;
    echo_held[echo_tail % ECHO_SLOTS] = held;
    echo_tiles_before[echo_tail % ECHO_SLOTS] = tiles_accepted;
    flag_packet_header();
    echo_tail++;
    packets++;
    configuration_since_tile = 1;
    window_armed = 0;
    previous_payload_cycle = -10;
    frame = s_axis_tlast ? FRAME_IDLE : FRAME_PACKET;
    if (held)
      $display("cycle %0d: packet header type %0d accepted and held while the engine is busy", cycle,
               s_axis_tdata[3:0]);
    else
      $display("cycle %0d: packet header type %0d accepted", cycle, s_axis_tdata[3:0]);
  endtask

  task automatic close_tile(input int kind, input int beats);
    int    slot;
    string shape;
    slot = (tiles_accepted - 1) % TILE_SLOTS;
    tile_kind[slot] = kind;
    tile_flagged[slot] = kind != TILE_NORMAL;
    ingress_end_known = 0;
    window_armed = 0;
    frame = kind == TILE_LONG ? FRAME_DISCARD : FRAME_IDLE;
    case (kind)
      TILE_NORMAL, TILE_SHORT: begin
        ingress_end = cycle + 1 + (TILE_BEATS - beats);
        ingress_end_known = 1;
        earliest_next_tile = ingress_end + TILE_SPACING;
        fill_from = cycle + 1;
        fill_to = ingress_end - 1;
        window_armed = !configuration_since_tile;
      end
      TILE_LONG:
        earliest_next_tile = cycle + 1 + TILE_SPACING;
      default:
        earliest_next_tile = previous_beat_cycle + 1 + (TILE_BEATS - beats) + TILE_SPACING;
    endcase

    case (kind)
      TILE_NORMAL: shape = "normal";
      TILE_SHORT:  shape = "short";
      TILE_LONG:   shape = "long, discarding";
      default:     shape = "ended by a header";
    endcase
    $display("cycle %0d: tile %0d ingress closed after %0d beats, %s", cycle, tiles_accepted - 1, beats, shape);
  endtask

  task automatic open_tile();
    int slot;
    slot = tiles_accepted % TILE_SLOTS;

    // Check the tile schedule against the previous tile
    if (previous_tile_valid) begin
      if (cycle < earliest_next_tile)
        fail($sformatf("tile %0d accepted %0d cycles before the earliest cycle %0d",
                       tiles_accepted, earliest_next_tile - cycle, earliest_next_tile));
      if (ingress_end_known && !configuration_since_tile && offer_cycle <= ingress_end + TILE_SPACING) begin
        if (cycle != ingress_end + TILE_SPACING)
          fail($sformatf("tile %0d offered by cycle %0d accepted in cycle %0d, not %0d",
                         tiles_accepted, offer_cycle, cycle, ingress_end + TILE_SPACING));
        if (tile_kind[(tiles_accepted - 1) % TILE_SLOTS] == TILE_NORMAL) begin
          longint spacing;
          spacing = cycle - tile_first[(tiles_accepted - 1) % TILE_SLOTS];
          if (spacing > tile_spacing_max)
            tile_spacing_max = spacing;
          tile_spacing_count++;
        end
      end
    end

    tile_first[slot] = cycle;
    tile_done[slot] = 0;
    tile_latency[slot] = 0;
    tile_kind[slot] = TILE_OPEN;
    tile_gap_free[slot] = 1;
    tile_flagged[slot] = 0;
    tile_read_whole[slot] = 0;
    tile_segments_right[slot] = 0;
    tiles_accepted++;
    previous_tile_valid = 1;
    configuration_since_tile = 0;
    window_armed = 0;
    tile_beats_in = 1;
    previous_beat_cycle = cycle;
    frame = FRAME_TILE;
    $display("cycle %0d: tile %0d first beat accepted, offered in cycle %0d", cycle, tiles_accepted - 1,
             offer_cycle);
    if (s_axis_tlast)
      close_tile(TILE_SHORT, 1);
  endtask

  function automatic bit engine_busy();
    if (tiles_accepted > result_tile || frame == FRAME_TILE || frame == FRAME_DISCARD)
      return 1;
    if (result_tile > 0 && tile_done[(result_tile - 1) % TILE_SLOTS] >= cycle)
      return 1;
    return 0;
  endfunction

  task automatic track_ingress();
    case (frame)
      FRAME_IDLE:
        if (s_axis_tuser)
          open_packet(engine_busy());
        else
          open_tile();

      FRAME_TILE:
        if (s_axis_tuser) begin
          tile_gap_free[(tiles_accepted - 1) % TILE_SLOTS] = 0;
          close_tile(TILE_HEADER, tile_beats_in);
          open_packet(1);
        end else begin
          tile_beats_in++;
          if (cycle != previous_beat_cycle + 1)
            tile_gap_free[(tiles_accepted - 1) % TILE_SLOTS] = 0;
          previous_beat_cycle = cycle;
          if (s_axis_tlast)
            close_tile(tile_beats_in == TILE_BEATS ? TILE_NORMAL : TILE_SHORT, tile_beats_in);
          else if (tile_beats_in == TILE_BEATS)
            close_tile(TILE_LONG, tile_beats_in);
        end

      FRAME_DISCARD:
        if (s_axis_tuser)
          open_packet(1);
        else if (s_axis_tlast) begin
          frame = FRAME_IDLE;
          $display("cycle %0d: discarding ends", cycle);
        end

      default: begin
        echo_accept[echo_tail % ECHO_SLOTS] = cycle;
        echo_held[echo_tail % ECHO_SLOTS] = 0;
        echo_tiles_before[echo_tail % ECHO_SLOTS] = tiles_accepted;
        flag_packet_payload();
        echo_tail++;
        if (cycle == previous_payload_cycle + 1)
          fail("payload beats accepted in consecutive cycles");
        previous_payload_cycle = cycle;
        if (s_axis_tlast)
          frame = FRAME_IDLE;
      end
    endcase
  endtask

  // Ingress ready checks

  task automatic check_ready(input bit judge, input bit low_now);
    if (!judge)
      return;

    if (s_axis_tready !== 1'b0 && s_axis_tready !== 1'b1) begin
      fail("s_axis_tready unknown");
      return;
    end

    // Reset and the two cycles after it
    if (cycle <= last_low_cycle + 2) begin
      if (s_axis_tready)
        fail($sformatf("s_axis_tready high %0d cycles after the last edge that sampled rst_n low",
                       cycle - last_low_cycle));
      return;
    end
    if (cycle == last_low_cycle + 3 && !low_now && !s_axis_tready)
      fail("s_axis_tready low in the third cycle with rst_n high");

    // Open tile
    if (frame == FRAME_TILE && !s_axis_tready)
      fail($sformatf("s_axis_tready low inside tile %0d after %0d beats", tiles_accepted - 1, tile_beats_in));

    // Zero fill of a short tile
    if (cycle >= fill_from && cycle <= fill_to && s_axis_tready)
      fail($sformatf("s_axis_tready high in cycle %0d of the zero fill", cycle - fill_from + 1));

    // Transform window before the next tile
    if (window_armed && ingress_end_known) begin
      if (cycle >= ingress_end && cycle < ingress_end + TILE_SPACING && s_axis_tready
          && !header_on_bus_before)
        fail($sformatf("s_axis_tready high %0d cycles after the ingress end, before the next tile may start",
                       cycle - ingress_end));
      if (cycle == ingress_end + TILE_SPACING && !s_axis_tready
          && !(s_axis_tvalid && s_axis_tuser) && !header_on_bus_before)
        fail("s_axis_tready low 1024 cycles after the ingress end with no configuration pending");
    end
  endtask

  // Flag monitor
  // It takes each tile's flag from the framing that the bench sees at ingress
  // (normal tile: unflagged; short, long or ended by a header: flagged) and each
  // packet's from its header and payload, and judges m_axis_tuser[1] on every
  // egress beat by the documented rule, without the expected stream.

  task automatic flag_fail(input string message);
    errors++;
    flag_errors++;
    if (flag_errors <= FLAG_PRINTS)
      $display("FLAG ERROR cycle %0d: %s", cycle, message);
  endtask

  function automatic bit flag_expected(input bit flagged, input int beat);
    return flagged && (FLAG_EVERY_BEAT || beat == TILE_BEATS - 1);
  endfunction

  task automatic flag_packet_header();
    longint first;
    longint second;
    first = s_axis_tdata[63:32];
    second = s_axis_tdata[95:64];
    case (s_axis_tdata[3:0])
      4'd1, 4'd2: begin
        packet_header_ok = first % 4 == 0 && second % 4 == 0 && second > 0 && first + second <= 512;
        packet_payload_due = second / 4;
      end
      4'd3: begin
        packet_header_ok = first <= 1 && second == 4 && s_axis_tdata[127:96] == 32'd512;
        packet_payload_due = 0;
      end
      default: begin
        packet_header_ok = 0;
        packet_payload_due = 0;
      end
    endcase
    packet_payload_in = 0;
    packet_untagged = 0;
    echo_first_in[echo_tail % ECHO_SLOTS] = 1;
    flag_packet_beat();
  endtask

  task automatic flag_packet_payload();
    packet_payload_in++;
    if (!s_axis_tuser)
      packet_untagged = 1;
    echo_first_in[echo_tail % ECHO_SLOTS] = 0;
    flag_packet_beat();
  endtask

  task automatic flag_packet_beat();
    echo_last_in[echo_tail % ECHO_SLOTS] = s_axis_tlast;
    echo_flag_in[echo_tail % ECHO_SLOTS] = s_axis_tlast
      && (!packet_header_ok || packet_untagged || packet_payload_in != packet_payload_due);
  endtask

  task automatic flag_drop();
    if (flag_beat > 0 && flag_tile < tiles_accepted && tile_flagged[flag_tile % TILE_SLOTS]) begin
      flag_resets_mid++;
      $display("cycle %0d: flag monitor: reset after %0d of %0d result beats of flagged tile %0d", cycle,
               flag_beat, TILE_BEATS, flag_tile);
    end
    tlast_drop();
    flag_tile = tiles_accepted;
    flag_beat = 0;
    flag_beats_set = 0;
    flag_echo = echo_tail;
    flag_segment_first = tiles_accepted;
  endtask

  task automatic flag_tile_read(input int slot);
    int earlier;
    tile_read_whole[slot] = 1;
    flag_tiles_whole[tile_kind[slot]]++;
    for (int back = 1; back <= 2; back++)
      if (flag_tile - back >= flag_segment_first && tile_read_whole[(flag_tile - back) % TILE_SLOTS]) begin
        earlier = (flag_tile - back) % TILE_SLOTS;
        if (back == 1)
          flag_pairs_next[{tile_flagged[earlier], tile_flagged[slot]}]++;
        else
          flag_pairs_same[{tile_flagged[earlier], tile_flagged[slot]}]++;
      end
  endtask

  task automatic flag_check_result();
    int    slot;
    bit    expected;
    string shape;
    slot = flag_tile % TILE_SLOTS;
    if (flag_tile >= tiles_accepted || tile_kind[slot] == TILE_OPEN) begin
      flag_fail($sformatf("result beat of tile %0d before its ingress has ended", flag_tile));
      return;
    end
    expected = flag_expected(tile_flagged[slot], flag_beat);
    if (m_axis_tuser[1] !== expected) begin
      if (tile_flagged[slot])
        shape = "flagged";
      else
        shape = "unflagged";
      flag_fail($sformatf("m_axis_tuser[1] %b on result beat %0d of %s tile %0d, not %b (%s rule)",
                          m_axis_tuser[1], flag_beat, shape, flag_tile, expected, FLAG_RULE));
    end
    tlast_check_result();
    if (m_axis_tuser[1] === 1'b1)
      flag_beats_set++;
    flag_result_beats++;
    flag_last_result_cycle = cycle;
    flag_beat++;
    if (flag_beat == TILE_BEATS) begin
      if (flag_beats_set == (!tile_flagged[slot] ? 0 : FLAG_EVERY_BEAT ? TILE_BEATS : 1))
        flag_tile_read(slot);
      tlast_tile_read(slot);
      flag_tile++;
      flag_beat = 0;
      flag_beats_set = 0;
    end
  endtask

  task automatic flag_check_echo();
    int    slot;
    bit    expected;
    string shape;
    if (flag_echo >= echo_tail)
      return;
    slot = flag_echo % ECHO_SLOTS;
    if (flag_beat != 0)
      flag_fail($sformatf("echo after %0d result beats of tile %0d", flag_beat, flag_tile));
    if (echo_first_in[slot])
      flag_echo_beside = cycle - flag_last_result_cycle <= HELD_ECHO_DELAY;
    expected = echo_last_in[slot] && echo_flag_in[slot];
    if (m_axis_tuser[1] !== expected) begin
      if (!echo_last_in[slot])
        shape = "a packet's non-last beat";
      else if (echo_flag_in[slot])
        shape = "a flagged packet's last beat";
      else
        shape = "an unflagged packet's last beat";
      flag_fail($sformatf("m_axis_tuser[1] %b on the echo of %s, not %b", m_axis_tuser[1], shape, expected));
    end
    tlast_check_echo(slot);
    if (expected && m_axis_tuser[1] === 1'b1 && flag_echo_beside && !echo_first_in[slot])
      flag_echoes_beside++;
    flag_echo_beats++;
    flag_echo++;
  endtask

  task automatic flag_monitor(input bit judge);
    if (!judge || m_axis_tvalid !== 1'b1 || cycle <= last_low_cycle + 1)
      return;
    if (m_axis_tuser[0] === 1'b0)
      flag_check_result();
    else if (m_axis_tuser[0] === 1'b1)
      flag_check_echo();
    else
      flag_fail("m_axis_tuser[0] unknown");
  endtask

  task automatic flag_report();
    bit covered;
    $display("flag monitor: %0d result beats and %0d echo beats judged by the %s rule, %0d errors",
             flag_result_beats, flag_echo_beats, FLAG_RULE, flag_errors);
    $display("flag monitor: read whole: %0d unflagged, %0d short, %0d long and %0d header-ended tiles",
             flag_tiles_whole[TILE_NORMAL], flag_tiles_whole[TILE_SHORT], flag_tiles_whole[TILE_LONG],
             flag_tiles_whole[TILE_HEADER]);
    $display("flag monitor: flags of consecutive tiles UU %0d UF %0d FU %0d FF %0d, of tiles two apart UU %0d UF %0d FU %0d FF %0d",
             flag_pairs_next[0], flag_pairs_next[1], flag_pairs_next[2], flag_pairs_next[3],
             flag_pairs_same[0], flag_pairs_same[1], flag_pairs_same[2], flag_pairs_same[3]);
    $display("flag monitor: %0d resets inside a flagged tile's results, %0d flagged echoes right after a result tile",
             flag_resets_mid, flag_echoes_beside);
    if (flag_errors > 0)
      $display("FLAG MONITOR FAIL: %0d egress beats against the %s flag rule", flag_errors, FLAG_RULE);

    // The flag case must reach every situation that it was written for, and
    // so must the eco2 case, which holds its shapes
    if (test_name == "eco1_flag" || test_name == "eco2_segments") begin
      covered = flag_tiles_whole[TILE_NORMAL] > 0 && flag_tiles_whole[TILE_SHORT] > 0
                && flag_tiles_whole[TILE_LONG] > 0 && flag_tiles_whole[TILE_HEADER] > 0
                && flag_resets_mid > 0 && flag_echoes_beside > 0;
      for (int i = 0; i < 4; i++)
        covered = covered && flag_pairs_next[i] > 0 && flag_pairs_same[i] > 0;
      if (!covered)
        fail($sformatf("the %s case leaves a situation of the flag rule unreached", test_name));
    end
  endtask

  // TLAST monitor
  // It judges m_axis_tlast on every result beat by the beat's place in its
  // tile, counted as the flag monitor counts it from the ingress framing, and on
  // every echo by the TLAST of the beat accepted, without the expected stream.

  task automatic tlast_fail(input string message);
    errors++;
    tlast_errors++;
    if (tlast_errors <= FLAG_PRINTS)
      $display("TLAST ERROR cycle %0d: %s", cycle, message);
  endtask

  function automatic bit tlast_expected(input int beat);
    return beat % SEGMENT_BEATS == SEGMENT_BEATS - 1;
  endfunction

  task automatic tlast_check_result();
    bit expected;
    if (flag_beat == 0)
      tlast_tile_right = 1;
    expected = tlast_expected(flag_beat);
    if (m_axis_tlast !== expected) begin
      tlast_fail($sformatf("m_axis_tlast %b on result beat %0d of tile %0d, not %b (%s rule)",
                          m_axis_tlast, flag_beat, flag_tile, expected, TLAST_RULE));
      tlast_tile_right = 0;
    end else if (expected) begin
      tlast_ends++;
    end
    tlast_result_beats++;
  endtask

  task automatic tlast_tile_read(input int slot);
    tile_segments_right[slot] = tlast_tile_right;
    if (!tlast_tile_right)
      return;
    tlast_tiles_whole[tile_kind[slot]]++;
    if (flag_tile - 1 >= flag_segment_first && tile_segments_right[(flag_tile - 1) % TILE_SLOTS])
      tlast_pairs_next++;
    if (flag_tile - 2 >= flag_segment_first && tile_segments_right[(flag_tile - 2) % TILE_SLOTS])
      tlast_pairs_same++;
    if (tlast_after_reset)
      tlast_whole_after_reset++;
    tlast_after_reset = 0;
  endtask

  task automatic tlast_check_echo(input int slot);
    if (m_axis_tlast !== echo_last_in[slot])
      tlast_fail($sformatf("m_axis_tlast %b on the echo of a beat accepted with s_axis_tlast %b", m_axis_tlast,
                          echo_last_in[slot]));
    else if (flag_echo_beside)
      tlast_echoes_beside[echo_last_in[slot]]++;
    tlast_echo_beats++;
  endtask

  task automatic tlast_drop();
    if (flag_beat > 0 && flag_tile < tiles_accepted) begin
      tlast_resets_mid[flag_beat / SEGMENT_BEATS]++;
      tlast_after_reset = 1;
      $display("cycle %0d: TLAST monitor: reset after %0d result beats of tile %0d, with %0d of its segments closed", cycle,
               flag_beat, flag_tile, flag_beat / SEGMENT_BEATS);
    end
  endtask

  task automatic tlast_report();
    bit covered;
    $display("TLAST monitor: %0d result beats and %0d echo beats judged by the %s rule, %0d segments closed, %0d errors",
             tlast_result_beats, tlast_echo_beats, TLAST_RULE, tlast_ends, tlast_errors);
    $display("TLAST monitor: read whole with every segment closed: %0d normal, %0d short, %0d long and %0d header-ended tiles",
             tlast_tiles_whole[TILE_NORMAL], tlast_tiles_whole[TILE_SHORT], tlast_tiles_whole[TILE_LONG],
             tlast_tiles_whole[TILE_HEADER]);
    $display("TLAST monitor: such tiles after another %0d, two after another %0d, first after a reset inside a tile's results %0d",
             tlast_pairs_next, tlast_pairs_same, tlast_whole_after_reset);
    $display("TLAST monitor: resets inside a tile's results after 0, 1, 2 and 3 segments %0d %0d %0d %0d",
             tlast_resets_mid[0], tlast_resets_mid[1], tlast_resets_mid[2], tlast_resets_mid[3]);
    $display("TLAST monitor: echo beats right after a result tile, %0d without TLAST and %0d with it",
             tlast_echoes_beside[0], tlast_echoes_beside[1]);
    if (tlast_errors > 0)
      $display("TLAST MONITOR FAIL: %0d egress beats against the %s TLAST rule", tlast_errors, TLAST_RULE);

    // The segment case must reach every situation that it was written for
    if (test_name == "eco2_segments") begin
      covered = tlast_tiles_whole[TILE_NORMAL] > 0 && tlast_tiles_whole[TILE_SHORT] > 0
                && tlast_tiles_whole[TILE_LONG] > 0 && tlast_tiles_whole[TILE_HEADER] > 0
                && tlast_pairs_next > 0 && tlast_pairs_same > 0 && tlast_whole_after_reset > 0
                && tlast_echoes_beside[0] > 0 && tlast_echoes_beside[1] > 0;
      for (int i = 1; i < 4; i++)
        covered = covered && tlast_resets_mid[i] > 0;
      if (!covered)
        fail("the eco2_segments case leaves a situation of the TLAST rule unreached");
    end
  endtask

  // Driver

  task automatic offer_beat();
    s_axis_tvalid <= 1'b1;
    s_axis_tdata  <= ingress[record_index][127:0];
    s_axis_tuser  <= ingress[record_index][132];
    s_axis_tlast  <= ingress[record_index][133];
    offer_cycle = cycle + 1;
  endtask

  task automatic release_bus();
    s_axis_tvalid <= 1'b0;
    s_axis_tdata  <= '0;
    s_axis_tuser  <= 1'b0;
    s_axis_tlast  <= 1'b0;
  endtask

  task automatic drive(input bit accepted, input bit output_seen);
    bit settled;

    if (drive_state == DRIVE_OFFER && accepted) begin
      release_bus();
      record_index++;
      drive_state = DRIVE_NEXT;
    end

    settled = 0;
    while (!settled && !finished) begin
      case (drive_state)
        DRIVE_NEXT: begin
          if (record_index >= INGRESS_DEPTH) begin
            finish_run("ingress records run past the end of the case");
            return;
          end
          drive_count = ingress[record_index][167:136];
          case (record_kind(record_index))
            RECORD_BEAT:  drive_state = DRIVE_GAP;
            RECORD_RESET: drive_state = DRIVE_RESET;
            RECORD_IDLE:  drive_state = DRIVE_IDLE;
            RECORD_DRAIN: drive_state = DRIVE_DRAIN;
            RECORD_END:   drive_state = DRIVE_END;
            default: begin
              finish_run($sformatf("ingress record %0d has unknown kind %h", record_index,
                                   record_kind(record_index)));
              return;
            end
          endcase
          stall_cycles = 0;
        end

        DRIVE_GAP:
          if (drive_count == 0) begin
            offer_beat();
            drive_state = DRIVE_OFFER;
            settled = 1;
          end else begin
            drive_count--;
            settled = 1;
          end

        DRIVE_OFFER: begin
          stall_cycles++;
          settled = 1;
        end

        DRIVE_RESET:
          if (drive_count > 0) begin
            rst_n <= 1'b0;
            release_bus();
            drive_count--;
            settled = 1;
          end else begin
            rst_n <= 1'b1;
            record_index++;
            drive_state = DRIVE_NEXT;
          end

        DRIVE_IDLE:
          if (drive_count > 0) begin
            drive_count--;
            settled = 1;
          end else begin
            record_index++;
            drive_state = DRIVE_NEXT;
          end

        DRIVE_DRAIN:
          if (drained(drive_count)) begin
            $display("cycle %0d: egress drained", cycle);
            record_index++;
            drive_state = DRIVE_NEXT;
          end else begin
            stall_cycles = output_seen ? 0 : stall_cycles + 1;
            settled = 1;
          end

        default:
          if (!drained(EGRESS_DEPTH)) begin
            stall_cycles = output_seen ? 0 : stall_cycles + 1;
            settled = 1;
          end else if (egress[expected_index][133] !== 1'b1) begin
            finish_run("ingress case ends before the expected stream");
            return;
          end else if (drive_count > 0) begin
            drive_count--;
            settled = 1;
          end else begin
            finish_run("");
            return;
          end
      endcase
    end

    if (stall_cycles > STALL_LIMIT && drive_state == DRIVE_OFFER)
      finish_run($sformatf("stalled for %0d cycles on ingress record %0d, beat not accepted", stall_cycles,
                           record_index));
    else if (stall_cycles > STALL_LIMIT)
      finish_run($sformatf("stalled for %0d cycles at ingress record %0d waiting for egress", stall_cycles,
                           record_index));
    else if (cycle > CYCLE_LIMIT)
      finish_run("cycle limit reached");
  endtask

  // Every cycle

  always @(posedge clk) begin
    bit low_now;
    bit judge;
    bit accepted;
    bit output_seen;

    cycle++;
    low_now = (rst_n !== 1'b1);
    judge = reset_acted;
    accepted = judge && !low_now && s_axis_tvalid && s_axis_tready === 1'b1;
    output_seen = m_axis_tvalid === 1'b1;

    if (!finished) begin
      check_egress(judge);
      flag_monitor(judge);
      check_ready(judge, low_now);
      ready_history[cycle % HISTORY] = (s_axis_tready === 1'b1);

      if (low_now) begin
        if (!previous_low)
          drop_in_flight();
        last_low_cycle = cycle;
        reset_acted = 1;
      end else if (accepted) begin
        track_ingress();
        stall_cycles = 0;
      end
      previous_low = low_now;
      header_on_bus_before = s_axis_tvalid && s_axis_tuser && !accepted;

      drive(accepted, output_seen);
    end
  end

endmodule
