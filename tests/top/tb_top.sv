// Top-level testbench

`timescale 1ns/1ps

module tb_top #(
  parameter int VARIANT = 0
);

  localparam logic [15:0] REG_ID             = 16'h000;
  localparam logic [15:0] REG_VERSION        = 16'h004;
  localparam logic [15:0] REG_CONTROL        = 16'h008;
  localparam logic [15:0] REG_SOFT_RESET     = 16'h00C;
  localparam logic [15:0] REG_STATUS         = 16'h010;
  localparam logic [15:0] REG_LASER_CAUSE    = 16'h014;
  localparam logic [15:0] REG_WATCHDOG       = 16'h018;
  localparam logic [15:0] REG_FRAME_LIMIT    = 16'h01C;
  localparam logic [15:0] REG_DEPTH_A        = 16'h020;
  localparam logic [15:0] REG_DEPTH_B        = 16'h024;
  localparam logic [15:0] REG_TEXTURE_MIN    = 16'h028;
  localparam logic [15:0] REG_NCC_MIN        = 16'h02C;
  localparam logic [15:0] REG_CONFIDENCE_MIN = 16'h030;
  localparam logic [15:0] REG_REGION_MIN     = 16'h034;
  localparam logic [15:0] REG_FRAME_ROWS     = 16'h038;
  localparam logic [15:0] REG_LINE_PCLK      = 16'h03C;
  localparam logic [15:0] REG_LASER_PULSE    = 16'h040;
  localparam logic [15:0] REG_FRAME_COUNT    = 16'h044;
  localparam logic [15:0] REG_FRAMES_DISCARDED = 16'h048;
  localparam logic [15:0] REG_LINES_REPLACED = 16'h04C;
  localparam logic [15:0] REG_PASS_OVERRUNS  = 16'h050;
  localparam logic [15:0] REG_I2C_CMD        = 16'h070;
  localparam logic [15:0] REG_I2C_STATUS     = 16'h074;
  localparam logic [15:0] REG_I2C_DATA       = 16'h078;

  localparam int SOFT_PCLK = 0;
  localparam int SOFT_CORE = 1;
  localparam int SOFT_HRAM = 2;
  localparam int SOFT_USB  = 3;

  // Sensor frames of the core, usb, hram and pclk resets. Each reset is followed by a frame that
  // must match exactly, and comes late enough for the laser to be on again. After the reference
  // reload the sensor is held, and the first frame after that hold does not count as clean.
  localparam int RESET_FRAMES [4] = '{2, 4, 6, 9};

  localparam int PIXELS_IR = 1280;

  localparam logic [6:0] SENSOR_I2C = 7'h36;

  // Pulse from 100 us to 600 us after each VSYNC rise, which covers the middle of a short frame
  // in both variants, so the oscillator stop comes while laser_pulse is high.
  localparam logic [31:0] LASER_PULSE = {16'd500, 16'd100};

  localparam real LASER_LIMIT_NS   = 1.0e6;
  localparam real LASER_RETURN_NS  = 20.0e3;
  localparam real LATENCY_LIMIT_NS = 2.0e6;

  // board clocks
  logic osc_50m = 1'b0;
  logic usb_clk = 1'b0;
  bit   osc_stopped;

  initial forever begin
    #10.0;
    if (!osc_stopped) osc_50m = ~osc_50m;
  end

  // Run the bridge clock 100 ppm slow so that its phase walks against the oscillator
  initial forever #5.0005 usb_clk = ~usb_clk;

  // board nets
  wire        sensor_pclk;
  wire [9:0]  sensor_d;
  wire        sensor_hsync;
  wire        sensor_vsync;
  wire        sensor_reset_n;
  wire        sensor_scl;
  wire        sensor_sda;
  wire        laser_en;
  wire        laser_pulse;
  wire        hram_ck_p;
  wire        hram_ck_n;
  wire        hram_cs_n;
  wire        hram_reset_n;
  wire        hram_rwds;
  wire [7:0]  hram_dq;
  wire [31:0] usb_data;
  wire [3:0]  usb_be;
  wire        usb_txe_n;
  wire        usb_rxf_n;
  wire        usb_wr_n;
  wire        usb_rd_n;
  wire        usb_oe_n;
  wire        usb_reset_n;
  wire        usb_wakeup_n = 1'b1;
  wire        flash_cs_n;
  wire [3:0]  flash_dq;

  pullup (sensor_scl);
  pullup (sensor_sda);
  pullup (flash_dq[2]);
  pullup (flash_dq[3]);

  logic sensor_start;

  rsld_top #(.VARIANT(VARIANT)) dut (
    .osc_50m,
    .sensor_pclk, .sensor_d, .sensor_hsync, .sensor_vsync, .sensor_reset_n,
    .sensor_scl, .sensor_sda, .laser_en, .laser_pulse,
    .hram_ck_p, .hram_ck_n, .hram_cs_n, .hram_reset_n, .hram_rwds, .hram_dq,
    .usb_clk, .usb_data, .usb_be, .usb_txe_n, .usb_rxf_n,
    .usb_wr_n, .usb_rd_n, .usb_oe_n, .usb_reset_n, .usb_wakeup_n,
    .flash_cs_n, .flash_dq
  );

  sensor_model #(.VARIANT(VARIANT)) u_sensor (
    .reset_n(sensor_reset_n), .start(sensor_start),
    .pclk(sensor_pclk), .data(sensor_d), .hsync(sensor_hsync), .vsync(sensor_vsync)
  );

  hyperram_model u_hram (
    .ck_p(hram_ck_p), .ck_n(hram_ck_n), .cs_n(hram_cs_n), .reset_n(hram_reset_n),
    .rwds(hram_rwds), .dq(hram_dq)
  );

  spi_flash_model u_flash (
    .sck(dut.u_shell.flash_cclk), .cs_n(flash_cs_n), .dq(flash_dq)
  );

  i2c_sensor_model #(.ADDRESS(SENSOR_I2C)) u_i2c (.scl(sensor_scl), .sda(sensor_sda));

  bridge_host u_host (
    .clk(usb_clk), .data(usb_data), .be(usb_be), .txe_n(usb_txe_n), .rxf_n(usb_rxf_n),
    .wr_n(usb_wr_n), .rd_n(usb_rd_n), .oe_n(usb_oe_n), .reset_n(usb_reset_n)
  );

  // run settings
  string   test_name = "stream";
  int      rows = 24;
  int      frames = 2;
  int      timeout_us;
  int      load_timeout_us = 60000;
  realtime frame_ns;
  int      setting_depth_a = -1;
  int      setting_depth_b = -1;
  int      setting_texture_min = -1;
  int      setting_ncc_min = -1;
  int      setting_confidence_min = -1;
  int      setting_region_min = -1;
  int      expected_frames [$];
  bit      finished;
  int      watchdog_ms = 1;
  realtime watchdog_written = -1.0;
  bit      feeding;

  // laser history
  realtime laser_fall_time = -1.0;
  realtime laser_rise_time = -1.0;
  realtime pulse_high_time = -1.0;

  always @(laser_en) begin
    $display("tb: %0.3f us laser_en %b", $realtime / 1000.0, laser_en);
    if (laser_en !== 1'b1) laser_fall_time = $realtime;
    else laser_rise_time = $realtime;
  end

  always @(posedge laser_pulse) pulse_high_time = $realtime;

  function automatic real now_us();
    return $realtime / 1000.0;
  endfunction

  // Count a register or rule check with the compared words
  task automatic check(input string what, input bit ok, input string detail = "");
    if (ok) begin
      u_host.passed++;
      $display("tb: %0.3f us %s: ok %s", now_us(), what, detail);
    end else begin
      u_host.failed++;
      $display("tb: %0.3f us FAIL %s %s", now_us(), what, detail);
    end
  endtask

  task automatic read_register(input logic [15:0] address, output logic [31:0] value,
                               input realtime limit = 200000.0);
    bit ok;
    u_host.reg_read(address, value, ok, limit);
    if (!ok) begin
      check($sformatf("read of register %03h", address), 1'b0, "got no reply");
      value = 'x;
    end
  endtask

  task automatic expect_register(input logic [15:0] address, input logic [31:0] mask,
                                 input logic [31:0] want, input string name);
    logic [31:0] value;
    read_register(address, value);
    check($sformatf("%s read back", name), (value & mask) === (want & mask),
          $sformatf("(%08h, expected %08h)", value & mask, want & mask));
  endtask

  // Power-up and reference load, returning STATUS once the loader has finished
  task automatic boot(output logic [31:0] status);
    logic [31:0] value;
    realtime start;
    realtime shown;

    // The first read is queued before the bridge leaves reset, so it lands in its first cycle
    $display("tb: %0.3f us power-up, ID read queued before reset ends", now_us());
    read_register(REG_ID, value, 5.0e6);
    check("ID", value === 32'h52534C44, $sformatf("(%08h)", value));
    expect_register(REG_VERSION, 32'hffff_ffff, 32'h0001_0000 | VARIANT, "VERSION");

    $display("tb: %0.3f us waiting for the reference load", now_us());
    start = $realtime;
    shown = $realtime;
    forever begin
      read_register(REG_STATUS, status);
      if (status[2:0] !== 3'b000 && status[4] === 1'b0) break;
      if ($realtime - start > load_timeout_us * 1000.0) begin
        check("reference load", 1'b0, $sformatf("STATUS %08h after %0d us", status, load_timeout_us));
        finish_run();
      end
      if ($realtime - shown > 1.0e6) begin
        $display("tb: %0.3f us STATUS %08h, %0d flash bytes read, %0d HyperRAM words written",
                 now_us(), status, u_flash.bytes_read, u_hram.words_written);
        shown = $realtime;
      end
      #20000;
    end
    $display("tb: %0.3f us loader finished after %0.1f us with STATUS %08h, %0d flash bytes read",
             now_us(), ($realtime - start) / 1000.0, status, u_flash.bytes_read);
  endtask

  task automatic boot_good();
    logic [31:0] status;
    boot(status);
    check("reference loaded", status[2:0] === 3'b001, $sformatf("(STATUS %08h)", status));
    if (status[0] !== 1'b1) finish_run();
  endtask

  // A bad reference must leave depth disabled and the laser off
  task automatic boot_bad(input int bit_number, input string what);
    logic [31:0] status;
    realtime start;
    boot(status);
    check($sformatf("STATUS reports the %s", what), status[bit_number] === 1'b1 && status[0] === 1'b0,
          $sformatf("(STATUS %08h)", status));
    configure(1'b1);
    sensor_start = 1'b1;
    start = $realtime;
    wait_for_stream(timeout_us * 1000.0);
    check("laser_en stayed low", laser_fall_time <= start && laser_en !== 1'b1);
    foreach (u_host.end_status[frame])
      check($sformatf("FRAME_END of frame %0d reports depth disabled", frame), u_host.end_status[frame][4] === 1'b1,
            $sformatf("(status %04h)", u_host.end_status[frame]));
    check("frames arrived", u_host.end_status.num() > 0, $sformatf("(%0d)", u_host.end_status.num()));
  endtask

  // Settings from the model, then run
  task automatic configure(input bit laser);
    logic [31:0] control;
    u_host.reg_write(REG_FRAME_ROWS, rows);
    u_host.reg_write(REG_LINE_PCLK, u_sensor.line_pclk);
    if (setting_depth_a >= 0) u_host.reg_write(REG_DEPTH_A, setting_depth_a);
    if (setting_depth_b >= 0) u_host.reg_write(REG_DEPTH_B, setting_depth_b);
    if (setting_texture_min >= 0) u_host.reg_write(REG_TEXTURE_MIN, setting_texture_min);
    if (setting_ncc_min >= 0) u_host.reg_write(REG_NCC_MIN, setting_ncc_min);
    if (setting_confidence_min >= 0) u_host.reg_write(REG_CONFIDENCE_MIN, setting_confidence_min);
    if (setting_region_min >= 0) u_host.reg_write(REG_REGION_MIN, setting_region_min);
    u_host.reg_write(REG_LASER_PULSE, LASER_PULSE);
    control = laser ? 32'h3 : 32'h1;
    u_host.reg_write(REG_CONTROL, control);

    expect_register(REG_FRAME_ROWS, 32'h1ff, rows, "FRAME_ROWS");
    if (setting_depth_a >= 0) expect_register(REG_DEPTH_A, 32'hffff_ffff, setting_depth_a, "DEPTH_A");
    if (setting_depth_b >= 0) expect_register(REG_DEPTH_B, 32'hffff, setting_depth_b, "DEPTH_B");
    if (setting_texture_min >= 0)
      expect_register(REG_TEXTURE_MIN, 32'h1f_ffff, setting_texture_min, "TEXTURE_MIN");
    if (setting_ncc_min >= 0) expect_register(REG_NCC_MIN, 32'hff, setting_ncc_min, "NCC_MIN");
    if (setting_confidence_min >= 0)
      expect_register(REG_CONFIDENCE_MIN, 32'hff, setting_confidence_min, "CONFIDENCE_MIN");
    if (setting_region_min >= 0) expect_register(REG_REGION_MIN, 32'h1f, setting_region_min, "REGION_MIN");
    expect_register(REG_LASER_PULSE, 32'hffff_ffff, LASER_PULSE, "LASER_PULSE");
    expect_register(REG_CONTROL, 32'hf, control, "CONTROL");
  endtask

  function automatic int packets_outstanding();
    int count;
    logic [31:0] header;
    foreach (u_host.expected_at[key]) begin
      header = u_host.expected[u_host.expected_at[key]];
      if (!u_host.consumed.exists(key) && !u_host.lenient.exists(int'(header[23:16]))) count++;
    end
    return count;
  endfunction

  // Wait for every expected packet, reporting progress each frame period
  task automatic wait_for_stream(input realtime limit);
    realtime start;
    realtime shown;
    int left;
    start = $realtime;
    shown = $realtime;
    forever begin
      #10000;
      left = u_host.compare ? packets_outstanding() : 0;
      if (left == 0 && u_sensor.frames_sent == frames) break;
      if ($realtime - start > limit) begin
        $display("tb: %0.3f us TIMEOUT with %0d expected packets outstanding", now_us(), left);
        break;
      end
      if ($realtime - shown > frame_ns) begin
        $display("tb: %0.3f us %0d sensor frames, %0d packets in, %0d expected packets outstanding",
                 now_us(), u_sensor.frames_sent, u_host.packets, left);
        shown = $realtime;
      end
    end
  endtask

  // Last depth word of each frame against the frame's last sensor line
  task automatic check_latency();
    int frame;
    realtime latency;
    for (int k = 0; k < u_host.frame_order.size(); k++) begin
      frame = u_host.frame_order[k];
      if (!u_host.end_status.exists(frame) || u_host.end_status[frame][0] !== 1'b1) continue;
      if (!u_host.last_row_time.exists(frame) || !u_sensor.last_line_time.exists(k)) continue;
      latency = u_host.last_row_time[frame] - u_sensor.last_line_time[k];
      check($sformatf("latency of frame %0d", frame), latency < LATENCY_LIMIT_NS,
            $sformatf("(last depth word %0.1f us after the last sensor line)", latency / 1000.0));
    end
  endtask

  // Laser cut-off within its limit of a fault at the given time
  task automatic check_laser_cut(input string cause, input realtime fault_time, input realtime limit);
    realtime deadline;
    deadline = fault_time + limit;
    while ($realtime < deadline && laser_en === 1'b1) #1000;
    check($sformatf("laser_en low after %s", cause), laser_en !== 1'b1,
          (laser_en !== 1'b1) ? $sformatf("(%0.1f us after the fault)", (laser_fall_time - fault_time) / 1000.0)
                              : $sformatf("(still high %0.1f us after the fault)", limit / 1000.0));
  endtask

  // The laser must be on before a cut-off can be judged. The shell allows it only after two
  // frames of good timing, so wait up to three frame periods.
  task automatic wait_laser_on(input string test, output bit ok);
    logic [31:0] cause;
    realtime start;
    start = $realtime;
    while (laser_en !== 1'b1 && $realtime - start < 3.0 * frame_ns) #1000;
    ok = laser_en === 1'b1;
    if (!ok) begin
      u_host.reg_write(REG_LASER_CAUSE, 32'h1ff);
      #100000;
      read_register(REG_LASER_CAUSE, cause);
      $display("tb: %0.3f us LASER_CAUSE %03h after clearing, the cut-off checks are skipped", now_us(), cause);
    end
    check($sformatf("laser_en high before the %s fault", test), ok);
  endtask

  task automatic mark_lenient(input int index);
    if (index < expected_frames.size()) u_host.lenient[expected_frames[index]] = 1'b1;
  endtask

  task automatic mark_padded(input int index);
    if (index < expected_frames.size()) u_host.pad_allowed[expected_frames[index]] = 1'b1;
  endtask

  task automatic mark_disabled(input int index);
    if (index < expected_frames.size()) u_host.disabled_allowed[expected_frames[index]] = 1'b1;
  endtask

  // Expected frame numbers in stream order
  task automatic list_expected_frames();
    for (int i = 0; i < u_host.expected_words; ) begin
      if (u_host.expected[i][31:24] == 8'hA1) expected_frames.push_back(int'(u_host.expected[i][23:16]));
      i += u_host.payload_length(u_host.expected[i][31:24]) + 1;
    end
  endtask

  task automatic finish_run();
    logic [31:0] header;
    if (finished) return;
    finished = 1'b1;
    u_host.count_missing();
    u_host.show_totals();
    u_host.failed += u_host.violations + u_hram.violations + u_flash.violations + u_i2c.violations;
    $display("tb: %0.3f us %0d packets, %0d words in, %0d command words out",
             now_us(), u_host.packets, u_host.words_in, u_host.words_out);
    $display("tb: HyperRAM %0d transactions, %0d words written, %0d read; flash %0d bytes read",
             u_hram.transactions, u_hram.words_written, u_hram.words_read, u_flash.bytes_read);
    $display("tb: I2C %0d starts, %0d stops, %0d bytes written, %0d read, %0d address NACKs",
             u_i2c.starts, u_i2c.stops, u_i2c.bytes_written, u_i2c.bytes_read, u_i2c.address_nacks);
    $display("tb: protocol violations: host %0d, HyperRAM %0d, flash %0d, I2C %0d",
             u_host.violations, u_hram.violations, u_flash.violations, u_i2c.violations);
    $display("%0d passed, %0d failed", u_host.passed, u_host.failed);
    if (u_host.failed != 0 || u_host.passed == 0) $fatal(1, "test %s failed", test_name);
    $finish;
  endtask

  `include "tb_setting_tests.svh"
  `include "tb_cut_tests.svh"
  `include "tb_reference_tests.svh"
  `include "tb_drop_tests.svh"

  // Tests
  initial begin
    logic [31:0] value;
    bit laser_ok;
    int fault_frame;
    realtime stop_time;
    realtime restart_time;

    sensor_start = 1'b0;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("rows=%d", rows));
    void'($value$plusargs("frames=%d", frames));
    void'($value$plusargs("load_timeout_us=%d", load_timeout_us));
    void'($value$plusargs("depth_a=%d", setting_depth_a));
    void'($value$plusargs("depth_b=%d", setting_depth_b));
    void'($value$plusargs("texture_min=%d", setting_texture_min));
    void'($value$plusargs("ncc_min=%d", setting_ncc_min));
    void'($value$plusargs("confidence_min=%d", setting_confidence_min));
    void'($value$plusargs("region_min=%d", setting_region_min));
    void'($value$plusargs("watchdog_ms=%d", watchdog_ms));
    #1;
    frame_ns = 1.0e3 / 96.0 * u_sensor.line_pclk * u_sensor.slots_per_frame;
    timeout_us = int'((frames + 2) * frame_ns / 1000.0) + 3000;
    void'($value$plusargs("timeout_us=%d", timeout_us));
    list_expected_frames();
    $display("tb: test %s, variant %0d, %0d rows, %0d frames of %0.1f us, %0d expected frames",
             test_name, VARIANT, rows, frames, frame_ns / 1000.0, expected_frames.size());
    if (u_host.expected_words == 0) check("expected stream loaded", 1'b0, "(no +expected file)");

    if (test_name == "bad_crc") boot_bad(1, "CRC error");
    else if (test_name == "erased") boot_bad(2, "header error");
    else boot_good();

    case (test_name)
      "bad_crc", "erased": ;

      "stream": begin
        configure(1'b1);
        sensor_start = 1'b1;
        wait_for_stream(timeout_us * 1000.0);
        check_latency();
        read_register(REG_FRAME_COUNT, value);
        $display("tb: FRAME_COUNT %0d", value[15:0]);
        read_register(REG_LINES_REPLACED, value);
        $display("tb: LINES_REPLACED %0d", value[15:0]);
        read_register(REG_FRAMES_DISCARDED, value);
        $display("tb: FRAMES_DISCARDED %0d", value[15:0]);
        read_register(REG_PASS_OVERRUNS, value);
        $display("tb: PASS_OVERRUNS %0d", value[15:0]);
        read_register(REG_STATUS, value);
        $display("tb: STATUS %08h", value);
      end

      "overflow": begin
        configure(1'b1);
        mark_lenient(0);
        mark_lenient(1);
        sensor_start = 1'b1;
        wait (u_sensor.frame_index == 1);
        $display("tb: %0.3f us host stops taking data for %0.1f us", now_us(), frame_ns / 1000.0);
        u_host.txe_hold = 1'b1;
        #(frame_ns);
        u_host.txe_hold = 1'b0;
        $display("tb: %0.3f us host takes data again", now_us());
        wait_for_stream(timeout_us * 1000.0);
        check_discard();
      end

      "pclk_stop": begin
        configure(1'b1);
        sensor_start = 1'b1;
        wait_laser_on("PCLK stop", laser_ok);
        if (laser_ok) begin
          fault_frame = u_sensor.frame_index + 1;
          mark_lenient(fault_frame);
          mark_padded(fault_frame);
          u_sensor.stop_frame = fault_frame;
          u_sensor.stop_line = u_sensor.active_lines / 2;
          u_sensor.stop_us = 200;
          wait (u_sensor.stop_now === 1'b1);
          @(negedge sensor_pclk);
          check_laser_cut("PCLK stopped", u_sensor.stop_time, LASER_LIMIT_NS);
          wait_for_stream(timeout_us * 1000.0);
          check_cut_frame(fault_frame, 3, "cut by clock loss");
          if (VARIANT == 0) check_cut_line(fault_frame, u_sensor.stop_line);
        end
      end

      "osc_stop": begin
        configure(1'b1);
        sensor_start = 1'b1;
        wait_laser_on("oscillator stop", laser_ok);
        if (laser_ok) begin
          fault_frame = u_sensor.frame_index + 1;
          for (int i = fault_frame; i < frames; i++) mark_lenient(i);
          wait (u_sensor.frame_index == fault_frame);
          #(frame_ns / 2.0);
          check("laser_pulse high when the oscillator stops", laser_pulse === 1'b1,
                $sformatf("(last rising edge at %0.1f us)", pulse_high_time / 1000.0));
          osc_stopped = 1'b1;
          stop_time = $realtime;
          $display("tb: %0.3f us 50 MHz oscillator stopped", now_us());

          // The HyperRAM clock comes from the oscillator, so a cycle cut by the stop is not judged
          u_hram.checking = 1'b0;
          check_laser_cut("the oscillator stopped", stop_time, LASER_LIMIT_NS);
          while ($realtime < stop_time + LASER_LIMIT_NS && laser_pulse === 1'b1) #1000;
          check("laser_pulse low after the oscillator stopped", laser_pulse === 1'b0,
                $sformatf("(%0.1f us after the fault)", ($realtime - stop_time) / 1000.0));
          #(LASER_LIMIT_NS / 2.0);
          check("laser_pulse held low", laser_pulse === 1'b0 && pulse_high_time < stop_time,
                $sformatf("(last rising edge at %0.1f us)", pulse_high_time / 1000.0));
          check("laser_en held low", laser_en !== 1'b1);

          // Stop comparing, since the core and HyperRAM PLLs lose their reference with the oscillator
          u_host.compare = 1'b0;
        end
      end

      "vsync_stop": begin
        value = int'(frame_ns * 1.25 / 1000.0) + 1;
        u_host.reg_write(REG_FRAME_LIMIT, value);
        configure(1'b1);
        sensor_start = 1'b1;
        wait_laser_on("VSYNC stop", laser_ok);
        if (laser_ok) begin
          fault_frame = u_sensor.frame_index + 1;
          for (int i = fault_frame; i < frames; i++) mark_lenient(i);
          u_sensor.vsync_off_frame = fault_frame;
          wait (u_sensor.frame_index == fault_frame);
          check_laser_cut("VSYNC stopped", u_sensor.vsync_time[fault_frame - 1] + value * 1000.0, LASER_LIMIT_NS);
          wait_for_stream(timeout_us * 1000.0);
        end
      end

      "resets": begin
        configure(1'b1);
        foreach (RESET_FRAMES[i]) mark_lenient(RESET_FRAMES[i]);
        mark_padded(RESET_FRAMES[0]);
        mark_padded(RESET_FRAMES[3]);
        mark_disabled(RESET_FRAMES[2]);
        sensor_start = 1'b1;
        mid_frame_reset(RESET_FRAMES[0], SOFT_CORE, "core");
        mid_frame_reset(RESET_FRAMES[1], SOFT_USB, "usb");
        mid_frame_reset(RESET_FRAMES[2], SOFT_HRAM, "hram");
        mid_frame_reset(RESET_FRAMES[3], SOFT_PCLK, "pclk");
        wait_for_stream(timeout_us * 1000.0);
        check_reset_frames();
      end

      "i2c": begin
        configure(1'b1);
        sensor_start = 1'b1;
        i2c_accesses();
        wait_for_stream(timeout_us * 1000.0);
        check_latency();
      end

      "watchdog": begin
        configure(1'b1);
        sensor_start = 1'b1;
        wait_laser_on("watchdog", laser_ok);
        if (laser_ok) begin
          watchdog_lapse(restart_time);
          feeding = 1'b1;
          fork
            feed_watchdog();
          join_none
          wait_for_stream(timeout_us * 1000.0);
          feeding = 1'b0;
          check("laser_en stayed high after the restart", laser_en === 1'b1 && laser_fall_time < restart_time,
                $sformatf("(last fall at %0.3f us)", laser_fall_time / 1000.0));
          check_frames_after(restart_time, 2, "the watchdog restart");
        end
      end

      "calibration_reload": calibration_reload();

      "frame_rows": frame_rows_change();

      "line_cuts": line_cuts();

      "flush_stall": flush_stall();

      "cut_no_depth": cut_no_depth();

      "one_pixel_line": one_pixel_line();

      "depth_on": depth_on();

      "reference_lost": reference_lost();

      "dropped_last_lines": dropped_last_lines();

      default: check($sformatf("test %s", test_name), 1'b0, "is not known");
    endcase

    finish_run();
  end

  // One I2C transfer through the registers, returning I2C_STATUS after busy has cleared and the
  // counts of bytes and address NACKs that the sensor model saw
  task automatic i2c_transfer(input logic [6:0] device, input logic [15:0] register, input bit read,
                              input bit wide, input bit fast, input logic [15:0] data,
                              output logic [31:0] status, output int written, output int bytes_read,
                              output int nacks);
    string   what;
    realtime start;
    int      starts;
    int      stops;
    int      periods;
    int      violations;

    what = $sformatf("I2C %0d-bit %s of device %02h register %04h", wide ? 16 : 8, read ? "read" : "write",
                     device, register);
    if (fast) what = {what, " in fast mode"};
    else what = {what, " at 100 kHz"};
    $display("tb: %0.3f us %s, sensor frame %0d", now_us(), what, u_sensor.frame_index);
    u_i2c.fast = fast;
    written    = u_i2c.bytes_written;
    bytes_read = u_i2c.bytes_read;
    nacks      = u_i2c.address_nacks;
    starts     = u_i2c.starts;
    stops      = u_i2c.stops;
    periods    = u_i2c.periods_timed;
    violations = u_i2c.violations;

    // start, and busy must show at once
    if (!read) u_host.reg_write(REG_I2C_DATA, 32'(data));
    u_host.reg_write(REG_I2C_CMD, {1'b1, 4'b0, fast, wide, read, 1'b0, device, register});
    start = $realtime;
    read_register(REG_I2C_STATUS, status);
    check($sformatf("%s busy after the start", what), status[16] === 1'b1,
          $sformatf("(I2C_STATUS %05h)", status[17:0]));

    // poll until the transfer ends
    while (status[16] === 1'b1 && $realtime - start < 3.0e6) begin
      #(fast ? 10000 : 25000);
      read_register(REG_I2C_STATUS, status);
    end
    written    = u_i2c.bytes_written - written;
    bytes_read = u_i2c.bytes_read - bytes_read;
    nacks      = u_i2c.address_nacks - nacks;
    check($sformatf("%s ends with the bus free", what),
          status[16] === 1'b0 && !u_i2c.bus_busy && sensor_scl === 1'b1 && sensor_sda === 1'b1
          && u_i2c.starts > starts && u_i2c.stops > stops,
          $sformatf("(I2C_STATUS %05h after %0.1f us, %0d starts, %0d stops)", status[17:0],
                    ($realtime - start) / 1000.0, u_i2c.starts - starts, u_i2c.stops - stops));
    check($sformatf("%s: SCL period timed", what), u_i2c.periods_timed > periods,
          $sformatf("(%0d periods)", u_i2c.periods_timed - periods));
    if (u_i2c.violations > violations)
      $display("tb: %0.3f us %0d I2C bus violations in this transfer", now_us(), u_i2c.violations - violations);
  endtask

  // Sensor register writes and reads in both modes, and a device that does not answer
  task automatic i2c_accesses();
    logic [31:0] status;
    logic [15:0] value;
    int          written;
    int          bytes_read;
    int          nacks;
    int          first_frame;

    first_frame = u_sensor.frame_index;

    // 100 kHz write and read-back
    u_i2c.clear_figures();
    i2c_transfer(SENSOR_I2C, 16'h3012, 1'b0, 1'b1, 1'b0, 16'h5A3C, status, written, bytes_read, nacks);
    value = {u_i2c.memory[16'h3012], u_i2c.memory[16'h3013]};
    check("I2C write acknowledged", status[17] === 1'b0 && nacks == 0 && written == 2,
          $sformatf("(I2C_STATUS %05h, %0d bytes written)", status[17:0], written));
    check("I2C write reached the sensor", value === 16'h5A3C,
          $sformatf("(registers 3012 and 3013 hold %04h)", value));
    i2c_transfer(SENSOR_I2C, 16'h3012, 1'b1, 1'b1, 1'b0, 16'h0000, status, written, bytes_read, nacks);
    check("I2C 16-bit read-back", status[17:0] === {2'b00, 16'h5A3C} && bytes_read == 2 && written == 0,
          $sformatf("(I2C_STATUS %05h, expected 05a3c)", status[17:0]));
    $display("tb: %0.3f us 100 kHz SCL: shortest low %0.3f us, high %0.3f us, period %0.3f to %0.3f us",
             now_us(), u_i2c.shortest_low / 1000.0, u_i2c.shortest_high / 1000.0,
             u_i2c.shortest_period / 1000.0, u_i2c.longest_period / 1000.0);

    // fast mode: a device that does not answer, then a read that clears the NACK
    u_i2c.clear_figures();
    value = {u_i2c.memory[16'h3012], u_i2c.memory[16'h3013]};
    i2c_transfer(SENSOR_I2C + 7'd1, 16'h3012, 1'b0, 1'b0, 1'b1, 16'h00FF, status, written, bytes_read, nacks);
    check("I2C NACK reported in I2C_STATUS bit 17", status[17] === 1'b1 && nacks == 1,
          $sformatf("(I2C_STATUS %05h)", status[17:0]));
    check("I2C NACK left the sensor untouched",
          written == 0 && {u_i2c.memory[16'h3012], u_i2c.memory[16'h3013]} === value,
          $sformatf("(%0d bytes written)", written));
    i2c_transfer(SENSOR_I2C, 16'h0A2F, 1'b1, 1'b0, 1'b1, 16'h0000, status, written, bytes_read, nacks);
    check("I2C NACK cleared by the next start", status[17] === 1'b0, $sformatf("(I2C_STATUS %05h)", status[17:0]));
    check("I2C 8-bit read", status[7:0] === u_i2c.memory[16'h0A2F] && bytes_read == 1,
          $sformatf("(%02h, sensor holds %02h)", status[7:0], u_i2c.memory[16'h0A2F]));

    // fast mode write and 16-bit read across it
    i2c_transfer(SENSOR_I2C, 16'h0301, 1'b0, 1'b0, 1'b1, 16'h00C5, status, written, bytes_read, nacks);
    check("I2C 8-bit write acknowledged",
          status[17] === 1'b0 && written == 1 && u_i2c.memory[16'h0301] === 8'hC5,
          $sformatf("(I2C_STATUS %05h, register 0301 holds %02h)", status[17:0], u_i2c.memory[16'h0301]));
    value = {u_i2c.memory[16'h0300], 8'hC5};
    i2c_transfer(SENSOR_I2C, 16'h0300, 1'b1, 1'b1, 1'b1, 16'h0000, status, written, bytes_read, nacks);
    check("I2C 16-bit read", status[17:0] === {2'b00, value} && bytes_read == 2,
          $sformatf("(I2C_STATUS %05h, expected %05h)", status[17:0], {2'b00, value}));
    $display("tb: %0.3f us fast SCL: shortest low %0.3f us, high %0.3f us, period %0.3f to %0.3f us",
             now_us(), u_i2c.shortest_low / 1000.0, u_i2c.shortest_high / 1000.0,
             u_i2c.shortest_period / 1000.0, u_i2c.longest_period / 1000.0);

    // 100 kHz read from a device that does not answer
    i2c_transfer(7'h10, 16'h0000, 1'b1, 1'b1, 1'b0, 16'h0000, status, written, bytes_read, nacks);
    check("I2C NACK on a read", status[17] === 1'b1 && nacks == 1 && bytes_read == 0,
          $sformatf("(I2C_STATUS %05h, %0d bytes read)", status[17:0], bytes_read));

    check("I2C accesses while frames stream", u_sensor.frames_sent < frames,
          $sformatf("(sensor frames %0d to %0d of %0d)", first_frame, u_sensor.frame_index, frames));
    check("I2C clock stretched by the sensor", u_i2c.stretches > 0, $sformatf("(%0d times)", u_i2c.stretches));
  endtask

  // Write WATCHDOG and note when the bridge took the write
  task automatic write_watchdog();
    bit ok;
    u_host.reg_write(REG_WATCHDOG, watchdog_ms);
    u_host.drain_commands(100000.0, ok);
    watchdog_written = $realtime;
    if (!ok) check("WATCHDOG write taken", 1'b0, "(not within 100 us)");
  endtask

  task automatic feed_watchdog();
    while (feeding) begin
      #(watchdog_ms * 250000.0);
      if (feeding) write_watchdog();
    end
  endtask

  // Watchdog enabled while the laser is on, written for twice its timeout, left to lapse, then
  // written again. Returns the time of the write that restarted it.
  task automatic watchdog_lapse(output realtime restart_time);
    logic [31:0] cause;
    realtime     enable_time;
    realtime     lapse_time;
    realtime     timeout_ns;

    // Write WATCHDOG just before the enable so that the enable finds a fresh timer
    timeout_ns = watchdog_ms * 1.0e6;
    enable_time = $realtime;
    u_host.reg_write(REG_LASER_CAUSE, 32'h1ff);
    write_watchdog();
    u_host.reg_write(REG_CONTROL, 32'hb);
    expect_register(REG_WATCHDOG, 32'hffff, watchdog_ms, "WATCHDOG");
    expect_register(REG_CONTROL, 32'h1f, 32'hb, "CONTROL");
    $display("tb: %0.3f us watchdog enabled with %0d ms, written every %0.0f us", now_us(), watchdog_ms,
             timeout_ns / 4000.0);

    // keep it written for twice the timeout
    while ($realtime - enable_time < 2.0 * timeout_ns) begin
      #(timeout_ns / 4.0);
      write_watchdog();
    end
    check("laser_en held while WATCHDOG is written", laser_en === 1'b1 && laser_fall_time < enable_time,
          $sformatf("(last fall at %0.3f us)", laser_fall_time / 1000.0));
    read_register(REG_LASER_CAUSE, cause);
    check("no watchdog cause while WATCHDOG is written", cause[4] === 1'b0,
          $sformatf("(LASER_CAUSE %03h)", cause));

    // stop writing
    lapse_time = watchdog_written + timeout_ns;
    $display("tb: %0.3f us host stops writing WATCHDOG, lapse due at %0.3f us", now_us(), lapse_time / 1000.0);
    check_laser_cut("the watchdog lapse", lapse_time, LASER_LIMIT_NS);

    // The cut comes at the timeout, within 1 us for the resolution of the ctrl timers and 5 us
    // for the write's way through the register bus
    check("laser_en fell at the watchdog lapse",
          laser_fall_time >= lapse_time - 1000.0 && laser_fall_time <= lapse_time + 5000.0,
          laser_fall_time > watchdog_written
            ? $sformatf("(fell %0.3f us after the last write, timeout %0d ms)",
                        (laser_fall_time - watchdog_written) / 1000.0, watchdog_ms)
            : "(no fall after the last write)");
    read_register(REG_LASER_CAUSE, cause);
    check("LASER_CAUSE bit 4 after the lapse", cause[4] === 1'b1, $sformatf("(LASER_CAUSE %03h)", cause));
    #(timeout_ns / 4.0);
    check("laser_en held low until WATCHDOG is written", laser_en !== 1'b1);

    // restart the timer, and the laser returns with the cause kept until it is cleared
    write_watchdog();
    restart_time = watchdog_written;
    while (laser_en !== 1'b1 && $realtime - restart_time < LASER_RETURN_NS) #100;
    check("laser_en high again after the WATCHDOG write", laser_en === 1'b1,
          laser_en === 1'b1 ? $sformatf("(%0.3f us after the write)", (laser_rise_time - restart_time) / 1000.0)
                            : $sformatf("(still low %0.1f us after the write)", LASER_RETURN_NS / 1000.0));
    read_register(REG_LASER_CAUSE, cause);
    check("LASER_CAUSE bit 4 kept until cleared", cause[4] === 1'b1, $sformatf("(LASER_CAUSE %03h)", cause));
    u_host.reg_write(REG_LASER_CAUSE, 32'h010);
    read_register(REG_LASER_CAUSE, cause);
    check("LASER_CAUSE bit 4 cleared", cause[4] === 1'b0, $sformatf("(LASER_CAUSE %03h)", cause));
  endtask

  // Frames that started after an event and ended with FRAME_END
  task automatic check_frames_after(input realtime event_time, input int least, input string what);
    int count;
    foreach (u_host.start_time[frame])
      if (u_host.start_time[frame] > event_time && u_host.end_status.exists(frame)) count++;
    check($sformatf("whole frames after %s", what), count >= least, $sformatf("(%0d)", count));
  endtask

  // Soft reset of one domain in the middle of a frame, then an access in its first cycle
  task automatic mid_frame_reset(input int frame, input int domain, input string name);
    logic [31:0] value;
    logic [15:0] probe;
    bit          ok;
    bit          laser_was_on;
    realtime     start;
    realtime     asserted_time;
    realtime     released_time;
    realtime     taken_time;
    int          saved_stall;

    if (frame >= frames) begin
      check($sformatf("%s reset", name), 1'b0, $sformatf("(frame %0d is beyond the run)", frame));
      return;
    end
    wait (u_sensor.frame_index == frame);
    #(frame_ns / 2.0);

    // Time the core and usb resets to land inside a depth row on the bus, so that they cut it
    if (domain == SOFT_USB || domain == SOFT_CORE) begin
      start = $realtime;
      while (!(u_host.packet_length == 641 && u_host.packet_fill < 64) && $realtime - start < frame_ns)
        @(posedge usb_clk);
      $display("tb: %0.3f us host is %0d words into packet %08h", now_us(), u_host.packet_fill,
               u_host.packet[0]);
    end
    laser_was_on = laser_en === 1'b1;
    probe = 16'h0120 + 16'(frame);
    $display("tb: %0.3f us soft reset of the %s domain in frame %0d, laser_en %b", now_us(), name, frame,
             laser_en);
    u_host.reg_write(REG_SOFT_RESET, 32'(1) << domain);

    // wait for the reset to reach the domain
    start = $realtime;
    while (!domain_in_reset(domain) && $realtime - start < 20000.0) #1;
    if (!domain_in_reset(domain)) begin
      check($sformatf("%s domain in reset", name), 1'b0, "(not within 20 us of the write)");
      return;
    end
    asserted_time = $realtime;
    if (domain == SOFT_PCLK) begin
      u_host.remap_below  = frame < expected_frames.size() ? expected_frames[frame] : frame;
      u_host.remap_offset = frame + 1;
    end

    // Queue the usb access while the bridge is held, so that it is offered in its first cycle out
    // of reset. Host stalls are off until it is taken.
    saved_stall = u_host.rxf_stall_pct;
    if (domain == SOFT_USB) begin
      u_host.restart_parser();
      u_host.rxf_stall_pct  = 0;
      u_host.rxf_stall_left = 0;
      u_host.reg_write(REG_DEPTH_B, 32'(probe));
    end

    while (domain_in_reset(domain) && $realtime - start < 20000.0) #1;
    released_time = $realtime;
    if (domain_in_reset(domain)) begin
      check($sformatf("%s domain released", name), 1'b0, "(still in reset 20 us after the write)");
      return;
    end
    $display("tb: %0.3f us %s domain released after %0.3f us in reset", now_us(), name,
             (released_time - asserted_time) / 1000.0);

    // access at once after the release
    if (domain != SOFT_USB) u_host.reg_write(REG_DEPTH_B, 32'(probe));
    u_host.first_take_after = released_time;
    u_host.first_take_time  = -1.0;
    read_register(REG_DEPTH_B, value);
    taken_time = u_host.first_take_time;
    u_host.rxf_stall_pct = saved_stall;
    check($sformatf("register access after the %s reset", name), value[15:0] === probe,
          $sformatf("(DEPTH_B %04h, first command word taken %0.3f us after the release)", value[15:0],
                    (taken_time - released_time) / 1000.0));

    if (setting_depth_b >= 0) u_host.reg_write(REG_DEPTH_B, setting_depth_b);
    else u_host.reg_write(REG_DEPTH_B, 0);
    u_host.drain_commands(100000.0, ok);
    check($sformatf("commands taken after the %s reset", name), ok);

    if (laser_was_on) check_laser_cut($sformatf("the %s reset", name), asserted_time, LASER_LIMIT_NS);
    else $display("tb: %0.3f us laser_en was already low at the %s reset", now_us(), name);

    // The reference load after an hram reset outlasts many short frames, so hold the sensor until it ends
    if (domain == SOFT_HRAM) begin
      u_sensor.hold = 1'b1;
      start = $realtime;
      do begin
        #100000;
        read_register(REG_STATUS, value);
      end while (value[0] !== 1'b1 && $realtime - start < load_timeout_us * 1000.0);
      check("reference loaded again after the hram reset", value[0] === 1'b1,
            $sformatf("(STATUS %08h after %0.1f us)", value, ($realtime - start) / 1000.0));
      u_sensor.hold = 1'b0;
    end
  endtask

  function automatic bit domain_in_reset(input int domain);
    case (domain)
      SOFT_PCLK: return dut.u_shell.pclk_rst_n !== 1'b1;
      SOFT_CORE: return dut.u_shell.core_rst_n !== 1'b1;
      SOFT_HRAM: return dut.u_shell.u_hram.hram_rst_n !== 1'b1;
      default:   return dut.u_shell.usb_rst_n !== 1'b1;
    endcase
  endfunction

  // What each reset leaves in its own frame
  task automatic check_reset_frames();
    int  frame;
    int  padded;
    string names [4] = '{"core", "usb", "hram", "pclk"};
    foreach (RESET_FRAMES[i]) begin
      if (RESET_FRAMES[i] >= expected_frames.size()) continue;
      frame = expected_frames[RESET_FRAMES[i]];
      case (i)
        0, 1: check($sformatf("frame %0d ends without FRAME_END after the %s reset", frame, names[i]),
                    !u_host.end_status.exists(frame),
                    u_host.end_status.exists(frame) ? $sformatf("(status %04h)", u_host.end_status[frame]) : "");
        2: check_cut_frame(RESET_FRAMES[i], 4, "with depth disabled after the hram reset");
        default: check_cut_frame(RESET_FRAMES[i], 3, "cut by the pclk reset");
      endcase
      padded = 0;
      foreach (u_host.padded_bytes[key]) if (int'(key[23:16]) == frame) padded++;
      check($sformatf("at most one padded packet in frame %0d", frame), padded <= 1, $sformatf("(%0d)", padded));
    end
  endtask

  // A frame cut part way must report it in FRAME_END and the following frame must be whole
  task automatic check_cut_frame(input int index, input int bit_number, input string what);
    int frame;
    if (index >= expected_frames.size()) begin
      check(what, 1'b0, "(no such frame in the expected stream)");
      return;
    end
    frame = expected_frames[index];
    check($sformatf("FRAME_END of frame %0d %s", frame, what),
          u_host.end_status.exists(frame) && u_host.end_status[frame][bit_number] === 1'b1,
          u_host.end_status.exists(frame) ? $sformatf("(status %04h)", u_host.end_status[frame])
                                          : "(no FRAME_END)");
  endtask

  // The IR_ROW of the line that the clock stop cut keeps its pixels up to the stop and is padded
  task automatic check_cut_line(input int index, input int line);
    longint key;
    int     pixels;
    if (index >= expected_frames.size()) return;
    key = longint'({8'hA3, 8'(expected_frames[index]), 16'(line)});
    pixels = u_host.padded_bytes.exists(key) ? u_host.padded_bytes[key] : -1;
    check($sformatf("IR_ROW of line %0d padded after the PCLK stop", line),
          pixels >= PIXELS_IR / 2 - 32 && pixels <= PIXELS_IR / 2 + 1,
          pixels < 0 ? "(no padded packet)" : $sformatf("(%0d pixels before the padding)", pixels));
  endtask

  task automatic check_discard();
    bit seen;
    foreach (u_host.end_status[frame]) begin
      if (u_host.end_status[frame][2] === 1'b1) begin
        seen = 1'b1;
        check($sformatf("frame %0d discarded rows", frame), u_host.end_rows[frame] < rows,
              $sformatf("(%0d depth rows sent)", u_host.end_rows[frame]));
      end
    end
    check("FRAME_END reports an output overflow", seen);
  endtask

  // Global time limit
  initial begin
    int limit_us;
    limit_us = 400000;
    void'($value$plusargs("limit_us=%d", limit_us));
    #(limit_us * 1000.0);
    $display("tb: %0.3f us TIMEOUT, run limit reached", now_us());
    u_host.failed++;
    finish_run();
  end

endmodule
