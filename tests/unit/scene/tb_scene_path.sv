// Scene path testbench

`timescale 1ns/1ps

module tb_scene_path;

  parameter int VARIANT = 0;

  import rsld_pkg::*;

  localparam int L = lanes(VARIANT);
  localparam int G = groups(VARIANT);
  localparam int D = positions(VARIANT);

  // clocks and resets
  logic core_clk = 1'b0;
  logic usb_clk  = 1'b0;
  logic arst_n   = 1'b1;
  logic pclk;
  logic pclk_rst_n, core_rst_n, usb_rst_n;

  always #(1000.0 / 90.0 / 2.0) core_clk = ~core_clk;
  always #5.0 usb_clk = ~usb_clk;

  // one domain can be reset alone in mid-traffic (0 pclk, 1 core, 2 usb)
  logic [2:0] domain_reset = '0;

  rsld_reset_sync u_pclk_reset (.clk(pclk),     .arst_n(arst_n && !domain_reset[0]), .rst_n(pclk_rst_n));
  rsld_reset_sync u_core_reset (.clk(core_clk), .arst_n(arst_n && !domain_reset[1]), .rst_n(core_rst_n));
  rsld_reset_sync u_usb_reset  (.clk(usb_clk),  .arst_n(arst_n && !domain_reset[2]), .rst_n(usb_rst_n));

  int reset_domain = -1;
  int reset_at_us  = 0;
  int reset_len_us = 2;

  initial begin
    void'($value$plusargs("reset_domain=%d", reset_domain));
    void'($value$plusargs("reset_at_us=%d", reset_at_us));
    void'($value$plusargs("reset_len_us=%d", reset_len_us));
    if (reset_domain >= 0) begin
      #(reset_at_us * 1000.0);
      domain_reset[reset_domain] = 1'b1;
      $display("tb: %0.3f us reset of domain %0d asserted", $realtime / 1000.0, reset_domain);
      #(reset_len_us * 1000.0);
      domain_reset[reset_domain] = 1'b0;
      $display("tb: %0.3f us reset of domain %0d released", $realtime / 1000.0, reset_domain);
    end
  end

  // sensor
  logic       start = 1'b0;
  logic [9:0] sensor_data;
  logic       sensor_hsync, sensor_vsync;

  sensor_model #(.VARIANT(VARIANT)) u_sensor (
    .reset_n(1'b1), .start, .pclk, .data(sensor_data), .hsync(sensor_hsync), .vsync(sensor_vsync)
  );

  // settings
  core_config_t cfg;
  int rows = 24;

  initial begin
    void'($value$plusargs("rows=%d", rows));
    cfg = '0;
    cfg.run = 1'b1;
    cfg.rows = 9'(rows);
    cfg.line_pclk = (VARIANT == 0) ? 16'd1640 : 16'd2190;
  end

  // units under test
  logic        bin_valid, bin_sof, bin_replaced, bin_abort;
  logic [11:0] bin_pixel;
  logic [9:0]  bin_col;
  logic [8:0]  bin_row;
  logic [7:0]  bin_frame;
  logic [8:0]  bin_rows;
  logic        ir_valid, ir_ready, ir_last;
  logic [31:0] ir_data;
  logic [15:0] lines_replaced;
  logic        capture_synced;
  logic [3:0][9:0] frames_ir_lost;

  rsld_capture #(.VARIANT(VARIANT)) u_capture (
    .pclk, .pclk_rst_n, .sensor_data, .sensor_hsync, .sensor_vsync,
    .core_clk, .core_rst_n, .cfg,
    .bin_valid, .bin_pixel, .bin_col, .bin_row, .bin_frame, .bin_rows, .bin_sof, .bin_replaced, .bin_abort,
    .usb_clk, .usb_rst_n, .ir_valid, .ir_ready, .ir_data, .ir_last,
    .lines_replaced, .capture_synced, .frames_ir_lost
  );

  logic [8:0] next_pass = '0;
  logic [4:0] next_group = '0;
  logic       group_load = 1'b0;
  logic       seq_frame_start = 1'b0;
  logic       scene_ready, scene_new_frame, scene_abort;
  logic [7:0] scene_frame;
  logic [8:0] scene_rows;
  logic [L-1:0][4:0]  s_enter, s_leave;
  logic [L-1:0][11:0] s_sum;
  logic [L-1:0][20:0] s_dev;

  rsld_scene #(.VARIANT(VARIANT)) u_scene (
    .clk(core_clk), .rst_n(core_rst_n),
    .bin_valid, .bin_pixel, .bin_col, .bin_row, .bin_frame, .bin_rows, .bin_sof, .bin_replaced, .bin_abort,
    .next_pass, .next_group, .group_load, .seq_frame_start,
    .scene_ready, .scene_frame, .scene_rows, .scene_new_frame, .scene_abort,
    .s_enter, .s_leave, .s_sum, .s_dev
  );

  // output files
  string out_dir = ".";
  int    bin_file, load_file, ir_file, event_file, norm_file;

  initial begin
    void'($value$plusargs("out_dir=%s", out_dir));
    bin_file   = $fopen({out_dir, "/bin.txt"}, "w");
    load_file  = $fopen({out_dir, "/loads.txt"}, "w");
    ir_file    = $fopen({out_dir, "/ir.txt"}, "w");
    event_file = $fopen({out_dir, "/events.txt"}, "w");
    norm_file  = $fopen({out_dir, "/norm.txt"}, "w");
    if (bin_file == 0 || load_file == 0 || ir_file == 0 || event_file == 0)
      $fatal(1, "tb: cannot open output files in %s", out_dir);
  end

  // record the binned stream
  always @(posedge core_clk) begin
    if (core_rst_n && bin_valid)
      $fdisplay(bin_file, "P %0d %0d %0d %0d %0d %0d", bin_frame, bin_row, bin_col, bin_pixel, bin_replaced, bin_sof);
    if (core_rst_n && bin_abort) begin
      $fdisplay(bin_file, "A");
      $display("tb: %0.3f us capture cut frame %0d", $realtime / 1000.0, bin_frame);
    end
  end

  // record normalized pixels as they leave the pipeline
  always @(posedge core_clk) begin
    if (core_rst_n && u_scene.norm_valid)
      $fdisplay(norm_file, "%0d %0d %0d %0d %0d", u_scene.in_id, u_scene.norm_tag, u_scene.norm_row,
                u_scene.norm_col, $signed(u_scene.norm_value));
  end

  // record IR words with a bridge that stalls now and then
  logic usb_reset_seen = 1'b0;
  int   ir_stall_at_us = -1;
  int   ir_stall_us    = 0;

  initial begin
    void'($value$plusargs("ir_stall_at_us=%d", ir_stall_at_us));
    void'($value$plusargs("ir_stall_us=%d", ir_stall_us));
  end

  always @(posedge usb_clk) begin
    bit stalled;

    // a bridge-side reset also resets the reader, which drops its partial packet
    if (!usb_rst_n && !usb_reset_seen) $fdisplay(ir_file, "R");
    usb_reset_seen <= !usb_rst_n;

    // hold the reader off for a long stall, so that the IR FIFO fills
    stalled = ir_stall_at_us >= 0 && $realtime >= ir_stall_at_us * 1000.0
              && $realtime < (ir_stall_at_us + ir_stall_us) * 1000.0;
    ir_ready <= ($urandom % 8) != 0 && !stalled;
    if (usb_rst_n && ir_valid && ir_ready) $fdisplay(ir_file, "%08x %0d", ir_data, ir_last);
  end

  // record synchronization changes
  logic synced_seen = 1'b0;

  always @(posedge core_clk) begin
    if (core_rst_n && capture_synced !== synced_seen) begin
      synced_seen <= capture_synced;
      $fdisplay(event_file, "synced %0d %0.3f", capture_synced, $realtime / 1000.0);
      $display("tb: %0.3f us capture_synced %0d", $realtime / 1000.0, capture_synced);
    end
  end

  // count provider reads that wait on a merger write of their own column
  int same_column_read  = 0;
  int same_column_data  = 0;
  int same_column_write = 0;
  int provider_holds    = 0;
  int port_collisions   = 0;

  always @(posedge core_clk) begin
    if (core_rst_n && u_scene.issue_active && u_scene.issue_in_range) begin
      if (u_scene.read_merge && u_scene.store_read_col == 10'(u_scene.issue_col)) same_column_read++;
      if (u_scene.merge_stage && u_scene.merge_stage_col == 10'(u_scene.issue_col)) same_column_data++;
      if (u_scene.store_write && u_scene.store_write_col == 10'(u_scene.issue_col)) same_column_write++;
      if (!u_scene.issue_go) provider_holds++;
    end
    if (core_rst_n && u_scene.store_read && u_scene.store_write
        && u_scene.store_read_col == u_scene.store_write_col) begin
      port_collisions++;
      if (port_collisions <= 5)
        $display("tb: %0.3f us store read and write of column %0d in one cycle", $realtime / 1000.0,
                 u_scene.store_write_col);
    end
  end

  // sequencer model, driving on the falling edge

  int   pass_gap    = 0;
  int   load_style  = 1;
  int   meet_merger = 0;
  int   meet_count  = 0;
  bit   new_pending = 1'b0;
  bit   abort_seen  = 1'b0;
  int   late_groups = 0;
  int   frames_done = 0;
  int   frames_cut  = 0;
  int   protocol_errors = 0;

  always @(posedge core_clk) begin
    if (core_rst_n && scene_new_frame) begin
      if (new_pending || scene_rows != 9'(rows)) protocol_errors++;
      new_pending <= 1'b1;
      $fdisplay(event_file, "new %0d %0.3f", scene_frame, $realtime / 1000.0);
      $display("tb: %0.3f us scene frame %0d ready", $realtime / 1000.0, scene_frame);
    end
    if (core_rst_n && scene_abort) begin
      abort_seen <= 1'b1;
      $fdisplay(event_file, "abort %0.3f", $realtime / 1000.0);
      $display("tb: %0.3f us scene cut its frame", $realtime / 1000.0);
    end
  end

  task automatic wait_cycles(int count);
    repeat (count) @(negedge core_clk);
  endtask

  // Hold a load until the merger reaches the given column. The merger moves one
  // column a cycle while the provider is idle, so the wait is shorter than a group.
  task automatic wait_for_merger(int column);
    int waited;
    waited = 0;
    while (u_scene.row_busy && !u_scene.merge_read_done && int'(u_scene.merge_col) < column && waited < D) begin
      @(negedge core_clk);
      waited++;
    end
    if (u_scene.row_busy && int'(u_scene.merge_col) == column) meet_count++;
  endtask

  task automatic run_frame(input int frame);
    int waited;
    @(negedge core_clk);
    new_pending     = 1'b0;
    abort_seen      = 1'b0;
    next_pass       = '0;
    next_group      = '0;
    seq_frame_start = 1'b1;
    $fdisplay(load_file, "S %0d", frame);
    @(negedge core_clk);
    seq_frame_start = 1'b0;

    for (int p = 0; p < rows; p++) begin
      for (int g = 0; g < G; g++) begin
        next_pass  = 9'(p);
        next_group = 5'(g);

        // groups of one pass follow each other every D cycles
        if (g > 0) wait_cycles(D - 1);
        else       wait_cycles(TURNAROUND + pass_gap);

        waited = 0;
        while (!scene_ready && !abort_seen && core_rst_n) begin
          @(negedge core_clk);
          waited++;
        end

        // a core reset also resets the sequencer, which then waits for a new frame
        if (abort_seen || !core_rst_n) begin
          frames_cut++;
          $fdisplay(event_file, "seqcut %0d %0d", frame, p);
          $fdisplay(load_file, "E cut");
          new_pending = 1'b0;
          return;
        end
        if (g > 0 && waited > 0) begin
          late_groups++;
          if (late_groups <= 5)
            $display("tb: %0.3f us group %0d of pass %0d ready %0d cycles late", $realtime / 1000.0, g, p, waited);
        end

        // Time the load so that the next build starts while the merger writes the columns
        // that it reads first. The offset moves the meeting a cycle or two either way.
        if (meet_merger != 0 && g + 1 < G)
          wait_for_merger((g + 1) * L - 8 + ((p % 5) - 2) - load_style);

        // Style 1 loads a cycle after the decision with the next group already shown, as the
        // sequencer does. Style 0 loads in the cycle that saw scene_ready.
        if (load_style == 1) begin
          @(negedge core_clk);
          next_pass  = (g + 1 < G) ? 9'(p) : 9'(p + 1);
          next_group = (g + 1 < G) ? 5'(g + 1) : 5'd0;
        end
        group_load = 1'b1;
        $fwrite(load_file, "L %0d %0d %0d", frame, p, g);
        for (int k = 0; k < L; k++)
          $fwrite(load_file, " %0d,%0d,%0d,%0d", $signed(s_enter[k]), $signed(s_leave[k]),
                  $signed(s_sum[k]), s_dev[k]);
        $fwrite(load_file, "\n");
        @(negedge core_clk);
        group_load = 1'b0;
      end
      if (p % 8 == 7) $display("tb: %0.3f us frame %0d pass %0d loaded", $realtime / 1000.0, frame, p);
    end
    frames_done++;
    $fdisplay(event_file, "done %0d %0.3f", frame, $realtime / 1000.0);
    $fdisplay(load_file, "E done");
  endtask

  initial begin
    forever begin
      @(posedge core_clk);
      if (new_pending) run_frame(int'(scene_frame));
    end
  end

  // run

  int frames = 2;
  real limit_us;

  initial begin
    void'($value$plusargs("frames=%d", frames));
    void'($value$plusargs("pass_gap=%d", pass_gap));
    void'($value$plusargs("load_style=%d", load_style));
    void'($value$plusargs("meet_merger=%d", meet_merger));
    // assert reset with an edge, so that flops with random start values are cleared
    #1.0;
    arst_n = 1'b0;
    #100.0;
    arst_n = 1'b1;
    #200.0;
    start = 1'b1;

    limit_us = 40000.0 * frames;
    fork
      begin
        wait (u_sensor.frames_sent == frames);
        wait_cycles(4 * G * D + 40000);
      end
      begin
        #(limit_us * 1000.0);
        $display("tb: time limit of %0.0f us reached", limit_us);
        $fdisplay(event_file, "timeout");
      end
    join_any

    for (int i = 0; i < 4; i++) $fdisplay(event_file, "irlost %0d %0d", i, frames_ir_lost[i]);
    $fdisplay(event_file, "summary frames_done=%0d frames_cut=%0d late_groups=%0d protocol_errors=%0d lines_replaced=%0d",
              frames_done, frames_cut, late_groups, protocol_errors, lines_replaced);
    $fdisplay(event_file, "probe merger_meetings=%0d same_column_read=%0d same_column_data=%0d same_column_write=%0d provider_holds=%0d port_collisions=%0d",
              meet_count, same_column_read, same_column_data, same_column_write, provider_holds, port_collisions);
    $display("tb: frames done %0d, cut %0d, late groups %0d, protocol errors %0d, lines replaced %0d",
             frames_done, frames_cut, late_groups, protocol_errors, lines_replaced);
    $display("tb: provider reads held %0d cycles, same column as a merger read %0d, data stage %0d, write %0d",
             provider_holds, same_column_read, same_column_data, same_column_write);
    $fclose(bin_file);
    $fclose(load_file);
    $fclose(ir_file);
    $fclose(event_file);
    $fclose(norm_file);
    $finish;
  end

endmodule
