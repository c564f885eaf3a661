// Full-length rate probe

`timescale 1ns/1ps

module probe_full #(
  parameter int VARIANT = 0
) ();

  import rsld_pkg::*;

  localparam int D = positions(VARIANT);
  localparam int L = lanes(VARIANT);
  localparam int G = groups(VARIANT);
  localparam int TURNAROUND = turnaround(VARIANT);
  localparam int COLUMNS = 640;

  function automatic real now_us();
    return $realtime / 1000.0;
  endfunction

  // sensor frame starts
  int sensor_frames;

  always @(posedge tb_top.sensor_vsync) begin
    $display("probe: %0.3f us sensor frame %0d start", now_us(), sensor_frames);
    sensor_frames++;
  end

  // Pass timing. A pass counts as busy except where the sequencer waits for a scene row at a
  // pass boundary, because the sensor paces the core and that wait is not the core's own time.
  wire core_clk = tb_top.dut.core_clk;

  longint core_cycles;
  longint pass_start;
  longint pass_wait;
  int     pass_number = -1;
  int     pass_frame = -1;
  int     passes;
  longint busy_max;
  longint busy_sum;
  longint span_min;
  longint span_max;
  longint span_sum;
  int     overlong;

  // wait before the first load of a frame, and where the overrun counter moves
  bit          first_pending;
  longint      first_start;
  longint      first_reference_wait;
  logic [15:0] overruns_seen;

  // correlations of the frame in the correlator
  longint positions_done;
  longint keys_valid;
  longint frame_start_cycle;
  logic [L-1:0] key_hit;

  always @(posedge core_clk) begin
    core_cycles++;

    // count scene waits at a pass boundary
    if (tb_top.dut.u_core.u_correlator.u_sequencer.slot_open
        && tb_top.dut.u_core.u_correlator.next_group == '0
        && !tb_top.dut.u_core.u_correlator.scene_ready)
      pass_wait++;

    if (first_pending && tb_top.dut.u_core.u_correlator.u_sequencer.slot_open
        && tb_top.dut.u_core.u_correlator.scene_ready && !tb_top.dut.u_core.u_correlator.ref_ready)
      first_reference_wait++;
    if (first_pending && tb_top.dut.u_core.u_correlator.group_load) begin
      $display("probe: %0.3f us core first load %0d cycles after the frame start, %0d of them waiting for the reference",
               now_us(), core_cycles - first_start, first_reference_wait);
      first_pending = 1'b0;
    end
    if (tb_top.dut.u_core.u_correlator.pass_overruns != overruns_seen) begin
      overruns_seen = tb_top.dut.u_core.u_correlator.pass_overruns;
      $display("probe: %0.3f us PASS_OVERRUNS %0d at pass %0d group %0d", now_us(), overruns_seen,
               tb_top.dut.u_core.u_correlator.next_pass, tb_top.dut.u_core.u_correlator.next_group);
    end

    // close a pass at the next group-0 load of the same frame
    if (tb_top.dut.u_core.u_correlator.group_load && tb_top.dut.u_core.u_correlator.issue_group0) begin
      if (pass_number >= 0 && tb_top.dut.u_core.u_correlator.issue_pass == 9'(pass_number + 1)
          && int'(tb_top.dut.u_core.u_correlator.issue_frame) == pass_frame)
        close_pass(core_cycles - pass_start, pass_wait);
      pass_number = int'(tb_top.dut.u_core.u_correlator.issue_pass);
      pass_frame  = int'(tb_top.dut.u_core.u_correlator.issue_frame);
      pass_start  = core_cycles;
      pass_wait   = 0;
    end

    // count in-image positions at the key stage, every lane
    if (tb_top.dut.u_core.u_correlator.stage[22].valid
        && tb_top.dut.u_core.u_correlator.stage[22].column < 10'(COLUMNS))
      positions_done += (COLUMNS - int'(tb_top.dut.u_core.u_correlator.stage[22].column) < L)
                        ? COLUMNS - int'(tb_top.dut.u_core.u_correlator.stage[22].column) : L;

    keys_valid += $countones(key_hit);

    if (tb_top.dut.u_core.u_correlator.seq_frame_start) begin
      $display("probe: %0.3f us core frame %0d start", now_us(), tb_top.dut.u_core.u_correlator.scene_frame);
      clear_frame();
    end

    if (tb_top.dut.u_core.u_correlator.res_frame_end) report_frame("end");
    if (tb_top.dut.u_core.u_correlator.res_frame_abort) report_frame("abort");
  end

  task automatic close_pass(input longint span, input longint waited);
    longint busy;
    busy = span - waited;
    passes++;
    busy_sum += busy;
    span_sum += span;
    if (busy > busy_max) busy_max = busy;
    if (span_min == 0 || span < span_min) span_min = span;
    if (span > span_max) span_max = span;
    if (busy > longint'(G * D + TURNAROUND)) overlong++;
  endtask

  task automatic clear_frame();
    passes = 0;
    busy_max = 0;
    busy_sum = 0;
    span_min = 0;
    span_max = 0;
    span_sum = 0;
    overlong = 0;
    positions_done = 0;
    keys_valid = 0;
    frame_start_cycle = core_cycles;
    first_pending = 1'b1;
    first_start = core_cycles;
    first_reference_wait = 0;
  endtask

  task automatic report_frame(input string how);
    $display("probe: %0.3f us core frame %s, %0d pass pairs, busy max %0d mean %0.1f, span min %0d max %0d mean %0.1f, %0d over %0d, overruns %0d",
             now_us(), how, passes, busy_max, passes ? real'(busy_sum) / passes : 0.0,
             span_min, span_max, passes ? real'(span_sum) / passes : 0.0, overlong, G * D + TURNAROUND,
             tb_top.dut.u_core.u_correlator.pass_overruns);
    $display("probe: %0.3f us correlations %0d positions, %0d valid keys, %0d core cycles",
             now_us(), positions_done, keys_valid, core_cycles - frame_start_cycle);
  endtask

  // Flag valid keys per lane. valid17 lines up with the key that the lane's key unit forms.
  for (genvar k = 0; k < L; k++) begin : g_keys
    assign key_hit[k] = tb_top.dut.u_core.u_correlator.g_lane[k].u_lane.valid17
                        && !tb_top.dut.u_core.u_correlator.g_lane[k].u_lane.key_invalid
                        && tb_top.dut.u_core.u_correlator.stage[23].column + 10'(k) < 10'(COLUMNS);
  end

  // Bridge writes. A usb cycle is busy while the core offers a word or WR# is asserted, and the
  // words that the host takes in busy cycles give the sustained rate with its pauses included.
  longint usb_cycles;
  longint busy_cycles;
  longint paused_cycles;
  longint words_taken;
  longint run_cycles;
  longint run_words;
  longint longest_cycles;
  longint longest_words;
  int     words_last;
  int     packets_last;
  bit     busy_before;

  always @(negedge tb_top.usb_clk) begin
    int taken;
    bit busy;

    usb_cycles++;
    taken = tb_top.u_host.words_in - words_last;
    words_last = tb_top.u_host.words_in;
    busy = tb_top.dut.out_valid === 1'b1 || tb_top.usb_wr_n === 1'b0;

    // attribute the words taken at the last edge to the cycle that offered them
    if (busy_before) begin
      words_taken += taken;
      run_words += taken;
    end
    if (busy) begin
      busy_cycles++;
      run_cycles++;
      if (tb_top.usb_txe_n !== 1'b0) paused_cycles++;
    end else if (run_cycles > 0) begin
      if (run_cycles > longest_cycles) begin
        longest_cycles = run_cycles;
        longest_words  = run_words;
      end
      run_cycles = 0;
      run_words = 0;
    end
    busy_before = busy;

    if (tb_top.u_host.packets != packets_last) begin
      packets_last = tb_top.u_host.packets;
      output_packet(tb_top.u_host.packet[0], tb_top.u_host.packet[1]);
    end
  end

  // Frame starts and ends at the host, with the latency of the last depth word
  task automatic output_packet(input logic [31:0] header, input logic [31:0] payload);
    int frame;
    frame = int'(header[23:16]);
    if (header[31:24] == 8'hA1)
      $display("probe: %0.3f us output frame %0d start", now_us(), frame);
    if (header[31:24] == 8'hA4) begin
      $display("probe: %0.3f us output frame %0d end, status %04h, %0d rows", now_us(), frame, header[15:0],
               payload);
      if (tb_top.u_host.last_row_time.exists(frame) && tb_top.u_sensor.last_line_time.exists(frame))
        $display("probe: latency frame %0d %0.3f us", frame,
                 (tb_top.u_host.last_row_time[frame] - tb_top.u_sensor.last_line_time[frame]) / 1000.0);
      $display("probe: bridge %0d usb cycles, %0d busy, %0d paused, %0d words, longest run %0d cycles %0d words",
               usb_cycles, busy_cycles, paused_cycles, words_taken, longest_cycles, longest_words);
    end
  endtask

endmodule

bind tb_top probe_full #(.VARIANT(VARIANT)) u_probe_full ();
