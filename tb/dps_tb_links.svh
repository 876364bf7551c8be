// Clocks, fabric link transmitters and the frame pulse

  // Clocks
  real period_ns = 7.14;
  real half_ns   = 3.57;
  real rx_phase_ns [2] = '{2.30, 9.10};
  logic rx_gen [2] = '{1'b0, 1'b0};
  bit rx_run [2] = '{1'b1, 1'b1};

  assign rxa_clk = rx_gen[0] & rx_run[0];
  assign rxb_clk = rx_gen[1] & rx_run[1];

  // The receive clocks take four core half periods, counted in whole picoseconds like the core
  // half period, so that the two stay frequency-locked for the whole run.
  task automatic setup_clocks();
    real requested;
    int half_ps;
    requested = 7.14;
    void'($value$plusargs("period_ns=%f", requested));
    half_ps = $rtoi(requested * 500.0 + 0.5);
    half_ns = half_ps / 1000.0;
    period_ns = 2.0 * half_ns;
  endtask

  task automatic run_core_clock();
    forever begin
      #(half_ns);
      clk_core = ~clk_core;
    end
  endtask

  // Each plane's clock process also drives its links. A nibble is launched on the first core
  // clock edge at least 2.0 ns after the receive edge, which keeps it inside the 2.0 to 6.0 ns of
  // the link timing, and the clock falls on the core clock edge nearest its half period (a high
  // time of 37.5 to 62.5%). Only the rising edge times the links, and neither step then costs the
  // simulator a time step of its own.
  task automatic run_rx_clock(input int plane);
    int phase_ps;
    int half_ps;
    int launch_ps;
    int fall_ps;
    phase_ps = $rtoi(rx_phase_ns[plane] * 1000.0 + 0.5);
    half_ps = $rtoi(half_ns * 1000.0 + 0.5);
    launch_ps = next_core_edge_ps(phase_ps + 2000, half_ps) - phase_ps;
    fall_ps = next_core_edge_ps(phase_ps + 2 * half_ps - half_ps / 2, half_ps) - phase_ps;
    #(rx_phase_ns[plane]);
    forever begin
      rx_gen[plane] = 1'b1;
      drive_plane(plane);
      #(launch_ps / 1000.0);
      if (launch_due[plane])
        for (int link = 0; link < 4; link++)
          rx_link[plane][link] = launch_nibble[plane][link];
      if (fall_ps > launch_ps)
        #((fall_ps - launch_ps) / 1000.0);
      rx_gen[plane] = 1'b0;
      #((4 * half_ps - fall_ps) / 1000.0);
    end
  endtask

  // Time of the first core clock edge, rising or falling, at or after a time in picoseconds
  function automatic int next_core_edge_ps(input int time_ps, input int half_ps);
    return ((time_ps + half_ps - 1) / half_ps) * half_ps;
  endfunction

  // Core cycle n is the one that starts at the n-th rising edge of clk_core
  function automatic longint now_cycle();
    return longint'($floor(($realtime - half_ns) / period_ns + 0.001));
  endfunction

  function automatic longint cycle_of(input real time_ns);
    return longint'($floor((time_ns - half_ns) / period_ns + 0.001));
  endfunction

  function automatic real edge_time(input longint cycle);
    return half_ns + real'(cycle) * period_ns;
  endfunction

  // Wait for the falling edge in the middle of the given cycle
  task automatic wait_cycle(input longint cycle);
    real target;
    target = edge_time(cycle) + half_ns;
    if (target > $realtime)
      #(target - $realtime);
  endtask

  task automatic wait_cycles(input int count);
    #(real'(count) * period_ns);
  endtask

  // The plane is spelt out in each wait, because an event that names a task's argument gets its
  // own trigger at every call, and the simulator polls every trigger in every delta cycle
  task automatic wait_rx_fall(input int plane);
    if (plane == PLANE_A)
      @(negedge rx_gen[PLANE_A]);
    else
      @(negedge rx_gen[PLANE_B]);
  endtask

  // Stop or restart a receive clock while its generator is low, so no pulse is cut short
  task automatic set_rx_clock(input int plane, input bit running);
    wait_rx_fall(plane);
    #(1.0);
    rx_run[plane] = running;
  endtask

  // Drop a number of whole receive clock pulses
  task automatic pause_rx_clock(input int plane, input int pulses);
    set_rx_clock(plane, 1'b0);
    repeat (pulses - 1)
      wait_rx_fall(plane);
    set_rx_clock(plane, 1'b1);
  endtask

  // Payload content, shared with the reference model
  function automatic logic [31:0] mix32(input logic [31:0] value);
    logic [31:0] x;
    x = value;
    x = x ^ (x >> 16);
    x = x * 32'h7feb352d;
    x = x ^ (x >> 15);
    x = x * 32'h846ca68b;
    x = x ^ (x >> 16);
    return x;
  endfunction

  int unsigned payload_seed = 32'h5eed_0001;

  // Bytes 0x28 and 0x62 are replaced so that no payload holds the framing nibbles F, 6, 2, 8
  // at any nibble phase, which would make a hunting receiver lock in the wrong place.
  function automatic logic [7:0] payload_byte(input int plane, input int link, input int frame, input int index);
    logic [31:0] key;
    logic [7:0] value;
    key = payload_seed ^ (32'(plane) << 31) ^ (32'(link) << 29) ^ ((32'(frame) & 32'h1fff) << 16) ^ 32'(index);
    value = mix32(key)[15:8];
    if (value == 8'h28 || value == 8'h62)
      value = value ^ 8'h01;
    return value;
  endfunction

  // Error plan
  logic [7:0] bip_error [longint];
  logic [7:0] payload_error [longint];
  int payload_error_position [longint];
  logic [7:0] framing_error [longint];

  function automatic longint error_key(input int plane, input int link, input int frame, input int slot);
    return ((longint'(plane) * 4 + link) * 4096 + frame) * 8 + slot;
  endfunction

  function automatic logic [7:0] bip_flip(input int plane, input int link, input int frame, input int slot);
    longint key;
    key = error_key(plane, link, frame, slot);
    return bip_error.exists(key) ? bip_error[key] : 8'h00;
  endfunction

  function automatic logic [7:0] payload_flip(input int plane, input int link, input int frame, input int slot);
    longint key;
    key = error_key(plane, link, frame, slot);
    return payload_error.exists(key) ? payload_error[key] : 8'h00;
  endfunction

  task automatic add_bip_error(input int plane, input int link, input int frame, input int slot, input logic [7:0] mask);
    bip_error[error_key(plane, link, frame, slot)] = mask;
  endtask

  task automatic add_payload_error(input int plane, input int link, input int frame, input int slot,
                                   input int position, input logic [7:0] mask);
    longint key;
    key = error_key(plane, link, frame, slot);
    payload_error[key] = mask;
    payload_error_position[key] = position;
  endtask

  // Bit errors the receiver sees in the BIP word of this frame
  function automatic int expected_count(input int plane, input int link, input int frame, input int slot);
    logic [7:0] flips;
    flips = bip_flip(plane, link, frame, slot);
    if (frame > 0)
      flips = flips ^ payload_flip(plane, link, frame - 1, slot);
    return $countones(flips);
  endfunction

  // Payload byte as received, errors included
  function automatic logic [7:0] received_payload(input int plane, input int link, input int frame, input int index);
    logic [7:0] value;
    longint key;
    int slot;
    slot = index % 5;
    value = payload_byte(plane, link, frame, index);
    key = error_key(plane, link, frame, slot);
    if (payload_error.exists(key) && payload_error_position[key] == index / 5)
      value = value ^ payload_error[key];
    return value;
  endfunction

  // Transmitters
  longint rx_tick [2] = '{0, 0};
  longint link_start [2][4];
  longint input_start [2][4][MAX_FRAMES + 2];
  logic [7:0] tx_byte [2][4];
  logic [7:0] parity_sum [2][4][5];
  logic [7:0] parity_last [2][4][5];

  initial begin
    for (int plane = 0; plane < 2; plane++)
      for (int link = 0; link < 4; link++) begin
        link_start[plane][link] = 64'h7fff_ffff_ffff;
        rx_link[plane][link] = 4'h0;
        for (int frame = 0; frame < MAX_FRAMES + 2; frame++)
          input_start[plane][link][frame] = 64'h7fff_ffff_ffff;
        for (int slot = 0; slot < 5; slot++) begin
          parity_sum[plane][link][slot] = 8'h00;
          parity_last[plane][link][slot] = 8'h00;
        end
      end
  end

  function automatic logic [7:0] next_byte(input int plane, input int link, input int frame, input int index);
    logic [7:0] value;
    int slot;
    if (index == 0) begin
      for (int s = 0; s < 5; s++) begin
        parity_last[plane][link][s] = (frame == 0) ? 8'h00 : parity_sum[plane][link][s];
        parity_sum[plane][link][s] = 8'h00;
      end
    end

    if (index == 0) begin
      value = 8'hF6;
      if (framing_error.exists(error_key(plane, link, frame, 0)))
        value = value ^ framing_error[error_key(plane, link, frame, 0)];
    end else if (index == 1) begin
      value = 8'h28;
    end else if (index < 7) begin
      value = parity_last[plane][link][index - 2] ^ bip_flip(plane, link, frame, index - 2);
    end else if (index < PAYLOAD_FIRST) begin
      value = 8'h00;
    end else begin
      slot = (index - PAYLOAD_FIRST) % 5;
      value = payload_byte(plane, link, frame, index - PAYLOAD_FIRST);
      parity_sum[plane][link][slot] = parity_sum[plane][link][slot] ^ value;
      value = received_payload(plane, link, frame, index - PAYLOAD_FIRST);
    end
    return value;
  endfunction

  // A plane whose clock stops either pauses its stream with it, as when the fabric card's own
  // clock fails, or keeps sending in time, as when only the forwarded clock is lost.
  bit pause_on_stop [2] = '{1'b0, 1'b0};
  longint paused_ticks [2] = '{0, 0};

  // One nibble per edge, launched by the clock process and sampled at the next running edge
  logic [3:0] launch_nibble [2][4];
  bit launch_due [2] = '{1'b0, 1'b0};

  task automatic drive_plane(input int plane);
    logic [3:0] nibble [4];
    longint position;
    int frame;
    int index;
    bit running;
    running = rx_run[plane];
    launch_due[plane] = running;
    if (!running && pause_on_stop[plane]) begin
      paused_ticks[plane]++;
      rx_tick[plane]++;
      return;
    end
    /*verilator unroll_disable*/
    for (int link = 0; link < 4; link++) begin
      position = rx_tick[plane] - paused_ticks[plane] - link_start[plane][link];
      nibble[link] = 4'h0;
      if (position >= 0) begin
        frame = int'(position / FRAME_NIBBLES);
        index = int'(position % FRAME_NIBBLES);
        if (index % 2 == 0) begin
          tx_byte[plane][link] = next_byte(plane, link, frame, index / 2);
          nibble[link] = tx_byte[plane][link][7:4];
          if (index == 0 && frame < MAX_FRAMES + 2)
            input_start[plane][link][frame] = cycle_of($realtime + 2.0 * period_ns);
        end else begin
          nibble[link] = tx_byte[plane][link][3:0];
        end
      end
    end
    rx_tick[plane]++;
    launch_nibble[plane] = nibble;
  endtask

  // Start of an input frame in core cycles, extrapolated from the last one sent
  function automatic longint predicted_start(input int plane, input int link, input int frame);
    int last;
    last = -1;
    for (int i = 0; i < MAX_FRAMES + 2; i++)
      if (input_start[plane][link][i] != 64'h7fff_ffff_ffff)
        last = i;
    if (frame <= last)
      return input_start[plane][link][frame];
    if (last < 0)
      return cycle_of(start_sample_time(plane, link_start[plane][link] + paused_ticks[plane])) + longint'(frame) * FRAME_CYCLES;
    return input_start[plane][link][last] + longint'(frame - last) * FRAME_CYCLES;
  endfunction

  // Time of the receive edge that samples nibble 0 of frame 0, for a launch tick
  function automatic real start_sample_time(input int plane, input longint launch_tick);
    return rx_phase_ns[plane] + real'(launch_tick + 1) * 2.0 * period_ns;
  endfunction

  // Frame 0 of a link is sampled at the first receive edge at or after the given time
  task automatic place_link(input int plane, input int link, input real time_ns);
    longint sample_edge;
    sample_edge = longint'($ceil((time_ns - rx_phase_ns[plane]) / (2.0 * period_ns) - 0.0001));
    link_start[plane][link] = sample_edge - 1;
  endtask

  // Frame pulse
  bit pulse_enable = 1'b0;
  int pulse_next = 1;
  longint pulse_base = 0;
  longint pulse_shift = 0;
  int pulse_jitter [int];
  longint pulse_cycle [int];

  function automatic longint pulse_nominal(input int index);
    return pulse_base + longint'(index) * FRAME_CYCLES + pulse_shift;
  endfunction

  function automatic longint pulse_target(input int index);
    longint target;
    target = pulse_nominal(index);
    if (pulse_jitter.exists(index))
      target = target + pulse_jitter[index];
    return target;
  endfunction

  // The pulse rises half a cycle before the edge it is first sampled on. Its time is taken
  // again 200 cycles ahead, so a move set during the frame before still applies.
  task automatic run_pulses();
    longint target;
    forever begin
      wait (pulse_enable);
      target = pulse_target(pulse_next);
      if (target <= now_cycle() + 1) begin
        pulse_next++;
        continue;
      end
      wait_cycle(target - 200);
      target = pulse_target(pulse_next);
      wait_cycle(target - 1);
      if (!pulse_enable)
        continue;
      frame_pulse = 1'b1;
      pulse_cycle[pulse_next] = target;
      wait_cycles(4);
      frame_pulse = 1'b0;
      pulse_next++;
    end
  endtask
