// Depth enable and reference loss tests

  localparam logic [15:0] REG_REFERENCE_RELOAD = 16'h060;

  localparam real STATUS_PERIOD_NS = 100.0e3;

  // The core must stop requesting rows about 0.1 us after the flag falls. The margin covers the
  // crossing of the flag and a request that was already on its way.
  localparam real REQUEST_STOP_NS = 1.0e3;

  // reference-loaded flag of the loader, and row requests that the shell took after it fell
  realtime reference_fall_time = -1.0;
  realtime reference_rise_time = -1.0;
  bit      requests_watched;
  int      requests_after_loss;
  realtime first_request_after_loss = -1.0;

  always @(dut.u_shell.ref_loaded) begin
    if (dut.u_shell.ref_loaded === 1'b1) reference_rise_time = $realtime;
    else reference_fall_time = $realtime;
    $display("tb: %0.3f us reference-loaded flag %b", now_us(), dut.u_shell.ref_loaded);
  end

  task automatic watch_requests();
    requests_watched = 1'b1;
    requests_after_loss = 0;
    first_request_after_loss = -1.0;
    while (requests_watched) begin
      @(posedge dut.core_clk);
      if (dut.ref_req_valid === 1'b1 && dut.ref_req_ready === 1'b1 && dut.u_shell.ref_loaded !== 1'b1
          && $realtime > reference_fall_time + REQUEST_STOP_NS) begin
        if (requests_after_loss == 0) first_request_after_loss = $realtime;
        requests_after_loss++;
      end
    end
  endtask

  task automatic check_requests(input string when);
    check($sformatf("no reference row requested from %0.1f us after the flag fell %s", REQUEST_STOP_NS / 1000.0,
                    when), requests_after_loss == 0,
          requests_after_loss == 0 ? ""
            : $sformatf("(%0d requests, the first %0.3f us after the flag fell at %0.3f us)", requests_after_loss,
                        (first_request_after_loss - reference_fall_time) / 1000.0, reference_fall_time / 1000.0));
  endtask

  // Read STATUS every 100 us until FRAME_END of a frame, counting reads with bit 9 set or bit 0 clear
  task automatic poll_streamer_error(input int index, input string when);
    logic [31:0] status;
    logic [31:0] first_bad;
    realtime     first_bad_time;
    realtime     start;
    int          reads;
    int          errors;
    int          frame;

    frame = expected_frames[index];
    start = $realtime;
    while (!u_host.end_status.exists(frame) && $realtime - start < 3.0 * frame_ns) begin
      read_register(REG_STATUS, status);
      reads++;
      if (status[9] !== 1'b0 || status[0] !== 1'b1) begin
        if (errors == 0) begin
          first_bad = status;
          first_bad_time = $realtime;
        end
        errors++;
      end
      #(STATUS_PERIOD_NS);
    end
    check($sformatf("STATUS bit 9 clear and bit 0 set in every read %s up to FRAME_END of frame %0d", when, frame),
          errors == 0 && reads > 0 && u_host.end_status.exists(frame),
          errors > 0 ? $sformatf("(%0d of %0d reads failed, the first %08h at %0.3f us)", errors, reads, first_bad,
                                 first_bad_time / 1000.0)
                     : $sformatf("(%0d reads, FRAME_END %s)", reads,
                                 u_host.end_status.exists(frame) ? "arrived" : "missing"));
  endtask

  task automatic read_pass_overruns(output int count);
    logic [31:0] value;
    read_register(REG_PASS_OVERRUNS, value);
    count = int'(value[15:0]);
    $display("tb: %0.3f us PASS_OVERRUNS %0d", now_us(), count);
  endtask

  task automatic check_pass_overruns(input int earlier, input string when);
    int count;
    read_pass_overruns(count);
    check($sformatf("PASS_OVERRUNS unchanged %s", when), count == earlier,
          $sformatf("(%0d, %0d before)", count, earlier));
  endtask

  // A setting for the peak stage must come after its frame start, which comes before FRAME_START
  task automatic check_started(input int index, input string what);
    int frame;
    frame = expected_frames[index];
    check($sformatf("FRAME_START of frame %0d received before %s", frame, what), u_host.start_time.exists(frame),
          u_host.start_time.exists(frame)
            ? $sformatf("(%0.3f us after its VSYNC rise)",
                        (u_host.start_time[frame] - u_sensor.vsync_time[index]) / 1000.0)
            : "(not yet)");
  endtask

  task automatic wait_for_reference(input bit loaded, input realtime limit, output bit ok);
    realtime start;
    start = $realtime;
    while (dut.u_shell.ref_loaded !== loaded && $realtime - start < limit) #100;
    ok = dut.u_shell.ref_loaded === loaded;
  endtask

  // A judged frame that loses its reference at a write in binned row written_row. Pass p needs
  // binned row p + 2, so the loss shows by the first matching pixel of the row that the first
  // pass after the write gives, row 4 at the earliest. From there every word reads 0x00000090.
  task automatic check_lost_frame(input int index, input int written_row, input string cause);
    judged_depth_t result;
    int            frame;
    int            rows_field;
    int            limit_row;
    bit            seen;
    logic [15:0]   status;
    logic [15:0]   want_status;
    int            rows_sent;

    frame = expected_frames[index];
    limit_row = written_row - 6 > 4 ? written_row - 6 : 4;
    check_judged_start(frame, 1'b0, rows_field);
    judge_depth(frame, rows, 1'b1, 1'b0, result);
    check($sformatf("frame %0d sends DEPTH_ROW 0 to %0d once each", frame, rows - 1),
          result.rows_kept == rows && result.out_of_order == 0 && result.repeated == 0,
          $sformatf("(%0d rows in order, %0d out of order, %0d repeated)", result.rows_kept, result.out_of_order,
                    result.repeated));
    check($sformatf("frame %0d matches the model up to the %s", frame, cause), result.differ == 0,
          result.differ == 0 ? "" : $sformatf("(%0d words differ, first at %s)", result.differ, result.first_differ));
    check($sformatf("frame %0d reads reason 9 from row %0d column 4 at the latest after the %s", frame, limit_row,
                    cause), result.loss_pixel >= 0 && result.loss_pixel <= limit_row * 640 + 4,
          result.loss_pixel >= 0 ? $sformatf("(first reason 9 at row %0d column %0d)", result.loss_pixel / 640,
                                             result.loss_pixel % 640)
                                 : "(no reason 9 word)");
    check($sformatf("frame %0d reads %08h in every pixel after the %s, border pixels included", frame,
                    WORD_NO_REFERENCE, cause), result.loss_pixel >= 0 && result.after_loss == 0,
          result.after_loss == 0 ? "" : $sformatf("(%0d words differ, first at %s)", result.after_loss,
                                                  result.first_after));
    judged_end(frame, seen, status, rows_sent);
    want_status = model_word(depth_key(8'hA4, frame, 0), 0) | 16'h0010;
    check($sformatf("FRAME_END of frame %0d reports bit 4 after the %s", frame, cause),
          seen && status === want_status && rows_sent == rows,
          seen ? $sformatf("(status %04h rows %0d, expected %04h rows %0d)", status, rows_sent, want_status, rows)
               : "(none)");
  endtask

  function automatic int binned_row(input int line);
    return VARIANT == 0 ? line / 2 : line;
  endfunction

  // Depth turned on inside a frame, first by clearing calibration mode and then by a reference
  // load that ends inside a frame. Frames 0 to 2 are in calibration mode, frame 5 is reloaded and
  // the load ends inside frame 6.
  task automatic depth_on();
    bit      ok;
    int      clear_line;
    int      reload_line;
    int      overruns;
    int      loaded;
    int      first_bytes;
    realtime reload_time;
    realtime start_delay;
    realtime target;
    realtime released;
    realtime per_byte;

    clear_line = VARIANT == 0 ? 20 : 10;
    reload_line = VARIANT == 0 ? 20 : 10;
    void'($value$plusargs("clear_line=%d", clear_line));
    void'($value$plusargs("reload_line=%d", reload_line));
    mark_judged(5);

    configure(1'b1);
    u_host.reg_write(REG_CONTROL, 32'h7);
    expect_register(REG_CONTROL, 32'h1f, 32'h7, "CONTROL");
    read_pass_overruns(overruns);
    sensor_start = 1'b1;

    // calibration mode cleared inside frame 2
    wait_for_sensor_line(2, clear_line, ok);
    check_started(2, "calibration mode is cleared");
    u_host.reg_write(REG_CONTROL, 32'h3);
    u_host.drain_commands(100000.0, ok);
    $display("tb: %0.3f us CONTROL run and laser written at sensor line %0d of frame 2", now_us(), clear_line);
    poll_streamer_error(3, "after calibration mode was cleared in frame 2");
    check_pass_overruns(overruns, "after calibration mode was cleared in frame 2");
    expect_register(REG_CONTROL, 32'h1f, 32'h3, "CONTROL");

    // Reload inside frame 5 and hold the sensor after it, so that the load ends inside frame 6
    first_bytes = u_flash.bytes_read;
    write_at_line(5, reload_line, REG_REFERENCE_RELOAD, 32'h1, "REF_RELOAD");
    reload_time = $realtime;
    u_sensor.hold = 1'b1;
    wait_for_reference(1'b0, 20000.0, ok);
    check("reference-loaded flag fell after REF_RELOAD", ok);
    wait (u_sensor.frame_index == 6);
    wait_for_frame_end(5, ok);
    read_pass_overruns(overruns);

    // Aim the end of the load half way between frame 6's FRAME_START, which follows its VSYNC
    // rise as frame 3's did, and its last sensor line
    start_delay = u_host.start_time.exists(expected_frames[3])
                  ? u_host.start_time[expected_frames[3]] - u_sensor.vsync_time[3] : frame_ns / 2.0;
    target = start_delay + (frame_ns - start_delay) / 2.0;
    forever begin
      #1000;
      loaded = u_flash.bytes_read - first_bytes;
      if (loaded <= 0) continue;
      per_byte = ($realtime - reload_time) / loaded;
      if ((u_flash.image_bytes - loaded) * per_byte <= target || dut.u_shell.ref_loaded === 1'b1) break;
      if ($realtime - reload_time > load_timeout_us * 1000.0) break;
    end
    u_sensor.hold = 1'b0;
    released = $realtime;
    $display("tb: %0.3f us sensor released with %0d of %0d flash bytes read, load end aimed %0.1f us ahead",
             now_us(), loaded, u_flash.image_bytes, target / 1000.0);

    // the load must end inside frame 6, after the peak stage took its settings
    wait_for_reference(1'b1, 2.0 * frame_ns, ok);
    check("reference loaded again", ok, $sformatf("(%0.1f us after REF_RELOAD)", ($realtime - reload_time) / 1000.0));
    if (ok) begin
      check("load ended inside frame 6 after its FRAME_START",
            reference_rise_time > released && u_host.start_time.exists(expected_frames[6])
            && u_host.start_time[expected_frames[6]] < reference_rise_time && !u_sensor.last_line_time.exists(6),
            $sformatf("(%0.1f us after the release, FRAME_START %s)", (reference_rise_time - released) / 1000.0,
                      u_host.start_time.exists(expected_frames[6])
                        ? $sformatf("%0.1f us after the release", (u_host.start_time[expected_frames[6]] - released)
                                                                   / 1000.0)
                        : "not yet received"));
      poll_streamer_error(7, "after the load ended in frame 6");
      check_pass_overruns(overruns, "after the load ended in frame 6");
    end

    wait_for_stream(timeout_us * 1000.0);
    check_lost_frame(5, binned_row(reload_line), "reload");
    check_latency();
  endtask

  // Calibration mode set inside a frame, then the reference lost later in the same frame, first by
  // REF_RELOAD in frame 1 and then by an hram reset in frame 4. The sensor is held between them
  // until the reference is loaded again.
  task automatic reference_lost();
    bit          ok;
    int          set_line;
    int          loss_line;
    logic [31:0] status;
    realtime     start;

    set_line = VARIANT == 0 ? 12 : 6;
    loss_line = VARIANT == 0 ? 18 : 9;
    void'($value$plusargs("set_line=%d", set_line));
    void'($value$plusargs("loss_line=%d", loss_line));
    mark_judged(1);
    mark_judged(4);

    configure(1'b1);
    sensor_start = 1'b1;

    // reload after calibration mode was set in frame 1
    lose_reference(1, set_line, loss_line, REG_REFERENCE_RELOAD, 32'h1, "REF_RELOAD");
    wait (u_sensor.frame_index == 2);
    u_sensor.hold = 1'b1;
    wait (u_sensor.frame_index == 3);
    wait_for_frame_end(2, ok);

    // wait for the load with the sensor held, then leave calibration mode
    start = $realtime;
    do begin
      #(STATUS_PERIOD_NS);
      read_register(REG_STATUS, status);
    end while (status[0] !== 1'b1 && $realtime - start < load_timeout_us * 1000.0);
    check("reference loaded again after REF_RELOAD", status[0] === 1'b1,
          $sformatf("(STATUS %08h after %0.1f us)", status, ($realtime - start) / 1000.0));
    requests_watched = 1'b0;
    check_requests("after REF_RELOAD until the load ended");
    u_host.reg_write(REG_CONTROL, 32'h3);
    expect_register(REG_CONTROL, 32'h1f, 32'h3, "CONTROL");
    u_sensor.hold = 1'b0;

    // hram reset after calibration mode was set in frame 4
    lose_reference(4, set_line, loss_line, REG_SOFT_RESET, 32'(1) << SOFT_HRAM, "hram reset");
    wait_for_stream(timeout_us * 1000.0);
    requests_watched = 1'b0;
    check_requests("after the hram reset");

    check_lost_frame(1, binned_row(loss_line), "REF_RELOAD");
    check_lost_frame(4, binned_row(loss_line), "hram reset");
  endtask

  // CONTROL to run, laser and calibration at one line of a frame, and a write that loses the
  // reference at a later line
  task automatic lose_reference(input int index, input int set_line, input int loss_line,
                                input logic [15:0] address, input logic [31:0] value, input string what);
    bit          ok;
    logic [31:0] status;
    realtime     written;

    wait_for_sensor_line(index, set_line, ok);
    check_started(index, "calibration mode is set");
    u_host.reg_write(REG_CONTROL, 32'h7);
    u_host.drain_commands(100000.0, ok);
    $display("tb: %0.3f us CONTROL run, laser and calibration written at sensor line %0d of frame %0d", now_us(),
             set_line, index);
    if (!ok) check("CONTROL write taken", 1'b0, "(not within 100 us)");
    expect_register(REG_CONTROL, 32'h1f, 32'h7, "CONTROL");
    write_at_line(index, loss_line, address, value, what);
    written = $realtime;
    wait_for_reference(1'b0, 20000.0, ok);
    check($sformatf("reference-loaded flag fell after the %s", what), ok,
          ok ? $sformatf("(%0.3f us after the bridge took the write)", (reference_fall_time - written) / 1000.0)
             : "(still set 20 us after the write)");
    fork
      watch_requests();
    join_none
    read_register(REG_STATUS, status);
    check($sformatf("STATUS bit 0 clear after the %s", what), status[0] === 1'b0, $sformatf("(STATUS %08h)", status));
  endtask
