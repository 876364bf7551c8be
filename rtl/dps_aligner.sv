// The aligner owns the core time base, a free-running 17,500-cycle frame counter that the synchronized
// frame pulse locks once at OFFSET and afterwards only checks. In every cycle the counter picks one link
// position, and the buffers of that position on both planes are read at their own read pointers. A link
// that is not alive gets its pointer from a fresh frame-start address at its byte-0 read and is read on
// only after that word passes its checks. The funnel registers one word per plane with its valid bit and
// the lane tag.

module dps_aligner (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            frame_pulse,
  input  logic [14:0]     frame_offset,
  input  logic            relock_request,
  input  logic [7:0]      rx_reset,
  input  logic [7:0][7:0] write_pointer,
  input  logic [7:0][7:0] frame_start_address,
  input  logic [7:0]      frame_start_new,
  output logic [7:0]      read_enable,
  output logic [7:0][7:0] read_address,
  input  logic [7:0][15:0] read_word,
  input  logic            quiesce,
  input  logic            recheck,
  output logic [15:0]     plane_word_a,
  output logic [15:0]     plane_word_b,
  output logic            plane_valid_a,
  output logic            plane_valid_b,
  output logic [7:0]      plane_tag,
  output logic [7:0]      link_alive,
  output logic            locked,
  output logic            divider_next,
  output logic            relock_event,
  output logic            count_jump,
  output logic            pulse_miss_event,
  output logic [7:0]      link_lost_event,
  output logic [7:0]      window_fail_event
);

  import dps_pkg::*;

  localparam logic [14:0] LAST_COUNT    = 15'(FRAME_CYCLES - 1);
  localparam logic [12:0] RESERVED_BYTE = 13'(RESERVED_FIRST);
  localparam logic [12:0] PAYLOAD_BYTE  = 13'(PAYLOAD_FIRST);
  localparam logic [7:0]  DISTANCE_MIN  = 8'd8;
  localparam logic [7:0]  DISTANCE_MAX  = 8'd248;

  typedef enum logic [1:0] {
    LINK_DOWN,
    LINK_LOADING,
    LINK_UP
  } link_state_t;

  // Frame pulse edge
  logic pulse_sync;
  logic pulse_last;
  logic pulse_edge;

  dps_sync u_pulse_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .in    (frame_pulse),
    .out   (pulse_sync)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pulse_last <= 1'b0;
    end else begin
      pulse_last <= pulse_sync;
    end
  end

  assign pulse_edge = pulse_sync & ~pulse_last;

  // Lock values from OFFSET
  // The payload slot at the loaded count is -(OFFSET div 4 + (OFFSET mod 4 != 0)) mod 5, because
  // 4,375 is a multiple of 5, and OFFSET div 4 mod 5 is its hex digit sum mod 5, because 16 mod 5 is 1.
  logic [14:0] offset_clamped;
  logic        offset_over;
  logic [5:0]  offset_digit_sum;
  logic [2:0]  lock_remainder;
  logic [14:0] lock_start_next;
  logic [14:0] lock_start;
  logic        lock_byte0;
  logic [2:0]  lock_slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      offset_clamped   <= '0;
      offset_over      <= 1'b0;
      offset_digit_sum <= '0;
    end else begin
      offset_clamped   <= (frame_offset > LAST_COUNT) ? LAST_COUNT : frame_offset;
      offset_over      <= frame_offset > LAST_COUNT;
      offset_digit_sum <= 6'(frame_offset[5:2]) + 6'(frame_offset[9:6]) + 6'(frame_offset[13:10])
                          + 6'(frame_offset[14]);
    end
  end

  assign lock_remainder  = 3'(offset_digit_sum % 6'd5) + 3'(offset_clamped[1:0] != 2'd0);
  assign lock_start_next = (offset_clamped == 15'd0) ? 15'd0 : 15'(FRAME_CYCLES) - offset_clamped;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lock_start <= '0;
      lock_byte0 <= 1'b1;
      lock_slot  <= '0;
    end else begin
      lock_start <= lock_start_next;
      lock_byte0 <= lock_start_next < 15'd4;
      if (offset_over || lock_remainder == 3'd0 || lock_remainder == 3'd5) begin
        lock_slot <= 3'd0;
      end else begin
        lock_slot <= 3'd5 - lock_remainder;
      end
    end
  end

  // Frame counter
  logic        lock_now;
  logic        lock_moves;
  logic [14:0] count;
  logic [14:0] count_next;
  logic [14:0] count_after;
  logic        lock_in_step;
  logic [2:0]  lock_shadow;
  logic        old_read_distance;
  logic        old_read_tag;
  logic [2:0]  payload_slot;

  assign lock_now    = pulse_edge & ~locked & ~relock_request;
  assign count_next  = (count == LAST_COUNT) ? '0 : count + 15'd1;
  assign count_after = (count == LAST_COUNT - 15'd1) ? '0 : (count == LAST_COUNT) ? 15'd1 : count + 15'd2;

  // Whether a lock would leave the count as it runs is worked out one cycle ahead, so that only
  // the pulse edge and register bits reach the read address in the lock cycle. No lock can
  // follow a lock cycle, because the pulse must fall before its next edge.
  assign lock_moves = lock_now & ~lock_in_step;

  // At a moving lock the reads issued in the lock cycle and in the cycle before are still in the
  // pipeline. Their distance and tag checks are dropped, because their words are invalid anyway
  // and a link that the lock loads must not take its check from them.
  assign old_read_distance = lock_moves | lock_shadow[0];
  assign old_read_tag      = |lock_shadow[1:0];

  // Three cycles after a moving lock the funnel holds the tag of the lock cycle's read, the last of
  // the old count, so the selector learns of the jump just before the new count's first tag
  assign count_jump = lock_shadow[2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count        <= '0;
      lock_in_step <= 1'b0;
      lock_shadow  <= '0;
      payload_slot <= '0;
    end else begin
      count        <= lock_now ? lock_start : count_next;
      lock_in_step <= count_after == lock_start_next;
      lock_shadow  <= {lock_shadow[1:0], lock_moves};
      if (lock_now) begin
        payload_slot <= lock_slot;
      end else if (count[1:0] == 2'd3) begin
        payload_slot <= (payload_slot == 3'd4) ? 3'd0 : payload_slot + 3'd1;
      end
    end
  end

  // The next count is even when this one is odd, since 17,499 wraps to 0. During a datapath reset
  // this holds the divider low, and clk_out first rises when the count reaches 2.
  assign divider_next = lock_now ? ~lock_start[0] : count[0];

  // Lock supervision
  logic [14:0] phase;
  logic        window_open;
  logic        window_last;
  logic        window_hit;
  logic [1:0]  miss_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= '0;
    end else if (lock_now || phase == LAST_COUNT) begin
      phase <= '0;
    end else begin
      phase <= phase + 15'd1;
    end
  end

  // Phase 17,499 is the cycle one frame after the locking edge
  assign window_open = (phase >= LAST_COUNT - 15'd2) || (phase <= 15'd1);
  assign window_last = phase == 15'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      locked           <= 1'b0;
      window_hit       <= 1'b0;
      miss_count       <= '0;
      relock_event     <= 1'b0;
      pulse_miss_event <= 1'b0;
    end else begin
      relock_event     <= 1'b0;
      pulse_miss_event <= 1'b0;
      if (relock_request) begin
        locked       <= 1'b0;
        miss_count   <= '0;
        relock_event <= locked;
      end else if (lock_now) begin
        locked     <= 1'b1;
        window_hit <= 1'b1;
        miss_count <= '0;
      end else if (locked && window_last) begin
        window_hit <= 1'b0;
        if (window_hit || pulse_edge) begin
          miss_count <= '0;
        end else begin
          pulse_miss_event <= 1'b1;
          if (miss_count == 2'd2) begin
            locked       <= 1'b0;
            miss_count   <= '0;
            relock_event <= 1'b1;
          end else begin
            miss_count <= miss_count + 2'd1;
          end
        end
      end else if (locked && window_open && pulse_edge) begin
        window_hit <= 1'b1;
      end
    end
  end

  // Lane tag of the read in this cycle
  logic [12:0] byte_index;
  logic [2:0]  byte_kind;
  logic [2:0]  byte_slot;
  logic [2:0]  bip_slot;
  logic [7:0]  tag_macro;
  logic [7:0]  tag_dout;

  assign byte_index = count[14:2];
  assign bip_slot   = byte_index[2:0] - 3'(BIP_FIRST);

  always_comb begin
    byte_slot = 3'd0;
    if (byte_index == 13'd0) begin
      byte_kind = KIND_FRAMING_HIGH;
    end else if (byte_index == 13'd1) begin
      byte_kind = KIND_FRAMING_LOW;
    end else if (byte_index < RESERVED_BYTE) begin
      byte_kind = KIND_BIP;
      byte_slot = bip_slot;
    end else if (byte_index < PAYLOAD_BYTE) begin
      byte_kind = KIND_RESERVED;
    end else begin
      byte_kind = KIND_PAYLOAD;
      byte_slot = payload_slot;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_macro <= '0;
      tag_dout  <= '0;
      plane_tag <= '0;
    end else begin
      tag_macro <= {byte_kind, byte_slot, count[1:0]};
      tag_dout  <= tag_macro;
      plane_tag <= tag_dout;
    end
  end

  // Read issued in the next cycle
  logic [1:0] next_position;
  logic       next_byte0;

  assign next_position = lock_now ? lock_start[1:0] : count[1:0] + 2'd1;
  assign next_byte0    = lock_now ? lock_byte0 : (count == LAST_COUNT) || (count < 15'd3);

  // Funnel inputs
  logic [1:0]  funnel_position;
  logic        funnel_byte0;
  logic [15:0] funnel_word_a;
  logic [15:0] funnel_word_b;

  assign funnel_position = tag_dout[1:0];
  assign funnel_byte0    = tag_dout[7:5] == KIND_FRAMING_HIGH;
  assign funnel_word_a   = read_word[{1'b0, funnel_position}];
  assign funnel_word_b   = read_word[{1'b1, funnel_position}];

  // Links, 0 to 3 on plane A and 4 to 7 on plane B
  for (genvar link = 0; link < 8; link++) begin : g_link
    link_state_t state;
    logic        due;
    logic        byte0_due;
    logic        loadable;
    logic        load;
    logic        read;
    logic        fresh;
    logic        fresh_fail;
    logic [7:0]  distance;
    logic        distance_fail;
    logic        pointer_lsb;
    logic        moved;
    logic [2:0]  idle_count;
    logic        stalled;
    logic        tag_check;
    logic        tag_fail;
    logic        tag_pass;
    logic        check_fail;
    logic        hold_down;
    logic        lost;

    // Issue. A lock that moves the count takes every link down in the lock cycle, so the first
    // read of the new count can already load a link.
    assign due        = next_position == 2'(link % 4);
    assign byte0_due  = due & next_byte0;
    assign loadable   = (state == LINK_DOWN) | lock_moves;
    assign load       = byte0_due & loadable & fresh & ~quiesce & ~rx_reset[link];
    assign read       = due & (((state == LINK_UP) & ~lock_moves) | load) & ~quiesce;
    assign fresh_fail = byte0_due & (state == LINK_UP) & ~fresh & ~lock_moves;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        read_enable[link] <= 1'b0;
      end else begin
        read_enable[link] <= read;
      end
    end

    always_ff @(posedge clk) begin
      if (load) begin
        read_address[link] <= frame_start_address[link];
      end else if (read) begin
        read_address[link] <= read_address[link] + 8'd1;
      end
    end

    // A frame-start address is fresh until the next byte-0 read of the link
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        fresh <= 1'b0;
      end else if (rx_reset[link] || quiesce || recheck) begin
        fresh <= 1'b0;
      end else if (frame_start_new[link]) begin
        fresh <= 1'b1;
      end else if (byte0_due) begin
        fresh <= 1'b0;
      end
    end

    // Distance to the write pointer, checked on the read in progress
    assign distance = write_pointer[link] - read_address[link];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        distance_fail <= 1'b0;
      end else begin
        distance_fail <= read_enable[link] & ((distance < DISTANCE_MIN) | (distance > DISTANCE_MAX));
      end
    end

    // Bit 0 of the write pointer toggles on every word written
    assign moved   = write_pointer[link][0] ^ pointer_lsb;
    assign stalled = ~moved & (idle_count == 3'd7);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        pointer_lsb <= 1'b0;
        idle_count  <= 3'd7;
      end else begin
        pointer_lsb <= write_pointer[link][0];
        if (moved) begin
          idle_count <= 3'd0;
        end else if (idle_count != 3'd7) begin
          idle_count <= idle_count + 3'd1;
        end
      end
    end

    // Frame-start tag of the byte-0 word
    assign tag_check = funnel_byte0 & (funnel_position == 2'(link % 4)) & (state != LINK_DOWN) & ~old_read_tag;
    assign tag_fail  = tag_check & ~read_word[link][WORD_FRAME_START];
    assign tag_pass  = tag_check & read_word[link][WORD_FRAME_START] & (state == LINK_LOADING);

    // Link state
    assign check_fail = (distance_fail & ~old_read_distance) | fresh_fail | tag_fail;
    assign hold_down  = stalled | rx_reset[link] | quiesce | recheck;
    assign lost       = (hold_down | check_fail | lock_moves) & (state == LINK_UP);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        state <= LINK_DOWN;
      end else if (hold_down) begin
        state <= LINK_DOWN;
      end else if (load) begin
        state <= LINK_LOADING;
      end else if (check_fail || lock_moves) begin
        state <= LINK_DOWN;
      end else if (tag_pass) begin
        state <= LINK_UP;
      end
    end

    assign link_alive[link] = state == LINK_UP;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        link_lost_event[link]   <= 1'b0;
        window_fail_event[link] <= 1'b0;
      end else begin
        link_lost_event[link]   <= lost;
        window_fail_event[link] <= check_fail;
      end
    end
  end

  // Funnel
  always_ff @(posedge clk) begin
    plane_word_a <= funnel_word_a;
    plane_word_b <= funnel_word_b;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      plane_valid_a <= 1'b0;
      plane_valid_b <= 1'b0;
    end else begin
      plane_valid_a <= link_alive[{1'b0, funnel_position}] & (~funnel_byte0 | funnel_word_a[WORD_FRAME_START]);
      plane_valid_b <= link_alive[{1'b1, funnel_position}] & (~funnel_byte0 | funnel_word_b[WORD_FRAME_START]);
    end
  end

endmodule
