// Image sensor model

`timescale 1ns/1ps

module sensor_model #(
  parameter int VARIANT = 0
) (
  input  logic       reset_n,
  input  logic       start,
  output logic       pclk,
  output logic [9:0] data,
  output logic       hsync,
  output logic       vsync
);

  localparam int PIXELS = (VARIANT == 0) ? 1280 : 640;
  localparam real PERIOD_NS = 1000.0 / 96.0;

  // scene and timing settings
  string file_name;
  int    frames        = 2;
  int    rows          = 24;
  int    line_pclk     = (VARIANT == 0) ? 1640 : 2190;
  int    vblank_lines  = (VARIANT == 0) ? 15 : 7;
  int    vsync_lines   = 2;
  int    hsync_start   = 8;
  int    drift_ppm     = 20000;
  string drop_list;
  string rows_list;
  int    frame_rows [$];
  int    drop_frames [$];
  int    drop_lines [$];
  int    stop_frame    = -1;
  int    stop_line     = -1;
  int    stop_us       = 0;
  int    stop_pixel    = PIXELS / 2;
  int    vsync_off_frame = -1;
  int    vsync_lead    = 0;
  int    cut_frames [$];
  int    cut_lines [$];
  int    cut_pixels [$];
  int    short_frames [$];
  int    short_lines [$];
  int    short_pixels [$];
  bit    hold;

  int    active_lines;
  int    slots_per_frame;
  int    file;
  bit    file_ok;

  // progress seen by the testbench
  int      frames_sent;
  int      frame_index;
  bit      stop_now;
  realtime stop_time;
  bit      cut_now;
  realtime vsync_time[int];
  realtime last_line_time[int];

  int slot;
  int column;
  real half_ns;

  initial begin
    void'($value$plusargs("sensor_file=%s", file_name));
    void'($value$plusargs("frames=%d", frames));
    void'($value$plusargs("rows=%d", rows));
    void'($value$plusargs("line_pclk=%d", line_pclk));
    void'($value$plusargs("vblank=%d", vblank_lines));
    void'($value$plusargs("drift_ppm=%d", drift_ppm));
    if ($value$plusargs("drops=%s", drop_list)) parse_drops();
    if ($value$plusargs("frame_rows=%s", rows_list)) parse_frame_rows();
    void'($value$plusargs("pclk_stop_frame=%d", stop_frame));
    void'($value$plusargs("pclk_stop_line=%d", stop_line));
    void'($value$plusargs("pclk_stop_us=%d", stop_us));
    void'($value$plusargs("pclk_stop_pixel=%d", stop_pixel));
    void'($value$plusargs("vsync_lead=%d", vsync_lead));
    void'($value$plusargs("vsync_off_frame=%d", vsync_off_frame));

    active_lines    = (VARIANT == 0) ? 2 * rows : rows;
    slots_per_frame = vblank_lines + active_lines;
    if (vblank_lines < vsync_lines + 1) $fatal(1, "sensor: vblank %0d lines is too short", vblank_lines);
    if (line_pclk < PIXELS + hsync_start + 2) $fatal(1, "sensor: line of %0d PCLK is too short", line_pclk);
    if (vsync_lead != 0 && (vsync_lead <= hsync_start || vsync_lead > line_pclk))
      $fatal(1, "sensor: VSYNC lead of %0d PCLK is outside %0d to %0d", vsync_lead, hsync_start + 1, line_pclk);

    // open pixel file
    if (file_name != "") begin
      file = $fopen(file_name, "rb");
      if (file == 0) $fatal(1, "sensor: cannot open %s", file_name);
      file_ok = 1;
    end
    $display("sensor: %0d frames of %0d lines, %0d PCLK a line, %0d blanking lines, %0d dropped lines",
             frames, active_lines, line_pclk, vblank_lines, drop_lines.size());
    if (frame_rows.size() > 0) $display("sensor: matching rows of each frame %s", rows_list);
    $display("sensor: PCLK from 96 MHz down to %0.2f MHz and back each frame",
             96.0 / (1.0 + 2.0 * drift_ppm * 1.0e-6));
  end

  // Parse dropped lines given as frame:line pairs separated by commas
  task automatic parse_drops();
    int frame;
    int line;
    int first;
    first = 0;
    for (int i = 0; i <= drop_list.len(); i++) begin
      if (i == drop_list.len() || drop_list[i] == ",") begin
        if ($sscanf(drop_list.substr(first, i - 1), "%d:%d", frame, line) != 2)
          $fatal(1, "sensor: cannot read dropped line '%s'", drop_list.substr(first, i - 1));
        drop_frames.push_back(frame);
        drop_lines.push_back(line);
        first = i + 1;
      end
    end
  endtask

  // Parse matching rows per frame separated by commas. Frames beyond the list keep the last count.
  task automatic parse_frame_rows();
    int count;
    int first;
    first = 0;
    for (int i = 0; i <= rows_list.len(); i++) begin
      if (i == rows_list.len() || rows_list[i] == ",") begin
        if ($sscanf(rows_list.substr(first, i - 1), "%d", count) != 1 || count < 16)
          $fatal(1, "sensor: cannot read frame rows '%s'", rows_list.substr(first, i - 1));
        frame_rows.push_back(count);
        first = i + 1;
      end
    end
    rows = frame_rows[0];
  endtask

  function automatic bit is_dropped(input int frame, input int line);
    foreach (drop_frames[i]) if (drop_frames[i] == frame && drop_lines[i] == line) return 1'b1;
    return 1'b0;
  endfunction

  // Raise VSYNC at a pixel of a line, which ends the frame there and starts the next one
  task automatic add_cut(input int frame, input int line, input int pixel);
    if (vsync_lead == 0) $fatal(1, "sensor: a VSYNC cut needs vsync_lead");
    cut_frames.push_back(frame);
    cut_lines.push_back(line);
    cut_pixels.push_back(pixel);
  endtask

  function automatic int cut_pixel(input int frame, input int line);
    foreach (cut_frames[i]) if (cut_frames[i] == frame && cut_lines[i] == line) return cut_pixels[i];
    return -1;
  endfunction

  // Lower HSYNC after a number of pixels, leaving the rest of the line slot without data
  task automatic add_short_line(input int frame, input int line, input int pixels);
    if (pixels < 1 || pixels >= PIXELS) $fatal(1, "sensor: a short line of %0d pixels is outside 1 to %0d", pixels,
                                               PIXELS - 1);
    short_frames.push_back(frame);
    short_lines.push_back(line);
    short_pixels.push_back(pixels);
  endtask

  function automatic int line_pixels(input int frame, input int line);
    foreach (short_frames[i]) if (short_frames[i] == frame && short_lines[i] == line) return short_pixels[i];
    return PIXELS;
  endfunction

  // Read one little-endian 16-bit pixel. A short file is fatal, so a truncated model run never passes.
  function automatic logic [9:0] next_pixel();
    int low, high;
    if (!file_ok) return 10'd0;
    low  = $fgetc(file);
    high = $fgetc(file);
    if (low < 0 || high < 0) $fatal(1, "sensor: pixel file %s ended early", file_name);
    return 10'(((high & 8'hff) << 8) | (low & 8'hff));
  endfunction

  // PCLK with slow drift over a frame
  initial begin
    pclk = 1'b0;
    half_ns = PERIOD_NS / 2.0;
    forever begin
      #(half_ns) pclk = 1'b1;
      #(half_ns) pclk = 1'b0;
      if (stop_now) begin
        stop_now  = 1'b0;
        stop_time = $realtime;
        $display("sensor: %0.3f us PCLK stopped for %0d us", $realtime / 1000.0, stop_us);
        #(stop_us * 1000.0);
        $display("sensor: %0.3f us PCLK restarted", $realtime / 1000.0);
      end
    end
  end

  // Line and frame sequence
  initial begin
    hsync = 1'b0;
    vsync = 1'b0;
    data  = '0;
    slot  = 0;
    column = 0;
    frame_index = 0;

    wait (start === 1'b1);
    if (reset_n !== 1'b1) begin
      $display("sensor: %0.3f us held in reset by sensor_reset_n", $realtime / 1000.0);
      wait (reset_n === 1'b1);
    end
    @(negedge pclk);
    $display("sensor: %0.3f us streaming", $realtime / 1000.0);

    while (frame_index < frames) begin
      // wait in vertical blanking while the testbench holds the next frame
      if (slot == 0 && hold) begin
        hsync = 1'b0;
        vsync = 1'b0;
        data  = '0;
        $display("sensor: %0.3f us frame %0d held", $realtime / 1000.0, frame_index);
        while (hold) @(negedge pclk);
        $display("sensor: %0.3f us frame %0d released", $realtime / 1000.0, frame_index);
      end

      // take this frame's row count
      if (slot == 0 && frame_rows.size() > 0) begin
        rows = frame_rows[frame_index < frame_rows.size() ? frame_index : frame_rows.size() - 1];
        active_lines = (VARIANT == 0) ? 2 * rows : rows;
        slots_per_frame = vblank_lines + active_lines;
      end

      // Drift swings the period over a frame but never above 96 MHz, the fastest PCLK allowed
      half_ns = PERIOD_NS / 2.0 * (1.0 + drift_ppm * 1.0e-6 *
                (1.0 - $cos(2.0 * 3.14159265358979 * slot / slots_per_frame)));

      for (column = 0; column < line_pclk; column++) begin
        drive_cycle();
        @(negedge pclk);
        if (cut_now) next_frame_after_cut();
      end

      slot++;
      if (slot == slots_per_frame) begin
        slot = 0;
        frame_index++;
        frames_sent = frame_index;
      end
    end

    hsync = 1'b0;
    vsync = 1'b0;
    data  = '0;
    $display("sensor: %0.3f us all %0d frames sent", $realtime / 1000.0, frames);
  end

  // Continue in the next frame just after its VSYNC rise. The pixel file is moved to that frame,
  // because the rest of the cut frame is never sent.
  task automatic next_frame_after_cut();
    cut_now = 1'b0;
    frame_index++;
    frames_sent = frame_index;
    slot   = vblank_lines - 1;
    column = line_pclk + hsync_start - vsync_lead;
    if (file_ok && frame_index < frames)
      if ($fseek(file, frame_index * active_lines * PIXELS * 2, 0) != 0)
        $fatal(1, "sensor: cannot seek to frame %0d in %s", frame_index, file_name);
    $display("sensor: %0.3f us frame %0d starts at the cut", $realtime / 1000.0, frame_index);
  endtask

  // Outputs of one PCLK cycle, driven after the falling edge
  task automatic drive_cycle();
    int line;
    bit active;
    bit dropped;
    int rise_slot;
    int rise_column;
    int cut;
    int length;
    line    = slot - vblank_lines;
    active  = (line >= 0) && (column >= hsync_start) && (column < hsync_start + PIXELS);
    dropped = (line >= 0) && is_dropped(frame_index, line);
    length  = (line >= 0) ? line_pixels(frame_index, line) : PIXELS;

    // VSYNC at the head of the frame, or from vsync_lead PCLK before line 0 to the end of that slot
    rise_slot   = (vsync_lead > 0) ? vblank_lines - 1 : 0;
    rise_column = (vsync_lead > 0) ? line_pclk + hsync_start - vsync_lead : 0;
    vsync = ((vsync_lead > 0) ? (slot == rise_slot && column >= rise_column) : (slot < vsync_lines))
            && !(vsync_off_frame >= 0 && frame_index >= vsync_off_frame);
    if (slot == rise_slot && column == rise_column) begin
      vsync_time[frame_index] = $realtime;
      if (vsync) $display("sensor: %0.3f us frame %0d starts", $realtime / 1000.0, frame_index);
      else $display("sensor: %0.3f us frame %0d starts without VSYNC", $realtime / 1000.0, frame_index);
    end

    // pixels of an active line, none on a dropped one or after the end of a short one
    if (active && !dropped && column < hsync_start + length) begin
      hsync = 1'b1;
      data  = next_pixel();
    end else begin
      if (active) void'(next_pixel());
      hsync = 1'b0;
      data  = '0;
    end

    if (dropped && column == 0)
      $display("sensor: %0.3f us frame %0d line %0d dropped", $realtime / 1000.0, frame_index, line);
    if (active && !dropped && column == hsync_start + length)
      $display("sensor: %0.3f us frame %0d line %0d ends after %0d pixels", $realtime / 1000.0, frame_index, line,
               length);
    if (line == active_lines - 1 && column == hsync_start + PIXELS)
      last_line_time[frame_index] = $realtime;

    // stop the clock part way through a line
    if (frame_index == stop_frame && line == stop_line && column == hsync_start + stop_pixel && stop_us > 0)
      stop_now = 1'b1;

    // VSYNC rising inside a line while HSYNC is high
    cut = (line >= 0 && !dropped) ? cut_pixel(frame_index, line) : -1;
    if (cut >= 0 && column == hsync_start + cut && !(vsync_off_frame >= 0 && frame_index >= vsync_off_frame)) begin
      vsync   = 1'b1;
      cut_now = 1'b1;
      vsync_time[frame_index + 1] = $realtime;
      $display("sensor: %0.3f us frame %0d cut by VSYNC at line %0d pixel %0d", $realtime / 1000.0,
               frame_index, line, cut);
    end
  endtask

endmodule
