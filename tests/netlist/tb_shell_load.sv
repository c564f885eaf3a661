// Shell netlist reference load

`timescale 1ns/1ps

module tb_shell_load;

  parameter string CASES = "build/netlist_units/subsystem/cases";

  localparam int WORDS = 16 * 640;

  // run and ref_loaded are the top two bits of the core settings
  localparam int REF_LOADED = $bits(rsld_pkg::core_config_t) - 2;

  logic osc_50m = 1'b0;
  logic sensor_pclk = 1'b0;
  logic usb_clk = 1'b0;

  always #10.0  osc_50m = !osc_50m;
  always #5.208 sensor_pclk = !sensor_pclk;
  always #5.0   usb_clk = !usb_clk;

  wire        sensor_reset_n, laser_en, laser_pulse, sensor_scl, sensor_sda;
  wire        hram_ck_p, hram_ck_n, hram_cs_n, hram_reset_n, hram_rwds;
  wire [7:0]  hram_dq;
  wire [31:0] usb_data;
  wire [3:0]  usb_be;
  wire        usb_wr_n, usb_rd_n, usb_oe_n, usb_reset_n, flash_cs_n;
  wire [3:0]  flash_dq;
  wire        pclk, pclk_rst_n, sensor_hsync_reg, sensor_vsync_reg, core_clk, core_rst_n;
  wire [9:0]  sensor_data;
  wire [$bits(rsld_pkg::core_config_t)-1:0] cfg;
  wire        ref_req_ready, ref_rsp_valid, ref_rsp_last, ref_abort, usb_pll_clk, usb_rst_n, out_ready;
  wire [31:0] ref_rsp_data;
  wire [8:0]  ref_rsp_row;

  pullup (sensor_scl);
  pullup (sensor_sda);
  for (genvar i = 0; i < 32; i++) begin : g_usb_data
    pullup (usb_data[i]);
  end
  for (genvar i = 0; i < 4; i++) begin : g_usb_be
    pullup (usb_be[i]);
  end

  // The core side is held idle, as in reset.
`ifdef NETLIST
  rsld_shell_netlist dut (
`else
  rsld_shell dut (
`endif
    .osc_50m, .sensor_pclk, .sensor_d(10'd0), .sensor_hsync(1'b0), .sensor_vsync(1'b0), .sensor_reset_n,
    .sensor_scl, .sensor_sda, .laser_en, .laser_pulse,
    .hram_ck_p, .hram_ck_n, .hram_cs_n, .hram_reset_n, .hram_rwds, .hram_dq,
    .usb_clk, .usb_data, .usb_be, .usb_txe_n(1'b1), .usb_rxf_n(1'b1), .usb_wr_n, .usb_rd_n, .usb_oe_n,
    .usb_reset_n, .usb_wakeup_n(1'b1), .flash_cs_n, .flash_dq,
    .pclk, .pclk_rst_n, .sensor_data, .sensor_hsync_reg, .sensor_vsync_reg, .core_clk, .core_rst_n,
    .cfg, .status('0), .core_variant(8'd0), .depth_row_toggle(1'b0),
    .ref_req_valid(1'b0), .ref_req_ready, .ref_req_row(9'd0), .ref_rsp_valid, .ref_rsp_data, .ref_rsp_row,
    .ref_rsp_last, .ref_abort, .usb_pll_clk, .usb_rst_n, .out_valid(1'b0), .out_ready, .out_data(32'd0),
    .out_last(1'b0)
  );

  hram_device u_hram (
    .ck_p(hram_ck_p), .ck_n(hram_ck_n), .cs_n(hram_cs_n), .reset_n(hram_reset_n), .rwds(hram_rwds), .dq(hram_dq)
  );

  // The flash clock leaves the shell through USRMCLK, which has no pin, so the model
  // takes it from the shell net.
  wire flash_cclk = dut.flash_cclk;

  spi_flash u_flash (
    .cs_n(flash_cs_n), .cclk(flash_cclk), .mosi(flash_dq[0]), .miso(flash_dq[1]), .wp_n(flash_dq[2]),
    .hold_n(flash_dq[3])
  );

  logic [31:0] expected [WORDS];

  initial begin
    for (int i = 0; i < 65536; i++) u_flash.memory[i] = 8'hFF;
    $readmemh({CASES, "/good.hex"}, u_flash.memory);
    $readmemh({CASES, "/expected.hex"}, expected);
  end

  always @(cfg[REF_LOADED])
    $display("tb_shell_load: %0.3f us ref_loaded %b", $realtime / 1000.0, cfg[REF_LOADED]);

  initial begin
    int bad;

    for (int ms = 1; ms <= 20; ms++) begin
      #(1.0e6);
      $display("tb_shell_load: %0d ms, %0d HyperRAM bursts written", ms, u_hram.writes);
    end

    // compare the HyperRAM image, four bytes a word
    bad = 0;
    for (int i = 0; i < WORDS; i++)
      if ({u_hram.memory[4*i+3], u_hram.memory[4*i+2], u_hram.memory[4*i+1], u_hram.memory[4*i]} !== expected[i])
        bad++;

    if (cfg[REF_LOADED]) $display("PASS reference loaded by 20 ms");
    else                   $display("FAIL reference not loaded by 20 ms");
    if (bad == 0) $display("PASS HyperRAM image, %0d words", WORDS);
    else          $display("FAIL HyperRAM image, %0d of %0d words differ", bad, WORDS);
    if (u_hram.errors == 0 && u_flash.errors == 0) $display("PASS no device model errors");
    else $display("FAIL device model errors: HyperRAM %0d, flash %0d", u_hram.errors, u_flash.errors);
    $display("RESULT %s", (cfg[REF_LOADED] && bad == 0 && u_hram.errors == 0 && u_flash.errors == 0) ? "PASS" : "FAIL");
    $finish;
  end

endmodule
