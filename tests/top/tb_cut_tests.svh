// Line cut and flush stall tests

  // Capture declares a clock loss 255 core cycles (2.8 us) after the last PCLK. Ahead of the cut
  // frame's FRAME_END there are then at most the DEPTH_ROW on the bus, the rest of the open IR_ROW
  // and the last DEPTH_ROW, which the filter completes. These 1,925 words take 25.7 us at one a
  // usb cycle with a third more for the host's random stalls, 28.5 us in all.
  localparam real LOSS_SETTLE_NS = 30.0e3;

  // By 50 us after the stop the stream is idle, so a REG_DATA waits at most for one packet in
  // progress (641 words, 6.4 us) and the register bus.
  localparam real LOSS_READ_DELAY_NS = 50.0e3;
  localparam real LOSS_READ_LIMIT_NS = 10.0e3;

  localparam int  VSYNC_LEAD   = 200;
  localparam int  STOP_FRAME   = 1;
  localparam int  STOP_LINE    = 10;
  localparam int  STOP_PIXEL   = 600;
  localparam int  STOP_US      = 300;
  localparam int  CUT_FRAMES [2] = '{3, 5};
  localparam int  CUT_LINE     = 6;
  localparam int  CUT_PIXELS [2] = '{160, 1000};

  localparam real STALL_NS = 45.0e3;

  // packets seen by the host, parsed again from the words that it takes
  logic [31:0] stream_packet [$];
  int          stream_length;
  int          header_faults;
  realtime     first_header_fault = -1.0;
  bit          watched [longint];
  logic [31:0] seen_packet [longint][$];
  realtime     seen_time [longint];
  longint      hold_after = -1;
  realtime     hold_time = -1.0;

  always @(u_host.words_in) if (u_host.words_in > 0) take_word(u_host.data_seen);

  task automatic take_word(input logic [31:0] word);
    longint key;
    if (stream_packet.size() == 0) begin
      stream_length = u_host.payload_length(word[31:24]) + 1;
      if (stream_length <= 0) begin
        header_faults++;
        if (first_header_fault < 0.0) first_header_fault = $realtime;
        return;
      end
    end
    stream_packet.push_back(word);
    if (stream_packet.size() < stream_length) return;

    key = u_host.packet_key(stream_packet[0]);
    seen_time[key] = $realtime;
    if (watched.exists(key)) seen_packet[key] = stream_packet;

    // Raise TXE# before the host drives its next edge, so no word after the row is taken
    if (key == hold_after) begin
      u_host.txe_hold = 1'b1;
      hold_time = $realtime;
    end
    stream_packet.delete();
  endtask

  function automatic longint row_key(input logic [7:0] kind, input int index, input int row);
    return longint'({kind, 8'(expected_frames[index]), 16'(row)});
  endfunction

  function automatic longint end_key(input int index);
    return longint'({8'hA4, 8'(expected_frames[index]), 16'h0});
  endfunction

  function automatic logic [7:0] ir_pixel(input logic [31:0] words [$], input int pixel);
    return words[1 + pixel / 4][8 * (pixel % 4) +: 8];
  endfunction

  function automatic logic [7:0] expected_pixel(input longint key, input int pixel);
    return u_host.expected[u_host.expected_at[key] + 1 + pixel / 4][8 * (pixel % 4) +: 8];
  endfunction

  // An IR_ROW cut inside its line must hold the model's pixels up to the cut and zeros from
  // there to pixel 1,279, the cut lying from first to last
  task automatic check_cut_row(input int index, input int line, input int first, input int last,
                               input string what);
    longint      key;
    logic [31:0] words [$];
    int          matched;
    int          zero_from;
    int          header_at;
    string       detail;

    if (index + 1 >= expected_frames.size()) begin
      check(what, 1'b0, "(no such frame in the expected stream)");
      return;
    end
    key = row_key(8'hA3, index, line);
    if (!seen_packet.exists(key)) begin
      check($sformatf("IR_ROW of frame %0d line %0d %s", expected_frames[index], line, what), 1'b0,
            "(no IR_ROW packet)");
      return;
    end
    words = seen_packet[key];

    matched = 0;
    while (matched < PIXELS_IR && ir_pixel(words, matched) === expected_pixel(key, matched)) matched++;
    zero_from = PIXELS_IR;
    while (zero_from > 0 && ir_pixel(words, zero_from - 1) === 8'h00) zero_from--;

    // a header of the next frame's line 0 inside the packet
    header_at = -1;
    for (int i = 1; i < words.size(); i++)
      if (words[i] === {8'hA3, 8'(expected_frames[index + 1]), 16'h0} && header_at < 0) header_at = 4 * (i - 1);

    detail = $sformatf("(model's pixels up to pixel %0d, zeros from pixel %0d, cut expected at pixel %0d to %0d",
                       matched, zero_from, first, last);
    if (header_at >= 0) detail = {detail, $sformatf(", next frame's line 0 header at pixel %0d", header_at)};
    check($sformatf("IR_ROW of frame %0d line %0d %s", expected_frames[index], line, what),
          zero_from <= matched && zero_from <= last && matched >= first, {detail, ")"});
  endtask

  // The line after a cut must come in an IR_ROW of its own, word for word as the model's
  task automatic check_whole_row(input int index, input int line, input string what);
    longint      key;
    logic [31:0] words [$];
    int          bad;
    int          first_bad;
    if (index >= expected_frames.size()) begin
      check(what, 1'b0, "(no such frame in the expected stream)");
      return;
    end
    key = row_key(8'hA3, index, line);
    if (!seen_packet.exists(key)) begin
      check($sformatf("IR_ROW of frame %0d line %0d %s", expected_frames[index], line, what), 1'b0,
            "(no packet with this header)");
      return;
    end
    words = seen_packet[key];
    bad = 0;
    first_bad = -1;
    for (int i = 0; i < words.size(); i++)
      if (words[i] !== u_host.expected[u_host.expected_at[key] + i]) begin
        bad++;
        if (first_bad < 0) first_bad = i;
      end
    check($sformatf("IR_ROW of frame %0d line %0d %s", expected_frames[index], line, what), bad == 0,
          bad == 0 ? "(all 321 words match)"
                   : $sformatf("(%0d words differ, first word %0d: got %08h expected %08h)", bad, first_bad,
                               words[first_bad], u_host.expected[u_host.expected_at[key] + first_bad]));
  endtask

  // A cut frame ends with FRAME_END bit 3 and counts the DEPTH_ROW packets that it sent. A VSYNC
  // rise before the sequencer has started the frame leaves it without any depth packet.
  task automatic check_cut_end(input int index, input string what, input bit may_be_empty = 1'b0);
    int frame;
    int sent;
    if (index >= expected_frames.size()) return;
    frame = expected_frames[index];
    if (may_be_empty && !u_host.start_time.exists(frame) && !u_host.end_status.exists(frame)) begin
      check($sformatf("frame %0d %s", frame, what), 1'b1, "(no depth packets, the core had not started the frame)");
      return;
    end
    check_cut_frame(index, 3, what);
    if (!u_host.end_status.exists(frame)) return;
    sent = u_host.depth_rows.exists(frame) ? u_host.depth_rows[frame] : 0;
    check($sformatf("FRAME_END of frame %0d counts the DEPTH_ROW packets sent", frame),
          u_host.end_rows[frame][15:0] == 16'(sent),
          $sformatf("(%0d counted, %0d received)", u_host.end_rows[frame][15:0], sent));
  endtask

  task automatic check_framing();
    check("every packet header parsed", header_faults == 0,
          header_faults == 0 ? "" : $sformatf("(%0d words in header places were no header, the first at %0.3f us)",
                                              header_faults, first_header_fault / 1000.0));
  endtask

  // PCLK stops inside a line for longer than the checks take. The cut IR_ROW and the FRAME_END
  // must leave without the clock, and so must the REG_DATA of a read sent while it is stopped.
  task automatic check_clock_hold();
    logic [31:0] status;
    bit          ok;
    realtime     start;
    realtime     stop_time;
    realtime     read_time;
    longint      ir_key;
    longint      frame_end;
    int          frame;

    // wait for the stop, which the sensor times itself
    start = $realtime;
    while (u_sensor.stop_time == 0.0 && $realtime - start < timeout_us * 1000.0) #1000;
    if (u_sensor.stop_time == 0.0) begin
      check("PCLK stop", 1'b0, $sformatf("(no stop in frame %0d line %0d)", STOP_FRAME, STOP_LINE));
      return;
    end
    stop_time = u_sensor.stop_time;
    frame     = expected_frames[STOP_FRAME];
    ir_key    = row_key(8'hA3, STOP_FRAME, STOP_LINE);
    frame_end = end_key(STOP_FRAME);

    #(LOSS_READ_DELAY_NS - ($realtime - stop_time));
    $display("tb: %0.3f us STATUS read %0.1f us after the PCLK stop", now_us(), ($realtime - stop_time) / 1000.0);
    read_time = $realtime;
    u_host.reg_read(REG_STATUS, status, ok, LOSS_READ_LIMIT_NS);
    check("REG_DATA of a STATUS read while PCLK is stopped", ok,
          ok ? $sformatf("(%0.3f us after the read, STATUS %08h)", ($realtime - read_time) / 1000.0, status)
             : $sformatf("(none within %0.1f us of the read)", LOSS_READ_LIMIT_NS / 1000.0));
    if (ok) check("STATUS bit 8 (capture synced) clear after the clock loss", status[8] === 1'b0,
                  $sformatf("(STATUS %08h)", status));

    check($sformatf("IR_ROW of frame %0d line %0d completed after the clock loss", frame, STOP_LINE),
          seen_time.exists(ir_key) && seen_time[ir_key] - stop_time <= LOSS_SETTLE_NS,
          seen_time.exists(ir_key) && seen_time[ir_key] > stop_time
            ? $sformatf("(last word %0.3f us after the stop, limit %0.1f us)", (seen_time[ir_key] - stop_time) / 1000.0,
                        LOSS_SETTLE_NS / 1000.0)
            : $sformatf("(not complete %0.1f us after the stop, %0d of its 321 words received)",
                        ($realtime - stop_time) / 1000.0,
                        u_host.packet_length == 321 ? u_host.packet_fill : 0));
    check($sformatf("FRAME_END of frame %0d with bit 3 after the clock loss", frame),
          seen_time.exists(frame_end) && seen_time[frame_end] - stop_time <= LOSS_SETTLE_NS
          && u_host.end_status[frame][3] === 1'b1,
          seen_time.exists(frame_end)
            ? $sformatf("(status %04h, %0.3f us after the stop, limit %0.1f us)", u_host.end_status[frame],
                        (seen_time[frame_end] - stop_time) / 1000.0, LOSS_SETTLE_NS / 1000.0)
            : $sformatf("(none %0.1f us after the stop)", ($realtime - stop_time) / 1000.0));
  endtask

  // A PCLK stop that outlasts a register read, then VSYNC rising inside a line at pixel 160 and
  // at pixel 1,000. Line 0 starts 200 PCLK after every VSYNC rise, so the line after each cut
  // comes while the cut IR_ROW is being completed.
  task automatic line_cuts();
    u_sensor.vsync_lead = VSYNC_LEAD;
    u_sensor.stop_frame = STOP_FRAME;
    u_sensor.stop_line  = STOP_LINE;
    u_sensor.stop_pixel = STOP_PIXEL;
    u_sensor.stop_us    = STOP_US;
    foreach (CUT_FRAMES[i]) u_sensor.add_cut(CUT_FRAMES[i], CUT_LINE, CUT_PIXELS[i]);
    mark_lenient(STOP_FRAME);
    mark_padded(STOP_FRAME);
    foreach (CUT_FRAMES[i]) begin
      mark_lenient(CUT_FRAMES[i]);
      mark_padded(CUT_FRAMES[i]);
    end
    if (CUT_FRAMES[1] + 1 >= expected_frames.size()) begin
      check("line cuts", 1'b0, $sformatf("(%0d frames, the test needs %0d)", expected_frames.size(),
                                         CUT_FRAMES[1] + 2));
      return;
    end
    watched[row_key(8'hA3, STOP_FRAME, STOP_LINE)] = 1'b1;
    foreach (CUT_FRAMES[i]) begin
      watched[row_key(8'hA3, CUT_FRAMES[i], CUT_LINE)] = 1'b1;
      watched[row_key(8'hA3, CUT_FRAMES[i] + 1, 0)] = 1'b1;
    end

    configure(1'b1);
    sensor_start = 1'b1;
    check_clock_hold();
    wait_for_stream(timeout_us * 1000.0);

    check_cut_row(STOP_FRAME, STOP_LINE, STOP_PIXEL - 32, STOP_PIXEL + 1, "padded after the PCLK stop");
    check_cut_end(STOP_FRAME, "cut by clock loss");

    // The pixel that comes with the VSYNC rise may be kept with the line
    foreach (CUT_FRAMES[i]) begin
      check_cut_row(CUT_FRAMES[i], CUT_LINE, CUT_PIXELS[i], CUT_PIXELS[i] + 1,
                    $sformatf("padded after the VSYNC rise at pixel %0d", CUT_PIXELS[i]));
      check_whole_row(CUT_FRAMES[i] + 1, 0, "in a packet of its own after the cut");
      check_cut_end(CUT_FRAMES[i], "cut by a VSYNC inside a line", 1'b1);
    end
    check_framing();
  endtask

  // Hold TXE# high from the last word of a DEPTH_ROW for STALL_NS
  task automatic stall_after_row(input int index, input int row, input string what);
    int      refused;
    realtime start;

    hold_time  = -1.0;
    hold_after = row_key(8'hA2, index, row);
    start = $realtime;
    while (hold_time < 0.0 && $realtime - start < timeout_us * 1000.0) #1000;
    if (hold_time < 0.0) begin
      check($sformatf("stall after DEPTH_ROW %0d of frame %0d", row, expected_frames[index]), 1'b0,
            "(the row never arrived)");
      hold_after = -1;
      return;
    end
    refused = u_host.offers_refused;
    $display("tb: %0.3f us TXE# held high for %0.1f us after DEPTH_ROW %0d of frame %0d, %s", hold_time / 1000.0,
             STALL_NS / 1000.0, row, expected_frames[index], what);

    // A word waiting in the bridge when TXE# rises would be offered and refused at the next edges
    #(hold_time + STALL_NS - $realtime);
    u_host.txe_hold = 1'b0;
    hold_after = -1;
    $display("tb: %0.3f us TXE# released, %0d words refused", now_us(), u_host.offers_refused - refused);
  endtask

  // A frame with a host stall inside the documented tolerance keeps every row
  task automatic check_stalled_frame(input int index, input int row);
    int          frame;
    logic [15:0] want;
    logic [15:0] status;
    int          received;
    frame = expected_frames[index];
    want  = u_host.expected[u_host.expected_at[end_key(index)]][15:0];
    status = u_host.end_status.exists(frame) ? u_host.end_status[frame] : 16'hxxxx;
    check($sformatf("FRAME_END of frame %0d after a %0.0f us stall from DEPTH_ROW %0d reports no discard",
                    frame, STALL_NS / 1000.0, row),
          u_host.end_status.exists(frame) && status[2] === 1'b0 && status === want,
          u_host.end_status.exists(frame) ? $sformatf("(status %04h, expected %04h)", status, want)
                                          : "(no FRAME_END)");
    received = u_host.depth_rows.exists(frame) ? u_host.depth_rows[frame] : 0;
    check($sformatf("every DEPTH_ROW of frame %0d after the stall", frame),
          received == rows && u_host.end_rows.exists(frame) && u_host.end_rows[frame][15:0] == 16'(rows),
          $sformatf("(%0d received, FRAME_END counts %0d, expected %0d)", received,
                    u_host.end_rows.exists(frame) ? int'(u_host.end_rows[frame][15:0]) : -1, rows));
  endtask

  // Stalls of 45 us from an empty FIFO, one from the last DEPTH_ROW before the frame-end flush
  // and one from the last DEPTH_ROW whose pass waits for a sensor line
  task automatic flush_stall();
    if (expected_frames.size() < 3) begin
      check("flush stall", 1'b0, $sformatf("(%0d frames, the test needs 3)", expected_frames.size()));
      return;
    end
    configure(1'b1);
    sensor_start = 1'b1;
    stall_after_row(1, rows - 8, "the last before the frame-end flush");
    stall_after_row(2, rows - 11, "the last whose pass waits for a sensor line");
    wait_for_stream(timeout_us * 1000.0);
    check_stalled_frame(1, rows - 8);
    check_stalled_frame(2, rows - 11);
    check_framing();
  endtask

  // Short lines in calibration mode. Fast cuts its binned row 8 at pixel 320, Range the second
  // line of binned row 8 at pixel 640, so both cuts fall in the middle of a row.
  localparam int          SHORT_FRAME       = 1;
  localparam int          SHORT_LINE        = VARIANT == 0 ? 17 : 8;
  localparam int          SHORT_PIXELS      = VARIANT == 0 ? 640 : 320;
  localparam int          ONE_PIXEL_LINE    = 10;
  localparam logic [15:0] END_CUT_NO_DEPTH  = 16'h0018;

  // Start the sensor in calibration mode, with the short line set and its frame judged here
  task automatic start_short_line(input int line, input int pixels, output bit ok);
    ok = expected_frames.size() >= SHORT_FRAME + 2;
    if (!ok) begin
      check("short line", 1'b0, $sformatf("(%0d frames, the test needs %0d)", expected_frames.size(),
                                          SHORT_FRAME + 2));
      return;
    end
    u_sensor.add_short_line(SHORT_FRAME, line, pixels);
    mark_judged(SHORT_FRAME);
    mark_lenient(SHORT_FRAME);
    mark_padded(SHORT_FRAME);

    configure(1'b1);
    u_host.reg_write(REG_CONTROL, 32'h7);
    expect_register(REG_CONTROL, 32'h1f, 32'h7, "CONTROL");
    sensor_start = 1'b1;
    wait_for_stream(timeout_us * 1000.0);
  endtask

  // Every DEPTH_ROW that a frame cut in calibration mode sends reads reason 9, the completed
  // part of a half-emitted row included, and its FRAME_END reports the cut and the rows sent
  task automatic check_cut_no_depth(input int index, input int least_rows, input string what);
    int          frame;
    int          rows_field;
    int          kept;
    int          out_of_order;
    int          repeated;
    int          differ;
    int          tail;
    string       first_differ;
    string       tail_words;
    longint      key;
    logic [31:0] got;
    bit          seen;
    logic [15:0] status;
    int          rows_sent;

    frame = expected_frames[index];
    check_judged_start(frame, 1'b0, rows_field);

    // rows kept, in order from row 0
    kept = 0;
    out_of_order = 0;
    repeated = 0;
    while (kept < rows && u_host.judged_count.exists(depth_key(8'hA2, frame, kept))) kept++;
    for (int row = 0; row < 512; row++) begin
      key = depth_key(8'hA2, frame, row);
      if (!u_host.judged_count.exists(key)) continue;
      if (row >= kept) out_of_order++;
      if (u_host.judged_count[key] > 1) repeated++;
    end
    check($sformatf("frame %0d %s sends DEPTH_ROW 0 to %0d once each%s", frame, what, kept - 1,
                    least_rows > 0 ? $sformatf(", at least %0d of them", least_rows) : ""),
          kept >= least_rows && kept < rows && out_of_order == 0 && repeated == 0,
          $sformatf("(%0d rows in order, %0d out of order, %0d repeated, frame of %0d rows)", kept, out_of_order,
                    repeated, rows));

    // every word, and the run of other words at the end of the last row
    differ = 0;
    tail = 0;
    first_differ = "";
    for (int row = 0; row < kept; row++) begin
      key = depth_key(8'hA2, frame, row);
      for (int column = 0; column < 640; column++) begin
        got = judged_word(key, column + 1);
        if (got === WORD_NO_REFERENCE) continue;
        differ++;
        if (row == kept - 1) tail++;
        if (first_differ == "")
          first_differ = $sformatf("row %0d column %0d got %s", row, column, describe_word(got));
      end
    end
    tail_words = kept > 0 ? $sformatf(", %0d of them in row %0d", tail, kept - 1) : "";
    check($sformatf("frame %0d %s reads %08h in every depth word, the half-emitted row included", frame, what,
                    WORD_NO_REFERENCE), differ == 0,
          differ == 0 ? $sformatf("(%0d rows)", kept)
                      : $sformatf("(%0d words differ%s, first at %s)", differ, tail_words, first_differ));

    judged_end(frame, seen, status, rows_sent);
    check($sformatf("FRAME_END of frame %0d %s reports the cut with depth disabled", frame, what),
          seen && status === END_CUT_NO_DEPTH && rows_sent == kept,
          seen ? $sformatf("(status %04h rows %0d, expected %04h rows %0d)", status, rows_sent, END_CUT_NO_DEPTH, kept)
               : "(none)");
  endtask

  // FRAME_COUNT counts every frame, and none is discarded, because only the core cuts the frame
  task automatic check_cut_counters();
    logic [31:0] value;
    read_register(REG_FRAME_COUNT, value);
    check("FRAME_COUNT equals the FRAME_START packets sent", value[15:0] == u_host.start_time.num()
          && u_host.start_time.num() == frames,
          $sformatf("(%0d, %0d FRAME_START packets received for %0d frames)", value[15:0], u_host.start_time.num(),
                    frames));
    read_register(REG_FRAMES_DISCARDED, value);
    check("FRAMES_DISCARDED clear after a cut frame", value[15:0] == 0, $sformatf("(%0d)", value[15:0]));
  endtask

  // A short line in the middle of a row of a frame in calibration mode
  task automatic cut_no_depth();
    bit ok;
    if (VARIANT == 0) watched[row_key(8'hA3, SHORT_FRAME, SHORT_LINE)] = 1'b1;
    start_short_line(SHORT_LINE, SHORT_PIXELS, ok);
    if (!ok) return;
    check_cut_no_depth(SHORT_FRAME, 1, $sformatf("cut at line %0d pixel %0d", SHORT_LINE, SHORT_PIXELS));
    if (VARIANT == 0)
      check_cut_row(SHORT_FRAME, SHORT_LINE, SHORT_PIXELS, SHORT_PIXELS,
                    $sformatf("completed with zeros after its %0d pixels", SHORT_PIXELS));
    check_cut_counters();
    check_framing();
  endtask

  // A sensor line of one pixel in calibration mode, Range only
  task automatic one_pixel_line();
    bit ok;
    if (VARIANT != 0) begin
      check("one-pixel line", 1'b0, "(Range only, Fast sends no IR_ROW)");
      return;
    end
    for (int line = 0; line <= ONE_PIXEL_LINE; line++) watched[row_key(8'hA3, SHORT_FRAME, line)] = 1'b1;
    start_short_line(ONE_PIXEL_LINE, 1, ok);
    if (!ok) return;
    for (int line = 0; line < ONE_PIXEL_LINE; line++) check_whole_row(SHORT_FRAME, line, "ahead of the short line");
    check_cut_row(SHORT_FRAME, ONE_PIXEL_LINE, 1, 1, "of one pixel, completed with zeros");
    check_cut_no_depth(SHORT_FRAME, 0, $sformatf("cut at line %0d pixel 1", ONE_PIXEL_LINE));
    check_cut_counters();
    check_framing();
  endtask
