// Correlator testbench

module tb_correlator;

  import rsld_pkg::*;

  parameter int    VARIANT = VARIANT_RANGE;
  parameter string CASE_DIR = ".";

  localparam int D = positions(VARIANT);
  localparam int L = lanes(VARIANT);
  localparam int G = groups(VARIANT);
  localparam int COLS = 640;
  localparam int ROWS_CASE = 20;
  localparam int FRAMES_MAX = 8;
  localparam int IMAGE = ROWS_CASE * COLS;
  localparam int TIMEOUT = 2_000_000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = ~clk;

  // case data written by the runner
  logic [4:0]  scene_pixel [FRAMES_MAX * IMAGE];
  logic [11:0] scene_sum   [FRAMES_MAX * IMAGE];
  logic [20:0] scene_dev   [FRAMES_MAX * IMAGE];
  logic [4:0]  ref_pixel   [IMAGE];
  logic [11:0] ref_sum     [IMAGE];
  logic [23:0] ref_recip   [IMAGE];
  logic [31:0] plan        [64];
  logic [15:0] delays      [FRAMES_MAX * ROWS_CASE * 32 * 2];

  logic [8:0]  next_pass;
  logic [4:0]  next_group;
  logic        group_load, seq_frame_start;
  logic        scene_ready, ref_ready;
  logic [7:0]  scene_frame;
  logic [8:0]  scene_rows, frame_rows_seen;
  logic        scene_new_frame, scene_abort;
  logic [L-1:0][4:0]  s_enter, s_leave, r_enter, r_leave;
  logic [L-1:0][11:0] s_sum, r_sum;
  logic [L-1:0][20:0] s_dev;
  logic [L-1:0][23:0] r_recip;

  logic        res_valid;
  logic [8:0]  res_row;
  logic [9:0]  res_col;
  logic [7:0]  res_best;
  logic signed [23:0] res_kb, res_kl, res_kr, res_k2;
  logic [20:0] res_dev;
  logic        res_frame_start, res_frame_end, res_frame_abort;
  logic [7:0]  res_frame;
  logic [15:0] pass_overruns;

  rsld_correlator #(.VARIANT(VARIANT)) dut (
    .clk, .rst_n,
    .next_pass, .next_group, .group_load, .seq_frame_start, .frame_rows(frame_rows_seen),
    .scene_ready, .scene_frame, .scene_rows, .scene_new_frame, .scene_abort,
    .s_enter, .s_leave, .s_sum, .s_dev,
    .ref_ready, .r_enter, .r_leave, .r_sum, .r_recip,
    .res_valid, .res_row, .res_col, .res_best,
    .res_kb, .res_kl, .res_kr, .res_k2, .res_dev,
    .res_frame_start, .res_frame, .res_frame_end, .res_frame_abort,
    .pass_overruns
  );

  // plan: word 0 frame count, then per frame {number, rows, abort pass, abort group, abort kind, abort offset, gap}
  int frames;
  int current;
  int frame_rows;
  int log_file;
  int results;
  longint cycle = 0;
  longint last_load_cycle = 0;
  longint drain_cycles = -1;

  always @(posedge clk) cycle <= cycle + 1;

  // fill one provider's vectors for the next group
  task automatic fill_scene(input int frame, input int pass, input int group);
    for (int k = 0; k < L; k++) begin
      int c;
      c = group * L + k;
      s_enter[k] = '0;
      s_leave[k] = '0;
      s_sum[k]   = '0;
      s_dev[k]   = '0;
      if (c < COLS) begin
        s_enter[k] = scene_pixel[frame * IMAGE + pass * COLS + c];
        if (pass >= 9) s_leave[k] = scene_pixel[frame * IMAGE + (pass - 9) * COLS + c];
      end
      if (c >= 4 && c - 4 < COLS && pass >= 4) begin
        s_sum[k] = scene_sum[frame * IMAGE + (pass - 4) * COLS + c - 4];
        s_dev[k] = scene_dev[frame * IMAGE + (pass - 4) * COLS + c - 4];
      end
    end
  endtask

  task automatic fill_ref(input int pass, input int group);
    for (int k = 0; k < L; k++) begin
      int c;
      c = group * L + k;
      r_enter[k] = '0;
      r_leave[k] = '0;
      r_sum[k]   = '0;
      r_recip[k] = '0;
      if (c < COLS) begin
        r_enter[k] = ref_pixel[pass * COLS + c];
        if (pass >= 9) r_leave[k] = ref_pixel[(pass - 9) * COLS + c];
      end
      if (c >= 4 && c - 4 < COLS && pass >= 4) begin
        r_sum[k]   = ref_sum[(pass - 4) * COLS + c - 4];
        r_recip[k] = ref_recip[(pass - 4) * COLS + c - 4];
      end
    end
  endtask

  // The lanes capture the vectors two cycles after group_load, so a provider keeps them until then.
  function automatic int delay_of(input int frame, input int pass, input int group, input int side);
    int delay;
    delay = int'(delays[((frame * ROWS_CASE + pass) * 32 + group) * 2 + side]);
    return (delay < 3) ? 3 : delay;
  endfunction

  // providers and frame control, driven on the falling edge
  int  since_load;
  int  scene_wait, ref_wait;
  bit  waiting;
  int  abort_pass, abort_group, abort_kind, abort_offset, gap;
  int  frame_number;
  bit  frame_done;

  initial begin
    string path;
    path = {CASE_DIR, "/"};
    $readmemh({path, "scene_pixel.hex"}, scene_pixel);
    $readmemh({path, "scene_sum.hex"}, scene_sum);
    $readmemh({path, "scene_dev.hex"}, scene_dev);
    $readmemh({path, "ref_pixel.hex"}, ref_pixel);
    $readmemh({path, "ref_sum.hex"}, ref_sum);
    $readmemh({path, "ref_recip.hex"}, ref_recip);
    $readmemh({path, "plan.hex"}, plan);
    $readmemh({path, "delays.hex"}, delays);
    log_file = $fopen({path, "events.txt"}, "w");
    if (log_file == 0) $fatal(1, "cannot open the event log");

    scene_rows = 9'd16;
    scene_ready = 1'b0;
    ref_ready = 1'b0;
    scene_new_frame = 1'b0;
    scene_abort = 1'b0;
    scene_frame = '0;
    s_enter = '0; s_leave = '0; s_sum = '0; s_dev = '0;
    r_enter = '0; r_leave = '0; r_sum = '0; r_recip = '0;
    frames = int'(plan[0]);
    $display("tb: variant %0d, %0d frames", VARIANT, frames);

    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);

    for (current = 0; current < frames; current++) begin
      frame_number = int'(plan[1 + current * 7]);
      frame_rows   = int'(plan[2 + current * 7]);
      abort_pass   = int'(plan[3 + current * 7]);
      abort_group  = int'(plan[4 + current * 7]);
      abort_kind   = int'(plan[5 + current * 7]);
      abort_offset = int'(plan[6 + current * 7]);
      gap          = int'(plan[7 + current * 7]);

      // announce the frame unless an abort by new frame already did
      if (current == 0 || int'(plan[5 + (current - 1) * 7]) != 2) begin
        repeat (gap) @(negedge clk);
        scene_frame = 8'(frame_number);
        scene_rows = 9'(frame_rows);
        scene_new_frame = 1'b1;
        @(negedge clk);
        scene_new_frame = 1'b0;
      end
      $display("tb: frame %0d (number %0d, %0d rows) announced at cycle %0d",
               current, frame_number, frame_rows, cycle);

      while (!seq_frame_start) @(negedge clk);
      if (frame_rows_seen != 9'(frame_rows))
        $fatal(1, "tb: sequencer took %0d rows for a frame of %0d", frame_rows_seen, frame_rows);
      since_load = 0;
      waiting = 1'b1;
      frame_done = 1'b0;
      scene_wait = delay_of(current, 0, 0, 0);
      ref_wait = delay_of(current, 0, 0, 1);

      while (!frame_done) begin
        @(negedge clk);
        since_load++;

        // abort inside the chosen group
        if (abort_kind != 0 && int'(dut.u_sequencer.issue_pass) == abort_pass
            && int'(dut.u_sequencer.issue_column) == abort_group * L && since_load == abort_offset) begin
          scene_ready = 1'b0;
          ref_ready = 1'b0;
          if (abort_kind == 1) begin
            scene_abort = 1'b1;
          end else begin
            scene_frame = 8'(int'(plan[1 + (current + 1) * 7]));
            scene_rows = 9'(int'(plan[2 + (current + 1) * 7]));
            scene_new_frame = 1'b1;
          end
          @(negedge clk);
          scene_abort = 1'b0;
          scene_new_frame = 1'b0;
          $display("tb: frame %0d cut in pass %0d group %0d at cycle %0d",
                   current, abort_pass, abort_group, cycle);
          frame_done = 1'b1;
        end else if (group_load) begin
          last_load_cycle = cycle;
          scene_ready = 1'b0;
          ref_ready = 1'b0;
          since_load = 0;
          if (int'(next_pass) >= frame_rows) begin
            frame_done = 1'b1;
          end else begin
            waiting = 1'b1;
            scene_wait = delay_of(current, int'(next_pass), int'(next_group), 0);
            ref_wait = delay_of(current, int'(next_pass), int'(next_group), 1);
          end
          if (next_group == '0 && int'(next_pass) % 4 == 0 && int'(next_pass) < frame_rows)
            $display("tb: frame %0d pass %0d at cycle %0d", current, next_pass, cycle);
        end else if (waiting) begin
          if (since_load >= scene_wait && !scene_ready) begin
            fill_scene(current, int'(next_pass), int'(next_group));
            scene_ready = 1'b1;
          end
          if (since_load >= ref_wait && !ref_ready) begin
            fill_ref(int'(next_pass), int'(next_group));
            ref_ready = 1'b1;
          end
          if (scene_ready && ref_ready) waiting = 1'b0;
        end
      end
    end

    // drain after the last frame with no further groups
    begin
      longint start;
      start = last_load_cycle;
      while (!(res_frame_end || res_frame_abort) && cycle - start < 10_000) @(negedge clk);
      drain_cycles = cycle - start;
    end
    repeat (200) @(negedge clk);
    $fwrite(log_file, "O %0d\n", pass_overruns);
    $fwrite(log_file, "L %0d\n", drain_cycles);
    $fclose(log_file);
    $display("tb: %0d results, %0d pass overruns, drain %0d cycles after the last load",
             results, pass_overruns, drain_cycles);
    $display("tb: done");
    $finish;
  end

  // record every event of the result stream
  always @(negedge clk) begin
    if (rst_n) begin
      if (res_frame_start) $fwrite(log_file, "S %0d\n", res_frame);
      if (res_valid) begin
        $fwrite(log_file, "R %0d %0d %0d %0d %0d %0d %0d %0d\n", res_row, res_col, res_best,
                res_kb, res_kl, res_kr, res_k2, res_dev);
        results++;
      end
      if (res_frame_end) $fwrite(log_file, "E %0d\n", res_frame);
      if (res_frame_abort) $fwrite(log_file, "A %0d\n", res_frame);
    end
  end

  initial begin
    results = 0;
    #(longint'(TIMEOUT) * 10);
    $display("tb: TIMEOUT");
    $fatal(1, "timeout");
  end

endmodule
