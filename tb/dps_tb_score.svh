// Scoreboard: link states, selection model, output framer and frame checks

  // Link state in a counter frame, as the bench expects it
  localparam int LS_UNKNOWN = 0;
  localparam int LS_ALIVE   = 1;
  localparam int LS_ALIVE8  = 2;
  localparam int LS_MAYBE8  = 3;
  localparam int LS_DEAD    = 4;
  localparam int LS_DYING   = 5;

  // Options of a link at one read
  localparam int OPT_DEAD   = 1;
  localparam int OPT_ALIVE  = 2;
  localparam int OPT_EIGHT  = 4;

  int link_state [2][4][MAX_FRAMES];
  longint die_from [2][4][MAX_FRAMES];
  longint die_until [2][4][MAX_FRAMES];
  int selection_clear [MAX_FRAMES];
  bit check_enable [MAX_FRAMES];
  int observed [2][4][MAX_FRAMES];

  // Lock epochs: the frame counter phase from a locking pulse on
  typedef struct {
    int pulse;
    longint first_cycle;
    int offset;
  } epoch_t;

  epoch_t epochs [$];

  initial begin
    for (int frame = 0; frame < MAX_FRAMES; frame++) begin
      selection_clear[frame] = 0;
      check_enable[frame] = 1'b0;
      for (int plane = 0; plane < 2; plane++)
        for (int link = 0; link < 4; link++) begin
          link_state[plane][link][frame] = LS_UNKNOWN;
          observed[plane][link][frame] = 0;
        end
    end
  end

  task automatic expect_lock(input int pulse, input int offset);
    epoch_t epoch;
    epoch.pulse = pulse;
    epoch.first_cycle = pulse_nominal(pulse);
    epoch.offset = offset;
    while (epochs.size() > 0 && epochs[epochs.size() - 1].pulse >= pulse)
      void'(epochs.pop_back());
    epochs.push_back(epoch);
    rehunt_cycle.push_back(epoch.first_cycle + 3);
    skip_tx_clock(epoch.first_cycle - 2, epoch.first_cycle + 24, 1'b0);
  endtask

  function automatic int epoch_for_frame(input int frame);
    int found;
    found = 0;
    for (int i = 0; i < epochs.size(); i++)
      if (epochs[i].pulse <= frame)
        found = i;
    return found;
  endfunction

  // Cycle in which the frame counter holds 0 for a frame
  function automatic longint frame_zero(input int frame);
    epoch_t epoch;
    epoch = epochs[epoch_for_frame(frame)];
    return epoch.first_cycle + 2 + epoch.offset + longint'(frame - epoch.pulse) * FRAME_CYCLES;
  endfunction

  function automatic longint read_cycle(input int link, input int frame, input int index);
    return frame_zero(frame) + 4 * index + link;
  endfunction

  function automatic int pipeline_latency(input int link);
    return (link % 2 == 0) ? 5 : 6;
  endfunction

  // Cycle whose rising edge launches the high nibble of byte 0
  function automatic longint launch_cycle(input int link, input int frame);
    return read_cycle(link, frame, 0) + 1 + pipeline_latency(link);
  endfunction

  task automatic wait_frame_point(input int frame, input int counter);
    wait_cycle(frame_zero(frame) + counter);
  endtask

  // Input frame read in a counter frame: the last whose byte 0 was sampled before the byte-0 read
  function automatic int input_frame(input int plane, input int link, input int frame);
    longint read_at;
    int found;
    read_at = read_cycle(link, frame, 0);
    found = -1;
    for (int i = 0; i < MAX_FRAMES + 2; i++)
      if (input_start[plane][link][i] <= read_at)
        found = i;
    return found;
  endfunction

  // Schedule helpers
  task automatic set_link_state(input int plane, input int link, input int first, input int last, input int state);
    for (int frame = first; frame <= last && frame < MAX_FRAMES; frame++)
      if (frame >= 0)
        link_state[plane][link][frame] = state;
  endtask

  task automatic set_plane_state(input int plane, input int first, input int last, input int state);
    /*verilator unroll_disable*/
    for (int link = 0; link < 4; link++)
      set_link_state(plane, link, first, last, state);
  endtask

  // A link stops being alive at some cycle in [from, latest); dead afterwards
  task automatic link_dies(input int plane, input int link, input longint from, input longint latest);
    /*verilator unroll_disable*/
    for (int frame = 1; frame < MAX_FRAMES; frame++) begin
      if (frame_zero(frame) + FRAME_CYCLES <= from)
        continue;
      if (frame_zero(frame) >= latest) begin
        link_state[plane][link][frame] = LS_DEAD;
      end else begin
        link_state[plane][link][frame] = LS_DYING;
        die_from[plane][link][frame] = from;
        die_until[plane][link][frame] = latest;
      end
    end
  endtask

  task automatic enable_checks(input int first, input int last);
    for (int frame = first; frame <= last && frame < MAX_FRAMES; frame++)
      if (frame >= 0)
        check_enable[frame] = 1'b1;
  endtask

  task automatic disable_checks(input int first, input int last);
    for (int frame = first; frame <= last && frame < MAX_FRAMES; frame++)
      if (frame >= 0)
        check_enable[frame] = 1'b0;
  endtask

  function automatic int link_options(input int plane, input int link, input int frame, input longint cycle);
    if (frame < 1 || frame >= MAX_FRAMES)
      return OPT_DEAD | OPT_ALIVE | OPT_EIGHT;
    case (link_state[plane][link][frame])
      LS_ALIVE:  return OPT_ALIVE;
      LS_ALIVE8: return OPT_EIGHT;
      LS_MAYBE8: return OPT_ALIVE | OPT_EIGHT;
      LS_DEAD:   return OPT_DEAD;
      LS_DYING: begin
        if (cycle < die_from[plane][link][frame])
          return OPT_ALIVE;
        if (cycle >= die_until[plane][link][frame])
          return OPT_DEAD;
        return OPT_DEAD | OPT_ALIVE;
      end
      default:   return OPT_DEAD | OPT_ALIVE | OPT_EIGHT;
    endcase
  endfunction

  function automatic int actual_count(input int plane, input int link, input int frame, input int slot);
    int source;
    source = input_frame(plane, link, frame);
    if (source < 0)
      return 8;
    return expected_count(plane, link, source, slot);
  endfunction

  // Range of the count shifted into a history for a frame
  function automatic void count_range(input int plane, input int link, input int slot, input int frame,
                                      output int low, output int high);
    int options;
    int actual;
    if (frame < 1) begin
      low = 0;
      high = 8;
      return;
    end
    options = link_options(plane, link, frame, read_cycle(link, frame, 2 + slot));
    actual = actual_count(plane, link, frame, slot);
    low = 9;
    high = -1;
    if ((options & OPT_ALIVE) != 0) begin
      low = (actual < low) ? actual : low;
      high = (actual > high) ? actual : high;
    end
    if ((options & (OPT_DEAD | OPT_EIGHT)) != 0) begin
      low = (8 < low) ? 8 : low;
      high = 8;
    end
  endfunction

  // History sum of a pair over the last HISTORY_DEPTH frames, newest entry included
  function automatic void history_sum(input int plane, input int link, input int slot, input int frame,
                                      output int low, output int high);
    int entry_low;
    int entry_high;
    int frame_index;
    bit cleared;
    low = 0;
    high = 0;
    cleared = 1'b0;
    frame_index = frame;
    /*verilator unroll_disable*/
    for (int k = 0; k < HISTORY_DEPTH; k++) begin
      if (!cleared && frame_index >= -1) begin
        count_range(plane, link, slot, frame_index, entry_low, entry_high);
        low += entry_low;
        high += entry_high;
        if (frame_index >= 0 && frame_index < MAX_FRAMES && selection_clear[frame_index] != 0)
          cleared = 1'b1;
      end
      frame_index--;
    end
  endfunction

  function automatic int force_code(input int link, input int slot, input logic [31:0] force_lo,
                                    input logic [31:0] force_hi);
    int k;
    logic [1:0] code;
    k = 5 * link + slot;
    code = (k < 16) ? force_lo[2 * k +: 2] : force_hi[2 * (k - 16) +: 2];
    if (code == 2'd1)
      return 1;
    if (code == 2'd2)
      return 2;
    return 0;
  endfunction

  // One decision of the selector for a slot, over every state in the set.
  // A state is bit plane * 16 + hold-off count.
  function automatic logic [31:0] decide(input int link, input int slot, input int frame, input logic [31:0] states);
    logic [31:0] result;
    longint cycle;
    int options [2];
    int actual [2];
    logic [31:0] sel_values [2];
    logic [31:0] lo_values [2];
    logic [31:0] hi_values [2];
    int sel_count;
    int lo_count;
    int hi_count;
    int sum_low;
    int sum_high;
    int current;
    int other;
    int hold;
    int count_current;
    int count_other;
    bit alive_current;
    bit alive_other;
    int forced;
    int holdoff;
    int threshold;
    bit need_sum;
    logic [31:0] late_values [2];
    int late_count;

    if (frame >= MAX_FRAMES)
      return states;
    // A reset puts every slot on plane A; the clear after BIST keeps the plane
    if (selection_clear[frame] == 1)
      states = 32'h1;
    else if (selection_clear[frame] == 2)
      states = {15'h0, |states[31:16], 15'h0, |states[15:0]};

    cycle = read_cycle(link, frame, 2 + slot);
    /*verilator unroll_disable*/
    for (int plane = 0; plane < 2; plane++) begin
      options[plane] = link_options(plane, link, frame, cycle);
      actual[plane] = actual_count(plane, link, frame, slot);
    end
    config_at(sel_cfg_log, cycle, sel_values, sel_count);
    config_at(force_lo_log, cycle, lo_values, lo_count);
    config_at(force_hi_log, cycle, hi_values, hi_count);

    // The decision is made at the BIP-8 read, but a force is taken at the slot's next first
    // payload byte, so a force written in between may apply in either frame
    config_at(force_lo_log, read_cycle(link, frame, PAYLOAD_FIRST + slot), late_values, late_count);
    if (late_count == 1 && late_values[0] != lo_values[0]) begin
      lo_values[1] = late_values[0];
      lo_count = 2;
    end
    config_at(force_hi_log, read_cycle(link, frame, PAYLOAD_FIRST + slot), late_values, late_count);
    if (late_count == 1 && late_values[0] != hi_values[0]) begin
      hi_values[1] = late_values[0];
      hi_count = 2;
    end

    // A history sum can reach 16 * 8, so a threshold of 128 or more never holds a slot back
    need_sum = 1'b0;
    for (int i = 0; i < sel_count; i++)
      if (sel_values[i][15:8] < 8'd128)
        need_sum = 1'b1;

    result = '0;
    /*verilator unroll_disable*/
    for (int state = 0; state < 32; state++) begin
      if (!states[state])
        continue;
      current = state / 16;
      other = 1 - current;
      hold = state % 16;
      sum_low = 0;
      sum_high = 0;
      if (need_sum)
        history_sum(other, link, slot, frame, sum_low, sum_high);

      for (int lo_index = 0; lo_index < lo_count; lo_index++)
        for (int hi_index = 0; hi_index < hi_count; hi_index++) begin
          forced = force_code(link, slot, lo_values[lo_index], hi_values[hi_index]);
          if (forced != 0) begin
            result[(forced - 1) * 16 + hold] = 1'b1;
            continue;
          end

          for (int sel_index = 0; sel_index < sel_count; sel_index++) begin
            holdoff = int'(sel_values[sel_index][3:0]);
            threshold = int'(sel_values[sel_index][15:8]);
            for (int option_current = 1; option_current <= 4; option_current = option_current * 2) begin
              if ((options[current] & option_current) == 0)
                continue;
              for (int option_other = 1; option_other <= 4; option_other = option_other * 2) begin
                if ((options[other] & option_other) == 0)
                  continue;
                alive_current = (option_current != OPT_DEAD);
                alive_other = (option_other != OPT_DEAD);
                count_current = (option_current == OPT_ALIVE) ? actual[current] : 8;
                count_other = (option_other == OPT_ALIVE) ? actual[other] : 8;

                if (!alive_current && alive_other) begin
                  result[other * 16 + holdoff] = 1'b1;
                end else if (hold != 0) begin
                  result[current * 16 + hold - 1] = 1'b1;
                end else if (count_current > count_other) begin
                  if (sum_low <= threshold)
                    result[other * 16 + holdoff] = 1'b1;
                  if (sum_high > threshold)
                    result[current * 16] = 1'b1;
                end else begin
                  result[current * 16] = 1'b1;
                end
              end
            end
          end
        end
    end
    return result;
  endfunction

  // Slot states after the last frame the output was seen for
  logic [31:0] base_states [4][5];
  int base_frame [4][5];
  int ambiguous_decisions = 0;

  initial begin
    for (int link = 0; link < 4; link++)
      for (int slot = 0; slot < 5; slot++) begin
        base_states[link][slot] = 32'h1;
        base_frame[link][slot] = 0;
      end
  end

  // States of a slot in a frame, before that frame's output is seen
  function automatic logic [31:0] states_at(input int link, input int slot, input int frame);
    logic [31:0] states;
    states = base_states[link][slot];
    /*verilator unroll_disable*/
    for (int f = base_frame[link][slot] + 1; f <= frame; f++)
      states = decide(link, slot, f, states);
    return states;
  endfunction

  function automatic logic [1:0] planes_of(input logic [31:0] states);
    return {|states[31:16], |states[15:0]};
  endfunction

  task automatic reset_selection(input int frame);
    selection_clear[frame] = 1;
  endtask

  // Output framer
  logic [7:0] out_bytes [4][FRAME_BYTES];
  bit out_masked [4][FRAME_BYTES];
  int out_nibble [4] = '{-1, -1, -1, -1};
  logic [15:0] out_shift [4];
  longint out_start [4];
  longint frame_launch [4];
  logic [3:0] frame_done = '0;
  int frames_sampled = 0;
  logic [3:0] out_high [4];
  longint out_last_frame_start [4] = '{-1, -1, -1, -1};
  logic [7:0] out_parity [4][5];
  bit out_parity_known [4][5] = '{default: '{default: 1'b0}};
  longint tx_clk_last = -1;
  bit tx_clock_check = 1'b0;
  longint tx_clock_skip [$][3];
  longint rehunt_cycle [$];
  int tx_clock_notes = 0;

  // The divider takes its phase from the frame counter. A lock that changes the counter's parity
  // stretches one half period to two cycles, and a reset holds the clock low.
  task automatic skip_tx_clock(input longint from, input longint to, input bit any_period = 1'b1);
    longint window [3];
    window[0] = from;
    window[1] = to;
    window[2] = any_period;
    tx_clock_skip.push_back(window);
  endtask

  function automatic bit tx_clock_allowed(input longint cycle, input longint period);
    foreach (tx_clock_skip[i])
      if (cycle >= tx_clock_skip[i][0] && cycle <= tx_clock_skip[i][1] && (tx_clock_skip[i][2] != 0 || period == 3))
        return 1'b1;
    return 1'b0;
  endfunction
  int frames_checked = 0;
  int frame_seen [MAX_FRAMES] = '{default: 0};
  int last_frame_waited = 0;

  // Output reset windows, in launch cycles: nibbles may be 0 from the first to the last, and
  // must be 0 between the middle two. A window stays open until the release is known, and the
  // frame check reads it only when the frame is complete.
  longint out_reset_window [$][4];

  task automatic open_output_reset();
    longint window [4];
    window[0] = now_cycle();
    window[1] = 64'h7fff_ffff_ffff;
    window[2] = 0;
    window[3] = 64'h7fff_ffff_ffff;
    out_reset_window.push_back(window);
  endtask

  task automatic close_output_reset(input longint asserted, input longint released);
    longint window [4];
    window[0] = asserted;
    window[1] = asserted + 24;
    window[2] = released;
    window[3] = released + 32;
    out_reset_window[out_reset_window.size() - 1] = window;
  endtask

  function automatic bit launch_masked(input longint cycle);
    foreach (out_reset_window[i])
      if (cycle >= out_reset_window[i][0] && cycle <= out_reset_window[i][3])
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic bit launch_forced_zero(input longint cycle);
    foreach (out_reset_window[i])
      if (cycle >= out_reset_window[i][1] && cycle <= out_reset_window[i][2])
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic bit byte_matches(input logic [7:0] seen, input logic [7:0] expected, input bit masked);
    if (seen == expected)
      return 1'b1;
    if (!masked)
      return 1'b0;
    return (seen[7:4] == expected[7:4] || seen[7:4] == 4'h0) && (seen[3:0] == expected[3:0] || seen[3:0] == 4'h0);
  endfunction

  task automatic sample_outputs();
    longint cycle;
    longint launch;
    logic [3:0] nibble [4];
    int index;
    cycle = now_cycle();
    launch = cycle - 1;
    nibble[0] = tx_link0;
    nibble[1] = tx_link1;
    nibble[2] = tx_link2;
    nibble[3] = tx_link3;

    if (tx_clock_check && tx_clk_last >= 0 && cycle - tx_clk_last != 2) begin
      if (!tx_clock_allowed(cycle, cycle - tx_clk_last))
        fail($sformatf("tx_clk period of %0d core cycles", cycle - tx_clk_last));
      else if (tx_clock_notes++ < 6)
        note($sformatf("tx_clk period of %0d core cycles, ending in cycle %0d, inside a lock or reset window",
                       cycle - tx_clk_last, cycle));
    end
    tx_clk_last = cycle;

    // The framer hunts again at every expected lock, so it follows the new phase at once
    foreach (rehunt_cycle[i])
      if (rehunt_cycle[i] > cycle - 2 && rehunt_cycle[i] <= cycle)
        for (int link = 0; link < 4; link++)
          out_nibble[link] = -1;

    for (int link = 0; link < 4; link++) begin
      out_shift[link] = {out_shift[link][11:0], nibble[link]};
      if (out_nibble[link] < 0) begin
        if (out_shift[link] == 16'hF628) begin
          out_start[link] = launch - 6;
          out_bytes[link][0] = 8'hF6;
          out_bytes[link][1] = 8'h28;
          out_nibble[link] = 4;
        end
        continue;
      end

      index = out_nibble[link];
      if (index % 2 == 0)
        out_high[link] = nibble[link];
      else
        out_bytes[link][index / 2] = {out_high[link], nibble[link]};
      out_nibble[link] = index + 1;

      // A frame whose framing word is gone is not followed; the framer hunts again
      if (index + 1 == 4 && !launch_masked(out_start[link]) && !launch_masked(out_start[link] + 6) &&
          (out_bytes[link][0] != 8'hF6 || out_bytes[link][1] != 8'h28)) begin
        out_framing_lost(link);
        out_nibble[link] = -1;
      end

      if (index + 1 == FRAME_NIBBLES) begin
        frame_launch[link] = out_start[link];
        frame_done[link] = 1'b1;
        frames_sampled++;
        out_nibble[link] = 0;
        out_start[link] = out_start[link] + FRAME_CYCLES;
      end
    end
  endtask

  always @(posedge tx_clk) sample_outputs();

  // A whole frame is checked by a block of its own in the same time step, before the next nibble
  // lands. Inlined into the sampler, the check would set up all of its locals on every tx_clk
  // edge, and as a waiting process it would be built without optimization (see the queries).
  always @(frames_sampled) begin
    /*verilator unroll_disable*/
    for (int link = 0; link < 4; link++)
      if (frame_done[link]) begin
        frame_done[link] = 1'b0;
        check_frame(link);
      end
  end

  function automatic int frame_of_launch(input int link, input longint launch);
    epoch_t epoch;
    longint nominal;
    int frame;
    int index;
    index = 0;
    for (int i = 0; i < epochs.size(); i++)
      if (epochs[i].first_cycle + epochs[i].offset <= launch)
        index = i;
    if (epochs.size() == 0)
      return -1;
    epoch = epochs[index];
    nominal = epoch.first_cycle + 2 + epoch.offset + link + 1 + pipeline_latency(link);
    frame = epoch.pulse + int'($floor(real'(launch - nominal) / FRAME_CYCLES + 0.5));
    return frame;
  endfunction

  // Only a framer that follows the expected phase reports a lost framing word
  task automatic out_framing_lost(input int link);
    int frame;
    frame = frame_of_launch(link, out_start[link]);
    if (frame >= 1 && frame < MAX_FRAMES && check_enable[frame] && out_start[link] == launch_cycle(link, frame))
      fail($sformatf("tx_link%0d lost its framing word at frame %0d", link, frame));
  endtask

  // Latency from the frame pulse: launch cycle of byte 0 minus the pulse's first cycle minus OFFSET.
  // Two synchronizer stages and the edge detector give 2, the counter runs OFFSET cycles to 0, and
  // the read of position l leaves 1 + 5 or 1 + 6 cycles later.
  localparam int NOMINAL_LATENCY [4] = '{8, 10, 10, 12};

  int latency_reference [4] = '{-1, -1, -1, -1};
  longint pin_latency_reference [2][4];
  int latency_last [4];
  longint pin_latency_last [2][4];
  bit latency_seen [4] = '{default: 1'b0};

  initial begin
    for (int plane = 0; plane < 2; plane++)
      for (int link = 0; link < 4; link++)
        pin_latency_reference[plane][link] = -1;
  end

  // Workload vectors
  bit workload_active = 1'b0;
  int workload_first = 3;
  int workload_frames = 4;
  logic [31:0] workload_expect [4 * FRAME_BYTES];
  longint workload_matched = 0;
  longint workload_model_mismatch = 0;
  logic [7:0] predicted_parity [4][5];
  bit predicted_parity_known [4][5] = '{default: '{default: 1'b0}};

  task automatic check_frame(input int link);
    int frame;
    longint launch;
    epoch_t epoch;
    int latency;
    int source [2];
    logic [7:0] expected;
    logic [7:0] data [2][SLOT_BYTES];
    logic [31:0] states;
    logic [31:0] kept;
    logic [7:0] parity [5];
    bit parity_ok [5];
    logic [7:0] model_byte;
    bit all_match;
    int plane;

    launch = frame_launch[link];
    frame = frame_of_launch(link, launch);
    if (frame < 1 || frame >= MAX_FRAMES) begin
      out_last_frame_start[link] = -1;
      return;
    end

    // Decisions up to this frame
    /*verilator unroll_disable*/
    for (int slot = 0; slot < 5; slot++)
      for (int f = base_frame[link][slot] + 1; f < frame; f++) begin
        base_states[link][slot] = decide(link, slot, f, base_states[link][slot]);
        base_frame[link][slot] = f;
      end

    if (!check_enable[frame]) begin
      /*verilator unroll_disable*/
      for (int slot = 0; slot < 5; slot++) begin
        base_states[link][slot] = decide(link, slot, frame, base_states[link][slot]);
        base_frame[link][slot] = frame;
        out_parity_known[link][slot] = 1'b0;
      end
      out_last_frame_start[link] = launch;
      return;
    end

    frames_checked++;
    frame_seen[frame] = frame_seen[frame] + 1;

    // Bytes launched in an output reset
    for (int index = 0; index < FRAME_BYTES; index++) begin
      out_masked[link][index] = launch_masked(launch + 4 * index) | launch_masked(launch + 4 * index + 2);
      if (out_masked[link][index] && out_bytes[link][index] != 8'h00 &&
          (launch_forced_zero(launch + 4 * index) || launch_forced_zero(launch + 4 * index + 2)))
        fail($sformatf("tx_link%0d byte %0d of frame %0d is %02h during the output reset", link, index, frame,
                       out_bytes[link][index]));
    end

    // Framing and reserved bytes
    if (!byte_matches(out_bytes[link][0], 8'hF6, out_masked[link][0]) ||
        !byte_matches(out_bytes[link][1], 8'h28, out_masked[link][1]))
      fail($sformatf("tx_link%0d frame %0d framing word %02h %02h", link, frame, out_bytes[link][0], out_bytes[link][1]));
    for (int index = 7; index < PAYLOAD_FIRST; index++)
      if (!byte_matches(out_bytes[link][index], 8'h00, out_masked[link][index])) begin
        fail($sformatf("tx_link%0d frame %0d reserved byte %0d is %02h", link, frame, index, out_bytes[link][index]));
        break;
      end

    // Regenerated BIP-8 of the previous output frame
    if (out_last_frame_start[link] == launch - FRAME_CYCLES)
      for (int slot = 0; slot < 5; slot++)
        if (out_parity_known[link][slot] && !byte_matches(out_bytes[link][2 + slot], out_parity[link][slot], out_masked[link][2 + slot]))
          fail($sformatf("tx_link%0d frame %0d BIP-8 of slot %0d is %02h, previous frame gives %02h",
                         link, frame, slot, out_bytes[link][2 + slot], out_parity[link][slot]));

    // Latency, against the pulse that set the counter phase
    epoch = epochs[epoch_for_frame(frame)];
    latency = int'(launch - (epoch.first_cycle + longint'(frame - epoch.pulse) * FRAME_CYCLES) - epoch.offset);
    latency_last[link] = latency;
    latency_seen[link] = 1'b1;
    if (latency != NOMINAL_LATENCY[link])
      fail($sformatf("tx_link%0d frame %0d starts %0d cycles after the pulse plus OFFSET, expected %0d",
                     link, frame, latency, NOMINAL_LATENCY[link]));
    /*verilator unroll_disable*/
    for (int p = 0; p < 2; p++) begin
      source[p] = input_frame(p, link, frame);
      pin_latency_last[p][link] = (source[p] >= 0) ? launch - input_start[p][link][source[p]] : -1;
    end

    // Expected payload of both planes
    /*verilator unroll_disable*/
    for (int slot = 0; slot < 5; slot++) begin
      /*verilator unroll_disable*/
      for (int p = 0; p < 2; p++)
        for (int j = 0; j < SLOT_BYTES; j++)
          data[p][j] = (source[p] >= 0) ? received_payload(p, link, source[p], 5 * j + slot) : 8'h00;

      states = decide(link, slot, frame, base_states[link][slot]);
      kept = '0;
      // Nested, because the simulator evaluates both sides of the && and would compare the slot
      // for all 32 states
      /*verilator unroll_disable*/
      for (int state = 0; state < 32; state++)
        if (states[state])
          if (slot_consistent(link, slot, frame, state / 16, data[state / 16]))
            kept[state] = 1'b1;

      if (kept == '0) begin
        fail($sformatf("tx_link%0d frame %0d slot %0d payload matches no allowed selection (states %08h): %s, %s",
                       link, frame, slot, states, slot_difference(link, slot, frame, 0, data[0]),
                       slot_difference(link, slot, frame, 1, data[1])));
        kept = states;
      end
      if (planes_of(kept) == 2'b11)
        ambiguous_decisions++;

      // What the formatter sent, for the next frame's BIP-8
      parity[slot] = 8'h00;
      parity_ok[slot] = 1'b1;
      for (int j = 0; j < SLOT_BYTES; j++) begin
        if (out_masked[link][PAYLOAD_FIRST + 5 * j + slot]) begin
          plane = (kept[15:0] != 0) ? 0 : 1;
          if (planes_of(kept) == 2'b11 || !(link_state[plane][link][frame] inside {LS_ALIVE, LS_ALIVE8, LS_MAYBE8}))
            parity_ok[slot] = 1'b0;
          else
            parity[slot] = parity[slot] ^ data[plane][j];
        end else begin
          parity[slot] = parity[slot] ^ out_bytes[link][PAYLOAD_FIRST + 5 * j + slot];
        end
      end

      // Which plane the output showed, for the tests
      if (planes_of(kept) != 2'b11) begin
        plane = (kept[15:0] != 0) ? 0 : 1;
        all_match = 1'b1;
        for (int j = 0; j < SLOT_BYTES; j++)
          if (out_bytes[link][PAYLOAD_FIRST + 5 * j + slot] != data[plane][j])
            all_match = 1'b0;
        observed[plane][link][frame] = all_match ? 2 : 1;
      end

      // Workload: the model's stream, and the bench's own prediction against it
      if (workload_active && frame >= workload_first && frame < workload_first + workload_frames) begin
        if (planes_of(states) == 2'b11 || states != kept) begin
          fail($sformatf("workload frame %0d slot %0d.%0d: the bench could not predict the selection", frame, link, slot));
          workload_model_mismatch++;
        end
        plane = (states[15:0] != 0) ? 0 : 1;
        model_byte = workload_byte(frame, link, 2 + slot);
        if (!predicted_parity_known[link][slot] || model_byte != predicted_parity[link][slot]) begin
          fail($sformatf("workload frame %0d link %0d BIP-8 of slot %0d: model %02h, bench %02h", frame, link, slot,
                         model_byte, predicted_parity[link][slot]));
          workload_model_mismatch++;
        end
        for (int j = 0; j < SLOT_BYTES; j++) begin
          model_byte = workload_byte(frame, link, PAYLOAD_FIRST + 5 * j + slot);
          if (model_byte != data[plane][j]) begin
            if (workload_model_mismatch < 5)
              fail($sformatf("workload frame %0d link %0d byte %0d: model %02h, bench %02h", frame, link,
                             PAYLOAD_FIRST + 5 * j + slot, model_byte, data[plane][j]));
            workload_model_mismatch++;
          end
        end
      end

      // The bench's own prediction of this frame's BIP-8
      predicted_parity_known[link][slot] = (planes_of(states) != 2'b11) &&
          (link_state[(states[15:0] != 0) ? 0 : 1][link][frame] inside {LS_ALIVE, LS_ALIVE8, LS_MAYBE8});
      predicted_parity[link][slot] = 8'h00;
      for (int j = 0; j < SLOT_BYTES; j++)
        predicted_parity[link][slot] = predicted_parity[link][slot] ^ data[(states[15:0] != 0) ? 0 : 1][j];

      base_states[link][slot] = kept;
      base_frame[link][slot] = frame;
    end

    for (int slot = 0; slot < 5; slot++) begin
      out_parity[link][slot] = parity[slot];
      out_parity_known[link][slot] = parity_ok[slot];
    end
    out_last_frame_start[link] = launch;

    if (workload_active && frame >= workload_first && frame < workload_first + workload_frames)
      for (int index = 0; index < FRAME_BYTES; index++)
        if (out_bytes[link][index] == workload_byte(frame, link, index))
          workload_matched++;
  endtask

  function automatic logic [7:0] workload_byte(input int frame, input int link, input int index);
    logic [31:0] word;
    word = workload_expect[(frame - workload_first) * FRAME_BYTES + index];
    return word[8 * link +: 8];
  endfunction

  // First payload byte of a slot that differs from a plane's, for messages
  function automatic string slot_difference(input int link, input int slot, input int frame, input int plane,
                                            input logic [7:0] data [SLOT_BYTES]);
    int index;
    for (int j = 0; j < SLOT_BYTES; j++) begin
      index = PAYLOAD_FIRST + 5 * j + slot;
      if (out_bytes[link][index] != data[j])
        return $sformatf("plane %s (state %0d) first differs at byte %0d launched in cycle %0d: %02h, expected %02h, output reset %0d",
                         plane == 0 ? "A" : "B", link_state[plane][link][frame], index,
                         launch_cycle(link, frame) + 4 * index, out_bytes[link][index], data[j],
                         out_masked[link][index]);
    end
    return $sformatf("plane %s matches", plane == 0 ? "A" : "B");
  endfunction

  // A slot's 810 payload bytes against one plane, with the all-ones rule for a link that is not alive
  function automatic bit slot_consistent(input int link, input int slot, input int frame, input int plane,
                                         input logic [7:0] data [SLOT_BYTES]);
    int state;
    int first_bad_data;
    int last_bad_ones;
    int split_low;
    int split_high;
    int low;
    int high;
    logic [7:0] seen;
    bit masked;
    longint cycle;

    state = link_state[plane][link][frame];
    first_bad_data = SLOT_BYTES;
    last_bad_ones = -1;
    for (int j = 0; j < SLOT_BYTES; j++) begin
      seen = out_bytes[link][PAYLOAD_FIRST + 5 * j + slot];
      masked = out_masked[link][PAYLOAD_FIRST + 5 * j + slot];
      if (first_bad_data == SLOT_BYTES && !byte_matches(seen, data[j], masked))
        first_bad_data = j;
      if (!byte_matches(seen, 8'hFF, masked))
        last_bad_ones = j;
    end

    case (state)
      LS_ALIVE, LS_ALIVE8, LS_MAYBE8: return first_bad_data == SLOT_BYTES;
      LS_DEAD: return last_bad_ones < 0;
      LS_DYING: begin
        split_low = 0;
        split_high = 0;
        /*verilator unroll_disable*/
        for (int j = 0; j < SLOT_BYTES; j++) begin
          cycle = read_cycle(link, frame, PAYLOAD_FIRST + 5 * j + slot);
          if (cycle < die_from[plane][link][frame])
            split_low = j + 1;
          if (cycle < die_until[plane][link][frame])
            split_high = j + 1;
        end
        low = (last_bad_ones + 1 > split_low) ? last_bad_ones + 1 : split_low;
        high = (first_bad_data < split_high) ? first_bad_data : split_high;
        return low <= high;
      end
      default: return first_bad_data == SLOT_BYTES || last_bad_ones < 0;
    endcase
  endfunction

  // Scoreboard queries from the test sequences are answered by one block, so the selection model
  // is built a few times only and not once per call. It is a block and not a waiting process,
  // because the bench build compiles long processes without optimization.
  localparam int QUERY_PLANES  = 1;
  localparam int QUERY_COUNTER = 2;

  int query_kind = 0;
  int query_frame;
  int query_pair;
  logic [1:0] query_planes [20];
  int query_range [4];

  always @(query_kind) begin
    if (query_kind == QUERY_PLANES) begin
      /*verilator unroll_disable*/
      for (int k = 0; k < 20; k++)
        query_planes[k] = planes_of(states_at(k / 5, k % 5, query_frame));
    end else if (query_kind == QUERY_COUNTER) begin
      monitor_range(query_pair, query_frame, query_range[0], query_range[1], query_range[2], query_range[3]);
    end
    query_kind = 0;
  end

  task automatic allowed_planes(input int frame, output logic [1:0] planes [20]);
    query_frame = frame;
    query_kind = QUERY_PLANES;
    wait (query_kind == 0);
    planes = query_planes;
  endtask

  task automatic counter_range(input int pair, input int last, output int sum_low, output int sum_high,
                               output int frames_low, output int frames_high);
    query_pair = pair;
    query_frame = last;
    query_kind = QUERY_COUNTER;
    wait (query_kind == 0);
    sum_low = query_range[0];
    sum_high = query_range[1];
    frames_low = query_range[2];
    frames_high = query_range[3];
  endtask

  // Selection register against the model, read after every slot's first payload byte, and
  // against the planes that a test expects where it gives them
  task automatic check_select(input int frame, input logic [19:0] expected = '0, input logic [19:0] mask = '0);
    logic [31:0] value;
    logic [1:0] planes;
    logic [1:0] allowed [20];
    reg_read(REG_SELECT, value);
    if (((value[19:0] ^ expected) & mask) != 0)
      fail($sformatf("SELECT reads 0x%05h in frame %0d, the test expects 0x%05h", value[19:0], frame, expected));
    allowed_planes(frame, allowed);
    /*verilator unroll_disable*/
    for (int link = 0; link < 4; link++)
      for (int slot = 0; slot < 5; slot++) begin
        planes = allowed[5 * link + slot];
        if (!planes[value[5 * link + slot]])
          fail($sformatf("SELECT slot %0d.%0d reads plane %s in frame %0d, model allows %b",
                         link, slot, value[5 * link + slot] ? "B" : "A", frame, planes));
      end
    if (value[31:20] != 0)
      fail($sformatf("SELECT unused bits read 0x%08h", value));
  endtask

  // Latency print and comparison with the first measurement of the run
  task automatic check_latency(input string label, input bit pins_too);
    string line;
    line = $sformatf("latency %s:", label);
    for (int link = 0; link < 4; link++) begin
      if (!latency_seen[link]) begin
        fail($sformatf("latency %s: no checked frame on tx_link%0d", label, link));
        continue;
      end
      line = {line, $sformatf(" link%0d %0d", link, latency_last[link])};
      if (latency_reference[link] < 0)
        latency_reference[link] = latency_last[link];
      else if (latency_reference[link] != latency_last[link])
        fail($sformatf("latency %s: tx_link%0d %0d cycles, first measured %0d", label, link,
                       latency_last[link], latency_reference[link]));
      for (int plane = 0; plane < 2; plane++) begin
        if (!pins_too || pin_latency_last[plane][link] < 0)
          continue;
        line = {line, $sformatf(" %s%0d->out %0d", plane == 0 ? "A" : "B", link, pin_latency_last[plane][link])};
        if (pin_latency_reference[plane][link] < 0)
          pin_latency_reference[plane][link] = pin_latency_last[plane][link];
        else if (pin_latency_reference[plane][link] != pin_latency_last[plane][link])
          fail($sformatf("latency %s: %s%0d pin to pin %0d cycles, first measured %0d", label,
                         plane == 0 ? "A" : "B", link, pin_latency_last[plane][link], pin_latency_reference[plane][link]));
      end
    end
    note(line);
  endtask

  task automatic clear_latency_seen();
    for (int link = 0; link < 4; link++)
      latency_seen[link] = 1'b0;
  endtask

  // Monitor counters: range of the sum and errored-frame count of a pair over a span of frames
  int monitor_from [$];
  longint monitor_clear_cycle [$];

  task automatic monitor_cleared(input longint cycle);
    int first;
    first = MAX_FRAMES;
    /*verilator unroll_disable*/
    for (int frame = 1; frame < MAX_FRAMES; frame++)
      if (frame_zero(frame) + 20 > cycle + 100) begin
        first = frame;
        break;
      end
    monitor_from.push_back(first);
    monitor_clear_cycle.push_back(cycle);
  endtask

  function automatic void monitor_range(input int pair, input int last, output int sum_low, output int sum_high,
                                        output int frames_low, output int frames_high);
    int plane;
    int link;
    int slot;
    int first;
    int low;
    int high;
    plane = pair / 20;
    link = (pair % 20) / 5;
    slot = pair % 5;
    first = (monitor_from.size() > 0) ? monitor_from[monitor_from.size() - 1] : 1;
    sum_low = 0;
    sum_high = 0;
    frames_low = 0;
    frames_high = 0;
    /*verilator unroll_disable*/
    for (int frame = first; frame <= last; frame++) begin
      count_range(plane, link, slot, frame, low, high);
      sum_low += low;
      sum_high += high;
      frames_low += (low > 0) ? 1 : 0;
      frames_high += (high > 0) ? 1 : 0;
    end
  endfunction

  // Read MON and MON_HIGH of a pair: the pair as of a whole number of walks, never a mixture
  longint counter_read_cycle;

  task automatic check_counter(input int pair, output logic [31:0] sum_seen, output logic [31:0] frames_seen);
    logic [31:0] sum;
    logic [31:0] frames;
    longint read_from;
    int newest;
    int oldest;
    int sum_low;
    int sum_high;
    int frames_low;
    int frames_high;
    bit ok;
    reg_read(REG_MON + 7'(pair), sum);
    read_from = spi_bit40_cycle;
    counter_read_cycle = read_from;
    reg_read(REG_MON_HIGH, frames);
    sum_seen = sum;
    frames_seen = frames;
    newest = 0;
    oldest = 0;
    /*verilator unroll_disable*/
    for (int frame = 1; frame < MAX_FRAMES; frame++) begin
      if (frame_zero(frame) + 20 <= read_from + 80)
        newest = frame;
      if (frame_zero(frame) + 600 <= read_from)
        oldest = frame;
    end
    ok = 1'b0;
    /*verilator unroll_disable*/
    for (int frame = oldest; frame <= newest; frame++) begin
      counter_range(pair, frame, sum_low, sum_high, frames_low, frames_high);
      if (sum >= sum_low && sum <= sum_high && frames >= frames_low && frames <= frames_high)
        ok = 1'b1;
    end
    if (!ok) begin
      counter_range(pair, newest, sum_low, sum_high, frames_low, frames_high);
      fail($sformatf("MON pair %0d reads sum %0d over %0d frames, expected %0d..%0d over %0d..%0d (frames %0d to %0d)",
                     pair, sum, frames, sum_low, sum_high, frames_low, frames_high, oldest, newest));
    end
  endtask

  task automatic check_all_counters();
    logic [31:0] sum;
    logic [31:0] frames;
    /*verilator unroll_disable*/
    for (int pair = 0; pair < 40; pair++)
      check_counter(pair, sum, frames);
  endtask

  task automatic finish_checks();
    string line;
    line = "links checked per frame:";
    for (int frame = 0; frame < MAX_FRAMES; frame++)
      if (frame_seen[frame] != 0)
        line = {line, $sformatf(" %0d:%0d", frame, frame_seen[frame])};
    note(line);
    note($sformatf("%0d output frames checked, %0d slot decisions left open", frames_checked, ambiguous_decisions));
    for (int frame = 1; frame <= last_frame_waited && frame < MAX_FRAMES; frame++)
      if (check_enable[frame] && frame_seen[frame] != 4)
        fail($sformatf("output frame %0d was found on %0d of the four links", frame, frame_seen[frame]));
    if (frames_checked == 0)
      fail("no output frame was checked");
  endtask
