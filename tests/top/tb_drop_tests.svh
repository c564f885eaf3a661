// Dropped line tests

  function automatic int drops_before(input int index);
    int count;
    foreach (u_sensor.drop_frames[i]) if (u_sensor.drop_frames[i] < index) count++;
    return count;
  endfunction

  function automatic string dropped_lines_of(input int index);
    string text;
    foreach (u_sensor.drop_frames[i])
      if (u_sensor.drop_frames[i] == index)
        text = {text, text == "" ? "" : ", ", $sformatf("%0d", u_sensor.drop_lines[i])};
    return text;
  endfunction

  function automatic bit ir_row_as_model(input longint key);
    logic [31:0] words [$];
    if (!seen_packet.exists(key) || !u_host.expected_at.exists(key)) return 1'b0;
    words = seen_packet[key];
    if (words.size() != PIXELS_IR / 4 + 1) return 1'b0;
    foreach (words[i]) if (words[i] !== u_host.expected[u_host.expected_at[key] + i]) return 1'b0;
    return 1'b1;
  endfunction

  // LINES_REPLACED against the lines that the sensor dropped in the frames before a given one
  task automatic check_lines_replaced(input int index, input string when);
    logic [31:0] value;
    int          want;
    want = drops_before(index);
    read_register(REG_LINES_REPLACED, value);
    check($sformatf("LINES_REPLACED %s counts every line dropped so far", when), value[15:0] === 16'(want),
          $sformatf("(%0d, expected %0d)", value[15:0], want));
  endtask

  // Every delivered line of a frame in an IR_ROW of its own with the model's pixels, and none for a dropped line
  task automatic check_delivered_lines(input int index);
    longint key;
    int     delivered;
    int     matched;
    string  missing;
    string  differ;
    string  extra;
    string  what;
    for (int line = 0; line < 2 * rows; line++) begin
      key = row_key(8'hA3, index, line);
      if (u_sensor.is_dropped(index, line)) begin
        if (seen_time.exists(key)) extra = {extra, $sformatf(" %0d", line)};
        continue;
      end
      delivered++;
      if (!seen_packet.exists(key)) missing = {missing, $sformatf(" %0d", line)};
      else if (!ir_row_as_model(key)) differ = {differ, $sformatf(" %0d", line)};
      else matched++;
    end
    what = $sformatf("frame %0d sends the model's IR_ROW for each of its %0d delivered lines", expected_frames[index],
                     delivered);
    what = {what, $sformatf(" and none for its dropped lines (%s)", dropped_lines_of(index))};
    check(what, matched == delivered && extra == "",
          $sformatf("(%0d match, missing:%s, differing:%s, sent for a dropped line:%s)", matched,
                    missing == "" ? " none" : missing, differ == "" ? " none" : differ,
                    extra == "" ? " none" : extra));
  endtask

  // FRAME_END of a frame with dropped lines reports the replaced rows and no lost IR_ROW
  task automatic check_drop_end(input int index);
    int          frame;
    logic [15:0] status;
    frame = expected_frames[index];
    status = u_host.end_status.exists(frame) ? u_host.end_status[frame] : 16'hxxxx;
    check($sformatf("FRAME_END of frame %0d reports replaced rows and no IR_ROW lost", frame),
          status[1:0] === 2'b11 && status[15:5] === 11'd0,
          u_host.end_status.exists(frame)
            ? $sformatf("(status %04h, bit 5 %b, %0d IR_ROW packets lost)", status, status[5], status[15:6])
            : "(no FRAME_END)");
  endtask

  // Range frames of 32 sensor lines that drop line 30, lines 9 and 30, and lines 30 and 31. The
  // first two frames are whole, so that capture has learned where line 0 sits. LINES_REPLACED is
  // read half way through the blanking ahead of each line 0, when every drop of the frames before
  // is at least seven line periods old and no drop of the next frame can have been seen.
  task automatic dropped_last_lines();
    int drop_frames [$];
    int next_line;

    if (VARIANT != 0) begin
      check("dropped last lines", 1'b0, "(Range only, Fast sends no IR_ROW)");
      return;
    end
    if (u_sensor.drop_lines.size() == 0 || expected_frames.size() < frames) begin
      check("dropped last lines", 1'b0, $sformatf("(%0d dropped lines, %0d expected frames of %0d)",
                                                  u_sensor.drop_lines.size(), expected_frames.size(), frames));
      return;
    end

    // watch the IR_ROW packets of every frame with a drop
    drop_frames = u_sensor.drop_frames.unique();
    drop_frames.sort();
    foreach (drop_frames[i]) begin
      if (drop_frames[i] >= frames) begin
        check("dropped last lines", 1'b0, $sformatf("(frame %0d of the case is beyond the run)", drop_frames[i]));
        return;
      end
      $display("tb: sensor frame %0d drops line slots %s of 0 to %0d", drop_frames[i],
               dropped_lines_of(drop_frames[i]), 2 * rows - 1);
      for (int line = 0; line < 2 * rows; line++) watched[row_key(8'hA3, drop_frames[i], line)] = 1'b1;
    end

    configure(1'b1);
    sensor_start = 1'b1;

    // read the count ahead of each line 0
    for (int index = 1; index < frames; index++) begin
      wait (u_sensor.frame_index > index
            || (u_sensor.frame_index == index && u_sensor.slot >= u_sensor.vblank_lines / 2));
      check_lines_replaced(index, $sformatf("in the blanking ahead of frame %0d", index));
    end

    // Every packet must be out within the latency limit of the last sensor line
    wait (u_sensor.frames_sent == frames);
    wait_for_stream(LATENCY_LIMIT_NS);
    check_lines_replaced(frames, "after the last frame");
    check_latency();

    // judge the frames with drops
    foreach (drop_frames[i]) begin
      check_delivered_lines(drop_frames[i]);
      check_drop_end(drop_frames[i]);
    end
    foreach (u_sensor.drop_frames[i]) begin
      next_line = u_sensor.drop_lines[i] + 1;
      if (next_line < 2 * rows && !u_sensor.is_dropped(u_sensor.drop_frames[i], next_line))
        check_whole_row(u_sensor.drop_frames[i], next_line, $sformatf("after the dropped line %0d", next_line - 1));
    end
    check_framing();
  endtask
