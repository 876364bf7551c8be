// Staggered scan shift through every chain of the netlist, with capture pulses between loads

`timescale 1ns/1ps

module scan_flush_tb;

  // Waveform of the test procedure
  localparam real ENTRY_TIME     = 10.0;
  localparam real RESET_STEP     = 50.0;
  localparam real TEST_PERIOD    = 12.5;
  localparam real TEST_HIGH      = 6.25;
  localparam real INPUT_DELAY    = 6.25;
  localparam real STROBE_LEAD    = 10.0;
  localparam real CAPTURE_PERIOD = 50.0;
  localparam real CAPTURE_HIGH   = 25.0;

  // Capture constraints on scan_en: input delays, capture period, period less the output delay
  localparam real SCAN_EN_DELAY_MIN = 2.5;
  localparam real SCAN_EN_DELAY_MAX = 10.0;
  localparam real SCAN_EN_PERIOD    = 50.0;
  localparam real SCAN_OUT_VALID    = 30.0;

  localparam int  CHAINS     = 8;
  localparam int  GROUPS     = 4;
  localparam int  SEGMENTS   = 5;
  localparam int  MAX_SHIFTS = 8192;

  logic       clk_core    = 1'b0;
  logic       rst_n       = 1'b1;
  logic       test_mode   = 1'b0;
  logic       scan_en     = 1'b0;
  logic       frame_pulse = 1'b0;
  logic       spi_sclk    = 1'b0;
  logic       spi_cs_n    = 1'b1;
  logic       spi_mosi    = 1'b0;
  logic       rxa_clk     = 1'b0;
  logic       rxb_clk     = 1'b0;
  logic [3:0] rxa_link [4] = '{default: 4'h0};
  logic [3:0] rxb_link [4] = '{default: 4'h0};
  wire        spi_miso;
  wire        irq;
  wire        tx_clk;
  wire  [3:0] tx_link [4];

  conduit_dps dut (
    .clk_core    (clk_core),
    .rst_n       (rst_n),
    .frame_pulse (frame_pulse),
    .spi_sclk    (spi_sclk),
    .spi_cs_n    (spi_cs_n),
    .spi_mosi    (spi_mosi),
    .spi_miso    (spi_miso),
    .irq         (irq),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .rxa_clk     (rxa_clk),
    .rxa_link0   (rxa_link[0]),
    .rxa_link1   (rxa_link[1]),
    .rxa_link2   (rxa_link[2]),
    .rxa_link3   (rxa_link[3]),
    .rxb_clk     (rxb_clk),
    .rxb_link0   (rxb_link[0]),
    .rxb_link1   (rxb_link[1]),
    .rxb_link2   (rxb_link[2]),
    .rxb_link3   (rxb_link[3]),
    .tx_clk      (tx_clk),
    .tx_link0    (tx_link[0]),
    .tx_link1    (tx_link[1]),
    .tx_link2    (tx_link[2]),
    .tx_link3    (tx_link[3])
  );

  `include "pin_trace.svh"

  `TRACE_PIN("clk_core", clk_core)
  `TRACE_PIN("rst_n", rst_n)
  `TRACE_PIN("test_mode", test_mode)
  `TRACE_PIN("scan_en", scan_en)
  `TRACE_PIN("frame_pulse", frame_pulse)
  `TRACE_PIN("spi_sclk", spi_sclk)
  `TRACE_PIN("spi_cs_n", spi_cs_n)
  `TRACE_PIN("spi_mosi", spi_mosi)
  `TRACE_PIN("rxa_clk", rxa_clk)
  `TRACE_PIN("rxb_clk", rxb_clk)

  for (genvar link = 0; link < 4; link++) begin : g_trace_link
    for (genvar bit_index = 0; bit_index < 4; bit_index++) begin : g_bit
      `TRACE_PIN($sformatf("rxa_link%0d[%0d]", link, bit_index), rxa_link[link][bit_index])
      `TRACE_PIN($sformatf("rxb_link%0d[%0d]", link, bit_index), rxb_link[link][bit_index])
    end
  end

  int chain_length [CHAINS];
  bit chain_invert [CHAINS];
  bit pattern [CHAINS][MAX_SHIFTS];
  int checked [CHAINS];
  int errors [CHAINS];
  int captured_changes [CHAINS];

  int total_shifts;
  int shifts [GROUPS];
  int capture_marks [$];

  // Scan enable against the capture constraints. A change before the first edge belongs to scan
  // entry, which has no edge to be timed from.
  real scan_en_late = 0.0;
  bit  clock_started = 1'b0;
  real latest_edge;
  bit  scan_en_pending = 1'b0;
  real scan_en_change;
  real scan_en_edge;
  bit  scan_en_rose = 1'b0;
  int  scan_en_checked = 0;
  int  scan_en_violations = 0;

  always @(posedge clk_core) begin
    if (scan_en_pending && $realtime - scan_en_edge < SCAN_EN_PERIOD) begin
      $display("SCAN FLUSH FAIL: scan_en changed at %0.3f ns, next clk_core edge %0.3f ns after the edge at %0.3f ns",
               scan_en_change, $realtime - scan_en_edge, scan_en_edge);
      scan_en_violations++;
    end
    scan_en_pending = 1'b0;
    clock_started = 1'b1;
    latest_edge = $realtime;
  end

  always @(scan_en)
    if (clock_started) begin
      scan_en_checked++;
      scan_en_change = $realtime;
      scan_en_edge = latest_edge;
      scan_en_rose = scan_en;
      scan_en_pending = 1'b1;
      if ($realtime - latest_edge < SCAN_EN_DELAY_MIN || $realtime - latest_edge > SCAN_EN_DELAY_MAX) begin
        $display("SCAN FLUSH FAIL: scan_en %s at %0.3f ns, %0.3f ns after the clk_core edge at %0.3f ns",
                 scan_en ? "rose" : "fell", $realtime, $realtime - latest_edge, latest_edge);
        scan_en_violations++;
      end
    end

  // The scan-out muxes switch with scan_en, so no strobe until the pads are valid again
  task automatic check_strobe_after_rise(input int group);
    if (scan_en_rose && $realtime < scan_en_edge + SCAN_OUT_VALID) begin
      $display("SCAN FLUSH FAIL: scan_en rose at %0.3f ns, group %0d strobed %0.3f ns after the edge at %0.3f ns",
               scan_en_change, group, $realtime - scan_en_edge, scan_en_edge);
      scan_en_violations++;
    end
  endtask

  // Scan enable, later by +scan_en_late_ns when asked. With no delay the change is made in line,
  // because Verilator resumes a #0 in its inactive region and does not evaluate the netlist again.
  task automatic drive_scan_en(input bit value);
    if (scan_en_late == 0.0)
      scan_en = value;
    else
      fork
        begin
          automatic bit level = value;
          #(scan_en_late);
          scan_en = level;
        end
      join_none
  endtask

  // Scan-in of chain k is bit 0 of rxa_link k or rxb_link k-4
  task automatic drive_scan_in(input int chain, input bit value);
    if (chain < 4)
      rxa_link[chain][0] = value;
    else
      rxb_link[chain - 4][0] = value;
  endtask

  // Scan-out of chain k is bit k/4 of tx_link k%4
  function automatic logic scan_out(input int chain);
    return tx_link[chain % 4][chain / 4];
  endfunction

  task automatic wait_until(input real moment);
    if (moment > $realtime)
      #(moment - $realtime);
  endtask

  // Inputs for the next shift of a group
  task automatic drive_group(input int group);
    for (int chain = 2 * group; chain < 2 * group + 2; chain++)
      if (shifts[group] < total_shifts)
        drive_scan_in(chain, pattern[chain][shifts[group]]);
  endtask

  // Before shift m the last register holds the bit shifted in as bit m - length, unless a capture
  // pulse came after that bit went in
  task automatic strobe_group(input int group);
    check_strobe_after_rise(group);
    for (int chain = 2 * group; chain < 2 * group + 2; chain++) begin
      int upcoming;
      int source;
      int captures_between;
      logic value;
      logic expected;
      upcoming = shifts[group];
      source = upcoming - chain_length[chain];
      value = scan_out(chain);
      trace_note($sformatf("strobe %0d %b", chain, value));
      if (source < 0)
        continue;
      expected = pattern[chain][source] ^ chain_invert[chain];
      captures_between = 0;
      foreach (capture_marks[index])
        if (capture_marks[index] > source && capture_marks[index] <= upcoming)
          captures_between++;
      if (captures_between == 0) begin
        checked[chain]++;
        if (value !== expected) begin
          if (errors[chain] == 0)
            $display("chain %0d: bit %0d reads %b, expected %b", chain, source, value, expected);
          errors[chain]++;
        end
      end else if (captures_between == 1 && value !== expected) begin
        captured_changes[chain]++;
      end
    end
  endtask

  initial begin
    int longest;
    int segment_shifts [SEGMENTS];
    bit segment_capture [SEGMENTS];
    int activity_shifts;
    int seed;
    int edges;
    int activity_edge;
    real next_edge;
    real edge_time [$];
    bit edge_capture [$];
    string activity_file;
    bit failed;

    $timeformat(-9, 1, " ns", 10);

    // Chains as traced from the netlist
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain_length%0d=%%d", chain), chain_length[chain])) begin
        $display("SCAN FLUSH FAIL: no length given for chain %0d", chain);
        $finish;
      end
      if (!$value$plusargs($sformatf("chain_invert%0d=%%d", chain), chain_invert[chain]))
        chain_invert[chain] = 1'b0;
      longest = (chain_length[chain] > longest) ? chain_length[chain] : longest;
    end

    // One load is the longest chain. The flush and its unload, two loads that each end in a capture
    // pulse, a third load and its unload, then random shifts for the IR workload.
    activity_shifts = 128;
    void'($value$plusargs("activity_shifts=%d", activity_shifts));
    segment_shifts  = '{longest + 8, longest, longest, 2 * longest + 8, activity_shifts};
    segment_capture = '{1'b0, 1'b1, 1'b1, 1'b0, 1'b0};
    total_shifts = 0;
    foreach (segment_shifts[segment])
      total_shifts += segment_shifts[segment];
    if (total_shifts > MAX_SHIFTS || longest == 0) begin
      $display("SCAN FLUSH FAIL: chains of %0d registers do not fit the bench", longest);
      $finish;
    end
    void'($value$plusargs("scan_en_late_ns=%f", scan_en_late));
    if (scan_en_late < 0.0) begin
      $display("SCAN FLUSH FAIL: scan_en_late_ns must not be negative");
      $finish;
    end

    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    for (int chain = 0; chain < CHAINS; chain++)
      for (int shift = 0; shift < total_shifts; shift++)
        pattern[chain][shift] = (shift < segment_shifts[0]) ? bit'((shift / 2) % 2) : bit'($urandom % 2);

    for (int chain = 0; chain < CHAINS; chain++)
      trace_note($sformatf("chain %0d group %0d length %0d", chain, chain / 2, chain_length[chain]));

    // Entry with the clock stopped, then the reset pulse that clears the shift phase counter
    wait_until(ENTRY_TIME);
    test_mode = 1'b1;
    scan_en = 1'b1;
    for (int group = 0; group < GROUPS; group++)
      drive_group(group);
    wait_until(ENTRY_TIME + RESET_STEP);
    rst_n = 1'b0;
    wait_until(ENTRY_TIME + 2 * RESET_STEP);
    rst_n = 1'b1;

    // Edge times. Every rising edge advances the phase counter, capture pulses too, so edge n
    // clocks group n mod 4 in shift.
    edges = 0;
    activity_edge = 0;
    next_edge = ENTRY_TIME + 3 * RESET_STEP;
    for (int segment = 0; segment < SEGMENTS; segment++) begin
      if (segment == SEGMENTS - 1)
        activity_edge = edges;
      for (int step = 0; step < GROUPS * segment_shifts[segment]; step++) begin
        edge_time.push_back(next_edge);
        edge_capture.push_back(1'b0);
        edges++;
        next_edge += TEST_PERIOD;
      end
      if (segment_capture[segment]) begin
        next_edge += CAPTURE_PERIOD - TEST_PERIOD;
        edge_time.push_back(next_edge);
        edge_capture.push_back(1'b1);
        edges++;
        next_edge += CAPTURE_PERIOD;
      end
    end

    // Each chain is strobed before every edge of its group. Scan enable falls with the inputs
    // after the last shift edge of a load and rises after the capture pulse.
    wait_until(edge_time[0] - STROBE_LEAD);
    strobe_group(0);
    for (int index = 0; index < edges; index++) begin
      real moment;
      real strobe_time;
      bit capture;
      bit next_shift;
      moment = edge_time[index];
      capture = edge_capture[index];
      next_shift = (index + 1 < edges) && !edge_capture[index + 1];
      strobe_time = next_shift ? edge_time[index + 1] - STROBE_LEAD : 0.0;

      if (index == activity_edge && $value$plusargs("activity=%s", activity_file)) begin
        wait_until(moment - TEST_PERIOD / 2);
        $dumpfile(activity_file);
        $dumpvars(0, dut);
        $display("activity from %t over %0d shifts of each group", $realtime, activity_shifts);
      end

      wait_until(moment);
      clk_core = 1'b1;
      if (capture)
        capture_marks.push_back(shifts[0]);
      else
        shifts[index % GROUPS]++;

      if (next_shift && strobe_time < moment + INPUT_DELAY) begin
        wait_until(strobe_time);
        strobe_group((index + 1) % GROUPS);
      end
      if (!capture) begin
        wait_until(moment + TEST_HIGH);
        clk_core = 1'b0;
      end
      wait_until(moment + INPUT_DELAY);
      if (capture) begin
        drive_scan_en(1'b1);
        wait_until(moment + CAPTURE_HIGH);
        clk_core = 1'b0;
      end else begin
        drive_group(index % GROUPS);
        if (index + 1 < edges && edge_capture[index + 1])
          drive_scan_en(1'b0);
      end
      if (next_shift && strobe_time >= moment + INPUT_DELAY) begin
        wait_until(strobe_time);
        strobe_group((index + 1) % GROUPS);
      end
    end

    #(TEST_PERIOD);
    failed = 1'b0;
    $display("chain group length checked errors captured_changes");
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("%5d %5d %6d %7d %6d %16d", chain, chain / 2, chain_length[chain], checked[chain], errors[chain],
               captured_changes[chain]);
      if (errors[chain] != 0 || checked[chain] < 2 * chain_length[chain] || captured_changes[chain] == 0)
        failed = 1'b1;
    end
    if (scan_en_pending) begin
      $display("SCAN FLUSH FAIL: scan_en changed at %0.3f ns, no clk_core edge after it", scan_en_change);
      scan_en_violations++;
    end
    if (scan_en_checked == 0)
      $display("SCAN FLUSH FAIL: scan_en did not change after scan entry");
    $display("scan_en changes checked: %0d, %0d outside the capture timing", scan_en_checked, scan_en_violations);
    if (scan_en_checked == 0 || scan_en_violations != 0)
      failed = 1'b1;
    if (failed)
      $display("SCAN FLUSH FAIL");
    else
      $display("SCAN FLUSH PASS: 8 chains, groups 12.5 ns apart, %0d shifts and %0d capture pulses",
               total_shifts, capture_marks.size());
    if (trace_open)
      $fclose(trace_file);
    $finish;
  end

endmodule
