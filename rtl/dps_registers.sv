// Control and status registers behind the SPI slave, with the interrupt. Counter reads wait for
// the monitor's read port and load MON_HIGH from the same word; every other read is answered in
// the next cycle. Alarms are sticky, cleared by writing 1, and a new event wins over a clear.

module dps_registers (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        bus_valid,
  input  logic        bus_write,
  input  logic [6:0]  bus_address,
  input  logic [31:0] bus_write_data,
  output logic [31:0] bus_read_data,
  output logic        bus_read_valid,
  output logic [3:0]  soft_reset,
  output logic        relock_request,
  output logic        counter_clear_request,
  output logic [14:0] frame_offset,
  output logic [3:0]  holdoff_frames,
  output logic [7:0]  switch_threshold,
  output logic [39:0] force_select,
  output logic        bist_start,
  output logic        bist_invert,
  input  logic        locked,
  input  logic        relock_event,
  input  logic        pulse_miss_event,
  input  logic [7:0]  link_alive,
  input  logic [7:0]  link_in_sync,
  input  logic [7:0]  link_lost_event,
  input  logic [7:0]  window_fail_event,
  input  logic [19:0] select_state,
  input  logic        bist_busy,
  input  logic        bist_done_event,
  input  logic        bist_pass,
  input  logic [8:0]  bist_fail_status,
  input  logic [1:0]  bist_timeout,
  output logic        monitor_read_request,
  output logic [5:0]  monitor_read_index,
  input  logic        monitor_read_ack,
  input  logic [63:0] monitor_read_data,
  output logic        irq
);

  import dps_pkg::*;

  localparam logic [31:0] CHIP_ID = 32'hC0D5_0001;

  // Register map
  localparam logic [6:0] ADDRESS_ID          = 7'h00;
  localparam logic [6:0] ADDRESS_CTRL        = 7'h01;
  localparam logic [6:0] ADDRESS_OFFSET      = 7'h02;
  localparam logic [6:0] ADDRESS_SEL_CFG     = 7'h03;
  localparam logic [6:0] ADDRESS_FORCE_LO    = 7'h04;
  localparam logic [6:0] ADDRESS_FORCE_HI    = 7'h05;
  localparam logic [6:0] ADDRESS_SELECT      = 7'h06;
  localparam logic [6:0] ADDRESS_STATUS      = 7'h07;
  localparam logic [6:0] ADDRESS_ALARM       = 7'h08;
  localparam logic [6:0] ADDRESS_IRQ_EN      = 7'h09;
  localparam logic [6:0] ADDRESS_BIST_CTRL   = 7'h0A;
  localparam logic [6:0] ADDRESS_BIST_STATUS = 7'h0B;
  localparam logic [6:0] ADDRESS_MON_HIGH    = 7'h0C;
  localparam logic [6:0] ADDRESS_MON         = 7'h40;

  logic write_strobe;
  logic read_strobe;
  logic write_ctrl;
  logic write_alarm;
  logic write_bist_ctrl;
  logic counter_address;
  logic core_in_reset;

  assign write_strobe    = bus_valid && bus_write;
  assign read_strobe     = bus_valid && !bus_write;
  assign write_ctrl      = write_strobe && bus_address == ADDRESS_CTRL;
  assign write_alarm     = write_strobe && bus_address == ADDRESS_ALARM;
  assign write_bist_ctrl = write_strobe && bus_address == ADDRESS_BIST_CTRL;
  assign counter_address = bus_address >= ADDRESS_MON && bus_address[5:0] < 6'(SLOT_PLANES);
  assign core_in_reset   = soft_reset[3];

  // Writable registers
  logic [19:0] alarm;
  logic [19:0] irq_enable;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      soft_reset       <= 4'd0;
      frame_offset     <= 15'd0;
      holdoff_frames   <= 4'd2;
      switch_threshold <= 8'hFF;
      force_select     <= 40'd0;
      irq_enable       <= 20'd0;
      bist_invert      <= 1'b0;
    end else if (write_strobe) begin
      case (bus_address)
        ADDRESS_CTRL: begin
          soft_reset <= bus_write_data[3:0];
        end
        ADDRESS_OFFSET: begin
          frame_offset <= bus_write_data[14:0];
        end
        ADDRESS_SEL_CFG: begin
          holdoff_frames   <= bus_write_data[3:0];
          switch_threshold <= bus_write_data[15:8];
        end
        ADDRESS_FORCE_LO: begin
          force_select[31:0] <= bus_write_data;
        end
        ADDRESS_FORCE_HI: begin
          force_select[39:32] <= bus_write_data[7:0];
        end
        ADDRESS_IRQ_EN: begin
          irq_enable <= bus_write_data[19:0];
        end
        ADDRESS_BIST_CTRL: begin
          bist_invert <= bus_write_data[1];
        end
        default: begin
        end
      endcase
    end
  end

  // Request pulses
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      relock_request        <= 1'b0;
      counter_clear_request <= 1'b0;
      bist_start            <= 1'b0;
    end else begin
      relock_request        <= write_ctrl && bus_write_data[8];
      counter_clear_request <= write_ctrl && bus_write_data[9];
      bist_start            <= write_bist_ctrl && bus_write_data[0];
    end
  end

  // BIST result and alarms. A core reset clears done here, as it clears the other BIST_STATUS bits
  // in the BIST controller.
  logic        bist_done;
  logic [19:0] alarm_event;
  logic [19:0] alarm_clear;

  assign alarm_event = {bist_done_event && !bist_pass, bist_done_event, window_fail_event,
                        link_lost_event, pulse_miss_event, relock_event};
  assign alarm_clear = write_alarm ? bus_write_data[19:0] : 20'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_done <= 1'b0;
      alarm     <= 20'd0;
      irq       <= 1'b0;
    end else begin
      bist_done <= !core_in_reset && (bist_done_event || (bist_done && !bist_busy));
      alarm     <= (alarm & ~alarm_clear) | alarm_event;
      irq       <= |(alarm & irq_enable);
    end
  end

  // Read multiplexer
  logic [31:0] monitor_high;
  logic [13:0] bist_status;
  logic [31:0] register_value;

  assign bist_status = {bist_timeout, bist_fail_status, bist_pass, bist_done, bist_busy};

  always_comb begin
    case (bus_address)
      ADDRESS_ID:          register_value = CHIP_ID;
      ADDRESS_CTRL:        register_value = {28'd0, soft_reset};
      ADDRESS_OFFSET:      register_value = {17'd0, frame_offset};
      ADDRESS_SEL_CFG:     register_value = {16'd0, switch_threshold, 4'd0, holdoff_frames};
      ADDRESS_FORCE_LO:    register_value = force_select[31:0];
      ADDRESS_FORCE_HI:    register_value = {24'd0, force_select[39:32]};
      ADDRESS_SELECT:      register_value = {12'd0, select_state};
      ADDRESS_STATUS:      register_value = {14'd0, link_in_sync, link_alive, bist_busy, locked};
      ADDRESS_ALARM:       register_value = {12'd0, alarm};
      ADDRESS_IRQ_EN:      register_value = {12'd0, irq_enable};
      ADDRESS_BIST_CTRL:   register_value = {30'd0, bist_invert, 1'b0};
      ADDRESS_BIST_STATUS: register_value = {18'd0, bist_status};
      ADDRESS_MON_HIGH:    register_value = monitor_high;
      default:             register_value = 32'd0;
    endcase
  end

  // Read answers. A counter read while the core is held in reset gets zero at once, because the
  // monitor would not answer.
  logic monitor_answer;
  logic monitor_cancel;

  assign monitor_answer = monitor_read_request && monitor_read_ack;
  assign monitor_cancel = monitor_read_request && core_in_reset;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      monitor_read_request <= 1'b0;
      monitor_read_index   <= 6'd0;
      bus_read_valid       <= 1'b0;
    end else begin
      bus_read_valid <= 1'b0;

      if (read_strobe && counter_address) begin
        monitor_read_request <= 1'b1;
        monitor_read_index   <= bus_address[5:0];
      end else if (read_strobe) begin
        bus_read_valid <= 1'b1;
      end

      if (monitor_answer || monitor_cancel) begin
        monitor_read_request <= 1'b0;
        bus_read_valid       <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (monitor_answer || monitor_cancel) begin
      bus_read_data <= monitor_answer ? monitor_read_data[31:0] : 32'd0;
    end else if (read_strobe) begin
      bus_read_data <= register_value;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      monitor_high <= 32'd0;
    end else if (monitor_answer || monitor_cancel) begin
      monitor_high <= monitor_answer ? monitor_read_data[63:32] : 32'd0;
    end
  end

endmodule
