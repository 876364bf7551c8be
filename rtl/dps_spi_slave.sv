// SPI slave in mode 0, oversampled by the core clock. We synchronize SCLK, chip select and MOSI,
// count the rising edges of SCLK in a 48-bit frame, and issue a read once the address is in
// and a write once bit 0 is in. Read data is loaded during the turnaround and shifted out on
// MISO, which changes three core cycles after the synchronized SCLK edge is detected.

module dps_spi_slave (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        spi_sclk,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  output logic        bus_valid,
  output logic        bus_write,
  output logic [6:0]  bus_address,
  output logic [31:0] bus_write_data,
  input  logic [31:0] bus_read_data,
  input  logic        bus_read_valid
);

  localparam int HEADER_BITS = 8;
  localparam int DATA_FIRST  = 16;
  localparam int FRAME_BITS  = 48;

  // Input synchronizers
  logic sclk_sync;
  logic cs_n_sync;
  logic mosi_sync;

  dps_sync u_sync_sclk (
    .clk   (clk),
    .rst_n (rst_n),
    .in    (spi_sclk),
    .out   (sclk_sync)
  );

  // The chip select synchronizer takes no reset, so that it follows the pin while the chip is in
  // reset
  dps_sync u_sync_cs_n (
    .clk   (clk),
    .rst_n (1'b1),
    .in    (spi_cs_n),
    .out   (cs_n_sync)
  );

  dps_sync u_sync_mosi (
    .clk   (clk),
    .rst_n (rst_n),
    .in    (spi_mosi),
    .out   (mosi_sync)
  );

  // Frames are taken once chip select has been seen high. At the release, cs_n_last holds the pin
  // as it was one edge before the reset synchronizer took rst_n high, so we ignore a frame that
  // began in reset up to its end and take one that begins with the release.
  logic cs_n_last;
  logic armed;

  always_ff @(posedge clk) begin
    cs_n_last <= cs_n_sync;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      armed <= 1'b0;
    end else if (cs_n_last) begin
      armed <= 1'b1;
    end
  end

  // Rising edge of SCLK within a frame
  logic       sclk_last;
  logic [5:0] bit_count;
  logic       bit_taken;

  assign bit_taken = armed && !cs_n_sync && sclk_sync && !sclk_last && bit_count != 6'(FRAME_BITS);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sclk_last <= 1'b0;
      bit_count <= 6'd0;
    end else begin
      sclk_last <= sclk_sync;

      if (cs_n_sync) begin
        bit_count <= 6'd0;
      end else if (bit_taken) begin
        bit_count <= bit_count + 6'd1;
      end
    end
  end

  // Header and shift register
  logic [7:0]  command;
  logic [31:0] shift;
  logic        header_done;
  logic        frame_done;
  logic        holding_read;
  logic        load_read;

  assign header_done  = bit_taken && bit_count == 6'(HEADER_BITS - 1);
  assign frame_done   = bit_taken && bit_count == 6'(FRAME_BITS - 1);
  assign holding_read = command[7] && bit_count >= 6'(HEADER_BITS) && bit_count < 6'(DATA_FIRST);
  assign load_read    = !cs_n_sync && holding_read && bus_read_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      command <= 8'd0;
    end else if (header_done) begin
      command <= {shift[6:0], mosi_sync};
    end
  end

  // Read data stays put through the turnaround
  always_ff @(posedge clk) begin
    if (load_read) begin
      shift <= bus_read_data;
    end else if (bit_taken && !holding_read) begin
      shift <= {shift[30:0], mosi_sync};
    end
  end

  // Bus requests
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bus_valid <= 1'b0;
    end else begin
      bus_valid <= (header_done && shift[6]) || (frame_done && !command[7]);
    end
  end

  assign bus_write      = !command[7];
  assign bus_address    = command[6:0];
  assign bus_write_data = shift;

  // MISO
  logic data_phase;
  logic miso_q;

  assign data_phase = command[7] && bit_count >= 6'(DATA_FIRST) && bit_count < 6'(FRAME_BITS);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      miso_q <= 1'b0;
    end else begin
      miso_q <= !cs_n_sync && data_phase && shift[31];
    end
  end

  assign spi_miso = miso_q;

endmodule
