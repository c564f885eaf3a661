// Setting changes inside a frame

  localparam logic [31:0] WORD_NO_REFERENCE = 32'h0000_0090;
  localparam logic [31:0] WORD_BORDER       = 32'h0000_0010;

  typedef struct {
    int    rows_kept;
    int    out_of_order;
    int    repeated;
    int    differ;
    int    loss_pixel;
    int    after_loss;
    int    tail_pixel;
    string first_differ;
    string first_after;
  } judged_depth_t;

  // Keep a frame's depth packets for the test to judge
  task automatic mark_judged(input int index);
    if (index < expected_frames.size()) u_host.judged[expected_frames[index]] = 1'b1;
  endtask

  function automatic longint depth_key(input logic [7:0] kind, input int frame, input int row);
    return longint'({kind, 8'(frame), 16'(row)});
  endfunction

  function automatic logic [31:0] judged_word(input longint key, input int index);
    longint at;
    at = longint'({key[31:0], 16'(index)});
    return u_host.judged_words.exists(at) ? u_host.judged_words[at] : 'x;
  endfunction

  function automatic logic [31:0] model_word(input longint key, input int index);
    return u_host.expected_at.exists(key) ? u_host.expected[u_host.expected_at[key] + index] : 'x;
  endfunction

  function automatic string describe_word(input logic [31:0] word);
    return $sformatf("%08h (depth %0d conf %0d reason %0d)", word, word[31:16], word[15:8], word[7:4]);
  endfunction

  // Walk a judged frame's depth words in raster order against the model. With loss_allowed the
  // words may turn to reason 9 at one pixel and must then stay there. With tail_allowed the last
  // row kept may end in border words, as a cut in the middle of a row leaves it.
  task automatic judge_depth(input int frame, input int rows_expected, input bit loss_allowed,
                             input bit tail_allowed, output judged_depth_t result);
    longint      key;
    logic [31:0] got;
    logic [31:0] want;
    int          pixel;
    bit          present [512];

    result.rows_kept    = 0;
    result.out_of_order = 0;
    result.repeated     = 0;
    result.differ       = 0;
    result.loss_pixel   = -1;
    result.after_loss   = 0;
    result.tail_pixel   = -1;
    result.first_differ = "";
    result.first_after  = "";

    // rows kept, in order from row 0
    for (int row = 0; row < 512; row++) begin
      key = depth_key(8'hA2, frame, row);
      present[row] = u_host.judged_count.exists(key);
      if (present[row] && u_host.judged_count[key] > 1) result.repeated++;
    end
    while (result.rows_kept < 512 && present[result.rows_kept]) result.rows_kept++;
    for (int row = result.rows_kept; row < 512; row++) if (present[row]) result.out_of_order++;

    for (int row = 0; row < result.rows_kept && row < rows_expected; row++) begin
      key = depth_key(8'hA2, frame, row);
      for (int column = 0; column < 640; column++) begin
        got   = judged_word(key, column + 1);
        want  = model_word(key, column + 1);
        pixel = row * 640 + column;

        // border words to the end of a cut row
        if (result.tail_pixel >= 0) begin
          if (got !== WORD_BORDER) begin
            result.differ++;
            if (result.first_differ == "")
              result.first_differ = $sformatf("row %0d column %0d got %s after border words from column %0d",
                                              row, column, describe_word(got), result.tail_pixel % 640);
          end
          continue;
        end

        // after the reference loss
        if (result.loss_pixel >= 0) begin
          if (got !== WORD_NO_REFERENCE) begin
            result.after_loss++;
            if (result.first_after == "")
              result.first_after = $sformatf("row %0d column %0d got %s", row, column, describe_word(got));
          end
          continue;
        end

        if (got === want) continue;
        if (loss_allowed && got === WORD_NO_REFERENCE) begin
          result.loss_pixel = pixel;
          continue;
        end
        if (tail_allowed && row == result.rows_kept - 1 && got === WORD_BORDER) begin
          result.tail_pixel = pixel;
          continue;
        end
        result.differ++;
        if (result.first_differ == "")
          result.first_differ = $sformatf("row %0d column %0d got %s, expected %s", row, column,
                                          describe_word(got), describe_word(want));
      end
    end
  endtask

  // FRAME_START of a judged frame against the model, its row count apart when rows_free is set
  task automatic check_judged_start(input int frame, input bit rows_free, output int rows_field);
    longint      key;
    logic [31:0] got [2];
    logic [31:0] want [2];
    logic [31:0] mask;
    string       what;

    key = depth_key(8'hA1, frame, 0);
    rows_field = -1;
    if (!u_host.judged_count.exists(key)) begin
      check($sformatf("FRAME_START of frame %0d arrived", frame), 1'b0, "(none)");
      return;
    end
    for (int i = 0; i < 2; i++) begin
      got[i]  = judged_word(key, i);
      want[i] = model_word(key, i);
    end
    rows_field = int'(got[0][8:0]);
    mask = rows_free ? 32'hffff_fe00 : 32'hffff_ffff;
    what = $sformatf("FRAME_START of frame %0d", frame);
    if (rows_free) what = {what, " apart from its row count"};
    check(what,
          (got[0] & mask) === (want[0] & mask) && got[1] === want[1] && u_host.judged_count[key] == 1,
          $sformatf("(%08h %08h, expected %08h %08h, received %0d times)", got[0], got[1], want[0], want[1],
                    u_host.judged_count[key]));
  endtask

  // FRAME_END of a judged frame, as status and rows sent
  task automatic judged_end(input int frame, output bit seen, output logic [15:0] status, output int rows_sent);
    longint key;
    key = depth_key(8'hA4, frame, 0);
    seen = u_host.judged_count.exists(key);
    status = seen ? judged_word(key, 0) : 'x;
    rows_sent = seen ? int'(judged_word(key, 1)) : -1;
  endtask

  // A judged frame whose every word must match the model
  task automatic check_judged_frame(input int index, input string rule);
    judged_depth_t result;
    int            frame;
    int            rows_field;
    bit            seen;
    logic [15:0]   status;
    logic [15:0]   want_status;
    int            rows_sent;

    frame = expected_frames[index];
    check_judged_start(frame, 1'b0, rows_field);
    judge_depth(frame, rows, 1'b0, 1'b0, result);
    check($sformatf("frame %0d sends DEPTH_ROW 0 to %0d once each", frame, rows - 1),
          result.rows_kept == rows && result.out_of_order == 0 && result.repeated == 0,
          $sformatf("(%0d rows in order, %0d out of order, %0d repeated)", result.rows_kept, result.out_of_order,
                    result.repeated));
    check($sformatf("frame %0d %s", frame, rule), result.differ == 0,
          result.differ == 0 ? "" : $sformatf("(%0d words differ, first at %s)", result.differ, result.first_differ));
    judged_end(frame, seen, status, rows_sent);
    want_status = model_word(depth_key(8'hA4, frame, 0), 0);
    check($sformatf("FRAME_END of frame %0d", frame), seen && status === want_status && rows_sent == rows,
          seen ? $sformatf("(status %04h rows %0d, expected %04h rows %0d)", status, rows_sent, want_status, rows)
               : "(none)");
  endtask

  // STATUS bit 9 (streamer error) with every reference row served
  task automatic check_streamer_error(input string when);
    logic [31:0] status;
    read_register(REG_STATUS, status);
    check($sformatf("STATUS bit 9 clear %s", when), status[9] === 1'b0 && status[0] === 1'b1,
          $sformatf("(STATUS %08h, expected bit 9 clear and bit 0 set)", status));
  endtask

  task automatic wait_for_frame_end(input int index, output bit ok);
    realtime start;
    int      frame;
    frame = expected_frames[index];
    start = $realtime;
    while (!u_host.end_status.exists(frame) && $realtime - start < 2.0 * frame_ns) #100;
    ok = u_host.end_status.exists(frame);
    if (ok) $display("tb: %0.3f us FRAME_END of frame %0d arrived", now_us(), frame);
    else check($sformatf("FRAME_END of frame %0d arrived", frame), 1'b0, "(none within two frame periods)");
  endtask

  // Wait for the start of a sensor line, and report whether it was still to come
  task automatic wait_for_sensor_line(input int frame, input int line, output bit ok);
    wait (u_sensor.frame_index > frame
          || (u_sensor.frame_index == frame && u_sensor.slot >= u_sensor.vblank_lines + line));
    ok = u_sensor.frame_index == frame && u_sensor.slot == u_sensor.vblank_lines + line;
    check($sformatf("sensor at line %0d of frame %0d for the write", line, frame), ok,
          $sformatf("(frame %0d slot %0d)", u_sensor.frame_index, u_sensor.slot));
  endtask

  // Register write at a sensor line, reporting when the bridge took it
  task automatic write_at_line(input int frame, input int line, input logic [15:0] address,
                               input logic [31:0] value, input string what);
    bit ok;
    wait_for_sensor_line(frame, line, ok);
    u_host.reg_write(address, value);
    u_host.drain_commands(100000.0, ok);
    $display("tb: %0.3f us %s written at sensor line %0d of frame %0d, %0d FRAME_START packets received",
             now_us(), what, line, frame, u_host.start_time.num());
    if (!ok) check($sformatf("%s write taken", what), 1'b0, "(not within 100 us)");
  endtask

  // Calibration mode set inside a frame, cleared inside the next, then a reference reload inside
  // a frame, with STATUS bit 9 read between frames
  task automatic calibration_reload();
    judged_depth_t result;
    bit            ok;
    int            line;
    int            frame;
    int            rows_field;
    bit            seen;
    logic [15:0]   status;
    logic [15:0]   want_status;
    int            rows_sent;

    // Calibration is set at line 20 in Range (binned row 10) and line 10 in Fast, well after
    // FRAME_START, and the reload at line 8 in both.
    line = VARIANT == 0 ? 20 : 10;
    for (int i = 1; i < 4; i++) mark_judged(i);

    #100000;
    check_streamer_error("100 us after the reference load");

    configure(1'b1);
    sensor_start = 1'b1;
    wait_for_frame_end(0, ok);
    if (ok) begin
      #30000;
      check_streamer_error("30 us after FRAME_END of frame 0");
    end

    write_at_line(1, line, REG_CONTROL, 32'h7, "CONTROL run, laser and calibration");
    expect_register(REG_CONTROL, 32'h1f, 32'h7, "CONTROL");
    write_at_line(2, line, REG_CONTROL, 32'h3, "CONTROL run and laser");
    expect_register(REG_CONTROL, 32'h1f, 32'h3, "CONTROL");
    write_at_line(3, 8, 16'h060, 32'h1, "REF_RELOAD");
    wait_for_stream(timeout_us * 1000.0);

    check_judged_frame(1, "keeps the depth of an unchanged frame after calibration mode is set inside it");
    check_judged_frame(2, "reads reason 9 in every pixel, calibration mode taking effect at its frame start");

    // Pass 8 gives row 4 and needs binned row 10, which arrives after the reload in both variants,
    // so the reference is lost by the first matching pixel at the latest.
    frame = expected_frames[3];
    check_judged_start(frame, 1'b0, rows_field);
    judge_depth(frame, rows, 1'b1, 1'b0, result);
    check($sformatf("frame %0d sends DEPTH_ROW 0 to %0d once each", frame, rows - 1),
          result.rows_kept == rows && result.out_of_order == 0 && result.repeated == 0,
          $sformatf("(%0d rows in order, %0d out of order, %0d repeated)", result.rows_kept, result.out_of_order,
                    result.repeated));
    check($sformatf("frame %0d matches the model up to the reload", frame), result.differ == 0,
          result.differ == 0 ? "" : $sformatf("(%0d words differ, first at %s)", result.differ, result.first_differ));
    check($sformatf("frame %0d reads reason 9 from row 4 column 4 at the latest after the reload", frame),
          result.loss_pixel >= 0 && result.loss_pixel <= 4 * 640 + 4,
          result.loss_pixel >= 0 ? $sformatf("(first reason 9 at row %0d column %0d)", result.loss_pixel / 640,
                                             result.loss_pixel % 640)
                                 : "(no reason 9 word)");
    check($sformatf("frame %0d reads %08h in every pixel after the reload, border pixels included", frame,
                    WORD_NO_REFERENCE), result.loss_pixel >= 0 && result.after_loss == 0,
          result.after_loss == 0 ? "" : $sformatf("(%0d words differ, first at %s)", result.after_loss,
                                                  result.first_after));
    judged_end(frame, seen, status, rows_sent);
    want_status = model_word(depth_key(8'hA4, frame, 0), 0) | 16'h0010;
    check($sformatf("FRAME_END of frame %0d reports bit 4 after the reload", frame),
          seen && status === want_status && rows_sent == rows,
          seen ? $sformatf("(status %04h rows %0d, expected %04h rows %0d)", status, rows_sent, want_status, rows)
               : "(none)");
  endtask

  // FRAME_ROWS made smaller just after the VSYNC rise of a frame, in calibration mode
  task automatic frame_rows_change();
    judged_depth_t result;
    realtime       rise;
    realtime       taken;
    real           window_us;
    int            delay_us;
    bit            ok;
    int            frame;
    int            rows_field;
    bit            seen;
    logic [15:0]   status;
    logic [15:0]   want_status;
    int            rows_sent;
    bit            whole;
    bit            cut;
    logic [31:0]   value;
    int            starts;
    int            discarded;

    // Frame 0 may be cut, so it is judged here and its packets need not all arrive
    window_us = VARIANT == 0 ? 90.0 : 50.0;
    mark_judged(0);
    mark_lenient(0);

    configure(1'b0);
    u_host.reg_write(REG_CONTROL, 32'h5);
    expect_register(REG_CONTROL, 32'h1f, 32'h5, "CONTROL");
    sensor_start = 1'b1;

    // write FRAME_ROWS in the middle of the window unless told
    delay_us = (20 + int'(window_us)) / 2;
    void'($value$plusargs("rows_write_us=%d", delay_us));
    @(posedge sensor_vsync);
    rise = $realtime;
    #(delay_us * 1000.0);
    u_host.reg_write(REG_FRAME_ROWS, 16);
    u_host.drain_commands(100000.0, ok);
    taken = ($realtime - rise) / 1000.0;
    check("FRAME_ROWS = 16 written inside frame 0", ok && taken >= 20.0 && taken <= window_us,
          $sformatf("(taken %0.1f us after the VSYNC rise, window 20 to %0.0f us)", taken, window_us));
    expect_register(REG_FRAME_ROWS, 32'h1ff, 16, "FRAME_ROWS");
    wait_for_stream(timeout_us * 1000.0);

    // frame 0 whole at the old count, or cut
    frame = expected_frames[0];
    check_judged_start(frame, 1'b1, rows_field);
    judge_depth(frame, rows, 1'b0, 1'b1, result);
    judged_end(frame, seen, status, rows_sent);
    want_status = model_word(depth_key(8'hA4, frame, 0), 0);
    whole = seen && status === want_status && rows_sent == rows && result.rows_kept == rows && rows_field == rows;
    cut = seen && status[3] === 1'b1 && rows_sent == result.rows_kept;
    check($sformatf("frame %0d whole at %0d rows or cut with FRAME_END bit 3", frame, rows), whole || cut,
          $sformatf("(FRAME_START rows %0d, %0d DEPTH_ROWs, FRAME_END %s, whole needs %0d rows and status %04h)",
                    rows_field, result.rows_kept,
                    seen ? $sformatf("status %04h rows %0d", status, rows_sent) : "missing", rows, want_status));
    check($sformatf("frame %0d DEPTH_ROWs in order, once each", frame),
          result.out_of_order == 0 && result.repeated == 0 && result.rows_kept <= rows,
          $sformatf("(%0d rows in order, %0d out of order, %0d repeated)", result.rows_kept, result.out_of_order,
                    result.repeated));
    check($sformatf("frame %0d depth words match the model", frame), result.differ == 0,
          result.differ == 0 ? (result.tail_pixel >= 0 ? $sformatf("(border words from row %0d column %0d)",
                                                                   result.tail_pixel / 640, result.tail_pixel % 640)
                                                       : "")
                             : $sformatf("(%0d words differ, first at %s)", result.differ, result.first_differ));

    // FRAME_COUNT counts the frames that the output unit started, and FRAMES_DISCARDED those with
    // rows discarded (FRAME_END bit 2) or without FRAME_START. No FRAME_START is refused for room here.
    starts = u_host.start_time.num();
    discarded = frames - starts;
    foreach (u_host.end_status[number]) if (u_host.end_status[number][2] === 1'b1) discarded++;
    read_register(REG_FRAME_COUNT, value);
    check("FRAME_COUNT equals the FRAME_START packets sent", value[15:0] == starts,
          $sformatf("(%0d, expected %0d for %0d frames)", value[15:0], starts, frames));
    read_register(REG_FRAMES_DISCARDED, value);
    check("FRAMES_DISCARDED counts the frames without FRAME_START or with rows discarded",
          value[15:0] == discarded, $sformatf("(%0d, expected %0d)", value[15:0], discarded));
  endtask
