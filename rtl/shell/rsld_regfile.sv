// Register file

module rsld_regfile (
  input  logic        clk,
  input  logic        rst_n,

  // register access
  input  logic        access_valid,
  input  logic        access_write,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] access_address,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0] access_data,
  output logic [31:0] access_rdata,

  // identity and status
  input  logic [7:0]  core_variant,
  input  rsld_pkg::core_status_t core_status,
  input  logic        ref_loaded,
  input  logic        ref_crc_error,
  input  logic        ref_header_error,
  input  logic        loader_busy,
  input  logic        read_training_error,
  input  logic        core_pll_locked,
  input  logic        hram_pll_locked,
  input  logic        usb_pll_locked,
  input  logic [15:0] bridge_slips,
  input  logic [18:0] hram_read,

  // settings
  output rsld_pkg::core_config_t settings,
  output logic [3:0]  soft_reset,
  output logic        laser_request,
  output logic        calibration,
  output logic        watchdog_enable,
  output logic        sensor_hold,
  output logic [15:0] watchdog_timeout,
  output logic        watchdog_kick,
  output logic [15:0] frame_limit,
  output logic [15:0] pulse_delay,
  output logic [15:0] pulse_width,

  // safety monitor
  input  logic        laser_on,
  input  logic [8:0]  laser_cause,
  output logic [8:0]  cause_clear,

  // reference loader
  output logic        reload,
  output logic [23:0] flash_base,

  // sensor I2C
  output logic        i2c_start,
  output logic [6:0]  i2c_device,
  output logic [15:0] i2c_register,
  output logic [15:0] i2c_write_data,
  output logic        i2c_read,
  output logic        i2c_wide,
  output logic        i2c_fast,
  input  logic        i2c_busy,
  input  logic        i2c_nack,
  input  logic [15:0] i2c_read_data,

  // flash access
  output logic        spi_start,
  output logic        spi_keep_cs,
  output logic [7:0]  spi_tx,
  input  logic [7:0]  spi_rx,
  input  logic        spi_busy,
  input  logic        spi_refused
);

  import rsld_pkg::*;

  // addresses
  localparam logic [15:0] ADDR_ID               = 16'h000;
  localparam logic [15:0] ADDR_VERSION          = 16'h004;
  localparam logic [15:0] ADDR_CONTROL          = 16'h008;
  localparam logic [15:0] ADDR_SOFT_RESET       = 16'h00C;
  localparam logic [15:0] ADDR_STATUS           = 16'h010;
  localparam logic [15:0] ADDR_LASER_CAUSE      = 16'h014;
  localparam logic [15:0] ADDR_WATCHDOG         = 16'h018;
  localparam logic [15:0] ADDR_FRAME_LIMIT      = 16'h01C;
  localparam logic [15:0] ADDR_DEPTH_A          = 16'h020;
  localparam logic [15:0] ADDR_DEPTH_B          = 16'h024;
  localparam logic [15:0] ADDR_TEXTURE_MIN      = 16'h028;
  localparam logic [15:0] ADDR_NCC_MIN          = 16'h02C;
  localparam logic [15:0] ADDR_CONFIDENCE_MIN   = 16'h030;
  localparam logic [15:0] ADDR_REGION_MIN       = 16'h034;
  localparam logic [15:0] ADDR_FRAME_ROWS       = 16'h038;
  localparam logic [15:0] ADDR_LINE_PCLK        = 16'h03C;
  localparam logic [15:0] ADDR_LASER_PULSE      = 16'h040;
  localparam logic [15:0] ADDR_FRAME_COUNT      = 16'h044;
  localparam logic [15:0] ADDR_FRAMES_DISCARDED = 16'h048;
  localparam logic [15:0] ADDR_LINES_REPLACED   = 16'h04C;
  localparam logic [15:0] ADDR_PASS_OVERRUNS    = 16'h050;
  localparam logic [15:0] ADDR_BRIDGE_SLIPS     = 16'h054;
  localparam logic [15:0] ADDR_HRAM_READ        = 16'h058;
  localparam logic [15:0] ADDR_REF_RELOAD       = 16'h060;
  localparam logic [15:0] ADDR_FLASH_BASE       = 16'h064;
  localparam logic [15:0] ADDR_I2C_CMD          = 16'h070;
  localparam logic [15:0] ADDR_I2C_STATUS       = 16'h074;
  localparam logic [15:0] ADDR_I2C_DATA         = 16'h078;
  localparam logic [15:0] ADDR_SPI_CMD          = 16'h080;
  localparam logic [15:0] ADDR_SPI_DATA         = 16'h084;

  // reset values
  localparam logic [31:0] ID_VALUE             = 32'h5253_4C44;
  localparam logic [15:0] WATCHDOG_RESET       = 16'd100;
  localparam logic [15:0] FRAME_LIMIT_RANGE    = 16'd17000;
  localparam logic [15:0] FRAME_LIMIT_FAST     = 16'd11200;
  localparam logic [15:0] LINE_PCLK_RANGE      = 16'd1640;
  localparam logic [15:0] LINE_PCLK_FAST       = 16'd2190;
  localparam logic [31:0] DEPTH_A_RESET        = 32'd480000;
  localparam logic [20:0] TEXTURE_MIN_RESET    = 21'd16000;
  localparam logic [7:0]  NCC_MIN_RESET        = 8'd81;
  localparam logic [7:0]  CONFIDENCE_MIN_RESET = 8'd16;
  localparam logic [4:0]  REGION_MIN_RESET     = 5'd12;
  localparam logic [8:0]  ROWS_MIN             = 9'd16;
  localparam logic [8:0]  ROWS_MAX_VALUE       = 9'd480;
  localparam logic [23:0] FLASH_BASE_RESET     = 24'h40_0000;

  logic        write;
  logic [15:0] address;
  logic        run;
  logic [8:0]  frame_rows;
  logic [15:0] line_pclk;
  logic [31:0] depth_a;
  logic [15:0] depth_b;
  logic [20:0] texture_min;
  logic [7:0]  ncc_min;
  logic [7:0]  confidence_min;
  logic [4:0]  region_min;
  logic        defaults_pending;
  logic        spi_refused_flag;
  logic        fast_variant;
  logic        variant_known;

  assign write        = access_valid && access_write;
  assign address      = {access_address[15:2], 2'b00};
  assign fast_variant = core_variant == 8'(VARIANT_FAST);
  assign variant_known = core_variant != 8'hFF;

  // writable registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run              <= 1'b0;
      laser_request    <= 1'b0;
      calibration      <= 1'b0;
      watchdog_enable  <= 1'b0;
      sensor_hold      <= 1'b0;
      watchdog_timeout <= WATCHDOG_RESET;
      frame_limit      <= FRAME_LIMIT_FAST;
      depth_a          <= DEPTH_A_RESET;
      depth_b          <= '0;
      texture_min      <= TEXTURE_MIN_RESET;
      ncc_min          <= NCC_MIN_RESET;
      confidence_min   <= CONFIDENCE_MIN_RESET;
      region_min       <= REGION_MIN_RESET;
      frame_rows       <= ROWS_MAX_VALUE;
      line_pclk        <= LINE_PCLK_RANGE;
      pulse_delay      <= '0;
      pulse_width      <= '0;
      flash_base       <= FLASH_BASE_RESET;
      i2c_device       <= '0;
      i2c_register     <= '0;
      i2c_write_data   <= '0;
      i2c_read         <= 1'b0;
      i2c_wide         <= 1'b0;
      i2c_fast         <= 1'b0;
      spi_keep_cs      <= 1'b0;
      spi_tx           <= '0;
      defaults_pending <= 1'b1;
    end else begin
      // Take the variant's defaults once the core reports its variant, which
      // is 0xFF while the core is in reset. Until then the stricter Fast frame
      // limit applies, so a missed frame start never goes unnoticed.
      if (defaults_pending && variant_known) begin
        frame_limit      <= fast_variant ? FRAME_LIMIT_FAST : FRAME_LIMIT_RANGE;
        line_pclk        <= fast_variant ? LINE_PCLK_FAST   : LINE_PCLK_RANGE;
        defaults_pending <= 1'b0;
      end

      if (write) begin
        case (address)
          ADDR_CONTROL: begin
            run             <= access_data[0];
            laser_request   <= access_data[1];
            calibration     <= access_data[2];
            watchdog_enable <= access_data[3];
            sensor_hold     <= access_data[4];
          end
          ADDR_WATCHDOG:       watchdog_timeout <= access_data[15:0];
          ADDR_FRAME_LIMIT: begin
            frame_limit      <= access_data[15:0];
            defaults_pending <= 1'b0;
          end
          ADDR_DEPTH_A:        depth_a          <= access_data;
          ADDR_DEPTH_B:        depth_b          <= access_data[15:0];
          ADDR_TEXTURE_MIN:    texture_min      <= access_data[20:0];
          ADDR_NCC_MIN:        ncc_min          <= access_data[7:0];
          ADDR_CONFIDENCE_MIN: confidence_min   <= access_data[7:0];
          ADDR_REGION_MIN:     region_min       <= access_data[4:0];
          ADDR_FRAME_ROWS: begin
            if (access_data[31:9] != 0 || access_data[8:0] > ROWS_MAX_VALUE) frame_rows <= ROWS_MAX_VALUE;
            else if (access_data[8:0] < ROWS_MIN)                            frame_rows <= ROWS_MIN;
            else                                                             frame_rows <= access_data[8:0];
          end
          ADDR_LINE_PCLK: begin
            line_pclk        <= access_data[15:0];
            defaults_pending <= 1'b0;
          end
          ADDR_LASER_PULSE: begin
            pulse_delay <= access_data[15:0];
            pulse_width <= access_data[31:16];
          end
          ADDR_FLASH_BASE:     flash_base       <= access_data[23:0];
          ADDR_I2C_CMD: begin
            i2c_register <= access_data[15:0];
            i2c_device   <= access_data[22:16];
            i2c_read     <= access_data[24];
            i2c_wide     <= access_data[25];
            i2c_fast     <= access_data[26];
          end
          ADDR_I2C_DATA:       i2c_write_data   <= access_data[15:0];
          ADDR_SPI_CMD:        spi_keep_cs      <= access_data[1];
          ADDR_SPI_DATA:       spi_tx           <= access_data[7:0];
          default: ;
        endcase
      end
    end
  end

  // strobes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      soft_reset       <= '0;
      watchdog_kick    <= 1'b0;
      cause_clear      <= '0;
      reload           <= 1'b0;
      i2c_start        <= 1'b0;
      spi_start        <= 1'b0;
      spi_refused_flag <= 1'b0;
    end else begin
      soft_reset    <= (write && address == ADDR_SOFT_RESET) ? access_data[3:0] : 4'b0;
      watchdog_kick <= write && address == ADDR_WATCHDOG;
      cause_clear   <= (write && address == ADDR_LASER_CAUSE) ? access_data[8:0] : 9'b0;
      reload        <= write && address == ADDR_REF_RELOAD && access_data[0];
      i2c_start     <= write && address == ADDR_I2C_CMD && access_data[31] && !i2c_busy && !i2c_start;
      spi_start     <= 1'b0;

      if (write && address == ADDR_SPI_CMD && access_data[0]) begin
        if (spi_busy || spi_refused || spi_start) begin
          spi_refused_flag <= 1'b1;
        end else begin
          spi_start        <= 1'b1;
          spi_refused_flag <= 1'b0;
        end
      end
    end
  end

  // core settings
  always_comb begin
    settings                = '0;
    settings.run            = run;
    settings.ref_loaded     = ref_loaded;
    settings.calibration    = calibration;
    settings.rows           = frame_rows;
    settings.line_pclk      = line_pclk;
    settings.depth_a        = depth_a;
    settings.depth_b        = depth_b;
    settings.texture_min    = texture_min;
    settings.ncc_min        = ncc_min;
    settings.confidence_min = confidence_min;
    settings.region_min     = region_min;
  end

  // read multiplexer
  logic [15:0] frame_count;
  logic [15:0] frames_discarded;
  logic [15:0] lines_replaced;
  logic [15:0] pass_overruns;
  logic        capture_synced;
  logic        streamer_error;

  assign frame_count      = core_status.frame_count;
  assign frames_discarded = core_status.frames_discarded;
  assign lines_replaced   = core_status.lines_replaced;
  assign pass_overruns    = core_status.pass_overruns;
  assign capture_synced   = core_status.capture_synced;
  assign streamer_error   = core_status.streamer_error;

  always_comb begin
    access_rdata = '0;
    case (address)
      ADDR_ID:               access_rdata = ID_VALUE;
      ADDR_VERSION:          access_rdata = {16'h0001, 8'h00, core_variant};
      ADDR_CONTROL:          access_rdata = {27'b0, sensor_hold, watchdog_enable, calibration, laser_request, run};
      ADDR_STATUS:           access_rdata = {21'b0, read_training_error, streamer_error, capture_synced,
                                             usb_pll_locked, hram_pll_locked, core_pll_locked, loader_busy,
                                             laser_on, ref_header_error, ref_crc_error, ref_loaded};
      ADDR_LASER_CAUSE:      access_rdata = {23'b0, laser_cause};
      ADDR_WATCHDOG:         access_rdata = {16'b0, watchdog_timeout};
      ADDR_FRAME_LIMIT:      access_rdata = {16'b0, frame_limit};
      ADDR_DEPTH_A:          access_rdata = depth_a;
      ADDR_DEPTH_B:          access_rdata = {16'b0, depth_b};
      ADDR_TEXTURE_MIN:      access_rdata = {11'b0, texture_min};
      ADDR_NCC_MIN:          access_rdata = {24'b0, ncc_min};
      ADDR_CONFIDENCE_MIN:   access_rdata = {24'b0, confidence_min};
      ADDR_REGION_MIN:       access_rdata = {27'b0, region_min};
      ADDR_FRAME_ROWS:       access_rdata = {23'b0, frame_rows};
      ADDR_LINE_PCLK:        access_rdata = {16'b0, line_pclk};
      ADDR_LASER_PULSE:      access_rdata = {pulse_width, pulse_delay};
      ADDR_FRAME_COUNT:      access_rdata = {16'b0, frame_count};
      ADDR_FRAMES_DISCARDED: access_rdata = {16'b0, frames_discarded};
      ADDR_LINES_REPLACED:   access_rdata = {16'b0, lines_replaced};
      ADDR_PASS_OVERRUNS:    access_rdata = {16'b0, pass_overruns};
      ADDR_BRIDGE_SLIPS:     access_rdata = {16'b0, bridge_slips};
      ADDR_HRAM_READ:        access_rdata = {13'b0, hram_read};
      ADDR_FLASH_BASE:       access_rdata = {8'b0, flash_base};
      ADDR_I2C_CMD:          access_rdata = {5'b0, i2c_fast, i2c_wide, i2c_read, 1'b0, i2c_device, i2c_register};
      ADDR_I2C_STATUS:       access_rdata = {14'b0, i2c_nack, i2c_busy || i2c_start, i2c_read_data};
      ADDR_I2C_DATA:         access_rdata = {16'b0, i2c_write_data};
      ADDR_SPI_CMD:          access_rdata = {22'b0, spi_refused_flag, spi_busy || spi_start, 6'b0, spi_keep_cs, 1'b0};
      ADDR_SPI_DATA:         access_rdata = {24'b0, spi_rx};
      default:               access_rdata = '0;
    endcase
  end

endmodule
