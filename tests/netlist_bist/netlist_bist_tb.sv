// Memory BIST of all nine SRAMs on a netlist, started over SPI while both planes carry traffic

`timescale 1ns/1ps

module netlist_bist_tb;

  logic       clk_core    = 1'b0;
  logic       rst_n       = 1'b0;
  logic       test_mode   = 1'b0;
  logic       scan_en     = 1'b0;
  logic       frame_pulse = 1'b0;
  logic       spi_sclk    = 1'b0;
  logic       spi_cs_n    = 1'b1;
  logic       spi_mosi    = 1'b0;
  logic       rxa_clk     = 1'b0;
  logic       rxb_clk     = 1'b0;
  logic       rxb_running = 1'b1;
  logic       rxb_clk_pin;
  logic [3:0] rx_link [2][4];
  wire        spi_miso;
  wire        irq;
  wire        tx_clk;
  wire  [3:0] tx_link [4];

  // Plane B's clock can be stopped at the pin for the acknowledge time-out
  assign rxb_clk_pin = rxb_clk & rxb_running;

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
    .rxa_link0   (rx_link[0][0]),
    .rxa_link1   (rx_link[0][1]),
    .rxa_link2   (rx_link[0][2]),
    .rxa_link3   (rx_link[0][3]),
    .rxb_clk     (rxb_clk_pin),
    .rxb_link0   (rx_link[1][0]),
    .rxb_link1   (rx_link[1][1]),
    .rxb_link2   (rx_link[1][2]),
    .rxb_link3   (rx_link[1][3]),
    .tx_clk      (tx_clk),
    .tx_link0    (tx_link[0]),
    .tx_link1    (tx_link[1]),
    .tx_link2    (tx_link[2]),
    .tx_link3    (tx_link[3])
  );

  `include "chip_driver.svh"
  `include "pin_trace.svh"

  `TRACE_PIN("clk_core", clk_core)
  `TRACE_PIN("rst_n", rst_n)
  `TRACE_PIN("test_mode", test_mode)
  `TRACE_PIN("scan_en", scan_en)
  `TRACE_PIN("spi_sclk", spi_sclk)
  `TRACE_PIN("spi_cs_n", spi_cs_n)
  `TRACE_PIN("spi_mosi", spi_mosi)
  `TRACE_PIN("spi_miso", spi_miso)
  `TRACE_PIN("irq", irq)
  `TRACE_PIN("rxa_clk", rxa_clk)
  `TRACE_PIN("rxb_clk", rxb_clk_pin)

  localparam logic [6:0] REG_IRQ_EN = 7'h09;

  // Figures of the test procedure
  localparam int  OFFSET      = 400;
  localparam real POLL_TIME   = 100_000.0;
  localparam real RESUME_TIME = 250_000.0;
  localparam logic [31:0] DONE_INTERRUPT = 32'h0004_0000;

  int failures = 0;
  real last_sclk_rise = 0.0;
  real irq_rise = 0.0;
  real done_time = 0.0;

  always @(posedge spi_sclk)
    last_sclk_rise = $realtime;

  always @(posedge irq)
    irq_rise = $realtime;

  task automatic expect_field(input string what, input logic [31:0] value, input logic [31:0] expected);
    if (value !== expected) begin
      $display("%s reads %0h, expected %0h", what, value, expected);
      failures++;
    end
  endtask

  // One BIST command as the test procedure gives it: clear the alarms, enable the done interrupt,
  // start, poll BIST_STATUS until done and read ALARM. The run time is taken from the last SCLK
  // edge of the START write to the rise of irq.
  task automatic run_bist(input string label, input bit invert, input logic [13:0] expected_status,
                          input logic [1:0] expected_alarm);
    logic [31:0] status;
    real started;
    int polls;
    int cycles;
    reg_write(REG_ALARM, 32'hFFFF_FFFF);
    reg_write(REG_IRQ_EN, DONE_INTERRUPT);
    reg_write(REG_BIST_CTRL, {30'd0, invert, 1'b1});
    started = last_sclk_rise;
    polls = 0;
    do begin
      reg_read(REG_BIST_STATUS, status);
      polls++;
    end while (status[1] !== 1'b1 && $realtime - started < POLL_TIME);
    done_time = $realtime;
    if (irq_rise > started) begin
      cycles = int'((irq_rise - started) / CORE_PERIOD);
    end else begin
      $display("%s: irq did not rise", label);
      cycles = 0;
      failures++;
    end
    $display("%-12s BIST_STATUS %h after %0d polls: busy %b done %b pass %b fail %03h no ack %b%b, run %0d core cycles",
             label, status[13:0], polls, status[0], status[1], status[2], status[11:3], status[13], status[12],
             cycles);
    expect_field({label, " BIST_STATUS"}, status[13:0], expected_status);
    reg_read(REG_ALARM, status);
    expect_field({label, " ALARM failed and done"}, status[19:18], expected_alarm);
  endtask

  task automatic expect_traffic(input string label);
    logic [31:0] status;
    reg_read(REG_STATUS, status);
    $display("%-12s STATUS %05h: locked %b, alive %02h, in sync %02h", label, status[17:0], status[0],
             status[9:2], status[17:10]);
    expect_field({label, " locked"}, status[0], 1'b1);
    expect_field({label, " links alive"}, status[9:2], 8'hFF);
    expect_field({label, " receivers in sync"}, status[17:10], 8'hFF);
  endtask

  initial begin
    logic [31:0] id;
    logic [31:0] alarm;
    longint start_edge;

    wait_edges(10);
    rst_n = 1'b1;
    wait_edges(20);
    start_links();
    start_edge = core_edge;
    reg_read(REG_ID, id);
    expect_field("ID", id, 32'hC0D5_0001);
    reg_write(REG_OFFSET, OFFSET);
    pulse_phase = start_edge + 100;
    pulses_on = 1'b1;

    // Receivers reach sync on input frame 1, and the aligner reads every link from then on
    while (core_edge < pulse_phase + FRAME_CYCLES + 3000)
      wait_edges(100);
    expect_traffic("before BIST");

    run_bist("march", 1'b0, 14'h0006, 2'b01);
    run_bist("inverted", 1'b1, 14'h0FFE, 2'b01);

    // Every link rejoins at a byte-0 read once BIST has released the buffers
    #(done_time + RESUME_TIME - $realtime);
    expect_traffic("after BIST");
    reg_write(REG_ALARM, 32'hFFFF_FFFF);
    reg_read(REG_ALARM, alarm);
    expect_field("ALARM after the return to traffic", alarm, 32'h0);

    // Plane B's clock stops, so its receivers never acknowledge and the command times out
    @(negedge rxb_clk);
    rxb_running = 1'b0;
    run_bist("no plane B", 1'b0, 14'h2002, 2'b11);

    #(CORE_PERIOD);
    if (failures == 0)
      $display("NETLIST BIST PASS: all nine SRAMs pass March C- with both planes in traffic, fail it inverted, and a silent plane times out");
    else
      $display("NETLIST BIST FAIL: %0d errors", failures);
    if (trace_open)
      $fclose(trace_file);
    $finish;
  end

endmodule
