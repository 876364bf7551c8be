// Test sequences

  typedef struct {
    int offset;
    int grid_offset;
    int distance;
    real skew_ns [2][4];
    bit skew_from_a0;
    bit first_nibble;
    logic [31:0] sel_cfg;
    bit plane_running [2];
  } setup_t;

  function automatic setup_t default_setup();
    setup_t setup;
    setup.offset = 600;
    setup.grid_offset = -1;
    setup.distance = 120;
    for (int plane = 0; plane < 2; plane++)
      for (int link = 0; link < 4; link++)
        setup.skew_ns[plane][link] = 100.0 * (3 * link + plane);
    setup.skew_from_a0 = 1'b0;
    setup.first_nibble = 1'b0;
    setup.sel_cfg = 32'h0000_FF00;
    setup.plane_running[0] = 1'b1;
    setup.plane_running[1] = 1'b1;
    return setup;
  endfunction

  setup_t workload_setup;
  longint reset_release_cycle;
  int current_offset;

  localparam int STATUS_LOCKED = 0;
  localparam int STATUS_BUSY   = 1;

  function automatic int link_bit(input int plane, input int link);
    return 4 * plane + link;
  endfunction

  // Clock phases are fixed before the clocks start
  task automatic prepare_test();
    case (test_name)
      "workload": load_workload(workload_setup);
      "skew": begin
        rx_phase_ns[0] = 2.30;
        rx_phase_ns[1] = 3.50;
      end
      "latency": begin
        rx_phase_ns[0] = 4.10;
        rx_phase_ns[1] = 4.10;
      end
      default: ;
    endcase
  endtask

  // Chip reset

  task automatic pulse_reset(input int hold);
    wait_cycle(now_cycle());
    rst_n = 1'b0;
    wait_cycles(hold);
    rst_n = 1'b1;
    reset_release_cycle = now_cycle() + 1;
    reset_config_log();
  endtask

  // Link placement after a reset. The first nibble test puts the framing word of A0 on the first
  // nibble that the receiver may take (the third edge after rst_n rises) and that of A1 one edge
  // earlier, while the receiver is still in reset.
  task automatic place_links(input setup_t setup);
    real first;
    real rise;
    longint first_edge;
    first = edge_time(reset_release_cycle + 60);
    if (setup.skew_from_a0) begin
      place_link(PLANE_A, 0, first);
      first = start_sample_time(PLANE_A, link_start[PLANE_A][0]);
    end
    for (int plane = 0; plane < 2; plane++)
      for (int link = 0; link < 4; link++)
        place_link(plane, link, first + setup.skew_ns[plane][link]);
    if (setup.first_nibble) begin
      rise = edge_time(reset_release_cycle - 1) + half_ns;
      first_edge = longint'($ceil((rise - rx_phase_ns[PLANE_A]) / (2.0 * period_ns)));
      link_start[PLANE_A][0] = first_edge + 1;
      link_start[PLANE_A][1] = first_edge;
    end
  endtask

  // Words of the frame nearest the read that the core sees at a byte-0 read, for a visibility
  // lag of 2 to 4 cycles after the write edge. A byte is written on the fourth receive edge after
  // its low nibble. Negative when the frame start is still ahead.
  function automatic int seen_distance(input int plane, input int link, input longint read_at, input int lag);
    real first;
    real frame_time;
    int frame;
    int distance;
    real write_time;
    first = start_sample_time(plane, link_start[plane][link] + paused_ticks[plane]);
    frame_time = FRAME_CYCLES * period_ns;
    frame = int'($floor((edge_time(read_at) - first) / frame_time + 0.5));
    first = first + real'(frame) * frame_time;
    distance = -60;
    for (int index = -60; index < 300; index++) begin
      write_time = first + real'(2 * index + 1 + 4) * 2.0 * period_ns;
      if (cycle_of(write_time) + lag > read_at)
        break;
      distance = index + 1;
    end
    return distance;
  endfunction

  // Whether a link passes its byte-0 checks in a frame under a given OFFSET. The distance is taken
  // in the cycle in which the macro samples the read, one after the read is issued.
  function automatic int window_state(input int plane, input int link, input int frame, input int offset);
    longint read_at;
    int low;
    int high;
    read_at = pulse_nominal(frame) + 3 + offset + link;
    low = seen_distance(plane, link, read_at, 4);
    high = seen_distance(plane, link, read_at, 2);
    if (high < 8 || low > 248)
      return LS_DEAD;
    if (low >= 8 && high <= 248)
      return LS_ALIVE;
    return LS_UNKNOWN;
  endfunction

  task automatic report_distances(input int frame, input int offset);
    string line;
    longint read_at;
    line = $sformatf("words seen at the byte-0 read of frame %0d, OFFSET %0d:", frame, offset);
    /*verilator unroll_disable*/
    for (int plane = 0; plane < 2; plane++)
      for (int link = 0; link < 4; link++) begin
        read_at = pulse_nominal(frame) + 3 + offset + link;
        line = {line, $sformatf(" %s%0d %0d..%0d", plane == 0 ? "A" : "B", link,
                                seen_distance(plane, link, read_at, 4), seen_distance(plane, link, read_at, 2))};
      end
    note(line);
  endtask

  // Frame 1 is the first one written. Its start is read in counter frame 1 only when the
  // frame-start notice comes after the lock, about 16 cycles after the first nibble is sampled.
  function automatic bit notice_after_lock(input int plane, input int link);
    longint notice;
    notice = predicted_start(plane, link, 1) + 16;
    return notice > pulse_nominal(1) + 4;
  endfunction

  // Start-up after a chip reset: frame 0 in presync, frame 1 written with its BIP marked invalid,
  // frame 2 and later clean where the window allows
  task automatic begin_traffic(input setup_t setup);
    int state;
    current_offset = setup.offset;
    pulse_base = cycle_of(start_sample_time(PLANE_A, link_start[PLANE_A][0])) + 4 * setup.distance - 2 -
                 ((setup.grid_offset >= 0) ? setup.grid_offset : setup.offset);
    pulse_next = 1;
    expect_lock(1, setup.offset);

    reg_write(REG_OFFSET, 32'(setup.offset));
    reg_write(REG_SEL_CFG, setup.sel_cfg);
    pulse_enable = 1'b1;

    /*verilator unroll_disable*/
    for (int plane = 0; plane < 2; plane++)
      for (int link = 0; link < 4; link++) begin
        if (!setup.plane_running[plane]) begin
          set_link_state(plane, link, 1, MAX_FRAMES - 1, LS_DEAD);
          continue;
        end
        state = window_state(plane, link, 2, setup.offset);
        set_link_state(plane, link, 2, MAX_FRAMES - 1, state);
        if (state == LS_ALIVE)
          state = notice_after_lock(plane, link) ? LS_ALIVE8 : LS_UNKNOWN;
        set_link_state(plane, link, 1, 1, state);
      end
    enable_checks(1, MAX_FRAMES - 1);
    monitor_cleared(reset_release_cycle);
    tx_clock_check = 1'b1;
    report_distances(2, setup.offset);
  endtask

  task automatic start_chip(input setup_t setup);
    for (int plane = 0; plane < 2; plane++)
      rx_run[plane] = setup.plane_running[plane];
    pulse_reset(8);
    place_links(setup);
    begin_traffic(setup);
  endtask

  // Schedule helpers

  task automatic plane_dies(input int plane, input longint from, input longint latest);
    /*verilator unroll_disable*/
    for (int link = 0; link < 4; link++)
      link_dies(plane, link, from, latest);
  endtask

  // A receiver hunting from a cycle: presync on the next whole framing word, then that frame's
  // successor is written from byte 0 and read at the next byte-0 read after its notice
  function automatic int rejoin_frame(input int plane, input int link, input longint hunt_from);
    int first;
    first = 0;
    while (predicted_start(plane, link, first) < hunt_from + 4)
      first++;
    /*verilator unroll_disable*/
    for (int frame = 1; frame < MAX_FRAMES; frame++)
      if (read_cycle(link, frame, 0) >= predicted_start(plane, link, first + 1) + 20)
        return frame;
    return MAX_FRAMES;
  endfunction

  // Dead up to the frame in which the first frame written is read, whose BIP-8 is marked invalid
  task automatic plane_rejoins(input int plane, input longint hunt_from, input int first_unknown);
    int frame;
    /*verilator unroll_disable*/
    for (int link = 0; link < 4; link++) begin
      frame = rejoin_frame(plane, link, hunt_from);
      set_link_state(plane, link, first_unknown, frame - 1, LS_DEAD);
      set_link_state(plane, link, frame, frame, LS_UNKNOWN);
      set_link_state(plane, link, frame + 1, MAX_FRAMES - 1, LS_ALIVE);
    end
  endtask

  function automatic int frame_at(input longint cycle);
    /*verilator unroll_disable*/
    for (int frame = 1; frame < MAX_FRAMES; frame++)
      if (frame_zero(frame) + FRAME_CYCLES > cycle)
        return frame;
    return MAX_FRAMES;
  endfunction

  // Register checks against the schedule

  task automatic check_status(input int frame, input bit locked, input string what);
    logic [31:0] value;
    logic [7:0] alive;
    logic [7:0] care;
    int state;
    reg_read(REG_STATUS, value);
    alive = '0;
    care = '0;
    for (int plane = 0; plane < 2; plane++)
      for (int link = 0; link < 4; link++) begin
        state = link_state[plane][link][frame];
        if (state inside {LS_ALIVE, LS_ALIVE8, LS_MAYBE8, LS_DEAD})
          care[link_bit(plane, link)] = 1'b1;
        if (state inside {LS_ALIVE, LS_ALIVE8, LS_MAYBE8})
          alive[link_bit(plane, link)] = 1'b1;
      end
    if (value[STATUS_LOCKED] !== locked)
      fail($sformatf("%s: STATUS locked is %b", what, value[STATUS_LOCKED]));
    if ((value[9:2] & care) !== (alive & care))
      fail($sformatf("%s: STATUS link alive is %08b, expected %08b under %08b", what, value[9:2], alive, care));
    if ((value[17:10] & alive) !== alive)
      fail($sformatf("%s: STATUS receiver in sync is %08b with links %08b alive", what, value[17:10], alive));
  endtask

  task automatic clear_alarms();
    reg_write(REG_ALARM, 32'hF_FFFF);
  endtask

  task automatic check_alarm(input logic [31:0] expected, input logic [31:0] mask, input string what);
    reg_expect(REG_ALARM, expected, mask, what);
  endtask

  function automatic logic [31:0] window_alarms(input logic [7:0] links);
    return 32'(links) << 10;
  endfunction

  function automatic logic [31:0] lost_alarms(input logic [7:0] links);
    return 32'(links) << 2;
  endfunction

  function automatic logic [7:0] links_in_state(input int frame, input int state);
    logic [7:0] links;
    links = '0;
    for (int plane = 0; plane < 2; plane++)
      for (int link = 0; link < 4; link++)
        if (link_state[plane][link][frame] == state)
          links[link_bit(plane, link)] = 1'b1;
    return links;
  endfunction

  task automatic clear_counters_at(input int frame);
    wait_frame_point(frame, 9000);
    reg_write(REG_CTRL, CTRL_CNT_CLR);
    monitor_cleared(spi_bit0_cycle);
  endtask

  // Every output frame of a frame index is checked by the start of the next frame plus a margin
  task automatic wait_checked(input int frame);
    wait_frame_point(frame + 1, 40);
    if (frame > last_frame_waited)
      last_frame_waited = frame;
  endtask

  task automatic bip_errors(input int plane, input int link, input int frame, input logic [7:0] masks [5]);
    for (int slot = 0; slot < 5; slot++)
      if (masks[slot] != 0)
        add_bip_error(plane, link, frame, slot, masks[slot]);
  endtask

  task automatic plane_errors(input int plane, input int frame, input logic [7:0] mask);
    for (int link = 0; link < 4; link++)
      for (int slot = 0; slot < 5; slot++)
        add_bip_error(plane, link, frame, slot, mask);
  endtask

  task automatic write_force(input logic [1:0] codes [20]);
    logic [31:0] low;
    logic [31:0] high;
    low = '0;
    high = '0;
    for (int k = 0; k < 16; k++)
      low[2 * k +: 2] = codes[k];
    for (int k = 16; k < 20; k++)
      high[2 * (k - 16) +: 2] = codes[k];
    reg_write(REG_FORCE_LO, low);
    reg_write(REG_FORCE_HI, high);
  endtask

  task automatic force_all(input logic [1:0] code);
    logic [1:0] codes [20];
    for (int k = 0; k < 20; k++)
      codes[k] = code;
    write_force(codes);
  endtask

  // Software relock at a new OFFSET: the next pulse locks, the frame in flight is cut short, and
  // every link stops being alive and reloads at its next byte-0 read
  task automatic relock_to(input int frame, input int counter, input int offset);
    wait_frame_point(frame, counter);
    reg_write(REG_OFFSET, 32'(offset));
    reg_write(REG_CTRL, CTRL_RELOCK);
    expect_lock(frame + 1, offset);
    current_offset = offset;
    disable_checks(frame, frame);
    /*verilator unroll_disable*/
    for (int plane = 0; plane < 2; plane++)
      for (int link = 0; link < 4; link++) begin
        set_link_state(plane, link, frame + 1, MAX_FRAMES - 1, window_state(plane, link, frame + 1, offset));
      end
  endtask

  // Workload

  logic [63:0] workload_plan [4096];
  logic [63:0] workload_counts [40];

  task automatic load_workload(output setup_t setup);
    logic [63:0] entry;
    int kind;
    int key;
    longint value;
    int plane;
    int link;
    int slot;
    int frame;
    int position;
    logic [7:0] mask;

    setup = default_setup();
    for (int plane_index = 0; plane_index < 2; plane_index++)
      for (int link_index = 0; link_index < 4; link_index++)
        setup.skew_ns[plane_index][link_index] = 0.0;
    for (int i = 0; i < $size(workload_plan); i++)
      workload_plan[i] = '1;
    $readmemh("tests/cases/workload_plan.hex", workload_plan);
    $readmemh("tests/cases/workload_expect.hex", workload_expect);
    $readmemh("tests/cases/workload_counts.hex", workload_counts);

    for (int i = 0; i < $size(workload_plan); i++) begin
      entry = workload_plan[i];
      if (entry == '1)
        break;
      kind = int'(entry[63:60]);
      if (kind == 4'hE) begin
        key = int'(entry[59:48]);
        value = longint'(entry[47:0]);
        case (key)
          1: payload_seed = 32'(value);
          2: setup.offset = int'(value);
          3: setup.distance = int'(value);
          4: setup.sel_cfg = 32'(value);
          5: workload_first = int'(value);
          6: workload_frames = int'(value);
          default:
            if (key >= 'h10 && key < 'h18)
              setup.skew_ns[(key - 'h10) / 4][(key - 'h10) % 4] = real'(value) / 1000.0;
            else if (key >= 'h20 && key < 'h22)
              rx_phase_ns[key - 'h20] = real'(value) / 1000.0;
        endcase
        continue;
      end
      plane = int'(entry[59:56]);
      link = int'(entry[55:52]);
      slot = int'(entry[51:48]);
      frame = int'(entry[47:32]);
      position = int'(entry[31:16]);
      mask = entry[15:8];
      if (kind == 1)
        add_bip_error(plane, link, frame, slot, mask);
      else if (kind == 2)
        add_payload_error(plane, link, frame, slot, position, mask);
      else
        fail($sformatf("workload plan entry %0d has unknown kind %0d", i, kind));
    end
    if (workload_expect[0][7:0] != 8'hF6)
      fail("workload expected stream not read from tests/cases/workload_expect.hex");
  endtask

  // Sustained traffic on all eight links, every slot changing plane every frame
  task automatic test_workload();
    real figure;
    logic [31:0] sum;
    logic [31:0] frames;
    watchdog_frames = 12;
    start_chip(workload_setup);
    clear_counters_at(2);
    workload_active = 1'b1;
    wait_checked(workload_first + workload_frames - 1);

    figure = real'(workload_matched) / (real'(workload_frames) * FRAME_CYCLES);
    $display("FIGURE bytes_per_cycle %0.6f", figure);
    $display("FIGURE workload_start_ns %0.1f", edge_time(frame_zero(workload_first)));
    $display("FIGURE workload_end_ns %0.1f", edge_time(frame_zero(workload_first + workload_frames)));
    note($sformatf("workload: %0d of %0d output bytes match the model, %0d bench and model differences",
                   workload_matched, workload_frames * FRAME_CYCLES, workload_model_mismatch));
    if (workload_matched != longint'(workload_frames) * FRAME_CYCLES)
      fail("workload output differs from the model's stream");

    wait_frame_point(workload_first + workload_frames, 2000);
    /*verilator unroll_disable*/
    for (int pair = 0; pair < 40; pair++) begin
      check_counter(pair, sum, frames);
      if (sum != workload_counts[pair][31:0] || frames != workload_counts[pair][63:32])
        fail($sformatf("MON pair %0d reads %0d errors in %0d frames, the model has %0d in %0d", pair, sum, frames,
                       workload_counts[pair][31:0], workload_counts[pair][63:32]));
    end
    check_latency("workload", 1'b1);
  endtask

  // Register map, SPI framing rules, counters read during the monitor's walk, alarms and irq
  task automatic test_monitor();
    logic [31:0] value;
    logic [31:0] sum;
    logic [31:0] frames;
    setup_t setup;
    logic [7:0] masks [5];
    int pair;
    longint bit40_at;
    logic [6:0] unlisted [5] = '{7'h0D, 7'h1F, 7'h3F, 7'h68, 7'h7F};
    logic [6:0] read_only [8] = '{REG_ID, REG_SELECT, REG_STATUS, REG_BIST_STATUS, REG_MON_HIGH, REG_MON + 7'd5, 7'h20, 7'h70};
    watchdog_frames = 16;

    // Frames whose chip select falls in reset are ignored whole, even where the reset ends inside
    // them and the rest would read as a header. The read would drive ID onto spi_miso.
    rst_n = 1'b0;
    wait_cycle(8);
    spi_across_reset({1'b0, REG_OFFSET, 8'h02, 32'h0202_027F}, 56, "write frame begun in reset");
    reg_expect(REG_OFFSET, 32'h0, '1, "OFFSET after a write frame begun in reset");
    rst_n = 1'b0;
    wait_cycle(now_cycle() + 8);
    spi_across_reset({1'b1, REG_ID, 8'h80, 32'h0}, 48, "read frame begun in reset");

    // A frame sent during reset is ignored
    rst_n = 1'b0;
    wait_cycle(now_cycle() + 4);
    reg_write(REG_OFFSET, 32'h1234);

    // A frame whose chip select falls as the reset ends is taken
    wait_cycle(now_cycle() + 2);
    rst_n = 1'b1;
    reset_release_cycle = now_cycle() + 1;
    reg_read(REG_ID, value);
    if (value !== 32'hC0D5_0001)
      fail($sformatf("ID read in the first cycle after reset is 0x%08h", value));

    // Reset values
    reg_expect(REG_OFFSET, 32'h0, '1, "OFFSET written during reset");
    reg_expect(REG_ID, 32'hC0D5_0001, '1, "ID");
    reg_expect(REG_CTRL, 32'h0, '1, "CTRL reset value");
    reg_expect(REG_SEL_CFG, 32'h0000_FF02, '1, "SEL_CFG reset value");
    reg_expect(REG_FORCE_LO, 32'h0, '1, "FORCE_LO reset value");
    reg_expect(REG_FORCE_HI, 32'h0, '1, "FORCE_HI reset value");
    reg_expect(REG_SELECT, 32'h0, '1, "SELECT reset value");
    reg_expect(REG_STATUS, 32'h0, '1, "STATUS reset value");
    reg_expect(REG_ALARM, 32'h0, '1, "ALARM reset value");
    reg_expect(REG_IRQ_EN, 32'h0, '1, "IRQ_EN reset value");
    reg_expect(REG_BIST_CTRL, 32'h0, '1, "BIST_CTRL reset value");
    reg_expect(REG_BIST_STATUS, 32'h0, '1, "BIST_STATUS reset value");
    reg_expect(REG_MON_HIGH, 32'h0, '1, "MON_HIGH reset value");
    reg_expect(REG_MON, 32'h0, '1, "MON pair 0 after reset");
    reg_expect(REG_MON + 7'd39, 32'h0, '1, "MON pair 39 after reset");
    /*verilator unroll_disable*/
    foreach (unlisted[i])
      reg_expect(unlisted[i], 32'h0, '1, "unlisted address");
    if (irq !== 1'b0)
      fail("irq high after reset");

    // Read-write fields
    reg_write(REG_OFFSET, '1);
    reg_expect(REG_OFFSET, 32'h7FFF, '1, "OFFSET width");
    reg_write(REG_SEL_CFG, '1);
    reg_expect(REG_SEL_CFG, 32'hFF0F, '1, "SEL_CFG fields");
    reg_write(REG_FORCE_LO, 32'hA5C3_5A3C);
    reg_expect(REG_FORCE_LO, 32'hA5C3_5A3C, '1, "FORCE_LO");
    reg_write(REG_FORCE_HI, '1);
    reg_expect(REG_FORCE_HI, 32'hFF, '1, "FORCE_HI width");
    reg_write(REG_IRQ_EN, '1);
    reg_expect(REG_IRQ_EN, 32'hF_FFFF, '1, "IRQ_EN width");
    reg_write(REG_BIST_CTRL, 32'h2);
    reg_expect(REG_BIST_CTRL, 32'h2, '1, "BIST_CTRL INVERT");
    reg_write(REG_CTRL, 32'h30F);
    reg_expect(REG_CTRL, 32'h00F, '1, "CTRL resets read back, requests read 0");
    reg_write(REG_CTRL, 32'h0);

    // Read-only and unlisted addresses ignore writes. A forced slot moves at the BIP-8 reads of
    // the free-running counter even before lock, so SELECT is only checked for the write.
    reg_write(REG_FORCE_LO, 32'h0);
    reg_write(REG_FORCE_HI, 32'h0);
    /*verilator unroll_disable*/
    foreach (read_only[i])
      reg_write(read_only[i], '1);
    reg_expect(REG_ID, 32'hC0D5_0001, '1, "ID after a write");
    reg_read(REG_SELECT, value);
    if (value == 32'hF_FFFF || value[31:20] != 0)
      fail($sformatf("SELECT reads 0x%08h after a write of all ones", value));
    reg_expect(REG_STATUS, 32'h0, '1, "STATUS after a write");
    reg_expect(REG_BIST_STATUS, 32'h0, '1, "BIST_STATUS after a write");
    reg_expect(REG_MON + 7'd5, 32'h0, '1, "MON after a write");
    reg_expect(7'h20, 32'h0, '1, "unlisted address after a write");

    // A frame cut short writes nothing, bits after bit 0 are ignored
    reg_write(REG_OFFSET, 32'h0123);
    spi_frame(1'b0, REG_OFFSET, 32'h0456, value, 47);
    reg_expect(REG_OFFSET, 32'h0123, '1, "OFFSET after a frame cut short");
    spi_frame(1'b0, REG_OFFSET, 32'h0789, value, 53);
    reg_expect(REG_OFFSET, 32'h0789, '1, "OFFSET after a frame with extra bits");

    // Traffic with errors in every frame, so that every walk changes the counters
    setup = default_setup();
    start_chip(setup);
    clear_counters_at(2);
    /*verilator unroll_disable*/
    for (int frame = 3; frame <= 9; frame++)
      for (int plane = 0; plane < 2; plane++)
        for (int link = 0; link < 4; link++) begin
          for (int slot = 0; slot < 5; slot++)
            masks[slot] = 8'((frame * 37 + plane * 11 + link * 5 + slot * 3) % 7 == 0 ? 8'h81 :
                             (frame + link + slot + plane) % 3 == 0 ? 8'h10 : 8'h00);
          bip_errors(plane, link, frame, masks);
        end

    // Reads whose bit 40 lands during the walk, on the pair being updated then
    wait_frame_point(2, 12000);
    check_status(2, 1'b1, "STATUS in traffic");
    /*verilator unroll_disable*/
    for (int frame = 3; frame <= 6; frame++) begin
      bit40_at = frame_zero(frame) + 28 + 30 * (frame - 3);
      pair = (30 * (frame - 3)) / 3;
      wait_cycle(bit40_at - 65);
      check_counter(pair, sum, frames);
      note($sformatf("MON pair %0d read at bit 40, %0d cycles after counter 0 of frame %0d: %0d errors, %0d frames", pair,
                     counter_read_cycle - frame_zero(frame), frame, sum, frames));
      wait_frame_point(frame, 3000);
      check_counter(pair, sum, frames);
      check_select(frame);
    end

    // Clear during a walk: the next frame's walk starts from zero
    wait_cycle(frame_zero(7) + 60 - 386);
    reg_write(REG_CTRL, CTRL_CNT_CLR);
    monitor_cleared(spi_bit0_cycle);
    note($sformatf("CNT_CLR %0d cycles after counter 0 of frame 7", spi_bit0_cycle - frame_zero(7)));
    wait_frame_point(8, 2000);
    /*verilator unroll_disable*/
    for (int i = 0; i < 8; i++)
      check_counter(5 * i, sum, frames);

    // Sticky alarm, write 1 to clear, and irq
    clear_alarms();
    reg_write(REG_IRQ_EN, ALARM_MISS);
    pulse_jitter[9] = 60;
    wait_frame_point(9, 100);
    if (irq !== 1'b1)
      fail("irq low with the frame pulse miss alarm set and enabled");
    check_alarm(ALARM_MISS, ALARM_MISS | ALARM_RELOCK, "frame pulse moved 60 cycles");
    reg_write(REG_ALARM, 32'h0);
    check_alarm(ALARM_MISS, ALARM_MISS, "ALARM after writing 0");
    reg_write(REG_ALARM, ALARM_MISS);
    check_alarm(32'h0, ALARM_MISS, "ALARM after writing 1");
    if (irq !== 1'b0)
      fail("irq high after its alarm was cleared");
    pulse_jitter[10] = 60;
    reg_write(REG_IRQ_EN, 32'h0);
    wait_frame_point(10, 100);
    check_alarm(ALARM_MISS, ALARM_MISS, "second miss");
    if (irq !== 1'b0)
      fail("irq high with its enable cleared");
    wait_checked(10);
  endtask

  // Chip select falls while rst_n is low, and rst_n rises with SCLK low after the eighth rising
  // edge. The rising edge after the release comes four cycles later, clear of the synchronizers.
  task automatic spi_across_reset(input logic [47:0] word, input int bits, input string what);
    int miso_high;
    miso_high = 0;
    wait_cycle(now_cycle());
    spi_cs_n = 1'b0;
    wait_cycles(SPI_HALF);
    for (int bit_index = 47; bit_index > 47 - bits; bit_index--) begin
      spi_mosi = (bit_index >= 0) ? word[bit_index] : 1'b0;
      wait_cycles(SPI_HALF);
      if (spi_miso !== 1'b0)
        miso_high++;
      spi_sclk = 1'b1;
      wait_cycles(SPI_HALF);
      spi_sclk = 1'b0;
      if (bit_index == 40) begin
        wait_cycles(2);
        rst_n = 1'b1;
        reset_release_cycle = now_cycle() + 1;
        reset_config_log();
      end
    end
    wait_cycles(SPI_HALF);
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    wait_cycles(8);
    if (miso_high != 0)
      fail($sformatf("%s: spi_miso high at %0d of %0d bits", what, miso_high, bits));
  endtask

  // Link skew of 0 and 3 us, and OFFSET at both window edges and just outside the early one
  task automatic test_skew();
    setup_t setup;
    int offset;
    int early_edge;
    int outside;
    int stale;
    int late_edge;
    int all_stale;
    int state;
    logic [1:0] codes [20];
    logic [7:0] dead;
    int phase_offset [4];
    watchdog_frames = 15;

    // A links together, B0 to B2 1.2 ns behind by clock phase, B3 exactly 3 us behind A0
    setup = default_setup();
    for (int plane = 0; plane < 2; plane++)
      for (int link = 0; link < 4; link++)
        setup.skew_ns[plane][link] = 0.0;
    setup.skew_ns[PLANE_B][3] = 3000.0;
    setup.skew_from_a0 = 1'b1;
    setup.grid_offset = 600;
    for (int plane = 0; plane < 2; plane++)
      rx_run[plane] = 1'b1;
    pulse_reset(8);
    place_links(setup);
    pulse_base = cycle_of(start_sample_time(PLANE_A, link_start[PLANE_A][0])) + 4 * setup.distance - 2 - 600;
    note($sformatf("skew A0 to B3 %0.3f ns, A0 to B0 %0.3f ns",
                   start_sample_time(PLANE_B, link_start[PLANE_B][3]) - start_sample_time(PLANE_A, link_start[PLANE_A][0]),
                   start_sample_time(PLANE_B, link_start[PLANE_B][0]) - start_sample_time(PLANE_A, link_start[PLANE_A][0])));

    // Edges of the window, searched with the receiver and synchronizer delays of the specification.
    // The window is one interval, so the search ends at its late edge.
    early_edge = -1;
    outside = -1;
    stale = -1;
    late_edge = -1;
    all_stale = -1;
    /*verilator unroll_disable*/
    for (offset = 0; offset < 3000; offset++) begin
      if (seen_distance(PLANE_B, 3, pulse_nominal(5) + 3 + offset + 3, 2) <= -3)
        stale = offset;
      if (seen_distance(PLANE_B, 3, pulse_nominal(5) + 3 + offset + 3, 2) <= 7)
        outside = offset;
      if (stale_together(offset))
        all_stale = offset;
      if (early_edge < 0 && window_state(PLANE_B, 3, 5, offset) == LS_ALIVE)
        early_edge = offset;
      if (early_edge < 0)
        continue;
      state = LS_ALIVE;
      /*verilator unroll_disable*/
      for (int plane = 0; plane < 2; plane++)
        for (int link = 0; link < 4; link++)
          if (window_state(plane, link, 5, offset) != LS_ALIVE)
            state = LS_DEAD;
      if (state == LS_ALIVE)
        late_edge = offset;
      else if (late_edge >= 0)
        break;
    end
    note($sformatf("OFFSET early edge %0d, just outside %0d, stale start %0d, late edge %0d, all stale %0d",
                   early_edge, outside, stale, late_edge, all_stale));
    if (window_state(PLANE_A, 0, 5, early_edge) != LS_ALIVE || outside + 4 < early_edge || late_edge < early_edge + 400 ||
        all_stale < 0)
      fail("window edges not found");

    // Link 3 is forced to plane B, so a stale or shifted B3 would show at once
    setup.offset = early_edge;
    begin_traffic(setup);
    for (int k = 0; k < 20; k++)
      codes[k] = (k >= 15) ? 2'd2 : 2'd0;
    wait_frame_point(1, 5000);
    write_force(codes);
    report_distances(3, early_edge);
    wait_frame_point(2, 9000);
    clear_alarms();
    wait_frame_point(3, 5000);
    check_status(3, 1'b1, "early edge");
    check_alarm(32'h0, 32'h3_FFFF, "early edge");
    check_latency("skew at the early edge", 1'b1);

    phase_offset = '{outside, stale, late_edge, all_stale};
    /*verilator unroll_disable*/
    for (int phase = 0; phase < 4; phase++) begin
      offset = phase_offset[phase];
      relock_to(3 + 2 * phase, 10000, offset);
      report_distances(5 + 2 * phase, offset);
      wait_frame_point(4 + 2 * phase, 9000);
      clear_alarms();
      wait_frame_point(5 + 2 * phase, 9000);
      dead = links_in_state(5 + 2 * phase, LS_DEAD);
      check_status(5 + 2 * phase, 1'b1, $sformatf("OFFSET %0d", offset));
      check_alarm(window_alarms(dead), window_alarms(dead | links_in_state(5 + 2 * phase, LS_ALIVE)) | 32'h3,
                  $sformatf("out-of-window alarms at OFFSET %0d", offset));
      if (phase < 2 && dead != 8'h80)
        fail($sformatf("OFFSET %0d should take B3 out of the window alone, the bench expects %08b dead", offset, dead));
      if (phase == 3 && dead != 8'hFF)
        fail($sformatf("OFFSET %0d should load a stale start on every link, the bench expects %08b dead", offset, dead));
    end
    wait_checked(11);
  endtask

  // An OFFSET at which the seven links that arrive together are read 7 to 12 words before their
  // frame start is seen. Each then loads the start of the frame before, 23 words behind, which lies
  // inside the distance window, so only the frame-start tag shows that the pointer is wrong.
  function automatic bit stale_together(input int offset);
    longint read_at;
    /*verilator unroll_disable*/
    for (int index = 0; index < 7; index++) begin
      read_at = pulse_nominal(5) + 3 + offset + index % 4;
      if (seen_distance(index / 4, index % 4, read_at, 2) > -7 || seen_distance(index / 4, index % 4, read_at, 4) < -12)
        return 1'b0;
    end
    return 1'b1;
  endfunction

  // Frame pulse moved by up to two cycles, by three, and far enough to relock. The selector's
  // history window and hold-off are tested alongside, because a count stays in the sum for 16 frames.
  task automatic test_framepulse();
    setup_t setup;
    logic [1:0] codes [20];
    watchdog_frames = 23;
    setup = default_setup();
    setup.sel_cfg = 32'h0000_0102;
    start_chip(setup);
    plan_history();
    for (int k = 0; k < 20; k++)
      codes[k] = (k / 5 == 0 || k / 5 == 2) ? 2'd2 : 2'd0;
    wait_frame_point(1, 5000);
    write_force(codes);
    wait_frame_point(2, 9000);
    clear_alarms();

    pulse_jitter[3] = 1;
    pulse_jitter[4] = -1;
    pulse_jitter[5] = 2;
    pulse_jitter[6] = -2;
    wait_frame_point(3, 3000);
    check_history(3);
    wait_frame_point(3, 9000);
    for (int k = 0; k < 20; k++)
      codes[k] = 2'd0;
    write_force(codes);
    wait_frame_point(4, 3000);
    check_history(4);
    wait_frame_point(6, 9000);
    check_alarm(32'h0, 32'h3, "pulses within two cycles");
    check_status(6, 1'b1, "pulses within two cycles");
    check_latency("pulse moved by up to two cycles", 1'b1);

    pulse_jitter[7] = 3;
    pulse_jitter[8] = -3;
    wait_frame_point(8, 9000);
    check_alarm(ALARM_MISS, 32'h3, "pulses three cycles early and late");
    clear_alarms();

    // Pulse 9 is on time and ends the run of misses, so three more are needed for a relock
    wait_frame_point(9, 1000);
    pulse_shift = 100;
    wait_frame_point(10, 3000);
    check_history(10);
    /*verilator unroll_disable*/
    for (int frame = 10; frame <= 11; frame++) begin
      wait_frame_point(frame, 9000);
      check_alarm(ALARM_MISS, 32'h3, $sformatf("pulse moved by 100 cycles, frame %0d", frame));
      check_status(frame, 1'b1, "before the third miss");
    end
    // The third miss is counted when pulse 12's window closes, and the moved pulse 12 locks
    expect_lock(12, current_offset);
    disable_checks(11, 11);
    /*verilator unroll_disable*/
    for (int plane = 0; plane < 2; plane++)
      for (int link = 0; link < 4; link++)
        set_link_state(plane, link, 12, MAX_FRAMES - 1, window_state(plane, link, 12, current_offset));
    clear_latency_seen();
    wait_frame_point(14, 9000);
    check_alarm(ALARM_MISS | ALARM_RELOCK, 32'h3, "three misses");
    check_status(14, 1'b1, "after the relock");
    wait_checked(15);
    check_latency("after the relock", 1'b0);

    /*verilator unroll_disable*/
    for (int frame = 16; frame <= 20; frame++) begin
      wait_frame_point(frame, 3000);
      check_history(frame);
    end
    wait_checked(20);
  endtask

  // Locks that move the frame counter next to the byte-0 reads. The pulse is placed for OFFSET 0,
  // so from then on every frame start is written 480 to 620 cycles before its byte-0 read, and at
  // the starting OFFSET of 1,351 no link is alive. Each link that has a new frame-start address
  // reloads at its first byte-0 read of the new count, so STATUS 60 cycles after the lock shows the
  // links whose byte-0 read came in that time.
  localparam int RELOCK_STEPS = 5;

  task automatic test_relock();
    setup_t setup;
    int offsets [RELOCK_STEPS] = '{0, 1, 17499, 17498, 17497};
    logic [7:0] alive [RELOCK_STEPS] = '{8'hFF, 8'hFF, 8'hEE, 8'hCC, 8'h88};
    logic [1:0] codes [20];
    logic [19:0] forced;
    watchdog_frames = 14;
    setup = default_setup();
    setup.offset = 1351;
    setup.grid_offset = 0;
    start_chip(setup);
    /*verilator unroll_disable*/
    for (int step = 0; step < RELOCK_STEPS; step++)
      relock_status(3 + step, offsets[step], alive[step]);
    wait_checked(8);

    // Forces written after frame 9's decisions, then a lock from counter 2 to 959 that skips the
    // BIP bytes. The forced planes still apply at the next first payload bytes.
    forced = 20'h0EAB9;
    for (int k = 0; k < 20; k++)
      codes[k] = forced[k] ? 2'd2 : 2'd1;
    wait_cycle(pulse_nominal(10) - 9000);
    write_force(codes);
    relock_status(10, 16541, 8'h00);
    wait_frame_point(10, 2000);
    check_select(10, forced, 20'hFFFFF);

    // Back to OFFSET 0, so that the next lock leaves the old count at 17,499. Every slot is forced to
    // the other plane after frame 11's first payload bytes, and the lock then moves the counter onto
    // slot 2.1's first payload byte, so that the first read of the new count is that byte. Only the
    // jump arms the slots, and every slot must show its forced plane after its next payload byte.
    relock_status(11, 0, 8'hFF);
    for (int k = 0; k < 20; k++)
      codes[k] = forced[k] ? 2'd1 : 2'd2;
    wait_cycle(pulse_nominal(12) - 9000);
    write_force(codes);
    relock_status(12, FRAME_CYCLES - (4 * PAYLOAD_FIRST + 6), 8'h00);
    wait_frame_point(12, 2000);
    check_select(12, ~forced, 20'hFFFFF);
  endtask

  // Relock at a pulse with STATUS read 60 cycles after the locking edge. An OFFSET near 17,500 is
  // kept negative here, so that the bench's frame of the new count begins just before the lock.
  task automatic relock_status(input int pulse, input int offset, input logic [7:0] alive);
    logic [31:0] value;
    longint detected;
    int model_offset;
    model_offset = (offset > FRAME_CYCLES / 2) ? offset - FRAME_CYCLES : offset;
    wait_cycle(pulse_nominal(pulse) - 8000);
    reg_write(REG_OFFSET, 32'(offset));
    reg_write(REG_CTRL, CTRL_RELOCK);
    expect_lock(pulse, model_offset);
    current_offset = model_offset;
    disable_checks(pulse - 1, pulse);
    /*verilator unroll_disable*/
    for (int plane = 0; plane < 2; plane++)
      for (int link = 0; link < 4; link++) begin
        set_link_state(plane, link, pulse - 1, pulse, LS_UNKNOWN);
        set_link_state(plane, link, pulse + 1, MAX_FRAMES - 1, window_state(plane, link, pulse + 1, model_offset));
      end

    detected = pulse_nominal(pulse) + 1;
    wait_cycle(detected - 4);
    reg_read(REG_STATUS, value);
    note($sformatf("OFFSET %0d: STATUS 0x%08h read at bit 40 %0d cycles after the locking edge", offset, value,
                   spi_bit40_cycle - detected));
    if (value[STATUS_LOCKED] !== 1'b1 || value[9:2] !== alive)
      fail($sformatf("lock onto OFFSET %0d: STATUS locked %b, link alive %08b, expected %08b", offset,
                     value[STATUS_LOCKED], value[9:2], alive));
  endtask

  // History window and hold-off under a threshold of 1 and a hold-off of 2. Links 0 and 2 are
  // forced to plane B while plane A counts 2 to 7 in frame 3. Plane B then counts 1 in every frame,
  // and the slots may only return to plane A in frame 19, the first whose sum has lost frame 3.
  // Links 1 and 3 move in frame 17 and are held in 18 and 19. They are decided between slots of
  // links 0 and 2, whose hold-off stays 0.
  task automatic plan_history();
    bip_errors(PLANE_A, 0, 3, '{8'h03, 8'h07, 8'h3F, 8'h7F, 8'h1F});
    bip_errors(PLANE_A, 2, 3, '{8'h7F, 8'h3F, 8'h03, 8'h07, 8'h1F});
    /*verilator unroll_disable*/
    for (int frame = 4; frame <= 19; frame++) begin
      plane_errors_link(PLANE_B, 0, frame, 8'h01);
      plane_errors_link(PLANE_B, 2, frame, 8'h01);
    end
    /*verilator unroll_disable*/
    for (int link = 1; link < 4; link += 2) begin
      plane_errors_link(PLANE_A, link, 17, 8'h01);
      for (int frame = 18; frame <= 20; frame++)
        plane_errors_link(PLANE_B, link, frame, 8'h01);
    end
  endtask

  // Planes of the history test in SELECT (1 = plane B), checked beside the model
  task automatic check_history(input int frame);
    logic [19:0] planes;
    if (frame <= 16)
      planes = 20'h07C1F;
    else if (frame <= 18)
      planes = 20'hFFFFF;
    else if (frame == 19)
      planes = 20'hF83E0;
    else
      planes = 20'h00000;
    check_select(frame, planes, 20'hFFFFF);
  endtask

  // BIP-8 counts up to 8 beside the framing-error tag, switch frames, hold-off, force, threshold
  task automatic test_errors();
    setup_t setup;
    logic [1:0] codes [20];
    logic [31:0] sum;
    logic [31:0] frames;
    int r4_pairs [9] = '{5, 6, 7, 8, 9, 25, 26, 27, 30};
    watchdog_frames = 15;
    setup = default_setup();
    start_chip(setup);
    clear_counters_at(2);

    // Frame 3: a sticky alarm is set, A1 has a wrong framing word and counts of 8
    pulse_jitter[3] = 10;
    framing_error[error_key(PLANE_A, 1, 3, 0)] = 8'h01;
    framing_error[error_key(PLANE_B, 2, 3, 0)] = 8'h10;
    bip_errors(PLANE_A, 1, 3, '{8'hFF, 8'hFF, 8'h0F, 8'hFF, 8'h01});
    bip_errors(PLANE_B, 1, 3, '{8'h7F, 8'hFF, 8'h1F, 8'h00, 8'h00});
    bip_errors(PLANE_A, 2, 3, '{8'h00, 8'h00, 8'h00, 8'h00, 8'h00});
    bip_errors(PLANE_B, 2, 3, '{8'hFF, 8'h00, 8'h00, 8'h00, 8'h00});

    // Frames 4 to 6: a burst on A0, then payload errors on B0
    /*verilator unroll_disable*/
    for (int frame = 4; frame <= 6; frame++)
      plane_errors_link(PLANE_A, 0, frame, 8'h24);
    add_payload_error(PLANE_B, 0, 6, 1, 17, 8'h08);
    add_payload_error(PLANE_B, 0, 7, 3, 500, 8'h40);

    // Frames 5 to 9: hold-off of 2 on link 2, with slot 0 forced during frame 6
    plane_errors_link(PLANE_A, 2, 5, 8'h07);
    /*verilator unroll_disable*/
    for (int frame = 6; frame <= 9; frame++)
      plane_errors_link(PLANE_B, 2, frame, 8'h70);

    // Frames 5 and 6: link 3 forced against its errors
    plane_errors_link(PLANE_B, 3, 5, 8'h03);
    plane_errors_link(PLANE_A, 3, 5, 8'h0C);
    plane_errors_link(PLANE_A, 3, 6, 8'h03);

    // Frames 10 to 12: threshold on link 1 slot 2, which has stayed on plane A
    add_bip_error(PLANE_B, 1, 10, 2, 8'h07);
    add_bip_error(PLANE_A, 1, 11, 2, 8'h1F);
    add_bip_error(PLANE_A, 1, 12, 2, 8'h1F);

    wait_frame_point(3, 9000);
    check_alarm(ALARM_MISS, ALARM_MISS, "alarm set beside the counts of 8");
    check_select(3);
    /*verilator unroll_disable*/
    foreach (r4_pairs[i])
      check_counter(r4_pairs[i], sum, frames);

    wait_frame_point(4, 5000);
    reg_write(REG_SEL_CFG, 32'h0000_FF02);
    for (int k = 0; k < 20; k++)
      codes[k] = 2'd0;
    codes[15] = 2'd2;
    codes[16] = 2'd1;
    codes[17] = 2'd2;
    write_force(codes);

    wait_frame_point(5, 6000);
    codes[10] = 2'd2;
    write_force(codes);
    check_select(5);

    wait_frame_point(6, 6000);
    for (int k = 0; k < 20; k++)
      codes[k] = 2'd0;
    write_force(codes);

    wait_frame_point(9, 7000);
    reg_write(REG_SEL_CFG, 32'h0000_0200);
    wait_frame_point(11, 7000);
    check_select(11);
    reg_write(REG_SEL_CFG, 32'h0000_FF00);

    wait_frame_point(12, 3000);
    check_select(12);
    /*verilator unroll_disable*/
    for (int pair = 0; pair < 40; pair += 3)
      check_counter(pair, sum, frames);
    wait_checked(12);
  endtask

  task automatic plane_errors_link(input int plane, input int link, input int frame, input logic [7:0] mask);
    for (int slot = 0; slot < 5; slot++)
      add_bip_error(plane, link, frame, slot, mask);
  endtask

  // Dead and recovered planes: rst_n with rxb_clk absent, rxb_clk starting, rxa_clk stopped
  task automatic test_deadplane();
    setup_t setup;
    logic [1:0] codes [20];
    int first_data [2];
    longint stop_cycle;
    longint start_cycle;
    longint stop_tick;
    watchdog_frames = 16;

    setup = default_setup();
    setup.plane_running[PLANE_B] = 1'b0;
    setup.first_nibble = 1'b1;
    start_chip(setup);
    /*verilator unroll_disable*/
    for (int link = 0; link < 2; link++)
      set_link_state(PLANE_A, link, 1, 3, LS_UNKNOWN);

    // A0 synchronizes on the first nibble after reset, A1 one frame later
    wait_frame_point(4, 100);
    for (int link = 0; link < 2; link++) begin
      first_data[link] = -1;
      for (int frame = 3; frame >= 1; frame--) begin
        if (observed[PLANE_A][link][frame] == 0)
          fail($sformatf("output of frame %0d on link %0d not seen", frame, link));
        if (observed[PLANE_A][link][frame] == 2)
          first_data[link] = frame;
      end
    end
    note($sformatf("first frame carried: A0 %0d, A1 %0d", first_data[0], first_data[1]));
    if (first_data[0] < 0 || first_data[1] != first_data[0] + 1)
      fail("the receiver did not take the first nibble after reset (A0 must lead A1 by one frame)");

    // Plane B's clock starts; B rejoins without disturbing plane A or the lock
    wait_frame_point(3, 9000);
    clear_alarms();
    wait_frame_point(4, 3000);
    set_rx_clock(PLANE_B, 1'b1);
    start_cycle = now_cycle();
    plane_rejoins(PLANE_B, start_cycle, 4);
    wait_frame_point(8, 5000);
    check_status(8, 1'b1, "plane B rejoined");
    check_alarm(32'h0, 32'h3 | window_alarms(8'h0F) | lost_alarms(8'h0F), "plane B rejoined");

    // Plane A's clock stops in mid-frame: all-ones, then plane B at the next first payload byte.
    // Its stream pauses with it for exactly one frame, so plane A comes back in step.
    pause_on_stop[PLANE_A] = 1'b1;
    wait_frame_point(8, 6000);
    set_rx_clock(PLANE_A, 1'b0);
    stop_cycle = now_cycle();
    stop_tick = rx_tick[PLANE_A];
    plane_dies(PLANE_A, stop_cycle - 1, stop_cycle + 24);
    wait_frame_point(8, 9000);
    for (int k = 0; k < 20; k++)
      codes[k] = (k == 0) ? 2'd1 : 2'd0;
    write_force(codes);
    wait (rx_tick[PLANE_A] >= stop_tick + FRAME_NIBBLES);
    set_rx_clock(PLANE_A, 1'b1);
    plane_rejoins_in_step(PLANE_A, frame_at(now_cycle()) + 1);
    wait_frame_point(9, 9000);
    codes[0] = 2'd0;
    write_force(codes);
    check_status(9, 1'b1, "plane A stopped");

    // Two missing receive clock pulses leave 8 core cycles between writes, and every link stays
    // alive. Three missing pulses leave 10, which takes plane A down until its next byte-0 read.
    pause_on_stop[PLANE_B] = 1'b1;
    wait_frame_point(11, 2000);
    clear_alarms();
    wait_frame_point(11, 3000);
    fork
      pause_rx_clock(PLANE_A, 2);
      pause_rx_clock(PLANE_B, 2);
    join
    wait_frame_point(11, 4000);
    check_alarm(32'h0, lost_alarms(8'hFF) | window_alarms(8'hFF), "two receive clock pulses missing");
    wait_frame_point(11, 8000);
    stop_cycle = now_cycle();
    pause_rx_clock(PLANE_A, 3);
    plane_dies(PLANE_A, stop_cycle, stop_cycle + 24);
    set_plane_state(PLANE_A, 12, MAX_FRAMES - 1, LS_ALIVE);
    wait_frame_point(11, 9000);
    reg_expect(REG_STATUS, 32'hF0 << 2, 32'hFF << 2, "link alive after three missing pulses on plane A");
    check_alarm(lost_alarms(8'h0F), lost_alarms(8'hFF) | window_alarms(8'hFF), "three pulses missing on plane A");

    // Errors on plane B bring the slots back to plane A
    plane_errors(PLANE_B, 12, 8'h11);
    wait_frame_point(12, 5000);
    check_status(12, 1'b1, "plane A rejoined");
    check_select(12);
    check_alarm(32'h0, 32'h3, "plane A rejoined without a relock");
    wait_checked(13);
  endtask

  // A plane whose stream paused exactly one frame rejoins at the next byte-0 read
  task automatic plane_rejoins_in_step(input int plane, input int frame);
    set_plane_state(plane, frame, frame, LS_UNKNOWN);
    set_plane_state(plane, frame + 1, MAX_FRAMES - 1, LS_ALIVE);
  endtask

  // Each domain's reset alone in mid-traffic, then a chip reset, which must also clear IRQ_EN
  task automatic test_resets();
    setup_t setup;
    longint asserted;
    longint released;
    logic [31:0] value;
    watchdog_frames = 17;
    setup = default_setup();
    start_chip(setup);
    wait_checked(2);
    check_latency("start", 1'b1);

    // Receive A: its slots carry all-ones, move to B, and A rejoins when it is framed again
    wait_frame_point(3, 6000);
    reg_write(REG_CTRL, CTRL_RXA_RST);
    asserted = spi_bit0_cycle;
    reg_write(REG_CTRL, 32'h0);
    released = spi_bit0_cycle;
    plane_dies(PLANE_A, asserted, asserted + 24);
    plane_rejoins(PLANE_A, released, 4);
    wait_frame_point(4, 3000);
    check_status(4, 1'b1, "receive A held in reset");

    // Receive B, once A is back
    wait_frame_point(7, 6000);
    check_status(7, 1'b1, "receive A back");
    reg_write(REG_CTRL, CTRL_RXB_RST);
    asserted = spi_bit0_cycle;
    reg_write(REG_CTRL, 32'h0);
    released = spi_bit0_cycle;
    plane_dies(PLANE_B, asserted, asserted + 24);
    plane_rejoins(PLANE_B, released, 8);
    wait_checked(7);
    check_latency("after the receive A reset", 1'b1);

    // Output: the links drive 0 and resume in phase at a byte boundary; tx_clk runs on
    wait_frame_point(8, 8000);
    open_output_reset();
    reg_write(REG_CTRL, CTRL_OUT_RST);
    asserted = spi_bit0_cycle;
    reg_write(REG_CTRL, 32'h0);
    released = spi_bit0_cycle;
    close_output_reset(asserted, released);
    wait_checked(8);
    check_latency("after the output reset", 1'b1);

    // Core datapath: unlocked, every slot on plane A, the next pulse locks the counter again
    wait_frame_point(9, 8000);
    skip_tx_clock(now_cycle(), frame_zero(10) - current_offset + 40);
    reg_write(REG_CTRL, CTRL_CORE_RST);
    asserted = spi_bit0_cycle;
    reg_write(REG_CTRL, 32'h0);
    released = spi_bit0_cycle;
    expect_lock(10, current_offset);
    disable_checks(9, 9);
    reset_selection(10);
    monitor_cleared(released);
    /*verilator unroll_disable*/
    for (int plane = 0; plane < 2; plane++)
      for (int link = 0; link < 4; link++)
        if (link_state[plane][link][10] != LS_UNKNOWN)
          set_link_state(plane, link, 10, MAX_FRAMES - 1, window_state(plane, link, 10, current_offset));
    reg_read(REG_STATUS, value);
    if (value[STATUS_LOCKED] !== 1'b0)
      fail("STATUS locked after a core reset, before the next frame pulse");
    wait_frame_point(10, 5000);
    check_status(10, 1'b1, "after the core reset");
    check_select(10);
    wait_checked(10);
    check_latency("after the core reset", 1'b1);

    // Every alarm enabled onto irq before the chip reset, so that the reset must clear IRQ_EN
    reg_write(REG_IRQ_EN, 32'hF_FFFF);
    reg_expect(REG_IRQ_EN, 32'hF_FFFF, '1, "IRQ_EN before the chip reset");
    reg_read(REG_ALARM, value);
    if (value == 32'h0)
      fail("no alarm set before the chip reset");
    if (irq !== 1'b1)
      fail($sformatf("irq low before the chip reset with ALARM 0x%08h and every alarm enabled", value));

    // Chip reset in mid-traffic, a frame taken in the first cycle after it, and the start again
    wait_frame_point(11, 6000);
    asserted = now_cycle();
    skip_tx_clock(asserted, frame_zero(12) - setup.offset + 40);
    pulse_reset(8);
    reg_read(REG_ID, value);
    if (value !== 32'hC0D5_0001)
      fail($sformatf("ID read in the first cycle after a chip reset is 0x%08h", value));
    reg_expect(REG_OFFSET, 32'h0, '1, "OFFSET after a chip reset");
    reg_expect(REG_IRQ_EN, 32'h0, '1, "IRQ_EN after a chip reset");
    reg_write(REG_OFFSET, 32'(setup.offset));
    reg_write(REG_SEL_CFG, setup.sel_cfg);
    expect_lock(12, setup.offset);
    disable_checks(11, 11);
    reset_selection(12);
    monitor_cleared(reset_release_cycle);
    /*verilator unroll_disable*/
    for (int plane = 0; plane < 2; plane++) begin
      plane_dies(plane, asserted, asserted + 4);
      plane_rejoins(plane, reset_release_cycle, 12);
    end
    wait_frame_point(14, 5000);
    check_status(14, 1'b1, "after the chip reset");
    wait_checked(14);
    check_latency("after the chip reset", 1'b1);
  endtask

  // Latency of every link position at skew 0, after each kind of reset
  task automatic test_latency();
    setup_t setup;
    longint asserted;
    longint released;
    watchdog_frames = 17;
    setup = default_setup();
    for (int plane = 0; plane < 2; plane++)
      for (int link = 0; link < 4; link++)
        setup.skew_ns[plane][link] = 0.0;
    start_chip(setup);
    wait_frame_point(1, 5000);
    force_all(2'd1);
    wait_checked(2);
    check_latency("plane A at skew 0", 1'b1);

    wait_frame_point(3, 8000);
    open_output_reset();
    reg_write(REG_CTRL, CTRL_OUT_RST);
    asserted = spi_bit0_cycle;
    reg_write(REG_CTRL, 32'h0);
    released = spi_bit0_cycle;
    close_output_reset(asserted, released);
    wait_checked(4);
    check_latency("after the output reset", 1'b1);

    wait_frame_point(5, 8000);
    skip_tx_clock(now_cycle(), frame_zero(6) - current_offset + 40);
    reg_write(REG_CTRL, CTRL_CORE_RST);
    asserted = spi_bit0_cycle;
    reg_write(REG_CTRL, 32'h0);
    released = spi_bit0_cycle;
    expect_lock(6, current_offset);
    disable_checks(5, 5);
    reset_selection(6);
    clear_latency_seen();

    // Plane B forced, then its receive domain reset: all-ones while it is out, then B again
    wait_frame_point(6, 5000);
    force_all(2'd2);
    wait_checked(6);
    check_latency("after the core reset", 1'b1);
    wait_frame_point(7, 6000);
    reg_write(REG_CTRL, CTRL_RXB_RST);
    asserted = spi_bit0_cycle;
    reg_write(REG_CTRL, 32'h0);
    released = spi_bit0_cycle;
    plane_dies(PLANE_B, asserted, asserted + 24);
    plane_rejoins(PLANE_B, released, 8);
    clear_latency_seen();
    wait_checked(11);
    check_latency("plane B after its receive reset", 1'b1);

    wait_frame_point(12, 6000);
    skip_tx_clock(now_cycle(), frame_zero(13) - setup.offset + 40);
    pulse_reset(8);
    reg_write(REG_OFFSET, 32'(setup.offset));
    reg_write(REG_SEL_CFG, setup.sel_cfg);
    expect_lock(13, setup.offset);
    disable_checks(12, 12);
    reset_selection(13);
    monitor_cleared(reset_release_cycle);
    /*verilator unroll_disable*/
    for (int plane = 0; plane < 2; plane++) begin
      plane_dies(plane, reset_release_cycle - 9, reset_release_cycle - 5);
      plane_rejoins(plane, reset_release_cycle, 13);
    end
    clear_latency_seen();
    wait_checked(14);
    check_latency("after the chip reset", 1'b1);
  endtask

  // Memory BIST over SPI. Only BIST done is enabled onto irq, so its rising edge times the end of
  // each command to the cycle.
  longint irq_rise_cycle = -1;

  always @(posedge irq) irq_rise_cycle = now_cycle();

  task automatic run_bist(input logic [31:0] control, input logic [31:0] expected_status, input logic [31:0] alarms,
                          input int shortest, input int longest, input string what,
                          output longint started, output longint ended);
    logic [31:0] value;
    clear_alarms();
    irq_rise_cycle = -1;
    reg_write(REG_BIST_CTRL, control);
    started = spi_bit0_cycle;
    reg_read(REG_STATUS, value);
    if (value[STATUS_BUSY] !== 1'b1)
      fail($sformatf("%s: STATUS busy not set", what));
    reg_write(REG_BIST_CTRL, control);
    while (irq_rise_cycle < 0 && now_cycle() < started + 6000)
      wait_cycles(16);
    ended = irq_rise_cycle;
    reg_read(REG_BIST_STATUS, value);
    note($sformatf("%s: BIST_STATUS 0x%08h, irq %0d cycles after the start", what, value, ended - started));
    if (ended < 0)
      fail($sformatf("%s: no irq for BIST done", what));
    else if (ended - started < shortest || ended - started > longest)
      fail($sformatf("%s: command took %0d cycles, expected %0d to %0d", what, ended - started, shortest, longest));
    if (value !== expected_status)
      fail($sformatf("%s: BIST_STATUS 0x%08h, expected 0x%08h", what, value, expected_status));
    check_alarm(alarms, ALARM_DONE | ALARM_FAILED, what);
    reg_write(REG_BIST_CTRL, 32'h0);
  endtask

  // Command lengths from the START write to irq. A whole command is about 2,600 cycles, a time-out
  // at entry ends about 1,035 cycles after the start, and one at exit adds the 1,024-cycle wait.
  localparam int BIST_SHORTEST      = 2560;
  localparam int BIST_LONGEST       = 2700;
  localparam int ENTRY_TIMEOUT_LOW  = 1024;
  localparam int ENTRY_TIMEOUT_HIGH = 1100;
  localparam int EXIT_TIMEOUT_LOW   = 3584;
  localparam int EXIT_TIMEOUT_HIGH  = 3724;

  // BIST with traffic, with INVERT, with each receive clock stopped, then a chip reset and scan shift
  task automatic test_bist();
    setup_t setup;
    longint started;
    longint ended;
    longint stop_cycle;
    logic [31:0] sum;
    logic [31:0] frames;
    longint stop_tick;
    longint paused_before;
    int sample_pairs [8] = '{0, 7, 13, 19, 20, 27, 33, 39};
    longint called;
    int start_lead;
    int command_length;
    longint target;
    longint release_bit0;
    string line;
    watchdog_frames = 17;
    setup = default_setup();
    start_chip(setup);
    reg_write(REG_IRQ_EN, ALARM_DONE);

    // With traffic: receivers stop, the macros are tested, history and counters start again
    wait_frame_point(3, 3000);
    called = now_cycle();
    run_bist(32'h1, 32'h0000_0006, ALARM_DONE, BIST_SHORTEST, BIST_LONGEST, "BIST with traffic", started, ended);
    start_lead = int'(started - called);
    command_length = int'(ended - started);
    /*verilator unroll_disable*/
    for (int plane = 0; plane < 2; plane++)
      plane_dies(plane, started, started + 64);
    selection_clear[4] = 2;
    monitor_cleared(ended);
    /*verilator unroll_disable*/
    for (int plane = 0; plane < 2; plane++)
      for (int link = 0; link < 4; link++)
        set_link_state(plane, link, 4, MAX_FRAMES - 1, LS_ALIVE);

    // A threshold of 16 lets slots move only if the history was really cleared
    reg_write(REG_SEL_CFG, 32'h0000_1000);
    plane_errors(PLANE_A, 5, 8'h03);
    plane_errors(PLANE_B, 6, 8'h30);
    wait_frame_point(5, 3000);
    check_select(5);
    /*verilator unroll_disable*/
    foreach (sample_pairs[i])
      check_counter(sample_pairs[i], sum, frames);

    // INVERT: all nine compares fail, which is the pass of this check
    wait_frame_point(6, 3000);
    run_bist(32'h3, 32'h0000_0FFE, ALARM_DONE, BIST_SHORTEST, BIST_LONGEST, "BIST with INVERT", started, ended);
    /*verilator unroll_disable*/
    for (int plane = 0; plane < 2; plane++)
      plane_dies(plane, started, started + 64);
    selection_clear[7] = 2;
    monitor_cleared(ended);
    /*verilator unroll_disable*/
    for (int plane = 0; plane < 2; plane++)
      for (int link = 0; link < 4; link++)
        set_link_state(plane, link, 7, MAX_FRAMES - 1, LS_ALIVE);

    // rxb_clk stopped: plane B never answers, the command times out at entry and traffic resumes on A
    pause_on_stop[PLANE_B] = 1'b1;
    wait_frame_point(8, 1000);
    set_rx_clock(PLANE_B, 1'b0);
    stop_cycle = now_cycle();
    stop_tick = rx_tick[PLANE_B];
    plane_dies(PLANE_B, stop_cycle - 1, stop_cycle + 24);
    wait_frame_point(8, 3000);
    run_bist(32'h1, 32'h0000_2002, ALARM_DONE | ALARM_FAILED, ENTRY_TIMEOUT_LOW, ENTRY_TIMEOUT_HIGH,
             "BIST with rxb_clk stopped", started, ended);
    /*verilator unroll_disable*/
    for (int link = 0; link < 4; link++) begin
      link_dies(PLANE_A, link, started, started + 64);
      set_link_state(PLANE_A, link, 9, MAX_FRAMES - 1, LS_ALIVE);
    end
    wait (rx_tick[PLANE_B] >= stop_tick + FRAME_NIBBLES);
    set_rx_clock(PLANE_B, 1'b1);
    plane_rejoins_in_step(PLANE_B, frame_at(now_cycle()) + 1);
    wait_frame_point(9, 5000);
    check_status(9, 1'b1, "after the BIST time-out");

    // rxa_clk stops during the march, so plane A cannot drop its acknowledgement and the exit times
    // out. Clear still pulses, plane B rejoins, and plane A rejoins once its clock is back.
    pause_on_stop[PLANE_A] = 1'b1;
    paused_before = paused_ticks[PLANE_A];
    wait_frame_point(10, 3000);
    fork
      begin
        wait_frame_point(10, 4500);
        set_rx_clock(PLANE_A, 1'b0);
      end
    join_none
    run_bist(32'h1, 32'h0000_1002, ALARM_DONE | ALARM_FAILED, EXIT_TIMEOUT_LOW, EXIT_TIMEOUT_HIGH,
             "BIST with rxa_clk stopped in the march", started, ended);
    /*verilator unroll_disable*/
    for (int plane = 0; plane < 2; plane++)
      plane_dies(plane, started, started + 64);
    set_plane_state(PLANE_B, 11, MAX_FRAMES - 1, LS_ALIVE);
    selection_clear[11] = 2;
    monitor_cleared(ended);
    wait (paused_ticks[PLANE_A] >= paused_before + FRAME_NIBBLES);
    set_rx_clock(PLANE_A, 1'b1);
    plane_rejoins_in_step(PLANE_A, frame_at(now_cycle()) + 1);

    // A whole command after both time-outs, which must leave neither time-out bit set
    wait_frame_point(11, 6000);
    run_bist(32'h1, 32'h0000_0006, ALARM_DONE, BIST_SHORTEST, BIST_LONGEST, "BIST after the time-outs", started, ended);
    plane_dies(PLANE_B, started, started + 64);
    set_plane_state(PLANE_B, 12, MAX_FRAMES - 1, LS_ALIVE);
    selection_clear[12] = 2;
    wait_checked(11);

    // Every slot on plane A in frame 12, then forced to plane B after its first payload byte. The
    // next command ends at counter 12 of frame 13, so the BIP words of that frame come during the
    // freeze or the history clear and none is decided. The force applies all the same.
    wait_frame_point(12, 100);
    force_all(2'd1);
    wait_frame_point(12, 3000);
    force_all(2'd2);
    target = frame_zero(13) + 12 - command_length - start_lead;
    plane_dies(PLANE_A, target + start_lead - 2, target + start_lead + 64);
    plane_dies(PLANE_B, target + start_lead - 2, target + start_lead + 64);
    wait_cycle(target);

    // Slot 2.2 (k = 12) loses its force between its BIP read and link 2's first reserved read. The
    // BIP byte arms the slot even though its word is not taken in, so the slot stays on plane B.
    // Bit 0 of a write rises 384 cycles after the call, here at counter 24.
    fork
      begin
        wait_frame_point(13, 24 - 384);
        reg_write(REG_FORCE_LO, 32'hAAAA_AAAA & ~(32'h3 << 2 * 12));
        release_bit0 = spi_bit0_cycle;
      end
    join_none
    run_bist(32'h1, 32'h0000_0006, ALARM_DONE, BIST_SHORTEST, BIST_LONGEST, "BIST ending among the BIP reads",
             started, ended);
    line = $sformatf("BIST ended at counter %0d of frame 13, BIP reads within 18 cycles after it:", ended - frame_zero(13));
    for (int k = 0; k < 20; k++)
      if (read_cycle(k / 5, 13, 2 + k % 5) >= ended && read_cycle(k / 5, 13, 2 + k % 5) <= ended + 18)
        line = {line, $sformatf(" %0d.%0d", k / 5, k % 5)};
    note(line);
    if (ended < frame_zero(13) + 4 || ended > frame_zero(13) + 20)
      fail("BIST end missed the BIP reads of frame 13");

    // The write takes effect 3 to 5 cycles after bit 0 and the selector sees a tag 3 cycles after
    // its read, so bit 0 must lie between 3 cycles after the BIP read and the reserved read
    note($sformatf("FORCE_LO release of slot 2.2 at bit 0 in counter %0d of frame 13", release_bit0 - frame_zero(13)));
    if (release_bit0 < read_cycle(2, 13, 4) + 3 || release_bit0 > read_cycle(2, 13, 7))
      fail("FORCE_LO release missed the reads between the BIP byte and first reserved byte of slot 2.2");
    set_plane_state(PLANE_A, 14, MAX_FRAMES - 1, LS_ALIVE);
    set_plane_state(PLANE_B, 14, MAX_FRAMES - 1, LS_ALIVE);
    selection_clear[13] = 2;
    monitor_cleared(ended);
    wait_frame_point(13, 3000);
    check_select(13, 20'hFFFFF, 20'hFFFFF);
    wait_checked(13);

    // A core reset clears BIST_STATUS whole, after a pass and after an INVERT run
    disable_checks(14, MAX_FRAMES - 1);
    tx_clock_check = 1'b0;
    pulse_enable = 1'b0;
    wait_frame_point(14, 1000);
    bist_status_core_reset("after a pass");
    reg_write(REG_IRQ_EN, ALARM_DONE);
    run_bist(32'h3, 32'h0000_0FFE, ALARM_DONE, BIST_SHORTEST, BIST_LONGEST, "BIST with INVERT after a core reset",
             started, ended);
    bist_status_core_reset("after an INVERT run");

    // A chip reset returns BIST_STATUS to 0 after a pass
    run_bist(32'h1, 32'h0000_0006, ALARM_DONE, BIST_SHORTEST, BIST_LONGEST, "BIST before a chip reset",
             started, ended);
    pulse_reset(8);
    reg_expect(REG_BIST_STATUS, 32'h0, '1, "BIST_STATUS after a chip reset");
    check_shift_mode();
  endtask

  task automatic bist_status_core_reset(input string what);
    reg_write(REG_CTRL, CTRL_CORE_RST);
    reg_expect(REG_BIST_STATUS, 32'h0, '1, $sformatf("BIST_STATUS in a core reset %s", what));
    reg_write(REG_CTRL, 32'h0);
    reg_expect(REG_BIST_STATUS, 32'h0, '1, $sformatf("BIST_STATUS after a core reset %s", what));
  endtask

  // Scan shift after a flush of zeros, 1,500 shifts per group against chains of about 730
  // registers. The scan outputs must stay low, and tx_clk, the inverted clock of the output
  // domain's group, must be low in exactly one test clock of every four. The test clock keeps the
  // core period, which a zero-delay simulation cannot tell from 80 MHz.
  localparam int SHIFT_FLUSH   = 6000;
  localparam int SHIFT_CHECKED = 2000;

  task automatic check_shift_mode();
    logic [7:0] scan_out;
    longint first;
    int low_phase;
    int scan_wrong;
    int clock_wrong;
    real sample_at;
    /*verilator unroll_disable*/
    for (int plane = 0; plane < 2; plane++) begin
      rx_run[plane] = 1'b0;
      for (int link = 0; link < 4; link++)
        rx_link[plane][link] = 4'h0;
    end
    test_mode = 1'b1;
    scan_en = 1'b1;
    pulse_reset(8);
    first = now_cycle() + SHIFT_FLUSH;

    low_phase = -1;
    scan_wrong = 0;
    clock_wrong = 0;
    /*verilator unroll_disable*/
    for (int cycle = 0; cycle < SHIFT_CHECKED; cycle++) begin
      sample_at = edge_time(first + cycle) + half_ns / 2.0;
      if (sample_at > $realtime)
        #(sample_at - $realtime);
      scan_out = {tx_link3[1], tx_link2[1], tx_link1[1], tx_link0[1], tx_link3[0], tx_link2[0], tx_link1[0], tx_link0[0]};
      if (scan_out !== 8'h00) begin
        if (scan_wrong == 0)
          fail($sformatf("scan outputs read %08b in shift, %0d test clocks after a flush of zeros", scan_out,
                         SHIFT_FLUSH + cycle));
        scan_wrong++;
      end
      if (low_phase < 0 && tx_clk === 1'b0)
        low_phase = cycle % 4;
      if (low_phase >= 0 && (tx_clk === 1'b0) != (cycle % 4 == low_phase)) begin
        if (clock_wrong == 0)
          fail($sformatf("tx_clk is %b in shift at test clock %0d, while its group gate opens at phase %0d of four",
                         tx_clk, SHIFT_FLUSH + cycle, low_phase));
        clock_wrong++;
      end
    end
    note($sformatf("shift: tx_clk low at phase %0d of four, %0d scan output and %0d tx_clk samples wrong",
                   low_phase, scan_wrong, clock_wrong));
    if (low_phase < 0)
      fail("tx_clk never low in shift");
    test_mode = 1'b0;
    scan_en = 1'b0;
  endtask
