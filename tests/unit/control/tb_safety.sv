// Laser safety testbench

`timescale 1ns/1ps

module tb_safety;

  `include "control_harness.svh"

  // Sensor timing at 24 MHz PCLK: 200 PCLK a line, 240 lines a frame of 2 ms,
  // HSYNC on lines 10 to 229, so vertical blanking is 0.17 ms.
  localparam int LINE_PCLK    = 200;
  localparam int FRAME_LINES  = 240;
  localparam int FIRST_LINE   = 10;
  localparam int ACTIVE_LINES = 220;
  localparam real FRAME_US    = 2000.0;

  bit hsync_on = 1, vsync_on = 1, depth_on = 1;
  int pclk_count, line_count;
  realtime last_hsync, last_vsync, last_depth;
  int vsync_rises;

  always @(posedge pclk_raw) begin
    pclk_count++;
    if (pclk_count == LINE_PCLK) begin
      pclk_count = 0;
      line_count = (line_count + 1) % FRAME_LINES;
    end

    if (vsync_on && line_count < 2 && !sensor_vsync_reg) begin
      last_vsync = $realtime;
      vsync_rises++;
    end
    sensor_vsync_reg <= vsync_on && line_count < 2;

    if (hsync_on && line_count >= FIRST_LINE && line_count < FIRST_LINE + ACTIVE_LINES && pclk_count < 160) begin
      if (!sensor_hsync_reg) begin
        last_hsync = $realtime;
        if (depth_on) begin
          depth_row_toggle <= !depth_row_toggle;
          last_depth = $realtime;
        end
      end
      sensor_hsync_reg <= 1'b1;
    end else begin
      sensor_hsync_reg <= 1'b0;
    end
  end

  // register access with the bridge clock running only when needed
  task automatic set_reg(input logic [15:0] address, input logic [31:0] value);
    usb_run = 1;
    write_reg(address, value);
    repeat (60) @(posedge usb_clk);
    usb_run = 0;
  endtask

  task automatic get_reg(input logic [15:0] address, output logic [31:0] value);
    usb_run = 1;
    read_reg(address, value);
    usb_run = 0;
  endtask

  // time from a reference to the fall of a laser output
  realtime limit_us;

  task automatic wait_fall(input string name, input realtime from, input real bound_us, input bit pulse = 0);
    realtime start;
    real measured;
    start = $realtime;
    while ((pulse ? laser_pulse : laser_en) !== 1'b0 && $realtime - start < 10_000_000.0) #10;
    measured = ($realtime - from) / 1000.0;
    $display("tb_safety: %-44s %9.2f us (bound %0.1f us)", name, measured, bound_us);
    check((pulse ? laser_pulse : laser_en) === 1'b0 && measured <= bound_us, {name, " too slow"});
  endtask

  task automatic wait_laser_on(input real bound_us);
    realtime start;
    start = $realtime;
    while (laser_en !== 1'b1 && $realtime - start < bound_us * 1000.0) #100;
    check(laser_en === 1'b1, "laser did not come on");
  endtask

  task automatic expect_cause(input int bit_index);
    logic [31:0] value;
    get_reg(16'h014, value);
    check(value[bit_index], $sformatf("LASER_CAUSE %03h lacks bit %0d", value, bit_index));
    set_reg(16'h014, 32'h1FF);
  endtask

  task automatic wait_frames(input int count);
    int target;
    target = vsync_rises + count;
    while (vsync_rises < target) #1000;
  endtask

  realtime t0, t1, t2;
  realtime last_kick;

  always @(posedge ctrl_clk) if (dut.watchdog_kick) last_kick = $realtime;

  logic [31:0] value;
  int rises_at_return;

  initial begin
    $display("tb_safety: start");
    pclk_half = 20.833;
    pclk_run  = 1;
    core_run  = 0;
    ref_loaded = 1;
    release_resets();
    repeat (20) @(posedge ctrl_clk);

    // bring the laser up
    $display("tb_safety: laser on");
    set_reg(16'h01C, 32'd2100);
    set_reg(16'h040, {16'd200, 16'd100});
    set_reg(16'h008, 32'h3);
    wait_frames(1);
    set_reg(16'h014, 32'h1FF);
    wait_laser_on(6000.0);
    get_reg(16'h014, value);
    check(value[8:0] == 0, $sformatf("LASER_CAUSE %03h with nothing wrong", value));
    get_reg(16'h010, value);
    check(value[3], "STATUS does not show LASER_EN");

    // pulse timing
    $display("tb_safety: pulse timing");
    wait_frames(1);
    t0 = last_vsync;
    wait (laser_pulse === 1'b1);
    t1 = $realtime;
    wait (laser_pulse === 1'b0);
    t2 = $realtime;
    $display("tb_safety: pulse starts %0.3f us after VSYNC, lasts %0.3f us", (t1 - t0) / 1000.0, (t2 - t1) / 1000.0);
    check((t1 - t0) >= 100_000.0 && (t1 - t0) <= 100_200.0, "pulse delay");
    check((t2 - t1) >= 199_900.0 && (t2 - t1) <= 200_100.0, "pulse width");

    // PCLK stops, both channels react
    $display("tb_safety: PCLK stops");
    #(123_456);
    t0 = $realtime;
    pclk_run = 0;
    fork
      wait_fall("PCLK stopped, ctrl channel", t0, 10.0);
      begin
        while (dut.guard_cut !== 1'b1 && $realtime - t0 < 1_000_000.0) #10;
        $display("tb_safety: %-44s %9.2f us (bound 1000.0 us)", "PCLK stopped, guard channel", ($realtime - t0) / 1000.0);
        check(dut.guard_cut === 1'b1, "guard channel too slow");
      end
    join
    expect_cause(0);

    // PCLK returns, the laser waits a full frame
    #(50_000);
    pclk_run = 1;
    rises_at_return = vsync_rises;
    t0 = $realtime;
    wait_laser_on(8000.0);
    $display("tb_safety: laser back %0.1f us after PCLK returned, after %0d frame starts",
             ($realtime - t0) / 1000.0, vsync_rises - rises_at_return);
    check(vsync_rises - rises_at_return >= 2, "laser back before a full frame");

    // HSYNC stops while PCLK runs
    $display("tb_safety: line gap");
    wait (line_count == 100);
    hsync_on = 0;
    wait_fall("no line start, from the last HSYNC", last_hsync, 501.0);
    check(($realtime - last_hsync) >= 499_000.0, "line gap cut too early");
    expect_cause(1);
    hsync_on = 1;
    wait_laser_on(8000.0);

    // VSYNC stops while HSYNC and PCLK continue
    $display("tb_safety: frames stop, lines continue");
    wait_frames(1);
    #(100_000);
    vsync_on = 0;
    t0 = last_vsync + FRAME_US * 1000.0;
    wait_fall("frame overdue, from the missed frame start", t0, 1000.0);
    expect_cause(2);
    vsync_on = 1;
    wait_laser_on(8000.0);

    // no depth rows while lines arrive
    $display("tb_safety: depth rows stop");
    depth_on = 0;
    #(10_000);
    wait_fall("depth stalled, from the last depth row", last_depth, 4250.0);
    check(($realtime - last_depth) >= 4_190_000.0, "depth stall cut too early");
    expect_cause(3);
    depth_on = 1;
    wait_laser_on(8000.0);

    // watchdog
    $display("tb_safety: watchdog");
    set_reg(16'h018, 32'd1);
    set_reg(16'h008, 32'hB);
    for (int i = 0; i < 5; i++) begin
      #(600_000);
      set_reg(16'h018, 32'd1);
      check(laser_en === 1'b1, "laser off while the watchdog is written");
    end
    t0 = last_kick;
    wait_fall("watchdog lapse, from the last write", t0, 1001.5);
    check(($realtime - t0) >= 999_000.0, "watchdog cut too early");
    expect_cause(4);
    set_reg(16'h018, 32'd1);
    set_reg(16'h008, 32'h3);
    wait_laser_on(8000.0);

    // PLL unlock and a software reset
    $display("tb_safety: unlock and reset");
    #(77_777);
    t0 = $realtime;
    hram_pll_lock = 0;
    wait_fall("hram PLL unlock", t0, 1.0);
    #(5_000);
    hram_pll_lock = 1;
    expect_cause(5);
    wait_laser_on(8000.0);
    usb_run = 1;
    host.reg_write(16'h00C, 32'h2);
    wait (soft_reset[1] === 1'b1);
    t0 = $realtime;
    wait_fall("software reset of the core", t0, 1.0);
    repeat (60) @(posedge usb_clk);
    usb_run = 0;
    expect_cause(5);
    wait_laser_on(8000.0);
    #(33_333);
    t0 = $realtime;
    core_rst_n = 0;
    wait_fall("core reset", t0, 1.0);
    #(2_000);
    core_rst_n = 1;
    wait_laser_on(8000.0);

    // reference lost, then calibration mode
    $display("tb_safety: reference and calibration");
    #(12_345);
    t0 = $realtime;
    ref_loaded = 0;
    wait_fall("reference not loaded", t0, 1.0);
    expect_cause(6);
    set_reg(16'h008, 32'h7);
    wait_laser_on(8000.0);
    core_run = 1;
    repeat (300) @(posedge core_clk);
    check(cfg.calibration && !cfg.ref_loaded, "calibration mode with no reference not sent to the core");
    core_run = 0;
    #(45_678);
    t0 = $realtime;
    pclk_run = 0;
    wait_fall("PCLK stopped in calibration mode", t0, 10.0);
    #(20_000);
    pclk_run = 1;
    wait_laser_on(8000.0);
    set_reg(16'h008, 32'h3);
    ref_loaded = 1;
    core_run = 1;
    repeat (300) @(posedge core_clk);
    check(!cfg.calibration && cfg.ref_loaded, "reference-loaded flag not sent to the core");
    core_run = 0;
    set_reg(16'h014, 32'h1FF);
    wait_laser_on(8000.0);

    // guard oscillator stops
    $display("tb_safety: guard oscillator stops");
    #(21_000);
    t0 = $realtime;
    guard_run = 0;
    wait_fall("guard oscillator stopped", t0, 11.0);
    #(30_000);
    guard_run = 1;
    expect_cause(8);
    wait_laser_on(8000.0);

    // ctrl clock stops during a pulse
    $display("tb_safety: ctrl clock stops");
    set_reg(16'h040, {16'd1500, 16'd0});
    wait (laser_pulse === 1'b1);
    #(300_000);
    t0 = $realtime;
    ctrl_run = 0;
    fork
      wait_fall("ctrl clock stopped, LASER_EN", t0, 1000.0);
      wait_fall("ctrl clock stopped, LASER_PULSE", t0, 1000.0, 1);
    join
    #(200_000);
    check(laser_en === 1'b0 && laser_pulse === 1'b0, "laser output back while ctrl is stopped");
    ctrl_run = 1;
    repeat (50) @(posedge ctrl_clk);
    check(laser_en === 1'b0, "laser back at once when ctrl returns");
    expect_cause(7);
    wait_laser_on(8000.0);

    // ctrl reset
    #(9_999);
    t0 = $realtime;
    ctrl_rst_n = 0;
    wait_fall("ctrl reset", t0, 0.1);
    #(1_000);
    ctrl_rst_n = 1;

    finish("tb_safety");
  end

  initial begin
    #100_000_000;
    check(1'b0, "time-out");
    finish("tb_safety");
  end

endmodule
