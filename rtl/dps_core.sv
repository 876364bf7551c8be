// Core of Conduit-DPS: receivers, buffers, aligner, selector, formatter, monitor and control

module dps_core (
  input  logic        clk_core_pad,
  input  logic        rst_n_pad,
  input  logic        frame_pulse,
  input  logic        spi_sclk,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  output logic        irq,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic        rxa_clk_pad,
  input  logic [15:0] rxa_data,
  input  logic        rxb_clk_pad,
  input  logic [15:0] rxb_data,
  output logic        tx_clk,
  output logic [15:0] tx_data
);

  // Shift group of each register bank, chosen so that each group holds a quarter of the flip-flops.
  // Each selector history bank goes to the group of its link position.
  localparam int GROUP_RXA       = 0;
  localparam int GROUP_RXB       = 1;
  localparam int GROUP_OUT       = 2;
  localparam int GROUP_ALIGNER   = 3;
  localparam int GROUP_SELECTOR  = 2;
  localparam int GROUP_FORMATTER = 2;
  localparam int GROUP_MONITOR   = 2;
  localparam int GROUP_REGISTERS = 1;
  localparam int GROUP_CONTROL   = 0;

  // Read side of each buffer, links 0 to 7
  function automatic int buffer_group(int link);
    case (link)
      0:       return 0;
      4:       return 2;
      default: return 3;
    endcase
  endfunction

  localparam int HISTORY_DEPTH = 16;

  // Clocks
  logic [3:0] clk_group;
  logic       clk_rxa;
  logic       clk_rxb;
  logic       clk_out;
  logic       divider_next;

  // Resets
  logic rst_chip_n;
  logic rst_datapath_n;
  logic rst_rxa_n;
  logic rst_rxb_n;
  logic rst_out_n;
  logic [3:0] soft_reset;

  // Receive side, links 0 to 3 on plane A and 4 to 7 on plane B
  logic [7:0]        rx_write_enable;
  logic [7:0][15:0]  rx_write_word;
  logic [7:0]        rx_in_sync;
  logic [7:0]        rx_stop_ack;
  logic              stop_request_a;
  logic              stop_request_b;

  // Buffer core side
  logic [7:0]        read_enable;
  logic [7:0][7:0]   read_address;
  logic [7:0][15:0]  read_word;
  logic [7:0][7:0]   write_pointer;
  logic [7:0][7:0]   frame_start_address;
  logic [7:0]        frame_start_new;
  logic [7:0]        link_in_sync;

  // Aligner to selector
  logic [15:0] plane_word_a;
  logic [15:0] plane_word_b;
  logic        plane_valid_a;
  logic        plane_valid_b;
  logic [7:0]  plane_tag;
  logic [7:0]  link_alive;
  logic        locked;
  logic        relock_event;
  logic        count_jump;
  logic        pulse_miss_event;
  logic [7:0]  link_lost_event;
  logic [7:0]  window_fail_event;

  // Selector to formatter and monitor
  logic [7:0]   chosen_byte;
  logic [7:0]   chosen_tag;
  logic [19:0]  select_state;
  logic [159:0] newest_count;

  // Formatter
  logic [15:0] tx_nibble;

  // Registers
  logic        relock_request;
  logic        counter_clear_request;
  logic [14:0] frame_offset;
  logic [3:0]  holdoff_frames;
  logic [7:0]  switch_threshold;
  logic [39:0] force_select;
  logic        bist_start;
  logic        bist_invert;

  // Monitor read port
  logic        monitor_read_request;
  logic [5:0]  monitor_read_index;
  logic        monitor_read_ack;
  logic [63:0] monitor_read_data;

  // BIST
  logic        bist_quiesce;
  logic        bist_enable;
  logic [12:0] bist_command;
  logic [8:0]  bist_fail;
  logic        bist_clear;
  logic        bist_busy;
  logic        bist_done_event;
  logic        bist_pass;
  logic [8:0]  bist_fail_status;
  logic [1:0]  bist_timeout;

  // Scan ports
  logic       scan_shift;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

  // SPI bus
  logic        spi_miso_core;
  logic        bus_valid;
  logic        bus_write;
  logic [6:0]  bus_address;
  logic [31:0] bus_write_data;
  logic [31:0] bus_read_data;
  logic        bus_read_valid;

  dps_clocking #(
    .GROUP_RXA (GROUP_RXA),
    .GROUP_RXB (GROUP_RXB),
    .GROUP_OUT (GROUP_OUT)
  ) u_clocking (
    .clk_core_pad (clk_core_pad),
    .rxa_clk_pad  (rxa_clk_pad),
    .rxb_clk_pad  (rxb_clk_pad),
    .rst_n        (rst_chip_n),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .divider_next (divider_next),
    .clk_group    (clk_group),
    .clk_rxa      (clk_rxa),
    .clk_rxb      (clk_rxb),
    .clk_out      (clk_out),
    .tx_clk       (tx_clk)
  );

  dps_reset u_reset (
    .rst_n_pad      (rst_n_pad),
    .test_mode      (test_mode),
    .clk_core       (clk_group[GROUP_CONTROL]),
    .clk_rxa        (clk_rxa),
    .clk_rxb        (clk_rxb),
    .clk_out        (clk_out),
    .soft_reset     (soft_reset),
    .rst_chip_n     (rst_chip_n),
    .rst_datapath_n (rst_datapath_n),
    .rst_rxa_n      (rst_rxa_n),
    .rst_rxb_n      (rst_rxb_n),
    .rst_out_n      (rst_out_n)
  );

  // Receivers and buffers
  for (genvar link = 0; link < 8; link++) begin : g_link
    localparam bit PLANE_B = (link >= 4);
    localparam int GROUP_BUFFER = buffer_group(link);

    logic       clk_rx;
    logic       rst_rx_n;
    logic [3:0] rx_nibble;
    logic       stop_request;

    assign clk_rx       = PLANE_B ? clk_rxb : clk_rxa;
    assign rst_rx_n     = PLANE_B ? rst_rxb_n : rst_rxa_n;
    assign rx_nibble    = PLANE_B ? rxb_data[4 * (link - 4) +: 4] : rxa_data[4 * link +: 4];
    assign stop_request = PLANE_B ? stop_request_b : stop_request_a;

    dps_rx_link u_rx_link (
      .clk          (clk_rx),
      .rst_n        (rst_rx_n),
      .nibble       (rx_nibble),
      .stop_request (stop_request),
      .stop_ack     (rx_stop_ack[link]),
      .write_enable (rx_write_enable[link]),
      .write_word   (rx_write_word[link]),
      .in_sync      (rx_in_sync[link])
    );

    dps_elastic_buffer u_buffer (
      .clk_write           (clk_rx),
      .rst_write_n         (rst_rx_n),
      .write_enable        (rx_write_enable[link]),
      .write_word          (rx_write_word[link]),
      .write_in_sync       (rx_in_sync[link]),
      .clk                 (clk_group[GROUP_BUFFER]),
      .rst_n               (rst_datapath_n),
      .test_mode           (test_mode),
      .read_enable         (read_enable[link]),
      .read_address        (read_address[link]),
      .read_word           (read_word[link]),
      .write_pointer       (write_pointer[link]),
      .frame_start_address (frame_start_address[link]),
      .frame_start_new     (frame_start_new[link]),
      .link_in_sync        (link_in_sync[link]),
      .bist_enable         (bist_enable),
      .bist_command        (bist_command),
      .bist_fail           (bist_fail[link])
    );
  end

  dps_aligner u_aligner (
    .clk                 (clk_group[GROUP_ALIGNER]),
    .rst_n               (rst_datapath_n),
    .frame_pulse         (frame_pulse),
    .frame_offset        (frame_offset),
    .relock_request      (relock_request),
    .rx_reset            ({{4{soft_reset[1]}}, {4{soft_reset[0]}}}),
    .write_pointer       (write_pointer),
    .frame_start_address (frame_start_address),
    .frame_start_new     (frame_start_new),
    .read_enable         (read_enable),
    .read_address        (read_address),
    .read_word           (read_word),
    .quiesce             (bist_quiesce),
    .recheck             (bist_clear),
    .plane_word_a        (plane_word_a),
    .plane_word_b        (plane_word_b),
    .plane_valid_a       (plane_valid_a),
    .plane_valid_b       (plane_valid_b),
    .plane_tag           (plane_tag),
    .link_alive          (link_alive),
    .locked              (locked),
    .divider_next        (divider_next),
    .relock_event        (relock_event),
    .count_jump          (count_jump),
    .pulse_miss_event    (pulse_miss_event),
    .link_lost_event     (link_lost_event),
    .window_fail_event   (window_fail_event)
  );

  dps_selector #(
    .HISTORY_DEPTH (HISTORY_DEPTH)
  ) u_selector (
    .clk              (clk_group[GROUP_SELECTOR]),
    .clk_bank         (clk_group),
    .rst_n            (rst_datapath_n),
    .scan_en          (scan_en),
    .plane_word_a     (plane_word_a),
    .plane_word_b     (plane_word_b),
    .plane_valid_a    (plane_valid_a),
    .plane_valid_b    (plane_valid_b),
    .plane_tag        (plane_tag),
    .count_jump       (count_jump),
    .link_alive       (link_alive),
    .holdoff_frames   (holdoff_frames),
    .switch_threshold (switch_threshold),
    .force_select     (force_select),
    .freeze           (bist_quiesce),
    .clear            (bist_clear),
    .chosen_byte      (chosen_byte),
    .chosen_tag       (chosen_tag),
    .select_state     (select_state),
    .newest_count     (newest_count)
  );

  dps_formatter u_formatter (
    .clk          (clk_group[GROUP_FORMATTER]),
    .rst_n        (rst_datapath_n),
    .rst_chip_n   (rst_chip_n),
    .chosen_byte  (chosen_byte),
    .chosen_tag   (chosen_tag),
    .divider_next (divider_next),
    .clk_out      (clk_out),
    .rst_out_n    (rst_out_n),
    .tx_nibble    (tx_nibble)
  );

  dps_monitor u_monitor (
    .clk           (clk_group[GROUP_MONITOR]),
    .rst_n         (rst_datapath_n),
    .test_mode     (test_mode),
    .plane_tag     (plane_tag),
    .newest_count  (newest_count),
    .freeze        (bist_quiesce),
    .clear_request (counter_clear_request | bist_clear),
    .read_request  (monitor_read_request),
    .read_index    (monitor_read_index),
    .read_ack      (monitor_read_ack),
    .read_data     (monitor_read_data),
    .bist_enable   (bist_enable),
    .bist_command  (bist_command),
    .bist_fail     (bist_fail[8])
  );

  dps_mbist u_mbist (
    .clk             (clk_group[GROUP_CONTROL]),
    .rst_n           (rst_datapath_n),
    .start           (bist_start),
    .invert          (bist_invert),
    .stop_request_a  (stop_request_a),
    .stop_request_b  (stop_request_b),
    .stop_ack        (rx_stop_ack),
    .quiesce         (bist_quiesce),
    .bist_enable     (bist_enable),
    .bist_command    (bist_command),
    .bist_fail       (bist_fail),
    .clear           (bist_clear),
    .busy            (bist_busy),
    .done_event      (bist_done_event),
    .pass            (bist_pass),
    .fail_status     (bist_fail_status),
    .timeout         (bist_timeout)
  );

  dps_spi_slave u_spi (
    .clk             (clk_group[GROUP_CONTROL]),
    .rst_n           (rst_chip_n),
    .spi_sclk        (spi_sclk),
    .spi_cs_n        (spi_cs_n),
    .spi_mosi        (spi_mosi),
    .spi_miso        (spi_miso_core),
    .bus_valid       (bus_valid),
    .bus_write       (bus_write),
    .bus_address     (bus_address),
    .bus_write_data  (bus_write_data),
    .bus_read_data   (bus_read_data),
    .bus_read_valid  (bus_read_valid)
  );

  dps_registers u_registers (
    .clk                   (clk_group[GROUP_REGISTERS]),
    .rst_n                 (rst_chip_n),
    .bus_valid             (bus_valid),
    .bus_write             (bus_write),
    .bus_address           (bus_address),
    .bus_write_data        (bus_write_data),
    .bus_read_data         (bus_read_data),
    .bus_read_valid        (bus_read_valid),
    .soft_reset            (soft_reset),
    .relock_request        (relock_request),
    .counter_clear_request (counter_clear_request),
    .frame_offset          (frame_offset),
    .holdoff_frames        (holdoff_frames),
    .switch_threshold      (switch_threshold),
    .force_select          (force_select),
    .bist_start            (bist_start),
    .bist_invert           (bist_invert),
    .locked                (locked),
    .relock_event          (relock_event),
    .pulse_miss_event      (pulse_miss_event),
    .link_alive            (link_alive),
    .link_in_sync          (link_in_sync),
    .link_lost_event       (link_lost_event),
    .window_fail_event     (window_fail_event),
    .select_state          (select_state),
    .bist_busy             (bist_busy),
    .bist_done_event       (bist_done_event),
    .bist_pass             (bist_pass),
    .bist_fail_status      (bist_fail_status),
    .bist_timeout          (bist_timeout),
    .monitor_read_request  (monitor_read_request),
    .monitor_read_index    (monitor_read_index),
    .monitor_read_ack      (monitor_read_ack),
    .monitor_read_data     (monitor_read_data),
    .irq                   (irq)
  );

  // Scan ports on the shared pads; the flow joins each chain to its scan-in and scan-out cell
  assign scan_shift = test_mode & scan_en;

  for (genvar chain = 0; chain < 8; chain++) begin : g_scan
    localparam int TX_BIT = 4 * (chain % 4) + chain / 4;

    logic scan_in_pad;

    assign scan_in_pad = (chain < 4) ? rxa_data[4 * chain] : rxb_data[4 * (chain - 4)];

    dps_scan_port u_scan_in (
      .in  (scan_in_pad),
      .out (scan_in[chain])
    );

    dps_scan_port u_scan_out (
      .in  (1'b0),
      .out (scan_out[chain])
    );
  end

  always_comb begin
    tx_data = tx_nibble;
    for (int chain = 0; chain < 8; chain++) begin
      if (scan_shift) begin
        tx_data[4 * (chain % 4) + chain / 4] = scan_out[chain];
      end
    end
  end

  assign spi_miso = spi_miso_core;

endmodule
