// Ingress and configuration decode

module ntt_ingress
  import ntt_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         reset_early,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,
  input  logic [127:0] s_axis_tdata,
  input  logic         s_axis_tuser,
  input  logic         s_axis_tlast,

  input  logic         engine_busy,

  output logic         write_request,
  output logic         write_set,
  output logic [8:0]   write_index,
  output logic [127:0] stage_data,

  output logic         tile_end,
  output logic         tile_end_set,
  output logic [1:0]   tile_flag,
  output logic         ingress_busy,

  output logic         conversion_pending,
  output logic         conversion_valid,
  output logic         conversion_coset,
  output logic [7:0]   conversion_word,
  output logic [127:0] conversion_entries,

  output logic         echo_valid,
  output logic         echo_last,
  output logic         echo_flag,

  output logic         inverse
);

  typedef enum logic [2:0] {
    IDLE,
    TILE,
    DISCARD,
    FILL,
    HOLD,
    PACKET
  } mode_t;

  typedef enum logic [1:0] {
    INDEX_HOLD,
    INDEX_ADVANCE,
    INDEX_CLEAR,
    INDEX_FIRST
  } index_step_t;

  mode_t       mode;
  mode_t       mode_next;
  logic [8:0]  index;
  logic [8:0]  index_next;
  logic [8:0]  index_plus_one;
  logic [8:0]  index_plus_one_next;
  logic        index_at_end;
  logic        index_at_end_next;
  index_step_t index_step;
  logic        window_zero;
  logic        tile_set;
  logic [9:0]  window_count;
  logic        accept;
  logic        header_held;
  logic        beat_payload;
  logic        beat_last;
  logic        beat_tuser;
  logic        beat_load;
  logic [127:0] beat_data;
  logic        take_up;
  logic        header_flag;
  logic        header_table;
  logic        geometry_ok;
  logic [32:0] table_end;
  logic        packet_write;
  logic        packet_coset;
  logic [7:0]  packet_word;
  logic [7:0]  packet_remaining;
  logic        packet_flag;
  logic        payload_flag;
  logic        payload_write;
  logic        stage_zero;
  logic        echo_next;
  logic        echo_last_next;
  logic        echo_flag_next;
  logic        tile_end_next;
  logic        fill_next;
  logic        tile_flag_next;
  logic        stage_load;
  logic        ready_next;
  logic        beat_gated_clk;
  logic        stage_gated_clk;

  assign accept = s_axis_tvalid & s_axis_tready;
  assign ingress_busy = (mode == TILE) | (mode == FILL) | tile_end;

  // take a held header up once the engine is empty
  assign take_up = header_held & ~engine_busy & ~ingress_busy & (mode == HOLD);

  // frame tiles and packets at acceptance
  always_comb begin
    mode_next = mode;
    index_step = INDEX_HOLD;
    tile_end_next = 1'b0;
    tile_flag_next = 1'b0;
    fill_next = 1'b0;
    beat_load = 1'b0;
    case (mode)
      IDLE: begin
        if (accept) begin
          beat_load = 1'b1;
          if (s_axis_tuser) begin
            mode_next = HOLD;
          end
          else if (s_axis_tlast) begin
            mode_next = FILL;
            index_step = INDEX_FIRST;
            tile_flag_next = 1'b1;
          end
          else begin
            mode_next = TILE;
            index_step = INDEX_FIRST;
          end
        end
      end
      TILE: begin
        if (accept) begin
          beat_load = 1'b1;
          if (s_axis_tuser) begin
            mode_next = FILL;
            tile_flag_next = 1'b1;
          end
          else if (index_at_end) begin
            mode_next = s_axis_tlast ? IDLE : DISCARD;
            index_step = INDEX_CLEAR;
            tile_end_next = 1'b1;
            tile_flag_next = ~s_axis_tlast;
          end
          else if (s_axis_tlast) begin
            mode_next = FILL;
            index_step = INDEX_ADVANCE;
            tile_flag_next = 1'b1;
          end
          else begin
            index_step = INDEX_ADVANCE;
          end
        end
      end
      DISCARD: begin
        if (accept & s_axis_tuser) begin
          beat_load = 1'b1;
          mode_next = HOLD;
        end
        else if (accept & s_axis_tlast) begin
          mode_next = IDLE;
        end
      end
      FILL: begin
        fill_next = 1'b1;
        index_step = INDEX_ADVANCE;
        if (index_at_end) begin
          mode_next = header_held ? HOLD : IDLE;
          tile_end_next = 1'b1;
        end
      end
      HOLD: begin
        if (take_up) begin
          mode_next = beat_last ? IDLE : PACKET;
        end
      end
      default: begin
        if (accept) begin
          beat_load = 1'b1;
          if (s_axis_tlast) begin
            mode_next = IDLE;
          end
        end
      end
    endcase
  end

  // step the beat index
  // The increment and the end test are kept a cycle ahead in their own
  // registers, so the port bits only pick among ready values.
  always_comb begin
    case (index_step)
      INDEX_ADVANCE: begin
        index_next = index_plus_one;
        index_plus_one_next = index_plus_one + 9'd1;
        index_at_end_next = (index_plus_one == 9'd511);
      end
      INDEX_CLEAR: begin
        index_next = 9'd0;
        index_plus_one_next = 9'd1;
        index_at_end_next = 1'b0;
      end
      INDEX_FIRST: begin
        index_next = 9'd1;
        index_plus_one_next = 9'd2;
        index_at_end_next = 1'b0;
      end
      default: begin
        index_next = index;
        index_plus_one_next = index_plus_one;
        index_at_end_next = index_at_end;
      end
    endcase
  end

  // accept every beat of a tile; a payload beat every second cycle
  // Decide from the present mode and the raw port bits, to keep the inputs'
  // path to the s_axis_tready flop short. This gives the same value as a
  // decision on the next mode: ready in TILE and DISCARD, in IDLE once the
  // acceptance window has counted down, and in PACKET every second cycle.
  assign window_zero = (window_count == 10'd0);

  always_comb begin
    case (mode)
      IDLE: ready_next = accept ? (~s_axis_tuser & ~s_axis_tlast) : window_zero;
      TILE: ready_next = ~accept | (~s_axis_tuser & ~s_axis_tlast);
      DISCARD: ready_next = ~accept | (~s_axis_tuser & (~s_axis_tlast | window_zero));
      FILL: ready_next = 1'b0;
      HOLD: ready_next = take_up & (~beat_last | window_zero);
      default: ready_next = accept ? (s_axis_tlast & window_zero) : 1'b1;
    endcase
  end

  // control state
  always_ff @(posedge clk) begin
    s_axis_tready <= rst_n & ~reset_early & (rst | ready_next);
    if (rst) begin
      mode <= IDLE;
      index <= 9'd0;
      index_plus_one <= 9'd1;
      index_at_end <= 1'b0;
      tile_set <= 1'b0;
      window_count <= 10'd0;
      header_held <= 1'b0;
      beat_payload <= 1'b0;
      payload_write <= 1'b0;
      write_request <= 1'b0;
      tile_end <= 1'b0;
      tile_flag <= 2'b00;
      inverse <= 1'b0;
      packet_write <= 1'b0;
      packet_coset <= 1'b0;
      packet_word <= 8'd0;
      packet_remaining <= 8'd0;
      packet_flag <= 1'b0;
      stage_zero <= 1'b0;
      echo_valid <= 1'b0;
      echo_last <= 1'b0;
      echo_flag <= 1'b0;
    end
    else begin
      mode <= mode_next;
      index <= index_next;
      index_plus_one <= index_plus_one_next;
      index_at_end <= index_at_end_next;
      tile_end <= tile_end_next;

      // start a tile in the other bank set
      if ((mode == IDLE) & accept & ~s_axis_tuser) begin
        tile_set <= ~tile_set;
        tile_flag[~tile_set] <= tile_flag_next;
      end
      else if (tile_flag_next) begin
        tile_flag[tile_set] <= 1'b1;
      end

      // count down to the next tile's acceptance
      if (tile_end_next) begin
        window_count <= 10'd1023;
      end
      else if (window_count != 10'd0) begin
        window_count <= window_count - 10'd1;
      end

      // request the element write of a tile beat or a filled zero
      write_request <= fill_next | (beat_load & ~s_axis_tuser & ((mode == IDLE) | (mode == TILE)));
      write_index <= index;
      stage_zero <= fill_next;

      // hold a header until it is taken up
      if (beat_load & s_axis_tuser & (mode != PACKET)) begin
        header_held <= 1'b1;
      end
      else if (take_up) begin
        header_held <= 1'b0;
      end
      beat_payload <= beat_load & (mode == PACKET);

      // decide the table write at acceptance, so that the lanes' operand select comes from a flop
      payload_write <= beat_load & (mode == PACKET) & packet_write & (packet_remaining != 8'd0);

      // decode a header
      if (take_up) begin
        packet_write <= header_table;
        packet_coset <= (beat_data[3:0] == PACKET_COSET);
        packet_word <= beat_data[40:33];
        packet_remaining <= header_table ? beat_data[73:66] : 8'd0;
        packet_flag <= ~(header_table | geometry_ok);
        if (geometry_ok) begin
          inverse <= beat_data[32];
        end
      end
      else if (beat_payload) begin
        packet_word <= packet_word + {6'd0, payload_write, 1'b0};
        packet_remaining <= packet_remaining - {7'd0, packet_remaining != 8'd0};
        packet_flag <= payload_flag;
      end

      // echo every configuration beat
      echo_valid <= echo_next;
      echo_last <= echo_last_next;
      echo_flag <= echo_flag_next;
    end
  end

  // check a header
  assign table_end = {1'b0, beat_data[63:32]} + {1'b0, beat_data[95:64]};
  assign header_table = ((beat_data[3:0] == PACKET_TWIDDLE) | (beat_data[3:0] == PACKET_COSET))
                      & (beat_data[33:32] == 2'b00)
                      & (beat_data[65:64] == 2'b00)
                      & (beat_data[95:64] != 32'd0)
                      & (table_end <= 33'd512);
  assign geometry_ok = (beat_data[3:0] == PACKET_GEOMETRY)
                     & (beat_data[63:32] <= 32'd1)
                     & (beat_data[95:64] == 32'd4)
                     & (beat_data[127:96] == 32'd512);

  // write a payload beat while the count lasts
  assign payload_flag = packet_flag
                      | (packet_remaining == 8'd0)
                      | ~beat_tuser
                      | (beat_last & (packet_remaining != 8'd1));

  assign echo_next = take_up | beat_payload;
  assign echo_last_next = beat_last;
  assign echo_flag_next = beat_last & (take_up ? ~geometry_ok : payload_flag);

  assign conversion_pending = beat_payload;
  assign conversion_valid = payload_write;
  assign conversion_coset = packet_coset;
  assign conversion_word = packet_word;
  assign conversion_entries = beat_data;
  assign write_set = tile_set;
  assign tile_end_set = tile_set;

  // beat register
  ntt_clock_gate u_beat_gate (
    .clk (clk),
    .enable (s_axis_tready),
    .scan_en (scan_en),
    .gated_clk (beat_gated_clk)
  );

  always_ff @(posedge beat_gated_clk) begin
    if (s_axis_tvalid) begin
      beat_data <= s_axis_tdata;
      beat_last <= s_axis_tlast;
      beat_tuser <= s_axis_tuser;
    end
  end

  // staged element or echo data, in the cycle of the bank access
  assign stage_load = write_request | beat_payload | header_held;

  ntt_clock_gate u_stage_gate (
    .clk (clk),
    .enable (stage_load),
    .scan_en (scan_en),
    .gated_clk (stage_gated_clk)
  );

  always_ff @(posedge stage_gated_clk) begin
    stage_data <= stage_zero ? 128'd0 : beat_data;
  end

endmodule
