// Conduit-DPS chip testbench, checked at the pins against its own scoreboard

`timescale 1ns/1ps

module dps_tb;

  localparam int FRAME_CYCLES  = 17500;
  localparam int FRAME_BYTES   = 4375;
  localparam int FRAME_NIBBLES = 8750;
  localparam int PAYLOAD_FIRST = 325;
  localparam int SLOT_BYTES    = 810;
  localparam int MAX_FRAMES    = 40;
  localparam int HISTORY_DEPTH = 16;
  localparam int PLANE_A       = 0;
  localparam int PLANE_B       = 1;

  // Pins
  logic       clk_core    = 1'b0;
  logic       rst_n       = 1'b0;
  logic       frame_pulse = 1'b0;
  logic       spi_sclk    = 1'b0;
  logic       spi_cs_n    = 1'b1;
  logic       spi_mosi    = 1'b0;
  logic       test_mode   = 1'b0;
  logic       scan_en     = 1'b0;
  logic       rxa_clk;
  logic       rxb_clk;
  logic [3:0] rx_link [2][4];
  wire        spi_miso;
  wire        irq;
  wire        tx_clk;
  wire  [3:0] tx_link0;
  wire  [3:0] tx_link1;
  wire  [3:0] tx_link2;
  wire  [3:0] tx_link3;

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
    .rxb_clk     (rxb_clk),
    .rxb_link0   (rx_link[1][0]),
    .rxb_link1   (rx_link[1][1]),
    .rxb_link2   (rx_link[1][2]),
    .rxb_link3   (rx_link[1][3]),
    .tx_clk      (tx_clk),
    .tx_link0    (tx_link0),
    .tx_link1    (tx_link1),
    .tx_link2    (tx_link2),
    .tx_link3    (tx_link3)
  );

  // Run control
  string  test_name = "workload";
  int     error_count = 0;
  int     watchdog_frames = 12;

  task automatic fail(input string message);
    error_count++;
    if (error_count <= 40)
      $display("BENCH FAIL %t: %s", $realtime, message);
  endtask

  task automatic note(input string message);
    $display("[%t] %s", $realtime, message);
  endtask

  // Loops whose bodies call the scoreboard carry unroll_disable. Every task is inlined at every
  // call, and unrolled copies of the selection model would make the build hundreds of megabytes.
  `include "dps_tb_links.svh"
  `include "dps_tb_spi.svh"
  `include "dps_tb_score.svh"
  `include "dps_tb_tests.svh"

  // Each run sets its own limit once it starts, so the watchdog reads it every frame
  task automatic run_watchdog();
    int frames;
    frames = 0;
    forever begin
      wait_cycles(FRAME_CYCLES);
      frames++;
      if (frames > watchdog_frames) begin
        fail($sformatf("watchdog: %s still running after %0d frames", test_name, watchdog_frames));
        $display("BENCH FAIL watchdog");
        $finish;
      end
    end
  endtask

  initial begin
    $timeformat(-9, 1, " ns", 12);
    void'($value$plusargs("test=%s", test_name));
    setup_clocks();
    prepare_test();

    fork
      run_core_clock();
      run_rx_clock(PLANE_A);
      run_rx_clock(PLANE_B);
      run_pulses();
      run_spi_master();
      run_watchdog();
    join_none

    case (test_name)
      "workload":   test_workload();
      "monitor":    test_monitor();
      "skew":       test_skew();
      "framepulse": test_framepulse();
      "relock":     test_relock();
      "errors":     test_errors();
      "deadplane":  test_deadplane();
      "resets":     test_resets();
      "latency":    test_latency();
      "bist":       test_bist();
      default:      fail($sformatf("unknown test %s", test_name));
    endcase

    finish_checks();
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors in %s", error_count, test_name);
    $finish;
  end

endmodule
